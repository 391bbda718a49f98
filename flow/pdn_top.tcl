# ==============================================================================
# pdn_top.tcl : supply nets and power grid of the top level
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap offsets clear of the clock entry
# ------------------------------------------------------------------------------
# Every lane has its clk pin at the same x. Vertical straps are offset so
# that this x lies in the middle of the gap between two strap pairs.
set lane_master [[ord::get_db] findMaster $floor_lane_master]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} { set clock_pin [[$inst findITerm clk] getBBox] }
}
set clock_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]

proc clear_offset {width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  if {$pitch / 2 - $pair / 2 < $::pdn_clock_clearance} { error "pdn: straps at $pitch um leave no room for the clock" }
  set offset [expr {fmod($::clock_x - $::core_lx + $pitch / 2 - $pair / 2, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}
set m5_offset [clear_offset $pdn_m5_width $pdn_m5_spacing $pdn_m5_pitch]
set m7_offset [clear_offset $pdn_m7_width $pdn_m7_spacing $pdn_m7_pitch]

# ------------------------------------------------------------------------------
# Standard cell and top grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_pitch -offset $m7_offset
# pdngen trims M8 to the outer M9 straps, which would leave the outer M7
# straps of the strips on M6 alone, so M8 runs to the die edge
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
  -pitch $pdn_m8_pitch -offset [expr {$pdn_m8_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
  -pitch $pdn_m9_pitch -offset [expr {$pdn_m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# The top's M7 straps cross the lanes' M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $floor_lane_master \
  -halo [list $pdn_lane_halo_x $pdn_lane_halo_y $pdn_lane_halo_x $pdn_lane_halo_y]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

# The lane's abstract leaves its south margin free, and channel straps would
# reach into it. The whole outline is blocked up to the lane's top layer while
# the grid is built, and opened again for the router.
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set box [$inst getBBox]
  foreach layer $pdn_lane_layers {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

write_db $out/3_pdn.odb
