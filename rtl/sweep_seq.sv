// ============================================================================
// sweep_seq.sv  Channel estimate engine and its round sequence
// ============================================================================

module sweep_seq #(
  parameter int LANES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_rst_n,
  input  logic        scan_en,
  input  logic        field_start,
  input  logic [10:0] field_base,
  input  logic        field_parity,
  input  logic [24:0] echo_threshold,
  input  logic [2:0]  rounds,
  input  logic [23:0] mode_symbols,
  input  logic        est_ready,
  input  logic        prof_read_request,
  input  logic [8:0]  prof_read_address,
  output logic        prof_read_grant,
  output logic        prof_read_valid,
  output logic [31:0] prof_read_return,
  output logic        clear_active,
  output logic [8:0]  clear_address,
  output logic        clear_done,
  output logic        engine_busy,
  output logic        history_release,
  output logic        hist_enable,
  output logic        hist_write,
  output logic [9:0]  hist_word,
  output logic [31:0] hist_mask,
  output logic [31:0] hist_write_data,
  input  logic [31:0] hist_read_data,
  output logic        prof_enable,
  output logic        prof_write,
  output logic [8:0]  prof_address,
  output logic [31:0] prof_mask,
  output logic [31:0] prof_write_data,
  input  logic [31:0] prof_read_data,
  output logic [31:0] est_data,
  output logic        est_valid,
  output logic        estimate_sent,
  output logic        estimate_sending,
  output logic [2:0]  rounds_done,
  output logic        parity_mismatch,
  output logic [9:0]  main_lag,
  output logic [15:0] main_estimate,
  output logic [21:0] main_b
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    SWEEP,
    UPDATE,
    OUTPUT
  } phase_t;

  phase_t            phase;
  logic [10:0]       base;
  logic              parity;
  logic [2:0]        round;
  logic [2:0]        round_limit;
  logic              round_first;
  logic              more_rounds;
  logic              next_round;
  logic [8:0]        main_address;
  logic [15:0]       main_value;
  logic [21:0]       main_sum_b;
  logic              sweep_start;
  logic              pick_clock_on;
  logic              subtract_start;
  logic              subtract_clock_on;
  logic              subtract_clock_on_q;
  logic              output_start;
  logic [2:0]        update_step;
  logic [1:0]        update_wait;
  logic              update_waiting;
  logic [1:0]        echo_select;

  // clock gates
  logic              gate_open;
  logic              pick_run;
  logic              subtract_run;
  logic              hist_data_run;
  logic              clear_clock_on;
  logic              clear_clk;
  logic              round_clock_on;
  logic              round_clk;
  logic              prof_data_clock_on;
  logic              prof_data_clk;
  logic              hist_data_clk;

  // lane stream
  logic              feed_read;
  logic [9:0]        feed_word;
  logic              feed_run;
  logic              feed_shift;
  logic              feed_plus_a;
  logic              feed_minus_a;
  logic              feed_plus_b;
  logic              feed_minus_b;
  logic              feed_first;
  logic              feed_result;
  logic [15:0]       feed_symbol;
  logic              result_valid;
  logic [24:0]       result_a;
  logic [21:0]       result_b;

  // picks
  logic              pick_clk;
  logic              pick_profile_write;
  logic [8:0]        pick_profile_address;
  logic [15:0]       pick_profile_amplitude;
  logic              pick_done;
  logic [8:0]        pick_main_address;
  logic [15:0]       pick_main_amplitude;
  logic [21:0]       pick_main_b;
  logic [3:0]        echo_valid;
  logic [3:0][8:0]   echo_address;
  logic [3:0][15:0]  echo_amplitude;

  // subtraction
  logic              subtract_clk;
  logic              subtract_enable;
  logic              subtract_write;
  logic [9:0]        subtract_word;
  logic [31:0]       subtract_mask;
  logic [31:0]       subtract_data;
  logic              subtract_done;
  logic [4:0]        path_valid;
  logic [4:0][8:0]   path_address;
  logic [4:0][15:0]  path_amplitude;

  // estimate output
  logic              output_read;
  logic [8:0]        output_address;
  logic              output_done;

  // prof requests of the engine
  logic              engine_enable;
  logic              engine_write;
  logic [8:0]        engine_address;
  logic [31:0]       engine_mask;
  logic [31:0]       engine_data;
  logic              readback_grant;
  logic              readback_sent;

  function automatic logic [15:0] add_saturated(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] sum;
    sum = {left[15], left} + {right[15], right};
    if (sum[16] != sum[15]) begin
      add_saturated = sum[16] ? 16'h8000 : 16'h7fff;
    end else begin
      add_saturated = sum[15:0];
    end
  endfunction

  // open in shift and during the block reset, not the detector reset
  assign gate_open = scan_en | ~block_rst_n;

  // These enables, and those of the clear and prof data groups, are high
  // while the detector is in reset. They are masked with that reset, so the
  // gates stay closed in a memory test, which holds the detector reset alone.
  assign pick_run      = pick_clock_on & rst_n;
  assign subtract_run  = subtract_clock_on & rst_n;
  assign hist_data_run = subtract_clock_on_q & rst_n;

  // ==========================================================================
  // Units
  // ==========================================================================

  lane_feed #(
    .LANES (LANES)
  ) u_lane_feed (
    .clk            (clk),
    .rst_n          (rst_n),
    .block_rst_n    (block_rst_n),
    .scan_en        (scan_en),
    .engine_busy    (engine_busy),
    .start          (sweep_start),
    .field_base     (base),
    .hist_read      (feed_read),
    .hist_read_word (feed_word),
    .hist_read_data (hist_read_data),
    .feed_run       (feed_run),
    .feed_shift     (feed_shift),
    .feed_plus_a    (feed_plus_a),
    .feed_minus_a   (feed_minus_a),
    .feed_plus_b    (feed_plus_b),
    .feed_minus_b   (feed_minus_b),
    .feed_first     (feed_first),
    .feed_result    (feed_result),
    .feed_symbol    (feed_symbol)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .feed_run       (feed_run),
    .feed_shift     (feed_shift),
    .feed_plus_a    (feed_plus_a),
    .feed_minus_a   (feed_minus_a),
    .feed_plus_b    (feed_plus_b),
    .feed_minus_b   (feed_minus_b),
    .feed_first     (feed_first),
    .feed_result    (feed_result),
    .feed_symbol    (feed_symbol),
    .result_valid   (result_valid),
    .result_a       (result_a),
    .result_b       (result_b)
  );

  clock_gate u_gate_pick (
    .clk         (clk),
    .enable      (pick_run),
    .test_enable (gate_open),
    .gated_clk   (pick_clk)
  );

  echo_pick #(
    .LANES (LANES)
  ) u_echo_pick (
    .clk                 (pick_clk),
    .rst_n               (rst_n),
    .start               (sweep_start),
    .first_round         (round_first),
    .main_address        (main_address),
    .echo_threshold      (echo_threshold),
    .result_valid        (result_valid),
    .result_a            (result_a),
    .result_b            (result_b),
    .profile_write       (pick_profile_write),
    .profile_address     (pick_profile_address),
    .profile_amplitude   (pick_profile_amplitude),
    .done                (pick_done),
    .pick_main_address   (pick_main_address),
    .pick_main_amplitude (pick_main_amplitude),
    .pick_main_b         (pick_main_b),
    .echo_valid          (echo_valid),
    .echo_address        (echo_address),
    .echo_amplitude      (echo_amplitude)
  );

  // the main path is subtracted in every pass, with the residual after round 1
  assign path_valid     = {echo_valid, 1'b1};
  assign path_address   = {echo_address, main_address};
  assign path_amplitude = {echo_amplitude, pick_main_amplitude};

  clock_gate u_gate_subtract (
    .clk         (clk),
    .enable      (subtract_run),
    .test_enable (gate_open),
    .gated_clk   (subtract_clk)
  );

  ghost_sub u_ghost_sub (
    .clk             (subtract_clk),
    .rst_n           (rst_n),
    .start           (subtract_start),
    .field_base      (base),
    .parity          (parity),
    .mode_symbols    (mode_symbols),
    .path_valid      (path_valid),
    .path_address    (path_address),
    .path_amplitude  (path_amplitude),
    .hist_enable     (subtract_enable),
    .hist_write      (subtract_write),
    .hist_word       (subtract_word),
    .hist_mask       (subtract_mask),
    .hist_write_data (subtract_data),
    .hist_read_data  (hist_read_data),
    .done            (subtract_done)
  );

  est_out u_est_out (
    .clk                (clk),
    .rst_n              (rst_n),
    .block_rst_n        (block_rst_n),
    .scan_en            (scan_en),
    .start              (output_start),
    .main_address       (main_address),
    .main_estimate      (main_value),
    .prof_read          (output_read),
    .prof_read_address  (output_address),
    .prof_read_estimate (prof_read_data[31:16]),
    .est_ready          (est_ready),
    .est_data           (est_data),
    .est_valid          (est_valid),
    .done               (output_done)
  );

  // ==========================================================================
  // Round sequence
  // ==========================================================================
  // After round 1 a pass and round 2 always follow, after a later round only
  // when it picked an echo, and never after the last round.

  assign round_first = (round == 3'd1);
  assign more_rounds = (round != round_limit) && (round_first || (echo_valid != 4'd0));
  assign next_round  = (phase == UPDATE) && (update_step == 3'd5) && !subtract_clock_on;
  assign echo_select = 2'(update_step - 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase               <= CLEAR;
      engine_busy         <= 1'b0;
      sweep_start         <= 1'b0;
      pick_clock_on       <= 1'b1;
      subtract_start      <= 1'b0;
      subtract_clock_on   <= 1'b1;
      subtract_clock_on_q <= 1'b1;
      output_start        <= 1'b0;
      history_release     <= 1'b0;
      estimate_sent       <= 1'b0;
      update_step         <= '0;
      update_wait         <= '0;
      update_waiting      <= 1'b0;
    end else begin
      sweep_start         <= 1'b0;
      subtract_start      <= 1'b0;
      output_start        <= 1'b0;
      history_release     <= 1'b0;
      estimate_sent       <= 1'b0;
      subtract_clock_on_q <= subtract_clock_on;

      if (subtract_done) begin
        subtract_clock_on <= 1'b0;
      end

      case (phase)
        // Clear pass: prof here, the accumulator banks at the top. The gated
        // units run their clocks during the block reset, so that a simulation
        // that starts with the reset already low still resets them.
        CLEAR: begin
          pick_clock_on     <= 1'b0;
          subtract_clock_on <= 1'b0;
          if (clear_active && (clear_address == 9'd511)) begin
            phase <= IDLE;
          end
        end

        IDLE: begin
          if (field_start) begin
            engine_busy   <= 1'b1;
            sweep_start   <= 1'b1;
            pick_clock_on <= 1'b1;
            phase         <= SWEEP;
          end
        end

        SWEEP: begin
          if (pick_done) begin
            pick_clock_on  <= 1'b0;
            update_step    <= '0;
            update_waiting <= 1'b0;
            phase          <= UPDATE;
            if (more_rounds) begin
              subtract_start    <= 1'b1;
              subtract_clock_on <= 1'b1;
            end else begin
              history_release <= 1'b1;
            end
          end
        end

        // estimate of the round's paths, ghost_sub runs meanwhile
        UPDATE: begin
          if (update_waiting) begin
            update_wait <= update_wait + 2'd1;
            if (update_wait == 2'd2) begin
              update_waiting <= 1'b0;
              update_step    <= update_step + 3'd1;
            end
          end else if (update_step == 3'd0) begin
            update_step <= 3'd1;
          end else if (update_step != 3'd5) begin
            if (echo_valid[echo_select] && !round_first) begin
              update_waiting <= 1'b1;
              update_wait    <= '0;
            end else begin
              update_step <= update_step + 3'd1;
            end
          end else if (next_round) begin
            if (more_rounds) begin
              sweep_start   <= 1'b1;
              pick_clock_on <= 1'b1;
              phase         <= SWEEP;
            end else begin
              output_start <= 1'b1;
              phase        <= OUTPUT;
            end
          end
        end

        OUTPUT: begin
          if (output_done) begin
            engine_busy   <= 1'b0;
            estimate_sent <= 1'b1;
            phase         <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // clear pass counter
  assign clear_clock_on = (phase == CLEAR) & rst_n;

  clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (clear_clock_on),
    .test_enable (gate_open),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active  <= 1'b0;
      clear_address <= '0;
      clear_done    <= 1'b0;
    end else begin
      if (!clear_active) begin
        clear_active <= 1'b1;
      end else if (clear_address == 9'd511) begin
        clear_active <= 1'b0;
        clear_done   <= 1'b1;
      end else begin
        clear_address <= clear_address + 9'd1;
      end
    end
  end

  // field, main path and status
  // Each event is taken only in its own phase, so the gate passes exactly the
  // edges at which the group loads
  assign round_clock_on = ((phase == IDLE) & field_start) | ((phase == SWEEP) & pick_done) |
                          (!update_waiting & next_round);

  clock_gate u_gate_round (
    .clk         (clk),
    .enable      (round_clock_on),
    .test_enable (gate_open),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      base            <= '0;
      parity          <= 1'b0;
      round           <= 3'd1;
      round_limit     <= 3'd1;
      main_address    <= '0;
      main_value      <= '0;
      main_sum_b      <= '0;
      rounds_done     <= '0;
      parity_mismatch <= 1'b0;
      main_lag        <= '0;
      main_estimate   <= '0;
      main_b          <= '0;
    end else if (phase == IDLE) begin
      base        <= field_base;
      parity      <= field_parity;
      round       <= 3'd1;
      round_limit <= (rounds == 3'd0) ? 3'd1 : ((rounds > 3'd4) ? 3'd4 : rounds);
    end else if (phase == SWEEP) begin
      if (round_first) begin
        main_address <= pick_main_address;
        main_value   <= pick_main_amplitude;
        main_sum_b   <= pick_main_b;
      end else begin
        main_value <= add_saturated(main_value, pick_main_amplitude);
      end
    end else if (more_rounds) begin
      round <= round + 3'd1;
    end else begin
      rounds_done     <= round;
      parity_mismatch <= main_sum_b[21] != parity;
      main_lag        <= {1'b0, main_address} - 10'd64;
      main_estimate   <= main_value;
      main_b          <= main_sum_b;
    end
  end

  // A memory test start waits while the estimate is sent. The first beat is
  // offered at least five cycles after the phase begins, later than the
  // detector reset of a start taken in the cycle before.
  assign estimate_sending = phase == OUTPUT;

  // ==========================================================================
  // prof port
  // ==========================================================================
  // The engine's own accesses never overlap and take priority. A readback
  // goes out in a cycle the engine leaves free, and the longest busy stretch
  // (the estimate scan, 512 reads) is shorter than one batch.

  always_comb begin
    engine_enable  = 1'b0;
    engine_write   = 1'b0;
    engine_address = '0;
    engine_mask    = '0;
    engine_data    = '0;
    case (phase)
      CLEAR: begin
        engine_enable  = clear_active;
        engine_write   = 1'b1;
        engine_address = clear_address;
        engine_mask    = 32'hffff_ffff;
      end

      // the first sweep of a field also clears the estimate half
      SWEEP: begin
        engine_enable  = pick_profile_write;
        engine_write   = 1'b1;
        engine_address = pick_profile_address;
        engine_mask    = round_first ? 32'hffff_ffff : 32'h0000_ffff;
        engine_data    = {16'h0000, pick_profile_amplitude};
      end

      UPDATE: begin
        engine_mask = 32'hffff_0000;
        if (update_waiting) begin
          engine_enable  = (update_wait == 2'd2);
          engine_write   = 1'b1;
          engine_address = echo_address[echo_select];
          engine_data    = {add_saturated(prof_read_data[31:16], echo_amplitude[echo_select]), 16'h0000};
        end else if (update_step == 3'd0) begin
          engine_enable  = 1'b1;
          engine_write   = 1'b1;
          engine_address = main_address;
          engine_data    = {main_value, 16'h0000};
        end else if (update_step != 3'd5) begin
          engine_enable  = echo_valid[echo_select];
          engine_write   = round_first;
          engine_address = echo_address[echo_select];
          engine_data    = {echo_amplitude[echo_select], 16'h0000};
        end
      end

      OUTPUT: begin
        engine_enable  = output_read;
        engine_address = output_address;
      end

      default: begin
        engine_enable = 1'b0;
      end
    endcase
  end

  // a request is still high in the cycle of its grant
  assign readback_grant = !engine_enable && prof_read_request && !prof_read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_enable     <= 1'b0;
      prof_write      <= 1'b0;
      prof_address    <= '0;
      prof_read_grant <= 1'b0;
      readback_sent   <= 1'b0;
      prof_read_valid <= 1'b0;
    end else begin
      prof_enable     <= engine_enable || readback_grant;
      prof_write      <= engine_enable && engine_write;
      prof_address    <= engine_enable ? engine_address : prof_read_address;
      prof_read_grant <= readback_grant;
      readback_sent   <= prof_read_grant;
      prof_read_valid <= readback_sent;
    end
  end

  // Mask and data are zero in IDLE and OUTPUT. They change in a field, in the
  // clear pass, or in the first IDLE cycle after it, when prof_enable is high.
  assign prof_data_clock_on = (engine_busy | ~clear_done | prof_enable) & rst_n;

  clock_gate u_gate_prof_data (
    .clk         (clk),
    .enable      (prof_data_clock_on),
    .test_enable (gate_open),
    .gated_clk   (prof_data_clk)
  );

  always_ff @(posedge prof_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_mask       <= '0;
      prof_write_data <= '0;
    end else begin
      prof_mask       <= engine_mask;
      prof_write_data <= engine_data;
    end
  end

  assign prof_read_return = prof_read_data;

  // ==========================================================================
  // hist port
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_enable <= 1'b0;
      hist_write  <= 1'b0;
      hist_word   <= '0;
    end else begin
      hist_enable <= subtract_clock_on ? subtract_enable : feed_read;
      hist_write  <= subtract_clock_on && subtract_write;
      hist_word   <= subtract_clock_on ? subtract_word : feed_word;
    end
  end

  // ghost_sub's mask and data change only on its own clock, so the copies
  // change only in the cycle after one with subtract_clock_on high.
  clock_gate u_gate_hist_data (
    .clk         (clk),
    .enable      (hist_data_run),
    .test_enable (gate_open),
    .gated_clk   (hist_data_clk)
  );

  always_ff @(posedge hist_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_mask       <= '0;
      hist_write_data <= '0;
    end else begin
      hist_mask       <= subtract_mask;
      hist_write_data <= subtract_data;
    end
  end

endmodule
