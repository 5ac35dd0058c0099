// ============================================================================
// ref_gen.sv  Known field-sync symbols, one per step
// ============================================================================

module ref_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [10:0] start_index,
  input  logic               advance,
  input  logic               parity,
  input  logic [23:0]        mode_symbols,
  output logic               value,
  output logic               known
);

  localparam logic signed [10:0] INDEX_END = 11'sd728;

  logic signed [10:0] index;
  logic [8:0]         pn511;
  logic [5:0]         pn63;
  logic               in_sync;
  logic               in_pn511;
  logic               in_pn63;
  logic               in_middle;
  logic               in_mode;
  logic               pn511_step;
  logic               pn63_step;
  logic [31:0]        mode_order;

  // regions of the field-sync segment
  assign in_sync   = (index >= 11'sd0)   && (index <= 11'sd3);
  assign in_pn511  = (index >= 11'sd4)   && (index <= 11'sd514);
  assign in_pn63   = (index >= 11'sd515) && (index <= 11'sd703);
  assign in_middle = (index >= 11'sd578) && (index <= 11'sd640);
  assign in_mode   = (index >= 11'sd704) && (index <= 11'sd727);

  // the shift registers step while the next index stays in their region
  assign pn511_step = advance && (index >= 11'sd4) && (index <= 11'sd513);
  assign pn63_step  = advance && (index >= 11'sd515) && (index <= 11'sd702);

  // Start reloads the preload values of both sequences, so a start index
  // must lie at or before symbol 4 (or on the first symbol of a PN63).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= INDEX_END;
    end else if (start) begin
      index <= start_index;
    end else if (advance && (index < INDEX_END)) begin
      index <= index + 11'sd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn511 <= 9'b000000010;
    end else if (start) begin
      pn511 <= 9'b000000010;
    end else if (pn511_step) begin
      pn511 <= {pn511[7:0], pn511[1] ^ pn511[2] ^ pn511[4] ^ pn511[5] ^ pn511[7] ^ pn511[8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn63 <= 6'b111001;
    end else if (start) begin
      pn63 <= 6'b111001;
    end else if (pn63_step) begin
      pn63 <= {pn63[4:0], pn63[4] ^ pn63[5]};
    end
  end

  // mode symbols are sent bit 23 first
  always_comb begin
    mode_order = 32'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      mode_order[bit_index] = mode_symbols[23 - bit_index];
    end
  end

  // symbol value
  always_comb begin
    value = 1'b0;
    if (in_sync) begin
      value = ~(index[1] ^ index[0]);
    end else if (in_pn511) begin
      value = pn511[8];
    end else if (in_pn63) begin
      value = pn63[5] ^ (in_middle && parity);
    end else if (in_mode) begin
      value = mode_order[index[4:0]];
    end
  end

  assign known = in_sync || in_pn511 || in_pn63 || in_mode;

endmodule
