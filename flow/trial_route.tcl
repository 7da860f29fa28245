source [file join [file dirname [info script]] load.tcl]
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
write_guides $::env(REPORTS_DIR)/route.guide

# MACRO PINS
# Every signal pin of the SRAMs must have a route guide that reaches it.
set block [ord::get_db_block]
set unrouted {}
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    incr pins
    if {[llength [$net getGuides]] == 0} {
      lappend unrouted "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
puts "MACRO PINS $pins signal pins, [llength $unrouted] without a route guide"
if {[llength $unrouted] > 0} {
  error "macro pins without a route: [lrange $unrouted 0 9]"
}

# PIN ACCESS
# The router's own access points, for the SRAM pins on the M4 edge above all. It fails on a pin
# without one.
pin_access

# SUPPLY
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -global_routing
report_wns
report_tns
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
