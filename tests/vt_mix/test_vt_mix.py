"""Vt mix script on small DEF cases"""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "vt_mix.py"


def write_def(path, masters):
    lines = [f"COMPONENTS {len(masters)} ;"]
    lines += [f"- cell{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters)]
    lines += ["END COMPONENTS"]
    path.write_text("\n".join(lines) + "\n")


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_mix_within_limits(tmp_path):
    case = tmp_path / "good.def"
    write_def(case, ["INVx1_ASAP7_75t_R"] * 6 + ["INVx1_ASAP7_75t_L"] * 3 + ["INVx1_ASAP7_75t_SL"]
              + ["TAPCELL_ASAP7_75t_R"] * 5 + ["fakeram_256x128"])
    result = run(case)
    print(result.stdout)
    assert result.returncode == 0
    assert "10 functional cells" in result.stdout


def test_too_much_slvt_fails(tmp_path):
    case = tmp_path / "slvt.def"
    write_def(case, ["INVx1_ASAP7_75t_R"] * 4 + ["INVx1_ASAP7_75t_SL"] * 6)
    result = run(case)
    print(result.stdout)
    assert result.returncode == 1
    assert "SLVT 60.00% over" in result.stdout


def test_too_little_rvt_fails(tmp_path):
    case = tmp_path / "lvt.def"
    write_def(case, ["INVx1_ASAP7_75t_R"] * 3 + ["INVx1_ASAP7_75t_L"] * 7)
    result = run(case)
    assert result.returncode == 1
    assert "RVT 30.00% under" in result.stdout


def test_unknown_cell_fails(tmp_path):
    case = tmp_path / "unknown.def"
    write_def(case, ["INVx1_ASAP7_75t_R", "MYSTERY_CELL"])
    result = run(case)
    assert result.returncode == 1


def test_missing_section_fails(tmp_path):
    case = tmp_path / "empty.def"
    case.write_text("DESIGN x ;\n")
    result = run(case)
    assert result.returncode != 0
