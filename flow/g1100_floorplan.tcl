source [file join [file dirname [info script]] floorplan.tcl]

# PINS OF RELEASE 1.0
# The chip keeps its routing to the block, so every signal pin takes the layer and box that it has in
# the release 1.0 final layout (flow/g1100_pins.tsv). The pin placer above follows the cells and
# would move them, and place_pin rounds the west pins' boxes.
set handle [open $::env(PIN_FILE)]
set lines [split [read $handle] \n]
close $handle
if {![regexp {units of (\d+) per micron} [lindex $lines 1] -> units] || $units != $dbu} {
  error "$::env(PIN_FILE) is not in the database's units of $dbu per micron"
}
set tech [[ord::get_db] getTech]
set placed 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "unknown port or layer in $::env(PIN_FILE): $line"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr placed
}
set ports [llength [lsearch -all -not [lmap bterm [$block getBTerms] {$bterm getSigType}] {[PG]*}]]
if {$placed != $ports} {
  error "$placed pins in $::env(PIN_FILE) for $ports signal ports"
}
puts "PINS $placed placed from [file tail $::env(PIN_FILE)]"

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
