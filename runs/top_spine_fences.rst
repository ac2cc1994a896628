Spine fences of the top
=======================

Left to itself, placement put the AHB-Lite slave, the FIFO and the error
counters together at x 330 to 375 um, in the middle of the spine, where the
plan has the slave and the FIFO's write side at the west end and the FIFO
storage beside the ingress. We tried regions to hold the plan's order. The runs
used the stand-in slice abstract, at SS with ideal clocks, as in the record of
the result port.

Cause
-----

Inclusive regions (for the egress, the FIFO storage, the fabric side and the
result registers) kept their own registers, but the legalizer moved other cells
out of them, up to 288.8 um:

::

    max displacement          288.8 u
    output422   before legalizing (516.7, 417.6)   after (517.7, 206.8)
    res0_valid (output)        143.3  407.0 -263.7 (VIOLATED)

The port buffers of the result outputs ended up in the spine, 200 um from their
pins, and the worst slack fell to -263.7 ps.

Exclusive regions kept other cells out during global placement as well, and
timing held (-78.3 ps with the egress fenced, +23.8 ps without). The trial clock
tree on that placement, however, had 16 levels, against 6 without fences:

::

    CTS-0102  Path depth 11 - 16
    CTS-0901  Latency 323.0 - 462.7 ps, skew 139.6 ps

Fix
---

The fences were dropped, and the result registers are put in place by script
instead. The plan's west-end position for the slave costs nothing in timing
here, since the AHB paths keep over 150 ps of slack, so the deviation is noted
in the top floorplan note.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ps)
     - total (ps)
     - largest legalizer move (um)
     - trial tree, top registers (ps)
   * - inclusive regions
     - -263.7
     - -13740
     - 288.8
     - not built
   * - exclusive regions for the fabric side and the FIFO
     - +23.8
     - 0
     - 105.1
     - 462 to 486
   * - no regions
     - +21.5
     - 0
     - 88.8
     - 240 to 280

Open
----

The largest legalizer move is still 88.8 um without fences. It was not traced.
