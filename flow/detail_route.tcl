# ==============================================================================
# detail_route.tcl : detailed route and antenna repair
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/7_groute.odb
if {![grt::have_routes]} { error "detail_route: the database has no global routes" }

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set route_options [list -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1]
detailed_route -output_drc $out/8_route_drc.rpt {*}$route_options

# Each antenna repair adds diodes, which need another pass of the router
for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
  if {![check_antennas]} { break }
  repair_antennas -ratio_margin $route_antenna_margin
  detailed_route -output_drc $out/8_route_drc.rpt {*}$route_options
}
check_antennas -report_file $out/8_route_antennas.rpt

write_db $out/8_route.odb
