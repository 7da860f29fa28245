read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)

# HELD WIRES
# The router moves neighbours of the nets it routes, whatever their wire type. Every net that the
# change leaves alone becomes special here, its wires special wires, so that it stays where it is;
# only the changed nets are routed, on M2 to M5.
set handle [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set routed [dict create]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched layout"
  }
  dict set routed $name $net
}

set held 0
set shapes 0
set shifted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      # A via's shape is its box; the origin is found from where a copy at the centre lands.
      set box [$shape getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set copy [odb::dbSBox_create $swire $via $x $y NONE]
      set dx [expr {[$box xMin] - [[$copy getBox] xMin]}]
      set dy [expr {[$box yMin] - [[$copy getBox] yMin]}]
      if {$dx != 0 || $dy != 0} {
        odb::dbSBox_destroy $copy
        odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] NONE
        incr shifted
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::delete_dbWireShapeItr $iterator
  odb::dbWire_destroy $wire
}
puts "held $held nets with $shapes shapes as special wiring ($shifted vias off centre); routing [dict size $routed] nets"

# ROUTING
set_routing_layers -signal $::env(ECO2_MIN_LAYER)-$::env(ECO2_MAX_LAYER)
global_route -guide_file $reports/eco2_route.guide -verbose
detailed_route -output_drc $reports/eco2_route_drc.rpt -bottom_routing_layer $::env(ECO2_MIN_LAYER) \
  -top_routing_layer $::env(ECO2_MAX_LAYER) -verbose 1
write_def $::env(ROUTED_NETS_DEF)
