# muskie_sync scan shift mode

# Tester clock on both clock ports, so the two domains are timed together
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# The two clock ports may reach the block up to 1 ns apart in shift, so every path between the
# domains gets 1 ns of hold uncertainty. The core-to-host link of the host chain is the only scan
# path between them, but the functional crossings (FIFO words, Gray pointers, status levels) are
# timed too, at the scan flops' D pins, whose checks hold whatever scan_en selects. Their hold
# buffers come from this uncertainty.
set_clock_uncertainty -hold 1.0 -from [get_clocks core_clk] -to [get_clocks host_clk]
set_clock_uncertainty -hold 1.0 -from [get_clocks host_clk] -to [get_clocks core_clk]

# Mode pins
# Shift selects the scan data pins and lets the raw reset ports reach every reset pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads at the boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set host_side [at_mean_arrival host_clk]

# Scan chains, on the core clock
set_input_delay {*}$core_side -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[*]}]

# Channelizer and demapper ports, on the core clock
set core_inputs [get_ports {chan_data[*] chan_tag[*] chan_valid dm_ready}]
set_input_delay {*}$core_side -max 16.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set core_outputs [get_ports {chan_ready dm_data[*] dm_valid}]
set_output_delay {*}$core_side -max 16.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# Host link ports, on the host clock
set host_inputs [get_ports {host_rx_tdata[*] host_rx_tvalid host_rx_tlast host_tx_tready}]
set_input_delay {*}$host_side -max 16.0 $host_inputs
set_input_delay {*}$host_side -min 0.0 $host_inputs
set host_outputs [get_ports {host_rx_tready host_tx_tdata[*] host_tx_tvalid host_tx_tlast}]
set_output_delay {*}$host_side -max 16.0 $host_outputs
set_output_delay {*}$host_side -min 0.0 $host_outputs

# Resets
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {core_rst_n host_rst_n}]
