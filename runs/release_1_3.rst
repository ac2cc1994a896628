Release 1.3: the hit mask in the RTL, and hold, clock and spare recovery
=========================================================================

Release 1.3 is a respin of both levels. The hit mask that release 1.2 made in metal is now in
the RTL, the hold buffers, the slice's clock power and the spare placement that releases 1.1
and 1.2 left listed are taken back at their cause, and the hop outputs now meet the slices'
output hold budget as flat timing reads it. The specification's targets, limits and margins are
those of release 1.2. This record gives the RTL change, the causes read from release 1.2's
build, the fixes, the trial builds that judged them, and the release run.

The RTL change
--------------

``rtl/`` is the RTL of 653760e with ``eco/hit_mask/lpm_egress.patch`` applied and nothing else.
``git diff 653760e -- rtl/`` lists one file, ``rtl/lpm_egress.v``, with 8 lines added and 2
removed, and its added and removed lines are those of the patch line for line::

    +  // HIT MASK
    +  // A record that met an uncorrectable word may carry a shorter prefix than
    +  // the table holds, so its hit flag is cleared before the port.
    +  wire        lane0_result_hit = lane0_hit & ~lane0_uncorrectable;
    +  wire        lane1_result_hit = lane1_hit & ~lane1_uncorrectable;
    +
    -      res0_hit <= lane0_hit;
    +      res0_hit <= lane0_result_hit;
    -      res1_hit <= lane1_hit;
    +      res1_hit <= lane1_result_hit;

``make rtl.hit-mask`` checks that the patch comes off ``rtl/`` cleanly and does not apply again,
and refuses a copy of ``rtl/`` with the patch taken off. Both design files and every bench run
read release 1.2's expectations (``+expect=tests/cases/release_1_2/``), the model's default stays
release 1.2, and release 1.1's expectations are no longer written. The three mask mutants are
planted faults of the top's own configuration, each a patch of ``rtl/lpm_egress.v``. Both
benches pass all their runs on the new RTL with the lock check, which now holds the bench, its
models, the stimulus files and release 1.2's expectations.

Causes
------

Each cause below was read from the build of release 1.2's release run, by loading a copy of
the stage's database in a session that repeats the stage's steps. Every such session gave the
stage's own log figures back exactly before we used it (497 endpoints and 1,637 buffers at the
slice's global-route repair, 575 buffers at the top's tree stage, the same tree latencies for
both passes of the slice's tree). No layout was rebuilt for this section, so the "would need"
figures are estimates read from release 1.2's routed slacks. The scripts are in
``scripts/causes/``.

Spare hold buffers in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 790 spare chains (988 buffers) come from the repair at global route, which inserted 1,637
buffers. The tree stage's 35 buffers form 18 chains, none spare, and the round after routing
found nothing to repair. Against the repair's own estimate at FF, the spare buffers split three
ways:

.. list-table::
   :header-rows: 1

   * - share
     - chains
     - buffers
     - what put them in
   * - ends that kept 5 ps or more before the repair, up to 30 ps
     - 589
     - 681
     - the repair's own target: it keeps slack in hand beyond ``-hold_margin`` (at 950 buffers it
       had TNS 0 and WNS 6.8 ps, and went on to 1,637)
   * - ends between 0 and 5 ps
     - 98
     - 148
     - the 5 ps margin alone
   * - ends under 0 ps in the estimate that gained about 10 ps routed
     - 103
     - 159
     - the estimate

So the estimate is the smaller part. Routed, every clock arrives 12 to 17 ps earlier at FF than
the global-route estimate put it, and the capture end gains about 4 ps more than the launch end,
which favours hold. The data paths move by -1.3 ps (deviation 3.0). On the hop ports the session
matters as well: with both corners in one session the mean-arrival reference register is
another than the one that a one-corner session picks, which moves the hop outputs by 6.3 ps. The
derates and the 10 ps hold uncertainty are the same in every session and add nothing.

The same call with the option that keeps nothing in hand at ends that meet the margin inserts
777 buffers instead of 1,637, and by release 1.2's routed slacks leaves 44 needed ends under
0 ps (worst -6.1 ps), which a round on the routed wires must then take.

The top's post-tree setup repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage calls the stock helper with ``-setup``. That repair also pads every hold
violation it finds (ends under 0 ps, not under the margin), and aims at 0 ps. The 229 endpoints
it padded with its 575 buffers are exactly those under 0 ps before the call, all key port
registers in ``u_ingress`` (``port_addr0``, ``port_addr1``, ``port_valid``). They missed by 22.5 ps
on average and by 40.4 ps at worst (``port_addr0[88]`` at FF), because of the keys' 30 ps of
extra hold in the flow's constraints. No other group was touched: 55 ends between 0 and 15 ps,
30 of them hop pins of ``u_slice0``, were left as they were. None of the repair's options that we
tried stopped the padding (a hold margin of 15, 0 or -1 ps, keeping nothing in hand, no last
gasp, no buffering, a sequence of sizing alone). Routed, nearly all of these chains are needed
(23 of 229 are spare at 5 ps). No endpoint needs hold repair before the wires are known: before
routing no endpoint but the 229 key registers was under 0 ps, the next worst at 2.6 ps.

The keys' 30 ps of extra hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reasoning in the constraints has turned round. Flat, at FF, the copies' mean register
arrival is 248.2 to 256.5 ps against 254.2 ps for the top's registers, so the slices no longer
lead at FF. They lead at SS, by about 30 ps (368.9 to 378.1 ps against 403.6 ps). Timed flat
from the same start through the same first buffer, a key chain differs from the top alone only
in the reference register's early arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - top alone
     - flat
     - flat needs
   * - FF
     - 241.8 ps (``u_ingress.port_addr0[0]``)
     - 234.1 ps (``u_slice1/levels[3].u_level.lanes[1].read_key[38]``)
     - 7.7 ps (3.9 ps with the constraints read after the parasitics, as sign-off reads them)
   * - SS
     - 374.2 ps (``u_ingress.launch_key0[15]``)
     - 345.3 ps (``u_slice6/levels[3].u_level.lanes[0].update_key[90]``)
     - 28.9 ps

A buffer gives about twice its FF delay at SS (39 ps against 18 ps on average), so FF asks the
most buffers on nearly every key chain even with the SS need charged. Without the 30 ps and with
each corner's flat need charged, the key chains still needed are estimated at:

.. list-table::
   :header-rows: 1

   * - margin
     - chains needed, of 240
     - buffers needed, of 739
     - corner that asks the most
   * - 5 ps
     - 164
     - about 245
     - FF 156, SS 8
   * - 10 ps
     - 174
     - about 289
     - FF 166, SS 8
   * - 15 ps
     - 190
     - about 344
     - FF 188, SS 2

Of the 739 key buffers, 84 came from the repair after placement with ideal clocks, in delay
cells that the flow's list of barred cells names (``HB1xp67`` to ``HB3xp67``), 575 from the tree
stage and 80 from global route.

The slice tree's buffer choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two things make the slice's tree SLVT BUFx12f, both in the trunk rebuild of the tree stage
(``clock_tree_synthesis -clk_nets lookup_clk`` with no buffer list):

* The rebuild runs on the clock that the builder's first pass left propagated, and then keeps
  to SLVT families (CTS-0934 "Sign-off wants the ways from a clock to its registers alike") with
  a slew aim of 33.1 ps against 37.5 ps. With the clock made ideal first, the trunk comes out RVT.
* The rebuild gives every standing leaf behind the 43 gates a new cell, BUFx12f_SL, whatever its
  load: 285 of 300 changed, from BUFx10, BUFx8, BUFx6f and others. Every rebuild of the clock net
  alone that we tried did the same (273 leaves or more), with an RVT buffer list, another sink
  buffer, the RVT library, a slew limit of 60 ps or no timing. Only keeping the tree, a full
  rebuild, or listing the gate nets leaves the leaves sized by load.

The leaves' loads do not ask for BUFx12f. They drive 1 to 32 registers (22 on average), 1.9 to
25.7 fF (14.9 fF on average), and BUFx12f gives them a slew of 9.5 to 35.4 ps against the
33.1 ps aim. The smallest SLVT cell that meets that aim would be BUFx6f for 129 leaves, BUFx8 for
87, BUFx4f for 37 and BUFx10 for 28, 46.7 um2 of leaf area against 77.4 um2.

The fixes
---------

Every fix below went into one flow, which was judged on trial builds at 8 threads, the release's
count (table below), before the release run.

Hold repair
~~~~~~~~~~~

* The repairs before detailed routing (after placement, after the tree, on global routes) run
  with the hold uncertainty set far below zero and read the constraints again afterwards
  (``flow/hold_release.tcl``), so that no setup repair pads hold. Clocks are ideal after
  placement, so hold means nothing there.
* Hold is repaired with the option that keeps nothing in hand at ends that meet the margin
  (``tools/hold_repair.tcl``).
* In the slice, hold is repaired on global routes where it misses (0 ps), and to the 5 ps
  margin on the routed wires. At the top it is repaired on the routed wires alone: on global
  routes, 54 of the 94 chains that that repair put on the hop into ``u_slice0`` went to ends
  that the routed wires met by 5 ps or more.
* The rounds on the routed wires (``flow/eco_hold.tcl``, at most three) read the wires as
  OpenROAD extracts them, with the kit's via resistances, as sign-off does
  (``flow/extract_spef.tcl``), and so do the final SPEF files of both levels. The layout tool's
  own extraction read one scan link of the top at +15.3 ps at FF where sign-off read -0.8 ps.
* The top's margin is the slice's, 5 ps, where it was 15 ps. What flat timing needs beyond the
  top alone is in the flow's constraints, so the repair and the hold buffer report both see it.
* The top's repair after placement now keeps to the flow's list of cells: in release 1.2 it put
  84 delay cells (HB1xp67 to HB3xp67) on the key inputs, which the list bars.
* The scan input buffers that the scan order adds are kept from removal, since a setup repair
  with hold released took two of them out (sign-off's port buffer check then failed).

Hop outputs and key inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the flow's mode the slice's constraints now read each hop output as flat timing does: the hold
requirement counts from the mean register arrival itself, at the fast corner where both are
loaded, with no common clock path credited back, into 1 fF, plus 12 ps for the derate of the
top's branch and the output's own wire to its pin (flat timing reads an output at its driver).
So read, release 1.2's hop outputs came 6 to 16 ps above flat timing without the 12 ps. Setup
counts from the mean at the slow corner with 11 ps for the top's branch. Sign-off's modes keep
the budgets as they were.

The keys keep their 30 ps of extra hold in the flow's constraints, now for SS, where flat timing
needs 29 ps. A trial with 8 ps (the FF need) failed flat hold at SS by 6.4 ps on two key inputs.

Slice clock tree
~~~~~~~~~~~~~~~~

After the trunk rebuild each leaf that drives only registers or an SRAM takes the smallest SLVT
buffer whose slew at its loads stays within 40 ps at SS (``CLOCK_LEAF_CELLS``,
``CLOCK_LEAF_SLEW``). Three kinds of tree were tried before it, on placement estimates: the
builder given six SLVT sizes (276 ps of mean register arrival at SS and -1.8 ps of setup), LVT
and SLVT sizes for the first pass alone (211.7 ps, but 3.03 mW, since the rebuild goes back to
BUFx12f), and one cell on every leaf (BUFx12f in RVT, BUFx6f in SLVT or RVT, BUFx4f in SLVT, the
last at 65 ps of slew). Sizing from the loads in LVT, RVT or mixed lists came later and no lower
in power. The trunk stays SLVT.

Spares
~~~~~~

Each lane's result and key port registers get spare groups of their own, of three inverters, a
NAND2 and two NOR2 with their tie cells, at the free spot nearest them after the first global
placement (``SPARE_PORT_REGISTERS`` in each level's settings). At the top these are
``u_egress.resN_valid``, ``resN_hit`` and ``resN_uncorrectable`` and the key valid register
``u_ingress.port_valid[N]``; in the slice the hop output registers ``launch_valid[N]``,
``lanes[N].hit`` and ``lanes[N].uncorrectable`` and the hop input valid register
``levels[0].u_level.lanes[N].issue_valid``. The spare lists count, for each of them, the free
spares within 30 um by kind, each spare counted for one lane only, and fail where a register has
fewer than two inverters, a NAND2 and a NOR2. A planted fault that moves every group near lane
0's hit register 80 um away is refused at both levels.

Trial builds
~~~~~~~~~~~~

Each trial built both levels at 8 threads in one build folder and was read with the hold buffer
reports, flat timing, the hop hold parts and sign-off's slack, clocks, electrical and power
checks. The trials went on through detailed routing rather than stopping at global route, because
both levels build in about fifteen minutes and the hold fixes act on the routed wires. The global
route stage fails on overflow that it cannot remove, and no trial failed there. Hold buffers are counted in the final layouts, and spare chains at 5 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - slice hold buffers (spare chains)
     - top hold buffers (spare chains)
     - what it showed
   * - routed wires alone, the repair's default
     - 1,391 (574 of 1,071)
     - not built
     - the repair's own target, not the estimate, makes most spare chains
   * - routed wires alone, nothing kept in hand
     - 1,073 (0)
     - not built
     - one round of a thousand buffers left 55 ends under the margin and moved cells that cost
       12 ps of setup
   * - global routes at 5 ps and the routed wires, nothing kept in hand
     - 1,277 (170 of 795)
     - 331 (16 of 185)
     - sign-off read the top's hold at -0.7 ps where the flow read +5.2 ps; 8 and 16 hop paths
       over the setup budget at SS; two scan inputs lost their buffers
   * - hop output buffers moved to their pins
     - 3,165
     - not built
     - the tree came out slower and 1,205 ends missed hold on global routes; dropped
   * - OpenROAD extraction, global routes at 0 ps, the load-sized tree
     - 934 (13 of 634)
     - 416 (56 of 200)
     - the top's chains into ``u_slice0`` went to ends that routing met; 7 and 15 hop paths over
       the setup budget at SS
   * - the top on the routed wires alone, outputs' setup read flat, keys at 8 ps
     - 982 (0 of 490)
     - 209 (0 of 124)
     - flat hold at SS failed by 6.4 ps on two key inputs
   * - keys at 30 ps, the top's placement repair on the cell list (released)
     - 982 (0 of 490)
     - 432 (0 of 179)
     - every check passed

Results
-------

Hold buffers
~~~~~~~~~~~~

The hold buffer reports of release 1.2's release run and of release 1.3's (``make
hold-buffers``, chains at FF, spare chains at 5 ps at every corner):

.. list-table::
   :header-rows: 1

   * - level and group
     - release 1.2: chains, buffers, spare chains
     - release 1.3: chains, buffers, spare chains
   * - slice, hop inputs
     - 151, 204, 93
     - 0, 0, 0
   * - slice, hop outputs
     - 427, 669, 121
     - 446, 938, 0
   * - slice, record registers
     - 531, 681, 487
     - 41, 41, 0
   * - slice, scan shift
     - 14, 17, 4
     - 1, 1, 0
   * - slice, SRAM inputs and others
     - 88, 101, 85
     - 2, 2, 0
   * - slice, all
     - 1,211, 1,672, 790 (65%)
     - 490, 982, 0
   * - top, key port inputs
     - 240, 739, 25
     - 178, 430, 0
   * - top, scan shift
     - 9, 10, 8
     - 1, 2, 0
   * - top, the rest (hop into ``u_slice0``, slice to slice, result registers)
     - 126, 164, 126
     - 0, 0, 0
   * - top, all
     - 375, 913, 159 (42%)
     - 179, 432, 0

The slice holds 982 hold buffers against the 800 asked for, and this is a miss. 938 of them sit on
the 441 hop outputs, which are now held to the output hold budget as flat timing reads it: without
their chains they would keep -12.4 ps on average at FF against the 5 ps margin, and a BUFx2 gives
about 13 ps there, so most outputs take two. Release 1.2's outputs kept their budget flat only
where its repair had padded them beyond the margin, and 117 paths fell short. Meeting 800 would
mean about one buffer less on each output, and the outputs would then fall short flat again. The
hop inputs need none any more, since they are no longer padded.

At the top, the keys' 30 ps, which flat timing needs at SS, holds 430 of the 432 buffers.

Hop outputs against the output hold budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kamsack_lpm.hop-hold-parts HOP_HOLD_BEFORE=...`` splits every hop pin's margin at FF,
read with the launching register's clock at its early arrival, into its parts, and sets the pins
that were short in release 1.2 beside their release 1.3 values (func mode; shift gives the same
pins and figures). Means over the short pins, in ps:

.. list-table::
   :header-rows: 1

   * - launching instance
     - pins short, 1.2 and 1.3
     - margin, 1.2 and 1.3
     - early clock less mean, 1.2 and 1.3
     - data path, 1.2 and 1.3
     - hold buffers on the path, 1.2 and 1.3
   * - ``u_slice0``
     - 15, 0
     - -3.7, +7.4
     - -21.6, -20.4
     - 57.8, 67.9
     - 0.0, 1.8
   * - ``u_slice1``
     - 15, 0
     - -3.7, +7.4
     - -21.6, -20.5
     - 57.9, 67.9
     - 0.0, 1.8
   * - ``u_slice2``
     - 15, 0
     - -3.6, +6.7
     - -21.9, -21.4
     - 58.2, 68.1
     - 0.0, 1.8
   * - ``u_slice3``
     - 15, 0
     - -4.2, +6.8
     - -22.0, -21.1
     - 57.8, 67.9
     - 0.0, 1.8
   * - ``u_slice4``
     - 15, 0
     - -3.7, +7.4
     - -21.6, -20.5
     - 57.8, 67.9
     - 0.0, 1.8
   * - ``u_slice5``
     - 15, 0
     - -3.6, +7.5
     - -21.4, -20.4
     - 57.8, 67.9
     - 0.0, 1.8
   * - ``u_slice6``
     - 15, 0
     - -3.8, +7.5
     - -21.6, -20.4
     - 57.8, 67.9
     - 0.0, 1.8
   * - ``u_slice7``, into the top
     - 12, 0
     - -4.2, +5.5
     - -22.3, -21.5
     - 58.0, 67.0
     - 0.0, 1.8
   * - top, into ``u_slice0``
     - 0, 0
     - no budget of its own
     -
     -
     -

Over all pins, no hop pin of any copy is short in either mode, and the worst keeps 1.3 ps (an
``out_valid[1]`` in ``u_slice3``), against 117 pins in each mode and -7.6 ps in release 1.2.
The capturing slices keep 8.1 ps or more of their input hold budget (``u_slice0``, from the top).

Clock power of the slice
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - from
   * - clock power in the workload at TT
     - 2.74 mW
     - 2.20 mW
     - slice sign-off, power
   * - mean register arrival at SS, TT and FF
     - 205.8, 158.3, 133.4 ps
     - 199.5, 153.7, 129.5 ps
     - ``make clock-depth``
   * - clock buffers and gates
     - 378 and 43
     - 321 and 43
     - ``make clock-depth``
   * - leaf cells (SLVT)
     - 273 BUFx12f of 290 register leaves
     - sized from the load: 98 BUFx12f, 86 BUFx6f, 50 BUFx8, 39 BUFx2, 22 BUFx3 and 26 others over the whole tree
     - the final DEF
   * - SLVT share of the tree, and of the slice
     - 100%, 8.9%
     - 100%, 12.8%
     - the final DEF, ``make design.slvt``
   * - port skew
     - 18.4 ps
     - 15.9 ps
     - slice sign-off

The clock power falls by 0.54 mW and the registers arrive 6.3 ps earlier at SS, within the
20 ps that the recovery allowed. What limits the clock power now is the switching of the leaf
wires and register clock pins, about 1.3 mW in a trial of the same leaf sizing, which sizing
cannot remove. The trunk stays SLVT: at the same slew, smaller SLVT buffers draw less and are
faster than larger LVT or RVT ones, and the LVT and RVT trees tried came later and no lower in
power. The slice's SLVT share rose from 8.9% to 12.8% against the limit of 25%. We did not
trace which of the repairs chose the additional SLVT cells.

Spares
~~~~~~

The spare lists of the release layouts (``make lpm_slice.spares``, ``make
kamsack_lpm.spares``), free spares within 30 um of each port register counted for its own lane
(inverters, NAND2, NOR2) and the nearest free spare of each kind:

.. list-table::
   :header-rows: 1

   * - register
     - lane
     - inverters, NAND2, NOR2
     - nearest (um)
   * - top ``u_egress.res0_valid``
     - 0
     - 7, 4, 3
     - 0.5, 1.5, 0.7
   * - top ``u_egress.res0_hit``
     - 0
     - 5, 3, 2
     - 1.4, 1.1, 1.9
   * - top ``u_egress.res0_uncorrectable``
     - 0
     - 5, 3, 2
     - 1.8, 0.6, 1.9
   * - top ``u_ingress.port_valid[0]``
     - 0
     - 4, 1, 2
     - 0.8, 2.2, 0.9
   * - top ``u_egress.res1_valid``
     - 1
     - 7, 1, 6
     - 0.6, 1.5, 0.5
   * - top ``u_egress.res1_hit``
     - 1
     - 7, 1, 6
     - 0.9, 1.8, 1.2
   * - top ``u_egress.res1_uncorrectable``
     - 1
     - 7, 1, 6
     - 0.8, 1.1, 0.7
   * - top ``u_ingress.port_valid[1]``
     - 1
     - 2, 1, 2
     - 1.2, 2.2, 1.1
   * - slice ``launch_valid[0]``, ``lanes[0].hit``, ``lanes[0].uncorrectable``
     - 0
     - 5 to 7, 3 to 5, 4 to 6
     - 3.0 to 7.6, 3.9 to 8.7, 2.8 to 8.3
   * - slice ``levels[0].u_level.lanes[0].issue_valid``
     - 0
     - 7, 5, 6
     - 0.8, 1.3, 1.1
   * - slice ``launch_valid[1]``, ``lanes[1].hit``, ``lanes[1].uncorrectable``
     - 1
     - 8 to 9, 4 to 6, 6 to 8
     - 2.0 to 9.0, 1.6 to 10.5, 1.5 to 9.7
   * - slice ``levels[0].u_level.lanes[1].issue_valid``
     - 1
     - 7, 6, 8
     - 0.8, 1.7, 0.4

The levels hold 270 and 183 spare cells, against 240 and 147 in releases 1.1 and 1.2. The two key
valid registers of the top lie 0.4 um apart, and each lane has exactly one NAND2 near them, so
the key port has no NAND2 to spare. Each list's five planted faults were refused on the trial
build whose layouts the release run reproduced, among them a new one that moves every group near
lane 0's hit register 80 um away.

The release run
---------------

Release 1.3 is commit cb62e0b. We cloned it into an empty folder beside the
locked limits, with an empty build folder, and ran ``make signoff`` at 8
threads, then ``make signoff-release.lpm_slice`` and ``make handoff``. ``make
signoff`` took 1 h 28 min (04:14:44 to 05:42:51 UTC, 22 December) and ended
without error. Excerpts of its log::

    refused rtl/ without the hit mask
    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  ir           0 of 2 items passed, 1087 s
            fail drop/VDD: 5.0543 % (at most 2), 35.4 mV at u_slice1 (261.048, 98.28) [open: tool: ...]
            fail drop/VSS: 4.621 % (at most 2), 32.3 mV at u_slice6 (592.176, 328.32) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2854 s
    PASS  faults       3 of 3 items passed, 89 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN kamsack_lpm (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
    hop ports: 7220 hop paths checked, 0 over a slice budget, 0 within the budgets but failing flat
    FOUR-STATE PASS
    SCAN SHIFT PASS

``make signoff-release.lpm_slice``, the command's release run of the slice on
the same layouts, ended with ``SIGNOFF PASS lpm_slice: 29 passed`` at 05:53:13,
and ``make handoff`` ended without error in 1.2 minutes (05:54:25), writing the
hand-off set of 36 files.

* The slice passed, with its record check (19 of 19), 29 of 30 mutants and 16
  of 20 in control logic (survivors 5, 96, 98, 99 and 102, clock gate enables,
  as before), 100% of lines and branches, and a drop of 0.20% and 0.19%.
* The top's sign-off passed every check but the drop rows, which are open on
  the two ``tool:`` rows as in release 1.2 (5.05% and 4.62%, with each slice at
  62.0 mW). Its equivalence check proved the routed top equal to ``rtl/``, and
  its fault check refused the three hit-mask mutants. It caught 30 of 30
  mutants and 19 of 20 in control logic (survivor 101, a clock gate enable;
  mutants 4, 26 and 100 set aside by the command), with 100% of lines and
  99.3% of branches.
* Every other step passed: port skew at both levels, flat timing at SS and FF
  in both modes (setup +43.6 and +292.0 ps at SS, hold +34.4 ps at SS and
  +5.3 ps at FF, no hop path short of or over a slice budget), the hop hold
  parts, the four-state and scan shift simulations on the routed netlists of
  both levels, SLVT (slice 12.8%, top 5.5%), both floorplan checks, the drop
  share (1.60% and 1.48% at the Liberty power, 1.24% and 1.15% at 2.5 mW a
  SRAM), the clock gate check in all twelve runs, the clock depth and hold
  buffer reports, both spare lists with each lane's port registers, and the
  hand-off set.
* The layouts of both levels are byte for byte those of the last trial build
  (DEF and netlist; SPEF but for its date line), from which the record file was
  renewed, so every figure of the trial table's last row holds for the release.

A first release run, of commit 4488964, built the slice and passed its
sign-off (the same layouts) and was stopped in the top's layout when CI showed
that the layout check's fault with no output delays no longer removed the
slice's indented output delays. Commit cb62e0b changed that fault alone. CI
then passed from a clean checkout with an empty home folder and a cleared
environment at cb62e0b in 884 s.

Not checked, and weaknesses
---------------------------

* The slice holds 982 hold buffers against the 800 asked for (Hold buffers, above). The limit is
  the 441 hop outputs held to the output hold budget as flat timing reads it.
* The allowances in the slice's flow constraints (12 ps for hold at FF, 11 ps for setup at SS)
  were measured on release 1.2's layouts. Flat timing of release 1.3 leaves the hop outputs
  1.3 ps or more inside the hold budget and none over the setup budget, but a change of either
  tree needs them read again.
* The keys' 30 ps of extra hold is needed at SS only, where the top's tree, balanced to the
  slices' timing views, puts the top's registers 20 to 33 ps after the slices' flat. At FF it
  costs buffers that the FF reading alone would not need. The top's tree was not changed.
* The hold rounds after routing read OpenROAD's extraction, and so do the final SPEF files and
  every report that reads them. The stock flow's own final report (``6_report``) still times the
  layout on the layout tool's extraction, and we did not compare the two beyond the scan link that
  showed the difference and the sign-off runs, which agree with the hold rounds.
* The slice's SLVT share rose from 8.9% to 12.8% and its setup slack at SS fell from +38.0 to
  +27.4 ps (shift) and +36.7 ps (func); neither was traced to a stage.
* The metal-only rules of ``flow/eco.mk`` have no change at this commit. Their RTL and reference
  netlist steps were run on a probe patch in a scratch checkout; their layout, sign-off,
  base-layer and region DRC steps last ran as release 1.2's hit mask at 23ae13f.
* The causes above were read in sessions that repeat each stage of release 1.2's flow, and the
  "would need" figures are estimates from its routed slacks; the trials of the fixes are the
  builds in the table above.
* DRC at both levels runs on the windows that the command samples, and the top's drop rows stay
  ``tool:`` rows, as in release 1.2.
* Process: twice a flow file was edited (comments only) while a trial build was running, which
  made the next make of that build repeat its stages. No release figure comes from those builds.
  The first release run, at 4488964, was stopped in its top's layout when CI showed that the
  layout check's fault with no output delays no longer removed the slice's indented delays;
  commit cb62e0b changed that fault alone, and the release run was started again from a clean
  checkout.
