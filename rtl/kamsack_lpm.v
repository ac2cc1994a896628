// Top of the lookup engine: ingress, eight slices, egress and the fabric write path.
module kamsack_lpm (
  // LOOKUP CLOCK AND RESET
  input          lookup_clk,
  input          lookup_rst_n,

  // KEYS
  input          key0_valid,
  input  [127:0] key0_addr,
  input  [3:0]   key0_net,
  input  [11:0]  key0_tag,
  input          key1_valid,
  input  [127:0] key1_addr,
  input  [3:0]   key1_net,
  input  [11:0]  key1_tag,

  // RESULTS
  output         res0_valid,
  output [11:0]  res0_tag,
  output [19:0]  res0_next_hop,
  output         res0_hit,
  output         res0_corrected,
  output         res0_uncorrectable,
  output         res1_valid,
  output [11:0]  res1_tag,
  output [19:0]  res1_next_hop,
  output         res1_hit,
  output         res1_corrected,
  output         res1_uncorrectable,

  // FABRIC CLOCK AND RESET
  input          fabric_clk,
  input          fabric_rst_n,

  // AHB-LITE
  input          ahb_sel,
  input  [11:0]  ahb_addr,
  input  [1:0]   ahb_trans,
  input          ahb_write,
  input  [2:0]   ahb_size,
  input  [31:0]  ahb_wdata,
  input          ahb_ready,
  output         ahb_readyout,
  output [31:0]  ahb_rdata,
  output         ahb_resp,

  // SCAN
  input          scan_en,
  input          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [9:0]   scan_out
);

  // RESET SYNCHRONIZERS
  wire lookup_reset_n;
  wire fabric_reset_n;

  lpm_reset_sync u_lookup_reset_sync (
    .clock       (lookup_clk),
    .reset_pin_n (lookup_rst_n),
    .test_mode   (test_mode),
    .reset_n     (lookup_reset_n)
  );

  lpm_reset_sync u_fabric_reset_sync (
    .clock       (fabric_clk),
    .reset_pin_n (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_n     (fabric_reset_n)
  );

  // CROSS-DOMAIN RESET
  wire port_hold;
  wire port_waiting;
  wire lookup_freeze;
  wire lookup_clear;
  wire fabric_freeze;
  wire fabric_clear;
  wire lookup_busy;
  wire write_ready;

  lpm_reset_bridge u_reset_bridge (
    .lookup_clk     (lookup_clk),
    .lookup_reset_n (lookup_reset_n),
    .lookup_waiting (port_waiting),
    .lookup_freeze  (lookup_freeze),
    .lookup_clear   (lookup_clear),
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_reset_n),
    .fabric_freeze  (fabric_freeze),
    .fabric_clear   (fabric_clear),
    .lookup_busy    (lookup_busy),
    .write_ready    (write_ready)
  );

  // HOP BUNDLES
  // Hop 0 leaves the ingress, hop k leaves u_slice(k-1), and hop 8 enters the egress.
  wire [1:0]    hop_valid          [0:8];
  wire [127:0]  hop_key0           [0:8];
  wire [127:0]  hop_key1           [0:8];
  wire [3:0]    hop_net0           [0:8];
  wire [3:0]    hop_net1           [0:8];
  wire [11:0]   hop_tag0           [0:8];
  wire [11:0]   hop_tag1           [0:8];
  wire [9:0]    hop_node0          [0:8];
  wire [9:0]    hop_node1          [0:8];
  wire [1:0]    hop_live           [0:8];
  wire [19:0]   hop_best0          [0:8];
  wire [19:0]   hop_best1          [0:8];
  wire [1:0]    hop_hit            [0:8];
  wire [1:0]    hop_corrected      [0:8];
  wire [1:0]    hop_uncorrectable  [0:8];
  wire          hop_swap           [0:8];
  wire [1:0]    hop_write_lane     [0:8];
  wire [4:0]    hop_write_level    [0:8];
  wire [9:0]    hop_write_node     [0:8];
  wire [63:0]   hop_write_word     [0:8];
  wire          hop_rst_n          [0:8];
  wire [7:0]    hop_scan           [0:8];

  // WRITE FIFO
  wire        push;
  wire [79:0] push_entry;
  wire        full_next;
  wire        pending_next;
  wire        retire;
  wire        head_valid;
  wire        head_default;
  wire [78:0] head_entry;

  lpm_write_fifo u_write_fifo (
    .fabric_clk    (fabric_clk),
    .fabric_freeze (fabric_freeze),
    .fabric_clear  (fabric_clear),
    .push          (push),
    .push_entry    (push_entry),
    .full_next     (full_next),
    .pending_next  (pending_next),
    .lookup_clk    (lookup_clk),
    .lookup_freeze (lookup_freeze),
    .lookup_clear  (lookup_clear),
    .retire        (retire),
    .head_valid    (head_valid),
    .head_default  (head_default),
    .head_entry    (head_entry)
  );

  // INGRESS
  lpm_ingress u_ingress (
    .lookup_clk           (lookup_clk),
    .scan_en              (scan_en),
    .lookup_reset_n       (lookup_reset_n),
    .port_hold            (port_hold),
    .lookup_freeze        (lookup_freeze),
    .key0_valid           (key0_valid),
    .key0_addr            (key0_addr),
    .key0_net             (key0_net),
    .key0_tag             (key0_tag),
    .key1_valid           (key1_valid),
    .key1_addr            (key1_addr),
    .key1_net             (key1_net),
    .key1_tag             (key1_tag),
    .head_valid           (head_valid),
    .head_default         (head_default),
    .head_entry           (head_entry),
    .retire               (retire),
    .launch_valid         (hop_valid[0]),
    .launch_key0          (hop_key0[0]),
    .launch_key1          (hop_key1[0]),
    .launch_net0          (hop_net0[0]),
    .launch_net1          (hop_net1[0]),
    .launch_tag0          (hop_tag0[0]),
    .launch_tag1          (hop_tag1[0]),
    .launch_node0         (hop_node0[0]),
    .launch_node1         (hop_node1[0]),
    .launch_live          (hop_live[0]),
    .launch_best0         (hop_best0[0]),
    .launch_best1         (hop_best1[0]),
    .launch_hit           (hop_hit[0]),
    .launch_corrected     (hop_corrected[0]),
    .launch_uncorrectable (hop_uncorrectable[0]),
    .launch_swap          (hop_swap[0]),
    .launch_write_lane    (hop_write_lane[0]),
    .launch_write_level   (hop_write_level[0]),
    .launch_write_node    (hop_write_node[0]),
    .launch_write_word    (hop_write_word[0]),
    .launch_rst_n         (hop_rst_n[0])
  );

  // SLICE CHAIN
  assign hop_scan[0] = scan_in[7:0];

  lpm_slice u_slice0 (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (hop_scan[0]),
    .scan_out          (hop_scan[1]),
    .in_valid          (hop_valid[0]),
    .in_key0           (hop_key0[0]),
    .in_key1           (hop_key1[0]),
    .in_net0           (hop_net0[0]),
    .in_net1           (hop_net1[0]),
    .in_tag0           (hop_tag0[0]),
    .in_tag1           (hop_tag1[0]),
    .in_node0          (hop_node0[0]),
    .in_node1          (hop_node1[0]),
    .in_live           (hop_live[0]),
    .in_best0          (hop_best0[0]),
    .in_best1          (hop_best1[0]),
    .in_hit            (hop_hit[0]),
    .in_corrected      (hop_corrected[0]),
    .in_uncorrectable  (hop_uncorrectable[0]),
    .in_swap           (hop_swap[0]),
    .in_write_lane     (hop_write_lane[0]),
    .in_write_level    (hop_write_level[0]),
    .in_write_node     (hop_write_node[0]),
    .in_write_word     (hop_write_word[0]),
    .in_rst_n          (hop_rst_n[0]),
    .out_valid         (hop_valid[1]),
    .out_key0          (hop_key0[1]),
    .out_key1          (hop_key1[1]),
    .out_net0          (hop_net0[1]),
    .out_net1          (hop_net1[1]),
    .out_tag0          (hop_tag0[1]),
    .out_tag1          (hop_tag1[1]),
    .out_node0         (hop_node0[1]),
    .out_node1         (hop_node1[1]),
    .out_live          (hop_live[1]),
    .out_best0         (hop_best0[1]),
    .out_best1         (hop_best1[1]),
    .out_hit           (hop_hit[1]),
    .out_corrected     (hop_corrected[1]),
    .out_uncorrectable (hop_uncorrectable[1]),
    .out_swap          (hop_swap[1]),
    .out_write_lane    (hop_write_lane[1]),
    .out_write_level   (hop_write_level[1]),
    .out_write_node    (hop_write_node[1]),
    .out_write_word    (hop_write_word[1]),
    .out_rst_n         (hop_rst_n[1])
  );

  lpm_slice u_slice1 (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (hop_scan[1]),
    .scan_out          (hop_scan[2]),
    .in_valid          (hop_valid[1]),
    .in_key0           (hop_key0[1]),
    .in_key1           (hop_key1[1]),
    .in_net0           (hop_net0[1]),
    .in_net1           (hop_net1[1]),
    .in_tag0           (hop_tag0[1]),
    .in_tag1           (hop_tag1[1]),
    .in_node0          (hop_node0[1]),
    .in_node1          (hop_node1[1]),
    .in_live           (hop_live[1]),
    .in_best0          (hop_best0[1]),
    .in_best1          (hop_best1[1]),
    .in_hit            (hop_hit[1]),
    .in_corrected      (hop_corrected[1]),
    .in_uncorrectable  (hop_uncorrectable[1]),
    .in_swap           (hop_swap[1]),
    .in_write_lane     (hop_write_lane[1]),
    .in_write_level    (hop_write_level[1]),
    .in_write_node     (hop_write_node[1]),
    .in_write_word     (hop_write_word[1]),
    .in_rst_n          (hop_rst_n[1]),
    .out_valid         (hop_valid[2]),
    .out_key0          (hop_key0[2]),
    .out_key1          (hop_key1[2]),
    .out_net0          (hop_net0[2]),
    .out_net1          (hop_net1[2]),
    .out_tag0          (hop_tag0[2]),
    .out_tag1          (hop_tag1[2]),
    .out_node0         (hop_node0[2]),
    .out_node1         (hop_node1[2]),
    .out_live          (hop_live[2]),
    .out_best0         (hop_best0[2]),
    .out_best1         (hop_best1[2]),
    .out_hit           (hop_hit[2]),
    .out_corrected     (hop_corrected[2]),
    .out_uncorrectable (hop_uncorrectable[2]),
    .out_swap          (hop_swap[2]),
    .out_write_lane    (hop_write_lane[2]),
    .out_write_level   (hop_write_level[2]),
    .out_write_node    (hop_write_node[2]),
    .out_write_word    (hop_write_word[2]),
    .out_rst_n         (hop_rst_n[2])
  );

  lpm_slice u_slice2 (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (hop_scan[2]),
    .scan_out          (hop_scan[3]),
    .in_valid          (hop_valid[2]),
    .in_key0           (hop_key0[2]),
    .in_key1           (hop_key1[2]),
    .in_net0           (hop_net0[2]),
    .in_net1           (hop_net1[2]),
    .in_tag0           (hop_tag0[2]),
    .in_tag1           (hop_tag1[2]),
    .in_node0          (hop_node0[2]),
    .in_node1          (hop_node1[2]),
    .in_live           (hop_live[2]),
    .in_best0          (hop_best0[2]),
    .in_best1          (hop_best1[2]),
    .in_hit            (hop_hit[2]),
    .in_corrected      (hop_corrected[2]),
    .in_uncorrectable  (hop_uncorrectable[2]),
    .in_swap           (hop_swap[2]),
    .in_write_lane     (hop_write_lane[2]),
    .in_write_level    (hop_write_level[2]),
    .in_write_node     (hop_write_node[2]),
    .in_write_word     (hop_write_word[2]),
    .in_rst_n          (hop_rst_n[2]),
    .out_valid         (hop_valid[3]),
    .out_key0          (hop_key0[3]),
    .out_key1          (hop_key1[3]),
    .out_net0          (hop_net0[3]),
    .out_net1          (hop_net1[3]),
    .out_tag0          (hop_tag0[3]),
    .out_tag1          (hop_tag1[3]),
    .out_node0         (hop_node0[3]),
    .out_node1         (hop_node1[3]),
    .out_live          (hop_live[3]),
    .out_best0         (hop_best0[3]),
    .out_best1         (hop_best1[3]),
    .out_hit           (hop_hit[3]),
    .out_corrected     (hop_corrected[3]),
    .out_uncorrectable (hop_uncorrectable[3]),
    .out_swap          (hop_swap[3]),
    .out_write_lane    (hop_write_lane[3]),
    .out_write_level   (hop_write_level[3]),
    .out_write_node    (hop_write_node[3]),
    .out_write_word    (hop_write_word[3]),
    .out_rst_n         (hop_rst_n[3])
  );

  lpm_slice u_slice3 (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (hop_scan[3]),
    .scan_out          (hop_scan[4]),
    .in_valid          (hop_valid[3]),
    .in_key0           (hop_key0[3]),
    .in_key1           (hop_key1[3]),
    .in_net0           (hop_net0[3]),
    .in_net1           (hop_net1[3]),
    .in_tag0           (hop_tag0[3]),
    .in_tag1           (hop_tag1[3]),
    .in_node0          (hop_node0[3]),
    .in_node1          (hop_node1[3]),
    .in_live           (hop_live[3]),
    .in_best0          (hop_best0[3]),
    .in_best1          (hop_best1[3]),
    .in_hit            (hop_hit[3]),
    .in_corrected      (hop_corrected[3]),
    .in_uncorrectable  (hop_uncorrectable[3]),
    .in_swap           (hop_swap[3]),
    .in_write_lane     (hop_write_lane[3]),
    .in_write_level    (hop_write_level[3]),
    .in_write_node     (hop_write_node[3]),
    .in_write_word     (hop_write_word[3]),
    .in_rst_n          (hop_rst_n[3]),
    .out_valid         (hop_valid[4]),
    .out_key0          (hop_key0[4]),
    .out_key1          (hop_key1[4]),
    .out_net0          (hop_net0[4]),
    .out_net1          (hop_net1[4]),
    .out_tag0          (hop_tag0[4]),
    .out_tag1          (hop_tag1[4]),
    .out_node0         (hop_node0[4]),
    .out_node1         (hop_node1[4]),
    .out_live          (hop_live[4]),
    .out_best0         (hop_best0[4]),
    .out_best1         (hop_best1[4]),
    .out_hit           (hop_hit[4]),
    .out_corrected     (hop_corrected[4]),
    .out_uncorrectable (hop_uncorrectable[4]),
    .out_swap          (hop_swap[4]),
    .out_write_lane    (hop_write_lane[4]),
    .out_write_level   (hop_write_level[4]),
    .out_write_node    (hop_write_node[4]),
    .out_write_word    (hop_write_word[4]),
    .out_rst_n         (hop_rst_n[4])
  );

  lpm_slice u_slice4 (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (hop_scan[4]),
    .scan_out          (hop_scan[5]),
    .in_valid          (hop_valid[4]),
    .in_key0           (hop_key0[4]),
    .in_key1           (hop_key1[4]),
    .in_net0           (hop_net0[4]),
    .in_net1           (hop_net1[4]),
    .in_tag0           (hop_tag0[4]),
    .in_tag1           (hop_tag1[4]),
    .in_node0          (hop_node0[4]),
    .in_node1          (hop_node1[4]),
    .in_live           (hop_live[4]),
    .in_best0          (hop_best0[4]),
    .in_best1          (hop_best1[4]),
    .in_hit            (hop_hit[4]),
    .in_corrected      (hop_corrected[4]),
    .in_uncorrectable  (hop_uncorrectable[4]),
    .in_swap           (hop_swap[4]),
    .in_write_lane     (hop_write_lane[4]),
    .in_write_level    (hop_write_level[4]),
    .in_write_node     (hop_write_node[4]),
    .in_write_word     (hop_write_word[4]),
    .in_rst_n          (hop_rst_n[4]),
    .out_valid         (hop_valid[5]),
    .out_key0          (hop_key0[5]),
    .out_key1          (hop_key1[5]),
    .out_net0          (hop_net0[5]),
    .out_net1          (hop_net1[5]),
    .out_tag0          (hop_tag0[5]),
    .out_tag1          (hop_tag1[5]),
    .out_node0         (hop_node0[5]),
    .out_node1         (hop_node1[5]),
    .out_live          (hop_live[5]),
    .out_best0         (hop_best0[5]),
    .out_best1         (hop_best1[5]),
    .out_hit           (hop_hit[5]),
    .out_corrected     (hop_corrected[5]),
    .out_uncorrectable (hop_uncorrectable[5]),
    .out_swap          (hop_swap[5]),
    .out_write_lane    (hop_write_lane[5]),
    .out_write_level   (hop_write_level[5]),
    .out_write_node    (hop_write_node[5]),
    .out_write_word    (hop_write_word[5]),
    .out_rst_n         (hop_rst_n[5])
  );

  lpm_slice u_slice5 (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (hop_scan[5]),
    .scan_out          (hop_scan[6]),
    .in_valid          (hop_valid[5]),
    .in_key0           (hop_key0[5]),
    .in_key1           (hop_key1[5]),
    .in_net0           (hop_net0[5]),
    .in_net1           (hop_net1[5]),
    .in_tag0           (hop_tag0[5]),
    .in_tag1           (hop_tag1[5]),
    .in_node0          (hop_node0[5]),
    .in_node1          (hop_node1[5]),
    .in_live           (hop_live[5]),
    .in_best0          (hop_best0[5]),
    .in_best1          (hop_best1[5]),
    .in_hit            (hop_hit[5]),
    .in_corrected      (hop_corrected[5]),
    .in_uncorrectable  (hop_uncorrectable[5]),
    .in_swap           (hop_swap[5]),
    .in_write_lane     (hop_write_lane[5]),
    .in_write_level    (hop_write_level[5]),
    .in_write_node     (hop_write_node[5]),
    .in_write_word     (hop_write_word[5]),
    .in_rst_n          (hop_rst_n[5]),
    .out_valid         (hop_valid[6]),
    .out_key0          (hop_key0[6]),
    .out_key1          (hop_key1[6]),
    .out_net0          (hop_net0[6]),
    .out_net1          (hop_net1[6]),
    .out_tag0          (hop_tag0[6]),
    .out_tag1          (hop_tag1[6]),
    .out_node0         (hop_node0[6]),
    .out_node1         (hop_node1[6]),
    .out_live          (hop_live[6]),
    .out_best0         (hop_best0[6]),
    .out_best1         (hop_best1[6]),
    .out_hit           (hop_hit[6]),
    .out_corrected     (hop_corrected[6]),
    .out_uncorrectable (hop_uncorrectable[6]),
    .out_swap          (hop_swap[6]),
    .out_write_lane    (hop_write_lane[6]),
    .out_write_level   (hop_write_level[6]),
    .out_write_node    (hop_write_node[6]),
    .out_write_word    (hop_write_word[6]),
    .out_rst_n         (hop_rst_n[6])
  );

  lpm_slice u_slice6 (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (hop_scan[6]),
    .scan_out          (hop_scan[7]),
    .in_valid          (hop_valid[6]),
    .in_key0           (hop_key0[6]),
    .in_key1           (hop_key1[6]),
    .in_net0           (hop_net0[6]),
    .in_net1           (hop_net1[6]),
    .in_tag0           (hop_tag0[6]),
    .in_tag1           (hop_tag1[6]),
    .in_node0          (hop_node0[6]),
    .in_node1          (hop_node1[6]),
    .in_live           (hop_live[6]),
    .in_best0          (hop_best0[6]),
    .in_best1          (hop_best1[6]),
    .in_hit            (hop_hit[6]),
    .in_corrected      (hop_corrected[6]),
    .in_uncorrectable  (hop_uncorrectable[6]),
    .in_swap           (hop_swap[6]),
    .in_write_lane     (hop_write_lane[6]),
    .in_write_level    (hop_write_level[6]),
    .in_write_node     (hop_write_node[6]),
    .in_write_word     (hop_write_word[6]),
    .in_rst_n          (hop_rst_n[6]),
    .out_valid         (hop_valid[7]),
    .out_key0          (hop_key0[7]),
    .out_key1          (hop_key1[7]),
    .out_net0          (hop_net0[7]),
    .out_net1          (hop_net1[7]),
    .out_tag0          (hop_tag0[7]),
    .out_tag1          (hop_tag1[7]),
    .out_node0         (hop_node0[7]),
    .out_node1         (hop_node1[7]),
    .out_live          (hop_live[7]),
    .out_best0         (hop_best0[7]),
    .out_best1         (hop_best1[7]),
    .out_hit           (hop_hit[7]),
    .out_corrected     (hop_corrected[7]),
    .out_uncorrectable (hop_uncorrectable[7]),
    .out_swap          (hop_swap[7]),
    .out_write_lane    (hop_write_lane[7]),
    .out_write_level   (hop_write_level[7]),
    .out_write_node    (hop_write_node[7]),
    .out_write_word    (hop_write_word[7]),
    .out_rst_n         (hop_rst_n[7])
  );

  lpm_slice u_slice7 (
    .lookup_clk        (lookup_clk),
    .scan_en           (scan_en),
    .scan_in           (hop_scan[7]),
    .scan_out          (hop_scan[8]),
    .in_valid          (hop_valid[7]),
    .in_key0           (hop_key0[7]),
    .in_key1           (hop_key1[7]),
    .in_net0           (hop_net0[7]),
    .in_net1           (hop_net1[7]),
    .in_tag0           (hop_tag0[7]),
    .in_tag1           (hop_tag1[7]),
    .in_node0          (hop_node0[7]),
    .in_node1          (hop_node1[7]),
    .in_live           (hop_live[7]),
    .in_best0          (hop_best0[7]),
    .in_best1          (hop_best1[7]),
    .in_hit            (hop_hit[7]),
    .in_corrected      (hop_corrected[7]),
    .in_uncorrectable  (hop_uncorrectable[7]),
    .in_swap           (hop_swap[7]),
    .in_write_lane     (hop_write_lane[7]),
    .in_write_level    (hop_write_level[7]),
    .in_write_node     (hop_write_node[7]),
    .in_write_word     (hop_write_word[7]),
    .in_rst_n          (hop_rst_n[7]),
    .out_valid         (hop_valid[8]),
    .out_key0          (hop_key0[8]),
    .out_key1          (hop_key1[8]),
    .out_net0          (hop_net0[8]),
    .out_net1          (hop_net1[8]),
    .out_tag0          (hop_tag0[8]),
    .out_tag1          (hop_tag1[8]),
    .out_node0         (hop_node0[8]),
    .out_node1         (hop_node1[8]),
    .out_live          (hop_live[8]),
    .out_best0         (hop_best0[8]),
    .out_best1         (hop_best1[8]),
    .out_hit           (hop_hit[8]),
    .out_corrected     (hop_corrected[8]),
    .out_uncorrectable (hop_uncorrectable[8]),
    .out_swap          (hop_swap[8]),
    .out_write_lane    (hop_write_lane[8]),
    .out_write_level   (hop_write_level[8]),
    .out_write_node    (hop_write_node[8]),
    .out_write_word    (hop_write_word[8]),
    .out_rst_n         (hop_rst_n[8])
  );

  // EGRESS
  wire        snapshot;
  wire        snapshot_lane;
  wire [31:0] lane0_counts;
  wire [31:0] lane1_counts;

  lpm_egress u_egress (
    .lookup_clk         (lookup_clk),
    .scan_en            (scan_en),
    .lookup_reset_n     (lookup_reset_n),
    .port_hold          (port_hold),
    .port_waiting       (port_waiting),
    .tail_valid         (hop_valid[8]),
    .tail_tag0          (hop_tag0[8]),
    .tail_tag1          (hop_tag1[8]),
    .tail_best0         (hop_best0[8]),
    .tail_best1         (hop_best1[8]),
    .tail_hit           (hop_hit[8]),
    .tail_corrected     (hop_corrected[8]),
    .tail_uncorrectable (hop_uncorrectable[8]),
    .tail_swap          (hop_swap[8]),
    .tail_rst_n         (hop_rst_n[8]),
    .res0_valid         (res0_valid),
    .res0_tag           (res0_tag),
    .res0_next_hop      (res0_next_hop),
    .res0_hit           (res0_hit),
    .res0_corrected     (res0_corrected),
    .res0_uncorrectable (res0_uncorrectable),
    .res1_valid         (res1_valid),
    .res1_tag           (res1_tag),
    .res1_next_hop      (res1_next_hop),
    .res1_hit           (res1_hit),
    .res1_corrected     (res1_corrected),
    .res1_uncorrectable (res1_uncorrectable),
    .snapshot           (snapshot),
    .snapshot_lane      (snapshot_lane),
    .lane0_counts       (lane0_counts),
    .lane1_counts       (lane1_counts)
  );

  // COUNTER READ HANDSHAKE
  wire        count_wait;
  wire        count_lane;
  wire        count_done;
  wire [31:0] count_data;

  lpm_count_bridge u_count_bridge (
    .fabric_clk    (fabric_clk),
    .fabric_freeze (fabric_freeze),
    .read_wait     (count_wait),
    .read_lane     (count_lane),
    .read_done     (count_done),
    .read_data     (count_data),
    .lookup_clk    (lookup_clk),
    .lookup_freeze (lookup_freeze),
    .lane0_counts  (lane0_counts),
    .lane1_counts  (lane1_counts),
    .snapshot      (snapshot),
    .snapshot_lane (snapshot_lane)
  );

  // AHB-LITE SLAVE
  lpm_ahb_slave u_ahb_slave (
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_reset_n),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp),
    .write_ready    (write_ready),
    .lookup_busy    (lookup_busy),
    .push           (push),
    .push_entry     (push_entry),
    .full_next      (full_next),
    .pending_next   (pending_next),
    .count_wait     (count_wait),
    .count_lane     (count_lane),
    .count_done     (count_done),
    .count_data     (count_data)
  );

  // SCAN OUTPUTS
  // Chains 8 and 9 hold the top's own flops and are stitched after placement.
  assign scan_out[7:0] = hop_scan[8];
  assign scan_out[9:8] = 2'b00;

endmodule
