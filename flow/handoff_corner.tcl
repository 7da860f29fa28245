# LIBRARIES AND LAYOUT OF ONE CORNER
# Only the corner's own Liberty is read, because with both corners loaded a fast model takes the slow
# clock-to-output and hides hold at the top.
set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty -corner $corner $lib
}
set_thread_count $::env(NUM_CORES)
read_db $::env(FINAL_DB)
read_spef -corner $corner $::env(FINAL_SPEF_STEM)_$corner.spef
