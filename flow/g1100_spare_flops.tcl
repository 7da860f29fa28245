source [file join [file dirname [info script]] load.tcl]
read_db $::env(CTS_DB)
set block [ord::get_db_block]

# LEAVES
# An ungated leaf of clk is a clock net of the clk tree driven by a tree buffer that drives register
# clock pins and has no clock gate above it, as in flow/cts.tcl.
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

# The port that a clock net comes from, through the tree's buffers.
proc root_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [[$input getNet] getSigType] ne "CLOCK"} continue
  set registers [lsearch -all [lmap pin [$net getITerms] {[$pin getMTerm] getName}] CLK]
  if {[llength $registers] == 0 || [gated $net] || [root_port $net] ne "clk"} continue
  lappend leaves [list $net {*}[$inst getLocation]]
}
if {[llength $leaves] == 0} {
  error "no ungated leaf of clk found"
}

# SPARE FLOPS
# Each spare gate group gets a scan flop beside its tie cell, with D, SI and SE on the group's tie
# net, clocked from the ungated leaf whose buffer lies nearest. Made once the tree stands, the spare
# flops make no leaves of their own and take no part in the SRAM clock taps. They stay off the chains.
set master [[ord::get_db] findMaster $::env(SPARE_FLOP)]
set report [open $::env(REPORTS_DIR)/spare_flops.txt w]
set made 0
foreach tie [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_tie$} [$tie getName] -> prefix]} continue
  set low [$block findNet ${prefix}_low]
  if {$low eq "NULL"} {
    error "spare group $prefix has no tie net ${prefix}_low"
  }
  lassign [$tie getLocation] x y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net
  }]] 0]
  lassign $nearest distance net
  set flop [odb::dbInst_create $block $master ${prefix}_flop]
  foreach name {D SI SE} {
    [$flop findITerm $name] connect $low
  }
  [$flop findITerm CLK] connect $net
  $flop setLocation [expr {$x - [$master getWidth]}] $y
  $flop setPlacementStatus PLACED
  puts $report [format "%s on %s, %.1f um from its buffer" ${prefix}_flop [$net getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  incr made
}
close $report
if {$made == 0} {
  error "no spare group found"
}
puts "SPARE FLOPS $made spare flops made beside their groups, each on its nearest ungated leaf"

# LEGALIZE
detailed_placement
check_placement -verbose

write_db $::env(SPARE_FLOP_DB)
