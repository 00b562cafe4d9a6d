#!/usr/bin/env python3
"""Draws the placed instances of a database coloured by their top-level unit, as a PNG.

With --mark, the instances named in the first column of a tab-separated file
(a header line first, as in an ECO round's list of swaps) are drawn in black
and enlarged by about one micron, so that single cells show at this scale."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

COLOURS = {
    "macro": 0x404040,
    "u_admit": 0xd62728,
    "u_index_table": 0x17becf,
    "u_context_state": 0x1f77b4,
    "u_ready_queue": 0x2ca02c,
    "u_issue": 0x8c564b,
    "u_writeback": 0xe377c2,
    "u_reorder": 0xff7f0e,
    "u_csr": 0x9467bd,
    "top": 0x7f7f7f,
    "marked": 0x000000,
}


def dump(database, listing, marked=None):
    # runs inside openroad -python
    import odb

    names = set()
    if marked:
        lines = open(marked).read().splitlines()[1:]
        names = {line.split("\t")[0] for line in lines if line.strip()}
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    with open(listing, "w") as out:
        die = block.getDieArea()
        out.write(f"DIE {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            # the database escapes brackets in hierarchical names, the swap lists don't
            name = inst.getName().replace("\\", "")
            if master.isBlock():
                unit = "macro"
            elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
                continue
            else:
                unit = name.split("/")[0] if "/" in name else "top"
            box = inst.getBBox()
            if name in names:
                grow = db.getTech().getDbUnitsPerMicron()
                out.write(f"marked {box.xMin() - grow} {box.yMin() - grow} {box.xMax() + grow} {box.yMax() + grow}\n")
                names.discard(name)
                continue
            out.write(f"{unit} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        if names:
            raise SystemExit(f"unit_picture: {len(names)} marked instances not in the database, first {sorted(names)[0]}")


def draw(listing, picture, width):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    top = layout.create_cell("placement")
    layers = {unit: layout.layer(number + 1, 0) for number, unit in enumerate(COLOURS)}
    outline = layout.layer(100, 0)
    for line in open(listing):
        unit, x0, y0, x1, y1 = line.split()
        box = kdb.Box(int(x0), int(y0), int(x1), int(y1))
        if unit == "DIE":
            top.shapes(outline).insert(box)
        else:
            top.shapes(layers.get(unit, layers["top"])).insert(box)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.max_hier()
    for number, (unit, colour) in enumerate(COLOURS.items()):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@{index + 1}"
        props.fill_color = props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"100/0@{index + 1}"
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(str(picture), width, width // 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--dump", type=pathlib.Path, help="write the instance listing only (inside openroad)")
    parser.add_argument("--mark", type=pathlib.Path, help="tab-separated file whose first column names instances to mark")
    args = parser.parse_args()
    if args.dump:
        dump(args.database, args.dump, args.mark)
        return
    with tempfile.TemporaryDirectory() as folder:
        listing = pathlib.Path(folder) / "instances.txt"
        command = ["openroad", "-python", "-no_splash", "-exit", __file__, str(args.database), "--dump", str(listing)]
        if args.mark:
            command += ["--mark", str(args.mark.resolve())]
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
        if not listing.exists():
            sys.exit("unit_picture: openroad wrote no instance listing")
        draw(listing, args.out, args.width)
    print(f"unit_picture: {args.out}")


if __name__ == "__main__":
    main()
