#!/usr/bin/env python3
# =============================================================================
# gen_detector_cases.py    Directed detector cases and their model results
# =============================================================================

import argparse
import os
import sys

import numpy as np

import channel
import rdc_model as model

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE_DIR = os.path.join(ROOT, "tests", "cases")
SCRIPT = "model/gen_detector_cases.py"

TRAIN_DELAY = 264


# =============================================================================
# Samples
# =============================================================================

def window(bits, n):
    value = 0
    for b in bits[n:n + 5]:
        value = (value << 1) | b
    return value


# bits[n + 2] is a(n), so every sample has a full window
def ideal_samples(bits):
    return [model.IDEAL_LEVELS[model.PATTERN_INDEX[window(bits, n)]] for n in range(len(bits) - 4)]


def rll_bits(count, seed):
    rng = np.random.default_rng(seed)
    return [int(b) for b in channel.rll_bits(count + 4, rng, None)], rng


def offset_samples(bits, rng, noise):
    # Offsets of 16 or more move the levels, which settle off the 16-count grid
    samples = []
    for value in ideal_samples(bits):
        offset = 20 if value > 0 else -18 if value < 0 else 17
        samples.append(value + offset + int(rng.integers(-noise, noise + 1)))
    return samples


# =============================================================================
# Checks on a model run
# =============================================================================

def candidates(detector, result, k, state):
    """ACS candidates of a state at step k, in predecessor order."""
    levels = result.level_history[k]
    before = detector.metric_history[k - 1] if k > 0 else [0] * model.NUM_STATES
    sample0 = detector.samples[2 * k]
    sample1 = detector.samples[2 * k + 1]
    values = []
    for previous, first, second in model.PREDECESSORS[state]:
        values.append(before[previous] + model.branch_metric(sample0, levels[first])
                      + model.branch_metric(sample1, levels[second]))
    return values


def early_levels_of(detector, k, state):
    """Early level indices of pair k - 1 when the best state after step k is state."""
    older = detector.previous_state(state, k)
    oldest = detector.previous_state(older, k - 1)
    six = (model.STATES[oldest] << 2) | (model.STATES[older] & 3)
    return model.level_index(six >> 1), model.level_index(six & 31)


# =============================================================================
# Case: states 4 and 8 tie at the minimum
# =============================================================================

# Path P ends {a(2K) .. a(2K+3)} = 0111 (state 4) and path Q ends 1110
# (state 8), both after a run of zeros. Samples 2K-2 to 2K+1 lie halfway
# between the ideal samples of P and Q, so both paths pay the same. Each
# event then moves samples 2K-2 and 2K+1 by -d and +d, which keeps the tie
# and changes the parity of the relative metrics, until the tie is odd.
TIE_PAIRS = [40, 140, 300]


def tie_bits(total, events):
    first = [0] * (total + 4)
    second = [0] * (total + 4)
    for k in events:
        for n in range(2 * k + 1, 2 * k + 7):
            first[n + 2] = 1
        for n in range(2 * k, 2 * k + 3):
            second[n + 2] = 1
    return first, second


def tie_case():
    pairs = 560
    first, second = tie_bits(2 * pairs, TIE_PAIRS)
    path_p = ideal_samples(first)
    path_q = ideal_samples(second)
    samples = list(path_p)
    notes = []
    for k in TIE_PAIRS:
        for n in range(2 * k - 2, 2 * k + 2):
            samples[n] = (path_p[n] + path_q[n]) // 2
        for move in range(0, 5):
            trial = list(samples)
            trial[2 * k - 2] -= move
            trial[2 * k + 1] += move
            result, detector = model.detect(trial, train_en=False)
            metrics = detector.metric_history[k]
            low = min(metrics)
            if metrics[4] == metrics[8] == low and metrics[8] % 2 and min(metrics[:4]) > low:
                samples = trial
                levels4 = early_levels_of(detector, k, 4)
                levels8 = early_levels_of(detector, k, 8)
                notes.append("pair %d: states 4 and 8 tie at the minimum %d (samples %d..%d: %s); "
                             "pair %d decides levels %d %d from state 4, %d %d from state 8"
                             % (k, low, 2 * k - 2, 2 * k + 1, " ".join(str(v) for v in trial[2 * k - 2:2 * k + 2]),
                                k - 1, levels4[0], levels4[1], levels8[0], levels8[1]))
                break
        else:
            raise RuntimeError("no odd tie of states 4 and 8 at pair %d" % k)
    result, detector = model.detect(samples, train_en=False)
    for k in TIE_PAIRS:
        if detector.best_history[k] != 4:
            raise RuntimeError("best state after pair %d is %d, not 4" % (k, detector.best_history[k]))
    header = ["Samples halfway between two paths that end in states 4 (0111) and 8 (1110),",
              "so that their metrics tie at the minimum and the lower state is the best.",
              "Training is off."] + notes
    return header, samples, {"train_en": 0, "train_shift": 1}, {}


# =============================================================================
# Case: lane samples 64 above a level
# =============================================================================

# Every second pair, a sample of level 32 or more is set to 96, so that the
# branch of pattern 6 (level 32) is exactly 64 away and saturates. Lanes
# alternate from event to event. The noise of +-8 elsewhere lets some of
# these samples decide between paths.
SATURATION_SEED = 10
SATURATION_LEVEL = 96


def saturation_samples(pairs):
    bits, rng = rll_bits(2 * pairs, SATURATION_SEED)
    samples = [v + int(rng.integers(-8, 9)) for v in ideal_samples(bits)]
    placed = [0, 0]
    for event, k in enumerate(range(50, pairs - 300, 2)):
        lane = 1 - event % 2
        n = 2 * k + lane
        if samples[n] >= 24:
            samples[n] = SATURATION_LEVEL
            placed[lane] += 1
    return samples, bits[2:2 + len(samples)], placed


def saturation_case():
    samples, bits, placed = saturation_samples(700)
    result, detector = model.detect(samples, train_en=False)
    wrong = sum(result.final_bits[n] != bits[n] for n in result.final_bits)
    header = ["Ideal samples with noise of +-8. In every second pair, lanes taking",
              "turns, a sample of level 32 or more is set to %d, 64 above the level of" % SATURATION_LEVEL,
              "pattern 6. Training is off.",
              "%d such samples in lane 0 and %d in lane 1; %d of %d final bits differ from"
              % (placed[0], placed[1], wrong, len(result.final_bits)),
              "the transmitted bits."]
    return header, samples, {"train_en": 0, "train_shift": 1}, {}


# =============================================================================
# Samples for the whole datapath
# =============================================================================

class RecordingDatapath(model.Datapath):

    def acs_step(self, k, sliced):
        super().acs_step(k, sliced)
        if not hasattr(self, "metric_history"):
            self.metric_history = {}
        self.metric_history[k] = list(self.metrics)


# The case for the whole datapath has the far samples first, while LMS_MU = 3
# keeps the coefficients still, because an error below 64 gives no step. A
# zero run and the tie follow. The lane-1 sample of the decided pair is set
# so that its LMS error is 64 under the early decision of state 4 and 32
# under that of state 8, so that only the first moves the coefficients.
DIRECTED_TIE_SAMPLE = 16


def directed_samples(pairs, settings, lead_lines):
    far_pairs = pairs - 160
    tie_pair = far_pairs + 40
    bits, rng = rll_bits(2 * far_pairs, SATURATION_SEED)
    truth = ideal_samples(bits)
    samples = [v + int(rng.integers(-8, 9)) for v in truth]
    for event, k in enumerate(range(50, far_pairs - 300, 2)):
        n = 2 * k + 1 - event % 2
        if truth[n] >= 48 and samples[n] >= 40:
            samples[n] = SATURATION_LEVEL

    first = [0] * (2 * pairs + 4)
    second = [0] * (2 * pairs + 4)
    first[:2 * far_pairs + 4] = bits[:2 * far_pairs + 4]
    second[:2 * far_pairs + 4] = bits[:2 * far_pairs + 4]
    for n in range(2 * tie_pair + 1, 2 * tie_pair + 7):
        first[n + 2] = 1
    for n in range(2 * tie_pair, 2 * tie_pair + 3):
        second[n + 2] = 1
    path_p = ideal_samples(first)
    path_q = ideal_samples(second)
    samples += path_p[2 * far_pairs:]

    # equal path sums with the lane-1 sample fixed, smallest sum first
    place = 2 * tie_pair - 2
    levels_p = path_p[place:place + 4]
    levels_q = path_q[place:place + 4]
    choices = []
    for first_sample in range(-90, -39):
        for third_sample in range(-60, 1):
            for fourth_sample in range(0, 61):
                trial = (first_sample, DIRECTED_TIE_SAMPLE, third_sample, fourth_sample)
                sum_p = sum(model.branch_metric(v, level) for v, level in zip(trial, levels_p))
                sum_q = sum(model.branch_metric(v, level) for v, level in zip(trial, levels_q))
                if sum_p == sum_q:
                    choices.append((sum_p, trial))
    choices.sort()
    line = lead_lines + tie_pair
    for _, trial in choices:
        samples[place:place + 4] = list(trial)
        adc = [0] * (2 * lead_lines) + samples[:2 * tie_pair + 10]
        datapath = RecordingDatapath(adc, settings)
        datapath.run()
        metrics = datapath.metric_history[line]
        low = min(metrics)
        if metrics[4] == metrics[8] == low and metrics[8] % 2 and min(metrics[:4]) > low:
            return samples, first[2:2 + len(samples)]
    raise RuntimeError("no odd tie of states 4 and 8 at line %d" % line)


def top_samples(name, pairs, settings, lead_lines):
    """Data samples and their bits for a case of model/gen_cases.py."""
    if name == "directed":
        return directed_samples(pairs, settings, lead_lines)
    raise RuntimeError("no samples named %s" % name)


# =============================================================================
# Case: host writes around training updates
# =============================================================================

# Training runs on offset samples. One level receives host writes one edge
# before, at, and one edge after an edge that trains it, and once at an edge
# where both samples of the pair train it. Each write moves the level away
# from its trained value, so a lost or kept training step shows.
COLLISION_SEED = 11
COLLISION_PATTERN = 0


def training_edges(detector, pattern, after, double=False):
    edges = []
    for edge in sorted(detector.trained):
        if edge <= after:
            continue
        updates = [step for index, step in detector.trained[edge] if index == pattern]
        if not updates or all(step == 0 for step in updates):
            continue
        if double and len(updates) < 2:
            continue
        edges.append(edge)
    return edges


def collision_case():
    pairs = 1400
    bits, rng = rll_bits(2 * pairs, COLLISION_SEED)
    samples = offset_samples(bits, rng, 6)
    writes = {}
    notes = []
    plan = [("one edge before", -1, False, 30), ("at", 0, False, -30),
            ("one edge after", 1, False, 25), ("at a double update", 0, True, -25)]
    after = TRAIN_DELAY + 20
    checks = []
    for what, shift, double, move in plan:
        result, detector = model.detect(samples, writes=writes)
        edges = training_edges(detector, COLLISION_PATTERN, after, double)
        edges = [e for e in edges if all(abs(e + shift - w) > 6 for w in writes)]
        if not edges:
            raise RuntimeError("no training edge of pattern %d for the write %s" % (COLLISION_PATTERN, what))
        edge = edges[0]
        level = result.level_history[edge + shift - 1][COLLISION_PATTERN]
        writes[edge + shift] = [(COLLISION_PATTERN, level + move)]
        checks.append((edge, shift, what))
        after = edge + 8

    # a write at an edge without training of the level
    result, detector = model.detect(samples, writes=writes)
    quiet = [e for e in range(after, pairs - 100)
             if not any(i == COLLISION_PATTERN for i, _ in detector.trained.get(e, []))
             and all(abs(e - w) > 6 for w in writes)]
    level = result.level_history[quiet[0] - 1][COLLISION_PATTERN]
    writes[quiet[0]] = [(COLLISION_PATTERN, level - 20)]
    notes.append("write %d to level %d at edge %d, where it is not trained" % (level - 20, COLLISION_PATTERN, quiet[0]))

    result, detector = model.detect(samples, writes=writes)
    for edge, shift, what in checks:
        steps = [step for index, step in detector.trained.get(edge, []) if index == COLLISION_PATTERN]
        if not any(steps):
            raise RuntimeError("level %d is no longer trained at edge %d" % (COLLISION_PATTERN, edge))
        notes.insert(len(notes) - 1, "write %d to level %d at edge %d, %s the training edge %d (steps %s)"
                     % (writes[edge + shift][0][1], COLLISION_PATTERN, edge + shift, what, edge,
                        " ".join("%+d" % step for step in steps)))
    header = ["Offset samples train the levels. Host writes to level %d meet its" % COLLISION_PATTERN,
              "training updates:"] + notes
    return header, samples, {"train_en": 1, "train_shift": 1}, writes


# =============================================================================
# Case: near ties on trained levels
# =============================================================================

# Offset samples train the levels off the 16-count grid for 700 pairs. Then
# one-bit edge shifts are placed, each with samples between the trained
# levels of the correct and the shifted path, chosen so that the two
# candidates into the state where the paths merge differ by the gap asked
# for. Training stays on, so the levels go on moving.
NEAR_SEED = 21
NEAR_GAPS = [0, 1, -1, 0, 1, -1]


def is_boundary(bits, m):
    value = bits[m + 2]
    return (bits[m - 1] != value and bits[m] != value and bits[m + 1] != value
            and bits[m + 3] == value and bits[m + 4] == value)


def merge_step(m):
    return m // 2 + 1


def near_tie_case():
    pairs = 1500
    bits, rng = rll_bits(2 * pairs, NEAR_SEED)
    samples = offset_samples(bits, rng, 2)
    notes = []
    start = 700
    for gap in NEAR_GAPS:
        result, detector = model.detect(samples)
        found = None
        m = 2 * start
        while found is None and m < 2 * (pairs - 300):
            m += 1
            if not is_boundary(bits, m):
                continue
            shifted = list(bits)
            shifted[m + 2] ^= 1
            k = merge_step(m)
            state = model.STATES.index(window(bits, 2 * k + 2) >> 1)
            for attempt in solve_event(samples, bits, shifted, m, result, gap):
                trial = list(samples)
                for n, value in attempt.items():
                    trial[n] = value
                trial_result, trial_detector = model.detect(trial)
                values = candidates(trial_detector, trial_result, k, state)
                order = sorted(range(len(values)), key=lambda c: (values[c], c))
                correct = correct_choice(bits, k, state)
                wrong = correct_choice(shifted, k, state)
                if wrong is None or wrong == correct:
                    break
                if values[wrong] - values[correct] == gap and order[0] in (correct, wrong) \
                        and order[1] in (correct, wrong):
                    found = (trial, k, state, values, correct, wrong, m)
                    break
        if found is None:
            raise RuntimeError("no near tie with gap %d after pair %d" % (gap, start))
        samples, k, state, values, correct, wrong, m = found
        levels = result.level_history[k]
        off_grid = sum(1 for j, v in enumerate(levels) if v % 16)
        notes.append("pair %d: boundary at sample %d, state %d candidates %s, correct path %d, "
                     "shifted path %d, gap %+d, %d levels off the grid"
                     % (k, m, state, " ".join(str(v) for v in values), correct, wrong, gap, off_grid))
        start = k + 25
    result, detector = model.detect(samples)
    header = ["Offset samples train the levels off the 16-count grid. One-bit edge",
              "shifts then put the correct and the shifted path within 0 or 1 count",
              "at the state where they merge:"] + notes
    return header, samples, {"train_en": 1, "train_shift": 1}, {}


def correct_choice(bits, k, state):
    """Predecessor choice of a state at step k along the given bits."""
    previous = window(bits, 2 * k) >> 1
    if previous not in model.STATES:
        return None
    index = model.STATES.index(previous)
    for choice, entry in enumerate(model.PREDECESSORS[state]):
        if entry[0] == index:
            return choice
    return None


def solve_event(samples, bits, shifted, m, result, gap):
    """Sample choices for the five samples of an edge shift, nearest the ideal first."""
    targets = []
    for n in range(m - 2, m + 3):
        k = n // 2
        levels = result.level_history[k]
        right = levels[model.PATTERN_INDEX[window(bits, n)]]
        other = levels[model.PATTERN_INDEX[window(shifted, n)]]
        targets.append((n, right, other))
    tried = []
    for share in range(4, 13):
        for place in range(5):
            for tweak in range(-3, 4):
                attempt = {}
                for i, (n, right, other) in enumerate(targets):
                    attempt[n] = right + (other - right) * share // 16 + (tweak if i == place else 0)
                planned = sum(model.branch_metric(attempt[n], other) - model.branch_metric(attempt[n], right)
                              for n, right, other in targets)
                if planned == gap:
                    tried.append((share, abs(tweak), attempt))
    tried.sort(key=lambda entry: (entry[1], entry[0]))
    return [entry[2] for entry in tried]


# =============================================================================
# Output
# =============================================================================

CASES = {
    "detector_tie": tie_case,
    "detector_saturation": saturation_case,
    "detector_collision": collision_case,
    "detector_near_tie": near_tie_case,
}


def case_lines(name, header, samples, settings, writes):
    result, detector = model.detect(samples, train_en=bool(settings["train_en"]),
                                    train_shift=settings["train_shift"], writes=writes)
    pairs = len(samples) // 2
    lines = ["# %s, generated by %s from the reference model" % (name, SCRIPT)]
    lines += ["# " + text for text in header]
    lines.append("# settings: train_en train_shift pairs")
    lines.append("# pair: k sample0 sample1 wr_en wr_index wr_data early0 early1 final0 final1 best,")
    lines.append("#   path metrics 0..9, levels 0..15 after edge k (-1: not given)")
    lines.append("%d %d %d" % (settings["train_en"], settings["train_shift"], pairs))
    for k in range(pairs):
        write = writes.get(k + 1)
        if write:
            index, value = write[0]
            write_fields = "1 %d %d" % (index, value)
        else:
            write_fields = "0 0 0"
        early = result.early_levels.get(k, (-1, -1))
        final = (result.final_bits.get(2 * k, -1), result.final_bits.get(2 * k + 1, -1))
        metrics = detector.metric_history[k]
        levels = result.level_history[k]
        fields = [k, samples[2 * k], samples[2 * k + 1]]
        lines.append("%s %s %s %s %s" % (
            " ".join(str(v) for v in fields), write_fields,
            "%d %d %d %d" % (early[0], early[1], final[0], final[1]),
            "%d %s" % (detector.best_history[k], " ".join(str(v) for v in metrics)),
            " ".join(str(v) for v in levels)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Generate the directed detector cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        print("unknown case: %s" % " ".join(sorted(unknown)))
        return 1

    stale = []
    for name, build in CASES.items():
        if arguments.cases and name not in arguments.cases:
            continue
        header, samples, settings, writes = build()
        for text in header:
            print("%s: %s" % (name, text))
        text = "\n".join(case_lines(name, header, samples, settings, writes)) + "\n"
        path = os.path.join(CASE_DIR, name + ".txt")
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
