#!/usr/bin/env bash
# Run the input/output unit testbenches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${IO_BUILD_DIR:-$root/build/io}
threads=${IO_THREADS:-2}
seeds=${IO_SEEDS:-"1 2 3"}
rtl=$root/rtl

if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"
total_passed=0
total_failed=0

# List the sources of each bench
declare -A sources
sources[operand_unpacker_tb]="$rtl/operand_unpacker.sv"
sources[result_packer_tb]="$rtl/result_packer.sv"
sources[config_port_tb]="$rtl/toggle_sender.sv $rtl/toggle_receiver.sv $rtl/config_port.sv"

for bench in operand_unpacker_tb result_packer_tb config_port_tb; do
  echo "== $bench: building"
  obj=$build/$bench
  rm -rf "$obj"
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique \
      --top-module "$bench" --Mdir "$obj" -o "$bench" \
      "$rtl/nephrite_pkg.sv" ${sources[$bench]} "$root/tests/unit/$bench.sv" \
      >"$obj.build.log" 2>&1; then
    tail -n 20 "$obj.build.log"
    echo "$bench: build failed"
    total_failed=$((total_failed + 1))
    continue
  fi

  # Vary the random start state by seed, and the order of the first resets with it
  for seed in $seeds; do
    echo "== $bench: seed $seed"
    log=$build/$bench.$seed.log
    timeout 600 "$obj/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +start_order=$((seed % 3)) \
      2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ -z "$line" ]; then
      echo "$bench seed $seed: no result line or exit status $status"
      total_failed=$((total_failed + 1))
      continue
    fi
    total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
  done
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
