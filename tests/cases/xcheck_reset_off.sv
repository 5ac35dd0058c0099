// ============================================================================
// xcheck_reset_off.sv  Bad case: clk domain resets never asserted
// ============================================================================

// The outputs of the core and detector reset synchronizers are held high, so
// the registers of the clk domain keep their unknown start and the outputs
// must be reported unknown.
module xcheck_reset_off;

  initial begin
    force xcheck_tb.dut.u_reset_sync_clk.reset_out_n = 1'b1;
    force xcheck_tb.dut.rst_detector_n = 1'b1;
  end

endmodule
