# ==============================================================================
# eco_swaps.tcl : flavor swaps of an ECO step applied to the routed database
# ==============================================================================
# An ECO step that changed no net leaves its swaps as a list (eco_lib.tcl,
# write_swaps). They are applied here, in a session that has not extracted
# the wires, so that the detailed router's patches stay in the database.
# SWAP_DB_IN, SWAP_LIST and SWAP_DB_OUT name the files.

source $::env(FLOW_DIR)/eco_lib.tcl
read_db $::env(SWAP_DB_IN)
set count [apply_swaps $::env(SWAP_LIST)]
utl::report "eco: $count flavor swaps applied to [file tail $::env(SWAP_DB_IN)]"
write_db $::env(SWAP_DB_OUT)
