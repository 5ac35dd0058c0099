# ============================================================================
# vsb_sync.sdc  Functional-mode constraints
# ============================================================================

set clk_period 8.445
set axi_period [expr {2 * $clk_period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name axi_aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_aclk]

set_clock_uncertainty -setup 0.25 [get_clocks {clk axi_aclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk axi_aclk}]

# axi_aclk is divided from clk outside the block and rises on every other clk
# edge, so the two are timed as synchronous. The two trees are balanced at the
# chip level to within 0.15 ns, which is added to the uncertainty between them.
set_clock_uncertainty -setup 0.40 -from [get_clocks clk]      -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 0.40 -from [get_clocks axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.20 -from [get_clocks clk]      -to [get_clocks axi_aclk]
set_clock_uncertainty -hold  0.20 -from [get_clocks axi_aclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode bypasses the reset synchronizers and disables every SRAM, and it is
# held low in functional operation.
set_case_analysis 0 [get_ports test_mode]

# scan_en selects the scan data of every flop and opens every clock gate, and
# it is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_aclk}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_aclk]

# Samples and timing error
set_input_delay  {*}$core_clock -max 5.49 [get_ports {smp_data[*] smp_valid}]
set_input_delay  {*}$core_clock -min 0.00 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$core_clock -max 5.49 [get_ports {ted_error[*] ted_valid}]
set_output_delay {*}$core_clock -min 0.00 [get_ports {ted_error[*] ted_valid}]

# Sync outputs
set_output_delay {*}$core_clock -max 4.22 [get_ports {sync_seg sync_field sync_parity sync_lock}]
set_output_delay {*}$core_clock -min 0.00 [get_ports {sync_seg sync_field sync_parity sync_lock}]

# Estimate stream
set_input_delay  {*}$core_clock -max 3.80 [get_ports est_ready]
set_input_delay  {*}$core_clock -min 0.00 [get_ports est_ready]
set_output_delay {*}$core_clock -max 3.80 [get_ports {est_data[*] est_valid}]
set_output_delay {*}$core_clock -min 0.00 [get_ports {est_data[*] est_valid}]

# AXI4-Lite
set axil_inputs  [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                             axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid
                             axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay  {*}$axi_clock -max 6.76 $axil_inputs
set_input_delay  {*}$axi_clock -min 0.00 $axil_inputs
set_output_delay {*}$axi_clock -max 6.76 $axil_outputs
set_output_delay {*}$axi_clock -min 0.00 $axil_outputs

# Scan and test, with chain 9 on axi_aclk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.00                       $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0.00                       $core_scan_outputs
set_input_delay  {*}$axi_clock  -max [expr {0.4 * $axi_period}] [get_ports {scan_in[9]}]
set_input_delay  {*}$axi_clock  -min 0.00                       [get_ports {scan_in[9]}]
set_output_delay {*}$axi_clock  -max [expr {0.4 * $axi_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$axi_clock  -min 0.00                       [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk and enters only the first stage of its reset
# synchronizer. Its wire is bounded to one clk period, and it has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn is asynchronous to axi_aclk and enters only the first stage of its
# reset synchronizer. Its wire is bounded like that of rst_n, and it has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
