"""Macro power split on a small synthetic run"""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "macro_power.py"

LIBERTY = """library(tinyram) {
    voltage_unit : "1V";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    power_lut_template(energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
    type (tinyram_ADDRESS) {
        base_type : array ;
        bit_width : 2;
        bit_from : 1;
        bit_to : 0 ;
    }
cell(tinyram) {
    pin(clk) {
        direction : input;
        clock : true;
        internal_power(){
            rise_power(energy) { index_1 ("0.01, 0.2"); values ("1.0, 1.0") }
            fall_power(energy) { index_1 ("0.01, 0.2"); values ("1.0, 1.0") }
        }
    }
    pin(en) {
        direction : input;
        internal_power(){
            rise_power(energy) { index_1 ("0.01, 0.2"); values ("0.01, 0.01") }
            fall_power(energy) { index_1 ("0.01, 0.2"); values ("0.01, 0.01") }
        }
    }
    bus(addr) {
        bus_type : tinyram_ADDRESS;
        direction : input;
        internal_power(){
            when : "(! (en) )";
            rise_power(energy) { index_1 ("0.01, 0.2"); values ("0.01, 0.01") }
            fall_power(energy) { index_1 ("0.01, 0.2"); values ("0.01, 0.01") }
        }
    }
    pin(q) {
        direction : output;
    }
    cell_leakage_power : 10.0;
}
}
"""

# Instance, clock and enable toggles per second, enable duty, table internal power
MACROS = [("g_bank[0].u_ram", 2e9, 1e8, 0.25, 2.001e-3), ("g_bank[1].u_ram", 2e9, 2e8, 0.5, 2.002e-3)]

APPLY = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def activity_lines():
    lines = ['set "::so::activity(clk)" {2e+09 0.5}']
    for name, clock, enable, duty, _ in MACROS:
        lines.append(f'set "::so::activity({tcl_name(name)}.clk)" {{{clock:g} 0.5}}')
        lines.append(f'set "::so::activity({tcl_name(name)}.en)" {{{enable:g} {duty}}}')
        for bit in (0, 1):
            lines.append(f'set "::so::activity({tcl_name(f"{name}.addr[{bit}]")})" {{3e+07 0.4}}')
        lines.append(f'set "::so::activity({tcl_name(name)}.q)" {{1e+08 0.5}}')
    return lines


def write_run(folder, lines, internal_scale=1.0):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    (folder / "power" / "macro0.lib").write_text(LIBERTY)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", "u_flop\tDFFHQNx1_ASAP7_75t_R\t1e-6\t1e-6\t1e-9\t2.001e-6",
            "clock_buffer_0\tBUFx12_ASAP7_75t_L\t2e-6\t3e-6\t1e-9\t5.001e-6"]
    for name, _, _, _, internal in MACROS:
        internal *= internal_scale
        rows.append(f"{name}\ttinyram\t{internal}\t1e-6\t1e-5\t{internal + 1e-6 + 1e-5}")
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n" + APPLY)
    (folder / "limits.toml").write_text('[power]\nmacro_mw = { tinyram = 1.5 }\n')


def run(folder, *extra):
    command = [sys.executable, str(SCRIPT), str(folder), "--enable", "clk=en", "--limits", str(folder / "limits.toml"),
               "--drivers", "clock_buffer_*", *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def table(text):
    blocks = [block.splitlines() for block in text.strip().split("\n\n")]
    return [[dict(zip(block[0].split("\t"), line.split("\t"))) for line in block[1:]] for block in blocks]


def test_split_adds_up(tmp_path):
    write_run(tmp_path, activity_lines())
    result = run(tmp_path)
    assert result.returncode == 0
    split, shares, drivers = table(result.stdout)
    first = split[0]
    assert first["macro"] == "g_bank[0].u_ram"
    assert abs(float(first["clock_w"]) - 2e-3) < 1e-12
    assert abs(float(first["signal_w"]) - 1e-6) < 1e-12
    assert abs(float(first["other_w"]) - 1.5e-3) < 1e-12
    assert abs(float(first["residual_w"])) < 1e-12
    # The addresses count only while en is low, a quarter of the time for the first macro
    assert abs(float(first["bus_pins_not_counted_w"]) - 2 * 0.01e-12 * 3e7 * 0.75) < 1e-15
    parts = sum(float(first[column]) for column in ("clock_w", "signal_w", "switching_w", "leakage_w", "other_w",
                                                     "residual_w"))
    assert abs(parts - float(first["total_w"])) < 1e-12
    assert split[-1]["macro"] == "all"
    assert [row["open_share"] for row in shares] == ["0.25", "0.5"]
    assert abs(float(shares[1]["gated_clock_pin_w"]) - 1e-3) < 1e-12
    assert drivers[0]["count"] == "1"


def test_missing_pin_activity_fails(tmp_path):
    lines = [line for line in activity_lines() if "g_bank\\[1\\].u_ram.addr\\[1\\]" not in line]
    assert len(lines) == len(activity_lines()) - 1
    write_run(tmp_path, lines)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "no activity for 1 pins: addr[1]" in result.stderr


def test_unparsed_line_fails(tmp_path):
    write_run(tmp_path, activity_lines() + ["set_power_activity -global -density 0.1"])
    result = run(tmp_path)
    assert result.returncode != 0
    assert "cannot parse" in result.stderr


def test_macro_without_power_row_fails(tmp_path):
    extra = [line.replace("g_bank\\[1\\]", "g_bank\\[2\\]") for line in activity_lines() if "g_bank\\[1\\]" in line]
    write_run(tmp_path, activity_lines() + extra)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "g_bank[2].u_ram (tinyram) has activity but no row" in result.stderr


def test_internal_power_not_explained_fails(tmp_path):
    write_run(tmp_path, activity_lines(), internal_scale=1.01)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "is not clock plus signal pins" in result.stderr
