#!/usr/bin/env bash
# Core smoke test in Verilator
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
build="${root}/build/core/smoke"
threads="${THREADS:-4}"
mkdir -p "${build}"

# Collect the RTL, package first
core_units=(nephrite_pkg regfile_bank register_file microcode_bank microcode_store curve_constants
  operand_crossbar sequencer nephrite_pe)
sources=()
for unit in "${core_units[@]}"; do
  sources+=("${root}/rtl/${unit}.sv")
done
sources+=("${root}"/rtl/models/*.sv)

# Take other units from the repository, or from local bring-up models while they are not committed
tracked() {
  git -C "${root}" ls-files --error-unmatch "$1" > /dev/null 2>&1
}
for unit in montgomery_lane modular_adder operand_unpacker result_packer config_port clock_gate; do
  stand_in="${root}/build/core/stubs/${unit}.sv"
  if tracked "rtl/${unit}.sv"; then
    continue
  elif [[ -f "${stand_in}" ]]; then
    echo "note: ${unit} taken from ${stand_in}"
    sources+=("${stand_in}")
  else
    echo "FAIL: ${unit} is not in the repository and has no local model"
    exit 1
  fi
done
for file in "${root}"/rtl/*.sv; do
  name="$(basename "${file}" .sv)"
  if tracked "rtl/${name}.sv" && [[ ! " ${core_units[*]} " == *" ${name} "* ]]; then
    sources+=("${file}")
  fi
done

# Build and run once per lane count
lane_counts="${LANE_COUNTS:-4 2 5}"
for lanes in ${lane_counts}; do
  obj="${build}/lanes${lanes}"
  echo "build: Verilator, ${#sources[@]} files, LANES=${lanes}, ${threads} threads"
  verilator --binary --timing --assert --timescale 1ns/1ps -j "${threads}" \
    -Wno-fatal -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    --top-module core_smoke_tb -GLANES="${lanes}" -Mdir "${obj}" \
    "${sources[@]}" "${root}/tests/unit/core_smoke_tb.sv" > "${obj}.build.log" 2>&1 || {
    tail -40 "${obj}.build.log"
    echo "FAIL: build with LANES=${lanes}"
    exit 1
  }

  echo "run: LANES=${lanes}"
  set +e
  timeout 600 "${obj}/Vcore_smoke_tb" | tee "${obj}.run.log"
  status=${PIPESTATUS[0]}
  set -e
  if [[ ${status} -ne 0 ]] || ! grep -q "^smoke: [0-9]* passed, 0 failed" "${obj}.run.log"; then
    echo "FAIL: core smoke test with LANES=${lanes} (exit ${status})"
    exit 1
  fi
done
echo "PASS: core smoke test, LANES ${lane_counts}"
