#!/usr/bin/env python3
"""Checks that an assertion of hresetn reaches no flop or clock gate except through a synchronizer.

hresetn may fall at any time but rises only after an hclk edge, so its release can act straight through the logic
and is timed like any other hclk input. While the block runs, the second stage of a synchronizer keeps its released
value until two edges after hresetn falls, so we tie each second stage to that value, fold the constants and take
whatever hresetn still reaches, other than a first stage, as a path on which the assertion arrives unsynchronized.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

TOP_DEFAULT = "mindanao_sched"

# kit cells, as blackboxes
STUBS = """\
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module fakeregfile_64x64 (input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
"""
BLACKBOXES = {"ICGx1_ASAP7_75t_R", "fakeregfile_64x64", "fakeregfile_128x64"}
GATE_PINS = {"CLK": "clock", "ENA": "enable", "SE": "scan enable"}

# generic gates
COMBINATIONAL = {
    "$_BUF_": "A", "$_NOT_": "A",
    "$_AND_": "AB", "$_NAND_": "AB", "$_OR_": "AB", "$_NOR_": "AB", "$_XOR_": "AB", "$_XNOR_": "AB",
    "$_ANDNOT_": "AB", "$_ORNOT_": "AB", "$_MUX_": "ABS", "$_NMUX_": "ABS",
    "$_AOI3_": "ABC", "$_OAI3_": "ABC", "$_AOI4_": "ABCD", "$_OAI4_": "ABCD",
}
FLOP = re.compile(r"^\$_(FF|DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR)_([NP01]*_)?$")
FLOP_INPUTS = ("C", "D", "E", "R", "S", "L", "AD")
FLOP_PINS = {"C": "clock", "D": "data", "E": "enable", "S": "set", "L": "load", "AD": "load data"}

# A stage with its own enable or reset is not taken, because its value after two edges then depends on more
# than hresetn.
PLAIN_FLOPS = {"$_DFF_P_", "$_DFF_N_"}


def stop(message):
    print(f"reset-reach: cannot run: {message}")
    sys.exit(2)


def run_yosys(script, log, root):
    started = time.monotonic()
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=root,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:]) if log.exists() else result.stderr
        stop(f"yosys failed on {script.name} (exit {result.returncode}):\n{tail}")
    return time.monotonic() - started


def is_flop(kind):
    return FLOP.match(kind) is not None


def pin_role(kind, pin):
    if kind in BLACKBOXES:
        return GATE_PINS.get(pin, "macro input") if kind == "ICGx1_ASAP7_75t_R" else "macro input"
    if pin == "R":
        return "synchronous reset" if kind.startswith("$_SDFF") else "asynchronous reset"
    return FLOP_PINS[pin]


def load_top(path, top):
    """The flattened top module, with every cell type known."""
    try:
        modules = json.loads(path.read_text())["modules"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"{path} does not parse: {error}")
    if top not in modules:
        stop(f"{path} has no module {top}")
    for name, module in modules.items():
        if name != top and not (name in BLACKBOXES and module.get("attributes", {}).get("blackbox")):
            stop(f"{path} holds module {name} beside the flattened top")
    module = modules[top]
    if not module.get("cells"):
        stop(f"{path} has an empty netlist")
    unknown = sorted({cell["type"] for cell in module["cells"].values()
                      if cell["type"] not in COMBINATIONAL and cell["type"] not in BLACKBOXES
                      and not is_flop(cell["type"])})
    if unknown:
        stop(f"{path} holds cell types this check does not know: {', '.join(unknown)}")
    return module


def input_pins(cell):
    kind = cell["type"]
    if kind in COMBINATIONAL:
        return list(COMBINATIONAL[kind])
    if kind in BLACKBOXES:
        return [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
    return [pin for pin in FLOP_INPUTS if pin in cell["connections"]]


def output_pins(cell):
    kind = cell["type"]
    if kind in COMBINATIONAL:
        return ["Y"]
    if kind in BLACKBOXES:
        return [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
    return ["Q"]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            connections = cell["connections"]
            for pin in output_pins(cell):
                for bit in connections.get(pin, []):
                    self.drivers[bit] = (name, pin)
            for pin in input_pins(cell):
                for index, bit in enumerate(connections.get(pin, [])):
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1:
                    label = name
                elif net.get("upto"):
                    label = f"{name}[{offset + len(bits) - 1 - index}]"
                else:
                    label = f"{name}[{offset + index}]"
                self.names.setdefault(bit, []).append(label)

    def bit(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    def net_name(self, bit):
        names = sorted(self.names.get(bit, []), key=lambda name: (-name.count("."), name))
        return " = ".join(names) if names else f"net {bit}"

    def outer_name(self, bit):
        names = sorted(self.names.get(bit, []), key=lambda name: (name.count("."), name))
        return names[0] if names else f"net {bit}"

    def source(self, cell):
        source = self.cells[cell].get("attributes", {}).get("src", "")
        return source.split("|")[0].rsplit(".", 1)[0] if source else "no source"

    def trace_back(self, bit, through):
        """The bit reached backwards through the given cell types, and how many inverters were passed."""
        inversions = 0
        while bit in self.drivers:
            name, _ = self.drivers[bit]
            kind = self.cells[name]["type"]
            if kind not in through:
                break
            inversions += kind == "$_NOT_"
            bit = self.cells[name]["connections"]["A"][0]
        return bit, inversions


def find_synchronizers(netlist, reset_bits):
    first_stages = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in PLAIN_FLOPS:
            bit, inversions = netlist.trace_back(netlist.bit(name, "D"), ("$_BUF_", "$_NOT_"))
            if bit in reset_bits:
                first_stages[name] = inversions
    by_output = {netlist.bit(name, "Q"): name for name in first_stages}

    synchronizers = []
    for name, cell in netlist.cells.items():
        if cell["type"] not in PLAIN_FLOPS:
            continue
        bit, _ = netlist.trace_back(netlist.bit(name, "D"), ("$_BUF_",))
        first = by_output.get(bit)
        if first is None or first == name:
            continue
        if cell["type"] != netlist.cells[first]["type"] or netlist.bit(name, "C") != netlist.bit(first, "C"):
            continue
        synchronizers.append((first, name, 1 - first_stages[first] % 2))
    return synchronizers


def hold(design, top, synchronizers):
    """The synthesized design with each second stage replaced by its value after release."""
    module = design["modules"][top]
    cells = module["cells"]
    for first, _, _ in synchronizers:
        cells[first].setdefault("attributes", {})["keep"] = "1"
    for index, (_, second, value) in enumerate(synchronizers):
        output = cells[second]["connections"]["Q"]
        del cells[second]
        cells[f"reset_reach_hold_{index}"] = {
            "hide_name": 0,
            "type": "$_BUF_",
            "parameters": {},
            "attributes": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [str(value)], "Y": output},
        }
    return design


def reach(netlist, reset_bits, output_bits):
    """Every sequential or blackbox input and output port bit in the combinational fan-out of the reset."""
    found = []
    seen = set(reset_bits)
    pending = list(reset_bits)
    while pending:
        bit = pending.pop()
        if bit in output_bits:
            found.append((None, output_bits[bit], 0))
        for name, pin, index in netlist.loads.get(bit, []):
            kind = netlist.cells[name]["type"]
            if kind in COMBINATIONAL:
                for out in netlist.cells[name]["connections"]["Y"]:
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        pending.append(out)
            else:
                found.append((name, pin, index))
    return sorted(set(found), key=lambda item: (item[0] is None, str(item)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", type=pathlib.Path, required=True, help="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=SUBSTITUTE",
                        help="read SUBSTITUTE in place of the RTL file FILE")
    parser.add_argument("--reset", default="hresetn", help="reset port, active low")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    started = time.monotonic()

    # inputs
    if shutil.which("yosys") is None:
        stop("yosys is not on PATH")
    try:
        design = json.loads(args.design.read_text())
        top = design.get("top", TOP_DEFAULT)
        files = list(design["files"])
    except (OSError, ValueError, KeyError) as error:
        stop(f"{args.design} does not give a file list: {error}")
    root = args.design.resolve().parent
    for item in args.replace:
        original, _, substitute = item.partition("=")
        if original not in files or not substitute:
            stop(f"--replace {item} names no file of {args.design}")
        files[files.index(original)] = substitute
    missing = [name for name in files if not (root / name).is_file()]
    if missing:
        stop(f"missing RTL files: {', '.join(missing)}")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # generic gate netlist, flattened
    # Immediate assertions are removed, because they belong to the testbench and not to the logic.
    (out / "stubs.v").write_text(STUBS)
    (out / "synth.ys").write_text(
        f"read_verilog -lib {out / 'stubs.v'}\n"
        f"read_slang --top {top} {' '.join(files)}\n"
        f"hierarchy -check -top {top}\n"
        "chformal -remove\n"
        f"synth -flatten -noabc -top {top}\n"
        f"write_json {out / 'netlist.json'}\n")
    synth_seconds = run_yosys(out / "synth.ys", out / "synth.log", root)
    module = load_top(out / "netlist.json", top)
    ports = module["ports"]
    if args.reset not in ports or ports[args.reset]["direction"] != "input":
        stop(f"{top} has no input port {args.reset}")
    netlist = Netlist(module)
    synchronizers = find_synchronizers(netlist, set(ports[args.reset]["bits"]))

    report = [f"reset-reach: {top} from {args.design}, {' '.join(files)}"]
    report.append(f"synchronizers of {args.reset}: {len(synchronizers)}")
    for first, second, value in synchronizers:
        report.append(f"  {netlist.net_name(netlist.bit(first, 'Q'))} -> {netlist.net_name(netlist.bit(second, 'Q'))}"
                      f" on {netlist.outer_name(netlist.bit(second, 'C'))}, second stage held at {value}")
    first_stages = {first for first, _, _ in synchronizers}

    # second stages held, constants folded
    held = hold(json.loads((out / "netlist.json").read_text()), top, synchronizers)
    (out / "held.json").write_text(json.dumps(held))
    (out / "held.ys").write_text(
        f"read_json {out / 'held.json'}\n"
        f"hierarchy -top {top}\n"
        "opt\n"
        f"write_json {out / 'reached.json'}\n")
    fold_seconds = run_yosys(out / "held.ys", out / "held.log", root)
    module = load_top(out / "reached.json", top)
    netlist = Netlist(module)
    ports = module["ports"]
    reset_bits = [bit for bit in ports[args.reset]["bits"] if isinstance(bit, int)]
    output_bits = {}
    for name, port in ports.items():
        if port["direction"] != "input":
            for index, bit in enumerate(port["bits"]):
                output_bits[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

    # fan-out of the reset
    loads = reach(netlist, reset_bits, output_bits)
    unsynchronized = 0
    report.append(f"loads of {args.reset} with the second stages held: {len(loads)}")
    for cell, pin, index in loads:
        if cell is None:
            unsynchronized += 1
            report.append(f"  unsynchronized  output port {pin}")
            continue
        kind = netlist.cells[cell]["type"]
        allowed = cell in first_stages and pin == "D"
        unsynchronized += not allowed
        if kind in BLACKBOXES:
            width = len(netlist.cells[cell]["connections"][pin])
            target = f"{cell} {pin}[{index}]" if width > 1 else f"{cell} {pin}"
        else:
            target = f"{netlist.net_name(netlist.bit(cell, 'Q'))} {pin}"
        report.append(f"  {'first stage' if allowed else 'unsynchronized'}  {target} ({pin_role(kind, pin)})"
                      f"  {kind}  {netlist.source(cell)}")

    if not synchronizers:
        report.append(f"FAIL no synchronizer of {args.reset} was found, so every load above is unsynchronized")
    elif unsynchronized:
        report.append(f"FAIL unsynchronized loads of {args.reset}: {unsynchronized}")
    else:
        report.append(f"PASS {args.reset} reaches only the first stages of its synchronizers")
    report.append(f"yosys {synth_seconds:.0f} s synthesis, {fold_seconds:.0f} s folding, "
                  f"{time.monotonic() - started:.0f} s in all")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if synchronizers and not unsynchronized else 1


if __name__ == "__main__":
    sys.exit(main())
