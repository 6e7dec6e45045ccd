# ============================================================================
# test_model.py : self-tests of the bmx reference model
# ============================================================================

import filecmp
import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import bmx_model as bm
from model import pa

try:
    from model.solver import solve, coefs_to_complex, solve_float
except ImportError:
    solve = None


def solver():
    if solve is None:
        pytest.fail("model/solver.py cannot be imported")
    return solve


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def test_cordic_angle_table():
    table = [math.floor(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(16)]
    assert tuple(table) == bm.CORDIC_ANGLES


def test_cordic_against_hypot_and_atan2():
    """Magnitude within 2 of hypot, angle within 4 + 16000 / abs(v) units of 2^-16 turn."""
    rng = random.Random(1)
    values = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(20000)]
    for _ in range(20000):
        radius = math.exp(rng.uniform(0, math.log(46000)))
        angle = rng.uniform(-math.pi, math.pi)
        values.append((bm.clamp(round(radius * math.cos(angle)), -32768, 32767),
                       bm.clamp(round(radius * math.sin(angle)), -32768, 32767)))
    corners = (-32768, -32767, -1, 0, 1, 32767)
    values += [(i, q) for i in corners for q in corners]

    worst_magnitude = 0.0
    worst_angle = 0.0
    for i, q in values:
        magnitude, angle = bm.cordic(i, q)
        worst_magnitude = max(worst_magnitude, abs(magnitude - math.hypot(i, q)))
        assert abs(magnitude - math.hypot(i, q)) <= 2, (i, q, magnitude)
        if (i, q) == (0, 0):
            continue
        exact = math.atan2(q, i) * 2 ** 16 / (2 * math.pi)
        error = abs((angle - exact + 2 ** 15) % 2 ** 16 - 2 ** 15)
        bound = 4 + 16000 / math.hypot(i, q)
        worst_angle = max(worst_angle, error / bound)
        assert error <= bound, (i, q, angle, exact)
    print(f"cordic: worst magnitude error {worst_magnitude:.2f}, "
          f"worst angle error {worst_angle:.2f} of its bound")


def test_cordic_full_scale():
    assert bm.cordic(32767, 0) == (32767, 0)
    assert bm.cordic(-32768, 0) == (32768, 0x8000)
    assert bm.cordic(-32768, -32768)[0] == 46341


# ----------------------------------------------------------------------------
# Basis and sums
# ----------------------------------------------------------------------------

def numpy_basis(samples, terms, shift):
    """Section 6.2 written over whole arrays."""
    data = np.array(samples, dtype=np.int64)
    magnitude = np.array([bm.cordic(int(i), int(q))[0] for i, q in data[:, :2]])

    def round12(a):
        return np.clip((a + 8) >> 4, -2048, 2047)

    X = round12(data[:, 0]) + 1j * round12(data[:, 1])
    E = np.minimum(4095, (magnitude + 8) >> 4)
    Y = round12(data[:, 2]) + 1j * round12(data[:, 3])

    def delay(a, m):
        out = np.zeros_like(a)
        out[m:] = a[:len(a) - m]
        return out

    phis = []
    for value in terms:
        m, e, k = bm.term_fields(value)
        re = delay(X.real.astype(np.int64), m)
        im = delay(X.imag.astype(np.int64), m)
        level = delay(E, e)
        for s in range(k - 1):
            S = (shift >> (4 * s)) & 15
            offset = (1 << (S - 1)) if S else 0
            re = np.clip((re * level + offset) >> S, -2048, 2047)
            im = np.clip((im * level + offset) >> S, -2048, 2047)
        phis.append(re + 1j * im)
    return np.array(phis), Y


def test_sums_against_numpy():
    rng = np.random.RandomState(3)
    for K, n in ((2, 500), (7, 300), (16, 200)):
        terms = [int(m) | int(e) << 4 | int(o) << 8 for m, e, o in rng.randint(0, 8, (K, 3))]
        shift = int(sum(int(s) << (4 * i) for i, s in enumerate(rng.randint(8, 14, 7))))
        i, q = pa.stimulus(n, 0.4, int(rng.randint(1000)))
        yi, yq = pa.amplify(i, q)
        samples = list(zip(i.tolist(), q.tolist(), yi.tolist(), yq.tolist()))

        phis, response = bm.basis(samples, terms, shift)
        sums = bm.accumulate(phis, response, K)

        P, Y = numpy_basis(samples, terms, shift)
        assert np.array_equal(np.array(phis)[:, :, 0].T, P.real)
        assert np.array_equal(np.array(phis)[:, :, 1].T, P.imag)
        G = np.conj(P) @ P.T
        c = np.conj(P) @ Y
        for u, (a, b) in enumerate(bm.sum_order(K)):
            exact = c[a] if b == K else G[a, b]
            assert sums[u] == (int(exact.real), int(exact.imag)), (K, u)


def test_full_record_bound():
    """A product is at most 2^23, so 32,768 samples fit in 40 bits."""
    assert 2 * 2048 ** 2 * bm.RECORD_MAX < 2 ** 39
    phis = [[(-2048, -2048), (2047, -2048)]] * 16
    response = [(-2048, 2047)] * 16
    sums = bm.accumulate(phis, response, 2)
    assert sums[0] == (16 * 2 * 2048 ** 2, 0)


def test_sum_numbering():
    for K in range(2, 17):
        order = bm.sum_order(K)
        assert len(order) == bm.sum_count(K) == K * (K + 3) // 2
        for u, (i, j) in enumerate(order):
            assert bm.sum_index(i, j, K) == u
        for i in range(K):
            assert order[bm.row_start(i, K)] == (i, i)
            assert order[bm.row_start(i, K) + K - i] == (i, K)
        assert bm.WINDOW_BASE + 16 * bm.sum_count(K) <= bm.WINDOW_END
    assert bm.sum_count(16) == 152
    assert bm.sum_order(2) == [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2)]


def test_window_words():
    model = bm.Bmx(solver())
    model.write(bm.NTERMS, 2)
    samples = [(-32768, 32767, 32767, -32768)] * 3
    model.stream([(bm.pack_beat(*s), n == 2) for n, s in enumerate(samples)])
    assert model.sets[0].state == bm.HELD
    re, im = model.sets[0].sums[1]
    assert model.read(bm.WINDOW_BASE + 16) == (False, re & 0xFFFFFFFF)
    assert model.read(bm.WINDOW_BASE + 20) == (False, (re >> 32) & 0xFFFFFFFF)
    assert model.read(bm.WINDOW_BASE + 24) == (False, im & 0xFFFFFFFF)
    assert model.read(bm.WINDOW_BASE + 28) == (False, (im >> 32) & 0xFFFFFFFF)
    assert model.read(bm.WINDOW_BASE + 16 * 5) == (False, 0)
    model.write(bm.CTRL, 0x10)
    assert model.read(bm.WINDOW_BASE)[0]


# ----------------------------------------------------------------------------
# Binner
# ----------------------------------------------------------------------------

def test_binner_wrap_at_180_degrees():
    """A path phase of 180 +- 3 degrees: without the reference the mean reads near 0."""
    rng = np.random.RandomState(4)
    bins = {0x0000: bm.Binner(), 0x8000: bm.Binner()}
    for _ in range(400):
        x = 20000 * np.exp(2j * np.pi * rng.uniform())
        y = 0.7 * x * np.exp(1j * np.radians(180 + rng.uniform(-3, 3)))
        sample = (int(round(x.real)), int(round(x.imag)), int(round(y.real)), int(round(y.imag)))
        for reference, binner in bins.items():
            binner.update(sample, 9, reference)

    b = 20000 >> 9
    spread = 3.5 * 2 ** 16 / 360
    direct = bm.signed(bins[0x0000].words[2 * bm.BINS + b], 32) / 400
    referenced = bm.signed(bins[0x8000].words[2 * bm.BINS + b], 32) / 400
    assert bins[0x8000].words[b] == 400
    assert abs(referenced) < spread
    assert abs(direct) < 2 ** 14
    assert bm.phase_difference(0x0010, 0x8020, 0x8000) == 0x10
    assert bm.phase_difference(0x0010, 0x8000, 0x8000) == -0x10
    assert bm.phase_difference(0x0000, 0x7FFF, 0) == 0x7FFF
    assert bm.phase_difference(0x0000, 0x8000, 0) == -0x8000


def test_binner_saturation_and_clear():
    binner = bm.Binner()
    sample = (32767, 0, 32767, 32767)
    magnitude, angle = bm.cordic(32767, 32767)
    d = bm.phase_difference(bm.cordic(32767, 0)[1], angle, 0x8000)
    assert binner.update(sample, 9, 0x8000) is False
    assert binner.read(63) == 1 and binner.valid_word(1) == 1 << 31

    binner.words[63] = 0xFFFFFFFF
    binner.words[bm.BINS + 63] = 0xFFFFFFFF - magnitude
    binner.words[2 * bm.BINS + 63] = -(1 << 31) - d - 1
    assert binner.update(sample, 9, 0x8000) is True
    assert binner.read(63) == 0xFFFFFFFF
    assert binner.read(bm.BINS + 63) == 0xFFFFFFFF
    assert binner.read(2 * bm.BINS + 63) == 0x80000000

    binner.clear()
    assert binner.read(63) == 0 and binner.valid_word(1) == 0
    binner.update(sample, 9, 0x8000)
    assert [binner.read(a) for a in (63, 127, 191)] == [1, magnitude, d & 0xFFFFFFFF]


def test_bin_overflow_needs_three_records():
    """About 2^32 / 46,341 samples saturate a magnitude word: more than two records."""
    assert 2 * bm.RECORD_MAX * 46341 < 2 ** 32 < 3 * bm.RECORD_MAX * 46341


# ----------------------------------------------------------------------------
# Registers, sets and stream framing
# ----------------------------------------------------------------------------

def test_reset_values_and_errors():
    model = bm.Bmx(solver())
    assert model.read(bm.ID) == (False, 0x424D5801)
    assert model.read(bm.NTERMS) == (False, 16)
    assert model.read(bm.SHIFT) == (False, 0xBBBBBBB)
    assert model.read(bm.TERM0 + 4 * 13) == (False, 0x311)
    assert model.read(0x03C)[0] and model.read(0x500)[0] and model.read(0xF80)[0]
    assert model.write(bm.NTERMS, 17) and model.write(bm.PIVOT, 0) and model.write(bm.CMD, 6)
    assert model.write(bm.ID, 0) and model.write(bm.COEF_BASE, 0)
    assert not model.write(bm.CMD, 0)
    assert model.read(bm.NTERMS) == (False, 16)


def test_record_length_error():
    model = bm.Bmx(solver())
    model.write(bm.NTERMS, 2)
    beats = [(bm.pack_beat(100, -200, 300, -400), False)] * (bm.RECORD_MAX + 1)
    beats.append((bm.pack_beat(32767, 32767, 0, 0), True))
    beats.append((bm.pack_beat(1000, 0, 0, 0), True))
    model.stream(beats)
    assert model.flags == bm.LENGTH_ERROR
    assert [entry.count for entry in model.sets] == [bm.RECORD_MAX, 1]
    assert [entry.state for entry in model.sets] == [bm.HELD, bm.HELD]
    assert model.binner.valid_word(1) == 0
    assert model.read(bm.BIN_BASE + 4 * (1000 >> 9)) == (False, 1)


def pa_beats(n, seed):
    i, q = pa.stimulus(n, 0.3, seed)
    yi, yq = pa.amplify(i, q)
    samples = zip(i.tolist(), q.tolist(), yi.tolist(), yq.tolist())
    return [(bm.pack_beat(*sample), index == n - 1) for index, sample in enumerate(samples)]


def test_held_release_and_solve():
    model = bm.Bmx(solver())
    model.write(bm.NTERMS, 2)
    beats = pa_beats(30, 9)
    model.stream(beats)
    model.stream(beats)
    with pytest.raises(bm.ModelError):
        model.stream(beats)
    assert model.status() == 0x44
    model.write(bm.CMD, bm.CMD_SOLVE | bm.CMD_SET)
    assert model.status() & 0x1377 == 0x1204
    assert model.flags_value() == bm.SOLVED | bm.COEF_VALID
    model.write(bm.CMD, bm.CMD_RELEASE)
    assert model.status() & 0x77 == 0


def test_constant_orders_1_and_6_are_singular():
    model = bm.Bmx(solver())
    model.write(bm.CTRL, 1)
    model.write(bm.NTERMS, 2)
    model.write(bm.TERM0 + 4, 0x500)
    model.stream([(bm.pack_beat(16384, 0, 11000, 3000), n == 99) for n in range(100)])
    phis, _ = bm.basis([(16384, 0, 0, 0)], [0x000, 0x500], bm.RESET_SHIFT)
    assert phis[0] == [(1024, 0), (32, 0)]
    assert model.solves[-1][3] == "singular"
    assert model.flags == bm.SINGULAR


# ----------------------------------------------------------------------------
# Amplifier recovery
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_pa_coefficients_recovered(seed):
    """The fixed-point solve recovers the amplifier's coefficients.

    Tolerance, in the units of pa.COEFFICIENTS: 0.01 on the order-1 terms,
    0.1 on every term. The double-precision solve of the same sums must be
    within 0.015, which bounds the error that the 12-bit basis itself causes.
    """
    i, q = pa.stimulus(2048, 0.45, seed)
    yi, yq = pa.amplify(i, q)
    samples = list(zip(i.tolist(), q.tolist(), yi.tolist(), yq.tolist()))
    terms = [bm.term_reset(t) for t in range(16)]
    phis, response = bm.basis(samples, terms, bm.RESET_SHIFT)
    G, c = bm.unpack_sums(bm.accumulate(phis, response, 16), 16)
    result, _, coefs = solver()(G, c, 16, len(samples), 16)
    assert result == "ok"

    error = np.abs(coefs_to_complex(coefs) - pa.COEFFICIENTS)
    float_error = np.abs(solve_float(G, c, 16) - pa.COEFFICIENTS)
    print(f"seed {seed}: fixed-point error {error.max():.4f} (order 1 {error[:4].max():.4f}), "
          f"double-precision error {float_error.max():.4f}")
    assert float_error.max() <= 0.015
    assert error[:4].max() <= 0.01
    assert error.max() <= 0.1


# ----------------------------------------------------------------------------
# Issue order
# ----------------------------------------------------------------------------

def test_return_distance():
    """Shortest cycles between two reads of one lane word; forwarding covers 1 to 4."""
    print()
    print("shortest return distance, cycles")
    print("   K   lanes 2   lanes 2 busy   lanes 3   lanes 3 busy")
    shortest = {}
    for K in range(2, 17):
        row = [bm.shortest_return(K, lanes, slots) for lanes in (2, 3) for slots in (False, True)]
        shortest[K] = row
        print(f"  {K:2d}   {row[0]:7d}   {row[1]:12d}   {row[2]:7d}   {row[3]:12d}")
    assert min(min(row) for row in shortest.values()) == 2
    assert shortest[2][3] == 2
    assert all(value >= 2 for row in shortest.values() for value in row)


def test_return_distance_random_slots():
    """APB slots at random cycles, at least four apart, never bring a word back sooner."""
    rng = random.Random(6)
    for lanes in (2, 3):
        for K in range(2, 17):
            fewest = bm.shortest_return(K, lanes, True)
            for _ in range(20):
                slots = set()
                cycle = rng.randint(0, 3)
                while cycle < 40 * K * K:
                    slots.add(cycle)
                    cycle += 4 + rng.choice([0, 0, 1, 2, 5, 11])
                fewest = min(fewest, bm.shortest_return(K, lanes, slots, 40))
            assert fewest >= 2, (lanes, K)


def test_cycles_per_sample():
    for K in range(2, 17):
        steps = -(-bm.sum_count(K) // 3)
        assert bm.cycles_per_sample(K, 3, False) == max(3, steps)
        assert bm.cycles_per_sample(K, 3, True) <= max(3, -(-4 * steps // 3))
    assert bm.cycles_per_sample(16, 3, False) == 51
    assert bm.cycles_per_sample(16, 3, True) == 68


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

def test_cases_are_current(tmp_path):
    from model import gen_cases
    gen_cases.main(tmp_path)
    names = sorted(p.name for p in tmp_path.iterdir())
    assert len(names) == 2 * len(gen_cases.CASE_LIST)
    match, mismatch, errors = filecmp.cmpfiles(gen_cases.CASES, tmp_path, names, shallow=False)
    assert not mismatch and not errors, (mismatch, errors)
