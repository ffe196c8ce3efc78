#!/usr/bin/env python3
"""Cells and placement by unit"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

UNITS = [
    ("g_lane[0]", "lane 0", "1f77b4"),
    ("g_lane[1]", "lane 1", "17becf"),
    ("g_lane[2]", "lane 2", "2ca02c"),
    ("g_lane[3]", "lane 3", "bcbd22"),
    ("u_modular_adder", "adder", "d62728"),
    ("u_operand_crossbar", "crossbar", "ff7f0e"),
    ("u_sequencer", "sequencer", "9467bd"),
    ("u_config_port", "config port", "e377c2"),
    ("u_operand_unpacker", "unpacker", "8c564b"),
    ("u_result_packer", "packer", "202020"),
]
# Counted on their own, but drawn with the other cells
SHARED = [
    ("u_register_file", "register file", None),
    ("u_microcode_store", "microcode", None),
]
OTHER = "other"
OTHER_COLOUR = "d4d4d4"
MACRO_COLOUR = "a09070"
NAMES = {prefix: name for prefix, name, _ in UNITS + SHARED}

# Estimates of the plan, in cells
PLANNED = {"g_lane[0]": 13000, "g_lane[1]": 13000, "g_lane[2]": 13000, "g_lane[3]": 13000,
           "u_modular_adder": 5000, "u_operand_crossbar": 5500, "u_sequencer": 3500,
           "u_config_port": 2500, "u_operand_unpacker": 2500, "u_result_packer": 2500}

# The cone walk does not follow clock, scan and reset-style test pins, so that
# the clock tree and the scan_en tree stay shared instead of joining one unit.
SKIPPED_PINS = {"CLK", "SE", "SI", "GCLK"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
STAGES = {"place": "placed", "cts": "clock tree", "global_route": "global route", "detail_route": "routed"}


def prefix_of(instance):
    match = re.match(r"(g_lane\[\d+\]|u_[a-z_]+)\.", instance.replace("\\", ""))
    return match.group(1) if match else None


def read_outputs(lef_dir):
    """Output pins of every master in the kit's LEF files."""
    outputs = {}
    for name in floorplan.KIT_LEFS:
        master = None
        pin = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path):
    """Instances of a flat Verilog netlist: name to master and name to (pin, net) pairs."""
    with open(path) as handle:
        text = handle.read()
    masters = {}
    connections = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        masters[name] = master
        connections[name] = [(pin, net.strip().lstrip("\\").strip())
                             for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
    if not masters:
        raise ValueError(f"{path} has no instances")
    return masters, connections


def read_layout(path):
    """Instances of a DEF, in the same form, with their placement."""
    design = floorplan.read_def(path)
    masters = {name: c["master"] for name, c in design["components"].items()}
    connections = {name: [] for name in masters}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in connections:
                connections[instance].append((pin, net))
    return design, masters, connections


def label(masters, connections, outputs):
    """Give every cell the unit of the registers that its logic feeds.

    Named cells keep their prefix. Unnamed logic takes the unit of the nearest
    named cells in its fan-out, by majority, and logic that feeds no register
    takes the unit of its drivers.
    """
    driver = {}
    loads = {}
    for name, pins in connections.items():
        for pin, net in pins:
            if pin in outputs.get(masters[name], ()):
                driver[net] = name
            elif pin not in SKIPPED_PINS:
                loads.setdefault(net, []).append(name)
    units = {}
    for name, master in masters.items():
        if master.startswith(PHYSICAL) or name.startswith("scan_"):
            units[name] = OTHER
        elif prefix_of(name):
            units[name] = prefix_of(name)

    # Walk back from named cells, one level at a time
    frontier = [name for name, unit in units.items() if unit != OTHER]
    while frontier:
        votes = {}
        for name in frontier:
            for pin, net in connections[name]:
                if pin in SKIPPED_PINS or pin in outputs.get(masters[name], ()):
                    continue
                source = driver.get(net)
                if source is not None and source not in units:
                    votes.setdefault(source, Counter())[units[name]] += 1
        for source, counter in votes.items():
            units[source] = min(counter, key=lambda unit: (-counter[unit], unit))
        frontier = list(votes)

    # Walk forward into logic that feeds no named cell
    frontier = [name for name, unit in units.items() if unit != OTHER]
    while frontier:
        votes = {}
        for name in frontier:
            for pin, net in connections[name]:
                if pin not in outputs.get(masters[name], ()):
                    continue
                for sink in loads.get(net, []):
                    if sink not in units:
                        votes.setdefault(sink, Counter())[units[name]] += 1
        for sink, counter in votes.items():
            units[sink] = min(counter, key=lambda unit: (-counter[unit], unit))
        frontier = list(votes)
    return {name: units[name] if units.get(name) in NAMES else OTHER for name in masters}


def count(masters, units, blocks):
    """Standard cells by unit, without taps, fill and macros."""
    counts = Counter()
    for name, master in masters.items():
        if master in blocks or master.startswith(PHYSICAL):
            continue
        counts[units[name]] += 1
    return counts


def spread(design, masters, units, kit):
    """Share of each unit's cells in each floorplan region."""
    areas = floorplan.regions(design, kit)
    shares = {}
    for name, component in design["components"].items():
        unit = units[name]
        if unit == OTHER or component["at"] is None or kit[masters[name]]["block"]:
            continue
        width, height = kit[masters[name]]["size"]
        x = component["at"][0] + width * design["dbu"] / 2
        y = component["at"][1] + height * design["dbu"] / 2
        for region, boxes in areas.items():
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
                shares.setdefault(unit, Counter())[region] += 1
                break
    return shares


def draw(design, masters, units, kit, path, scale):
    """Paint each unit's cells in its own colour, with a legend."""
    left, bottom, right, top = design["die"]
    dbu = design["dbu"]
    width = int((right - left) / dbu * scale) + 1
    height = int((top - bottom) / dbu * scale) + 1
    colours = {prefix: colour or OTHER_COLOUR for prefix, _, colour in UNITS + SHARED}
    colours[OTHER] = OTHER_COLOUR

    # Sum cell area by unit in bins of 2 x 2 pixels
    step = 2
    bins = {}
    macros = []
    for name, component in design["components"].items():
        master = kit[masters[name]]
        if component["at"] is None:
            continue
        if master["block"]:
            macros.append(floorplan.box_of(design, kit, name))
            continue
        if masters[name].startswith(PHYSICAL):
            continue
        x = (component["at"][0] - left) / dbu + master["size"][0] / 2
        y = (component["at"][1] - bottom) / dbu + master["size"][1] / 2
        key = (int(x * scale) // step, int((top - bottom) / dbu * scale - y * scale) // step)
        bins.setdefault(key, Counter())[units[name]] += master["size"][0] * master["size"][1]
    pixels = bytearray(b"\xff" * (width * height * 3))
    for (column, row), counter in bins.items():
        unit = max(counter, key=lambda name: (counter[name], name))
        colour = bytes.fromhex(colours[unit])
        for y in range(row * step, min(row * step + step, height)):
            for x in range(column * step, min(column * step + step, width)):
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = colour

    # Hand the raster to ImageMagick for the macros, legend and PNG
    with tempfile.TemporaryDirectory() as folder:
        raster = os.path.join(folder, "cells.ppm")
        with open(raster, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (width, height) + bytes(pixels))
        margin = 8
        legend = 120
        command = ["convert", "-size", f"{width + 2 * margin + legend}x{height + 2 * margin}", "xc:white",
                   raster, "-geometry", f"+{margin}+{margin}", "-composite",
                   "-fill", "none", "-stroke", "black", "-strokewidth", "1",
                   "-draw", f"rectangle {margin},{margin} {margin + width - 1},{margin + height - 1}",
                   "-fill", f"#{MACRO_COLOUR}", "-stroke", "none"]
        for box in macros:
            x1 = margin + (box[0] - left) / dbu * scale
            x2 = margin + (box[2] - left) / dbu * scale
            y1 = margin + height - (box[3] - bottom) / dbu * scale
            y2 = margin + height - (box[1] - bottom) / dbu * scale
            command += ["-draw", f"rectangle {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}"]
        command += ["-font", "DejaVu-Sans", "-pointsize", "11"]
        entries = [(name, colour) for _, name, colour in UNITS] + [("other cells", OTHER_COLOUR),
                                                                    ("macros", MACRO_COLOUR)]
        x = width + 2 * margin
        for index, (name, colour) in enumerate(entries):
            y = margin + 4 + 18 * index
            command += ["-fill", f"#{colour}", "-draw", f"rectangle {x},{y} {x + 11},{y + 11}",
                        "-fill", "black", "-annotate", f"+{x + 17}+{y + 10}", name]
        command += ["+dither", "-colors", "64", "-strip", f"png8:{path}"]
        subprocess.run(command, check=True)
    print(f"wrote {path}, {os.path.getsize(path) // 1024} kB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--def", dest="def_paths", action="append", default=[],
                        help="placed or routed DEF, may be given more than once")
    parser.add_argument("--png", help="picture of the first DEF's placement by unit")
    parser.add_argument("--scale", type=float, default=2.5, help="pixels a micron in the picture")
    parser.add_argument("--lef-dir", default=None, help="folder of the kit's LEF files")
    args = parser.parse_args()
    if not args.netlist and not args.def_paths:
        parser.error("give a netlist, a DEF or both")

    # Read the kit
    lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    outputs = read_outputs(lef_dir)
    kit, sites = floorplan.read_lef([os.path.join(lef_dir, name) for name in floorplan.KIT_LEFS])
    floorplan.SITES.update(sites)
    blocks = {name for name, master in kit.items() if master["block"]}

    # Count each input
    columns = []
    if args.netlist:
        print(f"reading {args.netlist}")
        masters, connections = read_netlist(args.netlist)
        named = {name: prefix_of(name) if prefix_of(name) in NAMES else OTHER for name in masters}
        columns.append(("named", count(masters, named, blocks)))
        units = label(masters, connections, outputs)
        columns.append(("synthesized", count(masters, units, blocks)))
    layouts = []
    for path in args.def_paths:
        print(f"reading {path}")
        design, masters, connections = read_layout(path)
        unknown = sorted(set(masters.values()) - set(kit))
        if unknown:
            print(f"FAIL read: masters without a LEF view: {' '.join(unknown[:5])}")
            return 1
        units = label(masters, connections, outputs)
        stage = os.path.basename(os.path.dirname(os.path.abspath(path)))
        columns.append((STAGES.get(stage, stage), count(masters, units, blocks)))
        layouts.append((design, masters, units))

    # Print cells by unit against the plan
    heads = "".join(f" {name:>12}" for name, _ in columns)
    print(f"{'unit':<12} {'plan':>8}{heads}")
    for prefix, name, _ in UNITS + SHARED + [(OTHER, OTHER, None)]:
        figures = "".join(f" {counts[prefix]:>12,}" for _, counts in columns)
        planned = f"{PLANNED[prefix]:,}" if prefix in PLANNED else "-"
        print(f"{name:<12} {planned:>8}{figures}")
    totals = "".join(f" {sum(counts.values()):>12,}" for _, counts in columns)
    print(f"{'total':<12} {sum(PLANNED.values()):>8,}{totals}")

    # Print where each unit stands
    if layouts:
        design, masters, units = layouts[0]
        shares = spread(design, masters, units, kit)
        print(f"regions of each unit in {args.def_paths[0]}")
        for prefix, name, _ in UNITS:
            counter = shares.get(prefix, Counter())
            total = sum(counter.values()) or 1
            ranked = ", ".join(f"{region} {100 * cells / total:.0f}%" for region, cells in counter.most_common(4))
            print(f"  {name:<12} {ranked}")
        if args.png:
            draw(design, masters, units, kit, args.png, args.scale)
    return 0


if __name__ == "__main__":
    sys.exit(main())
