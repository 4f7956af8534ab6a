#!/usr/bin/env python3
"""Stimulus and expected results for the stream-path unit benches.

Usage: stream_cases.py UNIT FOLDER [--seed N] [--corrupt]

--corrupt flips one expected value, so that a bench can be seen to fail.
"""

import argparse
import os
import random

WIDTH = 640
HEIGHT = 480
ROWS = 120
COLUMNS = 160
LINE_CYCLES = 800


def rnd(x, n):
    if x >= 0:
        return (x + (1 << (n - 1))) >> n
    return -((-x + (1 << (n - 1))) >> n)


def sat(x, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, x))


def s16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# streams

def random_pixel(rng):
    pick = rng.random()
    if pick < 0.05:
        return pack(rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    return pack(rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def spread(beats, cycles, rng, mode):
    """Cycles of one line: beats is a list of (user, last, data); mode 'burst', 'gaps' or 'tight'."""
    out = []
    if mode == "burst":
        gaps = [0] * len(beats)
        idle = max(cycles - len(beats), 4)
    elif mode == "tight":
        gaps = [0] * len(beats)
        idle = 4
    else:
        spare = max(cycles - 4 - len(beats), 0)
        gaps = [0] * len(beats)
        for _ in range(spare):
            gaps[rng.randrange(1, len(beats)) if len(beats) > 1 else 0] += 1
        idle = max(cycles - len(beats) - spare, 4)
    for (user, last, data), gap in zip(beats, gaps):
        out.extend([(0, 0, 0, rng.getrandbits(32))] * gap)
        out.append((1, user, last, data))
    out.extend([(0, 0, 0, 0)] * idle)
    return out


def frame_lines(rng, lines=HEIGHT, tuser=True, pixel=None):
    """Beats of a frame as a list of lines, each a list of (user, last, data)."""
    pixel = pixel or (lambda y, x: random_pixel(rng))
    result = []
    for y in range(lines):
        line = []
        for x in range(WIDTH):
            line.append((1 if (tuser and x == 0 and y == 0) else 0, 1 if x == WIDTH - 1 else 0, pixel(y, x)))
        result.append(line)
    return result


def intake_model(cycles):
    """Per cycle of input: the intake's outputs for it (appearing two edges later)."""
    open_ok = False
    next_x = 0
    next_y = 0
    result = []
    for valid, user, last, data in cycles:
        entry = dict(valid=valid, user=user, last=last, data=data, good=0, x=0, y=0,
                     start=0, whole=0, fault=0)
        if valid:
            misplaced = user and open_ok and not (next_x == 0 and next_y == HEIGHT)
            base = bool(user) or open_ok
            x, y = (0, 0) if user else (next_x, next_y)
            check = base and (y == HEIGHT or (last and x != WIDTH - 1) or (not last and x == WIDTH - 1))
            good = base and not check
            entry.update(good=int(good), x=x, y=y, start=int(bool(user)),
                         whole=int(good and last and y == HEIGHT - 1), fault=int(misplaced or check))
            open_ok = good
            if last:
                next_x, next_y = 0, (y + 1) & 0x1FF
            else:
                next_x, next_y = (x + 1) & 0x3FF, y
        entry["ok"] = int(open_ok)
        result.append(entry)
    return result


def build_frames(rng, plan):
    """plan: list of (lines, mode, cycles) per line group; returns the cycle list."""
    cycles = []
    for lines, mode, per_line in plan:
        for line in lines:
            cycles.extend(spread(line, per_line, rng, mode))
    return cycles


def mixed_frame(rng, frame_lines_list, first_tight=0):
    cycles = []
    for y, line in enumerate(frame_lines_list):
        if y < first_tight:
            mode = "tight"
        else:
            mode = ["gaps", "burst", "gaps", "tight"][rng.randrange(4)] if y % 7 else "burst"
        cycles.extend(spread(line, LINE_CYCLES, rng, mode))
    return cycles


def blank(count):
    return [(0, 0, 0, 0)] * count


def stream_scenarios(rng, small=False):
    """A stream with whole frames and each kind of framing fault."""
    cycles = blank(6)
    # whole frame
    cycles += mixed_frame(rng, frame_lines(rng))
    cycles += blank(40 * LINE_CYCLES if not small else 300)
    # short line on line 9, rest of the frame faulty
    lines = frame_lines(rng)
    lines[9] = lines[9][:300]
    lines[9][-1] = (0, 1, lines[9][-1][2])
    cycles += mixed_frame(rng, lines[:30])
    # misplaced TUSER on line 5, x = 50, of a new frame
    lines = frame_lines(rng, lines=12)
    cycles += mixed_frame(rng, lines[:5])
    tail = frame_lines(rng)
    first = tail[0]
    cut = [(0, 0, random_pixel(rng)) for _ in range(50)]
    cycles += spread(cut + first, LINE_CYCLES + 100, rng, "gaps")
    # long line on line 3 of that frame (beat 639 without TLAST, 20 more beats then TLAST)
    cycles += mixed_frame(rng, tail[1:3])
    long_line = [(0, 0, random_pixel(rng)) for _ in range(660)]
    long_line[-1] = (0, 1, long_line[-1][2])
    cycles += spread(long_line, LINE_CYCLES + 40, rng, "gaps")
    cycles += mixed_frame(rng, tail[4:8])
    # whole frame, then a line after line 479
    cycles += mixed_frame(rng, frame_lines(rng), first_tight=3)
    cycles += spread([(0, 1 if x == 639 else 0, random_pixel(rng)) for x in range(WIDTH)], LINE_CYCLES, rng, "gaps")
    cycles += blank(200)
    # TUSER right at the start of a line after a whole frame, continuous beats
    cycles += mixed_frame(rng, frame_lines(rng, lines=HEIGHT))
    cycles += mixed_frame(rng, frame_lines(rng, lines=20))
    cycles += blank(40)
    return cycles


# intake

def case_intake(folder, rng, corrupt):
    cycles = stream_scenarios(rng)
    model = intake_model(cycles)
    with open(os.path.join(folder, "stimulus.txt"), "w") as f:
        for valid, user, last, data in cycles:
            f.write(f"{valid} {user} {last} {data:08x}\n")
    faults = 0
    with open(os.path.join(folder, "expected.txt"), "w") as f:
        for n, e in enumerate(model):
            if corrupt and n == 5000:
                e["x"] ^= 1
                e["good"] = 1
            faults += e["fault"]
            f.write("{valid} {user} {last} {good} {x:03x} {y:03x} {start} {ok} {whole} {fault} {data:08x}\n".format(**e))
    print(f"intake: {len(cycles)} cycles, {faults} faults")


# binning

def case_binning(folder, rng, corrupt):
    cycles = stream_scenarios(rng)
    model = intake_model(cycles)
    partial_i = {}
    partial_q = {}
    writes = []
    rows = []
    slot = 0
    for e in model:
        if not e["good"]:
            continue
        x, y = e["x"], e["y"]
        c, q = x // 4, y // 4
        if y % 4 == 0 and x % 4 == 0:
            partial_i[c] = 0
            partial_q[c] = 0
        partial_i[c] += s16(e["data"])
        partial_q[c] += s16(e["data"] >> 16)
        if y % 4 == 3 and x % 8 == 7:
            w = x // 8
            word = 0
            for k, col in enumerate((2 * w, 2 * w + 1)):
                word |= pack(rnd(partial_i[col], 4), rnd(partial_q[col], 4)) << (32 * k)
            writes.append((w % 5, 16 * slot + w // 5, word))
        if y % 4 == 3 and x == WIDTH - 1:
            rows.append((q, slot))
            slot = (slot + 1) % 32
    if corrupt:
        macro, addr, word = writes[100]
        writes[100] = (macro, addr, word ^ (1 << 40))
    with open(os.path.join(folder, "stimulus.txt"), "w") as f:
        for valid, user, last, data in cycles:
            f.write(f"{valid} {user} {last} {data:08x}\n")
    with open(os.path.join(folder, "writes.txt"), "w") as f:
        for macro, addr, word in writes:
            f.write(f"{macro} {addr:03x} {word:016x}\n")
    with open(os.path.join(folder, "rows.txt"), "w") as f:
        for q, s in rows:
            f.write(f"{q:02x} {s:02x}\n")
    print(f"binning: {len(cycles)} cycles, {len(writes)} writes, {len(rows)} rows")


# scale

def case_scale(folder, rng, corrupt):
    lines = []
    expected = []
    scales = [(8192, 0), (0, 8192), (-32768, -32768), (32767, 32767), (0, 0), (5000, -3000)]
    count = 0
    for trial in range(4000):
        if trial % 500 == 0 or rng.random() < 0.02:
            scale = rng.choice(scales) if rng.random() < 0.5 else (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        s_i = rng.choice([-32768, 32767, rng.randint(-32768, 32767), rng.randint(-300, 300)])
        s_q = rng.choice([-32768, 32767, rng.randint(-32768, 32767), rng.randint(-300, 300)])
        row = rng.randrange(ROWS)
        col = trial % COLUMNS
        frame = rng.randrange(4)
        k_i, k_q = scale
        t_i = sat(rnd(s_i * k_i - s_q * k_q, 13), 16)
        t_q = sat(rnd(s_i * k_q + s_q * k_i, 13), 16)
        if corrupt and trial == 777:
            t_i ^= 4
        lines.append(f"1 {row:02x} {col:02x} {frame} {pack(s_i, s_q):08x} {pack(k_i, k_q):08x}")
        expected.append(f"{row % 4} {col:02x} {pack(t_i, t_q):08x} {int(col == 159)} {row:02x} {frame}")
        count += int(col == 159)
        for _ in range(15 + rng.choice([0, 0, 0, 1, 5])):
            lines.append(f"0 {rng.randrange(128):02x} {rng.randrange(256):02x} 0 {rng.getrandbits(32):08x} {rng.getrandbits(32):08x}")
    lines += ["0 00 00 0 00000000 00000000"] * 20
    with open(os.path.join(folder, "stimulus.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "expected.txt"), "w") as f:
        f.write("\n".join(expected) + "\n")
    with open(os.path.join(folder, "counts.txt"), "w") as f:
        f.write(f"{count}\n")
    print(f"scale: {len(expected)} bins")


# fit

def fit_divide(n, d):
    if abs(n) >= 4 * d:
        return (32767 if n > 0 else -32768), True
    quotient = (abs(n) << 13) // d
    return (quotient if n >= 0 else -quotient), False


def case_fit(folder, rng, corrupt):
    buffer = [[rng.getrandbits(64) for _ in range(512)] for _ in range(5)]
    lines = []
    scale = (0, 0)
    done = d_zero = saturated = 0

    def idle(count, busy_rate=0.3):
        for _ in range(count):
            lines.append(f"0 00 00 00000000 00 0 0 {int(rng.random() < busy_rate)} 0 00000000")

    def measured(base, q, c):
        w = c // 2
        word = buffer[w % 5][16 * ((base + q) % 32) + w // 5]
        half = (word >> (32 * (c % 2))) & 0xFFFFFFFF
        return s16(half), s16(half >> 16)

    cases = ["random", "plus5", "minus5", "zero", "abort", "full", "third", "rotated", "random", "small"]
    for index, kind in enumerate(cases):
        base = rng.randrange(32)
        idle(10)
        lines.append(f"0 00 00 00000000 {base:02x} 1 0 0 0 00000000")
        idle(30)
        n_i = n_q = d = 0
        aborted = False
        for q in range(ROWS):
            for c in range(COLUMNS):
                border = q in (0, ROWS - 1) or c in (0, COLUMNS - 1)
                if not border and rng.random() > 0.01:
                    continue
                if kind == "zero":
                    s_i = s_q = 0
                elif kind in ("plus5", "minus5"):
                    m_i, m_q = measured(base, q, c)
                    s_i, s_q = (m_i // 5, m_q // 5) if kind == "plus5" else (-m_i // 5, -m_q // 5)
                elif kind == "third":
                    m_i, m_q = measured(base, q, c)
                    s_i, s_q = m_i // 3 + rng.randint(-50, 50), m_q // 3 + rng.randint(-50, 50)
                elif kind == "rotated":
                    m_i, m_q = measured(base, q, c)
                    s_i, s_q = m_q // 3 + rng.randint(-50, 50), -m_i // 3 + rng.randint(-50, 50)
                elif kind == "full":
                    s_i, s_q = rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
                elif kind == "small":
                    s_i, s_q = rng.randint(-2, 2), rng.randint(-2, 2)
                else:
                    s_i, s_q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
                if border and not aborted:
                    m_i, m_q = measured(base, q, c)
                    n_i += s_i * m_i + s_q * m_q
                    n_q += s_i * m_q - s_q * m_i
                    d += s_i * s_i + s_q * s_q
                lines.append(f"1 {q:02x} {c:02x} {pack(s_i, s_q):08x} {base:02x} 0 0 0 0 00000000")
                idle(15 + rng.choice([0, 0, 2]))
                if kind == "abort" and q == 60 and c == 159:
                    lines.append(f"0 00 00 00000000 {base:02x} 0 1 0 0 00000000")
                    aborted = True
        idle(120)
        if not aborted:
            if d == 0:
                d_zero += 1
            else:
                k_i, sat_i = fit_divide(n_i, d)
                k_q, sat_q = fit_divide(n_q, d)
                scale = (k_i, k_q)
                saturated += int(sat_i or sat_q)
            done += 1
        expect = pack(*scale)
        if corrupt and index == 2:
            expect ^= 1
        lines.append(f"0 00 00 00000000 00 0 0 0 1 {expect:08x}")
        print(f"fit case {kind}: N = {n_i}, {n_q}, D = {d}, scale {scale}")
    with open(os.path.join(folder, "stimulus.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "buffer.txt"), "w") as f:
        for macro in buffer:
            for word in macro:
                f.write(f"{word:016x}\n")
    with open(os.path.join(folder, "counts.txt"), "w") as f:
        f.write(f"{done} {d_zero} {saturated}\n")


# correction

def case_correction(folder, rng, corrupt):
    frames = 7
    lead_offset = 72 * LINE_CYCLES
    frame_cycles = 520 * LINE_CYCLES
    start = lead_offset + 2000
    total = start + frames * frame_cycles + 2000
    lag = [(0, 0, 0, 0)] * total
    cbw = [None] * total
    row_start = [None] * total
    lead_start = [0] * total
    lead_id = [0] * total
    lead_ok = [0] * total
    corr_en = [1] * total
    tuser_cycle = []

    # stray maps: one per frame, some with extreme values
    maps = []
    for f in range(frames):
        table = {}
        for q in range(ROWS):
            for c in range(COLUMNS):
                if f == 1 and rng.random() < 0.1:
                    table[q, c] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
                else:
                    table[q, c] = (rng.randint(-4000, 4000), rng.randint(-4000, 4000))
        maps.append(table)

    # lead frames: id steps one cycle after each lead TUSER
    lead_frame_ok_ranges = []
    for f in range(frames):
        lag_start = start + f * frame_cycles
        lead_tuser = lag_start - lead_offset
        lead_start[lead_tuser] = 1
        tuser_cycle.append(lag_start)
        ok_from = lead_tuser + 1
        ok_to = lead_tuser + frame_cycles
        if f == 3:
            ok_to = lead_tuser + 30 * LINE_CYCLES
        lead_frame_ok_ranges.append((ok_from, ok_to, (f + 1) % 4))
    for ok_from, ok_to, ident in lead_frame_ok_ranges:
        for n in range(ok_from, min(ok_to, total)):
            lead_ok[n] = 1
        for n in range(ok_from, total):
            lead_id[n] = ident

    # lag frames: lines 100..104 follow each other with four idle cycles only
    fault_frame = 4
    stop_frame = 5
    for f in range(frames):
        lines = frame_lines(rng)
        if f == fault_frame:
            lines[200] = lines[200][:333]
            lines[200][-1] = (0, 1, lines[200][-1][2])
        if f == stop_frame:
            lines = lines[:100]
            lines[99] = lines[99][:300]
        base = tuser_cycle[f]
        for y, line in enumerate(lines):
            if 100 <= y <= 104:
                mode, pitch = "tight", len(line) + 4
            elif f == 5 or y % 9 == 1:
                mode, pitch = "burst", LINE_CYCLES
            else:
                mode, pitch = "gaps", LINE_CYCLES
            chunk = spread(line, pitch, rng, mode)
            for k, item in enumerate(chunk[:pitch]):
                lag[base + k] = item
            base += pitch
    for n in range(tuser_cycle[2] + 200 * LINE_CYCLES, tuser_cycle[2] + 211 * LINE_CYCLES):
        corr_en[n] = 0

    # stray-row writes: row q of lead frame f starts at lag line 4q-9 of frame f
    skipped = (2, 37)
    for f in range(frames):
        ident = (f + 1) % 4
        for q in range(ROWS):
            n = tuser_cycle[f] + (4 * q - 9) * LINE_CYCLES + rng.randrange(100)
            row_start[n] = q % 4
            n += 60
            if (f, q) == skipped:
                continue
            for c in range(COLUMNS):
                t_i, t_q = maps[f][q, c]
                while cbw[n] is not None:
                    n += 1
                cbw[n] = (q % 4, c, pack(t_i, t_q), int(c == COLUMNS - 1), q, ident, f)
                n += 16 + rng.choice([0, 0, 1, 3])

    # slot 3 released early in frame 2 line 300 (row 75 still in use), then overwritten
    early = tuser_cycle[2] + 300 * LINE_CYCLES + 211
    row_start[early] = 3
    n = early + 3
    for k in range(40):
        while cbw[n] is not None:
            n += 1
        cbw[n] = (3, rng.randrange(160), rng.getrandbits(32), 0, 0, 0, 0)
        n += 16
    # the real row 79 start follows later and rewrites the slot

    # golden: intake, pairing, tags, fetch times
    model = intake_model(lag)
    tag = [None] * 4
    tag_history = [[] for _ in range(4)]

    def apply_tags(n):
        # events of cycle n, seen from cycle n+1; n counts correction cycles (stimulus index)
        for s in range(4):
            changed = False
            if row_start[n] == s:
                tag[s] = None
                changed = True
            elif cbw[n] is not None and cbw[n][3] and cbw[n][0] == s:
                tag[s] = (cbw[n][5], cbw[n][4], cbw[n][6])
                changed = True
            elif lag_tuser_b[n] and tag[s] is not None and tag[s][0] != lead_id[n]:
                tag[s] = None
                changed = True
            if changed:
                tag_history[s].append((n + 1, tag[s]))

    # the correction sees lag beat n at cycle n+2
    lag_tuser_b = [0] * (total + 3)
    for n, e in enumerate(model):
        if e["valid"] and e["start"]:
            lag_tuser_b[n + 2] = 1
    for n in range(total):
        apply_tags(n)

    def tag_at(s, cycle):
        value = None
        for when, t in tag_history[s]:
            if when <= cycle:
                value = t
            else:
                break
        return value

    def write_at(cycle, macros):
        return cycle < total and cbw[cycle] is not None and cbw[cycle][0] in macros

    expected = []
    lead_paired = False
    lag_paired = False
    lag_frame = 0
    missing_pulses = 0
    unpaired_pulses = 0
    line_cols = {}
    line_info = None
    cleared_upto = 0

    def line_rows(y):
        r = (y - 2) // 4
        d = (y - 2) - 4 * r
        return min(max(r, 0), ROWS - 1), min(max(r + 1, 0), ROWS - 1), d

    def fetch_value(cycle, frame, ra, rb, d, col):
        values = []
        miss = False
        for row in (ra, rb):
            t = tag_at(row % 4, cycle)
            if t is None or t[:2] != (frame, row):
                values.append((0, 0))
                miss = True
            else:
                values.append(maps[t[2]][row, col])
        a0, a1 = 7 - 2 * d, 2 * d + 1
        return (a0 * values[0][0] + a1 * values[1][0], a0 * values[0][1] + a1 * values[1][1], miss)

    for n, e in enumerate(model):
        b = n + 2
        # lead TUSERs of earlier cycles clear the paired flag
        while cleared_upto < min(b, total):
            if lead_start[cleared_upto]:
                lead_paired = False
            cleared_upto += 1
        if not e["valid"]:
            expected.append(None)
            continue
        cyc = min(b, total - 1)
        if e["start"]:
            pair = bool(lead_ok[cyc]) and not lead_paired
            if pair:
                lead_paired = True
            else:
                unpaired_pulses += 1
            lag_paired = pair
            lag_frame = lead_id[cyc]
        elif e["fault"]:
            lag_paired = False
        good = e["good"]
        x, y = e["x"], e["y"]
        if good and lag_paired and x == 0:
            ra, rb, d = line_rows(y)
            line_info = (ra, rb, d)
            line_cols = {col: fetch_value(b - 1, lag_frame, ra, rb, d, col) for col in (0, 1)}
        if good and lag_paired and x % 4 == 1 and x // 4 != COLUMNS - 1:
            ra, rb, d = line_info
            col = min(x // 4 + 2, COLUMNS - 1)
            issue = b + 1
            if write_at(issue, (ra % 4, rb % 4)):
                issue += 1
            line_cols[col] = fetch_value(issue, lag_frame, ra, rb, d, col)
        data = e["data"]
        if good and lag_paired and corr_en[cyc]:
            c0 = min(max((x - 2) // 4, 0), COLUMNS - 1)
            c1 = min(max((x - 2) // 4 + 1, 0), COLUMNS - 1)
            ee = (x - 2) - 4 * ((x - 2) // 4)
            b0, b1 = 7 - 2 * ee, 2 * ee + 1
            v0 = line_cols[c0]
            v1 = line_cols[c1]
            if v0[2] or v1[2]:
                missing_pulses += 1
            u_i = rnd(b0 * v0[0] + b1 * v1[0], 6)
            u_q = rnd(b0 * v0[1] + b1 * v1[1], 6)
            data = pack(sat(s16(data) - u_i, 16), sat(s16(data >> 16) - u_q, 16))
        expected.append((e["user"], e["last"], data))

    if corrupt:
        k = tuser_cycle[0] + 100 * LINE_CYCLES
        while expected[k] is None:
            k += 1
        u, l, dd = expected[k]
        expected[k] = (u, l, dd ^ 0x10000)

    with open(os.path.join(folder, "stimulus.txt"), "w") as f:
        for n in range(total):
            valid, user, last, data = lag[n]
            w = cbw[n] or (0, 0, 0, 0, 0, 0, 0)
            rs = row_start[n]
            f.write(f"{valid} {user} {last} {data:08x} {int(cbw[n] is not None)} {w[0]} {w[1]:02x} {w[2]:08x} "
                    f"{w[3]} {w[4]:02x} {w[5]} {int(rs is not None)} {rs or 0} {lead_id[n]} {lead_ok[n]} "
                    f"{lead_start[n]} {corr_en[n]}\n")
    with open(os.path.join(folder, "expected.txt"), "w") as f:
        for item in expected:
            if item is None:
                f.write("0 0 0 00000000\n")
            else:
                f.write(f"1 {item[0]} {item[1]} {item[2]:08x}\n")
    with open(os.path.join(folder, "counts.txt"), "w") as f:
        f.write(f"{missing_pulses} {unpaired_pulses}\n")
    print(f"correction: {total} cycles, {missing_pulses} missing pulses, {unpaired_pulses} unpaired")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    globals()["case_" + args.unit](args.folder, rng, args.corrupt)


if __name__ == "__main__":
    main()
