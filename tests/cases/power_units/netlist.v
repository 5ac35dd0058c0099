module vsb_sync (clk);
 input clk;
 sg13g2_slgcp_1 \u_capture.u_gate.u_cell  (.GATE(_00001_),
    .SCE(net1),
    .CLK(clknet_leaf_0_clk),
    .GCLK(_00258_));
endmodule
