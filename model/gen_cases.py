#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Stimulus and expected data of the top-level testbench
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsf_model as m

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "tests" / "cases"
SECTORS = m.SECTORS
CLK_NS = 7.299

# ============================================================================
# File codes, as tb/tsf_tb.sv reads them
# ============================================================================

KIND_WORD = 0x0
KIND_BARRIER = 0x1
KIND_PHASE = 0x2
LIST_END = 0xFFFF_FFFF_FFFF_FFFF
LIST_PHASE = 0xC0

TAG_RESET_VALUES = 0
TAG_PHASE0 = 1
TAG_AFTER_RESET = 2
TAG_LAST_PHASE = 3
TAG_FORMULA = 0xF0
TAG_WATCHDOG = 0xF1
TAG_PARAM = 0xF2
TAG_SCRIPT = 0xF3
TAG_BOUND = 0xF4
TAG_REFILL = 0xF5
TAG_FROM = 0xF6

OP_WAIT_BARRIER = 1
OP_RELEASE = 2
OP_WAIT_ENDS = 3
OP_WRITE = 4
OP_WAIT_CLK = 5
OP_READY = 6
OP_CLOSE_MEASURE = 7
OP_CLOSE_START = 8

COUNTER_REGS = ([m.REG_STORED + 4 * s for s in range(SECTORS)]
                + [m.REG_DROPPED + 4 * s for s in range(SECTORS)]
                + [m.REG_DISCARDED + 4 * s for s in range(SECTORS)]
                + [m.REG_SEGMENTS + 4 * s for s in range(SECTORS)]
                + [m.REG_WINDOWS, m.REG_LATE])
STATE_REGS = [m.REG_CTRL, m.REG_CFG, m.REG_STATUS, m.REG_BIST_FAIL]
ALL_REGS = [m.REG_ID, m.REG_CTRL, m.REG_KILL, m.REG_CFG, m.REG_STATUS,
            m.REG_BIST_FAIL] + COUNTER_REGS


# ============================================================================
# Clusters and tracks
# ============================================================================

class Track:
    """A straight line of hits, x in quarter pads and t in time bins."""

    def __init__(self, first_row, rows, x0, slope_x, t0, slope_t, skip=()):
        self.first_row = first_row
        self.rows = rows
        self.x0 = x0
        self.slope_x = slope_x
        self.t0 = t0
        self.slope_t = slope_t
        self.skip = set(skip)

    def hits(self):
        for step in range(self.rows):
            row = self.first_row + step
            if row > 127:
                break
            if row in self.skip:
                continue
            x = round(self.x0 + self.slope_x * step)
            t = round(self.t0 + self.slope_t * step)
            if 0 <= x <= 1023 and 0 <= t <= 1023:
                yield row, x, t


def cluster(rng, row, x, t):
    return m.pack_cluster(row, x >> 2, x & 3, t, rng.randrange(4096))


def sorted_window(rng, points):
    """Cluster words of one window, sorted by row and pad."""
    points = sorted(points, key=lambda p: (p[0], p[1] >> 2, rng.random()))
    return [cluster(rng, row, x, t) for row, x, t in points]


def random_track(rng, rows_in_window, length, slope=2.0):
    """A track of the given length that stays inside the pad and time range."""
    first = rng.randrange(0, max(1, rows_in_window - length + 1))
    slope_x = rng.uniform(-slope, slope)
    slope_t = rng.uniform(-2.5, 2.5)
    span_x = abs(slope_x) * length
    span_t = abs(slope_t) * length
    x0 = rng.uniform(8 + (span_x if slope_x < 0 else 0), 1015 - (span_x if slope_x > 0 else 0))
    t0 = rng.uniform(8 + (span_t if slope_t < 0 else 0), 1015 - (span_t if slope_t > 0 else 0))
    return Track(first, length, x0, slope_x, t0, slope_t)


def soup_window(rng, rows, long_tracks, short_tracks, noise_max):
    """Tracks across the window, short tracks that end inside it, and noise."""
    points = []
    for _ in range(long_tracks):
        points += random_track(rng, rows, rows).hits()
    for _ in range(short_tracks):
        points += random_track(rng, rows, rng.randrange(3, 8)).hits()
    for row in range(rows):
        for _ in range(rng.randrange(noise_max + 1)):
            points.append((row, rng.randrange(1024), rng.randrange(1024)))
    return sorted_window(rng, points)


def lane_window(rng, rows, lanes, spacing=48):
    """Tracks of random length in separate pad lanes, so that no hit is ever
    tested against another track."""
    points = []
    for lane in rng.sample(range(1024 // spacing), lanes):
        row = rng.randrange(4)
        while row < rows - 2:
            length = min(rng.randrange(3, 12), rows - row)
            slope_t = rng.uniform(-2.5, 2.5)
            t0 = rng.uniform(40, 980)
            if not 0 <= t0 + slope_t * length <= 1023:
                slope_t = -slope_t
            points += Track(row, length, lane * spacing + 12, rng.uniform(-1.0, 1.0), t0, slope_t).hits()
            row += length + 2 + rng.randrange(2)
    return sorted_window(rng, points)


def parallel_window(rng, tracks, spacing=48):
    """The sustained workload: parallel tracks through all 128 rows, one
    cluster of each in every row and never two within the pad window."""
    slope_x = rng.uniform(-1.8, 1.8)
    span = spacing * (tracks - 1)
    drift = abs(slope_x) * 127
    low = 4 + (drift if slope_x < 0 else 0)
    high = 1019 - span - (drift if slope_x > 0 else 0)
    base = rng.uniform(low, high)
    points = []
    for k in range(tracks):
        slope_t = rng.uniform(-2.5, 2.5)
        drift_t = abs(slope_t) * 127
        t0 = rng.uniform(4 + (drift_t if slope_t < 0 else 0), 1019 - (drift_t if slope_t > 0 else 0))
        x0 = base + spacing * k + rng.uniform(-0.4, 0.4)
        points += Track(0, 128, x0, slope_x + rng.uniform(-0.1, 0.1), t0, slope_t).hits()
    return sorted_window(rng, points)


# ============================================================================
# Streams, phases and cases
# ============================================================================

class Phase:
    def __init__(self):
        self.streams = [[] for _ in range(SECTORS)]
        self.actions = {}

    def words(self, sector, words, gap=0, rng=None, gap_chance=0.0, gap_max=0, at_close=False):
        for word in words:
            pause = gap
            if rng is not None and rng.random() < gap_chance:
                pause = rng.randrange(1, gap_max + 1)
            self.streams[sector].append(("word", word, pause, at_close))

    def barrier(self, sector, ident):
        self.streams[sector].append(("barrier", ident))

    def action(self, ident, *steps):
        self.actions.setdefault(ident, []).extend(steps)

    def cluster_words(self, sector):
        return [entry[1] for entry in self.streams[sector] if entry[0] == "word"]


class Case:
    def __init__(self, name, enables=0xF, cfg=(4, 16, 16)):
        self.name = name
        self.enables = enables
        self.cfg = cfg
        self.phases = []
        self.models = []
        self.registers = []
        self.script = []
        self.extra_us = 0.0

    def phase(self):
        phase = Phase()
        self.phases.append(phase)
        return phase

    def param(self, key, value):
        self.registers.append((TAG_PARAM, key, value))

    def step(self, op, first=0, second=0):
        """One step of the run's script, which the testbench runs in order."""
        self.script.append((op, first, second))

    def check(self, tag, model, offsets):
        for offset in offsets:
            value = model.read(offset)
            if value is None:
                raise ValueError(f"model has no register {offset:03x}")
            self.registers.append((tag, offset, value))


def run_phase(phase, enables=0xF, cfg=(4, 16, 16), watch=None):
    """Feeds a phase to a fresh model in the order the testbench allows.

    Sectors take turns word by word. A sector stops at a barrier until every
    sector is stopped or finished; the barrier's actions then run before the
    sectors that wait at it go on.
    """
    model = m.Top(enables=enables, min_hits=cfg[0], tol_x=cfg[1], tol_t=cfg[2])
    position = [0] * SECTORS
    streams = phase.streams
    while True:
        moved = False
        for sector in range(SECTORS):
            if position[sector] < len(streams[sector]) and streams[sector][position[sector]][0] == "word":
                entry = streams[sector][position[sector]]
                model.feed(sector, entry[1], at_close=entry[3])
                position[sector] += 1
                moved = True
        if moved:
            continue
        waiting = [(streams[s][position[s]][1], s) for s in range(SECTORS)
                   if position[s] < len(streams[s])]
        if not waiting:
            break
        ident = min(waiting)[0]
        for step in phase.actions.get(ident, []):
            step(model)
        for s in range(SECTORS):
            if position[s] < len(streams[s]) and streams[s][position[s]][1] == ident:
                position[s] += 1
    return model


# ============================================================================
# Output files
# ============================================================================

HEADER = "// made by model/gen_cases.py from model/tsf_model.py; do not edit\n"

# memory depths of the testbench, by file kind
DEPTHS = {"s": 8192, "seg": 2048, "end": 512, "regs": 512}


def write_list(path, lines):
    kind = path.stem.rsplit("_", 1)[1].rstrip("0123456789")
    if len(lines) > DEPTHS[kind]:
        raise ValueError(f"{path.name} has {len(lines)} entries, the testbench holds {DEPTHS[kind]}")
    with open(path, "w") as handle:
        handle.write(HEADER)
        for value in lines:
            handle.write(f"{value:016x}\n")


def phase_mark(number):
    return (LIST_PHASE << 56) | number


def write_case(case):
    # stimulus
    for sector in range(SECTORS):
        lines = []
        for number, phase in enumerate(case.phases):
            if number:
                lines.append((KIND_PHASE << 60) | number)
            for entry in phase.streams[sector]:
                if entry[0] == "word":
                    if entry[2] > 0xFFF:
                        raise ValueError("gap too long")
                    lines.append((KIND_WORD << 60) | (entry[2] << 40) | entry[1])
                else:
                    lines.append((KIND_BARRIER << 60) | entry[1])
        lines.append(LIST_END)
        write_list(OUT / f"{case.name}_s{sector}.hex", lines)

    # expected records
    for sector in range(SECTORS):
        lines = []
        for number, model in enumerate(case.models):
            if number:
                lines.append(phase_mark(number))
            lines += model.sector_records(sector)
        lines.append(LIST_END)
        write_list(OUT / f"{case.name}_seg{sector}.hex", lines)
    lines = []
    for number, model in enumerate(case.models):
        if number:
            lines.append(phase_mark(number))
        lines += model.end_records()
    lines.append(LIST_END)
    write_list(OUT / f"{case.name}_end.hex", lines)

    # register checks, figures and parameters
    estimate = 0
    for phase in case.phases:
        longest = 0
        for sector in range(SECTORS):
            words = phase.cluster_words(sector)
            _, cycles = m.row_workload(words)
            gaps = sum(entry[2] for entry in phase.streams[sector] if entry[0] == "word")
            longest = max(longest, cycles + gaps + len(words) + 200 * (1 + sum(map(m.is_marker, words))))
        estimate += longest
    watchdog_us = int(estimate * CLK_NS * 4 / 1000 + case.extra_us + 100)
    lines = [(tag << 56) | (key << 32) | value for tag, key, value in case.registers]
    lines += [(TAG_SCRIPT << 56) | (op << 48) | (first << 32) | second
              for op, first, second in case.script]
    lines.append((TAG_WATCHDOG << 56) | watchdog_us)
    lines.append(LIST_END)
    write_list(OUT / f"{case.name}_regs.hex", lines)

    segments = sum(len(model.sector_records(s)) for model in case.models for s in range(SECTORS))
    ends = sum(len(model.end_records()) for model in case.models)
    words = sum(len(phase.cluster_words(s)) for phase in case.phases for s in range(SECTORS))
    print(f"{case.name:13s} {len(case.phases)} phases, {words:6d} words, "
          f"{segments:5d} segments, {ends:4d} end records, watchdog {watchdog_us} us")


def finish(case, models):
    case.models = models
    write_case(case)


# ============================================================================
# Runs
# ============================================================================

def traffic(phase, rng, start, windows, rows, long_tracks, short_tracks, noise,
            gap_chance=0.0, gap_max=0, sectors=range(SECTORS)):
    """Start marker, then full windows on every listed sector."""
    for sector in sectors:
        phase.words(sector, [m.pack_marker(start)])
        for step in range(windows):
            window = (start + 1 + step) & 0xFF
            words = soup_window(rng, rows, long_tracks, short_tracks, noise)
            phase.words(sector, words, rng=rng, gap_chance=gap_chance, gap_max=gap_max)
            phase.words(sector, [m.pack_marker(window)])


def steady_cycles(words):
    """Formula cycles of every row but the first and the last of each window,
    the rows that the testbench times at the ports."""
    total = 0
    window = None
    for word in words:
        if m.is_marker(word):
            if window is not None:
                pairs, _ = m.row_workload([m.pack_marker(0)] + window + [word])
                total += sum(m.formula_cycles(n, h) for n, h in pairs[1:])
            window = []
        elif window is not None:
            window.append(word)
    return total


def row_bound(words, cfg=(4, 16, 16)):
    """Cycles allowed for the timed rows of one window that starts a fresh
    slice: the formula, and one cycle for each cluster that extends a hit two
    rows back, since its state read may displace a write."""
    far = {}
    original = m.Slice.search

    def counting_search(self, row, xc, pad, tc):
        best = original(self, row, xc, pad, tc)
        far[row] = far.get(row, 0) + int(best is not None and best[3] == 2)
        return best

    slice_model = m.Slice(*cfg)
    m.Slice.search = counting_search
    for word in [m.pack_marker(0, start=True)] + words:
        slice_model.push(word)
    m.Slice.search = original

    pairs, _ = m.row_workload([m.pack_marker(0)] + words + [m.pack_marker(1)])
    rows = sorted(far)
    return (sum(m.formula_cycles(n, h) for n, h in pairs[1:])
            + sum(far[row] for row in rows[1:-1]))


def case_workload():
    rng = random.Random(4401)
    case = Case("workload")
    phase = case.phase()
    for sector in range(SECTORS):
        phase.words(sector, [m.pack_marker(0xFE)])
        for window in (0xFF, 0x00, 0x01):
            phase.words(sector, parallel_window(rng, 16))
            phase.words(sector, [m.pack_marker(window)])

    # Every cluster must extend a hit of the row just before, so that no bank
    # hold or short-row stall enters the figure.
    matches = {1: 0, 2: 0, None: 0}
    original = m.Slice.search

    def counting_search(self, row, xc, pad, tc):
        best = original(self, row, xc, pad, tc)
        matches[None if best is None else best[3]] += 1
        return best

    m.Slice.search = counting_search
    model = run_phase(phase)
    m.Slice.search = original
    if matches[2] or matches[None] != 3 * 16 * SECTORS:
        raise RuntimeError(f"workload is not clean: {matches}")

    for sector in range(SECTORS):
        case.registers.append((TAG_FORMULA, sector, steady_cycles(phase.cluster_words(sector))))
    case.check(TAG_PHASE0, model, COUNTER_REGS + STATE_REGS)
    finish(case, [model])


def case_backpressure():
    rng = random.Random(4402)
    case = Case("backpressure")
    phase = case.phase()
    for sector in range(SECTORS):
        phase.words(sector, [m.pack_marker(0x10)])
        for step in range(6):
            if step % 2:
                words = burst_window(rng)
            else:
                words = soup_window(rng, 30, 5, 6, 2)
            phase.words(sector, words, rng=rng, gap_chance=0.1, gap_max=5)
            phase.words(sector, [m.pack_marker(0x11 + step)])
    model = run_phase(phase)
    case.check(TAG_PHASE0, model, COUNTER_REGS + STATE_REGS)
    finish(case, [model])


def dense_full_row(rng):
    """A row of 140 clusters, then a crowd of hits inside one pad window."""
    points = []
    for k in range(3):
        points += Track(0, 24, 100 + 300 * k, 1.0, 200 + 250 * k, 1.5).hits()
    for k in range(140):
        pad = (k * 255) // 139
        points.append((10, pad * 4 + rng.randrange(4), rng.randrange(1024)))
    # row 15: seven hits on pads 60 to 64, the sixth in line with row 16
    crowd = [(60, 100), (60, 300), (61, 500), (61, 700), (62, 900), (63, 402), (64, 20)]
    for pad, t in crowd:
        points.append((15, pad * 4 + 1, t))
    points.append((16, 63 * 4 + 1, 403))
    # row 18: the same crowd with the matching hit among the first three
    for pad, t in crowd:
        points.append((18, pad * 4 + 2, t if t != 500 else 611))
    points.append((19, 61 * 4 + 2, 612))
    words = sorted_window(rng, points)
    return words


def dense_order_and_skips(rng):
    """Out-of-order clusters and tracks that miss a row."""
    points = []
    points += Track(0, 30, 200, 1.5, 300, 2.0, skip={5, 9, 14, 20}).hits()
    points += Track(2, 25, 600, -1.0, 700, -1.5, skip={6, 11, 12}).hits()
    points += Track(1, 20, 900, 0.5, 100, 3.0, skip={4, 8}).hits()
    words = sorted_window(rng, points)
    out = []
    for index, word in enumerate(words):
        out.append(word)
        if index in (7, 19):
            # a cluster from two rows back, then one on a lower pad of the row
            row = (word >> 32) & 0x7F
            out.append(m.pack_cluster(max(row - 2, 0), 30, 1, 400))
        if index == 28:
            row = (word >> 32) & 0x7F
            pad = (word >> 24) & 0xFF
            if pad > 0:
                out.append(m.pack_cluster(row, pad - 1, 0, 10))
    return out


def dense_short_rows(rng):
    """Short rows, skipped rows and candidates that fork."""
    points = []
    points += Track(0, 12, 120, 2.0, 500, 1.0).hits()
    points += Track(12, 6, 700, 0.0, 900, -2.0).hits()
    # fork: two clusters of row 4 close to the same hit of row 3
    points += Track(0, 4, 400, 1.0, 250, 1.0).hits()
    points += Track(4, 6, 403 + 1, 1.5, 254, 1.0).hits()
    points += Track(4, 6, 403 - 1, 0.5, 254, 1.2).hits()
    # rows 30 and 31 empty, then a track across the gap and beyond
    points += Track(26, 4, 800, 1.0, 100, 1.0).hits()
    points += Track(32, 5, 804, 1.0, 106, 1.0).hits()
    # tracks that run into the edges of the pad and time range, where the
    # fitted position saturates
    for step in range(10):
        points.append((64 + step, max(0, 10 - 3 * step), 300 + step))
        points.append((64 + step, min(1023, 1013 + 3 * step), 600 - step))
        points.append((64 + step, 500 - step, min(1023, 1013 + 3 * step)))
        points.append((64 + step, 250 + step, max(0, 10 - 3 * step)))
    # single-cluster rows far apart
    for row in (40, 43, 47, 52, 60, 80):
        points.append((row, rng.randrange(1024), rng.randrange(1024)))
    return sorted_window(rng, points)


def dense_full_window(rng):
    """All 128 rows, with tracks across the window and some noise."""
    points = []
    for k in range(4):
        points += Track(0, 128, 60 + 240 * k, 0.8 - 0.5 * k, 100 + 200 * k, 1.5 - k * 0.9).hits()
    for row in range(128):
        if row % 3 == 0:
            points.append((row, rng.randrange(1024), rng.randrange(1024)))
    return sorted_window(rng, points)


def crowd_window(rng, rows=24, tracks=60):
    """Parallel tracks four pads apart, so that rows hold 60 hits and matches
    reach ranks above 32."""
    points = []
    slope_x = rng.uniform(-0.8, 0.8)
    for k in range(tracks):
        t0 = 40 + (k * 157) % 900
        points += Track(0, rows, 20 + 16 * k, slope_x, t0, rng.uniform(-1.5, 1.5)).hits()
    return sorted_window(rng, points)


def burst_window(rng, rows=24):
    """Many short tracks that end in the same rows, so that the emitter has
    long runs of records while clusters go on."""
    points = []
    for k in range(3):
        points += random_track(rng, rows, rows).hits()
    for end_row in (7, 15, 22):
        for lane in rng.sample(range(1024 // 48), 14):
            first = end_row - rng.randrange(3, 6)
            points += Track(first, end_row - first + 1, lane * 48 + 20, rng.uniform(-1, 1),
                            rng.uniform(100, 900), rng.uniform(-2, 2)).hits()
    return sorted_window(rng, points)


def gap_window(rng, rows=64, tracks=16):
    """Parallel tracks through rows that are empty at every third row, so
    that every cluster of the row after a gap extends a hit two rows back."""
    points = []
    slope_x = rng.uniform(-1.0, 1.0)
    skip = {row for row in range(rows) if row % 3 == 2}
    for k in range(tracks):
        t0 = 60 + (k * 211) % 880
        points += Track(0, rows, 30 + 44 * k, slope_x, t0, rng.uniform(-2.0, 2.0), skip=skip).hits()
    return sorted_window(rng, points)


def skip_window(rng, rows=32, tracks=22):
    """Parallel tracks that each miss every third row at their own phase, so
    that many clusters match two rows back."""
    points = []
    slope_x = rng.uniform(-1.0, 1.0)
    for k in range(tracks):
        phase = k % 3
        skip = {row for row in range(rows) if row % 3 == phase and row > 1}
        t0 = 60 + (k * 211) % 880
        points += Track(0, rows, 30 + 44 * k, slope_x, t0, rng.uniform(-2.0, 2.0), skip=skip).hits()
    return sorted_window(rng, points)


def entry_window(rng, groups=16):
    """Groups of three fresh hits on one pad, eight pads apart, then a row
    whose clusters each meet one hit of a group at the edge of the position
    tolerance, one or two rows on, then two rows that carry each pair to four
    hits. The three hits of a group fill the three lanes of its clusters, and
    the 48 hits of a row pass in turn through every entry of both rings of
    2 LANES + 2. Each hit's xe has bit 4 set."""
    points = []
    for first, distance, offset in ((0, 1, 8), (6, 1, -8), (12, 2, 8), (20, 2, -8)):
        base = 2 if offset > 0 else 6
        slope = offset // distance
        for group in range(groups):
            x = 4 * (base + 8 * group)
            for lane in range(3):
                t = 40 + 7 * group + 300 * lane
                points.append((first, x, t, lane))
                for step in range(3):
                    points.append((first + distance + step, x + offset + slope * step, t, lane))

    # the hits of a pad keep the order of their lanes
    points.sort(key=lambda p: (p[0], p[1] >> 2, p[3]))
    return [cluster(rng, row, x, t) for row, x, t, _ in points]


def seam_windows(rng, count=4):
    """Windows that each start in the row in which the previous one ended,
    so the first cluster of a window could fit the last row's open window."""
    windows = []
    row = 40
    for _ in range(count):
        rows = rng.randrange(4, 9)
        points = []
        for _ in range(5):
            points += random_track(rng, rows, rows).hits()
        points = [(row + r, x, t) for r, x, t in points]
        points += [(row + rows - 1, rng.randrange(1024), rng.randrange(1024)) for _ in range(3)]
        points.append((row, rng.randrange(40), rng.randrange(1024)))
        windows.append(sorted_window(rng, points))
        row += rows - 1
    return windows


def far_pick_window(rng):
    """Three straight tracks on neighbouring pads. The one on the highest pad
    skips row 11, so that its cluster in row 12 finds the three hits of row 10
    in its lanes. The first and third lanes match, the third with the lower
    score, and their ranks (2 and 4) share no bit."""
    points = []
    for pad, t in ((100, 506), (101, 540)):
        points += Track(7, 4, 4 * pad + 1, 0.0, t, 0.0).hits()
    points += Track(7, 9, 4 * 102 + 1, 0.0, 500, 0.0, skip=(11,)).hits()
    points += [(10, 4 * 20 + 1, 100), (10, 4 * 40 + 1, 900)]
    # a last cluster far down, where the next window's row count starts
    points.append((60, 800, 300))
    return sorted_window(rng, points)


def late_rank_window(rng, row=20, rank=80, total=100):
    """Tracks from row 0 that skip row 1 or row 2, and a track that ends in a
    row of many clusters, where it holds the given rank."""
    pad = 200
    points = []
    for k, skip in enumerate(((1,), (2,), ())):
        points += Track(0, 13, 40 + 200 * k, 0.5, 150 + 300 * k, 1.0, skip=skip).hits()
    points += Track(row - 3, 4, 4 * pad + 1, 0.0, 700, 0.0).hits()
    below = rng.sample(range(10, 180), rank)
    above = rng.sample(range(210, 256), total - rank - 1)
    points += [(row, 4 * p + 2, rng.randrange(1024)) for p in below + above]
    return sorted_window(rng, points)


def case_dense():
    rng = random.Random(4403)
    case = Case("dense")
    phase = case.phase()
    scenarios = [dense_full_row, dense_order_and_skips, dense_short_rows, dense_full_window,
                 skip_window, entry_window]
    for sector in range(SECTORS):
        phase.words(sector, [m.pack_marker(0x7E)])

    # Tracks that miss rows start the run, on every sector at once, so that
    # only the bank hold adds to the formula.
    for window in (0x7F, 0x80):
        for sector in range(SECTORS):
            words = skip_window(rng, 64, 16) if window == 0x7F else gap_window(rng)
            phase.words(sector, words + [m.pack_marker(window)])
            case.registers.append((TAG_BOUND, (sector << 8) | window, row_bound(words)))

    # every sector meets every scenario, in a different window
    for step in range(len(scenarios)):
        for sector in range(SECTORS):
            words = scenarios[(sector + step) % len(scenarios)](rng)
            phase.words(sector, words + [m.pack_marker(0x81 + step)])
    last = 0x81 + len(scenarios)
    for sector in range(SECTORS):
        phase.words(sector, crowd_window(rng) + [m.pack_marker(last)])
        for step, words in enumerate(seam_windows(rng)):
            phase.words(sector, words + [m.pack_marker(last + 1 + step)])
        phase.words(sector, [m.pack_marker(last + 5)])

    # The second window starts well after the first has closed, with no
    # cluster waiting, and its early rows must not count as ended.
    for sector in range(SECTORS):
        phase.words(sector, far_pick_window(rng) + [m.pack_marker(last + 6)])
        words = late_rank_window(rng)
        phase.words(sector, words[:1], gap=400)
        phase.words(sector, words[1:] + [m.pack_marker(last + 7)])
    model = run_phase(phase)
    counters = model.counters()
    for sector in range(SECTORS):
        if not (counters[f"DROPPED{sector}"] and counters[f"DISCARDED{sector}"]):
            raise RuntimeError(f"dense case lacks drops or discards: {counters}")
    case.check(TAG_PHASE0, model, COUNTER_REGS + STATE_REGS)
    finish(case, [model])


def case_enable():
    """Every sector is disabled and enabled again, and later loses its link,
    is killed and comes back. Window 0x20 + i is window i, and window i has
    the i-th merger end record.

    A sector that comes back joins from the window after its next marker, so
    the other sectors wait at the start of that window until its marker has
    passed. Otherwise the merger could close the window without it.
    """
    # A KILL moves the read pointer of the stage's queue onto its write
    # pointer. Each link dies with a known number of words forwarded since
    # reset, so that the pointers stand at entry 0 on sectors 0 and 2 and at
    # entry 3 on sectors 1 and 3, and the words after the comeback show a
    # wrong move.
    targets = {0: 0, 1: 3, 2: 0, 3: 3}
    _, _, forwarded = build_enable({sector: 0 for sector in range(SECTORS)})
    extra = {sector: (targets[sector] - forwarded[sector]) % 4 for sector in range(SECTORS)}
    case, model, forwarded = build_enable(extra)
    if any(forwarded[sector] % 4 != targets[sector] for sector in range(SECTORS)):
        raise RuntimeError(f"enable case: links die after {forwarded} words")
    finish(case, [model])


def build_enable(extra):
    """The enable case, with extra words before each link dies. Returns the
    case, the model and the words forwarded on each sector before its KILL."""
    rng = random.Random(4404)
    case = Case("enable")
    phase = case.phase()
    windows = 21
    gaps = dict(rng=rng, gap_chance=0.1, gap_max=4)
    places = {}
    enables = [0xF]

    def place(sector, index, where, ident):
        places.setdefault((sector, index, where), []).append(ident)
        places[(sector, index, where)].sort()

    def others(sector):
        return [other for other in range(SECTORS) if other != sector]

    def come_back(sector, join, ident):
        """Steps that let a sector's start marker pass before the others go on."""
        for other in range(SECTORS):
            case.step(OP_WAIT_BARRIER, other, ident)
        case.step(OP_WAIT_ENDS, join - 2)
        enables[0] |= 1 << sector
        mask = enables[0]
        case.step(OP_WRITE, m.REG_CTRL, mask)
        phase.action(ident, lambda model, mask=mask: model.set_enables(mask))
        case.step(OP_RELEASE, sector, ident)
        case.step(OP_WAIT_BARRIER, sector, ident + 1)
        case.step(OP_WAIT_CLK, 50)
        case.step(OP_RELEASE, sector, ident + 1)
        for other in others(sector):
            case.step(OP_RELEASE, other, ident)

    # Disables in windows 2 to 5, enables in mid-window 4 to 7. The barrier
    # numbers follow the order in which the sources reach them.
    disables = {0: (2, 4, 1, 4), 1: (3, 5, 2, 7), 2: (4, 6, 3, 9), 3: (5, 7, 6, 11)}
    for sector, (off, on, off_ident, on_ident) in disables.items():
        place(sector, off, "mid", off_ident)
        place(sector, on, "mid", on_ident)
        place(sector, on, "end", on_ident + 1)
        for other in others(sector):
            place(other, on + 1, "start", on_ident)
    for sector, (off, on, off_ident, on_ident) in sorted(disables.items(), key=lambda d: d[1][2]):
        enables[0] &= ~(1 << sector)
        mask = enables[0]
        case.step(OP_WAIT_BARRIER, sector, off_ident)
        case.step(OP_WRITE, m.REG_CTRL, mask)
        case.step(OP_RELEASE, sector, off_ident)
        phase.action(off_ident, lambda model, mask=mask: model.set_enables(mask))
        if sector == 2:
            # sector 0 comes back between the disables of sectors 2 and 3
            come_back(0, disables[0][1] + 1, disables[0][3])
        elif sector == 3:
            for back in (1, 2, 3):
                come_back(back, disables[back][1] + 1, disables[back][3])

    forwarded = [0] * SECTORS
    at_kill = {}

    def kill(model, sector):
        at_kill[sector] = forwarded[sector]
        model.kill(sector)

    # Links die in windows 9, 12, 15 and 18 and come back two windows later.
    # The queued words of a dead link are dropped, so they drain first.
    kills = {3: (9, 11, 100), 0: (12, 14, 110), 1: (15, 17, 120), 2: (18, 20, 130)}
    for sector, (dies, back, ident) in kills.items():
        for other in others(sector):
            place(other, back, "start", ident + 1)
    for sector, (dies, back, ident) in sorted(kills.items(), key=lambda k: k[1][2]):
        case.step(OP_WAIT_BARRIER, sector, ident)
        case.step(OP_READY, 1)
        case.step(OP_WAIT_CLK, 400)
        case.step(OP_WRITE, m.REG_KILL, 1 << sector)
        enables[0] &= ~(1 << sector)
        case.step(OP_RELEASE, sector, ident)
        case.step(OP_READY, 2)
        phase.action(ident, lambda model, sector=sector: kill(model, sector))
        come_back(sector, back, ident + 1)

    for sector in range(SECTORS):
        dies, back, ident = kills[sector]
        phase.words(sector, [m.pack_marker(0x20)])
        index = 1
        while index <= windows:
            words = soup_window(rng, 12, 4, 3, 1)
            half = len(words) // 2
            for barrier in places.get((sector, index, "start"), []):
                phase.barrier(sector, barrier)
            if index == dies:
                phase.words(sector, words[:half], **gaps)
                phase.words(sector, words[half:half + extra[sector]])
                phase.barrier(sector, ident)
                phase.barrier(sector, ident + 1)
                phase.words(sector, [m.pack_marker(0x20 + back - 1)])
                phase.barrier(sector, ident + 2)
                index = back
                continue
            middle = places.get((sector, index, "mid"), [])
            phase.words(sector, words[:half] if middle else words, **gaps)
            for barrier in middle:
                phase.barrier(sector, barrier)
            if middle:
                phase.words(sector, words[half:], **gaps)
            phase.words(sector, [m.pack_marker(0x20 + index)])
            for barrier in places.get((sector, index, "end"), []):
                phase.barrier(sector, barrier)
            index += 1

    # Sector 1 leaves with window 22 and is enabled again while the others
    # hold that window open. Its marker of window 23 is then discarded, and
    # its marker of window 24, sent after window 24 has closed, is the start
    # marker that takes it back from window 25.
    early = 1
    for sector in range(SECTORS):
        words = soup_window(rng, 12, 4, 3, 1)
        if sector == early:
            half = len(words) // 2
            phase.words(sector, words[:half], **gaps)
            phase.barrier(sector, 140)
            phase.words(sector, words[half:] + [m.pack_marker(0x36)], **gaps)
            phase.barrier(sector, 141)
            phase.words(sector, soup_window(rng, 12, 4, 3, 1) + [m.pack_marker(0x37)], **gaps)
            phase.barrier(sector, 144)
            phase.words(sector, [m.pack_marker(0x38)])
            phase.barrier(sector, 146)
        else:
            phase.words(sector, words, **gaps)
            phase.barrier(sector, 143)
            phase.words(sector, [m.pack_marker(0x36)])
            for window in (0x37, 0x38):
                phase.words(sector, soup_window(rng, 12, 4, 3, 1) + [m.pack_marker(window)], **gaps)
            phase.barrier(sector, 145)
        phase.words(sector, soup_window(rng, 12, 4, 3, 1) + [m.pack_marker(0x39)], **gaps)
    windows += 4

    for ident, mask in ((140, 0xF & ~(1 << early)), (141, 0xF)):
        case.step(OP_WAIT_BARRIER, early, ident)
        case.step(OP_WRITE, m.REG_CTRL, mask)
        case.step(OP_RELEASE, early, ident)
        phase.action(ident, lambda model, mask=mask: model.set_enables(mask))
    case.step(OP_WAIT_BARRIER, early, 144)
    case.step(OP_WAIT_CLK, 50)
    for other in others(early):
        case.step(OP_WAIT_BARRIER, other, 143)
        case.step(OP_RELEASE, other, 143)
    case.step(OP_WAIT_ENDS, windows - 1)
    case.step(OP_RELEASE, early, 144)
    case.step(OP_WAIT_BARRIER, early, 146)
    case.step(OP_WAIT_CLK, 50)
    for other in others(early):
        case.step(OP_WAIT_BARRIER, other, 145)
        case.step(OP_RELEASE, other, 145)
    case.step(OP_RELEASE, early, 146)

    original = m.Top._forward

    def counting_forward(self, sector, word):
        forwarded[sector] += 1
        original(self, sector, word)

    m.Top._forward = counting_forward
    model = run_phase(phase)
    m.Top._forward = original
    if model.status() != 0xFF or model.counters()["WINDOWS"] != windows:
        raise RuntimeError(f"enable case ends in status {model.status():02x}")
    masks = [m.unpack_record(word)["sectors"] for word in model.end_records()[-4:]]
    if masks != [0xF, 0xD, 0xD, 0xF]:
        raise RuntimeError(f"enable case: early rejoin not as planned: {masks}")
    case.check(TAG_PHASE0, model, COUNTER_REGS + [m.REG_CTRL, m.REG_STATUS])
    return case, model, at_kill


def case_reset_core():
    rng = random.Random(4405)
    case = Case("reset_core")
    first = case.phase()
    traffic(first, rng, 0x40, 4, 24, 4, 5, 1)
    second = case.phase()
    for sector in range(SECTORS):
        # clusters offered at once after the reset, before the first marker
        second.words(sector, [m.pack_cluster(3, 10 + sector, 0, 100), m.pack_cluster(4, 12, 2, 105)])
    traffic(second, rng, 0x90, 2, 20, 4, 4, 1)
    first_model = run_phase(first)
    second_model = run_phase(second)
    case.param(0, len(first.cluster_words(0)) // 2)
    case.check(TAG_PHASE0, second_model, COUNTER_REGS + STATE_REGS)
    finish(case, [first_model, second_model])


def case_reset_apb():
    rng = random.Random(4406)
    case = Case("reset_apb")
    phase = case.phase()
    for sector in range(SECTORS):
        phase.words(sector, [m.pack_marker(0x60)])
        for window in range(0x61, 0x69):
            phase.words(sector, lane_window(rng, 32, 8), rng=rng, gap_chance=0.05, gap_max=3)
            phase.words(sector, [m.pack_marker(window)])
    normal = (4, 16, 16)
    wide = (4, 23, 27)
    model = run_phase(phase, cfg=normal)
    other = run_phase(phase, cfg=wide)
    # The interrupted writes may leave either value in force, so both must
    # give the same records.
    for sector in range(SECTORS):
        if model.sector_records(sector) != other.sector_records(sector):
            raise RuntimeError("reset_apb traffic depends on the tolerance")
    case.param(0, normal[0] | normal[1] << 8 | normal[2] << 16)
    case.param(1, wide[0] | wide[1] << 8 | wide[2] << 16)
    case.extra_us = 200
    case.check(TAG_PHASE0, model, COUNTER_REGS + [m.REG_CTRL, m.REG_STATUS])
    finish(case, [model])


def case_reset_tap():
    rng = random.Random(4407)
    case = Case("reset_tap")
    first = case.phase()
    traffic(first, rng, 0x05, 2, 16, 3, 3, 1)
    second = case.phase()
    for sector in range(SECTORS):
        second.words(sector, [m.pack_cluster(0, 1, 0, 1)])
    traffic(second, rng, 0xA0, 1, 16, 3, 3, 1)
    first_model = run_phase(first)
    second_model = run_phase(second)
    case.extra_us = 500
    case.check(TAG_PHASE0, second_model, COUNTER_REGS + STATE_REGS)
    finish(case, [first_model, second_model])


def case_bist():
    rng = random.Random(4408)
    case = Case("bist")
    phases = [case.phase() for _ in range(4)]
    traffic(phases[0], rng, 0x30, 4, 24, 4, 5, 1)
    traffic(phases[1], rng, 0x31, 1, 12, 3, 3, 1)
    traffic(phases[2], rng, 0x32, 1, 12, 3, 3, 1)
    traffic(phases[3], rng, 0x33, 1, 12, 3, 3, 1)
    models = [run_phase(phase) for phase in phases]
    case.param(0, len(phases[0].cluster_words(0)) // 2)
    case.extra_us = 1500
    case.check(TAG_LAST_PHASE, models[3], COUNTER_REGS + STATE_REGS)
    finish(case, models)


def steep_window(rng, rows=16):
    """Tracks of 4 pads and 20 time bins per row, which only a wide
    tolerance follows and whose fitted slopes saturate."""
    points = []
    for k, (slope_x, slope_t) in enumerate(((16, 22), (-16.5, -21), (16, -20), (-17, 25))):
        x0 = 100 + 250 * k if slope_x > 0 else 450 + 250 * k
        t0 = 80 if slope_t > 0 else 900
        points += Track(0, rows, min(x0, 1015), slope_x, t0, slope_t).hits()
    return sorted_window(rng, points)


def kink_window(rng, cfg, straight=8, kinks=3):
    """Tracks that run straight for eight rows, so that their gains are
    small, and then put each cluster near the edge of the time tolerance,
    against their slope. The time residual of the last cluster lies in the
    last quarter of its range, and the fitted slope stays short of
    saturation. The tested set holds a cluster within four pads of a hit,
    which keeps the position residuals far smaller."""
    points = []
    for pad, side in ((60, -1), (180, 1)):
        track = m.Slice(*cfg)
        x = 4 * pad + 1
        for row in range(straight + kinks):
            t = round(512 + side * (400 - 12.5 * row))
            if row >= straight:
                hit = track.read_hit(row - 1, 0)
                x = (2 * hit["x"] + hit["sx"]) // 2
                t = (2 * hit["t"] + hit["st"] + side * (cfg[2] - 2)) // 2
            track.push(m.pack_cluster(row, x >> 2, x & 3, t))
            points.append((row, x, t))
    return sorted_window(rng, points)


def case_apb():
    rng = random.Random(4409)
    case = Case("apb")
    first = case.phase()
    new_cfg = (3, 120, 100)
    for sector in range(SECTORS):
        first.barrier(sector, 1)
        first.words(sector, [m.pack_marker(0x30)])
        for window in (0x31, 0x32, 0x33, 0x34):
            words = soup_window(rng, 20, 3, 6, 1)
            if window == 0x33:
                words = steep_window(rng)
            if window == 0x34:
                words = kink_window(rng, new_cfg)
            if window == 0x32:
                half = len(words) // 2
                first.words(sector, words[:half])
                first.barrier(sector, 2)
                first.words(sector, words[half:])
            else:
                first.words(sector, words)
            first.words(sector, [m.pack_marker(window)])
    first.action(2, lambda model: model.set_cfg(*new_cfg))
    # Sector 0 joins first, with window 0x7D. Sector 2 starts two windows
    # earlier, which the merger has passed, so its first two markers are
    # discarded and it joins with its third while sector 0 holds window 0x7D
    # open. Sectors 3 and 1 join with windows 0x7E and 0x7F and then send
    # nothing until the merger has closed the windows before theirs, which
    # it must do without them. Their first windows have nearly every bit
    # set, so each bit of the merger's copies takes part.
    second = case.phase()
    starts = {0: 0x7C, 1: 0x7E, 2: 0x7A, 3: 0x7D}
    holds = {0: 4, 1: 6, 3: 5}
    for sector, start in starts.items():
        second.barrier(sector, 3)
        second.words(sector, [m.pack_marker(start)])
        if sector in holds:
            second.barrier(sector, holds[sector])
        for window in range(start + 1, 0x80):
            second.words(sector, soup_window(rng, 12, 3, 4, 1) + [m.pack_marker(window)])
            if sector == 2 and window == 0x7C:
                second.barrier(sector, 7)

    case.check(TAG_RESET_VALUES, m.Top(), ALL_REGS)
    first_model = run_phase(first)
    second_model = run_phase(second)

    # the new configuration must change the records of the next window
    actions = first.actions
    first.actions = {}
    plain = run_phase(first)
    first.actions = actions
    if all(plain.sector_records(s) == first_model.sector_records(s) for s in range(SECTORS)):
        raise RuntimeError("apb case: the configuration change has no effect")
    ends = [m.unpack_record(word) for word in second_model.end_records()]
    if [e["sectors"] for e in ends] != [0x5, 0xD, 0xF] or second_model.slices[2].windows != 3:
        raise RuntimeError(f"apb case: joins not as planned: {ends}")
    case.param(0, new_cfg[0] | new_cfg[1] << 8 | new_cfg[2] << 16)
    case.extra_us = 200
    case.check(TAG_PHASE0, first_model, COUNTER_REGS + STATE_REGS)
    case.check(TAG_AFTER_RESET, m.Top(), [m.REG_CTRL, m.REG_CFG, m.REG_STATUS] + COUNTER_REGS)
    case.check(TAG_LAST_PHASE, second_model, COUNTER_REGS + STATE_REGS)
    finish(case, [first_model, second_model])


def case_merge_edge():
    """Sector 2 is the only member of the merge and leaves it twice. The first
    time, the bench measures the edge at which the merger closes the leave
    window after the segment stream is let go. The second time, a start
    marker for an earlier window is accepted at that edge, which is still
    judged against the closed window and so discarded. Sector 3 sends
    clusters before any marker with long idle gaps between them, and the last
    windows of sector 2 follow each other with no clusters."""
    rng = random.Random(4410)
    case = Case("merge_edge")
    phase = case.phase()
    solo = 2
    ctrl_off = 0xF & ~(1 << solo)

    opening = soup_window(rng, 16, 3, 3, 1)
    leaving = soup_window(rng, 16, 4, 2, 1)
    closing = soup_window(rng, 16, 3, 3, 1)

    # The leave marker must release three segment records ahead of its end
    # record, so that the held segment stream keeps the merger from closing
    # the window.
    slice_model = m.Slice()
    slice_model.push(m.pack_marker(0x11, start=True))
    for word in leaving:
        slice_model.push(word)
    released = slice_model.push(m.pack_marker(0x12, leave=True))
    if len(released) < 4:
        raise RuntimeError(f"merge_edge: the leave marker releases {len(released)} records")

    for ident in (1, 3):
        phase.words(solo, [m.pack_marker(0x10)] + opening + [m.pack_marker(0x11)] + leaving)
        phase.barrier(solo, ident)
        phase.words(solo, [m.pack_marker(0x12)])
        phase.barrier(solo, ident + 1)
        phase.action(ident, lambda model: model.set_enables(ctrl_off))
        phase.action(ident + 1, lambda model: model.set_enables(0xF))
    phase.words(solo, [m.pack_marker(0x0E)], at_close=True)
    phase.barrier(solo, 5)
    phase.words(solo, [m.pack_marker(0x20)] + closing + [m.pack_marker(window) for window in (0x21, 0x22, 0x23)])

    for gap in (900, 2500, 1700, 3100, 1200):
        phase.words(3, [cluster(rng, rng.randrange(20), rng.randrange(1024), rng.randrange(1024))], gap=gap)

    for ident in (1, 3):
        case.step(OP_WAIT_BARRIER, solo, ident)
        case.step(OP_WAIT_CLK, 100)
        case.step(OP_READY, 0)
        case.step(OP_WRITE, m.REG_CTRL, ctrl_off)
        case.step(OP_RELEASE, solo, ident)
        case.step(OP_WAIT_BARRIER, solo, ident + 1)
        case.step(OP_WAIT_CLK, 400)
        case.step(OP_WRITE, m.REG_CTRL, 0xF)
        case.step(OP_WAIT_CLK, 20)
        if ident == 1:
            case.step(OP_CLOSE_MEASURE)
            case.step(OP_WAIT_CLK, 50)
            case.step(OP_RELEASE, solo, ident + 1)
        else:
            case.step(OP_CLOSE_START, solo, ident + 1)
    case.step(OP_WAIT_BARRIER, solo, 5)
    case.step(OP_WAIT_CLK, 50)
    case.step(OP_RELEASE, solo, 5)

    model = run_phase(phase)
    ends = [m.unpack_record(word) for word in model.end_records()]
    if [e["window"] for e in ends] != [0x11, 0x12, 0x11, 0x12, 0x21, 0x22, 0x23]:
        raise RuntimeError(f"merge_edge: windows not as planned: {ends}")
    if model.counters()["DISCARDED2"] != 1:
        raise RuntimeError("merge_edge: the marker at the close is not discarded")
    case.check(TAG_PHASE0, model, COUNTER_REGS + STATE_REGS)
    finish(case, [model])


def case_status_reset():
    """Traffic before and after the BIST status checks around core resets,
    which need no case data of their own."""
    rng = random.Random(4411)
    case = Case("status_reset")
    first = case.phase()
    traffic(first, rng, 0x50, 1, 12, 3, 3, 1)
    second = case.phase()
    traffic(second, rng, 0x58, 2, 12, 3, 3, 1)
    models = [run_phase(first), run_phase(second)]
    case.extra_us = 300
    case.check(TAG_LAST_PHASE, models[1], COUNTER_REGS + STATE_REGS)
    finish(case, models)


# ============================================================================
# Tested set and refill
# ============================================================================

def configure(case, phase, cfg):
    """Holds every source at barrier 1 until CFG is written, so that the
    first window starts with it."""
    for sector in range(SECTORS):
        phase.barrier(sector, 1)
    for sector in range(SECTORS):
        case.step(OP_WAIT_BARRIER, sector, 1)
    case.step(OP_READY, 1)
    case.step(OP_WRITE, m.REG_CFG, cfg[0] | cfg[1] << 8 | cfg[2] << 16)
    for sector in range(SECTORS):
        case.step(OP_RELEASE, sector, 1)
    phase.action(1, lambda model: model.set_cfg(*cfg))
    case.param(0, cfg[0] | cfg[1] << 8 | cfg[2] << 16)


def logged_search(phase, cfg):
    """Runs a phase and returns the model and every search as (slice, row,
    pad, d), with d None where no hit matched."""
    log = []
    original = m.Slice.search

    def logging_search(self, row, xc, pad, tc):
        best = original(self, row, xc, pad, tc)
        log.append((id(self), row, pad, None if best is None else best[3]))
        return best

    m.Slice.search = logging_search
    model = run_phase(phase, cfg=cfg)
    m.Slice.search = original
    return model, log


def column_window(rng):
    """A straight track on pad 100 in rows 10 to 15, and before it on pads 96
    to 98 columns in rows 10 to 14, far from the track in time. Returns the
    words and the tracks, the columns first."""
    tracks = [Track(10, 5, 4 * pad, 0.0, time, 0.0) for pad, time in ((96, 1000), (97, 950), (98, 900))]
    tracks.append(Track(10, 6, 4 * 100, 0.0, 500, 0.0))
    points = [point for track in tracks for point in track.hits()]
    return sorted_window(rng, points), tracks


def crowded_track_window(rng, hits, first=30, rows=12, tracks=8):
    """Rows of one hit on each of the first `hits` pads, with a straight
    track in the middle of every run of hits / tracks pads. The other hits
    lie outside the tracks' time band. Returns the words and the tracks."""
    group = hits // tracks
    lines = {}
    for k in range(tracks):
        pad = group * k + group // 2
        lines[pad] = Track(first, rows, 4 * pad + 1, 0.0, 420 + 20 * k + rng.uniform(0, 10),
                           rng.uniform(-1.5, 1.5))
    points = []
    for pad, track in lines.items():
        points += track.hits()
    for row in range(first, first + rows):
        for pad in range(hits):
            if pad not in lines:
                time = rng.choice((rng.randrange(0, 300), rng.randrange(720, 1024)))
                points.append((row, 4 * pad + rng.randrange(4), time))
    return sorted_window(rng, points), list(lines.values())


def skipped_row_window(rng):
    """A straight track in rows 60 to 66 without row 63, which holds only far
    hits. Row 62 holds hits on pads 10, 20, 99, 100, 101, 150 and 160, the
    track's on pad 101. The track's cluster of row 64 tests ranks 2 to 4 of
    row 62 and matches ranks 2 and 4, and rank 4 has the lower score."""
    track = Track(60, 7, 4 * 101, 0.0, 500, 6.0, skip=(63,))
    points = list(track.hits())
    points += [(62, 4 * 10, 200), (62, 4 * 20, 250), (62, 4 * 99 + 2, 525),
               (62, 4 * 100, 800), (62, 4 * 150, 300), (62, 4 * 160, 350)]
    points += [(63, 4 * 20, 900), (63, 4 * 200, 950)]
    return sorted_window(rng, points)


def far_match_time(pad):
    return 50 + (37 * pad) % 700


def far_match_window(rng, matching):
    """Row 40 on pads 0 to 127, row 41 on every 32nd pad and row 42 on every
    third pad up to 126, so that row 42 waits for the hits of row 40 (as in
    the one_previous set). A cluster of row 42 on a pad p in matching extends
    the hit on pad p + 1 in row 40, the last of its run and the only one
    within the time tolerance, and row 43 extends it. The other clusters
    match nothing."""
    words = []
    for pad in range(128):
        words.append(cluster(rng, 40, 4 * pad + 1, far_match_time(pad)))
    for pad in range(0, 256, 32):
        words.append(cluster(rng, 41, 4 * pad + 1, 900 + pad % 50))
    for row in (42, 43):
        for pad in range(0, 127, 3):
            time = far_match_time(pad + 1) if pad in matching else 800 + pad % 50 + 20 * (row - 42)
            words.append(cluster(rng, row, 4 * pad + 1, time))
    return words


def check_tracks_whole(name, model, sector, tracks):
    """Every track leaves as one record that holds all of its hits."""
    records = [m.unpack_record(word) for word in model.sector_records(sector)]
    for track in tracks:
        span = (track.first_row, track.first_row + track.rows - 1, track.rows)
        whole = [r for r in records if (r["first_row"], r["last_row"], r["nhits"]) == span
                 and abs(r["x"] - round(track.x0)) <= 1]
        if len(whole) != 1:
            raise RuntimeError(f"{name}: sector {sector} finds the track on x {round(track.x0)} "
                               f"{len(whole)} times whole")


def case_straight():
    rng = random.Random(4413)
    cfg = (3, 24, 24)
    case = Case("straight")
    phase = case.phase()
    configure(case, phase, cfg)
    tracks = []
    for sector in range(SECTORS):
        columns, column_tracks = column_window(rng)
        crowded, crowded_tracks = crowded_track_window(rng, 128)
        phase.words(sector, [m.pack_marker(0x20)] + columns + [m.pack_marker(0x21)])
        phase.words(sector, crowded + [m.pack_marker(0x22)])
        tracks.append(column_tracks + crowded_tracks)

    # Row 42 of window 0x24 is admitted by the limit of row 40 at pads 3, 51
    # and 99, so a limit that runs ahead of the arrived hits loses the match.
    far_pads = (3, 51, 99)
    for sector in range(SECTORS):
        phase.words(sector, skipped_row_window(rng) + [m.pack_marker(0x23)])
        phase.words(sector, far_match_window(rng, far_pads) + [m.pack_marker(0x24)])
    model, log = logged_search(phase, cfg)

    # the three columns and the track alone in the first window
    for sector in range(SECTORS):
        first = [m.unpack_record(word) for word in model.sector_records(sector)]
        first = [(r["first_row"], r["last_row"], r["nhits"], r["x"]) for r in first if r["window"] == 0x21]
        if first != [(10, 14, 5, 384), (10, 14, 5, 388), (10, 14, 5, 392), (10, 15, 6, 400)]:
            raise RuntimeError(f"straight: sector {sector} sends {first} in the first window")
        check_tracks_whole("straight", model, sector, tracks[sector])

    # the skipped row's track whole, and the far matches of row 42
    for sector in range(SECTORS):
        records = [m.unpack_record(word) for word in model.sector_records(sector)]
        skipped = [(r["first_row"], r["last_row"], r["nhits"], r["x"]) for r in records if r["window"] == 0x23]
        far = [(r["first_row"], r["last_row"], r["nhits"], r["x"] >> 2) for r in records if r["window"] == 0x24]
        if skipped != [(60, 66, 6, 4 * 101)]:
            raise RuntimeError(f"straight: sector {sector} sends {skipped} in window 0x23")
        if far != [(40, 43, 3, pad) for pad in far_pads]:
            raise RuntimeError(f"straight: sector {sector} sends {far} in window 0x24")
    far = sum(1 for entry in log if entry[1] == 42 and entry[3] == 2)
    if far != len(far_pads) * SECTORS:
        raise RuntimeError(f"straight: {far} clusters of row 42 match two rows back")
    case.check(TAG_PHASE0, model, COUNTER_REGS + STATE_REGS)
    finish(case, [model])


def refill_window(rng, pads, sparse):
    """Rows 40 and 41 on the given pads, row 42 on the sparse pads alone, and
    rows 43 and 44 on the given pads again. A cluster extends the hit on its
    own pad one row back. The pads that row 42 lacks are 400 time bins later
    in rows 43 and 44, so that nothing matches two rows back."""
    words = []
    for row in range(40, 45):
        for pad in (sparse if row == 42 else pads):
            time = 100 + (3 * pad) % 300
            if row > 42 and pad not in sparse:
                time += 400
            words.append(cluster(rng, row, 4 * pad + 1, time))
    return words


def one_previous_window(rng, pads, next_pads):
    """Row 40 on the given pads, row 41 on next_pads with row 40 as its only
    previous row, and rows 42 and 43 on the pads of row 40 again. Each row
    lies in a time band of its own, so that nothing matches."""
    rows = ((pads, lambda pad: 100 + (3 * pad) % 300),
            (next_pads, lambda pad: 600 + (3 * pad) % 300),
            (pads, lambda pad: 450 + (3 * pad) % 100),
            (pads, lambda pad: pad % 50))
    words = []
    for row, (row_pads, time) in enumerate(rows, 40):
        words += [cluster(rng, row, 4 * pad + 1, time(pad)) for pad in row_pads]
    return words


def reach_window(rng, first, second, middle=range(0, 256, 3), late=range(0, 256, 2), last=None):
    """Row 40 on pads first, row 41 on pads second, row 42 on pads middle
    (every third pad), row 43 on pads late (every even pad) and row 44 on
    pads last (late where not given). A pad may hold several clusters of a
    row. Each row lies in a time band of its own, so that nothing matches."""
    rows = ((first, lambda pad: 100 + (3 * pad) % 300),
            (second, lambda pad: 600 + (3 * pad) % 300),
            (middle, lambda pad: 450 + (3 * pad) % 100),
            (late, lambda pad: pad % 50),
            (late if last is None else last, lambda pad: 950 + pad % 50))
    words = []
    for row, (row_pads, time) in enumerate(rows, 40):
        words += [cluster(rng, row, 4 * pad + 1, time(pad)) for pad in row_pads]
    return words


def refill_rows(words):
    """Timed rows of one window in order, as (row, N, H, R, bound, row start
    of the next row), for a window of ordered clusters."""
    clusters = {}
    for word in words:
        fields = m.unpack_word(word)
        clusters.setdefault(fields["row"], []).append(fields["pad"])
    order = sorted(clusters)
    stored = {row: pads[:m.ROW_HITS] for row, pads in clusters.items()}

    def previous(row):
        return stored.get(row - 1, []), stored.get(row - 2, [])

    rows = []
    for row, after in zip(order[1:-1], order[2:]):
        near, far = previous(row)
        refill, bound = m.refill_cycles(clusters[row], near, far)
        start = m.row_start_cycles(clusters[after], *previous(after))
        rows.append((row, len(clusters[row]), len(near) + len(far), refill, bound, start))
    return rows


def refill_case(name, seed, windows, build=refill_window, matching=True, reach=()):
    """Windows of build, every port offering a word in every cycle, with no
    record due. Each window is bounded by the formula alone. In windows of
    refill_window every cluster after row 40 extends a hit one row back, and
    with matching False no cluster may match. The windows of reach_window
    that follow are bounded by the refill term instead. Each is given as the
    first timed row (41 or 42) and the pads of reach_window's rows."""
    rng = random.Random(seed)
    cfg = (15, 12, 12)
    case = Case(name)
    phase = case.phase()
    configure(case, phase, cfg)
    rows = {}
    reach_rows = {}
    for sector in range(SECTORS):
        phase.words(sector, [m.pack_marker(0x40)])
        for number, (pads, sparse) in enumerate(windows):
            window = 0x41 + number
            words = build(rng, pads, sparse)
            phase.words(sector, words + [m.pack_marker(window)])
            case.registers.append((TAG_BOUND, (sector << 8) | window, row_bound(words, cfg)))
            rows[window], _ = m.row_workload([m.pack_marker(0)] + words + [m.pack_marker(1)])
        for window, (timed_from, *pads) in enumerate(reach, 0x41 + len(windows)):
            words = reach_window(rng, *pads)
            phase.words(sector, words + [m.pack_marker(window)])
            reach_rows[window] = [row for row in refill_rows(words) if row[0] >= timed_from]
            allowed = sum(bound + start for _, _, _, _, bound, start in reach_rows[window])
            case.registers.append((TAG_REFILL, (sector << 8) | window, allowed))
            if timed_from != 41:
                case.registers.append((TAG_FROM, (sector << 8) | window, timed_from))
    model, log = logged_search(phase, cfg)

    # no record, and every match one row back
    far = sum(1 for entry in log if entry[3] == 2)
    found = sum(1 for entry in log if entry[3] == 1)
    expected = sum(2 * (len(pads) + len(sparse)) for pads, sparse in windows) * SECTORS if matching else 0
    segments = sum(len(model.sector_records(s)) for s in range(SECTORS))
    if far or segments or found != expected:
        raise RuntimeError(f"{name}: {far} matches two rows back, {found} of {expected} one row back, "
                           f"{segments} segment records")

    # every row but the last against the formula, for the case's README
    for window, pairs in rows.items():
        cycles = ", ".join(f"row {row} N {n} H {h} {m.formula_cycles(n, h)}"
                           for row, (n, h) in zip(range(40, 44), pairs))
        print(f"{name:13s} window {window:02x}: {cycles}")
    for window, timed in reach_rows.items():
        cycles = ", ".join(f"row {row} N {n} H {h} R {refill} {bound} + {start}"
                           for row, n, h, refill, bound, start in timed)
        allowed = sum(bound + start for _, _, _, _, bound, start in timed)
        print(f"{name:13s} window {window:02x}: {cycles}, {allowed} in all")
    case.check(TAG_PHASE0, model, COUNTER_REGS + STATE_REGS)
    finish(case, [model])


def case_refill():
    even = list(range(0, 256, 2))
    refill_case("refill", 4414, [(even, list(range(0, 256, 4))),
                                 (even, list(range(154, 256, 2))),
                                 (even, list(range(0, 256, 8)))])


def case_one_previous():
    even = list(range(0, 256, 2))
    sparse = list(range(0, 256, 32))
    refill_case("one_previous", 4415, [(even, list(range(0, 256, step))) for step in (3, 4, 5)],
                one_previous_window, matching=False,
                reach=[(41, even, sparse), (41, even, even), (41, sparse, even)])


def case_uneven():
    """Windows in which one previous row of row 42 holds a single hit on pad
    128, or eight on every 32nd pad, and the other a hit on every even pad,
    in both orders. The ports take the first words of a row while the slice
    still works through the few clusters before them, so each window is
    timed from a row that follows a row of 128 clusters: rows 42 and 43
    where row 40 is the short row, rows 41 to 43 where row 41 is.

    In the fifth window row 41 lies far ahead of row 42's first clusters
    (14 hits on pads 200 to 213) and row 40 holds a hit on each of pads 0
    to 127, so that row 42's clusters on the even pads 0 to 126 need two
    new hits of row 40 each while row 41's queue could still take reads.
    Row 42 ends with 60 clusters on pad 130, row 43 holds 128 clusters on
    pad 0 and row 44 one. It is timed from row 42."""
    even = list(range(0, 256, 2))
    sparse = list(range(0, 256, 32))
    far_middle = list(range(0, 128, 2)) + [130] * 60
    refill_case("uneven", 4416, [], matching=False,
                reach=[(42, [128], even), (41, even, [128]), (42, sparse, even), (41, even, sparse),
                       (42, list(range(128)), list(range(200, 214)), far_middle, [0] * 128, [0])])


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "dense": case_dense,
    "enable": case_enable,
    "reset_core": case_reset_core,
    "reset_apb": case_reset_apb,
    "reset_tap": case_reset_tap,
    "bist": case_bist,
    "apb": case_apb,
    "merge_edge": case_merge_edge,
    "status_reset": case_status_reset,
    "straight": case_straight,
    "refill": case_refill,
    "one_previous": case_one_previous,
    "uneven": case_uneven,
}


def main(names):
    OUT.mkdir(parents=True, exist_ok=True)
    for name in names or CASES:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        CASES[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
