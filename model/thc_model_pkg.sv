// Saloum-THC reference model at the level of time steps and shots
package thc_model_pkg;

  localparam int GRID = 32;
  localparam int LAST = GRID - 1;
  localparam int CELL_SHIFT = 15;
  localparam int COEF_SHIFT = 12;
  localparam int DISP_SHIFT = 21;
  localparam int CORR_SHIFT = 32;
  localparam int STEP_MIN = 320;

  typedef struct packed {
    logic [11:0] a_r;
    logic [11:0] a_s;
    logic [11:0] c;
    logic [11:0] k_r;
    logic [11:0] k_s;
    logic [11:0] g;
    logic [15:0] step;
    logic [4:0] shift;
  } thc_set_t;

  typedef struct packed {
    logic [7:0] dose;
    logic [11:0] height;
    logic [11:0] width;
    logic [19:0] y;
    logic [19:0] x;
  } thc_shot_t;

  localparam thc_set_t RESET_SET = '{
    a_r: 12'd0,
    a_s: 12'd0,
    c: 12'd0,
    k_r: 12'd0,
    k_s: 12'd0,
    g: 12'd0,
    step: 16'd320,
    shift: 5'd16
  };

  // Rounding and saturation
  function automatic longint rnd(longint value, int n);
    if (n == 0) begin
      return value;
    end
    return (value + (longint'(1) << (n - 1))) >>> n;
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value < 0) begin
      return 16'd0;
    end
    if (value > 65535) begin
      return 16'hffff;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [7:0] sat8s(longint value);
    if (value < -128) begin
      return -8'sd128;
    end
    if (value > 127) begin
      return 8'sd127;
    end
    return value[7:0];
  endfunction

  function automatic logic [19:0] sat20(longint value);
    if (value < 0) begin
      return 20'd0;
    end
    if (value > 1048575) begin
      return 20'hfffff;
    end
    return value[19:0];
  endfunction

  // Node of a shot
  function automatic int deposit_index(logic [19:0] coordinate);
    int index;
    index = int'((longint'(coordinate) + (longint'(1) << (CELL_SHIFT - 1))) >> CELL_SHIFT);
    return (index > LAST) ? LAST : index;
  endfunction

  function automatic logic [15:0] shot_energy(thc_shot_t shot, logic [4:0] shift);
    longint product;
    product = longint'(shot.width) * longint'(shot.height) * longint'(shot.dose);
    return sat16(rnd(product, int'(shift)));
  endfunction

  function automatic logic [15:0] add_energy(logic [15:0] energy, logic [15:0] amount);
    return sat16(longint'(energy) + longint'(amount));
  endfunction

  // Node update from the old window
  function automatic logic [15:0] update_r(thc_set_t set, longint r, longint s, longint sum_r, longint energy);
    longint total;
    total = 4096 * r + longint'(set.a_r) * (sum_r - 4 * r) + longint'(set.c) * (s - r) - longint'(set.k_r) * r + 4096 * energy;
    return sat16(rnd(total, COEF_SHIFT));
  endfunction

  function automatic logic [15:0] update_s(thc_set_t set, longint r, longint s, longint sum_s);
    longint total;
    total = 4096 * s + longint'(set.a_s) * (sum_s - 4 * s) + longint'(set.c) * (r - s) - longint'(set.k_s) * s;
    return sat16(rnd(total, COEF_SHIFT));
  endfunction

  function automatic logic signed [7:0] displacement(logic [11:0] g, longint s_plus, longint s_minus);
    return sat8s(rnd(longint'(g) * (s_plus - s_minus), DISP_SHIFT));
  endfunction

  // Grid, energy and displacement across time steps
  class thc_model;
    logic [15:0] r [GRID][GRID];
    logic [15:0] s [GRID][GRID];
    logic [15:0] e [GRID][GRID];
    logic signed [7:0] dx_active [GRID][GRID];
    logic signed [7:0] dy_active [GRID][GRID];
    logic signed [7:0] dx_next [GRID][GRID];
    logic signed [7:0] dy_next [GRID][GRID];
    thc_set_t active;
    longint steps;
    bit changed;
    int changed_nodes;
    // Bit b: before the last sweep, band b's state was zero, the facing edge rows of the bands
    // next to it were zero and no energy was binned into it. Only the power study reads it.
    logic [3:0] quiet_bands;
    // Columns of each band whose sweep would only write zeros over zeros: the column and its
    // two neighbours are zero over the band and the facing edge rows, and no energy was binned
    // into the column. Only the power study reads it.
    int quiet_columns [4];
    bit binned;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (r[i, j]) begin
        r[i][j] = '0;
        s[i][j] = '0;
        e[i][j] = '0;
        dx_active[i][j] = '0;
        dy_active[i][j] = '0;
        dx_next[i][j] = '0;
        dy_next[i][j] = '0;
      end
      active = RESET_SET;
      steps = 0;
      changed = 0;
      changed_nodes = 0;
      quiet_bands = '0;
      quiet_columns = '{default: 0};
      binned = 0;
    endfunction

    function longint r_at(int i, int j);
      if (i < 0 || i > LAST || j < 0 || j > LAST) begin
        return 0;
      end
      return longint'(r[i][j]);
    endfunction

    function longint s_at(int i, int j);
      if (i < 0 || i > LAST || j < 0 || j > LAST) begin
        return 0;
      end
      return longint'(s[i][j]);
    endfunction

    // Sweep k with set k: X_k from X_(k-1) and E_(k-1), D_k from X_(k-1)
    function void start_step(thc_set_t set);
      logic [15:0] r_new [GRID][GRID];
      logic [15:0] s_new [GRID][GRID];
      longint sum_r;
      longint sum_s;

      dx_active = dx_next;
      dy_active = dy_next;
      changed = 0;
      changed_nodes = 0;
      quiet_bands = '1;
      foreach (r[i, j]) begin
        if (r[i][j] != 0 || s[i][j] != 0) begin
          quiet_bands[i / 8] = 1'b0;
          if (i % 8 == 0 && i > 0) begin
            quiet_bands[i / 8 - 1] = 1'b0;
          end
          if (i % 8 == 7 && i < LAST) begin
            quiet_bands[i / 8 + 1] = 1'b0;
          end
        end
        if (e[i][j] != 0) begin
          quiet_bands[i / 8] = 1'b0;
        end
      end
      for (int band = 0; band < 4; band++) begin
        quiet_columns[band] = 0;
        for (int column = 0; column < GRID; column++) begin
          bit quiet;
          quiet = 1;
          for (int row = 8 * band - 1; row <= 8 * band + 8; row++) begin
            for (int near = column - 1; near <= column + 1; near++) begin
              if (r_at(row, near) != 0 || s_at(row, near) != 0) begin
                quiet = 0;
              end
            end
            if (row >= 8 * band && row < 8 * band + 8 && e[row][column] != 0) begin
              quiet = 0;
            end
          end
          if (quiet) begin
            quiet_columns[band]++;
          end
        end
      end
      foreach (r[i, j]) begin
        sum_r = r_at(i - 1, j) + r_at(i + 1, j) + r_at(i, j - 1) + r_at(i, j + 1);
        sum_s = s_at(i - 1, j) + s_at(i + 1, j) + s_at(i, j - 1) + s_at(i, j + 1);
        r_new[i][j] = update_r(set, longint'(r[i][j]), longint'(s[i][j]), sum_r, longint'(e[i][j]));
        s_new[i][j] = update_s(set, longint'(r[i][j]), longint'(s[i][j]), sum_s);
        dx_next[i][j] = displacement(set.g, s_at(i, j + 1), s_at(i, j - 1));
        dy_next[i][j] = displacement(set.g, s_at(i + 1, j), s_at(i - 1, j));
        if (r_new[i][j] != r[i][j] || s_new[i][j] != s[i][j]) begin
          changed = 1;
          changed_nodes++;
        end
      end
      r = r_new;
      s = s_new;
      foreach (e[i, j]) begin
        e[i][j] = '0;
      end
      active = set;
      steps++;
      binned = 0;
    endfunction

    function void deposit(thc_shot_t shot);
      int i;
      int j;
      i = deposit_index(shot.y);
      j = deposit_index(shot.x);
      e[i][j] = add_energy(e[i][j], shot_energy(shot, active.shift));
      binned = 1;
    endfunction

    function longint dx_at(int i, int j);
      return (i > LAST || j > LAST) ? 0 : longint'(dx_active[i][j]);
    endfunction

    function longint dy_at(int i, int j);
      return (i > LAST || j > LAST) ? 0 : longint'(dy_active[i][j]);
    endfunction

    // Bilinear correction with the displacement of the last completed sweep
    function thc_shot_t correct(thc_shot_t shot);
      thc_shot_t result;
      int i0;
      int j0;
      longint fx;
      longint fy;
      longint wx0;
      longint wx1;
      longint wy0;
      longint wy1;
      longint sum_x;
      longint sum_y;

      j0 = int'(shot.x[19:15]);
      i0 = int'(shot.y[19:15]);
      fx = (j0 == LAST) ? 0 : longint'(shot.x[14:0]);
      fy = (i0 == LAST) ? 0 : longint'(shot.y[14:0]);
      wx0 = 32768 - fx;
      wx1 = fx;
      wy0 = 32768 - fy;
      wy1 = fy;
      sum_x = wy0 * (wx0 * dx_at(i0, j0) + wx1 * dx_at(i0, j0 + 1)) + wy1 * (wx0 * dx_at(i0 + 1, j0) + wx1 * dx_at(i0 + 1, j0 + 1));
      sum_y = wy0 * (wx0 * dy_at(i0, j0) + wx1 * dy_at(i0, j0 + 1)) + wy1 * (wx0 * dy_at(i0 + 1, j0) + wx1 * dy_at(i0 + 1, j0 + 1));
      result = shot;
      result.x = sat20(longint'(shot.x) + rnd(sum_x, CORR_SHIFT));
      result.y = sat20(longint'(shot.y) + rnd(sum_y, CORR_SHIFT));
      return result;
    endfunction

    // Hottest value of either layer, for the saturation bound of the operating point
    function int hottest();
      int value;
      value = 0;
      foreach (r[i, j]) begin
        if (int'(r[i][j]) > value) begin
          value = int'(r[i][j]);
        end
        if (int'(s[i][j]) > value) begin
          value = int'(s[i][j]);
        end
      end
      return value;
    endfunction

    function bit cold();
      foreach (r[i, j]) begin
        if (r[i][j] != 0 || s[i][j] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function thc_model copy();
      thc_model twin;
      twin = new();
      twin.r = r;
      twin.s = s;
      twin.e = e;
      twin.dx_active = dx_active;
      twin.dy_active = dy_active;
      twin.dx_next = dx_next;
      twin.dy_next = dy_next;
      twin.active = active;
      twin.steps = steps;
      twin.changed = changed;
      twin.changed_nodes = changed_nodes;
      twin.quiet_bands = quiet_bands;
      twin.quiet_columns = quiet_columns;
      twin.binned = binned;
      return twin;
    endfunction

    function bit same(thc_model other);
      if (active != other.active || steps != other.steps) begin
        return 0;
      end
      foreach (r[i, j]) begin
        if (r[i][j] != other.r[i][j] || s[i][j] != other.s[i][j] || e[i][j] != other.e[i][j]) begin
          return 0;
        end
        if (dx_active[i][j] != other.dx_active[i][j] || dy_active[i][j] != other.dy_active[i][j]) begin
          return 0;
        end
        if (dx_next[i][j] != other.dx_next[i][j] || dy_next[i][j] != other.dy_next[i][j]) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
