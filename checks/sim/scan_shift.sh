#!/usr/bin/env bash
# Scan shift of the top and channel netlists in Verilator
set -u -o pipefail

SIM_SCRIPTS=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$SIM_SCRIPTS/../.." && pwd)
check_name="scan shift"
source "$SIM_SCRIPTS/common.sh"

work=${SIM_WORK:-$project/build/checks/sim}/scan
stdcell_lib=${STDCELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
timeout_minutes=${SCAN_TIMEOUT_MINUTES:-30}

for tool in openroad yosys verilator timeout; do need_tool $tool; done
for file in "$stdcell_lib" "$SRAM_MODEL" "$SRAM_CORE_MODEL" "$project/tb/models/sg13g2_slgcp_1.v"; do
  need_file "$file"
done
rm -rf "$work"
mkdir -p "$work"

# Netlists
both_netlists "$work"

# Two-state cell models from Liberty. read_liberty skips the clock gate, so
# its model comes from tb/models.
yosys -q -l "$work/models.log" \
  -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $work/stdcell_models.v" \
  > /dev/null 2>&1 || fail "yosys could not write cell models (see $work/models.log)"
need_file "$work/stdcell_models.v"

# Register counts
scan_pattern='sg13g2_sdf[a-z0-9_]*'
# Kit flops and latches without scan (dl[hl] leaves out the dlygate buffers)
plain_pattern='sg13g2_df[a-z0-9_]*|sg13g2_dl[hl][a-z0-9_]*'
channels=$(count_cells "$top" mcc_channel)
top_flops=$(count_cells "$top" "$scan_pattern")
channel_flops=$(count_cells "$channel" "$scan_pattern")
plain_flops=$(( $(count_cells "$top" "$plain_pattern") + channels * $(count_cells "$channel" "$plain_pattern") ))
scan_flops=$(( top_flops + channels * channel_flops ))
[ "$channels" -gt 0 ] || fail "$TOP_NETLIST instantiates no mcc_channel"
[ "$channel_flops" -gt 0 ] || fail "$CHANNEL_NETLIST has no scan flops"
echo "scan flops: $top_flops at the top, $channel_flops in each of $channels channels, $scan_flops in all"

# Build and shift
verilator --binary --timing -j 2 --threads 1 -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY \
  +define+FUNCTIONAL --top-module scan_shift_tb -Mdir "$work/obj" \
  "$project/tb/scan_shift_tb.sv" "$top" "$channel" \
  "$work/stdcell_models.v" "$project/tb/models/sg13g2_slgcp_1.v" \
  "$SRAM_MODEL" "$SRAM_CORE_MODEL" > "$work/build.log" 2>&1 \
  || fail "verilator could not build the simulation (see $work/build.log)"
timeout "${timeout_minutes}m" "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 \
  +scan_flops="$scan_flops" > "$work/shift.log" 2>&1
status=$?

# Results
grep -E '^(chain|total)' "$work/shift.log"
if [ "$plain_flops" -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi
echo "registers without scan: $plain_flops, limit 0, $verdict"
[ $status -eq 0 ] || fail "simulation exit status $status (124 is the $timeout_minutes minute time-out, see $work/shift.log)"
grep -qx 'SCAN SHIFT PASS' "$work/shift.log" || fail "a chain or the total failed (see $work/shift.log)"
[ "$verdict" = PASS ] || fail "registers without scan"
echo "PASS scan shift"
