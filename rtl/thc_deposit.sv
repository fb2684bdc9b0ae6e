// Deposit unit: bins the energy of every accepted shot into its nearest node of the
// accumulating energy bank. The w*h*dose product is rounded and saturated while the node's
// word is read on an even cycle of a free-running parity, the sum is written back on the odd
// cycle three later, and a shot that reads a word whose write is still in flight takes that
// word by forwarding. Validity is kept in one flop per word and bank, so a bank is cleared in
// one cycle when it starts to accumulate. The sweep reads the other bank through the same
// macro ports and capture registers.
module thc_deposit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // step control
  input  logic        running,
  input  logic        accept,
  input  logic        accept_bank,
  input  logic        clear,
  input  logic        clear_bank,
  output logic [1:0]  pending,

  // shots from the input entries
  input  logic        shot_valid,
  input  logic        shot_entry,
  input  logic [71:0] entry_data [2],
  input  logic        entry_energy_bank [2],
  input  logic [4:0]  entry_shift [2],

  // sweep reads of the other bank
  input  logic        sweep_read,
  input  logic [7:0]  sweep_word,
  input  logic        sweep_bank,
  output logic        sweep_valid,
  output logic [63:0] capture [2],

  // energy macros, EA at index 0 and EB at index 1
  output logic        memory_enable [2],
  output logic        memory_write [2],
  output logic        memory_read [2],
  output logic [7:0]  memory_address [2],
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data [2]
);

  // Free-running parity, reads are presented on even and writes on odd cycles
  logic parity_clk;
  logic parity;

  thc_clock_gate u_gate_parity (
    .clk(clk),
    .enable(running),
    .scan_en(scan_en),
    .gated_clk(parity_clk)
  );

  always_ff @(posedge parity_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // Pipeline flags
  logic flags_clk;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage1_entry;
  logic stage2_entry;
  logic issue_wait;
  logic issue;
  logic issue_entry;
  logic read_valid;
  logic capture_valid;
  logic add_valid;
  logic forward_1;

  // The read is issued in the first odd cycle from two cycles after acceptance on.
  assign issue = (stage1_valid & parity) | issue_wait;
  assign issue_entry = issue_wait ? stage2_entry : stage1_entry;

  thc_clock_gate u_gate_flags (
    .clk(clk),
    .enable(shot_valid | stage1_valid | stage2_valid | stage3_valid | issue_wait | read_valid
            | capture_valid | add_valid | forward_1),
    .scan_en(scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage1_entry <= 1'b0;
      stage2_entry <= 1'b0;
      issue_wait <= 1'b0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      add_valid <= 1'b0;
      forward_1 <= 1'b0;
    end else begin
      stage1_valid <= shot_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage1_entry <= shot_entry;
      stage2_entry <= stage1_entry;
      issue_wait <= stage1_valid & !parity;
      read_valid <= issue;
      capture_valid <= read_valid;
      add_valid <= capture_valid;
      forward_1 <= add_valid;
    end
  end

  // Energy of the shot
  logic        product_clk;
  logic        shifted_clk;
  logic        energy_clk;
  logic [23:0] area;
  logic [7:0]  dose;
  logic [27:0] product_low;
  logic [27:0] product_high;
  logic [31:0] product;
  logic [32:0] shifted;
  logic [15:0] shot_energy;
  logic [71:0] shot_1;
  logic [32:0] rounded;

  assign shot_1 = entry_data[shot_entry];
  assign product = 32'(product_low) + (32'(product_high) << 4);
  assign rounded = shifted + 33'd1;

  thc_clock_gate u_gate_product (
    .clk(clk),
    .enable(shot_valid | stage1_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  // The dose is copied with the area so that the product takes no operand from the entries.
  always_ff @(posedge product_clk) begin
    if (shot_valid) begin
      area <= shot_1[51:40] * shot_1[63:52];
      dose <= shot_1[71:64];
    end
    if (stage1_valid) begin
      product_low <= area * dose[3:0];
      product_high <= area * dose[7:4];
    end
  end

  // rnd(v / 2^n) is taken as ((2v >> n) + 1) >> 1, which also holds for n = 0.
  thc_clock_gate u_gate_shifted (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted <= {product, 1'b0} >> entry_shift[stage2_entry];
  end

  thc_clock_gate u_gate_energy (
    .clk(clk),
    .enable(stage3_valid),
    .scan_en(scan_en),
    .gated_clk(energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (rounded[32:17] != 16'd0) begin
      shot_energy <= 16'hffff;
    end else begin
      shot_energy <= rounded[16:1];
    end
  end

  // Nearest node of the issued shot
  logic [71:0] issue_shot;
  logic [6:0]  column_sum;
  logic [6:0]  row_sum;
  logic [4:0]  column;
  logic [4:0]  row;
  logic [7:0]  issue_word;
  logic [1:0]  issue_lane;
  logic        issue_bank;

  assign issue_shot = entry_data[issue_entry];
  assign column_sum = {1'b0, issue_shot[19:14]} + 7'd1;
  assign row_sum = {1'b0, issue_shot[39:34]} + 7'd1;
  assign column = column_sum[6] ? 5'd31 : column_sum[5:1];
  assign row = row_sum[6] ? 5'd31 : row_sum[5:1];
  assign issue_word = {column, row[2:0]};
  assign issue_lane = row[4:3];
  assign issue_bank = entry_energy_bank[issue_entry];

  // Read-modify-write address stages
  logic [255:0] word_valid [2];
  logic       written_bank;
  logic [7:0] written_word;
  logic       address_clk;
  logic       add_address_clk;
  logic [7:0] read_word;
  logic [1:0] read_lane;
  logic       read_bank;
  logic [7:0] add_word;
  logic       add_bank;

  thc_clock_gate u_gate_address (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_word <= issue_word;
    read_lane <= issue_lane;
    read_bank <= issue_bank;
  end

  // The source of the old word is chosen a cycle ahead. The previous write lands after this
  // shot's read only if its data was loaded in the cycle of the read.
  logic [2:0] add_source;
  logic [3:0] add_lane_select;

  thc_clock_gate u_gate_add_address (
    .clk(clk),
    .enable(capture_valid),
    .scan_en(scan_en),
    .gated_clk(add_address_clk)
  );

  always_ff @(posedge add_address_clk) begin
    add_word <= read_word;
    add_bank <= read_bank;
    if (forward_1 & (written_word == read_word) & (written_bank == read_bank)) begin
      add_source <= 3'b100;
    end else if (word_valid[read_bank][read_word]) begin
      add_source <= {1'b0, read_bank, !read_bank};
    end else begin
      add_source <= 3'b000;
    end
    add_lane_select <= 4'b0001 << read_lane;
  end

  // Valid flops and pending flags
  logic [255:0] word_select;

  always_comb begin
    word_select = '0;
    word_select[add_word] = 1'b1;
  end

  // A bank is cleared in the cycle after clear, which is still before any deposit into it can
  // set a flop. The register keeps the wide clear fan-out and the clock gate enables off the
  // path from the step boundary.
  logic clear_clk;
  logic clearing;
  logic clearing_bank;

  thc_clock_gate u_gate_clear (
    .clk(clk),
    .enable(clear | clearing),
    .scan_en(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clearing_bank <= 1'b0;
    end else begin
      clearing <= clear;
      clearing_bank <= clear_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic valid_clk;
    logic pending_clk;
    logic bank_clear;
    logic bank_set;

    assign bank_clear = clearing & (clearing_bank == b);
    assign bank_set = add_valid & (add_bank == b);

    thc_clock_gate u_gate_valid (
      .clk(clk),
      .enable(bank_clear | bank_set),
      .scan_en(scan_en),
      .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[b] <= '0;
      end else if (bank_clear) begin
        word_valid[b] <= '0;
      end else begin
        word_valid[b] <= word_valid[b] | word_select;
      end
    end

    thc_clock_gate u_gate_pending (
      .clk(clk),
      .enable(bank_clear | accept),
      .scan_en(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[b] <= 1'b0;
      end else if (accept & (accept_bank == b)) begin
        pending[b] <= 1'b1;
      end else if (bank_clear) begin
        pending[b] <= 1'b0;
      end
    end
  end

  assign sweep_valid = word_valid[sweep_bank][sweep_word];

  // Add the shot's energy into its lane
  logic [63:0] old_word;
  logic [15:0] old_energy;
  logic [16:0] sum;
  logic [15:0] new_energy;
  logic [63:0] new_word;
  logic        data_clk;

  always_comb begin
    old_word = ({64{add_source[2]}} & memory_write_data)
               | ({64{add_source[1]}} & capture[1])
               | ({64{add_source[0]}} & capture[0]);
    old_energy = '0;
    for (int lane = 0; lane < 4; lane++) begin
      old_energy = old_energy | ({16{add_lane_select[lane]}} & old_word[lane*16 +: 16]);
    end
    sum = {1'b0, old_energy} + {1'b0, shot_energy};
    new_energy = sum[16] ? 16'hffff : sum[15:0];
    for (int lane = 0; lane < 4; lane++) begin
      new_word[lane*16 +: 16] = add_lane_select[lane] ? new_energy : old_word[lane*16 +: 16];
    end
  end

  thc_clock_gate u_gate_data (
    .clk(clk),
    .enable(add_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    memory_write_data <= new_word;
    written_word <= add_word;
    written_bank <= add_bank;
  end

  // Macro ports and capture registers
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic port_clk;
    logic capture_clk;
    logic write_request;
    logic read_request;
    logic scan_request;
    logic capture_enable;

    assign write_request = add_valid & (add_bank == b);
    assign read_request = issue & (issue_bank == b);
    assign scan_request = sweep_read & (sweep_bank == b);

    thc_clock_gate u_gate_port (
      .clk(clk),
      .enable(write_request | read_request | scan_request | memory_enable[b] | capture_enable),
      .scan_en(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable[b] <= 1'b0;
        memory_write[b] <= 1'b0;
        memory_read[b] <= 1'b0;
        memory_address[b] <= '0;
      end else begin
        memory_enable[b] <= write_request | read_request | scan_request;
        memory_write[b] <= write_request;
        memory_read[b] <= !write_request & (read_request | scan_request);
        if (write_request) begin
          memory_address[b] <= add_word;
        end else if (read_request) begin
          memory_address[b] <= issue_word;
        end else if (scan_request) begin
          memory_address[b] <= sweep_word;
        end
      end
    end

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_enable <= 1'b0;
      end else begin
        capture_enable <= memory_enable[b] & memory_read[b];
      end
    end

    // Nothing may sit between the macro output and this register.
    thc_clock_gate u_gate_capture (
      .clk(clk),
      .enable(capture_enable),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture[b] <= memory_read_data[b];
    end
  end

endmodule
