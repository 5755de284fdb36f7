# Cardona-TQ constraints

# Mode, func unless a mode file or the flow names another (func, shift or flow)
# The flow copies this file into its results folder, so it names its mode in TQ_SDC_MODE.
if {![info exists tq_mode]} {
  if {[info exists ::env(TQ_SDC_MODE)]} {
    set tq_mode $::env(TQ_SDC_MODE)
  } else {
    set tq_mode func
  }
}
if {$tq_mode ni {func shift flow}} {
  error "tq.sdc: unknown mode $tq_mode"
}
set shift [expr {$tq_mode eq "shift"}]

# Core clock
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test controls
# Scan enable and test mode are held at their mode's value: low in func, high in shift, where test mode
# also bypasses the reset synchronizer. The flow's own mode leaves both free at the func period, so that
# the scan enable net is buffered and the shift paths get hold repair.
if {$tq_mode ne "flow"} {
  set_case_analysis $shift [get_ports scan_en]
  set_case_analysis $shift [get_ports test_mode]
}

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Residual interface, 40% of the period outside
set residual_budget [expr {$shift ? 4000 : 400}]
set residual_inputs [get_ports {res_valid res_first res_header[*] res_data[*]}]
set_input_delay {*}$outside -max $residual_budget $residual_inputs
set_input_delay {*}$outside -min 0 $residual_inputs
set_output_delay {*}$outside -max $residual_budget [get_ports res_ready]
set_output_delay {*}$outside -min 0 [get_ports res_ready]

# Reconstructed luma interface, 50% of the period outside
set luma_budget [expr {$shift ? 5000 : 500}]
set luma_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -max $luma_budget $luma_inputs
set_input_delay {*}$outside -min 0 $luma_inputs
set_output_delay {*}$outside -max $luma_budget [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# Levels interface, 50% of the period outside
set level_budget [expr {$shift ? 5000 : 500}]
set level_outputs [get_ports {lvl_valid lvl_kind[*] lvl_data[*] lvl_trailer[*]}]
set_output_delay {*}$outside -max $level_budget $level_outputs
set_output_delay {*}$outside -min 0 $level_outputs
set_input_delay {*}$outside -max $level_budget [get_ports lvl_ready]
set_input_delay {*}$outside -min 0 [get_ports lvl_ready]

# Scan interface, 40% of the period outside
set scan_budget [expr {$shift ? 4000 : 400}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Test controls in the flow's mode
# In the sign-off modes both are constant. Here they get an input delay of zero, so that their setup paths
# (never exercised at speed) do not drive repair and their hold paths are repaired.
if {$tq_mode eq "flow"} {
  set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
}

# Reset
# rst_n is asserted asynchronously and clears the two flops of tq_reset_sync (in shift it also passes the
# bypass). Bound its path to 800 ps, so that it reaches them within a cycle at every corner.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous reset has no hold relation to clk, so its hold check is dropped.
set_false_path -hold -from [get_ports rst_n]
