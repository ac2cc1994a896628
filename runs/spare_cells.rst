Spare cells at both levels
==========================

Release 1.1 carries tied-off spare cells at both levels, so that a later fix
can be made in metal alone. The placement hook ``flow/spare_cells.tcl`` and the
settings in each level's ``config.mk`` add them after global placement, and the
integration note (section Spare cells) says where they are and how a fix uses
them. We built both levels with them on one machine with 4 threads: the slice
from an empty build folder to GDS (``make lpm_slice.gds``), its views, and the
top to GDS on those views (``make kamsack_lpm.final``). The slice then had a
whole sign-off run, and the top a run of the slack, clocks, electrical,
structure and layout groups. ``make ci`` ran once on the same build.

For comparison we built the committed flow without spares from the same
commit in a scratch folder. Its slice came out as the release layout (24,416
cells, 4,857 hold buffers, every scan input behind a hold buffer), and its top
also (12,146 cells, 6.8% SLVT), so the release figures below serve as before.

Spares
------

``make lpm_slice.spares`` and ``make kamsack_lpm.spares`` listed the final DEFs
and passed, and both ``spares-faults`` targets saw their four planted faults
refused.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - regions with a set
     - spare cells
     - tie cells
     - share of the final standard cells
   * - ``lpm_slice``
     - 6 x 5
     - 30
     - 240
     - 60
     - 0.99% of 24,215
   * - ``kamsack_lpm``
     - 8 x 3
     - 21 (three over the notch have no room)
     - 147
     - 42
     - 1.13% of 12,988

The tree builder saw the same 6,553 sinks in the slice as without spares, so no
spare flip-flop joined the tree. Repair warned that it left the 60 tie cells of
the slice as they were, which the dont_touch asks for, and no spare was sized,
buffered or removed.

Our layout check at placement first failed on the spare flip-flops, whose
clock pins the timer counts as unclocked:

::

    LAYOUT CHECK FAILED
      check_setup in mode func: Warning: There are 30 unclocked register/latch pins.

The check already drops endpoints that a tie cell or case analysis holds
constant, and now drops the count line when all its pins went that way. A
spare flip-flop with its clock pin cut from the tie net is a new planted fault
of ``make LEVEL.check-faults``, and the check refuses it. The slice floorplan
check and the scan chain tracer leave ``spare_`` flip-flops out of the chain
count.

Slice sign-off
--------------

``signoff run signoff/lpm_slice.toml --out build/signoff_spares -v`` (13.4 min)
ended SIGNOFF FAIL with 27 checks passed and two failed:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
    FAIL  record       18 of 19 items passed
            fail wire_length_um: 2.0782e+05, recorded as 2.1398e+05 (within 4.28e+03)

No check refused the spares themselves. Structure, equiv, rtl, constrained,
clocks, slack, placement, routing, lvs and drc all passed with them, and none
needed an entry in the configuration.

The flow gives the scan inputs of the slice no port buffer of their own. The
scan stitch joins each ``scan_in`` port straight to the first flip-flop of its
chain, and the release layout passed only because hold repair after the tree
had put a buffer behind each of the eight ports. The spares change the legalized
placement, so the tree and its hold repair came out differently: 4,419 hold
buffers against 4,857, none of them on ``scan_in[1]``. The missing 438 buffers
also take 2.9% off the wire length, beyond the 2% that the record allows.

In a scratch copy we put a ``BUFx2`` behind each scan input in the stitch.
Electrical then passed, but the layout moved again and setup failed at SS:

::

    fail setup/func/SS: -0.035138 ns (at least 0), in_write_lane[1] to
      levels[0].u_level.lanes[1].u_issue_write_gate.u_icg/ENA

That path is the level-0 issue gate fed from a hop port, which the port gate
repair handles. A buffer at each scan input belongs in the scan stitch, tried
together with that repair, and is not part of this change. The record figures
are renewed (``--record``) once the 1.1 layout is settled.

.. list-table::
   :header-rows: 1

   * - ``lpm_slice``, sign-off
     - release
     - with spares
   * - setup at SS
     - +9.5 ps
     - +7.8 ps
   * - hold at SS and FF
     - +12.7 ps, +2.7 ps
     - +20.3 ps, +5.0 ps
   * - standard cells, final
     - 24,416
     - 24,215
   * - hold buffers
     - 4,857
     - 4,419
   * - cell area
     - 3,834.2 um2
     - 3,844.8 um2
   * - wire length
     - 213,984 um
     - 207,820 um
   * - power in the workload (TT)
     - 62.45 mW
     - 62.35 mW
   * - drop, VDD and VSS
     - 0.212%, 0.206%
     - 0.311%, 0.312%
   * - SLVT share, final
     - 7.6%
     - 6.4%
   * - router violations, DRC
     - 0, 0
     - 0, 0

The drop rose by a tenth of a point and stays inside the slice's 1%. Its worst
point is a leaf clock buffer (``clkbuf_leaf_30_lookup_clk``, at 20.4, 161.2 um).
We did not look further into it.

Top
---

``signoff run signoff/kamsack_lpm.toml --only slack,clocks,electrical,structure,layout``
(12.8 min) ended SIGNOFF PARTIAL with 9 checks passed and ir open on its two
pending rows (5.095% on VDD, 4.6587% on VSS, as in the release).

.. list-table::
   :header-rows: 1

   * - ``kamsack_lpm``
     - release
     - with spares
   * - setup at SS
     - +78.1 ps
     - +72.2 ps
   * - hold at FF
     - +18.8 ps
     - +20.8 ps
   * - standard cells, final
     - 12,146
     - 12,988
   * - SLVT share, final (whole design)
     - 6.8% (7.6%)
     - 11.7% (6.8%)
   * - hold buffers
     - 2,196
     - 2,607
   * - global route overflow, final
     - 2
     - 14

The top grows for two reasons. A top built without its own spares on the new
slice views (scratch folder) had 12,612 cells, 2,418 hold buffers and 7.6%
SLVT, so the slice views account for 466 cells, and the top's spares for 189
cells and about as many again from repair, with 560 more SLVT cells. The
global route of the top left 14 tracks of overflow where the build without
spares left 2, and detailed routing cleared both (no router violation).

Other runs
----------

* ``make ci`` (12.7 min) passed: the bench of both levels, the clock gate
  check and its fault, mutants and coverage of the top, the placed slice with
  its layout and floorplan checks and their planted faults, the SLVT share
  (5.5% placed), equivalence of the placed slice with the RTL (equivalent,
  spares included), and the early sign-off of both levels (SIGNOFF PARTIAL,
  nothing failed).
* ``make scan-shift SIM_STAGE=6_final``: all ten chains shifted clean through
  both routed netlists (817 and 818 flip-flops a slice chain, 1,402 and 475 in
  the top's chains), with the spare flip-flops off the chains.
* ``make kamsack_lpm.floorplan-check``: passed, with no spare in the notch.

Not checked
-----------

* The drc group and a whole run of the top, and the project checks of ``make
  signoff`` other than the scan shift (port skew, flat timing, the top's drop
  share, clock depth, hold buffer report, four-state simulation, hand-off).
* No metal-only fix was made with the spares, so the steps in the integration
  note and the ``[frozen]`` check of such a fix have not been run.
* The record of ``runs/signoff.csv`` was not renewed.
