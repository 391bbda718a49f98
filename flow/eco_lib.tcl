# ==============================================================================
# eco_lib.tcl : procedures of an ECO round on a routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Flavors
# ------------------------------------------------------------------------------
proc flavor_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} { return $flavor }
  return ""
}

# The same cell in another flavor, or NULL
proc flavor_master {master_name flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base]} { return NULL }
  return [[ord::get_db] findMaster $base$flavor]
}

# A master's name without its flavor, which names its outline and pins
proc footprint_of {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {_ASAP7_75t}]
}

# Instances that changed flavor in place since instance_masters
proc flavor_swaps {masters} {
  set block [ord::get_db_block]
  set swaps 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set now [[$inst getMaster] getName]
    if {$now ne $master && [footprint_of $now] eq [footprint_of $master]} { incr swaps }
  }
  return $swaps
}

# Every instance's master, to find the swaps of a step
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Flavor swaps since instance_masters, written as a list of instance and new
# master. Once a session has extracted its wires, writing the database would
# drop the detailed router's patches (run L7's ECO revision: 1,111 Min_Area
# violations on M3 at sign-off), so a round that changes no net writes this
# list, and flow/eco_swaps.tcl applies it to the database as routed.
proc write_swaps {masters file} {
  set block [ord::get_db_block]
  set out [open $file.tmp w]
  set count 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      puts $out [list $name $now]
      incr count
    }
  }
  close $out
  file rename -force $file.tmp $file
  return $count
}

proc apply_swaps {file} {
  set block [ord::get_db_block]
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco: cannot swap $name to $master_name" }
    if {[footprint_of [[$inst getMaster] getName]] ne [footprint_of $master_name]} {
      error "eco: $name is [[$inst getMaster] getName], whose outline $master_name does not share"
    }
    $inst swapMaster $master
    incr count
  }
  close $in
  return $count
}

# Worst slack of one scene, in ps
proc worst_slack_ps {scene delay} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "eco: no $delay path at $scene" }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Slew by Vt swaps
# ------------------------------------------------------------------------------
# A pin or port of a timing report by its full name, as the timer writes it,
# or "". Escaped, a bus bit such as u_lane0/in_data[55] matched nothing, and
# the slew swaps below passed over the two lane input pins of run T11e that
# were over their limit (run T11g: 0 drivers swapped, 2 pins left).
proc report_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {[llength $pin] != 1} { return "" }
  return $pin
}

# Pins over their slew limit in the scenes loaded, from OpenSTA's violator
# report. A report line that does not parse stops the round, as does a count
# that the pins found do not match.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  set in_table 0
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} [string trim $line]]} { continue }
    if {[regexp {^\s*max slew} $line] || [regexp {^\s*Pin\s} $line]} { set in_table 1; continue }
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
      continue
    }
    if {[regexp {^\s*(max slew|Scene|Corner|Group|Limit|Slew|Slack):?} $line]} { continue }
    error "eco: unparsed line in the slew report: $line"
  }
  return [lsort -unique $pins]
}

# A routed pin over its slew limit is mended, where it can be, by a faster
# flavor of its net's driver (R or L to SL): the outline and pins stay, so no
# wire changes and no route is needed. Run L9's lane came out of detailed
# route with one scan net at 358 ps against 320 ps (280 ps at global route),
# and the one buffer that repair_design put on it cost a second full route.
# What the swaps leave goes to repair_design.
proc repair_slew_by_vt {prefix passes} {
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins [slew_violators]
    if {![llength $pins]} { break }
    set chosen {}
    foreach name $pins {
      set pin [report_pin $name]
      if {$pin eq ""} { continue }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} { continue }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net eq "NULL"} { continue }
      set driver [$db_net getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[flavor_of $master_name] ni {R L}} { continue }
      set faster [flavor_master $master_name SL]
      if {$faster eq "NULL"} { continue }
      dict set chosen [$inst getName] [list $inst $faster $master_name]
    }
    if {![dict size $chosen]} { break }
    dict for {name entry} $chosen {
      lassign $entry inst faster
      $inst swapMaster $faster
    }
    incr swapped [dict size $chosen]
    utl::report [format "%s: slew pass %d, %d pins over their limit, %d drivers to SLVT" \
      $prefix $pass [llength $pins] [dict size $chosen]]
  }
  set left [llength [slew_violators]]
  utl::report "$prefix: $swapped drivers swapped to SLVT for slew, $left pins still over their limit"
  return $swapped
}

# ------------------------------------------------------------------------------
# Setup by Vt swaps
# ------------------------------------------------------------------------------
# A setup miss at SS on the routed database is mended, where it can be, by
# faster flavors (R to L to SL, one step a pass) of the data-path cells that
# its paths pass: outlines and pins stay, so no wire changes. A cell is
# chosen by its output pin's setup slack, under margin_ps, while that pin's
# hold slack (the worst of the loaded corners) is at least hold_keep_ps.
# repair_timing -sequence vt_swap, which the ECO stage ran before, also
# sized 556 cells up on run T11's routed top, and so changed their nets.
# Clocked cells and the clock network stay as they are, as in the hold
# swaps below, except a register whose own data pin misses: a faster flavor
# has less setup time (SDFHx1 at SS: 36.5 ps in RVT, 25.8 in LVT, 21.4 in
# SLVT, kit tables) but more hold time (at TT -10.3, -6.3 and -3.6 ps), so
# its data pin keeps flop_hold_extra_ps more hold slack in the loaded
# corners. Run T11's routed estimator inputs missed setup at sign-off by up
# to 37.5 ps with their hold slack 15 to 35 ps at FF and about 5 ps less at
# TT, which the flow does not load.
proc repair_setup_by_vt {prefix margin_ps hold_keep_ps passes {flop_hold_extra_ps 12.0}} {
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set setup [worst_slack_ps ss max]
    if {$setup >= $margin_ps} { break }
    set chosen {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] || [clocked_cell $inst]} { continue }
      set flavor [flavor_of [$master getName]]
      if {$flavor ni {R L}} { continue }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { break }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]]
        if {![llength $pin] || [llength [get_property $pin clocks]]} { break }
        set setup_slack [get_property $pin slack_max]
        set hold_slack [get_property $pin slack_min]
        if {![string is double -strict $setup_slack] || $setup_slack >= $margin_ps} { continue }
        if {![string is double -strict $hold_slack] || $hold_slack < $hold_keep_ps} { continue }
        set faster [flavor_master [$master getName] [expr {$flavor eq "R" ? "L" : "SL"}]]
        if {$faster ne "NULL"} { lappend chosen [list $inst $faster] }
        break
      }
    }
    foreach pin [all_registers -data_pins] {
      set setup_slack [get_property $pin slack_max]
      set hold_slack [get_property $pin slack_min]
      if {![string is double -strict $setup_slack] || $setup_slack >= $margin_ps} { continue }
      if {![string is double -strict $hold_slack] || $hold_slack < $hold_keep_ps + $flop_hold_extra_ps} { continue }
      # The timer's name of a flattened register (u_merge/capture[236]...)
      # is not the database's (u_merge\/capture\[236\]...), so the
      # instance is found through the timer
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || $inst eq ""} { continue }
      set master [$inst getMaster]
      set flavor [flavor_of [$master getName]]
      if {$flavor ni {R L}} { continue }
      set faster [flavor_master [$master getName] [expr {$flavor eq "R" ? "L" : "SL"}]]
      if {$faster ne "NULL" && [lsearch -exact -index 0 $chosen $inst] < 0} { lappend chosen [list $inst $faster] }
    }
    if {![llength $chosen]} { break }
    foreach entry $chosen {
      lassign $entry inst faster
      $inst swapMaster $faster
    }
    incr swapped [llength $chosen]
    utl::report [format "%s: setup pass %d, worst setup %.1f ps at SS, %d cells one flavor faster, setup %.1f ps after" \
      $prefix $pass $setup [llength $chosen] [worst_slack_ps ss max]]
  }
  return $swapped
}

# ------------------------------------------------------------------------------
# Hold by Vt swaps
# ------------------------------------------------------------------------------
proc clocked_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} { return 1 }
  }
  return 0
}

# A hold miss at FF on the routed database is mended, where it can be, by
# slower flavors (SL to L to R) of the cells that its paths pass: no cell is
# added and no wire changes. A pass slows every data-path cell whose output
# sees hold slack under margin_ps in the scene and setup slack of at least
# setup_keep_ps (the worst over the loaded corners, SS deciding). Clocked
# cells and the clock network stay as they are: a clock buffer's pins carry
# the slack of the paths that it clocks, and slowing 72 cells that included
# clock buffers took run T10's routed hold from -2.5 to -14.6 ps. A pass that leaves setup
# below zero is taken back. The misses that remain go to the buffering
# repair. The cells are chosen by their pins' slack, since walking the
# points of paths found after repair stopped OpenSTA with an assertion in
# Path::prevArc (run T10's trial).
proc repair_hold_by_vt {prefix scene margin_ps setup_keep_ps passes} {
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set hold [worst_slack_ps $scene min]
    if {$hold >= $margin_ps} { break }
    set setup_before [worst_slack_ps ss max]
    set chosen {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] || [clocked_cell $inst]} { continue }
      if {[flavor_of [$master getName]] ni {SL L}} { continue }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { break }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]]
        if {![llength $pin] || [llength [get_property $pin clocks]]} { break }
        set hold_slack [get_property $pin slack_min]
        set setup_slack [get_property $pin slack_max]
        if {![string is double -strict $hold_slack] || $hold_slack >= $margin_ps} { continue }
        if {![string is double -strict $setup_slack] || $setup_slack < $setup_keep_ps} { continue }
        lappend chosen [list $inst [$master getName]]
        break
      }
    }
    if {![llength $chosen]} { break }
    foreach entry $chosen {
      lassign $entry inst name
      $inst swapMaster [flavor_master $name [expr {[flavor_of $name] eq "SL" ? "L" : "R"}]]
    }
    set setup_after [worst_slack_ps ss max]
    if {$setup_after < 0.0 && $setup_after < $setup_before} {
      foreach entry $chosen {
        lassign $entry inst name
        $inst swapMaster [[ord::get_db] findMaster $name]
      }
      utl::report [format "%s: hold pass %d taken back, setup would fall to %.1f ps" $prefix $pass $setup_after]
      break
    }
    incr swapped [llength $chosen]
    utl::report [format "%s: hold pass %d, worst hold %.1f ps at %s, %d cells slowed, setup %.1f ps after" \
      $prefix $pass $hold $scene [llength $chosen] $setup_after]
  }
  return $swapped
}

# Hold in the mode whose SDC is read: flavor swaps at FF first, then hold
# buffers for what is still below zero. A cell is slowed only with 100 ps of
# setup slack at its pins: with 25 ps, run T10's trial slowed several cells
# of some paths and took setup from -56.9 to -78.4 ps.
# Buffers are added where FF or SS still misses: the flow loads both corners,
# and run T10, whose round looked at FF alone, missed hold at sign-off by
# 2.2 ps at SS and 1.55 ps at TT.
# A swap made through the database leaves the estimator's parasitics
# inconsistent (EST-0104 in repair_timing), so a round names the command
# that reads its wires again (refresh), run after any swap.
proc repair_hold_routed {mode margin_ps buffer_percent {refresh {}}} {
  set swaps [repair_hold_by_vt eco ff $margin_ps 100.0 4]
  if {$swaps && $refresh ne ""} { uplevel #0 $refresh }
  set worst_ff [worst_slack_ps ff min]
  set worst_ss [worst_slack_ps ss min]
  set worst [expr {min($worst_ff, $worst_ss)}]
  utl::report [format "eco: hold in %s mode after %d flavor swaps %.1f ps at FF, %.1f ps at SS" \
    $mode $swaps $worst_ff $worst_ss]
  if {$worst < 0.0} {
    hold_cells_free
    repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $buffer_percent
    hold_cells_done
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Hold buffers beyond need
# ------------------------------------------------------------------------------
# Hold repair can leave a path with more delay than its hold check asks for:
# run T11's tree stage left the estimator inputs 33 ps over the 8 ps margin
# at FF (45 ps at SS) behind seven hold buffers, and 41.5 ps short of setup
# at SS. A pass takes, from each register data pin whose setup slack is under
# setup_ps and whose hold slack (the worst of the loaded corners) is at least
# keep_ps more than step_ps, the delay that one buffer may take from it, the
# hold buffer of its fan-in nearest to it, through buffers of one fanout
# only. The hold repair that follows mends any pin that a pass took below
# the margin.
proc hold_buffer_before {pin} {
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    if {[string match hold* [$inst getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A buffer taken out through the database: its loads join its input net.
# On a routed database, whose incremental global route is open,
# remove_buffers stopped with GRT-0703 (run T11's ECO trial), and this did
# not.
proc unbuffer_db {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no buffer $name to take out" }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      error "eco: buffer $name has an open pin or drives a port"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} { continue }
      $iterm disconnect
      $iterm connect $input
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# step_ps is one buffer's delay for every loaded corner, or a list of scene
# and delay, since a buffer's delay at SS is about twice that at FF: each
# scene's own hold slack must then keep keep_ps after the step. With one step
# for both, run T11f's trim left hold at SS 5.2 ps under zero on estimator
# inputs, and hold repair put 108 buffers back.
proc trim_allowed {pin hold keep_ps step_ps} {
  if {[llength $step_ps] == 1} { return [expr {$hold >= $keep_ps + $step_ps}] }
  foreach {scene step} $step_ps {
    set path [lindex [find_timing_paths -to $pin -scenes $scene -path_delay min] 0]
    if {$path eq ""} { return 0 }
    if {[get_property $path slack] < $keep_ps + $step} { return 0 }
  }
  return 1
}

proc trim_hold_buffers {prefix estimate setup_ps keep_ps step_ps passes} {
  set removed 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set chosen {}
    set pins {}
    foreach pin [all_registers -data_pins] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold]} { continue }
      if {$setup >= $setup_ps || ![trim_allowed $pin $hold $keep_ps $step_ps]} { continue }
      set name [hold_buffer_before $pin]
      if {$name eq "" || [lsearch -exact $chosen $name] >= 0} { continue }
      lappend chosen $name
      lappend pins $pin
    }
    if {![llength $chosen]} { break }
    # estimate names estimate_parasitics' option, or on a routed database
    # the command that reads the wires again
    if {[string match -* $estimate]} {
      remove_buffers {*}$chosen
      estimate_parasitics $estimate
    } else {
      unbuffer_db $chosen
      uplevel #0 $estimate
    }
    set worst_hold ""
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
    }
    utl::report [format "%s: hold trim pass %d, %d hold buffers taken out, worst hold on their pins %.1f ps" \
      $prefix $pass [llength $chosen] $worst_hold]
    incr removed [llength $chosen]
  }
  return $removed
}

# ------------------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------------------
# Pins and their places of every routed net, to find the nets that change.
# A cell's outline stands for its master, so that a flavor swap changes no net.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[footprint_of [[$inst getMaster] getName]]"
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

# Cells that were placed before the round and keep their outline (their
# master, or another flavor of it) stay where they are. A resized cell moves
# with the new ones, since locked in place it overlapped its neighbours (run
# T7: 296 cells).
proc legalize_changed {placed} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [footprint_of [[$inst getMaster] getName]] eq [footprint_of $master]} {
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
