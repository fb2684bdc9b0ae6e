// Energy feeder: takes the sweep's reads of the energy bank that is not accumulating, masks
// every word whose valid flop is clear, and hauls the words along the tile row in three
// register stages, so that each tile gets its 16-bit lane together with its state node.
module thc_energy_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        read_request,
  input  logic        read_bank,
  input  logic        read_valid,
  input  logic [63:0] capture [2],
  output logic [15:0] feed_in_energy [thc_pkg::TILES]
);

  // Request and valid bit, until the word is captured
  logic       flags_clk;
  logic [3:1] request_delay;
  logic [3:1] valid_delay;
  logic       haul_valid;

  thc_clock_gate u_gate_flags (
    .clk(clk),
    .enable(active),
    .scan_en(scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
      valid_delay <= '0;
      haul_valid <= 1'b0;
    end else begin
      request_delay <= {request_delay[2:1], read_request};
      valid_delay <= {valid_delay[2:1], read_valid};
      haul_valid <= request_delay[3];
    end
  end

  // Mask, then two stages along the row
  logic        mask_clk;
  logic        haul_clk;
  logic [63:0] masked;
  logic [63:0] hauled;

  thc_clock_gate u_gate_mask (
    .clk(clk),
    .enable(request_delay[3]),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    masked <= valid_delay[3] ? capture[read_bank] : '0;
  end

  thc_clock_gate u_gate_haul (
    .clk(clk),
    .enable(haul_valid),
    .scan_en(scan_en),
    .gated_clk(haul_clk)
  );

  always_ff @(posedge haul_clk) begin
    hauled <= masked;
  end

  logic tile_valid;

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= haul_valid;
    end
  end

  for (genvar t = 0; t < thc_pkg::TILES; t++) begin : g_tile
    logic tile_clk;

    thc_clock_gate u_gate_tile (
      .clk(clk),
      .enable(tile_valid),
      .scan_en(scan_en),
      .gated_clk(tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      feed_in_energy[t] <= hauled[16*t +: 16];
    end
  end

endmodule
