// AHB-Lite slave with the staging, status and counter registers of the write path.
module lpm_ahb_slave (
  input             fabric_clk,
  input             fabric_reset_n,

  // AHB-LITE
  input             ahb_sel,
  input      [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [1:0]  ahb_trans,         // NONSEQ and SEQ are handled alike
  /* verilator lint_on UNUSEDSIGNAL */
  input             ahb_write,
  input      [2:0]  ahb_size,
  input      [31:0] ahb_wdata,
  input             ahb_ready,
  output reg        ahb_readyout,
  output reg [31:0] ahb_rdata,
  output reg        ahb_resp,

  // WRITE PATH STATE
  input             write_ready,
  input             lookup_busy,

  // WRITE FIFO
  output            push,
  output     [79:0] push_entry,
  input             full_next,
  input             pending_next,

  // COUNTER READ
  output            count_wait,
  output            count_lane,
  input             count_done,
  input      [31:0] count_data
);

  // REGISTER MAP (word index)
  localparam [3:0] INDEX_STATUS    = 4'd0;
  localparam [3:0] INDEX_NODE_LO   = 4'd1;
  localparam [3:0] INDEX_NODE_HI   = 4'd2;
  localparam [3:0] INDEX_NODE_ADDR = 4'd3;
  localparam [3:0] INDEX_INJECT    = 4'd4;
  localparam [3:0] INDEX_COMMIT    = 4'd5;
  localparam [3:0] INDEX_DEFAULT   = 4'd6;
  localparam [3:0] INDEX_COUNT0    = 4'd8;
  localparam [3:0] INDEX_COUNT1    = 4'd9;

  // DATA PHASE STATES
  localparam [2:0] STATE_IDLE       = 3'd0;
  localparam [2:0] STATE_WRITE      = 3'd1;
  localparam [2:0] STATE_PUSH       = 3'd2;
  localparam [2:0] STATE_PUSH_WAIT  = 3'd3;
  localparam [2:0] STATE_COUNT_WAIT = 3'd4;
  localparam [2:0] STATE_ERROR      = 3'd5;
  localparam [2:0] STATE_ERROR_LAST = 3'd6;

  reg [2:0]  state;
  reg [3:0]  phase_index;
  reg        phase_default;

  reg        rewrite;
  reg [31:0] node_low;
  reg [23:0] node_high;
  reg [9:0]  node_address;
  reg [4:0]  node_level;
  reg [5:0]  inject_bit_a;
  reg        inject_flip_a;
  reg [5:0]  inject_bit_b;
  reg        inject_flip_b;

  // REGISTER WRITES
  // Writes land at the end of their data phase. A read whose address phase
  // meets that edge is given the values after the write.
  wire write_now = (state == STATE_WRITE);
  wire write_status = write_now & (phase_index == INDEX_STATUS);
  wire write_low = write_now & (phase_index == INDEX_NODE_LO);
  wire write_high = write_now & (phase_index == INDEX_NODE_HI);
  wire write_address = write_now & (phase_index == INDEX_NODE_ADDR);
  wire write_inject = write_now & (phase_index == INDEX_INJECT);

  // A lookup reset in progress wins over software clearing REWRITE.
  wire       rewrite_next = lookup_busy | (rewrite & ~(write_status & ahb_wdata[0]));
  wire [31:0] node_low_next = write_low ? ahb_wdata : node_low;
  wire [23:0] node_high_next = write_high ? ahb_wdata[23:0] : node_high;
  wire [9:0]  node_address_next = write_address ? ahb_wdata[9:0] : node_address;
  wire [4:0]  node_level_next = write_address ? ahb_wdata[20:16] : node_level;
  wire [5:0]  inject_bit_a_next = write_inject ? ahb_wdata[5:0] : inject_bit_a;
  wire        inject_flip_a_next = write_inject ? ahb_wdata[6] : inject_flip_a;
  wire [5:0]  inject_bit_b_next = write_inject ? ahb_wdata[13:8] : inject_bit_b;
  wire        inject_flip_b_next = write_inject ? ahb_wdata[14] : inject_flip_b;

  always @(posedge fabric_clk) begin
    if (~fabric_reset_n) begin
      rewrite <= 1'b1;
      node_low <= 32'd0;
      node_high <= 24'd0;
      node_address <= 10'd0;
      node_level <= 5'd0;
      inject_bit_a <= 6'd0;
      inject_flip_a <= 1'b0;
      inject_bit_b <= 6'd0;
      inject_flip_b <= 1'b0;
    end else begin
      rewrite <= rewrite_next;
      node_low <= node_low_next;
      node_high <= node_high_next;
      node_address <= node_address_next;
      node_level <= node_level_next;
      inject_bit_a <= inject_bit_a_next;
      inject_flip_a <= inject_flip_a_next;
      inject_bit_b <= inject_bit_b_next;
      inject_flip_b <= inject_flip_b_next;
    end
  end

  // FIFO ENTRY
  wire [63:0] node_word;
  wire [63:0] flip_a = {63'd0, inject_flip_a} << inject_bit_a;
  wire [63:0] flip_b = {63'd0, inject_flip_b} << inject_bit_b;

  lpm_secded_encode u_encode (
    .data ({node_high, node_low}),
    .word (node_word)
  );

  wire [79:0] node_entry = {1'b0, node_level, node_address, node_word ^ flip_a ^ flip_b};
  wire [79:0] route_entry = {1'b1, 55'd0, ahb_wdata[27:24], ahb_wdata[19:0]};

  assign push = (state == STATE_PUSH);
  assign push_entry = phase_default ? route_entry : node_entry;

  // ADDRESS PHASE DECODE
  wire [3:0] index = ahb_addr[5:2];
  wire       address_phase = ahb_sel & ahb_trans[1] & ahb_ready;
  wire       word_access = (ahb_size == 3'd2) & (ahb_addr[1:0] == 2'b00);
  wire       counter = (index == INDEX_COUNT0) | (index == INDEX_COUNT1);
  wire       queue = (index == INDEX_COMMIT) | (index == INDEX_DEFAULT);
  wire       mapped = (ahb_addr[11:6] == 6'd0) & ((index <= INDEX_DEFAULT) | counter);
  wire       illegal = ~word_access | ~mapped | (ahb_write & counter) | ((queue | counter) & ~write_ready);

  reg [31:0] read_value;

  always @(*) begin
    case (index)
      INDEX_STATUS:    read_value = {28'd0, full_next, pending_next, write_ready, rewrite_next};
      INDEX_NODE_LO:   read_value = node_low_next;
      INDEX_NODE_HI:   read_value = {8'd0, node_high_next};
      INDEX_NODE_ADDR: read_value = {11'd0, node_level_next, 6'd0, node_address_next};
      INDEX_INJECT:    read_value = {17'd0, inject_flip_b_next, inject_bit_b_next, 1'b0, inject_flip_a_next, inject_bit_a_next};
      default:         read_value = 32'd0;
    endcase
  end

  // DATA PHASE
  // ahb_readyout high means that the data phase in progress, if any, ends at
  // this edge, so a new address phase can be taken.
  always @(posedge fabric_clk) begin
    if (~fabric_reset_n) begin
      state <= STATE_IDLE;
      phase_index <= 4'd0;
      phase_default <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= 32'd0;
    end else if (ahb_readyout) begin
      phase_index <= index;
      phase_default <= (index == INDEX_DEFAULT);
      ahb_rdata <= 32'd0;
      if (~address_phase) begin
        state <= STATE_IDLE;
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
      end else if (illegal) begin
        state <= STATE_ERROR;
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b1;
      end else if (ahb_write & queue) begin
        state <= full_next ? STATE_PUSH_WAIT : STATE_PUSH;
        ahb_readyout <= ~full_next;
        ahb_resp <= 1'b0;
      end else if (ahb_write) begin
        state <= STATE_WRITE;
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
      end else if (counter) begin
        state <= STATE_COUNT_WAIT;
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b0;
      end else begin
        state <= STATE_IDLE;
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
        ahb_rdata <= read_value;
      end
    end else begin
      case (state)
        STATE_PUSH_WAIT: begin
          if (~write_ready) begin
            state <= STATE_ERROR;
            ahb_resp <= 1'b1;
          end else if (~full_next) begin
            state <= STATE_PUSH;
            ahb_readyout <= 1'b1;
          end
        end
        STATE_COUNT_WAIT: begin
          if (~write_ready) begin
            state <= STATE_ERROR;
            ahb_resp <= 1'b1;
          end else if (count_done) begin
            state <= STATE_IDLE;
            ahb_readyout <= 1'b1;
            ahb_rdata <= count_data;
          end
        end
        default: begin
          state <= STATE_ERROR_LAST;
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b1;
        end
      endcase
    end
  end

  assign count_wait = (state == STATE_COUNT_WAIT);
  assign count_lane = phase_index[0];

endmodule
