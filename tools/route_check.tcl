# WIRING
# check_wiring is laypnr's own: opens, dead ends, rings and joints by metal alone.
set ::wiring_faults [check_wiring]
set handle [open $::env(REPORTS_DIR)/wiring.txt w]
puts $handle "wiring_faults  $::wiring_faults"
close $handle
