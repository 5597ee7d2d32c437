#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin and scan targets of a level
# ============================================================================

import argparse
import re
import sys
from array import array
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================
# Utilization is standard-cell area without taps, fillers and decaps. In the
# partition it is taken over the core (the rows' bounding box), at the top
# over the L less the partition footprints, with the SRAMs counted as cells.
# The outline is sized for the starting figure and rounded to whole rows and
# sites, which can only lower it, by well under a point. After placement the
# repair steps may grow the cells up to the flow's placement density (0.62 in
# the partition, 0.60 at the top): past that the placer has no room left, so
# the placed band ends there.
#
# The SRAMs stand upright in R0 (N in DEF), which puts the macro's M4 pins
# on its west edge.

PARTITION_TARGETS = {
    # name                   value
    "utilization_setting":   54,                  # CORE_UTILIZATION, %
    "utilization_floorplan": (53.0, 54.0),        # %
    "utilization_place":     (53.0, 62.0),        # %, 54 plus 8 points of repair
    "max_routing_layer":     "M6",
    "scan_chains":           8,
    "scan_chain_length":     1000,                # flops, at most
    "south_pins":            r"^phy_(?!clk$)",    # PHY side; every other signal pin north
    "slice_order":           ("lane0", "lane1", "command", "lane2", "lane3", "lane4"),
    "lane_bits":             64,
}

TOP_TARGETS = {
    # name                   value
    "utilization_setting":   52,                  # TOP_UTILIZATION, %
    "utilization_floorplan": (51.0, 52.0),        # %
    "utilization_place":     (51.0, 60.0),        # %, 52 plus 8 points of repair
    "long_leg_aspect":       (4.5, 5.5),          # leg width over die height
    "partition_cell":        "dfi_subchannel",
    "partitions":            4,
    "partition_orient":      "N",                 # R0
    "channel_max":           12.0,                # um
    "phy_band_max":          3.0,                 # um of PHY port buffer rows under the partitions
    "sram_cell":             "fakeregfile_64x64",
    "srams_per_partition":   5,
    "sram_rows":             1,
    "sram_orient":           "N",                 # R0
    "sram_keepout":          1.0,                 # um, around every SRAM
    "partition_keepout":     0.5,                 # um, around every partition
    "max_routing_layer":     "M7",
    "notch_corner_reach":    8.0,                 # um, clock ports from the notch's inner corner
    "notch_pin_gap":         0.3,                 # um, notch ports at most this far above its edge
    "scan_pin_reach":        2.0,                 # um, top scan ports beyond the partition's own
    "scan_pin_tolerance":    0.5,                 # um
    "scan_chains":           4,
    "scan_chain_length":     1000,                # flops, at most
    "partition_scan_base":   4,                   # scan_in[4 + 8c + k] feeds partition c chain k
    "partition_scan_chains": 8,
    "lane_bits":             64,
}

LEVELS = {
    "dfi_subchannel": PARTITION_TARGETS,
    "dfi_gearbox":    TOP_TARGETS,
}

ORIENT_NAMES = {
    "N": "R0", "S": "R180", "W": "R90", "E": "R270",
    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90",
}

LATCH_CELL = re.compile(r"^(DLL|DHL)x\d")


class CheckError(Exception):
    pass


# ============================================================================
# Text input
# ============================================================================

TOKEN = re.compile(r'"[^"]*"|[^\s]+')


class Tokens:
    """Words of a LEF or DEF file with their line numbers."""

    def __init__(self, path):
        self.path = path
        self.words = []
        self.lines = array("l")
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot open {path}: {error.strerror}")
        with handle:
            for line_number, line in enumerate(handle, 1):
                for match in TOKEN.finditer(line):
                    word = match.group()
                    if word.startswith("#"):
                        break
                    self.words.append(word)
                    self.lines.append(line_number)
        self.count = len(self.words)

    def fail(self, index, message):
        index = min(index, self.count - 1)
        line = self.lines[index] if self.count else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def word(self, index):
        if index >= self.count:
            self.fail(self.count, "file ends inside a statement")
        return self.words[index]

    def until(self, index, stop=";"):
        """Index just past the next stop word."""
        while self.word(index) != stop:
            index += 1
        return index + 1

    def block_end(self, index, name):
        """Index just past 'END name'."""
        while not (self.word(index) == "END" and index + 1 < self.count and self.words[index + 1] == name):
            index += 1
        return index + 2


def number(tokens, index):
    try:
        return float(tokens.word(index))
    except ValueError:
        tokens.fail(index, f"number expected, found '{tokens.word(index)}'")


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# LEF
# ============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.symmetry = set()
        self.pins = {}          # name -> {"direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}

    def signal_inputs(self):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT"]


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = []        # routing layers, bottom up
        self.cut_layers = set()
        self.vias = {}          # name -> routing layers
        self.sites = {}

    def layer_rank(self, name):
        if name not in self.layers:
            raise CheckError(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)


def read_lefs(paths):
    library = Library()
    for path in paths:
        read_lef(path, library)
    if not library.layers:
        raise CheckError("no routing layers: the technology LEF is missing")
    return library


def read_lef(path, library):
    tokens = Tokens(path)
    index = 0
    while index < tokens.count:
        word = tokens.word(index)
        if word == "MACRO":
            index = read_macro(tokens, index + 1, library)
        elif word == "LAYER":
            name = tokens.word(index + 1)
            end = tokens.block_end(index + 2, name)
            kind = None
            for position in range(index + 2, end):
                if tokens.words[position] == "TYPE":
                    kind = tokens.words[position + 1]
                    break
            if kind == "ROUTING" and name not in library.layers:
                library.layers.append(name)
            elif kind == "CUT":
                library.cut_layers.add(name)
            index = end
        elif word == "VIA":
            name = tokens.word(index + 1)
            end = tokens.block_end(index + 2, name)
            layers = set()
            for position in range(index + 2, end - 2):
                if tokens.words[position] == "LAYER":
                    layers.add(tokens.words[position + 1])
            library.vias[name] = layers
            index = end
        elif word == "SITE":
            name = tokens.word(index + 1)
            end = tokens.block_end(index + 2, name)
            for position in range(index + 2, end):
                if tokens.words[position] == "SIZE":
                    library.sites[name] = (float(tokens.words[position + 1]), float(tokens.words[position + 3]))
            index = end
        elif word in ("VIARULE", "NONDEFAULTRULE"):
            index = tokens.block_end(index + 2, tokens.word(index + 1))
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"):
            index = tokens.block_end(index + 1, word)
        elif word == "BEGINEXT":
            index = tokens.until(index, "ENDEXT")
        elif word == "END":
            if tokens.word(index + 1) != "LIBRARY":
                tokens.fail(index, f"unexpected END {tokens.word(index + 1)}")
            break
        else:
            index = tokens.until(index)


def read_macro(tokens, index, library):
    macro = Macro(tokens.word(index))
    index += 1
    while True:
        word = tokens.word(index)
        if word == "END":
            if tokens.word(index + 1) != macro.name:
                tokens.fail(index, f"MACRO {macro.name} ends with END {tokens.word(index + 1)}")
            index += 2
            break
        if word == "CLASS":
            end = tokens.until(index)
            macro.cls = " ".join(tokens.words[index + 1:end - 1])
            index = end
        elif word == "SIZE":
            macro.width = number(tokens, index + 1)
            macro.height = number(tokens, index + 3)
            index = tokens.until(index)
        elif word == "ORIGIN":
            macro.origin = (number(tokens, index + 1), number(tokens, index + 2))
            index = tokens.until(index)
        elif word == "SYMMETRY":
            end = tokens.until(index)
            macro.symmetry = set(tokens.words[index + 1:end - 1])
            index = end
        elif word == "PIN":
            index = read_pin(tokens, index + 1, macro)
        elif word == "OBS":
            index += 1
            while tokens.word(index) != "END":
                index = tokens.until(index)
            index += 1
        else:
            index = tokens.until(index)
    if macro.width is None:
        tokens.fail(index - 1, f"MACRO {macro.name} has no SIZE")
    library.macros[macro.name] = macro
    return index


def read_pin(tokens, index, macro):
    name = tokens.word(index)
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    index += 1
    while True:
        word = tokens.word(index)
        if word == "END":
            if tokens.word(index + 1) != name:
                tokens.fail(index, f"PIN {name} of {macro.name} ends with END {tokens.word(index + 1)}")
            index += 2
            break
        if word == "DIRECTION":
            pin["direction"] = tokens.word(index + 1)
            index = tokens.until(index)
        elif word == "USE":
            pin["use"] = tokens.word(index + 1)
            index = tokens.until(index)
        elif word == "PORT":
            index += 1
            layer = None
            while tokens.word(index) != "END":
                statement = tokens.word(index)
                end = tokens.until(index)
                if statement == "LAYER":
                    layer = tokens.word(index + 1)
                elif statement in ("RECT", "POLYGON"):
                    values = tokens.words[index + 1:end - 1]
                    if values[0] == "MASK":
                        values = values[2:]
                    try:
                        coordinates = [float(w) for w in values]
                    except ValueError:
                        tokens.fail(index, f"unreadable {statement} in pin {name} of {macro.name}")
                    xs = coordinates[0::2]
                    ys = coordinates[1::2]
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                index = end
            index += 1
        else:
            index = tokens.until(index)
    macro.pins[name] = pin
    return index


# ============================================================================
# DEF
# ============================================================================

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = []                # polygon points
        self.rows = []               # (site, x, y, count x, count y, step x, step y)
        self.components = {}
        self.pins = {}               # name -> {"net", "direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}
        self.nets = {}               # name -> [(instance or None, pin)]
        self.net_use = {}
        self.wire_layers = {}        # signal net -> routing layers of its wires and vias
        self.blockages = []          # (kind, layer, x1, y1, x2, y2)
        self.vias = {}               # DEF vias -> layers
        self.via_uses = {}           # signal net -> via names


COMPONENT_OPTIONS_ONE = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"}
NET_OPTIONS_ONE = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP",
                   "ORIGINAL", "FREQUENCY", "XTALK", "SHIELDNET"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_SECTIONS = {"SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES",
                    "SCANCHAINS", "PINPROPERTIES", "SLOTS", "PROPERTYDEFINITIONS"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "GCELLGRID",
                     "TRACKS", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT", "HISTORY"}


def read_def(path):
    tokens = Tokens(path)
    design = Design()
    index = 0
    seen_end = False
    while index < tokens.count:
        word = tokens.word(index)
        if word == "DESIGN":
            design.name = tokens.word(index + 1)
            index = tokens.until(index)
        elif word == "UNITS":
            design.dbu = int(number(tokens, index + 3))
            index = tokens.until(index)
        elif word == "DIEAREA":
            end = tokens.until(index)
            values = [int(float(w)) for w in tokens.words[index + 1:end - 1] if w not in ("(", ")")]
            points = list(zip(values[0::2], values[1::2]))
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            design.die = points
            index = end
        elif word == "ROW":
            end = tokens.until(index)
            read_row(tokens, index, end, design)
            index = end
        elif word in SIMPLE_STATEMENTS:
            index = tokens.until(index)
        elif word == "VIAS":
            index = read_section(tokens, index, "VIAS", lambda i, e: read_via(tokens, i, e, design))
        elif word == "COMPONENTS":
            index = read_section(tokens, index, "COMPONENTS", lambda i, e: read_component(tokens, i, e, design))
        elif word == "PINS":
            index = read_section(tokens, index, "PINS", lambda i, e: read_io(tokens, i, e, design))
        elif word == "NETS":
            index = read_section(tokens, index, "NETS", lambda i, e: read_net(tokens, i, e, design))
        elif word == "BLOCKAGES":
            index = read_section(tokens, index, "BLOCKAGES", lambda i, e: read_blockage(tokens, i, e, design))
        elif word in SKIPPED_SECTIONS:
            index = tokens.block_end(index + 1, word)
        elif word == "END" and tokens.word(index + 1) == "DESIGN":
            seen_end = True
            break
        else:
            tokens.fail(index, f"statement {word} not understood")
    if not seen_end:
        tokens.fail(tokens.count, "no END DESIGN, the file is cut short")
    for required, present in (("DIEAREA", design.die), ("COMPONENTS", design.components),
                              ("PINS", design.pins), ("NETS", design.nets)):
        if not present:
            raise CheckError(f"{path}: no {required} section")
    return design


def read_section(tokens, index, name, reader):
    index = tokens.until(index)
    while True:
        word = tokens.word(index)
        if word == "END":
            if tokens.word(index + 1) != name:
                tokens.fail(index, f"{name} ends with END {tokens.word(index + 1)}")
            return index + 2
        if word != "-":
            tokens.fail(index, f"item of {name} expected, found '{word}'")
        end = tokens.until(index)
        reader(index + 1, end - 1)
        index = end


def read_row(tokens, index, end, design):
    words = tokens.words
    site, x, y = words[index + 2], int(words[index + 3]), int(words[index + 4])
    count_x, count_y, step_x, step_y = 1, 1, 0, 0
    if "DO" in words[index:end]:
        position = words.index("DO", index, end)
        count_x, count_y = int(words[position + 1]), int(words[position + 3])
        if "STEP" in words[position:end]:
            step = words.index("STEP", position, end)
            step_x, step_y = int(float(words[step + 1])), int(float(words[step + 2]))
    design.rows.append((site, x, y, count_x, count_y, step_x, step_y))


def read_via(tokens, index, end, design):
    name = tokens.word(index)
    layers = set()
    position = index + 1
    while position < end:
        word = tokens.words[position]
        if word == "LAYERS":
            layers.update(tokens.words[position + 1:position + 4])
        elif word in ("RECT", "POLYGON"):
            layers.add(tokens.words[position + 1])
        position += 1
    design.vias[name] = layers


def read_placement(tokens, position, owner):
    if tokens.word(position + 1) != "(" or tokens.word(position + 4) != ")":
        tokens.fail(position, f"placement of {owner} not understood")
    return int(number(tokens, position + 2)), int(number(tokens, position + 3)), tokens.word(position + 5)


def read_component(tokens, index, end, design):
    name = unescape(tokens.word(index))
    component = Component(name, tokens.word(index + 1))
    position = index + 2
    while position < end:
        if tokens.word(position) != "+":
            tokens.fail(position, f"component {name}: '+' expected, found '{tokens.word(position)}'")
        option = tokens.word(position + 1)
        position += 1
        if option in ("PLACED", "FIXED", "COVER"):
            component.status = option
            component.x, component.y, component.orient = read_placement(tokens, position, name)
            position += 6
        elif option == "UNPLACED":
            position += 1
        elif option in COMPONENT_OPTIONS_ONE:
            position += 2
        elif option == "HALO":
            position += 6 if tokens.word(position + 1) == "SOFT" else 5
        elif option == "ROUTEHALO":
            position += 4
        elif option in ("GENERATE", "PROPERTY"):
            position += 1
            while position < end and tokens.word(position) != "+":
                position += 1
        else:
            tokens.fail(position, f"component {name}: option + {option} not understood")
    design.components[name] = component


def read_io(tokens, index, end, design):
    name = unescape(tokens.word(index))
    pin = {"net": None, "direction": "", "use": "SIGNAL", "shapes": []}
    port_shapes = []
    ports = []
    position = index + 1
    while position < end:
        if tokens.word(position) != "+":
            tokens.fail(position, f"pin {name}: '+' expected, found '{tokens.word(position)}'")
        option = tokens.word(position + 1)
        position += 1
        if option == "NET":
            pin["net"] = unescape(tokens.word(position + 1))
            position += 2
        elif option == "SPECIAL":
            position += 1
        elif option == "DIRECTION":
            pin["direction"] = tokens.word(position + 1)
            position += 2
        elif option == "USE":
            pin["use"] = tokens.word(position + 1)
            position += 2
        elif option == "PORT":
            if port_shapes:
                ports.append((port_shapes, None))
            port_shapes = []
            position += 1
        elif option == "LAYER":
            layer = tokens.word(position + 1)
            position += 2
            while tokens.word(position) != "(":
                position += 2 if tokens.word(position) in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            x1, y1 = int(number(tokens, position + 1)), int(number(tokens, position + 2))
            x2, y2 = int(number(tokens, position + 5)), int(number(tokens, position + 6))
            port_shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position += 8
        elif option == "POLYGON":
            layer = tokens.word(position + 1)
            position += 2
            values = []
            while position < end and tokens.word(position) != "+":
                word = tokens.word(position)
                if word not in ("(", ")", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                    values.append(int(float(word)))
                position += 1
            xs, ys = values[0::2], values[1::2]
            port_shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif option in ("PLACED", "FIXED", "COVER"):
            placement = read_placement(tokens, position, name)
            ports.append((port_shapes, placement))
            port_shapes = []
            position += 6
        elif option in ("VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or option.startswith("ANTENNA"):
            position += 1
            while position < end and tokens.word(position) != "+":
                position += 1
        else:
            tokens.fail(position, f"pin {name}: option + {option} not understood")
    for shapes, placement in ports:
        if placement is None:
            continue
        x, y, orient = placement
        for layer, x1, y1, x2, y2 in shapes:
            pin["shapes"].append((layer,) + place_rect((x1, y1, x2, y2), 0, 0, x, y, orient, relative=True))
    design.pins[name] = pin


def read_net(tokens, index, end, design):
    name = unescape(tokens.word(index))
    connections = []
    position = index + 1
    if name == "MUSTJOIN":
        tokens.fail(index, "MUSTJOIN nets are not supported")
    while position < end and tokens.word(position) == "(":
        close = tokens.until(position, ")")
        owner, pin = tokens.word(position + 1), unescape(tokens.word(position + 2))
        if owner == "PIN":
            connections.append((None, pin))
        elif owner != "*":
            connections.append((unescape(owner), pin))
        position = close
    layers = set()
    vias = []
    use = "SIGNAL"
    while position < end:
        if tokens.word(position) != "+":
            tokens.fail(position, f"net {name}: '+' expected, found '{tokens.word(position)}'")
        option = tokens.word(position + 1)
        position += 1
        if option in ROUTING:
            position = read_wiring(tokens, position + 1, end, layers, vias)
        elif option in NET_OPTIONS_ONE:
            if option == "USE":
                use = tokens.word(position + 1)
            position += 2
        elif option in ("FIXEDBUMP",):
            position += 1
        elif option == "PROPERTY":
            position += 1
            while position < end and tokens.word(position) != "+":
                position += 1
        else:
            tokens.fail(position, f"net {name}: option + {option} not understood")
    design.nets[name] = connections
    design.net_use[name] = use
    if layers or vias:
        design.wire_layers[name] = layers
        design.via_uses[name] = vias


def read_wiring(tokens, position, end, layers, vias):
    layers.add(tokens.word(position))
    position += 1
    while position < end:
        word = tokens.word(position)
        if word == "+":
            if tokens.word(position + 1) in ("SHAPE", "MASK"):
                position += 3
                continue
            break
        if word == "(":
            position = tokens.until(position, ")")
        elif word == "NEW":
            layers.add(tokens.word(position + 1))
            position += 2
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif word in ("TAPER", "RECT", "VIRTUAL") or word in ORIENT_NAMES:
            position += 1
        elif word == "DO":
            position += 7
        else:
            vias.append(word)
            position += 1
    return position


def read_blockage(tokens, index, end, design):
    kind = tokens.word(index)
    layer = tokens.word(index + 1) if kind == "LAYER" else None
    position = index
    while position < end:
        if tokens.word(position) == "RECT":
            x1, y1 = int(number(tokens, position + 2)), int(number(tokens, position + 3))
            x2, y2 = int(number(tokens, position + 6)), int(number(tokens, position + 7))
            design.blockages.append((kind, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position += 9
        else:
            position += 1


# ============================================================================
# Flow settings and RTL
# ============================================================================

def read_config(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot open {path}: {error.strerror}")
    settings = {}
    for line in text.replace("\\\n", " ").splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*(#.*)?$", line)
        if not match:
            continue
        name, operator, value = match.group(1), match.group(2), match.group(3)
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        elif operator == "?=" and name in settings:
            continue
        else:
            settings[name] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"{name} is not set in the level's config.mk")
    value = settings[name]
    try:
        return kind(value)
    except ValueError:
        raise CheckError(f"{name} = {value} is not a plain {kind.__name__}")


class Synchronizers:
    """Instance names of the synchronizer wrappers, from the RTL."""

    def __init__(self, folder):
        files = sorted(Path(folder).glob("*.sv"))
        if not files:
            raise CheckError(f"no SystemVerilog files in {folder}")
        texts = {}
        for path in files:
            text = path.read_text()
            text = re.sub(r"//[^\n]*", "", text)
            texts[path.name] = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        definition = texts.get("sync_cell.sv")
        if definition is None:
            raise CheckError(f"no sync_cell.sv in {folder}")
        layout = re.search(r"logic\s*\[\s*STAGES\s*-\s*1\s*:\s*0\s*\]\s*\[\s*WIDTH\s*-\s*1\s*:\s*0\s*\]\s*(\w+)\s*;",
                           definition)
        default = re.search(r"parameter\s+(?:int\s+)?STAGES\s*=\s*(\d+)", definition)
        if not layout or not default:
            raise CheckError("sync_cell.sv: stage register [STAGES-1:0][WIDTH-1:0] or STAGES default not found")
        self.register = layout.group(1)

        parameters = r"(#\s*\((?:[^()]|\([^()]*\))*\))?"
        self.stages = {}
        self.reset = set()
        self.select = set()
        for text in texts.values():
            for match in re.finditer(r"\bsync_cell\s*" + parameters + r"\s*(\w+)\s*\(", text):
                stages = int(default.group(1))
                override = re.search(r"\.STAGES\s*\(\s*(\w+)\s*\)", match.group(1) or "")
                if override:
                    if not override.group(1).isdigit():
                        raise CheckError(f"sync_cell {match.group(2)}: STAGES ({override.group(1)}) is not a number")
                    stages = int(override.group(1))
                leaf = match.group(2)
                if self.stages.get(leaf, stages) != stages:
                    raise CheckError(f"sync_cell {leaf}: instances of that name differ in STAGES")
                self.stages[leaf] = stages
            for match in re.finditer(r"\breset_sync\s*" + parameters + r"\s*(\w+)\s*\(", text):
                self.reset.add(match.group(2))
            for match in re.finditer(r"\bselect_sync\s*" + parameters + r"\s*(\w+)\s*\(", text):
                self.select.add(match.group(2))
        if not self.stages or not self.reset:
            raise CheckError(f"no sync_cell or reset_sync instance found in {folder}")
        leaves = "|".join(sorted(self.stages))
        self.stage_name = re.compile(r"^(.*?(?:^|\.)(" + leaves + r"))\." + self.register + r"\[(\d+)\]")
        owners = "|".join(sorted(self.reset | self.select))
        self.owner_name = re.compile(r"(?:^|\.)(" + owners + r")\.")

    def first_stages(self, flops):
        """Flops of the first stage of every sync_cell instance."""
        by_instance = {}
        for flop in flops:
            match = self.stage_name.match(flop)
            if match:
                by_instance.setdefault((match.group(1), match.group(2)), []).append((int(match.group(3)), flop))
        first = set()
        for (path, leaf), bits in by_instance.items():
            # Stage i, bit w is element i * WIDTH + w of the flattened register.
            width = -(-(max(bit for bit, _ in bits) + 1) // self.stages[leaf])
            first.update(flop for bit, flop in bits if bit < width)
        return first

    def unscanned(self, flops):
        return {flop for flop in flops if self.owner_name.search(flop)}


# ============================================================================
# Geometry
# ============================================================================

def place_rect(rect, width, height, x, y, orient, relative=False):
    """Rectangle of a master in design coordinates. A relative shape is
    turned about the placement point, as pin shapes of DEF are."""
    x1, y1, x2, y2 = rect
    if relative:
        width = height = 0
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "FW":
            qx, qy = py, px
        elif orient == "FE":
            qx, qy = height - py, width - px
        else:
            raise CheckError(f"orientation {orient} not understood")
        corners.append((qx + x, qy + y))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def polygon_area(points):
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


# ============================================================================
# Placed design
# ============================================================================

class Level:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.dbu = design.dbu
        missing = sorted({c.master for c in design.components.values() if c.master not in library.macros})
        if missing:
            raise CheckError(f"{len(missing)} masters have no LEF, such as {', '.join(missing[:3])}")
        xs = [x for x, _ in design.die]
        ys = [y for _, y in design.die]
        self.box = (min(xs), min(ys), max(xs), max(ys))

        # Driver and loads of every net
        self.pin_net = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance is None:
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (None, pin)
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise CheckError(f"net {net} names instance {instance}, which is not a component")
                master = library.macros[component.master]
                if pin not in master.pins:
                    raise CheckError(f"net {net} names pin {pin} of {instance}, which its LEF ({master.name}) lacks")
                if master.pins[pin]["direction"] == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def um(self, value):
        return value / self.dbu

    def is_buffer(self, instance):
        master = self.master(instance)
        return master.cls.startswith("CORE") and len(master.signal_inputs()) == 1 and len(master.outputs()) == 1

    def loads(self, net, depth=4):
        """Pins that a net reaches, through buffers and inverters."""
        found = []
        for instance, pin in self.design.nets.get(net, []):
            if instance is None or self.master(instance).pins.get(pin, {}).get("direction") == "OUTPUT":
                continue
            if depth and self.is_buffer(instance):
                output = self.pin_net.get((instance, self.master(instance).outputs()[0]))
                found += self.loads(output, depth - 1) if output else []
            else:
                found.append((instance, pin))
        return found

    def master(self, instance):
        return self.library.macros[self.design.components[instance].master]

    def rect(self, instance):
        component = self.design.components[instance]
        master = self.library.macros[component.master]
        width = round(master.width * self.dbu)
        height = round(master.height * self.dbu)
        return place_rect((0, 0, width, height), width, height, component.x, component.y, component.orient)

    def pin_rects(self, instance, pin_name):
        component = self.design.components[instance]
        master = self.library.macros[component.master]
        width = round(master.width * self.dbu)
        height = round(master.height * self.dbu)
        rects = []
        for layer, x1, y1, x2, y2 in master.pins[pin_name]["shapes"]:
            shape = tuple(round((value + offset) * self.dbu) for value, offset in
                          ((x1, master.origin[0]), (y1, master.origin[1]), (x2, master.origin[0]), (y2, master.origin[1])))
            rects.append(place_rect(shape, width, height, component.x, component.y, component.orient))
        return rects

    def standard_cells(self):
        """Placed cells counted by utilization, and all core cells."""
        counted, core = [], []
        for name, component in self.design.components.items():
            cls = self.library.macros[component.master].cls
            if not cls.startswith("CORE") and not cls.startswith("ENDCAP"):
                continue
            core.append(name)
            if cls.startswith("CORE") and cls not in ("CORE WELLTAP", "CORE SPACER"):
                counted.append(name)
        return counted, core

    def area(self, instance):
        master = self.master(instance)
        return master.width * master.height

    def signal_pins(self):
        return {name: pin for name, pin in self.design.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    def is_scan_flop(self, instance):
        pins = self.master(instance).pins
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def clock_root(self, net, memo):
        """Port or cell at the root of the clock tree of a net, through
        buffers, inverters and clock gates."""
        if net is None:
            return "no clock"
        path = []
        root = None
        while root is None:
            if net in memo:
                root = memo[net]
                break
            if net in path:
                root = f"loop at {net}"
                break
            path.append(net)
            driver = self.driver.get(net)
            if driver is None:
                root = f"undriven {net}"
                break
            instance, pin = driver
            if instance is None:
                root = pin
                break
            master = self.master(instance)
            inputs = master.signal_inputs()
            if "GCLK" in master.pins and "CLK" in master.pins:
                source = "CLK"
            elif len(inputs) == 1 and len(master.outputs()) == 1:
                source = inputs[0]
            else:
                root = instance
                break
            net = self.pin_net.get((instance, source))
            if net is None:
                root = instance
        for visited in path:
            memo[visited] = root
        return root

    def trace_chain(self, out_port, memo):
        """Walk from a scan output back to a scan input port. Returns the
        elements from the output end and the scan input reached."""
        elements = []
        net = self.pin_net.get((None, out_port))
        if net is None:
            return elements, f"{out_port} is not connected"
        seen = set()
        while True:
            if net in seen:
                return elements, f"loop at net {net}"
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return elements, f"net {net} has no driver"
            instance, pin = driver
            if instance is None:
                return elements, pin
            master = self.master(instance)
            if self.is_scan_flop(instance):
                tree = self.clock_root(self.pin_net.get((instance, "CLK")), memo)
                elements.append(("flop", instance, tree))
                net = self.pin_net.get((instance, "SI"))
            elif LATCH_CELL.match(master.name):
                elements.append(("latch", instance, None))
                net = self.pin_net.get((instance, "D"))
            elif master.cls.startswith("BLOCK") and pin.startswith("scan_out["):
                elements.append(("block", instance, pin))
                net = self.pin_net.get((instance, "scan_in" + pin[len("scan_out"):]))
            elif self.is_buffer(instance):
                net = self.pin_net.get((instance, master.signal_inputs()[0]))
            else:
                return elements, f"{instance} ({master.name}) drives the chain"
            if net is None:
                return elements, f"scan input of {instance} is not connected"


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, ok, name, figure, target, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name:<28} {figure}")
        else:
            self.failed += 1
            text = f"FAIL {name:<28} {figure}  {target}"
            print(text + (f"  ({detail})" if detail else ""))

    def cannot_run(self, name, reason):
        self.line(False, name, "not-run", "-", reason)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def run(report, name, function, *arguments):
    try:
        function(report, name, *arguments)
    except CheckError as error:
        report.cannot_run(name, str(error))
    except (KeyError, IndexError, ValueError, TypeError, ZeroDivisionError) as error:
        report.cannot_run(name, f"{type(error).__name__} {error}")


def examples(names, count=3):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# ============================================================================
# Checks of both levels
# ============================================================================

def check_settings(report, name, settings, targets, utilization_key):
    layer = setting(settings, "MAX_ROUTING_LAYER")
    if "$" in layer:
        raise CheckError(f"MAX_ROUTING_LAYER = {layer} needs make to evaluate")
    report.line(layer == targets["max_routing_layer"], "setting_max_routing_layer", layer,
                targets["max_routing_layer"])
    utilization = setting(settings, utilization_key, float)
    report.line(utilization == targets["utilization_setting"], f"setting_{utilization_key.lower()}",
                f"{utilization:g}%", f"{targets['utilization_setting']}%")
    chains = setting(settings, "SCAN_CHAINS", int)
    report.line(chains == targets["scan_chains"], "setting_scan_chains", chains, targets["scan_chains"])
    length = setting(settings, "SCAN_MAX_LENGTH", int)
    report.line(length <= targets["scan_chain_length"], "setting_scan_max_length", length,
                f"<={targets['scan_chain_length']}")


def check_signal_layers(report, name, level, targets):
    library = level.library
    ceiling = library.layer_rank(targets["max_routing_layer"])
    used = {}
    for pin_name, pin in level.signal_pins().items():
        for layer, *_ in pin["shapes"]:
            used.setdefault(layer, set()).add(f"pin {pin_name}")
    for net, layers in level.design.wire_layers.items():
        if level.design.net_use.get(net) in ("POWER", "GROUND"):
            continue
        routing = set(layers)
        for via in level.design.via_uses.get(net, []):
            via_layers = level.design.vias.get(via, library.vias.get(via))
            if via_layers is None:
                raise CheckError(f"via {via} of net {net} is defined in neither DEF nor LEF")
            routing.update(via_layers)
        for layer in routing - library.cut_layers:
            used.setdefault(layer, set()).add(f"net {net}")
    if not used:
        raise CheckError("no signal pin has a shape")
    top = max(used, key=library.layer_rank)
    above = set()
    for layer, owners in used.items():
        if library.layer_rank(layer) > ceiling:
            above |= owners
    wires = "wires" if level.design.wire_layers else "no wires"
    report.line(not above, "top_signal_layer", f"{top}({wires})", f"<={targets['max_routing_layer']}",
                f"{len(above)} above: {examples(above)}" if above else "")


def check_scan(report, name, level, targets, synchronizers, chain_ports):
    """chain_ports: (scan_out name, scan_in name) of each own chain."""
    memo = {}
    chains = []
    broken = []
    for out_port, in_port in chain_ports:
        elements, reached = level.trace_chain(out_port, memo)
        if reached != in_port:
            broken.append(f"{out_port} reaches {reached}")
        chains.append((out_port, elements))
    intact = len(chain_ports) - len(broken)
    report.line(not broken, "scan_chains", f"{intact}/{len(chain_ports)}", f"{len(chain_ports)}/{len(chain_ports)}",
                examples(broken, 2))

    lengths = [sum(1 for kind, *_ in elements if kind == "flop") for _, elements in chains]
    longest = max(lengths) if lengths else 0
    report.line(longest <= targets["scan_chain_length"] and min(lengths) > 0, "scan_chain_length",
                f"{min(lengths)}..{longest}", f"1..{targets['scan_chain_length']}")

    # A chain may leave its clock tree only through a lockup latch.
    changes = 0
    crossings = []
    for out_port, elements in chains:
        tree = None
        latch = False
        for kind, instance, detail in elements:
            if kind == "latch":
                latch = True
            elif kind == "block":
                tree, latch = None, False
            else:
                if tree is not None and detail != tree:
                    changes += 1
                    if not latch:
                        crossings.append(f"{out_port} at {instance}")
                tree, latch = detail, False
    report.line(not crossings, "scan_unlatched_tree_changes", f"{len(crossings)}/{changes}", "0",
                examples(crossings, 2))

    flops = [name for name in level.design.components if level.is_scan_flop(name)]
    first = synchronizers.first_stages(level.design.components)
    if not first:
        raise CheckError(f"no flop named as a first sync_cell stage ({synchronizers.register}[i])")
    ends = [f"{out_port} ends on {elements[0][1]}" for out_port, elements in chains
            if elements and elements[0][0] == "flop" and elements[0][1] in first]
    report.line(not ends, "scan_ends_on_sync_stage", len(ends), 0, examples(ends, 2))

    unscanned = synchronizers.unscanned(level.design.components)
    sequential = {name for name in unscanned if "CLK" in level.master(name).pins}
    if not sequential:
        raise CheckError("no flop of a reset or select synchronizer found by instance name")
    on_chain = {instance for _, elements in chains for kind, instance, _ in elements}
    stitched = sorted(sequential & on_chain)
    report.line(not stitched, "scan_sync_flops_on_chains", f"{len(stitched)}/{len(sequential)}", "0",
                examples(stitched))

    missing = sorted(set(flops) - on_chain)
    report.line(not missing, "scan_flops_off_chains", f"{len(missing)}/{len(flops)}", "0", examples(missing))
    return chains


def check_utilization(report, name, figure, band):
    low, high = band
    report.line(low <= round(figure, 1) <= high, name, f"{figure:.1f}%", f"{low:.1f}-{high:.1f}%")


# ============================================================================
# Partition
# ============================================================================

def bus_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_partition(report, level, settings, synchronizers, stage, targets):
    design = level.design
    run(report, "settings", check_settings, settings, targets, "CORE_UTILIZATION")

    # utilization
    def utilization(report, name):
        if not design.rows:
            raise CheckError("the DEF has no rows")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in design.rows:
            if site not in level.library.sites:
                raise CheckError(f"row site {site} is in no LEF")
            width, height = level.library.sites[site]
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + round(width * level.dbu),
                          y + max(count_y - 1, 0) * step_y + round(height * level.dbu)))
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        core_area = level.um(core[2] - core[0]) * level.um(core[3] - core[1])
        counted, _ = level.standard_cells()
        cells = sum(level.area(instance) for instance in counted)
        check_utilization(report, f"utilization_{stage}", 100.0 * cells / core_area, targets[f"utilization_{stage}"])
    run(report, f"utilization_{stage}", utilization)

    run(report, "top_signal_layer", check_signal_layers, level, targets)

    # pin edges
    def edges(report, name):
        pins = level.signal_pins()
        south, north = [], []
        for pin_name, pin in pins.items():
            (south if re.match(targets["south_pins"], pin_name) else north).append(pin_name)
        _, y_min, _, y_max = level.box
        wrong_south = [p for p in south if not any(s[2] <= y_min for s in pins[p]["shapes"])]
        wrong_north = [p for p in north if not any(s[4] >= y_max for s in pins[p]["shapes"])]
        def edge(name):
            shapes = pins[name]["shapes"]
            for side, test in (("north", lambda s: s[4] >= y_max), ("south", lambda s: s[2] <= y_min),
                               ("east", lambda s: s[3] >= level.box[2]), ("west", lambda s: s[1] <= level.box[0])):
                if any(test(shape) for shape in shapes):
                    return f"{name} {side}"
            return f"{name} {'inside' if shapes else 'unplaced'}"

        report.line(not wrong_south, "pins_south", f"{len(south) - len(wrong_south)}/{len(south)}",
                    f"{len(south)}/{len(south)}", examples(edge(p) for p in wrong_south))
        report.line(not wrong_north, "pins_north", f"{len(north) - len(wrong_north)}/{len(north)}",
                    f"{len(north)}/{len(north)}", examples(edge(p) for p in wrong_north))
    run(report, "pin_edges", edges)

    # Lane slices. The order of the slices is fixed, their widths are not, so
    # each slice is taken as the span of its own pins on both edges, and no
    # two spans may meet.
    def slices(report, name):
        lane_bits = targets["lane_bits"]
        groups = {slice_name: [] for slice_name in targets["slice_order"]}
        for pin_name, pin in level.signal_pins().items():
            base, bit = bus_bit(pin_name)
            if base in ("phy_wrdata", "phy_rddata", "wrfifo_data", "dfi_rddata") and bit is not None:
                group = f"lane{bit // lane_bits}"
            elif re.match(r"^(phy_ca_s\d|phy_cs_s\d|phy_ca_par|dfi_address_p\d|dfi_cs_p\d)$", base):
                group = "command"
            else:
                continue
            if group not in groups:
                raise CheckError(f"pin {pin_name} belongs to no slice")
            if not pin["shapes"]:
                raise CheckError(f"pin {pin_name} is not placed")
            centres = [(shape[1] + shape[3]) / 2 for shape in pin["shapes"]]
            groups[group].append(sum(centres) / len(centres))
        empty = [group for group, xs in groups.items() if not xs]
        if empty:
            raise CheckError(f"no pins found for {', '.join(empty)}")
        spans = {group: (min(xs), max(xs)) for group, xs in groups.items()}
        order = targets["slice_order"]
        faults = []
        for i, west in enumerate(order):
            for east in order[i + 1:]:
                if spans[west][1] >= spans[east][0]:
                    faults.append(f"{west} {level.um(spans[west][0]):.1f}-{level.um(spans[west][1]):.1f} "
                                  f"reaches {east} {level.um(spans[east][0]):.1f}-{level.um(spans[east][1]):.1f}")
        report.line(not faults, "lane_slice_overlaps", len(faults), 0, examples(faults, 2))
    run(report, "lane_slices", slices)

    # Chains are stitched after global placement, so a floorplan has none.
    if stage == "place":
        ports = [(f"scan_out[{k}]", f"scan_in[{k}]") for k in range(targets["scan_chains"])]
        run(report, "scan", check_scan, level, targets, synchronizers, ports)


# ============================================================================
# Top
# ============================================================================

def check_top(report, level, settings, synchronizers, stage, targets):
    design = level.design
    dbu = level.dbu
    run(report, "settings", check_settings, settings, targets, "TOP_UTILIZATION")

    x_min, y_min, x_max, y_max = level.box
    shape = {}

    # outline: an L, or its bounding box with the notch blocked
    def outline(report, name):
        points = design.die
        notch = None
        if len(points) == 6:
            box_corners = {(x_min, y_min), (x_max, y_min), (x_max, y_max), (x_min, y_max)}
            inner = [p for p in points if p not in box_corners]
            if (x_max, y_min) not in points and len(inner) == 3:
                notch = (min(x for x, _ in inner), max(y for _, y in inner), "L")
        elif len(points) == 4:
            blocked = [b for b in design.blockages if b[0] == "PLACEMENT" and b[4] == x_max and b[3] == y_min]
            if blocked:
                notch = (blocked[0][2], blocked[0][5], "box+blocked-notch")
        if notch is None:
            report.line(False, "outline", f"{len(points)}-corners", "L-notch-south-east",
                        " ".join(f"({level.um(x):g},{level.um(y):g})" for x, y in points))
            return
        notch_x, notch_y, kind = notch
        shape.update(notch_x=notch_x, notch_y=notch_y, kind=kind)
        report.line(True, "outline", f"{kind}:{level.um(x_max):.1f}x{level.um(y_max):.1f}"
                    f",notch:{level.um(x_max - notch_x):.1f}x{level.um(notch_y):.1f}", "L")
        aspect = (notch_x - x_min) / (y_max - y_min)
        low, high = targets["long_leg_aspect"]
        report.line(low <= round(aspect, 2) <= high, "long_leg_aspect", f"{aspect:.2f}",
                    f"{low}-{high}", f"leg {level.um(notch_x - x_min):.1f} x {level.um(y_max - y_min):.1f} um")
    run(report, "outline", outline)
    if not shape:
        return

    # partitions
    partitions = sorted((name for name, c in design.components.items() if c.master == targets["partition_cell"]),
                        key=lambda name: design.components[name].x)
    count = targets["partitions"]
    expected = [f"u_subchannel{c}" for c in range(count)]

    def partition_row(report, name):
        if len(partitions) != count:
            raise CheckError(f"{len(partitions)} instances of {targets['partition_cell']}, {count} expected")
        wrong = [p for p in partitions if design.components[p].orient != targets["partition_orient"]]
        report.line(not wrong, "partition_orient", f"{count - len(wrong)}/{count}:R0", f"{count}/{count}:R0",
                    ", ".join(f"{p} {ORIENT_NAMES.get(design.components[p].orient)}" for p in wrong))
        base = min(level.rect(p)[1] for p in partitions)
        south = [p for p in partitions
                 if level.rect(p)[1] != base or level.um(base - y_min) > targets["phy_band_max"]]
        order = ",".join(p.replace("u_subchannel", "") for p in partitions)
        report.line(not south and partitions == expected, "partition_order", order,
                    ",".join(str(c) for c in range(count)),
                    f"off the south edge: {examples(south)}" if south else "west to east")
        gaps = [level.rect(east)[0] - level.rect(west)[2] for west, east in zip(partitions, partitions[1:])]
        widest = max(gaps)
        limit = round(targets["channel_max"] * dbu)
        report.line(0 <= min(gaps) and widest <= limit, "channel_width",
                    f"{level.um(min(gaps)):.3f}..{level.um(widest):.3f}um", f"0..{targets['channel_max']}um")
    run(report, "partitions", partition_row)

    # SRAMs
    srams = sorted(name for name, c in design.components.items() if c.master == targets["sram_cell"])

    def sram_orient(report, name):
        if not srams:
            raise CheckError(f"no instance of {targets['sram_cell']}")
        macro = level.library.macros[targets["sram_cell"]]
        orient = ORIENT_NAMES[targets["sram_orient"]]
        wrong = [s for s in srams if design.components[s].orient != targets["sram_orient"]]
        total = len(srams)
        report.line(not wrong, "sram_orient", f"{total - len(wrong)}/{total}:{orient}", f"{total}/{total}:{orient}",
                    ", ".join(f"{s} {ORIENT_NAMES.get(design.components[s].orient)}" for s in wrong[:3]))

        signals = [p for p, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["shapes"]]
        if not signals:
            raise CheckError(f"{macro.name} has no signal pin shapes in its LEF")
        facing = []
        for sram in srams:
            box = level.rect(sram)
            for pin_name in signals:
                rects = level.pin_rects(sram, pin_name)
                if any(rect[0] > box[0] for rect in rects):
                    rect = next(rect for rect in rects if rect[0] > box[0])
                    side = ("south" if rect[1] <= box[1] else "east" if rect[2] >= box[2] else
                            "north" if rect[3] >= box[3] else "inside")
                    facing.append(f"{sram} {side}")
                    break
        report.line(not facing, "sram_pins_west", f"{total - len(facing)}/{total}", f"{total}/{total}",
                    examples(facing))
    run(report, "sram_orient", sram_orient)

    def sram_groups(report, name):
        if len(partitions) != count:
            raise CheckError("partitions not found")
        fed = {}
        lanes = {}
        for sram in srams:
            targets_seen = set()
            for pin_name in level.master(sram).outputs():
                net = level.pin_net.get((sram, pin_name))
                for instance, pin in level.loads(net) if net else []:
                    if instance in partitions:
                        base, bit = bus_bit(pin)
                        if base == "wrfifo_data":
                            targets_seen.add((instance, bit // targets["lane_bits"]))
            if len(targets_seen) != 1:
                raise CheckError(f"{sram} feeds {len(targets_seen)} lanes of wrfifo_data, one expected")
            fed[sram], lanes[sram] = next(iter(targets_seen))

        # A partition's column reaches to the middle of the channels beside
        # it, and as far beyond the outer partitions' free sides.
        boxes = [level.rect(p) for p in partitions]
        half = sum(east[0] - west[2] for west, east in zip(boxes, boxes[1:])) / (2 * (count - 1))
        misplaced = []
        for index, partition in enumerate(partitions):
            group = [s for s in srams if fed[s] == partition]
            box = boxes[index]
            west = box[0] - half if index == 0 else (boxes[index - 1][2] + box[0]) / 2
            east = box[2] + half if index == count - 1 else (box[2] + boxes[index + 1][0]) / 2
            rows = {level.rect(s)[1] for s in group}
            if len(group) != targets["srams_per_partition"]:
                misplaced.append(f"{partition} has {len(group)} SRAMs")
            if len(rows) != targets["sram_rows"]:
                misplaced.append(f"{partition} SRAMs in {len(rows)} row{'' if len(rows) == 1 else 's'}")
            for sram in group:
                rect = level.rect(sram)
                if rect[0] < west or rect[2] > east:
                    misplaced.append(f"{sram} x {level.um(rect[0]):.1f}-{level.um(rect[2]):.1f} "
                                     f"beside {partition} {level.um(box[0]):.1f}-{level.um(box[2]):.1f}")
                if rect[1] < box[3] or rect[3] > y_max or rect[0] < x_min or rect[2] > x_max:
                    misplaced.append(f"{sram} outside the strip")
        report.line(not misplaced, "sram_above_partition", len(misplaced), 0, examples(misplaced, 2))

        # over the lane slice it feeds
        astray = []
        for sram in srams:
            partition, lane = fed[sram], lanes[sram]
            xs = []
            for pin_name in level.master(partition).pins:
                base, bit = bus_bit(pin_name)
                if base == "wrfifo_data" and bit // targets["lane_bits"] == lane:
                    xs += [x for rect in level.pin_rects(partition, pin_name) for x in (rect[0], rect[2])]
            rect = level.rect(sram)
            if not xs or rect[2] <= min(xs) or rect[0] >= max(xs):
                astray.append(f"{sram} (lane {lane})")
        report.line(not astray, "sram_over_lane", f"{len(srams) - len(astray)}/{len(srams)}",
                    f"{len(srams)}/{len(srams)}", examples(astray))
    run(report, "sram_groups", sram_groups)

    # keep-outs
    counted, core_cells = level.standard_cells()

    def keepouts(report, name):
        zones = []
        for macros, margin in ((srams, targets["sram_keepout"]), (partitions, targets["partition_keepout"])):
            grow = round(margin * dbu)
            for macro in macros:
                x1, y1, x2, y2 = level.rect(macro)
                zones.append((macro, (x1 - grow, y1 - grow, x2 + grow, y2 + grow)))
        intruders = []
        for cell in core_cells:
            component = design.components[cell]
            if component.status == "UNPLACED":
                continue
            rect = level.rect(cell)
            for macro, zone in zones:
                if overlap(rect, zone):
                    intruders.append(f"{cell} at {macro}")
                    break
        report.line(not intruders, "keepout_intrusions", len(intruders), 0, examples(intruders, 2))
    run(report, "keepouts", keepouts)

    # utilization
    def utilization(report, name):
        l_area = polygon_area(design.die) / dbu ** 2
        if shape["kind"] != "L":
            l_area -= level.um(x_max - shape["notch_x"]) * level.um(shape["notch_y"] - y_min)
        footprints = sum(level.area(p) for p in partitions)
        cells = sum(level.area(cell) for cell in counted)
        blocks = sum(level.area(name) for name, c in design.components.items()
                     if level.library.macros[c.master].cls.startswith("BLOCK") and name not in partitions)
        check_utilization(report, f"utilization_{stage}", 100.0 * (cells + blocks) / (l_area - footprints),
                          targets[f"utilization_{stage}"])
    run(report, f"utilization_{stage}", utilization)

    run(report, "top_signal_layer", check_signal_layers, level, targets)

    # pin sides
    def pin_sides(report, name):
        if len(partitions) != count:
            raise CheckError("partitions not found")
        pins = level.signal_pins()
        notch_x, notch_y = shape["notch_x"], shape["notch_y"]
        boxes = [level.rect(f"u_subchannel{c}") for c in range(count)]

        def on_north(rects):
            return any(r[4] >= y_max for r in rects)

        def on_south(rects):
            return any(r[2] <= y_min and r[3] <= notch_x for r in rects)

        # Notch ports may stand a little above the edge, clear of the
        # router's obstruction over the notch
        notch_gap = round(targets["notch_pin_gap"] * dbu)

        def on_notch(rects):
            return any((r[2] <= notch_y + notch_gap and notch_y <= r[4] + notch_gap and r[1] >= notch_x) or
                       (r[1] <= notch_x <= r[3] and r[2] < notch_y) for r in rects)

        def on_leg_east(rects):
            return any(r[3] >= x_max and r[2] >= notch_y for r in rects)

        def within(rects, west, east):
            return all(west <= r[1] and r[3] <= east for r in rects)

        def corner_distance(rects):
            return max(max(abs(r[1] - notch_x), abs(r[3] - notch_x), abs(r[2] - notch_y), abs(r[4] - notch_y))
                       for r in rects)

        def over_partition(rects, match):
            c = int(match.group(1))
            return c < count and within(rects, boxes[c][0], boxes[c][2])

        # partition scan pins, placed
        spans = []
        for c in range(count):
            instance = f"u_subchannel{c}"
            xs = [x for pin_name in level.master(instance).pins if re.match(r"^scan_(in|out)\[\d+\]$", pin_name)
                  for rect in level.pin_rects(instance, pin_name) for x in (rect[0], rect[2])]
            if not xs:
                raise CheckError(f"{instance} has no scan_in or scan_out pin in its LEF")
            spans.append((min(xs), max(xs)))
        scan_reach = round((targets["scan_pin_reach"] + targets["scan_pin_tolerance"]) * dbu)
        scan_base = targets["partition_scan_base"]
        scan_chains = targets["partition_scan_chains"]

        def over_scan_pins(rects, match):
            c = (int(match.group(1)) - scan_base) // scan_chains
            if not 0 <= c < count:
                return False
            west, east = spans[c]
            return on_north(rects) and within(rects, west - scan_reach, east + scan_reach)

        corner_reach = round(targets["notch_corner_reach"] * dbu)
        top_chains = "|".join(str(k) for k in range(targets["scan_chains"]))
        dfi_x = [r[1] for p, pin in pins.items() if re.match(r"^dfi\d_", p) for r in pin["shapes"]]
        rules = [
            ("dfi_pins_north",            r"^dfi(\d)_",
             lambda rects, match: on_north(rects) and over_partition(rects, match)),
            ("phy_pins_south",            r"^phy(\d)_",
             lambda rects, match: on_south(rects) and over_partition(rects, match)),
            ("notch_clock_pins",          r"^(scan_clk|phy_clk_[hl]\d+)$",
             lambda rects, match: on_notch(rects) and corner_distance(rects) <= corner_reach),
            ("notch_test_pins",           r"^(rst_phy_n\d+|test_mode|scan_en)$",
             lambda rects, match: on_notch(rects)),
            ("top_scan_pins_notch",       rf"^scan_(?:in|out)\[({top_chains})\]$",
             lambda rects, match: on_leg_east(rects) or on_notch(rects)),
            ("partition_scan_pins_north", r"^scan_(?:in|out)\[(\d+)\]$", over_scan_pins),
            ("ring_pins_north_west",      r"^(ring_(?!clk$)|rst_ring_n$)",
             lambda rects, match: on_north(rects) and dfi_x and all(r[3] < min(dfi_x) for r in rects)),
            ("dfi_clock_pins_north",      r"^(dfi_clk_|rst_dfi_n$|ring_clk$)",
             lambda rects, match: on_north(rects)),
        ]

        def edge(rects):
            for side, test in (("north", on_north), ("south", on_south), ("notch", on_notch),
                               ("east", lambda rs: any(r[3] >= x_max for r in rs)),
                               ("west", lambda rs: any(r[1] <= x_min for r in rs))):
                if test(rects):
                    if side == "notch":
                        return f"notch {level.um(corner_distance(rects)):.1f}um from the corner"
                    if side in ("north", "south"):
                        return f"{side} x {level.um(min(r[1] for r in rects)):.1f}"
                    return side
            return "inside" if rects else "unplaced"

        results = {rule: [0, []] for rule, *_ in rules}
        unruled = []
        for pin_name, pin in pins.items():
            for rule, pattern, test in rules:
                match = re.match(pattern, pin_name)
                if match:
                    results[rule][0] += 1
                    if not pin["shapes"] or not test(pin["shapes"], match):
                        results[rule][1].append(pin_name)
                    break
            else:
                unruled.append(pin_name)
        for rule, _, _ in rules:
            total, wrong = results[rule]
            if total == 0:
                report.cannot_run(rule, "no port matches")
                continue
            report.line(not wrong, rule, f"{total - len(wrong)}/{total}", f"{total}/{total}",
                        examples(f"{p} {edge(pins[p]['shapes'])}" for p in wrong))
        report.line(not unruled, "pins_without_side", len(unruled), 0, examples(unruled))
    run(report, "pin_sides", pin_sides)

    # scan, stitched after global placement
    if stage == "place":
        ports = [(f"scan_out[{k}]", f"scan_in[{k}]") for k in range(targets["scan_chains"])]
        run(report, "scan", check_scan, level, targets, synchronizers, ports)

        # Each partition chain runs from its own scan_in port through the
        # partition to its own scan_out port.
        def links(report, name):
            memo = {}
            total = count * targets["partition_scan_chains"]
            broken = []
            for c in range(count):
                for k in range(targets["partition_scan_chains"]):
                    index = targets["partition_scan_base"] + targets["partition_scan_chains"] * c + k
                    elements, reached = level.trace_chain(f"scan_out[{index}]", memo)
                    hops = [(instance, pin) for kind, instance, pin in elements if kind == "block"]
                    if reached != f"scan_in[{index}]" or hops != [(f"u_subchannel{c}", f"scan_out[{k}]")]:
                        broken.append(f"scan_out[{index}]")
            report.line(not broken, "partition_chain_links", f"{total - len(broken)}/{total}", f"{total}/{total}",
                        examples(broken))
        run(report, "partition_chain_links", links)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin and scan targets of a level.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--stage", required=True, choices=("floorplan", "place"))
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--config", help="flow settings, default flow/LEVEL/config.mk")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    args = parser.parse_args()

    report = Report()
    targets = LEVELS[args.level]

    inputs = {}
    for label, reader in (("lef", lambda: read_lefs(args.lef)),
                          ("def", lambda: read_def(args.def_file)),
                          ("config", lambda: read_config(args.config or f"flow/{args.level}/config.mk")),
                          ("rtl", lambda: Synchronizers(args.rtl))):
        try:
            inputs[label] = reader()
        except CheckError as error:
            report.cannot_run(f"read_{label}", str(error))
        except (OSError, ValueError, IndexError) as error:
            report.cannot_run(f"read_{label}", f"{type(error).__name__} {error}")
    if len(inputs) < 4:
        return report.finish()

    try:
        level = Level(inputs["def"], inputs["lef"])
        if inputs["def"].name != args.level:
            raise CheckError(f"the DEF holds design {inputs['def'].name}, not {args.level}")
    except CheckError as error:
        report.cannot_run("read_design", str(error))
        return report.finish()

    check = check_partition if args.level == "dfi_subchannel" else check_top
    check(report, level, inputs["config"], inputs["rtl"], args.stage, targets)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
