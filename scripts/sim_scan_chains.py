#!/usr/bin/env python3
# ============================================================================
# sim_scan_chains.py : scan chain lengths traced through a netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 36

BUFFER  = re.compile(r"^(BUF|HB)")
INVERT  = re.compile(r"^INV")
LATCH   = re.compile(r"^(DLL|DHL)x")
KIT     = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
RANGE   = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
CONST   = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$|^\d+$")


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.ranges    = {}
        self.instances = []
        self.aliases   = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(text, position):
    """Identifier at position, escaped or plain, and the position behind it."""
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position:end], end
    match = re.compile(r"[A-Za-z_][\w$]*").match(text, position)
    return match.group(0), match.end()


def split_top_level(text):
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def connections(text):
    """Pin name to expression, for '.PIN(expr), ...'."""
    result = {}
    for part in split_top_level(text):
        match = re.match(r"\.\s*(\\\S+|\w+)\s*\((.*)\)$", part, re.S)
        if match:
            result[match.group(1)] = match.group(2).strip()
    return result


def read_modules(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for block in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = block.group(1).split(";")
        name = re.match(r"\s*(\\\S+|\w+)", statements[0]).group(1)
        module = Module(name)
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = re.match(r"(input|output|inout|wire|assign)\b", statement)
            if keyword and keyword.group(1) == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.aliases.append((left.strip(), right.strip()))
                continue
            if keyword:
                body = statement[keyword.end():]
                bits = RANGE.search(body)
                if bits:
                    body = body[:bits.start()] + body[bits.end():]
                for net in split_top_level(body):
                    net = net.split()[-1] if not net.startswith("\\") else net
                    if bits:
                        module.ranges[net] = (int(bits.group(1)), int(bits.group(2)))
                    if keyword.group(1) != "wire":
                        module.ports.append((net, keyword.group(1)))
                continue
            master, position = identifier(statement, 0)
            rest = statement[position:].lstrip()
            if rest.startswith("#"):
                continue
            instance, position = identifier(rest, 0)
            body = rest[position:].strip()
            if body.startswith("(") and body.endswith(")"):
                module.instances.append((master, instance, connections(body[1:-1])))
        modules[name] = module
    return modules


def expand(expression, module):
    """Bits of an expression, most significant first; None for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits += expand(part, module)
        return bits
    if CONST.match(expression):
        width = int(expression.split("'")[0]) if "'" in expression and expression.split("'")[0] else 1
        return [None] * width
    if expression.startswith("\\"):
        return [expression]
    match = re.match(r"([A-Za-z_][\w$]*)\s*(\[\s*(-?\d+)\s*(:\s*(-?\d+)\s*)?\])?$", expression)
    if not match:
        raise ValueError(f"cannot read connection '{expression}'")
    name = match.group(1)
    if match.group(2):
        high = int(match.group(3))
        low = int(match.group(5)) if match.group(5) is not None else high
    elif name in module.ranges:
        high, low = module.ranges[name]
    else:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# Flat graph
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self):
        self.parent = {}
        self.cells  = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def add(self, modules, name, prefix):
        module = modules[name]
        for left, right in module.aliases:
            for a, b in zip(expand(left, module), expand(right, module)):
                if a is not None and b is not None:
                    self.join(prefix + a, prefix + b)
        for master, instance, pins in module.instances:
            path = prefix + instance
            if master in modules:
                child = modules[master]
                for port, _ in child.ports:
                    if port not in pins:
                        continue
                    inner = expand(port, child)
                    outer = expand(pins[port], module)
                    for a, b in zip(inner, outer):
                        if b is not None:
                            self.join(f"{path}/{a}", prefix + b)
                self.add(modules, master, path + "/")
                continue
            kit = KIT.match(master)
            kind = kit.group(1) if kit else master
            nets = {}
            for pin, expression in pins.items():
                bits = expand(expression, module)
                if len(bits) == 1 and bits[0] is not None:
                    nets[pin] = prefix + bits[0]
            self.cells.append((path, kind, nets))


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def trace(graph):
    loads = {}
    for path, kind, nets in graph.cells:
        if "SI" in nets and ("QN" in nets or "Q" in nets):
            pin, role = "SI", "flop"
        elif LATCH.match(kind):
            pin, role = "D", "latch"
        elif BUFFER.match(kind):
            pin, role = "A", "buffer"
        elif INVERT.match(kind):
            pin, role = "A", "inverter"
        else:
            continue
        if pin in nets:
            loads.setdefault(graph.find(nets[pin]), []).append((path, kind, nets, role))

    outputs = {}
    for index in range(CHAINS):
        outputs.setdefault(graph.find(f"scan_out[{index}]"), []).append(index)

    def next_stops(net):
        """Scan pins reached from a net through buffers, inverters and latches."""
        stops = []
        pending = [(graph.find(net), 0, 0)]
        seen = set()
        while pending:
            node, inversions, latches = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            for index in outputs.get(node, []):
                stops.append(("port", index, inversions, latches))
            for path, kind, nets, role in loads.get(node, []):
                if role == "flop":
                    stops.append(("flop", (path, nets), inversions, latches))
                elif role == "latch" and "Q" in nets:
                    pending.append((graph.find(nets["Q"]), inversions, latches + 1))
                elif role in ("buffer", "inverter") and "Y" in nets:
                    pending.append((graph.find(nets["Y"]), inversions + (role == "inverter"), latches))
        return stops

    results = []
    for index in range(CHAINS):
        flops = []
        inversions = 0
        latches = 0
        problem = ""
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problem = f"{len(stops)} scan pins follow {net}" if stops else f"no scan pin follows {net}"
                break
            kind, target, extra_inversions, extra_latches = stops[0]
            inversions += extra_inversions
            latches += extra_latches
            if kind == "port":
                if target != index:
                    problem = f"ends at scan_out[{target}]"
                break
            path, nets = target
            if path in visited:
                problem = f"loops at {path}"
                break
            visited.add(path)
            flops.append(path)
            if "QN" in nets:
                inversions += 1
                net = nets["QN"]
            else:
                net = nets["Q"]
        results.append({"index": index, "flops": flops, "invert": inversions % 2,
                         "latches": latches, "problem": problem})
    return results


def main():
    parser = argparse.ArgumentParser(description="trace scan chains from scan_in to scan_out")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--out", required=True, help="lengths for the bench: index length invert")
    parser.add_argument("--report", required=True, help="readable report")
    args = parser.parse_args()

    modules = read_modules(args.top)
    modules.update(read_modules(args.partition))
    if "dfi_gearbox" not in modules:
        sys.exit("sim_scan_chains: no module dfi_gearbox in the top netlist")
    graph = Graph()
    graph.add(modules, "dfi_gearbox", "")
    results = trace(graph)

    found = 0
    with open(args.out, "w") as lengths, open(args.report, "w") as report:
        report.write(f"{'chain':>5}  {'flops':>5}  {'invert':>6}  {'latches':>7}  first / last or problem\n")
        for result in results:
            length = 0 if result["problem"] else len(result["flops"])
            found += length > 0
            lengths.write(f"{result['index']} {length} {result['invert']}\n")
            if result["problem"]:
                where = f"broken after {len(result['flops'])} flops: {result['problem']}"
            else:
                where = f"{result['flops'][0]} / {result['flops'][-1]}" if result["flops"] else "empty"
            report.write(f"{result['index']:>5}  {length:>5}  {result['invert']:>6}  "
                         f"{result['latches']:>7}  {where}\n")

    print(f"sim_scan_chains: {found} of {CHAINS} chains traced, see {args.report}")
    if found == 0:
        sys.exit(2)
    if found < CHAINS:
        sys.exit(1)


if __name__ == "__main__":
    main()
