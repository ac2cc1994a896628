// Four-entry asynchronous FIFO carrying node and default-route writes to the lookup domain.
module lpm_write_fifo (
  // WRITE SIDE
  input             fabric_clk,
  input             fabric_freeze,
  input             fabric_clear,
  input             push,
  input      [79:0] push_entry,
  output            full_next,     // after this edge
  output            pending_next,  // after this edge

  // READ SIDE
  input             lookup_clk,
  input             lookup_freeze,
  input             lookup_clear,
  input             retire,
  output reg        head_valid,
  output reg        head_default,
  output reg [78:0] head_entry
);

  reg  [79:0] storage [0:3];

  reg  [2:0]  write_count;
  reg  [2:0]  write_gray;
  wire [2:0]  read_gray_seen;

  reg  [2:0]  read_count;
  reg  [2:0]  read_gray;
  wire [2:0]  write_gray_seen;

  // WRITE SIDE
  lpm_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clock    (fabric_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  wire [2:0] full_gray = {~read_gray_seen[2:1], read_gray_seen[0]};
  wire       full_now = (write_gray == full_gray);
  wire       write_enable = push & ~full_now & ~fabric_freeze;
  wire [2:0] write_count_next = write_count + {2'b00, write_enable};
  wire [2:0] write_gray_next = write_count_next ^ (write_count_next >> 1);

  always @(posedge fabric_clk) begin
    if (fabric_clear) begin
      write_count <= 3'd0;
      write_gray <= 3'd0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_gray_next;
    end
  end

  always @(posedge fabric_clk)
    if (write_enable)
      storage[write_count[1:0]] <= push_entry;

  // Entries are being dropped while the write side is frozen, and the
  // pointers may not be known yet after the first reset, so both read 0.
  assign full_next = ~fabric_freeze & (write_gray_next == full_gray);
  assign pending_next = ~fabric_freeze & (write_gray_next != read_gray_seen);

  // READ SIDE
  lpm_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clock    (lookup_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  wire       advance = retire & ~lookup_freeze;
  wire [2:0] read_count_next = read_count + {2'b00, advance};
  wire [2:0] read_gray_next = read_count_next ^ (read_count_next >> 1);
  wire       head_valid_next = ~lookup_freeze & (read_gray_next != write_gray_seen);
  wire [79:0] head_next = storage[read_count_next[1:0]];

  always @(posedge lookup_clk) begin
    if (lookup_clear) begin
      read_count <= 3'd0;
      read_gray <= 3'd0;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_gray_next;
    end
  end

  // The head is copied into registers to keep the slot decision and the
  // default-route write shallow. An entry is copied only once the
  // synchronized write pointer has passed it, so its storage is stable.
  always @(posedge lookup_clk) begin
    head_valid <= head_valid_next;
    head_default <= head_valid_next & head_next[79];
  end

  always @(posedge lookup_clk)
    if (head_valid_next)
      head_entry <= head_next[78:0];

endmodule
