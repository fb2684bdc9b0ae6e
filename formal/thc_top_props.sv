// Tile feed protocol at the top
//
// The tile proofs assume that tiles 2 and 3 take the same valid and first flags and that the
// flags follow the tile feed protocol. This states both for the whole design in functional
// mode (scan_en and test_mode at 0), with every other input free and any data from the SRAMs.
module thc_top_props (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        shot_in_valid,
  input  logic [71:0] shot_in_data,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready
);

  logic        shot_in_ready;
  logic        shot_out_valid;
  logic [71:0] shot_out_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [21:0] scan_out;

  thc_top dut (
    .*,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0)
  );

  logic feed_ok;

  thc_feed_protocol u_protocol (
    .clk(clk),
    .rst_n(dut.u_tile2.rst_n),
    .valid(dut.feed_in_valid[2]),
    .first(dut.feed_in_first[2]),
    .ok(feed_ok)
  );

  always_comb begin
    assert (feed_ok);
    assert ({dut.feed_in_valid[2], dut.feed_in_first[2]} == {dut.feed_in_valid[3], dut.feed_in_first[3]});
  end

endmodule
