# ==============================================================================
# cts_top_tree.tcl : the top's upper clock tree, one branch a lane
# ==============================================================================
# Sourced by cts.tcl with the lanes' clock pins off the net ($macro_pins).
#
# The lanes stand in one column, each with its clk pin at the middle of its
# north edge, and the top's registers lie in the strips west and east of the
# column and in the band north of it. The tree has three parts:
#   trunk   from the clk port along the band and down the east strip to the
#           root at the column's middle, then a binary tree down the east
#           strip to one node in the channel north of each lane, straight
#           over its clk pin. Every edge of one level has the same length and
#           shape, so the eight nodes come out together.
#   lanes   each node drives its lane's clk pin.
#   ribs    each node also drives a rib to the registers of its row in the
#           west strip and one in the east strip (the band counts with row
#           0). A rib starts with a chain of delay buffers, so that its
#           registers come out as late as the lane's own registers, which
#           sit the lane's insertion delay behind its clk pin. The tree
#           builder then builds a tree below the end of each rib.
#   ports   the registers at the pins of each stream get a rib of their own
#           from the node nearest them, so that they come out together at
#           the mean arrival that the port budgets count from.
# Repeaters stand on every edge, the trunk's and the ribs' at their own
# spacing.

source $::env(FLOW_DIR)/netlist_lib.tcl
set tree_buffer   [$db findMaster $cts_tree_buffer]
set chain_buffer  [$db findMaster $cts_tree_chain_buffer]
# A stream's rib may take its chain from another cell (cts_tree_port_chain_buffers)
proc rib_chain_buffer {key} {
  global chain_buffer db cts_tree_port_chain_buffers
  set side [lindex $key 1]
  if {[info exists cts_tree_port_chain_buffers] && [dict exists $cts_tree_port_chain_buffers $side]} {
    set master [$db findMaster [dict get $cts_tree_port_chain_buffers $side]]
    if {$master eq "NULL"} { error "top tree: no cell [dict get $cts_tree_port_chain_buffers $side]" }
    return $master
  }
  return $chain_buffer
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
set lanes {}
foreach iterm $macro_pins { lappend lanes [$iterm getInst] }
set lanes [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $lanes]
set lane_count [llength $lanes]
if {$lane_count < 2} { error "top tree: $lane_count lanes" }

set core [$block getCoreArea]
set port [$block findBTerm $cts_branch_clock]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set column_west [[lindex $lanes 0] getBBox]
set column_xmin [$column_west xMin]
set column_xmax [$column_west xMax]
set hub_x [expr {($column_xmax + [$core xMax]) / 2}]

# The lanes' clock pins, in the order of the lanes
set lane_pins {}
foreach lane $lanes {
  foreach iterm $macro_pins {
    if {[$iterm getInst] eq $lane} { lappend lane_pins $iterm }
  }
}
# A node stands in the channel north of its lane, over the lane's clk pin
set node_points {}
foreach lane $lanes iterm $lane_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set index [lsearch $lanes $lane]
  set upper [expr {$index == 0 ? [$core yMax] : [[[lindex $lanes [expr {$index - 1}]] getBBox] yMin]}]
  lappend node_points [list $x [expr {([[$lane getBBox] yMax] + $upper) / 2}]]
}

# ------------------------------------------------------------------------------
# Buffers and edges
# ------------------------------------------------------------------------------
set tree_index 0
proc tree_buffer {master x y input_net} {
  global tree_index block
  set name "clk_tree$tree_index"
  incr tree_index
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# An edge from a point to a point through a corner, with repeaters at equal
# steps of at most spacing_um along it. The returned net drives the far end.
proc path_edge {net from corner to spacing_um} {
  global tree_buffer
  set legs [list [concat $from $corner] [concat $corner $to]]
  set length 0
  foreach leg $legs {
    lassign $leg ax ay bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  set steps [expr {int(ceil(double($length) / [dbu $spacing_um]))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    foreach leg $legs {
      lassign $leg ax ay bx by
      set leg_length [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$along <= $leg_length} {
        set fraction [expr {$leg_length ? double($along) / $leg_length : 0.0}]
        set x [expr {int($ax + ($bx - $ax) * $fraction)}]
        set y [expr {int($ay + ($by - $ay) * $fraction)}]
        break
      }
      set along [expr {$along - $leg_length}]
    }
    set net [tree_buffer $tree_buffer $x $y $net]
  }
  return $net
}

# Trunk edges run along the east strip and then along a channel or the band:
# the corner stands in the strip at the height of the end that is off it
proc tree_edge {net from to} {
  global hub_x cts_tree_trunk_repeater_um
  if {[lindex $from 0] == $hub_x} {
    set corner [list $hub_x [lindex $to 1]]
  } else {
    set corner [list $hub_x [lindex $from 1]]
  }
  return [path_edge $net $from $corner $to $cts_tree_trunk_repeater_um]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The sinks come off the port's net first
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
utl::report "top tree: [llength $sinks] register clock pins, [llength $lane_pins] lanes"

# Binary levels over the nodes, each point at the middle of its children
proc tree_level {net from children} {
  global hub_x tree_buffer
  if {[llength $children] == 1} {
    set to [lindex $children 0]
    set end [tree_edge $net $from $to]
    return [list [list [tree_buffer $tree_buffer {*}$to $end]]]
  }
  set half [expr {[llength $children] / 2}]
  set nodes {}
  foreach part [list [lrange $children 0 $half-1] [lrange $children $half end]] {
    if {[llength $part] == 1} {
      lappend nodes {*}[tree_level $net $from $part]
      continue
    }
    set y [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
    set to [list $hub_x $y]
    set end [tree_edge $net $from $to]
    set point_net [tree_buffer $tree_buffer {*}$to $end]
    lappend nodes {*}[tree_level $point_net $to $part]
  }
  return $nodes
}

set root_y [expr {([lindex $node_points 0 1] + [lindex $node_points end 1]) / 2}]
set root_point [list $hub_x $root_y]
# The entry buffer stands inside the core next to the port: in the band under
# a north port, in the east strip beside an east port
if {$port_y >= [$core yMax]} {
  set port_point [list $port_x [lindex $node_points 0 1]]
} else {
  set port_point [list $hub_x $port_y]
}
set entry_net [tree_buffer $tree_buffer {*}$port_point $port_net]
set root_net [tree_buffer $tree_buffer {*}$root_point [tree_edge $entry_net $port_point $root_point]]
set node_nets {}
foreach entry [tree_level $root_net $root_point $node_points] { lappend node_nets [lindex $entry 0] }
if {[llength $node_nets] != $lane_count} { error "top tree: [llength $node_nets] nodes for $lane_count lanes" }
utl::report "top tree: $tree_index trunk buffers, port at [um $port_x] [um $port_y]"

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
foreach iterm $lane_pins net $node_nets { $iterm connect $net }

# ------------------------------------------------------------------------------
# Ribs
# ------------------------------------------------------------------------------
# A register belongs to the row of the lane beside it or of the channel south
# of it, the band to row 0, and to the west or east rib by the side of the
# lanes' clk pins.
proc sink_row {y} {
  global lanes
  set row 0
  foreach lane $lanes {
    if {$y >= [[$lane getBBox] yMin]} { return $row }
    incr row
  }
  return [expr {[llength $lanes] - 1}]
}
set stream_of [dict create]
foreach {stream patterns} $cts_tree_port_streams {
  foreach inst [port_cone_registers $patterns $cts_tree_port_levels] {
    dict set stream_of [$inst getName] $stream
  }
}
# A stream may take more registers by name, up to the stage where it meets
# the rest of the top
dict for {stream prefixes} $cts_tree_port_units {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    set member 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { set member 1 }
    }
    foreach prefix $cts_tree_port_unit_exceptions {
      if {[string first $prefix $name] == 0} { set member 0 }
    }
    if {$member} { dict set stream_of [$inst getName] $stream }
  }
}
set rib_sinks [dict create]
set stream_sinks [dict create]
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [[$iterm getInst] getName]
  if {[dict exists $stream_of $name]} {
    dict lappend stream_sinks [dict get $stream_of $name] [list $iterm $x $y]
    continue
  }
  set side [expr {$x < [lindex $node_points 0 0] ? "west" : "east"}]
  dict lappend rib_sinks "[sink_row $y] $side" [list $iterm $x $y]
}

# A stream's rib starts at the node nearest its registers' middle
dict for {stream members} $stream_sinks {
  set sum_y 0
  foreach member $members { incr sum_y [lindex $member 2] }
  set middle [expr {$sum_y / [llength $members]}]
  set row 0
  for {set index 1} {$index < $lane_count} {incr index} {
    if {abs([lindex $node_points $index 1] - $middle) < abs([lindex $node_points $row 1] - $middle)} { set row $index }
  }
  dict set rib_sinks "$row $stream" $members
}

# A rib: chain at the node, an edge to the middle of its registers, and a tap
# buffer there that the tree builder builds below
# A rib starts at its row's node, or at the root where the settings ask for
# an early stream
proc rib_source {key} {
  global node_nets node_points root_net root_point cts_tree_port_from_root
  lassign $key row side
  if {$side in $cts_tree_port_from_root} { return [list $root_net {*}$root_point] }
  return [list [lindex $node_nets $row] {*}[lindex $node_points $row]]
}

proc build_rib {key length} {
  global node_points rib_sinks chain_buffer tree_buffer tree_index block hub_x cts_tree_repeater_um
  lassign $key row side
  lassign [rib_source $key] net x y
  set chain {}
  for {set stage 0} {$stage < $length} {incr stage} {
    set net [tree_buffer [rib_chain_buffer $key] $x $y $net]
    lappend chain [[$net getFirstOutput] getInst]
  }
  set sum_x 0
  set sum_y 0
  set members [dict get $rib_sinks $key]
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set to [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  # The first buffer after the chain, where the chain's end connects
  set head "clk_tree$tree_index"
  # From the root, the rib runs down the east strip to its row's channel
  # and along the channel, and from there as any rib
  set from [list $x $y]
  set channel_y [lindex $node_points $row 1]
  if {$y != $channel_y} {
    set end [path_edge $net $from [list $hub_x $channel_y] [list [lindex $to 0] $channel_y] $cts_tree_repeater_um]
    set from [list [lindex $to 0] $channel_y]
    set net [tree_buffer $tree_buffer {*}$from $end]
  }
  set end [rib_edge $net $from $to]
  set tap [tree_buffer $tree_buffer {*}$to $end]
  foreach member $members { [lindex $member 0] connect $tap }
  return [list $chain $tap [$block findInst $head]]
}

# A rib runs along its channel first and then along its strip
proc rib_edge {net from to} {
  global cts_tree_repeater_um
  return [path_edge $net $from [list [lindex $to 0] [lindex $from 1]] $to $cts_tree_repeater_um]
}

set ribs [dict create]
foreach key [lsort [dict keys $rib_sinks]] {
  dict set ribs $key [build_rib $key $cts_tree_chain_stages]
  utl::report "top tree: rib $key, [llength [dict get $rib_sinks $key]] registers"
}
utl::report "top tree: $tree_index buffers in the trunk, lanes and ribs"
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Trees below the ribs and the other clocks
# ------------------------------------------------------------------------------
set tap_nets {}
dict for {key rib} $ribs { lappend tap_nets [[lindex $rib 1] getName] }
foreach clock $cts_other_clocks { lappend tap_nets [[[$block findBTerm $clock] getNet] getName] }
# A rib's registers lie along a strip of 130 um or more, and the builder's
# branches there ran long enough (up to 17 sinks on one net) to need the
# clock slew repair after the rib leads were set. Buffers along its branches
# keep the leads that the rounds below measure.
clock_tree_synthesis -clk_nets $tap_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load \
  -distance_between_buffers $cts_tree_branch_um
set cts_macros_done 1

# ------------------------------------------------------------------------------
# Rib chains sized by the lead at FF
# ------------------------------------------------------------------------------
# Each rib's registers should come out the lane's insertion delay at FF
# (cts_macro_lead_ps) after the lane's clk pin on the same node. A chain
# grows or shrinks by the measured delay of one of its stages.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Register names hold brackets and escapes, so their timing pins are found
# through the registers' clock pins rather than by name
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
proc timing_pin {iterm} {
  global register_pins
  if {[dict exists $register_pins $iterm]} { return [dict get $register_pins $iterm] }
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc early {iterm} { return [get_property [timing_pin $iterm] arrival_min_rise] }
proc late {iterm} { return [get_property [timing_pin $iterm] arrival_max_rise] }
proc rib_mean {key which} {
  global rib_sinks
  set sum 0.0
  set count 0
  foreach member [dict get $rib_sinks $key] {
    set value [$which [lindex $member 0]]
    if {$value eq ""} { continue }
    set sum [expr {$sum + $value}]
    incr count
  }
  if {!$count} { error "top tree: rib $key has no clock arrivals" }
  return [expr {$sum / $count}]
}

proc chain_grow {key stages} {
  global ribs chain_buffer
  lassign [dict get $ribs $key] chain tap head
  lassign [rib_source $key] node x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set first [expr {[llength $chain] ? [lindex $chain 0] : $head}]
    set net [tree_buffer [rib_chain_buffer $key] $x $y $node]
    [$first findITerm A] connect $net
    set chain [linsert $chain 0 [[$net getFirstOutput] getInst]]
  }
  dict set ribs $key [list $chain $tap $head]
}

proc chain_shrink {key stages} {
  global ribs block
  lassign [dict get $ribs $key] chain tap head
  set node [lindex [rib_source $key] 0]
  for {set stage 0} {$stage < $stages && [llength $chain] > 0} {incr stage} {
    set first [lindex $chain 0]
    set output [[$first findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $node }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    set chain [lrange $chain 1 end]
  }
  dict set ribs $key [list $chain $tap $head]
}

# The chains are sized once the tree stage's slew repair (cts.tcl) has added
# its repeaters, since a pair of them takes about 35 ps at FF and 66 ps at SS.
proc tune_ribs {} {
  global ribs lane_pins cts_tree_rounds cts_tree_chain_stage_ps cts_macro_lead_ps \
    cts_tree_port_lead_offset_ps cts_macro_lead_tolerance_ps
  for {set round 1} {$round <= $cts_tree_rounds} {incr round} {
    estimate_parasitics -placement
    set worst 0.0
    set changes {}
    dict for {key rib} $ribs {
      lassign $rib chain tap head
      lassign $key row side
      set lane_early [early [lindex $lane_pins $row]]
      set lead [expr {[rib_mean $key early] - $lane_early}]
      # An empty chain counts its next stage at the delay of a loaded one
      set stage $cts_tree_chain_stage_ps
      if {[llength $chain]} {
        set chain_in [early [[lindex $chain 0] findITerm A]]
        set chain_out [early [[lindex $chain end] findITerm Y]]
        set stage [expr {max(1.0, ($chain_out - $chain_in) / [llength $chain])}]
      }
      set target $cts_macro_lead_ps
      if {[dict exists $cts_tree_port_lead_offset_ps $side]} {
        set target [expr {$target + [dict get $cts_tree_port_lead_offset_ps $side]}]
      }
      set error [expr {$lead - $target}]
      set worst [expr {max($worst, abs($error))}]
      utl::report [format "top tree: round %d rib %s lead %.1f ps at FF, %d stages of %.1f ps" \
        $round $key $lead [llength $chain] $stage]
      if {abs($error) > $cts_macro_lead_tolerance_ps} {
        lappend changes $key [expr {-int(round($error / $stage))}]
      }
    }
    if {![llength $changes]} { break }
    foreach {key stages} $changes {
      if {$stages > 0} { chain_grow $key $stages } elseif {$stages < 0} { chain_shrink $key [expr {-$stages}] }
    }
    detailed_placement
  }
  utl::report [format "top tree: worst rib lead error %.1f ps at FF after %d rounds" $worst [expr {min($round, $cts_tree_rounds)}]]

  # The eight nodes and the lanes' pins
  estimate_parasitics -placement
  set early_values {}
  set late_values {}
  foreach iterm $lane_pins {
    lappend early_values [early $iterm]
    lappend late_values [late $iterm]
  }
  utl::report [format "top tree: lane pins %.1f to %.1f ps early (FF), %.1f to %.1f ps late (SS)" \
    [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values] \
    [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values]]
}
