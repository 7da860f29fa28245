# Worst setup slack at the slow corner and hold slack at the fast one of the paths through a net.
proc net_slack {name kind scene} {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    return -
  }
  with_output_to_variable text {report_checks -through $net -path_delay $kind -scene $scene -digits 1}
  if {[regexp {No paths found} $text]} {
    return "no path"
  }
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "unparsed slack through $name: $text"
  }
  return $slack
}

proc report_net_slacks {log title names} {
  puts $log "$title"
  puts $log [format "  %-22s %10s %10s" net "setup SS" "hold FF"]
  foreach name [lsort $names] {
    puts $log [format "  %-22s %10s %10s" $name [net_slack $name max slow] [net_slack $name min fast]]
  }
}
