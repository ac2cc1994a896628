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

## Release 1.1

Release 1.1 is commit 51b2a6d. Its layouts, sign-off runs and hand-off set
were made by one run of `make signoff` at that commit, from a clean checkout
with an empty build folder, followed by `make handoff` (run record "Release
1.1 sign-off run"). The RTL is that of release 1.0. Release 1.1 rebuilds the
clock trees of both levels, orders the scan chains by clock leaf, repairs hold
after global routing with a scripted hold round on the routed database, and
adds tied-off spare cells at both levels for metal-only fixes. Every figure
below comes from the release 1.1 run unless its row names another.

* `lpm_slice` is signed off: SIGNOFF PASS, and also in the command's release
  run (`make signoff-release.lpm_slice`).
* `kamsack_lpm` is not signed off: SIGNOFF OPEN, with every check passed but
  the drop check, which is open on the two rows of `signoff/pending` that start
  with `tool:` (measured again in this run: 5.10% on VDD and 4.67% on VSS).
* On the drop rows, the solver of the check draws the current of each slice at
  the middle of each of its M5 straps, 4 um of thin M5 from the nearest via
  stack, while the slice draws it all along them. Our check of the top share,
  `make kamsack_lpm.ir-share`, reads 1.60% on VDD and 1.48% on VSS against the top's 2%
  with the SRAMs at their Liberty power, and 1.25% and 1.16% at the
  specification's 2.5 mW a macro (`make kamsack_lpm.ir-share-spec`, run record
  "Static drop at the top"). Both targets ran in the release run, with each
  slice at the 62.6 mW that the slice's sign-off measures.
* The project checks pass: flat timing across both levels, port skew, the clock
  gate check, the four-state reset and scan shift simulations, SLVT, the
  floorplan checks, the drop share, the clock depth and hold buffer reports,
  the spare cell lists and the hand-off set with its notch check.

So the design as a whole is not signed off, and the hand-off views come from
the release 1.1 run's routed databases.

### Release 1.0 and release 1.1

Printed by `make release-table`. Release 1.1's column is read from the release
run's build. Release 1.0's is read from a rebuild of its commit d61ef11 at 8
threads, with sign-off's placement, power, slack and clocks checks and our
clock, hold buffer and flat timing reports run on it. Wherever the release 1.0
record has a figure of the table, the rebuild gives the same one (run record
"Release 1.1 sign-off run", Before and after).

| figure | level | release 1.0 | release 1.1 |
|---|---|---|---|
| standard cells, final | slice | 24,416 | 21,321 |
| standard cells, final | top | 12,146 | 11,268 |
| standard cells, final | whole design | 207,474 | 181,836 |
| hold buffers | slice | 4,857 | 1,672 |
| hold buffers | top | 2,196 | 913 |
| hold buffers | whole design | 41,052 | 14,289 |
| clock buffers and clock gates | slice | 323 and 43 | 378 and 43 |
| clock buffers and clock gates | top | 167 and 9 | 181 and 9 |
| clock buffers and clock gates | whole design | 2,751 and 353 | 3,205 and 353 |
| spare cells and their tie cells | slice | 0 and 0 | 240 and 60 |
| spare cells and their tie cells | top | 0 and 0 | 147 and 42 |
| spare cells and their tie cells | whole design | 0 and 0 | 2,067 and 522 |
| utilization | slice | 55.4% | 54.6% |
| utilization | top | 61.0% | 60.9% |
| workload power at TT | slice | 62.3 mW (clock 2.15, sequential 4.65) | 62.6 mW (clock 2.74, sequential 4.66) |
| workload power at TT | top cells | 6.4 mW (clock 1.42, sequential 1.85) | 6.4 mW (clock 1.62, sequential 1.84) |
| workload power at TT | whole design | 506.4 mW (clock 18.62, sequential 39.05) | 507.2 mW (clock 23.54, sequential 39.09) |
| insertion delay at SS | slice registers, slice alone | 283.6 ps | 205.8 ps |
| insertion delay at SS | top's port registers | 469.6 ps | 403.6 ps |
| insertion delay at SS | registers of each slice, flat | 443.1 to 456.6 ps | 368.9 to 378.1 ps |
| insertion delay at TT | slice registers, slice alone | 206.7 ps | 158.3 ps |
| insertion delay at TT | top's port registers | 360.1 ps | 306.1 ps |
| insertion delay at TT | registers of each slice, flat | 330.7 to 340.8 ps | 289.4 to 297.8 ps |
| insertion delay at FF | slice registers, slice alone | 163.4 ps | 133.4 ps |
| insertion delay at FF | top's port registers | 301.6 ps | 254.2 ps |
| insertion delay at FF | registers of each slice, flat | 268.7 to 276.9 ps | 248.2 to 256.5 ps |
| slack, setup at SS, func | slice | +9.5 ps | +38.0 ps |
| slack, setup at SS, shift | slice | +9.5 ps | +38.0 ps |
| slack, hold at SS | slice | +12.7 ps | +16.2 ps |
| slack, hold at FF | slice | +2.7 ps | +10.1 ps |
| slack, setup at SS, func | top | +78.1 ps | +107.1 ps |
| slack, setup at SS, shift | top | +242.3 ps | +277.6 ps |
| slack, hold at SS | top | +63.1 ps | +40.8 ps |
| slack, hold at FF | top | +18.8 ps | +14.6 ps |
| slack, setup at SS, func | flat | +29.5 ps | +34.0 ps |
| slack, setup at SS, shift | flat | +233.5 ps | +269.4 ps |
| slack, hold at SS | flat | +25.0 ps | +34.4 ps |
| slack, hold at FF | flat | +3.9 ps | +10.9 ps |
| hop paths short of the output hold budget at FF, read at the early arrival | flat (func, shift) | 82 and 90 | 117 and 117 |
| port skew, lookup clock | slice | 28.3 ps | 18.4 ps |
| port skew, lookup clock | top | 10.6 ps | 17.7 ps |
| SLVT share | slice | 7.6% | 8.9% |
| SLVT share | top | 6.8% | 6.8% |
| SLVT share | whole design | 7.6% | 8.8% |

Each slice is counted into the top's workload power at 62.5 mW (release 1.0) and 62.6 mW (release 1.1).

The slice's tree is faster because it is built from SLVT buffers, not because
it is shallower: its registers sit behind 7.5 buffers on average, against 6.9
in release 1.0. Built from RVT buffers, the slice's tree misses the 60 ps
target; from LVT buffers it comes 17 ps later than from SLVT, which would take
the top past its target by our estimate (the top was not built on it). The
SLVT tree costs 0.6 mW of clock power in each slice (run record "Release 1.1
sign-off run", Targets). A trunk of fewer and stronger levels, 5.6 buffers a
register, came 24 ps later than the release tree once routed, since its long
nets took 60.6 ps of wire delay against 29.0 ps.

## Release 1.0

Release 1.0 is commit d61ef11. Its layouts, sign-off runs and hand-off set
were made by one run of `make signoff` at that commit, from a clean checkout
with an empty build folder (run record "Release 1.0 sign-off run"). Its
documents were completed at commit 3dcdc1c. `lpm_slice` passed; `kamsack_lpm`
failed on a stale record file and was open on the two drop rows, and the
top's whole run repeated with the renewed record file gave SIGNOFF OPEN on the
drop rows alone.

## Targets

| target | specification | measured in release 1.1 | from |
|---|---|---|---|
| throughput | at least 1.984 lookups a clock | 2.000 | bench run `workload` |
| latency | at most 116 clocks, the same for every lookup | 108 (min 108, max 108) | all twelve bench runs |
| lookup clock, slice, routed | 833 ps at SS, 25 ps uncertainty, 5% OCV | setup +38.0 ps at SS, hold +16.2 ps at SS and +10.1 ps at FF | slice sign-off |
| lookup and fabric clocks, top on the slice views | as above, and fabric 2 ns with 60 ps | setup +107.1 ps at SS, hold +40.8 ps at SS and +14.6 ps at FF | top sign-off |
| flat timing, both levels, extracted | targets met, and no hop within its budgets fails flat | setup +34.0 ps (func) and +269.4 ps (shift) at SS, hold +34.4 ps at SS and +10.9 ps at FF, 0 hop paths within budgets fail | `make kamsack_lpm.flat-timing` |
| port budgets | keys 330 ps, results 415 ps, AHB-Lite 1.0 ns | met, counted from the mean clock arrival | top sign-off |
| port skew | 5% of the period (41.7 ps) | slice 18.4 ps, top 17.7 ps (`lookup_clk`) and 6.5 ps (`fabric_clk`) | both sign-off runs |
| SLVT share | at most 25% of cells | slice 8.9%, top 6.8%, whole design 8.8% | `make design.slvt` |
| slice outline | rectangular, 53% utilization | 155.952 x 174.96 um, 54.6% routed | slice sign-off |
| die | L, bounding box 2:1, notch 40% x 45% | 853.2 x 426.6 um, notch 341.28 x 191.97 um | top sign-off (goal), notch check |
| channels between slices | at most 12 um | 10.8 um | top floorplan note |
| static IR drop, slice | 1% of the 3%, at 2.5 mW a SRAM | 0.24% VDD, 0.24% VSS at the Liberty power, an upper bound | slice sign-off |
| static IR drop, top | 2% of the 3%, at 2.5 mW a SRAM | project check 1.25% VDD and 1.16% VSS, and 1.60% and 1.48% at the Liberty power, sign-off 5.10% and 4.67% at the Liberty power (open, `tool:`) | `make kamsack_lpm.ir-share-spec` and `make kamsack_lpm.ir-share` in the release run, top sign-off |
| static IR drop, worst slice point, both levels | 3% | 1.48% VDD and 1.40% VSS with the top share at 2.5 mW, 1.83% and 1.72% at the Liberty power | sum of the two rows above |
| DRC | clean (no class beyond a stock block's) | 0 router and 0 deck violations at both levels | both sign-off runs |
| LVS | clean | pass at both levels | both sign-off runs |
| cells | slice about 25,000, top 12,000 (estimates) | synthesized 17,200 and 6,241, final 21,321 and 11,268 standard cells, whole design 181,836 and 128 SRAMs | sign-off, `make design.slvt` |
| RTL coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.3% | both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | slice 96.7% and 80%, top 100% and 95% | both sign-off runs |

Figures whose path passes through an SRAM rest on the typical-only timing
view of the macro with a 10% derate and are estimates.

The drop rows are on the conservative side. Sign-off takes the SRAMs' power
from the macro's Liberty view, 3.36 mW a macro at 1.2 GHz, which is 53.8 of the
slice's 62.6 mW in the workload, where the specification fixes 2.5 mW. The top
share was also computed at 2.5 mW a macro, with each slice at its cells'
8.80 mW plus 16 x 2.5 mW. The slice's drop comes only from sign-off,
which reads the macros' power from Liberty and cannot be given a lower figure,
so its 0.24% stands as an upper bound.

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL of both
levels, the self-checking testbench (twelve runs at both levels) with the
clock gate check beside it, both levels from synthesis to GDS, the slice's
sign-off, flat timing across both levels, the slice port budgets, the hand-off
set with the L outline and pin tables, the integration note, and release 1.1's
clock trees, scan order, hold repair after routing and spare cells.

Release 1.1's targets: the scan-shift hold buffers of the slice are 17 (at
most 500), the slice has 1,672 hold buffers (at most 2,500), and the mean
register arrival at SS fell by 77.8 ps in the slice and by 66.0 ps at the top's
port registers (at least 60 ps). The means that the task named were not all
taken: the slice tree is not shallower (above), and the SRAM clock leads at FF
are 22.8 to 46.3 ps rather than near 30 ps. Two later trials, a trunk of fewer
and stronger levels and SRAM leaves hung on any net of the trunk, came out
later once routed and were not kept (run record "Clock trees, hold buffers and
spare cells for release 1.1", Fewer levels and SRAM leads, tried again).

Open:

* The top's two drop rows (`tool:`), above. Tried again in this release's run;
  the check still draws each slice's current at its straps' midpoints.
* DRC at both levels runs on the windows that the command samples
  (58 of 288 windows of the slice, 740 of 3,698 of the top), not on the whole layout.
* Six clock-gate mutants survive in sign-off's mutant check, because the check
  that kills them reaches inside the design and runs beside the bench
  (`make clock-gates`).
* Flat hold at FF: read with the launching register's clock at its early
  arrival, 117 hop paths in each mode fall up to 7.6 ps short of the slices'
  40 ps output hold budget (82 and 90, up to 6.8 ps, in release 1.0). Read
  from the mean arrival, from which the budgets count, every instance keeps at
  least 10.2 ps inside it in both modes, and flat hold passes by at least
  29.0 ps on every hop (integration note, Port budgets).
* The slice's clock tree is built from SLVT buffers and draws 2.74 mW of clock
  power against 2.15 mW in release 1.0 (above).
* The hold repair after global routing still inserts more than sign-off needs:
  790 of the slice's 1,211 hold buffer chains would keep 5 ps at every corner
  without their buffers. At the top, 739 of the 913 hold buffers sit on the key
  inputs, whose 30 ps of extra hold in the flow's constraints the repairs
  after placement and after the tree pad (the latter is run for setup, but pads
  the endpoints under the hold margin too: 575 buffers at the top).
* The scripted hold round on the routed database found nothing to repair in the
  release layouts. It ran for real only in trial builds of the slice: with a
  raised margin (107 endpoints), and at its own margin in the two later trials
  (167 endpoints and one).
* Bench bit coverage of the read path. The keys of the deep table read 63
  level and bank pairs, and 2,275 of their 4,032 word bits are zero in every
  word read, so a read-data bit stuck at zero there changes no result of the
  bench. The testbench is locked for this release.
* Weaknesses we know of are listed in the test plan (Not checked) and in the
  run records.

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
It passed from a clean checkout with an empty home folder and a cleared
environment at commit 3f2f67b (release 1.1 with its documents) in 10.0
minutes. The commits after 3f2f67b change only documents.

    make signoff                 # both levels to GDS, both sign-off runs, every own check, the hand-off set
    make signoff-release         # the command's release run of each level
    make handoff                 # the hand-off set alone, into build/handoff
    make handoff.outline-probe   # what a placement tool makes of the top's L abstract
    make release-table BEFORE_BUILD=...   # release 1.0 beside release 1.1, from two builds
    python3 model/make_cases.py

`build/` holds all results and is not committed.
