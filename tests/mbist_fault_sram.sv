// ============================================================================
// mbist_fault_sram.sv  SRAM models with one injected cell fault
// ============================================================================

// Each model sets its own element, so the seven need no ordering at time 0
package mbist_fault_pkg;

  localparam int    MACROS              = 7;
  localparam string MACRO_NAMES[MACROS] = '{"acc_bank0", "acc_bank1", "acc_bank2", "acc_bank3",
                                            "hist0", "hist1", "prof"};
  localparam string KINDS[8]            = '{"stuck_at_0", "stuck_at_1", "transition_up", "transition_down",
                                            "alias", "no_write", "coupling", "mask_ignored"};

  bit present[MACROS];
  bit armed[MACROS];

endpackage

// ============================================================================
// Memory array with its port selection and the fault
// ============================================================================

module mbist_fault_memory #(
  parameter int WIDTH = 16
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [8:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [8:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  localparam int WORDS = 512;

  // port selection
  logic             clock;
  logic [8:0]       address;
  logic [WIDTH-1:0] data;
  logic [WIDTH-1:0] mask;
  logic             enable;
  logic             write;
  logic             read;

  assign clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN  : A_REN;

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] read_data;

  assign A_DOUT = read_data;

  // ==========================================================================
  // Fault selection
  // ==========================================================================

  int         macro;
  string      kind;
  int         fault_macro;
  int         fault_address;
  int         fault_bit;
  bit         faulty;
  logic [8:0] location;
  logic [8:0] partner;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit known_kind(input string name);
    foreach (mbist_fault_pkg::KINDS[i]) begin
      if (mbist_fault_pkg::KINDS[i] == name)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;

    // The wrapper's instance name gives the macro number, in the RTL
    // (dut.u_hist0.u_macro) and in a flat netlist (dut.\u_hist0.u_macro ).
    path  = $sformatf("%m");
    macro = -1;
    foreach (mbist_fault_pkg::MACRO_NAMES[i]) begin
      if (contains(path, {"u_", mbist_fault_pkg::MACRO_NAMES[i], "."}) ||
          contains(path, {"u_", mbist_fault_pkg::MACRO_NAMES[i], "_"}))
        macro = i;
    end
    if (macro < 0)
      $fatal(1, "FAULT MODEL: %s matches none of the seven macros", path);

    if (!$value$plusargs("fault=%s", kind))
      kind = "none";
    if (!$value$plusargs("fault_macro=%d", fault_macro))
      fault_macro = -1;
    if (!$value$plusargs("fault_address=%d", fault_address))
      fault_address = 0;
    if (!$value$plusargs("fault_bit=%d", fault_bit))
      fault_bit = 0;

    if (kind != "none" && !known_kind(kind))
      $fatal(1, "FAULT MODEL: unknown fault %s", kind);
    faulty = (kind != "none") && (fault_macro == macro);
    if (faulty && (fault_address < 0 || fault_address >= WORDS || fault_bit < 0 || fault_bit >= WIDTH))
      $fatal(1, "FAULT MODEL: address %0d bit %0d lies outside %s (%0d x %0d)", fault_address, fault_bit,
             mbist_fault_pkg::MACRO_NAMES[macro], WORDS, WIDTH);

    // An alias joins the address with bit 8 inverted, as a decoder fault
    // would. A coupling disturbs the next word up, or the one below the last.
    location = 9'(fault_address);
    partner  = location;
    if (kind == "alias")
      partner = location ^ 9'h100;
    if (kind == "coupling")
      partner = (location == 9'(WORDS - 1)) ? location - 9'd1 : location + 9'd1;

    // The word that no write reaches holds zeros, so that it reads known
    if (faulty && kind == "no_write")
      memory[location] = '0;
    if (faulty && kind == "stuck_at_0")
      memory[location][fault_bit] = 1'b0;
    if (faulty && kind == "stuck_at_1")
      memory[location][fault_bit] = 1'b1;

    mbist_fault_pkg::present[macro] = 1'b1;
    mbist_fault_pkg::armed[macro]   = faulty;
    if (faulty)
      $display("FAULT MODEL: %s in %s at address %0d bit %0d (%s)", kind, mbist_fault_pkg::MACRO_NAMES[macro],
               fault_address, fault_bit, path);
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  function automatic logic [8:0] reached(input logic [8:0] word_address);
    if (faulty && kind == "alias" && word_address == location)
      return partner;
    return word_address;
  endfunction

  task automatic store(input logic [8:0] word_address, input logic [WIDTH-1:0] word, input logic [WIDTH-1:0] bits);
    logic [8:0]       target;
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] next;
    logic [WIDTH-1:0] written;
    bit               at_fault;

    target   = reached(word_address);
    at_fault = faulty && (target == location);
    if (at_fault && kind == "no_write")
      return;

    written = bits;
    if (at_fault && kind == "mask_ignored")
      written[fault_bit] = 1'b1;
    previous = memory[target];
    next     = (previous & ~written) | (word & written);

    if (at_fault) begin
      case (kind)
        "stuck_at_0":
          next[fault_bit] = 1'b0;
        "stuck_at_1":
          next[fault_bit] = 1'b1;
        "transition_up":
          if (previous[fault_bit] === 1'b0)
            next[fault_bit] = 1'b0;
        "transition_down":
          if (previous[fault_bit] === 1'b1)
            next[fault_bit] = 1'b1;
        default: ;
      endcase
    end
    memory[target] = next;

    // a rising write of the aggressor's bit inverts the victim's
    if (at_fault && kind == "coupling" && previous[fault_bit] === 1'b0 && next[fault_bit] === 1'b1)
      memory[partner][fault_bit] = ~memory[partner][fault_bit];
  endtask

  // A write with the read enable also set returns the stored word, as the
  // kit's model writes through
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      store(address, data, mask);
      if (read === 1'b1)
        read_data <= memory[reached(address)];
    end
    else if (enable === 1'b1 && read === 1'b1) begin
      read_data <= memory[reached(address)];
    end
  end

endmodule

// ============================================================================
// The kit's two macros
// ============================================================================

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  mbist_fault_memory #(
    .WIDTH (16)
  ) u_memory (
    .*
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  mbist_fault_memory #(
    .WIDTH (32)
  ) u_memory (
    .*
  );

endmodule
