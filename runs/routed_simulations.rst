Reset and scan simulations on the routed netlists
=================================================

We ran the four-state reset simulation and the scan shift simulation on the
netlists written from the routed databases of both levels
(``make SIM_STAGE=6_final four-state scan-shift``), at commit 7285ba6 with the
RTL of commit 653760e. The top was the routed top of the run record "Clock
tree and routing of the top", with the routed slice netlist in each of its
eight instances.

Four-state reset
----------------

Both levels start from unknown state, both reset pins are held low for 16
cycles of each clock, and the lanes stay idle. No output was unknown at any
falling edge after the release, on the RTL or on the netlists, and the two
keys sent afterwards came back with the expected results:

::

    four-state: 1288 lookup samples after reset, results 1 and 1
    FOUR-STATE PASS

Scan shift
----------

The chain tracer found every chain whole and of the length that the flow's
chain reports give, with no inversion end to end, and the shift run flushed
random bits through every chain with no mismatch:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flip-flops a chain
     - clock
   * - ``lpm_slice``
     - 0 to 7
     - 817 (chain 7: 818)
     - ``lookup_clk``
   * - ``kamsack_lpm``
     - 0 to 7, through all eight slices
     - 6,536 (chain 7: 6,544)
     - ``lookup_clk``
   * - ``kamsack_lpm``
     - 8
     - 1,402
     - ``lookup_clk``
   * - ``kamsack_lpm``
     - 9
     - 475
     - ``fabric_clk``

The slice now ends each chain in an AND with ``scan_en``. The chain tracer
stopped there at first, since it followed only a gate on ``test_mode``, and it
now follows a gate on either input through buffers and pairs of inverters.

Not run: the planted faults on the routed netlists (they ran on the placed
ones), timing in simulation (zero delay), and scan capture.
