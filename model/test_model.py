#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Hand-checked cases for the Slough-TSF reference model
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsf_model as m

failures = []


def show(value):
    if isinstance(value, int) and not isinstance(value, bool) and value > 0xFFFF:
        return f"0x{value:016X}"
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(show(item) for item in value) + "]"
    return repr(value)


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}\n  got      {show(got)}\n  expected {show(expected)}")


def state(first_row, nhits, quality, xf, sxf, tf, stf):
    return {"first_row": first_row, "nhits": nhits, "quality": quality,
            "xf": xf, "sxf": sxf, "tf": tf, "stf": stf}


def cluster(row, x, time):
    return m.pack_cluster(row, x >> 2, x & 3, time)


# ============================================================================
# Gain table
# ============================================================================

def test_gains():
    for nhits in range(1, 9):
        k = nhits + 1
        check(f"GA[{nhits}]", m.GA[nhits], round(128 * 2 * (2 * k - 1) / (k * (k + 1))))
        check(f"GB[{nhits}]", m.GB[nhits], round(128 * 6 / (k * (k + 1))))


# ============================================================================
# Straight track of four hits
# ============================================================================

def test_straight_track():
    slice_model = m.Slice(min_hits=4)
    check("track start marker", slice_model.push(m.pack_marker(7, start=True)), [])

    # Row 3 also matches row 1 with score 4, but the row 2 hit (score 10)
    # wins because d comes first in the key.
    steps = [(0, 40, 100, state(0, 1, 0, 320, 0, 800, 0), (40, 100, 0, 0)),
             (1, 44, 102, state(0, 2, 6, 352, 32, 816, 16), (44, 102, 8, 4)),
             (2, 49, 105, state(0, 3, 8, 390, 36, 838, 20), (49, 105, 9, 5)),
             (3, 50, 106, state(0, 4, 12, 407, 28, 850, 17), (50, 106, 7, 4))]
    for row, x, time, expected_state, expected_hit in steps:
        check(f"track row {row} records", slice_model.push(cluster(row, x, time)), [])
        check(f"track row {row} state", slice_model.read_state(row, 0), expected_state)
        hit = slice_model.read_hit(row, 0)
        check(f"track row {row} hit", (hit["x"], hit["t"], hit["sx"], hit["st"]), expected_hit)

    check("track records", slice_model.push(m.pack_marker(8)),
          [0x008000D0321C110C, 0x4080000000000001])


# ============================================================================
# Match two rows back
# ============================================================================

def test_two_rows_back():
    slice_model = m.Slice(min_hits=2)
    slice_model.push(cluster(0, 40, 100))
    slice_model.push(cluster(2, 48, 104))
    check("d=2 state", slice_model.read_state(2, 0), state(0, 2, 12, 384, 32, 832, 16))

    # row 6 finds row 4 by number, and slot 0 no longer holds it
    slice_model.push(cluster(6, 48, 104))
    check("other row in slot", slice_model.read_state(6, 0), state(6, 1, 0, 384, 0, 832, 0))


# ============================================================================
# Tie-breaking and emission order
# ============================================================================

def test_tie_break():
    slice_model = m.Slice(min_hits=1)
    for x in (36, 40, 44):
        slice_model.push(cluster(0, x, 100))

    # scores 14, 6 and 6, so rank 1 wins the tie
    slice_model.push(cluster(1, 42, 101))
    check("tie state", slice_model.read_state(1, 0), state(0, 2, 3, 336, 16, 808, 8))
    check("tie matched", slice_model.matched[0][:3], [False, True, False])

    records = [m.unpack_record(w) for w in slice_model.push(m.pack_marker(0))]
    check("tie emission order",
          [(r["type"], r.get("last_row"), r.get("x"), r.get("nhits")) for r in records],
          [(0, 0, 36, 1), (0, 0, 44, 1), (0, 1, 42, 2), (1, None, None, None)])
    check("tie end count", records[-1]["count"], 3)


def test_emission_rows():
    slice_model = m.Slice(min_hits=1)
    slice_model.push(cluster(0, 40, 0))
    slice_model.push(cluster(0, 200, 0))
    check("row 2 keeps row 0", slice_model.push(cluster(2, 400, 0)), [])

    released = [m.unpack_record(w) for w in slice_model.push(cluster(3, 400, 0))]
    check("row 3 releases row 0", [(r["last_row"], r["x"]) for r in released],
          [(0, 40), (0, 200)])

    records = [m.unpack_record(w) for w in slice_model.push(m.pack_marker(0))]
    check("marker flush", [(r["type"], r.get("last_row"), r.get("nhits")) for r in records],
          [(0, 3, 2), (1, None, None)])
    check("flush count", records[-1]["count"], 3)


# ============================================================================
# Tested set
# ============================================================================

def tested_row(pads, pad):
    """Ranks that a cluster at pad tests in a previous row of hits on pads."""
    slice_model = m.Slice()
    for hit_pad in pads:
        slice_model.push(m.pack_cluster(0, hit_pad, 0, 0))
    return slice_model.tested_hits(0, pad)


def test_tested_left_crowd():
    # Columns on pads 96 to 98 lie left of a track on pad 100, and every row
    # holds all four. The run moves past pad 96, so the track is extended.
    slice_model = m.Slice(min_hits=3, tol_x=24, tol_t=24)
    slice_model.push(m.pack_marker(0, start=True))
    for row in range(10, 16):
        if row < 15:
            for pad, time in ((96, 1000), (97, 950), (98, 900)):
                slice_model.push(m.pack_cluster(row, pad, 0, time))
        slice_model.push(m.pack_cluster(row, 100, 0, 500))
        if row == 10:
            check("left crowd tested", slice_model.tested_hits(10, 100), [1, 2, 3])
            check("left crowd column", slice_model.tested_hits(10, 96), [0, 1, 2])

    records = [m.unpack_record(w) for w in slice_model.push(m.pack_marker(1))]
    check("left crowd records",
          [(r["first_row"], r["last_row"], r["nhits"], r["x"]) for r in records if r["type"] == 0],
          [(10, 14, 5, 384), (10, 14, 5, 388), (10, 14, 5, 392), (10, 15, 6, 400)])


def test_tested_every_pad():
    pads = list(range(128))
    check("every pad at 60", tested_row(pads, 60), [59, 60, 61])
    check("every pad at 0", tested_row(pads, 0), [0, 1, 2])
    check("every pad at 1", tested_row(pads, 1), [0, 1, 2])
    check("every pad at 127", tested_row(pads, 127), [125, 126, 127])
    check("every pad beyond the row", tested_row(pads, 130), [126, 127])


def test_tested_one_pad():
    # Of the five hits on pad 97, the later ones lie nearer in rank to the
    # cluster's place and stay in the run.
    pads = [97] * 5 + [100]
    check("one pad at 100", tested_row(pads, 100), [3, 4, 5])
    check("one pad at 99", tested_row(pads, 99), [3, 4, 5])
    check("one pad at 97", tested_row(pads, 97), [0, 1, 2])

    slice_model = m.Slice(min_hits=1, tol_x=16, tol_t=16)
    for pad, time in zip(pads, (300, 340, 380, 420, 460, 700)):
        slice_model.push(m.pack_cluster(0, pad, 0, time))
    slice_model.push(m.pack_cluster(1, 100, 0, 700))
    check("one pad match", slice_model.matched[0][:6], [False] * 5 + [True])


def test_tested_equal_distance():
    # 98 and 102 are two pads from the cluster, and the lower pad is kept
    check("tie after a move", tested_row([96, 98, 99, 101, 102], 100), [1, 2, 3])
    check("tie at the start", tested_row([98, 99, 101, 102, 104], 100), [0, 1, 2])
    check("nearer on the right", tested_row([97, 98, 101, 102], 100), [1, 2, 3])


def test_tested_beyond_reach():
    # The run at pad 102 holds the hit on pad 107, which is out of reach
    pads = [96, 97, 98, 100, 107, 108]
    check("reach at 100", tested_row(pads, 100), [1, 2, 3])
    check("reach at 102", tested_row(pads, 102), [2, 3])
    check("reach at 103", tested_row(pads, 103), [3, 4])


def test_tested_few_hits():
    check("two hits", tested_row([99, 101], 100), [0, 1])
    check("one hit out of reach", tested_row([90], 100), [])
    check("no hit", tested_row([], 100), [])
    check("one hit within reach", tested_row([96, 105], 100), [0])

    # the run stops where no hit lies three ranks past it
    check("run at the row end", tested_row([96, 97, 98, 99, 100], 100), [2, 3, 4])


def test_half_width():
    slice_model = m.Slice(min_hits=1, tol_x=127, tol_t=16)
    slice_model.push(cluster(0, 100, 100))
    slice_model.push(cluster(1, 80, 100))
    check("pad 25 above 20 + 4", slice_model.read_state(1, 0)["nhits"], 1)
    slice_model.push(cluster(1, 84, 100))
    check("pad 25 within 21 + 4", slice_model.read_state(1, 1)["nhits"], 2)


# ============================================================================
# Full row and SRAM placement
# ============================================================================

def test_full_row():
    slice_model = m.Slice()
    for pad in range(130):
        slice_model.push(m.pack_cluster(0, pad, 0, pad))
    check("full row stored", slice_model.stored, 128)
    check("full row dropped", slice_model.dropped, 2)

    # Hits 125 to 127 are tested at pad 127, and hit 127 lies in line. At
    # pad 129 the run is the same, and only hit 127 is within tolerance.
    slice_model.push(m.pack_cluster(1, 127, 0, 127))
    check("full row best", slice_model.read_state(1, 0), state(0, 2, 0, 4064, 0, 1016, 0))
    slice_model.push(m.pack_cluster(1, 129, 0, 129))
    check("full row last hit", slice_model.matched[0][125:128], [False, False, True])

    check("bucket of row 1 hit 0", m.Slice.bucket_location(1, 0), (1, 64))
    check("bucket of row 1 hit 1", m.Slice.bucket_location(1, 1), (0, 64))
    check("bucket of row 2 hit 5", m.Slice.bucket_location(2, 5), (1, 130))
    check("bank of row 2 hit 3", m.Slice.bank_location(2, 3), (0, 131))
    check("bank of row 3 hit 127", m.Slice.bank_location(3, 127), (1, 255))
    check("row 1 hit 1 word", slice_model.bucket[0][64] >> 12, (516 << 10) | 129)


# ============================================================================
# Forked candidate
# ============================================================================

def test_fork():
    slice_model = m.Slice(min_hits=2)
    slice_model.push(cluster(0, 40, 100))
    slice_model.push(cluster(1, 42, 100))
    slice_model.push(cluster(1, 45, 101))
    check("fork first", slice_model.read_state(1, 0), state(0, 2, 2, 336, 16, 800, 0))
    check("fork second", slice_model.read_state(1, 1), state(0, 2, 6, 360, 40, 808, 8))
    records = [m.unpack_record(w) for w in slice_model.push(m.pack_marker(0))]
    check("fork records", [(r["type"], r.get("x"), r.get("sx")) for r in records],
          [(0, 42, 16), (0, 45, 40), (1, None, None)])


# ============================================================================
# Storage against a plain row list
# ============================================================================

def nearest_run(hits, pad):
    """The three consecutive hits from pad - 4 on that lie nearest the pad,
    the lower pad first at equal distance."""
    hits = [(k, h) for k, h in hits if h["x"] >> 2 >= pad - 4]
    best = 0
    for start in range(1, max(len(hits) - 2, 1)):
        left = pad - (hits[start - 1][1]["x"] >> 2)
        right = (hits[start + 2][1]["x"] >> 2) - pad
        if right < left:
            best = start
    return hits[best:best + 3]


def plain_window(clusters, min_hits, tol_x, tol_t, window):
    rows = {}
    for row, x, time in clusters:
        hits = rows.setdefault(row, [])
        if len(hits) == m.ROW_HITS:
            continue
        best = None
        for d in (1, 2):
            candidates = nearest_run(list(enumerate(rows.get(row - d, []))), x >> 2)
            for k, h in candidates:
                if h["x"] >> 2 > (x >> 2) + 4:
                    continue
                dx = 2 * x - (2 * h["x"] + (h["state"]["sxf"] >> 2) * d)
                dt = 2 * time - (2 * h["t"] + (h["state"]["stf"] >> 2) * d)
                if abs(dx) <= tol_x and abs(dt) <= tol_t:
                    key = (d, abs(dx) + abs(dt), k)
                    if best is None or key < best[0]:
                        best = (key, h, d)
        if best is None:
            new = m.new_state(x, time, row)
        else:
            new = m.fit_update(best[1]["state"], x, time, best[2])
            best[1]["matched"] = True
        hits.append({"x": x, "t": time, "state": new, "matched": False})

    records = []
    for row in sorted(rows):
        for h in rows[row]:
            if h["state"]["nhits"] >= min_hits and not h["matched"]:
                records.append(m.pack_segment(window, h["state"], row))
    return records


def test_against_plain_rows():
    import random
    generator = random.Random(5)
    slice_model = m.Slice(min_hits=3)
    for window in range(6):
        clusters = []
        row = generator.randrange(3)
        while row < 128:
            count = 140 if generator.random() < 0.05 else generator.randrange(12)
            pads = sorted(generator.randrange(40) for _ in range(count))
            clusters += [(row, 4 * pad + generator.randrange(4), 500 + generator.randrange(8))
                         for pad in pads]
            row += generator.choice((1, 1, 1, 2, 3, 5))
        got = []
        for row, x, time in clusters:
            got += slice_model.push(cluster(row, x, time))
        got += slice_model.push(m.pack_marker(window))
        expected = plain_window(clusters, 3, 16, 16, window)
        check(f"plain rows window {window}", got, expected + [m.pack_slice_end(window, 0, len(expected))])


# ============================================================================
# Configuration copy
# ============================================================================

def test_cfg_copy():
    slice_model = m.Slice(min_hits=4)
    slice_model.push(cluster(0, 40, 100))
    slice_model.set_cfg(min_hits=1)
    check("cfg waits for window", slice_model.push(m.pack_marker(0)), [0x4000000000000000])
    slice_model.push(cluster(0, 40, 100))
    check("cfg in next window", len(slice_model.push(m.pack_marker(1))), 2)


# ============================================================================
# Distributor and merger
# ============================================================================

def test_top():
    top = m.Top(enables=0b0011, min_hits=1)

    # Sector 0 joins first, so window 5 opens the merge. The merger has
    # passed windows 3 and 4, so sector 1 joins only with its marker 4.
    top.feed(0, cluster(0, 0, 0))
    top.feed(0, m.pack_marker(4))
    top.feed(1, m.pack_marker(2))
    top.feed(1, cluster(3, 80, 50))
    top.feed(1, m.pack_marker(3))
    top.feed(1, m.pack_marker(4))
    top.feed(0, cluster(0, 40, 100))
    top.feed(0, cluster(0, 20, 100))
    top.feed(0, m.pack_marker(5))
    check("merger waits for sector 1", top.end_records(), [])

    top.feed(1, cluster(7, 4, 7))
    top.feed(1, m.pack_marker(5))
    check("window 5 output", top.records(),
          [(0x0050000428000000, False), (0x1050E1C404000000, False),
           (0x4050300000000002, True)])

    # sector 1 leaves after window 6
    top.set_enables(0b0001)
    top.feed(1, cluster(0, 0, 0))
    top.feed(1, m.pack_marker(6))
    top.feed(0, m.pack_marker(6))
    top.feed(0, m.pack_marker(7))
    top.feed(1, cluster(0, 0, 0))
    top.feed(1, m.pack_marker(7))

    # KILL closes window 8 of sector 0
    top.feed(0, cluster(2, 12, 9))
    top.kill(0)

    ends = [m.unpack_record(w) for w in top.end_records()]
    check("end records", [(e["window"], e["sectors"], e["count"]) for e in ends],
          [(5, 3, 2), (6, 3, 1), (7, 1, 0), (8, 1, 1)])
    check("tlast only on ends", [w for w, last in top.records() if last], top.end_records())
    check("sector 1 records", [m.unpack_record(w)["window"] for w in top.sector_records(1)],
          [5, 6])
    check("end marks", [marks for _, marks in top.end_marks()],
          [(1, 1, 0, 0), (1, 2, 0, 0), (1, 2, 0, 0), (2, 2, 0, 0)])
    check("counters", top.counters(),
          {"STORED0": 2, "DROPPED0": 0, "DISCARDED0": 2, "SEGMENTS0": 2,
           "STORED1": 2, "DROPPED1": 0, "DISCARDED1": 5, "SEGMENTS1": 2,
           "STORED2": 0, "DROPPED2": 0, "DISCARDED2": 0, "SEGMENTS2": 0,
           "STORED3": 0, "DROPPED3": 0, "DISCARDED3": 0, "SEGMENTS3": 0,
           "WINDOWS": 4, "LATE": 0})
    check("ctrl after kill", top.read(m.REG_CTRL), 0)
    check("status after kill", top.read(m.REG_STATUS), 0)


# ============================================================================
# Joins after a leave and after a restart of the numbering
# ============================================================================

def test_rejoin():
    top = m.Top(enables=0b0011, min_hits=1)
    top.feed(0, m.pack_marker(9))
    top.feed(1, m.pack_marker(9))

    # sector 1 leaves with window 10
    top.set_enables(0b0001)
    top.feed(1, cluster(0, 40, 100))
    top.feed(1, m.pack_marker(10))

    # enabled again while the merger still waits for sector 0 in window 10
    top.set_enables(0b0011)
    top.feed(1, cluster(0, 8, 8))
    top.feed(1, m.pack_marker(11))
    check("rejoin too early", top.read(m.REG_STATUS), 0x31)
    check("rejoin discards", top.read(m.REG_DISCARDED + 4), 2)

    # window 10 closes, so the next marker of sector 1 is a start marker
    top.feed(0, cluster(0, 20, 50))
    top.feed(0, m.pack_marker(10))
    check("left after window 10", top.read(m.REG_STATUS), 0x11)
    top.feed(1, cluster(0, 60, 60))
    top.feed(1, m.pack_marker(12))
    check("rejoined", top.read(m.REG_STATUS), 0x33)

    top.feed(0, m.pack_marker(11))
    top.feed(0, m.pack_marker(12))
    top.feed(1, cluster(0, 4, 4))
    top.feed(1, m.pack_marker(13))
    top.feed(0, m.pack_marker(13))

    ends = [m.unpack_record(w) for w in top.end_records()]
    check("rejoin end records", [(e["window"], e["sectors"], e["count"]) for e in ends],
          [(10, 3, 2), (11, 1, 0), (12, 1, 0), (13, 3, 1)])
    check("rejoin sector 1 records", [m.unpack_record(w)["window"] for w in top.sector_records(1)],
          [10, 13])
    check("rejoin counters", (top.read(m.REG_STORED + 4), top.read(m.REG_DISCARDED + 4)), (2, 3))


def test_join_passed():
    top = m.Top(enables=0b0011, min_hits=1)
    top.feed(0, m.pack_marker(20))
    top.feed(0, cluster(0, 40, 100))
    top.feed(0, m.pack_marker(21))

    # the merger is at window 22, so markers 19 and 20 open windows it has passed
    top.feed(1, m.pack_marker(19))
    top.feed(1, cluster(0, 8, 8))
    top.feed(1, m.pack_marker(20))
    check("join passed", top.read(m.REG_STATUS), 0x11)
    top.feed(1, m.pack_marker(21))
    check("join at the merger's window", top.read(m.REG_STATUS), 0x33)

    top.feed(1, cluster(0, 60, 60))
    top.feed(1, m.pack_marker(22))
    top.feed(0, m.pack_marker(22))
    ends = [m.unpack_record(w) for w in top.end_records()]
    check("join passed end records", [(e["window"], e["sectors"], e["count"]) for e in ends],
          [(21, 1, 1), (22, 3, 1)])
    check("join passed counters", (top.read(m.REG_DISCARDED + 4), top.read(m.REG_LATE)), (3, 0))


def test_join_at_close():
    top = m.Top(enables=0b0100, min_hits=1)
    top.feed(2, m.pack_marker(0x10))
    top.feed(2, cluster(0, 40, 100))
    top.feed(2, m.pack_marker(0x11))

    # sector 2, the only member, leaves with window 0x12
    top.set_enables(0b0000)
    top.feed(2, cluster(0, 8, 8))
    top.feed(2, m.pack_marker(0x12))
    top.set_enables(0b0100)
    check("left alone", top.read(m.REG_STATUS), 0x00)

    # at the close the merger is still at window 0x12, so a start marker
    # for window 0x0F comes too late; one edge later the merger restarts
    top.feed(2, m.pack_marker(0x0E), at_close=True)
    check("start at the close", (top.read(m.REG_STATUS), top.read(m.REG_DISCARDED + 8)), (0x00, 1))
    top.feed(2, m.pack_marker(0x0E))
    check("start after the close", top.read(m.REG_STATUS), 0x44)
    top.feed(2, cluster(0, 60, 60))
    top.feed(2, m.pack_marker(0x0F))
    ends = [m.unpack_record(w) for w in top.end_records()]
    check("join at close end records", [(e["window"], e["sectors"], e["count"]) for e in ends],
          [(0x11, 4, 1), (0x12, 4, 1), (0x0F, 4, 1)])

    # With a member left, a start marker for the window just closed joins
    # it, and its records of that window are late.
    top = m.Top(enables=0b0011, min_hits=1)
    top.feed(0, m.pack_marker(30))
    top.feed(0, cluster(0, 40, 100))
    top.feed(0, m.pack_marker(31))
    top.feed(1, m.pack_marker(30), at_close=True)
    check("join the closed window", top.read(m.REG_STATUS), 0x33)
    top.feed(1, cluster(0, 8, 8))
    top.feed(1, m.pack_marker(31))
    top.feed(0, m.pack_marker(32))
    top.feed(1, m.pack_marker(32))
    ends = [m.unpack_record(w) for w in top.end_records()]
    check("closed window end records", [(e["window"], e["sectors"], e["count"]) for e in ends],
          [(31, 1, 1), (32, 3, 0)])
    check("closed window late", top.read(m.REG_LATE), 2)

    try:
        m.Top().feed(0, m.pack_marker(1), at_close=True)
        failures.append("at_close without a close")
        print("FAIL at_close without a close was accepted")
    except ValueError:
        pass


# ============================================================================
# Throughput formula
# ============================================================================

def test_formula():
    check("formula hits", m.formula_cycles(16, 40), 26)
    check("formula clusters", m.formula_cycles(20, 5), 26)
    check("formula odd", m.formula_cycles(3, 5), 9)

    words = [cluster(5, 0, 0), m.pack_marker(0)]
    words += [cluster(0, x, 0) for x in (0, 40, 80)]
    words += [cluster(1, x, 0) for x in (0, 40)]
    words += [cluster(3, 0, 0), m.pack_marker(1)]
    check("row workload", m.row_workload(words), ([(3, 0), (2, 3)], 17))


def test_refill_bound():
    even = list(range(0, 256, 2))
    third = list(range(0, 256, 3))
    sparse = list(range(0, 256, 32))
    check("limit none arrived", m.refill_limit(even, 0), -1)
    check("limit two arrived", m.refill_limit(even, 2), -3)
    check("limit three arrived", m.refill_limit(even, 3), 2)
    check("limit all arrived", m.refill_limit(sparse, len(sparse)), 255)
    check("run start", m.run_start([96, 97, 98, 100], 100), 1)
    check("run start beyond", m.run_start(sparse, 250), len(sparse))

    check("refill near only", m.refill_cycles(third, even, []), (86, 92))
    check("refill far only", m.refill_cycles(third, [], even), (86, 92))
    check("refill near single hit", m.refill_cycles(third, [128], even), (86, 92))
    check("refill far single hit", m.refill_cycles(third, even, [128]), (86, 92))
    check("refill near dense", m.refill_cycles(third, even, sparse), (88, 94))
    check("refill far dense", m.refill_cycles(third, sparse, even), (88, 94))
    check("refill both dense", m.refill_cycles(third, even, even), (127, 134))
    check("refill one hit a pad", m.refill_cycles(even, list(range(256)), []), (128, 134))
    check("refill tenth pads", m.refill_cycles(list(range(0, 256, 10)), even, sparse), (75, 81))
    check("refill no previous hits", m.refill_cycles(third, [], []), (86, 92))

    check("row start", m.row_start_cycles(third, even, sparse), 2)
    check("row start beyond the hits", m.row_start_cycles([200], even, []), 101)
    check("row start no previous hits", m.row_start_cycles(third, [], []), 0)


def main():
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
    if failures:
        print(f"{len(failures)} check(s) failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
