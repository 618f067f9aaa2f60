# Reference model checks

import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tables
from iqit_model import (LEVEL_SCALE, TR_DCT2, TR_DST7, TR_DCT8, TR_SKIP, Descriptor, TableImage,
                        coding_order, dependent_levels, dequantize, diagonal_scan, inverse_lfnst,
                        inverse_transform, residual_beats, run_tu, send_order)

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(MODEL_FOLDER)
IMAGE = TableImage.from_writes(tables.axi_writes(tables.table_words(1)))


def make_desc(width, height, **fields):
    return Descriptor(log2w=width.bit_length() - 1, log2h=height.bit_length() - 1, **fields)


def grid_with(width, height, values):
    grid = [[0] * width for _ in range(height)]
    for (x, y), value in values.items():
        grid[y][x] = value
    return grid


# Transform of a DC coefficient

def test_dct2_dc_gives_flat_block():
    for size in (2, 4, 8, 16, 32, 64):
        desc = make_desc(size, size, bd_minus8=2)
        resid = inverse_transform(desc, grid_with(size, size, {(0, 0): 1000}), IMAGE)
        middle = (64 * 1000 + 64) >> 7
        expected = (64 * middle + 512) >> 10
        assert expected == 31
        assert all(value == expected for row in resid for value in row), size


def test_one_point_side_takes_one_pass():
    for width, height in ((1, 16), (16, 1), (1, 4), (64, 1)):
        desc = make_desc(width, height, bd_minus8=2)
        resid = inverse_transform(desc, grid_with(width, height, {(0, 0): 1000}), IMAGE)
        assert all(value == 63 for row in resid for value in row), (width, height)


def test_dc_entry_is_64():
    for size in (2, 4, 8, 16, 32, 64):
        assert all(value == 64 for value in IMAGE.matrix(1, TR_DCT2, size)[0])


# Dequantization

def test_dependent_quantization_within_a_beat():
    assert dependent_levels([1, 1, 0, 2]) == [2, 1, 0, 3]
    assert dependent_levels([-1, -1, 0, -2]) == [-2, -1, 0, -3]
    assert dependent_levels([2, 2, 1, 1, 1]) == [4, 4, 2, 1, 1]


def test_dequant_formula():
    desc = make_desc(4, 4, qp=34, bd_minus8=2)
    levels = [0] * 15 + [3]
    coef = dequantize(desc, levels, IMAGE)
    assert coef[0][0] == (3 * 16 * 64 * 32 + 64) >> 7 == 768

    # rectangular TU with dependent quantization, level -5 in state 0
    desc = make_desc(8, 4, qp=39, bd_minus8=0, dep_quant=1)
    levels = [0] * 31 + [-5]
    coef = dequantize(desc, levels, IMAGE)
    assert coef[0][0] == (-10 * 16 * 90 * 64 + 64) >> 7 == -7200


def test_dequant_clips_to_16_bits():
    desc = make_desc(4, 4, qp=87, bd_minus8=4)
    coef = dequantize(desc, [32767] * 8 + [-32768] * 8, IMAGE)
    assert coef[0][0] == -32768
    assert coef[3][3] == 32767


def test_scaling_entries_are_unsigned():
    words = tables.table_words(1)
    entries = [200] * 64
    words["scaling"][6] = tables.pack(entries[:32])
    words["scaling"][7] = tables.pack(entries[32:])
    words["scaling"][0] = tables.pack([0, 0, 0, 250] + [1] * 28)
    image = TableImage.from_writes(tables.axi_writes(words))
    desc = make_desc(16, 16, qp=28, bd_minus8=2, scaling_list=3)
    levels = [0] * 254 + [1, 1]
    coef = dequantize(desc, levels, image)
    assert coef[0][0] == (250 * 64 * 16 + 256) >> 9 == 500
    assert coef[1][0] == (200 * 64 * 16 + 256) >> 9 == 400


# Tables

def test_table_words_survive_axi_load():
    words = tables.table_words(5)
    writes = tables.axi_writes(words)
    assert len(writes) == 5632
    image = TableImage.from_writes(writes)
    for name, values in words.items():
        assert image.words[name] == values, name
    for address, data in writes[::97]:
        assert image.read(address) == data


def test_matrices_are_orthogonal():
    for kind, sizes in ((TR_DCT2, (2, 4, 8, 16, 32, 64)), (TR_DST7, (4, 8, 16, 32)),
                        (TR_DCT8, (4, 8, 16, 32))):
        for size in sizes:
            rows = IMAGE.matrix(2, kind, size)
            assert max(abs(value) for row in rows for value in row) <= 90
            norm = 4096 * size
            for a in range(size):
                for b in range(size):
                    dot = sum(rows[a][n] * rows[b][n] for n in range(size))
                    expected = norm if a == b else 0
                    assert abs(dot - expected) < 0.02 * norm, (kind, size, a, b, dot)


def ideal_matrix(kind, size):
    rows = []
    for k in range(size):
        if kind == TR_DCT2:
            gain = 64.0 if k == 0 else 64.0 * math.sqrt(2.0)
            rows.append([gain * math.cos(math.pi * (2 * n + 1) * k / (2 * size))
                         for n in range(size)])
        elif kind == TR_DST7:
            gain = 64.0 * math.sqrt(4.0 * size / (2 * size + 1))
            rows.append([gain * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * size + 1))
                         for n in range(size)])
        else:
            gain = 64.0 * math.sqrt(4.0 * size / (2 * size + 1))
            rows.append([gain * math.cos(math.pi * (2 * k + 1) * (2 * n + 1) / (4 * size + 2))
                         for n in range(size)])
    return rows


def test_transform_matches_real_arithmetic():
    rng = random.Random(3)
    shapes = ((4, 4, TR_DCT2, TR_DCT2), (64, 64, TR_DCT2, TR_DCT2), (32, 8, TR_DST7, TR_DCT8),
              (16, 32, TR_DCT8, TR_DST7), (2, 16, TR_DCT2, TR_DST7), (64, 2, TR_DCT2, TR_DCT2),
              (1, 32, TR_DCT2, TR_DCT2), (16, 1, TR_DCT8, TR_DCT2))
    for width, height, trh, trv in shapes:
        desc = make_desc(width, height, trh=trh, trv=trv, bd_minus8=2)
        coded_w, coded_h = desc.coded_size()
        coef = [[0] * width for _ in range(height)]
        for y in range(coded_h):
            for x in range(coded_w):
                coef[y][x] = rng.randint(-300, 300)
        resid = inverse_transform(desc, coef, IMAGE)

        # real-valued reference with the same scaling and no rounding
        column = ideal_matrix(trv, height) if height > 1 else [[1.0]]
        row = ideal_matrix(trh, width) if width > 1 else [[1.0]]
        gain = 128.0 if width > 1 and height > 1 else 1.0
        across = [[sum(row[kx][x] * coef[ky][kx] for kx in range(coded_w)) for x in range(width)]
                  for ky in range(coded_h)]
        worst = 0.0
        peak = 0.0
        for y in range(height):
            for x in range(width):
                exact = sum(column[ky][y] * across[ky][x] for ky in range(coded_h)) / gain / 1024.0
                worst = max(worst, abs(exact - resid[y][x]))
                peak = max(peak, abs(exact))
        assert worst < 1.0 + 0.01 * peak, (width, height, trh, trv, worst, peak)


# Scans and LFNST

def test_scans():
    assert diagonal_scan(4, 4)[:6] == [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0)]
    assert diagonal_scan(2, 8)[:5] == [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1)]
    order = coding_order(make_desc(8, 8))
    assert order[16] == (0, 4) and order[32] == (4, 0) and order[63] == (7, 7)
    order = coding_order(make_desc(2, 64))
    assert len(order) == 64 and order[16] == (0, 8) and order[-1] == (1, 31)
    assert coding_order(make_desc(64, 1))[-1] == (31, 0)
    assert send_order(make_desc(32, 32, trh=TR_DST7))[0] == (15, 31)


def test_lfnst_orientations_are_transposes():
    rng = random.Random(4)
    for size, lfnst_set in ((8, 2), (16, 0), (4, 3)):
        values = {}
        for x, y in diagonal_scan(4, 4)[:16]:
            values[(x, y)] = rng.randint(-200, 200)
        coef = grid_with(size, size, values)
        flat = make_desc(size, size, intra=1, lfnst_idx=2, lfnst_set=lfnst_set, lfnst_tr=0)
        turned = make_desc(size, size, intra=1, lfnst_idx=2, lfnst_set=lfnst_set, lfnst_tr=1)
        first = inverse_lfnst(flat, coef, IMAGE)
        second = inverse_lfnst(turned, coef, IMAGE)
        assert any(value for row in first for value in row)
        for y in range(size):
            for x in range(size):
                assert first[y][x] == second[x][y], (size, x, y)


def test_lfnst_needs_intra():
    coef = grid_with(8, 8, {(0, 0): 100, (1, 0): -50})
    desc = make_desc(8, 8, intra=0, lfnst_idx=1, lfnst_set=1)
    assert inverse_lfnst(desc, coef, IMAGE) == coef


# Residual order

def test_residual_order():
    resid = [[8 * y + x for x in range(8)] for y in range(8)]
    beats = residual_beats(resid)
    assert beats[:5] == [(0, 1, 2, 3), (8, 9, 10, 11), (16, 17, 18, 19), (24, 25, 26, 27),
                         (4, 5, 6, 7)]
    assert beats[8] == (32, 33, 34, 35)
    narrow = [[2 * y + x for x in range(2)] for y in range(8)]
    assert residual_beats(narrow)[:2] == [(0, 1, 2, 3), (4, 5, 6, 7)]
    assert len(run_tu(make_desc(2, 2), [0, 0, 0, 0], IMAGE)) == 1


# Transform skip

def skip_desc(width, height, **fields):
    return make_desc(width, height, trh=TR_SKIP, trv=TR_SKIP, **fields)


def test_transform_skip_at_qp4_is_lossless():
    assert LEVEL_SCALE[0][4] == 64
    assert all((1024 * t + 512) >> 10 == t for t in range(-32768, 32768))
    rng = random.Random(6)
    for width, height in ((4, 4), (32, 32), (2, 4), (1, 16), (16, 1), (8, 4), (2, 32), (32, 2)):
        for bd_minus8, dep_quant in ((0, 0), (2, 1), (4, 0)):
            desc = skip_desc(width, height, qp=4, bd_minus8=bd_minus8, dep_quant=dep_quant)
            coded_w, coded_h = desc.coded_size()
            assert (coded_w, coded_h) == (width, height)
            grid = [[rng.choice((32767, -32768, 0, rng.randint(-32768, 32767)))
                     for _ in range(width)] for _ in range(height)]
            levels = [grid[y][x] for x, y in send_order(desc)]
            assert run_tu(desc, levels, IMAGE) == residual_beats(grid), (width, height, bd_minus8)


def test_transform_skip_scaling():
    # square levelScale, shift 10 and no dependent quantization, whatever the shape and DEP_QUANT say
    desc = skip_desc(8, 4, qp=34, bd_minus8=2, dep_quant=1)
    levels = [0] * 31 + [3]
    coef = dequantize(desc, levels, IMAGE)
    assert coef[0][0] == (3 * 16 * 64 * 32 + 512) >> 10 == 96
    desc = skip_desc(4, 4, qp=0)
    assert dequantize(desc, [0] * 15 + [-7], IMAGE)[0][0] == (-7 * 16 * 40 + 512) >> 10 == -4
    desc = skip_desc(4, 4, qp=40)
    assert dequantize(desc, [0] * 15 + [-32768], IMAGE)[0][0] == -32768
    assert inverse_transform(desc, grid_with(4, 4, {(1, 2): -77}), IMAGE)[2][1] == -77


def test_transform_skip_descriptors():
    assert skip_desc(32, 32).beats() == 256
    assert skip_desc(1, 32).is_valid() and skip_desc(2, 2).is_valid()
    assert not skip_desc(64, 8).is_valid() and not skip_desc(8, 64).is_valid()
    assert not skip_desc(8, 8, intra=1, lfnst_idx=1).is_valid()
    assert not skip_desc(8, 8, lfnst_idx=2).is_valid()
    assert not make_desc(8, 8, trh=TR_SKIP).is_valid()
    assert not make_desc(8, 8, trv=TR_SKIP).is_valid()
    assert make_desc(32, 32, trh=TR_SKIP, trv=TR_DST7).beats() == 32 * 16 // 4
    assert send_order(skip_desc(32, 32))[0] == (31, 31)


# Generated cases

def test_cases_are_current():
    committed = os.path.join(REPOSITORY, "tests", "cases")
    with tempfile.TemporaryDirectory() as fresh:
        subprocess.run([sys.executable, os.path.join(MODEL_FOLDER, "gen_cases.py"), "--out", fresh],
                       check=True, stdout=subprocess.DEVNULL)
        for name in sorted(os.listdir(fresh)):
            for file_name in sorted(os.listdir(os.path.join(fresh, name))):
                path = os.path.join(committed, name, file_name)
                assert os.path.exists(path), path
                assert filecmp.cmp(os.path.join(fresh, name, file_name), path, shallow=False), path


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error), flush=True)
        else:
            print("PASS %s" % name, flush=True)
    print("%d of %d model checks passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
