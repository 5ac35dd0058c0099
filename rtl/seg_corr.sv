// ============================================================================
// seg_corr.sv  Segment-sync correlator and early-late timing error
// ============================================================================

module seg_corr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             block_rst_n,
  input  logic             scan_en,

  input  logic [9:0]       smp_data,
  input  logic             smp_valid,
  input  logic             ready,

  input  logic [2:0]       leak,
  input  logic [2:0]       ted_shift,
  input  logic [3:0]       lock_count,
  input  logic [15:0]      seg_threshold,

  input  logic             clear_active,
  input  logic [8:0]       clear_address,

  input  logic             acc_read_start,
  input  logic [10:0]      acc_read_phase,
  output logic             acc_read_valid,
  output logic [15:0]      acc_read_data,

  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][8:0]  bank_address,
  output logic [15:0]      bank_write_data,
  input  logic [3:0][15:0] bank_read_data,

  output logic [11:0]      ted_error,
  output logic             ted_valid,
  output logic             sync_seg,

  output logic             sample_accepted,
  output logic             symbol_strobe,
  output logic             symbol_on_time,
  output logic [9:0]       symbol_index,
  output logic [9:0]       symbol_data,
  output logic             symbol_seg_lock,

  output logic             seg_lock,
  output logic [10:0]      peak_phase,
  output logic [15:0]      peak_value
);

  localparam logic [10:0] LAST_PHASE = 11'd1663;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic       smp_valid_q;
  logic [9:0] smp_data_q;
  logic       accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_data_q  <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_data_q  <= smp_data;
    end
  end

  assign accepted        = smp_valid_q & ready;
  assign sample_accepted = accepted;

  // A flop that sees no falling reset edge at power-up is reset only at a
  // clock edge, so every gate is held open while the block reset is asserted.
  // The detector reset of a memory test leaves the gates closed.
  logic gate_open;

  assign gate_open = scan_en | ~block_rst_n;

  // ==========================================================================
  // Phase counter, sample delay line, configuration snapshot
  // ==========================================================================

  // phase_q is the phase of the next sample, sample_phase_q that of the last
  // accepted one. The last sample stays in stages 1 to 5 until the next one
  // is accepted, because accepted samples are at least 5 cycles apart.
  logic [10:0]      phase_q;
  logic [10:0]      sample_phase_q;
  logic [6:0][9:0]  history_q;
  logic [2:0]       leak_q;
  logic [2:0]       ted_shift_q;
  logic [3:0]       lock_count_q;
  logic [15:0]      seg_threshold_q;
  logic             sample_clk;

  // sample clock
  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (gate_open),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q         <= '0;
      sample_phase_q  <= '0;
      history_q       <= '0;
      leak_q          <= '0;
      ted_shift_q     <= '0;
      lock_count_q    <= '0;
      seg_threshold_q <= '0;
    end else begin
      if (phase_q == LAST_PHASE) begin
        phase_q <= '0;
      end else begin
        phase_q <= phase_q + 11'd1;
      end
      sample_phase_q  <= phase_q;
      history_q       <= {history_q[5:0], smp_data_q};
      leak_q          <= leak;
      ted_shift_q     <= ted_shift;
      lock_count_q    <= lock_count;
      seg_threshold_q <= seg_threshold;
    end
  end

  // stage valid flags
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= accepted;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  // ==========================================================================
  // Stage 1: peak phase, segment strobe, symbol index
  // ==========================================================================

  logic [3:0]         lock_counter_q;
  logic               seg_lock_q;
  logic [10:0]        peak_plus;
  logic [10:0]        peak_minus;
  logic               seg_lock_now;
  logic signed [11:0] offset;
  logic [10:0]        symbol_phase;

  assign seg_lock_now = seg_lock_q;

  // u = (ph - P + 6) mod 1664
  assign offset = $signed({1'b0, sample_phase_q}) - $signed({1'b0, peak_phase}) + 12'sd6;

  always_comb begin
    if (offset < 12'sd0) begin
      symbol_phase = 11'(offset + 12'sd1664);
    end else if (offset >= 12'sd1664) begin
      symbol_phase = 11'(offset - 12'sd1664);
    end else begin
      symbol_phase = offset[10:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_seg        <= 1'b0;
      symbol_on_time  <= 1'b0;
      symbol_index    <= '0;
      symbol_data     <= '0;
      symbol_seg_lock <= 1'b0;
    end else begin
      sync_seg        <= valid1 & seg_lock_now & (sample_phase_q == peak_phase);
      symbol_on_time  <= valid1 & ~symbol_phase[0];
      symbol_index    <= symbol_phase[10:1];
      symbol_data     <= history_q[0];
      symbol_seg_lock <= seg_lock_now;
    end
  end

  // ==========================================================================
  // Stage 3: bank read data, leakage, pattern sum
  // ==========================================================================

  // S(n) = x(n) - x(n-2) - x(n-4) + x(n-6), taken from the delay line after
  // the shift of sample n
  logic signed [11:0] pattern_sum;
  logic signed [15:0] stored;
  logic signed [15:0] leaked;
  logic signed [15:0] leaked_q;
  logic signed [11:0] pattern_q;
  logic               stage3_clk;

  assign pattern_sum = 12'($signed(history_q[0])) - 12'($signed(history_q[2]))
                     - 12'($signed(history_q[4])) + 12'($signed(history_q[6]));

  assign stored = $signed(bank_read_data[sample_phase_q[1:0]]);
  assign leaked = stored - (stored >>> leak_q);

  // stage 3 clock
  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (gate_open),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaked_q  <= '0;
      pattern_q <= '0;
    end else begin
      leaked_q  <= leaked;
      pattern_q <= pattern_sum;
    end
  end

  // ==========================================================================
  // Stage 4: accumulator update
  // ==========================================================================

  logic signed [16:0] update_sum;
  logic signed [15:0] updated;
  logic signed [15:0] updated_q;
  logic signed [15:0] updated_prev1_q;
  logic signed [15:0] updated_prev2_q;
  logic               stage4_clk;

  assign update_sum = 17'(leaked_q) + 17'(pattern_q);

  always_comb begin
    if (update_sum > 17'sd32767) begin
      updated = 16'sh7FFF;
    end else if (update_sum < -17'sd32768) begin
      updated = 16'sh8000;
    end else begin
      updated = update_sum[15:0];
    end
  end

  // stage 4 clock
  clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (gate_open),
    .gated_clk   (stage4_clk)
  );

  // updated_q is also the write data of every bank. It is zero from reset
  // through the clear pass, because no sample is accepted before the pass ends.
  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      updated_q       <= '0;
      updated_prev1_q <= '0;
      updated_prev2_q <= '0;
    end else begin
      updated_q       <= updated;
      updated_prev1_q <= updated_q;
      updated_prev2_q <= updated_prev1_q;
    end
  end

  assign bank_write_data = updated_q;

  // ==========================================================================
  // Stage 5: timing error
  // ==========================================================================

  logic signed [16:0] early_late;
  logic signed [16:0] early_late_shifted;
  logic [11:0]        ted_next;
  logic               ted_due;

  assign ted_due            = valid5 & seg_lock_now & (sample_phase_q == peak_plus);
  assign early_late         = 17'(updated_prev2_q) - 17'(updated_q);
  assign early_late_shifted = early_late >>> ted_shift_q;

  always_comb begin
    if (early_late_shifted > 17'sd2047) begin
      ted_next = 12'h7FF;
    end else if (early_late_shifted < -17'sd2048) begin
      ted_next = 12'h800;
    end else begin
      ted_next = early_late_shifted[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ted_error <= '0;
      ted_valid <= 1'b0;
    end else begin
      ted_valid <= ted_due;
      if (ted_due) begin
        ted_error <= ted_next;
      end
    end
  end

  // ==========================================================================
  // Stage 5: peak search and segment lock
  // ==========================================================================

  logic signed [15:0] candidate_value_q;
  logic [10:0]        candidate_phase_q;
  logic               update_wins;
  logic signed [15:0] window_value;
  logic [10:0]        window_phase;
  logic               window_near;
  logic               window_hit;
  logic [3:0]         counter_next;
  logic               peak_clk;

  assign update_wins  = updated_q > candidate_value_q;
  assign window_value = update_wins ? updated_q : candidate_value_q;
  assign window_phase = update_wins ? sample_phase_q : candidate_phase_q;
  assign window_near  = (window_phase == peak_phase) | (window_phase == peak_plus)
                      | (window_phase == peak_minus);
  assign window_hit   = window_near
                      & ($signed({window_value[15], window_value}) > $signed({1'b0, seg_threshold_q}));

  always_comb begin
    if (!window_hit) begin
      counter_next = '0;
    end else if (lock_counter_q == 4'd15) begin
      counter_next = lock_counter_q;
    end else begin
      counter_next = lock_counter_q + 4'd1;
    end
  end

  // peak search clock
  clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (gate_open),
    .gated_clk   (peak_clk)
  );

  // seg_lock is a flag of the window end, so a write of lock_count acts at
  // the next window end and not at once
  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_value_q <= '0;
      candidate_phase_q <= '0;
      peak_phase        <= '0;
      peak_value        <= '0;
      lock_counter_q    <= '0;
      seg_lock_q        <= 1'b0;
    end else begin
      if (sample_phase_q == '0) begin
        candidate_value_q <= updated_q;
        candidate_phase_q <= '0;
      end else if (update_wins) begin
        candidate_value_q <= updated_q;
        candidate_phase_q <= sample_phase_q;
      end
      if (sample_phase_q == LAST_PHASE) begin
        peak_phase     <= window_phase;
        peak_value     <= window_value;
        lock_counter_q <= counter_next;
        seg_lock_q     <= counter_next >= lock_count_q;
      end
    end
  end

  // neighbours of P around the 1,664 phases
  always_comb begin
    if (peak_phase == LAST_PHASE) begin
      peak_plus = '0;
    end else begin
      peak_plus = peak_phase + 11'd1;
    end
    if (peak_phase == '0) begin
      peak_minus = LAST_PHASE;
    end else begin
      peak_minus = peak_phase - 11'd1;
    end
  end

  assign seg_lock      = seg_lock_now;
  assign symbol_strobe = valid2;

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  // Each bank is used by the sample that owns it in stage 1 (read) and stage 5
  // (write). An accumulator readback takes a bank in any other cycle, so it
  // never delays a sample.
  logic              axi_pending_q;
  logic [10:0]       axi_phase_q;
  logic [3:0]        sample_read;
  logic [3:0]        sample_write;
  logic [3:0]        axi_read;
  logic              axi_grant;
  logic              bank_clock_on;
  logic              bank_clk;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sample_read[b]  = accepted & (phase_q[1:0] == 2'(b));
      sample_write[b] = valid4 & (sample_phase_q[1:0] == 2'(b));
      axi_read[b]     = axi_pending_q & (axi_phase_q[1:0] == 2'(b))
                      & ~clear_active & ~sample_read[b] & ~sample_write[b];
    end
  end

  assign axi_grant = |axi_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (clear_active) begin
          bank_enable[b] <= 1'b1;
          bank_write[b]  <= 1'b1;
        end else if (sample_write[b]) begin
          bank_enable[b] <= 1'b1;
          bank_write[b]  <= 1'b1;
        end else if (sample_read[b]) begin
          bank_enable[b] <= 1'b1;
          bank_write[b]  <= 1'b0;
        end else if (axi_read[b]) begin
          bank_enable[b] <= 1'b1;
          bank_write[b]  <= 1'b0;
        end else begin
          bank_enable[b] <= 1'b0;
          bank_write[b]  <= 1'b0;
        end
      end
    end
  end

  // bank address clock
  assign bank_clock_on = clear_active | accepted | valid4 | axi_pending_q;

  clock_gate u_gate_bank (
    .clk         (clk),
    .enable      (bank_clock_on),
    .test_enable (gate_open),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_address <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (clear_active) begin
          bank_address[b] <= clear_address;
        end else if (sample_write[b]) begin
          bank_address[b] <= sample_phase_q[10:2];
        end else if (sample_read[b]) begin
          bank_address[b] <= phase_q[10:2];
        end else if (axi_read[b]) begin
          bank_address[b] <= axi_phase_q[10:2];
        end
      end
    end
  end

  // ==========================================================================
  // Accumulator readback
  // ==========================================================================

  logic [2:0] axi_stage_q;
  logic       readback_clock_on;
  logic       readback_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_pending_q  <= 1'b0;
      axi_stage_q    <= '0;
      acc_read_valid <= 1'b0;
    end else begin
      if (acc_read_start) begin
        axi_pending_q <= 1'b1;
      end else if (axi_grant) begin
        axi_pending_q <= 1'b0;
      end
      axi_stage_q    <= {axi_stage_q[1:0], axi_grant};
      acc_read_valid <= axi_stage_q[2];
    end
  end

  // readback clock
  assign readback_clock_on = acc_read_start | axi_stage_q[2];

  clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (readback_clock_on),
    .test_enable (gate_open),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_phase_q   <= '0;
      acc_read_data <= '0;
    end else begin
      if (acc_read_start) begin
        axi_phase_q <= acc_read_phase;
      end
      if (axi_stage_q[2]) begin
        acc_read_data <= bank_read_data[axi_phase_q[1:0]];
      end
    end
  end

endmodule
