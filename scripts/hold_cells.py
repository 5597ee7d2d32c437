#!/usr/bin/env python3
# ============================================================================
# hold_cells.py : hold cells of a netlist counted by endpoint
# ============================================================================
"""Count the hold buffers of a Verilog netlist by the endpoint they pad.

Each hold cell is followed through buffers and inverters to the pins it
ends on, which give its cause: an output port, an SRAM input, a partition
pin, the scan input of a flop, or the data input of a flop. A cell that
reaches several endpoints counts a share for each.
"""

import argparse
import re
import sys

sys.setrecursionlimit(10000)
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
BUFFER     = re.compile(r"^(BUF|INV|HB)")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def parse(path):
    text = open(path).read()
    module = text.find("module ")
    ports = set()
    header = text[module:text.find(";", module)]
    body = text[text.find(";", module):]
    for direction, names in re.findall(r"^\s*(output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    loads = defaultdict(list)
    hold_inputs = {}
    hold_outputs = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                for part in net.strip("{} ").split(","):
                    loads[part.strip()].append((name, cell, pin))
                continue
            if pin == "Y":
                hold_outputs[name] = net
            if name.startswith("hold") and pin == "A":
                hold_inputs[name] = net
            loads[net].append((name, cell, pin))
    return ports, loads, hold_inputs, hold_outputs, header


def cause(net, ports, loads, hold_outputs, depth=0):
    """Causes of the endpoints that a net reaches through hold cells."""
    found = []
    if depth > 1000:
        return ["unresolved"]
    base = net.split("[")[0].lstrip("\\")
    if net in ports or base in ports:
        found.append("output port " + base.split("_")[0])
    for name, cell, pin in loads.get(net, []):
        if pin == "A" and (name.startswith("hold") or BUFFER.match(cell)):
            found += cause(hold_outputs.get(name, ""), ports, loads, hold_outputs, depth + 1)
        elif pin == "Y" or pin in ("QN", "Q"):
            continue
        elif cell.startswith("fakeregfile"):
            found.append("SRAM input")
        elif cell.startswith("dfi_subchannel"):
            found.append("partition pin")
        elif pin == "SI":
            found.append("scan input")
        elif pin == "D":
            found.append("flop data " + name.lstrip("\\").split(".")[0].rstrip("0123456789"))
        else:
            found.append("other " + cell.split("_")[0])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    ports, loads, hold_inputs, hold_outputs, _ = parse(args.netlist)
    if not hold_inputs:
        print(f"no hold cells found in {args.netlist}")
        return 1

    counts = Counter()
    for name, net in hold_inputs.items():
        endpoints = cause(hold_outputs.get(name, ""), ports, loads, hold_outputs)
        if not endpoints:
            endpoints = ["unresolved"]
        share = 1.0 / len(endpoints)
        for endpoint in endpoints:
            counts[endpoint] += share

    total = sum(counts.values())
    print(f"hold cells in {args.netlist}: {len(hold_inputs)}")
    for endpoint, count in counts.most_common():
        print(f"  {endpoint:<28} {count:9.0f}  {100.0 * count / total:5.1f}%")
    return 0 if "unresolved" not in counts else 1


if __name__ == "__main__":
    sys.exit(main())
