# ============================================================================
# test_model.py : self-checks of the PRX reference model
# ============================================================================
import os
import random
import sys
import tempfile
import traceback
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors as gv  # noqa: E402
import prx_model as pm  # noqa: E402

SER_LIMIT = 0.01
SOLVE_TOLERANCE = 0.01
ALIGNED_LOSS_DB = 0.1


# ----------------------------------------------------------------------------
# Float reference and short cases
# ----------------------------------------------------------------------------
def loaded_matrix(C):
    """A = C + 4 I from the 16 covariance values."""
    A = np.zeros((4, 4), dtype=complex)
    for a in range(4):
        A[a, a] = C[a] + 4.0
    for p, (i, k) in enumerate(pm.PAIRS):
        A[i, k] = C[4 + 2 * p] + 1j * C[5 + 2 * p]
        A[k, i] = np.conj(A[i, k])
    return A


def float_weights(C, h):
    """Unbiased MMSE-IRC weights and h^H C^-1 h in floating point."""
    A = loaded_matrix(C)
    hv = np.array([complex(i, q) for i, q in h])
    u = np.linalg.solve(A, hv)
    gain = np.vdot(hv, u).real
    return u / gain, gain


def random_problem(rng):
    """Well-conditioned covariance (16 values) and a mean channel."""
    while True:
        X = rng.standard_normal((4, 12)) + 1j * rng.standard_normal((4, 12))
        R = X @ X.conj().T / 12 + 0.5 * np.eye(4)
        if np.linalg.cond(R) < 20:
            break
    R *= rng.uniform(2 ** 10, 2 ** 14) / np.max(np.diag(R).real)
    C = [int(round(R[a, a].real)) for a in range(4)]
    for i, k in pm.PAIRS:
        C += [int(round(R[i, k].real)), int(round(R[i, k].imag))]
    scale = rng.uniform(2 ** 6, 2 ** 9)
    h = [(int(round(rng.standard_normal() * scale)), int(round(rng.standard_normal() * scale)))
         for _ in range(4)]
    return C, h


def solve_error(C, h, h_reference=None):
    """Relative weight error and SINR of solve() against the float reference."""
    W, E, sinr = pm.solve(C, h, 0)
    w, gain = float_weights(C, h if h_reference is None else h_reference)
    fixed = np.array([complex(i, q) for i, q in W]) / 2.0 ** (26 - E)
    return np.linalg.norm(fixed - w) / np.linalg.norm(w), sinr_value(sinr), 16 * 21 / 8 * gain


def sinr_value(code):
    """Sixteenths of SINR from the floating-point code."""
    if code < 256:
        return code
    return (code & 255) << (code >> 8)


def decode(case):
    outcome = gv.run_case(case)
    errors = symbols = 0
    for seg, out in zip(case.segments, outcome):
        e, s = gv.symbol_errors(seg, out["results"])
        errors += e
        symbols += s
    return errors / symbols


def short_case():
    case = gv.Case("selfcheck", pm.TAPS)
    case.setup()
    case.pilot(0, 0)
    case.pilot(1, 1)
    case.data(0, truncate=4896)
    return case


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def test_recip_against_division():
    values = list(range(1, 4097)) + [random.Random(1).randrange(1, 1 << 44) for _ in range(2000)]
    for x in values:
        q, n = pm.recip(x)
        assert (x >> n) == 1
        error = abs(Fraction(q, 1 << (16 + n)) - Fraction(1, x)) * x
        assert error < Fraction(1, 1 << 14), (x, q, n, float(error))


def test_solve_against_float():
    rng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(300):
        C, h = random_problem(rng)
        error, sinr, reference = solve_error(C, h)
        worst = max(worst, error)
        assert abs(sinr - reference) <= 1 + 0.01 * reference, (sinr, reference)
    assert worst < SOLVE_TOLERANCE, worst


def aligned_problem(rng):
    """Covariance of an interferer 30 dB above the noise that arrives within
    a tenth of the user's direction, and the user's mean channel."""
    g = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    v = g + 0.1 * np.linalg.norm(g) / 2.0 * (rng.standard_normal(4) + 1j * rng.standard_normal(4))
    R = 1000.0 * np.outer(v, v.conj()) / np.mean(np.abs(v) ** 2) + np.eye(4)
    R *= rng.uniform(2 ** 12, 2 ** 14) / np.max(np.diag(R).real)
    C = [int(round(R[a, a].real)) for a in range(4)]
    for i, k in pm.PAIRS:
        C += [int(round(R[i, k].real)), int(round(R[i, k].imag))]
    g *= rng.uniform(2 ** 9, 2 ** 14) / np.max(np.abs(np.r_[g.real, g.imag]))
    return C, [(int(round(x.real)), int(round(x.imag))) for x in g]


def sinr_loss_db(C, h, W):
    """SINR of W against the float weights on A = C + 4 I, in dB."""
    A = loaded_matrix(C)
    hv = np.array([complex(i, q) for i, q in h])
    fixed = np.array([complex(i, q) for i, q in W])
    w, _ = float_weights(C, h)

    def sinr(x):
        return abs(np.vdot(x, hv)) ** 2 / max(np.vdot(x, A @ x).real, 1e-30)
    return 10.0 * np.log10(sinr(w) / max(sinr(fixed), 1e-30))


# The weight vector itself can be a few percent off here, from the
# elimination's resolution in the interferer's null, so the loss of output
# SINR is judged instead.
def test_solve_aligned_interferer():
    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(200):
        C, h = aligned_problem(rng)
        trace = {}
        W, _, _ = pm.solve(C, h, 0, trace)
        assert "W" not in trace, (C, h)
        worst = max(worst, sinr_loss_db(C, h, W))
    assert worst < ALIGNED_LOSS_DB, worst


def test_solve_check_fails_on_wrong_input():
    rng = np.random.default_rng(8)
    C, h = random_problem(rng)
    wrong = [(q, i) for i, q in h]
    error, _, _ = solve_error(C, h, h_reference=wrong)
    assert error > SOLVE_TOLERANCE, error


def test_workload_decodes():
    ser = decode(gv.case_workload(pm.TAPS))
    assert ser < SER_LIMIT, ser


def test_decode_check_fails_on_wrong_pilot_signs():
    case = short_case()
    assert decode(case) < SER_LIMIT
    case = short_case()
    seg = case.segments[0]
    seg.tuser = [t ^ 1 if t & 4 else t for t in seg.tuser[:2 * pm.PILOT_LEN]] + seg.tuser[2 * pm.PILOT_LEN:]
    ser = decode(case)
    assert ser > 0.2, ser


def test_equalize_unit_weight():
    W = [(1 << 11, 0), (0, 0), (0, 0), (0, 0)]
    assert pm.equalize(W, 0, [(1000, -500), (7, 7), (7, 7), (7, 7)]) == (125, -62)
    assert pm.equalize([(8191, 0)] * 4, 14, [(32767, 32767)] * 4) == (32767, 32767)


def test_ls_signs():
    y = [(100, 40), (-3, 5), (32767, 32767), (-32768, -32768)]
    assert pm.ls(y, 0)[0] == (70, -30)
    assert pm.ls(y, 3)[0] == (-70, 30)
    assert pm.ls(y, 0)[2] == (32767, 0)
    assert pm.ls(y, 0)[3] == (-32768, 0)


def test_ls_saturation():
    y = [(-32768, -32768)] * 4
    assert pm.ls(y, 3)[0] == (32767, 0)
    assert pm.ls(y, 1)[0] == (0, 32767)


def ls_saturating_at(value, axes):
    """pm.ls with value in place of 32767 where the axes given (0: I, 1: Q)
    leave the 16-bit range."""
    def ls(y, sign):
        return [tuple(value if axis in axes and wide > 32767 else pm.sat(wide, 16)
                      for axis, wide in enumerate(pair))
                for pair in pm.ls_wide(y, sign)]
    return ls


def results_of(case):
    return [r for out in gv.run_case(case) for r in out["results"]]


def check_ls_saturation_seen(build, value=32766):
    """The case reaches the LS estimate's saturation in I and in Q, and
    another saturation value (one lower by default) changes its results on
    either axis alone. Prints the counts."""
    counts = [sum(axis) for axis in zip(*(gv.ls_out_of_range(seg) for seg in build(pm.TAPS).segments))]
    print("     %s: LS estimates at +32768: I %d, Q %d" % (build.__name__, counts[0], counts[1]))
    assert min(counts) >= 100, counts
    reference = results_of(build(pm.TAPS))
    kept = pm.ls
    try:
        for axes, name in (((0,), "I"), ((1,), "Q"), ((0, 1), "I and Q")):
            pm.ls = ls_saturating_at(value, axes)
            changed = sum(a != b for a, b in zip(reference, results_of(build(pm.TAPS))))
            print("     %s: saturation value %d in %s changes %d of %d results"
                  % (build.__name__, value, name, changed, len(reference)))
            assert changed >= 1000, (axes, changed)
    finally:
        pm.ls = kept


def test_config_reaches_ls_saturation():
    check_ls_saturation_seen(gv.case_config)


def test_ls_saturation_check_fails_on_bad_input():
    # a case without the full-scale slot, and the saturation value unchanged
    for build, value in ((gv.case_workload, 32766), (gv.case_config, 32767)):
        try:
            check_ls_saturation_seen(build, value)
        except AssertionError:
            continue
        raise AssertionError("the check passes on %s with %d" % (build.__name__, value))


def test_packers_round_trip():
    rng = random.Random(3)
    y = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]
    assert pm.unpack_element(pm.pack_element(y)) == y
    C = [rng.randrange(-32768, 32768) for _ in range(16)]
    assert pm.unpack_cov(pm.pack_cov(C)) == C
    W = [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(4)]
    other = [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(4)]
    even, odd = pm.unpack_weight_word(pm.pack_weight_word((W, 9, 4000), (other, 2, 17)))
    assert even == (W, 9, 4000) and odd == (other, 2, 17)
    taps = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(pm.TAPS)]
    value = pm.pack_wiener(taps)
    assert pm.unpack_wiener(value) == taps
    assert sum(w << (32 * k) for k, w in enumerate(pm.wiener_words(value))) == value
    word = pm.pack_result(-5, 300, 4095, 2, 3, 200, 11, 0, 1)
    assert pm.unpack_result(word) == {"i": -5, "q": 300, "sinr": 4095, "band": 2, "sector": 3,
                                      "user": 200, "symbol": 11, "ref": 0, "erased": 1}


def test_taps_from_package():
    text = "package p;\n  // localparam int TAPS = 3;\n  localparam int TAPS        = 5;\nendpackage\n"
    with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as handle:
        handle.write(text)
    try:
        assert pm.read_taps(handle.name) == 5
    finally:
        os.remove(handle.name)
    assert [pm.window_start(q, 3) for q in range(6)] == [0, 0, 1, 2, 3, 3]
    assert [pm.window_start(q, 5) for q in range(6)] == [0, 0, 0, 1, 1, 1]


def test_sequence_rules():
    case = gv.case_errors(pm.TAPS)
    outcome = gv.run_case(case)
    assert outcome[0]["status"] == pm.SEQ_ERR | pm.FRAME_ERR | pm.LBT_ERR
    results = outcome[0]["results"]
    first = pm.unpack_result(results[0][0])
    assert first["ref"] == 1 and first["sector"] == 2 and results[0][1] == 1
    data = pm.unpack_result(results[2 * pm.PILOT_LEN][0])
    assert data["ref"] == 0 and data["sector"] == 2


def read_hex(path, digits):
    with open(path) as handle:
        lines = handle.read().split()
    assert all(len(line) == digits for line in lines), path
    return [int(line, 16) for line in lines]


def replay(folder, segments):
    """Drive a fresh model from the vector files alone; compare with out_N."""
    model = pm.PrxModel()
    end = gv.END_NONE
    for number in range(segments):
        def path(kind):
            return os.path.join(folder, "%s_%d.hex" % (kind, number))
        counts = read_hex(path("counts"), 8)
        cfg = read_hex(path("cfg"), 20)[:counts[2]]
        lbt = read_hex(path("lbt"), 2)[:counts[1]]
        elements = read_hex(path("in"), 34)[:counts[0]]
        expected = read_hex(path("out"), 17)[:counts[3]]
        if end == gv.END_CORE:
            model.reset_core()
        elif end == gv.END_FABRIC:
            model.reset_fabric()
        model.load_lbt([((v >> 4) & 3, v & 0xF) for v in lbt])
        timed = {}
        for value in cfg:
            element, addr, data = value >> 48, (value >> 32) & 0xFFFF, value & pm.MASK32
            if element == gv.BEFORE:
                assert model.ahb_write(addr, data, settled=True) == "OKAY"
            else:
                timed.setdefault(element, []).append((addr, data))
        for n, value in enumerate(elements):
            assert (value >> 134) & 1 == 0
            word, first, last = model.push(value & ((1 << 128) - 1), (value >> 128) & 0x3F, value >> 135)
            assert (last << 65) | (first << 64) | word == expected[n], (number, n)
            for addr, data in timed.get(n, ()):
                model.ahb_write(addr, data, undefined=counts[4] == gv.END_CORE and n == counts[5])
        assert len(expected) == len(elements)
        end = counts[4]


def test_files_replay():
    with tempfile.TemporaryDirectory() as root:
        for build in (gv.case_errors, gv.case_fabric_reset, gv.case_ahb):
            case = build(pm.TAPS)
            gv.write_case(case, gv.run_case(case), root)
            replay(os.path.join(root, case.name), len(case.segments))


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------
def main():
    tests = [(name, obj) for name, obj in sorted(globals().items())
             if name.startswith("test_") and callable(obj)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
