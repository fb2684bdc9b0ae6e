// Tile feed protocol at the top
//
// The tile proofs assume that tiles 2 and 3 take the same valid and first flags and that the
// flags follow the tile feed protocol. This states both for the whole design in functional
// mode (scan_en and test_mode at 0), with every other input free and any data from the SRAMs.
module thc_top_props (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        shot_in_valid,
  input  logic [71:0] shot_in_data,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready
);

  logic        shot_in_ready;
  logic        shot_out_valid;
  logic [71:0] shot_out_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [21:0] scan_out;

  thc_top dut (
    .*,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0)
  );

  logic feed_ok;

  thc_feed_protocol u_protocol (
    .clk(clk),
    .rst_n(dut.u_tile2.rst_n),
    .valid(dut.feed_in_valid[2]),
    .first(dut.feed_in_first[2]),
    .ok(feed_ok)
  );

  always_comb begin
    assert (feed_ok);
    assert ({dut.feed_in_valid[2], dut.feed_in_first[2]} == {dut.feed_in_valid[3], dut.feed_in_first[3]});
  end

  // Invariants that make the proof inductive
  // Every flag of a running sweep is a function of the sweep counter, from cycle 1 to the
  // finish at cycle 286, and all of them are clear between sweeps, since a skipped step start
  // leaves the sweep registers alone. The next step start cannot come before the finish,
  // because the step register, its committed and held copies and the captured set hold either
  // 0 (65536 cycles, in the zero state before any reset) or at least 320.
  logic [8:0] cycle;
  logic       sweep_active;

  assign cycle = dut.u_sweep_seq.sweep_cycle;
  assign sweep_active = dut.sweep_active;

  function automatic logic in_range(logic [8:0] value, int low, int high);
    return (value >= 9'(low)) && (value <= 9'(high));
  endfunction

  function automatic logic step_allowed(logic [15:0] step);
    return (step == '0) || (step >= 16'(thc_pkg::STEP_MIN));
  endfunction

  // Step timer and configuration
  always_comb begin
    assert (step_allowed(dut.u_config.u_regs.step));
    assert (step_allowed(dut.u_config.u_regs.committed_step));
    assert (step_allowed(dut.u_config.u_cfg_sync.held[87:72]));
    assert (step_allowed(dut.set_step));
    assert (!dut.running | dut.set_ready);
    assert (dut.running | !(sweep_active | dut.u_sweep_seq.step_start));
    assert (!dut.u_sweep_seq.timer_last | (dut.u_sweep_seq.timer == '0));
    assert (!dut.u_sweep_seq.step_start
            | (!sweep_active & (dut.u_sweep_seq.timer >= 16'(thc_pkg::STEP_MIN - 1))));
    assert (!sweep_active
            | (in_range(cycle, 1, 286)
               & (17'(dut.u_sweep_seq.timer) + 17'(cycle) >= 17'(thc_pkg::STEP_MIN - 1))));
  end

  // Sequencer, displacement feeder and monitor
  always_comb begin
    if (!sweep_active) begin
      assert (~|{dut.energy_request, dut.state_request, dut.u_disp_feeder.gather_valid, dut.u_disp_feeder.pair_valid,
                 dut.u_disp_feeder.write_node, dut.disp_write_last});
      assert (!u_protocol.running & (u_protocol.row == '0));
    end else begin
      assert (dut.energy_request == in_range(cycle, 6, 261));
      assert (dut.state_request == (!cycle[0] & in_range(cycle, 8, 262)));
      if (cycle >= 9'd8) begin
        assert (dut.state_word == 7'((cycle - 9'd8) >> 1));
      end
      assert (dut.u_sweep_seq.state_done == (cycle >= 9'd285));
      assert (!dut.u_sweep_seq.disp_done);
      assert (dut.u_disp_feeder.gather_valid == in_range(cycle, 29, 284));
      assert (dut.u_disp_feeder.pair_valid == in_range(cycle, 30, 285));
      assert (dut.u_disp_feeder.write_node
              == (in_range(cycle, 29, 285) ? 8'(cycle - 9'd29) : 8'd0));
      if (cycle >= 9'd30) begin
        assert (dut.u_disp_feeder.pair_node == (cycle == 9'd286 ? 8'd255 : 8'(cycle - 9'd30)));
      end
      assert (dut.disp_write_last == (cycle == 9'd286));
      assert (u_protocol.running == in_range(cycle, 13, 268));
      assert (u_protocol.row == (in_range(cycle, 13, 268) ? 3'(cycle - 9'd12) : 3'd0));
      if (cycle <= 9'd12) begin
        assert (u_protocol.idle >= 5'(cycle));
      end
    end
  end

  // State feeders and tile controls
  thc_top_lane_props u_lane0 (
    .sweep_active(sweep_active),
    .cycle(cycle),
    .requested(dut.g_state[0].u_state_feeder.requested),
    .requested_first(dut.g_state[0].u_state_feeder.requested_first),
    .arriving(dut.g_state[0].u_state_feeder.arriving),
    .arriving_first(dut.g_state[0].u_state_feeder.arriving_first),
    .captured(dut.g_state[0].u_state_feeder.captured),
    .captured_first(dut.g_state[0].u_state_feeder.captured_first),
    .second_half(dut.g_state[0].u_state_feeder.second_half),
    .feed_in_valid(dut.feed_in_valid[0]),
    .feed_in_first(dut.feed_in_first[0]),
    .memory_enable(dut.state_enable[0]),
    .memory_read(dut.state_read[0]),
    .capture_enable(dut.g_state[0].u_state_feeder.capture_enable),
    .pair_half(dut.g_state[0].u_state_feeder.pair_half),
    .write_word(dut.g_state[0].u_state_feeder.write_word),
    .write_last(dut.state_write_last[0]),
    .input_valid(dut.u_tile0.u_control.input_valid),
    .line_valid(dut.u_tile0.u_control.line_valid),
    .stage_valid(dut.u_tile0.u_control.stage_valid),
    .feed_out_valid(dut.feed_out_valid[0])
  );

  thc_top_lane_props u_lane1 (
    .sweep_active(sweep_active),
    .cycle(cycle),
    .requested(dut.g_state[1].u_state_feeder.requested),
    .requested_first(dut.g_state[1].u_state_feeder.requested_first),
    .arriving(dut.g_state[1].u_state_feeder.arriving),
    .arriving_first(dut.g_state[1].u_state_feeder.arriving_first),
    .captured(dut.g_state[1].u_state_feeder.captured),
    .captured_first(dut.g_state[1].u_state_feeder.captured_first),
    .second_half(dut.g_state[1].u_state_feeder.second_half),
    .feed_in_valid(dut.feed_in_valid[1]),
    .feed_in_first(dut.feed_in_first[1]),
    .memory_enable(dut.state_enable[1]),
    .memory_read(dut.state_read[1]),
    .capture_enable(dut.g_state[1].u_state_feeder.capture_enable),
    .pair_half(dut.g_state[1].u_state_feeder.pair_half),
    .write_word(dut.g_state[1].u_state_feeder.write_word),
    .write_last(dut.state_write_last[1]),
    .input_valid(dut.u_tile1.u_control.input_valid),
    .line_valid(dut.u_tile1.u_control.line_valid),
    .stage_valid(dut.u_tile1.u_control.stage_valid),
    .feed_out_valid(dut.feed_out_valid[1])
  );

  thc_top_lane_props u_lane2 (
    .sweep_active(sweep_active),
    .cycle(cycle),
    .requested(dut.g_state[2].u_state_feeder.requested),
    .requested_first(dut.g_state[2].u_state_feeder.requested_first),
    .arriving(dut.g_state[2].u_state_feeder.arriving),
    .arriving_first(dut.g_state[2].u_state_feeder.arriving_first),
    .captured(dut.g_state[2].u_state_feeder.captured),
    .captured_first(dut.g_state[2].u_state_feeder.captured_first),
    .second_half(dut.g_state[2].u_state_feeder.second_half),
    .feed_in_valid(dut.feed_in_valid[2]),
    .feed_in_first(dut.feed_in_first[2]),
    .memory_enable(dut.state_enable[2]),
    .memory_read(dut.state_read[2]),
    .capture_enable(dut.g_state[2].u_state_feeder.capture_enable),
    .pair_half(dut.g_state[2].u_state_feeder.pair_half),
    .write_word(dut.g_state[2].u_state_feeder.write_word),
    .write_last(dut.state_write_last[2]),
    .input_valid(dut.u_tile2.u_control.input_valid),
    .line_valid(dut.u_tile2.u_control.line_valid),
    .stage_valid(dut.u_tile2.u_control.stage_valid),
    .feed_out_valid(dut.feed_out_valid[2])
  );

  thc_top_lane_props u_lane3 (
    .sweep_active(sweep_active),
    .cycle(cycle),
    .requested(dut.g_state[3].u_state_feeder.requested),
    .requested_first(dut.g_state[3].u_state_feeder.requested_first),
    .arriving(dut.g_state[3].u_state_feeder.arriving),
    .arriving_first(dut.g_state[3].u_state_feeder.arriving_first),
    .captured(dut.g_state[3].u_state_feeder.captured),
    .captured_first(dut.g_state[3].u_state_feeder.captured_first),
    .second_half(dut.g_state[3].u_state_feeder.second_half),
    .feed_in_valid(dut.feed_in_valid[3]),
    .feed_in_first(dut.feed_in_first[3]),
    .memory_enable(dut.state_enable[3]),
    .memory_read(dut.state_read[3]),
    .capture_enable(dut.g_state[3].u_state_feeder.capture_enable),
    .pair_half(dut.g_state[3].u_state_feeder.pair_half),
    .write_word(dut.g_state[3].u_state_feeder.write_word),
    .write_last(dut.state_write_last[3]),
    .input_valid(dut.u_tile3.u_control.input_valid),
    .line_valid(dut.u_tile3.u_control.line_valid),
    .stage_valid(dut.u_tile3.u_control.stage_valid),
    .feed_out_valid(dut.feed_out_valid[3])
  );

endmodule

// One state feeder and its tile's control against the sweep counter
module thc_top_lane_props (
  input  logic        sweep_active,
  input  logic [8:0]  cycle,
  input  logic        requested,
  input  logic        requested_first,
  input  logic        arriving,
  input  logic        arriving_first,
  input  logic        captured,
  input  logic        captured_first,
  input  logic        second_half,
  input  logic        feed_in_valid,
  input  logic        feed_in_first,
  input  logic        memory_enable,
  input  logic        memory_read,
  input  logic        capture_enable,
  input  logic        pair_half,
  input  logic [6:0]  write_word,
  input  logic        write_last,
  input  logic        input_valid,
  input  logic [10:1] line_valid,
  input  logic [4:1]  stage_valid,
  input  logic        feed_out_valid
);

  function automatic logic in_range(logic [8:0] value, int low, int high);
    return (value >= 9'(low)) && (value <= 9'(high));
  endfunction

  always_comb begin
    if (!sweep_active) begin
      assert (~|{requested, requested_first, arriving, arriving_first, captured, captured_first,
                 second_half, feed_in_valid, feed_in_first, memory_enable, memory_read,
                 capture_enable, pair_half, write_word, write_last, input_valid, line_valid,
                 stage_valid, feed_out_valid});
    end else begin
      assert (requested == (cycle[0] & in_range(cycle, 9, 263)));
      assert (requested_first == (cycle == 9'd9));
      assert (arriving == (!cycle[0] & in_range(cycle, 10, 264)));
      assert (arriving_first == (cycle == 9'd10));
      assert (captured == (cycle[0] & in_range(cycle, 11, 265)));
      assert (captured_first == (cycle == 9'd11));
      assert (second_half == (!cycle[0] & in_range(cycle, 12, 266)));
      assert (feed_in_valid == in_range(cycle, 12, 267));
      assert (feed_in_first == (cycle == 9'd12));
      assert (input_valid == in_range(cycle, 13, 268));
      for (int i = 1; i <= 10; i++) begin
        assert (line_valid[i] == in_range(cycle, 13 + i, 268 + i));
      end
      for (int i = 1; i <= 4; i++) begin
        assert (stage_valid[i] == in_range(cycle, 23 + i, 278 + i));
      end
      assert (feed_out_valid == in_range(cycle, 28, 283));
      assert (pair_half == (cycle[0] & in_range(cycle, 29, 283)));
      assert (write_word == (in_range(cycle, 28, 284) ? 7'((cycle - 9'd28) >> 1) : 7'd0));
      assert (write_last == (cycle == 9'd284));
      assert (!memory_read | (cycle <= 9'd263));
      assert (!capture_enable | (cycle <= 9'd264));
      assert (!memory_enable | (cycle <= 9'd284));
    end
  end

endmodule
