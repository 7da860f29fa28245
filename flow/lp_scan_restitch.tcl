set block [ord::get_db_block]

# CHAINS BY LOCATION, PRICED BY HOLD
# The clk flops are taken leaf by leaf, so that most shift steps run between flops of one leaf. The
# next leaf is chosen among those whose nearest flop lies within SCAN_SLACK_UM of the nearest one,
# by its distance plus SCAN_WEIGHT um for each ps by which the step from the last leaf would lack
# hold at FF beyond SCAN_NEED_PS: the capture leaf's arrival less the launch leaf's, plus
# SCAN_DERATE on the clock path that the two leaves do not share (scripts/scan_order.py). A leaf's
# flops are taken nearest first and that walk is shortened by 2-opt. The sequence is cut into
# SCAN_CHAINS_CLK chains of equal length, and the pclk chain keeps its order.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# The tree above the leaves, with the arrival at FF at each net's driver; the clock port's net is
# the root at 0 ps.
set tree [dict create]
set leaf_arrival [dict create]
dict for {leaf flops} $leaves {
  dict set leaf_arrival $leaf [clock_midpoint [get_pins [[lindex $flops 0] getName]/CLK]]
  set net [$block findNet $leaf]
  while {$net ne "NULL" && ![dict exists $tree [$net getName]]} {
    set parent [tree_parent $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        error "clock net [$net getName] has no driver"
      }
      set arrival 0.0
    } else {
      set arrival [clock_midpoint [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    }
    dict set tree [$net getName] [list [expr {$parent eq "NULL" ? "-" : [$parent getName]}] $arrival]
    set net $parent
  }
}

# ORDER
set flop_table $::env(RESULTS_DIR)/scan_flops.tsv
set tree_table $::env(RESULTS_DIR)/scan_tree.tsv
set sequence_file $::env(RESULTS_DIR)/scan_sequence.txt
set handle [open $flop_table w]
puts $handle "flop\tleaf\tx\ty\tarrival_ps"
dict for {leaf flops} $leaves {
  foreach inst $flops {
    lassign [centre $inst] x y
    puts $handle [join [list [$inst getName] $leaf $x $y [dict get $leaf_arrival $leaf]] \t]
  }
}
close $handle
set handle [open $tree_table w]
puts $handle "net\tparent\tarrival_ps"
dict for {net entry} $tree {
  puts $handle [join [list $net {*}$entry] \t]
}
close $handle
puts [exec python3 [file join [file dirname [info script]] .. scripts scan_order.py] \
  --flops $flop_table --tree $tree_table --out $sequence_file \
  --slack-um $::env(SCAN_SLACK_UM) --weight-um-per-ps $::env(SCAN_WEIGHT) \
  --threshold-ps $::env(SCAN_NEED_PS) --derate $::env(SCAN_DERATE) \
  --units [[$block getTech] getDbUnitsPerMicron]]
set sequence {}
set handle [open $sequence_file]
foreach name [split [string trim [read $handle]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order names $name, which is not in the design"
  }
  lappend sequence $inst
}
close $handle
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
