# MODE
# Sign-off names the mode, func or shift. The flow names none and gets the functional clocks
# with scan_en free, so that the shift paths are timed and get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "unknown mode $mode"
}

# SPEED GRADE
# One layout is signed off at two grades, and each sign-off configuration names its own. The
# flow builds at the faster one. The key and result budgets keep their share of the period.
if {[info exists ::env(LOOKUP_GRADE)]} {
  set grade $::env(LOOKUP_GRADE)
} else {
  set grade 1300
}
switch -- $grade {
  1200 {
    set grade_period 833.3
    set grade_key_delay 330
    set grade_result_delay 415
  }
  1300 {
    set grade_period 769.2
    set grade_key_delay 305
    set grade_result_delay 383
  }
  default {
    error "unknown speed grade $grade"
  }
}

# CLOCKS
if {$mode eq "shift"} {
  set lookup_period 10000
  set fabric_period 10000
} else {
  set lookup_period $grade_period
  set fabric_period 2000
}
create_clock -name lookup_clk -period $lookup_period [get_ports lookup_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks lookup_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode holds scan_en and test_mode high, which also opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds both resets released while it shifts. With test_mode high they would
  # otherwise reach every flop of their domain directly.
  set_case_analysis 1 [get_ports {lookup_rst_n fabric_rst_n}]
} else {
  # Outside shift mode test_mode is low, and the reset synchronizers are in use.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set lookup_reference [at_mean_arrival lookup_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# PORT BUDGETS
# In shift mode every port gets a fifth of the 10 ns period. Outside it no scan data moves,
# and the scan ports get 100 ps, which keeps their long paths within one period.
if {$mode eq "shift"} {
  set key_delay 2000
  set result_delay 2000
  set ahb_delay 2000
  set scan_delay 2000
} else {
  set key_delay $grade_key_delay
  set result_delay $grade_result_delay
  set ahb_delay 1000
  set scan_delay 100
}

# KEY PORT
set key_ports [get_ports {key0_* key1_*}]
set_input_delay {*}$lookup_reference -max $key_delay $key_ports
if {$mode eq "flow"} {
  # Flat timing takes the slices' registers into the mean arrival. With the top's port
  # registers balanced on the slices' mean at both corners, the top that this flow made from
  # release 1.3's placed top has its reference register 6.5 ps after the flat one at SS and
  # ahead of it at TT and FF, so the flow repairs the keys' hold with 6 ps more.
  set_input_delay {*}$lookup_reference -min -6 $key_ports
} else {
  set_input_delay {*}$lookup_reference -min 0 $key_ports
}

# RESULT PORT
set result_ports [get_ports {res0_* res1_*}]
set_output_delay {*}$lookup_reference -max $result_delay $result_ports
set_output_delay {*}$lookup_reference -min 0 $result_ports

# AHB-LITE PORT
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_input_delay {*}$fabric_reference -max $ahb_delay $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_output_delay {*}$fabric_reference -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 8 shift on lookup_clk and chain 9 on fabric_clk.
set lookup_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set lookup_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$lookup_reference -max $scan_delay $lookup_scan_in
set_input_delay {*}$lookup_reference -min 0 $lookup_scan_in
set_output_delay {*}$lookup_reference -max $scan_delay $lookup_scan_out
set_output_delay {*}$lookup_reference -min 0 $lookup_scan_out
set_input_delay {*}$fabric_reference -max $scan_delay [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_reference -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_reference -max $scan_delay [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_reference -min 0 [get_ports {scan_out[9]}]

# The flow times scan_en from the clock pin's edge, so that it gets a buffer tree across the
# die that takes at most one period. It changes only between shift and capture, many clocks
# away from any edge, so it needs no hold check.
if {$mode eq "flow"} {
  set_input_delay -clock lookup_clk 0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# RESETS
# Each reset pin feeds only its own two-flop synchronizer, so it is asynchronous to both
# clocks. One lookup period bounds its wire, and a synchronizer needs no hold check.
set_input_delay {*}$lookup_reference 0 [get_ports lookup_rst_n]
set_input_delay {*}$fabric_reference 0 [get_ports fabric_rst_n]
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {lookup_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {lookup_rst_n fabric_rst_n}]

# CROSSINGS
# The write FIFO, the reset handshake and the counter handshake cross between the two clocks
# through Gray pointers and two-flop synchronizers. One lookup period bounds the skew between
# the bits of a pointer and the age of FIFO and holding-register data when the other side reads it.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks lookup_clk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks lookup_clk] -to [get_clocks fabric_clk]
# The synchronizers settle these crossings, so hold between the clocks means nothing.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks lookup_clk]
set_false_path -hold -from [get_clocks lookup_clk] -to [get_clocks fabric_clk]
