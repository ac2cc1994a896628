Slice floorplan
===============

The slice, ``lpm_slice``, is a rectangle of 155.952 x 174.96 um in R0, with its
16 SRAMs in two rows and its logic in three horizontal bands around them. Data
enter on the west edge and leave on the east edge, and every hop pin lies in the
upper part of the slice, which faces the spine at the top. The scripts are in
``flow/lpm_slice`` and ``flow``, and the constraints in
``constraints/lpm_slice.sdc``. The top places every copy by this outline and pin
table, so both stay fixed from here on.

Outline
-------

The outline follows from 53% utilization, counted as sign-off counts it: cells,
taps and macros over the core, which is the whole die.

* Macros: 16 x 16.72 x 42.0 um = 11,236 um2.
* Cells at the first synthesis: 16,495 cells besides the SRAMs, in 2,366 um2,
  of which 6,177 are flip-flops. The scan swap adds 0.073 um2 to each
  flip-flop, about 450 um2, and taps, port buffers and placement repair bring
  cells and taps to 3,244 um2.
* Core: (11,236 + 3,244) / 0.53 = 27,321 um2, which the outline below meets with
  27,285 um2.

The width is set by the SRAM rows, eight macros flush with the west and east
edges and four channels: 8 x 16.72 + 4 x 5.548 = 155.952 um, which is
361 x 0.432 um. The height is 81 x 2.16 um = 174.96 um, 1.122 times the width,
which fits the leg of the top's L. With these multiples every flipped copy lands
on sites, rows and the M3 to M5 tracks. A copy flipped in x (MY) needs its left
edge at 0.216 um past a multiple of 0.432 um, and a copy flipped in y (MX) its
bottom edge at 1.08 um past a multiple of 2.16 um, for its pins to fall on the
top's tracks.

The placed slice measures 53.6% by the floorplan check.

.. figure:: lpm_slice_placed.png
   :width: 60%

   The placed slice in R0, drawn by ``make lpm_slice.image``: SRAM rows in green,
   cells in grey, the port register strips darker at the west and east edges.

SRAM rows
---------

Each level keeps two banks per lane, and the two banks of one level and lane form
a mirrored pair whose pins face a shared channel. Level 0 is at the west end and
level 3 at the east end. Lane 0 is the upper row and lane 1 the lower row.

A bank has its 64 read-data pins on the lower 18 um of its pin edge (in R0) and
its 75 write-data, address and control pins on the upper 23 um. The upper row is
in R0 and MY, so its read data face down, and the lower row is in MX and R180, so
its read data face up. Read data therefore leave every channel toward the middle
band, and address and write data toward the outer band beside their row.

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - bank 0 (west of its channel)
     - bank 1 (east of its channel)
   * - lane 0
     - 116.64 to 158.64
     - MY
     - R0
   * - lane 1
     - 16.2 to 58.2
     - R180
     - MX

The pair of level L starts at x = 38.988 L um, bank 0 spans 16.72 um from there,
the channel 5.548 um, and bank 1 the next 16.72 um. Neighbouring pairs abut back
to back. A flipped row starts 1.08 um past a multiple of 2.16 um, so that its
pins land on M4 tracks.

This leaves three bands of logic:

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - contents
   * - north
     - 158.64 to 174.96
     - lane 0 address and write logic, hop pins
   * - middle
     - 58.2 to 116.64
     - read logic of both lanes, hop pins in its upper half
   * - south
     - 0 to 16.2
     - lane 1 address and write logic

Channels and keep-outs
----------------------

A channel is 5.548 um wide and 42 um long, with 154 M3 tracks and 115 M5 tracks.
It carries only the wires of the two banks' pins. No net can leave it sideways,
because M1 to M4 are blocked over the SRAMs (their own obstructions) and the
slice has no M6.

* Each channel is under a hard placement blockage, and the rows are cut across it
  (a halo of 2.808 um on each side of a macro). Rows there would be too short for
  taps.
* The rows are also cut 2.16 um above and below each SRAM row, which keeps cells
  off the macro edges and leaves the channel mouths free for the wires that fan
  out of them.

With the read data leaving through one mouth and the address and write data
through the other, the plan puts at most about 150 nets across any level of a
channel, 56% of its tracks. A trial global route of the placed slice
(``make lpm_slice.channels``) reads 57% to 76% per layer instead, because the
write word of each level is one register set for both lanes. Part of it sits in
the middle band, so write data also enter the channels through the middle mouth,
past the read data. The run record
"First placement of the slice" has the figures.

Pins
----

Hop inputs are on the west edge and hop outputs on the east edge, on M4, every
second track (0.096 um), in the same order and at the same heights. The list
fills the north band from the top, skips the upper SRAM row, and goes on down the
upper half of the middle band. The scan inputs follow the hop inputs, and each
scan output sits at the height of its scan input. Within a bus the most
significant bit is the highest.

.. list-table::
   :header-rows: 1

   * - port (``in_`` west, ``out_`` east)
     - first y (um)
     - last y (um)
   * - ``rst_n``
     - 174.492
     - 174.492
   * - ``valid[1:0]``
     - 174.396
     - 174.300
   * - ``swap``
     - 174.204
     - 174.204
   * - ``write_lane[1:0]``
     - 174.108
     - 174.012
   * - ``write_level[4:0]``
     - 173.916
     - 173.532
   * - ``write_node[9:0]``
     - 173.436
     - 172.572
   * - ``write_word[63:0]``
     - 172.476
     - 166.428
   * - ``node0[9:0]``
     - 166.332
     - 165.468
   * - ``net0[3:0]``
     - 165.372
     - 165.084
   * - ``live[0]``
     - 164.988
     - 164.988
   * - ``best0[19:0]``
     - 164.892
     - 163.068
   * - ``hit[0]``
     - 162.972
     - 162.972
   * - ``corrected[0]``
     - 162.876
     - 162.876
   * - ``uncorrectable[0]``
     - 162.780
     - 162.780
   * - ``tag0[11:0]``
     - 162.684
     - 161.628
   * - ``key0[127:103]``
     - 161.532
     - 159.228
   * - ``key0[102:0]``
     - 116.172
     - 106.380
   * - ``node1[9:0]``
     - 106.284
     - 105.420
   * - ``net1[3:0]``
     - 105.324
     - 105.036
   * - ``live[1]``
     - 104.940
     - 104.940
   * - ``best1[19:0]``
     - 104.844
     - 103.020
   * - ``hit[1]``
     - 102.924
     - 102.924
   * - ``corrected[1]``
     - 102.828
     - 102.828
   * - ``uncorrectable[1]``
     - 102.732
     - 102.732
   * - ``tag1[11:0]``
     - 102.636
     - 101.580
   * - ``key1[127:0]``
     - 101.484
     - 89.292
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 89.196
     - 88.524

``lookup_clk`` and ``scan_en`` are on M5 at the north edge, at x = 77.964 um
(the centre track) and 78.444 um.

Port registers
--------------

The capture registers (those whose D comes straight from an ``in_`` port) sit in
a strip from 2.16 to 10.8 um off the west edge, over the heights of the pins, and
the launch registers (those that drive an ``out_`` port, directly or through one
inverter) in the same strip at the east edge. Each strip is a placement region.
The first 2.16 um at the edge stay outside it for the port buffers, which join no
region, so that a hop input passes pin, buffer and register in that order.

Hop budgets
-----------

A hop is one register-to-register path of 833 ps, less 25 ps of setup
uncertainty. Each slice takes 250 ps of it, counted from the mean clock arrival
at its registers, and the rest, 333 ps less the 5% OCV on it, is the top wire.
The slice constraints therefore give every hop input and output a maximum delay
of 833.3 - 25 - 250 = 558.3 ps outside the slice. For hold, each slice promises
40 ps at its output (a minimum output delay of -30 ps, with the 10 ps of hold
uncertainty) and assumes 40 ps at its input, and the top spends that margin on the
skew between slices. The same budgets hold in shift mode.

Flat timing reads a hop output more strictly than the slice's own check: from the
launching register's early (or late) clock arrival against the copy's mean, with
no common clock path credited back, the top's branch derated too, and at the
output's driver. The flow's mode of the constraints therefore holds the hop
outputs to the mean itself, at the fast corner for hold into 1 fF with 12 ps
more and at the slow corner for setup with 11 ps more, so that the repairs see
the outputs as flat timing does. Sign-off's modes keep the budgets above.

Power grid
----------

The grid ends on M5.

* M1 and M2 rails follow the rows.
* VDD and VSS straps on M5, 0.12 um wide with 0.072 um between them, repeat every
  5.4 um from x = 1.2 um and run the full height, over the SRAMs too. They are the
  slice's only supply pins. The top joins them from M6.
* Each SRAM has its supply pins as M4 bars across the whole macro, one of each
  net every 0.768 um. Every strap that crosses a bar joins it with a V4 via.

The slice's share of the static IR drop is 1%, or 7 mV at the typical 0.7 V.
The grids are sized for 3.4 mW a SRAM, which covers the 2.5 mW of the
specification. That is 4.9 mA a macro. Each macro has 56 bars of each net under
two or three straps, so at least 112 V4 vias of 11.8 ohm carry its current, about
44 uA and 0.5 mV each. A cell rail is at most 2.7 um from a strap, and the M1 and
M2 rails in parallel have about 28 ohm/um. Even if the logic drew 100 mW, each
rail would carry about 2.8 uA/um, which gives 0.3 mV along the rail and 0.7 mV in
the via stack up to M5. The drop has not been computed on the layout yet, because
it needs the routed slice and its power.

Scan
----

Every flip-flop becomes the scan flip-flop of its size and flavour after the
floorplan (DFFHQNx1 to SDFHx1, and so on), under its original name. After global
placement the flip-flops are dealt into 8 chains by height, equal within one, and
each chain runs west to east through its band in 8 um columns that go
alternately down and up. Chain k starts at ``scan_in[k]`` and ends at
``scan_out[k]``.

Once the clock tree stands, the chains are ordered again by clock leaf
(``flow/scan_order.tcl``). A link between flip-flops on two leaf nets shares no
clock path below their branch point, so it takes the derate spread of both
clock paths in full and needs hold buffers. The flip-flops are grouped by clock
gate and leaf net and shared out again among the chains in whole gate groups,
from north to south as the bands ran. Each chain keeps its length and is toured
from its scan input gate by gate, leaf by leaf and flip-flop by flip-flop. The
buffers that repair had put on the old links are removed. In release 1.1 the
eight chains cross 288 leaf nets, 43 of them between clock gates.

Sign-off wants a buffer right behind every input port. Before the chains were
ordered, the hold buffers on the first link served as that buffer for the scan
inputs, so the order step now puts a BUFx2 on every scan input that has none
(all eight in release 1.1).

SDFH has only a QN output, so each link of a chain inverts. A chain of odd length
passes an inverter before its scan output, so that no chain inverts from input to
output. Where repair has merged that inverter with a functional one, the order
step puts a new inverter in front of the chain's end gate. The RTL ties the scan
outputs low and the top passes them to its own ports, which must be low in
functional mode, so every chain leaves the slice through an AND with
``scan_en`` and a port buffer. The slice has no synchronizer, so no chain can
end on one.

Clock tree
----------

The tree is built from the ``lookup_clk`` pin at the centre of the north edge,
with its wires priced as M5, the layer it runs on with M4. It is judged at both
corners. The hop budgets count from the mean clock arrival at the registers,
which exists only once the tree is built, so the constraints are read again
before any repair.

The tree builder's first pass joins the 40 loads above the clock gates in twos,
five levels deep, because it judges the whole tree deep. The trunk above the
gates is therefore built a second time on the clock net alone, with the gated
subtrees standing (``flow/lpm_slice/cts_repair.tcl``). In release 1.1 that took
the latency at SS, as estimated at the tree, from 275 to 314 ps down to 203 to
240 ps, with 37 ps of skew. That call names no buffers, and the tree builder
then keeps to SLVT families and gives every standing leaf behind the gates a
BUFx12f, whatever its load (319 of 378 buffers in release 1.2). Given the RVT
buffers of release 1.0 instead, the second pass ended at 285 to 312 ps, and the
routed mean register arrival of the slice's view was 263.2 ps at SS against
197.0 ps (run record "Release 1.1 sign-off run", Targets).

From release 1.3 each leaf that drives only registers or an SRAM is then sized
from its loads: it takes the smallest SLVT buffer whose slew at its loads stays
within 40 ps at SS (``CLOCK_LEAF_CELLS``, ``CLOCK_LEAF_SLEW``). The clock power
of the slice in the workload fell from 2.74 to 2.20 mW, and its registers came
6 ps earlier at SS (run record "Release 1.3: the hit mask in the RTL, and hold,
clock and spare recovery").

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
   * - sinks (flip-flops, clock gates and SRAMs)
     - 6,553
     - 6,553
   * - clock buffers
     - 378, all SLVT (7.5 buffers a register on average)
     - 321, all SLVT (7.2 buffers a register on average)
   * - mean register latency, routed (SS, TT, FF)
     - 206, 158 and 133 ps
     - 200, 154 and 130 ps
   * - port registers, routed, farthest from the mean (SS, FF)
     - 15.8 and 18.4 ps
     - 16.1 and 12.9 ps
   * - SRAM clock pins, routed, ahead of the mean (FF, SS)
     - 23 to 46 ps, 31 to 83 ps
     - 20 to 35 ps, 40 to 62 ps

Two parts of the tree are set after it is built.

* **SRAM clocks.** An SRAM input needs 50 ps of hold, and its address and write
  data come straight from registers, so the SRAMs are clocked early. Each SRAM
  has a separate leaf buffer at its channel mouth. That buffer moves up the
  tree one level at a time, timed after each move. A level is worth 20 to 35 ps
  at FF, where hold is tightest, so the leaf stays at the level whose lead over
  the mean register arrival at FF is nearest 30 ps, and never less than 20 ps.
  A level that gains nothing, as far from the clock pin the wire up to a higher
  net can, ends the climb, and hold repair covers the rest at the channel
  mouth. The early clock also gives the read path that time. A leaf that moves
  up can leave the buffers that fed it without a load, and those are removed
  (10 in release 1.1).
* **Port clock gates.** The level-0 issue gates and the issue write gates take
  their enables straight from the hop input ports. A gate's clock pin runs ahead
  of the mean by its whole gated subtree, the gate and one or two buffer levels,
  so the 250 ps of the hop budget shrink by that much for the gating check. A
  gate whose check still misses the 10 ps setup margin after setup repair gets
  a buffer in front of its clock pin, which moves the gate and its registers
  about 15 ps later. The buffer stays only if those registers are then within
  20 ps of the mean at both corners (no gate needed one in release 1.1). Clock
  gates are open to sizing, but the DC gates are barred, because their enable
  setup is about twice that of the others.

The capture and launch registers must be clocked within 5% of the period
(41.7 ps) of the mean at every corner, since the top's hop budgets count from it.

Hold repair
-----------

The repairs before detailed routing (after placement, after the tree and on
global routes) run with hold released: the hold uncertainty is set far below
zero while they run, and the constraints are read again after them
(``flow/hold_release.tcl``). The repair for setup would otherwise pad every
hold violation it finds. Hold is then repaired on the global routes where it
misses (0 ps), with nothing kept in hand at ends that meet the margin, and to
the 5 ps margin after detailed routing (``flow/eco_hold.tcl``). There the
routed database is timed at both corners on its wires as OpenROAD extracts
them, as sign-off does, and where an endpoint keeps less than 5 ps a repair
round runs with the standing cells locked and the changed nets routed again
incrementally, at most three rounds. In release 1.3 the first round repaired
52 endpoints with 48 buffers, and the second found none under the margin.

Release 1.2 repaired hold on global routes to 5 ps, where the repair kept slack
in hand beyond the margin: 790 of its 1,211 chains would have kept 5 ps
without their buffers once routed, 589 of them at ends that met the margin
before the repair (run record of release 1.3, Causes).

Hold buffers by endpoint group at FF, from the hold buffer report
(``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1 and 1.2
     - release 1.3
   * - hop inputs
     - 629
     - 204
     - 0
   * - hop outputs
     - 512
     - 669
     - 938
   * - scan shift
     - 1,793
     - 17
     - 1
   * - SRAM inputs
     - 187
     - 14
     - 0
   * - record registers
     - 1,200
     - 681
     - 41
   * - others
     - 536
     - 87
     - 2
   * - all
     - 4,857
     - 1,672
     - 982

The columns come from the same report, run on a rebuild of release 1.0 and on
the release runs of releases 1.1 and 1.3. In release 1.3 no chain would keep
5 ps at both corners without its buffers. The hop outputs take most of them,
because they are held to the output hold budget as flat timing reads it, where
release 1.2's outputs kept it only where the repair had padded them. With the
hold buffers the utilization is 54.3% after routing.

Spare cells
-----------

A set of tied-off spare cells is placed after global placement in each region of
a grid of 6 columns by 5 rows over the core (``flow/spare_cells.tcl``), at the
free spot nearest the region's centre that lies on rows and is clear of macros,
placement blockages and the port register strips. Rows are cut around the SRAMs
and in the channels, so no set lands there. Six sets sit in the south band,
eighteen in the middle band in three rows and six in the north band. The
integration note gives the set, its ties and how a metal-only fix uses it.

Routing
-------

Signals route on M2 to M5 and the clock on M4 and M5. Global routing keeps 15%
of M2 and M4 and 25% of M3 and M5 in reserve. The horizontal layers keep less,
because they carry the hop buses into the port register strips, where the first
routes were tight. The detailed router then runs to its end, filler cells go into
every row, and the GDS is merged from the cell layouts by KLayout. The SRAMs have
no layout and stay black boxes in the GDS.

The port register strips are placement regions, and they go before the final
database is written. OpenROAD's placement check stops on regions whose boxes lie
in rows cut by the SRAM rows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route, gcell edges over the real track count
     - 0
   * - global route, gcell edges over the reserve
     - 1, by one track, in the middle band
   * - signal wire (M2, M3, M4, M5)
     - 206 mm (38, 53, 57, 58 mm)
   * - vias
     - 185,140
   * - router violations
     - 0

.. figure:: lpm_slice_routed.png
   :width: 60%

   The routed slice in R0, drawn by ``make lpm_slice.route-image``: SRAM rows,
   cells and the signal wires of M3 to M5. Most M5 wires run in the channels or
   straight over the SRAM rows.

Views
-----

``make lpm_slice.views`` writes the hand-off views to
``build/flow/lpm_slice/views``.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``lpm_slice.lef``
     - abstract with pins and obstructions, 155.952 x 174.96 um
   * - ``lpm_slice_ss.lib``, ``lpm_slice_tt.lib``, ``lpm_slice_ff.lib``
     - timing views at SS, TT and FF
   * - ``lpm_slice.gds``
     - layout, SRAMs as black boxes
   * - ``lpm_slice.v``
     - routed netlist without fill and taps
   * - ``lpm_slice.spef``
     - extracted parasitics
   * - ``lpm_slice.sdc``
     - the slice constraints
   * - ``lpm_slice_ss_clock.txt``
     - mean register clock arrival at SS, which the top's clock tree balances
       against

Each timing view is written in a session that loads its corner alone, since with
several corners loaded every view takes the slow corner's clock-to-output. The
views are written from the constraints without the input driver, which the model
would otherwise count into every arc. The mean register arrival is read in the
same session as the SS view, so it too has no input driver (196.7 ps in release
1.1, against the 205.6 ps of the clock depth report). The views belong to this
layout, so they are not committed.

Checks
------

``make lpm_slice.place`` fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or a supply pin off its net.
``make lpm_slice.floorplan-check`` holds the placed slice to this note: outline
and its multiples, utilization between 50% and 56%, SRAM orientations and facing
pairs, channel blockages and empty channels and halos, pin edges, layers and
heights, routing layers M2 to M5 with supply pins on M5 only, and the 8
non-inverting chains that hold every flip-flop once. Both checks have targets
(``lpm_slice.check-faults`` and ``lpm_slice.floorplan-check-faults``) that feed
them layouts with a known fault, which they must refuse.

``make lpm_slice.port-skew`` holds the capture and launch registers of the final
layout to that port skew limit at SS and FF, with the extracted parasitics, and
``make lpm_slice.port-skew-fault`` must see it refuse a limit of 1 ps.
