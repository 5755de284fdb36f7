"""Cardona-TQ reference model"""

import numpy as np

# H.265 32-point DCT matrix
DCT32 = np.array([
    [ 64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64],
    [ 90,  90,  88,  85,  82,  78,  73,  67,  61,  54,  46,  38,  31,  22,  13,   4,  -4, -13, -22, -31, -38, -46, -54, -61, -67, -73, -78, -82, -85, -88, -90, -90],
    [ 90,  87,  80,  70,  57,  43,  25,   9,  -9, -25, -43, -57, -70, -80, -87, -90, -90, -87, -80, -70, -57, -43, -25,  -9,   9,  25,  43,  57,  70,  80,  87,  90],
    [ 90,  82,  67,  46,  22,  -4, -31, -54, -73, -85, -90, -88, -78, -61, -38, -13,  13,  38,  61,  78,  88,  90,  85,  73,  54,  31,   4, -22, -46, -67, -82, -90],
    [ 89,  75,  50,  18, -18, -50, -75, -89, -89, -75, -50, -18,  18,  50,  75,  89,  89,  75,  50,  18, -18, -50, -75, -89, -89, -75, -50, -18,  18,  50,  75,  89],
    [ 88,  67,  31, -13, -54, -82, -90, -78, -46,  -4,  38,  73,  90,  85,  61,  22, -22, -61, -85, -90, -73, -38,   4,  46,  78,  90,  82,  54,  13, -31, -67, -88],
    [ 87,  57,   9, -43, -80, -90, -70, -25,  25,  70,  90,  80,  43,  -9, -57, -87, -87, -57,  -9,  43,  80,  90,  70,  25, -25, -70, -90, -80, -43,   9,  57,  87],
    [ 85,  46, -13, -67, -90, -73, -22,  38,  82,  88,  54,  -4, -61, -90, -78, -31,  31,  78,  90,  61,   4, -54, -88, -82, -38,  22,  73,  90,  67,  13, -46, -85],
    [ 83,  36, -36, -83, -83, -36,  36,  83,  83,  36, -36, -83, -83, -36,  36,  83,  83,  36, -36, -83, -83, -36,  36,  83,  83,  36, -36, -83, -83, -36,  36,  83],
    [ 82,  22, -54, -90, -61,  13,  78,  85,  31, -46, -90, -67,   4,  73,  88,  38, -38, -88, -73,  -4,  67,  90,  46, -31, -85, -78, -13,  61,  90,  54, -22, -82],
    [ 80,   9, -70, -87, -25,  57,  90,  43, -43, -90, -57,  25,  87,  70,  -9, -80, -80,  -9,  70,  87,  25, -57, -90, -43,  43,  90,  57, -25, -87, -70,   9,  80],
    [ 78,  -4, -82, -73,  13,  85,  67, -22, -88, -61,  31,  90,  54, -38, -90, -46,  46,  90,  38, -54, -90, -31,  61,  88,  22, -67, -85, -13,  73,  82,   4, -78],
    [ 75, -18, -89, -50,  50,  89,  18, -75, -75,  18,  89,  50, -50, -89, -18,  75,  75, -18, -89, -50,  50,  89,  18, -75, -75,  18,  89,  50, -50, -89, -18,  75],
    [ 73, -31, -90, -22,  78,  67, -38, -90, -13,  82,  61, -46, -88,  -4,  85,  54, -54, -85,   4,  88,  46, -61, -82,  13,  90,  38, -67, -78,  22,  90,  31, -73],
    [ 70, -43, -87,   9,  90,  25, -80, -57,  57,  80, -25, -90,  -9,  87,  43, -70, -70,  43,  87,  -9, -90, -25,  80,  57, -57, -80,  25,  90,   9, -87, -43,  70],
    [ 67, -54, -78,  38,  85, -22, -90,   4,  90,  13, -88, -31,  82,  46, -73, -61,  61,  73, -46, -82,  31,  88, -13, -90,  -4,  90,  22, -85, -38,  78,  54, -67],
    [ 64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64],
    [ 61, -73, -46,  82,  31, -88, -13,  90,  -4, -90,  22,  85, -38, -78,  54,  67, -67, -54,  78,  38, -85, -22,  90,   4, -90,  13,  88, -31, -82,  46,  73, -61],
    [ 57, -80, -25,  90,  -9, -87,  43,  70, -70, -43,  87,   9, -90,  25,  80, -57, -57,  80,  25, -90,   9,  87, -43, -70,  70,  43, -87,  -9,  90, -25, -80,  57],
    [ 54, -85,  -4,  88, -46, -61,  82,  13, -90,  38,  67, -78, -22,  90, -31, -73,  73,  31, -90,  22,  78, -67, -38,  90, -13, -82,  61,  46, -88,   4,  85, -54],
    [ 50, -89,  18,  75, -75, -18,  89, -50, -50,  89, -18, -75,  75,  18, -89,  50,  50, -89,  18,  75, -75, -18,  89, -50, -50,  89, -18, -75,  75,  18, -89,  50],
    [ 46, -90,  38,  54, -90,  31,  61, -88,  22,  67, -85,  13,  73, -82,   4,  78, -78,  -4,  82, -73, -13,  85, -67, -22,  88, -61, -31,  90, -54, -38,  90, -46],
    [ 43, -90,  57,  25, -87,  70,   9, -80,  80,  -9, -70,  87, -25, -57,  90, -43, -43,  90, -57, -25,  87, -70,  -9,  80, -80,   9,  70, -87,  25,  57, -90,  43],
    [ 38, -88,  73,  -4, -67,  90, -46, -31,  85, -78,  13,  61, -90,  54,  22, -82,  82, -22, -54,  90, -61, -13,  78, -85,  31,  46, -90,  67,   4, -73,  88, -38],
    [ 36, -83,  83, -36, -36,  83, -83,  36,  36, -83,  83, -36, -36,  83, -83,  36,  36, -83,  83, -36, -36,  83, -83,  36,  36, -83,  83, -36, -36,  83, -83,  36],
    [ 31, -78,  90, -61,   4,  54, -88,  82, -38, -22,  73, -90,  67, -13, -46,  85, -85,  46,  13, -67,  90, -73,  22,  38, -82,  88, -54,  -4,  61, -90,  78, -31],
    [ 25, -70,  90, -80,  43,   9, -57,  87, -87,  57,  -9, -43,  80, -90,  70, -25, -25,  70, -90,  80, -43,  -9,  57, -87,  87, -57,   9,  43, -80,  90, -70,  25],
    [ 22, -61,  85, -90,  73, -38,  -4,  46, -78,  90, -82,  54, -13, -31,  67, -88,  88, -67,  31,  13, -54,  82, -90,  78, -46,   4,  38, -73,  90, -85,  61, -22],
    [ 18, -50,  75, -89,  89, -75,  50, -18, -18,  50, -75,  89, -89,  75, -50,  18,  18, -50,  75, -89,  89, -75,  50, -18, -18,  50, -75,  89, -89,  75, -50,  18],
    [ 13, -38,  61, -78,  88, -90,  85, -73,  54, -31,   4,  22, -46,  67, -82,  90, -90,  82, -67,  46, -22,  -4,  31, -54,  73, -85,  90, -88,  78, -61,  38, -13],
    [  9, -25,  43, -57,  70, -80,  87, -90,  90, -87,  80, -70,  57, -43,  25,  -9,  -9,  25, -43,  57, -70,  80, -87,  90, -90,  87, -80,  70, -57,  43, -25,   9],
    [  4, -13,  22, -31,  38, -46,  54, -61,  67, -73,  78, -82,  85, -88,  90, -90,  90, -90,  88, -85,  82, -78,  73, -67,  61, -54,  46, -38,  31, -22,  13,  -4],
], dtype=np.int64)

DST4 = np.array([
    [29, 55, 74, 84],
    [74, 74, 0, -74],
    [84, -29, -74, 55],
    [55, -84, 74, -29],
], dtype=np.int64)

QUANT_SCALES = [26214, 23302, 20560, 18396, 16384, 14564]
ALPHAS = [0, 1, -1, 2, -2, 4, -4, 8, -8]

PACKET_BLOCK = 0
PACKET_WRITE = 1
PACKET_READ = 2

KIND_LEVELS = 0
KIND_LAST = 1
KIND_READ = 2

SCAN_DIAGONAL = 0
SCAN_HORIZONTAL = 1
SCAN_VERTICAL = 2

TRANSFORM_DCT = 0
TRANSFORM_DST = 1
TRANSFORM_SKIP = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


# Configuration registers

class Config:
    def __init__(self):
        self.qp = [0] * 4
        self.lam = [0] * 4
        self.sig = np.zeros((3, 4, 2), dtype=np.int64)
        self.gt1 = np.zeros((3, 4, 4, 2), dtype=np.int64)
        self.gt2 = np.zeros((3, 4, 2), dtype=np.int64)
        self.last = np.zeros((3, 2, 10), dtype=np.int64)

    def locate(self, address):
        """Return (table, index, width) for a mapped address, else None."""
        if address < 8:
            set_index = address >> 1
            if address & 1:
                return self.lam, set_index, 16
            return self.qp, set_index, 7
        page = address >> 8
        offset = address & 0xff
        if page == 1 and offset < 24:
            return self.sig, (offset >> 3, (offset >> 1) & 3, offset & 1), 10
        if page == 2 and offset < 96:
            return self.gt1, (offset >> 5, (offset >> 3) & 3, (offset >> 1) & 3, offset & 1), 10
        if page == 3 and offset < 24:
            return self.gt2, (offset >> 3, (offset >> 1) & 3, offset & 1), 10
        if page == 4 and offset < 96 and (offset & 15) < 10:
            return self.last, (offset >> 5, (offset >> 4) & 1, offset & 15), 10
        return None

    def write(self, address, data):
        place = self.locate(address)
        if place is None:
            return
        table, index, width = place
        table[index] = data & ((1 << width) - 1)

    def read(self, address):
        place = self.locate(address)
        if place is None:
            return 0
        table, index, _ = place
        return int(table[index])

    def quantizer(self, set_index):
        return min(self.qp[set_index], 99), self.lam[set_index]


# Scans

def diagonal_order(size):
    order = []
    x = y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


def sub_scan(size, scan):
    if scan == SCAN_HORIZONTAL:
        return [(x, y) for y in range(size) for x in range(size)]
    if scan == SCAN_VERTICAL:
        return [(x, y) for x in range(size) for y in range(size)]
    return diagonal_order(size)


def scan_order(log2_size, scan):
    """Return the (x, y) of every scan position of an N x N block."""
    groups = sub_scan(1 << (log2_size - 2), scan)
    inner = sub_scan(4, scan)
    return [(4 * gx + x, 4 * gy + y) for gx, gy in groups for x, y in inner]


# Cross-component prediction

def predict(alpha, luma):
    return (alpha * luma) >> 3


def choose_alpha(chroma, luma):
    best_alpha = 0
    best_sad = None
    for alpha in ALPHAS:
        sad = int(np.abs(chroma - predict(alpha, luma)).sum())
        if best_sad is None or sad < best_sad:
            best_alpha, best_sad = alpha, sad
    return best_alpha


def weight_fields(alpha):
    if alpha == 0:
        return 0
    magnitude = abs(alpha).bit_length()
    return magnitude | ((1 << 3) if alpha < 0 else 0)


# Transform

def transform_matrix(log2_size, transform):
    if transform == TRANSFORM_DST:
        return DST4
    step = 32 >> log2_size
    return DCT32[::step, : 1 << log2_size]


def forward_transform(residual, log2_size, transform):
    """Return coefficients indexed [row][column] (vertical, horizontal frequency)."""
    residual = residual.astype(np.int64)
    if transform == TRANSFORM_SKIP:
        return residual << (6 - log2_size)
    matrix = transform_matrix(log2_size, transform)
    rows = (residual @ matrix.T + (1 << (log2_size - 1))) >> log2_size
    rows = clip(rows, 24)
    columns = (matrix @ rows + (1 << (log2_size + 5))) >> (log2_size + 6)
    return clip(columns, 32)


# Quantizer

def quantize(coefficients, log2_size, qp):
    """Return the rounded levels L and fine levels f of |c|."""
    scale = QUANT_SCALES[qp % 6]
    shift = 20 + qp // 6 - log2_size
    scaled = np.abs(coefficients.astype(np.int64)) * scale
    rounded = np.minimum((scaled + (1 << (shift - 1))) >> shift, (1 << 22) - 1)
    fine = scaled >> (shift - 4)
    return rounded, fine


def distortion(fine, level):
    if level == 0:
        return min(fine, 4095) ** 2
    error = min(max(fine - 16 * level, -4095), 4095)
    return error * error


# The limited prefix of extended precision processing escapes here: every larger value takes 32 bins
ESCAPE_PREFIX = 130


def remaining_bits(value, rice):
    prefix = value >> rice
    if prefix < 3:
        return prefix + 1 + rice
    if prefix >= ESCAPE_PREFIX:
        return 32
    return 2 * ((prefix - 2).bit_length() - 1) + 4 + rice


def candidates(rounded):
    if rounded == 0:
        return [0]
    if rounded == 1:
        return [0, 1]
    if rounded == 2:
        return [0, 1, 2]
    return [rounded - 1, rounded]


def last_group(coordinate):
    if coordinate < 4:
        return coordinate, 0
    top = coordinate.bit_length() - 1
    return 2 * top + ((coordinate >> (top - 1)) & 1), top - 1


def significance_context(x, y):
    if x == 0 and y == 0:
        return 3
    diagonal = (x & 3) + (y & 3)
    if diagonal == 0:
        return 2
    if diagonal <= 2:
        return 1
    return 0


# Trellis

class GroupState:
    def __init__(self):
        self.greater1 = 1
        self.nonzero = 0
        self.any_above_one = False
        self.rice = 0

    def update(self, rounded):
        if rounded > 0:
            self.nonzero += 1
        if rounded > 1:
            self.greater1 = 0
            self.any_above_one = True
        elif rounded == 1 and self.greater1 != 0:
            self.greater1 = min(self.greater1 + 1, 3)
        if rounded > 3 * (1 << self.rice):
            self.rice = min(self.rice + 1, 4)


def level_rate(tables, component, context, context_set, state, level):
    if level == 0:
        return int(tables.sig[component, context, 0])
    greater1_coded = state.nonzero < 8
    greater2_coded = greater1_coded and not state.any_above_one
    rate = int(tables.sig[component, context, 1]) + 32
    if greater1_coded:
        rate += int(tables.gt1[component, context_set, state.greater1, int(level > 1)])
    if greater2_coded and level > 1:
        rate += int(tables.gt2[component, context_set, int(level > 2)])
    base = 1 + int(greater1_coded) + int(greater2_coded)
    if level >= base:
        rate += 32 * remaining_bits(level - base, state.rice)
    return rate


def choose_level(tables, component, context, context_set, state, rounded, fine, lam):
    """Return (level, cost) of the cheapest candidate, the smaller level on a tie."""
    best = None
    for level in candidates(rounded):
        cost = distortion(fine, level) + ((lam * level_rate(tables, component, context, context_set, state, level)) >> 8)
        if best is None or cost < best[1]:
            best = (level, cost)
    return best


def last_cost(tables, component, x, y, context, lam, scan):
    if scan == SCAN_VERTICAL:
        x, y = y, x
    group_x, suffix_x = last_group(x)
    group_y, suffix_y = last_group(y)
    prefix = int(tables.last[component, 0, group_x]) + int(tables.last[component, 1, group_y])
    signal = (lam * (prefix + 32 * (suffix_x + suffix_y))) >> 8
    return signal - ((lam * int(tables.sig[component, context, 1])) >> 8)


def trellis(tables, component, log2_size, scan, rounded, fine, lam):
    """Return the chosen magnitudes in scan order, the last position and the empty flag."""
    order = scan_order(log2_size, scan)
    count = len(order)
    chosen = [0] * count
    previous_above_one = None
    running = 0
    best_cost = None
    last_position = 0
    for group in range(count // 16 - 1, -1, -1):
        state = GroupState()
        context_set = 0 if group == 0 or component > 0 else 2
        if previous_above_one:
            context_set += 1
        for position in range(16 * group + 15, 16 * group - 1, -1):
            x, y = order[position]
            level_rounded = int(rounded[y, x])
            level_fine = int(fine[y, x])
            context = significance_context(x, y)
            level, cost = choose_level(tables, component, context, context_set, state,
                                       level_rounded, level_fine, lam)
            chosen[position] = level
            if level:
                candidate = running + last_cost(tables, component, x, y, context, lam, scan)
                if best_cost is None or candidate < best_cost:
                    best_cost = candidate
                    last_position = position
            running += distortion(level_fine, 0) - cost
            state.update(level_rounded)
        if state.nonzero:
            previous_above_one = state.any_above_one
    empty = best_cost is None or running < best_cost
    return chosen, (0 if empty else last_position), empty


# Output beats

def pack_levels(levels):
    data = 0
    for lane, level in enumerate(levels):
        data |= (int(level) & 0xffffff) << (24 * lane)
    return data


def block_beats(levels, trailer):
    """Return (kind, trailer, data) beats from the highest nonzero beat down to beat 0."""
    beat_count = len(levels) // 4
    top = 0
    for beat in range(beat_count):
        if any(levels[4 * beat: 4 * beat + 4]):
            top = beat
    beats = []
    for beat in range(top, -1, -1):
        kind = KIND_LAST if beat == 0 else KIND_LEVELS
        beats.append((kind, trailer if beat == 0 else 0, pack_levels(levels[4 * beat: 4 * beat + 4])))
    return beats


# Header fields

class Header:
    def __init__(self, word):
        self.word = word
        self.kind = (word >> 14) & 3
        self.component = (word >> 12) & 3
        self.size_code = (word >> 10) & 3
        self.transform = (word >> 8) & 3
        self.scan = (word >> 6) & 3
        self.ccp = (word >> 5) & 1
        self.quantizer_set = (word >> 3) & 3
        self.address = word & 0x3fff

    @property
    def log2_size(self):
        return self.size_code + 2

    def malformed(self):
        if self.kind == 3:
            return True
        if self.kind != PACKET_BLOCK:
            return False
        if self.component == 3 or self.transform == 3 or self.scan == 3:
            return True
        if self.transform == TRANSFORM_DST and self.size_code > 0:
            return True
        return self.scan != SCAN_DIAGONAL and self.size_code > 1


def unpack_samples(data):
    return [signed(data >> (17 * lane), 17) for lane in range(4)]


# Block processing

class Block:
    def __init__(self, header, first_index, qp, lam):
        self.header = header
        self.first_index = first_index
        self.last_index = first_index
        self.qp = qp
        self.lam = lam
        self.samples = []
        self.truncated = False
        self.alpha = 0
        self.luma_index = None

    @property
    def beat_count(self):
        return (1 << (2 * self.header.log2_size)) // 4

    def complete(self):
        return len(self.samples) == 4 * self.beat_count

    def add(self, index, data):
        self.samples.extend(unpack_samples(data))
        self.last_index = index

    def residual(self):
        size = 1 << self.header.log2_size
        padded = self.samples + [0] * (size * size - len(self.samples))
        return np.array(padded, dtype=np.int64).reshape(size, size)


def process_block(block, tables, luma_residual):
    header = block.header
    residual = block.residual()
    if luma_residual is not None:
        block.alpha = choose_alpha(residual, luma_residual)
        residual = residual - predict(block.alpha, luma_residual)
    block.applied = residual
    coefficients = forward_transform(residual, header.log2_size, header.transform)
    rounded, fine = quantize(coefficients, header.log2_size, block.qp)
    magnitudes, last_position, empty = trellis(tables, header.component, header.log2_size, header.scan,
                                               rounded, fine, block.lam)
    order = scan_order(header.log2_size, header.scan)
    levels = [magnitude * (-1 if coefficients[y, x] < 0 else 1) for magnitude, (x, y) in zip(magnitudes, order)]
    trailer = last_position | (weight_fields(block.alpha) << 10) | (int(empty) << 14) | (int(block.truncated) << 15)
    block.levels = levels
    block.last_position = last_position
    block.empty = empty
    block.trailer = trailer
    return block_beats(levels, trailer)


# Residual stream

# A luma block is taken only once the Cr block of the transform unit LUMA_AHEAD before it has been taken:
# at most two luma blocks ahead of the Cr block of the oldest transform unit that has not passed the CCP unit.
LUMA_AHEAD = 2


class Model:
    """Runs one stream from reset: residual beats in, output beats and block records out.

    A luma block sent beyond the limit of luma blocks ahead is noted in held_luma (its index among the luma
    blocks): the block stops at res_ready there, and the outputs after that point are the stream's only if
    the Cr block that it waits for comes ahead of it, which such a stream does not do.
    """

    def __init__(self, luma_blocks):
        self.luma_blocks = luma_blocks
        self.config = Config()
        self.outputs = []
        self.blocks = []
        self.luma_sizes = []
        self.chroma_counts = [0, 0, 0]
        self.held_luma = []
        self.open = None

    def run(self, beats):
        for index, (first, header, data) in enumerate(beats):
            self.step(index, first, header, data)
        return self.outputs

    def step(self, index, first, word, data):
        if not first:
            if self.open is not None:
                self.open.add(index, data)
                if self.open.complete():
                    self.finish(self.open)
                    self.open = None
            return
        if self.open is not None:
            self.open.truncated = True
            self.finish(self.open)
            self.open = None
        header = Header(word)
        if header.malformed():
            return
        if header.kind == PACKET_WRITE:
            self.config.write(header.address, data & 0xffffffff)
        elif header.kind == PACKET_READ:
            value = self.config.read(header.address)
            self.outputs.append((KIND_READ, 0, value | (header.address << 32)))
        else:
            self.start(index, header, data)

    def start(self, index, header, data):
        qp, lam = self.config.quantizer(header.quantizer_set)
        block = Block(header, index, qp, lam)
        if header.component == 0:
            block.luma_index = len(self.luma_sizes)
            if block.luma_index - self.chroma_counts[2] >= LUMA_AHEAD:
                self.held_luma.append(block.luma_index)
            self.luma_sizes.append(header.log2_size)
        else:
            block.luma_index = self.chroma_counts[header.component]
            self.chroma_counts[header.component] += 1
        block.add(index, data)
        self.open = block
        if block.complete():
            self.finish(block)
            self.open = None

    def luma_for(self, block):
        header = block.header
        if header.component == 0 or not header.ccp:
            return None
        if block.luma_index >= len(self.luma_sizes):
            raise ValueError("chroma block %d has no luma block before it" % block.luma_index)
        if self.luma_sizes[block.luma_index] != header.log2_size:
            return None
        return self.luma_blocks[block.luma_index]

    def finish(self, block):
        block.output_index = len(self.outputs)
        self.outputs.extend(process_block(block, self.config, self.luma_for(block)))
        self.blocks.append(block)
