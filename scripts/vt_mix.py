#!/usr/bin/env python3
"""Vt mix of a placed or routed DEF"""

import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share, percent")
    parser.add_argument("--min-rvt", type=float, default=35.0, help="smallest RVT share, percent")
    parser.add_argument("--report-only", action="store_true", help="print the mix without judging it")
    args = parser.parse_args()

    # Count functional cells by flavour
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0}
    skipped = 0
    unknown = []
    for master in read_masters(args.def_file):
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
    if unknown:
        print(f"vt-mix: FAIL: {len(unknown)} cells of no known flavour, such as {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("vt-mix: FAIL: no functional cells")
        return 1

    # Print and judge the shares
    shares = {name: 100.0 * count / total for name, count in counts.items()}
    print(f"vt-mix: {total} functional cells ({skipped} taps, fill, decap and macros not counted)")
    for name in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"vt-mix: {name:5s} {counts[name]:7d} {shares[name]:6.2f}%")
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
