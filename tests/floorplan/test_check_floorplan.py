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


def run_check(case):
    command = [sys.executable, os.path.join(ROOT, "scripts/check_floorplan.py"), "--def", os.path.join(CASES, case),
               "--settings", os.path.join(ROOT, "flow/settings.tcl"), "--checks", CHECKS]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_cases_match_generator():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "tests/floorplan/make_cases.py"), "--out", folder],
                       check=True, capture_output=True)
        for case in sorted(os.listdir(folder)):
            assert filecmp.cmp(os.path.join(folder, case), os.path.join(CASES, case), shallow=False), case


def test_good_case_passes():
    result = run_check("good.def")
    assert result.returncode == 0, result.stdout + result.stderr


def test_pin_on_wrong_side_fails():
    result = run_check("bad_pin_side.def")
    assert result.returncode == 1
    assert "FAIL pins: op_data[0] is on the north edge, not west" in result.stdout


def test_turned_macro_fails():
    result = run_check("bad_macro_orientation.def")
    assert result.returncode == 1
    assert "FAIL macros: register file pair 1: pins of" in result.stdout


def test_macro_in_halo_fails():
    result = run_check("bad_halo.def")
    assert result.returncode == 1
    assert "FAIL halos:" in result.stdout


def test_pin_on_power_layer_fails():
    result = run_check("bad_pin_layer.def")
    assert result.returncode == 1
    assert "FAIL layers: pin res_data[0] is on M8, above M7" in result.stdout


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
            passed += 1
        except AssertionError as error:
            print(f"FAIL {test.__name__}: {error}")
    print(f"{passed} passed, {len(tests) - passed} failed")
    return 0 if passed == len(tests) else 1


if __name__ == "__main__":
    sys.exit(main())
