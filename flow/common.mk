# Settings shared by both levels, from the clock tree on

# Clock tree
# The cell library's fanout limit of 8 holds on the clock too. Repair waits
# for the scheduled offsets and for the constraints read against the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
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
