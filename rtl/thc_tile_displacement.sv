// Displacement of one node from the substrate gradients, aligned with the node update
//
// The gradients arrive registered with the window, so the first stage already multiplies
// them by three 4-bit slices of g. The second adds the slices, the third rounds at 2^21 and
// saturates to eight bits, and the fourth only holds dx and dy until R' and S' are ready.
module thc_tile_displacement
  import thc_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic                     window_load,
  input  logic [3:1]               stage_live,

  input  logic [COEF_BITS-1:0]     cfg_g,

  input  logic signed [TEMP_BITS:0] gradient_x,
  input  logic signed [TEMP_BITS:0] gradient_y,

  output logic [DISP_BITS-1:0]     dx,
  output logic [DISP_BITS-1:0]     dy
);

  localparam int SLICES = 3;
  localparam int SLICE = COEF_BITS / SLICES;
  localparam int SHIFT = COEF_BITS + DISP_SCALE;

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  thc_clock_gate u_gate_stage1 (
    .clk(clk),
    .enable(window_load),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  thc_clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(stage_live[1]),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  thc_clock_gate u_gate_stage3 (
    .clk(clk),
    .enable(stage_live[2]),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  thc_clock_gate u_gate_stage4 (
    .clk(clk),
    .enable(stage_live[3]),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  // Stage 1: partial products by gain slice
  logic [SLICES-1:0][20:0] shift_x_part;
  logic [SLICES-1:0][20:0] shift_y_part;

  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < SLICES; k++) begin
      shift_x_part[k] <= $signed({1'b0, cfg_g[k*SLICE +: SLICE]}) * gradient_x;
      shift_y_part[k] <= $signed({1'b0, cfg_g[k*SLICE +: SLICE]}) * gradient_y;
    end
  end

  // Stage 2: whole products
  logic signed [28:0] shift_x;
  logic signed [28:0] shift_y;

  always_ff @(posedge stage2_clk) begin
    shift_x <= $signed(shift_x_part[0]) + ($signed(shift_x_part[1]) <<< SLICE)
               + ($signed(shift_x_part[2]) <<< (2 * SLICE));
    shift_y <= $signed(shift_y_part[0]) + ($signed(shift_y_part[1]) <<< SLICE)
               + ($signed(shift_y_part[2]) <<< (2 * SLICE));
  end

  // Stage 3: round and saturate
  logic signed [29:0]   rounded_x;
  logic signed [29:0]   rounded_y;
  logic [8:0]           scaled_x;
  logic [8:0]           scaled_y;
  logic [DISP_BITS-1:0] dx3;
  logic [DISP_BITS-1:0] dy3;

  assign rounded_x = shift_x + (30'sd1 <<< (SHIFT - 1));
  assign rounded_y = shift_y + (30'sd1 <<< (SHIFT - 1));
  assign scaled_x = rounded_x[29:SHIFT];
  assign scaled_y = rounded_y[29:SHIFT];

  always_ff @(posedge stage3_clk) begin
    dx3 <= (scaled_x[8] == scaled_x[7]) ? scaled_x[7:0] : {scaled_x[8], {7{~scaled_x[8]}}};
    dy3 <= (scaled_y[8] == scaled_y[7]) ? scaled_y[7:0] : {scaled_y[8], {7{~scaled_y[8]}}};
  end

  // Stage 4: wait for the node update
  always_ff @(posedge stage4_clk) begin
    dx <= dx3;
    dy <= dy3;
  end

endmodule
