#!/usr/bin/env python3
"""Renders a routed block as a PNG with its clock network highlighted.

The routing and the supply mesh come from the GDS, in a few muted colours; the
macros, the rows and every wire of every CLOCK net come from the database.
The clock nets are coloured by their role in the tree below the clock port
with the most nets; the trees of the other clock ports share one colour."""

import argparse
import collections
import pathlib
import subprocess
import sys
import tempfile

# roles of the clock nets: legend, colour and line width, bottom of the drawing first
ROLES = {
    "loose": ("clock nets reached from no port", 0x8a8a00, 1),
    "gated": ("below the clock gates", 0x2f6fe0, 1),
    "ungated": ("ungated leaf nets", 0xff9a1f, 1),
    "trunk": ("trunk above the gates", 0xe0001b, 3),
    "other": ("tree", 0x00a651, 2),
}

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
GDS_LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def walk_clock_trees(clock_nets):
    """Walks the tree below each clock port breadth first, through every cell that drives a CLOCK net.

    Returns the nets reached, by name, as (port, stage, gated, drives_cells): stage counts the
    cells passed from the port and gated tells whether one of them was a clock gate. Also returns
    the cells passed, by name, as (kind, instance, port, stage, gated) of the net that feeds them;
    kind is "gate" for an ICG and "buffer" otherwise."""
    reached = {}
    clock_cells = {}
    for root in clock_nets:
        ports = [bterm.getName() for bterm in root.getBTerms()]
        if not ports:
            continue
        queue = collections.deque([(root, False, 0)])
        while queue:
            net, gated, stage = queue.popleft()
            if net.getName() in reached:
                continue
            drives_cells = False
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                outputs = [term.getNet() for term in inst.getITerms()
                           if term.isOutputSignal() and term.getNet() and term.getNet().getSigType() == "CLOCK"]
                if not outputs:
                    continue
                drives_cells = True
                is_gate = inst.getMaster().getName().startswith("ICG")
                clock_cells[inst.getName()] = ("gate" if is_gate else "buffer", inst, ports[0], stage, gated)
                queue.extend((output, gated or is_gate, stage + 1) for output in outputs)
            reached[net.getName()] = (ports[0], stage, gated, drives_cells)
    return reached, clock_cells


def dump(database, listing):
    # runs inside openroad -python
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"gds_picture: FAIL {database} holds no block")
    dbu = block.getDbUnitsPerMicron()
    clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    if not clock_nets:
        sys.exit(f"gds_picture: FAIL no net of signal type CLOCK in {database}")

    # one colour a role, one depth a tree
    reached, clock_cells = walk_clock_trees(clock_nets)
    roles = {}
    trees = {}
    depths = {}
    for name, (port, stage, gated, drives_cells) in reached.items():
        if gated:
            roles[name] = "gated"
        else:
            roles[name] = "trunk" if drives_cells else "ungated"
        trees[name] = port
        depths[port] = max(depths.get(port, 0), stage)
    clock_cells = {name: (kind, inst.getBBox()) for name, (kind, inst, *_) in clock_cells.items()}

    # trees other than the largest share one colour
    sizes = collections.Counter(trees.values())
    main_port = sizes.most_common(1)[0][0] if sizes else None
    for net in clock_nets:
        if net.getName() not in trees:
            roles[net.getName()] = "loose"
        elif trees[net.getName()] != main_port:
            roles[net.getName()] = "other"

    with open(listing, "w") as out:
        die = block.getDieArea()
        out.write(f"BLOCK {block.getName()} {main_port} {len(clock_nets)}\n")
        for port, size in sizes.most_common():
            out.write(f"TREE {port} {size} {depths[port]}\n")
        for role, count in collections.Counter(roles.values()).items():
            out.write(f"ROLE {role} {count}\n")
        out.write(f"DIE {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
        for row in block.getRows():
            box = row.getBBox()
            out.write(f"ROW {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                out.write(f"MACRO {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
        for name, (kind, box) in clock_cells.items():
            out.write(f"CELL {kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")

        # wire segments only; the vias of a clock net add nothing at this scale
        segments = 0
        for net in clock_nets:
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        continue
                    box = shape.shape.getBox()
                    layer = shape.shape.getTechLayer().getName()
                    out.write(f"WIRE {roles[net.getName()]} {layer} "
                              f"{box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
                    segments += 1
        if segments == 0:
            sys.exit(f"gds_picture: FAIL the {len(clock_nets)} clock nets of {database} carry no routed wire")


def read_listing(listing):
    facts = {"trees": [], "roles": {}, "rows": [], "macros": [], "cells": collections.defaultdict(list),
             "wires": collections.defaultdict(list)}
    for number, line in enumerate(open(listing), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "BLOCK":
            facts["block"], facts["main_port"], facts["clock_nets"] = fields[1], fields[2], int(fields[3])
        elif kind == "TREE":
            facts["trees"].append((fields[1], int(fields[2]), int(fields[3])))
        elif kind == "ROLE":
            facts["roles"][fields[1]] = int(fields[2])
        elif kind == "DIE":
            facts["die"] = [float(value) for value in fields[1:5]]
        elif kind == "ROW":
            facts["rows"].append([float(value) for value in fields[1:5]])
        elif kind == "MACRO":
            facts["macros"].append([float(value) for value in fields[1:5]])
        elif kind == "CELL":
            facts["cells"][fields[1]].append([float(value) for value in fields[2:6]])
        elif kind == "WIRE":
            facts["wires"][fields[1]].append([float(value) for value in fields[3:7]])
        else:
            sys.exit(f"gds_picture: FAIL cannot parse line {number} of the clock listing: {line.strip()}")
    if "die" not in facts:
        sys.exit("gds_picture: FAIL the clock listing has no die area")
    return facts


def draw(gds, facts, label, picture, width):
    import klayout.db as kdb
    import klayout.lay as lay

    # GDS routing and supply layers only
    layer_map = kdb.LayerMap()
    for name, number in GDS_LAYERS.items():
        layer_map.map(kdb.LayerInfo(number, 0), number)
    options = kdb.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    view = lay.LayoutView()
    index = view.load_layout(str(gds), options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top.name != facts["block"]:
        sys.exit(f"gds_picture: FAIL {gds} holds {top.name}, the database {facts['block']}")
    for name, number in GDS_LAYERS.items():
        if top.dbbox_per_layer(layout.layer(number, 0)).empty():
            sys.exit(f"gds_picture: FAIL {gds} has no {name} ({number}/0) shapes")

    overlay_numbers = {}

    def overlay(name):
        if name not in overlay_numbers:
            overlay_numbers[name] = 1000 + len(overlay_numbers)
        return layout.layer(overlay_numbers[name], 0)

    def put(name, box):
        top.shapes(overlay(name)).insert(kdb.DBox(*box))

    for box in facts["rows"]:
        put("rows", box)
    for box in facts["macros"]:
        put("macros", box)
    for role, boxes in facts["wires"].items():
        for box in boxes:
            put(role, box)

    # clock cells as fixed-size marks centred on the cell
    marks = {"gate": 0.9, "buffer": 0.5}
    for kind, boxes in facts["cells"].items():
        half = marks[kind] / 2
        for x0, y0, x1, y1 in boxes:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            put(kind, (x - half, y - half, x + half, y + half))

    # title above the die
    die_x0, die_y0, die_x1, die_y1 = facts["die"]
    die_width = die_x1 - die_x0
    text_height = die_width / 150
    generator = kdb.TextGenerator.default_generator()

    def write(string, x, y, scale=1.0):
        region = generator.text(string, layout.dbu, text_height * scale / 0.7)
        top.shapes(overlay("text")).insert(region.moved(kdb.DVector(x, y).to_itype(layout.dbu)))
        return region.bbox().width() * layout.dbu

    trees = ", ".join(f"{port} {size} nets {depth} stages deep" for port, size, depth in facts["trees"])
    title_width = write(f"{facts['block']}  {label}", die_x0, die_y1 + 1.8 * text_height, 1.5)
    write(f"{die_width:.0f} x {die_y1 - die_y0:.0f} um, {trees}, {len(facts['cells']['gate'])} clock gates, "
          f"{len(facts['cells']['buffer'])} clock buffers", die_x0 + title_width + 6 * text_height,
          die_y1 + 1.8 * text_height)

    # legend below the die, one swatch a style
    others = ", ".join(port for port, size, depth in facts["trees"] if port != facts["main_port"])
    styles = {
        "rows": ("standard-cell rows", 0xf6f0de, None, True, 1),
        "signal": ("M2-M7 routing", 0xdcdcdc, None, True, 1),
        "macros": ("SRAM macro", 0xc4d6ee, 0x1b2a6b, True, 2),
        "M8": ("M8 supply straps", 0x8cc08c, None, False, 1),
        "M9": ("M9 supply straps", 0xc39ad6, None, False, 1),
        "buffer": ("clock buffer", 0x202020, None, False, 1),
        "gate": ("clock gate (ICG)", 0x000000, None, True, 1),
        "text": ("", 0x000000, None, True, 1),
    }
    owners = {"trunk": facts["main_port"], "ungated": facts["main_port"], "gated": facts["main_port"],
              "other": others, "loose": ""}
    for role, (text, colour, line_width) in ROLES.items():
        if role in facts["roles"]:
            legend = f"{owners[role]} {text} ({facts['roles'][role]})".strip()
            styles[role] = (legend, colour, None, True, line_width)
    order = [role for role in ("trunk", "ungated", "gated", "other", "loose") if role in styles]
    order += ["gate", "buffer", "macros", "rows", "signal", "M8", "M9"]
    columns = 4
    column_width = die_width / columns
    swatch = text_height * 2.2
    for number, name in enumerate(order):
        x = die_x0 + (number % columns) * column_width
        y = die_y0 - (2.4 + 2.0 * (number // columns)) * text_height
        put(name, (x, y, x + swatch, y + text_height))
        write(styles[name][0], x + swatch + text_height * 0.8, y)

    # layer properties, drawn bottom first
    def show(source, name):
        _, colour, frame, fill, line_width = styles[name]
        props = lay.LayerPropertiesNode()
        props.source = source
        props.fill_color = colour
        props.frame_color = colour if frame is None else frame
        props.dither_pattern = 0 if fill else 1
        props.width = line_width
        view.insert_layer(view.end_layers(), props)

    def overlay_source(name):
        return f"{overlay_numbers[name]}/0@{index + 1}"

    view.clear_layers()
    for name in ["rows", "signal", "macros", "M8", "M9", *(role for role in ROLES if role in styles), "buffer", "gate"]:
        show(overlay_source(name), name)
        if name in GDS_LAYERS:
            show(f"{GDS_LAYERS[name]}/0@{index + 1}", name)
        elif name == "signal":
            for layer in ROUTING_LAYERS:
                show(f"{GDS_LAYERS[layer]}/0@{index + 1}", name)
    show(overlay_source("text"), "text")

    box = top.dbbox()
    height = round(width * box.height() / box.width())
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    # The SRAMs are ghost cells in the merged GDS, with no layout of their own;
    # their frames would carry the cell name across the picture.
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    view.zoom_box(box.enlarged(die_width * 0.01, die_width * 0.01))
    picture.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(picture), width, height)
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=pathlib.Path, required=True, help="routed database, 6_final.odb")
    parser.add_argument("--gds", type=pathlib.Path, help="its GDS, 6_final.gds")
    parser.add_argument("--label", default="", help="text after the block name in the title")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--dump", type=pathlib.Path, help="write the clock listing only (inside openroad)")
    args = parser.parse_args()

    if not args.odb.is_file():
        sys.exit(f"gds_picture: FAIL no database {args.odb}")
    if args.dump:
        dump(args.odb, args.dump)
        return
    if args.gds is None or args.out is None:
        parser.error("--gds and --out are required")
    if not args.gds.is_file():
        sys.exit(f"gds_picture: FAIL no GDS {args.gds}")

    with tempfile.TemporaryDirectory() as folder:
        listing = pathlib.Path(folder) / "clock.txt"
        command = ["openroad", "-python", "-no_splash", "-exit", str(pathlib.Path(__file__).resolve()),
                   "--odb", str(args.odb.resolve()), "--dump", str(listing)]
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0 or not listing.exists():
            sys.stderr.write(result.stderr)
            sys.exit(f"gds_picture: FAIL openroad wrote no clock listing (exit {result.returncode})")
        facts = read_listing(listing)
    height = draw(args.gds, facts, args.label, args.out, args.width)
    print(f"gds_picture: {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
