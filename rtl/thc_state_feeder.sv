// State feeder of one band: drives its state macro, which is read on even and written on odd
// cycles of a sweep. Each read word holds two nodes of one column, so the captured word is
// split and presented to the tile over two cycles. Results come back in the same order, and
// every two of them are paired into one word that is written to the other bank. A read of a
// bank flagged zero is not made, and zeros are presented in its place. Each node field past
// the capture register keeps its clock off while it holds zero and would load zero again.
module thc_state_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,

  // lockstep strobes from the sequencer
  input  logic        read_request,
  input  logic [6:0]  read_word,
  input  logic        read_bank,
  input  logic        read_zero,

  // tile
  output logic        feed_in_valid,
  output logic        feed_in_first,
  output logic [15:0] feed_in_r,
  output logic [15:0] feed_in_s,
  input  logic        feed_out_valid,
  input  logic [15:0] feed_out_r,
  input  logic [15:0] feed_out_s,
  input  logic        feed_out_changed,

  // sweep summary
  output logic        result_nonzero,
  output logic        result_changed,
  output logic        write_last,

  // state macro
  output logic        memory_enable,
  output logic        memory_write,
  output logic        memory_read,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data
);

  // Results, delayed once when the tile latency would put writes on read cycles
  logic        result_valid;
  logic [15:0] result_r;
  logic [15:0] result_s;
  logic        result_change;
  logic        result_nonzero_now;

  if (thc_pkg::TILE_LATENCY % 2 == 0) begin : g_direct
    assign result_valid = feed_out_valid;
    assign result_r = feed_out_r;
    assign result_s = feed_out_s;
    assign result_change = feed_out_changed;
  end else begin : g_delayed
    logic delay_clk;

    thc_clock_gate u_gate_delay (
      .clk(clk),
      .enable(active),
      .scan_en(scan_en),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
        result_r <= '0;
        result_s <= '0;
        result_change <= 1'b0;
      end else begin
        result_valid <= feed_out_valid;
        result_r <= feed_out_r;
        result_s <= feed_out_s;
        result_change <= feed_out_changed;
      end
    end
  end

  assign result_nonzero_now = |{result_s, result_r};

  // Control
  logic       control_clk;
  logic       pair_half;
  logic [6:0] write_word;
  logic       write_request;
  logic       requested;
  logic       requested_first;
  logic       requested_zero;
  logic       arriving;
  logic       arriving_first;
  logic       arriving_zero;
  logic       captured;
  logic       captured_first;
  logic       captured_zero;
  logic       second_half;
  logic       capture_enable;

  assign write_request = result_valid & pair_half;

  thc_clock_gate u_gate_control (
    .clk(clk),
    .enable(active | memory_enable | capture_enable),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      memory_address <= '0;
      capture_enable <= 1'b0;
      pair_half <= 1'b0;
      write_word <= '0;
      write_last <= 1'b0;
      requested <= 1'b0;
      requested_first <= 1'b0;
      requested_zero <= 1'b0;
      arriving <= 1'b0;
      arriving_first <= 1'b0;
      arriving_zero <= 1'b0;
      captured <= 1'b0;
      captured_first <= 1'b0;
      captured_zero <= 1'b0;
      second_half <= 1'b0;
      result_nonzero <= 1'b0;
      result_changed <= 1'b0;
    end else begin
      // macro port, writes take the odd cycles by construction
      memory_enable <= write_request | (read_request & !read_zero);
      memory_write <= write_request;
      memory_read <= !write_request & read_request & !read_zero;
      if (write_request) begin
        memory_address <= {!read_bank, write_word};
      end else if (read_request) begin
        memory_address <= {read_bank, read_word};
      end
      capture_enable <= memory_enable & memory_read;

      // pairing of results
      if (result_valid) begin
        pair_half <= !pair_half;
      end
      if (write_request) begin
        write_word <= write_word + 7'd1;
      end
      write_last <= write_request & (write_word == 7'd127);
      result_nonzero <= result_valid & result_nonzero_now;
      result_changed <= result_valid & result_change;

      // read pipeline
      requested <= read_request;
      requested_first <= read_request & (read_word == '0);
      requested_zero <= read_zero;
      arriving <= requested;
      arriving_first <= requested_first;
      arriving_zero <= requested_zero;
      captured <= arriving;
      captured_first <= arriving_first;
      captured_zero <= arriving_zero;
      second_half <= captured;
    end
  end

  // Capture at the macro
  // This register loads on every read whatever the data. The read data settle about 5.4 ns
  // into the cycle, too late for a nonzero test in front of the gate, so the test is made on
  // the captured word one stage later.
  logic        capture_clk;
  logic [63:0] capture;

  thc_clock_gate u_gate_capture (
    .clk(clk),
    .enable(capture_enable),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= memory_read_data;
  end

  // Split into nodes
  logic        feed_clk;
  logic        feed_data_clk;
  logic        split_zero;

  thc_clock_gate u_gate_feed (
    .clk(clk),
    .enable(active | feed_in_valid),
    .scan_en(scan_en),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_in_valid <= 1'b0;
      feed_in_first <= 1'b0;
      split_zero <= 1'b0;
    end else begin
      feed_in_valid <= captured | second_half;
      feed_in_first <= captured & captured_first;
      if (captured) begin
        split_zero <= captured_zero;
      end
    end
  end

  // Node to the tile
  // Every data field from here on has a flag that is set while it holds zero, and a zero
  // arriving at a zero field leaves its clock off. The flags reset to clear because the data
  // registers have no reset.
  logic [31:0] next_node;
  logic        next_nonzero;
  logic        feed_zero;

  always_comb begin
    if (captured) begin
      next_node = captured_zero ? '0 : capture[31:0];
    end else begin
      next_node = split_zero ? '0 : capture[63:32];
    end
  end

  assign next_nonzero = |next_node;

  thc_clock_gate u_gate_feed_data (
    .clk(clk),
    .enable((captured | second_half) & (next_nonzero | !feed_zero)),
    .scan_en(scan_en),
    .gated_clk(feed_data_clk)
  );

  always_ff @(posedge feed_data_clk) begin
    feed_in_r <= next_node[15:0];
    feed_in_s <= next_node[31:16];
  end

  always_ff @(posedge feed_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_zero <= 1'b0;
    end else begin
      feed_zero <= !next_nonzero;
    end
  end

  // Pairing
  logic        pair_clk;
  logic [31:0] pair_low;
  logic        pair_zero;

  thc_clock_gate u_gate_pair (
    .clk(clk),
    .enable(result_valid & !pair_half & (result_nonzero_now | !pair_zero)),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low <= {result_s, result_r};
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_zero <= 1'b0;
    end else begin
      pair_zero <= !result_nonzero_now;
    end
  end

  // Write word, one field per node
  logic        write_low_clk;
  logic        write_high_clk;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic        write_low_zero;
  logic        write_high_zero;

  assign memory_write_data = {write_high, write_low};

  thc_clock_gate u_gate_write_low (
    .clk(clk),
    .enable(write_request & !(pair_zero & write_low_zero)),
    .scan_en(scan_en),
    .gated_clk(write_low_clk)
  );

  always_ff @(posedge write_low_clk) begin
    write_low <= pair_low;
  end

  always_ff @(posedge write_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low_zero <= 1'b0;
    end else begin
      write_low_zero <= pair_zero;
    end
  end

  thc_clock_gate u_gate_write_high (
    .clk(clk),
    .enable(write_request & (result_nonzero_now | !write_high_zero)),
    .scan_en(scan_en),
    .gated_clk(write_high_clk)
  );

  always_ff @(posedge write_high_clk) begin
    write_high <= {result_s, result_r};
  end

  always_ff @(posedge write_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_high_zero <= 1'b0;
    end else begin
      write_high_zero <= !result_nonzero_now;
    end
  end

endmodule
