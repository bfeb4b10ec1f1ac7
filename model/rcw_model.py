# ============================================================================
# rcw_model.py  Bit-exact reference model of the writer
# ============================================================================
"""A Picture holds one configuration set, its input samples and its CTU order.
Functions follow the data flow: compress_block, pack_ctu, scale_horizontal,
scale_vertical, display_planes, line_segments, pacing, ctu_complete_times
and picture_done_times."""

from dataclasses import dataclass
from math import ceil

import numpy as np

CTU_SIZE     = 64
BLOCK_SIZE   = 4
SAMPLE_MAX   = 1023
FRACTION     = 14
SLOT_BYTES   = 8192
WORD_BYTES   = 16
PAGE_BYTES   = 4096
BURST_BEATS  = 16
CODE_RAW     = 10
COMPONENTS   = 3


# ----------------------------------------------------------------------------
# Configuration set and picture
# ----------------------------------------------------------------------------

@dataclass
class Config:
    width: int
    height: int
    tile_split: int
    ref_base: int
    h_ratio: int
    v_ratio: int
    out_width: tuple
    out_height: tuple
    v_offset: tuple
    h_pos: tuple
    h_col: tuple
    plane_base: tuple
    plane_stride: tuple
    h_coef: tuple
    v_coef: tuple


@dataclass
class Picture:
    config: Config
    samples: list
    ctu_order: list


def ctu_columns(config):
    return ceil(config.width / CTU_SIZE)


def ctu_rows(config):
    return ceil(config.height / CTU_SIZE)


def class_of(component):
    return 0 if component == 0 else 1


def ctu_component_size(component):
    return CTU_SIZE if component == 0 else CTU_SIZE // 2


def plane_size(config, cls):
    if cls == 0:
        return config.width, config.height
    return config.width // 2, config.height // 2


def tile_of(config, ctu_x):
    return 0 if ctu_x < config.tile_split else 1


def tile_count(config):
    return 1 if config.tile_split >= ctu_columns(config) else 2


def tile_columns(config, cls):
    """List of (X_t, L_t, K_t, K_t+1, H_POS_Tt) for each tile column of a class."""
    width, _ = plane_size(config, cls)
    ctu_width = ctu_component_size(cls)
    out_width = config.out_width[cls]
    if tile_count(config) == 1:
        return [(0, width - 1, 0, out_width, config.h_pos[0][cls])]
    split = config.tile_split * ctu_width
    return [
        (0, min(split - 1, width - 1), 0, config.h_col[cls], config.h_pos[0][cls]),
        (split, width - 1, config.h_col[cls], out_width, config.h_pos[1][cls]),
    ]


def phase_of(position, phases):
    phase_bits = phases.bit_length() - 1
    return (position >> (FRACTION - phase_bits)) % phases


# ----------------------------------------------------------------------------
# Block coding
# ----------------------------------------------------------------------------

def residuals(block):
    """The 15 residuals of a 4x4 block in raster order."""
    values = []
    for row in range(BLOCK_SIZE):
        for col in range(BLOCK_SIZE):
            if row == 0 and col == 0:
                continue
            if col > 0:
                values.append(int(block[row][col]) - int(block[row][col - 1]))
            else:
                values.append(int(block[row][0]) - int(block[row - 1][0]))
    return values


def width_code(block):
    values = residuals(block)
    if all(value == 0 for value in values):
        return 0
    for width in range(1, 10):
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if all(low <= value <= high for value in values):
            return width
    return CODE_RAW


def compress_block(block):
    """Coded block as (bits, length), bit 0 of bits being the first bit."""
    code = width_code(block)
    bits = int(block[0][0]) | (code << 10)
    length = 14
    if code == CODE_RAW:
        fields = [int(block[row][col]) for row in range(BLOCK_SIZE)
                  for col in range(BLOCK_SIZE)][1:]
    else:
        fields = [value & ((1 << code) - 1) for value in residuals(block)]
    for field in fields:
        bits |= field << length
        length += code
    return bits, length


# ----------------------------------------------------------------------------
# Packing and slot
# ----------------------------------------------------------------------------

def ctu_blocks(samples, ctu_x, ctu_y):
    """The 384 blocks of a CTU in arrival order (Y, Cb, Cr, raster)."""
    blocks = []
    for component in range(COMPONENTS):
        size = ctu_component_size(component)
        top = ctu_y * size
        left = ctu_x * size
        for block_y in range(size // BLOCK_SIZE):
            for block_x in range(size // BLOCK_SIZE):
                y = top + block_y * BLOCK_SIZE
                x = left + block_x * BLOCK_SIZE
                blocks.append(samples[component][y:y + BLOCK_SIZE, x:x + BLOCK_SIZE])
    return blocks


def pack_ctu(blocks):
    """Data words (128-bit integers) and header word of one CTU."""
    stream = 0
    length = 0
    for block in blocks:
        bits, size = compress_block(block)
        stream |= bits << length
        length += size
    count = ceil(length / 128)
    mask = (1 << 128) - 1
    words = [(stream >> (128 * index)) & mask for index in range(count)]
    header = count | (length << 16)
    return words, header


def slot_address(config, ctu_x, ctu_y):
    return config.ref_base + (ctu_y * ctu_columns(config) + ctu_x) * SLOT_BYTES


def reference_writes(picture):
    """(address, word) of every reference write of a picture, in write order."""
    writes = []
    for _, ctu_x, ctu_y in picture.ctu_order:
        slot = slot_address(picture.config, ctu_x, ctu_y)
        words, header = pack_ctu(ctu_blocks(picture.samples, ctu_x, ctu_y))
        for index, word in enumerate(words):
            writes.append((slot + WORD_BYTES * (index + 1), word))
        writes.append((slot, header))
    return writes


def split_bursts(first_word, last_word):
    """Word-aligned (address, beats) bursts covering first_word..last_word."""
    bursts = []
    address = first_word
    while address <= last_word:
        page_end = (address // PAGE_BYTES + 1) * PAGE_BYTES - WORD_BYTES
        end = min(last_word, page_end, address + (BURST_BEATS - 1) * WORD_BYTES)
        bursts.append((address, (end - address) // WORD_BYTES + 1))
        address = end + WORD_BYTES
    return bursts


def reference_bursts(picture):
    """Per CTU in input order, its data bursts followed by the header beat."""
    per_ctu = []
    for _, ctu_x, ctu_y in picture.ctu_order:
        slot = slot_address(picture.config, ctu_x, ctu_y)
        words, _ = pack_ctu(ctu_blocks(picture.samples, ctu_x, ctu_y))
        bursts = split_bursts(slot + WORD_BYTES, slot + WORD_BYTES * len(words))
        bursts.append((slot, 1))
        per_ctu.append(bursts)
    return per_ctu


# ----------------------------------------------------------------------------
# Horizontal scaler
# ----------------------------------------------------------------------------

def filter_taps(coefficients, positions, first, last, source, axis):
    """Four-tap filter of source along axis at the given positions."""
    phases = len(coefficients)
    table = np.array(coefficients, dtype=np.int64)
    floors = positions >> FRACTION
    phase = phase_of(positions, phases)
    total = np.zeros(1, dtype=np.int64)
    for tap in range(4):
        index = np.clip(floors - 1 + tap, first, last)
        weight = table[phase, tap]
        if axis == 1:
            total = total + source[:, index] * weight[np.newaxis, :]
        else:
            total = total + source[index, :] * weight[:, np.newaxis]
    return np.clip((total + 32) >> 6, 0, SAMPLE_MAX)


def output_positions(start, ratio, count):
    return start + np.arange(count, dtype=np.int64) * ratio


def scale_horizontal(config, plane, cls):
    """Horizontal outputs h[y][k] of a class, for every picture line."""
    width, height = plane_size(config, cls)
    source = np.asarray(plane[:height, :], dtype=np.int64)
    result = np.zeros((height, config.out_width[cls]), dtype=np.int64)
    for first, last, k_first, k_end, start in tile_columns(config, cls):
        positions = output_positions(start, config.h_ratio, k_end - k_first)
        result[:, k_first:k_end] = filter_taps(config.h_coef, positions, first,
                                               last, source, axis=1)
    return result


# ----------------------------------------------------------------------------
# Vertical scaler and 8-bit reduction
# ----------------------------------------------------------------------------

def scale_vertical(config, horizontal, cls):
    """Vertical outputs v[j][k] of a class, 10 bits."""
    _, height = plane_size(config, cls)
    positions = output_positions(config.v_offset[cls], config.v_ratio,
                                 config.out_height[cls])
    return filter_taps(config.v_coef, positions, 0, height - 1, horizontal, axis=0)


def reduce_to_bytes(values):
    return np.minimum((values + 2) >> 2, 255)


def display_plane(config, samples, component):
    cls = class_of(component)
    horizontal = scale_horizontal(config, samples[component], cls)
    return reduce_to_bytes(scale_vertical(config, horizontal, cls))


def display_planes(picture):
    """The Y, Cb and Cr output planes of a picture as byte arrays."""
    return [display_plane(picture.config, picture.samples, component)
            for component in range(COMPONENTS)]


# ----------------------------------------------------------------------------
# Producing columns and lines
# ----------------------------------------------------------------------------

def column_producers(config, cls):
    """Input column whose beat produces each output column."""
    producers = np.zeros(config.out_width[cls], dtype=np.int64)
    for first, last, k_first, k_end, start in tile_columns(config, cls):
        positions = output_positions(start, config.h_ratio, k_end - k_first)
        producers[k_first:k_end] = np.clip((positions >> FRACTION) + 2, first, last)
    return producers


def line_producers(config, cls):
    """Input line whose block row produces each output line."""
    _, height = plane_size(config, cls)
    positions = output_positions(config.v_offset[cls], config.v_ratio,
                                 config.out_height[cls])
    return np.clip((positions >> FRACTION) + 2, 0, height - 1)


def flush_lines(config, cls):
    """Output lines whose lowest tap lies below the picture."""
    _, height = plane_size(config, cls)
    positions = output_positions(config.v_offset[cls], config.v_ratio,
                                 config.out_height[cls])
    return np.nonzero((positions >> FRACTION) + 2 > height - 1)[0]


# ----------------------------------------------------------------------------
# Line segments and display writes
# ----------------------------------------------------------------------------

def line_segments(config, component, ctu_x, ctu_y):
    """(line, first column, count) of every output line segment of a CTU."""
    cls = class_of(component)
    size = ctu_component_size(component)
    columns = column_producers(config, cls)
    lines = line_producers(config, cls)
    in_columns = np.nonzero((columns >= ctu_x * size) & (columns < (ctu_x + 1) * size))[0]
    in_lines = np.nonzero((lines >= ctu_y * size) & (lines < (ctu_y + 1) * size))[0]
    if len(in_columns) == 0:
        return []
    first = int(in_columns[0])
    count = len(in_columns)
    assert int(in_columns[-1]) == first + count - 1
    return [(int(line), first, count) for line in in_lines]


def segment_bursts(config, component, line, first, count):
    """(address, beats, strobes per beat) of the bursts of one line segment."""
    start = config.plane_base[component] + line * config.plane_stride[component] + first
    end = start + count - 1
    bursts = []
    for address, beats in split_bursts(start - start % WORD_BYTES, end - end % WORD_BYTES):
        strobes = []
        for beat in range(beats):
            word = address + beat * WORD_BYTES
            low = max(start, word) - word
            high = min(end, word + WORD_BYTES - 1) - word
            strobes.append(((1 << (high + 1)) - 1) & ~((1 << low) - 1))
        bursts.append((address, beats, strobes))
    return bursts


def display_bursts(picture):
    """Per CTU in input order, the bursts of its line segments (Y, Cb, Cr)."""
    per_ctu = []
    for _, ctu_x, ctu_y in picture.ctu_order:
        bursts = []
        for component in range(COMPONENTS):
            for line, first, count in line_segments(picture.config, component, ctu_x, ctu_y):
                bursts.extend(segment_bursts(picture.config, component, line, first, count))
        per_ctu.append(bursts)
    return per_ctu


def display_writes(picture):
    """(address, byte) of every display byte of a picture, plane by plane."""
    writes = []
    config = picture.config
    for component, plane in enumerate(display_planes(picture)):
        base = config.plane_base[component]
        stride = config.plane_stride[component]
        for line in range(plane.shape[0]):
            for column in range(plane.shape[1]):
                writes.append((base + line * stride + column, int(plane[line, column])))
    return writes


# ----------------------------------------------------------------------------
# Input stream
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    pic_start: int
    tile: int
    ctu_x: int
    ctu_y: int
    comp: int
    blk_x: int
    blk_y: int
    row: int
    data: int


def picture_beats(picture):
    """Every beat of a picture in input order."""
    beats = []
    for tile, ctu_x, ctu_y in picture.ctu_order:
        for component in range(COMPONENTS):
            size = ctu_component_size(component)
            plane = picture.samples[component]
            for block_y in range(size // BLOCK_SIZE):
                for block_x in range(size // BLOCK_SIZE):
                    for row in range(BLOCK_SIZE):
                        y = ctu_y * size + block_y * BLOCK_SIZE + row
                        x = ctu_x * size + block_x * BLOCK_SIZE
                        data = 0
                        for col in range(BLOCK_SIZE):
                            data |= int(plane[y, x + col]) << (10 * col)
                        beats.append(Beat(int(not beats), tile, ctu_x, ctu_y, component,
                                          block_x, block_y, row, data))
    return beats


# ----------------------------------------------------------------------------
# Pacing
# ----------------------------------------------------------------------------

def block_work(config):
    """Per class, output columns per block column and lines per block row."""
    work = []
    for cls in range(2):
        width, height = plane_size(config, cls)
        padded_width = ctu_columns(config) * ctu_component_size(cls)
        padded_height = ctu_rows(config) * ctu_component_size(cls)
        columns = np.bincount(column_producers(config, cls) // BLOCK_SIZE,
                              minlength=padded_width // BLOCK_SIZE)
        lines = np.bincount(line_producers(config, cls) // BLOCK_SIZE,
                            minlength=padded_height // BLOCK_SIZE)
        work.append((columns, lines, height))
    return work


def pacing(pictures):
    """Cycle of every accepted beat of the stream at full rate, in input order."""
    times = []
    block_time = 0
    vertical_end = 0
    for picture in pictures:
        config = picture.config
        work = block_work(config)
        for _, ctu_x, ctu_y in picture.ctu_order:
            for component in range(COMPONENTS):
                columns, lines, height = work[class_of(component)]
                size = ctu_component_size(component)
                blocks = size // BLOCK_SIZE
                for block_y in range(blocks):
                    row_index = ctu_y * blocks + block_y
                    for block_x in range(blocks):
                        outputs = int(columns[ctu_x * blocks + block_x])

                        # Input beats
                        beat_time = block_time
                        input_cycles = 0
                        widest = 0
                        for row in range(BLOCK_SIZE):
                            produced = outputs if row_index * BLOCK_SIZE + row < height else 0
                            widest = max(widest, produced)
                            idle = ceil(produced / 4) - 1 if produced > 4 else 0
                            times.append(beat_time)
                            beat_time += 1 + idle
                            input_cycles += 1 + idle

                        # Vertical work
                        line_count = int(lines[row_index])
                        vertical = line_count * max(1, ceil(widest / 4))
                        if component == 2 and block_x == blocks - 1 and block_y == blocks - 1:
                            vertical = max(vertical, 1)

                        start = max(block_time + input_cycles, vertical_end)
                        block_time = start
                        vertical_end = start + vertical
    return times


INPUT_DEPTH = 3


def port_times(times):
    """Cycle at which the rec_ port accepts each beat, from the hand-off times.

    The input stage holds up to three beats (two slots behind the registered
    rec_ready and the beat register), so beat i is accepted one cycle after
    beat i - 1 at the earliest, and not before the cycle after beat i - 3
    has been handed to the scalers."""
    accepted = []
    for index, hand_off in enumerate(times):
        earliest = hand_off - 2 if index == 0 else accepted[-1] + 1
        if index >= INPUT_DEPTH:
            earliest = max(earliest, times[index - INPUT_DEPTH] + 1)
        accepted.append(earliest)
    return accepted


def ctu_times(times, ctus):
    """Cycles of each CTU, from its first beat to the next CTU's first beat."""
    beats_per_ctu = len(times) // ctus
    firsts = [times[index * beats_per_ctu] for index in range(ctus)]
    firsts.append(times[-1] + 1)
    return [firsts[index + 1] - firsts[index] for index in range(ctus)]


def ctu_cycles(times, ctus):
    return ceil((times[-1] - times[0] + 1) / ctus)


# ----------------------------------------------------------------------------
# Completion
# ----------------------------------------------------------------------------

def ctu_complete_times(burst_counts, ref_responses, dsp_responses):
    """Cycle at which each CTU is complete in both copies.

    burst_counts holds (picture, reference bursts, display bursts) for every
    CTU in input order, and each response list the cycle at which each burst
    of that master returns its response, in issue order. A CTU without a
    display burst completes with the last display burst issued before it."""
    complete = []
    ref_issued = 0
    dsp_issued = 0
    for _, ref_count, dsp_count in burst_counts:
        ref_issued += ref_count
        dsp_issued += dsp_count
        ref_done = ref_responses[ref_issued - 1] if ref_issued else 0
        dsp_done = dsp_responses[dsp_issued - 1] if dsp_issued else 0
        complete.append(max(ref_done, dsp_done))
    return complete


def picture_done_times(burst_counts, ref_responses, dsp_responses):
    """Earliest pic_done cycle of each picture, pictures in order."""
    complete = {}
    times = ctu_complete_times(burst_counts, ref_responses, dsp_responses)
    for (picture, _, _), time in zip(burst_counts, times):
        complete[picture] = max(complete.get(picture, 0), time)
    done = []
    for picture in sorted(complete):
        earliest = complete[picture] + 1
        if done:
            earliest = max(earliest, done[-1] + 1)
        done.append(earliest)
    return done
