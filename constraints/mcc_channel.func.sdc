# mcc_channel, functional mode
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.138 [get_ports clk]
set_clock_uncertainty -setup 0.245 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# Test controls
# Functional mode: scan_mode low keeps the reset retiming in the path.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low outside shift: the scan flops take D and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every far end is a top register in the spine. Samples, delay settings and
# outputs meet the ingress, loop filter and combiner in the middle of the
# spine, up to about 0.96 mm from a pin on the final outline: 0.5 ns clock to
# output and five repeated wire stages of 0.2 ns, so a 2.0 ns budget leaves
# the top 0.5 ns. The
# register file and the reset synchronizer sit at the north end, up to 1.8 mm
# from a southern channel's pins: eight stages, 2.1 ns, so 3.0 ns.
set outside [at_mean_arrival clk_core]

set spine_inputs [get_ports {in_strobe in_frame in_sample[*] delay_setting[*]}]
set_input_delay {*}$outside -max 2.0 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

set register_inputs [get_ports {rst_n enable relock nco_freq[*] table_request table_write
  table_address[*] table_write_data[*] table_byte_enable[*]}]
set_input_delay {*}$outside -max 3.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs

set spine_outputs [get_ports {out_i[*] out_q[*] out_frame out_mu[*] locked sample_missing sample_double}]
set_output_delay {*}$outside -max 2.0 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

set register_outputs [get_ports {table_done table_error table_read_data[*]}]
set_output_delay {*}$outside -max 3.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Scan data is quiet in this mode, but the chain ends stay timed.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 3.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
