source [file join [file dirname [info script]] handoff_corner.tcl]
source [file join [file dirname [info script]] handoff_slack.tcl]
set mode $::env(MODE)
set tolerance $::env(HANDOFF_SDC_TOLERANCE)

# The hand-off SDC sets the propagated clocks itself, so the budget helper's flag is left unset.
read_sdc $::env(HANDOFF_SDC)

# REFERENCE
proc read_rows {path mode corner} {
  set rows {}
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $mode && [lindex $fields 1] eq $corner} {
      lappend rows [lrange $fields 2 end]
    }
  }
  close $handle
  if {[llength $rows] == 0} {
    error "no figure of the project SDC for $mode at $corner in $path"
  }
  return $rows
}

set reference [dict create]
foreach row [read_rows $::env(HANDOFF_REFERENCE) $mode $corner] {
  dict set reference {*}$row
}
set port_reference [dict create]
foreach row [read_rows $::env(HANDOFF_PORT_REFERENCE) $mode $corner] {
  lassign $row kind port value
  dict set port_reference $kind $port $value
}
set bound [dict get $port_reference bound -]

# WORST SLACK
# Whole-block and input figures must agree both ways. Output figures may only be lower: the project's
# outputs are timed against a pin inside the tree, which earns them the reconvergence credit of the
# block's own trunk, and a plain number carries no such credit.
set failures {}
set rows {}
proc verdict {name difference low} {
  upvar tolerance tolerance failures failures
  if {abs($difference) <= $tolerance} {
    return same
  }
  if {$difference < 0 && $difference >= $low - $tolerance} {
    return lower
  }
  lappend failures "$name [format %+.3f $difference] ps"
  return DIFFERS
}

# A whole-block figure whose worst path now ends at an output gets the outputs' allowance.
set worst [worst_slacks $corner]
foreach {name value} $worst {
  set expected [dict get $reference $name]
  set difference [expr {$value - $expected}]
  set low [expr {[string match *_to_outputs $name] ? -$bound : 0.0}]
  if {$name in {setup hold} && abs($value - [dict get $worst ${name}_to_outputs]) <= $tolerance} {
    set low [expr {-$bound}]
  }
  lappend rows [format "%s\t%s\t%s\t%.3f\t%.3f\t%+.3f\t%s" $mode $corner $name $expected $value $difference \
    [verdict $name $difference $low]]
}

# PORT BY PORT
# Arrivals at the inputs and required times at the outputs must be the same figures. An output's slack may
# be lower by no more than the spread of the clock arrival at the reference pin, which bounds the credit.
set figures [dict create]
foreach {kind port value} [port_figures $corner] {
  dict set figures $kind $port $value
}
set details [open $::env(HANDOFF_PORT_COMPARISON) w]
puts $details "mode\tcorner\tkind\tport\tproject_sdc\thandoff_sdc\tdifference_ps"
set worst [dict create arrival 0.0 required_setup 0.0 required_hold 0.0 setup 0.0 hold 0.0]
set counts [dict create arrival 0 required_setup 0 required_hold 0 setup 0 hold 0]
foreach kind {arrival required_setup required_hold setup hold} {
  set expected_ports [expr {[dict exists $port_reference $kind] ? [dict keys [dict get $port_reference $kind]] : {}}]
  set found_ports [expr {[dict exists $figures $kind] ? [dict keys [dict get $figures $kind]] : {}}]
  foreach port [lsort -unique [concat $expected_ports $found_ports]] {
    if {$port ni $expected_ports || $port ni $found_ports} {
      lappend failures "$kind at $port only under [expr {$port in $found_ports ? "the hand-off" : "the project"}] SDC"
      continue
    }
    set expected [dict get $port_reference $kind $port]
    set value [dict get $figures $kind $port]
    dict incr counts $kind
    if {$kind eq "arrival"} {
      set numbers [regexp -all -inline {[-0-9.]+[0-9]} $expected]
      set found [regexp -all -inline {[-0-9.]+[0-9]} $value]
      set difference 0.0
      if {[regsub -all {[-0-9.]+[0-9]} $expected N] ne [regsub -all {[-0-9.]+[0-9]} $value N] || [llength $numbers] != [llength $found]} {
        lappend failures "arrival at $port: '$value' against '$expected'"
        set difference nan
      } else {
        foreach a $numbers b $found {
          if {abs($b - $a) > abs($difference)} {
            set difference [expr {$b - $a}]
          }
        }
        if {abs($difference) > $tolerance} {
          lappend failures "arrival at $port [format %+.3f $difference] ps"
        }
      }
    } elseif {[string match required_* $kind]} {
      set difference [expr {$value - $expected}]
      if {abs($difference) > $tolerance} {
        lappend failures "[string map {_ " "} $kind] at $port [format %+.3f $difference] ps"
      }
    } else {
      set difference [expr {$value - $expected}]
      if {$difference > $tolerance || $difference < -$bound - $tolerance} {
        lappend failures "$kind slack at $port [format %+.3f $difference] ps"
      }
    }
    if {[string is double -strict $difference] && abs($difference) > abs([dict get $worst $kind])} {
      dict set worst $kind $difference
    }
    puts $details "$mode\t$corner\t$kind\t$port\t$expected\t$value\t$difference"
  }
}
close $details
foreach {kind name} {arrival input_arrivals required_setup output_required_setup required_hold output_required_hold \
    setup output_setup_by_port hold output_hold_by_port} {
  set difference [dict get $worst $kind]
  set low [expr {$kind in {setup hold} ? -$bound : 0.0}]
  lappend rows [format "%s\t%s\t%s\t%d ports\t%d ports\t%+.3f\t%s" $mode $corner $name \
    [dict get $counts $kind] [dict get $counts $kind] $difference [verdict $name $difference $low]]
}

set table [open $::env(HANDOFF_COMPARISON) w]
puts $table "mode\tcorner\tslack\tproject_sdc_ps\thandoff_sdc_ps\tdifference_ps\tverdict"
puts $table [join $rows \n]
close $table
puts [join $rows \n]
if {[llength $failures] > 0} {
  error "[file tail $::env(HANDOFF_SDC)] differs from [file tail $::env(MODE_SDC)] beyond $tolerance ps:\
    [join [lrange $failures 0 19] {, }]"
}
