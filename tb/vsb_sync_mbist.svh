// ============================================================================
// vsb_sync_mbist.svh  Memory test cases of the testbench
// ============================================================================

  // ==========================================================================
  // Memory test constants and state
  // ==========================================================================

  // 13,312 operations and the 512-cycle clear pass run one after the other, and the
  // specification gives about 13,850 cycles in all.
  localparam longint TEST_CYCLES_MIN = 13824;
  localparam longint TEST_CYCLES_MAX = 14000;
  localparam longint TEST_LIMIT      = 20000;
  localparam longint STREAM_STOP     = 13700;

  localparam logic [13:0] UNMAPPED      = 14'h0030;
  localparam logic [13:0] MBIST_CONTROL = 14'h0040;
  localparam logic [13:0] MBIST_STATUS  = 14'h0044;
  localparam logic [13:0] MBIST_FAIL    = 14'h0048;

  localparam logic [31:0] START         = 32'h0000_0001;
  localparam logic [31:0] ABORT         = 32'h0000_0002;

  typedef struct {
    int         element;
    logic [6:0] macros;
    int         address;
    bit         every;
  } injection_t;

  string        case_name               = "";
  bit           stop_at_start           = 1'b0;
  longint       start_write_cycle       = -1;
  longint       write_accept_cycle      = -1;
  longint       read_accept_cycle       = -1;
  realtime      write_accept_time       = 0;
  realtime      read_accept_time        = 0;
  longint       running_seen_cycle      = -1;
  int           tests_run               = 0;
  longint       test_cycles_worst       = -1;
  real          poll_spacing            = 0.0;

  // ==========================================================================
  // Bus monitor
  // ==========================================================================

  // Handshake cycles on clk, and the detector's model stopped at the handshake of a start that
  // nothing holds back.
  always @(posedge axi_aclk) begin
    if (axi_aresetn && axil_awvalid && axil_awready && axil_wvalid && axil_wready) begin
      write_accept_cycle = cycle;
      write_accept_time  = $realtime;
      if (stop_at_start && axil_awaddr[13:2] == MBIST_CONTROL[13:2] && axil_wstrb[0] && axil_wdata[0] &&
          !axil_wdata[1]) begin
        stop_at_start = 1'b0;
        stop_model();
      end
    end
    if (axi_aresetn && axil_arvalid && axil_arready) begin
      read_accept_cycle = cycle;
      read_accept_time  = $realtime;
    end
  end

  // ==========================================================================
  // Detector reset by the memory test
  // ==========================================================================

  // The memory test resets the detector but not the configuration.
  function automatic void model_detector_reset();
    logic [31:0] saved[6];
    logic [31:0] count;
    count = model.read_register(int'(FIELD_COUNT));
    count_before_test = {count[31:16] + count_before_test[31:16], count[15:0] + count_before_test[15:0]};
    for (int i = 0; i < 6; i++)
      saved[i] = model.read_register(int'(SEG_CONFIG) + 4 * i);
    model.reset();
    for (int i = 0; i < 6; i++)
      model.write_register(int'(SEG_CONFIG) + 4 * i, saved[i], 4'hF);
    clear_scoreboard();
    check_mode = CHECK_MODEL;
    quiet_from = -1;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_exact(logic [13:0] address, logic [31:0] data, logic [3:0] strobe,
                             logic [1:0] expected_response);
    logic [1:0] response;
    bit         completed;
    u_axi.write(address, data, strobe, 0, response, completed);
    if (!completed || response !== expected_response)
      fail($sformatf("write of %h to %h: completed %b response %0d, expected %0d", data, address, completed,
                     response, expected_response));
  endtask

  // Both domains reset as for every run, then the memory test registers at their reset values. The
  // case before may have left the detector running, and its outputs are not judged while the resets
  // take effect.
  task automatic mbist_bring_up();
    stream_on  = 1'b0;
    rule_check = 1'b0;
    check_mode = CHECK_NONE;
    quiet_from = -1;
    bring_up();
    check_exact(MBIST_CONTROL, 32'd0);
    check_exact(MBIST_STATUS, 32'd0);
    check_exact(MBIST_FAIL, 32'd0);
  endtask

  task automatic check_exact(logic [13:0] address, logic [31:0] expected,
                             logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    axi_read_exact(address, expected, expected_response, data);
  endtask

  // FIELD_COUNT may live beside the configuration or in the detector, so across a memory test it may
  // keep its count or start again from zero.
  task automatic check_status_across_test();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    bit          completed;
    axi_check(STATUS);
    axi_check(PEAK);
    axi_check(MAIN);
    axi_check(ACC_DEBUG);
    u_axi.read(FIELD_COUNT, data, response, completed);
    expected = model.read_register(int'(FIELD_COUNT));
    if (!completed || response !== OKAY)
      fail($sformatf("FIELD_COUNT read: completed %b response %0d", completed, response));
    else if (data !== expected && data !== {expected[31:16] + count_before_test[31:16],
                                            expected[15:0] + count_before_test[15:0]})
      fail($sformatf("FIELD_COUNT %h, expected %h, or %h counted on from before the test", data, expected,
                     {expected[31:16] + count_before_test[31:16], expected[15:0] + count_before_test[15:0]}));
    else if (count_before_test != 32'd0 && data === expected)
      $display("case %s: FIELD_COUNT %h started again from zero after the memory test", case_name, data);
    else if (count_before_test != 32'd0)
      $display("case %s: FIELD_COUNT %h kept its count across the memory test", case_name, data);
  endtask

  task automatic check_configuration();
    for (int i = 0; i < 6; i++)
      check_exact(SEG_CONFIG + 14'(4 * i), model.read_register(int'(SEG_CONFIG) + 4 * i));
  endtask

  task automatic wait_until(longint target);
    if (target > cycle)
      wait_cycles(target - cycle);
  endtask

  // ==========================================================================
  // prof read beside a start
  // ==========================================================================

  function automatic void prof_allowed(int word, ref logic [31:0] allowed[$]);
    allowed.delete();
    if (estimates_pending > 0)
      for (int i = 0; i < prof_stage_words[word].size(); i++)
        allowed.push_back(prof_stage_words[word][i]);
    else
      allowed.push_back(model.read_prof(word));
  endfunction

  function automatic void prof_judge(int word, logic [31:0] data, logic [1:0] response, bit completed,
                                     logic [31:0] allowed[$]);
    if (!completed || response !== OKAY)
      fail($sformatf("prof read of word %0d: completed %b response %0d", word, completed, response));
    else if (!(data inside {allowed}))
      fail($sformatf("prof word %0d reads %h, expected %s", word, data, values_text(allowed)));
  endfunction

  // ==========================================================================
  // Memory test helpers
  // ==========================================================================

  function automatic logic [31:0] control_word(injection_t injection);
    return {7'd0, 9'(injection.address), 1'b0, injection.macros, 4'(injection.element), 1'b0, injection.every,
            2'b00};
  endfunction

  function automatic bit has_read(int element);
    return element inside {[1:5], [7:13]};
  endfunction

  function automatic bit down_element(int element);
    return element inside {3, 4, 9, 10};
  endfunction

  // Pattern code of a read: 0 all zeros, 1 all ones, 2 even bits (E), 3 odd bits (O). The
  // checkerboard's 0 is E at even addresses and O at odd ones, and its 1 the inverse.
  function automatic logic [1:0] expected_code(int element, int address);
    bit ones;
    ones = element inside {2, 4, 8, 10};
    if (element == 12)
      return 2'd3;
    if (element == 13)
      return 2'd2;
    if (element >= 7)
      return (address[0] ^ ones) ? 2'd3 : 2'd2;
    return ones ? 2'd1 : 2'd0;
  endfunction

  function automatic int lowest_macro(logic [6:0] macros);
    for (int m = 0; m < 7; m++)
      if (macros[m])
        return m;
    return 0;
  endfunction

  function automatic bit injects(injection_t injection);
    return injection.macros != 7'd0 && has_read(injection.element);
  endfunction

  function automatic logic [31:0] expected_fail(injection_t injection);
    int address;
    if (!injects(injection))
      return 32'd0;
    address = injection.every ? (down_element(injection.element) ? 511 : 0) : injection.address;
    return {1'b1, 4'd0, 3'(lowest_macro(injection.macros)), 4'd0,
            expected_code(injection.element, address), (injection.element >= 12) ? 2'd2 : 2'd0,
            4'(injection.element), 3'd0, 9'(address)};
  endfunction

  function automatic logic [31:0] expected_status(injection_t injection);
    int failures;
    if (!injects(injection))
      return 32'h0000_0014;
    failures = $countones(injection.macros) * (injection.every ? 512 : 1);
    return {8'd0, 8'((failures > 255) ? 255 : failures), 1'b0, injection.macros, 8'h04};
  endfunction

  function automatic string injection_text(injection_t injection);
    string where;
    where = injection.every ? "every address" : $sformatf("address %0d", injection.address);
    return $sformatf("element %0d macros %b %s", injection.element, injection.macros, where);
  endfunction

  // A status read while a test is on: exactly one of pending and running, nothing else of the
  // result until done.
  task automatic read_test_status(output logic [31:0] status);
    logic [1:0] response;
    bit         completed;
    u_axi.read(MBIST_STATUS, status, response, completed);
    if (!completed || response !== OKAY) begin
      fail($sformatf("MBIST_STATUS read: completed %b response %0d", completed, response));
      status = '0;
    end
    else if (status[2] !== 1'b1 && ((status[1:0] !== 2'b01 && status[1:0] !== 2'b10) || status[4:3] !== 2'b00))
      fail($sformatf("MBIST_STATUS %h during a test", status));
    if (status[1] === 1'b1 && running_seen_cycle < 0) begin
      running_seen_cycle = cycle;
      if (check_mode == CHECK_NONE && quiet_from < 0)
        quiet_from = cycle + 6;
    end
  endtask

  // Start a test with the injection fields of the same write. The detector's model stops at the
  // handshake unless an estimate holds the start back.
  task automatic start_test(injection_t injection, bit held_back = 1'b0);
    running_seen_cycle = -1;
    if (held_back)
      stop_at_last_beat = 1'b1;
    else
      stop_at_start = 1'b1;
    write_exact(MBIST_CONTROL, control_word(injection) | START, 4'hF, OKAY);
    start_write_cycle = write_accept_cycle;
    if (!held_back && stop_at_start) begin
      fail("the start write was not seen on the bus");
      stop_at_start = 1'b0;
      stop_model();
    end
  endtask

  // Poll MBIST_STATUS back to back from poll_from until done. The test's length is counted from
  // the acceptance of the start write (or from the cycle given) to the acceptance of the first
  // read that shows done.
  task automatic wait_test_done(longint poll_from, longint counted_from, output longint test_cycles);
    logic [31:0] status;
    longint      limit;
    longint      first_poll;
    int          polls;
    limit = counted_from + TEST_LIMIT;
    wait_until(poll_from);
    test_cycles = -1;
    polls       = 0;
    forever begin
      read_test_status(status);
      if (polls == 0)
        first_poll = read_accept_cycle;
      polls++;
      if (status[2] === 1'b1) begin
        if (polls > 1)
          poll_spacing = real'(read_accept_cycle - first_poll) / real'(polls - 1);
        test_cycles = read_accept_cycle - counted_from;
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("memory test not done %0d cycles after its start", cycle - counted_from));
        break;
      end
    end
    if (running_seen_cycle < 0)
      fail("MBIST_STATUS never showed running");
    tests_run++;
    if (test_cycles > test_cycles_worst)
      test_cycles_worst = test_cycles;
    if (test_cycles >= 0 && (test_cycles < TEST_CYCLES_MIN || test_cycles > TEST_CYCLES_MAX))
      fail($sformatf("memory test took %0d cycles, expected %0d to %0d", test_cycles, TEST_CYCLES_MIN,
                     TEST_CYCLES_MAX));
    model_detector_reset();
  endtask

  task automatic check_result(injection_t injection);
    logic [31:0] data;
    axi_read_exact(MBIST_STATUS, expected_status(injection), OKAY, data);
    if (data !== expected_status(injection))
      $display("  after %s", injection_text(injection));
    axi_read_exact(MBIST_FAIL, expected_fail(injection), OKAY, data);
    if (data !== expected_fail(injection))
      $display("  after %s", injection_text(injection));
    check_exact(MBIST_CONTROL, control_word(injection));
  endtask

  // The first access after a test: a window read returns the cleared word.
  task automatic first_access_after_test();
    logic [31:0] data;
    check_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0);
    check_exact(PROF_FIRST + 14'(4 * $urandom_range(511, 0)), 32'd0);
    axi_read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_001F);
  endtask

  // One test without samples, judged against its injection
  task automatic injection_test(injection_t injection);
    longint      test_cycles;
    logic [31:0] status;
    check_mode = CHECK_QUIET;
    start_test(injection);
    read_test_status(status);
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    first_access_after_test();
    check_result(injection);
  endtask

  task automatic window_refused();
    logic [31:0] data;
    axi_read_exact(PROF_FIRST + 14'(4 * $urandom_range(511, 0)), 32'd0, SLVERR, data);
    axi_read_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0, SLVERR, data);
  endtask

  // ==========================================================================
  // Requests that meet the start
  // ==========================================================================

  function automatic string status_fields(logic [31:0] status);
    return $sformatf("pending %b running %b done %b aborted %b pass %b flags %b count %0d", status[0], status[1],
                     status[2], status[3], status[4], status[14:8], status[23:16]);
  endfunction

  function automatic string record_fields(logic [31:0] record);
    return $sformatf("valid %b macro %0d pattern %0d operation %0d element %0d address %0d", record[31],
                     record[26:24], record[19:18], record[17:16], record[15:12], record[8:0]);
  endfunction

  function automatic string word_fields(logic [13:0] address, logic [31:0] word);
    return (address == MBIST_FAIL) ? record_fields(word) : status_fields(word);
  endfunction

  // A read that meets a start must return one test's whole word, never fields of both.
  function automatic void judge_word(string what, logic [13:0] address, logic [31:0] data,
                                     logic [31:0] allowed[$], logic [31:0] old_word);
    string text;
    if (data inside {allowed})
      return;
    text = "";
    foreach (allowed[i])
      text = {text, $sformatf("\n    allowed  %s", word_fields(address, allowed[i]))};
    fail($sformatf("%s: %h reads %h\n    read     %s\n    previous %s%s", what, address, data,
                   word_fields(address, data), word_fields(address, old_word), text), 1'b1);
  endfunction

  function automatic void lock_held(string what);
    if (sync_lock !== 1'b1)
      fail($sformatf("sync_lock %b after %s", sync_lock, what));
  endfunction

  // Start a test with a read of the given address whose valid leads the write's by lead axi_aclk
  // edges (0: the same edge, negative: after it).
  task automatic start_meeting_read(injection_t injection, logic [13:0] address, int lead,
                                    output logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    running_seen_cycle = -1;
    fork
      begin
        repeat ((lead < 0) ? -lead : 0)
          u_axi.step();
        u_axi.read(address, data, response, completed);
      end
      begin
        repeat ((lead > 0) ? lead : 0)
          u_axi.step();
        write_exact(MBIST_CONTROL, control_word(injection) | START, 4'hF, OKAY);
        start_write_cycle = write_accept_cycle;
      end
    join
    if (!completed || response !== OKAY)
      fail($sformatf("read of %h beside the start: completed %b response %0d", address, completed, response));
    else if (address == MBIST_STATUS && data[1] === 1'b1)
      running_seen_cycle = read_accept_cycle;
    if (lead > 0 && read_accept_cycle > start_write_cycle)
      fail("a read valid before the start write was accepted after it");
    if (lead <= 0 && read_accept_cycle < start_write_cycle)
      fail("a read valid with or after the start write was accepted before it");
  endtask

  // A status read whose address is valid from the first cycle after the start write's response
  task automatic start_read_after_response(injection_t injection, output logic [31:0] status);
    running_seen_cycle = -1;
    fork
      begin
        write_exact(MBIST_CONTROL, control_word(injection) | START, 4'hF, OKAY);
        start_write_cycle = write_accept_cycle;
      end
      begin
        do
          @(negedge clk);
        while (!(axil_bvalid === 1'b1 && axil_bready === 1'b1 && axi_aclk === 1'b1));
        read_test_status(status);
      end
    join
  endtask

  // The bench places the read so that it is taken on the given edge, an axi_aclk edge.
  task automatic read_status_at(longint accept_cycle, output logic [31:0] status);
    wait_until(accept_cycle - 4);
    read_test_status(status);
    if (read_accept_cycle != accept_cycle)
      fail($sformatf("status read taken at cycle %0d, placed for %0d", read_accept_cycle, accept_cycle));
  endtask

  // The reset pin falls in the cycle before the write's handshake. The clk domain's reset then
  // asserts at the edge that sets the start flop, and axil_slave's two edges later.
  // The bus monitor does not count a handshake under axi_aresetn, so the start is timed here.
  task automatic start_into_reset(injection_t injection, bit clk_domain, output logic [1:0] response,
                                  output bit completed);
    running_seen_cycle = -1;
    fork
      u_axi.write(MBIST_CONTROL, control_word(injection) | START, 4'hF, 0, response, completed);
      begin
        do
          @(negedge clk);
        while (axil_awready !== 1'b1);
        start_write_cycle = cycle + 1;
        @(negedge clk);
        if (clk_domain)
          clk_reset_assert();
        else
          axi_aresetn = 1'b0;
      end
    join
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // --------------------------------------------------------------------------
  // mbist_pass: good die from a locked detector, outputs in reset, relock and the next estimate
  // --------------------------------------------------------------------------

  task automatic case_mbist_pass();
    injection_t  none;
    logic [31:0] data;
    longint      test_cycles;
    longint      quiet_before;
    realtime     start_time;
    int          sent;
    watchdog_cycles = cycle + 30 * SEGMENT_CYCLES + 2 * TEST_LIMIT + 100000;
    channel.clear_paths();
    channel.add_path(0, 1.0);
    channel.add_path(-20, 0.25);
    channel.add_path(45, 0.3);
    channel.noise_sigma   = 5.0;
    channel.timing_offset = 0.1;
    none = '{0, 7'd0, 0, 1'b0};

    mbist_bring_up();
    axi_write(SEG_CONFIG, 32'h0000_0334);
    start_stream(14, 1'b0);
    wait_for(WAIT_TED, ted_seen + 6, 14 * SEGMENT_CYCLES, "segment lock");

    // start while the timing error runs
    quiet_before = quiet_cycles;
    start_test(none);
    start_time = write_accept_time;
    read_test_status(data);
    $display("case %s: the status read accepted %0d cycles after the start write shows %s", case_name,
             read_accept_cycle - start_write_cycle, data[1] ? "running" : "pending");
    check_exact(MBIST_FAIL, 32'd0);
    fork
      begin
        wait_until(start_write_cycle + STREAM_STOP);
        stream_on = 1'b0;
      end
    join_none
    read_test_status(data);
    axi_read_exact(STATUS, 32'h0, OKAY, data, 32'h0000_001F);

    // a field setting written during the test acts on the next field
    axi_write(ECHO_THRESHOLD, 32'h0006_0000);
    check_exact(ECHO_THRESHOLD, 32'h0006_0000);

    wait_test_done(start_write_cycle + 13000, start_write_cycle, test_cycles);
    $display("FIGURE mbist_start_ns %.1f", start_time);
    $display("FIGURE mbist_end_ns %.1f", read_accept_time);
    first_access_after_test();
    check_result(none);
    check_configuration();
    $display("case %s: from the start write to the first read of done, status read every %.1f cycles",
             case_name, poll_spacing);
    $display("FIGURE mbist_cycles %0d", test_cycles);
    if (quiet_cycles - quiet_before < 13000)
      fail($sformatf("outputs judged quiet for only %0d cycles of the test", quiet_cycles - quiet_before));

    // lock again and the next field's estimate against the model
    sent = fields_sent;
    start_stream(14, 1'b1);
    wait_for(WAIT_SENT, sent + 1, 14 * SEGMENT_CYCLES + 90000, "estimate after the test");
    if (fields_sent > sent && sent_sizes[sent] < 3)
      fail($sformatf("the estimate after the test holds %0d beats for three paths", sent_sizes[sent]));
    check_status_across_test();
    prof_window_check();
  endtask

  // --------------------------------------------------------------------------
  // mbist_access: MBIST_CONTROL rules, register access during a test, the first access after it
  // --------------------------------------------------------------------------

  task automatic case_mbist_access();
    injection_t  injection;
    injection_t  stored;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          completed;
    longint      test_cycles;
    bit          done_seen;
    logic [13:0] unmapped[4];
    watchdog_cycles = cycle + 2 * TEST_LIMIT + 30000;
    unmapped  = '{UNMAPPED, 14'h003C, 14'h004C, 14'h07FC};
    injection = '{2, 7'b000_0100, 341, 1'b0};

    mbist_bring_up();

    // fields without start, strobes, abort while idle
    write_exact(MBIST_CONTROL, 32'h01AB_5A74, 4'hF, OKAY);
    check_exact(MBIST_CONTROL, 32'h01AB_5A74);
    write_exact(MBIST_CONTROL, 32'hFFFF_FFFF, 4'h0, OKAY);
    check_exact(MBIST_CONTROL, 32'h01AB_5A74);
    write_exact(MBIST_CONTROL, 32'hFFFF_FFFE, 4'b1100, OKAY);
    check_exact(MBIST_CONTROL, 32'h01FF_5A74);
    write_exact(MBIST_CONTROL, ABORT, 4'b0001, OKAY);
    check_exact(MBIST_CONTROL, 32'h01FF_5A00);
    check_exact(MBIST_STATUS, 32'd0);
    write_exact(MBIST_CONTROL, 32'h01FF_5A01, 4'b1110, OKAY);
    wait_cycles(40);
    check_exact(MBIST_STATUS, 32'd0);
    check_exact(MBIST_CONTROL, 32'h01FF_5A00);

    // start and abort in one write start nothing
    write_exact(MBIST_CONTROL, START | ABORT, 4'hF, OKAY);
    wait_cycles(40);
    axi_read_exact(MBIST_STATUS, 32'd0, OKAY, data, 32'h0000_0007);
    axi_read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_001F);
    axi_read_exact(MBIST_CONTROL, 32'd0, OKAY, data, 32'h0000_0003);

    // register access during the test
    check_mode = CHECK_QUIET;
    start_test(injection);
    read_test_status(status);
    check_exact(MBIST_FAIL, 32'd0);
    axi_read_exact(STATUS, 32'h0, OKAY, data, 32'h0000_001F);
    axi_read_exact(ID, 32'h5653_0100 | lanes, OKAY, data);
    axi_write(SEG_CONFIG, 32'h0000_0233);
    axi_write(ECHO_THRESHOLD, 32'hFFFF_FFFF, 4'b0101);
    axi_write(MODE_SYMBOLS, 32'h005A_A5C3, 4'b0110);
    check_configuration();
    window_refused();
    axi_read_exact(PROF_LAST, 32'd0, SLVERR, data);
    axi_read_exact(ACC_LAST, 32'd0, SLVERR, data);
    write_exact(PROF_FIRST, 32'hDEAD_BEEF, 4'hF, SLVERR);
    write_exact(ACC_FIRST, 32'h0000_7FFF, 4'hF, SLVERR);
    foreach (unmapped[i]) begin
      axi_read_exact(unmapped[i], 32'd0, SLVERR, data);
      write_exact(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    write_exact(MBIST_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_exact(MBIST_FAIL, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_test_status(status);
    check_exact(MBIST_FAIL, 32'd0);

    // MBIST_CONTROL writes during the test change nothing
    write_exact(MBIST_CONTROL, 32'h0100_7F75, 4'hF, OKAY);
    write_exact(MBIST_CONTROL, ABORT, 4'hF, OKAY);
    write_exact(MBIST_CONTROL, 32'h0000_0000, 4'hF, OKAY);
    check_exact(MBIST_CONTROL, control_word(injection));
    read_test_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("MBIST_STATUS %h after an abort during the test", status));

    // Window and status reads alternate across the end of the test: once done is read, the
    // next window read, issued in the next cycle that the port allows, returns its data.
    wait_until(start_write_cycle + 13600);
    done_seen = 1'b0;
    while (!done_seen && cycle < start_write_cycle + TEST_LIMIT) begin
      u_axi.read(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), data, response, completed);
      if (!completed || !(response inside {OKAY, SLVERR}) || data !== 32'd0)
        fail($sformatf("window read at the end of the test: completed %b response %0d data %h", completed,
                       response, data));
      read_test_status(status);
      done_seen = status[2];
    end
    test_cycles = read_accept_cycle - start_write_cycle;
    if (test_cycles > test_cycles_worst)
      test_cycles_worst = test_cycles;
    check_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0);
    check_exact(PROF_LAST, 32'd0);
    if (!done_seen)
      fail("memory test not done");
    if (test_cycles < TEST_CYCLES_MIN || test_cycles > TEST_CYCLES_MAX)
      fail($sformatf("memory test took %0d cycles, expected %0d to %0d", test_cycles, TEST_CYCLES_MIN,
                     TEST_CYCLES_MAX));
    tests_run++;
    model_detector_reset();
    check_result(injection);
    check_configuration();

    // A start through byte 0 alone takes the fields stored before it, and clears the last result.
    stored = '{2, 7'b001_0000, 291, 1'b0};
    write_exact(MBIST_CONTROL, control_word(stored) | 32'h0000_00F4, 4'b1110, OKAY);
    check_mode    = CHECK_QUIET;
    stop_at_start = 1'b1;
    write_exact(MBIST_CONTROL, control_word(stored) | START | 32'hFFFF_FF00, 4'b0001, OKAY);
    start_write_cycle  = write_accept_cycle;
    running_seen_cycle = -1;
    read_test_status(status);
    if (status[23:8] !== 16'd0)
      fail($sformatf("MBIST_STATUS %h: a start did not clear the last result", status));
    check_exact(MBIST_FAIL, 32'd0);
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    first_access_after_test();
    check_result(stored);
  endtask

  // --------------------------------------------------------------------------
  // mbist_pending: a start held by an estimate with est_ready low, abort, start and abort in one
  // write, an abort right behind a start, start again, window reads while pending and as the start
  // takes effect, relock
  // --------------------------------------------------------------------------

  task automatic case_mbist_pending();
    injection_t  held;
    injection_t  second;
    logic [31:0] data;
    logic [31:0] status;
    longint      test_cycles;
    int          sent;
    int          refused;
    watchdog_cycles = cycle + 30 * SEGMENT_CYCLES + 2 * 90000 + TEST_LIMIT + 60000;
    channel.clear_paths();
    channel.add_path(0, 1.0);
    channel.add_path(30, 0.3);
    channel.add_path(150, -0.3);
    channel.noise_sigma   = 5.0;
    channel.timing_offset = 0.1;
    held   = '{9, 7'b010_0000, 256, 1'b0};
    second = '{4, 7'b000_0011, 2, 1'b0};

    mbist_bring_up();
    start_stream(14, 1'b0);
    wait_for(WAIT_CAPTURED, fields_captured + 1, 14 * SEGMENT_CYCLES + 20000, "capture");
    u_sink.hold_low = 1'b1;
    wait_for(WAIT_VALID, 0, 60000, "est_valid");

    // pending while the first beat waits; window reads refused
    write_exact(MBIST_CONTROL, control_word(held) | START, 4'hF, OKAY);
    check_exact(MBIST_STATUS, 32'h0000_0001);
    check_exact(MBIST_CONTROL, control_word(held));
    window_refused();
    write_exact(MBIST_CONTROL, 32'h0000_7F71, 4'hF, OKAY);
    wait_cycles(2000);
    check_exact(MBIST_STATUS, 32'h0000_0001);
    check_exact(MBIST_CONTROL, control_word(held));
    axi_read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_0001);

    // abort: the detector runs on and the windows answer again
    write_exact(MBIST_CONTROL, ABORT, 4'hF, OKAY);
    check_exact(MBIST_STATUS, 32'h0000_0008);
    check_exact(MBIST_FAIL, 32'd0);
    check_exact(MBIST_CONTROL, control_word(held));
    wait_cycles(100);
    axi_check(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)));
    prof_check(64);
    prof_check(64 + 150);
    axi_read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_0001);

    // start and abort in one write start nothing, and the aborted result stands
    write_exact(MBIST_CONTROL, control_word(second) | START | ABORT, 4'hF, OKAY);
    check_exact(MBIST_STATUS, 32'h0000_0008);
    check_exact(MBIST_FAIL, 32'd0);
    check_exact(MBIST_CONTROL, control_word(second));
    lock_held("start and abort in one write");

    // an abort right behind a start that the estimate holds cancels it
    write_exact(MBIST_CONTROL, control_word(held) | START, 4'hF, OKAY);
    write_exact(MBIST_CONTROL, ABORT, 4'hF, OKAY);
    check_exact(MBIST_STATUS, 32'h0000_0008);
    check_exact(MBIST_FAIL, 32'd0);
    check_exact(MBIST_CONTROL, control_word(held));
    wait_cycles(100);
    lock_held("an abort right behind the start");
    prof_check(64 + 30);

    // start again behind the same estimate
    start_test(second, 1'b1);
    read_test_status(status);
    if (status !== 32'h0000_0001)
      fail($sformatf("MBIST_STATUS %h after a start held by the estimate", status));
    window_refused();

    // axi_aresetn alone leaves the start pending
    axi_aresetn = 1'b0;
    repeat (4)
      u_axi.step();
    axi_aresetn = 1'b1;
    check_exact(MBIST_STATUS, 32'h0000_0001);

    // est_ready high again, and window reads until the start has taken effect
    sent = fields_sent;
    fork
      begin
        wait_cycles(300);
        u_sink.hold_low = 1'b0;
      end
    join_none
    refused = 0;
    while (running_seen_cycle < 0 && cycle < start_write_cycle + 40000) begin
      axi_read_exact(PROF_FIRST + 14'(4 * 64), 32'd0, SLVERR, data);
      axi_read_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0, SLVERR, data);
      refused += 2;
      read_test_status(status);
      if (status[0] === 1'b1 && last_beat_cycle >= 0 && read_accept_cycle > last_beat_cycle + 8)
        fail("MBIST_STATUS still pending after the last beat was taken");
      if (status[1] === 1'b1 && fields_sent == sent)
        fail("the start took effect before the last beat was taken");
    end
    if (fields_sent != sent + 1)
      fail("the estimate held by the start was not sent in full");
    else
      $display("case %s: start took effect after the last of %0d beats, %0d window reads refused", case_name,
               sent_sizes[sent], refused);
    fork
      begin
        wait_until(last_beat_cycle + STREAM_STOP);
        stream_on = 1'b0;
      end
    join_none
    axi_read_exact(STATUS, 32'h0, OKAY, data, 32'h0000_001F);
    wait_test_done(last_beat_cycle + 13000, last_beat_cycle, test_cycles);
    first_access_after_test();
    check_result(second);
    check_configuration();

    // lock again and the next field's estimate
    start_stream(14, 1'b1);
    wait_for(WAIT_SENT, sent + 2, 14 * SEGMENT_CYCLES + 90000, "estimate after the test");
    check_status_across_test();
    prof_check(64);
    prof_check(64 + 30);
    prof_check(64 + 150);
  endtask

  // --------------------------------------------------------------------------
  // mbist_window: a prof read in flight just before a start during the sweeps, a window read
  // beside the start write, the field dropped
  // --------------------------------------------------------------------------

  task automatic case_mbist_window();
    injection_t  injection;
    injection_t  none;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] allowed[$];
    logic [1:0]  read_response;
    bit          read_completed;
    longint      test_cycles;
    longint      read_cycle;
    int          sent;
    watchdog_cycles = cycle + 14 * SEGMENT_CYCLES + 20000 + 2 * TEST_LIMIT + 20000;
    channel.clear_paths();
    channel.add_path(0, 1.0);
    channel.add_path(70, 0.35);
    channel.noise_sigma   = 5.0;
    channel.timing_offset = 0.1;
    injection = '{8, 7'b100_0000, 170, 1'b0};
    none      = '{0, 7'd0, 0, 1'b0};

    mbist_bring_up();
    sent = fields_sent;
    start_stream(14, 1'b0);
    wait_for(WAIT_CAPTURED, fields_captured + 1, 14 * SEGMENT_CYCLES + 20000, "capture");
    wait_cycles(3000);

    // The prof read goes first, during the sweeps, and the start write waits on the bus behind it.
    prof_allowed(64 + 70, allowed);
    running_seen_cycle = -1;
    stop_at_start      = 1'b1;
    fork
      begin
        u_axi.read(PROF_FIRST + 14'(4 * (64 + 70)), read_data, read_response, read_completed);
        read_cycle = read_accept_cycle;
      end
      begin
        u_axi.step();
        u_axi.step();
        write_exact(MBIST_CONTROL, control_word(injection) | START, 4'hF, OKAY);
        start_write_cycle = write_accept_cycle;
      end
    join
    prof_judge(64 + 70, read_data, read_response, read_completed, allowed);
    if (start_write_cycle <= read_cycle)
      fail("the start write was accepted before the prof read");
    else
      $display("case %s: prof read accepted %0d cycles before the start write", case_name,
               start_write_cycle - read_cycle);
    read_test_status(data);
    window_refused();
    read_test_status(data);
    fork
      begin
        wait_until(start_write_cycle + STREAM_STOP);
        stream_on = 1'b0;
      end
    join_none
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    first_access_after_test();
    check_result(injection);
    if (fields_sent != sent)
      fail("an estimate was sent for the field that the test dropped");

    // start write and window read valid in the same cycle: the write goes first
    check_mode         = CHECK_QUIET;
    running_seen_cycle = -1;
    fork
      begin
        write_exact(MBIST_CONTROL, control_word(none) | START, 4'hF, OKAY);
        start_write_cycle = write_accept_cycle;
      end
      axi_read_exact(ACC_FIRST + 14'(4 * 5), 32'd0, SLVERR, data);
    join
    if (read_accept_cycle <= start_write_cycle)
      fail("the window read was accepted before the start write valid in the same cycle");
    read_test_status(data);
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    first_access_after_test();
    check_result(none);
  endtask

  // --------------------------------------------------------------------------
  // mbist_clk_reset: rst_n alone during a test, first access after it, recovery
  // --------------------------------------------------------------------------

  task automatic case_mbist_clk_reset();
    injection_t  injection;
    injection_t  after;
    logic [31:0] status;
    longint      test_cycles;
    watchdog_cycles = cycle + 16 * SEGMENT_CYCLES + 2 * TEST_LIMIT + 20000;
    channel.clear_paths();
    channel.add_path(0, 1.0);
    channel.add_path(60, 0.3);
    channel.noise_sigma   = 5.0;
    channel.timing_offset = 0.1;
    injection = '{1, 7'b000_0100, 0, 1'b1};
    after     = '{13, 7'b000_1000, 77, 1'b0};

    mbist_bring_up();
    axi_write(SEG_THRESHOLD, 32'h0000_0C00);
    check_mode = CHECK_QUIET;
    start_test(injection);
    read_test_status(status);
    wait_cycles(5000);
    read_test_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("MBIST_STATUS %h in the middle of the test", status));

    // rst_n alone, in the March
    clk_reset_assert();
    wait_cycles(20);
    clk_reset_release();

    // access in the first cycle after the reset ends, then the results and the configuration at reset
    check_exact(MBIST_STATUS, 32'd0);
    check_exact(MBIST_CONTROL, 32'd0);
    check_exact(MBIST_FAIL, 32'd0);
    check_exact(STATUS, 32'h1);
    check_exact(SEG_THRESHOLD, 32'h0000_1000);
    check_configuration();
    check_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0);
    check_exact(PROF_FIRST + 14'(4 * $urandom_range(511, 0)), 32'd0);

    // the detector starts again from zero
    start_stream(14, 1'b0);
    wait_for(WAIT_TED, ted_seen + 6, 14 * SEGMENT_CYCLES, "segment lock after rst_n");
    if (!model.seg_lock())
      fail("segment lock not regained after rst_n");
    check_status_across_test();

    // and the test runs again
    start_test(after);
    wait_until(start_write_cycle + 100);
    stream_on = 1'b0;
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    first_access_after_test();
    check_result(after);
  endtask

  // --------------------------------------------------------------------------
  // mbist_axi_reset: axi_aresetn alone during a test, with a status read outstanding
  // --------------------------------------------------------------------------

  task automatic case_mbist_axi_reset();
    injection_t  injection;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          completed;
    int          handshakes;
    longint      test_cycles;
    watchdog_cycles = cycle + TEST_LIMIT + 20000;
    injection = '{10, 7'b011_0000, 170, 1'b0};

    mbist_bring_up();
    axi_write(ROUNDS, 32'h0000_0002);
    check_mode = CHECK_QUIET;
    start_test(injection);
    read_test_status(status);
    wait_cycles(3000);

    // the pin falls as a status read is accepted
    handshakes = u_axi.read_handshakes;
    fork
      begin
        u_axi.read(MBIST_STATUS, data, response, completed);
        if (completed)
          fail("a read completed across axi_aresetn");
      end
      begin
        wait (u_axi.read_handshakes != handshakes);
        axi_aresetn = 1'b0;
      end
    join
    repeat (6)
      u_axi.step();
    axi_aresetn = 1'b1;

    // access in the first cycle after the reset ends: the test runs on
    read_test_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("MBIST_STATUS %h after axi_aresetn during the test", status));
    check_exact(MBIST_CONTROL, control_word(injection));
    axi_read_exact(STATUS, 32'h0, OKAY, data, 32'h0000_001F);
    window_refused();

    // a second reset with the bus idle, late in the March
    wait_until(start_write_cycle + 11000);
    axi_aresetn = 1'b0;
    repeat (4)
      u_axi.step();
    axi_aresetn = 1'b1;
    read_test_status(status);
    check_configuration();

    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    first_access_after_test();
    check_result(injection);
  endtask

  // --------------------------------------------------------------------------
  // mbist_test_mode: a test started in test mode reaches no macro
  // --------------------------------------------------------------------------

  // Test mode holds A_BIST_EN and A_BIST_MEN low, so the March writes nothing
  // and every compare sees read_data_q as it stood before the test. Each macro
  // must then fail, since its reads expect both all zeros and all ones. The
  // detector reset is bypassed to the pin, so no clear pass follows. A normal
  // test after test mode must pass.
  task automatic case_mbist_test_mode();
    injection_t  none;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      limit;
    watchdog_cycles = cycle + 3 * TEST_LIMIT + 20000;
    none = '{0, 7'd0, 0, 1'b0};

    mbist_bring_up();
    check_mode = CHECK_QUIET;
    test_mode = 1'b1;
    wait_cycles(4);
    write_exact(MBIST_CONTROL, START, 4'hF, OKAY);
    limit = write_accept_cycle + TEST_LIMIT;
    forever begin
      u_axi.read(MBIST_STATUS, status, response, completed);
      if (!completed || response !== OKAY) begin
        fail($sformatf("MBIST_STATUS read in test mode: completed %b response %0d", completed, response));
        break;
      end
      if (status[2] === 1'b1)
        break;
      if (cycle > limit) begin
        fail("memory test in test mode never done");
        break;
      end
    end
    wait_cycles(8);
    test_mode = 1'b0;
    wait_cycles(8);

    // done, no pass, every flag, the count saturated, a record at address 0
    axi_read_exact(MBIST_STATUS, 32'h00FF_7F04, OKAY, data);
    u_axi.read(MBIST_FAIL, data, response, completed);
    if (!completed || response !== OKAY || data[31] !== 1'b1 || data[8:0] !== 9'd0 || data[17:16] !== 2'd0 ||
        (data[15:12] !== 4'd1 && data[15:12] !== 4'd2))
      fail($sformatf("MBIST_FAIL %h after a test in test mode, expected the first read of M1 or M2 at 0", data));
    axi_read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_001F);

    // a normal test afterwards
    injection_test(none);
  endtask

  // --------------------------------------------------------------------------
  // mbist_meet: reads and writes that meet the start write after failing tests, a second start,
  // start with abort, the test's length to the edge, and each reset alone with a start in its flop
  // --------------------------------------------------------------------------

  task automatic case_mbist_meet();
    injection_t  first;
    injection_t  second;
    injection_t  third;
    injection_t  refused;
    injection_t  fourth;
    injection_t  fifth;
    injection_t  kept;
    injection_t  cleared;
    injection_t  survived;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] allowed[$];
    logic [1:0]  response;
    bit          completed;
    longint      test_cycles;
    watchdog_cycles = cycle + 7 * TEST_LIMIT + 20000;
    first    = '{7, 7'b000_0101, 33, 1'b0};
    second   = '{4, 7'b100_0000, 400, 1'b0};
    third    = '{12, 7'b001_0010, 5, 1'b0};
    refused  = '{1, 7'b111_1111, 0, 1'b1};
    fourth   = '{9, 7'b000_1000, 200, 1'b0};
    fifth    = '{2, 7'b010_0100, 511, 1'b0};
    kept     = '{13, 7'b000_0001, 77, 1'b0};
    cleared  = '{5, 7'b100_0001, 9, 1'b0};
    survived = '{10, 7'b000_0010, 300, 1'b0};

    mbist_bring_up();
    check_mode = CHECK_QUIET;

    // a status read from the first cycle after the write's response sees the new test
    start_read_after_response(first, status);
    allowed = '{32'h0000_0001, 32'h0000_0002};
    judge_word("status read right after the start write's response", MBIST_STATUS, status, allowed, 32'd0);
    if (read_accept_cycle - start_write_cycle != 8)
      fail($sformatf("status read after the response taken %0d cycles after the start write, expected 8",
                     read_accept_cycle - start_write_cycle));
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    check_result(first);

    // status read valid on the same edge as the start write: the write goes first
    start_meeting_read(second, MBIST_STATUS, 0, status);
    judge_word("status read valid with the start write", MBIST_STATUS, status, allowed, expected_status(first));
    check_exact(MBIST_FAIL, 32'd0);

    // done rises 13,839 edges after the start write, so the read taken on edge 13,838 sees running
    read_status_at(start_write_cycle + 13838, status);
    if (status[4:0] !== 5'b00010)
      fail($sformatf("status read 13838 cycles after the start write: %s, expected running",
                     status_fields(status)), 1'b1);
    wait_test_done(start_write_cycle + 13839, start_write_cycle, test_cycles);
    check_result(second);

    // status read valid one edge before the start write, and a second start right behind the first
    start_meeting_read(third, MBIST_STATUS, 1, status);
    allowed = '{expected_status(second)};
    judge_word("status read valid an edge before the start write", MBIST_STATUS, status, allowed,
               expected_status(second));
    write_exact(MBIST_CONTROL, control_word(refused) | START, 4'hF, OKAY);
    check_exact(MBIST_CONTROL, control_word(third));
    read_test_status(status);
    if (status[4:0] !== 5'b00010)
      fail($sformatf("MBIST_STATUS after a second start: %s, expected running", status_fields(status)));

    // and the read taken on edge 13,840 sees done
    read_status_at(start_write_cycle + 13840, status);
    if (status !== expected_status(third))
      fail($sformatf("status read 13840 cycles after the start write: %s, expected %s", status_fields(status),
                     status_fields(expected_status(third))), 1'b1);
    wait_test_done(start_write_cycle + 13841, start_write_cycle, test_cycles);
    check_result(third);
    $display("case %s: status reads taken 13838 and 13840 cycles after the start write showed running and done",
             case_name);

    // status read valid one edge after the start write
    start_meeting_read(fourth, MBIST_STATUS, -1, status);
    allowed = '{32'h0000_0001, 32'h0000_0002};
    judge_word("status read valid an edge after the start write", MBIST_STATUS, status, allowed,
               expected_status(third));
    if (read_accept_cycle - start_write_cycle != 8)
      fail($sformatf("status read valid an edge after the start write taken %0d cycles after it, expected 8",
                     read_accept_cycle - start_write_cycle));
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    check_result(fourth);

    // fail record read valid on the same edge as the start write
    start_meeting_read(fifth, MBIST_FAIL, 0, data);
    allowed = '{32'd0};
    judge_word("fail record read valid with the start write", MBIST_FAIL, data, allowed, expected_fail(fourth));
    read_test_status(status);
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    check_result(fifth);

    // start and abort in one write, with a status read on the same edge: the failing result stands
    fork
      write_exact(MBIST_CONTROL, control_word(kept) | START | ABORT, 4'hF, OKAY);
      u_axi.read(MBIST_STATUS, status, response, completed);
    join
    allowed = '{expected_status(fifth)};
    judge_word("status read valid with a start and abort", MBIST_STATUS, status, allowed, expected_status(fifth));
    check_exact(MBIST_CONTROL, control_word(kept));
    wait_cycles(100);
    check_exact(MBIST_STATUS, expected_status(fifth));
    check_exact(MBIST_FAIL, expected_fail(fifth));
    axi_read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_0001);
    check_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0);

    // rst_n alone clears the start in its flop: the write is answered with SLVERR and nothing runs
    start_into_reset(cleared, 1'b1, response, completed);
    if (!completed || response !== SLVERR)
      fail($sformatf("start write under rst_n: completed %b response %0d, expected SLVERR", completed, response));
    wait_cycles(20);
    clk_reset_release();
    check_exact(MBIST_STATUS, 32'd0);
    check_exact(MBIST_CONTROL, 32'd0);
    check_exact(MBIST_FAIL, 32'd0);
    wait_cycles(200);
    check_exact(MBIST_STATUS, 32'd0);
    axi_read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_001F);
    check_exact(PROF_FIRST + 14'(4 * $urandom_range(511, 0)), 32'd0);

    // axi_aresetn alone leaves it: the response is lost and the test runs
    check_mode = CHECK_QUIET;
    start_into_reset(survived, 1'b0, response, completed);
    if (completed)
      $display("case %s: the start write was answered %0d before axi_aresetn reached axil_slave", case_name,
               response);
    repeat (6)
      u_axi.step();
    axi_aresetn = 1'b1;
    read_test_status(status);
    if (status[4:0] !== 5'b00010)
      fail($sformatf("MBIST_STATUS after axi_aresetn with the start in its flop: %s, expected running",
                     status_fields(status)));
    check_exact(MBIST_CONTROL, control_word(survived));
    wait_test_done(start_write_cycle + 13500, start_write_cycle, test_cycles);
    first_access_after_test();
    check_result(survived);
  endtask

  // --------------------------------------------------------------------------
  // inject_*: fail injection, each test against its exact record
  // --------------------------------------------------------------------------

  task automatic case_injections(injection_t cases[$]);
    watchdog_cycles = cycle + longint'(cases.size()) * TEST_LIMIT + 10000;
    mbist_bring_up();
    foreach (cases[i])
      injection_test(cases[i]);
  endtask

  // ==========================================================================
  // Run mbist
  // ==========================================================================

  // Every case starts from a reset of both domains, and +case=NAME runs one case alone. Each case runs
  // in a fork of its own because Verilator compiles a process into one C++ function: with every case
  // in the run's own process that function took ten minutes to build.
  task automatic run_mbist();
    string      names[$];
    string      only;
    bit         known;
    injection_t cases[$];
    names = '{"mbist_pass", "mbist_access", "mbist_pending", "mbist_window", "mbist_clk_reset", "mbist_axi_reset",
              "inject_up", "inject_down", "inject_pattern", "inject_every", "mbist_test_mode", "mbist_meet"};
    if (!$value$plusargs("case=%s", only))
      only = "";
    known = (only == "");
    foreach (names[i])
      if (names[i] == only)
        known = 1'b1;
    if (!known)
      fail($sformatf("unknown case %s", only), 1'b1);

    foreach (names[i]) begin
      if (only != "" && names[i] != only)
        continue;
      case_name         = names[i];
      stop_at_start     = 1'b0;
      stop_at_last_beat = 1'b0;
      $display("case %s: from cycle %0d", case_name, cycle);
      case (case_name)
        "mbist_pass":      fork case_mbist_pass(); join
        "mbist_access":    fork case_mbist_access(); join
        "mbist_pending":   fork case_mbist_pending(); join
        "mbist_window":    fork case_mbist_window(); join
        "mbist_clk_reset": fork case_mbist_clk_reset(); join
        "mbist_axi_reset": fork case_mbist_axi_reset(); join
        "mbist_test_mode": fork case_mbist_test_mode(); join
        "mbist_meet":      fork case_mbist_meet(); join

        // up elements at both ends and inside, one, two and seven macros
        "inject_up": begin
          cases = '{'{1, 7'b000_0001, 0, 1'b0}, '{1, 7'b100_0000, 511, 1'b0}, '{2, 7'b000_1000, 170, 1'b0},
                    '{5, 7'b000_0010, 341, 1'b0}, '{2, 7'b100_0100, 511, 1'b0}, '{5, 7'b111_1111, 0, 1'b0}};
          fork case_injections(cases); join
        end

        // down elements, solid and checkerboard
        "inject_down": begin
          cases = '{'{3, 7'b001_0000, 0, 1'b0}, '{3, 7'b010_0000, 511, 1'b0}, '{4, 7'b000_0001, 341, 1'b0},
                    '{4, 7'b000_0110, 0, 1'b0}, '{9, 7'b100_0000, 511, 1'b0}, '{10, 7'b000_1000, 0, 1'b0}};
          fork case_injections(cases); join
        end

        // checkerboard and bit-mask elements, and elements without a read
        "inject_pattern": begin
          cases = '{'{7, 7'b000_0100, 0, 1'b0}, '{7, 7'b000_0001, 1, 1'b0}, '{8, 7'b001_0000, 511, 1'b0},
                    '{11, 7'b000_0010, 170, 1'b0}, '{12, 7'b010_0000, 0, 1'b0}, '{13, 7'b100_0000, 511, 1'b0},
                    '{12, 7'b100_0001, 341, 1'b0}, '{0, 7'b111_1111, 5, 1'b0}, '{6, 7'b111_1111, 0, 1'b1},
                    '{14, 7'b111_1111, 0, 1'b1}};
          fork case_injections(cases); join
        end

        // every address: the count saturates and the record names the first read in the element's order
        "inject_every": begin
          cases = '{'{1, 7'b000_0001, 77, 1'b1}, '{3, 7'b000_0010, 77, 1'b1}, '{4, 7'b110_0000, 0, 1'b1},
                    '{12, 7'b001_1000, 300, 1'b1}, '{13, 7'b111_1111, 0, 1'b1}, '{10, 7'b000_0100, 0, 1'b1},
                    '{11, 7'b100_0000, 0, 1'b1}, '{15, 7'b111_1111, 0, 1'b1}, '{1, 7'b000_0000, 0, 1'b1}};
          fork case_injections(cases); join
        end
      endcase
    end
  endtask
