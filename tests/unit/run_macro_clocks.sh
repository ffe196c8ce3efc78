#!/usr/bin/env bash
# Macro clock gate unit bench in Verilator
# With a first argument, the bench runs on that folder's copies of the bank wrappers instead.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MACRO_CLOCKS_BUILD_DIR:-$root/build/macro_clocks}
wrappers=${1:-$root/rtl}
mkdir -p "$build"

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module macro_clocks_tb --Mdir "$build/obj" -o macro_clocks_tb \
    "$root/rtl/clock_gate.sv" "$wrappers/regfile_bank.sv" "$wrappers/microcode_bank.sv" "$root"/rtl/models/*.sv \
    "$root/tests/unit/macro_clocks_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "macro_clocks_tb: build failed"
  echo "0 passed, 1 failed"
  exit 1
fi
timeout 120 "$build/obj/macro_clocks_tb" +verilator+seed+1 > "$build/run.log" 2>&1
status=$?
grep '^FAIL' "$build/run.log" | head -5
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
echo "macro_clocks_tb: ${line:-no result line}"
if [ "$status" -ne 0 ] || [ -z "$line" ] || [ "$(echo "$line" | cut -d' ' -f3)" != "0" ]; then
  exit 1
fi
