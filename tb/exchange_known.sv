// Registers of the reset exchange checked for unknown values once each domain has left reset.
module exchange_known_check #(
  parameter LOOKUP_BITS = 1,
  parameter FABRIC_BITS = 1
) (
  input                   lookup_clk,
  input                   lookup_reset_n,
  input [LOOKUP_BITS-1:0] lookup_state,
  input                   fabric_clk,
  input                   fabric_reset_n,
  input [FABRIC_BITS-1:0] fabric_state
);

  // Two round trips of either request
  localparam int LOOKUP_SETTLED = 32;
  localparam int FABRIC_SETTLED = 16;

  int lookup_high = 0;
  int fabric_high = 0;
  int lookup_samples = 0;
  int fabric_samples = 0;
  int unknown_samples = 0;

  always @(posedge lookup_clk) begin
    lookup_high = lookup_reset_n === 1'b1 ? lookup_high + 1 : 0;
    if (lookup_high > LOOKUP_SETTLED) begin
      lookup_samples++;
      if ($isunknown(lookup_state)) begin
        if (unknown_samples == 0)
          $display("EXCHANGE FAIL at %0.3f ns: lookup side of the reset exchange is %b", $realtime, lookup_state);
        unknown_samples++;
      end
    end
  end

  always @(posedge fabric_clk) begin
    fabric_high = fabric_reset_n === 1'b1 ? fabric_high + 1 : 0;
    if (fabric_high > FABRIC_SETTLED) begin
      fabric_samples++;
      if ($isunknown(fabric_state)) begin
        if (unknown_samples == 0)
          $display("EXCHANGE FAIL at %0.3f ns: fabric side of the reset exchange is %b", $realtime, fabric_state);
        unknown_samples++;
      end
    end
  end

  final begin
    if (lookup_samples == 0 || fabric_samples == 0 || unknown_samples != 0)
      $error("EXCHANGE FAIL: %0d unknown samples in %0d lookup and %0d fabric samples",
             unknown_samples, lookup_samples, fabric_samples);
    else
      $display("EXCHANGE PASS: %0d lookup and %0d fabric samples, every register known",
               lookup_samples, fabric_samples);
  end

endmodule

bind lpm_reset_bridge exchange_known_check #(
  .LOOKUP_BITS (LOOKUP_SETTLE + 8),
  .FABRIC_BITS (FABRIC_SETTLE + 9)
) u_exchange_known (
  .lookup_clk     (lookup_clk),
  .lookup_reset_n (lookup_reset_n),
  .lookup_state   ({lookup_request, lookup_owed, lookup_echo_late, lookup_busy_flag, lookup_reset_age,
                    u_fabric_request_sync.first_stage, u_fabric_request_sync.second_stage,
                    u_lookup_echo_sync.first_stage, u_lookup_echo_sync.second_stage}),
  .fabric_clk     (fabric_clk),
  .fabric_reset_n (fabric_reset_n),
  .fabric_state   ({fabric_request, fabric_owed, fabric_echo_late, fabric_reset_age,
                    u_lookup_request_sync.first_stage, u_lookup_request_sync.second_stage,
                    u_fabric_echo_sync.first_stage, u_fabric_echo_sync.second_stage,
                    u_busy_sync.first_stage, u_busy_sync.second_stage})
);
