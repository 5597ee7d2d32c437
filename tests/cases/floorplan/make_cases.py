#!/usr/bin/env python3
# ============================================================================
# make_cases.py : small good and faulty layouts for the floorplan check
# ============================================================================

# Each case is a small layout that meets every target of its level, and a
# copy of it with known faults. Only cell names and sizes come from the kit's
# LEF, read where it is installed, so nothing of the kit is written here.

import argparse
import functools
import math
import re
from pathlib import Path

DBU = 1000
CELL = "_ASAP7_75t_R"
SRAM = "fakeregfile_64x64"
SRAM_WIDTH = 8.36       # um, the macro's size in its LEF
SRAM_HEIGHT = 28.0      # um


def um(value):
    return int(round(value * DBU))


@functools.lru_cache(maxsize=None)
def cell_size(lef, name):
    text = Path(lef).read_text()
    match = re.search(r"MACRO " + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"make_cases: {name} not found in {lef}")
    return float(match.group(1)), float(match.group(2))


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ============================================================================
# DEF writer
# ============================================================================

class Layout:
    def __init__(self, design, die):
        self.design = design
        self.die = die                  # polygon in um
        self.rows = []                  # (x, y, sites)
        self.components = {}            # name -> [master, x, y, orient]
        self.pins = {}                  # name -> [direction, x, y]
        self.nets = {}                  # name -> [(instance or PIN, pin)]

    def cell(self, name, master, x, y, orient="N"):
        self.components[name] = [master, x, y, orient]

    def pin(self, name, direction, x, y):
        self.pins[name] = [direction, x, y]
        self.connect(name, "PIN", name)

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append((owner, pin))

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f"DESIGN {self.design} ;", f"UNITS DISTANCE MICRONS {DBU} ;"]
        lines.append("DIEAREA " + " ".join(f"( {um(x)} {um(y)} )" for x, y in self.die) + " ;")
        for index, (x, y, sites) in enumerate(self.rows):
            orient = "N" if index % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{index} asap7sc7p5t {um(x)} {um(y)} {orient} DO {sites} BY 1 STEP 54 0 ;")

        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient) in self.components.items():
            status = "FIXED" if "ASAP7" not in master else "PLACED"
            lines.append(f"    - {escape(name)} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
        lines.append("END COMPONENTS")

        # Pins are 24 x 192 nm on M5, standing on the edge they face.
        lines.append(f"PINS {len(self.pins)} ;")
        for name, (direction, x, y) in self.pins.items():
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append("      + PORT")
            lines.append("        + LAYER M5 ( -12 -96 ) ( 12 96 )")
            lines.append(f"        + PLACED ( {um(x)} {um(y)} ) N ;")
        lines.append("END PINS")

        lines.append(f"NETS {len(self.nets)} ;")
        for name, connections in self.nets.items():
            ends = " ".join(f"( {owner if owner == 'PIN' else escape(owner)} {pin} )" for owner, pin in connections)
            lines.append(f"    - {escape(name) if name not in self.pins else name} {ends} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def edge_y(y, north):
    """Pin centre for a pin standing on a horizontal edge."""
    return y - 0.096 if north else y + 0.096


# ============================================================================
# Partition case
# ============================================================================
# A core of 12 x 4.32 um with eight short chains: one on each clock tree, one
# behind a clock gate, one crossing from the DFI to the PHY tree through a
# lockup latch, one with a repair buffer, and one ending on the second stage
# of a 3-bit synchronizer.

def partition_case(lef, faulty):
    width, height = 14.0, 5.5
    core_x, core_y, rows, sites = 1.0, 0.54, 16, 222
    layout = Layout("dfi_subchannel", [(0, 0), (width, height)])
    for row in range(rows):
        layout.rows.append((core_x, core_y + row * 0.27, sites))

    # pins
    slices = ["lane0", "lane1", "command", "lane2", "lane3", "lane4"]
    weights = [1, 1, 2, 1, 1, 1]
    unit = sites * 0.054 / sum(weights)
    start = {}
    x = core_x
    for name, weight in zip(slices, weights):
        start[name] = x
        x += weight * unit

    for lane in range(5):
        x = start[f"lane{lane}"] + 0.2
        for bit in (lane * 64, lane * 64 + 63):
            for bus, direction in (("wrfifo_data", "INPUT"), ("dfi_rddata", "OUTPUT")):
                layout.pin(f"{bus}[{bit}]", direction, x, edge_y(height, True))
                x += 0.2
        x = start[f"lane{lane}"] + 0.2
        for bit in (lane * 64, lane * 64 + 63):
            for bus, direction in (("phy_wrdata", "OUTPUT"), ("phy_rddata", "INPUT")):
                layout.pin(f"{bus}[{bit}]", direction, x, edge_y(0, False))
                x += 0.2

    x = start["command"] + 0.2
    for name in ("phy_ca_s0[0]", "phy_cs_s0[0]", "phy_ca_par[0]", "phy_wrdata_cs[0]"):
        layout.pin(name, "OUTPUT", x, edge_y(0, False))
        x += 0.3
    x = start["command"] + 0.2
    for name in ("dfi_address_p0[0]", "dfi_cs_p0[0]", "dfi_clk", "phy_clk", "rst_dfi_n", "rst_phy_n"):
        layout.pin(name, "INPUT", x, edge_y(height, True))
        x += 0.3
    layout.pin("wrfifo_pop", "OUTPUT", x, edge_y(height, True))

    # ring, test and scan pins over lane 0
    x = start["lane0"] + 0.1
    north = ["ring_clk", "rst_ring_n", "ring_in_valid", "test_mode", "scan_en"]
    north += [f"scan_in[{k}]" for k in range(8)] + [f"scan_out[{k}]" for k in range(8)]
    for name in north:
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        layout.pin(name, direction, x, edge_y(height, True))
        x += 0.07

    if faulty:
        # A PHY pin on the north edge, and a lane 1 pin over lane 3
        layout.pins["phy_ca_s0[0]"][2] = edge_y(height, True)
        layout.pins["wrfifo_data[64]"][1] = start["lane3"] + 0.5

    # clock gate
    spot = iter((core_x + 0.054 * (5 * (i % 40)), core_y + 0.27 * (i // 40)) for i in range(10000))
    layout.cell("u_write_shifter.u_gate", "ICGx1" + CELL, *next(spot))
    layout.connect("phy_clk", "u_write_shifter.u_gate", "CLK")
    layout.connect("gated_clk", "u_write_shifter.u_gate", "GCLK")

    # chains, each a list of (flop, clock net), scan input end first
    chains = [
        [(f"command_address[{i}]", "dfi_clk") for i in range(3)],
        [(f"u_slot_mapper.slot_cs[{i}]", "gated_clk") for i in range(2)]
        + [(f"u_cmd_crossing.u_pointer_sync.stage[{i}]", "phy_clk") for i in (0, 1, 2, 4, 5, 3)],
        [(f"u_ring_segment.shadow[{i}]", "ring_clk") for i in range(3)],
        [("dfi_ready", "dfi_clk"), ("dfi_idle", "dfi_clk"), ("LATCH", "dfi_clk"),
         ("u_slot_mapper.pad_cs[0]", "phy_clk"), ("u_slot_mapper.pad_cs[1]", "phy_clk")],
    ]
    chains += [[(f"u_wr_pipe0.stage[{4 * k + i}]", "phy_clk") for i in range(3)] for k in range(4)]

    if faulty:
        # The pointer synchronizer's first stage ends chain 1, and the
        # crossing of chain 3 loses its lockup latch.
        first = ("u_cmd_crossing.u_pointer_sync.stage[2]", "phy_clk")
        chains[1] = [element for element in chains[1] if element != first] + [first]
        chains[3] = [element for element in chains[3] if element[0] != "LATCH"]

    # reset synchronizer of the DFI domain, never scanned
    reset_flops = [("u_rst_dfi.chain[0]", "DFFASRHQNx1"), ("u_rst_dfi.chain[1]", "DFFASRHQNx1"),
                   ("u_rst_dfi.settle[0]", "DFFHQNx1"), ("u_rst_dfi.settle[1]", "DFFHQNx1")]
    if faulty:
        reset_flops[3] = ("u_rst_dfi.settle[1]", "SDFHx1")
        chains[2].append(("u_rst_dfi.settle[1]", "ring_clk"))
    for name, master in reset_flops:
        layout.cell(name, master + CELL, *next(spot))
        if not (faulty and name == "u_rst_dfi.settle[1]"):
            layout.connect("dfi_clk", name, "CLK")

    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]"
        for position, (name, clock) in enumerate(chain):
            if name == "LATCH":
                layout.cell("lockup_3", "DLLx1" + CELL, *next(spot))
                layout.connect(clock, "lockup_3", "CLK")
                layout.connect(previous, "lockup_3", "D")
                previous = "lockup_3_q"
                layout.connect(previous, "lockup_3", "Q")
                continue
            if index == 2 and position == 1:
                layout.cell("scan_buffer_2", "BUFx2" + CELL, *next(spot))
                layout.connect(previous, "scan_buffer_2", "A")
                previous = "scan_buffer_2_y"
                layout.connect(previous, "scan_buffer_2", "Y")
            if name not in layout.components:
                layout.cell(name, "SDFHx1" + CELL, *next(spot))
            layout.connect(clock, name, "CLK")
            layout.connect("scan_en", name, "SE")
            layout.connect(previous, name, "SI")
            previous = f"{name}_qn"
            layout.connect(previous, name, "QN")
        layout.nets[f"scan_out[{index}]"].append(layout.nets.pop(previous)[0])

    # logic to bring the core to 58 %
    filler_width, filler_height = cell_size(lef, "BUFx2" + CELL)
    used = sum(cell_size(lef, master)[0] * 0.27 for master, *_ in layout.components.values())
    core_area = rows * 0.27 * sites * 0.054
    for index in range(math.ceil((0.58 * core_area - used) / (filler_width * filler_height))):
        layout.cell(f"logic_{index}", "BUFx2" + CELL, *next(spot))
    return layout


# ============================================================================
# Top case
# ============================================================================
# Four partitions of 100 x 55 um with 2 um channels and a 30 um notch. The
# strip above them holds one row of five upright SRAMs per partition, each
# over the lane it feeds, and the top's cells at 51.5 % of the top's own area.

PART_WIDTH, PART_HEIGHT, CHANNEL, NOTCH, STRIP = 100.0, 55.0, 2.0, 30.0, 33.0
LANE_CENTRES = [0.5, 1.5, 4.5, 5.5, 6.5]       # in sevenths of the partition width
SRAM_Y = PART_HEIGHT + 4.0
SCAN_PIN_X = 10.0                               # um, partition scan pins from its west edge


def partition_lef():
    """Abstract of the partition: outline, the first and last write-data pin
    of every lane over the lane's slice, and the scan pins over lane 0, all
    on the north edge."""
    unit = PART_WIDTH / 7
    pins = []
    for lane, centre in enumerate(LANE_CENTRES):
        for offset, bit in ((-1.0, lane * 64), (1.0, lane * 64 + 63)):
            pins.append((f"wrfifo_data[{bit}]", "INPUT", centre * unit + offset))
    scan = [(f"scan_in[{k}]", "INPUT") for k in range(8)] + [(f"scan_out[{k}]", "OUTPUT") for k in range(8)]
    for index, (name, direction) in enumerate(scan):
        pins.append((name, direction, SCAN_PIN_X + 0.2 * index))

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO dfi_subchannel", "  CLASS BLOCK ;", "  FOREIGN dfi_subchannel 0 0 ;",
             f"  SIZE {PART_WIDTH} BY {PART_HEIGHT} ;"]
    for name, direction, x in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT {x - 0.012:.3f} {PART_HEIGHT - 0.084:.3f} "
                  f"{x + 0.012:.3f} {PART_HEIGHT:.3f} ;", "    END", f"  END {name}"]
    lines += ["END dfi_subchannel", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def top_case(lef, faulty):
    leg = 4 * PART_WIDTH + 3 * CHANNEL
    width, height = leg + NOTCH, PART_HEIGHT + STRIP
    layout = Layout("dfi_gearbox", [(0, 0), (0, height), (width, height), (width, PART_HEIGHT),
                                    (leg, PART_HEIGHT), (leg, 0)])

    # partitions and SRAMs
    unit = PART_WIDTH / 7
    sram_columns = []
    for c in range(4):
        west = c * (PART_WIDTH + CHANNEL)
        layout.cell(f"u_subchannel{c}", "dfi_subchannel", west, 0)
        for lane, centre in enumerate(LANE_CENTRES):
            name = f"u_write_fifo{c}.u_sram{lane}.u_macro"
            x = west + centre * unit - SRAM_WIDTH / 2
            layout.cell(name, SRAM, x, SRAM_Y)
            layout.connect(f"{name}_rdata_0", name, "rdata_out[0]")
            layout.connect(f"{name}_rdata_0", f"u_subchannel{c}", f"wrfifo_data[{lane * 64}]")
            sram_columns.append(x)

        # ports over and under the partition
        for index, name in enumerate((f"dfi{c}_address_p0[0]", f"dfi{c}_rddata[0]", f"dfi{c}_init_start")):
            layout.pin(name, "INPUT", west + 20 + 10 * index, edge_y(height, True))
        for index, name in enumerate((f"phy{c}_wrdata[0]", f"phy{c}_ca_s0[0]")):
            layout.pin(name, "OUTPUT", west + unit * (0.5 + 3 * index), edge_y(0, False))

        # the partition's chains, over its own scan pins
        scan = [(f"scan_in[{4 + 8 * c + k}]", "INPUT") for k in range(8)]
        scan += [(f"scan_out[{4 + 8 * c + k}]", "OUTPUT") for k in range(8)]
        for index, (name, direction) in enumerate(scan):
            layout.pin(name, direction, west + SCAN_PIN_X - 1.0 + 0.3 * index, edge_y(height, True))

    # north edge
    for index, name in enumerate(("ring_in_valid", "rst_ring_n", "ring_out_valid")):
        layout.pin(name, "INPUT", 2 + 2 * index, edge_y(height, True))
    for index, name in enumerate(("dfi_clk_h", "dfi_clk_l", "ring_clk", "rst_dfi_n")):
        layout.pin(name, "INPUT", 2 * PART_WIDTH + 1.5 * CHANNEL + 0.3 * (index - 1.5), edge_y(height, True))

    # notch edge, clocks next to its inner corner
    clocks = ["scan_clk"] + [f"phy_clk_{half}{c}" for c in range(4) for half in "hl"]
    controls = [f"rst_phy_n{c}" for c in range(4)] + ["test_mode", "scan_en"]
    chain_outputs = [f"scan_out[{k}]" for k in range(4)]
    for index, name in enumerate(clocks + controls + chain_outputs):
        layout.pin(name, "OUTPUT" if name.startswith("scan_out") else "INPUT",
                   leg + 1.0 + 0.3 * index, edge_y(PART_HEIGHT, False))

    # the top's own scan inputs on the short leg's east edge
    for k in range(4):
        layout.pin(f"scan_in[{k}]", "INPUT", width - 0.012, PART_HEIGHT + 2.0 + 0.5 * k)

    # top cells in the strip, clear of the SRAM keep-outs, to 51.5 %
    cell_width, cell_height = cell_size(lef, "DFFHQNx1" + CELL)
    own = leg * STRIP + NOTCH * STRIP + 3 * CHANNEL * PART_HEIGHT
    needed = 0.515 * own - len(sram_columns) * SRAM_WIDTH * SRAM_HEIGHT
    margin = 1.1

    def free(x):
        return all(x + cell_width <= sram_x - margin or x >= sram_x + SRAM_WIDTH + margin for sram_x in sram_columns)

    columns = [0.5 + i * cell_width for i in range(int((width - 1.0) // cell_width))]
    columns = [x for x in columns if free(x)]
    for index in range(math.ceil(needed / (cell_width * cell_height))):
        row = index // len(columns)
        layout.cell(f"u_port_regs.q[{index}]", "DFFHQNx1" + CELL, columns[index % len(columns)],
                    SRAM_Y + 0.5 + row * cell_height, "N" if row % 2 == 0 else "FS")

    # faults: one SRAM turned, the partitions lifted off the PHY band, and
    # ports on the wrong edge or away from their spot
    if faulty:
        layout.components["u_write_fifo2.u_sram3.u_macro"][3] = "S"
        for c in range(4):
            layout.components[f"u_subchannel{c}"][2] = 3.5
        layout.pins["dfi1_rddata[0]"][2] = edge_y(0, False)
        layout.pins["phy_clk_h0"][1] = leg + 12.0
        layout.pins["test_mode"][1:] = [width - 0.012, PART_HEIGHT + 5.0]
        layout.pins["scan_out[2]"][1:] = [width - 5.0, edge_y(height, True)]
        layout.pins["scan_in[12]"][1] = SCAN_PIN_X + 5.0
        layout.pins["ring_clk"][1:] = [0.012, PART_HEIGHT + 10.0]
    return layout


# ============================================================================
# Settings of each case
# ============================================================================

CONFIGS = {
    "partition": ("CORE_UTILIZATION", 54, "M6", 8),
    "top":       ("TOP_UTILIZATION",  52, "M7", 4),
}


def config(case):
    key, utilization, layer, chains = CONFIGS[case]
    return (f"export {key} = {utilization}\nexport MAX_ROUTING_LAYER = {layer}\n"
            f"export SCAN_CHAINS = {chains}\nexport SCAN_MAX_LENGTH = 1000\n")


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan check's cases.")
    parser.add_argument("--lef", required=True, help="the kit's RVT cell LEF, for cell sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    for case in CONFIGS:
        (out / case).mkdir(parents=True, exist_ok=True)
        (out / case / "config.mk").write_text(config(case))

    (out / "partition" / "good.def").write_text(partition_case(args.lef, False).text())
    (out / "partition" / "bad.def").write_text(partition_case(args.lef, True).text())

    (out / "top" / "good.def").write_text(top_case(args.lef, False).text())
    (out / "top" / "bad.def").write_text(top_case(args.lef, True).text())
    (out / "top" / "dfi_subchannel.lef").write_text(partition_lef())


if __name__ == "__main__":
    main()
