// Reset synchronizer, asserted asynchronously and released after two clk edges
module thc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  thc_sync2 u_release (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(1'b1),
    .data_out(released)
  );

  // Scan controls the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
