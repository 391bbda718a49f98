# ==============================================================================
# eco_lib.tcl : procedures of an ECO round on a routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------------------
# Pins and their places of every routed net, to find the nets that change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

proc changed_nets {signatures} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name signature} $signatures {
    set net [$block findNet $name]
    if {$net ne "NULL" && [net_signature $net] ne $signature} { lappend changed $net }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
proc placed_masters {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $placed
}

# Cells that were placed before the round and keep their master stay where
# they are. A resized cell moves with the new ones, since locked in place it
# overlapped its neighbours (run T7: 296 cells).
proc legalize_changed {placed} {
  set block [ord::get_db_block]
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
}

# ------------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------------
# The nets whose pins changed or moved get new guides from the incremental
# global route, every other net keeps its guides, and the detailed router
# routes them all again. Given the kept wires of the other nets as well, its
# first pass stood at 1.4 million violations at 60% on the lane's ECO round
# of run L7 (27 GB), as it had in run T7, so every wire goes. The router can
# stop with DRT-1231 (a pin without an access point) on nets that the round
# did not touch. Those nets lose their wires too and the step runs again.
proc route_changed {signatures prefix end_iteration route_options} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [changed_nets $signatures] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt {*}$route_options
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr kept
    }
  }
  utl::report "eco: $rerouted routed nets changed, $kept more routed again on their own guides"

  set drt_options [list -output_drc ${prefix}_drc.rpt -droute_end_iter $end_iteration -or_seed 1 -verbose 1]
  for {set round 1} {$round <= 6} {incr round} {
    utl::teeFileBegin ${prefix}_route_$round.log
    set failed [catch {detailed_route {*}$drt_options} message]
    utl::teeFileEnd
    if {!$failed} { return $round }
    set file [open ${prefix}_route_$round.log]
    set log [read $file]
    close $file
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error "eco: detailed route failed: $message" }
    set cleared 0
    foreach {match pin_name} $pins {
      # The router prints the name escaped, the database may keep some escapes
      set iterm NULL
      foreach name [list $pin_name [string map {\\/ /} $pin_name] [string map {\\ {}} $pin_name]] {
        if {$iterm eq "NULL"} { set iterm [$block findITerm $name] }
      }
      if {$iterm eq "NULL"} { error "eco: no pin $pin_name" }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        utl::report "eco: [$net getName] loses its wires for $pin_name without access"
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {!$cleared} { error "eco: detailed route failed again on pins whose nets have no wires" }
  }
  error "eco: detailed route failed in six rounds"
}

# Each antenna repair adds diodes, which need another pass of the router
proc repair_antennas_routed {prefix rounds margin end_iteration} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![check_antennas]} { break }
    repair_antennas -ratio_margin $margin
    detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter $end_iteration -or_seed 1 -verbose 1
  }
  check_antennas -report_file ${prefix}_antennas.rpt
}
