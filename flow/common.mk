# Settings shared by both levels, from the clock tree on

# Parasitics
# The platform's layer RC gives Metal4, Metal5 and TopMetal1 too little
# capacitance, vias a tenth of their resistance and no slow-corner scale, so
# its estimates read up to 1.1 ns better than sign-off on the top's long nets.
export LAYER_PARASITICS_FILE = $(FLOW_PROJECT)/flow/scripts/layer_rc.tcl

# Clock tree
# The cell library's fanout limit of 8 holds on the clock too. Repair waits
# for the scheduled offsets and for the constraints read against the tree.
# Without a buffer list the tree builder characterizes only sg13g2_buf_16,
# which took 13.6 of a channel's 14.0 mW of clock power in release 1.1. A leaf
# drives at most eight flops within 60 um, so sg13g2_buf_4 serves the whole
# tree below an sg13g2_buf_8 root. CTS_ARGS replaces the flow's own flags, so
# they are all given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -buf_list sg13g2_buf_4 -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
# Clock slew after the tree, at the slow corner with placement parasitics:
# sign-off allows 150 ps at the typical corner, about 220 ps at the slow one.
# In the first full run of the gated RTL (r19) 37 of the top's clock pins
# behind gates passed sign-off's limit (up to 338 ps), on leaves that the tree
# builder had sized for their own load only.
export CLOCK_SLEW_LIMIT = 0.160
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# Electrical repair margins
# The SRAM read-data pins allow 64 fF. The first full pass left six of them
# at up to 88 fF after detailed routing, where global routing had estimated
# them under the limit.
export CAP_MARGIN = 40
export SLEW_MARGIN = 20

# Antenna repair waits for detailed routing: after diode insertion at global
# route, the step stopped making progress on the channel.
export SKIP_ANTENNA_REPAIR = 1

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
