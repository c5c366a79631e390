#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh   scan shift simulation of one level's netlist
# ==========================================================================
# checks/scan_shift.sh LEVEL NETLIST WORK_DIR [TILE_NETLIST]
# NETLIST_SIM is the simulator command, in which {files} stands for the
# file list and {top} for the testbench. Plusargs follow it.

set -euo pipefail
level=$1
netlist=$2
work=$3
tile_netlist=${4:-}
limit_s=${SCAN_TIME_LIMIT:-1800}

fail() {
    echo "scan check: FAIL ($level): $*"
    exit 1
}

[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM is not set"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
rm -rf "$work"
mkdir -p "$work"

# ==========================================================================
# Cell models
# ==========================================================================
python3 checks/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" 0.010 \
    || fail "cell models could not be made"

# ==========================================================================
# Scan flops
# ==========================================================================
count_flops() {
    grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_\w+\s' "$1" || true
}

flops=$(count_flops "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
options=(+flops="$flops")
files=("$work/cells.v" tb/fakeram_256x128.sv "$netlist")
chains=2
tile_flops=0
if [ "$level" = reach_engine ]; then
    [ -s "$tile_netlist" ] || fail "tile netlist $tile_netlist is missing"
    tile_flops=$(count_flops "$tile_netlist")
    [ "$tile_flops" -gt 0 ] || fail "no scan flops in $tile_netlist"
    options+=(+tile_flops="$tile_flops" +define+SCAN_TOP)
    files+=("$tile_netlist")
    chains=17
fi

# The longest chain may hold a quarter more than the mean, and the run
# fails on any longer one.
depth=$(( (flops + 8 * tile_flops) * 5 / (4 * chains) + 64 ))
options+=(+depth="$depth")

# ==========================================================================
# Simulation
# ==========================================================================
printf '%s\n' "${files[@]}" checks/scan_shift_tb.sv > "$work/files.f"
echo "scan: $level, $flops scan flops in $netlist, tile $tile_flops, depth $depth"
status=0
command=${NETLIST_SIM//\{files\}/$work/files.f}
command=${command//\{top\}/scan_shift_tb}
timeout "$limit_s" $command "${options[@]}" > "$work/scan.log" 2>&1 || status=$?
grep -E '^scan (chain|check)|ERROR|[Ee]rror' "$work/scan.log" | head -40 || true
[ "$status" -ne 124 ] || fail "simulation stopped after $limit_s s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/scan.log"
grep -q '^scan check: passed' "$work/scan.log" || fail "no pass line in $work/scan.log"
echo "scan check: pass ($level)"
