import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_map(path):
    """Drawn and pin layers of each routing layer, from the LEF/DEF layer map: {name: ((layer, type), (layer, type))}."""
    drawn, pins = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or fields[0] == "NAME":
            continue
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if "NET" in purposes:
            drawn[name] = (layer, datatype)
        elif "PIN" in purposes:
            pins[name] = (layer, datatype)
    return {name: (drawn[name], pins[name]) for name in drawn.keys() & pins.keys()}


def main():
    parser = argparse.ArgumentParser(description="Merges a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's LEF list is empty and would count from the DEF's folder, so the LEFs are named in full here
    tech = db.Technology()
    tech.load(str(Path(args.lyt).resolve()))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    lefdef.read_lef_with_def = False
    map_file = Path(tech.base_path()) / lefdef.map_file
    lefdef.map_file = str(map_file)

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # cell abstracts from the LEFs give way to the real layouts; vias stay as the DEF drew them
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]

    # the DEF's pins land on the pin datatype alone, where the rule deck does not count them as metal
    copied = 0
    for name, (drawn, pin) in sorted(read_map(map_file).items()):
        pin_index = merged.find_layer(*pin)
        if pin_index is None:
            continue
        drawn_index = merged.layer(*drawn)
        missing = db.Region(top.shapes(pin_index)) - db.Region(top.shapes(drawn_index))
        if not missing.is_empty():
            top.shapes(drawn_index).insert(missing)
            copied += missing.count()
            print(f"gds: {missing.count()} pin shapes of {name} copied from {pin[0]}/{pin[1]} to {drawn[0]}/{drawn[1]}")

    merged.write(args.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"gds: {args.out}, {cells} cells, {copied} pin shapes copied to their drawn layers")
    for name in empty:
        print(f"gds: cell {name} has no layout")
    for name in orphans:
        print(f"gds: cell {name} is placed nowhere")
    return 1 if empty or orphans else 0


if __name__ == "__main__":
    sys.exit(main())
