# Every supply pin must sit on a net of its own kind. check_power_grid follows the net's shapes
# only, so a cell that global_connect never saw would pass it.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are not on a supply net, such as [lrange $unconnected 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS
