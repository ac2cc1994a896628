  // COMMON STEPS OF THE RUNS
  function automatic void expect_no_wait(int first_id, int last_id, string what);
    for (int id = first_id; id <= last_id; id++)
      if (done[id % RING] && done_waits[id % RING] != 0)
        fail($sformatf("%s: transfer %0d had %0d wait states", what, id, done_waits[id % RING]));
  endfunction

  task automatic expect_retire_bound(real from_ns, int entries);
    real seen_ns;
    wait_retired(6000);
    seen_ns = $realtime;
    if (slots_between(from_ns, seen_ns - SYNC_MARGIN_NS) > 2 * entries)
      fail($sformatf("%0d entries took %0d empty slots to drain", entries,
                     slots_between(from_ns, seen_ns - SYNC_MARGIN_NS)));
  endtask

  // Commits every update, checks the wait bound while the FIFO is full, and waits until the FIFO drains.
  task automatic stream_updates();
    int first_id = next_id;
    int last_id = 0;
    for (int index = 1; index <= update_count; index++)
      last_id = queue_update(index);
    bus_idle();
    check_wait_bound(first_id, last_id);
    expect_retire_bound(done_ns[last_id % RING], 4);
  endtask

  // One update in a slot of its own in both lanes, right behind a key of one deep path in each lane.
  // Every node is written twice, once behind each path, and the two paths' blocks lie in different
  // banks at every level. So one of the two writes meets a lane whose last lookup at that level read
  // the bank that the write must leave alone, at the address of the other path's node.
  task automatic path_slot(int index, int group);
    int commit;
    set_traffic(100, 100);
    commit = queue_update(index);
    wait_done(commit);
    lookup_cycles(60);
    lookup_sync();
    plan_pool[0] = '{group};
    plan_left[0] = '{1};
    plan_pool[1] = '{group};
    plan_left[1] = '{1};
    lookup_sync();
    idle_request[0] = 1'b1;
    idle_request[1] = 1'b1;
    lookup_cycles(2);
    wait_retired(200);
  endtask

  // RUNS
  task automatic test_workload();
    int cycles = 3000;
    real rate;
    read_cases("main", "", "main");
    start();
    load_table();
    lookup_sync();
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    window_open = 1'b1;
    set_traffic(100, 100);
    lookup_cycles(cycles);
    set_traffic(0, 0);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    drain_lookups();
    window_open = 1'b0;
    rate = real'(window_results) / real'(window_last - window_first + 1);
    $display("FIGURE lookups_per_cycle %0.4f", rate);
    if (window_results != 2 * cycles)
      fail($sformatf("%0d results for %0d cycles of keys in both lanes", window_results, cycles));
    if (rate < 1.984)
      fail($sformatf("%0.4f lookups per cycle", rate));
  endtask

  task automatic test_nibble();
    read_cases("deep", "nibble", "nibble");
    start();
    load_table();
    sequential = 1'b1;
    sequence_next[0] = 0;
    sequence_next[1] = key_count / 2;
    set_traffic(60, 60);
    lookup_cycles(2 * key_count);
    sequential = 1'b0;
    set_traffic(100, 100);
    lookup_cycles(300);

    // Writes beside the deep paths, the last two at levels 30 and 31, each behind a key of the
    // first deep path and then of the second
    for (int index = 1; index <= update_count; index++)
      path_slot(index, index % 2 ? 8 : 9);
    set_traffic(80, 80);
    lookup_cycles(300);
    set_traffic(30, 30);
    lookup_cycles(200);
  endtask

  task automatic test_alternate();
    read_cases("main", "update", "update");
    start();
    load_table();
    set_traffic(100, 100, 126, 0, 126, 63);
    lookup_cycles(200);
    stream_updates();
    lookup_cycles(300);
  endtask

  task automatic test_swap();
    read_cases("main", "update", "update");
    start();
    load_table();
    set_traffic(100, 100, 0, 0, 63, 17);
    lookup_cycles(200);
    stream_updates();
    lookup_cycles(300);
  endtask

  task automatic test_fifo_full();
    int first_id;
    int held_id;
    read_cases("main", "update", "update");
    start();
    load_table();
    set_traffic(100, 100);
    lane_cap[0] = 0;
    lane_cap[1] = 0;
    lookup_cycles(50);
    first_id = next_id;
    for (int index = 1; index <= 4; index++)
      void'(queue_update(index));
    bus_idle();
    expect_no_wait(first_id, next_id - 1, "commits into a FIFO with room");
    expect_status(4'b1110, 4'b1110, "with four entries and no empty slot");
    held_id = queue_update(5);
    lookup_cycles(300);
    if (done[held_id % RING])
      fail("a commit to a full FIFO ended while no lane had an empty slot");
    lane_cap[0] = 255;
    lane_cap[1] = 255;
    set_traffic(97, 97);
    wait_done(held_id);
    if (done_waits[held_id % RING] < 100)
      fail($sformatf("the commit to a full FIFO waited only %0d cycles", done_waits[held_id % RING]));
    first_id = next_id;
    for (int index = 6; index <= update_count; index++)
      void'(queue_update(index));
    bus_idle();
    wait_retired();
    expect_status(4'b0010, 4'b1110, "after the FIFO drained");
    lookup_cycles(300);
  endtask

  // LOOKUP RESET
  task automatic long_reset_bus();
    real release_ns;
    wait_status(1, 1'b0, 40, "READY did not fall in a lookup reset");
    write_register(STATUS, 32'h1);
    expect_status(4'b0001, 4'b0011, "after writing 1 to REWRITE in a lookup reset");
    void'(issue(1'b1, COMMIT, 32'h0, ERROR));
    void'(issue(1'b1, DEFAULT, 32'h0200_1234, ERROR));
    void'(issue(1'b0, COUNT0, 32'h0, ERROR));
    void'(issue(1'b0, COUNT1, 32'h0, ERROR));
    expect_status(4'b0001, 4'b0011, "late in a lookup reset");
    bus_idle();
    void'(issue(1'b1, COMMIT, 32'h0, ERROR, '0, '0, 3'd2, 2'b10, 1'b1, 255, 0, 1'b1));
    void'(issue(1'b0, COUNT0, 32'h0, ERROR, '0, '0, 3'd2, 2'b10, 1'b1, 255, 0, 1'b1));
    bus_idle();
    release_ns = lookup_release_ns;
    wait_ready();
    if ($realtime < release_ns + 12.0 * period_ns)
      fail("READY rose before the key port left reset");
    expect_status(4'b0011, 4'b1111, "after a lookup reset");
  endtask

  task automatic short_reset_bus();
    logic [31:0] status;
    bit seen_low = 1'b0;
    bit seen_high = 1'b0;
    int first_id;
    real release_ns;
    void'(issue(1'b1, COMMIT, 32'h0, EITHER, '0, '0, 3'd2, 2'b10, 1'b1, 255, 0, 1'b1));
    void'(issue(1'b0, COUNT0, 32'h0, EITHER, 32'h0, '1, 3'd2, 2'b10, 1'b1, 255, 0, 1'b1));
    bus_idle();
    release_ns = lookup_release_ns;
    first_id = next_id;
    for (int poll = 0; poll < 60; poll++)
      void'(issue(1'b0, STATUS, 32'h0));
    bus_idle();
    for (int id = first_id; id < next_id; id++) begin
      status = done_rdata[id % RING];
      if (!status[1])
        seen_low = 1'b1;
      else if (seen_low && !seen_high) begin
        seen_high = 1'b1;
        if (done_ns[id % RING] < release_ns + 12.0 * period_ns)
          fail("READY rose before the key port left reset");
      end else if (seen_high && !status[1])
        fail("READY fell again after a lookup reset of two cycles");
    end
    if (!seen_low)
      fail("READY never read 0 after a lookup reset of two cycles");
    wait_ready();
    expect_status(4'b0011, 4'b1111, "after a lookup reset of two cycles");
  endtask

  task automatic test_lookup_reset();
    int first_id;
    int held_id;
    read_cases("small", "replay", "replay");
    start();
    load_table();
    set_traffic(85, 85);
    lookup_cycles(300);

    // Long reset in mid-traffic
    pool = 3;
    stage_entry(update_file[1]);
    bus_idle();
    lookup_cycles(130);
    set_traffic(100, 100);
    fork
      pulse_lookup_reset(60);
      long_reset_bus();
    join
    rewrite_defaults();
    lookup_cycles(30);
    set_traffic(85, 85);
    pool = 0;
    lookup_cycles(200);

    // Full FIFO, a held commit and a reset of two cycles
    write_register(STATUS, 32'h1);
    expect_status(4'b0010, 4'b1111, "after clearing REWRITE");
    pool = 3;
    set_traffic(100, 100);
    lane_cap[0] = 0;
    lane_cap[1] = 0;
    lookup_cycles(130);
    first_id = next_id;
    for (int index = 1; index <= 4; index++)
      void'(queue_update(index));
    bus_idle();
    expect_no_wait(first_id, next_id - 1, "commits into a FIFO with room");
    expect_status(4'b1110, 4'b1110, "with four entries and no empty slot");
    held_id = queue_update(5, ERROR);
    lookup_cycles(100);
    if (done[held_id % RING])
      fail("a commit to a full FIFO ended while no lane had an empty slot");
    pulse_lookup_reset(2);
    dropped[5:1] = 5'b11111;
    lane_cap[0] = 255;
    lane_cap[1] = 255;
    lookup_cycles(20);
    set_traffic(85, 85);
    wait_done(held_id);
    wait_ready();
    expect_status(4'b0011, 4'b1111, "after a lookup reset with a full FIFO");
    rewrite_defaults();
    lookup_cycles(300);
    pool = 0;
    void'(queue_update(6));
    bus_idle();
    wait_retired();
    lookup_cycles(300);

    // Reset of two cycles with a commit, a counter read and keys in the first cycle after it
    pool = 3;
    stage_entry(update_file[1]);
    bus_idle();
    lookup_cycles(130);
    set_traffic(100, 100);
    fork
      pulse_lookup_reset(2);
      short_reset_bus();
    join
    rewrite_defaults();
    set_traffic(85, 85);
    lookup_cycles(150);
    pool = 0;
    lookup_cycles(300);
  endtask

  // FABRIC RESET
  task automatic test_fabric_reset();
    int commit;
    int first_id;
    int count_id;
    read_cases("small", "halfwrite", "halfwrite");
    start();
    load_table();
    set_traffic(100, 100);
    lane_cap[0] = 0;
    lane_cap[1] = 0;
    lookup_cycles(50);
    commit = queue_update(1);
    wait_done(commit);
    lookup_cycles(60);

    // Lane 1 takes the head in its one empty slot, lane 0 never gets one
    idle_request[1] = 1'b1;
    lookup_sync();
    lane_floor[1] = 1;
    lane_cap[1] = 1;
    lookup_cycles(8);

    fork
      pulse_fabric_reset(6);
      begin
        repeat (4) fabric_sync();
        write_register(NODE_LO, 32'h1111_1111);
        void'(issue(1'b0, STATUS, 32'h0, OKAY, 32'h0, '1));
      end
    join
    first_id = next_id;
    void'(issue(1'b1, COMMIT, 32'h0));
    void'(issue(1'b0, COUNT0, 32'h0, OKAY, 32'h0, '1));
    void'(issue(1'b1, COMMIT, 32'h0, EITHER));
    count_id = issue(1'b0, COUNT0, 32'h0, EITHER);
    bus_idle();
    expect_no_wait(first_id, first_id + 1, "transfers in the two cycles after a fabric reset");
    if (!done_resp[count_id % RING]) begin
      returned_total[0][0] += int'(done_rdata[count_id % RING][15:0]);
      returned_total[0][1] += int'(done_rdata[count_id % RING][31:16]);
    end
    wait_ready();
    expect_status(4'b0011, 4'b1011, "after a fabric reset");
    void'(issue(1'b0, NODE_LO, 32'h0, OKAY, 32'h0, '1));
    void'(issue(1'b0, NODE_HI, 32'h0, OKAY, 32'h0, '1));
    void'(issue(1'b0, NODE_ADDR, 32'h0, OKAY, 32'h0, '1));
    void'(issue(1'b0, INJECT, 32'h0, OKAY, 32'h0, '1));
    bus_idle();
    lookup_cycles(200);

    // Empty slots in both lanes must not complete the dropped entry in lane 0
    set_traffic(85, 85);
    lookup_cycles(300);

    // Software rewrites the node
    lane_cap[0] = 255;
    lane_cap[1] = 255;
    void'(queue_update(2));
    bus_idle();
    wait_retired();
    write_register(STATUS, 32'h1);
    expect_status(4'b0010, 4'b1111, "after clearing REWRITE");
    lookup_cycles(300);

    // The exchange with the lookup side starts only once a fabric reset ends, so READY stays
    // low up to edge 6 after even a long reset. The first two reads fall in reset, and the
    // lengths move the end of the reset against a request that ran early.
    for (int length = 30; length < 42; length++) begin
      pulse_fabric_reset(length);
      repeat (7)
        void'(issue(1'b0, STATUS, 32'h0, OKAY, 32'h0, 32'h2));
      bus_idle();
      wait_ready();
    end
    lookup_cycles(100);
  endtask

  // DEPENDENT WRITES
  task automatic test_rewrite();
    int parent;
    read_cases("deep", "rewrite", "rewrite");
    start();
    load_table();
    pool = 1;
    set_traffic(70, 70);
    lookup_cycles(200);
    for (int index = 1; index <= 17; index++)
      parent = queue_update(index);
    wait_done(parent);
    pulse_lookup_reset(2);
    wait_reset_ended();
    expect_status(4'b0011, 4'b1111, "after a lookup reset between a child block and its parent");
    rewrite_defaults();
    for (int index = 18; index <= update_count; index++)
      void'(queue_update(index));
    bus_idle();
    wait_retired();
    write_register(STATUS, 32'h1);
    expect_status(4'b0010, 4'b1111, "after the table was rewritten");
    pool = 0;
    lookup_cycles(400);
  endtask

  // BIT ERRORS AND COUNTERS
  // One update whose slots come one at a time. The other lane takes the head in an empty slot, and
  // in its next one the lane's key, which meets an uncorrectable word below a match, is moved into
  // it. The lane itself is never empty, so only that move can retire the entry.
  task automatic moved_write(int lane, int index);
    int other = 1 - lane;
    int commit;
    commit = queue_update(index);
    wait_done(commit);
    lookup_cycles(60);
    lookup_sync();
    idle_request[other] = 1'b1;
    lookup_cycles(20);
    expect_status(4'b0100, 4'b0100, $sformatf("with the head taken by lane %0d alone", other));
    lookup_sync();
    idle_request[other] = 1'b1;
    move_request[lane] = 1'b1;
    plan_pool[lane] = '{7};
    plan_left[lane] = '{1};
    lookup_cycles(2);
    wait_retired(200);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic resp;
    read_cases("errors", "errors", "errors");
    start();
    load_table();
    read_register(INJECT, value, resp);
    if (value != 0)
      fail($sformatf("INJECT reads %08h after it was cleared", value));
    sequential = 1'b1;
    sequence_next[0] = 0;
    sequence_next[1] = key_count / 2;
    set_traffic(90, 90);
    repeat (8) begin
      lookup_cycles(key_count * 3 / 20);
      read_counters(1'b0);
    end
    sequential = 1'b0;
    set_traffic(100, 100);
    repeat (30)
      read_counters(1'b0);

    // Lane swaps, with clean keys around each moved one
    pool = 3;
    for (int index = 1; index <= update_count; index++)
      moved_write(index <= update_count / 2 ? 0 : 1, index);
    read_counters(1'b0);
    pool = 0;
    lookup_cycles(200);
    drain_lookups();
    read_counters(1'b1);
    read_counters(1'b1);
    if (masked_seen[0] == 0 || masked_seen[1] == 0 || moved_seen[0] == 0 || moved_seen[1] == 0)
      fail($sformatf("bench: %0d and %0d results met an uncorrectable word below a match, %0d and %0d of them moved",
                     masked_seen[0], masked_seen[1], moved_seen[0], moved_seen[1]));
  endtask

  // REGISTERS AND BUS
  task automatic test_registers();
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h3C96_E10F};
    logic [11:0] addresses [4] = '{NODE_LO, NODE_HI, NODE_ADDR, INJECT};
    logic [31:0] masks [4] = '{32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h001F_03FF, 32'h0000_7F7F};
    logic [11:0] unmapped [6] = '{12'h01C, 12'h028, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    read_cases("small", "registers", "registers");
    start();
    load_table();
    set_traffic(50, 50);

    // Read-back of every field, each read right behind its write
    foreach (patterns[pattern])
      foreach (addresses[index]) begin
        write_register(addresses[index], patterns[pattern]);
        void'(issue(1'b0, addresses[index], '0, OKAY, patterns[pattern] & masks[index], '1));
      end
    void'(issue(1'b0, COMMIT, '0, OKAY, '0, '1));
    void'(issue(1'b0, DEFAULT, '0, OKAY, '0, '1));
    write_register(NODE_LO, 32'h2468_ACE0);
    write_register(NODE_HI, 32'h0000_0000);
    write_register(NODE_ADDR, 32'h0000_0000);
    write_register(INJECT, 32'h0000_0000);
    bus_idle();

    // Transfers that end in ERROR and change nothing
    write_register(COUNT0, 32'h0, ERROR);
    write_register(COUNT1, 32'hFFFF_FFFF, ERROR);
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF, ERROR);
      void'(issue(1'b0, unmapped[index], '0, ERROR));
    end
    write_register(12'h005, 32'h1111_1111, ERROR);
    void'(issue(1'b0, 12'h002, '0, ERROR));
    write_register(12'h016, 32'h0, ERROR);
    write_register(12'h01A, 32'h0200_1234, ERROR);
    void'(issue(1'b1, NODE_LO, 32'h1111_1111, ERROR, '0, '0, 3'd0));
    void'(issue(1'b1, NODE_LO, 32'h2222_2222, ERROR, '0, '0, 3'd1));
    void'(issue(1'b1, NODE_LO, 32'h3333_3333, ERROR, '0, '0, 3'd3));
    void'(issue(1'b0, STATUS, '0, ERROR, '0, '0, 3'd1));
    void'(issue(1'b1, COMMIT, 32'h0, ERROR, '0, '0, 3'd0));
    void'(issue(1'b1, DEFAULT, 32'h020D_2D2D, ERROR, '0, '0, 3'd1));
    void'(issue(1'b0, COUNT0, '0, ERROR, '0, '0, 3'd4));
    void'(issue(1'b0, NODE_LO, '0, OKAY, 32'h2468_ACE0, '1));
    bus_idle();
    expect_status(4'b0010, 4'b1110, "after transfers that ended in ERROR");

    // IDLE transfers and transfers to another slave
    void'(issue(1'b1, COMMIT, 32'h0, OKAY, '0, '0, 3'd2, 2'b00));
    void'(issue(1'b0, STATUS, '0, OKAY, '0, '1, 3'd2, 2'b00));
    void'(issue(1'b1, NODE_LO, 32'h5555_5555, OKAY, '0, '0, 3'd2, 2'b10, 1'b0));
    void'(issue(1'b1, NODE_HI, 32'h0077_7777, OKAY, '0, '0, 3'd2, 2'b10, 1'b0, 255, 3));
    write_register(NODE_HI, 32'h0012_3456);
    void'(issue(1'b0, NODE_LO, '0, OKAY, 32'h2468_ACE0, '1));
    void'(issue(1'b0, NODE_HI, '0, OKAY, 32'h0012_3456, '1));
    void'(issue(1'b0, STATUS, '0, OKAY, '0, '0, 3'd2, 2'b10, 1'b0, 255, 2));
    void'(issue(1'b0, STATUS, '0, OKAY, 32'h2, 32'hF));
    bus_idle();

    // Reset values, and REWRITE cleared only by a write of 1
    pulse_fabric_reset(2);
    fabric_sync();
    fabric_sync();
    foreach (addresses[index])
      void'(issue(1'b0, addresses[index], '0, OKAY, '0, '1));
    void'(issue(1'b0, STATUS, '0, OKAY, 32'h1, 32'hFFFF_FFFD));
    wait_ready();
    write_register(STATUS, 32'h0);
    expect_status(4'b0011, 4'b1111, "after writing 0 to STATUS");
    write_register(STATUS, 32'hFFFF_FFFE);
    expect_status(4'b0011, 4'b1111, "after writing 1 to the other STATUS bits");
    write_register(STATUS, 32'h1);
    expect_status(4'b0010, 4'b1111, "after writing 1 to REWRITE");

    // A default route
    void'(queue_update(1));
    bus_idle();
    wait_retired();
    lookup_cycles(300);
  endtask

  // BURSTS WITH SEQ AND BUSY
  task automatic test_bursts();
    logic [103:0] entry;
    logic [31:0] node [4];            // NODE_LO, NODE_HI, NODE_ADDR, INJECT of one update
    int first_id;
    read_cases("small", "replay", "replay");
    start();
    load_table();
    set_traffic(60, 60);
    lookup_cycles(200);

    // Write burst that stages and commits an update, with BUSY between its SEQ beats
    entry = update_file[1];
    node = '{entry[31:0], 32'(entry[55:32]), {11'd0, entry[72:68], 6'd0, entry[65:56]}, 32'(entry[91:76])};
    first_id = next_id;
    void'(issue(1'b1, NODE_LO, node[0], OKAY, '0, '0, 3'd2, 2'b10));
    void'(issue(1'b1, NODE_HI, node[1], OKAY, '0, '0, 3'd2, 2'b11));
    void'(issue(1'b1, NODE_ADDR, 32'hFFFF_FFFF, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b1, NODE_ADDR, node[2], OKAY, '0, '0, 3'd2, 2'b11));
    void'(issue(1'b1, INJECT, 32'h0000_4F46, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b1, INJECT, node[3], OKAY, '0, '0, 3'd2, 2'b11));
    void'(issue(1'b1, COMMIT, $urandom, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b1, COMMIT, $urandom, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b1, COMMIT, $urandom, OKAY, '0, '0, 3'd2, 2'b11, 1'b1, int'(entry[99:92])));
    staged = node;
    bus_idle();
    expect_no_wait(first_id, next_id - 1, "write burst with BUSY beats");
    wait_retired();
    lookup_cycles(200);

    // Read bursts, incrementing and wrapping, with BUSY beats
    first_id = next_id;
    void'(issue(1'b0, NODE_LO, '0, OKAY, node[0], '1, 3'd2, 2'b10));
    void'(issue(1'b0, NODE_HI, '0, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b0, NODE_HI, '0, OKAY, node[1], '1, 3'd2, 2'b11));
    void'(issue(1'b0, NODE_ADDR, '0, OKAY, node[2], '1, 3'd2, 2'b11));
    void'(issue(1'b0, INJECT, '0, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b0, INJECT, '0, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b0, INJECT, '0, OKAY, node[3], '1, 3'd2, 2'b11));
    void'(issue(1'b0, COMMIT, '0, OKAY, '0, '1, 3'd2, 2'b11));
    void'(issue(1'b0, NODE_ADDR, '0, OKAY, node[2], '1, 3'd2, 2'b10));
    void'(issue(1'b0, STATUS, '0, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b0, STATUS, '0, OKAY, 32'h2, 32'hF, 3'd2, 2'b11));
    void'(issue(1'b0, NODE_LO, '0, OKAY, node[0], '1, 3'd2, 2'b11));
    void'(issue(1'b0, NODE_HI, '0, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b0, NODE_HI, '0, OKAY, node[1], '1, 3'd2, 2'b11));
    bus_idle();
    expect_no_wait(first_id, next_id - 1, "read bursts with BUSY beats");

    // BUSY and IDLE to every writable register change nothing, with the next update staged
    entry = update_file[2];
    stage_entry(entry);
    bus_idle();
    node = staged;
    foreach (node[index]) begin
      logic [11:0] address = index == 0 ? NODE_LO : index == 1 ? NODE_HI : index == 2 ? NODE_ADDR : INJECT;
      void'(issue(1'b1, address, ~node[index], OKAY, '0, '0, 3'd2, 2'b01));
      void'(issue(1'b1, address, ~node[index], OKAY, '0, '0, 3'd2, 2'b00));
    end
    void'(issue(1'b1, COMMIT, $urandom, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b1, DEFAULT, $urandom, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b1, COMMIT, $urandom, OKAY, '0, '0, 3'd2, 2'b00));
    void'(issue(1'b1, DEFAULT, $urandom, OKAY, '0, '0, 3'd2, 2'b00));
    void'(issue(1'b0, COUNT0, '0, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b0, COUNT1, '0, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b0, STATUS, '0, OKAY, 32'h2, 32'hF, 3'd2, 2'b10));
    void'(issue(1'b0, NODE_LO, '0, OKAY, node[0], '1, 3'd2, 2'b10));
    void'(issue(1'b0, NODE_HI, '0, OKAY, node[1], '1, 3'd2, 2'b11));
    void'(issue(1'b0, NODE_ADDR, '0, OKAY, node[2], '1, 3'd2, 2'b11));
    void'(issue(1'b0, INJECT, '0, OKAY, node[3], '1, 3'd2, 2'b11));
    bus_idle();
    lookup_cycles(300);

    // SEQ beats that end in ERROR, then a SEQ commit of the staged update behind BUSY
    void'(issue(1'b1, NODE_LO, node[0], OKAY, '0, '0, 3'd2, 2'b10));
    void'(issue(1'b1, COUNT0, 32'hFFFF_FFFF, ERROR, '0, '0, 3'd2, 2'b11));
    void'(issue(1'b0, 12'h01C, '0, ERROR, '0, '0, 3'd2, 2'b11));
    void'(issue(1'b1, NODE_HI, 32'h0000_1111, ERROR, '0, '0, 3'd1, 2'b11));
    void'(issue(1'b0, NODE_HI, '0, OKAY, node[1], '1, 3'd2, 2'b10));
    void'(issue(1'b1, DEFAULT, $urandom, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b1, COMMIT, $urandom, OKAY, '0, '0, 3'd2, 2'b11, 1'b1, int'(entry[99:92])));
    bus_idle();
    wait_retired();
    lookup_cycles(300);

    // BUSY and IDLE writes of 1 to REWRITE leave it set, a SEQ write clears it
    pulse_fabric_reset(2);
    wait_ready();
    void'(issue(1'b1, STATUS, 32'h1, OKAY, '0, '0, 3'd2, 2'b01));
    void'(issue(1'b1, STATUS, 32'h1, OKAY, '0, '0, 3'd2, 2'b00));
    void'(issue(1'b0, STATUS, '0, OKAY, 32'h3, 32'hF, 3'd2, 2'b10));
    void'(issue(1'b1, STATUS, 32'h1, OKAY, '0, '0, 3'd2, 2'b11));
    void'(issue(1'b0, STATUS, '0, OKAY, 32'h2, 32'hF, 3'd2, 2'b11));
    bus_idle();
    lookup_cycles(200);
  endtask

  // COUNTER SATURATION
  task automatic expect_count(int lane, logic [31:0] value, string where);
    logic [31:0] seen;
    logic resp;
    read_register(lane == 0 ? COUNT0 : COUNT1, seen, resp);
    if (!resp && seen != value)
      fail($sformatf("COUNT%0d read %08h %s, expected %08h", lane, seen, where, value));
  endtask

  task automatic test_saturation();
    localparam int TAKE_AT = 64900;   // uncorrectable results in lane 0 before its read in traffic
    localparam int MARGIN = 4;
    logic [31:0] value;
    logic resp;
    int seen_at_issue;
    int seen_at_return;
    int rest;
    read_cases("saturation", "", "saturation");
    start();
    load_table();

    // Keys through nodes with both flips on one bit
    pool = 3;
    set_traffic(100, 100);
    lookup_cycles(400);
    drain_lookups();
    expect_count(0, 32'h0, "after keys through nodes with both flips on one bit");
    expect_count(1, 32'h0, "after keys through nodes with both flips on one bit");

    // Lane 0 stays in traffic past 0xFFFF corrected results and is read there. Lane 1 stops at
    // exactly 0xFFFF corrected and 66,535 uncorrectable results and is read once drained.
    plan_pool[0] = '{4, 6};
    plan_left[0] = '{1000, 1 << 30};
    plan_pool[1] = '{5, 6};
    plan_left[1] = '{1000, 65535};
    set_traffic(100, 100);
    while (flag_total[0][1] < TAKE_AT)
      lookup_sync();
    seen_at_issue = flag_total[0][1];
    read_register(COUNT0, value, resp);
    seen_at_return = flag_total[0][1];
    $display("COUNT0 read %08h in traffic, with %0d to %0d uncorrectable results seen", value,
             seen_at_issue, seen_at_return);
    if (resp || value[15:0] != 16'hFFFF || int'(value[31:16]) < seen_at_issue - MARGIN
        || int'(value[31:16]) > seen_at_return + MARGIN)
      fail($sformatf("COUNT0 read %08h with %0d corrected and %0d to %0d uncorrectable results seen",
                     value, flag_total[0][0], seen_at_issue, seen_at_return));

    // Results after the take carry both flags, so both halves count them alike
    plan_pool[0] = '{6};
    plan_left[0] = '{300};
    while (plan_pool[0].size() > 0 || plan_pool[1].size() > 0)
      lookup_sync();
    drain_lookups();
    if (flag_total[1][0] != 65535 || flag_total[1][1] != 66535)
      fail($sformatf("bench: lane 1 saw %0d and %0d flagged results", flag_total[1][0], flag_total[1][1]));
    expect_count(1, 32'hFFFF_FFFF, "at 65,535 corrected and 66,535 uncorrectable results");
    rest = flag_total[0][1] - int'(value[31:16]);
    expect_count(0, {16'(rest), 16'(rest)}, "for the results from the take on");
    expect_count(0, 32'h0, "after the counts were returned");
    expect_count(1, 32'h0, "after the counts were returned");
    counters_cleared();
    lookup_cycles(100);
  endtask

  // CLOSE RESET PULSES
  // Pin sampled low at two fabric edges, high at gap edges and low at two more. A request issued on
  // return has its address phase at edge 0.
  task automatic pulse_fabric_reset_twice(int gap);
    pulse_fabric_reset(2);
    repeat (gap - 1) fabric_sync();
    pulse_fabric_reset(2);
    double_pulses++;
  endtask

  // Pin sampled low at first edges, high at gap edges and low at second edges. Keys from the first
  // low edge to edge 11 of the second pulse are dropped, and results stop only after the first.
  task automatic pulse_lookup_reset_twice(int first, int gap, int second);
    pulse_lookup_reset(first);
    dropped_from = accept_from - 12 - first;
    dropped_to = 1 << 30;
    repeat (gap) lookup_sync();
    lookup_rst_n = 1'b0;
    lookup_in_reset = 1'b1;
    accept_from = 1 << 30;
    lookup_release_ns = 1.0e12;
    repeat (second) lookup_sync();
    lookup_rst_n = 1'b1;
    lookup_in_reset = 1'b0;
    accept_from = cycle + 1 + 12;
    lookup_release_ns = $realtime + 0.75 * period_ns;
    dropped_to = accept_from;
    double_pulses++;
  endtask

  function automatic real address_phase_ns(int id);
    return done_ns[id % RING] - 2.0 * FABRIC_HALF_NS * real'(1 + done_waits[id % RING]);
  endfunction

  // Every replay update writes one node, so the table after update k is version k whatever it held
  // before. Five of them leave both FIFO pointers at five, with the storage still holding the
  // second to fifth words.
  task automatic retire_five_versions();
    set_traffic(0, 0);
    drain_lookups();
    order_reset();
    committed_version = 0;
    retired_version = 0;
    for (int index = 1; index <= 5; index++)
      void'(queue_update(index));
    bus_idle();
    wait_retired();
    if (retired_version != 5)
      fail($sformatf("bench: version %0d retired of the five written", retired_version));
  endtask

  // The loaded table again, with no lookup in flight and the write order model restarted, so that
  // each part of the close-pulse tests starts from version 0 whatever the run did before.
  task automatic reload_table();
    set_traffic(0, 0);
    drain_lookups();
    order_reset();
    committed_version = 0;
    retired_version = 0;
    dropped = '0;
    pool = 0;
    lane_cap[0] = 255;
    lane_cap[1] = 255;
    load_table();
  endtask

  // FABRIC RESET, TWO PULSES
  task automatic close_fabric_pulses();
    int first_id;
    int results;
    real edge0_ns;
    int pairs = double_pulses;
    reload_table();
    pool = 2;
    for (int gap = 1; gap <= 3; gap++)
      for (int phase = 0; phase < 5; phase++) begin
        string what = $sformatf("after two fabric reset pulses of two cycles, %0d high between", gap);
        retire_five_versions();
        write_register(STATUS, 32'h1);
        expect_status(4'b0010, 4'b1111, "with five writes retired");

        // Lookups through the node, with an empty slot in about one cycle in three
        set_traffic(67, 67);
        lookup_cycles(40);
        while (fabric_edge % 5 != phase)
          fabric_sync();
        pulse_fabric_reset_twice(gap);
        edge0_ns = $realtime + 1.5 * FABRIC_HALF_NS;

        // Reads with address phases at edges 0 to 6
        first_id = next_id;
        for (int read = 0; read <= 6; read++)
          void'(issue(1'b0, STATUS, 32'h0));
        bus_idle();
        for (int id = first_id; id < next_id; id++) begin
          logic [31:0] status = done_rdata[id % RING];
          int edge_number = $rtoi((address_phase_ns(id) - edge0_ns) / (2.0 * FABRIC_HALF_NS) + 100.5) - 100;
          if (edge_number != id - first_id)
            fail($sformatf("bench: STATUS read %0d had its address phase at fabric edge %0d", id - first_id, edge_number));
          else if (status[3:1] != 3'b000)
            fail($sformatf("STATUS %01h in the read sampled at fabric edge %0d %s, expected READY, PENDING and FULL at 0 up to edge 6",
                           status[3:0], edge_number, what));
          status_checked++;
        end
        wait_ready();
        expect_status(4'b0011, 4'b1111, what);

        // Until software writes again, every lookup must see the fifth word
        results = result_count;
        lookup_cycles(LATENCY + 60);
        if (result_count - results < LATENCY)
          fail($sformatf("bench: %0d results checked %s", result_count - results, what));
      end
    drain_lookups();
    if (double_pulses - pairs != 15)
      fail($sformatf("bench: %0d pairs of fabric reset pulses", double_pulses - pairs));
  endtask

  // LOOKUP RESET, TWO PULSES
  // STATUS read back to back from the first pulse until the exchange has long ended
  task automatic double_lookup_reset(int first, int gap, int second, bit keys_after, output int first_id,
                                     output real low_ns, output real release_ns);
    first_id = next_id;
    fork
      begin
        pulse_lookup_reset_twice(first, gap, second);
        release_ns = lookup_release_ns;
        low_ns = release_ns - real'(first + gap + second) * period_ns;
        if (!keys_after)
          set_traffic(0, 0);
      end
      begin
        for (int read = 0; read < 32; read++)
          void'(issue(1'b0, STATUS, 32'h0));
        bus_idle();
      end
    join
  endtask

  task automatic close_lookup_pulses();
    int first_id;
    real low_ns;
    real release_ns;
    int results;
    int pairs = double_pulses;
    reload_table();
    set_traffic(100, 100);
    lookup_cycles(150);
    for (int first = 2; first <= 5; first++)
      for (int second = 2; second <= 5; second++)
        for (int gap = 1; gap <= 7; gap++) begin
          string what = $sformatf("pulses of %0d and %0d cycles, %0d high between", first, second, gap);
          bit seen_low = 1'b0;
          double_lookup_reset(first, gap, second, 1'b1, first_id, low_ns, release_ns);

          // READY may lag the pin's fall by the synchronizers, never the release of the key port
          for (int id = first_id; id < next_id; id++) begin
            logic [31:0] status = done_rdata[id % RING];
            real sampled_ns = address_phase_ns(id);
            if (!status[1])
              seen_low = 1'b1;
            else if (sampled_ns >= low_ns + SYNC_MARGIN_NS && sampled_ns < release_ns + 12.0 * period_ns)
              fail($sformatf("STATUS %01h (READY 1) in the read sampled %0.1f ns after edge 0 of the last lookup reset pulse, before edge 12 (%s)",
                             status[3:0], sampled_ns - release_ns, what));
            status_checked++;
          end
          if (!seen_low)
            fail($sformatf("READY never read 0 after two lookup reset pulses (%s)", what));
          wait_ready();

          // The key sampled at edge 12 has the first result
          results = result_count;
          lookup_cycles(LATENCY + 16);
          if (result_count - results < LATENCY)
            fail($sformatf("bench: %0d results checked after %s", result_count - results, what));
        end
    if (double_pulses - pairs != 112)
      fail($sformatf("bench: %0d pairs of lookup reset pulses", double_pulses - pairs));
  endtask

  // The default routes again, and the first of them extra times more, so that both FIFO pointers
  // stand away from zero with every entry retired. Default routes retire without a slot.
  task automatic rewrite_defaults_more(int extra);
    int routes = 0;
    int first_route = 0;
    default_state = 3;
    for (int index = 1; index <= load_count; index++)
      if (load_file[index][103:100] == 4'h1) begin
        void'(queue_write(load_file[index], committed_version));
        first_route = routes == 0 ? index : first_route;
        routes++;
      end
    repeat (extra)
      void'(queue_write(load_file[first_route], committed_version));
    default_commit_count = committed_count + routes + extra;
    bus_idle();
    wait_retired();
    if (routes == 0 || default_state != 2)
      fail($sformatf("bench: %0d default routes were not seen to retire", routes));
  endtask

  // Entries waiting behind busy lanes, and an empty FIFO, through two pulses. The lanes are busy
  // until the second pulse ends and then stay empty until READY, so that no key the port should
  // drop comes into this run. Empty slots afterwards would take any entry the reset left behind.
  task automatic close_lookup_status();
    int first_id;
    real low_ns;
    real release_ns;
    int pairs = double_pulses;
    reload_table();
    lane_cap[0] = 0;
    lane_cap[1] = 0;
    for (int held = 0; held <= 3; held++)
      for (int first = 2; first <= 5; first++)
        for (int gap = 1; gap <= 7; gap++) begin
          int second = 2 + (first + gap + held) % 4;
          string what = $sformatf("%0d entries held, pulses of %0d and %0d cycles, %0d high between",
                                  held, first, second, gap);
          bit pending_fell = 1'b0;
          set_traffic(100, 100);
          rewrite_defaults_more(1 + (first + gap) % 7);
          for (int index = 1; index <= held; index++)
            void'(queue_update(index));
          bus_idle();
          if (held > 0)
            expect_status(4'b0110, 4'b1110, $sformatf("with %0d entries behind busy lanes", held));
          for (int version = 1; version <= held; version++)
            dropped[version] = 1'b1;
          double_lookup_reset(first, gap, second, 1'b0, first_id, low_ns, release_ns);
          for (int id = first_id; id < next_id; id++) begin
            logic [31:0] status = done_rdata[id % RING];
            real sampled_ns = address_phase_ns(id);
            if (status[3])
              fail($sformatf("STATUS %01h (FULL 1) in the read sampled %0.1f ns after the pin first fell (%s)",
                             status[3:0], sampled_ns - low_ns, what));
            if (status[2] && (held == 0 || pending_fell))
              fail($sformatf("STATUS %01h (PENDING 1) in the read sampled %0.1f ns after the pin first fell, with the FIFO empty (%s)",
                             status[3:0], sampled_ns - low_ns, what));
            if (!status[2])
              pending_fell = 1'b1;
            status_checked++;
          end
          wait_ready();
          expect_status(4'b0011, 4'b1111, {"after ", what});
          set_traffic(85, 85);
          lookup_cycles(LATENCY);
        end
    if (double_pulses - pairs != 112)
      fail($sformatf("bench: %0d pairs of lookup reset pulses", double_pulses - pairs));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "nibble": test_nibble();
      "alternate": test_alternate();
      "swap": test_swap();
      "fifo_full": test_fifo_full();
      "lookup_reset": begin
        test_lookup_reset();
        close_lookup_pulses();
        close_lookup_status();
        close_fabric_pulses();
      end
      "fabric_reset": test_fabric_reset();
      "rewrite": test_rewrite();
      "errors": test_errors();
      "registers": test_registers();
      "bursts": test_bursts();
      "saturation": test_saturation();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  endtask
