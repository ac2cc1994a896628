Release 1.5: two close reset pulses
===================================

Release 1.5 mends two faults of the RTL that show when a reset pin is pulsed twice with a short
high time between the pulses. Each pulse is legal, since the interface note asks for two cycles
low and sets no minimum high time. The fix is in the reset bridge and the egress, so the top was
laid out again by release 1.4's flow. The slices, the outline, the limits and both speed grades
are release 1.4's. This record gives the faults and their causes, the RTL change, the bench
changes, the layout against release 1.4, and the release run.

The faults
----------

Both faults were first seen in simulation of the top at both grades, with pulses whose gap was
1 to 16 cycles. Gaps of three cycles or more and single pulses were clean.

* Fabric reset. Five writes to one node retire, so both FIFO pointers stand at 5 and the
  storage still holds words 2 to 5. ``fabric_rst_n`` is low for two cycles, high for one or
  two and low for two. A few nanoseconds after the second pulse the lookup side takes old
  storage words as new entries and writes them into both lanes (words 5, 2 and 3 with a gap of
  one cycle), so lookups return next hops of up to five versions back.
* Lookup reset, exchange. Two pulses of 2 to 5 cycles with 1 to 7 cycles between them, and
  ``STATUS`` read back to back: reads 10 to 16 ns after the pin first falls show ``PENDING``
  with the FIFO empty, or ``FULL`` with three entries or fewer.
* Lookup reset, key port. With keys in both lanes every cycle, the keys sampled at the edges of
  the gap, 12 edges after the first pulse's own edge 0 (edges 3 to 9 of the last pulse), are
  taken and return results. ``READY`` can read 1 while the second reset is still under way.

Causes:

* In ``lpm_reset_bridge`` each request was ``reset_n & ~echo_late & (request | owed)``. A new
  reset dropped a request whose echo had not come back. The lookup side freezes and clears its
  read pointer only while it sees the fabric request, and the fabric side clears its write
  pointer only when the echo arrives. A request cut after one or two cycles let the lookup side
  zero its read pointer and leave its freeze while the write pointer still held 5, and the head
  logic read the stale words as new entries. The lookup request was cut the same way, and then
  the fabric side cleared and left its freeze before the lookup side had cleared its read
  pointer, which gave the false ``PENDING`` and ``FULL``. The next request was held back only by
  the echo's late copy, so it could rise while the old echo was still high.
* In ``lpm_egress`` the key port's wait flag was cleared by the first low of the forwarded
  reset to reach the capture register. When the second pulse ended before the first pulse's low
  had come down the chain (10 cycles from the synchronized reset to the capture), that low
  cleared the flag, and the high gap between the two lows then reached the capture register and
  opened the port for as many cycles as the gap.

The RTL change
--------------

* A request now ends only at its own echo: ``request <= raise | (request & ~echo_late & ~settled)``.
  A new reset only leaves the next request owed, and the next is raised once the reset has
  ended and both the echo and its late copy have fallen. A single pulse still raises the
  request in the first cycle after the synchronized reset ends.
* The request is no longer forced low in reset, so after power-up it would stay unknown in a
  four-state simulation, together with the echo chain that only delays it. A reset that lasts 14
  lookup or 8 fabric cycles now clears it (a shift register of that many flops per side). A
  round trip takes at most 12 lookup cycles at 1.3 GHz and 6 fabric cycles with one extra
  cycle at each synchronizer, so no echo is outstanding by then, and the interface note's
  power-up reset of 16 cycles of each clock reaches both lengths.
* The key port waits while the synchronized reset is low, then for a count of 9 cycles, until
  the last low of the forwarded reset has reached the capture register, and then until that
  register reads 1. The wait flag is gone. A single pulse still opens the port at edge 12.

``tb/exchange_known.sv`` is bound into the bridge in the four-state run on the RTL and fails
when a register of the exchange is unknown once its domain has been out of reset for two round
trips. ``make four-state-faults`` plants the bridge without the long-reset clear, which the check
must refuse::

    refused the RTL whose lookup request outlives any reset: EXCHANGE FAIL at 60.465 ns: lookup
    side of the reset exchange is xxxx0000000000000000xx

Sign-off's mutant check drew no survivor in the changed lines (the top's mutants passed on the
RTL before the new tests were added and again in the release run).

The bench
---------

The tests were written from the specification and the interface note by another engineer than
the RTL's author, first as three runs of their own (commit d5021b0), each of which failed on
release 1.4's RTL::

    BENCH FAIL [fabric_double_reset] at 1319.291 ns: STATUS 7 in the read sampled at fabric edge 4
      after two fabric reset pulses of two cycles, 1 high between, expected READY, PENDING and
      FULL at 0 up to edge 6
    BENCH FAIL [fabric_double_reset] at 1399.452 ns: result port 0: key 21 (edge 1571, tag 02d)
      gave 120057 (unc,corr,hit,hop), allowed v5:150057
    BENCH FAIL [lookup_double_reset] at 1336.902 ns: result port 0: tag 0a4 is that of the key
      sampled at edge 9 after the last lookup reset pulse, where keys before edge 12 are dropped
    BENCH FAIL [lookup_double_status] at 1465.291 ns: STATUS 5 (PENDING 1) in the read sampled
      10.6 ns after the pin first fell, with the FIFO empty (0 entries held, pulses of 2 and 2
      cycles, 2 high between)

Sign-off allows twelve bench runs, so the three now run as parts of ``lookup_reset``, after its
own three resets, each from the loaded table with the write order model restarted: 112 pairs of
lookup pulses with keys in every cycle, 112 pairs with ``STATUS`` polled and 0 to 3 entries held,
and 15 pairs of fabric pulses at five phases. On the mended RTL the run passes in Verilator
(seeds 1 to 12) and in the simulator's four-state mode. On release 1.4's RTL it stops in its
first close-pulse part::

    BENCH FAIL [lookup_reset] at 4681.242 ns: result port 0: latency 105 for the key sampled at
      edge 5509

With that part taken out of a scratch copy, the status part fails (``STATUS 5 (PENDING 1) ...
10.6 ns after the pin first fell``), and with both taken out the fabric part fails (``STATUS 3 in
the read sampled at fabric edge 4``). Those two runs were not committed.

Two faults of the bench itself came up on the way:

* ``start()`` held ``fabric_rst_n`` low for 8 fabric cycles, where the interface note asks for
  16 of each clock at power-up. The mended RTL needs them, and every run failed in four states
  (``AHB outputs are unknown``) until the bench held 16. The workload now starts 15.9 ns later
  (4,289.9 ns), which the record file carries.
* The write order model allowed the lanes to stand at most one version number apart. After a
  lookup reset dropped entries 1 to 5, lane 1 may take entry 6 while lane 0 still reads version
  0, and seed 1 of ``lookup_reset`` failed on that (``lane 0 fits 0000000000000001, lane 1 fits
  0000000001000000``). The lanes may now be one live version apart, not counting dropped ones.

The bench's twelve runs and the clock gate check (every run in four states) pass on the mended
RTL. On a scratch copy of it with a third flop in each of the bridge's four synchronizers
between the domains, ``lookup_reset``, ``fabric_reset`` and ``registers`` also passed in four
states at both grades.

The layout
----------

The top was built by release 1.4's flow and settings, unchanged. The synthesized top grew from
6,296 to 6,338 cells, with the 22 flops of the two shift registers and the 4-bit count in place
of the wait flag. The slice's inputs are unchanged and its figures equal release 1.4's.

The routed hold round found 174 endpoints under the 5 ps margin (-41.9 ps at SS, -36.6 ps at FF,
on the key port registers) and added 316 buffers, after which one endpoint kept 4.3 ps at FF. The
top holds 316 hold buffers (291 on the key inputs, 25 on the hop into ``u_slice0``), against 313
(246 on the key inputs) in release 1.4.

.. list-table:: Top figures, release 1.4's release run against release 1.5's release run
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - standard cells, final
     - 11,004
     - 10,954
   * - hold buffers
     - 313
     - 316
   * - clock buffers and clock gates
     - 218 and 9
     - 204 and 9
   * - setup at SS, func, 1.2 and 1.3 GHz
     - +155.0 and +107.3 ps
     - +148.4 and +84.3 ps
   * - setup at SS, shift, 1.2 and 1.3 GHz
     - +333.5 and +269.4 ps
     - +249.8 and +185.7 ps
   * - hold at SS and FF
     - +24.1 and +5.2 ps
     - +28.5 and +5.4 ps
   * - flat setup at SS, func, 1.2 and 1.3 GHz
     - +91.7 and +27.6 ps
     - +91.7 and +27.6 ps
   * - flat hold at SS and FF
     - +16.2 and +5.1 ps
     - +17.4 and +5.4 ps
   * - hop paths short of the output hold budget at FF (func, shift), both grades
     - 0 and 0
     - 1 and 1
   * - hop paths over the output setup budget at SS at 1.3 GHz (func, shift)
     - 8 and 8
     - 3 and 3
   * - top's port registers against each copy's flat mean, SS, TT and FF
     - 12.9, 7.6 and 15.3 ps
     - 13.1, 5.1 and 8.0 ps
   * - port skew of ``lookup_clk`` at the top
     - 7.4 ps
     - 9.5 ps
   * - SLVT share of the top
     - 10.5%
     - 9.0%
   * - workload power, whole design, 1.2 and 1.3 GHz
     - 501.7 and 539.7 mW
     - 501.8 and 539.7 mW

The top's worst setup path at 1.3 GHz is the corner hop into ``u_slice3`` (``in_key1[56]``). The hop path short of the output hold budget
is on the corner hop too, out of ``u_slice2`` into ``u_slice3/in_write_word[50]``, with a launch
margin of -0.4 ps at FF at the early arrival. It meets flat timing with +78.6 ps. The 1.3 GHz
paths over the setup budget are the corner hop (-4.5 ps) and two out of ``u_slice7``
(-0.9 ps); they pass flat. The worst setup path of the shift mode at the top is a crossing
held by its maximum delay, from the counter handshake's request register to the egress
counters: +249.8 ps, against +333.5 ps for release 1.4's worst shift path, which was not
compared path by path.

Interface bounds
----------------

The interface note now bounds the crossings (how soon an entry can take a slot, how soon
``STATUS`` shows a retirement, ``READY`` around each reset, and the wait states of a counter
read). Each bound counts the RTL's registers and two flops at each synchronizer, plus one extra
cycle at each. They were checked in a simulation outside the repository, on the mended RTL, at
833.3 and 769.2 ps against 2.0 ns, at eight fabric phases, and again on two copies of the RTL:
one with a third flop at every synchronizer between the domains and one that holds back each
synchronizer's input by a cycle at random. Measured on the unmodified RTL: an entry took its
slot at the third lookup edge after its commit's data phase; ``PENDING`` and ``FULL`` showed a
retirement 3 to 4 fabric edges after the slot; a counter read had 4 to 6 wait states (6 only back
to back, 9 and 10 in the copies); after a fabric reset ``READY`` read 1 from edge 9 (11 to 13 in
the copies); after a lookup reset it read 1 from fabric edge 7 to 8 after edge 0 (14.1 to 15.9 ns
at 1.2 GHz).

Release run
-----------

The release run is commit c5f69a0, from a clean clone with an empty build folder: ``make
signoff`` with eight threads (04:28:34 to 05:40:29 UTC, 23 December, 1 h 12 min, every step
ended with exit 0), then ``make signoff-release.lpm_slice`` and ``make
signoff-release.lpm_slice_1300``. A first release run at the same commit was cut off by a restart
of the machine during the top's sign-off runs, after the slice's two runs had passed; it left
nothing that this record uses. The top's and the slice's final DEF are byte for byte those of
the trial build (SHA-256 ``59f32e20...`` and ``409d34a5...``), and every figure below equals the
trial build's.

* ``lpm_slice`` and ``lpm_slice_1300``: SIGNOFF PASS, 29 checks passed each, the record check
  among them; SIGNOFF PASS in the command's release run of each. Setup +32.1 and +12.1 ps at
  SS, hold +5.2 ps at SS and FF, drop 0.28% and 0.30% on VDD, DRC 0 on the sampled windows.
* ``kamsack_lpm`` and ``kamsack_lpm_1300``: SIGNOFF OPEN on the two drop rows of the pending
  list alone, 30 and 29 checks passed, the record check among them, and the three planted
  hit-mask faults refused at 1.2 GHz. The drop check was run again and read what release 1.4's
  did::

      OPEN  ir           0 of 2 items passed, 909 s
              fail drop/VDD: 5.0461 % (at most 2), 35.3 mV at u_slice1 (261.048, 98.28) [open: tool: ...]
              fail drop/VSS: 4.6136 % (at most 2), 32.3 mV at u_slice6 (592.176, 328.32) [open: tool: ...]
      SIGNOFF OPEN kamsack_lpm (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt

  At 1.3 GHz: 5.4293% and 4.9639%. Sign-off's equivalence check proves the routed top equal
  to ``rtl/``, coverage 100% of lines and 99.32% of branches (the one branch not taken is the
  test-mode side of a reset synchronizer's output select), mutants 100% and 95% (survivor 101 is a clock-gate enable
  inside ``u_slice1``, the top's one clock-gate survivor of the README's open list).
* Flat timing at both grades: 0 hop paths within their budgets fail flat; at 1.2 GHz setup
  +91.7 ps (func) and +249.7 ps (shift) at SS, hold +17.4 ps at SS and +5.4 ps at FF::

      corner fast, mode func, 0 loaded drivers without parasitics
      setup  worst    272.7 ps  total        0.0 ps
      hold   worst      5.4 ps  total        0.0 ps
      hop ports: 7220 hop paths checked, 1 over a slice budget, 0 within the budgets but failing flat
      u_slice2 to u_slice3   func  fast hold    441     78.6     -0.4     18.8     31.0     1     0  u_slice3/in_write_word[50]

* The four-state simulations on the RTL (with the exchange check: ``EXCHANGE PASS: 1255 lookup
  and 519 fabric samples, every register known``) and on the routed netlists, the scan shift
  simulations of both levels, port skew (top 9.5 ps, slice 21.4 ps), SLVT (top 9.0%, slice
  14.4%, whole design 14.1%), both floorplan checks, the clock gate check in all twelve runs,
  the clock depth and hold buffer reports, both spare lists and the hand-off set with the notch
  check passed.
* The drop share checks at the top: ``make kamsack_lpm.ir-share`` at 66.6 mW a slice read 1.72%
  on VDD and 1.60% on VSS at the slices (0.88% and 0.74% at the top's cells), and ``make
  kamsack_lpm.ir-share-spec`` at 2.5 mW a SRAM read 1.26% and 1.16%, against the top's 2%.

The layout picture of the README comes from this build (``make kamsack_lpm.route-image``), and
the README's release table from ``make release-table`` on it.

Not checked, and weaknesses
---------------------------

* The close-pulse parts of ``lookup_reset`` run after its own resets in one run. On release
  1.4's RTL the run stops in the first of them, and the other two were seen to fail only in
  scratch copies with the earlier parts taken out.
* A reset of 14 lookup or 8 fabric cycles clears a request, which is safe only while the other
  clock runs at its stated frequency. A fabric clock much slower than 500 MHz during a long
  lookup reset could cut a request before its echo returns. The interface note asks for both
  clocks running.
* The count of 9 cycles matches the chain of eight slices. For pulses of two cycles or more,
  counts of 8 to 10 behave the same at the ports, so a mutant there cannot be killed.
* The exchange check binds to the RTL only; the netlists' four-state run checks the outputs.
* One hop path on the corner hop is 0.4 ps short of the slice's output hold budget at FF, read
  at the early arrival, at both grades; it passes flat.
