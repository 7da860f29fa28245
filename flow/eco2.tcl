source [file join [file dirname [info script]] corners.tcl]
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set log [open $reports/eco2.txt w]
source $::env(PATCH_CELLS_TCL)

proc fail {message} {
  puts $::log "error: $message"
  close $::log
  error $message
}

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts $log "start: [dict size $start_cells] cells in [file tail $::env(START_DB)]"

# QUERIES
# Flops keep the RTL name with the synthesis suffix, and brackets are escaped in the database.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$_" $name]
  if {$cut > 0 && [regexp {\$_[A-Z]+_[A-Z]+_$} $name]} {
    dict set registers [string map {\\[ [ \\] ]} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "register $name is not in the start layout"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  $iterm getNet
}

proc source_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc driver {net} {
  [source_pin $net] getInst
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    fail "[$inst getName] is $master, not $pattern"
  }
}

# The output of an inverter that the net drives.
proc inverted {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  fail "net [$net getName] drives no inverter"
}

# The output of a gate whose inputs are exactly the given nets.
proc gate_of {pattern nets} {
  set wanted [lsort [lmap net $nets {$net getName}]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    if {[lsort $inputs] eq $wanted} {
      return [pin_net $inst Y]
    }
  }
  fail "no $pattern gate on [join $wanted {, }]"
}

# The nets that an OR tree reads, through OR gates only.
proc or_leaves {net} {
  set inst [driver $net]
  if {![string match OR* [[$inst getMaster] getName]]} {
    return [list [$net getName]]
  }
  set leaves {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend leaves {*}[or_leaves [$pin getNet]]
    }
  }
  return $leaves
}

proc port_buffer_output {name} {
  set bterm [$::block findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    fail "port $name has no port buffer"
  }
  pin_net [[lindex $loads 0] getInst] Y
}

# PATCH INPUTS
set taps [dict create]
proc tap {name net} {
  dict set ::taps $name $net
}

# TOPK: the load muxes of cfg_top_k take the applied value on pin B1 (bits 5 and 6) and, for bit 0,
# TOPK[0] or TOPK == 0 on pin A2 ahead of the clamp above K.
foreach bit {0 5 6} {
  set mux($bit) [driver [pin_net [register u_apb.cfg_top_k\[$bit\]] D]]
  expect_master $mux($bit) AO32*
}
foreach bit {0 1 2 3 4 5 6} {
  set top_k_qn($bit) [pin_net [register u_apb.top_k\[$bit\]] QN]
}
tap top_k_qn_5 $top_k_qn(5)
tap top_k_qn_6 $top_k_qn(6)
tap top_k_low_zero [gate_of AND5* [list $top_k_qn(0) $top_k_qn(1) $top_k_qn(2) $top_k_qn(3) $top_k_qn(4)]]
foreach bit {5 6} {
  set present [pin_net $mux($bit) B1]
  if {$present ne [inverted $top_k_qn($bit)]} {
    fail "B1 of [$mux($bit) getName] is not TOPK\[$bit\]"
  }
  tap top_k_$bit $present
}

# ID: the read data of prdata[8] is loaded through an AO21 whose A2 is the inverted decode, and the
# ID decode is the OR tree of PADDR[11:2] behind the port buffers.
set prdata_8 [register u_apb.prdata\[8\]]
set load_8 [driver [pin_net $prdata_8 D]]
expect_master $load_8 AO21*
if {[pin_net $load_8 A1] ne [inverted [pin_net $prdata_8 QN]]} {
  fail "A1 of [$load_8 getName] is not prdata\[8\]"
}
tap decode_n [pin_net $load_8 A2]
tap prdata_8_d [pin_net $prdata_8 D]
set address {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend address [[port_buffer_output paddr\[$bit\]] getName]
}
set address_nonzero NULL
foreach iterm [[port_buffer_output paddr\[2\]] getITerms] {
  set net [$iterm getNet]
  set frontier [list [$iterm getInst]]
  while {[llength $frontier] > 0} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {![string match OR* [[$inst getMaster] getName]]} {
      continue
    }
    set out [pin_net $inst Y]
    if {[lsort [or_leaves $out]] eq [lsort $address]} {
      set address_nonzero $out
      break
    }
    foreach load [$out getITerms] {
      if {[$load isInputSignal]} {
        lappend frontier [$load getInst]
      }
    }
  }
}
if {$address_nonzero eq "NULL"} {
  fail "no OR tree of PADDR\[11:2\]"
}
tap address_nonzero $address_nonzero

# TOKEN FLAG
set tok_saturated [register u_sampler.tok_saturated_q]
tap tok_saturated_qn [pin_net $tok_saturated QN]
set port_buffer [driver [[$block findBTerm tok_data\[31\]] getNet]]
expect_master $port_buffer BUF*

foreach input $patch_inputs {
  if {![dict exists $taps $input]} {
    fail "patch input $input has no net in the start layout"
  }
  puts $log [format "tap    %-18s %s" $input [[dict get $taps $input] getName]]
}

# PATCH OUTPUTS AND REWIRES
set drives [dict create]
dict set drives applied_5 [$mux(5) findITerm B1]
dict set drives applied_6 [$mux(6) findITerm B1]
dict set drives prdata_8_next [$prdata_8 findITerm D]
dict set drives tok_flag [$port_buffer findITerm A]
foreach output $patch_outputs {
  if {![dict exists $drives $output]} {
    fail "patch output $output has no load"
  }
  set load [dict get $drives $output]
  puts $log [format "drive  %-18s %s/%s" $output [[$load getInst] getName] [[$load getMTerm] getName]]
}
set rewires [list [list [$mux(0) findITerm A2] [inverted $top_k_qn(0)]]]

# START TIMING
# The 2.0 parasitics, for the flag register's clock against the port registers (5% of the period).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF_STEM)_$corner.spef
}
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
set period [get_property $clock period]
set clock_pins [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set port_register_pins [dict create]
foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $inst]/CLK
  if {[dict exists $clock_pins $name]} {
    dict set port_register_pins $name [dict get $clock_pins $name]
  }
}
proc clock_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    fail "unparsed arrival at [get_full_name $pin]: $text"
  }
  return $late
}
set flag_clock [get_pins [get_full_name [sta::find_instance [$tok_saturated getName]]]/CLK]
set window [expr {max(0.05 * $period, 30.0)}]
foreach scene {slow fast} {
  set arrivals [lmap pin [dict values $port_register_pins] {clock_arrival $scene $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set flag [clock_arrival $scene $flag_clock]
  puts $log [format "clock  %-5s flag register at %.1f ps, mean of %d port registers %.1f ps, off by %.1f (window %.1f)" \
    $scene $flag [llength $arrivals] $mean [expr {$flag - $mean}] $window]
  if {abs($flag - $mean) > $window} {
    fail "the flag register's clock lies outside the port-register window at $scene"
  }
}

# SPARE ASSIGNMENT
# Each patch cell takes the nearest free spare of its type, to the mean place of the pins that it joins.
# The token bit goes first, since its pin has the fewest groups near it.
proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d\d)_([a-z0-9]+)$} [$inst getName] -> group kind] && $kind ni {tie flop}} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set order {}
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[lsearch -exact $pins tok_flag] >= 0} {
    set order [linsert $order 0 $cell]
  } else {
    lappend order $cell
  }
}
set spares [dict create]
foreach cell $order {
  lassign $cell master name pins
  set points {}
  foreach {pin bit} $pins {
    if {[dict exists $taps $bit]} {
      lappend points [place_of [source_pin [dict get $taps $bit]]]
    } elseif {[dict exists $drives $bit]} {
      lappend points [place_of [dict get $drives $bit]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best NULL
  foreach inst [dict get $free $master] {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare $master for $name"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set spares $name $best
  puts $log [format "spare  %-16s %-24s %s, %.1f um from the mean of its pins" $name [$best getName] $master \
    [expr {$best_distance / 1000.0}]]
}

# PATHS BEFORE THE CHANGE
# Through every net that the change will touch, on the 2.0 parasitics.
source [file join [file dirname [info script]] eco2_slack.tcl]
set before [dict create]
foreach net [concat [dict values $taps] [lmap load [dict values $drives] {$load getNet}]] {
  dict set before [$net getName] 1
}
foreach rewire $rewires {
  lassign $rewire iterm net
  dict set before [[$iterm getNet] getName] 1
  dict set before [$net getName] 1
}
foreach inst [dict values $spares] {
  regexp {^(spare_\d\d)_} [$inst getName] -> group
  dict set before ${group}_low 1
}
report_net_slacks $log "paths through the nets to change, 2.0 layout" [dict keys $before]

# WIRING
# Spare inputs leave their group's tie net for the patch nets. Every net whose pins change is
# routed again; the rest of the layout keeps its wires.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
set patch_nets [dict create]
proc patch_net {bit} {
  if {[dict exists $::taps $bit]} {
    return [dict get $::taps $bit]
  }
  if {![dict exists $::patch_nets $bit]} {
    dict set ::patch_nets $bit [odb::dbNet_create $::block eco2_$bit]
  }
  dict get $::patch_nets $bit
}
# Spares carry dont_touch against repair, which also bars new connections: lift it for the move.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $keep
}

foreach cell $order {
  lassign $cell master name pins
  set inst [dict get $spares $name]
  foreach {pin bit} $pins {
    set iterm [$inst findITerm $pin]
    set net [patch_net $bit]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        fail "spare [$inst getName] already drives [[$iterm getNet] getName]"
      }
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch 1
      touch $net
      if {[dict exists $drives $bit]} {
        move_pin [dict get $drives $bit] $net
      }
    } else {
      if {![string match spare_*_low [[$iterm getNet] getName]]} {
        fail "spare [$inst getName]/$pin is not on its tie net"
      }
      move_pin $iterm $net
    }
  }
}
foreach rewire $rewires {
  lassign $rewire iterm net
  puts $log [format "rewire %s/%s from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$iterm getNet] getName] [$net getName]]
  move_pin $iterm $net
}

# METAL ONLY
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  fail "$changed cells differ from the start layout"
}
puts $log "cells: none added, removed, moved or resized; [dict size $touched] nets to route"

# PLANNED PATHS BEFORE ROUTING
# Wires estimated from placement, since the new nets have no parasitics yet.
estimate_parasitics -placement
foreach {scene kind} {slow max fast min} {
  with_output_to_variable text {report_checks -path_delay $kind -scene $scene -to [get_ports tok_data[31]] \
    -fields {slew cap} -digits 1}
  puts $log "planned port path, $scene corner, $kind:\n$text"
}

# PATCHED DATABASE
set handle [open $reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $::env(RESULTS_DIR)/patched.def
close $log
