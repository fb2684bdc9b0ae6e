// Delay line, halo registers and stencil window of one tile
//
// Nodes enter the pin register in column-major order and move down a line of 18 positions.
// When a node reaches position 9, its north and south neighbours sit beside it, its east
// neighbour at position 1 and its west neighbour at 17, and we register the neighbour sums
// and the substrate gradients as it moves on to the centre at position 10. Rows 0 and 7 take
// their outer neighbour from the halo registers, and the first and last columns read zero.
// The sums are loaded only for a window that is not all zero. A zero flag moves with every
// line position, and each pair of positions is clocked only when it or the position before
// it holds a nonzero node. The halo output registers hold while they contain zero and zero
// arrives.
module thc_tile_window
  import thc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  feed_in_valid,
  input  logic [TEMP_BITS-1:0]  feed_in_r,
  input  logic [TEMP_BITS-1:0]  feed_in_s,
  input  logic [TEMP_BITS-1:0]  feed_in_energy,

  input  logic                  line_shift,
  input  logic                  halo_up_load,
  input  logic                  halo_dn_load,
  input  logic                  halo_in_load,
  input  logic                  north_edge,
  input  logic                  south_edge,
  input  logic                  west_edge,
  input  logic                  east_edge,

  input  logic [TEMP_BITS-1:0]  halo_up_in_r,
  input  logic [TEMP_BITS-1:0]  halo_up_in_s,
  input  logic [TEMP_BITS-1:0]  halo_dn_in_r,
  input  logic [TEMP_BITS-1:0]  halo_dn_in_s,
  output logic [TEMP_BITS-1:0]  halo_up_out_r,
  output logic [TEMP_BITS-1:0]  halo_up_out_s,
  output logic [TEMP_BITS-1:0]  halo_dn_out_r,
  output logic [TEMP_BITS-1:0]  halo_dn_out_s,

  output logic                  window_nonzero,
  output logic [TEMP_BITS-1:0]  centre_r,
  output logic [TEMP_BITS-1:0]  centre_s,
  output logic [TEMP_BITS-1:0]  energy,
  output logic [TEMP_BITS:0]    vertical_r,
  output logic [TEMP_BITS:0]    vertical_s,
  output logic [TEMP_BITS:0]    horizontal_r,
  output logic [TEMP_BITS:0]    horizontal_s,
  output logic signed [TEMP_BITS:0] gradient_x,
  output logic signed [TEMP_BITS:0] gradient_y
);

  localparam int CENTRE = BAND_ROWS + 2;
  localparam int WINDOW = CENTRE - 1;
  localparam int EAST = WINDOW - BAND_ROWS;
  localparam int WEST = WINDOW + BAND_ROWS;
  localparam int LENGTH = WEST + 1;
  localparam int GROUP = 2;

  // Position 0 is the pin register
  logic [LENGTH-1:0][TEMP_BITS-1:0] line_r;
  logic [LENGTH-1:0][TEMP_BITS-1:0] line_s;
  logic [CENTRE:0][TEMP_BITS-1:0]   line_energy;
  logic [LENGTH-1:0]                line_zero;
  logic [CENTRE:0]                  line_energy_zero;

  // Pin registers
  // Each bank has a flag that is set while it holds zero. The banks load on every valid node,
  // because a clock gate enable taken from the pins through a 32-bit OR missed the pin budget.
  // The flags reset clear because the banks have no reset.
  logic                 input_clk;
  logic                 input_energy_clk;
  logic [TEMP_BITS-1:0] input_r;
  logic [TEMP_BITS-1:0] input_s;
  logic [TEMP_BITS-1:0] input_energy;
  logic                 input_zero;
  logic                 input_energy_zero;
  logic                 feed_in_nonzero;
  logic                 feed_in_energy_nonzero;

  assign feed_in_nonzero = |{feed_in_r, feed_in_s};
  assign feed_in_energy_nonzero = |feed_in_energy;

  thc_clock_gate u_gate_input (
    .clk(clk),
    .enable(feed_in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  thc_clock_gate u_gate_input_energy (
    .clk(clk),
    .enable(feed_in_valid),
    .scan_en(scan_en),
    .gated_clk(input_energy_clk)
  );

  always_ff @(posedge input_clk) begin
    input_r <= feed_in_r;
    input_s <= feed_in_s;
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_zero <= 1'b0;
    end else begin
      input_zero <= ~feed_in_nonzero;
    end
  end

  always_ff @(posedge input_energy_clk) begin
    input_energy <= feed_in_energy;
  end

  always_ff @(posedge input_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_energy_zero <= 1'b0;
    end else begin
      input_energy_zero <= ~feed_in_energy_nonzero;
    end
  end

  assign line_r[0] = input_r;
  assign line_s[0] = input_s;
  assign line_energy[0] = input_energy;
  assign line_zero[0] = input_zero;
  assign line_energy_zero[0] = input_energy_zero;

  // Zero flags
  // A set flag means that its position holds zero. The flags reset clear because the line
  // has no reset, and they stop with the line once every position holds zero.
  logic              flag_clk;
  logic [LENGTH-1:1] zero_flag;
  logic [CENTRE:1]   energy_zero_flag;

  thc_clock_gate u_gate_flags (
    .clk(clk),
    .enable(line_shift & ~&{line_zero, line_energy_zero}),
    .scan_en(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_flag <= '0;
      energy_zero_flag <= '0;
    end else begin
      zero_flag <= line_zero[LENGTH-2:0];
      energy_zero_flag <= line_energy_zero[CENTRE-1:0];
    end
  end

  assign line_zero[LENGTH-1:1] = zero_flag;
  assign line_energy_zero[CENTRE:1] = energy_zero_flag;

  // Delay line in pairs of positions
  // A pair whose positions and the one before them all hold zero would shift zero into zero,
  // so its clock stays off and the line keeps exactly the values of a full shift.
  for (genvar group = 0; group < (LENGTH - 1 + GROUP - 1) / GROUP; group++) begin : g_line
    localparam int FIRST = group * GROUP + 1;
    localparam int LAST = FIRST + GROUP - 1 < LENGTH - 1 ? FIRST + GROUP - 1 : LENGTH - 1;

    logic                             group_clk;
    logic [LAST:FIRST][TEMP_BITS-1:0] group_r;
    logic [LAST:FIRST][TEMP_BITS-1:0] group_s;

    thc_clock_gate u_gate (
      .clk(clk),
      .enable(line_shift & ~&line_zero[LAST:FIRST-1]),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_r <= line_r[LAST-1:FIRST-1];
      group_s <= line_s[LAST-1:FIRST-1];
    end

    assign line_r[LAST:FIRST] = group_r;
    assign line_s[LAST:FIRST] = group_s;
  end

  for (genvar group = 0; group < (CENTRE + GROUP - 1) / GROUP; group++) begin : g_line_energy
    localparam int FIRST = group * GROUP + 1;
    localparam int LAST = FIRST + GROUP - 1 < CENTRE ? FIRST + GROUP - 1 : CENTRE;

    logic                             group_clk;
    logic [LAST:FIRST][TEMP_BITS-1:0] group_energy;

    thc_clock_gate u_gate (
      .clk(clk),
      .enable(line_shift & ~&line_energy_zero[LAST:FIRST-1]),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_energy <= line_energy[LAST-1:FIRST-1];
    end

    assign line_energy[LAST:FIRST] = group_energy;
  end

  // Halo out, rows 0 and 7 from the pin register
  logic halo_up_clk;
  logic halo_dn_clk;
  logic halo_up_zero;
  logic halo_dn_zero;

  thc_clock_gate u_gate_halo_up (
    .clk(clk),
    .enable(halo_up_load & ~(input_zero & halo_up_zero)),
    .scan_en(scan_en),
    .gated_clk(halo_up_clk)
  );

  thc_clock_gate u_gate_halo_dn (
    .clk(clk),
    .enable(halo_dn_load & ~(input_zero & halo_dn_zero)),
    .scan_en(scan_en),
    .gated_clk(halo_dn_clk)
  );

  always_ff @(posedge halo_up_clk) begin
    halo_up_out_r <= input_r;
    halo_up_out_s <= input_s;
  end

  always_ff @(posedge halo_up_clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_up_zero <= 1'b0;
    end else begin
      halo_up_zero <= input_zero;
    end
  end

  always_ff @(posedge halo_dn_clk) begin
    halo_dn_out_r <= input_r;
    halo_dn_out_s <= input_s;
  end

  always_ff @(posedge halo_dn_clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_dn_zero <= 1'b0;
    end else begin
      halo_dn_zero <= input_zero;
    end
  end

  // Halo in
  // Node (r, c), presented in cycle 8c + r, forms its window in cycle 8c + r + 10. The band
  // above shows its row 7 on halo_dn_out from 8c + 9 to 8c + 16 and the band below its row 0
  // on halo_up_out from 8c + 2 to 8c + 9. We load both at the end of 8c + 9, which is the
  // first cycle of the one and the last of the other, and they serve rows 0 and 7 of column c
  // in 8c + 10 and 8c + 17.
  logic                 halo_in_clk;
  logic [TEMP_BITS-1:0] above_r;
  logic [TEMP_BITS-1:0] above_s;
  logic [TEMP_BITS-1:0] below_r;
  logic [TEMP_BITS-1:0] below_s;

  thc_clock_gate u_gate_halo_in (
    .clk(clk),
    .enable(halo_in_load),
    .scan_en(scan_en),
    .gated_clk(halo_in_clk)
  );

  always_ff @(posedge halo_in_clk) begin
    above_r <= halo_up_in_r;
    above_s <= halo_up_in_s;
    below_r <= halo_dn_in_r;
    below_s <= halo_dn_in_s;
  end

  logic above_zero;
  logic below_zero;

  always_ff @(posedge halo_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_zero <= 1'b0;
      below_zero <= 1'b0;
    end else begin
      above_zero <= ~|{halo_up_in_r, halo_up_in_s};
      below_zero <= ~|{halo_dn_in_r, halo_dn_in_s};
    end
  end

  // Window of the node at position 9
  logic [TEMP_BITS-1:0] north_r;
  logic [TEMP_BITS-1:0] north_s;
  logic [TEMP_BITS-1:0] south_r;
  logic [TEMP_BITS-1:0] south_s;
  logic [TEMP_BITS-1:0] west_r;
  logic [TEMP_BITS-1:0] west_s;
  logic [TEMP_BITS-1:0] east_r;
  logic [TEMP_BITS-1:0] east_s;

  assign north_r = north_edge ? above_r : line_r[WINDOW+1];
  assign north_s = north_edge ? above_s : line_s[WINDOW+1];
  assign south_r = south_edge ? below_r : line_r[WINDOW-1];
  assign south_s = south_edge ? below_s : line_s[WINDOW-1];
  assign west_r = west_edge ? '0 : line_r[WEST];
  assign west_s = west_edge ? '0 : line_s[WEST];
  assign east_r = east_edge ? '0 : line_r[EAST];
  assign east_s = east_edge ? '0 : line_s[EAST];

  // The window gate's enable is taken from the zero flags rather than from the data, because
  // an OR over the whole window missed the gate's early clock at sign-off.
  logic north_zero;
  logic south_zero;

  assign north_zero = north_edge ? above_zero : line_zero[WINDOW+1];
  assign south_zero = south_edge ? below_zero : line_zero[WINDOW-1];
  assign window_nonzero = ~&{line_zero[WINDOW], line_energy_zero[WINDOW], north_zero, south_zero,
                             west_edge | line_zero[WEST], east_edge | line_zero[EAST]};

  // Neighbour sums and gradients
  logic window_clk;

  thc_clock_gate u_gate_window (
    .clk(clk),
    .enable(line_shift & window_nonzero),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    vertical_r <= north_r + (TEMP_BITS + 1)'(south_r);
    vertical_s <= north_s + (TEMP_BITS + 1)'(south_s);
    horizontal_r <= west_r + (TEMP_BITS + 1)'(east_r);
    horizontal_s <= west_s + (TEMP_BITS + 1)'(east_s);
    gradient_x <= east_s - (TEMP_BITS + 1)'(west_s);
    gradient_y <= south_s - (TEMP_BITS + 1)'(north_s);
  end

  // Centre
  assign centre_r = line_r[CENTRE];
  assign centre_s = line_s[CENTRE];
  assign energy = line_energy[CENTRE];

endmodule
