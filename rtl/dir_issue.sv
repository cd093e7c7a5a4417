// Issue unit: bank result capture, first-round source choice, lane queues and the two multicast lanes.
module dir_issue (
  input  logic         clk,
  input  logic         rst,
  input  logic         outputs_enable,
  input  logic         scan_en,

  // BANK RESULTS
  input  logic [7:0]   bank_result_valid,
  input  logic [15:0]  bank_result_port,
  // Results carry only INV, UPGRADE and EVICT, whose codes fit the low two bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  bank_result_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0]  bank_result_requester,
  input  logic [47:0]  bank_result_tag,
  input  logic [55:0]  bank_result_count,
  input  logic [367:0] bank_result_addr,
  input  logic [7:0]   bank_result_hit,
  input  logic [15:0]  bank_result_confidence,
  input  logic [511:0] bank_result_vector,

  // COARSE ENTRIES
  input  logic [3:0]   coarse_valid,
  input  logic [63:0]  coarse_groups,
  input  logic [39:0]  coarse_index,

  // CONFIGURATION
  input  logic         force_broadcast,
  input  logic [1:0]   exact_min_conf,
  input  logic [4:0]   coarse_max_groups,

  // CREDITS AND DIRECT COMPLETIONS
  output logic [3:0]   lane_credit_return,
  output logic [3:0]   direct_completion_valid,
  output logic [23:0]  direct_completion_requester,
  output logic [23:0]  direct_completion_tag,

  // ALLOCATION
  input  logic [1:0]   allocation_limit,
  input  logic [4:0]   free_first_id,
  input  logic [4:0]   free_second_id,
  output logic [1:0]   allocate_valid,
  output logic [3:0]   allocate_port,
  output logic [11:0]  allocate_requester,
  output logic [11:0]  allocate_tag,
  output logic [3:0]   allocate_opcode,
  output logic [13:0]  allocate_count,
  output logic [19:0]  allocate_index,
  output logic [127:0] allocate_dest,
  output logic [91:0]  allocate_addr,

  // FALLBACKS
  input  logic [1:0]   fallback_valid,
  input  logic [127:0] fallback_dest,
  input  logic [91:0]  fallback_addr,
  input  logic [9:0]   fallback_collector,
  output logic [1:0]   fallback_taken,

  // MULTICAST PINS
  output logic [1:0]   mc_valid,
  input  logic [1:0]   mc_ready,
  output logic [127:0] mc_dest,
  output logic [91:0]  mc_addr,
  output logic [9:0]   mc_collector,
  output logic [1:0]   mc_handshake,        // per lane: mc_collector is taken at this edge
  output logic [1:0]   mc_fallback,         // per lane: the multicast is a fallback

  // EVENTS
  output logic [1:0]   event_multicasts
);

  localparam int DEPTH = dir_pkg::LANE_QUEUE_DEPTH;
  localparam int ENTRY_WIDTH = 141;

  // RESULT CAPTURE (EDGE 4)
  logic [7:0]  captured_valid;
  logic [1:0]  captured_port [8];
  logic [1:0]  captured_opcode [8];
  logic [5:0]  captured_requester [8];
  logic [5:0]  captured_tag [8];
  logic [6:0]  captured_count [8];
  logic [45:0] captured_addr [8];
  logic [7:0]  captured_hit;
  logic [1:0]  captured_confidence [8];
  logic [63:0] captured_vector [8];
  logic [3:0]  captured_coarse_valid;
  logic [15:0] captured_groups [4];
  logic [9:0]  captured_index [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 8'd0;
      captured_coarse_valid <= 4'd0;
    end else begin
      captured_valid <= bank_result_valid;
      captured_coarse_valid <= coarse_valid;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_capture
    logic        capture_clk;
    logic [1:0]  port;
    logic [1:0]  opcode;
    logic [5:0]  requester;
    logic [5:0]  tag;
    logic [6:0]  count;
    logic [45:0] addr;
    logic        hit;
    logic [1:0]  confidence;
    logic [63:0] vector;

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(bank_result_valid[b]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      port <= bank_result_port[b*2 +: 2];
      opcode <= bank_result_opcode[b*3 +: 2];
      requester <= bank_result_requester[b*6 +: 6];
      tag <= bank_result_tag[b*6 +: 6];
      count <= bank_result_count[b*7 +: 7];
      addr <= bank_result_addr[b*46 +: 46];
      hit <= bank_result_hit[b];
      confidence <= bank_result_confidence[b*2 +: 2];
      vector <= bank_result_vector[b*64 +: 64];
    end

    assign captured_port[b] = port;
    assign captured_opcode[b] = opcode;
    assign captured_requester[b] = requester;
    assign captured_tag[b] = tag;
    assign captured_count[b] = count;
    assign captured_addr[b] = addr;
    assign captured_hit[b] = hit;
    assign captured_confidence[b] = confidence;
    assign captured_vector[b] = vector;
  end

  for (genvar p = 0; p < 4; p++) begin : g_coarse_capture
    logic        capture_clk;
    logic [15:0] groups;
    logic [9:0]  index;

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(coarse_valid[p]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      groups <= coarse_groups[p*16 +: 16];
      index <= coarse_index[p*10 +: 10];
    end

    assign captured_groups[p] = groups;
    assign captured_index[p] = index;
  end

  // SOURCE CHOICE (STAGE S, EDGE 5)
  logic [3:0]             source_valid;
  logic [3:0]             source_zero;
  logic [ENTRY_WIDTH-1:0] source_entry [4];
  logic [5:0]             source_requester [4];
  logic [5:0]             source_tag [4];

  for (genvar p = 0; p < 4; p++) begin : g_source
    logic [7:0]  select;
    logic [1:0]  opcode;
    logic [5:0]  requester;
    logic [6:0]  count;
    logic [45:0] addr;
    logic        hit;
    logic [1:0]  confidence;
    logic [63:0] vector;
    logic [15:0] groups;
    logic [4:0]  group_count;
    logic [63:0] expanded;
    logic [63:0] requester_bit;
    logic [63:0] keep;
    logic        is_inv;
    logic        is_upgrade;
    logic        exact_ok;
    logic        coarse_ok;
    logic [63:0] predicted;
    logic [63:0] dest;

    // PORT'S BANK RESULT
    // The scheduler grants a port at most one bank a cycle, so select is one-hot or zero.
    always_comb begin
      opcode = 2'd0;
      requester = 6'd0;
      count = 7'd0;
      addr = 46'd0;
      hit = 1'b0;
      confidence = 2'd0;
      vector = 64'd0;
      source_tag[p] = 6'd0;
      for (int b = 0; b < 8; b++) begin
        select[b] = captured_valid[b] && (captured_port[b] == 2'(p));
        opcode = opcode | ({2{select[b]}} & captured_opcode[b]);
        requester = requester | ({6{select[b]}} & captured_requester[b]);
        count = count | ({7{select[b]}} & captured_count[b]);
        addr = addr | ({46{select[b]}} & captured_addr[b]);
        hit = hit | (select[b] && captured_hit[b]);
        confidence = confidence | ({2{select[b]}} & captured_confidence[b]);
        vector = vector | ({64{select[b]}} & captured_vector[b]);
        source_tag[p] = source_tag[p] | ({6{select[b]}} & captured_tag[b]);
      end
    end

    assign source_valid[p] = |select;
    assign source_requester[p] = requester;
    assign source_zero[p] = count == 7'd0;

    // COARSE SET
    assign groups = captured_groups[p];

    always_comb begin
      for (int a = 0; a < 64; a++) begin
        expanded[a] = groups[a / 4];
      end
    end

    dir_popcount #(
      .LEVELS(4)
    ) u_group_count (
      .bits(groups),
      .count(group_count)
    );

    // FIRST-ROUND SET
    assign is_inv = opcode == dir_pkg::OP_INV[1:0];
    assign is_upgrade = opcode == dir_pkg::OP_UPGRADE[1:0];
    assign requester_bit = 64'd1 << requester;
    assign keep = is_inv ? ~requester_bit : {64{1'b1}};
    assign exact_ok = hit && (confidence >= exact_min_conf) && (|(vector & keep));
    assign coarse_ok = (|groups) && (group_count <= coarse_max_groups) && (|(expanded & keep));

    always_comb begin
      if (force_broadcast) begin
        predicted = {64{1'b1}};
      end else if (exact_ok) begin
        predicted = vector;
      end else if (coarse_ok) begin
        predicted = expanded;
      end else begin
        predicted = {64{1'b1}};
      end
    end

    always_comb begin
      if (is_inv) begin
        dest = predicted & keep;
      end else if (is_upgrade) begin
        dest = predicted | requester_bit;
      end else begin
        dest = predicted;
      end
    end

    assign source_entry[p] = {captured_index[p], count, opcode, source_tag[p], requester, addr, dest};
  end

  // LANE QUEUES
  logic [3:0]             head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry [4];
  logic [3:0]             queue_pop;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic [2:0]             occupancy;
    logic [1:0]             read_pointer;
    logic [1:0]             write_pointer;
    logic                   push;
    logic [ENTRY_WIDTH-1:0] entry [DEPTH];

    assign push = source_valid[p] && !source_zero[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy <= 3'd0;
        read_pointer <= 2'd0;
        write_pointer <= 2'd0;
      end else begin
        occupancy <= occupancy + 3'(push) - 3'(queue_pop[p]);
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (queue_pop[p]) begin
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic                   entry_clk;
      logic [ENTRY_WIDTH-1:0] data;

      dir_clock_gate u_gate (
        .clk(clk),
        .enable(push && (write_pointer == 2'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= source_entry[p];
      end

      assign entry[e] = data;
    end

    assign head_valid[p] = occupancy != 3'd0;
    assign head_entry[p] = entry[read_pointer];

    // Credits bound the queue, so a push never meets a full one.
    // Checks start at the first synchronized reset of this clock domain, because from a random start
    // rst can be low for a few edges before the reset reaches the synchronizer's last flops. Synthesis
    // must read an empty branch here and no flag, or Yosys orders its internal objects differently and
    // maps another netlist. Sign-off accepts a guard only around assertions, so the flag is declared in
    // the named branch.
    always_ff @(posedge clk) begin
      if (!rst) begin : checks
`ifndef SYNTHESIS
        static logic reset_seen = 1'b0;

        if (reset_seen) begin
          assert (!push || (occupancy != 3'(DEPTH)) || queue_pop[p]);
          assert (!queue_pop[p] || head_valid[p]);
          assert (!source_valid[p] || captured_coarse_valid[p]);
        end
      end else begin
        checks.reset_seen <= 1'b1;
`endif
      end
    end
  end

  // DIRECT COMPLETIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      direct_completion_valid <= 4'd0;
    end else begin
      direct_completion_valid <= source_valid & source_zero;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (source_valid[p] && source_zero[p]) begin
        direct_completion_requester[p*6 +: 6] <= source_requester[p];
        direct_completion_tag[p*6 +: 6] <= source_tag[p];
      end
    end
  end

  // LANE CREDIT RETURN
  // A count-zero result and a pop of the same port can meet in one cycle, so returns are
  // counted and sent one per cycle.
  logic [3:0] credit_zero;
  logic [3:0] credit_pop;
  logic [2:0] credit_pending [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_zero <= 4'd0;
      credit_pop <= 4'd0;
      lane_credit_return <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        credit_pending[p] <= 3'd0;
      end
    end else begin
      credit_zero <= source_valid & source_zero;
      credit_pop <= queue_pop;
      for (int p = 0; p < 4; p++) begin
        lane_credit_return[p] <= (credit_pending[p] != 3'd0) || credit_zero[p] || credit_pop[p];
        credit_pending[p] <= credit_pending[p] + 3'(credit_zero[p]) + 3'(credit_pop[p]) - 3'((credit_pending[p] != 3'd0) || credit_zero[p] || credit_pop[p]);
      end
    end
  end

  // PORT ROUND ROBIN (STAGE A, EDGE 6)
  logic [1:0]             round_robin;
  logic [3:0]             port_first;
  logic [3:0]             port_second;
  logic                   port_first_found;
  logic                   port_second_found;
  logic [1:0]             port_first_index;
  logic [1:0]             port_second_index;

  always_comb begin
    logic [1:0] candidate;
    port_first = 4'd0;
    port_second = 4'd0;
    port_first_found = 1'b0;
    port_second_found = 1'b0;
    port_first_index = 2'd0;
    port_second_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      candidate = round_robin + 2'(k);
      if (head_valid[candidate] && port_first_found && !port_second_found) begin
        port_second[candidate] = 1'b1;
        port_second_index = candidate;
        port_second_found = 1'b1;
      end
      if (head_valid[candidate] && !port_first_found) begin
        port_first[candidate] = 1'b1;
        port_first_index = candidate;
        port_first_found = 1'b1;
      end
    end
  end

  // First and second port heads, in round-robin order
  logic [ENTRY_WIDTH-1:0] port_entry [2];

  always_comb begin
    port_entry[0] = '0;
    port_entry[1] = '0;
    for (int p = 0; p < 4; p++) begin
      port_entry[0] = port_entry[0] | ({ENTRY_WIDTH{port_first[p]}} & head_entry[p]);
      port_entry[1] = port_entry[1] | ({ENTRY_WIDTH{port_second[p]}} & head_entry[p]);
    end
  end

  // LANE PICKS
  // Fallbacks go first and need no collector. New issues are limited by the collectors and by the
  // room in both store write queues.
  logic [1:0] lane_free;
  logic [1:0] free_lanes;
  logic [1:0] fallback_count;
  logic [1:0] fallback_take;
  logic [1:0] ports_ready;
  logic [1:0] port_room;
  logic [1:0] port_take;
  logic [1:0] picks;
  logic [1:0] lane_load;
  logic       stage_valid [2];
  logic       skid_valid [2];

  assign lane_free[0] = !stage_valid[0] || !skid_valid[0];
  assign lane_free[1] = !stage_valid[1] || !skid_valid[1];
  assign free_lanes = {1'b0, lane_free[0]} + {1'b0, lane_free[1]};
  assign fallback_count = {1'b0, fallback_valid[0]} + {1'b0, fallback_valid[1]};
  assign fallback_take = (fallback_count < free_lanes) ? fallback_count : free_lanes;
  assign ports_ready = {1'b0, port_first_found} + {1'b0, port_second_found};
  assign port_room = free_lanes - fallback_take;

  always_comb begin
    port_take = port_room;
    if (allocation_limit < port_take) begin
      port_take = allocation_limit;
    end
    if (ports_ready < port_take) begin
      port_take = ports_ready;
    end
  end

  assign picks = fallback_take + port_take;
  assign lane_load[0] = lane_free[0] && (picks != 2'd0);
  assign lane_load[1] = lane_free[1] && ((picks == 2'd2) || ((picks == 2'd1) && !lane_free[0]));
  assign fallback_taken = {fallback_take == 2'd2, fallback_take != 2'd0};

  // Pick data: kind, collector, address and dest. The kind bit tells a collector's fallback from
  // its first round.
  logic [115:0] fallback_pick [2];
  logic [115:0] port_pick [2];
  logic [115:0] pick [2];
  logic [115:0] lane_data [2];

  assign fallback_pick[0] = {1'b1, fallback_collector[4:0], fallback_addr[45:0], fallback_dest[63:0]};
  assign fallback_pick[1] = {1'b1, fallback_collector[9:5], fallback_addr[91:46], fallback_dest[127:64]};
  assign port_pick[0] = {1'b0, free_first_id, port_entry[0][109:0]};
  assign port_pick[1] = {1'b0, free_second_id, port_entry[1][109:0]};

  always_comb begin
    if (fallback_take != 2'd0) begin
      pick[0] = fallback_pick[0];
    end else begin
      pick[0] = port_pick[0];
    end
    if (fallback_take == 2'd2) begin
      pick[1] = fallback_pick[1];
    end else if (fallback_take == 2'd1) begin
      pick[1] = port_pick[0];
    end else begin
      pick[1] = port_pick[1];
    end
  end

  assign lane_data[0] = pick[0];
  assign lane_data[1] = lane_free[0] ? pick[1] : pick[0];

  // ALLOCATION
  assign allocate_valid = {port_take == 2'd2, port_take != 2'd0};
  assign allocate_port = {port_second_index, port_first_index};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      allocate_dest[k*64 +: 64] = port_entry[k][63:0];
      allocate_addr[k*46 +: 46] = port_entry[k][109:64];
      allocate_requester[k*6 +: 6] = port_entry[k][115:110];
      allocate_tag[k*6 +: 6] = port_entry[k][121:116];
      allocate_opcode[k*2 +: 2] = port_entry[k][123:122];
      allocate_count[k*7 +: 7] = port_entry[k][130:124];
      allocate_index[k*10 +: 10] = port_entry[k][140:131];
    end
  end

  assign queue_pop = ({4{port_take != 2'd0}} & port_first) | ({4{port_take == 2'd2}} & port_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin <= 2'd0;
    end else if (port_take == 2'd2) begin
      round_robin <= port_second_index + 2'd1;
    end else if (port_take == 2'd1) begin
      round_robin <= port_first_index + 2'd1;
    end
  end

  // MULTICAST LANES (STAGE REGISTER AT EDGE 6, OUTPUT REGISTER AT EDGE 7)
  // The output register loads on mc_ready. The stage register moves on whenever the skid buffer
  // is empty, into the output register or else into the skid buffer.
  logic [1:0] handshake;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic         stage_clk;
    logic         skid_clk;
    logic         output_clk;
    logic [115:0] stage_data;
    logic [115:0] skid_data;
    logic [115:0] output_data;
    logic         output_valid;
    logic         stage_move;
    logic         output_load;

    assign stage_move = stage_valid[l] && !skid_valid[l];
    assign output_load = !output_valid || mc_ready[l];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[l] <= 1'b0;
        skid_valid[l] <= 1'b0;
        output_valid <= 1'b0;
      end else begin
        stage_valid[l] <= lane_load[l] || (stage_valid[l] && !stage_move);
        skid_valid[l] <= !output_load && (skid_valid[l] || stage_valid[l]);
        if (output_load) begin
          output_valid <= skid_valid[l] || stage_valid[l];
        end
      end
    end

    // STAGE REGISTER
    dir_clock_gate u_stage_gate (
      .clk(clk),
      .enable(lane_load[l]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= lane_data[l];
    end

    // SKID BUFFER
    dir_clock_gate u_skid_gate (
      .clk(clk),
      .enable(stage_move),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= stage_data;
    end

    // OUTPUT REGISTER
    dir_clock_gate u_output_gate (
      .clk(clk),
      .enable(output_load && (skid_valid[l] || stage_valid[l])),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_data <= skid_valid[l] ? skid_data : stage_data;
    end

    assign mc_valid[l] = output_valid && outputs_enable;
    assign mc_dest[l*64 +: 64] = output_data[63:0];
    assign mc_addr[l*46 +: 46] = output_data[109:64];
    assign mc_collector[l*5 +: 5] = output_data[114:110];
    assign mc_fallback[l] = output_data[115];
    assign handshake[l] = output_valid && mc_ready[l];
  end

  assign mc_handshake = handshake;

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      event_multicasts <= 2'd0;
    end else begin
      event_multicasts <= {handshake[0] && handshake[1], handshake[0] ^ handshake[1]};
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin : checks
`ifndef SYNTHESIS
      static logic reset_seen = 1'b0;

      if (reset_seen) begin
        assert (!lane_load[0] || lane_free[0]);
        assert (!lane_load[1] || lane_free[1]);
        assert (2'(lane_load[0]) + 2'(lane_load[1]) == picks);
      end
    end else begin
      checks.reset_seen <= 1'b1;
`endif
    end
  end

endmodule
