# ==============================================================================
# pin_tables.tcl : pin tables of one level for the integration notes
# ==============================================================================

foreach name {PIN_ODB PIN_OUT PIN_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "pin_tables: $name is not set" }
}
set odb_file $::env(PIN_ODB)
set out_file $::env(PIN_OUT)
set level $::env(PIN_LEVEL)
if {$level ni {ldl_lane ldl_top}} { error "pin_tables: PIN_LEVEL is $level, not ldl_lane or ldl_top" }

read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "pin_tables: $odb_file holds [$block getName], not $level" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

# Twice a position in database units, so that box centers stay integers
proc um2 {twice} { return [format %.3f [expr {$twice / (2.0 * $::dbu)}]] }

# ------------------------------------------------------------------------------
# Edge, layer and position of every port
# ------------------------------------------------------------------------------
set edges {north south east west}
foreach edge $edges { dict set pins $edge {} }
set port_count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {[llength $boxes] == 0} { error "pin_tables: port $port has no pin box in $odb_file" }
  if {[llength $boxes] > 1} { error "pin_tables: port $port has [llength $boxes] pin boxes, the tables give one place a port" }
  set box [lindex $boxes 0]
  if {[$box getTechLayer] eq "NULL"} { error "pin_tables: the pin box of port $port has no layer" }
  set layer [[$box getTechLayer] getName]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  set touched {}
  if {$ly <= $die_uy && $uy >= $die_uy} { lappend touched north }
  if {$ly <= $die_ly && $uy >= $die_ly} { lappend touched south }
  if {$lx <= $die_ux && $ux >= $die_ux} { lappend touched east }
  if {$lx <= $die_lx && $ux >= $die_lx} { lappend touched west }
  if {[llength $touched] == 0} {
    error "pin_tables: port $port at ([um2 [expr {2 * $lx}]] [um2 [expr {2 * $ly}]]) ([um2 [expr {2 * $ux}]] [um2 [expr {2 * $uy}]]) um touches no die edge"
  }
  if {[llength $touched] > 1} { error "pin_tables: port $port touches the [join $touched { and }] edges" }
  set edge [lindex $touched 0]
  set along [expr {$edge in {north south} ? $lx + $ux : $ly + $uy}]
  if {![regexp {^(.*)\[(0|[1-9][0-9]*)\]$} $port -> bus bit]} {
    set bus ""
    set bit ""
  }
  dict lappend pins $edge [list $along $port $layer $bus $bit]
  incr port_count
}
if {$port_count == 0} { error "pin_tables: $odb_file has no ports" }

# ------------------------------------------------------------------------------
# Rows: runs of consecutive bus bits on one layer at a constant pitch
# ------------------------------------------------------------------------------
# One row of a run of pins {along port layer bus bit}
proc run_row {run} {
  lassign [lindex $run 0] first_along first_port layer bus first_bit
  if {[llength $run] == 1} { return [list $first_port $layer [um2 $first_along] "\\-"] }
  lassign [lindex $run 1] second_along
  set last_bit [lindex $run end 4]
  return [list "$bus\[$first_bit:$last_bit\]" $layer [um2 $first_along] [um2 [expr {abs($second_along - $first_along)}]]]
}

set listed 0
foreach edge $edges {
  # By name first, so that the order of two pins at one position is fixed
  set sorted [lsort -index 1 [dict get $pins $edge]]
  if {$edge in {north south}} {
    set sorted [lsort -integer -increasing -index 0 $sorted]
  } else {
    set sorted [lsort -integer -decreasing -index 0 $sorted]
  }
  set rows {}
  set run {}
  foreach pin $sorted {
    lassign $pin along port layer bus bit
    set extend 0
    if {[llength $run]} {
      lassign [lindex $run end] last_along - last_layer last_bus last_bit
      set pitch [expr {abs($along - $last_along)}]
      if {$pitch == 0} { puts "pin_tables: warning: ports [lindex $run end 1] and $port lie at one place on the $edge edge" }
      if {$bus ne "" && $bus eq $last_bus && $layer eq $last_layer && $pitch > 0} {
        if {[llength $run] == 1} {
          set extend [expr {abs($bit - $last_bit) == 1}]
        } else {
          set extend [expr {$bit - $last_bit == $run_step && $pitch == $run_pitch}]
        }
      }
    }
    if {$extend} {
      set run_step [expr {$bit - $last_bit}]
      set run_pitch $pitch
      lappend run $pin
    } else {
      if {[llength $run]} { lappend rows [run_row $run] }
      set run [list $pin]
    }
  }
  if {[llength $run]} { lappend rows [run_row $run] }
  dict set tables $edge $rows
  dict set counts $edge [llength $sorted]
  incr listed [llength $sorted]
}
if {$listed != $port_count || $port_count != [llength [$block getBTerms]]} {
  error "pin_tables: $listed of [llength [$block getBTerms]] ports listed"
}

# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------
set rule [string repeat = 76]
set text ".. $rule\n"
append text ".. [file tail $out_file]\n"
append text ".. Pin tables of $level, generated by flow/pin_tables.tcl from the level's\n"
append text ".. floorplan database $odb_file.\n"
append text ".. Do not edit by hand: run flow/pin_tables.tcl again.\n"
append text ".. $rule\n\n"

set parts {}
foreach edge $edges { lappend parts "[dict get $counts $edge] on the $edge edge" }
append text "``$level`` has $port_count pins: [join [lrange $parts 0 1] {, }],\n[join [lrange $parts 2 end-1] {, }] and [lindex $parts end].\n"

set order_words {north "from west to east" south "from west to east" east "from north to south" west "from north to south"}
foreach edge $edges {
  set count [dict get $counts $edge]
  if {$count == 0} continue
  set noun [expr {$count == 1 ? "pin" : "pins"}]
  append text "\nThe $edge edge of ``$level`` has $count $noun, listed [dict get $order_words $edge].\n\n"
  append text ".. list-table::\n"
  append text "   :header-rows: 1\n\n"
  append text "   * - Order\n"
  append text "     - Pins\n"
  append text "     - Layer\n"
  append text "     - First position (um)\n"
  append text "     - Pitch (um)\n"
  set order 0
  foreach row [dict get $tables $edge] {
    lassign $row name layer first pitch
    append text "   * - [incr order]\n"
    append text "     - ``$name``\n"
    append text "     - $layer\n"
    append text "     - $first\n"
    append text "     - $pitch\n"
  }
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "pin_tables: $level, $port_count pins ([join $parts {, }]) to $out_file"
