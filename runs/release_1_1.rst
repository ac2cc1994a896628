Release 1.1 sign-off run
========================

Release 1.1 rebuilds the clock trees of both levels, moves hold repair to the
routed stages, orders the scan chains by clock leaf and adds spare cells. The
RTL is unchanged. This record gives the release run, the figures of release
1.1 beside those of release 1.0, and what the figures say about each target of
the release.

Record file
-----------

The record file ``runs/signoff.csv`` was renewed before the release from a
build of both levels at 8 threads in the working checkout: the slice had a
whole ``signoff run ... --record`` (SIGNOFF PASS), and the top a run of every
check but drc, which records no figure, with only the drop rows open. Those
runs, and a first release run from a clean checkout, were made in an earlier
session whose commits were lost with its machine; their content was recovered
and committed again, and the rows of those runs in the table of runs are kept
for reference. Before this release run we rebuilt both levels in the working
checkout, from the commits that hold that content, and ran the top's drop
check on them with the command's current version (1.6d): 5.1033% on VDD and
4.6657% on VSS, as the record run read. The release run's final DEF and slow
timing view of the slice are byte for byte those of that rebuild, and its
record checks passed (19 of 19 items at the slice, 21 of 21 at the top).

The run
-------

We cloned commit 51b2a6d into an empty folder beside the locked limits, with
an empty build folder, and ran ``make signoff`` at 8 threads. It rebuilt both
levels from synthesis to GDS, ran the command's whole run at both levels, the
project checks and the hand-off set. It took 1 h 26 min (15:06:05 to 16:32:14)
and ended with no failed step. The top's sign-off run took 52 min, and its drc
check ended last. We then ran ``make handoff`` in the same checkout, which
ended without error in 1.2 minutes, ran ``make handoff.outline-probe`` on its
abstract, drew the layout pictures of both levels (``make
lpm_slice.route-image kamsack_lpm.route-image``) for the documents, and
printed the table below with ``make release-table``.

CI (``.ci/run``) passed from a clean checkout of commit 3f2f67b, which adds
this record and the documents of the release to 51b2a6d, with an empty home
folder and a cleared environment, in 10.0 minutes.

Layout checksums
----------------

The final layouts and the slice's views of this run, read from its build
(written later from that same build, which was kept, by
``scripts/layout_digest.py``), are listed in ``runs/release_1_1_layouts.sha256``.
A DEF, database, netlist, SPEF, LEF or Liberty file is digested byte for byte.
A GDS stream dates its library and each cell with the time at which it was
written, so its digest is taken with those dates zeroed, and every other byte
as written. Two builds of the same layout differ in those dates alone.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``lpm_slice/6_final.def``
     - ``d048eb37d012065243e3c3fdfb0dc6eeda3068bd18576dcb31f62a7b86331bf0``
   * - ``lpm_slice/6_final.gds`` (dates zeroed)
     - ``6e10f99e3b7bad7c7434569364aa6fe5dca5f0eead1c7f98deec0dc8685feb31``
   * - ``kamsack_lpm/6_final.def``
     - ``fd1488c08ae4253a5a38234bca477c01f376015b7efde34e80abb88f8bde66e9``
   * - ``kamsack_lpm/6_final.gds`` (dates zeroed)
     - ``3a5dd619e48bbe26d3bf5aa382a6705ec5c7bbedf9586e227372582d5acfe002``

``make base.digest`` rebuilds both levels where needed and compares all 15
files of the list. Run in the working checkout on a rebuild of both levels
from commit 3ee5047, it printed ``LAYOUT DIGEST PASSED: 15 files equal to
runs/release_1_1_layouts.sha256``, and ``make base.digest-faults`` saw a list
with one digest changed refused.

Verdicts
--------

::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  ir           0 of 2 items passed, 1046 s
            fail drop/VDD: 5.1033 % (at most 2), 35.7 mV at u_slice1 (261.048, 98.28) [open: tool: ...]
            fail drop/VSS: 4.6657 % (at most 2), 32.7 mV at u_slice6 (592.176, 328.32) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3142 s
            note: the deck ran on 740 of the die's 3698 windows; --seed draws others
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN kamsack_lpm (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The slice's drc check ran on 58 of its 288 windows, and its record check passed
19 of 19 items. The drop rows were tried again in this run, with the command's
version 1.6d, and read as in the record run: the check still draws each
slice's current at the middle of each M5 strap. The top's mutant check caught 30 of 30 and 19 of 20 in control, with
survivor 101 (``u_slice1.reset_n`` inverted in the update enable of a level),
as in release 1.0.

The command's release run of the slice (``make signoff-release.lpm_slice``),
started after ``make signoff`` on the same layouts in the same checkout, took
11 minutes and ends::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

We did not start the top's release run: it allows no open row, and the top has
the two drop rows open, as in release 1.0.

Project checks
--------------

All project checks passed. From the log of ``make signoff``::

    == kamsack_lpm.flat-timing
    corner slow, mode func:   setup worst 34.0 ps, hold worst 34.4 ps; 7220 hop paths checked, 0 over a slice budget, 0 within the budgets but failing flat
    corner slow, mode shift:  setup worst 269.4 ps, hold worst 34.4 ps; 7348 hop paths checked, 0 over a slice budget, 0 within the budgets but failing flat
    corner fast, mode func:   hold worst 10.9 ps; 7220 hop paths checked, 117 over a slice budget, 0 within the budgets but failing flat
    corner fast, mode shift:  hold worst 10.9 ps; 7348 hop paths checked, 117 over a slice budget, 0 within the budgets but failing flat
    == design.slvt
    build/flow/kamsack_lpm/6_final.def: SLVT 765 of 11268 cells, 6.8% against 25%: pass
    build/flow/lpm_slice/6_final.def: SLVT 1895 of 21321 cells, 8.9% against 25%: pass
    whole design: SLVT 15925 of 181836 cells, 8.8% against 25%: pass
    == kamsack_lpm.ir-share (each slice at 62.6 mW)
    VDD slices: worst drop 11.19 mV (1.599%); VDD cells: 6.86 mV (0.979%)
    VSS slices: worst drop 10.37 mV (1.482%); VSS cells: 4.93 mV (0.704%)
    == kamsack_lpm.ir-share-spec (each slice at 8.80 mW of cells and 16 SRAMs at 2.5 mW)
    VDD slices: worst drop 8.73 mV (1.247%); VDD cells: 6.81 mV (0.973%)
    VSS slices: worst drop 8.09 mV (1.155%); VSS cells: 4.45 mV (0.636%)
    == lpm_slice.spares
    240 spare cells and 60 tie cells in 30 regions, among 21321 standard cells without fill and taps (1.13% spare)
    == kamsack_lpm.spares
    147 spare cells and 42 tie cells in 21 regions, among 11268 standard cells without fill and taps (1.30% spare)

The flat timing and drop share lines are shortened from the log's lines. The
drop share reads each slice's 62.6 mW from the top's sign-off configuration.
At 2.5 mW a SRAM the slices draw their cells' measured power plus the SRAMs.
The first release run of the earlier session held each slice at 62.5 mW and
read 1.597% and 1.480%.

Outline probe
-------------

``make handoff.outline-probe`` on the release run's abstract of the top::

    OUTLINE PROBE PASSED: the cell is placed legally in the notch
    refused in the leg with OVERLAP=1: [ERROR DPL-0036] Detailed placement failed.
    refused in the notch with OVERLAP=0: [ERROR DPL-0036] Detailed placement failed.

Before and after
----------------

The table is printed by ``make release-table`` (``scripts/release_table.py``).
Release 1.1's column is read from the release run's build. Release 1.0's
column is read from a rebuild of commit d61ef11 at 8 threads in an empty
folder, with the command run on it for placement, power, slack and clocks
(``signoff run ... --only placement,power,slack,clocks``), the 1.1 clock depth
and hold buffer reports pointed at its layouts (``make clock-depth
hold-buffers CLOCK_SLICE_DIR=... CLOCK_TOP_DIR=... CLOCK_SLICE_VIEWS=...``) and
its own flat timing. The rebuild gives the figures of the release 1.0 run
record where that record has them: 24,416 and 12,146 standard cells, slice
setup +9.5 ps and hold +12.7 and +2.7 ps, top setup +78.1 ps and hold +18.8 ps
at FF, flat setup +29.5 ps and hold +3.9 ps at FF, 82 and 90 hop paths short of
the output hold budget, SLVT 7.6% of 207,474 cells, slice power 62.3 mW and
mean register arrivals of 283.6 ps (slice) and 469.6 ps (top) at SS. The
workload power's clock and sequential parts, the TT arrivals of the flat
copies, the clock cell counts and the top's hold buffers were not in that
record and come from the rebuild alone.

The hold buffer counts are those of the hold buffer report, which counts the
cells that repair named as hold buffers. For release 1.0 it gives 4,857 in the
slice, as the release 1.0 run record does. The run record "Clock insertion
delay and hold buffers" and the text of this release's task give 4,890; we did
not trace the difference of 33.

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - release 1.0
     - release 1.1
   * - standard cells, final
     - slice
     - 24,416
     - 21,321
   * - standard cells, final
     - top
     - 12,146
     - 11,268
   * - standard cells, final
     - whole design
     - 207,474
     - 181,836
   * - hold buffers
     - slice
     - 4,857
     - 1,672
   * - hold buffers
     - top
     - 2,196
     - 913
   * - hold buffers
     - whole design
     - 41,052
     - 14,289
   * - clock buffers and clock gates
     - slice
     - 323 and 43
     - 378 and 43
   * - clock buffers and clock gates
     - top
     - 167 and 9
     - 181 and 9
   * - clock buffers and clock gates
     - whole design
     - 2,751 and 353
     - 3,205 and 353
   * - spare cells and their tie cells
     - slice
     - 0 and 0
     - 240 and 60
   * - spare cells and their tie cells
     - top
     - 0 and 0
     - 147 and 42
   * - spare cells and their tie cells
     - whole design
     - 0 and 0
     - 2,067 and 522
   * - utilization
     - slice
     - 55.4%
     - 54.6%
   * - utilization
     - top
     - 61.0%
     - 60.9%
   * - workload power at TT
     - slice
     - 62.3 mW (clock 2.15, sequential 4.65)
     - 62.6 mW (clock 2.74, sequential 4.66)
   * - workload power at TT
     - top cells
     - 6.4 mW (clock 1.42, sequential 1.85)
     - 6.4 mW (clock 1.62, sequential 1.84)
   * - workload power at TT
     - whole design
     - 506.4 mW (clock 18.62, sequential 39.05)
     - 507.2 mW (clock 23.54, sequential 39.09)
   * - insertion delay at SS
     - slice registers, slice alone
     - 283.6 ps
     - 205.8 ps
   * - insertion delay at SS
     - top's port registers
     - 469.6 ps
     - 403.6 ps
   * - insertion delay at SS
     - registers of each slice, flat
     - 443.1 to 456.6 ps
     - 368.9 to 378.1 ps
   * - insertion delay at TT
     - slice registers, slice alone
     - 206.7 ps
     - 158.3 ps
   * - insertion delay at TT
     - top's port registers
     - 360.1 ps
     - 306.1 ps
   * - insertion delay at TT
     - registers of each slice, flat
     - 330.7 to 340.8 ps
     - 289.4 to 297.8 ps
   * - insertion delay at FF
     - slice registers, slice alone
     - 163.4 ps
     - 133.4 ps
   * - insertion delay at FF
     - top's port registers
     - 301.6 ps
     - 254.2 ps
   * - insertion delay at FF
     - registers of each slice, flat
     - 268.7 to 276.9 ps
     - 248.2 to 256.5 ps
   * - slack, setup at SS, func
     - slice
     - +9.5 ps
     - +38.0 ps
   * - slack, setup at SS, shift
     - slice
     - +9.5 ps
     - +38.0 ps
   * - slack, hold at SS
     - slice
     - +12.7 ps
     - +16.2 ps
   * - slack, hold at FF
     - slice
     - +2.7 ps
     - +10.1 ps
   * - slack, setup at SS, func
     - top
     - +78.1 ps
     - +107.1 ps
   * - slack, setup at SS, shift
     - top
     - +242.3 ps
     - +277.6 ps
   * - slack, hold at SS
     - top
     - +63.1 ps
     - +40.8 ps
   * - slack, hold at FF
     - top
     - +18.8 ps
     - +14.6 ps
   * - slack, setup at SS, func
     - flat
     - +29.5 ps
     - +34.0 ps
   * - slack, setup at SS, shift
     - flat
     - +233.5 ps
     - +269.4 ps
   * - slack, hold at SS
     - flat
     - +25.0 ps
     - +34.4 ps
   * - slack, hold at FF
     - flat
     - +3.9 ps
     - +10.9 ps
   * - hop paths short of the output hold budget at FF, read at the early arrival
     - flat (func, shift)
     - 82 and 90
     - 117 and 117
   * - port skew, lookup clock
     - slice
     - 28.3 ps
     - 18.4 ps
   * - port skew, lookup clock
     - top
     - 10.6 ps
     - 17.7 ps
   * - SLVT share
     - slice
     - 7.6%
     - 8.9%
   * - SLVT share
     - top
     - 6.8%
     - 6.8%
   * - SLVT share
     - whole design
     - 7.6%
     - 8.8%

The top's workload power counts each slice as a macro of the power that the
slice's own run measures: 62.5 mW in release 1.0 and 62.6 mW in release 1.1.
The top row "top cells" is the top's power less those eight slices.

Targets
-------

**Scan chains within a leaf.** Each chain is toured gate group by gate group
and leaf by leaf after the tree is built (``flow/scan_order.tcl``). The
slice's eight chains keep 817 flip-flops each (chain 7: 818) and cross 288 leaf
nets, 43 of them between clock gates. The top's chain 8 crosses 74 leaf nets
(9 between gates) and chain 9 crosses 11. The scan-shift group of the hold
buffer report holds 17 buffers in the slice (target at most 500; 1,793 in
release 1.0 by the same report) and 10 at the top (1,120). Sign-off's equiv and
gatesim checks and our scan shift simulation passed on both routed netlists.

**Hold repaired where the wires are known.** The repair after the tree is run
for setup, but it still pads the endpoints that its moves leave under the hold
margin: 35 buffers in the slice and 575 at the top, where the key inputs keep
30 ps of extra hold in the flow's constraints. Hold is repaired after global
routing with a 5 ps margin in the slice and 15 ps at the top, and the routed
database then goes through a scripted hold round (``flow/eco_hold.tcl``) that
runs a repair with the standing cells locked, where an endpoint is under 3 ps.
In the release layouts no endpoint was under 3 ps::

    slice: routed hold before the round: 22.07 ps at slow, 8.83 ps at fast, 0 endpoints under 3 ps
           no round needed, the routed database is kept
    top:   routed hold before the round: 42.39 ps at slow, 10.99 ps at fast, 0 endpoints under 3 ps
           no round needed, the routed database is kept

The round did run in one of the slice trials below (RVT clock buffers), whose
routed database had 52 endpoints under 3 ps::

    routed hold before the round: -2.38 ps at slow, -0.21 ps at fast, 52 endpoints under 3 ps
    round: 2261 nets routed again; hold after it: 13.41 ps at slow, 10.50 ps at fast, 0 endpoints under 3 ps

The slice holds 1,672 hold buffers (target at most 2,500; 4,857 in release
1.0). The report counts 790 of its 1,211 chains (988 buffers) as spare at a
5 ps margin at every corner, so the repair after global routing still inserts
more than sign-off needs. The top keeps 30 ps of extra hold on the key inputs
in the flow's constraints, and 739 of its 913 hold buffers sit on those inputs.

**A shallower slice tree.** The mean register arrival at SS fell from 283.6 to
205.8 ps in the slice (-77.8 ps) and from 469.6 to 403.6 ps at the top's lookup
registers (-66.0 ps), both past the target of 60 ps. The tree did not become
shallower, though: the registers sit behind 7.5 buffers on average, against 6.9
in release 1.0, and the first four levels hold 1, 1, 2 and 8 buffers, so the
top of the tree does not split four to eight ways. The delay came from the
cells. The trunk that is built again on the clock net alone
(``flow/lpm_slice/cts_repair.tcl``) is given no buffer list, and the tree
builder then takes SLVT buffers; all 378 clock buffers of the slice are SLVT
(319 of them BUFx12f), where release 1.0's 323 were RVT. Three builds of the
slice that differ only in the buffer list given to both tree passes show it
(mean register arrival at SS of the slice's timing view, and the slice's
workload power):

.. list-table::
   :header-rows: 1

   * - clock buffers
     - view arrival at SS
     - clock power
     - slice power
   * - none given (release 1.1), all SLVT
     - 197.0 ps
     - 2.74 mW
     - 62.59 mW
   * - LVT list (290 SLVT leaf buffers remain)
     - 214.4 ps
     - 2.59 mW
     - 62.47 mW
   * - RVT list
     - 263.2 ps
     - not run
     - not run

With RVT buffers the view's arrival is 66 ps later than release 1.1's, so the
rebuilt trunk alone would not meet the target. With LVT buffers the slice loses
17 ps against release 1.1. We did not build the top on it; since the top keeps
its registers 15 ps after the slices', they would move by about as much, past
the target of 409.6 ps (6 ps of room in release 1.1). We kept the SLVT tree.
Its cost is clock power: 2.74 mW in each slice against 2.15 mW in release 1.0,
and 23.5 mW against 18.6 mW over the whole design, while the slice's total
rises by 0.3 mW and the design's by 0.8 mW (0.2%).

The derate spread at the hop ends, late minus early clock arrival
(``make clock-depth``, ``build/clocks/hop_spread.txt``), fell with the shorter
insertion:

.. list-table::
   :header-rows: 1

   * - registers
     - release 1.0, SS and FF mean
     - release 1.1, SS and FF mean
   * - slice capture registers, slice alone
     - 48.6, 26.9 ps
     - 33.3, 20.7 ps
   * - slice launch registers, slice alone
     - 50.0, 27.6 ps
     - 33.0, 19.7 ps
   * - top registers launching into ``u_slice0``
     - 65.6, 39.6 ps
     - 58.3, 33.7 ps
   * - top registers capturing from ``u_slice7``
     - 61.6, 38.2 ps
     - 55.8, 32.8 ps
   * - slice capture registers, flat
     - 68.3, 40.1 ps
     - 55.6, 36.3 ps
   * - slice launch registers, flat
     - 69.7, 40.9 ps
     - 55.2, 35.2 ps

The SRAM clock pins lead the slice's mean register arrival at FF by 22.8 to
46.3 ps (15.9 to 53.2 ps in release 1.0), against an aim of 30 ps and a floor
of 20 ps. Neither level's clock report lists a clock cell without a load.

**The top's tree.** The slice clock pins leave the clock port on a branch of
their own (BUFx24, BUFx16f and BUFx12f, at most 150 um apart and 10 ps of
skew), and the top's registers hang on a trunk built without them, balanced
with delay cells so that the slices' registers lead the top's by 15 ps at SS
(``flow/kamsack_lpm/clock_branches.tcl``). The slice pins are reached after
168.8 to 176.9 ps at SS. The hold margin fell from 25 to 15 ps, chains 8 and 9
are ordered by leaf, and hold is repaired after global routing: the top's hold
buffers fell from 2,196 to 913 (key port inputs 1,063 to 739, scan shift 1,120
to 10, and 154 new ones on the hop into ``u_slice0``, which the slices' own
branch brought). The sort of the fabric clock's tree found nothing to recover
(run record "Clock insertion delay and hold buffers", Fabric tree), and its
settings were not changed; rebuilt with the rest, it has 20 buffers and a mean
arrival of 206.6 ps at SS (21 and 213.8 ps in release 1.0).

**Spare cells.** 240 spare cells and 60 tie cells in 30 regions of the slice
(1.13% of its 21,321 standard cells), and 147 spare cells and 42 tie cells in
21 regions of the top (1.30% of 11,268): INVx2, NAND2x1, NOR2x1, AO22x1 as the
mux, SDFHx1, and at the top ICGx1. ``make lpm_slice.spares`` and ``make
kamsack_lpm.spares`` list them. No check of the command refused them.

**Closure.** See the verdicts above and the table. Flat timing passed at SS and
FF in both modes with no hop path within its budgets failing. The slice
budgets, derived again from the slice's hand-off constraints, are the same
numbers as in release 1.0 (inputs accepted up to 558.3 ps, outputs 250 ps,
hold 40 ps, 308.3 ps left to the top in func). Port skew is 18.4 ps in the
slice and 17.7 ps at the top, within 41.7 ps. At FF, 117 hop paths in each mode
fall up to 7.6 ps short of the 40 ps output hold budget when the launching
register's clock is read at its early arrival (82 and 90 in release 1.0, up to
6.8 ps). Read at the mean arrival, every instance keeps at least 10.2 ps inside
the budget (12.8 ps in release 1.0), and flat hold passes by at least 29.0 ps
on every hop. The slice's hold repair now leaves the hop outputs with less
margin over the budget than release 1.0's did.

Not checked in this run
-----------------------

* The DRC deck ran on the windows the command samples, not on the whole die.
* The fault targets of the project checks ran in CI or earlier, not here.
* The LVT and RVT trials were single builds of the slice alone; the top was not
  built on them, and the RVT trial's power was not run.
* Release 1.0's column comes from a rebuild and from part of the command's
  checks on it, not from its release run; the figures that both give are equal.
