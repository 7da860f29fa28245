source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# The SDC is read again once the wires are extracted, as the sign-off reads it, so that the port
# budgets count from the routed tree. Both modes count: the shift paths are read with scan_en free.
# The extraction is written out and read back for each corner: annotated in the session alone, the
# fast corner's clock read about 75 ps short at FF, and hold was mended against that.
proc extract_and_time {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS_DIR)/extracted.spef
  }
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  return [regexp -all -line {VIOLATED} $text]
}

proc status {} {
  format "setup %.1f ps, hold %.1f ps, %d limit violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations]
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# HOLD CELLS
# Each endpoint that misses hold on the extracted wires gets the smallest delay cell that covers
# its miss (ECO_HOLD_CELLS: cell and its delay at the fast corner in ps), where its setup slack at
# the slow corner can pay about three times that delay.
proc hold_cells {round} {
  set added 0
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)]
  set index 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set miss [expr {$::env(ECO_HOLD_MARGIN) - [get_property $end slack]}]
    set chosen ""
    foreach {cell delay} $::env(ECO_HOLD_CELLS) {
      set chosen $cell
      set cover $delay
      if {$delay >= $miss} break
    }
    set setup [get_property [get_pins [escaped $name]] slack_max]
    if {$setup < 3 * $cover} {
      puts $::log "round $round: $name misses hold by [format %.1f $miss] ps, kept: setup slack [format %.1f $setup] ps"
      continue
    }
    insert_buffer -buffer_cell $chosen -load_pins [get_pins [escaped $name]] \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_${index}_net
    incr index
    incr added
  }
  return $added
}

# TIMING ON THE ROUTED WIRES
extract_and_time
set log [open $reports/eco.txt w]
puts $log "before: [status]"

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup_miss [expr {[sta::worst_slack -max] < 0}]
  set hold_miss [expr {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)}]
  set limits [limit_violations]
  if {!$setup_miss && !$hold_miss && $limits == 0 && [llength $::env(ECO_HOLD_PINS)] == 0} {
    puts $log "round $round: nothing to mend"
    break
  }

  # Instances with their masters and places, to find what the edits change.
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$limits > 0} {
    repair_design
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0
  }
  set added 0
  if {$hold_miss} {
    unset_dont_use $::env(HOLD_CELLS)
    set added [hold_cells $round]
    set_dont_use $::env(HOLD_CELLS)
  }
  foreach pin $::env(ECO_HOLD_PINS) {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins [escaped $pin]] \
      -buffer_name eco_pin_$round -net_name eco_pin_${round}_net
  }
  set ::env(ECO_HOLD_PINS) {}
  detailed_placement
  check_placement -verbose

  # Every net of a new, resized or moved cell loses its wires and is routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] &&
        [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_and_time
  puts $log "round $round: $added hold cells, [dict size $touched] nets routed again; [status]"
  if {[dict size $touched] == 0} {
    break
  }
}
puts $log "after: [status]"
close $log
set_case_analysis 0 [get_ports scan_en]

# CHECKS
drt::check_drc -output_file $reports/drc.rpt
set handle [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set ::wiring_faults 0
if {[info exists ::env(ROUTE_CHECK_TCL)]} {
  source $::env(ROUTE_CHECK_TCL)
}
source [file join [file dirname [info script]] supply_check.tcl]

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

# REPORTS
source [file join [file dirname [info script]] report.tcl]
set summary [open $reports/summary.txt a]
puts $summary [format "hold_wns_ps    %.1f" [sta::worst_slack -min]]
puts $summary [format "drc_markers    %d" $markers]
puts $summary [format "wiring_faults  %d" $::wiring_faults]
close $summary

if {$markers > 0 || $::wiring_faults > 0} {
  error "the design has $markers DRC markers and $::wiring_faults wiring faults after the ECO, see $reports"
}
