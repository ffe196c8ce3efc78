#!/usr/bin/env python3
"""Pin check against the pin plan."""

import argparse
import sys

from pin_plan import PlanError, read_def, read_plan, signal_pins

# Shapes relative to the pin's location, by orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def pin_box(pin):
    """Layer and absolute box of a pin with one shape and one placement."""
    if not pin["placements"]:
        raise ValueError("is not placed")
    if len(pin["shapes"]) != 1 or len(pin["placements"]) != 1:
        raise ValueError(f"has {len(pin['shapes'])} shapes and {len(pin['placements'])} placements, "
                         f"the plan gives one of each")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    _, x, y, orientation = pin["placements"][0]
    if orientation not in ORIENTATIONS:
        raise ValueError(f"has orientation {orientation}, which this check does not read")
    corners = [ORIENTATIONS[orientation](*corner) for corner in ((x1, y1), (x2, y2))]
    xs = sorted(x + corner[0] for corner in corners)
    ys = sorted(y + corner[1] for corner in corners)
    return layer, (xs[0], ys[0], xs[1], ys[1])


def compare(design, plan):
    dbu = design["dbu"]
    pins = signal_pins(design)
    differences = []
    planned = {row["port"]: row for row in plan}

    # Compare each planned pin
    for port, row in planned.items():
        if port not in pins:
            differences.append(f"{port} of the plan is missing")
            continue
        try:
            layer, box = pin_box(pins[port])
        except ValueError as error:
            differences.append(f"{port} {error}")
            continue
        centre = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
        size = ((box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu)
        if layer != row["layer"]:
            differences.append(f"{port} is on {layer}, the plan has {row['layer']}")
        if any(round(value * dbu) != round(planned_value * dbu)
               for value, planned_value in zip(centre, (row["x"], row["y"]))):
            differences.append(f"{port} is at ({centre[0]:.3f}, {centre[1]:.3f}) um, "
                               f"the plan has ({row['x']:.3f}, {row['y']:.3f})")
        if any(round(value * dbu) != round(planned_value * dbu)
               for value, planned_value in zip(size, (row["width"], row["height"]))):
            differences.append(f"{port} is {size[0]:.3f} x {size[1]:.3f} um, "
                               f"the plan has {row['width']:.3f} x {row['height']:.3f}")

    # Find pins that the plan lacks
    for port in sorted(set(pins) - set(planned)):
        differences.append(f"{port} is not in the plan")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", default="flow/pin_plan.tsv", help="pin plan")
    parser.add_argument("defs", nargs="+", metavar="DEF", help="layout to check")
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
    except (OSError, PlanError) as error:
        print(f"check_pins: FAIL {error}")
        return 1
    print(f"check_pins: {args.plan} places {len(plan)} pins")

    failed = 0
    for path in args.defs:
        print(f"check_pins: reading {path}")
        try:
            design = read_def(path, components=False)
        except (OSError, ValueError, IndexError, PlanError) as error:
            print(f"check_pins: FAIL {path}: {error}")
            failed += 1
            continue
        differences = compare(design, plan)
        for difference in differences:
            print(f"check_pins: FAIL {difference}")
        if differences:
            print(f"check_pins: {path} has {len(differences)} differences from the plan")
            failed += 1
        else:
            print(f"check_pins: {path} matches the plan, {len(signal_pins(design))} signal pins")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
