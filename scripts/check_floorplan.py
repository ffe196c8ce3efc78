#!/usr/bin/env python3
"""Floorplan and scan check for nephrite_pe."""

import argparse
import math
import os
import re
import sys

KIT_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x128.lef",
]
REGFILE = "fakeregfile_128x64"
UCODE = "fakeram_256x128"
PIN_SIDES = [
    ("op_", "west"),
    ("res_", "east"),
    ("s_axi_", "north"),
    ("irq", "north"),
    ("clk", "north"),
    ("cfg_clk", "north"),
    ("rst_n", "north"),
    ("cfg_rst_n", "north"),
    ("scan_", "south"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SITES = {}
JUDGED = {}
CHECKS = ["utilization", "macros", "halos", "pins", "layers", "supplies", "scan", "densities", "congestion",
          "regions"]
DEFAULT_CHECKS = CHECKS[:7]


class Failures:
    def __init__(self, quiet=False):
        self.items = []
        self.quiet = quiet

    def add(self, check, text):
        self.items.append((check, text))
        if not self.quiet:
            print(f"FAIL {check}: {text}")


def read_pending(path):
    """Open items of this check: rows of the pending list keyed floorplan-CHECK."""
    pending = {}
    if not os.path.exists(path):
        return pending
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan-") and ":" not in words[0]:
                pending[words[0][len("floorplan-"):]] = words[1].strip() if len(words) > 1 else ""
    return pending


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+([^\s\[{]+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Return master sizes and, for blocks, the edge that holds the signal pins."""
    masters = {}
    for path in paths:
        name = None
        site = None
        pin = None
        pin_use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif words[0] == "SIZE" and name is None and site:
                    masters.setdefault("_sites", {})[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "pin_x": []}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                    pin_use = "SIGNAL"
                elif pin and words[0] == "USE":
                    pin_use = words[1]
                elif pin and words[0] == "RECT" and pin_use == "SIGNAL":
                    masters[name]["pin_x"].append((float(words[1]), float(words[3])))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    sites = masters.pop("_sites", {})
    for master in masters.values():
        if master["block"] and master["pin_x"]:
            width = master["size"][0]
            low = min(x for x, _ in master["pin_x"])
            high = max(x for _, x in master["pin_x"])
            master["pin_edge"] = "left" if high < width / 2 else "right" if low > width / 2 else "both"
    return masters, sites


def statements(text):
    for part in text.split(";"):
        part = part.strip()
        if part:
            yield part


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = "".join(line for line in handle if not line.lstrip().startswith("#"))
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{path} has no UNITS or DIEAREA statement")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((x, y, count_x, count_y, step_x, step_y))
        design["site"] = match.group(1)
    if not rows:
        raise ValueError(f"{path} has no rows")
    design["rows"] = rows

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        if words[0] != "-":
            continue
        status = None
        location = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        components[words[1]] = {"master": words[2], "status": status, "at": location, "orient": orientation}
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        words = statement.split()
        if words[0] != "-":
            continue
        pin = {"name": words[1], "use": "SIGNAL", "layer": None, "rect": None, "at": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                pin["rect"] = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["at"] = (int(words[index + 2]), int(words[index + 3]))
        pins[pin["name"]] = pin
    design["pins"] = pins

    nets = {}
    routed_layers = {}
    for statement in statements(section(text, "NETS")):
        words = statement.split()
        if words[0] != "-":
            continue
        name = words[1]
        # Take pins from the head only, because routing points such as ( * 1431 ) look alike
        connections = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement, maxsplit=1)[0])
        nets[name] = [(inst, pin) for inst, pin in connections if not inst.lstrip("-").isdigit()]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        if layers:
            routed_layers[name] = layers
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    supplies = {}
    for statement in statements(section(text, "SPECIALNETS")):
        words = statement.split()
        if words[0] != "-":
            continue
        head = statement.split("+", 1)[0]
        supplies[words[1]] = {inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"}
    design["supplies"] = supplies

    regions = {}
    for statement in statements(section(text, "REGIONS")):
        words = statement.split()
        if words[0] != "-":
            continue
        head, _, tail = statement.partition("+")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)]
        if not points or len(points) % 2:
            raise ValueError(f"{path}: region {words[1]} has no whole rectangles")
        rects = []
        for (x1, y1), (x2, y2) in zip(points[0::2], points[1::2]):
            rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        kind = re.search(r"\bTYPE\s+(\w+)", tail)
        regions[words[1]] = {"rects": rects, "type": kind.group(1) if kind else "-"}
    design["regions"] = regions

    groups = {}
    for statement in statements(section(text, "GROUPS")):
        words = statement.split()
        if words[0] != "-":
            continue
        head, _, tail = statement.partition("+")
        region = None
        attributes = tail.split("+") if tail else []
        for attribute in attributes:
            parts = attribute.split()
            if parts and parts[0] == "REGION":
                if len(parts) != 2:
                    raise ValueError(f"{path}: group {words[1]} gives its region as a rectangle, which is not read")
                region = parts[1]
        groups[words[1]] = {"members": head.split()[2:], "region": region}
    design["groups"] = groups
    return design


def microns(design, value):
    return value / design["dbu"]


def box_of(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * design["dbu"]), y + round(height * design["dbu"]))


def pin_side(design, masters, name):
    """Die edge that a block's signal pins face, after its orientation."""
    component = design["components"][name]
    edge = masters[component["master"]].get("pin_edge")
    flipped = component["orient"] in ("FN", "S")
    if edge == "left":
        return "east" if flipped else "west"
    if edge == "right":
        return "west" if flipped else "east"
    return edge


def bank_of(name):
    match = re.search(r"g_bank\\?\[(\d+)", name)
    return int(match.group(1)) if match else None


def core_box(design):
    xs = [row[0] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    right = max(row[0] + row[2] * row[4] for row in design["rows"])
    top = max(row[1] for row in design["rows"])
    return (min(xs), min(ys), right, top)


def row_height(design, masters):
    return round(SITES[design["site"]][1] * design["dbu"])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


def check_utilization(design, masters, settings, failures):
    print("check utilization")
    placed = any(c["status"] == "PLACED" for c in design["components"].values() if not masters[c["master"]]["block"])
    if placed:
        print("  placed layout: utilization is judged on the floorplan, before scan and repair")
        JUDGED["utilization"] = False
        return
    cells = 0.0
    blocks = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["block"]:
            blocks += area
        elif not component["master"].startswith("TAPCELL"):
            cells += area
    left, bottom, right, top = core_box(design)
    height = row_height(design, masters)
    core_width = microns(design, right - left)
    core_height = microns(design, top + height - bottom)
    utilization = (cells + blocks) / (core_width * core_height)
    ratio = core_height / core_width
    target = float(settings["utilization"])
    target_ratio = float(settings["height_to_width"])
    print(f"  cells {cells:.1f} um2, macros {blocks:.1f} um2, core {core_width:.3f} x {core_height:.3f} um")
    print(f"  utilization {utilization:.4f} (target {target}), height:width {ratio:.4f} (target {target_ratio})")
    if abs(utilization - target) > 0.005:
        failures.add("utilization", f"{utilization:.4f} is not within 0.005 of {target}")
    if abs(ratio - target_ratio) > 0.01:
        failures.add("utilization", f"height:width {ratio:.4f} is not within 0.01 of {target_ratio}")


def facing_pair(design, masters, left, right, channel, failures, label):
    left_box = box_of(design, masters, left)
    right_box = box_of(design, masters, right)
    if pin_side(design, masters, left) != "east" or pin_side(design, masters, right) != "west":
        failures.add("macros", f"{label}: pins of {left} and {right} do not face each other")
    width = microns(design, right_box[0] - left_box[2])
    if width < channel - 1e-6:
        failures.add("macros", f"{label}: pin channel {width:.3f} um is under {channel} um")
    return width


def check_macros(design, masters, settings, failures):
    print("check macros")
    left, bottom, right, top = core_box(design)
    height = row_height(design, masters)
    core_top = top + height
    channel = float(settings["pin_channel"])
    blocks = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    regfile = [name for name, c in blocks.items() if c["master"] == REGFILE]
    ucode = [name for name, c in blocks.items() if c["master"] == UCODE]
    if len(regfile) != 12 or len(ucode) != 4:
        failures.add("macros", f"found {len(regfile)} register-file and {len(ucode)} microcode macros, expected 12 and 4")
        return
    site_step = design["rows"][0][4]
    for name, component in blocks.items():
        if component["status"] not in ("FIXED", "PLACED"):
            failures.add("macros", f"{name} is not placed")
            continue
        x, y = component["at"]
        if (x - left) % site_step or (y - bottom) % height:
            failures.add("macros", f"{name} at ({microns(design, x)}, {microns(design, y)}) is off the site grid")

    # Register file rows
    copy_a = sorted((n for n in regfile if "u_copy_a" in n), key=bank_of)
    copy_b = sorted((n for n in regfile if "u_copy_b" in n), key=bank_of)
    if [bank_of(n) for n in copy_a] != list(range(6)) or [bank_of(n) for n in copy_b] != list(range(6)):
        failures.add("macros", "register file banks are not copies A and B of banks 0 to 5")
        return
    a_boxes = [box_of(design, masters, n) for n in copy_a]
    b_boxes = [box_of(design, masters, n) for n in copy_b]
    if len({box[1] for box in a_boxes}) != 1 or len({box[1] for box in b_boxes}) != 1:
        failures.add("macros", "a register file copy does not stand in one row")
    if min(box[1] for box in a_boxes) < max(box[3] for box in b_boxes):
        failures.add("macros", "copy A does not stand above copy B")
    for bank, (a_box, b_box) in enumerate(zip(a_boxes, b_boxes)):
        if a_box[0] != b_box[0]:
            failures.add("macros", f"bank {bank} of copy A is not above bank {bank} of copy B")
        if bank and a_box[0] <= a_boxes[bank - 1][0]:
            failures.add("macros", f"bank {bank} does not follow bank {bank - 1} from west to east")
    for copy in (copy_a, copy_b):
        for pair in range(3):
            facing_pair(design, masters, copy[2 * pair], copy[2 * pair + 1], channel, failures, f"register file pair {pair}")
    block = (min(b[0] for b in a_boxes + b_boxes), min(b[1] for b in a_boxes + b_boxes),
             max(b[2] for b in a_boxes + b_boxes), max(b[3] for b in a_boxes + b_boxes))
    centre_offset = microns(design, (block[0] + block[2]) / 2 - (left + right) / 2)
    print(f"  register file {microns(design, block[2] - block[0]):.2f} x {microns(design, block[3] - block[1]):.2f} um, "
          f"{centre_offset:+.2f} um from the core's centre line")
    if abs(centre_offset) > 1.0:
        failures.add("macros", f"register file is {centre_offset:+.2f} um off the core's centre line")

    # Microcode corners
    ucode = sorted(ucode, key=bank_of)
    boxes = [box_of(design, masters, n) for n in ucode]
    if boxes[0][0] != left or boxes[3][2] > right or right - boxes[3][2] >= site_step:
        failures.add("macros", "microcode pairs are not flush with the west and east core edges")
    for box in boxes:
        if core_top - box[3] >= height:
            failures.add("macros", "a microcode macro is not flush with the north core edge")
            break
    facing_pair(design, masters, ucode[0], ucode[1], channel, failures, "north-west microcode pair")
    facing_pair(design, masters, ucode[2], ucode[3], channel, failures, "north-east microcode pair")
    if min(box[1] for box in boxes) < block[3]:
        failures.add("macros", "the register file reaches into the microcode corners")


def check_halos(design, masters, settings, failures):
    print("check halos")
    halo = round(float(settings["macro_halo"]) * design["dbu"])
    blocks = [name for name, c in design["components"].items() if masters[c["master"]]["block"]]
    boxes = {name: box_of(design, masters, name) for name in blocks}
    kept_out = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            distance = gap(boxes[names[first]], boxes[names[second]])
            if distance < 2 * halo:
                failures.add("halos", f"{names[first]} and {names[second]} are {microns(design, distance):.3f} um apart")
    height = row_height(design, masters)
    bad_rows = 0
    for x, y, count_x, count_y, step_x, _ in design["rows"]:
        row = (x, y, x + count_x * step_x, y + height)
        if any(overlap(row, box) for box in kept_out):
            bad_rows += 1
    if bad_rows:
        failures.add("halos", f"{bad_rows} rows reach into a macro halo")
    intruders = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["block"] or component["at"] is None:
            continue
        x, y = component["at"]
        cell = (x, y, x + round(master["size"][0] * design["dbu"]), y + round(master["size"][1] * design["dbu"]))
        if any(overlap(cell, box) for box in kept_out):
            intruders += 1
    if intruders:
        failures.add("halos", f"{intruders} standard cells lie inside a macro halo")
    print(f"  {len(blocks)} macros, halo {settings['macro_halo']} um, {bad_rows} rows and {intruders} cells inside halos")


def expected_side(name):
    best = None
    for prefix, side in PIN_SIDES:
        if name == prefix or name.startswith(prefix) and (prefix.endswith("_") or name[len(prefix)] == "["):
            if best is None or len(prefix) > len(best[0]):
                best = (prefix, side)
    return best[1] if best else None


def check_pins(design, masters, settings, failures):
    print("check pins")
    left, bottom, right, top = design["die"]
    counts = {}
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            failures.add("pins", f"{pin['name']} is not placed")
            continue
        x, y = pin["at"]
        rect = pin["rect"]
        box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
        sides = [side for side, touch in (("west", box[0] <= left), ("east", box[2] >= right),
                                          ("south", box[1] <= bottom), ("north", box[3] >= top)) if touch]
        want = expected_side(pin["name"])
        if want is None:
            failures.add("pins", f"{pin['name']} has no assigned edge")
        elif sides != [want]:
            failures.add("pins", f"{pin['name']} is on the {'/'.join(sides) or 'inside'} edge, not {want}")
        counts[want] = counts.get(want, 0) + 1
    print("  " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_layers(design, masters, settings, failures):
    print("check layers")
    limit = LAYER_ORDER.index(settings["signal_top"])
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        if LAYER_ORDER.index(pin["layer"]) > limit:
            failures.add("layers", f"pin {pin['name']} is on {pin['layer']}, above {settings['signal_top']}")
    high = [name for name, layers in design["routed_layers"].items()
            if any(LAYER_ORDER.index(layer) > limit for layer in layers if layer in LAYER_ORDER)]
    for name in high[:10]:
        failures.add("layers", f"signal net {name} is routed above {settings['signal_top']}")
    print(f"  signal top layer {settings['signal_top']}, {len(design['routed_layers'])} nets routed, {len(high)} above it")


def check_supplies(design, masters, settings, failures):
    print("check supplies")
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] != settings["supply_pin_layer"]:
            failures.add("supplies", f"supply pin {pin['name']} is on {pin['layer']}, not {settings['supply_pin_layer']}")
    for net in ("VDD", "VSS"):
        joined = design["supplies"].get(net, set())
        if "*" in joined:
            print(f"  {net} joins every component")
            continue
        missing = [name for name in design["components"] if name not in joined]
        if missing:
            failures.add("supplies", f"{len(missing)} components are not on {net}, such as {missing[0]}")
        print(f"  {net}: {len(joined)} of {len(design['components'])} components")


def check_scan(design, masters, settings, failures):
    print("check scan")
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    if not flops:
        print("  no scan flops yet")
        JUDGED["scan"] = False
        return
    chain_count = int(settings["scan_chain_count"])
    fanout = int(settings["scan_enable_fanout"])
    next_net = {}
    drives = {}
    repeaters = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"] if inst in design["components"] else ""
            if (master.startswith("SDF") and pin == "SI") or (inst.startswith("scan_lockup_") and pin == "D") \
                    or (inst.startswith("scan_out_buffer_") and pin == "A"):
                next_net.setdefault(net, []).append(inst)
            if (master.startswith("SDF") and pin == "QN") or (inst.startswith("scan_") and pin in ("Q", "Y")):
                drives[inst] = net
            if master.startswith(("BUF", "HB", "INV")) and not inst.startswith("scan_"):
                if pin == "A":
                    repeaters.setdefault(net, []).append(inst)
                elif pin == "Y":
                    drives[inst] = net

    # Follow repair buffers between chain elements
    def followers(net):
        found = list(next_net.get(net, []))
        pending = list(repeaters.get(net, []))
        while pending:
            inst = pending.pop()
            out = drives.get(inst)
            found += next_net.get(out, [])
            pending += repeaters.get(out, [])
        return found

    def reaches_scan_output(net, port, depth=4):
        """The net, or a chain of repeaters from it, drives the port."""
        if any(inst == "PIN" and pin == port for inst, pin in design["nets"].get(net, [])):
            return True
        return depth > 0 and any(reaches_scan_output(drives.get(inst), port, depth - 1)
                                 for inst in repeaters.get(net, []))

    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
    lengths = []
    latches = 0
    seen = set()
    for index in range(chain_count):
        net = port_net.get(f"scan_in[{index}]")
        length = 0
        ended = False
        while net is not None:
            found = followers(net)
            if not found and length and reaches_scan_output(net, f"scan_out[{index}]"):
                # Repair took out the scan output buffer, and the port's own
                # buffer ends the chain
                ended = True
                break
            if len(found) != 1:
                failures.add("scan", f"chain {index} forks or stops at net {net}")
                break
            inst = found[0]
            if inst in seen:
                failures.add("scan", f"chain {index} loops at {inst}")
                break
            seen.add(inst)
            if inst.startswith("scan_out_buffer_"):
                # Step through the port buffer, if the flow added one, to the scan output
                out_net = drives.get(inst)
                out = [pin for i, pin in design["nets"].get(out_net, []) if i == "PIN"]
                while not out and len(repeaters.get(out_net, [])) == 1:
                    out_net = drives.get(repeaters[out_net][0])
                    out = [pin for i, pin in design["nets"].get(out_net, []) if i == "PIN"]
                ended = bool(out) and out[0] == f"scan_out[{index}]"
                break
            if inst.startswith("scan_lockup_"):
                latches += 1
            else:
                length += 1
            net = drives.get(inst)
        if not ended:
            failures.add("scan", f"chain {index} does not reach a scan output")
        lengths.append(length)
    print(f"  {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {latches} lockup latches, {len(flops)} scan flops")
    if max(lengths) - min(lengths) > 1:
        failures.add("scan", f"chains differ by {max(lengths) - min(lengths)} flops")
    if sum(lengths) != len(flops):
        failures.add("scan", f"chains hold {sum(lengths)} of {len(flops)} scan flops")
    enable_loads = 0
    for net, connections in design["nets"].items():
        loads = sum(1 for inst, pin in connections if pin == "SE" and design["components"].get(inst, {}).get("master", "").startswith("SDF"))
        if loads > fanout:
            failures.add("scan", f"net {net} drives {loads} scan enables, over {fanout}")
        if net == "scan_en":
            enable_loads = loads
    print(f"  {enable_loads} scan enables straight on scan_en, at most {fanout} a buffer")


def regions(design, masters):
    """Regions of the floorplan as lists of rectangles."""
    left, bottom, right, top = core_box(design)
    top += row_height(design, masters)
    blocks = {name: box_of(design, masters, name) for name, c in design["components"].items() if masters[c["master"]]["block"]}
    regfile = [box for name, box in blocks.items() if design["components"][name]["master"] == REGFILE]
    ucode = sorted((box for name, box in blocks.items() if design["components"][name]["master"] == UCODE), key=lambda box: box[0])
    rf_left = min(b[0] for b in regfile)
    rf_right = max(b[2] for b in regfile)
    rf_bottom = min(b[1] for b in regfile)
    rf_top = max(b[3] for b in regfile)
    uc_bottom = min(b[1] for b in ucode)
    west_edge = max(b[2] for b in ucode[:2])
    east_edge = min(b[0] for b in ucode[2:])
    return {
        "microcode north-west": [(left, uc_bottom, west_edge, top)],
        "microcode north-east": [(east_edge, uc_bottom, right, top)],
        "control, north centre": [(west_edge, rf_top, east_edge, top), (left, rf_top, west_edge, uc_bottom),
                                  (east_edge, rf_top, right, uc_bottom)],
        "operand side, west": [(left, rf_bottom, rf_left, rf_top)],
        "register file": [(rf_left, rf_bottom, rf_right, rf_top)],
        "result side, east": [(rf_right, rf_bottom, right, rf_top)],
        "south": [(left, bottom, right, rf_bottom)],
    }


def check_densities(design, masters, settings, failures):
    print("check densities")
    margin = float(settings["region_density_margin"])
    placed = [c for c in design["components"].values() if c["status"] == "PLACED" and not masters[c["master"]]["block"]]
    if not placed:
        failures.add("densities", f"{design['path']} has no placed cells")
        return
    height = row_height(design, masters)
    areas = regions(design, masters)
    row_boxes = [(x, y, x + count_x * step_x, y + height) for x, y, count_x, count_y, step_x, _ in design["rows"]]
    totals = {name: [0.0, 0.0] for name in areas}
    units = {name: {} for name in areas}
    for name, boxes in areas.items():
        for box in boxes:
            totals[name][1] += sum(overlap(row, box) for row in row_boxes)
    outside = 0
    for instance, component in design["components"].items():
        master = masters[component["master"]]
        if master["block"] or component["at"] is None:
            continue
        width, cell_height = master["size"]
        x = component["at"][0] + width * design["dbu"] / 2
        y = component["at"][1] + cell_height * design["dbu"] / 2
        for name, boxes in areas.items():
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
                area = width * cell_height * design["dbu"] ** 2
                totals[name][0] += area
                unit = unit_of(instance)
                if unit:
                    units[name][unit] = units[name].get(unit, 0.0) + area
                break
        else:
            outside += 1
    if outside:
        failures.add("densities", f"{outside} placed cells lie outside every region")

    # Hold each region to the core's average
    cell_total = sum(cells for cells, _ in totals.values())
    row_total = sum(rows for _, rows in totals.values())
    average = cell_total / row_total
    limit = average + margin
    print(f"  core average {average:.3f} ({cell_total / design['dbu'] ** 2:.1f} um2 of cells in "
          f"{row_total / design['dbu'] ** 2:.1f} um2 of rows), limit {limit:.3f} (average + {margin})")
    print(f"  {'region':<24} {'cells um2':>10} {'rows um2':>10} {'density':>8} {'excess':>7}  named cells by unit")
    densities = {}
    for name, (cells, rows) in totals.items():
        density = cells / rows if rows else 0.0
        densities[name] = density
        mark = "over" if density > limit else ""
        ranked = sorted(units[name].items(), key=lambda item: -item[1])[:3]
        named = sum(units[name].values())
        largest = ", ".join(f"{unit} {100 * area / named:.0f}%" for unit, area in ranked) if named else ""
        print(f"  {name:<24} {cells / design['dbu'] ** 2:>10.1f} {rows / design['dbu'] ** 2:>10.1f} {density:>8.3f} "
              f"{round(density - average, 3) + 0.0:>+7.3f}  {mark:<4} {largest}")
        if density > limit:
            failures.add("densities", f"{name} is at {density:.3f}, more than {margin} above the core's average of {average:.3f}")
    worst = max(densities, key=densities.get)
    print(f"  worst region {worst} at {densities[worst]:.3f}, {densities[worst] - average:+.3f} from the average")


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def group_members(design, group):
    """Components of a group, and the members that name none; a member may use the * wildcard."""
    found = []
    missing = []
    for member in group["members"]:
        if "*" in member:
            pattern = re.compile(".*".join(re.escape(part) for part in member.split("*")))
            matched = [name for name in design["components"] if pattern.fullmatch(name)]
        else:
            matched = [member] if member in design["components"] else []
        found += matched
        if not matched:
            missing.append(member)
    return found, missing


# Lane arrangements that give the lanes no region
UNFENCED = ("flat", "weighted")


def check_regions(design, masters, settings, failures):
    print("check regions")
    regions = design["regions"]
    groups = design["groups"]
    arrangement = settings.get("lane_arrangement")
    if not regions:
        if groups:
            failures.add("regions", f"{design['path']} has GROUPS but no REGIONS")
        elif arrangement in UNFENCED:
            print(f"  lane_arrangement is {arrangement}: no lane regions are set")
            JUDGED["regions"] = False
        else:
            failures.add("regions", f"{design['path']} has no REGIONS, and lane_arrangement is "
                                    f"{arrangement or 'not set'}, which sets regions")
        return
    if arrangement in UNFENCED:
        print(f"  note that lane_arrangement is {arrangement}, but the DEF has {len(regions)} regions")

    # Refuse overlapping rectangles, which the area sums would count twice
    rects = [(name, rect) for name, region in regions.items() for rect in region["rects"]]
    for first in range(len(rects)):
        for second in range(first + 1, len(rects)):
            if overlap(rects[first][1], rects[second][1]):
                failures.add("regions", f"rectangles of {rects[first][0]} and {rects[second][0]} overlap")
                return
    placed = [name for name, c in design["components"].items()
              if c["status"] == "PLACED" and not masters[c["master"]]["block"]]
    if not placed:
        failures.add("regions", f"{design['path']} has no placed cells")
        return

    # Count free sites, the rows less macros with their halos and less fixed cells
    height = row_height(design, masters)
    halo = round(float(settings["macro_halo"]) * design["dbu"])
    row_boxes = [(x, y, x + count_x * step_x, y + height) for x, y, count_x, count_y, step_x, _ in design["rows"]]
    kept_out = []
    fixed = []
    for name, component in design["components"].items():
        if component["at"] is None:
            continue
        box = box_of(design, masters, name)
        if masters[component["master"]]["block"]:
            kept_out.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        elif component["status"] != "PLACED":
            fixed.append(box)

    def free_area(area):
        sites = sum(overlap(row, area) for row in row_boxes)
        for box in kept_out:
            inside = clip(box, area)
            if inside:
                sites -= sum(overlap(row, inside) for row in row_boxes)
        return sites - sum(overlap(box, area) for box in fixed)

    core = core_box(design)
    core_free = free_area((core[0], core[1], core[2], core[3] + height))
    free = {name: sum(free_area(rect) for rect in region["rects"]) for name, region in regions.items()}

    # Sum movable cell area by the region that holds each centre
    grouped = {}
    for group_name, group in groups.items():
        members, missing = group_members(design, group)
        if missing:
            failures.add("regions", f"group {group_name} names {len(missing)} cells that the DEF lacks, "
                                    f"such as {missing[0]}")
        for member in members:
            grouped[member] = group_name
    used = {name: 0.0 for name in regions}
    others = {name: 0 for name in regions}
    outside_area = 0.0
    for name in placed:
        box = box_of(design, masters, name)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        area = (box[2] - box[0]) * (box[3] - box[1])
        for region, rect in rects:
            if rect[0] <= x < rect[2] and rect[1] <= y < rect[3]:
                used[region] += area
                others[region] += name not in grouped
                break
        else:
            outside_area += area

    # Find group cells that stand out of their region
    stray = {}
    for group_name, group in groups.items():
        region = group["region"]
        if region is None:
            failures.add("regions", f"group {group_name} names no region")
            continue
        if region not in regions:
            failures.add("regions", f"group {group_name} names region {region}, which the DEF does not define")
            continue
        members, _ = group_members(design, group)
        out = []
        for member in members:
            if design["components"][member]["at"] is None:
                out.append(member)
                continue
            box = box_of(design, masters, member)
            inside = sum(overlap(box, rect) for rect in regions[region]["rects"])
            if inside < (box[2] - box[0]) * (box[3] - box[1]):
                out.append(member)
        stray[region] = stray.get(region, []) + out
        if out:
            failures.add("regions", f"{len(out)} of {len(members)} cells of group {group_name} are not wholly "
                                    f"inside region {region}, such as {out[0]}")

    # Hold each region to the core's average
    margin = float(settings["region_density_margin"])
    average = sum(used.values(), outside_area) / core_free
    limit = average + margin
    square = design["dbu"] ** 2
    print(f"  core average {average:.3f} ({(sum(used.values()) + outside_area) / square:.1f} um2 of movable cells in "
          f"{core_free / square:.1f} um2 of free sites), limit {limit:.3f} (average + {margin})")
    members_of = {}
    for member, group_name in grouped.items():
        region = groups[group_name]["region"]
        members_of[region] = members_of.get(region, 0) + 1
    print(f"  {'region':<16} {'type':<6} {'cells um2':>10} {'free um2':>10} {'density':>8} {'excess':>7} "
          f"{'grouped':>8} {'outside':>7} {'others':>7}")
    crowded = []
    for name, region in regions.items():
        density = used[name] / free[name] if free[name] > 0 else math.inf if used[name] else 0.0
        print(f"  {name:<16} {region['type']:<6} {used[name] / square:>10.1f} {free[name] / square:>10.1f} "
              f"{density:>8.3f} {round(density - average, 3) + 0.0:>+7.3f} {members_of.get(name, 0):>8} "
              f"{len(stray.get(name, [])):>7} {others[name]:>7}")
        if density > limit:
            crowded.append((name, density))
    rest = core_free - sum(free.values())
    density = outside_area / rest if rest > 0 else 0.0
    print(f"  {'outside regions':<16} {'':<6} {outside_area / square:>10.1f} {rest / square:>10.1f} {density:>8.3f} "
          f"{round(density - average, 3) + 0.0:>+7.3f}")
    for name, density in crowded:
        failures.add("regions", f"region {name} is at {density:.3f}, more than {margin} above the core's "
                                f"average of {average:.3f}")


def register_file_band(design, masters):
    """Rows from the foot of the lower register-file row to the top of the upper one, across the core."""
    boxes = [box_of(design, masters, name) for name, c in design["components"].items() if c["master"] == REGFILE]
    if not boxes:
        return None
    left, _, right, _ = core_box(design)
    return (left, min(box[1] for box in boxes), right, max(box[3] for box in boxes))


def read_congestion(path):
    """Gcell edges over capacity in the router's congestion report."""
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing")
    entries = []
    entry = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("violation type:"):
                entry = {"type": line.split(":", 1)[1].strip()}
                entries.append(entry)
                continue
            if entry is None:
                raise ValueError(f"{path}:{number}: text before the first entry")
            comment = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
            bbox = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", line)
            if comment:
                entry["capacity"], entry["usage"], entry["over"] = (int(value) for value in comment.groups())
            elif bbox:
                entry["box"] = tuple(float(value) for value in bbox.groups()[:4])
            elif not line.startswith("srcs:"):
                raise ValueError(f"{path}:{number}: unread line: {line[:60]}")
    for entry in entries:
        if "over" not in entry or "box" not in entry:
            raise ValueError(f"{path}: an entry of type {entry['type']} has no capacity or no box")
    return entries


def check_congestion(design, masters, settings, failures):
    print("check congestion")
    path = settings.get("congestion_report")
    if not path:
        failures.add("congestion", "no congestion report given (--congestion)")
        return
    band = register_file_band(design, masters)
    if band is None:
        failures.add("congestion", f"{design['path']} has no register-file macros to set the band")
        return
    try:
        entries = read_congestion(path)
    except (OSError, ValueError) as error:
        failures.add("congestion", str(error))
        return

    # Count edges over their tracks that touch the band
    # The report's capacity is after the router's layer adjustment, which keeps
    # a share of every layer's tracks for detailed routing and rounds the rest
    # down, so an edge has at least capacity / (1 - adjustment) tracks. An edge
    # overflows only where its usage passes that count; use of the reserve is
    # printed but not judged.
    try:
        adjustment = float(settings["route_adjustment"])
    except (KeyError, ValueError):
        failures.add("congestion", "the settings give no route_adjustment")
        return
    if not 0 <= adjustment < 1:
        failures.add("congestion", f"route_adjustment {adjustment} is not a share below 1")
        return
    low = microns(design, band[1])
    high = microns(design, band[3])
    inside = [entry for entry in entries if entry["box"][1] < high and entry["box"][3] > low]
    for entry in inside:
        entry["tracks"] = math.ceil(entry["capacity"] / (1 - adjustment) - 1e-9)
        entry["overflow"] = max(0, entry["usage"] - entry["tracks"])
    overflowing = [entry for entry in inside if entry["overflow"]]
    print(f"  {path}: {len(entries)} gcell edges over the adjusted capacity, by {sum(e['over'] for e in entries)} tracks")
    print(f"  register-file band {low:.2f} to {high:.2f} um: {len(inside)} edges in the reserve of "
          f"{adjustment:.0%}, by {sum(e['over'] for e in inside)} tracks; {len(overflowing)} over their tracks")
    if overflowing:
        worst = max(overflowing, key=lambda entry: entry["overflow"])
        x1, y1, x2, y2 = worst["box"]
        failures.add("congestion", f"{len(overflowing)} gcell edges in the register-file band overflow by "
                                   f"{sum(e['overflow'] for e in overflowing)} tracks, the worst by "
                                   f"{worst['overflow']} at ({x1}, {y1}) - ({x2}, {y2}) um")


def unit_of(instance):
    """Top-level unit of a named cell; synthesis names only registers and wrappers."""
    match = re.match(r"(g_lane\[\d+\]|u_[a-z_]+)\.", instance.replace("\\", ""))
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan or placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--checks", default=",".join(DEFAULT_CHECKS),
                        help=f"comma-separated checks to run, of {','.join(CHECKS)}")
    parser.add_argument("--congestion", default=None, help="the router's congestion report, for the congestion check")
    parser.add_argument("--densities-only", action="store_true", help="report region densities and exit 0")
    parser.add_argument("--lef-dir", default=None, help="folder of the kit's LEF files")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    # Read the settings, the kit and the layout
    lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    print(f"reading {args.def_path}")
    try:
        settings = read_settings(args.settings)
        masters, sites = read_lef([os.path.join(lef_dir, name) for name in KIT_LEFS])
        SITES.update(sites)
        design = read_def(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1
    if args.congestion:
        settings["congestion_report"] = args.congestion
    print(f"  {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL read: masters without a LEF view: {' '.join(unknown[:5])}")
        return 1

    failures = Failures()
    if args.densities_only:
        check_densities(design, masters, settings, Failures(quiet=True))
        return 0
    chosen = [check for check in args.checks.split(",") if check]
    for check in chosen:
        if check not in CHECKS:
            print(f"FAIL read: unknown check {check}")
            return 1
        JUDGED[check] = True
        globals()[f"check_{check}"](design, masters, settings, failures)

    # Hold failures against the open items
    pending = read_pending(args.pending)
    failed = {check for check, _ in failures.items}
    stale = [check for check in chosen if check in pending and check not in failed and JUDGED.get(check)]
    for check in sorted(failed & set(pending)):
        print(f"PENDING {check}: {pending[check]}")
    for check in stale:
        print(f"FAIL pending: floorplan-{check} is listed as open, but the check passes; remove the row")
    blocking = (failed - set(pending)) | set(stale)
    print(f"{len(chosen) - len(failed | set(stale))} passed, {len(blocking)} failed")
    return 1 if blocking else 0


if __name__ == "__main__":
    sys.exit(main())
