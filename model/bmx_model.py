# ============================================================================
# bmx_model.py : reference model of bmx at its ports
# ============================================================================

from functools import lru_cache

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ID_VALUE      = 0x424D5801
RECORD_MAX    = 32768
TERMS_MAX     = 16
BINS          = 64
SUM_BITS      = 40
CORDIC_GAIN   = 39797
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
SHORT_RECORD  = 31

# Set states
FREE  = 0
ACCUM = 1
FULL  = 2
SOLVE = 3
HELD  = 4

# Register offsets
ID          = 0x000
CTRL        = 0x004
CMD         = 0x008
STATUS      = 0x00C
FLAGS       = 0x010
IRQ_ENABLE  = 0x014
NTERMS      = 0x018
SHIFT       = 0x01C
PIVOT       = 0x020
BIN_CFG     = 0x024
REF_PHASE   = 0x028
SET_COUNT0  = 0x02C
SET_COUNT1  = 0x030
BIN_VALID0  = 0x034
BIN_VALID1  = 0x038
TERM0       = 0x040
COEF_BASE   = 0x100
BIN_BASE    = 0x200
WINDOW_BASE = 0x600
WINDOW_END  = 0xF80

# FLAGS bits
SOLVED       = 0x001
SINGULAR     = 0x002
LENGTH_ERROR = 0x004
COEF_OVERRUN = 0x008
BIN_OVERFLOW = 0x010
COEF_VALID   = 0x100

# CMD bits
CMD_SOLVE     = 0x01
CMD_RELEASE   = 0x02
CMD_BIN_CLEAR = 0x04
CMD_SET       = 0x10

# STATUS fields
STATUS_SOLVER_BUSY   = 0x100
STATUS_COEF_VALID    = 0x200
STATUS_BIN_CLEARING  = 0x400
STATUS_LAST_SET      = 0x1000
STATUS_SINGULAR_TERM = 0x1F0000

RESET_SHIFT = 0xBBBBBBB


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


def sat12(value):
    return clamp(value, -2048, 2047)


def round12(value):
    return sat12((value + 8) >> 4)


def round16to12(value):
    return (value + 8) >> 4


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Magnitude and phase
# ----------------------------------------------------------------------------

@lru_cache(maxsize=65536)
def cordic(i, q):
    """Return (magnitude, angle) of the 16-bit complex value (i, q)."""
    x = 4 * i
    y = 4 * q
    z = 0
    if i < 0:
        x = -x
        y = -y
        z = 0x8000

    for step in range(16):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
        if not (-(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)):
            raise ModelError("CORDIC leaves 20 bits")

    angle = z & 0xFFFF
    magnitude = min((x * CORDIC_GAIN) >> 18, 65535)
    return magnitude, angle


# ----------------------------------------------------------------------------
# Basis terms
# ----------------------------------------------------------------------------

def term_reset(t):
    return (t % 4) | ((t % 4) << 4) | ((t // 4) << 8)


def term_fields(value):
    """Return (data tap m, envelope tap e, order k) of a TERM register."""
    return value & 7, (value >> 4) & 7, ((value >> 8) & 7) + 1


def shift_steps(shift):
    """Return S_1 to S_7 of a SHIFT register, indexed by step s - 1."""
    return [(shift >> (4 * s)) & 15 for s in range(7)]


def front_end(samples):
    """Return X, E, Y of each sample (x I, x Q, y I, y Q)."""
    data = []
    envelope = []
    response = []
    for xi, xq, yi, yq in samples:
        magnitude, _ = cordic(xi, xq)
        data.append((round12(xi), round12(xq)))
        envelope.append(min(4095, round16to12(magnitude)))
        response.append((round12(yi), round12(yq)))
    return data, envelope, response


def basis(samples, terms, shift):
    """Return phi of every term for every sample, and Y, per section 6.2."""
    data, envelope, response = front_end(samples)
    steps = shift_steps(shift)
    fields = [term_fields(value) for value in terms]
    phis = []
    for n in range(len(samples)):
        row = []
        for m, e, k in fields:
            re, im = data[n - m] if n >= m else (0, 0)
            level = envelope[n - e] if n >= e else 0
            for s in range(k - 1):
                re = sat12(round_shift(re * level, steps[s]))
                im = sat12(round_shift(im * level, steps[s]))
            row.append((re, im))
        phis.append(row)
    return phis, response


# ----------------------------------------------------------------------------
# Sums and their numbering
# ----------------------------------------------------------------------------

def sum_count(K):
    return K * (K + 3) // 2


def row_start(i, K):
    return i * (2 * K + 3 - i) // 2


def sum_index(i, j, K):
    """Number u of G[i][j], or of c[i] for j = K."""
    if not 0 <= i <= j <= K:
        raise ModelError(f"no sum ({i}, {j}) at K = {K}")
    return row_start(i, K) + j - i


def sum_order(K):
    """(i, j) of every sum u in order, with j = K for c[i]."""
    return [(i, j) for i in range(K) for j in range(i, K + 1)]


def conj_product(a, b):
    return a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0]


def accumulate(phis, response, K):
    """Return the U(K) sums of a record as 40-bit (re, im) pairs."""
    order = sum_order(K)
    sums = [[0, 0] for _ in order]
    for row, y in zip(phis, response):
        for u, (i, j) in enumerate(order):
            operand = y if j == K else row[j]
            re, im = conj_product(row[i], operand)
            sums[u][0] = signed(sums[u][0] + re, SUM_BITS)
            sums[u][1] = signed(sums[u][1] + im, SUM_BITS)
    return [tuple(value) for value in sums]


def unpack_sums(sums, K):
    """Return G (full, lower part conjugated) and c from the numbered sums."""
    G = [[None] * K for _ in range(K)]
    c = [None] * K
    for u, (i, j) in enumerate(sum_order(K)):
        if j == K:
            c[i] = sums[u]
        else:
            G[i][j] = sums[u]
            G[j][i] = (sums[u][0], -sums[u][1])
    return G, c


# ----------------------------------------------------------------------------
# Binner
# ----------------------------------------------------------------------------

def phase_difference(x_angle, y_angle, reference):
    return signed(y_angle - x_angle - reference, 16)


class Binner:
    """Count, magnitude and phase words of 64 bins."""

    def __init__(self):
        self.words = [0] * (3 * BINS)
        self.valid = [False] * BINS

    def clear(self):
        self.valid = [False] * BINS

    def update(self, sample, bin_shift, reference):
        """Add one sample; returns True when a word saturated."""
        xi, xq, yi, yq = sample
        x_magnitude, x_angle = cordic(xi, xq)
        y_magnitude, y_angle = cordic(yi, yq)
        b = min(63, x_magnitude >> bin_shift)
        d = phase_difference(x_angle, y_angle, reference)

        if not self.valid[b]:
            self.valid[b] = True
            self.words[b] = 1
            self.words[BINS + b] = y_magnitude
            self.words[2 * BINS + b] = d
            return False

        count = self.words[b] + 1
        magnitude = self.words[BINS + b] + y_magnitude
        phase = self.words[2 * BINS + b] + d
        self.words[b] = min(count, 0xFFFFFFFF)
        self.words[BINS + b] = min(magnitude, 0xFFFFFFFF)
        self.words[2 * BINS + b] = clamp(phase, -(1 << 31), (1 << 31) - 1)
        return (count > 0xFFFFFFFF or magnitude > 0xFFFFFFFF
                or not -(1 << 31) <= phase < (1 << 31))

    def read(self, a):
        if not self.valid[a % BINS]:
            return 0
        return self.words[a] & 0xFFFFFFFF

    def valid_word(self, half):
        return sum(1 << b for b in range(32) if self.valid[32 * half + b])


# ----------------------------------------------------------------------------
# Issue order of the lanes
# ----------------------------------------------------------------------------

def issue_cycles(K, lanes, slots, samples):
    """Return, per sample, the cycle of each issue step of the scheduler.

    slots is True for the solver's slots (every cycle with cycle mod 4 == 3),
    a set of slot cycles, or False. A sample takes ceil(U / lanes) update
    cycles, and at least three cycles in all, and the next one follows at once.
    """
    def is_slot(cycle):
        if slots is True:
            return cycle % 4 == 3
        return bool(slots) and cycle in slots

    steps = -(-sum_count(K) // lanes)
    cycle = 0
    result = []
    for _ in range(samples):
        start = cycle
        updates = []
        while len(updates) < steps or cycle - start < 3:
            if not is_slot(cycle) and len(updates) < steps:
                updates.append(cycle)
            cycle += 1
        result.append(updates)
    return result


def shortest_return(K, lanes, slots, samples=64):
    """Fewest cycles between two reads of one lane word."""
    cycles = issue_cycles(K, lanes, slots, samples)
    return min(b[step] - a[step]
               for a, b in zip(cycles, cycles[1:])
               for step in range(len(a)))


def cycles_per_sample(K, lanes, slots, samples=240):
    cycles = issue_cycles(K, lanes, slots, samples + 1)
    return (cycles[samples][0] - cycles[0][0]) / samples


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def pack_beat(xi, xq, yi, yq):
    return ((xi & 0xFFFF) | (xq & 0xFFFF) << 16
            | (yi & 0xFFFF) << 32 | (yq & 0xFFFF) << 48)


def unpack_beat(tdata):
    return tuple(signed(tdata >> (16 * f), 16) for f in range(4))


class RecordSet:
    def __init__(self):
        self.state = FREE
        self.count = 0
        self.K = 0
        self.sums = []


class Bmx:
    """The block as software sees it once every started action has ended.

    A solve runs to its end as soon as the set asks for it, so the model
    holds the state that the block settles in after each stream release or
    command. solve is the solver model, solve(G, c, K, n, pivot_shift).
    """

    def __init__(self, solve):
        self.solve = solve
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.irq_enable = 0
        self.nterms = 16
        self.shift = RESET_SHIFT
        self.pivot = 16
        self.bin_cfg = 9
        self.ref_phase = 0
        self.terms = [term_reset(t) for t in range(TERMS_MAX)]
        self.flags = 0
        self.coef_valid = False
        self.last_set = 0
        self.singular_term = 0
        self.singular_defined = True
        self.coefs = [(0, 0, 0)] * TERMS_MAX
        self.sets = [RecordSet(), RecordSet()]
        self.binner = Binner()
        self.solves = []

        # Stream framing
        self.record = None
        self.discard = False

    # ---------------------------------------------------------------- stream

    def stream(self, beats):
        for tdata, tlast in beats:
            self.beat(unpack_beat(tdata), tlast)

    def beat(self, sample, tlast):
        if self.discard:
            if tlast:
                self.discard = False
            return

        if self.record is None:
            self.start_record()
        record = self.record
        record["samples"].append(sample)
        self.sets[record["set"]].count = len(record["samples"])
        if self.binner.update(sample, record["bin_cfg"], record["ref_phase"]):
            self.flags |= BIN_OVERFLOW

        if tlast or len(record["samples"]) == RECORD_MAX:
            if not tlast:
                self.flags |= LENGTH_ERROR
                self.discard = True
            self.close_record()

    def start_record(self):
        free = [s for s in (0, 1) if self.sets[s].state == FREE]
        if not free:
            raise ModelError("record start with no FREE set")
        record_set = free[0]
        self.sets[record_set].state = ACCUM
        self.sets[record_set].count = 0
        self.record = {
            "set":       record_set,
            "K":         self.nterms,
            "terms":     list(self.terms[:self.nterms]),
            "shift":     self.shift,
            "bin_cfg":   self.bin_cfg,
            "ref_phase": self.ref_phase,
            "samples":   [],
        }

    def close_record(self):
        record = self.record
        self.record = None
        phis, response = basis(record["samples"], record["terms"], record["shift"])
        entry = self.sets[record["set"]]
        entry.K = record["K"]
        entry.count = len(record["samples"])
        entry.sums = accumulate(phis, response, record["K"])
        entry.state = FULL
        if self.ctrl & 1:
            self.run_solve(record["set"])
        else:
            entry.state = HELD

    # ---------------------------------------------------------------- solver

    def run_solve(self, s):
        entry = self.sets[s]
        entry.state = SOLVE
        K = entry.K
        if entry.count < K:
            result, term, coefs = "singular", SHORT_RECORD, []
        else:
            G, c = unpack_sums(entry.sums, K)
            result, term, coefs = self.solve(G, c, K, entry.count, self.pivot)

        if result == "ok":
            if len(coefs) != K:
                raise ModelError("solver returned a wrong number of coefficients")
            for re, im, exp in coefs:
                if not (-(1 << 23) <= re < (1 << 23) and -(1 << 23) <= im < (1 << 23)
                        and -128 <= exp <= 127):
                    raise ModelError("coefficient outside its fields")
            self.coefs = list(coefs) + [(0, 0, 0)] * (TERMS_MAX - K)
            if self.coef_valid:
                self.flags |= COEF_OVERRUN
            self.coef_valid = True
            self.flags |= SOLVED
            self.singular_defined = False
        elif result == "singular":
            self.flags |= SINGULAR
            self.singular_term = term
            self.singular_defined = True
        else:
            raise ModelError(f"solver result {result!r}")

        entry.state = FREE
        self.last_set = s
        self.solves.append((s, K, entry.count, result, term, list(coefs)))

    # ---------------------------------------------------------------- registers

    @property
    def irq(self):
        return bool(self.flags & self.irq_enable & 0x1F)

    def status(self):
        value = self.sets[0].state | (self.sets[1].state << 4)
        value |= STATUS_COEF_VALID if self.coef_valid else 0
        value |= self.last_set << 12
        value |= self.singular_term << 16
        return value

    def status_mask(self):
        """Bits of STATUS that the specification defines in this state."""
        mask = 0xFFFFFFFF
        if not self.singular_defined:
            mask &= ~STATUS_SINGULAR_TERM
        return mask

    def flags_value(self):
        return (self.flags & 0x1F) | (COEF_VALID if self.coef_valid else 0)

    def window_set(self):
        return (self.ctrl >> 4) & 1

    def read(self, addr):
        """Return (error, data) of an APB read."""
        addr &= 0xFFC
        if COEF_BASE <= addr < BIN_BASE:
            t, field = divmod(addr - COEF_BASE, 16)
            re, im, exp = self.coefs[t]
            return False, (re, im, exp, 0)[field // 4] & 0xFFFFFFFF

        if BIN_BASE <= addr < BIN_BASE + 0x300:
            return False, self.binner.read((addr - BIN_BASE) // 4)

        if WINDOW_BASE <= addr < WINDOW_END:
            entry = self.sets[self.window_set()]
            if entry.state != HELD:
                return True, 0
            u, word = divmod(addr - WINDOW_BASE, 16)
            if u >= sum_count(entry.K):
                return False, 0
            part = entry.sums[u][word // 8]
            if word % 8:
                return False, (part >> 32) & 0xFFFFFFFF
            return False, part & 0xFFFFFFFF

        if TERM0 <= addr < TERM0 + 4 * TERMS_MAX:
            return False, self.terms[(addr - TERM0) // 4]

        registers = {
            ID:         ID_VALUE,
            CTRL:       self.ctrl,
            STATUS:     self.status(),
            FLAGS:      self.flags_value(),
            IRQ_ENABLE: self.irq_enable,
            NTERMS:     self.nterms,
            SHIFT:      self.shift,
            PIVOT:      self.pivot,
            BIN_CFG:    self.bin_cfg,
            REF_PHASE:  self.ref_phase,
            SET_COUNT0: self.sets[0].count,
            SET_COUNT1: self.sets[1].count,
            BIN_VALID0: self.binner.valid_word(0),
            BIN_VALID1: self.binner.valid_word(1),
        }
        if addr not in registers:
            return True, 0
        return False, registers[addr]

    def write(self, addr, data):
        """Perform an APB write; returns True for an error response."""
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if TERM0 <= addr < TERM0 + 4 * TERMS_MAX:
            self.terms[(addr - TERM0) // 4] = data & 0x777
            return False

        if addr == CTRL:
            self.ctrl = data & 0x11
        elif addr == CMD:
            return self.command(data)
        elif addr == FLAGS:
            self.flags &= ~data & 0x1F
            if data & COEF_VALID:
                self.coef_valid = False
        elif addr == IRQ_ENABLE:
            self.irq_enable = data & 0x1F
        elif addr == NTERMS:
            if not 2 <= data & 0x1F <= 16:
                return True
            self.nterms = data & 0x1F
        elif addr == SHIFT:
            self.shift = data & 0xFFFFFFF
        elif addr == PIVOT:
            if not 1 <= data & 0x1F <= 30:
                return True
            self.pivot = data & 0x1F
        elif addr == BIN_CFG:
            self.bin_cfg = data & 0xF
        elif addr == REF_PHASE:
            self.ref_phase = data & 0xFFFF
        else:
            return True
        return False

    def command(self, data):
        action = data & 7
        if action not in (0, CMD_SOLVE, CMD_RELEASE, CMD_BIN_CLEAR):
            return True
        s = (data >> 4) & 1
        if action == CMD_SOLVE and self.sets[s].state == HELD:
            self.run_solve(s)
        elif action == CMD_RELEASE and self.sets[s].state == HELD:
            self.sets[s].state = FREE
        elif action == CMD_BIN_CLEAR:
            self.binner.clear()
        return False
