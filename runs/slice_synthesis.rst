Slice synthesis and node count
==============================

We synthesized the slice RTL (``lpm_slice``, commit 94afeaa of its files) at the
slow corner with all three flavours, registers kept under their RTL names and
polarity, and the slice constraints in the flow mode. The planned size is about
25,000 cells a slice, and ``NODES_PER_LEVEL`` may be set from 256 to 1,024 after
this trial.

.. list-table::
   :header-rows: 1

   * - NODES_PER_LEVEL
     - SRAMs
     - cells
     - flip-flops
     - area with SRAMs (um2)
   * - 256
     - 8
     - 16,518
     - 6,169
     - 8,075
   * - 512
     - 16
     - 16,453
     - 6,177
     - 13,599
   * - 1,024
     - 32
     - 17,260
     - 6,193
     - 24,705

The counts include the SRAMs. The flow's own run at 512 (with the cell LEFs read
for its wire estimate) gave 16,511, of which 16 SRAMs, 6,177 flip-flops, 39 clock
gates, 6,473 inverters and buffers and 3,798 other gates, in 2,366 um2 of cells.
Of the inverters, 5,871 sit right behind QN outputs, because ASAP7's flip-flops
have no Q and the registers keep their RTL polarity.

The node count moves the cell count by under 5%, because the cells are mostly the
record registers, which carry the same bits whatever the table size. No setting
in the allowed range comes near 25,000 cells. We keep 512: it is the planned
value, it gives the planned 16 SRAMs and 11,236 um2 of macros, and the cell area
after scan, taps and repair (3,244 um2) is close to the 3,600 um2 that the
outline was first estimated for. 1,024 would double the macros and the slice
area for 5% more cells.

Synthesis reports its latest path from ``levels[0].u_level.lanes[1].update_syndrome[6]``
to ``levels[1].u_level.lanes[1].issue_best[19]``, met with 1 ps to spare by its own
layout estimate (FLOW-040), and -62 ps by ideal clocks and fan-out wires alone.
At 256 nodes its latest path is the forwarded reset, ``reset_n`` to ``out_rst_n``,
whose register also drives every reset and clock-gate enable in the slice.

Not checked here: the trial netlists at 256 and 1,024 were not laid out.
