`timescale 1ns / 1ps

module power_tb;
`ifdef SHIFT
  shift_bench bench ();
`else
  attic_ec_tb bench ();
`endif

  real from_ns;
  real to_ns;
  string activity_file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", activity_file) || !$value$plusargs("power_from_ns=%f", from_ns)
        || !$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("POWER FAIL no activity file or window is given");
      $finish;
    end

    // The dump opens and the run ends at the window's edges, since a trace
    // of this simulator ignores $dumpoff.
    #(from_ns);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW FROM %0.3f ns", $realtime);
    #(to_ns - from_ns);
    $display("POWER WINDOW TO %0.3f ns", $realtime);
    $finish;
  end
endmodule
