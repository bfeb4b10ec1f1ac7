# ============================================================================
# test_model.py  Checks of the reference model against the specification
# ============================================================================

import re
import sys
from math import ceil
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rcw_model as model  # noqa: E402

ONE = 1 << 14
PHASES = int(re.search(r"PHASES\s*=\s*(\d+)", (ROOT / "rtl" / "rcw_pkg.sv").read_text()).group(1))
IDENTITY = tuple([(0, 64, 0, 0)] + [(-4, 36, 36, -4)] * (PHASES - 1))
CATMULL_HALF = (-4, 36, 36, -4)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def block_with_residual(position, residual, start=512):
    """Block of equal samples but one residual, at raster position 1 to 15."""
    block = np.full((4, 4), start, dtype=np.int64)
    row, col = divmod(position, 4)
    if col > 0:
        block[row, col:] += residual
    else:
        block[row:, :] += residual
    return block


def decode_ctu(words, header):
    """Independent decoder of one packed CTU back to its 384 blocks."""
    count = header & 0xFFFF
    length = (header >> 16) & 0xFFFF
    assert header >> 32 == 0
    assert count == len(words) == ceil(length / 128)
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (128 * index)
    assert stream >> length == 0

    position = 0

    def take(bits):
        nonlocal position
        value = (stream >> position) & ((1 << bits) - 1)
        position += bits
        return value

    blocks = []
    while position < length:
        block = np.zeros((4, 4), dtype=np.int64)
        block[0, 0] = take(10)
        code = take(4)
        assert code <= 10
        for index in range(1, 16):
            row, col = divmod(index, 4)
            if code == 10:
                block[row, col] = take(10)
                continue
            field = take(code) if code else 0
            if code and field >> (code - 1):
                field -= 1 << code
            neighbour = block[row, col - 1] if col else block[row - 1, 0]
            block[row, col] = neighbour + field
        blocks.append(block)
    assert position == length
    return blocks


def random_blocks(rng, count):
    blocks = []
    for _ in range(count):
        amplitude = int(rng.choice([0, 1, 2, 5, 17, 60, 130, 255, 600, 1023]))
        base = int(rng.integers(0, 1024))
        noise = rng.integers(-amplitude, amplitude + 1, (4, 4))
        blocks.append(np.clip(base + noise, 0, 1023))
    return blocks


def simple_config(width, height, h_ratio, v_ratio, h_coef, v_coef, tile_split=127,
                  h_offset=0, v_offset=0):
    """Configuration with the largest outputs the programming rules allow."""
    out_width = []
    out_height = []
    h_pos = [[0, 0], [0, 0]]
    h_col = [0, 0]
    columns = ceil(width / 64)
    for cls in range(2):
        plane_width = width >> cls
        plane_height = height >> cls
        if tile_split >= columns:
            total = ((plane_width * ONE - 1 - h_offset) // h_ratio) + 1
        else:
            split = tile_split * (64 >> cls)
            h_pos[0][cls] = h_offset
            h_pos[1][cls] = split * ONE + h_offset
            h_col[cls] = ((split * ONE - 1 - h_offset) // h_ratio) + 1
            total = h_col[cls] + ((plane_width * ONE - 1 - h_pos[1][cls]) // h_ratio) + 1
        h_pos[0][cls] = h_offset
        out_width.append(total)
        out_height.append(((plane_height * ONE - 1 - v_offset) // v_ratio) + 1)
    return model.Config(width, height, tile_split, 0x40_0000_0000, h_ratio, v_ratio,
                        tuple(out_width), tuple(out_height), (v_offset, v_offset),
                        tuple(map(tuple, h_pos)), tuple(h_col),
                        (0x80_0000_0000, 0x80_0010_0000, 0x80_0020_0000),
                        (2048, 1024, 1024), h_coef, v_coef)


def random_samples(rng, config):
    rows = ceil(config.height / 64) * 64
    columns = ceil(config.width / 64) * 64
    return [rng.integers(0, 1024, (rows >> (component > 0), columns >> (component > 0)))
            for component in range(3)]


def direct_display(config, samples, component):
    """Sections 4.2 and 4.3 evaluated one output at a time."""
    cls = 0 if component == 0 else 1
    plane = samples[component]
    width, height = config.width >> cls, config.height >> cls
    split = config.tile_split * (64 >> cls)
    two_tiles = config.tile_split < ceil(config.width / 64)
    shift = 14 - (PHASES.bit_length() - 1)

    def tap_filter(coefficients, position, sample):
        phase = (position >> shift) % PHASES
        total = sum(coefficients[phase][tap] * sample((position >> 14) - 1 + tap)
                    for tap in range(4))
        return min(max((total + 32) >> 6, 0), 1023)

    horizontal = np.zeros((height, config.out_width[cls]), dtype=np.int64)
    for k in range(config.out_width[cls]):
        tile = 1 if two_tiles and k >= config.h_col[cls] else 0
        first = split if tile else 0
        last = width - 1 if (tile or not two_tiles) else split - 1
        k_first = config.h_col[cls] if tile else 0
        position = config.h_pos[tile][cls] + (k - k_first) * config.h_ratio
        for y in range(height):
            horizontal[y, k] = tap_filter(
                config.h_coef, position,
                lambda x: int(plane[y, min(max(x, first), last)]))

    result = np.zeros((config.out_height[cls], config.out_width[cls]), dtype=np.int64)
    for j in range(config.out_height[cls]):
        position = config.v_offset[cls] + j * config.v_ratio
        for k in range(config.out_width[cls]):
            value = tap_filter(config.v_coef, position,
                               lambda y: int(horizontal[min(max(y, 0), height - 1), k]))
            result[j, k] = min((value + 2) >> 2, 255)
    return result


# ----------------------------------------------------------------------------
# Block coding
# ----------------------------------------------------------------------------

def test_block_bits_by_hand():
    block = np.array([[1, 2, 2, 2], [1, 1, 1, 1], [1, 1, 1, 1], [1, 1, 1, 1]])
    assert model.compress_block(block) == (1 | 2 << 10 | 1 << 14, 14 + 15 * 2)
    flat = np.full((4, 4), 5)
    assert model.compress_block(flat) == (5, 14)


@pytest.mark.parametrize("width", range(1, 10))
def test_width_code_boundaries(width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for position in (1, 4, 15):
        assert model.width_code(block_with_residual(position, low)) == width
        assert model.width_code(block_with_residual(position, low - 1)) == width + 1
        assert model.width_code(block_with_residual(position, high + 1)) == width + 1
        if high > 0:
            assert model.width_code(block_with_residual(position, high)) == width
    bits, length = model.compress_block(block_with_residual(1, low))
    assert length == 14 + 15 * width
    assert (bits >> 14) & ((1 << width) - 1) == low & ((1 << width) - 1)


def test_ten_bit_residuals_are_raw():
    assert model.width_code(np.full((4, 4), 300)) == 0
    for residual in (-1023, -257, 256, 1023):
        start = 1023 if residual < 0 else 0
        block = block_with_residual(1, residual, start)
        assert model.width_code(block) == 10
        bits, length = model.compress_block(block)
        assert length == 164
        fields = [(bits >> (14 + 10 * index)) & 1023 for index in range(15)]
        assert fields == [int(value) for value in block.flatten()[1:]]


def test_column_zero_predicts_from_above():
    block = np.array([[80 * col for col in range(4)] for _ in range(4)])
    assert model.width_code(block) == 8


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

def test_round_trip_random_blocks():
    rng = np.random.default_rng(7)
    for _ in range(4):
        blocks = random_blocks(rng, 384)
        words, header = model.pack_ctu(blocks)
        for decoded, original in zip(decode_ctu(words, header), blocks, strict=True):
            assert np.array_equal(decoded, original)


@pytest.mark.parametrize("kind", ["raw", "flat", "checker", "width9"])
def test_round_trip_worst_case(kind):
    rng = np.random.default_rng(11)
    if kind == "raw":
        blocks = [rng.integers(0, 1024, (4, 4)) for _ in range(384)]
        expected_words = 492
    elif kind == "flat":
        blocks = [np.full((4, 4), int(value)) for value in rng.integers(0, 1024, 384)]
        expected_words = 42
    elif kind == "checker":
        checker = np.indices((4, 4)).sum(axis=0) % 2 * 1023
        blocks = [checker, 1023 - checker] * 192
        expected_words = 492
    else:
        pattern = np.indices((4, 4)).sum(axis=0) % 2 * 255
        blocks = [pattern + offset for offset in rng.integers(0, 769, 384)]
        expected_words = ceil(384 * (14 + 15 * 9) / 128)
    words, header = model.pack_ctu(blocks)
    assert len(words) == expected_words
    for decoded, original in zip(decode_ctu(words, header), blocks, strict=True):
        assert np.array_equal(decoded, original)


def packer_sequence(rng):
    """A width-7 block, 20 raw, 30 of width 8, then raw to 384 blocks."""
    def block_of(width):
        while True:
            steps = rng.integers(-(1 << (width - 1)), 1 << (width - 1), 15)
            steps[0] = -(1 << (width - 1))
            block = np.zeros((4, 4), dtype=np.int64)
            block[0, 0] = 512
            for index in range(1, 16):
                row, col = divmod(index, 4)
                neighbour = block[row, col - 1] if col else block[row - 1, 0]
                block[row, col] = neighbour + steps[index - 1]
            if block.min() >= 0 and block.max() <= 1023:
                return block
    blocks = [block_of(7)]
    blocks += [rng.integers(0, 1024, (4, 4)) for _ in range(20)]
    blocks += [block_of(8) for _ in range(30)]
    blocks += [rng.integers(0, 1024, (4, 4)) for _ in range(384 - len(blocks))]
    return blocks


def test_packer_cases():
    rng = np.random.default_rng(5)
    blocks = packer_sequence(rng)
    codes = [model.width_code(block) for block in blocks]
    assert codes[0] == 7 and codes[21:51] == [8] * 30
    assert codes[1:21] == [10] * 20 and codes[51:] == [10] * 333
    length = 119 + 20 * 164 + 30 * 134 + 333 * 164
    words, header = model.pack_ctu(blocks)
    assert header == ceil(length / 128) | length << 16
    assert len(words) == ceil(length / 128)
    for decoded, original in zip(decode_ctu(words, header), blocks, strict=True):
        assert np.array_equal(decoded, original)

    # Bit 119 starts the first raw block, and the width-8 run starts at bit 3399.
    first_raw = blocks[1].flatten()
    stream = sum(word << (128 * index) for index, word in enumerate(words))
    assert (stream >> 119) & 1023 == first_raw[0]
    assert (stream >> 129) & 15 == 10
    assert (stream >> (119 + 20 * 164 + 10)) & 15 == 8


def test_slot_layout():
    rng = np.random.default_rng(3)
    config = simple_config(128, 64, 2 * ONE, 2 * ONE, IDENTITY, IDENTITY)
    samples = random_samples(rng, config)
    order = [(0, 1, 0), (0, 0, 0)]
    writes = model.reference_writes(model.Picture(config, samples, order))
    words, header = model.pack_ctu(model.ctu_blocks(samples, 1, 0))
    slot = config.ref_base + 8192
    assert writes[:len(words) + 1] == (
        [(slot + 16 * (index + 1), word) for index, word in enumerate(words)] + [(slot, header)])
    assert writes[len(words) + 1][0] == config.ref_base + 16
    for bursts in model.reference_bursts(model.Picture(config, samples, order)):
        assert bursts[-1][1] == 1
        for address, beats in bursts:
            assert 1 <= beats <= 16
            assert address // 4096 == (address + 16 * beats - 1) // 4096


# ----------------------------------------------------------------------------
# Scalers
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("tile_split", [1, 127])
def test_identity_filter_returns_input(tile_split):
    rng = np.random.default_rng(13)
    config = simple_config(128, 64, ONE, ONE, IDENTITY, IDENTITY, tile_split=tile_split)
    samples = random_samples(rng, config)
    for component in range(3):
        cls = 0 if component == 0 else 1
        width, height = 128 >> cls, 64 >> cls
        plane = samples[component][:height, :width]
        horizontal = model.scale_horizontal(config, samples[component], cls)
        assert np.array_equal(horizontal, plane)
        assert np.array_equal(model.scale_vertical(config, horizontal, cls), plane)
    planes = model.display_planes(model.Picture(config, samples, []))
    assert np.array_equal(planes[0], np.minimum((samples[0][:64, :128] + 2) >> 2, 255))


def test_reduction_saturates():
    values = np.array([0, 1, 2, 5, 1021, 1022, 1023])
    assert model.reduce_to_bytes(values).tolist() == [0, 0, 1, 1, 255, 255, 255]


@pytest.mark.parametrize("h_ratio, v_ratio, tile_split, h_offset, v_offset", [
    (22575, 2 * ONE + ONE // PHASES, 127, 3095, 8704),
    (3 * ONE // 2, 5 * ONE // 4, 1, 4096, 0),
    (4 * ONE, 4 * ONE, 1, 3 * ONE // 2, 3 * ONE // 2),
])
def test_scalers_against_direct_formula(h_ratio, v_ratio, tile_split, h_offset, v_offset):
    rng = np.random.default_rng(17)
    sharp = tuple((-3 - phase % 5, 60 - phase, 8 + phase, -1 - (phase % 3))
                  for phase in range(PHASES))
    sharp = tuple(taps[:3] + (64 - sum(taps[:3]),) for taps in sharp)
    config = simple_config(128, 64, h_ratio, v_ratio, sharp, IDENTITY[::-1],
                           tile_split=tile_split, h_offset=h_offset, v_offset=v_offset)
    samples = random_samples(rng, config)
    samples[0][:, 40:48] = 1023
    for component in range(3):
        assert np.array_equal(model.display_plane(config, samples, component),
                              direct_display(config, samples, component))


def test_horizontal_clamps_overshoot():
    config = simple_config(64, 8, ONE + ONE // 2, ONE, tuple([CATMULL_HALF] * PHASES),
                           IDENTITY)
    plane = np.zeros((32, 64), dtype=np.int64)
    plane[:, 20:] = 1023
    horizontal = model.scale_horizontal(config, plane, 0)
    assert horizontal.max() == 1023 and horizontal.min() == 0


def test_tile_columns_never_mix():
    config = simple_config(128, 64, ONE, ONE, tuple([CATMULL_HALF] * PHASES), IDENTITY,
                           tile_split=1)
    plane = np.zeros((64, 128), dtype=np.int64)
    plane[:, 64:] = 1000
    horizontal = model.scale_horizontal(config, plane, 0)
    assert np.all(horizontal[:, :64] == 0)
    assert np.all(horizontal[:, 64:] == 1000)


# ----------------------------------------------------------------------------
# Line segments and display writes
# ----------------------------------------------------------------------------

def test_segments_cover_each_byte_once():
    config = simple_config(192, 128, 5 * ONE // 4, 3 * ONE // 2, IDENTITY, IDENTITY,
                           tile_split=2, h_offset=2048, v_offset=1000)
    for component in range(3):
        cls = 0 if component == 0 else 1
        covered = np.zeros((config.out_height[cls], config.out_width[cls]), dtype=np.int64)
        for ctu_y in range(2):
            for ctu_x in range(3):
                for line, first, count in model.line_segments(config, component, ctu_x, ctu_y):
                    covered[line, first:first + count] += 1
                    written = 0
                    for address, beats, strobes in model.segment_bursts(
                            config, component, line, first, count):
                        assert 1 <= beats <= 16 and address % 16 == 0
                        assert address // 4096 == (address + 16 * beats - 1) // 4096
                        assert len(strobes) == beats and all(strobes)
                        written += sum(bin(strobe).count("1") for strobe in strobes)
                    assert written == count
        assert np.all(covered == 1)


def test_segment_across_page():
    config = simple_config(64, 64, 2 * ONE, 2 * ONE, IDENTITY, IDENTITY)
    config.plane_base = (0x10_0000_1000 - 3840 - 16, 0, 0)
    config.plane_stride = (1920, 1024, 1024)
    bursts = model.segment_bursts(config, 0, 2, 0, 32)
    assert [(address & 0xFFF, beats) for address, beats, _ in bursts] == [(0xFF0, 1), (0, 1)]
    assert [strobes for _, _, strobes in bursts] == [[0xFFFF], [0xFFFF]]
    bursts = model.segment_bursts(config, 0, 2, 3, 20)
    assert [strobes for _, _, strobes in bursts] == [[0xFFF8], [0x007F]]


# ----------------------------------------------------------------------------
# Pacing and completion
# ----------------------------------------------------------------------------

def test_pacing_full_rate_at_ratio_four():
    config = simple_config(256, 128, 4 * ONE, 4 * ONE, IDENTITY, IDENTITY, tile_split=2,
                           h_offset=3 * ONE // 2, v_offset=3 * ONE // 2)
    order = [(1, 2, 0), (0, 0, 0), (1, 3, 0), (0, 1, 0),
             (0, 0, 1), (1, 2, 1), (0, 1, 1), (1, 3, 1)]
    picture = model.Picture(config, random_samples(np.random.default_rng(1), config), order)
    times = model.pacing([picture])
    assert times == list(range(8 * 1536))
    assert model.ctu_times(times, 8) == [1536] * 8
    assert model.ctu_cycles(times, 8) == 1536


def test_pacing_right_edge_cost():
    config = simple_config(64, 192, ONE, ONE, IDENTITY, IDENTITY)
    order = [(0, 0, row) for row in range(3)]
    picture = model.Picture(config, random_samples(np.random.default_rng(1), config), order)
    times = model.pacing([picture])
    assert model.ctu_times(times, 3)[1] == 1536 + 32 * 8

    # An edge beat produces six columns, so one idle cycle follows it.
    block = 15 * 4
    assert np.diff(times[1536 + block:1536 + block + 4]).tolist() == [2, 2, 2]


def test_picture_done_order():
    counts = [(0, 2, 3), (0, 2, 0), (1, 2, 1), (1, 2, 0)]
    ref_responses = [10, 11, 12, 40, 50, 51, 52, 53]
    dsp_responses = [20, 21, 60, 70]
    assert model.ctu_complete_times(counts, ref_responses, dsp_responses) == [60, 60, 70, 70]
    assert model.picture_done_times(counts, ref_responses, dsp_responses) == [61, 71]
    assert model.picture_done_times([(0, 2, 0), (1, 2, 0)], [5, 9, 9, 9], []) == [10, 11]


def direct_pacing(config, order):
    """Section 8.1 evaluated beat by beat."""
    producers = []
    for cls in range(2):
        width, height = config.width >> cls, config.height >> cls
        split = config.tile_split * (64 >> cls)
        two_tiles = config.tile_split < ceil(config.width / 64)
        columns = []
        for k in range(config.out_width[cls]):
            tile = 1 if two_tiles and k >= config.h_col[cls] else 0
            first = split if tile else 0
            last = width - 1 if (tile or not two_tiles) else split - 1
            k_first = config.h_col[cls] if tile else 0
            position = config.h_pos[tile][cls] + (k - k_first) * config.h_ratio
            columns.append(min(max((position >> 14) + 2, first), last))
        lines = [min(max(((config.v_offset[cls] + j * config.v_ratio) >> 14) + 2, 0), height - 1)
                 for j in range(config.out_height[cls])]
        producers.append((columns, lines, height))

    times = []
    block_time = 0
    vertical_end = 0
    for _, ctu_x, ctu_y in order:
        for component in range(3):
            columns, lines, height = producers[min(component, 1)]
            size = 64 if component == 0 else 32
            for block_y in range(size // 4):
                for block_x in range(size // 4):
                    x = ctu_x * size + block_x * 4
                    y = ctu_y * size + block_y * 4
                    produced = [0 if y + row >= height else
                                sum(1 for column in columns if x <= column <= x + 3)
                                for row in range(4)]
                    cycles = 4 + sum(ceil(m / 4) - 1 for m in produced if m > 4)
                    line_count = sum(1 for line in lines if y <= line <= y + 3)
                    vertical = line_count * max(1, ceil(max(produced) / 4))
                    if component == 2 and block_x == 7 and block_y == 7:
                        vertical = max(vertical, 1)
                    beat_time = block_time
                    for m in produced:
                        times.append(beat_time)
                        beat_time += ceil(m / 4) if m > 4 else 1
                    next_time = max(block_time + cycles, vertical_end)
                    vertical_end = next_time + vertical
                    block_time = next_time
    return times


@pytest.mark.parametrize("width, height, h_ratio, v_ratio, tile_split, order", [
    (72, 128, ONE, ONE, 127, [(0, 0, 0), (0, 1, 0), (0, 0, 1), (0, 1, 1)]),
    (128, 72, 5 * ONE // 4, ONE + 100, 1, [(1, 1, 0), (0, 0, 0), (1, 1, 1), (0, 0, 1)]),
    (64, 136, 3 * ONE // 2, 22575, 127, [(0, 0, 0), (0, 0, 1), (0, 0, 2)]),
])
def test_pacing_against_direct_recurrence(width, height, h_ratio, v_ratio, tile_split, order):
    config = simple_config(width, height, h_ratio, v_ratio, IDENTITY, IDENTITY,
                           tile_split=tile_split, h_offset=1000, v_offset=3000)
    picture = model.Picture(config, random_samples(np.random.default_rng(2), config), order)
    assert model.pacing([picture]) == direct_pacing(config, order)


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

CASE_FILES = ("ring.txt", "beats.hex", "ref.hex", "dsp.hex", "meta.txt")


def read_body(path):
    lines = path.read_text().splitlines()
    assert "generated by model/gen_cases.py" in lines[0]
    return [line.split() for line in lines[1:]]


def test_case_files_agree_with_meta():
    cases = sorted((ROOT / "tests" / "cases").iterdir())
    assert cases
    for case in cases:
        meta = {}
        ctu_time = []
        regions = []
        for fields in read_body(case / "meta.txt"):
            if fields[0] == "ctu_time":
                ctu_time.append(int(fields[2]))
            elif fields[0] == "region":
                regions.append((int(fields[1]), fields[2], int(fields[3], 16), int(fields[4], 16)))
            else:
                meta[fields[0]] = int(fields[1])
        beats = [int(fields[0], 16) for fields in read_body(case / "beats.hex")]
        assert len(beats) == meta["beats"] == 1536 * meta["ctus"] <= 192 * 1536
        assert len(ctu_time) == meta["ctus"]
        assert meta["ctu_cycles"] == ceil(sum(ctu_time) / meta["ctus"])
        starts = [index for index, beat in enumerate(beats) if beat >> 67]
        assert len(starts) == meta["pictures"] and starts[0] == 0

        ring = read_body(case / "ring.txt")
        for picture in range(meta["pictures"]):
            writes = [fields for fields in ring if int(fields[0]) == picture]
            assert writes[-1][1:] == ["001", "00000001"]
            assert all(len(fields[1]) == 3 and len(fields[2]) == 8 for fields in writes)

        first = meta.get("expect_from_picture", 0)
        expected = [region for region in regions if region[0] >= first]
        for name, kinds, width in (("ref.hex", {"ref"}, 32), ("dsp.hex", {"y", "cb", "cr"}, 2)):
            body = read_body(case / name)
            assert len(body) == meta["ref_words" if width == 32 else "dsp_bytes"]
            spans = [(low, high) for _, kind, low, high in expected if kind in kinds]
            addresses = set()
            for address, data in body:
                assert len(address) == 10 and len(data) == width
                value = int(address, 16)
                assert any(low <= value <= high for low, high in spans)
                addresses.add(value)
            assert len(addresses) == len(body)


def test_cases_match_generator(tmp_path):
    import gen_cases
    for name in gen_cases.CASES:
        gen_cases.write_case(name, tmp_path / name)
        for file in CASE_FILES:
            assert ((tmp_path / name / file).read_text()
                    == (ROOT / "tests" / "cases" / name / file).read_text()), f"{name}/{file}"


def simulated_port(hand_offs):
    """Cycle simulation of the input stage: three beats of room behind a
    registered ready, with a source that always offers the next beat."""
    accepted = []
    held = 0
    ready = True
    cycle = hand_offs[0] - 2
    handed = 0
    while len(accepted) < len(hand_offs):
        take = ready
        if take:
            accepted.append(cycle)
        give = handed < len(accepted) - (1 if take else 0) and handed < len(hand_offs) and hand_offs[handed] == cycle
        held += int(take) - int(give)
        handed += int(give)
        ready = held < 3
        cycle += 1
    return accepted


@pytest.mark.parametrize("gaps", [[1] * 40, [1, 1, 3, 1, 2, 5, 1, 1, 1, 4] * 4, [2, 6, 1, 1, 1, 1, 7, 1] * 5])
def test_port_times_against_simulation(gaps):
    hand_offs = list(np.cumsum([2] + gaps))
    assert model.port_times(hand_offs) == simulated_port(hand_offs)
