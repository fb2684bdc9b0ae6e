// Tile feed protocol, as a monitor for the proofs and the testbench
//
// A sweep presents whole columns in consecutive cycles and flags its first node, and a compute
// reset ends it. Sweeps stand at least QUIET idle cycles apart, so that the last one has left
// the tile's delay line (a step of 320 cycles at least leaves more than 50). ok is low in any
// cycle that breaks this. The proofs assume ok; the testbench asserts it at every tile.
module thc_feed_protocol #(
  parameter int QUIET = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic first,
  output logic ok
);

  logic       running;
  logic [2:0] row;
  logic [4:0] idle;
  logic       rested;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      row <= '0;
      idle <= 5'(QUIET);
    end else begin
      running <= valid;
      row <= !valid ? 3'd0 : first ? 3'd1 : row + 3'd1;
      idle <= valid ? 5'd0 : rested ? idle : idle + 5'd1;
    end
  end

  assign rested = idle >= 5'(QUIET);

  // A sweep starts with its first node after a rest, and ends after whole columns
  assign ok = !rst_n ? !valid
                     : running ? (valid ? !first : row == 3'd0)
                               : (!valid | (first & rested));

endmodule
