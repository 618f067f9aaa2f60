# Azuma-IQIT reference model

from collections import Counter

TR_DCT2 = 0
TR_DST7 = 1
TR_DCT8 = 2
TR_SKIP = 3

LEVEL_SCALE = ((40, 45, 51, 57, 64, 72), (57, 64, 72, 80, 90, 102))
DQ_NEXT_STATE = ((0, 2), (2, 0), (1, 3), (3, 1))
TRIG_BASE = {4: 0, 8: 4, 16: 12, 32: 28}

DESC_WIDTH = 34
DESC_FIELDS = (
    ("log2w", 0, 3),
    ("log2h", 3, 3),
    ("cidx", 6, 2),
    ("qp", 8, 7),
    ("bd_minus8", 15, 3),
    ("trh", 18, 2),
    ("trv", 20, 2),
    ("lfnst_idx", 22, 2),
    ("lfnst_set", 24, 2),
    ("lfnst_tr", 26, 1),
    ("intra", 27, 1),
    ("dep_quant", 28, 1),
    ("scaling_list", 29, 5),
)

# name, base address, words, 32-bit lanes a word
TABLES = (
    ("scaling", 0x1000, 64, 8),
    ("lfnst0", 0x2000, 256, 4),
    ("lfnst1", 0x3000, 256, 4),
    ("pass1_dct2", 0x4000, 64, 8),
    ("pass1_dst7", 0x4800, 64, 8),
    ("pass1_dct8", 0x5000, 64, 8),
    ("pass2_dct2", 0x6000, 64, 8),
    ("pass2_dst7", 0x6800, 64, 8),
    ("pass2_dct8", 0x7000, 64, 8),
)

KIND_NAMES = ("dct2", "dst7", "dct8")


def clip16(value, stats=None, name=None):
    if value > 32767:
        if stats is not None:
            stats[name + "+"] += 1
        return 32767
    if value < -32768:
        if stats is not None:
            stats[name + "-"] += 1
        return -32768
    return value


class Descriptor:

    def __init__(self, **fields):
        for name, _, _ in DESC_FIELDS:
            setattr(self, name, fields.pop(name, 0))
        if fields:
            raise TypeError("unknown descriptor fields %s" % sorted(fields))

    @classmethod
    def decode(cls, value):
        fields = {}
        for name, low, bits in DESC_FIELDS:
            fields[name] = (value >> low) & ((1 << bits) - 1)
        return cls(**fields)

    def encode(self):
        value = 0
        for name, low, bits in DESC_FIELDS:
            field = getattr(self, name)
            if not 0 <= field < (1 << bits):
                raise ValueError("%s = %d does not fit %d bits" % (name, field, bits))
            value |= field << low
        return value

    @property
    def width(self):
        return 1 << self.log2w

    @property
    def height(self):
        return 1 << self.log2h

    @property
    def bit_depth(self):
        return 8 + self.bd_minus8

    @property
    def lfnst_applied(self):
        return self.intra == 1 and self.lfnst_idx != 0

    @property
    def transform_skip(self):
        return self.trh == TR_SKIP and self.trv == TR_SKIP

    def coded_size(self):
        # a field of 3 skips the transform only on a TU of at most 32x32, and is read as release 1.2
        # reads it, a coded region of 16, on a TU with a side of 64
        skip = self.width <= 32 and self.height <= 32
        coded_w = min(self.width, 32 if self.trh == TR_DCT2 or (self.trh == TR_SKIP and skip) else 16)
        coded_h = min(self.height, 32 if self.trv == TR_DCT2 or (self.trv == TR_SKIP and skip) else 16)
        return coded_w, coded_h

    def beats(self):
        coded_w, coded_h = self.coded_size()
        return coded_w * coded_h // 4

    def is_valid(self):
        if self.log2w > 6 or self.log2h > 6 or self.width * self.height < 4:
            return False
        if self.cidx > 2 or self.bd_minus8 > 4:
            return False
        if self.qp > 63 + 6 * self.bd_minus8 or self.lfnst_idx > 2:
            return False

        # transform skip covers the whole TU, up to 32 samples a side, without LFNST
        if self.trh == TR_SKIP or self.trv == TR_SKIP:
            return (self.transform_skip and self.width <= 32 and self.height <= 32
                    and self.lfnst_idx == 0)
        for side, kind in ((self.width, self.trh), (self.height, self.trv)):
            if kind != TR_DCT2 and not 4 <= side <= 32:
                return False
        if self.lfnst_applied:
            if self.width < 4 or self.height < 4:
                return False
            if self.trh != TR_DCT2 or self.trv != TR_DCT2:
                return False
        return True

    def __repr__(self):
        text = ", ".join("%s=%d" % (name, getattr(self, name)) for name, _, _ in DESC_FIELDS)
        return "Descriptor(%s)" % text


# Tables as loaded over AXI

def table_at(address):
    for name, base, words, lanes in TABLES:
        stride = 4 * lanes
        if base <= address < base + stride * words:
            return name, (address - base) // stride, (address >> 2) % lanes, lanes
    return None


class TableImage:

    def __init__(self):
        self.words = {name: [0] * words for name, _, words, _ in TABLES}
        self.buffer = [0] * 8
        self.cache = {}

    @classmethod
    def from_writes(cls, writes):
        image = cls()
        for address, data in writes:
            image.write(address, data)
        return image

    def write(self, address, data):
        hit = table_at(address)
        if hit is None or address & 3:
            raise ValueError("0x%04x is not a table lane" % address)
        name, word, lane, lanes = hit
        self.buffer[lane] = data & 0xFFFFFFFF

        # The highest lane commits the shared buffer, lanes below it included.
        if lane == lanes - 1:
            value = 0
            for index in range(lanes):
                value |= self.buffer[index] << (32 * index)
            self.words[name][word] = value
            self.cache.clear()

    def read(self, address):
        hit = table_at(address)
        if hit is None or address & 3:
            raise ValueError("0x%04x is not a table lane" % address)
        name, word, lane, _ = hit
        return (self.words[name][word] >> (32 * lane)) & 0xFFFFFFFF

    def entry(self, name, word, index, signed=True):
        value = (self.words[name][word] >> (8 * index)) & 0xFF
        if signed and value >= 128:
            value -= 256
        return value

    def matrix(self, pass_number, kind, size):
        key = (pass_number, kind, size)
        if key not in self.cache:
            self.cache[key] = self._matrix(pass_number, kind, size)
        return self.cache[key]

    def _matrix(self, pass_number, kind, size):
        name = "pass%d_%s" % (pass_number, KIND_NAMES[kind])
        rows = [[0] * size for _ in range(size)]

        # expand the half rows of DCT-II by symmetry
        if kind == TR_DCT2:
            stride = 64 // size
            for k in range(size):
                for n in range(size // 2):
                    value = self.entry(name, k * stride, n)
                    rows[k][n] = value
                    rows[k][size - 1 - n] = value if k % 2 == 0 else -value
            return rows

        base = TRIG_BASE[size]
        for k in range(size):
            for n in range(size):
                rows[k][n] = self.entry(name, base + k, n)
        return rows


# Scan orders

def diagonal_scan(width, height):
    order = []
    for diagonal in range(width + height - 1):
        for y in range(min(diagonal, height - 1), -1, -1):
            x = diagonal - y
            if x >= width:
                break
            order.append((x, y))
    return order


def group_size(coded_w, coded_h):
    if coded_w >= 4 and coded_h >= 4:
        return 4, 4
    if coded_w == 1:
        return 1, min(16, coded_h)
    if coded_w == 2:
        return 2, min(8, coded_h)
    if coded_h == 1:
        return min(16, coded_w), 1
    return min(8, coded_w), 2


def coding_order(desc):
    coded_w, coded_h = desc.coded_size()
    group_w, group_h = group_size(coded_w, coded_h)
    inner = diagonal_scan(group_w, group_h)
    order = []
    for group_x, group_y in diagonal_scan(coded_w // group_w, coded_h // group_h):
        for x, y in inner:
            order.append((group_x * group_w + x, group_y * group_h + y))
    return order


def send_order(desc):
    return coding_order(desc)[::-1]


# Dequantization

def dependent_levels(levels):
    state = 0
    values = []
    for level in levels:
        if level == 0:
            values.append(0)
        else:
            magnitude = 2 * abs(level) - (1 if state > 1 else 0)
            values.append(magnitude if level > 0 else -magnitude)
        state = DQ_NEXT_STATE[state][abs(level) & 1]
    return values


def scaling_factor(desc, tables, x, y):
    if desc.scaling_list == 0:
        return 16
    if x == 0 and y == 0 and max(desc.width, desc.height) >= 16:
        return tables.entry("scaling", 0, desc.scaling_list, signed=False)
    index = 8 * ((8 * y) >> desc.log2h) + ((8 * x) >> desc.log2w)
    word = 2 * desc.scaling_list + (index >> 5)
    return tables.entry("scaling", word, index & 31, signed=False)


def dequantize(desc, levels, tables, stats=None):
    positions = send_order(desc)
    if len(levels) != len(positions):
        raise ValueError("%d levels for %d positions" % (len(levels), len(positions)))
    coef = [[0] * desc.width for _ in range(desc.height)]

    # transform skip scales as a square TU with a fixed shift and never uses dependent quantization
    log2_sum = desc.log2w + desc.log2h
    if desc.transform_skip:
        rect = 0
        qp = desc.qp
        shift = 10
        dep_quant = 0
    else:
        rect = log2_sum & 1
        qp = desc.qp + desc.dep_quant
        shift = desc.bit_depth + rect + (log2_sum >> 1) - 5 + desc.dep_quant
        dep_quant = desc.dep_quant
    scale = LEVEL_SCALE[rect][qp % 6] << (qp // 6)

    values = dependent_levels(levels) if dep_quant else list(levels)
    for (x, y), value in zip(positions, values):
        product = value * scaling_factor(desc, tables, x, y) * scale
        coef[y][x] = clip16((product + (1 << (shift - 1))) >> shift, stats, "dequant")
    return coef


# Inverse LFNST

def lfnst_sizes(desc):
    square_small = (desc.width, desc.height) in ((4, 4), (8, 8))
    wide = desc.width >= 8 and desc.height >= 8
    return (8 if square_small else 16), (48 if wide else 16)


def inverse_lfnst(desc, coef, tables, stats=None):
    if not desc.lfnst_applied:
        return coef
    n_in, n_out = lfnst_sizes(desc)
    scan = diagonal_scan(4, 4)
    inputs = [coef[y][x] for x, y in scan[:n_in]]
    kernel = 2 * desc.lfnst_set + desc.lfnst_idx - 1
    first_word = 64 + 24 * kernel if n_out == 48 else 8 * kernel

    outputs = []
    for j in range(n_out):
        ram = "lfnst%d" % (j & 1)
        word = first_word + (j >> 1)
        total = 0
        for i in range(n_in):
            total += tables.entry(ram, word, i) * inputs[i]
        outputs.append(clip16((total + 64) >> 7, stats, "lfnst"))

    # place the outputs, transposed for modes above 34
    n = 8 if n_out == 48 else 4
    result = [row[:] for row in coef]
    for a in range(4):
        for b in range(n):
            if desc.lfnst_tr:
                result[b][a] = outputs[b + n * a]
            else:
                result[a][b] = outputs[b + n * a]
    if n == 8:
        for a in range(4, 8):
            for b in range(4):
                if desc.lfnst_tr:
                    result[b][a] = outputs[32 + b + 4 * (a - 4)]
                else:
                    result[a][b] = outputs[32 + b + 4 * (a - 4)]
    return result


# Inverse transform

def inverse_transform(desc, coef, tables, stats=None):
    if desc.transform_skip:
        return [row[:] for row in coef]

    width = desc.width
    height = desc.height
    coded_w, coded_h = desc.coded_size()
    shift = 20 - desc.bit_depth
    half = 1 << (shift - 1)
    result = [[0] * width for _ in range(height)]

    if height == 1:
        row_matrix = tables.matrix(2, desc.trh, width)
        for x in range(width):
            total = sum(row_matrix[k][x] * coef[0][k] for k in range(coded_w))
            result[0][x] = clip16((total + half) >> shift, stats, "final")
        return result

    if width == 1:
        column_matrix = tables.matrix(1, desc.trv, height)
        for y in range(height):
            total = sum(column_matrix[k][y] * coef[k][0] for k in range(coded_h))
            result[y][0] = clip16((total + half) >> shift, stats, "final")
        return result

    # column pass with the intermediate clip
    column_matrix = tables.matrix(1, desc.trv, height)
    middle = [[0] * width for _ in range(height)]
    for x in range(coded_w):
        column = [coef[k][x] for k in range(coded_h)]
        if not any(column):
            continue
        for y in range(height):
            total = sum(column_matrix[k][y] * column[k] for k in range(coded_h))
            middle[y][x] = clip16((total + 64) >> 7, stats, "intermediate")

    # row pass with the final shift
    row_matrix = tables.matrix(2, desc.trh, width)
    for y in range(height):
        row = middle[y][:coded_w]
        for x in range(width):
            total = sum(row_matrix[k][x] * row[k] for k in range(coded_w))
            result[y][x] = clip16((total + half) >> shift, stats, "final")
    return result


# Residual order

def residual_beats(resid):
    height = len(resid)
    width = len(resid[0])
    beats = []
    if width >= 4 and height >= 4:
        for block_y in range(0, height, 4):
            for block_x in range(0, width, 4):
                for y in range(block_y, block_y + 4):
                    beats.append(tuple(resid[y][block_x:block_x + 4]))
        return beats
    samples = [resid[y][x] for y in range(height) for x in range(width)]
    for index in range(0, len(samples), 4):
        beats.append(tuple(samples[index:index + 4]))
    return beats


def run_tu(desc, levels, tables, stats=None):
    coef = dequantize(desc, levels, tables, stats)
    coef = inverse_lfnst(desc, coef, tables, stats)
    resid = inverse_transform(desc, coef, tables, stats)
    return residual_beats(resid)


def new_stats():
    return Counter()
