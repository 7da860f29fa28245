set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc range_of {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set sorted [lsort -real $values]
  format "%.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]
}

# TREES
report_cts -out_file $reports/cts.txt
report_clock_skew > $reports/clock_skew.txt
report_clock_skew -hold >> $reports/clock_skew.txt

# GATED BRANCHES
# Sinks, tree buffers and the spread of arrivals at the slow corner behind each large clock gate.
set gates [open $reports/clock_gates.txt w]
puts $gates "gate\tsinks\tbuffers\tarrival_slow"
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set nets [list [[$inst findITerm GCLK] getNet]]
  set sinks {}
  set buffers 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      set output [$load findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr buffers
        lappend nets [$output getNet]
      } else {
        lappend sinks "[$load getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  if {[llength $sinks] < 100} continue
  set arrivals [lmap sink $sinks {rise_arrival [get_pins $sink] slow}]
  puts $gates "[$inst getName]\t[llength $sinks]\t$buffers\t[range_of $arrivals]"
}
close $gates

# SRAM CLOCKS
# Each macro's clock against the registers that launch into it, at both corners.
set srams [open $reports/sram_arrivals.txt w]
puts $srams "macro\tcorner\tmacro_clk_ps\tinput_registers_ps"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set registers {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "clk"} continue
    set net [$pin getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[$cell findITerm CLK] ne "NULL"} {
        lappend registers "[$cell getName]/CLK"
        break
      }
      set inputs [lsearch -all -inline [lmap input [$cell getITerms] {expr {[$input isInputSignal] ? $input : ""}}] ?*]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  foreach scene {slow fast} {
    set own [rise_arrival [get_pins [$inst getName]/clk] $scene]
    set arrivals [lmap register [lsort -unique $registers] {rise_arrival [get_pins $register] $scene}]
    puts $srams [format "%s\t%s\t%.1f\t%s" [$inst getName] $scene $own [range_of $arrivals]]
  }
}
close $srams

# HOLD
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_endpoints.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/hold_paths.txt
set summary [open $reports/summary.txt a]
puts $summary [format "hold_wns_ps    %.1f" [sta::worst_slack -min]]
close $summary
