"""Bit-accurate reference model of Foreshore-PBR.

Each step of the engine is one pure-integer function with the name the RTL
unit tests import, and Engine strings them together the way the intake,
checker and processing do. Complex values are (i, q) tuples of plain Python
integers, whose >> is the arithmetic shift of the RTL.
"""

import math

try:
    from tables import cos_q14, sin_q14
except ImportError:
    from .tables import cos_q14, sin_q14

CHANNELS = 79
SLOT_WORDS = 80
TONE_SLOTS = 6
REFL_SLOTS = 3
PATHS = 4
FFT_POINTS = 128
ORDER = 8
SNAPSHOTS = 72
COLUMNS = 4
ROUNDS = 16
SCAN_POINTS = 128
ONE = 16384
RESIDUE_LEVEL = 64

REASON_CHANNEL = 0x01
REASON_HOP = 0x02
REASON_DUPLICATE = 0x04
REASON_AMPLITUDE = 0x08
REASON_SLOPE = 0x10
REASON_REPLAY = 0x20

CTRL_ENABLE = 0x01
CTRL_HOLD = 0x02
CTRL_HOP_CHECK = 0x04
CTRL_AMP_CHECK = 0x08
CTRL_SLOPE_CHECK = 0x10
CTRL_REPLAY_CHECK = 0x20

TYPE_HEADER = 0x1
TYPE_PATH = 0x2
TYPE_REJECT = 0x3
TYPE_ABORT = 0x4

ENTRIES = [(a, b) for a in range(ORDER) for b in range(a, ORDER)]
ENTRY_INDEX = {entry: index for index, entry in enumerate(ENTRIES)}


# Integer helpers

def sat16(value):
    return max(-32768, min(32767, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cshift(a, amount):
    return (a[0] >> amount, a[1] >> amount)


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Intake arithmetic

def two_way_product(li, lq, ri, rq):
    pi = sat16((li * ri - lq * rq) >> 15)
    pq = sat16((li * rq + lq * ri) >> 15)
    return pi, pq


def rotate(pi, pq, step, rate):
    phi = (step * rate) % 65536
    theta = phi >> 5
    c = cos_q14(theta)
    sn = sin_q14(theta)
    yi = sat16((pi * c + pq * sn) >> 14)
    yq = sat16((pq * c - pi * sn) >> 14)
    return yi, yq


def magnitude(yi, yq):
    a = abs(yi)
    b = abs(yq)
    return max(a, b) + (min(a, b) >> 1)


# Checker

def reduce10(v):
    """v shifted right by the fewest bits that bring both parts into -512 to 511."""
    shift = 0
    while not all(-512 <= part >> shift <= 511 for part in v):
        shift += 1
    return cshift(v, shift)


def slope_fails(y, lower, upper, tol):
    ry = reduce10(y)
    s1 = cshift(cmul_conj(ry, reduce10(lower)), 10)
    s2 = cshift(cmul_conj(reduce10(upper), ry), 10)
    if s1 == (0, 0) or s2 == (0, 0):
        return False
    ci, cq = cmul_conj(s1, s2)
    return not (ci > 0 and 8 * abs(cq) <= tol * ci)


def check_tone(y, refl, channel, expected, duplicate, lower=None, upper=None,
               history=None, history_refl=None, ctrl=0x3C, amp_ratio=12,
               slope_tol=8, replay_tol=0):
    """Reason bits of one tone, 0 when it passes.

    y is the rotated tone product and refl the tone's (ri, rq). expected is
    the hop memory's channel for this step and duplicate the tone's own
    received bit in the current slot. lower, upper and history are the stored
    products of channel k-1, k+1 (current slot) and k (previous slot), and
    history_refl the stored reflector word of k; each is None when it does
    not take part. ctrl is the CTRL register, whose bits 2 to 5 enable the
    tests.
    """
    if channel > 78:
        return REASON_CHANNEL
    reason = 0

    if ctrl & CTRL_HOP_CHECK and channel != expected:
        reason |= REASON_HOP

    if duplicate:
        reason |= REASON_DUPLICATE

    if ctrl & CTRL_AMP_CHECK:
        my = magnitude(*y)
        for neighbor in (lower, upper, history):
            if neighbor is None:
                continue
            mn = magnitude(*neighbor)
            if 4 * my > amp_ratio * mn or 4 * mn > amp_ratio * my:
                reason |= REASON_AMPLITUDE

    if ctrl & CTRL_SLOPE_CHECK and lower is not None and upper is not None:
        if slope_fails(y, lower, upper, slope_tol):
            reason |= REASON_SLOPE

    if ctrl & CTRL_REPLAY_CHECK and history is not None:
        distances = (abs(y[0] - history[0]), abs(y[1] - history[1]),
                     abs(refl[0] - history_refl[0]), abs(refl[1] - history_refl[1]))
        if max(distances) <= replay_tol:
            reason |= REASON_REPLAY

    return reason


# IFFT and coarse peak

def rev7(n):
    return int(f"{n:07b}"[::-1], 2)


def ifft128(x):
    work = [None] * FFT_POINTS
    for n in range(FFT_POINTS):
        work[rev7(n)] = (x[n][0], x[n][1])

    for stage in range(1, 8):
        h = 1 << (stage - 1)
        for g in range(0, FFT_POINTS, 2 * h):
            for k in range(h):
                u = work[g + k]
                v = work[g + k + h]
                e = 16 * k * (64 // h)
                w = (cos_q14(e), sin_q14(e))
                t = cshift(cmul(v, w), 14)
                work[g + k] = (sat16((u[0] + t[0]) >> 1), sat16((u[1] + t[1]) >> 1))
                work[g + k + h] = (sat16((u[0] - t[0]) >> 1), sat16((u[1] - t[1]) >> 1))
    return work


def power_profile(X):
    return [min(65535, (xi * xi + xq * xq) >> 10) for xi, xq in X]


def coarse_peak(pw, shift):
    thresh = max(pw) >> shift
    for m, value in enumerate(pw):
        if value >= thresh:
            return m
    return 0


# Covariance

def received_list(received):
    if isinstance(received, int):
        return [bool(received >> n & 1) for n in range(CHANNELS)]
    return [bool(bit) for bit in list(received)[:CHANNELS]]


def covariance(y, received):
    present = received_list(received)
    valid = [j for j in range(SNAPSHOTS) if all(present[j:j + ORDER])]

    forward = {}
    for a, b in ENTRIES:
        total = (0, 0)
        for j in valid:
            total = cadd(total, cmul_conj(y[j + a], y[j + b]))
        forward[(a, b)] = total

    both = {(a, b): cadd(forward[(a, b)], forward[(7 - b, 7 - a)]) for a, b in ENTRIES}
    dmax = max(both[(a, a)][0] for a in range(ORDER))
    shift = max(0, dmax.bit_length() - 15)
    R = [cshift(both[entry], shift) for entry in ENTRIES]
    return R, len(valid), shift


def full_matrix(R):
    matrix = [[None] * ORDER for _ in range(ORDER)]
    for (a, b), value in zip(ENTRIES, R):
        matrix[a][b] = value
        matrix[b][a] = (value[0], -value[1])
    return matrix


# Subspace iteration

def norm_vector(v):
    largest = max(max(abs(i), abs(q)) for i, q in v)
    if largest == 0:
        return [(0, 0) for _ in v]
    b = largest.bit_length() - 14
    if b > 0:
        return [(i >> b, q >> b) for i, q in v]
    return [(i << -b, q << -b) for i, q in v]


def isqrt(n):
    return math.isqrt(n)


def identity_q():
    return [[(ONE, 0) if i == c else (0, 0) for c in range(COLUMNS)] for i in range(ORDER)]


def subspace_round(R, Q):
    matrix = full_matrix(R)
    Z = [[(0, 0)] * COLUMNS for _ in range(ORDER)]
    for i in range(ORDER):
        for c in range(COLUMNS):
            total = (0, 0)
            for k in range(ORDER):
                total = cadd(total, cmul(matrix[i][k], Q[k][c]))
            Z[i][c] = total

    N = [[(0, 0)] * COLUMNS for _ in range(ORDER)]
    for c in range(COLUMNS):
        z = norm_vector([Z[i][c] for i in range(ORDER)])

        # Modified Gram-Schmidt, each projection on the updated z
        for e in range(c):
            total = (0, 0)
            for i in range(ORDER):
                total = cadd(total, cmul_conj(z[i], N[i][e]))
            d = cshift(total, 14)
            projection = [cshift(cmul(N[i][e], d), 14) for i in range(ORDER)]
            z = [(z[i][0] - projection[i][0], z[i][1] - projection[i][1]) for i in range(ORDER)]

        # a residue of rounding only is dropped, not scaled up
        if max(max(abs(i), abs(q)) for i, q in z) < RESIDUE_LEVEL:
            z = [(0, 0) for _ in z]
        z = norm_vector(z)
        n2 = sum(zi * zi + zq * zq for zi, zq in z)
        s = isqrt(n2)
        r = (1 << 30) // s if s else 0
        for i in range(ORDER):
            N[i][c] = ((z[i][0] * r) >> 16, (z[i][1] * r) >> 16)
    return N


def subspace(R, rounds=ROUNDS):
    Q = identity_q()
    for _ in range(rounds):
        Q = subspace_round(R, Q)
    return Q


# Scan and first path

def steering(tau):
    return [(cos_q14((i * tau) % 2048), -sin_q14((i * tau) % 2048)) for i in range(ORDER)]


def scan(Q, m0):
    D = []
    for t in range(SCAN_POINTS):
        tau = (16 * m0 - 64 + t) % 2048
        a = steering(tau)
        S = 0
        for c in range(COLUMNS):
            total = (0, 0)
            for i in range(ORDER):
                total = cadd(total, cmul_conj(a[i], Q[i][c]))
            gi, gq = cshift(total, 14)
            S += gi * gi + gq * gq
        D.append(min(65535, max(0, (1 << 31) - S) >> 15))
    return D


def first_path(D, threshold):
    for t in range(1, SCAN_POINTS - 1):
        if D[t] < D[t - 1] and D[t] <= D[t + 1] and D[t] < threshold:
            return t
    return D.index(min(D))


def first_path_delay(m0, t1):
    """Delay in sixteenths of a bin."""
    return 16 * m0 - 64 + t1


# One path of processing

def process_path(y, received, peak_shift=2, threshold=0x4000, min_snapshots=8):
    present = received_list(received)
    x = [y[n] if n < CHANNELS and present[n] else (0, 0) for n in range(FFT_POINTS)]
    X = ifft128(x)
    pw = power_profile(X)
    m0 = coarse_peak(pw, peak_shift)
    R, snapshots, shift = covariance(y, present)
    Q = subspace(R)
    D = scan(Q, m0)
    t1 = first_path(D, threshold)
    return {
        "pw": pw, "m0": m0, "R": R, "shift": shift, "snapshots": snapshots,
        "Q": Q, "D": D, "t1": t1, "dmin": D[t1], "valid": snapshots >= min_snapshots,
    }


# Tone and result words

def tone_word(li, lq, ri, rq, channel, path, sequence, first=0, last=0, quality=3):
    word = li & 0xFFFF
    word |= (lq & 0xFFFF) << 16
    word |= (ri & 0xFFFF) << 32
    word |= (rq & 0xFFFF) << 48
    word |= (channel & 0x7F) << 64
    word |= (path & 0x3) << 71
    word |= (sequence & 0x7) << 73
    word |= (first & 1) << 76
    word |= (last & 1) << 77
    word |= (quality & 0x3) << 78
    return word


def tone_fields(word):
    return {
        "li": signed(word, 16),
        "lq": signed(word >> 16, 16),
        "ri": signed(word >> 32, 16),
        "rq": signed(word >> 48, 16),
        "channel": word >> 64 & 0x7F,
        "path": word >> 71 & 0x3,
        "sequence": word >> 73 & 0x7,
        "first": word >> 76 & 1,
        "last": word >> 77 & 1,
        "quality": word >> 78 & 0x3,
    }


def word_head(kind, number):
    return kind << 60 | (number & 0xFF) << 52


def header_word(number, valid_paths, accepted, rejected):
    return (word_head(TYPE_HEADER, number) | (valid_paths & 0xF) << 48
            | min(accepted, 511) << 39 | min(rejected, 511) << 30)


def path_word(number, path, valid, m0, t1, dmin, snapshots):
    return (word_head(TYPE_PATH, number) | path << 50 | int(valid) << 49
            | m0 << 42 | t1 << 35 | dmin << 19 | snapshots << 12)


def reject_word(number, path, channel, step, reason):
    return (word_head(TYPE_REJECT, number) | path << 50 | channel << 43
            | step << 36 | reason << 30)


def abort_word(number, accepted, cause):
    return word_head(TYPE_ABORT, number) | min(accepted, 511) << 43 | cause << 42


def describe_word(word):
    kind = word >> 60
    number = word >> 52 & 0xFF
    if kind == TYPE_HEADER:
        return (f"HEADER p{number} valid={word >> 48 & 0xF:04b} "
                f"accepted={word >> 39 & 0x1FF} rejected={word >> 30 & 0x1FF}")
    if kind == TYPE_PATH:
        return (f"PATH   p{number} path={word >> 50 & 3} valid={word >> 49 & 1} "
                f"m0={word >> 42 & 0x7F} t1={word >> 35 & 0x7F} "
                f"D={word >> 19 & 0xFFFF} snapshots={word >> 12 & 0x7F}")
    if kind == TYPE_REJECT:
        return (f"REJECT p{number} path={word >> 50 & 3} channel={word >> 43 & 0x7F} "
                f"step={word >> 36 & 0x7F} reason={word >> 30 & 0x3F:06b}")
    if kind == TYPE_ABORT:
        return f"ABORT  p{number} accepted={word >> 43 & 0x1FF} cause={word >> 42 & 1}"
    return f"unknown {word:016x}"


# Engine

REGISTER_RESET = {
    0x000: 0x0000003C,
    0x008: 0x00000000,
    0x00C: 0x0000000C,
    0x010: 0x00000008,
    0x014: 0x00000000,
    0x018: 0x00000002,
    0x01C: 0x00084000,
    0x020: 0x00000001,
    0x024: 0x00000000,
}

REGISTER_MASK = {
    0x000: 0x0000003F,
    0x008: 0x0000FFFF,
    0x00C: 0x0000000F,
    0x010: 0x0000000F,
    0x014: 0x000000FF,
    0x018: 0x00000007,
    0x01C: 0x007FFFFF,
    0x020: 0x00000003,
    0x024: 0x00000007,
}

IRQ_DONE = 0x1
IRQ_REJECT = 0x2
IRQ_ABORT = 0x4


class Procedure:
    def __init__(self, number, slot, refl_slot):
        self.number = number
        self.slot = slot
        self.refl_slot = refl_slot
        self.steps = [0] * PATHS
        self.accepted = 0
        self.rejected = 0


class Engine:
    """Register writes, hop memory and tone words in, queue and result words out.

    Timing is not modelled. A queued procedure is processed as soon as
    CTRL.hold allows, which gives the same words and memories as the RTL
    because a queued slot is never written before it is freed.
    """

    def __init__(self, lanes=6, version=1):
        self.lanes = lanes
        self.version = version
        self.hop = [0] * 1024
        self.tone_bank = [[(0, 0)] * (TONE_SLOTS * SLOT_WORDS) for _ in range(PATHS)]
        self.refl_bank = [[(0, 0)] * (REFL_SLOTS * SLOT_WORDS) for _ in range(PATHS)]
        self.profile = [0] * 512
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.irq_status = 0
        self.received = [[0] * TONE_SLOTS for _ in range(PATHS)]
        self.slot_state = ["free"] * TONE_SLOTS
        self.last_number = 255
        self.last_slot = TONE_SLOTS - 1
        self.last_refl_slot = REFL_SLOTS - 1
        self.open = None
        self.waiting = []
        self.pending = []
        self.orphans = 0
        self.done = 0
        self.queue_words = []
        self.result_words = []
        self.rejects = []
        self.trace = []

    # Registers

    def field(self, address, shift, width):
        return self.registers[address] >> shift & ((1 << width) - 1)

    @property
    def ctrl(self):
        return self.registers[0x000]

    def status(self):
        busy = sum(state != "free" for state in self.slot_state)
        return busy | (self.done & 0xFF) << 8 | (self.orphans & 0xFF) << 24

    def read(self, address):
        if address == 0x004:
            return self.status()
        if address == 0x028:
            return self.irq_status
        if address == 0x02C:
            return (self.lanes & 0xF) | (self.version & 0xFF) << 8
        if 0x400 <= address < 0x800:
            byte = self.hop[address - 0x400]
            return byte << 8 * (address & 3)
        if 0x800 <= address < 0x1000:
            return self.profile[(address - 0x800) >> 2]
        return self.registers[address]

    def write(self, address, data):
        if 0x400 <= address < 0x800:
            self.hop[address - 0x400] = data & 0xFF
            return
        if address == 0x028:
            self.irq_status &= ~data & 0x7
            return
        if address not in REGISTER_MASK:
            raise ValueError(f"no writable register at 0x{address:03x}")
        self.registers[address] = data & REGISTER_MASK[address]
        if address == 0x000:
            self.start_processing()
            self.pump()

    def irq(self):
        return bool(self.irq_status & self.field(0x024, 0, 3))

    # Tone intake

    def tone(self, word):
        self.pending.append(word)
        self.pump()

    def pump(self):
        while self.pending and self.ctrl & CTRL_ENABLE:
            word = self.pending[0]
            if word >> 76 & 1:
                target = (self.last_slot + 1) % TONE_SLOTS
                if self.slot_state[target] != "free":
                    self.start_processing()
                    if self.slot_state[target] != "free":
                        return
            self.pending.pop(0)
            self.intake(word)

    def intake(self, word):
        fields = tone_fields(word)
        if fields["first"]:
            if self.open is not None:
                self.abort(0)
            self.open_procedure()
        elif self.open is None:
            self.orphans = min(255, self.orphans + 1)
            return

        self.handle(self.open, fields)

        if fields["last"]:
            self.close()

    def open_procedure(self):
        self.last_number = (self.last_number + 1) % 256
        self.last_slot = (self.last_slot + 1) % TONE_SLOTS
        self.last_refl_slot = (self.last_refl_slot + 1) % REFL_SLOTS
        for path in range(PATHS):
            self.received[path][self.last_slot] = 0
        self.slot_state[self.last_slot] = "filling"
        self.open = Procedure(self.last_number, self.last_slot, self.last_refl_slot)

    def abort(self, cause):
        procedure = self.open
        self.queue_words.append(abort_word(procedure.number, procedure.accepted, cause))
        self.irq_status |= IRQ_ABORT
        self.slot_state[procedure.slot] = "free"
        self.trace.append({"number": procedure.number, "aborted": True,
                           "accepted": procedure.accepted, "rejected": procedure.rejected})
        self.open = None

    def link_down(self):
        """The tone interface went down: an open procedure ends as aborted."""
        self.pending.clear()
        if self.open is not None:
            self.abort(1)

    def close(self):
        procedure = self.open
        self.slot_state[procedure.slot] = "queued"
        self.waiting.append(procedure)
        self.open = None
        self.start_processing()

    def handle(self, procedure, fields):
        path = fields["path"]
        step = procedure.steps[path]
        procedure.steps[path] = (step + 1) % 128

        if fields["quality"] < self.field(0x020, 0, 2):
            return

        channel = fields["channel"]
        if channel > 78:
            self.reject(procedure, path, channel, step, REASON_CHANNEL)
            return

        expected = self.hop[fields["sequence"] * 128 + step] & 0x7F
        product = two_way_product(fields["li"], fields["lq"], fields["ri"], fields["rq"])
        rate = signed(self.field(0x008, 0, 16), 16)
        y = rotate(*product, step, rate)
        refl = (fields["ri"], fields["rq"])

        slot = procedure.slot
        previous_slot = (slot - 1) % TONE_SLOTS
        previous_refl = (procedure.refl_slot - 1) % REFL_SLOTS
        here = self.received[path][slot]
        before = self.received[path][previous_slot]
        bank = self.tone_bank[path]

        def stored(bits, base, k):
            if 0 <= k <= 78 and bits >> k & 1:
                return bank[base * SLOT_WORDS + k]
            return None

        lower = stored(here, slot, channel - 1)
        upper = stored(here, slot, channel + 1)
        history = stored(before, previous_slot, channel)
        history_refl = None
        if history is not None:
            history_refl = self.refl_bank[path][previous_refl * SLOT_WORDS + channel]

        reason = check_tone(
            y, refl, channel, expected, bool(here >> channel & 1),
            lower=lower, upper=upper, history=history, history_refl=history_refl,
            ctrl=self.ctrl, amp_ratio=self.field(0x00C, 0, 4),
            slope_tol=self.field(0x010, 0, 4), replay_tol=self.field(0x014, 0, 8))

        if reason:
            self.reject(procedure, path, channel, step, reason)
            return

        bank[slot * SLOT_WORDS + channel] = y
        self.refl_bank[path][procedure.refl_slot * SLOT_WORDS + channel] = refl
        self.received[path][slot] |= 1 << channel
        procedure.accepted += 1

    def reject(self, procedure, path, channel, step, reason):
        self.queue_words.append(reject_word(procedure.number, path, channel, step, reason))
        self.rejects.append((path, channel))
        self.irq_status |= IRQ_REJECT
        procedure.rejected += 1

    # Processing

    def start_processing(self):
        while self.waiting and not self.ctrl & CTRL_HOLD:
            self.process(self.waiting.pop(0))

    def process(self, procedure):
        slot = procedure.slot
        self.slot_state[slot] = "processing"
        threshold = self.field(0x01C, 0, 16)
        min_snapshots = self.field(0x01C, 16, 7)
        peak_shift = self.field(0x018, 0, 3)

        paths = []
        for path in range(PATHS):
            y = self.tone_bank[path][slot * SLOT_WORDS:slot * SLOT_WORDS + CHANNELS]
            result = process_path(y, self.received[path][slot], peak_shift, threshold,
                                  min_snapshots)
            paths.append(result)
            for w in range(64):
                self.profile[path * 64 + w] = result["pw"][2 * w] | result["pw"][2 * w + 1] << 16
                self.profile[256 + path * 64 + w] = result["D"][2 * w] | result["D"][2 * w + 1] << 16

        valid_paths = sum(int(result["valid"]) << path for path, result in enumerate(paths))
        number = procedure.number
        self.result_words.append(header_word(number, valid_paths, procedure.accepted,
                                             procedure.rejected))
        for path, result in enumerate(paths):
            self.result_words.append(path_word(number, path, result["valid"], result["m0"],
                                               result["t1"], result["dmin"],
                                               result["snapshots"]))
        self.done = (self.done + 1) % 256
        self.irq_status |= IRQ_DONE
        self.slot_state[slot] = "free"
        self.trace.append({"number": number, "aborted": False, "accepted": procedure.accepted,
                           "rejected": procedure.rejected, "paths": paths})

    def finish(self):
        self.start_processing()
        self.pump()
        self.start_processing()
