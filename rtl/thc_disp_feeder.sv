// Displacement feeder: gathers the displacement of every node from the four tiles and writes
// it to the buffer that the sweep fills, two macros in every cycle. Tiles 0 and 2 share a word
// and tiles 1 and 3 the other, and the column parity decides which macro takes which word.
// The same ports serve the interpolator's reads of the active buffer. The sweep writes only
// from about twenty cycles after the swap, when the last read of the old active buffer is
// done, so a port never gets a read and a write in one cycle and writes simply take priority.
// Each 16-bit node field on the write side keeps its clock off while it holds zero and would
// load zero again.
module thc_disp_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        write_buffer,

  // tiles
  input  logic        feed_out_valid,
  input  logic [7:0]  feed_out_dx [thc_pkg::TILES],
  input  logic [7:0]  feed_out_dy [thc_pkg::TILES],
  output logic        write_last,

  // interpolator reads
  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [7:0]  read_address [2],
  output logic [31:0] capture [4],

  // macros da0, da1, db0, db1
  output logic        memory_enable [4],
  output logic        memory_write [4],
  output logic        memory_read [4],
  output logic [7:0]  memory_address [4],
  output logic [31:0] memory_write_data [4],
  input  logic [31:0] memory_read_data [4]
);

  // Valid flags and node count
  logic       flags_clk;
  logic       pair_clk;
  logic       gather_valid;
  logic       pair_valid;
  logic [7:0] pair_node;
  logic [7:0] write_node;

  thc_clock_gate u_gate_flags (
    .clk(clk),
    .enable(active),
    .scan_en(scan_en),
    .gated_clk(flags_clk)
  );

  // The buffer select comes from the sweep sequencer at the west end of strip T and changes
  // only at a step start, about twenty cycles before the sweep's first write. A copy taken
  // while the sweep is active is therefore exact, and keeps the long wire out of the write
  // request and address logic.
  logic write_buffer_held;

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      pair_valid <= 1'b0;
      write_node <= '0;
      write_buffer_held <= 1'b1;
    end else begin
      gather_valid <= feed_out_valid;
      pair_valid <= gather_valid;
      write_buffer_held <= write_buffer;
      if (gather_valid) begin
        write_node <= write_node + 8'd1;
      end
    end
  end

  thc_clock_gate u_gate_pair (
    .clk(clk),
    .enable(gather_valid),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_node <= write_node;
  end

  // Gather at the tiles, then pair
  // Every gather, pair and write data field has a flag that is set while it holds zero, and
  // the flag travels with the data, so only the gather stage tests the tile outputs. The flags
  // reset to clear because the data registers have no reset.
  logic [thc_pkg::TILES-1:0][15:0] paired;
  logic [thc_pkg::TILES-1:0]        paired_zero;

  for (genvar t = 0; t < thc_pkg::TILES; t++) begin : g_gather
    logic        gather_clk;
    logic        field_clk;
    logic        incoming_nonzero;
    logic [15:0] gathered;
    logic        gathered_zero;

    assign incoming_nonzero = |{feed_out_dy[t], feed_out_dx[t]};

    thc_clock_gate u_gate_gather (
      .clk(clk),
      .enable(feed_out_valid & (incoming_nonzero | !gathered_zero)),
      .scan_en(scan_en),
      .gated_clk(gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      gathered <= {feed_out_dy[t], feed_out_dx[t]};
    end

    always_ff @(posedge gather_clk or negedge rst_n) begin
      if (!rst_n) begin
        gathered_zero <= 1'b0;
      end else begin
        gathered_zero <= !incoming_nonzero;
      end
    end

    thc_clock_gate u_gate_field (
      .clk(clk),
      .enable(gather_valid & !(gathered_zero & paired_zero[t])),
      .scan_en(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      paired[t] <= gathered;
    end

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        paired_zero[t] <= 1'b0;
      end else begin
        paired_zero[t] <= gathered_zero;
      end
    end
  end

  // Macro ports and captures
  for (genvar k = 0; k < 4; k++) begin : g_port
    localparam bit BUFFER = 1'(k / 2);
    localparam bit MACRO = 1'(k % 2);

    logic port_clk;
    logic capture_clk;
    logic capture_enable;
    logic write_request;
    logic read_request;

    assign write_request = pair_valid & (write_buffer_held == BUFFER);
    assign read_request = read_valid & (read_buffer == BUFFER);

    thc_clock_gate u_gate_port (
      .clk(clk),
      .enable(write_request | read_request | memory_enable[k] | capture_enable),
      .scan_en(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable[k] <= 1'b0;
        memory_write[k] <= 1'b0;
        memory_read[k] <= 1'b0;
        memory_address[k] <= '0;
        capture_enable <= 1'b0;
      end else begin
        memory_enable[k] <= write_request | read_request;
        memory_write[k] <= write_request;
        memory_read[k] <= !write_request & read_request;
        if (write_request) begin
          memory_address[k] <= pair_node;
        end else if (read_request) begin
          memory_address[k] <= read_address[MACRO];
        end
        capture_enable <= memory_enable[k] & memory_read[k];
      end
    end

    // Node (i, c) of tile t lies in macro (c + t) mod 2, and pair_node[3] is the column parity.
    // Slot 0 takes tile 0 or 1 and slot 1 tile 2 or 3, so the even tile goes to this macro on
    // a matching parity.
    logic odd_tile;

    assign odd_tile = pair_node[3] != MACRO;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic        data_clk;
      logic [15:0] source;
      logic        source_zero;
      logic        data_zero;

      assign source = odd_tile ? paired[2*s + 1] : paired[2*s];
      assign source_zero = odd_tile ? paired_zero[2*s + 1] : paired_zero[2*s];

      thc_clock_gate u_gate_data (
        .clk(clk),
        .enable(write_request & !(source_zero & data_zero)),
        .scan_en(scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        memory_write_data[k][16*s +: 16] <= source;
      end

      always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
          data_zero <= 1'b0;
        end else begin
          data_zero <= source_zero;
        end
      end
    end

    thc_clock_gate u_gate_capture (
      .clk(clk),
      .enable(capture_enable),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture[k] <= memory_read_data[k];
    end
  end

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
    end else begin
      write_last <= pair_valid & (pair_node == 8'd255);
    end
  end

endmodule
