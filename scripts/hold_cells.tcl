source [file join [file dirname [info script]] timing_setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^(hold[0-9]+|eco_hold_[0-9_]+|eco1_hold_[0-9]+)$} [$inst getName]
}

# CLASSES
# Each cell is put in the class of the worst hold path through it at FF, read with scan_en free so
# that the shift paths count: scan input, SRAM input, port input, crossing between the clocks,
# reset synchronizer, or functional between registers.
unset_case_analysis [get_ports scan_en]
set classes {scan_si sram_pin port_input crossing reset_sync functional}
set counts [dict create]
set examples [dict create]
set ends [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set ends $class {}
}
set total 0
set detail {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set output [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "direction == output"]
  set paths [find_timing_paths -through $output -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path through [$inst getName]"
  }
  set path [lindex $paths 0]
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_inst [$block findInst [get_full_name [$end_pin instance]]]
  if {[string match */SI $end_name]} {
    set class scan_si
  } elseif {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    set class sram_pin
  } elseif {[get_property $start_pin is_port]} {
    set class port_input
  } elseif {$start_clock ne $end_clock} {
    set class crossing
  } elseif {[string match *sync* $end_name]} {
    set class reset_sync
  } else {
    set class functional
  }
  dict incr counts $class
  dict lappend ends $class $end_name
  if {![dict exists $examples $class]} {
    dict set examples $class "[$inst getName] from $start_name"
  }
  lappend detail "$class [$inst getName] [[$inst getMaster] getName] $start_name $end_name [format %.1f [get_property $path slack]]"
}
if {$total == 0} {
  error "no hold cells found by name in $::env(TIMING_DB)"
}
if {[info exists ::env(HOLD_DETAIL)]} {
  set handle [open $::env(HOLD_DETAIL) w]
  puts $handle [join $detail \n]
  close $handle
}

# HOLD SLACK OF THE ENDPOINTS BY CLASS
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
set report [open $::env(HOLD_REPORT) w]
puts $report "design      $::env(TIMING_DB)"
puts $report "parasitics  $parasitics"
puts $report "hold cells  $total, found by name (holdN, eco_hold_N_N, eco1_hold_N), each in the class of the worst hold path through it at FF"
puts $report "slack       worst hold slack in ps at the class's endpoints, with scan_en free (SI pins time as in shift, D pins as in func)"
puts $report ""
puts $report [format "%-12s %-6s %6s %6s %9s %9s  %s" class mode cells ends hold_SS hold_FF example]
foreach class $classes {
  set pins [lsort -unique [dict get $ends $class]]
  set worst {}
  foreach scene {slow fast} {
    set slack -
    if {[llength $pins] > 0} {
      set paths [find_timing_paths -to [get_pins [lmap name $pins {escaped $name}]] -path_delay min -scenes $scene \
        -group_path_count 1]
      if {[llength $paths] > 0} {
        set slack [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    lappend worst $slack
  }
  set example [expr {[dict exists $examples $class] ? [dict get $examples $class] : "-"}]
  set mode [expr {$class eq "scan_si" ? "shift" : "func"}]
  puts $report [format "%-12s %-6s %6d %6d %9s %9s  %s" $class $mode [dict get $counts $class] [llength $pins] \
    [lindex $worst 0] [lindex $worst 1] $example]
}
close $report

# PORT REGISTERS AGAINST THE BUDGETS' REFERENCE
# The input budgets count from the reference pin that the SDC takes at the mean clock arrival. A
# port register clocked later than it needs that much more delay behind the port for hold.
proc clock_midpoint {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "unparsed clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

set reference_args [at_mean_arrival clk]
set reference_at [lsearch $reference_args -reference_pin]
if {$reference_at < 0} {
  error "the budgets of clk have no reference pin: $reference_args"
}
set reference [lindex $reference_args [expr {$reference_at + 1}]]
set report [open $::env(HOLD_REPORT) a]
puts $report ""
puts $report "port registers against the reference [get_full_name $reference], clock midpoint in ps"
puts $report [format "%-10s %9s %6s %9s %9s %9s %9s" ports scene count reference min mean max]
foreach {group patterns} {
  logit_hvec {logit_* hvec_*}
  write {wr_*}
  token {tok_*}
} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set cells [lsearch -all -inline -not [get_fanout -from $inputs -endpoints_only -only_cells] ""]
  set pins [get_pins -quiet -of_objects $cells -filter "name == CLK"]
  if {[llength $pins] == 0} {
    error "no registers behind the $group ports"
  }
  foreach scene {slow fast} {
    set values [lmap pin $pins {clock_midpoint $pin $scene}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-10s %9s %6d %9.1f %9.1f %9.1f %9.1f" $group $scene [llength $pins] \
      [clock_midpoint $reference $scene] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}
close $report
