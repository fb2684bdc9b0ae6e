// Sweep control of one tile: node counting, halo strobes and stage flags
//
// Valid and first flags travel down the delay line with the nodes. We count rows at the pin
// register to load the halo outputs, and count nodes as they reach the window at position 9
// to steer its edges and load the halo inputs, which keeps all four tiles in step without a
// handshake. A valid and a live flag follow every node through the arithmetic, and the live
// flag opens the clock gate of the next stage only for nodes with a nonzero window.
module thc_tile_control
  import thc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       feed_in_valid,
  input  logic       feed_in_first,
  input  logic       window_nonzero,

  output logic       line_shift,
  output logic       halo_up_load,
  output logic       halo_dn_load,
  output logic       halo_in_load,
  output logic       north_edge,
  output logic       south_edge,
  output logic       west_edge,
  output logic       east_edge,
  output logic       window_load,
  output logic       gain_load,
  output logic       coef_load,
  output logic [4:1] stage_live,
  output logic       result_valid,
  output logic       feed_out_valid
);

  localparam int CENTRE = BAND_ROWS + 2;
  localparam int WINDOW = CENTRE - 1;
  localparam int INDEX_BITS = $clog2(BAND_NODES);
  localparam int ROW_BITS = $clog2(BAND_ROWS);

  // Pin registers
  logic input_clk;
  logic input_valid;
  logic input_first;
  logic input_start;

  thc_clock_gate u_gate_input (
    .clk(clk),
    .enable(feed_in_valid | input_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= feed_in_valid;
      input_first <= feed_in_first;
    end
  end

  assign input_start = input_valid & input_first;

  // Valid flags along the line and the pipeline
  // The flags move in three banks, and each bank stays unclocked while a shift would not
  // change it. The valid chain is steady when it is all set or all clear, and the first and
  // live flags are steady when they are clear and nothing new enters.
  logic                valid_clk;
  logic                first_clk;
  logic                live_clk;
  logic [CENTRE:1]     line_valid;
  logic [WINDOW-1:1]   line_first;
  logic [4:1]          stage_valid;
  logic                centre_valid;
  logic                valid_full;
  logic                valid_empty;

  assign centre_valid = line_valid[CENTRE];
  assign valid_full = &{input_valid, line_valid, stage_valid, feed_out_valid};
  assign valid_empty = ~|{input_valid, line_valid, stage_valid, feed_out_valid};

  thc_clock_gate u_gate_valid (
    .clk(clk),
    .enable(~valid_full & ~valid_empty),
    .scan_en(scan_en),
    .gated_clk(valid_clk)
  );

  thc_clock_gate u_gate_first (
    .clk(clk),
    .enable(input_start | (|line_first)),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  thc_clock_gate u_gate_live (
    .clk(clk),
    .enable(window_load | gain_load | (|stage_live) | coef_load),
    .scan_en(scan_en),
    .gated_clk(live_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      stage_valid <= '0;
      feed_out_valid <= 1'b0;
    end else begin
      line_valid <= {line_valid[CENTRE-1:1], input_valid};
      stage_valid <= {stage_valid[3:1], centre_valid};
      feed_out_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_first <= '0;
    end else begin
      line_first <= {line_first[WINDOW-2:1], input_start};
    end
  end

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_live <= '0;
      coef_load <= 1'b0;
    end else begin
      stage_live <= {stage_live[3:1], window_load};
      coef_load <= gain_load;
    end
  end

  assign result_valid = stage_valid[4];

  // Node counters
  // A first flag travels with the nodes down to position 8, where we restart the window
  // count, so a sweep may follow the last one at any distance. The edges of the next window
  // are decoded one node ahead and registered, since they steer a wide mux.
  logic                           count_clk;
  logic [ROW_BITS-1:0]            line_row;
  logic [INDEX_BITS-1:0]          window_index;
  logic [INDEX_BITS-1:0]          next_window;
  logic [ROW_BITS-1:0]            next_row;
  logic [INDEX_BITS-ROW_BITS-1:0] next_column;
  logic                           centre_live;

  assign line_shift = input_valid | (|line_valid[CENTRE-1:1]);
  assign next_window = line_first[WINDOW-1] ? '0 : window_index + 1'b1;
  assign next_row = next_window[ROW_BITS-1:0];
  assign next_column = next_window[INDEX_BITS-1:ROW_BITS];

  thc_clock_gate u_gate_count (
    .clk(clk),
    .enable(line_shift),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_row <= '0;
      window_index <= '0;
      north_edge <= 1'b0;
      south_edge <= 1'b0;
      west_edge <= 1'b0;
      east_edge <= 1'b0;
      centre_live <= 1'b0;
    end else begin
      line_row <= input_start ? '0 : line_row + 1'b1;
      window_index <= next_window;
      north_edge <= next_row == '0;
      south_edge <= next_row == ROW_BITS'(BAND_ROWS - 1);
      west_edge <= next_column == '0;
      east_edge <= next_column == (INDEX_BITS - ROW_BITS)'(GRID - 1);
      centre_live <= window_nonzero;
    end
  end

  // Halo strobes
  // Halo inputs are taken as row 0 of a column reaches position 8, the one edge at which both
  // neighbouring bands show the rows of the same column.
  assign halo_up_load = input_valid & (input_first | (line_row == ROW_BITS'(BAND_ROWS - 1)));
  assign halo_dn_load = input_valid & ~input_first & (line_row == ROW_BITS'(BAND_ROWS - 2));
  assign halo_in_load = line_valid[WINDOW-1] & (next_row == '0);

  // Arithmetic and coefficient strobes
  // The displacement multiplies one stage earlier than the node update, so g is taken one
  // edge before the other coefficients.
  assign window_load = centre_valid & centre_live;
  assign gain_load = line_valid[WINDOW] & (window_index == '0);

endmodule
