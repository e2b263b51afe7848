#!/usr/bin/env python3
import argparse
import math
import sys
import time
import zlib
from dataclasses import dataclass, field

import numpy as np

PHASES = 32
TAPS = 4
LINES = 64
BEAMS = 64
LANES = 6
ROWS_PER_GROUP = 4
WINDOW_LINES = 16
WORD_VOXELS = 12
SAMPLE_MAX = 0xFFFF
FRACTION_BITS = 11
POSITION_BITS = 24
START_BITS = 18
STEP_BITS = 14
RANGE_START_BITS = 17
RANGE_STEP_BITS = 15
RANGE_STEP_LIMIT = 0x6000
INDEX_MAX = 255
INSIDE_LIMIT = LINES << FRACTION_BITS
MASK32 = 0xFFFFFFFF


def round_half_away(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def phase_coefficients(k):
    c0 = round_half_away(-k ** 3 + 64 * k ** 2 - 1024 * k, 64)
    c2 = round_half_away(-3 * k ** 3 + 128 * k ** 2 + 1024 * k, 64)
    c3 = round_half_away(k ** 3 - 32 * k ** 2, 64)
    return (c0, 1024 - c0 - c2 - c3, c2, c3)


COEFFICIENTS = tuple(phase_coefficients(k) for k in range(PHASES))
COEFFICIENT_ARRAY = np.array(COEFFICIENTS, dtype=np.int64)


def coefficient_code(value):
    return value & 0xFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def position(start, step, index):
    return (start << 5) + index * step


def integer_part(position_value):
    return position_value >> FRACTION_BITS


def phase_of(position_value):
    return (position_value >> 6) & (PHASES - 1)


def interpolator_stages(taps, phase):
    products = tuple(c * s for c, s in zip(COEFFICIENTS[phase], taps))
    partials = (products[0] + products[1], products[2] + products[3])
    total = partials[0] + partials[1]
    rounded = (total + 512) >> 10
    return products, partials, total, rounded, min(max(rounded, 0), SAMPLE_MAX)


def interpolate(taps, phase):
    return interpolator_stages(taps, phase)[-1]


def resample(read, length, position_value, background):
    first = integer_part(position_value)
    if not 0 <= first < length:
        return background
    taps = [read(n) if 0 <= n < length else background for n in range(first - 1, first + 3)]
    return interpolate(taps, phase_of(position_value))


def split_word(word):
    return signed(word >> STEP_BITS, START_BITS), word & ((1 << STEP_BITS) - 1)


def make_word(start, step):
    if not -(1 << (START_BITS - 1)) <= start < (1 << (START_BITS - 1)):
        raise ValueError(f"start {start} does not fit signed Q12.6")
    if not 0 <= step < (1 << STEP_BITS):
        raise ValueError(f"step {step} does not fit Q3.11")
    return ((start & ((1 << START_BITS) - 1)) << STEP_BITS) | step


def fixed(value, fraction_bits):
    return math.floor(value * (1 << fraction_bits) + 0.5)


def table_word(start_lines, step_lines):
    return make_word(fixed(start_lines, 6), fixed(step_lines, FRACTION_BITS))


@dataclass(frozen=True)
class Volume:
    width: int = 256
    height: int = 256
    depth: int = 256
    samples: int = 1024
    window_beats: int = 3
    range_start: int = 0
    range_step: int = 0x2000
    background: int = 0
    seed: int = 0
    shift: int = 0
    number: int = 0
    beam_table: tuple = field(default=(), repr=False)
    elev_table: tuple = field(default=(), repr=False)

    @property
    def parity(self):
        return self.number & 1

    @property
    def groups(self):
        return self.depth // ROWS_PER_GROUP

    def problems(self):
        found = []
        if not (self.width % 2 == 0 and 2 <= self.width <= 256):
            found.append(f"X={self.width} is not even in 2 to 256")
        if not 1 <= self.height <= 256:
            found.append(f"Y={self.height} is not in 1 to 256")
        if not (self.depth % 4 == 0 and 4 <= self.depth <= 256):
            found.append(f"Z={self.depth} is not a multiple of 4 in 4 to 256")
        if not (self.samples % 8 == 0 and 40 <= self.samples <= 1024):
            found.append(f"NS={self.samples} is not a multiple of 8 in 40 to 1024")
        if not 3 <= self.window_beats <= 5:
            found.append(f"W={self.window_beats} is not in 3 to 5")
        if not -(1 << 16) <= self.range_start < (1 << 16):
            found.append(f"range start {self.range_start} does not fit signed Q11.6")
        if not 0 <= self.range_step < RANGE_STEP_LIMIT:
            found.append(f"range step 0x{self.range_step:x} is not below 0x{RANGE_STEP_LIMIT:x}")
        if not 0 <= self.background <= SAMPLE_MAX:
            found.append(f"background 0x{self.background:x} is not 16 bits")
        if not 0 <= self.shift <= 16:
            found.append(f"shift {self.shift} is not in 0 to 16")
        for name, table in (("beam", self.beam_table), ("elev", self.elev_table)):
            if len(table) < self.depth:
                found.append(f"{name} table holds {len(table)} rows, {self.depth} needed")
            elif any(not 0 <= word <= MASK32 for word in table[:self.depth]):
                found.append(f"{name} table holds a word wider than 32 bits")
        return found


def sample_value(seed, volume_number, line, beam, sample, shift=0):
    h = (seed * 0x9E3779B1 + volume_number * 0x85EBCA77 + line * 0xC2B2AE3D
         + beam * 0x27D4EB2F + sample * 0x165667B1) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return (h & 0xFFFF) >> shift


def generate_samples(seed, volume_number, samples, shift=0):
    base = np.uint32((seed * 0x9E3779B1 + volume_number * 0x85EBCA77) & MASK32)
    lines = np.arange(LINES, dtype=np.uint32)[:, None, None] * np.uint32(0xC2B2AE3D)
    beams = np.arange(BEAMS, dtype=np.uint32)[None, :, None] * np.uint32(0x27D4EB2F)
    indices = np.arange(samples, dtype=np.uint32)[None, None, :] * np.uint32(0x165667B1)
    h = base + lines + beams + indices
    h ^= h >> np.uint32(15)
    h *= np.uint32(0x2C1B3C6D)
    h ^= h >> np.uint32(12)
    return ((h & np.uint32(0xFFFF)) >> np.uint32(shift)).astype(np.uint16)


def volume_samples(volume):
    return generate_samples(volume.seed, volume.number, volume.samples, volume.shift)


def window_start(volume, group):
    first_row = position(volume.range_start, volume.range_step, ROWS_PER_GROUP * group)
    beat = (integer_part(first_row) - 1) >> 3
    return min(max(beat, 0), volume.samples // 8 - volume.window_beats)


def window_samples(volume, group):
    beat = window_start(volume, group)
    return 8 * beat, 8 * (beat + volume.window_beats) - 1


def beat_data(samples, volume, group, line, beam, beat):
    first = 8 * (window_start(volume, group) + beat)
    return sum(int(samples[line, beam, first + i]) << (16 * i) for i in range(8))


def resample_columns(data, positions, background):
    length = data.shape[0]
    first = positions >> FRACTION_BITS
    phase = (positions >> 6) & (PHASES - 1)
    coefficients = COEFFICIENT_ARRAY[phase]
    total = np.zeros((len(positions), data.shape[1]), dtype=np.int64)
    for t in range(TAPS):
        index = first - 1 + t
        valid = (index >= 0) & (index < length)
        taps = np.where(valid[:, None], data[np.clip(index, 0, length - 1)], background)
        total += coefficients[:, t, None] * taps
    result = np.clip((total + 512) >> 10, 0, SAMPLE_MAX)
    inside = (first >= 0) & (first < length)
    return np.where(inside[:, None], result, background)


def range_pass(volume, samples):
    result = np.empty((volume.depth, LINES, BEAMS), dtype=np.int64)
    lines = samples.astype(np.int64)
    for z in range(volume.depth):
        p = position(volume.range_start, volume.range_step, z)
        first = integer_part(p)
        if not 0 <= first < volume.samples:
            result[z] = volume.background
            continue
        low, high = window_samples(volume, z // ROWS_PER_GROUP)
        total = np.zeros((LINES, BEAMS), dtype=np.int64)
        for t, c in enumerate(COEFFICIENTS[phase_of(p)]):
            n = first - 1 + t
            if 0 <= n < volume.samples and low <= n <= high:
                total += c * lines[:, :, n]
            else:
                total += c * volume.background
        result[z] = np.clip((total + 512) >> 10, 0, SAMPLE_MAX)
    return result


def beam_pass(volume, ranged):
    xs = np.arange(volume.width, dtype=np.int64)
    result = np.empty((volume.depth, LINES, volume.width), dtype=np.int64)
    for z in range(volume.depth):
        start, step = split_word(volume.beam_table[z])
        positions = (start << 5) + xs * step
        result[z] = resample_columns(ranged[z].T, positions, volume.background).T
    return result


def elevation_pass(volume, beamed):
    ys = np.arange(volume.height, dtype=np.int64)
    result = np.empty((volume.depth, volume.height, volume.width), dtype=np.uint16)
    for z in range(volume.depth):
        start, step = split_word(volume.elev_table[z])
        positions = (start << 5) + ys * step
        result[z] = resample_columns(beamed[z], positions, volume.background)
    return result


def compute_volume(volume, samples=None):
    if samples is None:
        samples = volume_samples(volume)
    return elevation_pass(volume, beam_pass(volume, range_pass(volume, samples)))


def reference_voxel(volume, x, y, z):
    background = volume.background
    low, high = window_samples(volume, z // ROWS_PER_GROUP)
    range_position = position(volume.range_start, volume.range_step, z)
    beam_start, beam_step = split_word(volume.beam_table[z])
    elev_start, elev_step = split_word(volume.elev_table[z])

    def ranged(line, beam):
        def read(n):
            if not low <= n <= high:
                return background
            return sample_value(volume.seed, volume.number, line, beam, n, volume.shift)
        return resample(read, volume.samples, range_position, background)

    def beamed(line):
        return resample(lambda beam: ranged(line, beam), BEAMS, position(beam_start, beam_step, x), background)

    return resample(beamed, LINES, position(elev_start, elev_step, y), background)


def volume_digest(voxels):
    return zlib.crc32(np.ascontiguousarray(voxels, dtype="<u2").tobytes()) & MASK32


def inside_run(word, height):
    start, step = split_word(word)
    origin = start << 5
    if step == 0:
        return (0, height - 1) if 0 <= origin < INSIDE_LIMIT else None
    low = 0 if origin >= 0 else (step - 1 - origin) // step
    high = min(height - 1, (INSIDE_LIMIT - 1 - origin) // step)
    return (low, high) if low <= high else None


def first_at_or_above(origin, step, bound, low, high):
    if step == 0:
        return low if origin >= bound else high + 1
    y = -((origin - bound) // step)
    return min(max(y, low), high + 1)


@dataclass(frozen=True)
class GroupPlan:
    group: int
    runs: tuple
    q_low: int
    q_high: int
    bounds: tuple
    bases: tuple
    shares: tuple

    def rows(self):
        return range(ROWS_PER_GROUP * self.group, ROWS_PER_GROUP * (self.group + 1))


def plan_group(volume, group):
    rows = range(ROWS_PER_GROUP * group, ROWS_PER_GROUP * (group + 1))
    runs = tuple(inside_run(volume.elev_table[z], volume.height) for z in rows)
    empty_shares = tuple((0, 0) for _ in range(LANES))
    if all(run is None for run in runs):
        return GroupPlan(group, runs, 0, 0, (0,) * (LANES + 1), (-1,) * LANES,
                         (empty_shares,) * ROWS_PER_GROUP)

    # group span and bounds
    low_positions, high_positions = [], []
    for z, run in zip(rows, runs):
        if run is not None:
            start, step = split_word(volume.elev_table[z])
            low_positions.append(position(start, step, run[0]))
            high_positions.append(position(start, step, run[1]))
    q_low, q_high = min(low_positions), max(high_positions)
    bounds = tuple(q_low + (k * (q_high - q_low)) // LANES for k in range(LANES + 1))
    bases = tuple((bounds[lane] >> FRACTION_BITS) - 1 for lane in range(LANES))

    # lane shares per row
    shares = []
    for z, run in zip(rows, runs):
        if run is None:
            shares.append(empty_shares)
            continue
        start, step = split_word(volume.elev_table[z])
        cuts = [run[0]]
        cuts += [first_at_or_above(start << 5, step, bound, run[0], run[1]) for bound in bounds[1:LANES]]
        cuts.append(run[1] + 1)
        row = []
        for lane in range(LANES):
            count = cuts[lane + 1] - cuts[lane]
            row.append((cuts[lane], count) if count > 0 else (0, 0))
        shares.append(tuple(row))
    return GroupPlan(group, runs, q_low, q_high, bounds, bases, tuple(shares))


def plan_volume(volume):
    return [plan_group(volume, group) for group in range(volume.groups)]


def share_tap_lines(volume, z, share):
    first, count = share
    start, step = split_word(volume.elev_table[z])
    lowest = integer_part(position(start, step, first)) - 1
    highest = integer_part(position(start, step, first + count - 1)) + 2
    return lowest, highest


def window_violations(volume, plans, shares_of=None, bases_of=None):
    found = []
    for plan in plans:
        for d, z in enumerate(plan.rows()):
            for lane in range(LANES):
                share = shares_of(plan, d, lane) if shares_of else plan.shares[d][lane]
                if share[1] == 0:
                    continue
                base = bases_of(plan, lane) if bases_of else plan.bases[lane]
                lowest, highest = share_tap_lines(volume, z, share)
                if lowest < base or highest > base + WINDOW_LINES - 1:
                    found.append((z, lane, share, base, lowest, highest))
    return found


def window_lines_needed(volume, plans, shares_of=None):
    needed = 0
    for plan in plans:
        for lane in range(LANES):
            spans = []
            for d, z in enumerate(plan.rows()):
                share = shares_of(plan, d, lane) if shares_of else plan.shares[d][lane]
                if share[1]:
                    spans.append(share_tap_lines(volume, z, share))
            if spans:
                needed = max(needed, max(s[1] for s in spans) - min(s[0] for s in spans) + 1)
    return needed


def row_equal_shares(run, remainder_first=False):
    # the alternative to the planner, each row split by count on its own
    if run is None:
        return ((0, 0),) * LANES
    count = run[1] - run[0] + 1
    if remainder_first:
        size = -(-count // LANES)
        cuts = [min(count, lane * size) for lane in range(LANES + 1)]
    else:
        cuts = [lane * count // LANES for lane in range(LANES + 1)]
    return tuple((run[0] + cuts[lane], cuts[lane + 1] - cuts[lane]) if cuts[lane + 1] > cuts[lane] else (0, 0)
                 for lane in range(LANES))


def window_bound():
    # q_hi - q_lo takes every value below 64 lines, and the residue of B_l is taken at its worst
    span = np.arange(INSIDE_LIMIT, dtype=np.int64)
    gap = np.zeros_like(span)
    for lane in range(LANES):
        gap = np.maximum(gap, ((lane + 1) * span) // LANES - (lane * span) // LANES)
    widest = int(gap.max())
    offset = ((1 << FRACTION_BITS) - 1 + widest) >> FRACTION_BITS
    return widest, offset


def index_of(x, y, z):
    return (z << 16) | (y << 8) | x


def row_runs(volume, z, first_y, end_y):
    if first_y >= end_y:
        return []
    # at full width the next y continues the index, so the rows form one run
    if volume.width == 256:
        return [(index_of(0, first_y, z), (end_y - first_y) * 256)]
    return [(index_of(0, y, z), volume.width) for y in range(first_y, end_y)]


def chunk_words(runs):
    words = []
    for start, length in runs:
        words.extend((start + offset, min(WORD_VOXELS, length - offset))
                     for offset in range(0, length, WORD_VOXELS))
    return words


def background_words(volume, plans):
    words = []
    for plan in plans:
        for z, run in zip(plan.rows(), plan.runs):
            if run is None:
                words.extend(chunk_words(row_runs(volume, z, 0, volume.height)))
            else:
                words.extend(chunk_words(row_runs(volume, z, 0, run[0])))
                words.extend(chunk_words(row_runs(volume, z, run[1] + 1, volume.height)))
    return words


def lane_words(volume, plans, lane):
    words = []
    for plan in plans:
        for d, z in enumerate(plan.rows()):
            first, count = plan.shares[d][lane]
            words.extend(chunk_words(row_runs(volume, z, first, first + count)))
    return words


def output_words(volume, plans=None):
    if plans is None:
        plans = plan_volume(volume)
    words = {f"lane{lane}": lane_words(volume, plans, lane) for lane in range(LANES)}
    words["background"] = background_words(volume, plans)
    return words


def last_word_candidates(words):
    return {source: items[-1] for source, items in words.items() if items}


def last_word_of_stream(stream, total):
    written = {}
    for position_in_stream, (parity, _, count) in enumerate(stream):
        written[parity] = written.get(parity, 0) + count
        if written[parity] == total:
            return position_in_stream
    return None


def padded_voxels(volume, voxels):
    padded = np.zeros((volume.depth, 256, 256), dtype=np.uint16)
    padded[:, :volume.height, :volume.width] = voxels
    return padded.ravel()


def word_fields(flat_voxels, parity, start, count):
    values = flat_voxels[start:start + count]
    data = sum(int(value) << (16 * i) for i, value in enumerate(values))
    keep = (1 << (2 * count)) - 1
    user = (parity << 24) | start
    return data, keep, user


def volume_words(volume, voxels=None, plans=None):
    if voxels is None:
        voxels = compute_volume(volume)
    flat = padded_voxels(volume, voxels)
    return {source: [word_fields(flat, volume.parity, start, count) for start, count in items]
            for source, items in output_words(volume, plans).items()}


@dataclass(frozen=True)
class Interval:
    low: int
    high: int

    def __add__(self, other):
        return Interval(self.low + other.low, self.high + other.high)

    def __mul__(self, other):
        corners = [a * b for a in (self.low, self.high) for b in (other.low, other.high)]
        return Interval(min(corners), max(corners))

    def union(self, other):
        return Interval(min(self.low, other.low), max(self.high, other.high))

    def shift_left(self, bits):
        return Interval(self.low << bits, self.high << bits)

    def shift_right(self, bits):
        return Interval(self.low >> bits, self.high >> bits)

    def clamp(self, low, high):
        return Interval(min(max(self.low, low), high), min(max(self.high, low), high))

    def unsigned_bits(self):
        return max(self.high.bit_length(), 1)

    def signed_bits(self):
        bits = 1
        while not (-(1 << (bits - 1)) <= self.low and self.high < (1 << (bits - 1))):
            bits += 1
        return bits


def field_interval(bits, is_signed):
    if is_signed:
        return Interval(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
    return Interval(0, (1 << bits) - 1)


def union_over_phases(make):
    result = None
    for k in range(PHASES):
        value = make(k)
        result = value if result is None else result.union(value)
    return result


def datapath_ranges():
    sample = Interval(0, SAMPLE_MAX)

    def product(k, t):
        c = COEFFICIENTS[k][t]
        return sample * Interval(c, c)

    def total(k):
        return product(k, 0) + product(k, 1) + product(k, 2) + product(k, 3)

    ranges = [(f"product c{t} x s", union_over_phases(lambda k, t=t: product(k, t)), 28) for t in range(TAPS)]
    ranges.append(("partial p0 + p1", union_over_phases(lambda k: product(k, 0) + product(k, 1)), 30))
    ranges.append(("partial p2 + p3", union_over_phases(lambda k: product(k, 2) + product(k, 3)), 30))
    ranges.append(("sum y", union_over_phases(total), 30))
    rounded = union_over_phases(lambda k: (total(k) + Interval(512, 512)).shift_right(10))
    ranges.append(("rounded (y + 512) >> 10", rounded, 30))
    ranges.append(("saturated voxel", rounded.clamp(0, SAMPLE_MAX), 16))
    return ranges


def extreme_taps(k, largest):
    return tuple(SAMPLE_MAX if (c > 0) == largest and c != 0 else 0 for c in COEFFICIENTS[k])


def sum_extreme(largest):
    totals = {k: sum(c * s for c, s in zip(COEFFICIENTS[k], extreme_taps(k, largest))) for k in range(PHASES)}
    value = max(totals.values()) if largest else min(totals.values())
    return value, [k for k in range(PHASES) if totals[k] == value]


def position_ranges():
    index = Interval(0, INDEX_MAX)
    table_start = field_interval(START_BITS, True).shift_left(5)
    table_step = field_interval(STEP_BITS, False)
    range_start = field_interval(RANGE_START_BITS, True).shift_left(5)
    range_step = Interval(0, RANGE_STEP_LIMIT - 1)
    field_step = field_interval(RANGE_STEP_BITS, False)
    beyond = Interval(0, INDEX_MAX + 1)
    return [
        ("beam position, x <= 255", table_start + table_step * index),
        ("elevation position, y <= 255", table_start + table_step * index),
        ("range position, z <= 255", range_start + range_step * index),
        ("table position, index 256", table_start + table_step * beyond),
        ("range position, z = 256", range_start + range_step * beyond),
        ("range position, step field unchecked", range_start + field_step * index),
    ]


def planner_ranges():
    span = Interval(0, INSIDE_LIMIT - 1)
    return [
        ("planner span q_hi - q_lo", span),
        ("planner k x span", span * Interval(0, LANES)),
        ("planner bound B_k", span),
    ]


def print_widths(out=sys.stdout):
    print("datapath, over all 32 phases and all 16-bit samples", file=out)
    print(f"{'quantity':<38}{'min':>12}{'max':>12}{'needs':>7}{'holds':>7}", file=out)
    for name, interval, held in datapath_ranges():
        needs = f"{interval.unsigned_bits()}u" if held == 16 else str(interval.signed_bits())
        print(f"{name:<38}{interval.low:>12}{interval.high:>12}{needs:>7}{held:>7}", file=out)
    for largest in (False, True):
        value, phases = sum_extreme(largest)
        print(f"sum y reaches {value} at phases {', '.join(map(str, phases))}, "
              f"taps {extreme_taps(phases[0], largest)} at phase {phases[0]}", file=out)
    print(file=out)
    print("positions, Q13.11, over the legal field ranges", file=out)
    print(f"{'quantity':<38}{'min':>12}{'max':>12}{'needs':>7}{'holds':>7}{'lines':>22}{'int bits':>9}",
          file=out)
    for name, interval in position_ranges():
        lines = f"{interval.low / 2048:.3f} to {interval.high / 2048:.3f}"
        whole = interval.shift_right(FRACTION_BITS).signed_bits()
        print(f"{name:<38}{interval.low:>12}{interval.high:>12}{interval.signed_bits():>7}"
              f"{POSITION_BITS:>7}{lines:>22}{whole:>9}", file=out)
    print(file=out)
    print("slab planner, over inside positions", file=out)
    print(f"{'quantity':<38}{'min':>12}{'max':>12}{'needs':>7}", file=out)
    for name, interval in planner_ranges():
        print(f"{name:<38}{interval.low:>12}{interval.high:>12}{interval.signed_bits():>7}", file=out)


def print_windows(out=sys.stdout):
    widest, offset = window_bound()
    print(f"widest share interval B_(l+1) - B_l: {widest} ({widest / 2048:.3f} lines)", file=out)
    print(f"largest floor(q) - (B_l >> 11): {offset}", file=out)
    highest = offset + 3
    print(f"tap lines of a share: base_l to base_l + {highest} of base_l to base_l + {WINDOW_LINES - 1}",
          file=out)
    print("every legal table keeps its taps in the window" if highest <= WINDOW_LINES - 1
          else "a legal table can place a tap outside its window", file=out)


def axis_geometry(name, z, size, axis):
    if name == "full":
        return 0.0, LINES / size
    if name == "half":
        return 0.0, 0.5
    if name == "zoom_out":
        return 0.0, 2.0
    if name == "zoom_in":
        return (30.0, 4.0 / size) if axis == "elev" else (24.0, 16.0 / size)
    if name == "pyramid":
        step = min(fixed(63.0 / (z + 5), FRACTION_BITS), (1 << STEP_BITS) - 1) / 2048
        return 31.5 - (size - 1) / 2 * step, step
    raise ValueError(f"unknown geometry {name}")


GEOMETRIES = ("full", "half", "zoom_out", "zoom_in", "pyramid")


def geometry_tables(name, width, height, depth):
    beam = tuple(table_word(*axis_geometry(name, z, width, "beam")) for z in range(depth))
    elev = tuple(table_word(*axis_geometry(name, z, height, "elev")) for z in range(depth))
    return beam, elev


def parse_number(text):
    text = text.strip()
    try:
        return int(text, 0)
    except ValueError:
        return int(text, 10)


def volume_from_arguments(arguments, number=None):
    beam, elev = geometry_tables(arguments.geometry, arguments.x, arguments.y, arguments.z)
    range_start = parse_number(arguments.range_start)
    if range_start >= 1 << (RANGE_START_BITS - 1):
        range_start = signed(range_start, RANGE_START_BITS)
    return Volume(width=arguments.x, height=arguments.y, depth=arguments.z, samples=arguments.ns,
                  window_beats=arguments.w, range_start=range_start,
                  range_step=parse_number(arguments.range_step),
                  background=parse_number(arguments.background), seed=parse_number(arguments.seed),
                  shift=arguments.shift, number=arguments.volume if number is None else number,
                  beam_table=beam, elev_table=elev)


def log_lines(run, volume, voxels=None):
    if voxels is None:
        voxels = compute_volume(volume)
    start_code = volume.range_start & ((1 << RANGE_START_BITS) - 1)
    lines = [f"VOLUME {run} {volume.number} X={volume.width} Y={volume.height} Z={volume.depth} "
             f"NS={volume.samples} W={volume.window_beats} RANGE_START=0x{start_code:05x} "
             f"RANGE_STEP=0x{volume.range_step:04x} BACKGROUND=0x{volume.background:04x} "
             f"SEED={volume.seed} SHIFT={volume.shift}"]
    for name, table in (("beam", volume.beam_table), ("elev", volume.elev_table)):
        lines += [f"TABLE {run} {volume.number} {name} {z} 0x{table[z]:08x}" for z in range(volume.depth)]
    lines.append(f"DIGEST {run} {volume.number} {volume_digest(voxels):08x}")
    return lines


def command_table(arguments):
    for row in COEFFICIENTS:
        if arguments.hex:
            print(" ".join(f"{coefficient_code(c):03x}" for c in row))
        else:
            print(" ".join(f"{c:5d}" for c in row))


def command_plan(arguments):
    volume = volume_from_arguments(arguments)
    plans = plan_volume(volume)
    for plan in plans:
        print(f"group {plan.group} q_lo {plan.q_low} q_hi {plan.q_high} "
              f"B {' '.join(map(str, plan.bounds))} base {' '.join(map(str, plan.bases))}")
        for z, run, shares in zip(plan.rows(), plan.runs, plan.shares):
            span = "none" if run is None else f"{run[0]} to {run[1]}"
            print(f"  row {z} inside {span} shares " + " ".join(f"{first}+{count}" for first, count in shares))
    violations = window_violations(volume, plans)
    for z, lane, share, base, lowest, highest in violations:
        print(f"row {z} lane {lane} share {share[0]}+{share[1]} taps {lowest} to {highest} "
              f"outside window {base} to {base + WINDOW_LINES - 1}")
    print(f"window lines needed {window_lines_needed(volume, plans)}, violations {len(violations)}")
    return 1 if violations else 0


def command_digest(arguments):
    volume = volume_from_arguments(arguments)
    began = time.perf_counter()
    voxels = compute_volume(volume)
    elapsed = time.perf_counter() - began
    print(f"DIGEST {arguments.run} {volume.number} {volume_digest(voxels):08x}")
    print(f"{volume.width} x {volume.height} x {volume.depth} in {elapsed:.2f} s", file=sys.stderr)


def command_words(arguments):
    volume = volume_from_arguments(arguments)
    words = output_words(volume)
    for source, items in words.items():
        voxels = sum(count for _, count in items)
        print(f"{source:<11}{len(items):>9} words{voxels:>10} voxels")
    total = sum(count for items in words.values() for _, count in items)
    print(f"{'total':<11}{sum(len(items) for items in words.values()):>9} words{total:>10} voxels")
    for source, (start, count) in last_word_candidates(words).items():
        print(f"last of {source}: I0 0x{start:06x}, {count} voxels")


def command_emit(arguments):
    for number in range(arguments.volume, arguments.volume + arguments.volumes):
        volume = volume_from_arguments(arguments, number)
        for line in log_lines(arguments.run, volume):
            print(line)


def add_volume_options(parser):
    parser.add_argument("--geometry", choices=GEOMETRIES, default="full")
    parser.add_argument("--x", type=int, default=256)
    parser.add_argument("--y", type=int, default=256)
    parser.add_argument("--z", type=int, default=8)
    parser.add_argument("--ns", type=int, default=1024)
    parser.add_argument("--w", type=int, default=3)
    parser.add_argument("--range-start", default="0x0", help="signed Q11.6, raw")
    parser.add_argument("--range-step", default="0x2000", help="Q4.11, raw")
    parser.add_argument("--background", default="0x0")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--shift", type=int, default=0)
    parser.add_argument("--volume", type=int, default=0, help="volume number of the run")
    parser.add_argument("--run", default="model")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dsc_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="coefficient table, one phase a row")
    table.add_argument("--hex", action="store_true", help="12-bit two's complement codes")
    commands.add_parser("widths", help="interval analysis of datapath and position widths")
    commands.add_parser("windows", help="bound of the tap lines against the lane window")
    for name, text in (("plan", "slab planner output"), ("digest", "volume digest"),
                       ("words", "output words per source"), ("emit", "testbench log lines")):
        add_volume_options(commands.add_parser(name, help=text))
    commands.choices["emit"].add_argument("--volumes", type=int, default=1)
    arguments = parser.parse_args(argv)

    if arguments.command == "table":
        return command_table(arguments)
    if arguments.command == "widths":
        return print_widths()
    if arguments.command == "windows":
        return print_windows()
    volume = volume_from_arguments(arguments)
    if volume.problems():
        for problem in volume.problems():
            print(f"illegal volume: {problem}", file=sys.stderr)
        return 2
    return {"plan": command_plan, "digest": command_digest, "words": command_words,
            "emit": command_emit}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
