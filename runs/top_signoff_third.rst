Third whole sign-off run of the top
===================================

The slice's timing views were written again from its final layout with
``scan_en`` free, so that they keep the arcs to the slice's scan outputs, and
the slice's own whole run passed on the GDS that those views hold. The top was
then built again from synthesis on these views and went through its third whole
sign-off run. The run took 57 minutes, 3,412 s of it in the deck.

Every check passed apart from the drop, which stands open in the pending list,
and three pending rows of the second run that nothing failed any more:

::

    crossings    pending/unlisted/func: nothing fails under the pending row ...: remove the row
    constrained  pending/endpoints/func, pending/endpoints/shift: nothing fails under the pending row ...
    levels       pending/lpm_slice: nothing fails under the pending row ...
    ir           drop/VDD: 5.095 % (at most 2), 35.7 mV at u_slice1 (261.048, 98.28) [open: tool: ...]
    ir           drop/VSS: 4.6584 % (at most 2), 32.6 mV at u_slice7 (758.928, 328.32) [open: tool: ...]
    SIGNOFF FAIL kamsack_lpm (not signed off): 25 passed; failed: crossings, constrained, levels; open: ir

With those rows removed, a run of the checks crossings, constrained, levels and
ir alone passes the first three and leaves the drop open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, top timed with the slice views
     - +61.1 ps
   * - hold slack, top timed with the slice views
     - +23.2 ps
   * - flat setup and hold at SS, functional mode
     - +31.2 ps (inside a slice) and +23.5 ps
   * - flat hold at FF
     - +2.9 ps, a scan input inside a slice
   * - worst hop in flat timing
     - +127.6 ps setup at SS, +30.3 ps hold at FF
   * - port registers off the mean
     - -17.3 to +5.0 ps at SS, -3.0 to +19.6 ps at FF
   * - power in the workload
     - 506.2 mW, 500 mW of it the slices'
   * - drop, sign-off (each slice at one node)
     - 5.10% VDD, 4.66% VSS
   * - drop, the top's share (``make kamsack_lpm.ir-share``)
     - 0.356% VDD, 0.420% VSS
   * - deck, router, global route
     - no marker beyond the stock ones on 740 of 3,698 windows, 0 violations,
       no overflow

Not checked: the deck on the other 2,958 windows, and the drop with the slices'
current spread over their own grids.
