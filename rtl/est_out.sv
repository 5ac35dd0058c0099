// ============================================================================
// est_out.sv  Estimate scan and valid/ready beat output
// ============================================================================

module est_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [8:0]  main_address,
  input  logic [15:0] main_estimate,
  output logic        prof_read,
  output logic [8:0]  prof_read_address,
  input  logic [15:0] prof_read_estimate,
  input  logic        est_ready,
  output logic [31:0] est_data,
  output logic        est_valid,
  output logic        done
);

  logic        scanning;
  logic        holding;
  logic [9:0]  scan_address;
  logic [2:0]  return_valid;
  logic [8:0]  return_address [3];
  logic        return_hit;
  logic        output_free;
  logic        scan_end;
  logic        pending_valid;
  logic        pending_main;
  logic [9:0]  pending_lag;
  logic [15:0] pending_amplitude;
  logic        beat_last;
  logic        beat_main;
  logic [9:0]  beat_lag;
  logic [15:0] beat_amplitude;
  logic        load_next;
  logic        load_last;
  logic        gate_open;
  logic        output_clock_on;
  logic        output_clk;

  // ==========================================================================
  // Scan of the estimate
  // ==========================================================================
  // Words are read in rising lag, and a word comes back three cycles after
  // its request. A found path that cannot leave because the output is held
  // rewinds the scan to its own word, drops the reads behind it, and reading
  // stops until the output frees, so a held stream never occupies prof.
  // est_ready reaches no prof request, which keeps its input path short.

  assign output_free = !est_valid || est_ready;
  assign return_hit  = return_valid[2]
                    && (prof_read_estimate != 16'd0)
                    && (return_address[2] != main_address);
  assign prof_read         = scanning && !holding && !scan_address[9];
  assign prof_read_address = scan_address[8:0];
  assign scan_end          = scanning && scan_address[9] && (return_valid == 3'd0);

  // open in shift and during the block reset, not the detector reset
  assign gate_open = scan_en | ~block_rst_n;

  // Outside a scan every return stage equals scan_address[8:0] and nothing is
  // pending, so the loads made in every cycle change nothing.
  assign output_clock_on = scanning | start;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_clock_on),
    .test_enable (gate_open),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning          <= 1'b0;
      holding           <= 1'b0;
      scan_address      <= '0;
      return_valid      <= '0;
      return_address[0] <= '0;
      return_address[1] <= '0;
      return_address[2] <= '0;
    end else begin
      return_valid      <= {return_valid[1:0], prof_read};
      return_address[0] <= scan_address[8:0];
      return_address[1] <= return_address[0];
      return_address[2] <= return_address[1];
      if (start) begin
        scanning     <= 1'b1;
        holding      <= 1'b0;
        scan_address <= '0;
      end else if (return_hit && !output_free) begin
        holding      <= 1'b1;
        scan_address <= {1'b0, return_address[2]};
        return_valid <= '0;
      end else begin
        if (holding && output_free) begin
          holding <= 1'b0;
        end
        if (prof_read) begin
          scan_address <= scan_address + 10'd1;
        end
        if (done) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Beats
  // ==========================================================================
  // The main path waits as the first pending beat. Each found path sends the
  // pending one, and the end of the scan sends the last pending beat with
  // the last flag.

  assign load_next = return_hit && output_free;
  assign load_last = scan_end && pending_valid && output_free;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid     <= 1'b0;
      pending_main      <= 1'b0;
      pending_lag       <= '0;
      pending_amplitude <= '0;
    end else if (start) begin
      pending_valid     <= 1'b1;
      pending_main      <= 1'b1;
      pending_lag       <= {1'b0, main_address} - 10'd64;
      pending_amplitude <= main_estimate;
    end else if (load_next) begin
      pending_valid     <= 1'b1;
      pending_main      <= 1'b0;
      pending_lag       <= {1'b0, return_address[2]} - 10'd64;
      pending_amplitude <= prof_read_estimate;
    end else if (load_last) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid      <= 1'b0;
      beat_last      <= 1'b0;
      beat_main      <= 1'b0;
      beat_lag       <= '0;
      beat_amplitude <= '0;
    end else begin
      if (load_next || load_last) begin
        est_valid      <= 1'b1;
        beat_last      <= load_last;
        beat_main      <= pending_main;
        beat_lag       <= pending_lag;
        beat_amplitude <= pending_amplitude;
      end else if (est_ready) begin
        est_valid <= 1'b0;
      end
    end
  end

  assign done     = est_valid && est_ready && beat_last;
  assign est_data = {beat_last, beat_main, 4'b0000, beat_lag, beat_amplitude};

endmodule
