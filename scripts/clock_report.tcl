source [file join [file dirname [info script]] timing_setup.tcl]
set_propagated_clock [all_clocks]

proc spread_line {name corner kind latencies setup_skew hold_skew} {
  if {[llength $latencies] == 0} {
    error "no $kind on clock $name"
  }
  set sorted [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  format "%-6s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f %10s %10s" $name $corner $kind [llength $latencies] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $setup_skew $hold_skew
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "design      $::env(TIMING_DB)"
puts $report "clocks      $clocks_state"
puts $report "parasitics  $parasitics"
puts $report "latency     late arrival of the rising edge at each clock pin, in ps, derates included"
puts $report "skew        the timer's largest skew between sinks joined by a path (clock-gate pins included), with uncertainty and CRPR"
puts $report ""
puts $report [format "%-6s %-6s %-9s %6s %9s %9s %9s %9s %10s %10s" clock corner sinks count min mean max spread setup_skew hold_skew]

# LATENCY PER CLOCK AND CORNER
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach {scene corner} {slow SS fast FF} {
    set registers {}
    set macros {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {![regexp "\\($name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "unparsed arrival at [get_full_name $pin]: $text"
      }
      if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        lappend macros [expr {$late - $rise}]
      } else {
        lappend registers [expr {$late - $rise}]
      }
    }

    set skews {}
    foreach check {setup hold} {
      with_output_to_variable text {report_clock_skew -$check -scenes $scene -clocks $clock -digits 1}
      if {![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
        error "unparsed $check skew of $name at $scene: $text"
      }
      lappend skews $skew
    }

    puts $report [spread_line $name $corner registers $registers {*}$skews]
    if {[llength $macros] > 0} {
      puts $report [spread_line $name $corner macros $macros - -]
    }
  }
}
close $report
puts "clock report written to $::env(CLOCK_REPORT)"
