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

The picture is release 1.6's top, from its release run.

## Release 1.6

Release 1.6 mends one hop path of release 1.5's top. The corner hop output
`u_slice2/out_best0[7]` fell 0.4 ps short of the slice's 40 ps output hold
budget at FF, read at the launching register's early arrival. Its top load was
a buffer one micron from the pin, 0.9 fF with its wire, lighter than the 1 fF
that the slice's own hold repair assumes on its hop outputs. The top's flow now
times the routed top flat at FF after its hold rounds and gives an output that
falls short a heavier buffer (`flow/kamsack_lpm/eco_hop_hold.tcl`). Here it
resized that one buffer from a BUFx2 to a BUFx12f and routed its two nets again
(run record "Release 1.6: the corner hop's output hold"). The RTL, the slices,
the constraints, the budgets, the limits and both speed grades are release
1.5's, and the top's layout is release 1.5's but for that cell, its two nets
and the fillers around it. The interface note now also bounds when `READY`
rises after reset pulses that come close together.

The release run is commit 9e45ac8, from a clean checkout with an empty build
folder, `make signoff` with eight threads (06:56:44 to 08:19:33 UTC, 1 h
23 min, every step ended with exit 0), then `make signoff-release.lpm_slice`
and `make signoff-release.lpm_slice_1300`. Its layouts are byte for byte those
of the trial build in which the stage was first run. What it gave:

* `lpm_slice` and `lpm_slice_1300`: SIGNOFF PASS, 29 checks passed each, the
  record check among them, and SIGNOFF PASS in the command's release run of
  each. The slice's layout is release 1.5's, byte for byte.
* `kamsack_lpm` and `kamsack_lpm_1300`: SIGNOFF OPEN on the two drop rows of
  `signoff/pending` alone (`tool:`; 5.05% and 4.61% at 1.2 GHz, 5.43% and
  4.96% at 1.3 GHz, as in releases 1.4 and 1.5), with 30 and 29 checks passed,
  the record check among them, and the three planted hit-mask faults refused
  at 1.2 GHz. Sign-off's equivalence check proves the routed top equal to
  `rtl/`.
* Flat timing at both grades: no hop path short of an output hold budget, in
  func or in shift, and no hop path within its budgets failing flat. The three
  1.3 GHz hop paths over an output setup budget are those of release 1.5.
* Every other step of `make signoff` passed: port skew at both levels, the hop
  hold parts, the hop allowance check, the four-state simulations and scan
  shift simulations on both routed netlists, SLVT, the SLVT share by stage,
  both floorplan checks, the clock gate check, the clock depth and hold buffer
  reports, both spare lists, and the hand-off set with each grade's
  constraints. `make kamsack_lpm.ir-share` read 1.72% on VDD and 1.60% on VSS
  at the slices at the 1.3 GHz workload power (66.6 mW a slice), and `make
  kamsack_lpm.ir-share-spec`, at 2.5 mW a SRAM, 1.26% and 1.16%, against the
  top's 2%.

Excerpts of the reports are in the run record of release 1.6, Release run.

### Release 1.5 beside release 1.6

Printed by `make release-table` from the two release runs' builds, both
grades. Every row not shown reads the same in both releases, the slice's
figures, cell counts, power, insertion delays and port skew among them.

| figure | level | release 1.5 | release 1.6 |
|---|---|---|---|
| hop paths short of the output hold budget at FF, early arrival, 1.2 and 1.3 GHz | flat (func, shift) | 1 and 1 at each grade | 0 and 0 at each grade |
| hop paths over the output setup budget at SS, late arrival, 1.3 GHz | flat (func, shift) | 3 and 3 | 3 and 3 |
| slack at 1.2 GHz, setup at SS, func and shift | top | +148.4 and +249.8 ps | +148.4 and +249.8 ps |
| slack at 1.3 GHz, setup at SS, func and shift | top | +84.3 and +185.7 ps | +84.3 and +185.7 ps |
| slack, hold at SS and FF | top | +28.5 and +5.4 ps | +28.5 and +5.4 ps |
| slack at 1.2 GHz, setup at SS, func and shift | flat | +91.7 and +249.7 ps | +91.7 and +249.7 ps |
| slack at 1.3 GHz, setup at SS, func and shift | flat | +27.6 and +185.6 ps | +27.6 and +185.6 ps |
| slack, hold at SS and FF | flat | +17.4 and +5.4 ps | +17.4 and +5.4 ps |
| standard cells, final | top | 10,954 | 10,954 |
| workload power at TT, 1.2 and 1.3 GHz | whole design | 501.8 and 539.7 mW | 501.8 and 539.7 mW |

The corner hop's launch margin at FF went from -0.4 to +0.8 ps. The output's
own setup margin at SS at 1.3 GHz went from +62.2 to +56.7 ps, well above the
hop's worst (-4.5 ps, at `u_slice3/in_key1[56]`, as before).

## Release 1.5

Release 1.5 mends the reset exchange between the two clock domains and the
key port's release after a lookup reset, both of which failed when a reset pin
was pulsed twice with a short high time between the pulses (specification,
Resets). Two fabric reset pulses one or two cycles apart wrote retired FIFO
entries into the table again, two close lookup pulses made `PENDING` and
`FULL` show entries that the FIFO did not hold, and keys sampled before edge 12
of the second lookup pulse were taken. A request of the exchange now stays up
through a new reset until its echo returns, and the key port waits until the
last pulse's forwarded reset has reached the egress (run record "Release 1.5:
two close reset pulses"). The change is in `rtl/lpm_reset_bridge.v` and
`rtl/lpm_egress.v`, so the top was laid out again by release 1.4's flow. The
slices, the outline, the limits and both speed grades are release 1.4's. The
bench's `lookup_reset` run now also sends close pulses of both resets, and
fails on release 1.4's RTL. The interface note now bounds the crossings: how
soon an entry can take a slot, how soon `STATUS` shows a retirement, when
`READY` falls and rises around each reset, and how many wait states a counter
read has.

The release run is commit c5f69a0, from a clean checkout with an empty build
folder, `make signoff` with eight threads (1 h 12 min, every step ended with
exit 0), then `make signoff-release.lpm_slice` and `make
signoff-release.lpm_slice_1300`. Its layouts are byte for byte those of the
trial build from which the record file was renewed. What it gave:

* `lpm_slice` and `lpm_slice_1300`: SIGNOFF PASS, 29 checks passed each, the
  record check among them, and SIGNOFF PASS in the command's release run of
  each.
* `kamsack_lpm` and `kamsack_lpm_1300`: SIGNOFF OPEN on the two drop rows of
  `signoff/pending` alone (`tool:`; 5.05% and 4.61% at 1.2 GHz, 5.43% and
  4.96% at 1.3 GHz, as in release 1.4), with 30 and 29 checks passed, the
  record check among them, and the three planted hit-mask faults refused at
  1.2 GHz. Sign-off's equivalence check proves the routed top equal to `rtl/`.
* Every other step of `make signoff` passed: port skew at both levels, flat
  timing at both grades with no hop path within its budgets failing, the hop
  hold parts, the hop allowance check, the four-state simulations (the RTL one
  with the exchange check) and scan shift simulations on both routed netlists,
  SLVT, the SLVT share by stage, both floorplan checks, the clock gate check,
  the clock depth and hold buffer reports, both spare lists, and the hand-off
  set with each grade's constraints. `make kamsack_lpm.ir-share` read 1.72% on
  VDD and 1.60% on VSS at the slices at the 1.3 GHz workload power (66.6 mW a
  slice), and `make kamsack_lpm.ir-share-spec`, at 2.5 mW a SRAM, 1.26% and
  1.16%, against the top's 2%.

Excerpts of the reports are in the run record of release 1.5, Release run.

### Release 1.4 beside release 1.5

Printed by `make release-table` for release 1.5 (its release run's build);
release 1.4's column repeats the figures of its release run from the table in
section Release 1.4 below. The slice's layout is release 1.4's, and its
timing, cells and clock figures are equal in both releases. Its workload power
reads 62.0 mW at 1.2 GHz against 61.9 mW, since the bench's workload, which the
power check reads, now starts 15.9 ns later after the 16-cycle power-up reset.

| figure | level | release 1.4 | release 1.5 |
|---|---|---|---|
| standard cells, final | top | 11,004 | 10,954 |
| standard cells, final | whole design | 177,260 | 177,210 |
| hold buffers | top | 313 (246 on the key inputs) | 316 (291 on the key inputs) |
| clock buffers and clock gates | top | 218 and 9 | 204 and 9 |
| workload power at TT, 1.2 and 1.3 GHz | slice | 61.9 and 66.6 mW | 62.0 and 66.6 mW |
| workload power at TT, 1.2 and 1.3 GHz | top cells | 6.5 and 6.9 mW | 6.6 and 6.9 mW |
| workload power at TT, 1.2 and 1.3 GHz | whole design | 501.7 and 539.7 mW | 501.8 and 539.7 mW |
| insertion delay at SS, TT and FF | top's port registers | 400.8, 307.3 and 258.1 ps | 400.5, 310.8 and 263.6 ps |
| insertion delay at SS, TT and FF | registers of each slice, flat | 388.9 to 396.5, 306.1 to 315.1 and 262.9 to 273.3 ps | 387.4 to 395.7, 305.7 to 313.7 and 263.0 to 271.6 ps |
| top's port registers against each copy's flat mean, SS, TT and FF | | 12.9, 7.6 and 15.3 ps | 13.1, 5.1 and 8.0 ps |
| slack at 1.2 GHz, setup at SS, func and shift | top | +155.0 and +333.5 ps | +148.4 and +249.8 ps |
| slack at 1.3 GHz, setup at SS, func and shift | top | +107.3 and +269.4 ps | +84.3 and +185.7 ps |
| slack, hold at SS and FF | top | +24.1 and +5.2 ps | +28.5 and +5.4 ps |
| slack at 1.2 GHz, setup at SS, func and shift | flat | +91.7 and +324.7 ps | +91.7 and +249.7 ps |
| slack at 1.3 GHz, setup at SS, func and shift | flat | +27.6 and +260.6 ps | +27.6 and +185.6 ps |
| slack, hold at SS and FF | flat | +16.2 and +5.1 ps | +17.4 and +5.4 ps |
| hop paths short of the output hold budget at FF, early arrival, both grades | flat (func, shift) | 0 and 0 | 1 and 1 |
| hop paths over the output setup budget at SS, late arrival, 1.3 GHz | flat (func, shift) | 8 and 8 | 3 and 3 |
| port skew, lookup clock | top | 7.4 ps | 9.5 ps |
| SLVT share | top | 10.5% | 9.0% |
| SLVT share | whole design | 14.2% | 14.1% |

The top's worst setup path at 1.3 GHz is the corner hop into `u_slice3`, and
the one hop path short of the slice's output hold budget (by 0.4 ps at FF, at
the launching register's early arrival) is on that hop too, out of `u_slice2`.
It meets flat timing by 78.6 ps, and no hop path within its budgets fails flat.

## Release 1.4

Release 1.4 adds a 1.3 GHz speed grade (769.2 ps, 2.6 G lookups/s) on the
outline, memories, RTL, latency and limits of release 1.3, and signs the same
layouts off at 1.2 GHz and at 1.3 GHz. Both levels are now built at 769.2 ps.
`rtl/` is release 1.3's: an RTL change to the update stage gained 11 ps but
lowered the top's mutant score under the locked bench, and was not kept (run
record "Release 1.4: a 1.3 GHz speed grade on the same outline").

The release run is commit 6605114, from a clean checkout with an empty build
folder, `make signoff` with eight threads, then `make
signoff-release.lpm_slice` and `make signoff-release.lpm_slice_1300`. Its
layouts (DEF and netlists of both levels) are byte for byte those of the trial
build from which the record file was renewed. What it gave:

* `lpm_slice` and `lpm_slice_1300`: SIGNOFF PASS, 29 checks passed each, the
  record check among them, and SIGNOFF PASS in the command's release run of
  each.
* `kamsack_lpm` and `kamsack_lpm_1300`: SIGNOFF OPEN on the two drop rows of
  `signoff/pending` alone (`tool:`; 5.05% and 4.61% at 1.2 GHz, 5.43% and
  4.96% at 1.3 GHz), with 30 and 29 checks passed, the record check among them,
  and the three planted hit-mask faults refused at 1.2 GHz. Sign-off's
  equivalence check proves the routed top equal to `rtl/`. The release run's
  first top runs were killed by the machine's memory limit six minutes in,
  because we had started the two slice release runs beside them; `make
  signoff.kamsack_lpm-grades` then ran them again on the release build at the
  same commit (16:54 to 18:40 UTC), with these verdicts, and the figures equal
  those of the trial build.
* Every other step of the release run passed: port skew at both levels, flat
  timing at both grades, the hop hold parts, the hop allowance check, the
  four-state and scan shift simulations on both routed netlists, SLVT, the SLVT
  share by stage, both floorplan checks, the clock gate check, the clock depth
  and hold buffer reports, both spare lists, and the hand-off set with each
  grade's constraints. The two drop share checks read the top's sign-off runs
  and failed with them in the first pass. Run again after the top's runs, `make
  kamsack_lpm.ir-share` passed at the 1.3 GHz workload power (each slice at
  66.6 mW): 1.73% on VDD and 1.60% on VSS at the slices, against the top's 2%.
  `make kamsack_lpm.ir-share-spec`, at 2.5 mW a SRAM, read 1.26% and 1.16%.
  Both ended with exit 0, so every step of `make signoff` has passed on the
  release build.

### Release 1.3 beside release 1.4

Printed by `make release-table` with release 1.3's column read from a rebuild
of its release commit cb62e0b (its layouts and figures equal release 1.3's),
its 1.3 GHz rows from this commit's 1.3 GHz sign-off (`--only timing,power`)
and flat timing run on those layouts, and release 1.4's column from the trial
build whose layouts the release run reproduced; the release run's sign-off
figures equal them.

| figure | level | release 1.3 | release 1.4 |
|---|---|---|---|
| standard cells, final | slice | 20,649 | 20,782 |
| standard cells, final | top | 10,420 | 11,004 |
| standard cells, final | whole design | 175,612 | 177,260 |
| hold buffers | slice | 982 | 762 |
| hold buffers | top | 432 | 313 |
| hold buffers | whole design | 8,288 | 6,409 |
| clock buffers and clock gates | slice | 321 and 43 | 435 and 43 |
| clock buffers and clock gates | top | 191 and 9 | 218 and 9 |
| clock buffers and clock gates | whole design | 2,759 and 353 | 3,698 and 353 |
| spare cells and their tie cells | slice | 270 and 70 | 270 and 70 |
| spare cells and their tie cells | top | 183 and 54 | 183 and 54 |
| spare cells and their tie cells | whole design | 2,343 and 614 | 2,343 and 614 |
| utilization | slice | 54.3% | 54.3% |
| utilization | top | 60.9% | 60.9% |
| workload power at TT at 1.2 GHz | slice | 62.0 mW (clock 2.20, sequential 4.62, leakage 2.11) | 61.9 mW (clock 2.27, sequential 4.57, leakage 2.11) |
| workload power at TT at 1.2 GHz | top cells | 6.3 mW (clock 1.68, sequential 1.83, leakage 0.02) | 6.5 mW (clock 1.79, sequential 1.82, leakage 0.03) |
| workload power at TT at 1.2 GHz | whole design | 502.3 mW (clock 19.29, sequential 38.79, leakage 16.93) | 501.7 mW (clock 19.98, sequential 38.39, leakage 16.92) |
| workload power at TT at 1.3 GHz | slice | 66.7 mW (clock 2.32, sequential 4.78, leakage 2.11) | 66.6 mW (clock 2.40, sequential 4.73, leakage 2.11) |
| workload power at TT at 1.3 GHz | top cells | 6.6 mW (clock 1.78, sequential 1.92, leakage 0.02) | 6.9 mW (clock 1.90, sequential 1.92, leakage 0.03) |
| workload power at TT at 1.3 GHz | whole design | 539.4 mW (clock 20.34, sequential 40.17, leakage 16.93) | 539.7 mW (clock 21.10, sequential 39.76, leakage 16.92) |
| insertion delay at SS | slice registers, slice alone | 199.5 ps | 215.1 ps |
| insertion delay at SS | top's port registers | 396.2 ps | 400.8 ps |
| insertion delay at SS | registers of each slice, flat | 363.6 to 375.8 ps | 388.9 to 396.5 ps |
| insertion delay at TT | slice registers, slice alone | 153.7 ps | 167.3 ps |
| insertion delay at TT | top's port registers | 302.0 ps | 307.3 ps |
| insertion delay at TT | registers of each slice, flat | 286.6 to 298.3 ps | 306.1 to 315.1 ps |
| insertion delay at FF | slice registers, slice alone | 129.5 ps | 142.6 ps |
| insertion delay at FF | top's port registers | 252.0 ps | 258.1 ps |
| insertion delay at FF | registers of each slice, flat | 246.1 to 257.6 ps | 262.9 to 273.3 ps |
| slack at 1.2 GHz, setup at SS, func | slice | +36.7 ps | +32.1 ps |
| slack at 1.2 GHz, setup at SS, shift | slice | +27.4 ps | +32.1 ps |
| slack at 1.2 GHz, hold at SS | slice | +8.4 ps | +5.2 ps |
| slack at 1.2 GHz, hold at FF | slice | +5.2 ps | +5.2 ps |
| slack at 1.2 GHz, setup at SS, func | top | +133.9 ps | +155.0 ps |
| slack at 1.2 GHz, setup at SS, shift | top | +298.0 ps | +333.5 ps |
| slack at 1.2 GHz, hold at SS | top | +36.1 ps | +24.1 ps |
| slack at 1.2 GHz, hold at FF | top | +5.7 ps | +5.2 ps |
| slack at 1.2 GHz, setup at SS, func | flat | +43.6 ps | +91.7 ps |
| slack at 1.2 GHz, setup at SS, shift | flat | +292.0 ps | +324.7 ps |
| slack at 1.2 GHz, hold at SS | flat | +34.4 ps | +16.2 ps |
| slack at 1.2 GHz, hold at FF | flat | +5.3 ps | +5.1 ps |
| slack at 1.3 GHz, setup at SS, func | slice | -20.4 ps | +12.1 ps |
| slack at 1.3 GHz, setup at SS, shift | slice | +7.4 ps | +12.1 ps |
| slack at 1.3 GHz, hold at SS | slice | +8.4 ps | +5.2 ps |
| slack at 1.3 GHz, hold at FF | slice | +5.2 ps | +5.2 ps |
| slack at 1.3 GHz, setup at SS, func | top | +90.4 ps | +107.3 ps |
| slack at 1.3 GHz, setup at SS, shift | top | +234.2 ps | +269.4 ps |
| slack at 1.3 GHz, hold at SS | top | +36.1 ps | +24.1 ps |
| slack at 1.3 GHz, hold at FF | top | +5.7 ps | +5.2 ps |
| slack at 1.3 GHz, setup at SS, func | flat | -20.5 ps | +27.6 ps |
| slack at 1.3 GHz, setup at SS, shift | flat | +228.2 ps | +260.6 ps |
| slack at 1.3 GHz, hold at SS | flat | +34.4 ps | +16.2 ps |
| slack at 1.3 GHz, hold at FF | flat | +5.3 ps | +5.1 ps |
| hop paths short of the output hold budget at FF, read at the early arrival at 1.2 GHz | flat (func, shift) | 0 and 0 | 0 and 0 |
| hop paths over the output setup budget at SS, read at the late arrival at 1.2 GHz | flat (func, shift) | 0 and 0 | 0 and 0 |
| hop paths short of the output hold budget at FF, read at the early arrival at 1.3 GHz | flat (func, shift) | 0 and 0 | 0 and 0 |
| hop paths over the output setup budget at SS, read at the late arrival at 1.3 GHz | flat (func, shift) | 27 and 36 | 8 and 8 |
| port skew, lookup clock | slice | 15.9 ps | 21.4 ps |
| port skew, lookup clock | top | 14.6 ps | 7.4 ps |
| SLVT share | slice | 12.8% | 14.4% |
| SLVT share | top | 5.5% | 10.5% |
| SLVT share | whole design | 12.4% | 14.2% |
Each slice is counted into the top's workload power at 62.0 mW (release 1.3) and 61.9 mW (release 1.4) at 1.2 GHz, and at 66.6 mW and 66.6 mW at 1.3 GHz.

The 1.3 GHz grade is met at both levels and flat. Against the issue's figures:

| item | asked | release 1.3 | release 1.4 |
|---|---|---|---|
| top's port registers against each copy's flat mean | within 15 ps at SS, TT and FF | 31.4, 14.1 and 6.6 ps | 12.9, 7.6 and 15.3 ps, a miss at FF by 0.3 ps (`u_slice7`) |
| keys' extra hold in the flow | at most what flat timing needs | 30 ps | 6 ps |
| hold buffers on the key inputs | at most 300 | 430 | 246 |
| hold buffers, slice and top | no more than 982 and 432 | 982 and 432 | 762 and 313 |
| spare hold chains at 5 ps | at most 10% | 0 and 0 | slice 3 of 569 chains, top 0 of 196 |
| hop output allowances of the slice's flow | measured again | 12 and 11 ps | hold needs 17.06 ps, setup 12.57 ps; the flow takes 18 and 15 ps |
| port skew | within 38.5 ps | 15.9 and 14.6 ps | 21.4 and 7.4 ps |
| SLVT share | at most 25% | 12.8% and 5.5% | 14.4% and 10.5% |

Eight hop paths at 1.3 GHz end over a slice's output budget when flat timing
reads them at the launching register's late arrival: seven out of `u_slice7`
to the egress (launch margin -3.3 ps) and one on the corner hop out of
`u_slice2` (-7.8 ps). They meet flat timing (+22.0 ps and more at mid), and no
hop path within its budgets fails; 27 and 36 such paths did on release 1.3's
layouts at 1.3 GHz. At 1.2 GHz none does.

## Release 1.3

Release 1.3 is commit cb62e0b. It is a respin of both levels. The hit mask that
release 1.2 made in metal is now in the RTL (`rtl/lpm_egress.v`), and the
layouts take back the hold buffers, clock power and spare placement that
releases 1.1 and 1.2 left listed, each at its cause, with the specification's
targets, limits and margins unchanged. The hop outputs now meet the slices'
40 ps output hold budget as flat timing reads it. Release 1.3's layouts,
sign-off runs and hand-off set were made by one run of `make signoff` at that
commit, from a clean checkout with an empty build folder, followed by `make
signoff-release.lpm_slice` and `make handoff` (run record "Release 1.3: the hit
mask in the RTL, and hold, clock and spare recovery", The release run). Every
figure below comes from that run unless its row names another.

* `lpm_slice` is signed off: SIGNOFF PASS, with 29 checks passed and the
  record check among them (19 of 19), and also in the command's release run
  (`make signoff-release.lpm_slice`, SIGNOFF PASS with 29 passed).
* `kamsack_lpm` is not signed off: SIGNOFF OPEN, with 30 checks passed, the
  record check among them (21 of 21) and the three planted hit-mask faults
  refused, and only the drop check open, on the two rows of `signoff/pending`
  that start with `tool:` (5.05% on VDD and 4.62% on VSS, against 5.10% and
  4.67% in release 1.2). Sign-off's equivalence check proves the routed top
  equal to `rtl/`.
* The project checks pass: the hit mask's place in the RTL, flat timing across
  both levels with no hop path short of the output hold budget at FF or over the
  setup budget at SS (117 short paths in each mode in release 1.2), port skew,
  the four-state and scan shift simulations on the routed netlists of both
  levels, SLVT, both floorplan checks, the drop share, the clock gate check,
  the clock depth and hold buffer reports, the spare lists with each lane's port
  registers, and the hand-off set.

So the design as a whole is not signed off, and the hand-off views come from
the release 1.3 run's routed databases.

### What release 1.3 changed

Printed by `scripts/release_table.py`, the script of `make release-table`,
with release 1.2's column read from the build of its release run at 23ae13f
(its top is the hit-mask layout, whose cells are release 1.1's) and release
1.3's from the release run's build.

| figure | level | release 1.2 | release 1.3 |
|---|---|---|---|
| standard cells, final | slice | 21,321 | 20,649 |
| standard cells, final | top | 11,268 | 10,420 |
| standard cells, final | whole design | 181,836 | 175,612 |
| hold buffers | slice | 1,672 | 982 |
| hold buffers | top | 913 | 432 |
| hold buffers | whole design | 14,289 | 8,288 |
| clock buffers and clock gates | slice | 378 and 43 | 321 and 43 |
| clock buffers and clock gates | top | 181 and 9 | 191 and 9 |
| clock buffers and clock gates | whole design | 3,205 and 353 | 2,759 and 353 |
| spare cells and their tie cells | slice | 240 and 60 | 270 and 70 |
| spare cells and their tie cells | top | 147 and 42 | 183 and 54 |
| spare cells and their tie cells | whole design | 2,067 and 522 | 2,343 and 614 |
| utilization | slice | 54.6% | 54.3% |
| utilization | top | 60.9% | 60.9% |
| workload power at TT | slice | 62.6 mW (clock 2.74, sequential 4.66, leakage 2.11) | 62.0 mW (clock 2.20, sequential 4.62, leakage 2.11) |
| workload power at TT | top cells | 6.4 mW (clock 1.62, sequential 1.84, leakage 0.02) | 6.3 mW (clock 1.68, sequential 1.83, leakage 0.02) |
| workload power at TT | whole design | 507.2 mW (clock 23.54, sequential 39.09, leakage 16.91) | 502.3 mW (clock 19.29, sequential 38.79, leakage 16.93) |
| insertion delay at SS | slice registers, slice alone | 205.8 ps | 199.5 ps |
| insertion delay at SS | top's port registers | 403.6 ps | 396.2 ps |
| insertion delay at SS | registers of each slice, flat | 368.9 to 378.1 ps | 363.6 to 375.8 ps |
| insertion delay at TT | slice registers, slice alone | 158.3 ps | 153.7 ps |
| insertion delay at TT | top's port registers | 306.1 ps | 302.0 ps |
| insertion delay at TT | registers of each slice, flat | 289.4 to 297.8 ps | 286.6 to 298.3 ps |
| insertion delay at FF | slice registers, slice alone | 133.4 ps | 129.5 ps |
| insertion delay at FF | top's port registers | 254.2 ps | 252.0 ps |
| insertion delay at FF | registers of each slice, flat | 248.2 to 256.5 ps | 246.1 to 257.6 ps |
| slack, setup at SS, func | slice | +38.0 ps | +36.7 ps |
| slack, setup at SS, shift | slice | +38.0 ps | +27.4 ps |
| slack, hold at SS | slice | +16.2 ps | +8.4 ps |
| slack, hold at FF | slice | +10.1 ps | +5.2 ps |
| slack, setup at SS, func | top | +107.1 ps | +133.9 ps |
| slack, setup at SS, shift | top | +277.6 ps | +298.0 ps |
| slack, hold at SS | top | +40.8 ps | +36.1 ps |
| slack, hold at FF | top | +14.6 ps | +5.7 ps |
| slack, setup at SS, func | flat | +34.0 ps | +43.6 ps |
| slack, setup at SS, shift | flat | +269.4 ps | +292.0 ps |
| slack, hold at SS | flat | +34.4 ps | +34.4 ps |
| slack, hold at FF | flat | +10.9 ps | +5.3 ps |
| hop paths short of the output hold budget at FF, read at the early arrival | flat (func, shift) | 117 and 117 | 0 and 0 |
| hop paths over the output setup budget at SS, read at the late arrival | flat (func, shift) | 0 and 0 | 0 and 0 |
| port skew, lookup clock | slice | 18.4 ps | 15.9 ps |
| port skew, lookup clock | top | 17.7 ps | 14.6 ps |
| SLVT share | slice | 8.9% | 12.8% |
| SLVT share | top | 6.8% | 5.5% |
| SLVT share | whole design | 8.8% | 12.4% |

Each slice is counted into the top's workload power at 62.6 mW (release 1.2) and 62.0 mW (release 1.3).

The recovery in figures, against what was asked (run record of release 1.3):

| item | asked | release 1.2 | release 1.3 |
|---|---|---|---|
| spare hold chains at 5 ps, every corner | at most 10% at each level | slice 790 of 1,211, top 159 of 375 | 0 of 490, 0 of 179 |
| hold buffers in the slice | at most 800 | 1,672 | 982, a miss (938 on the hop outputs, below) |
| hold buffers at the top, key inputs, scan shift and the rest | before and after | 739, 10 and 164 (913) | 430, 2 and 0 (432) |
| hop paths short of the 40 ps output hold budget at FF, early arrival | none, in func and shift | 117 and 117, up to 7.6 ps | 0 and 0, the worst 1.3 ps inside |
| slice clock power in the workload at TT | at most 2.40 mW | 2.74 mW | 2.20 mW |
| slice's mean register arrival at SS | at most 20 ps later than 205.8 ps | 205.8 ps | 199.5 ps |
| port skew, slice and top | within 41.7 ps | 18.4 and 17.7 ps | 15.9 and 14.6 ps |
| free spares within 30 um of each lane's result and key port registers | two inverters, a NAND2 and a NOR2 | lane 1's nearest 58 um away | every register met, the nearest 0.4 to 10.5 um away |
| spare cells, slice and top | at least release 1.1's 240 and 147 | 240 and 147 | 270 and 183 |

The slice's hold buffers miss the 800 asked for. 938 of its 982 sit on the 441
hop outputs, which are now held to the output hold budget as flat timing reads
it. Without their chains they would keep -12.4 ps on average at FF against the
5 ps margin, and a buffer gives about 13 ps there, so most outputs take two.
Release 1.2's outputs kept the budget only where its repair had padded them, and
117 paths fell short. The slice tree stays SLVT, now with each leaf sized from
its loads. The SLVT share of the slice rose from 8.9% to 12.8% (limit 25%), and
its setup slack at SS fell from +38.0 to +27.4 ps in shift.

## Release 1.2

Release 1.2 is commit 23ae13f. It makes one functional change: a result
whose uncorrectable flag is set now has its hit flag clear, so that the next
stage never forwards a packet on a best match that an uncorrectable word may
have cut short (specification, Lookup step). The change is a metal-only ECO on
release 1.1's routed top, made from four of its spare cells. The slices, and
every cell of the top, are those of release 1.1. Release 1.2's layouts,
sign-off runs and hand-off set were made by one run of `make signoff` at that
commit, from a clean checkout with an empty build folder, followed by `make
handoff` (run record "Release 1.2: the hit mask as a metal-only ECO", The
release run). That run rebuilt release 1.1's layouts from the committed files
and found them byte for byte those of the release 1.1 run (GDS with their
dates of writing zeroed), then made the ECO and ran the sign-off of both
levels. Every figure below comes from the release 1.2 run unless its row names
another.

* `lpm_slice` is signed off: SIGNOFF PASS. It is release 1.1's slice.
* `kamsack_lpm` in its release 1.2 configuration
  (`signoff/kamsack_lpm_hit_mask.toml`) is not signed off: SIGNOFF OPEN, with
  31 checks passed, the record check among them (21 of 21), and only the drop
  check open, on the two rows of `signoff/pending` that start with `tool:`
  (5.10% on VDD and 4.67% on VSS, as in release 1.1). Its `[frozen]` check
  against release 1.1's top passed, with no cell added, removed, moved or
  resized and 11 nets routed again.
* The project checks pass, among them the base-layer check of the ECO, the
  equivalence run of release 1.1's top against the patched RTL (it fails on the
  two hit registers alone, as it must), the kit's DRC deck on the region that
  the ECO changed (`make kamsack_lpm.eco-drc`: no new marker, beside four of a
  rule that every V5 via of the kit breaks), flat timing across both levels,
  the scan shift and four-state simulations on the ECO netlist, and the spare
  lists with the used spares marked.
* A first clean run at commit b83e605 ended with the top failing the record
  check, on one figure (the latency spread) missing from the record file;
  commit 34f6f55 added it. The release run above made the same layouts, byte
  for byte, and the same figures.

So the design as a whole was not signed off, and release 1.2's hand-off views
came from its run's routed databases. The make targets that this section and
the next name are those of commit 23ae13f.

### What release 1.2 changed

| figure | release 1.1 | release 1.2 | from |
|---|---|---|---|
| hit flag of a result whose uncorrectable flag is set | as carried from the levels above | clear | specification; bench runs `errors` and `saturation` |
| spare cells used at the top | none of 147 | 4: `spare_r2c4_inv_0`, `spare_r2c4_nor2_0` (lane 0), `spare_r2c5_inv_0`, `spare_r2c5_nor2_0` (lane 1) | `make kamsack_lpm.spares` |
| cells added, removed, moved, resized | | 0, 0, 0, 0 | sign-off, `[frozen]` |
| nets routed again | | 11 (the 10 whose pins changed and one neighbour) | `make kamsack_lpm.base-check` |
| GDS layers changed | | V1 to M7; M1 and all layers below it unchanged | `make kamsack_lpm.base-check` |
| new DRC markers in the changed region | | none, beside 4 of V5.M6.AUX.2, a rule that every V5 via there breaks (925 markers in the base) | `make kamsack_lpm.eco-drc` |
| worst setup into the hit registers at SS (func) | +306.1 ps | +174.2 ps | `make kamsack_lpm.hit-mask-paths` |
| worst hold into the hit registers at FF (func) | +95.3 ps | +144.0 ps | `make kamsack_lpm.hit-mask-paths` |
| top slack, setup at SS (func, shift) | +107.1, +277.6 ps | +107.1, +277.6 ps | top sign-off |
| top slack, hold at SS and FF | +40.8, +14.6 ps | +40.8, +14.6 ps | top sign-off |
| flat slack, setup at SS (func, shift) | +34.0, +269.4 ps | +34.0, +269.4 ps | `make kamsack_lpm.flat-timing` |
| flat slack, hold at SS and FF | +34.4, +10.9 ps | +34.4, +10.9 ps | `make kamsack_lpm.flat-timing` |
| port skew of `lookup_clk` at the top | 17.7 ps | 17.7 ps | top sign-off |
| deep-table word bits read that are zero in every word | 2,275 of 4,032 | 0 of 4,032 | `python3 model/read_bits.py` |

Release 1.1's figures in this table are from the release 1.1 run, and its
changed-path figures from release 1.1's top in the release 1.2 run's build.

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

The table gives release 1.6's figures, from its release run; where the two
speed grades differ, the 1.2 GHz figure comes first and the 1.3 GHz one after
it.

| target | specification | measured in release 1.6 | from |
|---|---|---|---|
| throughput | at least 1.984 lookups a clock | 2.000 | bench run `workload` |
| latency | at most 116 clocks, the same for every lookup | 108 (min 108, max 108) | all twelve bench runs |
| lookup clock, slice, routed | 833 ps (769 ps) at SS, 25 ps uncertainty, 5% OCV | setup +32.1 ps (+12.1 ps) in func and in shift at SS, hold +5.2 ps at SS and at FF | slice sign-off |
| lookup and fabric clocks, top on the slice views | as above, and fabric 2 ns with 60 ps | setup +148.4 ps (+84.3 ps) in func and +249.8 ps (+185.7 ps) in shift at SS, hold +28.5 ps at SS and +5.4 ps at FF | top sign-off |
| flat timing, both levels, extracted | targets met, and no hop within its budgets fails flat | setup +91.7 ps (+27.6 ps) in func and +249.7 ps (+185.6 ps) in shift at SS, hold +17.4 ps at SS and +5.4 ps at FF; 0 hop paths within budgets fail and 0 short of an output hold budget; 3 at 1.3 GHz over an output setup budget (open) | `make kamsack_lpm.flat-timing-grades` |
| port budgets | keys 330 ps, results 415 ps, AHB-Lite 1.0 ns | met, counted from the mean clock arrival | top sign-off |
| port skew | 5% of the period (41.7 ps, 38.5 ps) | slice 21.4 ps, top 9.5 ps (`lookup_clk`) and 3.8 ps (`fabric_clk`) | both sign-off runs |
| SLVT share | at most 25% of cells | slice 14.4%, top 9.0%, whole design 14.1% | `make design.slvt` |
| slice outline | rectangular, 53% utilization | 155.952 x 174.96 um, 54.3% routed | slice sign-off |
| die | L, bounding box 2:1, notch 40% x 45% | 853.2 x 426.6 um, notch 341.28 x 191.97 um | top sign-off (goal), notch check |
| channels between slices | at most 12 um | 10.8 um | top floorplan note |
| static IR drop, slice | 1% of the 3%, at 2.5 mW a SRAM | 0.28% VDD, 0.23% VSS (0.30% and 0.25%) at the Liberty power, an upper bound | slice sign-off |
| static IR drop, top | 2% of the 3%, at 2.5 mW a SRAM | project check 1.26% VDD and 1.16% VSS at the slices, and 1.72% and 1.60% at the 1.3 GHz Liberty power (66.6 mW a slice); sign-off 5.05% and 4.61% (5.43% and 4.96%) at the Liberty power (open, `tool:`) | `make kamsack_lpm.ir-share-spec` and `make kamsack_lpm.ir-share` in the release run, top sign-off |
| static IR drop, worst slice point, both levels | 3% | 1.54% VDD and 1.39% VSS with the top share at 2.5 mW a SRAM and the slice's own drop at 1.2 GHz; 2.02% and 1.85% at the 1.3 GHz Liberty power at both levels | sum of the two rows above |
| DRC | clean (no class beyond a stock block's) | 0 router and 0 deck violations at both levels, on the sampled windows | both sign-off runs |
| LVS | clean | pass at both levels | both sign-off runs |
| cells | slice about 25,000, top 12,000 (estimates) | synthesized 17,300 and 6,338, final 20,782 and 10,954 standard cells, whole design 177,210 and 128 SRAMs | sign-off, `make design.slvt` |
| RTL coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.3% | both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | slice 96.7% and 80%, top 100% and 95% | both sign-off runs |

Figures whose path passes through an SRAM rest on the typical-only timing
view of the macro with a 10% derate and are estimates.

The drop rows are on the conservative side. Sign-off takes the SRAMs' power
from the macro's Liberty view, 3.36 mW a macro at 1.2 GHz, which is 53.8 of the
slice's 62.0 mW in the workload, where the specification fixes 2.5 mW. The top
share was also computed at 2.5 mW a macro, with each slice at its cells'
8.51 mW at 1.3 GHz plus 16 x 2.5 mW. The slice's drop comes only from sign-off,
which reads the macros' power from Liberty and cannot be given a lower figure,
so its 0.28% stands as an upper bound.

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL of both
levels with the hit mask and release 1.5's reset change, the self-checking
testbench (twelve runs at both levels, with its stimulus and models locked)
with the clock gate check beside it, both levels from synthesis to GDS, the
slice's sign-off, flat timing across both levels with no hop path that keeps
its slice budgets failing flat, the slice port budgets, the hand-off set with
the L outline, pin tables and spare lists, the integration note, and release
1.3's recovery: hold repaired at its cause (in release 1.6's run, 3 of the
slice's 574 hold chains and 1 of the top's 169 would keep 5 ps without their
buffers), the top's post-tree setup repair no longer padding hold, the slice's
clock tree sized from its loads (2.20 mW of clock power against 2.74 mW in
release 1.3's run), and spare groups of their own within 30 um of each lane's
result and key port registers.

The bench checks the mask where it matters: in the `errors` run, 131 results in
lane 0 and 144 in lane 1 whose record met an uncorrectable word below a level
that matched, three of them in each lane moved by the lane swap, with the error
counters read back, and the run fails if any count is zero. Three mutants of
the mask (dropped, taken from the other lane, taken before the swap-back) are
planted as faults of the top's configuration and fail the bench. Every word bit
that the deep table's keys read is both set and clear in some word read, and a
read-data bit stuck at zero fails the `nibble` and `rewrite` runs. Bank 1 of
level 0 is read by no lookup, since the root is addressed by the first nibble
alone, and the other tables' reads are not counted (test plan, Not checked).

Release 1.4 closed the 1.3 GHz grade at both levels and flat, on release 1.3's
outline and RTL, with the top's tree balanced to the slices at SS and FF and
the keys' extra hold at 6 ps. Release 1.5 closes two close reset pulses: the
reset exchange keeps each request up until its echo returns, the key port waits
for the last pulse's forwarded reset, and the bench's `lookup_reset` run checks
both. Release 1.6 closes the last hop output short of the slice's output hold
budget: every hop output of every copy now meets it at FF in both modes, at
both grades. On release 1.6's layout the top's port registers lie within 13.1,
5.1 and 8.0 ps of every slice copy's flat mean at SS, TT and FF, and the slice
holds 762 hold buffers and the top 316, 291 of them on the key inputs.

Open, at the commit that the figures of release 1.6 come from:

* Three hop paths at 1.3 GHz end over a slice's output setup budget at the late
  arrival: one on the corner hop out of `u_slice2` (-4.5 ps) and two out of
  `u_slice7` (-0.9 ps). None fails flat.
* The top's two drop rows (`tool:`), above. Measured again in this release's
  run; the check still draws each slice's current at its straps' midpoints.
* DRC at both levels runs on the windows that the command samples
  (58 of 288 windows of the slice, 740 of 3,698 of the top), not on the whole layout.
* Six clock-gate mutants survive in sign-off's mutant checks, five in the
  slice and one at the top, because the check that kills them reaches inside the design and runs
  beside the bench (`make clock-gates`). No mutant that sign-off draws lands in
  the two gates of the hit mask, which is why the mask's mutants are planted as
  faults.
* The metal-only rules of `flow/eco.mk` have no change at this commit. Their RTL
  and reference netlist steps were run on a probe patch; their layout steps last
  ran as release 1.2's hit mask at 23ae13f.
* Weaknesses we know of are listed in the test plan (Not checked) and in the
  run records.

## RTL and metal-only changes

`rtl/` is the RTL of commit 653760e, which releases 1.0 to 1.2 were built from,
with release 1.2's hit mask folded in (`eco/hit_mask/lpm_egress.patch` applied
as it stands, run record of release 1.3, The RTL change) and release 1.5's
reset change in `rtl/lpm_reset_bridge.v` and `rtl/lpm_egress.v` (commit
00fafa3, run record of release 1.5). The hit mask's reason is release 1.2's
(specification, Lookup step), the reset change's is a failing test of two
close reset pulses (specification, Resets). The reset change adds 25
registers to the top (the two settle shift registers and the 4-bit count, less
the wait flag), so the top was laid out again by release 1.4's flow rather
than changed in metal. `make
rtl.hit-mask` checks that the patch comes off `rtl/` cleanly and does not apply
again, and refuses a copy of `rtl/` without the mask. The bench and both design
files read release 1.2's expectations (`tests/cases/release_1_2/`), the model's
default release is 1.2, and release 1.1's expectations are no longer written.

Release 1.2 is rebuilt from its own commit: `make signoff` at 23ae13f, from a
clean checkout with an empty build folder, rebuilds release 1.1's layouts from
`rtl/` as it then stood, checks them against release 1.1's digests, and makes
the hit mask on the routed top in metal alone, as its release run did.

A change to `rtl/` needs a reason from a report, a review or a failing test.
On a released layout it is made as a metal-only change, as release 1.2's was,
by the rules of `flow/eco.mk` given `ECO=NAME`: a patch set in `eco/NAME/`
that make applies to a copy of `rtl/` (`make ECO=NAME eco.rtl`) and
synthesizes as the reference netlist (`eco.synth`), a stage script
`flow/kamsack_lpm/eco_NAME.tcl` that rewires spare cells on the routed top in a
folder of its own (`eco.layout`), a sign-off configuration
`signoff/kamsack_lpm_NAME.toml` with the top's limits, a `[frozen]` table
against the routed top and goals of its own (`eco.signoff`), and the
base-layer check and the DRC of the changed region (`kamsack_lpm.base-check`,
`kamsack_lpm.eco-drc`). The spares near each lane's port registers are listed
in the hand-off set. At this commit there is no such change, and release
1.6's layout needs none; the rules' RTL and reference netlist steps were run
on a probe patch, and their layout steps last ran as release 1.2's hit mask at
23ae13f. Release 1.6's resized buffer is made by a stage of the top's own flow
(`flow/kamsack_lpm/eco_hop_hold.tcl`, top floorplan note, Clock), which runs in
every build of the top, not by these rules.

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

It runs the testbench at both levels with the lock check, the check that
`rtl/` holds the hit mask, the clock gate check, the top's mutants and
coverage, the slice's flow through placement with its layout, floorplan and
SLVT checks and their faults and the equivalence proof, and the early
sign-off of both levels. It passed from a clean checkout with an empty home
folder and a cleared environment at commit 9de0f73, release 1.6's documents
on its release commit 9e45ac8, in 7.1 minutes (423 s, alone on the machine).

    make signoff                 # both levels, both sign-off runs, every own check, the hand-off set
    make signoff-release         # the command's release run of the slice and of the top
    make handoff                 # the hand-off set alone, into build/handoff
    make handoff.outline-probe   # what a placement tool makes of the top's L abstract
    make hold-buffers clock-depth            # the hold buffer and clock depth reports of both levels
    make kamsack_lpm.hop-hold-parts HOP_HOLD_BEFORE=...   # hop pins' hold parts, beside an earlier build's
    make release-table BEFORE_BUILD=...      # two releases side by side, from two builds
    make rtl.hit-mask            # rtl/ holds release 1.2's hit mask exactly once
    make ECO=NAME eco.layout     # a metal-only change on the routed top (flow/eco.mk)
    python3 model/make_cases.py  # the bench's cases and release 1.2's expectations
    python3 model/read_bits.py   # word bits that the deep table's keys read

`build/` holds all results and is not committed.
