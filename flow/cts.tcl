# ==============================================================================
# cts.tcl : clock tree, macro clock branch and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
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

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
repair_clock_nets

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

proc tap_net {candidates target x y weight} {
  set best ""
  set best_score 1e9
  foreach name $candidates {
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_min_rise]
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

if {[llength $macro_pins]} {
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
# Setup repair, functional mode
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

# ------------------------------------------------------------------------------
# Hold repair, functional and shift modes
# ------------------------------------------------------------------------------
# The kit's delay cells are barred with the other narrow cells, but serve hold.
unset_dont_use $cts_hold_cells
set before [llength [get_cells -hierarchical *]]
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent

# Shift mode replaces the clock, the case on scan_en and the port budgets
unset_case_analysis [get_ports $scan_enable_port]
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
unset_case_analysis [get_ports $scan_enable_port]
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_dont_use $cts_hold_cells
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
