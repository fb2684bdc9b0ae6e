// Saloum-THC self-checking top-level testbench
`timescale 1ns / 1ps

module thc_tb;
  import thc_model_pkg::*;
  import thc_tb_pkg::*;

  localparam int LATENCY_LIMIT = 12;
  localparam int SWEEP_LIMIT = 300;
  localparam int TRACK_LIMIT = 32;
  localparam int ERROR_LIMIT = 20;
  localparam int STATUS_AGE = 64;
  localparam real NEVER = 1.0e18;
  localparam real HCLK_PERIOD = 20.0;

  // Settling of the partial load and of the blanked grid, in steps
  localparam int SETTLE_SPAN = 20;
  localparam real SETTLE_TOLERANCE = 0.01;
  localparam int TRAFFIC_STEPS = 10;
  localparam int BLANKED_WINDOW = 12;

  // Operating point of the specification (section "Operating point")
  localparam int OPERATING_A_R = 30;
  localparam int OPERATING_A_S = 30;
  localparam int OPERATING_C = 120;
  localparam int OPERATING_K_R = 0;
  localparam int OPERATING_K_S = 120;
  localparam int OPERATING_SHIFT = 18;

  // Clocks
  real clk_period = 7.272;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // DUT ports
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic shot_in_valid = 1'b0;
  logic shot_in_ready;
  logic [71:0] shot_in_data = '0;
  logic shot_out_valid;
  logic [71:0] shot_out_data;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  thc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .shot_in_data(shot_in_data),
    .shot_out_valid(shot_out_valid),
    .shot_out_data(shot_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit judging = 0;
  realtime watchdog_ns = 6.0e5;
  int settle_limit = 200;
  int partial_window = 10;
  int steady_limit = 600;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // The runs that wait for the grid to settle set a longer limit at time zero.
  initial begin
    #1;
    #(watchdog_ns - 1.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Fabric register model and committed sets

  thc_set_t fabric = RESET_SET;
  thc_set_t set_value [$];
  realtime set_sent [$];
  realtime set_sure [$];
  realtime rst_release_time = 0.0;
  realtime hreset_release_time = 0.0;
  int commits = 0;

  function automatic void push_set(thc_set_t set);
    set_value.push_back(set);
    set_sent.push_back($realtime);
    set_sure.push_back(NEVER);
  endfunction

  function automatic void fabric_write(logic [7:0] addr, logic [2:0] size, logic [31:0] data);
    if (size != 3'd2) begin
      return;
    end
    case (addr[7:2])
      6'd0: fabric.a_r = data[11:0];
      6'd1: fabric.a_s = data[11:0];
      6'd2: fabric.c = data[11:0];
      6'd3: fabric.k_r = data[11:0];
      6'd4: fabric.k_s = data[11:0];
      6'd5: fabric.g = data[11:0];
      6'd6: fabric.step = (data[15:0] < 16'(STEP_MIN)) ? 16'(STEP_MIN) : data[15:0];
      6'd7: fabric.shift = data[4:0];
      6'd8: begin
        if (data[0]) begin
          push_set(fabric);
          commits++;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] fabric_read(logic [7:0] addr, logic [2:0] size, output bit known);
    known = 1;
    if (size != 3'd2) begin
      return '0;
    end
    case (addr[7:2])
      6'd0: return {20'd0, fabric.a_r};
      6'd1: return {20'd0, fabric.a_s};
      6'd2: return {20'd0, fabric.c};
      6'd3: return {20'd0, fabric.k_r};
      6'd4: return {20'd0, fabric.k_s};
      6'd5: return {20'd0, fabric.g};
      6'd6: return {16'd0, fabric.step};
      6'd7: return {27'd0, fabric.shift};
      6'd9: known = 0;
      6'd10: known = 0;
      default: return '0;
    endcase
    return '0;
  endfunction

  // A STATUS read with COMMIT_BUSY low proves that every set committed before its
  // data phase has been captured.
  function automatic void mark_captured(realtime data_start);
    foreach (set_sent[n]) begin
      if (set_sent[n] <= data_start && set_sure[n] > $realtime) begin
        set_sure[n] = $realtime;
      end
    end
  endfunction

  function automatic int sure_index(realtime limit);
    int best;
    best = -1;
    foreach (set_sure[n]) begin
      if (set_sure[n] < limit) begin
        best = n;
      end
    end
    return best;
  endfunction

  function automatic int possible_index(realtime limit);
    int best;
    best = -1;
    foreach (set_sent[n]) begin
      if (set_sent[n] < limit) begin
        best = n;
      end
    end
    return best;
  endfunction

  // AHB-Lite master

  ahb_op_t ahb_queue [$];
  ahb_op_t address_op = '{kind: OP_IDLE, write: 1'b0, addr: 8'd0, size: 3'd2, data: 32'd0, trans: 2'd0, waits: 0, id: 0};
  ahb_op_t data_op = '{kind: OP_IDLE, write: 1'b0, addr: 8'd0, size: 3'd2, data: 32'd0, trans: 2'd0, waits: 0, id: 0};
  bit address_free = 1;
  bit data_valid = 0;
  int data_waits = 0;
  realtime data_start = 0.0;
  int ahb_next_id = 1;
  int ahb_done_id = 0;
  logic [31:0] ahb_result [int];
  int ahb_transfers = 0;
  int ahb_wait_states = 0;
  bit bus_error_seen = 0;

  function automatic ahb_op_t idle_op();
    ahb_op_t op;
    op.kind = OP_IDLE;
    op.write = 1'($urandom_range(1));
    op.addr = 8'($urandom());
    op.size = 3'd2;
    op.data = $urandom();
    op.trans = 2'd0;
    op.waits = 0;
    op.id = 0;
    return op;
  endfunction

  function automatic void complete(ahb_op_t op);
    logic [31:0] expected;
    bit known;
    if (op.kind == OP_OURS) begin
      ahb_transfers++;
      if (op.write) begin
        fabric_write(op.addr, op.size, op.data);
      end else begin
        expected = fabric_read(op.addr, op.size, known);
        if ($isunknown(ahb_hrdata)) begin
          fail($sformatf("ahb_hrdata unknown in the data phase of a read of 0x%02h", op.addr));
        end else if (known && ahb_hrdata !== expected) begin
          fail($sformatf("read of 0x%02h size %0d returned 0x%08h, expected 0x%08h", op.addr, op.size, ahb_hrdata, expected));
        end
        ahb_result[op.id] = ahb_hrdata;
        if (op.size == 3'd2 && op.addr[7:2] == ADDR_STATUS[7:2] && ahb_hrdata[0] == 1'b0) begin
          mark_captured(data_start);
        end
      end
    end
    if (op.id > ahb_done_id) begin
      ahb_done_id = op.id;
    end
  endfunction

  always @(posedge hclk) begin
    if ((ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) && !bus_error_seen && judging) begin
      bus_error_seen = 1;
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b, expected 1 and OKAY", ahb_hreadyout, ahb_hresp));
    end

    if (!hresetn) begin
      if (data_valid && data_op.id > ahb_done_id) begin
        ahb_done_id = data_op.id;
      end
      if (address_op.id > ahb_done_id) begin
        ahb_done_id = address_op.id;
      end
      data_valid = 0;
      address_op = idle_op();
      address_free = 1;
    end else if (ahb_hready) begin
      if (data_valid) begin
        complete(data_op);
      end
      data_valid = (address_op.kind == OP_OURS && address_op.trans[1]) || address_op.kind == OP_OTHER;
      if (!data_valid && address_op.id > ahb_done_id) begin
        ahb_done_id = address_op.id;
      end
      data_op = address_op;
      data_waits = (address_op.kind == OP_OTHER) ? address_op.waits : 0;
      data_start = $realtime;
      address_free = 1;
    end else begin
      ahb_wait_states++;
      if (data_waits > 0) begin
        data_waits--;
      end
    end

    #2;
    if (address_free) begin
      if (hresetn && ahb_queue.size() > 0) begin
        address_op = ahb_queue.pop_front();
      end else begin
        address_op = idle_op();
      end
      address_free = 0;
    end

    ahb_hsel <= (address_op.kind == OP_OURS || address_op.kind == OP_UNSELECTED);
    ahb_haddr <= address_op.addr;
    ahb_htrans <= (address_op.kind == OP_IDLE) ? 2'd0 : address_op.trans;
    ahb_hwrite <= address_op.write;
    ahb_hsize <= address_op.size;
    ahb_hwdata <= (data_valid && data_op.write) ? data_op.data : $urandom();
    ahb_hready <= !(hresetn && data_valid && data_op.kind == OP_OTHER && data_waits > 0);
  end

  task automatic ahb_push(ahb_op_t op, output int id);
    op.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(op);
    id = op.id;
  endtask

  task automatic ahb_write(logic [7:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_op_t op;
    int id;
    op = '{kind: OP_OURS, write: 1'b1, addr: addr, size: size, data: data, trans: 2'd2, waits: 0, id: 0};
    ahb_push(op, id);
  endtask

  task automatic ahb_read(logic [7:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_op_t op;
    int id;
    op = '{kind: OP_OURS, write: 1'b0, addr: addr, size: size, data: $urandom(), trans: 2'd2, waits: 0, id: 0};
    ahb_push(op, id);
    wait (ahb_done_id >= id);
    data = ahb_result.exists(id) ? ahb_result[id] : 'x;
    ahb_result.delete(id);
  endtask

  task automatic ahb_read_queued(logic [7:0] addr, logic [2:0] size = 3'd2);
    ahb_op_t op;
    int id;
    op = '{kind: OP_OURS, write: 1'b0, addr: addr, size: size, data: $urandom(), trans: 2'($urandom_range(3, 2)), waits: 0, id: 0};
    ahb_push(op, id);
  endtask

  // A transfer to another slave on the same bus, with its own wait states
  task automatic ahb_other(int waits);
    ahb_op_t op;
    int id;
    op = '{kind: OP_OTHER, write: 1'($urandom_range(1)), addr: 8'($urandom()), size: 3'($urandom_range(2)), data: $urandom(), trans: 2'd2, waits: waits, id: 0};
    ahb_push(op, id);
  endtask

  // Selected, but IDLE or BUSY: never a transfer
  task automatic ahb_unselected(logic [7:0] addr, logic [1:0] trans);
    ahb_op_t op;
    int id;
    op = '{kind: OP_UNSELECTED, write: 1'b1, addr: addr, size: 3'd2, data: $urandom(), trans: trans, waits: 0, id: 0};
    ahb_push(op, id);
  endtask

  task automatic ahb_drain();
    wait (ahb_done_id >= ahb_next_id - 1);
  endtask

  // Scoreboard and step tracking

  longint cycle = 0;
  bit running = 0;
  longint t0_cycle = 0;
  thc_track tracks [$];
  int tracks_peak = 1;
  bit prev_ready = 0;
  bit have_output = 0;
  logic [71:0] last_output = '0;
  int latency_worst = 0;
  int latency_first = -1;
  longint shots_accepted = 0;
  longint shots_checked = 0;
  longint shots_moved = 0;
  longint first_cycle_shots = 0;
  longint last_cycle_shots = 0;
  longint compute_resets = 0;
  bit measure_interval = 0;
  longint interval_first = -1;
  longint interval_last = 0;
  longint interval_count = 0;
  thc_shot_t input_log [longint];
  longint last8_hits [9];
  int last_accept_to_end = 0;
  longint last_ready_cycle = 0;

  function automatic string shot_text(thc_shot_t shot);
    return $sformatf("x %0d y %0d w %0d h %0d d %0d", shot.x, shot.y, shot.width, shot.height, shot.dose);
  endfunction

  function automatic void start_tracks();
    int low;
    int high;
    thc_track track;
    running = 1;
    t0_cycle = cycle;
    tracks.delete();
    low = possible_index(rst_release_time);
    high = possible_index($realtime - clk_period);
    if (low < 0) begin
      low = 0;
    end
    if (high < low) begin
      high = low;
    end
    for (int n = low; n <= high; n++) begin
      track = new();
      track.begin_step(n, set_value[n], cycle);
      tracks.push_back(track);
    end
  endfunction

  function automatic void merge_tracks();
    thc_track kept [$];
    bit duplicate;
    foreach (tracks[n]) begin
      duplicate = 0;
      foreach (kept[m]) begin
        if (!duplicate && kept[m].same(tracks[n])) begin
          duplicate = 1;
          if (tracks[n].set_index > kept[m].set_index) begin
            kept[m].set_index = tracks[n].set_index;
          end
        end
      end
      if (!duplicate) begin
        kept.push_back(tracks[n]);
      end
    end
    tracks = kept;
  endfunction

  // A set counts as arrived before a step start only when a STATUS read proved it
  // two cycles ahead, and as missing only when its COMMIT had not yet ended.
  function automatic void step_tracks();
    thc_track next [$];
    thc_track branch;
    int sure;
    int possible;
    int low;
    int high;
    bit started;
    started = 0;
    sure = sure_index($realtime - 2.0 * clk_period);
    possible = possible_index($realtime - clk_period);
    foreach (tracks[n]) begin
      if (tracks[n].next_start == cycle) begin
        started = 1;
        low = (sure > tracks[n].set_index) ? sure : tracks[n].set_index;
        high = (possible > tracks[n].set_index) ? possible : tracks[n].set_index;
        for (int index = low; index <= high; index++) begin
          branch = (index == high) ? tracks[n] : tracks[n].copy();
          branch.begin_step(index, set_value[index], cycle);
          next.push_back(branch);
        end
      end else begin
        next.push_back(tracks[n]);
      end
    end
    tracks = next;
    if (started && tracks.size() > 1) begin
      merge_tracks();
    end
    if (tracks.size() > tracks_peak) begin
      tracks_peak = tracks.size();
    end
    if (tracks.size() > TRACK_LIMIT) begin
      fail($sformatf("%0d open step histories, the bench cannot follow the set arrivals", tracks.size()));
      tracks = '{tracks[0]};
    end
  endfunction

  function automatic void accept_shot(thc_shot_t shot);
    shots_accepted++;
    if (cycle == tracks[0].last_start) begin
      first_cycle_shots++;
    end
    if (cycle == tracks[0].next_start - 1) begin
      last_cycle_shots++;
    end
    if (tracks[0].next_start - cycle <= 8) begin
      last8_hits[int'(tracks[0].next_start - cycle)]++;
    end
    last_accept_to_end = int'(tracks[0].next_start - cycle);
    foreach (tracks[n]) begin
      tracks[n].accept(shot, cycle);
    end
    if (measure_interval) begin
      if (interval_first < 0) begin
        interval_first = cycle;
      end
      interval_last = cycle;
      interval_count++;
    end
  endfunction

  function automatic void check_output(thc_shot_t seen);
    thc_track alive [$];
    thc_shot_t expected;
    thc_shot_t input_shot;
    longint accepted_at;
    int latency;
    if (!running || tracks.size() == 0 || tracks[0].expected.size() == 0) begin
      fail($sformatf("shot_out_valid without a shot in flight (%s)", shot_text(seen)));
      return;
    end
    accepted_at = tracks[0].accepted[0];
    expected = tracks[0].expected[0];
    input_shot = input_log.exists(accepted_at) ? input_log[accepted_at] : '0;
    input_log.delete(accepted_at);
    latency = int'(cycle - accepted_at);
    foreach (tracks[n]) begin
      if (tracks[n].expected[0] == seen) begin
        alive.push_back(tracks[n]);
      end
      void'(tracks[n].expected.pop_front());
      void'(tracks[n].accepted.pop_front());
    end
    if (alive.size() == 0) begin
      fail($sformatf("shot %s accepted in cycle %0d (step %0d, cycle %0d of it): expected %s, seen %s",
                     shot_text(input_shot), accepted_at, tracks[0].step_count - 1, accepted_at - tracks[0].last_start,
                     shot_text(expected), shot_text(seen)));
      alive.push_back(tracks[0]);
    end
    tracks = alive;
    shots_checked++;
    if (seen != input_shot) begin
      shots_moved++;
    end
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    if (latency_first < 0) begin
      latency_first = latency;
    end else if (latency != latency_first) begin
      fail($sformatf("latency %0d differs from the earlier %0d", latency, latency_first));
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles is over %0d", latency, LATENCY_LIMIT));
    end
  endfunction

  always @(posedge clk) begin
    thc_shot_t shot;
    cycle++;
    if (!judging) begin
      judging = !rst_n;
    end else if (!rst_n) begin
      if (shot_in_ready !== 1'b0) begin
        fail("shot_in_ready not low while rst_n is low");
      end
      if (shot_out_valid !== 1'b0) begin
        fail("shot_out_valid not low while rst_n is low");
      end
      if (shot_out_data !== '0) begin
        fail($sformatf("shot_out_data 0x%018h not cleared while rst_n is low", shot_out_data));
      end
      if (running) begin
        compute_resets++;
      end
      running = 0;
      tracks.delete();
      input_log.delete();
      prev_ready = 0;
      have_output = 0;
    end else begin
      if ($isunknown(shot_in_ready) || $isunknown(shot_out_valid)) begin
        fail("shot_in_ready or shot_out_valid unknown after reset");
      end
      if (!running && shot_in_ready) begin
        start_tracks();
      end else if (running) begin
        step_tracks();
      end
      if (running) begin
        if (shot_in_ready && prev_ready) begin
          fail("shot_in_ready high in two consecutive cycles");
        end
        if (shot_in_valid && shot_in_ready) begin
          shot = shot_in_data;
          input_log[cycle] = shot;
          accept_shot(shot);
        end
      end
      if (shot_out_valid) begin
        if ($isunknown(shot_out_data)) begin
          fail("shot_out_data unknown with shot_out_valid high");
        end
        check_output(shot_out_data);
        last_output = shot_out_data;
        have_output = 1;
      end else if (have_output && shot_out_data !== last_output) begin
        fail("shot_out_data changed while shot_out_valid is low");
        last_output = shot_out_data;
      end
      prev_ready = shot_in_ready;
      if (shot_in_ready) begin
        last_ready_cycle = cycle;
      end
    end
  end

  // Shot source

  source_cfg_t source = '{rate: 0, fresh: 0, gap_min: 0, gap_max: 0, hot_percent: 0, edge_percent: 0,
                          x_lo: 0, x_hi: 1048575, y_lo: 0, y_hi: 1048575,
                          w_lo: 1, w_hi: 1000, h_lo: 1, h_hi: 1000, d_lo: 1, d_hi: 255};
  bit extreme_fields = 0;
  int hot_row [$];
  int hot_column [$];
  thc_shot_t directed [$];
  longint directed_at [$];
  bit offering = 0;
  bit offering_directed = 0;
  int gap_left = 0;
  thc_shot_t offer = '0;

  function automatic logic [19:0] near_node(int index, int spread);
    int value;
    value = index * 32768 + $urandom_range(2 * spread) - spread;
    if (value < 0) begin
      value = 0;
    end
    if (value > 1048575) begin
      value = 1048575;
    end
    return 20'(value);
  endfunction

  function automatic logic [19:0] edge_coordinate();
    case ($urandom_range(15))
      0: return 20'd0;
      1: return 20'd1;
      2: return 20'd16383;
      3: return 20'd16384;
      4: return 20'd32767;
      5: return 20'd32768;
      6: return 20'd32769;
      7: return 20'(31 * 32768 - 1);
      8: return 20'(31 * 32768);
      9: return 20'(31 * 32768 + 1);
      10: return 20'd1048574;
      11: return 20'd1048575;
      12: return 20'($urandom_range(31) * 32768);
      13: return 20'($urandom_range(31) * 32768 + 16384);
      14: return 20'($urandom_range(31) * 32768 + 16383);
      default: return 20'($urandom_range(31) * 32768 + 32767);
    endcase
  endfunction

  function automatic int extreme_value(int low, int high, int top);
    case ($urandom_range(4))
      0: return 0;
      1: return 1;
      2: return top;
      3: return top - 1;
      default: return $urandom_range(high, low);
    endcase
  endfunction

  function automatic thc_shot_t random_shot();
    thc_shot_t shot;
    int pick;
    int n;
    pick = $urandom_range(99);
    if (pick < source.hot_percent && hot_row.size() > 0) begin
      n = $urandom_range(hot_row.size() - 1);
      shot.x = near_node(hot_column[n], 16384);
      shot.y = near_node(hot_row[n], 16384);
    end else if (pick < source.hot_percent + source.edge_percent) begin
      shot.x = edge_coordinate();
      shot.y = ($urandom_range(3) == 0) ? 20'($urandom_range(source.y_hi, source.y_lo)) : edge_coordinate();
    end else begin
      shot.x = 20'($urandom_range(source.x_hi, source.x_lo));
      shot.y = 20'($urandom_range(source.y_hi, source.y_lo));
    end
    if (extreme_fields) begin
      shot.width = 12'(extreme_value(source.w_lo, source.w_hi, 4095));
      shot.height = 12'(extreme_value(source.h_lo, source.h_hi, 4095));
      shot.dose = 8'(extreme_value(source.d_lo, source.d_hi, 255));
    end else begin
      shot.width = 12'($urandom_range(source.w_hi, source.w_lo));
      shot.height = 12'($urandom_range(source.h_hi, source.h_lo));
      shot.dose = 8'($urandom_range(source.d_hi, source.d_lo));
    end
    return shot;
  endfunction

  // Data is driven a quarter period after the edge, clear of any gated clock.
  always @(posedge clk) begin
    bit taken;
    taken = rst_n && shot_in_valid && shot_in_ready;
    #(clk_period * 0.25);
    if (taken) begin
      if (offering_directed) begin
        void'(directed.pop_front());
        void'(directed_at.pop_front());
      end
      offering = 0;
      offering_directed = 0;
      gap_left = $urandom_range(source.gap_max, source.gap_min);
    end
    if (gap_left > 0) begin
      gap_left--;
      offering = 0;
    end else if (directed.size() > 0) begin
      offering = (cycle + 1 >= directed_at[0]);
      offering_directed = offering;
      offer = directed[0];
    end else if (source.rate > 0) begin
      if (!offering && $urandom_range(99) < source.rate) begin
        offering = 1;
        offer = random_shot();
      end else if (offering && source.fresh) begin
        offer = random_shot();
      end
    end else begin
      offering = 0;
    end
    shot_in_valid <= offering;
    shot_in_data <= offering ? 72'(offer) : {8'($urandom()), $urandom(), $urandom()};
  end

  function automatic void send_shot(thc_shot_t shot, longint at);
    directed.push_back(shot);
    directed_at.push_back(at);
  endfunction

  function automatic thc_shot_t make_shot(int x, int y, int width, int height, int dose);
    thc_shot_t shot;
    shot.x = 20'(x);
    shot.y = 20'(y);
    shot.width = 12'(width);
    shot.height = 12'(height);
    shot.dose = 8'(dose);
    return shot;
  endfunction

  function automatic void source_off();
    source.rate = 0;
    source.gap_min = 0;
    source.gap_max = 0;
  endfunction

  function automatic void source_full(bit fresh);
    source.rate = 100;
    source.fresh = fresh;
    source.gap_min = 0;
    source.gap_max = 0;
  endfunction

  function automatic void hot_spots_on_band_edges();
    hot_row = '{7, 8, 15, 16, 23, 24, 8, 16, 0, 31};
    hot_column = '{5, 6, 12, 12, 20, 21, 28, 3, 14, 17};
  endfunction

  // Control tasks

  function automatic thc_set_t make_set(int a_r, int a_s, int c, int k_r, int k_s, int g, int step, int shift);
    thc_set_t set;
    set.a_r = 12'(a_r);
    set.a_s = 12'(a_s);
    set.c = 12'(c);
    set.k_r = 12'(k_r);
    set.k_s = 12'(k_s);
    set.g = 12'(g);
    set.step = 16'(step);
    set.shift = 5'(shift);
    return set;
  endfunction

  // Coefficient sets of the power runs
  // The workload, idle, blanked and partial runs take the high-diffusion set, which every run
  // has used from the start, unless +power_set=operating selects the operating point of the
  // specification (section "Operating point"). +set_a_r=, +set_a_s=, +set_c=, +set_k_r=,
  // +set_k_s= and +set_shift= replace one field of the selected set, for the sensitivity study
  // of the operating point.
  string power_set = "high_diffusion";

  function automatic thc_set_t power_run_set();
    thc_set_t set;
    int value;
    if (power_set == "operating") begin
      set = make_set(OPERATING_A_R, OPERATING_A_S, OPERATING_C, OPERATING_K_R, OPERATING_K_S, 4095, 320, OPERATING_SHIFT);
    end else begin
      set = make_set(900, 700, 600, 30, 20, 4095, 320, 17);
    end
    if ($value$plusargs("set_a_r=%d", value)) begin
      set.a_r = 12'(value);
    end
    if ($value$plusargs("set_a_s=%d", value)) begin
      set.a_s = 12'(value);
    end
    if ($value$plusargs("set_c=%d", value)) begin
      set.c = 12'(value);
    end
    if ($value$plusargs("set_k_r=%d", value)) begin
      set.k_r = 12'(value);
    end
    if ($value$plusargs("set_k_s=%d", value)) begin
      set.k_s = 12'(value);
    end
    if ($value$plusargs("set_shift=%d", value)) begin
      set.shift = 5'(value);
    end
    return set;
  endfunction

  // Trace of the reference model after every step, for the power runs and the operating point
  initial begin
    longint traced;
    traced = -1;
    if ($test$plusargs("trace_nodes")) begin
      forever begin
        @(negedge clk);
        if (running && tracks.size() > 0 && tracks[0].step_count != traced) begin
          traced = tracks[0].step_count;
          $display("info: model step %0d nonzero %0d changed %0d hottest %0d quiet_bands %b quiet_columns %0d %0d %0d %0d",
                   traced - 1, tracks[0].nonzero_nodes(), tracks[0].model.changed_nodes, tracks[0].model.hottest(),
                   tracks[0].model.quiet_bands, tracks[0].model.quiet_columns[0], tracks[0].model.quiet_columns[1],
                   tracks[0].model.quiet_columns[2], tracks[0].model.quiet_columns[3]);
        end
      end
    end
  end

  function automatic longint next_start();
    return (running && tracks.size() > 0) ? tracks[0].next_start : cycle;
  endfunction

  // Tasks wait on the falling edge, after the monitor has handled the rising one.
  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_steps(int count);
    longint target;
    if (!running) begin
      return;
    end
    target = tracks[0].step_count + count;
    while (running && tracks[0].step_count < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_running(int limit = 1000);
    int waited;
    waited = 0;
    while (!running && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!running) begin
      fail($sformatf("no step start within %0d cycles of the compute reset", limit));
    end
  endtask

  task automatic wait_cold(int limit);
    int waited;
    waited = 0;
    while (running && !tracks[0].model.cold() && waited < limit) begin
      wait_steps(1);
      waited++;
    end
  endtask

  function automatic void fabric_reset_model();
    fabric = RESET_SET;
    push_set(RESET_SET);
  endfunction

  task automatic program_set(thc_set_t set);
    ahb_write(ADDR_A_R, {20'($urandom()), set.a_r});
    ahb_write(ADDR_A_S, {20'($urandom()), set.a_s});
    ahb_write(ADDR_C, {20'($urandom()), set.c});
    ahb_write(ADDR_K_R, {20'($urandom()), set.k_r});
    ahb_write(ADDR_K_S, {20'($urandom()), set.k_s});
    ahb_write(ADDR_G, {20'($urandom()), set.g});
    ahb_write(ADDR_STEP, {16'($urandom()), set.step});
    ahb_write(ADDR_SHIFT, {27'($urandom()), set.shift});
  endtask

  task automatic commit();
    logic [31:0] status;
    ahb_write(ADDR_COMMIT, 32'h1);
    ahb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("COMMIT_BUSY low in the cycle after COMMIT (STATUS 0x%08h)", status));
    end
  endtask

  task automatic wait_captured(int limit = 300);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0] && polls < limit) begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end
    if (status[0]) begin
      fail($sformatf("COMMIT_BUSY still high after %0d polls", polls));
    end
  endtask

  // Commits sixteen cycles into a step, so the set arrives well before the next
  // step start and the histories do not fork.
  task automatic apply_set(thc_set_t set, int offset = 16);
    program_set(set);
    ahb_drain();
    wait_cycle(next_start() + offset);
    commit();
    wait_captured();
  endtask

  // An rst_n edge on a clk edge would race the monitor against the DUT's
  // asynchronous reset, so it is moved 100 ps away.
  task automatic clear_of_clk();
    real phase;
    phase = $realtime - (clk_period / 2.0) * $floor($realtime / (clk_period / 2.0));
    if (phase < 0.05 || phase > clk_period / 2.0 - 0.05) begin
      #0.1;
    end
  endtask

  task automatic compute_reset(int length);
    clear_of_clk();
    rst_n = 1'b0;
    #(clk_period * length);
    rst_n = 1'b1;
    rst_release_time = $realtime;
  endtask

  // hresetn is asserted just after an hclk edge and released just after another,
  // as AHB requires.
  task automatic fabric_reset(int length, bit access_after = 0);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    fabric_reset_model();
    if (access_after) begin
      ahb_read_queued(ADDR_A_R);
      ahb_write(ADDR_SHIFT, 32'd9);
      ahb_read_queued(ADDR_SHIFT);
    end
    repeat (length) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hreset_release_time = $realtime;
  endtask

  // The clocks run a few cycles with both resets high before they fall. The reset
  // synchronizer then holds ones, and its output falls as an edge that reaches every
  // flop, clock gates closed or not, whatever the random start state.
  task automatic start_run(thc_set_t set);
    logic [31:0] status;
    wait_cycles(6);
    #($urandom_range(100) * 0.01);
    clear_of_clk();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fabric_reset_model();
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hreset_release_time = $realtime;
    ahb_read(ADDR_STATUS, status);
    if (status[31:1] !== 31'h0) begin
      fail($sformatf("STATUS 0x%08h after both resets, expected at most COMMIT_BUSY", status));
    end
    program_set(set);
    commit();
    ahb_read(ADDR_STATUS, status);
    if (status[31:1] !== 31'h0) begin
      fail($sformatf("STATUS 0x%08h while rst_n is low, expected only COMMIT_BUSY", status));
    end
    ahb_drain();
    #($urandom_range(1000) * 0.01);
    clear_of_clk();
    rst_n = 1'b1;
    rst_release_time = $realtime;
    wait_running();
    wait_captured();
  endtask

  function automatic bit status_settled();
    return running && hresetn && (cycle - t0_cycle > STATUS_AGE) &&
           ($realtime - hreset_release_time > STATUS_AGE * clk_period + 4 * HCLK_PERIOD);
  endfunction

  task automatic check_status();
    logic [31:0] status;
    bit matched;
    bit cold;
    bit agree;
    ahb_read(ADDR_STATUS, status);
    if (status[15:3] !== 13'h0) begin
      fail($sformatf("STATUS 0x%08h has bits set outside its fields", status));
    end
    if (!status_settled()) begin
      return;
    end
    if (status[1] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h: RUNNING low while steps run", status));
    end
    matched = 0;
    foreach (tracks[n]) begin
      if (status[31:16] == 16'(tracks[n].step_count)) begin
        matched = 1;
      end
      if (cycle - tracks[n].last_start < STATUS_AGE && status[31:16] == 16'(tracks[n].step_count - 1)) begin
        matched = 1;
      end
    end
    if (!matched) begin
      fail($sformatf("STATUS STEP_COUNT %0d, expected %0d", status[31:16], tracks[0].step_count));
    end
    agree = 1;
    cold = tracks[0].cold_history[0];
    foreach (tracks[n]) begin
      foreach (tracks[n].cold_history[m]) begin
        if (tracks[n].cold_history[m] != cold) begin
          agree = 0;
        end
      end
    end
    if (agree && status[2] !== cold) begin
      fail($sformatf("STATUS 0x%08h: GRID_COLD should be %0d", status, cold));
    end
  endtask

  task automatic check_sweep(output int value);
    logic [31:0] data;
    bit must_run;
    bit never_run;
    ahb_read(ADDR_SWEEP, data);
    value = int'(data[8:0]);
    if (data[31:9] !== 23'h0) begin
      fail($sformatf("SWEEP 0x%08h has bits set outside its field", data));
    end
    if (value > SWEEP_LIMIT) begin
      fail($sformatf("SWEEP %0d cycles is over %0d", value, SWEEP_LIMIT));
    end
    must_run = running && tracks.size() > 0;
    foreach (tracks[n]) begin
      if (tracks[n].first_energy_start < 0 || cycle - tracks[n].first_energy_start < 400) begin
        must_run = 0;
      end
    end
    if (must_run && value < 256) begin
      fail($sformatf("SWEEP %0d cycles, but a sweep of 256 nodes has run", value));
    end
    never_run = status_settled();
    foreach (tracks[n]) begin
      if (tracks[n].first_energy_start >= 0 || !tracks[n].cold_history[0]) begin
        never_run = 0;
      end
    end
    if (never_run && value != 0) begin
      fail($sformatf("SWEEP %0d cycles, but every sweep since the compute reset had nothing to do", value));
    end
  endtask

  task automatic print_window(string edge_name);
    $display("FIGURE window_%s_ns %0.1f", edge_name, $realtime);
  endtask

  task automatic finish_run();
    int sweep;
    source_off();
    directed.delete();
    wait_cycles(40);
    foreach (tracks[n]) begin
      if (tracks[n].expected.size() != 0) begin
        fail($sformatf("%0d accepted shots never left", tracks[n].expected.size()));
        break;
      end
    end
    ahb_drain();
    check_sweep(sweep);
    $display("info: %0d shots accepted, %0d checked, %0d moved by the correction; %0d in the first and %0d in the last cycle of a step",
             shots_accepted, shots_checked, shots_moved, first_cycle_shots, last_cycle_shots);
    $display("info: %0d commits, %0d compute resets, %0d AHB transfers, %0d wait states, at most %0d step histories",
             commits, compute_resets, ahb_transfers, ahb_wait_states, tracks_peak);
    $display("info: shots in the last eight cycles of a step, by cycles to its end: %0d %0d %0d %0d %0d %0d %0d %0d",
             last8_hits[1], last8_hits[2], last8_hits[3], last8_hits[4], last8_hits[5], last8_hits[6], last8_hits[7], last8_hits[8]);
    $display("FIGURE sweep_cycles %0d", sweep);
    if (shots_checked > 0) begin
      $display("FIGURE shot_latency_cycles %0d", latency_worst);
    end
    if (interval_count > 1) begin
      $display("FIGURE shot_interval_cycles %0.3f", real'(interval_last - interval_first) / real'(interval_count - 1));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  // Full load, a shot offered in every cycle with hot spots on the band edges
  task automatic run_workload();
    thc_set_t first_set;
    thc_set_t second_set;
    first_set = power_run_set();
    // At the operating point the set is committed again, so that the commit runs as it does
    // in the high-diffusion workload.
    if (power_set == "operating") begin
      second_set = first_set;
    end else begin
      second_set = make_set(700, 900, 1200, 60, 40, 3000, 320, 16);
    end
    hot_spots_on_band_edges();
    source.hot_percent = 50;
    source.edge_percent = 5;
    source.w_lo = 64;
    source.w_hi = 1500;
    source.h_lo = 64;
    source.h_hi = 1500;
    source.d_lo = 16;
    source.d_hi = 255;
    start_run(first_set);
    source_full(1);
    measure_interval = 1;
    print_window("start");
    wait_steps(12);
    ahb_write(ADDR_A_R, $urandom());
    ahb_write(ADDR_G, $urandom());
    ahb_write(ADDR_STEP, 32'd999);
    wait_steps(8);
    check_status();
    apply_set(second_set);
    wait_steps(26);
    check_status();
    measure_interval = 0;
    print_window("end");
  endtask

  // Beam blanked and grid cold
  task automatic run_idle();
    int sweep;
    start_run(power_run_set());
    print_window("start");
    repeat (6) begin
      wait_steps(6);
      check_status();
    end
    print_window("end");
    check_sweep(sweep);
    source.hot_percent = 0;
    source.edge_percent = 0;
    source_full(0);
    wait_cycles(200);
  endtask

  // Half the shot rate, confined to a quarter of the window
  task automatic run_partial();
    int history [$];
    int window [$];
    hot_row = '{3, 8, 12};
    hot_column = '{4, 9, 14};
    source.hot_percent = 30;
    source.x_hi = 524287;
    source.y_hi = 524287;
    source.w_lo = 64;
    source.w_hi = 1500;
    source.h_lo = 64;
    source.h_hi = 1500;
    source.d_lo = 16;
    source.d_hi = 255;
    start_run(power_run_set());
    source.rate = 100;
    source.fresh = 1;
    source.gap_min = 2;
    source.gap_max = 2;

    // Residues below the rounding edge of the weak decay spread for about a hundred
    // steps, so the window opens only once the count of nonzero nodes holds still.
    history.delete();
    while (!settled(history, SETTLE_SPAN) && history.size() < settle_limit) begin
      wait_steps(1);
      history.push_back(trace_nonzero());
    end
    if (!settled(history, SETTLE_SPAN)) begin
      fail($sformatf("bench: the nonzero node count of the partial load did not settle within %0d steps", settle_limit));
      return;
    end
    $display("FIGURE partial_settled_step %0d", tracks[0].step_count - 1);
    print_window("start");

    // The window itself must hold the count as still as the settling span did
    window.delete();
    repeat (partial_window) begin
      wait_steps(1);
      window.push_back(trace_nonzero());
    end
    if (!settled(window, partial_window)) begin
      fail($sformatf("bench: the nonzero node count moved from %0d to %0d in the partial window", window[0], window[partial_window - 1]));
    end
    check_status();
    print_window("end");
    $display("FIGURE partial_nonzero_nodes %0.1f", average(window));
    $display("FIGURE partial_steps %0d", tracks[0].step_count);
  endtask

  // Traffic as in the workload, then the beam blanked until the steady skip holds
  task automatic run_blanked();
    int waited;
    hot_spots_on_band_edges();
    source.hot_percent = 50;
    source.edge_percent = 5;
    source.w_lo = 64;
    source.w_hi = 1500;
    source.h_lo = 64;
    source.h_hi = 1500;
    source.d_lo = 16;
    source.d_hi = 255;
    start_run(power_run_set());
    source_full(1);
    wait_steps(TRAFFIC_STEPS);
    source_off();
    check_status();

    waited = 0;
    while (!tracks[0].steady() && waited < steady_limit) begin
      wait_steps(1);
      waited++;
      if (waited % 20 == 0) begin
        void'(trace_nonzero());
      end
    end
    if (!tracks[0].steady()) begin
      fail($sformatf("bench: the grid was not steady within %0d steps of blanking, so the steady skip never engaged", steady_limit));
      return;
    end
    $display("FIGURE blanked_steady_steps %0d", waited);

    // The first skipped step opens the window
    wait_steps(1);
    print_window("start");
    wait_steps(BLANKED_WINDOW);
    print_window("end");
    check_status();

    // Probes with no dose see the displacement kept over the skipped steps
    for (int n = 0; n < 40; n++) begin
      send_shot(make_shot(near_node(hot_column[n % 10], 16384), near_node(hot_row[n % 10], 16384), 100, 100, 0), cycle + 4 * n);
    end
    wait_steps(2);
    check_status();
  endtask

  // Traffic that begins only after some skipped step starts
  // Each case starts from a compute reset, after which the grid is cold and every step start
  // is skipped until energy arrives. A step case (stepN) offers its first shot in step N, so
  // the first sweep follows N + 1 skipped step starts. A resume case (resumeN) runs one sweep,
  // which ends at count 286, and resumes traffic after N skipped step starts.
  // The cases aim at a sweep counter that runs on at skipped step starts. The next sweep would
  // then keep a state read strobe from the last of them when that count is odd and within 7 to
  // 262, modulo 512. This is step 7, 9, 11 and so on, and a resume after an odd count from 233
  // to 487. The default runs steps 4 to 11 and both edges of the resume window.
  string late_case = "all";
  string late_cases [$];

  function automatic void late_case_list();
    late_cases.delete();
    if (late_case == "all") begin
      for (int idle = 4; idle <= 11; idle++) begin
        late_cases.push_back($sformatf("step%0d", idle));
      end
      late_cases.push_back("resume233");
      late_cases.push_back("resume487");
    end else begin
      late_cases.push_back(late_case);
    end
  endfunction

  // Steps that the cases take, for the watchdog
  function automatic int late_steps();
    int count;
    int total;
    total = 0;
    foreach (late_cases[n]) begin
      if ($sscanf(late_cases[n], "step%d", count) == 1) begin
        total += count + 12;
      end else if ($sscanf(late_cases[n], "resume%d", count) == 1) begin
        total += count + 15;
      end
    end
    return total;
  endfunction

  task automatic late_first_shot(int idle);
    wait_steps(idle);
    source_full(1);
    wait_steps(8);
    source_off();
    wait_steps(2);
    check_status();
  endtask

  // A shot with no dose in step 1 makes the sweep of step 2 run over a grid that stays cold,
  // so every later step start is skipped until the traffic.
  task automatic late_resume(int skipped);
    int sweep;
    wait_steps(1);
    send_shot(make_shot(16 * 32768, 16 * 32768, 100, 100, 0), cycle + 20);
    wait_steps(1);
    wait_steps(skipped);
    check_status();

    // The window edges hold only for a sweep that ends at count 286
    check_sweep(sweep);
    if (sweep != 286) begin
      fail($sformatf("SWEEP %0d after the sweep before the resume, the resume cases assume 286", sweep));
    end

    source_full(1);
    wait_steps(8);
    source_off();
    wait_steps(2);
    check_status();
    check_sweep(sweep);
  endtask

  task automatic run_late_start();
    int count;
    hot_spots_on_band_edges();
    source.hot_percent = 50;
    source.edge_percent = 5;
    source.w_lo = 64;
    source.w_hi = 1500;
    source.h_lo = 64;
    source.h_hi = 1500;
    source.d_lo = 16;
    source.d_hi = 255;
    start_run(make_set(900, 700, 600, 30, 20, 4095, 320, 17));
    foreach (late_cases[n]) begin
      if (n > 0) begin
        wait_cycles($urandom_range(200));
        compute_reset(8);
        wait_running();
      end
      $display("info: late_start case %s", late_cases[n]);
      if ($sscanf(late_cases[n], "step%d", count) == 1) begin
        late_first_shot(count);
      end else if ($sscanf(late_cases[n], "resume%d", count) == 1) begin
        late_resume(count);
      end else begin
        fail($sformatf("unknown late_start case %s", late_cases[n]));
      end
    end
    wait_steps(2);
  endtask

  function automatic int trace_nonzero();
    int count;
    count = tracks[0].nonzero_nodes();
    $display("info: nonzero_nodes step %0d count %0d", tracks[0].step_count - 1, count);
    return count;
  endfunction

  function automatic real average(int counts [$]);
    real sum;
    sum = 0.0;
    foreach (counts[n]) begin
      sum += real'(counts[n]);
    end
    return (counts.size() == 0) ? 0.0 : sum / real'(counts.size());
  endfunction

  // Settled: every count of the last span within SETTLE_TOLERANCE of their mean
  function automatic bit settled(int counts [$], int span);
    int last [$];
    real mean;
    if (counts.size() < span) begin
      return 0;
    end
    last = counts[counts.size() - span:counts.size() - 1];
    mean = average(last);
    foreach (last[n]) begin
      if (real'(last[n]) < mean * (1.0 - SETTLE_TOLERANCE) || real'(last[n]) > mean * (1.0 + SETTLE_TOLERANCE)) begin
        return 0;
      end
    end
    return mean > 0.0;
  endfunction

  // Shortest step, with sets swapped under full traffic
  task automatic run_step320();
    thc_set_t set;
    hot_spots_on_band_edges();
    source.hot_percent = 60;
    source.w_lo = 64;
    source.w_hi = 1500;
    source.h_lo = 64;
    source.h_hi = 1500;
    start_run(make_set(900, 700, 600, 30, 20, 4095, 320, 17));
    source_full(1);
    measure_interval = 1;
    for (int n = 0; n < 8; n++) begin
      wait_steps(3);
      set = make_set(600 + 50 * n, 700, 500 + 100 * n, 30, 20, 4095 - 100 * n, 320 + (n % 4), 16 + (n % 3));
      apply_set(set);
      check_status();
    end

    // A COMMIT a few hclk cycles before a step start, which leaves two histories
    // until the corrected shots tell them apart.
    program_set(make_set(900, 900, 900, 30, 30, 2500, 320, 16));
    ahb_drain();
    wait_cycle(next_start() - 14);
    commit();
    wait_captured();
    wait_steps(10);
    check_status();
    measure_interval = 0;
  endtask

  // Register map, sizes, unmapped addresses, wait states and commits
  task automatic run_ahb();
    thc_set_t base;
    thc_set_t set;
    logic [31:0] value;
    logic [7:0] addr;
    int step_values [8];
    base = make_set(600, 500, 800, 40, 30, 4095, 320, 15);
    hot_row = '{10, 20};
    hot_column = '{10, 21};
    source.hot_percent = 70;
    source.w_lo = 64;
    source.w_hi = 1000;
    source.h_lo = 64;
    source.h_hi = 1000;
    start_run(base);
    source.rate = 60;
    source.fresh = 0;

    // Read back with random data, back to back, among other slaves' wait states
    repeat (4) begin
      for (int n = 0; n < 8; n++) begin
        addr = 8'(n * 4) | 8'($urandom_range(3));
        ahb_write(addr, $urandom());
        if ($urandom_range(2) == 0) begin
          ahb_other($urandom_range(3));
        end
        if ($urandom_range(3) == 0) begin
          ahb_unselected(8'(4 * $urandom_range(8)), 2'($urandom_range(1)));
        end
        ahb_read_queued(addr);
      end
      ahb_other(2);
      for (int n = 0; n < 8; n++) begin
        ahb_read_queued(8'(n * 4));
      end
    end

    // STEP below its floor
    step_values = '{0, 1, 319, 320, 321, 65535, 32'h0001_0000, 32'hffff_0100};
    foreach (step_values[n]) begin
      ahb_write(ADDR_STEP, step_values[n]);
      ahb_read_queued(ADDR_STEP);
    end

    // Sizes other than a word, and addresses outside the map
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_write(8'(4 * $urandom_range(8)), $urandom(), 3'(size));
      ahb_read_queued(8'(4 * $urandom_range(10)), 3'(size));
      ahb_write(ADDR_COMMIT, 32'h1, 3'(size));
    end
    for (int word = 11; word < 64; word++) begin
      ahb_write(8'(word * 4), $urandom());
      if (word % 4 == 0) begin
        ahb_other($urandom_range(3));
      end
      ahb_read_queued(8'(word * 4));
    end
    ahb_write(ADDR_STATUS, $urandom());
    ahb_write(ADDR_SWEEP, $urandom());
    ahb_write(ADDR_COMMIT, 32'hffff_fffe);
    ahb_read_queued(ADDR_COMMIT);
    for (int n = 0; n < 8; n++) begin
      ahb_read_queued(8'(n * 4));
    end
    ahb_drain();
    wait_steps(3);
    check_status();

    // A committed set against later writes without COMMIT
    set = make_set(500, 600, 1000, 50, 40, 3500, 400, 14);
    apply_set(set);
    program_set(make_set(0, 0, 0, 4095, 4095, 0, 1000, 0));
    wait_steps(5);
    check_status();

    // Two COMMITs back to back, the second while the first set is crossing
    program_set(make_set(700, 500, 900, 30, 30, 4095, 352, 15));
    ahb_drain();
    wait_cycle(next_start() + 20);
    ahb_write(ADDR_COMMIT, 32'h1);
    ahb_write(ADDR_COMMIT, 32'h1);
    ahb_write(ADDR_A_R, 32'd100);
    ahb_write(ADDR_STEP, 32'd2000);
    wait_captured();
    wait_steps(4);
    check_status();

    // COMMIT, new values, COMMIT again while the first is in flight
    program_set(make_set(800, 800, 700, 20, 20, 4095, 336, 16));
    ahb_drain();
    wait_cycle(next_start() + 20);
    ahb_write(ADDR_COMMIT, 32'h1);
    ahb_write(ADDR_G, 32'd2000);
    ahb_other(3);
    ahb_write(ADDR_STEP, 32'd368);
    ahb_write(ADDR_COMMIT, 32'h3);
    ahb_write(ADDR_STEP, 32'd5000);
    wait_captured();
    wait_steps(4);
    check_status();

    // Neither a COMMIT of 0 nor one of another size sends anything
    program_set(make_set(0, 0, 0, 0, 0, 0, 3000, 0));
    ahb_write(ADDR_COMMIT, 32'h0);
    ahb_write(ADDR_COMMIT, 32'h1, 3'd1);
    ahb_write(ADDR_COMMIT, 32'h1, 3'd0);
    ahb_drain();
    ahb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("COMMIT_BUSY high although nothing was committed");
    end
    wait_steps(4);
    check_status();

    // Back-to-back writes, reads and COMMITs at random during traffic. STEP is left
    // alone to keep the run short.
    apply_set(base);
    repeat (60) begin
      addr = 8'(4 * $urandom_range(10));
      if (addr == ADDR_STEP || $urandom_range(1)) begin
        ahb_read_queued(addr);
      end else if (addr == ADDR_COMMIT) begin
        ahb_write(addr, 32'h1);
      end else begin
        ahb_write(addr, $urandom());
      end
      if ($urandom_range(5) == 0) begin
        ahb_other($urandom_range(2));
      end
    end
    ahb_drain();
    wait_captured();
    wait_steps(4);
    check_status();
  endtask

  // Window edges, saturation and coefficients near one
  task automatic run_edges();
    thc_set_t set;
    hot_row = '{0, 0, 31, 31, 15};
    hot_column = '{0, 31, 0, 31, 16};
    source.hot_percent = 30;
    source.edge_percent = 50;
    source.w_lo = 0;
    source.w_hi = 4095;
    source.h_lo = 0;
    source.h_hi = 4095;
    source.d_lo = 0;
    source.d_hi = 255;
    extreme_fields = 1;
    start_run(make_set(1000, 1000, 4095, 0, 0, 4095, 320, 2));
    source_full(1);
    measure_interval = 1;
    foreach (hot_row[n]) begin
      send_shot(make_shot(hot_column[n] * 32768, hot_row[n] * 32768, 4095, 4095, 255), cycle);
      send_shot(make_shot(1048575, 1048575, 4095, 4095, 255), cycle);
      send_shot(make_shot(0, 0, 4095, 4095, 255), cycle);
    end
    wait_steps(8);
    set = make_set(4095, 4095, 4095, 0, 0, 4095, 320, 0);
    apply_set(set);
    wait_steps(6);
    set = make_set(4095, 4095, 4095, 4095, 4095, 4095, 320, 31);
    apply_set(set);
    wait_steps(5);

    // fx = fy = 0 in the window's interior, node positions only
    set = make_set(300, 300, 4000, 1, 1, 4095, 320, 4);
    apply_set(set);
    source.edge_percent = 0;
    source.hot_percent = 0;
    source.x_lo = 0;
    source.x_hi = 31;
    source.y_lo = 0;
    source.y_hi = 31;
    for (int step = 0; step < 6; step++) begin
      for (int n = 0; n < 60; n++) begin
        send_shot(make_shot($urandom_range(31) * 32768, $urandom_range(31) * 32768, 4095, $urandom_range(4095), 255), cycle);
      end
      wait_steps(1);
    end
    source.edge_percent = 100;
    wait_steps(4);
    set = make_set(4095, 4095, 4095, 2048, 2048, 0, 320, 0);
    apply_set(set);
    wait_steps(4);
    check_status();
    measure_interval = 0;

    // Rounding edges of the displacement, for each bit of the gradient stuck
    // either way, rising and falling
    source_off();
    lattice('{896, 832, 800, 784, 776, 772, 770, 769, 513, 768, 772, 768, 784, 769, 832},
            '{769, 770, 772, 776, 784, 800, 832, 896, 768, 513, 769, 772, 784, 832, 768}, 4095);
    lattice('{-5505, 5505, -1025, 1025, -1281, 1281, -5377, 5377, -5441, 5441, -5409, 5409, -5393, 5393, -5385},
            '{-5377, 5377, -5378, 5378, -5379, 5379, -5381, 5381, -5385, 5385, -5393, 5393, -5409, 5409, -5441}, 4095);

    // With g = 3967 a gradient of -20353 gives a product one LSB above a rounding
    // edge, and -9780 one 52 LSBs above, so a partial product that comes out
    // short by any amount shows.
    lattice('{-9780, 9780, -9780, 9780, -9780, 9780, -9780, 9780, -9780, 9780, -9780, 9780, -9780, 9780, -9780},
            '{-20353, 20353, -20353, 20353, -20353, 20353, -20353, 20353, -20353, 20353, -20353, 20353, -20353, 20353, -20353}, 3967);
  endtask

  // A static substrate field S = A(i/2) + B(j/2) on the even rows and columns.
  // Half coupling with nothing else turns a deposit E into R = S = E/2 in two
  // sweeps, which then never change. Each gradient between even nodes sits just
  // past a rounding edge of dx and of the corrected coordinate, so a shot on the
  // node between them sees a wrong bit of the gradient or of its product.
  task automatic lattice(int row_step [15], int column_step [15], int gain);
    int row_base [16];
    int column_base [16];
    int low;
    int energy;
    row_base[0] = 0;
    column_base[0] = 0;
    for (int n = 1; n < 16; n++) begin
      row_base[n] = row_base[n - 1] + row_step[n - 1];
      column_base[n] = column_base[n - 1] + column_step[n - 1];
    end
    low = 0;
    foreach (row_base[n]) begin
      low = (row_base[n] < low) ? row_base[n] : low;
    end
    foreach (row_base[n]) begin
      row_base[n] -= low;
    end
    low = 0;
    foreach (column_base[n]) begin
      low = (column_base[n] < low) ? column_base[n] : low;
    end
    foreach (column_base[n]) begin
      column_base[n] -= low;
    end

    apply_set(make_set(0, 0, 0, 4095, 4095, 4095, 320, 0));
    wait_cold(10);
    apply_set(make_set(0, 0, 2048, 0, 0, gain, 1200, 0));
    wait_cycle(next_start() + 20);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        energy = 2 * (row_base[i] + column_base[j]);
        if (energy >= 4094) begin
          send_shot(make_shot(2 * j * 32768, 2 * i * 32768, 4094, energy / 4094, 1), cycle);
        end
        if (energy % 4094 != 0) begin
          send_shot(make_shot(2 * j * 32768, 2 * i * 32768, energy % 4094, 1, 1), cycle);
        end
      end
    end
    wait_steps(4);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        send_shot(make_shot((2 * j + 1) * 32768, 2 * i * 32768, 100, 100, 0), cycle);
        send_shot(make_shot(2 * j * 32768, (2 * i + 1) * 32768, 100, 100, 0), cycle);
      end
    end
    wait_steps(1);
    check_status();
  endtask

  // Gaps of one, two and three cycles, and back-to-back shots on one energy word
  task automatic run_gaps();
    int row;
    int column;
    start_run(make_set(400, 300, 3000, 300, 200, 4095, 320, 12));
    row = 3;
    column = 10;
    hot_row = '{row, row + 8, row + 16, row + 24, row, row + 1};
    hot_column = '{column, column, column, column, column + 1, column};
    source.hot_percent = 85;
    source.w_lo = 16;
    source.w_hi = 256;
    source.h_lo = 16;
    source.h_hi = 256;
    source.d_lo = 1;
    source.d_hi = 255;
    source.rate = 100;
    source.fresh = 1;
    for (int gap = 0; gap < 4; gap++) begin
      source.gap_min = gap;
      source.gap_max = gap;
      wait_steps(5);
    end
    source.gap_min = 0;
    source.gap_max = 3;
    wait_steps(5);

    // One word, every band, each shot one cycle after the last was taken
    source.rate = 0;
    wait_cycle(next_start() + 40);
    for (int n = 0; n < 48; n++) begin
      send_shot(make_shot(column * 32768 + $urandom_range(8000), (row + 8 * (n % 4)) * 32768 + $urandom_range(8000), $urandom_range(256, 16), 255, 255), cycle);
    end
    for (int n = 0; n < 24; n++) begin
      send_shot(make_shot(column * 32768, row * 32768, 256, 256, 255), cycle);
    end
    wait_steps(5);
    source.rate = 100;
    source.hot_percent = 30;
    source.gap_min = 0;
    source.gap_max = 3;
    wait_steps(3);
    check_status();
  endtask

  // After a cold stretch, one shot in each of the last eight cycles of a step. The
  // step is odd, so when the target cycle misses the ready phase the same offset in
  // the following step meets it.
  task automatic run_cold();
    thc_set_t set;
    longint target;
    int node_row;
    int node_column;
    int offset;
    int hits [9];
    int attempts;
    set = make_set(0, 0, 128, 3968, 3968, 4095, 321, 4);
    start_run(set);
    hits = '{default: 0};
    offset = 8;
    attempts = 0;
    while (offset >= 1 && attempts < 12) begin
      wait_cold(20);
      wait_steps(1);
      node_row = $urandom_range(30, 1);
      node_column = $urandom_range(30, 1);
      target = next_start() - offset;
      if ((target - last_ready_cycle) % 2 != 0) begin
        target += longint'(set.step);
      end
      send_shot(make_shot(node_column * 32768, node_row * 32768, 4095, 4095, 255), target);
      wait_cycle(target + 2);
      if (last_accept_to_end >= 1 && last_accept_to_end <= 8) begin
        hits[last_accept_to_end]++;
      end
      wait_cycle(next_start() + 300);

      // Probes with no dose, around the node, in the steps where it shows
      for (int step = 0; step < 4; step++) begin
        for (int n = 0; n < 12; n++) begin
          send_shot(make_shot(near_node(node_column + int'($urandom_range(2)) - 1, 12000),
                              near_node(node_row + int'($urandom_range(2)) - 1, 12000), 4095, 4095, 0), cycle + 20 * n);
        end
        wait_steps(1);
      end
      check_status();
      attempts++;
      while (offset >= 1 && hits[offset] != 0) begin
        offset--;
      end
    end
    $display("info: first shots after a cold stretch, by cycles to the step end: %0d %0d %0d %0d %0d %0d %0d %0d",
             hits[1], hits[2], hits[3], hits[4], hits[5], hits[6], hits[7], hits[8]);
    if (offset >= 1) begin
      fail("bench: no first shot was taken in one of the last eight cycles of a step");
    end
    lone_deposits();
  endtask

  // Lone deposits on one node, with steps in which no shot at all is taken. A shot two steps
  // after another, with an empty step between, goes to the bank that the earlier one filled.
  // That bank was cleared at its step start while the earlier shot is still the last deposit
  // the unit made, so the word must read as empty. The pattern does this in both banks.
  task automatic lone_deposits();
    bit pattern [8];
    int row;
    int column;
    pattern = '{1, 0, 1, 1, 0, 1, 0, 0};
    row = 12;
    column = 17;
    source_off();
    apply_set(make_set(0, 0, 0, 4095, 4095, 4095, STEP_MIN, 0));
    wait_cold(10);
    apply_set(make_set(0, 0, 2048, 0, 0, 4095, STEP_MIN, 0));
    wait_steps(1);
    foreach (pattern[n]) begin
      wait_cycle(tracks[0].last_start + 20);
      if (pattern[n]) begin
        send_shot(make_shot(column * 32768, row * 32768, 100, 80, 1), cycle);
      end
      wait_steps(1);
    end

    // Probes with no dose around the node
    for (int n = 0; n < 24; n++) begin
      send_shot(make_shot(near_node(column + int'($urandom_range(2)) - 1, 12000),
                          near_node(row + int'($urandom_range(2)) - 1, 12000), 100, 100, 0), cycle + 24 * n);
    end
    wait_steps(3);
    check_status();
  endtask

  // Cool the grid to zero with high decay, then deposit again over the old hot spot
  task automatic run_decay();
    thc_set_t heat;
    heat = make_set(600, 600, 2048, 20, 20, 4095, 320, 10);
    hot_row = '{12, 13};
    hot_column = '{17, 17};
    source.hot_percent = 100;
    source.w_lo = 200;
    source.w_hi = 1200;
    source.h_lo = 200;
    source.h_hi = 1200;
    source.d_lo = 50;
    source.d_hi = 255;
    start_run(heat);
    source_full(1);
    wait_steps(6);
    source_off();
    apply_set(make_set(0, 0, 0, 4095, 4095, 4095, 320, 10));
    wait_cold(30);
    if (!tracks[0].model.cold()) begin
      fail("bench: the decay set did not cool the grid");
    end
    wait_steps(3);
    check_status();

    // Probes over the old hot spot must see no displacement
    source.rate = 30;
    source.d_lo = 0;
    source.d_hi = 0;
    wait_steps(3);
    apply_set(heat);
    source.d_lo = 50;
    source.d_hi = 255;
    source_full(1);
    wait_steps(7);
    check_status();

    source_off();
    update_edges();
  endtask

  // Rounding edges of S'
  //
  // Each unit is a west node W, a cold probe node P and an east node E on one row, with an
  // optional helper node north of E. The sum of E sits next to the rounding edge of S', and
  // the S' of W leaves the gradient at P one LSB short of a step in the correction of a shot
  // placed exactly on P. An error of S' at E in the unit's direction then moves that shot.
  typedef struct {
    int west;
    int east;
    int helper;
    int direction;
  } edge_unit_t;

  // Correction of a shot that sits exactly on a node with this gradient
  function automatic longint node_offset(int gain, int gradient);
    return rnd(longint'(displacement(12'(gain), longint'(gradient), 0)), 2);
  endfunction

  // W keeps its own sum at least 1024 away from the rounding edge, so the same error there
  // cannot cancel the step at E.
  function automatic bit west_partner(thc_set_t set, int gain, int east_new, int direction, output int west);
    int west_new;
    int scale;
    int fraction;
    int guess;
    scale = 4096 - int'(set.k_s) - 4 * int'(set.a_s);
    for (int gradient = 1; gradient <= east_new; gradient++) begin
      if (node_offset(gain, gradient) == node_offset(gain, gradient + direction)) begin
        continue;
      end
      west_new = east_new - gradient;
      if (west_new == 0) begin
        west = 0;
        return 1;
      end
      guess = west_new * 4096 / scale;
      for (int value = guess - 2; value <= guess + 2; value++) begin
        fraction = (scale * value + 2048) % 4096;
        if (value > 0 && value < 32768 && fraction >= 1024 && fraction < 3072
            && update_s(set, value, value, 0) == 16'(west_new)) begin
          west = value;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Decay alone: the product k_S S of E is exactly on the half, or one set bit above it,
  // for each bit from 0 to 10.
  function automatic bit decay_unit(thc_set_t set, int gain, int index, output edge_unit_t unit);
    int target;
    target = (index == 0) ? 2048 : 2048 + (1 << (index - 1));
    unit.helper = 0;
    unit.direction = (index == 0) ? -1 : 1;
    for (int value = 1; value < 32768; value++) begin
      if ((int'(set.k_s) * value) % 4096 == target) begin
        unit.east = value;
        if (west_partner(set, gain, int'(update_s(set, value, value, 0)), unit.direction, unit.west)) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Diffusion alone, with an odd a_S: the helper puts the sum of E within slack of the
  // rounding edge, on either side. The slack varies the low bits of the Laplacian, which an
  // exact edge would fix.
  function automatic bit diffusion_unit(thc_set_t set, int gain, bit above, int slack, output edge_unit_t unit);
    int scale;
    int inverse;
    int residue;
    int east_new;
    scale = 4096 - 4 * int'(set.a_s);
    inverse = 0;
    for (int n = 1; n < 4096; n += 2) begin
      if ((int'(set.a_s) * n) % 4096 == 1) begin
        inverse = n;
      end
    end
    unit.direction = above ? 1 : -1;
    repeat (200) begin
      unit.east = $urandom_range(20000, 2000);
      residue = ((above ? 2047 - slack : 2048 + slack) - (scale * unit.east) % 4096 + 4096) % 4096;
      unit.helper = (residue * inverse) % 4096 + 4096 * $urandom_range(5);
      east_new = int'(update_s(set, unit.east, unit.east, unit.helper));
      if (inverse != 0 && west_partner(set, gain, east_new, unit.direction, unit.west)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Settles R = S = value on every node by half coupling from a cold grid, runs one sweep
  // with the set under test, freezes the grid with the readout gain, and sends a shot to
  // every probe node. Units sit on rows 2 and 5 of each band, helpers on rows 1 and 4, and
  // a lone hot node on row 7 with probes on both sides.
  task automatic edge_sweep(thc_set_t sweep, int gain, edge_unit_t units [$], int spacing, int hot,
                            ref int probe_row [$], ref int probe_column [$]);
    int row;
    int column;
    int energy;
    int node_row [$];
    int node_column [$];
    int node_value [$];

    probe_row.delete();
    probe_column.delete();
    for (int t = 0; t < 4; t++) begin
      foreach (units[n]) begin
        row = 8 * t + ((n < 32 / spacing) ? 2 : 5);
        column = spacing * (n % (32 / spacing));
        node_row.push_back(row);
        node_column.push_back(column);
        node_value.push_back(units[n].west);
        node_row.push_back(row);
        node_column.push_back(column + 2);
        node_value.push_back(units[n].east);
        node_row.push_back(row - 1);
        node_column.push_back(column + 2);
        node_value.push_back(units[n].helper);
        probe_row.push_back(row);
        probe_column.push_back(column + 1);
      end
      node_row.push_back(8 * t + 7);
      node_column.push_back(16);
      node_value.push_back(hot);
      probe_row.push_back(8 * t + 7);
      probe_column.push_back(15);
      probe_row.push_back(8 * t + 7);
      probe_column.push_back(17);
    end

    apply_set(make_set(0, 0, 0, 4095, 4095, 4095, STEP_MIN, 0));
    wait_cold(10);
    apply_set(make_set(0, 0, 2048, 0, 0, gain, 640, 0));
    wait_cycle(next_start() + 20);
    foreach (node_value[n]) begin
      energy = 2 * node_value[n];
      if (energy >= 4094) begin
        send_shot(make_shot(node_column[n] * 32768, node_row[n] * 32768, 4094, energy / 4094, 1), cycle);
      end
      if (energy % 4094 != 0) begin
        send_shot(make_shot(node_column[n] * 32768, node_row[n] * 32768, energy % 4094, 1, 1), cycle);
      end
    end
    wait_steps(4);
    foreach (node_value[n]) begin
      if (tracks[0].model.s[node_row[n]][node_column[n]] != 16'(node_value[n])) begin
        fail($sformatf("bench: node (%0d, %0d) did not settle at %0d", node_row[n], node_column[n], node_value[n]));
      end
    end

    // The sweep under test, then a set that keeps the grid as it is
    apply_set(sweep);
    apply_set(make_set(0, 0, 0, 0, 0, gain, STEP_MIN, 0));
    wait_steps(2);
    foreach (probe_row[n]) begin
      send_shot(make_shot(probe_column[n] * 32768, probe_row[n] * 32768, 100, 100, 0), cycle);
    end
    wait_steps(2);
  endtask

  task automatic update_edges();
    thc_set_t decay;
    thc_set_t diffusion;
    edge_unit_t unit;
    edge_unit_t units [$];
    int probe_row [$];
    int probe_column [$];

    decay = make_set(0, 0, 0, 0, 2485, 0, STEP_MIN, 0);
    for (int n = 0; n < 12; n++) begin
      if (!decay_unit(decay, 4095, n, unit)) begin
        fail($sformatf("bench: no decay unit for case %0d", n));
      end
      units.push_back(unit);
    end
    edge_sweep(decay, 4095, units, 3, 30000, probe_row, probe_column);

    // Sweeps that change S alone are not steady
    apply_set(make_set(0, 0, 0, 0, 512, 4095, STEP_MIN, 0));
    wait_steps(5);
    foreach (probe_row[n]) begin
      send_shot(make_shot(probe_column[n] * 32768, probe_row[n] * 32768, 100, 100, 0), cycle);
    end
    wait_steps(2);
    check_status();

    diffusion = make_set(0, 693, 0, 0, 0, 0, STEP_MIN, 0);
    units.delete();
    for (int n = 0; n < 16; n++) begin
      if (!diffusion_unit(diffusion, 4095, n % 2 == 1, $urandom_range((1 << (n / 2)) - 1), unit)) begin
        fail($sformatf("bench: no diffusion unit for case %0d", n));
      end
      units.push_back(unit);
    end
    edge_sweep(diffusion, 4095, units, 4, 30000, probe_row, probe_column);
    check_status();
  endtask

  // Residues that never decay, and a set that freezes a warm grid
  task automatic run_residue();
    thc_set_t residue;
    residue = make_set(32, 32, 32, 8, 8, 4095, 320, 16);
    start_run(residue);
    wait_cycle(next_start() + 10);
    for (int n = 0; n < 24; n++) begin
      send_shot(make_shot((n % 8) * 4 * 32768 + 32768, (n / 8) * 10 * 32768 + 32768, 64, 64, $urandom_range(255, 200)), cycle);
    end
    wait_steps(4);
    for (int n = 0; n < 30 && tracks[0].model.changed; n++) begin
      wait_steps(1);
    end
    wait_steps(4);
    if (tracks[0].model.cold() || tracks[0].model.changed) begin
      fail("bench: the residue grid is not steady");
    end
    check_status();
    hot_row = '{4, 5, 20};
    hot_column = '{9, 9, 25};
    source.hot_percent = 100;
    source.w_lo = 64;
    source.w_hi = 128;
    source.h_lo = 64;
    source.h_hi = 128;
    source.d_lo = 100;
    source.d_hi = 255;
    source.rate = 20;
    wait_steps(6);
    source.rate = 0;
    wait_steps(12);

    // A warm grid frozen by a set with no diffusion, coupling or decay. Its sweeps
    // change nothing, although the substrate moved in the sweep before.
    apply_set(make_set(300, 300, 2048, 10, 10, 4095, 320, 12));
    source.w_lo = 500;
    source.w_hi = 1500;
    source.h_lo = 500;
    source.h_hi = 1500;
    source_full(1);
    wait_steps(4);
    source_off();
    wait_steps(1);
    apply_set(make_set(0, 0, 0, 0, 0, 4095, 320, 12));
    wait_steps(3);
    source.rate = 40;
    source.d_lo = 0;
    source.d_hi = 0;
    wait_steps(4);
    check_status();

    // Half coupling with nothing else settles R = S in one sweep, so the next sweep
    // changes nothing although the substrate moved in the one before.
    source_off();
    apply_set(make_set(0, 0, 0, 4095, 4095, 4095, 320, 12));
    wait_cold(10);
    apply_set(make_set(0, 0, 2048, 0, 0, 4095, 320, 0));
    wait_steps(1);
    wait_cycle(next_start() + 30);
    for (int n = 0; n < 4; n++) begin
      send_shot(make_shot(9 * 32768 + 8 * n, (5 + 10 * n) * 32768, 4095, 4095, 255), cycle);
    end
    wait_steps(4);
    wait_cycle(next_start() + 30);
    for (int n = 0; n < 40; n++) begin
      send_shot(make_shot(near_node(9 + int'($urandom_range(2)) - 1, 12000), near_node(5 + 10 * int'($urandom_range(3)), 20000),
                          100, 100, 0), cycle + 5 * n);
    end
    wait_steps(3);
    check_status();
  endtask

  // Each reset alone and both together, in mid-traffic, at minimum length
  task automatic run_resets();
    thc_set_t programmed;
    int phases [8];
    programmed = make_set(200, 200, 2048, 10, 10, 4095, 320, 12);
    hot_row = '{10, 21};
    hot_column = '{10, 20};
    source.hot_percent = 80;
    source.w_lo = 200;
    source.w_hi = 800;
    source.h_lo = 200;
    source.h_hi = 800;
    phases = '{3, 40, 97, 150, 211, 262, 281, 297};
    start_run(programmed);
    source_full(1);
    wait_steps(6);

    // rst_n alone, two register writes while it is low, an access as it ends
    wait_cycles($urandom_range(200));
    #($urandom_range(999) * 0.007);
    clear_of_clk();
    rst_n = 1'b0;
    ahb_write(ADDR_A_R, 32'd77);
    ahb_write(ADDR_A_R, {20'd0, programmed.a_r});
    #(clk_period * 4);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    ahb_read_queued(ADDR_SHIFT);
    ahb_write(ADDR_K_S, {20'd0, programmed.k_s});
    wait_running();
    ahb_drain();
    wait_steps(7);
    check_status();

    // rst_n alone at points spread over the sweep, each followed by enough steps
    // for a wrong sweep to show in the corrections
    foreach (phases[n]) begin
      wait_cycle(next_start() + phases[n]);
      #($urandom_range(999) * 0.007);
      compute_reset(4 + n % 3);
      wait_running();
      wait_steps(5);
    end
    check_status();

    // rst_n in each cycle from 282 to 286 after a step start, around the last displacement
    // write of the sweep (SWEEP reads 286). Nothing of that write may outlive the reset: the
    // sweeps after it must run their full length, and a shot taken in the first cycle of a
    // step must still read the buffer just made active.
    for (int phase = 282; phase <= 286; phase++) begin
      wait_cycle(next_start() + phase);
      compute_reset(4);
      wait_running();
      wait_steps(5);
    end
    check_status();

    // hresetn alone, an AHB transfer and a shot in the first cycle after it
    fabric_reset(2, 1);
    send_shot(make_shot(10 * 32768, 10 * 32768 + 5000, 100, 100, 100), cycle + 1);
    wait_captured();
    for (int n = 0; n < 11; n++) begin
      ahb_read_queued(8'(4 * n));
    end
    wait_steps(5);
    check_status();
    apply_set(programmed);
    wait_steps(4);

    // Both together
    fork
      fabric_reset(2);
      begin
        @(posedge hclk);
        #1;
        compute_reset(4);
      end
    join
    ahb_read_queued(ADDR_G);
    wait_running();
    wait_captured();
    wait_steps(3);
    check_status();
    apply_set(programmed);
    wait_steps(6);
    check_status();

    // rst_n with its synchronizer bypassed, released just after a clock edge
    @(posedge clk);
    #(clk_period * 0.3);
    test_mode = 1'b1;
    compute_reset(4);
    wait_running();
    test_mode = 1'b0;
    wait_steps(5);
    check_status();

    // rst_n twice around a COMMIT, at both parities of the request toggle
    reset_pair(0);
    reset_pair(1);
  endtask

  // rst_n twice around a COMMIT (specification, Resets, "rst_n alone", and Configuration
  // crossing)
  // Set A (STEP 400, the other fields at their reset values) is committed, captured and active,
  // the crossing is idle, and set B (STEP 320) is written without a COMMIT. rst_n falls in the
  // middle of a step, and about two hclk cycles later the fabric end answers need by loading A
  // flagged as an answer. COMMIT is written 20 clk cycles after the fall, which makes B the
  // committed set. rst_n rises 8 clk cycles later, falls again 2 clk cycles after that, and
  // rises after 6 more. A was loaded before the reset, so step 0 after the second release must
  // run B.
  // hresetn clears the request toggle, and its reset values are the one load since. Each
  // COMMIT that is waited out adds one more, so A's COMMIT leaves the toggle at 0, and with
  // odd set a second COMMIT of A leaves it at 1.
  // Step 0's set is told by its length. STEP_COUNT reads 1 from step 0's start and 2 from step
  // 1's, which comes PAIR_STEP_B cycles after step 0's start with B and PAIR_STEP_A with A. A
  // STATUS word is some cycles old when read, and reads follow each other every two hclk
  // cycles, so a count is first read some 16 to 22 cycles after it changes. A count of 2 first
  // read before the midpoint of the two lengths therefore means B.
  localparam int PAIR_STEP_A = 400;
  localparam int PAIR_STEP_B = 320;
  localparam int PAIR_COMMIT_CYCLES = 20;
  localparam int PAIR_RISE_CYCLES = 8;
  localparam int PAIR_HIGH_CYCLES = 2;
  localparam int PAIR_LOW_CYCLES = 6;

  task automatic reset_pair(bit odd);
    logic [31:0] status;
    string label;
    realtime fall;
    int commit_id;
    longint start;
    longint seen;
    bit low_seen;
    label = $sformatf("reset_pair, request toggle %0d", odd);

    // Set A, committed with the crossing at the parity of the case
    ahb_drain();
    wait_captured();
    fabric_reset(2);
    wait_captured();
    ahb_write(ADDR_STEP, 32'(PAIR_STEP_A));
    commit();
    wait_captured();
    if (odd) begin
      commit();
      wait_captured();
    end
    wait_steps(2);

    // Set B in the fabric registers, not committed
    ahb_write(ADDR_STEP, 32'(PAIR_STEP_B));
    ahb_drain();

    // The first pulse, with the COMMIT while rst_n is low. A write queued at an hclk edge takes
    // effect at the end of its data phase, two hclk cycles later, so it is queued at the edge
    // that puts its end within half an hclk cycle of PAIR_COMMIT_CYCLES after the fall.
    wait_cycle(next_start() + PAIR_STEP_A / 2);
    #($urandom_range(999) * 0.007);
    clear_of_clk();
    rst_n = 1'b0;
    fall = $realtime;
    #(clk_period * PAIR_COMMIT_CYCLES - 2.5 * HCLK_PERIOD);
    @(posedge hclk);
    ahb_write(ADDR_COMMIT, 32'h1);
    commit_id = ahb_next_id - 1;
    wait (ahb_done_id >= commit_id);
    $display("info: %s: COMMIT %0.1f clk cycles after rst_n fell", label, ($realtime - fall) / clk_period);
    #(clk_period * PAIR_RISE_CYCLES);
    clear_of_clk();
    rst_n = 1'b1;
    rst_release_time = $realtime;

    // The second pulse
    #(clk_period * PAIR_HIGH_CYCLES);
    compute_reset(PAIR_LOW_CYCLES);
    wait_running();
    if (!running) begin
      return;
    end

    // Step 0 runs from the cycle in which shot_in_ready rose. STATUS may still show the count
    // from before the reset until the compute end sends its first word, so a count of 2 counts
    // only after a lower one.
    start = t0_cycle;
    seen = -1;
    low_seen = 0;
    while (seen < 0 && cycle - start < PAIR_STEP_A + 2 * STATUS_AGE) begin
      ahb_read(ADDR_STATUS, status);
      if (status[31:16] < 16'd2) begin
        low_seen = 1;
      end else if (low_seen) begin
        seen = cycle - start;
      end
    end
    if (seen < 0) begin
      fail($sformatf("%s: STEP_COUNT did not go from below 2 to 2 within %0d cycles of step 0's start",
                     label, PAIR_STEP_A + 2 * STATUS_AGE));
    end else if (seen < PAIR_STEP_B) begin
      fail($sformatf("%s: STEP_COUNT read %0d in cycle %0d of step 0, shorter than either set's step",
                     label, status[31:16], seen));
    end else if (seen >= (PAIR_STEP_A + PAIR_STEP_B) / 2) begin
      fail($sformatf("%s: STEP_COUNT first read 2 in cycle %0d of step 0, so step 0 ran STEP %0d of the set loaded before the reset, not STEP %0d of the committed set",
                     label, seen, PAIR_STEP_A, PAIR_STEP_B));
    end
    $display("info: %s: STEP_COUNT first read 2 in cycle %0d of step 0", label, seen);
    wait_steps(3);
    check_status();
  endtask

  // rst_n twice around a COMMIT, at both parities of the request toggle, alone
  task automatic run_reset_pair();
    hot_row = '{10, 21};
    hot_column = '{10, 20};
    source.hot_percent = 80;
    source.w_lo = 200;
    source.w_hi = 800;
    source.h_lo = 200;
    source.h_hi = 800;
    start_run(make_set(200, 200, 2048, 10, 10, 4095, 320, 12));
    source_full(1);
    wait_steps(4);
    reset_pair(0);
    reset_pair(1);
  endtask

  // Resets in each cycle of a set crossing
  task automatic run_crossing();
    int commit_id;
    int sweep;
    hot_spots_on_band_edges();
    source.hot_percent = 60;
    start_run(make_set(300, 300, 1000, 20, 20, 4095, 320, 14));
    source_full(1);
    wait_steps(3);
    source_off();
    wait_steps(1);

    // hresetn alone, 0 to 5 hclk cycles after the COMMIT data phase
    for (int delay = 0; delay < 6; delay++) begin
      program_set(make_set(100 + delay, 200, 300, 10, 10, 2000, 480, 10));
      ahb_drain();
      wait_cycle(next_start() + 20);
      ahb_write(ADDR_COMMIT, 32'h1);
      commit_id = ahb_next_id - 1;
      wait (ahb_done_id >= commit_id);
      repeat (delay) @(posedge hclk);
      #1;
      hresetn = 1'b0;
      fabric_reset_model();
      repeat (2) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      hreset_release_time = $realtime;
      wait_captured();
      wait_steps(3);
      check_status();
    end

    // rst_n alone, 0 to 13 clk cycles after the COMMIT data phase
    for (int delay = 0; delay < 14; delay++) begin
      program_set(make_set(100 + delay, 200, 300, 10, 10, 2000, (delay % 2 == 0) ? 480 : 320, 8 + delay));
      ahb_drain();
      wait_cycle(next_start() + 20);
      ahb_write(ADDR_COMMIT, 32'h1);
      commit_id = ahb_next_id - 1;
      wait (ahb_done_id >= commit_id);
      repeat (delay) @(posedge clk);
      #($urandom_range(99) * 0.01 * clk_period);
      compute_reset(4);
      wait_running();
      wait_captured();
      wait_cycles(420);
      check_status();
      check_sweep(sweep);
    end

    // Both, 0 to 5 hclk cycles after the COMMIT data phase
    for (int delay = 0; delay < 6; delay++) begin
      program_set(make_set(100 + delay, 200, 300, 10, 10, 2000, 480, 10));
      ahb_drain();
      wait_cycle(next_start() + 20);
      ahb_write(ADDR_COMMIT, 32'h1);
      commit_id = ahb_next_id - 1;
      wait (ahb_done_id >= commit_id);
      repeat (delay) @(posedge hclk);
      #1;
      clear_of_clk();
      hresetn = 1'b0;
      rst_n = 1'b0;
      fabric_reset_model();
      repeat (2) @(posedge hclk);
      #1;
      clear_of_clk();
      hresetn = 1'b1;
      rst_n = 1'b1;
      hreset_release_time = $realtime;
      rst_release_time = $realtime;
      wait_running();
      wait_captured();
      wait_cycles(420);
      check_status();
    end

    // Traffic on whatever the crossings left active
    hot_spots_on_band_edges();
    source.hot_percent = 60;
    apply_set(make_set(600, 600, 1500, 20, 20, 4095, 320, 13));
    source_full(1);
    wait_steps(8);
    check_status();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("settle_limit=%d", settle_limit));
    void'($value$plusargs("partial_window=%d", partial_window));
    void'($value$plusargs("steady_limit=%d", steady_limit));
    void'($value$plusargs("power_set=%s", power_set));
    void'($value$plusargs("late_case=%s", late_case));
    if (power_set != "high_diffusion" && power_set != "operating") begin
      fail($sformatf("unknown power set %s", power_set));
    end
    void'($urandom(seed));
    foreach (last8_hits[n]) begin
      last8_hits[n] = 0;
    end
    // A step of 320 cycles takes under 4 us
    if (test_name == "partial") begin
      watchdog_ns = 1.0e5 + 4.0e3 * (settle_limit + partial_window);
    end else if (test_name == "blanked") begin
      watchdog_ns = 1.0e5 + 4.0e3 * (TRAFFIC_STEPS + steady_limit + BLANKED_WINDOW);
    end else if (test_name == "late_start") begin
      late_case_list();
      watchdog_ns = 1.0e5 + 4.0e3 * late_steps();
    end
    $display("info: test %s, seed %0d, clk period %0.3f ns, power set %s", test_name, seed, clk_period, power_set);
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "step320": run_step320();
      "ahb": run_ahb();
      "edges": run_edges();
      "gaps": run_gaps();
      "cold": run_cold();
      "decay": run_decay();
      "cooling": begin
        run_cold();
        run_decay();
      end
      "residue": run_residue();
      "resets": run_resets();
      "reset_pair": run_reset_pair();
      "crossing": run_crossing();
      "blanked": run_blanked();
      "late_start": run_late_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
