// Activity capture around the self-checking testbench
`timescale 1ns / 1ps

module power_tb;

  thc_tb bench ();

  string dump_file;
  bit capture = 0;
  bit opened = 0;
  bit closing = 0;
  realtime from_ns;

  // The simulator's print hook calls this when the bench prints a window line, in the same
  // time step. The dump opens there, so the first values are those at the end of the start
  // step. The run itself goes on to its end and gives its own verdict.
  export "DPI-C" function power_window;

  function void power_window(input int opening);
    if (!capture) begin
      return;
    end
    if (opening != 0) begin
      if (opened) begin
        $display("power_tb: a second window start at %0.3f ns", $realtime);
        capture = 0;
        return;
      end
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      from_ns = $realtime;
      opened = 1;
    end else if (!opened) begin
      $display("power_tb: a window end at %0.3f ns without a start", $realtime);
      capture = 0;
    end else begin
      closing = 1;
    end
  endfunction

  // The SAIF writer ignores $dumpoff and keeps adding up until its file is closed, so the file
  // is closed here. The close comes one step of the time precision after the window end, once
  // the end step has been traced and before anything later is.
  initial begin
    capture = $value$plusargs("power_dump=%s", dump_file);
    if (capture) begin
      wait (closing);
      #0.001;
      $c("vlSymsp->_traceDumpClose();");
      $display("power_tb: activity of bench.dut captured from %0.3f to %0.3f ns", from_ns, $realtime - 0.001);
    end
  end

endmodule
