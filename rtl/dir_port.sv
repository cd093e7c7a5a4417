// Request port with input queue, credits, requester history and coarse predictor table.
module dir_port #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        outputs_enable,
  input  logic        scan_en,

  // REQUEST PINS
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [45:0] req_addr,
  input  logic [5:0]  req_requester,
  input  logic [5:0]  req_tag,
  input  logic [2:0]  req_opcode,
  input  logic [6:0]  req_count,

  // INITIALIZATION WALK
  input  logic        walk_active,
  input  logic [7:0]  walk_row,

  // CREDITS
  input  logic        completion_credit_return,
  input  logic        lane_credit_return,

  // QUEUE HEAD TO SCHEDULER
  output logic        request_valid,
  output logic [45:0] request_addr,
  output logic [5:0]  request_requester,
  output logic [5:0]  request_tag,
  output logic [2:0]  request_opcode,
  output logic [6:0]  request_count,
  input  logic        request_grant,

  // COARSE RESULT TO ISSUE
  output logic        coarse_valid,
  output logic [15:0] coarse_groups,
  output logic [9:0]  coarse_index,

  // COARSE TRAINING FROM COLLECTORS
  input  logic        coarse_train_valid,
  input  logic [1:0]  coarse_train_port,
  input  logic [9:0]  coarse_train_index,
  input  logic [15:0] coarse_train_groups,
  output logic        coarse_train_ready,

  // EVENTS
  output logic        event_reserved_opcode
);

  localparam int DEPTH = dir_pkg::INPUT_QUEUE_DEPTH;
  localparam int COMPLETION_CREDITS = dir_pkg::COMPLETION_QUEUE_DEPTH;
  localparam int LANE_CREDITS = dir_pkg::LANE_QUEUE_DEPTH;

  logic ready;
  logic accept;

  // Only the handshake output sees the asynchronously asserted enable. A request taken inside the
  // reset's assertion window is dropped by the synchronous reset that follows.
  assign req_ready = ready && outputs_enable;
  assign accept = req_valid && ready;

  // REQUESTER HISTORY
  logic [5:0] history [4];   // newest first
  logic [9:0] history_hash;

  assign history_hash = {history[0], history[1][3:0]} ^ {history[2][3:0], history[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        history[i] <= '0;
      end
    end else if (accept) begin
      history[0] <= req_requester;
      for (int i = 1; i < 4; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // INPUT QUEUE
  logic [DEPTH-1:0] queue_valid;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [45:0]      queue_addr [DEPTH];
  logic [5:0]       queue_requester [DEPTH];
  logic [5:0]       queue_tag [DEPTH];
  logic [2:0]       queue_opcode [DEPTH];
  logic [6:0]       queue_count [DEPTH];
  logic [9:0]       queue_history [DEPTH];
  logic             pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [45:0] entry_addr;
    logic [5:0]  entry_requester;
    logic [5:0]  entry_tag;
    logic [2:0]  entry_opcode;
    logic [6:0]  entry_count;
    logic [9:0]  entry_history;

    dir_clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept && (write_pointer == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= req_addr;
      entry_requester <= req_requester;
      entry_tag <= req_tag;
      entry_opcode <= req_opcode;
      entry_count <= req_count;
      entry_history <= history_hash;
    end

    assign queue_addr[i] = entry_addr;
    assign queue_requester[i] = entry_requester;
    assign queue_tag[i] = entry_tag;
    assign queue_opcode[i] = entry_opcode;
    assign queue_count[i] = entry_count;
    assign queue_history[i] = entry_history;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid[i] <= 1'b0;
      end else if (accept && (write_pointer == 2'(i))) begin
        queue_valid[i] <= 1'b1;
      end else if (pop && (read_pointer == 2'(i))) begin
        queue_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // STAGE P
  // A reserved opcode leaves the queue without a grant and is only counted.
  logic       head_valid;
  logic       head_reserved;
  logic       lookup_read;
  logic [9:0] lookup_index;
  logic [45:0] head_addr;

  assign head_valid = queue_valid[read_pointer];
  assign head_addr = queue_addr[read_pointer];
  assign head_reserved = queue_opcode[read_pointer][2];

  assign request_valid = head_valid && !head_reserved;
  assign request_addr = head_addr;
  assign request_requester = queue_requester[read_pointer];
  assign request_tag = queue_tag[read_pointer];
  assign request_opcode = queue_opcode[read_pointer];
  assign request_count = queue_count[read_pointer];

  assign pop = head_valid && (head_reserved || request_grant);
  assign lookup_read = request_valid && (request_opcode != dir_pkg::OP_NOTE);
  assign lookup_index = head_addr[15:6] ^ head_addr[25:16] ^ head_addr[35:26] ^ head_addr[45:36] ^ queue_history[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_reserved_opcode <= 1'b0;
    end else begin
      event_reserved_opcode <= head_valid && head_reserved;
    end
  end

  // CREDITS
  // Ready assumes that the transfer possibly taken at this edge was an invalidating one, so the
  // ready register never depends on the request pins. The same holds for the queue space.
  logic       accepted;
  logic [2:0] accepted_opcode;
  logic       consume;
  logic [3:0] completion_credits;
  logic [2:0] lane_credits;
  logic [3:0] next_completion_credits;
  logic [2:0] next_lane_credits;
  logic [2:0] queue_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_opcode <= req_opcode;
  end

  assign consume = accepted && !accepted_opcode[2] && (accepted_opcode != dir_pkg::OP_NOTE);
  assign next_completion_credits = completion_credits - 4'(consume) + 4'(completion_credit_return);
  assign next_lane_credits = lane_credits - 3'(consume) + 3'(lane_credit_return);

  always_comb begin
    queue_used = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_used = queue_used + 3'(queue_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_credits <= 4'(COMPLETION_CREDITS);
      lane_credits <= 3'(LANE_CREDITS);
      ready <= 1'b0;
    end else begin
      completion_credits <= next_completion_credits;
      lane_credits <= next_lane_credits;
      ready <= !walk_active
               && (queue_used + 3'(ready) < 3'(DEPTH))
               && (next_completion_credits > 4'(ready))
               && (next_lane_credits > 3'(ready));
    end
  end

  // COARSE TRAINING ENTRY
  // The read and the write of a training take two idle macro cycles in a row. A lookup read in
  // between replaces the macro output, so the training reads its row again.
  logic        train_valid;
  logic        train_read_done;
  logic [9:0]  train_index;
  logic [15:0] train_groups;
  logic        train_load;
  logic        macro_idle;
  logic        train_read;
  logic        train_write;
  logic        train_clk;

  assign train_load = coarse_train_valid && (coarse_train_port == 2'(PORT)) && coarse_train_ready;
  assign macro_idle = !walk_active && !lookup_read;
  assign train_read = train_valid && !train_read_done && macro_idle;
  assign train_write = train_valid && train_read_done && macro_idle;

  dir_clock_gate u_train_gate (
    .clk(clk),
    .enable(train_load),
    .test_enable(scan_en),
    .gated_clk(train_clk)
  );

  always_ff @(posedge train_clk) begin
    train_index <= coarse_train_index;
    train_groups <= coarse_train_groups;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      train_valid <= 1'b0;
      train_read_done <= 1'b0;
      coarse_train_ready <= 1'b0;
    end else begin
      train_valid <= train_load || (train_valid && !train_write);
      train_read_done <= train_read;
      coarse_train_ready <= !(train_load || (train_valid && !train_write));
    end
  end

  // COARSE MACRO
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  assign macro_enable = walk_active || lookup_read || train_read || train_write;
  assign macro_write = walk_active || train_write;

  always_comb begin
    if (walk_active) begin
      macro_address = walk_row;
    end else if (lookup_read) begin
      macro_address = lookup_index[9:2];
    end else begin
      macro_address = train_index[9:2];
    end
  end

  always_comb begin
    macro_write_data = macro_read_data;
    for (int entry = 0; entry < 4; entry++) begin
      if (train_index[1:0] == 2'(entry)) begin
        macro_write_data[entry*16 +: 16] = train_groups;
      end
    end
    macro_write_data = macro_write_data & {64{!walk_active}};
  end

  dir_sram_256x64 u_coarse (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(macro_read_data)
  );

  // COARSE RESULT PIPELINE
  // Registered at edges 2 and 3 so that it meets the bank result of the same lookup.
  logic        read_valid;
  logic [9:0]  read_index;
  logic        entry_valid;
  logic [15:0] entry_groups;
  logic [9:0]  entry_index;
  logic        entry_clk;
  logic        result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      entry_valid <= 1'b0;
      coarse_valid <= 1'b0;
    end else begin
      read_valid <= lookup_read && request_grant;
      entry_valid <= read_valid;
      coarse_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= lookup_index;
  end

  dir_clock_gate u_entry_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // ENTRY SELECT
  logic [15:0] selected_groups;

  always_comb begin
    selected_groups = 16'd0;
    for (int entry = 0; entry < 4; entry++) begin
      if (read_index[1:0] == 2'(entry)) begin
        selected_groups = macro_read_data[entry*16 +: 16];
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_groups <= selected_groups;
    entry_index <= read_index;
  end

  dir_clock_gate u_result_gate (
    .clk(clk),
    .enable(entry_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    coarse_groups <= entry_groups;
    coarse_index <= entry_index;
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
        assert (!(coarse_train_valid && (coarse_train_port == 2'(PORT))) || coarse_train_ready);
        assert (!(accept && queue_valid[write_pointer]));
        assert (!consume || ((completion_credits != 4'd0) && (lane_credits != 3'd0)));
        assert (completion_credits <= 4'(COMPLETION_CREDITS));
        assert (lane_credits <= 3'(LANE_CREDITS));
      end
    end else begin
      checks.reset_seen <= 1'b1;
`endif
    end
  end

endmodule
