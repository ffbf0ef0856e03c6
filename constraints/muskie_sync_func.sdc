# muskie_sync functional mode

# Core clock, 140 MHz
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Host clock
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# Mode pins
# Functional mode holds scan shift off and keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Channelizer, west edge
set chan_inputs [get_ports {chan_data[*] chan_tag[*] chan_valid}]
set_input_delay {*}$core_side -max 5.65 $chan_inputs
set_input_delay {*}$core_side -min 0.0 $chan_inputs
set_output_delay {*}$core_side -max 5.65 [get_ports chan_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports chan_ready]

# Demapper, east edge
set_input_delay {*}$core_side -max 3.9 [get_ports dm_ready]
set_input_delay {*}$core_side -min 0.0 [get_ports dm_ready]
set dm_outputs [get_ports {dm_data[*] dm_valid}]
set_output_delay {*}$core_side -max 3.9 $dm_outputs
set_output_delay {*}$core_side -min 0.0 $dm_outputs

# Host link, north edge
set host_inputs [get_ports {host_rx_tdata[*] host_rx_tvalid host_rx_tlast host_tx_tready}]
set_input_delay {*}$host_side -max 8.0 $host_inputs
set_input_delay {*}$host_side -min 0.0 $host_inputs
set host_outputs [get_ports {host_rx_tready host_tx_tdata[*] host_tx_tvalid host_tx_tlast}]
set_output_delay {*}$host_side -max 8.0 $host_outputs
set_output_delay {*}$host_side -min 0.0 $host_outputs

# Scan ports
# The scan ports keep the 40% share of the shift budget, so every scan data pin stays timed.
set_input_delay {*}$core_side -max 2.857 [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 2.857 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[*]}]
# In functional mode each scan_out leaves through an AND with test_mode, which the case analysis
# above holds at 0, so no path reaches it and it needs no exception.

# Asynchronous resets
# Both resets assert asynchronously and are released through synchronizers, so only a bound
# on their spread to the reset pins is needed, one core period, and no hold check.
set reset_ports [get_ports {core_rst_n host_rst_n}]
set_max_delay 7.142 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# Core and host clocks are asynchronous. Every crossing goes through a synchronizer or a Gray-coded
# FIFO pointer, so the skew between the bits of a crossing word is bounded to one core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# The same bound from the host side into the core.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
