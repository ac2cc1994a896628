Kamsack-LPM specification
=========================

Kamsack-LPM is the longest-prefix-match engine of one 1.6 Tb/s ingress
pipeline. It looks up two 128-bit keys per cycle of ``lookup_clk`` at 1.2 GHz,
which covers the 2.38 G lookups/s of 64-byte frames at line rate, and one
layout also serves a 1.3 GHz speed grade (2.6 G lookups/s). Each key
carries a network ID, one of 16 virtual routing instances, and all 16 share
one merged trie with a 4-bit stride. A lookup walks the 32 levels of the trie,
each level a pipeline stage with its own memory, as in "FPGA-based Router
Virtualization: A Power Perspective" (Section V-D, Pipelined IP lookup).

The design has two levels. The slice, ``lpm_slice``, is a hardened partition
holding four trie levels for both lanes. Eight identical slices,
``u_slice0`` to ``u_slice7``, form a chain through the top, ``kamsack_lpm``,
which holds the key ingress, the default routes, the AHB-Lite slave with the
write FIFO and the check-bit encoder, and the result egress with the error
counters. The ports and registers are in the interface note.

The trie
--------

Every network's prefixes are expanded to the next multiple of 4 bits, so that
a prefix of length 4(L+1) ends at a node of level L. Where two prefixes of one
network expand onto the same node, the longer original prefix wins. A prefix
of length 0 is the network's default route, held at the ingress.

Level 0 has a single block of 16 nodes, addressed by the key's first nibble
(``key[127:124]``). A node with children points to a block of 16 nodes at the
next level, and level L selects the child by nibble L+1, so the next node
address is ``{child block, nibble}`` with no adder. Level 31 has no next
nibble. Its nodes' child valid bit is ignored.

A node has a prefix for network n when bit n of its network map is set. The
results of the networks with a prefix at the node are stored in order of
network number from the node's result base, so network n's result is
``result base + popcount(map[n-1:0])``.

Each level keeps a copy of its nodes for each lane, ``NODES_PER_LEVEL`` = 512
nodes a copy, in two banks of 256 words. Bank ``b`` holds node addresses
``256b`` to ``256b+255``. Address bits above the level's size are ignored.

Node word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 19:0
     - result base
     - next-hop index of the first network with a prefix here
   * - 35:20
     - network map
     - bit 20+n is set when network n has a prefix at this node
   * - 36
     - child valid
     - the node has a child block at the next level
   * - 42:37
     - child block
     - block index at the next level
   * - 55:43
     - reserved
     - written as zero, covered by the check bits
   * - 63:56
     - check
     - SEC-DED check bits c0 to c7

Bits 55:0 are the data bits d0 to d55. The code is a Hsiao SEC-DED code, an
extended Hamming code whose columns all have odd weight, so that the syndrome
decides between no error, one error and two errors without a separate overall
parity. Its 56 data columns are the 56 sets of three bits out of eight,
taken in lexicographic order: d0 is {0,1,2}, d1 is {0,1,3}, and so on to d55,
which is {5,6,7}. Check bit ck is the XOR of every data bit whose set contains
k, so every check bit covers 21 data bits.

On a read, syndrome bit k is the stored ck XOR the XOR of the stored data bits
whose set contains k.

* A zero syndrome means no error.
* A syndrome of weight 1 is an error in a check bit. The data are used as read
  and the word counts as corrected.
* A syndrome of weight 3 names the data bit whose set it equals. That bit is
  inverted and the word counts as corrected.
* Any other syndrome (weight 2, 4, 5, 6, 7 or 8) is uncorrectable.

Lookup step
-----------

A record carries the key, the network ID, the tag, the node address, a live
bit, the best match with its hit flag, and the corrected and uncorrectable
flags. The ingress starts it at the level-0 node ``{0, key[127:124]}`` with
live set and the network's default route as best match, with hit clear.

At each level, for a live record:

#. The node word is read and checked.
#. If the word is uncorrectable, the uncorrectable flag is set and live is
   cleared, and nothing else changes.
#. Otherwise, if the word was corrected, the corrected flag is set and the
   corrected word is used from here on.
#. If map bit ``net`` is set, the best match becomes
   ``result base + popcount(map[net-1:0])`` (modulo 2\ :sup:`20`) and hit is
   set.
#. If child valid is set, the node address becomes ``{child block, next
   nibble}``. Otherwise live is cleared.

A record that is not live passes the level unchanged and does not enable the
level's memory. The result is the best match with its flags after level 31.

A record that meets an uncorrectable word keeps the best match of the levels
above it, with hit still set when one of them matched. That match can be a
shorter prefix than the table holds, and the next-hop stage acts on
``resN_hit`` alone. From release 1.2 the egress therefore clears hit in every
result whose uncorrectable flag is set, between its capture register and the
result port register. The next hop, the tag, both error flags, the latency and
the error counters stay as they are. Release 1.1, whose RTL is frozen, keeps
hit set in such a result.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - section
     - cycles
   * - key port register and ingress stage
     - 2
   * - each slice, hop capture register and four levels of three
     - 13, so 104 for eight
   * - egress capture register and result port register
     - 2
   * - total
     - 108 of the 116 allowed

Records move one stage per cycle, whether valid or not, and all lookups see
the same latency. The 8 spare cycles are kept as a reserve.

A level takes three cycles.

#. The node-address register drives the memory, which registers the address.
   The record moves into a register beside the memory, with the bank select.
#. The selected bank's word is registered together with its syndrome and with
   the popcount of the raw map bits below the network.
#. The syndrome is decoded and the word corrected. The count is adjusted by one
   when the corrected bit is a map bit below the network's bit. The child is
   selected, and the best match is updated. This ends in the next level's
   node-address register.

Each level finishes within its three cycles, so a hop carries only the
record and never a partial sum. The slice's capture register is the node
address register of its first level, and the last level's third cycle ends in
the launch register, which drives the ``out_`` ports.

The slice has no parameter set from outside and no position input, so all
eight copies are one hardened block. The record is made independent of the
slice's position instead:

* Slice level j (0 to 3) selects the child by input key bits
  ``[123-4j:120-4j]``, so a slice reads bits 123:108. The key leaves the slice
  rotated left by 16 bits, and after eight slices it is in its original order.
* A node write carries its level relative to the slice. A slice writes levels
  0 to 3 and passes the level on reduced by 4, modulo 32.

Write slots
-----------

A node write travels down a lane in a slot that carries no lookup, with the
write fields shared by the lanes and a write enable for each lane. When it
reaches its level it writes that lane's copy in the level's first cycle, in
place of a read. Lookups ahead of it in the lane read the old word and lookups
behind it the new one.

The ingress decides the slots each cycle from the key port's two valid bits
and from the head of the write FIFO, with a taken bit for each lane.

* Both lanes empty: every lane that has not taken the head takes it.
* One lane empty, and that lane has not taken the head: it takes it.
* One lane empty, and that lane has taken the head but the other has not: the
  other lane's key is moved into the empty lane, the swap bit is set, and the
  head is written in the lane the key left.
* Both lanes busy: no write.

The entry retires when both taken bits are set. A default-route entry at the
head is applied to the ingress's table in one cycle and retires at once. The
swap bit travels with the record, and the egress exchanges the two lanes'
results back when it is set.

Without the swap, a lane that is never empty would never take the head, the
FIFO would fill and every later commit would hold the bus for as long as the
traffic lasts. With it, each entry retires within two empty slots counted
over both lanes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``lookup_clk``
     - ``func``, 1.2 GHz grade
     - 0.8333 ns
     - 25 ps
     - 10 ps
   * - ``lookup_clk``
     - ``func``, 1.3 GHz grade
     - 0.7692 ns
     - 25 ps
     - 10 ps
   * - ``fabric_clk``
     - ``func``
     - 2.0 ns
     - 60 ps
     - 10 ps
   * - both
     - ``shift``
     - 10 ns
     - as in ``func``
     - 10 ps

The clocks are asynchronous. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV and extracted parasitics. Both grades are
signed off on the same layouts, which are built at the 1.3 GHz period. The
function, the latency of 108 cycles and the margins are the same at both.

Hop budgets
-----------

Every hop is one register-to-register path in one cycle, and its budget is
split between the launching slice, the top's channel and the capturing slice,
each slice counting from the mean clock arrival at its own registers. The
slices' part is the same share of the period less the setup uncertainty at
both grades, and each end keeps 40 ps for hold, which the top spends on clock
skew between slices.

.. list-table::
   :header-rows: 1

   * - grade
     - period
     - after 25 ps of uncertainty
     - each slice
     - top's channel
     - hold kept at each end
   * - 1.2 GHz
     - 833.3 ps
     - 808.3 ps
     - 250 ps
     - 308.3 ps
     - 40 ps
   * - 1.3 GHz
     - 769.2 ps
     - 744.2 ps
     - 230 ps
     - 284.2 ps
     - 40 ps

At 1.3 GHz the slices keep 250/808.3 of the hop each, 230.2 ps, taken down to
230 ps. The top's key and result budgets keep their share of the period in
the same way (330 and 415 ps at 1.2 GHz, 305 and 383 ps at 1.3 GHz). In shift
mode each slice keeps its budget and the top takes the rest of the 10 ns
period. Flat timing holds every copy of the slice to these budgets.

The record registers of each pipeline stage are on a clock gate
(``lpm_clock_gate``, the kit's ICG cell) enabled by the stage's incoming valid
bit or by reset, so that every register on a gated clock sees its reset. The
valid bits themselves are on the free clock. The write fields are gated by
the incoming write enables or reset.

Resets
------

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous one. Valid bits, write enables, the forwarded reset, the
FIFO pointers, handshakes, counters, default routes, the AHB slave and every
top output register are reset. Data registers behind a valid bit are not.

Each reset pin has a two-flop synchronizer (``lpm_reset_sync``) in its
domain, bypassed by ``test_mode``. The lookup reset then starts the forwarded
reset, a register in the ingress's launch stage that drives ``in_rst_n`` of
``u_slice0``. Each slice registers ``in_rst_n`` once, resets its logic
from that register and drives it to ``out_rst_n``. The egress captures
``out_rst_n`` of ``u_slice7``, and the key port and the egress stay in reset
until that capture register reads 1. With the pin sampled high at edge 0, the
synchronizer releases after edge 1, the forwarded reset reaches ``u_slice0``'s
register at edge 3 and ``u_slice7``'s at edge 10, the egress sees it at edge
11, and the key port samples its first key at edge 12.

The write FIFO and the counter handshake sit between the domains. Each domain
turns its reset into a request flag that stays set until the other domain
has synchronized it and echoed it back. A new reset does not end a request
whose echo is still outstanding. It only leaves the next request owed. Each
domain freezes its side of the FIFO
and of the handshake (no push or pop, taken bits and handshake cleared) while
its reset, its request, the echo of its request or the other domain's
synchronized request is active. It clears its FIFO pointers only while the
other side is known to be frozen, that is while the echo of its request or
the other side's synchronized request is high, and drops its request one cycle
after the clear. A new request waits until the echo of the previous one and
its copy one cycle later have both fallen. So even two reset pulses of two
cycles with one cycle between them clear both sides, and no side zeroes its
Gray pointer while the other still runs.

A request is raised in the first cycle after the synchronized reset of the
domain ends. A reset that lasts 14 lookup cycles or 8 fabric cycles clears
its domain's request, which gives the exchange known values after power-up.
No echo is still outstanding by then, because a round trip takes at most 12
lookup cycles at 1.3 GHz and 6 fabric cycles, with one extra cycle at each
synchronizer.

The key port is held while the synchronized lookup reset is asserted, then
for 9 cycles until the last low of the forwarded reset has reached the
egress's capture register, and then until that register reads 1. The chain
still holds the values from before the reset, and from between two close
pulses, so neither can release the port.

The fabric domain sees the lookup domain through a synchronized busy flag
(lookup reset, its request, or the key port waiting for the forwarded reset).
While that flag or the FIFO reset of the fabric side is set, ``READY`` is 0 and
commits and counter reads end in ERROR. A lookup reset, seen through the same
flag, sets ``REWRITE``.

Write path
----------

Software stages a node and commits it. The encoder (``lpm_secded_encode``)
adds the check bits, ``INJECT`` flips the chosen bits, and the 80-bit entry
enters the FIFO, four entries deep, with Gray-coded pointers and two-flop
synchronizers. The storage is written on ``fabric_clk`` and read by the lookup
domain only at the entry named by its synchronized pointers. The lookup side
copies the head into local registers to keep the path from the storage out of
the ingress cycle.

.. list-table::
   :header-rows: 1

   * - entry
     - bit 79
     - bits 78:64
     - bits 63:0
   * - node write
     - 0
     - level (78:74), node address (73:64)
     - encoded word
   * - default route
     - 1
     - zero
     - network (23:20), next hop (19:0), other bits zero

The error counters sit at the egress in the lookup domain. A counter read in
the fabric domain raises a request, the lookup domain takes both counts of the
lane into a holding register, clears them and acknowledges, and the fabric
domain then takes the holding register, whose value is stable by then.

Test
----

The design is full scan with 8 chains in the slice, threaded through the
slices in chain order, so top chains 0 to 7 pass every slice. Chain 8 holds
the top's lookup-domain flip-flops and chain 9 its fabric-domain ones. No
chain ends on a synchronizer's first stage. The clock gates take ``scan_en``
as their test enable. In shift mode both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` high. Scan ports are declared in the RTL with
outputs tied low and are stitched after placement.
