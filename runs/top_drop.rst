Static drop at the top
======================

The drop check of the sign-off command reads 5.10% on VDD and 4.66% on VSS at
the slices, against the 2% of the top. Until now the pending rows said that the check takes each slice's
62.5 mW at one node, so that the current runs the length of the slice's 0.12 um
M5 straps. We read the current and voltage files of the check
(``ir/VDD.current.csv``, ``ir/VDD.voltage.csv`` and the same for VSS) from the
run of the crossings, constrained, levels and ir checks that followed the third
whole run (run record "Third whole sign-off run of the top"), to find where the
current goes. We also ran the check again on the same layout from the
committed sources (``signoff run signoff/kamsack_lpm.toml --only ir``, which
builds its workload and power first, 1,460 s). It read the same figures,
5.095% and 4.6584%, and the same node voltages for every slice.

Where the check puts a slice's current
--------------------------------------

The voltage file has one line for each slice, at the mean position of its pin
shapes, for example ``u_slice1,VDD,M1,261.0480,98.2800,0.664335``. The current
file shows where that node's current enters the grid. Along the VDD strap of
``u_slice1`` at x = 261.048 um the pieces read:

::

    M5,261.0480,86.0800,M5,261.0480,94.0800,1.583e-04
    M5,261.0480,94.0800,M5,261.0480,98.2800,1.730e-03
    M5,261.0480,94.0800,M6,261.0480,94.0800,1.571e-03
    M5,261.0480,98.2800,M5,261.0480,102.0800,1.850e-03
    M5,261.0480,102.0800,M6,261.0480,102.0800,1.646e-03
    M5,261.0480,102.0800,M5,261.0480,110.0800,2.038e-04

The strap takes 3.58 mA at its midpoint (y = 98.28 um) and passes almost all of
it to the via stacks 4.2 and 3.8 um away, at the two M8 straps beside the
midpoint. Farther along the strap the pieces carry microamperes.
``scripts/slice_current_entry.py`` does this for every strap of every slice:

::

    slice     voltage at the slice's node  strap midpoints (on a stack)  mA in   mA each    M5 drop beside them (mV)  stacks  mA through the two middle rows
    u_slice1  0.664335 at (261.048, 98.280)  29 of 29 ( 0)                  89.29  2.82-3.58   21.4 to  28.0                  638   76.46 of 89.50 (y 94.08, 102.08)
    u_slice7  0.667269 at (759.120, 328.320)  29 of 29 ( 0)                  89.29  2.87-3.41   16.5 to  27.3                  638   76.05 of 89.75 (y 326.08, 334.08)
    VSS
    u_slice1  0.017237 at (261.240, 98.280)  29 of 29 (29)                  89.29  2.38-4.36    9.5 to  15.0                  667   77.11 of 89.64 (y 98.08, 106.08)
    u_slice7  0.032609 at (758.928, 328.320)  29 of 29 ( 0)                  89.29  2.95-3.27   14.0 to  22.5                  638   74.34 of 89.98 (y 322.08, 330.08)

The other slices read alike. So the check does spread a slice's current over
its pins, in the sense that all 29 straps of a net take a share of 2.4 to
4.4 mA, and the shares add up to the slice's 89.29 mA (62.5 mW at 0.7 V). But
each strap takes its share at one point, its midpoint, and 83 to 86% of the
slice's current leaves through the two rows of via stacks beside the middle, out
of the 638 stacks over the slice. On ``u_slice1`` the 4 um of M5 from the
midpoint to the stack (35 squares, 16 ohm) drop 28.0 mV of the 35.7 mV. In the lower row the
VSS midpoints lie 0.2 um from a VSS stack and the solver merges them into the
stack's node, so those slices skip the M5 piece and read 17.3 mV, while the
upper row reads 32.6 mV.

Cause
-----

The solver that the check runs (OpenROAD's grid analysis) gives a hardened
block one node for each supply net, joins it to the middle of each of the
block's pin shapes (these links are not in the current file), and puts the
block's current on that node. A strap drawn from end to end
therefore takes its current at its midpoint. The slice draws its current along
the whole strap. Its drop analysis, on the same GDS, has 7,158 M4 to M5 vias
under the VDD straps, 0.37 to 7.15 mA a strap, most of it under the SRAM rows,
and every via stack along a strap picks up the part around it.

The old reason was wrong in its mechanism: the current does not run the length
of the straps, and it is not one node of the pins but 29. The drop that the
check reads lies in 4 um of the slice's M5 beside the middle of each strap and
in the single via stack that then carries the strap's whole share. It remains a
fault of the check's model of a hardened block, which no setting of the
configuration changes, so the rows keep ``tool:`` with this cause.

Project check of the top share
------------------------------

``make kamsack_lpm.ir-share`` now runs the analysis of sign-off's check with one
change. The layout, the bump sources of ``signoff/kamsack_lpm.bumps.toml``, the
layer resistances (M8 and M9 at M7's 0.401 ohm a square, as the check sets them)
and the top cells at their power in the sign-off workload are those of the
check.
The slices' straps become plain wires, and each slice's current leaves them at
the M4 to M5 vias of the slice drop analysis (``build/signoff/lpm_slice/ir``),
scaled from its 62.45 mW to the 62.5 mW of the configuration, through a one-pin
load on each via. 110 of the 7,135 VSS vias sit on short M5 pieces beside a
strap, which the abstract leaves out, and move 0.08 um onto the strap. M5 keeps
its resistance, so the slices' straps between the top's via stacks count in the
top share. The slice run feeds its straps along their whole length, so
this part is counted once.

With ``kamsack_lpm_IR_SLICE_CURRENTS=pins`` the slices keep the solver's model.
The check then reads 5.097% on VDD at (261.048, 98.28) and 0.764% at the top's
cells, against sign-off's 5.095% and 0.76%, so apart from the slices it computes
what sign-off computes. The grid analysis of the router, given the same script,
reads 1.01% at the slices and 1.07% at the top's cells, against 5.10% and 0.76%,
so it spreads the current of a block differently. The check therefore runs in
OpenROAD, as the sign-off check does.

The top's cells draw 6.21 mW in all (12,258 cells with power), from
``power/instances.tsv`` of the top's last sign-off run on the third layout. The
ir check run again above gave the same 6.21 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - old check
     - new check
   * - slices' current
     - solver's model, M5 ideal
     - slice vias, M5 real
   * - top's cells
     - no power
     - 6.21 mW, as measured
   * - M8 and M9
     - 0.501 ohm a square
     - 0.401 ohm a square
   * - VDD, worst slice point
     - 0.356%
     - 1.603% (11.22 mV), ``u_slice7`` at (829.32, 385.68)
   * - VDD, worst top cell
     - not computed
     - 1.020% (7.14 mV) at (842.02, 402.57)
   * - VSS, worst slice point
     - 0.420%
     - 1.482% (10.38 mV), ``u_slice3`` at (140.52, 382.22)
   * - VSS, worst top cell
     - not computed
     - 0.713% (4.99 mV) at (511.97, 420.66)

The old value for M8 and M9 was M7's resistance per micron times their least
width of 0.04 um. With it the new check reads about 0.2 points more (1.86% and
1.62%, in the router's analysis, against its 1.66% and 1.48% at 0.401 ohm).

``make kamsack_lpm.ir-share-fault`` plants two faults, which the check must
refuse on the slices' drop. With the slices at seven times their power it read
11.19% on VDD and 10.38% on VSS. The drop grows with the slices' power, so the
VDD share would pass 2% at about 1.25 times their power (78 mW a slice). With
each strap's current drawn at its midpoint, as sign-off's solver draws it, it
read 5.10% and 4.66%, so the check sees a concentration of current on the
slices' straps, which the old check, with M5 ideal, could not.

Budget
------

The 3% per rail is shared as 2% for the top and 1% for the slice. The slice
share is the drop measured by the slice sign-off run with its M5 straps fed
along their length. The top share runs from the bumps to the M4 to M5 vias of
the slices and includes the M8 and M9 mesh, the via stacks and the M5 straps
of the slices.

.. list-table::
   :header-rows: 1

   * - rail
     - top share, worst slice point
     - slice drop
     - sum
     - top cells
   * - VDD
     - 1.60% (``u_slice7``)
     - 0.23%
     - 1.83%
     - 1.02%
   * - VSS
     - 1.48% (``u_slice3``)
     - 0.24%
     - 1.72%
     - 0.71%

The sum adds the worst point of each level, which need not lie in the same
place, so it bounds the drop at any cell of a slice. Both rails keep within
3%, and the top's share within its 2%.

SRAM power of the specification
-------------------------------

The slices above draw their measured power, whose SRAM part comes from the
macro's Liberty view. In the release run's slice sign-off that is 3.36 mW a
macro, 53.8 mW of the slice's 62.3 mW, with 8.53 mW in the cells. The
specification fixes 2.5 mW a macro, so the figures above are on the
conservative side.

The check now takes ``DROP_SRAM_MW``. Left unset, each slice draws the 62.5 mW
of the configuration as before. Set to a figure, each slice draws its cells'
power from the slice sign-off's ``power/instances.tsv`` plus its 16 SRAMs at
that figure, and its via currents are scaled to the sum.
``make kamsack_lpm.ir-share-spec`` runs it at 2.5 mW into
``reports/ir_share_spec.txt``, and ``make signoff`` runs it after
``kamsack_lpm.ir-share``.

We ran both targets on the release run's layouts. The top's final DEF and
database, the slice abstract, the slice drop currents and both power reports
were copied from the release build into our build folder, and the two runs
took 8.5 minutes side by side at 2 threads each. At the Liberty power the check
repeated the release run's report to the last digit. At 2.5 mW it read::

    VDD slices: 510 feed points, 8 slices at 48.53 mW (cells 8.53 mW and 16 SRAMs at 2.5 mW) on 57264 load points, worst drop 8.72 mV (1.245%) at (829.3200, 385.6800)
    VDD cells: 510 feed points, 12146 top cells at 6.36 mW, worst drop 6.09 mV (0.870%) at (560.4660, 192.5100)
    VSS slices: 510 feed points, 8 slices at 48.53 mW (cells 8.53 mW and 16 SRAMs at 2.5 mW) on 57080 load points, worst drop 8.07 mV (1.152%) at (140.5200, 382.2240)
    VSS cells: 510 feed points, 12146 top cells at 6.36 mW, worst drop 4.55 mV (0.650%) at (522.5580, 420.6600)

.. list-table::
   :header-rows: 1

   * - figure, release layouts
     - Liberty, 62.5 mW a slice
     - 2.5 mW a SRAM, 48.53 mW a slice
   * - VDD, worst slice point
     - 1.603% (11.22 mV)
     - 1.245% (8.72 mV)
   * - VDD, worst top cell
     - 0.927%
     - 0.870%
   * - VSS, worst slice point
     - 1.484% (10.39 mV)
     - 1.152% (8.07 mV)
   * - VSS, worst top cell
     - 0.764%
     - 0.650%
   * - sum with the slice drop, VDD and VSS
     - 1.82%, 1.69%
     - 1.46%, 1.36%

The worst slice points do not move. The sums take the slice drop of the
release run's slice sign-off (0.212% and 0.206%), which is at the Liberty
power. That check reads the macros' power from Liberty, and its
``power.macro_mw`` setting adds to it rather than replacing it, so no run gives
the slice drop at 2.5 mW. The 0.21% is its upper bound, since a lower current
into the same grid lowers the drop at every node.

The via currents keep the shape that the slice drop analysis found at the
Liberty power and are scaled as a whole. The SRAMs' part of each via's current
is not taken out on its own.

The setting was seen to fail on bad input. Given the top's power report, which
holds no SRAM, the check stops with ``no fakeram_256x64 in
build/signoff/kamsack_lpm/power/instances.tsv``. With ``DROP_SRAM_MW=25``
(408.53 mW a slice) it fails::

    TOP DROP FAILED: VDD drops 10.464% at the slices, over 2%; VDD drops 5.147% at the cells, over 2%; VSS drops 9.700% at the slices, over 2%; VSS drops 3.745% at the cells, over 2%

``make kamsack_lpm.ir-share-fault``, which leaves the setting unset, still
refuses both of its faults on the release layouts (16 minutes): the slices at
seven times their power read 11.205% on VDD and 10.388% on VSS, and each
strap's current at its midpoint 5.097% and 4.660%.

Grid
----

We ran the new check in the router's analysis with one layer group at a time
taken as nearly ideal, to see where the top's share lies:

.. list-table::
   :header-rows: 1

   * - layers taken as ideal
     - VDD
     - VSS
   * - none
     - 1.66%
     - 1.48%
   * - M8, V8 and M9
     - 0.83%
     - 0.87%
   * - V5 to V7, M6 and M7
     - 1.21%
     - 0.99%
   * - M5
     - 0.54%
     - 0.53%

The worst points lie in the upper row near the north edge, above the last row
of bumps at y = 380 um, and about half of the share is in the M8 and M9 mesh.
M8 straps are at their greatest width of 2 um, and a denser mesh would add via stacks through M6 and M7 over the slices, where the
hops run. With the share at 1.60% against 2% we propose no change to the grid.

Not checked
-----------

* The check at 2.5 mW within a whole ``make signoff``. It was run on its own,
  on copies of the release run's files.
* The slice drop at 2.5 mW a SRAM, for the reason above.
* The new whole sign-off run of both levels. The figures here before the
  section on the SRAM power of the specification are from the third top layout
  and the slice's run on the same slice GDS.
* Current density in the grid, which the check does not judge.
* The layer decomposition and the effect of the M8 and M9 value were run in the
  router's analysis only, whose figures lie within 0.07 points of OpenROAD's
  for this model.
* Why the router's analysis reads 1.01% with the solver's model of the slices.
