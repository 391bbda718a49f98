# ==============================================================================
# eco.tcl : timing repair and scan gates on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/8_route.odb
read_timing_views $cts_flavors $design_macros
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc
set_dont_use $cts_dont_use
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set block [ord::get_db_block]
proc cell_count {} { return [llength [[ord::get_db_block] getInsts]] }
set start_cells [cell_count]

# Pins and their places of every routed net, to find the nets that change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  dict set signatures [$net getName] [net_signature $net]
}

# Cells that were placed before the round, and that it does not resize, stay
# where they are
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------
# A net named as an instance breaks the final netlist for Yosys ("Cannot add
# cell ... a signal with the same name") and its parasitics for sign-off, as
# the macro branch's trunk net did in run L2. Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::report "eco: $renamed nets renamed apart from instances"
write_db $out/8_eco.odb

# ------------------------------------------------------------------------------
# Scan output gates
# ------------------------------------------------------------------------------
# Stitching gates each chain's output. A database stitched before the gates
# existed gets them here, next to the chain's last flop.
# Port buffers may stand between a chain's gate and its port, so the search
# for the gate runs up through buffers.
proc chain_gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match scan_out_gate* [$inst getName]]} { return 1 }
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set gated 0
for {set bit $scan_first_chain} {$bit < $scan_first_chain + $scan_chains} {incr bit} {
  set port [$block findBTerm "$scan_out_port\[$bit\]"]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco: $scan_out_port\[$bit\] has no driver" }
  if {[chain_gated $net]} { continue }
  incr gated [scan_gate_output $port $net [$driver getInst]]
}
utl::report "eco: $gated scan outputs gated"

# ------------------------------------------------------------------------------
# Electrical and timing repair
# ------------------------------------------------------------------------------
# The round times the routed wires as extracted. Extracted in a session with
# both corners loaded, the slow corner's wires kept almost no delay (run T6:
# +451.8 ps on a path that sign-off read at -154.9 ps), so the extraction is
# written out and read back for each corner.
define_process_corner -ext_model_index 0 X
proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::out/8_eco.spef
  foreach corner {ss ff} { read_spef -corner $corner $::out/8_eco.spef }
}
# scan_en is constant in both modes and the scan inputs in functional mode,
# and repair skips a constant net
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
routed_parasitics
repair_design
read_sdc $::env(SDC_FILE)

# A level repairs timing here only where its settings ask for it
# (eco_repair_timing, off unless set). Run L1's lane, timed with the
# in-session extraction, read a hold miss of 38.9 ps where sign-off read
# +3.0 ps.
if {[info exists eco_repair_timing] && $eco_repair_timing} {
  routed_parasitics
  repair_timing -setup -setup_margin $cts_setup_margin
  unset_dont_use $cts_hold_cells
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
  set ::SIGNOFF_MODE shift
  read_sdc $::env(SDC_FILE)
  routed_parasitics
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  unset_case_analysis [get_ports $scan_enable_port]
  set ::SIGNOFF_MODE func
  read_sdc $::env(SDC_FILE)
  set_dont_use $cts_hold_cells
}

# ------------------------------------------------------------------------------
# A round that changed nothing
# ------------------------------------------------------------------------------
# keeps the routed database as written above. Run L2 went on through the
# placement and route steps below with nothing changed,
# and its final database broke corner spacing more than 6,000 times where the
# detailed route had ended with none.
set changed_nets 0
dict for {name signature} $signatures {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_signature $net] ne $signature} { incr changed_nets }
}
if {[cell_count] == $start_cells && !$changed_nets} {
  utl::report "eco: nothing changed, the routed database is kept"
  exit
}

# ------------------------------------------------------------------------------
# Legalize the new and resized cells
# ------------------------------------------------------------------------------
# A resized cell moves with the new ones, since locked in place it overlapped
# its neighbours (run T7: 296 cells)
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------------
# Given incremental guides, the router routed every net again over the old
# wires and stood at a million violations after 15 minutes (run T7), so a
# round that changed anything is routed anew, as the route stage does.
utl::report "eco: $changed_nets routed nets changed before legalization"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_macro_extension $route_macro_extension
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/8_eco_congestion.rpt -verbose

# A routed block can stop the router with DRT-1231, a pin without an access
# point, on a net that the round did not touch. That net loses its wires too
# and the router runs again.
set routed 0
for {set round 1} {!$routed && $round <= 3} {incr round} {
  utl::teeFileBegin $out/8_eco_route_$round.log
  set failed [catch {detailed_route -output_drc $out/8_eco_drc.rpt -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1}]
  utl::teeFileEnd
  if {!$failed} {
    set routed 1
    break
  }
  set log [read [open $out/8_eco_route_$round.log]]
  if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} { error "eco: detailed route failed" }
  # The router prints the name escaped, the database may keep some escapes
  set iterm NULL
  foreach name [list $pin_name [string map {\\/ /} $pin_name] [string map {\\ {}} $pin_name]] {
    if {$iterm eq "NULL"} { set iterm [$block findITerm $name] }
  }
  if {$iterm eq "NULL"} { error "eco: no pin $pin_name" }
  set net [$iterm getNet]
  utl::report "eco: [$net getName] loses its wires for the pin without access"
  odb::dbWire_destroy [$net getWire]
}
if {!$routed} { error "eco: detailed route failed in three rounds" }
for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
  if {![check_antennas]} { break }
  repair_antennas -ratio_margin $route_antenna_margin
  detailed_route -output_drc $out/8_eco_drc.rpt -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1
}
check_antennas -report_file $out/8_eco_antennas.rpt
utl::report "eco: [expr {[cell_count] - $start_cells}] cells added, $start_cells before"
write_db $out/8_eco.odb
