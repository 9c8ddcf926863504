# Channel clock tree: scheduled offsets, then repair against the built tree
source [file join $::env(FLOW_PROJECT)/flow/scripts clock_schedule.tcl]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
clock_refresh
clock_slew_repair $::env(CLOCK_SLEW_LIMIT) tree

# Gated branches to the free registers, before the offsets are set against
# the registers' mean
balance_gated_branches clk_core 0.05 sg13g2_buf_2 gated_clock_delay
detailed_placement
clock_refresh

# SRAM clocks early, for read data into the macros' capture registers
set sram_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]
schedule_early $sram_clocks clk_core -0.80

# Loop inputs late, for the delay setting from the spine
set loop_registers [get_cells {u_delay_line/delay* u_delay_line/mu* u_delay_line/skip_read*}]
set loop_clocks [get_pins -of_objects $loop_registers -filter "name == CLK"]
schedule_late $loop_clocks clk_core 0.40 sg13g2_buf_2 loop_clock_delay

detailed_placement
clock_refresh
schedule_report "SRAM A_CLK" $sram_clocks clk_core
schedule_report "loop input registers" $loop_clocks clk_core

clock_slew_repair $::env(CLOCK_SLEW_LIMIT) schedule

# Port budgets follow the tree, so the constraints are read again
repair_on_tree
spare_cells_fixed
