Clock insertion delay and hold buffers
======================================

We measured where the clock insertion delay and the hold buffers of the last
layouts go, without changing the flow or the layout. The figures come from the
final databases and SPEF of the slice (``6_final.odb`` of the slice sign-off
layout, commit ec0948b) and of the top (``6_final.odb`` of the run
"result registers balanced, key hold repaired with 30 ps more" in "Clock tree
and routing of the top"), with the slice's hand-off timing views.

The reports are written by ``make clock-depth``, ``make hold-buffers`` and
``make clock-depth-faults`` (``flow/clock_depth.mk``), which read the final
layouts of the build and write into ``build/clocks``. The variables
``CLOCK_SLICE_DIR``, ``CLOCK_TOP_DIR`` and ``CLOCK_SLICE_VIEWS`` point them at
another build. Each corner is timed in a separate session with the
functional constraints, and a clock arrival is taken midway between its early
and late values, as the port skew checks take it. All times are in ps.

Slice tree
----------

The slice tree has 345 buffers and 43 clock gates for 6,553 sinks. Almost
every register (6,471 of 6,537) lies behind one clock gate. From
``build/clocks/slice_{ss,tt,ff}.txt``:

.. list-table::
   :header-rows: 1

   * - sinks
     - corner
     - arrival
     - buffers (levels, delay)
     - clock gate
     - SRAM leaf branch
     - wire
   * - every register
     - SS
     - 283.7
     - 6.9, 228.8
     - 24.9
     -
     - 30.1
   * - capture registers (520)
     - SS
     - 286.9
     - 7.4, 234.9
     - 22.7
     -
     - 29.3
   * - launch registers (441)
     - SS
     - 285.8
     - 6.8, 224.0
     - 28.6
     -
     - 33.3
   * - SRAM clock pins (16)
     - SS
     - 230.0
     - 4.8, 153.1
     -
     - 54.0
     - 22.8
   * - every register
     - TT
     - 206.7
     - 6.9, 160.2
     - 18.0
     -
     - 28.5
   * - every register
     - FF
     - 163.4
     - 6.9, 120.5
     - 14.2
     -
     - 28.7
   * - SRAM clock pins (16)
     - FF
     - 133.9
     - 4.8, 80.7
     -
     - 32.2
     - 20.9

The wire column includes the input driver at the clock pin (about 5 ps). The
SRAM branch is the SRAM's own leaf buffer with its wires, from the net where
that buffer is tapped. It costs 54 ps at SS, so moving a leaf up one level
gains about 34 ps less than the level itself.

By level, at SS:

.. list-table::
   :header-rows: 1

   * - depth
     - buffers
     - gates
     - buffer delay
     - sinks hung here
   * - 1 to 5
     - 1, 2, 4, 9, 20
     -
     - 29 to 36 each
     - 5
   * - 6
     - 27
     - 22
     - 33.9 (gates 23.2)
     - 9
   * - 7
     - 71
     - 18
     - 34.5 (gates 27.1)
     - 958
   * - 8
     - 194
     - 3
     - 41.4
     - 5,155
   * - 9
     - 17
     -
     - 40.8
     - 426

The first five levels split the clock two ways at a time, and spend 164 ps of
buffer delay before the tree reaches 20 nets. Buffer delay, not wire, makes up
80% of the insertion delay.

Sixteen buffers of the tree (``clkbuf_6_4__f_lookup_clk`` and 15 more, all
BUFx2 on ``clknet_5_3_0_lookup_clk`` and its neighbours) drive nothing. They
load their nets and draw clock power for no sink.

Top tree and the slices in it
-----------------------------

From ``build/clocks/top_{ss,tt,ff}.txt`` and the flat sessions
``build/clocks/flat_{ss,tt,ff}.txt``, which link both final netlists and read
the slice SPEF for each copy:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - TT
     - FF
   * - top registers, mean (14.2 buffer levels)
     - 468.3
     - 359.7
     - 302.2
   * - of which buffers, gates, wire
     - 352.8, 21.7, 93.8
     - 260.7, 14.8, 84.2
     - 211.2, 10.9, 80.2
   * - key port registers (290)
     - 471.0
     - 360.1
     - 301.7
   * - result registers (72)
     - 469.6
     - 372.0
     - 320.9
   * - slice clock pins (3 buffers and an own leaf)
     - 163.0 to 174.2
     - 126.3 to 136.3
     - 106.6 to 117.5
   * - slice registers, mean of each copy, flat
     - 441.7 to 452.7
     - 329.0 to 340.2
     - 267.3 to 279.0
   * - inside each slice, flat
     - 277.7 to 281.9
     - 203.0 to 206.6
     - 161.0 to 164.4
   * - slice capture registers, flat
     - 444.9 to 456.0
     - 330.9 to 342.1
     - 268.0 to 279.7

The slice pins tap the tree at depth 4. Below that the top registers sit behind
a line of about ten more buffer levels, two to ten buffers wide, whose only
task is to wait for the 280 ps of the slice trees. Of the top's 468 ps at SS, about
300 ps are that line. Inside the top, the slice tree runs 2 to 6 ps faster than
alone, because the top's leaf drives its pin harder than the view's input
driver. The slices' registers come in 16 to 27 ps ahead of the top's at SS and
23 to 35 ps at FF, which is the hop skew that the 40 ps hold budgets pay for.

Hold buffers in the slice
-------------------------

The slice has 4,890 hold buffers (3,757 BUFx2 and 1,133 BUFx4, 14.3 and 18.7 ps
at FF, 31.0 and 39.5 ps at SS) in 3,557 chains. Each chain is put in the group
of the worst hold path through its first buffer at FF. For that path the
report gives the slack, the slack with the chain's delay taken out, the data
delay without the chain, what hold asks after the launch clock, and within
that the skew from launch to capture and the derate spread of both clock
arrivals. From ``build/clocks/hold_ff.txt``:

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - chain delay
     - slack
     - without
     - data
     - asked
     - skew
     - spread
   * - hop inputs
     - 592
     - 19.2
     - 12.7
     - 5.0
     - 14.9
     - 9.9
     - 2.2
     - 13.6
   * - hop outputs
     - 514
     - 18.8
     - 10.8
     - 3.6
     - 59.1
     - 55.5
     - -2.6
     - 13.8
   * - scan shift
     - 1,833
     - 23.9
     - 8.6
     - 0.7
     - 41.7
     - 41.0
     - 2.3
     - 26.6
   * - SRAM inputs
     - 208
     - 32.0
     - 27.8
     - 15.9
     - 75.3
     - 59.4
     - -16.9
     - 24.1
   * - record registers
     - 1,210
     - 19.9
     - 16.5
     - 8.1
     - 53.0
     - 44.9
     - 4.9
     - 27.2
   * - others
     - 533
     - 19.8
     - 15.8
     - 9.3
     - 54.3
     - 44.9
     - 5.3
     - 25.9

Slack is the minimum of the group and the other columns are means of the
chains. In every register-to-register group no buffered chain has its launch
and capture registers on one leaf net or behind one clock gate.

* **Scan shift** (37% of the buffers). A scan link is a flop output straight
  into the next flop's scan input, 42 ps at FF. On every buffered link the two
  flops hang from different leaves, so the derate spread of their clock paths below the
  common point (27 ps) falls on the link in full, while the mean skew between
  them is only 2 ps. The chains are stitched by location, and neighbours in a
  row belong to different stages, each with a separate gate.
* **Record registers** (25%). The key, tag and best match move from issue to
  read to update registers with no logic between them (``read_key`` alone takes
  496 buffers). Each stage has a separate gate, so again the spread, not the skew,
  makes the requirement.
* **Hop inputs and outputs** (23%). The ports keep 40 ps of hold, counted from
  the mean. The derate spread of the register's clock takes 14 ps of it at FF
  and 25 ps at SS. Hop inputs are the only group whose paths would miss
  at SS without their buffers (-5.9 ps mean, ``build/clocks/hold_ss.txt``).
  Most buffered inputs feed ``issue_key``.
* **SRAM inputs** (4%). Write data into the SRAMs, whose 50 ps of hold, the
  uncertainty and the spread ask for 59 ps after launch. The SRAMs are clocked
  17 ps ahead of their launching registers on these paths.

The flow logs of the same layout show where the buffers came from. The repair
after the tree, on placement estimates, inserted 3,809 (1,566 endpoints under
the margin), and the repair after global routing 1,083 more:

::

    cts.log  [INFO RSZ-0046] Found 1566 endpoints with hold violations.
    cts.log  [INFO RSZ-0032] Inserted 3742 hold buffers.
    grt.log  [INFO RSZ-0046] Found 7 endpoints with hold violations.
    grt.log  [INFO RSZ-0032] Inserted 1083 hold buffers.

Set against both corners (``build/clocks/hold_spare.txt``), 1,759 of the 3,557
chains, with 1,945 buffers, would keep the repair's 5 ps margin at SS and FF
without their own delay, and 304 chains with 325 buffers would keep 15 ps.
The slack without a chain leaves out the load that the chain takes off its
driver, so these counts are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - spare at 5 ps
     - spare at 15 ps
   * - hop inputs
     - 592
     - 87
     - 38
   * - hop outputs
     - 514
     - 254
     - 1
   * - scan shift
     - 1,833
     - 372
     - 9
   * - SRAM inputs
     - 208
     - 170
     - 108
   * - record registers
     - 1,210
     - 710
     - 84
   * - others
     - 533
     - 352
     - 85

What the figures point to
-------------------------

These are proposals for a new layout run. None of them was tried.

* **Scan chains stitched within a leaf.** Ordering each chain so that
  neighbours share a leaf net, and crossing to the next leaf once, gives each
  link back its common clock path, so the 27 ps spread largely cancels. The
  slice has 264 leaf nets (``clknet_leaf_*`` in the netlist), so about 264 links would still cross a leaf, against
  the 1,241 buffered links now. At one to two buffers a crossing we expect the
  scan group to fall from 1,833 to 300 to 500 buffers, about 0.5 points of
  utilization. The functional paths are not touched. The scan shift
  simulation and the chain checks must be run again.
* **Hold repaired once, after global routing.** Three quarters of the buffers
  went in after the tree on placement estimates, and half of the chains are no
  longer needed with routed wires. The repair after the tree would then fix
  setup alone (its first call already does), and the repair after global
  routing, which runs now, would take all of hold with routed parasitics. We
  expect to save between 325 and 1,945 buffers, 0.1 to 0.7 points of
  utilization, most of them on record registers and hop outputs. The risk is
  that the later repair must place about 3,000 buffers in a routed layout
  near the SRAM channel mouths, so its overflow and hold at FF after the
  detailed route must be judged again.
* **A shallower slice tree.** Five levels of two-way splits carry the clock
  165 ps before it reaches 20 nets. A top of the tree that splits four to
  eight ways would reach the 194 leaf buffers in about five levels instead of
  eight, which we expect to save 70 to 100 ps at SS and 40 to 50 ps at FF. The
  top's delay line would shrink by the same amount, about three of its ten
  levels. The derate spread on the hop ends, 14 ps at FF and 25 ps at SS, would
  shrink by about a third, which mostly helps the hop inputs, the only group
  that is tight at SS. This changes the mean from which the hop budgets count,
  so the port skew, the views and the top's flat timing must be run again.
* **SRAM lead.** The SRAMs are clocked 13 to 53 ps ahead of the mean at FF
  against the 20 ps that the flow asks, and 170 of their 208 buffers are
  spare. Holding the lead nearer 30 ps would change little for hold. The gain
  is small either way.
* **Unloaded clock buffers.** The 16 buffers that drive nothing can go. They
  matter for power rather than timing.

Not checked
-----------

* The slack without a chain is read from the chain's delay on its worst path,
  not from a layout with the chain taken out.
* The estimates of the proposals are reasoned from these figures and no run.
* Chains take their group from the worst path through their first buffer. A
  chain that feeds several endpoints counts once.
* The top's hold buffers (about 1,300) were not sorted, and neither was the
  fabric clock's tree. Both are sorted for the release 1.0 layouts in "Top hold
  buffers and fabric tree" below.
* The SRAMs have a typical view only, so their arrivals and hold times are
  estimates.

Top hold buffers and fabric tree
--------------------------------

We sorted the top's hold buffers and its fabric clock tree, and measured the
derate spread at the registers on both ends of the hops. Every figure in this
section comes from the release 1.0 layouts (the build of commit d61ef11, with
the final databases and SPEF of both levels and the slice's hand-off views), read
in place through ``CLOCK_SLICE_DIR``, ``CLOCK_TOP_DIR`` and
``CLOCK_SLICE_VIEWS``. We ran ``make hold-buffers``, ``make clock-depth`` and
``make clock-depth-faults`` with ``THREADS=4``. No layout was changed.

``make hold-buffers`` now has a top part (``hold-buffers-top``), which times
the top alone in the flow's mode on the slice views, as the hold repair saw
it, and writes ``build/clocks/hold_top_{ss,ff}.txt`` and
``hold_top_spare.txt``. A pin of a slice counts like a port, from the mean
arrival of its clock, so the slice side of a hop is not in the skew and spread
columns. ``make clock-depth`` adds the fabric tree
(``build/clocks/fabric_{ss,tt,ff}.txt``), a derate spread section in every
report and the table ``build/clocks/hop_spread.txt``. The slice's hold buffer
reports and spare counts came out identical to those of the release run, and
the existing lines of the clock depth reports are unchanged.
``make clock-depth-faults`` refused each new bad input: the top SPEF without
``clknet_0_fabric_clk``, a register group and a hold group at ``u_slice9``, a
hold buffer prefix that matches nothing on the top, and a report folder
without the flat FF report.

Hold buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top has 2,196 hold buffers in 1,298 chains (1,529 BUFx2 and 441 BUFx4 in
RVT, 226 others). They sit in three groups only. The hops into ``u_slice0`` and
from ``u_slice7``, the result registers and ports, the synchronizers and the
fabric paths other than scan links have none. From
``build/clocks/hold_top_ff.txt`` (means of the chains, slack the minimum,
in ps):

.. list-table::
   :header-rows: 1

   * - group
     - chains
     - buffers
     - chain delay
     - slack
     - without
     - data
     - asked
     - skew
     - spread
   * - key port inputs
     - 243
     - 1,063
     - 68.3
     - 18.3
     - -27.8
     - 45.2
     - 73.0
     - -3.4
     - 19.5
   * - slice to slice hops
     - 8
     - 13
     - 33.4
     - 53.5
     - 54.2
     - 10.2
     - -44.0
     - 0.0
     - 0.0
   * - scan shift
     - 1,047
     - 1,120
     - 17.5
     - 20.2
     - 17.5
     - 40.5
     - 23.0
     - 0.1
     - 33.0

* **Key port inputs** (48% of the buffers), nearly all on ``port_addr0`` and
  ``port_addr1``. Hold asks 73 ps after the port's launch at FF, and 30 ps of
  that is the extra hold that the flow's constraints give the key inputs. In
  flat timing the slices' registers, 25 to 33 ps ahead of the top's at FF,
  pull the mean about 30 ps earlier. Without their chains the inputs would
  miss by 27.8 ps on average. The chains are long (4.4 buffers, up to 101 ps
  at FF), and they keep 40.5 ps at FF on average (``hold_top_ff_chains.csv``),
  about one buffer more than the margin needs.
* **Scan shift** (51%), 766 buffers on ``lookup_clk`` links and 354 on
  ``fabric_clk`` links, 284 of them into the write FIFO storage. 62% of the
  buffered links have both flops on one leaf net, so hold asks only 23 ps at
  FF against a 40.5 ps link. The links keep 17.5 ps on average without their
  buffers, and each got about one buffer to reach the 25 ps margin.
* **Slice to slice hops**, 13 buffers on the hop from ``u_slice5`` to
  ``u_slice6`` (12 of them on ``in_key0``). The view's hold arc asks nothing of this wire,
  and the hop keeps 37.6 ps or more without the buffers at both corners.

Set against both corners (``build/clocks/hold_top_spare.txt``), these chains
would keep a margin without their own delay:

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - spare at 25 ps
     - spare at 15 ps
     - spare at 5 ps
   * - key port inputs
     - 1,063
     - 7
     - 18
     - 42
   * - scan shift
     - 1,120
     - 23
     - 858
     - 1,042
   * - slice to slice hops
     - 13
     - 13
     - 13
     - 13
   * - all
     - 2,196
     - 43
     - 889
     - 1,097

The top repairs hold three times. The flow logs of the release build give:

::

    place.log  [INFO RSZ-0046] Found 78 endpoints with hold violations.
    place.log  [INFO RSZ-0032] Inserted 111 hold buffers.
    cts.log    [INFO RSZ-0046] Found 1186 endpoints with hold violations.
    cts.log    [INFO RSZ-0032] Inserted 1885 hold buffers.
    grt.log    [INFO RSZ-0046] Found 207 endpoints with hold violations.
    grt.log    [INFO RSZ-0032] Inserted 200 hold buffers.

The buffers are numbered in three runs that match these counts. Read that way
from the final netlist, the key inputs got 111, 901 and 51 buffers at the three
stages, the scan links 971 after the tree and 149 after global routing, and the
slice hop its 13 after the tree. The placement repair works with ideal clocks,
and 108 of its 111 buffers are HB delay cells, which the top's dont-use list
bars.

Fabric tree
~~~~~~~~~~~

The fabric clock has 21 buffers in seven levels and no clock gate for its 475
registers. The first five levels are one buffer each, the sixth has three
and the seventh has the 13 leaf buffers that drive every register. From
``build/clocks/fabric_{ss,tt,ff}.txt``:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival
     - range
     - buffers
     - wire and pin driver
     - derate spread
   * - SS
     - 213.8
     - 211.3 to 214.7
     - 151.3
     - 62.5
     - 31.5
   * - TT
     - 172.9
     - 170.9 to 173.8
     - 112.7
     - 60.3
     - 24.8
   * - FF
     - 152.1
     - 150.4 to 153.0
     - 91.8
     - 60.3
     - 21.2

The registers lie within 3.4 ps of each other at SS. The AHB budgets count
from the mean arrival, the crossings are bounded without clock latency, and no
fabric path other than a scan link has a hold buffer, so the tree has nothing
to give back in timing. A trunk without the five single buffers would shorten
only the latency that the chip's tree must match at the AHB registers.

Hop-end derate spread, before
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the "before" figures for the shallower slice tree. The same target
(``make clock-depth`` with the three variables pointed at the new build) gives
the figures after it. From ``build/clocks/hop_spread.txt`` (late minus early
clock arrival in ps, as mean and range, with the flat rows taken over the eight
copies):

.. list-table::
   :header-rows: 1

   * - registers, release 1.0 (before)
     - count
     - SS
     - FF
   * - slice capture registers (``in_*``), slice alone
     - 520
     - 48.6 (42.8 to 52.7)
     - 26.9 (23.6 to 29.2)
   * - slice launch registers (``out_*``), slice alone
     - 441
     - 50.0 (44.6 to 52.2)
     - 27.6 (25.2 to 29.0)
   * - top registers launching into ``u_slice0``
     - 441
     - 65.6 (61.2 to 66.1)
     - 39.6 (38.2 to 40.0)
   * - top registers capturing from ``u_slice7``
     - 74
     - 61.6 (58.9 to 63.7)
     - 38.2 (37.2 to 39.0)
   * - slice capture registers, flat
     - 4,153
     - 68.3 (61.2 to 73.6)
     - 40.1 (36.1 to 43.1)
   * - slice launch registers, flat
     - 3,161
     - 69.7 (63.0 to 72.9)
     - 40.9 (37.7 to 42.9)

A hop's hold check takes half of the spread at each end, less the share of the
path that both clocks have in common. Flat, the slice's hop registers see about
20 ps more at SS and 13 ps more at FF than alone, which is the top's tree down
to the slice pins. The top's own hop registers see about as much as the
slices' registers do flat, because they sit behind the delay line that waits
for the slice trees.
The flat launch rows count 74 registers in ``u_slice7``, whose other outputs
the egress does not read.

What the figures justify for the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are proposals for the next top run. None was tried.

* **Hold margin of 15 ps.** The 25 ps margin pays for about 835 buffers on
  scan links (889 spare at 15 ps against 43 at 25 ps) and for little else.
  The key inputs are held by their 30 ps for flat timing, not by the margin,
  and the hop ends and result ports need no buffer. A scan link has both flops
  in the top, so flat timing reads it much as the top does. The margin went
  from 15 to 25 ps while the key inputs still missed flat hold, and the key
  inputs then got their 30 ps (runs "hold margin 25 ps, scan port buffers,
  slice's own views" and "result registers balanced, key hold repaired with
  30 ps more" in "Clock tree and routing of the top"). The routed scan links
  kept at least 20.2 ps against the 25 ps aimed at, so we expect about 10 ps
  from a 15 ps margin. Flat hold at FF and the scan shift simulation must be
  run again.
* **Repair stage.** Repairing hold once after global routing with routed
  parasitics would save only the 43 buffers that are spare at 25 ps (13 on
  the ``u_slice5`` hop, 23 on scan links and 7 on key inputs). Unlike the
  slice's, the top's chains from the repair after the tree are still needed
  with routed wires, so the stage alone is not worth a run. If the slice moves
  its repair, the top can follow, and the repair at placement with ideal
  clocks (111 buffers, in cells that the dont-use list bars) then goes as
  well. A finer repair could also take about one buffer off many key chains,
  up to about 240 buffers, which these reports do not show chain by chain.
* **Fabric tree.** Nothing to recover.

Not checked
~~~~~~~~~~~

* The spare counts remove a chain's delay from its worst path and leave out
  the load that the chain takes off its driver, so they are estimates.
* The split by repair stage rests on the buffer numbers and was read once from
  the netlist. It is not part of any make target.
* The top's chains were timed in the top alone, on the slice views. We did not
  time them flat, where the key inputs see the flat mean.
* Why the placement repair used cells that the dont-use list bars was not
  looked into.
* Where the fabric tree's buffers are placed was not looked at.
