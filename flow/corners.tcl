# LIBRARIES
# Two corners from here on: slow (SS) for setup and fast (FF) for hold. The SRAM's typical view
# serves both, with the derates of the SDC.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_thread_count $::env(NUM_CORES)
