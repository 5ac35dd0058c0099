// ============================================================================
// scan_shift_tb.sv  Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real TEST_HALF    = 20.0;
  localparam int  CHAINS       = 10;
  localparam int  CHAIN_LIMIT  = 1000;
  localparam int  MARKER_BITS  = 12;
  localparam int  EXTRA_SHIFTS = 64;
  localparam int  MAX_SHIFTS   = 4096;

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
  // Chains reported by the layout flow
  // ==========================================================================

  int reported_length[CHAINS];

  // Rows are "chain clock flops first / last" after one header row. Any
  // other row, a missing chain or a chain named twice stops the run.
  task automatic read_chain_report(input string path);
    int    file;
    int    row;
    int    chain;
    int    flops;
    string line;
    string clock;
    string word;

    foreach (reported_length[i]) reported_length[i] = -1;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot read the chain report %s", path);
    end

    row = 0;
    while ($fgets(line, file)) begin
      row++;
      if ($sscanf(line, "%s", word) != 1) continue;
      if (word == "chain") continue;
      if ($sscanf(line, "%d %s %d", chain, clock, flops) != 3 || chain < 0 || chain >= CHAINS || flops <= 0) begin
        $fatal(1, "SCAN SHIFT FAIL: %s row %0d is not a chain: %s", path, row, line);
      end
      if (reported_length[chain] != -1) begin
        $fatal(1, "SCAN SHIFT FAIL: %s names chain %0d twice", path, chain);
      end
      reported_length[chain] = flops;
    end
    $fclose(file);

    foreach (reported_length[i]) begin
      if (reported_length[i] == -1) begin
        $fatal(1, "SCAN SHIFT FAIL: %s has no row for chain %0d", path, i);
      end
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets a marker that carries its own number, so a chain joined
  // to another one is caught, followed by 0011 repeated.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [MARKER_BITS-1:0] marker;

    marker = {4'b1110, 4'(chain), 4'b0110};
    if (index < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Both clocks come from the tester in phase. scan_in changes and scan_out
  // is sampled at the falling edge, half a period away from the shift edge.
  logic observed[CHAINS][MAX_SHIFTS + 1];
  int   shifts;

  initial begin
    clk          = 1'b0;
    axi_aclk     = 1'b0;
    rst_n        = 1'b1;
    axi_aresetn  = 1'b1;
    smp_data     = '0;
    smp_valid    = 1'b0;
    est_ready    = 1'b0;
    axil_awaddr  = '0;
    axil_awvalid = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_araddr  = '0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    scan_in      = '0;
  end

  function automatic logic matches_from(input int chain, input int first, input int count);
    for (int j = 0; j < count; j++) begin
      if (observed[chain][first + j] !== pattern_bit(chain, j)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string path;
    int    longest;
    int    measured;
    int    failures;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE given");
    end
    read_chain_report(path);

    longest = CHAIN_LIMIT;
    foreach (reported_length[i]) begin
      if (reported_length[i] > longest) longest = reported_length[i];
    end
    shifts = longest + MARKER_BITS + EXTRA_SHIFTS;
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "SCAN SHIFT FAIL: a reported chain of %0d flops is beyond the bench's %0d shifts", longest, MAX_SHIFTS);
    end

    // observed[i][k] is scan_out[i] after k shift edges
    #(TEST_HALF);
    for (int k = 0; k <= shifts; k++) begin
      foreach (scan_in[i]) begin
        observed[i][k] = scan_out[i];
        scan_in[i]     = (k < shifts) ? pattern_bit(i, k) : 1'b0;
      end
      #(TEST_HALF);
      clk      = 1'b1;
      axi_aclk = 1'b1;
      #(TEST_HALF);
      clk      = 1'b0;
      axi_aclk = 1'b0;
    end

    // The first bit shifted in shows at scan_out after as many shifts as the
    // chain has flops. Every later bit must follow it unchanged.
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      measured = -1;
      for (int k = 1; k + MARKER_BITS <= shifts; k++) begin
        if (matches_from(i, k, MARKER_BITS)) begin
          measured = k;
          break;
        end
      end

      if (measured == -1) begin
        failures++;
        $error("SCAN SHIFT: chain %0d: the marker never reached scan_out[%0d] in %0d shifts (reported %0d flops)",
               i, i, shifts, reported_length[i]);
      end else if (!matches_from(i, measured, shifts - measured + 1)) begin
        failures++;
        $error("SCAN SHIFT: chain %0d: the pattern is changed on its way to scan_out[%0d]", i, i);
      end else if (measured != reported_length[i]) begin
        failures++;
        $error("SCAN SHIFT: chain %0d: %0d shifts measured, the layout flow reports %0d flops",
               i, measured, reported_length[i]);
      end else begin
        $display("SCAN SHIFT: chain %0d: %0d flops", i, measured);
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
