Clock tree and routing of the top
=================================

We took the placed top through the clock tree, global and detailed routing,
extraction and GDS. Until the slice had hand-off views, these runs used views
that we wrote ourselves in a scratch folder, first from the slice engineer's
first slice with a clock tree (placed, wires estimated), then from the first
routed slice. The slice's insertion delay in them is 315 and 317 ps at SS and
175 and 190 ps at FF (``max_clock_tree_path`` of the views). The last run uses
the slice's own hand-off views.

Balanced tree and the result port
---------------------------------

Left to itself, the tree builder balances the top's registers against the
slices' registers, taking the slices' insertion delay from their views. On
the placed top it put the slice clock pins at 178 to 210 ps and every register
of the top at 468 to 534 ps at SS:

::

    == slow mean 477.1
    result      72 mean  496.5 min  470.9 max  498.8
    key        290 mean  475.9 min  470.1 max  479.2
    u_slice0 pin  178.4

That is what the hops need, at both ends of the chain. The top floorplan note
then asked for the result registers at 250 ps at most, because counted from
the clock pin the next stage leaves 393 ps for the clock, the flop and the
output path. We tried that:

* after the tree, a branch of its own from beside the clock pin drove the
  result registers' clock gates and the two free result registers, with small
  buffers to even them out and to delay the branch up to 245 ps;
* the result outputs were constrained from the clock pin's edge, and the
  sign-off configuration timed them so (``against = "pin"``) and listed the
  result registers as clocked apart;
* before the tree, the flow's constraints gave the result registers their head
  start of about 340 ps as an ideal latency, so that placement kept the egress
  paths into them short, which took the tree stage from -139.6 to -68.3 ps.

On the routed top with views of the routed slice the result registers came in
at 180 to 191 ps and the results left 322 ps after the clock pin's edge. But
sign-off's lock check refuses ``against`` in a configuration that is not locked,
since it moves the locked budgets, and counted from the mean arrival (about
480 ps at SS) the early result registers miss hold at their outputs by some
250 ps. No tree meets both readings: with the slices 310 ps deep, the mean lies
far past 393 ps. The result registers are back on the balanced tree, with the
locked budget of 415 ps from the mean.

Routing
-------

* The detailed router left 468 violations (``RightWayOnGridOnly`` on M4, M5
  and M7), one on each top pin, which lay between the tracks of their layers.
  Every pin is now centred on a track, and the router leaves none.
* Sign-off's electrical check found ``scan_out[9:0]`` driven by the
  ``test_mode`` gates with no port buffer. The gates now go in front of the
  port buffers, and chains 8 and 9, which the RTL ties low, get a port buffer.
* With the slice's views, which give ``scan_out`` no arc, the layout check
  stopped on 56 unconstrained endpoints, the scan inputs of ``u_slice1`` to
  ``u_slice7``. It now counts such endpoints apart.

Hold at the key port
--------------------

Flat timing puts the slices' registers into the mean arrival, and at FF the
tree brings them in about 25 ps ahead of the top's, so the key inputs missed
hold flat at FF by up to 9.0 ps, with a hold margin of 25 ps in the flow:

::

    u_ingress.port_addr1[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  369.40  360.36   -9.04 (VIOLATED)

The flow's constraints now repair the key inputs' hold with 30 ps more.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - tree, WNS / TNS (ps)
     - global route, WNS / TNS (ps)
     - router violations
     - flat setup / hold at SS and FF (ps)
   * - default tree, first slice tree
     - -268.4 / -108,993 (before repair)
     - not run
     - not run
     - not run
   * - result branch
     - -139.6 / -142.0
     - not run
     - not run
     - not run
   * - result branch planned before placement
     - -68.3 / -202.5
     - -12.5 / -17.9
     - 468
     - not run
   * - pins on tracks
     - -27.8 / -68.7
     - +26.5 / 0
     - 0
     - +39.0 / -4.3 (inside the slice)
   * - views of the routed slice
     - -62.5 / -395.6
     - +10.6 / 0
     - 0
     - +4.5 / -0.2 (key input at FF)
   * - hold margin 25 ps, scan port buffers, slice's own views
     - -15.3 / -18.6
     - +28.3 / 0
     - 0
     - +31.2 / -9.0 (key input at FF)
   * - result registers balanced, key hold repaired with 30 ps more
     - +40.9 / 0
     - +29.6 / 0
     - 0
     - +15.9 / +2.9 (FF)

Every global route left no overflow (up to 38 gcell edges over the adjusted
capacity, all with free tracks, and 5 in the last run).

The last run, on the slice's own views, passes flat timing in both modes at both
corners. Its worst setup path at SS is a result output, whose path carries the hold
buffers that the output hold check asked for, and its worst hop leaves
``u_slice7`` for the egress with 74.9 ps. No hop that meets the slice budgets
fails flat. At FF 187 hop paths use more of a slice's 40 ps hold budget than the
budget gives, by 3.4 ps at most, and still meet hold flat by 24.7 ps or more.

::

    corner slow, mode func, 0 loaded drivers without parasitics
    setup  worst     15.9 ps  total        0.0 ps
    hold   worst     23.5 ps  total        0.0 ps
    corner fast, mode func, 0 loaded drivers without parasitics
    setup  worst    189.7 ps  total        0.0 ps
    hold   worst      2.9 ps  total        0.0 ps

The port registers lie within 32.5 ps of the mean at SS and 13.3 ps at FF, and
the result registers within 14.4 ps of their own mean. The top has 12,493
cells besides taps and fill, about 1,300 of them hold buffers.
