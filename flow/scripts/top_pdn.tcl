# Top supply grid

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and plain channels
# TopMetal2 carries power only and runs over the whole die, channels
# included; signals stop at TopMetal1. The offset puts one pair of straps
# in the middle of the plain channels: a strap edge at a channel's halo
# leaves too little overlap for a via to the short TopMetal1 pieces there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 75.6 -offset 56.76 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Channels
# Each channel brings its supplies up as TopMetal1 straps; the TopMetal2
# straps above drop vias onto them.
define_pdn_grid -name channel -macro -cells mcc_channel -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}
