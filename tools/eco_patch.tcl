# Synthesis of an ECO's patch logic alone, for the layout ECO to instantiate.
# PATCH_FILES, PATCH_TOP and PATCH_NETLIST come from the make include.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_rtl -top $::env(PATCH_TOP) $::env(PATCH_FILES)
read_sdc $::env(PATCH_SDC)
set_thread_count 1
synthesize -effort high -goal speed
report_cell_usage -flat
write_netlist -flat $::env(PATCH_NETLIST)
