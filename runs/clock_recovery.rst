Clock trees, hold buffers and spare cells for release 1.1
=========================================================

Release 1.0 spent 284 ps of clock insertion at SS inside the slice and 470 ps at
the top's port registers, and carried 4,890 hold buffers in each slice (run
record "Clock insertion delay and hold buffers"). We rebuilt the clock trees and
moved hold repair to the routed stages without touching the RTL, and added spare
cells at both levels. The figures below come from the development runs in the
working build, each named by its change. The release run gives the final ones
(run record "Release 1.1 sign-off run"), and where the two differ, that record
holds.

Slice tree
----------

The tree builder's first pass joins cells that lie far apart in twos when it
judges a tree deep (its message CTS-0995). In the slice that made five levels of
two-way splits above the 40 loads that hang over the clock gates. The gated
subtrees below were fine. We now build the tree once as before and then build
the trunk again on the clock net alone (``clock_tree_synthesis -clk_nets
lookup_clk`` in ``flow/lpm_slice/cts_repair.tcl``), with the gated subtrees
standing. On the same placement and before any repair, the mean register
arrival at SS fell from 325.5 to 235.2 ps on placement estimates.

We learned only from the release run's figures that this gain is mostly one
of cells, not of depth. The call names no buffers, and the tree builder takes
SLVT ones for the whole tree, where release 1.0's were RVT. With the RVT
buffers named, the rebuilt trunk gave almost nothing, and the registers sit
behind 7.5 buffers on average against 6.9 before (run record "Release 1.1
sign-off run", Targets).

The SRAM leaves move up the new tree as before, and each stays at the level
whose lead at FF is nearest 30 ps and not below 20 ps. The routed leads at FF
are 23.1 to 46.7 ps (13 to 53 ps in release 1.0). Ten clock buffers that fed
only the moved leaves are removed. No buffer or inverter of the tree is left
without a load in either final layout; the only cells with an open output are
the spare inverters.

Scan chains by clock leaf
-------------------------

``flow/scan_order.tcl`` runs right after the tree. It follows each chain from its
scan input through any link cells, groups the flip-flops of one clock by clock
gate and leaf net, shares them out again among that clock's chains in whole gate
groups (north to south, as the bands ran), keeps each chain's length, and tours
each chain from its scan input gate by gate, leaf by leaf and flip-flop by
flip-flop. The link cells that repair had put on old links are removed. The end
cells do not change, since the lengths do not. An odd chain whose end inverter
repair had merged with a functional one gets a new inverter in front of its end
gate.

The first run left seven slice scan inputs without a port buffer, because in
release 1.0 hold buffers on the first link had served as one, and the sign-off's
electrical check failed (``port_buffers``), with hold at SS 1.6 ps short on
``scan_in[0]``. The order step now puts a buffer on every scan input that has
none.

The slice chains cross 288 leaf nets (43 of them between clock gates), against
1,241 buffered links in release 1.0. The top's chain 8 crosses 97 leaves and
chain 9 crosses 16.

Hold repair
-----------

The repair after the tree fixes setup only. Its setup moves still bring a few
endpoints under the hold margin, which it pads (18 endpoints and 35 buffers in
the slice). Hold is repaired after global routing with the routed estimates, and
the routed database then goes through a hold round of its own
(``flow/eco_hold.tcl``, called by the route rule of each level): both corners
are timed on extracted wires, and where an endpoint is under 3 ps, one repair
round runs with the standing cells locked, incremental global routing and
detailed routing. In the development runs no endpoint was under 3 ps (slice 21.6
ps at slow and 10.6 ps at fast, top 34.4 and 12.7 ps), so the round kept the
database. To see the round work, we ran it on the routed slice with a 10 ps
margin: 107 endpoints were under it, one was left after the round at 9.1 ps, and
the router reported no violation.

::

    routed hold before the round: 15.41 ps at slow, 3.59 ps at fast, 107 endpoints under 10 ps
    round: 2334 nets routed again; hold after it: 15.36 ps at slow, 9.09 ps at fast, 1 endpoints under 10 ps

The number of nets routed again is high because the repair also moves cells off
the most loaded rails. We did not look further into it.

Hold buffers of the slice at FF with spare cells in (``build/clocks/hold_ff.txt``
and ``hold_spare.txt``):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0
     - now
     - spare at 5 ps
   * - hop inputs
     - 592
     - 300
     - 191
   * - hop outputs
     - 514
     - 763
     - 488
   * - scan shift
     - 1,833
     - 17
     - 2
   * - SRAM inputs
     - 208
     - 40
     - 40
   * - record registers
     - 1,210
     - 652
     - 591
   * - others
     - 533
     - 106
     - 101
   * - all
     - 4,890
     - 1,878
     - 1,413

The repair after global routing inserts more than sign-off would need: by the
report, 1,413 of the 1,878 buffers sit on chains whose worst path would keep
5 ps at both corners without them. The count moves from run to run (1,167
before the spare cells went in, 1,843 after). We left the margin at 5 ps.

The top
-------

The top's hold buffers, sorted as the slice's were, showed that its 25 ps hold
margin paid for about 835 buffers on scan links (run record "Clock insertion
delay and hold buffers", Top hold buffers and fabric tree). The margin is now
15 ps, chains 8 and 9 are ordered by leaf, and hold is repaired after global
routing. The key inputs keep their 30 ps of extra hold in the flow's
constraints, which the repairs after placement and after the tree pad; the
repair after the tree, run for setup, still pads endpoints under the hold
margin (575 buffers in the release layout).

With the shallower slice views alone, the top's lookup registers came in at
437.5 ps at SS. The top's tree had put a line of six levels ahead of the slice
pins and balanced the top's registers to each slice's latest register, which
lies about 25 ps after its mean. We tried the following (``make clock-depth``
and the top's port skew report for each):

.. list-table::
   :header-rows: 1

   * - top tree
     - top registers at SS
     - slice pins at SS
     - result
   * - one tree, margin 15 ps, chains by leaf
     - 437.5
     - 205 to 221
     - slack, clocks and electrical pass
   * - trunk built again above the gates
     - 428.0
     - 198 to 211
     - kept as a step
   * - slices on a branch of their own
     - 363.1
     - 150 to 263
     - refused, the tree builder skewed the slices along the chain for the hops
   * - the branch bounded to 10 ps of skew
     - 361.3
     - 216 to 218
     - refused, the slices trail the top by about 55 ps
   * - strongest buffers and 150 um steps on the branch, delay cells
     - 398.0
     - 166 to 175
     - kept

In the kept tree (``flow/kamsack_lpm/clock_branches.tcl``) the slice pins leave
the trunk at the clock port on a branch of BUFx24, BUFx16f and BUFx12f cells
with up to 150 um between them and at most 10 ps of skew. The top's registers
hang on a trunk built without the slices. Delay cells then go in front of the
earlier side until the slices' mean register arrival (pin arrival plus the mean
that the slice views report) leads the top's by 15 ps within 10 ps at SS. Two
cells went ahead of the trunk. Flat, the slices lead the top's registers by
19 to 30 ps at SS, against 16 to 27 ps in release 1.0. The repair after global
routing inserted 180 hold buffers at the top. Flat timing met at SS and FF in
both modes (setup +27.3 ps at SS, hold +10.6 ps at FF), with no hop path within
its budgets failing flat. Read at their early arrival, 96 hop paths in each
mode fall up to 6.0 ps short of the output hold budget at FF.

Fewer levels and SRAM leads, tried again
----------------------------------------

With the release layouts fixed, we tried twice more to meet the two means
of the task that the release missed: a slice tree that reaches its leaf
buffers in about five levels, and SRAM leads near 30 ps at FF. Both trials ran
in a scratch clone of the release flow with its own build folder, at 8
threads, on the same placement of the slice, and went through to the routed
database and the slice's timing view. Neither was kept, and the flow is that of
the release.

The first trial gave the tree builder settings that a scratch session on the
placed slice had picked among fourteen: the subtrees behind the gates from
BUFx16f, BUFx12f and BUFx10 (RVT) in clusters of 40 registers, and the trunk
rebuilt from BUFx24, BUFx16f and BUFx12f (SLVT) with up to 16 loads a cluster
and 150 um between cells. On placement estimates the registers then came in at
185.3 ps at SS, against 213.8 ps with the release settings, behind 5.5 buffers
against 7.5. Routed, they came in later, not earlier. From ``make clock-depth``
on the two routed slices at SS:

.. list-table::
   :header-rows: 1

   * - slice tree
     - mean register arrival
     - buffers
     - buffer delay
     - wire delay
     - hold buffers
   * - release settings
     - 205.8 ps
     - 7.5
     - 150.9 ps
     - 29.0 ps
     - 1,672
   * - fewer, stronger levels
     - 229.4 ps
     - 5.6
     - 141.8 ps
     - 60.6 ps
     - 2,324

The shallower trunk saves 9 ps in its cells and loses 32 ps in its wires: its
nets run up to 150 um with up to 16 loads, and routed they are much slower
than the M5 estimate that the tree builder and repair see. In the same scratch
session, taking out the middle split of the estimated shallow trunk by hand
(4.5 buffers a register) left the mean at 184.7 to 185.7 ps, and taking out
the repeater behind the clock pin as well made it 190.5 ps. A level costs
about 20 ps of cell delay here, but each level also divides the wire, so fewer
levels do not give a shorter insertion delay on this die.

The second trial kept the release tree and changed only the SRAM leaves: each
leaf was tried on every net of the ungated trunk within 150 um and then sized
among BUFx4f, BUFx6f, BUFx8 and BUFx12f in three Vt flavours, timed on
estimates after each change. The estimated leads at FF were 23.0 to 31.0 ps.
Routed, they were 25.4 to 49.6 ps (release: 22.8 to 46.3 ps), and the slice's
mean register arrival rose from 197.0 to 208.9 ps in its timing view, since
the leaf wires now load the upper trunk. With a reach of 60 um, six SRAMs
found no net that gave them even the least lead of 20 ps on estimates.

Both trials also ran the hold round on their routed databases for real. In the
first, 167 endpoints were under 3 ps (worst -4.55 ps at slow and -3.08 ps at
fast); the round inserted 573 hold buffers and routed 977 nets again, and left
none under 3 ps (17.61 and 4.97 ps). We did not keep that trial's router
report. In the second, one endpoint (``out_rst_n``) was at 2.70 ps at fast; the
round routed 206 nets again, left it at 10.81 ps, and the router reported no
violation::

    routed hold before the round: 32.06 ps at slow, 2.70 ps at fast, 1 endpoints under 3 ps
    round: 206 nets routed again; hold after it: 32.06 ps at slow, 10.81 ps at fast, 0 endpoints under 3 ps

Spare cells
-----------

Tied-off spare sets go in after global placement (``flow/spare_cells.tcl``):
240 cells in 30 regions of the slice and 147 in 21 regions of the top, listed by
``make lpm_slice.spares`` and ``make kamsack_lpm.spares`` (run record "Spare
cells"). No sign-off check refused them.

Not checked
-----------

* The estimates of the first trunk comparison, and of the fourteen settings and
  the two hand edits of the first trial above, come from scratch sessions on
  one placement, not from the flow. The scratch scripts are not kept.
* The hold round after routing was run with a raised margin on one layout, and
  at its own margin on the two trial layouts above; the release layouts needed
  no round.
* The balance of the top's two clock sides is set at SS. At FF it follows from
  the ratio of the delays, which we read from the flat clock report only.
* The SRAMs have a typical view only, so their arrivals and hold times are
  estimates.
