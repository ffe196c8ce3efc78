#!/usr/bin/env python3
"""Base-layer digest of a layout"""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
GROUPS = ("macros", "cells", "fill", "spares")


def group_of(name, master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if name.startswith("spare_"):
        return "spares"
    return "cells"


def read_components(path):
    """Every component of a DEF as (name, master, x, y, orientation)."""
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    body = text[text.index(";", start) + 1:end]
    components = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        found = COMPONENT.match(statement + ";")
        place = PLACEMENT.search(statement)
        if not found or not place:
            raise ValueError(f"{path}: unread component statement: {statement.strip()[:80]}")
        components.append((found.group(1), found.group(2), int(place.group(2)), int(place.group(3)), place.group(4)))
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_spares(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cluster":
                continue
            rows.append("\t".join(fields))
    if not rows:
        raise ValueError(f"{path}: no clusters")
    return rows


def digest(components, spare_rows):
    """Digest of each group, and of the whole base."""
    hashes = {group: hashlib.sha256() for group in GROUPS}
    counts = {group: 0 for group in GROUPS}
    for name, master, x, y, orientation in sorted(components):
        group = group_of(name, master)
        hashes[group].update(f"{name} {master} {x} {y} {orientation}\n".encode())
        counts[group] += 1
    spare_map = hashlib.sha256("\n".join(spare_rows).encode()).hexdigest()
    lines = [f"{group} {counts[group]} {hashes[group].hexdigest()}" for group in GROUPS]
    lines.append(f"spare_map {len(spare_rows)} {spare_map}")
    whole = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return lines + [f"base {whole}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="DEF of the start of the metal-only ECO")
    parser.add_argument("--map", required=True, help="spare cluster map of the placement")
    parser.add_argument("--write", help="write the digest to this file")
    parser.add_argument("--check", help="compare with the digest in this file, and fail when they differ")
    args = parser.parse_args()

    try:
        lines = digest(read_components(args.def_path), read_spares(args.map))
    except (OSError, ValueError) as error:
        print(f"base_digest: FAIL, {error}")
        return 1
    for line in lines:
        print(f"base_digest: {line}")
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# Base layers of the leakage ECO's database: each group's instance count and SHA-256 over\n")
            handle.write("# its sorted name, master, origin and orientation, then the spare map. Written by\n")
            handle.write("# scripts/base_digest.py.\n")
            handle.write("\n".join(lines) + "\n")
        print(f"base_digest: wrote {args.write}")
    if args.check:
        try:
            expected = [line.strip() for line in open(args.check) if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"base_digest: FAIL, {error}")
            return 1
        if len(expected) != len(lines) or any(len(line.split()) not in (2, 3) for line in expected):
            print(f"base_digest: FAIL, {args.check} is not a digest of {len(lines)} lines")
            return 1
        differing = [line.split()[0] for line, want in zip(lines, expected) if line != want]
        if differing:
            for line, want in zip(lines, expected):
                if line != want:
                    print(f"base_digest: {line.split()[0]} differs: start has '{line}', the digest '{want}'")
            print(f"base_digest: FAIL, the start is not the base of {args.check}")
            return 1
        print(f"base_digest: pass, the start matches {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
