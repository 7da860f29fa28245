source [file join [file dirname [info script]] handoff_corner.tcl]
read_sdc $::env(MODEL_SDC)

file mkdir [file dirname $::env(LIBERTY_FILE)]
write_timing_model -corner $corner -library_name [file rootname [file tail $::env(LIBERTY_FILE)]] \
  -cell_name $::env(DESIGN_NAME) $::env(LIBERTY_FILE)
