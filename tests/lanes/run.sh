#!/bin/bash
# ==========================================================================
# run.sh   Bench runs at 32 and 64 lanes per tile pass
# ==========================================================================

# Usage: tests/lanes/run.sh [LANES ...]   (default: 32 64)
# RTL_DIR selects another RTL tree, BENCH_DIR the build folder.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${BENCH_DIR:-$root/build/bench/lanes}
lanes_list=${*:-32 64}
failures=0

for lanes in $lanes_list; do
  dir=$work/$lanes
  period=$((128 / lanes + 1))
  expected=$((256 * period))

  # RTL copy with the new LANES default
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/logs"
  cp "$rtl_dir"/*.sv "$dir/rtl/"
  sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" \
    "$dir/rtl/reach_tile.sv"
  if ! grep -Eq "parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*$lanes\b" "$dir/rtl/reach_tile.sv"; then
    echo "FAIL lanes=$lanes: no LANES default found in reach_tile.sv"
    failures=$((failures + 1))
    continue
  fi

  # Build
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --timescale 1ns/1ps --top-module reach_engine_tb -Mdir "$dir/obj" \
      "$root/tb/reach_model_pkg.sv" "$root/tb/reach_engine_tb.sv" \
      "$root/tb/fakeram_256x128.sv" "$root/tb/ICGx2_ASAP7_75t_L.sv" "$root/tb/AO22x2_ASAP7_75t_L.sv" \
      "$root/tb/BUFx4_ASAP7_75t_L.sv" "$root/tb/pipeline_gate_check.sv" \
      "$dir"/rtl/*.sv > "$dir/logs/build.log" 2>&1; then
    echo "FAIL lanes=$lanes: build failed, see $dir/logs/build.log"
    failures=$((failures + 1))
    continue
  fi

  # Runs
  for args in "+test=sweep" "+test=random +seed=1" "+test=random +seed=2"; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    log=$dir/logs/$name.log
    "$dir/obj/Vreach_engine_tb" $args +lanes=$lanes +period_ns=0.74 > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    verdict=PASS
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      verdict=FAIL
    fi
    if [ "$args" = "+test=sweep" ]; then
      cycles=$(sed -n 's/^FIGURE sweep_cycles \([0-9-]*\)$/\1/p' "$log")
      if [ "$cycles" != "$expected" ]; then
        verdict=FAIL
      fi
      echo "$verdict lanes=$lanes $args: sweep_cycles ${cycles:-none}, expected $expected"
    else
      echo "$verdict lanes=$lanes $args"
    fi
    if [ $verdict = FAIL ]; then
      failures=$((failures + 1))
      grep -m 5 "ERROR" "$log"
    fi
  done
done

echo "lanes test: $failures failures"
[ $failures -eq 0 ]
