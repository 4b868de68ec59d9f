source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it unset
# and runs as func.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
set core_period 740.7
set apb_period 10000.0
set shift_period 10000.0
set async_bound 740.7

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name pclk -period $apb_period [get_ports pclk]
} else {
  create_clock -name clk -period $shift_period [get_ports clk]
  create_clock -name pclk -period $shift_period [get_ports pclk]
}
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get 10% each way at the
# slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
# Scan enable and test mode are held by the tester, low in functional
# operation and high while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# CORE CLOCK PORTS
set core [at_mean_arrival clk]

set command_in [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_input_delay {*}$core -max 300 $command_in
set_input_delay {*}$core -min 0 $command_in
set_output_delay {*}$core -max 300 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

set axi_in [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready}]
set_input_delay {*}$core -max 370 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 370 $axi_out
set_output_delay {*}$core -min 0 $axi_out

set prediction_out [get_ports {pred_valid pred_last pred_strb[*] pred_data[*]}]
set_input_delay {*}$core -max 300 [get_ports pred_ready]
set_input_delay {*}$core -min 0 [get_ports pred_ready]
set_output_delay {*}$core -max 300 $prediction_out
set_output_delay {*}$core -min 0 $prediction_out

# APB CLOCK PORTS
set apb [at_mean_arrival pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN PORTS
# Chains 0 to 15 shift on clk and chain 16 on pclk. In func mode the ports
# get the budget of the other ports of their clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
if {$mode eq "func"} {
  set core_scan_budget 300
  set apb_scan_budget 5000
} else {
  set core_scan_budget 3000
  set apb_scan_budget 3000
}
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $apb_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max $apb_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# ASYNCHRONOUS RESETS
# rst_n enters the core reset synchronizer and the raw-reset gates on
# axi_arvalid and axi_rready at any time (and the test-mode bypass of the
# reset root), so its paths are bounded in length and have no hold check.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn enters the APB reset synchronizer and the raw-reset gate on
# apb_pready at any time, so it is bounded the same way.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
# The 5 ns output budget of apb_pready leaves no room under the bound above.
# The requester is reset by the same presetn and does not sample apb_pready
# while it is low, so this one path is not timed.
set_false_path -setup -from [get_ports presetn] -to [get_ports apb_pready]

# CLOCK DOMAIN CROSSINGS
# Configuration crosses from pclk to clk as held data behind a synchronized
# request, so its paths need a bounded length and no hold check.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status crosses from clk to pclk through synchronizers and held words,
# bounded the same way.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
