"""Route check on small report cases"""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_route.py"
TIMING = "[WARNING STA-1062] a note\nworst slack max {setup}\nworst slack min {hold}\ntns max 0.0\n"
VIOLATION = "violation type: Short\n\tsrcs: net1 net2\n\tbbox = ( 1, 2 ) - ( 3, 4 ) on Layer M2\n"


def run(tmp_path, setup=22.1, hold=8.2, drc="", pending=""):
    (tmp_path / "drc.rpt").write_text(drc)
    (tmp_path / "timing.rpt").write_text(TIMING.format(setup=setup, hold=hold))
    (tmp_path / "pending").write_text(pending)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--pending", str(tmp_path / "pending")],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def test_clean_route_passes(tmp_path):
    assert run(tmp_path).returncode == 0


def test_violation_fails(tmp_path):
    result = run(tmp_path, drc=VIOLATION * 2)
    assert result.returncode == 1
    assert "FAIL route-drc: 2 router violations" in result.stdout


def test_negative_hold_fails(tmp_path):
    result = run(tmp_path, hold=-3.5)
    assert result.returncode == 1
    assert "FAIL route-hold" in result.stdout


def test_listed_miss_passes(tmp_path):
    result = run(tmp_path, setup=-4.0, pending="route-setup  4 ps short on the adder\n")
    assert result.returncode == 0
    assert "PENDING route-setup" in result.stdout


def test_stale_row_fails(tmp_path):
    result = run(tmp_path, pending="route-hold  no longer short\n")
    assert result.returncode == 1


def test_missing_report_fails(tmp_path):
    (tmp_path / "timing.rpt").write_text(TIMING.format(setup=1, hold=1))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--pending", str(tmp_path / "none")],
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_unread_line_fails(tmp_path):
    assert run(tmp_path, drc="something the script does not know\n").returncode == 1
