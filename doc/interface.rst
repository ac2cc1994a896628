Kamsack-LPM interface
=====================

Kamsack-LPM takes two keys per ``lookup_clk`` cycle, one in each lane, and
returns each key's longest-prefix-match result 108 cycles later on the result
port of the same lane. Software fills the trie and the default routes through
a 32-bit AHB-Lite slave on ``fabric_clk``. This note gives what is seen at the
ports and registers of the top, ``kamsack_lpm``, and of the hardened slice,
``lpm_slice``. The trie, the node word and the pipeline are described in the
specification.

Top ports
---------

All inputs are sampled and all outputs are driven on the rising edge of the
clock named in the table. Every output comes straight from a register. Timing
assumes that a BUFx4 cell of the kit drives every input and that every output
carries 4 fF.

The port budgets (keys 330 ps in, results 415 ps out at 1.2 GHz; 305 and
383 ps at the 1.3 GHz grade; AHB-Lite 1.0 ns) count from the mean clock
arrival at our port registers, not from the clock pins.
The parser, the next-hop stage and the fabric must therefore be clocked at our
insertion delay, which the chip's clock tree balances. At SS the lookup clock
reaches our registers about 400 ps after the ``lookup_clk`` pin (404 ps in
release 1.1), just after the slices' registers, which lie about 205 ps down
each slice tree. The integration note gives the figures at each corner.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``lookup_clk``
     - in
     - 1
     -
     - lookup clock, 1.2 GHz, or 1.3 GHz in the faster grade
   * - ``lookup_rst_n``
     - in
     - 1
     - ``lookup_clk``
     - lookup domain reset, active low, synchronized inside
   * - ``keyN_valid``
     - in
     - 1
     - ``lookup_clk``
     - a key is offered in lane N this cycle (N is 0 or 1)
   * - ``keyN_addr``
     - in
     - 128
     - ``lookup_clk``
     - destination address, bit 127 first on the wire (IPv4 in bits 127:96)
   * - ``keyN_net``
     - in
     - 4
     - ``lookup_clk``
     - network ID, selects one of 16 routing instances
   * - ``keyN_tag``
     - in
     - 12
     - ``lookup_clk``
     - returned unchanged with the result
   * - ``resN_valid``
     - out
     - 1
     - ``lookup_clk``
     - a result is presented in lane N this cycle
   * - ``resN_tag``
     - out
     - 12
     - ``lookup_clk``
     - the key's tag
   * - ``resN_next_hop``
     - out
     - 20
     - ``lookup_clk``
     - next-hop index of the longest match, or of the network's default route
   * - ``resN_hit``
     - out
     - 1
     - ``lookup_clk``
     - some trie level matched and no node read had an uncorrectable error
       (clear when the default route was returned)
   * - ``resN_corrected``
     - out
     - 1
     - ``lookup_clk``
     - a single-bit error was corrected in a node this lookup read
   * - ``resN_uncorrectable``
     - out
     - 1
     - ``lookup_clk``
     - a node this lookup read had an uncorrectable error
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``lookup_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - fabric domain reset, active low, synchronized inside
   * - ``ahb_sel``
     - in
     - 1
     - ``fabric_clk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - ``fabric_clk``
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - ``fabric_clk``
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``fabric_clk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``fabric_clk``
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - ``fabric_clk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``fabric_clk``
     - HREADY, the bus's ready
   * - ``ahb_readyout``
     - out
     - 1
     - ``fabric_clk``
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - ``fabric_clk``
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - ``fabric_clk``
     - HRESP, 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - held high in test modes, when the reset pins act directly
   * - ``scan_in``
     - in
     - 10
     - both
     - chain inputs (chains 0 to 7 pass through the slices, 8 is the
       lookup-domain chain of the top and 9 its fabric-domain chain)
   * - ``scan_out``
     - out
     - 10
     - both
     - chain outputs, low in functional mode

Lookups
-------

A key is taken when ``keyN_valid`` is high at a rising edge of ``lookup_clk``.
There is no back-pressure: every key that the key port samples gets exactly
one result. The key sampled at edge *n* appears on the result port of the same
lane after edge *n* + 107, so that the next stage samples it at edge
*n* + 108. The latency is 108 cycles for every lookup, with or without node
writes in flight.

The result fields keep their last value while ``resN_valid`` is low. After a
lookup reset every result output is low until the first result.

The lookup walks the trie of its network (see the specification) and returns:

* ``resN_next_hop`` is the result of the deepest node on the key's path whose
  network map has the key's network bit set, or the network's default route
  if there is none.
* ``resN_hit`` is set when a node matched and ``resN_uncorrectable`` is clear.
* ``resN_corrected`` is set when any node read by this lookup had a single-bit
  error, which was corrected and the corrected word used.
* ``resN_uncorrectable`` is set when a node read by this lookup had an
  uncorrectable error. The walk stops at that node, and ``resN_next_hop`` is
  that of the levels above it, possibly a shorter prefix than the table holds.
  ``resN_hit`` is then clear, even where a level above matched, so that the
  next stage never forwards on such a next hop as a match.

Release 1.1 (the frozen RTL) keeps ``resN_hit`` set in a result with
``resN_uncorrectable`` set when a level above the failing node matched.
Release 1.2 clears it. The other result fields, the latency and the error
counters are the same in both releases.

Node writes
-----------

Software stages a node in ``NODE_LO``, ``NODE_HI`` and ``NODE_ADDR`` and writes
``COMMIT``. The encoder adds the check bits, and the entry joins the write
FIFO (4 entries). A default-route write joins the same FIFO, so that all
writes take effect in commit order.

In the lookup domain the head of the FIFO is written into the copies of the
table in both lanes. A node write needs an empty slot (a cycle in which the key
port took no key) in each lane. Each lane takes the head in its first empty
slot, and the entry retires when both lanes have taken it. An entry can take an
empty slot from the fourth ``lookup_clk`` edge after its commit's data phase
ends at the latest, and the next entry can take the slot after the one in which
the entry ahead of it retires. In a cycle where only one lane has an empty slot
and that lane has already taken the head, the key of the other lane is moved
into the empty lane and the head is written into the lane that the key left.
The result of the moved key is moved back before it leaves. It appears on the
result port of its original lane with the same 108-cycle latency. A slot in
which both lanes are empty serves both lanes at once.

Request ordering:

* A write and a lookup on one node. In each lane, lookups that entered the
  key port before the write's slot read the old word, and lookups after it read
  the new word. A key moved into the other lane counts in the order of its
  original lane.
* Write slots of the two lanes. Between the two slots of one entry the lanes can
  answer differently for the same key. The next entry is not started in either
  lane until both lanes have taken the head. An entry therefore retires within
  two empty slots counted over both lanes (one, when both lanes are empty in
  the same cycle) after it reaches the head.
* Default-route writes and lookups. A default route is applied at the ingress
  in the cycle in which it is the head, with no slot, in both lanes at once.
  Keys in the ingress stage in that cycle read the old route and every later
  key reads the new one.
* ``STATUS.PENDING`` reads 0 once every committed entry has retired. Every key
  that the key port samples after such a read sees all those writes, unless a
  reset came between the commit and the read. A reset can drop entries, and it
  sets ``REWRITE``.
* FIFO full. A commit to a full FIFO holds the bus with wait states until an
  entry retires. If a lookup reset comes meanwhile, the commit ends with an
  ERROR response and is dropped. A fabric reset ends it as it ends every
  transfer, with ``ahb_readyout`` high and ``ahb_resp`` low, and drops it.
* Every lookup slot is taken (keys in both lanes every cycle). Writes then
  wait. The engine still takes two keys per cycle.

Registers
---------

The slave decodes ``ahb_addr[11:0]``. Only word transfers
(``ahb_size`` = 2) at word-aligned addresses are accepted. Any other size, a
misaligned address, an address not in the table and a write to a read-only
register end with the two-cycle ERROR response and have no effect. Every
accepted access has no wait state, except ``COMMIT`` and ``DEFAULT`` on a full
FIFO and the counter reads, which wait for the lookup domain. A counter read
has at most 10 wait states before its OKAY or ERROR response.

A transfer is taken when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are
high in its address phase. SEQ is therefore handled as NONSEQ, and each
beat of a burst is a separate transfer with the address it carries.
IDLE and BUSY are not transfers. They get a zero-wait OKAY response, leave
every register as it was and return ``ahb_rdata`` zero, also when they come
between the beats of a burst.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``STATUS``
     - RW1C, RO
     - 0x1
     - [0] ``REWRITE`` (write 1 to clear), [1] ``READY``, [2] ``PENDING``,
       [3] ``FULL``
   * - 0x004
     - ``NODE_LO``
     - RW
     - 0
     - [31:0] node data bits 31:0
   * - 0x008
     - ``NODE_HI``
     - RW
     - 0
     - [23:0] node data bits 55:32
   * - 0x00C
     - ``NODE_ADDR``
     - RW
     - 0
     - [9:0] node address, [20:16] trie level
   * - 0x010
     - ``INJECT``
     - RW
     - 0
     - [5:0] word bit A, [6] flip A, [13:8] word bit B, [14] flip B
   * - 0x014
     - ``COMMIT``
     - WO
     -
     - any write queues a node write of the staged node
   * - 0x018
     - ``DEFAULT``
     - WO
     -
     - [19:0] next hop, [27:24] network (a write queues a default-route write)
   * - 0x020
     - ``COUNT0``
     - RO, read clears
     - 0
     - [15:0] corrected results on lane 0, [31:16] uncorrectable results on
       lane 0
   * - 0x024
     - ``COUNT1``
     - RO, read clears
     - 0
     - the same for lane 1

Unused bits read as zero and are ignored on write. ``COMMIT`` and ``DEFAULT``
read as zero. ``ahb_rdata`` is zero in every cycle except the last cycle of a
read's data phase with an OKAY response.

* ``REWRITE`` is set by a fabric reset (its reset value) and by every lookup
  reset. It tells software that the table may hold writes that reached one
  lane only, or a parent whose child write was lost, and must be rewritten.
  A write of 1 clears it unless a lookup reset is in progress in that cycle.
* ``READY`` is 1 when the write path and the lookup domain are both out of
  reset. While it is 0, every access to ``COMMIT``, ``DEFAULT``, ``COUNT0``
  and ``COUNT1``, a read included, ends with an ERROR response and has no
  effect. Other registers work.
* ``PENDING`` is 1 while the FIFO holds an entry that has not retired.
* ``FULL`` is 1 while the FIFO holds 4 entries.
* ``PENDING`` and ``FULL`` show a retirement in every read whose address phase
  is sampled from the fifth ``fabric_clk`` edge after the key port samples the
  slot in which the entry retires, at the latest.
* ``PENDING`` and ``FULL`` read 0 while the fabric side of the write path is
  in reset. A lookup reset drops the FIFO's entries when its exchange begins,
  after the pin has risen, and ``PENDING`` and ``FULL`` count them until then.
* ``READY`` is sampled in the address phase. A commit taken with ``READY`` at
  1 whose write path enters reset before the entry is stored ends with OKAY and
  is dropped with the FIFO. The reset that dropped it also sets ``REWRITE``.
  A commit waiting on a full FIFO and a counter read check ``READY`` in every
  wait cycle and end with ERROR when it falls.
* ``INJECT`` flips the chosen bits of the 64-bit encoded word of every node
  commit while the flip bit is set (bit positions as in the node word table of
  the specification). Flipping one bit gives a correctable word, two different
  bits an uncorrectable one. The two flips are XORed into the word, so both on
  one bit leave it unchanged. It does not apply to default routes.
* The counters are 16 bits wide and stop at 0xFFFF. Each result port counts
  its results that have the flag set. A read returns both counts of a lane
  and clears them. The counts are taken during the read's wait states. A read
  returns every result presented before its address phase is sampled and none
  presented after its data phase ends. An increment in the cycle in which the
  lookup domain takes the count is not in the returned value and is kept in
  the cleared counter.

Resets
------

Both reset pins are active low and are synchronized inside by two flip-flops
in their clock domain, with both clocks running. Each must be held low for at
least two cycles of its clock. At power-up both must be held low together for
at least 16 cycles of each clock, so that the exchange between the domains
(below) starts from a known state. Below, edge 0 is the first rising edge of
the clock at which the reset pin is sampled high. After several pulses it is
that of the last pulse.

Lookup reset (``lookup_rst_n`` alone):

* The lookup domain is reset: the key port, the pipeline in every slice, the
  default routes (to next hop 0), the egress, the error counters and the
  lookup side of the write FIFO. The node memories keep their contents.
* The reset travels down the slice chain one cycle per slice with the records,
  so every slice leaves reset before any lookup reaches it.
* Lookups in flight are dropped. Results stop within three cycles after the
  edge at which the pin is first sampled low, and a result that still appears
  in that time is correct.
* Keys sampled before edge 12 are dropped, and the key sampled at edge 12 is
  the first to be taken. The result ports show no valid result from before the
  reset.
* Node writes in flight in the pipeline and all entries in the FIFO are
  dropped. ``REWRITE`` is set, and the write path stays in reset, with
  ``READY`` at 0, until both domains have acknowledged the reset (see below).

Fabric reset (``fabric_rst_n`` alone):

* The AHB slave, the staging registers and the write side of the FIFO are
  reset. While the fabric domain is in reset the slave takes no transfer and
  drives ``ahb_readyout`` high, ``ahb_resp`` low and ``ahb_rdata`` zero.
  After each pulse, the first address phase taken is the one sampled at that
  pulse's edge 2, two edges after the first at which the pin is sampled high
  after that pulse.
* The lookup side can still write the FIFO's entries until the exchange
  (below) reaches it, after the pin has risen. The FIFO is then emptied on
  both sides, and so is the counter read handshake. A counter read that the
  reset cuts after the lookup domain has taken the counts loses them. An entry
  that one lane has taken and the other has not is dropped, so the lanes can
  differ until software rewrites that node. ``REWRITE`` comes out of reset
  set.
* The lookup pipeline and the counters keep running.

Either reset reaches the other domain through a request that is held until the
other domain has acknowledged it, however short the reset pulse. Both sides of
the FIFO and of the counter handshake stay in reset until that exchange ends,
so the FIFO pointers never disagree. ``READY`` rises after it ends. Each
domain starts its request only when its reset has ended, so after a fabric
reset ``READY`` reads 0 in every read whose address phase is sampled up to
edge 6, however long the reset was. It reads 1 again from edge 13 at the
latest, or from edge 22 if the pin was also low within the 19 cycles before
the last pulse. In a lookup reset ``READY`` reads 0 at the latest from the
fifth ``fabric_clk`` edge after the ``lookup_clk`` edge at which the pin is
first sampled low, and 1 again at the latest from the eleventh ``fabric_clk``
edge after edge 0, or from the nineteenth if the pin was also low within the
43 ``lookup_clk`` cycles before the last pulse.

With ``test_mode`` high the synchronizers are bypassed and each reset pin acts
directly on its domain.

Slice ports
-----------

Each slice takes a record bundle from the previous stage on its ``in_`` ports
and drives the bundle to the next stage on its ``out_`` ports, one register to
one register. The ``out_`` ports come straight from the slice's launch
registers and the ``in_`` ports go straight to its capture registers.

.. list-table::
   :header-rows: 1

   * - port (``in_`` and ``out_``)
     - bits
     - function
   * - ``valid``
     - 2
     - a lookup record in lane 0 (bit 0) or lane 1 (bit 1)
   * - ``key0``, ``key1``
     - 128 each
     - key, rotated left by 16 bits at each slice's output
   * - ``net0``, ``net1``
     - 4 each
     - network ID
   * - ``tag0``, ``tag1``
     - 12 each
     - tag
   * - ``node0``, ``node1``
     - 10 each
     - node address at the slice's first level
   * - ``live``
     - 2
     - the lookup is still descending
   * - ``best0``, ``best1``
     - 20 each
     - best match so far
   * - ``hit``, ``corrected``, ``uncorrectable``
     - 2 each
     - flags so far, lane 0 in bit 0
   * - ``swap``
     - 1
     - the lanes' keys were exchanged at the ingress
   * - ``write_lane``
     - 2
     - a node write in lane 0 (bit 0) or lane 1 (bit 1)
   * - ``write_level``
     - 5
     - relative level of the write (the slice writes levels 0 to 3 and passes
       the level on reduced by 4)
   * - ``write_node``
     - 10
     - node address of the write
   * - ``write_word``
     - 64
     - the encoded node word
   * - ``rst_n``
     - 1
     - forwarded lookup reset, active low

That is 441 signals a direction. The other slice ports are ``lookup_clk``,
``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``.

Each ``in_`` and ``out_`` port, and the scan ports in shift mode, has one
budget in every placement of the slice, counted from the mean clock arrival
at the slice's own registers, the latest time at SS and the earliest at FF.

.. list-table::
   :header-rows: 1

   * - ports
     - grade
     - time inside the slice, at most
     - hold
   * - ``in_*``, ``scan_in*``
     - 1.2 GHz
     - 250 ps from the port to the capture register
     - the data changes no earlier than 40 ps after the mean arrival
   * - ``in_*``, ``scan_in*``
     - 1.3 GHz
     - 230 ps
     - as at 1.2 GHz
   * - ``out_*``, ``scan_out*``
     - 1.2 GHz
     - 250 ps from the mean arrival to the port
     - the port changes no earlier than 40 ps after the mean arrival
   * - ``out_*``, ``scan_out*``
     - 1.3 GHz
     - 230 ps
     - as at 1.2 GHz

The slice's outputs are budgeted into 10 fF. The top keeps each slice output
on a light load: where an output runs far across the top, a buffer sits just
outside the slice edge at the pin.

A record's fields other than ``valid`` are meaningful only while its valid bit
is set, and the write fields only while a ``write_lane`` bit is set. A lane
never carries a lookup and a write in the same cycle.
