Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. The specification then took up the fixes.
Faults found later in the specification, each with a failing case, are in the
second table. Every case names the test or run that covers it, and a case
marked *open* has no covering result yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At line rate a lane is idle about one cycle in 126 and the two lanes
       are seldom idle together, so a write that waits for both lanes never
       issues, the FIFO fills and the AHB bus stalls.
     - high
     - Each lane takes the FIFO head in an empty slot of that lane, with a write
       enable per lane in the hop bundle. The interface note states that the
       lanes can differ between the two slots, and the wait bound.
     - bench run ``alternate``
   * - R2
     - The top addresses level 0 by nibble 0, so level L selects by nibble
       L+1. A slice that uses key bits 127:112 takes the wrong branch from
       level 1 on, and a model written from the same sentence agrees.
     - high
     - Slice level j selects by input bits [123-4j:120-4j]. The child valid
       bit of level 31 is ignored. The model was written from the
       specification, apart from the RTL.
     - bench run ``nibble``
   * - R3
     - A rank add deferred into the next level's first cycle crosses the hop
       at levels 3, 7 to 31, adding about 50 signals to every bundle.
     - medium
     - The popcount of the raw map is taken in the second cycle beside the
       syndrome, and the third only adjusts it by one. Each level ends within
       its three cycles.
     - slice setup at SS in the release sign-off run (+9.5 ps, the third
       cycle of each level included)
   * - R4
     - With both FIFO pointers at 6, a fabric reset alone sets the write
       pointer to 0 and the read side replays stale entries. A counter read
       during a lookup reset waits forever.
     - high
     - Each reset reaches the other domain, and both FIFO sides and the
       counter handshake are cleared together. While the lookup domain is in
       reset, commits and counter reads end in ERROR.
     - bench runs ``lookup_reset`` and ``fabric_reset``
   * - R5
     - The top leaves reset about 9 cycles before ``u_slice7``. A 2-cycle
       reset lets up to 7 old records per lane leave as results, and a key
       taken in the first cycle meets slices still in reset.
     - medium
     - The key port and the egress stay in reset until the forwarded reset
       has come back from ``u_slice7``. The first key is taken at edge 12.
     - bench run ``lookup_reset``
   * - R6
     - With no traffic during reset, a port register on a valid-gated clock
       never clocks, so its flags stay unknown after reset.
     - medium
     - Clock gates are enabled by valid or reset, and every top output
       register is reset.
     - four-state reset simulation (``make four-state``) on the RTL and the
       netlists of both levels
   * - R7
     - A lookup reset between a child write at level 21 and its parent at
       level 20 can keep the parent and drop the child, so lookups follow a
       pointer into a block never written.
     - medium
     - A lookup reset drops writes in flight and sets ``REWRITE``, which
       stays set until software clears it after rewriting the table.
     - bench run ``rewrite``
   * - R8
     - Facing bank pairs put 278 nets into a 6 um channel with 218 usable M3
       and M5 tracks, and no net can leave sideways over the macros.
     - high
     - Macro rows are set in from the slice edges, so read data leaves toward
       the middle band and address and write data toward the outer bands, at
       most about 150 nets a mouth.
     - slice global route with no overflow in the release run. The fullest
       channel mouth still uses about 71% of its tracks (run record on the
       bank select copies, not measured again).
   * - R9
     - 50 ps of SRAM hold and 10 ps of uncertainty against about 40 ps of flop
       clock-to-output miss hold at FF on every SRAM input, and channel rows
       get no taps for hold cells.
     - medium
     - The SRAM clock pins are clocked early by about the hold time, and any
       hold cells sit at the channel mouths.
     - slice hold at FF in the release sign-off run (+2.7 ps), and the SRAM
       clock lead in the slice's port skew check (``make lpm_slice.port-skew``)
   * - R10
     - The SRAM Liberty gives about 3.4 mW at 1.2 GHz against the 2.5 mW the
       grids were split for.
     - medium
     - Both grids are sized for the Liberty figure, which covers 2.5 mW.
     - slice sign-off drop 0.21% (release run), at the Liberty power. The
       project drop check of the top (``make kamsack_lpm.ir-share``) reads
       1.60% against 2%, and 1.25% at 2.5 mW a SRAM
       (``make kamsack_lpm.ir-share-spec`` on the release layouts), while
       the sign-off drop check of the top stays *open* on two ``tool:`` rows.

Cases found on the specification
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R11
     - A parser that puts a lone key in lane 0 keeps lane 0 busy every
       cycle, so lane 1 holds every empty slot. Lane 1 takes the head and
       lane 0 never does, the entry never retires, the lanes differ without
       limit and the next commit holds the bus for as long as the load lasts.
     - high
     - When the only empty lane has already taken the head, the other lane's
       key moves into it and the head is written in the freed lane. A swap
       bit travels with the record, and the egress swaps the results back.
     - bench run ``swap``
   * - R12
     - Lane 0 has taken the head and lane 1 waits for an empty slot when
       ``fabric_rst_n`` alone is asserted. The lane 1 half of the write is lost,
       so the lanes answer differently for that node, and no status bit says
       so.
     - medium
     - ``REWRITE`` comes out of fabric reset set, as well as being set by a
       lookup reset, so software rewrites the table after either reset.
     - bench run ``fabric_reset``
   * - R13
     - A two-cycle lookup reset can fall between two fabric edges. The read
       pointer clears and the write pointer stays, so the lookup side sees
       old entries and writes stale node words over newer ones.
     - high
     - Each domain latches its reset as a request held until the other domain
       echoes it back, and both FIFO sides and the handshake stay in reset
       until the exchange ends. Each reset pin needs two cycles of its
       clock.
     - bench run ``lookup_reset``
   * - R14
     - The 415 ps result output delay leaves 393 ps from the clock pin for
       clock latency, flop and output buffer, while the result registers lie
       about 575 um from the clock pin, which needs about 345 ps of clock
       alone.
     - medium
     - The result pins and registers moved above the clock pin, about 230 um
       from it. An early branch for the result registers was built and met the
       pin reading (results 322 ps after the pin edge) but missed output hold
       by about 250 ps against the mean arrival, from which the limits of the
       specification count the port budgets. No tree meets both readings with slices
       310 ps deep. The result registers stay on the balanced tree, and the
       interface note states that the next stage must be clocked at our
       insertion delay.
     - top sign-off port budgets and port skew in the release run, flat
       timing (``make kamsack_lpm.flat-timing``), and the trial in the run
       record "Clock tree and routing of the top"
   * - R15
     - The extended Hamming code of the plan puts a 64-input overall parity into
       the second cycle of every level, behind 240 ps of SRAM read.
     - low
     - A Hsiao code with odd-weight columns decides single and double errors
       from the syndrome alone, with 22 inputs per syndrome bit.
     - bench run ``errors``, and the slice's setup at SS in the release
       sign-off run
   * - R16
     - The plan gives no cycle at which keys are taken after a lookup reset,
       and the top has no ready output, so a parser cannot know when its keys
       count.
     - medium
     - The interface note states that the key sampled at edge 12 after the
       reset pin is sampled high is the first taken.
     - bench run ``lookup_reset``
   * - R17
     - Network 12 holds 2001:db8:aabb::/48 and 2001:db8:aabb:cc00::/56. A key
       in the /56 whose level-13 node word has two bits flipped stops there
       with the /48's next hop, flagged uncorrectable but with hit set. The
       next-hop stage acts on ``resN_hit`` alone and forwards the packet on
       the /48.
     - high
     - From release 1.2 the egress clears hit in every result with the
       uncorrectable flag set. The next hop, the tag, both flags, the latency
       and the error counters are unchanged. The RTL of release 1.1 is frozen
       and keeps hit set, so the change is an ECO, signed off in its own
       configuration (``kamsack_lpm-hit_mask``).
     - bench run ``errors`` with the release 1.2 expectations, in both lanes,
       across the lane swap and with the counters read back, and the three
       faults of the hit mask in that configuration
   * - R18
     - Five writes to one node retire, so both FIFO pointers stand at 5 with
       the storage holding words 2 to 5. ``fabric_rst_n`` is low for two
       cycles, high for one and low for two. The second reset cuts the fabric
       request before its echo returns, the lookup side clears its read
       pointer and leaves its freeze while the write pointer still reads 5, and
       words 5, 2 and 3 are written into the table again. Two lookup pulses as
       close cut the lookup request the same way (``PENDING`` 1 with the FIFO
       empty), and the first pulse's forwarded reset releases the key port
       while the second pulse is still coming down the chain.
     - high
     - From release 1.5 a request stays up through a new reset until its echo
       returns, the next one waits for the echo and its late copy to fall,
       and a reset of 14 lookup or 8 fabric cycles clears the request. The key
       port waits until the last pulse's low has reached the egress and then
       for the returned reset to read 1.
     - bench run ``lookup_reset`` (close pulses of both resets) and the
       exchange check of the four-state simulation
