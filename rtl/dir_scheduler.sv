// Per-bank round-robin arbitration of port heads and training entries into the bank launch registers.
module dir_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PORT HEADS
  input  logic [3:0]   port_request_valid,
  input  logic [183:0] port_request_addr,
  input  logic [23:0]  port_request_requester,
  input  logic [23:0]  port_request_tag,
  input  logic [11:0]  port_request_opcode,
  input  logic [27:0]  port_request_count,
  output logic [3:0]   port_request_grant,

  // BANK TRAINING FROM COLLECTORS
  input  logic         train_valid,
  input  logic [45:6]  train_addr,
  input  logic         train_evict,
  input  logic [5:0]   train_requester,
  input  logic         train_good,
  output logic [7:0]   train_ready,

  // LAUNCH REGISTERS TO BANKS
  output logic [7:0]   launch_valid,
  output logic [7:0]   launch_training,
  output logic [7:0]   launch_good,
  output logic [23:0]  launch_opcode,
  output logic [15:0]  launch_port,
  output logic [47:0]  launch_requester,
  output logic [47:0]  launch_tag,
  output logic [55:0]  launch_count,
  output logic [367:0] launch_addr,

  // EVENTS
  input  logic [3:0]   port_reserved_opcode,
  input  logic [7:0]   bank_writeback,
  input  logic [7:0]   bank_dropped_writeback,
  output logic [2:0]   event_lookups,
  output logic [2:0]   event_reserved_opcodes,
  output logic [3:0]   event_writebacks,
  output logic [3:0]   event_dropped_writebacks
);

  localparam int PORTS = dir_pkg::PORTS;
  localparam int BANKS = dir_pkg::BANKS;
  localparam int CANDIDATES = PORTS + 1;   // four port heads, then the training entry

  // PORT REQUESTS PER BANK
  logic [PORTS-1:0] port_to_bank [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        port_to_bank[b][p] = port_request_valid[p] && (port_request_addr[p*46 + 6 +: 3] == 3'(b));
      end
    end
  end

  // TRAINING ENTRIES
  logic [BANKS-1:0] train_entry_valid;
  logic [BANKS-1:0] train_load;
  logic [BANKS-1:0] train_launch;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      train_load[b] = train_valid && train_ready[b] && (train_addr[8:6] == 3'(b));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_training
    logic        entry_clk;
    logic [45:6] entry_addr;
    logic        entry_evict;
    logic [5:0]  entry_requester;
    logic        entry_good;

    dir_clock_gate u_entry_gate (
      .clk(clk),
      .enable(train_load[b]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= train_addr;
      entry_evict <= train_evict;
      entry_requester <= train_requester;
      entry_good <= train_good;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        train_entry_valid[b] <= 1'b0;
        train_ready[b] <= 1'b0;
      end else begin
        train_entry_valid[b] <= train_load[b] || (train_entry_valid[b] && !train_launch[b]);
        train_ready[b] <= !(train_load[b] || (train_entry_valid[b] && !train_launch[b]));
      end
    end
  end

  // ROUND ROBIN PER BANK
  logic [CANDIDATES-1:0] candidate [BANKS];
  logic [CANDIDATES-1:0] winner [BANKS];
  logic [2:0]            last_winner [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = {train_entry_valid[b], port_to_bank[b]};
      winner[b] = '0;
      for (int offset = CANDIDATES; offset >= 1; offset--) begin
        if (candidate[b][(32'(last_winner[b]) + offset) % CANDIDATES]) begin
          winner[b] = '0;
          winner[b][(32'(last_winner[b]) + offset) % CANDIDATES] = 1'b1;
        end
      end
      train_launch[b] = winner[b][PORTS];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        last_winner[b] <= 3'(CANDIDATES - 1);
      end else begin
        for (int c = 0; c < CANDIDATES; c++) begin
          if (winner[b][c]) begin
            last_winner[b] <= 3'(c);
          end
        end
      end
    end
  end

  // GRANTS
  always_comb begin
    port_request_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      port_request_grant = port_request_grant | winner[b][PORTS-1:0];
    end
  end

  // LAUNCH REGISTERS
  // A training entry holds no addr[5:0], so it launches with zeros there and with an opcode
  // of INV or EVICT.
  for (genvar b = 0; b < BANKS; b++) begin : g_launch
    logic        launch_clk;
    logic        next_good;
    logic [2:0]  next_opcode;
    logic [1:0]  next_port;
    logic [5:0]  next_requester;
    logic [5:0]  next_tag;
    logic [6:0]  next_count;
    logic [45:0] next_addr;
    logic        held_training;
    logic        held_good;
    logic [2:0]  held_opcode;
    logic [1:0]  held_port;
    logic [5:0]  held_requester;
    logic [5:0]  held_tag;
    logic [6:0]  held_count;
    logic [45:0] held_addr;

    always_comb begin
      next_good = winner[b][PORTS] && g_training[b].entry_good;
      next_opcode = winner[b][PORTS] ? (g_training[b].entry_evict ? dir_pkg::OP_EVICT : dir_pkg::OP_INV) : 3'd0;
      next_port = '0;
      next_requester = {6{winner[b][PORTS]}} & g_training[b].entry_requester;
      next_tag = '0;
      next_count = '0;
      next_addr = {46{winner[b][PORTS]}} & {g_training[b].entry_addr, 6'd0};
      for (int p = 0; p < PORTS; p++) begin
        next_opcode = next_opcode | ({3{winner[b][p]}} & port_request_opcode[p*3 +: 3]);
        next_port = next_port | ({2{winner[b][p]}} & 2'(p));
        next_requester = next_requester | ({6{winner[b][p]}} & port_request_requester[p*6 +: 6]);
        next_tag = next_tag | ({6{winner[b][p]}} & port_request_tag[p*6 +: 6]);
        next_count = next_count | ({7{winner[b][p]}} & port_request_count[p*7 +: 7]);
        next_addr = next_addr | ({46{winner[b][p]}} & port_request_addr[p*46 +: 46]);
      end
    end

    dir_clock_gate u_launch_gate (
      .clk(clk),
      .enable(|candidate[b]),
      .test_enable(scan_en),
      .gated_clk(launch_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        launch_valid[b] <= 1'b0;
      end else begin
        launch_valid[b] <= |candidate[b];
      end
    end

    always_ff @(posedge launch_clk) begin
      held_training <= winner[b][PORTS];
      held_good <= next_good;
      held_opcode <= next_opcode;
      held_port <= next_port;
      held_requester <= next_requester;
      held_tag <= next_tag;
      held_count <= next_count;
      held_addr <= next_addr;
    end

    assign launch_training[b] = held_training;
    assign launch_good[b] = held_good;
    assign launch_opcode[b*3 +: 3] = held_opcode;
    assign launch_port[b*2 +: 2] = held_port;
    assign launch_requester[b*6 +: 6] = held_requester;
    assign launch_tag[b*6 +: 6] = held_tag;
    assign launch_count[b*7 +: 7] = held_count;
    assign launch_addr[b*46 +: 46] = held_addr;
  end

  // EVENT COUNTS
  logic [2:0] grant_count;
  logic [2:0] reserved_count;
  logic [3:0] writeback_count;
  logic [3:0] dropped_count;

  always_comb begin
    grant_count = '0;
    reserved_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_count = grant_count + 3'(port_request_grant[p]);
      reserved_count = reserved_count + 3'(port_reserved_opcode[p]);
    end
    writeback_count = '0;
    dropped_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      writeback_count = writeback_count + 4'(bank_writeback[b]);
      dropped_count = dropped_count + 4'(bank_dropped_writeback[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_lookups <= '0;
      event_reserved_opcodes <= '0;
      event_writebacks <= '0;
      event_dropped_writebacks <= '0;
    end else begin
      event_lookups <= grant_count;
      event_reserved_opcodes <= reserved_count;
      event_writebacks <= writeback_count;
      event_dropped_writebacks <= dropped_count;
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
        assert (!train_valid || train_ready[train_addr[8:6]]);
      end
    end else begin
      checks.reset_seen <= 1'b1;
`endif
    end
  end

endmodule
