"""The DRC window count on clips drawn here."""

import os
import subprocess
import sys

import klayout.db as db
SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "drc_windows.py")


def clip(path, x, y):
    """A clip of the 10 um window at (x, y) um, with a rail through the die."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    outline = layout.layer(235, 0)
    rail = layout.layer(20, 0)
    metal = layout.layer(30, 0)
    top.shapes(outline).insert(db.DBox(0, 0, 40, 30).to_itype(layout.dbu))
    top.shapes(rail).insert(db.DBox(0, y + 1, 40, y + 1.1).to_itype(layout.dbu))
    top.shapes(metal).insert(db.DBox(x, y, x + 10, y + 10).to_itype(layout.dbu))
    layout.write(path)


def run(*folders):
    return subprocess.run([sys.executable, SCRIPT, "--die", "40", "30", *folders],
                          capture_output=True, text=True)


def test_counts_windows_of_each_run_and_together(tmp_path):
    for name, windows in (("a", [(0, 0), (10, 20)]), ("b", [(10, 20), (30, 10)])):
        os.makedirs(tmp_path / name / "drc")
        for index, (x, y) in enumerate(windows):
            clip(str(tmp_path / name / "drc" / f"window{index}.gds"), x, y)
    result = run(str(tmp_path / "a"), str(tmp_path / "b"))
    assert result.returncode == 0, result.stdout
    assert "a: 2 windows" in result.stdout
    assert "together: 3 of the die's 12 windows" in result.stdout


def test_fails_on_a_run_without_clips(tmp_path):
    os.makedirs(tmp_path / "empty" / "drc")
    result = run(str(tmp_path / "empty"))
    assert result.returncode == 1
    assert "has no drc/window*.gds" in result.stdout


def test_fails_on_a_clip_that_names_no_window(tmp_path):
    os.makedirs(tmp_path / "bad" / "drc")
    layout = db.Layout()
    top = layout.create_cell("block")
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 40000, 100))
    layout.write(str(tmp_path / "bad" / "drc" / "window0.gds"))
    result = run(str(tmp_path / "bad"))
    assert result.returncode == 1
    assert "no layer cut to a window" in result.stdout


DEF = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
NETS 2 ;
- a ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 1000 1000 ) ( 25000 * ) M2_M1
    NEW M3 ( 25000 1000 ) ( * 15000 )
    NEW M1 ( 35000 25000 ) RECT ( -100 -100 100 100 ) ;
- b ( u3 Y ) ( u4 A ) ;
END NETS
END DESIGN
"""


def test_places_nets_in_windows_and_marks_the_unchecked(tmp_path):
    os.makedirs(tmp_path / "a" / "drc")
    clip(str(tmp_path / "a" / "drc" / "window0.gds"), 0, 0)
    (tmp_path / "block.def").write_text(DEF)
    (tmp_path / "nets.txt").write_text("a\n")
    result = subprocess.run([sys.executable, SCRIPT, "--die", "40", "30", str(tmp_path / "a"),
                             "--wires", str(tmp_path / "block.def"), "--nets", str(tmp_path / "nets.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    # (0,0) (1,0) (2,0) along M2, (2,1) up M3, (3,2) for the patch
    assert "wires: 1 nets run through 5 windows, 1 of them taken, 4 unchecked" in result.stdout
    assert "window column 0 row 0: 1 nets; taken by" in result.stdout
    assert "window column 3 row 2: 1 nets; UNCHECKED" in result.stdout


def test_fails_on_a_named_net_without_wiring(tmp_path):
    os.makedirs(tmp_path / "a" / "drc")
    clip(str(tmp_path / "a" / "drc" / "window0.gds"), 0, 0)
    (tmp_path / "block.def").write_text(DEF)
    (tmp_path / "nets.txt").write_text("a\nb\n")
    result = subprocess.run([sys.executable, SCRIPT, "--die", "40", "30", str(tmp_path / "a"),
                             "--wires", str(tmp_path / "block.def"), "--nets", str(tmp_path / "nets.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "routes no wiring for 1 named nets: b" in result.stdout
