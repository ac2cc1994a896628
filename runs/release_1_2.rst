Release 1.2: the hit mask as a metal-only ECO
=============================================

Release 1.2 changes one behaviour at the result port. A result whose
uncorrectable flag is set now has its hit flag clear, so that the next stage
never forwards a packet on a best match that an uncorrectable word may have cut
short. The change is made on release 1.1's routed top in the metal and via
layers alone, from four of its spare cells. The slices are those of release
1.1, byte for byte. This record gives the ECO, the checks that it is exactly the
change and touches no base layer, the timing of the changed paths, the cause of
the hop hold shortfall that the review of release 1.1 asked for, and the release
run.

The change
----------

The RTL stays frozen in ``rtl/``. The patch ``eco/hit_mask/lpm_egress.patch``
adds the mask in the egress, ``lane0_result_hit = lane0_hit &
~lane0_uncorrectable`` and the same for lane 1, between the lane swap-back and
the result port registers. ``make eco.hit_mask.rtl`` applies it to a copy in
``build/eco/hit_mask/rtl``, and ``make eco.hit_mask.synth`` synthesizes the
copy as the reference netlist of the ECO's equivalence check (6,243 cells
against 6,249 for ``rtl/``). The release 1.2 configuration
``signoff/kamsack_lpm_hit_mask.toml`` (name ``kamsack_lpm-hit_mask``) reads the
copy through ``designs/kamsack_lpm_hit_mask.json``, the ECO layout, the same
limits as the top, a ``[frozen]`` table against release 1.1's top and goals of
its own: no cell added, removed, moved or resized, and at most 15 nets routed
again.

The ECO stage
-------------

``flow/kamsack_lpm/eco_hit_mask.tcl`` runs on release 1.1's ``6_final.odb``
(``make kamsack_lpm.hit-mask``). For each lane it takes the spare group nearest
the hit register that still has a free inverter and NOR2, moves their inputs
off the tie net and makes the hit register's D NOR2(INV(old D), D of the
uncorrectable flag). Taking both inputs from the D pins of the port registers
gives the mask the same reset and the same swap-back as both flags. The nets
whose pins changed lose their wires and are routed again in an incremental
global and detailed route. The script then compares every instance's master,
place, orientation and status with the database before the change and stops on
any difference. Its report::

    lane 0: spare_r2c4_inv_0       INVx2_ASAP7_75t_R        33.5 um from u_egress.res0_hit$_DFF_P_
    lane 0: spare_r2c4_nor2_0      NOR2x1_ASAP7_75t_R       33.0 um from u_egress.res0_hit$_DFF_P_
    lane 0: u_egress.res0_hit$_DFF_P_ D from u_egress.lane0_result_hit, was net3699; flag from net3503
    lane 1: spare_r2c5_inv_0       INVx2_ASAP7_75t_R        57.8 um from u_egress.res1_hit$_DFF_P_
    lane 1: spare_r2c5_nor2_0      NOR2x1_ASAP7_75t_R       59.0 um from u_egress.res1_hit$_DFF_P_
    lane 1: u_egress.res1_hit$_DFF_P_ D from u_egress.lane1_result_hit, was net3516; flag from net3506
    nets routed again: net3503 net3506 net3516 net3699 spare_r2c4_tie_low spare_r2c5_tie_low
      u_egress.lane0_hit_inverted u_egress.lane0_result_hit u_egress.lane1_hit_inverted u_egress.lane1_result_hit

The detailed router ended with 0 violations and drew no M1 wire. The stage
takes 13 s at 4 threads. The flow's final report and GDS merge then write the
layout out in ``build/flow/kamsack_lpm_hit_mask`` as they wrote the base, and
take 11 s and 23 s. Lane 1's spares are 58 um from its register because the
nearest group, 25 um west of it, holds one NOR2, which lane 0 took.

Base layers
-----------

``make kamsack_lpm.base-check`` (``scripts/eco_base_check.py``) compares
release 1.1's top with the ECO layout. The instance lists of the two DEFs,
each instance's name, master, status, location and orientation, are
identical. Every GDS layer below V1 gives an empty XOR, read over the whole
hierarchy, the eight slices included. The ECO may change the layers from V1
up. It changes V1 because a pin that moves to another net gets a new via onto
its M1 shape, but M1 does not change: the router draws no M1 wire, and every
VIA12's M1 pad lies inside the cell's own M1 (in release 1.1, at the top and
for all 55,580 VIA12 of the slice, no pad reaches outside it). The check of the
ECO layout::

    NETS: 15185 and 2 special in the base DEF, 15189 and 2 special in the ECO DEF, 11 differ
      routing changed on 11 nets: net3503 net3506 net3516 net3654 net3699 spare_r2c4_tie_low
        spare_r2c5_tie_low u_egress.lane0_hit_inverted u_egress.lane0_result_hit
        u_egress.lane1_hit_inverted u_egress.lane1_result_hit
    CHANGED GDS LAYERS
      M2 (20/0): 0.216720 um2 in 99 polygons within (479.263 239.256)-(586.751 420.786)
      V1 (21/0): 0.011016 um2 in 34 polygons within (479.268 239.256)-(586.746 417.546)
      V2 (25/0): 0.017496 um2 in 54 polygons within (479.268 239.256)-(586.746 421.092)
      M3 (30/0): 0.460638 um2 in 124 polygons within (479.268 239.251)-(586.746 421.097)
      V3 (35/0): 0.012096 um2 in 28 polygons within (479.340 239.328)-(586.566 421.032)
      M4 (40/0): 5.330880 um2 in 76 polygons within (479.329 239.328)-(586.577 421.032)
      V4 (45/0): 0.010944 um2 in 19 polygons within (479.376 239.328)-(542.088 421.032)
      M5 (50/0): 4.390920 um2 in 48 polygons within (479.376 239.317)-(542.088 421.064)
      V5 (55/0): 0.006144 um2 in 8 polygons within (479.376 239.744)-(534.648 421.024)
      M6 (60/0): 1.009184 um2 in 22 polygons within (479.365 239.744)-(534.659 421.024)
      V6 (65/0): 0.006144 um2 in 6 polygons within (509.760 239.744)-(533.728 421.024)
      M7 (70/0): 17.187904 um2 in 9 polygons within (509.760 239.733)-(533.728 421.035)
    BASE LAYER CHECK PASSED in 172 s

Ten of the nets are those whose pins changed. The eleventh, ``net3654``, is a
neighbour that the detailed router moved to make room, on V1 to M3. The flag's
D nets, ``net3503`` and ``net3506``, reach 180 um south to their drivers near
the egress capture, which is why the change reaches M7 there.

``make kamsack_lpm.base-check-faults`` writes faulty copies of the ECO layout
and must see each refused by both halves of the check, and a legal metal
change (stubs on M2 to M4 and one M2 wire rerouted over V2 to M4) passed with
exactly its layers, areas and nets::

    refused cell_moved:
      DEF instance changed  _09832_ (INVx3_ASAP7_75t_R): location (449658, 199530) -> (449712, 199530)
      GDS cell views placed differently in the top cell: base GDS only: INVx3_ASAP7_75t_R at (449.658, 199.530) ...
    refused filler_removed:
      DEF instance removed  FILLER_1001_232 (FILLERxp5_ASAP7_75t_R)
      GDS cell views placed differently in the top cell: base GDS only: FILLERxp5_ASAP7_75t_R at (13.608, 271.350) ...
    refused m1_wire:
      DEF net _00001_ (changed): routing changed on base layer M1
      GDS base layer M1 (19/0): 0.001296 um2 in 2 polygons within (449.298 200.043)-(449.316 200.133)

The check was also seen to refuse a missing file, a DEF given as GDS, a DEF
without its NETS section, a cut DEF, an unknown via, a bad placement line, an
extra GDS layer and an unknown lowest layer. It compares the PINS, ROWS and
BLOCKAGES sections only for their syntax, and texts cell by cell.

Sign-off's ``[frozen]`` check of the ECO configuration agrees at the DEF: the
ports, pins, pin order, outline, placement, base layers, clock tree and the
grid on M8 and M9 are unchanged, with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0 and ``nets_rerouted`` 11. It counts a
via on both of its metal layers, so with M1 among the held layers it lists the
11 new VIA12 as changes of M1, which is why the table does not hold M1.

Equivalence
-----------

In the ECO configuration, sign-off's ``equiv`` check proves the ECO netlist
equal to the synthesized patched RTL (6 of 6 items, 1,877 registers), and its
``rtl`` check matches it with the patched RTL (7 of 7 items).

Run on release 1.1's top with the same configuration
(``make kamsack_lpm.hit-mask-base-equiv``, which sets the layout to the base),
both fail on the two hit registers alone, which shows that the ECO is exactly
the change::

    FAIL  equiv        5 of 6 items passed, 66 s
            fail registers: 2 of 1877 registers' next states differ from the synthesised netlist: u_egress.res0_hit, u_egress.res1_hit
    FAIL  rtl          5 of 6 items passed, 110 s
            fail registers: 2 of 1877 registers' next states differ from the RTL: u_egress.res0_hit, u_egress.res1_hit
    failed on the two hit registers alone

The target fails if that run passes or fails on anything else.

Timing of the changed paths
---------------------------

``make kamsack_lpm.hit-mask-paths`` (``scripts/eco_paths.tcl``) times every
path into the two hit registers and the two uncorrectable flags on both
layouts, one corner and mode a session, with the final SPEF. Worst slack by
start point in func mode (ps). Release 1.1's paths have no path from the
uncorrectable captures into the hit registers:

.. list-table::
   :header-rows: 1

   * - register
     - from
     - setup SS, 1.1 and 1.2
     - hold SS, 1.1 and 1.2
     - setup FF, 1.1 and 1.2
     - hold FF, 1.1 and 1.2
   * - ``res0_hit``
     - ``capture_hit0``
     - 328.7, 213.6
     - 322.1, 402.0
     - 567.6, 516.9
     - 149.3, 191.4
   * - ``res0_hit``
     - ``capture_hit1``
     - 433.3, 318.1
     - 218.1, 298.0
     - 618.2, 566.9
     - 101.8, 144.0
   * - ``res0_hit``
     - ``capture_uncorrectable0``
     - none, 236.0
     - none, 402.7
     - none, 501.8
     - none, 205.7
   * - ``res0_hit``
     - ``capture_uncorrectable1``
     - none, 254.8
     - none, 379.3
     - none, 507.9
     - none, 194.4
   * - ``res0_hit``
     - ``capture_swap``
     - 350.3, 199.9
     - 240.7, 320.6
     - 562.4, 468.8
     - 125.7, 167.8
   * - ``res0_hit``
     - lookup reset synchronizer
     - 306.1, 201.7
     - 250.4, 315.4
     - 528.4, 477.1
     - 133.5, 172.7
   * - ``res1_hit``
     - ``capture_hit0``
     - 344.3, 189.2
     - 303.8, 419.5
     - 576.6, 503.9
     - 140.5, 200.3
   * - ``res1_hit``
     - ``capture_hit1``
     - 452.4, 287.7
     - 204.5, 320.2
     - 628.2, 555.2
     - 95.3, 155.1
   * - ``res1_hit``
     - ``capture_uncorrectable0``
     - none, 306.8
     - none, 334.3
     - none, 547.3
     - none, 163.8
   * - ``res1_hit``
     - ``capture_uncorrectable1``
     - none, 324.8
     - none, 309.5
     - none, 553.7
     - none, 151.8
   * - ``res1_hit``
     - ``capture_swap``
     - 372.4, 207.7
     - 224.6, 317.5
     - 571.3, 498.7
     - 117.9, 167.3
   * - ``res1_hit``
     - lookup reset synchronizer
     - 326.0, 174.2
     - 235.2, 321.0
     - 537.4, 464.7
     - 126.6, 179.9

The mask costs the hit paths up to 152 ps of setup at SS, and 174.2 ps is left
on the worst. The uncorrectable flags' own D paths, whose nets now also feed a
NOR2, lost 17.5 to 24.5 ps of setup at SS and gained hold. Shift mode gives the
same hold within 0.7 ps and over 9.3 ns of setup. The full lists are in
``build/flow/kamsack_lpm_hit_mask/paths``.

Hop outputs short of the output hold budget at FF
-------------------------------------------------

The review of release 1.1 asked why, read at the early arrival at FF, 117 hop
paths in each mode fall short of the slices' 40 ps output hold budget, up to
7.6 ps, where release 1.0 had 82 and 90, up to 6.8 ps. The ECO changes no hop
path, so the cause holds for release 1.2 too.

Read with the launching register's clock at its early arrival, an output pin's
margin is the sum of two parts less the budget: the launching register's early
clock arrival less the copy's mean (its place in the tree less half its derate
spread), and the data path from that clock pin to the hop pin.
``scripts/hop_hold_parts.tcl`` splits every hop pin into these parts at FF in
both modes, from the same design, constraints and budgets as the flat timing,
and stops when the parts do not add up to the flat timing's margin within
0.01 ps. It was run on copies of the views of release 1.0's rebuild (commit
d61ef11) and of the release 1.1 run, and ``make kamsack_lpm.hop-hold-parts
HOP_HOLD_BEFORE=...`` gives the same table on this build beside release 1.0's
part file. Its counts and worst margins equal those of the flat timing reports
of both releases.

.. list-table::
   :header-rows: 1

   * - launching instance
     - short paths, 1.0 (shift)
     - short paths, 1.1
     - worst margin, 1.0 and 1.1 (ps)
     - early clock less mean, 1.0 and 1.1 (ps)
     - half the derate spread, 1.0 and 1.1 (ps)
     - data path, 1.0 and 1.1 (ps)
   * - top, into ``u_slice0``
     - 0
     - 0
     - no budget of its own
     - -18.9, -15.8
     - 19.8, 16.8
     - 72.3, 83.3
   * - ``u_slice0``
     - 13 (14)
     - 15
     - -6.1, -7.1
     - -23.8, -21.6
     - 19.3, 17.2
     - 67.6, 57.8
   * - ``u_slice1``
     - 13 (14)
     - 15
     - -6.3, -6.8
     - -24.0, -21.6
     - 19.5, 17.1
     - 67.6, 57.9
   * - ``u_slice2``
     - 5 (6)
     - 15
     - -4.2, -7.1
     - -24.8, -21.9
     - 20.0, 17.7
     - 67.8, 58.2
   * - ``u_slice3``
     - 14 (15)
     - 15
     - -6.8, -7.6
     - -24.5, -22.0
     - 19.9, 17.6
     - 67.6, 57.8
   * - ``u_slice4``
     - 13 (14)
     - 15
     - -6.3, -7.2
     - -24.0, -21.6
     - 19.4, 17.1
     - 67.6, 57.8
   * - ``u_slice5``
     - 7 (8)
     - 15
     - -6.1, -7.0
     - -23.8, -21.4
     - 19.3, 17.0
     - 67.6, 57.8
   * - ``u_slice6``
     - 13 (14)
     - 15
     - -6.5, -7.2
     - -24.2, -21.6
     - 19.6, 17.2
     - 67.6, 57.8
   * - ``u_slice7``, into the top
     - 4 (5)
     - 12
     - -3.5, -7.1
     - -24.7, -22.3
     - 20.0, 17.7
     - 67.3, 58.0

The parts are means over the pins short in release 1.1, read on the same pins
in both releases, in func mode (shift gives the same pins and figures). For the
top they are over all 441 registers that launch into ``u_slice0``.

The cause is the same in all eight copies, since they share one netlist: a
different and larger set of slice outputs is left without a hold buffer. In
every copy the short pins are lane 0's best match bits ``out_best0[3]``,
``[4]``, ``[5]``, ``[7]``, ``[8]``, ``[10]``, ``[11]``, ``[12]``, ``[16]``,
``[17]`` and ``[19]``, ``out_net0[0]`` and ``[2]``, ``out_valid[1]`` and
``out_rst_n`` (``out_net0[3]`` instead of ``out_rst_n`` in ``u_slice2``, and in
``u_slice7`` the twelve of them that the top reads). Their data path is 9.8 ps
shorter on average. In release 1.0, 13 of the 15 carried one or two hold
buffers, and in release 1.1 none does::

    1.0: 251.0 ^ u_slice3/lanes[0].best[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         285.3 ^ u_slice3/lanes[0].best[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         290.4 v u_slice3/_18640_/Y (INVx1_ASAP7_75t_L)
         307.5 v u_slice3/hold8348/Y (BUFx4_ASAP7_75t_R)
         318.9 v u_slice3/output452/Y (BUFx3_ASAP7_75t_SL)
    1.1: 233.1 ^ u_slice3/lanes[0].best[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         266.2 ^ u_slice3/lanes[0].best[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         272.4 v u_slice3/_18640_/Y (INVx1_ASAP7_75t_L)
         290.0 v u_slice3/output452/Y (BUFx2_ASAP7_75t_L)

Release 1.1 repairs hold only after global routing, with a 5 ps margin, and
the scripted round below 3 ps. Both work on the slice's own constraints, which
read these outputs at 12.4 ps or more at FF, so they put no buffer on them.
Flat timing reads the same pins 23 to 26 ps lower in both releases alike,
because the early reading charges the launching register with the derate of
its whole clock path, where the slice's own check credits back the part that
it shares with its reference register. Eleven outputs of each copy that were
short in release 1.0, mostly ``out_key0`` bits, gained a second hold buffer in
release 1.1 and now keep about 10 ps.

The clock parts reduce the shortfall. The short pins' registers sit 4.4 ps
ahead of their copy's mean in both releases, and half their derate spread fell
from 19.3 to 17.2 ps with the shorter insertion delay. Of that half spread the
top's branch to the slice clock pin gives 7.6 to 8.4 ps in release 1.1 (6.4 to
7.0 ps in release 1.0). Two pins differ: ``out_valid[1]`` had no hold buffer in
either release and is short because its register moved from 2.1 ps after the
mean to 6.7 ps before it, and ``out_rst_n`` both lost its buffer and moved
5.0 ps earlier.

The top's port skew takes no part. It is measured among the top's registers
at its own ports, and none of the 441 top registers that launch into
``u_slice0`` is fed from a top input port; the slice budgets count from each
copy's own mean. The top's launch into ``u_slice0`` has no short path in
either release, and its worst flat hold fell from 58.6 to 33.4 ps, mostly
because the top's registers now lag ``u_slice0``'s by 3.4 ps at FF, against
32.8 ps in release 1.0. The smaller counts of ``u_slice2``, ``u_slice5`` and
``u_slice7`` in release 1.0 come from ``out_key0`` pins whose data path was
longer in those copies (not traced), and from the top reading no ``out_key0``
of ``u_slice7``.

Holding the slice's hop outputs in its repair to the flat reading, about
24 ps more than its own check on these pins, would put one buffer back on each
of them. It was not tried, because this release changes no cell. Not read: SS
and TT, the release 1.0 repair logs, why ``out_best0[11]`` (no buffer in either
release) is 6.8 ps shorter in release 1.1, and sign-off's own list of port
registers (a top register counts as a port register here when a top input feeds
it).

Bench
-----

The reference model computes release 1.2's result port by default and release
1.1's as an option (``release="1.1"``), which the frozen RTL still implements.
``model/make_cases.py`` writes the cases of ``rtl/`` into ``tests/cases/`` and
release 1.2's expectations into ``tests/cases/release_1_2/``. They differ in
54 keys of the ``errors`` run and 3 of ``saturation``. Bit 23 of an
expectation marks a trie next hop whose hit the port clears, so the bench can
tell a masked result from a default route. The bench reads the expectation
folder from ``+expect=``, which the release 1.2 design file passes to all
twelve runs.

The ``errors`` run now also gives six writes to unread nodes one slot at a
time, so that the ingress moves keys across lanes, and the moved key is one
that meets an uncorrectable word below a match. It counts the masked results
that it met in each lane and those moved by the swap, and fails if any count
is zero: on the ECO's RTL, 131 in lane 0 and 144 in lane 1, three moved in
each. The error counters are read back and compared with exact totals as
before. A copy of the bench whose moved keys were clean failed with "0 and 0
of them moved". The frozen RTL fails the release 1.2 bench in ``errors`` (keys
426 to 471 on port 1 and 48 to 56 on port 0, hit set beside the uncorrectable
flag) and ``saturation`` (keys 65, 66 and 75 in both lanes), and passes the
other ten runs.

No mutant that sign-off draws lands in the two gates of the mask, so three
mutants are planted as faults of the release 1.2 configuration, each a patch of
the patched copy whose first lines say that it is a deliberate test bug: the
mask dropped and the mask taken from the other lane, which fail ``errors`` and
``saturation``, and the mask taken before the swap-back, which fails
``errors`` alone on the moved key 741. Sign-off's ``faults`` check passed with
all three caught.

Read-path bit coverage
~~~~~~~~~~~~~~~~~~~~~~

``model/read_bits.py`` walks the deep table as loaded with its keys and counts,
for each of the 63 level and bank pairs that they read, the word bits that are
zero (or one) in every word read. Before: 2,275 of 4,032 bits were zero in
every word read (base 700, map 890, child block 194, reserved 395, check 95,
child valid 1). After: none is, and none is one in every word read. One node
beside each path now holds a prefix of every network at every level, and the
other free bits are set by a seeded search so that each bit is both 0 and 1 at
each level and bank. With bit 27 of bank 1 stuck at zero, the old data passed
``nibble`` and ``rewrite`` and the new data fails both. Bank 1 of level 0 is
read by no lookup, because the root is addressed by the first nibble, and the
reads of the other tables are not counted. The single write slots of the
``nibble`` run were reworked with the new data: top mutant 94 (a bank enabled
by a stale address) had been caught only by chance, and is now caught every
time (key 380).

Sign-off's mutant and coverage checks on the release 1.2 RTL: 30 of 30, and 19
of 20 in control logic (survivor 101, a clock gate enable), 100% of lines and
99.3% of branches, the same as on ``rtl/``. The slice: 29 of 30 and 16 of 20,
100% and 100%. The clock gate check passed all twelve runs on ``rtl/`` and on
the patched copy with release 1.2's expectations, and refused its fault.

The release run
---------------

Release 1.2 is commit 23ae13f. We cloned it into an empty folder beside the
locked limits, with an empty build folder, and ran ``make signoff`` at 8
threads, then ``make handoff``. ``make signoff`` took 1 h 55 min (23:04:28 to
00:59:33 UTC, 21 to 22 December) and ended without error; ``make handoff``
took 1.2 minutes. Excerpts of its log::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    LAYOUT DIGEST PASSED: 15 files equal to runs/release_1_1_layouts.sha256
    refused: lpm_slice/6_final.odb differs from build/eco/faults/changed_digest.sha256
    PASS  frozen       11 of 11 items passed, 167 s
    OPEN  ir           0 of 2 items passed, 1346 s
            fail drop/VDD: 5.1033 % (at most 2), 35.7 mV at u_slice1 (261.048, 98.28) [open: tool: ...]
            fail drop/VSS: 4.6657 % (at most 2), 32.7 mV at u_slice6 (592.176, 328.32) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3527 s
    PASS  faults       3 of 3 items passed, 150 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN kamsack_lpm-hit_mask (not signed off): 31 passed; open: ir; not applicable: antenna, rebuilt
    == kamsack_lpm.hit-mask-base-equiv
            fail registers: 2 of 1877 registers' next states differ from the RTL: u_egress.res0_hit, u_egress.res1_hit
    BASE LAYER CHECK PASSED in 66 s
    ECO DRC PASSED in 486 s

* The run rebuilt both levels of release 1.1 from ``rtl/`` and the committed
  flow, and ``make base.digest`` found the final DEFs, databases, netlists,
  SPEFs and GDS of both levels and the slice's views equal to those of the
  release 1.1 run (the GDS with their dates zeroed); ``base.digest-faults``
  saw a list with one digest changed refused.
* The slice passed, as release 1.1's slice, with its record check (19 of 19).
* The top's sign-off of the release 1.2 configuration passed every check but
  the drop rows, which are open on the two ``tool:`` rows as in release 1.1.
  This is the release's verdict for the top.
* The ECO layout is byte for byte that of the first run at b83e605 below (DEF,
  netlist and SPEF; GDS with their dates zeroed), and so is the hand-off set
  (34 files). Every figure of the ECO, the changed paths, flat timing, port
  skew, drop share and spare lists in this record is therefore the same in
  both runs.
* Every other step passed: the equivalence run of release 1.1's top against
  the patched RTL failed on the two hit registers alone (equiv and rtl), the
  base-layer check and its three faults, the DRC of the changed region (the
  same table as below), the changed-path report, port skew at both levels,
  flat timing, the hop hold parts, the four-state and scan shift simulations on
  the patched RTL and the ECO netlist, SLVT, both floorplan checks, the drop
  share (1.60% and 1.48% at the Liberty power, 1.25% and 1.16% at 2.5 mW a
  SRAM), the clock gate check on the patched RTL with release 1.2's
  expectations, the clock depth and hold buffer reports, both spare lists and
  the used-spare fault, and the hand-off set.

The first release run, at b83e605
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first clean run, of commit b83e605, did not end as the release needs.

We cloned that commit into an empty folder beside the locked limits, with
an empty build folder, and ran ``make signoff`` at 8 threads. It took 2 h 11 min
(19:40:48 to 21:51:49), longer than release 1.1's 1 h 26 min because other runs
shared the machine, and ended with one failed step, the top's sign-off::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    LAYOUT DIGEST PASSED: 15 files equal to runs/release_1_1_layouts.sha256
    SIGNOFF FAIL kamsack_lpm-hit_mask (not signed off): 30 passed; failed: record; open: ir; not applicable: antenna, rebuilt
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): latency_spread_cycles
    failed: signoff.kamsack_lpm_hit_mask

* The run rebuilt both levels of release 1.1 from ``rtl/`` and the committed
  flow, and ``make base.digest`` found the final DEFs, databases, netlists,
  SPEFs and GDS of both levels and the slice's views equal to those of the
  release 1.1 run (the GDS with their dates zeroed); ``base.digest-faults``
  saw a list with one digest changed refused. The ECO layout of the run is byte
  for byte that of the working checkout's build (DEF, and GDS with dates
  zeroed).
* The slice passed, as release 1.1's slice, with its record check (19 of 19).
* The top's run of the release 1.2 configuration passed every check but the
  drop rows (``OPEN``, 5.1033% and 4.6657%, as in release 1.1) and the record
  check. The record file held every figure of the configuration but
  ``latency_spread_cycles``, which the locked goals compute from the bench and
  which none of the partial ``--record`` runs before the release had made. It
  was added by a ``--record`` run of the bench, placement and goals checks
  (commit 34f6f55, the value 0), and nothing else in the file changed.
* Every other step passed: the equivalence run of release 1.1's top against
  the patched RTL failed on the two hit registers alone, the base-layer check
  and its faults, the changed-path report, port skew at both levels, flat
  timing, the hop hold parts, the four-state and scan shift simulations on the
  patched RTL and the ECO netlist, SLVT, both floorplan checks, the drop share
  (1.60% and 1.48% at the Liberty power, 1.25% and 1.16% at 2.5 mW a SRAM),
  the clock gate check on the patched RTL with release 1.2's expectations, the
  clock depth and hold buffer reports, both spare lists and the used-spare
  fault, and the hand-off set. ``make handoff`` in the same checkout then ended
  without error in 1.2 minutes.

The top's whole sign-off was then repeated on that run's build, from a
checkout of commit 9335b4f (the renewed record file, and the DRC check of the
ECO region below) whose build folder is that of the first run, with its own
output folder (``build/signoff/kamsack_lpm-hit_mask-repeat``). It took 63 min,
of which drc 61, and gave::

    PASS  frozen       11 of 11 items passed, 274 s
    OPEN  ir           0 of 2 items passed, 1470 s
    PASS  drc          3 of 3 items passed, 3661 s
    PASS  faults       3 of 3 items passed, 202 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN kamsack_lpm-hit_mask (not signed off): 31 passed; open: ir; not applicable: antenna, rebuilt

That repeated run was open on the two ``tool:`` drop rows alone, as the
release run at 23ae13f then was.

DRC of the changed region
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC samples windows (740 of 3,698 at the top), so it does not show
that every changed shape is clean. ``make kamsack_lpm.eco-drc``
(``scripts/eco_drc.py``, added after the first release run) runs the kit's deck
on the changed shapes grown by 3 um (3,265 um2 in 32 tiles of 20 um, each
clipped flat with 2 um around it), cut the same way from both layouts, and
refuses every marker of the ECO's cut that the base's cut does not have at the
same place. The deck reaches at most 1 um on a metal or via layer, so 3 um
keeps the markers that a change can move apart from those that the cut makes,
which are the same in both cuts. The twelve rules that the kit's own cells and
vias break in every stock block, and that sign-off's DRC leaves unjudged, are
counted and not judged, and each must also be broken in the base cut. On the
working checkout's build::

    RULES (markers that touch a tile's square, each counted once)
      V5.M6.AUX.2                 925    925     4     4                0
      total 20042 base and 20042 ECO markers
      of which 16656 base and 16656 ECO markers lie within 2 um of a cut edge, 0 of the ECO's not in the base's
    stock rule V5.M6.AUX.2: 4 new and 4 gone marker(s), not judged; the base clip has 925
    ECO DRC PASSED in 1015 s

On the first release run's build, from the checkout of 9335b4f, the script
gave the same table and ``ECO DRC PASSED in 794 s``; in the release run at
23ae13f, where ``make signoff`` runs it, the same table and ``ECO DRC PASSED
in 486 s``.

The four new V5.M6.AUX.2 markers stand at the ECO's four new VIA56 vias, and
every V5 via in the checked cuts carries one (1,307 of 1,307 in the base's
cuts, 925 of them inside the tiles' squares). No other rule has a new marker. ``make kamsack_lpm.eco-drc-faults`` plants an M3
rectangle 40 nm by 200 nm, 10 nm from an ECO wire, and the check refused it
with one new M3.S.1 marker at the rectangle. With a rectangle of minimum width
(18 nm) the deck's M3.S.1 finds nothing, because it leaves out gaps that touch
an edge of 36 nm or less, so that fault is planted wider. The check was also
seen to fail on a missing GDS, two equal layouts, a missing deck or KLayout, a
deck that stops, and a report that is missing or cannot be read.

Not checked, and weaknesses
---------------------------

* The top's drop rows stay ``tool:`` rows, and DRC outside the changed region
  is sampled by the command, as in release 1.1.
* The changed paths are timed by our script and by sign-off's slack check as a
  whole; sign-off gives only the worst path of each check.
* The base-layer check compares the PINS, ROWS and BLOCKAGES sections of the
  DEFs only for syntax; their shapes are in the GDS comparison.
* The hit mask's mutants are planted as faults because the sign-off draw puts
  none in its two gates.
* Process slips: the first attempt at the region's DRC ran from a fresh
  checkout on the first release run's build with make, whose date checks found the
  fresh checkout newer than the built slice views. Make rewrote the slice's
  SS and FF timing views and abstract and removed the top's synthesis and
  floorplan files (``1_*``, ``2_*``) of release 1.1 before we stopped it. The
  rewritten views are byte for byte that run's (``make base.digest``'s
  list passed on them again), and no final layout was touched, but that build
  no longer holds the top's floorplan database. The repeated top sign-off was
  running on the same build at the time, and its timing checks had ended before
  the views were rewritten. The region's DRC on that build was then run
  by the script alone.
