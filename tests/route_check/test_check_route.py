"""Route check on small report cases"""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_route.py"
TIMING = "[WARNING STA-1062] a note\nworst slack max {setup}\nworst slack min {hold}\ntns max 0.0\n"
VIOLATION = "violation type: Short\n\tsrcs: net1 net2\n\tbbox = ( 1, 2 ) - ( 3, 4 ) on Layer M2\n"
EDGE = ("violation type: Horizontal congestion\n\tsrcs: net:a net:b\n"
        "\tcomment: capacity:{capacity} usage:{usage} congestion:{over}\n"
        "\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer M3\n")


def run(tmp_path, setup=22.1, hold=8.2, shift_setup=9000.0, shift_hold=13.2, drc="", pending="", options=(),
        drc_name="drc.rpt"):
    (tmp_path / drc_name).write_text(drc)
    (tmp_path / "timing.rpt").write_text(TIMING.format(setup=setup, hold=hold))
    (tmp_path / "shift_timing.rpt").write_text(TIMING.format(setup=shift_setup, hold=shift_hold))
    (tmp_path / "pending").write_text(pending)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--pending", str(tmp_path / "pending"),
                             *options], capture_output=True, text=True)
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


def test_negative_shift_hold_fails(tmp_path):
    result = run(tmp_path, shift_hold=-0.4)
    assert result.returncode == 1
    assert "FAIL route-shift-hold: shift hold slack -0.4 ps" in result.stdout


def test_listed_miss_passes(tmp_path):
    result = run(tmp_path, setup=-4.0, pending="route-setup  4 ps short on the adder\n")
    assert result.returncode == 0
    assert "PENDING route-setup" in result.stdout


def test_stale_row_fails(tmp_path):
    result = run(tmp_path, pending="route-hold  no longer short\n")
    assert result.returncode == 1


def test_rows_of_another_design_are_left(tmp_path):
    assert run(tmp_path, pending="rev2-drc  one short on a rerouted net\n").returncode == 0


def test_missing_report_fails(tmp_path):
    (tmp_path / "timing.rpt").write_text(TIMING.format(setup=1, hold=1))
    (tmp_path / "shift_timing.rpt").write_text(TIMING.format(setup=1, hold=1))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--pending", str(tmp_path / "none")],
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_missing_shift_report_fails(tmp_path):
    run(tmp_path)
    (tmp_path / "shift_timing.rpt").unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--pending", str(tmp_path / "pending")],
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_unread_line_fails(tmp_path):
    assert run(tmp_path, drc="something the script does not know\n").returncode == 1


def test_revision_violation_fails(tmp_path):
    result = run(tmp_path, drc=VIOLATION, drc_name="route_drc.rpt", options=("--name", "rev2", "--drc", "route_drc.rpt"))
    assert result.returncode == 1
    assert "FAIL rev2-drc: 1 router violations" in result.stdout


def test_overflow_fails(tmp_path):
    (tmp_path / "congestion.rpt").write_text(EDGE.format(capacity=10, usage=12, over=2))
    result = run(tmp_path, options=("--congestion", str(tmp_path / "congestion.rpt")))
    assert result.returncode == 1
    assert "FAIL route-overflow: 1 gcell edges over their tracks by 2" in result.stdout


def test_reserve_use_passes(tmp_path):
    (tmp_path / "congestion.rpt").write_text(EDGE.format(capacity=10, usage=12, over=2))
    assert run(tmp_path, options=("--congestion", str(tmp_path / "congestion.rpt"), "--adjustment", "0.3")).returncode == 0


def test_missing_congestion_report_fails(tmp_path):
    assert run(tmp_path, options=("--congestion", str(tmp_path / "congestion.rpt"))).returncode == 1


def test_unrouted_design_needs_no_router_report(tmp_path):
    run(tmp_path)
    (tmp_path / "drc.rpt").unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "--pending", str(tmp_path / "pending"),
                             "--name", "eco", "--no-drc"], capture_output=True, text=True)
    assert result.returncode == 0
