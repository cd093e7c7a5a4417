// Request port whose accept, count, entry gate and latch take the asynchronous reset output.
module own_reset_fanout (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       req0_valid,
  input  logic [5:0] req0_data,
  output logic       req0_ready,
  output logic       busy,
  output logic [1:0] count,
  output logic [5:0] entry,
  output logic       sampled
);

  // RESET SYNCHRONIZERS
  logic outputs_enable;
  logic rst;

  dir_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .outputs_enable(outputs_enable),
    .reset(rst)
  );

  dir_reset_sync u_spare_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .outputs_enable(),
    .reset()
  );

  // HANDSHAKE
  logic ready;
  logic accept;

  assign req0_ready = ready && outputs_enable;
  assign accept = req0_valid && req0_ready;
  assign busy = !outputs_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      count <= 2'd0;
    end else begin
      ready <= 1'b1;
      if (accept) begin
        count <= count + 2'd1;
      end
    end
  end

  // ENTRY
  logic entry_clk;

  dir_clock_gate u_entry_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= req0_data;
  end

  always_latch begin
    if (!clk) begin
      sampled = accept;
    end
  end

endmodule
