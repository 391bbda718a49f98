# ==============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/3_pdn.odb
read_timing_views $place_flavors $design_macros
read_sdc $::env(SDC_FILE)
set_flow_rc
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
set_dont_use $place_dont_use
set_max_fanout $place_max_fanout [current_design]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set modes -timing_driven
if {$place_routability} { lappend modes -routability_driven }
global_placement {*}$modes \
  -density $place_density -pad_left $place_padding -pad_right $place_padding

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
scan_stitch $scan_in_port $scan_out_port $scan_first_chain $scan_chains

# Buffers from the timing-driven repair need their supplies
global_connect

write_db $out/4_gplace.odb
