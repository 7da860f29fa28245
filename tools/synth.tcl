
# LIBRARIES
# LVT first, so that flops and clock buffers come from it and the time unit is ps.
# The RVT buffers are read only for the port driver of the SDC.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $::env(DESIGN_NAME) -parameter SORT_DEPTH=$::env(SORT_DEPTH) $::env(VERILOG_FILES)
set_thread_count $::env(NUM_CORES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The instantiated clock gates stay as written, also where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
file mkdir $::env(SYNTH_STAGES_DIR)
synthesize -stages $::env(SYNTH_STAGES_DIR)

# RESULTS
set reports $::env(SYNTH_REPORTS_DIR)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 10 -group_path_count 10 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
