First placement of the slice
============================

The slice was placed with the designed floorplan (see the slice floorplan note),
scan flip-flops swapped in, 8 chains stitched, and the slice constraints in the
flow mode, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 25 ps of setup
uncertainty and ideal clocks. The RTL is commit 94afeaa of the slice files.

Cause
-----

The first placement, with outer bands of about 25 um and a middle band of 41 um,
missed by 484 ps after detailed placement:

::

    Startpoint: levels[2].u_level.lanes[1].read_select[0]
    Endpoint: levels[2].u_level.lanes[1].update_syndrome[6]
      rebuffer1348/Y (BUFx2_ASAP7_75t_SL)  369.6
      _27101_/Y (AO32x1_ASAP7_75t_L)       418.6
      _27103_/SN (FAx1_ASAP7_75t_L)        799.2   slew 423 ps, 12.1 fF
      _27159_/SN (FAx1_ASAP7_75t_L)       1090.7

The lane 1 read path of level 2 ran from the middle band down through the channel
to the south band (the bank mux at y = 21.9 um) and back up (the syndrome tree at
y = 69.4 um), twice across the 42 um of the lower SRAM row. All hop pins are in
the upper part, so the placer had packed 12,685 cells into the middle band and
5,478 into the north band, and spilled the rest of the read logic through the
channels into the nearly empty south band.

Fix
---

The outer bands hold only the address and write logic next to the SRAM pins, so
we made them 16.2 and 16.32 um and the middle band 58.44 um, on the same outline.
The strips of the port registers now stop 2.16 um short of the edge, so that the
port buffers sit between pin and register. The middle band then held 15,099
cells, the north band 3,044 and the south band 169, and the read paths stayed in
the middle band.

The remaining miss is the bank select of the read mux. ``read_select[0]`` drives
64 AO32 gates through a string of up to 13 buffers that global placement builds
along the channel mouth (about 370 ps), and each AO32x1 then drives about 12 fF
into the syndrome trees. A timing repair after detailed placement (the stock
flow's post-placement repair step) sizes these cells and rebuilds the string.
We also tried leaving all buffering to the step after global placement, so that
the select net would be buffered on final places. That left -143.8 ps before the
repair and 40.7 ps after it, against -45.0 and 48.4 ps, so it was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - bands 25/41/25 um, after detailed placement
     - -484.3
     - -1,698.6
     - 30.9
   * - bands 16/58/16 um, after detailed placement
     - -45.0
     - -589.2
     - 31.3
   * - bands 16/58/16 um, after placement repair, barred cells used
     - +48.4
     - 0
     - 28.6
   * - bands 16/58/16 um, after placement repair
     - +30.3
     - 0
     - 30.4

The stock repair step reads no list of barred cells, and its first run put 7,217
of the kit's smallest cells (``*xp*``), which the flow bars for congestion, into
the slice. It now gets the flow's list first, and repairs with 2,852 resized and
210 added cells instead of 18,090 and 350.

After repair the worst path runs from ``levels[0].u_level.lanes[1].update_syndrome[5]``
to ``levels[1].u_level.lanes[1].issue_best[19]``: syndrome decode, correction, rank
adjust, result adder and best-match select of level 0, 21 cells, with 30.3 ps to
spare. The hop ports keep their 250 ps: the worst input path (to
``levels[0].u_level.lanes[1].issue_valid``) uses 107 ps of it and the worst output
path (to ``scan_out[0]``) 191 ps.

Other figures of the placed slice: 18,253 cells, SLVT 5.7% of them, utilization
53.1% as sign-off counts it, 8 chains of 772 or 773 flip-flops. The placed
netlist is proved equal to the RTL with scan held off. The early sign-off run on
the placed DEF passed its lock, placement, exceptions, constrained and sdc checks
with port entries for the slice; without them its sdc check fails for lack of
budgets in the configuration.

Channels
--------

A trial global route of the placed slice (M2 to M5, 0.25 adjustment) reported no
overflow. The most nets across any level of a channel are 63% to 74% of its M3
tracks and 57% to 76% of its M5 tracks, against the 60% that the plan allows:

::

    channel x range      y range       M3 nets/tracks   M5 nets/tracks
      94.70- 100.24 116.64-158.64    114/154  74.0%     80/115  69.6%
     133.68- 139.23 116.64-158.64    112/154  72.7%     87/115  75.7%
      94.70- 100.24  16.20- 58.20    107/154  69.5%     71/115  61.7%

In the upper row about 190 nets cross the middle mouth, where the plan has 128.
The write word of each level is one register set (``issue_write_word``) for both
lanes. The placer put 155 of its 256 bits in the north band, 101 in the middle
band and none in the south band, so write data enter the channels through the
middle mouth as well, past the read data. A try that held the lane address
registers in the outer bands during global placement changed the fullest channel
from 75% to 79% and left -330 ps before repair instead of -45 ps, so it was
dropped. A copy of the issue-stage write fields for each lane, placed in that
lane's outer band, would take the write data out of the middle mouth.

Not checked
-----------

Detailed routing, DRC, the clock tree, hold at the fast corner, IR drop and
power were not run. The timing above uses estimated wires and ideal clocks.
