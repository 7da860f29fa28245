source [file join [file dirname [info script]] corners.tcl]
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The upper clock nets run on M5 and above, so the
# tree is built for that layer's resistance.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder would put the six macros on a branch of their own, clocked well ahead of their
# port registers. They come off the clock here and go back onto the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin
  $pin disconnect
}

# TRUNK
# Buffers on the core's centre line carry clk from the west pin to the middle of the band, where
# the tree starts. The band is the core between the two blockages of the macro groups.
set core [$block getCoreArea]
set band_llx [$core xMin]
set band_urx [$core xMax]
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  if {[$box xMin] <= [$core xMin]} {
    set band_llx [expr {max($band_llx, [$box xMax])}]
  } else {
    set band_urx [expr {min($band_urx, [$box xMin])}]
  }
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_x [expr {($band_llx + $band_urx) / 2}]
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set port_net [[$block findBTerm clk] getNet]
set port_loads [$port_net getITerms]
set stages $::env(CTS_TRUNK_STAGES)
set previous $port_net
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set name clk_trunk_$stage
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set x [expr {$band_llx + $stage * ($centre_x - $band_llx) / max(1, $stages - 1)}]
  $buffer setLocation $x [expr {$centre_y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend trunk $name
  set previous $net
}
foreach pin $port_loads {
  $pin disconnect
  $pin connect $previous
}
global_connect
set_dont_touch $trunk
detailed_placement

# TREE
# Branches behind the clock gates (the sorter and the sample buffer hold over 4,000 flops each)
# are built and balanced with the rest.
clock_tree_synthesis {*}$::env(CTS_ARGS) -root_buf $::env(CTS_ROOT_BUFFER)

# SRAM CLOCKS
# Each macro gets a buffer of its own at the nearest ungated leaf of the register tree, fed from
# the net CTS_MACRO_LEVELS buffers above that leaf, and the tree's own branches keep their load.
# One level above left three macros level with or after their port registers at FF, because the
# buffer drives a long wire to the pin, and their 50 ps hold then took about 850 delay cells. Two
# levels clock every macro ahead of its registers.
proc gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [[$input getNet] getSigType] ne "CLOCK"} continue
  set registers [lsearch -all [lmap pin [$net getITerms] {[$pin getMTerm] getName}] CLK]
  if {[llength $registers] == 0 || [gated $net]} continue
  lappend leaves [list $inst {*}[$inst getLocation]]
}

set macro_buffer [$db findMaster $::env(CTS_MACRO_BUFFER)]
set sram_report [open $::env(REPORTS_DIR)/sram_clocks.txt w]
set index 0
foreach pin $macro_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    lassign $leaf inst x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst $x $y
  }]] 0]
  lassign $nearest distance leaf leaf_x leaf_y
  set source $leaf
  for {set level 0} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
    set net [[$source findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set source [$driver getInst]
  }
  set name sram_clock_$index
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  puts $sram_report [format "%s by %s from %s, %d levels above %s, %.1f um from the pin" \
    [[$pin getInst] getName] $name [$net getName] $level [$leaf getName] [expr {$distance / double($dbu)}]]
  incr index
}
close $sram_report
global_connect
detailed_placement

# SCAN CHAINS
source [file join [file dirname [info script]] scan_restitch.tcl]

# TIMING AFTER THE TREE
# The SDC is read again, on estimated wires, so that the port budgets follow the tree. Every port
# gets a buffer of its own. Repair runs with scan_en free,
# so that the shift paths get their hold repair too; the case analysis comes back for the reports.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# SRAM CLOCK LEAD
# A macro far from its leaf can still be clocked after the registers that launch into it, because
# its buffer drives the long way round the macro group to the pin. Such a buffer is moved one level
# up the tree, at most twice, until the macro leads its earliest register by CTS_MACRO_LEAD at FF.
proc clock_midpoint {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "unparsed clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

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

set sram_report [open $::env(REPORTS_DIR)/sram_clocks.txt a]
for {set round 1} {$round <= 2} {incr round} {
  set moved 0
  foreach pin $macro_clocks {
    set macro [$pin getInst]
    set registers [input_registers $macro]
    if {[llength $registers] == 0} {
      error "no registers found that launch into [$macro getName]"
    }
    set own [clock_midpoint [get_pins [$macro getName]/clk]]
    set first [tcl::mathfunc::min {*}[lmap register $registers {clock_midpoint [get_pins $register]}]]
    if {$first - $own >= $::env(CTS_MACRO_LEAD)} continue
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    puts $sram_report [format "round %d: %s led its first register by %.1f ps at FF, %s moves up to %s" \
      $round [$macro getName] [expr {$first - $own}] [$buffer getName] [$upper getName]]
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}
close $sram_report
report_clock_skew > $::env(REPORTS_DIR)/clock_skew_before_repair.txt

unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
if {[sta::worst_slack -min] < 0} {
  error "hold repair ends at [format %.1f [sta::worst_slack -min]] ps within HOLD_BUFFER_PERCENT = $::env(HOLD_BUFFER_PERCENT)"
}
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

# REPORTS
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]
