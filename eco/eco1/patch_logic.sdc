# Timing of the ECO 1 patch logic alone, in ps, against a virtual clock of the core's period.
# Input delays are the arrivals of the tapped nets in the release 1.0 layout at SS, less the
# clock latency; output delays leave the capture flop's setup time and the clock skew.
create_clock -name eco_clk -period 1000

# ISSUED KEY
# The issue multiplexer of the sampler ends about 800 ps after the clock edge, and the
# patch must also pay for the load that it adds to the multiplexer.
set_input_delay 820 -clock eco_clk [get_ports issued_key*]

# REGISTERS AND PORTS
set_input_delay 150 -clock eco_clk [get_ports {key0_qn* valid0_qn temp_qn* phase_qn* key1_qn* stage1_qn pass_qn}]
set_input_delay 150 -clock eco_clk [get_ports {tok_saturated_qn tok_full_qn core_open_qn config_rst_qn last_qn}]
set_input_delay 150 -clock eco_clk [get_ports {status_req_qn status_saturated_qn status_ack_qn apb_rst_qn}]
set_input_delay 150 -clock eco_clk [get_ports {apb_open_qn saturated_qn}]
set_input_delay 450 -clock eco_clk [get_ports {tok_ready psel penable paddr*}]
set_input_delay 500 -clock eco_clk [get_ports {last_d* issue_d* status_req_d status_ack_d prdata_d*}]
set_output_delay 70 -clock eco_clk [all_outputs]
