#!/usr/bin/env python3
"""Scan chains of a placed netlist"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")
LOCKUP_LATCH = re.compile(r"DLL")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK"}

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
FLOW_CHAINS = re.compile(r"scan: (\d+) chains of (\d+) to (\d+) flops, (\d+) lockup latches")
FLOW_FLOPS = re.compile(r"scan: (\d+) flops, \d+ on cfg_clk")


class ChainError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find(";")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        raise ChainError(f"{path}: no module body")
    cells = {}
    for statement in text[start + 1:end].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            raise ChainError(f"{path}: assign statements are not handled ({statement[:60]})")
        match = STATEMENT.match(statement)
        if not match:
            raise ChainError(f"{path}: unparsed statement ({statement[:60]})")
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        cells[plain(name)] = (master, pins)
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("fake") and pin.endswith("_out"):
                if net in drivers:
                    raise ChainError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def trace_buffers(net, cells, drivers):
    inversions = 0
    while net in drivers:
        name, _ = drivers[net]
        master, pins = cells[name]
        if BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            net = pins["A"]
            inversions += 1
        else:
            break
    return net, inversions


def trace_chain(index, cells, drivers):
    """Walk from scan_out[index] back to its scan input"""
    net = f"scan_out[{index}]"
    flops = []
    latches = 0
    inversions = 0
    while True:
        if net not in drivers:
            break
        name, pin = drivers[net]
        master, pins = cells[name]
        if BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            inversions += 1
            net = pins["A"]
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif LOCKUP_LATCH.match(master) and pin == "Q":
            latches += 1
            net = pins["D"]
        else:
            raise ChainError(f"chain {index}: {name} ({master}, pin {pin}) is not a scan cell, buffer or inverter")
        if len(flops) > len(cells):
            raise ChainError(f"chain {index}: loop through {name}")
    match = re.fullmatch(r"scan_in\[(\d+)\]", net)
    if not match:
        raise ChainError(f"chain {index}: starts at net {net}, not at a scan input")
    flops.reverse()
    return {
        "index": index,
        "scan_in": int(match.group(1)),
        "flops": flops,
        "latches": latches,
        "parity": inversions % 2,
    }


def check_enables(cells, drivers):
    """List scan flops and clock gates whose SE is not driven from scan_en"""
    faults = []
    for name, (master, pins) in cells.items():
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
            root, inversions = trace_buffers(pins.get("SE", ""), cells, drivers)
            if root != "scan_en" or inversions % 2:
                faults.append(f"{name} ({master}): SE from {root}")
    return faults


def read_flow_log(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            match = FLOW_CHAINS.search(line)
            if match:
                summary["chains"], summary["shortest"], summary["longest"], summary["latches"] = map(int, match.groups())
            match = FLOW_FLOPS.search(line)
            if match:
                summary["flops"] = int(match.group(1))
    if len(summary) != 5:
        raise ChainError(f"{path}: no scan summary lines")
    return summary


def compare_with_flow(chains, flop_count, summary):
    lengths = [len(chain["flops"]) for chain in chains]
    found = {
        "chains": len(chains),
        "shortest": min(lengths),
        "longest": max(lengths),
        "latches": sum(chain["latches"] for chain in chains),
        "flops": flop_count,
    }
    return [f"{key}: netlist {found[key]}, placement log {summary[key]}" for key in summary if found[key] != summary[key]]


def write_chains(chains, path, source):
    with open(path, "w") as handle:
        handle.write(f"# scan chains of {source}, written by scripts/scan_chains.py\n")
        handle.write("# chain length parity latches scan_in\n")
        for chain in chains:
            handle.write(f"{chain['index']} {len(chain['flops'])} {chain['parity']} {chain['latches']} {chain['scan_in']}\n")


def write_order(chains, path):
    with open(path, "w") as handle:
        handle.write("# chain position flop, from scan_in to scan_out, written by scripts/scan_chains.py\n")
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{chain['index']} {position} {flop}\n")


def extract(args):
    cells = read_netlist(args.netlist)
    drivers = drivers_of(cells)
    print(f"scan_chains: {len(cells)} cells read from {args.netlist}", flush=True)

    # Trace every chain from its output
    chains = [trace_chain(index, cells, drivers) for index in range(args.chains)]
    faults = [f"chain {chain['index']} starts at scan_in[{chain['scan_in']}]"
              for chain in chains if chain["scan_in"] != chain["index"]]

    # Every scan flop on exactly one chain
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    seen = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in seen:
                faults.append(f"{flop} is on chains {seen[flop]} and {chain['index']}")
            seen[flop] = chain["index"]
    missing = sorted(scan_flops - set(seen))
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    latch_count = sum(1 for master, _ in cells.values() if LOCKUP_LATCH.match(master))
    if latch_count != sum(chain["latches"] for chain in chains):
        faults.append(f"{latch_count} lockup latches in the netlist, {sum(c['latches'] for c in chains)} on chains")

    # Scan enable reaches every flop and clock gate
    enable_faults = check_enables(cells, drivers)
    faults.extend(enable_faults[:10])
    gate_count = sum(1 for master, _ in cells.values() if CLOCK_GATE.match(master))

    if args.flow_log:
        faults.extend(compare_with_flow(chains, len(scan_flops), read_flow_log(args.flow_log)))

    for chain in chains:
        print(f"scan_chains: chain {chain['index']:2d}  {len(chain['flops']):5d} flops  "
              f"{chain['latches']} latches  parity {chain['parity']}", flush=True)
    print(f"scan_chains: {len(scan_flops)} scan flops, {latch_count} lockup latches, {gate_count} clock gates")
    write_chains(chains, args.output, args.netlist)
    if args.order:
        write_order(chains, args.order)
    for fault in faults:
        print(f"scan_chains: FAULT {fault}")
    return 1 if faults else 0


def statement_span(text, name):
    raw = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    match = re.search(r"(?m)^\s*[A-Za-z_]\w*\s+" + re.escape(raw) + r"\s*\(", text)
    if not match:
        raise ChainError(f"instance {name} not found")
    return match.start(), text.index(";", match.start())


def break_chain(args):
    """Copy the netlist with one flop taken out of a chain"""
    cells = read_netlist(args.netlist)
    chain = trace_chain(args.chain, cells, drivers_of(cells))
    if not 0 < args.position < len(chain["flops"]):
        raise ChainError(f"chain {args.chain} has no flop at position {args.position} with one before it")
    skipped = chain["flops"][args.position - 1]
    target = chain["flops"][args.position]
    new_net = cells[skipped][1]["SI"]
    old_net = cells[target][1]["SI"]

    # Rewrite the target's SI connection in its statement
    with open(args.netlist) as handle:
        text = handle.read()
    skipped_start, skipped_end = statement_span(text, skipped)
    raw_net = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[skipped_start:skipped_end]).group(1)
    at, end = statement_span(text, target)
    changed, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({raw_net})", text[at:end])
    if count != 1:
        raise ChainError(f"{target}: no single SI connection")
    with open(args.output, "w") as handle:
        handle.write(text[:at] + changed + text[end:])
    print(f"scan_chains: chain {args.chain} position {args.position}: {target} SI moved from {old_net} to {new_net}, "
          f"so {skipped} leaves the chain")
    print(f"scan_chains: wrote {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    extract_parser = commands.add_parser("extract", help="write each chain's length and inversion parity")
    extract_parser.add_argument("netlist")
    extract_parser.add_argument("-o", "--output", required=True, help="chain table for the testbench")
    extract_parser.add_argument("--order", help="flop order of every chain")
    extract_parser.add_argument("--chains", type=int, default=16)
    extract_parser.add_argument("--flow-log", help="placement log whose scan summary must agree")

    break_parser = commands.add_parser("break", help="copy the netlist with one flop bypassed")
    break_parser.add_argument("netlist")
    break_parser.add_argument("-o", "--output", required=True)
    break_parser.add_argument("--chain", type=int, default=3)
    break_parser.add_argument("--position", type=int, default=700)

    args = parser.parse_args()
    try:
        return extract(args) if args.command == "extract" else break_chain(args)
    except (ChainError, OSError, KeyError) as error:
        print(f"scan_chains: ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
