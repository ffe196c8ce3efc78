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


def write_liberty(folder, corner, cells, unit="1nW"):
    """One small Liberty file for each flavour, named as the kit's are"""
    for vt, suffix in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
        lines = [f"library (asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120) {{", f'  leakage_power_unit : "{unit}";']
        for base, (plain, states) in cells.items():
            lines.append(f"  cell ({base}_ASAP7_75t_{suffix}) {{")
            if plain is not None:
                lines.append(f"    leakage_power () {{ value : {plain[vt]}; related_pg_pin : VDD; }}")
            for state, value in states:
                lines.append(f'    leakage_power () {{ value : {value[vt]}; when : "{state}"; related_pg_pin : VDD; }}')
            lines.append("  }")
        lines.append("}")
        (folder / f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib").write_text("\n".join(lines) + "\n")


def leakage_case(tmp_path):
    folder = tmp_path / "lib"
    folder.mkdir()
    for corner, scale in (("TT", 1), ("SS", 7)):
        inverter = {"RVT": 100 * scale, "LVT": 1000 * scale, "SLVT": 10000 * scale}
        states = [("A", {vt: 2 * value for vt, value in inverter.items()}), ("!A", {vt: 0 for vt in inverter})]
        write_liberty(folder, corner, {"INVx1": (inverter, []), "NAND2xp5": (None, states)})
    return folder


def run_leakage(folder, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), "--leakage", "--lib-dir", str(folder), *arguments],
                          capture_output=True, text=True)


def test_leakage_by_flavour(tmp_path):
    folder = leakage_case(tmp_path)
    case = tmp_path / "mix.def"
    write_def(case, ["INVx1_ASAP7_75t_R"] * 6 + ["INVx1_ASAP7_75t_L"] * 3 + ["NAND2xp5_ASAP7_75t_SL"]
              + ["TAPCELL_ASAP7_75t_R"])
    result = run_leakage(folder, str(case))
    print(result.stdout)
    assert result.returncode == 0
    # TT: 6 x 100 nW + 3 x 1000 nW + the NAND's mean state, 10000 nW; SS is seven times that
    assert "leakage at TT     13.60 uW" in result.stdout
    assert "SLVT      10.00 uW  73.53%" in result.stdout
    assert "leakage at SS     95.20 uW" in result.stdout


def test_before_and_after(tmp_path):
    folder = leakage_case(tmp_path)
    before = tmp_path / "before.def"
    after = tmp_path / "after.def"
    write_def(before, ["INVx1_ASAP7_75t_R"] * 6 + ["INVx1_ASAP7_75t_SL"] * 4)
    write_def(after, ["INVx1_ASAP7_75t_R"] * 8 + ["INVx1_ASAP7_75t_L"] * 2)
    result = run_leakage(folder, "--before", str(before), str(after))
    print(result.stdout)
    assert result.returncode == 0
    assert "SLVT cells              4          0         -4" in result.stdout
    assert "leakage TT uW       40.60       2.80     -93.1%" in result.stdout


def test_cell_without_leakage_fails(tmp_path):
    folder = leakage_case(tmp_path)
    case = tmp_path / "unlisted.def"
    write_def(case, ["INVx1_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R"])
    result = run_leakage(folder, str(case))
    print(result.stdout)
    assert result.returncode == 1
    assert "1 cell types without leakage" in result.stdout
    assert "NOR2xp33_ASAP7_75t_R" in result.stdout


def test_missing_corner_fails(tmp_path):
    folder = leakage_case(tmp_path)
    for path in folder.glob("*_SS_*"):
        path.unlink()
    case = tmp_path / "mix.def"
    write_def(case, ["INVx1_ASAP7_75t_R"])
    result = run_leakage(folder, str(case))
    print(result.stdout)
    assert result.returncode == 1
    assert "no SS Liberty files" in result.stdout
