// Per-port completion queues with output registers, skid buffers and credit return.
module dir_completion (
  input  logic        clk,
  input  logic        rst,
  input  logic        outputs_enable,

  // DIRECT COMPLETIONS FROM ISSUE
  input  logic [3:0]  direct_completion_valid,
  input  logic [23:0] direct_completion_requester,
  input  logic [23:0] direct_completion_tag,

  // COLLECTOR COMPLETIONS
  input  logic        collector_completion_valid,
  input  logic [1:0]  collector_completion_port,
  input  logic [5:0]  collector_completion_requester,
  input  logic [5:0]  collector_completion_tag,
  input  logic [1:0]  collector_completion_status,

  // CREDITS
  output logic [3:0]  completion_credit_return,

  // COMPLETION PINS
  output logic [3:0]  cpl_valid,
  input  logic [3:0]  cpl_ready,
  output logic [23:0] cpl_requester,
  output logic [23:0] cpl_tag,
  output logic [7:0]  cpl_status,

  // EVENTS
  output logic [2:0]  event_completions
);

  // The queue, the output register and the skid buffer hold eight completions together, as many
  // as the port has credits, so the queue itself needs six entries.
  localparam int DEPTH = dir_pkg::COMPLETION_QUEUE_DEPTH - 2;

  logic [3:0] handshake;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic        direct_write;
    logic        collector_write;
    logic [13:0] direct_entry;
    logic [13:0] collector_entry;
    logic [2:0]  occupancy;
    logic [2:0]  read_pointer;
    logic [2:0]  write_pointer;
    logic [2:0]  second_pointer;
    logic [13:0] entry [DEPTH];
    logic        head_valid;
    logic [13:0] head_entry;
    logic        pop;
    logic [2:0]  push_count;
    logic        skid_valid;
    logic [13:0] skid_entry;
    logic        output_valid;
    logic [13:0] output_entry;
    logic        output_load;

    assign direct_write = direct_completion_valid[p];
    assign collector_write = collector_completion_valid && (collector_completion_port == 2'(p));
    assign direct_entry = {2'b00, direct_completion_tag[p*6 +: 6], direct_completion_requester[p*6 +: 6]};
    assign collector_entry = {collector_completion_status, collector_completion_tag, collector_completion_requester};
    assign push_count = 3'(direct_write) + 3'(collector_write);

    // QUEUE
    // The collector's completion takes the first free entry and a direct one the entry after it.
    assign second_pointer = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy <= 3'd0;
        read_pointer <= 3'd0;
        write_pointer <= 3'd0;
      end else begin
        occupancy <= occupancy + push_count - 3'(pop);
        if (pop) begin
          read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
        end
        if (push_count == 3'd2) begin
          write_pointer <= (second_pointer == 3'(DEPTH - 1)) ? 3'd0 : second_pointer + 3'd1;
        end else if (push_count == 3'd1) begin
          write_pointer <= second_pointer;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (collector_write && (write_pointer == 3'(e))) begin
          entry[e] <= collector_entry;
        end else if (direct_write && !collector_write && (write_pointer == 3'(e))) begin
          entry[e] <= direct_entry;
        end else if (direct_write && collector_write && (second_pointer == 3'(e))) begin
          entry[e] <= direct_entry;
        end
      end
    end

    assign head_valid = occupancy != 3'd0;
    assign head_entry = entry[read_pointer];

    // OUTPUT REGISTER AND SKID BUFFER
    // The queue pops whenever the skid buffer is empty, so cpl_ready reaches only the output
    // register's enable and the skid buffer's valid.
    assign pop = head_valid && !skid_valid;
    assign output_load = !output_valid || cpl_ready[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        skid_valid <= 1'b0;
        output_valid <= 1'b0;
      end else begin
        skid_valid <= !output_load && (skid_valid || pop);
        if (output_load) begin
          output_valid <= skid_valid || pop;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!skid_valid) begin
        skid_entry <= head_entry;
      end
      if (output_load) begin
        output_entry <= skid_valid ? skid_entry : head_entry;
      end
    end

    assign cpl_valid[p] = output_valid && outputs_enable;
    assign cpl_requester[p*6 +: 6] = output_entry[5:0];
    assign cpl_tag[p*6 +: 6] = output_entry[11:6];
    assign cpl_status[p*2 +: 2] = output_entry[13:12];
    assign handshake[p] = output_valid && cpl_ready[p];

    // Credits bound the queue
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
          assert (4'(occupancy) + 4'(push_count) - 4'(pop) <= 4'(DEPTH));
        end
      end else begin
        checks.reset_seen <= 1'b1;
`endif
      end
    end
  end

  // CREDITS AND EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_credit_return <= 4'd0;
      event_completions <= 3'd0;
    end else begin
      completion_credit_return <= handshake;
      event_completions <= 3'(handshake[0]) + 3'(handshake[1]) + 3'(handshake[2]) + 3'(handshake[3]);
    end
  end

endmodule
