`timescale 1ns/1ps

module workload_window_tb;

  shannon_dds_tb bench ();

  real   start_ns;
  real   end_ns;
  string saif_file;

  initial begin
    if (!$value$plusargs("from_ns=%f", start_ns) || !$value$plusargs("to_ns=%f", end_ns) || end_ns <= start_ns) begin
      $display("ERROR window: +from_ns and +to_ns must give a window");
      $finish;
    end
    if (!$value$plusargs("saif=%s", saif_file))
      saif_file = "workload.saif";
    #(start_ns);
    $display("FIGURE window_start_ns %.1f", $realtime);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);

    // The run is cut at the end of the window, before the bench's verdict,
    // because Verilator's SAIF counts until $finish and ignores $dumpoff.
    #(end_ns - start_ns);
    $display("FIGURE window_end_ns %.1f", $realtime);
    $finish;
  end

endmodule
