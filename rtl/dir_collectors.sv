// Ack collectors with their records, stores, ack counting, fallback and training launch.
module dir_collectors #(
  parameter int COLLECTORS = 24
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ACKNOWLEDGE PINS
  input  logic [3:0]   ack_valid,
  input  logic [23:0]  ack_agent,
  input  logic [19:0]  ack_collector,
  input  logic [3:0]   ack_sharer,

  // MULTICAST HANDSHAKES
  input  logic [1:0]   mc_handshake,
  input  logic [1:0]   mc_fallback,          // the handshake is a fallback's
  input  logic [9:0]   mc_collector,

  // ALLOCATION FROM ISSUE
  output logic [1:0]   allocation_limit,
  output logic [4:0]   free_first_id,
  output logic [4:0]   free_second_id,
  input  logic [1:0]   allocate_valid,       // slot 1 takes the second free ID
  input  logic [3:0]   allocate_port,
  input  logic [11:0]  allocate_requester,
  input  logic [11:0]  allocate_tag,
  input  logic [3:0]   allocate_opcode,      // low bits, INV, UPGRADE or EVICT
  input  logic [13:0]  allocate_count,
  input  logic [19:0]  allocate_index,
  input  logic [127:0] allocate_dest,
  input  logic [91:0]  allocate_addr,

  // FALLBACK QUEUE TO ISSUE
  output logic [1:0]   fallback_valid,       // entry 0 is the head
  output logic [127:0] fallback_dest,
  output logic [91:0]  fallback_addr,
  output logic [9:0]   fallback_collector,
  input  logic [1:0]   fallback_taken,       // 2'b01 head, 2'b11 both

  // COMPLETION
  output logic         collector_completion_valid,
  output logic [1:0]   collector_completion_port,
  output logic [5:0]   collector_completion_requester,
  output logic [5:0]   collector_completion_tag,
  output logic [1:0]   collector_completion_status,

  // BANK TRAINING
  output logic         train_valid,
  output logic [45:6]  train_addr,
  output logic         train_evict,
  output logic [5:0]   train_requester,
  output logic         train_good,
  input  logic [7:0]   train_ready,

  // COARSE TRAINING
  output logic         coarse_train_valid,
  output logic [1:0]   coarse_train_port,
  output logic [9:0]   coarse_train_index,
  output logic [15:0]  coarse_train_groups,
  input  logic [3:0]   coarse_train_ready,

  // EVENTS
  output logic         event_fallbacks,
  output logic [1:0]   event_dropped_trainings,
  output logic [2:0]   event_stray_acks
);

  localparam int N = COLLECTORS;

  // COLLECTOR STATE
  logic [N-1:0] busy;
  logic [N-1:0] landed;
  logic [N-1:0] fallback_sent;
  logic [N-1:0] fallback_waiting;
  logic [N-1:0] issued;
  logic [1:0]   record_port [N];
  logic [5:0]   record_requester [N];
  logic [5:0]   record_tag [N];
  logic [1:0]   record_opcode [N];     // low bits, INV, UPGRADE or EVICT
  logic [6:0]   record_count [N];
  logic [9:0]   record_index [N];
  logic [6:0]   expected_acks [N];
  logic [6:0]   seen_acks [N];
  logic [6:0]   sharer_acks [N];
  logic [15:0]  observed_groups [N];

  // FREE COLLECTORS
  logic [N-1:0] free;
  logic [N-1:0] free_first;
  logic [N-1:0] free_second;
  logic         free_any;
  logic         free_two;

  assign free = ~busy;

  always_comb begin
    logic first_found;
    logic second_found;
    first_found = 1'b0;
    second_found = 1'b0;
    for (int c = 0; c < N; c++) begin
      free_first[c] = free[c] && !first_found;
      free_second[c] = free[c] && first_found && !second_found;
      second_found = second_found || (free[c] && first_found);
      first_found = first_found || free[c];
    end
  end

  assign free_any = |free;
  assign free_two = |(free & ~free_first);

  always_comb begin
    free_first_id = 5'd0;
    free_second_id = 5'd0;
    for (int c = 0; c < N; c++) begin
      free_first_id = free_first_id | ({5{free_first[c]}} & 5'(c));
      free_second_id = free_second_id | ({5{free_second[c]}} & 5'(c));
    end
  end

  // STORE WRITE QUEUES
  logic [1:0]  targets_room;
  logic [1:0]  addresses_room;
  logic        targets_write;
  logic [4:0]  targets_write_id;
  logic [63:0] targets_write_data;
  logic        addresses_write;
  logic [4:0]  addresses_write_id;
  logic [45:0] addresses_write_data;
  logic [9:0]  allocate_id;
  logic [1:0]  collector_limit;
  logic [1:0]  queue_limit;

  assign allocate_id = {free_second_id, free_first_id};

  dir_store_queue #(
    .WIDTH(64)
  ) u_targets_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(allocate_valid),
    .push_id(allocate_id),
    .push_data(allocate_dest),
    .room(targets_room),
    .write(targets_write),
    .write_id(targets_write_id),
    .write_data(targets_write_data)
  );

  dir_store_queue #(
    .WIDTH(46)
  ) u_addresses_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(allocate_valid),
    .push_id(allocate_id),
    .push_data(allocate_addr),
    .room(addresses_room),
    .write(addresses_write),
    .write_id(addresses_write_id),
    .write_data(addresses_write_data)
  );

  assign collector_limit = free_two ? 2'd2 : {1'b0, free_any};
  assign queue_limit = (targets_room < addresses_room) ? targets_room : addresses_room;
  assign allocation_limit = (collector_limit < queue_limit) ? collector_limit : queue_limit;

  // Expected acks are counted as the targeted vector lands, which is always before the multicast
  // can go out, so the count stays off the allocation path.
  logic [6:0] landing_acks;

  dir_popcount #(
    .LEVELS(6)
  ) u_landing_count (
    .bits(targets_write_data),
    .count(landing_acks)
  );

  // SERVICE STAGE
  logic         service_valid;
  logic [N-1:0] service_grant;
  logic [4:0]   service_id;
  logic         service_fallback;
  logic [63:0]  targets_read_data;
  logic [45:0]  addresses_read_data;
  logic         store_read;
  logic [4:0]   store_read_id;

  // COLLECTOR STORES
  dir_regfile_64x64 u_targets (
    .clk(clk),
    .write(targets_write),
    .write_address({1'b0, targets_write_id}),
    .write_data(targets_write_data),
    .read(store_read),
    .read_address({1'b0, store_read_id}),
    .read_data(targets_read_data)
  );

  dir_regfile_32x46 u_addresses (
    .clk(clk),
    .write(addresses_write),
    .write_address(addresses_write_id),
    .write_data(addresses_write_data),
    .read(store_read),
    .read_address(store_read_id),
    .read_data(addresses_read_data)
  );

  // ACK INPUT REGISTERS (EDGE 1)
  logic [3:0]  ack_valid_in;
  logic [5:0]  ack_agent_in [4];
  logic [4:0]  ack_collector_in [4];
  logic [3:0]  ack_sharer_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_in <= 4'd0;
    end else begin
      ack_valid_in <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_sharer_in <= ack_sharer;
    for (int a = 0; a < 4; a++) begin
      ack_agent_in[a] <= ack_agent[a*6 +: 6];
      ack_collector_in[a] <= ack_collector[a*5 +: 5];
    end
  end

  // MULTICAST HANDSHAKES (REGISTERED)
  // A collector's issued flag rises one edge after its first multicast handshake, so at the decode
  // edge it is high only for an ack sampled after that handshake. An ack sampled at or before it can
  // only belong to an earlier owner of the ID and is dropped as stray. Only a first round sets the
  // flag; a fallback's handshake instead tells its collector that the fallback has left.
  logic [1:0] sent_valid;
  logic [1:0] sent_fallback;
  logic [4:0] sent_collector [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 2'd0;
    end else begin
      sent_valid <= mc_handshake;
    end
  end

  always_ff @(posedge clk) begin
    sent_fallback <= mc_fallback;
    sent_collector[0] <= mc_collector[4:0];
    sent_collector[1] <= mc_collector[9:5];
  end

  // ACK DECODE (EDGE 2)
  // Every ID bit is compared, so IDs at or above COLLECTORS hit nothing.
  logic [3:0] ack_hit [N];
  logic [3:0] ack_valid_decoded;
  logic [3:0] ack_sharer_decoded;
  logic [3:0] ack_group_decoded [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_decoded <= 4'd0;
      for (int c = 0; c < N; c++) begin
        ack_hit[c] <= 4'd0;
      end
    end else begin
      ack_valid_decoded <= ack_valid_in;
      for (int c = 0; c < N; c++) begin
        for (int a = 0; a < 4; a++) begin
          ack_hit[c][a] <= ack_valid_in[a] && (ack_collector_in[a] == 5'(c)) && issued[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ack_sharer_decoded <= ack_sharer_in;
    for (int a = 0; a < 4; a++) begin
      ack_group_decoded[a] <= ack_agent_in[a][5:2];
    end
  end

  // ACK COUNT (EDGE 3)
  // An ack counts only for a collector still issued, so none counts after its release. Anything
  // else is stray.
  logic [3:0]  ack_take [N];
  logic [2:0]  ack_increment [N];
  logic [2:0]  sharer_increment [N];
  logic [15:0] group_hits [N];
  logic [15:0] ack_group_onehot [4];
  logic [3:0]  ack_taken;
  logic [3:0]  ack_stray;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      ack_group_onehot[a] = 16'd1 << ack_group_decoded[a];
    end
  end

  always_comb begin
    ack_taken = 4'd0;
    for (int c = 0; c < N; c++) begin
      ack_take[c] = ack_hit[c] & {4{issued[c]}};
      ack_increment[c] = 3'd0;
      sharer_increment[c] = 3'd0;
      group_hits[c] = 16'd0;
      for (int a = 0; a < 4; a++) begin
        ack_increment[c] = ack_increment[c] + 3'(ack_take[c][a]);
        sharer_increment[c] = sharer_increment[c] + 3'(ack_take[c][a] && ack_sharer_decoded[a]);
        group_hits[c] = group_hits[c] | ({16{ack_take[c][a] && ack_sharer_decoded[a]}} & ack_group_onehot[a]);
      end
      ack_taken = ack_taken | ack_take[c];
    end
  end

  assign ack_stray = ack_valid_decoded & ~ack_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_stray_acks <= 3'd0;
    end else begin
      event_stray_acks <= 3'(ack_stray[0]) + 3'(ack_stray[1]) + 3'(ack_stray[2]) + 3'(ack_stray[3]);
    end
  end

  // SERVICE DEMAND
  // Registered one cycle ahead of the arbiter. The collector in service is masked, which covers
  // the cycle in which its demand register is still stale.
  logic [N-1:0] need_fallback;
  logic [N-1:0] need_finish;
  logic [N-1:0] acks_done;
  logic [N-1:0] counted_short;
  logic [N-1:0] everyone_targeted;
  logic [N-1:0] service_ready;
  logic [6:0]   keep_count [N];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      keep_count[c] = (record_opcode[c] == dir_pkg::OP_INV[1:0]) ? 7'd63 : 7'd64;
      // An extra ack can carry the count past the number targeted, and the count saturates, so the
      // collector still decides. It decides only once its queued fallback has left, so that its ID
      // is never given out while a multicast of its own still waits.
      acks_done[c] = (seen_acks[c] >= expected_acks[c]) && !fallback_waiting[c];
      counted_short[c] = sharer_acks[c] < record_count[c];
      everyone_targeted[c] = expected_acks[c] == keep_count[c];
      service_ready[c] = busy[c] && landed[c] && !service_grant[c] && acks_done[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_fallback <= '0;
      need_finish <= '0;
    end else begin
      need_fallback <= service_ready & counted_short & ~everyone_targeted;
      need_finish <= service_ready & ~(counted_short & ~everyone_targeted);
    end
  end

  // FALLBACK QUEUE STATE
  logic [1:0]   fallback_occupancy;
  logic         fallback_room;

  // A fallback in service is counted against the queue before it is pushed.
  assign fallback_room = (fallback_occupancy + 2'(service_valid && service_fallback)) < 2'd2;

  // SERVICE ARBITER
  logic [N-1:0] service_request;
  logic [N-1:0] priority_mask;
  logic [N-1:0] masked_request;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;
  logic [N-1:0] grant;
  logic [N-1:0] grant_above;
  logic         grant_fallback;

  assign service_request = (need_finish | (need_fallback & {N{fallback_room}})) & ~service_grant;
  assign masked_request = service_request & priority_mask;

  always_comb begin
    logic masked_found;
    logic request_found;
    masked_found = 1'b0;
    request_found = 1'b0;
    for (int c = 0; c < N; c++) begin
      masked_first[c] = masked_request[c] && !masked_found;
      request_first[c] = service_request[c] && !request_found;
      masked_found = masked_found || masked_request[c];
      request_found = request_found || service_request[c];
    end
  end

  assign grant = (|masked_request) ? masked_first : request_first;

  // Priority moves to the collectors above the one granted
  always_comb begin
    logic granted;
    granted = 1'b0;
    for (int c = 0; c < N; c++) begin
      grant_above[c] = granted;
      granted = granted || grant[c];
    end
  end

  always_comb begin
    store_read_id = 5'd0;
    for (int c = 0; c < N; c++) begin
      store_read_id = store_read_id | ({5{grant[c]}} & 5'(c));
    end
  end

  assign store_read = |grant;
  assign grant_fallback = |(grant & need_fallback);

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
      service_valid <= 1'b0;
      service_grant <= '0;
    end else begin
      if (store_read) begin
        priority_mask <= grant_above;
      end
      service_valid <= store_read;
      service_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    service_id <= store_read_id;
    service_fallback <= grant_fallback;
  end

  // SERVICE ACTION
  // The stores were read at the grant edge, so their outputs hold this collector's rows now.
  logic [1:0]  action_port;
  logic [5:0]  action_requester;
  logic [5:0]  action_tag;
  logic [1:0]  action_opcode;
  logic [6:0]  action_count;
  logic [9:0]  action_index;
  logic [6:0]  action_expected;
  logic [6:0]  action_sharers;
  logic [15:0] action_groups;
  logic        action_fallback_sent;
  logic        action_short;
  logic        action_broadcast;
  logic        action_inv;
  logic [63:0] action_keep;
  logic        action_finish;
  logic        action_fallback;

  always_comb begin
    action_port = 2'd0;
    action_requester = 6'd0;
    action_tag = 6'd0;
    action_opcode = 2'd0;
    action_count = 7'd0;
    action_index = 10'd0;
    action_expected = 7'd0;
    action_sharers = 7'd0;
    action_groups = 16'd0;
    action_fallback_sent = 1'b0;
    for (int c = 0; c < N; c++) begin
      action_port = action_port | ({2{service_grant[c]}} & record_port[c]);
      action_requester = action_requester | ({6{service_grant[c]}} & record_requester[c]);
      action_tag = action_tag | ({6{service_grant[c]}} & record_tag[c]);
      action_opcode = action_opcode | ({2{service_grant[c]}} & record_opcode[c]);
      action_count = action_count | ({7{service_grant[c]}} & record_count[c]);
      action_index = action_index | ({10{service_grant[c]}} & record_index[c]);
      action_expected = action_expected | ({7{service_grant[c]}} & expected_acks[c]);
      action_sharers = action_sharers | ({7{service_grant[c]}} & sharer_acks[c]);
      action_groups = action_groups | ({16{service_grant[c]}} & observed_groups[c]);
      action_fallback_sent = action_fallback_sent | (service_grant[c] && fallback_sent[c]);
    end
  end

  assign action_inv = action_opcode == dir_pkg::OP_INV[1:0];
  assign action_short = action_sharers < action_count;
  assign action_broadcast = action_expected == (action_inv ? 7'd63 : 7'd64);
  assign action_keep = action_inv ? ~(64'd1 << action_requester) : {64{1'b1}};
  assign action_finish = service_valid && !service_fallback;
  assign action_fallback = service_valid && service_fallback;

  // COMPLETION
  always_ff @(posedge clk) begin
    if (rst) begin
      collector_completion_valid <= 1'b0;
    end else begin
      collector_completion_valid <= action_finish;
    end
  end

  always_ff @(posedge clk) begin
    collector_completion_port <= action_port;
    collector_completion_requester <= action_requester;
    collector_completion_tag <= action_tag;
    collector_completion_status <= {action_short, action_broadcast};
  end

  // BANK TRAINING
  // The ready flags lag a training by one cycle, so the bank or port sent to at the last edge is
  // taken as busy.
  logic [2:0] action_bank;
  logic       bank_ready;
  logic       coarse_ready;
  logic       bank_train;
  logic       coarse_train;

  assign action_bank = addresses_read_data[8:6];
  assign bank_ready = train_ready[action_bank] && !(train_valid && (train_addr[8:6] == action_bank));
  assign coarse_ready = coarse_train_ready[action_port] && !(coarse_train_valid && (coarse_train_port == action_port));
  assign bank_train = action_finish && bank_ready;
  assign coarse_train = action_finish && coarse_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      train_valid <= 1'b0;
      coarse_train_valid <= 1'b0;
      event_dropped_trainings <= 2'd0;
    end else begin
      train_valid <= bank_train;
      coarse_train_valid <= coarse_train;
      event_dropped_trainings <= 2'(action_finish && !bank_ready) + 2'(action_finish && !coarse_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (bank_train) begin
      train_addr <= addresses_read_data[45:6];
      train_evict <= action_opcode == dir_pkg::OP_EVICT[1:0];
      train_requester <= action_requester;
      train_good <= !action_fallback_sent && !action_short;
    end
  end

  // COARSE TRAINING
  always_ff @(posedge clk) begin
    if (coarse_train) begin
      coarse_train_port <= action_port;
      coarse_train_index <= action_index;
      coarse_train_groups <= action_groups;
    end
  end

  // FALLBACK QUEUE
  // Entry 0 is the head, and entry 1 moves up when the head alone is taken.
  logic [63:0] fallback_entry_dest [2];
  logic [45:0] fallback_entry_addr [2];
  logic [4:0]  fallback_entry_collector [2];
  logic [1:0]  fallback_taken_count;
  logic [1:0]  fallback_remaining;
  logic [1:0]  fallback_load;
  logic        fallback_shift;
  logic        fallback_push;

  assign fallback_push = action_fallback;
  assign fallback_taken_count = {1'b0, fallback_taken[0]} + {1'b0, fallback_taken[1]};
  assign fallback_remaining = fallback_occupancy - fallback_taken_count;
  assign fallback_shift = (fallback_remaining == 2'd1) && (fallback_taken_count == 2'd1);
  assign fallback_load[0] = fallback_shift || (fallback_push && (fallback_remaining == 2'd0));
  assign fallback_load[1] = fallback_push && (fallback_remaining == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fallback_occupancy <= 2'd0;
      event_fallbacks <= 1'b0;
    end else begin
      fallback_occupancy <= fallback_remaining + 2'(fallback_push);
      event_fallbacks <= fallback_push;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_fallback
    logic entry_clk;
    logic entry_push;

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(fallback_load[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (e == 0) begin : g_head
      assign entry_push = !fallback_shift;
    end else begin : g_tail
      assign entry_push = 1'b1;
    end

    logic [63:0] dest;
    logic [45:0] addr;
    logic [4:0]  collector;

    always_ff @(posedge entry_clk) begin
      if (entry_push) begin
        dest <= ~targets_read_data & action_keep;
        addr <= addresses_read_data;
        collector <= service_id;
      end else begin
        dest <= fallback_entry_dest[1];
        addr <= fallback_entry_addr[1];
        collector <= fallback_entry_collector[1];
      end
    end

    assign fallback_entry_dest[e] = dest;
    assign fallback_entry_addr[e] = addr;
    assign fallback_entry_collector[e] = collector;
    assign fallback_valid[e] = fallback_occupancy > 2'(e);
    assign fallback_dest[e*64 +: 64] = fallback_entry_dest[e];
    assign fallback_addr[e*46 +: 46] = fallback_entry_addr[e];
    assign fallback_collector[e*5 +: 5] = fallback_entry_collector[e];
  end

  // COLLECTORS
  logic [N-1:0] landing;

  for (genvar c = 0; c < N; c++) begin : g_collector
    logic allocate_here;
    logic allocate_second;
    logic land_here;
    logic fallback_here;
    logic finish_here;
    logic sent_here;
    logic fallback_left_here;
    logic count_load;
    logic record_clk;
    logic count_clk;

    assign allocate_second = allocate_valid[1] && free_second[c];
    assign allocate_here = (allocate_valid[0] && free_first[c]) || allocate_second;
    assign land_here = targets_write && (targets_write_id == 5'(c));
    assign landing[c] = land_here;
    assign fallback_here = action_fallback && service_grant[c];
    assign finish_here = action_finish && service_grant[c];
    assign sent_here = (sent_valid[0] && !sent_fallback[0] && (sent_collector[0] == 5'(c)))
                       || (sent_valid[1] && !sent_fallback[1] && (sent_collector[1] == 5'(c)));
    assign fallback_left_here = (sent_valid[0] && sent_fallback[0] && (sent_collector[0] == 5'(c)))
                                || (sent_valid[1] && sent_fallback[1] && (sent_collector[1] == 5'(c)));
    assign count_load = allocate_here || (|ack_take[c]) || land_here || fallback_here;

    // CONTROL
    always_ff @(posedge clk) begin
      if (rst) begin
        busy[c] <= 1'b0;
        landed[c] <= 1'b0;
        fallback_sent[c] <= 1'b0;
        fallback_waiting[c] <= 1'b0;
        issued[c] <= 1'b0;
      end else begin
        if (allocate_here) begin
          busy[c] <= 1'b1;
        end else if (finish_here) begin
          busy[c] <= 1'b0;
        end
        if (allocate_here) begin
          landed[c] <= 1'b0;
        end else if (land_here) begin
          landed[c] <= 1'b1;
        end
        if (allocate_here) begin
          fallback_sent[c] <= 1'b0;
        end else if (fallback_here) begin
          fallback_sent[c] <= 1'b1;
        end
        if (fallback_here) begin
          fallback_waiting[c] <= 1'b1;
        end else if (fallback_left_here) begin
          fallback_waiting[c] <= 1'b0;
        end
        if (allocate_here || finish_here) begin
          issued[c] <= 1'b0;
        end else if (sent_here) begin
          issued[c] <= 1'b1;
        end
      end
    end

    // RECORD
    dir_clock_gate u_record_gate (
      .clk(clk),
      .enable(allocate_here),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    logic [1:0] port;
    logic [5:0] requester;
    logic [5:0] tag;
    logic [1:0] opcode;
    logic [6:0] count;
    logic [9:0] index;

    always_ff @(posedge record_clk) begin
      if (allocate_second) begin
        port <= allocate_port[3:2];
        requester <= allocate_requester[11:6];
        tag <= allocate_tag[11:6];
        opcode <= allocate_opcode[3:2];
        count <= allocate_count[13:7];
        index <= allocate_index[19:10];
      end else begin
        port <= allocate_port[1:0];
        requester <= allocate_requester[5:0];
        tag <= allocate_tag[5:0];
        opcode <= allocate_opcode[1:0];
        count <= allocate_count[6:0];
        index <= allocate_index[9:0];
      end
    end

    assign record_port[c] = port;
    assign record_requester[c] = requester;
    assign record_tag[c] = tag;
    assign record_opcode[c] = opcode;
    assign record_count[c] = count;
    assign record_index[c] = index;

    // COUNTERS
    dir_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_load),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    // After a fallback every agent of keep has been targeted, so expected becomes that count. The
    // ack and sharer counts saturate at their top value, which lies above any number targeted, so
    // extra acks can't wrap them below it.
    logic [6:0]  seen;
    logic [6:0]  sharers;
    logic [15:0] groups;
    logic [6:0]  expected;
    logic [7:0]  seen_sum;
    logic [7:0]  sharers_sum;

    assign seen_sum = {1'b0, seen} + 8'(ack_increment[c]);
    assign sharers_sum = {1'b0, sharers} + 8'(sharer_increment[c]);

    always_ff @(posedge count_clk) begin
      if (allocate_here) begin
        seen <= 7'd0;
        sharers <= 7'd0;
        groups <= 16'd0;
      end else begin
        seen <= seen_sum[7] ? 7'h7f : seen_sum[6:0];
        sharers <= sharers_sum[7] ? 7'h7f : sharers_sum[6:0];
        groups <= groups | group_hits[c];
      end
      if (land_here) begin
        expected <= landing_acks;
      end else if (fallback_here) begin
        expected <= keep_count[c];
      end
    end

    assign seen_acks[c] = seen;
    assign sharer_acks[c] = sharers;
    assign observed_groups[c] = groups;
    assign expected_acks[c] = expected;
  end

  // INVARIANTS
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
        assert ((grant & landed) == grant);
        assert ((grant & busy) == grant);
        assert ((issued & busy & landed) == issued);
        assert ((fallback_waiting & fallback_sent & busy) == fallback_waiting);
        assert (!(|(grant & need_finish & fallback_waiting)));
        assert (!sent_valid[0] || busy[sent_collector[0][$clog2(N)-1:0]]);
        assert (!sent_valid[1] || busy[sent_collector[1][$clog2(N)-1:0]]);
        assert (allocate_valid[0] || !allocate_valid[1]);
        assert (2'(allocate_valid[0]) + 2'(allocate_valid[1]) <= allocation_limit);
        assert (targets_write == addresses_write);
        assert (!targets_write || (targets_write_id == addresses_write_id));
        assert (!targets_write || (landing_acks != 7'd0));
        assert (!targets_write || (|(landing & busy)));
        assert (fallback_taken_count <= fallback_occupancy);
        assert (!fallback_taken[1] || fallback_taken[0]);
        assert (fallback_remaining + 2'(fallback_push) <= 2'd2);
      end
    end else begin
      checks.reset_seen <= 1'b1;
`endif
    end
  end

endmodule
