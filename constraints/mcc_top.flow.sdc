# mcc_top, flow constraints
# The functional mode with scan enable left free, so that the flow also
# repairs hold on the scan paths between neighbouring flops. Sign-off times
# each mode from its own file. The flow copies this file, so the path is
# taken from the flow's settings.
source $::env(FLOW_PROJECT)/constraints/mcc_top.func.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 4.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]

# scan_en is untimed in both signed-off modes, since func holds it at 0 and
# shift at 1, and the tester holds it for whole scan periods. It is timed here
# against clk_core only so that the scan paths get hold repair, so setup gets
# four periods of the capturing clock and hold stays on the launch edge, for
# clk_cfg registers too.
set_multicycle_path -setup -end 4 -from [get_ports scan_en]
set_multicycle_path -hold -end 3 -from [get_ports scan_en]
