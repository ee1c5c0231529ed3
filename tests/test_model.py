#!/usr/bin/env python3
import re
import sys
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import bte_model as model  # noqa: E402
import gen_coefficients  # noqa: E402

CASES = ROOT / "tests" / "cases"


def project(s, w):
    # projection of one w(c) on state s, written out from the table
    i, q = int(w[0]), int(w[1])
    d = lambda x: (181 * x + 128) >> 8  # noqa: E731
    return [i, d(i + q), q, d(q - i), -i, -d(i + q), -q, d(i - q)][s]


def lam(s, c, w, uw_code):
    return project((s + 2 * c + 5) % 8, w[c]) - (0 if c == uw_code else 64)


def clean_burst(seed):
    rng = np.random.default_rng(seed)
    samples = rng.integers(-127, 128, size=(2 * model.WINDOW_WORDS, 2))
    return model.pack_samples(samples), int(rng.integers(0, 1 << 62))


def phase_sum(times, codes):
    # sum of a_n q(t - n) for the 2RC phase pulse
    pulse = np.clip(times[:, None] - np.arange(len(codes))[None, :], 0.0, 2.0)
    pulse = pulse / 4.0 - np.sin(np.pi * pulse) / (4.0 * np.pi)
    return pulse @ (2 * codes - 3)


# SCALING

def test_scale_hand_values():
    cases = {0: 0, 1: 1, -1: -1, 3: 2, 5: 4, -5: -4, 254: 180, -256: -181, 128: 91, -128: -90}
    for x, expected in cases.items():
        assert int(model.scale(x)) == expected, (x, int(model.scale(x)), expected)


def test_state5_negates_rounded_value():
    projected = model.projections(np.array([100, 28]))
    assert projected[1] == 91
    assert projected[5] == -91  # D(-128) would be -90
    assert projected[7] == project(7, (100, 28)) == int(model.scale(72))


def test_projection_range():
    # every 8-bit w, so |lambda| <= 181 + 64 bounds a 32-step path by 7,840
    values = np.arange(-128, 128)
    w = np.stack(np.meshgrid(values, values, indexing="ij"), axis=-1)
    projected = model.projections(w)
    assert projected.max() == 181 and projected.min() == -181
    assert 32 * (181 + model.UW_PENALTY) < 1 << (model.METRIC_BITS - 1)


# BRANCH WORDS

def test_rotation_identities():
    z = np.array([[1234, -567]])
    assert model.rotate(z, 1).tolist() == [[567, 1234]]
    assert model.rotate(z, 2).tolist() == [[-1234, 567]]
    assert model.rotate(z, 3).tolist() == [[-567, -1234]]
    assert model.rotate(model.rotate(model.rotate(model.rotate(z, 1), 1), 1), 1).tolist() == z.tolist()


def test_lanes_rotate_with_input():
    rng = np.random.default_rng(11)
    samples = rng.integers(-127, 128, size=(68, 2))
    turned = np.stack([-samples[:, 1], samples[:, 0]], axis=1)
    z0, z1 = model.lane_outputs(samples)
    t0, t1 = model.lane_outputs(turned)
    assert (t0 == model.rotate(z0, 1)).all()
    assert (t1 == model.rotate(z1, 1)).all()


def test_lane_hand_value():
    samples = np.zeros((68, 2), dtype=np.int64)
    samples[2 * 3 + 2] = (10, -4)
    samples[2 * 3 + 3] = (1, 2)
    z0, z1 = model.lane_outputs(samples)
    assert z0[0, 3].tolist() == [58 * 10 + 127 * 1, 58 * -4 + 127 * 2]
    assert z1[5, 3].tolist() == [87 * 10 + 2 * 1, 87 * -4 + 2 * 2]


def test_branch_value_rounding():
    z0 = np.zeros((1, 32, 2), dtype=np.int64)
    z1 = np.zeros((1, 32, 2), dtype=np.int64)
    z0[0, 0] = (127, 128)
    z0[0, 1] = (-128, -130)
    z1[0, 1] = (511, -3)
    w = model.branch_values(z0, z1)
    assert w[0, 0].tolist() == [[0, 1]] * 4
    # z1 >>> 3 is (63, -1); codes 0 and 1 turn it by j^3, codes 2 and 3 by j
    assert w[0, 1, 0].tolist() == [-1, -1]  # v = (-129, -193)
    assert w[0, 1, 1].tolist() == [-1, -1]
    assert w[0, 1, 2].tolist() == [0, 0]    # v = (-127, -67)
    assert w[0, 1, 3].tolist() == [0, 0]


def test_branch_word_packing():
    w = np.array([[1, -1], [-128, 127], [5, 0], [0, -6]])
    word = model.pack_branch_word(w)
    assert word == 0xFA00_0005_7F80_FF01, hex(word)
    assert model.unpack_branch_word(word).tolist() == w.tolist()


def test_full_scale_saturates():
    samples = np.tile(np.array((-128, -128)), (68, 1))
    trace = model.estimate_burst(model.pack_samples(samples), 0, 0)
    # offset 0: z0 = -128 x 247, z1 >>> 3 = -16 x 196, so v(0) = (-34752, -28480)
    assert model.branch_sums(trace.z0, trace.z1)[0, 5, 0].tolist() == [-136, -111]
    assert trace.w[0, 5, 0].tolist() == [-128, -111]
    assert trace.w.min() == -128


# TRELLIS

def test_one_step_by_hand():
    w = np.array([[[10, 0], [0, 20], [-5, 5], [3, 4]]])
    metrics, decisions = model.trellis_step(model.initial_metrics(), model.branch_metrics(w, 1))
    # state 0: predecessors 3, 1, 7, 5; state 1 under the UW code 1, I of (0, 20)
    assert metrics[0, 0] == 0 and decisions[0, 0] == 1
    # state 1: predecessors 4, 2, 0, 6; state 0 under c = 2, D(-5 + 5) - 64
    assert metrics[0, 1] == -64 and decisions[0, 1] == 2
    # state 3: predecessors 6, 4, 2, 0; state 0 under c = 3, D(4 - 3) - 64
    assert metrics[0, 3] == -63 and decisions[0, 3] == 3
    # state 7: predecessors 2, 0, 6, 4; state 0 under c = 1, D(0 - 20)
    assert metrics[0, 7] == -14 and decisions[0, 7] == 1
    assert (metrics > model.METRIC_EXCLUDED).all()


def test_tie_goes_to_lowest_code():
    metrics = np.zeros((1, 8), dtype=np.int64)
    lam_equal = np.zeros((1, 8, 4), dtype=np.int64)
    _, decisions = model.trellis_step(metrics, lam_equal)
    assert (decisions == 0).all()
    lam_late = np.zeros((1, 8, 4), dtype=np.int64)
    lam_late[0, :, 2] = 5
    lam_late[0, :, 3] = 5
    _, decisions = model.trellis_step(metrics, lam_late)
    assert (decisions == 2).all()


def test_scalar_trellis_agrees():
    for seed in range(3):
        words, pattern = clean_burst(seed)
        trace = model.estimate_burst(words, pattern, 0)
        codes = model.uw_codes(pattern)
        for k in (0, 7, 15):
            metrics = [0, 0] + [-4096] * 6
            for n in range(32):
                w = model.unpack_branch_word(trace.branch_words[k][n])
                metrics = [max(metrics[(t - 2 * c + 3) % 8] + lam((t - 2 * c + 3) % 8, c, w, codes[n])
                               for c in range(4))
                           for t in range(8)]
            assert metrics == trace.final_metrics[k].tolist(), (seed, k)


def test_metric_bounds_and_no_wrap():
    bursts = [clean_burst(seed) for seed in range(6)]
    for level in ((127, -128), (-128, -128), (127, 127)):
        bursts.append((model.pack_samples(np.tile(np.array(level), (68, 1))), 0xE4E4_E4E4_E4E4_E4E4))
    for words, pattern in bursts:
        trace = model.estimate_burst(words, pattern, 0)
        codes = model.uw_codes(pattern)
        history = trace.history[:, 1:]
        assert history.max() <= 32 * 181 and history.min() >= -32 * (181 + 64)
        assert history.min() > model.METRIC_EXCLUDED
        # the same trellis without the 14-bit wrap
        metrics = model.initial_metrics(16)
        for n in range(32):
            lam_step = model.branch_metrics(trace.w[:, n], codes[n])
            candidates = np.stack([metrics[:, (np.arange(8) - 2 * c + 3) % 8]
                                   + lam_step[:, (np.arange(8) - 2 * c + 3) % 8, c] for c in range(4)])
            metrics = candidates.max(axis=0)
        assert (metrics == trace.final_metrics).all()


# PICKER

def test_reference_state():
    assert model.reference_state(model.uw_codes(0)) == 0
    assert model.reference_state(model.uw_codes(1 << 10)) == 2
    assert model.reference_state(model.uw_codes(0b010101)) == 6
    assert model.reference_state(model.uw_codes((1 << 64) - 1)) == 0
    assert model.uw_codes(0b1110_0100) == [0, 1, 2, 3] + [0] * 28


def test_silence_ties_and_flags():
    silence = [0] * 34
    pattern = 0b0101  # r = 4
    trace = model.estimate_burst(silence, pattern, 1)
    e = trace.estimate
    # the UW path ends in states 4 and 5, one other code reaches every other state for 64
    assert (e.timing, e.phase, e.metric, e.flags) == (0, 0, 0, 3)
    assert e.best_states == [4] * 16
    assert trace.final_metrics[0].tolist() == [-64, -64, -64, -64, 0, 0, -64, -64]
    assert model.estimate_burst(silence, pattern, 0).estimate.flags == 2
    assert model.estimate_burst(silence, pattern, 0xFFFF).estimate.flags == 2


def test_offset_tie_goes_to_lowest():
    final = np.zeros((16, 8), dtype=np.int64)
    final[3, 5] = 700
    final[9, 2] = 700
    final[12, 1] = 699
    e = model.pick(final, reference=6, threshold=800)
    assert (e.timing, e.phase, e.metric, e.flags) == (3, 7, 700, 1)
    assert e.record_word() == 0x0173_02BC


# COEFFICIENTS AND VECTORS

def test_coefficient_tables():
    c0, c1 = gen_coefficients.coefficient_tables()
    assert c0[0] == [0, 2, 58, 127, 58, 2]
    assert c1[0] == [0, 30, 126, 40, 0, 0]
    assert max(max(row) for row in c0) == 127 == c0[8][2]
    assert max(max(row) for row in c1) == 127 == c1[1][2]
    for k in range(9):
        assert [c0[k][t] for t in range(6)] == [c0[8 - k][5 - t] for t in range(6)], k
    for table in (c0, c1):
        for k in range(8):
            assert table[k + 8][:5] == table[k][1:] and table[k + 8][5] == 0, k


def test_pulses_rebuild_signal():
    # g0 and g1, with g1 mirrored for the third term, rebuild unit-amplitude CPM to 1e-4
    rng = np.random.default_rng(5)
    codes = rng.integers(0, 4, 40)
    times = np.arange(80, 240) / 8.0
    phase = 2 * np.pi * 0.25 * phase_sum(times, codes)
    signal = np.exp(1j * phase)
    states = np.exp(1j * np.pi / 4 * np.cumsum(2 * codes - 3))
    first = np.array([1 - 2 * (c % 2 == 0) for c in codes])  # alpha0: -1 for even codes
    g0 = np.array([[gen_coefficients.main_pulse(t - n) for n in range(40)] for t in times])
    g1 = np.array([[gen_coefficients.side_pulse(t - n) for n in range(40)] for t in times])
    g2 = np.array([[gen_coefficients.side_pulse(2 - (t - n)) for n in range(40)] for t in times])
    side = states * np.conj(1j ** np.array([model.SIDE_TURNS[c] for c in codes]))
    mirror = states * np.exp(-1j * np.pi / 4 * first)
    error = lambda model_signal: np.mean(abs(signal - model_signal) ** 2)  # noqa: E731
    assert error(g0 @ states + g1 @ side + g2 @ mirror) < 1e-3
    assert error(g0 @ states + g1 @ np.conj(side) + g2 @ mirror) > 0.1
    assert 0.05 < error(g0 @ states + g1 @ side) < error(g0 @ states)


def test_package_matches_tables():
    text = (ROOT / "rtl" / "bte_coeff_pkg.sv").read_text()
    assert text.startswith("// Generated by model/gen_coefficients.py")
    assert text == gen_coefficients.package_text(*gen_coefficients.coefficient_tables())
    for name, table in zip(("coeff0", "coeff1"), gen_coefficients.coefficient_tables()):
        entries = re.findall(r"\{4'd(\d+), 3'd(\d+)\}: " + name + r" = 8'sd(\d+);", text)
        assert len(entries) == sum(value != 0 for row in table for value in row), name
        for k, t, value in entries:
            assert table[int(k)][int(t)] == int(value), (name, k, t)


def test_committed_vectors():
    pattern, threshold = model.read_config(CASES / "config.hex")
    words = model.read_hex(CASES / "bursts.hex")
    expected = model.read_hex(CASES / "expected.hex")
    assert len(words) == model.BURST_WORDS * len(expected) and len(expected) >= 20
    for b, record in enumerate(expected):
        burst = words[b * model.BURST_WORDS:(b + 1) * model.BURST_WORDS]
        assert model.estimate_burst(burst, pattern, threshold).estimate.record_word() == record, b


def test_committed_pattern_vectors():
    _, threshold = model.read_config(CASES / "config.hex")
    words = model.read_hex(CASES / "uw_bursts.hex")
    expected = model.read_hex(CASES / "uw_expected.hex")
    patterns = model.read_hex(CASES / "uw_patterns.hex")
    assert len(words) == model.BURST_WORDS * len(expected) and len(patterns) == len(expected) >= 8
    for b, (record, pattern) in enumerate(zip(expected, patterns)):
        burst = words[b * model.BURST_WORDS:(b + 1) * model.BURST_WORDS]
        assert model.estimate_burst(burst, pattern, threshold).estimate.record_word() == record, b


def main():
    tests = [(name, fn) for name, fn in globals().items() if name.startswith("test_") and callable(fn)]
    failed = 0
    for name, fn in tests:
        try:
            fn()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
