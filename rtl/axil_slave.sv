// ============================================================================
// axil_slave.sv  AXI4-Lite slave, one transfer at a time
// ============================================================================

module axil_slave (
  input  logic        axi_aclk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  input  logic        link_ready,
  output logic        link_request,
  input  logic        link_ack,
  output logic [1:0]  request_tag,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [27:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        reply_valid,
  input  logic [1:0]  reply_tag,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    ACCEPT_WRITE = 3'd1,
    ACCEPT_READ  = 3'd2,
    WAIT_REPLY   = 3'd3,
    RESPOND      = 3'd4
  } slave_state_t;

  slave_state_t state_q;
  logic         write_ready_q;
  logic         error_q;
  logic         can_accept;
  logic         write_handshake;
  logic         read_handshake;
  logic         reply_match;
  logic         gate_open;
  logic         request_clock_on;
  logic         request_clk;
  logic         read_data_clock_on;
  logic         read_data_clk;

  // Bits 1:0 of a byte address are ignored, and no register has a field above
  // bit 27.
  logic [7:0] unused_bits;

  assign unused_bits = {axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:28]};

  assign can_accept  = link_ready & ~link_request & ~link_ack;
  assign reply_match = reply_valid & (reply_tag == request_tag);

  // A master drops its valids when the bus reset asserts, two edges before
  // the internal reset, and the slave then returns to idle with no request.
  assign write_handshake = (state_q == ACCEPT_WRITE) & axil_awvalid & axil_wvalid;
  assign read_handshake  = (state_q == ACCEPT_READ) & axil_arvalid;

  // open in shift and during reset
  assign gate_open = scan_en | ~rst_n;

  // ==========================================================================
  // Link to the clk domain
  // ==========================================================================

  // The link request comes out of reset set, so regs drops whatever it held
  // for the previous session before the first transfer. It is raised again
  // whenever the clk domain is in reset or in its first clear pass after it.
  // The detector reset of a memory test leaves regs and this link running.
  always_ff @(posedge axi_aclk or negedge rst_n) begin
    if (!rst_n) begin
      link_request <= 1'b1;
    end else if (!link_ready) begin
      link_request <= 1'b1;
    end else if (link_ack) begin
      link_request <= 1'b0;
    end
  end

  // ==========================================================================
  // Transfer
  // ==========================================================================

  always_ff @(posedge axi_aclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      write_ready_q <= 1'b0;
      axil_arready  <= 1'b0;
      axil_bvalid   <= 1'b0;
      axil_rvalid   <= 1'b0;
      error_q       <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (can_accept & axil_awvalid & axil_wvalid) begin
            state_q       <= ACCEPT_WRITE;
            write_ready_q <= 1'b1;
          end else if (can_accept & axil_arvalid) begin
            state_q      <= ACCEPT_READ;
            axil_arready <= 1'b1;
          end
        end
        ACCEPT_WRITE: begin
          write_ready_q <= 1'b0;
          if (write_handshake) begin
            state_q <= WAIT_REPLY;
          end else begin
            state_q <= IDLE;
          end
        end
        ACCEPT_READ: begin
          axil_arready <= 1'b0;
          if (read_handshake) begin
            state_q <= WAIT_REPLY;
          end else begin
            state_q <= IDLE;
          end
        end
        WAIT_REPLY: begin
          if (!link_ready) begin
            state_q     <= RESPOND;
            error_q     <= 1'b1;
            axil_bvalid <= request_write;
            axil_rvalid <= ~request_write;
          end else if (reply_match) begin
            state_q     <= RESPOND;
            error_q     <= reply_error;
            axil_bvalid <= request_write;
            axil_rvalid <= ~request_write;
          end
        end
        default: begin
          if (axil_bvalid & axil_bready) begin
            state_q     <= IDLE;
            axil_bvalid <= 1'b0;
          end
          if (axil_rvalid & axil_rready) begin
            state_q     <= IDLE;
            axil_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // request to the clk domain
  assign request_clock_on = write_handshake | read_handshake;

  clock_gate u_gate_request (
    .clk         (axi_aclk),
    .enable      (request_clock_on),
    .test_enable (gate_open),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag     <= '0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_strobe  <= '0;
    end else if (state_q == ACCEPT_WRITE) begin
      request_tag     <= request_tag + 2'd1;
      request_write   <= 1'b1;
      request_address <= axil_awaddr[13:2];
      request_data    <= axil_wdata[27:0];
      request_strobe  <= axil_wstrb;
    end else begin
      request_tag     <= request_tag + 2'd1;
      request_write   <= 1'b0;
      request_address <= axil_araddr[13:2];
    end
  end

  // read data
  assign read_data_clock_on = (state_q == WAIT_REPLY);

  clock_gate u_gate_read_data (
    .clk         (axi_aclk),
    .enable      (read_data_clock_on),
    .test_enable (gate_open),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_rdata <= '0;
    end else if (!link_ready) begin
      axil_rdata <= '0;
    end else if (reply_match) begin
      axil_rdata <= reply_data;
    end
  end

  // AW and W are accepted together. A response is OKAY (0) or SLVERR (2), so
  // its low bit is tied low.
  assign axil_awready = write_ready_q;
  assign axil_wready  = write_ready_q;
  assign axil_bresp   = {error_q, 1'b0};
  assign axil_rresp   = {error_q, 1'b0};

endmodule
