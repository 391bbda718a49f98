# ==============================================================================
# ldl_top.sdc : engine top-level constraints, functional and shift modes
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
if {$mode ni {func shift}} { error "ldl_top.sdc: unknown mode $mode" }

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
if {$mode eq "shift"} {
  set clk_period    10000.0
  set clk_setup     300.0
} else {
  set clk_period    1050.0
  set clk_setup     31.5
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

# ------------------------------------------------------------------------------
# Clock pclk
# ------------------------------------------------------------------------------
set pclk_period     10000.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  10.0 [get_clocks pclk]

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
# Functional sign-off holds the scan enable low, as the system drives it in
# operation. The scan inputs are held low too: with scan_en low no flop reads
# them, but the lanes' timing views keep the checks of their scan_in pins.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_in*]
  # Each lane ANDs its chain outputs with its scan_en, so they stay low while
  # scan_en is. The lanes' views carry no function to pass the constant on,
  # so it is stated at their pins. The ECO round lifts it while it buffers.
  set_case_analysis 0 [get_pins u_lane*/scan_out*]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# The kit's 320 ps cell limit holds on every net (run T8 had 1,159 ps at
# u_lane7/in_data[141]). The lanes' views add their own 80 ps limit at each
# input pin, the slew at which their setup checks are timed.
set_max_transition 320.0 [current_design]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set est_in      [get_ports {est_valid est_data* est_kind est_last est_rb* est_tag*}]
set est_out     [get_ports est_ready]
set det_in      [get_ports det_ready]
set det_out     [get_ports {det_valid det_data* det_last det_tag* det_err}]
set apb_in      [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_out     [get_ports {prdata* pready pslverr}]
# The last chain holds the APB file's pclk flops (scan_domains in the flow's
# settings), so its two ports are timed on pclk in both modes
set pclk_chain    35
set scan_in       [get_ports scan_en]
set scan_out      {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend scan_in  [get_ports "scan_in\[$chain\]"]
  lappend scan_out [get_ports "scan_out\[$chain\]"]
}
set pclk_scan_in  [get_ports "scan_in\[$pclk_chain\]"]
set pclk_scan_out [get_ports "scan_out\[$pclk_chain\]"]
set resets      [get_ports {rst_n presetn}]

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

if {$mode eq "shift"} {
  # ----------------------------------------------------------------------------
  # Shift mode: every port has half the shift period outside
  # ----------------------------------------------------------------------------
  set budget [expr {0.5 * $clk_period}]
  set clk_in  [concat $est_in $det_in $scan_in $resets]
  set clk_out [concat $est_out $det_out $scan_out]
  set_input_delay  {*}$clk_outside -max $budget $clk_in
  set_input_delay  {*}$clk_outside -min 0.0     $clk_in
  set_output_delay {*}$clk_outside -max $budget $clk_out
  set_output_delay {*}$clk_outside -min 0.0     $clk_out
  set budget [expr {0.5 * $pclk_period}]
  set pclk_in  [concat $apb_in $pclk_scan_in]
  set pclk_out [concat $apb_out $pclk_scan_out]
  set_input_delay  {*}$pclk_outside -max $budget $pclk_in
  set_input_delay  {*}$pclk_outside -min 0.0     $pclk_in
  set_output_delay {*}$pclk_outside -max $budget $pclk_out
  set_output_delay {*}$pclk_outside -min 0.0     $pclk_out
} else {
  # ----------------------------------------------------------------------------
  # Estimator stream: 65% of the clk period outside
  # ----------------------------------------------------------------------------
  set budget [expr {0.65 * $clk_period}]
  set_input_delay  {*}$clk_outside -max $budget $est_in
  set_input_delay  {*}$clk_outside -min 0.0     $est_in
  set_output_delay {*}$clk_outside -max $budget $est_out
  set_output_delay {*}$clk_outside -min 0.0     $est_out

  # ----------------------------------------------------------------------------
  # Detector stream: 40% of the clk period outside
  # ----------------------------------------------------------------------------
  set budget [expr {0.40 * $clk_period}]
  set_input_delay  {*}$clk_outside -max $budget $det_in
  set_input_delay  {*}$clk_outside -min 0.0     $det_in
  set_output_delay {*}$clk_outside -max $budget $det_out
  set_output_delay {*}$clk_outside -min 0.0     $det_out

  # ----------------------------------------------------------------------------
  # APB: 50% of the pclk period outside
  # ----------------------------------------------------------------------------
  set budget [expr {0.5 * $pclk_period}]
  set_input_delay  {*}$pclk_outside -max $budget $apb_in
  set_input_delay  {*}$pclk_outside -min 0.0     $apb_in
  set_output_delay {*}$pclk_outside -max $budget $apb_out
  set_output_delay {*}$pclk_outside -min 0.0     $apb_out

  # ----------------------------------------------------------------------------
  # Scan ports in functional mode: half the clk period outside
  # ----------------------------------------------------------------------------
  set budget [expr {0.5 * $clk_period}]
  set_input_delay  {*}$clk_outside -max $budget $scan_in
  set_input_delay  {*}$clk_outside -min 0.0     $scan_in
  set_output_delay {*}$clk_outside -max $budget $scan_out
  set_output_delay {*}$clk_outside -min 0.0     $scan_out
  set budget [expr {0.5 * $pclk_period}]
  set_input_delay  {*}$pclk_outside -max $budget $pclk_scan_in
  set_input_delay  {*}$pclk_outside -min 0.0     $pclk_scan_in
  set_output_delay {*}$pclk_outside -max $budget $pclk_scan_out
  set_output_delay {*}$pclk_outside -min 0.0     $pclk_scan_out
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through synchronizers,
# so each is bounded to one period of its own clock and has no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# APB and clk crossings
# ------------------------------------------------------------------------------
# Every crossing passes a synchronizer or is held by the request and
# acknowledge handshake, so each path is bounded to one period of the
# destination clock, and hold between the unrelated clocks has no meaning.
# Shift mode keeps these bounds, since each clock has scan chains of its own
# and no chain crosses between the two. The pclk chain's ports are timed on
# pclk above, so their paths are not crossings.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
