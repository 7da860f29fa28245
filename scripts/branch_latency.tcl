source [file join [file dirname [info script]] timing_setup.tcl]
set_propagated_clock [all_clocks]

# The clock gate that a register's clock pin hangs behind, through buffers and inverters, or "".
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "unparsed arrival at [get_full_name $pin]: $text"
  }
  return $late
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set block [ord::get_db_block]
set branches [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} continue
  set gate [gate_of $inst]
  dict lappend branches [expr {$gate eq "" ? "ungated" : $gate}] $pin
}
if {![dict exists $branches ungated]} {
  error "no ungated register on clk"
}

set report [open $::env(BRANCH_REPORT) w]
puts $report "latency: late arrival of the rising clk edge at each register's clock pin, ps, derates included"
puts $report "diff: a branch's mean less that of all registers"
puts $report [format "%-48s %6s %9s %9s %9s %9s %9s" branch sinks FF_mean FF_min FF_max FF_diff SS_diff]
set arrivals [dict create]
dict for {branch pins} $branches {
  foreach scene {fast slow} {
    dict set arrivals $branch $scene [lmap pin $pins {late_arrival $pin $scene}]
  }
}
set ungated {}
set everyone {}
foreach scene {fast slow} {
  dict set ungated $scene [mean [dict get $arrivals ungated $scene]]
  dict set everyone $scene [mean [concat {*}[lmap branch [dict keys $branches] {dict get $arrivals $branch $scene}]]]
}
set worst 0.0
set gated_sinks 0
foreach branch [lsort [dict keys $branches]] {
  set pins [dict get $branches $branch]
  set fast [dict get $arrivals $branch fast]
  set slow [dict get $arrivals $branch slow]
  set fast_diff [expr {[mean $fast] - [dict get $everyone fast]}]
  set slow_diff [expr {[mean $slow] - [dict get $everyone slow]}]
  puts $report [format "%-48s %6d %9.1f %9.1f %9.1f %+9.1f %+9.1f" $branch [llength $pins] [mean $fast] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $fast_diff $slow_diff]
  if {$branch ne "ungated"} {
    incr gated_sinks [llength $pins]
  }
  set worst [expr {max($worst, abs($fast_diff))}]
}
puts $report [format "all registers at %.1f ps at FF and %.1f ps at SS; the ungated ones %+.1f ps and %+.1f ps from that" \
  [dict get $everyone fast] [dict get $everyone slow] [expr {[dict get $ungated fast] - [dict get $everyone fast]}] \
  [expr {[dict get $ungated slow] - [dict get $everyone slow]}]]
puts $report [format "branch latency: %d gated branches with %d registers, %d ungated registers, worst branch mean %.1f ps from that of all registers at FF" \
  [expr {[dict size $branches] - 1}] $gated_sinks [llength [dict get $branches ungated]] $worst]
close $report
