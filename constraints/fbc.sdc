# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and then times the functional clocks with
# test_mode and scan_en free, so that repair also sees the shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "fbc.sdc: no constraints for mode $mode"
}

# CLOCKS
set clk_period 7.843
set reg_clk_period 20.0
if {$mode eq "shift"} {
  set clk_period 40.0
  set reg_clk_period 40.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
if {$mode eq "func"} {
  # Functional use holds test_mode low, so both reset synchronizers drive their domains.
  set_case_analysis 0 [get_ports test_mode]
  # Functional use holds scan_en low: flops take D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Shift runs in test_mode, where the reset ports reach the flops past their synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # Shift holds scan_en high: flops take their scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
# The hand-off timing views leave the driver out, because the top level
# charges its own driver into every arc of the block's model.
if {![info exists ::fbc_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# FAIL BUS
set fail_inputs [get_ports {fail_valid fail_lane_valid* fail_addr0* fail_addr1* fail_dq0* fail_dq1* fail_eoc}]
set fail_budget 3.1
if {$mode eq "shift"} {
  set fail_budget 20.0
}
set_input_delay {*}$core_clock -max $fail_budget $fail_inputs
set_input_delay {*}$core_clock -min 0.0 $fail_inputs
set_output_delay {*}$core_clock -max $fail_budget [get_ports fail_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports fail_ready]

# RECORD OUTPUT
set record_budget 4.3
if {$mode eq "shift"} {
  set record_budget 20.0
}
set_input_delay {*}$core_clock -max $record_budget [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_clock -max $record_budget [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {rec_valid rec_data*}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register_budget 9.0
if {$mode eq "shift"} {
  set register_budget 20.0
}
set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# SCAN CHAINS
# Chains 0 to 15 run on clk and chain 16 on reg_clk. Outside shift the scan ports carry no function, and they
# keep half their chain clock's period, as in shift, so that the chain ends stay timed.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_budget [expr {$clk_period / 2}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_outputs]

set register_scan_budget [expr {$reg_clk_period / 2}]
set_input_delay {*}$register_clock -max $register_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max $register_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[16]}]

# RESETS
set crossing_bound 7.843
if {$mode eq "shift"} {
  set_input_delay {*}$core_clock -max 20.0 [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
  set_input_delay {*}$register_clock -max 20.0 [get_ports reg_rst_n]
  set_input_delay {*}$register_clock -min 0.0 [get_ports reg_rst_n]
} else {
  # Both resets assert asynchronously and are released through two-flop synchronizers, so their ports are
  # bounded to one core period instead of a budget against a clock.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  if {$mode eq "func"} {
    # The synchronizers take the release, so removal at the first stage has no fixed clock to be checked against.
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
  } else {
    # The flow repairs hold from the reset ports as shift times it, against the clocks. Only the early
    # arrival is given, so that the bound above stays the late one.
    set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
    set_input_delay {*}$register_clock -min 0.0 [get_ports reg_rst_n]
  }
}

# CLOCK CROSSINGS
# In func clk and reg_clk are asynchronous. Every crossing is a two-flop synchronizer or data that the register
# port's handshake holds until the synchronized request or acknowledge is seen, so it is bounded to one core period.
if {$mode ne "shift"} {
  # The bound covers the acknowledge synchronizer and the read data captured in reg_clk.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  # The bound covers the request synchronizer and the address, data and write enable captured in clk.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
}

# In shift both ports carry the tester's clock, so setup is timed between them as within one clock. Hold is not:
# scan_en keeps every functional crossing from capturing, no chain mixes the clocks, and the two trees are built apart.
# Hold into reg_clk has no fixed edge in func and captures nothing in shift.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold into clk likewise, for the request synchronizer and the held address, data and write enable.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
