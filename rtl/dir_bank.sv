// Exact predictor bank with read-modify-write pipeline, write buffer and bypass.
module dir_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // INITIALIZATION WALK
  input  logic        walk_active,
  input  logic [7:0]  walk_row,

  // LAUNCH REGISTER
  input  logic        launch_valid,
  input  logic        launch_training,
  input  logic        launch_good,
  input  logic [2:0]  launch_opcode,
  input  logic [1:0]  launch_port,
  input  logic [5:0]  launch_requester,
  input  logic [5:0]  launch_tag,
  input  logic [6:0]  launch_count,
  input  logic [45:0] launch_addr,

  // RESULT TO ISSUE
  output logic        bank_result_valid,
  output logic [1:0]  bank_result_port,
  output logic [2:0]  bank_result_opcode,
  output logic [5:0]  bank_result_requester,
  output logic [5:0]  bank_result_tag,
  output logic [6:0]  bank_result_count,
  output logic [45:0] bank_result_addr,
  output logic        bank_result_hit,
  output logic [1:0]  bank_result_confidence,
  output logic [63:0] bank_result_vector,

  // EVENTS
  output logic        event_writeback,
  output logic        event_dropped_writeback
);

  localparam int DEPTH = dir_pkg::WRITE_BUFFER_DEPTH;

  // WRITE BUFFER STATE
  logic [DEPTH-1:0]        buffer_valid;
  logic [7:0]              buffer_set [DEPTH];
  logic [127:0]            buffer_vectors [DEPTH];
  logic [63:0]             buffer_entries [DEPTH];
  logic [1:0]              drain_pointer;

  // MERGE REGISTER
  logic                    merge_valid;
  logic [7:0]              merge_set;
  logic [127:0]            merge_vectors;
  logic [63:0]             merge_entries;

  // STAGE B REGISTER
  logic                    lookup_valid;
  logic                    lookup_training;
  logic                    lookup_good;
  logic [2:0]              lookup_opcode;
  logic [1:0]              lookup_port;
  logic [5:0]              lookup_requester;
  logic [5:0]              lookup_tag;
  logic [6:0]              lookup_count;
  logic [45:0]             lookup_addr;

  // MACRO PINS
  logic                    macro_enable;
  logic                    macro_write;
  logic [7:0]              macro_address;
  logic [127:0]            macro_write_vectors;
  logic [63:0]             macro_write_entries;
  logic [127:0]            read_vectors;
  logic [63:0]             read_entries;

  // DRAIN CHOICE
  // The drain candidate and its row come from local registers only, so the long launch wire
  // meets nothing but the address multiplexer and the enables in front of the macros.
  logic                    drain_valid;
  logic [1:0]              drain_index;
  logic                    drain_now;
  logic [7:0]              write_address;
  logic                    write_slot;

  always_comb begin
    drain_index = drain_pointer;
    for (int offset = DEPTH - 1; offset >= 0; offset--) begin
      if (buffer_valid[2'(drain_pointer + 2'(offset))]) begin
        drain_index = 2'(drain_pointer + 2'(offset));
      end
    end
  end

  assign drain_valid = |buffer_valid;
  assign write_slot = walk_active || drain_valid;
  assign write_address = walk_active ? walk_row : buffer_set[drain_index];
  assign macro_write_vectors = walk_active ? 128'd0 : buffer_vectors[drain_index];
  assign macro_write_entries = walk_active ? 64'd0 : buffer_entries[drain_index];

  // MACRO INPUT MULTIPLEXER
  assign macro_enable = launch_valid || write_slot;
  assign macro_write = !launch_valid && write_slot;
  assign macro_address = launch_valid ? launch_addr[16:9] : write_address;
  assign drain_now = !launch_valid && !walk_active && drain_valid;

  dir_sram_256x128 u_vectors (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_vectors),
    .read_data(read_vectors)
  );

  dir_sram_256x64 u_tags (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_entries),
    .read_data(read_entries)
  );

  // STAGE B CAPTURE
  logic lookup_clk;

  dir_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(launch_valid),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= launch_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_training <= launch_training;
    lookup_good <= launch_good;
    lookup_opcode <= launch_opcode;
    lookup_port <= launch_port;
    lookup_requester <= launch_requester;
    lookup_tag <= launch_tag;
    lookup_count <= launch_count;
    lookup_addr <= launch_addr;
  end

  // BYPASS
  // The merge register is newer than any buffer entry, and the buffer never holds a set twice.
  logic [7:0]       lookup_set;
  logic             merge_match;
  logic [DEPTH-1:0] buffer_match;
  logic             select_macro;
  logic [127:0]     row_vectors;
  logic [63:0]      row_entries;

  assign lookup_set = lookup_addr[16:9];
  assign merge_match = merge_valid && (merge_set == lookup_set);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      buffer_match[i] = buffer_valid[i] && (buffer_set[i] == lookup_set);
    end
  end

  assign select_macro = !merge_match && !(|buffer_match);

  always_comb begin
    row_vectors = {128{select_macro}} & read_vectors;
    row_entries = {64{select_macro}} & read_entries;
    row_vectors = row_vectors | ({128{merge_match}} & merge_vectors);
    row_entries = row_entries | ({64{merge_match}} & merge_entries);
    for (int i = 0; i < DEPTH; i++) begin
      row_vectors = row_vectors | ({128{buffer_match[i] && !merge_match}} & buffer_vectors[i]);
      row_entries = row_entries | ({64{buffer_match[i] && !merge_match}} & buffer_entries[i]);
    end
  end

  // TAG COMPARE
  logic [63:0] vector [2];
  logic        way_valid [2];
  logic [1:0]  confidence [2];
  logic [28:0] stored_tag [2];
  logic [1:0]  hit;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      vector[w] = row_vectors[w*64 +: 64];
      way_valid[w] = row_entries[w*32 + 31];
      confidence[w] = row_entries[w*32 + 29 +: 2];
      stored_tag[w] = row_entries[w*32 +: 29];
      hit[w] = way_valid[w] && (stored_tag[w] == lookup_addr[45:17]);
    end
  end

  // WAY MUX
  logic [63:0] hit_vector;
  logic [1:0]  hit_confidence;
  logic        any_hit;

  assign any_hit = |hit;
  assign hit_vector = ({64{hit[0]}} & vector[0]) | ({64{hit[1]}} & vector[1]);
  assign hit_confidence = ({2{hit[0]}} & confidence[0]) | ({2{hit[1]}} & confidence[1]);

  // VICTIM
  logic victim;

  always_comb begin
    if (!way_valid[0]) begin
      victim = 1'b0;
    end else if (!way_valid[1]) begin
      victim = 1'b1;
    end else if (confidence[0] != confidence[1]) begin
      victim = confidence[1] < confidence[0];
    end else begin
      victim = lookup_addr[17];
    end
  end

  // MODIFY
  logic        is_note;
  logic        is_train;
  logic        is_evict_train;
  logic [63:0] requester_bit;
  logic [1:0]  trained_confidence;
  logic [1:0]  target;
  logic        changed;
  logic        writeback;
  logic [127:0] new_vectors;
  logic [63:0]  new_entries;

  assign is_note = !lookup_training && (lookup_opcode == dir_pkg::OP_NOTE);
  assign is_train = lookup_training && (lookup_opcode != dir_pkg::OP_EVICT);
  assign is_evict_train = lookup_training && (lookup_opcode == dir_pkg::OP_EVICT);
  assign requester_bit = 64'd1 << lookup_requester;

  always_comb begin
    if (lookup_good) begin
      trained_confidence = (hit_confidence == 2'd3) ? 2'd3 : hit_confidence + 2'd1;
    end else begin
      trained_confidence = (hit_confidence == 2'd0) ? 2'd0 : hit_confidence - 2'd1;
    end
  end

  assign target[0] = any_hit ? hit[0] : !victim;
  assign target[1] = any_hit ? hit[1] : victim;

  always_comb begin
    new_vectors = row_vectors;
    new_entries = row_entries;
    for (int w = 0; w < 2; w++) begin
      if (target[w]) begin
        if (!any_hit) begin
          new_vectors[w*64 +: 64] = requester_bit;
          new_entries[w*32 +: 32] = {1'b1, 2'd0, lookup_addr[45:17]};
        end else if (is_note) begin
          new_vectors[w*64 +: 64] = vector[w] | requester_bit;
        end else if (is_train) begin
          new_vectors[w*64 +: 64] = requester_bit;
          new_entries[w*32 + 29 +: 2] = trained_confidence;
        end else begin
          new_entries[w*32 + 31] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (is_note) begin
      changed = !any_hit || !(|(hit_vector & requester_bit));
    end else if (is_train) begin
      changed = !any_hit || (hit_vector != requester_bit) || (trained_confidence != hit_confidence);
    end else if (is_evict_train) begin
      changed = any_hit;
    end else begin
      changed = 1'b0;
    end
  end

  assign writeback = lookup_valid && changed;

  // MERGE REGISTER LOAD
  logic merge_clk;

  dir_clock_gate u_merge_gate (
    .clk(clk),
    .enable(lookup_valid && (is_note || lookup_training)),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= writeback;
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_set <= lookup_set;
    merge_vectors <= new_vectors;
    merge_entries <= new_entries;
  end

  assign event_writeback = merge_valid;

  // RESULT REGISTER
  logic result_load;
  logic result_clk;

  assign result_load = lookup_valid && !lookup_training && (lookup_opcode != dir_pkg::OP_NOTE);

  dir_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_result_valid <= 1'b0;
    end else begin
      bank_result_valid <= result_load;
    end
  end

  always_ff @(posedge result_clk) begin
    bank_result_port <= lookup_port;
    bank_result_opcode <= lookup_opcode;
    bank_result_requester <= lookup_requester;
    bank_result_tag <= lookup_tag;
    bank_result_count <= lookup_count;
    bank_result_addr <= lookup_addr;
    bank_result_hit <= any_hit;
    bank_result_confidence <= hit_confidence;
    bank_result_vector <= hit_vector;
  end

  // WRITE BUFFER INSERT
  // A merge into an entry that drains at the same edge keeps the entry valid with the newer row,
  // so the macro takes the older row now and the newer one at a later drain. A dropped row may
  // already have reached a later lookup through the bypass, which is accepted because predictor
  // updates are best effort.
  logic [DEPTH-1:0] insert_match;
  logic [DEPTH-1:0] insert_select;
  logic             insert_found;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      insert_match[i] = buffer_valid[i] && (buffer_set[i] == merge_set);
    end
  end

  always_comb begin
    insert_select = insert_match;
    if (!(|insert_match)) begin
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!buffer_valid[i]) begin
          insert_select = DEPTH'(1) << i;
        end
      end
    end
    insert_select = insert_select & {DEPTH{merge_valid}};
  end

  assign insert_found = |insert_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_dropped_writeback <= 1'b0;
    end else begin
      event_dropped_writeback <= merge_valid && !insert_found;
    end
  end

  // WRITE BUFFER ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   entry_set;
    logic [127:0] entry_vectors;
    logic [63:0]  entry_entries;

    dir_clock_gate u_entry_gate (
      .clk(clk),
      .enable(insert_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_set <= merge_set;
      entry_vectors <= merge_vectors;
      entry_entries <= merge_entries;
    end

    assign buffer_set[i] = entry_set;
    assign buffer_vectors[i] = entry_vectors;
    assign buffer_entries[i] = entry_entries;

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[i] <= 1'b0;
      end else if (insert_select[i]) begin
        buffer_valid[i] <= 1'b1;
      end else if (drain_now && (drain_index == 2'(i))) begin
        buffer_valid[i] <= 1'b0;
      end
    end
  end

  // DRAIN POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pointer <= 2'd0;
    end else if (drain_now) begin
      drain_pointer <= drain_index + 2'd1;
    end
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
        assert (!(launch_valid && walk_active));
        assert (!launch_valid || (launch_addr[8:6] == 3'(BANK)));
        assert (!lookup_valid || !(hit[0] && hit[1]));
        assert ((insert_match & (insert_match - DEPTH'(1))) == '0);
      end
    end else begin
      checks.reset_seen <= 1'b1;
`endif
    end
  end

endmodule
