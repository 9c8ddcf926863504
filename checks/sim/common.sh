# Shared setup of the netlist simulations, sourced by the runners

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SRAM_VERILOG=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL=$SRAM_VERILOG/RM_IHPSG13_1P_512x32_c2_bm_bist.v
SRAM_CORE_MODEL=$SRAM_VERILOG/RM_IHPSG13_1P_core_behavioral_bm_bist.v
STDCELL_VERILOG=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "FAIL $check_name: $*"
  exit 1
}

need_tool() {
  command -v "$1" > /dev/null || fail "$1 is not on PATH"
}

need_file() {
  [ -s "$1" ] || fail "$1 is missing or empty"
}

# A netlist as given, or written from a placed or routed database
logic_netlist() {
  local source=$1 target=$2
  need_file "$source"
  case $source in
    *.odb)
      NETLIST_DB=$source NETLIST_FILE=$target \
        openroad -no_init -no_splash -threads 2 -exit "$SIM_SCRIPTS/write_netlist.tcl" \
        > "$target.log" 2>&1 || fail "openroad could not write a netlist from $source (see $target.log)"
      need_file "$target"
      netlist=$target ;;
    *.v) netlist=$source ;;
    *) fail "$source is neither a Verilog netlist nor an OpenROAD database" ;;
  esac
}

# Instances of the masters that match an extended regular expression
# Spare cells are left out: they join no chain until a metal change uses them
count_cells() {
  grep -E "^[[:space:]]*($2)[[:space:]]+[^[:space:](]" "$1" | grep -vcE "^[[:space:]]*[^[:space:]]+[[:space:]]+spare_" || true
}

# Both levels' netlists into the work folder, as channel and top
both_netlists() {
  [ -n "${CHANNEL_NETLIST:-}" ] || fail "CHANNEL_NETLIST is not set"
  [ -n "${TOP_NETLIST:-}" ] || fail "TOP_NETLIST is not set"
  logic_netlist "$CHANNEL_NETLIST" "$1/mcc_channel.v"
  channel=$netlist
  logic_netlist "$TOP_NETLIST" "$1/mcc_top.v"
  top=$netlist
  echo "channel netlist: $CHANNEL_NETLIST"
  echo "top netlist: $TOP_NETLIST"
}
