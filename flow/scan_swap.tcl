set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizer {(^|\.)[^.]*sync[^.]*\.stage[12]}

# SWAP
# The synchronizer flops keep their plain cells and stay off the chains. Scan-in stays open until
# the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master -> drive]} continue
  set name [$inst getName]
  if {[regexp $synchronizer $name]} continue

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] "${name}.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "SCAN swapped $swapped flops"

# CHECK
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![regexp $synchronizer [$inst getName]]} {
    error "flop [$inst getName] ($master) has no scan twin and would stay off the chains"
  }
}
