// Node update of both layers, four pipeline stages from the window to the rounded sums
//
// The first stage forms the two Laplacians, the layer difference and R + E. The second splits
// every product by three 4-bit slices of its coefficient, the third adds the slices, and the
// fourth adds the terms of each layer with the rounding constant. The coupling product is
// shared, since S' uses the negated c (S - R). A stage is clocked only for a live node.
module thc_tile_update
  import thc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 window_load,
  input  logic [3:1]           stage_live,

  input  logic [COEF_BITS-1:0] cfg_a_r,
  input  logic [COEF_BITS-1:0] cfg_a_s,
  input  logic [COEF_BITS-1:0] cfg_c,
  input  logic [COEF_BITS-1:0] cfg_k_r,
  input  logic [COEF_BITS-1:0] cfg_k_s,

  input  logic [TEMP_BITS-1:0] centre_r,
  input  logic [TEMP_BITS-1:0] centre_s,
  input  logic [TEMP_BITS-1:0] energy,
  input  logic [TEMP_BITS:0]   vertical_r,
  input  logic [TEMP_BITS:0]   vertical_s,
  input  logic [TEMP_BITS:0]   horizontal_r,
  input  logic [TEMP_BITS:0]   horizontal_s,

  output logic signed [21:0]   rounded_r,
  output logic signed [21:0]   rounded_s,
  output logic [TEMP_BITS-1:0] old_r,
  output logic [TEMP_BITS-1:0] old_s
);

  localparam int SLICES = 3;
  localparam int SLICE = COEF_BITS / SLICES;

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

  // Stage 1: Laplacians, layer difference, R + E
  logic signed [18:0]   laplace_r;
  logic signed [18:0]   laplace_s;
  logic signed [16:0]   layer_diff;
  logic [16:0]          base1_r;
  logic [TEMP_BITS-1:0] old1_r;
  logic [TEMP_BITS-1:0] old1_s;

  always_ff @(posedge stage1_clk) begin
    laplace_r <= 19'(vertical_r) + 19'(horizontal_r) - {1'b0, centre_r, 2'b00};
    laplace_s <= 19'(vertical_s) + 19'(horizontal_s) - {1'b0, centre_s, 2'b00};
    layer_diff <= 17'(centre_s) - 17'(centre_r);
    base1_r <= 17'(centre_r) + 17'(energy);
    old1_r <= centre_r;
    old1_s <= centre_s;
  end

  // Stage 2: partial products by coefficient slice
  logic [SLICES-1:0][22:0] diffuse_r_part;
  logic [SLICES-1:0][22:0] diffuse_s_part;
  logic [SLICES-1:0][20:0] couple_part;
  logic [SLICES-1:0][19:0] decay_r_part;
  logic [SLICES-1:0][19:0] decay_s_part;
  logic [16:0]             base2_r;
  logic [TEMP_BITS-1:0]    old2_r;
  logic [TEMP_BITS-1:0]    old2_s;

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < SLICES; k++) begin
      diffuse_r_part[k] <= $signed({1'b0, cfg_a_r[k*SLICE +: SLICE]}) * laplace_r;
      diffuse_s_part[k] <= $signed({1'b0, cfg_a_s[k*SLICE +: SLICE]}) * laplace_s;
      couple_part[k] <= $signed({1'b0, cfg_c[k*SLICE +: SLICE]}) * layer_diff;
      decay_r_part[k] <= cfg_k_r[k*SLICE +: SLICE] * old1_r;
      decay_s_part[k] <= cfg_k_s[k*SLICE +: SLICE] * old1_s;
    end
    base2_r <= base1_r;
    old2_r <= old1_r;
    old2_s <= old1_s;
  end

  // Stage 3: whole products
  logic signed [30:0]   diffuse_r;
  logic signed [30:0]   diffuse_s;
  logic signed [28:0]   couple;
  logic [27:0]          decay_r;
  logic [27:0]          decay_s;
  logic [16:0]          base3_r;
  logic [TEMP_BITS-1:0] old3_r;
  logic [TEMP_BITS-1:0] old3_s;

  always_ff @(posedge stage3_clk) begin
    diffuse_r <= $signed(diffuse_r_part[0]) + ($signed(diffuse_r_part[1]) <<< SLICE)
                 + ($signed(diffuse_r_part[2]) <<< (2 * SLICE));
    diffuse_s <= $signed(diffuse_s_part[0]) + ($signed(diffuse_s_part[1]) <<< SLICE)
                 + ($signed(diffuse_s_part[2]) <<< (2 * SLICE));
    couple <= $signed(couple_part[0]) + ($signed(couple_part[1]) <<< SLICE)
              + ($signed(couple_part[2]) <<< (2 * SLICE));
    decay_r <= decay_r_part[0] + (decay_r_part[1] << SLICE) + (decay_r_part[2] << (2 * SLICE));
    decay_s <= decay_s_part[0] + (decay_s_part[1] << SLICE) + (decay_s_part[2] << (2 * SLICE));
    base3_r <= base2_r;
    old3_r <= old2_r;
    old3_s <= old2_s;
  end

  // Stage 4: layer sums with the rounding constant, shifted by 12
  logic signed [33:0] scaled_r;
  logic signed [33:0] scaled_s;
  logic signed [33:0] sum_r;
  logic signed [33:0] sum_s;

  assign scaled_r = $signed({5'b0, base3_r, 12'h800});
  assign scaled_s = $signed({6'b0, old3_s, 12'h800});
  assign sum_r = scaled_r + diffuse_r + couple - $signed({6'b0, decay_r});
  assign sum_s = scaled_s + diffuse_s - couple - $signed({6'b0, decay_s});

  always_ff @(posedge stage4_clk) begin
    rounded_r <= sum_r[33:12];
    rounded_s <= sum_s[33:12];
    old_r <= old3_r;
    old_s <= old3_s;
  end

endmodule
