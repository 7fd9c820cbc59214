# Kasos-TPG reference model

from dataclasses import dataclass, field, replace
from itertools import product
import math

FRAME_CYCLES = 128
SELECT_CYCLE = 280
FIT_DONE_CYCLE = 346
STUB_CYCLE = 350
LATENCY_LIMIT = 352
HYPOTHESES = 8
ROWS = 8
LAYERS = 8
BINS = 64
DRIFT_SEGMENTS = 32
MAX_HITS = 8
FIT_ENGINES = 2
IGNORED_EDGES = 2

# register map
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_VOTE_THRESHOLD = 0x03
REG_MAX_DRIFT_TIME = 0x04
REG_TZERO_SCALE = 0x05
REG_CONFIG = 0x06
REG_HITS_ACCEPTED = 0x10
REG_DROP_IDLE = 0x11
REG_DROP_FORMAT = 0x12
REG_DROP_OVERFLOW = 0x13
REG_SOF_ERRORS = 0x14
REG_STUBS_SENT = 0x15
REG_FIT_REJECTED = 0x16
REG_FIT_SINGULAR = 0x17
REG_FRAMES = 0x18
REG_DRIFT_TABLE = 0x20
REG_LAYER_STAGGER = 0x40
REG_ROW_OFFSET = 0x80

ID_VALUE = 0x4B54
COUNTERS = tuple(range(REG_HITS_ACCEPTED, REG_FRAMES + 1))
CONTROL_ENABLE = 0x1
CONTROL_RESYNC = 0x2
STATUS_ALIGNED = 0x1
STATUS_SOF_ERROR = 0x2
STATUS_BUSY = 0x4
STATUS_RESYNC_PENDING = 0x8

RESET_VOTE_THRESHOLD = 0x0003
RESET_MAX_DRIFT_TIME = 0x01FF
RESET_TZERO_SCALE = 0x0200

# reciprocal segments, j = 0 to 32
RECIPROCAL_TABLE = tuple((2**21 + (32 + j) // 2) // (32 + j) for j in range(33))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(high, max(low, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


@dataclass(frozen=True)
class Hit:
    time: int
    layer: int
    wire: int

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x3FF, (word >> 10) & 0x7, (word >> 13) & 0xFF)

    def word(self):
        return self.time | (self.layer << 10) | (self.wire << 13)


@dataclass(frozen=True)
class Config:
    """Tables and settings that a frame is processed with."""
    drift_table: tuple
    layer_stagger: tuple
    row_offset: tuple
    max_drift_time: int = RESET_MAX_DRIFT_TIME
    vote_threshold: int = RESET_VOTE_THRESHOLD
    tzero_scale: int = RESET_TZERO_SCALE
    fit_engines: int = FIT_ENGINES

    def loaded(self):
        return None not in self.drift_table + self.layer_stagger + self.row_offset


# drift relation

def drift_distance(table, t, k, max_drift):
    """Distance of a hit at time t for hypothesis k, or None if k is not valid."""
    tc = t - 128 * k
    if not 0 <= tc < max_drift:
        return None
    word = table[(tc >> 4) & 0x1F]
    slope = (word >> 8) & 0xFF
    offset = word & 0xFF
    return min(255, offset + ((slope * (tc & 0xF)) >> 4))


# voting

@dataclass(frozen=True)
class Vote:
    row: int
    side: int
    intercept: int
    bin: object
    counted: bool


def intercept(config, hit, row, side, distance):
    x = 256 * hit.wire + config.layer_stagger[hit.layer] + side * distance
    return x + config.row_offset[8 * row + hit.layer]


def vote_bin(u):
    return u >> 10 if 0 <= u <= 0xFFFF else None


def hit_votes(config, hit, distance):
    """The 16 votes of one hit in one bank, row 0 left first."""
    votes = []
    for row in range(ROWS):
        left_u = intercept(config, hit, row, -1, distance)
        left_bin = vote_bin(left_u)
        votes.append(Vote(row, -1, left_u, left_bin, left_bin is not None))

        # suppress a right vote in the left vote's bin
        right_u = intercept(config, hit, row, +1, distance)
        right_bin = vote_bin(right_u)
        counted = right_bin is not None and right_bin != left_bin
        votes.append(Vote(row, +1, right_u, right_bin, counted))
    return votes


@dataclass(frozen=True)
class Peak:
    count: int
    row: int
    bin: int


class Tracker:
    """The two highest (count, row, bin) pairs of a bank, in order."""

    def __init__(self):
        self.pairs = [None, None]

    def count(self, index):
        pair = self.pairs[index]
        return 0 if pair is None else pair.count

    def vote(self, row, bin, count):
        peak = Peak(count, row, bin)

        # update a held bin in place
        for index, pair in enumerate(self.pairs):
            if pair is not None and (pair.row, pair.bin) == (row, bin):
                self.pairs[index] = peak
                if index == 1 and count > self.count(0):
                    self.pairs.reverse()
                return

        # replace the second pair, then maybe move ahead
        if count > self.count(1):
            self.pairs[1] = peak
            if count > self.count(0):
                self.pairs.reverse()


@dataclass
class BankResult:
    bank: int
    votes: list
    counts: dict
    pairs: list


def bank_votes(config, hits, k):
    """Votes of the frame's accepted hits in bank k, with their counts and tracker."""
    counts = {}
    tracker = Tracker()
    votes = []
    for index, hit in enumerate(hits):
        distance = drift_distance(config.drift_table, hit.time, k, config.max_drift_time)
        if distance is None:
            continue
        for vote in hit_votes(config, hit, distance):
            if not vote.counted:
                votes.append((index, vote, None))
                continue
            key = (vote.row, vote.bin)
            counts[key] = counts.get(key, 0) + 1
            tracker.vote(vote.row, vote.bin, counts[key])
            votes.append((index, vote, counts[key]))
    return BankResult(k, votes, counts, list(tracker.pairs))


# candidate selection

@dataclass(frozen=True)
class Candidate:
    bank: int
    row: int
    bin: int
    count: int
    order: int = 0


def ranking(holds, threshold):
    """Candidates of the eight banks' pairs, best first."""
    least = max(threshold, 1)
    ranked = [Candidate(bank, peak.row, peak.bin, peak.count, order)
              for bank, pairs in enumerate(holds)
              for order, peak in enumerate(pairs) if peak is not None and peak.count >= least]
    return sorted(ranked, key=lambda c: (-c.count, c.bank, c.order))


def select(holds, threshold, fit_engines=FIT_ENGINES):
    """Candidates taken for the fit engines, engine 0 first."""
    taken = []
    for candidate in ranking(holds, threshold):
        if len(taken) == fit_engines:
            break
        if all(abs(candidate.bin - other.bin) > 1 for other in taken):
            taken.append(candidate)
    return taken


# fit

def reciprocal(det):
    """Reciprocal of det as (rcp, p), with rcp / 2**(16 + p) close to 1 / det."""
    p = det.bit_length() - 1
    mt = det << (14 - p)
    i = (mt >> 9) & 0x1F
    f = mt & 0x1FF
    upper = RECIPROCAL_TABLE[i]
    lower = RECIPROCAL_TABLE[i + 1]
    return upper - (((upper - lower) * f) >> 9), p


def pack_stub(frame, k, row, bin, hits, position, slope, tzero):
    return ((frame & 0xFF) << 56 | (k & 0x7) << 53 | (row & 0x7) << 50 | (bin & 0x3F) << 44
            | (hits & 0xF) << 40 | (position & 0xFFFF) << 24 | (slope & 0xFFF) << 12
            | (tzero & 0xFFF))


def unpack_stub(word):
    return {
        "frame": (word >> 56) & 0xFF,
        "k": (word >> 53) & 0x7,
        "row": (word >> 50) & 0x7,
        "bin": (word >> 44) & 0x3F,
        "hits": (word >> 40) & 0xF,
        "position": to_signed(word >> 24, 16),
        "slope": to_signed(word >> 12, 12),
        "tzero": to_signed(word, 12),
    }


def gather(config, hits, candidate):
    """Hits of a candidate as (index, z, w, d, sides), w relative to the bin."""
    gathered = []
    start = 1024 * candidate.bin
    for index, hit in enumerate(hits):
        distance = drift_distance(config.drift_table, hit.time, candidate.bank,
                                  config.max_drift_time)
        if distance is None:
            continue
        sides = tuple(side for side in (-1, +1)
                      if vote_bin(intercept(config, hit, candidate.row, side, distance))
                      == candidate.bin)
        if sides:
            w = intercept(config, hit, candidate.row, 0, distance) - start
            gathered.append((index, hit.layer, w, distance, sides))
    return gathered


def line_test(hits, positions, n, Z, ZZ, D):
    """Sign of P0 + P1 z - D w for each hit, with the line fitted to positions."""
    X = sum(positions)
    ZX = sum(z * x for (_, z, _, _, _), x in zip(hits, positions))
    P0 = ZZ * X - Z * ZX
    P1 = n * ZX - Z * X
    tests = []
    for _, z, w, _, _ in hits:
        fitted = P0 + P1 * z
        tests.append((fitted > D * w) - (fitted < D * w))
    return tests, (X, ZX, P0, P1)


def resolve(hits, n, Z, ZZ, rule="resolve"):
    """Side of each gathered hit, with the figures of both steps."""
    D = n * ZZ - Z * Z
    fixed = [sides[0] if len(sides) == 1 else None for _, _, _, _, sides in hits]
    if rule == "left":
        return [side if side is not None else -1 for side in fixed], {}

    # step 1: line through the wires, left on a tie
    tests, step1 = line_test(hits, [w for _, _, w, _, _ in hits], n, Z, ZZ, D)
    first = [side if side is not None else (+1 if test > 0 else -1)
             for side, test in zip(fixed, tests)]
    ties1 = [side is None and test == 0 for side, test in zip(fixed, tests)]

    # step 2: line through the chosen positions, a tie keeps step 1
    positions = [w + side * d for (_, _, w, d, _), side in zip(hits, first)]
    tests, step2 = line_test(hits, positions, n, Z, ZZ, D)
    second = [side if side is not None else (first[i] if test == 0 else test)
              for i, (side, test) in enumerate(zip(fixed, tests))]
    ties2 = [side is None and test == 0 for side, test in zip(fixed, tests)]

    # check the bounds of the specification
    X1, ZX1, P01, P11 = step1
    X2, ZX2, P02, P12 = step2
    assert 0 < D <= 784
    assert all(-255 <= w <= 1278 and fits_signed(D * w, 21) for _, _, w, _, _ in hits)
    assert -2040 <= X1 <= 10224 and -14280 <= ZX1 <= 71568
    assert 0 <= X2 <= 8184 and 0 <= ZX2 <= 57288
    assert fits_signed(P01, 24) and fits_signed(P11, 21)
    assert fits_signed(P02, 23) and fits_signed(P12, 20)
    assert all(fits_signed(P01 + P11 * z - D * w, 23) and fits_signed(P02 + P12 * z - D * w, 23)
               for _, z, w, _, _ in hits)
    figures = {"D": D, "step1": step1, "step2": step2, "first": first, "second": second,
               "ties1": ties1, "ties2": ties2,
               "ambiguous": [side is None for side in fixed]}
    return second, figures


def aliased(config, hits, candidate):
    """Hits with an intercept out of range whose bits 15:10 still match the bin."""
    found = []
    for index, hit in enumerate(hits):
        distance = drift_distance(config.drift_table, hit.time, candidate.bank,
                                  config.max_drift_time)
        if distance is None:
            continue
        for side in (-1, +1):
            u = intercept(config, hit, candidate.row, side, distance)
            if vote_bin(u) is None and (u >> 10) & 0x3F == candidate.bin:
                found.append(index)
    return found


def fit(config, hits, candidate, frame=0, rule="resolve"):
    """Fit of one candidate; returns (status, stub word or None, details)."""
    k, row, bin = candidate.bank, candidate.row, candidate.bin
    found = gather(config, hits, candidate)
    details = {"aliased": aliased(config, hits, candidate)}
    details["gathered"] = [(index, z, sides[0], w + sides[0] * d)
                           for index, z, w, d, sides in found]

    # reject too few hits or one layer
    n = len(found)
    if n < 3 or len({z for _, z, _, _, _ in found}) < 2:
        return "rejected", None, details

    # resolve the ambiguous sides
    Z = sum(z for _, z, _, _, _ in found)
    ZZ = sum(z * z for _, z, _, _, _ in found)
    sides, figures = resolve(found, n, Z, ZZ, rule)
    gathered = [(index, z, side, w + side * d)
                for (index, z, w, d, _), side in zip(found, sides)]
    details.update(gathered=gathered, resolution=figures)

    # form the sums
    Z = sum(z for _, z, _, _ in gathered)
    Q = sum(s for _, _, s, _ in gathered)
    ZZ = sum(z * z for _, z, _, _ in gathered)
    ZQ = sum(z * s for _, z, s, _ in gathered)
    Y = sum(y for _, _, _, y in gathered)
    ZY = sum(z * y for _, z, _, y in gathered)
    QY = sum(s * y for _, _, s, y in gathered)
    assert n <= 8 and ZZ <= 392 and Y <= 8184 and ZY <= 57288

    # drop the time-zero column for one-sided hits
    one_sided = abs(Q) == n
    if one_sided:
        A = [[n, Z, 0], [Z, ZZ, 0], [0, 0, 1]]
        r = [Y, ZY, 0]
    else:
        A = [[n, Z, Q], [Z, ZZ, ZQ], [Q, ZQ, n]]
        r = [Y, ZY, QY]

    # solve by cofactors
    c00 = A[1][1] * A[2][2] - A[1][2] ** 2
    c01 = A[0][2] * A[1][2] - A[0][1] * A[2][2]
    c02 = A[0][1] * A[1][2] - A[0][2] * A[1][1]
    c11 = A[0][0] * A[2][2] - A[0][2] ** 2
    c12 = A[0][1] * A[0][2] - A[0][0] * A[1][2]
    c22 = A[0][0] * A[1][1] - A[0][1] ** 2
    det = A[0][0] * c00 + A[0][1] * c01 + A[0][2] * c02
    numerators = [c00 * r[0] + c01 * r[1] + c02 * r[2],
                  c01 * r[0] + c11 * r[1] + c12 * r[2],
                  c02 * r[0] + c12 * r[1] + c22 * r[2]]
    assert all(fits_signed(c, 14) for c in (c00, c01, c02, c11, c12, c22))
    assert 0 <= det <= 25088
    assert all(fits_signed(v, 32) for v in numerators)
    details.update(one_sided=one_sided, matrix=A, rhs=r, det=det, numerators=numerators)
    if det == 0:
        return "singular", None, details

    # scale by the reciprocal
    rcp, p = reciprocal(det)
    q = [(v * rcp) >> (12 + p) for v in numerators]
    delta = (q[2] * config.tzero_scale) >> 12
    tzero = 128 * k + delta
    position = saturate(q[0], 16)
    slope = saturate(q[1], 12)
    tzero = saturate(tzero, 12)
    details.update(k=k, rcp=rcp, p=p, q=q, delta=delta)
    word = pack_stub(frame, k, row, bin, n, position, slope, tzero)
    return "stub", word, details


# whole frame

@dataclass
class FrameResult:
    banks: list
    picks: list
    fits: list
    stubs: list
    rejected: int
    singular: int


def process_frame(config, hits, frame=0):
    """Votes, selection and fits of one frame's accepted hits, in acceptance order."""
    banks = [bank_votes(config, hits, k) for k in range(HYPOTHESES)]
    picks = select([bank.pairs for bank in banks], config.vote_threshold, config.fit_engines)
    fits = [fit(config, hits, pick, frame) for pick in picks]
    stubs = [word for _, word, _ in fits]
    stubs += [None] * (config.fit_engines - len(stubs))
    rejected = sum(status == "rejected" for status, _, _ in fits)
    singular = sum(status == "singular" for status, _, _ in fits)
    return FrameResult(banks, picks, fits, stubs, rejected, singular)


# cycle-level model

@dataclass
class Frame:
    number: int
    start: int
    enabled: bool
    config: Config
    hits: list = field(default_factory=list)
    result: object = None
    undefined: bool = False


@dataclass
class ConfigWrite:
    cycle: int
    key: tuple
    old: object
    new: object
    while_busy: bool
    busy_cleared: object = None


class KasosTPG:
    """The block at its ports, one call of step() for each rising edge of clk."""

    def __init__(self, fit_engines=FIT_ENGINES):
        if not 1 <= fit_engines <= 3 or STUB_CYCLE + fit_engines - 1 > LATENCY_LIMIT:
            raise ValueError(f"{fit_engines} fit engines: the last stub slot leaves after "
                             f"cycle {LATENCY_LIMIT}")
        self.fit_engines = fit_engines
        self.config = Config((None,) * DRIFT_SEGMENTS, (None,) * LAYERS,
                             (None,) * (ROWS * LAYERS), fit_engines=fit_engines)
        self.cycle = 0
        self.frames = []
        self.events = []
        self.notes = {}
        self.resync_end = None
        self._clear()

    def _clear(self):
        self.config = replace(self.config, max_drift_time=RESET_MAX_DRIFT_TIME,
                              vote_threshold=RESET_VOTE_THRESHOLD,
                              tzero_scale=RESET_TZERO_SCALE)
        self.enable = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.sof_error = False
        self.resync_pending = False
        self.pending_undefined = False
        self.frame = None
        self.next_number = 0
        self.in_flight = []
        self.outputs = {}
        self.busy_until = -1
        self.ignore = 0
        self.previous_enable = None
        self.config_writes = []
        self.open_writes = []

    # status

    @property
    def aligned(self):
        return self.frame is not None

    @property
    def busy(self):
        return self.cycle <= self.busy_until

    def status(self):
        return (STATUS_ALIGNED * self.aligned | STATUS_SOF_ERROR * self.sof_error
                | STATUS_BUSY * self.busy | STATUS_RESYNC_PENDING * self.resync_pending)

    def status_defined_mask(self):
        """STATUS bits whose value the specification fixes in the current state."""
        return 0xFFFF & ~(STATUS_RESYNC_PENDING * self.pending_undefined)

    # registers

    def read(self, address):
        config = self.config
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return int(self.enable)
        if address == REG_STATUS:
            return self.status()
        if address == REG_VOTE_THRESHOLD:
            return config.vote_threshold
        if address == REG_MAX_DRIFT_TIME:
            return config.max_drift_time
        if address == REG_TZERO_SCALE:
            return config.tzero_scale
        if address == REG_CONFIG:
            return self.fit_engines
        if address in self.counters:
            return self.counters[address]
        entry = self._table_entry(address)
        if entry is not None:
            table, index = entry
            value = getattr(config, table)[index]
            if value is None:
                raise ValueError(f"read of table entry 0x{address:02X} before it was written")
            return value & 0xFFFF
        return 0

    @staticmethod
    def _table_entry(address):
        if REG_DRIFT_TABLE <= address < REG_DRIFT_TABLE + DRIFT_SEGMENTS:
            return "drift_table", address - REG_DRIFT_TABLE
        if REG_LAYER_STAGGER <= address < REG_LAYER_STAGGER + LAYERS:
            return "layer_stagger", address - REG_LAYER_STAGGER
        if REG_ROW_OFFSET <= address < REG_ROW_OFFSET + ROWS * LAYERS:
            return "row_offset", address - REG_ROW_OFFSET
        return None

    def _write(self, address, data):
        data &= 0xFFFF
        if address == REG_CONTROL:
            self.enable = bool(data & CONTROL_ENABLE)
            if data & CONTROL_RESYNC:
                self._resync()
        elif address == REG_VOTE_THRESHOLD:
            self._set_config(("vote_threshold",), data & 0xF)
        elif address == REG_MAX_DRIFT_TIME:
            self._set_config(("max_drift_time",), data & 0x1FF)
        elif address == REG_TZERO_SCALE:
            self._set_config(("tzero_scale",), data)
        elif address in self.counters:
            self.counters[address] = 0
        else:
            entry = self._table_entry(address)
            if entry is None:
                return
            table, index = entry
            if table == "layer_stagger":
                value = data & 0xFF
            elif table == "row_offset":
                value = to_signed(data, 16)
            else:
                value = data
            self._set_config(entry, value)

    def _resync(self):
        if self.resync_pending:
            self.note("RESYNC while pending")
        elif self.frame is not None:
            self.note("RESYNC")
            self.resync_pending = True
        else:
            # RESYNC before the first hit_sof: the pending bit is left unspecified
            self.note("RESYNC before the first hit_sof")
            self.pending_undefined = True

    def _config_value(self, config, key):
        if len(key) == 1:
            return getattr(config, key[0])
        return getattr(config, key[0])[key[1]]

    def _with_value(self, config, key, value):
        if len(key) == 1:
            return replace(config, **{key[0]: value})
        entries = list(getattr(config, key[0]))
        entries[key[1]] = value
        return replace(config, **{key[0]: tuple(entries)})

    def _set_config(self, key, value):
        old = self._config_value(self.config, key)
        if old == value:
            return
        self.config = self._with_value(self.config, key, value)
        record = ConfigWrite(self.cycle, key, old, value, self.busy)
        if self.busy:
            self.note(f"{key[0]} written while BUSY")
        self.config_writes.append(record)
        self.open_writes.append(record)

    def note(self, name):
        self.notes[name] = self.notes.get(name, 0) + 1

    def _count(self, address, kind=None):
        self.counters[address] = min(0xFFFF, self.counters[address] + 1)
        self.events.append((self.cycle, self.cycle, kind or address))

    # clock

    def step(self, hit_valid=False, hit_sof=False, hit_data=0, reset=False, access=None):
        """One rising edge with an optional access (write, address, data).

        Returns (stub_valid, stub_data, read_data) as sampled at that edge."""
        cycle = self.cycle
        if reset:
            if self.ignore != IGNORED_EDGES:
                self.note("rst_n" + (" with frames in flight" if self.in_flight else ""))
            self._clear()
            self.ignore = IGNORED_EDGES
            self.cycle += 1
            return False, 0, None

        # ignore inputs at the edges that release the reset
        if self.ignore:
            self.ignore -= 1
            if hit_valid or hit_sof:
                self.note("input ignored after reset")
            hit_valid = hit_sof = False

        write = access is not None and access[0]
        address = access[1] if access is not None else None
        data = access[2] if access is not None else 0

        # clear SOF_ERROR ahead of a same-cycle set
        if write and address == REG_STATUS and data & STATUS_SOF_ERROR:
            self.sof_error = False

        # drive the stub slot of this edge
        stub = self.outputs.pop(cycle, None)
        if stub is not None:
            self._count(REG_STUBS_SENT)

        # advance the frame phase
        started = False
        if self.frame is not None and cycle - self.frame.start == FRAME_CYCLES:
            if self.resync_pending:
                self.frame = None
                self.resync_end = cycle
            else:
                self._start_frame(cycle)
                started = True
        if self.frame is None and hit_sof:
            if self.resync_pending:
                self.note(f"hit_sof {cycle - self.resync_end} cycles after a resynchronized end")
            self.resync_pending = False
            self.pending_undefined = False
            self._start_frame(cycle)
            started = True
        elif hit_sof and not started:
            self.note("misplaced hit_sof" + (" with a hit" if hit_valid else ""))
            self.sof_error = True
            self._count(REG_SOF_ERRORS)

        # sort the hit
        if hit_valid:
            frame = self.frame
            if frame is None or not frame.enabled:
                self._count(REG_DROP_IDLE)
                self.note("hit dropped (" + ("no frame)" if frame is None else "disabled)"))
            elif hit_data >> 21:
                self._count(REG_DROP_FORMAT)
                self.note("hit dropped (reserved bit)")
            elif len(frame.hits) >= MAX_HITS:
                self._count(REG_DROP_OVERFLOW)
                self.note("hit dropped (ninth or later)")
            else:
                frame.hits.append(Hit.from_word(hit_data))
                self._count(REG_HITS_ACCEPTED)

        # finish the fits of the frame at cycle 346
        for frame in [f for f in self.in_flight if cycle - f.start == FIT_DONE_CYCLE]:
            self.in_flight.remove(frame)
            self._finish_frame(frame)

        # make the register access
        read_data = None
        if access is not None:
            if write:
                self._write(address, data)
            else:
                read_data = self.read(address)

        # note when BUSY has been low after a table write
        if self.open_writes and not self.busy:
            for record in self.open_writes:
                record.busy_cleared = cycle
            self.open_writes = []

        self.cycle += 1
        if stub is None:
            return False, 0, read_data
        return True, stub, read_data

    def _start_frame(self, cycle):
        frame = Frame(self.next_number, cycle, self.enable, self.config)
        if self.previous_enable is not None and self.enable != self.previous_enable:
            self.note("ENABLE " + ("set" if self.enable else "cleared") + " between frames")
        self.previous_enable = self.enable
        self.frame = frame
        self.next_number = (self.next_number + 1) & 0xFF
        self._count(REG_FRAMES)
        self.events.append((cycle, cycle, "start"))
        if frame.enabled:
            self.busy_until = max(self.busy_until, cycle + STUB_CYCLE + self.fit_engines - 1)
            self.in_flight.append(frame)

    def _frame_configs(self, frame):
        """Every table state the frame may have used, entry by entry."""
        options = {}
        start, end = frame.start, frame.start + FIT_DONE_CYCLE
        for record in self.config_writes:
            in_flight = start <= record.cycle <= end
            sticky = (record.cycle < start and record.while_busy
                      and (record.busy_cleared is None or record.busy_cleared > start))
            if in_flight or sticky:
                values = options.setdefault(record.key, [])
                for value in (record.old, record.new):
                    if value not in values:
                        values.append(value)
        if not options:
            return [frame.config]
        keys = list(options)
        if math.prod(len(options[key]) for key in keys) > 256:
            raise ValueError(f"frame {frame.number}: too many table changes in flight")
        configs = []
        for values in product(*(options[key] for key in keys)):
            config = frame.config
            for key, value in zip(keys, values):
                config = self._with_value(config, key, value)
            configs.append(config)
        return configs

    def _finish_frame(self, frame):
        if not frame.hits:
            frame.result = FrameResult([], [], [], [None] * self.fit_engines, 0, 0)
        else:
            results = []
            for config in self._frame_configs(frame):
                if not config.loaded():
                    raise ValueError(f"frame {frame.number} votes with a table not loaded")
                results.append(process_frame(config, frame.hits, frame.number))
            frame.result = results[0]
            outcome = {(tuple(r.stubs), r.rejected, r.singular) for r in results}
            frame.undefined = len(outcome) > 1
        self.frames.append(frame)

        # count the fits over the fit window
        for _ in range(frame.result.rejected):
            self.counters[REG_FIT_REJECTED] = min(0xFFFF, self.counters[REG_FIT_REJECTED] + 1)
            self.events.append((frame.start + SELECT_CYCLE, self.cycle, REG_FIT_REJECTED))
        for _ in range(frame.result.singular):
            self.counters[REG_FIT_SINGULAR] = min(0xFFFF, self.counters[REG_FIT_SINGULAR] + 1)
            self.events.append((frame.start + SELECT_CYCLE, self.cycle, REG_FIT_SINGULAR))

        # schedule the stub slots
        for slot, word in enumerate(frame.result.stubs):
            if word is not None:
                self.outputs[frame.start + STUB_CYCLE + slot] = word


# case files

OP_REGW = 0x01
OP_REGR = 0x02
OP_DRIVE = 0x03
OP_IDLE = 0x04
OP_SEGMENT = 0x05
OP_WAIT_IDLE = 0x06
OP_REGW_ASYNC = 0x07
OP_FIGURES = 0x08
OP_RESET = 0x09
OP_END = 0xFF

OP_NAMES = {OP_REGW: "REGW", OP_REGR: "REGR", OP_DRIVE: "DRIVE", OP_IDLE: "IDLE",
            OP_SEGMENT: "SEGMENT", OP_WAIT_IDLE: "WAIT_IDLE", OP_REGW_ASYNC: "REGW_ASYNC",
            OP_FIGURES: "FIGURES", OP_RESET: "RESET", OP_END: "END"}
BLOCKING_OPS = (OP_REGW, OP_REGR, OP_SEGMENT, OP_WAIT_IDLE, OP_FIGURES)

CLK_PERIOD_NS = 12.475
REG_CLK_PERIOD_NS = 50.0
WAIT_IDLE_LIMIT = 50000


@dataclass
class Op:
    code: int
    address: int = 0
    data: int = 0
    mask: int = 0
    arg: int = 0

    def word(self):
        return (self.code << 120 | (self.address & 0xFF) << 112 | (self.data & 0xFFFF) << 96
                | (self.mask & 0xFFFF) << 80 | (self.arg & (2**64 - 1)))

    @classmethod
    def from_word(cls, word):
        return cls(word >> 120, (word >> 112) & 0xFF, (word >> 96) & 0xFFFF,
                   (word >> 80) & 0xFFFF, word & (2**64 - 1))

    def __str__(self):
        return f"{self.word():032x}"


def read_stim(lines):
    ops = []
    for line in lines:
        line = line.split("//")[0].strip()
        if line:
            ops.append(Op.from_word(int(line, 16)))
    return ops


@dataclass(frozen=True)
class ExpectedStub:
    segment: int
    offset: int
    slot: int
    frame_cycle: int
    cycle: int
    word: int

    def line(self):
        value = (self.segment << 152 | self.offset << 144 | self.slot << 136
                 | self.frame_cycle << 96 | self.cycle << 64 | self.word)
        return f"{value:040x}"


@dataclass
class Transfer:
    address: int
    data: int
    start: int
    land: int
    done: bool = False
    finish: int = 0

    def open(self, cycle):
        return not self.done or self.finish > cycle


@dataclass(frozen=True)
class Timing:
    """One choice of the delays that the case files leave open."""
    async_delay: int = 8
    async_finish: int = 100
    access_delay: int = 20
    finish_delay: int = 20
    poll_cycles: int = 40
    reg_reset_cycles: object = None
    drop_async_in_reg_reset: bool = False


class CaseRunner:
    """Runs the operation list of a case file on the model."""

    def __init__(self, timing=Timing(), fit_engines=FIT_ENGINES):
        self.timing = timing
        self.chip = KasosTPG(fit_engines)
        self.segment = None
        self.segment_start = 0
        self.base = 0
        self.exact = False
        self.stubs = []
        self.reads = []
        self.figures = []
        self.transfers = []
        self.async_ops = []
        self.errors = []

    # helpers

    def _tick(self, valid=False, sof=False, data=0, reset=False):
        chip = self.chip
        access = None
        if not reset and not chip.ignore:
            for transfer in self.transfers:
                if not transfer.done and transfer.land <= chip.cycle:
                    access = (True, transfer.address, transfer.data)
                    transfer.done = True
                    transfer.finish = chip.cycle + self.timing.async_finish
                    break
        stub_valid, stub_data, _ = chip.step(valid, sof, data, reset, access)
        if stub_valid:
            self._record_stub(stub_data)

    def _record_stub(self, word):
        chip = self.chip
        cycle = chip.cycle - 1
        frame = next((f for f in reversed(chip.frames) if f.start + STUB_CYCLE <= cycle
                      <= f.start + STUB_CYCLE + chip.fit_engines - 1), None)
        slot = cycle - frame.start - STUB_CYCLE
        if self.segment is None or not self.exact or frame.start < self.segment_start:
            self.errors.append(f"stub at cycle {cycle} outside the exact part of a segment")
            return
        if frame.undefined:
            self.errors.append(f"frame {frame.number} at {frame.start}: outcome depends on a "
                               "table written in flight")
        offset = (frame.number - self.base) & 0xFF
        word = (word & (2**56 - 1)) | offset << 56
        self.stubs.append(ExpectedStub(self.segment, offset, slot,
                                       frame.start - self.segment_start,
                                       cycle - self.segment_start, word))

    def _open_transfers(self):
        return [t for t in self.transfers if t.open(self.chip.cycle)]

    def _finish_async(self):
        while self._open_transfers():
            self._tick()
        self.transfers = []

    def _blocking_access(self, write, address, data=0):
        self._finish_async()
        self.exact = False
        for _ in range(self.timing.access_delay):
            self._tick()
        while self.chip.ignore:
            self._tick()
        chip = self.chip
        access = (write, address, data)
        stub_valid, stub_data, value = chip.step(access=access)
        if stub_valid:
            self._record_stub(stub_data)
        for _ in range(self.timing.finish_delay):
            self._tick()
        return value

    # operations

    def execute(self, op, index=0):
        code = op.code
        if code == OP_DRIVE:
            self._tick(bool(op.arg >> 32 & 1), bool(op.arg >> 33 & 1), op.arg & 0xFFFFFFFF)
        elif code == OP_IDLE:
            for _ in range(op.arg & 0xFFFFFFFF):
                self._tick()
        elif code == OP_REGW:
            self._blocking_access(True, op.address, op.data)
        elif code == OP_REGR:
            value = self._blocking_access(False, op.address)
            mask = op.mask
            if op.address == REG_STATUS:
                mask &= self.chip.status_defined_mask()
            self.reads.append((index, op.address, value, op.mask, mask))
        elif code == OP_SEGMENT:
            if self.chip.aligned:
                self.errors.append(f"SEGMENT {op.arg & 0xFF} while a frame runs")
            frames = self._blocking_access(False, REG_FRAMES)
            self.segment = op.arg & 0xFF
            self.base = frames & 0xFF
            self.segment_start = self.chip.cycle
            self.exact = True
        elif code == OP_WAIT_IDLE:
            self._finish_async()
            self.exact = False
            waited = 0
            while True:
                for _ in range(self.timing.poll_cycles):
                    self._tick()
                waited += self.timing.poll_cycles
                status = self._blocking_access(False, REG_STATUS)
                if not status & (STATUS_ALIGNED | STATUS_BUSY):
                    break
                if waited > WAIT_IDLE_LIMIT:
                    self.errors.append("WAIT_IDLE timed out")
                    break
        elif code == OP_REGW_ASYNC:
            if self._open_transfers():
                self.errors.append(f"REGW_ASYNC at op {index} waits for an earlier one")
                self._finish_async()
            cycle = self.chip.cycle
            self.transfers.append(Transfer(op.address, op.data, cycle,
                                           cycle + self.timing.async_delay))
            self.async_ops.append((index, self.chip.cycle, op))
        elif code == OP_FIGURES:
            value = self._blocking_access(False, REG_HITS_ACCEPTED)
            self.figures.append((op.arg & 0xFFFFFFFF, value))
        elif code == OP_RESET:
            self._reset(op)
        elif code == OP_END:
            self._finish_async()
            self.exact = False
        else:
            self.errors.append(f"unknown op 0x{code:02X}")

    def _reset(self, op):
        clk_reset = bool(op.arg & 1)
        reg_reset = bool(op.arg & 2)
        length = (op.arg >> 16) & 0xFFFF
        open_transfers = self._open_transfers()
        kind = {1: "rst_n alone", 2: "reg_rst_n alone", 3: "both resets"}[op.arg & 3]
        phase = (f" ({self.chip.cycle - open_transfers[0].start} cycles into a write)"
                 if open_transfers else "")
        self.chip.note(f"{kind} of {length}{phase}")
        if clk_reset:
            if reg_reset and open_transfers:
                self.errors.append("both resets with a transfer in flight")
            for _ in range(length):
                self._tick(reset=True)
            return

        # the clk side runs on through reg_rst_n
        cycles = self.timing.reg_reset_cycles
        if cycles is None:
            cycles = math.ceil(length * REG_CLK_PERIOD_NS / CLK_PERIOD_NS)
        end = self.chip.cycle + cycles
        for transfer in open_transfers:
            if not transfer.done and self.timing.drop_async_in_reg_reset:
                transfer.done = True
                transfer.finish = end
        for _ in range(cycles):
            self._tick()

    def check_async_windows(self, earliest=8, latest=60):
        """Flag every REGW_ASYNC whose outcome depends on its landing cycle."""
        for index, start, op in self.async_ops:
            low, high = start + earliest, start + latest
            if op.address == REG_CONTROL:
                kinds = {"start"}
            elif op.address == REG_STATUS and op.data & STATUS_SOF_ERROR:
                kinds = {REG_SOF_ERRORS}
            elif op.address in COUNTERS:
                kinds = {op.address}
            else:
                continue
            for first, last, kind in self.chip.events:
                if kind in kinds and first <= high and last >= low:
                    self.errors.append(f"REGW_ASYNC at op {index} (0x{op.address:02X}) meets "
                                       f"an event at cycles {first} to {last}")
                    break
        return self

    def run(self, ops):
        for index, op in enumerate(ops):
            self.execute(op, index)
            if op.code == OP_END:
                break
        return self
