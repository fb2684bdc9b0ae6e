// End of a sweep: the sweep sequencer with state feeder 0, tile 0's control and the
// displacement feeder, connected as in thc_top
//
// The property: whenever the displacement feeder's last write has been seen in a running
// sweep, the state feeder's has been seen too. The mutant that raises write_last of state
// feeder 0 on every write lets the sequencer finish on the displacement side alone, which by
// this property is the moment at which the design finishes, so no register would differ. The
// invariants below are inductive at depth 2; PDR has not decided them.
//
// The environment follows the specification: STEP is at least 320 (the register stores
// smaller values as 320), set_ready rises once after a compute reset and stays high, and tile
// 0 is fed by the tile feed protocol. The energy side, the other tiles' summaries, all data and
// the interpolator's reads are free. Functional mode: scan_en is 0.
module thc_sweep_props
  import thc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 set_arrived,
  input  logic                 set_ready,
  input  logic [11:0]          set_a_r,
  input  logic [11:0]          set_a_s,
  input  logic [11:0]          set_c,
  input  logic [11:0]          set_k_r,
  input  logic [11:0]          set_k_s,
  input  logic [11:0]          set_g,
  input  logic [15:0]          set_step,
  input  logic [4:0]           set_shift,
  input  logic [1:0]           pending,
  input  logic [TILES-1:1]     other_nonzero,
  input  logic [TILES-1:1]     other_changed,
  input  logic                 window_nonzero,
  input  logic [15:0]          feed_out_r,
  input  logic [15:0]          feed_out_s,
  input  logic                 feed_out_changed,
  input  logic [7:0]           feed_out_dx [TILES],
  input  logic [7:0]           feed_out_dy [TILES],
  input  logic [63:0]          state_read_data,
  input  logic                 disp_read_valid,
  input  logic                 disp_read_buffer,
  input  logic [7:0]           disp_read_address [2],
  input  logic [31:0]          disp_read_data [4]
);

  // Sweep sequencer
  logic [11:0] cfg_a_r;
  logic [11:0] cfg_a_s;
  logic [11:0] cfg_c;
  logic [11:0] cfg_k_r;
  logic [11:0] cfg_k_s;
  logic [11:0] cfg_g;
  logic [4:0]  shift;
  logic        running;
  logic        boundary;
  logic        energy_bank;
  logic        grid_bank;
  logic        disp_zero;
  logic        sweep_active;
  logic        energy_request;
  logic [7:0]  energy_word;
  logic        state_request;
  logic [6:0]  state_word;
  logic        state_zero;
  logic        result_nonzero;
  logic        result_changed;
  logic        state_write_last;
  logic        disp_write_last;
  logic [15:0] status_step_count;
  logic        status_running;
  logic        status_grid_cold;
  logic [8:0]  status_sweep_max;

  thc_sweep_seq u_sweep_seq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .set_arrived(set_arrived),
    .set_ready(set_ready),
    .set_a_r(set_a_r),
    .set_a_s(set_a_s),
    .set_c(set_c),
    .set_k_r(set_k_r),
    .set_k_s(set_k_s),
    .set_g(set_g),
    .set_step(set_step),
    .set_shift(set_shift),
    .cfg_a_r(cfg_a_r),
    .cfg_a_s(cfg_a_s),
    .cfg_c(cfg_c),
    .cfg_k_r(cfg_k_r),
    .cfg_k_s(cfg_k_s),
    .cfg_g(cfg_g),
    .shift(shift),
    .running(running),
    .boundary(boundary),
    .energy_bank(energy_bank),
    .grid_bank(grid_bank),
    .disp_zero(disp_zero),
    .pending(pending),
    .sweep_active(sweep_active),
    .energy_request(energy_request),
    .energy_word(energy_word),
    .state_request(state_request),
    .state_word(state_word),
    .state_zero(state_zero),
    .result_nonzero({other_nonzero, result_nonzero}),
    .result_changed({other_changed, result_changed}),
    .state_write_last(state_write_last),
    .disp_write_last(disp_write_last),
    .status_step_count(status_step_count),
    .status_running(status_running),
    .status_grid_cold(status_grid_cold),
    .status_sweep_max(status_sweep_max)
  );

  // State feeder 0 and tile 0's control
  logic        feed_in_valid;
  logic        feed_in_first;
  logic [15:0] feed_in_r;
  logic [15:0] feed_in_s;
  logic        feed_out_valid;
  logic        state_enable;
  logic        state_write;
  logic        state_read;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;

  thc_state_feeder u_state_feeder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active(sweep_active),
    .read_request(state_request),
    .read_word(state_word),
    .read_bank(grid_bank),
    .read_zero(state_zero),
    .feed_in_valid(feed_in_valid),
    .feed_in_first(feed_in_first),
    .feed_in_r(feed_in_r),
    .feed_in_s(feed_in_s),
    .feed_out_valid(feed_out_valid),
    .feed_out_r(feed_out_r),
    .feed_out_s(feed_out_s),
    .feed_out_changed(feed_out_changed),
    .result_nonzero(result_nonzero),
    .result_changed(result_changed),
    .write_last(state_write_last),
    .memory_enable(state_enable),
    .memory_write(state_write),
    .memory_read(state_read),
    .memory_address(state_address),
    .memory_write_data(state_write_data),
    .memory_read_data(state_read_data)
  );

  logic       line_shift;
  logic       halo_up_load;
  logic       halo_dn_load;
  logic       halo_in_load;
  logic       north_edge;
  logic       south_edge;
  logic       west_edge;
  logic       east_edge;
  logic       window_load;
  logic       gain_load;
  logic       coef_load;
  logic [4:1] stage_live;
  logic       result_valid;

  thc_tile_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .feed_in_valid(feed_in_valid),
    .feed_in_first(feed_in_first),
    .window_nonzero(window_nonzero),
    .line_shift(line_shift),
    .halo_up_load(halo_up_load),
    .halo_dn_load(halo_dn_load),
    .halo_in_load(halo_in_load),
    .north_edge(north_edge),
    .south_edge(south_edge),
    .west_edge(west_edge),
    .east_edge(east_edge),
    .window_load(window_load),
    .gain_load(gain_load),
    .coef_load(coef_load),
    .stage_live(stage_live),
    .result_valid(result_valid),
    .feed_out_valid(feed_out_valid)
  );

  // Displacement feeder
  logic [31:0] disp_capture [4];
  logic        disp_enable [4];
  logic        disp_write [4];
  logic        disp_read [4];
  logic [7:0]  disp_address [4];
  logic [31:0] disp_write_data [4];

  thc_disp_feeder u_disp_feeder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active(sweep_active),
    .write_buffer(!grid_bank),
    .feed_out_valid(feed_out_valid),
    .feed_out_dx(feed_out_dx),
    .feed_out_dy(feed_out_dy),
    .write_last(disp_write_last),
    .read_valid(disp_read_valid),
    .read_buffer(disp_read_buffer),
    .read_address(disp_read_address),
    .capture(disp_capture),
    .memory_enable(disp_enable),
    .memory_write(disp_write),
    .memory_read(disp_read),
    .memory_address(disp_address),
    .memory_write_data(disp_write_data),
    .memory_read_data(disp_read_data)
  );

  // Environment
  logic ready_seen;
  logic feed_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else if (set_ready) begin
      ready_seen <= 1'b1;
    end
  end

  thc_feed_protocol u_protocol (
    .clk(clk),
    .rst_n(rst_n),
    .valid(feed_in_valid),
    .first(feed_in_first),
    .ok(feed_ok)
  );

  always_comb begin
    assume (set_step >= 16'(STEP_MIN));
    assume (rst_n | !set_ready);
    assume (!ready_seen | set_ready);
    assume (feed_ok);
  end

  // Invariants that make the proof inductive
  // A running sweep is in cycle 1 to 286 after its step start, and the step timer cannot
  // reach the next step start before cycle 319. From cycle 8 on, every valid flag and count
  // follows the cycle. Before that, the invariants still allow a read request left over from a
  // skipped step start, which the sequencer of release 1.1 could leave. The proof top_protocol
  // shows that the sequencer leaves none now.
  logic [8:0] cycle;
  logic       early;
  logic       steady;

  assign cycle = u_sweep_seq.sweep_cycle;
  assign early = sweep_active & (cycle < 9'd8);
  assign steady = sweep_active & (cycle >= 9'd8);

  function automatic logic in_range(logic [8:0] value, int low, int high);
    return (value >= 9'(low)) && (value <= 9'(high));
  endfunction

  always_comb begin
    assert (running | !(sweep_active | u_sweep_seq.step_start));
    assert (!u_sweep_seq.timer_last | (u_sweep_seq.timer == '0));
    assert (!u_sweep_seq.step_start
            | (!sweep_active & (u_sweep_seq.timer >= 16'(STEP_MIN - 1))));
    assert (!sweep_active
            | (in_range(cycle, 1, 286)
               & (17'(u_sweep_seq.timer) + 17'(cycle) >= 17'(STEP_MIN - 1))));
    assert (u_protocol.running == u_control.input_valid);
    assert (!running | ready_seen);

    if (!sweep_active) begin
      assert (~|{u_state_feeder.requested, u_state_feeder.arriving, u_state_feeder.captured,
                 u_state_feeder.requested_first, u_state_feeder.arriving_first,
                 u_state_feeder.captured_first,
                 u_state_feeder.second_half, feed_in_valid, state_enable,
                 u_state_feeder.capture_enable, u_control.input_valid, u_control.line_valid});
    end

    if (!sweep_active | early) begin
      assert (~|{u_control.line_valid[10:2], u_control.stage_valid, feed_out_valid,
                 u_disp_feeder.gather_valid, u_disp_feeder.pair_valid,
                 u_state_feeder.pair_half, u_state_feeder.write_word,
                 u_disp_feeder.write_node, state_write_last, disp_write_last});
    end

    if (early) begin
      assert (!u_sweep_seq.state_done & !u_sweep_seq.disp_done);
      assert ((!state_request | (cycle == 9'd1)) & (!u_state_feeder.requested | (cycle == 9'd2))
              & (!u_state_feeder.arriving | (cycle == 9'd3))
              & (!u_state_feeder.captured | (cycle == 9'd4))
              & (!u_state_feeder.second_half | (cycle == 9'd5))
              & (!feed_in_valid | in_range(cycle, 5, 6))
              & (!u_control.input_valid | in_range(cycle, 6, 7))
              & (!u_control.line_valid[1] | (cycle == 9'd7)));
      assert ((!u_state_feeder.requested_first | u_state_feeder.requested)
              & (!u_state_feeder.arriving_first | u_state_feeder.arriving)
              & (!u_state_feeder.captured_first | u_state_feeder.captured)
              & (!u_control.line_valid[1] | u_control.input_valid));
      if (u_control.input_valid) begin
        assert (u_protocol.row == 3'(cycle - 9'd5) & !feed_in_first);
      end
    end

    if (steady) begin
      assert (state_request == (!cycle[0] & (cycle <= 9'd262)));
      assert (state_word == 7'((cycle - 9'd8) >> 1));
      assert (u_state_feeder.requested == (cycle[0] & in_range(cycle, 9, 263)));
      assert (u_state_feeder.requested_first == (cycle == 9'd9));
      assert (u_state_feeder.arriving == (!cycle[0] & in_range(cycle, 10, 264)));
      assert (u_state_feeder.arriving_first == (cycle == 9'd10));
      assert (u_state_feeder.captured == (cycle[0] & in_range(cycle, 11, 265)));
      assert (u_state_feeder.captured_first == (cycle == 9'd11));
      assert (u_state_feeder.second_half == (!cycle[0] & in_range(cycle, 12, 266)));
      assert (feed_in_valid == in_range(cycle, 12, 267));
      assert (feed_in_first == (cycle == 9'd12));
      assert (u_control.input_valid == in_range(cycle, 13, 268));
      for (int i = 1; i <= 10; i++) begin
        assert (u_control.line_valid[i] == in_range(cycle, 13 + i, 268 + i));
      end
      for (int i = 1; i <= 4; i++) begin
        assert (u_control.stage_valid[i] == in_range(cycle, 23 + i, 278 + i));
      end
      assert (feed_out_valid == in_range(cycle, 28, 283));
      assert (u_state_feeder.pair_half == (cycle[0] & in_range(cycle, 29, 283)));
      assert (u_state_feeder.write_word
              == (in_range(cycle, 28, 284) ? 7'((cycle - 9'd28) >> 1) : 7'd0));
      assert (state_write_last == (cycle == 9'd284));
      assert (u_sweep_seq.state_done == (cycle >= 9'd285));
      assert (u_disp_feeder.gather_valid == in_range(cycle, 29, 284));
      assert (u_disp_feeder.pair_valid == in_range(cycle, 30, 285));
      assert (u_disp_feeder.write_node == (in_range(cycle, 29, 285) ? 8'(cycle - 9'd29) : 8'd0));
      if (cycle >= 9'd30) begin
        assert (u_disp_feeder.pair_node == (cycle == 9'd286 ? 8'd255 : 8'(cycle - 9'd30)));
      end
      assert (disp_write_last == (cycle == 9'd286));
      assert (!u_sweep_seq.disp_done);
      assert (!state_read | (cycle <= 9'd263));
      assert (!u_state_feeder.capture_enable | (cycle <= 9'd264));
      assert (!state_enable | (cycle <= 9'd284));
    end
  end

  // Property
  always_comb begin
    assert (!sweep_active | !(u_sweep_seq.disp_done | disp_write_last)
            | u_sweep_seq.state_done | state_write_last);
  end

endmodule
