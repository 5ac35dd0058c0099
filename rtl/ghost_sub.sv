// ============================================================================
// ghost_sub.sv  Subtracts the picked paths from the history
// ============================================================================

module ghost_sub (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [10:0]      field_base,
  input  logic             parity,
  input  logic [23:0]      mode_symbols,
  input  logic [4:0]       path_valid,
  input  logic [4:0][8:0]  path_address,
  input  logic [4:0][15:0] path_amplitude,
  output logic             hist_enable,
  output logic             hist_write,
  output logic [9:0]       hist_word,
  output logic [31:0]      hist_mask,
  output logic [31:0]      hist_write_data,
  input  logic [31:0]      hist_read_data,
  output logic             done
);

  // h(-60) to h(+1,150) always spans 606 words, with one unused half at
  // the start (odd first ring index) or at the end (even)
  localparam logic [9:0]  WORDS       = 10'd606;
  localparam logic [10:0] SYMBOL_LAST = 11'd1211;

  logic              read_slot;
  logic [9:0]        reads_left;
  logic [9:0]        writes_left;
  logic [9:0]        read_word;
  logic [9:0]        write_word;
  logic              odd_start;
  logic [3:0]        read_delay;
  logic [10:0]       symbol_count;
  logic              read_now;
  logic              write_now;

  logic              symbol_present;
  logic              symbol_high;
  logic              symbol_in_range;
  logic [15:0]       symbol;
  logic [4:0]        reference_value;
  logic [4:0]        reference_known;
  logic [4:0]        path_active;
  logic [10:0]       path_start [5];

  // pipeline
  logic              term_valid;
  logic              term_high;
  logic              term_in_range;
  logic [15:0]       term_symbol;
  logic [4:0][16:0]  term;
  logic [4:0]        term_carry;
  logic              partial_valid;
  logic              partial_high;
  logic              partial_in_range;
  logic [17:0]       partial_01;
  logic [17:0]       partial_23;
  logic [17:0]       partial_symbol;
  logic              partial_carry_1;
  logic              partial_carry_3;
  logic              total_valid;
  logic              total_high;
  logic              total_in_range;
  logic [18:0]       total_paths;
  logic [17:0]       total_symbol;
  logic              total_carry_3;
  logic [19:0]       difference;
  logic [15:0]       saturated;
  logic [15:0]       low_symbol;
  logic              low_in_range;
  logic [31:0]       word_data;
  logic [31:0]       word_mask;
  logic              write_pending;

  // ==========================================================================
  // Word reads and writes
  // ==========================================================================
  // Reads and writes alternate on the port. A word read in a read slot comes
  // back through the pipeline in time for the write slot nine cycles later.

  assign read_now  = (reads_left != 10'd0) && read_slot;
  assign write_now = write_pending && !read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot   <= 1'b0;
      reads_left  <= '0;
      writes_left <= '0;
      read_word   <= '0;
      write_word  <= '0;
      odd_start   <= 1'b0;
      done        <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
      done      <= 1'b0;
      if (start) begin
        read_slot   <= 1'b1;
        reads_left  <= WORDS;
        writes_left <= WORDS;
        read_word   <= 10'((field_base - 11'd60) >> 1);
        write_word  <= 10'((field_base - 11'd60) >> 1);
        odd_start   <= field_base[0];
      end else begin
        if (read_now) begin
          reads_left <= reads_left - 10'd1;
          read_word  <= read_word + 10'd1;
        end
        if (write_now) begin
          writes_left <= writes_left - 10'd1;
          write_word  <= write_word + 10'd1;
          done        <= (writes_left == 10'd1);
        end
      end
    end
  end

  assign hist_enable     = read_now || write_now;
  assign hist_write      = write_now;
  assign hist_word       = write_now ? write_word : read_word;
  assign hist_mask       = word_mask;
  assign hist_write_data = word_data;

  // ==========================================================================
  // Symbols of the read word
  // ==========================================================================
  // Read data arrives three cycles after the request. The low half is taken
  // in that cycle and the high half in the next one.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay   <= '0;
      symbol_count <= '0;
    end else begin
      read_delay <= {read_delay[2:0], read_now};
      if (start) begin
        symbol_count <= '0;
      end else if (symbol_present) begin
        symbol_count <= symbol_count + 11'd1;
      end
    end
  end

  assign symbol_present  = read_delay[2] || read_delay[3];
  assign symbol_high     = read_delay[3];
  assign symbol          = symbol_high ? hist_read_data[31:16] : hist_read_data[15:0];
  assign symbol_in_range = symbol_present
                        && !((symbol_count == 11'd0) && odd_start)
                        && !((symbol_count == SYMBOL_LAST) && !odd_start);

  // ==========================================================================
  // Reference symbols of each path
  // ==========================================================================
  // Path p needs r(i - l) from i = -60, so its generator starts at
  // -60 - l = 4 - (l + 64) and steps with every symbol in range.

  for (genvar p = 0; p < 5; p++) begin : gen_path
    assign path_start[p] = 11'd4 - {2'b00, path_address[p]};

    ref_gen u_ref_gen (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (start),
      .start_index  (path_start[p]),
      .advance      (symbol_in_range),
      .parity       (parity),
      .mode_symbols (mode_symbols),
      .value        (reference_value[p]),
      .known        (reference_known[p])
    );
  end

  assign path_active = path_valid & reference_known;

  // ==========================================================================
  // h'(i) = sat16(h(i) - sum of a * r(i - l))
  // ==========================================================================
  // A path with r = +1 subtracts a, which is added as ~a plus a carry. The
  // five carries enter the adders one per stage.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid    <= 1'b0;
      term_high     <= 1'b0;
      term_in_range <= 1'b0;
      term_symbol   <= '0;
      term          <= '0;
      term_carry    <= '0;
    end else begin
      term_valid    <= symbol_present;
      term_high     <= symbol_high;
      term_in_range <= symbol_in_range;
      term_symbol   <= symbol;
      for (int p = 0; p < 5; p++) begin
        if (path_active[p]) begin
          term[p]       <= {path_amplitude[p][15], path_amplitude[p]} ^ {17{reference_value[p]}};
          term_carry[p] <= reference_value[p];
        end else begin
          term[p]       <= '0;
          term_carry[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid    <= 1'b0;
      partial_high     <= 1'b0;
      partial_in_range <= 1'b0;
      partial_01       <= '0;
      partial_23       <= '0;
      partial_symbol   <= '0;
      partial_carry_1  <= 1'b0;
      partial_carry_3  <= 1'b0;
    end else begin
      partial_valid    <= term_valid;
      partial_high     <= term_high;
      partial_in_range <= term_in_range;
      partial_01       <= {term[0][16], term[0]} + {term[1][16], term[1]} + {17'd0, term_carry[0]};
      partial_23       <= {term[2][16], term[2]} + {term[3][16], term[3]} + {17'd0, term_carry[2]};
      partial_symbol   <= {{2{term_symbol[15]}}, term_symbol} + {term[4][16], term[4]} + {17'd0, term_carry[4]};
      partial_carry_1  <= term_carry[1];
      partial_carry_3  <= term_carry[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid    <= 1'b0;
      total_high     <= 1'b0;
      total_in_range <= 1'b0;
      total_paths    <= '0;
      total_symbol   <= '0;
      total_carry_3  <= 1'b0;
    end else begin
      total_valid    <= partial_valid;
      total_high     <= partial_high;
      total_in_range <= partial_in_range;
      total_paths    <= {partial_01[17], partial_01} + {partial_23[17], partial_23} + {18'd0, partial_carry_1};
      total_symbol   <= partial_symbol;
      total_carry_3  <= partial_carry_3;
    end
  end

  assign difference = {{2{total_symbol[17]}}, total_symbol} + {total_paths[18], total_paths} + {19'd0, total_carry_3};

  always_comb begin
    if (difference[19] && (difference[18:15] != 4'b1111)) begin
      saturated = 16'h8000;
    end else if (!difference[19] && (difference[18:15] != 4'b0000)) begin
      saturated = 16'h7fff;
    end else begin
      saturated = difference[15:0];
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================
  // Symbols outside -60 to +1,150 keep their stored value through the mask.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_symbol    <= '0;
      low_in_range  <= 1'b0;
      word_data     <= '0;
      word_mask     <= '0;
      write_pending <= 1'b0;
    end else begin
      if (total_valid && !total_high) begin
        low_symbol   <= saturated;
        low_in_range <= total_in_range;
      end
      if (total_valid && total_high) begin
        word_data     <= {saturated, low_symbol};
        word_mask     <= {{16{total_in_range}}, {16{low_in_range}}};
        write_pending <= 1'b1;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end
    end
  end

endmodule
