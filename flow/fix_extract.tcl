# ==============================================================================
# fix_extract.tcl : extraction of the routed database for the swap stage
# ==============================================================================
# Flavor swaps change no wire, so the swap stage times every pass on this one
# extraction (flow/fix.sh). FIX_DB names the database, FIX_SPEF the output.

source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(FIX_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(FIX_SPEF)
