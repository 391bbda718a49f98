# ==============================================================================
# report.tcl : timing, area and clock report of one checkpoint
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)
set stage $::env(REPORT_STAGE)

read_db $out/$stage.odb
read_timing_views $cts_flavors $design_macros
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc

switch -glob $stage {
  6_* { estimate_parasitics -placement }
  7_* { estimate_parasitics -global_routing }
  default {
    foreach corner {ss ff} { read_spef -corner $corner $out/$stage.spef }
  }
}

utl::teeFileBegin $out/$stage.rpt
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} { dict incr flavors $flavor }
}
utl::report "cells by flavor: $flavors"
utl::teeFileEnd
