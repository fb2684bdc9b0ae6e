// Four-state reset and traffic run of thc_top, for Icarus
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF = 3.636;
  localparam real HCLK_HALF = 10.0;
  localparam int RUN_CYCLES = 1300;
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] ADDR_A_R = 8'h00;
  localparam logic [7:0] ADDR_A_S = 8'h04;
  localparam logic [7:0] ADDR_C = 8'h08;
  localparam logic [7:0] ADDR_K_R = 8'h0C;
  localparam logic [7:0] ADDR_K_S = 8'h10;
  localparam logic [7:0] ADDR_G = 8'h14;
  localparam logic [7:0] ADDR_STEP = 8'h18;
  localparam logic [7:0] ADDR_COMMIT = 8'h20;
  localparam logic [7:0] ADDR_STATUS = 8'h24;
  localparam logic [7:0] ADDR_SWEEP = 8'h28;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        shot_in_valid = 1'b0;
  logic        shot_in_ready;
  logic [71:0] shot_in_data = '0;
  logic        shot_out_valid;
  logic [71:0] shot_out_data;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  thc_top dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // Checks
  // They start once both resets have been low for their minimum length (4 clk, 2 hclk cycles).
  bit clk_checking;
  bit hclk_checking;
  bit read_data_phase;
  logic [7:0] read_address;
  logic [31:0] status_seen;
  logic [31:0] sweep_seen;
  bit seen_valid;
  int unknown_samples;
  int clk_edges;
  int hclk_edges;
  int shots_in;
  int shots_out;
  int reads;

  task automatic report_unknown(string name, logic [71:0] value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT) begin
      $display("xprop: %t: %s = %h", $realtime, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (clk_checking) begin
      clk_edges++;
      if ($isunknown(shot_in_ready)) report_unknown("shot_in_ready", 72'(shot_in_ready));
      if ($isunknown(shot_out_valid)) report_unknown("shot_out_valid", 72'(shot_out_valid));
      if (shot_out_valid === 1'b1) seen_valid = 1'b1;
      if (seen_valid && $isunknown(shot_out_data)) report_unknown("shot_out_data", shot_out_data);
      if (shot_out_valid === 1'b1) shots_out++;
      if (shot_in_valid && shot_in_ready === 1'b1) shots_in++;
    end
  end

  always @(posedge hclk) begin
    if (hclk_checking) begin
      hclk_edges++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 72'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", 72'(ahb_hresp));
      if (read_data_phase) begin
        reads++;
        if ($isunknown(ahb_hrdata)) report_unknown("ahb_hrdata", 72'(ahb_hrdata));
        if (read_address == ADDR_STATUS) status_seen = ahb_hrdata;
        if (read_address == ADDR_SWEEP) sweep_seen = ahb_hrdata;
      end
    end
    read_data_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hready;
    read_address <= ahb_haddr;
  end

  // AHB-Lite transfers, one at a time with no wait states
  task automatic ahb_address(logic [7:0] address, logic write);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data);
    ahb_address(address, 1'b1);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(logic [7:0] address);
    ahb_address(address, 1'b0);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Shot source
  // A shot is offered in every cycle once reads are allowed, and replaced after acceptance.
  bit shots_on;

  function automatic logic [71:0] random_shot();
    logic [71:0] shot;
    shot[19:0] = 20'($urandom());
    shot[39:20] = 20'($urandom());
    shot[51:40] = 12'($urandom_range(4095, 1));
    shot[63:52] = 12'($urandom_range(4095, 1));
    shot[71:64] = 8'($urandom_range(255, 1));
    return shot;
  endfunction

  always @(posedge clk) begin
    if (shot_in_valid && shot_in_ready === 1'b1) begin
      #0.5;
      shot_in_data = random_shot();
    end
    #0.5;
    shot_in_valid = shots_on;
  end

  initial begin
    int seed;
    bit no_reset;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    shot_in_data = random_shot();

    // The resets start unknown and fall at 1 ns, so that every asynchronous clear sees its
    // edge, also behind a clock gate that is still closed. With +no_reset they rise instead,
    // which must fail the run.
    no_reset = $test$plusargs("no_reset");
    #1;
    rst_n = no_reset;
    hresetn = no_reset;

    // Both resets from time zero, with both clocks running
    fork
      begin
        repeat (4) @(posedge clk);
        #0.1;
        clk_checking = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        #0.1;
        hclk_checking = 1'b1;
      end
    join

    // hresetn rises just after an hclk edge. rst_n rises mid-cycle, since it is asynchronous.
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #1.3;
    rst_n = 1'b1;

    // Traffic for a fixed number of clk cycles
    // Registers are written and committed while the compute domain leaves its reset, then read
    // back every 50 hclk cycles. Shots are offered for 300 cycles from the first shot_in_ready,
    // so that the next sweep sees energy, and again from cycle 700, when they are corrected by
    // that sweep's displacement.
    fork
      begin
        ahb_write(ADDR_A_R, 32'd300);
        ahb_write(ADDR_A_S, 32'd200);
        ahb_write(ADDR_C, 32'd100);
        ahb_write(ADDR_K_R, 32'd40);
        ahb_write(ADDR_K_S, 32'd20);
        ahb_write(ADDR_G, 32'd2000);
        ahb_write(ADDR_STEP, 32'd320);
        ahb_write(ADDR_COMMIT, 32'd1);
        ahb_read(ADDR_A_R);
        forever begin
          ahb_read(ADDR_STATUS);
          ahb_read(ADDR_SWEEP);
          repeat (50) @(posedge hclk);
        end
      end
      begin
        wait (shot_in_ready === 1'b1);
        shots_on = 1'b1;
        repeat (300) @(posedge clk);
        shots_on = 1'b0;
        repeat (400) @(posedge clk);
        shots_on = 1'b1;
        repeat (300) @(posedge clk);
        shots_on = 1'b0;
      end
    join_none
    repeat (RUN_CYCLES) @(posedge clk);
    disable fork;
    repeat (2) @(posedge hclk);

    $display("xprop: last STATUS %h, SWEEP %0d", status_seen, sweep_seen);
    $display("xprop: %0d clk edges, %0d hclk edges, %0d shots in, %0d out, %0d reads, %0d unknown samples",
             clk_edges, hclk_edges, shots_in, shots_out, reads, unknown_samples);
    $finish;
  end

endmodule
