Release 1.4: a 1.3 GHz speed grade on the same outline
======================================================

Release 1.4 closes the engine at 769.2 ps (1.3 GHz, 2.6 G lookups/s) on the outline, memories,
function and latency of release 1.3, and signs the same layouts off at both grades. The
uncertainties, derates and every limit of the 1.2 GHz grade are unchanged. This record gives
where release 1.3's layouts fail at 1.3 GHz, the fix for each class of path, the flow changes,
the slices' timing views against flat timing, the extraction comparison, and the release run.

Where 1.3 GHz fails first
-------------------------

We timed release 1.3's routed layouts (the build of its release run, commit cb62e0b) at
0.7692 ns, SS, functional mode, with the 1.3 GHz budgets (keys 305 ps, results 383 ps, 230 ps
of each hop inside a slice), without changing anything. ``scripts/causes/grade_classes.tcl``
groups every endpoint below a margin by the names at its two ends and gives the worst path's
parts: the clock at the launching register (for an input, the time at the port), the cells of
the data path with the launching register's own clock-to-output, the wires, and the clock at the
capturing register. It runs in the layout tool's timer. Sign-off's own timing run of the
routed slice (``lpm_slice_1300``, ``--only timing``) gave -20.4 ps on 6 of 14,301 endpoints,
all in the update stage.

.. list-table:: Release 1.3's slice alone at 769.2 ps, SS, endpoints below +60 ps
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - launch clock
     - cells
     - wires
     - capture clock
     - worst path
   * - level update (correct, rank, select)
     - 128
     - -20.5
     - 222.9
     - 710.4
     - 3.9
     - 184.3
     - L0 ``update_syndrome[2]`` to L1 ``issue_best[8]``
   * - hop outputs
     - 441
     - -5.1
     - 211.7
     - 212.7
     - 4.5
     - 183.4
     - ``lanes[1].key[119]`` to ``out_key1[119]``
   * - clock gating
     - 4
     - +25.9
     - 731.2 (port)
     - 66.9
     - 3.1
     - 120.5
     - ``in_write_lane[1]`` to the issue write gate
   * - level read
     - 1
     - +42.0
     - 223.5
     - 621.9
     - 3.1
     - 178.4
     - L1 ``read_select[2]`` to ``update_count[2]``
   * - SRAM reads
     - 3
     - +43.0
     - 170.6
     - 675.4
     - 3.6
     - 177.7
     - L3 bank 0 ``rd_out[25]`` to ``update_count[2]``

No SRAM input, hop input or top register of the slice lay below +60 ps. At the top, nothing lay
below +60 ps. Below +150 ps there were 81 key port endpoints (worst +94.8 ps, ``key0_valid`` to
the port's clock gate) and 179 of the top's own registers (worst +84.0 ps, the write FIFO's head
entry). Flat timing of both levels had 48 endpoints below 0 ps, all in the slices' update stage
(worst -20.5 ps in ``u_slice3``), and 1,024 below +60 ps. No result port, hop path across the
top or clock gate of the top lay below +60 ps.

The worst update path runs from the syndrome register (SDFHx1, 108 ps to QN into 8 loads)
through the syndrome decode (142 ps), the corrected map bit (62 ps), the count adjustment and
the sum select (230 ps) and the best-match select (168 ps) into the next level's
``issue_best``. Most of its cells were LVT and RVT, since release 1.3's repair had worked to
833.3 ps. The hop output is the launch register (clocked 28 ps after the mean), its inverter,
two hold buffers and the output buffer: 230 ps against a budget that fell from 250 to 230 ps.

The plan for each class:

* Level update: repair at the new period first, and an RTL change that moves the corrected map
  bit's and the column's selection into the read stage (below). The read stage has 42 ps and
  the SRAM reads 43 ps to give.
* Hop outputs: repair at the new period, with the flow's output allowances read again on the
  new trees; the top keeps each slice output on a light load (below).
* Clock gating, SRAM paths, key and result ports, the top's registers: no change beyond the
  repair at 769.2 ps.

The slice's three bands and the top's channels carry 1.3 GHz as they are. Every failing path
lies inside one stage of a level, and no path through an SRAM channel or across the top came
within 40 ps of failing, so neither floorplan was changed.

The RTL change that was not kept
--------------------------------

We restructured the update stage in a separate tree: the read stage registers the raw map bit at
the lookup's network and that bit's syndrome column (56 flops a slice), the match and the count
adjustment come straight from the syndrome decode, and the corrected low sum uses a written-out
carry. Both benches passed, the placed netlist was proved equal to the new RTL, and
``make rtl.hit-mask`` passed. Placed at 769.2 ps it gained 11 ps on the worst update path (+40.8
against +29.4 ps) and took SLVT from 5.8% to 3.8% at synthesis. It lowered the top's mutant
score from 100% to 96.67%: a stuck syndrome bit in the new decode of a map bit shows only
through the count adjustment, which the locked bench does not reach at that instance. The top's
branch figure also read 99.29% against 99.31%, since covered branches went. Because the bench is
locked and release 1.4 must keep coverage and mutants at release 1.3's figures, the change was
not landed, and ``rtl/`` is release 1.3's. The repair at 769.2 ps closed the update stage
without it (below).

Constraints and flow at 1.3 GHz
-------------------------------

* Both levels' constraints take the period, the key and result budgets and the slice's hop
  budget from ``LOOKUP_GRADE`` (1200 or 1300). Each sign-off configuration sets it in its modes,
  and the flow leaves it at 1300, so both levels are built at 769.2 ps. The 1.3 GHz
  configurations run the workload with ``+period_ns=0.7692``.
* The slice's hop budget at 1.3 GHz is 230 ps, the same share (250 of 808.3 ps) of the period
  less the setup uncertainty, with 40 ps kept at each end for hold (specification, Hop budgets).
  Flat timing reads the budgets from the slice's constraints at each grade
  (``make kamsack_lpm.flat-timing-grades``).
* The slice's hop output allowances in the flow's mode were read again on the 1.3 GHz trees by
  ``make kamsack_lpm.hop-allowances``, which compares each output's distance from the mean
  arrival on the slice alone with the same distance in every copy as flat timing reads it, and
  fails when the constraints give less. On the first 1.3 GHz build hold needed 17.2 ps at FF
  (``out_best0[9]``, in every copy: about 8 ps from the top's clock branch derate and about 9 ps
  from the slice's own wire to the pin) and setup 14.2 ps at SS (set by ``u_slice7``, whose
  egress outputs drove 13.4 fF). The flow now takes 18 and 15 ps (12 and 11 in release 1.3). The
  check refuses the same build with the allowances read as 0.
* On that build, ``u_slice2``'s outputs on the corner hop drove 6.9 to 19.2 fF of top wire where
  the other copies drive about 2 fF, and went up to 12.3 ps over their 230 ps budget in flat
  timing, read at the late arrival. A buffer now sits just outside the slice edge on every slice
  output that runs over 30 um (484 buffers, the corner hop and ``u_slice7``'s outputs), kept from
  the repair's buffer removal. The corner hop's launch margin went from -12.3 to +21.7 ps, as
  the other copies'.
* Port skew is held to 5% of the 1.3 GHz period, 38.5 ps, at both levels.
* Hold is repaired as in release 1.3.

SLVT by stage
~~~~~~~~~~~~~

``make LEVEL.slvt-stages`` counts the SLVT share after each stage. In release 1.3's slice the
rise from 8.0% to 12.9% came at the global-route stage: its setup repair, run with margin
before detailed routing, sizes every cell together for slack and area, including those on paths
that met, and made 740 of its 1,085 changes as Vt swaps (``5_1_grt.log``). The tree stage had
taken the share from 5.0% to 8.0%.

.. list-table:: Release 1.3's slice, SLVT after each stage
   :header-rows: 1

   * - stage
     - cells
     - SLVT
     - share
   * - global placement
     - 19,280
     - 854
     - 4.4%
   * - placement slew and load repair
     - 19,306
     - 856
     - 4.4%
   * - placement timing repair
     - 19,306
     - 968
     - 5.0%
   * - clock tree and its repair
     - 19,632
     - 1,563
     - 8.0%
   * - global route and its repair
     - 20,601
     - 2,658
     - 12.9%
   * - detailed route
     - 20,601
     - 2,658
     - 12.9%
   * - routed hold rounds
     - 20,649
     - 2,650
     - 12.8%

The slices' timing views against flat timing
--------------------------------------------

The top's tree is built as a trunk for the top's registers and a branch to the eight slice clock
pins, and delay cells balance the two. In release 1.3 the balance took each slice's insertion
from the view's clock report (189.9 ps at SS, written with no driver, so at 0 ps of clock slew)
and aimed the slices 15 ps ahead of the top's register mean at SS only, on the tree stage's
placement estimates. It predicted a lead of 20.8 ps where flat timing read 25.6 ps. We split
the difference with the scripts in ``scripts/causes/`` (``branch_causes.py`` prints the tables
from their reports), on release 1.3's databases:

.. list-table:: Release 1.3 at SS, change in ps from the tree stage's reading to flat timing
   :header-rows: 1

   * - cause
     - slices
     - port registers
     - lead
   * - parasitics, placement estimates against the routed SPEF
     - -28.4
     - -19.7
     - +8.7
   * - view's clock report at 0 ps of slew, where the pins see 12.6 to 21.4 ps
     - +3.7
     - 0
     - -3.7
   * - derates (mean of early and late against nominal)
     - +0.2
     - +0.4
     - +0.2
   * - the slice's own SPEF, and the branch cells from placement to route
     - 0.1 or less
     - 0
     - 0

Balanced at one corner, the two sides also part by about 25 ps between SS and FF, because the
slice side holds about twice the top trunk's wire and cells slow 1.57 times from FF to SS while
wire does not. The tree stage now balances the key and result port registers on each copy's
mean at both SS and FF with no lead, reads each copy's insertion at the slew its pin sees (the
views' clock reports give it at five slews, at each corner), estimates from the extraction
rules, trims the early copies' leaves and builds the trunk delay from BUFx24, which slows least
from FF to SS. It stops when its estimate of the worst gap passes 15 ps. The flow's extra hold on
the keys went from 30 to 6 ps, the figure that flat timing needed at SS on that trial.

.. list-table:: Mean clock arrival at the top's port registers against the slice copies, flat, in ps
   :header-rows: 1

   * - corner
     - release 1.3, port registers
     - release 1.3, copies
     - release 1.3, worst gap
     - trial, port registers
     - trial, copies
     - trial, worst gap
   * - SS
     - 395.0
     - 363.6 to 375.8
     - 31.4
     - 382.6
     - 372.8 to 379.3
     - 9.8
   * - TT
     - 300.7
     - 286.6 to 298.3
     - 14.1
     - 294.2
     - 293.1 to 300.6
     - 6.4
   * - FF
     - 251.0
     - 246.1 to 257.6
     - 6.6
     - 248.7
     - 251.3 to 259.3
     - 10.6

The trial took the flow from the tree stage to the final layout on release 1.3's placed top and
slice views, in a scratch build. Its top held 257 hold buffers (195 on the key inputs, 59 on the
hop into ``u_slice0``, 3 scan), against 432 in release 1.3. The release run's figures are below.

One extraction in every report
------------------------------

Each level's final layout rule now writes ``reports/6_final_timing.txt`` from OpenROAD's SPEF,
which the hold rounds and sign-off read, in the flow's mode and in ``func``, one corner a
session (``flow/final_timing.tcl``). No figure is taken from the stock final report, which times
the layout tool's own extraction. We compared the two extractions once, on release 1.3's routed
layouts at the 1.2 GHz grade that release was built at (``scripts/causes/compare_extraction.mk``):
the worst 20 setup endpoints at SS and the worst 20 hold endpoints at FF of each level, taken on
OpenROAD's SPEF and timed again on the layout tool's, in the same timer.

* The layout tool reads 8.9% more capacitance than OpenROAD over the slice's nets and 6.1% more
  at the top, with about 1% less resistance.
* Hold at FF moved by -0.8 to +1.9 ps (slice +0.4 to +1.9 ps, top -0.8 to +0.2 ps).
* Setup at SS moved by -5.3 to +11.2 ps. The slice's hop outputs read about 8 ps better on the
  layout tool's extraction, mostly because the register that the port budget counts from changed
  with it. The top's write FIFO paths lost 2.5 to 5.0 ps.
* No slack changed sign.

The final timing report runs in the layout tool's timer. On the same SPEF it reads the slice's
hop outputs about 22 ps worse at setup than sign-off does, since the two timers take the port
budgets' reference register differently (the layout tool credits common clock path from an
early reference arrival, OpenROAD takes the reference's late arrival). Its hold figures and the
top's setup equal sign-off's. Release figures in the README come from sign-off.

The release layouts, read by ``make clock-depth`` with extracted parasitics (mean of each
register's early and late arrival), against release 1.3's. The port registers are the top's
key and result registers (290 and 72):

.. list-table:: Mean clock arrival at the top's port registers against the slice copies, flat, in ps
   :header-rows: 1

   * - corner
     - release 1.3, port registers
     - release 1.3, copies
     - release 1.3, worst gap
     - release 1.4, port registers
     - release 1.4, copies
     - release 1.4, worst gap
   * - SS
     - 395.0
     - 363.6 to 375.8
     - 31.4
     - 401.8
     - 388.9 to 396.5
     - 12.9
   * - TT
     - 300.7
     - 286.6 to 298.3
     - 14.1
     - 307.5
     - 306.1 to 315.1
     - 7.6
   * - FF
     - 251.0
     - 246.1 to 257.6
     - 6.6
     - 258.0
     - 262.9 to 273.3
     - 15.3

The tree stage's own estimate, on the extraction rules, was a worst gap of 14.5 ps (port
registers 398.6 ps against copies 385.3 to 390.9 ps at SS, 253.8 ps against 261.2 to 268.3 ps
at FF). The routed layout puts ``u_slice7`` 5 ps later at FF than that estimate, so the gap at
FF is 0.3 ps beyond the 15 ps asked: a miss, kept as the best figure of this release. The top
holds 313 hold buffers: 246 on the key inputs (at most 300 asked), 62 on the hop into
``u_slice0`` and 5 on scan links.

Release run
-----------

Commit 6605114 was cloned into an empty folder with an empty build folder and built with
``make signoff`` at eight threads (15:25 to 16:53 UTC). The slice's layouts, sign-off runs at
both grades (SIGNOFF PASS, 29 checks each, the record check among them) and every own check
passed. Its DEF and netlist of both levels are byte for byte those of the trial build from
which the record file was renewed (the GDS files differ in their dates). ``make
signoff-release.lpm_slice`` and ``make signoff-release.lpm_slice_1300`` gave SIGNOFF PASS.

We started those two release runs while the top's two sign-off runs were under way, and the
machine's memory limit killed both top runs six minutes in, after their lock, size, structure,
design, equivalence, crossings and placement checks had passed. The two drop share checks,
which read the top's sign-off runs, failed with them. Every other step passed: port skew at
both levels (slice 21.4 ps, top 7.4 ps, within 38.5 ps), flat timing at both grades, the hop
hold parts, the hop allowance check (hold needs 17.06 ps against 18, setup 12.57 ps against
15), the four-state and scan shift simulations on both routed netlists, SLVT (slice 14.4%, top
10.5%), the SLVT share by stage, both floorplan checks, the clock gate check, the clock depth
and hold buffer reports, both spare lists, and the hand-off set with each grade's constraints.
The top's two sign-off runs were started again on the release build (``make
signoff.kamsack_lpm-grades``, 16:54 to 18:40 UTC) and gave SIGNOFF OPEN on the two drop rows
alone: kamsack_lpm with 30 checks passed, the record check and the three hit-mask faults among
them, setup +155.0 ps at SS and hold +5.2 ps at FF; kamsack_lpm_1300 with 29 passed, setup
+107.3 ps and hold +5.2 ps; drop 5.05% and 4.61% at 1.2 GHz, 5.43% and 4.96% at 1.3 GHz.
Sign-off's equivalence check proved the routed top equal to ``rtl/`` in both. ``make kamsack_lpm.ir-share``
then passed at the 1.3 GHz workload power: 1.725% on VDD and 1.598% on VSS at the slices, and
0.889% and 0.762% at the top's cells (6.88 mW). ``make kamsack_lpm.ir-share-spec`` passed at 2.5 mW a SRAM
(each slice at 48.48 mW): 1.256% on VDD and 1.163% on VSS at the slices.

On the trial build of the same layouts the top's runs read open on the two drop rows alone but
for the levels check, which failed because the slice's runs were rewriting their reports when
the top's runs started: kamsack_lpm setup +155.0 ps and hold +5.2 ps, kamsack_lpm_1300 setup
+107.3 ps and hold +5.2 ps, drop 5.05% and 4.61% at 1.2 GHz and 5.43% and 4.96% at 1.3 GHz.

.. list-table:: SLVT share after each stage, release 1.4
   :header-rows: 1

   * - stage
     - slice
     - top
   * - global placement
     - 7.0%
     - 7.2%
   * - placement slew and load repair
     - 7.0%
     - 7.4%
   * - placement timing repair
     - 10.0%
     - 5.2%
   * - clock tree and its repair
     - 15.5%
     - 6.4%
   * - global route and its repair
     - 14.8%
     - 10.8%
   * - routed hold rounds, final
     - 14.4%
     - 10.5%

At 769.2 ps the slice's largest rise comes at the placement repair (7.0% to 10.0%) and the tree
stage (to 15.5%), whose repair works the update stage at the new period.

Not checked, and weaknesses
---------------------------

* The top's sign-off runs of the release run were run again after the first pass was killed
  (above), not inside one uninterrupted ``make signoff``.
* The top's port registers are 15.3 ps from ``u_slice7``'s mean at FF, 0.3 ps beyond 15 ps.
* Eight hop paths at 1.3 GHz end over a slice's output budget at the launching register's late
  arrival (seven out of ``u_slice7``, launch margin -3.3 ps, and one out of ``u_slice2``,
  -7.8 ps), though they pass flat by at least 22.0 ps.
* The flow's final timing report runs in the layout tool's timer and reads the slice's hop
  outputs about 22 ps worse at setup than sign-off; release figures come from sign-off.
* The RTL change to the update stage was not kept (above); the update stage closes at
  +12.1 ps at 1.3 GHz by repair alone.
* The slice's 1.3 GHz workload in the top's sign-off counts each slice at 66.6 mW; release
  1.3's 1.3 GHz top row counts its slices at that figure too, where its own slice reads 66.7 mW.
