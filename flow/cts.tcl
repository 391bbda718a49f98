# ==============================================================================
# cts.tcl : clock tree, macro clock branch and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/netlist_lib.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/clock_lib.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/5_place.odb
read_timing_views $cts_flavors $design_macros
read_sdc $::env(SDC_FILE)
set_flow_rc
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
set_dont_use $cts_dont_use

set db [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------
# The macros' clock pins come off the net first, so that the tree builder
# balances the registers alone. They get their own branch below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $cts_branch_macros} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq $cts_macro_clock_pin} {
        lappend macro_pins $iterm
        $iterm disconnect
      }
    }
  }
}
utl::report "cts: [llength $macro_pins] macro clock pins taken off the tree"

# A level may design its own upper tree (cts_tree_script). That script builds
# the tree and hangs the macros' clock pins on it, and sets cts_macros_done.
if {[info exists cts_tree_script]} {
  source $::env(FLOW_DIR)/$cts_tree_script
} else {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -balance_levels -dont_use_dummy_load
}
repair_clock_nets

# ------------------------------------------------------------------------------
# Clock slew repair
# ------------------------------------------------------------------------------
# The tree builder leaves nets whose slew is over the limit: in the lane's
# first tree one BUFx8 leaf drove two clock gates 190 um apart (138 ps at SS),
# a clock gate drove its registers alone, and upper nets reached leaf buffers
# up to 80 um away. Each round times the tree at SS and mends every net whose
# slowest sink is over cts_slew_target_ps:
#   sinks further than cts_slew_step_um from the driver get, in groups, a
#     chain of repeaters at most that far apart, the last at the group;
#   a driver with no far sink takes the next larger clock gate or buffer.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net in $found} { continue }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && !([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} { continue }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

proc timing_slew {pin} {
  set value [get_property $pin slew_max]
  if {$value eq ""} { return 0.0 }
  return $value
}

set clock_repair_index 0
proc clock_repeater {master net x y} {
  global clock_repair_index
  set block [ord::get_db_block]
  set name "clk_repeater$clock_repair_index"
  incr clock_repair_index
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

proc next_master {name sizes} {
  set index [lsearch $sizes $name]
  if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
  return [lindex $sizes [expr {$index + 1}]]
}

proc repair_clock_slew {port target_ps step_um rounds repeater gate_sizes buffer_sizes} {
  set db [ord::get_db]
  set step [ord::microns_to_dbu $step_um]
  set master [$db findMaster $repeater]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set over 0
    set gates 0
    set chains 0
    set sized 0
    foreach net [clock_tree_nets $port] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} { set worst [expr {max($worst, [timing_slew $pin])}] }
      }
      if {$worst <= $target_ps} { continue }
      incr over
      set inst [$driver getInst]
      set name [[$inst getMaster] getName]
      lassign [iterm_center $driver] driver_x driver_y
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [iterm_center $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $step} { lappend far [list $distance $x $y $iterm] }
      }
      if {![llength $far]} {
        if {[string match ICG* $name]} {
          set larger [next_master $name $gate_sizes]
          if {$larger ne ""} { incr gates }
        } else {
          set larger [next_master $name $buffer_sizes]
          if {$larger ne ""} { incr sized }
        }
        if {$larger ne ""} { $inst swapMaster [$db findMaster $larger] }
        continue
      }
      set far [lsort -integer -decreasing -index 0 $far]
      while {[llength $far]} {
        lassign [lindex $far 0] - seed_x seed_y
        set group {}
        set rest {}
        foreach entry $far {
          lassign $entry - x y
          if {abs($x - $seed_x) + abs($y - $seed_y) <= $step / 2} { lappend group $entry } else { lappend rest $entry }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach entry $group {
          incr sum_x [lindex $entry 1]
          incr sum_y [lindex $entry 2]
        }
        set group_x [expr {$sum_x / [llength $group]}]
        set group_y [expr {$sum_y / [llength $group]}]
        # Repeaters along the straight line from the driver, the last at the group
        set length [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
        set count [expr {max(1, int(ceil(double($length) / $step)))}]
        set chain_net $net
        for {set index 1} {$index <= $count} {incr index} {
          set x [expr {$driver_x + ($group_x - $driver_x) * $index / $count}]
          set y [expr {$driver_y + ($group_y - $driver_y) * $index / $count}]
          set chain_net [clock_repeater $master $chain_net $x $y]
        }
        foreach entry $group {
          set iterm [lindex $entry 3]
          $iterm disconnect
          $iterm connect $chain_net
        }
        incr chains
      }
    }
    utl::report "cts: slew round $round, $over nets over $target_ps ps at SS: $gates gates and $sized buffers sized up, $chains repeater chains"
    if {!$over || !($gates + $sized + $chains)} { break }
    global_connect
    detailed_placement
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
repair_clock_slew $cts_branch_clock $cts_slew_target_ps $cts_slew_step_um $cts_slew_rounds \
  $cts_slew_repeater $cts_slew_gate_sizes $cts_slew_buffer_sizes
# A designed upper tree sizes its branches on the repaired tree
if {[llength [info procs tune_ribs]]} { tune_ribs }

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock branch
# ------------------------------------------------------------------------------
# The macros are clocked ahead of the registers by a lead sized at FF, so that
# the macros' 50 ps input hold is met with few delay cells. The branch is a
# trunk buffer between the macros and a leaf buffer at each macro's clock pin,
# since each pin loads 25 fF. It taps the tree net whose early arrival comes
# nearest the registers' mean early arrival less the lead and the branch's own
# delay, and moves to another net while the measured lead is off.
proc mean_arrival {pins property} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq ""} { continue }
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} { error "cts: no clock arrivals to average" }
  return [expr {$sum / $count}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [ord::get_db_block] $output]
  $net setSigType CLOCK
  if {$input ne ""} { [$inst findITerm A] connect $input }
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tap_net {candidates target x y weight {property arrival_min_rise}} {
  set best ""
  set best_score 1e9
  foreach name $candidates {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] $property]
    if {$arrival eq ""} { continue }
    lassign [$inst getLocation] net_x net_y
    set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    set score [expr {abs($arrival - $target) + $weight * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $net
    }
  }
  if {$best eq ""} { error "cts: no tree net to tap for the macro branch" }
  return $best
}

# Nets of one clock's tree from its port through buffers, so that no branch
# taps a net behind a clock gate
proc tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

if {[llength $macro_pins] && ![info exists cts_macros_done]} {
  set register_clocks [all_registers -clock [get_clocks $cts_branch_clock] -edge_triggered -clock_pins]
  set register_early [mean_arrival $register_clocks arrival_min_rise]
  set register_late [mean_arrival $register_clocks arrival_max_rise]
  set candidates [tree_nets $cts_branch_clock]

  # One group shares a trunk buffer, or each pin is a group of its own
  if {$cts_macro_trunk_buffer ne ""} {
    set groups [list $macro_pins]
  } else {
    set groups {}
    foreach iterm $macro_pins { lappend groups [list $iterm] }
  }

  set index 0
  set branches {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [pin_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]
    if {$cts_macro_trunk_buffer ne ""} {
      set trunk [add_buffer $cts_macro_trunk_buffer clk_macro_trunk$index $group_x $group_y "" clk_macro_trunk$index]
      set input [$trunk findITerm A]
      set source [$block findNet clk_macro_trunk$index]
    } else {
      set input ""
      set source ""
    }
    set clocks {}
    foreach iterm $group {
      lassign [pin_center $iterm] x y
      set leaf [add_buffer $cts_macro_leaf_buffer clk_macro_leaf$index $x $y $source clk_macro$index]
      if {$input eq ""} { set input [$leaf findITerm A] }
      # Every trunk edge gets a repeater halfway, so that the far leaves meet
      # the slew limit after extraction and all leaves keep one stage count
      if {$source ne "" && [info exists cts_macro_leaf_repeater]} {
        add_buffer $cts_macro_leaf_repeater clk_macro_repeater$index \
          [expr {($group_x + $x) / 2}] [expr {($group_y + $y) / 2}] $source clk_macro_feed$index
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [$block findNet clk_macro_feed$index]
      }
      $iterm connect [$block findNet clk_macro$index]
      lappend clocks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr index
    }
    lappend branches [list $input $clocks $group_x $group_y]
  }
  global_connect
  detailed_placement

  # Long branch wires get repeaters before the branch is timed
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement

  set macro_clocks {}
  foreach branch $branches {
    lassign $branch input clocks x y
    set target [expr {$register_early - $cts_macro_lead_ps - $cts_macro_branch_ps}]
    set best_error 1e9
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
      set tap [tap_net $candidates $target $x $y $cts_macro_distance_ps_per_um]
      $input connect $tap
      # The branch's own wires meet the slew target before the lead is read
      repair_clock_slew $cts_branch_clock $cts_slew_target_ps $cts_slew_step_um $cts_slew_rounds \
        $cts_slew_repeater $cts_slew_gate_sizes $cts_slew_buffer_sizes
      estimate_parasitics -placement
      set lead [expr {$register_early - [mean_arrival $clocks arrival_min_rise]}]
      utl::report [format "cts: branch of %s on %s, lead %.1f ps at FF" \
        [get_full_name [lindex $clocks 0]] [$tap getName] $lead]
      if {abs($lead - $cts_macro_lead_ps) < $best_error} {
        set best_error [expr {abs($lead - $cts_macro_lead_ps)}]
        set best_tap $tap
      }
      if {$best_error <= $cts_macro_lead_tolerance_ps} { break }
      set target [expr {$target + $lead - $cts_macro_lead_ps}]
    }
    $input connect $best_tap
    lappend macro_clocks {*}$clocks
  }
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement

  set macro_early [mean_arrival $macro_clocks arrival_min_rise]
  set macro_late [mean_arrival $macro_clocks arrival_max_rise]
  utl::report [format "cts: registers' mean arrival %.1f ps early, %.1f ps late; macros %.1f ps early, %.1f ps late" \
    $register_early $register_late $macro_early $macro_late]
  utl::report [format "cts: macro lead %.1f ps early (FF), %.1f ps late (SS)" \
    [expr {$register_early - $macro_early}] [expr {$register_late - $macro_late}]]
}

# ------------------------------------------------------------------------------
# Late clock gates and repeater chains
# ------------------------------------------------------------------------------
# The tree builder balances a clock gate's subtree from the gate's own input,
# but the slew repair then feeds far gates and far leaf groups through chains
# of repeaters. In run R3 the gates of the lane's output and staging registers
# sat behind two and three such repeaters, and their port registers came out
# up to 106 ps behind the port registers' mean at SS after routing, against
# the limit of 52.5 ps. A gate or a chain's head whose port registers' mean
# lies more than the tolerance (cts_gate_tolerance_ps) off the mean of all
# port registers at SS takes a new tap: a gate leaves the repeaters that fed
# it alone, a chain keeps its repeaters, and the tap is the tree net nearest
# the arrival that puts those port registers on the mean, with the distance
# weighed as for the macros. The slew repair runs on each new tap, and the
# tap moves again while the measured offset is off, four times at most.
# Gates come first, since their registers are most of the mean.
proc late_arrival_of {pins} {
  set values {}
  foreach iterm $pins {
    set value [late_arrival $iterm]
    if {$value ne ""} { lappend values $value }
  }
  return $values
}

# The repeaters that feed only this pin, from the pin up
proc pin_feed {pin} {
  set feed {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {![chain_repeater $inst] || [llength [net_sinks $net]] != 1} { break }
    lappend feed $inst
    set net [[$inst findITerm A] getNet]
  }
  return $feed
}

proc drop_feed {pin} {
  set feed [pin_feed $pin]
  $pin disconnect
  foreach inst $feed {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Names of the clock nets from a net forward, through buffers and gates
proc nets_from {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend found [$net getName]
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {![clock_passes $inst]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

proc retap_feed {prefix inst pin output drops tolerance_ps port_clocks port_names candidates weight} {
  global cts_branch_clock cts_slew_target_ps cts_slew_step_um cts_slew_rounds \
    cts_slew_repeater cts_slew_gate_sizes cts_slew_buffer_sizes
  set block [ord::get_db_block]
  set group {}
  foreach name [registers_behind $output] {
    if {[dict exists $port_names $name]} { lappend group [clock_pin [$block findInst $name]] }
  }
  if {![llength $group]} { return 0 }
  set offset [expr {[mean_of [late_arrival_of $group]] - [mean_of [late_arrival_of $port_clocks]]}]
  if {abs($offset) <= $tolerance_ps} { return 0 }
  set start $offset
  set own [nets_from $output]
  foreach feed [pin_feed $pin] { lappend own [[[$feed findITerm Y] getNet] getName] }
  set taps {}
  foreach name $candidates {
    if {$name ni $own && ![string match clk_macro* $name]} { lappend taps $name }
  }
  set target [expr {[late_arrival $pin] - $offset}]
  if {$drops} { drop_feed $pin } else { $pin disconnect }
  lassign [iterm_center $pin] x y
  set best_error 1e9
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set tap [tap_net $taps $target $x $y $weight arrival_max_rise]
    $pin connect $tap
    repair_clock_slew $cts_branch_clock $cts_slew_target_ps $cts_slew_step_um $cts_slew_rounds \
      $cts_slew_repeater $cts_slew_gate_sizes $cts_slew_buffer_sizes
    estimate_parasitics -placement
    set offset [expr {[mean_of [late_arrival_of $group]] - [mean_of [late_arrival_of $port_clocks]]}]
    utl::report [format "%s: %s with %d port registers on %s, %.1f ps off the mean at SS" \
      $prefix [$inst getName] [llength $group] [$tap getName] $offset]
    if {abs($offset) < $best_error} {
      set best_error [expr {abs($offset)}]
      set best_tap $tap
    }
    if {$best_error <= $tolerance_ps} { break }
    set target [expr {$target - $offset}]
    # The slew repair may have hung the pin on repeaters of its own: they go
    # before the next tap
    drop_feed $pin
  }
  if {[$pin getNet] eq "NULL"} {
    $pin connect $best_tap
    repair_clock_slew $cts_branch_clock $cts_slew_target_ps $cts_slew_step_um $cts_slew_rounds \
      $cts_slew_repeater $cts_slew_gate_sizes $cts_slew_buffer_sizes
  }
  utl::report [format "%s: %s moved from %.1f ps to %.1f ps off the mean at SS" \
    $prefix [$inst getName] $start $best_error]
  return 1
}

proc retap_late_feeds {prefix tolerance_ps skipped weight} {
  global cts_branch_clock
  set block [ord::get_db_block]
  lassign [port_clock_pins $skipped] port_clocks port_names
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} { continue }
    set pin [clock_pin $gate]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
    set candidates [tree_nets $cts_branch_clock]
    if {[[$pin getNet] getName] ni $candidates} { continue }
    incr moved [retap_feed $prefix $gate $pin [[$gate findITerm GCLK] getNet] 1 \
      $tolerance_ps $port_clocks $port_names $candidates $weight]
  }
  foreach head [chain_heads] {
    set pin [$head findITerm A]
    set candidates [tree_nets $cts_branch_clock]
    if {[[$pin getNet] getName] ni $candidates} { continue }
    incr moved [retap_feed $prefix $head $pin [[$head findITerm Y] getNet] 0 \
      $tolerance_ps $port_clocks $port_names $candidates $weight]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  return $moved
}

if {[info exists cts_gate_tolerance_ps]} {
  estimate_parasitics -placement
  set moved [retap_late_feeds cts $cts_gate_tolerance_ps $cts_chain_skipped_ports $cts_macro_distance_ps_per_um]
  utl::report "cts: $moved clock gates and chains moved to new taps"
}

# ------------------------------------------------------------------------------
# Late repeater chains
# ------------------------------------------------------------------------------
# Shortened here (clock_lib.tcl), where a level asks for it, so that hold is
# repaired on the shortened chains before routing. Shortened on the routed
# lane in run L7, they brought 146 hold misses and a second full route.
if {[info exists cts_chain_late_ps]} {
  estimate_parasitics -placement
  set shortened [shorten_late_chains cts $cts_chain_late_ps $cts_chain_skipped_ports $cts_slew_step_um]
  utl::report "cts: $shortened late repeater chains shortened"
  # A head moved up the tree drives a longer wire: the slew repair sees the
  # shortened chains again before the arrivals are read
  if {$shortened} {
    global_connect
    detailed_placement
    repair_clock_slew $cts_branch_clock $cts_slew_target_ps $cts_slew_step_um $cts_slew_rounds \
      $cts_slew_repeater $cts_slew_gate_sizes $cts_slew_buffer_sizes
  }
  estimate_parasitics -placement
  port_skew_report cts [lindex [port_clock_pins $cts_chain_skipped_ports] 0] "after the gates and chains"
}

# ------------------------------------------------------------------------------
# Setup repair, functional mode
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

# ------------------------------------------------------------------------------
# Hold repair, functional and shift modes
# ------------------------------------------------------------------------------
# The kit's delay cells are barred with the other narrow cells, but serve hold.
hold_cells_free
set before [llength [get_cells -hierarchical *]]
# Both modes, each with its SDC read again here, so that the port budgets
# count from the register nearest the mean arrival of the finished tree
proc repair_hold_modes {} {
  global cts_hold_margin cts_hold_buffer_percent scan_enable_port scan_in_port
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  # Shift mode replaces the clock, the case on scan_en and the port budgets.
  # A case that only functional mode sets, as on the scan inputs, would stay.
  unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
  set ::SIGNOFF_MODE shift
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  unset_case_analysis [get_ports $scan_enable_port]
  set ::SIGNOFF_MODE func
  read_sdc $::env(SDC_FILE)
}
repair_hold_modes
# Hold buffers beyond need on paths short of setup come out, where a level
# asks for it, once both modes are repaired (eco_lib.tcl), and both modes
# are repaired again for any pin that that took below the margin. Run T11's
# tree, trimmed between the modes, took none out: the functional mode's
# repair had stopped at -63.7 ps and the shift mode's finished the work.
if {[info exists cts_hold_trim_step_ps]} {
  estimate_parasitics -placement
  set trimmed [trim_hold_buffers cts -placement 0.0 $cts_hold_margin $cts_hold_trim_step_ps 4]
  utl::report "cts: $trimmed hold buffers taken out of paths short of setup"
  repair_hold_modes
}
hold_cells_done
utl::report "cts: hold repair added [expr {[llength [get_cells -hierarchical *]] - $before}] cells"

# Hold buffers that drive macro inputs, which the lead is meant to keep few
set macro_hold 0
foreach iterm $macro_pins {
  foreach input [[$iterm getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} { incr macro_hold }
  }
}
utl::report "cts: $macro_hold macro inputs are driven by hold buffers"

detailed_placement
global_connect
check_placement -verbose
write_db $out/6_cts.odb
