#!/usr/bin/env python3
"""Macro power of a sign-off run, by part, and the open share of each macro clock"""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

DEFAULT_ENABLES = ("rclk=ren_in", "wclk=wen_in", "clk=ce_in")
CAP_UNITS = {"ff": 1e-15, "pf": 1e-12}
POWER_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
WHEN = re.compile(r"^\(*\s*(!)?\s*\(*\s*(\w+)\s*\)*\s*\)*$")


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}: cannot read at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text(), path))
    index = 0

    def statements(group):
        nonlocal index
        while index < len(stream):
            name = stream[index]
            if name == "}":
                index += 1
                return
            if index + 1 >= len(stream):
                raise InputError(f"{path}: truncated after {name}")
            index += 1
            mark = stream[index]
            if mark == ":":
                group.attrs[name] = stream[index + 1]
                index += 2
                if index < len(stream) and stream[index] == ";":
                    index += 1
            elif mark == "(":
                args = []
                index += 1
                while stream[index] != ")":
                    if stream[index] != ",":
                        args.append(stream[index])
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    statements(child)
                else:
                    group.attrs[name] = args
                    if index < len(stream) and stream[index] == ";":
                        index += 1
            else:
                raise InputError(f"{path}: unexpected '{mark}' after {name}")
        if group.kind != "root":
            raise InputError(f"{path}: group {group.kind} is not closed")

    root = Group("root", [])
    statements(root)
    return root


def table_value(group, path, where):
    values = [float(number) for text in group.attrs.get("values", []) for number in text.split(",")]
    if not values:
        raise InputError(f"{path}: {where} has no values")
    if max(values) - min(values) > 1e-12 * max(1.0, abs(max(values))):
        raise InputError(f"{path}: {where} depends on slew or load, which this script cannot look up")
    return values[0]


def read_cells(path):
    """Cells of a macro Liberty file: pins, bus bits and energy per toggle in joules."""
    root = parse_liberty(path)
    library = root.groups[0] if root.groups else None
    if library is None or library.kind != "library":
        raise InputError(f"{path}: no library group")
    cap_text = library.attrs.get("capacitive_load_unit")
    voltage_text = library.attrs.get("voltage_unit", "")
    leakage_text = library.attrs.get("leakage_power_unit")
    if not cap_text or cap_text[1].lower() not in CAP_UNITS or not voltage_text.endswith("V") \
            or leakage_text not in POWER_UNITS:
        raise InputError(f"{path}: units of capacitance, voltage or leakage not understood")
    # The timer takes internal energy in units of capacitance times voltage squared
    energy_unit = float(cap_text[0]) * CAP_UNITS[cap_text[1].lower()] * float(voltage_text[:-1]) ** 2
    bus_types = {}
    for group in library.find("type"):
        low, high = sorted((int(group.attrs["bit_from"]), int(group.attrs["bit_to"])))
        bus_types[group.args[0]] = range(low, high + 1)

    cells = {}
    for cell in library.find("cell"):
        pins = {}
        for group in cell.groups:
            if group.kind not in ("pin", "bus"):
                continue
            name = group.args[0]
            powers = []
            for power in group.find("internal_power"):
                energies = [table_value(table, path, f"{name} {table.kind}")
                            for table in power.groups if table.kind in ("rise_power", "fall_power")]
                if energies:
                    powers.append((power.attrs.get("when", ""), sum(energies) / len(energies) * energy_unit))
            if group.kind == "bus":
                if group.attrs.get("bus_type") not in bus_types:
                    raise InputError(f"{path}: bus {name} has an unknown bus_type")
                bits = [f"{name}[{bit}]" for bit in bus_types[group.attrs["bus_type"]]]
            else:
                bits = [name]
            pins[name] = {"bits": bits, "bus": group.kind == "bus", "direction": group.attrs.get("direction"),
                          "clock": group.attrs.get("clock") == "true", "powers": powers}
        leakage = float(cell.attrs.get("cell_leakage_power", 0.0)) * POWER_UNITS[leakage_text]
        cells[cell.args[0]] = {"pins": pins, "leakage": leakage}
    return cells


def read_activity(path):
    """Toggles per second and duty of every name in an activity file."""
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if depth:
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: activity of {name} is not a number")
                continue
            # Skip the loop that applies the values, once its braces close
            if line.startswith("foreach "):
                depth = line.count("{") - line.count("}")
                continue
            raise InputError(f"{path}:{number}: cannot parse: {line[:80]}")
    if depth:
        raise InputError(f"{path}: the closing loop is not closed")
    return activity


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header is not {' '.join(expected)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: expected 6 columns")
            try:
                rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                raise InputError(f"{path}:{number}: power is not a number")
    return rows


def when_duty(when, instance, activity):
    if not when:
        return 1.0
    match = WHEN.match(when)
    if not match:
        raise InputError(f"condition '{when}' is not a single pin or its inverse")
    duty = activity[f"{instance}.{match.group(2)}"][1]
    return 1.0 - duty if match.group(1) else duty


def split_macro(instance, cell, row, activity):
    parts = {"clock": 0.0, "signal": 0.0, "bus": 0.0}
    missing = []
    for pin in cell["pins"].values():
        for bit in pin["bits"]:
            if f"{instance}.{bit}" not in activity:
                missing.append(bit)
    if missing:
        raise InputError(f"{instance}: no activity for {len(missing)} pins: {' '.join(missing[:8])}")

    for pin in cell["pins"].values():
        if pin["direction"] != "input":
            continue
        # The timer counts no internal power on the bits of a bus, so those go in a column of their own
        part = "clock" if pin["clock"] else "bus" if pin["bus"] else "signal"
        for bit in pin["bits"]:
            density = activity[f"{instance}.{bit}"][0]
            for when, energy in pin["powers"]:
                parts[part] += energy * when_duty(when, instance, activity) * density
    _, internal, switching, leakage, total = row
    return {"clock": parts["clock"], "signal": parts["signal"], "switching": switching, "leakage": leakage,
            "residual": internal - parts["clock"] - parts["signal"], "total": total, "bus": parts["bus"]}


def parse_pairs(texts, option):
    pairs = {}
    for text in texts:
        key, _, value = text.partition("=")
        if not key or not value:
            raise InputError(f"{option} takes NAME=VALUE, not {text}")
        pairs[key] = value
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--enable", action="append", metavar="CLOCK=ENABLE",
                        help=f"macro enable pin that opens the gate of a clock pin (default {' '.join(DEFAULT_ENABLES)})")
    parser.add_argument("--limits", type=Path, help="limits file whose power.macro_mw adds power to each macro")
    parser.add_argument("--drivers", metavar="PATTERN", help="instances to total as well, for example 'macro_clock_*'")
    parser.add_argument("--tolerance", type=float, default=1e-5,
                        help="largest residual allowed, as a share of the macro's internal power")
    args = parser.parse_args()

    try:
        enables = parse_pairs(args.enable or DEFAULT_ENABLES, "--enable")
        libraries = sorted((args.run / "power").glob("macro*.lib"))
        if not libraries:
            raise InputError(f"{args.run / 'power'}: no macro*.lib")
        cells = {}
        for path in libraries:
            cells.update(read_cells(path))
        added = {}
        if args.limits:
            with open(args.limits, "rb") as handle:
                added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        rows = read_instances(args.run / "power" / "instances.tsv")
        activity = read_activity(args.run / "activity" / "activity.tcl")

        # Find macros in the activity that the power table lacks
        macros = sorted(name for name, row in rows.items() if row[0] in cells)
        if not macros:
            raise InputError("no macro of the Liberty files is in instances.tsv")
        for cell_name, cell in cells.items():
            clocks = [name for name, pin in cell["pins"].items() if pin["clock"]]
            for name in activity:
                for clock in clocks:
                    instance = name[:-len(clock) - 1]
                    if name.endswith("." + clock) and instance not in rows \
                            and all(f"{instance}.{bit}" in activity for pin in cell["pins"].values()
                                    for bit in pin["bits"]):
                        raise InputError(f"{instance} ({cell_name}) has activity but no row in instances.tsv")

        splits = {name: split_macro(name, cells[rows[name][0]], rows[name], activity) for name in macros}
        for name, split in splits.items():
            internal = rows[name][1]
            if abs(split["residual"]) > args.tolerance * max(internal, 1e-12):
                raise InputError(f"{name}: internal power {internal:.6g} W is not clock plus signal pins "
                                 f"(residual {split['residual']:.3g} W)")
    except (InputError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"macro_power: {error}", file=sys.stderr)
        return 1

    # Print the split
    columns = ["clock", "signal", "switching", "leakage", "other", "residual", "total"]
    print("macro\tcell\t" + "\t".join(f"{column}_w" for column in columns) + "\tbus_pins_not_counted_w")
    sums = dict.fromkeys(columns + ["bus"], 0.0)
    for name in macros:
        split = splits[name]
        split["other"] = added.get(rows[name][0], 0.0) * 1e-3
        split["total"] += split["other"]
        for column in sums:
            sums[column] += split[column]
        print(f"{name}\t{rows[name][0]}\t" + "\t".join(f"{split[column]:.6e}" for column in columns + ["bus"]))
    print(f"all\t{len(macros)} macros\t" + "\t".join(f"{sums[column]:.6e}" for column in columns + ["bus"]))

    # Print the share of cycles that each clock pin is used
    print()
    print("macro\tclock_pin\tenable_pin\tclock_toggles_per_s\tenable_toggles_per_s\topen_share"
          "\tclock_pin_w\tgated_clock_pin_w")
    status = 0
    for name in macros:
        cell = cells[rows[name][0]]
        for clock, pin in cell["pins"].items():
            if not pin["clock"]:
                continue
            enable = enables.get(clock)
            if enable not in cell["pins"]:
                print(f"macro_power: {name}: no enable pin given for {clock}", file=sys.stderr)
                status = 1
                continue
            toggles = activity[f"{name}.{clock}"][0]
            enable_toggles, share = activity[f"{name}.{enable}"]
            power = sum(energy * when_duty(when, name, activity) for when, energy in pin["powers"]) * toggles
            print(f"{name}\t{clock}\t{enable}\t{toggles:.6g}\t{enable_toggles:.6g}\t{share:.6g}"
                  f"\t{power:.6e}\t{power * share:.6e}")

    if args.drivers:
        matched = [row for name, row in rows.items() if fnmatch.fnmatchcase(name, args.drivers)]
        print()
        print("drivers\tcount\tinternal_w\tswitching_w\tleakage_w\ttotal_w")
        print(f"{args.drivers}\t{len(matched)}\t"
              + "\t".join(f"{math.fsum(row[column] for row in matched):.6e}" for column in range(1, 5)))
    return status


if __name__ == "__main__":
    sys.exit(main())
