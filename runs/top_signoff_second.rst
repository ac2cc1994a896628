Second whole sign-off run of the top
====================================

The top was routed again with the fixes of the run record "First whole
sign-off run of the top" (via stacks of six rows, the unread HTRANS bit listed,
the shift-mode reset crossing dropped, the slices' power given) and went
through its second whole sign-off run, with the slice's hand-off views of 17:34.
The verdict was SIGNOFF FAIL, on four checks. The run took 68 minutes, 4,072 s
of it in the deck.

::

    crossings   unlisted/func   56 crossings with no [[crossing]] entry: u_slice0.scan_out[7] (asynchronous)
                                to u_slice1.scan_in[7] (lookup_clk) ...
    ir          drop/VDD        5.095 % (at most 2), 35.7 mV at u_slice1 (261.048, 98.28)
    ir          drop/VSS        4.6584 % (at most 2), 32.6 mV at u_slice7 (758.928, 328.32)
    constrained endpoints/func  56 endpoints are unconstrained: u_slice1/scan_in[0] ...
    constrained endpoints/shift 64 endpoints are unconstrained: scan_out[0] ...
    levels      lpm_slice       no run of its own has judged this GDS

Every other check passed. The deck found no marker beyond those that stock
blocks have too, on 740 of the die's 3,698 windows, so the M6 width and V7
enclosure markers of the first run are gone. Setup slack is +48.9 ps and hold
slack +20.6 ps, with the slices timed by their views.

Causes
------

* Crossings and constrained endpoints: the views of 17:34 were written before
  the slice's views kept the arcs to its scan outputs, so the same 56 scan hops
  as in the first run stay untimed. Flat timing times them, and the check will
  see them once the views are written again.
* Drop: with the slices' 62.5 mW each, the drop reaches 5.1% of VDD, and it
  lies at the slices alone. The top's own cells see at most 0.84%. We ran the
  check's own analysis again on its database with one layer group at a time
  made nearly ideal:

  .. list-table::
     :header-rows: 1

     * - layers taken as ideal
       - VDD drop
     * - none
       - 5.09%
     * - M8, V8 and M9
       - 4.32%
     * - V5 to V7 and M6, M7
       - 4.21%
     * - M5
       - 0.51%

  Nearly all of the drop is in M5, that is in the slices' own supply pins,
  the 0.12 um straps that the slice's grid ends in. The check reports one node
  for each slice, at its centre, so it takes each slice's power there, and the
  whole current of a slice runs along those straps to it. In the slice the
  current is drawn all over its grid, which the slice's own run measures at
  0.24%. The part of the top's grid, from the bumps to the tops of the slices'
  straps, stays near 0.5%.
* Levels: no run of the slice's own has judged the GDS in its views.

What is open
------------

The crossings, constrained and levels items wait for the slice's views and
GDS to be written again and judged by a whole run of the slice. The drop
stands as a fault of the check's model of a hardened block, with its figures,
in the pending list. ``make kamsack_lpm.ir-share`` stands in for it: the same
grid analysis with the bumps as sources, the slices at 62.5 mW, no power in
the top's own cells and M5 taken as ideal reads 0.356% on VDD and 0.420% on
VSS, and it refuses the slices at seven times their power (2.494% and
2.939%). Its layer resistances come from the platform's wire and via figures,
with M8 and M9 at M7's, so they are close to but not the same as sign-off's.
