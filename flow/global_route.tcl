source [file join [file dirname [info script]] corners.tcl]
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)

# LAYER ADJUSTMENTS
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# REPAIR
# The port budgets are taken again on the routed estimates. As after the tree, repair runs with
# scan_en free for the hold of the shift paths.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_worst_slack -max > $reports/before_repair.txt
report_worst_slack -min >> $reports/before_repair.txt
report_tns >> $reports/before_repair.txt

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
if {[sta::worst_slack -min] < 0} {
  error "hold repair ends at [format %.1f [sta::worst_slack -min]] ps within HOLD_BUFFER_PERCENT = $::env(HOLD_BUFFER_PERCENT)"
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
check_placement -verbose
global_connect

# ANTENNAS
estimate_parasitics -global_routing
set antennas [check_antennas -report_file $reports/antennas.txt]
if {$antennas > 0} {
  repair_antennas
  detailed_placement
  check_placement -verbose
  global_connect
}

# REPORTS
write_guides $reports/route.guide
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]

# The congestion report lists every full gcell edge; only those used beyond capacity overflow.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set handle [open $reports/congestion.rpt]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $handle]] {
    if {$usage > $capacity} {
      incr overflow
    }
  }
  close $handle
}
set summary [open $reports/summary.txt a]
puts $summary [format "overflow       %d" $overflow]
close $summary

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

if {$overflow > 0} {
  error "global route ends with $overflow overflowing gcells, see $reports/congestion.rpt"
}
