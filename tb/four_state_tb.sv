`timescale 1ns/1ps

module four_state_tb;

  localparam real LOOKUP_PERIOD = 0.8333;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int RESET_CYCLES = 16;      // power-up reset, in cycles of each clock
  localparam int IDLE_CYCLES = 200;      // lookup cycles of idle lanes after reset
  localparam int RESULT_WAIT = 140;      // lookup cycles allowed for a result
  localparam int POLLS = 100;

  // REGISTER MAP
  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] NODE_LO = 12'h004;
  localparam logic [11:0] NODE_HI = 12'h008;
  localparam logic [11:0] NODE_ADDR = 12'h00C;
  localparam logic [11:0] COMMIT = 12'h014;

  // LOOKUP
  // One path of 32 nodes, with child blocks alternating between the two banks. Network 3
  // (lane 0) matches at levels 5 and 30, network 9 (lane 1) at level 5 only.
  localparam logic [127:0] KEY = 128'h2001_0db8_85a3_0000_0000_8a2e_0370_7334;
  localparam logic [3:0] NET0 = 4'd3;
  localparam logic [3:0] NET1 = 4'd9;
  localparam logic [11:0] TAG0 = 12'h5a5;
  localparam logic [11:0] TAG1 = 12'h3c3;
  localparam logic [19:0] HOP0 = 20'habcde;
  localparam logic [19:0] HOP1 = 20'h00101;

  // CLOCKS
  logic lookup_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(LOOKUP_PERIOD / 2) lookup_clk = ~lookup_clk;

  initial begin
    #0.291;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // DESIGN
  // Every input is known from time zero.
  logic lookup_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic key0_valid = 1'b0;
  logic key1_valid = 1'b0;
  logic [127:0] key0_addr = '0;
  logic [127:0] key1_addr = '0;
  logic [3:0] key0_net = '0;
  logic [3:0] key1_net = '0;
  logic [11:0] key0_tag = '0;
  logic [11:0] key1_tag = '0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;

  wire res0_valid;
  wire res1_valid;
  wire [11:0] res0_tag;
  wire [11:0] res1_tag;
  wire [19:0] res0_next_hop;
  wire [19:0] res1_next_hop;
  wire res0_hit;
  wire res1_hit;
  wire res0_corrected;
  wire res1_corrected;
  wire res0_uncorrectable;
  wire res1_uncorrectable;
  wire ahb_readyout;
  wire [31:0] ahb_rdata;
  wire ahb_resp;
  wire [9:0] scan_out;

  kamsack_lpm dut (
    .lookup_clk         (lookup_clk),
    .lookup_rst_n       (lookup_rst_n),
    .key0_valid         (key0_valid),
    .key0_addr          (key0_addr),
    .key0_net           (key0_net),
    .key0_tag           (key0_tag),
    .key1_valid         (key1_valid),
    .key1_addr          (key1_addr),
    .key1_net           (key1_net),
    .key1_tag           (key1_tag),
    .res0_valid         (res0_valid),
    .res0_tag           (res0_tag),
    .res0_next_hop      (res0_next_hop),
    .res0_hit           (res0_hit),
    .res0_corrected     (res0_corrected),
    .res0_uncorrectable (res0_uncorrectable),
    .res1_valid         (res1_valid),
    .res1_tag           (res1_tag),
    .res1_next_hop      (res1_next_hop),
    .res1_hit           (res1_hit),
    .res1_corrected     (res1_corrected),
    .res1_uncorrectable (res1_uncorrectable),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_rdata          (ahb_rdata),
    .ahb_resp           (ahb_resp),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Outputs are sampled on the falling edge of their own clock, scan_out on both.
  localparam int OUTPUTS = 16;
  localparam int CONTROLS = 10;          // the first ten are control outputs

  string names [OUTPUTS] = '{
    "res0_valid", "res0_hit", "res0_corrected", "res0_uncorrectable",
    "res1_valid", "res1_hit", "res1_corrected", "res1_uncorrectable",
    "ahb_readyout", "ahb_resp",
    "res0_tag", "res0_next_hop", "res1_tag", "res1_next_hop", "ahb_rdata", "scan_out"};
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int samples = 0;
  logic checking = 1'b0;

  function automatic void note(int index, bit unknown);
    if (unknown) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("FOUR-STATE FAIL at %0.3f ns: %s is unknown", $realtime, names[index]);
      end
      unknown_samples[index]++;
    end
  endfunction

  always @(negedge lookup_clk)
    if (checking) begin
      samples++;
      note(0, $isunknown(res0_valid));
      note(1, $isunknown(res0_hit));
      note(2, $isunknown(res0_corrected));
      note(3, $isunknown(res0_uncorrectable));
      note(4, $isunknown(res1_valid));
      note(5, $isunknown(res1_hit));
      note(6, $isunknown(res1_corrected));
      note(7, $isunknown(res1_uncorrectable));
      note(10, $isunknown(res0_tag));
      note(11, $isunknown(res0_next_hop));
      note(12, $isunknown(res1_tag));
      note(13, $isunknown(res1_next_hop));
      note(15, $isunknown(scan_out));
    end

  always @(negedge fabric_clk)
    if (checking) begin
      note(8, $isunknown(ahb_readyout));
      note(9, $isunknown(ahb_resp));
      note(14, $isunknown(ahb_rdata));
      note(15, $isunknown(scan_out));
    end

  // RESULTS
  int results [2] = '{0, 0};
  int failures = 0;

  task automatic expect_result(int lane, logic [11:0] tag, logic [19:0] next_hop, logic hit,
                               logic corrected, logic uncorrectable);
    logic [11:0] want_tag = lane ? TAG1 : TAG0;
    logic [19:0] want_hop = lane ? HOP1 : HOP0;
    if (tag !== want_tag || next_hop !== want_hop || hit !== 1'b1 || corrected !== 1'b0 || uncorrectable !== 1'b0) begin
      $display("FOUR-STATE FAIL at %0.3f ns: lane %0d gave tag %h next hop %h hit %b corrected %b uncorrectable %b",
               $realtime, lane, tag, next_hop, hit, corrected, uncorrectable);
      $display("  expected tag %h next hop %h hit 1 and no error flag", want_tag, want_hop);
      failures++;
    end
  endtask

  always @(negedge lookup_clk) begin
    if (res0_valid === 1'b1) begin
      results[0]++;
      expect_result(0, res0_tag, res0_next_hop, res0_hit, res0_corrected, res0_uncorrectable);
    end
    if (res1_valid === 1'b1) begin
      results[1]++;
      expect_result(1, res1_tag, res1_next_hop, res1_hit, res1_corrected, res1_uncorrectable);
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time. Inputs change on the falling edge, and a data phase ends at the
  // first rising edge that meets ahb_readyout high.
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    @(negedge fabric_clk);
    ahb_sel = 1'b1;
    ahb_addr = address;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_size = 3'd2;
    while (ahb_readyout !== 1'b1)
      @(negedge fabric_clk);

    @(negedge fabric_clk);
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd0;
    ahb_wdata = write ? data : '0;
    while (ahb_readyout !== 1'b1)
      @(negedge fabric_clk);
    read_data = ahb_rdata;
    response = ahb_resp;

    @(negedge fabric_clk);
    ahb_wdata = '0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic response;
    transfer(1'b1, address, data, unused, response);
    if (response !== 1'b0) begin
      $display("FOUR-STATE FAIL at %0.3f ns: write of %h to %h ended with response %b",
               $realtime, data, address, response);
      failures++;
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    logic response;
    transfer(1'b0, STATUS, '0, value, response);
    if (response !== 1'b0) begin
      $display("FOUR-STATE FAIL at %0.3f ns: STATUS read ended with response %b", $realtime, response);
      failures++;
    end
  endtask

  task automatic wait_status(int bit_index, logic level, string what);
    logic [31:0] value;
    for (int poll = 0; poll < POLLS; poll++) begin
      read_status(value);
      if (value[bit_index] === level)
        return;
    end
    $display("FOUR-STATE FAIL at %0.3f ns: STATUS still %h, waiting for %s", $realtime, value, what);
    failures++;
  endtask

  // TRIE PATH
  function automatic logic [5:0] block_of(int level);
    return level == 0 ? 6'd0 : (level % 2 ? 6'd1 : 6'd17);
  endfunction

  function automatic logic [3:0] nibble_of(int level);
    return KEY[127 - 4 * level -: 4];
  endfunction

  task automatic write_node(int level);
    logic [55:0] data = '0;
    logic [9:0] node = {block_of(level), nibble_of(level)};
    if (level < 31) begin
      data[36] = 1'b1;
      data[42:37] = block_of(level + 1);
    end
    if (level == 5) begin
      data[19:0] = 20'h00100;
      data[20 + NET0] = 1'b1;
      data[20 + NET1] = 1'b1;
    end
    if (level == 30) begin
      data[19:0] = HOP0;
      data[20 + NET0] = 1'b1;
    end
    write_register(NODE_LO, data[31:0]);
    write_register(NODE_HI, {8'd0, data[55:32]});
    write_register(NODE_ADDR, {11'd0, 5'(level), 6'd0, node});
    write_register(COMMIT, 32'd0);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;

    // Both resets held together for the power-up length, then released
    fork
      repeat (RESET_CYCLES) @(posedge lookup_clk);
      repeat (RESET_CYCLES) @(posedge fabric_clk);
    join
    fork
      begin
        @(negedge lookup_clk);
        lookup_rst_n = 1'b1;
      end
      begin
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("four-state: resets released at %0.3f ns", $realtime);

    // Idle lanes and bus
    repeat (IDLE_CYCLES) @(negedge lookup_clk);

    // Table path over the bus, still with idle lanes
    wait_status(1, 1'b1, "READY");
    for (int level = 0; level < 32; level++)
      write_node(level);
    wait_status(2, 1'b0, "PENDING to clear");
    $display("four-state: 32 nodes written by %0.3f ns", $realtime);

    // One key in each lane, then one STATUS read
    @(negedge lookup_clk);
    key0_valid = 1'b1;
    key0_addr = KEY;
    key0_net = NET0;
    key0_tag = TAG0;
    key1_valid = 1'b1;
    key1_addr = KEY;
    key1_net = NET1;
    key1_tag = TAG1;
    @(negedge lookup_clk);
    key0_valid = 1'b0;
    key1_valid = 1'b0;
    $display("four-state: keys sent at %0.3f ns", $realtime);
    read_status(status);
    if (status !== 32'h3) begin
      $display("FOUR-STATE FAIL at %0.3f ns: STATUS reads %h, expected 00000003", $realtime, status);
      failures++;
    end
    repeat (RESULT_WAIT) @(negedge lookup_clk);
    checking = 1'b0;

    // Summary
    for (int lane = 0; lane < 2; lane++)
      if (results[lane] != 1) begin
        $display("FOUR-STATE FAIL: lane %0d gave %0d results, expected 1", lane, results[lane]);
        failures++;
      end
    $display("%20s %8s %8s %16s", "output", "kind", "unknown", "first unknown ns");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0)
        failures++;
      $display("%20s %8s %8d %16s", names[index], index < CONTROLS ? "control" : "data",
               unknown_samples[index], unknown_samples[index] ? $sformatf("%0.3f", first_unknown[index]) : "-");
    end
    $display("four-state: %0d lookup samples after reset, results %0d and %0d", samples, results[0], results[1]);
    if (failures != 0) begin
      $display("FOUR-STATE FAIL: %0d failures", failures);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("FOUR-STATE FAIL: watchdog at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule
