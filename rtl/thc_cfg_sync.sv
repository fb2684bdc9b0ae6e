// Configuration crossing from hclk to clk, both ends.
// The committed set is copied into a held transfer register and announced by a request
// toggle. The clk end captures the held copy when its synchronized request differs from its
// acknowledge toggle, then flips the acknowledge. After rst_n the clk end raises need, and the
// hclk end answers with the committed set flagged as an answer, which alone raises set_ready.
// A transfer whose request was already open when rst_n was released is never an answer.
module thc_cfg_sync #(
  parameter int WIDTH = 93,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,
  input  logic             commit,
  input  logic [WIDTH-1:0] committed,
  output logic             commit_busy,
  output logic             compute_waiting,

  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] captured,
  output logic             set_arrived,
  output logic             set_ready
);

  logic             fabric_live;
  logic             pending;
  logic             request;
  logic             acknowledge_seen;
  logic             need_seen;
  logic             idle;
  logic             load;
  logic             held_clk;
  logic [WIDTH-1:0] held;
  logic             held_answer;

  logic             request_seen;
  logic             acknowledge;
  logic             need;
  logic             capture;
  logic             captured_clk;
  logic [2:0]       released;

  // Fabric end
  thc_sync2 u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  thc_sync2 u_need_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .data_in(need),
    .data_out(need_seen)
  );

  assign compute_waiting = need_seen;
  assign idle = (acknowledge_seen == request);
  assign load = fabric_live & idle & (pending | need_seen);

  // No load while hresetn is low. Otherwise the held copy could change at the first hclk edge
  // of a reset, while the clk end may still be capturing it for a request that the reset has
  // just cleared.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_live <= 1'b0;
    end else begin
      fabric_live <= 1'b1;
    end
  end

  // The reset values are marked to be sent, so pending starts high
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending <= 1'b1;
      request <= 1'b0;
      commit_busy <= 1'b0;
    end else begin
      pending <= commit | (pending & ~load);
      request <= request ^ load;
      commit_busy <= commit | (commit_busy & ~(idle & ~pending & ~need_seen));
    end
  end

  // Transfer register, held while a request is open. It has no reset, so hresetn cannot
  // change it under a capture that the reset has left running on the clk end.
  thc_clock_gate u_gate_held (
    .clk(hclk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= committed;
    held_answer <= need_seen;
  end

  // Compute end
  thc_sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_seen)
  );

  assign capture = (request_seen != acknowledge);

  // rst_n can clear an acknowledge that is still passing the fabric end's synchronizer. The
  // fabric end then sees an idle crossing and may load on that stale acknowledge, at the latest
  // two hclk cycles (40 ns) after rst_n falls. The earliest capture after the release comes
  // 58 ns after rst_n falls (four clk cycles low, two release edges, two request edges), so
  // the held copy has settled by then.
  // The first capture after the release can come only from the request synchronizer's first
  // sample, taken on the first clk edge after the release. That request was opened before the
  // release, possibly for an earlier rst_n, whose need was still high, so its set is captured
  // to keep the toggles paired and is not taken as the answer. released[2] rises at the edge
  // where that capture lands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= {released[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      set_arrived <= 1'b0;
      set_ready <= 1'b0;
    end else begin
      acknowledge <= acknowledge ^ capture;
      set_arrived <= capture;
      set_ready <= set_ready | (capture & held_answer & released[2]);
    end
  end

  assign need = ~set_ready;

  thc_clock_gate u_gate_captured (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(captured_clk)
  );

  always_ff @(posedge captured_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= RESET_VALUE;
    end else begin
      captured <= held;
    end
  end

endmodule
