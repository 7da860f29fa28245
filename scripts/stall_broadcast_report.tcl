source [file join [file dirname [info script]] timing_setup.tcl]
if {$::env(TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

# SOURCE REGISTERS
# The RTL keeps these registers under their own names. Synthesis adds a cell suffix after '$'.
proc find_registers {pattern expression} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $expression [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set sources [dict create]
for {set fifo 0} {$fifo < 4} {incr fifo} {
  set cells [find_registers "u_fifo$fifo.full_q*" "^u_fifo$fifo\\.full_q(\\$.*)?$"]
  if {[llength $cells] != 1} {
    error "stall source u_fifo$fifo.full_q: [llength $cells] registers found"
  }
  dict lappend sources stall {*}$cells
}
set valid [find_registers "u_sorter.cand_valid_q*" {^u_sorter\.cand_valid_q(\$.*)?$}]
set keys [find_registers "u_sorter.cand_key_q*" {^u_sorter\.cand_key_q\[[0-9]+\](\$.*)?$}]
set indices [find_registers "u_sorter.cand_index_q*" {^u_sorter\.cand_index_q\[[0-9]+\](\$.*)?$}]
foreach {name cells width} [list cand_valid_q $valid 1 cand_key_q $keys 24 cand_index_q $indices 18] {
  if {[llength $cells] != $width} {
    error "broadcast source u_sorter.$name: [llength $cells] registers found, $width expected"
  }
}
dict set sources broadcast [concat $valid $keys $indices]

# EXCEPTIONS OF THE SDC
set handle [open $::env(SDC_FILE)]
set exceptions {}
set number 0
foreach line [split [read $handle] \n] {
  incr number
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups|set_disable_timing)\M} $line]} {
    lappend exceptions "line $number: [string trim $line]"
  }
}
close $handle

# A path that an exception touches shows as unconstrained (false path), as a path delay (set_max_delay,
# set_min_delay) or as a check on another edge than the next one (multicycle). Each is flagged.
proc exception_note {end check} {
  if {[$end is_unconstrained]} {
    return "unconstrained"
  }
  if {[$end is_path_delay]} {
    return "path delay"
  }
  set clock [$end target_clk]
  if {$clock eq "NULL" || [get_name $clock] ne [get_name [$end source_clk]]} {
    return "clock crossing"
  }
  set expected [expr {$check eq "setup" ? [$clock period] : 0.0}]
  if {abs([$end target_clk_time] - $expected) > 1e-13} {
    return "capture edge at [format %.0f [expr {[$end target_clk_time] * 1e12}]] ps"
  }
  return ""
}

# STRUCTURAL FAN-OUT
# The cone is walked through combinational cells up to register, clock-gate and macro inputs and output
# ports. A pin of the cone without a timed path has been cut by a disabled arc or a constant. The
# database escapes brackets in names, and the timer does not.
proc cone_endpoints {cells} {
  set block [ord::get_db_block]
  set queue {}
  foreach cell $cells {
    foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  array set seen {}
  set endpoints [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set endpoints [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        dict set endpoints [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $endpoints]
}

set cones [dict create]
foreach cell [concat {*}[dict values $sources]] {
  dict set cones [get_full_name $cell] [cone_endpoints [list $cell]]
}

# ENDPOINTS PER CORNER
file mkdir $::env(STALL_REPORT_DIR)
set failures {}
foreach {scene corner} {slow SS fast FF} {
  set path $::env(STALL_REPORT_DIR)/stall_broadcast_$corner.rpt
  set report [open $path w]
  puts $report "design      $::env(TIMING_DB)"
  puts $report "corner      $corner (scene $scene), mode func, [file tail $::env(SDC_FILE)]"
  puts $report "clocks      [expr {$::env(TREE_BUILT) ? $clocks_state : "ideal, no tree built yet"}]"
  puts $report "parasitics  $parasitics"
  puts $report "endpoints   every timing endpoint with a path from a source in this mode, constrained or not"
  puts $report "slack       ps, worst path to each endpoint from the group's sources"

  foreach group {stall broadcast} {
    set cells [dict get $sources $group]
    # Paths are searched from one source at a time, so that an exception on one source is not hidden
    # behind a worse path from another.
    set table [dict create]
    set mismatches {}
    set cone_size 0
    foreach cell $cells {
      set reached [dict create]
      foreach check {setup hold} delay {max min} {
        set ends [find_timing_paths -from $cell -path_delay $delay -scenes $scene -unconstrained \
          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          set endpoint [get_full_name [get_property $end endpoint]]
          dict set reached $endpoint 1
          set slack [get_property $end slack]
          if {![string is double -strict $slack]} {
            dict set table $endpoint $check $slack
          } elseif {![dict exists $table $endpoint $check] || $slack < [dict get $table $endpoint $check]} {
            dict set table $endpoint $check [format %.1f $slack]
          }
          set note [exception_note $end $check]
          if {$note ne ""} {
            dict set table $endpoint note_$check "$note from [get_full_name $cell]"
          }
        }
      }
      set cone [dict get $cones [get_full_name $cell]]
      incr cone_size [llength $cone]
      foreach pin $cone {
        if {![dict exists $reached $pin]} {
          lappend mismatches "$pin is in the fan-out of [get_full_name $cell] but not timed from it"
        }
      }
      foreach pin [dict keys $reached] {
        if {$pin ni $cone} {
          lappend mismatches "$pin is timed from [get_full_name $cell] but not in its fan-out"
        }
      }
    }

    puts $report ""
    puts $report "[string toupper $group] from [llength $cells] registers:"
    foreach cell [lsort -dictionary [lmap cell $cells {get_full_name $cell}]] {
      puts $report "  $cell"
    }
    puts $report ""
    puts $report [format "%-60s %10s %10s  %s" endpoint setup hold note]
    set worst [dict create setup "" hold ""]
    set flagged 0
    foreach endpoint [lsort -dictionary [dict keys $table]] {
      set row [dict get $table $endpoint]
      set notes {}
      foreach check {setup hold} {
        if {![dict exists $row $check]} {
          dict set row $check "none"
          lappend notes "no $check path"
          continue
        }
        set slack [dict get $row $check]
        if {![string is double -strict $slack]} {
          lappend notes "$check slack $slack"
          continue
        }
        if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
          dict set worst $check $slack
        }
        if {$slack < 0} {
          lappend failures "$corner $group $check slack [format %.1f $slack] at $endpoint"
        }
        if {[dict exists $row note_$check]} {
          lappend notes "$check: [dict get $row note_$check]"
        }
      }
      if {[llength $notes] > 0} {
        incr flagged
        lappend failures "$corner $group $endpoint: [join $notes {, }]"
      }
      puts $report [format "%-60s %10s %10s  %s" $endpoint [dict get $row setup] [dict get $row hold] [join $notes {, }]]
    }
    if {[dict size $table] == 0} {
      lappend failures "$corner $group: no endpoints found"
      continue
    }
    puts $report "Structural fan-out, source by source: $cone_size source and endpoint pairs, [llength $mismatches] differ from the timed pairs."
    foreach line $mismatches {
      puts $report "  $line"
      lappend failures "$corner $group: $line"
    }
    puts $report [format "%s at %s: %d endpoints, worst setup %.1f ps, worst hold %.1f ps" \
      $group $corner [dict size $table] [dict get $worst setup] [dict get $worst hold]]
    if {$flagged == 0 && [llength $mismatches] == 0} {
      puts $report "No exception covers a path of this group: each source reaches every endpoint of its fan-out by a constrained setup and hold path, none is a path delay, and each check is on the next edge of the same clock."
    } else {
      puts $report "[expr {$flagged + [llength $mismatches]}] findings: an exception, a disabled arc or a missing check changes paths of this group."
    }
  }

  puts $report ""
  puts $report "Exceptions in [file tail $::env(SDC_FILE)], checked by their effect on the paths above:"
  foreach line $exceptions {
    puts $report "  $line"
  }
  close $report
  puts "stall and broadcast report written to $path"
}

# VERDICT
if {[llength $failures] > 0} {
  puts "stall and broadcast: FAIL"
  foreach line [lrange $failures 0 49] {
    puts "  $line"
  }
  error "[llength $failures] findings"
}
puts "stall and broadcast: PASS"
