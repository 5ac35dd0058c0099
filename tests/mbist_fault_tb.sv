// ============================================================================
// mbist_fault_tb.sv  Memory test against one faulty SRAM
// ============================================================================

`timescale 1ns/100fs

module mbist_fault_tb;

  localparam real         CLK_HALF      = 4.2225;
  localparam int          RESET_CYCLES  = 16;
  localparam int          READY_TIMEOUT = 4000;
  localparam int          TEST_TIMEOUT  = 20000;
  localparam int          AXI_TIMEOUT   = 2000;
  localparam int          POLL_CYCLES   = 16;
  localparam int          ERROR_PRINTS  = 10;

  localparam logic [13:0] STATUS        = 14'h0004;
  localparam logic [13:0] MBIST_CONTROL = 14'h0040;
  localparam logic [13:0] MBIST_STATUS  = 14'h0044;
  localparam logic [13:0] MBIST_FAIL    = 14'h0048;

  localparam int          MACROS        = mbist_fault_pkg::MACROS;

  // expected pattern codes
  localparam int          ZEROS         = 0;
  localparam int          ONES          = 1;
  localparam int          EVEN          = 2;
  localparam int          ODD           = 3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        axi_aclk;
  logic        axi_aresetn;
  logic [9:0]  smp_data;
  logic        smp_valid;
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
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  vsb_sync dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_aclk toggles on every rising edge of clk, so it runs at half the rate
  // and its rising edges fall on every other rising edge of clk
  initial begin
    clk      = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk      = 1'b1;
      axi_aclk = ~axi_aclk;
      #(CLK_HALF);
      clk      = 1'b0;
    end
  end

  longint clk_cycle;

  initial clk_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // ==========================================================================
  // Run and its expected record
  // ==========================================================================

  string run_name;
  string kind;
  int    fault_macro;
  int    fault_address;
  int    fault_bit;
  bit    faulty;
  int    expect_macro;
  int    expect_address;
  int    expect_element;
  int    expect_operation;
  int    expect_pattern;
  int    error_count;
  string first_error;

  // The record names the first read that fails. Only the bit-mask pass
  // writes with a mask (even bits enabled in B0, odd ones in B1), so a masked
  // bit written anyway is found there alone.
  task automatic expect_record();
    expect_macro     = fault_macro;
    expect_address   = fault_address;
    expect_operation = 0;
    case (kind)
      // r1 of the solid M2 (the word that no write reaches holds zeros)
      "stuck_at_0", "transition_up", "no_write": begin
        expect_element = 2;
        expect_pattern = ONES;
      end
      // r0 of the solid M1
      "stuck_at_1": begin
        expect_element = 1;
        expect_pattern = ZEROS;
      end
      // M2's w0 cannot clear the bit, and the solid M3 reads it
      "transition_down": begin
        expect_element = 3;
        expect_pattern = ZEROS;
      end
      // A and A ^ 256 share a word, which the solid M1 sets at the lower of
      // the two and reads wrong at the higher
      "alias": begin
        expect_address = (fault_address > (fault_address ^ 256)) ? fault_address : (fault_address ^ 256);
        expect_element = 1;
        expect_pattern = ZEROS;
      end
      // The rising w1 of M1 sets the bit of the next word, which M1 reads
      // next. At 511 it clears the bit of 510, which M2 reads as r1.
      "coupling": begin
        if (fault_address == 511) begin
          expect_address = 510;
          expect_element = 2;
          expect_pattern = ONES;
        end
        else begin
          expect_address = fault_address + 1;
          expect_element = 1;
          expect_pattern = ZEROS;
        end
      end
      // the read of B0 for an odd bit, of B1 for an even one
      "mask_ignored": begin
        expect_element   = (fault_bit % 2 == 1) ? 12 : 13;
        expect_operation = 2;
        expect_pattern   = (fault_bit % 2 == 1) ? ODD : EVEN;
      end
      default:
        $fatal(1, "MBIST FAULT FAIL: no expected record for fault %s", kind);
    endcase
  endtask

  task automatic problem(input string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= ERROR_PRINTS)
      $display("MBIST FAULT: %s", text);
  endtask

  task automatic expect_field(input string name, input logic [31:0] value, input int expected);
    if ($isunknown(value) || value != 32'(expected))
      problem($sformatf("%s %0d, expected %0d", name, value, expected));
  endtask

  // ==========================================================================
  // AXI4-Lite
  // ==========================================================================

  task automatic axi_tick(input string what, inout int cycles);
    @(posedge axi_aclk);
    cycles++;
    if (cycles > AXI_TIMEOUT)
      $fatal(1, "MBIST FAULT FAIL: %s: no %s within %0d axi_aclk cycles", run_name, what, AXI_TIMEOUT);
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data);
    int cycles;

    @(negedge axi_aclk);
    axil_araddr  <= address;
    axil_arvalid <= 1'b1;
    cycles = 0;
    do axi_tick("axil_arready", cycles); while (axil_arready !== 1'b1);
    @(negedge axi_aclk);
    axil_arvalid <= 1'b0;
    axil_rready  <= 1'b1;
    cycles = 0;
    do axi_tick("axil_rvalid", cycles); while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    if (axil_rresp !== 2'b00)
      problem($sformatf("read of 0x%03h answered %b", address, axil_rresp));
    @(negedge axi_aclk);
    axil_rready <= 1'b0;
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    int cycles;

    @(negedge axi_aclk);
    axil_awaddr  <= address;
    axil_awvalid <= 1'b1;
    axil_wdata   <= data;
    axil_wstrb   <= 4'hF;
    axil_wvalid  <= 1'b1;
    cycles = 0;
    do axi_tick("axil_awready", cycles); while (axil_awready !== 1'b1);
    @(negedge axi_aclk);
    axil_awvalid <= 1'b0;
    axil_wvalid  <= 1'b0;
    axil_bready  <= 1'b1;
    cycles = 0;
    do axi_tick("axil_bvalid", cycles); while (axil_bvalid !== 1'b1);
    if (axil_bresp !== 2'b00)
      problem($sformatf("write of 0x%03h answered %b", address, axil_bresp));
    @(negedge axi_aclk);
    axil_bready <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] status;
  logic [31:0] mbist_status;
  logic [31:0] mbist_fail;
  logic [6:0]  expect_flags;
  longint      start_cycle;
  longint      test_cycles;
  int          models;
  int          armed;

  initial begin
    est_ready    = 1'b1;
    smp_data     = '0;
    smp_valid    = 1'b0;
    axil_awaddr  = '0;
    axil_awvalid = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_araddr  = '0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    rst_n        = 1'b0;
    axi_aresetn  = 1'b0;
    error_count  = 0;
    first_error  = "";

    // fault and its record
    if (!$value$plusargs("fault=%s", kind))
      kind = "none";
    faulty = (kind != "none");
    if (faulty) begin
      if (!$value$plusargs("fault_macro=%d", fault_macro) || fault_macro < 0 || fault_macro >= MACROS)
        $fatal(1, "MBIST FAULT FAIL: +fault_macro must name a macro from 0 to %0d", MACROS - 1);
      if (!$value$plusargs("fault_address=%d", fault_address))
        $fatal(1, "MBIST FAULT FAIL: no +fault_address");
      if (!$value$plusargs("fault_bit=%d", fault_bit))
        $fatal(1, "MBIST FAULT FAIL: no +fault_bit");
      run_name = $sformatf("%s %s address %0d bit %0d", kind, mbist_fault_pkg::MACRO_NAMES[fault_macro],
                           fault_address, fault_bit);
      expect_record();
    end
    else begin
      run_name = "no fault";
    end

    // A bad case overrides the expected macro or address
    if ($value$plusargs("expect_macro=%d", expect_macro))
      $display("MBIST FAULT: expecting macro %0d", expect_macro);
    if ($value$plusargs("expect_address=%d", expect_address))
      $display("MBIST FAULT: expecting address %0d", expect_address);

    // Every macro must be the faulty model, and only the chosen one armed
    repeat (RESET_CYCLES) @(negedge clk);
    models = 0;
    armed  = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      models += mbist_fault_pkg::present[macro];
      armed  += mbist_fault_pkg::armed[macro];
    end
    if (models != MACROS)
      $fatal(1, "MBIST FAULT FAIL: %0d of %0d macros run the fault model", models, MACROS);
    if (armed != int'(faulty))
      $fatal(1, "MBIST FAULT FAIL: %0d models carry the fault", armed);

    rst_n       = 1'b1;
    axi_aresetn = 1'b1;

    // clear pass
    start_cycle = clk_cycle;
    do begin
      repeat (POLL_CYCLES) @(negedge clk);
      axi_read(STATUS, status);
      if (clk_cycle - start_cycle > READY_TIMEOUT)
        $fatal(1, "MBIST FAULT FAIL: %s: STATUS.ready low %0d cycles after reset", run_name, READY_TIMEOUT);
    end while (status[0] !== 1'b1);

    // memory test without injection
    axi_write(MBIST_CONTROL, 32'h0000_0001);
    start_cycle = clk_cycle;
    do begin
      repeat (POLL_CYCLES) @(negedge clk);
      axi_read(MBIST_STATUS, mbist_status);
      if (clk_cycle - start_cycle > TEST_TIMEOUT)
        $fatal(1, "MBIST FAULT FAIL: %s: MBIST_STATUS.done low %0d cycles after the start (0x%08h)",
               run_name, TEST_TIMEOUT, mbist_status);
    end while (mbist_status[2] !== 1'b1);
    test_cycles = clk_cycle - start_cycle;
    axi_read(MBIST_FAIL, mbist_fail);
    axi_read(STATUS, status);

    // status
    expect_field("MBIST_STATUS.pending", mbist_status[0], 0);
    expect_field("MBIST_STATUS.running", mbist_status[1], 0);
    expect_field("MBIST_STATUS.aborted", mbist_status[3], 0);
    expect_field("MBIST_STATUS.pass", mbist_status[4], !faulty);
    expect_field("STATUS.ready", status[0], 1);
    expect_flags = faulty ? (7'd1 << expect_macro) : 7'd0;
    if (mbist_status[14:8] !== expect_flags)
      problem($sformatf("fail flags %07b, expected %07b", mbist_status[14:8], expect_flags));
    if (faulty && mbist_status[23:16] == 8'd0)
      problem("failure count 0");
    if (!faulty)
      expect_field("failure count", mbist_status[23:16], 0);

    // fail record
    expect_field("MBIST_FAIL.valid", mbist_fail[31], faulty);
    if (faulty && mbist_fail[31] === 1'b1) begin
      expect_field("MBIST_FAIL.macro", mbist_fail[26:24], expect_macro);
      expect_field("MBIST_FAIL.address", mbist_fail[8:0], expect_address);
      expect_field("MBIST_FAIL.element", mbist_fail[15:12], expect_element);
      expect_field("MBIST_FAIL.operation", mbist_fail[17:16], expect_operation);
      expect_field("MBIST_FAIL.pattern", mbist_fail[19:18], expect_pattern);
    end
    if (!faulty)
      expect_field("MBIST_FAIL", mbist_fail, 0);

    if (error_count != 0) begin
      $fatal(1, "MBIST FAULT FAIL: %s: %s%s", run_name, first_error,
             (error_count > 1) ? $sformatf(" (and %0d more)", error_count - 1) : "");
    end
    if (faulty) begin
      $display("MBIST FAULT PASS: %s found, record macro %0d address %0d element %0d operation %0d pattern %0d, %0d failures, %0d cycles",
               run_name, mbist_fail[26:24], mbist_fail[8:0], mbist_fail[15:12], mbist_fail[17:16], mbist_fail[19:18],
               mbist_status[23:16], test_cycles);
    end
    else begin
      $display("MBIST FAULT PASS: %s, test passed, %0d cycles", run_name, test_cycles);
    end
    $finish;
  end

endmodule
