# ==============================================================================
# check_floorplan.tcl : placed lane against floorplan and scan targets
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan.tcl
set failures 0

proc fail {what text} {
  puts "check $what: FAIL $text"
  incr ::failures
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ------------------------------------------------------------------------------
# Routing layers against the limits
# ------------------------------------------------------------------------------
set handle [open $::env(CHECK_LIMITS)]
set limits [read $handle]
close $handle
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  fail layers "no \[routing\] layers in $::env(CHECK_LIMITS)"
} else {
  set signal_top [lindex [split $place_signal_layers -] end]
  set clock_top [lindex [split $place_clock_layers -] end]
  if {$signal_top ne $top_layer} { fail layers "signals end on $signal_top, the limit is $top_layer" }
  if {$clock_top ne $top_layer} { fail layers "clocks end on $clock_top, the limit is $top_layer" }
  puts "check layers: signals and clocks to $signal_top, limit $top_layer"
}

if {$::env(CHECK_ODB) eq ""} {
  puts "check: no layout, settings only"
  if {$failures} { puts "check: $failures failures"; exit 1 }
  exit 0
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
lassign $target_aspect low high
if {$aspect < $low || $aspect > $high} { fail outline [format "core %.1f x %.1f um is %.2f:1" $core_width $core_height $aspect] }
puts [format "check outline: core %.1f x %.1f um, %.2f:1" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0 && $macro_area == 0.0} { fail utilization "the layout holds no cells" }
set util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $target_util_pct low high
if {$util < $low || $util > $high} { fail utilization [format "%.1f%%, outside %.0f to %.0f%%" $util $low $high] }
puts [format "check utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" $util $cell_area $macro_area]

# ------------------------------------------------------------------------------
# Macros: data-flow order, orientation, south edge, pairs and pin sides
# ------------------------------------------------------------------------------
proc find_macro {block suffix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$suffix/u_macro" "/[string map {\\ {}} [$inst getName]]"]} {
      lappend found $inst
    }
  }
  return $found
}

# Side of the macro that holds its signal pins, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [$pin getBBox]
    if {[$shape xMin] - [$box xMin] < [$box xMax] - [$shape xMax]} { incr west } else { incr east }
  }
  return [expr {$west && !$east ? "west" : $east && !$west ? "east" : "mixed"}]
}

set halo [ord::microns_to_dbu $floor_macro_halo]
set previous_x -1
set planned {}
foreach pair $floor_macro_pairs {
  set pair_insts {}
  foreach {suffix orient} $pair {
    set found [find_macro $block $suffix]
    if {[llength $found] != 1} {
      fail macros "[llength $found] macros match $suffix/u_macro"
      continue
    }
    set inst [lindex $found 0]
    lappend pair_insts $inst
    lappend planned $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { fail macros "$suffix is [$inst getOrient], planned $orient" }
    if {[$box yMin] != [$core yMin]} { fail macros "$suffix is not flush with the south core edge" }
    if {[$box xMin] <= $previous_x} { fail macros "$suffix breaks the west-to-east order" }
    set previous_x [$box xMin]
    set side [expr {$orient eq "R0" ? "west" : "east"}]
    if {[pin_side $inst] ne $side} { fail macros "$suffix has its pins on the [pin_side $inst] side, planned $side" }
  }
  if {[llength $pair_insts] == 2} {
    lassign $pair_insts first second
    if {[[$first getBBox] xMax] != [[$second getBBox] xMin]} {
      fail macros "[$first getName] and [$second getName] are not back to back"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $planned} { fail macros "[$inst getName] has no planned place" }
}

# Each pin edge needs free core in front of it: no other macro within the staging width
foreach inst $planned {
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu [expr {min($floor_staging_width, $floor_array_width) / 2}]]
  if {[pin_side $inst] eq "west"} {
    set front [list [expr {[$box xMin] - $reach}] [$box xMin]]
  } else {
    set front [list [$box xMax] [expr {[$box xMax] + $reach}]]
  }
  foreach other $planned {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [lindex $front 1] && [$other_box xMax] > [lindex $front 0]} {
      fail macros "[$inst getName] faces [$other getName] across its pins"
    }
  }
}
puts "check macros: [llength $planned] macros checked against the plan"

# ------------------------------------------------------------------------------
# Keep-outs and rows
# ------------------------------------------------------------------------------
set short_rows 0
set halo_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $floor_row_min_width} { incr short_rows }
  foreach inst $planned {
    set keepout [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo &&
        [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
      incr halo_rows
    }
  }
}
if {$short_rows} { fail rows "$short_rows rows shorter than $floor_row_min_width um" }
if {$halo_rows} { fail keepout "$halo_rows rows inside a macro halo" }
set halo_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $planned {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo &&
        [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
      incr halo_cells
    }
  }
}
if {$halo_cells} { fail keepout "$halo_cells cells inside a macro halo" }
puts "check keepout: $halo_rows rows and $halo_cells cells in halos, $short_rows short rows"

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------
proc port_base {name} { return [regsub {\[\d+\]$} $name ""] }
set planned_edge {}
foreach {edge names layer} [list west $pins_west $pins_layer_side east $pins_east $pins_layer_side north $pins_north $pins_layer_north] {
  foreach name $names { dict set planned_edge $name [list $edge $layer] }
}
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base [port_base $name]
  if {![dict exists $planned_edge $base]} {
    fail pins "$name has no planned edge"
    incr wrong
    continue
  }
  lassign [dict get $planned_edge $base] edge layer
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail pins "$name is not placed"; incr wrong; continue }
  foreach shape [[lindex $pins 0] getBoxes] {
    set actual [expr {[$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east" :
                      [$shape yMax] == [$die yMax] ? "north" : [$shape yMin] == [$die yMin] ? "south" : "inside"}]
    set actual_layer [[$shape getTechLayer] getName]
    if {$actual ne $edge || $actual_layer ne $layer} {
      incr wrong
      if {$wrong <= 10} { fail pins "$name is on the $actual edge on $actual_layer, planned $edge on $layer" }
    }
  }
}
if {$wrong > 10} { fail pins "$wrong pins in all off their planned edge" }
puts "check pins: [llength [$block getBTerms]] ports, $wrong off their planned edge"

# Supply pins on the planned layer
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      incr supply_pins
      if {[[$shape getTechLayer] getName] ne $pdn_pin_layer} { fail supply_pins "[$bterm getName] has a pin on [[$shape getTechLayer] getName]" }
    }
  }
}
if {!$supply_pins} { fail supply_pins "no supply pins" }
puts "check supply_pins: $supply_pins shapes on $pdn_pin_layer"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# From a net, the scan inputs that it reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
      }
    }
  }
  return $found
}
proc scan_ports {net} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    # The scan enable gates each chain's output
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_out_gate* [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_ports [$out getNet]] }
      }
    }
  }
  return $found
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail scan "no $scan_in_port\[$chain\]"; continue }
  set net [$port getNet]
  set length 0
  set ended ""
  while {1} {
    set outs [lsearch -all -inline [scan_ports $net] "$scan_out_port\\\[*"]
    if {[llength $outs]} { set ended [lindex $outs 0]; break }
    set next [scan_loads $net]
    if {[llength $next] != 1} { break }
    set inst [lindex $next 0]
    if {[dict exists $chained $inst]} { fail scan "chain $chain loops at [$inst getName]"; break }
    dict set chained $inst $chain
    if {[scan_excluded $inst]} { fail scan "synchronizer flop [$inst getName] is in chain $chain" }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$ended ne "$scan_out_port\[$chain\]"} { fail scan "chain $chain from $scan_in_port\[$chain\] ends at '$ended' after $length flops" }
  lappend lengths $length
  puts "check scan: chain $chain has $length flops"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} { incr unchained }
}
if {$unchained} { fail scan "$unchained scan flops in no chain" }
if {[llength $lengths] == $scan_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} { fail scan "chain lengths differ by $spread flops" }
}
puts "check scan: [llength $lengths] chains, $unchained scan flops unchained"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: clean"
