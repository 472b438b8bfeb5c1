#!/usr/bin/env python3
# =============================================================================
# gen_cases.py    Generates the datapath test cases in tests/cases
# =============================================================================

import argparse
import os
import re
import sys
from dataclasses import dataclass

import numpy as np

import channel
import gen_detector_cases as directed
import rdc_model as model

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE_DIR = os.path.join(ROOT, "tests", "cases")
TOP = os.path.join(ROOT, "rtl", "clarence_rdc.sv")

# lines of zero input after the data, enough for the last data pair to leave as a final bit
TAIL_LINES = 300

# extra zero lines the model runs to find when the adaptive state stops moving
SETTLE_LINES = 600


@dataclass
class Case:
    name: str
    seed: int
    data_lines: int
    lead_lines: int = 0
    snr_db: float = 22.0
    asymmetry: float = 0.0
    runs: str = "random"
    warmup_lines: int = 0
    main_tap_write: int = None
    ctrl: int = 7
    clip: int = 24
    lms_mu: int = 1
    train_shift: int = 1
    amplitude: float = 72.0
    samples: str = None


CASES = [
    Case("workload", seed=101, data_lines=23700, snr_db=23.0, warmup_lines=4000),
    Case("lms_mis_set", seed=102, data_lines=4000, lead_lines=256, warmup_lines=2500,
         main_tap_write=333),
    Case("iso2t", seed=103, data_lines=3700, lead_lines=256, asymmetry=10.0, runs="iso2t",
         warmup_lines=1500, ctrl=6),
    Case("short", seed=104, data_lines=2700, warmup_lines=1500),
    Case("settings", seed=105, data_lines=3700, lead_lines=256, warmup_lines=1500,
         clip=39, lms_mu=2, train_shift=2, amplitude=80.0),
    Case("noisy", seed=106, data_lines=3700, lead_lines=256, snr_db=16.0, warmup_lines=1500,
         ctrl=5),
    Case("directed", seed=0, data_lines=860, lead_lines=256, snr_db=None, samples="directed",
         ctrl=1, clip=0, lms_mu=3),
]

# host writes must be acknowledged this many lines before the data starts
WRITE_MARGIN = 56


# =============================================================================
# Stimulus
# =============================================================================

def iso2t_runs():
    # long space, 2T mark, long space, long mark, 2T space, long mark
    shape = ["long", 2, "long", "long", 2, "long"]
    position = [0]

    def draw(rng):
        entry = shape[position[0] % len(shape)]
        position[0] += 1
        return int(rng.integers(4, 9)) if entry == "long" else entry
    return draw


def built_num_taps():
    text = open(TOP).read()
    match = re.search(r"parameter\s+int\s+NUM_TAPS\s*=\s*(\d+)", text)
    if not match:
        raise RuntimeError("no NUM_TAPS default found in %s" % TOP)
    return int(match.group(1))


def stimulus(case, num_taps):
    if case.samples:
        return directed_stimulus(case, num_taps)
    rng = np.random.default_rng(case.seed)
    runs = iso2t_runs() if case.runs == "iso2t" else None
    bits = channel.rll_bits(2 * case.data_lines, rng, runs)
    link = channel.Channel(snr_db=case.snr_db, asymmetry=case.asymmetry, amplitude=case.amplitude)
    samples = channel.read_signal(bits, link, rng)
    lead = [0] * (2 * case.lead_lines)
    tail = [0] * (2 * TAIL_LINES)
    adc = lead + [int(v) for v in samples] + tail
    transmitted = [None] * len(lead) + [int(b) for b in bits] + [None] * len(tail)
    return adc, transmitted, link


# Detector cases with hand-placed samples, taken unchanged by the datapath
def directed_stimulus(case, num_taps):
    settings = settings_for(case, num_taps)
    samples, bits = directed.top_samples(case.samples, case.data_lines, settings, case.lead_lines)
    lead = [0] * (2 * case.lead_lines)
    tail = [0] * (2 * TAIL_LINES)
    adc = lead + samples + tail
    transmitted = [None] * len(lead) + list(bits) + [None] * len(tail)
    return adc, transmitted, channel.Channel(snr_db=None)


def settings_for(case, num_taps):
    settings = model.Settings(num_taps=num_taps, lms_en=bool(case.ctrl & 1),
                              train_en=bool(case.ctrl & 2), slicer_en=bool(case.ctrl & 4),
                              clip=case.clip, lms_mu=case.lms_mu, train_shift=case.train_shift)
    if case.main_tap_write:
        coefficients = settings.reset_coefficients()
        coefficients[settings.main_tap] = case.main_tap_write
        settings.coefficients = coefficients
    return settings


# =============================================================================
# Expected results
# =============================================================================

def settle_line(histories, first):
    last_change = first
    for history in histories:
        keys = sorted(history)
        for before, after in zip(keys, keys[1:]):
            if history[before] != history[after]:
                last_change = max(last_change, after)
    return last_change + 1


def build(case, num_taps):
    adc, transmitted, link = stimulus(case, num_taps)
    settings = settings_for(case, num_taps)
    timing = model.Timing(num_taps=settings.num_taps)
    cycles = len(adc) // 2

    result = model.run(adc, settings, transmitted)
    extended = model.run(adc + [0] * (2 * SETTLE_LINES), settings)
    if extended.words[:len(result.words)] != result.words:
        raise RuntimeError("%s: words depend on input after the file" % case.name)

    words = [w for w, edge in zip(result.words, result.word_edges) if edge <= cycles]
    start = result.first_pair
    data_first = case.lead_lines
    data_last = case.lead_lines + case.data_lines - 1

    # words compared with the transmitted bits after the warm-up
    compare_first = None
    compare_last = None
    mismatches = 0
    for w, word in enumerate(words):
        first_line = start + 8 * w
        if first_line < data_first + case.warmup_lines or first_line + 7 > data_last:
            continue
        expected = 0
        for i in range(16):
            expected |= transmitted[2 * start + 16 * w + i] << i
        compare_first = w if compare_first is None else compare_first
        compare_last = w
        mismatches += word != expected
    if mismatches:
        print("%s: %d words differ from the transmitted bits after the warm-up"
              % (case.name, mismatches), file=sys.stderr)

    coefficient_edge = timing.coefficient_edge
    coefficient_lines = {k + coefficient_edge: tuple(v)
                         for k, v in extended.coefficient_history.items()}
    level_lines = {k + timing.branch_metric_edge - 1: v for k, v in extended.level_history.items()}
    offset_lines = {k + timing.eq_edge: v for k, v in extended.offset_history.items()}
    final_from = settle_line([coefficient_lines, offset_lines, level_lines], data_last)

    key = [
        ("cycles", cycles),
        ("words", len(words)),
        ("num_taps", settings.num_taps),
        ("first_pair", start),
        ("data_first_line", data_first),
        ("data_last_line", data_last),
        ("d_final", timing.final_edge),
        ("first_word_edge", result.word_edges[0]),
        ("compare_first_word", compare_first),
        ("compare_last_word", compare_last),
        ("compare_errors", mismatches),
        ("ctrl", case.ctrl),
        ("clip", settings.clip),
        ("lms_mu", settings.lms_mu),
        ("train_shift", settings.train_shift),
        ("seed", case.seed),
        ("snr_centi_db", round(case.snr_db * 100) if case.snr_db is not None else 0),
        ("density_centi", round(link.density * 100)),
        ("amplitude", round(link.amplitude)),
        ("asymmetry", round(case.asymmetry)),
    ]

    if case.lead_lines:
        key.append(("write_before_cycle", case.lead_lines - WRITE_MARGIN))
    if case.main_tap_write:
        index = settings.main_tap
        value = case.main_tap_write
        main_tap = {k: v[index] for k, v in result.coefficient_history.items()}
        low, high, inside = band(main_tap, data_last, coefficient_edge)
        key += [
            ("coef_write_index", index),
            ("coef_write_value", value),
            ("main_tap_min", low),
            ("main_tap_max", high),
            ("main_tap_from_cycle", inside),
        ]
    if case.asymmetry:
        mark = {k: v[0] for k, v in result.offset_history.items() if k <= data_last}
        low, high, inside = band(mark, data_last, timing.eq_edge)
        key += [
            ("slicer_mark_min", low),
            ("slicer_mark_max", high),
            ("slicer_mark_from_cycle", inside),
        ]

    key.append(("final_from_cycle", final_from))
    for i, value in enumerate(extended.coefficients):
        key.append(("coef_final_%d" % i, value))
    key.append(("slicer_mark_final", extended.offsets[0]))
    key.append(("slicer_space_final", extended.offsets[1]))
    for j, value in enumerate(extended.levels):
        key.append(("ref_final_%d" % j, value))

    files = {
        "adc": ["%02x%02x" % (adc[2 * k + 1] & 0xFF, adc[2 * k] & 0xFF) for k in range(cycles)],
        "bits": ["%x" % (((transmitted[2 * k + 1] or 0) << 1) | (transmitted[2 * k] or 0))
                 for k in range(cycles)],
        "det": ["%04x" % w for w in words],
        "key": ["%s %d" % entry for entry in key],
    }
    summary = "%-12s %6d cycles %5d words, early errors %s of %s, metrics %d..%d, c = %s" % (
        case.name, cycles, len(words), result.early_wrong, result.early_checked,
        result.metric_low, result.metric_high, extended.coefficients)
    return files, summary


def band(history, last_line, edge):
    """Range that a value keeps over the last 1,200 data lines, widened by 16 and 4.

    Returns the range and the first cycle from which the value stays inside it.
    """
    settled = [value for k, value in history.items() if last_line - 1200 <= k <= last_line]
    margin = 16 if max(abs(v) for v in settled) > 64 else 4
    low = min(settled) - margin
    high = max(settled) + margin
    inside = None
    for k in sorted(history):
        if low <= history[k] <= high:
            inside = k if inside is None else inside
        else:
            inside = None
    return low, high, inside + edge


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Generate the datapath test cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("--num-taps", type=int, default=None,
                        help="FIR length (default: the NUM_TAPS default of the top)")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    num_taps = arguments.num_taps or built_num_taps()

    selected = [c for c in CASES if not arguments.cases or c.name in arguments.cases]
    unknown = set(arguments.cases) - {c.name for c in CASES}
    if unknown:
        print("unknown case: %s" % " ".join(sorted(unknown)))
        return 1

    stale = []
    for case in selected:
        files, summary = build(case, num_taps)
        print(summary)
        for suffix, lines in files.items():
            path = os.path.join(CASE_DIR, "%s.%s" % (case.name, suffix))
            text = "\n".join(lines) + "\n"
            if arguments.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(path)
            else:
                with open(path, "w") as handle:
                    handle.write(text)
    for path in stale:
        print("differs: %s" % os.path.relpath(path))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
