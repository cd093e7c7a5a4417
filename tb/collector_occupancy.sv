`timescale 1ns/1ps

module collector_occupancy #(
  parameter int COLLECTORS = 16
) (
  input logic                  clk,
  input logic                  rst,

  // PINS
  input logic [3:0]            request_accept,
  input logic [11:0]           request_opcode,
  input logic [1:0]            mc_handshake,
  input logic [9:0]            mc_collector,
  input logic [127:0]          mc_dest,
  input logic [3:0]            ack_valid,
  input logic [19:0]           ack_collector,

  // COLLECTOR INTERNALS
  input logic [1:0]            allocate_valid,
  input logic [COLLECTORS-1:0] free_first,
  input logic [COLLECTORS-1:0] free_second,
  input logic [COLLECTORS-1:0] busy,
  input logic [COLLECTORS-1:0] service_ready,
  input logic [COLLECTORS-1:0] need_finish,
  input logic [COLLECTORS-1:0] need_fallback,
  input logic [COLLECTORS-1:0] grant,
  input logic                  fallback_room,
  input logic                  fallback_push,
  input logic [4:0]            service_id,
  input logic [1:0]            fallback_taken,
  input logic [9:0]            fallback_collector,
  input logic                  finish,
  input logic                  bank_ready,
  input logic                  coarse_ready,
  input logic [45:6]           finish_line,
  input logic [91:0]           mc_addr
);

  localparam int N = COLLECTORS;

  // PHASES
  typedef enum int {
    ISSUE, MESH_1, SPREAD_1, COUNT_1, DECISION_1, WAIT_1, ACTION_1,
    QUEUE, LANE, MESH_2, SPREAD_2, COUNT_2, DECISION_2, WAIT_2, ACTION_2,
    IDLE
  } phase_t;

  localparam int PHASES = 15;

  string phase_label [PHASES] = '{
    "allocation to first-round multicast",
    "mesh trip, multicast to first ack",
    "first to last ack at the ack ports",
    "ack register, decode and count",
    "count to store-read grant",
    "store-read service wait",
    "store read to release or fallback push",
    "fallback: broadcast queue",
    "fallback: lane register to multicast",
    "fallback: mesh trip to first ack",
    "fallback: first to last ack",
    "fallback: ack register, decode and count",
    "fallback: count to store-read grant",
    "fallback: store-read service wait",
    "fallback: store read to release"
  };

  // WINDOW
  int skip_cycles = 1500;
  int window_cycles = 3000;
  int edge_count = 0;
  int origin = -1;
  int window_start = -1;
  int window_end = -1;
  bit window_done = 1'b0;
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("occupancy_trace");
    void'($value$plusargs("occupancy_skip=%d", skip_cycles));
    void'($value$plusargs("occupancy_window=%d", window_cycles));
  end

  // PER COLLECTOR
  phase_t phase [N];
  bit     open_record [N];
  bit     in_fallback [N];
  int     allocated_at [N];
  int     released_at [N];
  int     round_acks [N];
  int     round_seen [N];
  int     count_edge [N];
  int     first_acks [N];
  bit     after_drop [N];
  int     cycles [N][PHASES];

  // TOTALS OVER THE WINDOW
  longint total [PHASES];
  int     minimum [PHASES];
  int     maximum [PHASES];
  int     present [PHASES];
  int     released = 0;
  int     fallbacks = 0;
  int     first_broadcasts = 0;
  longint first_ack_total = 0;
  longint occupancy_total = 0;
  longint idle_total = 0;
  int     idle_samples = 0;
  int     occupancy_min = 1 << 30;
  int     occupancy_max = 0;
  longint busy_sum = 0;
  longint bank_drops = 0;
  longint coarse_drops = 0;
  longint room_wait = 0;
  int     stale_first = 0;
  int     stale_fallbacks = 0;
  bit     stale_line [logic [45:6]];
  int     errors = 0;

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      total[p] = 0;
      minimum[p] = 1 << 30;
      maximum[p] = 0;
      present[p] = 0;
    end
    for (int c = 0; c < N; c++) begin
      phase[c] = IDLE;
      open_record[c] = 1'b0;
      released_at[c] = -1;
    end
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 10) $display("OCCUPANCY ERROR edge %0d: %s", edge_count, message);
  endfunction

  // A window of 0 cycles runs to the end of the simulation.
  function automatic bit in_window(int edge_number);
    return window_start >= 0 && edge_number >= window_start && (window_cycles == 0 || edge_number < window_end);
  endfunction

  function automatic void close_record(int c, int release_edge);
    int sum;
    sum = 0;
    for (int p = 0; p < PHASES; p++) sum += cycles[c][p];
    if (sum != release_edge - allocated_at[c]) begin
      error($sformatf("collector %0d: phases add up to %0d, held %0d", c, sum, release_edge - allocated_at[c]));
    end
    if (trace) begin
      string line;
      line = $sformatf("OCCUPANCY TRACE collector %0d allocated %0d released %0d acks %0d fallback %0d:",
                       c, allocated_at[c], release_edge, first_acks[c], in_fallback[c]);
      for (int p = 0; p < PHASES; p++) line = {line, $sformatf(" %0d", cycles[c][p])};
      $display("%s", line);
    end
    if (in_window(release_edge)) begin
      released++;
      occupancy_total += release_edge - allocated_at[c];
      if (release_edge - allocated_at[c] < occupancy_min) occupancy_min = release_edge - allocated_at[c];
      if (release_edge - allocated_at[c] > occupancy_max) occupancy_max = release_edge - allocated_at[c];
      fallbacks += int'(in_fallback[c]);
      first_ack_total += first_acks[c];
      first_broadcasts += int'(first_acks[c] >= 63);
      stale_first += int'(after_drop[c]);
      stale_fallbacks += int'(after_drop[c] && in_fallback[c]);
      for (int p = 0; p < PHASES; p++) begin
        total[p] += cycles[c][p];
        if (cycles[c][p] > 0) present[p]++;
        if ((p < QUEUE || in_fallback[c]) && cycles[c][p] < minimum[p]) minimum[p] = cycles[c][p];
        if (cycles[c][p] > maximum[p]) maximum[p] = cycles[c][p];
      end
    end
    open_record[c] = 1'b0;
    phase[c] = IDLE;
    released_at[c] = release_edge;
  endfunction

  function automatic void start_round(int c, logic [63:0] dest, logic [45:6] line, bit second);
    round_acks[c] = $countones(dest);
    round_seen[c] = 0;
    if (!second) begin
      first_acks[c] = round_acks[c];
      after_drop[c] = stale_line.exists(line);
      if (after_drop[c]) stale_line.delete(line);
    end
    phase[c] = second ? MESH_2 : MESH_1;
  endfunction

  function automatic void finish_window(int cycles_measured);
    window_done = 1'b1;
    if (released == 0) error("no collector released in the window");
    else report(cycles_measured);
  endfunction

  // REPORT
  function automatic void report(int cycles_measured);
    real mean_occupancy;
    real rate;
    real mean_busy;
    real mean_idle;
    real sum;
    mean_occupancy = real'(occupancy_total) / real'(released);
    rate = real'(released) / real'(cycles_measured);
    mean_busy = real'(busy_sum) / real'(cycles_measured);
    mean_idle = (idle_samples > 0) ? real'(idle_total) / real'(idle_samples) : 0.0;
    $display("OCCUPANCY window edges %0d to %0d (%0d cycles), %0d collectors released, %0d with a fallback (%0.1f%%)",
             window_start, window_start + cycles_measured, cycles_measured, released, fallbacks,
             100.0 * real'(fallbacks) / real'(released));
    $display("OCCUPANCY first round: %0.2f acks a collector on average, %0d broadcasts (%0.1f%%)",
             real'(first_ack_total) / real'(released), first_broadcasts, 100.0 * real'(first_broadcasts) / real'(released));
    $display("OCCUPANCY %-44s %8s %8s %6s %6s %6s", "phase", "mean", "cycles", "with", "min", "max");
    sum = 0.0;
    for (int p = 0; p < PHASES; p++) begin
      sum += real'(total[p]) / real'(released);
      $display("OCCUPANCY %-44s %8.2f %8d %6d %6d %6d", phase_label[p], real'(total[p]) / real'(released), total[p],
               present[p], (minimum[p] == (1 << 30)) ? 0 : minimum[p], maximum[p]);
    end
    $display("OCCUPANCY %-44s %8.2f", "sum of phases", sum);
    $display("OCCUPANCY %-44s %8.2f %8d %6d %6d %6d", "held, allocation to release", mean_occupancy, occupancy_total,
             released, occupancy_min, occupancy_max);
    $display("OCCUPANCY %-44s %8.2f %8d %6d", "free, release to next allocation", mean_idle, idle_total, idle_samples);
    $display("OCCUPANCY releases per cycle %0.4f, busy collectors %0.2f, released x held %0.2f",
             rate, mean_busy, rate * mean_occupancy);
    $display("OCCUPANCY free collectors %0.2f, released x (held + free) %0.2f of %0d",
             real'(N) - mean_busy, rate * (mean_occupancy + mean_idle), N);
    $display("OCCUPANCY service wait with the broadcast queue full %0d cycles", room_wait);
    $display("OCCUPANCY dropped trainings in the window: %0d bank, %0d coarse", bank_drops, coarse_drops);
    $display("OCCUPANCY first rounds on a line whose last bank training was dropped: %0d, of which %0d took a fallback",
             stale_first, stale_fallbacks);
  endfunction

  // EDGES
  // Every value is read before the edge updates it, so each event below is what this edge does,
  // and a busy register read here covers the cycle that ends at this edge.
  always @(posedge clk) begin
    edge_count++;
    if (rst) begin
      for (int c = 0; c < N; c++) begin
        open_record[c] = 1'b0;
        phase[c] = IDLE;
        released_at[c] = -1;
      end
    end else begin
      // window
      if (origin < 0) begin
        for (int p = 0; p < 4; p++) begin
          if (request_accept[p] && request_opcode[p*3 +: 3] inside {3'd1, 3'd2, 3'd3}) origin = edge_count;
        end
        if (origin >= 0) begin
          window_start = origin + skip_cycles;
          window_end = window_start + window_cycles;
        end
      end
      if (in_window(edge_count)) begin
        busy_sum += $countones(busy);
        bank_drops += longint'(finish && !bank_ready);
        coarse_drops += longint'(finish && !coarse_ready);
      end
      if (finish && !bank_ready) stale_line[finish_line] = 1'b1;
      if (finish && bank_ready) stale_line.delete(finish_line);

      // cycle ending at this edge
      for (int c = 0; c < N; c++) begin
        if (open_record[c] && !busy[c]) close_record(c, edge_count - 1);
        if (busy[c]) begin
          if (!open_record[c]) begin
            error($sformatf("collector %0d busy without an allocation seen", c));
          end else begin
            case (phase[c])
              DECISION_1: begin
                cycles[c][(need_finish[c] || need_fallback[c]) && !grant[c] ? WAIT_1 : DECISION_1]++;
                if (need_fallback[c] && !fallback_room && in_window(edge_count)) room_wait++;
              end
              DECISION_2: cycles[c][(need_finish[c] || need_fallback[c]) && !grant[c] ? WAIT_2 : DECISION_2]++;
              IDLE: error($sformatf("collector %0d busy in no phase", c));
              default: cycles[c][phase[c]]++;
            endcase
          end
          if (phase[c] inside {MESH_1, SPREAD_1, COUNT_1, MESH_2, SPREAD_2, COUNT_2} && service_ready[c]) begin
            error($sformatf("collector %0d ready for service before its count edge", c));
          end
          if (phase[c] inside {DECISION_1, DECISION_2} && edge_count == count_edge[c] + 1 && !service_ready[c]) begin
            error($sformatf("collector %0d not ready for service after its count edge", c));
          end
        end
      end

      // allocation
      for (int c = 0; c < N; c++) begin
        if ((allocate_valid[0] && free_first[c]) || (allocate_valid[1] && free_second[c])) begin
          if (open_record[c] || busy[c]) error($sformatf("collector %0d allocated while held", c));
          if (released_at[c] >= 0 && in_window(edge_count)) begin
            idle_total += edge_count - released_at[c];
            idle_samples++;
          end
          open_record[c] = 1'b1;
          in_fallback[c] = 1'b0;
          allocated_at[c] = edge_count;
          first_acks[c] = 0;
          for (int p = 0; p < PHASES; p++) cycles[c][p] = 0;
          phase[c] = ISSUE;
        end
      end

      // multicasts
      for (int l = 0; l < 2; l++) begin
        if (mc_handshake[l]) begin
          int id;
          id = mc_collector[l*5 +: 5];
          if (id >= N || !open_record[id]) error($sformatf("multicast for collector %0d, which is not held", id));
          else if (phase[id] == ISSUE) start_round(id, mc_dest[l*64 +: 64], mc_addr[l*46+6 +: 40], 1'b0);
          else if (phase[id] == LANE) start_round(id, mc_dest[l*64 +: 64], mc_addr[l*46+6 +: 40], 1'b1);
          else error($sformatf("multicast for collector %0d in phase %0d", id, phase[id]));
        end
      end

      // count edges, two edges after the last ack's pin register
      for (int c = 0; c < N; c++) begin
        if (open_record[c] && phase[c] inside {COUNT_1, COUNT_2} && edge_count == count_edge[c]) begin
          phase[c] = (phase[c] == COUNT_1) ? DECISION_1 : DECISION_2;
        end
      end

      // acks at the pins
      for (int a = 0; a < 4; a++) begin
        if (ack_valid[a]) begin
          int id;
          id = ack_collector[a*5 +: 5];
          if (id < N && open_record[id] && phase[id] inside {MESH_1, SPREAD_1, MESH_2, SPREAD_2}) begin
            round_seen[id]++;
            if (phase[id] == MESH_1) phase[id] = SPREAD_1;
            if (phase[id] == MESH_2) phase[id] = SPREAD_2;
            if (round_seen[id] == round_acks[id]) begin
              phase[id] = (phase[id] == SPREAD_1) ? COUNT_1 : COUNT_2;
              count_edge[id] = edge_count + 2;
            end
          end
        end
      end

      // store-read grants
      for (int c = 0; c < N; c++) begin
        if (grant[c]) begin
          if (!open_record[c] || !(phase[c] inside {DECISION_1, DECISION_2})) begin
            error($sformatf("collector %0d granted in phase %0d", c, phase[c]));
          end else if (phase[c] == DECISION_1) begin
            phase[c] = ACTION_1;
            in_fallback[c] = need_fallback[c];
          end else begin
            phase[c] = ACTION_2;
          end
        end
      end

      // fallback queue
      if (fallback_push) begin
        if (!open_record[service_id] || phase[service_id] != ACTION_1 || !in_fallback[service_id]) begin
          error($sformatf("fallback pushed for collector %0d in phase %0d", service_id, phase[service_id]));
        end else begin
          phase[service_id] = QUEUE;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (fallback_taken[e]) begin
          int id;
          id = fallback_collector[e*5 +: 5];
          if (phase[id] != QUEUE) error($sformatf("fallback of collector %0d taken in phase %0d", id, phase[id]));
          else phase[id] = LANE;
        end
      end

      // window end
      if (!window_done && window_cycles > 0 && window_end >= 0 && edge_count == window_end) finish_window(window_cycles);
    end
  end

  final begin
    if (!window_done && window_cycles == 0 && window_start >= 0 && edge_count > window_start) begin
      finish_window(edge_count - window_start);
    end
    if (!window_done) $display("OCCUPANCY FAIL: the window of %0d cycles after %0d was not reached", window_cycles, skip_cycles);
    else if (errors > 0) $display("OCCUPANCY FAIL: %0d attribution errors", errors);
    else $display("OCCUPANCY PASS: every held cycle of %0d collectors attributed", released);
  end

endmodule

bind saffron_dir collector_occupancy #(
  .COLLECTORS(COLLECTORS)
) u_collector_occupancy (
  .clk(core_clk),
  .rst(rst),
  .request_accept({req3_valid && req3_ready, req2_valid && req2_ready, req1_valid && req1_ready, req0_valid && req0_ready}),
  .request_opcode({req3_opcode, req2_opcode, req1_opcode, req0_opcode}),
  .mc_handshake(mc_valid & {mc1_ready, mc0_ready}),
  .mc_collector(mc_collector),
  .mc_dest(mc_dest),
  .ack_valid({ack3_valid, ack2_valid, ack1_valid, ack0_valid}),
  .ack_collector({ack3_collector, ack2_collector, ack1_collector, ack0_collector}),
  .allocate_valid(allocate_valid),
  .free_first(u_collectors.free_first),
  .free_second(u_collectors.free_second),
  .busy(u_collectors.busy),
  .service_ready(u_collectors.service_ready),
  .need_finish(u_collectors.need_finish),
  .need_fallback(u_collectors.need_fallback),
  .grant(u_collectors.grant),
  .fallback_room(u_collectors.fallback_room),
  .fallback_push(u_collectors.fallback_push),
  .service_id(u_collectors.service_id),
  .fallback_taken(fallback_taken),
  .fallback_collector(fallback_collector),
  .finish(u_collectors.action_finish),
  .bank_ready(u_collectors.bank_ready),
  .coarse_ready(u_collectors.coarse_ready),
  .finish_line(u_collectors.addresses_read_data[45:6]),
  .mc_addr(mc_addr)
);
