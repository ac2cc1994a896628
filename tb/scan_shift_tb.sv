`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int SPARE = 200;            // bits compared beyond each chain's length
  localparam int ALONE = 64;             // shift cycles of one clock while the other stops
  localparam int LOOKUP = 0;
  localparam int FABRIC = 1;

  // CLOCKS
  // Each clock stops low when its run flag falls. The fabric clock lags by a quarter period,
  // so no edge of one clock falls on the other's checking edge.
  logic lookup_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [1:0] running = 2'b00;

  initial forever begin
    #(PERIOD / 2);
    if (running[LOOKUP] || lookup_clk)
      lookup_clk = ~lookup_clk;
  end

  initial begin
    #(PERIOD / 4);
    forever begin
      #(PERIOD / 2);
      if (running[FABRIC] || fabric_clk)
        fabric_clk = ~fabric_clk;
    end
  end

  // DESIGN
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  kamsack_lpm dut (
    .lookup_clk         (lookup_clk),
    .lookup_rst_n       (1'b1),
    .key0_valid         (1'b0),
    .key0_addr          (128'd0),
    .key0_net           (4'd0),
    .key0_tag           (12'd0),
    .key1_valid         (1'b0),
    .key1_addr          (128'd0),
    .key1_net           (4'd0),
    .key1_tag           (12'd0),
    .res0_valid         (),
    .res0_tag           (),
    .res0_next_hop      (),
    .res0_hit           (),
    .res0_corrected     (),
    .res0_uncorrectable (),
    .res1_valid         (),
    .res1_tag           (),
    .res1_next_hop      (),
    .res1_hit           (),
    .res1_corrected     (),
    .res1_uncorrectable (),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (1'b1),
    .ahb_sel            (1'b0),
    .ahb_addr           (12'd0),
    .ahb_trans          (2'd0),
    .ahb_write          (1'b0),
    .ahb_size           (3'd0),
    .ahb_wdata          (32'd0),
    .ahb_ready          (1'b1),
    .ahb_readyout       (),
    .ahb_rdata          (),
    .ahb_resp           (),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  lpm_slice dut (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .in_valid          (2'd0),
    .in_key0           (128'd0),
    .in_key1           (128'd0),
    .in_net0           (4'd0),
    .in_net1           (4'd0),
    .in_tag0           (12'd0),
    .in_tag1           (12'd0),
    .in_node0          (10'd0),
    .in_node1          (10'd0),
    .in_live           (2'd0),
    .in_best0          (20'd0),
    .in_best1          (20'd0),
    .in_hit            (2'd0),
    .in_corrected      (2'd0),
    .in_uncorrectable  (2'd0),
    .in_swap           (1'b0),
    .in_write_lane     (2'd0),
    .in_write_level    (5'd0),
    .in_write_node     (10'd0),
    .in_write_word     (64'd0),
    .in_rst_n          (1'b1),
    .out_valid         (),
    .out_key0          (),
    .out_key1          (),
    .out_net0          (),
    .out_net1          (),
    .out_tag0          (),
    .out_tag1          (),
    .out_node0         (),
    .out_node1         (),
    .out_live          (),
    .out_best0         (),
    .out_best1         (),
    .out_hit           (),
    .out_corrected     (),
    .out_uncorrectable (),
    .out_swap          (),
    .out_write_lane    (),
    .out_write_level   (),
    .out_write_node    (),
    .out_write_word    (),
    .out_rst_n         ()
  );
`endif

  // SHIFT COUNT
  // shifts[d] counts the rising edges of clock d since shifting began. The bit that the
  // next edge takes into chain c is sent[c][shifts[DOMAIN[c]]].
  logic shifting = 1'b0;
  int shifts [2] = '{0, 0};
  bit sent [CHAINS][$];
  int checks [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  always @(posedge lookup_clk)
    if (shifting)
      shifts[LOOKUP]++;

  always @(posedge fabric_clk)
    if (shifting)
      shifts[FABRIC]++;

  // CHECK AND DRIVE
  // Every chain is checked on the falling edge of either clock, so a chain whose clock
  // stands still must hold its output. New bits are driven on the chain's own falling edge.
  task automatic check_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifted = shifts[DOMAIN[chain]];
      if (shifted >= LENGTH[chain]) begin
        logic expected = sent[chain][shifted - LENGTH[chain]] ^ INVERT[chain];
        checks[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (failures < 10)
            $display("SCAN FAIL at %0t: chain %0d after %0d shifts reads %b, expected %b",
                     $time, chain, shifted, scan_out[chain], expected);
          failures++;
        end
      end
    end
  endtask

  task automatic drive_chains(int domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (DOMAIN[chain] == domain) begin
        if (sent[chain].size() == shifts[domain])
          sent[chain].push_back(1'($urandom_range(1)));
        scan_in[chain] = sent[chain][shifts[domain]];
      end
    end
  endtask

  always @(negedge lookup_clk)
    if (shifting) begin
      check_chains();
      drive_chains(LOOKUP);
    end

  always @(negedge fabric_clk)
    if (shifting) begin
      check_chains();
      drive_chains(FABRIC);
    end

  // SEQUENCE
  function automatic bit flushed(int start [2]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (shifts[DOMAIN[chain]] - start[DOMAIN[chain]] < LENGTH[chain] + SPARE)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit has_domain(int domain);
    for (int chain = 0; chain < CHAINS; chain++)
      if (DOMAIN[chain] == domain)
        return 1'b1;
    return 1'b0;
  endfunction

  int start [2];
  logic [1:0] clocks;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Functional mode, where every chain output must stay low
    clocks = {has_domain(FABRIC), has_domain(LOOKUP)};
    running = clocks;
    repeat (8) @(negedge lookup_clk);
`ifdef SCAN_TOP
    for (int chain = 0; chain < CHAINS; chain++)
      if (scan_out[chain] !== 1'b0) begin
        $display("SCAN FAIL: scan_out[%0d] is %b with test_mode low", chain, scan_out[chain]);
        failures++;
      end
`endif

    // Shift with both clocks until every chain has been flushed
    scan_en = 1'b1;
    test_mode = 1'b1;
    @(negedge lookup_clk);
    start = shifts;
    shifting = 1'b1;
    while (!flushed(start))
      @(negedge lookup_clk or negedge fabric_clk);

    // Each clock alone, so that a chain holding flops of the other clock breaks
    if (has_domain(LOOKUP) && has_domain(FABRIC)) begin
      @(negedge lookup_clk);
      running = 2'b01 << LOOKUP;
      repeat (ALONE) @(negedge lookup_clk);
      running = 2'b01 << FABRIC;
      repeat (ALONE + 1) @(negedge fabric_clk);
      running = clocks;
      start = shifts;
      while (!flushed(start))
        @(negedge lookup_clk or negedge fabric_clk);
    end

    @(negedge lookup_clk);
    shifting = 1'b0;
    running = 2'b00;
    $display("%5s %6s %7s %6s %6s %10s", "chain", "length", "inverts", "clock", "checks", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %6d %7s %6s %6d %10d", chain, LENGTH[chain], INVERT[chain] ? "yes" : "no",
               DOMAIN[chain] == LOOKUP ? "lookup" : "fabric", checks[chain], mismatches[chain]);
      if (checks[chain] < SPARE) begin
        $display("SCAN FAIL: chain %0d was checked on %0d bits only", chain, checks[chain]);
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 40000);
    $display("SCAN SHIFT FAIL: watchdog at %0t", $time);
    $fatal(1);
  end

endmodule
