// Zero skip of one tile: properties that settle the mutants of the window, flag and line gates
//
// The tile runs in functional mode (scan_en and test_mode at 0) with every other input free,
// except that PROVE_LINE_GATE feeds it by the tile feed protocol. Every proof first checks that
// a set zero flag stands for zero data (PROVE_LINE_GATE only at positions 0 to 2).
//
// PROVE_ZERO_WINDOW: the AND inside window_nonzero stuck at 0, so that every window is
// computed. The mutant adds a window load at every line shift that the gate skips, and a live
// node for every valid node whose window the design skips. We prove that the taps of a skipped
// window are all zero, and that a valid node whose window was skipped has a zero centre and
// energy. The mutant loaded that node's window registers in the shift that skipped it, since
// centre_live is window_nonzero of that shift, so they hold sums of zeros. Its arithmetic then
// multiplies and adds zeros, and both rounding constants (2^11 and 2^20) fall below the cut, so
// it leaves with R' = S' = 0, dx = dy = 0 and no change flag. The design forces exactly these
// values, and its output registers keep them while output_zero is set, because both load in
// the same gated cycle. Live nodes read stage registers that they loaded themselves one cycle
// before, in both.
//
// PROVE_FLAG_GATE: the enable of the flag gate inverted to line_shift & &{...}. The flags then
// never leave their reset value, since the AND needs them set, so every group of the line
// opens at each line shift and every window is computed. We prove that a group whose gate the
// design keeps closed in a line shift already holds what the shift would load, so the mutant's
// line equals the design's. The extra windows are those of PROVE_ZERO_WINDOW.
//
// PROVE_LINE_GATE: the gate of positions 1 and 2 held open, so that they load in every cycle.
// A compute reset leaves the line as it was and stops it, and the mutant then copies the pin
// register into positions 1 and 2 while the design keeps them. Harness registers mark
// positions 1 and 2 after every cycle in which the line stands, which covers this case, and
// move the marks on with the design's gates. The marked nodes go down the line just ahead of
// the next first node, and we prove that a valid node never reads one through a window tap
// that its edges leave open, nor as the centre. Invalid windows are never read (thc_tile_props).
// FLUSH_ONLY checks instead that positions 1 and 2 never differ, which fails after a reset.
module thc_tile_gate_props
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

  localparam int CENTRE = BAND_ROWS + 2;
  localparam int LENGTH = 2 * BAND_ROWS + 2;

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

  // Zero flags
  // The line gate proof reads data only at positions 0 to 2, so it checks their flags alone.
`ifdef PROVE_LINE_GATE
  localparam int CHECKED = 3;
`else
  localparam int CHECKED = LENGTH;
`endif

  always_comb begin
    for (int i = 0; i < CHECKED; i++) begin
      assert (!dut.u_window.line_zero[i]
              | ~|{dut.u_window.line_r[i], dut.u_window.line_s[i]});
    end
`ifndef PROVE_LINE_GATE
    for (int i = 0; i <= CENTRE; i++) begin
      assert (!dut.u_window.line_energy_zero[i] | ~|dut.u_window.line_energy[i]);
    end
    assert (!dut.u_window.above_zero | ~|{dut.u_window.above_r, dut.u_window.above_s});
    assert (!dut.u_window.below_zero | ~|{dut.u_window.below_r, dut.u_window.below_s});
`endif
  end

`ifdef PROVE_ZERO_WINDOW
  // Windows that the gate skips, and the nodes that they belong to
  always_comb begin
    assert (!dut.line_shift | dut.window_nonzero
            | ~|{dut.u_window.north_r, dut.u_window.north_s, dut.u_window.south_r,
                 dut.u_window.south_s, dut.u_window.west_r, dut.u_window.west_s,
                 dut.u_window.east_r, dut.u_window.east_s});
    assert (!dut.u_control.centre_valid | dut.u_control.centre_live
            | ~|{dut.centre_r, dut.centre_s, dut.energy});
  end
`endif

`ifdef PROVE_FLAG_GATE
  // A group whose gate stays closed in a line shift holds what the shift would load. The gate
  // is closed while the group and the position before it are all flagged zero.
  for (genvar i = 1; i < LENGTH; i++) begin : g_line_held
    localparam int FIRST = i - (i - 1) % 2;
    localparam int LAST = FIRST + 1 < LENGTH ? FIRST + 1 : LENGTH - 1;

    always_comb begin
      assert (!dut.line_shift | ~&dut.u_window.line_zero[LAST:FIRST-1]
              | ({dut.u_window.line_r[i], dut.u_window.line_s[i]}
                 == {dut.u_window.line_r[i - 1], dut.u_window.line_s[i - 1]}));
    end
  end

  for (genvar i = 1; i <= CENTRE; i++) begin : g_energy_held
    localparam int FIRST = i - (i - 1) % 2;
    localparam int LAST = FIRST + 1 <= CENTRE ? FIRST + 1 : CENTRE;

    always_comb begin
      assert (!dut.line_shift | ~&dut.u_window.line_energy_zero[LAST:FIRST-1]
              | (dut.u_window.line_energy[i] == dut.u_window.line_energy[i - 1]));
    end
  end
`endif

`ifdef PROVE_LINE_GATE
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

  // Positions where the mutant's line may differ
  // The mutant loads positions 1 and 2 also while the line stands, and while it shifts with
  // the gate closed. In the second case positions 0 to 2 are flagged zero and hold zero, so
  // only a standing line can give position 1 or 2 other data, unless both positions involved
  // are flagged zero. From position 3 on, the mutant's gates are the design's.
  logic [LENGTH-1:1] differs;
  logic [2:0]        zero;

  assign zero = dut.u_window.line_zero[2:0];

  always_ff @(posedge clk) begin
    differs[1] <= !dut.line_shift & ~&zero[1:0];
    differs[2] <= differs[1] | (!dut.line_shift & ~&zero[2:1]);
  end

  for (genvar group = 1; group < LENGTH / 2; group++) begin : g_differs
    localparam int FIRST = group * 2 + 1;
    localparam int LAST = FIRST + 1 < LENGTH ? FIRST + 1 : LENGTH - 1;

    always_ff @(posedge clk) begin
      if (dut.line_shift & ~&dut.u_window.line_zero[LAST:FIRST-1]) begin
        differs[LAST:FIRST] <= differs[LAST-1:FIRST-1];
      end
    end
  end

  // Invariants that make the proof inductive
  // A standing line has flushed, so positions 0 to 2 carry the same flag. The marked nodes
  // stand just ahead of the next first node, no valid node stands ahead of a marked one, and
  // a valid node at position 9 within eight places of one belongs to column 0.
  always_comb begin
    assert (dut.u_control.input_valid | (zero[1] == zero[0]));
    assert (dut.u_control.input_valid | dut.u_control.line_valid[1] | (zero[2] == zero[1]));
    assert (!differs[1] | ~|dut.u_control.line_valid);
    assert (!differs[1] | !dut.u_control.input_valid | dut.u_control.input_first);
    assert (!differs[2] | ~|dut.u_control.line_valid[CENTRE:2]);
    assert (~|(dut.u_control.line_first & ~dut.u_control.line_valid[8:1]));
    assert (u_protocol.running == dut.u_control.input_valid);
    assert (!dut.u_control.input_valid | dut.u_control.input_first
            | dut.u_control.line_valid[1]);
    for (int i = 1; i <= 8; i++) begin
      assert (!dut.u_control.line_valid[i] | dut.u_control.line_first[i]
              | dut.u_control.line_valid[i + 1]);
      assert (!dut.u_control.line_valid[i] | !differs[i + 1] | dut.u_control.line_first[i]);
    end
    for (int i = 1; i <= CENTRE; i++) begin
      assert (!differs[i] | ~|(dut.u_control.line_valid >> (i - 1)));
    end
    for (int i = 1; i < LENGTH; i++) begin
      assert (!differs[i] | !dut.u_window.line_zero[i]);
    end
    if (dut.u_control.line_valid[9]) begin
      assert (dut.north_edge == (dut.u_control.window_index[2:0] == 3'd0));
      assert (dut.west_edge == (dut.u_control.window_index[7:3] == 5'd0));
      for (int i = 10; i < LENGTH; i++) begin
        assert (!differs[i] | (dut.u_control.window_index <= 8'(i - 10)));
      end
    end
  end

  // A valid node reads no such position
  always_comb begin
    assert (!dut.line_shift | !dut.u_control.line_valid[9]
            | ((dut.north_edge | !differs[10]) & (dut.south_edge | !differs[8])
               & (dut.west_edge | !differs[LENGTH-1]) & (dut.east_edge | !differs[1])));
    assert (!dut.window_load | !differs[CENTRE]);
  end

`ifdef FLUSH_ONLY
  // Positions 1 and 2 as the mutant loads them
  logic [2:1][TEMP_BITS-1:0] open_r;
  logic [2:1][TEMP_BITS-1:0] open_s;

  always_ff @(posedge clk) begin
    open_r <= {open_r[1], dut.u_window.line_r[0]};
    open_s <= {open_s[1], dut.u_window.line_s[0]};
  end

  always_comb begin
    assert ({open_r, open_s} == {dut.u_window.line_r[2:1], dut.u_window.line_s[2:1]});
  end
`endif
`endif

endmodule
