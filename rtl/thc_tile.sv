// Stencil tile of Saloum-THC, one band of eight rows
//
// The tile takes one node per cycle in column-major order, delays it until its east
// neighbour has arrived and computes the new R and S and the displacement of the node in
// six register stages. Results leave TILE_LATENCY cycles after their node came in.
// Rows 0 and 7 are exchanged with the neighbouring tiles once per column over the halo ports.
module thc_tile
  import thc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic [COEF_BITS-1:0] cfg_a_r,
  input  logic [COEF_BITS-1:0] cfg_a_s,
  input  logic [COEF_BITS-1:0] cfg_c,
  input  logic [COEF_BITS-1:0] cfg_k_r,
  input  logic [COEF_BITS-1:0] cfg_k_s,
  input  logic [COEF_BITS-1:0] cfg_g,

  input  logic                 feed_in_valid,
  input  logic                 feed_in_first,
  input  logic [TEMP_BITS-1:0] feed_in_r,
  input  logic [TEMP_BITS-1:0] feed_in_s,
  input  logic [TEMP_BITS-1:0] feed_in_energy,

  output logic                 feed_out_valid,
  output logic [TEMP_BITS-1:0] feed_out_r,
  output logic [TEMP_BITS-1:0] feed_out_s,
  output logic [DISP_BITS-1:0] feed_out_dx,
  output logic [DISP_BITS-1:0] feed_out_dy,
  output logic                 feed_out_changed,

  input  logic [TEMP_BITS-1:0] halo_up_in_r,
  input  logic [TEMP_BITS-1:0] halo_up_in_s,
  output logic [TEMP_BITS-1:0] halo_up_out_r,
  output logic [TEMP_BITS-1:0] halo_up_out_s,
  input  logic [TEMP_BITS-1:0] halo_dn_in_r,
  input  logic [TEMP_BITS-1:0] halo_dn_in_s,
  output logic [TEMP_BITS-1:0] halo_dn_out_r,
  output logic [TEMP_BITS-1:0] halo_dn_out_s
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Control
  logic       line_shift;
  logic       halo_up_load;
  logic       halo_dn_load;
  logic       halo_in_load;
  logic       north_edge;
  logic       south_edge;
  logic       west_edge;
  logic       east_edge;
  logic       window_nonzero;
  logic       window_load;
  logic       gain_load;
  logic       coef_load;
  logic [4:1] stage_live;
  logic       result_valid;

  thc_tile_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .feed_in_valid(feed_in_valid),
    .feed_in_first(feed_in_first),
    .window_nonzero(window_nonzero),
    .line_shift(line_shift),
    .halo_up_load(halo_up_load),
    .halo_dn_load(halo_dn_load),
    .halo_in_load(halo_in_load),
    .north_edge(north_edge),
    .south_edge(south_edge),
    .west_edge(west_edge),
    .east_edge(east_edge),
    .window_load(window_load),
    .gain_load(gain_load),
    .coef_load(coef_load),
    .stage_live(stage_live),
    .result_valid(result_valid),
    .feed_out_valid(feed_out_valid)
  );

  // Coefficient pin registers
  // We take the coefficients as node (0, 0) enters the multipliers, so a sweep that follows
  // another directly still finishes the earlier one with the earlier set.
  logic                 gain_clk;
  logic                 coef_clk;
  logic [COEF_BITS-1:0] a_r;
  logic [COEF_BITS-1:0] a_s;
  logic [COEF_BITS-1:0] c;
  logic [COEF_BITS-1:0] k_r;
  logic [COEF_BITS-1:0] k_s;
  logic [COEF_BITS-1:0] g;

  thc_clock_gate u_gate_gain (
    .clk(clk),
    .enable(gain_load),
    .scan_en(scan_en),
    .gated_clk(gain_clk)
  );

  thc_clock_gate u_gate_coef (
    .clk(clk),
    .enable(coef_load),
    .scan_en(scan_en),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge gain_clk) begin
    g <= cfg_g;
  end

  always_ff @(posedge coef_clk) begin
    a_r <= cfg_a_r;
    a_s <= cfg_a_s;
    c <= cfg_c;
    k_r <= cfg_k_r;
    k_s <= cfg_k_s;
  end

  // Window
  logic [TEMP_BITS-1:0]      centre_r;
  logic [TEMP_BITS-1:0]      centre_s;
  logic [TEMP_BITS-1:0]      energy;
  logic [TEMP_BITS:0]        vertical_r;
  logic [TEMP_BITS:0]        vertical_s;
  logic [TEMP_BITS:0]        horizontal_r;
  logic [TEMP_BITS:0]        horizontal_s;
  logic signed [TEMP_BITS:0] gradient_x;
  logic signed [TEMP_BITS:0] gradient_y;

  thc_tile_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .feed_in_valid(feed_in_valid),
    .feed_in_r(feed_in_r),
    .feed_in_s(feed_in_s),
    .feed_in_energy(feed_in_energy),
    .line_shift(line_shift),
    .halo_up_load(halo_up_load),
    .halo_dn_load(halo_dn_load),
    .halo_in_load(halo_in_load),
    .north_edge(north_edge),
    .south_edge(south_edge),
    .west_edge(west_edge),
    .east_edge(east_edge),
    .halo_up_in_r(halo_up_in_r),
    .halo_up_in_s(halo_up_in_s),
    .halo_dn_in_r(halo_dn_in_r),
    .halo_dn_in_s(halo_dn_in_s),
    .halo_up_out_r(halo_up_out_r),
    .halo_up_out_s(halo_up_out_s),
    .halo_dn_out_r(halo_dn_out_r),
    .halo_dn_out_s(halo_dn_out_s),
    .window_nonzero(window_nonzero),
    .centre_r(centre_r),
    .centre_s(centre_s),
    .energy(energy),
    .vertical_r(vertical_r),
    .vertical_s(vertical_s),
    .horizontal_r(horizontal_r),
    .horizontal_s(horizontal_s),
    .gradient_x(gradient_x),
    .gradient_y(gradient_y)
  );

  // Arithmetic
  logic signed [21:0]   rounded_r;
  logic signed [21:0]   rounded_s;
  logic [TEMP_BITS-1:0] old_r;
  logic [TEMP_BITS-1:0] old_s;
  logic [DISP_BITS-1:0] dx;
  logic [DISP_BITS-1:0] dy;

  thc_tile_update u_update (
    .clk(clk),
    .scan_en(scan_en),
    .window_load(window_load),
    .stage_live(stage_live[3:1]),
    .cfg_a_r(a_r),
    .cfg_a_s(a_s),
    .cfg_c(c),
    .cfg_k_r(k_r),
    .cfg_k_s(k_s),
    .centre_r(centre_r),
    .centre_s(centre_s),
    .energy(energy),
    .vertical_r(vertical_r),
    .vertical_s(vertical_s),
    .horizontal_r(horizontal_r),
    .horizontal_s(horizontal_s),
    .rounded_r(rounded_r),
    .rounded_s(rounded_s),
    .old_r(old_r),
    .old_s(old_s)
  );

  thc_tile_displacement u_displacement (
    .clk(clk),
    .scan_en(scan_en),
    .window_load(window_load),
    .stage_live(stage_live[3:1]),
    .cfg_g(g),
    .gradient_x(gradient_x),
    .gradient_y(gradient_y),
    .dx(dx),
    .dy(dy)
  );

  // Output
  thc_tile_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_live(stage_live[4]),
    .rounded_r(rounded_r),
    .rounded_s(rounded_s),
    .old_r(old_r),
    .old_s(old_s),
    .dx(dx),
    .dy(dy),
    .feed_out_r(feed_out_r),
    .feed_out_s(feed_out_s),
    .feed_out_dx(feed_out_dx),
    .feed_out_dy(feed_out_dy),
    .feed_out_changed(feed_out_changed)
  );

endmodule
