// ============================================================================
// lane_feed.sv  History and reference stream into the lanes
// ============================================================================

module lane_feed #(
  parameter int LANES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_rst_n,
  input  logic        scan_en,
  input  logic        engine_busy,
  input  logic        start,
  input  logic [10:0] field_base,
  output logic        hist_read,
  output logic [9:0]  hist_read_word,
  input  logic [31:0] hist_read_data,
  output logic        feed_run,
  output logic        feed_shift,
  output logic        feed_plus_a,
  output logic        feed_minus_a,
  output logic        feed_plus_b,
  output logic        feed_minus_b,
  output logic        feed_first,
  output logic        feed_result,
  output logic [15:0] feed_symbol
);

  localparam int          BATCHES    = (512 + LANES - 1) / LANES;
  localparam logic [9:0]  PRELOAD_END = 10'(LANES - 2);
  localparam logic [9:0]  FLUSH_END   = 10'(LANES - 1);
  localparam logic [3:0]  BATCH_END   = 4'(BATCHES - 1);

  typedef enum logic [1:0] {
    IDLE,
    PRELOAD,
    STEPS,
    FLUSH
  } feed_state_t;

  feed_state_t state;
  logic [9:0]  count;
  logic [3:0]  batch;
  logic [10:0] ring_index;

  logic        entry_run;
  logic        entry_shift;
  logic        entry_a_enable;
  logic        entry_b_enable;
  logic        entry_first;
  logic        entry_result;
  logic        entry_half;
  logic        reference_value;
  logic        reference_start;
  logic        reference_advance;

  logic [7:0]  delay1;
  logic [7:0]  delay2;
  logic [7:0]  delay3;

  logic        gate_open;
  logic        feed_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // Every register here, the generator's included, changes only while the
  // engine is busy. The delay and feed registers settle within four cycles of
  // the last entry, and the history read data changes only after the engine's
  // own reads, which end at least 512 cycles before engine_busy falls.

  assign gate_open = scan_en | ~block_rst_n;

  clock_gate u_gate_feed (
    .clk         (clk),
    .enable      (engine_busy),
    .test_enable (gate_open),
    .gated_clk   (feed_clk)
  );

  // ==========================================================================
  // Entry sequence
  // ==========================================================================
  // A batch is LANES - 1 preload entries followed by the steps k = 4 to 640.
  // Symbols enter in ring order from h(4 + lowest lag), so that at step k
  // every lane holds h(k + its lag). After the last batch, LANES flush
  // entries shift the last results out.

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      batch      <= '0;
      ring_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= PRELOAD;
            count      <= '0;
            batch      <= '0;
            ring_index <= field_base - 11'd60;
          end
        end

        PRELOAD: begin
          ring_index <= ring_index + 11'd1;
          if (count == PRELOAD_END) begin
            state <= STEPS;
            count <= 10'd4;
          end else begin
            count <= count + 10'd1;
          end
        end

        STEPS: begin
          if (count == 10'd640) begin
            count <= '0;
            if (batch == BATCH_END) begin
              state <= FLUSH;
            end else begin
              state      <= PRELOAD;
              batch      <= batch + 4'd1;
              ring_index <= ring_index - 11'd635;
            end
          end else begin
            count      <= count + 10'd1;
            ring_index <= ring_index + 11'd1;
          end
        end

        FLUSH: begin
          count <= count + 10'd1;
          if (count == FLUSH_END) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // entry flags
  assign entry_run      = (state != IDLE);
  assign entry_shift    = (state == PRELOAD) || ((state == FLUSH) && (count != FLUSH_END));
  assign entry_a_enable = (state == STEPS) && (count <= 10'd514);
  assign entry_b_enable = (state == STEPS) && (count >= 10'd578);
  assign entry_first    = (state == STEPS) && ((count == 10'd4) || (count == 10'd578));
  assign entry_result   = ((state == PRELOAD) && (batch != 4'd0))
                       || ((state == STEPS) && (count == 10'd4) && (batch != 4'd0))
                       || (state == FLUSH);
  assign entry_half     = ring_index[0];

  // One word read serves two symbols, because the wrapper holds its read data
  // until the next read.
  assign hist_read      = ((state == PRELOAD) && ((count == 10'd0) || !ring_index[0]))
                       || ((state == STEPS) && !ring_index[0]);
  assign hist_read_word = ring_index[10:1];

  // ==========================================================================
  // Reference symbols
  // ==========================================================================
  // The lanes use r(k) for k = 4 to 514 and r0(k) for k = 578 to 640, so the
  // generator runs with parity 0 and never reaches the mode symbols.

  assign reference_start   = (state == PRELOAD) && (count == PRELOAD_END);
  assign reference_advance = (state == STEPS);

  ref_gen u_ref_gen (
    .clk          (feed_clk),
    .rst_n        (rst_n),
    .start        (reference_start),
    .start_index  (11'sd4),
    .advance      (reference_advance),
    .parity       (1'b0),
    .mode_symbols (24'd0),
    .value        (reference_value),
    .known        ()
  );

  // ==========================================================================
  // Alignment with the history read data
  // ==========================================================================

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
    end else begin
      delay1 <= {entry_run, entry_shift, entry_a_enable, entry_b_enable, entry_first, entry_result,
                 reference_value, entry_half};
      delay2 <= delay1;
      delay3 <= delay2;
    end
  end

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_run       <= 1'b0;
      feed_shift     <= 1'b0;
      feed_plus_a    <= 1'b0;
      feed_minus_a   <= 1'b0;
      feed_plus_b    <= 1'b0;
      feed_minus_b   <= 1'b0;
      feed_first     <= 1'b0;
      feed_result    <= 1'b0;
      feed_symbol    <= '0;
    end else begin
      feed_run       <= delay3[7];
      feed_shift     <= delay3[6];
      feed_plus_a    <= delay3[5] && delay3[1];
      feed_minus_a   <= delay3[5] && !delay3[1];
      feed_plus_b    <= delay3[4] && delay3[1];
      feed_minus_b   <= delay3[4] && !delay3[1];
      feed_first     <= delay3[3];
      feed_result    <= delay3[2];
      feed_symbol    <= delay3[0] ? hist_read_data[31:16] : hist_read_data[15:0];
    end
  end

endmodule
