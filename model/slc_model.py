#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from fractions import Fraction

# the model runs single-threaded, so keep the numerical library from starting its thread pool
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

WIDTH = 640
HEIGHT = 480
ROWS = 120
COLUMNS = 160
TAPS = 16
MAX_RANK = 6
MASK32 = 0xFFFFFFFF
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# rounding and saturation

def rnd(x, n):
    half = 1 << (n - 1)
    if isinstance(x, np.ndarray):
        return np.where(x >= 0, (x + half) >> n, -((-x + half) >> n))
    if x >= 0:
        return (x + half) >> n
    return -((-x + half) >> n)


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(value_i, value_q):
    return ((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF)


# scene

def mix(v):
    v = v ^ (v >> 16)
    v = (v * 0x7FEB352D) & MASK32
    v = v ^ (v >> 15)
    v = (v * 0x846CA68B) & MASK32
    v = v ^ (v >> 16)
    return v


def frame_pixels(case, frame):
    y = np.arange(HEIGHT, dtype=np.uint64)[:, None]
    x = np.arange(WIDTH, dtype=np.uint64)[None, :]
    key = np.uint64(case["seed"] << 24) ^ np.uint64(frame << 19) ^ (y << np.uint64(10)) ^ x
    n = mix(key.astype(np.uint64))

    low = (n & 0xFFFF).astype(np.int64)
    high = (n >> np.uint64(16)).astype(np.int64)
    shift = case["shift"]
    noise_i = (low - ((low & 0x8000) << 1)) >> shift
    noise_q = (high - ((high & 0x8000) << 1)) >> shift

    pixel_i = sat(case["dc_i"] + noise_i, 16)
    pixel_q = sat(case["dc_q"] + noise_q, 16)

    rows = np.arange(HEIGHT)[:, None]
    columns = np.arange(WIDTH)[None, :]
    border = (columns < 4) | (columns >= WIDTH - 4) | (rows < 4) | (rows >= HEIGHT - 4)
    if case["border"] == "const":
        pixel_i = np.where(border, case["border_i"], pixel_i)
        pixel_q = np.where(border, case["border_q"], pixel_q)
    elif case["border"] == "scaled":
        gain = case["border_gain"]
        pixel_i = np.where(border, sat((noise_i * gain) >> 2, 16), pixel_i)
        pixel_q = np.where(border, sat((noise_q * gain) >> 2, 16), pixel_q)
    return pixel_i.astype(np.int64), pixel_q.astype(np.int64)


def bin_frame(pixel):
    sums = pixel.reshape(ROWS, 4, COLUMNS, 4).sum(axis=(1, 3))
    return rnd(sums, 4)


# stray map

def border_mask(rows, columns):
    mask = np.zeros((rows, columns), dtype=bool)
    mask[0, :] = True
    mask[-1, :] = True
    mask[:, 0] = True
    mask[:, -1] = True
    return mask


def filter_pass(value_i, value_q, tap_i, tap_q, axis, width):
    length = value_i.shape[axis]
    pad = [(0, 0), (0, 0)]
    pad[axis] = (TAPS - 1, TAPS - 1)
    padded_i = np.pad(value_i, pad)
    padded_q = np.pad(value_q, pad)

    def window(padded, offset):
        start = TAPS - 1 + offset
        if axis == 0:
            return padded[start:start + length, :]
        return padded[:, start:start + length]

    acc_i = int(tap_i[0]) * value_i - int(tap_q[0]) * value_q
    acc_q = int(tap_i[0]) * value_q + int(tap_q[0]) * value_i
    for t in range(1, TAPS):
        pair_i = window(padded_i, -t) + window(padded_i, t)
        pair_q = window(padded_q, -t) + window(padded_q, t)
        acc_i = acc_i + int(tap_i[t]) * pair_i - int(tap_q[t]) * pair_q
        acc_q = acc_q + int(tap_i[t]) * pair_q + int(tap_q[t]) * pair_i

    result_i = rnd(acc_i, 9)
    result_q = rnd(acc_q, 9)
    clipped = int(np.count_nonzero(result_i != sat(result_i, width)))
    clipped += int(np.count_nonzero(result_q != sat(result_q, width)))
    return sat(result_i, width), sat(result_q, width), clipped


def stray_map(bin_i, bin_q, taps, stats=None):
    """taps[r, k, t, component], k 0 column and 1 row, component 0 I and 1 Q"""
    mask = border_mask(*bin_i.shape)
    masked_i = np.where(mask, 0, bin_i).astype(np.int64)
    masked_q = np.where(mask, 0, bin_q).astype(np.int64)
    sum_i = np.zeros_like(masked_i)
    sum_q = np.zeros_like(masked_q)
    column_clipped = 0
    row_clipped = 0

    for rank_taps in taps:
        column_i, column_q, clipped = filter_pass(masked_i, masked_q, rank_taps[0, :, 0], rank_taps[0, :, 1], 0, 18)
        column_clipped += clipped
        row_i, row_q, clipped = filter_pass(column_i, column_q, rank_taps[1, :, 0], rank_taps[1, :, 1], 1, 16)
        row_clipped += clipped
        sum_i = sum_i + row_i
        sum_q = sum_q + row_q

    stray_i = sat(sum_i, 16)
    stray_q = sat(sum_q, 16)
    if stats is not None:
        stats["column_sat"] = column_clipped
        stats["row_sat"] = row_clipped
        stats["sum_sat"] = int(np.count_nonzero(stray_i != sum_i) + np.count_nonzero(stray_q != sum_q))
    return stray_i, stray_q


# scale

def scaled_stray(stray_i, stray_q, scale, stats=None):
    scale_i, scale_q = scale
    rounded_i = rnd(stray_i * scale_i - stray_q * scale_q, 13)
    rounded_q = rnd(stray_i * scale_q + stray_q * scale_i, 13)
    scaled_i = sat(rounded_i, 16)
    scaled_q = sat(rounded_q, 16)
    if stats is not None:
        stats["scaled_sat"] = int(np.count_nonzero(scaled_i != rounded_i) + np.count_nonzero(scaled_q != rounded_q))
    return scaled_i, scaled_q


# fit

def fit_sums(stray_i, stray_q, measured_i, measured_q):
    mask = border_mask(*stray_i.shape)
    s_i = [int(v) for v in stray_i[mask]]
    s_q = [int(v) for v in stray_q[mask]]
    m_i = [int(v) for v in measured_i[mask]]
    m_q = [int(v) for v in measured_q[mask]]
    numerator_i = sum(a * c + b * d for a, b, c, d in zip(s_i, s_q, m_i, m_q))
    numerator_q = sum(a * d - b * c for a, b, c, d in zip(s_i, s_q, m_i, m_q))
    denominator = sum(a * a + b * b for a, b in zip(s_i, s_q))
    return numerator_i, numerator_q, denominator


def divide(numerator, denominator):
    if abs(numerator) >= 4 * denominator:
        return (32767 if numerator > 0 else -32768), True
    quotient = (abs(numerator) << 13) // denominator
    return (quotient if numerator >= 0 else -quotient), False


def fit_scale(numerator_i, numerator_q, denominator, previous):
    if denominator == 0:
        return previous, True, False
    scale_i, saturated_i = divide(numerator_i, denominator)
    scale_q, saturated_q = divide(numerator_q, denominator)
    return (scale_i, scale_q), False, saturated_i or saturated_q


# A lead fault discards the frame's fit only inside the fit window, which closes as the last stray bin of
# row 119 leaves the row engine. A fault while the finished sums are divided leaves the fit standing.
FAULT_PLACES = ("window", "divider")


def frame_fit(numerator_i, numerator_q, denominator, previous, fault=None):
    if fault == "window":
        return previous, False, False
    return fit_scale(numerator_i, numerator_q, denominator, previous)


# correction

def upsample_weights(count, bins):
    position = np.arange(count) - 2
    index = position // 4
    fraction = position - 4 * index
    near = np.clip(index, 0, bins - 1)
    far = np.clip(index + 1, 0, bins - 1)
    return near, far, 7 - 2 * fraction, 2 * fraction + 1


def upsample(scaled_i, scaled_q):
    row_near, row_far, a0, a1 = upsample_weights(HEIGHT, ROWS)
    column_near, column_far, b0, b1 = upsample_weights(WIDTH, COLUMNS)
    result = []
    for table in (scaled_i, scaled_q):
        table = table.astype(np.int64)
        total = (a0[:, None] * b0[None, :] * table[np.ix_(row_near, column_near)]
                 + a0[:, None] * b1[None, :] * table[np.ix_(row_near, column_far)]
                 + a1[:, None] * b0[None, :] * table[np.ix_(row_far, column_near)]
                 + a1[:, None] * b1[None, :] * table[np.ix_(row_far, column_far)])
        result.append(rnd(total, 6))
    return result[0], result[1]


def upsample_pixel(scaled_i, scaled_q, y, x):
    r = (y - 2) // 4
    d = (y - 2) - 4 * r
    c = (x - 2) // 4
    e = (x - 2) - 4 * c
    r0, r1 = min(max(r, 0), ROWS - 1), min(max(r + 1, 0), ROWS - 1)
    c0, c1 = min(max(c, 0), COLUMNS - 1), min(max(c + 1, 0), COLUMNS - 1)
    a0, a1, b0, b1 = 7 - 2 * d, 2 * d + 1, 7 - 2 * e, 2 * e + 1
    result = []
    for table in (scaled_i, scaled_q):
        total = (a0 * b0 * int(table[r0, c0]) + a0 * b1 * int(table[r0, c1])
                 + a1 * b0 * int(table[r1, c0]) + a1 * b1 * int(table[r1, c1]))
        result.append(rnd(total, 6))
    return result[0], result[1]


def correct(lag_i, lag_q, scaled_i, scaled_q):
    stray_i, stray_q = upsample(scaled_i, scaled_q)
    return sat(lag_i - stray_i, 16), sat(lag_q - stray_q, 16)


# files

def read_case(path):
    case = {"seed": 0, "shift": 0, "dc_i": 0, "dc_q": 0, "border": "same", "border_i": 0,
            "border_q": 0, "border_gain": 0, "frames": 1, "taps": None, "taps_from": None, "lead_fault": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            if key not in case:
                raise ValueError(f"{path}:{number}: unknown key {key}")
            if key == "border":
                if words[1:] not in (["same"], ["const"], ["scaled"]):
                    raise ValueError(f"{path}:{number}: border must be same, const or scaled")
                case[key] = words[1]
            elif key == "taps":
                case[key] = words[1]
            elif key == "taps_from":
                case[key] = (int(words[1]), words[2])
            elif key == "lead_fault":
                if len(words) != 3 or words[2] not in FAULT_PLACES:
                    raise ValueError(f"{path}:{number}: expected lead_fault FRAME window|divider")
                case[key] = (int(words[1]), words[2])
            else:
                if len(words) != 2:
                    raise ValueError(f"{path}:{number}: expected one value")
                case[key] = int(words[1])

    limits = {"seed": (0, 255), "shift": (0, 15), "frames": (1, 32), "dc_i": (-32768, 32767),
              "dc_q": (-32768, 32767), "border_i": (-32768, 32767), "border_q": (-32768, 32767),
              "border_gain": (-32768, 32767)}
    for key, (low, high) in limits.items():
        if not low <= case[key] <= high:
            raise ValueError(f"{path}: {key} {case[key]} outside {low}..{high}")
    if case["taps"] is None:
        raise ValueError(f"{path}: no taps file")
    return case


def read_taps(path):
    taps = np.zeros((MAX_RANK, 2, TAPS, 2), dtype=np.int64)
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            rank, kernel, tap, value_i, value_q = (int(word) for word in words)
            if not (0 <= rank < MAX_RANK and kernel in (0, 1) and 0 <= tap < TAPS):
                raise ValueError(f"{path}:{number}: bad tap index")
            if not (-512 <= value_i <= 511 and -512 <= value_q <= 511):
                raise ValueError(f"{path}:{number}: tap outside -512..511")
            if (rank, kernel, tap) in seen:
                raise ValueError(f"{path}:{number}: tap given twice")
            seen.add((rank, kernel, tap))
            taps[rank, kernel, tap] = (value_i, value_q)
    if len(seen) != MAX_RANK * 2 * TAPS:
        raise ValueError(f"{path}: {len(seen)} taps, expected {MAX_RANK * 2 * TAPS}")
    return taps


def display_path(path):
    path = os.path.abspath(path)
    if path.startswith(REPOSITORY + os.sep):
        return os.path.relpath(path, REPOSITORY)
    return path


def write_taps_hex(path):
    taps = read_taps(path)
    target = os.path.splitext(path)[0] + ".taps.hex"
    with open(target, "w") as handle:
        handle.write(f"// generated by model/slc_model.py from {display_path(path)}\n")
        for rank in range(MAX_RANK):
            for kernel in range(2):
                for tap in range(TAPS):
                    value_i, value_q = (int(v) for v in taps[rank, kernel, tap])
                    handle.write(f"{((value_q & 0x3FF) << 16) | (value_i & 0x3FF):08x}\n")
    return target


def write_stray_hex(path, source, rank, scaled_i, scaled_q):
    words = ((scaled_q.astype(np.int64) & 0xFFFF) << 16) | (scaled_i.astype(np.int64) & 0xFFFF)
    lines = [f"// generated by model/slc_model.py from {source}, RANK {rank}"]
    lines.extend(f"{int(word):08x}" for word in words.reshape(-1))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# frame sequence

def run_case(path, rank, output):
    case = read_case(path)
    folder = os.path.dirname(os.path.abspath(path))
    name = os.path.splitext(os.path.basename(path))[0]
    first_taps = read_taps(os.path.join(folder, case["taps"]))[:rank]
    later_taps = None
    if case["taps_from"] is not None:
        later_taps = read_taps(os.path.join(folder, case["taps_from"][1]))[:rank]

    os.makedirs(output, exist_ok=True)
    fitted = (0, 0)
    active = (0, 0)
    fit_lines = []
    print(f"{name}: RANK {rank}, {case['frames']} frames")
    for frame in range(case["frames"]):
        taps = first_taps
        if later_taps is not None and frame >= case["taps_from"][0]:
            taps = later_taps

        pixel_i, pixel_q = frame_pixels(case, frame)
        bin_i = bin_frame(pixel_i)
        bin_q = bin_frame(pixel_q)
        stats = {}
        stray_i, stray_q = stray_map(bin_i, bin_q, taps, stats)

        scaled_i, scaled_q = scaled_stray(stray_i, stray_q, active, stats)
        write_stray_hex(os.path.join(output, f"{name}.f{frame}.hex"), display_path(path), rank, scaled_i, scaled_q)

        numerator_i, numerator_q, denominator = fit_sums(stray_i, stray_q, bin_i, bin_q)
        fault = None
        if case["lead_fault"] is not None and case["lead_fault"][0] == frame:
            fault = case["lead_fault"][1]
        fitted, d_zero, scale_sat = frame_fit(numerator_i, numerator_q, denominator, fitted, fault)
        fit_lines.append(f"{frame} {pack(*fitted):08x} {pack(*active):08x} {int(d_zero)} {int(scale_sat)}")

        mask = border_mask(ROWS, COLUMNS)
        print(f"  frame {frame}: N = ({numerator_i}, {numerator_q}), D = {denominator}"
              + (f", lead fault in the {fault}" if fault else ""))
        print(f"    fitted {pack(*fitted):08x} = {fitted[0] / 8192:+.4f} {fitted[1] / 8192:+.4f}j, "
              f"active {pack(*active):08x} = {active[0] / 8192:+.4f} {active[1] / 8192:+.4f}j, "
              f"d_zero {int(d_zero)}, scale_sat {int(scale_sat)}")
        print(f"    stray map I {int(stray_i.min())}..{int(stray_i.max())}, Q {int(stray_q.min())}..{int(stray_q.max())}, "
              f"border |S| max {int(np.max(np.hypot(stray_i[mask], stray_q[mask])))}, "
              f"scaled nonzero {int(np.count_nonzero(scaled_i) + np.count_nonzero(scaled_q))}")
        print(f"    saturated: column {stats['column_sat']}, row {stats['row_sat']}, "
              f"rank sum {stats['sum_sat']}, scaled {stats['scaled_sat']}")
        active = fitted

    with open(os.path.join(output, f"{name}.fit"), "w") as handle:
        handle.write("\n".join(fit_lines) + "\n")


# self-test

def reference_rnd(x, n):
    value = Fraction(abs(x), 1 << n) + Fraction(1, 2)
    return math.floor(value) if x >= 0 else -math.floor(value)


def reference_sat(x, width):
    if x > 2 ** (width - 1) - 1:
        return 2 ** (width - 1) - 1
    if x < -2 ** (width - 1):
        return -2 ** (width - 1)
    return x


def reference_stray(bin_i, bin_q, taps):
    rows, columns = len(bin_i), len(bin_i[0])

    def masked(q, c):
        if q <= 0 or q >= rows - 1 or c <= 0 or c >= columns - 1:
            return 0, 0
        return int(bin_i[q][c]), int(bin_q[q][c])

    def product(tap, value):
        return (tap[0] * value[0] - tap[1] * value[1], tap[0] * value[1] + tap[1] * value[0])

    result = [[(0, 0)] * columns for _ in range(rows)]
    for rank_taps in taps:
        column_taps = [(int(rank_taps[0, t, 0]), int(rank_taps[0, t, 1])) for t in range(TAPS)]
        row_taps = [(int(rank_taps[1, t, 0]), int(rank_taps[1, t, 1])) for t in range(TAPS)]
        column = [[None] * columns for _ in range(rows)]
        for q in range(rows):
            for c in range(columns):
                total = [0, 0]
                for t in range(TAPS):
                    if t == 0:
                        pair = masked(q, c)
                    else:
                        above, below = masked(q - t, c), masked(q + t, c)
                        pair = (above[0] + below[0], above[1] + below[1])
                    part = product(column_taps[t], pair)
                    total = [total[0] + part[0], total[1] + part[1]]
                column[q][c] = tuple(reference_sat(reference_rnd(v, 9), 18) for v in total)

        def column_at(q, c):
            return column[q][c] if 0 <= c < columns else (0, 0)

        for q in range(rows):
            for c in range(columns):
                total = [0, 0]
                for t in range(TAPS):
                    if t == 0:
                        pair = column_at(q, c)
                    else:
                        left, right = column_at(q, c - t), column_at(q, c + t)
                        pair = (left[0] + right[0], left[1] + right[1])
                    part = product(row_taps[t], pair)
                    total = [total[0] + part[0], total[1] + part[1]]
                row = [reference_sat(reference_rnd(v, 9), 16) for v in total]
                result[q][c] = (result[q][c][0] + row[0], result[q][c][1] + row[1])
    return [[tuple(reference_sat(v, 16) for v in bin_value) for bin_value in line] for line in result]


def reference_pixel(case, frame, y, x):
    def scalar_mix(v):
        v ^= v >> 16
        v = (v * 0x7FEB352D) % 2 ** 32
        v ^= v >> 15
        v = (v * 0x846CA68B) % 2 ** 32
        v ^= v >> 16
        return v

    n = scalar_mix((case["seed"] << 24) ^ (frame << 19) ^ (y << 10) ^ x)
    noise_i = to_signed16(n) >> case["shift"]
    noise_q = to_signed16(n >> 16) >> case["shift"]
    if x < 4 or x >= 636 or y < 4 or y >= 476:
        if case["border"] == "const":
            return case["border_i"], case["border_q"]
        if case["border"] == "scaled":
            gain = case["border_gain"]
            return reference_sat((noise_i * gain) >> 2, 16), reference_sat((noise_q * gain) >> 2, 16)
    return reference_sat(case["dc_i"] + noise_i, 16), reference_sat(case["dc_q"] + noise_q, 16)


def selftest():
    failures = []

    def check(name, good):
        print(f"  {'pass' if good else 'FAIL'}  {name}")
        if not good:
            failures.append(name)

    generator = random.Random(7)
    print("self-test")

    # rounding edges
    rounding_cases = [(0, 4, 0), (7, 4, 0), (8, 4, 1), (9, 4, 1), (24, 4, 2), (23, 4, 1), (-7, 4, 0),
                      (-8, 4, -1), (-9, 4, -1), (-24, 4, -2), (-23, 4, -1), (255, 9, 0), (256, 9, 1),
                      (-256, 9, -1), (-255, 9, 0), (768, 9, 2), (-768, 9, -2), (4095, 13, 0),
                      (4096, 13, 1), (-4096, 13, -1), (12288, 13, 2), (-12288, 13, -2), (32, 6, 1),
                      (-32, 6, -1), (31, 6, 0), (-31, 6, 0), (524272, 4, 32767), (-524288, 4, -32768),
                      (524280, 4, 32768), (-524280, 4, -32768)]
    saturation_cases = [(32767, 16, 32767), (32768, 16, 32767), (-32768, 16, -32768), (-32769, 16, -32768),
                        (131071, 18, 131071), (131072, 18, 131071), (-131072, 18, -131072),
                        (-131073, 18, -131072), (0, 16, 0), (10 ** 12, 16, 32767), (-10 ** 12, 16, -32768)]
    check("rnd ties and edges (integer)", all(rnd(x, n) == want for x, n, want in rounding_cases))
    check("rnd ties and edges (array)",
          all(int(rnd(np.array([x], dtype=np.int64), n)[0]) == want for x, n, want in rounding_cases))
    check("sat edges (integer)", all(sat(x, w) == want for x, w, want in saturation_cases))
    check("sat edges (array)",
          all(int(sat(np.array([x], dtype=np.int64), w)[0]) == want for x, w, want in saturation_cases))
    values = [generator.randint(-2 ** 34, 2 ** 34) for _ in range(4000)]
    values += [k * 2 ** 8 + s for k in range(-40, 40) for s in (-1, 0, 1)]
    array = np.array(values, dtype=np.int64)
    check("rnd against exact fractions",
          all(int(got) == reference_rnd(v, n) for n in (4, 6, 9, 13) for v, got in zip(values, rnd(array, n))))

    # scene and binning
    scene_cases = [{"seed": 1, "shift": 2, "dc_i": 0, "dc_q": 0, "border": "same", "border_i": 0,
                    "border_q": 0, "border_gain": 0},
                   {"seed": 200, "shift": 13, "dc_i": 32000, "dc_q": -32000, "border": "scaled",
                    "border_i": 0, "border_q": 0, "border_gain": -30000},
                   {"seed": 255, "shift": 0, "dc_i": -100, "dc_q": 100, "border": "const",
                    "border_i": -32768, "border_q": 32767, "border_gain": 0}]
    good = True
    binned = True
    for case in scene_cases:
        frame = generator.randint(0, 31)
        pixel_i, pixel_q = frame_pixels(case, frame)
        points = [(0, 0), (3, 639), (4, 4), (479, 635), (476, 3), (239, 320)]
        points += [(generator.randrange(HEIGHT), generator.randrange(WIDTH)) for _ in range(300)]
        for y, x in points:
            good &= (int(pixel_i[y, x]), int(pixel_q[y, x])) == reference_pixel(case, frame, y, x)
        bin_i = bin_frame(pixel_i)
        for q, c in [(0, 0), (119, 159), (60, 80)] + [(generator.randrange(ROWS), generator.randrange(COLUMNS)) for _ in range(50)]:
            total = sum(reference_pixel(case, frame, 4 * q + j, 4 * c + i)[0] for j in range(4) for i in range(4))
            binned &= int(bin_i[q, c]) == reference_rnd(total, 4)
    check("scene against scalar formula", good)
    check("binning against scalar sum", binned)

    # column and row passes
    for trial, (rows, columns, extreme) in enumerate([(24, 40, False), (37, 21, False), (20, 34, True)]):
        rank = 3
        if extreme:
            bin_i = np.array([[generator.choice((-32768, 32767, 32000, -31000)) for _ in range(columns)] for _ in range(rows)])
            bin_q = np.array([[generator.choice((-32768, 32767, 30000, -32000)) for _ in range(columns)] for _ in range(rows)])
            taps = np.array([[[[generator.choice((-512, 511, 400)) for _ in range(2)] for _ in range(TAPS)]
                              for _ in range(2)] for _ in range(rank)])
        else:
            bin_i = np.array([[generator.randint(-32768, 32767) for _ in range(columns)] for _ in range(rows)])
            bin_q = np.array([[generator.randint(-32768, 32767) for _ in range(columns)] for _ in range(rows)])
            taps = np.array([[[[generator.randint(-512, 511) >> 3 for _ in range(2)] for _ in range(TAPS)]
                              for _ in range(2)] for _ in range(rank)])
        stats = {}
        stray_i, stray_q = stray_map(bin_i.astype(np.int64), bin_q.astype(np.int64), taps, stats)
        expected = reference_stray(bin_i.tolist(), bin_q.tolist(), taps)
        same = all((int(stray_i[q, c]), int(stray_q[q, c])) == expected[q][c]
                   for q in range(rows) for c in range(columns))
        label = f"passes against direct loop, {rows} x {columns} bins, rank {rank}"
        if extreme:
            label += f", saturating (column {stats['column_sat']}, row {stats['row_sat']}, sum {stats['sum_sat']})"
            same &= stats["column_sat"] > 0 and stats["row_sat"] > 0 and stats["sum_sat"] > 0
        check(label, same)

    # scaled stray
    stray_i = np.array([generator.randint(-32768, 32767) for _ in range(2000)] + [32767, -32768, 4096, -4096])
    stray_q = np.array([generator.randint(-32768, 32767) for _ in range(2000)] + [-32768, 32767, 4096, 4096])
    good = True
    for scale in [(8192, 0), (32767, 32767), (-32768, -32768), (1, -1), (4096, -4096), (-1234, 567)]:
        scaled_i, scaled_q = scaled_stray(stray_i, stray_q, scale)
        for k in range(len(stray_i)):
            a, b = int(stray_i[k]), int(stray_q[k])
            want_i = reference_sat(reference_rnd(a * scale[0] - b * scale[1], 13), 16)
            want_q = reference_sat(reference_rnd(a * scale[1] + b * scale[0], 13), 16)
            good &= (int(scaled_i[k]), int(scaled_q[k])) == (want_i, want_q)
    check("scaled stray against exact products", good)

    # divider
    def reference_divide(numerator, denominator):
        quotient = Fraction(numerator * 8192, denominator)
        if abs(quotient) >= 32768:
            return (32767 if numerator > 0 else -32768), True
        return math.trunc(quotient), False

    pairs = [(0, 1), (1, 1), (-1, 1), (3, 1), (4, 1), (-4, 1), (-3, 1), (4 * 10 ** 9 - 1, 10 ** 9),
             (4 * 10 ** 9, 10 ** 9), (-4 * 10 ** 9 + 1, 10 ** 9), (-4 * 10 ** 9, 10 ** 9), (1, 3), (-1, 3),
             (2 ** 41, 2 ** 39 + 1), (-(2 ** 41), 2 ** 39 + 1), (5, 8192 * 5 + 1), (-5, 8192 * 5 + 1)]
    for _ in range(20000):
        denominator = generator.randint(1, 2 ** generator.randint(1, 42))
        numerator = generator.randint(-6 * denominator, 6 * denominator)
        pairs.append((numerator, denominator))
    check("divider against exact fractions", all(divide(n, d) == reference_divide(n, d) for n, d in pairs))
    check("divider keeps the scale on D = 0", fit_scale(5, -5, 0, (123, -456)) == ((123, -456), True, False))
    check("divider flags either saturated component",
          fit_scale(8, 0, 2, (0, 0)) == ((32767, 0), False, True)
          and fit_scale(0, -8, 2, (0, 0)) == ((0, -32768), False, True))
    check("lead fault in the fit window keeps the scale, one in the divider does not",
          frame_fit(8, 0, 2, (12, -34), "window") == ((12, -34), False, False)
          and frame_fit(0, 0, 0, (12, -34), "window") == ((12, -34), False, False)
          and frame_fit(3, -5, 4, (12, -34), "divider") == fit_scale(3, -5, 4, (12, -34))
          and frame_fit(8, 0, 2, (12, -34), "divider") == ((32767, 0), False, True))

    # fit sums
    stray_i = np.array([[generator.randint(-32768, 32767) for _ in range(COLUMNS)] for _ in range(ROWS)])
    stray_q = np.array([[generator.randint(-32768, 32767) for _ in range(COLUMNS)] for _ in range(ROWS)])
    measured_i = np.array([[generator.randint(-32768, 32767) for _ in range(COLUMNS)] for _ in range(ROWS)])
    measured_q = np.array([[generator.randint(-32768, 32767) for _ in range(COLUMNS)] for _ in range(ROWS)])
    n_i, n_q, d = 0, 0, 0
    count = 0
    for q in range(ROWS):
        for c in range(COLUMNS):
            if q in (0, ROWS - 1) or c in (0, COLUMNS - 1):
                a, b = int(stray_i[q, c]), int(stray_q[q, c])
                m, p = int(measured_i[q, c]), int(measured_q[q, c])
                n_i += a * m + b * p
                n_q += a * p - b * m
                d += a * a + b * b
                count += 1
    check("fit sums over 556 border bins", count == 556 and fit_sums(stray_i, stray_q, measured_i, measured_q) == (n_i, n_q, d))

    # upsampling
    table_i = np.array([[generator.randint(-32768, 32767) for _ in range(COLUMNS)] for _ in range(ROWS)])
    table_q = np.array([[generator.randint(-32768, 32767) for _ in range(COLUMNS)] for _ in range(ROWS)])
    up_i, up_q = upsample(table_i, table_q)
    points = [(y, x) for y in list(range(8)) + list(range(472, 480)) for x in range(WIDTH)]
    points += [(y, x) for y in range(HEIGHT) for x in list(range(8)) + list(range(632, 640))]
    points += [(generator.randrange(HEIGHT), generator.randrange(WIDTH)) for _ in range(3000)]
    check("upsampling against per-pixel formula",
          all((int(up_i[y, x]), int(up_q[y, x])) == upsample_pixel(table_i, table_q, y, x) for y, x in points))
    flat_i, flat_q = upsample(np.full((ROWS, COLUMNS), -1234), np.full((ROWS, COLUMNS), 32767))
    check("upsampling a flat map returns it", bool(np.all(flat_i == -1234) and np.all(flat_q == 32767)))
    corner = upsample_pixel(table_i, table_q, 0, 0)
    want = reference_rnd(64 * int(table_i[0, 0]), 6)
    check("upsampling clamps at the corner", corner[0] == want)
    lag_i = np.full((HEIGHT, WIDTH), -32768)
    lag_q = np.full((HEIGHT, WIDTH), 32767)
    out_i, out_q = correct(lag_i, lag_q, np.full((ROWS, COLUMNS), 5), np.full((ROWS, COLUMNS), -5))
    check("output saturates", bool(np.all(out_i == -32768) and np.all(out_q == 32767)))

    print(f"self-test {'failed: ' + ', '.join(failures) if failures else 'passed'}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="bit-exact model of the stray-light correction macro")
    parser.add_argument("--rank", type=int, help="number of ranks, 1 to 6")
    parser.add_argument("--out", help="folder for the expected files (default tests/cases/expected)")
    parser.add_argument("--taps-hex", action="store_true", help="write NAME.taps.hex beside each NAME.taps given")
    parser.add_argument("--selftest", action="store_true", help="check the model against direct loops")
    parser.add_argument("files", nargs="*", help="case files (.case) or, with --taps-hex, taps files (.taps)")
    arguments = parser.parse_args()

    if arguments.selftest:
        return 0 if selftest() else 1

    if arguments.taps_hex:
        for path in arguments.files:
            print(f"wrote {display_path(write_taps_hex(path))}")
        return 0

    if arguments.rank is None or not 1 <= arguments.rank <= MAX_RANK:
        parser.error("--rank 1..6 is needed to run cases")
    if not arguments.files:
        parser.error("no case file given")
    output = arguments.out or os.path.join(REPOSITORY, "tests", "cases", "expected")
    for path in arguments.files:
        run_case(path, arguments.rank, output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
