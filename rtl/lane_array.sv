// ============================================================================
// lane_array.sv  Correlator lanes with shared history shift
// ============================================================================

module lane_array #(
  parameter int LANES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        feed_run,
  input  logic        feed_shift,
  input  logic        feed_plus_a,
  input  logic        feed_minus_a,
  input  logic        feed_plus_b,
  input  logic        feed_minus_b,
  input  logic        feed_first,
  input  logic        feed_result,
  input  logic [15:0] feed_symbol,
  output logic        result_valid,
  output logic [24:0] result_a,
  output logic [21:0] result_b
);

  localparam int GROUPS = LANES / 8;

  logic [GROUPS-1:1]      stage_run;
  logic [GROUPS-1:0]      stage_shift;
  logic [GROUPS-1:0]      stage_plus_a;
  logic [GROUPS-1:0]      stage_minus_a;
  logic [GROUPS-1:0]      stage_plus_b;
  logic [GROUPS-1:0]      stage_minus_b;
  logic [GROUPS-1:0]      stage_first;
  logic [GROUPS-1:0]      stage_result;
  logic [GROUPS-1:0]      group_enable;
  logic [GROUPS-1:0]      group_clk;

  logic [LANES-1:1][15:0] symbol;
  logic [LANES-1:0][24:0] sum_a;
  logic [LANES-1:0][21:0] sum_b;
  logic [LANES-1:0][15:0] symbol_above;
  logic [LANES-1:0][24:0] sum_a_above;
  logic [LANES-1:0][21:0] sum_b_above;

  logic [GROUPS-2:0][15:0] boundary_symbol;
  logic [GROUPS-2:0][24:0] boundary_a;
  logic [GROUPS-2:0][21:0] boundary_b;

  // Step flags enter at the top group and move down one group per cycle.
  // Every group boundary adds one register to the history and result chains
  // as well, so each lane still pairs r(k) with h(k + lag).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_run       <= '0;
      stage_shift     <= '0;
      stage_plus_a    <= '0;
      stage_minus_a   <= '0;
      stage_plus_b    <= '0;
      stage_minus_b   <= '0;
      stage_first     <= '0;
      stage_result    <= '0;
    end else begin
      stage_run       <= {feed_run,       stage_run[GROUPS-1:2]};
      stage_shift     <= {feed_shift,     stage_shift[GROUPS-1:1]};
      stage_plus_a    <= {feed_plus_a,    stage_plus_a[GROUPS-1:1]};
      stage_minus_a   <= {feed_minus_a,   stage_minus_a[GROUPS-1:1]};
      stage_plus_b    <= {feed_plus_b,    stage_plus_b[GROUPS-1:1]};
      stage_minus_b   <= {feed_minus_b,   stage_minus_b[GROUPS-1:1]};
      stage_first     <= {feed_first,     stage_first[GROUPS-1:1]};
      stage_result    <= {feed_result,    stage_result[GROUPS-1:1]};
    end
  end

  // A group's clock runs in each cycle in which a step enters it, which is
  // also the cycle in which its lanes act on the step before. The last step of
  // every stream acts on nothing (the final flush step), so no update is lost.
  assign group_enable = {feed_run, stage_run[GROUPS-1:1]};

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // group boundary registers
  for (genvar g = 0; g < GROUPS - 1; g++) begin : gen_boundary
    always_ff @(posedge group_clk[g]) begin
      boundary_symbol[g] <= symbol[8 * g + 8];
      boundary_a[g]      <= sum_a[8 * g + 8];
      boundary_b[g]      <= sum_b[8 * g + 8];
    end
  end

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    if (i == LANES - 1) begin : gen_top
      assign symbol_above[i] = feed_symbol;
      assign sum_a_above[i]  = '0;
      assign sum_b_above[i]  = '0;
    end else if (i % 8 == 7) begin : gen_edge
      assign symbol_above[i] = boundary_symbol[i / 8];
      assign sum_a_above[i]  = boundary_a[i / 8];
      assign sum_b_above[i]  = boundary_b[i / 8];
    end else begin : gen_inner
      assign symbol_above[i] = symbol[i + 1];
      assign sum_a_above[i]  = sum_a[i + 1];
      assign sum_b_above[i]  = sum_b[i + 1];
    end

    // lane 0 passes no symbol down
    if (i == 0) begin : gen_bottom
      lane #(
        .LOAD_FIRST (1'b1)
      ) u_lane (
        .clk       (group_clk[0]),
        .symbol_in (symbol_above[i]),
        .sum_a_in  (sum_a_above[i]),
        .sum_b_in  (sum_b_above[i]),
        .plus_a    (stage_plus_a[0]),
        .minus_a   (stage_minus_a[0]),
        .plus_b    (stage_plus_b[0]),
        .minus_b   (stage_minus_b[0]),
        .first     (stage_first[0]),
        .shift     (stage_shift[0]),
        .symbol    (),
        .sum_a     (sum_a[i]),
        .sum_b     (sum_b[i])
      );
    end else begin : gen_upper
      lane u_lane (
        .clk       (group_clk[i / 8]),
        .symbol_in (symbol_above[i]),
        .sum_a_in  (sum_a_above[i]),
        .sum_b_in  (sum_b_above[i]),
        .plus_a    (stage_plus_a[i / 8]),
        .minus_a   (stage_minus_a[i / 8]),
        .plus_b    (stage_plus_b[i / 8]),
        .minus_b   (stage_minus_b[i / 8]),
        .first     (stage_first[i / 8]),
        .shift     (stage_shift[i / 8]),
        .symbol    (symbol[i]),
        .sum_a     (sum_a[i]),
        .sum_b     (sum_b[i])
      );
    end
  end

  // lane 0 is the output end of the result chain
  assign result_valid = stage_result[0];
  assign result_a     = sum_a[0];
  assign result_b     = sum_b[0];

endmodule
