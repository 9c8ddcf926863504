include = "signoff/mcc_channel.limits.toml"
design = "designs/mcc_channel.json"
# Every tool's time-out, the mutant proofs' among them, is tripled, so that a
# proof that a loaded machine slows down is still decided
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/mcc_channel/results/ihp-sg13g2/mcc_channel/$variant/1_2_yosys.v"
odb = "build/flow/mcc_channel/results/ihp-sg13g2/mcc_channel/$variant/6_final.odb"
gds = "build/flow/mcc_channel/results/ihp-sg13g2/mcc_channel/$variant/6_final.gds"

# Chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so synthesis leaves scan_out tied low and scan_in unread"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mcc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcc_channel.shift.sdc"]

# The channel's own port budgets, derived from the top floorplan in the
# specification (Partition port budgets); they are not locked.
[[timing.port]]
name = ["in_strobe", "in_frame", "in_sample*", "delay_setting*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst_n", "enable", "relock", "nco_freq*", "table_request", "table_write", "table_address*", "table_write_data*", "table_byte_enable*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["out_i*", "out_q*", "out_frame", "out_mu*", "locked", "sample_missing", "sample_double"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["table_done", "table_error", "table_read_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]

# In shift every port is timed against scan_clk, 20% of its period each way
[[timing.port]]
name = ["in_*", "delay_setting*", "rst_n", "enable", "relock", "nco_freq*", "table_request", "table_write", "table_address*", "table_write_data*", "table_byte_enable*", "scan_in*", "scan_en", "scan_mode"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["out_*", "locked", "sample_*", "table_done", "table_error", "table_read_data*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# The skew schedule clocks the loop inputs late, for the delay setting that
# arrives from the loop filter in the spine
[[timing.offset]]
name = ["u_delay_line/delay*", "u_delay_line/mu*", "u_delay_line/skip_read*"]
reason = "loop-input registers are scheduled +0.40 ns (slow) and +0.20 ns (fast) late, as the specification's skew schedule gives"

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells; the main rules run in full.
[decks]
extra_rules = false

# Release 1.2: the channel's power goal from the specification's power plan
[[goal]]
figure = "power_mw"
max = 30.0

# Cell area, spare cells included, no higher than release 1.1's
[[goal]]
figure = "cell_area_um2"
max = 463601
