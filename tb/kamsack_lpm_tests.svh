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

    // Writes beside the deep paths, the last two at levels 30 and 31
    set_traffic(80, 80);
    for (int index = 1; index <= update_count; index++)
      void'(queue_update(index));
    bus_idle();
    wait_retired();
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
  task automatic test_errors();
    logic [31:0] value;
    logic resp;
    read_cases("errors", "", "errors");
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
    drain_lookups();
    read_counters(1'b1);
    read_counters(1'b1);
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

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "nibble": test_nibble();
      "alternate": test_alternate();
      "swap": test_swap();
      "fifo_full": test_fifo_full();
      "lookup_reset": test_lookup_reset();
      "fabric_reset": test_fabric_reset();
      "rewrite": test_rewrite();
      "errors": test_errors();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  endtask
