source [file join [file dirname [info script]] timing_setup.tcl]
if {$::env(TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

# CLASSES
# A path goes to the first class that it fits, in the order of the list: a port at either end, an
# SRAM pin at either end, a start in the sorter's candidate registers (key broadcast) or in the FIFO
# full flags (stall), a lane at either end, and the rest, register to register.
set classes {port sram broadcast stall lanes register}
set block [ord::get_db_block]

proc on_macro {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set inst [$::block findInst [get_full_name [get_property $pin instance]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  if {[on_macro $start] || [on_macro $end]} {
    return sram
  }
  set from [get_full_name $start]
  set to [get_full_name $end]
  if {[regexp {^u_sorter\.cand_(valid|key|index)_q} $from]} {
    return broadcast
  }
  if {[regexp {^u_fifo[0-3]\.full_q} $from]} {
    return stall
  }
  if {[regexp {^u_lane[0-3]\.} $from] || [regexp {^u_lane[0-3]\.} $to]} {
    return lanes
  }
  return register
}

# ENDPOINTS
# Every endpoint within PATH_CLASS_WINDOW ps of failing, worst path each, setup at SS and hold at FF.
set window [expr {[info exists ::env(PATH_CLASS_WINDOW)] ? $::env(PATH_CLASS_WINDOW) : 50}]
set report [open $::env(PATH_CLASS_REPORT) w]
puts $report "design      $::env(TIMING_DB)"
puts $report "constraints [file tail $::env(SDC_FILE)], mode func"
puts $report "parasitics  $parasitics"
puts $report "clocks      [expr {$::env(TREE_BUILT) ? $clocks_state : "ideal, no tree built yet"}]"
puts $report "window      endpoints with slack below $window ps, worst path each"
puts $report ""
puts $report [format "%-6s %-10s %9s %9s %11s %9s" check class endpoints failing "tns ps" "worst ps"]
foreach {check delay scene} {setup max slow hold min fast} {
  foreach class $classes {
    dict set count $class 0
    dict set failing $class 0
    dict set total $class 0.0
    dict set worst $class ""
    dict set example $class ""
  }
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $window]
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
      dict set total $class [expr {[dict get $total $class] + $slack}]
    }
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set example $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  foreach class $classes {
    set value [dict get $worst $class]
    puts $report [format "%-6s %-10s %9d %9d %11.1f %9s" $check $class [dict get $count $class] \
      [dict get $failing $class] [dict get $total $class] [expr {$value eq "" ? "-" : [format %.1f $value]}]]
  }
  foreach class $classes {
    if {[dict get $example $class] ne ""} {
      puts $report "$check worst $class: [dict get $example $class]"
    }
  }
  puts $report ""
}
close $report
