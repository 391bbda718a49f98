# ==============================================================================
# rc_fit.tcl : routed wire length by layer of each long signal net
# ==============================================================================
# Writes one line a net of at least 20 um of routed wire: the net's name, its
# pin count and its wire length on each layer in database units. rc_fit.py
# holds the lengths against the extracted SPEF of the same database.
# RC_ODB names the routed database, RC_OUT the list, RC_SIGTYPE the nets'
# type (SIGNAL or CLOCK).

read_db $::env(RC_ODB)
set sigtype $::env(RC_SIGTYPE)
if {$sigtype ni {SIGNAL CLOCK}} { error "rc_fit: RC_SIGTYPE is $sigtype, not SIGNAL or CLOCK" }
set block [ord::get_db_block]
set out [open $::env(RC_OUT).tmp w]
set decoder [odb::dbWireDecoder]
# Opcodes of dbWireDecoder
set op_path {0 1 2}
set op_point {4 5}
set op_block_via 6
set op_tech_via 7
set op_end 12
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne $sigtype} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set lengths [dict create]
  set total 0
  set layer ""
  set previous ""
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $op_end} { break }
    if {$op in $op_path} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in $op_point} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $step
        incr total $step
      }
      set previous $point
    } elseif {$op == $op_block_via} {
      set layer [[[$decoder getBlockVia] getTopLayer] getName]
    } elseif {$op == $op_tech_via} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  if {$total < 20 * [$block getDbUnitsPerMicron]} { continue }
  puts $out "[$net getName] [llength [$net getITerms]] $lengths"
  incr nets
}
close $out
file rename -force $::env(RC_OUT).tmp $::env(RC_OUT)
if {!$nets} { error "rc_fit: no routed $sigtype net of 20 um or more in $::env(RC_ODB)" }
utl::report "rc_fit: $nets $sigtype nets written to $::env(RC_OUT)"
