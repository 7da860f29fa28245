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

# SCAN ENABLE SETTLING
# scan_en is constant in both modes, and no check times its tree. The case analysis is lifted here and the
# pin launches at 0 ps against clk. The late arrival of a rise or fall at an SE pin is then the time from a
# change at the port until that SE pin holds the new value.
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) \
  : [file join [file dirname [info script]] .. constraints shift.sdc]}]
if {![file exists $shift_sdc]} {
  error "missing shift constraints: $shift_sdc"
}
set handle [open $shift_sdc]
set shift_periods {}
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*create_clock\M} $line]} continue
  if {![regexp {\s-name\s+(\S+)} $line -> clock_name] || ![regexp {\s-period\s+([0-9.]+)} $line -> period]} {
    error "unparsed clock in $shift_sdc: [string trim $line]"
  }
  dict set shift_periods $clock_name $period
}
close $handle
if {[dict size $shift_periods] == 0} {
  error "no clock in $shift_sdc"
}
# Chain 15 shifts on pclk and shares the enable, so the shortest shift period binds.
set shift_period [tcl::mathfunc::min {*}[dict values $shift_periods]]
set binding [lsort [lmap {clock_name period} $shift_periods {
  if {$period != $shift_period} continue
  set clock_name
}]]

unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

# Spare flops keep SE tied low until a change takes them into use, so they are counted apart.
set spare_pattern [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : ""}]
set spares 0
set enable_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
    set driver [[[$inst findITerm SE] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "spare flop [$inst getName] has SE not tied low"
    }
    incr spares
    continue
  }
  if {[string match SDFH* $master]} {
    set kind "scan flops"
  } elseif {[string match ICG* $master]} {
    set kind "clock gates"
  } else {
    continue
  }
  if {[$inst findITerm SE] eq "NULL"} {
    error "$master has no SE pin: [$inst getName]"
  }
  dict lappend enable_pins $kind [get_pins "[$inst getName]/SE"]
}

set worst_time -1
set worst_pin ""
set unreached {}
set rows {}
foreach kind {"scan flops" "clock gates"} {
  set pins [expr {[dict exists $enable_pins $kind] ? [dict get $enable_pins $kind] : {}}]
  set reached 0
  set kind_time -1
  set kind_pin ""
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![string match "*(clk ^)*" $text]} {
      lappend unreached [get_full_name $pin]
      continue
    }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "unparsed scan_en arrival at [get_full_name $pin]: $text"
    }
    incr reached
    set late [expr {max($rise, $fall)}]
    if {$late > $kind_time} {
      set kind_time $late
      set kind_pin "[get_full_name $pin] ([expr {$rise >= $fall ? "rise" : "fall"}])"
    }
  }
  lappend rows [list $kind [llength $pins] $reached $kind_time $kind_pin]
  if {$kind_time > $worst_time} {
    set worst_time $kind_time
    set worst_pin $kind_pin
  }
}

puts $report ""
puts $report "scan_en     late arrival at SS of a rise or fall launched at the scan_en pin at 0 ps, in ps, case analysis lifted"
puts $report "shift       [format %.1f $shift_period] ps, the period of [join $binding {, }] in [file tail $shift_sdc]"
puts $report ""
puts $report [format "%-12s %6s %8s %9s  %s" sinks count reached worst pin]
set total 0
set total_reached 0
foreach row $rows {
  lassign $row kind count reached time pin
  incr total $count
  incr total_reached $reached
  set shown [expr {$reached > 0 ? [format %.1f $time] : "-"}]
  puts $report [format "%-12s %6d %8d %9s  %s" $kind $count $reached $shown $pin]
}

if {$total_reached == 0} {
  close $report
  error "scan_en reaches none of the $total SE pins"
}
set margin [expr {$shift_period - $worst_time}]
puts $report [format "%-12s %6d %8d %9.1f  %s" all $total $total_reached $worst_time $worst_pin]
puts $report [format "settling     %.1f ps against a shift period of %.1f ps, margin %.1f ps" $worst_time $shift_period $margin]
if {$spare_pattern ne ""} {
  puts $report "spares       $spares spare flops ($spare_pattern) with SE tied low, not counted"
}
close $report
if {[llength $unreached] > 0} {
  error "scan_en does not reach [llength $unreached] of $total SE pins, first [lindex $unreached 0]"
}
if {$margin <= 0} {
  error [format "scan_en settles %.1f ps after the pin at %s, not below the shift period of %.1f ps" \
    $worst_time $worst_pin $shift_period]
}
puts "clock report written to $::env(CLOCK_REPORT)"
