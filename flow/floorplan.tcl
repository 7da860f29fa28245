source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# OUTLINE
# The outline was frozen with the RTL (DIE_AREA and CORE_AREA). The derivation from the cell area
# and the starting utilization is kept in the plan, and utilization is now a measured figure.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_master [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set margin $::env(MACRO_MARGIN)

lassign $::env(DIE_AREA) die_llx die_lly die_urx die_ury
lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
if {$core_height < $macro_height + 2 * $margin - 1e-6} {
  error "core height $core_height um leaves no margin of $margin um around the $macro_height um macros"
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(MAKE_TRACKS)

puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um, aspect %.2f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] [expr {($die_urx - $die_llx) / ($die_ury - $die_lly)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Each group spans the core height at its end of the band, with a routing channel between macros.
# The west group is mirrored so that the pins of all six face the band.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set group_width [expr {3 * $macro_width + 2 * $channel}]
set macro_y [expr {$core_lly + $margin}]

proc find_macro {macros pattern} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances of $::env(MACRO_MASTER)"
  }
  return [lindex $found 0]
}

set x $core_llx
foreach pattern $::env(MACROS_WEST) {
  place_macro -macro_name [find_macro $macros $pattern] -location [list $x $macro_y] -orientation MY
  set x [expr {$x + $macro_width + $channel}]
}
set x [expr {$core_urx - $group_width}]
foreach pattern $::env(MACROS_EAST) {
  place_macro -macro_name [find_macro $macros $pattern] -location [list $x $macro_y] -orientation R0
  set x [expr {$x + $macro_width + $channel}]
}
# A FinFET macro may be mirrored but never turned, and must lie inside the core apart from the others.
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro [$inst getName] is turned to [$inst getOrient]"
  }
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

# KEEP-OUTS
# The rows above and below the macros and in the channels would be too short for taps, so the
# whole group, its channels and a halo on its pin side are kept free of cells.
set band_llx [expr {$core_llx + $group_width + $halo}]
set band_urx [expr {$core_urx - $group_width - $halo}]
create_blockage -region [list $core_llx $core_lly $band_llx $core_ury]
create_blockage -region [list $band_urx $core_lly $core_urx $core_ury]
set halo_y [expr {max($margin, $core_ury - $macro_y - $macro_height)}]

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y [expr {ceil($halo_y / $row_height) * $row_height}]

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

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
