#!/usr/bin/env python3
"""Vt mix of a placed or routed DEF"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")
VT_ORDER = ("SLVT", "LVT", "RVT", "SRAM")
LEAKAGE_CORNERS = ("TT", "SS")
LIBERTY_FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
POWER_UNITS = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}


def read_masters(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.append(match.group(1))
    if not in_components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return masters


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    if not match:
        return None
    return FLAVOURS[match.group(1)]


def read_liberty_leakage(path):
    """Leakage of each cell in uW: the groups without a 'when', else the mean of the states, summed over supply pins"""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
    if not unit or unit.group(1) not in POWER_UNITS:
        raise ValueError(f"{path}: no leakage_power_unit that the script knows")
    scale = POWER_UNITS[unit.group(1)]
    leakage = {}
    starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        plain = {}
        states = {}
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
            fields = group.group(1)
            value = re.search(r"value\s*:\s*([-\d.eE+]+)", fields)
            if not value:
                continue
            supply = re.search(r"related_pg_pin\s*:\s*(\w+)", fields)
            supply = supply.group(1) if supply else ""
            if re.search(r"\bwhen\s*:", fields):
                states.setdefault(supply, []).append(float(value.group(1)))
            else:
                plain[supply] = plain.get(supply, 0.0) + float(value.group(1))
        if not plain and not states:
            continue
        total = sum(plain.values())
        total += sum(sum(values) / len(values) for supply, values in states.items() if supply not in plain)
        leakage[start.group(1)] = total * scale
    return leakage


def load_leakage(lib_dir):
    """Leakage of every cell at each corner, from the kit's RVT, LVT and SLVT views"""
    tables = {}
    for corner in LEAKAGE_CORNERS:
        table = {}
        files = []
        for family in LIBERTY_FAMILIES:
            for vt in ("RVT", "LVT", "SLVT"):
                files += sorted(Path(lib_dir).glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
        if not files:
            raise ValueError(f"{lib_dir}: no {corner} Liberty files")
        for path in files:
            table.update(read_liberty_leakage(path))
        tables[corner] = table
    return tables


def count_mix(path, leakage):
    """Cells and leakage by flavour, with the number of cells left out"""
    counts = {name: 0 for name in VT_ORDER}
    power = {corner: {name: 0.0 for name in VT_ORDER} for corner in leakage}
    skipped = 0
    unknown = []
    missing = []
    for master in read_masters(path):
        if master.startswith(NOT_COUNTED):
            skipped += 1
            continue
        flavour = flavour_of(master)
        if flavour is None:
            if master.startswith("fake"):
                skipped += 1
                continue
            unknown.append(master)
            continue
        counts[flavour] += 1
        for corner, table in leakage.items():
            if master not in table:
                missing.append(master)
                continue
            power[corner][flavour] += table[master]
    return counts, power, skipped, unknown, sorted(set(missing))


def print_leakage(label, counts, power):
    for corner, by_flavour in power.items():
        total = sum(by_flavour.values())
        print(f"vt-mix: {label}leakage at {corner} {total:9.2f} uW")
        for name in VT_ORDER:
            if counts[name]:
                share = 100.0 * by_flavour[name] / total if total else 0.0
                print(f"vt-mix: {label}  {name:5s} {by_flavour[name]:9.2f} uW {share:6.2f}%")


def print_comparison(before, after):
    counts_before, power_before = before
    counts_after, power_after = after
    print(f"vt-mix: {'':14s} {'before':>10s} {'after':>10s} {'change':>10s}")
    for name in VT_ORDER:
        if counts_before[name] or counts_after[name]:
            print(f"vt-mix: {name + ' cells':14s} {counts_before[name]:10d} {counts_after[name]:10d} "
                  f"{counts_after[name] - counts_before[name]:+10d}")
    for corner in power_after:
        old = sum(power_before[corner].values())
        new = sum(power_after[corner].values())
        change = 100.0 * (new - old) / old if old else 0.0
        print(f"vt-mix: {'leakage ' + corner + ' uW':14s} {old:10.2f} {new:10.2f} {change:+9.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share, percent")
    parser.add_argument("--min-rvt", type=float, default=35.0, help="smallest RVT share, percent")
    parser.add_argument("--report-only", action="store_true", help="print the mix without judging it")
    parser.add_argument("--leakage", action="store_true",
                        help="add the leakage of the functional cells at TT and SS, from the kit's Liberty")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lib", "NLDM"),
                        help="folder of the kit's Liberty files")
    parser.add_argument("--before", metavar="DEF", help="an earlier DEF of the design, for a table of the change")
    args = parser.parse_args()

    # Read cell leakage at both corners
    leakage = {}
    if args.leakage:
        try:
            leakage = load_leakage(args.lib_dir)
        except (OSError, ValueError) as error:
            print(f"vt-mix: FAIL: {error}")
            return 1

    # Count functional cells by flavour
    results = {}
    for label, path in (("before", args.before), ("after", args.def_file)):
        if path is None:
            continue
        counts, power, skipped, unknown, missing = count_mix(path, leakage)
        if unknown:
            print(f"vt-mix: FAIL: {path}: {len(unknown)} cells of no known flavour, such as {unknown[0]}")
            return 1
        if missing:
            print(f"vt-mix: FAIL: {path}: {len(missing)} cell types without leakage in {args.lib_dir}, "
                  f"such as {missing[0]}")
            return 1
        if sum(counts.values()) == 0:
            print(f"vt-mix: FAIL: {path}: no functional cells")
            return 1
        results[label] = (counts, power, skipped)
    counts, power, skipped = results["after"]
    total = sum(counts.values())

    # Print the earlier mix
    if args.before:
        old_counts, old_power, old_skipped = results["before"]
        old_total = sum(old_counts.values())
        print(f"vt-mix: before: {old_total} functional cells in {args.before}")
        for name in VT_ORDER:
            print(f"vt-mix: before: {name:5s} {old_counts[name]:7d} {100.0 * old_counts[name] / old_total:6.2f}%")
        if leakage:
            print_leakage("before: ", old_counts, old_power)

    # Print and judge the shares
    shares = {name: 100.0 * count / total for name, count in counts.items()}
    print(f"vt-mix: {total} functional cells ({skipped} taps, fill, decap and macros not counted)")
    for name in VT_ORDER:
        print(f"vt-mix: {name:5s} {counts[name]:7d} {shares[name]:6.2f}%")
    if leakage:
        print_leakage("", counts, power)
    if args.before:
        print_comparison(results["before"][:2], (counts, power))
    failed = []
    if shares["SLVT"] > args.max_slvt:
        failed.append(f"SLVT {shares['SLVT']:.2f}% over {args.max_slvt}%")
    if shares["RVT"] < args.min_rvt:
        failed.append(f"RVT {shares['RVT']:.2f}% under {args.min_rvt}%")
    if failed and not args.report_only:
        print("vt-mix: FAIL: " + ", ".join(failed))
        return 1
    print("vt-mix: " + ("reported, not judged" if args.report_only else "PASS"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
