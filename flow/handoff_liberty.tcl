source [file join [file dirname [info script]] handoff_corner.tcl]
read_sdc $::env(MODEL_SDC)

set liberty $::env(LIBERTY_FILE)
set library [file rootname [file tail $liberty]]
set raw $::env(HANDOFF_WORK_DIR)/${library}_raw.lib
set guard $::env(HANDOFF_MODEL_GUARD)
file mkdir [file dirname $liberty] $::env(HANDOFF_WORK_DIR)

# MODEL AS WRITTEN
# The writer leaves the derates out of the clock-to-output arcs, and it subtracts the capture latency from
# every setup check, also where the SDC's bound ignores that latency. Both are mended below.
write_timing_model -corner $corner -library_name $library -cell_name $::env(DESIGN_NAME) $raw

proc worst_end {delay args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {![string is double -strict [$end slack]]} continue
    if {$worst eq {} || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Arrival at an output from the rising edge of its launching clock, in ps.
proc launch_arrival {port delay} {
  set end [worst_end $delay -to [get_ports $port]]
  if {$end eq {}} {
    return {}
  }
  set clock [$end startpoint_clock]
  if {$clock eq "NULL"} {
    error "the $delay path to $port starts at no clock"
  }
  return [expr {([$end data_arrival_time] - [lindex [$clock waveform] 0]) * 1e12}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set inputs [lsort [lmap port [all_inputs] {get_full_name $port}]]

# LATENCY THAT A BOUND IGNORES
# A set_max_delay -ignore_clock_latency from an input (the reset pins) is timed in the block without the
# latency of its capture clock. That latency, as the writer timed it, is added back to the setup check.
set ignored [dict create]
foreach port $inputs {
  if {$port in $clock_ports} continue
  set end [worst_end max -from [get_ports $port]]
  if {$end eq {} || ![$end is_path_delay]} continue
  set latency [expr {([$end target_clk_arrival] - [$end target_clk_time] - [$end target_clk_delay]) * 1e12}]
  if {$latency > 0.001} {
    dict set ignored $port $latency
  }
}

# DERATE OF EACH OUTPUT PATH
# The ratio of the derated arrival to the plain one, for the latest and the earliest path to each output.
set derated [dict create]
foreach port $outputs {
  foreach delay {max min} {
    set arrival [launch_arrival $port $delay]
    if {$arrival ne {}} {
      dict set derated $port $delay $arrival
    }
  }
}
unset_timing_derate
set ratio [dict create]
dict for {port arrivals} $derated {
  dict for {delay arrival} $arrivals {
    set plain [launch_arrival $port $delay]
    if {$plain eq {} || $plain <= 0.0} {
      error "no plain $delay arrival at $port to set against the derated $arrival ps"
    }
    dict set ratio $port $delay [expr {$arrival / $plain}]
  }
}

# CREDIT OF THE BLOCK'S OWN CLOCK PATH
# The project SDC times each output against a register inside the tree and earns the reconvergence credit
# of the shared trunk, which the hand-off SDC's plain numbers lack. The credit is the project SDC's slack
# less the hand-off SDC's, as the SDC check found them at this corner.
set credit [dict create]
set handle [open $::env(HANDOFF_CREDIT_TABLE)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] row_mode row_corner kind port project handoff
  if {$row_corner ne $corner || $kind ni {setup hold}} continue
  dict set credit $port [expr {$kind eq "setup" ? "max" : "min"}] [expr {$project - $handoff}]
}
close $handle
dict for {port arrivals} $derated {
  foreach delay [dict keys $arrivals] {
    if {![dict exists $credit $port $delay]} {
      error "$port has no $delay slack in [file tail $::env(HANDOFF_CREDIT_TABLE)] at $corner"
    }
  }
}

# CORRECTED MODEL
# Late clock-to-output tables are scaled by their path's ratio, less the credit. The early tables, which
# stand in the groups with an sdf_cond, are scaled likewise, plus the credit, less the guard, and every
# setup and hold check gains the guard. At the top the port drivers see the model's pin capacitance, where
# the block's own drivers see the extracted port nets, so signals and clocks reach the block's pins a
# little later there. That is pessimistic for the late arcs alone, and the guard covers the rest.
proc rewrite {rows change} {
  lmap row $rows {join [lmap value [split $row ,] {format %.2f [apply $change $value]}] ,}
}

set templates [dict create]
set changed [dict create]
set in [open $raw]
set out [open $liberty w]
set lines [split [string trimright [read $in] \n] \n]
close $in
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    set current_template $template
  } elseif {[regexp {^\s*index_1\("([^",]+)} $line -> first] && [info exists current_template]} {
    dict set templates $current_template $first
    unset current_template
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set direction {}
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type {}
    set early 0
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond :} $line]} {
    set early 1
  } elseif {[regexp {^(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\S*)\) \{$} $line -> indent table template]} {
    set body [list $line]
    while {[incr index] < $count} {
      set line [lindex $lines $index]
      lappend body $line
      if {$line eq "$indent\}"} break
    }
    set text [join $body \n]
    if {![regexp -indices {values\((.*)\);} $text -> span]} {
      error "$pin $type $table: no values in $raw"
    }
    set rows [lmap {whole row} [regexp -all -inline {"([^"]*)"} [string range $text {*}$span]] {set row}]
    set change {}
    if {$direction eq "output" && $table in {cell_rise cell_fall}} {
      if {$type ne "rising_edge"} {
        error "$pin has a $type arc, and only rising_edge arcs to outputs are corrected"
      }
      if {![dict exists $ratio $pin]} {
        error "$pin has a clock-to-output arc in the model but no timed path in the block"
      }
      set delay [expr {$early ? "min" : "max"}]
      set scale [dict get $ratio $pin $delay]
      set margin [expr {$early ? $guard : 0.0}]
      set offset [expr {$early ? [dict get $credit $pin min] - $margin : -[dict get $credit $pin max]}]
      set change [list value "expr {\$value * $scale + $offset}"]
      dict set changed $pin $delay [list $scale [dict get $credit $pin $delay] 0.0 $margin]
    } elseif {$direction eq "input" && [string match setup_* $type] && [dict exists $ignored $pin]} {
      if {$type ne "setup_rising" || [dict get $templates $template] != 0} {
        error "$pin: the ignored latency is only added to setup_rising tables whose first clock slew is 0"
      }
      # The first row was timed at the clock slew of this session's clock pin, which has no driver. Without
      # the latency the check no longer depends on the clock slew, so every row takes the first row's values.
      set latency [dict get $ignored $pin]
      set rows [lrepeat [llength $rows] [lindex $rows 0]]
      set change [list value "expr {\$value + $latency + $guard}"]
      dict set changed $pin setup [list 1.0 0.0 $latency $guard]
    } elseif {$direction eq "input" && [regexp {^(setup|hold)_} $type -> check]} {
      set change [list value "expr {\$value + $guard}"]
      if {![dict exists $changed $pin $check]} {
        dict set changed $pin $check [list 1.0 0.0 0.0 $guard]
      }
    }
    if {$change ne {}} {
      set values [join [lmap row [rewrite $rows $change] {format {"%s"} $row}] ",\\\n "]
      set text [string replace $text {*}$span $values]
    }
    puts $out $text
    continue
  }
  puts $out $line
  if {$index == 0} {
    puts $out "/* Corrected by flow/handoff_liberty.tcl for run $::env(RUN), as listed in [file tail $::env(HANDOFF_WORK_DIR)]/${library}_corrections.tsv. */"
  }
}
close $out

dict for {port latency} $ignored {
  if {![dict exists $changed $port setup]} {
    error "$port: its bound ignores $latency ps of clock latency, but the model has no setup check to correct"
  }
}

# RECORD OF THE CORRECTIONS
set record [open $::env(HANDOFF_WORK_DIR)/${library}_corrections.tsv w]
puts $record "port\tcheck\tderate_ratio\tcredit_ps\tignored_latency_ps\tguard_ps"
foreach port [lsort [dict keys $changed]] {
  dict for {check figures} [dict get $changed $port] {
    lassign $figures scale credit_ps latency margin
    puts $record [format "%s\t%s\t%.4f\t%.3f\t%.3f\t%.1f" $port $check $scale $credit_ps $latency $margin]
  }
}
close $record
puts "wrote $liberty: [dict size $ratio] outputs scaled, [dict size $ignored] setup checks without the clock latency"
