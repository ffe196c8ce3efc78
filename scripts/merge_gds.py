"""Stream the final DEF to GDS with the kit's cells."""

import argparse
import os
import sys
import time
from pathlib import Path

import klayout.db as db

# The kit has no layout for these macros, so they stay as empty cells of their names.
EMPTY_MACROS = ("fakeram_256x128", "fakeregfile_128x64")
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def parse_arguments():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/flow/final/nephrite_pe.def"))
    parser.add_argument("--out", type=Path, default=Path("build/flow/final/nephrite_pe.gds"))
    parser.add_argument("--top", default="nephrite_pe")
    parser.add_argument("--platform", type=Path, default=platform)
    return parser.parse_args()


def load_options(platform):
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lef = platform / "lef"
    # Give every LEF by its full path, because the technology's own path counts from the DEF's folder.
    options.lefdef_config.lef_files = [str(lef / "asap7_tech_1x_201209.lef")] + [
        str(lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
    ] + [str(lef / f"{macro}.lef") for macro in EMPTY_MACROS]
    return technology.dbu, options


def main():
    arguments = parse_arguments()
    started = time.time()
    dbu, options = load_options(arguments.platform)

    # Read the DEF
    layout = db.Layout()
    layout.dbu = dbu
    print(f"merge_gds: reading {arguments.def_file}", flush=True)
    layout.read(str(arguments.def_file), options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

    # Empty the abstracts of the placed cells, keeping the DEF's vias
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            masters.add(cell.name)
    print(f"merge_gds: {len(masters)} masters placed, {top.child_instances()} cell and via instances", flush=True)

    # Add the kit's cell layouts
    for vt in ("R", "L", "SL"):
        path = arguments.platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"
        print(f"merge_gds: reading {path.name}", flush=True)
        layout.read(str(path))

    # Check that only the macros are left without layout
    empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
    unexpected = [name for name in empty if name not in EMPTY_MACROS]
    if unexpected:
        sys.exit(f"merge_gds: no layout for {len(unexpected)} masters: {', '.join(unexpected[:10])}")
    print(f"merge_gds: kept without layout: {', '.join(empty) or 'none'}", flush=True)

    # Copy the top's pin shapes onto the drawn datatype
    # The deck reads metal on datatype 0 only, and the DEF reader puts a pin on 251 alone.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            drawn = layout.layer(info.layer, DRAWN_DATATYPE)
            shapes = top.shapes(index)
            copied += shapes.size()
            top.shapes(drawn).insert(shapes)
    print(f"merge_gds: copied {copied} pin shapes to datatype {DRAWN_DATATYPE}", flush=True)

    # Keep the top and what it places
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(arguments.top).copy_tree(top)
    vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        sys.exit("merge_gds: the GDS holds no via cells, so the technology LEF was not applied")

    # Write the GDS
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    final.write(str(arguments.out))
    print(f"merge_gds: {final.cells()} cells, {vias} via cells, wrote {arguments.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
