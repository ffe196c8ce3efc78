#!/usr/bin/env python3
"""Router violations, overflow and slack of a routed design against the open items"""

import argparse
import math
import pathlib
import re
import sys


def read_pending(path, name):
    pending = {}
    if not path.exists():
        return pending
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(f"{name}-"):
            pending[words[0][len(name) + 1:]] = words[1].strip() if len(words) > 1 else ""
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


def count_overflow(path, adjustment):
    """Gcell edges whose usage passes their tracks, from the router's congestion report.

    The report lists edges over the adjusted capacity; an edge has at least
    capacity / (1 - adjustment) tracks, rounded up.
    """
    if not path.exists():
        raise ValueError(f"{path}: missing")
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            entries.append(None)
            continue
        if not entries:
            raise ValueError(f"{path}:{number}: text before the first entry")
        comment = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
        if comment:
            capacity, usage, _ = (int(value) for value in comment.groups())
            entries[-1] = usage - math.ceil(capacity / (1 - adjustment) - 1e-9)
        elif not (line.startswith("srcs:") or line.startswith("bbox")):
            raise ValueError(f"{path}:{number}: unread line: {line[:60]}")
    if None in entries:
        raise ValueError(f"{path}: an entry has no capacity")
    over = [excess for excess in entries if excess > 0]
    return len(entries), len(over), sum(over)


def read_slack(path):
    if not path.exists():
        raise ValueError(f"{path}: missing")
    slack = {}
    for line in path.read_text().splitlines():
        match = re.match(r"worst slack (max|min) (-?[0-9.]+)\s*$", line)
        if match:
            if match.group(1) in slack:
                raise ValueError(f"{path}: two worst {match.group(1)} slack lines")
            slack[match.group(1)] = float(match.group(2))
    for kind in ("max", "min"):
        if kind not in slack:
            raise ValueError(f"{path}: no worst {kind} slack")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("route_dir", type=pathlib.Path, help="folder of the routed design")
    parser.add_argument("--name", default="route", help="prefix of this design's items in the pending list")
    parser.add_argument("--drc", default="drc.rpt", help="the router's violation report in the folder")
    parser.add_argument("--no-drc", action="store_true", help="the design was not routed here, so no router report")
    parser.add_argument("--congestion", type=pathlib.Path, default=None, help="the global router's congestion report")
    parser.add_argument("--adjustment", type=float, default=0.0, help="the global router's layer adjustment")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()
    label = f"check-route: {args.name}"

    # Read the router's reports and the extracted slack of both modes
    failed = {}
    try:
        if not args.no_drc:
            violations = count_violations(args.route_dir / args.drc)
            print(f"{label}: {violations} router violations ({args.drc})")
            if violations:
                failed["drc"] = f"{violations} router violations"
        if args.congestion:
            if not 0 <= args.adjustment < 1:
                raise ValueError(f"adjustment {args.adjustment} is not a share below 1")
            edges, over, tracks = count_overflow(args.congestion, args.adjustment)
            print(f"{label}: {edges} gcell edges over the adjusted capacity, {over} over their tracks by {tracks}")
            if over:
                failed["overflow"] = f"{over} gcell edges over their tracks by {tracks}"
        for mode, report, prefix in (("func", "timing.rpt", ""), ("shift", "shift_timing.rpt", "shift-")):
            slack = read_slack(args.route_dir / report)
            print(f"{label}: {mode} worst setup slack {slack['max']:+.1f} ps, "
                  f"worst hold slack {slack['min']:+.1f} ps ({report})")
            if slack["max"] < 0:
                failed[f"{prefix}setup"] = f"{mode} setup slack {slack['max']:+.1f} ps"
            if slack["min"] < 0:
                failed[f"{prefix}hold"] = f"{mode} hold slack {slack['min']:+.1f} ps"
    except ValueError as error:
        print(f"{label}: FAIL: {error}")
        return 1

    # Judge each item, unless it is listed as open
    pending = read_pending(args.pending, args.name)
    blocking = False
    for item, figure in failed.items():
        if item in pending:
            print(f"{label}: PENDING {args.name}-{item}: {figure}; listed: {pending[item]}")
        else:
            print(f"{label}: FAIL {args.name}-{item}: {figure}")
            blocking = True
    for item in sorted(set(pending) - set(failed)):
        print(f"{label}: FAIL pending: {args.name}-{item} is listed as open, but it passes; remove the row")
        blocking = True
    if blocking:
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
