# ==============================================================================
# finish.tcl : fill, final database, netlist, DEF and parasitics
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/8_fix.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $finish_fill_cells
global_connect
check_placement -verbose
write_db $out/9_final.odb

# ------------------------------------------------------------------------------
# Netlist, DEF and parasitics
# ------------------------------------------------------------------------------
write_def $out/9_final.def
write_verilog -remove_cells [concat $finish_fill_cells $floor_tap_cell] $out/9_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/9_final.spef
