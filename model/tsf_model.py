# ============================================================================
# tsf_model.py
# Slough-TSF untimed bit-accurate reference model
# ============================================================================

from collections import deque

# ============================================================================
# Constants
# ============================================================================

ROW_SLOTS       = 4
ROW_HITS        = 128
PAD_HALF_WIDTH  = 4
LANES           = 6
TESTED_PER_ROW  = LANES // 2
ROW_CHANGE_HOLD = 6
COUNT_MAX       = 0xFFFF
COUNTER_MASK    = 0xFFFFFFFF
SECTORS         = 4

RECORD_SEGMENT  = 0
RECORD_END      = 1

# Gains in 1/128, indexed by min(nhits, 8). Index 0 is never used, because a
# stored state holds at least one hit.
GA = (0, 128, 107, 90, 77, 67, 59, 53, 48)
GB = (0, 128, 64, 38, 26, 18, 14, 11, 9)

REG_ID        = 0x000
REG_CTRL      = 0x004
REG_KILL      = 0x008
REG_CFG       = 0x00C
REG_STATUS    = 0x010
REG_BIST_FAIL = 0x014
REG_STORED    = 0x020
REG_DROPPED   = 0x030
REG_DISCARDED = 0x040
REG_SEGMENTS  = 0x050
REG_WINDOWS   = 0x060
REG_LATE      = 0x064
ID_VALUE      = 0x54534601


# ============================================================================
# Bit fields
# ============================================================================

def _field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def _signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def _clamp(value, low, high):
    return low if value < low else high if value > high else value


def _check(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {low}..{high}")


def window_distance(window, reference):
    """Signed distance of an 8-bit window number from a reference window."""
    return ((window - reference + 128) & 0xFF) - 128


# ============================================================================
# Cluster and marker words
# ============================================================================

def pack_cluster(row, pad, subpad, time, charge=0):
    _check("row", row, 0, 127)
    _check("pad", pad, 0, 255)
    _check("subpad", subpad, 0, 3)
    _check("time", time, 0, 1023)
    _check("charge", charge, 0, 4095)
    return (row << 32) | (pad << 24) | (subpad << 22) | (time << 12) | charge


def pack_marker(window, start=False, leave=False):
    _check("window", window, 0, 255)
    return (1 << 39) | (int(bool(start)) << 9) | (int(bool(leave)) << 8) | window


def is_marker(word):
    return bool(_field(word, 39, 39))


def unpack_word(word):
    if is_marker(word):
        return {"marker": 1,
                "start": _field(word, 9, 9),
                "leave": _field(word, 8, 8),
                "window": _field(word, 7, 0)}
    pad = _field(word, 31, 24)
    subpad = _field(word, 23, 22)
    return {"marker": 0,
            "row": _field(word, 38, 32),
            "pad": pad,
            "subpad": subpad,
            "x": (pad << 2) | subpad,
            "time": _field(word, 21, 12),
            "charge": _field(word, 11, 0)}


# ============================================================================
# Hit word and candidate state
# ============================================================================

def pack_hit(x, t, sx, st):
    return (x << 22) | (t << 12) | ((sx & 0x3F) << 6) | (st & 0x3F)


def unpack_hit(word):
    return {"x": _field(word, 31, 22),
            "t": _field(word, 21, 12),
            "sx": _signed(_field(word, 11, 6), 6),
            "st": _signed(_field(word, 5, 0), 6)}


def pack_state(state):
    return ((state["first_row"] << 57) | (state["nhits"] << 53)
            | (state["quality"] << 42) | (state["xf"] << 29)
            | ((state["sxf"] & 0xFF) << 21) | (state["tf"] << 8)
            | (state["stf"] & 0xFF))


def unpack_state(word):
    return {"first_row": _field(word, 63, 57),
            "nhits": _field(word, 56, 53),
            "quality": _field(word, 52, 42),
            "xf": _field(word, 41, 29),
            "sxf": _signed(_field(word, 28, 21), 8),
            "tf": _field(word, 20, 8),
            "stf": _signed(_field(word, 7, 0), 8)}


def new_state(xc, tc, row):
    return {"first_row": row, "nhits": 1, "quality": 0,
            "xf": xc << 3, "sxf": 0, "tf": tc << 3, "stf": 0}


def fit_update(state, xc, tc, d):
    if d not in (1, 2):
        raise ValueError(f"row distance {d} is not 1 or 2")

    # prediction and residuals
    xp = state["xf"] + state["sxf"] * d
    tp = state["tf"] + state["stf"] * d
    rx = _clamp((xc << 3) - xp, -1024, 1023)
    rt = _clamp((tc << 3) - tp, -1024, 1023)

    # gain products
    a = GA[min(state["nhits"], 8)]
    b = GB[min(state["nhits"], 8)]
    cx = (a * rx) >> 7
    ct = (a * rt) >> 7
    csx = (b * rx) >> 7
    cst = (b * rt) >> 7
    if d == 2:
        csx >>= 1
        cst >>= 1

    # updates
    return {"first_row": state["first_row"],
            "nhits": min(state["nhits"] + 1, 15),
            "quality": min(state["quality"] + ((abs(rx) + abs(rt)) >> 3), 2047),
            "xf": _clamp(xp + cx, 0, 8191),
            "sxf": _clamp(state["sxf"] + csx, -128, 127),
            "tf": _clamp(tp + ct, 0, 8191),
            "stf": _clamp(state["stf"] + cst, -128, 127)}


def hit_from_state(xc, tc, state):
    return pack_hit(xc, tc, state["sxf"] >> 2, state["stf"] >> 2)


# ============================================================================
# Records
# ============================================================================

def pack_segment(window, state, last_row, sector=0):
    return ((RECORD_SEGMENT << 62) | (sector << 60) | (window << 52)
            | (state["first_row"] << 45) | (last_row << 38)
            | (state["nhits"] << 34) | ((state["xf"] >> 3) << 24)
            | ((state["sxf"] & 0xFF) << 16) | ((state["stf"] & 0xFF) << 8)
            | min(state["quality"], 255))


def pack_slice_end(window, leave, count):
    return ((RECORD_END << 62) | (window << 52) | (int(bool(leave)) << 16)
            | min(count, COUNT_MAX))


def pack_merger_end(window, sectors, count):
    return ((RECORD_END << 62) | (window << 52) | (sectors << 44)
            | min(count, COUNT_MAX))


def set_sector(word, sector):
    return (word & ~(0x3 << 60)) | (sector << 60)


def record_type(word):
    return _field(word, 63, 62)


def record_window(word):
    return _field(word, 59, 52)


def unpack_record(word):
    kind = record_type(word)
    if kind == RECORD_SEGMENT:
        return {"type": kind,
                "sector": _field(word, 61, 60),
                "window": _field(word, 59, 52),
                "first_row": _field(word, 51, 45),
                "last_row": _field(word, 44, 38),
                "nhits": _field(word, 37, 34),
                "x": _field(word, 33, 24),
                "sx": _signed(_field(word, 23, 16), 8),
                "st": _signed(_field(word, 15, 8), 8),
                "quality": _field(word, 7, 0)}
    return {"type": kind,
            "window": _field(word, 59, 52),
            "sectors": _field(word, 47, 44),
            "leave": _field(word, 16, 16),
            "count": _field(word, 15, 0)}


# ============================================================================
# Slice
# ============================================================================

class Slice:
    def __init__(self, min_hits=4, tol_x=16, tol_t=16):
        self.bucket = [[0] * 256 for _ in range(2)]
        self.bank = [[0] * 256 for _ in range(2)]
        self.matched = [[False] * ROW_HITS for _ in range(ROW_SLOTS)]
        self.enough = [[False] * ROW_HITS for _ in range(ROW_SLOTS)]
        self.slot_row = [None] * ROW_SLOTS
        self.slot_count = [0] * ROW_SLOTS
        self.slot_pads = [[] for _ in range(ROW_SLOTS)]
        self.pending_rows = []
        self.row = None

        self.cfg_port = (0, 0, 0)
        self.set_cfg(min_hits, tol_x, tol_t)
        self.cfg = self.cfg_port

        # A slice without a start marker numbers its first window 0.
        self.last_marker = 0xFF
        self.window_segments = 0

        self.stored = 0
        self.dropped = 0
        self.segments = 0
        self.windows = 0

    # ------------------------------------------------------------------------
    # Configuration port
    # ------------------------------------------------------------------------

    def set_cfg(self, min_hits=None, tol_x=None, tol_t=None):
        """Drive the configuration inputs, copied at the next window start."""
        old_min, old_x, old_t = self.cfg_port
        self.cfg_port = (old_min if min_hits is None else min_hits & 0xF,
                         old_x if tol_x is None else tol_x & 0x7F,
                         old_t if tol_t is None else tol_t & 0x7F)

    @property
    def window(self):
        return (self.last_marker + 1) & 0xFF

    # ------------------------------------------------------------------------
    # SRAM access
    # ------------------------------------------------------------------------

    @staticmethod
    def bucket_location(row, rank):
        return (rank & 1) ^ (row & 1), ((row & 3) << 6) | (rank >> 1)

    @staticmethod
    def bank_location(row, rank):
        return row & 1, (((row >> 1) & 1) << 7) | rank

    def read_hit(self, row, rank):
        sram, address = self.bucket_location(row, rank)
        return unpack_hit(self.bucket[sram][address])

    def read_state(self, row, rank):
        bank, address = self.bank_location(row, rank)
        return unpack_state(self.bank[bank][address])

    def _write(self, row, rank, hit_word, state):
        sram, address = self.bucket_location(row, rank)
        self.bucket[sram][address] = hit_word
        bank, address = self.bank_location(row, rank)
        self.bank[bank][address] = pack_state(state)

    # ------------------------------------------------------------------------
    # Input
    # ------------------------------------------------------------------------

    def push(self, word):
        """Take one cluster or marker word, return the records it releases."""
        if is_marker(word):
            return self._marker(word)
        return self._cluster(unpack_word(word))

    def _cluster(self, cluster):
        row = cluster["row"]
        records = []
        if row != self.row:
            if self.row is not None and row < self.row:
                raise ValueError(f"row {row} follows row {self.row}")
            records = self._start_row(row)

        slot = row & 3
        rank = self.slot_count[slot]
        if rank >= ROW_HITS:
            self.dropped += 1
            return records

        xc = cluster["x"]
        tc = cluster["time"]
        best = self.search(row, xc, cluster["pad"], tc)
        if best is None:
            state = new_state(xc, tc, row)
        else:
            _, previous_row, previous_rank, d = best
            state = fit_update(self.read_state(previous_row, previous_rank), xc, tc, d)
            self.matched[previous_row & 3][previous_rank] = True

        self._write(row, rank, hit_from_state(xc, tc, state), state)
        self.enough[slot][rank] = state["nhits"] >= self.cfg[0]
        self.matched[slot][rank] = False
        self.slot_pads[slot].append(cluster["pad"])
        self.slot_count[slot] = rank + 1
        self.stored += 1
        return records

    def _start_row(self, row):
        records = []
        while self.pending_rows and self.pending_rows[0] + 2 < row:
            records += self._emit_row(self.pending_rows.pop(0))

        slot = row & 3
        self.slot_row[slot] = row
        self.slot_count[slot] = 0
        self.slot_pads[slot] = []
        self.matched[slot] = [False] * ROW_HITS
        self.enough[slot] = [False] * ROW_HITS
        self.pending_rows.append(row)
        self.row = row
        return records

    def _marker(self, word):
        marker = unpack_word(word)
        records = []
        if not marker["start"]:
            while self.pending_rows:
                records += self._emit_row(self.pending_rows.pop(0))
            records.append(pack_slice_end(marker["window"], marker["leave"],
                                          self.window_segments))
            self.windows += 1

        # A start marker is only sent to an empty slice. Any hits left from
        # a misuse are dropped without records.
        self.pending_rows = []
        self.slot_row = [None] * ROW_SLOTS
        self.slot_count = [0] * ROW_SLOTS
        self.row = None
        self.window_segments = 0
        self.last_marker = marker["window"]
        self.cfg = self.cfg_port
        return records

    # ------------------------------------------------------------------------
    # Neighbor search
    # ------------------------------------------------------------------------

    def tested_hits(self, previous_row, pad):
        """Ranks of the hits of a previous row that a cluster at pad tests."""
        slot = previous_row & 3
        if previous_row < 0 or self.slot_row[slot] != previous_row:
            return []
        # pads are kept beside the bucket words to speed up the scan
        pads = self.slot_pads[slot]
        start = 0
        while start < len(pads) and pads[start] < pad - PAD_HALF_WIDTH:
            start += 1

        # slide the run while the hit just past it is strictly nearer
        while (start + TESTED_PER_ROW < len(pads)
               and pads[start + TESTED_PER_ROW] - pad < pad - pads[start]):
            start += 1

        end = min(start + TESTED_PER_ROW, len(pads))
        return [rank for rank in range(start, end) if pads[rank] <= pad + PAD_HALF_WIDTH]

    def search(self, row, xc, pad, tc):
        """Best match as ((d, score, rank), row, rank, d), or None."""
        _, tol_x, tol_t = self.cfg
        best = None
        for d in (1, 2):
            previous_row = row - d
            for rank in self.tested_hits(previous_row, pad):
                hit = self.read_hit(previous_row, rank)
                dx = 2 * xc - (2 * hit["x"] + hit["sx"] * d)
                dt = 2 * tc - (2 * hit["t"] + hit["st"] * d)
                if abs(dx) > tol_x or abs(dt) > tol_t:
                    continue
                key = (d, abs(dx) + abs(dt), rank)
                if best is None or key < best[0]:
                    best = (key, previous_row, rank, d)
        return best

    # ------------------------------------------------------------------------
    # Emission
    # ------------------------------------------------------------------------

    def _emit_row(self, row):
        slot = row & 3
        records = []
        for rank in range(self.slot_count[slot]):
            if self.enough[slot][rank] and not self.matched[slot][rank]:
                records.append(pack_segment(self.window, self.read_state(row, rank), row))
        self.segments += len(records)
        self.window_segments += len(records)
        self.slot_row[slot] = None
        self.slot_count[slot] = 0
        return records


# ============================================================================
# Top: distributor and merger
# ============================================================================

class _Sector:
    def __init__(self):
        self.active = False
        self.last_cluster = None
        self.last_marker = 0xFF
        self.discarded = 0


class Top:
    def __init__(self, enables=0xF, min_hits=4, tol_x=16, tol_t=16):
        self.ctrl = enables & 0xF
        self.cfg = (min_hits & 0xF, tol_x & 0x7F, tol_t & 0x7F)
        self.slices = [Slice(*self.cfg) for _ in range(SECTORS)]
        self.sectors = [_Sector() for _ in range(SECTORS)]

        # merger
        self.queues = [deque() for _ in range(SECTORS)]
        self.joined = [False] * SECTORS
        self.first_window = [0] * SECTORS
        self.delivered = [False] * SECTORS
        self.leaving = [False] * SECTORS
        self.merge_window = None
        self.closed_window = None
        self.merge_count = 0
        self.merge_mask = 0
        self.late = 0
        self.window_ends = 0

        # output
        self.output = []
        self.per_sector = [[] for _ in range(SECTORS)]
        self.ends = []
        self.end_positions = []

    # ------------------------------------------------------------------------
    # Software controls
    # ------------------------------------------------------------------------

    def set_enables(self, mask):
        self.ctrl = mask & 0xF

    def set_cfg(self, min_hits=None, tol_x=None, tol_t=None):
        old_min, old_x, old_t = self.cfg
        self.cfg = (old_min if min_hits is None else min_hits & 0xF,
                    old_x if tol_x is None else tol_x & 0x7F,
                    old_t if tol_t is None else tol_t & 0x7F)
        for slice_model in self.slices:
            slice_model.set_cfg(*self.cfg)

    def kill(self, sector):
        """Forced disable. Words still queued in the design are not modelled."""
        self.ctrl &= ~(1 << sector)
        state = self.sectors[sector]
        if state.active:
            window = (state.last_marker + 1) & 0xFF
            state.active = False
            state.last_cluster = None
            state.last_marker = window
            self._forward(sector, pack_marker(window, leave=True))
        self._merge()

    # ------------------------------------------------------------------------
    # Distributor
    # ------------------------------------------------------------------------

    def feed(self, sector, word, at_close=False):
        """Take one word accepted at the cluster port of a sector, return the
        merged output that it releases.

        A word accepted at the clock edge at which the merger closes a window
        (at_close) is fed after the close, but a start marker among them is
        judged against the window just closed."""
        sent = len(self.output)
        state = self.sectors[sector]
        enabled = (self.ctrl >> sector) & 1
        word &= (1 << 40) - 1

        if is_marker(word):
            window = word & 0xFF
            state.last_cluster = None
            if state.active:
                state.active = bool(enabled)
                state.last_marker = window
                self._forward(sector, pack_marker(window, leave=not enabled))
            # A sector that has left stays out until the merger has closed
            # its leave window, and a start marker whose first window the
            # merger has passed is discarded.
            elif enabled and not self.joined[sector] and not self._passed((window + 1) & 0xFF, at_close):
                state.active = True
                state.last_marker = window
                self.queues[sector].append(("join", (window + 1) & 0xFF))
                self._forward(sector, pack_marker(window, start=True))
            else:
                state.discarded += 1
        else:
            position = (_field(word, 38, 32), _field(word, 31, 24))
            if not state.active:
                state.discarded += 1
            elif state.last_cluster is not None and position < state.last_cluster:
                state.discarded += 1
            else:
                state.last_cluster = position
                self._forward(sector, word)

        self._merge()
        return self.output[sent:]

    def _forward(self, sector, word):
        for record in self.slices[sector].push(word):
            self.queues[sector].append(("record", record))

    # ------------------------------------------------------------------------
    # Merger
    # ------------------------------------------------------------------------

    def _passed(self, window, at_close=False):
        if at_close:
            if self.closed_window is None:
                raise ValueError("a word at a window's close needs a closed window")
            return window_distance(window, self.closed_window) < 0
        return (any(self.joined) and self.merge_window is not None
                and window_distance(window, self.merge_window) < 0)

    def _head_later(self, sector):
        queue = self.queues[sector]
        return (bool(queue) and queue[0][0] == "record"
                and window_distance(record_window(queue[0][1]), self.merge_window) > 0)

    def _takes_part(self, sector):
        return (self.joined[sector]
                and window_distance(self.first_window[sector], self.merge_window) <= 0)

    def _merge(self):
        progress = True
        while progress:
            progress = False

            # joins
            for sector in range(SECTORS):
                queue = self.queues[sector]
                if not self.joined[sector] and queue and queue[0][0] == "join":
                    self.first_window[sector] = queue.popleft()[1]
                    self.joined[sector] = True
                    if self.merge_window is None:
                        self.merge_window = self.first_window[sector]
                    progress = True
            if self.merge_window is None:
                return

            # records of the current window
            for sector in range(SECTORS):
                if self.delivered[sector] or not self._takes_part(sector):
                    continue
                queue = self.queues[sector]
                while queue and queue[0][0] == "record":
                    word = queue[0][1]
                    distance = window_distance(record_window(word), self.merge_window)
                    if distance > 0:
                        break
                    queue.popleft()
                    progress = True
                    is_end = record_type(word) == RECORD_END
                    if distance < 0:
                        self.late += 1
                        if is_end and _field(word, 16, 16):
                            self.joined[sector] = False
                            break
                    elif not is_end:
                        self._send(set_sector(word, sector), False)
                        self.per_sector[sector].append(set_sector(word, sector))
                        self.merge_count += 1
                    else:
                        self.delivered[sector] = True
                        self.leaving[sector] = bool(_field(word, 16, 16))
                        self.merge_mask |= 1 << sector
                        break

            # window end
            parts = [s for s in range(SECTORS) if self._takes_part(s)]
            if all(self.delivered[s] or self._head_later(s) for s in parts):
                if self.merge_mask:
                    self._close_window()
                else:
                    self._skip_window(parts)
                progress = True

    def _send(self, word, last):
        self.output.append((word, last))

    def _close_window(self):
        word = pack_merger_end(self.merge_window, self.merge_mask, self.merge_count)
        self._send(word, True)
        self.ends.append(word)
        self.end_positions.append(tuple(len(r) for r in self.per_sector))
        self.window_ends += 1
        self.closed_window = self.merge_window
        for sector in range(SECTORS):
            if self.delivered[sector] and self.leaving[sector]:
                self.joined[sector] = False
        self.delivered = [False] * SECTORS
        self.leaving = [False] * SECTORS
        self.merge_mask = 0
        self.merge_count = 0
        if any(self.joined):
            self.merge_window = (self.merge_window + 1) & 0xFF
        else:
            self.merge_window = None

    def _skip_window(self, parts):
        # No sector delivers the window, so move to the earliest window that
        # some joined sector still has ahead. This avoids a run of empty end
        # records after every sector has left and one joins again later.
        if not any(self.joined):
            self.merge_window = None
            return
        candidates = [self.first_window[s] for s in range(SECTORS)
                      if self.joined[s] and s not in parts]
        candidates += [record_window(self.queues[s][0][1]) for s in parts]
        self.merge_window = min(candidates,
                                key=lambda w: window_distance(w, self.merge_window))

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    def records(self):
        """Merged stream as (word, tlast), in one valid order."""
        return list(self.output)

    def sector_records(self, sector):
        """Segment records of one sector that the merger sent, in order."""
        return list(self.per_sector[sector])

    def end_records(self):
        return list(self.ends)

    def end_marks(self):
        """For each merger end record, the number of segment records of each
        sector sent before it."""
        return list(zip(self.ends, self.end_positions))

    def counters(self):
        values = {}
        for sector in range(SECTORS):
            values[f"STORED{sector}"] = self.slices[sector].stored & COUNTER_MASK
            values[f"DROPPED{sector}"] = self.slices[sector].dropped & COUNTER_MASK
            values[f"DISCARDED{sector}"] = self.sectors[sector].discarded & COUNTER_MASK
            values[f"SEGMENTS{sector}"] = self.slices[sector].segments & COUNTER_MASK
        values["WINDOWS"] = self.window_ends & COUNTER_MASK
        values["LATE"] = self.late & COUNTER_MASK
        return values

    def status(self):
        enabled = sum(1 << s for s in range(SECTORS) if self.sectors[s].active)
        joined = sum(1 << s for s in range(SECTORS) if self.joined[s])
        return enabled | (joined << 4)

    def read(self, offset):
        """APB read value of a register, or None for an offset not in the map."""
        counters = self.counters()
        fixed = {REG_ID: ID_VALUE,
                 REG_CTRL: self.ctrl,
                 REG_KILL: 0,
                 REG_CFG: self.cfg[0] | (self.cfg[1] << 8) | (self.cfg[2] << 16),
                 REG_STATUS: self.status(),
                 REG_BIST_FAIL: 0,
                 REG_WINDOWS: counters["WINDOWS"],
                 REG_LATE: counters["LATE"]}
        if offset in fixed:
            return fixed[offset]
        for base, name in ((REG_STORED, "STORED"), (REG_DROPPED, "DROPPED"),
                           (REG_DISCARDED, "DISCARDED"), (REG_SEGMENTS, "SEGMENTS")):
            if base <= offset < base + 4 * SECTORS and offset % 4 == 0:
                return counters[f"{name}{(offset - base) // 4}"]
        return None


# ============================================================================
# Throughput formula
# ============================================================================

def formula_cycles(n_clusters, h_prev_two_rows):
    return max(n_clusters, (h_prev_two_rows + 1) // 2) + ROW_CHANGE_HOLD


def refill_limit(pads, count):
    """Limit of a previous row once its first count hits have arrived, with
    none in flight."""
    if count == len(pads):
        return 255
    if count == 0:
        return -1
    last = pads[count - 1]
    limit = last - 5
    if count >= TESTED_PER_ROW:
        limit = max(limit, (pads[count - TESTED_PER_ROW] + last) // 2)
    return min(limit, 255)


def hits_needed(pads, pad):
    return next(n for n in range(len(pads) + 1) if refill_limit(pads, n) >= pad)


def run_start(pads, pad):
    for rank, hit in enumerate(pads):
        if hit < pad - PAD_HALF_WIDTH:
            continue
        after = rank + TESTED_PER_ROW
        if after >= len(pads) or pads[after] - pad >= pad - hit:
            return rank
    return len(pads)


def refill_cycles(cluster_pads, near_pads, far_pads):
    """R and the cycle bound of a row, from its clusters' pads and the pads of
    the stored hits of rows r - 1 and r - 2, each in rank order."""
    needed = [[hits_needed(pads, pad) for pad in cluster_pads] for pads in (near_pads, far_pads)]
    refill = 0
    for k in range(len(cluster_pads)):
        more = sum(max(0, row[k] - max(row[:k])) for row in needed) if k else 0
        refill += max(1, (more + 1) // 2)
    hits = len(near_pads) + len(far_pads)
    return refill, max(len(cluster_pads), (hits + 1) // 2, refill) + ROW_CHANGE_HOLD


def row_start_cycles(cluster_pads, near_pads, far_pads):
    """Cycles that a row's first cluster adds to the row before it."""
    if not cluster_pads:
        return 0
    return max(0, max(hits_needed(pads, cluster_pads[0]) for pads in (near_pads, far_pads)) - 1)


def row_workload(words, after_reset=True):
    """Per-row (N, H) of every row but the last of each window of one
    sector's port words, and the sum of formula_cycles over them."""
    pairs = []
    waiting = after_reset
    rows = {}
    rows_accepted = {}
    order = []
    last_cluster = None

    for word in words:
        if is_marker(word):
            if not waiting:
                for row in order[:-1]:
                    stored = rows.get(row - 1, 0) + rows.get(row - 2, 0)
                    pairs.append((rows_accepted[row], stored))
            waiting = False
            rows = {}
            rows_accepted = {}
            order = []
            last_cluster = None
            continue
        if waiting:
            continue
        position = (_field(word, 38, 32), _field(word, 31, 24))
        if last_cluster is not None and position < last_cluster:
            continue
        last_cluster = position
        row = position[0]
        if row not in rows:
            rows[row] = 0
            rows_accepted[row] = 0
            order.append(row)
        rows_accepted[row] += 1
        rows[row] = min(rows[row] + 1, ROW_HITS)

    return pairs, sum(formula_cycles(n, h) for n, h in pairs)
