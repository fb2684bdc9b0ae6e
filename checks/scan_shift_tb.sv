// Scan flush of the tile's or the top's netlist, with a pseudo-random stream on every chain
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 22;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 128;
  localparam int MAX_CYCLES = 8192;
  localparam int REPORT_LIMIT = 3;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: scan_en and test_mode high, both resets inactive, every other input low
`ifdef SCAN_TOP
  logic [71:0] shot_out_data;
  logic [31:0] ahb_hrdata;
  logic shot_in_ready;
  logic shot_out_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;

  thc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .shot_in_valid(1'b0),
    .shot_in_ready(shot_in_ready),
    .shot_in_data(72'd0),
    .shot_out_valid(shot_out_valid),
    .shot_out_data(shot_out_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  logic feed_out_changed;
  logic feed_out_valid;
  logic [7:0] feed_out_dx;
  logic [7:0] feed_out_dy;
  logic [15:0] feed_out_r;
  logic [15:0] feed_out_s;
  logic [15:0] halo_dn_out_r;
  logic [15:0] halo_dn_out_s;
  logic [15:0] halo_up_out_r;
  logic [15:0] halo_up_out_s;

  thc_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .feed_in_first(1'b0),
    .feed_in_valid(1'b0),
    .feed_in_energy(16'd0),
    .feed_in_r(16'd0),
    .feed_in_s(16'd0),
    .cfg_a_r(12'd0),
    .cfg_a_s(12'd0),
    .cfg_c(12'd0),
    .cfg_k_r(12'd0),
    .cfg_k_s(12'd0),
    .cfg_g(12'd0),
    .halo_dn_in_r(16'd0),
    .halo_dn_in_s(16'd0),
    .halo_up_in_r(16'd0),
    .halo_up_in_s(16'd0),
    .feed_out_changed(feed_out_changed),
    .feed_out_valid(feed_out_valid),
    .feed_out_dx(feed_out_dx),
    .feed_out_dy(feed_out_dy),
    .feed_out_r(feed_out_r),
    .feed_out_s(feed_out_s),
    .halo_dn_out_r(halo_dn_out_r),
    .halo_dn_out_s(halo_dn_out_s),
    .halo_up_out_r(halo_up_out_r),
    .halo_up_out_s(halo_up_out_s),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // 25 MHz shift clock
  always #20 clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  logic [31:0] stream [CHAINS];

  initial begin
    int cycles;
    int failing;

    // Chain lengths as traced in the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_shift: no length for chain %0d", chain);
        $fatal(1);
      end
      flag = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      if (length[chain] + MARGIN > cycles) cycles = length[chain] + MARGIN;
      stream[chain] = 32'h1 + 32'(chain) * 32'h9E37_79B9;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    // Shift
    // A bit driven before edge n is in the first flop after it and reaches scan_out after edge
    // n + length - 1. scan_out is sampled at the falling edge, before the next bit is driven.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) seen[chain][cycle - 1] = scan_out[chain];
        if (cycle < cycles) begin
          stream[chain] = {stream[chain][30:0], stream[chain][31] ^ stream[chain][21] ^ stream[chain][1] ^ stream[chain][0]};
          sent[chain][cycle] = stream[chain][0];
          scan_in[chain] = stream[chain][0];
        end
      end
    end

    // Compare
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int mismatches;
      compared = 0;
      mismatches = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        bit expected;
        if (length[chain] == 0) break;
        expected = sent[chain][cycle - length[chain] + 1] ^ inverted[chain];
        compared++;
        if (seen[chain][cycle] != expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out %0d, expected %0d", chain, cycle,
                     seen[chain][cycle], expected);
          end
        end
      end
      if (mismatches != 0 || compared == 0) failing++;
      $display("scan_shift: chain %0d length %0d compared %0d mismatches %0d", chain, length[chain],
               compared, mismatches);
    end
    $display("scan_shift: %0d chains, %0d failing, %0d cycles", CHAINS, failing, cycles);
    $finish;
  end

endmodule
