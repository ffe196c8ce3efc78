#!/usr/bin/env python3
"""Unit report tests."""

import os
import random
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402
import units  # noqa: E402

ROUTED_DEF = """VERSION 5.8 ;
DESIGN nephrite_pe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - second BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( first Y ) ( second A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1215 ) ( 5100 * ) M2_M1
      NEW M1 ( 5100 1215 ) ( * 1431 ) ;
END NETS
END DESIGN
"""


def test_least_box_leaves_out_the_far_tenth():
    generator = random.Random(7)
    cluster = [(generator.uniform(0, 10), generator.uniform(0, 20)) for _ in range(900)]
    far = [(generator.uniform(100, 200), generator.uniform(100, 200)) for _ in range(100)]
    left, bottom, right, top = units.least_box(cluster + far)
    print(f"  box {left:.1f} {bottom:.1f} {right:.1f} {top:.1f}")
    inside = sum(1 for x, y in cluster + far if left <= x <= right and bottom <= y <= top)
    assert inside >= 900
    assert right - left <= 10 and top - bottom <= 20


def test_pieces_split_two_clusters_and_drop_strays():
    generator = random.Random(3)
    west = [(generator.uniform(0, 20), generator.uniform(0, 20)) for _ in range(800)]
    east = [(generator.uniform(100, 110), generator.uniform(0, 10)) for _ in range(200)]
    strays = [(50.0 + 7 * index, 60.0) for index in range(5)]
    pieces = units.find_pieces(west + east + strays)
    print(f"  pieces of {[len(piece) for piece in pieces]} points")
    assert [len(piece) for piece in pieces] == [800, 200]


def test_register_groups_from_both_name_forms():
    assert units.register_group("g_lane[1].u_lane.acc_sum[12]$_DFF_P_") == ("g_lane[1]", "accumulator")
    assert units.register_group("g_lane\\[2\\].u_lane.product_row0\\[5\\]$_DFF_P_") == ("g_lane[2]", "multiplier")
    assert units.register_group("g_lane[0].u_lane.q_row1[3]$_DFF_P_") == ("g_lane[0]", "multiplier")
    assert units.register_group("g_lane[3].u_lane.u_clock_gate.u_icg") == ("g_lane[3]", "clock gate")
    assert units.register_group("g_lane[3].u_lane.limb_operand[0]$_DFF_P_") == ("g_lane[3]", units.OTHER_REGISTERS)
    assert units.register_group("u_operand_crossbar.lane_copy_a[0]$_DFF_P_") == (None, None)


def test_signals_run_through_buffers():
    masters = {"source": "DFFHQNx1_ASAP7_75t_R", "repeater": "BUFx2_ASAP7_75t_R", "sink": "NAND2xp33_ASAP7_75t_R"}
    connections = {"source": [("QN", "a")], "repeater": [("A", "a"), ("Y", "b")], "sink": [("A", "b"), ("Y", "c")]}
    outputs = {"DFFHQNx1_ASAP7_75t_R": {"QN"}, "BUFx2_ASAP7_75t_R": {"Y"}, "NAND2xp33_ASAP7_75t_R": {"Y"}}
    design = {"nets": {"a": [("source", "QN"), ("repeater", "A")], "b": [("repeater", "Y"), ("sink", "A")],
                       "c": [("sink", "Y")]}}
    found = units.signals(design, masters, connections, outputs)
    roots = {signal["root"]: signal for signal in found}
    print(f"  {len(found)} signals from {sorted(roots)}")
    assert sorted(roots) == [("sink", "Y"), ("source", "QN")]
    assert roots[("source", "QN")]["terminals"] == [("sink", "A", "b")]
    assert units.wire_to(roots[("source", "QN")], [("sink", "A", "b")], {"a": 2.0, "b": 3.0}.get) == 5.0


def test_routing_points_are_not_pins():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "routed.def")
        with open(path, "w") as handle:
            handle.write(ROUTED_DEF)
        design = check_floorplan.read_def(path)
    print(f"  net link: {design['nets']['link']}")
    assert design["nets"]["link"] == [("first", "Y"), ("second", "A")]
    assert design["routed_layers"]["link"] == {"M1", "M2"}


def test_groups_file_lists_lane_cells():
    masters = {"g_lane[1].u_lane.acc_sum[0]$_DFF_P_": "DFFHQNx1_ASAP7_75t_R", "_100_": "INVx1_ASAP7_75t_R",
               "u_sequencer.busy[0]$_DFF_P_": "DFFHQNx1_ASAP7_75t_R"}
    labels = {"g_lane[1].u_lane.acc_sum[0]$_DFF_P_": "g_lane[1]", "_100_": "g_lane[0]",
              "u_sequencer.busy[0]$_DFF_P_": "u_sequencer"}
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "lane_groups.tsv")
        units.write_groups(path, "synth/nephrite_pe.v", masters, labels, set())
        with open(path) as handle:
            lines = handle.read().splitlines()
    assert lines[0].startswith("# ") and "scripts/units.py" in lines[0]
    assert lines[1:] == ["_100_\t0", "g_lane[1].u_lane.acc_sum[0]$_DFF_P_\t1"]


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
