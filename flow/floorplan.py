#!/usr/bin/env python3
"""Floorplan generator for Mindanao-SCHED."""

import argparse
import math
import pathlib
import re
import sys

UTILIZATION = 0.52
ASPECT = 4.0

# ASAP7 grids (um)
ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048

# The core sits 2.16 um inside the die on every side. That is eight rows and a
# whole number of sites and of M4 and M5 tracks, so macros flush with the core
# edge land on the tracks.
MARGIN = 2.16
CHANNEL = 5.0

# Soft placement blockage along each macro's pin edge (the west edge, with
# every signal pin on M4), reaching past the macro's inner end, where the
# channels between the south and north rows meet. Global routing of the first
# full pass overflowed at exactly these corners and pin edges.
PIN_KEEPOUT = 3.0
CORNER_REACH = 3.0

# memories: master, instance pattern, edge
MEMORIES = {
    "index table": ("fakeregfile_64x64", r"u_index_table/", "north"),
    "operand store": ("fakeregfile_128x64", r"u_operand/", "south"),
    "link memory": ("fakeregfile_128x64", r"u_link/", "south"),
    "header store": ("fakeregfile_128x64", r"u_header/", "north"),
    "result store": ("fakeregfile_128x64", r"u_result/", "south"),
}

# Regions as fractions of the core width, with their macros west to east.
REGIONS = [
    ((0.12, 0.48), ["index table"] * 4),
    ((0.48, 0.75), ["operand store"] * 2 + ["link memory"] * 2),
    ((0.75, 1.00), ["header store", "result store"] * 2),
]

# Pin edges as fractions of that edge, matched on the port name.
PINS = [
    ("north", (0.12, 0.48), r"desc_(valid|ready|data)"),
    ("south", (0.48, 0.75), r"issue_(valid|data|credit)|wb_(valid|tag|result)"),
    ("east", (0.05, 0.95), r"retire_(valid|ready|data)"),
    ("west", (0.05, 0.95), r"h\w+|core_clk|core_rst_n|scan_\w+|test_mode"),
]


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def lef_size(path, master):
    text = path.read_text()
    block = re.search(rf"MACRO {master}\b(.*?)END {master}\b", text, re.S)
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1)).groups()
    return float(width), float(height)


def lib_area(path, master):
    text = path.read_text()
    return float(re.search(rf"cell\s*\(\s*{master}\s*\)\s*{{\s*area\s*:\s*([\d.]+)", text).group(1))


def synthesized(stat, netlist, masters):
    """Standard-cell area (stat's total less the macros' Liberty area) and macro counts."""
    top_area = float(re.search(r"Chip area for top module '\\mindanao_sched':\s*([\d.]+)", stat.read_text()).group(1))
    text = netlist.read_text()
    counts = {master: len(re.findall(rf"^\s*{master}\s+\S+\s*\(", text, re.M)) for master in masters}
    return top_area, counts


def scan_swap_area(netlist, platform):
    """Area that the scan swap adds: SDFH less DFFHQN of the same drive and Vt, by LEF size, per flop."""
    found = re.findall(r"^\s*DFFHQN(x[123])_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", netlist.read_text(), re.M)
    counts = {}
    for drive, vt in found:
        counts[(drive, vt)] = counts.get((drive, vt), 0) + 1
    increase = {}
    for drive, vt in counts:
        lef = platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        scan_width, scan_height = lef_size(lef, f"SDFH{drive}_ASAP7_75t_{vt}")
        plain_width, plain_height = lef_size(lef, f"DFFHQN{drive}_ASAP7_75t_{vt}")
        increase[(drive, vt)] = scan_width * scan_height - plain_width * plain_height
    return counts, increase


def top_ports(netlist):
    text = netlist.read_text()
    body = re.search(r"^module mindanao_sched\b.*?^endmodule", text, re.M | re.S).group(0)
    ports = []
    for msb, lsb, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            ports += [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
        else:
            ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", type=pathlib.Path, required=True, help="Yosys synth_stat.txt")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="1_2_yosys.v")
    parser.add_argument("--platform", type=pathlib.Path, required=True, help="ORFS asap7 platform folder")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for floorplan.mk, macros.tcl, pins.tcl")
    args = parser.parse_args()

    masters = sorted({master for master, _, _ in MEMORIES.values()})
    sizes = {master: lef_size(args.platform / "lef" / f"{master}.lef", master) for master in masters}
    liberty = {master: lib_area(args.platform / "lib" / "NLDM" / f"{master}.lib", master) for master in masters}
    top_area, counts = synthesized(args.stat, args.netlist, masters)

    # area
    macro_liberty = sum(counts[master] * liberty[master] for master in masters)
    cell_area = top_area - macro_liberty
    macro_area = sum(counts[master] * sizes[master][0] * sizes[master][1] for master in masters)
    print(f"standard cells      {cell_area:10.1f} um2 (synthesis)")

    # The flops become scan flops right after the floorplan, so the starting
    # utilization counts them at their scan size.
    flops, increase = scan_swap_area(args.netlist, args.platform)
    scan_area = sum(flops[key] * increase[key] for key in flops)
    for drive, vt in sorted(flops):
        print(f"scan swap           {flops[(drive, vt)]:6d} DFFHQN{drive}_{vt} x {increase[(drive, vt)]:.4f} um2 "
              f"(SDFH{drive} less DFFHQN{drive} in the LEF)")
    print(f"scan swap           {scan_area:10.1f} um2")
    if not flops:
        sys.exit("floorplan: the netlist holds no DFFHQN flops for the scan swap")
    cell_area += scan_area
    print(f"standard cells      {cell_area:10.1f} um2 (after the scan swap)")

    for master in masters:
        width, height = sizes[master]
        print(f"{master:20s}{counts[master]:3d} x {width:.2f} x {height:.2f} um")
    print(f"macros              {macro_area:10.1f} um2")
    core_target = (cell_area + macro_area) / UTILIZATION
    print(f"core at {UTILIZATION:.0%}          {core_target:10.1f} um2")

    # A 4:1 die around a core of that area solves (4h - 2m)(h - 2m) = area.
    m = MARGIN
    a, b, c = ASPECT, -(2 * ASPECT * m + 2 * m), 4 * m * m - core_target
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = round((die_height - 2 * m) / (8 * ROW)) * 8 * ROW
    core_width = snap(core_target / core_height, 8 * SITE, up=True)
    die_width = core_width + 2 * m
    die_height = core_height + 2 * m
    core = (m, m, m + core_width, m + core_height)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"die                 {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.2f}")
    print(f"core                {core_width:.3f} x {core_height:.3f} um at ({core[0]}, {core[1]}), "
          f"utilization {utilization:.1%}")

    # Macros: equal gaps in each region, one west of every macro, so that the
    # region's last macro ends on the region's east boundary.
    slots = {memory: [] for memory in MEMORIES}
    placed = []
    for (start, end), memories in REGIONS:
        widths = [sizes[MEMORIES[memory][0]][0] for memory in memories]
        left = core[0] + start * core_width
        right = core[0] + end * core_width
        gap = (right - left - sum(widths)) / len(memories)
        x = left
        for memory in memories:
            master, _, edge = MEMORIES[memory]
            width, height = sizes[master]
            x += gap
            origin_x = snap(x, 8 * SITE)
            if edge == "south":
                origin_y = core[1]
            else:
                # The west-edge M4 pins are on track when the origin is on the
                # M4 grid, which can leave the top a few nm under the core edge.
                origin_y = snap(core[3] - height, M4_PITCH)
            slots[memory].append((origin_x, origin_y, "R0"))
            placed.append((origin_x, origin_y, origin_x + width, origin_y + height, memory, edge))
            x += width

    print("macros, west to east")
    for lx, ly, ux, uy, memory, edge in placed:
        print(f"  {memory:14s} {edge:5s} x {lx:8.3f} to {ux:8.3f}   y {ly:7.3f} to {uy:7.3f}")

    # one macro per column, a clear channel west of each
    placed.sort()
    for index, (lx, ly, ux, uy, memory, edge) in enumerate(placed):
        west = max([other[2] for other in placed[:index]] + [core[0]])
        channel = lx - west
        print(f"  channel west of {memory} ({edge}) {channel:6.2f} um")
        if channel < CHANNEL:
            sys.exit(f"floorplan: the channel west of {memory} ({edge}) is {channel:.2f} um, under {CHANNEL} um")
        if uy > core[3] + 1e-6 or ly < core[1] - 1e-6 or ux > core[2] + 1e-6:
            sys.exit(f"floorplan: {memory} ({edge}) leaves the core")

    # pins
    ports = top_ports(args.netlist)
    sides = {edge: [] for edge, _, _ in PINS}
    for port in ports:
        edge = next((edge for edge, _, pattern in PINS if re.fullmatch(pattern, port.split("[")[0])), None)
        if edge is None:
            sys.exit(f"floorplan: port {port} has no edge")
        sides[edge].append(port)
    print("pins")
    ranges = {}
    for edge, (start, end), _ in PINS:
        length = die_width if edge in ("north", "south") else die_height
        ranges[edge] = (round(start * length, 3), round(end * length, 3))
        print(f"  {edge:5s} {len(sides[edge]):4d} pins on {ranges[edge][0]:.2f} to {ranges[edge][1]:.2f} um")

    # outputs
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py from the synthesized area\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    lines = ["# Generated by flow/floorplan.py: macros by master and instance name", "",
             "proc place_memories {master pattern slots} {",
             "  set found {}",
             "  foreach inst [[ord::get_db_block] getInsts] {",
             "    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {",
             "      lappend found [$inst getName]",
             "    }",
             "  }",
             "  set found [lsort -dictionary $found]",
             "  if {[llength $found] != [llength $slots]} {",
             "    error \"floorplan: [llength $found] instances of $master match $pattern, for [llength $slots] slots\"",
             "  }",
             "  foreach name $found slot $slots {",
             "    lassign $slot x y orient",
             "    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact",
             "    puts \"placed $name at $x $y $orient\"",
             "  }",
             "}", ""]
    for memory, (master, pattern, _) in MEMORIES.items():
        lines.append(f"# {memory}")
        slot_text = " ".join(f"{{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in slots[memory])
        lines.append(f"place_memories {master} {{{pattern}}} {{{slot_text}}}")
        lines.append("")
    lines += ["# soft placement blockages along the pin edges", "set block [ord::get_db_block]",
              "set dbu [$block getDbUnitsPerMicron]"]
    for lx, ly, ux, uy, memory, edge in placed:
        bx0 = max(core[0], lx - PIN_KEEPOUT)
        bx1 = min(core[2], ux + 1.0)
        if edge == "south":
            end = (bx0, uy, bx1, min(core[3], uy + CORNER_REACH))
        else:
            end = (bx0, max(core[1], ly - CORNER_REACH), bx1, ly)
        lines.append(f"# {memory} ({edge}): pin edge, then inner end")
        for x0, y0, x1, y1 in ((bx0, ly, lx, uy), end):
            lines.append(f"[odb::dbBlockage_create $block [expr {{round({x0:.3f} * $dbu)}}] "
                         f"[expr {{round({y0:.3f} * $dbu)}}] [expr {{round({x1:.3f} * $dbu)}}] "
                         f"[expr {{round({y1:.3f} * $dbu)}}]] setSoft")
    lines.append("")
    (args.out / "macros.tcl").write_text("\n".join(lines))

    lines = ["# Generated by flow/floorplan.py: pins by edge", ""]
    for edge, _, _ in PINS:
        side = {"north": "top", "south": "bottom", "east": "right", "west": "left"}[edge]
        start, end = ranges[edge]
        lines.append(f"set_io_pin_constraint -region {side}:{start:.3f}-{end:.3f} -pin_names {{{' '.join(sides[edge])}}}")
    (args.out / "pins.tcl").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
