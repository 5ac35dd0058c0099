// ============================================================================
// field_sync.sv  Field-sync detection, flywheel and parity
// ============================================================================

module field_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_rst_n,
  input  logic        scan_en,

  input  logic        sample_accepted,
  input  logic [19:0] field_threshold,
  input  logic [3:0]  max_misses,

  input  logic        symbol_strobe,
  input  logic        symbol_on_time,
  input  logic [9:0]  symbol_index,
  input  logic [9:0]  symbol_data,
  input  logic        symbol_seg_lock,

  output logic        sync_field,
  output logic        sync_parity,
  output logic        sync_lock,
  output logic        field_detect,
  output logic        measured_parity
);

  // ==========================================================================
  // Known sequences
  // ==========================================================================

  // bit k holds p(k - 4) for k = 4 to 514
  function automatic logic [1023:0] pn511_by_symbol();
    logic [1023:0] table_bits;
    logic [8:0]    state;
    logic          feedback;
    table_bits = '0;
    state      = 9'b000000010;
    for (int i = 0; i < 511; i++) begin
      table_bits[i + 4] = state[8];
      feedback          = state[1] ^ state[2] ^ state[4] ^ state[5] ^ state[7] ^ state[8];
      state             = {state[7:0], feedback};
    end
    return table_bits;
  endfunction

  // bit i holds q(i) for i = 0 to 62
  function automatic logic [63:0] pn63_bits();
    logic [63:0] table_bits;
    logic [5:0]  state;
    logic        feedback;
    table_bits = '0;
    state      = 6'b111001;
    for (int i = 0; i < 63; i++) begin
      table_bits[i] = state[5];
      feedback      = state[4] ^ state[5];
      state         = {state[4:0], feedback};
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] PN511 = pn511_by_symbol();
  localparam logic [63:0]   PN63  = pn63_bits();

  // A flop that sees no falling reset edge at power-up is reset only at a
  // clock edge, so every gate is held open while the block reset is asserted.
  // The detector reset of a memory test leaves the gates closed.
  logic gate_open;

  assign gate_open = scan_en | ~block_rst_n;

  // ==========================================================================
  // Configuration snapshot
  // ==========================================================================

  logic [19:0] threshold_q;
  logic [3:0]  max_misses_q;
  logic        sample_clk;

  // sample clock
  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_accepted),
    .test_enable (gate_open),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q  <= '0;
      max_misses_q <= '0;
    end else begin
      threshold_q  <= field_threshold;
      max_misses_q <= max_misses;
    end
  end

  // ==========================================================================
  // Lag-0 correlation
  // ==========================================================================

  // 511 and 63 terms of at most 512 fit in 19 and 16 bits.
  // A sample that repeats the symbol index of the previous on-time sample
  // (P moved up by one at the window boundary) is left out, and a lower index
  // than the previous one starts a new segment.
  logic [9:0]         last_index_q;
  logic               new_symbol;
  logic               backward;
  logic [5:0]         pn63_index;
  logic signed [10:0] plus_term;
  logic signed [10:0] minus_term;
  logic signed [10:0] term511;
  logic signed [10:0] term63;
  logic signed [18:0] sum511_q;
  logic signed [15:0] sum63_q;
  logic signed [18:0] base511;
  logic signed [15:0] base63;
  logic               in511;
  logic               in63;

  assign new_symbol = symbol_strobe & symbol_on_time & (symbol_index != last_index_q);
  assign backward   = symbol_index < last_index_q;
  assign in511      = (symbol_index >= 10'd4) & (symbol_index <= 10'd514);
  assign in63       = (symbol_index >= 10'd578) & (symbol_index <= 10'd640);
  assign pn63_index = 6'(symbol_index - 10'd578);

  assign plus_term  = 11'($signed(symbol_data));
  assign minus_term = -plus_term;
  assign term511    = PN511[symbol_index] ? plus_term : minus_term;
  assign term63     = PN63[pn63_index] ? plus_term : minus_term;

  assign base511 = (backward | (symbol_index <= 10'd4)) ? 19'sd0 : sum511_q;
  assign base63  = (backward | (symbol_index <= 10'd578)) ? 16'sd0 : sum63_q;

  logic       symbol_clock_on;
  logic       symbol_clk;
  logic       lost3;
  logic       start3;
  logic       end511_3;
  logic       end63_3;

  // symbol clock
  assign symbol_clock_on = new_symbol;

  clock_gate u_gate_symbol (
    .clk         (clk),
    .enable      (symbol_clock_on),
    .test_enable (gate_open),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index_q <= '1;
      sum511_q     <= '0;
      sum63_q      <= '0;
    end else begin
      last_index_q <= symbol_index;
      if (in511) begin
        sum511_q <= base511 + 19'(term511);
      end else begin
        sum511_q <= base511;
      end
      if (in63) begin
        sum63_q <= base63 + 16'(term63);
      end else begin
        sum63_q <= base63;
      end
    end
  end

  // segment events, one cycle behind the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost3    <= 1'b0;
      start3   <= 1'b0;
      end511_3 <= 1'b0;
      end63_3  <= 1'b0;
    end else begin
      lost3    <= symbol_strobe & ~symbol_seg_lock;
      start3   <= new_symbol & backward & symbol_seg_lock;
      end511_3 <= new_symbol & (symbol_index == 10'd514) & symbol_seg_lock;
      end63_3  <= new_symbol & (symbol_index == 10'd640);
    end
  end

  // ==========================================================================
  // Flywheel
  // ==========================================================================

  localparam logic [8:0] LAST_SEGMENT = 9'd312;

  logic       locked_q;
  logic [8:0] segment_q;
  logic [4:0] misses_q;
  logic       detected_q;
  logic       detect;
  logic       tested;
  logic       miss_limit;
  logic       segment_clock_on;
  logic       segment_clk;

  assign detect     = $signed({{2{sum511_q[18]}}, sum511_q}) > $signed({1'b0, threshold_q});
  assign tested     = ~locked_q | (segment_q == '0);
  assign miss_limit = (misses_q + 5'd1) > {1'b0, max_misses_q};

  // detection strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_detect <= 1'b0;
      sync_field   <= 1'b0;
    end else begin
      field_detect <= ~lost3 & end511_3 & tested & detect;
      sync_field   <= ~lost3 & end63_3 & (detected_q | (locked_q & (segment_q == '0)));
    end
  end

  // flywheel clock
  assign segment_clock_on = lost3 | start3 | end511_3 | end63_3;

  clock_gate u_gate_segment (
    .clk         (clk),
    .enable      (segment_clock_on),
    .test_enable (gate_open),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q        <= 1'b0;
      segment_q       <= '0;
      misses_q        <= '0;
      detected_q      <= 1'b0;
      sync_parity     <= 1'b0;
      measured_parity <= 1'b0;
    end else begin
      if (end63_3) begin
        measured_parity <= sum63_q[15];
      end
      if (lost3) begin
        locked_q   <= 1'b0;
        detected_q <= 1'b0;
      end else begin
        if (start3) begin
          detected_q <= 1'b0;
          if (segment_q == LAST_SEGMENT) begin
            segment_q <= '0;
          end else begin
            segment_q <= segment_q + 9'd1;
          end
        end
        if (end511_3 & tested) begin
          if (detect) begin
            locked_q   <= 1'b1;
            segment_q  <= '0;
            misses_q   <= '0;
            detected_q <= 1'b1;
          end else if (locked_q) begin
            misses_q <= misses_q + 5'd1;
            if (miss_limit) begin
              locked_q <= 1'b0;
            end
          end
        end
        if (end63_3) begin
          if (detected_q) begin
            sync_parity <= sum63_q[15];
          end else if (locked_q & (segment_q == '0)) begin
            sync_parity <= ~sync_parity;
          end
        end
      end
    end
  end

  assign sync_lock = locked_q;

endmodule
