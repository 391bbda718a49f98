# ==============================================================================
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
foreach lef [kit_lef $place_flavors $design_macros] { read_lef $lef }
read_timing_views $place_flavors $design_macros
read_verilog $out/1_synth.v
link_design $design_top

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $floor_site] ne "NULL"} { set site [$lib findSite $floor_site] }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Core size from the cell area, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor] && ![scan_excluded $inst]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1 + $floor_growth) + $macro_area) / $floor_utilization}]
set rows [expr {int(ceil(sqrt($core_area / $floor_aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]

# A frozen outline overrides the sizing
if {[info exists floor_rows]} {
  utl::report [format "floorplan: sized %.3f x %.3f um, frozen outline %d rows, %d sites" \
    [expr {$sites * $site_width}] $core_height $floor_rows $floor_sites]
  set rows $floor_rows
  set sites $floor_sites
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%d rows, %d sites)" \
  $cell_area $macro_area $core_width $core_height $rows $sites]

set core_lx $floor_margin
set core_ly $floor_margin
set core_ux [expr {$floor_margin + $core_width}]
set core_uy [expr {$floor_margin + $core_height}]
set die_ux [expr {$core_ux + $floor_margin}]
set die_uy [expr {$core_uy + $floor_margin}]
initialize_floorplan -site $floor_site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $floor_tracks

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc find_macro {block master_name suffix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$suffix/u_macro" "/[string map {\\ {}} [$inst getName]]"]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] instances of $master_name match $suffix/u_macro" }
  return [lindex $found 0]
}

set macro_master [lindex $design_macros 0]
set column_x [expr {$core_lx + $floor_staging_width}]
foreach pair $floor_macro_pairs {
  set x $column_x
  foreach {suffix orient} $pair {
    set inst [find_macro $block $macro_master $suffix]
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$x + $width}]
  }
  set column_x [expr {$x + $floor_array_width}]
}
set output_width [expr {$core_ux - ($column_x - $floor_array_width)}]
if {$output_width < $floor_row_min_width} {
  error "floorplan: the output stage east of the macros is only $output_width um wide"
}

# ------------------------------------------------------------------------------
# Taps and rows beside the macros
# ------------------------------------------------------------------------------
tapcell -distance $floor_tap_distance \
  -tapcell_master $floor_tap_cell -endcap_master $floor_tap_cell \
  -halo_width_x $floor_macro_halo -halo_width_y $floor_macro_halo \
  -row_min_width $floor_row_min_width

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

# Spread ports over an edge on the routing tracks of their layer, centered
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

# West and east pins run from north to south
set west [lreverse [ports_in_order $block $pins_west]]
set east [lreverse [ports_in_order $block $pins_east]]
place_edge $block $west west $pins_layer_side $pins_length $core_ly $core_uy
place_edge $block $east east $pins_layer_side $pins_length $core_ly $core_uy
set middle [expr {$die_ux / 2}]
place_edge $block [ports_in_order $block $pins_north] north $pins_layer_north $pins_length [expr {$middle - 1}] [expr {$middle + 1}]

set placed [llength [concat $west $east $pins_north]]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have a planned edge"
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan_swap $scan_enable_port

write_db $out/2_floorplan.odb
