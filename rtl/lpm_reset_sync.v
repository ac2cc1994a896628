// Synchronizer for an active-low reset pin, bypassed in test mode.
module lpm_reset_sync (
  input  clock,
  input  reset_pin_n,
  input  test_mode,
  output reset_n
);

  wire synced_n;

  lpm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clock    (clock),
    .data_in  (reset_pin_n),
    .data_out (synced_n)
  );

  // Scan needs the pin to act directly on its domain.
  assign reset_n = test_mode ? reset_pin_n : synced_n;

endmodule
