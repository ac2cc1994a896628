Sign-off of both levels from a clean checkout
=============================================

We cloned commit e69a9db into an empty folder with an empty build folder and
ran ``make signoff`` at 8 threads. It rebuilt both levels from synthesis to
GDS, ran the command's whole run at both levels and then the project checks. It
took 1 h 46 min (22:57 to 00:43 for the flow and both sign-off runs), of
which the top's drc check alone took 48 min.

The clone lay outside the folder that holds the locked limits, so the lock
check reported N/A in both runs. Every other verdict is as follows::

    SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN  ir           0 of 2 items passed, 2067 s
            fail drop/VDD: 5.095 % (at most 2), 35.7 mV at u_slice1 (261.048, 98.28) [open: tool: ...]
            fail drop/VSS: 4.6584 % (at most 2), 32.6 mV at u_slice7 (758.928, 328.32) [open: tool: ...]
    SIGNOFF OPEN kamsack_lpm (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

This is the top's first whole run after the stale pending rows were removed,
and it shows the verdict that the last records had inferred. The figures of
the earlier records came back unchanged, which shows that the flow repeats at
a fixed thread count:

.. list-table::
   :header-rows: 1

   * - figure
     - earlier records
     - this run
   * - slice setup at SS, hold at FF
     - +8.7 ps, +2.9 ps
     - +8.7 ps, +2.9 ps
   * - slice synthesized cells, power in the workload
     - 17,200, 62.5 mW
     - 17,200, 62.45 mW
   * - top setup and hold on the slice views
     - +61.1 ps, +23.2 ps
     - +61.1 ps, +23.2 ps
   * - flat setup at SS, hold at FF
     - +31.2 ps, +2.9 ps
     - +31.2 ps, +2.9 ps
   * - top drop, VDD and VSS
     - 5.10%, 4.66%
     - 5.095%, 4.658%
   * - port skew, top (lookup mean at SS and FF)
     - 468.3 ps, 302.2 ps
     - 468.3 ps, 302.2 ps

The project checks passed: port skew of both levels, flat timing at SS and FF in
both modes with the hop budgets, the four-state reset and scan shift
simulations on the routed netlists, the SLVT share (7.3% of 206,602 cells in
the whole design) and the floorplan checks of both levels. The old project drop
check, which left out the top's cells and took the slices' current at their
straps, was still running when we stopped the run for the next one.

What followed from this run:

* The reason on the drop rows was checked against the current files of the
  command (run record "Static drop at the top"). The command takes each strap's share
  of a slice's current at the strap's midpoint, not at one node of the slice.
* The flat timing at FF showed 124 hop paths over the slice's 40 ps output
  hold budget when the launch clock is read at its early arrival, and the
  shift-mode budgets did not add up to one hop. The shift budgets were fixed in
  the slice constraints, and the hop table now also reads the launch clock at
  its mean, from which the budgets count.
* The clock depth report found 16 slice clock buffers without a load, left by
  the SRAM leaves' move up the tree. They are now removed in the flow.
