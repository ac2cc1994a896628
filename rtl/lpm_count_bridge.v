// Four-phase handshake that carries an error counter read from the fabric to the lookup domain.
module lpm_count_bridge (
  // FABRIC SIDE
  input             fabric_clk,
  input             fabric_freeze,
  input             read_wait,       // slave is holding a counter read
  input             read_lane,
  output            read_done,
  output     [31:0] read_data,

  // LOOKUP SIDE
  input             lookup_clk,
  input             lookup_freeze,
  input      [31:0] lane0_counts,
  input      [31:0] lane1_counts,
  output            snapshot,
  output            snapshot_lane
);

  reg        request;
  reg        request_lane;
  wire       acknowledge_seen;

  reg        acknowledge;
  reg [31:0] holding;
  wire       request_seen;

  // FABRIC SIDE
  lpm_sync u_acknowledge_sync (
    .clock    (fabric_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // A new request waits for the last acknowledge to fall. An aborted read
  // drops its request.
  always @(posedge fabric_clk) begin
    if (fabric_freeze)
      request <= 1'b0;
    else
      request <= read_wait & ~acknowledge_seen;
  end

  always @(posedge fabric_clk)
    if (~request)
      request_lane <= read_lane;

  assign read_done = request & acknowledge_seen;
  assign read_data = holding;

  // LOOKUP SIDE
  lpm_sync u_request_sync (
    .clock    (lookup_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  always @(posedge lookup_clk) begin
    if (lookup_freeze)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;
  end

  assign snapshot = request_seen & ~acknowledge & ~lookup_freeze;
  assign snapshot_lane = request_lane;

  // The holding register changes only in the snapshot cycle, so it is stable
  // by the time the fabric side sees the acknowledge.
  always @(posedge lookup_clk)
    if (snapshot)
      holding <= snapshot_lane ? lane1_counts : lane0_counts;

endmodule
