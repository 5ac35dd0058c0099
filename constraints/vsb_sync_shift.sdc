# ============================================================================
# vsb_sync_shift.sdc  Scan shift mode constraints
# ============================================================================

set shift_period 40.0
set port_delay   [expr {0.4 * $shift_period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axi_aclk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_aclk]

set_clock_uncertainty -setup 0.25 [get_clocks {clk axi_aclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk axi_aclk}]

# The tester drives both clocks in phase. The chip-level skew of 0.15 ns
# between the two trees is added to the uncertainty between them.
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

# Shifting runs with test_mode high, which bypasses the reset synchronizers and
# disables every SRAM so that no memory is written.
set_case_analysis 1 [get_ports test_mode]

# Shifting runs with scan_en high, which selects the scan data of every flop
# and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports and chains 0 to 8
set core_inputs  [get_ports {smp_data[*] smp_valid est_ready scan_en test_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {ted_error[*] ted_valid sync_seg sync_field sync_parity sync_lock
                             est_data[*] est_valid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_clock -max $port_delay $core_inputs
set_input_delay  {*}$core_clock -min 0.00        $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0.00        $core_outputs

# AXI4-Lite ports and chain 9
set axi_inputs  [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                            axil_bready axil_araddr[*] axil_arvalid axil_rready scan_in[9]}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid
                            axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid scan_out[9]}]
set_input_delay  {*}$axi_clock -max $port_delay $axi_inputs
set_input_delay  {*}$axi_clock -min 0.00        $axi_inputs
set_output_delay {*}$axi_clock -max $port_delay $axi_outputs
set_output_delay {*}$axi_clock -min 0.00        $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to the test clock and, through the test bypass, reaches
# the reset of every clk register. It is held released while shifting, so its
# wire is bounded to 40% of the period and it has no hold check.
set_max_delay -ignore_clock_latency $port_delay -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn is asynchronous to the test clock and, through the test bypass,
# reaches the reset of every axi_aclk register. It is held released while
# shifting, so its wire is bounded to 40% of the period and it has no hold check.
set_max_delay -ignore_clock_latency $port_delay -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
