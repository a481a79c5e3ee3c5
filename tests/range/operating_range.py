#!/usr/bin/env python3
# ============================================================================
# operating_range.py  Bit errors and convergence over the channel range
# ============================================================================

import argparse
import csv
import os
import sys
import time
from multiprocessing import Pool

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases  # noqa: E402
from channel import ThreeTrackChannel  # noqa: E402
from rdc_model import (EQ_MAIN, N_TAPS_DEFAULT, REG_CTRL,  # noqa: E402
                       REG_STEP, VITERBI_DEPTH)

N = N_TAPS_DEFAULT
CYCLES = 20000
MEASURE_FROM = 10000
STEP_AT = 10000
SEEDS = (40, 41, 42)
DELAYS = {"c": 12, "a": 24, "b": 0}
PROBE_EVERY = 100
SETTLE_LSB = 32
NOMINAL_CROSSTALK = 0.10
PRESET_CROSSTALK = 0.15
STAGED_STEP = 0xF8
STAGED_UNTIL = 8000
DEFAULT_STEP_E = 8

# Crosstalk X per neighbor is the main tap of its three-tap response, so the
# neighbor's own signal appears in the center beam at X times its amplitude.
SHAPE_A = (0.15, 1.0, 0.15)
SHAPE_B = (0.15, 1.0, 0.08)

CROSSTALK = sorted([k / 100 for k in range(0, 31, 2)] + [0.15])
LOOP_CROSSTALK = (0.10, 0.12, 0.14, 0.16, 0.18, 0.20, 0.25, 0.30)
LOOP_PPM = 300
NOISE = (1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 8.0)
FREQ_PPM = (-2000, -1500, -1000, -600, -300, 0, 100, 300, 600, 1000, 1500,
            2000, 3000)
PHASE_STEPS = (-0.4, -0.3, -0.2, 0.1, 0.2, 0.3, 0.4, 0.5)
STEP_CODES = (0x78, 0x87, 0x97, 0x98, 0xA8)
STEP_CROSSTALK = (0.16, 0.20)
SCURVE_CROSSTALK = (0.0, 0.10, 0.20, 0.30)
SCURVE_PHASES = [k / 10 for k in range(-5, 6)]
SCURVE_CYCLES = 4000
SCURVE_FIT = (-0.1, 0.3)

# A misconverged equalizer can move the detected bits by several places, so
# the alignment search is wider than the +-3 of the vector generator.
ALIGN_SEARCH = 8
RECOVERY_TOLERANCE = 0.05
RECOVERY_WINDOW = 256


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def responses(crosstalk):
    return (tuple(crosstalk * v for v in SHAPE_A),
            tuple(crosstalk * v for v in SHAPE_B))


def make_case(name, seed, crosstalk, start, cycles=CYCLES, **options):
    """Reset taps (cold), the disc's own taps (warm), taps for 15% (preset),
    or reset taps with the equalizer held at step code 15 at first (staged).
    """
    crosstalk_a, crosstalk_b = responses(crosstalk)
    case = gen_cases.Case(name, cycles, DELAYS, seed,
                          crosstalk_a=crosstalk_a, crosstalk_b=crosstalk_b,
                          preload=start != "cold", **options)
    if start == "preset":
        preset = gen_cases.Case(name, cycles, DELAYS, seed, preload=True,
                                crosstalk_a=responses(PRESET_CROSSTALK)[0],
                                crosstalk_b=responses(PRESET_CROSSTALK)[1])
        writes = [w for w in preset.writes(N) if w[0] != REG_CTRL]
        case.preload = False
        case.settings = writes[3:] + case.settings
    if start == "staged":
        case.preload = False
        case.settings = [(REG_STEP, STAGED_STEP)] + case.settings
    return case


def jobs():
    work = []
    for crosstalk in CROSSTALK:
        for start in ("cold", "warm", "preset", "staged"):
            for seed in SEEDS:
                work.append(("crosstalk", crosstalk, start, seed))
    for code in STEP_CODES:
        for crosstalk in STEP_CROSSTALK:
            for seed in SEEDS:
                work.append(("step", (code, crosstalk), "cold", seed))
    for crosstalk in LOOP_CROSSTALK:
        for seed in SEEDS:
            work.append(("loop", crosstalk, "warm", seed))
    for noise in NOISE:
        for start in ("cold", "warm"):
            for seed in SEEDS:
                work.append(("noise", noise, start, seed))
    for ppm in FREQ_PPM:
        for start in ("cold", "warm"):
            for seed in SEEDS:
                work.append(("frequency", ppm, start, seed))
    for step in PHASE_STEPS:
        for start in ("cold", "warm"):
            for seed in SEEDS:
                work.append(("phase", step, start, seed))
    for crosstalk in SCURVE_CROSSTALK:
        for phase in SCURVE_PHASES:
            work.append(("scurve", (crosstalk, phase), "warm", SEEDS[0]))
    return work


def case_for(sweep, value, start, seed):
    name = f"{sweep}_{value}_{start}_{seed}"
    if sweep == "crosstalk":
        return make_case(name, seed, value, start)
    if sweep == "noise":
        return make_case(name, seed, NOMINAL_CROSSTALK, start, noise=value)
    if sweep == "step":
        code, crosstalk = value
        return make_case(name, seed, crosstalk, start,
                         settings=[(REG_STEP, code)])
    if sweep == "loop":
        return make_case(name, seed, value, start, closed_loop=True,
                         freq_offsets=[(0, LOOP_PPM * 1e-6)])
    if sweep == "frequency":
        return make_case(name, seed, NOMINAL_CROSSTALK, start,
                         closed_loop=True, freq_offsets=[(0, value * 1e-6)])
    if sweep == "phase":
        return make_case(name, seed, NOMINAL_CROSSTALK, start,
                         closed_loop=True, phase_steps=[(STEP_AT, value)])
    crosstalk, phase = value
    return make_case(name, seed, crosstalk, start, cycles=SCURVE_CYCLES,
                     closed_loop=True, phase_steps=[(0, phase)],
                     ctrl=gen_cases.ADAPT)


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

def bit_errors(case, result, first_pair):
    """Errors of dm_bits from pair first_pair on, at the best alignment."""
    latency = VITERBI_DEPTH + 2 + EQ_MAIN + (N - 1) // 2
    first = gen_cases.first_live_pair(case.delays)
    outputs = result["outputs"]
    pairs = first + np.arange(len(outputs))
    words = np.array([o[1] for o in outputs], dtype=np.int64)
    keep = pairs >= first_pair
    aligned = np.concatenate([2 * pairs[keep] - latency,
                              2 * pairs[keep] + 1 - latency])
    detected = np.concatenate([words[keep] & 1, words[keep] >> 1])
    positions = np.array(result["center_positions"])
    channel = result["channel"]
    best = None
    for shift in range(-ALIGN_SEARCH, ALIGN_SEARCH + 1):
        raw = aligned - case.delays["c"] + shift
        inside = (raw >= 0) & (raw < len(positions))
        index = (np.floor(positions[raw[inside]] + 0.5).astype(np.int64)
                 + channel.margin)
        known = (index >= 0) & (index < len(channel.bits_c))
        truth = (channel.bits_c[index[known]] > 0).astype(np.int64)
        errors = int(np.sum(truth != detected[inside][known]))
        compared = int(np.sum(known))
        if best is None or errors < best[0]:
            best = (errors, compared)
    return best


def lock_cycle(syncs):
    """Cycle from S_0 after which dm_sync stays set to the end, or None."""
    if not syncs or not syncs[-1][0]:
        return None
    cycle = syncs[0][1]
    for (before, _), (after, at) in zip(syncs[:-1], syncs[1:]):
        if after and not before:
            cycle = at
    return cycle


def settle_cycle(rows):
    """First probe after which every coefficient stays near its end value."""
    end = np.array(rows[-1][1])
    cycle = rows[-1][0]
    for at, coefficients in reversed(rows):
        if np.max(np.abs(np.array(coefficients) - end)) > SETTLE_LSB:
            break
        cycle = at
    return cycle


def phase_track(case, result):
    """Sampling phase of each pair against the bit grid, in bit periods."""
    positions = np.array(result["center_positions"][0::2]) - case.delays["c"]
    return positions - 2 * np.arange(len(positions))


def moving_deviation(phase, reference):
    deviation = phase - reference
    deviation -= np.round(deviation)
    window = np.ones(RECOVERY_WINDOW) / RECOVERY_WINDOW
    return np.convolve(deviation, window, "valid")


def recovery(phase, start, reference):
    """Pairs from the step until the phase first returns near its reference.

    The phase wanders by a few hundredths on its own, so the first return
    is taken rather than the last departure.
    """
    moving = moving_deviation(phase[start:], reference)
    back = np.nonzero(np.abs(moving) <= RECOVERY_TOLERANCE)[0]
    return int(back[0]) + RECOVERY_WINDOW if len(back) else None


def snr_db(noise):
    """Center-track signal power, crosstalk excluded, over the noise."""
    channel = ThreeTrackChannel(np.random.default_rng(SEEDS[0]), 40000, DELAYS,
                                (-0.05, 1.0, 0.12, -0.04), (0.0,), (0.0,))
    signal = channel.beams["c"].signal[200:-200]
    return 20 * np.log10(np.sqrt(np.mean(signal ** 2)) / noise)


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def run(job):
    sweep, value, start, seed = job
    case = case_for(sweep, value, start, seed)
    rows = []
    syncs = []
    detector = []
    words = []

    # Case settings are all written before S_0, so the STEP write that ends
    # the first stage goes straight into the model's settings at one edge.
    def probe(cycle, model):
        words.append(model.fe_freq)
        if start == "staged" and cycle == STAGED_UNTIL:
            model.settings.step_e = DEFAULT_STEP_E
        if model.dm_valid:
            syncs.append((model.dm_sync, cycle))
        if sweep == "scurve" and cycle >= 200 and model.valid[2]:
            detector.append(model.pd)
        if cycle % PROBE_EVERY == 0:
            a, b, e = model.coefficients()
            rows.append((cycle, a + b + e))

    began = time.time()
    result = gen_cases.run_case(case, N, probe)
    model = result["model"]
    record = {"sweep": sweep, "value": value, "start": start, "seed": seed,
              "cycles": case.cycles}
    if sweep == "step":
        record["value"] = f"0x{value[0]:02X}/{value[1]:g}"
    if sweep == "scurve":
        record["value"] = value[1]
        record["crosstalk"] = value[0]
        record["pd_mean"] = float(np.mean(detector))
        record["pd_std"] = float(np.std(detector))
        record["seconds"] = time.time() - began
        return record

    first_pair = STEP_AT if sweep == "phase" else MEASURE_FROM
    errors, compared = bit_errors(case, result, first_pair)
    window = [s for s, at in syncs if at >= first_pair]
    record.update({
        "errors": errors, "bits": compared,
        "lock_first": next((at for s, at in syncs if s), None),
        "lock": lock_cycle(syncs),
        "sync_share": float(np.mean(window)) if window else 0.0,
        "settle": settle_cycle(rows),
        "err_avg_end": model.err_avg,
        "coef_a_mid": model.coefficients()[0][(N - 1) // 2],
        "coef_e_main": model.coefficients()[2][EQ_MAIN],
    })
    if case.closed_loop:
        phase = phase_track(case, result)
        tail = phase[-5000:]
        middle = float(np.mean(tail - np.round(tail)))
        before = float(np.mean(phase[first_pair - 1000:first_pair]))
        record["phase_mean"] = middle
        record["phase_rms"] = float(np.std(tail - np.round(tail)))
        record["wander"] = float(np.max(np.abs(moving_deviation(tail,
                                                                 middle))))
        record["freq_end"] = (float(np.mean(words[-5000:]))
                              - model.settings.freq_nom)
        record["slips"] = int(round(abs(np.mean(phase[-1000:]) - before)))
        record["drift"] = float(np.max(np.abs(phase[:first_pair] - phase[0])))
        if sweep == "phase":
            record["recovery"] = recovery(phase, STEP_AT, before)
            record["sync_lost"] = sum(1 for s, at in syncs
                                      if at >= STEP_AT and not s)
    record["seconds"] = time.time() - began
    return record


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def ber_text(errors, bits):
    if errors == 0:
        return f"<{3 / bits:.0e}"
    return f"{errors / bits:.1e}"


def cycles_text(values):
    if any(v is None for v in values):
        reached = sum(v is not None for v in values)
        return f"{reached} of {len(values)}"
    return f"{int(min(values))}-{int(max(values))}"


def summarize(records):
    lines = []
    groups = {}
    for r in records:
        if r["sweep"] == "scurve":
            continue
        groups.setdefault((r["sweep"], r["value"], r["start"]), []).append(r)
    title = (f"{'sweep':10s} {'value':>9s} {'start':6s} {'BER':>8s} "
             f"{'errors':>13s} {'lock cycle':>12s} {'settle cycle':>12s} "
             f"{'sync':>5s}  timing")
    lines.append(title)
    for (sweep, value, start), group in groups.items():
        errors = sum(r["errors"] for r in group)
        bits = sum(r["bits"] for r in group)
        text = (f"{sweep:10s} {value!s:>9s} {start:6s} {ber_text(errors, bits):>8s} "
                f"{errors:6d}/{bits:6d} {cycles_text([r['lock'] for r in group]):>12s} "
                f"{cycles_text([r['settle'] for r in group]):>12s} "
                f"{np.mean([r['sync_share'] for r in group]):5.3f}")
        if sweep == "noise":
            text += (f"  ERR_AVG {np.mean([r['err_avg_end'] for r in group]):.0f}")
        if sweep in ("frequency", "phase", "loop"):
            text += (f"  phase {np.mean([r['phase_mean'] for r in group]):+.3f}"
                     f" rms {np.mean([r['phase_rms'] for r in group]):.3f}"
                     f" wander {max(r['wander'] for r in group):.3f}"
                     f" slips {sum(r['slips'] for r in group)}"
                     f" drift {max(r['drift'] for r in group):.1f}"
                     f" fe_freq {np.mean([r['freq_end'] for r in group]):+.1f}")
        if sweep == "phase":
            text += (f" recovery {cycles_text([r['recovery'] for r in group])}"
                     f" unlocked {max(r['sync_lost'] for r in group)}")
        lines.append(text)
    lines.append("")
    lines.append("phase detector, mean pd (std) against the sampling phase")
    curves = {}
    for r in records:
        if r["sweep"] == "scurve":
            curves.setdefault(r["crosstalk"], []).append(r)
    for crosstalk, group in sorted(curves.items()):
        group.sort(key=lambda r: r["value"])
        cells = " ".join(f"{r['value']:+.1f}:{r['pd_mean']:+6.1f}({r['pd_std']:.0f})"
                         for r in group)
        near = [r for r in group
                if SCURVE_FIT[0] - 1e-9 <= r["value"] <= SCURVE_FIT[1] + 1e-9]
        slope = np.polyfit([r["value"] for r in near],
                           [r["pd_mean"] for r in near], 1)[0]
        lines.append(f"crosstalk {crosstalk:.2f}  slope {slope:+5.1f}  {cells}")
    lines.append("")
    lines.append("noise against SNR: " + ", ".join(
        f"{n:g} LSB {snr_db(n):.1f} dB" for n in NOISE))
    return lines


# ----------------------------------------------------------------------------
# Bench vectors for the spot check
# ----------------------------------------------------------------------------

SPOT_CASES = (("range_xt10_cold", "crosstalk", 0.10, "cold"),
              ("range_xt20_cold", "crosstalk", 0.20, "cold"),
              ("range_loop20_warm", "loop", 0.20, "warm"))


def write_vectors(folder):
    os.makedirs(folder, exist_ok=True)
    for name, sweep, value, start in SPOT_CASES:
        case = case_for(sweep, value, start, SEEDS[0])
        case.name = name
        case.purpose = f"{sweep} sweep at {value:g}, {start} start"
        result = gen_cases.run_case(case, N)
        stats = gen_cases.bit_errors(case, result, N)
        gen_cases.write_case(case, result, stats, N, folder)
        errors, bits = bit_errors(case, result, MEASURE_FROM)
        print(f"{name:18s} errors {errors}/{bits} from pair {MEASURE_FROM}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "range"))
    parser.add_argument("--jobs", type=int, default=3, choices=(1, 2, 3))
    parser.add_argument("--vectors", help="write the spot-check cases here")
    args = parser.parse_args()
    if args.vectors:
        write_vectors(args.vectors)
        return

    os.makedirs(args.out, exist_ok=True)
    began = time.time()
    work = jobs()
    with Pool(args.jobs) as pool:
        records = list(pool.imap(run, work, chunksize=1))
    fields = []
    for r in records:
        fields.extend(k for k in r if k not in fields)
    with open(os.path.join(args.out, "operating_range.csv"), "w",
              newline="") as f:
        writer = csv.DictWriter(f, fields)
        writer.writeheader()
        writer.writerows(records)
    lines = summarize(records)
    lines.append(f"{len(records)} runs, {sum(r['cycles'] for r in records)} "
                 f"cycles, {time.time() - began:.0f} s on {args.jobs} workers")
    with open(os.path.join(args.out, "operating_range.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
