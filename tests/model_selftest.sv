// ============================================================================
// model_selftest.sv  Self-test of the vsb_sync reference model
// ============================================================================

module model_selftest;

  import vsb_model_pkg::*;

  int failures = 0;
  int checks   = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISMATCH %s", what);
    end
  endfunction

  function automatic string listing(int values[$]);
    string text;
    text = "";
    foreach (values[n]) text = {text, (n == 0) ? "" : " ", $sformatf("%0d", values[n])};
    return text;
  endfunction

  // ==========================================================================
  // Typed listing of the standard's field sync
  // ==========================================================================

  // Bit 31, 62 or 23 is the first bit sent, and 1 is the +5 level
  localparam logic [31:0] PN511_FIRST        = 32'b0000_0001_0111_1111_1100_1010_1010_1110;
  localparam logic [31:0] PN511_LAST         = 32'b1000_0011_0110_0000_0100_1000_0000_1110;
  localparam logic [62:0] PN63_ALL           = 63'b1110_0100_1011_0111_0110_0110_1010_1111_1100_0001_0000_1100_0101_0011_1101_000;
  localparam logic [23:0] MODE_8VSB          = 24'b0000_1010_0101_1111_0101_1010;
  localparam logic [31:0] MODE_SYMBOLS_RESET = 32'h000A_5F5A;

  function automatic string typed_bits(logic [62:0] value, int count);
    string text;
    text = "";
    for (int n = count - 1; n >= 0; n--) text = {text, value[n] ? "1" : "0"};
    return text;
  endfunction

  function automatic string sequence_bits(bit_array_t bits, int first, int count);
    string text;
    text = "";
    for (int n = first; n < first + count; n++) text = {text, bits[n] ? "1" : "0"};
    return text;
  endfunction

  // known symbols as 1 (+1), 0 (-1) or ? (0)
  function automatic string symbol_bits(int first, int count, bit parity, logic [23:0] mode);
    string text;
    int    value;
    text = "";
    for (int k = first; k < first + count; k++) begin
      value = vsb_model::known_symbol(k, parity, mode);
      text  = {text, (value > 0) ? "1" : (value < 0) ? "0" : "?"};
    end
    return text;
  endfunction

  function automatic string inverted(string text);
    string result;
    result = text;
    for (int n = 0; n < text.len(); n++) result[n] = (text[n] == "1") ? "0" : (text[n] == "0") ? "1" : text[n];
    return result;
  endfunction

  function automatic void compare_bits(string what, string model_text, string typed_text);
    check(model_text == typed_text, $sformatf("%s: model %s, typed %s", what, model_text, typed_text));
  endfunction

  task automatic test_typed_listing();
    vsb_model    model;
    bit_array_t  bits;
    string       table_text;
    string       pn511_first;
    string       pn511_last;
    string       pn63_all;
    string       mode_all;
    logic [31:0] mode_reset;

    pn511_first = typed_bits(63'(PN511_FIRST), 32);
    pn511_last  = typed_bits(63'(PN511_LAST), 32);
    pn63_all    = typed_bits(PN63_ALL, 63);
    mode_all    = typed_bits(63'(MODE_8VSB), 24);

    // generators
    bits = vsb_model::pn511_sequence(511);
    compare_bits("PN511 first 32 bits", sequence_bits(bits, 0, 32), pn511_first);
    compare_bits("PN511 last 32 bits", sequence_bits(bits, 479, 32), pn511_last);
    bits = vsb_model::pn63_sequence(63);
    compare_bits("PN63 all 63 bits", sequence_bits(bits, 0, 63), pn63_all);

    // lookup tables
    table_text = "";
    for (int n = 0; n < 32; n++) table_text = {table_text, vsb_model::pn511_bit(n) ? "1" : "0"};
    compare_bits("pn511_bit 0 to 31", table_text, pn511_first);
    table_text = "";
    for (int n = 479; n < 511; n++) table_text = {table_text, vsb_model::pn511_bit(n) ? "1" : "0"};
    compare_bits("pn511_bit 479 to 510", table_text, pn511_last);
    table_text = "";
    for (int n = 0; n < 63; n++) table_text = {table_text, vsb_model::pn63_bit(n) ? "1" : "0"};
    compare_bits("pn63_bit 0 to 62", table_text, pn63_all);

    // field-sync segment, both parities
    for (int parity = 0; parity < 2; parity++) begin
      compare_bits($sformatf("symbols k = 4 to 35, parity %0d", parity),
                   symbol_bits(4, 32, parity, MODE_8VSB), pn511_first);
      compare_bits($sformatf("symbols k = 483 to 514, parity %0d", parity),
                   symbol_bits(483, 32, parity, MODE_8VSB), pn511_last);
      compare_bits($sformatf("symbols k = 515 to 577, parity %0d", parity),
                   symbol_bits(515, 63, parity, MODE_8VSB), pn63_all);
      compare_bits($sformatf("symbols k = 578 to 640, parity %0d", parity),
                   symbol_bits(578, 63, parity, MODE_8VSB), parity ? inverted(pn63_all) : pn63_all);
      compare_bits($sformatf("symbols k = 641 to 703, parity %0d", parity),
                   symbol_bits(641, 63, parity, MODE_8VSB), pn63_all);
      compare_bits($sformatf("symbols k = 704 to 727, parity %0d", parity),
                   symbol_bits(704, 24, parity, MODE_8VSB), mode_all);
    end

    // MODE_SYMBOLS after reset, and the mode symbols that it gives
    model      = new(48);
    mode_reset = model.read_register('h01C);
    check(mode_reset == MODE_SYMBOLS_RESET,
          $sformatf("MODE_SYMBOLS reset: model %h, specified %h", mode_reset, MODE_SYMBOLS_RESET));
    compare_bits("symbols k = 704 to 727 from the reset MODE_SYMBOLS", symbol_bits(704, 24, 1'b0, mode_reset[23:0]),
                 mode_all);
  endtask

  // ==========================================================================
  // Sequence properties
  // ==========================================================================

  function automatic int minimum_period(bit_array_t bits, int limit);
    bit repeats;
    for (int period = 1; period <= limit; period++) begin
      repeats = 1'b1;
      for (int n = 0; n + period < bits.size(); n++)
        if (bits[n] != bits[n + period]) begin
          repeats = 1'b0;
          break;
        end
      if (repeats) return period;
    end
    return 0;
  endfunction

  function automatic int distinct_windows(bit_array_t bits, int length, int width);
    bit seen[int];
    int window;
    for (int start = 0; start < length; start++) begin
      window = 0;
      for (int j = 0; j < width; j++) window = (window << 1) | int'(bits[(start + j) % length]);
      seen[window] = 1'b1;
    end
    return seen.num();
  endfunction

  // returns the largest sidelobe magnitude; periodic wraps around the period
  function automatic int peak_sidelobe(bit_array_t bits, int length, bit periodic, output int minimum);
    int worst;
    int sum;
    worst   = 0;
    minimum = 0;
    for (int shift = 1; shift < length; shift++) begin
      sum = 0;
      for (int n = 0; n < length; n++) begin
        if (!periodic && n + shift >= length) break;
        sum += (bits[n] == bits[(n + shift) % length]) ? 1 : -1;
      end
      if ((sum < 0 ? -sum : sum) > worst) worst = sum < 0 ? -sum : sum;
      if (sum < minimum) minimum = sum;
    end
    return worst;
  endfunction

  task automatic test_sequences();
    bit_array_t bits;
    int         ones;
    int         worst;
    int         minimum;

    // PN511
    bits = vsb_model::pn511_sequence(3 * 511);
    check(minimum_period(bits, 600) == 511, $sformatf("PN511 period %0d", minimum_period(bits, 600)));
    check(distinct_windows(bits, 511, 9) == 511, "PN511 windows of 9 bits all distinct");
    ones = 0;
    for (int n = 0; n < 511; n++) ones += int'(bits[n]);
    check(ones == 256, $sformatf("PN511 ones %0d", ones));
    for (int n = 0; n < 511; n++) check(vsb_model::pn511_bit(n) == bits[n], "pn511_bit table");

    worst = peak_sidelobe(bits, 511, 1'b1, minimum);
    $display("PN511 periodic autocorrelation: peak 511, largest sidelobe magnitude %0d (most negative %0d)",
             worst, minimum);
    check(worst == 1 && minimum == -1, "PN511 periodic sidelobes all -1 (maximal length)");
    worst = peak_sidelobe(bits, 511, 1'b0, minimum);
    $display("PN511 aperiodic autocorrelation: peak 511, largest sidelobe magnitude %0d", worst);

    // PN63
    bits = vsb_model::pn63_sequence(3 * 63);
    check(minimum_period(bits, 100) == 63, $sformatf("PN63 period %0d", minimum_period(bits, 100)));
    check(distinct_windows(bits, 63, 6) == 63, "PN63 windows of 6 bits all distinct");
    worst = peak_sidelobe(bits, 63, 1'b1, minimum);
    $display("PN63 periodic autocorrelation: peak 63, largest sidelobe magnitude %0d", worst);
    check(worst == 1 && minimum == -1, "PN63 periodic sidelobes all -1 (maximal length)");
    for (int n = 0; n < 63; n++) check(vsb_model::pn63_bit(n) == bits[n], "pn63_bit table");
  endtask

  // ==========================================================================
  // Known symbols
  // ==========================================================================

  task automatic test_known_symbols();
    logic [23:0] mode;
    mode = 24'h80_0001;
    check(vsb_model::known_symbol(-1, 1'b0, mode) == 0, "symbol -1");
    check(vsb_model::known_symbol(0, 1'b0, mode) == 1, "segment sync 0");
    check(vsb_model::known_symbol(1, 1'b0, mode) == -1, "segment sync 1");
    check(vsb_model::known_symbol(2, 1'b0, mode) == -1, "segment sync 2");
    check(vsb_model::known_symbol(3, 1'b0, mode) == 1, "segment sync 3");
    check(vsb_model::known_symbol(704, 1'b0, mode) == 1, "mode bit 23");
    check(vsb_model::known_symbol(705, 1'b0, mode) == -1, "mode bit 22");
    check(vsb_model::known_symbol(727, 1'b0, mode) == 1, "mode bit 0");
    check(vsb_model::known_symbol(728, 1'b0, mode) == 0, "reserved symbol");
  endtask

  // ==========================================================================
  // Amplitude
  // ==========================================================================

  task automatic test_amplitude();
    longint values[] = '{0, 255, 256, 511, -255, -256, -511, 51100, 1022000, -131072, 16777215, -16777216};
    int     expected[] = '{0, 0, 1, 1, 0, -1, -1, 100, 2000, -256, 32767, -32768};
    int     far;
    int     error;
    foreach (values[n])
      check(vsb_model::amp(values[n]) == expected[n],
            $sformatf("amp(%0d) = %0d, expected %0d", values[n], vsb_model::amp(values[n]), expected[n]));

    // nearest value below |A| = 131,072, where the approximation of 1/511 first misses by a hair
    far = 0;
    for (longint a = -131071; a <= 131071; a += 3) begin
      error = int'(a - 511 * longint'(vsb_model::amp(a)));
      if (error > 255 || error < -255) far++;
    end
    check(far == 0, $sformatf("amp rounds to nearest below 131,072 (%0d misses)", far));
  endtask

  // ==========================================================================
  // Ranking
  // ==========================================================================

  task automatic test_ranking();
    longint       magnitude[LAG_COUNT];
    index_queue_t echoes;
    foreach (magnitude[n]) magnitude[n] = 0;
    magnitude[10] = 500;
    magnitude[5]  = 500;
    magnitude[60] = 300;
    magnitude[40] = 300;
    magnitude[20] = 300;
    magnitude[30] = 300;
    magnitude[50] = 200;

    check(vsb_model::select_main(magnitude) == 5, "tie for the main path goes to the lower lag");
    echoes = vsb_model::select_echoes(magnitude, 5, 200);
    check(echoes.size() == 4 && echoes[0] == 10 && echoes[1] == 20 && echoes[2] == 30 && echoes[3] == 40,
          $sformatf("echo order on ties %p", echoes));
    echoes = vsb_model::select_echoes(magnitude, 5, 300);
    check(echoes.size() == 1 && echoes[0] == 10, "echo threshold is strict");
    echoes = vsb_model::select_echoes(magnitude, 5, 500);
    check(echoes.size() == 0, "no echo above the threshold");
  endtask

  // ==========================================================================
  // Synthetic field
  // ==========================================================================

  // Paths at lags 0, -50 and +330 with amplitudes 2000, 250 and 300. With the
  // cross-correlations of the known symbols (mode 0x0A5F5A) this gives
  // A(0) = 511 * 2000 - 150, A(-50) = 511 * 250 - 100 and A(330) = 511 * 300,
  // so each amplitude comes out exact. The largest other lag is -102,000 at
  // +444, below the threshold of 110,000. Round 1 picks both echoes exactly,
  // the subtraction leaves a zero history, and round 2 finds nothing.
  task automatic test_field(int main_amplitude);
    vsb_model    model;
    int          history[HISTORY_SIZE];
    int          lags[3] = '{0, -50, 330};
    int          amplitudes[3] = '{2000, 250, 300};
    logic [31:0] beat;
    logic [31:0] word;
    int          nonzero;

    model = new(64);
    foreach (history[n]) begin
      history[n] = 0;
      foreach (lags[p]) history[n] += amplitudes[p] * vsb_model::known_symbol(n + HISTORY_FIRST - lags[p], 1'b0,
                                                                              MODE_8VSB);
    end

    model.process_field(history, 1'b0, 25'd110000, 3'd4, MODE_8VSB);
    check(model.expected_beats.size() == 3, $sformatf("beats %0d", model.expected_beats.size()));
    void'(model.pop_beat(beat));
    check(beat == {1'b0, 1'b1, 4'd0, 10'd0, 16'(main_amplitude)}, $sformatf("main beat %h", beat));
    void'(model.pop_beat(beat));
    check(beat == {1'b0, 1'b0, 4'd0, 10'(-50), 16'd250}, $sformatf("echo beat at -50 %h", beat));
    void'(model.pop_beat(beat));
    check(beat == {1'b1, 1'b0, 4'd0, 10'd330, 16'd300}, $sformatf("echo beat at +330 %h", beat));

    word = model.read_register('h004);
    check(word[10:8] == 3'd2, $sformatf("rounds done %0d", word[10:8]));
    check(word[5] == 1'b0, "no parity mismatch");
    word = model.read_register('h02C);
    check(word[21] == 1'b0 && word[21:0] != 0, $sformatf("B(m) positive for parity 0 (%0d)", word[21:0]));
    check(model.read_register('h024) == {16'(main_amplitude), 6'd0, 10'd0}, "MAIN register");
    nonzero = 0;
    for (int n = 0; n < LAG_COUNT; n++) if (model.read_prof(n)[15:0] != 0) nonzero++;
    check(nonzero == 0, $sformatf("profile after the last round is zero (%0d words not)", nonzero));
    check(model.read_prof(64 - 50) == {16'd250, 16'd0}, "estimate of -50 in prof");

    // one round only: the profile keeps the first sweep
    model.process_field(history, 1'b0, 25'd110000, 3'd1, MODE_8VSB);
    check(model.expected_beats.size() == 3, "beats with one round");
    model.expected_beats.delete();
    check(model.read_register('h004) >> 8 == 1, "rounds done with one round");
    check(model.read_prof(64)[15:0] == 16'd2000 && model.read_prof(64 - 50)[15:0] == 16'd250 &&
          model.read_prof(64 + 330)[15:0] == 16'd300 && model.read_prof(64 + 444)[15:0] == 16'(-200),
          "profile of the first sweep");

    // a zero round count counts as one
    model.process_field(history, 1'b0, 25'd110000, 3'd0, MODE_8VSB);
    check(model.read_register('h004) >> 8 == 1, "ROUNDS 0 runs one round");
    model.expected_beats.delete();
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Symbols are 64 * level, the on-time sample carries the symbol and the
  // sample between two symbols their mean. Symbol 0 of every segment falls on
  // phase 100. Field syncs are sent in segments 10 (parity 1), 636 (parity 0)
  // and 949 (parity 1), none in segment 323, and the signal stops at 1,000.
  function automatic int stream_symbol(int segment, int k, int random);
    if (segment >= 1000) return 0;
    if (k < 4) return 5 * vsb_model::known_symbol(k, 1'b0, MODE_8VSB);
    if (k < 728 && (segment == 10 || segment == 949)) return 5 * vsb_model::known_symbol(k, 1'b1, MODE_8VSB);
    if (k < 728 && segment == 636) return 5 * vsb_model::known_symbol(k, 1'b0, MODE_8VSB);
    return 2 * ((random >>> 16) & 7) - 7;
  endfunction

  task automatic test_stream();
    vsb_model    model;
    int          state;
    int          level[2];
    int          sample;
    int          segment;
    int          ted_count;
    int          seg_count;
    int          lock_segment;
    int          detected[$];
    int          completed[$];
    int          strobes[$];
    int          parities[$];
    int          skipped[$];
    int          lock_changes[$];
    logic [31:0] beat;

    model        = new(64);
    state        = 1;
    ted_count    = 0;
    seg_count    = 0;
    lock_segment = -1;
    for (int n = 0; n < 100; n++) model.push_sample(10'sd0);

    level[1] = 64 * stream_symbol(0, 0, 0);
    for (int symbol = 0; symbol < 1040 * 832; symbol++) begin
      state    = state * 1103515245 + 12345;
      level[0] = level[1];
      level[1] = 64 * stream_symbol((symbol + 1) / 832, (symbol + 1) % 832, state);
      segment  = symbol / 832;
      for (int half = 0; half < 2; half++) begin
        sample = (half == 0) ? level[0] : (level[0] + level[1]) >>> 1;
        model.push_sample(10'(sample));

        if (model.seg_lock() && lock_segment < 0) lock_segment = segment;
        ted_count += int'(model.ted_due);
        seg_count += int'(model.seg_due);
        if (model.field_due) begin
          strobes.push_back(segment);
          parities.push_back(model.parity_value);
          check(model.symbol_index == 640, "field strobe on k = 640");
        end
        if (model.field_detected) begin
          detected.push_back(segment);
          if (model.field_skipped) skipped.push_back(segment);
          check(model.symbol_index == 514, "detection on k = 514");
        end
        if (model.lock_due) lock_changes.push_back(model.lock_value ? segment : -segment);
        if (model.capture_complete) begin
          completed.push_back(segment);
          check(model.symbol_index == 318, $sformatf("capture complete on k = %0d", model.symbol_index));
          check(model.expected_beats.size() == 1, $sformatf("estimate beats %0d", model.expected_beats.size()));
          void'(model.pop_beat(beat));
          check(beat == 32'hC000_1400, $sformatf("estimate %h (main path at lag 0, 16 * 320)", beat));
          check(model.read_register('h004) == 32'h0000_021F, $sformatf("STATUS %h", model.read_register('h004)));
          check(model.read_register('h02C)[21] == 1'b1, "B(m) negative for parity 1");
          check(model.peak_phase() == 106, $sformatf("peak phase %0d", model.peak_phase()));
        end
        if (segment == 700 && model.busy()) model.estimate_accepted();
      end
      if (segment == 420 && (symbol % 832) == 0)
        check(model.busy() && model.field_locked(), "busy until the estimate is accepted");
    end

    $display("segment lock from segment %0d, %0d timing errors, %0d segment strobes, field lock changes %s",
             lock_segment, ted_count, seg_count, listing(lock_changes));
    check(lock_segment > 0 && lock_segment < 10, $sformatf("segment lock in segment %0d", lock_segment));
    check(ted_count == seg_count && ted_count > 900, "one timing error per segment strobe");
    check(listing(detected) == "10 636 949", {"detections in segments ", listing(detected)});
    check(listing(skipped) == "636", {"skipped in segments ", listing(skipped)});
    check(listing(completed) == "11 950", {"captures complete in segments ", listing(completed)});
    check(listing(strobes) == "10 323 636 949", {"field strobes in segments ", listing(strobes)});
    check(listing(parities) == "1 0 0 1", {"field parities ", listing(parities)});
    check(lock_changes.size() == 2 && lock_changes[0] == 10 && lock_changes[1] < -1000,
          {"field lock changes ", listing(lock_changes)});
    check(model.read_register('h028) == 32'h0001_0001, $sformatf("FIELD_COUNT %h", model.read_register('h028)));
    check(!model.seg_lock() && !model.field_locked() && model.busy(), "locks lost after the signal stops");
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic test_registers();
    vsb_model model;
    model = new(48);
    check(model.read_register('h000) == 32'h5653_0130, "ID");
    check(model.read_register('h004) == 32'h0000_0001, "STATUS after reset");
    check(model.read_register('h008) == 32'h0000_0344, "SEG_CONFIG reset");
    check(model.read_register('h00C) == 32'h0000_1000, "SEG_THRESHOLD reset");
    check(model.read_register('h010) == 32'h0201_0000, "FIELD_CONFIG reset");
    check(model.read_register('h014) == 32'h0008_0000, "ECHO_THRESHOLD reset");
    check(model.read_register('h018) == 32'h0000_0004, "ROUNDS reset");
    check(model.read_register('h01C) == MODE_SYMBOLS_RESET, "MODE_SYMBOLS reset");
    model.write_register('h010, 32'hFFFF_FFFF, 4'b1010);
    check(model.read_register('h010) == 32'h0F01_FF00, "FIELD_CONFIG byte strobes and mask");
    model.write_register('h000, 32'h0, 4'hF);
    check(model.read_register('h000) == 32'h5653_0130, "ID ignores writes");
    check(model.response('h000, 1'b1) == 2'd0 && model.response('h030, 1'b0) == 2'd2, "register responses");
    check(model.response('h0800, 1'b0) == 2'd0 && model.response('h0FFC, 1'b0) == 2'd0, "prof window reads");
    check(model.response('h0800, 1'b1) == 2'd2, "prof window write");
    check(model.response('h39FC, 1'b0) == 2'd0 && model.response('h3A00, 1'b0) == 2'd2, "accumulator window end");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int main_amplitude;
    if (!$value$plusargs("main_amplitude=%d", main_amplitude)) main_amplitude = 2000;

    test_typed_listing();
    test_sequences();
    test_known_symbols();
    test_amplitude();
    test_ranking();
    test_field(main_amplitude);
    test_stream();
    test_registers();

    if (failures == 0) begin
      $display("MODEL SELFTEST PASS (%0d checks)", checks);
      $finish;
    end else begin
      $display("MODEL SELFTEST FAIL (%0d of %0d checks)", failures, checks);
      $fatal(1, "model self-test failed");
    end
  end

endmodule
