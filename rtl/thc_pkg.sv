// Saloum-THC shared sizes and fixed latencies
package thc_pkg;

  // Grid and bands
  localparam int GRID = 32;
  localparam int TILES = 4;
  localparam int BAND_ROWS = 8;
  localparam int BAND_NODES = BAND_ROWS * GRID;

  // Number formats
  localparam int TEMP_BITS = 16;
  localparam int COEF_BITS = 12;
  localparam int DISP_BITS = 8;
  localparam int COORD_BITS = 20;
  localparam int CELL_SHIFT = 15;

  // Displacement scale: dx = g * (S(e) - S(w)) / 2^(12 + DISP_SCALE)
  localparam int DISP_SCALE = 9;

  // Feed input to feed output of one node, in clk cycles, at the tile's ports
  localparam int TILE_LATENCY = 16;

  // Shortest programmable time step
  localparam int STEP_MIN = 320;

endpackage
