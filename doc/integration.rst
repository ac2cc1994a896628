Integration
===========

Kamsack-LPM is handed to chip integration as one hardened block,
``kamsack_lpm``, an L whose lower-right notch belongs to the ingress parser.
Inside it are eight instances of the hardened slice ``lpm_slice``, already
placed, routed and merged into the top's GDS. The integrator places the top,
feeds its M9 supply straps from the bumps, clocks it as this note says and
connects its ports. The ports and registers are in the interface note, and the
floorplans in the slice and top floorplan notes.

The figures below are from the release 1.3 sign-off run (run record "Release
1.3: the hit mask in the RTL, and hold, clock and spare recovery") unless they
name another run. Release 1.3 is a respin of both levels: the port behaviour
is release 1.2's, and the cells, clock trees and timing are new. A figure whose
path passes through an SRAM rests on the typical-only timing view of the macro
with a 10% derate and is an estimate.

Outline
-------

The block's bounding box is 853.2 x 426.6 um. The notch, the lower-right
341.28 x 191.97 um (from x 511.92 um and up to y 191.97 um), belongs to the
ingress parser and holds no cell, wire, strap, pin, obstruction or shape of
ours. Our flow needs a rectangle. It takes the bounding box as the die and
blocks the notch on all layers. The hand-off views give the L instead:

* The abstract has ``SIZE 853.2 BY 426.6`` and an ``OVERLAP`` obstruction whose
  polygon is the L, which is how LEF states a rectilinear block. Every other
  obstruction layer is two rectangles, the bar and the leg, so the notch has
  none.
* The GDS draws the L on the kit's boundary layer (100/0) and as the die area
  (235/0), and has no placement-blockage marker over the notch.

A placement tool sees the L only where its technology defines the
``OVERLAP`` layer, and the kit's technology LEF has that layer commented out.
``make handoff.outline-probe`` reads the abstract into OpenROAD with the block
at the origin and one inverter in a row of the notch, and we ran it on the
abstracts of both release runs, with the same outcome (run records "Release
1.0 sign-off run" and "Release 1.1 sign-off run", Outline probe).
With the kit's technology LEF alone, OpenROAD warns (ODB-0176), drops the
polygon, and its detailed placer refuses the inverter (DPL-0036). With the
``OVERLAP`` layer added to the database before the abstract is read, the
inverter is placed in the notch and the placement check passes, while an
inverter in the leg is still refused. No kit file needs to be changed for
this. We did not try a router on the notch. ``make handoff`` checks that no
GDS shape or label and no LEF pin or obstruction of ours lies in the notch and
that both boundaries are the L, and ``make handoff.notch-faults`` must see five
planted faults refused.

The eight slices inside are placed as the top floorplan note gives, the lower
row mirrored about the y axis (MY) and the upper row about the x axis (MX).

Clocks
------

``lookup_clk`` (1.2 GHz, or 1.3 GHz in the faster grade) and ``fabric_clk``
(500 MHz) are asynchronous. In
shift mode both run at 100 MHz with ``scan_en`` and ``test_mode`` high.

The port budgets of the specification (keys 330 ps in, results 415 ps out at
1.2 GHz, 305 and 383 ps at 1.3 GHz, AHB-Lite 1.0 ns) count from the mean clock arrival at our port registers, not
from the clock pins. The lookup clock reaches them well after the pin:

.. list-table::
   :header-rows: 1

   * - registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - the top's ``lookup_clk`` registers, mean
     - 401
     - 311
     - 264
   * - the top's key port registers
     - 396 to 410
     - 305 to 317
     - 257 to 268
   * - the top's result registers
     - 392 to 406
     - 309 to 318
     - 265 to 271
   * - the top's ``fabric_clk`` registers, mean
     - 232
     - 188
     - 166
   * - the slices' registers, mean of each copy (flat)
     - 387 to 396
     - 306 to 314
     - 263 to 272

The figures come from the clock depth reports of release 1.5
(``make clock-depth``), with extracted parasitics, and take each register's
clock midway between its early and late arrival. The layout is the same at both
speed grades, so they hold for both.

The parser's key registers, the next-hop stage's result registers and the
fabric's AHB-Lite registers must therefore be clocked at our insertion delay
at each corner, which the chip's clock tree balances by taking the figures
above as the block's clock latency. Counted from the pin instead, the results
could not meet 415 ps, and the design review (case R14) records the trial that
showed it. Our port registers lie within 5% of the period of that mean at SS
and FF (``make kamsack_lpm.port-skew``).

At SS the lookup clock reaches the slices' clock pins after 177 to 185 ps, on
a branch of its own from the clock port through five or six strong buffers.
The tree in each slice adds about 215 ps (7.4 buffer levels and one clock gate
on average), so the slice registers sit at 387 to 396 ps. The top's registers
hang on a separate trunk, with delay cells in front of it so that the key and
result port registers' mean lies close to each copy's mean at both SS and FF:
within 13.1 ps at SS, 5.1 ps at TT and 8.0 ps at FF in release 1.5 (20 to
33 ps later than the slices at SS in release 1.3). In release 1.3 the SRAM
clock pins inside a slice came 40 to 62 ps ahead of its registers at SS and 20
to 35 ps at FF, for the SRAMs' 50 ps of input hold.

Release 1.1 cut the insertion delay of the top's registers at SS from 470 ps
to 404 ps (run record "Release 1.1 sign-off run", Targets). Release 1.4 builds
both levels at the 1.3 GHz period: the slice's tree is deeper (215 ps at SS
from its clock pin, 200 ps in release 1.3) and the top's registers come at
401 ps at SS (396 ps in release 1.3). The chip's tree must allow for the
figures above, not those of earlier releases.

The 1.3 GHz grade
-----------------

One layout serves both grades. At 1.3 GHz the next stage sees:

* the lookup clock at 769.2 ps, with the same 25 ps setup and 10 ps hold
  uncertainty and 5% derates as at 1.2 GHz, and the same insertion delays
  (above);
* the key inputs' budget at 305 ps and the results' at 383 ps, counted from the
  mean clock arrival at our port registers as at 1.2 GHz; the AHB-Lite budgets
  and ``fabric_clk`` do not change;
* the same latency of 108 clocks, which is 83.1 ns at 1.3 GHz (89.9 ns at
  1.2 GHz), and the same two lookups a clock, 2.6 G lookups/s;
* the workload power at TT of 540 mW for the block (502 mW at 1.2 GHz), 66.6 mW
  a slice and 6.9 mW of top cells, from release 1.5's sign-off runs at each
  grade (Power, below);
* the slices' hop budgets at 230 ps inside each slice (250 ps at 1.2 GHz), which
  the chip does not see.

The constraints of each grade are in the hand-off set as
``LEVEL_MODE_GRADE.sdc`` (for instance ``kamsack_lpm_func_1300.sdc``), written
from the one constraint file of each level with ``LOOKUP_GRADE`` set, and the
flat timing reports of both grades are in ``flat_timing/1200/`` and
``flat_timing/1300/``.

Resets
------

Each reset pin is active low, synchronized by two flip-flops in its domain,
and may be asserted alone, with the other clock running. A pin must be held
low for at least two cycles of its clock, and at power-up both must be
held low together for at least 16 cycles of each clock.

* During a lookup reset the key port takes no key, results stop within three
  cycles, and the result outputs are low until the first result. The first key
  taken after it is the one sampled at edge 12 after the pin is sampled high.
* During a fabric reset the AHB-Lite slave takes no transfer and drives
  ``ahb_readyout`` high, ``ahb_resp`` low and ``ahb_rdata`` zero. The first
  address phase taken is the one sampled at edge 2.
* ``STATUS.READY`` reads 0 until both domains are out of reset and have
  exchanged their reset. While it is 0, commits and counter reads end with an
  ERROR response. It is 0 in every read sampled up to edge 6 after a fabric
  reset.
* Either reset sets ``STATUS.REWRITE``, and software must rewrite the table
  before it clears the bit.

With ``test_mode`` high the synchronizers are bypassed and each pin acts
directly on its domain.

Result flags
------------

A result whose uncorrectable flag is set has its hit flag clear. Its next-hop index is still the best match that the record carried past
the uncorrectable word, which may be shorter than the table's, or the network's
default route when no level above matched. The next stage should therefore
forward on ``resN_hit`` alone and treat ``resN_uncorrectable`` as a lookup
that did not complete (drop, punt or default, as its own policy says). The tag,
the next-hop index, both error flags, the latency of 108 cycles and the error
counters are as in release 1.1, which left hit set in that case.

Release 1.2 made this change in metal, from four spare cells of release 1.1's
top. From release 1.3 it is in the RTL, two gates in the egress ahead of the
result port registers, and both levels are laid out anew. The next stage sees
the same behaviour, port list, pin order and outline as in release 1.2, and
new timing views, netlists, SPEF and GDS for both levels. The port registers
meet the same budgets (Port budgets, below) from new clock arrivals (Clocks,
above).

Port budgets
------------

The top's ports are constrained for a BUFx4 cell of the kit driving every
input and 4 fF on every output. Budgets, counted from the mean clock arrival at
our registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``key0_*``, ``key1_*``, ``lookup_rst_n``
     - ``lookup_clk``
     - the parser's clock-to-output and wire may take up to 330 ps
   * - ``res0_*``, ``res1_*``
     - ``lookup_clk``
     - the next stage's wire and setup may take up to 415 ps
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 1.0 ns on inputs and outputs
   * - ``scan_in``, ``scan_out``
     - both
     - 2 ns of the 10 ns period in shift mode

The slices are placed eight times, and one set of port budgets holds for all
of them, counted from the mean clock arrival at each copy's registers. It is
written from the slice's constraints by ``make kamsack_lpm.budgets``
(``flat_timing/lpm_slice_budgets.txt`` in the hand-off set):

.. list-table::
   :header-rows: 1

   * - slice ports
     - func
     - shift
   * - ``in_*``, ``scan_in*``, latest arrival accepted
     - 558.3 ps
     - 9,725 ps
   * - ``out_*``, ``scan_out*``, latest time to the pin
     - 250 ps
     - 250 ps
   * - both, earliest (hold)
     - 40 ps
     - 40 ps
   * - left to the top for wire and skew
     - 308.3 ps
     - 9,475 ps

The flat timing of both levels (``make kamsack_lpm.flat-timing``, extracted
parasitics, one session per corner) holds each hop path to these
budgets at every instance. In release 1.6 no hop path within its budgets
fails flat at either grade, and the worst hops at 1.2 GHz are:

.. list-table::
   :header-rows: 1

   * - hop
     - setup at SS
     - hold at SS
     - hold at FF
   * - top to ``u_slice0``
     - +243.5 ps
     - +51.5 ps
     - +5.4 ps
   * - between neighbours in a row (worst)
     - +410.8 ps
     - +87.6 ps
     - +24.3 ps
   * - ``u_slice2`` to ``u_slice3`` (the corner)
     - +148.6 ps
     - +178.6 ps
     - +78.6 ps
   * - ``u_slice7`` to top
     - +168.6 ps
     - +261.1 ps
     - +126.4 ps

Read with the launching register's clock at its early arrival at FF, as flat
timing reads it, every hop output of every copy meets the 40 ps output hold
budget in both modes, by at least 0.5 ps. At 1.2 GHz none is over its setup
budget at SS. At 1.3 GHz three are, read at the launching register's late
arrival: one on the corner hop by 4.5 ps and two out of ``u_slice7`` by 0.9 ps,
and all three pass flat. The slice's flow holds its hop outputs to the hold
budget as flat timing reads it (run record of release 1.3, Hop outputs and key
inputs), and the top's flow gives an output that still falls short a heavier
top buffer (top floorplan note, Clock). The full table, per instance and mode,
is ``flat_timing/hops.txt``.

Scan
----

The block has ten scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 7 pass through every slice in chain order, chain 8 holds the top's
lookup-domain flip-flops and chain 9 its fabric-domain flip-flops. Chains 0 to
8 shift on ``lookup_clk`` and chain 9 on ``fabric_clk``. No chain inverts from
input to output. Shift needs ``scan_en`` and ``test_mode`` high and both resets
released. In functional mode ``scan_en`` and ``test_mode`` must be low, and the
scan outputs are then held low.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0 to 7
     - ``lookup_clk``
     - 6,536 (chain 7: 6,544), 817 in each slice (chain 7: 818)
   * - 8
     - ``lookup_clk``
     - 1,402 (the top's lookup domain)
   * - 9
     - ``fabric_clk``
     - 475 (the top's fabric domain)

``make scan-shift`` shifts random bits through every chain of the routed
netlists of both levels and compares them at the outputs.

Power
-----

The block has one supply, VDD and VSS at 0.7 V (TT), with no power domains.
Its supply pins are the M9 straps, 2.0 um wide at an 8 um pitch of a pair, and
the chip's bumps must feed them. Our grid was designed and checked for bumps
on a 40 um grid, at x = 20 + 40 i and y = 20 + 40 j um, VDD where i + j is
even and VSS where it is odd, each feeding its net's two straps under a 16 um
pad, 85 bumps of each net (the top floorplan note gives the rule). A sparser
bump pattern needs the drop checked again.

In the workload run of the testbench at TT the block draws 502 mW at 1.2 GHz
and 540 mW at 1.3 GHz (release 1.5's sign-off runs of each grade). Each slice
draws 61.9 and 66.6 mW, as measured by the slice sign-off runs, and the top
cells draw 6.5 and 6.9 mW. That is about 0.72 and 0.77 A on each rail at 0.7 V.
Of the slice's 61.9 mW at 1.2 GHz, 53.8 mW is its 16 SRAMs at 3.36 mW each
(from their Liberty view), and 8.1 mW is its cells, 2.27 mW of it in the clock
tree (2.40 mW at 1.3 GHz). The SRAM figures are estimates, because the macro's
power view is its typical one.

The specification allows 3% of static drop per rail with 2.5 mW a SRAM, and
we share it as 2% for the top and 1% for the slice. The slice share is the
drop measured by the slice sign-off run, with its M5 straps fed along their
whole length. The top share runs from the bumps to the M4 to M5 vias of the
slices and includes the M8 and M9 mesh, the via stacks and the M5 straps of
the slices.

Sign-off takes the SRAMs' power from Liberty, so its drop figures are on the
conservative side of the specification. The top share was computed at both
powers. At 2.5 mW a SRAM each slice draws 48.25 mW (its cells' 8.25 mW and
16 x 2.5 mW).

.. list-table::
   :header-rows: 1

   * - SRAM power
     - rail
     - top share, worst slice point
     - slice drop
     - sum
     - top cells
   * - 2.5 mW
     - VDD
     - 1.24%
     - 0.20%, upper bound
     - 1.44%
     - 0.88%
   * - 2.5 mW
     - VSS
     - 1.15%
     - 0.19%, upper bound
     - 1.34%
     - 0.65%
   * - 3.36 mW (Liberty)
     - VDD
     - 1.60%
     - 0.20%
     - 1.79%
     - 0.89%
   * - 3.36 mW (Liberty)
     - VSS
     - 1.48%
     - 0.19%
     - 1.67%
     - 0.74%

The top share is ``make kamsack_lpm.ir-share`` at the Liberty power and
``make kamsack_lpm.ir-share-spec`` at 2.5 mW, which draw each slice's current
at its M4 to M5 vias and the top cells at their measured power. Both ran in the
release 1.3 run, with each slice at the 62.0 mW that its sign-off measures
(run record "Static drop at the top" gives the method). The slice figure is
from the slice sign-off in the release 1.3 run (0.199% VDD, 0.191% VSS). That
check reads the macros' power from Liberty and cannot be given a lower one, so
no run gives the slice drop at 2.5 mW, and the 0.20% stands as its upper bound.

The sum adds the worst point of each level, which need not lie in the same
place, so it bounds the drop at any cell of a slice. The drop check of the
sign-off command at the top reads about 5.05% on VDD and 4.62% on VSS at the slices, because its
solver draws each slice's current at the middle of each M5 strap, 4 um of
0.12 um M5 from the nearest via stack. Those two rows stay open in the pending
list (run record "Static drop at the top").

Layers and blockages
--------------------

The top routes signals and clocks on M2 to M7 and uses M8 and M9 for its grid
alone. Its supply pins are the M9 straps, 2.0 um wide, VSS at x = 2.08 + 8 k um
and VDD at x = 6.08 + 8 k um. The abstract obstructs every layer from M1 to M9
over the L, so the chip routes no wire across the block and reaches it only at
its pins. The slices inside route on M1 to M5 and are closed there, and the
top's wires pass over them on M6 and M7. The notch holds none of our shapes on
any layer.

Pins are on M5 (clock, reset and keys, on the south-facing edge above the
notch), M7 (results, on the north edge) and M4 (AHB-Lite, fabric clock and
reset, scan, on the west edge). The pin table gives the position of each.

Hand-off views
--------------

``make handoff`` builds the set from a clean checkout into ``build/handoff``,
from the routed databases that sign-off judged. ``make signoff`` builds it as
its last step. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - view
     - ``kamsack_lpm/``
     - ``lpm_slice/``
   * - layout
     - ``kamsack_lpm.gds``, the eight slices merged, the L as boundary
     - ``lpm_slice.gds``
   * - abstract
     - ``kamsack_lpm.lef``, with the L as ``OVERLAP``
     - ``lpm_slice.lef``
   * - timing views
     - ``kamsack_lpm_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``lpm_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - netlist
     - ``kamsack_lpm.v``
     - ``lpm_slice.v``
   * - parasitics
     - ``kamsack_lpm.spef``
     - ``lpm_slice.spef``
   * - constraints
     - ``kamsack_lpm_func.sdc``, ``kamsack_lpm_shift.sdc``
     - ``lpm_slice_func.sdc``, ``lpm_slice_shift.sdc``
   * - pin order
     - ``kamsack_lpm_pins.csv``
     - ``lpm_slice_pins.csv``
   * - spare cells
     - ``kamsack_lpm_spares.txt``, with the spares near each lane's port registers
     - ``lpm_slice_spares.txt``, likewise

``flat_timing/`` holds the flat timing reports of both levels (SS and FF, each
mode, a summary by path group and the worst paths), the hop table and the
slice's port budgets.

* Each timing view is written in a session with one corner loaded, from the
  constraints without the input driver, because a driver cell would be counted
  into every arc. The top's views take the slices' views of the same corner.
  They are written with ``test_mode`` free, so that the scan outputs keep their
  arcs.
* The kit's extraction rules have one RC corner, so each level has one SPEF.
* The constraint files are plain SDC, one for each mode, written from the
  project's constraints with the mode set.
* The pin tables list every pin with its direction, layer, edge, position and
  order along the edge, written from the database. The slice's table also
  gives each pin's edge and order as placed in MY and in MX.

The slice's pins are on M4 on its west (inputs) and east (outputs) edges, at
the same heights in the same order, in the upper part of the R0 slice, and
``lookup_clk`` and ``scan_en`` are on M5 at the north edge. Mirrored MY in the
lower row, the inputs face east and the outputs west, and the pin bands stay
next to the spine. Mirrored MX in the upper row, the heights become
174.96 um less y, so the bands again lie next to the spine, and the clock pins
move to the south edge, which faces the spine. Counted outward from the spine,
the order is the same in both rows, so neighbours face each other pin for pin
and the corner hop's wires from ``u_slice2`` to ``u_slice3`` nest without
crossing.

Spare cells
-----------

Both levels carry tied-off spare cells, so that a later logic fix can be made
in the metal and via layers alone. The placement hook ``flow/spare_cells.tcl``
adds them right after global placement and scan stitching, before the clock
tree, and they are legalized and routed with the rest. The grid, the set and
the port register groups are placement settings of each level (``SPARE_*`` in
``flow/lpm_slice/config.mk`` and ``flow/kamsack_lpm/config.mk``).

The core of each level is divided into equal regions, 6 columns by 5 rows in
the slice and 8 by 3 at the top. A region's set is placed at the free spot
nearest its centre that lies on rows and is clear of macros, placement
blockages and the port register strips. Rows are cut around the SRAMs, in the
SRAM channels, in the channels between slices and at the notch, so no spare
lands there, and the soft blockage over the repeater sites at the west end of
the spine keeps them out of those too.

* In the slice each of the 30 regions holds a set: six in the south band (y
  about 13.5 um), eighteen in the middle band at about 60.5, 87 and 114 um, and
  six in the north band (about 161 um).
* At the top 21 of the 24 regions hold a set: eight along the spine (y about
  213 um), six along the north edge above the upper row, three along the south
  edge below the lower row, and four in the end margins and beside the notch.
  The three regions over the notch have no free spot and hold none.

From release 1.3 each lane's result and key port registers also get groups of
their own, of three inverters, a NAND2 and two NOR2 with a tie cell of each
kind, at the free spot nearest them. A lane's registers that lie within 20 um
of each other share a group, and each group keeps 2.16 um off the core edge,
where the port buffers sit. A fix of the hit mask's size (an inverter and a
NOR2 a lane) then leaves the need below still met.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - registers
   * - top
     - ``lane0a``, ``lane1a``
     - ``u_egress.res0_valid``, ``u_egress.res1_valid``
   * - top
     - ``lane0b``, ``lane1b``
     - ``u_egress.resN_hit`` and ``u_egress.resN_uncorrectable``
   * - top
     - ``lane0c``, ``lane1c``
     - ``u_ingress.port_valid[N]``, the key port valid register
   * - slice
     - ``lane0a``
     - ``launch_valid[0]``, ``lanes[0].hit``, ``lanes[0].uncorrectable`` (they drive
       ``out_valid``, ``out_hit`` and ``out_uncorrectable``)
   * - slice
     - ``lane1a``, ``lane1b``
     - ``launch_valid[1]``, and ``lanes[1].hit`` with ``lanes[1].uncorrectable``
   * - slice
     - ``lane0b``, ``lane1c``
     - ``levels[0].u_level.lanes[N].issue_valid``, which captures ``in_valid[N]``

The spare list of each level counts, for each of these registers, the free
spares within 30 um of it (between cell centres, Manhattan) by kind, each spare
counted for one lane only, and fails where a register has fewer than two
inverters, a NAND2 and a NOR2. In the release 1.3 layouts every register has at
least two inverters, a NAND2 and two NOR2 of its own lane within 30 um, the
nearest of each kind 0.4 to 10.5 um away. The two key valid registers of the
top lie 0.4 um apart, and their lanes have one NAND2 each.

.. list-table::
   :header-rows: 1

   * - cell
     - use
     - slice
     - top
   * - ``INVx2``
     - inverter, or the complement of a mux select
     - 75
     - 60
   * - ``NAND2x1``
     - NAND, or an inverter with one input left tied high
     - 65
     - 27
   * - ``NOR2x1``
     - NOR, or an inverter with one input left tied low
     - 70
     - 33
   * - ``AO22x1``
     - two-input mux, with the select on A1, its complement on B1 and the data
       on A2 and B2 (the kit has no mux cell)
     - 30
     - 21
   * - ``SDFHx1``
     - scan flip-flop, as in the design
     - 30
     - 21
   * - ``ICGx1``
     - clock gate
     - none
     - 21
   * - all spare cells, grid and port groups
     -
     - 270 (1.31% of 20,649 standard cells)
     - 183 (1.76% of 10,420 standard cells)
   * - ``TIEHIx1`` and ``TIELOx1``
     - one of each in every region and port group
     - 70
     - 54

Each region has its own tie cells, whose nets are ``spare_rRcC_tie_high`` and
``spare_rRcC_tie_low`` (rows and columns count from the south-west corner).
NAND inputs are tied high and all other inputs low, the clock pins of the
flip-flops and clock gates included, so every gate input sits at its
non-controlling value where it has one and no clock reaches a spare. Outputs
are left open. The spare gates, clock gates, tie cells and tie nets are
dont_touch, so repair neither sizes, buffers nor removes them. The spare
flip-flops are not, because the tree builder stops on a dont_touch register.
They are no sinks of the tree and lie on no scan chain. Cells are named
``spare_rRcC_KIND_N`` (``spare_r2c3_nand2_1``, for example).

``make lpm_slice.spares`` and ``make kamsack_lpm.spares`` write the list of a
final layout, with each spare's name, cell, place, orientation, region and
state (free, tie or used), to ``reports/spares.txt`` in the layout's folder
(``build/flow/lpm_slice`` and ``build/flow/kamsack_lpm``), with the port
registers' counts. The list fails when the layout has no spare, when a free
spare's input is on a net that no tie cell drives, when a free spare's output
drives anything, or when a port register lacks its spares. ``make
LEVEL.spares-faults`` must see five planted faults refused. The hand-off set
holds both lists.

A metal-only fix takes spares near the logic that it changes and is a script
on the routed database (``6_final.odb``) that moves no cell, given to make as
``ECO=NAME`` (``flow/eco.mk``). Release 1.2's fix, the hit mask
(``flow/kamsack_lpm/eco_hit_mask.tcl`` at its commit 23ae13f), ran so:

#. Find the two registers whose D changes and the spare groups nearest them
   whose spares are still free, with every input on a tie net and the output
   open.
#. For each spare taken, clear dont_touch on it and, for the moment of the
   change, on its region's tie net, because the database refuses to disconnect
   a pin of either while it is set. Move its inputs from the tie net to their
   new nets, connect its output, and move the register's D to the new net.
#. Open an incremental global route (``global_route -start_incremental``),
   destroy the wires of every net whose pins changed, tie nets included
   (``odb::dbWire_destroy``), close it (``global_route -end_incremental``) and
   run ``detailed_route``.
#. Compare every instance's master, place, orientation and status with the
   database before the change, stop if any differs, and write the result as
   ``6_1_fill.odb`` with the base's SDC in a folder of its own
   (``build/flow/kamsack_lpm_NAME``). The flow's final report and GDS
   merge (``do-6_report``, ``do-gds``) then write it out as they wrote the
   base.

The hit mask took four spares of release 1.1's top, an inverter and a NOR2 in
each lane, from the two groups on the north edge nearest the result port
registers. Each lane's hit register took NOR2(INV(old D), the uncorrectable
flag's D), so the mask saw the same reset and lane swap-back as both flags.

.. list-table::
   :header-rows: 1

   * - lane
     - spare
     - cell
     - place (um)
     - distance to the hit register
   * - 0
     - ``spare_r2c4_inv_0``
     - ``INVx2``
     - 479.304, 417.150
     - 33.5 um
   * - 0
     - ``spare_r2c4_nor2_0``
     - ``NOR2x1``
     - 480.006, 416.880
     - 33.0 um
   * - 1
     - ``spare_r2c5_inv_0``
     - ``INVx2``
     - 585.198, 417.150
     - 57.8 um
   * - 1
     - ``spare_r2c5_nor2_0``
     - ``NOR2x1``
     - 586.386, 417.150
     - 59.0 um

Lane 1's spares stood 58 um from its register because the nearest group held
one NOR2, which lane 0 had taken. The lane groups of release 1.3 stand 0.9 to
1.9 um from the hit registers.

A spare taken keeps its name, so the instance list of the changed layout is
the base's. The spare list of the changed layout names the spares taken, from
the fix's report, and holds them to their new wiring instead of their tie-off
(the report is the third argument of the spare rules in ``flow/spares.mk``).

The fix has its own sign-off configuration with the same limits and a
``[frozen]`` table that keeps the ports, pins, outline, placement, base layers
and clock tree of the routed top, and its grid on M8 and M9. The fix may
change the layers from V1 up. A pin that changes net gets new V1 vias onto its
M1 shape, but the router draws no M1 wire, and each via's M1 pad lies inside
the cell's own M1 pin, so the M1 layer of the GDS does not change.
``make ECO=NAME kamsack_lpm.base-check`` holds the fix to that: the instance lists of
the two DEFs must be identical, and every GDS layer below V1, M1 and all front
end layers included, must give an empty XOR. It lists the layers that changed
with their area and the nets whose routing changed. Sign-off's ``[frozen]``
check counts a via on both of its metal layers, so M1 is not among the layers
that the table holds. A spare
flip-flop taken into use would get its clock from a leaf net of the tree, which
the ``clock_tree`` item counts, so it would be listed under ``except`` with its
reason, and it would stay off the scan chains unless the fix stitched it in.

The counts and places above are those of release 1.3. A change of the
floorplan or of the settings moves them, and the list of the new layout gives
them again.

Estimates and open items
------------------------

* The top is not signed off, because the drop check of the sign-off command
  stays open on two ``tool:`` rows, as above.
* Timing and power figures through an SRAM rest on the typical-only view of
  the macro, with a 10% derate on its timing, and are estimates.
* DRC ran on the windows that the command samples (58 of 288 in the slice,
  740 of 3,698 in the top), not on the whole layout.
* The L outline reaches a placement tool only where its technology has the
  ``OVERLAP`` layer, which the kit's technology LEF has commented out. In
  OpenROAD the layer can be created in the database before the abstract is
  read.
* The timing views are written at the functional clock periods. Shift timing
  across the block is in the flat timing reports and the shift-mode
  constraints.
