// ============================================================================
// mbist_ctrl.sv  March test sequencer and fail record
// ============================================================================

module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  input  logic       abort,
  input  logic       inject_every,
  input  logic [3:0] inject_element,
  input  logic [6:0] inject_macros,
  input  logic [8:0] inject_address,
  input  logic       window_busy,
  input  logic       estimate_sending,
  input  logic       detector_ready,

  output logic       pending,
  output logic       running,
  output logic       done,
  output logic       aborted,
  output logic       pass,
  output logic [6:0] fail_flags,
  output logic [7:0] fail_count,
  output logic       fail_valid,
  output logic [8:0] fail_address,
  output logic [3:0] fail_element,
  output logic [1:0] fail_operation,
  output logic [1:0] fail_expected,
  output logic [2:0] fail_macro,

  output logic       detector_reset,

  output logic       bist_enable,
  output logic       bist_memory_enable,
  output logic       bist_write,
  output logic       bist_read,
  output logic [8:0] bist_address,
  output logic [1:0] bist_data,
  output logic [1:0] bist_mask,
  output logic [1:0] bist_expected,
  output logic       bist_compare,
  input  logic [6:0] mismatch
);

  // Word patterns: bit 0 gives every even bit of the word, bit 1 every odd bit
  localparam logic [1:0] ZEROS = 2'b00;
  localparam logic [1:0] ONES  = 2'b11;
  localparam logic [1:0] EVEN  = 2'b01;
  localparam logic [1:0] ODD   = 2'b10;

  localparam logic [3:0] LAST_ELEMENT = 4'd13;
  localparam logic [8:0] TOP_ADDRESS  = 9'd511;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    PENDING = 3'd1,
    ENTER   = 3'd2,
    MARCH   = 3'd3,
    LEAVE   = 3'd4,
    CLEAR   = 3'd5
  } mbist_state_t;

  // ==========================================================================
  // Elements
  // ==========================================================================

  function automatic logic [1:0] last_operation_of(input logic [3:0] element);
    case (element)
      4'd0, 4'd5, 4'd6, 4'd11: last_operation_of = 2'd0;
      4'd12, 4'd13:            last_operation_of = 2'd2;
      default:                 last_operation_of = 2'd1;
    endcase
  endfunction

  function automatic logic descending(input logic [3:0] element);
    descending = (element == 4'd3) | (element == 4'd4) | (element == 4'd9) | (element == 4'd10);
  endfunction

  // step M0 to M5 of either March pass
  function automatic logic [3:0] march_step(input logic [3:0] element);
    march_step = (element >= 4'd6) ? element - 4'd6 : element;
  endfunction

  // value that the first operation of M1 to M5 reads
  function automatic logic read_value(input logic [3:0] element);
    read_value = (march_step(element) == 4'd2) | (march_step(element) == 4'd4);
  endfunction

  // 0 or 1 of the background at one address
  function automatic logic [1:0] background(input logic [3:0] element, input logic value,
                                            input logic odd_address);
    if (element >= 4'd6) begin
      background = {odd_address ^ value, ~odd_address ^ value};
    end else begin
      background = {value, value};
    end
  endfunction

  function automatic logic [1:0] expected_of(input logic [3:0] element, input logic odd_address);
    if (element == 4'd12) begin
      expected_of = ODD;
    end else if (element == 4'd13) begin
      expected_of = EVEN;
    end else begin
      expected_of = background(element, read_value(element), odd_address);
    end
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  mbist_state_t state_q;
  logic [1:0]   wait_q;
  logic         begin_test;
  logic         start_now;
  logic         launch;
  logic         last_step;
  logic         gate_open;
  logic         mbist_clock_on;
  logic         mbist_clk;

  // An abort that arrives with the start wins, so the test is not begun and
  // the previous results stay.
  assign pending    = state_q == PENDING;
  assign running    = (state_q != IDLE) & (state_q != PENDING);
  assign begin_test = start & ~abort & (state_q == IDLE);
  assign start_now  = pending & ~abort & ~window_busy & ~estimate_sending;
  assign launch     = state_q == MARCH;

  // closed while idle, open in shift and during reset
  assign gate_open      = scan_en | ~rst_n;
  assign mbist_clock_on = (state_q != IDLE) | start;

  clock_gate u_gate_mbist (
    .clk         (clk),
    .enable      (mbist_clock_on),
    .test_enable (gate_open),
    .gated_clk   (mbist_clk)
  );

  // The detector reset asserts two edges after the request and the last
  // functional access is taken at that edge. A_BIST_EN therefore rises at the
  // fourth edge, the first operation leaves at the fifth, and A_BIST_EN falls
  // three edges after the last operation, so the macro is idle in the cycle
  // before and after each change.
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      wait_q         <= '0;
      detector_reset <= 1'b0;
      bist_enable    <= 1'b0;
      done           <= 1'b0;
      aborted        <= 1'b0;
      pass           <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (begin_test) begin
            state_q <= PENDING;
            done    <= 1'b0;
            aborted <= 1'b0;
            pass    <= 1'b0;
          end
        end

        PENDING: begin
          if (abort) begin
            state_q <= IDLE;
            aborted <= 1'b1;
          end else if (start_now) begin
            state_q        <= ENTER;
            wait_q         <= '0;
            detector_reset <= 1'b1;
          end
        end

        ENTER: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd3) begin
            state_q     <= MARCH;
            bist_enable <= 1'b1;
          end
        end

        MARCH: begin
          if (last_step) begin
            state_q <= LEAVE;
            wait_q  <= '0;
          end
        end

        LEAVE: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            bist_enable <= 1'b0;
          end
          if (wait_q == 2'd3) begin
            state_q        <= CLEAR;
            detector_reset <= 1'b0;
          end
        end

        CLEAR: begin
          if (detector_ready) begin
            state_q <= IDLE;
            done    <= 1'b1;
            pass    <= fail_flags == '0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Address and operation sequence
  // ==========================================================================

  // element, operation and address of the next operation to leave
  logic [3:0] element_q;
  logic [1:0] operation_q;
  logic [8:0] address_q;
  logic [3:0] next_element;
  logic [1:0] next_operation;
  logic [8:0] next_address;
  logic       last_operation;
  logic       last_address;

  assign last_operation = operation_q == last_operation_of(element_q);
  assign last_address   = descending(element_q) ? (address_q == '0) : (address_q == TOP_ADDRESS);
  assign last_step      = last_operation & last_address & (element_q == LAST_ELEMENT);

  always_comb begin
    next_element   = element_q;
    next_operation = operation_q + 2'd1;
    next_address   = address_q;
    if (last_operation) begin
      next_operation = '0;
      if (last_address) begin
        next_element = element_q + 4'd1;
        next_address = descending(element_q + 4'd1) ? TOP_ADDRESS : '0;
      end else if (descending(element_q)) begin
        next_address = address_q - 9'd1;
      end else begin
        next_address = address_q + 9'd1;
      end
    end
  end

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q   <= '0;
      operation_q <= '0;
      address_q   <= '0;
    end else if (begin_test) begin
      element_q   <= '0;
      operation_q <= '0;
      address_q   <= '0;
    end else if (launch) begin
      element_q   <= next_element;
      operation_q <= next_operation;
      address_q   <= next_address;
    end
  end

  // operation decode
  logic       operation_write;
  logic       operation_read;
  logic [1:0] operation_data;
  logic [1:0] operation_mask;

  always_comb begin
    if (element_q >= 4'd12) begin
      operation_read  = operation_q == 2'd2;
      operation_write = ~operation_read;
      operation_data  = (operation_q == 2'd0) ? ONES : ZEROS;
      if (operation_q != 2'd1) begin
        operation_mask = ONES;
      end else if (element_q == 4'd12) begin
        operation_mask = EVEN;
      end else begin
        operation_mask = ODD;
      end
    end else begin
      operation_read  = (march_step(element_q) != 4'd0) & (operation_q == 2'd0);
      operation_write = ~operation_read;
      operation_data  = background(element_q, (march_step(element_q) != 4'd0) & ~read_value(element_q),
                                   address_q[0]);
      operation_mask  = ONES;
    end
  end

  // ==========================================================================
  // Broadcast to the wrappers
  // ==========================================================================

  // stage 0: the operation at the BIST pins
  logic [3:0] element0;
  logic [1:0] operation0;

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
      bist_address       <= '0;
      bist_data          <= '0;
      bist_mask          <= '0;
      element0           <= '0;
      operation0         <= '0;
    end else begin
      bist_memory_enable <= launch;
      bist_write         <= launch & operation_write;
      bist_read          <= launch & operation_read;
      if (launch) begin
        bist_address <= address_q;
        bist_data    <= operation_data;
        bist_mask    <= operation_mask;
        element0     <= element_q;
        operation0   <= operation_q;
      end
    end
  end

  // ==========================================================================
  // Compare pipeline
  // ==========================================================================

  // Stage 1 is the edge at which the macro takes the operation, stage 2 the
  // edge that clocks read_data_q, when the expected pattern and the compare
  // enable reach the wrappers. The mismatch bits and the fields that the fail
  // record names are registered at stage 3.
  logic       read1;
  logic [3:0] element1;
  logic [1:0] operation1;
  logic [8:0] address1;
  logic [3:0] element2;
  logic [1:0] operation2;
  logic [8:0] address2;
  logic [3:0] element3;
  logic [1:0] operation3;
  logic [8:0] address3;
  logic [1:0] expected3;
  logic [6:0] mismatch_q;
  logic       inject_hit;

  assign inject_hit = bist_compare & (element2 == inject_element)
                    & (inject_every | (address2 == inject_address));

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1         <= 1'b0;
      element1      <= '0;
      operation1    <= '0;
      address1      <= '0;
      bist_compare  <= 1'b0;
      bist_expected <= '0;
      element2      <= '0;
      operation2    <= '0;
      address2      <= '0;
      element3      <= '0;
      operation3    <= '0;
      address3      <= '0;
      expected3     <= '0;
      mismatch_q    <= '0;
    end else begin
      read1         <= bist_read;
      element1      <= element0;
      operation1    <= operation0;
      address1      <= bist_address;
      bist_compare  <= read1;
      bist_expected <= expected_of(element1, address1[0]);
      element2      <= element1;
      operation2    <= operation1;
      address2      <= address1;
      element3      <= element2;
      operation3    <= operation2;
      address3      <= address2;
      expected3     <= bist_expected;
      mismatch_q    <= mismatch | (inject_macros & {7{inject_hit}});
    end
  end

  // ==========================================================================
  // Fail record
  // ==========================================================================

  logic [2:0] failing_macros;
  logic [2:0] first_macro;
  logic [8:0] count_sum;
  logic [1:0] pattern_code;

  always_comb begin
    failing_macros = '0;
    for (int m = 0; m < 7; m++) begin
      failing_macros = failing_macros + 3'(mismatch_q[m]);
    end
  end

  always_comb begin
    first_macro = '0;
    for (int m = 6; m >= 0; m--) begin
      if (mismatch_q[m]) begin
        first_macro = 3'(m);
      end
    end
  end

  assign count_sum = {1'b0, fail_count} + {6'd0, failing_macros};

  // code of the record: 0 all zeros, 1 all ones, 2 even bits set, 3 odd bits set
  assign pattern_code = {expected3[1] ^ expected3[0], expected3[1]};

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags     <= '0;
      fail_count     <= '0;
      fail_valid     <= 1'b0;
      fail_address   <= '0;
      fail_element   <= '0;
      fail_operation <= '0;
      fail_expected  <= '0;
      fail_macro     <= '0;
    end else if (begin_test) begin
      fail_flags     <= '0;
      fail_count     <= '0;
      fail_valid     <= 1'b0;
      fail_address   <= '0;
      fail_element   <= '0;
      fail_operation <= '0;
      fail_expected  <= '0;
      fail_macro     <= '0;
    end else if (mismatch_q != '0) begin
      fail_flags <= fail_flags | mismatch_q;
      fail_count <= count_sum[8] ? 8'd255 : count_sum[7:0];
      if (!fail_valid) begin
        fail_valid     <= 1'b1;
        fail_address   <= address3;
        fail_element   <= element3;
        fail_operation <= operation3;
        fail_expected  <= pattern_code;
        fail_macro     <= first_macro;
      end
    end
  end

endmodule
