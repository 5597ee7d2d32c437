#!/usr/bin/env python3
# ============================================================================
# sim_files.py : file lists for RTL and netlist simulation
# ============================================================================

import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]

SRAM_MODEL = os.path.join(ROOT, "rtl", "models", "fakeregfile_64x64.v")
PACKAGE    = os.path.join(ROOT, "rtl", "dfi_pkg.sv")

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s+\S", re.M)
MODULE    = re.compile(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b([^;]*);")


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def kit_files():
    return [os.path.join(kit_dir(), name) for name in KIT_MODELS]


# ----------------------------------------------------------------------------
# Sequential cells for Verilator
# ----------------------------------------------------------------------------
# The kit's flops are UDPs, whose outputs change at once in Verilator. A flop
# whose clock passes through more cells (clock mux, gate, buffers) than its
# driver's then takes the new value, and shifts break. These models have the
# kit cells' functions but update in the nonblocking region. DFFHQNx1 to x3
# come from the kit's own dff.v, written for the same reason.
SEQUENTIAL_MODELS = """\
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
"""

for strength in (1, 2, 3):
    SEQUENTIAL_MODELS += f"""
module DLLx{strength}_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (!CLK) Q <= D;
endmodule
"""

# ICGx1 gates the clock muxes and ICGx5 the write FIFOs' register files
for strength in (1, 5):
    SEQUENTIAL_MODELS += f"""
module ICGx{strength}_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(*) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


# ----------------------------------------------------------------------------
# Cells of other thresholds
# ----------------------------------------------------------------------------
# The kit has behavioural models for the regular threshold alone. A cell of
# another threshold has the same function and pins, so it is simulated as a
# thin wrapper around its _R twin. With delays annotated, the cell must hold
# the specify block itself, so it becomes a renamed copy of the twin instead.
def kit_models():
    models = {}
    for path in kit_files():
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            models.setdefault(match.group(1), match.group(0))
    return models


def kit_ports():
    ports = {}
    for path in kit_files():
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            name, _, port_list, body = match.groups()
            if name in ports:
                continue
            order = [p.strip() for p in (port_list or "").split(",") if p.strip()]
            kinds = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    port = port.strip().split()[-1] if port.strip() else ""
                    if port:
                        kinds[port] = direction
            ports[name] = [(port, kinds.get(port, "input")) for port in order]
    return ports


def threshold_copies(used, path):
    models = kit_models()
    lines = ["// non-RVT cells as renamed copies of their RVT models", "",
             "`timescale 1ns/10ps", "`celldefine", ""]
    missing = []
    for cell in sorted(used):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in models:
            missing.append(cell)
            continue
        if cell != twin:
            lines.append(re.sub(r"\bmodule\s+" + twin + r"\b", "module " + cell, models[twin], count=1))
            lines.append("")
    lines.append("`endcelldefine")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return missing


def threshold_wrappers(netlists, path, timed=False):
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used.update(CELL_NAME.findall(handle.read()))
    if timed:
        return threshold_copies(used, path)
    ports = kit_ports()
    lines = ["// wrappers of non-RVT cells around their RVT models", ""]
    missing = []
    for cell in sorted(used):
        if cell.endswith("_R"):
            if cell not in ports:
                missing.append(cell)
            continue
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in ports:
            missing.append(cell)
            continue
        pins = ports[twin]
        names = ", ".join(pin for pin, _ in pins)
        lines.append(f"module {cell} ({names});" if pins else f"module {cell};")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        if pins:
            connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
            lines.append(f"  {twin} u_rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return missing


# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------
def rtl_files(rtl_dir):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        relative = os.path.relpath(name, "rtl")
        files.append(os.path.join(rtl_dir, relative))
    return files


def is_package(path):
    with open(path) as handle:
        return re.search(r"^\s*package\b", handle.read(), re.M) is not None


def bench_files(names):
    files = []
    for name in names:
        path = os.path.abspath(name)
        if os.path.isdir(path):
            members = sorted(os.path.join(path, f) for f in os.listdir(path) if f.endswith(".sv"))
            packages = [f for f in members if is_package(f)]
            files += packages + [f for f in members if f not in packages]
        else:
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description="write a simulator file list")
    parser.add_argument("--out", required=True, help="list to write")
    parser.add_argument("--rtl", metavar="DIR", help="RTL folder (design.json's files)")
    parser.add_argument("--netlist", nargs=2, metavar=("TOP", "PARTITION"),
                        help="top and partition netlists")
    parser.add_argument("--behavioural-flops", action="store_true",
                        help="sequential cells from behavioural models, for Verilator")
    parser.add_argument("--timed", action="store_true",
                        help="non-RVT cells as full copies with specify blocks, for SDF")
    parser.add_argument("--bench", nargs="*", default=[],
                        help="bench files, or folders whose .sv files are taken, packages first")
    parser.add_argument("--incdir", action="append", default=[], metavar="DIR",
                        help="include folder of the benches, may be repeated")
    args = parser.parse_args()

    entries = [f"+incdir+{os.path.abspath(folder)}" for folder in args.incdir]
    if args.rtl:
        entries += rtl_files(os.path.abspath(args.rtl))
    if args.netlist:
        netlists = [os.path.abspath(n) for n in args.netlist]
        for netlist in netlists:
            if not os.path.isfile(netlist):
                sys.exit(f"sim_files: no netlist {netlist}")
        wrappers = os.path.join(os.path.dirname(os.path.abspath(args.out)), "threshold_cells.v")
        missing = threshold_wrappers(netlists, wrappers, args.timed)
        if missing:
            sys.exit("sim_files: no kit model for " + " ".join(missing))
        # The benches take constants from the package, which no netlist holds
        entries += [PACKAGE] + netlists + [wrappers]
    entries.append(SRAM_MODEL)
    if args.behavioural_flops:
        models = os.path.join(os.path.dirname(os.path.abspath(args.out)), "sequential_cells.v")
        with open(models, "w") as handle:
            handle.write(SEQUENTIAL_MODELS)
        entries += [models, os.path.join(kit_dir(), "dff.v")]
        entries += [f"-v {path}" for path in kit_files() if "_SEQ_" not in path]
    else:
        entries += [f"-v {path}" for path in kit_files()]
    entries += bench_files(args.bench)

    with open(args.out, "w") as handle:
        handle.write("\n".join(entries) + "\n")


if __name__ == "__main__":
    main()
