// Tile feed protocol at the four tiles, bound into thc_top for the testbench runs
//
// The tile proofs assume that the tiles take the same valid and first flags and that these
// follow the tile feed protocol. This monitor reports every cycle that breaks either.
module thc_feed_check (
  input  logic clk,
  input  logic rst_n,
  input  logic valid [4],
  input  logic first [4]
);

  logic [3:0] ok;

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    thc_feed_protocol u_protocol (
      .clk(clk),
      .rst_n(rst_n),
      .valid(valid[tile]),
      .first(first[tile]),
      .ok(ok[tile])
    );
  end

  // Counts from the first compute reset on
  logic armed = 1'b0;
  int   sweeps = 0;
  int   cycles = 0;
  int   breaks = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
    if (armed) begin
      cycles <= cycles + 1;
      if (valid[0] && first[0]) begin
        sweeps <= sweeps + 1;
      end
      for (int tile = 0; tile < 4; tile++) begin
        if (ok[tile] !== 1'b1 || valid[tile] !== valid[0] || first[tile] !== first[0]) begin
          breaks <= breaks + 1;
          if (breaks < 5) begin
            $display("feed_protocol: tile %0d breaks the protocol at %0t (valid %b, first %b)",
                     tile, $time, valid[tile], first[tile]);
          end
        end
      end
    end
  end

  final begin
    $display("feed_protocol: %0d sweeps, %0d cycles checked, %0d breaks", sweeps, cycles, breaks);
  end

endmodule

bind thc_top thc_feed_check u_feed_check (
  .clk(clk),
  .rst_n(rst_n_sync),
  .valid(feed_in_valid),
  .first(feed_in_first)
);
