# HOLD NEED BEFORE REPAIR
# Endpoints under the hold margin at FF, by class, and for the register classes the clock path that
# the two registers do not share and their skew. The report is read before each trial of the tree.
proc clock_path {pin_name} {
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return {}
  }
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    set net [tree_parent $net]
  }
  return $path
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  clock_midpoint [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_SLACK_MARGIN)]
set classes [dict create]
set sample [open $::env(REPORTS_DIR)/hold_causes.tsv w]
puts $sample "class\tslack\tskew\tunshared_launch\tunshared_capture\tlevels\tstart\tend"
set studied 0
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set slack [get_property $path slack]
  set end_inst [$block findInst [get_full_name [$end_pin instance]]]
  if {[string match */SI $end_name]} {
    set class scan_si
  } elseif {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    set class sram_pin
  } elseif {[get_property $start_pin is_port]} {
    set class port_input
  } else {
    set class functional
  }
  if {![dict exists $classes $class]} {
    dict set classes $class {0 0.0}
  }
  lassign [dict get $classes $class] count need
  dict set classes $class [list [expr {$count + 1}] [expr {$need + $::env(HOLD_SLACK_MARGIN) - $slack}]]
  if {$class ni {scan_si functional} || $studied >= $::env(HOLD_CAUSE_SAMPLE)} continue
  if {[$end_inst findITerm CLK] eq "NULL"} continue
  set launch [clock_path $start_name]
  set capture [clock_path "[$end_inst getName]/CLK"]
  if {[llength $launch] == 0 || [llength $capture] == 0} continue
  set common NULL
  set levels 0
  foreach net $capture {
    if {[lsearch -exact $launch $net] >= 0} {
      set common $net
      break
    }
    incr levels
  }
  if {$common eq "NULL"} continue
  set base [driver_arrival $common]
  set launch_arrival [clock_midpoint [get_pins "[file dirname $start_name]/CLK"]]
  set capture_arrival [clock_midpoint [get_pins "[$end_inst getName]/CLK"]]
  puts $sample [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%s\t%s" $class $slack \
    [expr {$capture_arrival - $launch_arrival}] [expr {$launch_arrival - $base}] [expr {$capture_arrival - $base}] \
    $levels $start_name $end_name]
  incr studied
}
close $sample
set summary [open $::env(REPORTS_DIR)/hold_need.txt w]
puts $summary "endpoints under $::env(HOLD_SLACK_MARGIN) ps of hold slack at FF before repair, scan_en free"
puts $summary [format "%-12s %8s %10s" class endpoints need_ps]
dict for {class figures} $classes {
  lassign $figures count need
  puts $summary [format "%-12s %8d %10.0f" $class $count $need]
}
close $summary
