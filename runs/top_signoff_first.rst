First whole sign-off run of the top
===================================

The routed top of the run record "Clock tree and routing of the top" (RTL of
commit 653760e, layout of 17:43) went through its first whole sign-off run,
with the slice's own hand-off views. The verdict was SIGNOFF FAIL. Lock,
design, bench, coverage, mutants (29 of 30 and 19 of 20), gate simulation,
size, equivalence, RTL comparison, placement, macros, grid, routing, power,
IR drop (VDD 0.69% and VSS 0.37%, against the top's 2%), LVS, corners,
parasitics, slack, clocks, electrical, sdc, exceptions and goals passed.
Five checks failed:

::

    structure unread_input  1 unread inputs not listed under [[allow]] what = "unread_input": ahb_trans[0]
    crossings unlisted/func 56 crossings with no [[crossing]] entry: u_slice0.scan_out[7] (asynchronous)
                            to u_slice1.scan_in[7] (lookup_clk) ...
    crossings other/lookup_rst_n  matches no crossing that an earlier entry has not taken
    drc rule/M6.W.2         3218 of 'Max. vertical width of M6 : 640nm' at (510.37, 190.08) ...
    drc rule/V7.M7.EN.1     14 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    constrained endpoints/func   56 endpoints are unconstrained: u_slice1/scan_in[0] ...
    constrained endpoints/shift  64 endpoints are unconstrained: scan_out[0] ...
    levels lpm_slice        no run of its own has judged this GDS

Causes and fixes
----------------

* ``ahb_trans[0]`` is unread by design, because the slave treats sequential
  and nonsequential transfers alike. It is listed under ``[[allow]]`` with
  that reason.
* The slice's timing views were written in the functional mode, where
  ``scan_en`` is held low and the slice's scan outputs are constant, so the
  views had no arc to ``scan_out``. The scan inputs of ``u_slice1`` to
  ``u_slice7`` and the top's scan outputs were then untimed, and the crossing
  search took the slice scan outputs as asynchronous. The views are now
  written with ``scan_en`` free (commit a444b49), and CI's early run of the top
  on such views passes its constrained check.
* The reset crossing entry for the shift mode matched nothing, because the
  crossing search leaves out a mode that only shifts scan chains. It was
  dropped.
* The M6 width markers lie in the via stacks from M5 to M8 under the top's M8
  straps, which were 2 um tall. The stacks now keep to six rows of cuts
  (commit ea455b3). The V7 enclosure markers lie on the grid at the south
  edge and were not changed. The deck ran on 740 of the die's 3,698 windows.
* The check ``levels`` needs a run of the slice's own on the GDS that the top
  uses. We did not find which of the slice's GDS files differed from the one
  that the slice's passing run judged. The slice's views are rebuilt from its
  final layout, and both runs are to be repeated on them.

A second whole run on the layout with these fixes was started at 19:03.
