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

![routed top with its eight slices](doc/kamsack_lpm_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the floorplans in `doc/floorplan_slice.rst` and
`doc/floorplan_top.rst`, the design review in `doc/design_review.rst` and the
test plan in `doc/verification.rst`. Runs that decided something are recorded
in `runs/`, with the table of runs in `runs/runs.csv`.

## Targets

Slice, bench, coverage and mutant figures are from the slice's whole sign-off
run at commit ec0948b on the slice's final GDS (RTL as of 653760e), which gave
SIGNOFF PASS. Top figures are from the runs named in their rows.

| target | specification | measured | from |
|---|---|---|---|
| throughput | at least 1.984 lookups a clock | 2.000 | bench run `workload` |
| latency | at most 116 clocks, the same for every lookup | 108 (min 108, max 108) | all ten bench runs |
| lookup clock, slice, routed | 833 ps at SS, 25 ps uncertainty, 5% OCV | setup +8.7 ps at SS; hold +13.8 ps at SS, +2.9 ps at FF | slice sign-off |
| lookup clock, top, routed | as above | setup +15.9 ps at SS, hold +2.9 ps at FF (flat, both levels) | `runs/top_clock_tree.rst` |
| port skew, slice | 5% of the period (41.7 ps) | 28.3 ps | slice sign-off |
| SLVT share | at most 25% of cells | 5.4% (slice) | `make lpm_slice.slvt` |
| slice outline | rectangular, 53% utilization | 155.952 x 174.96 um, 53.6% placed, 55.4% routed | `doc/floorplan_slice.rst`, slice sign-off |
| die | L, bounding box 2:1, notch 40% x 45% | 853.2 x 426.6 um | `doc/floorplan_top.rst` |
| channels between slices | at most 12 um | 10.8 um | `doc/floorplan_top.rst` |
| static IR drop, slice | 1% of the 3% | 0.24% (62.5 mW) | slice sign-off |
| static IR drop, top | 2% of the 3% | sign-off 5.10% VDD, 4.66% VSS (open, `tool:` row); own check of the top's share 0.36% VDD, 0.42% VSS | `runs/top_signoff_second.rst`, `make kamsack_lpm.ir-share` |
| DRC, slice | clean | 0 router and 0 deck violations | slice sign-off |
| DRC, top | clean | 0 router and 0 deck violations beyond the stock block's classes (740 of 3,698 windows) | `runs/top_signoff_second.rst` |
| cells | slice about 25,000, top 12,000 (estimates) | slice 17,200 synthesized, top 8,827 placed | slice sign-off, `runs/top_slice_views.rst` |
| RTL coverage | 90% of lines and branches | 100% lines, 100% branches | slice sign-off |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 80% | slice sign-off |

Every figure that passes through an SRAM rests on the macro's typical-only
timing view with a 10% derate, so it is an estimate.

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL of both
levels, the self-checking testbench (ten runs, all passing at both levels),
the slice from synthesis to GDS and its hand-off views, with a whole sign-off
run that gives SIGNOFF PASS, the top through routing and GDS with flat timing
across both levels, and the checks of our own (floorplan, SLVT, port skew,
four-state reset simulation, scan shift simulation).

Open: the top's sign-off. Its third whole run, on the slice views that keep
the scan arcs and with the slice's own run on the same GDS, fails only the
drop check, which stands in `signoff/pending` (records
`runs/top_signoff_first.rst`, `runs/top_signoff_second.rst` and
`runs/top_signoff_third.rst`). Sign-off reads
5.10% on VDD and 4.66% on VSS against the top's 2%, because it takes each
slice's 62.5 mW at one node, so the slice's current runs along its own thin M5
straps. Those rows start with `tool:`. Our own check,
`make kamsack_lpm.ir-share`, stands in for it: from the bumps to the slices'
straps the top's grid drops 0.36% on VDD and 0.42% on VSS.

The design is not signed off.

## RTL freeze

The RTL is frozen as it stands in commit 653760e, the last commit that changed
`rtl/`. The slice's sign-off run, the top's routed layout and every figure
above were made from it. A change to `rtl/` now needs a reason from a report,
a review or a failing test, and is made as an ECO: a patch in `eco/` that make
applies to a copy, with a sign-off configuration of its own.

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
