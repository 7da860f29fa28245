set block [ord::get_db_block]

# CHAINS BY CLOCK STRUCTURE
# The first stitch, by location, let neighbours on a chain sit on different branches of the tree,
# and the skew between branches then needed a hold cell on most SI pins. Once the tree stands, the
# clk flops are grouped by the leaf net on their clock pin, so that each shift step runs between
# flops of one leaf. The groups are taken nearest first from the west end, the flops within a group
# likewise, and the sequence is cut into SCAN_CHAINS_CLK chains of equal length. The pclk chain keeps
# its order, since its whole tree has a few ps of skew.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {x y items} {
  set best -1
  set best_distance 0
  set index 0
  foreach item $items {
    lassign [lindex $item 0] item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Members of each chain from the first stitch, and its clock.
set chain_clock [dict create]
set handle [open $::env(PLACED_CHAINS)]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  lassign [split $line \t] index clock
  dict set chain_clock $index $clock
}
close $handle
set leaves [dict create]
set apb_chain {}
set clk_count 0
set handle [open $::env(PLACED_ORDER)]
foreach line [split [string trim [read $handle]] \n] {
  set index [lindex $line 0]
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "scan flop [lindex $line 1] of chain $index is not in the design"
  }
  if {[dict get $chain_clock $index] eq "pclk"} {
    lappend apb_chain $inst
  } else {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    incr clk_count
  }
}
close $handle

# Buffers and inverters that repair put on the first chains are taken off with them.
proc drop_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap pin [$net getITerms] {$pin isOutputSignal}] 1]
    if {[llength $loads] > 0} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [llength [$inst getITerms]] > 4} return
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::dropped
    set net $upstream
  }
}

# ORDER
set groups {}
dict for {leaf flops} $leaves {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend groups [list [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]] $leaf $flops]
}
set groups [lsort -integer -index {0 0} $groups]
set here [lindex $groups 0 0]
set sequence {}
while {[llength $groups] > 0} {
  set pick [nearest {*}$here $groups]
  set flops [lmap inst [lindex $groups $pick 2] {list [centre $inst] $inst}]
  set groups [lreplace $groups $pick $pick]
  while {[llength $flops] > 0} {
    set pick [nearest {*}$here $flops]
    set here [lindex $flops $pick 0]
    lappend sequence [lindex $flops $pick 1]
    set flops [lreplace $flops $pick $pick]
  }
}
if {[llength $sequence] != $clk_count} {
  error "ordered [llength $sequence] of $clk_count clk flops"
}

# STITCH
set strips $::env(SCAN_CHAINS_CLK)
set chains {}
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * [llength $sequence] / $strips}]
  set last [expr {($chain + 1) * [llength $sequence] / $strips - 1}]
  lappend chains [list clk [lrange $sequence $first $last]]
}
lappend chains [list pclk $apb_chain]

set dropped 0
set loose {}
foreach entry $chains {
  foreach inst [lindex $entry 1] {
    set pin [$inst findITerm SI]
    lappend loose [[$pin getNet] getName]
    $pin disconnect
  }
}
foreach index [dict keys $chain_clock] {
  set port [$block findBTerm "scan_out\[$index\]"]
  lappend loose [[$port getNet] getName]
  $port disconnect
}
foreach name [lsort -unique $loose] {
  drop_dead_drivers [$block findNet $name]
}
foreach index [dict keys $chain_clock] {
  set port [$block findBTerm "scan_in\[$index\]"]
  foreach pin [[$port getNet] getITerms] {
    error "scan_in\[$index\] still drives [[$pin getInst] getName] after the chains were taken off"
  }
}

set chain_report [open $::env(RESULTS_DIR)/scan_chains.tsv w]

puts $chain_report "chain\tclock\tlength\tpolarity\tfirst\tlast\tleaves"
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set crossings 0
  set leaf ""
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set this_leaf [[[$inst findITerm CLK] getNet] getName]
    if {$this_leaf ne $leaf} {
      incr crossings
      set leaf $this_leaf
    }
    puts $order "$index [$inst getName]"
  }
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  set polarity [expr {[llength $flops] % 2 ? "inverting" : "non-inverting"}]
  puts $chain_report [join [list $index $clock [llength $flops] $polarity [[lindex $flops 0] getName] \
    [[lindex $flops end] getName] $crossings] \t]
  incr index
}
close $chain_report
close $order
puts "SCAN restitched $clk_count clk flops from [dict size $leaves] leaves into $strips chains, $dropped chain buffers removed"
