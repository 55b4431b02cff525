"""Bit-exact reference model of the Broadcloth-AOA block."""

from collections import deque
from dataclasses import dataclass, field

ANTENNAS = 32
SAMPLE_BITS = 12
ELEMENT_BITS = 8
STREAM_BITS = 256
SNAPSHOT_BEATS = 3
COMPONENT_BITS = 32
COMPONENT_MIN = -(1 << 31)
COMPONENT_MAX = (1 << 31) - 1
COV_BANKS = 8
CONTEXT_WORDS = 64
DSP_BEATS = 128
SCAN_ENTRY_BITS = 24
SCAN_BANK_BITS = 128
SCAN_BANKS = 3
LANES = 16
NORM_LIMIT = 2047
MFD_WORD_BITS = 128
MFD_BANK_WORDS = 256
AZIMUTHS = 32
ELEVATIONS = 16
METRIC_BITS = 40
COUNTER_MAX = 0xFFFF
CONFIG_RESET = 0x020787C0
MAX_OUTSTANDING_PULLS = 2

BARTLETT = 0
CAPON = 1

MASK_12 = (1 << 12) - 1
MASK_32 = (1 << 32) - 1
MASK_64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# CONFIG register

@dataclass(frozen=True)
class Config:
    mode: int = BARTLETT
    az_min: int = 0
    az_max: int = AZIMUTHS - 1
    el_min: int = 0
    el_max: int = ELEVATIONS - 1
    count: int = 64

    @classmethod
    def decode(cls, word):
        return cls(
            mode=bits(word, 0, 0),
            az_min=bits(word, 5, 1),
            az_max=bits(word, 10, 6),
            el_min=bits(word, 14, 11),
            el_max=bits(word, 18, 15),
            count=bits(word, 31, 19),
        )

    def encode(self):
        return (
            self.mode
            | self.az_min << 1
            | self.az_max << 6
            | self.el_min << 11
            | self.el_max << 15
            | self.count << 19
        )

    @property
    def snapshots(self):
        return max(1, self.count)

    @property
    def inverted(self):
        return self.az_min > self.az_max or self.el_min > self.el_max


# SRS snapshots

def decode_snapshot(beats):
    """Three 256-bit beats to 32 samples (I, Q)."""
    snapshot = 0
    for index, data in enumerate(beats):
        snapshot |= data << (STREAM_BITS * index)
    samples = []
    for antenna in range(ANTENNAS):
        entry = snapshot >> (24 * antenna)
        samples.append((signed(entry, SAMPLE_BITS), signed(entry >> SAMPLE_BITS, SAMPLE_BITS)))
    return samples


def encode_snapshot(samples):
    """32 samples (I, Q) to three 256-bit beats."""
    snapshot = 0
    for antenna, (i, q) in enumerate(samples):
        snapshot |= ((i & MASK_12) | (q & MASK_12) << 12) << (24 * antenna)
    mask = (1 << STREAM_BITS) - 1
    return [(snapshot >> (STREAM_BITS * index)) & mask for index in range(SNAPSHOT_BEATS)]


# Covariance fold

def zero_matrix():
    """Upper triangle and diagonal, (i, j) with i <= j mapped to (re, im)."""
    return {(i, j): (0, 0) for i in range(ANTENNAS) for j in range(i, ANTENNAS)}


def saturate(value):
    if value > COMPONENT_MAX:
        return COMPONENT_MAX, True
    if value < COMPONENT_MIN:
        return COMPONENT_MIN, True
    return value, False


def outer_products(samples):
    products = {}
    for i in range(ANTENNAS):
        in_i, quad_i = samples[i]
        products[(i, i)] = (in_i * in_i + quad_i * quad_i, 0)
        for j in range(i + 1, ANTENNAS):
            in_j, quad_j = samples[j]
            products[(i, j)] = (in_i * in_j + quad_i * quad_j, quad_i * in_j - in_i * quad_j)
    return products


def fold(matrix, samples, first=False):
    """Fold x x^H into matrix in place and tell whether any component clamped."""
    clamped = False
    for key, (real, imag) in outer_products(samples).items():
        if first:
            matrix[key] = (real, imag)
            continue
        old_real, old_imag = matrix[key]
        new_real, clamp_real = saturate(old_real + real)
        new_imag, clamp_imag = saturate(old_imag + imag)
        matrix[key] = (new_real, new_imag)
        clamped = clamped or clamp_real or clamp_imag
    return clamped


# Covariance word placement

CROSS_BLOCK_INDEX = {(0, 1): 0, (0, 2): 1, (0, 3): 2, (1, 2): 3, (1, 3): 4, (2, 3): 5}

# Pairs (u, v) of a diagonal block by bank, None is the shared diagonal word
SAME_BLOCK_PAIRS = (
    ((1, 7), (2, 6), (3, 5), None),
    ((0, 1), (2, 7), (3, 6), (4, 5)),
    ((0, 2), (3, 7), (4, 6), None),
    ((0, 3), (1, 2), (4, 7), (5, 6)),
    ((0, 4), (1, 3), (5, 7), None),
    ((0, 5), (1, 4), (2, 3), (6, 7)),
    ((0, 6), (1, 5), (2, 4), None),
    ((0, 7), (1, 6), (2, 5), (3, 4)),
)


def entry_location(i, j):
    """Bank, address and half of entry (i, j), i <= j.

    The half is None for an off-diagonal entry, which fills the word, and 0
    or 1 for the low or high half of a diagonal word.
    """
    if i == j:
        return 2 * (i % 4), 48 + 4 * (i // 8) + 3, (i % 8) // 4
    bank = (i + j) % COV_BANKS
    block_i, block_j = i // 8, j // 8
    if block_i < block_j:
        return bank, 8 * CROSS_BLOCK_INDEX[(block_i, block_j)] + i % 8, None
    position = SAME_BLOCK_PAIRS[bank].index((i % 8, j % 8))
    return bank, 48 + 4 * block_i + position, None


def pack_context(matrix):
    """Matrix entries to eight banks of 64 words."""
    banks = [[0] * CONTEXT_WORDS for _ in range(COV_BANKS)]
    for (i, j), (real, imag) in matrix.items():
        bank, address, half = entry_location(i, j)
        if half is None:
            banks[bank][address] = (real & MASK_32) | (imag & MASK_32) << 32
        else:
            banks[bank][address] |= (real & MASK_32) << (32 * half)
    return banks


def unpack_context(banks):
    """Eight banks of 64 words to matrix entries."""
    matrix = {}
    for i in range(ANTENNAS):
        for j in range(i, ANTENNAS):
            bank, address, half = entry_location(i, j)
            word = banks[bank][address]
            if half is None:
                matrix[(i, j)] = (signed(word, 32), signed(word >> 32, 32))
            else:
                matrix[(i, j)] = (signed(word >> (32 * half), 32), 0)
    return matrix


# DSP beats

def cov_beats(banks, tag):
    """The 128 dsp_cov beats of a context, as (tdata, tuser, tlast)."""
    beats = []
    for beat in range(DSP_BEATS):
        data = 0
        for lane in range(4):
            data |= banks[4 * (beat % 2) + lane][beat // 2] << (64 * lane)
        beats.append((data, tag, beat == DSP_BEATS - 1))
    return beats


def write_beat(banks, beat, data):
    for lane in range(4):
        banks[4 * (beat % 2) + lane][beat // 2] = (data >> (64 * lane)) & MASK_64


def beats_to_context(datas):
    banks = [[0] * CONTEXT_WORDS for _ in range(COV_BANKS)]
    for beat, data in enumerate(datas):
        write_beat(banks, beat, data)
    return banks


# Normalizer

def block_exponent(matrix):
    largest = max(max(abs(real), abs(imag)) for real, imag in matrix.values())
    return max(0, largest.bit_length() - 11)


def round_component(value, exponent):
    if exponent > 0:
        magnitude = (abs(value) + (1 << (exponent - 1))) >> exponent
        value = magnitude if value >= 0 else -magnitude
    return max(-NORM_LIMIT, min(NORM_LIMIT, value))


def normalize(matrix):
    """Block exponent and the full 32 x 32 matrix of 12-bit (I, Q) entries."""
    exponent = block_exponent(matrix)
    expanded = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for (i, j), (real, imag) in matrix.items():
        n_real = round_component(real, exponent)
        if i == j:
            expanded[i][i] = (n_real, 0)
            continue
        n_imag = round_component(imag, exponent)
        expanded[i][j] = (n_real, n_imag)
        expanded[j][i] = (n_real, -n_imag)
    return exponent, expanded


def scan_word(expanded, row, half):
    word = 0
    for position in range(LANES):
        real, imag = expanded[row][LANES * half + position]
        word |= ((real & MASK_12) | (imag & MASK_12) << 12) << (SCAN_ENTRY_BITS * position)
    return word


def scan_words(expanded):
    """The 64 scan words of a matrix, keyed by (row, half)."""
    return {(row, half): scan_word(expanded, row, half) for row in range(ANTENNAS) for half in range(2)}


def scan_address(slot, row, half):
    return 64 * slot + 2 * row + half


def scan_bank_words(word):
    mask = (1 << SCAN_BANK_BITS) - 1
    return [(word >> (SCAN_BANK_BITS * bank)) & mask for bank in range(SCAN_BANKS)]


def normalizer_columns(row, half, bank):
    """Columns that the normalizer reads from a bank for word (row, half), by cycle."""
    first = LANES * half + (bank - row) % COV_BANKS
    return first, first + 8


# Manifold

def manifold_address(az, el, word=0):
    return 4 * (32 * el + az) + word


def manifold_bank(address):
    return address // MFD_BANK_WORDS, address % MFD_BANK_WORDS


def pack_point(elements):
    """32 elements (I, Q) of 8 bits to the four words of a point."""
    words = [0] * 4
    for element, (i, q) in enumerate(elements):
        words[element // 8] |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * (element % 8))
    return words


def unpack_point(words):
    elements = []
    for element in range(ANTENNAS):
        entry = words[element // 8] >> (16 * (element % 8))
        elements.append((signed(entry, ELEMENT_BITS), signed(entry >> ELEMENT_BITS, ELEMENT_BITS)))
    return elements


def point_elements(manifold, az, el):
    """Elements of point (az, el) from a mapping of manifold address to word."""
    words = []
    for word in range(4):
        address = manifold_address(az, el, word)
        if address not in manifold:
            raise KeyError(f"manifold word {address} (az {az}, el {el}) was never written")
        words.append(manifold[address])
    return unpack_point(words)


# Quadratic form

def lane_sums(expanded, elements):
    """z_c for c = 0 to 31 as (re, im)."""
    sums = []
    for column in range(ANTENNAS):
        real = 0
        imag = 0
        for row in range(ANTENNAS):
            a_in, a_quad = elements[row]
            n_real, n_imag = expanded[row][column]
            real += a_in * n_real + a_quad * n_imag
            imag += a_in * n_imag - a_quad * n_real
        sums.append((real, imag))
    return sums


def metric(expanded, elements):
    total = 0
    for (real, imag), (a_in, a_quad) in zip(lane_sums(expanded, elements), elements):
        total += real * a_in - imag * a_quad
    return total


# Peak search

def coarse_points(config):
    """Coarse points as (az, el) in scan order."""
    return [
        (az, el)
        for el in range(config.el_min, config.el_max + 1, 2)
        for az in range(config.az_min, config.az_max + 1, 2)
    ]


def fine_points(config, az_centre, el_centre):
    return [
        (az, el)
        for el in range(max(config.el_min, el_centre - 2), min(config.el_max, el_centre + 2) + 1)
        for az in range(max(config.az_min, az_centre - 2), min(config.az_max, az_centre + 2) + 1)
    ]


def best_point(points, evaluate, mode):
    best = None
    for az, el in points:
        value = evaluate(az, el)
        if best is None:
            better = True
        elif mode == BARTLETT:
            better = value > best[2]
        else:
            better = value < best[2]
        if better:
            best = (az, el, value)
    return best


def peak_search(config, evaluate):
    """(az, el, metric) of the fine best; evaluate(az, el) gives a point's metric."""
    az, el, _ = best_point(coarse_points(config), evaluate, config.mode)
    return best_point(fine_points(config, az, el), evaluate, config.mode)


# Result word

def result_word(tag, error, saturated, mode, exponent, az, el, value):
    return (
        tag << 56
        | int(error) << 55
        | int(saturated) << 54
        | mode << 53
        | exponent << 48
        | az << 36
        | el << 32
        | ((value >> 8) & MASK_32)
    )


def decode_result(word):
    return {
        "tag": bits(word, 63, 56),
        "error": bits(word, 55, 55),
        "saturated": bits(word, 54, 54),
        "mode": bits(word, 53, 53),
        "exponent": bits(word, 52, 48),
        "zero": bits(word, 47, 41),
        "az": bits(word, 40, 36),
        "el": bits(word, 35, 32),
        "metric": signed(word, 32),
    }


# Block

@dataclass
class Ue:
    tag: int
    config: Config
    error: bool = False
    saturated: bool = False
    counted: int = 0
    folded: int = 0
    matrix: dict = field(default_factory=zero_matrix)
    context: list = None
    returned: bool = False
    exponent: int = None
    expanded: list = None
    peak: tuple = None
    result: int = None


def finish_ue(ue, manifold):
    """Normalize and scan a closed UE whose context is final, and set its result."""
    ue.exponent, ue.expanded = normalize(unpack_context(ue.context))
    config = ue.config
    if config.inverted:
        ue.error = True
        ue.peak = (config.az_min, config.el_min, 0)
    else:
        cache = {}

        def evaluate(az, el):
            if (az, el) not in cache:
                cache[(az, el)] = metric(ue.expanded, point_elements(manifold, az, el))
            return cache[(az, el)]

        ue.peak = peak_search(config, evaluate)
    az, el, value = ue.peak
    ue.result = result_word(ue.tag, ue.error, ue.saturated, config.mode, ue.exponent, az, el, value)
    return ue.result


class AoaModel:
    """Transaction-level state of the block: streams in, result words out.

    dsp, if given, is called as dsp(tag, beats) for every pull and returns
    a list of dsp_inv runs, each a list of (tdata, tuser, tlast).
    """

    def __init__(self, manifold=None, dsp=None, config=CONFIG_RESET):
        self.config = config
        self.manifold = dict(manifold or {})
        self.dsp = dsp
        self.group = []
        self.group_config = None
        self.open_ue = None
        self.closed = []
        self.in_process = deque()
        self.waiting_pulls = deque()
        self.outstanding = deque()
        self.pulls = []
        self.return_run = []
        self.pending_returns = deque()
        self.delivering = False
        self.results = []
        self.dropped_groups = 0
        self.discarded_returns = 0

    # Registers

    def write_config(self, value):
        self.config = value & MASK_32

    def write_manifold(self, address, word):
        self.manifold[address] = word

    @property
    def errors_register(self):
        return self.discarded_returns << 16 | self.dropped_groups

    def clear_errors(self):
        self.dropped_groups = 0
        self.discarded_returns = 0

    # SRS stream

    def srs_beat(self, tdata, tuser, tlast):
        if not self.group:
            self.group_config = Config.decode(self.config)
        self.group.append((tdata, tuser))
        if tlast:
            group = self.group
            self.group = []
            self.take_group(group, self.group_config)

    def take_group(self, group, config):
        tag = group[0][1]
        if self.open_ue is not None and self.open_ue.tag != tag:
            self.open_ue.error = True
            self.close(self.open_ue)
        if self.open_ue is None:
            self.open_ue = Ue(tag=tag, config=config)
        ue = self.open_ue

        if len(group) == SNAPSHOT_BEATS:
            samples = decode_snapshot([data for data, _ in group])
            if fold(ue.matrix, samples, first=ue.folded == 0):
                ue.saturated = True
            ue.folded += 1
            ue.counted += 1
        else:
            self.dropped_groups = min(COUNTER_MAX, self.dropped_groups + 1)
            ue.error = True
            ue.counted += -(-len(group) // SNAPSHOT_BEATS)

        if ue.counted >= ue.config.snapshots:
            self.close(ue)

    def close(self, ue):
        # A UE with no folded snapshot keeps the zero matrix it opened with,
        # which is what the all-zero fold of the hardware leaves in its context.
        ue.context = pack_context(ue.matrix)
        self.open_ue = None
        self.closed.append(ue)
        self.in_process.append(ue)
        if ue.config.mode == CAPON:
            self.waiting_pulls.append(ue)
            self.start_pulls()
        self.advance()

    # DSP streams

    def start_pulls(self):
        while self.waiting_pulls and len(self.outstanding) < MAX_OUTSTANDING_PULLS:
            ue = self.waiting_pulls.popleft()
            beats = cov_beats(ue.context, ue.tag)
            self.outstanding.append(ue)
            self.pulls.append((ue.tag, beats))
            if self.dsp is not None:
                self.pending_returns.extend(self.dsp(ue.tag, beats))
        self.deliver()

    def deliver(self):
        # Returns that a pull produces are queued, not nested, so that they
        # arrive in order when one of them starts the next pull.
        if self.delivering:
            return
        self.delivering = True
        while self.pending_returns:
            for beat in self.pending_returns.popleft():
                self.dsp_inv_beat(*beat)
        self.delivering = False

    def dsp_inv_beat(self, tdata, tuser, tlast):
        self.return_run.append((tdata, tuser))
        if tlast:
            run = self.return_run
            self.return_run = []
            self.take_return(run)

    def take_return(self, run):
        if not self.outstanding or run[0][1] != self.outstanding[0].tag:
            self.discarded_returns = min(COUNTER_MAX, self.discarded_returns + 1)
            return
        ue = self.outstanding.popleft()
        for beat, (data, _) in enumerate(run[:DSP_BEATS]):
            write_beat(ue.context, beat, data)
        if len(run) != DSP_BEATS:
            ue.error = True
        ue.returned = True
        self.start_pulls()
        self.advance()

    # Normalizer, scan and result

    def advance(self):
        while self.in_process:
            ue = self.in_process[0]
            if ue.config.mode == CAPON and not ue.returned:
                return
            self.in_process.popleft()
            self.results.append(finish_ue(ue, self.manifold))


def run(beats, config_writes=(), manifold=None, dsp=None):
    """Result words of a stream of SRS beats.

    config_writes holds (beat_index, value) pairs, each written to CONFIG
    before that beat moves. UEs still open or waiting for a return at the
    end give no result.
    """
    model = AoaModel(manifold=manifold, dsp=dsp)
    writes = sorted(config_writes, key=lambda write: write[0])
    position = 0
    for index, (tdata, tuser, tlast) in enumerate(beats):
        while position < len(writes) and writes[position][0] <= index:
            model.write_config(writes[position][1])
            position += 1
        model.srs_beat(tdata, tuser, tlast)
    return model.results
