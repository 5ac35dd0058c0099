// ============================================================================
// xcheck_no_clear.sv  Bad case: accumulator banks never cleared
// ============================================================================

// seg_corr never sees the clear pass, so the banks keep the SRAMs' unknown
// start and the timing error must be reported unknown.
module xcheck_no_clear;

  initial begin
    force xcheck_tb.dut.u_seg_corr.clear_active = 1'b0;
  end

endmodule
