set block [ord::get_db_block]

proc scan_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc location {inst axis} {
  lassign [$inst getLocation] x y
  return [expr {$axis eq "x" ? $x : $y}]
}

proc by_height {flops descending} {
  set keyed [lmap inst $flops {list [location $inst y] [location $inst x] $inst}]
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  return [lmap entry [lsort $order -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# The RTL ties scan_out low. The port leaves its tie net, and a tie cell that then drives nothing goes.
proc attach_scan_out {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  $port connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
  set loads [lsearch -all -inline -not [lmap pin [$old getITerms] {$pin isOutputSignal}] 1]
  if {[llength $loads] > 0} return
  foreach pin [$old getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $old
}

# CHAINS BY LOCATION
# The clk flops are cut into strips of equal count from west to east, one chain each, and the
# last chain takes every pclk flop. Within a strip the order runs by height, up and down in turn.
set core_flops [scan_flops clk]
set apb_flops [scan_flops pclk]
set all_scan [lsearch -all -inline [lmap inst [$block getInsts] {string match SDFH* [[$inst getMaster] getName]}] 1]
if {[llength $core_flops] + [llength $apb_flops] != [llength $all_scan]} {
  error "scan flops on neither or both clocks: [llength $all_scan] in all, [llength $core_flops] on clk, [llength $apb_flops] on pclk"
}

set strips $::env(SCAN_CHAINS_CLK)
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {list [location $inst x] $inst}]] {lindex $entry 1}]
set chains {}
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $strips}]
  set last [expr {($chain + 1) * [llength $by_x] / $strips - 1}]
  lappend chains [list clk [by_height [lrange $by_x $first $last] [expr {$chain % 2}]]]
}
lappend chains [list pclk [by_height $apb_flops 0]]

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tpolarity\tfirst\tlast"
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $order "$index [$inst getName]"
  }
  attach_scan_out "scan_out\[$index\]" $previous
  # Every SDFH stage drives its successor from QN, so an odd length inverts the chain.
  set polarity [expr {[llength $flops] % 2 ? "inverting" : "non-inverting"}]
  puts $report [join [list $index $clock [llength $flops] $polarity [[lindex $flops 0] getName] [[lindex $flops end] getName]] \t]
  incr index
}
close $report
close $order
puts "SCAN stitched [llength $all_scan] flops into $index chains"
