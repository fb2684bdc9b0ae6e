// AHB-Lite register slave on hclk: fabric registers, committed set and status read-back.
// Every transfer finishes in one data phase with OKAY. A write takes effect at the end of
// its data phase, and a COMMIT write copies the fabric registers into the committed set in
// that same edge, so a register write just before it is included.
module thc_ahb_regs
  import thc_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_en,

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

  output logic                 commit,
  output logic [COEF_BITS-1:0] committed_a_r,
  output logic [COEF_BITS-1:0] committed_a_s,
  output logic [COEF_BITS-1:0] committed_c,
  output logic [COEF_BITS-1:0] committed_k_r,
  output logic [COEF_BITS-1:0] committed_k_s,
  output logic [COEF_BITS-1:0] committed_g,
  output logic [15:0]          committed_step,
  output logic [4:0]           committed_shift,

  input  logic                 commit_busy,
  input  logic [15:0]          status_step_count,
  input  logic                 status_running,
  input  logic                 status_grid_cold,
  input  logic [8:0]           status_sweep_max
);

  // Register offsets
  localparam logic [7:0] OFFSET_A_R = 8'h00;
  localparam logic [7:0] OFFSET_A_S = 8'h04;
  localparam logic [7:0] OFFSET_C = 8'h08;
  localparam logic [7:0] OFFSET_K_R = 8'h0C;
  localparam logic [7:0] OFFSET_K_S = 8'h10;
  localparam logic [7:0] OFFSET_G = 8'h14;
  localparam logic [7:0] OFFSET_STEP = 8'h18;
  localparam logic [7:0] OFFSET_SHIFT = 8'h1C;
  localparam logic [7:0] OFFSET_COMMIT = 8'h20;
  localparam logic [7:0] OFFSET_STATUS = 8'h24;
  localparam logic [7:0] OFFSET_SWEEP = 8'h28;

  // Reset values
  localparam logic [15:0] STEP_RESET = 16'(STEP_MIN);
  localparam logic [4:0] SHIFT_RESET = 5'd16;

  logic                 take;
  logic                 phase_write;
  logic                 phase_read;
  logic [7:2]           phase_addr;
  logic [7:0]           phase_offset;
  logic                 address_clk;

  logic [COEF_BITS-1:0] a_r;
  logic [COEF_BITS-1:0] a_s;
  logic [COEF_BITS-1:0] c;
  logic [COEF_BITS-1:0] k_r;
  logic [COEF_BITS-1:0] k_s;
  logic [COEF_BITS-1:0] g;
  logic [15:0]          step;
  logic [4:0]           shift;
  logic [15:0]          step_written;

  logic                 write_a_r;
  logic                 write_a_s;
  logic                 write_c;
  logic                 write_k_r;
  logic                 write_k_s;
  logic                 write_g;
  logic                 write_step;
  logic                 write_shift;

  logic                 a_r_clk;
  logic                 a_s_clk;
  logic                 c_clk;
  logic                 k_r_clk;
  logic                 k_s_clk;
  logic                 g_clk;
  logic                 step_clk;
  logic                 shift_clk;
  logic                 committed_clk;

  logic [31:0]          read_word;

  // Address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_write <= 1'b0;
      phase_read <= 1'b0;
    end else begin
      phase_write <= take & ahb_hwrite & (ahb_hsize == 3'd2);
      phase_read <= take & ~ahb_hwrite & (ahb_hsize == 3'd2);
    end
  end

  thc_clock_gate u_gate_address (
    .clk(hclk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge hresetn) begin
    if (!hresetn) begin
      phase_addr <= '0;
    end else begin
      phase_addr <= ahb_haddr[7:2];
    end
  end

  assign phase_offset = {phase_addr, 2'b00};

  // Write decode
  assign write_a_r = phase_write & (phase_offset == OFFSET_A_R);
  assign write_a_s = phase_write & (phase_offset == OFFSET_A_S);
  assign write_c = phase_write & (phase_offset == OFFSET_C);
  assign write_k_r = phase_write & (phase_offset == OFFSET_K_R);
  assign write_k_s = phase_write & (phase_offset == OFFSET_K_S);
  assign write_g = phase_write & (phase_offset == OFFSET_G);
  assign write_step = phase_write & (phase_offset == OFFSET_STEP);
  assign write_shift = phase_write & (phase_offset == OFFSET_SHIFT);
  assign commit = phase_write & (phase_offset == OFFSET_COMMIT) & ahb_hwdata[0];

  assign step_written = (ahb_hwdata[15:0] < STEP_RESET) ? STEP_RESET : ahb_hwdata[15:0];

  // Fabric registers
  thc_clock_gate u_gate_a_r (
    .clk(hclk),
    .enable(write_a_r),
    .scan_en(scan_en),
    .gated_clk(a_r_clk)
  );

  always_ff @(posedge a_r_clk or negedge hresetn) begin
    if (!hresetn) begin
      a_r <= '0;
    end else begin
      a_r <= ahb_hwdata[COEF_BITS-1:0];
    end
  end

  thc_clock_gate u_gate_a_s (
    .clk(hclk),
    .enable(write_a_s),
    .scan_en(scan_en),
    .gated_clk(a_s_clk)
  );

  always_ff @(posedge a_s_clk or negedge hresetn) begin
    if (!hresetn) begin
      a_s <= '0;
    end else begin
      a_s <= ahb_hwdata[COEF_BITS-1:0];
    end
  end

  thc_clock_gate u_gate_c (
    .clk(hclk),
    .enable(write_c),
    .scan_en(scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk or negedge hresetn) begin
    if (!hresetn) begin
      c <= '0;
    end else begin
      c <= ahb_hwdata[COEF_BITS-1:0];
    end
  end

  thc_clock_gate u_gate_k_r (
    .clk(hclk),
    .enable(write_k_r),
    .scan_en(scan_en),
    .gated_clk(k_r_clk)
  );

  always_ff @(posedge k_r_clk or negedge hresetn) begin
    if (!hresetn) begin
      k_r <= '0;
    end else begin
      k_r <= ahb_hwdata[COEF_BITS-1:0];
    end
  end

  thc_clock_gate u_gate_k_s (
    .clk(hclk),
    .enable(write_k_s),
    .scan_en(scan_en),
    .gated_clk(k_s_clk)
  );

  always_ff @(posedge k_s_clk or negedge hresetn) begin
    if (!hresetn) begin
      k_s <= '0;
    end else begin
      k_s <= ahb_hwdata[COEF_BITS-1:0];
    end
  end

  thc_clock_gate u_gate_g (
    .clk(hclk),
    .enable(write_g),
    .scan_en(scan_en),
    .gated_clk(g_clk)
  );

  always_ff @(posedge g_clk or negedge hresetn) begin
    if (!hresetn) begin
      g <= '0;
    end else begin
      g <= ahb_hwdata[COEF_BITS-1:0];
    end
  end

  thc_clock_gate u_gate_step (
    .clk(hclk),
    .enable(write_step),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge hresetn) begin
    if (!hresetn) begin
      step <= STEP_RESET;
    end else begin
      step <= step_written;
    end
  end

  thc_clock_gate u_gate_shift (
    .clk(hclk),
    .enable(write_shift),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge hresetn) begin
    if (!hresetn) begin
      shift <= SHIFT_RESET;
    end else begin
      shift <= ahb_hwdata[4:0];
    end
  end

  // Committed set
  thc_clock_gate u_gate_committed (
    .clk(hclk),
    .enable(commit),
    .scan_en(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk or negedge hresetn) begin
    if (!hresetn) begin
      committed_a_r <= '0;
      committed_a_s <= '0;
      committed_c <= '0;
      committed_k_r <= '0;
      committed_k_s <= '0;
      committed_g <= '0;
      committed_step <= STEP_RESET;
      committed_shift <= SHIFT_RESET;
    end else begin
      committed_a_r <= a_r;
      committed_a_s <= a_s;
      committed_c <= c;
      committed_k_r <= k_r;
      committed_k_s <= k_s;
      committed_g <= g;
      committed_step <= step;
      committed_shift <= shift;
    end
  end

  // Read-back
  always_comb begin
    read_word = '0;
    case (phase_offset)
      OFFSET_A_R: read_word[COEF_BITS-1:0] = a_r;
      OFFSET_A_S: read_word[COEF_BITS-1:0] = a_s;
      OFFSET_C: read_word[COEF_BITS-1:0] = c;
      OFFSET_K_R: read_word[COEF_BITS-1:0] = k_r;
      OFFSET_K_S: read_word[COEF_BITS-1:0] = k_s;
      OFFSET_G: read_word[COEF_BITS-1:0] = g;
      OFFSET_STEP: read_word[15:0] = step;
      OFFSET_SHIFT: read_word[4:0] = shift;
      OFFSET_STATUS: read_word = {status_step_count, 13'd0, status_grid_cold, status_running, commit_busy};
      OFFSET_SWEEP: read_word[8:0] = status_sweep_max;
      default: read_word = '0;
    endcase
  end

  assign ahb_hrdata = phase_read ? read_word : 32'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
