set gate_report [open $::env(REPORTS_DIR)/register_gates.txt w]
puts $gate_report "gate\tsinks\tspan_um\tcopies\tmoved_um"
set span_limit [expr {$::env(CTS_GATE_SPAN) * $dbu}]
set copies_made 0
set gates_moved 0

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc centre_of {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / double([llength $pins])}] [expr {$sum_y / double([llength $pins])}]
}

set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  lappend register_gates $inst
}

foreach gate $register_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  set only_registers 1
  foreach pin [$gated_net getITerms] {
    if {[$pin isOutputSignal]} continue
    if {[[$pin getMTerm] getName] ne "CLK" || [[$pin getInst] findITerm QN] eq "NULL"} {
      set only_registers 0
    }
    lappend sinks $pin
  }
  if {[llength $sinks] == 0} continue
  set xs [lmap pin $sinks {lindex [[$pin getInst] getLocation] 0}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]

  # Copies by sink columns of equal count, for registers alone.
  set parts 1
  if {$only_registers && $span_limit > 0 && $span > $span_limit} {
    set parts [expr {int(ceil(double($span) / $span_limit))}]
    set parts [expr {min($parts, [llength $sinks] / $::env(CTS_GATE_MIN_SINKS))}]
    set parts [expr {max($parts, 1)}]
  }
  set sorted [lsort -integer -index 1 [lmap pin $sinks {list $pin [lindex [[$pin getInst] getLocation] 0]}]]
  lassign [$gate getLocation] old_x old_y
  set moved 0.0
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $sorted] / $parts}]
    set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
    set members [lmap item [lrange $sorted $first $last] {lindex $item 0}]
    if {$part == 0} {
      set owner $gate
    } else {
      set owner [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$part"]
      foreach name {CLK ENA SE} {
        [$owner findITerm $name] connect [[$gate findITerm $name] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$part"]
      $net setSigType CLOCK
      [$owner findITerm GCLK] connect $net
      foreach pin $members {
        $pin disconnect
        $pin connect $net
      }
      incr copies_made
    }
    lassign [centre_of $members] x y
    place_at $owner $x $y
    if {$part == 0} {
      set moved [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
      incr gates_moved
    }
  }
  puts $gate_report [format "%s\t%d\t%.1f\t%d\t%.1f" [$gate getName] [llength $sinks] [expr {$span / double($dbu)}] \
    $parts $moved]
}
close $gate_report
puts "GATES moved $gates_moved register gates to their sinks and made $copies_made copies"
