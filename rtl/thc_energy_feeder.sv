// Energy feeder: takes the sweep's reads of the energy bank that is not accumulating, masks
// every word whose valid flop is clear, and hauls the words along the tile row in three
// register stages, so that each tile gets its 16-bit lane together with its state node.
// Every lane keeps its clock off while it holds zero and would load zero again.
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
  logic       tile_valid;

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
      tile_valid <= 1'b0;
    end else begin
      request_delay <= {request_delay[2:1], read_request};
      valid_delay <= {valid_delay[2:1], read_valid};
      haul_valid <= request_delay[3];
      tile_valid <= haul_valid;
    end
  end

  // Mask, then two stages along the row, one lane per tile
  // Each lane of each stage holds its clock while it holds zero and zero arrives. A zero
  // flag per lane goes along with the data, so only the mask stage looks at the data
  // itself, on the capture register. The flags reset to clear because the lanes do not.
  logic [63:0] selected;

  assign selected = capture[read_bank];

  for (genvar t = 0; t < thc_pkg::TILES; t++) begin : g_lane
    logic        mask_clk;
    logic        haul_clk;
    logic        tile_clk;
    logic        incoming_nonzero;
    logic [15:0] masked;
    logic [15:0] hauled;
    logic        masked_zero;
    logic        hauled_zero;
    logic        tile_zero;

    assign incoming_nonzero = valid_delay[3] & (|selected[16*t +: 16]);

    thc_clock_gate u_gate_mask (
      .clk(clk),
      .enable(request_delay[3] & (incoming_nonzero | !masked_zero)),
      .scan_en(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      masked <= valid_delay[3] ? selected[16*t +: 16] : '0;
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        masked_zero <= 1'b0;
      end else begin
        masked_zero <= !incoming_nonzero;
      end
    end

    thc_clock_gate u_gate_haul (
      .clk(clk),
      .enable(haul_valid & !(masked_zero & hauled_zero)),
      .scan_en(scan_en),
      .gated_clk(haul_clk)
    );

    always_ff @(posedge haul_clk) begin
      hauled <= masked;
    end

    always_ff @(posedge haul_clk or negedge rst_n) begin
      if (!rst_n) begin
        hauled_zero <= 1'b0;
      end else begin
        hauled_zero <= masked_zero;
      end
    end

    thc_clock_gate u_gate_tile (
      .clk(clk),
      .enable(tile_valid & !(hauled_zero & tile_zero)),
      .scan_en(scan_en),
      .gated_clk(tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      feed_in_energy[t] <= hauled;
    end

    always_ff @(posedge tile_clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_zero <= 1'b0;
      end else begin
        tile_zero <= hauled_zero;
      end
    end
  end

endmodule
