// Synchronizer beside a cell of a library that the check does not know.
(* blackbox *)
module own_unknown_cell (
  input  logic a,
  output logic y
);
endmodule

module own_reset_fanout (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic data_in,
  output logic req0_ready,
  output logic data_out
);

  dir_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .outputs_enable(req0_ready),
    .reset()
  );

  own_unknown_cell u_cell (
    .a(data_in),
    .y(data_out)
  );

endmodule
