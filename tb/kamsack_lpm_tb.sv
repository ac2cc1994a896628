`timescale 1ns/1ps

module kamsack_lpm_tb;

  localparam int LATENCY = 108;
  localparam int MAX_VERSIONS = 16;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real AHB_SETUP_NS = 0.2;        // master drives this long before a fabric edge
  localparam real SYNC_MARGIN_NS = 12.0;    // retire seen on the bus after at most this

  // REGISTER MAP
  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] NODE_LO = 12'h004;
  localparam logic [11:0] NODE_HI = 12'h008;
  localparam logic [11:0] NODE_ADDR = 12'h00C;
  localparam logic [11:0] INJECT = 12'h010;
  localparam logic [11:0] COMMIT = 12'h014;
  localparam logic [11:0] DEFAULT = 12'h018;
  localparam logic [11:0] COUNT0 = 12'h020;
  localparam logic [11:0] COUNT1 = 12'h024;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  // CLOCKS
  real period_ns = 0.8333;
  logic lookup_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) lookup_clk = ~lookup_clk;
  end

  // The fabric clock starts at an offset that is no simple fraction of the lookup period.
  initial begin
    #0.291;
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // DESIGN
  logic lookup_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic key0_valid = 1'b0;
  logic key1_valid = 1'b0;
  logic [127:0] key0_addr = '0;
  logic [127:0] key1_addr = '0;
  logic [3:0] key0_net = '0;
  logic [3:0] key1_net = '0;
  logic [11:0] key0_tag = '0;
  logic [11:0] key1_tag = '0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic [31:0] ahb_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;

  wire res0_valid;
  wire res1_valid;
  wire [11:0] res0_tag;
  wire [11:0] res1_tag;
  wire [19:0] res0_next_hop;
  wire [19:0] res1_next_hop;
  wire res0_hit;
  wire res1_hit;
  wire res0_corrected;
  wire res1_corrected;
  wire res0_uncorrectable;
  wire res1_uncorrectable;
  wire ahb_readyout;
  wire [31:0] ahb_rdata;
  wire ahb_resp;
  wire [9:0] scan_out;

  // Another slave on the bus can hold HREADY low during its own data phase.
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  wire ahb_ready = other_phase ? other_ready : ahb_readyout;

  kamsack_lpm dut (
    .lookup_clk         (lookup_clk),
    .lookup_rst_n       (lookup_rst_n),
    .key0_valid         (key0_valid),
    .key0_addr          (key0_addr),
    .key0_net           (key0_net),
    .key0_tag           (key0_tag),
    .key1_valid         (key1_valid),
    .key1_addr          (key1_addr),
    .key1_net           (key1_net),
    .key1_tag           (key1_tag),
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
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_rdata          (ahb_rdata),
    .ahb_resp           (ahb_resp),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // FAILURES
  string test_name = "workload";
  int error_count = 0;
  real stop_at_ns = 0.0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%s] at %0.3f ns: %s", test_name, $realtime, message);
    if (stop_at_ns == 0.0)
      stop_at_ns = $realtime + 200.0;
  endfunction

  always @(posedge lookup_clk)
    if (error_count >= 10 || (stop_at_ns != 0.0 && $realtime > stop_at_ns))
      $finish;

  // INPUT FILES
  logic [103:0] load_file [0:2047];
  logic [103:0] update_file [0:255];
  logic [131:0] key_file [0:1024];
  logic [23:0] expect_file [0:16400];
  string expect_folder = "tests/cases/";   // release 1.2's expectations are in tests/cases/release_1_2/
  int load_count = 0;
  int update_count = 0;
  int key_count = 0;
  int version_count = 1;
  logic [MAX_VERSIONS-1:0] default_version = '0;
  logic key_stable [0:1023];
  logic key_flagged [0:1023];
  int key_path [0:1023];          // 1 and 2 for the keys of the first two addresses sent with every network

  task automatic read_cases(string load_name, string update_name, string key_name);
    load_file[0] = '0;
    update_file[0] = '0;
    $readmemh({"tests/cases/", load_name, "_load.hex"}, load_file);
    load_count = int'(load_file[0]);
    if (update_name != "") begin
      $readmemh({"tests/cases/", update_name, "_writes.hex"}, update_file);
      update_count = int'(update_file[0]);
    end
    $readmemh({"tests/cases/", key_name, "_keys.hex"}, key_file);
    $readmemh({expect_folder, key_name, "_expect.hex"}, expect_file);
    key_count = int'(key_file[0]);
    version_count = int'(expect_file[0]);
    if (load_count < 17 || key_count < 1 || version_count < 1 || version_count > MAX_VERSIONS)
      fail($sformatf("input files for %s are unreadable", test_name));
    for (int index = 1; index <= update_count; index++) begin
      int version = int'(update_file[index][99:92]);
      int previous = index == 1 ? 0 : int'(update_file[index-1][99:92]);
      if (version != previous && update_file[index][103:100] == 4'h1)
        default_version[version] = 1'b1;
    end
    for (int key = 0; key < key_count; key++)
      key_path[key] = 0;
    for (int key = 0, paths = 0; key < key_count && paths < 2; key++) begin
      int networks = 0;
      if (key_path[key] != 0)
        continue;
      for (int other = key; other < key_count; other++)
        networks += int'(key_file[1 + other][127:0] == key_file[1 + key][127:0]);
      if (networks < 16)
        continue;
      paths++;
      for (int other = key; other < key_count; other++)
        if (key_file[1 + other][127:0] == key_file[1 + key][127:0])
          key_path[other] = paths;
    end
    for (int key = 0; key < key_count; key++) begin
      key_stable[key] = 1'b1;
      key_flagged[key] = 1'b0;
      for (int version = 0; version < version_count; version++) begin
        if (expected(key, version) != expected(key, 0))
          key_stable[key] = 1'b0;
        if (expected(key, version)[22:21] != 2'b00)
          key_flagged[key] = 1'b1;
        if (expected(key, version)[23] && !expected(key, version)[22])
          fail($sformatf("%s_expect.hex: key %0d has a masked hit without the uncorrectable flag", key_name, key));
      end
    end
  endtask

  // Bit 23 marks a next hop of a trie level whose hit the result port clears (release 1.2).
  function automatic logic [23:0] expected(int key, int version);
    return expect_file[1 + key * version_count + version];
  endfunction

  // The record met an uncorrectable word below a level that matched.
  function automatic bit masked_case(logic [23:0] model);
    return model[22] && (model[20] || model[23]);
  endfunction

  // LOOKUP SIDE STATE
  int cycle = 0;                  // count of lookup_clk rising edges so far
  real next_edge_ns = 0.0;
  int accept_from = 1 << 30;      // first edge at which the key port takes keys
  int reset_cut = -1;             // no result from before a reset after this edge
  bit lookup_in_reset = 1'b1;
  real lookup_release_ns = 1.0e12;

  always @(posedge lookup_clk)
    cycle <= cycle + 1;

  // TRAFFIC
  int busy_percent [2] = '{0, 0};
  int idle_period [2] = '{0, 0};
  int idle_phase [2] = '{0, 0};
  bit idle_request [2] = '{1'b0, 1'b0};
  bit move_request [2] = '{1'b0, 1'b0};   // the lane's next key is moved by the lane swap
  int pool = 0;                   // 0 all keys, 1 stable keys, 2 keys that change, 3 keys without flags,
                                  // 4 corrected only, 5 uncorrectable only, 6 both flags,
                                  // 7 uncorrectable below a match, 8 and 9 the keys of the first and
                                  // second address sent with every network
  int plan_pool [2][$];           // per lane, pools that override pool for a given number of keys
  int plan_left [2][$];
  bit sequential = 1'b0;
  int sequence_next [2] = '{0, 0};
  logic [11:0] tag_next [2] = '{12'h000, 12'h800};

  typedef struct packed {
    logic [31:0] edge_number;
    logic [15:0] key;
    logic [11:0] tag;
    logic [15:0] allowed;
    logic [1:0] defaults;
    logic optional;
    logic moved;
  } pending_t;

  pending_t outstanding0 [$];
  pending_t outstanding1 [$];

  real slot_times [$];
  int taken_count [2] = '{0, 0};

  function automatic bit lane_valid(int lane, int edge_number);
    if (idle_request[lane])
      return 1'b0;
    if (idle_period[lane] != 0 && edge_number % idle_period[lane] == idle_phase[lane])
      return 1'b0;
    return ($urandom % 100) < busy_percent[lane];
  endfunction

  function automatic bit in_pool(int key, int choice);
    logic [1:0] flags = expected(key, 0)[22:21];
    case (choice)
      0: return 1'b1;
      1: return key_stable[key];
      2: return !key_stable[key];
      3: return !key_flagged[key];
      4: return key_stable[key] && flags == 2'b01;
      5: return key_stable[key] && flags == 2'b10;
      6: return key_stable[key] && flags == 2'b11;
      7: return key_stable[key] && masked_case(expected(key, 0));
      8: return key_path[key] == 1;
      9: return key_path[key] == 2;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int choose_key(int lane);
    int key;
    int choice = pool;
    if (sequential) begin
      key = sequence_next[lane] % key_count;
      sequence_next[lane] = sequence_next[lane] + 1;
      return key;
    end
    if (plan_pool[lane].size() > 0) begin
      choice = plan_pool[lane][0];
      plan_left[lane][0]--;
      if (plan_left[lane][0] <= 0) begin
        void'(plan_pool[lane].pop_front());
        void'(plan_left[lane].pop_front());
      end
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      key = $urandom % key_count;
      if (in_pool(key, choice))
        return key;
    end
    for (key = 0; key < key_count; key++)
      if (in_pool(key, choice))
        return key;
    fail("bench: the key pool is empty");
    return 0;
  endfunction

  // VERSIONS OF THE TABLE
  int committed_version = 0;
  int retired_version = 0;
  int committed_count = 0;          // update commits accepted
  int reset_commit_count = 0;       // of which a reset may have dropped this many
  int default_state = 2;            // bit 1 the loaded default routes, bit 0 routes cleared by a lookup reset
  int lane_floor [2] = '{0, 0};
  int lane_cap [2] = '{255, 255};
  logic [MAX_VERSIONS-1:0] dropped = '0;

  function automatic int live_version(int version);
    int result = version;
    if (result >= version_count)
      result = version_count - 1;
    while (result > 0 && dropped[result])
      result--;
    return result;
  endfunction

  function automatic logic [15:0] allowed_versions(int lane);
    int low = live_version(retired_version > lane_floor[lane] ? retired_version : lane_floor[lane]);
    int high = live_version(committed_version < lane_cap[lane] ? committed_version : lane_cap[lane]);
    logic [15:0] mask = '0;
    for (int version = low; version <= high; version++)
      if (!dropped[version])
        mask[version] = 1'b1;
    if (mask == '0)
      fail($sformatf("bench: no version allowed in lane %0d (%0d to %0d)", lane, low, high));
    return mask;
  endfunction

  // KEY PORT
  task automatic drive_lane(int lane, int edge_number);
    bit valid = lane_valid(lane, edge_number);
    logic [127:0] address = {$urandom, $urandom, $urandom, $urandom};
    logic [3:0] network = 4'($urandom);
    logic [11:0] tag = 12'($urandom);
    pending_t entry;
    if (valid) begin
      int key = choose_key(lane);
      address = key_file[1 + key][127:0];
      network = key_file[1 + key][131:128];
      tag = tag_next[lane];
      tag_next[lane] = tag_next[lane] + 12'd1;
      if (edge_number >= accept_from && !lookup_in_reset) begin
        entry.edge_number = edge_number;
        entry.key = 16'(key);
        entry.tag = tag;
        entry.allowed = allowed_versions(lane);
        entry.defaults = 2'(default_state);
        entry.optional = 1'b0;
        entry.moved = move_request[lane];
        if (lane == 0)
          outstanding0.push_back(entry);
        else
          outstanding1.push_back(entry);
        taken_count[lane]++;
      end
    end else if (edge_number >= accept_from && !lookup_in_reset) begin
      slot_times.push_back(next_edge_ns);
    end
    if (valid)
      move_request[lane] = 1'b0;
    idle_request[lane] = 1'b0;
    if (lane == 0) begin
      key0_valid = valid;
      key0_addr = address;
      key0_net = network;
      key0_tag = tag;
    end else begin
      key1_valid = valid;
      key1_addr = address;
      key1_net = network;
      key1_tag = tag;
    end
  endtask

  // RESULT PORT
  int latency_min = 1 << 30;
  int latency_max = 0;
  int result_count = 0;
  int window_results = 0;
  int window_first = -1;
  int window_last = -1;
  bit window_open = 1'b0;
  int flag_total [2][2];          // lane, corrected or uncorrectable, since the last clear
  logic [34:0] last_fields [2];
  bit zero_until_result [2] = '{1'b0, 1'b0};
  bit checks_on = 1'b0;
  int version_seen [2][MAX_VERSIONS];
  int masked_seen [2] = '{0, 0};  // per lane, results whose record met an uncorrectable word below a match
  int moved_seen [2] = '{0, 0};   // of which the lane swap had moved the key
  int bounded_commits = 0;
  int double_pulses = 0;
  int status_checked = 0;

  // Feasible pairs of (lane 0 version, lane 1 version) given every result so far.
  bit feasible [MAX_VERSIONS][MAX_VERSIONS];

  function automatic void order_reset();
    for (int a = 0; a < MAX_VERSIONS; a++)
      for (int b = 0; b < MAX_VERSIONS; b++)
        feasible[a][b] = 1'b1;
  endfunction

  // Versions that a reset dropped never reach the table, so the lanes may stand on either side
  // of them and still be one entry apart.
  function automatic int live_between(int a, int b);
    int count = 0;
    for (int version = (a < b ? a : b) + 1; version <= (a < b ? b : a); version++)
      count += int'(!dropped[version]);
    return count;
  endfunction

  function automatic void order_step(logic [15:0] mask0, logic [15:0] mask1, int edge_number);
    bit reach [MAX_VERSIONS][MAX_VERSIONS];
    bit any = 1'b0;
    for (int a = 0; a < MAX_VERSIONS; a++)
      for (int b = 0; b < MAX_VERSIONS; b++)
        reach[a][b] = feasible[a][b] | (a > 0 && reach[a-1][b]) | (b > 0 && reach[a][b-1]);
    for (int a = 0; a < MAX_VERSIONS; a++)
      for (int b = 0; b < MAX_VERSIONS; b++) begin
        bit ok = reach[a][b] && mask0[a] && mask1[b] && live_between(a, b) <= 1;
        if (a != b && default_version[a > b ? a : b])
          ok = 1'b0;
        feasible[a][b] = ok;
        any |= ok;
      end
    if (!any)
      fail($sformatf("results of keys at edge %0d break the write order (lane 0 fits %b, lane 1 fits %b)",
                     edge_number, mask0, mask1));
  endfunction

  // A lookup reset sets every default route to next hop 0 until software writes them again.
  function automatic bit fits(logic [23:0] model, logic [22:0] seen, logic [1:0] defaults);
    if (defaults[1] && model[22:0] == seen)
      return 1'b1;
    if (defaults[0])
      return model[20] || model[23] ? model[22:0] == seen : seen == {model[22:20], 20'd0};
    return 1'b0;
  endfunction

  function automatic logic [34:0] result_fields(int lane);
    if (lane == 0)
      return {res0_tag, res0_next_hop, res0_hit, res0_corrected, res0_uncorrectable};
    return {res1_tag, res1_next_hop, res1_hit, res1_corrected, res1_uncorrectable};
  endfunction

  function automatic logic [15:0] check_lane(int lane, int edge_number, output int key_edge);
    bit valid = lane == 0 ? res0_valid : res1_valid;
    logic [34:0] now = result_fields(lane);
    pending_t head;
    bit have = 1'b0;
    logic [15:0] match = '1;
    key_edge = -1;

    if ($isunknown({valid, now}))
      fail($sformatf("result port %0d is unknown", lane));

    // Entries cut off by a lookup reset
    while ((lane == 0 ? outstanding0.size() : outstanding1.size()) > 0) begin
      head = lane == 0 ? outstanding0[0] : outstanding1[0];
      if (!(head.optional && (edge_number > reset_cut || (!valid && head.edge_number + LATENCY <= edge_number))))
        break;
      if (lane == 0)
        void'(outstanding0.pop_front());
      else
        void'(outstanding1.pop_front());
    end
    if ((lane == 0 ? outstanding0.size() : outstanding1.size()) > 0) begin
      head = lane == 0 ? outstanding0[0] : outstanding1[0];
      have = 1'b1;
    end

    if (valid) begin
      logic [22:0] seen = {now[0], now[1], now[2], now[22:3]};
      if (!have) begin
        fail($sformatf("result port %0d: unexpected result with tag %03h at edge %0d", lane, now[34:23], edge_number));
      end else begin
        int latency = edge_number - int'(head.edge_number);
        if (lane == 0)
          void'(outstanding0.pop_front());
        else
          void'(outstanding1.pop_front());
        key_edge = int'(head.edge_number);
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        if (latency != LATENCY)
          fail($sformatf("result port %0d: latency %0d for the key sampled at edge %0d", lane, latency, head.edge_number));
        if (now[34:23] != head.tag)
          fail($sformatf("result port %0d: tag %03h, expected %03h (key at edge %0d)", lane, now[34:23], head.tag, head.edge_number));
        match = '0;
        for (int version = 0; version < version_count; version++)
          if (head.allowed[version] && fits(expected(int'(head.key), version), seen, head.defaults))
            match[version] = 1'b1;
        if (match == '0) begin
          string options = "";
          for (int version = 0; version < version_count; version++)
            if (head.allowed[version])
              options = {options, $sformatf(" v%0d:%06h", version, expected(int'(head.key), version)[22:0])};
          fail($sformatf("result port %0d: key %0d (edge %0d, tag %03h) gave %06h (unc,corr,hit,hop), allowed%s",
                         lane, head.key, head.edge_number, head.tag, seen, options));
          match = '1;
        end
        result_count++;
        for (int version = 0; version < MAX_VERSIONS; version++)
          if (match[version]) begin
            version_seen[lane][version]++;
            if (masked_case(expected(int'(head.key), version))) begin
              masked_seen[lane]++;
              moved_seen[lane] += int'(head.moved);
            end
            break;
          end
        if (window_open) begin
          window_results++;
          if (window_first < 0)
            window_first = edge_number;
          window_last = edge_number;
        end
        flag_total[lane][0] += int'(now[1]);
        flag_total[lane][1] += int'(now[0]);
      end
      zero_until_result[lane] = 1'b0;
    end else begin
      if (have && !head.optional && int'(head.edge_number) + LATENCY < edge_number)
        fail($sformatf("result port %0d: no result for the key sampled at edge %0d (tag %03h)",
                       lane, head.edge_number, head.tag));
      if (zero_until_result[lane] && now != '0)
        fail($sformatf("result port %0d: fields %h are not zero after a lookup reset", lane, now));
      else if (!zero_until_result[lane] && now != last_fields[lane] && !(edge_number <= reset_cut + 1 && edge_number > reset_cut - 3))
        fail($sformatf("result port %0d: fields changed from %h to %h while valid is low", lane, last_fields[lane], now));
    end
    last_fields[lane] = now;
    return match;
  endfunction

  always @(negedge lookup_clk) begin : key_port_step
    int edge_number;
    int edge0;
    int edge1;
    logic [15:0] mask0;
    logic [15:0] mask1;
    edge_number = cycle + 1;
    next_edge_ns = $realtime + period_ns / 2.0;
    if (checks_on) begin
      if (edge_number == reset_cut + 2) begin
        zero_until_result[0] = 1'b1;
        zero_until_result[1] = 1'b1;
      end
      mask0 = check_lane(0, edge_number, edge0);
      mask1 = check_lane(1, edge_number, edge1);
      if (edge0 >= 0 && edge1 >= 0 && edge0 != edge1)
        fail($sformatf("lanes returned keys of edges %0d and %0d together", edge0, edge1));
      if (edge0 >= 0 || edge1 >= 0)
        order_step(edge0 >= 0 ? mask0 : '1, edge1 >= 0 ? mask1 : '1, edge0 >= 0 ? edge0 : edge1);
      if (scan_out !== 10'd0)
        fail($sformatf("scan_out is %h in functional mode", scan_out));
    end
    drive_lane(0, edge_number);
    drive_lane(1, edge_number);
    scan_in = 10'($urandom);
  end

  // DROPPED KEYS
  // Keys offered from the first edge of a lookup reset to the edge before the first key taken
  // after it. A result that carries one of their tags names the edge of its key.
  int dropped_from = 1 << 30;
  int dropped_to = 1 << 30;
  int offered_edge [2][4096];

  always @(posedge lookup_clk) begin
    if (key0_valid)
      offered_edge[0][key0_tag] = cycle + 1;
    if (key1_valid)
      offered_edge[1][key1_tag] = cycle + 1;
  end

  always @(negedge lookup_clk) begin : dropped_key_check
    bit valid;
    int key_edge;
    for (int lane = 0; lane < 2; lane++) begin
      valid = lane == 0 ? res0_valid : res1_valid;
      key_edge = offered_edge[lane][lane == 0 ? res0_tag : res1_tag];
      if (valid === 1'b1 && key_edge >= dropped_from && key_edge < dropped_to)
        fail($sformatf("result port %0d: tag %03h is that of the key sampled at edge %0d after the last lookup reset pulse, where keys before edge 12 are dropped",
                       lane, lane == 0 ? res0_tag : res1_tag, key_edge - (dropped_to - 12)));
    end
  end

  // Test sequences act a quarter period after an edge, clear of the key port's own step.
  task automatic lookup_sync();
    @(posedge lookup_clk);
    #(period_ns / 4.0);
  endtask

  task automatic lookup_cycles(int count);
    repeat (count) lookup_sync();
  endtask

  task automatic fabric_sync();
    @(posedge fabric_clk);
    #(FABRIC_HALF_NS / 2.0);
  endtask

  task automatic set_traffic(int busy0, int busy1, int period0 = 0, int phase0 = 0, int period1 = 0, int phase1 = 0);
    busy_percent[0] = busy0;
    busy_percent[1] = busy1;
    idle_period[0] = period0;
    idle_phase[0] = phase0;
    idle_period[1] = period1;
    idle_phase[1] = phase1;
  endtask

  task automatic drain_lookups();
    set_traffic(0, 0);
    lookup_cycles(LATENCY + 12);
    if (outstanding0.size() != 0 || outstanding1.size() != 0)
      fail($sformatf("%0d and %0d keys still without a result", outstanding0.size(), outstanding1.size()));
  endtask

  // Pin sampled low from the next edge for the given number of edges.
  task automatic pulse_lookup_reset(int cycles);
    lookup_sync();
    lookup_rst_n = 1'b0;
    lookup_in_reset = 1'b1;
    reset_commit_count = committed_count;
    default_state = 1;
    accept_from = 1 << 30;
    reset_cut = cycle + 1 + 3;
    lookup_release_ns = 1.0e12;
    foreach (outstanding0[index])
      outstanding0[index].optional = 1'b1;
    foreach (outstanding1[index])
      outstanding1[index].optional = 1'b1;
    repeat (cycles) lookup_sync();
    lookup_rst_n = 1'b1;
    lookup_in_reset = 1'b0;
    accept_from = cycle + 1 + 12;
    lookup_release_ns = $realtime + 0.75 * period_ns;
    order_reset();
    counters_cleared();
  endtask

  // AHB MASTER
  typedef struct packed {
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [1:0] expect_resp;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [7:0] version;
    logic [3:0] other_waits;
    logic after_release;
    logic [31:0] id;
  } request_t;

  localparam int RING = 4096;
  request_t requests [$];
  int next_id = 0;
  bit done [RING];
  logic [31:0] done_rdata [RING];
  logic done_resp [RING];
  int done_waits [RING];
  real done_ns [RING];
  int done_version [RING];
  bit commit_id [RING];

  request_t address_phase;
  bit address_valid = 1'b0;
  bit address_accepted = 1'b0;
  request_t data_phase;
  bit data_valid = 1'b0;
  int data_waits = 0;
  int data_version = 0;
  int data_count = 0;
  int other_waits_left = 0;
  bit error_first = 1'b0;
  bit bus_checks = 1'b0;
  int fabric_edge = 0;
  int fabric_low_edges = 0;
  int default_commit_count = 1 << 30;

  function automatic int issue(logic write, logic [11:0] addr, logic [31:0] wdata,
                                int expect_resp = OKAY, logic [31:0] expect_data = '0,
                                logic [31:0] expect_mask = '0, logic [2:0] size = 3'd2,
                                logic [1:0] trans = 2'b10, logic sel = 1'b1, int version = 255,
                                int other_waits = 0, bit after_release = 1'b0);
    request_t request;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.expect_resp = 2'(expect_resp);
    request.expect_data = expect_data;
    request.expect_mask = expect_mask;
    request.version = 8'(version);
    request.other_waits = 4'(other_waits);
    request.after_release = after_release;
    request.id = next_id;
    done[next_id % RING] = 1'b0;
    commit_id[next_id % RING] = write && trans[1] && sel && (addr == COMMIT || addr == DEFAULT);
    next_id++;
    requests.push_back(request);
    return int'(request.id);
  endfunction

  function automatic void complete(request_t request, logic resp, logic [31:0] rdata, int waits);
    int slot = int'(request.id) % RING;
    done[slot] = 1'b1;
    done_resp[slot] = resp;
    done_rdata[slot] = rdata;
    done_waits[slot] = waits;
    done_ns[slot] = $realtime + AHB_SETUP_NS;
    done_version[slot] = data_version;
    if (request.expect_resp == 2'(OKAY) && resp)
      fail($sformatf("AHB %s of %03h ended with ERROR", request.write ? "write" : "read", request.addr));
    if (request.expect_resp == 2'(ERROR) && !resp)
      fail($sformatf("AHB %s of %03h (size %0d) ended without ERROR", request.write ? "write" : "read",
                     request.addr, request.size));
    if (!request.write && !resp && ((rdata ^ request.expect_data) & request.expect_mask) != 0)
      fail($sformatf("AHB read of %03h gave %08h, expected %08h under mask %08h",
                     request.addr, rdata, request.expect_data, request.expect_mask));
    // A STATUS read with READY set and PENDING clear retires every commit accepted before it,
    // once a commit has been accepted since the last reset.
    if (!request.write && !resp && request.addr == STATUS && request.sel && rdata[1] && !rdata[2]) begin
      if (data_count > reset_commit_count)
        retired_version = data_version > retired_version ? data_version : retired_version;
      if (data_count >= default_commit_count && default_state == 3)
        default_state = 2;
    end
  endfunction

  // One step a little before every fabric edge: the address phase and write data for that edge are
  // driven, and the slave outputs that the edge samples are read.
  initial begin
    @(posedge fabric_clk);
    forever begin
      @(negedge fabric_clk);
      #(FABRIC_HALF_NS - AHB_SETUP_NS);
      fabric_step();
    end
  end

  task automatic fabric_step();
    real edge_ns = $realtime + AHB_SETUP_NS;
    bit ready;
    bit taken;

    // Address phase accepted at the previous edge enters its data phase
    if (address_accepted) begin
      data_phase = address_phase;
      data_valid = address_phase.trans[1];
      data_waits = 0;
      data_version = committed_version;
      data_count = committed_count;
      if (address_phase.trans[1] && address_phase.sel && address_phase.version != 8'hFF) begin
        committed_version = int'(address_phase.version);
        committed_count++;
      end
      if (address_phase.trans[1] && !address_phase.sel) begin
        other_phase = 1'b1;
        other_waits_left = int'(address_phase.other_waits);
        ahb_wdata = 32'hDEAD_BEEF;
      end else begin
        ahb_wdata = address_phase.wdata;
      end
      if (!address_phase.trans[1])
        ahb_wdata = $urandom;
      address_valid = 1'b0;
    end
    if (other_phase)
      other_ready = other_waits_left == 0;

    // New address phase, or IDLE
    if (!address_valid && requests.size() > 0
        && (!requests[0].after_release || edge_ns > lookup_release_ns)) begin
      address_phase = requests.pop_front();
      address_valid = 1'b1;
    end
    if (address_valid) begin
      ahb_sel = address_phase.sel;
      ahb_trans = address_phase.trans;
      ahb_addr = address_phase.addr;
      ahb_write = address_phase.write;
      ahb_size = address_phase.size;
    end else begin
      ahb_sel = 1'($urandom);
      ahb_trans = 2'b00;
      ahb_addr = 12'($urandom);
      ahb_write = 1'($urandom);
      ahb_size = 3'($urandom);
    end

    // Outputs sampled at this edge
    ready = other_phase ? other_ready : ahb_readyout;
    fabric_low_edges = fabric_rst_n ? 0 : fabric_low_edges + 1;
    if (fabric_low_edges > 4 && !(ahb_readyout && !ahb_resp && ahb_rdata == 0))
      fail($sformatf("AHB outputs readyout %b resp %b rdata %08h during a fabric reset",
                     ahb_readyout, ahb_resp, ahb_rdata));
    if (bus_checks) begin
      if ($isunknown({ahb_readyout, ahb_resp, ahb_rdata}))
        fail("AHB outputs are unknown");
      if (!data_valid || !data_phase.sel) begin
        if (!ahb_readyout || ahb_resp || ahb_rdata != 0)
          fail($sformatf("AHB outputs readyout %b resp %b rdata %08h outside a data phase",
                         ahb_readyout, ahb_resp, ahb_rdata));
      end else begin
        if (ahb_rdata != 0 && (data_phase.write || !ahb_readyout || ahb_resp))
          fail($sformatf("ahb_rdata %08h outside the last cycle of an OKAY read", ahb_rdata));
        if (error_first && !(ahb_resp && ahb_readyout))
          fail("ERROR response is not two cycles long");
        if (!error_first && ahb_resp && ahb_readyout)
          fail("ERROR response has no first cycle");
      end
    end
    error_first = data_valid && data_phase.sel && ahb_resp && !ahb_readyout;
    if (data_valid && ready) begin
      if (data_phase.sel)
        complete(data_phase, ahb_resp, ahb_rdata, data_waits);
      else
        complete(data_phase, 1'b0, 32'd0, data_waits);
      data_valid = 1'b0;
      other_phase = 1'b0;
    end else if (data_valid) begin
      data_waits++;
      if (other_phase)
        other_waits_left--;
    end
    taken = address_valid && ready;
    if (taken && !address_phase.trans[1])
      complete(address_phase, 1'b0, 32'd0, 0);
    address_accepted = taken;
    if (!address_valid)
      address_accepted = 1'b0;
    fabric_edge++;
  endtask

  task automatic wait_done(int id, int limit_edges = 4000);
    int start = fabric_edge;
    while (!done[id % RING]) begin
      @(posedge fabric_clk);
      if (fabric_edge - start > limit_edges) begin
        fail($sformatf("AHB transfer %0d did not end", id));
        return;
      end
    end
  endtask

  task automatic bus_idle();
    while (requests.size() > 0 || address_valid || data_valid)
      @(posedge fabric_clk);
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] value, output logic resp,
                               input int expect_resp = OKAY);
    int id = issue(1'b0, addr, '0, expect_resp);
    wait_done(id);
    value = done_rdata[id % RING];
    resp = done_resp[id % RING];
  endtask

  function automatic void write_register(logic [11:0] addr, logic [31:0] value, int expect_resp = OKAY);
    void'(issue(1'b1, addr, value, expect_resp));
  endfunction

  task automatic read_status(output logic [31:0] value);
    logic resp;
    read_register(STATUS, value, resp);
    if (value[31:4] != 0)
      fail($sformatf("STATUS unused bits read %08h", value));
  endtask

  task automatic expect_status(logic [3:0] value, logic [3:0] mask, string where);
    logic [31:0] status;
    read_status(status);
    if (((status[3:0] ^ value) & mask) != 0)
      fail($sformatf("STATUS %01h, expected %01h under mask %01h %s", status[3:0], value, mask, where));
  endtask

  task automatic wait_status(int bit_index, logic level, int polls, string what);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(status);
      if (status[bit_index] == level)
        return;
    end
    fail($sformatf("%s: STATUS stayed %01h", what, status[3:0]));
  endtask

  task automatic wait_ready();
    wait_status(1, 1'b1, 200, "waiting for READY");
  endtask

  task automatic wait_retired(int polls = 2000);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(status);
      if (status[1] && !status[2])
        return;
    end
    fail($sformatf("writes did not retire: STATUS stayed %01h", status[3:0]));
  endtask

  // COUNTERS
  int returned_total [2][2];

  task automatic read_counters(bit final_read);
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] value;
      logic resp;
      read_register(lane == 0 ? COUNT0 : COUNT1, value, resp);
      if (resp)
        continue;
      returned_total[lane][0] += int'(value[15:0]);
      returned_total[lane][1] += int'(value[31:16]);
      for (int kind = 0; kind < 2; kind++) begin
        if (returned_total[lane][kind] > flag_total[lane][kind])
          fail($sformatf("COUNT%0d %s count %0d is above the %0d results seen", lane,
                         kind == 0 ? "corrected" : "uncorrectable", returned_total[lane][kind], flag_total[lane][kind]));
        if (final_read && returned_total[lane][kind] != flag_total[lane][kind])
          fail($sformatf("COUNT%0d %s count %0d after all reads, expected %0d", lane,
                         kind == 0 ? "corrected" : "uncorrectable", returned_total[lane][kind], flag_total[lane][kind]));
      end
    end
  endtask

  function automatic void counters_cleared();
    for (int lane = 0; lane < 2; lane++)
      for (int kind = 0; kind < 2; kind++) begin
        returned_total[lane][kind] = 0;
        flag_total[lane][kind] = 0;
      end
  endfunction

  // TABLE WRITES
  logic [31:0] staged [4] = '{32'd0, 32'd0, 32'd0, 32'd0};   // NODE_LO, NODE_HI, NODE_ADDR, INJECT

  function automatic void stage_entry(logic [103:0] entry);
    logic [15:0] inject = entry[91:76];
    if (32'(inject) != staged[3]) begin
      staged[3] = 32'(inject);
      write_register(INJECT, staged[3]);
    end
    if (entry[103:100] == 4'h1)
      return;
    if (entry[31:0] != staged[0]) begin
      staged[0] = entry[31:0];
      write_register(NODE_LO, staged[0]);
    end
    if (32'(entry[55:32]) != staged[1]) begin
      staged[1] = 32'(entry[55:32]);
      write_register(NODE_HI, staged[1]);
    end
    if ({11'd0, entry[72:68], 6'd0, entry[65:56]} != staged[2]) begin
      staged[2] = {11'd0, entry[72:68], 6'd0, entry[65:56]};
      write_register(NODE_ADDR, staged[2]);
    end
  endfunction

  function automatic int queue_write(logic [103:0] entry, int version = 255, int expect_resp = OKAY,
                                     bit after_release = 1'b0);
    stage_entry(entry);
    if (entry[103:100] == 4'h1)
      return issue(1'b1, DEFAULT, {4'h0, entry[59:56], 4'h0, entry[19:0]}, expect_resp, '0, '0, 3'd2, 2'b10,
                   1'b1, version, 0, after_release);
    return issue(1'b1, COMMIT, $urandom, expect_resp, '0, '0, 3'd2, 2'b10, 1'b1, version, 0, after_release);
  endfunction

  task automatic load_table();
    for (int index = 1; index <= load_count; index++)
      void'(queue_write(load_file[index]));
    if (staged[3] != 0) begin
      staged[3] = 0;
      write_register(INJECT, 0);
    end
    bus_idle();
    wait_retired();
  endtask

  // Default routes again after a lookup reset, counted as update commits with no new version.
  task automatic rewrite_defaults();
    default_state = 3;
    for (int index = 1; index <= load_count; index++)
      if (load_file[index][103:100] == 4'h1)
        void'(queue_write(load_file[index], committed_version));
    default_commit_count = committed_count + 16;
    bus_idle();
    wait_retired();
    if (default_state != 2)
      fail("default routes were not seen to retire");
  endtask

  // After a short reset READY can still read 1 for a few cycles before it falls.
  task automatic wait_reset_ended();
    wait_status(1, 1'b0, 40, "READY did not fall after a lookup reset");
    wait_ready();
  endtask

  function automatic int queue_update(int index, int expect_resp = OKAY);
    return queue_write(update_file[index], int'(update_file[index][99:92]), expect_resp);
  endfunction

  task automatic pulse_fabric_reset(int cycles);
    fabric_sync();
    fabric_rst_n = 1'b0;
    reset_commit_count = committed_count;
    staged = '{32'd0, 32'd0, 32'd0, 32'd0};
    repeat (cycles) fabric_sync();
    fabric_rst_n = 1'b1;
  endtask

  // WAIT BOUND
  function automatic int slots_between(real from_ns, real to_ns);
    int count = 0;
    for (int index = slot_times.size() - 1; index >= 0; index--) begin
      if (slot_times[index] <= from_ns)
        break;
      if (slot_times[index] < to_ns)
        count++;
    end
    return count;
  endfunction

  // Consecutive commits that waited on a full FIFO each end one retire later, and a retire may
  // use at most two empty slots after the previous one.
  function automatic void check_wait_bound(int first_id, int last_id);
    real previous = -1.0;
    for (int id = first_id; id <= last_id; id++) begin
      int slot = id % RING;
      if (!done[slot] || done_waits[slot] == 0 || !commit_id[slot])
        continue;
      if (previous >= 0.0) begin
        int slots = slots_between(previous, done_ns[slot] - SYNC_MARGIN_NS);
        if (slots > 2)
          fail($sformatf("an entry took %0d empty slots to retire (commit %0d)", slots, id));
        bounded_commits++;
      end
      previous = done_ns[slot];
    end
  endfunction


  // RESETS AND START
  task automatic start();
    order_reset();
    counters_cleared();
    last_fields[0] = '0;
    last_fields[1] = '0;
    foreach (version_seen[lane, version])
      version_seen[lane][version] = 0;
    repeat (16) fabric_sync();
    fabric_rst_n = 1'b1;
    repeat (3) fabric_sync();
    bus_checks = 1'b1;
    repeat (6) lookup_sync();
    lookup_rst_n = 1'b1;
    lookup_in_reset = 1'b0;
    accept_from = cycle + 1 + 12;
    lookup_release_ns = $realtime + 0.75 * period_ns;
    reset_cut = cycle + 1;
    zero_until_result[0] = 1'b1;
    zero_until_result[1] = 1'b1;
    checks_on = 1'b1;
    wait_ready();
    expect_status(4'b0011, 4'b1111, "after reset");
    write_register(STATUS, 32'h1);
    expect_status(4'b0010, 4'b1111, "after clearing REWRITE");
  endtask

  task automatic finish_run();
    drain_lookups();

    // Nothing in flight, so that every gated clock stands still
    lookup_cycles(LATENCY);
    bus_idle();
    read_counters(1'b1);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (result_count == 0)
      fail("no result was checked");
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency ran from %0d to %0d cycles", latency_min, latency_max));
    $display("checked %0d results, %0d and %0d keys taken", result_count, taken_count[0], taken_count[1]);
    if (version_count > 1)
      for (int lane = 0; lane < 2; lane++) begin
        string counts = "";
        for (int version = 0; version < version_count; version++)
          counts = {counts, $sformatf(" %0d", version_seen[lane][version])};
        $display("lane %0d results by the oldest table version they fit:%s", lane, counts);
      end
    if (bounded_commits > 0)
      $display("%0d commits checked against the wait bound", bounded_commits);
    if (double_pulses > 0)
      $display("%0d pairs of close reset pulses, %0d STATUS reads checked around them", double_pulses, status_checked);
    if (masked_seen[0] + masked_seen[1] > 0)
      $display("results that met an uncorrectable word below a match: %0d and %0d in lanes 0 and 1, of which %0d and %0d were moved by the lane swap",
               masked_seen[0], masked_seen[1], moved_seen[0], moved_seen[1]);
    if (error_count == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  `include "kamsack_lpm_tests.svh"

  initial begin
    real limit_ns = 60000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("expect=%s", expect_folder));
    if (expect_folder.len() > 0 && expect_folder[expect_folder.len() - 1] != "/")
      expect_folder = {expect_folder, "/"};
    if (test_name == "saturation" || test_name == "lookup_reset")
      limit_ns = 120000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail("watchdog expired");
        $finish;
      end
    join_none
    run_test();
  end

endmodule
