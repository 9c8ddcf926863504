# Top clock tree: scheduled offsets, clk_cfg matched to the core registers,
# then repair against the built tree
source [file join $::env(FLOW_PROJECT)/flow/scripts clock_schedule.tcl]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
clock_refresh

# Estimator capture registers late, for the markers from the channel pins
set capture_registers [get_cells {u_estimator/g_carrier*capture_*}]
set capture_clocks [get_pins -of_objects $capture_registers -filter "name == CLK"]
schedule_late $capture_clocks clk_core 0.40 sg13g2_buf_2 capture_clock_delay

# The cfg tree is about a channel's insertion shorter than the core tree.
# Stages ahead of its root bring its registers to the core registers' mean,
# as the two clocks are timed together.
schedule_match u_cfg_clock_mux/u_mux/X clk_cfg clk_core sg13g2_buf_2 cfg_clock_delay

detailed_placement
clock_refresh
schedule_report "estimator capture registers" $capture_clocks clk_core
foreach corner {slow fast} {
  puts [format "schedule clk_cfg against clk_core, %s: %+.3f ns" $corner \
    [expr {[clock_mean clk_cfg $corner] - [clock_mean clk_core $corner]}]]
}
foreach pin [get_pins -of_objects [get_cells u_channel*] -filter "name == clk"] {
  puts [format "channel clock %-20s slow %.3f ns  fast %.3f ns" [get_full_name $pin] \
    [clock_pin_arrival $pin clk_core slow] [clock_pin_arrival $pin clk_core fast]]
}

# Port budgets follow the tree, so the constraints are read again
repair_on_tree
