#!/bin/bash
# ==========================================================================
# mbist_pulse.sh   Short test_mbist pulse runs on an RTL tree
# ==========================================================================
# checks/mbist_pulse.sh RTL_DIR TB_DIR WORK_DIR [LANES ...]   (default: 128 32)

set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 RTL_DIR TB_DIR WORK_DIR [LANES ...]"
  exit 2
fi
rtl_dir=$1
tb_dir=$2
work=$3
shift 3
lanes_list=${*:-128 32}
failures=0

for lanes in $lanes_list; do
  dir=$work/$lanes
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/logs"

  # RTL copy with the new LANES default
  if ! cp "$rtl_dir"/*.sv "$dir/rtl/"; then
    echo "FAIL lanes=$lanes: no RTL in $rtl_dir"
    failures=$((failures + 1))
    continue
  fi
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
      "$tb_dir/reach_model_pkg.sv" "$tb_dir/reach_engine_tb.sv" \
      "$tb_dir/fakeram_256x128.sv" "$tb_dir/ICGx2_ASAP7_75t_L.sv" \
      "$tb_dir/AO22x2_ASAP7_75t_L.sv" "$tb_dir/BUFx4_ASAP7_75t_L.sv" \
      "$dir"/rtl/*.sv > "$dir/logs/build.log" 2>&1; then
    echo "FAIL lanes=$lanes: build failed, see $dir/logs/build.log"
    failures=$((failures + 1))
    continue
  fi

  # Runs
  for pulse_case in A B; do
    for edges in 1 2 3; do
      log=$dir/logs/case_${pulse_case}_$edges.log
      started=$SECONDS
      timeout 300 "$dir/obj/Vreach_engine_tb" +test=mbist_pulse +pulse_case=$pulse_case +pulse_edges=$edges \
        +lanes=$lanes +period_ns=0.74 > "$log" 2>&1
      code=$?
      last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
      verdict=PASS
      reason=""
      if [ $code -eq 124 ]; then
        verdict=FAIL
        reason=", timed out after 300 s"
      elif ! grep -Eq '^BENCH (PASS|FAIL)$' "$log"; then
        verdict=FAIL
        reason=", no verdict line"
      elif [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        verdict=FAIL
      fi
      [ $verdict = PASS ] || failures=$((failures + 1))
      echo "$verdict lanes=$lanes case $pulse_case, pulse of $edges edges, in $((SECONDS - started)) s$reason"
      [ $verdict = PASS ] || grep -m 5 "ERROR" "$log"
    done
  done
done

echo "mbist pulse test: $failures failures"
[ $failures -eq 0 ]
