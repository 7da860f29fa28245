# LIBRARIES
# Slow (SS) and fast (FF) corners. The SRAM's typical view serves both, with the SDC's derates.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_thread_count $::env(NUM_CORES)

# DESIGN
foreach name {TIMING_DB SDC_FILE} {
  if {![file exists $::env($name)]} {
    error "missing input $name: $::env($name)"
  }
}
read_db $::env(TIMING_DB)

# PARASITICS
# Extracted SPEF per corner where the stage has it, otherwise estimates from the placement.
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow ne "" || $spef_fast ne ""} {
  foreach file [list $spef_slow $spef_fast] {
    if {![file exists $file]} {
      error "missing SPEF: $file"
    }
  }
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set parasitics "SPEF [file tail $spef_slow] (SS), [file tail $spef_fast] (FF)"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
# The SDC comes after the parasitics, so that the port budgets take their reference register on the
# annotated wires.
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(SDC_FILE)
set clocks_state [expr {$::env(TREE_BUILT) ? "propagated through the built tree" : "no tree built yet"}]
