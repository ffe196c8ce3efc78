#!/usr/bin/env bash
# Macro clock gate bench on two broken copies of the register-file bank, each of which must fail:
# the write gate always open, and the macro's write enable pin tied high outside shift.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/macro_clocks_negative
rm -rf "$build"
failed=0
for case in gate_open write_pin_high; do
  mkdir -p "$build/$case"
  cp "$root/rtl/regfile_bank.sv" "$root/rtl/microcode_bank.sv" "$build/$case/"
  if [ "$case" = gate_open ]; then
    sed -i "s/    .enable      (write_en),/    .enable      (1'b1),/" "$build/$case/regfile_bank.sv"
  else
    sed -i "s/assign macro_write_en = write_en \&\& !scan_en;/assign macro_write_en = !scan_en;/" "$build/$case/regfile_bank.sv"
  fi
  if cmp -s "$root/rtl/regfile_bank.sv" "$build/$case/regfile_bank.sv"; then
    echo "macro-clocks-negative: $case changed nothing in regfile_bank.sv"
    failed=1
    continue
  fi
  if MACRO_CLOCKS_BUILD_DIR=$build/$case/out bash "$root/tests/unit/run_macro_clocks.sh" "$build/$case" > "$build/$case.log" 2>&1; then
    echo "macro-clocks-negative: $case passed the bench, and should not"
    failed=1
  elif grep -q '^FAIL' "$build/$case.log"; then
    echo "macro-clocks-negative: $case fails as it should ($(grep -c '^FAIL' "$build/$case.log") lines shown)"
  else
    echo "macro-clocks-negative: $case did not run the bench"
    tail -n 5 "$build/$case.log"
    failed=1
  fi
done
exit $failed
