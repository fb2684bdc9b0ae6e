// Activity capture around the self-checking testbench
`timescale 1ns / 1ps

module power_tb;

  thc_tb bench ();

  string dump_file;
  real from_ns;
  real to_ns;

  // The run stops at the end of the window, so the activity file covers exactly the window.
  // Whether the run passes is taken from a first run of the same build without capture.
  initial begin
    if ($value$plusargs("power_dump=%s", dump_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "power_tb: +power_dump needs +power_from_ns and +power_to_ns, in this order");
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("power_tb: activity of bench.dut captured from %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
