// Interpolator: corrects a shot by the bilinear interpolation of the active displacement
// buffer at its position. Row i0 of the four neighbours is read from both macros of the buffer
// one cycle after acceptance and row i0+1 in the next cycle. We interpolate along x first,
// R = 2^15 d0 + fx (d1 - d0) for each row, and then along y, 2^15 R0 + fy (R1 - R0), which is
// exactly the weighted sum with the 16-bit factors 2^15 - f and f but needs only 15-bit
// multipliers. The shot word waits in a four-entry ring until stage 8, and then in one register
// until its correction is ready.
module thc_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // shots from the input entries
  input  logic        shot_valid,
  input  logic        shot_entry,
  input  logic [71:0] entry_data [2],
  input  logic        entry_disp_buffer [2],
  input  logic        entry_disp_zero [2],

  // reads of the active displacement buffer, macro 0 and macro 1
  output logic        read_valid,
  output logic        read_buffer,
  output logic [7:0]  read_address [2],
  input  logic [31:0] capture [4],

  // corrected shot
  output logic        corrected_valid,
  output logic [71:0] corrected_data
);

  localparam int FRACTION = thc_pkg::CELL_SHIFT;
  localparam logic signed [39:0] HALF = 40'sd1 <<< 31;

  // Stage flags
  logic       flags_clk;
  logic [9:1] stage_valid;
  logic [3:0][71:0] ring;
  logic [1:0] ring_write;
  logic [1:0] ring_middle;
  logic [1:0] ring_read;
  logic [39:0] middle;

  thc_clock_gate u_gate_flags (
    .clk(clk),
    .enable(shot_valid | (|stage_valid)),
    .scan_en(scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], shot_valid};
    end
  end

  // Node indices and read addresses
  logic [71:0] shot;
  logic [4:0]  column0;
  logic [4:0]  column1;
  logic [4:0]  row0;
  logic [5:0]  row1;
  logic        macro0;
  logic        macro1;
  logic [7:0]  near_address0;
  logic [7:0]  far_address0;
  logic [7:0]  near_address1;
  logic [7:0]  far_address1;

  assign shot = entry_data[shot_entry];
  assign column0 = shot[19:15];
  assign column1 = column0 + 5'd1;
  assign row0 = shot[39:35];
  assign row1 = {1'b0, row0} + 6'd1;

  // Neighbour (i, j) sits in macro (j + i/8) mod 2, and columns j0 and j0+1 alternate.
  assign macro0 = column0[0] ^ row0[3];
  assign macro1 = column0[0] ^ row1[3];
  assign near_address0 = {column0, row0[2:0]};
  assign far_address0 = {column1, row0[2:0]};
  assign near_address1 = {column0, row1[2:0]};
  assign far_address1 = {column1, row1[2:0]};

  // Stage 1
  logic        stage1_clk;
  logic        macro0_1;
  logic        macro1_1;
  logic        slot0_1;
  logic        slot1_1;
  logic        zero_1;
  logic        buffer_1;
  logic [7:0]  second_address_1 [2];

  thc_clock_gate u_gate_stage1 (
    .clk(clk),
    .enable(shot_valid),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    macro0_1 <= macro0;
    macro1_1 <= macro1;
    slot0_1 <= row0[4];
    slot1_1 <= row1[4];
    zero_1 <= entry_disp_zero[shot_entry];
    buffer_1 <= entry_disp_buffer[shot_entry];
    second_address_1[0] <= macro1 ? far_address1 : near_address1;
    second_address_1[1] <= macro1 ? near_address1 : far_address1;
  end

  // Reads: row i0 from the shot entry, row i0+1 from stage 1
  always_comb begin
    read_valid = shot_valid | stage_valid[1];
    if (shot_valid) begin
      read_buffer = entry_disp_buffer[shot_entry];
      read_address[0] = macro0 ? far_address0 : near_address0;
      read_address[1] = macro0 ? near_address0 : far_address0;
    end else begin
      read_buffer = buffer_1;
      read_address = second_address_1;
    end
  end

  // Stages 2 and 3 wait for the captures
  logic        stage2_clk;
  logic        stage3_clk;
  logic        macro0_2;
  logic        macro1_2;
  logic        slot0_2;
  logic        slot1_2;
  logic        zero_2;
  logic        buffer_2;
  logic        macro0_3;
  logic        macro1_3;
  logic        slot0_3;
  logic        slot1_3;
  logic        zero_3;
  logic        buffer_3;

  thc_clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(stage_valid[1]),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    macro0_2 <= macro0_1;
    macro1_2 <= macro1_1;
    slot0_2 <= slot0_1;
    slot1_2 <= slot1_1;
    zero_2 <= zero_1;
    buffer_2 <= buffer_1;
  end

  thc_clock_gate u_gate_stage3 (
    .clk(clk),
    .enable(stage_valid[2]),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    macro0_3 <= macro0_2;
    macro1_3 <= macro1_2;
    slot0_3 <= slot0_2;
    slot1_3 <= slot1_2;
    zero_3 <= zero_2;
    buffer_3 <= buffer_2;
  end

  // Stages 4 to 9 keep the multiplier operands in registers. Per axis, fx B and then fx D are
  // each formed as two partial products in stages 5 and 6 and added a cycle later, which gives
  // R0 in stage 6 and R1 - R0 in stage 7. fy (R1 - R0) is formed as three partial products in
  // stage 8 and summed in stage 9. Shots are at least two cycles apart, so the partial product
  // registers of the x step serve one shot in two consecutive cycles.
  logic        stage4_clk;
  logic        operand_clk;
  logic [31:0] word00;
  logic [31:0] word01;
  logic [31:0] word10;
  logic [31:0] word11;
  logic [15:0] node00;
  logic [15:0] node01;
  logic [15:0] node10;
  logic [15:0] node11;
  logic [14:0] fraction_x_4;
  logic [14:0] fraction_y_4;
  logic        macro1_4;
  logic        slot1_4;
  logic        zero_4;
  logic        buffer_4;
  logic signed [9:0] factor_x;
  logic signed [9:0] factor_y;
  logic signed [8:0] offset_x;
  logic signed [8:0] offset_y;

  // The fractions are taken from the ring here rather than carried through stages 1 to 3.
  assign middle = ring[ring_middle][39:0];
  assign word00 = capture[{buffer_3, macro0_3}];
  assign word01 = capture[{buffer_3, !macro0_3}];
  assign node00 = zero_3 ? 16'd0 : (slot0_3 ? word00[31:16] : word00[15:0]);
  assign node01 = zero_3 ? 16'd0 : (slot0_3 ? word01[31:16] : word01[15:0]);
  assign word10 = capture[{buffer_4, macro1_4}];
  assign word11 = capture[{buffer_4, !macro1_4}];
  assign node10 = zero_4 ? 16'd0 : (slot1_4 ? word10[31:16] : word10[15:0]);
  assign node11 = zero_4 ? 16'd0 : (slot1_4 ? word11[31:16] : word11[15:0]);

  thc_clock_gate u_gate_stage4 (
    .clk(clk),
    .enable(stage_valid[3]),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    fraction_x_4 <= (middle[19:15] == 5'd31) ? '0 : middle[14:0];
    fraction_y_4 <= (middle[39:35] == 5'd31) ? '0 : middle[34:20];
    macro1_4 <= macro1_3;
    slot1_4 <= slot1_3;
    zero_4 <= zero_3;
    buffer_4 <= buffer_3;
  end

  // A = d00 and B = d01 - d00 in stage 4, then C = d10 - d00 and D = (d11 - d10) - B
  thc_clock_gate u_gate_operand (
    .clk(clk),
    .enable(stage_valid[3] | stage_valid[4]),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (stage_valid[3]) begin
      offset_x <= 9'($signed(node00[7:0]));
      offset_y <= 9'($signed(node00[15:8]));
      factor_x <= 10'($signed(node01[7:0]) - $signed(node00[7:0]));
      factor_y <= 10'($signed(node01[15:8]) - $signed(node00[15:8]));
    end else begin
      offset_x <= $signed(node10[7:0]) - offset_x;
      offset_y <= $signed(node10[15:8]) - offset_y;
      factor_x <= ($signed(node11[7:0]) - $signed(node10[7:0])) - factor_x;
      factor_y <= ($signed(node11[15:8]) - $signed(node10[15:8])) - factor_y;
    end
  end

  // Partial products along x: fx B with A in stage 5, fx D with C in stage 6
  logic        partial_clk;
  logic signed [17:0] partial_low_x;
  logic signed [17:0] partial_low_y;
  logic signed [16:0] partial_high_x;
  logic signed [16:0] partial_high_y;
  logic signed [8:0]  base_x;
  logic signed [8:0]  base_y;

  thc_clock_gate u_gate_partial (
    .clk(clk),
    .enable(stage_valid[4] | stage_valid[5]),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low_x <= $signed({1'b0, fraction_x_4[7:0]}) * factor_x;
    partial_low_y <= $signed({1'b0, fraction_x_4[7:0]}) * factor_y;
    partial_high_x <= $signed({1'b0, fraction_x_4[14:8]}) * factor_x;
    partial_high_y <= $signed({1'b0, fraction_x_4[14:8]}) * factor_y;
    base_x <= offset_x;
    base_y <= offset_y;
  end

  // Along x: R0 = fx B + 2^15 A in stage 6, R1 - R0 = fx D + 2^15 C in stage 7
  logic        stage6_clk;
  logic        stage7_clk;
  logic signed [24:0] along_x;
  logic signed [24:0] along_y;
  logic signed [23:0] row0_x_6;
  logic signed [23:0] row0_y_6;
  logic [14:0] fraction_y_6;
  logic signed [24:0] span_x_7;
  logic signed [24:0] span_y_7;
  logic signed [23:0] row0_x_7;
  logic signed [23:0] row0_y_7;

  assign along_x = 25'(partial_low_x) + (25'(partial_high_x) <<< 8) + (25'(base_x) <<< FRACTION);
  assign along_y = 25'(partial_low_y) + (25'(partial_high_y) <<< 8) + (25'(base_y) <<< FRACTION);

  thc_clock_gate u_gate_stage6 (
    .clk(clk),
    .enable(stage_valid[5]),
    .scan_en(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    row0_x_6 <= along_x[23:0];
    row0_y_6 <= along_y[23:0];
    fraction_y_6 <= fraction_y_4;
  end

  thc_clock_gate u_gate_stage7 (
    .clk(clk),
    .enable(stage_valid[6]),
    .scan_en(scan_en),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    span_x_7 <= along_x;
    span_y_7 <= along_y;
    row0_x_7 <= row0_x_6;
    row0_y_7 <= row0_y_6;
  end

  // Along y: fy (R1 - R0) as three partial products, five bits of fy each
  logic        stage8_clk;
  logic signed [29:0] low_x_8;
  logic signed [29:0] low_y_8;
  logic signed [29:0] middle_x_8;
  logic signed [29:0] middle_y_8;
  logic signed [29:0] high_x_8;
  logic signed [29:0] high_y_8;

  thc_clock_gate u_gate_stage8 (
    .clk(clk),
    .enable(stage_valid[7]),
    .scan_en(scan_en),
    .gated_clk(stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    low_x_8 <= $signed({1'b0, fraction_y_6[4:0]}) * span_x_7;
    low_y_8 <= $signed({1'b0, fraction_y_6[4:0]}) * span_y_7;
    middle_x_8 <= $signed({1'b0, fraction_y_6[9:5]}) * span_x_7;
    middle_y_8 <= $signed({1'b0, fraction_y_6[9:5]}) * span_y_7;
    high_x_8 <= $signed({1'b0, fraction_y_6[14:10]}) * span_x_7;
    high_y_8 <= $signed({1'b0, fraction_y_6[14:10]}) * span_y_7;
  end

  // Stage 9: bits 39 to 32 of 2^15 R0 + fy (R1 - R0) + 2^31
  logic        stage9_clk;
  logic signed [39:0] total_x;
  logic signed [39:0] total_y;
  logic signed [7:0]  delta_x_9;
  logic signed [7:0]  delta_y_9;
  logic [71:0] waiting;

  assign total_x = (40'(row0_x_7) <<< FRACTION) + 40'(low_x_8) + (40'(middle_x_8) <<< 5)
                   + (40'(high_x_8) <<< 10) + HALF;
  assign total_y = (40'(row0_y_7) <<< FRACTION) + 40'(low_y_8) + (40'(middle_y_8) <<< 5)
                   + (40'(high_y_8) <<< 10) + HALF;

  thc_clock_gate u_gate_stage9 (
    .clk(clk),
    .enable(stage_valid[8]),
    .scan_en(scan_en),
    .gated_clk(stage9_clk)
  );

  // The shot accepted four after this one overwrites its ring entry at the end of stage 8,
  // so the word is copied out here.
  always_ff @(posedge stage9_clk) begin
    delta_x_9 <= total_x[39:32];
    delta_y_9 <= total_y[39:32];
    waiting <= ring[ring_read];
  end

  // Shot ring
  logic        pointer_clk;

  thc_clock_gate u_gate_pointer (
    .clk(clk),
    .enable(shot_valid | stage_valid[3] | stage_valid[8]),
    .scan_en(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_middle <= '0;
      ring_read <= '0;
    end else begin
      if (shot_valid) begin
        ring_write <= ring_write + 2'd1;
      end
      if (stage_valid[3]) begin
        ring_middle <= ring_middle + 2'd1;
      end
      if (stage_valid[8]) begin
        ring_read <= ring_read + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_ring
    logic ring_clk;

    thc_clock_gate u_gate_ring (
      .clk(clk),
      .enable(shot_valid & (ring_write == e)),
      .scan_en(scan_en),
      .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring[e] <= shot;
    end
  end

  // Add, round and saturate
  logic signed [21:0] moved_x;
  logic signed [21:0] moved_y;
  logic [19:0] corrected_x;
  logic [19:0] corrected_y;

  assign moved_x = $signed({2'b00, waiting[19:0]}) + 22'(delta_x_9);
  assign moved_y = $signed({2'b00, waiting[39:20]}) + 22'(delta_y_9);

  always_comb begin
    if (moved_x[21]) begin
      corrected_x = '0;
    end else if (moved_x[20]) begin
      corrected_x = '1;
    end else begin
      corrected_x = moved_x[19:0];
    end
    if (moved_y[21]) begin
      corrected_y = '0;
    end else if (moved_y[20]) begin
      corrected_y = '1;
    end else begin
      corrected_y = moved_y[19:0];
    end
  end

  assign corrected_valid = stage_valid[9];
  assign corrected_data = {waiting[71:40], corrected_y, corrected_x};

endmodule
