#!/usr/bin/env python3
# =============================================================================
# studies.py    Early-decision, LMS convergence and lock studies
# =============================================================================

import argparse
import statistics
import sys
from multiprocessing import Pool

import numpy as np

import channel
import rdc_model as model
from gen_cases import built_num_taps

WARMUP_PAIRS = 4000


def channel_run(seed, pairs, snr_db, amplitude=72.0):
    rng = np.random.default_rng(seed)
    bits = [int(b) for b in channel.rll_bits(2 * pairs, rng)]
    link = channel.Channel(snr_db=snr_db, amplitude=amplitude)
    samples = [int(v) for v in channel.read_signal(np.array(bits), link, rng)]
    return samples, bits


def window_level(bits, n):
    window = 0
    for b in bits[n - 2:n + 3]:
        window = (window << 1) | b
    return model.level_index(window)


def early_levels(datapath, k, depth):
    state = datapath.best[k + depth]
    for step in range(k + depth, k, -1):
        state = datapath.previous_state(state, step)
    older = model.STATES[datapath.previous_state(state, k)]
    six = (older << 2) | (model.STATES[state] & 3)
    return model.level_index(six >> 1), model.level_index(six & 31)


# =============================================================================
# Early decision depth
# =============================================================================

def study_early(arguments):
    print("Early-decision level errors after %d warm-up pairs, %d taps, %d seeds of %d pairs"
          % (WARMUP_PAIRS, arguments.num_taps, len(arguments.seeds), arguments.pairs))
    print("%-8s %-6s %-12s %-12s %-10s" % ("SNR dB", "depth", "lane 0", "lane 1", "bit errors"))
    for snr_db in arguments.snr:
        for used_depth in (1, 0):
            wrong = {0: [0, 0], 1: [0, 0]}
            checked = 0
            bit_errors = 0
            for seed in arguments.seeds:
                samples, bits = channel_run(seed, arguments.pairs, snr_db)
                settings = model.Settings(num_taps=arguments.num_taps, early_depth=used_depth)
                datapath = model.Datapath(samples, settings)
                result = datapath.run()
                last = max(datapath.best) - 1
                for k in range(WARMUP_PAIRS, last):
                    checked += 1
                    for depth in (0, 1):
                        levels = early_levels(datapath, k, depth)
                        for lane in range(2):
                            wrong[depth][lane] += levels[lane] != window_level(bits, 2 * k + lane)
                bit_errors += sum(1 for n, b in result.final_bits.items()
                                  if n >= 2 * WARMUP_PAIRS and b != bits[n])
            for depth in (0, 1):
                note = "" if depth == used_depth else " (observed, LMS uses depth %d)" % used_depth
                rates = ["%.2e" % (wrong[depth][lane] / checked) for lane in range(2)]
                errors = "%d" % bit_errors if depth == used_depth else ""
                print("%-8.1f %-6d %-12s %-12s %-10s%s" % (snr_db, depth, rates[0], rates[1],
                                                         errors, note))
    return 0


# =============================================================================
# LMS sign and step size from a mis-set main tap
# =============================================================================

def rms_error(result, bits, first, last):
    total = 0
    count = 0
    for n in range(2 * first, 2 * last):
        if result.y[n] is None:
            continue
        total += (result.y[n] - 16 * window_level(bits, n) + 64) ** 2
        count += 1
    return (total / count) ** 0.5


def study_lms(arguments):
    pairs = arguments.pairs
    samples, bits = channel_run(arguments.seeds[0], pairs, arguments.snr[0])
    checkpoints = [250, 500, 1000, 2000, 4000, pairs - 10]
    main = (arguments.num_taps - 1) // 2
    print("Main tap c%d and rms FIR-output error (counts) from c%d = 333, %d taps, SNR %.1f dB, seed %d"
          % (main, main, arguments.num_taps, arguments.snr[0], arguments.seeds[0]))
    print("%-22s %s" % ("update", " ".join("%9s" % ("pair %d" % p) for p in checkpoints)))
    for name, lms_sign, mu in (("c - e*x, MU 1", -1, 1), ("c + e*x, MU 1", 1, 1),
                               ("c - e*x, MU 0", -1, 0), ("c - e*x, MU 2", -1, 2),
                               ("c - e*x, MU 3", -1, 3)):
        settings = model.Settings(num_taps=arguments.num_taps, lms_sign=lms_sign, lms_mu=mu)
        coefficients = settings.reset_coefficients()
        coefficients[settings.main_tap] = 333
        settings.coefficients = coefficients
        result = model.run(samples, settings)
        history = result.coefficient_history
        taps = " ".join("%9d" % history[p][settings.main_tap] for p in checkpoints)
        errors = " ".join("%9.1f" % rms_error(result, bits, max(p - 250, 3), p) for p in checkpoints)
        wrong = sum(1 for n, b in result.final_bits.items() if n >= pairs and b != bits[n])
        print("%-22s %s" % (name, taps))
        print("%-22s %s   bit errors in the second half: %d" % ("", errors, wrong))

    print()
    print("Capture from c%d = 333 at SNR %.1f dB over seeds %d..%d (pairs %d)"
          % (main, arguments.snr[0], arguments.capture_seeds[0], arguments.capture_seeds[-1],
             arguments.capture_pairs))
    print("%-10s %-10s %s" % ("plateau", "locked", "bit errors per seed"))
    for amplitude in (64.0, 72.0, 80.0):
        counts = []
        for seed in arguments.capture_seeds:
            samples, bits = channel_run(seed, arguments.capture_pairs, arguments.snr[0], amplitude)
            settings = model.Settings(num_taps=arguments.num_taps)
            coefficients = settings.reset_coefficients()
            coefficients[settings.main_tap] = 333
            settings.coefficients = coefficients
            result = model.run(samples, settings)
            counts.append(sum(1 for n, b in result.final_bits.items() if b != bits[n]))
        locked = sum(1 for c in counts if c < 100)
        print("%-10d %-10s %s" % (amplitude, "%d of %d" % (locked, len(counts)), counts))
    return 0


# =============================================================================
# Lock of the LMS loop over many seeds
# =============================================================================

LOCK_WINDOW_PAIRS = 4000
LOCK_LIMIT = 8


def lock_run(task):
    seed, num_taps, symmetric_step, pairs, snr_db = task
    samples, bits = channel_run(seed, pairs, snr_db)
    settings = model.Settings(num_taps=num_taps, symmetric_step=symmetric_step)
    result = model.run(samples, settings)

    first = 2 * WARMUP_PAIRS
    span = 2 * LOCK_WINDOW_PAIRS
    windows = [0] * ((2 * pairs - first + span - 1) // span)
    compared = 0
    for n, bit in result.final_bits.items():
        if n < first:
            continue
        compared += 1
        windows[(n - first) // span] += bit != bits[n]
    return {"seed": seed, "num_taps": num_taps, "symmetric_step": symmetric_step,
            "windows": windows, "compared": compared, "wrong": sum(windows),
            "main_tap": result.coefficients[settings.main_tap]}


def lock_runs(tasks, workers):
    with Pool(processes=workers) as pool:
        return pool.map(lock_run, tasks, chunksize=1)


def first_unlocked_pair(outcome):
    for index, wrong in enumerate(outcome["windows"]):
        if wrong > LOCK_LIMIT:
            return WARMUP_PAIRS + index * LOCK_WINDOW_PAIRS
    return None


def study_lock(arguments):
    seeds = arguments.seeds or list(range(1, 33))
    pairs = arguments.pairs or 150000
    snr_db = arguments.snr[0]
    updates = {"old": [False], "shared": [True], "both": [False, True]}[arguments.update]
    tasks = [(seed, num_taps, symmetric_step, pairs, snr_db)
             for num_taps in arguments.tap_counts
             for symmetric_step in updates
             for seed in seeds]
    outcomes = lock_runs(tasks, arguments.workers)

    print("Lock at SNR %.1f dB, seeds %d..%d of %d pairs, windows of %d pairs after %d warm-up pairs,"
          " out of lock above %d wrong bits"
          % (snr_db, seeds[0], seeds[-1], pairs, LOCK_WINDOW_PAIRS, WARMUP_PAIRS, LOCK_LIMIT))
    print("%-5s %-7s %-9s %-9s %-12s %-10s %-16s %s"
          % ("taps", "update", "seeds out", "windows", "wrong bits", "rate", "main tap", "seeds out of lock"))
    for num_taps in arguments.tap_counts:
        for symmetric_step in updates:
            group = [o for o in outcomes
                     if o["num_taps"] == num_taps and o["symmetric_step"] == symmetric_step]
            unlocked = [o["seed"] for o in group if first_unlocked_pair(o) is not None]
            windows = sum(sum(1 for w in o["windows"] if w > LOCK_LIMIT) for o in group)
            total = sum(len(o["windows"]) for o in group)
            wrong = sum(o["wrong"] for o in group)
            compared = sum(o["compared"] for o in group)
            taps = sorted(o["main_tap"] for o in group)
            print("%-5d %-7s %-9s %-9s %-12d %-10.2e %-16s %s"
                  % (num_taps, "shared" if symmetric_step else "old",
                     "%d/%d" % (len(unlocked), len(group)), "%d/%d" % (windows, total),
                     wrong, wrong / compared,
                     "%d/%g/%d" % (taps[0], statistics.median(taps), taps[-1]),
                     " ".join(str(s) for s in unlocked) or "none"))

    print()
    print("Seeds out of lock")
    print("%-5s %-7s %-6s %-12s %-9s %-12s %s"
          % ("taps", "update", "seed", "from pair", "windows", "wrong bits", "main tap"))
    for o in outcomes:
        start = first_unlocked_pair(o)
        if start is None:
            continue
        print("%-5d %-7s %-6d %-12d %-9d %-12d %d"
              % (o["num_taps"], "shared" if o["symmetric_step"] else "old", o["seed"], start,
                 sum(1 for w in o["windows"] if w > LOCK_LIMIT), o["wrong"], o["main_tap"]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Model studies of the adaptive loop.")
    parser.add_argument("study", choices=["early", "lms", "lock"])
    parser.add_argument("--snr", type=float, nargs="+", default=[22.0])
    parser.add_argument("--seeds", type=int, nargs="+", default=None,
                        help="channel seeds (default: 201 202 203, for lock 1 to 32)")
    parser.add_argument("--pairs", type=int, default=None,
                        help="pairs per run (default: 20000, for lock 150000)")
    parser.add_argument("--capture-seeds", type=int, nargs="+", default=list(range(301, 313)))
    parser.add_argument("--capture-pairs", type=int, default=3000)
    parser.add_argument("--num-taps", type=int, default=None,
                        help="FIR length (default: the NUM_TAPS default of the top)")
    parser.add_argument("--tap-counts", type=int, nargs="+", default=[7, 9, 11, 13],
                        help="FIR lengths of the lock study")
    parser.add_argument("--update", choices=["old", "shared", "both"], default="both",
                        help="lock study: tap steps of their own (old), shared by tap pairs, or both")
    parser.add_argument("--workers", type=int, default=4,
                        help="worker processes of the lock study")
    arguments = parser.parse_args()
    if arguments.study == "lock":
        return study_lock(arguments)
    arguments.seeds = arguments.seeds or [201, 202, 203]
    arguments.pairs = arguments.pairs or 20000
    arguments.num_taps = arguments.num_taps or built_num_taps()
    if arguments.study == "early":
        return study_early(arguments)
    return study_lms(arguments)


if __name__ == "__main__":
    sys.exit(main())
