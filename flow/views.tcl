# ==============================================================================
# views.tcl : abstract and timing views of a hardened level
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

read_db $out/9_final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------
# One corner per session, because with several loaded the fast view gets the
# slow clock-to-output. The SDC is read without its driving cell, which
# write_timing_model would count into every arc. The SDC's functional mode
# holds scan_en low, and that case is lifted: the view serves both of the
# top's modes, so it keeps the chain's arcs from scan_in and scan_en and to the
# gated scan_out. The top holds its scan enable low in functional mode.
# The top reads its lanes' view of the same corner
foreach lib [concat [kit_liberty $corner $cts_flavors] [macro_liberty $design_macros] [block_liberty [string tolower $corner]]] {
  read_liberty $lib
}
set sdc_text [read [open $::env(SDC_FILE)]]
set view_sdc [open $out/view_$corner.sdc w]
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} { continue }
  puts $view_sdc $line
}
close $view_sdc
set ::clock_tree_built 1
read_sdc $out/view_$corner.sdc
unset_case_analysis [get_ports scan_en]
read_spef $out/9_final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_top}_[string tolower $corner] $out/${design_top}_[string tolower $corner].lib
