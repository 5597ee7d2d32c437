#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : directed testbench cases from the reference model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfi_model as dm

# ----------------------------------------------------------------------------
# Record layout (one 512-bit word per line)
# ----------------------------------------------------------------------------
RECORD_BITS = 512
TYPE_SHIFT = 504
INDEX_SHIFT = 480

REC_CONFIG = 0x01
REC_DFI = 0x02
REC_PHY = 0x03
REC_PHY_RDDATA = 0x04
REC_READ_WORD = 0x05
REC_END = 0xFF

SCRIPT = "model/gen_cases.py"
SEED = 20260101
TAIL = 44


def record(kind, value, index=0):
    return (kind << TYPE_SHIFT) | ((index & 0xFFFF) << INDEX_SHIFT) | value


def config_record(cfg, dfi_cycles, phy_cycles, read_words):
    regs = cfg.registers()
    value = 0
    for number, reg in enumerate(regs):
        value |= reg << (32 * number)
    value |= cfg.ratio << 192
    value |= dfi_cycles << 208
    value |= phy_cycles << 224
    value |= read_words << 240
    return record(REC_CONFIG, value)


def dfi_record(word):
    value = 0
    for phase in range(dm.PHASES):
        value |= word.address[phase] << (16 * phase)
        value |= word.cs[phase] << (64 + 2 * phase)
    value |= word.wrdata_en << 72
    value |= word.rddata_en << 76
    value |= word.wrdata_cs << 80
    value |= word.rddata_cs << 82
    value |= word.wrdata << 96
    return record(REC_DFI, value)


def phy_record(index, word):
    value = 0
    for slot in range(dm.PHASES):
        value |= word.ca[slot] << (16 * slot)
        value |= word.cs[slot] << (64 + 2 * slot)
    value |= word.ca_par << 72
    value |= word.rddata_en << 76
    value |= word.wrdata_cs << 80
    value |= word.rddata_cs << 82
    value |= word.wrdata_en << 88
    value |= word.wrdata << 128
    return record(REC_PHY, value, index)


def read_word_record(word):
    return record(REC_READ_WORD, word.valid | (word.data << 96))


# ----------------------------------------------------------------------------
# Command encodings (CA[1] = 0 marks a two-cycle command)
# ----------------------------------------------------------------------------
def two_cycle_ca(rng, opcode):
    return (rng.getrandbits(9) << 5) | (opcode & 0x1D)


def one_cycle_ca(rng):
    return (rng.getrandbits(11) << 3) | 0b010 | rng.getrandbits(1) | (rng.getrandbits(1) << 2)


def second_ca(rng):
    return rng.getrandbits(dm.CA_BITS)


OPCODE_ACT = 0b00000
OPCODE_WR = 0b01101
OPCODE_RD = 0b11101


# ----------------------------------------------------------------------------
# Stimulus timeline
# ----------------------------------------------------------------------------
class Timeline:
    def __init__(self, cfg, rng):
        self.cfg = cfg
        self.rng = rng
        self.words = []
        self.slots_used = set()
        self.last_write = [None, None]
        self.last_read = [None, None]

    def word(self, cycle):
        while len(self.words) <= cycle:
            self.words.append(dm.DfiWord())
        return self.words[cycle]

    def slot_free(self, cycle, phase):
        return (cycle, phase) not in self.slots_used

    def command(self, cycle, phase, rank_cs, first, second=None):
        per_word = dm.phases_per_word(self.cfg.ratio)
        slots = [(cycle, phase)]
        if second is not None:
            slots.append((cycle + (phase + 1) // per_word, (phase + 1) % per_word))
        for (slot_cycle, slot_phase), ca in zip(slots, [first, second]):
            assert self.slot_free(slot_cycle, slot_phase), (slot_cycle, slot_phase)
            self.slots_used.add((slot_cycle, slot_phase))
            word = self.word(slot_cycle)
            word.address[slot_phase] = ca
            word.cs[slot_phase] = rank_cs
        return slots[-1]

    def noise(self, cycle, phase):
        if self.slot_free(cycle, phase):
            self.word(cycle).address[phase] = self.rng.getrandbits(dm.CA_BITS)

    def free_command_slot(self, cycle, two_cycle=True):
        per_word = dm.phases_per_word(self.cfg.ratio)
        for phase in range(per_word):
            nxt = (cycle + (phase + 1) // per_word, (phase + 1) % per_word)
            if self.slot_free(cycle, phase) and (not two_cycle or self.slot_free(*nxt)):
                return phase
        return None

    def write_burst(self, rank, phase_words, earliest, latency=2):
        """Places a write burst (a list of phase nibbles) and its command."""
        start = max(earliest, latency)
        for other in range(dm.RANKS):
            if self.last_write[other] is not None:
                start = max(start, self.last_write[other] + self.cfg.write_gap(other, rank))
        while True:
            busy = any(self.word(start + i).wrdata_en for i in range(len(phase_words)))
            phase = self.free_command_slot(start - latency)
            if not busy and phase is not None:
                break
            start += 1
        self.command(start - latency, phase, dm.rank_bits(rank),
                     two_cycle_ca(self.rng, OPCODE_WR), second_ca(self.rng))
        for i, phases in enumerate(phase_words):
            word = self.word(start + i)
            word.wrdata_en = phases
            word.wrdata_cs = dm.rank_bits(rank)
            self.word(start + i + 1).wrdata = self.rng.getrandbits(dm.WORD_BITS)
        self.last_write[rank] = start + len(phase_words) - 1
        return start + len(phase_words)

    def read_burst(self, rank, phase_words, earliest, latency=2):
        start = max(earliest, latency)
        for other in range(dm.RANKS):
            if self.last_read[other] is not None:
                start = max(start, self.last_read[other] + self.cfg.read_gap(other, rank))
        while True:
            busy = any(self.word(start + i).rddata_en for i in range(len(phase_words)))
            phase = self.free_command_slot(start - latency)
            if not busy and phase is not None:
                break
            start += 1
        self.command(start - latency, phase, dm.rank_bits(rank),
                     two_cycle_ca(self.rng, OPCODE_RD), second_ca(self.rng))
        for i, phases in enumerate(phase_words):
            word = self.word(start + i)
            word.rddata_en = phases
            word.rddata_cs = dm.rank_bits(rank)
        self.last_read[rank] = start + len(phase_words) - 1
        return start + len(phase_words)


def burst_words(ratio, start_phase, beats=16):
    """Phase nibbles of a burst of the given length that starts on a phase."""
    per_word = dm.phases_per_word(ratio)
    phases_left = beats // 2
    words = []
    phase = start_phase
    while phases_left:
        nibble = 0
        while phase < per_word and phases_left:
            nibble |= 1 << phase
            phase += 1
            phases_left -= 1
        words.append(nibble)
        phase = 0
    return words


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_slots(ratio, rng):
    cfg = dm.Config(ratio=ratio)
    line = Timeline(cfg, rng)
    per_word = dm.phases_per_word(ratio)
    last = per_word - 1

    # each start phase of a two-cycle command, the last one crossing a word
    cycle = 1
    for phase in range(per_word):
        line.command(cycle, phase, 0b01, two_cycle_ca(rng, OPCODE_ACT), second_ca(rng))
        cycle += 2

    # second cycle with CA[1] = 0 must not start a command
    line.command(cycle, last, 0b10, two_cycle_ca(rng, OPCODE_WR), two_cycle_ca(rng, OPCODE_ACT))
    cycle += 3

    # one-cycle commands, both ranks and both at once
    for phase in range(per_word):
        line.command(cycle, phase, [0b01, 0b10, 0b11, 0b01][phase], one_cycle_ca(rng))
    cycle += 2

    # CA[1] = 0 without chip select is not a command
    line.noise(cycle, 0)
    line.word(cycle).address[0] &= ~0b10
    line.command(cycle, 1, 0b01, one_cycle_ca(rng))
    cycle += 2

    # back-to-back two-cycle commands across several words
    phase = 0
    start = cycle
    for _ in range(3 * per_word // 2 + 1):
        end_cycle, end_phase = line.command(cycle, phase, 0b01 << rng.getrandbits(1),
                                            two_cycle_ca(rng, OPCODE_ACT), second_ca(rng))
        cycle, phase = end_cycle + (end_phase + 1) // per_word, (end_phase + 1) % per_word
    cycle += 2

    # odd start, so every pair crosses a word in LOW
    phase = 1 if ratio == dm.RATIO_LOW else 3
    for _ in range(5):
        end_cycle, end_phase = line.command(cycle, phase, 0b10,
                                            two_cycle_ca(rng, OPCODE_RD), second_ca(rng))
        cycle, phase = end_cycle + (end_phase + 1) // per_word, (end_phase + 1) % per_word
    cycle += 2

    # random stream with noise on idle slots
    for _ in range(24):
        for phase in range(per_word):
            if not line.slot_free(cycle, phase):
                continue
            pick = rng.random()
            nxt = (cycle + (phase + 1) // per_word, (phase + 1) % per_word)
            if pick < 0.35 and line.slot_free(*nxt):
                line.command(cycle, phase, rng.choice([0b01, 0b10]),
                             two_cycle_ca(rng, rng.choice([OPCODE_ACT, OPCODE_WR, OPCODE_RD])),
                             second_ca(rng))
            elif pick < 0.55:
                line.command(cycle, phase, rng.choice([0b01, 0b10, 0b11]), one_cycle_ca(rng))
            elif pick < 0.75:
                line.noise(cycle, phase)
        cycle += 1
    line.word(cycle + 1)
    return cfg, line.words


def case_parity(ratio, rng):
    cfg = dm.Config(ratio=ratio)
    line = Timeline(cfg, rng)
    per_word = dm.phases_per_word(ratio)
    values = [1 << bit for bit in range(dm.CA_BITS)]
    values += [(1 << dm.CA_BITS) - 1, 0x2AAA, 0x1555, 0x3FFD]
    values += [rng.getrandbits(dm.CA_BITS) for _ in range(20)]
    cycle = 1
    slot = 0
    for value in values:
        phase = slot % per_word
        if value & 0b10:
            line.command(cycle, phase, rng.choice([0b01, 0b10, 0b11]), value)
        else:
            line.noise(cycle, phase)
            line.word(cycle).address[phase] = value
        slot += 1
        if phase == per_word - 1:
            cycle += 1
    line.word(cycle + 1)
    return cfg, line.words


def offset_config(ratio, k, rng):
    cfg = dm.Config(ratio=ratio)
    cfg.wr_offset = [[(k + lane) % 8 for lane in range(dm.LANES)],
                     [(k + 3 * lane + 5) % 8 for lane in range(dm.LANES)]]
    cfg.rd_offset = [[(k + 2 * lane + 3) % 8 for lane in range(dm.LANES)],
                     [(k + 5 * lane + 1) % 8 for lane in range(dm.LANES)]]
    cfg.wr_delay = [(3 * k) % 8, (5 * k + 2) % 9]
    cfg.rd_delay = [(7 * k + 1) % 10, (2 * k) % 7]
    if k == 7:
        cfg.wr_delay = [31, 29]
        cfg.rd_delay = [30, 31]
    return cfg


def case_offsets(ratio, k, rng):
    cfg = offset_config(ratio, k, rng)
    line = Timeline(cfg, rng)
    per_word = dm.phases_per_word(ratio)

    # writes: aligned and unaligned bursts on both ranks, a short one, a lone phase
    cursor = 0
    cursor = line.write_burst(0, burst_words(ratio, 0), cursor)
    cursor = line.write_burst(0, burst_words(ratio, per_word // 2), cursor)
    cursor = line.write_burst(1, burst_words(ratio, 0), cursor)
    cursor = line.write_burst(1, burst_words(ratio, 0, beats=8), cursor)
    cursor = line.write_burst(0, [1 << (per_word - 1)], cursor + 1)
    cursor = line.write_burst(1, burst_words(ratio, 1), cursor)

    # reads on the same pattern
    cursor += 2
    cursor = line.read_burst(0, burst_words(ratio, 0), cursor)
    cursor = line.read_burst(1, burst_words(ratio, per_word // 2), cursor)
    cursor = line.read_burst(1, burst_words(ratio, 0), cursor)
    cursor = line.read_burst(0, burst_words(ratio, 0, beats=8), cursor)
    cursor = line.read_burst(0, [1 << (per_word - 1)], cursor + 1)
    cursor = line.read_burst(1, burst_words(ratio, 1), cursor)
    line.word(cursor + 1)
    return cfg, line.words


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
def write_case(path, title, cfg, words, rng):
    model = dm.Subchannel(cfg,
                          read_source=lambda: rng.getrandbits(dm.WORD_BITS),
                          junk_source=lambda: rng.getrandbits(dm.WORD_BITS))
    phy, phy_rddata, read_words = model.run(words, tail=TAIL)
    if model.errors:
        raise SystemExit("%s: %s" % (title, "; ".join(model.errors)))

    windows = [i for i, w in enumerate(phy) if w.rddata_en]
    lines = ["// generated by %s, do not edit" % SCRIPT,
             "// %s" % title,
             "// records: 01 config, 02 DFI cycle, 03 PHY cycle, 04 PHY read data,"
             " 05 DFI read word, ff end"]
    records = [config_record(cfg, len(words), len(phy), len(read_words))]
    records += [dfi_record(word) for word in words]
    records += [phy_record(i, word) for i, word in enumerate(phy) if not word.idle()]
    if windows:
        for index in range(windows[0], min(len(phy), windows[-1] + 4)):
            records.append(record(REC_PHY_RDDATA, phy_rddata[index], index))
    records += [read_word_record(word) for word in read_words]
    records.append(record(REC_END, 0))
    lines += ["%0128x" % value for value in records]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the directed cases.")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(SEED)
    cases = []
    for ratio, name in [(dm.RATIO_HIGH, "high"), (dm.RATIO_LOW, "low")]:
        cases.append(("slots_%s" % name, "slot mapping and chip select, %s" % name.upper(),
                      case_slots(ratio, rng)))
        cases.append(("parity_%s" % name, "CA parity, %s" % name.upper(),
                      case_parity(ratio, rng)))
        for k in range(8):
            cfg = offset_config(ratio, k, rng)
            title = ("offsets %s, write r0 %s r1 %s, read r0 %s r1 %s"
                     % (name.upper(), cfg.wr_offset[0], cfg.wr_offset[1],
                        cfg.rd_offset[0], cfg.rd_offset[1]))
            cases.append(("offsets_%s_%d" % (name, k), title, case_offsets(ratio, k, rng)))

    names = []
    for name, title, (cfg, words) in cases:
        file_name = "%s.hex" % name
        write_case(os.path.join(args.out, file_name), title, cfg, words, rng)
        names.append("tests/cases/" + file_name)

    with open(os.path.join(args.out, "index.hex"), "w") as handle:
        handle.write("// generated by %s, do not edit\n" % SCRIPT)
        handle.write("// case file names in ASCII, one per record\n")
        for name in names:
            handle.write("%0128x\n" % int.from_bytes(name.encode(), "big"))
    print("%d cases written to %s" % (len(names), os.path.normpath(args.out)))


if __name__ == "__main__":
    main()
