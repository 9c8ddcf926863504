# Channel, ahead of global routing
source [file join $::env(FLOW_PROJECT)/flow/scripts global_route_layers.tcl]
source [file join $::env(FLOW_PROJECT)/flow/scripts channel_sram_antennas.tcl]
