#!/usr/bin/env bash
# Datapath unit tests in Verilator

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/datapath
jobs=${JOBS:-4}
seeds=${SEEDS:-"1 2 3"}

if ! command -v verilator >/dev/null 2>&1; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"

lane_sources="rtl/nephrite_pkg.sv rtl/clock_gate.sv rtl/carry_save_compressor.sv rtl/digit_multiplier.sv
              rtl/montgomery_lane.sv tests/unit/montgomery_lane_tb.sv"
adder_sources="rtl/nephrite_pkg.sv rtl/modular_adder.sv tests/unit/modular_adder_tb.sv"

total_passed=0
total_failed=0

# Build one testbench, then run it once for each seed
run_bench() {
  local top=$1
  local sources=$2
  local folder="$build/$top"
  echo "== building $top"
  if ! (cd "$root" && verilator --binary --timing --assert -j "$jobs" -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
          --x-initial unique --x-assign unique -Mdir "$folder" --top-module "$top" $sources) \
          >"$folder.build.log" 2>&1; then
    tail -20 "$folder.build.log"
    echo "== $top did not build"
    total_failed=$((total_failed + 1))
    return
  fi
  for seed in $seeds; do
    echo "== running $top, seed $seed"
    timeout 1200 "$folder/V$top" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$folder.seed$seed.log"
    local status=${PIPESTATUS[0]}
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder.seed$seed.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$line" ]; then
      echo "== $top, seed $seed ended with status $status and no result line"
      total_failed=$((total_failed + 1))
      continue
    fi
    local passed=${line%% passed*}
    local failed=${line#*, }
    failed=${failed%% failed}
    if [ "$passed" -eq 0 ]; then
      echo "== $top, seed $seed checked nothing"
      total_failed=$((total_failed + 1))
    fi
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
  done
}

run_bench modular_adder_tb "$adder_sources"
run_bench montgomery_lane_tb "$lane_sources"

echo "datapath: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
