// ============================================================================
// lane.sv  One correlator lag with PN511 and PN63 sums
// ============================================================================

module lane #(
  parameter bit LOAD_FIRST = 1'b0
) (
  input  logic        clk,
  input  logic [15:0] symbol_in,
  input  logic [24:0] sum_a_in,
  input  logic [21:0] sum_b_in,
  input  logic        plus_a,
  input  logic        minus_a,
  input  logic        plus_b,
  input  logic        minus_b,
  input  logic        first,
  input  logic        shift,
  output logic [15:0] symbol,
  output logic [24:0] sum_a,
  output logic [21:0] sum_b
);

  logic [15:0] term_a;
  logic [15:0] term_b;
  logic [24:0] base_a;
  logic [21:0] base_b;

  // Each term is +h, -h (as ~h plus a carry) or 0 when the sum holds.
  assign term_a = (symbol & {16{plus_a}}) | (~symbol & {16{minus_a}});
  assign term_b = (symbol & {16{plus_b}}) | (~symbol & {16{minus_b}});

  // The preload shifts zeros in from the top lane, so every sum but the
  // bottom one is already clear at its first step. The bottom lane still
  // holds the last result then and loads instead of adding.
  if (LOAD_FIRST) begin : gen_load
    assign base_a = (first && (plus_a || minus_a)) ? 25'd0 : sum_a;
    assign base_b = (first && (plus_b || minus_b)) ? 22'd0 : sum_b;
  end else begin : gen_add
    logic unused_first;
    assign unused_first = first;
    assign base_a       = sum_a;
    assign base_b       = sum_b;
  end

  // history shift
  always_ff @(posedge clk) begin
    symbol <= symbol_in;
  end

  // accumulate, or pass results down the chain
  always_ff @(posedge clk) begin
    if (shift) begin
      sum_a <= sum_a_in;
      sum_b <= sum_b_in;
    end else begin
      sum_a <= base_a + {{9{term_a[15]}}, term_a} + {24'd0, minus_a};
      sum_b <= base_b + {{6{term_b[15]}}, term_b} + {21'd0, minus_b};
    end
  end

endmodule
