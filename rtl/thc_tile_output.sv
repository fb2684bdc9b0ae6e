// Saturation, change flag and feed_out pin registers of one tile
module thc_tile_output
  import thc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 result_valid,
  input  logic                 result_live,
  input  logic signed [21:0]   rounded_r,
  input  logic signed [21:0]   rounded_s,
  input  logic [TEMP_BITS-1:0] old_r,
  input  logic [TEMP_BITS-1:0] old_s,
  input  logic [DISP_BITS-1:0] dx,
  input  logic [DISP_BITS-1:0] dy,

  output logic [TEMP_BITS-1:0] feed_out_r,
  output logic [TEMP_BITS-1:0] feed_out_s,
  output logic [DISP_BITS-1:0] feed_out_dx,
  output logic [DISP_BITS-1:0] feed_out_dy,
  output logic                 feed_out_changed
);

  // Clamp to 16 bits
  logic [TEMP_BITS-1:0] new_r;
  logic [TEMP_BITS-1:0] new_s;
  logic                 changed;

  assign new_r = rounded_r[21] ? '0 : (|rounded_r[20:16]) ? '1 : rounded_r[15:0];
  assign new_s = rounded_s[21] ? '0 : (|rounded_s[20:16]) ? '1 : rounded_s[15:0];
  assign changed = (new_r != old_r) | (new_s != old_s);

  // Pin registers
  // The arithmetic holds the last live node while a zero window passes, so we force the
  // result of a zero window here. A flag is set while the registers hold such a forced zero,
  // and the next zero window then leaves them unclocked.
  logic output_clk;
  logic output_zero;

  thc_clock_gate u_gate_output (
    .clk(clk),
    .enable(result_valid & (result_live | ~output_zero)),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    feed_out_r <= result_live ? new_r : '0;
    feed_out_s <= result_live ? new_s : '0;
    feed_out_dx <= result_live ? dx : '0;
    feed_out_dy <= result_live ? dy : '0;
    feed_out_changed <= result_live & changed;
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_zero <= 1'b0;
    end else begin
      output_zero <= ~result_live;
    end
  end

endmodule
