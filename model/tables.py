# Table contents and their AXI writes

import math
import random

from iqit_model import TABLES, TRIG_BASE

MATRIX_SCALE = 64


def round_half_up(value):
    return int(math.floor(value + 0.5))


def pack(entries):
    word = 0
    for index, entry in enumerate(entries):
        if not -128 <= entry <= 255:
            raise ValueError("entry %d does not fit 8 bits" % entry)
        word |= (entry & 0xFF) << (8 * index)
    return word


# Transform matrices, row k is input frequency k, column n output sample n

def dct2_matrix(size):
    rows = []
    for k in range(size):
        gain = MATRIX_SCALE if k == 0 else MATRIX_SCALE * math.sqrt(2.0)
        rows.append([round_half_up(gain * math.cos(math.pi * (2 * n + 1) * k / (2 * size)))
                     for n in range(size)])
    return rows


def dst7_matrix(size):
    gain = MATRIX_SCALE * math.sqrt(4.0 * size / (2 * size + 1))
    return [[round_half_up(gain * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * size + 1)))
             for n in range(size)] for k in range(size)]


def dct8_matrix(size):
    gain = MATRIX_SCALE * math.sqrt(4.0 * size / (2 * size + 1))
    return [[round_half_up(gain * math.cos(math.pi * (2 * k + 1) * (2 * n + 1) / (4 * size + 2)))
             for n in range(size)] for k in range(size)]


def dct2_words():
    return [pack(row[:32]) for row in dct2_matrix(64)]


def trig_words(matrix_function):
    words = [0] * 64
    for size, base in TRIG_BASE.items():
        for k, row in enumerate(matrix_function(size)):
            words[base + k] = pack(row)
    return words


# LFNST kernels

def lfnst_words(rng):
    rams = ([0] * 256, [0] * 256)
    for kernel in range(8):
        for first_word, rows in ((8 * kernel, 16), (64 + 24 * kernel, 48)):
            entries = [[max(-128, min(127, round_half_up(rng.gauss(0.0, 32.0))))
                        for _ in range(16)] for _ in range(rows)]

            # put both extremes in every kernel to exercise the sign bit
            entries[rng.randrange(rows)][rng.randrange(16)] = -128
            entries[rng.randrange(rows)][rng.randrange(16)] = 127

            for j, row in enumerate(entries):
                rams[j & 1][first_word + (j >> 1)] = pack(row)
    return rams


# Scaling lists

def scaling_words(rng):
    words = [0] * 64
    dc_values = [0] * 32
    for number in range(1, 32):
        entries = [rng.randint(1, 255) for _ in range(64)]
        words[2 * number] = pack(entries[:32])
        words[2 * number + 1] = pack(entries[32:])
        dc_values[number] = rng.randint(1, 255)
    words[0] = pack(dc_values)
    return words


def table_words(seed):
    rng = random.Random(seed)
    lfnst0, lfnst1 = lfnst_words(rng)
    scaling = scaling_words(rng)
    dct2 = dct2_words()
    dst7 = trig_words(dst7_matrix)
    dct8 = trig_words(dct8_matrix)
    return {
        "scaling": scaling,
        "lfnst0": lfnst0,
        "lfnst1": lfnst1,
        "pass1_dct2": dct2,
        "pass1_dst7": dst7,
        "pass1_dct8": dct8,
        "pass2_dct2": list(dct2),
        "pass2_dst7": list(dst7),
        "pass2_dct8": list(dct8),
    }


def axi_writes(words):
    writes = []
    for name, base, count, lanes in TABLES:
        for index in range(count):
            word = words[name][index]
            for lane in range(lanes):
                address = base + 4 * lanes * index + 4 * lane
                writes.append((address, (word >> (32 * lane)) & 0xFFFFFFFF))
    return writes
