#!/usr/bin/env python3
"""Floorplan check tests."""

import filecmp
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests/cases/floorplan")
CHECKS = "macros,halos,pins,layers"


def run_check(case, checks=CHECKS, congestion=None, settings=None):
    settings = settings or os.path.join(ROOT, "flow/settings.tcl")
    command = [sys.executable, os.path.join(ROOT, "scripts/check_floorplan.py"), "--def", os.path.join(CASES, case),
               "--settings", settings, "--checks", checks, "--pending", os.devnull]
    if congestion:
        command += ["--congestion", os.path.join(CASES, congestion)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(f"  {case} with {checks}: exit {result.returncode}")
    return result


def settings_with(folder, **values):
    """Copy of the flow settings with the given values set."""
    with open(os.path.join(ROOT, "flow/settings.tcl")) as handle:
        text = handle.read()
    for name, value in values.items():
        text, count = re.subn(rf"^set {name} .*$", f"set {name} {value}", text, flags=re.M)
        assert count == 1, f"flow settings set {name} {count} times"
    path = os.path.join(folder, "settings.tcl")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_scan(case):
    with tempfile.TemporaryDirectory() as folder:
        return run_check(case, "scan", settings=settings_with(folder, scan_chain_count=2))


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


def test_even_density_passes():
    result = run_check("even_density.def", "densities,congestion", "congestion_clear.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "core average 0.100" in result.stdout


def test_crowded_region_fails():
    result = run_check("crowded_density.def", "densities")
    assert result.returncode == 1
    assert "FAIL densities: operand side, west is at 0.279, more than 0.03 above the core's average of 0.119" \
        in result.stdout


def test_unplaced_layout_fails_densities():
    result = run_check("good.def", "densities")
    assert result.returncode == 1
    assert "has no placed cells" in result.stdout


def test_overflow_in_band_fails():
    result = run_check("even_density.def", "congestion", "congestion_band.rpt")
    assert result.returncode == 1
    assert "FAIL congestion: 1 gcell edges in the register-file band overflow by 1 tracks" in result.stdout
    assert "2 edges in the reserve of 25%, by 10 tracks; 1 over their tracks" in result.stdout


def test_missing_congestion_report_fails():
    result = run_check("even_density.def", "congestion", "no_such_report.rpt")
    assert result.returncode == 1
    assert "no_such_report.rpt is missing" in result.stdout


def test_unread_congestion_line_fails():
    result = run_check("even_density.def", "congestion", "congestion_bad_line.rpt")
    assert result.returncode == 1
    assert "unread line: capacity 15, usage 17" in result.stdout


def test_congestion_without_report_fails():
    result = run_check("even_density.def", "congestion")
    assert result.returncode == 1
    assert "no congestion report given" in result.stdout


def test_lane_regions_pass():
    result = run_check("regions_good.def", "regions")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "core average 0.100" in result.stdout
    assert "  lane_1           FENCE        32.1      303.7    0.106  +0.006      110       0       0" in result.stdout


def test_cell_outside_its_region_fails():
    result = run_check("regions_cell_outside.def", "regions")
    assert result.returncode == 1
    assert "FAIL regions: 1 of 227 cells of group lane_0 are not wholly inside region lane_0, such as cell_324" \
        in result.stdout


def test_overfull_region_fails():
    result = run_check("regions_overfull.def", "regions")
    assert result.returncode == 1
    assert "FAIL regions: region lane_1 is at 0.266, more than 0.03 above the core's average of 0.119" \
        in result.stdout


def test_group_without_its_region_fails():
    result = run_check("regions_missing.def", "regions")
    assert result.returncode == 1
    assert "FAIL regions: group lane_2 names region lane_2, which the DEF does not define" in result.stdout


def test_groups_without_regions_fail():
    result = run_check("regions_none.def", "regions")
    assert result.returncode == 1
    assert "has GROUPS but no REGIONS" in result.stdout


def test_flat_lanes_need_no_regions():
    with tempfile.TemporaryDirectory() as folder:
        result = run_check("even_density.def", "regions", settings=settings_with(folder, lane_arrangement="flat"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lane_arrangement is flat: no lane regions are set" in result.stdout


def test_missing_regions_fail_unless_flat():
    with tempfile.TemporaryDirectory() as folder:
        result = run_check("even_density.def", "regions", settings=settings_with(folder, lane_arrangement="sides"))
    assert result.returncode == 1
    assert "has no REGIONS, and lane_arrangement is sides, which sets regions" in result.stdout


def test_scan_chains_pass():
    result = run_scan("scan_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 chains of 3 to 3 flops, 1 lockup latches, 6 scan flops" in result.stdout


def test_scan_chains_end_at_port_buffer():
    result = run_scan("scan_port_buffer.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 chains of 3 to 3 flops, 1 lockup latches, 6 scan flops" in result.stdout


def test_broken_scan_chains_fail():
    result = run_scan("scan_broken.def")
    assert result.returncode == 1
    assert "FAIL scan: chain 0 forks or stops at net chain_0_0" in result.stdout
    assert "FAIL scan: chain 1 forks or stops at net chain_1_0" in result.stdout


def test_scan_chains_without_output_fail():
    result = run_scan("scan_no_end.def")
    assert result.returncode == 1
    assert "FAIL scan: chain 0 does not reach a scan output" in result.stdout
    assert "FAIL scan: chain 1 does not reach a scan output" in result.stdout


def test_missing_layout_fails():
    result = run_check("no_such_case.def", "densities")
    assert result.returncode == 1
    assert "FAIL read:" in result.stdout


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
