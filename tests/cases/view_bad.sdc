# Hand-off constraints that lean on the sign-off SDC script and name what the block does not have
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
source /opt/signoff/sdc.tcl
set_input_delay -clock core_clk -max 7.6194 [get_ports {chan_valid chan_strobe}]
set_output_delay -clock core_clk -max 3.8681 [get_ports dm_last]
set_false_path -from [get_clocks dsp_clk]
