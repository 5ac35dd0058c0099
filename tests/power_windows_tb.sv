// ============================================================================
// power_windows_tb.sv  Times of the workload's power windows
// ============================================================================
`timescale 1ns/1ps

module power_windows_tb;

  vsb_sync_tb u_bench ();

  wire clk        = u_bench.dut.clk;
  wire sync_field = u_bench.dut.sync_field;
  wire est_beat   = u_bench.dut.est_valid && u_bench.dut.est_ready;
  wire est_last   = est_beat && u_bench.dut.est_data[31];

  realtime field_ns = -1.0;
  realtime first_beat_ns = -1.0;
  realtime last_beat_ns = -1.0;

  // events at the ports
  always @(posedge clk) begin
    if (sync_field && field_ns < 0.0)
      field_ns = $realtime;
    if (est_beat && first_beat_ns < 0.0)
      first_beat_ns = $realtime;
    if (est_last && last_beat_ns < 0.0)
      last_beat_ns = $realtime;
  end

  // The sweep runs from the field strobe to the estimate's last beat, and
  // the engine then tracks, idle, until the run ends.
  final begin
    $display("WINDOW field_strobe_ns %0.3f", field_ns);
    $display("WINDOW first_beat_ns %0.3f", first_beat_ns);
    $display("WINDOW last_beat_ns %0.3f", last_beat_ns);
    $display("WINDOW end_ns %0.3f", $realtime);
    if (field_ns < 0.0 || last_beat_ns < field_ns) begin
      $display("WINDOWS FAIL: no field strobe or no last estimate beat after it");
    end else begin
      $display("WINDOW sweep %0.0f %0.0f", field_ns, last_beat_ns);
      $display("WINDOW tracking %0.0f %0.0f", last_beat_ns, $realtime);
      $display("WINDOWS PASS");
    end
  end

endmodule
