# ============================================================================
# solver.py : bit-exact model of the bmx solver
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

MANT_MAX = (1 << 23) - 1
MANT_MIN = -(1 << 23)
ACC_BITS = 54
FRACTION = 22          # fraction bits of G', c', U, z and w'
RAW_OFFSET = 24        # a 40-bit sum enters the shifter as sum * 2^24
ACC_OFFSET = 10        # an accumulator enters the shifter as acc * 2^10
C_LENGTH = 21          # bit length of the largest part of c'
T_MIN = -13
PIVOT_FLOOR = 13       # a pivot of this bit length or less is always singular
NEWTON_STEPS = 3
SHORT_RECORD = 31

# Seed of the reciprocal square root, by bits 22:19 of x (x/2^22 in [0.5, 2))
SEED = [0, 0, 0, 0] + [
    int(round(256.0 / np.sqrt((index + 0.5) / 8.0))) << 14 for index in range(4, 16)
]


def bit_length(value):
    return (value if value >= 0 else ~value).bit_length()


def round_shift(value, shift):
    """Return (saturated result, bit length before saturation) of value / 2^shift."""
    assert 0 <= shift <= 63
    assert -(1 << 63) <= value < (1 << 63)
    result = value >> shift
    if shift > 0:
        result += (value >> (shift - 1)) & 1
    length = bit_length(result)
    return min(max(result, MANT_MIN), MANT_MAX), length


def normalize(raw, shift):
    return round_shift(raw << RAW_OFFSET, min(max(shift + RAW_OFFSET, 0), 63))


def scale(acc, shift):
    assert -(1 << (ACC_BITS - 1)) <= acc < (1 << (ACC_BITS - 1))
    return round_shift(acc << ACC_OFFSET, shift + ACC_OFFSET)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class _Singular(Exception):
    def __init__(self, term):
        super().__init__(term)
        self.term = term


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

class _Accumulator:
    """Two 54-bit accumulators, each product exact, as in the datapath."""

    def __init__(self, re, im):
        self.re = re << FRACTION
        self.im = im << FRACTION

    def add(self, part, product):
        value = wrap(getattr(self, part) + product, ACC_BITS)
        assert value == getattr(self, part) + product
        setattr(self, part, value)

    def conj_mac(self, a, b):
        self.add("re", -a[0] * b[0])
        self.add("re", -a[1] * b[1])
        self.add("im", -a[0] * b[1])
        self.add("im", a[1] * b[0])

    def mac(self, a, b):
        self.add("re", -a[0] * b[0])
        self.add("re", a[1] * b[1])
        self.add("im", -a[0] * b[1])
        self.add("im", -a[1] * b[0])


def _finish(acc, reciprocal, excess):
    """Round the dot product, multiply by 1/U_ii and round again."""
    y, e = reciprocal
    a_re, len_re = scale(acc.re, FRACTION)
    a_im, len_im = scale(acc.im, FRACTION)
    r_re, len_rre = scale(a_re * y, FRACTION - e)
    r_im, len_rim = scale(a_im * y, FRACTION - e)
    for length in (len_re, len_im, len_rre, len_rim):
        excess[0] = max(excess[0], length - 23)
    return (r_re, r_im)


def _reciprocal_sqrt(pivot, diagonal, pivot_shift, term):
    """Pivot test and Newton reciprocal square root; returns (y, e)."""
    if pivot <= 0:
        raise _Singular(term)
    length = bit_length(pivot)
    if length <= PIVOT_FLOOR:
        raise _Singular(term)
    q = (length - 22) >> 1
    x, _ = scale(pivot, 2 * q)

    # x 4^q against G'_jj 2^(22 - P)
    order = 2 * q + pivot_shift - 22
    if order <= -2:
        raise _Singular(term)
    if -1 <= order <= 1:
        if (x << max(order, 0)) < (diagonal << max(-order, 0)):
            raise _Singular(term)

    y = SEED[x >> 19]
    for _ in range(NEWTON_STEPS):
        p, _ = scale(x * y, FRACTION)
        g, _ = scale((3 << 44) - p * y, FRACTION + 1)
        y, _ = scale(y * g, FRACTION)
    return (y, 11 - q)


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

def solve(G, c, K, n, pivot_shift):
    """Solve G w = c as the solver does.

    G[i][j] (i <= j < K) and c[i] are (re, im) pairs of 40-bit integers.
    Returns (result, singular_term, coefs) with coefs a list of K tuples
    (re, im, exp), w_t = (re + j im) 2^exp, empty when singular.
    """
    if n < K:
        return ("singular", SHORT_RECORD, [])
    try:
        return ("ok", 0, _solve(G, c, K, pivot_shift))
    except _Singular as fault:
        return ("singular", fault.term, [])


def _solve(G, c, K, pivot_shift):
    # Per-term exponents
    s = []
    for i in range(K):
        g = G[i][i][0]
        if g <= 0:
            raise _Singular(i)
        s.append((bit_length(g) - 22) >> 1)

    # Exponent of the cross-vector
    top = max(max(bit_length(c[i][0]), bit_length(c[i][1])) - s[i] for i in range(K))
    t = max(top - C_LENGTH, T_MIN)

    # Factorization, column by column
    U = [[None] * K for _ in range(K)]
    reciprocal = [None] * K
    for j in range(K):
        for i in range(j):
            acc = _Accumulator(*normalize_pair(G[i][j], s[i] + s[j]))
            for k in range(i):
                acc.conj_mac(U[k][i], U[k][j])
            U[i][j] = _finish(acc, reciprocal[i], [0])
        diagonal, _ = normalize(G[j][j][0], 2 * s[j])
        acc = _Accumulator(diagonal, 0)
        for k in range(j):
            acc.add("re", -U[k][j][0] * U[k][j][0])
            acc.add("re", -U[k][j][1] * U[k][j][1])
        reciprocal[j] = _reciprocal_sqrt(acc.re, diagonal, pivot_shift, j)

    # Substitutions, repeated with a larger t while any result saturates
    while True:
        excess = [0]
        vector = [None] * K
        for i in range(K):
            acc = _Accumulator(*normalize_pair(c[i], s[i] + t))
            for k in range(i):
                acc.conj_mac(U[k][i], vector[k])
            vector[i] = _finish(acc, reciprocal[i], excess)
        for i in reversed(range(K)):
            acc = _Accumulator(*vector[i])
            for k in range(i + 1, K):
                acc.mac(U[i][k], vector[k])
            vector[i] = _finish(acc, reciprocal[i], excess)
        if excess[0] <= 0:
            break
        t += excess[0]

    coefs = []
    for i in range(K):
        exponent = t - s[i] - FRACTION
        assert -128 <= exponent <= 127
        coefs.append((vector[i][0], vector[i][1], exponent))
    return coefs


def normalize_pair(value, shift):
    return (normalize(value[0], shift)[0], normalize(value[1], shift)[0])


def solve_float(G, c, K):
    """Double-precision solution of G w = c, for error bounds."""
    matrix = np.zeros((K, K), dtype=complex)
    for i in range(K):
        for j in range(i, K):
            matrix[i, j] = complex(G[i][j][0], G[i][j][1])
            matrix[j, i] = np.conj(matrix[i, j])
    vector = np.array([complex(c[i][0], c[i][1]) for i in range(K)])
    return np.linalg.solve(matrix, vector)


def coefs_to_complex(coefs):
    return np.array([complex(re, im) * 2.0 ** exp for re, im, exp in coefs])


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def sums_of(terms, response, K):
    """Exact Gram sums and cross-vector of integer complex samples."""
    G = [[None] * K for _ in range(K)]
    c = []
    for i in range(K):
        for j in range(i, K):
            value = sum(np.conj(a) * b for a, b in zip(terms[i], terms[j]))
            G[i][j] = (int(round(value.real)), int(round(value.imag)))
        value = sum(np.conj(a) * b for a, b in zip(terms[i], response))
        c.append((int(round(value.real)), int(round(value.imag))))
    return G, c


def _self_test():
    rng = np.random.default_rng(7)
    worst = 0.0
    for trial in range(60):
        K = int(rng.integers(2, 17))
        n = int(rng.integers(K + 40, 400))
        terms = [rng.integers(-2048, 2048, n) + 1j * rng.integers(-2048, 2048, n)
                 for _ in range(K)]
        weights = rng.normal(size=K) + 1j * rng.normal(size=K)
        response = sum(w * t for w, t in zip(weights, terms)) / (2 * K)
        response = np.round(response.real) + 1j * np.round(response.imag)
        G, c = sums_of(terms, response, K)
        result, _, coefs = solve(G, c, K, n, 16)
        assert result == "ok"
        exact = solve_float(G, c, K)
        error = np.linalg.norm(coefs_to_complex(coefs) - exact) / np.linalg.norm(exact)
        worst = max(worst, error)
    print(f"random systems: worst relative error {worst:.3e}")

    # Exact rank 1: terms 1000 and 999 in one sample, then in two
    G = [[(10 ** 6, 0), (999000, 0)], [None, (998001, 0)]]
    c = [(10 ** 6, 0), (999000, 0)]
    print("terms (1000, 999), one sample:", solve(G, c, 2, 1, 16)[:2])
    assert solve(G, c, 2, 1, 16)[:2] == ("singular", SHORT_RECORD)
    G = [[(2 * 10 ** 6, 0), (2 * 999000, 0)], [None, (2 * 998001, 0)]]
    c = [(2 * 10 ** 6, 0), (2 * 999000, 0)]
    print("terms (1000, 999), two samples:", solve(G, c, 2, 2, 16)[:2])
    assert solve(G, c, 2, 2, 16)[:2] == ("singular", 1)

    # Constant half-scale stimulus, orders 1 and 6
    n = 30003
    G = [[(n * 1024 ** 2, 0), (n * 1024 * 32, 0)], [None, (n * 32 ** 2, 0)]]
    c = [(n * 1024 * 700, 0), (n * 32 * 700, 0)]
    print("terms 1024 and 32:", solve(G, c, 2, n, 16)[:2])
    assert solve(G, c, 2, n, 16)[:2] == ("singular", 1)



if __name__ == "__main__":
    _self_test()
