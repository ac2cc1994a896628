Clock tree and routing of the top
=================================

We took the placed top through the clock tree, global and detailed routing
and extraction for the first time. The slice had no hand-off views yet, so
these runs used views that we wrote ourselves in a scratch folder from the
slice engineer's first slice with a clock tree (placed, wires estimated). The
slice's insertion delay in them is 315 ps at SS and 175 ps at FF
(``max_clock_tree_path`` of the views). All figures are estimates until the
views of the routed slice are in.

Cause
-----

Left to itself, the tree builder balances the top's registers against the
slices' registers, taking the slices' insertion delay from their views. On
the placed top it put the slice clock pins at 178 to 210 ps and every register
of the top at 468 to 534 ps at SS:

::

    == slow mean 477.1
    result      72 mean  496.5 min  470.9 max  498.8
    key        290 mean  475.9 min  470.1 max  479.2
    u_slice0 pin  178.4

The hops are then balanced at both ends of the chain, which is what they
need. The result port is not. The next stage takes the results 415 ps before
its edge counted from our clock pin, which leaves 393 ps for the clock, the
flop and the output path, and the clock alone took almost 500 ps. Keeping the
whole top under 250 ps instead would put the slices' registers at least 200 ps
after the top's, on the hops into ``u_slice0`` and out of ``u_slice7``, and
pull the mean away from the key port registers.

Fix
---

* The balanced tree stays. After it is built, ``result_clock.tcl`` takes the
  result registers off it and drives them from a branch of their own that
  starts beside the clock pin: the two result clock gates directly, and the two
  result registers on the free clock through a buffer in the north margin. Small
  buffers even out the free and the gated registers (48.9 ps apart before,
  6.5 ps after) and delay the branch while the result registers stay under
  235 ps at SS.
* The result outputs are constrained from the clock pin's edge (415 ps), and
  the sign-off configuration times them so (``against = "pin"``) and lists the
  result registers as clocked apart.
* The paths from the egress into the result registers lose the branch's head
  start, about 340 ps. With the branch alone, repair after the tree left the
  result clock gates' enables at -60 ps. Before the tree, the flow's
  constraints now give the result registers and their clock gates that head
  start as an ideal latency, and placement keeps those paths short.
* Chain 8 started in the result registers, far from ``scan_in[8]`` on the west
  edge, and its first link missed setup by 149 ps outside shift mode. The
  chains are now stitched in bands from the bottom up, so chain 8 ends in the
  result registers.
* The detailed router left 468 violations (``RightWayOnGridOnly`` on M4, M5
  and M7), one on each top pin, which lay between the tracks of their layers.
  Every pin is now centred on a track.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - tree, WNS / TNS (ps)
     - global route, WNS / TNS (ps)
     - detailed route violations
     - result registers at SS (ps)
   * - default tree
     - -268.4 / -108,993 (before repair)
     - not run
     - not run
     - 470.9 to 498.8
   * - result branch
     - -139.6 / -142.0
     - not run
     - not run
     - 168.0 to 178.5
   * - planned result latency, chains bottom up
     - -68.3 / -202.5
     - -12.5 / -17.9
     - 468
     - 194.6 to 205.0 (extracted)
   * - pins on tracks
     - -27.8 / -68.7
     - +26.5 / 0
     - 0
     - 194.6 to 205.0 (extracted)

On the last run the global route left no overflow (27 gcell edges over the
adjusted capacity by 29 tracks, all with free tracks). Flat timing on the
extracted top and the estimated slice gave +39.0 ps of setup at SS and the
result outputs 333.2 ps from the clock pin, 60 ps inside the 393 ps. Hold
missed by 4.3 ps at SS and 11.1 ps at FF, inside the slice, whose first tree
had no hold repair yet.

We then wrote views of our own from the slice engineer's first routed slice
(its final database and SPEF, one corner a session) and ran the top again from
synthesis. The slice's insertion delay in them is 317 ps at SS and 190 ps at
FF. The top reached its GDS with the slice GDS merged in, with no overflow at
global route and no violation left by the router:

::

    corner slow, mode func, 0 loaded drivers without parasitics
    setup  worst      4.5 ps  total        0.0 ps
    hold   worst     20.2 ps  total        0.0 ps
    corner fast, mode func, 0 loaded drivers without parasitics
    hold   worst     -0.2 ps  total       -0.2 ps

The worst setup path is a scan link into ``u_egress.capture_best1[14]`` (scan
inputs are timed in the functional mode too), and the hold miss is a key input
at FF, ``key1_addr[48]``, by 0.2 ps. No hop that meets the slice budgets fails
flat. The result registers came in at 180 to 191 ps at SS and the result port at
322 ps from the clock pin. From the next run on, the branch may delay the
result registers up to 245 ps at SS rather than 235 ps, which the egress paths
into them can use.

Not checked here: sign-off, and IR drop with the bumps as sources.
