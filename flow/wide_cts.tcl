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
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# MACRO CLOCK GATES
# Each macro's clock pin is driven by its own gate. The gates come off the clock here, so that the
# tree builder neither balances the macros with the registers nor builds a branch behind each gate,
# and go back onto the register tree below at the macro's tap.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  lappend macro_gates [list $inst $pin $gate]
  [$gate findITerm CLK] disconnect
}

# TRUNK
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

# REGISTER GATES AMONG THEIR SINKS
# A gate left where placement put it, next to its enable logic, starts its branch away from its
# registers, and the branch's long first wire is clock path that no other bank shares. Each gate
# of the registers goes to the middle of its sinks, or, where they lie far apart, a copy of the gate
# goes to each cluster of them.
source [file join [file dirname [info script]] lp_gates.tcl]
detailed_placement

# TREE
clock_tree_synthesis {*}$::env(CTS_ARGS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# MACRO TAPS
# Each gate is fed from the net CTS_MACRO_LEVELS buffers above the ungated leaf of the register tree
# nearest to its macro's clock pin. The gate and the macro's clock buffer are placed beside the pin,
# so that the tree buffer drives the long wire and the gate only the short one to the buffer.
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

# The clock row that the floorplan left above the inner macro, nearest the pin: its y, east end and
# orientation.
proc clock_row {pin_x pin_y} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    if {![string match clock_row_* [$row getName]]} continue
    set box [$row getBBox]
    set distance [expr {abs([$box xMax] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$found eq "" || $distance < [lindex $found 0]} {
      set found [list $distance [$box yMin] [$box xMax] [$row getOrient]]
    }
  }
  if {$found eq ""} {
    error "no clock row for the clock pin at $pin_x $pin_y"
  }
  return [lrange $found 1 end]
}
set sram_report [open $::env(REPORTS_DIR)/sram_clocks.txt w]
set index 0
foreach entry $macro_gates {
  lassign $entry macro pin gate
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
  [$gate findITerm CLK] connect $net

  set name sram_clock_$index
  set gated_net [$pin getNet]
  $gated_net setSigType CLOCK
  $pin disconnect
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  set box [$macro getBBox]
  if {$pin_x <= ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {int([$box xMin] - $::env(MACRO_HALO) * $dbu) - [$macro_buffer getWidth]}]
  } else {
    set buffer_x [expr {int([$box xMax] + $::env(MACRO_HALO) * $dbu)}]
  }
  if {$buffer_x >= $band_llx && $buffer_x + [$macro_buffer getWidth] <= $band_urx} {
    $buffer setLocation $buffer_x [expr {$pin_y - [$macro_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $gate setLocation $buffer_x [expr {$pin_y + [$macro_buffer getHeight] / 2}]
    $gate setPlacementStatus PLACED
  } else {
    # The pin faces the back of another macro, some 40 um from the band, so the buffer and the gate
    # stand in the clock row above the inner macro, fixed there.
    lassign [clock_row $pin_x $pin_y] row_y row_x row_orient
    set buffer_x [expr {$row_x - [$macro_buffer getWidth]}]
    foreach {inst x} [list $buffer $buffer_x $gate [expr {$buffer_x - [[$gate getMaster] getWidth]}]] {
      $inst setOrient $row_orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
    }
    # The floorplan kept the buffer's sites under the keep-out until now.
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$keep yMin] != $row_y || [$keep xMin] >= $row_x || [$keep xMax] <= $buffer_x} continue
      set corners [list [$keep xMin] [$keep yMin] [$keep xMax] [$keep yMax]]
      odb::dbBlockage_destroy $blockage
      odb::dbBlockage_create $block $row_x [lindex $corners 1] [lindex $corners 2] [lindex $corners 3]
      if {[lindex $corners 0] < $buffer_x - [[$gate getMaster] getWidth]} {
        odb::dbBlockage_create $block [lindex $corners 0] [lindex $corners 1] \
          [expr {$buffer_x - [[$gate getMaster] getWidth]}] [lindex $corners 3]
      }
    }
  }
  puts $sram_report [format "%s by %s and %s from %s, %d levels above %s, %.1f um from the pin" \
    [$macro getName] [$gate getName] $name [$net getName] $level [$leaf getName] [expr {$distance / double($dbu)}]]
  incr index
}
close $sram_report
global_connect
detailed_placement

# TIMING AFTER THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# MACRO LEAD
# The macro must lead the registers that launch into it by at least CTS_MACRO_LEAD at FF, gate and
# buffer included. A lead of CTS_MACRO_LEAD_AIM covers the macro's 55 ps input hold without delay
# cells, so a gate whose macro leads by less moves one level up the tree, at most CTS_MACRO_ROUNDS
# times. It never moves onto the trunk, whose nets run along the band's centre line and would carry
# the macro clocks across the sampler's crowded middle.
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

proc macro_lead {macro} {
  set registers [input_registers $macro]
  if {[llength $registers] == 0} {
    error "no registers found that launch into [$macro getName]"
  }
  set own [clock_midpoint [get_pins [$macro getName]/clk]]
  set first [tcl::mathfunc::min {*}[lmap register $registers {clock_midpoint [get_pins $register]}]]
  expr {$first - $own}
}

set sram_report [open $::env(REPORTS_DIR)/sram_clocks.txt a]
for {set round 1} {$round <= $::env(CTS_MACRO_ROUNDS)} {incr round} {
  set moved 0
  foreach entry $macro_gates {
    lassign $entry macro pin gate
    set lead [macro_lead $macro]
    if {$lead >= $::env(CTS_MACRO_LEAD_AIM)} continue
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || [[$upper_driver getInst] getName] in $trunk} {
      puts $sram_report [format "round %d: %s leads its first register by %.1f ps at FF, and its gate stays below the trunk" \
        $round [$macro getName] $lead]
      continue
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper
    puts $sram_report [format "round %d: %s led its first register by %.1f ps at FF, %s moves up to %s" \
      $round [$macro getName] $lead [$gate getName] [$upper getName]]
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}
close $sram_report

# REGISTER BRANCHES
# The tree builder balances the branches behind the register gates against the ungated registers only
# coarsely. Each branch, a register gate or an ungated leaf buffer, is brought towards the mean clock
# arrival of all registers at FF, weighted by their number, on the mean of a sample of its registers.
# A branch more than CTS_BRANCH_TOLERANCE late moves one level up the tree, never onto the trunk, and
# one as early takes a delay buffer ahead of its input; either change is undone if it leaves the
# branch further off.
proc branch_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf "NULL"
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    if {$leaf eq "NULL"} {
      set leaf $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $leaf
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_midpoint [get_pins $pin]]}]
  }
  expr {$total / [llength $pins]}
}

# Input pin of a branch root: CLK of a gate, A of a leaf buffer.
proc root_input {root} {
  set pin [$root findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$root findITerm A]
  }
  return $pin
}

set samples [dict create]
set sizes [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  set root [branch_root $inst]
  if {$root eq "NULL"} continue
  set key [$root getName]
  dict incr sizes $key
  if {![dict exists $samples $key] || [llength [dict get $samples $key]] < $::env(CTS_BRANCH_SAMPLE)} {
    dict lappend samples $key "[$inst getName]/CLK"
  }
}
set means [dict create]
set weighted 0.0
set registers 0
dict for {key pins} $samples {
  dict set means $key [mean_arrival $pins]
  set weighted [expr {$weighted + [dict get $means $key] * [dict get $sizes $key]}]
  incr registers [dict get $sizes $key]
}
set reference [expr {$weighted / $registers}]
set delay_master [$db findMaster $::env(CTS_BRANCH_DELAY_CELL)]

# Branches that launch into a macro. Moving one up brings its registers towards the macro's own tap
# and eats the macro's lead, so such a move is undone where it leaves a macro under the lead aim and
# below its lead before the move.
set feeds [dict create]
foreach entry $macro_gates {
  set macro [lindex $entry 0]
  foreach register [input_registers $macro] {
    set root [branch_root [$block findInst [string range $register 0 [expr {[string last / $register] - 1}]]]]
    if {$root eq "NULL"} continue
    set key [$root getName]
    if {![dict exists $feeds $key] || $macro ni [dict get $feeds $key]} {
      dict lappend feeds $key $macro
    }
  }
}

set branch_report [open $::env(REPORTS_DIR)/register_branches.txt w]
puts $branch_report [format "%d registers on %d branches, mean clock arrival %.1f ps at FF" $registers [dict size $means] $reference]
set delays 0
dict for {key mean} $means {
  set off [expr {$mean - $reference}]
  if {abs($off) <= $::env(CTS_BRANCH_TOLERANCE)} continue
  set root [$block findInst $key]
  set input [root_input $root]
  set net [$input getNet]
  set pins [dict get $samples $key]
  if {$off > 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || [[$upper_driver getInst] getName] in $trunk} {
      puts $branch_report [format "%s: %+.1f ps, %d registers, stays below the trunk" $key $off [dict get $sizes $key]]
      continue
    }
    set fed [expr {[dict exists $feeds $key] ? [dict get $feeds $key] : {}}]
    set leads [lmap macro $fed {macro_lead $macro}]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set moved [expr {[mean_arrival $pins] - $reference}]
    set cut {}
    foreach macro $fed before $leads {
      set after [macro_lead $macro]
      if {$after < $::env(CTS_MACRO_LEAD_AIM) && $after < $before} {
        lappend cut [format "%s from %.1f to %.1f ps" [$macro getName] $before $after]
      }
    }
    if {[llength $cut] > 0} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      puts $branch_report [format "%s: %+.1f ps, %d registers, one level up would cut the lead of %s, stays" \
        $key $off [dict get $sizes $key] [join $cut ", "]]
    } elseif {abs($moved) >= abs($off)} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      puts $branch_report [format "%s: %+.1f ps, %d registers, %+.1f ps one level up, stays" $key $off [dict get $sizes $key] $moved]
    } else {
      puts $branch_report [format "%s: %+.1f ps, %d registers, moves up to %s, %+.1f ps" $key $off [dict get $sizes $key] [$upper getName] $moved]
    }
  } else {
    set name branch_delay_$delays
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    lassign [$root getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set moved [expr {[mean_arrival $pins] - $reference}]
    if {abs($moved) >= abs($off)} {
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      puts $branch_report [format "%s: %+.1f ps, %d registers, %+.1f ps with a delay buffer, stays" $key $off [dict get $sizes $key] $moved]
    } else {
      incr delays
      puts $branch_report [format "%s: %+.1f ps, %d registers, delayed by %s, %+.1f ps" $key $off [dict get $sizes $key] $name $moved]
    }
  }
}
close $branch_report
global_connect
detailed_placement

# SCAN CHAINS
source [file join [file dirname [info script]] lp_scan_restitch.tcl]
report_clock_skew > $::env(REPORTS_DIR)/clock_skew_before_repair.txt

# REPAIR
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source [file join [file dirname [info script]] lp_hold_causes.tcl]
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

# MACRO LEAD AFTER THE LAST MOVE
# Repair and legalization move cells after the lead was set, so it is read again here.
estimate_parasitics -placement
set sram_report [open $::env(REPORTS_DIR)/sram_clocks.txt a]
set short {}
foreach entry $macro_gates {
  set macro [lindex $entry 0]
  set lead [macro_lead $macro]
  puts $sram_report [format "final: %s leads its first register by %.1f ps at FF" [$macro getName] $lead]
  if {$lead < $::env(CTS_MACRO_LEAD)} {
    lappend short [$macro getName]
  }
}
close $sram_report
if {[llength $short] > 0} {
  error "macro lead under $::env(CTS_MACRO_LEAD) ps at FF after the last move: $short"
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

# REPORTS
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]
