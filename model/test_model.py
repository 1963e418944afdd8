"""Self-test of the reference model against floating-point references."""

import cmath
import math
import pathlib
import random
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import case_files
import pbr_model as model
import tables

CASES = HERE.parent / "tests" / "cases"

# The change order's cases hold host accesses between their tones and expect the history rule, which
# this model has neither of. The ECO revision's model replays them.
CHANGE_ORDER_CASES = ("history", "history_burst", "history_weak")


def tone_vector(delay, amplitude=5000.0, noise=0.0, seed=1, channels=model.CHANNELS):
    rng = random.Random(seed)
    y = []
    for k in range(channels):
        value = amplitude * cmath.exp(-2j * math.pi * k * delay / 128)
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        y.append((round(value.real), round(value.imag)))
    return y


def as_complex(values):
    return np.array([complex(i, q) for i, q in values])


def column(Q, c):
    return np.array([complex(*Q[i][c]) for i in range(model.ORDER)]) / model.ONE


# Checks

def test_phase_table():
    for n, value in enumerate(tables.CQ):
        assert value == math.floor(16384 * math.cos(2 * math.pi * n / 2048) + 0.5), n
    for theta in range(0, 2048, 7):
        angle = 2 * math.pi * theta / 2048
        assert abs(tables.cos_q14(theta) - 16384 * math.cos(angle)) <= 0.5
        assert abs(tables.sin_q14(theta) - 16384 * math.sin(angle)) <= 0.5


def test_two_way_product():
    local = 15000 * cmath.exp(0.7j)
    reflector = 9000 * cmath.exp(-2.1j)
    li, lq = round(local.real), round(local.imag)
    ri, rq = round(reflector.real), round(reflector.imag)
    pi, pq = model.two_way_product(li, lq, ri, rq)
    exact = complex(li, lq) * complex(ri, rq) / 32768
    assert abs(complex(pi, pq) - exact) < 1.5
    assert model.two_way_product(-32768, 0, -32768, 0) == (32767, 0)


def test_rotate():
    rate = -1234
    for step in (0, 1, 17, 71, 127):
        pi, pq = 3000, -4000
        yi, yq = model.rotate(pi, pq, step, rate)
        theta = ((step * rate) % 65536 >> 5) * 2 * math.pi / 2048
        exact = complex(pi, pq) * cmath.exp(-1j * theta)
        assert abs(complex(yi, yq) - exact) < 2.0, step


def test_magnitude():
    assert model.magnitude(-32768, 0) == 32768
    assert model.magnitude(300, -400) == 400 + 150


def test_ifft_single_tone():
    for delay in (0, 5, 37, 90, 127):
        x = tone_vector(delay, 8000, channels=128)
        X = model.ifft128(x)
        reference = np.fft.ifft(as_complex(x))
        error = np.max(np.abs(as_complex(X) - reference))
        assert error < 4.0, (delay, error)
        pw = model.power_profile(X)
        assert pw.index(max(pw)) == delay
        assert model.coarse_peak(pw, 2) == delay


def test_covariance_matches_float():
    y = tone_vector(21.3, noise=150.0)
    received = (1 << model.CHANNELS) - 1
    R, snapshots, shift = model.covariance(y, received)
    assert snapshots == 72
    data = as_complex(y)
    F = np.zeros((8, 8), dtype=complex)
    for j in range(72):
        window = data[j:j + 8]
        F += np.outer(window, window.conj())
    B = F + np.flipud(np.fliplr(F)).conj()
    for (a, b), value in zip(model.ENTRIES, R):
        assert abs(complex(*value) - B[a][b] / 2 ** shift) <= 1.5
    assert max(value[0] for value in R) < 32768


def test_subspace_rank_one():
    y = tone_vector(44.6, noise=150.0, seed=3)
    R, _, _ = model.covariance(y, (1 << model.CHANNELS) - 1)
    Q = model.subspace(R)
    v = np.exp(-2j * np.pi * np.arange(8) * 44.6 / 128)
    q0 = column(Q, 0)
    alignment = abs(np.vdot(v, q0)) / (np.linalg.norm(v) * np.linalg.norm(q0))
    assert alignment > 0.999, alignment
    # columns that the projections left as rounding are zero, the rest orthonormal
    kept = [c for c in range(4) if np.any(column(Q, c))]
    assert kept and kept[0] == 0, kept
    gram = np.array([[np.vdot(column(Q, a), column(Q, b)) for b in kept] for a in kept])
    assert np.max(np.abs(gram - np.eye(len(kept)))) < 0.01


def test_scan_minimum():
    # a subspace from floating point, so the scan alone is tested
    delay16 = 16 * 30 + 5
    v = np.exp(-2j * np.pi * np.arange(8) * delay16 / 2048)
    basis = np.linalg.qr(np.column_stack([v, np.eye(8)[:, :3]]))[0]
    Q = [[(round(basis[i, c].real * 16384), round(basis[i, c].imag * 16384))
          for c in range(4)] for i in range(8)]
    D = model.scan(Q, 30)
    bottom = [t for t, value in enumerate(D) if value == min(D)]
    centre = (bottom[0] + bottom[-1]) / 2
    assert abs(model.first_path_delay(30, centre) - delay16) <= 1, bottom
    assert len(bottom) <= 8, bottom
    assert model.first_path(D, 0x4000) == bottom[0]


def test_first_path_single_path():
    for seed, delay in ((5, 12.25), (6, 33.8), (7, 58.1)):
        y = tone_vector(delay, noise=150.0, seed=seed)
        result = model.process_path(y, (1 << model.CHANNELS) - 1)
        found = model.first_path_delay(result["m0"], result["t1"]) / 16
        assert abs(found - delay) <= 1.0, (delay, found)


def test_norm_and_isqrt():
    assert model.norm_vector([(0, 0)] * 8) == [(0, 0)] * 8
    v = model.norm_vector([(1, -3)] + [(0, 0)] * 7)
    assert v[0] == (1 << 12, -3 << 12)
    v = model.norm_vector([(100000, -7)] + [(0, 0)] * 7)
    assert 8192 <= abs(v[0][0]) <= 16383
    for n in (0, 1, 2, 3, 4, 99, 2 ** 32 - 1, 2 ** 32):
        s = model.isqrt(n)
        assert s * s <= n < (s + 1) * (s + 1)


def test_checker_reasons():
    y = (4000, 0)
    assert model.check_tone(y, (0, 0), 79, 79, False) == model.REASON_CHANNEL
    assert model.check_tone(y, (0, 0), 10, 11, True) == model.REASON_HOP | model.REASON_DUPLICATE
    assert model.check_tone(y, (0, 0), 10, 10, False, lower=(500, 0)) == model.REASON_AMPLITUDE
    assert model.check_tone(y, (0, 0), 10, 10, False, lower=(500, 0), ctrl=0x34) == 0
    turn = [(round(4000 * math.cos(a)), round(4000 * math.sin(a))) for a in (0.0, 0.3, 0.6)]
    assert model.check_tone(turn[1], (0, 0), 10, 10, False, lower=turn[0], upper=turn[2]) == 0
    assert model.check_tone((-turn[1][1], turn[1][0]), (0, 0), 10, 10, False,
                            lower=turn[0], upper=turn[2]) == model.REASON_SLOPE
    assert model.check_tone(y, (5, 6), 10, 10, False, history=(4001, 1), history_refl=(6, 5),
                            replay_tol=1) == model.REASON_REPLAY


def test_slope_low_products():
    # A step of a degrees at channel k turns C by 2a, so with T = 8 the test
    # must reject 25 to 155 degrees and pass up to 20.
    limits = {8: ((25, 30, 45, 60, 90, 120, 155), (0, 10, 15, 20)),
              4: ((16, 45, 90), (0, 11)),
              12: ((31, 60, 90), (0, 25))}
    wrong = []
    for tol, (caught, passed) in limits.items():
        for size in (2048, 2300, 2600, 2900):
            for start in range(0, 360, 23):
                for slope in range(-170, 180, 37):
                    for step in caught + passed:
                        for sign in (1, -1):
                            angles = (start, start + slope + sign * step, start + 2 * slope)
                            lower, y, upper = [(round(size * math.cos(math.radians(a))),
                                                round(size * math.sin(math.radians(a)))) for a in angles]
                            if model.slope_fails(y, lower, upper, tol) != (step in caught):
                                wrong.append((tol, size, start, slope, sign * step))
    assert not wrong, (len(wrong), wrong[:4])


def test_engine_steps_and_flags():
    engine = model.Engine()
    engine.hop[:3] = [4, 5, 6]
    engine.write(0x000, 0x3D)
    engine.tone(model.tone_word(100, 0, 100, 0, 4, 0, 0, quality=3))
    assert engine.orphans == 1
    engine.tone(model.tone_word(20000, 0, 6000, 0, 4, 0, 0, first=1, quality=3))
    engine.tone(model.tone_word(20000, 0, 6000, 0, 4, 0, 0, quality=0))
    engine.tone(model.tone_word(20000, 0, 6000, 0, 4, 0, 0, quality=3))
    engine.tone(model.tone_word(20000, 0, 6000, 0, 120, 0, 0, last=1, quality=3))
    words = [model.describe_word(word) for word in engine.queue_words]
    assert words == ["REJECT p0 path=0 channel=4 step=2 reason=000110",
                     "REJECT p0 path=0 channel=120 step=3 reason=000001"], words
    assert engine.result_words[0] == model.header_word(0, 0, 1, 2)
    assert engine.done == 1 and engine.status() >> 24 == 1


def test_cases_match_model():
    folders = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.exists() else []
    # The floorplan check's bad input lives beside the model's cases and holds a DEF, not a case.
    others = [path for path in folders if not (path / "counts.hex").exists()]
    assert all(list(path.glob("*.def")) for path in others), ("folders that are no case", others)
    folders = [path for path in folders if path not in others and path.name not in CHANGE_ORDER_CASES]
    assert folders, "no case folders"
    for folder in folders:
        problems = case_files.mismatches(folder)
        assert not problems, (folder.name, problems)


# Checks that must fail

def test_bad_table_is_caught():
    saved = tables.CQ[256]
    tables.CQ[256] = saved + 40
    try:
        for check in (test_phase_table, test_ifft_single_tone):
            try:
                check()
            except AssertionError:
                continue
            raise RuntimeError(f"{check.__name__} passed with a bad table value")
    finally:
        tables.CQ[256] = saved
    test_ifft_single_tone()


def test_bad_expectation_is_caught():
    folder = CASES / "attacks"
    case = case_files.load(folder)
    engine = case_files.replay(case["hop"], case["writes"], case["tones"][:-1])
    assert engine.result_words != case["results"]


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
        else:
            print(f"ok   {test.__name__}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
