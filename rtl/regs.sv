// ============================================================================
// regs.sv  Configuration, status and readback windows
// ============================================================================

module regs #(
  parameter int LANES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        link_request,
  output logic        link_ack,
  input  logic [1:0]  request_tag,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [27:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        reply_valid,
  output logic [1:0]  reply_tag,
  output logic        reply_error,
  output logic [31:0] reply_data,

  output logic [2:0]  leak,
  output logic [2:0]  ted_shift,
  output logic [3:0]  lock_count,
  output logic [15:0] seg_threshold,
  output logic [19:0] field_threshold,
  output logic [3:0]  max_misses,
  output logic [24:0] echo_threshold,
  output logic [2:0]  rounds,
  output logic [23:0] mode_symbols,
  output logic        link_ready,

  input  logic        core_ready,
  input  logic        seg_lock,
  input  logic [10:0] peak_phase,
  input  logic [15:0] peak_value,
  input  logic        sync_lock,
  input  logic        sync_parity,
  input  logic        field_busy,
  input  logic        field_skipped,
  input  logic        estimate_sent,
  input  logic        parity_mismatch,
  input  logic [2:0]  rounds_done,
  input  logic [9:0]  main_lag,
  input  logic [15:0] main_estimate,
  input  logic [21:0] main_b,

  output logic        acc_read_start,
  output logic [10:0] acc_read_phase,
  input  logic        acc_read_valid,
  input  logic [15:0] acc_read_data,

  output logic        prof_read_request,
  output logic [8:0]  prof_read_address,
  input  logic        prof_read_grant,
  input  logic        prof_read_valid,
  input  logic [31:0] prof_read_return,

  output logic        mbist_start,
  output logic        mbist_abort,
  output logic        inject_every,
  output logic [3:0]  inject_element,
  output logic [6:0]  inject_macros,
  output logic [8:0]  inject_address,
  output logic        window_busy,
  input  logic        detector_reset,
  input  logic        mbist_pending,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_aborted,
  input  logic        mbist_pass,
  input  logic [6:0]  fail_flags,
  input  logic [7:0]  fail_count,
  input  logic        fail_valid,
  input  logic [8:0]  fail_address,
  input  logic [3:0]  fail_element,
  input  logic [1:0]  fail_operation,
  input  logic [1:0]  fail_expected,
  input  logic [2:0]  fail_macro
);

  localparam logic [15:0] ID_CODE    = 16'h5653;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // ==========================================================================
  // Request decode
  // ==========================================================================

  // The request registers hold for two clk cycles. The tag of the last request
  // served keeps each one to a single event.
  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    PROF_WAIT = 2'd1,
    ACC_WAIT  = 2'd2
  } regs_state_t;

  regs_state_t state_q;
  logic [1:0]  served_tag_q;
  logic        linked_q;
  logic        discard_q;
  logic        new_request;
  logic        in_registers;
  logic        in_mbist;
  logic        in_words;
  logic        in_prof;
  logic        in_acc;
  logic        start_held;
  logic        mbist_busy;
  logic        window_read;
  logic [27:0] strobe_mask;
  logic        gate_open;

  assign new_request  = linked_q & ~link_request & (state_q == IDLE) & (request_tag != served_tag_q);
  assign in_registers = request_address < 12'd12;
  assign in_mbist     = (request_address[11:2] == 10'd4) & (request_address[1:0] != 2'd3);
  assign in_words     = in_registers | in_mbist;
  assign in_prof      = request_address[11:9] == 3'b001;
  assign in_acc       = request_address[11] & (request_address[10:0] < 11'd1664);
  assign strobe_mask  = {{4{request_strobe[3]}}, {8{request_strobe[2]}},
                         {8{request_strobe[1]}}, {8{request_strobe[0]}}};

  // Window reads are refused from a pending memory test start until the
  // clear pass after the test, so no readback is in flight when the detector
  // reset asserts. A start still in its flop counts as pending, unless an
  // abort goes with it.
  assign start_held  = mbist_start & ~mbist_abort;
  assign mbist_busy  = mbist_pending | mbist_running | start_held;
  assign window_read = ~request_write & (in_prof | in_acc) & ~mbist_busy;
  assign window_busy = state_q != IDLE;

  // open in shift and during reset
  assign gate_open = scan_en | ~rst_n;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [31:0] seg_config_word;
  logic [31:0] seg_threshold_word;
  logic [31:0] field_config_word;
  logic [31:0] echo_threshold_word;
  logic [31:0] rounds_word;
  logic [31:0] mode_symbols_word;

  assign seg_config_word     = {20'd0, lock_count, 1'b0, ted_shift, 1'b0, leak};
  assign seg_threshold_word  = {16'd0, seg_threshold};
  assign field_config_word   = {4'd0, max_misses, 4'd0, field_threshold};
  assign echo_threshold_word = {7'd0, echo_threshold};
  assign rounds_word         = {29'd0, rounds};
  assign mode_symbols_word   = {8'd0, mode_symbols};

  logic        write_event;
  logic [27:0] current_word;
  logic [27:0] written;

  assign write_event = new_request & request_write & in_registers;

  always_comb begin
    case (request_address[3:0])
      4'h2:    current_word = seg_config_word[27:0];
      4'h3:    current_word = seg_threshold_word[27:0];
      4'h4:    current_word = field_config_word[27:0];
      4'h5:    current_word = echo_threshold_word[27:0];
      4'h6:    current_word = rounds_word[27:0];
      4'h7:    current_word = mode_symbols_word[27:0];
      default: current_word = '0;
    endcase
  end

  assign written = (current_word & ~strobe_mask) | (request_data & strobe_mask);

  // The enable is wider than write_event and two gate levels shallower.
  logic config_clock_on;
  logic config_clk;

  assign config_clock_on = request_write & (request_tag != served_tag_q);

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_clock_on),
    .test_enable (gate_open),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      leak            <= 3'd4;
      ted_shift       <= 3'd4;
      lock_count      <= 4'd3;
      seg_threshold   <= 16'h1000;
      field_threshold <= 20'h10000;
      max_misses      <= 4'd2;
      echo_threshold  <= 25'h80000;
      rounds          <= 3'd4;
      mode_symbols    <= 24'h0A5F5A;
    end else if (write_event) begin
      case (request_address[3:0])
        4'h2: begin
          leak       <= written[2:0];
          ted_shift  <= written[6:4];
          lock_count <= written[11:8];
        end
        4'h3: begin
          seg_threshold <= written[15:0];
        end
        4'h4: begin
          field_threshold <= written[19:0];
          max_misses      <= written[27:24];
        end
        4'h5: begin
          echo_threshold <= written[24:0];
        end
        4'h6: begin
          rounds <= written[2:0];
        end
        4'h7: begin
          mode_symbols <= written[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Memory test control
  // ==========================================================================

  logic [27:0] control_word;
  logic [27:0] control_written;
  logic        control_write;
  logic [4:0]  unused_control;

  // start and abort read 0
  assign control_word    = {3'd0, inject_address, 1'b0, inject_macros, inject_element, 1'b0,
                            inject_every, 2'd0};
  assign control_written = (control_word & ~strobe_mask) | (request_data & strobe_mask);
  assign control_write   = new_request & request_write & in_mbist & (request_address[1:0] == 2'd0);
  assign unused_control  = {control_written[27:25], control_written[15], control_written[3]};

  // Start and abort are registered here, because they cross the die to
  // mbist_ctrl. An abort is passed on in any state, and mbist_ctrl lets it win
  // over a start that reaches it in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      mbist_abort <= 1'b0;
    end else begin
      mbist_start <= control_write & control_written[0] & ~mbist_busy;
      mbist_abort <= control_write & control_written[1];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_every   <= 1'b0;
      inject_element <= '0;
      inject_macros  <= '0;
      inject_address <= '0;
    end else if (control_write & ~mbist_busy) begin
      inject_every   <= control_written[2];
      inject_element <= control_written[7:4];
      inject_macros  <= control_written[14:8];
      inject_address <= control_written[24:16];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] sent_count_q;
  logic [15:0] skipped_count_q;
  logic        count_clock_on;
  logic        count_clk;

  assign count_clock_on = estimate_sent | field_skipped;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_clock_on),
    .test_enable (gate_open),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count_q    <= '0;
      skipped_count_q <= '0;
    end else begin
      if (estimate_sent) begin
        sent_count_q <= sent_count_q + 16'd1;
      end
      if (field_skipped) begin
        skipped_count_q <= skipped_count_q + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Link readiness
  // ==========================================================================

  // AXI4-Lite transfers wait for the first clear pass after rst_n, and go on
  // through the detector reset of a memory test.
  logic link_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_open_q <= 1'b0;
    end else if (core_ready) begin
      link_open_q <= 1'b1;
    end
  end

  assign link_ready = core_ready | link_open_q;

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [31:0] register_value;
  logic [31:0] status_word;
  logic [31:0] fail_word;
  logic [31:0] mbist_value;
  logic [31:0] word_value;

  always_comb begin
    case (request_address[3:0])
      4'h0:    register_value = {ID_CODE, ID_VERSION, 8'(LANES)};
      4'h1:    register_value = {21'd0, rounds_done, 2'd0, parity_mismatch, field_busy,
                                 sync_parity, sync_lock, seg_lock, core_ready};
      4'h2:    register_value = seg_config_word;
      4'h3:    register_value = seg_threshold_word;
      4'h4:    register_value = field_config_word;
      4'h5:    register_value = echo_threshold_word;
      4'h6:    register_value = rounds_word;
      4'h7:    register_value = mode_symbols_word;
      4'h8:    register_value = {peak_value, 5'd0, peak_phase};
      4'h9:    register_value = {main_estimate, 6'd0, main_lag};
      4'hA:    register_value = {skipped_count_q, sent_count_q};
      4'hB:    register_value = {10'd0, main_b};
      default: register_value = '0;
    endcase
  end

  // While a start is held, both words read as mbist_ctrl will hold them one
  // edge later (pending alone, no results), so a read that meets the start
  // never mixes the new pending bit with the previous test's results.
  assign status_word = start_held ? 32'd1
                                  : {8'd0, fail_count, 1'b0, fail_flags, 3'd0,
                                     mbist_pass, mbist_aborted, mbist_done, mbist_running, mbist_pending};
  assign fail_word   = start_held ? 32'd0
                                  : {fail_valid, 4'd0, fail_macro, 4'd0, fail_expected, fail_operation,
                                     fail_element, 3'd0, fail_address};

  always_comb begin
    case (request_address[1:0])
      2'd0:    mbist_value = {4'd0, control_word};
      2'd1:    mbist_value = status_word;
      2'd2:    mbist_value = fail_word;
      default: mbist_value = '0;
    endcase
  end

  assign word_value = in_mbist ? mbist_value : register_value;

  // ==========================================================================
  // Requests, readback and replies
  // ==========================================================================

  // A link request drops the pending reply. A readback already issued still
  // returns, and its data is then discarded. A readback cut by the detector
  // reset is answered with SLVERR.
  logic readback_return;
  logic readback_cut;

  assign readback_return = ((state_q == PROF_WAIT) & prof_read_valid)
                         | ((state_q == ACC_WAIT) & acc_read_valid);
  assign readback_cut    = (state_q != IDLE) & detector_reset & ~readback_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= IDLE;
      served_tag_q      <= '0;
      linked_q          <= 1'b0;
      discard_q         <= 1'b0;
      link_ack          <= 1'b0;
      reply_valid       <= 1'b0;
      acc_read_start    <= 1'b0;
      prof_read_request <= 1'b0;
    end else begin
      acc_read_start <= 1'b0;
      link_ack       <= link_request;

      if (link_request) begin
        served_tag_q <= request_tag;
        linked_q     <= 1'b1;
        reply_valid  <= 1'b0;
        if (state_q != IDLE) begin
          discard_q <= 1'b1;
        end
      end

      if (new_request) begin
        served_tag_q <= request_tag;
        if (!window_read) begin
          reply_valid <= 1'b1;
        end else if (in_prof) begin
          reply_valid       <= 1'b0;
          state_q           <= PROF_WAIT;
          prof_read_request <= 1'b1;
        end else begin
          reply_valid    <= 1'b0;
          state_q        <= ACC_WAIT;
          acc_read_start <= 1'b1;
        end
      end

      if (prof_read_grant) begin
        prof_read_request <= 1'b0;
      end

      if (readback_return) begin
        state_q   <= IDLE;
        discard_q <= 1'b0;
        if (!discard_q & !link_request) begin
          reply_valid <= 1'b1;
        end
      end

      if (readback_cut) begin
        state_q           <= IDLE;
        discard_q         <= 1'b0;
        prof_read_request <= 1'b0;
        if (!discard_q & !link_request) begin
          reply_valid <= 1'b1;
        end
      end
    end
  end

  // reply and readback address
  logic reply_clock_on;
  logic reply_clk;

  assign reply_clock_on = (request_tag != served_tag_q) | prof_read_valid | acc_read_valid | readback_cut;

  clock_gate u_gate_reply (
    .clk         (clk),
    .enable      (reply_clock_on),
    .test_enable (gate_open),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_tag         <= '0;
      reply_error       <= 1'b0;
      reply_data        <= '0;
      acc_read_phase    <= '0;
      prof_read_address <= '0;
    end else begin
      if (new_request) begin
        reply_tag <= request_tag;
        if (request_write | (~in_words & ~window_read)) begin
          reply_error <= ~in_words;
          reply_data  <= '0;
        end else if (in_words) begin
          reply_error <= 1'b0;
          reply_data  <= word_value;
        end else if (in_prof) begin
          prof_read_address <= request_address[8:0];
        end else begin
          acc_read_phase <= request_address[10:0];
        end
      end

      if (readback_return & !discard_q & !link_request) begin
        reply_error <= 1'b0;
        if (state_q == PROF_WAIT) begin
          reply_data <= prof_read_return;
        end else begin
          reply_data <= {{16{acc_read_data[15]}}, acc_read_data};
        end
      end

      if (readback_cut & !discard_q & !link_request) begin
        reply_error <= 1'b1;
        reply_data  <= '0;
      end
    end
  end

endmodule
