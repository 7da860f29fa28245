# MACRO CLOCK REPORT (RELEASE 2.2)
# For each macro: the clock slew at its clk pin at TT and SS (and FF), the gate and buffer that drive
# it, its lead at FF over the registers that launch into it, the setup (SS) and hold (FF) slack of its
# gate's enable, and the worst setup (SS) and hold (FF) slack at its input pins. The report fails on a
# slew over MACRO_SLEW_LIMIT_PS at TT (the sign-off's corner for clock-pin slew), a lead under
# MACRO_LEAD_LIMIT_PS, a negative slack, a macro without a gate, or a figure that can't be read.
# ASAP7 has one set of extraction rules, so TT reads the SS parasitics.
foreach name {TIMING_DB SDC_FILE SPEF_SLOW SPEF_FAST MACRO_CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "missing setting $name"
  }
}
foreach name {TIMING_DB SDC_FILE SPEF_SLOW SPEF_FAST} {
  if {![file exists $::env($name)]} {
    error "missing input $name: $::env($name)"
  }
}

define_corners typ slow fast
foreach {corner variable} {typ TYP_LIB_FILES slow LIB_FILES fast FAST_LIB_FILES} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(NUM_CORES)
read_db $::env(TIMING_DB)
read_spef -corner typ $::env(SPEF_SLOW)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failures {}

proc midpoint {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "unparsed clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

# Rising slew at the clock pin, from the clock path of a path that starts at the macro.
proc pin_slew {macro corner} {
  set pin "$macro/clk"
  with_output_to_variable text {
    report_checks -from [get_pins $pin] -scenes $corner -path_delay max -fields {slew} \
      -format full_clock_expanded -digits 2
  }
  set pattern "\\n\\s*(\[0-9.\]+)\\s+\[-0-9.\]+\\s+\[-0-9.\]+ \\^ [string map {. \\. [ \\[ ] \\]} $pin] "
  if {![regexp $pattern $text -> slew]} {
    error "unparsed slew at $pin at $corner"
  }
  return $slew
}

proc worst_slack {pins kind corner} {
  set paths [find_timing_paths -to $pins -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Registers that launch into the macro: through at most three single-input cells from each input pin.
proc input_registers {macro} {
  set registers {}
  foreach pin [$macro getITerms] {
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
  return [lsort -unique $registers]
}

set report [open $::env(MACRO_CLOCK_REPORT) w]
puts $report "design      $::env(TIMING_DB)"
puts $report "parasitics  [file tail $::env(SPEF_SLOW)] (TT and SS), [file tail $::env(SPEF_FAST)] (FF)"
puts $report "slew        rising edge at the macro's clk pin, ps; limit $::env(MACRO_SLEW_LIMIT_PS) ps at TT"
puts $report "lead        FF, earliest launching register's clock midpoint less the macro's, ps; limit $::env(MACRO_LEAD_LIMIT_PS) ps"
puts $report "enable      setup slack at SS and hold slack at FF of the gate's ENA pin, ps"
puts $report "inputs      worst setup slack at SS and hold slack at FF at the macro's input pins, ps"
puts $report ""
puts $report [format "%-32s %-36s %7s %7s %7s %7s %8s %8s %8s %8s" \
  macro gate slew_TT slew_SS slew_FF lead ena_setup ena_hold in_setup in_hold]

set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    lappend failures "$name: clock pin not connected"
    continue
  }
  # clk pin <- macro clock buffer <- gate
  set gate "-"
  set buffer_driver [[$clock_pin getNet] getFirstOutput]
  if {$buffer_driver ne "NULL"} {
    set buffer [$buffer_driver getInst]
    set buffer_input [$buffer findITerm A]
    if {$buffer_input ne "NULL" && [$buffer_input getNet] ne "NULL"} {
      set gate_driver [[$buffer_input getNet] getFirstOutput]
      if {$gate_driver ne "NULL" && [[$gate_driver getInst] findITerm ENA] ne "NULL"} {
        set gate [[$gate_driver getInst] getName]
      }
    }
  }
  set slews {}
  foreach corner {typ slow fast} {
    lappend slews [pin_slew $name $corner]
  }
  set registers [input_registers $inst]
  if {[llength $registers] == 0} {
    error "no registers found that launch into $name"
  }
  set own [midpoint [get_pins $name/clk] fast]
  set first [tcl::mathfunc::min {*}[lmap register $registers {midpoint [get_pins $register] fast}]]
  set lead [expr {$first - $own}]
  if {$gate eq "-"} {
    set ena_setup ""
    set ena_hold ""
    lappend failures "$name: no clock gate drives its clock buffer"
  } else {
    set ena_setup [worst_slack [get_pins $gate/ENA] max slow]
    set ena_hold [worst_slack [get_pins $gate/ENA] min fast]
  }
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set inputs [lsearch -all -inline -not [lmap pin $inputs {expr {[get_full_name $pin] eq "$name/clk" ? "" : $pin}}] ""]
  set in_setup [worst_slack $inputs max slow]
  set in_hold [worst_slack $inputs min fast]
  foreach {label value} [list "enable setup" $ena_setup "enable hold" $ena_hold "input setup" $in_setup "input hold" $in_hold] {
    if {$value eq ""} {
      lappend failures "$name: no $label path"
    } elseif {$value < 0} {
      lappend failures [format "%s: %s slack %.1f ps" $name $label $value]
    }
  }
  if {[lindex $slews 0] > $::env(MACRO_SLEW_LIMIT_PS)} {
    lappend failures [format "%s: clock slew %.1f ps at TT over %s ps" $name [lindex $slews 0] $::env(MACRO_SLEW_LIMIT_PS)]
  }
  if {$lead < $::env(MACRO_LEAD_LIMIT_PS)} {
    lappend failures [format "%s: lead %.1f ps at FF under %s ps" $name $lead $::env(MACRO_LEAD_LIMIT_PS)]
  }
  set figures [lmap value [list $ena_setup $ena_hold $in_setup $in_hold] {expr {$value eq "" ? "-" : [format %.1f $value]}}]
  puts $report [format "%-32s %-36s %7.1f %7.1f %7.1f %7.1f %8s %8s %8s %8s" $name $gate {*}$slews $lead {*}$figures]
}
if {$macros == 0} {
  lappend failures "no macro in the design"
}
puts $report ""
if {[llength $failures] == 0} {
  puts $report "macro clocks: PASS, $macros macros"
} else {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  puts $report "macro clocks: FAIL, [llength $failures] findings"
}
close $report
if {[llength $failures] > 0} {
  error "macro clocks: [llength $failures] findings"
}
