// ============================================================================
// xcheck_tb.sv  Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/100fs

module xcheck_tb;

  localparam real         CLK_HALF       = 4.2225;
  localparam int          RESET_CYCLES   = 16;
  localparam int          SYNC_CYCLES    = 2;
  localparam int          CLEAR_CYCLES   = 512;
  localparam int          CLEAR_MARGIN   = 64;
  localparam int          LOCK_CYCLES    = 24000;
  localparam int          FIELD_TIMEOUT  = 150000;
  localparam int          AXI_TIMEOUT    = 2000;
  localparam int          ERROR_PRINTS   = 20;

  localparam logic [13:0] STATUS         = 14'h0004;
  localparam logic [13:0] SEG_CONFIG     = 14'h0008;
  localparam logic [13:0] FIELD_CONFIG   = 14'h0010;
  localparam logic [13:0] FIELD_COUNT    = 14'h0028;
  localparam logic [13:0] PROF_FIRST     = 14'h0800;
  localparam logic [13:0] ACC_FIRST      = 14'h2000;

  // lock_count 0 sets seg_lock at the first window end, and a field threshold
  // of 0 takes any segment with a positive C511 as a field sync, so the timing
  // error and one estimate are sent within a short run
  localparam logic [31:0] SEG_CONFIG_FAST_LOCK     = 32'h0000_0044;
  localparam logic [31:0] FIELD_CONFIG_ANY_SEGMENT = 32'h0200_0000;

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

  // axi_aclk toggles on every rising edge of clk, in the same time step, so
  // its rising edge falls on every other rising edge of clk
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
  longint axi_cycle;

  initial begin
    clk_cycle = 0;
    axi_cycle = 0;
  end

  always @(posedge clk)      clk_cycle <= clk_cycle + 1;
  always @(posedge axi_aclk) axi_cycle <= axi_cycle + 1;

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // The checks run at the falling edge of clk, where every output is settled
  bit     check_clk_outputs;
  bit     check_axi_outputs;
  int     error_count;
  int     ted_strobes;
  int     seg_strobes;
  int     field_strobes;
  int     estimate_beats;
  int     estimates;
  int     read_replies;
  int     write_replies;
  string  reported[string];

  initial begin
    check_clk_outputs = 1'b0;
    check_axi_outputs = 1'b0;
    error_count       = 0;
    ted_strobes       = 0;
    seg_strobes       = 0;
    field_strobes     = 0;
    estimate_beats    = 0;
    estimates         = 0;
    read_replies      = 0;
    write_replies     = 0;
  end

  task automatic check_known(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;

    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      error_count++;
      if (!reported.exists(name) && reported.num() < ERROR_PRINTS) begin
        reported[name] = name;
        $error("XCHECK: %s is unknown (%0h) at clk cycle %0d, %0.3f ns", name, value & mask, clk_cycle, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (check_clk_outputs) begin
      check_known("ted_valid",   ted_valid,   1);
      check_known("sync_seg",    sync_seg,    1);
      check_known("sync_field",  sync_field,  1);
      check_known("sync_parity", sync_parity, 1);
      check_known("sync_lock",   sync_lock,   1);
      check_known("est_valid",   est_valid,   1);
      if (ted_valid === 1'b1) begin
        check_known("ted_error", ted_error, 12);
      end
      if (est_valid === 1'b1) begin
        check_known("est_data", est_data, 32);
      end
    end

    if (check_axi_outputs) begin
      check_known("axil_awready", axil_awready, 1);
      check_known("axil_wready",  axil_wready,  1);
      check_known("axil_bvalid",  axil_bvalid,  1);
      check_known("axil_arready", axil_arready, 1);
      check_known("axil_rvalid",  axil_rvalid,  1);
      if (axil_bvalid === 1'b1) begin
        check_known("axil_bresp", axil_bresp, 2);
      end
      if (axil_rvalid === 1'b1) begin
        check_known("axil_rdata", axil_rdata, 32);
        check_known("axil_rresp", axil_rresp, 2);
      end
    end
  end

  always @(posedge clk) begin
    if (ted_valid === 1'b1)  ted_strobes++;
    if (sync_seg === 1'b1)   seg_strobes++;
    if (sync_field === 1'b1) field_strobes++;
    if (est_valid === 1'b1 && est_ready === 1'b1) begin
      estimate_beats++;
      if (est_data[31] === 1'b1) estimates++;
    end
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Symbols of eight levels from a 16-bit LFSR, with the segment sync
  // (+5 -5 -5 +5) every 832 symbols, two samples a symbol
  logic [15:0] symbol_lfsr;
  int          symbol_index;
  bit          send_samples;

  function automatic logic [9:0] symbol_value(input int index, input logic [15:0] lfsr);
    int level;

    case (index)
      0, 3:    level = 5;
      1, 2:    level = -5;
      default: level = 2 * int'(lfsr[2:0]) - 7;
    endcase
    return 10'(level * 16);
  endfunction

  initial begin
    smp_data     = '0;
    smp_valid    = 1'b0;
    symbol_lfsr  = 16'hACE1;
    symbol_index = 0;
    send_samples = 1'b0;
    wait (send_samples);
    forever begin
      for (int sample = 0; sample < 2; sample++) begin
        @(negedge clk);
        smp_data  <= symbol_value(symbol_index, symbol_lfsr);
        smp_valid <= 1'b1;
        @(negedge clk);
        smp_valid <= 1'b0;
        repeat (sample == 0 ? 3 : 4) @(negedge clk);
      end
      symbol_lfsr  = {symbol_lfsr[14:0], symbol_lfsr[15] ^ symbol_lfsr[13] ^ symbol_lfsr[12] ^ symbol_lfsr[10]};
      symbol_index = (symbol_index + 1) % 832;
    end
  end

  // ==========================================================================
  // AXI4-Lite
  // ==========================================================================

  task automatic axi_tick(input string what, inout int cycles);
    @(posedge axi_aclk);
    cycles++;
    if (cycles > AXI_TIMEOUT) begin
      $fatal(1, "XCHECK FAIL: no %s within %0d axi_aclk cycles", what, AXI_TIMEOUT);
    end
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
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
    data     = axil_rdata;
    response = axil_rresp;
    read_replies++;
    @(negedge axi_aclk);
    axil_rready <= 1'b0;
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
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
    response = axil_bresp;
    write_replies++;
    @(negedge axi_aclk);
    axil_bready <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] read_data;
  logic [1:0]  response;

  task automatic expect_okay(input string what, input logic [1:0] value);
    if (value !== 2'b00) begin
      error_count++;
      $error("XCHECK: %s answered %b, not OKAY", what, value);
    end
  endtask

  initial begin
    est_ready    = 1'b1;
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

    // Both resets low from the start. Each takes effect at the second rising
    // edge of its own clock, and the outputs are checked from then on.
    wait (clk_cycle == SYNC_CYCLES);
    check_clk_outputs = 1'b1;
    wait (axi_cycle == SYNC_CYCLES);
    check_axi_outputs = 1'b1;

    wait (clk_cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;

    // clear pass
    repeat (SYNC_CYCLES + CLEAR_CYCLES + CLEAR_MARGIN) @(negedge clk);
    axi_read(STATUS, read_data, response);
    expect_okay("STATUS read", response);
    if (read_data[0] !== 1'b1) begin
      error_count++;
      $error("XCHECK: STATUS.ready is %b after the clear pass", read_data[0]);
    end

    axi_write(SEG_CONFIG, SEG_CONFIG_FAST_LOCK, response);
    expect_okay("SEG_CONFIG write", response);
    axi_write(FIELD_CONFIG, FIELD_CONFIG_ANY_SEGMENT, response);
    expect_okay("FIELD_CONFIG write", response);

    // segment lock and timing error
    send_samples = 1'b1;
    repeat (LOCK_CYCLES) @(negedge clk);
    axi_read(ACC_FIRST, read_data, response);
    expect_okay("accumulator read", response);
    if (ted_strobes == 0) begin
      error_count++;
      $error("XCHECK: no ted_valid in %0d cycles, so ted_error went unchecked", LOCK_CYCLES);
    end

    // one field through the estimate engine
    fork
      wait (estimates != 0);
      begin
        repeat (FIELD_TIMEOUT) @(negedge clk);
        error_count++;
        $error("XCHECK: no estimate in %0d cycles, so est_data went unchecked", FIELD_TIMEOUT);
      end
    join_any
    disable fork;
    axi_read(PROF_FIRST, read_data, response);
    expect_okay("profile read", response);
    axi_read(FIELD_COUNT, read_data, response);
    expect_okay("FIELD_COUNT read", response);

    if (error_count != 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown or wrong values", error_count);
    end
    $display("XCHECK PASS: %0d clk cycles checked, %0d ted_valid, %0d sync_seg, %0d sync_field, %0d estimate beats, %0d reads, %0d writes",
             clk_cycle - SYNC_CYCLES, ted_strobes, seg_strobes, field_strobes, estimate_beats, read_replies, write_replies);
    $finish;
  end

endmodule
