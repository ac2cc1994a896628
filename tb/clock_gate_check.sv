`timescale 1ns/1ps

// ENGINE STATE FROM THE PORTS
module clock_gate_rules (
  input        lookup_clk,
  input        fabric_clk,
  input        lookup_rst_n,
  input        fabric_rst_n,
  input        key0_valid,
  input        key1_valid,
  input        scan_en,
  input        ahb_sel,
  input [11:0] ahb_addr,
  input [1:0]  ahb_trans,
  input        ahb_ready
);

  localparam int QUIET_EDGES = 140;   // 108 of latency, the FIFO synchronizers and four queued entries
  localparam int RESET_EDGES = 16;    // the forwarded reset has reached the egress by then

  real period_ns = 0.0;
  real last_edge_ns = 0.0;
  real last_activity_ns = 0.0;
  int reset_low = 0;
  bit engine_idle = 1'b0;
  bit engine_reset = 1'b0;

  // Transfers that reach the lookup domain
  always @(posedge fabric_clk)
    if (!fabric_rst_n || (ahb_sel && ahb_trans[1] && ahb_ready
        && (ahb_addr == 12'h014 || ahb_addr == 12'h018 || ahb_addr == 12'h020 || ahb_addr == 12'h024)))
      last_activity_ns = $realtime;

  always @(posedge lookup_clk) begin
    period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
    if (!lookup_rst_n || key0_valid || key1_valid || scan_en)
      last_activity_ns = $realtime;
    reset_low = lookup_rst_n ? 0 : reset_low + 1;
    engine_reset = reset_low >= RESET_EDGES && !scan_en;
    engine_idle = $realtime - last_activity_ns > QUIET_EDGES * period_ns;
  end

endmodule

// ONE CLOCK GATE
module clock_gate_check (
  input CLK,
  input SE,
  input GCLK
);

  real last_ns = 0.0;
  real period = 0.0;
  real lookup_period = 0.0;
  bit lookup_domain = 1'b0;
  bit ticked = 1'b0;
  int idle_checked = 0;
  int reset_checked = 0;

  always @(posedge GCLK)
    ticked = 1'b1;

  // A gate on the fabric clock is left alone.
  always @(posedge CLK) begin
    period = $realtime - last_ns;
    lookup_period = kamsack_lpm_tb.u_gate_rules.period_ns;
    lookup_domain = lookup_period > 0.0 && period > 0.99 * lookup_period && period < 1.01 * lookup_period;
    last_ns = $realtime;
  end

  always @(negedge CLK) begin
    if (lookup_domain && !SE && kamsack_lpm_tb.u_gate_rules.engine_idle) begin
      idle_checked++;
      if (ticked)
        $error("%m: gated clock ran at %0.3f ns with no record, write or reset in the engine", $realtime);
    end
    if (lookup_domain && kamsack_lpm_tb.u_gate_rules.engine_reset) begin
      reset_checked++;
      if (!ticked)
        $error("%m: gated clock stood still at %0.3f ns in a lookup reset", $realtime);
    end
    ticked = 1'b0;
  end

  final
    if (lookup_domain)
      $display("GATE %m idle %0d reset %0d", idle_checked, reset_checked);

endmodule

bind kamsack_lpm_tb clock_gate_rules u_gate_rules (.*);
bind ICGx1_ASAP7_75t_R clock_gate_check u_gate_check (.*);
