source [file join [file dirname [info script]] load.tcl]
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# BUS ROWS
# The read and write buses that cross the band's middle get rows of their own, the read rows along
# the south edge at the height of the macros' rd_out pins and the write rows along the north edge at
# that of their wd_in pins. The rows are blocked while the logic is placed, and fenced for the bus
# repeaters once the repair has inserted them.
lassign $::env(BUS_SPAN) span_llx span_urx
set bus_height [expr {$::env(BUS_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set span_llx [expr {int($span_llx * $dbu)}]
set span_urx [expr {int($span_urx * $dbu)}]
set bus_boxes [dict create \
  read  [list $span_llx [$core yMin] $span_urx [expr {[$core yMin] + $bus_height}]] \
  write [list $span_llx [expr {[$core yMax] - $bus_height}] $span_urx [$core yMax]]]
set bus_blockages {}
dict for {bus box} $bus_boxes {
  lappend bus_blockages [odb::dbBlockage_create $block {*}$box]
}

# LANE REGIONS
# LANE_PLACEMENT first: lanes 0 and 1 with the capture registers of read bits 127 to 0 at the west end
# of the band, lanes 2 and 3 with those of bits 255 to 128 at the east end. centre: all four lanes and
# their capture registers in the middle of the band. free: placement alone decides. A region holds
# its registers and the logic that feeds only them, sized for LANE_DENSITY.
set band_llx [$core xMin]
set band_urx [$core xMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$core xMin]} {
    set band_llx [expr {max($band_llx, [$box xMax])}]
  } elseif {[$box xMax] >= [$core xMax]} {
    set band_urx [expr {min($band_urx, [$box xMin])}]
  }
}
switch $::env(LANE_PLACEMENT) {
  first {
    set lane_regions {west west {0 1} {0 127} east east {2 3} {128 255}}
  }
  centre {
    set lane_regions {centre centre {0 1 2 3} {0 255}}
  }
  free {
    set lane_regions {}
  }
  default {
    error "LANE_PLACEMENT $::env(LANE_PLACEMENT) is none of first, centre and free"
  }
}

proc lane_register {inst lanes bits} {
  if {[$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_lane(\d)\.} $name -> lane]} {
    return [expr {$lane in $lanes}]
  }
  if {[regexp {^u_buffer\.g_skid\[\d\]\.row_q\[(\d+)\]} $name -> bit]} {
    return [expr {$bit >= [lindex $bits 0] && $bit <= [lindex $bits 1]}]
  }
  return 0
}

# Logic cells whose outputs reach only the region's registers, or other such cells.
proc lane_members {registers} {
  set members [dict create]
  foreach inst $registers {
    dict set members $inst 1
  }
  set front $registers
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "CLK"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[dict exists $members $cell] || [$cell findITerm CLK] ne "NULL" || [[$cell getMaster] isBlock]
            || [$cell isFixed]} continue
        set inside 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]] && [$load getInst] ne $inst} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set members $cell 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return [dict keys $members]
}

set usable [expr {[$core yMax] - [$core yMin] - 2 * $bus_height}]
foreach {name side lanes bits} $lane_regions {
  set registers {}
  foreach inst [$block getInsts] {
    if {[lane_register $inst $lanes $bits]} {
      lappend registers $inst
    }
  }
  set members [lane_members $registers]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set width [expr {int($area / ($usable * $::env(LANE_DENSITY)))}]
  switch $side {
    west { set llx $band_llx }
    east { set llx [expr {$band_urx - $width}] }
    centre { set llx [expr {($band_llx + $band_urx - $width) / 2}] }
  }
  set region [odb::dbRegion_create $block lanes_$name]
  odb::dbBox_create $region $llx [expr {[$core yMin] + $bus_height}] [expr {$llx + $width}] [expr {[$core yMax] - $bus_height}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region lanes_$name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "LANES %s: %d registers and %d cells, %.0f um2, x %.1f to %.1f um" $name [llength $registers] \
    [expr {[llength $members] - [llength $registers]}] [expr {$area / $dbu / $dbu}] [expr {$llx / double($dbu)}] \
    [expr {($llx + $width) / double($dbu)}]]
}

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach blockage $bus_blockages {
  odb::dbBlockage_destroy $blockage
}

# SPARE CELLS
source [file join [file dirname [info script]] g1100_spares.tcl]

# REPAIR
estimate_parasitics -placement
repair_design

# BUS REPEATERS
# Buffers and inverters within the span go to their bus rows: on the write bits from each macro's
# wd_in pins back through its write data register to the write beat, and on the read bits from the
# rd_out pins through the east word select up to the next logic.
proc repeater {inst} {
  set inputs 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1 && [$inst findITerm Y] ne "NULL" && ![[$inst getMaster] isBlock]}
}

proc register {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}

set repeaters [dict create read {} write {}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    set name [[$pin getMTerm] getName]
    if {[string match wd_in* $name]} {
      set net [$pin getNet]
      set registers 0
      while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[repeater $inst]} {
          dict lappend repeaters write $inst
          set net [[$inst findITerm A] getNet]
        } elseif {[register $inst] && $registers == 0 && [$inst findITerm D] ne "NULL"} {
          incr registers
          set net [[$inst findITerm D] getNet]
        } else {
          break
        }
      }
    } elseif {[string match rd_out* $name]} {
      set front [list [list [$pin getNet] 0]]
      while {[llength $front] > 0} {
        lassign [lindex $front 0] net selects
        set front [lrange $front 1 end]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[register $inst] || [$inst findITerm Y] eq "NULL"} continue
          if {[repeater $inst]} {
            dict lappend repeaters read $inst
            lappend front [list [[$inst findITerm Y] getNet] $selects]
          } elseif {$selects < 1} {
            lappend front [list [[$inst findITerm Y] getNet] [expr {$selects + 1}]]
          }
        }
      }
    }
  }
}

dict for {bus box} $bus_boxes {
  lassign $box llx lly urx ury
  set region [odb::dbRegion_create $block bus_$bus]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region bus_$bus]
  set moved 0
  foreach inst [lsort -unique [dict get $repeaters $bus]] {
    lassign [$inst getLocation] x y
    if {$x < $llx || $x > $urx} continue
    $group addInst $inst
    $inst setLocation $x [expr {min(max($y, $lly), $ury - [[$inst getMaster] getHeight])}]
    incr moved
  }
  puts [format "BUS %s: %d repeaters of %d in rows %.2f to %.2f um, x %.1f to %.1f um" $bus $moved \
    [llength [lsort -unique [dict get $repeaters $bus]]] [expr {$lly / double($dbu)}] [expr {$ury / double($dbu)}] \
    [expr {$llx / double($dbu)}] [expr {$urx / double($dbu)}]]
}

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
