// ============================================================================
// sram_512x32.sv  Single-port 512x32 SRAM with bit mask
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_mask,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic [31:0] read_data_q;
  logic        macro_enable;
  logic        read_enable;
  logic        read_issued_q;
  logic        gate_open;
  logic        read_clk;

  // A_MEN is held low in test mode so that scan shifting writes nothing
  assign macro_enable = enable & ~test_mode;
  assign read_enable  = enable & ~write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // A_DOUT changes only at the edge that ends a read, so read_data_q is
  // clocked only in the cycle after one, and throughout a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b1;
    end else begin
      read_issued_q <= macro_enable & read_enable;
    end
  end

  // read data clock
  assign gate_open = scan_en | ~rst_n;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_issued_q),
    .test_enable (gate_open),
    .gated_clk   (read_clk)
  );

  // read data register at the macro pins
  always_ff @(posedge read_clk) begin
    read_data_q <= macro_read_data;
  end

  assign read_data = read_data_q;

endmodule
