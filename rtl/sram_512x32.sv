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
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic [1:0]  bist_mask,
  input  logic [1:0]  bist_expected,
  input  logic        bist_compare,
  output logic        bist_mismatch
);

  logic [31:0] macro_read_data;
  logic [31:0] read_data_q;
  logic        macro_enable;
  logic        read_enable;
  logic        read_issued_q;
  logic        gate_open;
  logic        read_clk;
  logic        bist_select;
  logic        bist_macro_enable;
  logic [31:0] bist_word_data;
  logic [31:0] bist_word_mask;
  logic [31:0] bist_word_expected;

  // A_MEN, A_BIST_MEN and A_BIST_EN are held low in test mode so that scan
  // shifting writes nothing
  assign macro_enable      = enable & ~test_mode;
  assign read_enable       = enable & ~write;
  assign bist_select       = bist_enable & ~test_mode;
  assign bist_macro_enable = bist_memory_enable & ~test_mode;

  // memory test patterns, bit 0 on the even bits and bit 1 on the odd bits
  assign bist_word_data     = {16{bist_data}};
  assign bist_word_mask     = {16{bist_mask}};
  assign bist_word_expected = {16{bist_expected}};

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
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_macro_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_word_data),
    .A_BIST_BM   (bist_word_mask)
  );

  // A_DOUT changes only at the edge that ends a read, functional or BIST, so
  // read_data_q is clocked only in the cycle after one, and throughout a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b1;
    end else begin
      read_issued_q <= bist_select ? (bist_macro_enable & bist_read) : (macro_enable & read_enable);
    end
  end

  // The macro's datasheet allows no access in the cycle before or after
  // A_BIST_EN changes, and its Liberty has no check on that pin. The property
  // is a plain boolean because one front end refuses an implication. It is
  // off while rst_n's reset is asserted, or still unknown in a four-state
  // simulation, since that reset may cut a test in mid-access.
  logic macro_access;

  assign macro_access = macro_enable | bist_macro_enable;

  bist_switch_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     (bist_select == $past(bist_select))
                                     || !(macro_access || $past(macro_access)));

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

  // memory test compare, registered in mbist_ctrl
  assign bist_mismatch = bist_compare & (|(read_data_q ^ bist_word_expected));

endmodule
