#!/usr/bin/env python3
"""Draws the clock tree of a placed block over its unit colouring, as a PNG.

Meant for the databases before detailed routing (4_cts.odb, 5_1_grt.odb), whose
clock nets carry no wire yet: each clock net is drawn as a star from its driver
pin to its load pins, coloured by its level below the clock port. Level 1 is the
net on the port; the nets below the clock gates take a blue scale of their own.
Clock buffers are squares in the colour of the net that feeds them, clock gates
black squares."""

import argparse
import collections
import pathlib
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow" / "scripts"))
import gds_picture  # noqa: E402
import unit_picture  # noqa: E402

# sequential scales, root end first
TREE_SCALE = [0x67000d, 0xb2182b, 0xe0402a, 0xf47a28, 0xf4a81c, 0xe8c800]
GATED_SCALE = [0x08306b, 0x1660b0, 0x3a8ed6, 0x74b9ea]


def dump(database, listing, port):
    # runs inside openroad -python
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"tree_picture: FAIL {database} holds no block")
    dbu = block.getDbUnitsPerMicron()
    clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    if not clock_nets:
        sys.exit(f"tree_picture: FAIL no net of signal type CLOCK in {database}")
    root = block.findBTerm(port)
    if root is None or root.getNet() is None or root.getNet().getSigType() != "CLOCK":
        sys.exit(f"tree_picture: FAIL no clock port {port} on a CLOCK net in {database}")

    reached, clock_cells = gds_picture.walk_clock_trees(clock_nets)

    def group(tree_port, gated):
        if tree_port is None:
            return "loose"
        if tree_port != port:
            return "other"
        return "gated" if gated else "tree"

    def point(found, x, y):
        return f"{x / dbu} {y / dbu}" if found else None

    with open(listing, "w") as out:
        die = block.getDieArea()
        out.write(f"BLOCK {block.getName()} {port} {dbu}\n")
        out.write(f"DIE {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")

        # one star a net, driver pin to load pins
        nets = collections.Counter()
        for net in clock_nets:
            tree_port, stage, gated, drives_cells = reached.get(net.getName(), (None, 0, False, False))
            driver = None
            loads = []
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = point(*iterm.getAvgXY())
                elif iterm.isInputSignal():
                    loads.append(point(*iterm.getAvgXY()))
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    driver = point(*bterm.getFirstPinLocation())
                else:
                    loads.append(point(*bterm.getFirstPinLocation()))
            if driver is None:
                continue
            net_group = group(tree_port, gated)
            nets[(net_group, stage + 1)] += 1
            for load in loads:
                if load is not None:
                    out.write(f"EDGE {net_group} {stage + 1} {int(drives_cells)} {driver} {load}\n")

        for (net_group, level), count in nets.items():
            out.write(f"NETS {net_group} {level} {count}\n")
        for tree_port in sorted({tree_port for tree_port, *_ in reached.values()} - {port}):
            out.write(f"OTHER {tree_port}\n")

        for kind, inst, tree_port, stage, gated in clock_cells.values():
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
            out.write(f"CELL {kind} {group(tree_port, gated)} {stage + 1} {x} {y}\n")


def read_listing(listing):
    facts = {"edges": collections.defaultdict(list), "cells": collections.defaultdict(list), "nets": {}, "others": []}
    for number, line in enumerate(open(listing), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "BLOCK":
            facts["block"], facts["port"], facts["dbu"] = fields[1], fields[2], int(fields[3])
        elif kind == "DIE":
            facts["die"] = [float(value) for value in fields[1:5]]
        elif kind == "EDGE":
            key = (fields[1], int(fields[2]), fields[3] == "1")
            facts["edges"][key].append([float(value) for value in fields[4:8]])
        elif kind == "NETS":
            facts["nets"][(fields[1], int(fields[2]))] = int(fields[3])
        elif kind == "OTHER":
            facts["others"].append(fields[1])
        elif kind == "CELL":
            key = (fields[1], fields[2], int(fields[3]))
            facts["cells"][key].append([float(value) for value in fields[4:6]])
        else:
            sys.exit(f"tree_picture: FAIL cannot parse line {number} of the tree listing: {line.strip()}")
    if "die" not in facts:
        sys.exit("tree_picture: FAIL the tree listing has no die area")
    if not any(group == "tree" for group, level, trunk in facts["edges"]):
        sys.exit(f"tree_picture: FAIL no clock net below {facts['port']} reaches a load")
    return facts


def read_units(listing):
    boxes = collections.defaultdict(list)
    for number, line in enumerate(open(listing), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"tree_picture: FAIL cannot parse line {number} of the instance listing: {line.strip()}")
        if fields[0] == "DIE":
            continue
        unit = fields[0] if fields[0] in unit_picture.COLOURS else "top"
        boxes[unit].append([int(value) for value in fields[1:5]])
    return boxes


def blend(colour, other, share):
    channels = []
    for shift in (16, 8, 0):
        first, second = (colour >> shift) & 0xff, (other >> shift) & 0xff
        channels.append(round(first + (second - first) * share))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def shade(scale, levels):
    # spreads the scale's anchors over the levels, root end first
    if len(levels) == 1:
        return {levels[0]: scale[0]}
    colours = {}
    for number, level in enumerate(levels):
        position = number / (len(levels) - 1) * (len(scale) - 1)
        anchor = min(int(position), len(scale) - 2)
        colours[level] = blend(scale[anchor], scale[anchor + 1], position - anchor)
    return colours


def draw(facts, units, label, picture, width):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 1.0 / facts["dbu"]
    top = layout.create_cell(facts["block"])
    styles = {}

    def style(name, colour, frame=None, fill=True, line_width=1):
        styles[name] = (len(styles) + 1, colour, colour if frame is None else frame, fill, line_width)
        return layout.layer(styles[name][0], 0)

    # unit colouring, washed out
    for unit, colour in unit_picture.COLOURS.items():
        if unit in units and unit != "macro":
            layer = style(unit, blend(colour, 0xffffff, 0.62))
            for box in units[unit]:
                top.shapes(layer).insert(kdb.Box(*box))
    layer = style("macro", 0xd4d4d4, 0x404040, line_width=2)
    for box in units.get("macro", []):
        top.shapes(layer).insert(kdb.Box(*box))
    die_x0, die_y0, die_x1, die_y1 = facts["die"]
    top.shapes(style("die", 0x000000, fill=False)).insert(kdb.DBox(die_x0, die_y0, die_x1, die_y1))

    # levels of the port's tree and of the nets below its gates
    levels = {group: sorted({level for kind, level, trunk in facts["edges"] if kind == group})
              for group in ("tree", "gated")}
    colours = {("tree", level): colour for level, colour in shade(TREE_SCALE, levels["tree"]).items()}
    colours.update({("gated", level): colour for level, colour in shade(GATED_SCALE, levels["gated"]).items()})
    for group in ("loose", "other"):
        for level in {level for kind, level, trunk in facts["edges"] if kind == group}:
            colours[(group, level)] = gds_picture.ROLES[group][1]

    # leaf nets first and the root last, so that the trunk stays on top; the few
    # nets of the first four levels get the widest line
    def line_width(group, level, trunk):
        if group in ("loose", "other") or not trunk:
            return 1
        return 3 if level <= 4 else 2

    for key in sorted(facts["edges"], key=lambda key: (key[0] in ("tree", "gated"), key[2], -key[1])):
        group, level, trunk = key
        layer = style(("edge", *key), colours[(group, level)], line_width=line_width(*key))
        for x0, y0, x1, y1 in facts["edges"][key]:
            top.shapes(layer).insert(kdb.DEdge(x0, y0, x1, y1))

    # cell marks centred on the cell, buffers in the colour of the net feeding them
    sizes = {"buffer": 1.0, "gate": 1.2}
    for key in sorted(facts["cells"], key=lambda key: (key[0] == "gate", -key[2])):
        kind, group, level = key
        colour = 0x000000 if kind == "gate" else colours.get((group, level), 0x000000)
        layer = style(("cell", *key), colour, 0x000000)
        half = sizes[kind] / 2
        for x, y in facts["cells"][key]:
            top.shapes(layer).insert(kdb.DBox(x - half, y - half, x + half, y + half))

    # counts for the title
    buffers = collections.Counter()
    gates = collections.Counter()
    others = collections.Counter()
    for (kind, group, level), points in facts["cells"].items():
        if group in ("tree", "gated"):
            (gates if kind == "gate" else buffers)[level] += len(points)
        else:
            others[kind] += len(points)
    nets = collections.Counter()
    for (group, level), count in facts["nets"].items():
        nets[group] += count

    # title above the die
    die_width = die_x1 - die_x0
    text_height = die_width / 150
    generator = kdb.TextGenerator.default_generator()
    text_layer = style("text", 0x000000)

    def lettering(string, scale=1.0):
        return generator.text(string, layout.dbu, text_height * scale / 0.7)

    def write(string, x, y, scale=1.0):
        region = lettering(string, scale)
        top.shapes(text_layer).insert(region.moved(kdb.DVector(x, y).to_itype(layout.dbu)))
        return region.bbox().width() * layout.dbu

    port = facts["port"]
    per_level = " ".join(f"{level}:{buffers[level]}" for level in sorted(buffers)) or "none"
    gate_levels = ""
    if gates:
        gate_levels = f" fed by level {min(gates)}" if len(gates) == 1 else f" fed by levels {min(gates)}-{max(gates)}"
    title_width = write(f"{facts['block']}  {label}", die_x0, die_y1 + 4.2 * text_height, 1.5)
    write(f"{die_width:.0f} x {die_y1 - die_y0:.0f} um, {port} tree {max(levels['tree'] + levels['gated'])} "
          f"levels, {nets['tree'] + nets['gated']} nets, {sum(gates.values())} clock gates{gate_levels}",
          die_x0 + title_width + 4 * text_height, die_y1 + 4.2 * text_height)
    write(f"clock buffers per level {per_level} ({sum(buffers.values())})", die_x0, die_y1 + 1.6 * text_height)

    # legend below the die: one column a level, so that both scales line up
    swatch = text_height * 2.2
    y = die_y0 - 2.6 * text_height
    scale_x0 = die_x0 + 24 * text_height
    all_levels = sorted(set(levels["tree"]) | set(levels["gated"]))
    step = min(swatch + 4.5 * text_height, (die_x1 - scale_x0) / len(all_levels))
    for group, text in (("tree", f"{port} level"), ("gated", "below clock gates, level")):
        if not levels[group]:
            continue
        write(text, die_x0, y)
        for level in levels[group]:
            x = scale_x0 + all_levels.index(level) * step
            layer = style(("legend", group, level), colours[(group, level)])
            top.shapes(layer).insert(kdb.DBox(x, y, x + swatch, y + text_height))
            write(str(level), x + swatch + 0.6 * text_height, y)
        y -= 2.0 * text_height

    # marks, other trees and units, wrapped at the die width
    middle = levels["tree"][len(levels["tree"]) // 2]
    gate_word = "gate" if others["gate"] == 1 else "gates"
    rows = [[(style(("legend", "buffer"), colours[("tree", middle)], 0x000000),
              "clock buffer, in the colour of the net feeding it"),
             (style(("legend", "gate"), 0x000000), "clock gate (ICG)"),
             (layout.layer(styles["macro"][0], 0), "SRAM macro")]]
    if nets["other"]:
        rows[0].append((style(("legend", "other"), gds_picture.ROLES["other"][1]),
                        f"{', '.join(facts['others'])} tree: {nets['other']} nets, {others['buffer']} buffers, "
                        f"{others['gate']} clock {gate_word}"))
    if nets["loose"]:
        rows[0].append((style(("legend", "loose"), gds_picture.ROLES["loose"][1]),
                        f"clock nets reached from no port: {nets['loose']}"))
    rows.append([(layout.layer(styles[unit][0], 0), unit)
                 for unit in unit_picture.COLOURS if unit in styles and unit != "macro"])
    for row in rows:
        x = die_x0
        for layer, text in row:
            entry_width = swatch + 0.8 * text_height + lettering(text).bbox().width() * layout.dbu
            if x > die_x0 and x + entry_width > die_x1:
                x = die_x0
                y -= 2.0 * text_height
            top.shapes(layer).insert(kdb.DBox(x, y, x + swatch, y + text_height))
            write(text, x + swatch + 0.8 * text_height, y)
            x += entry_width + 4 * text_height
        y -= 2.0 * text_height

    # layer properties, drawn in the order they were made
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.max_hier()
    view.clear_layers()
    for number, colour, frame, fill, pixels in sorted(styles.values()):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = frame
        props.dither_pattern = 0 if fill else 1
        props.width = pixels
        view.insert_layer(view.end_layers(), props)

    box = top.dbbox()
    height = round(width * box.height() / box.width())
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(box.enlarged(die_width * 0.01, die_width * 0.01))
    picture.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(picture), width, height)
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=pathlib.Path, required=True, help="placed database, 4_cts.odb or later")
    parser.add_argument("--port", default="core_clk", help="clock port the levels are counted from")
    parser.add_argument("--label", default="", help="text after the block name in the title")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--dump", type=pathlib.Path, help="write the listings into this folder only (inside openroad)")
    args = parser.parse_args()

    if not args.odb.is_file():
        sys.exit(f"tree_picture: FAIL no database {args.odb}")
    if args.dump:
        dump(args.odb, args.dump / "tree.txt", args.port)
        unit_picture.dump(args.odb, args.dump / "instances.txt")
        return
    if args.out is None:
        parser.error("--out is required")

    with tempfile.TemporaryDirectory() as folder:
        command = ["openroad", "-python", "-no_splash", "-exit", str(pathlib.Path(__file__).resolve()),
                   "--odb", str(args.odb.resolve()), "--port", args.port, "--dump", folder]
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        listings = [pathlib.Path(folder) / "tree.txt", pathlib.Path(folder) / "instances.txt"]
        if result.returncode != 0 or not all(listing.exists() for listing in listings):
            sys.stderr.write(result.stderr)
            sys.exit(f"tree_picture: FAIL openroad wrote no tree listing (exit {result.returncode})")
        facts = read_listing(listings[0])
        units = read_units(listings[1])
    height = draw(facts, units, args.label, args.out, args.width)
    print(f"tree_picture: {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
