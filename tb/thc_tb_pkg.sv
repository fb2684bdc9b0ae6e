// Saloum-THC testbench types and the scoreboard's step history
package thc_tb_pkg;
  import thc_model_pkg::*;

  // Shot source settings
  typedef struct {
    int rate;
    bit fresh;
    int gap_min;
    int gap_max;
    int hot_percent;
    int edge_percent;
    int x_lo;
    int x_hi;
    int y_lo;
    int y_hi;
    int w_lo;
    int w_hi;
    int h_lo;
    int h_hi;
    int d_lo;
    int d_hi;
  } source_cfg_t;

  // AHB-Lite transfers as the bench issues them
  typedef enum int {
    OP_IDLE,
    OP_OURS,
    OP_OTHER,
    OP_UNSELECTED
  } op_kind_t;

  typedef struct {
    op_kind_t kind;
    logic write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] data;
    logic [1:0] trans;
    int waits;
    int id;
  } ahb_op_t;

  localparam logic [7:0] ADDR_A_R = 8'h00;
  localparam logic [7:0] ADDR_A_S = 8'h04;
  localparam logic [7:0] ADDR_C = 8'h08;
  localparam logic [7:0] ADDR_K_R = 8'h0c;
  localparam logic [7:0] ADDR_K_S = 8'h10;
  localparam logic [7:0] ADDR_G = 8'h14;
  localparam logic [7:0] ADDR_STEP = 8'h18;
  localparam logic [7:0] ADDR_SHIFT = 8'h1c;
  localparam logic [7:0] ADDR_COMMIT = 8'h20;
  localparam logic [7:0] ADDR_STATUS = 8'h24;
  localparam logic [7:0] ADDR_SWEEP = 8'h28;

  // One possible history of the compute domain. The bench keeps several when the
  // step start that activated a set cannot be told from outside, and drops every
  // history that a corrected shot contradicts.
  class thc_track;
    thc_model model;
    int set_index;
    longint last_start;
    longint next_start;
    longint step_count;
    thc_shot_t expected [$];
    longint accepted [$];
    bit cold_history [3];
    longint first_energy_start;
    bit swept_energy;

    function new();
      model = new();
      set_index = -1;
      last_start = 0;
      next_start = 0;
      step_count = 0;
      cold_history = '{1, 1, 1};
      first_energy_start = -1;
      swept_energy = 0;
    endfunction

    function void begin_step(int index, thc_set_t set, longint cycle);
      if (model.binned && first_energy_start < 0) begin
        first_energy_start = cycle;
      end
      swept_energy = model.binned;
      model.start_step(set);
      set_index = index;
      last_start = cycle;
      next_start = cycle + longint'(set.step);
      step_count++;
      cold_history[2] = cold_history[1];
      cold_history[1] = cold_history[0];
      cold_history[0] = model.cold();
    endfunction

    function void accept(thc_shot_t shot, longint cycle);
      expected.push_back(model.correct(shot));
      accepted.push_back(cycle);
      model.deposit(shot);
    endfunction

    function thc_track copy();
      thc_track twin;
      twin = new();
      twin.model = model.copy();
      twin.set_index = set_index;
      twin.last_start = last_start;
      twin.next_start = next_start;
      twin.step_count = step_count;
      twin.expected = expected;
      twin.accepted = accepted;
      twin.cold_history = cold_history;
      twin.first_energy_start = first_energy_start;
      twin.swept_energy = swept_energy;
      return twin;
    endfunction

    // The steady skip takes the next step start unless a set or a shot comes first
    function bit steady();
      return !model.changed && !swept_energy && !model.binned;
    endfunction

    function int nonzero_nodes();
      int count;
      count = 0;
      for (int i = 0; i < GRID; i++) begin
        for (int j = 0; j < GRID; j++) begin
          if (model.r[i][j] != 0 || model.s[i][j] != 0) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function bit same(thc_track other);
      if (next_start != other.next_start || step_count != other.step_count) begin
        return 0;
      end
      if (expected.size() != other.expected.size()) begin
        return 0;
      end
      foreach (expected[n]) begin
        if (expected[n] != other.expected[n]) begin
          return 0;
        end
      end
      return model.same(other.model);
    endfunction
  endclass

endpackage
