#!/bin/bash
# ==========================================================================
# bist_stop.sh   BIST stop groups on the RTL
# ==========================================================================
# checks/bist_stop.sh SOURCE_DIR WORK_DIR [LANES ...]   (default: 128 64)
# SOURCE_DIR holds rtl/ and tb/. Group 3 stops after a stuck cell of
# FAULT_SRAM has been read.

set -u
source_dir=$1
work=$2
shift 2
lanes_list=${*:-128 64}
fault_sram=${FAULT_SRAM:-u_sram_3_4}
failures=0

[[ $fault_sram =~ ^u_sram_([0-7])_([0-5])$ ]] || { echo "FAIL FAULT_SRAM=$fault_sram is not u_sram_<0-7>_<0-5>"; exit 1; }
fault_bits=$(printf '%012x' $(( 1 << (6 * BASH_REMATCH[1] + BASH_REMATCH[2]) )))

for lanes in $lanes_list; do
  dir=$work/$lanes
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/logs"
  cp "$source_dir"/rtl/*.sv "$dir/rtl/"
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
      "$source_dir/tb/reach_model_pkg.sv" "$source_dir/tb/reach_engine_tb.sv" \
      "$source_dir/tb/fakeram_256x128.sv" "$source_dir/tb/ICGx2_ASAP7_75t_L.sv" \
      "$source_dir/tb/AO22x2_ASAP7_75t_L.sv" "$source_dir/tb/BUFx4_ASAP7_75t_L.sv" \
      "$dir"/rtl/*.sv > "$dir/logs/build.log" 2>&1; then
    echo "FAIL lanes=$lanes: build failed, see $dir/logs/build.log"
    failures=$((failures + 1))
    continue
  fi

  # Runs
  for group in 1 2 3 4 5 6; do
    args="+test=bist_stop +stop_group=$group"
    [ "$group" -ne 3 ] || args="$args +sram_fault=$fault_sram +sram_fault_until_ns=2500 +expect_bist_fail=$fault_bits"
    log=$dir/logs/group_$group.log
    started=$SECONDS
    timeout 600 "$dir/obj/Vreach_engine_tb" $args +lanes=$lanes +period_ns=0.74 > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    verdict=PASS
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      verdict=FAIL
      failures=$((failures + 1))
    fi
    echo "$verdict lanes=$lanes stop group $group in $((SECONDS - started)) s: $(grep -c '^bist_stop: stop after' "$log") stops read"
    [ $verdict = PASS ] || grep -m 5 "ERROR" "$log"
  done
done

echo "bist stop test: $failures failures"
[ $failures -eq 0 ]
