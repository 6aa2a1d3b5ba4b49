# times in ps, loads in fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  # the layout flow times func with the test inputs left free, so that scan_en gets a buffer tree
  # and the scan paths get hold repair
  set mode func
  set flow_run 1
}

# core_clk
set core_period [dict get {func 1250 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test mode
if {![info exists flow_run]} {
  if {$mode eq "func"} {
    # scan_en is low in func, so only the flops' functional inputs are timed
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # scan_en is high in shift, so only the scan inputs are timed
    set_case_analysis 1 [get_ports scan_en]
  }
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only, so they are derated by 10%
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late 1.10 $register_files

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# the clock's driver is left out where the timing model is written, which would add it to every arc
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

if {$mode eq "func"} {
  # descriptors, west
  # the top's budget plus 50 ps for its port buffer and the wire to this edge
  set inputs [get_ports {desc_valid desc_data[*]}]
  set_input_delay {*}$outside -max 550 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 610 [get_ports desc_ready]
  set_output_delay {*}$outside -min 0 [get_ports desc_ready]

  # fence completions, west
  set outputs [get_ports {fc_valid fc_domain[*] fc_epoch[*]}]
  set_output_delay {*}$outside -max 610 $outputs
  set_output_delay {*}$outside -min 0 $outputs
  set_input_delay {*}$outside -max 550 [get_ports fc_ready]
  set_input_delay {*}$outside -min 0 [get_ports fc_ready]

  # plain writes and flag releases to the steering, east
  set outputs [get_ports {is_valid is_slice[*] is_addr[*] is_domain[*] is_epoch[*] is_flag}]
  set_output_delay {*}$outside -max 965 $outputs
  set_output_delay {*}$outside -min 0 $outputs
  set outputs [get_ports {fr_valid fr_slice[*] fr_addr[*] fr_domain[*] fr_epoch[*]}]
  set_output_delay {*}$outside -max 965 $outputs
  set_output_delay {*}$outside -min 0 $outputs
  set_input_delay {*}$outside -max 550 [get_ports is_ready]
  set_input_delay {*}$outside -min 0 [get_ports is_ready]

  # flag release and flag order state from the steering, east
  set inputs [get_ports {fr_done[*] flag_inside}]
  set_input_delay {*}$outside -max 550 $inputs
  set_input_delay {*}$outside -min 0 $inputs

  # retires from the merge, east
  set inputs [get_ports {rt_valid rt_domain[*] rt_epoch[*]}]
  set_input_delay {*}$outside -max 550 $inputs
  set_input_delay {*}$outside -min 0 $inputs

  # errors and domain query
  set outputs [get_ports {err_desc_type err_desc_bits query_state[*]}]
  set_output_delay {*}$outside -max 965 $outputs
  set_output_delay {*}$outside -min 0 $outputs
  set_input_delay {*}$outside -max 550 [get_ports {query_domain[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {query_domain[*]}]

  # reset and scan
  set inputs [get_ports {rst_n scan_en scan_in[*]}]
  set_input_delay {*}$outside -max 550 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 965 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
