#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by mode, corner and path group"""

import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

STAGE = re.compile(r"^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def read_paths(path):
    text = path.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ReportError(f"{path}: no paths")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split(" (")[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = None
        stages = []
        in_data = False
        for line in lines:
            if "input external delay" in line or re.search(r"/(CLK|clk) \(", line) and not stages and not in_data:
                in_data = True
                continue
            if "data arrival time" in line:
                in_data = False
            if in_data:
                match = STAGE.match(line)
                if match and not match.group(3).lower().endswith("/clk") and match.group(1) != "0.0000":
                    stages.append((float(match.group(1)), match.group(3), match.group(4)))
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if not end_match or not group_match or slack is None:
            raise ReportError(f"{path}: a path from {start} could not be read")
        paths.append({"start": start, "end": end_match.group(1), "group": group_match.group(1),
                      "slack": slack, "stages": stages})
    return paths


def dominant(stages, count=2):
    ranked = sorted(stages, key=lambda stage: -stage[0])[:count]
    return ", ".join(f"{cell} {delay * 1000:.0f} ps" for delay, _, cell in ranked)


def port_budgets(config):
    """Port budgets of a sign-off configuration and the files that it includes, by port pattern."""
    budgets = {}
    pending = [pathlib.Path(config)]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        if "include" in data:
            pending.append(pathlib.Path(data["include"]))
        for port in data.get("timing", {}).get("port", []):
            if "func" not in port.get("modes", []):
                continue
            for direction in ("input", "output"):
                if f"{direction}_ns" in port:
                    budgets[(port["name"], direction)] = tuple(port[f"{direction}_ns"])
    if not budgets:
        raise ReportError(f"{config}: no port budgets in func mode")
    return budgets


def port_paths(facts, budgets):
    """Worst slack of each port group from sign-off's timing facts.

    Outputs are exact, one row a port. An input group takes the worst endpoint
    whose worst path starts at one of its ports."""
    worst = {}
    rows = 0
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ReportError(f"{facts}: a slack row has {len(fields)} fields")
            rows += 1
            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            output = check.startswith("output")
            port = end if output else start
            kind = "setup" if check.endswith("setup") else "hold"
            for (pattern, direction), budget in budgets.items():
                if (direction == "output") == output and fnmatch.fnmatchcase(port, pattern):
                    key = (pattern, direction, kind)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, start, end, budget)
    if not rows:
        raise ReportError(f"{facts}: no slack rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing_dir", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--ports", metavar="CONFIG", help="also the worst path of each port group of this configuration")
    args = parser.parse_args()

    root = pathlib.Path(args.timing_dir)
    reports = sorted(root.glob("*/*/setup.rpt")) + sorted(root.glob("*/*/hold.rpt"))
    if not reports:
        print(f"worst-paths: no setup.rpt or hold.rpt under {root}", file=sys.stderr)
        return 1
    try:
        for report in sorted(reports):
            mode, corner = report.parent.parent.name, report.parent.name
            check = report.stem
            paths = read_paths(report)
            groups = sorted({path["group"] for path in paths})
            for group in groups:
                chosen = sorted((p for p in paths if p["group"] == group), key=lambda p: p["slack"])[:args.count]
                for path in chosen:
                    print(f"{mode}\t{corner}\t{check}\t{group}\t{path['slack'] * 1000:+.1f} ps\t"
                          f"{path['start']}\t{path['end']}\t{dominant(path['stages'])}")
        if args.ports:
            budgets = port_budgets(args.ports)
            for corner, kind in (("SS", "setup"), ("FF", "hold")):
                facts = root / "func" / corner / "sta.tsv"
                if not facts.exists():
                    raise ReportError(f"{facts} is missing")
                worst = port_paths(facts, budgets)
                for (pattern, direction), (least, most) in sorted(budgets.items()):
                    key = (pattern, direction, kind)
                    outside = f"{most * 1000:.0f} ps outside" if kind == "setup" else f"{least * 1000:.0f} ps outside at least"
                    if key not in worst:
                        print(f"ports\t{corner}\t{kind}\t{pattern} {direction}\t{outside}\tno path")
                        continue
                    slack, start, end, _ = worst[key]
                    print(f"ports\t{corner}\t{kind}\t{pattern} {direction}\t{outside}\t"
                          f"{slack * 1000:+.1f} ps\t{start}\t{end}")
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"worst-paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
