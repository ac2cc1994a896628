Release 1.0 sign-off run
========================

We cloned commit d61ef11 into an empty folder beside the locked limits, with an
empty build folder, and ran ``make signoff`` at 8 threads. It rebuilt both
levels from synthesis to GDS, ran the command's whole run at both levels, the
project checks and the hand-off set. It took 2 h 23 min (01:12 to 03:35), of which
the top's drc check took 71 min while the command's release run of the top ran
beside it. CI (``.ci/run``) passed at the same commit from a clean checkout
with an empty home folder in 14.5 minutes.

Verdicts
--------

::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  ir           0 of 2 items passed, 2321 s
            fail drop/VDD: 5.095 % (at most 2), 35.7 mV at u_slice1 (261.048, 98.28) [open: tool: ...]
            fail drop/VSS: 4.6583 % (at most 2), 32.6 mV at u_slice6 (592.176, 328.32) [open: tool: ...]
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.078114, recorded as 0.061088 (within 0.0167)
    SIGNOFF FAIL kamsack_lpm (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults

The record check failed because the top's setup slack had improved by 17 ps,
past the record's 2% of the period. The slice's new tree (below) changed the
slice views, and the top's tree and repair came out differently on them. We had
not renewed ``runs/signoff.csv`` after that change. We renewed the slack
figures of both levels from this run's layouts (``signoff run ... --only slack
--record``, commit c85c4bd) and started the top's whole sign-off run again on
the same build at commit 62c031d, which differs from d61ef11 only in the
record file, the pending rows' wording and documents. It took 95 minutes and
ends as the release run should have::

    OPEN  ir           0 of 2 items passed, 1363 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN kamsack_lpm (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

To show the same from a clean checkout, we then cloned commit 962dd0c (the
renewed record file and documents on top of d61ef11) into a second empty
folder and ran ``make signoff`` again at 8 threads. It took 2 h 11 min (03:39 to
05:50) and ended with no failed step. Both levels' figures are identical to
the release run's, every project check passed with the same figures, and the
verdicts are::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN kamsack_lpm (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The command's release runs (``make signoff-release``), started beside the
sign-off runs on the same layouts:

::

    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL kamsack_lpm (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

The release run allows no open row, so it refuses the top for the two drop
rows, and for the stale record as above.

Changes since the clean-checkout run at e69a9db
-----------------------------------------------

* The slice's clock tree loses 22 buffers (16 that drove nothing and 6 that
  drove only those) that the SRAM leaves left without a
  load when they moved up the tree (``flow/lpm_slice/sram_clock.tcl``).
* The slice's shift-mode hop budgets keep 250 ps inside the slice, as in the
  functional mode, so that the budgets add up to one hop.
* The bench has twelve runs (``bursts`` and ``saturation`` added) and new
  cases that catch two functional mutants, and the clock gate check runs
  beside it.
* The project drop check draws each slice's current where the slice draws it, and
  counts the top's cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lpm_slice``
     - ``kamsack_lpm``
   * - setup at SS, sign-off
     - +9.5 ps
     - +78.1 ps (on the slice views)
   * - hold at SS and FF, sign-off
     - +12.7 ps, +2.7 ps
     - +63.1 ps, +18.8 ps
   * - flat timing, both levels, setup at SS (func, shift)
     -
     - +29.5 ps, +233.5 ps
   * - flat timing, hold at SS and FF
     -
     - +25.0 ps, +3.9 ps (inside a slice)
   * - hop paths within their budgets that fail flat
     -
     - 0 of 7,220 (func), 0 of 7,348 (shift)
   * - port skew at SS
     - 28.3 ps
     - 10.6 ps (``lookup_clk``), 1.8 ps (``fabric_clk``)
   * - mean clock arrival at the registers, SS, TT, FF
     - 283.6, 206.7, 163.4 ps
     - 469.6, 360.1, 301.6 ps
   * - drop, VDD and VSS, sign-off
     - 0.212%, 0.206%
     - 5.095%, 4.658% (open)
   * - drop, project check of the top share
     -
     - slices 1.603% and 1.484%, top cells 0.927% and 0.764%
   * - power in the workload (TT)
     - 62.3 mW
     - 506.4 mW, 500 of it the slices
   * - cells, synthesized (sign-off's count)
     - 17,200
     - 6,241
   * - standard cells, placed and final
     - 19,018 and 24,416
     - 8,698 and 12,146
   * - SLVT share, final
     - 7.6%
     - 6.8% (whole design 7.6% of 207,474 cells)
   * - utilization (routed)
     - 55.4%
     - 61.0%
   * - DRC, router and deck
     - 0 and 0 (58 of 288 windows)
     - 0 and 0 (740 of 3,698 windows)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.3%
   * - mutants, all and control
     - 96.7%, 80%
     - 100%, 95%
   * - hold buffers in the slice
     - 4,857
     -

Project checks
--------------

All project checks passed: port skew at both levels, flat timing at SS and FF in
both modes with every hop held to the slice budgets, the four-state reset
simulation on the RTL and the routed netlists, the scan shift simulation
through every chain of both routed netlists, the clock gate check in all twelve
bench runs, the SLVT share, the floorplan checks of both levels, the top's drop
share, the clock depth and hold buffer reports, and the hand-off set with its
notch check. Their fault targets were not part of this run.

At FF, 82 of the 7,220 functional hop paths and 90 of the 7,348 shift-mode
hop paths use more than the slices' 40 ps output hold budget when the
launching register's clock is read at its early arrival (up to 6.8 ps more in
both modes). The flat timing logs at FF read::

    fast_func.log:  hop ports: 7220 hop paths checked, 82 over a slice budget, 0 within the budgets but failing flat
    fast_shift.log: hop ports: 7348 hop paths checked, 90 over a slice budget, 0 within the budgets but failing flat

The hop table of the shift mode (``flat_timing/hops_fast_shift.txt``) has one
more such path than the functional one on each of the eight hops that have
any. Read at the mean arrival, from which the budgets count, every instance
keeps at least 12.8 ps inside it in both modes, and flat hold holds by at
least 32.1 ps on every hop.

Outline probe
-------------

We read the release run's hand-off abstract of the top into OpenROAD with
``make handoff.outline-probe`` (``scripts/outline_probe.tcl``,
with ``OUTLINE_PROBE_LEF`` set to that abstract, output in ``build/probe``).
The probe reads the kit's technology LEF, whose ``OVERLAP`` layer is commented
out, and adds that layer to the database before it reads the abstract. It
places the block at the origin of a die of its own size and one inverter in
rows of the cell site, either in the notch or in the leg. An earlier probe of
the same question read a copy of the kit's technology LEF with that line
changed, which the project does not do. This one replaces it.

::

    OVERLAP added, inverter in the notch:  detailed_placement: done
                                           check_placement: passed
                                           u_cell at (682.560, 96.120) in the notch
    OVERLAP added, inverter in the leg:    [ERROR DPL-0036] Detailed placement failed.
    kit's layers only, notch:              [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced
                                           [ERROR DPL-0036] Detailed placement failed.

The target fails unless the first case passes and the other two are refused.
Given a copy of the abstract without its ``OVERLAP`` polygon, it refused the
inverter in the notch (DPL-0036) and failed.

Not checked in this run
-----------------------

* The DRC deck ran on the windows the command samples, not on the whole die.
* The fault targets of the project checks ran in CI or earlier, not here.
