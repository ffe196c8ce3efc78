#!/usr/bin/env python3
"""Floorplan check tests."""

import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests/cases/floorplan")
CHECKS = "macros,halos,pins,layers"
EXPECTED = [
    ("good.def", 0, None),
    ("bad_pin_side.def", 1, "FAIL pins: op_data[0] is on the north edge, not west"),
    ("bad_macro_orientation.def", 1, "FAIL macros: register file pair 1: pins of"),
]


def run_check(case):
    command = [sys.executable, os.path.join(ROOT, "scripts/check_floorplan.py"), "--def", os.path.join(CASES, case),
               "--settings", os.path.join(ROOT, "flow/settings.tcl"), "--checks", CHECKS]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def main():
    passed = 0
    failed = 0

    # Regenerate the cases and compare
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "tests/floorplan/make_cases.py"), "--out", folder],
                       check=True, capture_output=True)
        for case, _, _ in EXPECTED:
            same = filecmp.cmp(os.path.join(folder, case), os.path.join(CASES, case), shallow=False)
            print(f"{'PASS' if same else 'FAIL'} {case} matches its generator")
            passed += same
            failed += not same

    # Run the check on each case
    for case, code, message in EXPECTED:
        result = run_check(case)
        ok = result.returncode == code and (message is None or message in result.stdout)
        print(f"{'PASS' if ok else 'FAIL'} {case} gives exit {result.returncode}, expected {code}")
        if not ok:
            print(result.stdout + result.stderr)
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
