// ============================================================================
// vsb_sync.sv  ATSC 8-VSB segment and field sync detector
// ============================================================================

module vsb_sync #(
  parameter int LANES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  input  logic [9:0]  smp_data,
  input  logic        smp_valid,
  output logic [11:0] ted_error,
  output logic        ted_valid,

  output logic        sync_seg,
  output logic        sync_field,
  output logic        sync_parity,
  output logic        sync_lock,

  output logic [31:0] est_data,
  output logic        est_valid,
  input  logic        est_ready,

  input  logic [13:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [13:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_clk_n;
  logic rst_axi_n;
  logic rst_detector_n;
  logic rst_detector_sync_n;
  logic detector_reset;
  logic detector_reset_in_n;

  reset_sync u_reset_sync_clk (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_clk_n)
  );

  // The detector is also held in reset by a memory test. regs, mbist_ctrl,
  // axil_slave and the SRAM wrappers stay on rst_clk_n. The test mode bypass
  // selects the pin itself, so that the mbist_ctrl term cannot reach the
  // detector in test mode and test_mode reaches its resets by one path only.
  assign detector_reset_in_n = rst_n & ~detector_reset;

  reset_sync u_reset_sync_detector (
    .clk         (clk),
    .reset_in_n  (detector_reset_in_n),
    .test_mode   (1'b0),
    .reset_out_n (rst_detector_sync_n)
  );

  assign rst_detector_n = test_mode ? rst_n : rst_detector_sync_n;

  reset_sync u_reset_sync_axi (
    .clk         (axi_aclk),
    .reset_in_n  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (rst_axi_n)
  );

  // scan chains are stitched in the layout flow
  logic [9:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // configuration
  logic [2:0]        leak;
  logic [2:0]        ted_shift;
  logic [3:0]        lock_count;
  logic [15:0]       seg_threshold;
  logic [19:0]       field_threshold;
  logic [3:0]        max_misses;
  logic [24:0]       echo_threshold;
  logic [2:0]        rounds;
  logic [23:0]       mode_symbols;

  // sample and symbol stream
  logic              clear_done;
  logic              sample_accepted;
  logic              symbol_strobe;
  logic              symbol_on_time;
  logic [9:0]        symbol_index;
  logic [9:0]        symbol_data;
  logic              symbol_seg_lock;
  logic              seg_lock;
  logic [10:0]       peak_phase;
  logic [15:0]       peak_value;
  logic              field_detect;
  logic              measured_parity;

  // accumulator banks
  logic              clear_active;
  logic [8:0]        clear_address;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][8:0]   bank_address;
  logic [15:0]       bank_write_data;
  logic [3:0][15:0]  bank_read_data;
  logic              acc_read_start;
  logic [10:0]       acc_read_phase;
  logic              acc_read_valid;
  logic [15:0]       acc_read_data;

  // field hand-over
  logic              field_start;
  logic [10:0]       field_base;
  logic              field_parity;
  logic [24:0]       field_echo_threshold;
  logic [2:0]        field_rounds;
  logic [23:0]       field_mode_symbols;
  logic              field_skipped;
  logic              field_busy;
  logic              engine_busy;
  logic              history_release;

  // history ring
  logic              hist_enable;
  logic              hist_write;
  logic [9:0]        hist_word;
  logic [31:0]       hist_mask;
  logic [31:0]       hist_write_data;
  logic [31:0]       hist_read_data;
  logic [1:0]        ring_enable;
  logic [1:0]        ring_write;
  logic [8:0]        ring_address;
  logic [31:0]       ring_mask;
  logic [31:0]       ring_write_data;
  logic [31:0]       ring0_read_data;
  logic [31:0]       ring1_read_data;

  // profile
  logic              prof_enable;
  logic              prof_write;
  logic [8:0]        prof_address;
  logic [31:0]       prof_mask;
  logic [31:0]       prof_write_data;
  logic [31:0]       prof_read_data;
  logic              prof_read_request;
  logic [8:0]        prof_read_address;
  logic              prof_read_grant;
  logic              prof_read_valid;
  logic [31:0]       prof_read_return;

  // engine status
  logic              estimate_sent;
  logic [2:0]        rounds_done;
  logic              parity_mismatch;
  logic [9:0]        main_lag;
  logic [15:0]       main_estimate;
  logic [21:0]       main_b;

  // register link
  logic              link_request;
  logic              link_ack;
  logic [1:0]        request_tag;
  logic              request_write;
  logic [11:0]       request_address;
  logic [27:0]       request_data;
  logic [3:0]        request_strobe;
  logic              reply_valid;
  logic [1:0]        reply_tag;
  logic              reply_error;
  logic [31:0]       reply_data;
  logic              link_ready;

  // memory test
  logic              mbist_start;
  logic              mbist_abort;
  logic              inject_every;
  logic [3:0]        inject_element;
  logic [6:0]        inject_macros;
  logic [8:0]        inject_address;
  logic              window_busy;
  logic              estimate_sending;
  logic              mbist_pending;
  logic              mbist_running;
  logic              mbist_done;
  logic              mbist_aborted;
  logic              mbist_pass;
  logic [6:0]        fail_flags;
  logic [7:0]        fail_count;
  logic              fail_valid;
  logic [8:0]        fail_address;
  logic [3:0]        fail_element;
  logic [1:0]        fail_operation;
  logic [1:0]        fail_expected;
  logic [2:0]        fail_macro;
  logic              bist_enable;
  logic              bist_memory_enable;
  logic              bist_write;
  logic              bist_read;
  logic [8:0]        bist_address;
  logic [1:0]        bist_data;
  logic [1:0]        bist_mask;
  logic [1:0]        bist_expected;
  logic              bist_compare;
  logic [6:0]        bist_mismatch;

  // ==========================================================================
  // Segment sync
  // ==========================================================================

  seg_corr u_seg_corr (
    .clk             (clk),
    .rst_n           (rst_detector_n),
    .block_rst_n     (rst_clk_n),
    .scan_en         (scan_en),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .ready           (clear_done),
    .leak            (leak),
    .ted_shift       (ted_shift),
    .lock_count      (lock_count),
    .seg_threshold   (seg_threshold),
    .clear_active    (clear_active),
    .clear_address   (clear_address),
    .acc_read_start  (acc_read_start),
    .acc_read_phase  (acc_read_phase),
    .acc_read_valid  (acc_read_valid),
    .acc_read_data   (acc_read_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .ted_error       (ted_error),
    .ted_valid       (ted_valid),
    .sync_seg        (sync_seg),
    .sample_accepted (sample_accepted),
    .symbol_strobe   (symbol_strobe),
    .symbol_on_time  (symbol_on_time),
    .symbol_index    (symbol_index),
    .symbol_data     (symbol_data),
    .symbol_seg_lock (symbol_seg_lock),
    .seg_lock        (seg_lock),
    .peak_phase      (peak_phase),
    .peak_value      (peak_value)
  );

  sram_512x16 u_acc_bank0 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .enable             (bank_enable[0]),
    .write              (bank_write[0]),
    .address            (bank_address[0]),
    .write_data         (bank_write_data),
    .read_data          (bank_read_data[0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .bist_expected      (bist_expected),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch[0])
  );

  sram_512x16 u_acc_bank1 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .enable             (bank_enable[1]),
    .write              (bank_write[1]),
    .address            (bank_address[1]),
    .write_data         (bank_write_data),
    .read_data          (bank_read_data[1]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .bist_expected      (bist_expected),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch[1])
  );

  sram_512x16 u_acc_bank2 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .enable             (bank_enable[2]),
    .write              (bank_write[2]),
    .address            (bank_address[2]),
    .write_data         (bank_write_data),
    .read_data          (bank_read_data[2]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .bist_expected      (bist_expected),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch[2])
  );

  sram_512x16 u_acc_bank3 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .enable             (bank_enable[3]),
    .write              (bank_write[3]),
    .address            (bank_address[3]),
    .write_data         (bank_write_data),
    .read_data          (bank_read_data[3]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .bist_expected      (bist_expected),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch[3])
  );

  // ==========================================================================
  // Field sync and capture
  // ==========================================================================

  field_sync u_field_sync (
    .clk             (clk),
    .rst_n           (rst_detector_n),
    .block_rst_n     (rst_clk_n),
    .scan_en         (scan_en),
    .sample_accepted (sample_accepted),
    .field_threshold (field_threshold),
    .max_misses      (max_misses),
    .symbol_strobe   (symbol_strobe),
    .symbol_on_time  (symbol_on_time),
    .symbol_index    (symbol_index),
    .symbol_data     (symbol_data),
    .symbol_seg_lock (symbol_seg_lock),
    .sync_field      (sync_field),
    .sync_parity     (sync_parity),
    .sync_lock       (sync_lock),
    .field_detect    (field_detect),
    .measured_parity (measured_parity)
  );

  capture u_capture (
    .clk                  (clk),
    .rst_n                (rst_detector_n),
    .block_rst_n          (rst_clk_n),
    .scan_en              (scan_en),
    .symbol_on_time       (symbol_on_time),
    .symbol_data          (symbol_data),
    .field_detect         (field_detect),
    .measured_parity      (measured_parity),
    .echo_threshold       (echo_threshold),
    .rounds               (rounds),
    .mode_symbols         (mode_symbols),
    .engine_busy          (engine_busy),
    .history_release      (history_release),
    .field_start          (field_start),
    .field_base           (field_base),
    .field_parity         (field_parity),
    .field_echo_threshold (field_echo_threshold),
    .field_rounds         (field_rounds),
    .field_mode_symbols   (field_mode_symbols),
    .field_skipped        (field_skipped),
    .field_busy           (field_busy),
    .hist_enable          (hist_enable),
    .hist_write           (hist_write),
    .hist_word            (hist_word),
    .hist_mask            (hist_mask),
    .hist_write_data      (hist_write_data),
    .hist_read_data       (hist_read_data),
    .ring_enable          (ring_enable),
    .ring_write           (ring_write),
    .ring_address         (ring_address),
    .ring_mask            (ring_mask),
    .ring_write_data      (ring_write_data),
    .ring0_read_data      (ring0_read_data),
    .ring1_read_data      (ring1_read_data)
  );

  sram_512x32 u_hist0 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .enable             (ring_enable[0]),
    .write              (ring_write[0]),
    .address            (ring_address),
    .write_mask         (ring_mask),
    .write_data         (ring_write_data),
    .read_data          (ring0_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .bist_expected      (bist_expected),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch[4])
  );

  sram_512x32 u_hist1 (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .enable             (ring_enable[1]),
    .write              (ring_write[1]),
    .address            (ring_address),
    .write_mask         (ring_mask),
    .write_data         (ring_write_data),
    .read_data          (ring1_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .bist_expected      (bist_expected),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch[5])
  );

  // ==========================================================================
  // Channel estimate engine
  // ==========================================================================

  sweep_seq #(
    .LANES (LANES)
  ) u_sweep_seq (
    .clk               (clk),
    .rst_n             (rst_detector_n),
    .block_rst_n       (rst_clk_n),
    .scan_en           (scan_en),
    .field_start       (field_start),
    .field_base        (field_base),
    .field_parity      (field_parity),
    .echo_threshold    (field_echo_threshold),
    .rounds            (field_rounds),
    .mode_symbols      (field_mode_symbols),
    .est_ready         (est_ready),
    .prof_read_request (prof_read_request),
    .prof_read_address (prof_read_address),
    .prof_read_grant   (prof_read_grant),
    .prof_read_valid   (prof_read_valid),
    .prof_read_return  (prof_read_return),
    .clear_active      (clear_active),
    .clear_address     (clear_address),
    .clear_done        (clear_done),
    .engine_busy       (engine_busy),
    .history_release   (history_release),
    .hist_enable       (hist_enable),
    .hist_write        (hist_write),
    .hist_word         (hist_word),
    .hist_mask         (hist_mask),
    .hist_write_data   (hist_write_data),
    .hist_read_data    (hist_read_data),
    .prof_enable       (prof_enable),
    .prof_write        (prof_write),
    .prof_address      (prof_address),
    .prof_mask         (prof_mask),
    .prof_write_data   (prof_write_data),
    .prof_read_data    (prof_read_data),
    .est_data          (est_data),
    .est_valid         (est_valid),
    .estimate_sent     (estimate_sent),
    .estimate_sending  (estimate_sending),
    .rounds_done       (rounds_done),
    .parity_mismatch   (parity_mismatch),
    .main_lag          (main_lag),
    .main_estimate     (main_estimate),
    .main_b            (main_b)
  );

  sram_512x32 u_prof (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .enable             (prof_enable),
    .write              (prof_write),
    .address            (prof_address),
    .write_mask         (prof_mask),
    .write_data         (prof_write_data),
    .read_data          (prof_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .bist_expected      (bist_expected),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch[6])
  );

  // ==========================================================================
  // AXI4-Lite and registers
  // ==========================================================================

  axil_slave u_axil_slave (
    .axi_aclk        (axi_aclk),
    .rst_n           (rst_axi_n),
    .scan_en         (scan_en),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .link_ready      (link_ready),
    .link_request    (link_request),
    .link_ack        (link_ack),
    .request_tag     (request_tag),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .reply_valid     (reply_valid),
    .reply_tag       (reply_tag),
    .reply_error     (reply_error),
    .reply_data      (reply_data)
  );

  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .link_request      (link_request),
    .link_ack          (link_ack),
    .request_tag       (request_tag),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .reply_valid       (reply_valid),
    .reply_tag         (reply_tag),
    .reply_error       (reply_error),
    .reply_data        (reply_data),
    .leak              (leak),
    .ted_shift         (ted_shift),
    .lock_count        (lock_count),
    .seg_threshold     (seg_threshold),
    .field_threshold   (field_threshold),
    .max_misses        (max_misses),
    .echo_threshold    (echo_threshold),
    .rounds            (rounds),
    .mode_symbols      (mode_symbols),
    .link_ready        (link_ready),
    .core_ready        (clear_done),
    .seg_lock          (seg_lock),
    .peak_phase        (peak_phase),
    .peak_value        (peak_value),
    .sync_lock         (sync_lock),
    .sync_parity       (sync_parity),
    .field_busy        (field_busy),
    .field_skipped     (field_skipped),
    .estimate_sent     (estimate_sent),
    .parity_mismatch   (parity_mismatch),
    .rounds_done       (rounds_done),
    .main_lag          (main_lag),
    .main_estimate     (main_estimate),
    .main_b            (main_b),
    .acc_read_start    (acc_read_start),
    .acc_read_phase    (acc_read_phase),
    .acc_read_valid    (acc_read_valid),
    .acc_read_data     (acc_read_data),
    .prof_read_request (prof_read_request),
    .prof_read_address (prof_read_address),
    .prof_read_grant   (prof_read_grant),
    .prof_read_valid   (prof_read_valid),
    .prof_read_return  (prof_read_return),
    .mbist_start       (mbist_start),
    .mbist_abort       (mbist_abort),
    .inject_every      (inject_every),
    .inject_element    (inject_element),
    .inject_macros     (inject_macros),
    .inject_address    (inject_address),
    .window_busy       (window_busy),
    .detector_reset    (detector_reset),
    .mbist_pending     (mbist_pending),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_done),
    .mbist_aborted     (mbist_aborted),
    .mbist_pass        (mbist_pass),
    .fail_flags        (fail_flags),
    .fail_count        (fail_count),
    .fail_valid        (fail_valid),
    .fail_address      (fail_address),
    .fail_element      (fail_element),
    .fail_operation    (fail_operation),
    .fail_expected     (fail_expected),
    .fail_macro        (fail_macro)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  mbist_ctrl u_mbist_ctrl (
    .clk                (clk),
    .rst_n              (rst_clk_n),
    .scan_en            (scan_en),
    .start              (mbist_start),
    .abort              (mbist_abort),
    .inject_every       (inject_every),
    .inject_element     (inject_element),
    .inject_macros      (inject_macros),
    .inject_address     (inject_address),
    .window_busy        (window_busy),
    .estimate_sending   (estimate_sending),
    .detector_ready     (clear_done),
    .pending            (mbist_pending),
    .running            (mbist_running),
    .done               (mbist_done),
    .aborted            (mbist_aborted),
    .pass               (mbist_pass),
    .fail_flags         (fail_flags),
    .fail_count         (fail_count),
    .fail_valid         (fail_valid),
    .fail_address       (fail_address),
    .fail_element       (fail_element),
    .fail_operation     (fail_operation),
    .fail_expected      (fail_expected),
    .fail_macro         (fail_macro),
    .detector_reset     (detector_reset),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .bist_expected      (bist_expected),
    .bist_compare       (bist_compare),
    .mismatch           (bist_mismatch)
  );

endmodule
