#!/usr/bin/env python3
"""Two sign-off runs' figures side by side, as an RST list table.

Reads the report.json of each sign-off run (the figures that sign-off
writes) and, where given, the project's cell-kind reports
(scripts/cell_kinds.tcl) of the same databases. A figure that either run
lacks stops the table with an error rather than leaving a cell blank.

  signoff_compare.py --before DIR --after DIR [--before-label L] [--after-label L]
                     [--before-kinds FILE --after-kinds FILE] [--out FILE]
"""
import argparse
import json
import re
import sys

# (label, figure, scale, format)
ROWS = [
    ("power on the workload at TT (mW)", "power_mw", 1, "{:.2f}"),
    ("  clock group (mW)", "clock_power_mw", 1, "{:.3f}"),
    ("  sequential group (mW)", "sequential_power_mw", 1, "{:.3f}"),
    ("  combinational group (mW)", "combinational_power_mw", 1, "{:.3f}"),
    ("  SRAMs, stated figure (mW)", "macro_power_mw", 1, "{:.3f}"),
    ("  leakage (mW)", "leakage_power_mw", 1, "{:.3f}"),
    ("mean register clock arrival, SS (ps)", "clock_arrival_core_clk_func_SS_ns", 1000, "{:.1f}"),
    ("mean register clock arrival, TT (ps)", "clock_arrival_core_clk_func_TT_ns", 1000, "{:.1f}"),
    ("mean register clock arrival, FF (ps)", "clock_arrival_core_clk_func_FF_ns", 1000, "{:.1f}"),
    ("register clock spread (ps)", "clock_skew_ns", 1000, "{:.1f}"),
    ("core_clk port registers from the mean, func SS (ps)", "item:clocks:port_skew/func/SS/core_clk", 1000, "{:.1f}"),
    ("register clock-pin slew, TT (ps)", "clock_slew_ps", 1, "{:.1f}"),
]
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        ROWS.append((f"setup, {mode} {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", 1000, "{:+.1f}"))
    for corner in ("SS", "TT", "FF"):
        ROWS.append((f"hold, {mode} {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", 1000, "{:+.1f}"))
ROWS += [
    ("placed cells", "placed_cells", 1, "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
    ("utilization as sign-off counts it (%)", "utilisation_pct", 1, "{:.2f}"),
    ("wire length (um)", "wire_length_um", 1, "{:,.0f}"),
    ("vias", "vias", 1, "{:,.0f}"),
    ("static IR drop, worse rail (%)", "ir_drop_pct", 1, "{:.2f}"),
    ("DRC violations", "drc_violations", 1, "{:.0f}"),
    ("router violations", "router_violations", 1, "{:.0f}"),
]

KINDS = [
    ("registers", "register"),
    ("clock gates", "clock_gate"),
    ("clock buffers and inverters", "clock_buffer"),
    ("hold buffers", "hold_buffer"),
    ("other buffers and inverters", "buffer"),
    ("logic cells", "logic"),
    ("tie cells", "tie"),
    ("fill, tap and decap cells", "physical"),
]


def figures(path):
    """The run's verdict and figures; a check item named as
    'item:CHECK:ITEM' is read from the first number of its text (ns)."""
    with open(f"{path}/report.json") as handle:
        report = json.load(handle)
    found = dict(report["figures"])
    for check, body in report["checks"].items():
        for item in body.get("items", []):
            match = re.match(r"\s*([-+0-9.eE]+) ns", item.get("text", ""))
            if match:
                found[f"item:{check}:{item['name']}"] = float(match.group(1))
    return report["verdict"], found


def kinds(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"cell_kinds: (\w+) (\d+)\n?", line)
            if not match:
                sys.exit(f"signoff_compare: unparsed line in {path}: {line.rstrip()}")
            counts[match.group(1)] = int(match.group(2))
    if "total" not in counts:
        sys.exit(f"signoff_compare: {path} has no total")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--after-label", default="after")
    parser.add_argument("--before-kinds")
    parser.add_argument("--after-kinds")
    parser.add_argument("--out")
    args = parser.parse_args()

    verdict_b, before = figures(args.before)
    verdict_a, after = figures(args.after)
    rows = [("sign-off verdict", verdict_b, verdict_a)]
    for label, key, scale, form in ROWS:
        if key not in before or key not in after:
            sys.exit(f"signoff_compare: figure {key} missing from a report")
        rows.append((label, form.format(before[key] * scale), form.format(after[key] * scale)))
    if args.before_kinds or args.after_kinds:
        if not (args.before_kinds and args.after_kinds):
            sys.exit("signoff_compare: give both cell-kind reports or neither")
        kb, ka = kinds(args.before_kinds), kinds(args.after_kinds)
        for label, key in KINDS:
            if key not in kb or key not in ka:
                sys.exit(f"signoff_compare: cell kind {key} missing from a report")
            rows.append((label, f"{kb[key]:,}", f"{ka[key]:,}"))

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Figure", f"     - {args.before_label}", f"     - {args.after_label}"]
    for label, b, a in rows:
        lines += [f"   * - {label.strip()}", f"     - {b}", f"     - {a}"]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
