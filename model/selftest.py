#!/usr/bin/env python3
# =============================================================================
# selftest.py    Self-test of the datapath model
# =============================================================================

import argparse
import sys

import numpy as np

import channel
import rdc_model as model
import studies

results = []


def check(name, condition, detail=""):
    print("%-4s %s%s" % ("ok" if condition else "FAIL", name, (": " + detail) if detail else ""))
    results.append(bool(condition))


# =============================================================================
# Trellis tables
# =============================================================================

def test_trellis():
    counts = [len(entries) for entries in model.PREDECESSORS]
    check("10 states", len(model.STATES) == 10)
    check("16 branch patterns", len(model.PATTERNS) == 16)
    check("26 radix-4 transitions", sum(counts) == 26, str(sum(counts)))
    check("2 or 3 predecessors per state", set(counts) == {2, 3}, str(counts))
    levels = sorted(set(model.IDEAL_LEVELS))
    check("nine ideal levels", levels == list(range(-64, 65, 16)), str(levels))


# =============================================================================
# Arithmetic units
# =============================================================================

def test_units():
    # long mark, 2T mark, long space with clip 24
    samples = [-80, -80, -20, 20, 20, -20, -80, 80, 80, 80]
    out = model.limit_equalize(samples, 24)
    check("limit equalizer", out == [-86, -81, -29, 30, 30, -29, -93, 92, 80, 86], str(out))
    check("limit equalizer saturates", model.limit_equalize([-128, 127, -128], 24)[1] == 127)

    check("branch metric", model.branch_metric(10, -20) == 56)
    check("branch metric saturates", model.branch_metric(-64, 0) == 255)
    check("branch metric below saturation", model.branch_metric(63, 0) == 248)

    check("shift toward zero", [model.shift_toward_zero(v, 4) for v in (-17, -16, -15, 15, 16)]
          == [-1, -1, 0, 0, 1])

    rng = np.random.default_rng(3)
    samples = [int(v) for v in rng.integers(-100, 100, 400)]
    coefficients = [int(v) for v in rng.integers(-300, 300, 9)]
    settings = model.Settings(lms_en=False, train_en=False, slicer_en=False,
                              coefficients=coefficients)
    result = model.run(samples, settings)
    z = result.z
    wrong = 0
    for n in range(2 * result.first_pair, len(samples) - 4):
        total = sum(coefficients[i] * z[n + 4 - i] for i in range(9))
        wrong += result.y[n] != model.saturate(total >> 8, 10)
    check("FIR against the direct form", wrong == 0, "%d wrong" % wrong)


# =============================================================================
# Branch metric against a one-bit edge shift
# =============================================================================

# Noise towards the wrong path on the five samples, and the expected metric
# sums of the correct and the wrong path.
EDGE_SHIFT_CASES = [
    ("review", (16, 16, 16, 0, 16), 64, 96),
    ("equal 13", (13, 13, 13, 13, 13), 50, 66),
    ("edge 63", (63, 0, 0, 0, 48), 392, 394),
]


def path_sums(noise, metric):
    bits = [0] * 6 + [1] * 6
    wrong = list(bits)
    wrong[6] = 0
    sums = [0, 0]
    squares = [0, 0]
    for i in range(5):
        n = 4 + i
        window = sum(bits[n - 2 + j] << (4 - j) for j in range(5))
        wrong_window = sum(wrong[n - 2 + j] << (4 - j) for j in range(5))
        correct_level = 8 * model.ideal_target(window)
        wrong_level = 8 * model.ideal_target(wrong_window)
        sample = correct_level - noise[i]
        sums[0] += metric(sample, correct_level)
        sums[1] += metric(sample, wrong_level)
        squares[0] += (sample - correct_level) ** 2
        squares[1] += (sample - wrong_level) ** 2
    return sums, squares


def test_edge_shift(metric=model.branch_metric):
    for name, noise, correct, wrong in EDGE_SHIFT_CASES:
        sums, squares = path_sums(noise, metric)
        check("edge shift %s: correct path nearer" % name, squares[0] < squares[1],
              "squared distance %d against %d" % tuple(squares))
        check("edge shift %s: correct path wins" % name,
              sums[0] < sums[1] and sums == [correct, wrong],
              "metric sums %d against %d" % tuple(sums))

    levels = sorted(set(model.IDEAL_LEVELS))
    scaled = all(metric(level + error, level) == error * error // 16 <= 248
                 for level in levels for error in range(-63, 64))
    saturated = all(metric(level + error, level) == 255
                    for level in levels for error in range(-1023, 1024) if abs(error) >= 64)
    check("branch metric is the square over 16 below an error of 64", scaled)
    check("branch metric is 255 from an error of 64", saturated)


# =============================================================================
# Noiseless ideal PR(1,2,2,2,1) input
# =============================================================================

def test_ideal_input():
    rng = np.random.default_rng(7)
    bits = [int(b) for b in channel.rll_bits(8000, rng)]
    samples = [int(v) for v in channel.ideal_samples(bits)]
    reference = [None] * 2 + bits[2:-2] + [None] * 2
    settings = model.Settings(clip=0)
    result = model.run(samples, settings, reference)
    wrong = sum(result.final_bits[n] != bits[n] for n in result.final_bits)
    check("ideal input decodes exactly", len(result.final_bits) > 7000 and wrong == 0,
          "%d of %d bits wrong" % (wrong, len(result.final_bits)))
    check("early decisions exact", sum(result.early_wrong) == 0 and min(result.early_checked) > 3000,
          "%s wrong of %s" % (result.early_wrong, result.early_checked))
    check("coefficients unchanged", result.coefficients == settings.reset_coefficients(),
          str(result.coefficients))
    check("levels unchanged", result.levels == model.IDEAL_LEVELS, str(result.levels))
    check("metric bound", -1530 <= result.metric_low and result.metric_high <= 1530,
          "%d..%d" % (result.metric_low, result.metric_high))

    fixed = model.Settings(clip=0, lms_en=False, train_en=False, slicer_en=False)
    result = model.run(samples, fixed, reference)
    wrong = sum(result.final_bits[n] != bits[n] for n in result.final_bits)
    check("ideal input decodes exactly without adaptation", wrong == 0,
          "%d of %d bits wrong" % (wrong, len(result.final_bits)))


# =============================================================================
# Adaptive loop on the test channel
# =============================================================================

def test_channel():
    rng = np.random.default_rng(11)
    bits = [int(b) for b in channel.rll_bits(12000, rng)]
    samples = [int(v) for v in channel.read_signal(np.array(bits), channel.Channel(), rng)]
    result = model.run(samples)
    late = [n for n in result.final_bits if n >= 4000 and result.final_bits[n] != bits[n]]
    check("adaptive loop converges on the test channel", len(late) <= 2,
          "%d errors after bit 4000" % len(late))


# =============================================================================
# Lock of the LMS loop at the working level
# =============================================================================

# Seed 1 at 13 taps lost lock from about pair 48,000 when every tap took a
# step of its own, seed 7 at 13 taps and seed 1 at 9 taps as well.
LOCK_CASES = [(1, 13), (7, 13), (1, 9)]
LOCK_PAIRS = 150000


def test_lock(symmetric_step):
    tasks = [(seed, num_taps, symmetric_step, LOCK_PAIRS, 22.0) for seed, num_taps in LOCK_CASES]
    try:
        outcomes = studies.lock_runs(tasks, workers=len(tasks))
    except Exception as error:
        check("LMS loop holds lock", False, "cannot run: %r" % error)
        return

    # The trace-back leaves the last two blocks undecoded.
    expected = 2 * (LOCK_PAIRS - studies.WARMUP_PAIRS - 2 * model.BLOCK_LENGTH)
    for (seed, num_taps), outcome in zip(LOCK_CASES, outcomes):
        windows = outcome["windows"]
        unlocked = sum(1 for wrong in windows if wrong > studies.LOCK_LIMIT)
        start = studies.first_unlocked_pair(outcome)
        check("LMS loop holds lock, seed %d at %d taps" % (seed, num_taps),
              outcome["compared"] >= expected and unlocked == 0,
              "%d of %d windows over %d wrong bits%s, %d of %d bits wrong, main tap %d"
              % (unlocked, len(windows), studies.LOCK_LIMIT,
                 "" if start is None else " from pair %d" % start,
                 outcome["wrong"], outcome["compared"], outcome["main_tap"]))


def main():
    parser = argparse.ArgumentParser(description="Self-test of the datapath model.")
    parser.add_argument("--old-update", action="store_true",
                        help="run the lock cases with a step of its own for every tap")
    arguments = parser.parse_args()

    test_trellis()
    test_units()
    test_edge_shift()
    test_ideal_input()
    test_channel()
    test_lock(symmetric_step=not arguments.old_update)
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
