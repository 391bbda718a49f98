# ==============================================================================
# place.tcl : port buffers, design repair and detailed placement
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/4_gplace.odb
read_timing_views $place_flavors $design_macros
read_sdc $::env(SDC_FILE)
set_flow_rc
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
set_dont_use $place_dont_use
set_max_fanout $place_max_fanout [current_design]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Both modes hold scan_en by case analysis, and functional mode the scan
# inputs too. Repair and port buffering skip a constant net, so the case comes
# off while scan_en's 9,600-pin net gets its buffer tree and the scan inputs
# their buffers (run T6 left 36 scan inputs unbuffered, up to 1.6 ns of slew).
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
# and the pins whose case a level lifts for repair (repair_case_free_pins)
if {[info exists repair_case_free_pins]} { unset_case_analysis [get_pins $repair_case_free_pins] }
estimate_parasitics -placement
buffer_ports -inputs -outputs
# A level's own slew target for its data nets, tighter than the SDC's limit
if {[info exists repair_max_slew_ps]} { set_max_transition $repair_max_slew_ps [current_design] }
repair_design
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
check_placement -verbose
write_db $out/5_place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
utl::teeFileBegin $out/5_place.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {fanout}
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} { dict incr flavors $flavor }
}
utl::report "cells by flavor: $flavors"
set wns [worst_slack -max]
utl::report [format "setup WNS %.1f ps against a target of %.1f ps: %s" $wns $place_setup_target \
  [expr {$wns >= $place_setup_target ? "met" : "missed"}]]
utl::teeFileEnd
