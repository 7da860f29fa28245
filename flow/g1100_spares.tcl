# SPARE CELLS
# Groups of spare gates and a spare scan flop on a grid of SPARE_COLUMNS by SPARE_ROWS sites over the
# band between the macro groups, for later metal-only changes. Every gate input and the flop's D, SI
# and SE are tied low by the group's own tie cell. The flop's clock pin joins clk ahead of the tree,
# so that the tree puts it on an ungated leaf near it.
set block [ord::get_db_block]
set db [ord::get_db]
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
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {($band_urx - $band_llx) / $columns}]
set clock_net [[$block findBTerm clk] getNet]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $rows}]


set group 0
set gates {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int($band_llx + ($column + 0.25) * $pitch_x)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set prefix [format spare_%02d $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] ${prefix}_tie]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend gates ${prefix}_tie
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    foreach name $::env(SPARE_GATES) {
      set master [$db findMaster $name]
      set gate ${prefix}_[string tolower [lindex [split $name _] 0]]
      set inst [odb::dbInst_create $block $master $gate]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend gates $gate
      set x [expr {$x + [$master getWidth]}]
    }
    set flop [odb::dbInst_create $block [$db findMaster $::env(SPARE_FLOP)] ${prefix}_flop]
    foreach name {D SI SE} {
      [$flop findITerm $name] connect $low
    }
    [$flop findITerm CLK] connect $clock_net
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr group
  }
}
# Repair may neither size nor remove the gates. The flops stay free for the tree builder.
set_dont_touch $gates
puts "SPARES $group groups of [llength $::env(SPARE_GATES)] gates, a tie cell and a flop, [expr {$group * ([llength $::env(SPARE_GATES)] + 2)}] cells"
