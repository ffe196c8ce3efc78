#!/usr/bin/env python3
"""Cells and placement by unit"""

import argparse
import bisect
import math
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
LANES = [prefix for prefix, _, _ in UNITS if prefix.startswith("g_lane")]
REGISTER_GROUPS = [
    ("multiplier", re.compile(r"product(_row\d+)?|q_row\d+")),
    ("accumulator", re.compile(r"acc_sum|acc_carry")),
    ("staging", re.compile(r"staging_[ab]")),
    ("working", re.compile(r"working_[ab]")),
    ("result", re.compile(r"result_data")),
    ("clock gate", re.compile(r"u_clock_gate")),
]
OTHER_REGISTERS = "other registers"
SCAN_PINS = {"SI", "SE"}
REPEATERS = ("BUF", "INV", "HB")
CLOCK_PINS = {"CLK"}
CLOCK_PORTS = {"clk", "cfg_clk"}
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


def register_group(instance):
    """Lane and register group of a named lane cell."""
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(\w+)", instance.replace("\\", ""))
    if not match:
        return None, None
    for group, pattern in REGISTER_GROUPS:
        if pattern.fullmatch(match.group(2)):
            return f"g_lane[{match.group(1)}]", group
    return f"g_lane[{match.group(1)}]", OTHER_REGISTERS


def centres(design, masters, kit):
    """Centre in microns of every placed standard cell, without taps, fill and macros."""
    found = {}
    for name, component in design["components"].items():
        master = masters[name]
        if component["at"] is None or kit[master]["block"] or master.startswith(PHYSICAL):
            continue
        box = floorplan.box_of(design, kit, name)
        found[name] = ((box[0] + box[2]) / 2 / design["dbu"], (box[1] + box[3]) / 2 / design["dbu"])
    return found


def register_file_centre(design, kit):
    boxes = [floorplan.box_of(design, kit, name) for name, component in design["components"].items()
             if component["master"] == floorplan.REGFILE and component["at"] is not None]
    if len(boxes) != 12:
        raise ValueError(f"{design['path']} has {len(boxes)} placed register-file macros, not 12")
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / design["dbu"],
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / design["dbu"])


def least_box(points, share=0.9):
    """Smallest box that holds the share of the points, x bounds on whole percentiles."""
    count = len(points)
    need = math.ceil(share * count)
    ordered = sorted(points)
    xs = [x for x, _ in ordered]
    quantiles = [xs[round(step * (count - 1) / 100)] for step in range(101)]
    span = round(share * 100)
    best = None
    for low in range(0, 101 - span):
        for high in range(low + span, 101):
            left, right = quantiles[low], quantiles[high]
            ys = sorted(y for _, y in ordered[bisect.bisect_left(xs, left):bisect.bisect_right(xs, right)])
            if len(ys) < need:
                continue
            bottom = min(range(len(ys) - need + 1), key=lambda index: ys[index + need - 1] - ys[index])
            box = (left, ys[bottom], right, ys[bottom + need - 1])
            area = (box[2] - box[0]) * (box[3] - box[1])
            if best is None or area < best[0]:
                best = (area, box)
    return best[1]


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def report_spread(design, masters, units, kit):
    """Size of each lane's bulk and the places of its register groups."""
    where = centres(design, masters, kit)
    centre = register_file_centre(design, kit)
    print(f"lane spread in {design['path']}, register file centre ({centre[0]:.1f}, {centre[1]:.1f}) um")
    for lane in LANES:
        cells = [name for name in where if units[name] == lane]
        if not cells:
            print(f"  {NAMES[lane]:<7} no placed cells")
            continue
        left, bottom, right, top = least_box([where[name] for name in cells])
        groups = {}
        for name in cells:
            owner, group = register_group(name)
            if owner == lane and group != OTHER_REGISTERS:
                groups.setdefault(group, []).append(where[name])
        places = {group: centroid(points) for group, points in groups.items()}
        if "multiplier" in places and "accumulator" in places:
            apart = f"{math.dist(places['multiplier'], places['accumulator']):.1f} um"
        else:
            apart = "-"
        print(f"  {NAMES[lane]:<7} {len(cells):>7,} cells, 90% box {right - left:.1f} x {top - bottom:.1f} um "
              f"({(right - left) * (top - bottom):,.0f} um2) at ({left:.1f}, {bottom:.1f}), "
              f"multiplier to accumulator {apart}")
        for group, _ in REGISTER_GROUPS:
            if group not in places:
                print(f"    {group:<12} no cells")
                continue
            x, y = places[group]
            print(f"    {group:<12} {len(groups[group]):>5} cells at ({x:6.1f}, {y:6.1f}) um, "
                  f"{math.dist(places[group], centre):5.1f} um from the register file centre")


def fed_groups(masters, connections, outputs):
    """Register group that each unnamed cell feeds, by majority of the nearest lane registers in its fan-out."""
    driver = {}
    for name, pins in connections.items():
        for pin, net in pins:
            if pin in outputs.get(masters[name], ()):
                driver[net] = name
    groups = {}
    for name in masters:
        lane, group = register_group(name)
        if lane:
            groups[name] = group

    # Walk back one level at a time, stopping at named cells of every unit
    frontier = list(groups)
    while frontier:
        votes = {}
        for name in frontier:
            for pin, net in connections[name]:
                if pin in SKIPPED_PINS or pin in outputs.get(masters[name], ()):
                    continue
                source = driver.get(net)
                if source is not None and source not in groups and not prefix_of(source):
                    votes.setdefault(source, Counter())[groups[name]] += 1
        for source, counter in votes.items():
            groups[source] = min(counter, key=lambda group: (-counter[group], group))
        frontier = list(votes)
    return groups


def end_kind(name, lane, units, feeds):
    """What a net's end on a cell is, seen from one lane; unnamed lane cells go by the group they feed."""
    if name == "PIN":
        return "port"
    owner, group = register_group(name)
    unit = units.get(name)
    if unit not in LANES:
        return NAMES.get(unit, OTHER)
    if owner == unit:
        kind = group
    elif name in feeds:
        kind = "other register logic" if feeds[name] == OTHER_REGISTERS else f"{feeds[name]} logic"
    else:
        kind = "lane logic"
    return kind if unit == lane else f"{NAMES[unit]} {kind}"


def net_ends(pins, outputs, masters):
    """Driver and loads of a net's (instance, pin) pairs; a port with no cell driver drives."""
    driver = None
    loads = []
    for instance, pin in pins:
        if instance != "PIN" and pin in outputs.get(masters.get(instance), ()):
            driver = (instance, pin)
        else:
            loads.append((instance, pin))
    if driver is None:
        ports = [end for end in loads if end[0] == "PIN"]
        if ports:
            driver = ports[0]
            loads.remove(driver)
    return driver, loads


def signals(design, masters, connections, outputs):
    """Nets joined through unnamed buffers and inverters, each with its root, terminals and net tree."""
    ends = {net: net_ends(pins, outputs, masters) for net, pins in design["nets"].items()}
    output_net = {}
    for name, pins in connections.items():
        for pin, net in pins:
            if pin in outputs.get(masters[name], ()):
                output_net[name] = net

    def repeater(instance):
        return instance != "PIN" and not prefix_of(instance) and masters[instance].startswith(REPEATERS)

    found = []
    for net, (driver, _) in ends.items():
        if driver is not None and repeater(driver[0]):
            continue
        terminals = []
        parent = {net: None}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in ends[current][1]:
                following = output_net.get(instance) if pin == "A" and repeater(instance) else None
                if following and following not in parent:
                    parent[following] = current
                    pending.append(following)
                else:
                    terminals.append((instance, pin, current))
        found.append({"root": driver, "terminals": terminals, "parent": parent})
    return found


def wire_to(signal, terminals, lengths):
    """Half-perimeter length of the nets from a signal's root to the given terminals."""
    nets = set()
    for _, _, net in terminals:
        while net is not None and net not in nets:
            nets.add(net)
            net = signal["parent"][net]
    return math.fsum(lengths(net) for net in nets)


def net_class(root, crossing, lane, units, feeds):
    """Name a signal by its root and its terminals across the cut.

    A signal counts as scan only when every terminal across the cut is a scan
    pin, because a scan flop's output also feeds the next flop's SI.
    """
    if root and root[1] == "GCLK" or crossing and all(pin in CLOCK_PINS for _, pin, _ in crossing):
        return "lane clock gate net" if root and units.get(root[0]) == lane else "clock"
    if root and root[0] == "PIN" and root[1] in CLOCK_PORTS:
        return "clock"
    if crossing and all(pin in SCAN_PINS for _, pin, _ in crossing):
        return "scan"
    origin = end_kind(root[0], lane, units, feeds) if root else "undriven"
    functional = [end for end in crossing if end[1] not in CLOCK_PINS | SCAN_PINS] or crossing
    kinds = Counter(end_kind(instance, lane, units, feeds) for instance, _, _ in functional)
    target = min(kinds, key=lambda kind: (-kinds[kind], kind)) if kinds else "nothing"
    return f"{origin} to {target}"


def half_perimeter(pins, where, design):
    points = []
    for instance, pin in pins:
        if instance == "PIN":
            port = design["pins"].get(pin)
            if port and port["at"]:
                points.append((port["at"][0] / design["dbu"], port["at"][1] / design["dbu"]))
        elif instance in where:
            points.append(where[instance])
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def find_pieces(points, step=5.0, least=5, smallest=0.02):
    """Indices of the points in each piece of full bins joined through their 8 neighbours, largest first."""
    bins = {}
    for index, (x, y) in enumerate(points):
        bins.setdefault((int(x // step), int(y // step)), []).append(index)
    kept = {key for key, members in bins.items() if len(members) >= least}
    pieces = []
    seen = set()
    for start in kept:
        if start in seen:
            continue
        seen.add(start)
        pending = [start]
        members = []
        while pending:
            column, row = pending.pop()
            members += bins[(column, row)]
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    neighbour = (column + dx, row + dy)
                    if neighbour in kept and neighbour not in seen:
                        seen.add(neighbour)
                        pending.append(neighbour)
        if len(members) >= smallest * len(points):
            pieces.append(members)
    return sorted(pieces, key=len, reverse=True)


def report_pieces(design, masters, connections, units, kit, outputs):
    """Pieces of each lane, the signals between its two largest, and its signals to other units."""
    where = centres(design, masters, kit)
    print(f"lane pieces in {design['path']}: bins of 5 x 5 um with 5 or more of the lane's cells, pieces of 2% "
          f"of its cells or more; signals are nets joined through buffers and inverters, unnamed lane cells go by "
          f"the registers that they feed, lengths are half-perimeters between cell centres")
    feeds = fed_groups(masters, connections, outputs)
    joined = signals(design, masters, connections, outputs)
    cache = {}

    def lengths(net):
        if net not in cache:
            cache[net] = half_perimeter(design["nets"][net], where, design)
        return cache[net]

    for lane in LANES:
        cells = [name for name in where if units[name] == lane]
        pieces = find_pieces([where[name] for name in cells])
        piece_of = {cells[index]: number for number, members in enumerate(pieces[:2]) for index in members}
        print(f"  {NAMES[lane]}: {len(cells):,} cells, {len(pieces)} pieces holding "
              f"{sum(len(members) for members in pieces):,} of them")

        # Describe the pieces by their register groups
        totals = Counter(register_group(name)[1] for name in cells if register_group(name)[0] == lane)
        for number, members in enumerate(pieces[:2]):
            names = [cells[index] for index in members]
            x, y = centroid([where[name] for name in names])
            held = Counter(register_group(name)[1] for name in names if register_group(name)[0] == lane)
            shares = ", ".join(f"{group} {100 * held[group] / totals[group]:.0f}%"
                               for group, _ in REGISTER_GROUPS if totals[group] and held[group])
            print(f"    piece {number + 1}: {len(names):,} cells around ({x:.1f}, {y:.1f}) um; "
                  f"{shares or 'no registers'}")
        if len(pieces) < 2:
            print("    one piece, so no signals between pieces")

        # Sort the signals that touch the lane
        between = {}
        leaving = {}
        for signal in joined:
            root = signal["root"]
            terminals = signal["terminals"]
            ends = ([root[0]] if root else []) + [instance for instance, _, _ in terminals]
            if not any(instance != "PIN" and units.get(instance) == lane for instance in ends):
                continue
            sides = {piece_of[instance] for instance in ends if instance in piece_of}
            if len(sides) == 2:
                home = piece_of.get(root[0]) if root else None
                crossing = [end for end in terminals if end[0] in piece_of and piece_of[end[0]] != home]
                entry = between.setdefault(net_class(root, crossing, lane, units, feeds), [0, 0.0])
                entry[0] += 1
                entry[1] += wire_to(signal, crossing, lengths)
            driven_here = root is not None and root[0] != "PIN" and units.get(root[0]) == lane
            crossing = [end for end in terminals if (end[0] == "PIN" or units.get(end[0]) != lane) == driven_here]
            if crossing:
                entry = leaving.setdefault(net_class(root, crossing, lane, units, feeds), [0, 0.0])
                entry[0] += 1
                entry[1] += wire_to(signal, crossing, lengths)
        for title, table in (("between pieces 1 and 2", between), ("to other units", leaving)):
            if not table:
                continue
            ranked = sorted(table.items(), key=lambda item: -item[1][1])
            print(f"    signals {title}: {sum(count for count, _ in table.values()):,}, "
                  f"{sum(length for _, length in table.values()):,.0f} um")
            for kind, (count, length) in ranked[:10]:
                print(f"      {kind:<40} {count:>6,} {length:>10,.0f} um")
            if ranked[10:]:
                print(f"      {f'{len(ranked) - 10} other classes':<40} {sum(c for _, (c, _) in ranked[10:]):>6,} "
                      f"{sum(length for _, (_, length) in ranked[10:]):>10,.0f} um")


def write_groups(path, netlist, masters, units, blocks):
    """Lane of every lane cell, for the floorplan's placement groups."""
    rows = sorted((LANES.index(unit), name) for name, unit in units.items()
                  if unit in LANES and masters[name] not in blocks)
    with open(path, "w") as handle:
        handle.write(f"# lane of each cell, generated by scripts/units.py --groups from {netlist}\n")
        for lane, name in rows:
            handle.write(f"{name}\t{lane}\n")
    counts = Counter(lane for lane, _ in rows)
    print(f"wrote {path}, " + ", ".join(f"lane {lane} {counts[lane]:,}" for lane in range(len(LANES))))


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
    parser.add_argument("--spread", action="store_true",
                        help="size of each lane and places of its registers, for every DEF")
    parser.add_argument("--pieces", action="store_true",
                        help="pieces of each lane and the signals between them, for every DEF")
    parser.add_argument("--groups", help="write the lane of every lane cell of the netlist to this file")
    args = parser.parse_args()
    if not args.netlist and not args.def_paths:
        parser.error("give a netlist, a DEF or both")
    if args.groups and not args.netlist:
        parser.error("--groups needs --netlist")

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
        if args.groups:
            write_groups(args.groups, args.netlist, masters, units, blocks)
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
        layouts.append((design, masters, connections, units))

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
        design, masters, _, units = layouts[0]
        shares = spread(design, masters, units, kit)
        print(f"regions of each unit in {args.def_paths[0]}")
        for prefix, name, _ in UNITS:
            counter = shares.get(prefix, Counter())
            total = sum(counter.values()) or 1
            ranked = ", ".join(f"{region} {100 * cells / total:.0f}%" for region, cells in counter.most_common(4))
            print(f"  {name:<12} {ranked}")
        if args.png:
            draw(design, masters, units, kit, args.png, args.scale)

    # Print the lanes' spread and pieces
    for design, masters, connections, units in layouts:
        try:
            if args.spread:
                report_spread(design, masters, units, kit)
            if args.pieces:
                report_pieces(design, masters, connections, units, kit, outputs)
        except ValueError as error:
            print(f"FAIL read: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
