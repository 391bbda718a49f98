# ==============================================================================
# ldl_lane.sdc : lane partition constraints, functional and shift modes
# ==============================================================================
# Units are ps and fF. SIGNOFF_MODE selects the mode (func or shift), and
# func applies without it. The flow repairs hold in shift mode in a pass of
# its own after the clock tree.

source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} { error "ldl_lane.sdc: unknown mode $mode" }

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
if {$mode eq "shift"} {
  set period        10000.0
  set setup_margin  300.0
} else {
  set period        1050.0
  set setup_margin  31.5
}
set hold_margin     10.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold $hold_margin [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# Shift mode holds the scan enable high, so only the chains are timed
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# Functional sign-off holds the scan enable low, as the top drives it in operation
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every lane port meets a top register in the channel beside the lane. The lane
# registers each input at its pin and drives each output from a register, and
# out_ready passes only a short path, so each side of the boundary gets half
# the period: 525 ps in functional mode and 5 ns in shift mode.
set outside  [at_mean_arrival clk]
set budget   [expr {0.5 * $period}]
set inputs   [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0.0     $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0     [all_outputs]
