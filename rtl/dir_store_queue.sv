// Two-entry write queue in front of one write port of a collector store.
module dir_store_queue #(
  parameter int WIDTH = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // PUSH, SLOT 1 ONLY WITH SLOT 0
  input  logic [1:0]         push_valid,
  input  logic [9:0]         push_id,
  input  logic [2*WIDTH-1:0] push_data,
  output logic [1:0]         room,        // pushes the next edge can take

  // STORE WRITE PORT
  output logic               write,
  output logic [4:0]         write_id,
  output logic [WIDTH-1:0]   write_data
);

  logic [1:0]       occupancy;
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       slot_load;
  logic [1:0]       slot_select;   // push slot written into each entry
  logic [4:0]       entry_id [2];
  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       push_count;
  logic [1:0]       drained;

  // HEAD DRAINS EVERY CYCLE
  assign write = occupancy != 2'd0;
  assign write_id = entry_id[read_pointer];
  assign write_data = entry_data[read_pointer];

  // A full queue frees one entry at this edge, so it still takes one push.
  assign room = (occupancy == 2'd2) ? 2'd1 : 2'd2;

  assign write_pointer = read_pointer ^ occupancy[0];
  assign push_count = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign drained = {1'b0, write};

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      slot_load[e] = (push_valid[0] && (write_pointer == e[0])) || (push_valid[1] && (write_pointer != e[0]));
      slot_select[e] = write_pointer != e[0];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 2'd0;
      read_pointer <= 1'b0;
    end else begin
      occupancy <= occupancy - drained + push_count;
      read_pointer <= read_pointer ^ write;
    end
  end

  // ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    dir_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [4:0]       id;
    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      id <= slot_select[e] ? push_id[9:5] : push_id[4:0];
      data <= slot_select[e] ? push_data[WIDTH +: WIDTH] : push_data[0 +: WIDTH];
    end

    assign entry_id[e] = id;
    assign entry_data[e] = data;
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
        assert (push_valid[0] || !push_valid[1]);
        assert (push_count <= room);
      end
    end else begin
      checks.reset_seen <= 1'b1;
`endif
    end
  end

endmodule
