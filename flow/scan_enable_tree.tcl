# The enable reaches every scan flop and clock gate. Repair leaves it alone, because the
# constraints hold it constant, so it gets a balanced tree here: the loads are cut into
# groups by location, each group gets a buffer at its centre, and the buffers are grouped
# again until the port drives few enough.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_EN_BUFFER)]
set fanout $::env(SCAN_EN_FANOUT)

proc pin_center {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc groups_by_location {pins fanout} {
  set count [expr {int(ceil([llength $pins] / double($fanout)))}]
  set columns [expr {int(ceil(sqrt($count)))}]
  set by_x [lsort -integer -index 1 [lmap pin $pins {list $pin {*}[pin_center $pin]}]]
  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $by_x] / $columns}]
    set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
    set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
    for {set start 0} {$start < [llength $by_y]} {incr start $fanout} {
      lappend groups [lrange $by_y $start [expr {$start + $fanout - 1}]]
    }
  }
  return $groups
}

set loads [$port_net getITerms]
set level 0
while {[llength $loads] > $fanout} {
  set next {}
  set index 0
  foreach group [groups_by_location $loads $fanout] {
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry pin pin_x pin_y
      $pin disconnect
      $pin connect $net
      incr x $pin_x
      incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $port_net
    lappend next $input
    incr index
  }
  puts "SCAN ENABLE level $level: $index buffers"
  set loads $next
  incr level
}
