# ==============================================================================
# libraries.tcl : ASAP7 Liberty and LEF lists by corner and flavor
# ==============================================================================

set kit_dir $::env(PLATFORM_DIR)

# Liberty of the standard cells for one corner (SS, TT, FF) and flavors (R L SL)
proc kit_liberty {corner flavors} {
  set dir $::kit_dir/lib/NLDM
  set files {}
  foreach flavor $flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_seq_liberty {corner flavor} {
  return $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
}

# Macros ship one typical view, used at every corner
proc macro_liberty {names} {
  set files {}
  foreach name $names { lappend files $::kit_dir/lib/NLDM/$name.lib }
  return $files
}

proc kit_lef {flavors macros} {
  set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $flavors { lappend files $::kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
  foreach name $macros { lappend files $::kit_dir/lef/$name.lef }
  return $files
}

# Timing views for OpenROAD: SS for setup, FF for hold
proc read_timing_views {flavors macros} {
  # The kit's Liberty has timing groups on some output pins, and its FF views
  # split a few arcs that the SS views keep whole. The macros' one view is read
  # for both corners. All three warnings are harmless.
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach lib [concat [kit_liberty $kit_corner $flavors] [macro_liberty $macros] [block_liberty $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Views of the hardened blocks that a level places, from their own runs
proc block_liberty {corner} {
  set files {}
  if {[info exists ::design_blocks]} {
    foreach {name dir} $::design_blocks { lappend files $dir/${name}_$corner.lib }
  }
  return $files
}

# Wire RC from the platform, clock wires on M5 where the tree is routed
proc set_flow_rc {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Hold repair's cells: the level's hold cells are freed and, where a level
# bars them (cts_hold_barred), the other buffers are held back until the
# repair ends, when the level's own barred cells (cts_dont_use) are set again
proc hold_cells_free {} {
  unset_dont_use $::cts_hold_cells
  if {[info exists ::cts_hold_barred]} { set_dont_use $::cts_hold_barred }
}
proc hold_cells_done {} {
  if {[info exists ::cts_hold_barred]} {
    unset_dont_use $::cts_hold_barred
    set_dont_use $::cts_dont_use
  }
  set_dont_use $::cts_hold_cells
}
