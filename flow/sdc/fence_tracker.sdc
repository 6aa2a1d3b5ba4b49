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

# hclk
set fabric_period [dict get {func 2500 shift 10000} $mode]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# crossings between core_clk and hclk
# every crossing is a two-flop synchronizer or data held stable under a four-phase handshake, so
# its delay is bounded to one core period, without clock latency, and it has no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# held data and synchronizers again, in the other direction
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# a synchronizer's first stage or held data has no hold requirement across the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# the same from hclk to core_clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# test mode
if {[info exists flow_run]} {
  # the flow closes func, where test_mode is low
  set_case_analysis 0 [get_ports test_mode]
  # scan_en stays free in the flow so that it gets a buffer tree, and its own paths matter only in
  # shift, where it is held high; its input delay counts from the mean arrival of a tree that the
  # partitions' insertion delay makes long, which would otherwise fail every clock gate's enable
  set_false_path -from [get_ports scan_en]
} else {
  if {$mode eq "func"} {
    # scan_en and test_mode are low in func, so the flops' functional inputs and the reset synchronizers are timed
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    # both are high in shift, where the scan inputs are timed and test_mode bypasses the reset synchronizers
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    # the tester holds both resets deasserted while the chains shift, so the bypassed reset paths
    # are not timed at the shift clock
    set_case_analysis 1 [get_ports {core_rst_n hresetn}]
  }
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# partition views in the layout flow
# a view's setup arcs leave out the derates on the paths inside, so the flow scales them by
# VIEW_CHECK_DERATE from global placement on. Placed against the plain arcs, the steering for the far
# slice stood 170 um from its pins, and flat timing missed setup by 17.8 ps there.
if {[info exists flow_run] && ![info exists ::timing_model_view] && [info exists ::env(VIEW_CHECK_DERATE)]} {
  foreach view {line_slice epoch_engine} {
    set cells [get_lib_cells -quiet */$view]
    if {[llength $cells]} {
      set_timing_derate -cell_check -late $::env(VIEW_CHECK_DERATE) $cells
    }
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# the clocks' driver is left out where the timing model is written, which would add it to every arc
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk hclk}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# the layout flow repairs the input ports' hold paths to PORT_HOLD_MARGIN (ps) more than sign-off
# asks. Their budgets count from the mean clock arrival, while the registers that take them sit up
# to 60 ps later in the tree, and routing moved those arrivals by up to 20 ps from the estimates
# that the repair saw. A margin on every path instead buffered each scan path.
set input_hold 0
if {[info exists flow_run] && [info exists ::env(PORT_HOLD_MARGIN)]} {
  set input_hold [expr {-$::env(PORT_HOLD_MARGIN)}]
}

if {$mode eq "func"} {
  # descriptors and fence completions, west
  set inputs [get_ports {desc_valid desc_data[*] fc_ready}]
  set_input_delay {*}$core_outside -max 500 $inputs
  set_input_delay {*}$core_outside -min $input_hold $inputs
  set outputs [get_ports {desc_ready fc_valid fc_domain[*] fc_epoch[*]}]
  set_output_delay {*}$core_outside -max 560 $outputs
  set_output_delay {*}$core_outside -min 0 $outputs

  # issued writes, acknowledgments and snoops, east
  set inputs [get_ports {iw_credit go_valid go_tag[*] snp_valid snp_addr[*] snp_id[*] sr_ready}]
  set_input_delay {*}$core_outside -max 680 $inputs
  set_input_delay {*}$core_outside -min $input_hold $inputs
  set outputs [get_ports {iw_valid iw_addr[*] iw_tag[*] iw_flag go_ready snp_credit sr_valid sr_id[*] sr_hit}]
  set_output_delay {*}$core_outside -max 625 $outputs
  set_output_delay {*}$core_outside -min 0 $outputs

  # ahb-lite, south
  set inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
  set_input_delay {*}$fabric_outside -max 1250 $inputs
  set_input_delay {*}$fabric_outside -min $input_hold $inputs
  set outputs [get_ports {hrdata[*] hreadyout hresp}]
  set_output_delay {*}$fabric_outside -max 1250 $outputs
  set_output_delay {*}$fabric_outside -min 0 $outputs

  # errors, north
  set outputs [get_ports {err_link err_descriptor}]
  set_output_delay {*}$core_outside -max 625 $outputs
  set_output_delay {*}$core_outside -min 0 $outputs

  # resets and scan, south
  set inputs [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
  set_input_delay {*}$core_outside -max 625 $inputs
  set_input_delay {*}$core_outside -min $input_hold $inputs
  set inputs [get_ports {hresetn scan_in[1]}]
  set_input_delay {*}$fabric_outside -max 625 $inputs
  set_input_delay {*}$fabric_outside -min $input_hold $inputs
  set_output_delay {*}$core_outside -max 625 [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
  set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
  set_output_delay {*}$fabric_outside -max 625 [get_ports {scan_out[1]}]
  set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[1]}]
} else {
  set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hresetn scan_in[1]}]
  set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[1]}]
  set core_inputs [get_ports {desc_valid desc_data[*] fc_ready iw_credit go_valid go_tag[*] snp_valid snp_addr[*] snp_id[*] sr_ready core_rst_n scan_en test_mode scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
  set core_outputs [get_ports {desc_ready fc_valid fc_domain[*] fc_epoch[*] iw_valid iw_addr[*] iw_tag[*] iw_flag go_ready snp_credit sr_valid sr_id[*] sr_hit err_link err_descriptor scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
  set_input_delay {*}$core_outside -max 4000 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max 4000 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
  set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
  set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
  set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
}

# asynchronous reset inputs
# each reset pin drives only synchronizer flops: the clears of its reset synchronizer and the first of
# two flops without a clear that sample it into the other clock for the register file. The path from
# the pin is bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# and, being asynchronous, it has no hold check
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
