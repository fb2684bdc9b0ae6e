// Register slave and the crossings between hclk and clk
module thc_config
  import thc_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  input  logic [7:0]           ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 set_arrived,
  output logic                 set_ready,
  output logic [COEF_BITS-1:0] set_a_r,
  output logic [COEF_BITS-1:0] set_a_s,
  output logic [COEF_BITS-1:0] set_c,
  output logic [COEF_BITS-1:0] set_k_r,
  output logic [COEF_BITS-1:0] set_k_s,
  output logic [COEF_BITS-1:0] set_g,
  output logic [15:0]          set_step,
  output logic [4:0]           set_shift,

  input  logic [15:0]          status_step_count,
  input  logic                 status_running,
  input  logic                 status_grid_cold,
  input  logic [8:0]           status_sweep_max
);

  localparam int SET_BITS = 6 * COEF_BITS + 16 + 5;
  localparam int STATUS_BITS = 16 + 1 + 1 + 9;
  localparam logic [SET_BITS-1:0] SET_RESET = {5'd16, 16'(STEP_MIN), {(6 * COEF_BITS){1'b0}}};

  logic                   commit;
  logic                   commit_busy;
  logic                   compute_waiting;
  logic [COEF_BITS-1:0]   committed_a_r;
  logic [COEF_BITS-1:0]   committed_a_s;
  logic [COEF_BITS-1:0]   committed_c;
  logic [COEF_BITS-1:0]   committed_k_r;
  logic [COEF_BITS-1:0]   committed_k_s;
  logic [COEF_BITS-1:0]   committed_g;
  logic [15:0]            committed_step;
  logic [4:0]             committed_shift;
  logic [SET_BITS-1:0]    committed_set;
  logic [SET_BITS-1:0]    captured_set;

  logic [STATUS_BITS-1:0] status_word;
  logic [STATUS_BITS-1:0] status_seen;
  logic [15:0]            seen_step_count;
  logic                   seen_running;
  logic                   reported_running;
  logic                   seen_grid_cold;
  logic [8:0]             seen_sweep_max;

  // Register slave
  thc_ahb_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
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
    .commit(commit),
    .committed_a_r(committed_a_r),
    .committed_a_s(committed_a_s),
    .committed_c(committed_c),
    .committed_k_r(committed_k_r),
    .committed_k_s(committed_k_s),
    .committed_g(committed_g),
    .committed_step(committed_step),
    .committed_shift(committed_shift),
    .commit_busy(commit_busy),
    .status_step_count(seen_step_count),
    .status_running(reported_running),
    .status_grid_cold(seen_grid_cold),
    .status_sweep_max(seen_sweep_max)
  );

  // Configuration to clk
  assign committed_set = {committed_shift, committed_step, committed_g, committed_k_s,
                          committed_k_r, committed_c, committed_a_s, committed_a_r};

  thc_cfg_sync #(
    .WIDTH(SET_BITS),
    .RESET_VALUE(SET_RESET)
  ) u_cfg_sync (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .commit(commit),
    .committed(committed_set),
    .commit_busy(commit_busy),
    .compute_waiting(compute_waiting),
    .clk(clk),
    .rst_n(rst_n),
    .captured(captured_set),
    .set_arrived(set_arrived),
    .set_ready(set_ready)
  );

  assign {set_shift, set_step, set_g, set_k_s, set_k_r, set_c, set_a_s, set_a_r} = captured_set;

  // Status to hclk
  assign status_word = {status_step_count, status_running, status_grid_cold, status_sweep_max};

  thc_status_sync #(
    .WIDTH(STATUS_BITS)
  ) u_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .status(status_word),
    .hclk(hclk),
    .hresetn(hresetn),
    .captured(status_seen)
  );

  assign {seen_step_count, seen_running, seen_grid_cold, seen_sweep_max} = status_seen;

  // The status word is not refreshed while rst_n is low, so RUNNING is also cleared while the
  // compute end is waiting for its set.
  assign reported_running = seen_running & ~compute_waiting;

endmodule
