# ==============================================================================
# fix_route.tcl : the swap stage's hold buffers taken out, and the route
# ==============================================================================
# Where a register misses setup and no flavor step is left, the swap stage
# may take a buffer of its single-load hold chain out (fix_pick.py). This
# session applies the swaps chosen so far and takes those buffers out
# through the database (eco_lib.tcl, unbuffer_db), then routes the changed
# nets as the ECO stage does (route_changed: every net again on its guides,
# the changed ones on new guides), and writes the routed database. FIX_DB,
# FIX_SWAPS, FIX_REMOVALS (one instance a line) and FIX_ROUTED name the files.

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/eco_lib.tcl
set_thread_count $::env(THREADS)
set prefix [file rootname $::env(FIX_ROUTED)]

read_db $::env(FIX_DB)
set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
if {![grt::have_routes]} { error "fix: [file tail $::env(FIX_DB)] has no global routes" }
global_route -start_incremental
set signatures [net_signatures]

set swaps [apply_swaps $::env(FIX_SWAPS)]
set file [open $::env(FIX_REMOVALS)]
set names {}
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} { lappend names [string trim $line] }
}
close $file
if {![llength $names]} { error "fix: no buffer to take out in $::env(FIX_REMOVALS)" }
unbuffer_db $names
utl::report "fix: $swaps swaps applied, [llength $names] hold buffers taken out"

set rounds [route_changed $signatures $prefix $route_end_iteration {}]
utl::report "fix: detailed route ended in round $rounds"
repair_antennas_routed $prefix $route_antenna_rounds $route_antenna_margin $route_end_iteration
write_db $::env(FIX_ROUTED)
