"""Base digest script on small DEF cases"""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "base_digest.py"

BASE = [
    ("u_ucode.g_bank[0].u_ram", "fakeram_256x128", 10000, 20000, "N"),
    ("_100_", "INVx1_ASAP7_75t_R", 40000, 5400, "FS"),
    ("u_config_port.rdata_q[0]$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_R", 41000, 5670, "N"),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 42000, 5400, "FS"),
    ("spare_g0_0_inverter1", "INVx1_ASAP7_75t_R", 43000, 5400, "FS"),
]
MAP = [
    ["cluster", "x_um", "y_um", "kind", "clock", "group"],
    ["g0_0", "43.000", "5.400", "full", "clk", "-"],
    ["e0", "60.000", "8.100", "small", "clk", "-"],
]


def write_def(path, components, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN nephrite_pe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {len(components) if declared is None else declared} ;"]
    for name, master, x, y, orientation in components:
        lines.append(f"    - {name} {master} + SOURCE DIST\n      + PLACED ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_map(path, rows):
    path.write_text("".join("\t".join(row) + "\n" for row in rows))


def run(def_path, map_path, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(def_path), "--map", str(map_path), *options],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def written_digest(tmp_path):
    """Write the digest of the base case and return its path."""
    write_def(tmp_path / "base.def", BASE)
    write_map(tmp_path / "base.tsv", MAP)
    digest = tmp_path / "base.digest"
    result = run(tmp_path / "base.def", tmp_path / "base.tsv", "--write", str(digest))
    assert result.returncode == 0
    return digest


def check_changed(tmp_path, components, rows=MAP, declared=None):
    """Check a changed start against the digest of the base case."""
    digest = written_digest(tmp_path)
    write_def(tmp_path / "start.def", components, declared)
    write_map(tmp_path / "start.tsv", rows)
    return run(tmp_path / "start.def", tmp_path / "start.tsv", "--check", str(digest))


def replaced(index, **changes):
    """Return the base components with one of them changed."""
    components = list(BASE)
    name, master, x, y, orientation = components[index]
    fields = {"name": name, "master": master, "x": x, "y": y, "orientation": orientation}
    fields.update(changes)
    components[index] = (fields["name"], fields["master"], fields["x"], fields["y"], fields["orientation"])
    return components


def test_write_then_check_passes(tmp_path):
    digest = written_digest(tmp_path)
    text = digest.read_text()
    for group in ("macros 1 ", "cells 2 ", "fill 1 ", "spares 1 ", "spare_map 2 ", "base "):
        assert group in text
    result = run(tmp_path / "base.def", tmp_path / "base.tsv", "--check", str(digest))
    assert result.returncode == 0
    assert "pass, the start matches" in result.stdout


def test_origin_moved_one_unit_fails(tmp_path):
    result = check_changed(tmp_path, replaced(1, x=40001))
    assert result.returncode == 1
    assert "base_digest: cells differs" in result.stdout
    assert "macros differs" not in result.stdout


def test_macro_moved_one_unit_fails(tmp_path):
    result = check_changed(tmp_path, replaced(0, y=20001))
    assert result.returncode == 1
    assert "base_digest: macros differs" in result.stdout


def test_master_changed_fails(tmp_path):
    result = check_changed(tmp_path, replaced(1, master="INVx1_ASAP7_75t_L"))
    assert result.returncode == 1
    assert "base_digest: cells differs" in result.stdout


def test_orientation_changed_fails(tmp_path):
    result = check_changed(tmp_path, replaced(4, orientation="N"))
    assert result.returncode == 1
    assert "base_digest: spares differs" in result.stdout


def test_fill_removed_fails(tmp_path):
    result = check_changed(tmp_path, BASE[:3] + BASE[4:])
    assert result.returncode == 1
    assert "base_digest: fill differs" in result.stdout
    assert "'fill 0 " in result.stdout


def test_wrong_declared_count_fails(tmp_path):
    write_def(tmp_path / "start.def", BASE[:3] + BASE[4:], declared=len(BASE))
    write_map(tmp_path / "start.tsv", MAP)
    result = run(tmp_path / "start.def", tmp_path / "start.tsv")
    assert result.returncode == 1
    assert "4 components read, 5 declared" in result.stdout


def test_spare_map_changed_fails(tmp_path):
    rows = [list(row) for row in MAP]
    rows[2][4] = "cfg_clk"
    result = check_changed(tmp_path, BASE, rows)
    assert result.returncode == 1
    assert "base_digest: spare_map differs" in result.stdout
    assert "cells differs" not in result.stdout


def test_def_without_components_fails(tmp_path):
    (tmp_path / "empty.def").write_text("VERSION 5.8 ;\nDESIGN nephrite_pe ;\nEND DESIGN\n")
    write_map(tmp_path / "base.tsv", MAP)
    result = run(tmp_path / "empty.def", tmp_path / "base.tsv")
    assert result.returncode == 1
    assert "no COMPONENTS section" in result.stdout


def test_unplaced_component_fails(tmp_path):
    write_def(tmp_path / "base.def", BASE)
    text = (tmp_path / "base.def").read_text().replace("+ PLACED ( 40000 5400 ) FS", "+ UNPLACED")
    (tmp_path / "base.def").write_text(text)
    write_map(tmp_path / "base.tsv", MAP)
    result = run(tmp_path / "base.def", tmp_path / "base.tsv")
    assert result.returncode == 1
    assert "unread component statement" in result.stdout


def test_digest_of_wrong_shape_fails(tmp_path):
    digest = written_digest(tmp_path)
    lines = digest.read_text().splitlines()

    # Drop the last line
    short = tmp_path / "short.digest"
    short.write_text("\n".join(lines[:-1]) + "\n")
    result = run(tmp_path / "base.def", tmp_path / "base.tsv", "--check", str(short))
    assert result.returncode == 1
    assert "is not a digest of 6 lines" in result.stdout

    # Join two fields of a line
    joined = tmp_path / "joined.digest"
    joined.write_text("\n".join(line.replace("cells 2 ", "cells 2 x ") for line in lines) + "\n")
    result = run(tmp_path / "base.def", tmp_path / "base.tsv", "--check", str(joined))
    assert result.returncode == 1
    assert "is not a digest of 6 lines" in result.stdout


def test_missing_digest_fails(tmp_path):
    write_def(tmp_path / "base.def", BASE)
    write_map(tmp_path / "base.tsv", MAP)
    result = run(tmp_path / "base.def", tmp_path / "base.tsv", "--check", str(tmp_path / "absent.digest"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_map_without_clusters_fails(tmp_path):
    write_def(tmp_path / "base.def", BASE)
    write_map(tmp_path / "header.tsv", MAP[:1])
    result = run(tmp_path / "base.def", tmp_path / "header.tsv")
    assert result.returncode == 1
    assert "no clusters" in result.stdout
