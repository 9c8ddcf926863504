# Top clock tree: a matched branch to the channel clock pins, the top's
# registers balanced to the channels' registers, scheduled offsets and the
# clk_cfg registers matched to the core registers, then repair
source [file join $::env(FLOW_PROJECT)/flow/scripts clock_schedule.tcl]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Channel branch
# A trunk buffer at the spine's centre feeds one buffer at each channel's
# clock pin. The four channels are mirrored copies around the centre, so
# the four branches match by construction. Each stage drives at most 150 um
# of wire and one buffer, which sg13g2_buf_8 does within the slew limit.
set block [ord::get_db_block]
set root [[$block findInst u_core_clock_mux/u_mux] findITerm X]
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcc_channel"} { lappend channels $inst }
}
set x 0
set y 0
foreach channel $channels {
  set box [[$channel findITerm clk] getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set trunk [odb::dbInst_create $block $buffer_master channel_clock_trunk]
$trunk setLocation [expr {$x / [llength $channels]}] [expr {$y / [llength $channels]}]
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block channel_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [$root getNet]
[$trunk findITerm X] connect $trunk_net
foreach channel $channels {
  set name [$channel getName]
  set box [[$channel findITerm clk] getBBox]
  set branch [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $branch setLocation [$box xMin] [$box yMin]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_clock]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $trunk_net
  [$branch findITerm X] connect $branch_net
  [$channel findITerm clk] connect $branch_net
}

# Repeaters every 150 um on the trunk's wire from the root, and on each branch
clock_repeat [$trunk findITerm A] sg13g2_buf_8 150 channel_clock_trunk
foreach channel $channels {
  set branch [$block findInst [$channel getName]_clock_buffer]
  clock_repeat [$branch findITerm A] sg13g2_buf_8 150 [$channel getName]_clock
}
clock_leaf_reach $::env(CLOCK_LEAF_REACH) $::env(CLOCK_LEAF_RADIUS) sg13g2_buf_4 tree
detailed_placement
clock_refresh
clock_slew_repair $::env(CLOCK_SLEW_LIMIT) tree

# Top registers behind the channels' registers
# A channel's registers sit one channel insertion delay, taken from its
# abstract, below its clock pin.
set source [open $::env(CHANNEL_INSERTION)]
set insertion [string trim [read $source]]
close $source
set channel_clocks [get_pins -of_objects [get_cells u_channel*] -filter "name == clk"]
set channel_registers [expr {[clock_pins_mean $channel_clocks clk_core slow] + $insertion}]
puts [format "channel registers at %.3f ns (insertion %.3f ns), top registers at %.3f ns" \
  $channel_registers $insertion [clock_mean clk_core slow]]
if {$channel_registers > [clock_mean clk_core slow]} {
  # The stages go on the net that feeds the channels' trunk, the trunk kept
  # ahead of them. The slew repair can have put a buffer between the clock
  # mux and the trunk: in r24 clock_slew_2 did, the stages went ahead of it,
  # the channel clock pins moved 1.07 ns later with the top's registers, and
  # the block's skew read 1.53 ns at the slow corner (limit 0.80 ns).
  set trunk_input [get_pins channel_clock_trunk/A]
  set trunk_driver [clock_net_pins [get_nets -of_objects $trunk_input] output]
  if {[llength $trunk_driver] != 1} {
    error "top tree: the channels' trunk has [llength $trunk_driver] drivers"
  }
  puts "top registers scheduled behind [get_full_name $trunk_driver], the channels' trunk kept ahead"
  schedule_behind [get_full_name $trunk_driver] clk_core $channel_registers sg13g2_buf_2 core_clock_delay \
    $trunk_input
} else {
  schedule_late $channel_clocks clk_core [expr {-$insertion}] sg13g2_buf_2 channel_clock_delay
}

# Estimator capture registers late, for the markers from the channel pins
set capture_registers [get_cells {u_estimator/g_carrier*capture_*}]
set capture_clocks [get_pins -of_objects $capture_registers -filter "name == CLK"]
schedule_late $capture_clocks clk_core 0.40 sg13g2_buf_2 capture_clock_delay

# The clk_cfg registers to the core registers' mean, as the two clocks are
# timed together
schedule_behind u_cfg_clock_mux/u_mux/X clk_cfg [clock_mean clk_core slow] sg13g2_buf_2 cfg_clock_delay

detailed_placement
clock_refresh
schedule_report "estimator capture registers" $capture_clocks clk_core
foreach corner {slow fast} {
  puts [format "schedule clk_cfg against clk_core, %s: %+.3f ns" $corner \
    [expr {[clock_mean clk_cfg $corner] - [clock_mean clk_core $corner]}]]
}
foreach pin $channel_clocks {
  puts [format "channel clock %-16s slow %.3f ns  fast %.3f ns" [get_full_name $pin] \
    [clock_pin_arrival $pin clk_core slow] [clock_pin_arrival $pin clk_core fast]]
}

clock_slew_repair $::env(CLOCK_SLEW_LIMIT) schedule

# Port budgets follow the tree, so the constraints are read again
repair_on_tree
spare_cells_fixed
