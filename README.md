# Kamsack-LPM

Kamsack-LPM is the longest-prefix-match engine of one 1.6 Tb/s ingress
pipeline, in ASAP7 at 1.2 GHz. It looks up two 128-bit IPv6 or IPv4 keys per
clock for 16 virtual routing instances that share one merged trie with a 4-bit
stride, and returns each key's next-hop index 108 clocks later. The 32 trie
levels are pipeline stages, each with its own SRAM and SEC-DED protection.
Eight identical hardened slices (`lpm_slice`, four levels and 16 SRAM macros
each) form a chain through the top (`kamsack_lpm`), which holds the key
ingress, the default routes, a 32-bit AHB-Lite slave with the write FIFO, and
the result egress with the error counters. The die is an L whose notch belongs
to the ingress parser.

![placed slice](doc/lpm_slice_placed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the floorplans in `doc/floorplan_slice.rst` and
`doc/floorplan_top.rst`, the design review in `doc/design_review.rst` and the
test plan in `doc/verification.rst`. Runs that decided something are recorded
in `runs/`, with the table of runs in `runs/runs.csv`.

## Targets

Bench, coverage and mutant figures are from commit 84df517. Layout figures
are from the runs named in their rows, with the commits their records give.

| target | specification | measured | from |
|---|---|---|---|
| throughput | at least 1.984 lookups a clock | 2.000 | bench run `workload` |
| latency | at most 116 clocks, the same for every lookup | 108 (min 108, max 108) | all ten bench runs |
| lookup clock at SS, slice | 833 ps, 25 ps uncertainty, 5% OCV | +30.3 ps WNS, placed, ideal clocks | `runs/slice_first_placement.rst` |
| lookup clock at SS, top | as above | +17.7 ps WNS, placed, ideal clocks, views of the placed slice | `runs/top_slice_views.rst` |
| hold at SS and FF | 10 ps uncertainty | not measured after a clock tree yet | |
| SLVT share | at most 25% of cells | 5.7% (slice, placed) | `make lpm_slice.slvt` |
| slice outline | rectangular, 53% utilization | 155.952 x 174.96 um, 53.1% | `doc/floorplan_slice.rst` |
| die | L, bounding box 2:1, notch 40% x 45% | 853.2 x 426.6 um | `doc/floorplan_top.rst` |
| channels between slices | at most 12 um | 10.8 um | `doc/floorplan_top.rst` |
| static IR drop | at most 3% (top 2%, slice 1%) | not run | |
| cells | slice about 25,000, top 12,000 (estimates) | slice 16,453, top 8,827 | `runs/slice_synthesis.rst` |
| RTL coverage | 90% of lines and branches | 100% lines, 99.3% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL of both
levels, the self-checking testbench (ten runs, all passing at both levels),
the designed floorplans of both levels through placement with scan chains
stitched, the equivalence proof of the placed slice, the floorplan, SLVT,
four-state and scan shift checks of our own, and the early sign-off of both
levels.

Open: clock trees, routing, GDS, the slice abstracts, the full sign-off at
both levels, flat timing across the levels, IR drop and RTL freeze. Every
miss of a sign-off run stands in `signoff/pending`. The design is not signed
off.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the four
design tools listed in `tools/README.rst` (which also says which tool runs
each step), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator
and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench at both levels, the mutants and coverage, the slice's
flow through placement with its layout, floorplan and SLVT checks and the
equivalence proof, and the early sign-off of both levels. Other targets:

    make lpm_slice.place kamsack_lpm.place   # each level through placement
    make four-state scan-shift               # the reset and scan simulations
    python3 model/make_cases.py              # regenerates tests/cases

`build/` holds every result and is never committed.
