#!/usr/bin/env python3
"""Joins the clock tables of scripts/clock_power.tcl at SS and TT into one table by tree level."""

import argparse
import collections
import csv
import pathlib
import sys


def read(path):
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows:
        sys.exit(f"clock_power_table: {path} holds no clock cell")
    return {row["instance"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", type=pathlib.Path, required=True, help="table of the SS session")
    parser.add_argument("--tt", type=pathlib.Path, required=True, help="table of the TT session, with power")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    slow = read(args.ss)
    typical = read(args.tt)
    if set(slow) != set(typical):
        sys.exit("clock_power_table: the SS and TT tables name different clock cells")

    levels = collections.OrderedDict()
    for name, row in sorted(typical.items(), key=lambda item: (item[1]["clock"], item[1]["level"])):
        level = levels.setdefault((row["clock"], row["level"]), collections.defaultdict(list))
        level["power"].append(float(row["total_mw"]))
        level["registers"].append(int(row["registers"]))
        level["srams"].append(int(row["srams"]))
        level["cells"].append(row["cell"].replace("_ASAP7_75t_", "_"))
        for corner, table in (("SS", slow), ("TT", typical)):
            if table[name]["input_arrival_ps"]:
                level[f"arrival_{corner}"].append(float(table[name]["input_arrival_ps"]))
            level[f"slew_{corner}"].append(float(table[name]["output_slew_ps"]))

    print(f"{args.label}")
    print(f"{'clock':8} {'level':22} {'cells':>6} {'regs':>6} {'mW TT':>7} "
          f"{'in SS':>7} {'in TT':>7} {'slew SS':>8} {'slew TT':>8}  cells by size")
    total = 0.0
    for (clock, name), level in levels.items():
        power = sum(level["power"])
        total += power
        sizes = collections.Counter(level["cells"])

        def mean(key):
            values = level[key]
            return f"{sum(values) / len(values):7.1f}" if values else f"{'-':>7}"

        print(f"{clock:8} {name:22} {len(level['power']):6d} {sum(level['registers']):6d} {power:7.3f} "
              f"{mean('arrival_SS')} {mean('arrival_TT')} {max(level['slew_SS']):8.1f} {max(level['slew_TT']):8.1f}  "
              + ", ".join(f"{count} {cell}" for cell, count in sizes.most_common(4)))
    print(f"{'':31} {'':6} {'':6} {total:7.3f}  clock network, mW at TT")


if __name__ == "__main__":
    main()
