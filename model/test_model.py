# ============================================================================
# test_model.py  Checks of the reference model against the design rules
# ============================================================================

import itertools
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests"))

import gen_cases  # noqa: E402
from channel import channel_bits  # noqa: E402
from rdc_model import (EQ_MAIN, EQ_TAPS, N_TAPS_DEFAULT,  # noqa: E402
                       REG_CTRL, REG_DELAY_B, REG_SIG_THR, REG_STEP,
                       ReadChannel, Settings)

N = N_TAPS_DEFAULT
ADAPT_HOLD_MARGIN = 48
LOOP_HOLD_CYCLES = 4

TIMING_RECOVERY_CYCLES = 1500
TIMING_TOLERANCE = 0.05
TIMING_WINDOW = 256


def case(name, **changes):
    for c in gen_cases.cases():
        if c.name == name:
            for key, value in changes.items():
                setattr(c, key, value)
            return c
    raise KeyError(name)


def target(a):
    return 32 * (a[4] + 2 * a[3] + 2 * a[2] + 2 * a[1] + a[0])


def d1_patterns():
    """Five-bit windows a(k-4) .. a(k) in which no inner bit stands alone."""
    for bits in itertools.product((-1, 1), repeat=5):
        if all(bits[i] in (bits[i - 1], bits[i + 1]) for i in (1, 2, 3)):
            yield bits


# ----------------------------------------------------------------------------
# R1 tentative decisions
# ----------------------------------------------------------------------------

def decide(model, window, noise):
    """One decision stage pass with window = a(k-4) .. a(k) on both phases."""
    a_k4 = window[0]
    model.decisions = (1, 1, a_k4, a_k4)
    y = target(window) + noise
    model.e7 = (True, (y, y), (0, 0), (0, 0))
    model.valid = (False,) * 17 + (True,) + (False,) * 3
    nxt = {}
    model._decision_stage(nxt)
    return nxt["decisions"][2], nxt["decisions"][3]


def test_decision_margin():
    model = ReadChannel(Settings())
    patterns = list(d1_patterns())
    bits = channel_bits(np.random.default_rng(3), 20000)
    seen = {tuple(int(v) for v in bits[k:k + 5]) for k in range(len(bits) - 4)}
    assert seen == set(patterns)
    for window in patterns:
        margin = abs(target(window) - 32 * window[0])
        assert margin >= 32, window
        for noise in (-31, 0, 31):
            early, late = decide(model, window, noise)
            assert early == window[2] and late == window[2], (window, noise)


# ----------------------------------------------------------------------------
# R4 step codes
# ----------------------------------------------------------------------------

def one_update(code, sample, sign):
    """Coefficient change of canceller tap 0 and equalizer tap 0, in LSB/256."""
    settings = Settings(writes=[(REG_STEP, code | (code << 4))])
    model = ReadChannel(settings)
    n = model.n_taps
    model.tap_a = (sample,) * (n + 26)
    model.tap_z = (4 * sample,) * 24
    model.sign_copy = (sign, sign, True)
    model.valid = (True,) * 21
    before_a = model.acc_a[0]
    before_e = model.acc_e[0]
    nxt = {}
    model._accumulators(nxt)
    return nxt["acc_a"][0] - before_a, nxt["acc_e"][0] - before_e


def test_step_codes():
    results = []
    for code in range(16):
        for sample, sign in ((-128, -1), (127, 1), (-128, 1), (1, 1), (-1, 1)):
            step_a, step_e = one_update(code, sample, sign)
            assert abs(step_a) <= 256 * 256 and abs(step_e) <= 256 * 256
            if code == 15:
                assert abs(step_a) < 256 and abs(step_e) < 256
        full = one_update(code, -128, -1)
        if code == 0:
            assert full == (256 * 256, -256 * 256)
        else:
            assert full == (1 << (16 - code), -(1 << (16 - code))), code
        results.append(full)
    assert len(set(results)) == 16

    # small terms of either sign round to no move at code 15
    for sample in (-1, 1, -31, 31):
        assert one_update(15, sample, 1) == (0, 0), sample

    # a move of exactly half an accumulator LSB rounds up for either sign
    assert one_update(10, 1, 1) == (1, -1)
    assert one_update(10, -1, 1) == (0, 0)


def test_step_code_15_no_drift():
    rng = np.random.default_rng(5)
    model = ReadChannel(Settings(writes=[(REG_STEP, 0xFF)]))
    n = model.n_taps
    start_a = list(model.acc_a)
    start_e = list(model.acc_e)
    updates = 4000
    for _ in range(updates):
        model.tap_a = tuple(int(v) for v in rng.integers(-128, 128, n + 26))
        model.tap_z = tuple(int(v) for v in rng.integers(-512, 512, 24))
        s0, s1 = (int(v) for v in rng.integers(-1, 2, 2))
        model.sign_copy = (s0, s1, True)
        model.valid = (True,) * 21
        nxt = {}
        model._accumulators(nxt)
        model.__dict__.update(nxt)
    drift_a = np.mean(np.array(model.acc_a) - np.array(start_a)) / updates
    drift_e = np.mean(np.array(model.acc_e) - np.array(start_e)) / updates
    assert abs(drift_a) < 0.05 and abs(drift_e) < 0.05, (drift_a, drift_e)

    # the delay_zero case adapts at code 15 and leaves the outer taps unbiased
    result = gen_cases.run_case(case("delay_zero"), N)
    coef_e = result["coefficients"][2]
    outer = [coef_e[j] for j in range(EQ_TAPS) if abs(j - EQ_MAIN) > 1]
    assert abs(np.mean(outer)) < 4, coef_e


# ----------------------------------------------------------------------------
# R2 adaptation from cold start
# ----------------------------------------------------------------------------

def averages_run(c, every=100):
    rows = []

    def probe(cycle, model):
        if cycle % every == 0:
            rows.append((cycle, model.err_avg, model.coefficients()))

    gen_cases.run_case(c, N, probe)
    return rows


def test_cold_start_converges():
    for seed in (40, 41, 42):
        c = case("cold_start_defect", defects=[], cycles=8000, seed=seed)
        rows = averages_run(c)
        early = max(r[1] for r in rows if 400 <= r[0] <= 800)
        late = [r[1] for r in rows if r[0] >= 6000]
        assert max(late) < early / 3, (seed, early, max(late))
        assert max(late) < 0x400

        main = [r[2][2][EQ_MAIN] for r in rows if r[0] >= 4000]
        assert all(700 < v < 1400 for v in main), seed
        first = rows[-21][2]
        last = rows[-1][2]
        moves = [abs(x - y) for old, new in zip(first, last)
                 for x, y in zip(old, new)]
        assert max(moves) <= 16, (seed, max(moves))


# ----------------------------------------------------------------------------
# R3 timing recovery at both ends of the center delay
# ----------------------------------------------------------------------------

def recovery_times(c, result):
    positions = np.array(result["center_positions"][0::2]) - c.delays["c"]
    phase = positions - np.round(positions)
    events = sorted([e[0] for e in c.phase_steps]
                    + [e[0] for e in c.freq_offsets]) + [len(phase)]
    times = []
    for start, stop in zip(events[:-1], events[1:]):
        reference = np.mean(phase[start - 1500:start])
        window = np.ones(TIMING_WINDOW) / TIMING_WINDOW
        moving = np.convolve(phase[start:stop] - reference, window, "valid")
        late = np.nonzero(np.abs(moving) > TIMING_TOLERANCE)[0]
        times.append(int(late[-1]) + TIMING_WINDOW if len(late) else 0)
    return times


def test_timing_recovery():
    for name in ("timing_d0", "timing_d4096"):
        c = case(name)
        result = gen_cases.run_case(c, N)
        times = recovery_times(c, result)
        assert len(times) == 2
        assert max(times) <= TIMING_RECOVERY_CYCLES, (name, times)


# ----------------------------------------------------------------------------
# R12 metric spread on a worst-case noise run
# ----------------------------------------------------------------------------

def test_metric_spread():
    rng = np.random.default_rng(7)
    model = ReadChannel(Settings())
    for cycle in range(6000):
        if cycle < 3000:
            samples = rng.integers(-128, 128, 2)
        else:
            samples = 127 * (2 * rng.integers(0, 2, 2) - 1)
        word = (int(samples[0]) & 0xFF) | ((int(samples[1]) & 0xFF) << 8)
        model.step(1, word, 0, 0, 0)
    c = case("cold_start_defect", noise=24.0, cycles=6000, defects=[])
    noisy = gen_cases.run_case(c, N)
    peak = max(model.metric_peak, noisy["metric_peak"])
    assert peak < 1 << 13, peak


# ----------------------------------------------------------------------------
# Blank track: no lock, no collapse, recovery
# ----------------------------------------------------------------------------

def test_blank_track():
    c = case("blank_track")
    rows = []

    def probe(cycle, model):
        rows.append((cycle, model.dm_sync, model.coefficients()[2][EQ_MAIN],
                     model.flagged_updates))

    result = gen_cases.run_case(c, N, probe)
    start, span, _ = c.defects[0]
    first = gen_cases.first_live_pair(c.delays)
    blank = [o for j, o in enumerate(result["outputs"])
             if start // 2 + 100 <= first + j <= (start + span) // 2]
    assert blank and not any(o[0] for o in blank)

    main = [r[2] for r in rows]
    assert min(main) > 0.75 * 1024
    during = [r[3] for r in rows if start // 2 + 150 <= r[0] <= (start + span) // 2]
    assert during[-1] - during[0] == 0

    after = [r[1] for r in rows if r[0] >= (start + span) // 2 + 600]
    assert after and all(after)
    stats = gen_cases.bit_errors(c, result, N)
    assert stats["settled_errors"] == 0


# ----------------------------------------------------------------------------
# Update terms and the gap rule
# ----------------------------------------------------------------------------

def alignment_run(cycles, gap_rate, seed):
    """Checks every flagged update against the update terms of the spec."""
    rng = np.random.default_rng(seed)
    fed = [bool(v) for v in rng.random(cycles) >= gap_rate]
    model = ReadChannel(Settings(writes=[(REG_CTRL, 1), (REG_SIG_THR, 0)]))
    x_a = [(k * 7) % 200 - 100 for k in range(2 * cycles + 2)]
    z_seen = []
    pairs_in = 0
    pair_at_e9 = -1
    tally = {"canceller": [0, 0], "equalizer": [0, 0], "split": 0}
    for cycle in range(cycles):
        expected = None
        if model.valid[19]:
            pair_at_e9 += 1
            p = pair_at_e9 - 1
            s0, s1, update = model.sign_copy
            if update and p > 40:
                # pair p+1 was sampled 20 edges before this one
                after = fed[cycle - 19:cycle - 10]
                run_c = all(after)
                run_e = all(after[:5])
                cancel = [a + ((((s0 * x_a[2 * p - EQ_MAIN - i]
                                  + s1 * x_a[2 * p + 1 - EQ_MAIN - i]) << 8)
                                + 128) >> 8)
                          for i, a in enumerate(model.acc_a)]
                equal = [e - ((((s0 * z_seen[2 * p - j]
                                 + s1 * z_seen[2 * p + 1 - j]) << 6)
                               + 128) >> 8)
                         for j, e in enumerate(model.acc_e)]
                expected = (cancel if run_c else list(model.acc_a),
                            equal if run_e else list(model.acc_e))
                tally["canceller"][run_c] += 1
                tally["equalizer"][run_e] += 1
                tally["split"] += run_c != run_e
        pending = model.valid[13]
        if fed[cycle]:
            early, late = x_a[2 * pairs_in:2 * pairs_in + 2]
            a = (early & 0xFF) | ((late & 0xFF) << 8)
            pairs_in += 1
        else:
            a = int(rng.integers(0, 1 << 16))
        c = ((cycle * 13) % 90 - 45) & 0xFF
        model.step(int(fed[cycle]), c | (c << 8), a, 0, 0)
        if pending:
            z_seen.extend(model.e4_z)
        if expected is not None:
            assert list(model.acc_a) == expected[0], cycle
            assert list(model.acc_e) == expected[1], cycle
    return tally


def test_update_alignment():
    tally = alignment_run(1800, 0.0, 1)
    assert tally["canceller"][1] > 1500 and tally["equalizer"][1] > 1500
    assert tally["canceller"][0] == tally["equalizer"][0] == 0


def test_update_gap_rule():
    tally = alignment_run(6000, 0.10, 2)
    for applied_and_dropped in (tally["canceller"], tally["equalizer"]):
        assert min(applied_and_dropped) > 500, tally
    assert tally["split"] > 500, tally


# ----------------------------------------------------------------------------
# Write gate: loop and adaptation holds
# ----------------------------------------------------------------------------

def test_write_gate_holds():
    c = case("write_gate")
    start, span = c.gate[0]
    hold = max(c.delays.values()) // 2 + ADAPT_HOLD_MARGIN
    rows = []

    def probe(cycle, model):
        rows.append((model.fe_freq, (model.acc_a, model.acc_b, model.acc_e),
                     model.flagged_updates))

    gen_cases.run_case(c, N, probe)

    # wg is set before edges start+3 .. start+span+2 and the loop holds 4
    # edges longer, so fe_freq last moves at start+2 and next at start+span+7
    frozen = rows[start + 2:start + span + 7]
    assert len({r[0] for r in frozen}) == 1
    assert rows[start + 1][0] != rows[start + 2][0]
    assert rows[start + span + 6][0] != rows[start + span + 7][0]

    # the count runs out hold pairs after wg falls, and the accumulators
    # move two edges after the error stage
    first = start + 4
    last = start + span + 4 + hold
    held = rows[first:last + 1]
    assert all(r[1] == held[0][1] for r in held)
    assert held[-1][2] == held[0][2]
    assert rows[first - 1][1] != rows[first][1]
    assert rows[last][1] != rows[last + 1][1]
    assert rows[-1][2] > held[-1][2]

    trajectories = []
    for garbage_seed in (1, 2):
        c = case("write_gate", garbage_seed=garbage_seed)
        accumulators = []
        gen_cases.run_case(c, N, lambda cycle, model: accumulators.append(
            (model.acc_a, model.acc_b, model.acc_e)))
        trajectories.append(accumulators)
    assert trajectories[0] == trajectories[1]


def test_hold_counts():
    rng = np.random.default_rng(4)
    delay = 100
    model = ReadChannel(Settings(writes=[(REG_DELAY_B, delay)]))
    load = delay // 2 + ADAPT_HOLD_MARGIN
    cycles = 800
    fed = [bool(v) for v in rng.random(cycles) >= 0.3]
    gate = [200 <= k < 230 or k == 450 or 600 <= k < 603
            for k in range(cycles)]
    adapt = 0
    loop = 0
    seen = set()
    for k in range(cycles):
        model.step(int(fed[k]), 0, 0, 0, int(gate[k]) << 23)

        # before edge k, wg shows sync_in of edge k-3 and the gain stage the
        # pair of edge k-2
        wg = k >= 3 and gate[k - 3]
        gain_valid = k >= 2 and fed[k - 2]
        if wg:
            adapt = load
            loop = LOOP_HOLD_CYCLES
        else:
            adapt -= bool(gain_valid and adapt)
            loop -= bool(loop)
        assert (model.adapt_count, model.loop_count) == (adapt, loop), k
        assert model.wg == (k >= 2 and gate[k - 2]), k
        seen.add(adapt)
    assert model.adapt_count == 0 and {0, 1, load} <= seen


# ----------------------------------------------------------------------------
# Tap count parameter
# ----------------------------------------------------------------------------

def test_tap_counts():
    for n_taps in (5, 16, 21):
        c = case("cold_start_defect", defects=[], cycles=6000)
        result = gen_cases.run_case(c, n_taps)
        coef_a, coef_b, coef_e = result["coefficients"]
        assert len(coef_a) == len(coef_b) == n_taps and len(coef_e) == EQ_TAPS
        assert result["model"].err_avg < 0x400, n_taps
        stats = gen_cases.bit_errors(c, result, n_taps)
        assert stats["settled_errors"] == 0 and stats["compared"] > 3000


# ----------------------------------------------------------------------------
# Adaptation with random valid gaps
# ----------------------------------------------------------------------------

def test_adaptation_with_valid_gaps():
    failures = []
    for seed in (40, 41, 42, 43, 44, 45, 46, 47, 48, 49):
        c = case("cold_start_defect", defects=[], cycles=8000, seed=seed,
                 gap_rate=0.10)
        result = gen_cases.run_case(c, N)
        if result["model"].err_avg >= 0x400:
            failures.append((seed, result["model"].err_avg))
    assert not failures, failures


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    print(f"{passed} passed, {failed} failed")
