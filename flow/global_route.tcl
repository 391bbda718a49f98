# ==============================================================================
# global_route.tcl : global route, repair on routed parasitics, antennas
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/eco_lib.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/6_cts.odb
read_timing_views $cts_flavors $design_macros
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc
set_dont_use $cts_dont_use

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_macro_extension $route_macro_extension
# Layers by resistance for the most critical nets, where a level asks for it
set route_options {}
if {[info exists route_critical_percent]} {
  lappend route_options -resistance_aware -critical_nets_percentage $route_critical_percent
}
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/7_groute_congestion.rpt -verbose {*}$route_options

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
# Both modes hold scan_en by case analysis, functional mode the scan inputs
# too, and repair skips a constant net, so the case comes off while
# repair_design buffers them (run L1 had 25 pins at 365 ps against the 320 ps
# limit after this stage)
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
# and the pins whose case a level lifts for repair (repair_case_free_pins)
if {[info exists repair_case_free_pins]} { unset_case_analysis [get_pins $repair_case_free_pins] }
# A level's own slew target for its data nets, tighter than the SDC's limit
if {[info exists repair_max_slew_ps]} { set_max_transition $repair_max_slew_ps [current_design] }
# and a level's margin on every slew limit, for what routing adds
repair_design -slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 0}]
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
# A level's route_setup_margin covers what detailed routing takes from setup
repair_timing -setup -setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : $cts_setup_margin}]
# A level's route_hold_margin covers what detailed routing takes from hold
set hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : $cts_hold_margin}]
hold_cells_free
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $cts_hold_buffer_percent
# Hold buffers beyond need on paths short of setup, as at the tree stage.
# A level may keep less hold margin on those paths (route_trim_keep_ps).
if {[info exists cts_hold_trim_step_ps]} {
  set keep [expr {[info exists route_trim_keep_ps] ? $route_trim_keep_ps : $hold_margin}]
  set trimmed [trim_hold_buffers groute -global_routing 0.0 $keep $cts_hold_trim_step_ps 4]
  utl::report "groute: $trimmed hold buffers taken out of paths short of setup"
  # Repaired again to the margin that the trim keeps, which leaves the
  # other paths, repaired above to the full margin, as they are
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $keep -max_buffer_percent $cts_hold_buffer_percent
}
hold_cells_done

# The legalizer moves repaired cells off their routes, so the incremental
# route starts before it and routes their nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/7_groute_congestion_2.rpt {*}$route_options

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
check_placement -verbose
global_connect
write_db $out/7_groute.odb
