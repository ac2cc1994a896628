Clock tree, routing and sign-off of the slice
=============================================

We took the slice from placement to GDS with the flow stages ``lpm_slice.cts``,
``lpm_slice.grt``, ``lpm_slice.route``, ``lpm_slice.final`` and ``lpm_slice.gds``,
first on the placement of the first RTL and then, rebuilt from synthesis, on the
RTL with the copied bank selects and the per-lane issue write fields. Timing is
at SS for setup and at SS, TT and FF for hold, with 5% OCV and the slice
constraints. The last layout passes the whole sign-off run.

SRAM hold
---------

The stock tree on the first placement, with a hold margin of 15 ps, clocked each
SRAM through a leaf buffer of its own about 15 ps after the mean register
arrival. Hold repair found 3,857 endpoints under the margin and stopped at its
buffer cap after 4,045 buffers, with -28.1 ps of setup and -11.1 ps of hold left.
At FF, 173 SRAM write data inputs missed hold before repair, and 296 more were
within 15 ps of it. Each SRAM leaf buffer now moves up the tree after the tree is
built, one level at a time and timed after each move, until its SRAM is clocked
20 ps ahead of the mean at FF (``flow/lpm_slice/sram_clock.tcl``). On the last
layout the SRAM inputs meet hold at FF with 17 ps to spare, and 119 hold buffers
at the channel mouths drive SRAM pins of the few SRAMs that the tree could not
clock as early. A first try put the SRAMs on a small tree of
their own from the clock pin. It reached the north row, but not the south row,
160 um away, once a later placement gave the main tree 200 ps instead of 300 ps
of latency, so it was dropped.

The hold margin went from 15 to 5 ps. Most hold buffers then sit on the scan
links and on the hop input and output paths, whose 40 ps of hold budget the 5%
derates on either side of a 300 ps tree take up.

Port clock gates
----------------

On the new RTL the worst path at global route was the gating check of a level-0
issue write gate, whose enable comes from the hop ports:

::

    558.3  861.9 ^ input external delay
     19.2  919.5 ^ remap3144/Y (INVx4_ASAP7_75t_SL)
           1031.9 ^ levels[0].u_level.lanes[1].u_issue_write_gate.u_icg/CLK (ICGx6p67DC_ASAP7_75t_L)
    -83.7          library setup time
                   -16.7 slack (VIOLATED)

The gate's clock pin runs about 150 ps ahead of the mean from which the port
budget counts. The tree builder had sized it to a DC gate, whose enable setup is
twice that of the others. With the DC gates barred the miss was -10.3 ps. A buffer
in front of the gate's clock pin then moves the gate and its registers later.
Placed before repair and left unchecked, it put 34 capture registers up to
45.5 ps after the mean, over the 41.7 ps port skew limit:

::

    fail port_skew/func/SS/lookup_clk: 0.045521 ns (at most 0.041665),
      levels[0].u_level.lanes[0].issue_write_word[48]$_DFF_P_/CLK at 0.3249, mean 0.2794

The buffer now goes in only after setup repair, only where the check still
misses the margin, and stays only while the gate's registers are within 20 ps of
the mean at both corners (``flow/lpm_slice/port_gates.tcl``). On the last layout
one gate kept it and one did not. The port registers are within 28.3 ps.

Scan outputs
------------

The first full sign-off failed gate simulation on every run of the bench:

::

    BENCH FAIL [workload] at 26.688 ns: scan_out is 024 in functional mode

The RTL ties the slice's scan outputs low and the top passes them to its own
ports, but the stitched chains drove them from their last flip-flop. Each chain
now leaves through an AND with ``scan_en`` and a port buffer. A first version
without the buffer failed the electrical check (``port_buffers: 5 ports meet
logic with no buffer``). The path from ``scan_en`` to the scan outputs exists only
in the flow's own mode, so it is a false path there alone.

Tool faults met
---------------

* OpenROAD's ``check_placement``, which sign-off runs, stops on the port
  register regions (``vector::_M_range_check: __n (which is 417) >= this->size()
  (which is 307)``), already on the placed DEF. The regions guide placement only,
  so the final report stage removes them, and the check then passes.
* An instance and a net with the same name (``sram_clock_north_0``) stopped
  sign-off's netlist reader. The SRAM tree of the first try named both alike.

Figures
-------

.. list-table::
   :header-rows: 1

   * - layout
     - stage
     - setup (ps)
     - hold (ps)
     - result
   * - first RTL, stock tree, 15 ps hold margin
     - clock tree, flow estimate
     - -28.1
     - -11.1
     - hold repair stopped at 4,045 buffers
   * - first RTL, own SRAM tree
     - sign-off, slack and clocks
     - +18.6
     - +4.6
     - whole run failed on the name clash and the regions
   * - new RTL, DC gates open
     - global route
     - -16.7
     -
     -
   * - new RTL, DC gates barred
     - global route
     - -10.3
     -
     -
   * - port gates delayed before repair
     - sign-off
     - +17.7
     - +2.6
     - gate simulation failed on the scan outputs
   * - scan outputs gated
     - sign-off
     - +22.3
     - +3.9
     - port skew 45.5 ps
   * - port gate delay kept within 20 ps
     - sign-off
     - +8.7
     - +2.9
     - SIGNOFF PASS

The whole sign-off run on the last layout ends:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS lpm_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
      levels, goals, faults, record

The last layout at each corner, from sign-off:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - mean register latency (ps)
   * - SS
     - +8.7
     - +13.8
     - 282
   * - TT
     - +76.4
     - +12.3
     - 206
   * - FF
     - +109.4
     - +2.9
     - 163

Other figures of the last layout: utilization 55.4%, 24,293 placed cells,
214 mm of signal wire, 203,795 vias, no router or DRC violation, power 62.5 mW
of which 53.8 mW in the SRAMs, static IR drop 0.24% (1.65 mV), clock skew 57 ps.
Shift mode has over 9 ns of setup slack and the same hold as functional mode.
The global route left no gcell edge over its real track count and one over the
reserve, by one track. The layout before it, with the AND gates placed at the
chain ends, left 34 such edges at the lower mouth of the level-2 channel, and
still routed clean.

The final stage wrote the GDS again after that run, from the same database
(the DEF has the same digest), and the top's check ``levels`` then found no run
of the slice on that GDS. A second whole run at commit ec0948b, on the GDS that
the hand-off views hold, gave SIGNOFF PASS again with the same figures:

::

    SIGNOFF PASS lpm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked
-----------

* The IR drop was taken with the slice fed over its 29 M5 pin shapes per net,
  not at the top's M8 crossings.
* 45 of 21,252 compare points of the RTL check rest on random cycles.
* DRC ran on 58 of the 288 windows of the die.
* The SRAMs have only a typical view, so all paths through them are estimates.
* Flat timing with the top was not run here.
