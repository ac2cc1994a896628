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

  // Longer than a request's round trip with one extra cycle at each synchronizer: 12 lookup
  // cycles at 1.3 GHz and 6 fabric cycles, against a 500 MHz fabric clock.
  localparam LOOKUP_SETTLE = 14;
  localparam FABRIC_SETTLE = 8;

  reg  lookup_request;
  reg  lookup_owed;
  reg  lookup_echo_late;
  reg  lookup_busy_flag;
  reg  [LOOKUP_SETTLE-1:0] lookup_reset_age;
  wire lookup_echo;
  wire lookup_request_seen;  // fabric copy

  reg  fabric_request;
  reg  fabric_owed;
  reg  fabric_echo_late;
  reg  [FABRIC_SETTLE-1:0] fabric_reset_age;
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

  // A request stays up until its own echo has come back, through a new reset
  // too, which only leaves the next request owed. Cut short, it would let the
  // other side clear its pointer and run again while this side still holds the
  // old one. The next request is raised once the reset has ended and both the
  // echo and its late copy have fallen.
  wire lookup_raise = lookup_owed & lookup_reset_n & ~lookup_request & ~lookup_echo & ~lookup_echo_late;

  // A reset held for LOOKUP_SETTLE cycles clears the request, since any echo is
  // back by then. This is what takes the exchange out of its unknown power-up
  // state.
  always @(posedge lookup_clk) begin
    lookup_reset_age <= {lookup_reset_age[LOOKUP_SETTLE-2:0], 1'b1} & {LOOKUP_SETTLE{~lookup_reset_n}};
    lookup_echo_late <= lookup_echo;
    lookup_owed <= ~lookup_reset_n | (lookup_owed & ~lookup_raise);
    lookup_request <= lookup_raise | (lookup_request & ~lookup_echo_late & ~lookup_reset_age[LOOKUP_SETTLE-1]);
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

  wire fabric_raise = fabric_owed & fabric_reset_n & ~fabric_request & ~fabric_echo & ~fabric_echo_late;

  always @(posedge fabric_clk) begin
    fabric_reset_age <= {fabric_reset_age[FABRIC_SETTLE-2:0], 1'b1} & {FABRIC_SETTLE{~fabric_reset_n}};
    fabric_echo_late <= fabric_echo;
    fabric_owed <= ~fabric_reset_n | (fabric_owed & ~fabric_raise);
    fabric_request <= fabric_raise | (fabric_request & ~fabric_echo_late & ~fabric_reset_age[FABRIC_SETTLE-1]);
  end

  assign fabric_freeze = ~fabric_reset_n | fabric_owed | fabric_request | fabric_echo | lookup_request_seen;
  assign fabric_clear = fabric_echo | lookup_request_seen;

  assign write_ready = ~lookup_busy & ~fabric_freeze;

endmodule
