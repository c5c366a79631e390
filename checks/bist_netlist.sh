#!/usr/bin/env bash
# ==========================================================================
# bist_netlist.sh   memory BIST on the final netlists of both levels
# ==========================================================================
# checks/bist_netlist.sh TOP_NETLIST TILE_NETLIST WORK_DIR
# NETLIST_SIM is the simulator command, in which {files} stands for the
# file list and {top} for the testbench. BIST_FAULT_SRAM names the SRAM that
# gets a stuck cell in the second run.

set -euo pipefail
netlist=$1
tile_netlist=$2
work=$3
limit_s=${BIST_TIME_LIMIT:-900}
fault_sram=${BIST_FAULT_SRAM:-u_sram_3_4}

fail() {
    echo "bist check: FAIL: $*"
    exit 1
}

[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM is not set"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$tile_netlist" ] || fail "tile netlist $tile_netlist is missing"
[[ $fault_sram =~ ^u_sram_([0-7])_([0-5])$ ]] || fail "BIST_FAULT_SRAM=$fault_sram is not u_sram_<0-7>_<0-5>"
fault_bits=$(printf '%012x' $(( 1 << (6 * BASH_REMATCH[1] + BASH_REMATCH[2]) )))
rm -rf "$work"
mkdir -p "$work"

python3 checks/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" 0.010 \
    || fail "cell models could not be made"

printf '%s\n' "$work/cells.v" tb/fakeram_256x128.sv "$netlist" "$tile_netlist" tb/reach_model_pkg.sv \
    tb/reach_engine_tb.sv checks/march_monitor.sv checks/bist_netlist_tb.sv > "$work/files.f"
command=${NETLIST_SIM//\{files\}/$work/files.f}
command=${command//\{top\}/bist_netlist_tb}
echo "bist: $netlist with $tile_netlist in every tile"

# ==========================================================================
# Runs
# ==========================================================================
# The bench waits for stuck cells to recover before its last BIST, and
# their default is never, so the clean run sets them to recover at 0 ns.
# In the second run the cell recovers after the first BIST ends (4795 ns
# with seed 1), and the bench's second BIST must then report no SRAM.
run() {
    local name=$1
    shift
    local log=$work/$name.log
    local status=0
    local started=$SECONDS
    timeout "$limit_s" $command +test=bist "$@" > "$log" 2>&1 || status=$?
    grep -E '^(march|bist:|fakeram_256x128:|BENCH)|ERROR' "$log" | head -40 || true
    [ "$status" -ne 124 ] || fail "$name run stopped after $limit_s s"
    [ "$status" -eq 0 ] || fail "$name run exited with $status, see $log"
    [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] || fail "$name run: no BENCH PASS in $log"
    ! grep -q '^BENCH FAIL' "$log" || fail "$name run: BENCH FAIL in $log"
    grep -q '^march check: passed' "$log" || fail "$name run: no march pass line in $log"
    echo "bist: $name run passed in $((SECONDS - started)) s"
}

run clean +sram_fault_until_ns=0 +march_runs=1
log=$work/clean.log
! grep -q '^fakeram_256x128: .* stuck' "$log" || fail "clean run: a cell is stuck"
grep -q '^march run 1: 48 of 48 SRAMs, wrong words from 000000000000, fail bits at the tile pins 000000000000$' "$log" \
    || fail "clean run: no clean March C- result in $log"

run stuck +sram_fault="$fault_sram" +sram_fault_until_ns=4900 +expect_bist_fail="$fault_bits" +march_runs=2
log=$work/stuck.log
[ "$(grep -c '^fakeram_256x128: .* stuck' "$log")" -eq 1 ] || fail "stuck run: not exactly one SRAM with a stuck cell"
grep -qE "^fakeram_256x128: \S*\b$fault_sram\.u_macro: .* stuck" "$log" || fail "stuck run: $fault_sram has no stuck cell"
grep -q "^march run 1: 48 of 48 SRAMs, wrong words from $fault_bits, fail bits at the tile pins $fault_bits\$" "$log" \
    || fail "stuck run: fail bits are not exactly $fault_bits ($fault_sram)"

# ==========================================================================
# Stop runs
# ==========================================================================
# The bench judges STATUS and the fail bits after each stop itself. A stop
# group holds more whole BISTs than the March monitors count, so these runs
# take the bench alone as their top. Group 3 stops long after a stuck cell
# has been read.
stop_command=${NETLIST_SIM//\{files\}/$work/files.f}
stop_command=${stop_command//\{top\}/reach_engine_tb}
for group in 1 2 3 4 5 6; do
    log=$work/stop_$group.log
    extra=()
    [ "$group" -ne 3 ] || extra=(+sram_fault="$fault_sram" +sram_fault_until_ns=2500 +expect_bist_fail="$fault_bits")
    status=0
    started=$SECONDS
    timeout "$limit_s" $stop_command +test=bist_stop +stop_group=$group "${extra[@]}" > "$log" 2>&1 || status=$?
    grep -E '^(bist_stop:|BENCH)|ERROR' "$log" | tail -3 || true
    [ "$status" -ne 124 ] || fail "stop group $group stopped after $limit_s s"
    [ "$status" -eq 0 ] || fail "stop group $group exited with $status, see $log"
    [ "$(grep -c '^BENCH PASS' "$log")" -eq 1 ] || fail "stop group $group: no BENCH PASS in $log"
    echo "bist: stop group $group passed in $((SECONDS - started)) s"
done

echo "bist check: pass, March C- in both backgrounds over 48 SRAMs, clean, and $fault_sram alone failing ($fault_bits),"
echo "bist check: and six groups of BIST runs stopped by test_mbist"
