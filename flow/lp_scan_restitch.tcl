set block [ord::get_db_block]

# CHAINS IN TREE ORDER
# The clk flops are grouped by their leaf net, and the leaves by the tree buffer SCAN_TREE_LEVELS
# above them. A chain takes every leaf of such a group before it leaves it, so that neighbouring
# leaves share that buffer and the clock path that the two flops of a shift step do not share stays
# short. The groups are taken nearest first from the west end, as are the leaves within a group and
# the flops within a leaf, which keeps the chains' wire near that of an order by location alone.
# Where the chain enters a new group, the first leaf taken is one that the tree clocks at least
# SCAN_LEAD ps earlier at FF than the leaf that the chain leaves, where one exists, so that the
# shift step across the change holds without a delay cell. The sequence is cut into SCAN_CHAINS_CLK
# chains of equal length, and the pclk chain keeps its order.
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

# TREE
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

# Leaves under one parent SCAN_TREE_LEVELS levels up form a group. Distances are taken to the middle
# of each leaf's flops, and to a group's nearest leaf.
set groups [dict create]
set middles [dict create]
set leaf_arrival [dict create]
dict for {leaf flops} $leaves {
  set up [$block findNet $leaf]
  for {set level 0} {$level < $::env(SCAN_TREE_LEVELS)} {incr level} {
    set parent [tree_parent $up]
    if {$parent eq "NULL"} break
    set up $parent
  }
  dict lappend groups [$up getName] $leaf
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set middles $leaf [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  dict set leaf_arrival $leaf [clock_midpoint [get_pins [[lindex $flops 0] getName]/CLK]]
}

proc leaf_distance {x y leaf} {
  lassign [dict get $::middles $leaf] leaf_x leaf_y
  expr {abs($leaf_x - $x) + abs($leaf_y - $y)}
}

proc closest_leaf {x y leaves} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set distance [leaf_distance $x $y $leaf]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

set leaf_group [dict create]
dict for {parent members} $groups {
  foreach leaf $members {
    dict set leaf_group $leaf $parent
  }
}

# ORDER
set sequence {}
set here [list [tcl::mathfunc::min {*}[lmap middle [dict values $middles] {lindex $middle 0}]] 0]
set last_arrival ""
set changes 0
set early_entries 0
set open_leaves [dict keys $leaves]
while {[llength $open_leaves] > 0} {
  set parent [dict get $leaf_group [closest_leaf {*}$here $open_leaves]]
  set members [dict get $groups $parent]
  foreach leaf $members {
    set open_leaves [lsearch -all -inline -not -exact $open_leaves $leaf]
  }
  set first ""
  if {$last_arrival ne ""} {
    incr changes
    set early [lsearch -all -inline -not -exact [lmap leaf $members {
      expr {[dict get $leaf_arrival $leaf] <= $last_arrival - $::env(SCAN_LEAD) ? $leaf : ""}
    }] ""]
    if {[llength $early] > 0} {
      set first [closest_leaf {*}$here $early]
      incr early_entries
    }
  }
  while {[llength $members] > 0} {
    set leaf [expr {$first ne "" ? $first : [closest_leaf {*}$here $members]}]
    set first ""
    set members [lsearch -all -inline -not -exact $members $leaf]
    set flops [lmap inst [dict get $leaves $leaf] {list [centre $inst] $inst}]
    while {[llength $flops] > 0} {
      set pick [nearest {*}$here $flops]
      set here [lindex $flops $pick 0]
      lappend sequence [lindex $flops $pick 1]
      set flops [lreplace $flops $pick $pick]
    }
    set last_arrival [dict get $leaf_arrival $leaf]
  }
}
if {[llength $sequence] != $clk_count} {
  error "ordered [llength $sequence] of $clk_count clk flops"
}
puts "SCAN tree order: [dict size $groups] parents, $changes changes of parent, $early_entries entered at a leaf $::env(SCAN_LEAD) ps earlier"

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
