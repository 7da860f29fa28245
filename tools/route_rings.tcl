# RINGS
# check_wiring is laypnr's own. Its full list names each net whose wire closes a ring (a line
# "Loop NET LAYER (X, Y)"), and the routing step routes those nets again.
with_output_to_variable text {check_wiring -verbose}
set ::ring_nets {}
foreach {line name} [regexp -all -inline -line {^Loop (\S+) } $text] {
  lappend ::ring_nets $name
}
set ::ring_nets [lsort -unique $::ring_nets]
puts "rings: [llength $::ring_nets] nets ($::ring_nets)"
