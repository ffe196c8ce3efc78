"""Metal route script on small DEF cases"""

import pathlib
import re
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "metal_route.py"

SPECIAL = """\
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
"""
HELD = """\
    - held_a ( _100_ Y ) ( _101_ A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 5000 * ) VIA23_1
      NEW M3 ( 5000 2000 ) ( * 8000 )
      NEW M1 ( 1000 2000 ) RECT ( -9 -20 9 20 )
      NEW M2 ( 5000 2000 ) VIA12_1 ;
"""
TOUCHED = """\
    - rev2_a_n ( spare_g0_0_inverter1 Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED M4 ( 100 200 ) ( 300 200 ) ;
"""
UNROUTED = """\
    - unrouted_b ( _103_ Y ) ( _104_ A ) + USE SIGNAL ;
"""
CLOCK = """\
    - clk ( PIN clk ) ( _105_ CLK ) + USE CLOCK
      + ROUTED M5 ( 0 0 ) ( 0 1000 )
      NEW M6 ( 0 1000 ) ( 800 1000 ) ;
"""


def write_def(path, nets, special=SPECIAL):
    special_count = special.count(";")
    text = ("VERSION 5.8 ;\nDESIGN nephrite_pe ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
            f"SPECIALNETS {special_count} ;\n{special}END SPECIALNETS\n"
            f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\nEND DESIGN\n")
    path.write_text(text)


def write_nets(path, names):
    path.write_text("".join(name + "\n" for name in names))


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def section(text, name):
    """Declared count and statements of a DEF section, each with its spaces collapsed."""
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    assert found, f"no {name} section"
    statements = [" ".join(part.split()) for part in found.group(2).split(";") if part.strip()]
    return int(found.group(1)), {statement.split()[1]: statement for statement in statements}


def hold(tmp_path, nets, touched):
    write_def(tmp_path / "patched.def", nets)
    write_nets(tmp_path / "touched.txt", touched)
    return run("hold", tmp_path / "patched.def", "--nets", tmp_path / "touched.txt", "--out", tmp_path / "held.def")


def test_hold_moves_routed_nets_to_special(tmp_path):
    result = hold(tmp_path, [HELD, TOUCHED, UNROUTED, CLOCK], ["rev2_a_n", "unrouted_b"])
    assert result.returncode == 0
    assert "2 nets held as special wiring (0 of a non-default rule" in result.stdout
    assert "2 touched nets left to route" in result.stdout
    text = (tmp_path / "held.def").read_text()

    # Check the special wiring of the held nets
    count, special = section(text, "SPECIALNETS")
    assert count == 4
    assert set(special) == {"VDD", "VSS", "held_a", "clk"}
    assert special["held_a"] == (
        "- held_a ( _100_ Y ) ( _101_ A ) + USE SIGNAL"
        " + ROUTED M2 18 ( 1000 2000 9 ) ( 5000 2000 9 ) VIA23_1"
        " NEW M3 18 ( 5000 2000 9 ) ( 5000 8000 9 )"
        " NEW M2 18 ( 5000 2000 ) VIA12_1"
        " + RECT M1 ( 991 1980 ) ( 1009 2020 )")
    assert special["clk"] == (
        "- clk ( PIN clk ) ( _105_ CLK ) + USE CLOCK"
        " + ROUTED M5 24 ( 0 0 12 ) ( 0 1000 12 ) NEW M6 32 ( 0 1000 16 ) ( 800 1000 16 )")
    assert special["VDD"] == "- VDD ( * VDD ) + USE POWER"

    # Check the nets left to route
    count, regular = section(text, "NETS")
    assert count == 2
    assert regular == {"rev2_a_n": "- rev2_a_n ( spare_g0_0_inverter1 Y ) ( _102_ A ) + USE SIGNAL",
                       "unrouted_b": "- unrouted_b ( _103_ Y ) ( _104_ A ) + USE SIGNAL"}


def test_hold_uses_each_layer_width(tmp_path):
    widths = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
    nets = [f"    - n_{layer} ( _1{index}0_ Y ) ( _1{index}1_ A )\n      + ROUTED {layer} ( 0 0 ) ( 0 500 ) ;\n"
            for index, layer in enumerate(widths)]
    result = hold(tmp_path, nets, [])
    assert result.returncode == 0
    count, special = section((tmp_path / "held.def").read_text(), "SPECIALNETS")
    assert count == 2 + len(widths)
    for layer, width in widths.items():
        assert f"+ ROUTED {layer} {width} ( 0 0 {width // 2} ) ( 0 500 {width // 2} )" in special[f"n_{layer}"]


def test_hold_fails_on_unknown_layer(tmp_path):
    net = "    - pad_net ( _100_ Y ) ( _101_ A )\n      + ROUTED Pad ( 0 0 ) ( 0 500 ) ;\n"
    result = hold(tmp_path, [net, UNROUTED], [])
    assert result.returncode == 1
    assert "FAIL, net pad_net: unread layer" in result.stdout
    assert not (tmp_path / "held.def").exists()


def test_hold_fails_on_unread_token(tmp_path):
    net = "    - two_vias ( _100_ Y ) ( _101_ A )\n      + ROUTED M2 ( 0 0 ) ( 500 0 ) VIA12_1 VIA23_1 ;\n"
    result = hold(tmp_path, [net], [])
    assert result.returncode == 1
    assert "FAIL, net two_vias: unread token 'VIA23_1'" in result.stdout


def test_hold_fails_on_extension_value(tmp_path):
    net = "    - extended ( _100_ Y ) ( _101_ A )\n      + ROUTED M2 ( 0 0 ) ( 500 0 0 ) ;\n"
    result = hold(tmp_path, [net], [])
    assert result.returncode == 1
    assert "FAIL, net extended: unread point" in result.stdout


def test_hold_fails_on_touched_net_absent(tmp_path):
    result = hold(tmp_path, [HELD, UNROUTED], ["rev2_missing"])
    assert result.returncode == 1
    assert "touched nets not in the DEF: rev2_missing" in result.stdout


ROUTED_TOUCHED = """\
    - rev2_a_n ( spare_g0_0_inverter1 Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED M3 ( 100 200 ) ( 100 900 ) VIA34_1
      NEW M4 ( 100 900 ) ( 400 900 ) ;
"""
ROUTED_UNROUTED = """\
    - unrouted_b ( _103_ Y ) ( _104_ A ) + USE SIGNAL
      + ROUTED M2 ( 2000 2000 ) ( 2000 2600 ) ;
"""


def test_splice_replaces_touched_wiring(tmp_path):
    write_def(tmp_path / "patched.def", [HELD, TOUCHED, UNROUTED, CLOCK])
    write_def(tmp_path / "routed.def", [ROUTED_TOUCHED, ROUTED_UNROUTED])
    write_nets(tmp_path / "touched.txt", ["rev2_a_n", "unrouted_b"])
    result = run("splice", tmp_path / "patched.def", "--routed", tmp_path / "routed.def",
                 "--nets", tmp_path / "touched.txt", "--out", tmp_path / "spliced.def")
    assert result.returncode == 0
    assert "2 rerouted nets spliced" in result.stdout
    text = (tmp_path / "spliced.def").read_text()

    # Check the touched nets carry the new wiring
    count, nets = section(text, "NETS")
    assert count == 4
    assert nets["rev2_a_n"] == ("- rev2_a_n ( spare_g0_0_inverter1 Y ) ( _102_ A ) + USE SIGNAL"
                                " + ROUTED M3 ( 100 200 ) ( 100 900 ) VIA34_1 NEW M4 ( 100 900 ) ( 400 900 )")
    assert nets["unrouted_b"] == ("- unrouted_b ( _103_ Y ) ( _104_ A ) + USE SIGNAL"
                                  " + ROUTED M2 ( 2000 2000 ) ( 2000 2600 )")
    assert "M4 ( 100 200 ) ( 300 200 )" not in text

    # Check the other nets are untouched
    assert HELD in text
    assert CLOCK in text
    assert section(text, "SPECIALNETS") == section((tmp_path / "patched.def").read_text(), "SPECIALNETS")


def test_splice_fails_on_unrouted_touched_net(tmp_path):
    write_def(tmp_path / "patched.def", [HELD, TOUCHED, UNROUTED])
    write_def(tmp_path / "routed.def", [ROUTED_TOUCHED, UNROUTED])
    write_nets(tmp_path / "touched.txt", ["rev2_a_n", "unrouted_b"])
    result = run("splice", tmp_path / "patched.def", "--routed", tmp_path / "routed.def",
                 "--nets", tmp_path / "touched.txt", "--out", tmp_path / "spliced.def")
    assert result.returncode == 1
    assert "1 touched nets have no routing: unrouted_b" in result.stdout
    assert not (tmp_path / "spliced.def").exists()


def test_splice_fails_on_touched_net_missing_from_routed(tmp_path):
    write_def(tmp_path / "patched.def", [HELD, TOUCHED, UNROUTED])
    write_def(tmp_path / "routed.def", [ROUTED_TOUCHED])
    write_nets(tmp_path / "touched.txt", ["rev2_a_n", "unrouted_b"])
    result = run("splice", tmp_path / "patched.def", "--routed", tmp_path / "routed.def",
                 "--nets", tmp_path / "touched.txt", "--out", tmp_path / "spliced.def")
    assert result.returncode == 1
    assert "have no routing: unrouted_b" in result.stdout


def test_splice_fails_on_touched_net_missing_from_patched(tmp_path):
    write_def(tmp_path / "patched.def", [HELD, TOUCHED])
    write_def(tmp_path / "routed.def", [ROUTED_TOUCHED, ROUTED_UNROUTED])
    write_nets(tmp_path / "touched.txt", ["rev2_a_n", "unrouted_b"])
    result = run("splice", tmp_path / "patched.def", "--routed", tmp_path / "routed.def",
                 "--nets", tmp_path / "touched.txt", "--out", tmp_path / "spliced.def")
    assert result.returncode == 1
    assert "1 of 2 touched nets found" in result.stdout


def unindented(statement):
    return "\n".join(line.strip() for line in statement.splitlines()) + "\n"


# The DEF reader refuses a token such as ";-" (DEFPARS-6017, odd punctuation),
# so each statement written must stay apart from the one before it.
def test_hold_keeps_unindented_statements_apart(tmp_path):
    nets = [unindented(net) for net in (HELD, TOUCHED, UNROUTED)]
    write_def(tmp_path / "patched.def", nets, special=unindented(SPECIAL))
    write_nets(tmp_path / "touched.txt", ["rev2_a_n"])
    result = run("hold", tmp_path / "patched.def", "--nets", tmp_path / "touched.txt", "--out", tmp_path / "held.def")
    assert result.returncode == 0
    text = (tmp_path / "held.def").read_text()
    assert re.findall(r";-", text) == []


def test_splice_keeps_unindented_statements_apart(tmp_path):
    write_def(tmp_path / "patched.def", [unindented(net) for net in (HELD, TOUCHED, UNROUTED)])
    write_def(tmp_path / "routed.def", [unindented(ROUTED_TOUCHED)])
    write_nets(tmp_path / "touched.txt", ["rev2_a_n"])
    result = run("splice", tmp_path / "patched.def", "--routed", tmp_path / "routed.def",
                 "--nets", tmp_path / "touched.txt", "--out", tmp_path / "spliced.def")
    assert result.returncode == 0
    text = (tmp_path / "spliced.def").read_text()
    assert re.findall(r";-", text) == []


# A net of a non-default rule is routed wider than the layer's default, so
# hold must refuse it rather than write it at the default width.
def test_hold_refuses_net_of_unknown_rule(tmp_path):
    net = ("    - wide ( _100_ Y ) ( _101_ A ) + NONDEFAULTRULE NDR_2W + USE SIGNAL\n"
           "      + ROUTED M2 ( 0 0 ) ( 500 0 ) ;\n")
    result = hold(tmp_path, [net], [])
    assert result.returncode == 1


def test_hold_keeps_nondefault_rule_widths(tmp_path):
    net = ("    - wide ( _100_ Y ) ( _101_ A ) + NONDEFAULTRULE NDR_2S + USE SIGNAL\n"
           "      + ROUTED M2 ( 0 0 ) ( 500 0 ) ;\n")
    write_def(tmp_path / "patched.def", [net])
    text = (tmp_path / "patched.def").read_text()
    rules = ("NONDEFAULTRULES 1 ;\n    - NDR_2S\n      + LAYER M2 WIDTH 36 SPACING 36\n"
             "      + LAYER M3 WIDTH 18 SPACING 36\n    ;\nEND NONDEFAULTRULES\n")
    (tmp_path / "patched.def").write_text(text.replace("SPECIALNETS", rules + "SPECIALNETS", 1))
    write_nets(tmp_path / "touched.txt", [])
    result = run("hold", tmp_path / "patched.def", "--nets", tmp_path / "touched.txt", "--out", tmp_path / "held.def")
    assert result.returncode == 0
    assert "1 of a non-default rule" in result.stdout
    count, statements = section((tmp_path / "held.def").read_text(), "SPECIALNETS")
    assert "+ ROUTED M2 36 ( 0 0 18 ) ( 500 0 18 )" in statements["wide"]


def test_hold_refuses_touched_net_above_top_layer(tmp_path):
    write_def(tmp_path / "patched.def", [HELD, CLOCK])
    write_nets(tmp_path / "touched.txt", ["clk"])
    result = run("hold", tmp_path / "patched.def", "--nets", tmp_path / "touched.txt", "--top-layer", "M5",
                 "--out", tmp_path / "held.def")
    assert result.returncode == 1
    assert "touched net clk has wiring on M6, above M5" in result.stdout
    result = run("hold", tmp_path / "patched.def", "--nets", tmp_path / "touched.txt", "--top-layer", "M6",
                 "--out", tmp_path / "held.def")
    assert result.returncode == 0


def test_masks_names_the_changed_layers(tmp_path):
    write_def(tmp_path / "before.def", [HELD, TOUCHED])
    write_def(tmp_path / "after.def", [HELD, TOUCHED.replace("( 300 200 )", "( 300 200 ) VIA45")])
    result = run("masks", tmp_path / "before.def", tmp_path / "after.def")
    assert result.returncode == 0
    assert "layers that change: M4 V4" in result.stdout
    result = run("masks", tmp_path / "before.def", tmp_path / "before.def")
    assert "layers that change: none" in result.stdout
