Top placement on views of the placed slice
==========================================

The slice abstract was not yet written, so we wrote a LEF and an SS Liberty
view from the placed slice database ourselves, in a scratch folder, from the
slice constraints in functional mode without their driver lines, and placed the
top on them. Until then the top had been placed on a stand-in with 250 ps of
hop budget on each side of every slice pin.

Result
------

The slice's real port arcs are shorter than its budget, so the hops gained and
the result outputs stay the worst paths:

::

    res0_next_hop[14] (output)          143.3  110.1   33.2 (MET)
    u_egress.capture_best1[12]/D        749.3  594.2  155.1 (MET)
    u_slice0/in_key1[29] (lpm_slice)    714.6  457.7  256.9 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in
     - views of the placed slice
   * - worst setup slack, functional mode (ps)
     - +15.8
     - +33.2
   * - worst hop into a slice (ps)
     - +69.2
     - +256.9
   * - worst hop out of ``u_slice7`` (ps)
     - not separated
     - +155.1
   * - worst hold slack, ideal clocks (ps)
     - +27.8
     - +22.4
   * - top cells (taps aside)
     - 8,103
     - 8,635

The lower row then moved 0.216 um east, onto the track grid that the slice
floorplan note gives for copies flipped in x. On the same views the worst
setup slack became +17.7 ps (``res1_uncorrectable``, 125.6 ps of its 143 ps),
the worst hop +202.5 ps and hold +26.7 ps. The result outputs move by some
15 ps from one placement to the next.

Failed or unchecked
-------------------

* The view gives ``lookup_clk`` 510 fF, the whole clock net of a slice without
  its tree. A trial tree on the top then drives 4 pF into the slice pins and
  shows 530 ps of slew, so its latencies mean nothing. The top's clock trial
  needs a view written after the slice's clock tree.
* The layout check of the stage stops on two timer warnings about the model,
  for ``u_slice0`` inputs that the top ties to constants (``in_live``,
  ``in_hit``) or drives from the same nets (``in_node0[3:0]`` and
  ``in_key0[127:124]``). Neither is a missing constraint, and the figures above
  come from our own timing run on the same database.
* The view is SS only, so no hold at FF was timed.
