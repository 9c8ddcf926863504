include = "signoff/mcc_top.limits.toml"
design = "design.json"
# Every tool's time-out, the mutant proofs' among them, is tripled, so that a
# proof that a loaded machine slows down is still decided
patience = 3

[vars]
# The channel's views: variant ci in CI, base for the full pass
channel = "build/flow/mcc_channel/results/ihp-sg13g2/mcc_channel/base"
channel_report = "build/signoff/mcc_channel/report.json"
variant = "base"

[files]
synth = "build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$variant/1_2_yosys.v"
odb = "build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$variant/6_final.odb"
gds = "build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "mcc_channel"
lef = "$channel/mcc_channel.lef"
lib = { slow = "$channel/mcc_channel_slow.lib", typical = "$channel/mcc_channel_typ.lib", fast = "$channel/mcc_channel_fast.lib" }
gds = "$channel/6_final.gds"
report = "$channel_report"

[[mode]]
name = "func"
sdc = ["constraints/mcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcc_top.shift.sdc"]

# The scan ports stay timed in func, quiet, against clk_core
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift the functional ports are timed against scan_clk like the scan ports
[[timing.port]]
name = ["in_*", "tref_pulse", "s_axil_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so synthesis leaves the top's four scan_out bits tied low and their scan_in bits unread"

# Both reset pins are asynchronous and enter two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, asserted and released through reset_sync in their own clock"

# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells; the main rules run in full.
[decks]
extra_rules = false

# AXI4-Lite, as the interface specification gives it
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words on word addresses; the byte offset bits are ignored"

# Supply feed: the chip's TopMetal2 grid meets each strap only at the west and
# east edges, because the block obstructs TopMetal2 over its outline. The
# drop is taken from those 2 um strap ends, not from the whole strap.
[power]
sources.VDD = [
  ["TopMetal2", 1.00, 85.66], ["TopMetal2", 2969.72, 85.66], ["TopMetal2", 1.00, 161.26],
  ["TopMetal2", 2969.72, 161.26], ["TopMetal2", 1.00, 236.86], ["TopMetal2", 2969.72, 236.86],
  ["TopMetal2", 1.00, 312.46], ["TopMetal2", 2969.72, 312.46], ["TopMetal2", 1.00, 388.06],
  ["TopMetal2", 2969.72, 388.06], ["TopMetal2", 1.00, 463.66], ["TopMetal2", 2969.72, 463.66],
  ["TopMetal2", 1.00, 539.26], ["TopMetal2", 2969.72, 539.26], ["TopMetal2", 1.00, 614.86],
  ["TopMetal2", 2969.72, 614.86], ["TopMetal2", 1.00, 690.46], ["TopMetal2", 2969.72, 690.46],
  ["TopMetal2", 1.00, 766.06], ["TopMetal2", 2969.72, 766.06], ["TopMetal2", 1.00, 841.66],
  ["TopMetal2", 2969.72, 841.66], ["TopMetal2", 1.00, 917.26], ["TopMetal2", 2969.72, 917.26],
  ["TopMetal2", 1.00, 992.86], ["TopMetal2", 2969.72, 992.86], ["TopMetal2", 1.00, 1068.46],
  ["TopMetal2", 2969.72, 1068.46], ["TopMetal2", 1.00, 1144.06], ["TopMetal2", 2969.72, 1144.06],
  ["TopMetal2", 1.00, 1219.66], ["TopMetal2", 2969.72, 1219.66], ["TopMetal2", 1.00, 1295.26],
  ["TopMetal2", 2969.72, 1295.26], ["TopMetal2", 1.00, 1370.86], ["TopMetal2", 2969.72, 1370.86],
  ["TopMetal2", 1.00, 1446.46], ["TopMetal2", 2969.72, 1446.46], ["TopMetal2", 1.00, 1522.06],
  ["TopMetal2", 2969.72, 1522.06], ["TopMetal2", 1.00, 1597.66], ["TopMetal2", 2969.72, 1597.66],
  ["TopMetal2", 1.00, 1673.26], ["TopMetal2", 2969.72, 1673.26], ["TopMetal2", 1.00, 1748.86],
  ["TopMetal2", 2969.72, 1748.86], ["TopMetal2", 1.00, 1824.46], ["TopMetal2", 2969.72, 1824.46],
  ["TopMetal2", 1.00, 1900.06], ["TopMetal2", 2969.72, 1900.06],
]
sources.VSS = [
  ["TopMetal2", 1.00, 75.66], ["TopMetal2", 2969.72, 75.66], ["TopMetal2", 1.00, 151.26],
  ["TopMetal2", 2969.72, 151.26], ["TopMetal2", 1.00, 226.86], ["TopMetal2", 2969.72, 226.86],
  ["TopMetal2", 1.00, 302.46], ["TopMetal2", 2969.72, 302.46], ["TopMetal2", 1.00, 378.06],
  ["TopMetal2", 2969.72, 378.06], ["TopMetal2", 1.00, 453.66], ["TopMetal2", 2969.72, 453.66],
  ["TopMetal2", 1.00, 529.26], ["TopMetal2", 2969.72, 529.26], ["TopMetal2", 1.00, 604.86],
  ["TopMetal2", 2969.72, 604.86], ["TopMetal2", 1.00, 680.46], ["TopMetal2", 2969.72, 680.46],
  ["TopMetal2", 1.00, 756.06], ["TopMetal2", 2969.72, 756.06], ["TopMetal2", 1.00, 831.66],
  ["TopMetal2", 2969.72, 831.66], ["TopMetal2", 1.00, 907.26], ["TopMetal2", 2969.72, 907.26],
  ["TopMetal2", 1.00, 982.86], ["TopMetal2", 2969.72, 982.86], ["TopMetal2", 1.00, 1058.46],
  ["TopMetal2", 2969.72, 1058.46], ["TopMetal2", 1.00, 1134.06], ["TopMetal2", 2969.72, 1134.06],
  ["TopMetal2", 1.00, 1209.66], ["TopMetal2", 2969.72, 1209.66], ["TopMetal2", 1.00, 1285.26],
  ["TopMetal2", 2969.72, 1285.26], ["TopMetal2", 1.00, 1360.86], ["TopMetal2", 2969.72, 1360.86],
  ["TopMetal2", 1.00, 1436.46], ["TopMetal2", 2969.72, 1436.46], ["TopMetal2", 1.00, 1512.06],
  ["TopMetal2", 2969.72, 1512.06], ["TopMetal2", 1.00, 1587.66], ["TopMetal2", 2969.72, 1587.66],
  ["TopMetal2", 1.00, 1663.26], ["TopMetal2", 2969.72, 1663.26], ["TopMetal2", 1.00, 1738.86],
  ["TopMetal2", 2969.72, 1738.86], ["TopMetal2", 1.00, 1814.46], ["TopMetal2", 2969.72, 1814.46],
  ["TopMetal2", 1.00, 1890.06], ["TopMetal2", 2969.72, 1890.06],
]

# Release 1.2: block power at most 10% below release 1.1's 192.5 mW, on the
# same workload and corner, with the channels at their own workloads' power
[[goal]]
figure = "power_mw"
max = 173.0

# Cell area, spare cells included, no higher than release 1.1's
[[goal]]
figure = "cell_area_um2"
max = 368936
