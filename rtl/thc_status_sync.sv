// Status crossing from clk to hclk.
// The clk end loads a held status word and flips its request toggle whenever the previous word
// has been acknowledged. The hclk end captures the held word when its synchronized request
// differs from its acknowledge toggle, then flips the acknowledge.
module thc_status_sync #(
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,

  input  logic             hclk,
  input  logic             hresetn,
  output logic [WIDTH-1:0] captured
);

  logic [2:0]       settle;
  logic             settled;
  logic             settle_clk;
  logic             request;
  logic             acknowledge_seen;
  logic             load;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  logic             request_seen;
  logic             acknowledge;
  logic             capture;
  logic             captured_clk;

  // Compute end
  thc_sync2 u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // Hold the first load for eight clk cycles after rst_n. The hclk end may still capture the
  // held word up to three hclk cycles (60 ns) after rst_n falls, because rst_n cleared a
  // request it had not yet seen settle. The wait ends about 95 ns after rst_n falls at the earliest.
  assign settled = &settle;

  thc_clock_gate u_gate_settle (
    .clk(clk),
    .enable(~settled),
    .scan_en(scan_en),
    .gated_clk(settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= settle + 3'd1;
    end
  end

  assign load = settled & (acknowledge_seen == request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= request ^ load;
    end
  end

  thc_clock_gate u_gate_held (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= status;
  end

  // Fabric end
  thc_sync2 u_request_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .data_in(request),
    .data_out(request_seen)
  );

  assign capture = (request_seen != acknowledge);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= acknowledge ^ capture;
    end
  end

  thc_clock_gate u_gate_captured (
    .clk(hclk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(captured_clk)
  );

  always_ff @(posedge captured_clk or negedge hresetn) begin
    if (!hresetn) begin
      captured <= '0;
    end else begin
      captured <= held;
    end
  end

endmodule
