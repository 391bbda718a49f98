# ==============================================================================
# floorplan_top.tcl : lane column, strips, pins, taps and scan flops
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# The lanes link to their LEF alone. Timing through a lane needs its Liberty
# views, which the lane flow does not write yet.
foreach lef [kit_lef $place_flavors $design_macros] { read_lef $lef }
read_lef $::env(LANE_LEF)
read_timing_views $place_flavors $design_macros
read_verilog $out/1_synth.v
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
proc lcm {a b} { return [expr {$a / [gcd $a $b] * $b}] }
proc ceil_to {value grid} { return [expr {int(ceil($value / $grid - 1e-9)) * $grid}] }

# ------------------------------------------------------------------------------
# Lanes, ordered by their number
# ------------------------------------------------------------------------------
set lane_master [$db findMaster $floor_lane_master]
if {$lane_master eq "NULL"} { error "floorplan: no master $floor_lane_master in $::env(LANE_LEF)" }
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    if {![regexp {(\d+)$} [$inst getName] -> number]} { error "floorplan: lane [$inst getName] has no number" }
    lappend lanes [list $number $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set lane_count [llength $lanes]
if {$lane_count < 2} { error "floorplan: $lane_count instances of $floor_lane_master" }
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# ------------------------------------------------------------------------------
# Grids
# ------------------------------------------------------------------------------
foreach lib [$db getLibs] {
  if {[$lib findSite $floor_site] ne "NULL"} { set site [$lib findSite $floor_site] }
}
set row_dbu [$site getHeight]
set site_dbu [$site getWidth]
set row_height [um $row_dbu]
set site_width [um $site_dbu]

# A lane keeps its pins on the top's tracks only where its origin is on the
# tracks of its pin layers as well as on the row and site grid
set grid_y_dbu [lcm $row_dbu [[$tech findLayer $pins_layer_side] getPitch]]
set grid_x_dbu [lcm $site_dbu [[$tech findLayer $pins_layer_north] getPitch]]
set grid_y [um $grid_y_dbu]
set grid_x [um $grid_x_dbu]
set margin_dbu [ord::microns_to_dbu $floor_margin]
if {$margin_dbu % $grid_y_dbu || $margin_dbu % $grid_x_dbu} {
  error "floorplan: a margin of $floor_margin um is off the $grid_x x $grid_y um lane grid"
}
set lane_pitch [expr {floor(($lane_height + $floor_channel_max) / $grid_y + 1e-9) * $grid_y}]
set channel [expr {$lane_pitch - $lane_height}]
if {$channel < 2 * $floor_lane_halo_y + $row_height} { error "floorplan: channels of $channel um leave no rows" }
set column_height [expr {$lane_count * $lane_height + ($lane_count - 1) * $channel}]

# ------------------------------------------------------------------------------
# Cell area by region
# ------------------------------------------------------------------------------
# Flops name their unit, so each region's share of the cell area is its share
# of the flops. Each flop counts at the size of its scan twin, and a flop of
# no listed unit counts in the west strip.
proc unit_region {name} {
  set name [string map {\\ {}} $name]
  foreach {region units} $::floor_column_units {
    foreach unit $units {
      if {[string first $unit $name] == 0} { return ${region}_column }
    }
  }
  foreach region {west east band} {
    foreach unit [set ::floor_${region}_units] {
      if {[string first $unit $name] == 0} { return $region }
    }
  }
  return west
}

set cell_area 0.0
set flops {west 0 east 0 band 0 west_column 0 east_column 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    if {![scan_excluded $inst]} { set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] }
    dict incr flops [unit_region [$inst getName]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set flop_count [tcl::mathop::+ {*}[dict values $flops]]
dict for {region count} $flops {
  dict set area $region [expr {$cell_area * (1 + $floor_growth) * $count / $flop_count}]
}

# ------------------------------------------------------------------------------
# Wire floor of the strips
# ------------------------------------------------------------------------------
# Nets that reach the lane pins of one edge in either half of the column, all
# of which run along that half in the strip. A pin that meets a register of
# the lane stages, which stand beside their lane, counts that register's net
# on its other side instead.
proc stage_nets {net direction} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {$direction eq "input" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set sequential [$master isSequential]
      if {!$sequential && ![regexp {^(BUF|INV)} [$master getName]]} { return [list [$net getName]] }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || [$other isClocked]} continue
        if {[$other isInputSignal] != ($direction eq "input")} continue
        if {$sequential} { lappend found [$other_net getName] } else { lappend pending $other_net }
      }
    }
  }
  return [expr {[llength $found] ? $found : [list [$net getName]]}]
}

proc edge_nets {lanes edge} {
  set nets {}
  foreach inst $lanes {
    set master_width [[$inst getMaster] getWidth]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach mpin [[$pin getMTerm] getMPins] {
        set box [lindex [$mpin getGeometry] 0]
        set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $master_width ? "east" : "inner"}]
        if {$side ne $edge} continue
        set direction [expr {[$pin isInputSignal] ? "input" : "output"}]
        foreach name [stage_nets $net $direction] { dict set nets $name 1 }
      }
    }
  }
  return [dict size $nets]
}

set half [expr {$lane_count / 2}]
foreach edge {west east} {
  set count [expr {max([edge_nets [lrange $lanes 0 $half-1] $edge], [edge_nets [lrange $lanes $half end] $edge])}]
  dict set wire_nets $edge $count
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# A strip's units gather near their stream pins rather than along the whole
# column, so its cells stand beside its wires over floor_cluster_height. The
# lane stages stand beside their lanes along the whole column.
set row_floor [expr {$floor_row_min_width + $floor_lane_halo_x}]
foreach edge {west east} {
  set cells [expr {[dict get $area $edge] / ($floor_utilization * $floor_cluster_height)
                   + [dict get $area ${edge}_column] / ($floor_utilization * $column_height)}]
  set wires [expr {[dict get $wire_nets $edge] / $floor_tracks_per_um}]
  set width [ceil_to [expr {max($cells + $wires, $row_floor)}] [expr {$edge eq "west" ? $grid_x : $site_width}]]
  dict set strip $edge $width
  utl::report [format "floorplan: %s strip %.3f um (cells %.1f um at %.0f%% over %.0f um, %d nets %.1f um, rows %.1f um)" \
    $edge $width $cells [expr {100 * $floor_utilization}] $floor_cluster_height [dict get $wire_nets $edge] $wires $row_floor]
}
set core_width [expr {[dict get $strip west] + $lane_width + [dict get $strip east]}]
set band_cells [expr {[dict get $area band] / ($floor_utilization * $core_width)}]
set band [ceil_to [expr {max($band_cells, $channel)}] $row_height]
set core_height [expr {$column_height + $band}]
utl::report [format "floorplan: cells %.0f um2 with scan flops, lanes %d x %.3f x %.3f um, channels %.3f um, band %.3f um (cells %.1f um)" \
  $cell_area $lane_count $lane_width $lane_height $channel $band $band_cells]

set core_lx $floor_margin
set core_ly $floor_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $floor_margin}]
set die_uy [expr {$core_uy + $floor_margin}]
initialize_floorplan -site $floor_site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $floor_tracks
utl::report [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]

# ------------------------------------------------------------------------------
# Lane column
# ------------------------------------------------------------------------------
set lane_x [expr {$core_lx + [dict get $strip west]}]
set index 0
foreach inst $lanes {
  set lane_y [expr {$core_ly + ($lane_count - 1 - $index) * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Every lane signal pin on a track of its layer
proc on_track {block pin} {
  set box [$pin getBBox]
  set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set lines [$grid getGridX]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  return [expr {($center - $origin) % $pitch == 0}]
}
set off_track 0
foreach inst $lanes {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      if {![on_track $block $pin]} { incr off_track }
    }
  }
}
if {$off_track} { error "floorplan: $off_track lane pins are off the top's tracks" }

# ------------------------------------------------------------------------------
# Taps, rows and channels
# ------------------------------------------------------------------------------
tapcell -distance $floor_tap_distance \
  -tapcell_master $floor_tap_cell -endcap_master $floor_tap_cell \
  -halo_width_x $floor_lane_halo_x -halo_width_y $floor_lane_halo_y \
  -row_min_width $floor_row_min_width

foreach upper [lrange $lanes 0 end-1] lower [lrange $lanes 1 end] {
  set blockage [odb::dbBlockage_create $block \
    [[$upper getBBox] xMin] [[$lower getBBox] yMax] [[$upper getBBox] xMax] [[$upper getBBox] yMin]]
  if {$floor_channel_soft} { $blockage setSoft }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc ports_in_order {block names} {
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} { error "floorplan: no port named $name" }
    foreach bit [lsort -integer -index 0 $bits] { lappend ordered [lindex $bit 1] }
  }
  return $ordered
}

# Spread ports over a stretch of an edge on the routing tracks of their layer, centered
proc place_edge {block ports edge layer_name length low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set lines [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  set count [llength $ports]
  set step [expr {max(1, ($high - $low) / ($count + 1) / $pitch) * $pitch}]
  set first [expr {($low + $high - ($count - 1) * $step) / 2}]
  set first [expr {$origin + (($first - $origin) / $pitch) * $pitch}]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set die [$block getDieArea]
  set index 0
  foreach port $ports {
    set along [ord::dbu_to_microns [expr {$first + $index * $step}]]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $along]; set size [list $length $width] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $along]; set size [list $length $width] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -placed_status
    incr index
  }
}

# Streams at the middle of the side edges, from north to south
set middle [expr {$die_uy / 2}]
set low [expr {$middle - $pins_stream_span / 2}]
set high [expr {$middle + $pins_stream_span / 2}]
set west [lreverse [ports_in_order $block $pins_west]]
set east [lreverse [ports_in_order $block $pins_east]]
place_edge $block $west west $pins_layer_side $pins_length $low $high
if {$pins_clock_edge eq "east"} {
  # clk at the middle of the east edge, the detector pins either side of it
  set half [expr {[llength $east] / 2}]
  place_edge $block [lrange $east 0 $half-1] east $pins_layer_side $pins_length $low [expr {$middle - $pins_clock_gap}]
  place_edge $block [lrange $east $half end] east $pins_layer_side $pins_length [expr {$middle + $pins_clock_gap}] $high
  set grid [$block findTrackGrid [$tech findLayer $pins_layer_side]]
  set lines [$grid getGridY]
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  set clock_y [um [expr {$origin + (([ord::microns_to_dbu $middle] - $origin) / $pitch) * $pitch}]]
  set width [um [[$tech findLayer $pins_layer_side] getWidth]]
  place_pin -pin_name clk -layer $pins_layer_side -location [list [expr {$die_ux - $pins_length / 2}] $clock_y] \
    -pin_size [list $pins_length $width] -placed_status
} else {
  place_edge $block $east east $pins_layer_side $pins_length $low $high
}

# clk stands straight over the lanes' clk pins, the other north pins beside it
set clock_pin [[lindex $lanes 0] findITerm clk]
set clock_x [um [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
set north_west [ports_in_order $block $pins_north_west]
set north_east [ports_in_order $block $pins_north_east]
place_edge $block $north_west north $pins_layer_north $pins_length $lane_x [expr {$clock_x - $pins_clock_gap}]
place_edge $block $north_east north $pins_layer_north $pins_length [expr {$clock_x + $pins_clock_gap}] [expr {$lane_x + $lane_width}]
if {$pins_clock_edge eq "north"} {
  # Over the east strip, clk sits straight above the root of the top's tree
  if {$pins_clock_north_over eq "east_strip"} {
    set hub_x [expr {($lane_x + $lane_width + $core_ux) / 2}]
    set grid [$block findTrackGrid [$tech findLayer $pins_layer_north]]
    set lines [$grid getGridX]
    set origin [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $origin}]
    set clock_x [um [expr {$origin + (([ord::microns_to_dbu $hub_x] - $origin) / $pitch) * $pitch}]]
  }
  set width [um [[$tech findLayer $pins_layer_north] getWidth]]
  place_pin -pin_name clk -layer $pins_layer_north -location [list $clock_x [expr {$die_uy - $pins_length / 2}]] \
    -pin_size [list $width $pins_length] -placed_status
}

set placed [llength [concat $west $east $north_west clk $north_east]]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have a planned edge"
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan_swap $scan_enable_port

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set lane_area [expr {$lane_count * $lane_width * $lane_height}]
set free_area [expr {$core_width * $core_height - $lane_area - ($lane_count - 1) * $channel * $lane_width}]
utl::report [format "floorplan: cells %.0f um2 in %.0f um2 of strips and band (%.1f%%), core %.1f%% with the lanes" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}] \
  [expr {100 * ($cell_area + $lane_area) / ($core_width * $core_height)}]]

write_db $out/2_floorplan.odb
