# ============================================================================
# dfi_model.py : cycle-level reference model of one subchannel
# ============================================================================
# Every index is a DFI cycle of the input frame. PHY output n leaves a fixed
# latency after DFI input n, which the model leaves to the testbench.

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
LANES = 5
BEATS = 8
PHASES = 4
CA_BITS = 14
RANKS = 2
WORD_BITS = LANES * BEATS * 8

RATIO_HIGH = 0b10
RATIO_LOW = 0b01

FIFO_DEPTH = 64


def beats_per_word(ratio):
    return 8 if ratio == RATIO_HIGH else 4


def phases_per_word(ratio):
    return 4 if ratio == RATIO_HIGH else 2


def spill_words(ratio, offset):
    """Extra output words that a lane at this offset reaches past its own."""
    beats = beats_per_word(ratio)
    return (beats - 1 + offset) // beats


def get_byte(word, lane, beat):
    return (word >> (lane * 64 + beat * 8)) & 0xFF


def put_byte(word, lane, beat, value):
    shift = lane * 64 + beat * 8
    return (word & ~(0xFF << shift)) | ((value & 0xFF) << shift)


def beat_mask(phases):
    """Beat-valid mask (8 bits) of a phase-enable nibble."""
    mask = 0
    for phase in range(PHASES):
        if (phases >> phase) & 1:
            mask |= 0b11 << (2 * phase)
    return mask


def rank_bits(rank):
    return 1 << rank


def rank_of(cs):
    if cs == 0b01:
        return 0
    if cs == 0b10:
        return 1
    raise ValueError("rank select not one-hot: %s" % bin(cs))


def parity(ca):
    return bin(ca & ((1 << CA_BITS) - 1)).count("1") & 1


def pack_offsets(offsets):
    value = 0
    for lane, offset in enumerate(offsets):
        value |= (offset & 7) << (3 * lane)
    return value


def unpack_offsets(value):
    return [(value >> (3 * lane)) & 7 for lane in range(LANES)]


# ----------------------------------------------------------------------------
# Configuration (working copy of the ring registers)
# ----------------------------------------------------------------------------
@dataclass
class Config:
    ratio: int = RATIO_HIGH
    wr_delay: list = field(default_factory=lambda: [0, 0])
    rd_delay: list = field(default_factory=lambda: [0, 0])
    wr_offset: list = field(default_factory=lambda: [[0] * LANES, [0] * LANES])
    rd_offset: list = field(default_factory=lambda: [[0] * LANES, [0] * LANES])

    def registers(self):
        """Values of WR_DELAY, RD_DELAY and the four offset registers."""
        return [
            self.wr_delay[0] | (self.wr_delay[1] << 8),
            self.rd_delay[0] | (self.rd_delay[1] << 8),
            pack_offsets(self.wr_offset[0]),
            pack_offsets(self.wr_offset[1]),
            pack_offsets(self.rd_offset[0]),
            pack_offsets(self.rd_offset[1]),
        ]

    def write_gap(self, from_rank, to_rank):
        """Fewest DFI cycles from the last write enable of one rank to the next of another."""
        if from_rank == to_rank:
            return 1
        spill = max(spill_words(self.ratio, o) for o in self.wr_offset[from_rank])
        return max(1, self.wr_delay[from_rank] - self.wr_delay[to_rank] + spill + 1)

    def read_gap(self, from_rank, to_rank):
        """Fewest DFI cycles from the last read enable of one rank to the next of another."""
        if from_rank == to_rank:
            return 1
        spill = max(spill_words(self.ratio, o) for o in self.rd_offset[from_rank])
        return max(1, self.rd_delay[from_rank] - self.rd_delay[to_rank] + spill + 1)


# ----------------------------------------------------------------------------
# Interface words
# ----------------------------------------------------------------------------
@dataclass
class DfiWord:
    address: list = field(default_factory=lambda: [0] * PHASES)
    cs: list = field(default_factory=lambda: [0] * PHASES)
    wrdata_en: int = 0
    rddata_en: int = 0
    wrdata_cs: int = 0
    rddata_cs: int = 0
    wrdata: int = 0


@dataclass
class PhyWord:
    ca: list = field(default_factory=lambda: [0] * PHASES)
    cs: list = field(default_factory=lambda: [0] * PHASES)
    ca_par: int = 0
    wrdata: int = 0
    wrdata_en: int = 0
    wrdata_cs: int = 0
    rddata_en: int = 0
    rddata_cs: int = 0

    def idle(self):
        return (not any(self.ca) and not any(self.cs) and self.wrdata_en == 0
                and self.rddata_en == 0)


@dataclass
class ReadWord:
    valid: int
    data: int


# ----------------------------------------------------------------------------
# Slot mapper with chip-select placement and parity
# ----------------------------------------------------------------------------
class SlotMapper:
    def __init__(self, ratio):
        self.ratio = ratio
        self.second_cycle = False

    def step(self, word):
        ca = [0] * PHASES
        cs = [0] * PHASES
        for slot in range(phases_per_word(self.ratio)):
            ca[slot] = word.address[slot]
            if self.second_cycle:
                cs[slot] = 0
                self.second_cycle = False
            elif word.cs[slot] != 0 and (word.address[slot] >> 1) & 1 == 0:
                cs[slot] = word.cs[slot]
                self.second_cycle = True
            else:
                cs[slot] = word.cs[slot]
        ca_par = 0
        for slot in range(PHASES):
            ca_par |= parity(ca[slot]) << slot
        return ca, cs, ca_par


# ----------------------------------------------------------------------------
# Beat stream of the write shifter and the read aligner
# ----------------------------------------------------------------------------
class BeatStream:
    """Bytes placed at absolute beat positions of each lane, with their rank."""

    def __init__(self):
        self.beats = {}

    def place(self, lane, position, value, rank, owner):
        key = (lane, position)
        if key in self.beats:
            raise ValueError("beat collision on lane %d at position %d" % (lane, position))
        self.beats[key] = (value, rank, owner)

    def take(self, lane, position):
        return self.beats.get((lane, position))

    def prune(self, before):
        for key in [k for k in self.beats if k[1] < before]:
            del self.beats[key]


# ----------------------------------------------------------------------------
# Subchannel
# ----------------------------------------------------------------------------
class Subchannel:
    """Runs a list of DFI words through the command, write and read paths."""

    def __init__(self, config, read_source=None, junk_source=None):
        self.config = config
        self.read_source = read_source
        self.junk_source = junk_source
        self.errors = []

    def run(self, words, tail=40):
        cfg = self.config
        ratio = cfg.ratio
        beats = beats_per_word(ratio)
        length = len(words) + tail
        phy = [PhyWord() for _ in range(length)]
        phy_rddata = [0] * length
        read_words = []

        # command path
        mapper = SlotMapper(ratio)
        for index in range(length):
            word = words[index] if index < len(words) else DfiWord()
            if ratio == RATIO_LOW and (word.address[2] or word.address[3]
                                       or word.cs[2] or word.cs[3]):
                self.errors.append("cycle %d: phases p2, p3 used in LOW" % index)
            phy[index].ca, phy[index].cs, phy[index].ca_par = mapper.step(word)

        # write FIFO and pops
        fifo = []
        credits = FIFO_DEPTH
        pops = {}
        for index, word in enumerate(words):
            if word.wrdata_en:
                if credits == 0:
                    self.errors.append("cycle %d: push without credit" % index)
                credits -= 1
                rank = rank_of(word.wrdata_cs)
                data = words[index + 1].wrdata if index + 1 < len(words) else 0
                if ratio == RATIO_LOW:
                    data = lower_halves(data)
                fifo.append(data)
                pop = index + cfg.wr_delay[rank]
                if pop in pops:
                    self.errors.append("cycle %d: double pop" % pop)
                pops.setdefault(pop, []).append((rank, word.wrdata_en))
        popped = []
        for pop in sorted(pops):
            for rank, phases in pops[pop]:
                popped.append((pop, rank, phases, fifo.pop(0)))
        self.credits_left = credits

        # write shifter
        stream = BeatStream()
        for pop, rank, phases, data in popped:
            valid = beat_mask(phases)
            for lane in range(LANES):
                offset = cfg.wr_offset[rank][lane]
                for beat in range(beats):
                    if (valid >> beat) & 1:
                        position = pop * beats + beat + offset
                        try:
                            stream.place(lane, position, get_byte(data, lane, beat), rank, pop)
                        except ValueError as error:
                            self.errors.append(str(error))
        for index in range(length):
            ranks = set()
            for lane in range(LANES):
                for beat in range(beats):
                    entry = stream.take(lane, index * beats + beat)
                    if entry is None:
                        continue
                    value, rank, _ = entry
                    phy[index].wrdata = put_byte(phy[index].wrdata, lane, beat, value)
                    phy[index].wrdata_en |= 1 << (lane * 8 + beat)
                    ranks.add(rank)
            if len(ranks) > 1:
                self.errors.append("cycle %d: write word carries both ranks" % index)
            if ranks:
                phy[index].wrdata_cs = rank_bits(min(ranks))

        # read windows
        windows = {}
        for index, word in enumerate(words):
            if word.rddata_en:
                rank = rank_of(word.rddata_cs)
                window = index + cfg.rd_delay[rank]
                if window in windows:
                    self.errors.append("cycle %d: two read windows meet" % window)
                windows[window] = (rank, word.rddata_en)
        for window in sorted(windows):
            rank, phases = windows[window]
            phy[window].rddata_en = phases
            phy[window].rddata_cs = rank_bits(rank)

        # PHY read data, each lane late by its read offset
        delivered = BeatStream()
        nominal = {}
        for window in sorted(windows):
            rank, phases = windows[window]
            data = self.read_source() if self.read_source else 0
            if ratio == RATIO_LOW:
                data = lower_halves(data)
            nominal[window] = data
            valid = beat_mask(phases)
            for lane in range(LANES):
                offset = cfg.rd_offset[rank][lane]
                for beat in range(beats):
                    if (valid >> beat) & 1:
                        position = window * beats + beat + offset
                        try:
                            delivered.place(lane, position, get_byte(data, lane, beat), rank, window)
                        except ValueError as error:
                            self.errors.append(str(error))
        for index in range(length):
            value = self.junk_source() if self.junk_source else 0
            for lane in range(LANES):
                for beat in range(beats):
                    entry = delivered.take(lane, index * beats + beat)
                    if entry is not None:
                        value = put_byte(value, lane, beat, entry[0])
            phy_rddata[index] = value

        # read aligner
        for window in sorted(windows):
            rank, phases = windows[window]
            valid = beat_mask(phases)
            aligned = 0
            for lane in range(LANES):
                offset = cfg.rd_offset[rank][lane]
                for beat in range(beats):
                    if (valid >> beat) & 1:
                        position = window * beats + beat + offset
                        word_index, word_beat = divmod(position, beats)
                        if word_index < length:
                            value = get_byte(phy_rddata[word_index], lane, word_beat)
                            aligned = put_byte(aligned, lane, beat, value)
            if aligned != masked(nominal[window], valid):
                self.errors.append("cycle %d: aligner lost the read word" % window)
            read_words.append(ReadWord(phases, aligned))

        return phy, phy_rddata, read_words


def lower_halves(word):
    value = 0
    for lane in range(LANES):
        value |= ((word >> (lane * 64)) & 0xFFFFFFFF) << (lane * 64)
    return value


def masked(word, valid):
    value = 0
    for lane in range(LANES):
        for beat in range(BEATS):
            if (valid >> beat) & 1:
                value = put_byte(value, lane, beat, get_byte(word, lane, beat))
    return value
