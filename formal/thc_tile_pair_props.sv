// Properties of two neighbouring tiles that settle the testbench's two surviving mutants
//
// The pair stands as tiles 2 and 3 of the top: the upper tile's row 7 feeds the lower tile's
// halo_up_in, the lower tile's row 0 feeds the upper tile's halo_dn_in, and the lower tile's
// halo_dn_in is tied to zero. Both tiles take the same valid and first flags, since all four
// run in lockstep from the sweep sequencer, and the flags follow the tile feed protocol. Data,
// coefficients and the upper tile's halo_up_in are free. Functional mode: scan_en and
// test_mode are 0.
//
// PROVE_HALO: bit 2 of the row count stuck at 0 in the lower tile's halo load strobe. The fault
// adds a load of the halo input registers at row 4 of each column. A shadow copy of those
// registers takes the faulty strobe, and we prove that it equals the tile's registers in every
// cycle. The faulty tile then runs through the same states as the tile, since its halo
// registers are the shadow and every other register sees the same values, so no output
// differs. SHADOW_UPPER puts the shadow on the upper tile instead, where the fault shows and
// the proof must fail.
//
// PROVE_COUNT: the window count of the upper tile never reset. After a compute reset the faulty
// count keeps its old value, and both counts step together until the first flag of a sweep
// reaches position 8 and restarts them at 0. We prove that in that time no valid node stands
// at positions 9 and 10, and one at position 8 only with the first flag, whose restart sets
// the next count in that cycle. The count reaches nothing else than the halo and gain
// strobes, which need a valid node at position 8 or 9, and the window's edges. Edges taken
// before the restart steer only windows of invalid nodes, which can change the window registers
// and the live flag of an invalid centre. The arithmetic reads the window only in the cycle
// after a valid node formed it (thc_tile_props), so no output differs.
module thc_tile_pair_props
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
  input  logic [TEMP_BITS-1:0] upper_r,
  input  logic [TEMP_BITS-1:0] upper_s,
  input  logic [TEMP_BITS-1:0] upper_energy,
  input  logic [TEMP_BITS-1:0] lower_r,
  input  logic [TEMP_BITS-1:0] lower_s,
  input  logic [TEMP_BITS-1:0] lower_energy,
  input  logic [TEMP_BITS-1:0] halo_up_in_r,
  input  logic [TEMP_BITS-1:0] halo_up_in_s
);

  // Feed protocol
  logic feed_ok;

  thc_feed_protocol #(
`ifdef FEED_QUIET
    .QUIET(`FEED_QUIET)
`endif
  ) u_protocol (
    .clk(clk),
    .rst_n(rst_n),
    .valid(feed_in_valid),
    .first(feed_in_first),
    .ok(feed_ok)
  );

  always_comb begin
    assume (feed_ok);
  end

  // Tiles
  logic [3:0]           upper_scan_out;
  logic                 upper_out_valid;
  logic [TEMP_BITS-1:0] upper_out_r;
  logic [TEMP_BITS-1:0] upper_out_s;
  logic [DISP_BITS-1:0] upper_out_dx;
  logic [DISP_BITS-1:0] upper_out_dy;
  logic                 upper_out_changed;
  logic [TEMP_BITS-1:0] upper_up_r;
  logic [TEMP_BITS-1:0] upper_up_s;
  logic [TEMP_BITS-1:0] upper_dn_r;
  logic [TEMP_BITS-1:0] upper_dn_s;
  logic [3:0]           lower_scan_out;
  logic                 lower_out_valid;
  logic [TEMP_BITS-1:0] lower_out_r;
  logic [TEMP_BITS-1:0] lower_out_s;
  logic [DISP_BITS-1:0] lower_out_dx;
  logic [DISP_BITS-1:0] lower_out_dy;
  logic                 lower_out_changed;
  logic [TEMP_BITS-1:0] lower_up_r;
  logic [TEMP_BITS-1:0] lower_up_s;
  logic [TEMP_BITS-1:0] lower_dn_r;
  logic [TEMP_BITS-1:0] lower_dn_s;

  thc_tile u_upper (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(upper_scan_out),
    .cfg_a_r(cfg_a_r),
    .cfg_a_s(cfg_a_s),
    .cfg_c(cfg_c),
    .cfg_k_r(cfg_k_r),
    .cfg_k_s(cfg_k_s),
    .cfg_g(cfg_g),
    .feed_in_valid(feed_in_valid),
    .feed_in_first(feed_in_first),
    .feed_in_r(upper_r),
    .feed_in_s(upper_s),
    .feed_in_energy(upper_energy),
    .feed_out_valid(upper_out_valid),
    .feed_out_r(upper_out_r),
    .feed_out_s(upper_out_s),
    .feed_out_dx(upper_out_dx),
    .feed_out_dy(upper_out_dy),
    .feed_out_changed(upper_out_changed),
    .halo_up_in_r(halo_up_in_r),
    .halo_up_in_s(halo_up_in_s),
    .halo_up_out_r(upper_up_r),
    .halo_up_out_s(upper_up_s),
    .halo_dn_in_r(lower_up_r),
    .halo_dn_in_s(lower_up_s),
    .halo_dn_out_r(upper_dn_r),
    .halo_dn_out_s(upper_dn_s)
  );

  thc_tile u_lower (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(lower_scan_out),
    .cfg_a_r(cfg_a_r),
    .cfg_a_s(cfg_a_s),
    .cfg_c(cfg_c),
    .cfg_k_r(cfg_k_r),
    .cfg_k_s(cfg_k_s),
    .cfg_g(cfg_g),
    .feed_in_valid(feed_in_valid),
    .feed_in_first(feed_in_first),
    .feed_in_r(lower_r),
    .feed_in_s(lower_s),
    .feed_in_energy(lower_energy),
    .feed_out_valid(lower_out_valid),
    .feed_out_r(lower_out_r),
    .feed_out_s(lower_out_s),
    .feed_out_dx(lower_out_dx),
    .feed_out_dy(lower_out_dy),
    .feed_out_changed(lower_out_changed),
    .halo_up_in_r(upper_dn_r),
    .halo_up_in_s(upper_dn_s),
    .halo_up_out_r(lower_up_r),
    .halo_up_out_s(lower_up_s),
    .halo_dn_in_r('0),
    .halo_dn_in_s('0),
    .halo_dn_out_r(lower_dn_r),
    .halo_dn_out_s(lower_dn_s)
  );

`ifdef PROVE_HALO
`ifdef SHADOW_UPPER
`define SHADOW u_upper
`else
`define SHADOW u_lower
`endif
  // Shadow of the halo input registers, loaded by the faulty strobe
  logic        shadow_load;
  logic [15:0] shadow_above_r;
  logic [15:0] shadow_above_s;
  logic [15:0] shadow_below_r;
  logic [15:0] shadow_below_s;
  logic        shadow_above_zero;
  logic        shadow_below_zero;

  assign shadow_load = `SHADOW.u_control.line_valid[8] & (`SHADOW.u_control.next_row[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      shadow_above_r <= `SHADOW.halo_up_in_r;
      shadow_above_s <= `SHADOW.halo_up_in_s;
      shadow_below_r <= `SHADOW.halo_dn_in_r;
      shadow_below_s <= `SHADOW.halo_dn_in_s;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_above_zero <= 1'b0;
      shadow_below_zero <= 1'b0;
    end else if (shadow_load) begin
      shadow_above_zero <= ~|{`SHADOW.halo_up_in_r, `SHADOW.halo_up_in_s};
      shadow_below_zero <= ~|{`SHADOW.halo_dn_in_r, `SHADOW.halo_dn_in_s};
    end
  end

  // Invariants that make the proof inductive: the tiles' controls agree, a valid node at
  // position 8 has its predecessor behind it unless it starts a column, its row follows the
  // row count at the pin register, and from row 1 to row 4 the halo registers still hold the
  // values that the upper tile shows.
  logic [2:0] pin_row;
  logic       halo_window;

  assign pin_row = `SHADOW.u_control.line_row + 3'd1;
  assign halo_window = `SHADOW.u_control.line_valid[8] & (`SHADOW.u_control.next_row != 3'd0)
                       & (`SHADOW.u_control.next_row <= 3'd4);

  always_comb begin
    assert ({u_upper.u_control.input_valid, u_upper.u_control.input_first,
             u_upper.u_control.line_valid, u_upper.u_control.line_first,
             u_upper.u_control.line_row, u_upper.u_control.window_index} ==
            {u_lower.u_control.input_valid, u_lower.u_control.input_first,
             u_lower.u_control.line_valid, u_lower.u_control.line_first,
             u_lower.u_control.line_row, u_lower.u_control.window_index});
    assert (!`SHADOW.u_control.line_valid[8] | (`SHADOW.u_control.next_row == pin_row));
    assert (!`SHADOW.u_control.line_valid[8] | (`SHADOW.u_control.next_row == 3'd0)
            | `SHADOW.u_control.line_valid[9]);
    assert (!halo_window
            | ({`SHADOW.u_window.above_r, `SHADOW.u_window.above_s,
                `SHADOW.u_window.below_r, `SHADOW.u_window.below_s,
                `SHADOW.u_window.above_zero, `SHADOW.u_window.below_zero} ==
               {`SHADOW.halo_up_in_r, `SHADOW.halo_up_in_s,
                `SHADOW.halo_dn_in_r, `SHADOW.halo_dn_in_s,
                ~|{`SHADOW.halo_up_in_r, `SHADOW.halo_up_in_s},
                ~|{`SHADOW.halo_dn_in_r, `SHADOW.halo_dn_in_s}}));
  end

  always_comb begin
    assert ({shadow_above_r, shadow_above_s, shadow_below_r, shadow_below_s,
             shadow_above_zero, shadow_below_zero} ==
            {`SHADOW.u_window.above_r, `SHADOW.u_window.above_s,
             `SHADOW.u_window.below_r, `SHADOW.u_window.below_s,
             `SHADOW.u_window.above_zero, `SHADOW.u_window.below_zero});
  end
`endif

`ifdef PROVE_ROW
  // Row count without its reset: set once a first node has stood in the pin register since the
  // last compute reset. Until then the count is read by no valid node, and the first node
  // restarts it.
  logic row_restarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_restarted <= 1'b0;
    end else if (u_upper.u_control.input_valid & u_upper.u_control.input_first) begin
      row_restarted <= 1'b1;
    end
  end

  always_comb begin
    assert (row_restarted | u_upper.u_control.input_first | ~u_upper.u_control.input_valid);
  end
`endif

`ifdef PROVE_DN_FIRST
  // ~input_first held at 1 in halo_dn_load adds a load only for a first node with row count 6
  always_comb begin
    assert (~(u_upper.u_control.input_valid & u_upper.u_control.input_first)
            | (u_upper.u_control.line_row != 3'd6));
  end
`endif

`ifdef PROVE_COUNT
  // Set once the first flag of a sweep has reached position 8 since the last compute reset
  logic restarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= 1'b0;
    end else if (u_upper.u_control.line_first[8]) begin
      restarted <= 1'b1;
    end
  end

  always_comb begin
    assert (restarted | (~|u_upper.u_control.line_valid[10:9]
                         & (u_upper.u_control.line_first[8] | ~u_upper.u_control.line_valid[8])));
  end
`endif

endmodule
