#!/usr/bin/env python3
"""Spare cell map"""

import argparse
import collections
import gzip
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

SPARE = re.compile(r"^spare_(g\d+_\d+|e\d+)_([a-z]+)\d+$")
NOT_FUNCTIONAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp")


def read_map(path):
    clusters = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["cluster", "x_um", "y_um", "kind", "clock"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            clusters[fields[0]] = {"x": float(fields[1]), "y": float(fields[2]), "kind": fields[3],
                                   "clock": fields[4]}
    return clusters


def read_leakage(path):
    """Each cell's leakage in nW: its cell_leakage_power, or else the sum of its leakage_power groups
    that name no state, which the kit gives as the mean over states."""
    opener = gzip.open if str(path).endswith(".gz") else open
    leakage = {}
    unit = None
    cell = None
    group = None
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.match(r'\s*leakage_power_unit\s*:\s*"?1?([munp])W"?', line)
            if found:
                unit = found.group(1)
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", line)
            if found and cell:
                leakage[cell] = float(found.group(1))
            if re.match(r"\s*leakage_power\s*\(\s*\)\s*\{", line):
                group = {"value": None, "when": False}
            elif group is not None:
                found = re.match(r"\s*value\s*:\s*([-\d.eE+]+)", line)
                if found:
                    group["value"] = float(found.group(1))
                if re.match(r"\s*when\s*:", line):
                    group["when"] = True
                if "}" in line:
                    if not group["when"] and group["value"] is not None and cell:
                        leakage[cell] = leakage.get(cell, 0.0) + group["value"]
                    group = None
    if unit is None:
        raise ValueError(f"{path}: no leakage_power_unit")
    scale = {"m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3}[unit]
    return {cell: value * scale for cell, value in leakage.items()}


def region_of(areas, x, y):
    for name, boxes in areas.items():
        if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
            return name
    return "outside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="placed or routed DEF")
    parser.add_argument("--map", required=True, help="cluster map written by the placement")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--leakage-corner", action="append", default=[], metavar="CORNER",
                        help="report the spares' leakage from the kit's RVT Liberty of this corner (TT, SS, FF)")
    parser.add_argument("--max-distance", type=float, help="fail when a functional cell lies farther from a cluster (um)")
    parser.add_argument("--predict", action="store_true",
                        help="the DEF holds no spares yet: take every cluster of the map at its full contents")
    args = parser.parse_args()

    found = re.search(r"^set spare_masters \{([^}]*)\}", Path(args.settings).read_text(), re.M)
    if not found:
        raise ValueError(f"{args.settings}: no spare_masters")
    words = found.group(1).split()
    masters_by_kind = dict(zip(words[0::2], words[1::2]))
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    masters, sites = check_floorplan.read_lef([os.path.join(lef_dir, name) for name in check_floorplan.KIT_LEFS])
    check_floorplan.SITES.update(sites)
    design = check_floorplan.read_def(args.def_path)
    dbu = design["dbu"]
    areas = check_floorplan.regions(design, masters)
    clusters = {name: c for name, c in read_map(args.map).items() if c["kind"] != "dropped"}
    print(f"spare_map: {len(clusters)} clusters in {args.map}")

    # Collect the spares by cluster
    contents = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    if args.predict:
        full = {"flop": 2, "inverter": 4, "buffer": 2, "xor": 2, "high": 1, "low": 1, "nand": 4, "nor": 4,
                "aoi": 2, "oai": 2}
        small = {"inverter": 2, "buffer": 2, "high": 1, "low": 1, "nand": 2, "nor": 2, "aoi": 1, "oai": 1}
        for name, cluster in clusters.items():
            contents[name].update(full if cluster["kind"] == "full" else small)
            places[name].append((cluster["x"], cluster["y"]))
    else:
        for instance, component in design["components"].items():
            found = SPARE.match(instance)
            if not found:
                continue
            if found.group(1) not in clusters:
                raise ValueError(f"{instance} belongs to no cluster of the map")
            if component["master"] != masters_by_kind[found.group(2)]:
                raise ValueError(f"{instance} is {component['master']}, not {masters_by_kind[found.group(2)]}")
            width, height = masters[component["master"]]["size"]
            contents[found.group(1)][found.group(2)] += 1
            places[found.group(1)].append((component["at"][0] / dbu + width / 2, component["at"][1] / dbu + height / 2))
        missing = sorted(set(clusters) - set(contents))
        if missing:
            raise ValueError(f"clusters of the map with no spare in the DEF: {', '.join(missing)}")
    centres = {name: (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots))
               for name, spots in places.items()}

    # Report the map
    print(f"{'cluster':8} {'x um':>8} {'y um':>8} {'kind':6} {'clock':8} {'cells':>5} {'spread um':>9}  region")
    by_region = collections.defaultdict(collections.Counter)
    for name in sorted(clusters, key=lambda n: (clusters[n]["kind"], -clusters[n]["y"], clusters[n]["x"])):
        x, y = centres[name]
        spread = max(math.hypot(px - x, py - y) for px, py in places[name])
        region = region_of(areas, x * dbu, y * dbu)
        by_region[region].update(contents[name])
        by_region[region]["clusters"] += 1
        print(f"{name:8} {x:8.2f} {y:8.2f} {clusters[name]['kind']:6} {clusters[name]['clock']:8} "
              f"{sum(contents[name].values()):5d} {spread:9.2f}  {region}")
    kinds = ["inverter", "buffer", "nand", "nor", "aoi", "oai", "xor", "flop", "high", "low"]
    print(f"{'region':24} {'clusters':>8} " + " ".join(f"{k:>8}" for k in kinds) + f" {'cells':>6}")
    totals = collections.Counter()
    for region in sorted(by_region):
        counts = by_region[region]
        totals.update(counts)
        print(f"{region:24} {counts['clusters']:8d} " + " ".join(f"{counts[k]:8d}" for k in kinds)
              + f" {sum(counts[k] for k in kinds):6d}")
    print(f"{'total':24} {totals['clusters']:8d} " + " ".join(f"{totals[k]:8d}" for k in kinds)
          + f" {sum(totals[k] for k in kinds):6d}")
    cfg_flops = sum(contents[n]["flop"] for n in clusters if clusters[n]["clock"] == "cfg_clk")
    print(f"spare_map: {totals['flop']} spare flops, {cfg_flops} on cfg_clk")

    # Measure the spares' area and leakage
    area = sum(totals[k] * masters[masters_by_kind[k]]["size"][0] * masters[masters_by_kind[k]]["size"][1] for k in kinds)
    left, bottom, right, top = check_floorplan.core_box(design)
    core_area = (right - left) * (top - bottom) / dbu ** 2
    print(f"spare_map: spare area {area:.2f} um2, {100 * area / core_area:.3f}% of the core's {core_area:.0f} um2")
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    for corner in args.leakage_corner:
        leakage = {}
        files = sorted(lib_dir.glob(f"asap7sc7p5t_*_RVT_{corner}_nldm_*.lib*"))
        if not files:
            raise ValueError(f"no RVT Liberty of corner {corner} in {lib_dir}")
        for path in files:
            leakage.update(read_leakage(path))
        absent = [masters_by_kind[k] for k in kinds if masters_by_kind[k] not in leakage]
        if absent:
            raise ValueError(f"{corner}: no leakage for {', '.join(absent)}")
        total = sum(totals[k] * leakage[masters_by_kind[k]] for k in kinds)
        print(f"spare_map: spare leakage at {corner} {total / 1000:.3f} uW (the Liberty mean over states)")

    # Find the farthest functional cell
    farthest = (0.0, None, None)
    beyond = collections.Counter()
    cell_count = 0
    for instance, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["block"] or SPARE.match(instance) or component["at"] is None \
                or component["master"].startswith(NOT_FUNCTIONAL):
            continue
        width, height = master["size"]
        x = component["at"][0] / dbu + width / 2
        y = component["at"][1] / dbu + height / 2
        distance, nearest = min((math.hypot(x - cx, y - cy), name) for name, (cx, cy) in centres.items())
        cell_count += 1
        if distance > 30.0:
            beyond[region_of(areas, x * dbu, y * dbu)] += 1
        if distance > farthest[0]:
            farthest = (distance, instance, (x, y, nearest))
    distance, instance, (x, y, nearest) = farthest
    print(f"spare_map: {cell_count} functional cells, the farthest {distance:.2f} um from cluster {nearest}: "
          f"{instance} at ({x:.2f}, {y:.2f})")
    for region, count in sorted(beyond.items()):
        print(f"spare_map: {count} cells beyond 30 um in {region}")
    if args.max_distance is not None and distance > args.max_distance:
        print(f"spare_map: FAIL, farthest cell {distance:.2f} um from a cluster, over {args.max_distance} um")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"spare_map: FAIL, {error}")
        sys.exit(1)
