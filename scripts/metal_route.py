#!/usr/bin/env python3
"""Held and rerouted nets of a metal-only ECO"""

import argparse
import re
import sys
from pathlib import Path

# Default wire widths of the kit's routing layers, in database units at 1000 a micron
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def sections(text, name):
    """Head, body statements and tail around a DEF section."""
    start = text.index(f"\n{name} ")
    body_start = text.index(";", start) + 1
    end = text.index(f"\nEND {name}", body_start)
    return text[:start + 1], text[body_start:end], text[end:]


def statements(body):
    """Split a NETS body into its statements, each ending with its semicolon."""
    parts = []
    for piece in re.split(r"(?m)^(?=\s*- )", body):
        if piece.strip():
            parts.append("    " + piece.strip() + "\n")
    return parts


def read_rules(text):
    """Width and spacing of each layer under each non-default rule."""
    rules = {}
    found = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if not found:
        return rules
    for rule in found.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", rule)
        if not name:
            continue
        rules[name.group(1)] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule)}
    return rules


def net_name(statement):
    return statement.split()[1]


def special_wiring(name, wiring, widths=WIDTHS):
    """Regular routing of one net as special wiring of the same shapes.

    Regular segments end half a width past their points, so each special
    segment gets that extension. A RECT patch is relative to its point.
    """
    lines = []
    rects = []
    for segment in re.split(r"\bNEW\b", wiring):
        words = segment.replace("+ ROUTED", " ").replace("TAPER", " ").strip()
        if not words:
            continue
        layer = words.split()[0]
        if layer not in widths:
            raise ValueError(f"net {name}: unread layer in '{segment.strip()[:60]}'")
        width = widths[layer]
        rest = words[len(layer):]
        points = []
        via = None
        rect = None
        last = None
        position = 0
        for token in re.finditer(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest):
            text = token.group(0)
            if text.startswith("RECT"):
                offsets = [int(value) for value in text[text.index("(") + 1:-1].split()]
                if last is None or len(offsets) != 4:
                    raise ValueError(f"net {name}: unread RECT '{text}'")
                rect = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
            elif text.startswith("("):
                found = POINT.match(text)
                if not found or found.group(3) is not None:
                    raise ValueError(f"net {name}: unread point '{text}'")
                x = last[0] if found.group(1) == "*" else int(found.group(1))
                y = last[1] if found.group(2) == "*" else int(found.group(2))
                last = (x, y)
                points.append(last)
            elif via is None and not text.startswith("("):
                via = text
            else:
                raise ValueError(f"net {name}: unread token '{text}'")
            position += 1
        if rect:
            rects.append((layer, rect))
        if len(points) == 2:
            half = width // 2
            (x1, y1), (x2, y2) = points
            line = f"{layer} {width} ( {x1} {y1} {half} ) ( {x2} {y2} {half} )"
            lines.append(line + (f" {via}" if via else ""))
        elif len(points) == 1 and via:
            lines.append(f"{layer} {width} ( {points[0][0]} {points[0][1]} ) {via}")
        elif len(points) == 1 and rect:
            continue
        else:
            raise ValueError(f"net {name}: unread segment '{segment.strip()[:60]}'")
    text = ""
    if not wiring.replace("+ ROUTED", "").strip():
        return text
    if lines:
        text += "\n      + ROUTED " + "\n      NEW ".join(lines)
    for layer, (x1, y1, x2, y2) in rects:
        text += f"\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"
    return text


def hold(args):
    """Write a DEF whose held nets are special wiring, with the touched nets unrouted."""
    touched = set(Path(args.nets).read_text().split())
    text = Path(args.def_path).read_text()
    head, body, tail = sections(text, "NETS")
    order = list(WIDTHS)
    above = order[order.index(args.top_layer) + 1:] if args.top_layer else []
    rules = read_rules(text)
    widened = 0
    regular = []
    special = []
    for statement in statements(body):
        name = net_name(statement)
        connections, _, wiring = statement.partition("+ ROUTED")
        if name in touched:
            # A touched net loses all its wiring, so wiring above the route's
            # layers would leave masks that the ECO must hold
            high = [layer for layer in above if re.search(rf"(ROUTED|NEW) {layer} ", wiring)]
            if high:
                raise ValueError(f"touched net {name} has wiring on {', '.join(high)}, above {args.top_layer}")
            kept = re.sub(r"\+ ROUTED.*", "", statement, flags=re.S).rstrip().rstrip(";").rstrip()
            regular.append("    " + kept.strip() + " ;\n")
            continue
        wiring = wiring.rstrip().rstrip(";")
        if not wiring.strip():
            connections = connections.rstrip().rstrip(";")
        options = " ".join(re.findall(r"\+ USE \w+", connections))
        widths = WIDTHS
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", connections)
        if rule:
            # Hold a net of a non-default rule at the rule's widths. Special
            # wiring carries no rule, so the router keeps only the default
            # spacing from it, and the rule's wider spacing is left to the
            # routing check of the spliced layout.
            if rule.group(1) not in rules:
                raise ValueError(f"net {name}: rule {rule.group(1)} is not in the DEF")
            widths = {layer: width for layer, (width, spacing) in rules[rule.group(1)].items() if layer in WIDTHS}
            widened += 1
        connections = re.sub(r"\+.*", "", connections, flags=re.S).rstrip()
        special.append(f"    {connections.strip()} {options}{special_wiring(name, '+ ROUTED' + wiring, widths)} ;\n")
    missing = touched - {net_name(s) for s in statements(body)}
    if missing:
        raise ValueError(f"touched nets not in the DEF: {', '.join(sorted(missing)[:5])}")
    spec_head, spec_body, spec_tail = sections(head + "NETS 0 ;\n" + "".join(regular) + tail, "SPECIALNETS")
    count = int(re.search(r"SPECIALNETS (\d+)", text).group(1))
    out = (spec_head + f"SPECIALNETS {count + len(special)} ;" + spec_body.rstrip("\n") + "\n" + "".join(special)
           + spec_tail)
    out = re.sub(r"\nNETS \d+ ;", f"\nNETS {len(regular)} ;", out)
    Path(args.out).write_text(out)
    print(f"metal_route: {len(special)} nets held as special wiring ({widened} of a non-default rule, at its widths), "
          f"{len(regular)} touched nets left to route, written to {args.out}")


def splice(args):
    """Put the routed wiring of the touched nets into the patched DEF."""
    touched = set(Path(args.nets).read_text().split())
    routed = {}
    for statement in statements(sections(Path(args.routed).read_text(), "NETS")[1]):
        if net_name(statement) in touched:
            routed[net_name(statement)] = statement
    unrouted = sorted(name for name in touched if "+ ROUTED" not in routed.get(name, ""))
    if unrouted:
        raise ValueError(f"{len(unrouted)} touched nets have no routing: {', '.join(unrouted[:5])}")
    head, body, tail = sections(Path(args.def_path).read_text(), "NETS")
    merged = []
    replaced = 0
    for statement in statements(body):
        name = net_name(statement)
        if name in routed:
            connections = re.sub(r"\+ ROUTED.*", "", statement, flags=re.S).rstrip().rstrip(";").rstrip()
            wiring = routed[name][routed[name].index("+ ROUTED"):].rstrip()
            merged.append(f"    {connections.strip()}\n      {wiring}\n")
            replaced += 1
        else:
            merged.append(statement)
    if replaced != len(touched):
        raise ValueError(f"{replaced} of {len(touched)} touched nets found in {args.def_path}")
    Path(args.out).write_text(head + f"NETS {len(merged)} ;\n" + "".join(merged) + tail)
    print(f"metal_route: {replaced} rerouted nets spliced into {args.out}")


def layer_shapes(text):
    """Every wire and via of the regular nets, by layer, as a count of each shape."""
    vias = {}
    found = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for via in (found.group(1).split(";") if found else []):
        name = re.search(r"-\s+(\S+)", via)
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", via) or re.search(r"\+ RECT (V\d)", via)
        if name and cut:
            vias[name.group(1)] = cut.group(1)
    shapes = {}
    for statement in statements(sections(text, "NETS")[1]):
        name = net_name(statement)
        _, _, wiring = statement.partition("+ ROUTED")
        for segment in re.split(r"\bNEW\b", wiring):
            words = segment.replace("TAPER", " ").split()
            if not words:
                continue
            layer = words[0]
            key = (name, " ".join(words).rstrip(";").strip())
            shapes.setdefault(layer, {}).setdefault(key, 0)
            shapes[layer][key] += 1
            for word in words[1:]:
                standard = re.match(r"VIA(\d)\d", word)
                cut = f"V{standard.group(1)}" if standard else vias.get(word)
                if cut:
                    shapes.setdefault(cut, {}).setdefault((name, word + " " + " ".join(words)), 0)
                    shapes[cut][(name, word + " " + " ".join(words))] += 1
    return shapes


def masks(args):
    """Name the layers whose regular wiring differs between two layouts."""
    before = layer_shapes(Path(args.before).read_text())
    after = layer_shapes(Path(args.after).read_text())
    changed = []
    for layer in sorted(set(before) | set(after), key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
        old = before.get(layer, {})
        new = after.get(layer, {})
        removed = sum(count for key, count in old.items() if new.get(key, 0) < count)
        added = sum(count for key, count in new.items() if old.get(key, 0) < count)
        nets = {key[0] for key in set(old) ^ set(new)}
        print(f"metal_route: {layer:4} {len(old):8d} segments before, {len(new):8d} after, "
              f"{removed:4d} gone, {added:4d} new, on {len(nets)} nets")
        if removed or added:
            changed.append(layer)
    print(f"metal_route: layers that change: {' '.join(changed) if changed else 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold", help=hold.__doc__)
    held.add_argument("def_path")
    held.add_argument("--nets", required=True, help="touched nets, one a line")
    held.add_argument("--top-layer", help="the top layer of the ECO's routes; a touched net above it fails")
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice", help=splice.__doc__)
    spliced.add_argument("def_path", help="the patched DEF")
    spliced.add_argument("--routed", required=True, help="the routed DEF of the held design")
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True)
    compared = commands.add_parser("masks", help=masks.__doc__)
    compared.add_argument("before", help="the base DEF")
    compared.add_argument("after", help="the DEF of the ECO")
    args = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "masks": masks}[args.command](args)
    except (OSError, ValueError) as error:
        print(f"metal_route: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
