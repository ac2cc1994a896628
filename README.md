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

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layouts, sign-off runs and hand-off set were
made by one run of `make signoff` at commit d61ef11, from a clean checkout
with an empty build folder (record `runs/release_1_0.rst`). The commits after
it up to the tag change only documents, run records, the wording of the
pending rows and the sign-off record file. Every figure below comes from that
run unless its row names another.

* `lpm_slice` is signed off: SIGNOFF PASS in the release run and in the
  command's release run (`make signoff-release.lpm_slice`).
* `kamsack_lpm` is not signed off. In the release run every check passed but
  two. The drop check is open on the two rows of `signoff/pending`, which
  start with `tool:`, and the record check failed because the top's setup
  slack had improved by 17 ps, past 2% of the period, over a record file that
  we had not renewed (SIGNOFF FAIL). The record file now holds the release
  run's slack, and the top's whole run repeated on the same layouts with it
  gives SIGNOFF OPEN on the drop rows alone. The command's release run refuses the top for the same two
  reasons.
* On the drop rows, the solver of the check draws the current of each slice at
  the middle of each of its M5 straps, 4 um of thin M5 from the nearest via
  stack, while the slice draws it all along them. Our check of the top share,
  `make kamsack_lpm.ir-share`, reads 1.60% on VDD and 1.48% on VSS against the
  top's 2% (run record "Static drop at the top").
* The project checks pass: flat timing across both levels, port skew, the clock
  gate check, the four-state reset and scan shift simulations, SLVT, the
  floorplan checks, the drop share and the hand-off set with its notch check.

So the design as a whole is not signed off, and the hand-off views come from
the release run's routed databases.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| throughput | at least 1.984 lookups a clock | 2.000 | bench run `workload` |
| latency | at most 116 clocks, the same for every lookup | 108 (min 108, max 108) | all twelve bench runs |
| lookup clock, slice, routed | 833 ps at SS, 25 ps uncertainty, 5% OCV | setup +9.5 ps at SS, hold +12.7 ps at SS and +2.7 ps at FF | slice sign-off |
| lookup and fabric clocks, top on the slice views | as above, and fabric 2 ns with 60 ps | setup +78.1 ps at SS, hold +63.1 ps at SS and +18.8 ps at FF | top sign-off |
| flat timing, both levels, extracted | targets met, and no hop within its budgets fails flat | setup +29.5 ps (func) and +233.5 ps (shift) at SS, hold +25.0 ps at SS and +3.9 ps at FF, 0 hop paths within budgets fail | `make kamsack_lpm.flat-timing` |
| port budgets | keys 330 ps, results 415 ps, AHB-Lite 1.0 ns | met, counted from the mean clock arrival | top sign-off |
| port skew | 5% of the period (41.7 ps) | slice 28.3 ps, top 10.6 ps (`lookup_clk`) and 1.8 ps (`fabric_clk`) | both sign-off runs |
| SLVT share | at most 25% of cells | slice 7.6%, top 6.8%, whole design 7.6% | `make design.slvt` |
| slice outline | rectangular, 53% utilization | 155.952 x 174.96 um, 53.6% placed, 55.4% routed | slice sign-off |
| die | L, bounding box 2:1, notch 40% x 45% | 853.2 x 426.6 um, notch 341.28 x 191.97 um | top sign-off (goal), notch check |
| channels between slices | at most 12 um | 10.8 um | `doc/floorplan_top.rst` |
| static IR drop, slice | 1% of the 3% | 0.21% VDD, 0.21% VSS | slice sign-off |
| static IR drop, top | 2% of the 3% | project check 1.60% VDD, 1.48% VSS, sign-off 5.10% and 4.66% (open, `tool:`) | `make kamsack_lpm.ir-share`, top sign-off |
| static IR drop, worst slice point, both levels | 3% | 1.82% VDD, 1.69% VSS | sum of the two rows above |
| DRC | clean (no class beyond a stock block's) | 0 router and 0 deck violations at both levels | both sign-off runs |
| LVS | clean | pass at both levels | both sign-off runs |
| cells | slice about 25,000, top 12,000 (estimates) | synthesized 17,200 and 6,241, final 24,416 and 12,146 standard cells, whole design 207,474 and 128 SRAMs | sign-off, `make design.slvt` |
| RTL coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.3% | both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | slice 96.7% and 80%, top 100% and 95% | both sign-off runs |

Figures whose path passes through an SRAM rest on the typical-only timing
view of the macro with a 10% derate and are estimates.

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL of both
levels, the self-checking testbench (twelve runs at both levels) with the
clock gate check beside it, both levels from synthesis to GDS, the slice's
sign-off, flat timing across both levels, the slice port budgets, the hand-off
set with the L outline and pin tables, and the integration note.

Open:

* The top's two drop rows (`tool:`), above.
* DRC at both levels runs on the windows that the command samples
  (58 of 288 windows of the slice, 740 of 3,698 of the top), not on the whole layout.
* Six clock-gate mutants survive in sign-off's mutant check, because the check
  that kills them reaches inside the design and runs beside the bench
  (`make clock-gates`).
* Flat hold at FF: read with the launching register's clock at its early
  arrival, 82 hop paths fall up to 6.8 ps short of the slices' 40 ps output
  hold budget on every instance. Read from the mean arrival, from which the
  budgets count, every instance keeps at least 12.8 ps inside it, and flat hold
  passes by at least 32.1 ps on every hop (`doc/integration.rst`, Port
  budgets).
* The top's record check failed in the release run on a stale record file.
  The file is renewed from the release run's slack, and the top's whole run
  repeated on the same layouts with it gives SIGNOFF OPEN, 29 checks passed
  and only the drop rows open. A second `make signoff` from a clean checkout
  at 962dd0c, with the renewed file, ended with no failed step, the same
  figures, SIGNOFF PASS for the slice and SIGNOFF OPEN for the top on the drop
  rows alone (record `runs/release_1_0.rst`).
* Weaknesses we know of are listed in `doc/verification.rst` (Not checked) and
  in the run records.

## RTL freeze

The RTL is frozen as it stands in commit 653760e, the last commit that changed
`rtl/`. Every figure above was made from it. A change to `rtl/` now needs a
reason from a report, a review or a failing test, and is made as an ECO. The
ECO is a patch in `eco/` that make applies to a copy, with a separate sign-off
configuration.

## Documents

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the floorplans in `doc/floorplan_slice.rst` and
`doc/floorplan_top.rst`, the integration note in `doc/integration.rst`, the
design review in `doc/design_review.rst` and the test plan in
`doc/verification.rst`. Runs that decided something are recorded in `runs/`,
with the table of runs in `runs/runs.csv`.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the four
design tools listed in `tools/README.rst` (which also says which tool runs
each step), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator
and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench at both levels, the clock gate check, the mutants and
coverage, the slice's flow through placement with its layout, floorplan and
SLVT checks and the equivalence proof, and the early sign-off of both levels.
At the release commit it passed from a clean checkout with an empty home
folder in 14.5 minutes.

    make signoff             # both levels to GDS, both sign-off runs, every own check, the hand-off set
    make signoff-release     # the command's release run of each level
    make handoff             # the hand-off set alone, into build/handoff
    python3 model/make_cases.py

`build/` holds all results and is not committed.
