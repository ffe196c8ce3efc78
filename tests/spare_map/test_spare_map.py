"""Spare map script on small DEF cases"""

import math
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "spare_map.py"
SETTINGS = ROOT / "flow" / "settings.tcl"
KINDS = ["inverter", "buffer", "nand", "nor", "aoi", "oai", "xor", "flop", "high", "low"]

# Register file in the middle, two microcode banks at each side of the north
MACROS = [
    ("u_regfile", "fakeregfile_128x64", 90000, 40000),
    ("u_ucode.g_bank[0].u_ram", "fakeram_256x128", 0, 100000),
    ("u_ucode.g_bank[1].u_ram", "fakeram_256x128", 20000, 100000),
    ("u_ucode.g_bank[2].u_ram", "fakeram_256x128", 160000, 100000),
    ("u_ucode.g_bank[3].u_ram", "fakeram_256x128", 180000, 100000),
]
CELLS = [
    ("_100_", "INVx1_ASAP7_75t_R", 30000, 40000),
    ("_101_", "NAND2xp5_ASAP7_75t_R", 140000, 36000),
    ("u_config_port.rdata_q[0]$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_R", 94000, 90000),
    ("_102_", "INVx1_ASAP7_75t_R", 100000, 150000),
    ("TAP_0", "TAPCELL_ASAP7_75t_R", 199000, 0),
    ("FILLER_0_0", "FILLER_ASAP7_75t_R", 0, 179000),
]
MAP = [
    ["cluster", "x_um", "y_um", "kind", "clock", "group"],
    ["g0_0", "30.000", "30.000", "full", "clk", "-"],
    ["g1_0", "150.000", "30.000", "full", "cfg_clk", "-"],
    ["e0", "94.000", "80.000", "small", "clk", "-"],
    ["g2_1", "60.000", "110.000", "dropped", "halo", "-"],
]
# Width of each cell in um, from the kit's LEF
WIDTHS = {"INVx1_ASAP7_75t_R": 0.162, "NAND2xp5_ASAP7_75t_R": 0.216, "SDFHx1_ASAP7_75t_R": 1.35,
          "INVx2_ASAP7_75t_R": 0.216}
HEIGHT = 0.27


def spare_masters():
    found = re.search(r"^set spare_masters \{([^}]*)\}", SETTINGS.read_text(), re.M)
    assert found, "no spare_masters in flow/settings.tcl"
    words = found.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def spares(masters=None):
    masters = masters or spare_masters()
    return [
        ("spare_g0_0_inverter1", masters["inverter"], 30000, 30000),
        ("spare_g0_0_flop1", masters["flop"], 30162, 30000),
        ("spare_g1_0_inverter1", masters["inverter"], 150000, 30000),
        ("spare_g1_0_flop1", masters["flop"], 150162, 30000),
        ("spare_e0_nand1", masters["nand"], 94000, 80000),
    ]


def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN nephrite_pe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 200000 200000 ) ;",
             "ROW ROW_0 asap7sc7p5t 0 0 N DO 3700 BY 1 STEP 54 0 ;",
             "ROW ROW_1 asap7sc7p5t 0 180000 FS DO 3700 BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        status = "FIXED" if master.startswith("fake") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, components, rows=MAP, *options):
    write_def(tmp_path / "design.def", components)
    (tmp_path / "map.tsv").write_text("".join("\t".join(row) + "\n" for row in rows))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "design.def"), "--map",
                             str(tmp_path / "map.tsv"), "--settings", str(SETTINGS), *options],
                            capture_output=True, text=True, env=dict(os.environ))
    print(result.stdout + result.stderr)
    return result


def centre(master, x, y):
    return x / 1000 + WIDTHS[master] / 2, y / 1000 + HEIGHT / 2


def farthest(cells, clusters):
    """Farthest functional cell from its nearest cluster centre, as the script measures it."""
    best = (0.0, None)
    for name, master, x, y in cells:
        if master.startswith(("TAPCELL", "FILLER")):
            continue
        cx, cy = centre(master, x, y)
        distance = min(math.hypot(cx - px, cy - py) for px, py in clusters.values())
        best = max(best, (distance, name))
    return best


def spare_centres():
    places = {}
    for name, master, x, y in spares():
        cluster = re.match(r"spare_(g\d+_\d+|e\d+)_", name).group(1)
        places.setdefault(cluster, []).append(centre(master, x, y))
    return {cluster: (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots))
            for cluster, spots in places.items()}


def test_reports_farthest_cell(tmp_path):
    result = run(tmp_path, MACROS + CELLS + spares())
    assert result.returncode == 0
    distance, name = farthest(CELLS, spare_centres())
    assert name == "_102_"
    x, y = centre("INVx1_ASAP7_75t_R", 100000, 150000)
    assert "3 clusters in" in result.stdout
    assert f"4 functional cells, the farthest {distance:.2f} um from cluster e0: _102_ at ({x:.2f}, {y:.2f})" \
        in result.stdout
    assert "spare_map: 2 spare flops, 1 on cfg_clk" in result.stdout

    # Check each cluster's region
    assert re.search(r"^g0_0 .* south$", result.stdout, re.M)
    assert re.search(r"^e0 .* control, north centre$", result.stdout, re.M)


def test_max_distance_over_fails(tmp_path):
    distance, _ = farthest(CELLS, spare_centres())
    result = run(tmp_path, MACROS + CELLS + spares(), MAP, "--max-distance", f"{distance - 0.5:.2f}")
    assert result.returncode == 1
    assert f"FAIL, farthest cell {distance:.2f} um from a cluster" in result.stdout


def test_max_distance_within_passes(tmp_path):
    distance, _ = farthest(CELLS, spare_centres())
    result = run(tmp_path, MACROS + CELLS + spares(), MAP, "--max-distance", f"{distance + 0.5:.2f}")
    assert result.returncode == 0
    assert "FAIL" not in result.stdout


def test_spare_of_other_master_fails(tmp_path):
    masters = dict(spare_masters())
    expected = masters["inverter"]
    masters["inverter"] = "INVx2_ASAP7_75t_R"
    assert expected != masters["inverter"]
    result = run(tmp_path, MACROS + CELLS + spares(masters))
    assert result.returncode == 1
    assert f"FAIL, spare_g0_0_inverter1 is INVx2_ASAP7_75t_R, not {expected}" in result.stdout


def test_spare_of_no_cluster_fails(tmp_path):
    extra = [("spare_g5_5_inverter1", spare_masters()["inverter"], 60000, 60000)]
    result = run(tmp_path, MACROS + CELLS + spares() + extra)
    assert result.returncode == 1
    assert "FAIL, spare_g5_5_inverter1 belongs to no cluster of the map" in result.stdout


def test_cluster_without_spares_fails(tmp_path):
    result = run(tmp_path, MACROS + CELLS + spares()[:4])
    assert result.returncode == 1
    assert "FAIL, clusters of the map with no spare in the DEF: e0" in result.stdout


def test_predict_counts_full_and_gate_only_clusters(tmp_path):
    result = run(tmp_path, MACROS + CELLS, MAP, "--predict")
    assert result.returncode == 0
    full = {"inverter": 4, "buffer": 2, "nand": 4, "nor": 4, "aoi": 2, "oai": 2, "xor": 2, "flop": 2,
            "high": 1, "low": 1}
    gate_only = {"inverter": 2, "buffer": 2, "nand": 2, "nor": 2, "aoi": 1, "oai": 1, "xor": 0, "flop": 0,
                 "high": 1, "low": 1}
    total = [2 * full[kind] + gate_only[kind] for kind in KINDS]
    line = next(line for line in result.stdout.splitlines() if line.startswith("total "))
    assert [int(word) for word in line.split()[1:]] == [3] + total + [sum(total)]
    assert sum(full.values()) == 24 and sum(gate_only.values()) == 12
    assert re.search(r"^e0 .* small +clk +12 ", result.stdout, re.M)
    assert re.search(r"^g1_0 .* full +cfg_clk +24 ", result.stdout, re.M)
    assert "spare_map: 4 spare flops, 2 on cfg_clk" in result.stdout

    # Check the distance is taken from the map's own places
    distance, name = farthest(CELLS, {row[0]: (float(row[1]), float(row[2])) for row in MAP[1:4]})
    assert f"the farthest {distance:.2f} um from cluster e0: {name}" in result.stdout


def test_map_of_wrong_header_fails(tmp_path):
    rows = [["name", "x", "y", "kind", "clock", "group"]] + MAP[1:]
    result = run(tmp_path, MACROS + CELLS + spares(), rows)
    assert result.returncode == 1
    assert "unexpected header" in result.stdout
