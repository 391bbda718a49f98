# ==============================================================================
# report.tcl : timing and counts of one ECO round's database
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source [file dirname [info script]]/round_lib.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
set stage [expr {[info exists ::env(ECO_REPORT_STAGE)] ? $::env(ECO_REPORT_STAGE) : "eco_$round"}]

# A session of its own, because the round's session reads functional mode
# after shift mode (round_lib.tcl, timing_report), and read the top's rst_n
# path against its set_max_delay at -4.8 ns where a new session reads
# +987.7 ps
read_db $out/$stage.odb
set block [ord::get_db_block]
read_timing_views $cts_flavors $design_macros
set ::clock_tree_built 1
read_mode func
set_flow_rc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A database that stopped after global route has no wires on its changed
# nets, which are then estimated from placement
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
utl::report "eco: $unrouted nets of [file tail $stage].odb without wires, estimated from placement"
eco_parasitics $out/${stage}_report.spef

# ------------------------------------------------------------------------------
# Timing and counts
# ------------------------------------------------------------------------------
set timing_after [timing_report "after round $round ([file tail $stage].odb)"]
set slvt [slvt_share]
utl::report [format "eco: SLVT %.1f%% of standard cells after round %d" $slvt $round]

set file [open $out/eco_${round}_round.csv]
set header [gets $file]
set line [gets $file]
close $file
if {$line eq ""} { error "eco: no counts in eco_${round}_round.csv" }
set file [open $out/${stage}_summary.csv w]
puts $file "$header,setup_after_ps,tns_after_ps,failing_after,hold_after_ps,hold_shift_after_ps,slvt_pct,unrouted_nets"
puts $file [format "%s,%.1f,%.1f,%d,%.1f,%.1f,%.2f,%d" $line {*}$timing_after $slvt $unrouted]
close $file
file delete $out/${stage}_report.spef
