#!/usr/bin/env python3
"""Router violations and slack of the routed design against the open items"""

import argparse
import pathlib
import re
import sys


def read_pending(path):
    pending = {}
    if not path.exists():
        return pending
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("route-"):
            pending[words[0][len("route-"):]] = words[1].strip() if len(words) > 1 else ""
    return pending


def count_violations(path):
    if not path.exists():
        raise ValueError(f"{path}: missing")
    text = path.read_text()
    count = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    leftover = [line for line in text.splitlines()
                if line.strip() and not re.match(r"\s*(violation type:|srcs:|bbox|congestion)", line)]
    if leftover:
        raise ValueError(f"{path}: unread line: {leftover[0]}")
    return count


def read_slack(path):
    if not path.exists():
        raise ValueError(f"{path}: missing")
    slack = {}
    for line in path.read_text().splitlines():
        match = re.match(r"worst slack (max|min) (-?[0-9.]+)\s*$", line)
        if match:
            slack[match.group(1)] = float(match.group(2))
    for kind in ("max", "min"):
        if kind not in slack:
            raise ValueError(f"{path}: no worst {kind} slack")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("route_dir", type=pathlib.Path, help="folder of the detailed route stage")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()

    # Read the router's violations and the extracted slack
    try:
        violations = count_violations(args.route_dir / "drc.rpt")
        slack = read_slack(args.route_dir / "timing.rpt")
    except ValueError as error:
        print(f"check-route: FAIL: {error}")
        return 1
    print(f"check-route: {violations} router violations")
    print(f"check-route: worst setup slack {slack['max']:+.1f} ps, worst hold slack {slack['min']:+.1f} ps")

    # Judge each item, unless it is listed as open
    failed = {}
    if violations:
        failed["drc"] = f"{violations} router violations"
    if slack["max"] < 0:
        failed["setup"] = f"setup slack {slack['max']:+.1f} ps"
    if slack["min"] < 0:
        failed["hold"] = f"hold slack {slack['min']:+.1f} ps"
    pending = read_pending(args.pending)
    blocking = False
    for item, figure in failed.items():
        if item in pending:
            print(f"check-route: PENDING route-{item}: {figure}; listed: {pending[item]}")
        else:
            print(f"check-route: FAIL route-{item}: {figure}")
            blocking = True
    for item in sorted(set(pending) - set(failed)):
        print(f"check-route: FAIL pending: route-{item} is listed as open, but it passes; remove the row")
        blocking = True
    if blocking:
        return 1
    print("check-route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
