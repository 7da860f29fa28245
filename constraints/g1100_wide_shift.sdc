# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# In shift mode the scan enable is held high, and both clocks run at 100 MHz.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs take 10% at every corner. Its setup and hold
# checks both grow, which is the pessimistic side for each.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# PORT BUDGETS
# The functional ports keep their budgets of the functional mode, in ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set head_in [get_ports -filter "direction == input" {logit_* hvec_*}]
set head_out [get_ports -filter "direction == output" {logit_* hvec_*}]
set_input_delay {*}$core -min 0 $head_in
set_input_delay {*}$core -max 364 $head_in
set_output_delay {*}$core -min 0 $head_out
set_output_delay {*}$core -max 364 $head_out

set write_in [get_ports -filter "direction == input" {wr_*}]
set write_out [get_ports -filter "direction == output" {wr_*}]
set_input_delay {*}$core -min 0 $write_in
set_input_delay {*}$core -max 455 $write_in
set_output_delay {*}$core -min 0 $write_out
set_output_delay {*}$core -max 455 $write_out

set token_in [get_ports -filter "direction == input" {tok_*}]
set token_out [get_ports -filter "direction == output" {tok_*}]
set_input_delay {*}$core -min 0 $token_in
set_input_delay {*}$core -max 409.05 $token_in
set_output_delay {*}$core -min 0 $token_out
set_output_delay {*}$core -max 409.05 $token_out

set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -min 0 $apb_in
set_input_delay {*}$apb -max 5000 $apb_in
set_output_delay {*}$apb -min 0 $apb_out
set_output_delay {*}$apb -max 5000 $apb_out

# CHAINS
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[15]}]

# RESETS
# Each reset pin is launched by its own clock, so that the bound below is timed.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n and presetn are asynchronous at the pins and go straight into sf_sync. Bound the wire to the first stage.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A synchronizer's first stage has no hold requirement against an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Configuration crosses from pclk by a request through sf_sync, with its words held stable while the
# request is high. The bound keeps the words no later than one core period behind the request.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Status and the acknowledge cross back the same way.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check across the crossing means nothing. The handshake orders the words.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Hold is not checked on the way back either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
