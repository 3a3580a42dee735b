import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import rate_est_model as model

# vector cost byte e holds 100 + e, so each sum below names its entries
VCOST = [100 + entry for entry in range(model.VCOST_BYTES)]


def context_at(pixels, row, column):
    return model.pixel_context(pixels, row, column)


# color context and rank

def test_all_neighbors_same():
    # scores {3: 5}, hash 5 -> context 4, order 3 0 1 2 4 5 6 7
    assert context_at([[3, 3], [3, 3]], 1, 1) == (4, 0)
    assert context_at([[3, 3], [3, 1]], 1, 1) == (4, 2)
    assert context_at([[3, 3], [3, 7]], 1, 1) == (4, 7)


def test_left_equals_top():
    # left = top = 2, top-left 5: scores {2: 4, 5: 1}, hash 4 + 2 = 6 -> context 3, order 2 5 0 1 3 4 6 7
    assert context_at([[5, 2], [2, 2]], 1, 1) == (3, 0)
    assert context_at([[5, 2], [2, 5]], 1, 1) == (3, 1)
    assert context_at([[5, 2], [2, 0]], 1, 1) == (3, 2)
    assert context_at([[5, 2], [2, 4]], 1, 1) == (3, 5)


def test_left_equals_top_left():
    # left = top-left = 2, top 6: scores {2: 3, 6: 2}, hash 3 + 4 = 7 -> context 2, order 2 6 0 1 3 4 5 7
    assert context_at([[2, 6], [2, 6]], 1, 1) == (2, 1)
    assert context_at([[2, 6], [2, 7]], 1, 1) == (2, 7)
    assert context_at([[2, 6], [2, 3]], 1, 1) == (2, 4)


def test_top_equals_top_left():
    # top = top-left = 4, left 1: scores {4: 3, 1: 2}, hash 7 -> context 2, order 4 1 0 2 3 5 6 7
    assert context_at([[4, 4], [1, 4]], 1, 1) == (2, 0)
    assert context_at([[4, 4], [1, 1]], 1, 1) == (2, 1)
    assert context_at([[4, 4], [1, 0]], 1, 1) == (2, 2)
    assert context_at([[4, 4], [1, 5]], 1, 1) == (2, 5)


def test_all_neighbors_different():
    # left 3, top 6, top-left 0: scores {3: 2, 6: 2, 0: 1}, hash 2 + 4 + 2 = 8 -> context 1
    # the tie between 3 and 6 goes to the lower index: order 3 6 0 1 2 4 5 7
    assert context_at([[0, 6], [3, 3]], 1, 1) == (1, 0)
    assert context_at([[0, 6], [3, 6]], 1, 1) == (1, 1)
    assert context_at([[0, 6], [3, 0]], 1, 1) == (1, 2)
    assert context_at([[0, 6], [3, 1]], 1, 1) == (1, 3)
    assert context_at([[0, 6], [3, 7]], 1, 1) == (1, 7)
    # left 6, top 3 gives the same order, since the tie is by index, not by position
    assert context_at([[0, 3], [6, 6]], 1, 1) == (1, 1)


def test_only_left():
    # row 0: scores {5: 2}, hash 2 -> context 0, order 5 0 1 2 3 4 6 7
    assert context_at([[5, 5]], 0, 1) == (0, 0)
    assert context_at([[5, 0]], 0, 1) == (0, 1)
    assert context_at([[5, 6]], 0, 1) == (0, 6)


def test_only_top():
    # column 0: scores {2: 2}, hash 2 -> context 0, order 2 0 1 3 4 5 6 7
    assert context_at([[2], [2]], 1, 0) == (0, 0)
    assert context_at([[2], [1]], 1, 0) == (0, 2)
    assert context_at([[2], [7]], 1, 0) == (0, 7)


def test_closed_form_rank_agrees():
    # every pixel and neighbor pattern, move-to-front against the closed form
    colors = range(model.PALETTE_MAX)
    for pixel in colors:
        for left in [None, *colors]:
            for top in [None, *colors]:
                if left is None and top is None:
                    continue
                for top_left in (colors if left is not None and top is not None else [None]):
                    _, rank = model.context_and_rank(pixel, left, top, top_left)
                    assert rank == model.rank_closed_form(pixel, left, top, top_left)


def test_segment_boundary_history():
    # 64x64, all 0 except (7, 2) = 1. Pixel (8, 1) is lane 0 of segment 1 on diagonal 9.
    # Its neighbors are left (8, 0) = 0, top (7, 1) = 0, top-left (7, 0) = 0: context 4, rank 0.
    pixels = [[0] * 64 for _ in range(64)]
    pixels[7][2] = 1
    assert context_at(pixels, 8, 1) == (4, 0)

    # three diagonals in lane 7 deliver the true top-left
    seen = model.walk_neighbors(pixels, lane7_slots=3)
    assert seen[(8, 1)] == (0, 0, 0)

    # with two, segment 0 has already stored (7, 2) of diagonal 9 over (7, 0) of diagonal 7:
    # scores {0: 4, 1: 1}, hash 6 -> context 3
    left, top, top_left = model.walk_neighbors(pixels, lane7_slots=2)[(8, 1)]
    assert (left, top, top_left) == (0, 0, 1)
    assert model.context_and_rank(0, left, top, top_left) == (3, 0)


@pytest.mark.parametrize("width", [4, 8, 12, 28, 64])
@pytest.mark.parametrize("height", [4, 12, 16, 36, 64])
def test_walk_history_matches_raster(width, height):
    rng = random.Random(width * 100 + height)
    pixels = gen_cases.boundary_map(rng, width, height, 8)
    seen = model.walk_neighbors(pixels)
    assert len(seen) == width * height
    for (row, column), delivered in seen.items():
        assert delivered == model.neighbors(pixels, row, column)


def test_walk_cycles():
    # 64x64: diagonals 0-126; d < 64 has (d >> 3) + 1 segments, d >= 64 runs from (d - 63) >> 3 to 7
    assert model.walk_cycles(64, 64) == 568
    # 4x4: seven diagonals of one segment
    assert model.walk_cycles(4, 4) == 7
    # 4x64: d = 0..66, segments from (d - 3) >> 3 to min(7, d >> 3)
    assert model.walk_cycles(4, 64) == sum(
        min(7, d >> 3) - (max(0, d - 3) >> 3) + 1 for d in range(67))


# index map cost

def test_uniform_code():
    # w = floor(log2 n) + 1, m = 2^w - n, index < m costs w - 1 bits, else w
    expected = {
        2: [1, 1],                       # w 2, m 2
        3: [1, 2, 2],                    # w 2, m 1
        4: [2, 2, 2, 2],                 # w 3, m 4
        5: [2, 2, 2, 3, 3],              # w 3, m 3
        6: [2, 2, 3, 3, 3, 3],           # w 3, m 2
        7: [2, 3, 3, 3, 3, 3, 3],        # w 3, m 1
        8: [3, 3, 3, 3, 3, 3, 3, 3],     # w 4, m 8
    }
    for colors, bits in expected.items():
        assert [model.uniform_bits(index, colors) for index in range(colors)] == bits
    # size code 7: n = 9, w 4, m 7
    assert [model.uniform_bits(index, 9) for index in range(8)] == [3] * 7 + [4]


def pattern_table():
    # byte b of word w holds (w + b) & 255
    return [sum(((word + byte) & 0xFF) << (8 * byte) for byte in range(8)) for word in range(model.TABLE_WORDS)]


def test_flat_map_cost():
    # 4x4 of index 0: 3 pixels of row 0 and 3 of column 0 in (context 0, rank 0), 9 inside in (4, 0)
    pixels = [[0] * 4 for _ in range(4)]
    counts = model.symbol_counts(pixels)
    assert counts[0][0] == 6 and counts[4][0] == 9
    assert sum(map(sum, counts)) == 15

    # luma, n = 3, bsize context 2, mode context 1: index words 5 to 9
    # 6 x 5 + 9 x 9 = 111, uniform(0, 3) = 1 bit = 16, size word 72 byte 1 = 73, flag word 86 byte 3 = 89
    table = pattern_table()
    assert model.index_map_cost(pixels, 0, 2, 1, 1, table) == 111 + 16 + 73 + 89

    # chroma: index words 40 to 44, 6 x 40 + 9 x 44 = 636, size word 79 byte 1 = 80, flag word 91 byte 3 = 94
    assert model.index_map_cost(pixels, 1, 2, 1, 1, table) == 636 + 16 + 80 + 94


def test_size_code_7_words():
    # luma size code 7 uses words 35 to 39 (the first chroma words), uniform(0, 9) = 3 bits
    pixels = [[0] * 4 for _ in range(4)]
    table = pattern_table()
    # 6 x 35 + 9 x 39 = 561, size word 70 byte 7 = 77, flag word 84 byte 1 = 85
    assert model.index_map_cost(pixels, 0, 0, 0, 7, table) == 561 + 48 + 77 + 85


def test_worst_block_bound():
    # one color in a 64x64 map, every byte 255: 4095 x 255 + 16 x 3 + 255 + 255
    pixels = [[4] * 64 for _ in range(64)]
    table = [(1 << 64) - 1] * model.TABLE_WORDS
    assert model.index_map_cost(pixels, 0, 0, 0, 3, table) == 1044783
    assert 1044783 < 1 << 21


def test_undefined_table_word():
    with pytest.raises(ValueError):
        model.index_map_cost([[0] * 4 for _ in range(4)], 0, 0, 0, 0, [None] * model.TABLE_WORDS)


# color cost

def palette(plane, colors_a, cache, colors_b=None, size=None, cache_count=None):
    colors_b = colors_b or [0] * len(colors_a)
    return model.PaletteTransfer(
        0, 0, plane, len(colors_a) - 2 if size is None else size,
        colors_a + [0] * (8 - len(colors_a)), colors_b + [0] * (8 - len(colors_b)),
        cache + [0] * (16 - len(cache)), len(cache) if cache_count is None else cache_count)


def test_repeated_u_values():
    # chroma n = 3, U {100, 100, 200}, cache {100, 200, 300}
    # 100 marks entry 0, 200 marks entry 2, 300 marks nothing: 3 flags, entry 1 (100) is coded in 10 bits
    # V {0, 0, 0}: d = 0, 0, bv = max(ceil_log2(1), 6) = 6, delta 2 + 10 + 7 x 2 - 2 = 24 < raw 30, plus 1
    transfer = palette(1, [100, 100, 200], [100, 200, 300], [0, 0, 0])
    assert model.color_cost_bits(transfer) == (3, 10, 25)
    assert model.color_cost(transfer) == 16 * 38


def test_repeated_cache_values():
    # cache {100, 100, 200} marks entries 0, 1 and 2 in turn, three flags and nothing left to code
    transfer = palette(1, [100, 100, 200], [100, 100, 200], [0, 0, 0])
    assert model.color_cost_bits(transfer)[:2] == (3, 0)


def test_flags_stop_at_last_mark():
    # luma n = 2, cache {10, 20, 30, 40}: the flag of 20 marks the second entry, 30 and 40 cost nothing
    assert model.color_cost_bits(palette(0, [10, 20], [10, 20, 30, 40])) == (2, 0, 0)
    # cache {30, 10, 40, 20}: four flags before both are marked
    assert model.color_cost_bits(palette(0, [10, 20], [30, 10, 40, 20])) == (4, 0, 0)


def test_cache_count_above_16():
    # count 31 is taken as 16: 16 misses, then {0, 1023} coded as 10 + 2 + ceil_log2(1023) = 10, total 38
    transfer = palette(0, [0, 1023], [500] * 16, cache_count=31)
    assert model.color_cost_bits(transfer) == (16, 22, 0)


def test_empty_cache():
    # luma {0, 1023}: no flags, 10 + 2 + max(ceil_log2(1023 + 1 - 1), 7) = 22
    assert model.color_cost_bits(palette(0, [0, 1023], [])) == (0, 22, 0)


def test_luma_delta_width_shrinks():
    # {1000, 1010, 1020, 1022}: max delta 10, b0 = max(ceil_log2(10), 7) = 7
    # deltas cost 7, min(7, ceil_log2(1023 - 1010 = 13)) = 4, min(7, ceil_log2(1023 - 1020 = 3)) = 2
    # 10 + 2 + 7 + 4 + 2 = 25
    assert model.color_cost_bits(palette(0, [1000, 1010, 1020, 1022], [])) == (0, 25, 0)

    # {0, 100, 900, 1000}: max delta 800, b0 = ceil_log2(800) = 10
    # deltas cost 10, min(10, ceil_log2(923)) = 10, min(10, ceil_log2(123)) = 7: 10 + 2 + 27 = 39
    assert model.color_cost_bits(palette(0, [0, 100, 900, 1000], [])) == (0, 39, 0)


def test_chroma_u_delta_has_no_offset():
    # U {0, 128}: m = 0, b0 = max(ceil_log2(129), 7) = 8, 10 + 2 + 8 = 20
    # luma {0, 128}: m = 1, b0 = max(ceil_log2(128), 7) = 7, 10 + 2 + 7 = 19
    assert model.color_cost_bits(palette(1, [0, 128], []))[1] == 20
    assert model.color_cost_bits(palette(0, [0, 128], []))[1] == 19


def test_v_wraparound_and_zero_deltas():
    # V {10, 1020, 1020, 5}: d = min(1010, 14) = 14, 0, min(1015, 9) = 9
    # bv = max(ceil_log2(15), 6) = 6, zeros 1, delta 2 + 10 + 7 x 3 - 1 = 32 < raw 40, plus 1
    transfer = palette(1, [10, 20, 30, 40], [], [10, 1020, 1020, 5])
    assert model.color_cost_bits(transfer)[2] == 33


def test_v_raw_coding():
    # V {0, 512, 0, 512}: d = 512 each, bv = ceil_log2(513) = 10, delta 12 + 11 x 3 = 45 > raw 40, plus 1
    transfer = palette(1, [10, 20, 30, 40], [], [0, 512, 0, 512])
    assert model.color_cost_bits(transfer)[2] == 41


def test_size_code_7_color():
    # luma {0 .. 7}, n = 9 from the 8 entries present: 10 + 2 + 7 deltas of 7 bits = 61, as for n = 8
    colors = list(range(8))
    assert model.color_cost_bits(palette(0, colors, [], size=7)) == (0, 61, 0)
    assert model.color_cost_bits(palette(0, colors, [], size=6)) == (0, 61, 0)

    # chroma V all 0: 7 deltas of 0, n = 9: 1 + min(90, 12 + 7 x 8 - 7 = 61) = 62; n = 8: 1 + 12 + 7 x 7 - 7 = 55
    assert model.color_cost_bits(palette(1, colors, [], [0] * 8, size=7))[2] == 62
    assert model.color_cost_bits(palette(1, colors, [], [0] * 8, size=6))[2] == 55

    # all 8 colors cached with n = 9: marking never reaches 9, so all 16 entries cost a flag
    assert model.color_cost_bits(palette(0, colors, colors + [9] * 8, size=7)) == (16, 0, 0)


def test_entries_beyond_size_ignored():
    # luma n = 2: a cached value equal to entry 2 marks nothing
    transfer = palette(0, [10, 20, 30, 40], [30], size=0)
    assert model.color_cost_bits(transfer) == (1, 10 + 2 + 7, 0)


# vector cost

def test_vector_joint():
    zero = [(0, 0), (0, 0)]
    # no difference: joint 0 = 100
    assert model.vector_cost((0, 0), zero, VCOST) == (100, 0)
    # column 8: z 7, class 0, d 0: joint 1 + sign 39 + class 41 + class0 52 = 101 + 139 + 141 + 152
    assert model.vector_cost((0, 8), zero, VCOST) == (533, 0)
    # row 8: joint 2 + sign 4 + class 6 + class0 17 = 102 + 104 + 106 + 117
    assert model.vector_cost((8, 0), zero, VCOST) == (429, 0)
    # row -8, column 8: joint 3 + 105 + 106 + 117 + 139 + 141 + 152
    assert model.vector_cost((-8, 8), zero, VCOST) == (863, 0)


def test_class_boundaries():
    zero = [(0, 0), (0, 0)]
    # |v| 16: z 15, class 0, d 1: 102 + 104 + 106 + class0[1] 118
    assert model.vector_cost((16, 0), zero, VCOST)[0] == 430
    # |v| 17: z 16, class 1, offset 0, d 0: 102 + 104 + class 107 + bits[0][0] 119
    assert model.vector_cost((17, 0), zero, VCOST)[0] == 432
    # |v| 8192: z 8191, class 9, offset 4095, d 511: bits[i][1] = 120 + 2i for i < 9, sum 1152
    assert model.vector_cost((8192, 0), zero, VCOST)[0] == 102 + 104 + 115 + 1152
    # |v| 8193: z 8192, class 10, offset 0: bits[i][0] = 119 + 2i for i < 10, sum 1280
    assert model.vector_cost((8193, 0), zero, VCOST)[0] == 102 + 104 + 116 + 1280


def test_class0_and_bit_costs():
    zero = [(0, 0), (0, 0)]
    # column -24: z 23, class 1, offset 7, d 0: 101 + sign 140 + class 142 + bits[0][0] 154
    assert model.vector_cost((0, -24), zero, VCOST)[0] == 537
    # column 88: z 87, class 3, offset 87 - 64 = 23, d 2 = 0b010
    # 101 + 139 + class 144 + bits[0][0] 154 + bits[1][1] 157 + bits[2][0] 158
    assert model.vector_cost((0, 88), zero, VCOST)[0] == 853
    # column 9: z 8, class 0, d 1: 101 + 139 + 141 + class0[1] 153
    assert model.vector_cost((0, 9), zero, VCOST)[0] == 534


def test_out_of_range():
    zero = [(0, 0), (0, 0)]
    # 16383: z 16382, class 10, offset 8190, d 1023: bits[i][1] = 120 + 2i for i < 10, sum 1290
    assert model.vector_cost((16383, 0), zero, VCOST) == (102 + 104 + 116 + 1290, 0)
    assert model.vector_cost((16384, 0), zero, VCOST) == (model.OUT_OF_RANGE_COST, 0)
    assert model.vector_cost((0, -16384), zero, VCOST) == (model.OUT_OF_RANGE_COST, 0)

    # a chosen reference out of range, reference bit still reported
    assert model.vector_cost((16000, 0), [(0, 0), (16384, 0)], VCOST) == (model.OUT_OF_RANGE_COST, 1)
    # an unchosen reference out of range does not matter: SAD 16 against 16368
    assert model.vector_cost((16, 0), [(0, 0), (16384, 0)], VCOST) == (430, 0)

    # difference out of range: 10000 - (-6999) = 16999, SAD 17000 against 16999 picks reference 1
    assert model.vector_cost((10000, 0), [(-7000, 0), (-6999, 0)], VCOST) == (model.OUT_OF_RANGE_COST, 1)
    # 10000 - (-6383) = 16383 is still in range
    assert model.vector_cost((10000, 0), [(-6383, 0), (-6383, 0)], VCOST)[0] != model.OUT_OF_RANGE_COST


def test_sad_tie():
    # vector (0, 0), references (8, 0) and (0, 8): SAD 8 and 8, reference 0, diff (-8, 0)
    # 102 + sign 105 + class 106 + class0 117
    assert model.vector_cost((0, 0), [(8, 0), (0, 8)], VCOST) == (430, 0)
    # reference 1 nearer by one
    assert model.vector_cost((0, 0), [(8, 0), (0, 7)], VCOST)[1] == 1


def test_vector_mask():
    transfer = model.VectorTransfer(0, 0b0101, [(8, 0), (16384, 0), (0, 8), (-32768, 0)], [(0, 0), (0, 0)])
    costs, reference_bits = model.vector_set_cost(transfer, VCOST)
    assert costs == [429, 0, 533, 0]
    assert reference_bits == 0
    transfer.mask = 0
    assert model.vector_set_cost(transfer, VCOST) == ([0, 0, 0, 0], 0)


def test_vector_packing():
    transfer = model.VectorTransfer(7, 9, [(-1, 2), (3, -4), (32767, -32768), (0, 0)], [(5, -6), (-7, 8)])
    assert model.VectorTransfer.unpack(transfer.pack()) == transfer
    # vector 0 row -1 sits at bits [31:16] of the vector field
    assert (transfer.pack() >> 64) & 0xFFFFFFFF == 0xFFFF0002


# register map

def test_table_staging():
    registers = model.RegisterFile()
    registers.write(0x100 + 2 * 5, 0x11223344)
    assert registers.table[5] is None
    registers.write(0x100 + 2 * 5 + 1, 0xAABBCCDD)
    assert registers.table[5] == 0xAABBCCDD11223344
    assert registers.read(0x10A) == 0x11223344
    assert registers.read(0x10B) == 0xAABBCCDD

    # a low half alone is not visible, and the high half takes whatever low half is staged
    registers.write(0x10A, 0x55555555)
    assert registers.read(0x10A) == 0x11223344
    registers.write(0x100 + 2 * 91 + 1, 0x01020304)
    assert registers.table[91] == 0x0102030455555555


def test_vcost_packing():
    registers = model.RegisterFile()
    registers.write(0x200, 0x44332211)
    assert registers.vcost[:4] == [0x11, 0x22, 0x33, 0x44]
    # word 18 holds bytes 72 and 73, bytes 74 and 75 do not exist
    registers.write(0x212, 0xFFEEDDCC)
    assert registers.vcost[72:] == [0xCC, 0xDD]
    assert registers.read(0x212) == 0x0000DDCC


def test_id_and_unmapped():
    registers = model.RegisterFile()
    assert registers.read(0x000) == 0x52450100 + model.CANDIDATES
    assert registers.read(0x1B8) == 0
    assert registers.read(0x213) == 0
    registers.write(0x1B8, 1)
    registers.write(0x213, 1)
    assert registers.table == [None] * model.TABLE_WORDS


# map stream

def test_map_stream_first_group_rule():
    registers = model.RegisterFile()
    for address, data in gen_cases.register_writes(gen_cases.REGISTER_SET_1):
        registers.write(address, data)
    stream = model.MapStream(registers)
    rng = random.Random(5)

    descriptor = model.BlockDescriptor(9, 8, 8, 1, 3, 2, [0, 3, 5, 6, 1][:model.CANDIDATES])
    maps = [gen_cases.random_map(rng, 8, 8, code + 2) for code in descriptor.size_codes]
    groups = model.block_groups(descriptor, maps)
    assert len(groups) == 8
    expected = model.block_result(descriptor, maps, registers.table)

    # groups with no block open are dropped
    assert stream.push(groups[3][0], groups[3][1]) is None
    assert stream.descriptor is None

    # an open block is abandoned by the next first group
    for tag, index in groups[:5]:
        assert stream.push(tag, index) is None
    results = [stream.push(tag, index) for tag, index in groups]
    assert results[:-1] == [None] * 7
    assert results[-1] == expected

    # the tag of a later group is ignored
    stream.push(*groups[0])
    for _, index in groups[1:-1]:
        stream.push(rng.getrandbits(22 + 3 * model.CANDIDATES), index)
    assert stream.push(rng.getrandbits(22 + 3 * model.CANDIDATES), groups[-1][1]) == expected


def test_group_layout():
    # column 4k + j, row 2m + r, map k at bits ((j * 2 + r) * C + k) * 3
    candidates = model.CANDIDATES
    maps = [[[0] * 8 for _ in range(4)] for _ in range(candidates)]
    maps[2][3][5] = 7
    # group 3 of an 8-wide block: column group 1, row pair 1, so (3, 5) is j 1, r 1
    index = model.pack_group_index(maps, 3, 8)
    assert index == 7 << (((1 * 2 + 1) * candidates + 2) * 3)


# generated case files

def test_case_files_are_current(tmp_path):
    gen_cases.generate(str(tmp_path))
    generated = sorted(os.listdir(tmp_path))
    assert len(generated) == len(gen_cases.CASE_NAMES) * len(gen_cases.LINE_WIDTHS)
    match, mismatch, errors = filecmp.cmpfiles(gen_cases.DEFAULT_DIRECTORY, str(tmp_path), generated, shallow=False)
    assert mismatch == [] and errors == []
    assert sorted(match) == generated


def read_case(name, kind):
    path = os.path.join(gen_cases.DEFAULT_DIRECTORY, f"{name}.{kind}.hex")
    digits = (gen_cases.LINE_WIDTHS[kind] + 3) // 4
    with open(path) as source:
        lines = source.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    assert all(len(line) == digits for line in lines[1:])
    return gen_cases.read_lines(path)


def replay_maps(name, register_kinds):
    registers = model.RegisterFile()
    for kind in register_kinds:
        for line in read_case(name, kind):
            registers.write(line >> 32, line & 0xFFFFFFFF)
    stream = model.MapStream(registers)
    results = []
    for line in read_case(name, "map"):
        index_width = 24 * model.CANDIDATES
        result = stream.push(line >> index_width, line & ((1 << index_width) - 1))
        if result:
            block_id, costs = result
            results.append((block_id << index_width) | model.pack_map_costs(costs))
    return registers, results


def replay_vectors(name, registers):
    results = []
    for line in read_case(name, "bv"):
        transfer = model.VectorTransfer.unpack(line)
        costs, reference_bits = model.vector_set_cost(transfer, registers.vcost)
        results.append(model.pack_fields([(transfer.bv_id, 8), (model.pack_list(costs, 24), 96),
                                          (reference_bits, 4)]))
    return results


@pytest.mark.parametrize("name", gen_cases.CASE_NAMES)
def test_case_files_replay(name):
    counts = read_case(name, "count")
    assert len(counts) == 8
    assert counts[0] == len(read_case(name, "map"))
    assert counts[1] == len(read_case(name, "map_exp"))
    assert counts[2] == len(read_case(name, "pal")) == len(read_case(name, "pal_exp"))
    assert counts[3] == len(read_case(name, "bv")) == len(read_case(name, "bv_exp"))
    assert counts[4] == len(read_case(name, "regs"))
    assert counts[5] == len(read_case(name, "regs2"))
    assert counts[6:] == [0, 0]

    # every register word is written before any result is taken
    registers, results = replay_maps(name, ["regs"])
    assert None not in registers.table and None not in registers.vcost
    assert results == read_case(name, "map_exp")
    assert replay_vectors(name, registers) == read_case(name, "bv_exp")

    palettes = []
    for line in read_case(name, "pal"):
        transfer = model.PaletteTransfer.unpack(line)
        palettes.append(model.pack_fields([(transfer.pal_id, 8), (transfer.cand, 3),
                                           (model.color_cost(transfer), 24)]))
    assert palettes == read_case(name, "pal_exp")

    if counts[5]:
        registers, results = replay_maps(name, ["regs", "regs2"])
        assert results == read_case(name, "map_exp2")
        assert replay_vectors(name, registers) == read_case(name, "bv_exp2")
    else:
        assert read_case(name, "map_exp2") == [] and read_case(name, "bv_exp2") == []


# unused candidate slots

def test_unused_slot_costs():
    registers = model.RegisterFile()
    for address, data in gen_cases.register_writes(gen_cases.REGISTER_SET_1):
        registers.write(address, data)
    rng = random.Random(19)
    descriptor = model.BlockDescriptor(4, 8, 8, 0, 2, 1, [7, 3, 7][:model.CANDIDATES])
    maps = [gen_cases.random_map(rng, 8, 8, min(code + 2, model.PALETTE_MAX)) for code in descriptor.size_codes]
    _, costs = model.block_result(descriptor, maps, registers.table)
    assert costs[0] == costs[2] == (1 << 24) - 1
    assert costs[1] == model.index_map_cost(maps[1], 0, 2, 1, 3, registers.table)

    colors = [10, 20, 30, 40, 50, 60, 70, 80]
    assert model.color_cost(palette(0, colors, [], size=7)) == (1 << 24) - 1
    assert model.color_cost(palette(0, colors, [], size=6)) == 16 * sum(model.color_cost_bits(palette(0, colors, [], size=6)))
