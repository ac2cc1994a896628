Bank select copies and write fields per lane
============================================

The first placement of the slice (see the run record "First placement of the
slice") left two problems that the level RTL can help with. The bank select ``read_select`` drove
all 64 read mux gates of its lane through a buffer string along the channel
mouth, and the issue-stage write fields were one register set for both lanes,
so write data entered the SRAM channels through the middle mouth beside the
read data. We changed ``lpm_level`` in two ways:

* ``read_select`` is held in four equal copies, one for each 16 bits of the
  read word. Each copy drives 16 mux gates.
* Each lane has its own ``issue_write_level``, ``issue_write_node`` and
  ``issue_write_word``, with its own clock gate on the shared enable, so both
  copies always hold the same value. The lane compares its own copy of the
  level and drives its SRAMs from it. Lane 0's copy also feeds the read stage,
  and the hop bundle is unchanged.

Synthesis keeps every copy of the select: 64 flip-flops, 8 per lane and
level, against 16 before. Of the 632 write field flip-flops, 628 remain.
``lanes[1].issue_write_node[9]`` is removed at every level because nothing
reads it at 512 nodes (the bank is chosen by bit 8). Lane 0's bit 9 stays
because it feeds the read stage.

Both runs below use the committed slice flow and constraints at the slow corner
with ideal clocks. Only the level RTL differs, which is commit 653760e after the
change. The run before the change gives
the figures of the first placement record exactly.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesized cells (flip-flops, clock gates)
     - 16,495 (6,177, 39)
     - 17,215 (6,537, 43)
   * - placed cells, utilization
     - 18,253, 53.1%
     - 18,830, 53.6%
   * - WNS before repair (ps)
     - -45.0
     - -95.3
   * - TNS before repair (ps)
     - -589.2
     - -479.5
   * - WNS after repair (ps)
     - +30.3
     - +25.8
   * - hold after repair (ps)
     - 30.4
     - 28.6
   * - fullest channel, M3
     - 74.0%
     - 71.4%
   * - fullest channel, M5
     - 75.7%
     - 70.4%
   * - SLVT share
     - 5.7%
     - 4.3%

The trial global route reported no overflow in either run. The channel fill
after the change, from ``make lpm_slice.channels``:

::

    channel x range      y range       M3 nets/tracks   M5 nets/tracks
      16.72-  22.27 116.64-158.64    108/154  70.1%     72/115  62.6%
      55.71-  61.26 116.64-158.64    110/154  71.4%     81/115  70.4%
      94.70- 100.24 116.64-158.64    110/154  71.4%     74/115  64.3%
     133.68- 139.23 116.64-158.64     99/154  64.3%     73/115  63.5%
      16.72-  22.27  16.20- 58.20     92/154  59.7%     59/115  51.3%
      55.71-  61.26  16.20- 58.20    102/154  66.2%     77/115  67.0%
      94.70- 100.24  16.20- 58.20    100/154  64.9%     70/115  60.9%
     133.68- 139.23  16.20- 58.20    103/154  66.9%     77/115  67.0%
    fullest channel layer 71.4% of its tracks against 60%: FAIL

Cause
-----

The copies exist, but the placer does not put them where they help. Of lane
1's 256 write word bits, 234 went into the middle band and none into the south
band. Lane 0 has 67 in the north band and 189 in the middle band, where the
shared set had 155 and 101. A copy takes its data from the north band (the hop
pins or the previous level's write fields) and drives pins in its own channel,
so its wire length is the same anywhere between the two, and the placer keeps
it in the dense middle band. At the fullest level of each channel the middle
mouth still carries 16 to 34 write data nets on M3.

The middle band gained about 400 cells, and part of the lane 1 read logic
spilled into the south band again, as in the first placement, among it 17 of
the 32 select copies of lane 1.
The worst path before repair starts at a select copy placed in the south band
(y = 11.1 um), reaches the mux at the middle mouth (y = 60.5 um) and returns
south to half of the syndrome tree:

::

    Startpoint: levels[3].u_level.lanes[1].read_select[4]
    Endpoint: levels[3].u_level.lanes[1].update_syndrome[3]
      read_select[4]/QN (SDFHx1_ASAP7_75t_R)   140.2
      _23856_/Y (INVx1_ASAP7_75t_L)            276.7   fanout 17, slew 235 ps
      _23961_/Y (AO32x1_ASAP7_75t_R)           454.5
      _28705_/SN (FAx1_ASAP7_75t_L)            864.4   slack -95.3

Placement repair sizes this inverter up, and the worst path after repair is a
best-match update into the launch register (``levels[3].u_level.lanes[0].update_net[3]``
to ``lanes[0].best[16]``). The change of 4.5 ps after repair is about the
spread we see between placements. A run of the same RTL with flow settings
that were being edited at the time gave +31.7 ps after repair and 73.4% in the
fullest channel.

Trials with the copies fenced
-----------------------------

To see what the copies give once they are in the outer bands, we placed the
new RTL twice more with a trial hook that is not part of the flow. It fences
the cells that drive only one lane's SRAM inputs (the lane's write field copies
with their inverters, the address mux and the bank enables) into that lane's
outer band, between x = 10.8 um and 145.2 um: lane 1 into the south band below
y = 14.04 um (579 cells, 234 flip-flops), and in the second trial also lane 0
into a strip of the north band from 160.8 to 167.28 um (568 cells, 221
flip-flops). Level 0's copies are capture registers and stay at the west edge.

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS before repair (ps)
     - WNS after repair (ps)
     - fullest channel M3 / M5
   * - after, no fence
     - -95.3 / -479.5
     - +25.8
     - 71.4% / 70.4%
   * - lane 1 fenced
     - -21.0 / -138.7
     - +19.0
     - 69.5% / 67.0%
   * - both lanes fenced
     - +8.0 / 0
     - +24.0
     - 77.3% / 79.1%

Fencing lane 1 clears its write data from the middle mouths of the lower row
(at most 2 nets on M3, against 31 to 34), and less of the read logic spills
into the south band, so timing before repair is much better. Fencing lane
0 as well puts all its copies in the north band, but no channel comes below 60%,
for two reasons seen in the route guides:

* In both trials the read data alone take 66 to 80 of the 154 M3 tracks and
  43 to 55 of the 115 M5 tracks at every middle mouth, about half of each layer. That leaves
  about 15 M3 tracks for every other net at 60%.
* The shared write fields of each level (``read_write_*`` and
  ``update_write_*``) are not fenced, and half or more of their bits sit in the
  middle band (126 of 256 word bits with lane 1 fenced, 186 to 188 with both
  lanes fenced, because the north strip then leaves them less room). The data inputs
  of the fenced copies come from there and cross the channels without touching
  their SRAMs, up to 28 nets on a layer. With both lanes fenced, lane 0's
  copies also feed the read stage across the upper row.

The write data therefore leave the channels only if the shared write fields
stay in the north band beside their hop pins, and the lane 1 copies take their
inputs over the SRAM rows on M5 rather than through the channels.

Not checked
-----------

The fences were tried once each and are not in the flow. Detailed routing,
DRC, the clock tree, hold at the fast corner, IR drop and power were not run.
The timing uses estimated wires and ideal clocks. The bench passes at both
levels, the placed netlist is proved equal to the RTL with scan held off, and
the floorplan check passes (8 chains of 817 or 818 flip-flops).
