source [file join [file dirname [info script]] corners.tcl]
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set log [open $reports/eco1.txt w]
source $::env(PATCH_CELLS_TCL)

# START STATE
# Every start cell's master and place, to prove at the end that none moved or changed.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts $log "start: [dict size $start_cells] cells in [file tail $::env(START_DB)]"

# REGISTERS BY RTL NAME
# Flops keep the RTL name with the synthesis suffix ($_DFF_P_ and the like), and brackets are
# escaped in the database. Copies that repair made (a further _N) are not the register.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$_" $name]
  if {$cut > 0 && [regexp {\$_[A-Z]+_[A-Z]+_$} $name]} {
    set rtl_name [string map {\\[ [ \\] ]} [string range $name 0 [expr {$cut - 1}]]]
    if {[dict exists $registers $rtl_name]} {
      error "two flops of the start layout are register $rtl_name"
    }
    dict set registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the start layout"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  $iterm getNet
}

# An input port reaches the logic through its port buffer, so the patch takes the buffer's output.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the start layout"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name has no port buffer"
  }
  pin_net [[lindex $loads 0] getInst] Y
}

# PATCH INPUTS
# Each input of the patch logic is a net of the start layout: a flop's QN, the present D net of a
# flop whose next state the patch changes, or a port.
set taps [dict create]
proc tap {bit net} {
  dict set ::taps $bit $net
}

for {set bit 0} {$bit < 24} {incr bit} {
  tap issued_key\[$bit\] [pin_net [register u_sampler.key_1_q\[$bit\]] D]
  tap key0_qn\[$bit\] [pin_net [register u_sampler.buffer_key_q\[0\]\[$bit\]] QN]
  tap key1_qn\[$bit\] [pin_net [register u_sampler.key_1_q\[$bit\]] QN]
}
for {set bit 0} {$bit < 16} {incr bit} {
  tap temp_qn\[$bit\] [pin_net [register u_sampler.temp_q\[$bit\]] QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
  tap phase_qn\[$bit\] [pin_net [register u_sampler.phase_q\[$bit\]] QN]
}
for {set bit 0} {$bit < 7} {incr bit} {
  tap last_d\[$bit\] [pin_net [register u_sampler.last_q\[$bit\]] D]
  tap issue_d\[$bit\] [pin_net [register u_sampler.issue_q\[$bit\]] D]
}
tap valid0_qn [pin_net [register u_sampler.buffer_valid_q\[0\]] QN]
tap stage1_qn [pin_net [register u_sampler.stage_valid_q\[1\]] QN]
tap tok_full_qn [pin_net [register u_sampler.tok_full_q] QN]
tap core_open_qn [pin_net [register u_core_reset.port_open\[2\]] QN]
tap tok_ready [port_net tok_ready]
tap config_rst_qn [pin_net [register u_core_reset.rst_leaf\[0\]] QN]
tap status_req_d [pin_net [register u_config.status_req] D]
tap status_req_qn [pin_net [register u_config.status_req] QN]
tap status_ack_d [pin_net [register u_apb.status_ack] D]
tap status_ack_qn [pin_net [register u_apb.status_ack] QN]
tap apb_rst_qn [pin_net [register u_apb_reset.rst_leaf] QN]
tap apb_open_qn [pin_net [register u_apb_reset.port_open] QN]
tap psel [port_net psel]
tap penable [port_net penable]
for {set bit 2} {$bit < 12} {incr bit} {
  tap paddr\[$bit\] [port_net paddr\[$bit\]]
}
set prdata_bits {2 8 9}
for {set bit 0} {$bit < 3} {incr bit} {
  tap prdata_d\[$bit\] [pin_net [register u_apb.prdata\[[lindex $prdata_bits $bit]\]] D]
}

# START TIMING
# The start layout's worst hold, on wires extracted as below, bounds the ECO's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/start.spef
}
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set start_hold [sta::worst_slack -min]
puts $log [format "start: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] $start_hold]

global_route -start_incremental

# NEW REGISTERS
# Scan flops named as synthesis names them, each on the clock leaf net of a start flop of its clock
# (the token register's gated clock for the token's flag), with that flop's scan enable.
set flop_master [$db findMaster $::env(ECO_FLOP)]
set new_registers {
  {u_sampler.saturated_pass_q $_DFFE_PP_ u_sampler.issuing_q pass_qn pass_next}
  {u_sampler.tok_saturated_q $_DFF_P_ u_sampler.tok_index_q[0] tok_saturated_qn tok_saturated_next}
  {u_config.saturated_last $_DFFE_PP_ u_config.token_count[0] last_qn last_next}
  {u_config.status_saturated $_DFFE_PP_ u_config.status_tokens[0] status_saturated_qn status_saturated_next}
  {u_apb.saturated $_DFFE_PP_ u_apb.token_count[0] saturated_qn saturated_next}
}
set new_insts {}
set new_flops {}
set drives [dict create]
foreach entry $new_registers {
  lassign $entry name suffix reference output input
  set inst [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]$suffix]
  set reference [register $reference]
  [$inst findITerm CLK] connect [pin_net $reference CLK]
  [$inst findITerm SE] connect [pin_net $reference SE]
  set net [odb::dbNet_create $block eco1_[string map {. _} $name]_qn]
  [$inst findITerm QN] connect $net
  tap $output $net
  dict set drives $input [$inst findITerm D]
  lappend new_insts $inst
  lappend new_flops [list $inst [[[$reference findITerm CLK] getNet] getSigType] [lindex [split $name .] 0]]
}

# Outputs that replace the D net of a start flop.
for {set bit 0} {$bit < 7} {incr bit} {
  dict set drives issue_next\[$bit\] [[register u_sampler.issue_q\[$bit\]] findITerm D]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set drives prdata_next\[$bit\] [[register u_apb.prdata\[[lindex $prdata_bits $bit]\]] findITerm D]
}
foreach bit $patch_outputs {
  if {![dict exists $drives $bit]} {
    error "patch output $bit has no load"
  }
}

# PATCH CELLS
set patch_nets [dict create]
proc patch_net {bit} {
  if {[dict exists $::taps $bit]} {
    return [dict get $::taps $bit]
  }
  if {![dict exists $::patch_nets $bit]} {
    set name eco1_[string map {[ _ ] {}} $bit]
    dict set ::patch_nets $bit [odb::dbNet_create $::block $name]
  }
  dict get $::patch_nets $bit
}

foreach input $patch_inputs {
  if {![dict exists $taps $input]} {
    error "patch input $input has no net in the start layout"
  }
}
foreach cell $patch_cells {
  lassign $cell master_name name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch cell $name: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco1_patch[string trim $name _]]
  foreach {pin bit} $pins {
    set net [patch_net $bit]
    [$inst findITerm $pin] connect $net
    if {[dict exists $drives $bit]} {
      set load [dict get $drives $bit]
      if {[$load getNet] ne "NULL"} {
        $load disconnect
      }
      $load connect $net
    }
  }
  lappend new_insts $inst
}
puts $log "patch: [llength $patch_cells] cells and [llength $new_registers] registers, [dict size $taps] nets tapped"

# PLACEMENT
# New cells go to their nets' centre of gravity, found by a few rounds of averaging over the pins
# of start cells and of the new cells placed so far, and then into the nearest run of fill that
# is wide enough. Only the fill under a new cell is taken out; the rest of each gap is filled again
# at the end. No start cell moves.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_places {net skip} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    if {[dict exists $::target [$inst getName]]} {
      lappend places [dict get $::target [$inst getName]]
    } elseif {[dict exists $::start_cells [$inst getName]]} {
      lappend places [centre $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $places
}

# Nets of many pins (clock leaves, scan enables) pull too little to count.
proc target_of {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set places [pin_places $net $inst]
    if {[llength $places] == 0 || [llength $places] > 40} continue
    set net_x 0.0
    set net_y 0.0
    foreach place $places {
      set net_x [expr {$net_x + [lindex $place 0]}]
      set net_y [expr {$net_y + [lindex $place 1]}]
    }
    set sum_x [expr {$sum_x + $net_x / [llength $places]}]
    set sum_y [expr {$sum_y + $net_y / [llength $places]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set target [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set place [target_of $inst]
    if {$place ne {}} {
      dict set target [$inst getName] $place
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $target [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
}

# Runs of fill, by row: abutting fill cells and the gaps that the ECO leaves.
set fill_masters $::env(FILL_CELLS)
set runs [dict create]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [[$row getSite] getWidth] [$box yMax]]
}
set fills [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {y cells} $fills {
  set cells [lsort -integer -index 0 $cells]
  set row_runs {}
  set start -1
  set end -1
  foreach cell $cells {
    lassign $cell x0 x1
    if {$x0 == $end} {
      set end $x1
    } else {
      if {$start >= 0} {
        lappend row_runs [list $start $end]
      }
      set start $x0
      set end $x1
    }
  }
  lappend row_runs [list $start $end]
  dict set runs $y $row_runs
}

proc place_in_fill {inst} {
  lassign [dict get $::target [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost 0
  dict for {y row_runs} $::runs {
    set row_cost [expr {abs($y + $height / 2.0 - $target_y)}]
    if {$best ne {} && $row_cost >= $best_cost} continue
    lassign [dict get $::rows $y] orient row_x site
    foreach run $row_runs {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {round(($target_x - $width / 2.0 - $row_x) / $site) * $site + $row_x}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set cost [expr {$row_cost + abs($x + $width / 2.0 - $target_x)}]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $y $x]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "no fill run fits [$inst getName]"
  }
  lassign $best y x
  lassign [dict get $::rows $y] orient
  foreach cell [dict get $::fills $y] {
    lassign $cell x0 x1 fill
    if {$x0 < $x + $width && $x1 > $x} {
      if {$fill in $::removed_fill} continue
      lappend ::removed_fill $fill
    }
  }
  set kept {}
  foreach run [dict get $::runs $y] {
    lassign $run x0 x1
    if {$x0 <= $x && $x + $width <= $x1} {
      if {$x > $x0} {
        lappend kept [list $x0 $x]
      }
      if {$x1 > $x + $width} {
        lappend kept [list [expr {$x + $width}] $x1]
      }
    } else {
      lappend kept $run
    }
  }
  dict set ::runs $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

set removed_fill {}
set displacement 0.0
foreach inst $new_insts {
  set displacement [expr {max($displacement, [place_in_fill $inst])}]
}
proc take_out_fill {} {
  foreach name $::removed_fill {
    set fill [$::block findInst $name]
    if {$fill ne "NULL"} {
      odb::dbInst_destroy $fill
    }
  }
}

take_out_fill
puts $log "placement: [llength $new_insts] cells in fill runs, [llength $removed_fill] fill cells taken out,\
  largest distance from target [format %.1f [expr {$displacement / [$block getDbUnitsPerMicron]}]] um"

# SCAN CHAINS
# Each new clk flop joins the nearest clk chain of those at the shortest length, so that the chains
# stay within one flop of each other, and the pclk flop joins the pclk chain. A flop goes in ahead
# of the chain member where it adds least wire, and takes over that member's SI net (with any hold
# cells on it), while the member's SI moves to the new flop's QN.
set chain_clock [dict create]
set handle [open $::env(START_CHAINS)]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  lassign [split $line \t] index clock
  dict set chain_clock $index $clock
}
close $handle
set chains [dict create]
set handle [open $::env(START_ORDER)]
foreach line [split [string trim [read $handle]] \n] {
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "scan flop [lindex $line 1] is not in the start layout"
  }
  dict lappend chains [lindex $line 0] $inst
}
close $handle

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set chain_ends {}
foreach entry [lsort -index 2 $new_flops] {
  lassign $entry inst clock_type domain
  set clock [expr {$domain eq "u_apb" ? "pclk" : "clk"}]
  set candidates [dict keys [dict filter $chain_clock value $clock]]
  set shortest [tcl::mathfunc::min {*}[lmap chain $candidates {llength [dict get $chains $chain]}]]
  set best {}
  foreach chain $candidates {
    set members [dict get $chains $chain]
    if {[llength $members] != $shortest} continue
    set near [tcl::mathfunc::min {*}[lmap member $members {distance $inst $member}]]
    if {$best eq {} || $near < [lindex $best 1]} {
      set best [list $chain $near]
    }
  }
  set chain [lindex $best 0]
  set members [dict get $chains $chain]
  set position 1
  set best_cost {}
  for {set index 1} {$index < [llength $members]} {incr index} {
    set before [lindex $members [expr {$index - 1}]]
    set after [lindex $members $index]
    set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
    if {$best_cost eq {} || $cost < $best_cost} {
      set best_cost $cost
      set position $index
    }
  }
  set after [lindex $members $position]
  set si [$after findITerm SI]
  lappend chain_ends $si
  set net [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $net
  $si connect [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert $members $position $inst]
  puts $log "scan: [$inst getName] into chain $chain ahead of [$after getName], [llength $members] -> [expr {[llength $members] + 1}]"
}

set chain_report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_report "chain\tclock\tlength\tpolarity\tfirst\tlast\tleaves"
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index]
  set crossings 0
  set leaf ""
  foreach inst $flops {
    set this_leaf [[[$inst findITerm CLK] getNet] getName]
    if {$this_leaf ne $leaf} {
      incr crossings
      set leaf $this_leaf
    }
    puts $order "$index [$inst getName]"
  }
  set polarity [expr {[llength $flops] % 2 ? "inverting" : "non-inverting"}]
  puts $chain_report [join [list $index [dict get $chain_clock $index] [llength $flops] $polarity \
    [[lindex $flops 0] getName] [[lindex $flops end] getName] $crossings] \t]
}
close $chain_report
close $order

# ROUTING
# Every net of a new cell, and so every net that gained or lost a pin, loses its wires and is
# routed again, and the router loads the other wires as they stand.
global_connect
proc touched_nets {insts} {
  set touched [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc route_again {touched} {
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

set rerouted [touched_nets $new_insts]
route_again $rerouted
puts $log "route: [dict size $rerouted] nets routed again"

# TIMING ON THE ROUTED WIRES
# As in the block's own ECO, the extraction is written out and read back for each corner.
proc extract_and_time {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS_DIR)/extracted.spef
  }
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}

# Ends of the new paths: the new flops' D and SI, the D of the start flops whose next state changed,
# and the SI of each chain member that a new flop now feeds.
# The flops of the clock leaves that gained a new flop count too, since their leaf is routed again.
proc new_ends {} {
  set ends [dict create]
  set flops [lmap entry $::new_flops {lindex $entry 0}]
  foreach inst $flops {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      set leaf_flop [$iterm getInst]
      foreach pin {D SI} {
        set end [$leaf_flop findITerm $pin]
        if {$end ne "NULL"} {
          dict set ends $end 1
        }
      }
    }
  }
  foreach iterm [concat $::chain_ends [dict values $::drives]] {
    dict set ends $iterm 1
  }
  dict keys $ends
}

proc sta_pin {iterm} {
  get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

proc end_slacks {} {
  set worst_setup {}
  set worst_hold {}
  foreach iterm [new_ends] {
    set pin [sta_pin $iterm]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$worst_setup eq {} || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq {} || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  list $worst_setup $worst_hold
}

proc status {} {
  lassign [end_slacks] setup hold
  format "new paths: setup %.1f ps, hold %.1f ps; block: setup %.1f ps, hold %.1f ps" \
    $setup $hold [sta::worst_slack -max] [sta::worst_slack -min]
}

# The worst setup and hold paths into the new ends, for the record.
proc report_new_paths {file} {
  set ranked {}
  foreach iterm [new_ends] {
    set pin [sta_pin $iterm]
    lappend ranked [list [get_property $pin slack_max] [get_property $pin slack_min] $pin]
  }
  with_output_to_variable text {
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
      report_checks -path_delay max -to [lindex $entry 2] -fields {slew cap fanout} -digits 1
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 4] {
      report_checks -path_delay min -to [lindex $entry 2] -digits 1
    }
  }
  set handle [open $file w]
  puts $handle $text
  close $handle
}

extract_and_time
puts $log "timing: [status]"
report_new_paths $reports/eco1_paths_routed.txt

# HOLD CELLS ON THE NEW PATHS
# An end of a new path under ECO_HOLD_MARGIN gets the smallest delay cell that covers its miss, where
# its setup slack can pay about three times that delay, placed into fill like the patch.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set added {}
  global_route -start_incremental
  foreach iterm [new_ends] {
    set pin [sta_pin $iterm]
    set name [get_full_name $pin]
    set slack [get_property $pin slack_min]
    if {$slack >= $::env(ECO_HOLD_MARGIN)} continue
    set miss [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
    foreach {cell delay} $::env(ECO_HOLD_CELLS) {
      set chosen $cell
      set cover $delay
      if {$delay >= $miss} break
    }
    if {[get_property $pin slack_max] < 3 * $cover} {
      puts $log "round $round: $name misses hold by [format %.1f $miss] ps, kept: setup slack\
        [format %.1f [get_property $pin slack_max]] ps"
      continue
    }
    # The cell is made here rather than by the resizer, whose insertion legalizes its neighbours.
    set index [llength $new_insts]
    set inst [odb::dbInst_create $block [$db findMaster $chosen] eco1_hold_$index]
    set net [odb::dbNet_create $block eco1_hold_${index}_net]
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    dict set target [$inst getName] [centre [$iterm getInst]]
    place_in_fill $inst
    lappend new_insts $inst
    lappend added $inst
  }
  if {[llength $added] == 0} {
    global_route -end_incremental
    puts $log "round $round: no hold cell needed"
    break
  }
  take_out_fill
  global_connect
  set touched [touched_nets $added]
  set rerouted [dict merge $rerouted $touched]
  route_again $touched
  extract_and_time
  puts $log "round $round: [llength $added] hold cells, [dict size $touched] nets routed again; [status]"
}

# FILL
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# START CELLS
# Every start cell is still there, with its master and place, except the fill under new cells.
set moved 0
set removed 0
set changed 0
foreach {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lindex $entry 0] ni $fill_masters} {
      incr removed
    }
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    incr changed
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 1 end]} {
    incr moved
    if {$moved <= 5} {
      puts $log "moved: $name from [lrange $entry 1 end] to [list {*}[$inst getLocation] [$inst getOrient]]"
    }
  }
}
set added_fill 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] in $fill_masters} {
    incr added_fill
  }
}
puts $log "cells: [llength $new_insts] added, $moved moved, $changed changed, $removed removed;\
  fill [llength $removed_fill] taken out and $added_fill added"
puts $log "nets: [dict size $rerouted] routed again"
puts $log "after: [status]"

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
with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
set limit_violations [regexp -all -line {VIOLATED} $limits]
puts $log "checks: $markers DRC markers, $::wiring_faults wiring faults, $limit_violations limit violations"
close $log

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

if {$moved > 0 || $changed > 0 || $removed > 0} {
  error "the ECO moved $moved, changed $changed and removed $removed start cells"
}
if {$markers > 0 || $::wiring_faults > 0 || $limit_violations > 0} {
  error "the ECO leaves $markers DRC markers, $::wiring_faults wiring faults and $limit_violations limit violations"
}
lassign [end_slacks] setup hold
if {$setup < 0 || [sta::worst_slack -max] < 0} {
  error "the ECO misses setup: [status]"
}
if {$hold < $::env(ECO_HOLD_MARGIN) || [sta::worst_slack -min] < min($start_hold, $::env(ECO_HOLD_MARGIN))} {
  error "the ECO leaves hold under its margin or under the start layout's: [status]"
}
