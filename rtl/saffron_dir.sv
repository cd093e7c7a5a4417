// Invalidation directory slice with sharer prediction, four request ports and two multicast lanes.
module saffron_dir #(
  parameter int COLLECTORS = 16
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_clk,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // REQUEST PORT 0
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [45:0] req0_addr,
  input  logic [5:0]  req0_requester,
  input  logic [5:0]  req0_tag,
  input  logic [2:0]  req0_opcode,
  input  logic [6:0]  req0_count,

  // REQUEST PORT 1
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [45:0] req1_addr,
  input  logic [5:0]  req1_requester,
  input  logic [5:0]  req1_tag,
  input  logic [2:0]  req1_opcode,
  input  logic [6:0]  req1_count,

  // REQUEST PORT 2
  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic [45:0] req2_addr,
  input  logic [5:0]  req2_requester,
  input  logic [5:0]  req2_tag,
  input  logic [2:0]  req2_opcode,
  input  logic [6:0]  req2_count,

  // REQUEST PORT 3
  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic [45:0] req3_addr,
  input  logic [5:0]  req3_requester,
  input  logic [5:0]  req3_tag,
  input  logic [2:0]  req3_opcode,
  input  logic [6:0]  req3_count,

  // COMPLETION PORT 0
  output logic        cpl0_valid,
  input  logic        cpl0_ready,
  output logic [5:0]  cpl0_requester,
  output logic [5:0]  cpl0_tag,
  output logic [1:0]  cpl0_status,

  // COMPLETION PORT 1
  output logic        cpl1_valid,
  input  logic        cpl1_ready,
  output logic [5:0]  cpl1_requester,
  output logic [5:0]  cpl1_tag,
  output logic [1:0]  cpl1_status,

  // COMPLETION PORT 2
  output logic        cpl2_valid,
  input  logic        cpl2_ready,
  output logic [5:0]  cpl2_requester,
  output logic [5:0]  cpl2_tag,
  output logic [1:0]  cpl2_status,

  // COMPLETION PORT 3
  output logic        cpl3_valid,
  input  logic        cpl3_ready,
  output logic [5:0]  cpl3_requester,
  output logic [5:0]  cpl3_tag,
  output logic [1:0]  cpl3_status,

  // MULTICAST LANE 0
  output logic        mc0_valid,
  input  logic        mc0_ready,
  output logic [63:0] mc0_dest,
  output logic [45:0] mc0_addr,
  output logic [4:0]  mc0_collector,

  // MULTICAST LANE 1
  output logic        mc1_valid,
  input  logic        mc1_ready,
  output logic [63:0] mc1_dest,
  output logic [45:0] mc1_addr,
  output logic [4:0]  mc1_collector,

  // ACKNOWLEDGE PORT 0
  input  logic        ack0_valid,
  input  logic [5:0]  ack0_agent,
  input  logic [4:0]  ack0_collector,
  input  logic        ack0_sharer,

  // ACKNOWLEDGE PORT 1
  input  logic        ack1_valid,
  input  logic [5:0]  ack1_agent,
  input  logic [4:0]  ack1_collector,
  input  logic        ack1_sharer,

  // ACKNOWLEDGE PORT 2
  input  logic        ack2_valid,
  input  logic [5:0]  ack2_agent,
  input  logic [4:0]  ack2_collector,
  input  logic        ack2_sharer,

  // ACKNOWLEDGE PORT 3
  input  logic        ack3_valid,
  input  logic [5:0]  ack3_agent,
  input  logic [4:0]  ack3_collector,
  input  logic        ack3_sharer,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // CLOCK ROOTS
  logic core_clk;
  logic register_clk;

  dir_clock_mux u_core_clock_mux (
    .clk_a(clk),
    .clk_b(scan_clk),
    .select_b(test_mode),
    .clk_out(core_clk)
  );

  dir_clock_mux u_register_clock_mux (
    .clk_a(cfg_clk),
    .clk_b(scan_clk),
    .select_b(test_mode),
    .clk_out(register_clk)
  );

  // RESET SYNCHRONIZERS
  logic outputs_enable;
  logic rst;
  logic register_outputs_enable;
  logic register_rst;
  logic handshake_rst;

  dir_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .outputs_enable(outputs_enable),
    .reset(rst)
  );

  dir_reset_sync u_register_reset_sync (
    .clk(register_clk),
    .reset_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .outputs_enable(register_outputs_enable),
    .reset(register_rst)
  );

  // The core side of the register handshake drives no port, so its force-low output is not used
  /* verilator lint_off PINCONNECTEMPTY */
  dir_reset_sync u_handshake_reset_sync (
    .clk(core_clk),
    .reset_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .outputs_enable(),
    .reset(handshake_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SCAN
  assign scan_out = 16'd0;

  // INITIALIZATION WALK
  logic       walk_active;
  logic [7:0] walk_row;

  dir_walk u_walk (
    .clk(core_clk),
    .rst(rst),
    .walk_active(walk_active),
    .walk_row(walk_row)
  );

  // PORT AND SCHEDULER SIGNALS
  logic [3:0]   port_request_valid;
  logic [183:0] port_request_addr;
  logic [23:0]  port_request_requester;
  logic [23:0]  port_request_tag;
  logic [11:0]  port_request_opcode;
  logic [27:0]  port_request_count;
  logic [3:0]   port_request_grant;
  logic [3:0]   port_reserved_opcode;
  logic [3:0]   coarse_valid;
  logic [63:0]  coarse_groups;
  logic [39:0]  coarse_index;
  logic [3:0]   coarse_train_ready;
  logic [3:0]   lane_credit_return;
  logic [3:0]   completion_credit_return;
  logic         coarse_train_valid;
  logic [1:0]   coarse_train_port;
  logic [9:0]   coarse_train_index;
  logic [15:0]  coarse_train_groups;

  dir_port #(
    .PORT(0)
  ) u_port_0 (
    .clk(core_clk),
    .rst(rst),
    .outputs_enable(outputs_enable),
    .scan_en(scan_en),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_addr(req0_addr),
    .req_requester(req0_requester),
    .req_tag(req0_tag),
    .req_opcode(req0_opcode),
    .req_count(req0_count),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .completion_credit_return(completion_credit_return[0]),
    .lane_credit_return(lane_credit_return[0]),
    .request_valid(port_request_valid[0]),
    .request_addr(port_request_addr[0 +: 46]),
    .request_requester(port_request_requester[0 +: 6]),
    .request_tag(port_request_tag[0 +: 6]),
    .request_opcode(port_request_opcode[0 +: 3]),
    .request_count(port_request_count[0 +: 7]),
    .request_grant(port_request_grant[0]),
    .coarse_valid(coarse_valid[0]),
    .coarse_groups(coarse_groups[0 +: 16]),
    .coarse_index(coarse_index[0 +: 10]),
    .coarse_train_valid(coarse_train_valid),
    .coarse_train_port(coarse_train_port),
    .coarse_train_index(coarse_train_index),
    .coarse_train_groups(coarse_train_groups),
    .coarse_train_ready(coarse_train_ready[0]),
    .event_reserved_opcode(port_reserved_opcode[0])
  );

  dir_port #(
    .PORT(1)
  ) u_port_1 (
    .clk(core_clk),
    .rst(rst),
    .outputs_enable(outputs_enable),
    .scan_en(scan_en),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_addr(req1_addr),
    .req_requester(req1_requester),
    .req_tag(req1_tag),
    .req_opcode(req1_opcode),
    .req_count(req1_count),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .completion_credit_return(completion_credit_return[1]),
    .lane_credit_return(lane_credit_return[1]),
    .request_valid(port_request_valid[1]),
    .request_addr(port_request_addr[46 +: 46]),
    .request_requester(port_request_requester[6 +: 6]),
    .request_tag(port_request_tag[6 +: 6]),
    .request_opcode(port_request_opcode[3 +: 3]),
    .request_count(port_request_count[7 +: 7]),
    .request_grant(port_request_grant[1]),
    .coarse_valid(coarse_valid[1]),
    .coarse_groups(coarse_groups[16 +: 16]),
    .coarse_index(coarse_index[10 +: 10]),
    .coarse_train_valid(coarse_train_valid),
    .coarse_train_port(coarse_train_port),
    .coarse_train_index(coarse_train_index),
    .coarse_train_groups(coarse_train_groups),
    .coarse_train_ready(coarse_train_ready[1]),
    .event_reserved_opcode(port_reserved_opcode[1])
  );

  dir_port #(
    .PORT(2)
  ) u_port_2 (
    .clk(core_clk),
    .rst(rst),
    .outputs_enable(outputs_enable),
    .scan_en(scan_en),
    .req_valid(req2_valid),
    .req_ready(req2_ready),
    .req_addr(req2_addr),
    .req_requester(req2_requester),
    .req_tag(req2_tag),
    .req_opcode(req2_opcode),
    .req_count(req2_count),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .completion_credit_return(completion_credit_return[2]),
    .lane_credit_return(lane_credit_return[2]),
    .request_valid(port_request_valid[2]),
    .request_addr(port_request_addr[92 +: 46]),
    .request_requester(port_request_requester[12 +: 6]),
    .request_tag(port_request_tag[12 +: 6]),
    .request_opcode(port_request_opcode[6 +: 3]),
    .request_count(port_request_count[14 +: 7]),
    .request_grant(port_request_grant[2]),
    .coarse_valid(coarse_valid[2]),
    .coarse_groups(coarse_groups[32 +: 16]),
    .coarse_index(coarse_index[20 +: 10]),
    .coarse_train_valid(coarse_train_valid),
    .coarse_train_port(coarse_train_port),
    .coarse_train_index(coarse_train_index),
    .coarse_train_groups(coarse_train_groups),
    .coarse_train_ready(coarse_train_ready[2]),
    .event_reserved_opcode(port_reserved_opcode[2])
  );

  dir_port #(
    .PORT(3)
  ) u_port_3 (
    .clk(core_clk),
    .rst(rst),
    .outputs_enable(outputs_enable),
    .scan_en(scan_en),
    .req_valid(req3_valid),
    .req_ready(req3_ready),
    .req_addr(req3_addr),
    .req_requester(req3_requester),
    .req_tag(req3_tag),
    .req_opcode(req3_opcode),
    .req_count(req3_count),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .completion_credit_return(completion_credit_return[3]),
    .lane_credit_return(lane_credit_return[3]),
    .request_valid(port_request_valid[3]),
    .request_addr(port_request_addr[138 +: 46]),
    .request_requester(port_request_requester[18 +: 6]),
    .request_tag(port_request_tag[18 +: 6]),
    .request_opcode(port_request_opcode[9 +: 3]),
    .request_count(port_request_count[21 +: 7]),
    .request_grant(port_request_grant[3]),
    .coarse_valid(coarse_valid[3]),
    .coarse_groups(coarse_groups[48 +: 16]),
    .coarse_index(coarse_index[30 +: 10]),
    .coarse_train_valid(coarse_train_valid),
    .coarse_train_port(coarse_train_port),
    .coarse_train_index(coarse_train_index),
    .coarse_train_groups(coarse_train_groups),
    .coarse_train_ready(coarse_train_ready[3]),
    .event_reserved_opcode(port_reserved_opcode[3])
  );

  // SCHEDULER
  logic         train_valid;
  logic [45:6]  train_addr;
  logic         train_evict;
  logic [5:0]   train_requester;
  logic         train_good;
  logic [7:0]   train_ready;
  logic [7:0]   launch_valid;
  logic [7:0]   launch_training;
  logic [7:0]   launch_good;
  logic [23:0]  launch_opcode;
  logic [15:0]  launch_port;
  logic [47:0]  launch_requester;
  logic [47:0]  launch_tag;
  logic [55:0]  launch_count;
  logic [367:0] launch_addr;
  logic [7:0]   bank_writeback;
  logic [7:0]   bank_dropped_writeback;
  logic [2:0]   event_lookups;
  logic [2:0]   event_reserved_opcodes;
  logic [3:0]   event_writebacks;
  logic [3:0]   event_dropped_writebacks;

  dir_scheduler u_scheduler (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .port_request_valid(port_request_valid),
    .port_request_addr(port_request_addr),
    .port_request_requester(port_request_requester),
    .port_request_tag(port_request_tag),
    .port_request_opcode(port_request_opcode),
    .port_request_count(port_request_count),
    .port_request_grant(port_request_grant),
    .train_valid(train_valid),
    .train_addr(train_addr),
    .train_evict(train_evict),
    .train_requester(train_requester),
    .train_good(train_good),
    .train_ready(train_ready),
    .launch_valid(launch_valid),
    .launch_training(launch_training),
    .launch_good(launch_good),
    .launch_opcode(launch_opcode),
    .launch_port(launch_port),
    .launch_requester(launch_requester),
    .launch_tag(launch_tag),
    .launch_count(launch_count),
    .launch_addr(launch_addr),
    .port_reserved_opcode(port_reserved_opcode),
    .bank_writeback(bank_writeback),
    .bank_dropped_writeback(bank_dropped_writeback),
    .event_lookups(event_lookups),
    .event_reserved_opcodes(event_reserved_opcodes),
    .event_writebacks(event_writebacks),
    .event_dropped_writebacks(event_dropped_writebacks)
  );

  // BANKS
  logic [7:0]   bank_result_valid;
  logic [15:0]  bank_result_port;
  logic [23:0]  bank_result_opcode;
  logic [47:0]  bank_result_requester;
  logic [47:0]  bank_result_tag;
  logic [55:0]  bank_result_count;
  logic [367:0] bank_result_addr;
  logic [7:0]   bank_result_hit;
  logic [15:0]  bank_result_confidence;
  logic [511:0] bank_result_vector;

  dir_bank #(
    .BANK(0)
  ) u_bank_0 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .launch_valid(launch_valid[0]),
    .launch_training(launch_training[0]),
    .launch_good(launch_good[0]),
    .launch_opcode(launch_opcode[0 +: 3]),
    .launch_port(launch_port[0 +: 2]),
    .launch_requester(launch_requester[0 +: 6]),
    .launch_tag(launch_tag[0 +: 6]),
    .launch_count(launch_count[0 +: 7]),
    .launch_addr(launch_addr[0 +: 46]),
    .bank_result_valid(bank_result_valid[0]),
    .bank_result_port(bank_result_port[0 +: 2]),
    .bank_result_opcode(bank_result_opcode[0 +: 3]),
    .bank_result_requester(bank_result_requester[0 +: 6]),
    .bank_result_tag(bank_result_tag[0 +: 6]),
    .bank_result_count(bank_result_count[0 +: 7]),
    .bank_result_addr(bank_result_addr[0 +: 46]),
    .bank_result_hit(bank_result_hit[0]),
    .bank_result_confidence(bank_result_confidence[0 +: 2]),
    .bank_result_vector(bank_result_vector[0 +: 64]),
    .event_writeback(bank_writeback[0]),
    .event_dropped_writeback(bank_dropped_writeback[0])
  );

  dir_bank #(
    .BANK(1)
  ) u_bank_1 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .launch_valid(launch_valid[1]),
    .launch_training(launch_training[1]),
    .launch_good(launch_good[1]),
    .launch_opcode(launch_opcode[3 +: 3]),
    .launch_port(launch_port[2 +: 2]),
    .launch_requester(launch_requester[6 +: 6]),
    .launch_tag(launch_tag[6 +: 6]),
    .launch_count(launch_count[7 +: 7]),
    .launch_addr(launch_addr[46 +: 46]),
    .bank_result_valid(bank_result_valid[1]),
    .bank_result_port(bank_result_port[2 +: 2]),
    .bank_result_opcode(bank_result_opcode[3 +: 3]),
    .bank_result_requester(bank_result_requester[6 +: 6]),
    .bank_result_tag(bank_result_tag[6 +: 6]),
    .bank_result_count(bank_result_count[7 +: 7]),
    .bank_result_addr(bank_result_addr[46 +: 46]),
    .bank_result_hit(bank_result_hit[1]),
    .bank_result_confidence(bank_result_confidence[2 +: 2]),
    .bank_result_vector(bank_result_vector[64 +: 64]),
    .event_writeback(bank_writeback[1]),
    .event_dropped_writeback(bank_dropped_writeback[1])
  );

  dir_bank #(
    .BANK(2)
  ) u_bank_2 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .launch_valid(launch_valid[2]),
    .launch_training(launch_training[2]),
    .launch_good(launch_good[2]),
    .launch_opcode(launch_opcode[6 +: 3]),
    .launch_port(launch_port[4 +: 2]),
    .launch_requester(launch_requester[12 +: 6]),
    .launch_tag(launch_tag[12 +: 6]),
    .launch_count(launch_count[14 +: 7]),
    .launch_addr(launch_addr[92 +: 46]),
    .bank_result_valid(bank_result_valid[2]),
    .bank_result_port(bank_result_port[4 +: 2]),
    .bank_result_opcode(bank_result_opcode[6 +: 3]),
    .bank_result_requester(bank_result_requester[12 +: 6]),
    .bank_result_tag(bank_result_tag[12 +: 6]),
    .bank_result_count(bank_result_count[14 +: 7]),
    .bank_result_addr(bank_result_addr[92 +: 46]),
    .bank_result_hit(bank_result_hit[2]),
    .bank_result_confidence(bank_result_confidence[4 +: 2]),
    .bank_result_vector(bank_result_vector[128 +: 64]),
    .event_writeback(bank_writeback[2]),
    .event_dropped_writeback(bank_dropped_writeback[2])
  );

  dir_bank #(
    .BANK(3)
  ) u_bank_3 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .launch_valid(launch_valid[3]),
    .launch_training(launch_training[3]),
    .launch_good(launch_good[3]),
    .launch_opcode(launch_opcode[9 +: 3]),
    .launch_port(launch_port[6 +: 2]),
    .launch_requester(launch_requester[18 +: 6]),
    .launch_tag(launch_tag[18 +: 6]),
    .launch_count(launch_count[21 +: 7]),
    .launch_addr(launch_addr[138 +: 46]),
    .bank_result_valid(bank_result_valid[3]),
    .bank_result_port(bank_result_port[6 +: 2]),
    .bank_result_opcode(bank_result_opcode[9 +: 3]),
    .bank_result_requester(bank_result_requester[18 +: 6]),
    .bank_result_tag(bank_result_tag[18 +: 6]),
    .bank_result_count(bank_result_count[21 +: 7]),
    .bank_result_addr(bank_result_addr[138 +: 46]),
    .bank_result_hit(bank_result_hit[3]),
    .bank_result_confidence(bank_result_confidence[6 +: 2]),
    .bank_result_vector(bank_result_vector[192 +: 64]),
    .event_writeback(bank_writeback[3]),
    .event_dropped_writeback(bank_dropped_writeback[3])
  );

  dir_bank #(
    .BANK(4)
  ) u_bank_4 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .launch_valid(launch_valid[4]),
    .launch_training(launch_training[4]),
    .launch_good(launch_good[4]),
    .launch_opcode(launch_opcode[12 +: 3]),
    .launch_port(launch_port[8 +: 2]),
    .launch_requester(launch_requester[24 +: 6]),
    .launch_tag(launch_tag[24 +: 6]),
    .launch_count(launch_count[28 +: 7]),
    .launch_addr(launch_addr[184 +: 46]),
    .bank_result_valid(bank_result_valid[4]),
    .bank_result_port(bank_result_port[8 +: 2]),
    .bank_result_opcode(bank_result_opcode[12 +: 3]),
    .bank_result_requester(bank_result_requester[24 +: 6]),
    .bank_result_tag(bank_result_tag[24 +: 6]),
    .bank_result_count(bank_result_count[28 +: 7]),
    .bank_result_addr(bank_result_addr[184 +: 46]),
    .bank_result_hit(bank_result_hit[4]),
    .bank_result_confidence(bank_result_confidence[8 +: 2]),
    .bank_result_vector(bank_result_vector[256 +: 64]),
    .event_writeback(bank_writeback[4]),
    .event_dropped_writeback(bank_dropped_writeback[4])
  );

  dir_bank #(
    .BANK(5)
  ) u_bank_5 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .launch_valid(launch_valid[5]),
    .launch_training(launch_training[5]),
    .launch_good(launch_good[5]),
    .launch_opcode(launch_opcode[15 +: 3]),
    .launch_port(launch_port[10 +: 2]),
    .launch_requester(launch_requester[30 +: 6]),
    .launch_tag(launch_tag[30 +: 6]),
    .launch_count(launch_count[35 +: 7]),
    .launch_addr(launch_addr[230 +: 46]),
    .bank_result_valid(bank_result_valid[5]),
    .bank_result_port(bank_result_port[10 +: 2]),
    .bank_result_opcode(bank_result_opcode[15 +: 3]),
    .bank_result_requester(bank_result_requester[30 +: 6]),
    .bank_result_tag(bank_result_tag[30 +: 6]),
    .bank_result_count(bank_result_count[35 +: 7]),
    .bank_result_addr(bank_result_addr[230 +: 46]),
    .bank_result_hit(bank_result_hit[5]),
    .bank_result_confidence(bank_result_confidence[10 +: 2]),
    .bank_result_vector(bank_result_vector[320 +: 64]),
    .event_writeback(bank_writeback[5]),
    .event_dropped_writeback(bank_dropped_writeback[5])
  );

  dir_bank #(
    .BANK(6)
  ) u_bank_6 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .launch_valid(launch_valid[6]),
    .launch_training(launch_training[6]),
    .launch_good(launch_good[6]),
    .launch_opcode(launch_opcode[18 +: 3]),
    .launch_port(launch_port[12 +: 2]),
    .launch_requester(launch_requester[36 +: 6]),
    .launch_tag(launch_tag[36 +: 6]),
    .launch_count(launch_count[42 +: 7]),
    .launch_addr(launch_addr[276 +: 46]),
    .bank_result_valid(bank_result_valid[6]),
    .bank_result_port(bank_result_port[12 +: 2]),
    .bank_result_opcode(bank_result_opcode[18 +: 3]),
    .bank_result_requester(bank_result_requester[36 +: 6]),
    .bank_result_tag(bank_result_tag[36 +: 6]),
    .bank_result_count(bank_result_count[42 +: 7]),
    .bank_result_addr(bank_result_addr[276 +: 46]),
    .bank_result_hit(bank_result_hit[6]),
    .bank_result_confidence(bank_result_confidence[12 +: 2]),
    .bank_result_vector(bank_result_vector[384 +: 64]),
    .event_writeback(bank_writeback[6]),
    .event_dropped_writeback(bank_dropped_writeback[6])
  );

  dir_bank #(
    .BANK(7)
  ) u_bank_7 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_row(walk_row),
    .launch_valid(launch_valid[7]),
    .launch_training(launch_training[7]),
    .launch_good(launch_good[7]),
    .launch_opcode(launch_opcode[21 +: 3]),
    .launch_port(launch_port[14 +: 2]),
    .launch_requester(launch_requester[42 +: 6]),
    .launch_tag(launch_tag[42 +: 6]),
    .launch_count(launch_count[49 +: 7]),
    .launch_addr(launch_addr[322 +: 46]),
    .bank_result_valid(bank_result_valid[7]),
    .bank_result_port(bank_result_port[14 +: 2]),
    .bank_result_opcode(bank_result_opcode[21 +: 3]),
    .bank_result_requester(bank_result_requester[42 +: 6]),
    .bank_result_tag(bank_result_tag[42 +: 6]),
    .bank_result_count(bank_result_count[49 +: 7]),
    .bank_result_addr(bank_result_addr[322 +: 46]),
    .bank_result_hit(bank_result_hit[7]),
    .bank_result_confidence(bank_result_confidence[14 +: 2]),
    .bank_result_vector(bank_result_vector[448 +: 64]),
    .event_writeback(bank_writeback[7]),
    .event_dropped_writeback(bank_dropped_writeback[7])
  );

  // ISSUE
  logic         force_broadcast;
  logic [1:0]   exact_min_conf;
  logic [4:0]   coarse_max_groups;
  logic [3:0]   direct_completion_valid;
  logic [23:0]  direct_completion_requester;
  logic [23:0]  direct_completion_tag;
  logic [1:0]   allocation_limit;
  logic [4:0]   free_first_id;
  logic [4:0]   free_second_id;
  logic [1:0]   allocate_valid;
  logic [3:0]   allocate_port;
  logic [11:0]  allocate_requester;
  logic [11:0]  allocate_tag;
  logic [3:0]   allocate_opcode;
  logic [13:0]  allocate_count;
  logic [19:0]  allocate_index;
  logic [127:0] allocate_dest;
  logic [91:0]  allocate_addr;
  logic [1:0]   fallback_valid;
  logic [127:0] fallback_dest;
  logic [91:0]  fallback_addr;
  logic [9:0]   fallback_collector;
  logic [1:0]   fallback_taken;
  logic [1:0]   mc_valid;
  logic [127:0] mc_dest;
  logic [91:0]  mc_addr;
  logic [9:0]   mc_collector;
  logic [1:0]   mc_handshake;
  logic [1:0]   mc_fallback;
  logic [1:0]   event_multicasts;

  dir_issue u_issue (
    .clk(core_clk),
    .rst(rst),
    .outputs_enable(outputs_enable),
    .scan_en(scan_en),
    .bank_result_valid(bank_result_valid),
    .bank_result_port(bank_result_port),
    .bank_result_opcode(bank_result_opcode),
    .bank_result_requester(bank_result_requester),
    .bank_result_tag(bank_result_tag),
    .bank_result_count(bank_result_count),
    .bank_result_addr(bank_result_addr),
    .bank_result_hit(bank_result_hit),
    .bank_result_confidence(bank_result_confidence),
    .bank_result_vector(bank_result_vector),
    .coarse_valid(coarse_valid),
    .coarse_groups(coarse_groups),
    .coarse_index(coarse_index),
    .force_broadcast(force_broadcast),
    .exact_min_conf(exact_min_conf),
    .coarse_max_groups(coarse_max_groups),
    .lane_credit_return(lane_credit_return),
    .direct_completion_valid(direct_completion_valid),
    .direct_completion_requester(direct_completion_requester),
    .direct_completion_tag(direct_completion_tag),
    .allocation_limit(allocation_limit),
    .free_first_id(free_first_id),
    .free_second_id(free_second_id),
    .allocate_valid(allocate_valid),
    .allocate_port(allocate_port),
    .allocate_requester(allocate_requester),
    .allocate_tag(allocate_tag),
    .allocate_opcode(allocate_opcode),
    .allocate_count(allocate_count),
    .allocate_index(allocate_index),
    .allocate_dest(allocate_dest),
    .allocate_addr(allocate_addr),
    .fallback_valid(fallback_valid),
    .fallback_dest(fallback_dest),
    .fallback_addr(fallback_addr),
    .fallback_collector(fallback_collector),
    .fallback_taken(fallback_taken),
    .mc_valid(mc_valid),
    .mc_ready({mc1_ready, mc0_ready}),
    .mc_dest(mc_dest),
    .mc_addr(mc_addr),
    .mc_collector(mc_collector),
    .mc_handshake(mc_handshake),
    .mc_fallback(mc_fallback),
    .event_multicasts(event_multicasts)
  );

  assign mc0_valid = mc_valid[0];
  assign mc0_dest = mc_dest[63:0];
  assign mc0_addr = mc_addr[45:0];
  assign mc0_collector = mc_collector[4:0];
  assign mc1_valid = mc_valid[1];
  assign mc1_dest = mc_dest[127:64];
  assign mc1_addr = mc_addr[91:46];
  assign mc1_collector = mc_collector[9:5];

  // COLLECTORS
  logic         collector_completion_valid;
  logic [1:0]   collector_completion_port;
  logic [5:0]   collector_completion_requester;
  logic [5:0]   collector_completion_tag;
  logic [1:0]   collector_completion_status;
  logic         event_fallbacks;
  logic [1:0]   event_dropped_trainings;
  logic [2:0]   event_stray_acks;

  dir_collectors #(
    .COLLECTORS(COLLECTORS)
  ) u_collectors (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .ack_valid({ack3_valid, ack2_valid, ack1_valid, ack0_valid}),
    .ack_agent({ack3_agent, ack2_agent, ack1_agent, ack0_agent}),
    .ack_collector({ack3_collector, ack2_collector, ack1_collector, ack0_collector}),
    .ack_sharer({ack3_sharer, ack2_sharer, ack1_sharer, ack0_sharer}),
    .mc_handshake(mc_handshake),
    .mc_fallback(mc_fallback),
    .mc_collector(mc_collector),
    .allocation_limit(allocation_limit),
    .free_first_id(free_first_id),
    .free_second_id(free_second_id),
    .allocate_valid(allocate_valid),
    .allocate_port(allocate_port),
    .allocate_requester(allocate_requester),
    .allocate_tag(allocate_tag),
    .allocate_opcode(allocate_opcode),
    .allocate_count(allocate_count),
    .allocate_index(allocate_index),
    .allocate_dest(allocate_dest),
    .allocate_addr(allocate_addr),
    .fallback_valid(fallback_valid),
    .fallback_dest(fallback_dest),
    .fallback_addr(fallback_addr),
    .fallback_collector(fallback_collector),
    .fallback_taken(fallback_taken),
    .collector_completion_valid(collector_completion_valid),
    .collector_completion_port(collector_completion_port),
    .collector_completion_requester(collector_completion_requester),
    .collector_completion_tag(collector_completion_tag),
    .collector_completion_status(collector_completion_status),
    .train_valid(train_valid),
    .train_addr(train_addr),
    .train_evict(train_evict),
    .train_requester(train_requester),
    .train_good(train_good),
    .train_ready(train_ready),
    .coarse_train_valid(coarse_train_valid),
    .coarse_train_port(coarse_train_port),
    .coarse_train_index(coarse_train_index),
    .coarse_train_groups(coarse_train_groups),
    .coarse_train_ready(coarse_train_ready),
    .event_fallbacks(event_fallbacks),
    .event_dropped_trainings(event_dropped_trainings),
    .event_stray_acks(event_stray_acks)
  );

  // COMPLETION
  logic [3:0]  cpl_valid;
  logic [23:0] cpl_requester;
  logic [23:0] cpl_tag;
  logic [7:0]  cpl_status;
  logic [2:0]  event_completions;

  dir_completion u_completion (
    .clk(core_clk),
    .rst(rst),
    .outputs_enable(outputs_enable),
    .direct_completion_valid(direct_completion_valid),
    .direct_completion_requester(direct_completion_requester),
    .direct_completion_tag(direct_completion_tag),
    .collector_completion_valid(collector_completion_valid),
    .collector_completion_port(collector_completion_port),
    .collector_completion_requester(collector_completion_requester),
    .collector_completion_tag(collector_completion_tag),
    .collector_completion_status(collector_completion_status),
    .completion_credit_return(completion_credit_return),
    .cpl_valid(cpl_valid),
    .cpl_ready({cpl3_ready, cpl2_ready, cpl1_ready, cpl0_ready}),
    .cpl_requester(cpl_requester),
    .cpl_tag(cpl_tag),
    .cpl_status(cpl_status),
    .event_completions(event_completions)
  );

  assign cpl0_valid = cpl_valid[0];
  assign cpl0_requester = cpl_requester[0 +: 6];
  assign cpl0_tag = cpl_tag[0 +: 6];
  assign cpl0_status = cpl_status[0 +: 2];

  assign cpl1_valid = cpl_valid[1];
  assign cpl1_requester = cpl_requester[6 +: 6];
  assign cpl1_tag = cpl_tag[6 +: 6];
  assign cpl1_status = cpl_status[2 +: 2];

  assign cpl2_valid = cpl_valid[2];
  assign cpl2_requester = cpl_requester[12 +: 6];
  assign cpl2_tag = cpl_tag[12 +: 6];
  assign cpl2_status = cpl_status[4 +: 2];

  assign cpl3_valid = cpl_valid[3];
  assign cpl3_requester = cpl_requester[18 +: 6];
  assign cpl3_tag = cpl_tag[18 +: 6];
  assign cpl3_status = cpl_status[6 +: 2];

  // REGISTERS
  dir_registers #(
    .COLLECTORS(COLLECTORS)
  ) u_registers (
    .clk(core_clk),
    .rst(rst),
    .handshake_rst(handshake_rst),
    .walk_active(walk_active),
    .cfg_clk(register_clk),
    .cfg_rst(register_rst),
    .cfg_outputs_enable(register_outputs_enable),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .force_broadcast(force_broadcast),
    .exact_min_conf(exact_min_conf),
    .coarse_max_groups(coarse_max_groups),
    .event_lookups(event_lookups),
    .event_multicasts(event_multicasts),
    .event_fallbacks(event_fallbacks),
    .event_writebacks(event_writebacks),
    .event_dropped_writebacks(event_dropped_writebacks),
    .event_dropped_trainings(event_dropped_trainings),
    .event_stray_acks(event_stray_acks),
    .event_reserved_opcodes(event_reserved_opcodes),
    .event_completions(event_completions)
  );

endmodule
