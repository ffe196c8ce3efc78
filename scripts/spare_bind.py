#!/usr/bin/env python3
"""Spare binding of a metal-only patch"""

import argparse
import math
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(g\d+_\d+|e\d+)_([a-z]+)\d+$")
OUTPUTS = {"inverter": "Y", "buffer": "Y", "nand": "Y", "nor": "Y", "aoi": "Y", "oai": "Y", "xor": "Y",
           "flop": "QN"}
INPUTS = {"inverter": {"A"}, "buffer": {"A"}, "nand": {"A", "B"}, "nor": {"A", "B"}, "xor": {"A", "B"},
          "aoi": {"A1", "A2", "B1", "B2"}, "oai": {"A1", "A2", "B1", "B2"}, "flop": {"D"}}
NET_PREFIX = "rev2_"


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with their places, the cluster map's clocks, and each net's pins."""
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = {}
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        components[plain(found.group(1))] = (found.group(2), int(found.group(3)) / dbu, int(found.group(4)) / dbu)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    pin_net = {}
    for statement in text[text.index(";", start) + 1:end].split(";"):
        head = statement.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            continue
        net = plain(head[1])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        nets[net] = [(plain(inst), pin) for inst, pin in pins]
        for inst, pin in nets[net]:
            pin_net[(inst, pin)] = net
    return components, nets, pin_net


def read_patch(path):
    base_nets, cells, moves, renames = {}, [], [], {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "net" and len(words) == 3:
            base_nets[words[1]] = words[2]
        elif words[0] == "cell" and len(words) >= 4:
            kind = words[2]
            if kind not in INPUTS:
                raise ValueError(f"{where}: no spare type {kind}")
            clock = words[3] if kind == "flop" else None
            pins = dict(word.split("=", 1) for word in words[4 if clock else 3:])
            near = pins.pop("near", None)
            if not INPUTS[kind] <= set(pins) or not set(pins) <= INPUTS[kind] | {OUTPUTS[kind]}:
                raise ValueError(f"{where}: {kind} takes {sorted(INPUTS[kind])}, given {sorted(pins)}")
            cells.append({"name": words[1], "kind": kind, "clock": clock, "pins": pins, "near": near})
        elif words[0] == "move" and len(words) == 3:
            moves.append((words[1], words[2]))
        elif words[0] == "rename" and len(words) == 3:
            renames[words[1]] = words[2]
        else:
            raise ValueError(f"{where}: unread line: {line}")
    return base_nets, cells, moves, renames


def split_pin(reference):
    inst, _, pin = reference.rpartition("/")
    return inst, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="DEF of the base, the start of the ECO")
    parser.add_argument("--patch", required=True, help="the patch table")
    parser.add_argument("--map", required=True, help="spare cluster map of the placement")
    parser.add_argument("--out", required=True, help="folder for the binding, the edits and the touched nets")
    args = parser.parse_args()

    try:
        base_nets, cells, moves, renames = read_patch(args.patch)
        print(f"spare_bind: reading {args.def_path}")
        components, nets, pin_net = read_def(args.def_path)
        clocks = {}
        for line in Path(args.map).read_text().splitlines()[1:]:
            fields = line.split("\t")
            clocks[fields[0]] = fields[4]
    except (OSError, ValueError) as error:
        print(f"spare_bind: FAIL, {error}")
        return 1

    # Find the base nets by their pins
    net_of = {}
    places = {}
    anchors = {}
    for name, reference in base_nets.items():
        inst, pin = split_pin(reference)
        if inst not in components:
            print(f"spare_bind: FAIL, base net {name}: no instance {inst}")
            return 1
        if (inst, pin) not in pin_net:
            print(f"spare_bind: FAIL, base net {name}: pin {reference} is on no net")
            return 1
        net_of[name] = pin_net[(inst, pin)]
        anchors[name] = components[inst][1:]
        pins = [components[other][1:] for other, _ in nets[net_of[name]] if other in components]
        places[name] = (sum(p[0] for p in pins) / len(pins), sum(p[1] for p in pins) / len(pins))
        print(f"spare_bind: {name:18} is net {net_of[name]} at {reference}")
    for cell in cells:
        if cell["near"] and cell["near"] not in anchors:
            print(f"spare_bind: FAIL, {cell['name']} is to stand near {cell['near']}, which is no base net")
            return 1
    for reference, _ in moves:
        inst, pin = split_pin(reference)
        if (inst, pin) not in pin_net:
            print(f"spare_bind: FAIL, moved pin {reference} is on no net")
            return 1
    for cell in cells:
        net_of[cell["name"]] = NET_PREFIX + cell["name"]
        if cell["kind"] == "flop":
            net_of[cell["pins"].get("QN", cell["name"])] = None

    # Bind each cell to the nearest free spare of its type and clock
    # A cell is aimed at the mean place of the base nets (each at the mean of
    # its pins) and patch cells that it connects. The first round knows only the base, so its cells are bound
    # from the base outwards; each later round aims every cell again at its
    # neighbours' spares of the round before, until the binding repeats.
    free = {}
    for inst, (master, x, y) in components.items():
        found = SPARE.match(inst)
        if found:
            kind = found.group(2)
            clock = clocks.get(found.group(1)) if kind == "flop" else None
            free.setdefault((kind, clock), []).append((inst, x, y))
    targets = {}
    for reference, net in moves:
        targets.setdefault(net, []).append(components[split_pin(reference)[0]][1:])
    aliases = {cell["pins"].get("QN", cell["name"]): cell["name"] for cell in cells if cell["kind"] == "flop"}

    def bind_round(known):
        pools = {key: list(items) for key, items in free.items()}
        placed = dict(places)
        placed.update(known)
        result = {}
        pending = list(cells)

        def spots(cell):
            if cell["near"]:
                return [anchors[cell["near"]]]
            found = [placed[net] for net in cell["pins"].values() if net in placed and net != cell["name"]]
            found += targets.get(cell["name"], [])
            found += [placed[other["name"]] for other in cells if other["name"] in placed
                      and other is not cell and (cell["name"] in other["pins"].values()
                                                 or aliases.get(cell["pins"].get("QN")) == cell["name"]
                                                 and cell["pins"].get("QN") in other["pins"].values())]
            return found

        while pending:
            pending.sort(key=lambda cell: -len(spots(cell)))
            cell = pending.pop(0)
            found = spots(cell)
            if not found:
                raise ValueError(f"{cell['name']} connects nothing placed")
            x = sum(spot[0] for spot in found) / len(found)
            y = sum(spot[1] for spot in found) / len(found)
            pool = pools.get((cell["kind"], cell["clock"]), [])
            if not pool:
                raise ValueError(f"no free spare {cell['kind']} {cell['clock'] or ''}".rstrip())
            spare = min(pool, key=lambda item: math.hypot(item[1] - x, item[2] - y))
            pool.remove(spare)
            result[cell["name"]] = (spare[0], x, y, math.hypot(spare[1] - x, spare[2] - y))
            placed[cell["name"]] = spare[1:]
            if cell["kind"] == "flop":
                placed[cell["pins"].get("QN", cell["name"])] = spare[1:]
        return result, placed

    known = {}
    binding = None
    for round_index in range(8):
        try:
            result, placed = bind_round(known)
        except ValueError as error:
            print(f"spare_bind: FAIL, {error}")
            return 1
        if binding is not None and {n: b[0] for n, b in result.items()} == {n: b[0] for n, b in binding.items()}:
            break
        binding = result
        known = {name: value for name, value in placed.items() if name not in places}
    print(f"spare_bind: binding repeated after {round_index + 1} rounds")
    for cell in cells:
        if cell["kind"] == "flop":
            spare = binding[cell["name"]][0]
            qn_net = pin_net.get((spare, "QN"))
            if qn_net is None:
                print(f"spare_bind: FAIL, spare flop {spare} has no QN net")
                return 1
            net_of[cell["pins"].get("QN", cell["name"])] = qn_net
            net_of[cell["name"]] = qn_net

    # Write the edits
    # Each edit puts one pin on one net. Every net whose pins change is
    # rerouted: the patch's own nets, the base nets that it taps or cuts, and
    # the tie nets of the spares that it takes.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    edits = []
    touched = set()
    for cell in cells:
        spare = binding[cell["name"]][0]
        for pin, net_name in cell["pins"].items():
            net = net_of.get(net_name)
            if net is None:
                print(f"spare_bind: FAIL, {cell['name']}.{pin}: unknown net {net_name}")
                return 1
            if pin == OUTPUTS[cell["kind"]] and cell["kind"] == "flop":
                continue
            old = pin_net.get((spare, pin))
            if old == net:
                continue
            if old:
                touched.add(old)
            touched.add(net)
            edits.append(("connect", spare, pin, net))
        if cell["kind"] != "flop":
            edits.append(("connect", spare, OUTPUTS[cell["kind"]], net_of[cell["name"]]))
            touched.add(net_of[cell["name"]])
        else:
            touched.add(net_of[cell["name"]])
    for reference, net_name in moves:
        inst, pin = split_pin(reference)
        touched.add(pin_net[(inst, pin)])
        touched.add(net_of[net_name])
        edits.append(("connect", inst, pin, net_of[net_name]))
    for cell_name, new_name in renames.items():
        if cell_name not in binding:
            print(f"spare_bind: FAIL, rename of {cell_name}, which is no patch cell")
            return 1
        edits.append(("rename", binding[cell_name][0], new_name, ""))

    with open(out / "edits.tsv", "w") as handle:
        handle.write("# Generated by scripts/spare_bind.py from " + args.patch + "\n")
        for edit in edits:
            handle.write("\t".join(edit).rstrip("\t") + "\n")
    with open(out / "touched_nets.txt", "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    with open(out / "binding.tsv", "w") as handle:
        handle.write("cell\ttype\tspare\tx_um\ty_um\tdistance_um\n")
        for cell in cells:
            spare, x, y, distance = binding[cell["name"]]
            master, sx, sy = components[spare]
            handle.write(f"{cell['name']}\t{cell['kind']}\t{spare}\t{sx:.2f}\t{sy:.2f}\t{distance:.2f}\n")
            print(f"spare_bind: {cell['name']:18} {cell['kind']:8} -> {spare:22} at ({sx:7.2f}, {sy:7.2f}),"
                  f" {distance:6.2f} um from its aim")
    used = sorted({binding[name][0] for name in binding})
    counts = {}
    for cell in cells:
        counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
    print("spare_bind: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f" in {len({SPARE.match(s).group(1) for s in used})} clusters")
    print(f"spare_bind: {len(edits)} edits, {len(touched)} nets touched, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
