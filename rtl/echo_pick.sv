// ============================================================================
// echo_pick.sv  Main path and echo ranking, profile values
// ============================================================================

module echo_pick #(
  parameter int LANES = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             first_round,
  input  logic [8:0]       main_address,
  input  logic [24:0]      echo_threshold,
  input  logic             result_valid,
  input  logic [24:0]      result_a,
  input  logic [21:0]      result_b,
  output logic             profile_write,
  output logic [8:0]       profile_address,
  output logic [15:0]      profile_amplitude,
  output logic             done,
  output logic [8:0]       pick_main_address,
  output logic [15:0]      pick_main_amplitude,
  output logic [21:0]      pick_main_b,
  output logic [3:0]       echo_valid,
  output logic [3:0][8:0]  echo_address,
  output logic [3:0][15:0] echo_amplitude
);

  localparam int         RESULTS    = ((512 + LANES - 1) / LANES) * LANES;
  localparam logic [9:0] RESULT_END = 10'(RESULTS - 1);

  // input stage
  logic [9:0]        result_count;
  logic              input_valid;
  logic              input_last;
  logic [8:0]        input_address;
  logic [24:0]       input_a;
  logic [21:0]       input_b;

  // magnitude and rounding stage
  logic              scaled_valid;
  logic              scaled_last;
  logic [8:0]        scaled_address;
  logic [24:0]       scaled_magnitude;
  logic [16:0]       scaled_rounded;
  logic [21:0]       scaled_b;

  // candidate stage
  logic              candidate_valid;
  logic              candidate_last;
  logic [8:0]        candidate_address;
  logic [24:0]       candidate_magnitude;
  logic [15:0]       candidate_amplitude;
  logic              candidate_above;
  logic              candidate_main;
  logic [21:0]       candidate_b;
  logic [15:0]       saturated;

  // ranked list, best first
  logic [4:0]        entry_valid;
  logic [4:0][24:0]  entry_magnitude;
  logic [4:0][8:0]   entry_address;
  logic [4:0][15:0]  entry_amplitude;
  logic [4:0]        entry_above;
  logic [21:0]       entry_b;
  logic [15:0]       residual_amplitude;
  logic              eligible;
  logic [4:0]        better;
  logic [4:0]        take_candidate;
  logic [4:0]        take_previous;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  // Results arrive in rising lag. Lags above +447 (count 512 and up) are
  // counted but neither written nor ranked.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count  <= '0;
      input_valid   <= 1'b0;
      input_last    <= 1'b0;
      input_address <= '0;
      input_a       <= '0;
      input_b       <= '0;
    end else begin
      if (start) begin
        result_count <= '0;
      end else if (result_valid) begin
        result_count <= result_count + 10'd1;
      end
      input_valid   <= result_valid && !result_count[9];
      input_last    <= result_valid && (result_count == RESULT_END);
      input_address <= result_count[8:0];
      input_a       <= result_a;
      input_b       <= result_b;
    end
  end

  // ==========================================================================
  // Magnitude and rounding
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid     <= 1'b0;
      scaled_last      <= 1'b0;
      scaled_address   <= '0;
      scaled_magnitude <= '0;
      scaled_rounded   <= '0;
      scaled_b         <= '0;
    end else begin
      scaled_valid     <= input_valid;
      scaled_last      <= input_last;
      scaled_address   <= input_address;
      scaled_magnitude <= input_a[24] ? (~input_a + 25'd1) : input_a;
      scaled_rounded   <= 17'(({input_a[24], input_a} + {{10{input_a[24]}}, input_a[24:9]} + 26'd256) >> 9);
      scaled_b         <= input_b;
    end
  end

  // amp(A) = sat16((A + (A >>> 9) + 256) >>> 9)
  always_comb begin
    if (scaled_rounded[16] && !scaled_rounded[15]) begin
      saturated = 16'h8000;
    end else if (!scaled_rounded[16] && scaled_rounded[15]) begin
      saturated = 16'h7fff;
    end else begin
      saturated = scaled_rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid     <= 1'b0;
      candidate_last      <= 1'b0;
      candidate_address   <= '0;
      candidate_magnitude <= '0;
      candidate_amplitude <= '0;
      candidate_above     <= 1'b0;
      candidate_main      <= 1'b0;
      candidate_b         <= '0;
    end else begin
      candidate_valid     <= scaled_valid;
      candidate_last      <= scaled_last;
      candidate_address   <= scaled_address;
      candidate_magnitude <= scaled_magnitude;
      candidate_amplitude <= saturated;
      candidate_above     <= scaled_magnitude > echo_threshold;
      candidate_main      <= scaled_address == main_address;
      candidate_b         <= scaled_b;
    end
  end

  // ==========================================================================
  // Ranking
  // ==========================================================================
  // A later result never has a lower lag, so it moves ahead of an entry only
  // with a strictly larger magnitude and ties keep the lower lag first.

  assign eligible = candidate_valid && (first_round || !candidate_main);

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      better[j] = !entry_valid[j] || (candidate_magnitude > entry_magnitude[j]);
    end
    take_candidate[0] = better[0];
    take_previous[0]  = 1'b0;
    for (int j = 1; j < 5; j++) begin
      take_candidate[j] = better[j] && !better[j - 1];
      take_previous[j]  = better[j - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_magnitude <= '0;
      entry_address   <= '0;
      entry_amplitude <= '0;
      entry_above     <= '0;
    end else if (start) begin
      entry_valid <= '0;
    end else if (eligible) begin
      for (int j = 0; j < 5; j++) begin
        if (take_candidate[j]) begin
          entry_valid[j]     <= 1'b1;
          entry_magnitude[j] <= candidate_magnitude;
          entry_address[j]   <= candidate_address;
          entry_amplitude[j] <= candidate_amplitude;
          entry_above[j]     <= candidate_above;
        end else if (take_previous[j]) begin
          entry_valid[j]     <= entry_valid[j - 1];
          entry_magnitude[j] <= entry_magnitude[j - 1];
          entry_address[j]   <= entry_address[j - 1];
          entry_amplitude[j] <= entry_amplitude[j - 1];
          entry_above[j]     <= entry_above[j - 1];
        end
      end
    end
  end

  // B is kept only for the lag in first place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_b <= '0;
    end else if (eligible && better[0]) begin
      entry_b <= candidate_b;
    end
  end

  // residual at the main lag in rounds 2 to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_amplitude <= '0;
    end else if (candidate_valid && candidate_main) begin
      residual_amplitude <= candidate_amplitude;
    end
  end

  // ==========================================================================
  // Profile values and completion
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_write     <= 1'b0;
      profile_address   <= '0;
      profile_amplitude <= '0;
      done              <= 1'b0;
    end else begin
      profile_write     <= candidate_valid;
      profile_address   <= candidate_address;
      profile_amplitude <= candidate_amplitude;
      done              <= candidate_last;
    end
  end

  // ==========================================================================
  // Picks of the round
  // ==========================================================================
  // Round 1 takes the first entry as the main path and the next four as
  // echoes. Later rounds never rank the main lag, so the first four entries
  // are the echoes and the main amplitude is the residual.

  assign pick_main_address   = entry_address[0];
  assign pick_main_b         = entry_b;
  assign pick_main_amplitude = first_round ? entry_amplitude[0] : residual_amplitude;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (first_round) begin
        echo_valid[j]     = entry_valid[j + 1] && entry_above[j + 1];
        echo_address[j]   = entry_address[j + 1];
        echo_amplitude[j] = entry_amplitude[j + 1];
      end else begin
        echo_valid[j]     = entry_valid[j] && entry_above[j];
        echo_address[j]   = entry_address[j];
        echo_amplitude[j] = entry_amplitude[j];
      end
    end
  end

endmodule
