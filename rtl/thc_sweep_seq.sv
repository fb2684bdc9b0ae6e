// Sweep sequencer: counts the time step, swaps the banks and activates a newly arrived
// configuration set at every step start, and decides whether the sweep runs or is skipped.
// A running sweep is driven by one cycle counter, from which the energy and state read
// strobes for all four tiles are decoded in lockstep. The sweep ends when the last state and
// displacement words are written, and its zero and change summaries feed the next decision.
module thc_sweep_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration sets from the fabric side
  input  logic        set_arrived,
  input  logic        set_ready,
  input  logic [11:0] set_a_r,
  input  logic [11:0] set_a_s,
  input  logic [11:0] set_c,
  input  logic [11:0] set_k_r,
  input  logic [11:0] set_k_s,
  input  logic [11:0] set_g,
  input  logic [15:0] set_step,
  input  logic [4:0]  set_shift,

  // active set
  output logic [11:0] cfg_a_r,
  output logic [11:0] cfg_a_s,
  output logic [11:0] cfg_c,
  output logic [11:0] cfg_k_r,
  output logic [11:0] cfg_k_s,
  output logic [11:0] cfg_g,
  output logic [4:0]  shift,

  // banks
  output logic        running,
  output logic        boundary,
  output logic        energy_bank,
  output logic        grid_bank,
  output logic        disp_zero,
  input  logic [1:0]  pending,

  // sweep strobes
  output logic        sweep_active,
  output logic        energy_request,
  output logic [7:0]  energy_word,
  output logic        state_request,
  output logic [6:0]  state_word,
  output logic        state_zero,

  // sweep summaries from the feeders
  input  logic [thc_pkg::TILES-1:0] result_nonzero,
  input  logic [thc_pkg::TILES-1:0] result_changed,
  input  logic        state_write_last,
  input  logic        disp_write_last,

  // status
  output logic [15:0] status_step_count,
  output logic        status_running,
  output logic        status_grid_cold,
  output logic [8:0]  status_sweep_max
);

  // Schedule of a sweep, in cycles from its step start. The first energy read comes after
  // the last deposit write of a shot accepted in the step's last cycle, and each node's
  // energy is read two cycles before its state word because its haul is two cycles longer.
  localparam int ENERGY_FIRST = 6;
  localparam int STATE_FIRST = ENERGY_FIRST + 2;

  // Step timer
  logic        timer_clk;
  logic [15:0] timer;
  logic        timer_last;
  logic        step_start;
  logic        set_fresh;
  logic        activation;
  logic        toggle_next;

  assign boundary = running ? timer_last : set_ready;
  assign activation = set_fresh | set_arrived | !running;

  thc_clock_gate u_gate_timer (
    .clk(clk),
    .enable(set_ready | set_arrived),
    .scan_en(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      timer <= '0;
      timer_last <= 1'b0;
      step_start <= 1'b0;
      set_fresh <= 1'b0;
      energy_bank <= 1'b0;
      grid_bank <= 1'b0;
    end else begin
      running <= set_ready;
      step_start <= boundary;
      timer_last <= !boundary & (timer == 16'd1);
      if (boundary) begin
        timer <= set_step - 16'd1;
        set_fresh <= 1'b0;
        energy_bank <= !energy_bank;
        grid_bank <= grid_bank ^ toggle_next;
      end else begin
        timer <= timer - 16'd1;
        set_fresh <= set_fresh | set_arrived;
      end
    end
  end

  // Active set, loaded at the end of the cycle before the step start
  logic set_clk;

  thc_clock_gate u_gate_set (
    .clk(clk),
    .enable(boundary & activation),
    .scan_en(scan_en),
    .gated_clk(set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_a_r <= '0;
      cfg_a_s <= '0;
      cfg_c <= '0;
      cfg_k_r <= '0;
      cfg_k_s <= '0;
      cfg_g <= '0;
      shift <= '0;
    end else begin
      cfg_a_r <= set_a_r;
      cfg_a_s <= set_a_s;
      cfg_c <= set_c;
      cfg_k_r <= set_k_r;
      cfg_k_s <= set_k_s;
      cfg_g <= set_g;
      shift <= set_shift;
    end
  end

  // Skip decision at the step start
  logic [1:0] state_zero_flag;
  logic [1:0] disp_zero_flag;
  logic       read_pending;
  logic       zero_skip;
  logic       steady_skip;
  logic       run;
  logic       have_run;
  logic       last_changed;
  logic       last_energy;
  logic       activated_since;
  logic       finish;
  logic       sweep_nonzero;
  logic       sweep_changed;
  logic       decision_clk;
  logic [8:0] sweep_cycle;
  logic [8:0] sweep_max;

  assign read_pending = pending[!energy_bank];
  assign zero_skip = state_zero_flag[grid_bank] & !read_pending;
  assign steady_skip = !zero_skip & have_run & !last_changed & !last_energy & !activated_since
                       & !read_pending;
  assign run = step_start & !zero_skip & !steady_skip;

  assign disp_zero = disp_zero_flag[grid_bank];
  assign state_zero = state_zero_flag[grid_bank];

  thc_clock_gate u_gate_decision (
    .clk(clk),
    .enable(boundary | step_start | finish),
    .scan_en(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_zero_flag <= 2'b11;
      disp_zero_flag <= 2'b11;
      toggle_next <= 1'b0;
      have_run <= 1'b0;
      last_changed <= 1'b0;
      last_energy <= 1'b0;
      activated_since <= 1'b0;
      sweep_max <= '0;
    end else begin
      if (boundary & activation) begin
        activated_since <= 1'b1;
      end
      if (step_start) begin
        toggle_next <= !steady_skip;
        if (zero_skip) begin
          state_zero_flag[!grid_bank] <= 1'b1;
          disp_zero_flag[!grid_bank] <= 1'b1;
        end
        if (run) begin
          disp_zero_flag[!grid_bank] <= 1'b0;
          have_run <= 1'b1;
          last_energy <= read_pending;
          activated_since <= 1'b0;
        end
      end
      if (finish) begin
        state_zero_flag[!grid_bank] <= !sweep_nonzero;
        last_changed <= sweep_changed;
        if (sweep_cycle > sweep_max) begin
          sweep_max <= sweep_cycle;
        end
      end
    end
  end

  // Sweep counter and lockstep strobes
  logic sweep_clk;
  logic state_done;
  logic disp_done;

  assign finish = sweep_active & (state_done | state_write_last) & (disp_done | disp_write_last);

  thc_clock_gate u_gate_sweep (
    .clk(clk),
    .enable(run | sweep_active),
    .scan_en(scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_cycle <= '0;
      energy_request <= 1'b0;
      energy_word <= '0;
      state_request <= 1'b0;
      state_word <= '0;
      state_done <= 1'b0;
      disp_done <= 1'b0;
      sweep_nonzero <= 1'b0;
      sweep_changed <= 1'b0;
    end else if (run) begin
      sweep_active <= 1'b1;
      sweep_cycle <= 9'd1;
      state_done <= 1'b0;
      disp_done <= 1'b0;
      sweep_nonzero <= 1'b0;
      sweep_changed <= 1'b0;
    end else begin
      if (finish) begin
        sweep_active <= 1'b0;
      end
      sweep_cycle <= sweep_cycle + 9'd1;
      energy_request <= (sweep_cycle >= 9'(ENERGY_FIRST - 1))
                        & (sweep_cycle < 9'(ENERGY_FIRST - 1 + thc_pkg::BAND_NODES));
      energy_word <= 8'(sweep_cycle - 9'(ENERGY_FIRST - 1));
      state_request <= (sweep_cycle >= 9'(STATE_FIRST - 1))
                       & (sweep_cycle < 9'(STATE_FIRST - 1 + thc_pkg::BAND_NODES))
                       & (sweep_cycle[0] == 1'((STATE_FIRST - 1) % 2));
      state_word <= 7'((sweep_cycle - 9'(STATE_FIRST - 1)) >> 1);
      state_done <= state_done | state_write_last;
      disp_done <= disp_done | disp_write_last;
      sweep_nonzero <= sweep_nonzero | (|result_nonzero);
      sweep_changed <= sweep_changed | (|result_changed);
    end
  end

  // Status
  logic count_clk;

  thc_clock_gate u_gate_count (
    .clk(clk),
    .enable(step_start),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_step_count <= '0;
    end else begin
      status_step_count <= status_step_count + 16'd1;
    end
  end

  assign status_running = running;
  assign status_grid_cold = state_zero_flag[grid_bank];
  assign status_sweep_max = sweep_max;

endmodule
