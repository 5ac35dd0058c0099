// ============================================================================
// capture.sv  On-time symbol history ring and field hand-over
// ============================================================================

module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_rst_n,
  input  logic        scan_en,

  input  logic        symbol_on_time,
  input  logic [9:0]  symbol_data,
  input  logic        field_detect,
  input  logic        measured_parity,

  input  logic [24:0] echo_threshold,
  input  logic [2:0]  rounds,
  input  logic [23:0] mode_symbols,

  input  logic        engine_busy,
  input  logic        history_release,
  output logic        field_start,
  output logic [10:0] field_base,
  output logic        field_parity,
  output logic [24:0] field_echo_threshold,
  output logic [2:0]  field_rounds,
  output logic [23:0] field_mode_symbols,
  output logic        field_skipped,
  output logic        field_busy,

  input  logic        hist_enable,
  input  logic        hist_write,
  input  logic [9:0]  hist_word,
  input  logic [31:0] hist_mask,
  input  logic [31:0] hist_write_data,
  output logic [31:0] hist_read_data,

  output logic [1:0]  ring_enable,
  output logic [1:0]  ring_write,
  output logic [8:0]  ring_address,
  output logic [31:0] ring_mask,
  output logic [31:0] ring_write_data,
  input  logic [31:0] ring0_read_data,
  input  logic [31:0] ring1_read_data
);

  typedef enum logic [1:0] {
    WRITING  = 2'd0,
    FILLING  = 2'd1,
    HANDOVER = 2'd2,
    STOPPED  = 2'd3
  } capture_state_t;

  capture_state_t state_q;
  logic [10:0]    index_q;
  logic [10:0]    stop_index_q;
  logic           write_symbol;
  logic           last_write;

  // A flop that sees no falling reset edge at power-up is reset only at a
  // clock edge, so every gate is held open while the block reset is asserted.
  // The detector reset of a memory test leaves the gates closed.
  logic gate_open;

  assign gate_open = scan_en | ~block_rst_n;

  // ==========================================================================
  // Ring writes
  // ==========================================================================

  logic        capture_enable0_q;
  logic        capture_enable1_q;
  logic [8:0]  capture_address_q;
  logic        capture_high_q;
  logic [9:0]  capture_symbol_q;
  logic [15:0] ring_symbol;
  logic        ring_clk;

  assign write_symbol = symbol_on_time & ((state_q == WRITING) | (state_q == FILLING));
  assign last_write   = write_symbol & (state_q == FILLING) & (index_q == stop_index_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable0_q <= 1'b0;
      capture_enable1_q <= 1'b0;
    end else begin
      capture_enable0_q <= write_symbol & ~index_q[10];
      capture_enable1_q <= write_symbol & index_q[10];
    end
  end

  // ring write clock
  clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (symbol_on_time),
    .test_enable (gate_open),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q           <= '0;
      capture_address_q <= '0;
      capture_high_q    <= 1'b0;
      capture_symbol_q  <= '0;
    end else begin
      if (write_symbol) begin
        index_q           <= index_q + 11'd1;
        capture_address_q <= index_q[9:1];
        capture_high_q    <= index_q[0];
        capture_symbol_q  <= symbol_data;
      end
    end
  end

  // 16 * x in both halves, the mask picks one
  assign ring_symbol = {{2{capture_symbol_q[9]}}, capture_symbol_q, 4'b0000};

  // ==========================================================================
  // Idle history count
  // ==========================================================================

  // A field is started only from 575 symbols (k = -60 to 514) written since
  // the engine last went idle, so its history holds no symbol from before a
  // capture stop.
  localparam logic [9:0] IDLE_SYMBOLS = 10'd575;

  logic [2:0] busy_delay_q;
  logic       count_hold;
  logic [9:0] idle_symbols_q;
  logic       history_full;

  // The count takes a symbol on the third edge after its sample is
  // registered, so the busy flag is stretched by three cycles. A sample
  // registered on or before the edge that takes the last beat is then not
  // counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_delay_q <= '0;
    end else begin
      busy_delay_q <= {busy_delay_q[1:0], field_busy};
    end
  end

  assign count_hold = field_busy | busy_delay_q[2];

  // Capture writes at least 636 symbols while a field is busy, so the count
  // is cleared on a symbol edge before the engine goes idle.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_symbols_q <= IDLE_SYMBOLS;
    end else if (count_hold) begin
      idle_symbols_q <= '0;
    end else if (!history_full) begin
      idle_symbols_q <= idle_symbols_q + 10'd1;
    end
  end

  assign history_full = idle_symbols_q == IDLE_SYMBOLS;

  // ==========================================================================
  // Field hand-over
  // ==========================================================================

  logic detect_free;
  logic handover_clk;

  // When the detection arrives, index_q and the idle count have already
  // taken the k = 514 symbol and the next on-time symbol is at least 10 cycles
  // away. index_q is then the index of symbol 515, so symbol 1,150 is at
  // index_q + 635. A detection while a field is busy finds the count cleared
  // by its own k = 514 symbol or an earlier one.
  assign detect_free = field_detect & history_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= WRITING;
      field_start   <= 1'b0;
      field_skipped <= 1'b0;
      field_parity  <= 1'b0;
    end else begin
      field_start   <= 1'b0;
      field_skipped <= field_detect & ~detect_free;
      case (state_q)
        WRITING: begin
          if (detect_free) begin
            state_q <= FILLING;
          end
        end
        FILLING: begin
          if (last_write) begin
            state_q <= HANDOVER;
          end
        end
        HANDOVER: begin
          state_q      <= STOPPED;
          field_start  <= 1'b1;
          field_parity <= measured_parity;
        end
        default: begin
          if (history_release) begin
            state_q <= WRITING;
          end
        end
      endcase
    end
  end

  // hand-over clock
  clock_gate u_gate_handover (
    .clk         (clk),
    .enable      (field_detect),
    .test_enable (gate_open),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_index_q         <= '0;
      field_echo_threshold <= '0;
      field_rounds         <= '0;
      field_mode_symbols   <= '0;
    end else if (detect_free) begin
      stop_index_q         <= index_q + 11'd635;
      field_echo_threshold <= echo_threshold;
      field_mode_symbols   <= mode_symbols;
      if (rounds == 3'd0) begin
        field_rounds <= 3'd1;
      end else if (rounds > 3'd4) begin
        field_rounds <= 3'd4;
      end else begin
        field_rounds <= rounds;
      end
    end
  end

  assign field_busy = (state_q != WRITING) | engine_busy;
  assign field_base = stop_index_q - 11'd1150;

  // ==========================================================================
  // Port mux
  // ==========================================================================

  // The engine takes the ring ports from the cycle after the last capture
  // write has been at the pins until the release.
  logic engine_owns;

  assign engine_owns = state_q == STOPPED;

  always_comb begin
    if (engine_owns) begin
      ring_enable     = {hist_enable & hist_word[9], hist_enable & ~hist_word[9]};
      ring_write      = {2{hist_write}};
      ring_address    = hist_word[8:0];
      ring_mask       = hist_mask;
      ring_write_data = hist_write_data;
    end else begin
      ring_enable     = {capture_enable1_q, capture_enable0_q};
      ring_write      = 2'b11;
      ring_address    = capture_address_q;
      ring_mask       = capture_high_q ? 32'hFFFF_0000 : 32'h0000_FFFF;
      ring_write_data = {ring_symbol, ring_symbol};
    end
  end

  // read data select, two cycles behind the request
  logic read_high_q;
  logic read_high_d2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_high_q    <= 1'b0;
      read_high_d2_q <= 1'b0;
    end else begin
      if (hist_enable & ~hist_write) begin
        read_high_q <= hist_word[9];
      end
      read_high_d2_q <= read_high_q;
    end
  end

  assign hist_read_data = read_high_d2_q ? ring1_read_data : ring0_read_data;

endmodule
