// Corrected shot: output register in the interpolator's strip, then the register at the south pins
module thc_shot_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        corrected_valid,
  input  logic [71:0] corrected_data,
  output logic        shot_out_valid,
  output logic [71:0] shot_out_data
);

  logic        flags_clk;
  logic        output_clk;
  logic        edge_clk;
  logic        output_valid;
  logic [71:0] output_data;

  thc_clock_gate u_gate_flags (
    .clk(clk),
    .enable(corrected_valid | output_valid | shot_out_valid),
    .scan_en(scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      shot_out_valid <= 1'b0;
    end else begin
      output_valid <= corrected_valid;
      shot_out_valid <= output_valid;
    end
  end

  // Data registers
  thc_clock_gate u_gate_output (
    .clk(clk),
    .enable(corrected_valid),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= corrected_data;
  end

  thc_clock_gate u_gate_edge (
    .clk(clk),
    .enable(output_valid),
    .scan_en(scan_en),
    .gated_clk(edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_out_data <= '0;
    end else begin
      shot_out_data <= output_data;
    end
  end

endmodule
