// Capture from the last slice, lane swap-back, result port and error counters.
module lpm_egress (
  input             lookup_clk,
  input             scan_en,
  input             lookup_reset_n,
  output            port_hold,
  output            port_waiting,

  // HOP FROM LAST SLICE
  input      [1:0]  tail_valid,
  input      [11:0] tail_tag0,
  input      [11:0] tail_tag1,
  input      [19:0] tail_best0,
  input      [19:0] tail_best1,
  input      [1:0]  tail_hit,
  input      [1:0]  tail_corrected,
  input      [1:0]  tail_uncorrectable,
  input             tail_swap,
  input             tail_rst_n,

  // RESULT PORT
  output reg        res0_valid,
  output reg [11:0] res0_tag,
  output reg [19:0] res0_next_hop,
  output reg        res0_hit,
  output reg        res0_corrected,
  output reg        res0_uncorrectable,
  output reg        res1_valid,
  output reg [11:0] res1_tag,
  output reg [19:0] res1_next_hop,
  output reg        res1_hit,
  output reg        res1_corrected,
  output reg        res1_uncorrectable,

  // ERROR COUNTERS
  input             snapshot,
  input             snapshot_lane,
  output     [31:0] lane0_counts,
  output     [31:0] lane1_counts
);

  // RETURNED RESET
  localparam WAVE_CYCLES = 4'd9;   // last low of the synchronized reset to the capture register

  reg       returned_rst_n;
  reg [3:0] wave_count;

  // The chain still holds the highs from before the reset, and from between
  // two close pulses. So the port waits until the last pulse's low has reached
  // the capture register, counted from the synchronized reset, and then until
  // the returned reset reads high.
  always @(posedge lookup_clk) begin
    returned_rst_n <= tail_rst_n;
    if (~lookup_reset_n)
      wave_count <= WAVE_CYCLES;
    else if (wave_count != 4'd0)
      wave_count <= wave_count - 4'd1;
  end

  assign port_waiting = (wave_count != 4'd0) | ~returned_rst_n;
  assign port_hold = ~lookup_reset_n | port_waiting;

  // CAPTURE REGISTERS
  reg [1:0]  capture_valid;
  reg        capture_swap;
  reg [11:0] capture_tag0;
  reg [11:0] capture_tag1;
  reg [19:0] capture_best0;
  reg [19:0] capture_best1;
  reg        capture_hit0;
  reg        capture_hit1;
  reg        capture_corrected0;
  reg        capture_corrected1;
  reg        capture_uncorrectable0;
  reg        capture_uncorrectable1;
  wire       capture0_clk;
  wire       capture1_clk;

  // The swap bit is taken only beside a valid record, so that the swap-back
  // select is known whenever both lanes are empty.
  always @(posedge lookup_clk) begin
    capture_valid <= tail_valid & {2{~port_hold}};
    capture_swap <= tail_swap & (|tail_valid) & ~port_hold;
  end

  lpm_clock_gate u_capture0_gate (
    .clock       (lookup_clk),
    .enable      (tail_valid[0] | port_hold),
    .test_enable (scan_en),
    .gated_clock (capture0_clk)
  );

  lpm_clock_gate u_capture1_gate (
    .clock       (lookup_clk),
    .enable      (tail_valid[1] | port_hold),
    .test_enable (scan_en),
    .gated_clock (capture1_clk)
  );

  always @(posedge capture0_clk) begin
    capture_tag0 <= tail_tag0;
    capture_best0 <= tail_best0;
    capture_hit0 <= tail_hit[0];
    capture_corrected0 <= tail_corrected[0];
    capture_uncorrectable0 <= tail_uncorrectable[0];
  end

  always @(posedge capture1_clk) begin
    capture_tag1 <= tail_tag1;
    capture_best1 <= tail_best1;
    capture_hit1 <= tail_hit[1];
    capture_corrected1 <= tail_corrected[1];
    capture_uncorrectable1 <= tail_uncorrectable[1];
  end

  // SWAP BACK
  wire        lane0_valid = capture_swap ? capture_valid[1] : capture_valid[0];
  wire        lane1_valid = capture_swap ? capture_valid[0] : capture_valid[1];
  wire [11:0] lane0_tag = capture_swap ? capture_tag1 : capture_tag0;
  wire [11:0] lane1_tag = capture_swap ? capture_tag0 : capture_tag1;
  wire [19:0] lane0_best = capture_swap ? capture_best1 : capture_best0;
  wire [19:0] lane1_best = capture_swap ? capture_best0 : capture_best1;
  wire        lane0_hit = capture_swap ? capture_hit1 : capture_hit0;
  wire        lane1_hit = capture_swap ? capture_hit0 : capture_hit1;
  wire        lane0_corrected = capture_swap ? capture_corrected1 : capture_corrected0;
  wire        lane1_corrected = capture_swap ? capture_corrected0 : capture_corrected1;
  wire        lane0_uncorrectable = capture_swap ? capture_uncorrectable1 : capture_uncorrectable0;
  wire        lane1_uncorrectable = capture_swap ? capture_uncorrectable0 : capture_uncorrectable1;

  // HIT MASK
  // A record that met an uncorrectable word may carry a shorter prefix than
  // the table holds, so its hit flag is cleared before the port.
  wire        lane0_result_hit = lane0_hit & ~lane0_uncorrectable;
  wire        lane1_result_hit = lane1_hit & ~lane1_uncorrectable;

  // RESULT PORT REGISTERS
  wire result0_clk;
  wire result1_clk;

  // The capture already holds back every record until the returned reset
  // is seen, so these registers need only the synchronized reset.
  wire result0 = lane0_valid & lookup_reset_n;
  wire result1 = lane1_valid & lookup_reset_n;

  always @(posedge lookup_clk) begin
    res0_valid <= result0;
    res1_valid <= result1;
  end

  lpm_clock_gate u_result0_gate (
    .clock       (lookup_clk),
    .enable      (lane0_valid | ~lookup_reset_n),
    .test_enable (scan_en),
    .gated_clock (result0_clk)
  );

  lpm_clock_gate u_result1_gate (
    .clock       (lookup_clk),
    .enable      (lane1_valid | ~lookup_reset_n),
    .test_enable (scan_en),
    .gated_clock (result1_clk)
  );

  always @(posedge result0_clk) begin
    if (~lookup_reset_n) begin
      res0_tag <= 12'd0;
      res0_next_hop <= 20'd0;
      res0_hit <= 1'b0;
      res0_corrected <= 1'b0;
      res0_uncorrectable <= 1'b0;
    end else begin
      res0_tag <= lane0_tag;
      res0_next_hop <= lane0_best;
      res0_hit <= lane0_result_hit;
      res0_corrected <= lane0_corrected;
      res0_uncorrectable <= lane0_uncorrectable;
    end
  end

  always @(posedge result1_clk) begin
    if (~lookup_reset_n) begin
      res1_tag <= 12'd0;
      res1_next_hop <= 20'd0;
      res1_hit <= 1'b0;
      res1_corrected <= 1'b0;
      res1_uncorrectable <= 1'b0;
    end else begin
      res1_tag <= lane1_tag;
      res1_next_hop <= lane1_best;
      res1_hit <= lane1_result_hit;
      res1_corrected <= lane1_corrected;
      res1_uncorrectable <= lane1_uncorrectable;
    end
  end

  // ERROR COUNTERS
  // Counted as the results enter the port registers, to keep the output
  // flops free of other loads. A count taken by a snapshot restarts from this
  // cycle's increment, so no result is lost between two reads.
  function [15:0] count_next;
    input [15:0] count;
    input        increment;
    input        take;
    begin
      if (take)
        count_next = {15'd0, increment};
      else if (increment && count != 16'hffff)
        count_next = count + 16'd1;
      else
        count_next = count;
    end
  endfunction

  reg [15:0] corrected_count0;
  reg [15:0] uncorrectable_count0;
  reg [15:0] corrected_count1;
  reg [15:0] uncorrectable_count1;

  wire take0 = snapshot & ~snapshot_lane;
  wire take1 = snapshot & snapshot_lane;

  always @(posedge lookup_clk) begin
    if (~lookup_reset_n) begin
      corrected_count0 <= 16'd0;
      uncorrectable_count0 <= 16'd0;
      corrected_count1 <= 16'd0;
      uncorrectable_count1 <= 16'd0;
    end else begin
      corrected_count0 <= count_next(corrected_count0, result0 & lane0_corrected, take0);
      uncorrectable_count0 <= count_next(uncorrectable_count0, result0 & lane0_uncorrectable, take0);
      corrected_count1 <= count_next(corrected_count1, result1 & lane1_corrected, take1);
      uncorrectable_count1 <= count_next(uncorrectable_count1, result1 & lane1_uncorrectable, take1);
    end
  end

  assign lane0_counts = {uncorrectable_count0, corrected_count0};
  assign lane1_counts = {uncorrectable_count1, corrected_count1};

endmodule
