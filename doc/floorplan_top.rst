Top floorplan
=============

The top, ``kamsack_lpm``, is an L. Eight copies of the hardened slice sit in two
rows that face each other across a spine of top logic, the lower row in the leg
and the upper row in the bar. The lower-right notch belongs to the ingress
parser. Our flow needs a rectangle. The die is therefore the 2:1 bounding box,
and the notch is blocked on all layers, with no row, cell, wire or strap of
ours in it.
The scripts are in ``flow/kamsack_lpm``, and the constraints are
``constraints/kamsack_lpm.sdc``.

Outline
-------

The slice sets the outline. Its outline is 155.952 x 174.96 um, and the sizes
below are derived from it in the flow, so they follow the slice when it
changes.

* Five slices and four channels span the width, with an end margin at each
  end: W = 5 x 155.952 + 4 x 10.8 + 2 x 15.12 = 853.2 um.
* The bounding box is 2:1, so H = 426.6 um.
* The notch takes 40% of the width and 45% of the height, x from 511.92 um and
  y below 191.97 um. Both figures fall on the site and row grid.
* The channels are 10.8 um (25 slice placement steps of 0.432 um), within the
  12 um allowed. The end margins of 15.12 um hold the corner hop at the west and
  the wires from the hop outputs of ``u_slice7`` at the east. The margins
  along the north and south edges are 10.8 um.
* The leg holds the lower row. Its east slice ends at 504.79 um, 7.1 um short
  of the notch, and its top at 185.76 um, 6.2 um under the top edge of the
  notch.
* The spine runs from y 185.76 to 240.84 um, 55.1 um tall, of which 48.9 um
  lie above the notch.

The core is the die less 1.08 um on each side. Rows stop ten sites short of
the notch and start one row above it, so that no rail touches the blockage.

Slices
------

Every slice faces the spine with its R0 north edge, so its hop pins and clock
pin are on the side nearest the spine. The slices are flipped and not rotated.
As the slice floorplan note requires, a copy flipped in x has its left edge
0.216 um past the 0.432 um grid and a copy flipped in y its bottom edge 1.08 um
past the 2.16 um grid, so the lower row sits 0.216 um east of the upper one.

.. list-table::
   :header-rows: 1

   * - instance
     - row, column from west
     - orientation
     - data
     - lower-left corner (um)
   * - ``u_slice0``
     - lower, 3
     - MY
     - westward
     - 348.840, 10.800
   * - ``u_slice1``
     - lower, 2
     - MY
     - westward
     - 182.088, 10.800
   * - ``u_slice2``
     - lower, 1
     - MY
     - westward
     - 15.336, 10.800
   * - ``u_slice3``
     - upper, 1
     - MX
     - eastward
     - 15.120, 240.840
   * - ``u_slice4``
     - upper, 2
     - MX
     - eastward
     - 181.872, 240.840
   * - ``u_slice5``
     - upper, 3
     - MX
     - eastward
     - 348.624, 240.840
   * - ``u_slice6``
     - upper, 4
     - MX
     - eastward
     - 515.376, 240.840
   * - ``u_slice7``
     - upper, 5
     - MX
     - eastward
     - 682.128, 240.840

Neighbours in a row abut across a 10.8 um channel, pin facing pin. The chain
turns the corner at the west end, from the west edge of ``u_slice2`` across the
spine to the west edge of ``u_slice3``. Its outermost bit runs about 250 um, on
M6 and M7 over the west margin and the slices' west ends. Its repeaters go into
the west end of the spine (see Spine).

Spine
-----

The spine is left to placement, which follows the pins and the slice edges.
The result registers alone are placed by script. After global placement each
result register, with the buffers between it and its pin, is moved right behind
the pin in the north margin. From east to west the placed top holds:

* the key port registers and the ingress along the notch's top edge, right
  behind the key pins
* the launch registers around the spine's corner above ``u_slice0`` and in the
  7.1 um strip between ``u_slice0`` and the notch, beside the slice's hop
  inputs
* the egress capture registers between ``u_slice7`` and the result registers
  (x 575 to 680 um), which splits the way from the last slice to the result
  pins
* the result registers in the north margin above the channel between
  ``u_slice5`` and ``u_slice6``
* the write FIFO, the AHB-Lite slave, the counter handshake and the error
  counters together at x 330 to 375 um, west of the ingress.

This differs from the original floorplan in two places. The egress capture is no longer
beside the east edge of ``u_slice7``, because the result port moved west, and
the AHB-Lite slave and the FIFO's write side sit in the middle of the spine
rather than at its west end. We tried exclusive fences for the fabric side at
the west end and for the FIFO storage beside the ingress. Timing held, but a
trial clock tree on that placement needed 16 levels instead of 6, and its
latest register came at 486 ps instead of 280 ps (run record "Spine fences of
the top"). The fences were dropped. The AHB paths keep over 150 ps of slack at
their 2 ns period, and the middle of the spine carries no other logic.

The west end of the spine is kept free for the corner hop's repeaters by a soft
blockage from the core edge to x 63.12 um. The channels between neighbours
have no rows, so that no cell lands between facing hop pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - place
   * - ``lookup_clk``, ``lookup_rst_n``, keys
     - south-facing edge above the notch
     - M5
     - x 513.9 to 849.2 um, 1.15 um apart, clock first at the west end
   * - results
     - north
     - M7
     - x 487.2 to 532.7 um, 0.64 um apart, centred on the channel between
       ``u_slice5`` and ``u_slice6``
   * - AHB-Lite, ``fabric_clk``, ``fabric_rst_n``, scan
     - west
     - M4
     - y 187.1 to 239.4 um, 0.48 um apart, centred on the spine

The key lanes are interleaved bit by bit (``key0_addr[127]``,
``key1_addr[127]``, and so on), which keeps the ingress lane swap short. The key
pins stand 96 nm above the notch's edge, clear of its blockage by the M5
wide-metal spacing. Every pin is centred on the nearest track of its layer, so
the spacings above vary by up to half a track. Off the tracks, the detailed
router could reach a pin only against the layer's direction (see the run
record "Clock tree and routing of the top").

Power grid
----------

The top grid is on M8 and M9, and the slice grid ends in M5 straps 0.12 um
wide, a pair every 5.4 um.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of a pair (um)
   * - M1, M2
     - rails of the top's rows
     - 0.018
     - 0.54
   * - M5
     - straps in the top's own area, joining the rails to M8
     - 0.12
     - 5.4
   * - M8
     - horizontal straps over everything but the notch
     - 2.0
     - 8.0
   * - M9
     - vertical straps, the supply pins
     - 2.0
     - 8.0

M8 joins the M5 straps of the slices wherever it crosses one of the same net, through
stacked vias. M6 and M7 carry no strap, so the corner hop and the other top
wires have them to themselves apart from those via stacks. The cut pitch of the
stacks is set for the V6 and V8 spacing rules, and each stack keeps to six rows
of cuts, because the deck allows M6 no wider than 640 nm across its direction.
Straps are cut at the notch's blockage.

The M9 straps of VSS are centred at x = 2.08 + 8 k um and those of VDD at
x = 6.08 + 8 k um. The bumps are on a 40 um grid, at x = 20 + 40 i and
y = 20 + 40 j um. A bump is VDD when i + j is even and VSS when it is odd, so
bumps of one net are 56.6 um apart on the diagonal. Bumps whose 16 um pad would
reach the core edge or the notch are left out, which leaves 85 bumps of each
net. Each bump feeds the M9 straps of its net where they pass under its pad, two
straps at the 8 um pitch, so a bump at (20, 20) feeds VDD at x 14.08 and
22.08 um. The top grid must hold the static drop to 2%, its share of the 3%
budget.

Sign-off computes the drop with the bumps as its sources. ``make
kamsack_lpm.bumps`` derives them from the placed DEF by the rule above, as three
points 6 um apart along each strap under a pad, and writes them to
``signoff/kamsack_lpm.bumps.toml``, which the sign-off configuration includes.
It fails when the rule gives other than 85 bumps of a net or a bump with no
strap of its net under it. The platform gives M8 and M9 no resistance, so the
final report sets them to the values of the extraction rules before its grid
analysis.

The 3% of static drop per rail is shared as 2% for the top and 1% for the
slice. The slice share is the drop measured by the slice sign-off run, with
its M5 straps fed along their whole length. The top share runs from the bumps
to the M4 to M5 vias of the slices and includes the M8 and M9 mesh, the via
stacks and the M5 straps of the slices.

The drop check of the sign-off command reads about 5.1% on VDD and 4.7% on
VSS at the slices.
Its solver draws a hardened block's current at one point of each pin shape,
the middle of each M5 strap, and 4 um of 0.12 um M5 lie between that point and
the nearest via stack, which is most of the drop. The slice itself draws its
current at its M4 to M5 vias all along the straps. The run record "Static drop
at the top" reads this from the current files of the check. The two rows
stay in the pending list with a reason that starts with ``tool:``.

``make kamsack_lpm.ir-share`` stands in for the top share. It runs the same
grid analysis on the final layout with the bumps as sources, draws the current
of each slice at its via points, scaled to 62.5 mW (62.3 mW measured in the
release 1.0 run), and the top's cells at their measured power, with M8 and M9 at the check's 0.401 ohm a
square. With the slices drawn as the sign-off check draws them, it reproduces the
sign-off figures within 0.01 points. ``make kamsack_lpm.ir-share-fault`` gives it the
slices at seven times their power, and each strap's current at its midpoint,
which it must refuse. ``make kamsack_lpm.ir-share-spec`` runs the same check
with each slice's SRAMs at the specification's 2.5 mW a macro in place of
their Liberty power (``DROP_SRAM_MW``). The README has the figures of both.

Clock
-----

The ``lookup_clk`` pin is at the west end of the key edge (x 513.9 um). This
is close to the middle of the slices' clock pins, which lie along the spine at
the centres of the slices' north edges from x 93 to 760 um. The farthest, on
``u_slice2`` and ``u_slice3``, are 430 and 470 um away.

The tree is first built as one, from SLVT buffers (BUFx16f at the root, BUFx12f
to BUFx4f below) within a skew limit of 25 ps, with its wires priced at M5. It
then gets two sides, both fed from the clock port
(``flow/kamsack_lpm/clock_branches.tcl``, with its settings in
``flow/kamsack_lpm/config.mk``):

* The top's registers hang on a trunk that is built again with the same cells
  and no skew limit, with the slice clock pins taken off the net and the gated
  subtrees standing.
* The eight slice clock pins get a branch of their own from a BUFx16f at the
  clock port. The farthest pins are 470 um away, so the branch takes the
  strongest buffers (BUFx24, BUFx16f and BUFx12f) with up to 150 um between
  them, and it is bounded to 10 ps of skew. Without the bound the tree builder
  skews the slices along the chain in favour of the hop paths, which the hop
  budgets do not allow, since they count from the mean arrival.

Delay cells then go in one at a time in front of whichever side is early, until
the key and result port registers' mean arrival lies within 15 ps of each slice
copy's mean, at SS and at FF together, with no lead, on estimates from the
extraction rules. A copy's mean is the arrival at its clock pin plus the mean
register arrival that the slice view reports at the slew that pin sees: the
views' clock reports (``lpm_slice_CORNER_clock.txt``) give it at five pin slews
at each corner. The trunk's delay cells are BUFx24, which slow least from FF to
SS, and a copy that comes early has its leaves trimmed. In release 1.5 the
balance ended with four delay cells, three of them sized down to BUFx16f and
one to BUFx12f, and an estimated worst gap of 12.3 ps (port registers 397.4 ps against copies 385.2 to
391.6 ps at SS, 257.5 ps against 261.3 to 269.0 ps at FF). Flat timing of the
routed layouts then read the top's lookup registers at 400.5, 310.8 and
263.6 ps at SS, TT and FF, and the copies' means at 387.4 to 395.7, 305.7 to
313.7 and 263.0 to 271.6 ps, within 13.1, 5.1 and 8.0 ps (run record of
release 1.5). In release 1.4 the same balance left 15.3 ps to ``u_slice7`` at
FF. Before release
1.4 the balance aimed the slices 15 ps ahead at SS alone, from the view's clock
report at 0 ps of slew, which left the top's registers 20 to 33 ps after the
slices at SS in release 1.3. Every hop is timed between registers clocked
nearly alike, the hops into ``u_slice0`` and out of ``u_slice7`` included.

Each slice output that runs over 30 um across the top (the corner hop out of
``u_slice2`` and ``u_slice7``'s outputs to the egress, 484 nets) gets a BUFx4
just outside the slice edge after global placement, kept from the repairs'
buffer removal, so that every copy's outputs see the light load their 1.3 GHz
budget takes (``flow/kamsack_lpm/global_place.tcl``).

After the routed hold rounds (below) the top is timed flat at FF in both
modes, and a slice output that falls short of the slice's 40 ps output hold
budget, read at its launching register's early arrival, gets a heavier buffer
as its top load (``flow/kamsack_lpm/eco_hop_hold.tcl``). The slice's own hold
repair assumed 1 fF on each hop output, and an output whose buffer stands next
to its pin can see less. The stage swaps the buffer for the smallest one of the
same threshold voltage that slows the pin, in the slice's fast view, by the
shortfall and 1 ps more. The new buffer is legalized with every other cell
locked, its two nets are routed again, and the layout is timed flat again.
In release 1.6 the stage resized one buffer. The load of
``u_slice2/out_best0[7]`` was a BUFx2 one micron from the pin, 0.9 fF with its
wire, and became a BUFx12f, 2.8 to 3.3 fF with its wire, which took the output from 0.4 ps short
of the budget to 0.8 ps inside it.

The repairs after placement, after the tree and on global routes fix setup
only, with 10 ps of margin and hold released (see the slice floorplan note, Hold
repair). Hold is repaired after detailed routing alone, to 5 ps, in the same
rounds as the slice's: on global routes, 54 of the 94 chains that a trial put
on the hop into ``u_slice0`` went to ends that the routed wires met by 5 ps or
more. In release 1.3 the first round repaired 184 endpoints with 431 buffers,
the second two endpoints with one, and the third found none. The key inputs keep
6 ps of extra hold in the flow's constraints (30 ps before release 1.4), the
figure that flat timing needed at SS once the balance held at both corners. In
release 1.5's run the hold buffer report counts 316 hold buffers at the top
(313 in release 1.4, 432 in release 1.3, 913 in release 1.2, 2,196 in release
1.0): 291 on the key inputs and 25 on the hop into ``u_slice0``, and one chain
would keep 5 ps without its buffers. Release 1.2's repair after the tree, run
for setup, padded the 229 key registers that missed hold with 575 buffers, and
its repair after placement put 84 delay cells that the flow's cell list bars on
the key inputs, because that stage read no cell list. It now reads it.

Every register on a port path, the result registers included, must lie within
the sign-off limit of the mean arrival at the top registers, 5% of the period or
30 ps, whichever is more (41.7 ps for ``lookup_clk`` and 100 ps for
``fabric_clk``), and the result registers within 30 ps of their mean.
``make kamsack_lpm.port-skew`` measures both on the final layout with its
SPEF, at SS and FF, and ``make kamsack_lpm.port-skew-faults`` gives it two
layouts with a clocking fault (a key port register clocked straight from the
clock pin, a result register behind eight more buffers), which it must refuse.

Both the key and the result budgets count from the mean clock arrival at our
registers, as the locked sign-off limits count them, which assumes that the
parser and the next stage are clocked at our insertion delay. The result
registers therefore stay on the balanced tree. Counted from the clock pin, the
results would have 833 - 25 - 415 = 393 ps for the clock, the flop and the
output path, and the clock of the result registers alone takes 393 to 401 ps of
that at SS. The run record "Clock tree and routing of the top" has the trial
with an early branch for the result registers, which met that reading but broke
hold at the result outputs against the mean.

The fabric clock has a separate tree with the same buffers.

The figures below are from release 1.1 (``make clock-depth``), on the slice
hand-off views, with extracted parasitics, and take the clock of each register
midway between its early and late arrival. The slice clock pins and registers
are read in flat timing.

.. list-table::
   :header-rows: 1

   * - registers
     - SS (ps)
     - FF (ps)
   * - the top's, ``lookup_clk``, mean
     - 403.6
     - 254.2
   * - key port registers
     - 395.5 to 420.7
     - 248.5 to 264.0
   * - result registers
     - 392.9 to 400.6
     - 251.1 to 259.2
   * - slice clock pins
     - 166.8 to 174.3
     - 115.1 to 124.4
   * - the slices', mean of each copy
     - 368.9 to 378.1
     - 248.2 to 256.5
   * - the top's, ``fabric_clk``, mean
     - 206.6
     - 146.4

The top's mean came at 469.6 ps at SS in release 1.0, when one tree served both
the slices and the registers. At SS the slices' mean now comes 25.5 to 34.7 ps
ahead of the top's, and at FF between 6.0 ps ahead and 2.3 ps behind it. The hops
have room for that, as the hop table of the flat timing shows.

Ports
-----

Drivers and loads at the top's ports, for sign-off and the flow alike:

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - load
   * - every input, clocks included
     - ``BUFx4_ASAP7_75t_R``
     -
   * - every output
     -
     - 4 fF

The load is a receiving buffer and about 20 um of wire.

Scan
----

Chains 0 to 7 pass through the slices and are wired in the RTL. The top
flops become scan flops after the floorplan and are stitched after global
placement: chain 8 through the lookup-domain flops and chain 9 through the
fabric-domain flops, each in bands of eight rows from the top down. A chain of
odd length ends in an inverter, so no chain inverts from ``scan_in`` to
``scan_out``, and no chain ends on a synchronizer's first stage. Every
``scan_out`` passes an AND gate with ``test_mode`` in front of its port buffer,
so that the outputs stay low in functional mode as the interface note says. The
RTL's clock gates take ``scan_en`` as their test enable.

Once the clock tree stands, chains 8 and 9 are ordered again by clock gate and
leaf net, as the slice chains are (see the slice floorplan note, Scan). In
release 1.1 chain 8 crosses 74 leaf nets, 9 of them between clock gates, and
chain 9 crosses 11. The top then has 10 hold buffers on scan links, against
1,120 in release 1.0.

Each slice holds its scan outputs low outside shift mode, and its timing
views, written in the functional mode, give ``scan_out`` no arc. The top's layout
check therefore counts the scan inputs of ``u_slice1`` to ``u_slice7`` (and in
shift mode the top's ``scan_out[7:0]``) as endpoints fed only by block outputs
without arcs rather than as unconstrained, and the hops of chains 0 to 7
between slices are timed by flat timing alone.

Placement
---------

The flow runs through detailed placement and writes a database and a DEF after
floorplan and after placement. The figures below are at SS, with scan flops,
clock gates, 5% OCV and the uncertainty in, with ideal clocks and estimated
wires. The slice abstract was not ready. We placed the top first on a stand-in
of the slice's outline and pin sides that gives each side of a hop its budget
of 250 ps, then on an SS view written from the placed slice (run record "Top
placement on views of the placed slice"). Both are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in slice
     - view of the placed slice
   * - top cells (taps aside)
     - 8,103, 1,220 um2
     - 8,827, 1,312 um2
   * - tap and end cells
     - 10,018, 292 um2
     - 10,018, 292 um2
   * - utilization (cells, taps and slices over the core)
     - 60.8%
     - 60.9%
   * - worst setup slack, functional mode
     - +15.8 ps, a result output
     - +17.7 ps, a result output (125.6 ps of its 143 ps)
   * - worst setup slack between the top's registers
     - +60.4 ps, FIFO storage to FIFO head
     - +111.8 ps, key port to launch register
   * - worst hop
     - +69.2 ps, corner into ``u_slice3``
     - +202.5 ps, out of ``u_slice7``
   * - worst key input
     - +85.5 ps
     - +131.4 ps
   * - worst setup slack, shift mode
     - +266 ps
     - +228 ps
   * - worst hold slack, ideal clocks
     - +27.8 ps
     - +26.7 ps

Placement now repairs at SS and FF together, as every later stage does, with
each corner's view of the slice.

The picture of the placed top is written by ``make kamsack_lpm.image``.

After global placement a set of tied-off spare cells goes into each region of a
grid of 8 columns by 3 rows over the core (``flow/spare_cells.tcl``), at the
free spot nearest the region's centre that lies on rows and is clear of the
slices, the blockages and the notch. The channels between slices have no rows,
and the soft blockage at the west end of the spine keeps the sets off the
repeater sites. Sets stand along the spine, along the north edge above the
upper row, along the south edge below the lower row, in the end margins and
beside the notch. The three regions over the notch have no free spot and hold
none. The integration note gives the set and how a metal-only fix uses it.

Routing
-------

Signals and clocks of the top run on M2 to M7, clocks from M4, and the grid
alone uses M8 and M9. The slices are closed on M1 to M5, so every top wire over
a slice runs on M6 or M7, and the corner hop crosses the spine at its west end
with its repeaters in the spine's west part, which placement keeps free of other
logic. Global routing is a separate stage (``make kamsack_lpm.grt``) that
fails on any overflow left, and repair after it works on routed parasitics. The
detailed router, filler cells and the final report with extraction follow
(``make kamsack_lpm.route``), and ``make kamsack_lpm.final`` writes the GDS, in
which KLayout merges the slice GDS into the eight slice instances.

.. figure:: kamsack_lpm_routed.png
   :width: 100%

   The routed top, drawn by ``make kamsack_lpm.route-image``: the slices as their
   abstracts, the spine's cells and the signal wires, with the corner hop at the
   west end and the key edge above the notch.

Timing across both levels
-------------------------

``make kamsack_lpm.flat-timing`` links the final netlists of both levels, reads
the top's SPEF and the slice's SPEF once for each of the eight instances, and
reads the top's constraints. It times setup and hold at SS and FF, in the
functional and shift modes, each in a separate session, and fails when any
path misses or a loaded driver has no parasitics. The SRAMs keep the slice's
derate of 10% for their typical view.

It also holds every hop to the slice's port budgets. ``make
kamsack_lpm.budgets`` reads them from the slice's constraints in each mode, one
set for each port group (the slice takes at most 250 ps from the mean clock
arrival at its registers to an output pin or from an input pin to a register,
and at least 40 ps for hold, in both modes). For every slice port the check
takes the worst path through it and works out how much of the budget the part
inside the slice leaves, reading the launching register's clock at its mean
arrival, from which the budgets count. A hop must meet flat timing whenever
both of its ports meet their budgets, and ``hops.txt`` lists every hop at every
instance with its flat slack and both budget margins. ``make
kamsack_lpm.flat-timing-faults`` must refuse a top SPEF in which one wire of
the corner hop has a hundred times its resistance, as a hop within its budgets
that fails flat, and one in which the clock wire into ``u_slice5`` is slow, as a
hold miss at the hop from ``u_slice4``.

Hand-off views
--------------

``make kamsack_lpm.views`` writes the GDS with the eight slice instances, the
netlist, the SPEF and the constraints of the top to
``build/flow/kamsack_lpm/views``.
