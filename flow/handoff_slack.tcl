# Worst setup and hold slack at one corner, in ps: over the whole block, from the inputs and to the outputs.
proc worst_slack {corner delay args} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set slacks {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {[string is double -strict $slack]} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] == 0} {
    error "no timed $delay path at $corner $args"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

proc worst_slacks {corner} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  return [list \
    setup [worst_slack $corner max] \
    hold [worst_slack $corner min] \
    setup_from_inputs [worst_slack $corner max -from $inputs] \
    hold_from_inputs [worst_slack $corner min -from $inputs] \
    setup_to_outputs [worst_slack $corner max -to $outputs] \
    hold_to_outputs [worst_slack $corner min -to $outputs]]
}

# Port by port at one corner: the arrival at every input as the timer sees it, and at every output the worst
# setup and hold slack and the required time without the reconvergence credit, which does not depend on
# the path.
proc port_figures {corner} {
  set figures {}
  foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
    with_output_to_variable arrival {report_arrival -scene $corner -digits 3 [get_ports $port]}
    lappend figures arrival $port [join [split [string trim $arrival] \n] " | "]
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -to [all_outputs] -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} continue
      set port [get_full_name [get_property $end endpoint]]
      set required [expr {([$end data_required_time] - [$end check_crpr]) * 1e12}]
      lappend figures $check $port [format %.3f $slack] required_$check $port [format %.3f $required]
    }
  }
  return $figures
}
