// Window freshness of thc_tile
//
// The window registers (neighbour sums and gradients) load on the window gate, and the first
// arithmetic stage reads them on window_load. We prove that window_load is only ever high in
// the cycle after the window gate was open, so the arithmetic never reads a window formed for
// an earlier node. Whatever an invalid node leaves in the window registers is overwritten
// before any live node uses them. The design runs in functional mode (scan_en and test_mode
// at 0) with every other input free.
module thc_tile_props
  import thc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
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
  input  logic [TEMP_BITS-1:0] halo_up_in_r,
  input  logic [TEMP_BITS-1:0] halo_up_in_s,
  input  logic [TEMP_BITS-1:0] halo_dn_in_r,
  input  logic [TEMP_BITS-1:0] halo_dn_in_s
);

  logic [3:0]           scan_out;
  logic                 feed_out_valid;
  logic [TEMP_BITS-1:0] feed_out_r;
  logic [TEMP_BITS-1:0] feed_out_s;
  logic [DISP_BITS-1:0] feed_out_dx;
  logic [DISP_BITS-1:0] feed_out_dy;
  logic                 feed_out_changed;
  logic [TEMP_BITS-1:0] halo_up_out_r;
  logic [TEMP_BITS-1:0] halo_up_out_s;
  logic [TEMP_BITS-1:0] halo_dn_out_r;
  logic [TEMP_BITS-1:0] halo_dn_out_s;

  thc_tile dut (
    .*,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0)
  );

  // The window gate's enable in the cycle before
  logic window_loaded;

  always_ff @(posedge clk) begin
    window_loaded <= dut.line_shift & dut.window_nonzero;
  end

  always_comb begin
    assert (~dut.window_load | window_loaded);
  end

endmodule
