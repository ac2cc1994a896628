Integration
===========

Kamsack-LPM is handed to chip integration as one hardened block,
``kamsack_lpm``, an L whose lower-right notch belongs to the ingress parser.
Inside it are eight instances of the hardened slice ``lpm_slice``, already
placed, routed and merged into the top's GDS. The integrator places the top,
feeds its M9 supply straps from the bumps, clocks it as this note says and
connects its ports. The ports and registers are in the interface note, and the
floorplans in the slice and top floorplan notes.

The figures below are from the release run (run record "Release 1.0 sign-off
run"). A figure whose path passes through an SRAM rests on the typical-only
timing view of the macro with a 10% derate and is an estimate.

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

A placement tool sees the L only where its technology LEF defines the
``OVERLAP`` layer, and the kit's technology LEF has that layer commented out.
We tried both with OpenROAD on the release run's abstract, with the block at
the origin and one inverter in a row in the notch (run record "Release 1.0
sign-off run", Outline probe). With the kit's technology LEF, OpenROAD warns
(ODB-0176), drops the polygon, and its detailed placer refuses the inverter
(DPL-0036). With the layer restored in a copy of the technology LEF, the
inverter is placed in the notch and the placement check passes. We did not try
a router on the notch. ``make handoff`` checks that no GDS shape or label and no LEF pin
or obstruction of ours lies in the notch and that both boundaries are the L,
and ``make handoff.notch-faults`` must see five planted faults refused.

The eight slices inside are placed as the top floorplan note gives, the lower
row mirrored about the y axis (MY) and the upper row about the x axis (MX).

Clocks
------

``lookup_clk`` (1.2 GHz) and ``fabric_clk`` (500 MHz) are asynchronous. In
shift mode both run at 100 MHz with ``scan_en`` and ``test_mode`` high.

The port budgets of the specification (keys 330 ps in, results 415 ps out,
AHB-Lite 1.0 ns) count from the mean clock arrival at our port registers, not
from the clock pins. The top registers are balanced against the slice trees,
and the lookup clock reaches them well after the pin:

.. list-table::
   :header-rows: 1

   * - registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - the top's ``lookup_clk`` port registers, mean
     - 473
     - 364
     - 305
   * - the top's ``fabric_clk`` port registers, mean
     - 220
     - 178
     - 157
   * - the slices' registers, mean of each copy (flat)
     - 443 to 457
     - 331 to 341
     - 269 to 277

The port-register figures are sign-off's, and the slices' come from the flat
clock depth report (``make clock-depth``), both in the release run.

The parser's key registers, the next-hop stage's result registers and the
fabric's AHB-Lite registers must therefore be clocked at our insertion delay
at each corner, which the chip's clock tree balances by taking the figures
above as the block's clock latency. Counted from the pin instead, the results
could not meet 415 ps with slices about 285 ps deep, and the design review
(case R14) records the trial that showed it. Our port registers lie within
5% of the period of that mean at SS and FF (``make kamsack_lpm.port-skew``).

The lookup clock passes about 14 levels of buffers in the top. At SS it
reaches the slices' clock pins after 162 to 177 ps (three buffers, a 26 to
36 ps branch and about 53 ps of wire), and the tree in each slice adds 284 ps
(6.9 buffer levels, 229 ps, one clock gate, 25 ps, and 30 ps of wire), so the
slice registers sit at 443 to 457 ps. The top balances its registers against
them with about 354 ps of buffers. Roughly 300 ps of the top tree is there
only to wait for the slices. The SRAM clock pins inside a slice come 54 ps
ahead of its registers at SS, for the SRAMs' 50 ps of input hold.

A shallower slice tree would cut the insertion delay at every corner. The run
record "Clock insertion delay and hold buffers" estimates 70 to 100 ps at SS
from a tree that splits four to eight ways per level near its root, which we
have not built.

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
budgets at every instance. In the release run no hop path within its budgets
failed flat, and the worst hops were:

.. list-table::
   :header-rows: 1

   * - hop
     - setup at SS
     - hold at SS
     - hold at FF
   * - top to ``u_slice0``
     - +219.9 ps
     - +112.6 ps
     - +58.6 ps
   * - between neighbours in a row (worst)
     - +375.3 ps
     - +86.3 ps
     - +32.1 ps
   * - ``u_slice2`` to ``u_slice3`` (the corner)
     - +114.6 ps
     - +150.6 ps
     - +69.2 ps
   * - ``u_slice7`` to top
     - +107.6 ps
     - +253.1 ps
     - +115.6 ps

At FF, 82 hop paths fall up to 6.8 ps short of the 40 ps output hold budget
when the launching register's clock is read at its early arrival, as flat
timing reads it. Read at the mean arrival, from which the budgets count, every
instance keeps at least 12.8 ps inside the budget, and flat hold passes. The
full table, per instance and mode, is ``flat_timing/hops.txt``.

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

In the workload run of the testbench at TT the block draws 506 mW. Each slice
draws 62.3 mW, as measured by the slice sign-off (mostly its 16 SRAMs at 1.345 pJ a
clock edge from their Liberty view), and the top cells draw 6.4 mW. That is
about 0.72 A on each rail at 0.7 V. The SRAM figures are estimates, because the
macro's power view is its typical one.

The specification allows 3% of static drop per rail, and we share it as 2%
for the top and 1% for the slice. The slice share is the drop measured by the
slice sign-off run, with its M5 straps fed along their whole length. The top
share runs from the bumps to the M4 to M5 vias of the slices and includes the
M8 and M9 mesh, the via stacks and the M5 straps of the slices.

.. list-table::
   :header-rows: 1

   * - rail
     - top share, worst slice point
     - slice drop
     - sum
     - top cells
   * - VDD
     - 1.60%
     - 0.21%
     - 1.82%
     - 0.93%
   * - VSS
     - 1.48%
     - 0.21%
     - 1.69%
     - 0.76%

The top's share is ``make kamsack_lpm.ir-share``, which draws each slice's
current at its M4 to M5 vias and the top cells at their measured power. The
slice figure is from the slice sign-off. Both are from the release run.

The sum adds the worst point of each level, which need not lie in the same
place, so it bounds the drop at any cell of a slice. The drop check of the
sign-off command at the top reads about 5.1% on VDD and 4.7% on VSS at the slices, because its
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

Estimates and open items
------------------------

* The top is not signed off, because the drop check of the sign-off command
  stays open on two ``tool:`` rows, as above.
* Timing and power figures through an SRAM rest on the typical-only view of
  the macro, with a 10% derate on its timing, and are estimates.
* DRC ran on the windows that the command samples (58 of 288 in the slice,
  740 of 3,698 in the top), not on the whole layout.
* The L outline reaches a placement tool only where its technology LEF has the
  ``OVERLAP`` layer, which the kit's has commented out.
* The timing views are written at the functional clock periods. Shift timing
  across the block is in the flat timing reports and the shift-mode
  constraints.
