// Strobes of one tile against the node that they serve
//
// A reference line numbers every node from the first one of its sweep and moves it one place per
// cycle, as a valid node moves through the tile. Under the tile feed protocol we prove that each
// valid flag, first flag and load strobe is high exactly when the reference puts the right node
// at the right place, and that the edges of a valid window match its node. A strobe that fires
// on an event that carries no node, or on a stale count, breaks one of these. PROVE_COEF adds
// that the arithmetic reads the set on the pins, with the set held while a node is in the tile.
module thc_tile_strobe_props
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

  localparam int LAST = TILE_LATENCY - 1;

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

  // Reference line, position 0 is the pin register
  logic [LAST:0]      node_valid;
  logic [LAST:0]      node_first;
  logic [LAST:0][7:0] node_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_valid <= '0;
      node_first <= '0;
      node_index <= '0;
    end else begin
      node_valid <= {node_valid[LAST-1:0], feed_in_valid};
      node_first <= {node_first[LAST-1:0], feed_in_valid & feed_in_first};
      node_index[LAST:1] <= node_index[LAST-1:0];
      if (feed_in_valid) begin
        node_index[0] <= feed_in_first ? 8'd0 : node_index[0] + 8'd1;
      end
    end
  end

  function automatic logic at(int position, int index);
    return node_valid[position] & (node_index[position] == 8'(index));
  endfunction

  function automatic logic row_at(int position, int row);
    return node_valid[position] & (node_index[position][2:0] == 3'(row));
  endfunction

  // Invariants of the reference under the protocol: a node other than the first of its sweep
  // follows its predecessor by one place.
  always_comb begin
    assert (u_protocol.running == node_valid[0]);
    for (int p = 0; p < LAST; p++) begin
      assert (!node_valid[p] | node_first[p]
              | (node_valid[p + 1] & (node_index[p + 1] == node_index[p] - 8'd1)));
    end
    for (int p = 0; p <= LAST; p++) begin
      assert (!node_first[p] | (node_valid[p] & (node_index[p] == 8'd0)));
    end
  end

  // Valid and first flags
  always_comb begin
    assert ({dut.feed_out_valid, dut.u_control.stage_valid, dut.u_control.line_valid,
             dut.u_control.input_valid} == node_valid);
    assert ((dut.u_control.input_valid & dut.u_control.input_first) == node_first[0]);
    for (int p = 1; p <= 8; p++) begin
      assert (dut.u_control.line_first[p] == node_first[p]);
    end
  end

  // Load strobes
  always_comb begin
    assert (dut.halo_up_load == row_at(0, 0));
    assert (dut.halo_dn_load == row_at(0, 7));
    assert (dut.halo_in_load == row_at(8, 0));
    assert (dut.gain_load == at(9, 0));
    assert (dut.coef_load == at(10, 0));
    assert (!dut.window_load | node_valid[10]);
    for (int k = 1; k <= 4; k++) begin
      assert (!dut.stage_live[k] | node_valid[10 + k]);
    end
  end

  // Edges of a valid window
  always_comb begin
    if (node_valid[9]) begin
      assert (dut.north_edge == (node_index[9][2:0] == 3'd0));
      assert (dut.south_edge == (node_index[9][2:0] == 3'd7));
      assert (dut.west_edge == (node_index[9][7:3] == 5'd0));
      assert (dut.east_edge == (node_index[9][7:3] == 5'd31));
      assert (dut.u_control.window_index == node_index[9]);
    end
    if (node_valid[0] & !node_first[0]) begin
      assert (dut.u_control.line_row == 3'(node_index[0] - 8'd1));
    end
  end

`ifdef PROVE_COEF
  // The set on the pins holds while any node is in the tile, as a step start never falls in a
  // sweep. The arithmetic must then read exactly that set.
  logic [6*COEF_BITS-1:0] set_now;
  logic [6*COEF_BITS-1:0] set_before;

  assign set_now = {cfg_a_r, cfg_a_s, cfg_c, cfg_k_r, cfg_k_s, cfg_g};

  always_ff @(posedge clk) begin
    set_before <= set_now;
  end

  always_comb begin
    assume (~|{feed_in_valid, node_valid} | (set_now == set_before));
    assert (~|node_valid[LAST:10] | (dut.g == cfg_g));
    assert (~|node_valid[LAST:11] | ({dut.a_r, dut.a_s, dut.c, dut.k_r, dut.k_s}
                                     == {cfg_a_r, cfg_a_s, cfg_c, cfg_k_r, cfg_k_s}));
    assert (!dut.window_load | (dut.g == cfg_g));
    assert (!dut.stage_live[1] | ({dut.a_r, dut.a_s, dut.c, dut.k_r, dut.k_s}
                                  == {cfg_a_r, cfg_a_s, cfg_c, cfg_k_r, cfg_k_s}));
  end
`endif

endmodule
