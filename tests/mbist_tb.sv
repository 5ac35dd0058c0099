// ============================================================================
// mbist_tb.sv  Memory test testbench of vsb_sync
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

  import vsb_model_pkg::*;
  import vsb_stream_pkg::*;
  import vsb_channel_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam longint SEGMENT_CYCLES  = 9152;
  localparam int     FIELD_SEGMENTS  = 313;
  localparam int     TED_LATENCY     = 6;
  localparam int     SEG_LATENCY     = 2;
  localparam int     FIELD_LATENCY   = 4;
  localparam int     LOCK_LATENCY    = 4;
  localparam int     CLEAR_CYCLES    = 512;
  localparam int     ERROR_PRINTS    = 40;
  localparam int     RING_SYMBOLS    = 2048;
  localparam int     PROF_WAIT_LIMIT = 1000;

  // 13,312 operations and the 512-cycle clear pass run one after the other, and the
  // specification gives about 13,850 cycles in all.
  localparam longint TEST_CYCLES_MIN = 13824;
  localparam longint TEST_CYCLES_MAX = 14000;
  localparam longint TEST_LIMIT      = 20000;
  localparam longint STREAM_STOP     = 13700;

  localparam logic [13:0] ID             = 14'h0000;
  localparam logic [13:0] STATUS         = 14'h0004;
  localparam logic [13:0] SEG_CONFIG     = 14'h0008;
  localparam logic [13:0] SEG_THRESHOLD  = 14'h000C;
  localparam logic [13:0] FIELD_CONFIG   = 14'h0010;
  localparam logic [13:0] ECHO_THRESHOLD = 14'h0014;
  localparam logic [13:0] ROUNDS         = 14'h0018;
  localparam logic [13:0] MODE_SYMBOLS   = 14'h001C;
  localparam logic [13:0] PEAK           = 14'h0020;
  localparam logic [13:0] MAIN           = 14'h0024;
  localparam logic [13:0] FIELD_COUNT    = 14'h0028;
  localparam logic [13:0] ACC_DEBUG      = 14'h002C;
  localparam logic [13:0] UNMAPPED       = 14'h0030;
  localparam logic [13:0] MBIST_CONTROL  = 14'h0040;
  localparam logic [13:0] MBIST_STATUS   = 14'h0044;
  localparam logic [13:0] MBIST_FAIL     = 14'h0048;
  localparam logic [13:0] PROF_FIRST     = 14'h0800;
  localparam logic [13:0] PROF_LAST      = 14'h0FFC;
  localparam logic [13:0] ACC_FIRST      = 14'h2000;
  localparam logic [13:0] ACC_LAST       = 14'h39FC;

  localparam logic [31:0] CONTROL_MASK   = 32'h01FF_7FF4;
  localparam logic [31:0] START          = 32'h0000_0001;
  localparam logic [31:0] ABORT          = 32'h0000_0002;

  localparam logic [31:0] MODE_SYMBOLS_RESET = 32'h000A_5F5A;
  localparam logic [23:0] MODE_8VSB          = 24'b0000_1010_0101_1111_0101_1010;

  localparam int WAIT_NONE     = 0;
  localparam int WAIT_CAPTURED = 1;
  localparam int WAIT_SENT     = 2;
  localparam int WAIT_VALID    = 3;
  localparam int WAIT_TED      = 4;

  localparam int CHECK_MODEL = 0;
  localparam int CHECK_NONE  = 1;
  localparam int CHECK_QUIET = 2;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef struct {
    longint      cycle;
    logic [11:0] value;
  } timed_value_t;

  typedef struct {
    int         element;
    logic [6:0] macros;
    int         address;
    bit         every;
  } injection_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 8.445;
  longint period_ps = 8445;
  longint high_ps   = 4222;
  logic   clk       = 1'b0;
  logic   axi_aclk  = 1'b0;
  longint cycle     = 0;

  // axi_aclk toggles on every rising clk edge, in the same time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.445;
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk      = 1'b1;
      axi_aclk = ~axi_aclk;
      #(real'(high_ps) / 1000.0);
      clk      = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n           = 1'b0;
  logic        axi_aresetn     = 1'b0;
  logic [9:0]  smp_data        = '0;
  logic        smp_valid       = 1'b0;
  logic [11:0] ted_error;
  logic        ted_valid;
  logic        sync_seg;
  logic        sync_field;
  logic        sync_parity;
  logic        sync_lock;
  logic [31:0] est_data;
  logic        est_valid;
  logic        est_ready;
  logic [13:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [13:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
  logic        scan_en         = 1'b0;
  logic        test_mode       = 1'b0;
  logic [9:0]  scan_in         = '0;
  logic [9:0]  scan_out;
  logic        ready_forbidden = 1'b0;
  logic        rule_check      = 1'b0;

  vsb_sync dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_aclk     (axi_aclk),
    .axi_aresetn  (axi_aresetn),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .ted_error    (ted_error),
    .ted_valid    (ted_valid),
    .sync_seg     (sync_seg),
    .sync_field   (sync_field),
    .sync_parity  (sync_parity),
    .sync_lock    (sync_lock),
    .est_data     (est_data),
    .est_valid    (est_valid),
    .est_ready    (est_ready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench agents
  // ==========================================================================

  axil_master u_axi (
    .clk             (clk),
    .axi_aclk        (axi_aclk),
    .axi_aresetn     (axi_aresetn),
    .ready_forbidden (ready_forbidden),
    .awaddr          (axil_awaddr),
    .awvalid         (axil_awvalid),
    .awready         (axil_awready),
    .wdata           (axil_wdata),
    .wstrb           (axil_wstrb),
    .wvalid          (axil_wvalid),
    .wready          (axil_wready),
    .bresp           (axil_bresp),
    .bvalid          (axil_bvalid),
    .bready          (axil_bready),
    .araddr          (axil_araddr),
    .arvalid         (axil_arvalid),
    .arready         (axil_arready),
    .rdata           (axil_rdata),
    .rresp           (axil_rresp),
    .rvalid          (axil_rvalid),
    .rready          (axil_rready)
  );

  vsb_est_sink u_sink (
    .clk        (clk),
    .cycle      (cycle),
    .rule_check (rule_check),
    .est_data   (est_data),
    .est_valid  (est_valid),
    .est_ready  (est_ready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name               = "mbist_pass";
  int           errors                  = 0;
  longint       watchdog_cycles         = 200000;
  logic         watchdog_hit            = 1'b0;

  // stimulus
  vsb_model     model                   = new(64);
  vsb_stream    stream                  = new(FIELD_SEGMENTS - 14, 100, 1'b0, MODE_8VSB);
  vsb_channel   channel                 = new();
  bit           bench_live              = 1'b0;
  bit           stream_on               = 1'b0;
  bit           model_on                = 1'b0;
  int           pause_requests          = 0;
  int           strobe_count            = 0;
  logic [9:0]   queued_samples[$];
  longint       samples_sent            = 0;
  longint       samples_fed             = 0;
  int           lanes                   = 64;

  // output scoreboard
  int           check_mode              = CHECK_MODEL;
  longint       quiet_from              = -1;
  longint       quiet_cycles            = 0;
  timed_value_t ted_due[$];
  timed_value_t field_due[$];
  timed_value_t lock_due[$];
  longint       seg_due[$];
  logic [11:0]  ted_expected            = '0;
  bit           lock_expected           = 1'b0;
  bit           parity_expected         = 1'b0;
  bit           parity_known            = 1'b0;
  longint       check_from              = 4;
  int           ted_seen                = 0;
  int           seg_seen                = 0;
  int           field_strobes           = 0;

  // fields and estimates
  int           fields_detected         = 0;
  int           fields_captured         = 0;
  int           fields_sent             = 0;
  int           estimates_pending       = 0;
  logic [31:0]  field_beats[$];
  int           last_field_beats        = 0;
  logic [31:0]  count_before_test       = '0;

  // prof words during processing
  int           last_k0_index           = 0;
  int           on_time_ring[RING_SYMBOLS] = '{default: 0};
  int           on_time_count           = 0;
  int           field_base_index        = 0;
  bit           last_parity             = 1'b0;
  logic [95:0]  field_settings          = '0;
  vsb_model     stage_model             = null;
  logic [31:0]  prof_previous[512]      = '{default: '0};
  logic [31:0]  prof_stage_words[512][$];

  // memory test
  bit           stop_at_start           = 1'b0;
  bit           stop_at_last_beat       = 1'b0;
  longint       start_write_cycle       = -1;
  longint       last_beat_cycle         = -1;
  longint       write_accept_cycle      = -1;
  longint       read_accept_cycle       = -1;
  realtime      write_accept_time       = 0;
  realtime      read_accept_time        = 0;
  longint       running_seen_cycle      = -1;
  int           tests_run               = 0;
  longint       test_cycles_worst       = -1;
  real          poll_spacing            = 0.0;

  // waits and order-free reads
  longint       deadline                = 0;
  int           wait_kind               = WAIT_NONE;
  int           wait_target             = 0;
  logic         wake                    = 1'b0;
  bit           watch_on                = 1'b0;
  logic [13:0]  watch_address           = '0;
  logic [31:0]  watch_values[$];

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  function automatic void feed_model(logic [9:0] x, longint registered);
    model.push_sample(x);
    samples_fed++;
    if (model.ted_due)
      ted_due.push_back('{registered + TED_LATENCY, model.ted_value});
    if (model.seg_due)
      seg_due.push_back(registered + SEG_LATENCY);
    if (model.field_due)
      field_due.push_back('{registered + FIELD_LATENCY, {11'd0, model.parity_value}});
    if (model.lock_due)
      lock_due.push_back('{registered + LOCK_LATENCY, {11'd0, model.lock_value}});
    if (model.on_time) begin
      on_time_ring[on_time_count % RING_SYMBOLS] = 16 * int'($signed(x));
      on_time_count++;
    end
    if (model.on_time && model.symbol_index == 0)
      last_k0_index = on_time_count - 1;
    if (model.field_due)
      last_parity = model.parity_value;
    if (model.field_detected) begin
      fields_detected++;
      if (!model.field_skipped) begin
        field_base_index = last_k0_index;
        field_settings   = {model.read_register(int'(ECHO_THRESHOLD)), model.read_register(int'(ROUNDS)),
                            model.read_register(int'(MODE_SYMBOLS))};
      end
    end
    if (model.capture_complete) begin
      fields_captured++;
      estimates_pending++;
      build_prof_stages();
    end
  endfunction

  function automatic void drive_sample();
    logic [9:0] first;
    logic [9:0] second;
    logic [9:0] x;
    smp_valid = 1'b0;
    smp_data  = 10'($urandom);
    if (stream_on && pause_requests == 0) begin
      if (strobe_count == 0 || strobe_count == 5) begin
        if (queued_samples.size() == 0) begin
          channel.push_symbol(stream.next(), first, second);
          queued_samples.push_back(first);
          queued_samples.push_back(second);
        end
        x         = queued_samples.pop_front();
        smp_data  = x;
        smp_valid = 1'b1;
        samples_sent++;
        if (model_on)
          feed_model(x, cycle + 1);
      end
      strobe_count = (strobe_count == 10) ? 0 : strobe_count + 1;
    end
  endfunction

  // ==========================================================================
  // Output scoreboard
  // ==========================================================================

  function automatic void check_quiet();
    quiet_cycles++;
    if (ted_valid !== 1'b0 || sync_seg !== 1'b0 || sync_field !== 1'b0 || sync_parity !== 1'b0 ||
        sync_lock !== 1'b0 || est_valid !== 1'b0 || ted_error !== 12'd0)
      fail({"outputs not as in reset: ",
            $sformatf("ted_valid %b ted_error %h sync_seg %b sync_field %b ", ted_valid, ted_error, sync_seg,
                      sync_field),
            $sformatf("sync_parity %b sync_lock %b est_valid %b", sync_parity, sync_lock, est_valid)});
  endfunction

  function automatic void check_outputs();
    if (ted_valid === 1'b1)
      ted_seen++;
    if (ted_due.size() > 0 && ted_due[0].cycle == cycle) begin
      if (ted_valid !== 1'b1 || ted_error !== ted_due[0].value)
        fail($sformatf("timing error: expected %0d with ted_valid, got ted_valid %b ted_error %0d",
                       $signed(ted_due[0].value), ted_valid, $signed(ted_error)));
      ted_expected = ted_due[0].value;
      void'(ted_due.pop_front());
    end
    else begin
      if (ted_valid !== 1'b0)
        fail("ted_valid with no timing error due");
      if (ted_error !== ted_expected)
        fail($sformatf("ted_error changed between updates: %h, expected %h", ted_error, ted_expected));
    end

    if (sync_seg === 1'b1)
      seg_seen++;
    if (seg_due.size() > 0 && seg_due[0] == cycle) begin
      if (sync_seg !== 1'b1)
        fail("sync_seg missing");
      void'(seg_due.pop_front());
    end
    else if (sync_seg !== 1'b0)
      fail("sync_seg with no segment strobe due");

    if (field_due.size() > 0 && field_due[0].cycle == cycle) begin
      if (sync_field !== 1'b1 || sync_parity !== field_due[0].value[0])
        fail($sformatf("field strobe: expected sync_field with parity %b, got sync_field %b parity %b",
                       field_due[0].value[0], sync_field, sync_parity));
      parity_expected = field_due[0].value[0];
      parity_known    = 1'b1;
      field_strobes++;
      void'(field_due.pop_front());
    end
    else begin
      if (sync_field !== 1'b0)
        fail("sync_field with no field strobe due");
      if (sync_parity !== (parity_known ? parity_expected : 1'b0))
        fail($sformatf("sync_parity %b between field strobes", sync_parity));
    end

    if (lock_due.size() > 0 && lock_due[0].cycle == cycle) begin
      lock_expected = lock_due[0].value[0];
      void'(lock_due.pop_front());
    end
    if (sync_lock !== lock_expected)
      fail($sformatf("sync_lock %b, expected %b", sync_lock, lock_expected));

    if (est_valid !== 1'b0 && (est_valid !== 1'b1 || model.expected_beats.size() == 0))
      fail($sformatf("est_valid %b with no estimate due", est_valid));
  endfunction

  // The last beat of an estimate that holds a start back ends the model's part: the detector reset
  // follows it.
  function automatic void take_beats();
    logic [31:0] beat;
    logic [31:0] expected;
    longint      accepted;
    while (u_sink.beats.size() > 0 && u_sink.beat_cycles[0] <= cycle) begin
      beat     = u_sink.beats.pop_front();
      accepted = u_sink.beat_cycles.pop_front();
      if (!model.pop_beat(expected)) begin
        fail($sformatf("estimate beat %h with none expected", beat));
        continue;
      end
      if (beat !== expected)
        fail($sformatf("estimate beat %h, expected %h", beat, expected));
      field_beats.push_back(beat);
      if (expected[31]) begin
        model.estimate_accepted();
        fields_sent++;
        estimates_pending--;
        last_field_beats = field_beats.size();
        field_beats.delete();
        if (stop_at_last_beat) begin
          stop_at_last_beat = 1'b0;
          last_beat_cycle   = accepted;
          stop_model();
          quiet_from = accepted + 6;
        end
      end
    end
  endfunction

  function automatic void watch_sample();
    logic [31:0] value;
    value = model.read_register(int'(watch_address));
    if (watch_values.size() == 0 || watch_values[watch_values.size() - 1] !== value)
      watch_values.push_back(value);
  endfunction

  always @(negedge clk) begin
    if (cycle >= watchdog_cycles)
      watchdog_hit = 1'b1;
    if (wait_kind != WAIT_NONE && (cycle >= deadline || wait_condition()))
      wake = 1'b1;
    if (bench_live) begin
      take_beats();
      if (check_mode == CHECK_NONE && quiet_from >= 0 && cycle >= quiet_from)
        check_mode = CHECK_QUIET;
      if (cycle >= check_from) begin
        if (check_mode == CHECK_MODEL)
          check_outputs();
        else if (check_mode == CHECK_QUIET)
          check_quiet();
      end
      drive_sample();
      if (watch_on)
        watch_sample();
    end
  end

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
  // Detector resets
  // ==========================================================================

  function automatic void clear_scoreboard();
    model_on          = 1'b0;
    estimates_pending = 0;
    ted_expected      = '0;
    lock_expected     = 1'b0;
    parity_known      = 1'b0;
    ted_due.delete();
    seg_due.delete();
    field_due.delete();
    lock_due.delete();
    field_beats.delete();
    foreach (prof_previous[w])
      prof_previous[w] = '0;
  endfunction

  // From here until the test is seen running, outputs are not judged.
  function automatic void stop_model();
    clear_scoreboard();
    check_mode = CHECK_NONE;
  endfunction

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

  task automatic clk_reset_assert();
    rst_n             = 1'b0;
    check_from        = cycle + 3;
    check_mode        = CHECK_MODEL;
    quiet_from        = -1;
    rule_check        = 1'b0;
    count_before_test = '0;
    clear_scoreboard();
    model.reset();
    fork
      begin
        wait_cycles(4);
        ready_forbidden = 1'b1;
      end
    join_none
  endtask

  task automatic clk_reset_release();
    rst_n = 1'b1;
    fork
      begin
        wait_cycles(CLEAR_CYCLES);
        ready_forbidden = 1'b0;
        rule_check      = 1'b1;
      end
    join_none
  endtask

  // ==========================================================================
  // AXI helpers
  // ==========================================================================

  function automatic bit live_register(logic [13:0] address);
    return address[13:2] == SEG_CONFIG[13:2] || address[13:2] == SEG_THRESHOLD[13:2] ||
           address[13:2] == FIELD_CONFIG[13:2];
  endfunction

  // A write to a register that acts on the next sample holds the samples back until its response.
  task automatic axi_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         completed;
    bit         held;
    held = live_register(address) && model_on;
    if (held)
      pause_requests++;
    u_axi.write(address, data, strobe, 0, response, completed);
    if (!completed)
      fail($sformatf("write to %h not completed", address));
    else if (response !== model.response(int'(address), 1'b1))
      fail($sformatf("write to %h answered %0d, expected %0d", address, response,
                     model.response(int'(address), 1'b1)));
    else if (response == OKAY)
      model.write_register(int'(address), data, strobe);
    if (held)
      pause_requests--;
  endtask

  task automatic write_exact(logic [13:0] address, logic [31:0] data, logic [3:0] strobe,
                             logic [1:0] expected_response);
    logic [1:0] response;
    bit         completed;
    u_axi.write(address, data, strobe, 0, response, completed);
    if (!completed || response !== expected_response)
      fail($sformatf("write of %h to %h: completed %b response %0d, expected %0d", data, address, completed,
                     response, expected_response));
  endtask

  // Reads are order free against the samples: the answer must be a value that the model held
  // between 16 cycles before the request and the response.
  task automatic axi_read(logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    watch_values.delete();
    watch_address = address;
    watch_on      = 1'b1;
    watch_sample();
    wait_cycles(16);
    u_axi.read(address, data, response, completed);
    watch_sample();
    watch_on = 1'b0;
    if (!completed)
      fail($sformatf("read of %h not completed", address));
    else if (response !== model.response(int'(address), 1'b0))
      fail($sformatf("read of %h answered %0d, expected %0d", address, response,
                     model.response(int'(address), 1'b0)));
    else if (!(data inside {watch_values}))
      fail($sformatf("read of %h gave %h, expected %s", address, data, values_text(watch_values)));
  endtask

  task automatic axi_check(logic [13:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic read_exact(logic [13:0] address, logic [31:0] expected, logic [1:0] expected_response,
                            output logic [31:0] data, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [1:0] response;
    bit         completed;
    u_axi.read(address, data, response, completed);
    if (!completed)
      fail($sformatf("read of %h not completed", address));
    else if (response !== expected_response || (data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h response %0d, expected %h (mask %h) response %0d", address, data,
                     response, expected, mask, expected_response));
  endtask

  task automatic check_exact(logic [13:0] address, logic [31:0] expected,
                             logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    read_exact(address, expected, expected_response, data);
  endtask

  function automatic string values_text(logic [31:0] values[$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, (i > 0) ? " or " : "", $sformatf("%h", values[i])};
    return text;
  endfunction

  // FIELD_COUNT lives beside the configuration or in the detector; the specification does not say
  // which, so across a memory test it may keep its count or start again from zero.
  task automatic check_status_registers();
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
      $display("run %s: FIELD_COUNT %h started again from zero after the memory test", test_name, data);
    else if (count_before_test != 32'd0)
      $display("run %s: FIELD_COUNT %h kept its count across the memory test", test_name, data);
  endtask

  task automatic check_configuration();
    for (int i = 0; i < 6; i++)
      check_exact(SEG_CONFIG + 14'(4 * i), model.read_register(int'(SEG_CONFIG) + 4 * i));
  endtask

  // ==========================================================================
  // prof words during a field's processing
  // ==========================================================================

  // A prof read during the sweeps may see the word after any sweep or estimate update. The model's own
  // process_field, with the round limit cut to 1, 2, 3 and 4, gives every such state.
  function automatic void build_prof_stages();
    int          history[vsb_model_pkg::HISTORY_SIZE];
    logic [31:0] status;
    logic [31:0] word;
    logic [15:0] estimate;
    int          rounds_run;
    int          index;

    foreach (prof_stage_words[w])
      prof_stage_words[w].delete();
    foreach (prof_stage_words[w])
      prof_stage_words[w].push_back(prof_previous[w]);

    for (int i = 0; i < vsb_model_pkg::HISTORY_SIZE; i++) begin
      index      = (field_base_index + i + vsb_model_pkg::HISTORY_FIRST + RING_SYMBOLS) % RING_SYMBOLS;
      history[i] = on_time_ring[index];
    end
    status     = model.read_register(int'(STATUS));
    rounds_run = int'(status[10:8]);

    for (int r = 1; r <= rounds_run; r++) begin
      stage_model = new(lanes);
      stage_model.process_field(history, last_parity, field_settings[88:64], 3'(r), field_settings[23:0]);
      foreach (prof_stage_words[w]) begin
        word     = stage_model.read_prof(w);
        estimate = prof_stage_words[w][prof_stage_words[w].size() - 1][31:16];
        prof_stage_words[w].push_back({(r == 1) ? 16'd0 : estimate, word[15:0]});
        prof_stage_words[w].push_back(word);
      end
    end

    foreach (prof_previous[w])
      prof_previous[w] = model.read_prof(w);
  endfunction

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

  task automatic prof_check(int word);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      start;
    logic [31:0] allowed[$];
    prof_allowed(word, allowed);
    start = cycle;
    u_axi.read(PROF_FIRST + 14'(4 * word), data, response, completed);
    if (cycle - start > PROF_WAIT_LIMIT)
      fail($sformatf("prof read of word %0d took %0d cycles", word, cycle - start));
    prof_judge(word, data, response, completed, allowed);
  endtask

  task automatic prof_window_check();
    for (int word = 0; word < 512; word++)
      prof_check(word);
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic wait_cycles(longint count);
    if (count > 1)
      #(real'((count - 1) * period_ps + period_ps / 4) / 1000.0);
    if (count > 0)
      @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    if (target > cycle)
      wait_cycles(target - cycle);
  endtask

  // Reset both domains, wait for STATUS.ready through the bus and learn LANES from ID
  task automatic bring_up();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    @(negedge clk);
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    wait_cycles(8);
    bench_live = 1'b1;
    clk_reset_assert();
    wait_cycles(12);
    axi_aresetn = 1'b1;
    clk_reset_release();
    wait_cycles(2);
    rule_check = 1'b1;

    read_exact(STATUS, 32'h1, OKAY, data);
    u_axi.read(ID, data, response, completed);
    lanes = int'(data[7:0]);
    if (!completed || response !== OKAY || data[31:8] !== 24'h5653_01 || lanes < 48 || lanes > 96 ||
        lanes % 8 != 0)
      fail($sformatf("ID reads %h", data));
    else
      model = new(lanes);
    check_exact(MBIST_CONTROL, 32'd0);
    check_exact(MBIST_STATUS, 32'd0);
    check_exact(MBIST_FAIL, 32'd0);
  endtask

  task automatic start_stream(int lead_segments, bit parity);
    stream.restart(FIELD_SEGMENTS - lead_segments, int'($urandom_range(831, 0)), parity);
    model_on  = 1'b1;
    stream_on = 1'b1;
  endtask

  function automatic bit wait_condition();
    case (wait_kind)
      WAIT_CAPTURED: return fields_captured >= wait_target;
      WAIT_SENT:     return fields_sent >= wait_target;
      WAIT_VALID:    return est_valid === 1'b1;
      WAIT_TED:      return ted_seen >= wait_target;
      default:       return 1'b1;
    endcase
  endfunction

  task automatic wait_for(int kind, int target, longint limit_cycles, string what);
    wake        = 1'b0;
    deadline    = cycle + limit_cycles;
    wait_target = target;
    wait_kind   = kind;
    if (!wait_condition())
      @(posedge wake);
    if (!wait_condition())
      fail($sformatf("%s not reached within %0d cycles", what, limit_cycles));
    wait_kind = WAIT_NONE;
  endtask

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
    read_exact(MBIST_STATUS, expected_status(injection), OKAY, data);
    if (data !== expected_status(injection))
      $display("  after %s", injection_text(injection));
    read_exact(MBIST_FAIL, expected_fail(injection), OKAY, data);
    if (data !== expected_fail(injection))
      $display("  after %s", injection_text(injection));
    check_exact(MBIST_CONTROL, control_word(injection));
  endtask

  // The first access after a test: a window read returns the cleared word.
  task automatic first_access_after_test();
    logic [31:0] data;
    check_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0);
    check_exact(PROF_FIRST + 14'(4 * $urandom_range(511, 0)), 32'd0);
    read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_001F);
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
    read_exact(PROF_FIRST + 14'(4 * $urandom_range(511, 0)), 32'd0, SLVERR, data);
    read_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0, SLVERR, data);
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
                   word_fields(address, data), word_fields(address, old_word), text));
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
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // mbist_pass: good die from a locked detector, outputs in reset, relock and the next estimate
  // --------------------------------------------------------------------------

  task automatic run_mbist_pass();
    injection_t  none;
    logic [31:0] data;
    longint      test_cycles;
    realtime     start_time;
    watchdog_cycles = 30 * SEGMENT_CYCLES + 2 * TEST_LIMIT + 100000;
    channel.clear_paths();
    channel.add_path(0, 1.0);
    channel.add_path(-20, 0.25);
    channel.add_path(45, 0.3);
    channel.noise_sigma   = 5.0;
    channel.timing_offset = 0.1;
    none = '{0, 7'd0, 0, 1'b0};

    bring_up();
    axi_write(SEG_CONFIG, 32'h0000_0334);
    start_stream(14, 1'b0);
    wait_for(WAIT_TED, 6, 14 * SEGMENT_CYCLES, "segment lock");

    // start while the timing error runs
    start_test(none);
    start_time = write_accept_time;
    read_test_status(data);
    $display("run %s: the status read accepted %0d cycles after the start write shows %s", test_name,
             read_accept_cycle - start_write_cycle, data[1] ? "running" : "pending");
    check_exact(MBIST_FAIL, 32'd0);
    fork
      begin
        wait_until(start_write_cycle + STREAM_STOP);
        stream_on = 1'b0;
      end
    join_none
    read_test_status(data);
    read_exact(STATUS, 32'h0, OKAY, data, 32'h0000_001F);

    // a field setting written during the test acts on the next field
    axi_write(ECHO_THRESHOLD, 32'h0006_0000);
    check_exact(ECHO_THRESHOLD, 32'h0006_0000);

    wait_test_done(start_write_cycle + 13000, start_write_cycle, test_cycles);
    $display("FIGURE mbist_start_ns %.1f", start_time);
    $display("FIGURE mbist_end_ns %.1f", read_accept_time);
    first_access_after_test();
    check_result(none);
    check_configuration();
    $display("run %s: from the start write to the first read of done, status read every %.1f cycles",
             test_name, poll_spacing);
    $display("FIGURE mbist_cycles %0d", test_cycles);
    if (quiet_cycles < 13000)
      fail($sformatf("outputs judged quiet for only %0d cycles of the test", quiet_cycles));

    // lock again and the next field's estimate against the model
    start_stream(14, 1'b1);
    wait_for(WAIT_SENT, 1, 14 * SEGMENT_CYCLES + 90000, "estimate after the test");
    if (fields_sent > 0 && last_field_beats < 3)
      fail($sformatf("the estimate after the test holds %0d beats for three paths", last_field_beats));
    check_status_registers();
    prof_window_check();
  endtask

  // --------------------------------------------------------------------------
  // mbist_access: MBIST_CONTROL rules, register access during a test, the first access after it
  // --------------------------------------------------------------------------

  task automatic run_mbist_access();
    injection_t  injection;
    injection_t  stored;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          completed;
    longint      test_cycles;
    bit          done_seen;
    logic [13:0] unmapped[4];
    watchdog_cycles = 2 * TEST_LIMIT + 30000;
    unmapped  = '{UNMAPPED, 14'h003C, 14'h004C, 14'h07FC};
    injection = '{2, 7'b000_0100, 341, 1'b0};

    bring_up();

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
    read_exact(MBIST_STATUS, 32'd0, OKAY, data, 32'h0000_0007);
    read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_001F);
    read_exact(MBIST_CONTROL, 32'd0, OKAY, data, 32'h0000_0003);

    // register access during the test
    check_mode = CHECK_QUIET;
    start_test(injection);
    read_test_status(status);
    check_exact(MBIST_FAIL, 32'd0);
    read_exact(STATUS, 32'h0, OKAY, data, 32'h0000_001F);
    read_exact(ID, 32'h5653_0100 | lanes, OKAY, data);
    axi_write(SEG_CONFIG, 32'h0000_0233);
    axi_write(ECHO_THRESHOLD, 32'hFFFF_FFFF, 4'b0101);
    axi_write(MODE_SYMBOLS, 32'h005A_A5C3, 4'b0110);
    check_configuration();
    window_refused();
    read_exact(PROF_LAST, 32'd0, SLVERR, data);
    read_exact(ACC_LAST, 32'd0, SLVERR, data);
    write_exact(PROF_FIRST, 32'hDEAD_BEEF, 4'hF, SLVERR);
    write_exact(ACC_FIRST, 32'h0000_7FFF, 4'hF, SLVERR);
    foreach (unmapped[i]) begin
      read_exact(unmapped[i], 32'd0, SLVERR, data);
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

  task automatic run_mbist_pending();
    injection_t  held;
    injection_t  second;
    logic [31:0] data;
    logic [31:0] status;
    longint      test_cycles;
    int          sent;
    int          refused;
    watchdog_cycles = 30 * SEGMENT_CYCLES + 2 * 90000 + TEST_LIMIT + 60000;
    channel.clear_paths();
    channel.add_path(0, 1.0);
    channel.add_path(30, 0.3);
    channel.add_path(150, -0.3);
    channel.noise_sigma   = 5.0;
    channel.timing_offset = 0.1;
    held   = '{9, 7'b010_0000, 256, 1'b0};
    second = '{4, 7'b000_0011, 2, 1'b0};

    bring_up();
    start_stream(14, 1'b0);
    wait_for(WAIT_CAPTURED, 1, 14 * SEGMENT_CYCLES + 20000, "capture");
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
    read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_0001);

    // abort: the detector runs on and the windows answer again
    write_exact(MBIST_CONTROL, ABORT, 4'hF, OKAY);
    check_exact(MBIST_STATUS, 32'h0000_0008);
    check_exact(MBIST_FAIL, 32'd0);
    check_exact(MBIST_CONTROL, control_word(held));
    wait_cycles(100);
    axi_check(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)));
    prof_check(64);
    prof_check(64 + 150);
    read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_0001);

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
      read_exact(PROF_FIRST + 14'(4 * 64), 32'd0, SLVERR, data);
      read_exact(ACC_FIRST + 14'(4 * $urandom_range(1663, 0)), 32'd0, SLVERR, data);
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
      $display("run %s: start took effect after the last of %0d beats, %0d window reads refused", test_name,
               last_field_beats, refused);
    fork
      begin
        wait_until(last_beat_cycle + STREAM_STOP);
        stream_on = 1'b0;
      end
    join_none
    read_exact(STATUS, 32'h0, OKAY, data, 32'h0000_001F);
    wait_test_done(last_beat_cycle + 13000, last_beat_cycle, test_cycles);
    first_access_after_test();
    check_result(second);
    check_configuration();

    // lock again and the next field's estimate
    start_stream(14, 1'b1);
    wait_for(WAIT_SENT, sent + 2, 14 * SEGMENT_CYCLES + 90000, "estimate after the test");
    check_status_registers();
    prof_check(64);
    prof_check(64 + 30);
    prof_check(64 + 150);
  endtask

  // --------------------------------------------------------------------------
  // mbist_window: a prof read in flight just before a start during the sweeps, a window read
  // beside the start write, the field dropped
  // --------------------------------------------------------------------------

  task automatic run_mbist_window();
    injection_t  injection;
    injection_t  none;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] allowed[$];
    logic [1:0]  read_response;
    bit          read_completed;
    longint      test_cycles;
    longint      read_cycle;
    watchdog_cycles = 14 * SEGMENT_CYCLES + 20000 + 2 * TEST_LIMIT + 20000;
    channel.clear_paths();
    channel.add_path(0, 1.0);
    channel.add_path(70, 0.35);
    channel.noise_sigma   = 5.0;
    channel.timing_offset = 0.1;
    injection = '{8, 7'b100_0000, 170, 1'b0};
    none      = '{0, 7'd0, 0, 1'b0};

    bring_up();
    start_stream(14, 1'b0);
    wait_for(WAIT_CAPTURED, 1, 14 * SEGMENT_CYCLES + 20000, "capture");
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
      $display("run %s: prof read accepted %0d cycles before the start write", test_name,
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
    if (fields_sent != 0)
      fail("an estimate was sent for the field that the test dropped");

    // start write and window read valid in the same cycle: the write goes first
    check_mode         = CHECK_QUIET;
    running_seen_cycle = -1;
    fork
      begin
        write_exact(MBIST_CONTROL, control_word(none) | START, 4'hF, OKAY);
        start_write_cycle = write_accept_cycle;
      end
      read_exact(ACC_FIRST + 14'(4 * 5), 32'd0, SLVERR, data);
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

  task automatic run_mbist_clk_reset();
    injection_t  injection;
    injection_t  after;
    logic [31:0] status;
    longint      test_cycles;
    watchdog_cycles = 16 * SEGMENT_CYCLES + 2 * TEST_LIMIT + 20000;
    channel.clear_paths();
    channel.add_path(0, 1.0);
    channel.add_path(60, 0.3);
    channel.noise_sigma   = 5.0;
    channel.timing_offset = 0.1;
    injection = '{1, 7'b000_0100, 0, 1'b1};
    after     = '{13, 7'b000_1000, 77, 1'b0};

    bring_up();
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
    wait_for(WAIT_TED, 6, 14 * SEGMENT_CYCLES, "segment lock after rst_n");
    if (!model.seg_lock())
      fail("segment lock not regained after rst_n");
    check_status_registers();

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

  task automatic run_mbist_axi_reset();
    injection_t  injection;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    bit          completed;
    int          handshakes;
    longint      test_cycles;
    watchdog_cycles = TEST_LIMIT + 20000;
    injection = '{10, 7'b011_0000, 170, 1'b0};

    bring_up();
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
    read_exact(STATUS, 32'h0, OKAY, data, 32'h0000_001F);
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
  task automatic run_mbist_test_mode();
    injection_t  none;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      limit;
    watchdog_cycles = 3 * TEST_LIMIT + 20000;
    none = '{0, 7'd0, 0, 1'b0};

    bring_up();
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
    read_exact(MBIST_STATUS, 32'h00FF_7F04, OKAY, data);
    u_axi.read(MBIST_FAIL, data, response, completed);
    if (!completed || response !== OKAY || data[31] !== 1'b1 || data[8:0] !== 9'd0 || data[17:16] !== 2'd0 ||
        (data[15:12] !== 4'd1 && data[15:12] !== 4'd2))
      fail($sformatf("MBIST_FAIL %h after a test in test mode, expected the first read of M1 or M2 at 0", data));
    read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_001F);

    // a normal test afterwards
    injection_test(none);
  endtask

  // --------------------------------------------------------------------------
  // mbist_meet: reads and writes that meet the start write after failing tests, a second start,
  // start with abort, the test's length to the edge, and each reset alone with a start in its flop
  // --------------------------------------------------------------------------

  task automatic run_mbist_meet();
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
    watchdog_cycles = 7 * TEST_LIMIT + 20000;
    first    = '{7, 7'b000_0101, 33, 1'b0};
    second   = '{4, 7'b100_0000, 400, 1'b0};
    third    = '{12, 7'b001_0010, 5, 1'b0};
    refused  = '{1, 7'b111_1111, 0, 1'b1};
    fourth   = '{9, 7'b000_1000, 200, 1'b0};
    fifth    = '{2, 7'b010_0100, 511, 1'b0};
    kept     = '{13, 7'b000_0001, 77, 1'b0};
    cleared  = '{5, 7'b100_0001, 9, 1'b0};
    survived = '{10, 7'b000_0010, 300, 1'b0};

    bring_up();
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
                     status_fields(status)));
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
                     status_fields(expected_status(third))));
    wait_test_done(start_write_cycle + 13841, start_write_cycle, test_cycles);
    check_result(third);
    $display("run %s: status reads taken 13838 and 13840 cycles after the start write showed running and done",
             test_name);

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
    read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_0001);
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
    read_exact(STATUS, 32'h1, OKAY, data, 32'h0000_001F);
    check_exact(PROF_FIRST + 14'(4 * $urandom_range(511, 0)), 32'd0);

    // axi_aresetn alone leaves it: the response is lost and the test runs
    check_mode = CHECK_QUIET;
    start_into_reset(survived, 1'b0, response, completed);
    if (completed)
      $display("run %s: the start write was answered %0d before axi_aresetn reached axil_slave", test_name,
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

  task automatic run_injections(injection_t cases[$]);
    watchdog_cycles = longint'(cases.size()) * TEST_LIMIT + 10000;
    bring_up();
    foreach (cases[i])
      injection_test(cases[i]);
  endtask

  // ==========================================================================
  // Run selection and verdict
  // ==========================================================================

  initial begin
    injection_t cases[$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mbist_pass";
    case (test_name)
      "mbist_pass":      run_mbist_pass();
      "mbist_access":    run_mbist_access();
      "mbist_pending":   run_mbist_pending();
      "mbist_window":    run_mbist_window();
      "mbist_clk_reset": run_mbist_clk_reset();
      "mbist_axi_reset": run_mbist_axi_reset();
      "mbist_test_mode": run_mbist_test_mode();
      "mbist_meet":      run_mbist_meet();

      // up elements at both ends and inside, one, two and seven macros
      "inject_up": begin
        cases = '{'{1, 7'b000_0001, 0, 1'b0}, '{1, 7'b100_0000, 511, 1'b0}, '{2, 7'b000_1000, 170, 1'b0},
                  '{5, 7'b000_0010, 341, 1'b0}, '{2, 7'b100_0100, 511, 1'b0}, '{5, 7'b111_1111, 0, 1'b0}};
        run_injections(cases);
      end

      // down elements, solid and checkerboard
      "inject_down": begin
        cases = '{'{3, 7'b001_0000, 0, 1'b0}, '{3, 7'b010_0000, 511, 1'b0}, '{4, 7'b000_0001, 341, 1'b0},
                  '{4, 7'b000_0110, 0, 1'b0}, '{9, 7'b100_0000, 511, 1'b0}, '{10, 7'b000_1000, 0, 1'b0}};
        run_injections(cases);
      end

      // checkerboard and bit-mask elements, and elements without a read
      "inject_pattern": begin
        cases = '{'{7, 7'b000_0100, 0, 1'b0}, '{7, 7'b000_0001, 1, 1'b0}, '{8, 7'b001_0000, 511, 1'b0},
                  '{11, 7'b000_0010, 170, 1'b0}, '{12, 7'b010_0000, 0, 1'b0}, '{13, 7'b100_0000, 511, 1'b0},
                  '{12, 7'b100_0001, 341, 1'b0}, '{0, 7'b111_1111, 5, 1'b0}, '{6, 7'b111_1111, 0, 1'b1},
                  '{14, 7'b111_1111, 0, 1'b1}};
        run_injections(cases);
      end

      // every address: the count saturates and the record names the first read in the element's order
      "inject_every": begin
        cases = '{'{1, 7'b000_0001, 77, 1'b1}, '{3, 7'b000_0010, 77, 1'b1}, '{4, 7'b110_0000, 0, 1'b1},
                  '{12, 7'b001_1000, 300, 1'b1}, '{13, 7'b111_1111, 0, 1'b1}, '{10, 7'b000_0100, 0, 1'b1},
                  '{11, 7'b100_0000, 0, 1'b1}, '{15, 7'b111_1111, 0, 1'b1}, '{1, 7'b000_0000, 0, 1'b1}};
        run_injections(cases);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    @(posedge watchdog_hit);
    fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
    finish_run();
  end

  task automatic finish_run();
    stream_on = 1'b0;
    wait_cycles(8);
    if (model.expected_beats.size() > 0)
      fail($sformatf("%0d estimate beats never sent", model.expected_beats.size()));
    if (ted_due.size() > 0 || seg_due.size() > 0 || field_due.size() > 0)
      fail("output events still due at the end of the run");
    errors += u_axi.errors + u_sink.errors;

    $display("run %s: %0d memory tests, longest %0d cycles, outputs quiet for %0d cycles", test_name,
             tests_run, test_cycles_worst, quiet_cycles);
    $display("run %s: %0d samples sent, %0d checked, %0d timing errors, %0d segment and %0d field strobes",
             test_name, samples_sent, samples_fed, ted_seen, seg_seen, field_strobes);
    $display("run %s: %0d field syncs detected, %0d estimates sent", test_name, fields_detected, fields_sent);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

endmodule
