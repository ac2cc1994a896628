// One trie level for both lanes, three cycles from node address to next node address.
module lpm_level #(
  parameter LEVEL = 0,
  parameter NODES_PER_LEVEL = 512
) (
  input          clock,
  input          reset_n,
  input          scan_en,

  // RECORD IN
  input  [1:0]   in_valid,
  input  [255:0] in_key,
  input  [7:0]   in_net,
  input  [23:0]  in_tag,
  input  [19:0]  in_node,
  input  [1:0]   in_live,
  input  [39:0]  in_best,
  input  [1:0]   in_hit,
  input  [1:0]   in_corrected,
  input  [1:0]   in_uncorrectable,
  input          in_swap,
  input  [1:0]   in_write_lane,
  input  [4:0]   in_write_level,
  input  [9:0]   in_write_node,
  input  [63:0]  in_write_word,

  // RECORD OUT
  output [1:0]   out_valid,
  output [255:0] out_key,
  output [7:0]   out_net,
  output [23:0]  out_tag,
  output [19:0]  out_node,
  output [1:0]   out_live,
  output [39:0]  out_best,
  output [1:0]   out_hit,
  output [1:0]   out_corrected,
  output [1:0]   out_uncorrectable,
  output         out_swap,
  output [1:0]   out_write_lane,
  output [4:0]   out_write_level,
  output [9:0]   out_write_node,
  output [63:0]  out_write_word
);

  localparam BANKS = NODES_PER_LEVEL / 256;
  localparam [1:0] BANK_MASK = (NODES_PER_LEVEL > 512) ? 2'b11 : (NODES_PER_LEVEL > 256) ? 2'b01 : 2'b00;
  localparam [4:0] WRITE_LEVEL = LEVEL;
  localparam NIBBLE = 120 - 4 * LEVEL;  // lowest key bit of this level's nibble

  genvar lane;
  genvar bank;
  genvar position;

  // WRITE FIELD VALIDS
  reg [1:0] issue_write_lane;
  reg [1:0] read_write_lane;
  reg [1:0] update_write_lane;

  always @(posedge clock) begin
    if (!reset_n) begin
      issue_write_lane <= 2'b00;
      read_write_lane <= 2'b00;
      update_write_lane <= 2'b00;
    end else begin
      issue_write_lane <= in_write_lane;
      read_write_lane <= issue_write_lane;
      update_write_lane <= read_write_lane;
    end
  end

  // Swap is one bit a stage, so it stays on the free clock rather than take a gate of its own.
  reg issue_swap;
  reg read_swap;
  reg update_swap;

  always @(posedge clock) begin
    issue_swap <= in_swap;
    read_swap <= issue_swap;
    update_swap <= read_swap;
  end

  // WRITE FIELDS
  // Each lane has its own copy of the issue stage's write fields, to be placed beside its SRAM
  // row, so that write data and address can enter the channels from the outer band rather than
  // past the read data. Lane 0's copy also feeds the read stage.
  wire [4:0]  lane0_write_level;
  wire [9:0]  lane0_write_node;
  wire [63:0] lane0_write_word;
  wire        read_write_clock;
  wire        update_write_clock;
  wire        issue_write_enable = (|in_write_lane) | ~reset_n;
  wire        read_write_enable = (|issue_write_lane) | ~reset_n;
  wire        update_write_enable = (|read_write_lane) | ~reset_n;

  lpm_clock_gate u_read_write_gate (
    .clock       (clock),
    .enable      (read_write_enable),
    .test_enable (scan_en),
    .gated_clock (read_write_clock)
  );

  lpm_clock_gate u_update_write_gate (
    .clock       (clock),
    .enable      (update_write_enable),
    .test_enable (scan_en),
    .gated_clock (update_write_clock)
  );

  reg [4:0]  read_write_level;
  reg [9:0]  read_write_node;
  reg [63:0] read_write_word;
  reg [4:0]  update_write_level;
  reg [9:0]  update_write_node;
  reg [63:0] update_write_word;

  always @(posedge read_write_clock) begin
    read_write_level <= lane0_write_level;
    read_write_node <= lane0_write_node;
    read_write_word <= lane0_write_word;
  end

  always @(posedge update_write_clock) begin
    update_write_level <= read_write_level;
    update_write_node <= read_write_node;
    update_write_word <= read_write_word;
  end

  assign out_swap = update_swap;
  assign out_write_lane = update_write_lane;
  assign out_write_level = update_write_level;
  assign out_write_node = update_write_node;
  assign out_write_word = update_write_word;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes

      // ISSUE WRITE FIELDS
      // Both copies load on either lane's write enable, so they always hold the same value.
      reg [4:0]  issue_write_level;
      reg [9:0]  issue_write_node;
      reg [63:0] issue_write_word;
      wire       issue_write_clock;

      lpm_clock_gate u_issue_write_gate (
        .clock       (clock),
        .enable      (issue_write_enable),
        .test_enable (scan_en),
        .gated_clock (issue_write_clock)
      );

      always @(posedge issue_write_clock) begin
        issue_write_level <= in_write_level;
        issue_write_node <= in_write_node;
        issue_write_word <= in_write_word;
      end

      if (lane == 0) begin : pipeline
        assign lane0_write_level = issue_write_level;
        assign lane0_write_node = issue_write_node;
        assign lane0_write_word = issue_write_word;
      end

      wire       write_here = issue_write_level == WRITE_LEVEL;
      wire [1:0] write_bank = issue_write_node[9:8] & BANK_MASK;

      // ISSUE STAGE
      reg         issue_valid;
      reg [127:0] issue_key;
      reg [3:0]   issue_net;
      reg [11:0]  issue_tag;
      reg [9:0]   issue_node;
      reg         issue_live;
      reg [19:0]  issue_best;
      reg         issue_hit;
      reg         issue_corrected;
      reg         issue_uncorrectable;
      wire        issue_clock;
      wire        issue_enable = in_valid[lane] | ~reset_n;

      lpm_clock_gate u_issue_gate (
        .clock       (clock),
        .enable      (issue_enable),
        .test_enable (scan_en),
        .gated_clock (issue_clock)
      );

      always @(posedge clock) begin
        if (!reset_n)
          issue_valid <= 1'b0;
        else
          issue_valid <= in_valid[lane];
      end

      always @(posedge issue_clock) begin
        issue_key <= in_key[128 * lane +: 128];
        issue_net <= in_net[4 * lane +: 4];
        issue_tag <= in_tag[12 * lane +: 12];
        issue_node <= in_node[10 * lane +: 10];
        issue_live <= in_live[lane];
        issue_best <= in_best[20 * lane +: 20];
        issue_hit <= in_hit[lane];
        issue_corrected <= in_corrected[lane];
        issue_uncorrectable <= in_uncorrectable[lane];
      end

      // NODE MEMORY
      wire                lookup = issue_valid & issue_live;
      wire                write = issue_write_lane[lane] & write_here;
      wire [1:0]          lookup_bank = issue_node[9:8] & BANK_MASK;
      wire [7:0]          address = write ? issue_write_node[7:0] : issue_node[7:0];
      wire [BANKS-1:0]    bank_selected;
      wire [64*BANKS-1:0] read_data;

      for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
        localparam [1:0] INDEX = bank;
        wire enable = (lookup & (lookup_bank == INDEX)) | (write & (write_bank == INDEX));

        assign bank_selected[bank] = lookup_bank == INDEX;

        lpm_sram u_sram (
          .clock        (clock),
          .enable       (enable),
          .write_enable (write),
          .address      (address),
          .write_data   (issue_write_word),
          .read_data    (read_data[64 * bank +: 64])
        );
      end

      // READ STAGE
      reg               read_valid;
      reg [127:0]       read_key;
      reg [3:0]         read_net;
      reg [11:0]        read_tag;
      reg [9:0]         read_node;
      reg               read_live;
      reg [19:0]        read_best;
      reg               read_hit;
      reg               read_corrected;
      reg               read_uncorrectable;
      reg [4*BANKS-1:0] read_select;  // a copy of the bank select for each 16 bits of the word
      wire              read_clock;
      wire              read_enable = issue_valid | ~reset_n;

      lpm_clock_gate u_read_gate (
        .clock       (clock),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clock (read_clock)
      );

      always @(posedge clock) begin
        if (!reset_n)
          read_valid <= 1'b0;
        else
          read_valid <= issue_valid;
      end

      always @(posedge read_clock) begin
        read_key <= issue_key;
        read_net <= issue_net;
        read_tag <= issue_tag;
        read_node <= issue_node;
        read_live <= issue_live;
        read_best <= issue_best;
        read_hit <= issue_hit;
        read_corrected <= issue_corrected;
        read_uncorrectable <= issue_uncorrectable;
        read_select <= {4{bank_selected}};
      end

      // Banks that were not enabled give no defined data, so the mux uses the registered select.
      // Each group of 16 bits takes its own copy of the select, because a single register could
      // not reach all 64 mux gates along the channel mouth within the cycle.
      reg [63:0] word;
      integer    index;
      integer    data_bit;

      always @* begin
        word = 64'd0;
        for (index = 0; index < BANKS; index = index + 1)
          for (data_bit = 0; data_bit < 64; data_bit = data_bit + 1)
            word[data_bit] = word[data_bit] | (read_data[64 * index + data_bit] & read_select[BANKS * (data_bit / 16) + index]);
      end

      // Check and raw count
      wire [7:0] syndrome;
      wire [3:0] count;

      lpm_secded_syndrome u_syndrome (
        .word     (word),
        .syndrome (syndrome)
      );

      lpm_rank u_rank (
        .map     (word[34:20]),
        .network (read_net),
        .count   (count)
      );

      // UPDATE STAGE
      reg         update_valid;
      reg [127:0] update_key;
      reg [3:0]   update_net;
      reg [11:0]  update_tag;
      reg [9:0]   update_node;
      reg         update_live;
      reg [19:0]  update_best;
      reg         update_hit;
      reg         update_corrected;
      reg         update_uncorrectable;
      reg [42:0]  update_data;      // base, map and child fields of the word
      reg [7:0]   update_syndrome;
      reg [3:0]   update_count;
      wire        update_clock;
      wire        update_enable = read_valid | ~reset_n;

      lpm_clock_gate u_update_gate (
        .clock       (clock),
        .enable      (update_enable),
        .test_enable (scan_en),
        .gated_clock (update_clock)
      );

      always @(posedge clock) begin
        if (!reset_n)
          update_valid <= 1'b0;
        else
          update_valid <= read_valid;
      end

      always @(posedge update_clock) begin
        update_key <= read_key;
        update_net <= read_net;
        update_tag <= read_tag;
        update_node <= read_node;
        update_live <= read_live;
        update_best <= read_best;
        update_hit <= read_hit;
        update_corrected <= read_corrected;
        update_uncorrectable <= read_uncorrectable;
        update_data <= word[42:0];
        update_syndrome <= syndrome;
        update_count <= count;
      end

      // Correction
      wire [42:0] data;
      wire        word_corrected;
      wire        word_uncorrectable;

      lpm_secded_correct #(
        .DATA_BITS (43)
      ) u_correct (
        .syndrome      (update_syndrome),
        .data_in       (update_data),
        .data_out      (data),
        .corrected     (word_corrected),
        .uncorrectable (word_uncorrectable)
      );

      wire [19:0] base = data[19:0];
      wire [15:0] map = data[35:20];
      wire        child_valid = data[36];
      wire [5:0]  child_block = data[42:37];
      wire [19:0] stored_base = update_data[19:0];
      wire [15:0] stored_map = update_data[35:20];

      // Count adjustment
      wire [15:0] below;

      for (position = 0; position < 15; position = position + 1) begin : mask
        localparam [3:0] POSITION = position;
        assign below[position] = update_net > POSITION;
      end

      assign below[15] = 1'b0;

      wire [15:0] map_flip = map ^ stored_map;
      wire        count_up = |(map_flip & below & ~stored_map);
      wire        count_down = |(map_flip & below & stored_map);

      // A single correction changes either the base or one map bit, so the adjusted
      // counts are added to the stored base and only the plain sum waits for the flip.
      wire [4:0]  low_sum = {1'b0, base[3:0]} + {1'b0, update_count};
      wire [15:0] high_sum = base[19:4] + 16'd1;
      wire [19:0] sum = {low_sum[4] ? high_sum : base[19:4], low_sum[3:0]};
      wire [19:0] sum_plus = stored_base + {16'd0, update_count + 4'd1};
      wire [19:0] sum_minus = stored_base + {16'd0, update_count - 4'd1};
      wire [19:0] result = count_up ? sum_plus : count_down ? sum_minus : sum;

      // Record update
      wire active = update_valid & update_live;
      wire usable = active & ~word_uncorrectable;
      wire matched = usable & map[update_net];
      wire descend = usable & child_valid;

      assign out_valid[lane] = update_valid;
      assign out_key[128 * lane +: 128] = update_key;
      assign out_net[4 * lane +: 4] = update_net;
      assign out_tag[12 * lane +: 12] = update_tag;
      assign out_node[10 * lane +: 10] = descend ? {child_block, update_key[NIBBLE +: 4]} : update_node;
      assign out_live[lane] = active ? descend : update_live;
      assign out_best[20 * lane +: 20] = matched ? result : update_best;
      assign out_hit[lane] = update_hit | matched;
      assign out_corrected[lane] = update_corrected | (usable & word_corrected);
      assign out_uncorrectable[lane] = update_uncorrectable | (active & word_uncorrectable);
    end
  endgenerate

endmodule
