module vsb_sync (clk);
 input clk;
 sg13g2_sdfrbpq_1 \u_capture.count_q$_DFF_PP0_  (.CLK(_00258_));
 sg13g2_buf_16 clkbuf_leaf_0_clk (.A(clk));
 sg13g2_buf_4 clkbuf_leaf_1__00258_ (.A(_00258_));
 sg13g2_buf_4 clkbuf_leaf_1__00999_ (.A(_00999_));
 sg13g2_slgcp_1 \u_capture.u_gate.u_cell  (.GATE(_00001_),
    .SCE(net1),
    .CLK(clknet_leaf_0_clk),
    .GCLK(_00258_));
endmodule
