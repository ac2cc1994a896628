Kamsack-LPM verification
========================

The top, ``kamsack_lpm``, is verified by a self-checking testbench,
``kamsack_lpm_tb``, that compares every result with a reference model. Both
were written from the specification and the interface note, not from the RTL.
The bench fills the trie over AHB-Lite as software would, drives both key lanes
and checks every result port, every bus response and every register read
against what the interface note allows.

Reference model
---------------

``model/lpm_model.py`` is plain Python 3. It builds the merged trie from a
prefix list of 16 networks as the specification's section The trie describes,
encodes each node word with the Hsiao code of section Node word, applies the
flips that ``INJECT`` asks for (XORed, so both flips on one bit cancel), and
walks a lookup level by level through the stored words, with the syndrome
decode and the lookup step of section Lookup step. Each clean lookup is also
checked against a plain longest-prefix search of the prefix list, so the trie
builder and the walk check each other. The walk gives the result port of
release 1.2, which clears hit when the uncorrectable flag is set, and
``release="1.1"`` gives that of the frozen RTL, which keeps it.
``python3 model/lpm_model.py`` runs an exhaustive test of the code (every
single flip corrected, every double flip detected on random words).

``python3 model/make_cases.py`` writes every file in ``tests/cases`` from the
prefix lists, bit for bit the same on each run. Three prefix lists are
generated there with a fixed seed (``main``, ``deep``, ``comb``), and two are
written by hand (``small``, ``errors``). Every generated file says so in its
first line. Child blocks are allocated alternately in the two memory banks of
a level, so that a level with two or more blocks reads both banks.

The expectations of release 1.1, which the frozen RTL implements, are in
``tests/cases`` and serve the base configurations. Those of release 1.2 are in
``tests/cases/release_1_2``, with the same names, and serve the configuration
of the hit mask ECO. Both releases share the other files. The two differ only
in results whose record met an uncorrectable word below a level that matched
(54 keys of ``errors`` and 3 of ``saturation``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME_load.hex``
     - table writes in commit order: default routes, then nodes from level 31
       up, with the ``INJECT`` value for each
   * - ``NAME_writes.hex``
     - later writes, each with the number of the table version it creates
   * - ``NAME_keys.hex``
     - keys (network, address)
   * - ``NAME_expect.hex``
     - result of each key in each table version (hit masked, uncorrectable,
       corrected, hit, next hop)

The first entry of each file holds its entry count (the version count for
``_expect``). The hit masked bit is set where the next hop comes from a trie
level but the result port clears hit (release 1.2). A write only makes a new
version when some key's result changes, so writes to blocks that no pointer
reaches yet share a version.

How the bench checks
--------------------

* Every key taken gets exactly one result, in order, on its lane, with
  its tag, 108 cycles after the edge that sampled it. The latency is measured
  per result, printed as ``FIGURE latency_min_cycles`` and
  ``FIGURE latency_max_cycles``, and must be 108.
* Each key carries the set of table versions it may see: from the last
  version known to have retired (a ``STATUS`` read with ``READY`` set and
  ``PENDING`` clear) to the last commit accepted. A run can narrow the set
  further where it knows more, for example while no lane has an empty slot.
* Across results we keep all pairs of lane versions still possible. Each lane
  moves forward only, the two lanes are at most one version apart (versions
  that a reset dropped are not counted), and a default route is not seen by
  one lane alone. A result that no pair explains fails the run.
* A lookup reset returns every default route to next hop 0. Until software has
  written them again, the bench expects next hop 0 for every result whose next
  hop is a default route.
* The bench reads the expectations from the folder that ``+expect=`` names
  (``tests/cases/`` unless given). The release 1.2 configuration passes
  ``+expect=tests/cases/release_1_2/`` to every run, so there a result with
  the uncorrectable flag must have hit clear. Per lane, the bench counts the
  results whose record met an uncorrectable word below a level that matched,
  and those of them whose key the lane swap had moved.
* While ``resN_valid`` is low the result fields must hold, and after a lookup
  reset they must stay zero until the first result. ``scan_out`` must stay
  zero, and no output may be unknown.
* Every bus cycle is checked: ``ahb_readyout`` high, ``ahb_resp`` low and
  ``ahb_rdata`` zero outside a data phase, ``ahb_rdata`` zero except in the
  last cycle of an OKAY read, ERROR always two cycles long, and the expected
  response and read data of every transfer. During a fabric reset the slave
  outputs must be idle.
* The bench counts corrected and uncorrectable results per result port. The
  sum of all ``COUNT0`` and ``COUNT1`` reads must not exceed that count and
  must equal it once traffic has drained. The ``saturation`` run, whose counts
  pass 0xFFFF, checks its reads against separate expected figures.
* Every run ends with 108 cycles in which no key, write, counter read or reset
  is in flight, for the clock gate check below.
* Every run starts with both resets held low together for 16 cycles of
  ``fabric_clk``, the power-up length of the interface note.

A run passes when its last line is ``BENCH PASS``. Each failure prints a line
starting ``BENCH FAIL`` with the time, the lane, the key and the edge, and the
run stops after ten failures or 200 ns after the first. Every run has a
watchdog (60 us of simulated time, 120 us for ``saturation`` and
``lookup_reset``, and
``+watchdog_ns=`` changes it).

Runs
----

Every run is selected by ``+test=NAME`` and honours ``+period_ns=`` for
``lookup_clk``. ``fabric_clk`` runs at 2.0 ns from an offset of 0.291 ns, so
the two clocks drift against each other.

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
     - cases
   * - ``workload``
     - 3,000 cycles of random keys in both lanes every cycle over the main
       table (55 blocks, 16 networks, IPv6 and IPv4). Prints
       ``FIGURE lookups_per_cycle`` (must be at least 1.984) and
       ``FIGURE traffic_start_ns`` and ``traffic_end_ns`` for the power window.
     - throughput, power
   * - ``nibble``
     - keys that differ from a deep key in one nibble, at every level 0 to
       31, each with a different result. Two deep paths give levels 1 to 31 a
       block in each memory bank, and every key is sent in both lanes. The
       deep table also has a child pointer with its ignored upper bit set,
       nodes written through the aliased upper address bit, and both level-31
       nodes on the paths with child valid set. At every level one node beside
       each path holds a prefix of every network, and the other bits that the
       lookup ignores (reserved bits, the result base of a node without a
       prefix, the child block of a node without a child) are chosen so that
       every word bit is one in some word that the keys read at each level and
       bank and zero in another. After the load, nodes beside each path are
       written at the low address of the other path's node in the other bank,
       twice each, and the path nodes at levels 30 and 31 are changed by the
       last two writes, which must show once ``PENDING`` clears. Each write
       has a slot of its own in both lanes, right behind a key of the first
       deep path for the first write of a node and of the second path for the
       other. So one of the two writes meets a lane whose last lookup at that
       level read the other bank, at the address of the other path's node.
     - R2
   * - ``alternate``
     - line rate with each lane idle once in 126 cycles, the lanes never idle
       together, while ten updates are committed back to back. Checks the
       write order and the wait bound.
     - R1
   * - ``swap``
     - lane 0 never idle and lane 1 idle once in 63 cycles, so every write
       needs the lane swap. Same checks as ``alternate``, and the FIFO must
       drain.
     - R11
   * - ``fifo_full``
     - four commits with no empty slot fill the FIFO, the fifth holds the bus
       until slots return, and the updates land in commit order.
     - FIFO full
   * - ``lookup_reset``
     - three lookup resets in mid-traffic: 60 cycles, with ``READY`` low,
       ERROR for ``COMMIT``, ``DEFAULT``, ``COUNT0`` and ``COUNT1``, and a
       write of 1 that must not clear ``REWRITE``; two cycles with a full FIFO
       and a held commit that must end in ERROR, after which no dropped entry
       may appear; two cycles with a commit, a counter read and keys in the
       first cycle after the reset. Then close pairs of reset pulses, each
       part from the loaded table. Lookup resets of 2 to 5 cycles with 1 to 7
       cycles high between (112 pairs) and keys in both lanes every cycle: no
       result for a key sampled before edge 12 of the last pulse, the key at
       edge 12 has the first result, and ``READY`` reads 0 from 12 ns after
       the pin first falls until edge 12. The same pairs with the FIFO
       pointers away from zero and 0 to 3 entries held behind busy lanes, with
       ``STATUS`` read back to back: ``FULL`` never reads 1, and ``PENDING``
       never with the FIFO empty or after it has read 0. Fabric resets of two
       cycles, 1 to 3 cycles apart, at five phases, after five writes to one
       node have retired (both pointers at 5): the reads sampled at edges 0 to
       6 show ``READY``, ``PENDING`` and ``FULL`` at 0, and every later lookup
       returns the fifth word.
     - R4, R5, R13, R16, close reset pulses
   * - ``fabric_reset``
     - one lane takes an entry and the other does not, then a fabric reset
       alone. Transfers at edges 0 and 1 must be ignored, ``REWRITE`` reads
       1, the staging registers read 0, and the lane that missed the entry must
       keep the old word through later empty slots until software rewrites it.
       Then fabric resets of 30 to 41 cycles, each followed by reads of
       ``STATUS`` up to edge 6 that must all show ``READY`` at 0.
     - R4, R12
   * - ``rewrite``
     - a child block at level 21 and then its parent at level 20, a lookup
       reset of two cycles right behind them, ``REWRITE`` read back, the table
       rewritten and ``REWRITE`` cleared. Keys through the parent are sent only
       after the rewrite.
     - R7
   * - ``errors``
     - single and double flips through ``INJECT`` at levels 0 to 13: map bits
       below, at and above the network, result base, child valid, child block,
       reserved and check bits, and double flips below single ones. The
       level-0 node of 3000::/4 has network 15's map bit (d35) flipped, so
       keys of network 15 there must not hit. At every level 0 to 31, side
       nodes hold three single data flips whose syndromes together cover all
       eight bits, one check bit flip and one double flip, each met alone by
       its keys. Every key is sent in both lanes. Then both lanes are busy in
       every cycle while six writes to nodes that no key reads are committed
       one at a time. For each, one lane gets an empty slot and takes the
       head, ``PENDING`` must still read 1, and in that lane's next empty slot
       the other lane's key, one that meets an uncorrectable word below a
       match, is moved into it. The entry must then retire, which only that
       move can do. Three writes move keys of lane 0 and three of lane 1, with
       clean keys in the cycles around. The run fails unless both lanes gave
       results whose record met an uncorrectable word below a match, and
       moved keys of both lanes gave such results. Counters are read during
       traffic and after it, with exact totals. ``INJECT`` set during a
       default-route write must not change it.
     - bit errors, counters, R17
   * - ``registers``
     - read-back of every RW field, ERROR for unmapped, misaligned, wrong size
       and read-only accesses with no effect, IDLE transfers, transfers to
       another slave with wait states, reset values after a fabric reset, and
       ``REWRITE`` cleared only by a write of 1.
     - bus rules
   * - ``bursts``
     - a write burst of NONSEQ and SEQ beats from ``NODE_LO`` to ``COMMIT``
       with BUSY beats between them stages and commits an update, which must
       show in the results. Read bursts, one of them wrapping from
       ``NODE_ADDR`` to ``NODE_HI``, read the staged node back with BUSY
       beats between them. BUSY and IDLE writes to every writable register,
       ``COMMIT`` and ``DEFAULT``, and BUSY reads of the counters, change
       nothing. SEQ beats to ``COUNT0``, to an unmapped address and with a
       halfword size end in ERROR. After a fabric reset, BUSY and IDLE writes
       of 1 leave ``REWRITE`` set and a SEQ write clears it.
     - SEQ and BUSY
   * - ``saturation``
     - ``INJECT`` on five nodes of the small table: both flips on one map bit
       at levels 0 and 3, a single flip at level 5 above a double flip at
       level 9, and a double flip alone at level 3. Keys through the nodes
       with both flips on one bit must return clean results and leave both
       counters at zero. Then both lanes run at full rate. Lane 1 gets 1,000
       uncorrectable keys and then 65,535 keys with both flags, and ``COUNT1``
       must read 0xFFFFFFFF once drained. Lane 0 gets 1,000 corrected keys
       and then keys with both flags, and ``COUNT0`` is read in traffic after
       64,900 uncorrectable results. Its corrected half must read 0xFFFF and
       its uncorrectable half must lie between the results seen at the
       address phase and at the response. After draining, both halves of the
       next read must equal the uncorrectable results seen since the take,
       because both halves counted the same results from the take on. Both
       counters must then read zero.
     - counter saturation, ``INJECT`` on one bit

Cases R3, R6 and R8 to R10 of the design review are covered by timing, the
four-state simulation and the layout checks, not by this bench.

Two project checks run beside the bench. ``make four-state`` runs a short
reset bench in four states on the RTL and on the placed netlists of both
levels, and fails when any output is unknown after reset (case R6). On the RTL
it also binds ``tb/exchange_known.sv`` into the reset bridge, which fails when
a register of the reset exchange is unknown once its domain has been out of
reset for two round trips.
``make scan-shift`` traces every scan chain of the placed netlists against the
flow's chain report and shifts random bits through all of them. The chains are
ordered again after the clock tree, so a netlist of a later stage is traced
against the report of the ordered chains. Each has a
``-faults`` target that plants known faults and must see them refused. The
check of the bench for unknown outputs means nothing in Verilator, which has
two states.

Running it
----------

From the project root, with the simulation models of the SRAM and clock gate::

    verilator --binary --timing --timescale 1ns/1ps --top-module kamsack_lpm_tb \
        -Itb tb/kamsack_lpm_tb.sv rtl/*.v tb/models/*.v -Mdir build/tb/obj -o kamsack_lpm_tb
    build/tb/obj/kamsack_lpm_tb +test=workload +period_ns=0.8333 +expect=tests/cases/release_1_2/

The RTL computes release 1.2's results, whose expectations are in
``tests/cases/release_1_2/``, and every run names that folder.

In the top's bench check by sign-off (``build/mut/bench_top``, on three
cores), the twelve runs took 11.2 seconds together on the RTL, of which
``saturation`` took 5.9 (67,000 cycles of keys in both lanes) and ``bursts``
0.3. On netlists ``saturation`` costs the most. With the single write slots of
``nibble`` and the lane swaps of ``errors``, the twelve runs took 14.0 seconds
one after another on the RTL of release 1.2, on a machine loaded with other
jobs, of which ``saturation`` took 6.2 and ``nibble`` 2.1.
In the slice's gatesim check with twelve runs it took about 25 seconds from
each start on the synthesized netlist and 110 on the final one, and the check
took 756 seconds, against 526 with ten runs in the slice's last whole sign-off
run.

Points the bench decides
------------------------

The interface note leaves a few outcomes open. The bench accepts these and no
others.

* A lookup reset stops results about three cycles after the pin is sampled
  low. Results sampled up to three edges after that edge may still appear and
  must then be correct. Later ones must not appear.
* A commit or counter read in the first fabric cycle after a lookup reset of
  two cycles may end in ERROR or OKAY, because ``READY`` may not have fallen
  yet. An accepted commit must still be dropped, and a counter read must
  return zero. ``READY`` must then read 0 at least once and may only rise
  after the key port has left reset.
* A commit taken at edge 2 after a fabric reset may end in ERROR or OKAY.
* After a fabric reset, ``STATUS.READY`` may read 0 or 1 at edge 2.

Clock gate check
----------------

The specification puts the record registers of each stage on a clock gate enabled
by the stage's incoming valid bit or by reset, with ``scan_en`` as the test
enable. An enable that is on too often changes power only, so nothing at the
ports shows it. ``tb/clock_gate_check.sv`` binds a checker to every instance
of the kit's ICG cell and holds each gate on ``lookup_clk`` to two rules:

* Its gated clock stands still in every cycle more than 140 cycles after the
  last key, the last ``COMMIT``, ``DEFAULT`` or counter transfer, the last
  cycle of either reset and the last cycle with ``scan_en`` high. The 140
  cycles cover the 108 of the pipeline, the FIFO synchronizers and four queued
  entries.
* Its gated clock runs in every cycle from the 16th of a lookup reset to the
  end of that reset, when the forwarded reset has reached every slice and the
  egress.

The engine's state comes from the ports alone. The checker reaches inside the
design, which the sign-off bench must not do, so it is not listed in the
design files and sign-off's mutants of these enables still survive.
``make clock-gates`` runs it with every run of the bench in the simulator, on
the RTL, and fails unless every run ends in ``BENCH PASS`` with no error.
``make clock-gates-faults`` enables the slice's launch gate in every cycle and
must see the check refuse it. CI runs both.

A failure is an ``$error`` that names the gate. In all twelve runs on the RTL
all 353 gates were checked under both rules and none failed. Built with the
build command of the sign-off mutant runs of both levels and the checker file
added, against their mutated RTL (the default draw, whose numbers are used
below), it fails every surviving clock gate mutant. These figures come from
the runs made when the check was added, which have no separate run record.
The release run repeated the twelve runs with the check and passed (run record
"Release 1.0 sign-off run").

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - run
     - first failure
   * - slice 5
     - lane 0 launch gate enabled outside reset instead of in reset
     - ``registers``
     - stood still in a lookup reset
   * - slice 96
     - level 0 read gate of lane 1 always enabled
     - ``registers``
     - ran with nothing in flight
   * - slice 98
     - level 1 write field gate always enabled
     - ``registers``
     - ran with nothing in flight
   * - slice 99
     - level 2 read gate of lane 1 not enabled by reset
     - ``registers``
     - stood still in a lookup reset
   * - slice 102
     - level 0 write field gate always enabled
     - ``registers``
     - ran with nothing in flight
   * - top 101
     - level 2 update gate of lane 1 in ``u_slice1`` enabled outside reset
       instead of in reset
     - ``registers``
     - stood still in a lookup reset

The two functional survivors of those mutant runs (slice 26 and top 17) pass
the check, as they should. The bench has caught both since, as listed below.

Not checked
-----------

* Scan.
* Clock gate enables in sign-off's mutant runs, for the reason above. The
  survivors are the six gate mutants in the table above.
* The correction of a single flip at every data bit of every level in each
  lane. Only the data bits that the ``errors`` run flips at a level are
  checked there.
* Read-data bits outside the deep table's reads. A read-data bit stuck at
  either value shows only where a word read through it holds the other value,
  and then as a corrected result. ``python3 model/read_bits.py`` walks the
  keys of the deep table as loaded (``deep_load.hex``, whose keys the
  ``nibble`` run sends in both lanes) and counts the word bits that hold one
  value in every word that a level and bank give them. The keys read 63 level
  and bank pairs, 4,032 word bits. Before the ignored bits of the table were
  filled, 2,275 of them were zero in every word read (700 of the result base,
  890 of the map, 194 of the child block, 395 reserved, 95 check bits and
  child valid at level 31 in bank 1), and none was one in every word read. Now
  none is zero or one in every word read. A bit stuck at zero in bit 27
  (network 7's map bit) of bank 1 at every level, which the old table left
  unseen, now fails ``nibble`` and ``rewrite``. What remains is bank 1 of
  level 0, which no lookup reads because the root block is addressed by the
  first nibble alone, and the reads of the other tables, which are not
  counted.
* The cycle in which the fabric side raises its reset request, which changes
  nothing that the ports show.
* The increment in the cycle in which the lookup domain takes a count, below
  0xFFFF. That cycle is not seen at the ports, and only the sums of the
  ``errors`` run meet it, at random.

Mutant runs
-----------

The mutant check of the sign-off command was run at both levels with the default draw on the
twelve runs (``build/mut/slice`` and ``build/mut/top``). The two functional
survivors of the earlier runs are now caught.

.. list-table::
   :header-rows: 1

   * - level
     - all, caught of 30
     - control, caught of 20
     - survivors
   * - slice, before
     - 28
     - 16
     - 5, 26, 96, 98, 99, 102
   * - slice, now
     - 29
     - 16
     - 5, 96, 98, 99, 102
   * - top, before
     - 29
     - 19
     - 17, 101
   * - top, now
     - 30
     - 19
     - 101
   * - top, release 1.2 (``kamsack_lpm-hit_mask``)
     - 30
     - 19
     - 101
   * - top, release 1.3 (the mask in the RTL, release run)
     - 30
     - 19
     - 101 (4, 26 and 100 set aside by the command)

* Slice mutant 26 moves the column of d35 (network 15's map bit) in the
  correction at the slice's level 0 in lane 1 from {1,6,7} to {6,7}, so a
  single flip of d35 is reported as corrected but left in place. No key of
  network 15 met such a flip before. The flip at 3000::/4 in the ``errors``
  run now catches it.
* Top mutant 17 is named after the bank select of bits 32 to 47 of bank 1 at
  level 8 in lane 0, but it clears that select only in the gate of bit 47, a
  reserved bit. Lane 0 does read bank 1 at level 8 in the ``nibble`` run (the
  second path's node), so the claim above holds. Every reserved bit was zero
  in the words read there, which hid the mutant. With ones in the reserved
  bits of the words read there, sign-off catches it in ``rewrite``, which
  loads the same table, and ``nibble`` fails on it as well (key 306 on result
  port 0 with the present table).
* Top mutant 94 enables bank 1 at level 13 in lane 0 whenever the lane's last
  record there pointed at bank 1, so a write into bank 0 also writes bank 1 at
  the same address. ``nibble`` caught it only while a write happened to follow
  such a record, and lost it once the filled table moved the timing of its
  writes. With each write in a slot of its own behind a key of one deep path,
  that no longer depends on the timing, and ``nibble`` catches it (key 380 on
  result port 0).
* No drawn mutant lies in the hit mask, which is two gates. Its faults are
  below.

Faults of the hit mask
----------------------

The top's configuration lists three faults of its own, each a patch in
``tests/faults`` to ``rtl/lpm_egress.v`` (in release 1.2, to the patched copy of
the RTL in the build folder). The fault
check of the sign-off command plants each in a copy of the project and must see
the bench fail.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - first failure
   * - ``hit_mask_dropped``
     - hit leaves unmasked, as in release 1.1
     - ``errors`` and ``saturation``, first key 426 of ``errors`` on result
       port 1 with hit set beside the uncorrectable flag
   * - ``hit_mask_other_lane``
     - each lane's hit masked by the other lane's uncorrectable flag
     - ``errors`` and ``saturation``, first the same key
   * - ``hit_mask_before_swap``
     - the mask taken from the capture register before the swap-back, which
       holds the other lane's record whenever the ingress moved the key
     - ``errors`` alone, key 741 on result port 0, a key that the lane swap
       had moved

The last is seen only with the lane swap, on a moved key that meets an
uncorrectable word below a match while the other lane's capture register
holds a clean record. The ``errors`` run therefore sends clean keys in the
cycles around each moved one. The frozen RTL of release 1.1, run once with the
release 1.2 expectations, fails ``errors`` and ``saturation`` with hit set
beside the uncorrectable flag (first on keys 426 to 471 on result port 1 and 48
to 56 on result port 0 in ``errors``, and on keys 65, 66 and 75 in both lanes in
``saturation``), and passes the other ten runs.

