#!/usr/bin/env bash
# ==========================================================================
# reset_xprop.sh   four-state reset simulation of one level's netlist
# ==========================================================================
# checks/reset_xprop.sh LEVEL NETLIST WORK_DIR [TILE_NETLIST]
# NETLIST_SIM is the simulator command, in which {files} stands for the
# file list and {top} for the testbench.

set -euo pipefail
level=$1
netlist=$2
work=$3
tile_netlist=${4:-}
limit_s=${XPROP_TIME_LIMIT:-1800}

fail() {
    echo "xprop check: FAIL ($level): $*"
    exit 1
}

[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM is not set"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
rm -rf "$work"
mkdir -p "$work"

python3 checks/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" 0.010 \
    || fail "cell models could not be made"

files=("$work/cells.v" tb/fakeram_256x128.sv "$netlist")
options=()
if [ "$level" = reach_engine ]; then
    [ -s "$tile_netlist" ] || fail "tile netlist $tile_netlist is missing"
    files+=("$tile_netlist")
    options+=(+define+XPROP_TOP)
fi

# ==========================================================================
# Simulation
# ==========================================================================
printf '%s\n' "${files[@]}" checks/reset_xprop_tb.sv > "$work/files.f"
echo "xprop: $level, $netlist${tile_netlist:+ with $tile_netlist}"
command=${NETLIST_SIM//\{files\}/$work/files.f}
command=${command//\{top\}/reset_xprop_tb}
status=0
timeout "$limit_s" $command "${options[@]}" > "$work/xprop.log" 2>&1 || status=$?
grep -E '^xprop|ERROR|[Ee]rror' "$work/xprop.log" | head -40 || true
[ "$status" -ne 124 ] || fail "simulation stopped after $limit_s s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/xprop.log"
grep -q '^xprop check: passed' "$work/xprop.log" || fail "no pass line in $work/xprop.log"
echo "xprop check: pass ($level)"
