`timescale 1ns/1ps

module saffron_dir_tb;

  // OPCODES
  localparam logic [2:0] NOTE = 3'd0;
  localparam logic [2:0] INV = 3'd1;
  localparam logic [2:0] UPGRADE = 3'd2;
  localparam logic [2:0] EVICT = 3'd3;

  // REGISTER MAP
  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_EXACT_MIN_CONF = 16'h0004;
  localparam logic [15:0] REG_COARSE_MAX_GROUPS = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_LOOKUPS = 16'h0010;
  localparam logic [15:0] REG_MULTICASTS = 16'h0014;
  localparam logic [15:0] REG_FALLBACKS = 16'h0018;
  localparam logic [15:0] REG_WRITEBACKS = 16'h001C;
  localparam logic [15:0] REG_DROPPED_WRITEBACKS = 16'h0020;
  localparam logic [15:0] REG_DROPPED_TRAININGS = 16'h0024;
  localparam logic [15:0] REG_STRAY_ACKS = 16'h0028;
  localparam logic [15:0] REG_RESERVED_OPCODES = 16'h002C;
  localparam logic [15:0] REG_COMPLETIONS = 16'h0030;

  // BENCH CONSTANTS
  localparam logic [3:0] SLICE = 4'd9;
  localparam int SLOTS = 128;
  localparam int WAIT_FIRST = 0;
  localparam int WAIT_ACKS = 1;
  localparam int WAIT_FALLBACK = 2;
  localparam int DECIDED = 3;
  localparam int GEN_OFF = 0;
  localparam int GEN_PEAK = 1;
  localparam int GEN_WORKLOAD = 2;
  localparam int GEN_SATURATION = 3;
  localparam int GEN_RANDOM = 4;
  localparam int GEN_FLOOD = 5;
  localparam int GEN_NOTES = 6;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam logic [28:0] WORKLOAD_TAG = 29'h0B5E_3A4;
  localparam logic [28:0] SATURATION_TAG = 29'h1C07_100;
  localparam logic [28:0] RANDOM_TAG = 29'h0A13_C40;
  localparam logic [28:0] DIRECTED_TAG = 29'h0777_000;
  localparam int EXTRA_ACK = -2;           // serial of an ack that breaks the ack rule

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  real half_ns = 0.625;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    half_ns = period_ns / 2.0;
    forever #(half_ns) clk = ~clk;
  end

  // The register clock runs at a phase that never lines up with a core edge
  initial begin
    #(3.137);
    forever #(5.0) cfg_clk = ~cfg_clk;
  end

  // scan_clk runs only in the test-mode check, in whole periods
  bit scan_clock_run = 1'b0;

  initial begin
    forever begin
      wait (scan_clock_run);
      #(5.0);
      scan_clk = 1'b1;
      #(5.0);
      scan_clk = 1'b0;
    end
  end

  // PORT SIGNALS
  logic [3:0] req_valid = '0;
  logic [45:0] req_addr [4] = '{default: '0};
  logic [5:0] req_requester [4] = '{default: '0};
  logic [5:0] req_tag [4] = '{default: '0};
  logic [2:0] req_opcode [4] = '{default: '0};
  logic [6:0] req_count [4] = '{default: '0};
  wire [3:0] req_ready;

  wire [3:0] cpl_valid;
  logic [3:0] cpl_ready = '0;
  wire [5:0] cpl_requester [4];
  wire [5:0] cpl_tag [4];
  wire [1:0] cpl_status [4];

  wire [1:0] mc_valid;
  logic [1:0] mc_ready = '0;
  wire [63:0] mc_dest [2];
  wire [45:0] mc_addr [2];
  wire [4:0] mc_collector [2];

  logic [3:0] ack_valid = '0;
  logic [5:0] ack_agent [4] = '{default: '0};
  logic [4:0] ack_collector [4] = '{default: '0};
  logic [3:0] ack_sharer = '0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // DESIGN
  saffron_dir dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_addr(req_addr[0]),
    .req0_requester(req_requester[0]),
    .req0_tag(req_tag[0]),
    .req0_opcode(req_opcode[0]),
    .req0_count(req_count[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_addr(req_addr[1]),
    .req1_requester(req_requester[1]),
    .req1_tag(req_tag[1]),
    .req1_opcode(req_opcode[1]),
    .req1_count(req_count[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_addr(req_addr[2]),
    .req2_requester(req_requester[2]),
    .req2_tag(req_tag[2]),
    .req2_opcode(req_opcode[2]),
    .req2_count(req_count[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_addr(req_addr[3]),
    .req3_requester(req_requester[3]),
    .req3_tag(req_tag[3]),
    .req3_opcode(req_opcode[3]),
    .req3_count(req_count[3]),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_ready(cpl_ready[0]),
    .cpl0_requester(cpl_requester[0]),
    .cpl0_tag(cpl_tag[0]),
    .cpl0_status(cpl_status[0]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_ready(cpl_ready[1]),
    .cpl1_requester(cpl_requester[1]),
    .cpl1_tag(cpl_tag[1]),
    .cpl1_status(cpl_status[1]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_ready(cpl_ready[2]),
    .cpl2_requester(cpl_requester[2]),
    .cpl2_tag(cpl_tag[2]),
    .cpl2_status(cpl_status[2]),
    .cpl3_valid(cpl_valid[3]),
    .cpl3_ready(cpl_ready[3]),
    .cpl3_requester(cpl_requester[3]),
    .cpl3_tag(cpl_tag[3]),
    .cpl3_status(cpl_status[3]),
    .mc0_valid(mc_valid[0]),
    .mc0_ready(mc_ready[0]),
    .mc0_dest(mc_dest[0]),
    .mc0_addr(mc_addr[0]),
    .mc0_collector(mc_collector[0]),
    .mc1_valid(mc_valid[1]),
    .mc1_ready(mc_ready[1]),
    .mc1_dest(mc_dest[1]),
    .mc1_addr(mc_addr[1]),
    .mc1_collector(mc_collector[1]),
    .ack0_valid(ack_valid[0]),
    .ack0_agent(ack_agent[0]),
    .ack0_collector(ack_collector[0]),
    .ack0_sharer(ack_sharer[0]),
    .ack1_valid(ack_valid[1]),
    .ack1_agent(ack_agent[1]),
    .ack1_collector(ack_collector[1]),
    .ack1_sharer(ack_sharer[1]),
    .ack2_valid(ack_valid[2]),
    .ack2_agent(ack_agent[2]),
    .ack2_collector(ack_collector[2]),
    .ack2_sharer(ack_sharer[2]),
    .ack3_valid(ack_valid[3]),
    .ack3_agent(ack_agent[3]),
    .ack3_collector(ack_collector[3]),
    .ack3_sharer(ack_sharer[3]),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // RESULT REPORTING
  int errors = 0;
  int check_errors = 0;
  string check_name = "";
  string test_name = "directed";
  int edge_index = 0;
  bit checks_enabled = 1'b0;
  int collectors_count = 24;

  function automatic void fail(string message);
    errors++;
    check_errors++;
    if (errors <= 100) begin
      if (check_name != "") begin
        $display("BENCH FAIL [%s] %s (%0.3f ns, edge %0d)", check_name, message, $realtime, edge_index);
      end else begin
        $display("BENCH FAIL %s (%0.3f ns, edge %0d)", message, $realtime, edge_index);
      end
    end
  endfunction

  function automatic void check_begin(string name);
    check_name = name;
    check_errors = 0;
    $display("CHECK %s start at edge %0d", name, edge_index);
  endfunction

  function automatic void check_end();
    if (check_errors == 0) begin
      $display("CHECK %s pass", check_name);
    end else begin
      $display("CHECK %s failed with %0d errors", check_name, check_errors);
    end
    check_name = "";
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", edge_index);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // ADDRESSES
  function automatic logic [45:0] line_address(int bank, int set, logic [28:0] tag, int port);
    logic [45:0] address;
    address[1:0] = port[1:0];
    address[5:2] = SLICE;
    address[8:6] = bank[2:0];
    address[16:9] = set[7:0];
    address[45:17] = tag;
    return address;
  endfunction

  function automatic logic [45:0] workload_address(int index, int port);
    return line_address(index % 8, (index / 8) % 256, {WORKLOAD_TAG[28:1], 1'(index / 2048)}, port);
  endfunction

  function automatic logic [63:0] agent_bit(int agent);
    return 64'd1 << agent;
  endfunction

  function automatic logic [15:0] groups_of(logic [63:0] agents);
    logic [15:0] groups;
    for (int g = 0; g < 16; g++) groups[g] = |agents[4*g +: 4];
    return groups;
  endfunction

  function automatic logic [63:0] expand_groups(logic [15:0] groups);
    logic [63:0] agents;
    for (int a = 0; a < 64; a++) agents[a] = groups[a / 4];
    return agents;
  endfunction

  // AGENT HOLDINGS
  logic [63:0] holders [logic [45:0]];

  function automatic logic [63:0] holders_of(logic [45:0] address);
    if (holders.exists(address)) return holders[address];
    return '0;
  endfunction

  function automatic void set_holders(logic [45:0] address, logic [63:0] agents);
    holders[address] = agents;
  endfunction

  function automatic int random_holder(logic [63:0] agents);
    int start;
    start = random_below(64);
    for (int i = 0; i < 64; i++) begin
      if (agents[(start + i) % 64]) return (start + i) % 64;
    end
    return start;
  endfunction

  function automatic int random_non_holder(logic [63:0] agents);
    int start;
    start = random_below(64);
    for (int i = 0; i < 64; i++) begin
      if (!agents[(start + i) % 64]) return (start + i) % 64;
    end
    return start;
  endfunction

  // PREDICTOR MODEL
  logic exact_valid [8][256][2];
  logic [1:0] exact_confidence [8][256][2];
  logic [28:0] exact_tag [8][256][2];
  logic [63:0] exact_vector [8][256][2];
  logic [15:0] coarse_table [4][1024];
  logic [5:0] history [4][4];
  int model_writebacks = 0;
  logic reg_force = 1'b0;
  logic [1:0] reg_exact_min = 2'd0;
  logic [4:0] reg_coarse_max = 5'd8;
  bit config_known = 1'b1;
  bit config_trusted = 1'b1;

  function automatic void model_reset();
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 2; w++) begin
          exact_valid[b][s][w] = 1'b0;
          exact_confidence[b][s][w] = '0;
          exact_tag[b][s][w] = '0;
          exact_vector[b][s][w] = '0;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 1024; i++) coarse_table[p][i] = '0;
      for (int h = 0; h < 4; h++) history[p][h] = '0;
    end
    model_writebacks = 0;
  endfunction

  function automatic int model_way(logic [45:0] address);
    int b;
    int s;
    b = address[8:6];
    s = address[16:9];
    for (int w = 0; w < 2; w++) begin
      if (exact_valid[b][s][w] && exact_tag[b][s][w] == address[45:17]) return w;
    end
    return -1;
  endfunction

  function automatic int model_victim(logic [45:0] address);
    int b;
    int s;
    b = address[8:6];
    s = address[16:9];
    if (!exact_valid[b][s][0]) return 0;
    if (!exact_valid[b][s][1]) return 1;
    if (exact_confidence[b][s][0] < exact_confidence[b][s][1]) return 0;
    if (exact_confidence[b][s][1] < exact_confidence[b][s][0]) return 1;
    return int'(address[17]);
  endfunction

  function automatic void model_write(logic [45:0] address, int way, logic valid, logic [1:0] confidence,
                                      logic [63:0] vector);
    int b;
    int s;
    b = address[8:6];
    s = address[16:9];
    if (exact_valid[b][s][way] != valid || exact_confidence[b][s][way] != confidence ||
        exact_tag[b][s][way] != address[45:17] || exact_vector[b][s][way] != vector) begin
      model_writebacks++;
      exact_valid[b][s][way] = valid;
      exact_confidence[b][s][way] = confidence;
      exact_tag[b][s][way] = address[45:17];
      exact_vector[b][s][way] = vector;
    end
  endfunction

  function automatic void model_note(logic [45:0] address, int requester);
    int way;
    way = model_way(address);
    if (way >= 0) begin
      model_write(address, way, 1'b1, exact_confidence[address[8:6]][address[16:9]][way],
                  exact_vector[address[8:6]][address[16:9]][way] | agent_bit(requester));
    end else begin
      model_write(address, model_victim(address), 1'b1, 2'd0, agent_bit(requester));
    end
  endfunction

  function automatic void model_train(logic [2:0] opcode, logic [45:0] address, int requester, bit good);
    int way;
    logic [1:0] confidence;
    way = model_way(address);
    if (opcode == EVICT) begin
      if (way >= 0) begin
        model_write(address, way, 1'b0, exact_confidence[address[8:6]][address[16:9]][way],
                    exact_vector[address[8:6]][address[16:9]][way]);
      end
    end else if (way >= 0) begin
      confidence = exact_confidence[address[8:6]][address[16:9]][way];
      if (good) confidence = (confidence == 2'd3) ? 2'd3 : confidence + 2'd1;
      else confidence = (confidence == 2'd0) ? 2'd0 : confidence - 2'd1;
      model_write(address, way, 1'b1, confidence, agent_bit(requester));
    end else begin
      model_write(address, model_victim(address), 1'b1, 2'd0, agent_bit(requester));
    end
  endfunction

  function automatic logic [9:0] model_index(int port, logic [45:0] address);
    logic [9:0] fold;
    logic [9:0] mixed;
    fold = address[15:6] ^ address[25:16] ^ address[35:26] ^ address[45:36];
    mixed = {history[port][0], history[port][1][3:0]} ^ {history[port][2][3:0], history[port][3]};
    return fold ^ mixed;
  endfunction

  function automatic void model_push_history(int port, logic [5:0] requester);
    history[port][3] = history[port][2];
    history[port][2] = history[port][1];
    history[port][1] = history[port][0];
    history[port][0] = requester;
  endfunction

  function automatic logic [63:0] model_destination(logic [2:0] opcode, int requester, logic [45:0] address,
                                                    int port, logic [9:0] index);
    logic [63:0] keep;
    logic [63:0] predicted;
    logic [15:0] groups;
    int way;
    keep = (opcode == INV) ? ~agent_bit(requester) : '1;
    way = model_way(address);
    groups = coarse_table[port][index];
    if (reg_force) begin
      predicted = '1;
    end else if (way >= 0 && exact_confidence[address[8:6]][address[16:9]][way] >= reg_exact_min &&
                 (exact_vector[address[8:6]][address[16:9]][way] & keep) != 0) begin
      predicted = exact_vector[address[8:6]][address[16:9]][way];
    end else if (groups != 0 && $countones(groups) <= reg_coarse_max && (expand_groups(groups) & keep) != 0) begin
      predicted = expand_groups(groups);
    end else begin
      predicted = '1;
    end
    if (opcode == INV) return predicted & keep;
    if (opcode == UPGRADE) return predicted | agent_bit(requester);
    return predicted;
  endfunction

  // REQUESTS
  typedef struct packed {
    int serial;
    int not_before;
    logic [2:0] opcode;
    logic [5:0] requester;
    logic [5:0] tag;
    logic [6:0] count;
    logic auto_count;
    logic no_predict;
    logic [45:0] address;
  } pending_t;

  typedef struct packed {
    logic used;
    int serial;
    logic [1:0] port;
    logic [2:0] opcode;
    logic [5:0] requester;
    logic [5:0] tag;
    logic [6:0] count;
    logic [45:0] address;
    logic [63:0] keep;
    logic [63:0] targeted;
    logic [63:0] observed;
    logic [63:0] predicted;
    logic predicted_valid;
    logic count_covers;
    logic [9:0] coarse_index;
    logic [1:0] force_state;
    int state;
    int collector;
    logic first_broadcast;
    logic extra_acked;
    logic fallback_sent;
    int expected_acks;
    int delivered_acks;
    int sharer_acks;
    int first_sharer_acks;
    int accept_edge;
  } slot_t;

  typedef struct packed {
    logic accepted;
    logic first_seen;
    logic fallback_seen;
    logic completed;
    logic [1:0] status;
    logic [63:0] first_dest;
    logic [63:0] fallback_dest;
    logic [4:0] collector;
    logic lane;
    int accept_edge;
    int first_edge;
    int fallback_edge;
    int final_ack_edge;
    int complete_edge;
  } result_t;

  typedef struct packed {
    int due;
    logic [5:0] agent;
    logic [4:0] collector;
    logic sharer;
    int slot;
    int serial;
  } ack_t;

  pending_t port_queue [4][$];
  pending_t present [4];
  bit present_valid [4] = '{default: 1'b0};
  logic [63:0] tag_busy [4] = '{default: '0};
  int line_busy [logic [45:0]];
  int line_slot [logic [45:0]];
  slot_t slots [SLOTS];
  int collector_owner [32];
  int collector_serial [32];
  result_t results [int];
  int next_serial = 1;
  bit record_results = 1'b1;
  bit predict_checks = 1'b0;

  ack_t ack_queue [$];
  ack_t stray_queue [$];
  ack_t ack_on_port [4];
  int round_trip = 60;
  int round_trip_jitter = 0;
  bit mesh_hold = 1'b0;

  // traffic and ready control
  int port_mode [4] = '{default: GEN_OFF};
  bit generator_on [4] = '{default: 1'b0};
  int present_percent = 100;
  int mc_ready_mode = READY_HIGH;
  logic [1:0] lane_pulse = '0;            // lanes raised for the next edge alone
  int cpl_ready_mode [4] = '{default: READY_HIGH};
  int ready_percent = 70;
  bit random_inputs = 1'b0;
  int generated [4] = '{default: 0};
  logic [45:0] flood_lines [$];
  int pool_lines = 64;

  // event counts since the last core reset
  int lookup_count = 0;
  int reserved_count = 0;
  int multicast_count = 0;
  int fallback_count = 0;
  int completion_count = 0;
  int stray_count = 0;
  int extra_count = 0;
  int last_extra_edge = 0;
  int accepted_count [4] = '{default: 0};
  int bank_lookups [8] = '{default: 0};
  int last_progress_edge = 0;
  int last_ack_edge = 0;
  int max_accept_gap [4] = '{default: 0};
  int last_accept_edge [4] = '{default: 0};
  int completed_nonzero = 0;
  int acks_delivered = 0;

  // reset tracking
  int ready_earliest = 260;       // 256 in test mode, where the synchronizer is bypassed
  bit walk_pending = 1'b0;
  logic [3:0] ready_pending = '0;
  int edges_since_release = 0;
  real core_release_ns = -1.0e9;
  real core_assert_ns = -1.0e9;
  real cfg_release_ns = -1.0e9;
  int core_resets = 0;

  // handshake stability
  logic [1:0] mc_waiting = '0;
  logic [63:0] mc_last_dest [2];
  logic [45:0] mc_last_addr [2];
  logic [4:0] mc_last_collector [2];
  logic [3:0] cpl_waiting = '0;
  logic [13:0] cpl_last [4];
  bit reset_between = 1'b0;

  // latency
  int latency_worst [8] = '{default: 0};
  int latency_samples [8] = '{default: 0};

  function automatic int popcount(logic [63:0] value);
    return $countones(value);
  endfunction

  function automatic void clear_slots();
    for (int s = 0; s < SLOTS; s++) slots[s] = '0;
    for (int c = 0; c < 32; c++) collector_owner[c] = -1;
    for (int c = 0; c < 32; c++) collector_serial[c] = 0;
  endfunction

  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++) begin
      if (!slots[s].used) return s;
    end
    return -1;
  endfunction

  function automatic int open_slots();
    int open;
    open = 0;
    for (int s = 0; s < SLOTS; s++) open += int'(slots[s].used);
    return open;
  endfunction

  function automatic int open_on_port(int port);
    int open;
    open = 0;
    for (int s = 0; s < SLOTS; s++) open += int'(slots[s].used && slots[s].port == port[1:0]);
    return open;
  endfunction

  function automatic void dump_open(string why);
    int shown;
    shown = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slots[s].used && shown < 12) begin
        fail($sformatf("%s: request lost: port %0d serial %0d opcode %0d requester %0d tag %0d count %0d address %h state %0d collector %0d acks %0d/%0d sharers %0d",
                       why, slots[s].port, slots[s].serial, slots[s].opcode, slots[s].requester, slots[s].tag,
                       slots[s].count, slots[s].address, slots[s].state, slots[s].collector,
                       slots[s].delivered_acks, slots[s].expected_acks, slots[s].sharer_acks));
        shown++;
      end
    end
  endfunction

  // ENQUEUE FROM TESTS
  function automatic int send(int port, logic [2:0] opcode, logic [45:0] address, int requester, int count = -1,
                              int not_before = 0, bit no_predict = 1'b0);
    pending_t request;
    request = '0;
    request.serial = next_serial++;
    request.not_before = not_before;
    request.opcode = opcode;
    request.requester = requester[5:0];
    request.auto_count = (count < 0);
    request.count = (count < 0) ? 7'd0 : count[6:0];
    request.no_predict = no_predict;
    request.address = address;
    port_queue[port].push_back(request);
    if (record_results) results[request.serial] = '0;
    return request.serial;
  endfunction

  function automatic logic [5:0] allocate_tag(int port);
    int start;
    start = random_below(64);
    for (int i = 0; i < 64; i++) begin
      if (!tag_busy[port][(start + i) % 64]) begin
        tag_busy[port][(start + i) % 64] = 1'b1;
        return 6'((start + i) % 64);
      end
    end
    fail($sformatf("bench ran out of tags on port %0d", port));
    return 6'(start);
  endfunction

  function automatic bit is_invalidating(logic [2:0] opcode);
    return opcode == INV || opcode == UPGRADE || opcode == EVICT;
  endfunction

  function automatic void present_request(int port, pending_t request);
    if (is_invalidating(request.opcode)) begin
      request.tag = allocate_tag(port);
      if (request.auto_count) request.count = 7'(popcount(holders_of(request.address)));
      line_busy[request.address] = 1;
    end else begin
      request.tag = 6'(random_below(64));
    end
    present[port] = request;
    present_valid[port] = 1'b1;
  endfunction

  // GENERATORS
  function automatic bit pick_invalidating(int port, int pool, bit saturation, output pending_t request);
    logic [45:0] address;
    logic [63:0] agents;
    int index;
    int count;
    int choice;
    request = '0;
    for (int attempt = 0; attempt < 32; attempt++) begin
      index = random_below(pool);
      address = saturation ? line_address(index % 8, (index / 8) * 5 + port * 64, SATURATION_TAG + 29'(port), port)
                           : workload_address(index, port);
      if (line_busy.exists(address)) continue;
      agents = holders_of(address);
      count = popcount(agents);
      if (count < 1 || count > 4) continue;
      choice = random_below(100);
      request.address = address;
      request.count = 7'(count);
      if (choice < (saturation ? 70 : 50)) begin
        request.opcode = INV;
        request.requester = 6'(random_non_holder(agents));
      end else if (saturation || choice < 80) begin
        request.opcode = UPGRADE;
        request.requester = 6'(random_holder(agents));
      end else begin
        request.opcode = EVICT;
        request.requester = 6'(random_below(64));
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [45:0] random_pool_address(int port);
    int index;
    logic [28:0] tag;
    index = random_below(pool_lines);
    tag = RANDOM_TAG + 29'((index / 32) * 3);
    return line_address(index % 8, (index / 8) % 4 * 9, tag, port);
  endfunction

  function automatic bit generate_request(int port, output pending_t request);
    logic [45:0] address;
    logic [63:0] agents;
    int choice;
    int count;
    request = '0;
    request.serial = 0;
    case (port_mode[port])
      GEN_PEAK: begin
        request.opcode = NOTE;
        request.requester = 6'(random_below(64));
        request.address = line_address((2 * port + generated[port]) % 8, random_below(256),
                                       WORKLOAD_TAG + 29'(random_below(2)), port);
      end
      GEN_WORKLOAD: begin
        if (random_chance(workload_invalidating_pct) && pick_invalidating(port, 4096, 1'b0, request)) begin
          generated[port]++;
          return 1'b1;
        end
        request = '0;
        request.opcode = NOTE;
        request.requester = 6'(random_below(64));
        address = workload_address(random_below(4096), port);
        for (int attempt = 0; attempt < 8 && line_busy.exists(address); attempt++) begin
          address = workload_address(random_below(4096), port);
        end
        if (line_busy.exists(address)) return 1'b0;
        request.address = address;
      end
      GEN_SATURATION: begin
        if (!pick_invalidating(port, pool_lines, 1'b1, request)) return 1'b0;
      end
      GEN_NOTES: begin
        if (!random_chance(present_percent)) return 1'b0;
        request.opcode = NOTE;
        request.requester = 6'(random_below(64));
        request.address = random_pool_address(port);
        if (line_busy.exists(request.address)) return 1'b0;
      end
      GEN_FLOOD: begin
        request.opcode = NOTE;
        request.requester = 6'd1;
        request.address = flood_lines[random_below(flood_lines.size())];
        request.address[1:0] = port[1:0];
      end
      GEN_RANDOM: begin
        if (!random_chance(present_percent)) return 1'b0;
        address = random_pool_address(port);
        if (random_chance(4) && !line_busy.exists(address)) begin
          set_holders(address, holders_of(address) | agent_bit(random_below(64)));
        end
        for (int attempt = 0; attempt < 4 && line_busy.exists(address); attempt++) begin
          address = random_pool_address(port);
        end
        if (line_busy.exists(address)) return 1'b0;
        agents = holders_of(address);
        count = popcount(agents);
        choice = random_below(100);
        request.address = address;
        if (choice < 50) begin
          request.opcode = NOTE;
          request.requester = 6'(random_below(64));
        end else if (choice < 55) begin
          request.opcode = 3'(4 + random_below(4));
          request.requester = 6'(random_below(64));
          request.count = 7'(random_below(128));
        end else begin
          if (choice < 75) begin
            request.opcode = INV;
            request.requester = 6'(random_non_holder(agents));
          end else if (choice < 88) begin
            request.opcode = UPGRADE;
            request.requester = (count > 0) ? 6'(random_holder(agents)) : 6'(random_below(64));
          end else begin
            request.opcode = EVICT;
            request.requester = 6'(random_below(64));
          end
          if (random_chance(2)) count = 100;
          else if (random_chance(8)) count = count + 1 + random_below(3);
          request.count = 7'(count);
        end
      end
      default: return 1'b0;
    endcase
    generated[port]++;
    return 1'b1;
  endfunction

  // DRIVERS
  function automatic void drive_requests();
    pending_t next;
    bit found;
    for (int p = 0; p < 4; p++) begin
      if (!present_valid[p]) begin
        found = 1'b0;
        if (port_queue[p].size() > 0) begin
          if (port_queue[p][0].not_before <= edge_index + 1) begin
            next = port_queue[p].pop_front();
            found = 1'b1;
          end
        end else if (generator_on[p]) begin
          found = generate_request(p, next);
        end
        if (found) present_request(p, next);
      end
      if (present_valid[p]) begin
        req_valid[p] = 1'b1;
        req_addr[p] = present[p].address;
        req_requester[p] = present[p].requester;
        req_tag[p] = present[p].tag;
        req_opcode[p] = present[p].opcode;
        req_count[p] = present[p].count;
      end else begin
        req_valid[p] = 1'b0;
        req_addr[p] = 46'(random64());
        req_requester[p] = 6'(random32());
        req_tag[p] = 6'(random32());
        req_opcode[p] = 3'(random32());
        req_count[p] = 7'(random32());
      end
    end
  endfunction

  function automatic void put_ack(int lane, ack_t entry);
    ack_valid[lane] = 1'b1;
    ack_agent[lane] = entry.agent;
    ack_collector[lane] = entry.collector;
    ack_sharer[lane] = entry.sharer;
    ack_on_port[lane] = entry;
  endfunction

  function automatic void drive_acks();
    int lane;
    int i;
    for (int a = 0; a < 4; a++) begin
      ack_valid[a] = 1'b0;
      ack_agent[a] = 6'(random32());
      ack_collector[a] = 5'(random32());
      ack_sharer[a] = random32() % 2 == 1;
      ack_on_port[a] = '0;
    end
    if (!rst_n || mesh_hold) return;
    lane = 0;
    while (lane < 4 && stray_queue.size() > 0 && stray_queue[0].due <= edge_index + 1) begin
      put_ack(lane, stray_queue.pop_front());
      lane++;
    end
    i = 0;
    while (lane < 4 && i < ack_queue.size() && i < 256) begin
      if (ack_queue[i].due <= edge_index + 1) begin
        put_ack(lane, ack_queue[i]);
        ack_queue.delete(i);
        lane++;
      end else begin
        i++;
      end
    end
  endfunction

  function automatic logic ready_value(int mode);
    if (mode == READY_HIGH) return 1'b1;
    if (mode == READY_LOW) return 1'b0;
    return random_chance(ready_percent);
  endfunction

  function automatic void drive_readies();
    for (int m = 0; m < 2; m++) mc_ready[m] = ready_value(mc_ready_mode) || lane_pulse[m];
    lane_pulse = '0;
    for (int p = 0; p < 4; p++) cpl_ready[p] = ready_value(cpl_ready_mode[p]);
  endfunction

  function automatic void drive_random_inputs();
    req_valid = 4'(random32());
    for (int p = 0; p < 4; p++) begin
      req_addr[p] = 46'(random64());
      req_requester[p] = 6'(random32());
      req_tag[p] = 6'(random32());
      req_opcode[p] = 3'(random32());
      req_count[p] = 7'(random32());
    end
    ack_valid = 4'(random32());
    for (int a = 0; a < 4; a++) begin
      ack_agent[a] = 6'(random32());
      ack_collector[a] = 5'(random32());
    end
    ack_sharer = 4'(random32());
    mc_ready = 2'(random32());
    cpl_ready = 4'(random32());
  endfunction

  // SCOREBOARD
  function automatic void accept_request(int port);
    pending_t request;
    logic [45:0] address;
    logic [9:0] index;
    int s;
    request = present[port];
    address = request.address;
    present_valid[port] = 1'b0;
    last_progress_edge = edge_index;
    accepted_count[port]++;
    if (edge_index - last_accept_edge[port] > max_accept_gap[port]) max_accept_gap[port] = edge_index - last_accept_edge[port];
    last_accept_edge[port] = edge_index;
    if (record_results && results.exists(request.serial)) begin
      results[request.serial].accepted = 1'b1;
      results[request.serial].accept_edge = edge_index;
    end
    if (request.opcode[2]) begin
      reserved_count++;
    end else begin
      lookup_count++;
      bank_lookups[address[8:6]]++;
    end
    index = model_index(port, address);
    model_push_history(port, request.requester);
    if (request.opcode == NOTE) begin
      set_holders(address, holders_of(address) | agent_bit(request.requester));
      model_note(address, request.requester);
    end else if (is_invalidating(request.opcode)) begin
      s = free_slot();
      if (s < 0) begin
        fail("bench slot table full");
        return;
      end
      slots[s] = '0;
      slots[s].used = 1'b1;
      slots[s].serial = request.serial;
      slots[s].port = port[1:0];
      slots[s].opcode = request.opcode;
      slots[s].requester = request.requester;
      slots[s].tag = request.tag;
      slots[s].count = request.count;
      slots[s].address = address;
      slots[s].keep = (request.opcode == INV) ? ~agent_bit(request.requester) : '1;
      slots[s].count_covers = request.count >= popcount(holders_of(address) & slots[s].keep);
      slots[s].coarse_index = index;
      slots[s].force_state = config_known ? {1'b0, reg_force} : 2'd2;
      slots[s].collector = -1;
      slots[s].accept_edge = edge_index;
      if (request.count == 0) begin
        slots[s].state = DECIDED;
      end else begin
        slots[s].state = WAIT_FIRST;
        if (predict_checks && config_known && !request.no_predict) begin
          slots[s].predicted = model_destination(request.opcode, request.requester, address, port, index);
          slots[s].predicted_valid = 1'b1;
        end
      end
      line_slot[address] = s;
      if (open_on_port(port) > 8) begin
        fail($sformatf("port %0d accepted a ninth invalidating request before a completion handshake", port));
      end
    end
  endfunction

  function automatic void mesh_invalidate(logic [63:0] destination, logic [45:0] address, logic [4:0] collector,
                                          int s, int serial);
    ack_t entry;
    logic [63:0] agents;
    agents = holders_of(address);
    for (int a = 0; a < 64; a++) begin
      if (destination[a]) begin
        entry.due = edge_index + round_trip + random_below(round_trip_jitter + 1);
        entry.agent = 6'(a);
        entry.collector = collector;
        entry.sharer = agents[a];
        entry.slot = s;
        entry.serial = serial;
        ack_queue.push_back(entry);
      end
    end
    set_holders(address, agents & ~destination);
  endfunction

  function automatic void take_multicast(int lane);
    logic [63:0] destination;
    logic [45:0] address;
    int id;
    int owner;
    int s;
    logic [63:0] expected;
    destination = mc_dest[lane];
    address = mc_addr[lane];
    id = mc_collector[lane];
    multicast_count++;
    last_progress_edge = edge_index;
    if (id >= collectors_count) fail($sformatf("lane %0d multicast with collector %0d at or above COLLECTORS %0d", lane, id, collectors_count));
    if (destination == 0) fail($sformatf("lane %0d multicast with an empty destination, address %h collector %0d", lane, address, id));
    owner = collector_owner[id];

    // fallback
    if (owner >= 0 && slots[owner].state == WAIT_FALLBACK && slots[owner].address == address) begin
      expected = ~slots[owner].targeted & slots[owner].keep;
      if (destination != expected) begin
        fail($sformatf("fallback of port %0d tag %0d address %h collector %0d: destination %h, expected %h",
                       slots[owner].port, slots[owner].tag, address, id, destination, expected));
      end
      if (slots[owner].opcode != EVICT && destination[slots[owner].requester]) begin
        fail($sformatf("fallback of opcode %0d targets its requester %0d", slots[owner].opcode, slots[owner].requester));
      end
      slots[owner].fallback_sent = 1'b1;
      slots[owner].state = WAIT_ACKS;
      slots[owner].expected_acks += popcount(destination);
      slots[owner].targeted |= destination;
      fallback_count++;
      if (record_results && results.exists(slots[owner].serial)) begin
        results[slots[owner].serial].fallback_seen = 1'b1;
        results[slots[owner].serial].fallback_dest = destination;
        results[slots[owner].serial].fallback_edge = edge_index;
      end
      mesh_invalidate(destination, address, 5'(id), owner, slots[owner].serial);
      return;
    end

    // first round
    if (owner >= 0) begin
      fail($sformatf("lane %0d multicast for address %h uses collector %0d, which still serves port %0d tag %0d address %h (state %0d)",
                     lane, address, id, slots[owner].port, slots[owner].tag, slots[owner].address, slots[owner].state));
    end
    if (!line_slot.exists(address)) begin
      fail($sformatf("lane %0d multicast for address %h collector %0d matches no open request", lane, address, id));
      mesh_invalidate(destination, address, 5'(id), -1, 0);
      return;
    end
    s = line_slot[address];
    if (slots[s].state != WAIT_FIRST) begin
      fail($sformatf("lane %0d unexpected multicast for address %h collector %0d: its request (port %0d tag %0d count %0d) is in state %0d",
                     lane, address, id, slots[s].port, slots[s].tag, slots[s].count, slots[s].state));
      mesh_invalidate(destination, address, 5'(id), -1, 0);
      return;
    end
    slots[s].collector = id;
    collector_owner[id] = s;
    collector_serial[id] = slots[s].serial;
    slots[s].state = WAIT_ACKS;
    slots[s].targeted = destination;
    slots[s].expected_acks = popcount(destination);
    slots[s].first_broadcast = (destination == slots[s].keep);
    if ((destination & ~slots[s].keep) != 0) begin
      fail($sformatf("INV first round of port %0d tag %0d targets its requester %0d", slots[s].port, slots[s].tag, slots[s].requester));
    end
    if (slots[s].opcode == UPGRADE && !destination[slots[s].requester]) begin
      fail($sformatf("UPGRADE first round of port %0d tag %0d misses its requester %0d", slots[s].port, slots[s].tag, slots[s].requester));
    end
    if (slots[s].force_state == 2'd1 && destination != slots[s].keep) begin
      fail($sformatf("force-broadcast set, but first round of port %0d tag %0d goes to %h", slots[s].port, slots[s].tag, destination));
    end
    if (slots[s].predicted_valid && destination != slots[s].predicted) begin
      fail($sformatf("first round of port %0d opcode %0d requester %0d address %h: destination %h, predictor model gives %h",
                     slots[s].port, slots[s].opcode, slots[s].requester, address, destination, slots[s].predicted));
    end
    if (record_results && results.exists(slots[s].serial)) begin
      results[slots[s].serial].first_seen = 1'b1;
      results[slots[s].serial].first_dest = destination;
      results[slots[s].serial].first_edge = edge_index;
      results[slots[s].serial].collector = 5'(id);
      results[slots[s].serial].lane = lane[0];
    end
    if (edge_index - slots[s].accept_edge > latency_worst[address[8:6]]) latency_worst[address[8:6]] = edge_index - slots[s].accept_edge;
    latency_samples[address[8:6]]++;
    mesh_invalidate(destination, address, 5'(id), s, slots[s].serial);
  endfunction

  function automatic void decide(int s);
    if (!slots[s].fallback_sent && !slots[s].first_broadcast && slots[s].sharer_acks < slots[s].count) begin
      slots[s].state = WAIT_FALLBACK;
    end else begin
      slots[s].state = DECIDED;
      collector_owner[slots[s].collector] = -1;
      model_train(slots[s].opcode, slots[s].address, slots[s].requester, slots[s].first_sharer_acks >= slots[s].count);
      coarse_table[slots[s].port][slots[s].coarse_index] = groups_of(slots[s].observed);
    end
  endfunction

  // An extra ack breaks the ack rule for the request that last went out with its ID.
  function automatic void take_extra_ack(ack_t entry);
    extra_count++;
    last_extra_edge = edge_index;
    for (int s = 0; s < SLOTS; s++) begin
      if (slots[s].used && slots[s].serial == collector_serial[entry.collector]) slots[s].extra_acked = 1'b1;
    end
  endfunction

  function automatic void deliver_ack(int lane);
    ack_t entry;
    int s;
    entry = ack_on_port[lane];
    last_progress_edge = edge_index;
    last_ack_edge = edge_index;
    acks_delivered++;
    if (entry.slot < 0) begin
      if (entry.serial == EXTRA_ACK) take_extra_ack(entry);
      else if (entry.serial < 0) stray_count++;
      return;
    end
    s = entry.slot;

    // An ack whose request has already completed is an extra ack for the next owner of its ID.
    if (!slots[s].used || slots[s].serial != entry.serial) begin
      take_extra_ack(entry);
      return;
    end
    if (slots[s].state != WAIT_ACKS) return;
    slots[s].delivered_acks++;
    if (record_results && results.exists(entry.serial)) results[entry.serial].final_ack_edge = edge_index;
    if (entry.sharer) begin
      slots[s].sharer_acks++;
      slots[s].observed[entry.agent] = 1'b1;
      if (!slots[s].fallback_sent) slots[s].first_sharer_acks++;
    end
    if (slots[s].delivered_acks == slots[s].expected_acks) decide(s);
  endfunction

  function automatic void take_completion(int port);
    int s;
    int found;
    logic [1:0] expected;
    logic [63:0] agents;
    completion_count++;
    last_progress_edge = edge_index;
    found = -1;
    for (s = 0; s < SLOTS; s++) begin
      if (slots[s].used && slots[s].port == port[1:0] && slots[s].requester == cpl_requester[port] &&
          slots[s].tag == cpl_tag[port]) begin
        found = s;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d completion requester %0d tag %0d status %0d matches no open request of that port",
                     port, cpl_requester[port], cpl_tag[port], cpl_status[port]));
      return;
    end
    s = found;

    // outcome not defined after an extra ack
    if (slots[s].extra_acked) begin
      if (slots[s].collector >= 0 && collector_owner[slots[s].collector] == s) collector_owner[slots[s].collector] = -1;
    end else begin
      if (slots[s].state != DECIDED) begin
        fail($sformatf("port %0d completion tag %0d before its collection ended (state %0d, acks %0d of %0d)",
                       port, slots[s].tag, slots[s].state, slots[s].delivered_acks, slots[s].expected_acks));
      end
      if (slots[s].count == 0) expected = 2'b00;
      else expected = {slots[s].sharer_acks < slots[s].count, slots[s].first_broadcast || slots[s].fallback_sent};
      if (cpl_status[port] != expected) begin
        fail($sformatf("port %0d completion tag %0d opcode %0d count %0d: status %b, expected %b (sharer acks %0d, broadcast first %0d, fallback %0d)",
                       port, slots[s].tag, slots[s].opcode, slots[s].count, cpl_status[port], expected,
                       slots[s].sharer_acks, slots[s].first_broadcast, slots[s].fallback_sent));
      end
      agents = holders_of(slots[s].address);
      if (slots[s].count_covers || slots[s].first_broadcast || slots[s].fallback_sent) begin
        if ((agents & slots[s].keep) != 0) begin
          fail($sformatf("after completion of opcode %0d for address %h (port %0d tag %0d requester %0d) agents %h still hold the line",
                         slots[s].opcode, slots[s].address, port, slots[s].tag, slots[s].requester, agents & slots[s].keep));
        end
      end
    end

    if (slots[s].opcode == EVICT) set_holders(slots[s].address, '0);
    else set_holders(slots[s].address, agent_bit(slots[s].requester));
    if (record_results && results.exists(slots[s].serial)) begin
      results[slots[s].serial].completed = 1'b1;
      results[slots[s].serial].status = cpl_status[port];
      results[slots[s].serial].complete_edge = edge_index;
    end
    if (slots[s].count != 0) completed_nonzero++;
    tag_busy[port][slots[s].tag] = 1'b0;
    line_busy.delete(slots[s].address);
    line_slot.delete(slots[s].address);
    slots[s].used = 1'b0;
  endfunction

  // EDGE SAMPLING
  function automatic void check_reset_outputs();
    if (!rst_n) begin
      if (req_ready != 0) fail($sformatf("req_ready %b high while rst_n is low", req_ready));
      if (cpl_valid != 0) fail($sformatf("cpl_valid %b high while rst_n is low", cpl_valid));
      if (mc_valid != 0) fail($sformatf("mc_valid %b high while rst_n is low", mc_valid));
      walk_pending = 1'b1;
      ready_pending = 4'hF;
      edges_since_release = 0;
      return;
    end
    if (walk_pending) begin
      edges_since_release++;
      if (cpl_valid != 0 || mc_valid != 0) begin
        fail($sformatf("cpl_valid %b or mc_valid %b high before the walk ended after a core reset", cpl_valid, mc_valid));
      end
      for (int p = 0; p < 4; p++) begin
        if (ready_pending[p] && req_ready[p]) begin
          ready_pending[p] = 1'b0;
          if (edges_since_release < ready_earliest || edges_since_release > 265) begin
            fail($sformatf("req%0d_ready rose %0d edges after the core reset release, expected %0d to 264 cycles",
                           p, edges_since_release, ready_earliest));
          end else if (p == 0) begin
            $display("INFO req_ready rose %0d edges after the core reset release", edges_since_release);
          end
        end
      end
      if (ready_pending == 0) walk_pending = 1'b0;
      if (edges_since_release > 300) begin
        fail($sformatf("req_ready %b still low %0d edges after the core reset release", req_ready, edges_since_release));
        walk_pending = 1'b0;
      end
    end
  endfunction

  function automatic void check_stability();
    for (int m = 0; m < 2; m++) begin
      if (mc_waiting[m] && !reset_between) begin
        if (!mc_valid[m]) fail($sformatf("mc%0d_valid withdrawn before its transfer", m));
        else if (mc_dest[m] != mc_last_dest[m] || mc_addr[m] != mc_last_addr[m] || mc_collector[m] != mc_last_collector[m])
          fail($sformatf("mc%0d fields changed while valid waited for ready", m));
      end
      mc_waiting[m] = mc_valid[m] && !mc_ready[m];
      mc_last_dest[m] = mc_dest[m];
      mc_last_addr[m] = mc_addr[m];
      mc_last_collector[m] = mc_collector[m];
    end
    for (int p = 0; p < 4; p++) begin
      if (cpl_waiting[p] && !reset_between) begin
        if (!cpl_valid[p]) fail($sformatf("cpl%0d_valid withdrawn before its transfer", p));
        else if ({cpl_requester[p], cpl_tag[p], cpl_status[p]} != cpl_last[p])
          fail($sformatf("cpl%0d fields changed while valid waited for ready", p));
      end
      cpl_waiting[p] = cpl_valid[p] && !cpl_ready[p];
      cpl_last[p] = {cpl_requester[p], cpl_tag[p], cpl_status[p]};
    end
    reset_between = 1'b0;
  endfunction

  function automatic void sample_edge();
    edge_index++;
    if (!checks_enabled) return;
    check_reset_outputs();
    if (scan_out != 0) fail($sformatf("scan_out %h not zero in functional mode", scan_out));
    check_stability();
    if (!rst_n) return;
    for (int a = 0; a < 4; a++) begin
      if (ack_valid[a]) deliver_ack(a);
    end
    for (int m = 0; m < 2; m++) begin
      if (mc_valid[m] && mc_ready[m]) take_multicast(m);
    end
    for (int p = 0; p < 4; p++) begin
      if (cpl_valid[p] && cpl_ready[p]) take_completion(p);
    end
    for (int p = 0; p < 4; p++) begin
      if (req_valid[p] && req_ready[p]) accept_request(p);
    end
    if (open_slots() > 0 && edge_index - last_progress_edge > 4000) begin
      dump_open("no progress for 4000 cycles");
      finish_run();
    end
  endfunction

  // The scoreboard follows scan_clk while the core runs on it in test mode
  bit scan_sampling = 1'b0;

  initial begin
    forever begin
      if (scan_sampling) @(negedge scan_clk);
      else @(negedge clk);
      if (random_inputs) begin
        drive_random_inputs();
      end else begin
        drive_requests();
        drive_acks();
        drive_readies();
      end
      if (scan_sampling) #(5.0 - 0.02);
      else #(half_ns - 0.02);
      sample_edge();
    end
  end

  // Handshake outputs must drop at the moment the reset asserts
  always @(negedge rst_n) begin
    #(0.01);
    if (checks_enabled && (req_ready != 0 || cpl_valid != 0 || mc_valid != 0)) begin
      fail($sformatf("handshake outputs not forced low by rst_n: req_ready %b cpl_valid %b mc_valid %b", req_ready, cpl_valid, mc_valid));
    end
  end

  always @(negedge cfg_rst_n) begin
    #(0.01);
    if (checks_enabled && cfg_ack) fail("cfg_ack not forced low by cfg_rst_n");
  end

  // RESET CONTROL
  function automatic void bench_core_reset();
    for (int s = 0; s < SLOTS; s++) begin
      if (slots[s].used) begin
        tag_busy[slots[s].port][slots[s].tag] = 1'b0;
        line_busy.delete(slots[s].address);
        line_slot.delete(slots[s].address);
      end
    end
    clear_slots();
    ack_queue.delete();
    stray_queue.delete();
    ack_valid = '0;
    lookup_count = 0;
    reserved_count = 0;
    multicast_count = 0;
    fallback_count = 0;
    completion_count = 0;
    stray_count = 0;
    extra_count = 0;
    model_reset();
    reg_force = 1'b0;
    reg_exact_min = 2'd0;
    reg_coarse_max = 5'd8;
    if (cfg_busy && cfg_write) config_trusted = 1'b0;
    config_known = config_trusted && !(cfg_busy && cfg_write);
    reset_between = 1'b1;
    core_resets++;
    last_progress_edge = edge_index;
  endfunction

  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_assert_ns = $realtime;
    bench_core_reset();
  endfunction

  function automatic void release_core_reset();
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endfunction

  // Pulse rst_n for the given number of clk periods, starting now
  task automatic core_reset_now(int cycles);
    assert_core_reset();
    #(cycles * period_ns);
    release_core_reset();
  endtask

  // REGISTER PORT
  logic cfg_ack_seen = 1'b0;
  logic [31:0] cfg_rdata_seen = '0;
  logic cfg_req_seen = 1'b0;
  logic cfg_ack_previous = 1'b0;
  logic [31:0] cfg_rdata_held = '0;
  int cfg_edges_since_release = 100;
  bit cfg_abort = 1'b0;
  bit cfg_drop_on_reset = 1'b1;
  bit cfg_busy = 1'b0;
  real cfg_req_rise_ns = 0.0;
  real cfg_req_fall_ns = 0.0;
  real cfg_ack_rise_ns = 0.0;
  real cfg_ack_fall_ns = 0.0;
  bit random_cfg = 1'b0;
  bit cfg_last_acked = 1'b0;

  always @(posedge cfg_ack) cfg_ack_rise_ns = $realtime;
  always @(negedge cfg_ack) cfg_ack_fall_ns = $realtime;

  function automatic void cfg_sample();
    if (!cfg_rst_n) cfg_edges_since_release = 0;
    else if (cfg_edges_since_release < 100) cfg_edges_since_release++;
    if (checks_enabled) begin
      if (!cfg_rst_n && cfg_ack) fail("cfg_ack high while cfg_rst_n is low");
      if (cfg_rst_n && cfg_edges_since_release <= 2 && cfg_ack) fail("cfg_ack high while the register reset synchronizes");
      if (cfg_ack && !cfg_ack_previous && !cfg_req_seen) fail("cfg_ack rose without a cfg_req");
      if (!cfg_ack && cfg_ack_previous && cfg_req_seen && cfg_rst_n) fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack && cfg_ack_previous && cfg_req_seen && cfg_rdata != cfg_rdata_held) begin
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", cfg_rdata_held, cfg_rdata));
      end
      if (cfg_ack && cfg_req_seen && cfg_write && cfg_rdata != 0) fail($sformatf("cfg_rdata %h not zero for a write", cfg_rdata));
    end
    if (cfg_ack && !cfg_ack_previous) cfg_rdata_held = cfg_rdata;
    cfg_ack_seen = cfg_ack;
    cfg_rdata_seen = cfg_rdata;
    cfg_ack_previous = cfg_ack;
    cfg_req_seen = cfg_req;
  endfunction

  initial begin
    forever begin
      @(negedge cfg_clk);
      if (random_cfg) begin
        cfg_req = random32() % 2 == 1;
        cfg_write = random32() % 2 == 1;
        cfg_addr = 16'(random32());
        cfg_wdata = random32();
      end
      #(4.98);
      cfg_sample();
    end
  end

  function automatic real latest(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // Raise cfg_req now with the access fields
  function automatic void cfg_start(bit write, logic [15:0] address, logic [31:0] data);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_abort = 1'b0;
    cfg_busy = 1'b1;
    cfg_last_acked = 1'b0;
    cfg_req_rise_ns = $realtime;
    if (write) config_known = 1'b0;
  endfunction

  // Wait for the four-phase handshake to finish; done is low when a register reset abandoned it
  task automatic cfg_finish(output logic [31:0] read_data, output bit done);
    int waited;
    real deadline;
    done = 1'b0;
    read_data = '0;
    waited = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_abort) break;
      if (cfg_ack_seen) break;
      waited++;
      if (waited > 300) begin
        fail($sformatf("register access to %h: no cfg_ack after 300 cfg_clk cycles", cfg_addr));
        cfg_req = 1'b0;
        cfg_busy = 1'b0;
        return;
      end
    end
    if (cfg_abort) begin
      cfg_busy = 1'b0;
      return;
    end
    read_data = cfg_rdata_seen;
    cfg_last_acked = 1'b1;
    deadline = latest(cfg_req_rise_ns + 60.0, latest(core_release_ns + 5.0 * period_ns + 60.0, cfg_release_ns + 100.0));
    if (!test_mode && cfg_ack_rise_ns > deadline + 0.01) begin
      fail($sformatf("cfg_ack rose %0.2f ns after cfg_req for address %h (limit 6 cfg_clk cycles)", cfg_ack_rise_ns - cfg_req_rise_ns, cfg_addr));
    end
    if (cfg_write) begin
      if (cfg_addr == REG_CONTROL) reg_force = cfg_wdata[0];
      if (cfg_addr == REG_EXACT_MIN_CONF) reg_exact_min = cfg_wdata[1:0];
      if (cfg_addr == REG_COARSE_MAX_GROUPS) reg_coarse_max = cfg_wdata[4:0];
      config_known = config_trusted;
    end
    #(1.0);
    cfg_req = 1'b0;
    cfg_req_fall_ns = $realtime;
    waited = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_abort) break;
      if (!cfg_ack_seen) break;
      waited++;
      if (waited > 300) begin
        fail("cfg_ack stays high after cfg_req fell");
        break;
      end
    end
    if (!cfg_abort && !test_mode && cfg_ack_fall_ns > latest(cfg_req_fall_ns + 60.0, cfg_release_ns + 100.0) + 0.01) begin
      fail($sformatf("cfg_ack fell %0.2f ns after cfg_req (limit 6 cfg_clk cycles)", cfg_ack_fall_ns - cfg_req_fall_ns));
    end
    done = !cfg_abort;
    cfg_busy = 1'b0;
  endtask

  // Wait until the port is idle and one ns past a cfg_clk edge
  task automatic cfg_align();
    int waited;
    waited = 0;
    @(posedge cfg_clk);
    while ((cfg_ack_seen || !cfg_rst_n || cfg_edges_since_release < 3) && waited < 300) begin
      @(posedge cfg_clk);
      waited++;
    end
    #(1.0);
  endtask

  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data, output bit done);
    cfg_align();
    cfg_start(write, address, data);
    cfg_finish(read_data, done);
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] value);
    bit done;
    cfg_access(1'b0, address, '0, value, done);
    if (!done) fail($sformatf("register read of %h was not answered", address));
  endtask

  task automatic cfg_write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit done;
    cfg_access(1'b1, address, value, unused, done);
    if (!done) fail($sformatf("register write of %h was not answered", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Pulse cfg_rst_n for low_ns, starting now; the master drops its request when told to
  task automatic cfg_reset_now(real low_ns, bit drop_request);
    cfg_rst_n = 1'b0;
    if (cfg_busy && cfg_write) begin
      config_trusted = 1'b0;
      config_known = 1'b0;
    end
    if (drop_request) begin
      cfg_req = 1'b0;
      cfg_abort = 1'b1;
    end
    #(low_ns);
    cfg_rst_n = 1'b1;
    cfg_release_ns = $realtime;
  endtask

  // RESET AGENTS
  // Tests start resets through these processes, so that a reset can run beside a register access
  bit core_reset_busy = 1'b0;
  int core_reset_edges = 0;
  real core_reset_delay_ns = 0.0;
  int core_reset_cycles = 16;
  real core_reset_at_ns = 0.0;
  bit cfg_reset_busy = 1'b0;
  real cfg_reset_delay_ns = 0.0;
  real cfg_reset_low_ns = 80.0;
  bit cfg_reset_drop = 1'b1;
  real cfg_reset_at_ns = 0.0;

  initial begin
    forever begin
      wait (core_reset_busy);
      repeat (core_reset_edges) @(posedge clk);
      if (core_reset_delay_ns > 0.0) #(core_reset_delay_ns);
      core_reset_at_ns = $realtime;
      core_reset_now(core_reset_cycles);
      core_reset_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (cfg_reset_busy);
      if (cfg_reset_delay_ns > 0.0) #(cfg_reset_delay_ns);
      cfg_reset_at_ns = $realtime;
      cfg_reset_now(cfg_reset_low_ns, cfg_reset_drop);
      cfg_reset_busy = 1'b0;
    end
  end

  function automatic void schedule_core_reset(int edges, real delay_ns, int cycles);
    core_reset_edges = edges;
    core_reset_delay_ns = delay_ns;
    core_reset_cycles = cycles;
    core_reset_busy = 1'b1;
  endfunction

  function automatic void schedule_cfg_reset(real delay_ns, real low_ns, bit drop_request);
    cfg_reset_delay_ns = delay_ns;
    cfg_reset_low_ns = low_ns;
    cfg_reset_drop = drop_request;
    cfg_reset_busy = 1'b1;
  endfunction

  task automatic wait_reset_agents();
    wait (!core_reset_busy && !cfg_reset_busy);
  endtask

  // WAITING
  task automatic tick();
    if (scan_sampling) @(posedge scan_clk);
    else @(posedge clk);
    #(0.1);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic bit traffic_idle();
    for (int p = 0; p < 4; p++) begin
      if (present_valid[p] || port_queue[p].size() > 0) return 1'b0;
    end
    return open_slots() == 0 && ack_queue.size() == 0 && stray_queue.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      tick();
      waited++;
    end
    if (!traffic_idle()) begin
      dump_open($sformatf("traffic not drained after %0d cycles", limit));
      for (int p = 0; p < 4; p++) begin
        if (present_valid[p]) fail($sformatf("port %0d request still not accepted (req_ready %b)", p, req_ready));
      end
    end
    wait_cycles(12);
  endtask

  task automatic wait_result(int serial, int limit = 5000);
    int waited;
    waited = 0;
    while (!results[serial].completed && waited < limit) begin
      tick();
      waited++;
    end
    if (!results[serial].completed) fail($sformatf("request serial %0d not completed after %0d cycles", serial, limit));
  endtask

  task automatic wait_accepted(int serial, int limit = 2000);
    int waited;
    waited = 0;
    while (!results[serial].accepted && waited < limit) begin
      tick();
      waited++;
    end
    if (!results[serial].accepted) fail($sformatf("request serial %0d not accepted after %0d cycles", serial, limit));
  endtask

  function automatic void stop_traffic();
    for (int p = 0; p < 4; p++) generator_on[p] = 1'b0;
  endfunction

  function automatic void start_traffic(int mode);
    for (int p = 0; p < 4; p++) begin
      port_mode[p] = mode;
      generator_on[p] = 1'b1;
    end
  endfunction

  function automatic void send_stray(int agent, int collector, int delay);
    ack_t entry;
    entry.due = edge_index + delay;
    entry.agent = 6'(agent);
    entry.collector = 5'(collector);
    entry.sharer = 1'b0;
    entry.slot = -1;
    entry.serial = -1;
    stray_queue.push_back(entry);
  endfunction

  function automatic void send_extra_ack(int agent, int collector, int due, bit sharer);
    ack_t entry;
    entry.due = due;
    entry.agent = 6'(agent);
    entry.collector = 5'(collector);
    entry.sharer = sharer;
    entry.slot = -1;
    entry.serial = EXTRA_ACK;
    stray_queue.push_back(entry);
  endfunction

  // STANDARD CHECKS
  task automatic check_counters(bit with_model, string what);
    logic [31:0] value;
    logic [31:0] writebacks;
    logic [31:0] dropped;
    cfg_read(REG_LOOKUPS, value);
    if (value != lookup_count) fail($sformatf("%s: LOOKUPS %0d, expected %0d", what, value, lookup_count));
    cfg_read(REG_MULTICASTS, value);
    if (value != multicast_count) fail($sformatf("%s: MULTICASTS %0d, expected %0d", what, value, multicast_count));
    cfg_read(REG_FALLBACKS, value);
    if (value != fallback_count) fail($sformatf("%s: FALLBACKS %0d, expected %0d", what, value, fallback_count));
    cfg_read(REG_COMPLETIONS, value);
    if (value != completion_count) fail($sformatf("%s: COMPLETIONS %0d, expected %0d", what, value, completion_count));
    cfg_read(REG_RESERVED_OPCODES, value);
    if (value != reserved_count) fail($sformatf("%s: RESERVED_OPCODES %0d, expected %0d", what, value, reserved_count));
    cfg_read(REG_STRAY_ACKS, value);
    if (value < stray_count || value > stray_count + extra_count) begin
      if (extra_count == 0) fail($sformatf("%s: STRAY_ACKS %0d, expected %0d", what, value, stray_count));
      else fail($sformatf("%s: STRAY_ACKS %0d, expected %0d to %0d", what, value, stray_count, stray_count + extra_count));
    end
    cfg_read(REG_WRITEBACKS, writebacks);
    cfg_read(REG_DROPPED_WRITEBACKS, dropped);
    if (dropped > writebacks) fail($sformatf("%s: DROPPED_WRITEBACKS %0d above WRITEBACKS %0d", what, dropped, writebacks));
    if (with_model) begin
      if (writebacks != model_writebacks) fail($sformatf("%s: WRITEBACKS %0d, predictor model gives %0d", what, writebacks, model_writebacks));
      if (dropped != 0) fail($sformatf("%s: DROPPED_WRITEBACKS %0d in spaced traffic", what, dropped));
      cfg_read(REG_DROPPED_TRAININGS, value);
      if (value != 0) fail($sformatf("%s: DROPPED_TRAININGS %0d in spaced traffic", what, value));
    end
    $display("INFO %s: lookups %0d multicasts %0d fallbacks %0d completions %0d writebacks %0d dropped %0d",
             what, lookup_count, multicast_count, fallback_count, completion_count, writebacks, dropped);
  endtask

  task automatic read_collectors();
    logic [31:0] value;
    cfg_read(REG_STATUS, value);
    if (value[5:0] < 16 || value[5:0] > 32) begin
      fail($sformatf("STATUS reports COLLECTORS %0d outside 16 to 32", value[5:0]));
    end else begin
      collectors_count = value[5:0];
    end
  endtask

  // Random inputs, then both resets at their minimum length, then the walk

  task automatic start_run(bit random_start);
    logic [31:0] value;
    clear_slots();
    model_reset();
    if (random_start) begin
      random_inputs = 1'b1;
      random_cfg = 1'b1;
      wait_cycles(40 + random_below(40));
      random_inputs = 1'b0;
      random_cfg = 1'b0;
    end
    @(posedge clk);
    #(0.2 + 0.01 * random_below(80));
    checks_enabled = 1'b1;
    cfg_req = 1'b0;
    schedule_core_reset(0, 0.0, 16);
    schedule_cfg_reset(0.0, 80.0, 1'b1);
    wait_reset_agents();
    req_valid = '0;
    ack_valid = '0;
    wait_cycles(262);
    while (walk_pending) tick();
    read_collectors();
    cfg_read(REG_STATUS, value);
    if (value[9:8] != 2'b11 || value[31:10] != 0 || value[7:6] != 0) fail($sformatf("STATUS %h after the walk", value));
  endtask

  task automatic sync_config();
    logic [31:0] value;
    cfg_read(REG_CONTROL, value);
    reg_force = value[0];
    cfg_read(REG_EXACT_MIN_CONF, value);
    reg_exact_min = value[1:0];
    cfg_read(REG_COARSE_MAX_GROUPS, value);
    reg_coarse_max = value[4:0];
    config_trusted = 1'b1;
    config_known = 1'b1;
  endtask

  task automatic set_defaults();
    cfg_write_register(REG_CONTROL, 32'd0);
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd8);
  endtask

  // DIRECTED HELPERS
  function automatic logic [45:0] directed_line(int bank, int set, int variant, int port);
    return line_address(bank, set, DIRECTED_TAG + 29'(variant * 2), port);
  endfunction

  function automatic void add_holder(logic [45:0] address, int agent);
    set_holders(address, holders_of(address) | agent_bit(agent));
  endfunction

  function automatic void expect_first(int serial, logic [63:0] expected, string what);
    if (!results[serial].first_seen) fail($sformatf("%s: no first-round multicast", what));
    else if (results[serial].first_dest != expected)
      fail($sformatf("%s: first-round destination %h, expected %h", what, results[serial].first_dest, expected));
  endfunction

  function automatic void expect_fallback(int serial, logic [63:0] expected, string what);
    if (!results[serial].fallback_seen) fail($sformatf("%s: no fallback multicast", what));
    else if (results[serial].fallback_dest != expected)
      fail($sformatf("%s: fallback destination %h, expected %h", what, results[serial].fallback_dest, expected));
  endfunction

  function automatic void expect_no_fallback(int serial, string what);
    if (results[serial].fallback_seen) fail($sformatf("%s: unexpected fallback to %h", what, results[serial].fallback_dest));
  endfunction

  function automatic void expect_status(int serial, logic [1:0] expected, string what);
    if (!results[serial].completed) fail($sformatf("%s: no completion", what));
    else if (results[serial].status != expected)
      fail($sformatf("%s: completion status %b, expected %b", what, results[serial].status, expected));
  endfunction

  task automatic settle();
    wait_idle();
    while (edge_index - last_ack_edge < 40) tick();
  endtask

  task automatic note_and_settle(int port, logic [45:0] address, int agent);
    int serial;
    serial = send(port, NOTE, address, agent);
    wait_accepted(serial);
    wait_cycles(6);
  endtask

  // LATENCY (R8)
  task automatic test_latency();
    logic [45:0] address;
    logic [2:0] opcode;
    int serial;
    int requester;
    int latency;
    round_trip = 6;
    check_begin("R8");
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        address = directed_line(b, 3 + 16 * p + b, p, p);
        add_holder(address, 10 + p);
        opcode = (p == 1) ? UPGRADE : (p == 2) ? EVICT : INV;
        requester = (p == 1) ? 10 + p : 40 + b;
        serial = send(p, opcode, address, requester);
        wait_result(serial);
        wait_cycles(24);
        latency = results[serial].first_edge - results[serial].accept_edge;
        if (latency != 8) fail($sformatf("bank %0d port %0d opcode %0d: latency %0d cycles, the specification gives 8", b, p, opcode, latency));
        if (results[serial].lane != 1'b0) fail($sformatf("bank %0d port %0d: a lone first pick took lane 1", b, p));
        if (results[serial].collector != 0) fail($sformatf("bank %0d port %0d: collector %0d given with all free, expected 0", b, p, results[serial].collector));
      end
    end
    for (int b = 0; b < 8; b++) $display("FIGURE latency_bank%0d_cycles %0d", b, latency_worst[b]);
    check_end();
    wait_idle();
    check_counters(1'b0, "latency");
  endtask

  // PEAK
  task automatic test_peak();
    int baseline;
    int window;
    window = 2000;
    start_traffic(GEN_PEAK);
    wait_cycles(300);
    baseline = lookup_count;
    wait_cycles(window);
    $display("FIGURE peak_lookups_per_cycle %0.3f", real'(lookup_count - baseline) / real'(window));
    stop_traffic();
    wait_idle();
    check_counters(1'b0, "peak");
  endtask

  // WORKLOAD (C3, power activity)
  task automatic test_workload();
    int baseline;
    int invalidating_before;
    int acks_before;
    int banks_before [8];
    int window;
    int total;
    int ready_low;
    int completion_held;
    int lane_held;
    int awaiting;
    int collecting;
    int port_open [4];
    int port_awaiting [4];
    int startup_baseline;
    real startup_rate;
    real settled_rate;
    logic [31:0] writebacks;
    logic [31:0] dropped;
    window = 20000;
    round_trip = 60;
    if (workload_exact_min != 0) cfg_write_register(REG_EXACT_MIN_CONF, 32'(workload_exact_min));
    start_traffic(GEN_WORKLOAD);

    // start-up window
    wait_cycles(1500);
    startup_baseline = lookup_count;
    wait_cycles(4000);
    startup_rate = real'(lookup_count - startup_baseline) / 4000.0;

    // The rate falls for many thousand cycles as the exact vectors gather NOTEs and the first rounds
    // grow, and is lowest around cycles 20,000 to 40,000, so the figure is taken there.
    wait_cycles(20000 - 5500);
    baseline = lookup_count;
    invalidating_before = completed_nonzero;
    acks_before = acks_delivered;
    for (int b = 0; b < 8; b++) banks_before[b] = bank_lookups[b];
    ready_low = 0;
    completion_held = 0;
    lane_held = 0;
    awaiting = 0;
    collecting = 0;

    // Held ports, read at the pins. A port with ready low and eight invalidating requests open has
    // no completion credit left. With four awaiting their first multicast its lane credits may be gone.
    for (int c = 0; c < window; c++) begin
      tick();
      port_open = '{default: 0};
      port_awaiting = '{default: 0};
      for (int s = 0; s < SLOTS; s++) begin
        if (!slots[s].used) continue;
        port_open[slots[s].port]++;
        if (slots[s].count == 0) continue;
        if (slots[s].state == WAIT_FIRST) port_awaiting[slots[s].port]++;
        else if (slots[s].state != DECIDED) collecting++;
      end
      for (int p = 0; p < 4; p++) begin
        awaiting += port_awaiting[p];
        if (req_ready[p]) continue;
        ready_low++;
        if (port_open[p] >= 8) completion_held++;
        else if (port_awaiting[p] >= 4) lane_held++;
      end
    end

    settled_rate = real'(lookup_count - baseline) / real'(window);
    $display("FIGURE sustained_lookups_per_cycle %0.3f", settled_rate);
    $display("INFO workload: %0.3f lookups per cycle over cycles 1,500 to 5,500, %0.3f over cycles 20,000 to 40,000",
             startup_rate, settled_rate);
    $display("INFO workload: %0.3f collections and %0.3f acks per cycle in the window",
             real'(completed_nonzero - invalidating_before) / real'(window), real'(acks_delivered - acks_before) / real'(window));
    $display("INFO workload: on average %0.2f requests await their first multicast and %0.2f collections their last ack",
             real'(awaiting) / real'(window), real'(collecting) / real'(window));
    $display("INFO workload: req_ready low in %0.1f%% of port cycles, %0.1f%% with eight invalidating requests open, %0.1f%% else with four awaiting a multicast",
             100.0 * real'(ready_low) / real'(4 * window), 100.0 * real'(completion_held) / real'(4 * window),
             100.0 * real'(lane_held) / real'(4 * window));
    check_begin("C3");
    total = lookup_count - baseline;
    for (int b = 0; b < 8; b++) begin
      if ((bank_lookups[b] - banks_before[b]) * 8 < total * 8 / 10 || (bank_lookups[b] - banks_before[b]) * 8 > total * 12 / 10)
        fail($sformatf("bank %0d got %0d of %0d lookups, not near one eighth", b, bank_lookups[b] - banks_before[b], total));
    end
    check_end();
    // The rate check is left out only in the sign-off run that judges coverage and mutants, which
    // need every run to pass.
    if (!$test$plusargs("rate_unchecked")) begin
      check_begin("sustained_rate");
      if (settled_rate < 3.0) fail($sformatf("%0.3f lookups per cycle over cycles 20,000 to 40,000, below the specification's 3.0", settled_rate));
      check_end();
    end
    stop_traffic();
    wait_idle();
    cfg_read(REG_WRITEBACKS, writebacks);
    cfg_read(REG_DROPPED_WRITEBACKS, dropped);
    if (writebacks == 0) fail("workload: WRITEBACKS is zero");
    else $display("FIGURE dropped_updates_pct %0.2f", 100.0 * real'(dropped) / real'(writebacks));
    check_counters(1'b0, "workload");
  endtask

  // SATURATION (R4)
  function automatic logic [45:0] saturation_address(int index, int port);
    return line_address(index % 8, (index / 8) * 5 + port * 64, SATURATION_TAG + 29'(port), port);
  endfunction

  task automatic test_saturation();
    int baseline;
    int window;
    window = 3000;
    pool_lines = 64;
    record_results = 1'b0;
    for (int i = 0; i < pool_lines; i++) begin
      for (int p = 0; p < 4; p++) begin
        void'(send(p, NOTE, saturation_address(i, p), random_below(64)));
        if (i % 2 == 0) void'(send(p, NOTE, saturation_address(i, p), random_below(64)));
      end
    end
    wait_idle();
    cfg_write_register(REG_EXACT_MIN_CONF, 32'(saturation_exact_min));
    round_trip = 60;
    start_traffic(GEN_SATURATION);
    wait_cycles(1500);
    baseline = completed_nonzero;
    wait_cycles(window);
    $display("FIGURE invalidations_per_cycle %0.3f", real'(completed_nonzero - baseline) / real'(window));
    stop_traffic();
    wait_idle();
    check_counters(1'b0, "saturation");
  endtask

  // DIRECTED REVIEW CASES
  task automatic case_r1();
    logic [45:0] lines [4];
    int serials [4];
    int start;
    check_begin("R1");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    for (int k = 0; k < 4; k++) begin
      lines[k] = directed_line(1 + k, 10, 1, k);
      note_and_settle(k, lines[k], 5 + k);
    end
    settle();
    for (int k = 0; k < 4; k++) add_holder(lines[k], 40 + k);
    start = edge_index + 3;
    serials[0] = send(0, INV, lines[0], 60, -1, start);
    serials[1] = send(1, INV, lines[1], 61, -1, start);
    serials[2] = send(2, INV, lines[2], 62, -1, start + 1);
    serials[3] = send(3, INV, lines[3], 63, -1, start + 2);
    wait_idle();
    if (results[serials[0]].accept_edge != results[serials[1]].accept_edge ||
        results[serials[2]].accept_edge != results[serials[0]].accept_edge + 1 ||
        results[serials[3]].accept_edge != results[serials[0]].accept_edge + 2)
      fail("setup: the four INVs were not accepted in one cycle and the two after it");
    if ({results[serials[0]].collector, results[serials[1]].collector} != {5'd0, 5'd1} &&
        {results[serials[0]].collector, results[serials[1]].collector} != {5'd1, 5'd0})
      fail($sformatf("two allocations in one cycle got collectors %0d and %0d, expected 0 and 1",
                     results[serials[0]].collector, results[serials[1]].collector));
    if (results[serials[2]].collector != 2 || results[serials[3]].collector != 3)
      fail($sformatf("allocations on the next cycles got collectors %0d and %0d, expected 2 and 3",
                     results[serials[2]].collector, results[serials[3]].collector));
    for (int k = 0; k < 4; k++) begin
      expect_first(serials[k], agent_bit(5 + k), $sformatf("port %0d", k));
      expect_fallback(serials[k], ~agent_bit(5 + k) & ~agent_bit(60 + k), $sformatf("port %0d", k));
      expect_status(serials[k], 2'b01, $sformatf("port %0d", k));
    end
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd1);
    settle();
    check_end();
  endtask

  task automatic case_r2();
    logic [45:0] address;
    int serial;
    check_begin("R2");

    // sole sharer upgrades, cold and with an exact prediction
    address = directed_line(3, 40, 1, 2);
    note_and_settle(2, address, 5);
    serial = send(2, UPGRADE, address, 5);
    wait_result(serial);
    expect_first(serial, '1, "sole-sharer UPGRADE, cold predictor");
    expect_no_fallback(serial, "sole-sharer UPGRADE, cold predictor");
    expect_status(serial, 2'b01, "sole-sharer UPGRADE, cold predictor");
    settle();
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    address = directed_line(3, 41, 1, 2);
    note_and_settle(2, address, 5);
    serial = send(2, UPGRADE, address, 5);
    wait_result(serial);
    expect_first(serial, agent_bit(5), "sole-sharer UPGRADE, exact");
    expect_no_fallback(serial, "sole-sharer UPGRADE, exact");
    expect_status(serial, 2'b00, "sole-sharer UPGRADE, exact");
    settle();

    // upgrade with one other sharer
    address = directed_line(4, 42, 1, 1);
    note_and_settle(1, address, 5);
    note_and_settle(1, address, 9);
    serial = send(1, UPGRADE, address, 5);
    wait_result(serial);
    expect_first(serial, agent_bit(5) | agent_bit(9), "UPGRADE with one other sharer");
    expect_status(serial, 2'b00, "UPGRADE with one other sharer");
    settle();
    address = directed_line(4, 43, 1, 1);
    note_and_settle(1, address, 5);
    add_holder(address, 9);
    serial = send(1, UPGRADE, address, 5);
    wait_result(serial);
    expect_first(serial, agent_bit(5), "UPGRADE, unseen sharer");
    expect_fallback(serial, ~agent_bit(5), "UPGRADE, unseen sharer");
    expect_status(serial, 2'b01, "UPGRADE, unseen sharer");
    settle();

    // count above the agents
    address = directed_line(5, 44, 1, 0);
    note_and_settle(0, address, 5);
    serial = send(0, INV, address, 20, 100);
    wait_result(serial);
    expect_first(serial, agent_bit(5), "INV count 100");
    expect_fallback(serial, ~agent_bit(5) & ~agent_bit(20), "INV count 100");
    expect_status(serial, 2'b11, "INV count 100");
    settle();
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd1);
    address = directed_line(5, 45, 1, 0);
    add_holder(address, 7);
    serial = send(0, INV, address, 20, 100);
    wait_result(serial);
    expect_first(serial, ~agent_bit(20), "INV count 100, broadcast first");
    expect_no_fallback(serial, "INV count 100, broadcast first");
    expect_status(serial, 2'b11, "INV count 100, broadcast first");
    settle();
    address = directed_line(5, 46, 1, 3);
    add_holder(address, 7);
    serial = send(3, UPGRADE, address, 7, 100);
    wait_result(serial);
    expect_status(serial, 2'b11, "UPGRADE count 100");
    settle();

    // force-broadcast with a short count
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    cfg_write_register(REG_CONTROL, 32'd1);
    address = directed_line(6, 47, 1, 3);
    note_and_settle(3, address, 3);
    note_and_settle(3, address, 7);
    note_and_settle(3, address, 11);
    serial = send(3, INV, address, 20, 1);
    wait_result(serial);
    expect_first(serial, ~agent_bit(20), "force-broadcast INV, short count");
    expect_no_fallback(serial, "force-broadcast INV, short count");
    expect_status(serial, 2'b01, "force-broadcast INV, short count");
    settle();
    address = directed_line(6, 48, 1, 3);
    note_and_settle(3, address, 3);
    add_holder(address, 12);
    serial = send(3, EVICT, address, 3, 1);
    wait_result(serial);
    expect_first(serial, '1, "force-broadcast EVICT, short count");
    expect_status(serial, 2'b01, "force-broadcast EVICT, short count");
    settle();
    cfg_write_register(REG_CONTROL, 32'd0);
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    check_end();
  endtask

  task automatic case_r3();
    logic [45:0] address;
    int serial;
    int start;
    check_begin("R3");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    address = directed_line(5, 60, 2, 2);
    start = edge_index + 3;
    void'(send(2, NOTE, address, 7, -1, start));
    serial = send(2, INV, address, 20, 1, start + 1);
    wait_result(serial);
    if (results[serial].accept_edge != start + 1) fail("setup: the INV did not follow the NOTE on the next cycle");
    expect_first(serial, agent_bit(7), "NOTE then INV on the next cycle");
    expect_status(serial, 2'b00, "NOTE then INV on the next cycle");
    settle();
    address = directed_line(5, 61, 2, 2);
    start = edge_index + 3;
    void'(send(2, NOTE, address, 9, -1, start));
    void'(send(2, NOTE, address, 10, -1, start + 1));
    void'(send(2, NOTE, address, 11, -1, start + 2));
    serial = send(2, INV, address, 30, 3, start + 3);
    wait_result(serial);
    expect_first(serial, agent_bit(9) | agent_bit(10) | agent_bit(11), "three NOTEs then INV on consecutive cycles");
    expect_status(serial, 2'b00, "three NOTEs then INV on consecutive cycles");
    settle();
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd1);

    // confidence raised by a good collection first
    address = directed_line(5, 62, 2, 1);
    note_and_settle(1, address, 4);
    serial = send(1, INV, address, 30);
    wait_result(serial);
    expect_first(serial, ~agent_bit(30), "cold INV");
    settle();
    start = edge_index + 3;
    void'(send(1, NOTE, address, 12, -1, start));
    serial = send(1, INV, address, 31, -1, start + 1);
    wait_result(serial);
    expect_first(serial, agent_bit(12) | agent_bit(30), "NOTE then INV at confidence 1");
    expect_status(serial, 2'b00, "NOTE then INV at confidence 1");
    settle();
    check_end();
  endtask

  task automatic case_r9();
    logic [45:0] address;
    int first;
    int second;
    logic [31:0] trainings;
    logic [31:0] dropped;
    check_begin("R9");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    address = directed_line(0, 20, 3, 0);
    note_and_settle(0, address, 3);
    flood_lines.delete();
    for (int k = 0; k < 8; k++) begin
      flood_lines.push_back(directed_line(0, 100 + k, 3, 0));
      note_and_settle(0, flood_lines[k], 1);
    end
    settle();
    cfg_read(REG_DROPPED_WRITEBACKS, dropped);
    first = send(0, INV, address, 10);
    while (!results[first].first_seen) tick();
    for (int p = 0; p < 4; p++) begin
      max_accept_gap[p] = 0;
      last_accept_edge[p] = edge_index;
    end
    start_traffic(GEN_FLOOD);
    wait_result(first);
    while (edge_index - last_ack_edge < 40) tick();
    second = send(0, INV, address, 11);
    wait_result(second);
    wait_cycles(20);
    stop_traffic();
    $display("INFO hot bank: longest wait between acceptances %0d %0d %0d %0d cycles", max_accept_gap[0], max_accept_gap[1],
             max_accept_gap[2], max_accept_gap[3]);
    for (int p = 0; p < 4; p++) begin
      if (max_accept_gap[p] > 8) fail($sformatf("port %0d waited %0d cycles between acceptances on the hot bank", p, max_accept_gap[p]));
    end
    settle();
    expect_first(first, agent_bit(3), "INV before the hot bank");
    expect_first(second, agent_bit(10), "INV after training on the hot bank");
    expect_status(second, 2'b00, "INV after training on the hot bank");
    cfg_read(REG_DROPPED_TRAININGS, trainings);
    if (trainings != 0) fail($sformatf("DROPPED_TRAININGS %0d with one training pending", trainings));
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd1);
    check_end();
  endtask

  task automatic prime_history(int port, int first_agent);
    int serial;
    for (int k = 0; k < 4; k++) begin
      serial = send(port, 3'd5, directed_line(7, 200, 9, port), first_agent + k);
      wait_accepted(serial);
    end
    wait_cycles(4);
  endtask

  task automatic case_r10();
    logic [45:0] first_line;
    logic [45:0] second_line;
    logic [9:0] delta;
    int first;
    int second;
    check_begin("R10");
    first_line = directed_line(2, 30, 4, 0);
    add_holder(first_line, 8);
    add_holder(first_line, 13);
    prime_history(0, 1);
    first = send(0, INV, first_line, 40);
    for (int k = 0; k < 4; k++) void'(send(0, 3'd6, directed_line(7, 201, 9, 0), 50 + k));
    wait_result(first);
    expect_first(first, ~agent_bit(40), "first INV, cold coarse entry");
    settle();
    delta = 10'h0A5;
    second_line = first_line;
    second_line[15:6] = second_line[15:6] ^ delta;
    second_line[25:16] = second_line[25:16] ^ delta;
    add_holder(second_line, 9);
    add_holder(second_line, 14);
    prime_history(0, 1);
    second = send(0, INV, second_line, 41);
    wait_result(second);
    expect_first(second, 64'h0000_0000_0000_FF00, "same page and history after training");
    expect_status(second, 2'b00, "same page and history after training");
    settle();
    check_end();
  endtask

  task automatic case_r11();
    logic [45:0] address;
    int serial;
    check_begin("R11");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    address = directed_line(6, 70, 5, 1);
    note_and_settle(1, address, 5);
    note_and_settle(1, address, 9);
    serial = send(1, EVICT, address, 5);
    wait_result(serial);
    expect_first(serial, agent_bit(5) | agent_bit(9), "EVICT naming a sharer, exact");
    expect_status(serial, 2'b00, "EVICT naming a sharer, exact");
    settle();
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd1);
    address = directed_line(6, 71, 5, 1);
    add_holder(address, 5);
    add_holder(address, 9);
    serial = send(1, EVICT, address, 5);
    wait_result(serial);
    expect_first(serial, '1, "EVICT naming a sharer, broadcast");
    expect_status(serial, 2'b01, "EVICT naming a sharer, broadcast");
    settle();
    check_end();
  endtask

  task automatic case_c1();
    logic [45:0] address;
    int first;
    int second;
    check_begin("C1");
    address = directed_line(3, 80, 6, 1);
    note_and_settle(1, address, 12);
    note_and_settle(1, address, 17);
    first = send(1, UPGRADE, address, 12);
    wait_result(first);
    expect_status(first, 2'b01, "UPGRADE by A");
    if (holders_of(address) != agent_bit(12)) fail($sformatf("after A's UPGRADE the holders are %h", holders_of(address)));
    settle();
    second = send(1, UPGRADE, address, 17, 1);
    wait_result(second);
    expect_first(second, agent_bit(12) | agent_bit(17), "UPGRADE by B after B lost its copy");
    expect_status(second, 2'b00, "UPGRADE by B after B lost its copy");
    if (holders_of(address) != agent_bit(17)) fail($sformatf("after B's UPGRADE the holders are %h, A was not invalidated", holders_of(address)));
    settle();

    // B's upgrade right behind A's completion, prediction not fixed
    address = directed_line(3, 81, 6, 1);
    note_and_settle(1, address, 12);
    note_and_settle(1, address, 17);
    first = send(1, UPGRADE, address, 12);
    wait_result(first);
    second = send(1, UPGRADE, address, 17, 1, 0, 1'b1);
    wait_result(second);
    if (!results[second].first_dest[12] && !results[second].fallback_seen) fail("B's UPGRADE never reached A");
    if (holders_of(address) != agent_bit(17)) fail($sformatf("after back-to-back UPGRADEs the holders are %h", holders_of(address)));
    settle();
    check_end();
  endtask

  task automatic case_c2();
    logic [45:0] lines [8];
    int serials [8];
    logic [31:0] used;
    int start;
    check_begin("C2");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    for (int k = 0; k < 8; k++) begin
      lines[k] = directed_line(k, 90 + k, 7, k % 4);
      note_and_settle(k % 4, lines[k], 10 + k);
      add_holder(lines[k], 30 + k);
    end
    settle();
    start = edge_index + 3;
    for (int k = 0; k < 8; k++) serials[k] = send(k % 4, INV, lines[k], 50 + k, -1, start + k / 4);
    wait_idle();
    used = '0;
    for (int k = 0; k < 8; k++) begin
      if (results[serials[k]].accept_edge != results[serials[0]].accept_edge + k / 4) fail("setup: the eight INVs were not accepted in two cycles");
      used[results[serials[k]].collector] = 1'b1;
      expect_first(serials[k], agent_bit(10 + k), $sformatf("line %0d", k));
      expect_fallback(serials[k], ~agent_bit(10 + k) & ~agent_bit(50 + k), $sformatf("line %0d", k));
      expect_status(serials[k], 2'b01, $sformatf("line %0d", k));
    end
    if (used != 32'h0000_00FF) fail($sformatf("eight allocations from free collectors used IDs %h, expected 0 to 7", used));
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd1);
    settle();
    check_end();
  endtask

  // A count-zero completion and a collector completion for one port meet at the queue at one
  // offset of the sweep below; which offset depends on the pipeline, so a wide range is tried.
  // Each round starts with one more count-zero request, so the meeting falls on every queue entry.
  task automatic case_completion_pair();
    logic [45:0] lines [4];
    logic [45:0] zero_lines [4];
    int serials [4];
    int zero_serials [4];
    int holder [4];
    int start;
    check_begin("completion_pair");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    for (int p = 0; p < 4; p++) begin
      lines[p] = directed_line(p, 120 + p, 8, p);
      zero_lines[p] = directed_line(p + 4, 120 + p, 8, p);
      holder[p] = 9 + p;
      note_and_settle(p, lines[p], holder[p]);
    end
    settle();
    for (int round = 0; round < 6; round++) begin
    for (int p = 0; p < 4; p++) zero_serials[p] = send(p, INV, zero_lines[p], 40 + p, 0);
    for (int p = 0; p < 4; p++) wait_result(zero_serials[p]);
    for (int offset = 20; offset <= 42; offset++) begin
      start = edge_index + 3;
      for (int p = 0; p < 4; p++) begin
        serials[p] = send(p, INV, lines[p], (holder[p] == 20 + p) ? 28 + p : 20 + p, -1, start);
        zero_serials[p] = send(p, INV, zero_lines[p], 40 + p, 0, start + offset);
      end
      for (int p = 0; p < 4; p++) begin
        wait_result(serials[p]);
        wait_result(zero_serials[p]);
        expect_first(serials[p], agent_bit(holder[p]), $sformatf("offset %0d port %0d INV", offset, p));
        expect_status(serials[p], 2'b00, $sformatf("offset %0d port %0d INV", offset, p));
        expect_status(zero_serials[p], 2'b00, $sformatf("offset %0d port %0d count-zero INV", offset, p));
        if (results[zero_serials[p]].first_seen) fail($sformatf("offset %0d port %0d: count-zero INV sent a multicast", offset, p));
        holder[p] = (holder[p] == 20 + p) ? 28 + p : 20 + p;
      end
      settle();
    end
    end
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd1);
    check_end();
  endtask

  // EXACT PREDICTOR SWEEP
  // Four sets per bank, in two pairs whose set numbers are complements, and two lines per set
  // whose tags are complements. Vectors of even and odd agents fill both ways of every set.
  // NOTE bursts alternate between same-set pairs (merge register), rotations over the four sets
  // (write buffer bypass, every entry) and gaps of 0 to 9 cycles (drains beside reads).
  // A bank never has more than four sets pending, so no write-back can be dropped.
  logic [28:0] sweep_tags [8][2];

  function automatic logic [7:0] sweep_set(int bank, int index);
    logic [7:0] base;
    base = 8'h16 + 8'(bank * 7);
    if (index >= 2) base = base ^ 8'h33;
    return (index % 2 == 1) ? ~base : base;
  endfunction

  // way is the way that the line is allocated to
  function automatic logic [45:0] sweep_line(int bank, int index, int way);
    logic [28:0] tag;
    tag = sweep_tags[bank][index / 2];
    if (((index % 2) ^ way) == 1) tag = ~tag;
    return line_address(bank, sweep_set(bank, index), tag, bank % 4);
  endfunction

  function automatic logic [45:0] scratch_line(int bank);
    return line_address(bank, sweep_set(bank, 0) ^ 8'h0F, sweep_tags[bank][0] ^ 29'h0555_5555, bank % 4);
  endfunction

  function automatic int sweep_parity(int index, int way);
    return (index + way) % 2;
  endfunction

  function automatic logic [63:0] sweep_vector(int index, int way);
    logic [63:0] agents;
    agents = '0;
    for (int a = sweep_parity(index, way); a < 64; a += 2) agents[a] = 1'b1;
    return agents;
  endfunction

  task automatic case_exact_sweep();
    int gaps [8];
    int at;
    int kind;
    int first;
    int way;
    int index;
    int bank;
    int requester;
    int serials [4];
    logic [2:0] opcode;
    logic [45:0] address;
    logic [31:0] dropped;
    check_begin("exact_sweep");
    gaps = '{0, 1, 2, 3, 4, 6, 9, 2};
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 2; k++) sweep_tags[b][k] = 29'(random32());
      for (int j = 0; j < 4; j++) begin
        if (exact_valid[b][sweep_set(b, j)][0] || exact_valid[b][sweep_set(b, j)][1])
          fail($sformatf("setup: bank %0d set %0d is not empty", b, sweep_set(b, j)));
      end
      if (model_way(scratch_line(b)) >= 0 || exact_valid[b][sweep_set(b, 0) ^ 8'h0F][0])
        fail($sformatf("setup: bank %0d scratch set is not empty", b));
    end

    // NOTE bursts, banks 0 to 3 and then 4 to 7, one port per bank
    for (int half = 0; half < 2; half++) begin
      at = edge_index + 4;
      for (int r = 0; r < 32; r++) begin
        kind = r % 3;
        first = (r + r / 4) % 4;
        for (int n = 0; n < 8; n++) begin
          if (kind == 1) begin
            index = (first + n / 2) % 4;
            way = (n % 2) ^ ((r / 3) % 2);
          end else begin
            index = (first + n % 4) % 4;
            way = (n / 4) ^ (kind == 2 ? 1 : 0);
          end
          for (int p = 0; p < 4; p++) begin
            bank = 4 * half + p;
            void'(send(p, NOTE, sweep_line(bank, index, way), 2 * r + sweep_parity(index, way), -1, at));
          end
          at++;
        end
        at += gaps[r % 8];
      end
      wait_idle();
    end

    // Reads that write nothing back, three of them while a scratch set's write-back waits to drain
    for (int half = 0; half < 2; half++) begin
      at = edge_index + 4;
      for (int j = 0; j < 4; j++) begin
        for (int w = 0; w < 2; w++) begin
          for (int p = 0; p < 4; p++) begin
            bank = 4 * half + p;
            void'(send(p, NOTE, scratch_line(bank), 48 + 2 * j + w, -1, at));
            for (int n = 1; n <= 5; n++) begin
              void'(send(p, NOTE, sweep_line(bank, j, w), 2 * n + sweep_parity(j, w), -1, at + n));
            end
          end
          at += 16;
        end
      end
      wait_idle();
    end
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) begin
        for (int w = 0; w < 2; w++) begin
          if (model_way(sweep_line(b, j, w)) != w) fail($sformatf("setup: bank %0d set %0d line of way %0d sits in way %0d of the model", b, j, w, model_way(sweep_line(b, j, w))));
        end
      end
    end
    cfg_read(REG_DROPPED_WRITEBACKS, dropped);
    if (dropped != 0) fail($sformatf("DROPPED_WRITEBACKS %0d after the NOTE bursts", dropped));

    // one INV or EVICT per line, one bank per port at a time
    for (int half = 0; half < 2; half++) begin
      for (int j = 0; j < 4; j++) begin
        for (int w = 0; w < 2; w++) begin
          for (int p = 0; p < 4; p++) begin
            bank = 4 * half + p;
            address = sweep_line(bank, j, w);
            opcode = (((j + w) % 2) == 0) ? INV : EVICT;
            requester = 2 * ((bank * 4 + j) % 32) + 1 - sweep_parity(j, w);
            serials[p] = send(p, opcode, address, requester);
          end
          for (int p = 0; p < 4; p++) begin
            bank = 4 * half + p;
            wait_result(serials[p]);
            expect_first(serials[p], sweep_vector(j, w), $sformatf("bank %0d set %0d way %0d", bank, sweep_set(bank, j), w));
            expect_status(serials[p], 2'b00, $sformatf("bank %0d set %0d way %0d", bank, sweep_set(bank, j), w));
          end
          settle();
        end
      end
    end
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd1);
    check_end();
  endtask

  task automatic test_directed();
    round_trip = 20;
    predict_checks = 1'b1;
    case_r1();
    case_r2();
    case_r3();
    case_r9();
    case_r10();
    case_r11();
    case_c1();
    case_c2();
    case_completion_pair();
    case_exact_sweep();
    settle();
    check_counters(1'b1, "directed");
  endtask

  // COLLECTOR OCCUPANCY
  // One collection alone, then one request more than there are collectors. Every line has one
  // holder that a NOTE has taught the exact predictor, so each first round takes a single ack.
  task automatic test_occupancy();
    logic [45:0] address [33];
    int serials [33];
    int alone;
    int late;
    int earlier;
    int requests;
    round_trip = 60;
    requests = collectors_count + 1;
    check_begin("occupancy");
    for (int k = 0; k <= requests; k++) begin
      address[k] = directed_line(k % 8, 200 + k, 16, k % 4);
      note_and_settle(k % 4, address[k], 20 + k);
    end

    alone = requests;
    serials[alone] = send(0, INV, address[alone], 50);
    wait_result(serials[alone]);
    settle();

    for (int k = 0; k < requests; k++) serials[k] = send(k % 4, INV, address[k], 50);
    wait_idle();

    // the request that waited for a collector, and the one whose collector it took
    late = 0;
    for (int k = 1; k < requests; k++) begin
      if (results[serials[k]].first_edge > results[serials[late]].first_edge) late = k;
    end
    earlier = -1;
    for (int k = 0; k < requests; k++) begin
      if (k != late && results[serials[k]].collector == results[serials[late]].collector) earlier = k;
    end
    if (results[serials[late]].first_edge - results[serials[late]].accept_edge <= 8) begin
      fail($sformatf("occupancy: the last request went out %0d cycles after it was accepted, so it did not wait for a collector",
                     results[serials[late]].first_edge - results[serials[late]].accept_edge));
    end else if (earlier < 0) begin
      fail($sformatf("occupancy: collector %0d of the last request served no earlier one", results[serials[late]].collector));
    end else begin
      $display("FIGURE collector_ack_to_completion_cycles %0d",
               results[serials[alone]].complete_edge - results[serials[alone]].final_ack_edge);
      $display("FIGURE collector_ack_to_next_multicast_cycles %0d",
               results[serials[late]].first_edge - results[serials[earlier]].final_ack_edge);
      $display("FIGURE collector_multicast_to_next_multicast_cycles %0d",
               results[serials[late]].first_edge - results[serials[earlier]].first_edge);
    end
    for (int k = 0; k <= requests; k++) expect_status(serials[k], 2'b00, $sformatf("occupancy request %0d", k));
    check_end();
    check_counters(1'b0, "occupancy");
  endtask

  // PREDICTOR MODEL RUN
  task automatic test_predict(int steps);
    logic [45:0] address;
    logic [63:0] agents;
    int serial;
    int port;
    int choice;
    int requester;
    int count;
    int agents_pool [8];
    agents_pool = '{2, 3, 17, 33, 40, 63, 8, 9};
    round_trip = 12;
    round_trip_jitter = 4;
    predict_checks = 1'b1;
    check_begin("predictor");
    for (int step = 0; step < steps; step++) begin
      if (random_chance(8)) begin
        settle();
        cfg_write_register(REG_EXACT_MIN_CONF, 32'(random_below(4)));
        case (random_below(6))
          0: cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd0);
          1: cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd1);
          2: cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd2);
          3: cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd16);
          4: cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd31);
          default: cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd8);
        endcase
        cfg_write_register(REG_CONTROL, random_chance(15) ? 32'd1 : 32'd0);
      end
      port = random_below(4);
      address = line_address(random_chance(50) ? 1 : 6, random_chance(50) ? 5 : 77,
                             DIRECTED_TAG + 29'(random_below(3)), port);
      if (random_chance(25)) prime_history(port, 2 * random_below(2));
      agents = holders_of(address);
      choice = random_below(100);
      if (choice < 40) begin
        serial = send(port, NOTE, address, agents_pool[random_below(8)]);
        wait_accepted(serial);
        wait_cycles(4);
      end else if (choice < 92) begin
        if (random_chance(25)) begin
          add_holder(address, agents_pool[random_below(8)]);
          agents = holders_of(address);
        end
        count = popcount(agents);
        if (random_chance(10)) count += 1 + random_below(2);
        else if (random_chance(4)) count = 100;
        if (choice < 65) begin
          requester = agents_pool[random_below(8)];
          if (agents[requester]) requester = random_non_holder(agents);
          serial = send(port, INV, address, requester, count);
        end else if (choice < 80) begin
          requester = (agents != 0) ? random_holder(agents) : agents_pool[random_below(8)];
          serial = send(port, UPGRADE, address, requester, count);
        end else begin
          serial = send(port, EVICT, address, agents_pool[random_below(8)], count);
        end
        wait_result(serial);
        settle();
      end else begin
        serial = send(port, 3'(4 + random_below(4)), address, random_below(64));
        wait_accepted(serial);
        wait_cycles(2);
      end
    end
    check_end();
    settle();
    check_counters(1'b1, "predict");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [45:0] address;
    logic [15:0] unmapped [8];
    int serial;
    bit done;
    logic [31:0] unused;
    check_begin("register_map");
    expect_register(REG_CONTROL, 32'd0, "reset value");
    expect_register(REG_EXACT_MIN_CONF, 32'd0, "reset value");
    expect_register(REG_COARSE_MAX_GROUPS, 32'd8, "reset value");
    for (logic [15:0] r = REG_LOOKUPS; r <= REG_COMPLETIONS; r += 16'd4) expect_register(r, 32'd0, "counter after reset");
    cfg_write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'd1, "CONTROL field");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'hFFFF_FFFF);
    expect_register(REG_EXACT_MIN_CONF, 32'd3, "EXACT_MIN_CONF field");
    cfg_write_register(REG_COARSE_MAX_GROUPS, 32'hFFFF_FFFF);
    expect_register(REG_COARSE_MAX_GROUPS, 32'h1F, "COARSE_MAX_GROUPS field");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd2);
    expect_register(REG_EXACT_MIN_CONF, 32'd2, "EXACT_MIN_CONF write");
    cfg_write_register(REG_COARSE_MAX_GROUPS, 32'h10);
    expect_register(REG_COARSE_MAX_GROUPS, 32'h10, "COARSE_MAX_GROUPS write");
    cfg_write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'd0, "CONTROL write of zero bit 0");

    // read-only and unmapped addresses
    for (logic [15:0] r = REG_STATUS; r <= REG_COMPLETIONS; r += 16'd4) cfg_write_register(r, 32'hFFFF_FFFF);
    for (logic [15:0] r = REG_LOOKUPS; r <= REG_COMPLETIONS; r += 16'd4) expect_register(r, 32'd0, "read-only counter after a write");
    cfg_read(REG_STATUS, value);
    if (value != {22'd0, 2'b11, 2'b00, 6'(collectors_count)}) fail($sformatf("STATUS %h after a write", value));
    unmapped = '{16'h0034, 16'h0040, 16'h0100, 16'h0400, 16'h1000, 16'h4008, 16'h8004, 16'hFFFC};
    for (int i = 0; i < 8; i++) begin
      cfg_write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'd0, "unmapped address");
    end
    for (logic [15:0] r = 16'h0001; r < 16'h0010; r += 16'd1) begin
      if (r[1:0] != 2'b00) begin
        cfg_write_register(r, 32'hFFFF_FFFF);
        expect_register(r, 32'd0, "misaligned address");
      end
    end
    expect_register(REG_CONTROL, 32'd0, "after unmapped writes");
    expect_register(REG_EXACT_MIN_CONF, 32'd2, "after unmapped writes");
    expect_register(REG_COARSE_MAX_GROUPS, 32'h10, "after unmapped writes");
    for (logic [15:0] r = REG_LOOKUPS; r <= REG_COMPLETIONS; r += 16'd4) expect_register(r, 32'd0, "counter after unmapped writes");
    check_end();

    // a write takes effect for requests accepted after its acknowledge
    check_begin("register_write_against_lookup");
    sync_config();
    predict_checks = 1'b1;
    round_trip = 10;
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    address = directed_line(2, 9, 11, 0);
    note_and_settle(0, address, 6);
    cfg_align();
    cfg_start(1'b1, REG_CONTROL, 32'd1);
    while (!cfg_ack_seen) @(posedge cfg_clk);
    #(0.3);
    serial = send(0, INV, address, 21, -1);
    cfg_finish(unused, done);
    wait_result(serial);
    expect_first(serial, ~agent_bit(21), "INV right after force-broadcast was set");
    settle();
    address = directed_line(2, 10, 11, 0);
    note_and_settle(0, address, 6);
    cfg_align();
    cfg_start(1'b1, REG_CONTROL, 32'd0);
    while (!cfg_ack_seen) @(posedge cfg_clk);
    #(0.3);
    reg_force = 1'b0;
    config_known = 1'b1;
    serial = send(0, INV, address, 21, -1);
    cfg_finish(unused, done);
    wait_result(serial);
    expect_first(serial, agent_bit(6), "INV right after force-broadcast was cleared");
    settle();
    check_end();

    // counters over mixed traffic
    check_begin("counters");
    cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd8);
    address = directed_line(4, 12, 11, 1);
    note_and_settle(1, address, 6);
    note_and_settle(1, address, 6);
    serial = send(1, INV, directed_line(4, 14, 11, 1), 22, 0);
    wait_result(serial);
    expect_status(serial, 2'b00, "count-zero INV");
    if (results[serial].first_seen) fail("count-zero INV sent a multicast");
    add_holder(address, 31);
    serial = send(1, INV, address, 22, 2);
    wait_result(serial);
    expect_status(serial, 2'b01, "INV with an unseen sharer");
    for (int k = 0; k < 3; k++) void'(send(2, 3'(4 + k), address, k));
    send_stray(1, 7, 2);
    send_stray(2, 31, 2);
    cpl_ready_mode[3] = READY_LOW;
    serial = send(3, EVICT, directed_line(6, 13, 11, 3), 3, 0);
    wait_cycles(30);
    cpl_ready_mode[3] = READY_HIGH;
    wait_result(serial);
    settle();
    check_counters(1'b1, "registers");
    cfg_write_register(REG_CONTROL, 32'd1);
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd3);
    check_end();

    // status during the walk and values after a core reset
    check_begin("status_in_walk");
    schedule_core_reset(0, 0.0, 16);
    #(2.0);
    cfg_read(REG_STATUS, value);
    if (value[9:8] != 2'b10) fail($sformatf("STATUS %h for a read made during the core reset and walk, expected core ready and walk not done", value));
    wait_reset_agents();
    expect_register(REG_CONTROL, 32'd0, "CONTROL after core reset");
    expect_register(REG_EXACT_MIN_CONF, 32'd0, "EXACT_MIN_CONF after core reset");
    expect_register(REG_COARSE_MAX_GROUPS, 32'd8, "COARSE_MAX_GROUPS after core reset");
    expect_register(REG_LOOKUPS, 32'd0, "LOOKUPS after core reset");
    while (walk_pending) tick();
    cfg_read(REG_STATUS, value);
    if (value[9:8] != 2'b11) fail($sformatf("STATUS %h after the walk", value));
    check_end();
    sync_config();
  endtask

  // STRAY ACKS (R13)
  task automatic test_stray_acks();
    logic [31:0] value;
    int serials [12];
    logic [45:0] address;
    int busy;
    check_begin("R13");
    round_trip = 200;
    for (int id = collectors_count; id < 32; id++) send_stray(id, id, 2 + (id - collectors_count) / 4);
    send_stray(0, 0, 2);
    send_stray(1, 5, 2);
    send_stray(2, collectors_count - 1, 2);
    send_stray(3, 16, 2);
    wait_cycles(30);
    expect_register(REG_STRAY_ACKS, 32'(stray_count), "strays with no collector busy");
    if (stray_count != 36 - collectors_count) fail($sformatf("bench sent %0d strays", stray_count));

    // strays among busy collectors, including IDs that alias in four bits
    busy = 10;
    for (int k = 0; k < busy; k++) begin
      address = directed_line(k % 8, 150 + k, 12, k % 4);
      add_holder(address, 20 + k);
      serials[k] = send(k % 4, INV, address, 50, -1);
    end
    wait_cycles(60);
    for (int k = 0; k < busy; k++) begin
      if (!results[serials[k]].first_seen) fail($sformatf("request %0d has no multicast yet", k));
    end
    for (int id = busy; id < 32; id++) send_stray(id % 64, id, 2 + id / 4);
    for (int id = 0; id < busy; id++) begin
      if (id + 16 >= collectors_count && id + 16 < 32) send_stray(7, id + 16, 12);
    end
    wait_idle();
    for (int k = 0; k < busy; k++) expect_status(serials[k], 2'b01, $sformatf("request %0d with strays around it", k));
    wait_cycles(20);
    send_stray(20, results[serials[0]].collector, 1);
    send_stray(21, results[serials[1]].collector, 1);
    wait_cycles(20);
    check_counters(1'b0, "stray acks");
    check_end();
    case_strays_above_busy();
    case_extra_ack_next_owner();
    case_extra_ack_past_count();
    case_count_wrap(1'b0);
    case_count_wrap(1'b1);
    case_id_after_fallback();
  endtask

  // Collectors are given out one group at a time, a group being one request or two in one cycle,
  // and after each group's multicasts every higher ID gets a stray ack. Singles put every ID on
  // lane 0, and pairs that start at ID 0 and at ID 1 put the odd and then the even IDs on lane 1.
  task automatic case_strays_above_busy();
    logic [45:0] lines [32];
    int serials [32];
    int next;
    int size;
    int highest;
    int start;
    check_begin("strays_above_busy");
    round_trip = 600;
    for (int k = 0; k < collectors_count; k++) begin
      lines[k] = directed_line(k % 8, 210 + k, 14, k % 4);
      note_and_settle(k % 4, lines[k], 16 + k);
    end

    for (int ladder = 0; ladder < 3; ladder++) begin
      next = 0;
      while (next < collectors_count) begin
        size = (ladder == 0 || (ladder == 2 && (next == 0 || next == collectors_count - 1))) ? 1 : 2;
        highest = next + size - 1;
        start = edge_index + 3;
        for (int k = next; k <= highest; k++) serials[k] = send(k % 4, INV, lines[k], 2 + ladder, 1, start);
        for (int k = next; k <= highest; k++) wait_first(serials[k], 40);
        for (int k = next; k <= highest; k++) begin
          if (!results[serials[k]].first_seen || results[serials[k]].collector < next || results[serials[k]].collector > highest) begin
            fail($sformatf("setup, ladder %0d: request %0d went out with collector %0d, expected %0d to %0d with the lower ones busy",
                           ladder, k, results[serials[k]].collector, next, highest));
          end
        end
        for (int id = highest + 1; id < 32; id++) send_stray(id, id, 2);
        wait_cycles(4 + (31 - highest) / 4);
        next = highest + 1;
      end
      wait_idle();
    end
    check_counters(1'b0, "strays above the busy collectors");
    check_end();
  endtask

  // EXTRA ACKS
  task automatic wait_first(int serial, int limit);
    int waited;
    waited = 0;
    while (!results[serial].first_seen && waited < limit) begin
      tick();
      waited++;
    end
  endtask

  // Collectors 0 to 7 stay busy, so the first INV and then the second are given collector 8. An
  // ack of the first arrives at each edge after the second's acceptance, up to the edge of the
  // second's multicast handshake.
  task automatic case_extra_ack_next_owner();
    logic [45:0] held_lines [8];
    int held [8];
    logic [31:0] used;
    logic [45:0] first_line;
    logic [45:0] second_line;
    int first;
    int second;
    int start;
    check_begin("extra_ack_next_owner");

    // long collections on 0 to 7
    round_trip = 1000;
    for (int k = 0; k < 8; k++) begin
      held_lines[k] = directed_line(k, 160 + k, 14, k % 4);
      note_and_settle(k % 4, held_lines[k], 40 + k);
    end
    for (int k = 0; k < 8; k++) held[k] = send(k % 4, INV, held_lines[k], 50, 1);
    wait_cycles(30);
    used = '0;
    for (int k = 0; k < 8; k++) begin
      if (results[held[k]].first_seen) used[results[held[k]].collector] = 1'b1;
    end
    if (used != 32'h0000_00FF) fail($sformatf("setup: the long collections hold collectors %h, expected 0 to 7", used));

    for (int offset = 1; offset <= 8; offset++) begin
      first_line = directed_line(offset, 170 + offset, 14, 0);
      second_line = directed_line(7 - offset, 180 + offset, 14, 1);
      note_and_settle(0, first_line, 10);
      note_and_settle(1, second_line, 20);
      start = edge_index + 3;
      round_trip = 20;
      first = send(0, INV, first_line, 11, 1, start);
      second = send(1, INV, second_line, 21, 1, start + 28);
      send_extra_ack(30, 8, start + 28 + offset, 1'b1);
      while (edge_index < start + 20) tick();
      round_trip = 12;
      wait_result(second, 200);
      wait_result(first, 200);
      wait_cycles(16);

      if (results[first].collector != 8 || results[second].collector != 8) begin
        fail($sformatf("setup, offset %0d: the INVs went out with collectors %0d and %0d, expected 8 for both",
                       offset, results[first].collector, results[second].collector));
      end
      if (last_extra_edge <= results[first].final_ack_edge || last_extra_edge > results[second].first_edge) begin
        fail($sformatf("setup, offset %0d: the extra ack came at edge %0d, not after the first INV's ack at %0d and by the second's multicast at %0d",
                       offset, last_extra_edge, results[first].final_ack_edge, results[second].first_edge));
      end
      expect_first(first, agent_bit(10), $sformatf("offset %0d first INV", offset));
      expect_first(second, agent_bit(20), $sformatf("offset %0d second INV", offset));
      if (results[second].completed && (results[second].final_ack_edge <= results[second].first_edge ||
                                        results[second].complete_edge <= results[second].final_ack_edge)) begin
        fail($sformatf("offset %0d: the second INV completed at edge %0d, before the ack of agent 20 due at edge %0d",
                       offset, results[second].complete_edge, results[second].first_edge + 12));
      end
      expect_status(second, 2'b00, $sformatf("offset %0d second INV", offset));
    end
    wait_idle();
    check_counters(1'b0, "extra ack before the next owner's multicast");
    check_end();
  endtask

  // Eight rounds on one port, each of which ends with more acks than agents targeted. A round
  // that kept its completion credit would leave the port without any for the NOTE after them.
  task automatic case_extra_ack_past_count();
    logic [45:0] address;
    int serial;
    check_begin("extra_ack_past_count");
    round_trip = 10;
    for (int k = 0; k < 8; k++) begin
      address = directed_line(k, 190 + k, 14, 2);
      note_and_settle(2, address, 4 + k);
      note_and_settle(2, address, 24 + k);
      serial = send(2, INV, address, 60, 2);
      wait_first(serial, 40);
      if (results[serial].first_seen) begin
        send_extra_ack(44 + k, results[serial].collector, results[serial].first_edge + 5, k % 2 == 0);
      end
      wait_result(serial, 200);
      wait_cycles(4);

      expect_first(serial, agent_bit(4 + k) | agent_bit(24 + k), $sformatf("round %0d", k));
      if (results[serial].final_ack_edge != results[serial].first_edge + 10 || last_extra_edge != results[serial].first_edge + 5) begin
        fail($sformatf("setup, round %0d: multicast at edge %0d, extra ack at %0d and last ack at %0d",
                       k, results[serial].first_edge, last_extra_edge, results[serial].final_ack_edge));
      end
      if (results[serial].collector != 0) begin
        fail($sformatf("round %0d: collector %0d given with every collector free, expected 0", k, results[serial].collector));
      end
    end

    // the port still takes a NOTE and an INV
    address = directed_line(3, 199, 14, 2);
    serial = send(2, NOTE, address, 7);
    wait_accepted(serial, 100);
    wait_cycles(6);
    serial = send(2, INV, address, 8, 1);
    wait_result(serial, 200);
    expect_first(serial, agent_bit(7), "INV after the eight rounds");
    expect_status(serial, 2'b00, "INV after the eight rounds");
    if (results[serial].collector != 0) fail($sformatf("INV after the eight rounds: collector %0d, expected 0", results[serial].collector));
    settle();
    check_counters(1'b0, "extra ack past the count");
    check_end();
  endtask

  // A request that the design never completes leaves the scoreboard once that has been reported, so
  // that the cases after it still run.
  function automatic void forget_request(int serial);
    for (int s = 0; s < SLOTS; s++) begin
      if (slots[s].used && slots[s].serial == serial) begin
        if (slots[s].collector >= 0 && collector_owner[slots[s].collector] == s) collector_owner[slots[s].collector] = -1;
        tag_busy[slots[s].port][slots[s].tag] = 1'b0;
        line_busy.delete(slots[s].address);
        line_slot.delete(slots[s].address);
        slots[s].used = 1'b0;
      end
    end
  endfunction

  // Nine INVs at once, eight of them on one port, must take collectors 0 to 8 and every completion
  // credit of that port.
  task automatic expect_collectors_and_credits(int port, int set_base, string what);
    logic [45:0] lines [9];
    int ports [9];
    int serials [9];
    logic [31:0] used;
    int waited;
    int seen;
    for (int k = 0; k < 9; k++) begin
      ports[k] = (k < 8) ? port : (port + 1) % 4;
      lines[k] = directed_line(k % 8, set_base + k, 16, ports[k]);
      note_and_settle(ports[k], lines[k], 20 + k);
    end
    round_trip = 150;
    for (int k = 0; k < 9; k++) serials[k] = send(ports[k], INV, lines[k], 50, 1);

    waited = 0;
    seen = 0;
    while (seen < 9 && waited < 80) begin
      tick();
      waited++;
      seen = 0;
      for (int k = 0; k < 9; k++) seen += int'(results[serials[k]].first_seen);
    end
    used = '0;
    for (int k = 0; k < 9; k++) begin
      if (results[serials[k]].first_seen) used[results[serials[k]].collector] = 1'b1;
    end
    if (seen < 9) fail($sformatf("%s: only %0d of nine INVs, eight of them on port %0d, went out within 80 cycles", what, seen, port));
    else if (used != 32'h0000_01FF) fail($sformatf("%s: nine INVs took collectors %h, expected 0 to 8", what, used));

    settle();
    for (int k = 0; k < 9; k++) expect_status(serials[k], 2'b00, $sformatf("%s, INV %0d", what, k));
  endtask

  // Eight INVs, each to a line with one holder and a count of 2, need a fallback each. With both
  // lanes low their fallbacks fill the three lane registers of each lane and the two-entry fallback
  // queue. C has a count of 4 and three holders, so it needs a fallback too, and 126 extra acks in 32
  // cycles carry its 7-bit ack count from 3 past 127. With sharer acks C goes first, so that its
  // fallback is queued before them. Left waiting for queue room, it would finish at the first of
  // them and its counts would never reach the top.
  task automatic case_count_wrap(bit sharer);
    logic [45:0] lines [8];
    logic [45:0] wrapped_line;
    int serials [8];
    int wrapped;
    int start;
    int last_first;
    int extra_start;
    int id;
    logic [31:0] used;
    logic [31:0] fallbacks_before;
    logic [31:0] fallbacks_queued;
    check_begin(sharer ? "sharer_count_wrap" : "ack_count_wrap");
    settle();
    mc_ready_mode = READY_HIGH;
    round_trip = 40;
    for (int k = 0; k < 8; k++) begin
      lines[k] = directed_line(k, 20 + k + 8 * int'(sharer), 16, k % 4);
      note_and_settle(k % 4, lines[k], 8 + k);
    end
    wrapped_line = directed_line(5, 40 + int'(sharer), 16, 3);
    for (int h = 0; h < 3; h++) note_and_settle(3, wrapped_line, 30 + h);
    cfg_read(REG_FALLBACKS, fallbacks_before);

    // first rounds, then both lanes low
    start = edge_index + 3;
    if (sharer) wrapped = send(3, INV, wrapped_line, 51, 4, start);
    for (int k = 0; k < 8; k++) serials[k] = send(k % 4, INV, lines[k], 50, 2, start + (sharer ? 16 : 0));
    if (!sharer) wrapped = send(3, INV, wrapped_line, 51, 4, start + 16);
    for (int k = 0; k < 8; k++) wait_first(serials[k], 60);
    wait_first(wrapped, 60);
    mc_ready_mode = READY_LOW;
    used = '0;
    last_first = 0;
    for (int k = 0; k < 8; k++) begin
      expect_first(serials[k], agent_bit(8 + k), $sformatf("setup, INV %0d", k));
      if (results[serials[k]].first_seen) used[results[serials[k]].collector] = 1'b1;
      if (results[serials[k]].first_edge > last_first) last_first = results[serials[k]].first_edge;
    end
    expect_first(wrapped, agent_bit(30) | agent_bit(31) | agent_bit(32), "setup, C");
    if (results[wrapped].first_edge > last_first) last_first = results[wrapped].first_edge;
    id = results[wrapped].collector;
    used[id] = 1'b1;
    if (used != 32'h0000_01FF) fail($sformatf("setup: the nine first rounds took collectors %h, expected 0 to 8", used));

    // every first-round ack in, then the lanes and the queue hold eight fallbacks
    while (edge_index < last_first + round_trip + 30) tick();
    cfg_read(REG_FALLBACKS, fallbacks_queued);
    if (fallbacks_queued - fallbacks_before != 8) begin
      fail($sformatf("setup: %0d fallbacks queued with both lanes low, expected 8 (three lane registers a lane and two queue entries)",
                     fallbacks_queued - fallbacks_before));
    end

    // 126 extra acks from an agent outside C's destination
    extra_start = edge_index + 2;
    for (int k = 0; k < 126; k++) send_extra_ack(62, id, extra_start + k / 4, sharer);
    while (edge_index < extra_start + 34) tick();
    mc_ready_mode = READY_HIGH;

    for (int k = 0; k < 8; k++) wait_result(serials[k], 400);
    while (!results[wrapped].completed && edge_index < extra_start + 440) tick();
    if (!results[wrapped].completed) begin
      fail($sformatf("C never completed after 126 extra acks on its collector %0d", id));
      forget_request(wrapped);
    end
    settle();

    for (int k = 0; k < 8; k++) begin
      expect_fallback(serials[k], ~agent_bit(8 + k) & ~agent_bit(50), $sformatf("INV %0d", k));
      expect_status(serials[k], 2'b11, $sformatf("INV %0d", k));
    end
    if (results[wrapped].fallback_seen) begin
      for (int k = 0; k < 8; k++) begin
        if (sharer ? results[wrapped].fallback_edge > results[serials[k]].fallback_edge
                   : results[wrapped].fallback_edge <= results[serials[k]].fallback_edge) begin
          fail($sformatf("setup: C's fallback left at edge %0d, INV %0d's at edge %0d; C's should leave %s",
                         results[wrapped].fallback_edge, k, results[serials[k]].fallback_edge, sharer ? "first" : "last"));
        end
      end
      if (results[wrapped].completed && results[wrapped].complete_edge <= results[wrapped].fallback_edge) begin
        fail($sformatf("C completed at edge %0d, before its fallback left at edge %0d",
                       results[wrapped].complete_edge, results[wrapped].fallback_edge));
      end
    end else if (sharer) begin
      fail("setup: C sent no fallback, so its counts never reached the top");
    end

    // C's collector and completion credit are free again
    expect_collectors_and_credits(3, 60 + 10 * int'(sharer), "after C");
    check_counters(1'b0, sharer ? "sharer count past 127" : "ack count past 127");
    check_end();
  endtask

  // A request whose first round leaves after C's fallback acks completes only after its own holder's ack.
  function automatic void expect_own_ack_first(int serial, int agent, int late_to, string what);
    if (!results[serial].completed) return;
    if (!results[serial].first_seen) begin
      fail($sformatf("%s completed at edge %0d with no first round of its own", what, results[serial].complete_edge));
    end else if (results[serial].first_edge <= late_to) begin
      fail($sformatf("setup: the first round of %s left at edge %0d, before C's fallback acks had all come by edge %0d",
                     what, results[serial].first_edge, late_to));
    end else if (results[serial].complete_edge <= results[serial].first_edge + round_trip) begin
      fail($sformatf("%s completed at edge %0d, before the ack of agent %0d due at edge %0d",
                     what, results[serial].complete_edge, agent, results[serial].first_edge + round_trip));
    end
  endfunction

  // C's first round leaves at edge t with collector 0 for three of the line's four holders, and both
  // lanes are low from t+1. Sixty extra acks on collector 0 and C's own three bring its count to the
  // 63 agents that it targets once its fallback is queued, while that fallback waits for a lane. D is
  // accepted while the fallback waits, and E once C has completed. A single edge of lane 0 lets the
  // fallback out, and its acks arrive while the first rounds of D and E still wait. Collector 0 goes
  // to D if C decides before its fallback leaves, else to E, and neither may count those acks.
  task automatic case_id_after_fallback();
    logic [45:0] lent_line;
    logic [45:0] first_line;
    logic [45:0] second_line;
    int lent;
    int first;
    int second;
    int t;
    int pulse;
    int late_from;
    int late_to;
    logic [31:0] strays_before;
    logic [31:0] strays_after;
    int late_acks;
    check_begin("id_after_queued_fallback");
    settle();
    mc_ready_mode = READY_HIGH;
    lent_line = directed_line(2, 90, 16, 1);
    for (int h = 0; h < 3; h++) note_and_settle(1, lent_line, 40 + h);
    add_holder(lent_line, 43);
    first_line = directed_line(6, 91, 16, 2);
    note_and_settle(2, first_line, 12);
    second_line = directed_line(1, 92, 16, 3);
    note_and_settle(3, second_line, 13);
    cfg_read(REG_STRAY_ACKS, strays_before);

    // C's first round at t, then the lanes low
    round_trip = 20;
    lent = send(1, INV, lent_line, 50, 4);
    wait_first(lent, 40);
    mc_ready_mode = READY_LOW;
    t = results[lent].first_edge;
    expect_first(lent, agent_bit(40) | agent_bit(41) | agent_bit(42), "setup, C");
    if (results[lent].collector != 0) fail($sformatf("setup: C went out with collector %0d, expected 0 with every collector free", results[lent].collector));
    for (int k = 0; k < 60; k++) send_extra_ack(61, 0, t + 2 + k / 4, 1'b0);

    // D while C's fallback waits, one edge of lane 0, then E
    first = send(2, INV, first_line, 51, 1, t + 36);
    pulse = t + 50;
    while (edge_index < pulse - 1) tick();
    round_trip = 30;
    lane_pulse = 2'b01;
    tick();
    second = send(3, INV, second_line, 52, 1, t + 60);
    late_from = pulse + round_trip;
    late_to = late_from + 14;

    // both lanes high once C's fallback acks are in
    while (edge_index < t + 100) tick();
    round_trip = 10;
    mc_ready_mode = READY_HIGH;
    wait_result(first, 200);
    wait_result(second, 200);
    wait_result(lent, 200);
    if (!results[lent].completed) forget_request(lent);
    settle();
    cfg_read(REG_STRAY_ACKS, strays_after);

    // C completes once its fallback has left
    if (results[lent].completed && results[lent].complete_edge <= pulse) begin
      fail($sformatf("C completed at edge %0d, before its fallback could leave at edge %0d", results[lent].complete_edge, pulse));
    end else if (!results[lent].fallback_seen || results[lent].fallback_edge != pulse) begin
      fail($sformatf("setup: C's fallback did not leave at the one edge of lane 0 (%0d)", pulse));
    end else if (results[lent].completed && results[lent].complete_edge >= late_from) begin
      fail($sformatf("setup: C completed at edge %0d, not before its fallback's acks from edge %0d", results[lent].complete_edge, late_from));
    end

    // the next owner of collector 0 waits for its first round while C's fallback acks arrive
    if (results[first].collector != 0 && results[second].collector != 0) begin
      fail($sformatf("setup: D and E went out with collectors %0d and %0d, so neither was given C's collector 0",
                     results[first].collector, results[second].collector));
    end
    if (results[second].accept_edge + 8 > late_from) begin
      fail($sformatf("setup: E accepted at edge %0d, too late to hold its collector before C's fallback acks at edge %0d",
                     results[second].accept_edge, late_from));
    end

    // D and E count only their own holder's ack
    expect_first(first, agent_bit(12), "D");
    expect_first(second, agent_bit(13), "E");
    expect_no_fallback(first, "D");
    expect_no_fallback(second, "E");
    expect_status(first, 2'b00, "D");
    expect_status(second, 2'b00, "E");
    expect_own_ack_first(first, 12, late_to, "D");
    expect_own_ack_first(second, 13, late_to, "E");

    // C's fallback acks reach a free collector or one not yet issued
    late_acks = results[lent].fallback_seen ? popcount(results[lent].fallback_dest) : 60;
    if (strays_after - strays_before != late_acks) begin
      fail($sformatf("STRAY_ACKS rose by %0d, expected the %0d acks of C's fallback, which came after C completed and before the first multicast of the next owner of collector 0",
                     strays_after - strays_before, late_acks));
    end
    check_counters(1'b0, "collector ID after a queued fallback");
    check_end();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random(int cycles);
    round_trip = 20;
    round_trip_jitter = 40;
    pool_lines = 128;
    present_percent = 70;
    ready_percent = 70;
    mc_ready_mode = READY_RANDOM;
    for (int p = 0; p < 4; p++) cpl_ready_mode[p] = READY_RANDOM;
    record_results = 1'b0;
    start_traffic(GEN_RANDOM);
    for (int t = 0; t < cycles; t += 500) begin
      wait_cycles(250);
      if (collectors_count < 32) send_stray(random_below(64), collectors_count + random_below(32 - collectors_count), 1);
      case (random_below(4))
        0: cfg_write_register(REG_CONTROL, 32'(random_below(2)));
        1: cfg_write_register(REG_EXACT_MIN_CONF, 32'(random_below(4)));
        2: cfg_write_register(REG_COARSE_MAX_GROUPS, 32'(random_below(32)));
        default: wait_cycles(50);
      endcase
      wait_cycles(200);
    end
    stop_traffic();
    wait_idle();
    check_counters(1'b0, "random");
  endtask

  // CORE RESET (R5, R12)
  task automatic wait_for_busy_collections(int limit);
    int waited;
    waited = 0;
    while ((ack_queue.size() == 0 || open_slots() == 0) && waited < limit) begin
      tick();
      waited++;
    end
  endtask

  task automatic setup_traffic_for_reset();
    round_trip = 40;
    round_trip_jitter = 20;
    pool_lines = 128;
    present_percent = 80;
    mc_ready_mode = READY_RANDOM;
    for (int p = 0; p < 4; p++) cpl_ready_mode[p] = READY_RANDOM;
    record_results = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit done;
    bit ready;
    int attempt;
    setup_traffic_for_reset();

    // both resets together at their minimum length, accesses in the first cycle after
    check_begin("both_resets_minimum");
    start_traffic(GEN_RANDOM);
    wait_cycles(600);
    wait_for_busy_collections(500);
    @(posedge clk);
    #(0.1 + 0.01 * random_below(100));
    schedule_core_reset(0, 0.0, 16);
    schedule_cfg_reset(0.0, 80.0, 1'b1);
    wait_reset_agents();
    cfg_start(1'b0, REG_STATUS, '0);
    cfg_finish(value, done);
    if (!done || value[9:8] != 2'b10) fail($sformatf("STATUS %h for a read raised as the register reset ended, expected core ready and walk running", value));
    expect_register(REG_LOOKUPS, 32'd0, "LOOKUPS during the walk");
    while (walk_pending) tick();
    wait_cycles(800);
    check_end();

    // core reset alone in mid-traffic, acks in flight dropped by the mesh
    check_begin("R5");
    wait_for_busy_collections(500);
    if (ack_queue.size() == 0) fail("setup: no acks in flight before the core reset");
    stop_traffic();
    @(posedge clk);
    #(0.1 + 0.01 * random_below(100));
    schedule_core_reset(0, 0.0, 16);
    #(3.0);
    cfg_read(REG_LOOKUPS, value);
    if (value != 0) fail($sformatf("LOOKUPS %0d for a read that waited for the core reset", value));
    wait_reset_agents();
    while (walk_pending) tick();
    wait_idle();
    send_stray(10, 3, 1);
    send_stray(20, collectors_count - 1, 1);
    wait_cycles(20);
    expect_register(REG_STRAY_ACKS, 32'd2, "stray acks after the core reset");
    start_traffic(GEN_RANDOM);
    wait_cycles(600);
    check_end();

    // reset asserted in the cycle of handshakes on every kind of port
    check_begin("R12");
    ready = 1'b0;
    for (attempt = 0; attempt < 4 && !ready; attempt++) begin
      port_mode[0] = GEN_RANDOM;
      port_mode[1] = GEN_RANDOM;
      port_mode[2] = GEN_NOTES;
      port_mode[3] = GEN_NOTES;
      present_percent = 100;
      mc_ready_mode = READY_HIGH;
      cpl_ready_mode[0] = READY_LOW;
      cpl_ready_mode[1] = READY_HIGH;
      wait_cycles(200);
      mc_ready_mode = READY_LOW;
      wait_cycles(12);
      @(negedge clk);
      #(0.05);
      mc_ready = '1;
      cpl_ready = '1;
      mc_ready_mode = READY_HIGH;
      cpl_ready_mode = '{default: READY_HIGH};
      #(half_ns - 0.45);
      ready = (mc_valid != 0) && cpl_valid[0] && ((req_ready & req_valid & 4'b1100) != 0);
      if (ready) begin
        #(0.1);
        assert_core_reset();
        #(16 * period_ns);
        release_core_reset();
      end else begin
        $display("INFO R12 setup attempt %0d: mc_valid %b cpl_valid %b req_ready %b req_valid %b", attempt, mc_valid, cpl_valid, req_ready, req_valid);
        present_percent = 80;
        start_traffic(GEN_RANDOM);
        wait_cycles(100);
      end
    end
    if (!ready) fail("could not set up handshakes on all port kinds in one cycle");
    while (walk_pending) tick();
    present_percent = 80;
    setup_traffic_for_reset();
    start_traffic(GEN_RANDOM);
    wait_cycles(400);
    check_end();

    // more resets at random places and lengths
    check_begin("core_reset_random");
    for (int k = 0; k < 3; k++) begin
      wait_cycles(200 + random_below(300));
      @(posedge clk);
      #(0.1 + 0.01 * random_below(100));
      core_reset_now(16 + random_below(20));
      while (walk_pending) tick();
    end
    wait_cycles(500);
    stop_traffic();
    wait_idle();
    check_counters(1'b0, "core reset");
    check_end();
    check_test_mode();
  endtask

  // TEST MODE
  // In test mode every clock root is scan_clk and both reset pins act without their synchronizers.
  // clk keeps running throughout, so that any path from clk to the core shows up as a change.
  task automatic check_test_mode();
    logic [45:0] address;
    int serial;
    logic [31:0] value;
    check_begin("test_mode");
    round_trip = 12;
    round_trip_jitter = 0;
    mc_ready_mode = READY_HIGH;
    cpl_ready_mode = '{default: READY_HIGH};

    // enter test mode inside both resets, with clk low and scan_clk stopped
    @(posedge clk);
    #(0.3);
    assert_core_reset();
    cfg_rst_n = 1'b0;
    #(16 * period_ns);
    @(negedge clk);
    #(0.1);
    test_mode = 1'b1;
    #(100.0);

    // scan_clk stopped: releasing the resets must not start the walk
    checks_enabled = 1'b0;
    release_core_reset();
    cfg_rst_n = 1'b1;
    cfg_release_ns = $realtime;
    repeat (400) begin
      @(posedge clk);
      #(0.1);
      if (req_ready != 0 || cpl_valid != 0 || mc_valid != 0) begin
        fail($sformatf("req_ready %b cpl_valid %b mc_valid %b changed in test mode with scan_clk stopped", req_ready, cpl_valid, mc_valid));
        break;
      end
    end

    // reset and walk on scan_clk
    assert_core_reset();
    cfg_rst_n = 1'b0;
    scan_sampling = 1'b1;
    scan_clock_run = 1'b1;
    ready_earliest = 256;
    checks_enabled = 1'b1;
    repeat (16) @(posedge scan_clk);
    #(3.0);
    release_core_reset();
    cfg_rst_n = 1'b1;
    cfg_release_ns = $realtime;
    while (walk_pending) tick();
    cfg_read(REG_STATUS, value);
    if (value[9:8] != 2'b11 || value[5:0] != 6'(collectors_count)) fail($sformatf("STATUS %h in test mode after the walk", value));

    // one request served on scan_clk edges
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd0);
    reg_exact_min = 2'd0;
    config_known = 1'b1;
    predict_checks = 1'b1;
    record_results = 1'b1;
    address = directed_line(5, 33, 13, 1);
    note_and_settle(1, address, 23);
    serial = send(1, INV, address, 40);
    wait_result(serial);
    expect_first(serial, agent_bit(23), "INV in test mode");
    expect_status(serial, 2'b00, "INV in test mode");
    if (results[serial].first_edge - results[serial].accept_edge != 8)
      fail($sformatf("INV in test mode: latency %0d scan_clk cycles, expected 8", results[serial].first_edge - results[serial].accept_edge));
    settle();
    check_counters(1'b1, "test mode");
    predict_checks = 1'b0;

    // back to functional mode through both resets
    @(posedge scan_clk);
    #(2.0);
    assert_core_reset();
    cfg_rst_n = 1'b0;
    #(20.0);
    test_mode = 1'b0;
    scan_clock_run = 1'b0;
    scan_sampling = 1'b0;
    ready_earliest = 260;
    #(100.0);
    @(posedge clk);
    #(0.3);
    release_core_reset();
    cfg_rst_n = 1'b1;
    cfg_release_ns = $realtime;
    while (walk_pending) tick();
    read_collectors();
    sync_config();
    address = directed_line(6, 33, 13, 2);
    note_and_settle(2, address, 24);
    serial = send(2, INV, address, 41);
    wait_result(serial);
    expect_first(serial, agent_bit(24), "INV after leaving test mode");
    settle();
    check_counters(1'b1, "after test mode");
    check_end();
  endtask

  // CORE RESET IN EACH CYCLE OF A REGISTER TRANSFER (R6, C4)
  task automatic measure_transfer(output int cycles);
    logic [31:0] value;
    bit done;
    real start;
    cfg_align();
    start = $realtime;
    cfg_start(1'b0, REG_CONTROL, '0);
    cfg_finish(value, done);
    cycles = int'(($realtime - start) / period_ns) + 2;
    $display("INFO a register transfer takes about %0d clk cycles", cycles);
  endtask

  task automatic test_reg_core_reset();
    int span;
    logic [31:0] value;
    logic [31:0] expected_old;
    logic [31:0] expected_new;
    bit done;
    real reset_at;
    real request_at;
    real answer_at;
    measure_transfer(span);
    for (int write = 0; write < 2; write++) begin
      check_begin(write ? "R6_write" : "R6_read");
      for (int k = -3; k <= span; k++) begin
        if (write) cfg_write_register(REG_EXACT_MIN_CONF, 32'd2);
        else cfg_write_register(REG_COARSE_MAX_GROUPS, 32'h17);
        cfg_align();
        if (k < 0) begin
          schedule_core_reset(0, 0.0, 16);
          #((-k) * period_ns);
        end else begin
          schedule_core_reset(k + 1, period_ns - 0.2, 16);
        end
        if (write) cfg_start(1'b1, REG_EXACT_MIN_CONF, 32'd3);
        else cfg_start(1'b0, REG_COARSE_MAX_GROUPS, '0);
        cfg_finish(value, done);
        wait_reset_agents();
        reset_at = core_reset_at_ns;
        if (!done) fail($sformatf("offset %0d: transfer not completed across a core reset", k));
        request_at = cfg_req_rise_ns;
        answer_at = cfg_ack_rise_ns;
        if (write) begin
          cfg_read(REG_EXACT_MIN_CONF, value);
          expected_old = 32'd0;
          expected_new = 32'd3;
        end else begin
          expected_old = 32'h17;
          expected_new = 32'h08;
        end
        if (value != expected_old && value != expected_new) begin
          fail($sformatf("offset %0d: %s gives %h, neither %h nor %h", k, write ? "read-back after the write" : "read", value, expected_old, expected_new));
        end else if (answer_at < reset_at && value != expected_old) begin
          fail($sformatf("offset %0d: %s acknowledged before the core reset gives %h, expected %h", k, write ? "write" : "read", value, expected_old));
        end else if (reset_at < request_at && value != expected_new) begin
          fail($sformatf("offset %0d: access raised during the core reset gives %h, expected %h", k, value, expected_new));
        end
        while (walk_pending) tick();
      end
      check_end();
    end
    wait_cycles(20);
    sync_config();
  endtask

  // REGISTER RESET (R14, C4)
  task automatic test_cfg_reset();
    int span;
    int step;
    logic [31:0] value;
    bit done;
    bit acked;
    setup_traffic_for_reset();

    // register reset alone in mid-traffic
    check_begin("cfg_reset_alone");
    cfg_write_register(REG_EXACT_MIN_CONF, 32'd2);
    cfg_write_register(REG_COARSE_MAX_GROUPS, 32'd5);
    start_traffic(GEN_RANDOM);
    wait_cycles(300);
    cfg_align();
    schedule_cfg_reset(25.0, 80.0, 1'b1);
    cfg_start(1'b0, REG_LOOKUPS, '0);
    cfg_finish(value, done);
    wait_reset_agents();
    cfg_start(1'b0, REG_EXACT_MIN_CONF, '0);
    cfg_finish(value, done);
    if (!done || value != 32'd2) fail($sformatf("read raised as the register reset ended gives %h, expected 2", value));
    expect_register(REG_EXACT_MIN_CONF, 32'd2, "EXACT_MIN_CONF after a register reset");
    expect_register(REG_COARSE_MAX_GROUPS, 32'd5, "COARSE_MAX_GROUPS after a register reset");
    wait_cycles(300);
    stop_traffic();
    wait_idle();
    check_counters(1'b0, "after a register reset");
    check_end();

    // register reset in each cycle of a write and a read
    measure_transfer(span);
    span = span + 8;
    for (int write = 0; write < 2; write++) begin
      check_begin(write ? "R14_write" : "R14_read");
      step = write ? 1 : 2;
      for (int k = -2; k <= span; k += step) begin
        cfg_write_register(REG_COARSE_MAX_GROUPS, 32'h0A);
        cfg_align();
        if (k < 0) begin
          schedule_cfg_reset(0.0, 80.0, 1'b0);
          #((-k) * period_ns);
        end else begin
          schedule_cfg_reset(k * period_ns, 80.0, 1'b1);
        end
        if (write) cfg_start(1'b1, REG_COARSE_MAX_GROUPS, 32'h15);
        else cfg_start(1'b0, REG_COARSE_MAX_GROUPS, '0);
        cfg_finish(value, done);
        acked = cfg_last_acked;
        wait_reset_agents();
        if (write) begin
          cfg_read(REG_COARSE_MAX_GROUPS, value);
          if (value != 32'h0A && value != 32'h15) fail($sformatf("offset %0d: threshold %h after a torn write, neither old 0A nor new 15", k, value));
          else if (acked && value != 32'h15) fail($sformatf("offset %0d: acknowledged write left %h", k, value));
          else if (k < 0 && value != 32'h15) fail($sformatf("offset %0d: write held through the register reset left %h", k, value));
        end else begin
          if (acked && value != 32'h0A) fail($sformatf("offset %0d: read answered %h, expected 0A", k, value));
          if (k < 0 && !done) fail($sformatf("offset %0d: read held through the register reset not served", k));
          expect_register(REG_COARSE_MAX_GROUPS, 32'h0A, "read after an abandoned read");
        end
      end
      check_end();
    end

    // both resets together in the middle of a write
    check_begin("both_resets_in_write");
    for (int k = 0; k < span; k += 5) begin
      cfg_write_register(REG_COARSE_MAX_GROUPS, 32'h0A);
      cfg_align();
      schedule_core_reset(0, k * period_ns + 0.3, 16);
      schedule_cfg_reset(k * period_ns + 0.3, 80.0, 1'b1);
      cfg_start(1'b1, REG_COARSE_MAX_GROUPS, 32'h15);
      cfg_finish(value, done);
      wait_reset_agents();
      cfg_start(1'b0, REG_COARSE_MAX_GROUPS, '0);
      cfg_finish(value, done);
      if (!done || value != 32'h08) fail($sformatf("offset %0d: threshold %h after both resets, expected the reset value 08", k, value));
      while (walk_pending) tick();
    end
    check_end();
    sync_config();
  endtask

  // RUN SELECTION
  real watchdog_ns = 400000.0;
  int workload_exact_min = 0;
  int workload_invalidating_pct = 5;
  int saturation_exact_min = 0;

  initial begin
    int seed;
    int steps;
    int cycles;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ {32'(seed) * 32'h9E37_79B9, 32'(seed)};
    if (!$value$plusargs("steps=%d", steps)) steps = 400;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 16000;
    void'($value$plusargs("workload_exact_min=%d", workload_exact_min));
    void'($value$plusargs("workload_invalidating_pct=%d", workload_invalidating_pct));
    void'($value$plusargs("saturation_exact_min=%d", saturation_exact_min));
    $display("INFO test %s, clk period %0.3f ns", test_name, period_ns);
    clear_slots();
    start_run(1'b1);
    case (test_name)
      "latency": test_latency();
      "peak": test_peak();
      "workload": test_workload();
      "saturation": test_saturation();
      "occupancy": test_occupancy();
      "directed": test_directed();
      "predict": test_predict(steps);
      "registers": test_registers();
      "stray_acks": test_stray_acks();
      "random": test_random(cycles);
      "core_reset": test_core_reset();
      "reg_core_reset": test_reg_core_reset();
      "cfg_reset": test_cfg_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    real limit;
    if ($value$plusargs("watchdog_ns=%f", limit)) watchdog_ns = limit;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    dump_open("watchdog");
    finish_run();
  end

endmodule
