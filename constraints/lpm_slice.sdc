# Times in ps and capacitances in fF, as in the ASAP7 libraries.

# MODE
# Sign-off names the mode, func or shift. The flow names none and gets the functional clock
# with scan_en free, so that the shift paths are timed as well and get hold repair.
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
# flow builds at the faster one. Of each hop, a slice owns the same share at both grades.
if {[info exists ::env(LOOKUP_GRADE)]} {
  set grade $::env(LOOKUP_GRADE)
} else {
  set grade 1300
}
switch -- $grade {
  1200 {
    set grade_period 833.3
    set slice_budget 250
  }
  1300 {
    set grade_period 769.2
    set slice_budget 230
  }
  default {
    error "unknown speed grade $grade"
  }
}

# LOOKUP CLOCK
if {$mode eq "shift"} {
  set lookup_period 10000
} else {
  set lookup_period $grade_period
}
create_clock -name lookup_clk -period $lookup_period [get_ports lookup_clk]
set_clock_uncertainty -setup 25 [get_clocks lookup_clk]
set_clock_uncertainty -hold 10 [get_clocks lookup_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own arcs take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# HOP PORTS
# Of each hop's period, the slice budget (250 ps at 1.2 GHz, 230 ps at 1.3 GHz) belongs to each
# slice, counted from the mean clock arrival at its registers, and the rest to the top wire.
# Each slice also keeps 40 ps at both ends for hold, which the top spends on skew between
# slices. Shift mode keeps the slice's budget and gives the top the rest of its longer period,
# so the budgets add up to one hop in both modes.
source /opt/signoff/sdc.tcl
set hop_period $lookup_period
set slice_hold 40
set hop_inputs [get_ports {in_* scan_in*}]
set hop_outputs [get_ports {out_* scan_out*}]
set outside [at_mean_arrival lookup_clk]
set_input_delay {*}$outside -max [expr {$hop_period - 25 - $slice_budget}] $hop_inputs
set_input_delay {*}$outside -min $slice_hold $hop_inputs
if {$mode eq "flow"} {
  # Flat timing reads the outputs' setup the same way, from the launching register's late
  # arrival with the top's branch derated too, up to 14.2 ps at SS on the 1.3 GHz build, where
  # u_slice7's egress outputs drive the top's wires. The repair holds
  # them to the mean itself, taken at the slow corner where several are loaded.
  set flat_setup_allowance 15
  if {[catch {mean_clock_arrival lookup_clk slow} setup_mean]} {
    set setup_mean [mean_clock_arrival lookup_clk]
  }
  set_output_delay -clock lookup_clk -max \
    [expr {$hop_period - 25 - $slice_budget - $setup_mean + $flat_setup_allowance}] $hop_outputs
} else {
  set_output_delay {*}$outside -max [expr {$hop_period - 25 - $slice_budget}] $hop_outputs
}
if {$mode eq "flow"} {
  # Flat timing reads a hop output at its driver, from the launching register's early clock
  # arrival against the copy's mean arrival, with no common clock path credited back and with
  # the top's branch to the slice clock pin derated too, into the light load of the next slice's
  # pin. The repair holds the outputs to the mean itself, taken at the fast corner where several
  # are loaded, into 1 fF. So read, the 1.3 GHz build's hop outputs came up to 17.2 ps above flat timing,
  # the most where an output's buffer stood far from its pin, and the allowance with the repair's
  # margin covers that.
  set flat_hold_allowance 18
  if {[catch {mean_clock_arrival lookup_clk fast} hold_mean]} {
    set hold_mean [mean_clock_arrival lookup_clk]
  }
  set_output_delay -clock lookup_clk -min [expr {10 - $slice_hold - $flat_hold_allowance - $hold_mean}] $hop_outputs
  set_load -min 1 $hop_outputs
} else {
  set_output_delay {*}$outside -min [expr {10 - $slice_hold}] $hop_outputs
}

# SCAN ENABLE
# The flow times scan_en as a slow input, so that it gets a buffer tree.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min $slice_hold [get_ports scan_en]
  # scan_en also gates the scan outputs. That path exists in this mode alone, because
  # sign-off holds scan_en constant in both of its modes.
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}
# Functional mode holds scan shift off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en high, which also opens every clock gate.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
