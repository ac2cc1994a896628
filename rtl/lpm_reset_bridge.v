// Reset request and echo exchange between the lookup and fabric domains.
module lpm_reset_bridge (
  // LOOKUP DOMAIN
  input  lookup_clk,
  input  lookup_reset_n,
  input  lookup_waiting,     // key port waiting for the forwarded reset
  output lookup_freeze,
  output lookup_clear,

  // FABRIC DOMAIN
  input  fabric_clk,
  input  fabric_reset_n,
  output fabric_freeze,
  output fabric_clear,
  output lookup_busy,
  output write_ready
);

  reg  lookup_request;
  reg  lookup_owed;
  reg  lookup_echo_late;
  reg  lookup_busy_flag;
  wire lookup_echo;
  wire lookup_request_seen;  // fabric copy

  reg  fabric_request;
  reg  fabric_owed;
  reg  fabric_echo_late;
  wire fabric_echo;
  wire fabric_request_seen;  // lookup copy

  // LOOKUP SIDE
  lpm_sync u_fabric_request_sync (
    .clock    (lookup_clk),
    .data_in  (fabric_request),
    .data_out (fabric_request_seen)
  );

  lpm_sync u_lookup_echo_sync (
    .clock    (lookup_clk),
    .data_in  (lookup_request_seen),
    .data_out (lookup_echo)
  );

  // The request is raised once the domain's own reset has ended, and never
  // while the echo of the last one is still up. Forcing it low in reset gives
  // every register of the exchange a known value after the first reset.
  always @(posedge lookup_clk) begin
    lookup_echo_late <= lookup_echo;
    lookup_owed <= ~lookup_reset_n | (lookup_owed & lookup_echo_late);
    lookup_request <= lookup_reset_n & ~lookup_echo_late & (lookup_request | lookup_owed);
    lookup_busy_flag <= ~lookup_reset_n | lookup_owed | lookup_request | lookup_waiting;
  end

  assign lookup_freeze = ~lookup_reset_n | lookup_owed | lookup_request | lookup_echo | fabric_request_seen;

  // Pointers are cleared only while the other side is known to be frozen.
  assign lookup_clear = lookup_echo | fabric_request_seen;

  // FABRIC SIDE
  lpm_sync u_lookup_request_sync (
    .clock    (fabric_clk),
    .data_in  (lookup_request),
    .data_out (lookup_request_seen)
  );

  lpm_sync u_fabric_echo_sync (
    .clock    (fabric_clk),
    .data_in  (fabric_request_seen),
    .data_out (fabric_echo)
  );

  lpm_sync u_busy_sync (
    .clock    (fabric_clk),
    .data_in  (lookup_busy_flag),
    .data_out (lookup_busy)
  );

  always @(posedge fabric_clk) begin
    fabric_echo_late <= fabric_echo;
    fabric_owed <= ~fabric_reset_n | (fabric_owed & fabric_echo_late);
    fabric_request <= fabric_reset_n & ~fabric_echo_late & (fabric_request | fabric_owed);
  end

  assign fabric_freeze = ~fabric_reset_n | fabric_owed | fabric_request | fabric_echo | lookup_request_seen;
  assign fabric_clear = fabric_echo | lookup_request_seen;

  assign write_ready = ~lookup_busy & ~fabric_freeze;

endmodule
