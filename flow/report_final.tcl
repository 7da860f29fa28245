source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FINAL_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FINAL_SPEF_STEM)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set mode $::env(MODE)
set reports $::env(REPORTS_DIR)

proc worst {delay corner} {
  with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end}
  set slacks [regexp -all -inline -line {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)$} $text]
  set values [lmap {match slack} $slacks {set slack}]
  if {[llength $values] == 0} {
    error "no timed path at $corner ($delay) in mode $::env(MODE)"
  }
  return [tcl::mathfunc::min {*}$values]
}

proc failing {delay corner} {
  with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -format end}
  set slacks [regexp -all -inline -line {(-?[0-9]+\.[0-9]+) \(VIOLATED\)$} $text]
  set total 0.0
  foreach {match slack} $slacks {
    set total [expr {$total + $slack}]
  }
  return [list [expr {[llength $slacks] / 2}] $total]
}

# PATHS AND LIMITS BY CORNER
set summary [open $reports/timing_$mode.txt w]
puts $summary "mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing\tlimit_violations"
foreach corner {slow fast} {
  set stem $reports/${mode}_$corner
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} > ${stem}_setup.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} > ${stem}_hold.txt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > ${stem}_limits.txt
  report_clock_skew -scenes $corner > ${stem}_skew.txt
  with_output_to_variable limits {report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators}
  lassign [failing max $corner] setup_count setup_total
  lassign [failing min $corner] hold_count hold_total
  puts $summary [format "%s\t%s\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%d\t%d" $mode $corner \
    [worst max $corner] $setup_total $setup_count [worst min $corner] $hold_total $hold_count \
    [regexp -all -line {VIOLATED} $limits]]
}
close $summary

# STALL AND KEY BROADCAST
# Every endpoint reached from the four FIFO full flags and the sorter's candidate register.
if {$mode eq "func"} {
  set sources [get_pins -quiet {u_fifo*.full_q*/CLK u_sorter.cand_*_q*/CLK}]
  if {[llength $sources] == 0} {
    error "the full flags and the candidate register are not found by name"
  }
  foreach corner {slow fast} {
    foreach {delay name} {max setup min hold} {
      report_checks -from $sources -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -format end > $reports/stall_broadcast_${corner}_$name.txt
    }
  }
}
