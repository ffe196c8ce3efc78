#!/usr/bin/env bash
# Gated macro clock cases for the enable slack script
set -u

here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../scripts/enable_slack.tcl
out=${1:-$PWD/gate-run}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$out"

# Write the test layout
echo "gate-test: writing gate.def"
GATE_DEF=$out/gate.def openroad -no_splash -no_init -threads 1 -exit "$here/make_def.tcl" > make_def.log 2>&1 \
  || { echo "gate-test: cannot write gate.def, see make_def.log"; exit 1; }

passed=0
failed=0

# Run one case and compare its exit status with the expected one
run_case() {
  local name=$1 expect=$2 sdc=$3 spef=$4 units=$5
  ENABLE_DESIGN=$out/gate.def ENABLE_SPEF=$spef ENABLE_SDC=$sdc ENABLE_SDC_UNITS=$units ENABLE_MARGIN=0 \
    ENABLE_REPORT=$out/$name.tsv openroad -no_splash -no_init -threads 4 -exit "$script" > "$name.log" 2>&1
  local status=$?
  if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -ne 0 ]; }; then
    echo "gate-test: $name ok (exit $status, expected $expect)"
    passed=$((passed + 1))
  else
    echo "gate-test: $name WRONG (exit $status, expected $expect), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Check the gate query on a good run
# Both ENA pins must be found, the one behind the buffer too, and SE must not be.
run_case gate pass "$here/gate.sdc" none none
if [ -f gate.tsv ] && [ "$(grep -c '^gate' gate.tsv)" -eq 2 ] && grep -q '^gate	read_gate/ENA	.*u_macro/rclk$' gate.tsv \
   && ! grep -q '/SE	' gate.tsv; then
  echo "gate-test: gate query ok"
  passed=$((passed + 1))
else
  echo "gate-test: gate query WRONG, see $out/gate.tsv"
  failed=$((failed + 1))
fi

run_case ns_units_given pass "$here/ns_units.sdc" none "-time ns -capacitance fF"

# Check that bad inputs fail
run_case no_clock fail "$here/no_clock.sdc" none none
run_case ns_units_unset fail "$here/ns_units.sdc" none none
run_case missing_spef fail "$here/gate.sdc" "$out/missing.spef" none
run_case untimed_enable fail "$here/false_path.sdc" none none
run_case partial_spef fail "$here/gate.sdc" "$here/partial.spef" none

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
