source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [expr {[$site getHeight] / double($dbu)}]

# OUTLINE
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# MACROS BY QUERY
# Each pattern of MACROS_WEST and MACROS_EAST must match exactly one block instance. The east list
# runs from the band outwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc find_macro {macros pattern} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] block instances"
  }
  foreach inst $macros {
    if {[$inst getName] eq [lindex $found 0]} {
      return $inst
    }
  }
}
set placed_macros [concat [lmap pattern $::env(MACROS_WEST) {find_macro $macros $pattern}] \
                          [lmap pattern $::env(MACROS_EAST) {find_macro $macros $pattern}]]
if {[llength [lsort -unique $placed_macros]] != [llength $macros]} {
  error "[llength $macros] block instances, [llength [lsort -unique $placed_macros]] named in MACROS_WEST and MACROS_EAST"
}

# PIN EDGE AND ORIENTATION
# The signal pins of a fakeram lie on one vertical edge. The macro is placed upright when that edge
# faces the band and mirrored about the y axis when it does not, since a FinFET macro is never turned.
proc pin_edge {master} {
  set west 0
  set east 0
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr pins
    set box [$mterm getBBox]
    if {[$box xMin] <= 0} {
      incr west
    } elseif {[$box xMax] >= [$master getWidth]} {
      incr east
    }
  }
  if {$west == $pins} {
    return [list west $pins]
  } elseif {$east == $pins} {
    return [list east $pins]
  }
  error "[$master getName]: $pins signal pins, $west on the west edge and $east on the east edge"
}

# ROWS OF RELEASE 1.0
# The frozen outline holds the box of the rows, so every row is cut to the release 1.0 ends
# (ROW_BOX, um) and the west macros stand against the west end, their halo outside it.
lassign $::env(ROW_BOX) rows_llx rows_urx
set rows_llx_dbu [expr {round($rows_llx * $dbu)}]
set rows_urx_dbu [expr {round($rows_urx * $dbu)}]
foreach row [$block getRows] {
  set row_site [$row getSite]
  set pitch [$row_site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  if {($rows_llx_dbu - $origin_x) % $pitch || ($rows_urx_dbu - $origin_x) % $pitch} {
    error "ROW_BOX $::env(ROW_BOX) is off the site grid of row [$row getName]"
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $rows_llx_dbu $origin_y $orient HORIZONTAL \
    [expr {($rows_urx_dbu - $rows_llx_dbu) / $pitch}] $pitch
}

set margin $::env(MACRO_MARGIN)
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set macro_y [expr {$core_lly + $margin}]
set x [expr {$rows_llx - $halo + $channel}]
foreach pattern $::env(MACROS_WEST) {
  set x [expr {$x - [[[find_macro $macros $pattern] getMaster] getWidth] / double($dbu) - $channel}]
}
foreach pattern $::env(MACROS_WEST) {
  set inst [find_macro $macros $pattern]
  set master [$inst getMaster]
  lassign [pin_edge $master] edge pins
  set orient [expr {$edge eq "east" ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
  puts [format "MACRO %s %s at %.2f, %d pins facing east" [$inst getName] $orient $x $pins]
  set x [expr {$x + [$master getWidth] / double($dbu) + $channel}]
}
set band_llx [expr {$x - $channel + $halo}]

set x $core_urx
foreach pattern [lreverse $::env(MACROS_EAST)] {
  set inst [find_macro $macros $pattern]
  set master [$inst getMaster]
  lassign [pin_edge $master] edge pins
  set orient [expr {$edge eq "west" ? "R0" : "MY"}]
  set x [expr {$x - [$master getWidth] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
  puts [format "MACRO %s %s at %.2f, %d pins facing west" [$inst getName] $orient $x $pins]
  set x [expr {$x - $channel}]
}
set band_urx [expr {$x + $channel - $halo}]

foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# TRACKS OVER THE INNER EAST MACRO
# The outer macro's pin nets leave through the channel and cross the inner macro, which obstructs
# M1 to M4, on the horizontal layers above it. M6 carries them less its supply straps.
if {[llength $::env(MACROS_EAST)] > 1} {
  set inner [find_macro $macros [lindex $::env(MACROS_EAST) 0]]
  set outer [find_macro $macros [lindex $::env(MACROS_EAST) end]]
  set height [expr {[[$inner getMaster] getHeight] / double($dbu)}]
  set pitch [expr {[[$tech findLayer M6] getPitchY] / double($dbu)}]
  set tracks [expr {int($height / $pitch * (1.0 - (2 * 0.288 + 2 * 0.096) / 5.4))}]
  set nets [lindex [pin_edge [$outer getMaster]] 1]
  puts [format "CROSSING %d pin nets of %s over %s, %d free M6 tracks (%.0f%%)" \
    $nets [$outer getName] [$inner getName] $tracks [expr {100.0 * $nets / $tracks}]]
  if {$nets > $tracks} {
    error "the $nets pin nets of [$outer getName] need more M6 tracks than the $tracks over [$inner getName]"
  }
}

# TAPS
set halo_y [expr {max($margin, $core_ury - $macro_y - [[[lindex $macros 0] getMaster] getHeight] / double($dbu))}]
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y [expr {ceil($halo_y / $row_height) * $row_height}]

# CLOCK ROWS
# The clock pin of an outer east macro faces the back of the inner one, some 40 um from the band. A
# row above the inner macro, clear of the macro grid's 1 um halo, holds a tap, the macro's clock gate
# and its clock buffer at its east end. It ends at the rows' east end, about 30 um short of the pin,
# so that the box of the rows stays that of release 1.0, and it continues the band's row at its
# height, whose rails are the only supply that reaches it there.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set buffer_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
set holes {}
foreach pattern [lrange $::env(MACROS_EAST) 1 end] {
  set inst [find_macro $macros $pattern]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set lowest [expr {[[$inst getBBox] yMax] + $dbu}]
  set band_row {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lowest && [$box xMax] <= $band_urx * $dbu
        && ($band_row eq "" || [$box yMin] < [[$band_row getBBox] yMin])} {
      set band_row $row
    }
  }
  if {$band_row eq ""} {
    error "no row above [$inst getName] clear of its grid's halo"
  }
  set row_site [$band_row getSite]
  set pitch [$row_site getWidth]
  set width [expr {[$tap_master getWidth] + [[$gate getMaster] getWidth] + [$buffer_master getWidth]}]
  set sites [expr {($width + $pitch - 1) / $pitch}]
  lassign [$band_row getOrigin] origin_x row_y
  set row_x [[$band_row getBBox] xMax]
  set row_end [expr {$origin_x + ((min($pin_x, $rows_urx_dbu) - $origin_x) / $pitch) * $pitch}]
  set cell_x [expr {$row_end - $sites * $pitch}]
  if {$cell_x < $row_x} {
    error "no room for the clock row of [$inst getName] between the band and the rows' east end"
  }
  set name clock_row_[lindex [split [$inst getName] .] 1]
  odb::dbRow_create $block $name $row_site $row_x $row_y [$band_row getOrient] HORIZONTAL \
    [expr {($row_end - $row_x) / $pitch}] $pitch
  set tap [odb::dbInst_create $block $tap_master ${name}_tap]
  $tap setOrient [$band_row getOrient]
  $tap setLocation $cell_x $row_y
  $tap setPlacementStatus FIRM
  $gate setOrient [$band_row getOrient]
  $gate setLocation [expr {$cell_x + [$tap_master getWidth]}] $row_y
  $gate setPlacementStatus FIRM
  # The buffer's sites stay blocked until the tree step places the buffer, or placement fills them.
  set open_sites [expr {([$tap_master getWidth] + [[$gate getMaster] getWidth] + $pitch - 1) / $pitch}]
  lappend holes [list $cell_x $row_y [expr {$cell_x + $open_sites * $pitch}] [expr {$row_y + [$row_site getHeight]}]]
  puts [format "CLOCK ROW %s: %.3f to %.3f at %.3f, %s at %.3f, %.1f um from its clk pin" $name \
    [expr {$row_x / double($dbu)}] [expr {$row_end / double($dbu)}] [expr {$row_y / double($dbu)}] \
    [$gate getName] [expr {$cell_x / double($dbu)}] \
    [expr {(abs($pin_x - $row_end) + abs($row_y - $pin_y)) / double($dbu)}]]
}

# KEEP-OUTS
# The macros, their channels and a halo on the band side are kept free of cells, the clock rows
# apart.
create_blockage -region [list $core_llx $core_lly $band_llx $core_ury]
set east [list $band_urx $core_lly $core_urx $core_ury]
foreach hole $holes {
  lassign [lmap value $hole {expr {$value / double($dbu)}}] hole_llx hole_lly hole_urx hole_ury
  create_blockage -region [list $band_urx $core_lly $core_urx $hole_lly]
  create_blockage -region [list $band_urx $hole_lly $hole_llx $hole_ury]
  create_blockage -region [list $hole_urx $hole_lly $core_urx $hole_ury]
  set east [list $band_urx $hole_ury $core_urx $core_ury]
}
create_blockage -region $east

set row_ends [lmap row [$block getRows] {list [[$row getBBox] xMin] [[$row getBBox] xMax]}]
set row_llx [tcl::mathfunc::min {*}[lmap ends $row_ends {lindex $ends 0}]]
set row_urx [tcl::mathfunc::max {*}[lmap ends $row_ends {lindex $ends 1}]]
if {$row_llx != $rows_llx_dbu || $row_urx != $rows_urx_dbu} {
  error [format "rows run from %.3f to %.3f um, not from %.3f to %.3f" \
    [expr {$row_llx / double($dbu)}] [expr {$row_urx / double($dbu)}] $rows_llx $rows_urx]
}
puts [format "ROWS %d from %.3f to %.3f um" [llength $row_ends] $rows_llx $rows_urx]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
set ::env(BAND_LLX) $band_llx
set ::env(BAND_URX) $band_urx
source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# CHECKS
global_connect
source [file join [file dirname [info script]] supply_check.tcl]

# PINS OF RELEASE 1.0
# The chip keeps its routing to the block, so every signal pin takes the layer and box that it has in
# the release 1.0 final layout (flow/g1100_pins.tsv).
set handle [open $::env(PIN_FILE)]
set lines [split [read $handle] \n]
close $handle
if {![regexp {units of (\d+) per micron} [lindex $lines 1] -> units] || $units != $dbu} {
  error "$::env(PIN_FILE) is not in the database's units of $dbu per micron"
}
set placed 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "unknown port or layer in $::env(PIN_FILE): $line"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr placed
}
set ports [llength [lsearch -all -not [lmap bterm [$block getBTerms] {$bterm getSigType}] {[PG]*}]]
if {$placed != $ports} {
  error "$placed pins in $::env(PIN_FILE) for $ports signal ports"
}
puts "PINS $placed placed from [file tail $::env(PIN_FILE)]"

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
