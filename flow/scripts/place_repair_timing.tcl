# Setup repair before legalization
# The placement resize fixes only slew, load and fanout, with chains of the
# smallest buffer on every wide net. Sizing the long paths here gives a placed
# slack that means something; hold waits for the clock tree.
# Buffering is left out: on this kit it strung some fifty rebuffer cells on a
# side path of the Farrow and left the block at -0.99 ns instead of -0.32.
# The flow's detailed placement step reads the platform's layer RC, so the
# project's is read again here.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -sequence "unbuffer,sizeup,swap"
