add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the platform, and M8 and M9 with the block's pins.
# M6 and M8 both run horizontally and M7 is kept for signals, so the M8 straps take stacked vias
# from the M5 straps. Each pair of M8 straps lies between two pairs of M6 straps, which would
# otherwise block the stacks of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.05
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the spacing rules of V6 and V8, so the cuts are spread. Under the
# 1.6 um M8 straps a full stack leaves M6 pads 1.54 um tall, over M6's 0.64 um width limit, so the
# stack keeps to six rows of cuts (pads of 0.44 um).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps over each SRAM reach its M4 supply pins and join the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
# Without a stack of its own each group's current ran some 50 um along the M6 straps to the band's
# stacks, and the west macros saw 82 mV of static drop. The stacks keep the core grid's six-row limit.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
