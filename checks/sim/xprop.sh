#!/usr/bin/env bash
# Four-state run of the top and channel netlists in Icarus
set -u -o pipefail

SIM_SCRIPTS=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$SIM_SCRIPTS/../.." && pwd)
check_name="xprop"
source "$SIM_SCRIPTS/common.sh"

work=${SIM_WORK:-$project/build/checks/sim}/xprop
timeout_minutes=${XPROP_TIMEOUT_MINUTES:-30}

for tool in openroad iverilog vvp python3 timeout; do need_tool $tool; done
for file in "$STDCELL_VERILOG/sg13g2_stdcell.v" "$STDCELL_VERILOG/sg13g2_udp.v" "$SRAM_MODEL" "$SRAM_CORE_MODEL"; do
  need_file "$file"
done
rm -rf "$work"
mkdir -p "$work"

# Netlists
both_netlists "$work"

# Kit models with delayed storage outputs
python3 "$SIM_SCRIPTS/delayed_models.py" "$STDCELL_VERILOG/sg13g2_stdcell.v" "$SRAM_CORE_MODEL" "$work/models" \
  || fail "the delayed cell models could not be written"

# Build and run
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" \
  "$project/tb/xprop_tb.sv" "$top" "$channel" \
  "$work/models/stdcell_delayed.v" "$STDCELL_VERILOG/sg13g2_udp.v" \
  "$SRAM_MODEL" "$work/models/sram_core_delayed.v" > "$work/build.log" 2>&1 \
  || fail "iverilog could not build the simulation (see $work/build.log)"
timeout "${timeout_minutes}m" vvp -n "$work/xprop.vvp" ${XPROP_ARGS:-} > "$work/xprop.log" 2>&1
status=$?

# Results
grep -vE '^(XPROP|VCD|.*\$finish)' "$work/xprop.log"
[ $status -eq 0 ] || fail "simulation exit status $status (124 is the $timeout_minutes minute time-out, see $work/xprop.log)"
grep -qx 'XPROP PASS' "$work/xprop.log" || fail "a control output was unknown or an access went unanswered (see $work/xprop.log)"
echo "PASS xprop"
