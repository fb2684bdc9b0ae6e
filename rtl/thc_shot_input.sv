// Shot input: two entries written in turn, so that every shot stays put for four cycles.
// shot_in_ready is a flop that is never high in two consecutive cycles, and stays low until
// the first step has started. Each entry also keeps the energy bank, displacement buffer and
// shift that were current at acceptance, because all three can change while the shot is in flight.
module thc_shot_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        energy_bank,
  input  logic        disp_buffer,
  input  logic        disp_zero,
  input  logic [4:0]  shift,
  input  logic        shot_in_valid,
  output logic        shot_in_ready,
  input  logic [71:0] shot_in_data,
  output logic        accept,
  output logic        shot_valid,
  output logic        shot_entry,
  output logic [71:0] entry_data [2],
  output logic        entry_energy_bank [2],
  output logic        entry_disp_buffer [2],
  output logic        entry_disp_zero [2],
  output logic [4:0]  entry_shift [2]
);

  logic control_clk;
  logic write_index;

  assign accept = shot_in_valid & shot_in_ready;

  // Ready and entry pointer
  thc_clock_gate u_gate_control (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_in_ready <= 1'b0;
      shot_valid <= 1'b0;
      write_index <= 1'b0;
    end else begin
      shot_in_ready <= start & !shot_in_ready;
      shot_valid <= accept;
      if (accept) begin
        write_index <= !write_index;
      end
    end
  end

  assign shot_entry = !write_index;

  // Entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    thc_clock_gate u_gate_entry (
      .clk(clk),
      .enable(accept & (write_index == e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[e] <= shot_in_data;
      entry_energy_bank[e] <= energy_bank;
      entry_disp_buffer[e] <= disp_buffer;
      entry_disp_zero[e] <= disp_zero;
      entry_shift[e] <= shift;
    end
  end

endmodule
