# =============================================================================
# rdc_model.py    Bit-accurate cycle-level model of the datapath
# =============================================================================

from dataclasses import dataclass, field

PR_TARGET = (1, 2, 2, 2, 1)
BLOCK_LENGTH = 64


# =============================================================================
# Arithmetic
# =============================================================================

def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def shift_toward_zero(value, shift):
    if value < 0:
        return -((-value) >> shift)
    return value >> shift


def sign(value):
    return (value > 0) - (value < 0)


# =============================================================================
# Trellis of the d=1 code
# =============================================================================

def is_d1_valid(value, length):
    bits = [(value >> (length - 1 - i)) & 1 for i in range(length)]
    for i in range(length - 2):
        if bits[i] != bits[i + 1] and bits[i + 1] != bits[i + 2]:
            return False
    return True


def ideal_target(pattern):
    bits = [(pattern >> (4 - i)) & 1 for i in range(5)]
    return sum(h * (2 * b - 1) for h, b in zip(PR_TARGET, bits))


def level_index(pattern):
    return (ideal_target(pattern) + 8) // 2


STATES = [v for v in range(16) if is_d1_valid(v, 4)]
PATTERNS = [v for v in range(32) if is_d1_valid(v, 5)]
PATTERN_INDEX = {v: j for j, v in enumerate(PATTERNS)}
IDEAL_LEVELS = [8 * ideal_target(v) for v in PATTERNS]
NUM_STATES = len(STATES)


def build_predecessors():
    """Per state: (predecessor, lane-0 pattern, lane-1 pattern), predecessors ascending."""
    table = []
    for state in STATES:
        entries = []
        for index, previous in enumerate(STATES):
            if (previous & 3) != (state >> 2):
                continue
            six = (previous << 2) | (state & 3)
            if is_d1_valid(six, 6):
                entries.append((index, PATTERN_INDEX[six >> 1], PATTERN_INDEX[six & 31]))
        table.append(entries)
    return table


PREDECESSORS = build_predecessors()


# =============================================================================
# Registers and pipeline timing
# =============================================================================

@dataclass
class Settings:
    num_taps: int = 9
    clip: int = 24
    lms_mu: int = 1
    train_shift: int = 1
    lms_en: bool = True
    train_en: bool = True
    slicer_en: bool = True
    coefficients: list = None
    references: list = None
    # for the model studies, not in the hardware
    lms_sign: int = -1
    early_depth: int = 1
    symmetric_step: bool = True

    @property
    def main_tap(self):
        return (self.num_taps - 1) // 2

    def reset_coefficients(self):
        values = [0] * self.num_taps
        values[self.main_tap] = 256
        return values


@dataclass
class Timing:
    """Edges count from the cycle in which a pair is at the ADC port.

    The last three fields are the detector's schedule: the position of pair 0
    in its first trace-back block, D_final after the detector input, and the
    training edge after D_final.
    """
    num_taps: int = 9
    block_phase: int = 0
    final_after_input: int = 262
    train_after_final: int = 2

    @property
    def main_tap(self):
        return (self.num_taps - 1) // 2

    @property
    def first_pair(self):
        # first .adc line whose FIR window and look-back hold no earlier sample
        return (self.num_taps - self.main_tap + 1) // 2

    @property
    def eq_edge(self):
        return 9 if self.num_taps >= 11 else 8

    @property
    def product_edge(self):
        return 4

    @property
    def coefficient_edge(self):
        return self.eq_edge + 6

    @property
    def branch_metric_edge(self):
        return self.eq_edge + 1

    @property
    def final_edge(self):
        return self.eq_edge + self.final_after_input

    @property
    def train_edge(self):
        return self.final_edge + self.train_after_final


# =============================================================================
# Datapath
# =============================================================================

def limit_equalize(samples, clip):
    count = len(samples)
    clipped = [min(max(v, -clip), clip) for v in samples]
    out = []
    for n in range(count):
        before = clipped[n - 1] if n > 0 else 0
        after = clipped[n + 1] if n + 1 < count else 0
        boost = (2 * clipped[n] - before - after) >> 2
        out.append(saturate(samples[n] + boost, 8))
    return out


def branch_metric(sample, level):
    difference = sample - level
    if abs(difference) >= 64:
        return 255
    return (difference * difference) >> 4


@dataclass
class Result:
    first_pair: int
    z: list
    y: list = None
    y_sliced: list = None
    early_levels: dict = field(default_factory=dict)
    final_bits: dict = field(default_factory=dict)
    coefficient_history: dict = field(default_factory=dict)
    offset_history: dict = field(default_factory=dict)
    level_history: dict = field(default_factory=dict)
    metric_low: int = 0
    metric_high: int = 0
    early_checked: list = field(default_factory=lambda: [0, 0])
    early_wrong: list = field(default_factory=lambda: [0, 0])
    coefficients: list = None
    offsets: list = None
    levels: list = None
    words: list = field(default_factory=list)
    word_edges: list = field(default_factory=list)


class Datapath:

    def __init__(self, samples, settings=None, reference_bits=None, timing=None):
        self.settings = settings or Settings()
        self.timing = timing or Timing(num_taps=self.settings.num_taps)
        self.samples = list(samples)
        self.reference_bits = reference_bits
        self.pairs = len(self.samples) // 2
        self.start = self.timing.first_pair
        self.z = limit_equalize(self.samples, self.settings.clip)
        self.result = Result(first_pair=self.start, z=self.z)

        self.initial = list(self.settings.coefficients or self.settings.reset_coefficients())
        self.coefficients = list(self.initial)
        self.updates = {}
        self.last_update = self.start - 1
        self.levels = list(self.settings.references or IDEAL_LEVELS)
        self.pending_training = {}
        self.offsets = [0, 0]
        self.metrics = [0] * NUM_STATES
        self.decisions = {}
        self.best = {}
        self.y = {}
        self.y_sliced = {}

    # FIR with the coefficient snapshot of each product
    def sample(self, n):
        return self.z[n] if 0 <= n < len(self.z) else 0

    def coefficients_of_pair(self, pair):
        latest = pair + self.timing.product_edge - 1 - self.timing.coefficient_edge
        if latest > self.last_update:
            raise RuntimeError("pair %d needs the update of pair %d first" % (pair, latest))
        if latest < self.start:
            return self.initial
        return self.updates[latest]

    def fir(self, n):
        main = self.settings.main_tap
        total = 0
        for i in range(self.settings.num_taps):
            m = n + main - i
            total += self.coefficients_of_pair(m // 2)[i] * self.sample(m)
        return saturate(total >> 8, 10)

    # RLL slicer
    def polarity(self, n):
        return 1 if self.sample(n) >= 0 else 0

    def in_two_run(self, n):
        s = [self.polarity(n + d) for d in range(-2, 3)]
        leading = s[1] != s[2] and s[2] == s[3] and s[3] != s[4]
        trailing = s[0] != s[1] and s[1] == s[2] and s[2] != s[3]
        return leading or trailing

    def slice_pair(self, k):
        sliced = []
        steps = [0, 0]
        for lane in range(2):
            n = 2 * k + lane
            out = self.fir(n)
            self.y[n] = out
            polarity = 0 if self.polarity(n) else 1
            flagged = self.settings.slicer_en and self.in_two_run(n)
            offset = self.offsets[polarity]
            value = saturate(out - offset, 10) if flagged else out
            if flagged:
                steps[polarity] += sign(out - offset)
            self.y_sliced[n] = value
            sliced.append(value)
        self.offsets = [saturate(v + s, 6) for v, s in zip(self.offsets, steps)]
        return sliced

    # reference levels as the branch metrics of pair k see them
    def apply_training(self, k):
        edge = k + self.timing.branch_metric_edge - 1
        for due in sorted(e for e in self.pending_training if e <= edge):
            increments = {}
            for index, value in self.pending_training.pop(due):
                step = shift_toward_zero(value - self.levels[index], 3 + self.settings.train_shift)
                increments[index] = increments.get(index, 0) + step
            for index, step in increments.items():
                self.levels[index] = saturate(self.levels[index] + step, 10)

    # radix-4 add-compare-select with metrics relative to state 0
    def acs_step(self, k, sliced):
        metric0 = [branch_metric(sliced[0], level) for level in self.levels]
        metric1 = [branch_metric(sliced[1], level) for level in self.levels]
        new_metrics = []
        chosen = []
        for entries in PREDECESSORS:
            best_value = None
            best_choice = 0
            for choice, (previous, window0, window1) in enumerate(entries):
                candidate = self.metrics[previous] + metric0[window0] + metric1[window1]
                if best_value is None or candidate < best_value:
                    best_value = candidate
                    best_choice = choice
            new_metrics.append(best_value - self.metrics[0])
            chosen.append(best_choice)
        self.metrics = new_metrics
        self.decisions[k] = chosen
        self.best[k] = min(range(NUM_STATES), key=lambda s: (new_metrics[s], s))
        self.result.metric_low = min(self.result.metric_low, min(new_metrics))
        self.result.metric_high = max(self.result.metric_high, max(new_metrics))

    def previous_state(self, state, step):
        return PREDECESSORS[state][self.decisions[step][state]][0]

    # early decision of pair k taken after step k + depth
    def early_decision(self, k, depth):
        state = self.best[k + depth]
        for step in range(k + depth, k, -1):
            state = self.previous_state(state, step)
        older = STATES[self.previous_state(state, k)]
        six = (older << 2) | (STATES[state] & 3)
        levels = (level_index(six >> 1), level_index(six & 31))
        self.result.early_levels[k] = levels
        self.count_early_errors(k, levels)
        return levels

    def count_early_errors(self, k, levels):
        bits = self.reference_bits
        if bits is None:
            return
        for lane in range(2):
            n = 2 * k + lane
            if n - 2 < 0 or n + 3 > len(bits) or None in bits[n - 2:n + 3]:
                continue
            window = 0
            for b in bits[n - 2:n + 3]:
                window = (window << 1) | b
            self.result.early_checked[lane] += 1
            self.result.early_wrong[lane] += levels[lane] != level_index(window)

    # LMS update from both lanes of pair k
    def lms_update(self, k, levels):
        settings = self.settings
        if settings.lms_en:
            main = settings.main_tap
            step = [0] * settings.num_taps
            for lane in range(2):
                n = 2 * k + lane
                error = self.y[n] - 8 * (2 * levels[lane] - 8)
                scaled = shift_toward_zero(error, 3 + settings.lms_mu)
                for i in range(settings.num_taps):
                    step[i] += scaled * shift_toward_zero(self.sample(n + main - i), 4)
            # Taps at equal distance from the main tap take the mean of their
            # two steps, so the equalizer stays centred on the main tap.
            if settings.symmetric_step:
                for distance in range(1, main + 1):
                    total = step[main - distance] + step[main + distance]
                    step[main - distance] = shift_toward_zero(total, 1)
                    step[main + distance] = shift_toward_zero(total, 1)
            self.coefficients = [saturate(c + settings.lms_sign * s, 12)
                                 for c, s in zip(self.coefficients, step)]
        self.updates[k] = list(self.coefficients)
        self.last_update = k
        self.result.coefficient_history[k] = self.updates[k]

    # trace the block that ends at pair last, then decode the block before it
    def trace_back(self, last):
        block_first = max(last - BLOCK_LENGTH + 1, self.start)
        state = self.best[last]
        for step in range(last, block_first - 1, -1):
            state = self.previous_state(state, step)
        decode_last = block_first - 1
        if decode_last < self.start:
            return
        decode_first = max(decode_last - BLOCK_LENGTH + 1, self.start)
        for step in range(decode_last, decode_first - 1, -1):
            value = STATES[state]
            self.result.final_bits[2 * step] = (value >> 3) & 1
            self.result.final_bits[2 * step + 1] = (value >> 2) & 1
            state = self.previous_state(state, step)
        if self.settings.train_en:
            self.queue_training(decode_first - 1, decode_last - 1, last)

    def queue_training(self, first, last, now):
        bits = self.result.final_bits
        for k in range(first, last + 1):
            entries = []
            for lane in range(2):
                n = 2 * k + lane
                if not all(m in bits for m in range(n - 2, n + 3)):
                    continue
                window = 0
                for m in range(n - 2, n + 3):
                    window = (window << 1) | bits[m]
                # a block seam can join two paths into a window that the code forbids
                if window in PATTERN_INDEX:
                    entries.append((PATTERN_INDEX[window], self.y_sliced[n]))
            if not entries:
                continue
            edge = k + self.timing.train_edge
            if edge - self.timing.branch_metric_edge + 1 <= now:
                raise RuntimeError("training edge %d falls before the decode of pair %d" % (edge, now))
            self.pending_training.setdefault(edge, []).extend(entries)

    def run(self):
        depth = self.settings.early_depth
        for k in range(self.start, self.pairs):
            sliced = self.slice_pair(k)
            self.result.offset_history[k] = tuple(self.offsets)
            self.apply_training(k)
            self.result.level_history[k] = tuple(self.levels)
            self.acs_step(k, sliced)
            decided = k - depth
            if decided >= self.start:
                self.lms_update(decided, self.early_decision(decided, depth))
            if (k - self.start + self.timing.block_phase) % BLOCK_LENGTH == BLOCK_LENGTH - 1:
                self.trace_back(k)
        self.finish()
        return self.result

    def finish(self):
        result = self.result
        total = 2 * self.pairs
        result.y = [self.y.get(n) for n in range(total)]
        result.y_sliced = [self.y_sliced.get(n) for n in range(total)]
        result.coefficients = self.coefficients
        result.offsets = self.offsets
        result.levels = self.levels
        bits = []
        n = 2 * self.start
        while n in result.final_bits:
            bits.append(result.final_bits[n])
            n += 1
        for w in range(len(bits) // 16):
            word = 0
            for i in range(16):
                word |= bits[16 * w + i] << i
            result.words.append(word)
            last_pair = self.start + 8 * w + 7
            result.word_edges.append(last_pair + self.timing.final_edge)


def run(samples, settings=None, reference_bits=None, timing=None):
    """Run the datapath over ADC samples, two per cycle with lane 0 first.

    Sample 2k and 2k+1 form .adc line k.  reference_bits, when given, are the
    transmitted NRZ bits (None where unknown) for counting early-decision errors.
    """
    return Datapath(samples, settings, reference_bits, timing).run()


# =============================================================================
# Detector alone
# =============================================================================

class DetectorTiming(Timing):
    """Edges count from the detector input: pair k is its input at edge k."""

    @property
    def first_pair(self):
        return 0

    @property
    def eq_edge(self):
        return 0


class Detector(Datapath):
    """Detector from its input samples y', with host writes to the levels.

    writes maps an edge to a list of (pattern, value). A write wins over the
    training of that level registered at the same edge.
    """

    def __init__(self, samples, levels=None, train_en=True, train_shift=1, writes=None):
        settings = Settings(lms_en=False, train_en=train_en, slicer_en=False,
                            train_shift=train_shift, references=levels)
        super().__init__(samples, settings, timing=DetectorTiming())
        self.writes = {edge: list(entries) for edge, entries in (writes or {}).items()}
        self.metric_history = {}
        self.best_history = {}
        self.trained = {}

    def slice_pair(self, k):
        sliced = [self.samples[2 * k], self.samples[2 * k + 1]]
        for lane in range(2):
            self.y[2 * k + lane] = sliced[lane]
            self.y_sliced[2 * k + lane] = sliced[lane]
        return sliced

    def apply_training(self, k):
        edges = set(e for e in self.pending_training if e <= k) | set(e for e in self.writes if e <= k)
        for due in sorted(edges):
            increments = {}
            entries = self.pending_training.pop(due, [])
            for index, value in entries:
                step = shift_toward_zero(value - self.levels[index], 3 + self.settings.train_shift)
                increments[index] = increments.get(index, 0) + step
            written = dict(self.writes.pop(due, []))
            self.trained[due] = [(index, shift_toward_zero(value - self.levels[index], 3 + self.settings.train_shift))
                                 for index, value in entries]
            for index, step in increments.items():
                if index not in written:
                    self.levels[index] = saturate(self.levels[index] + step, 10)
            for index, value in written.items():
                self.levels[index] = saturate(value, 10)

    def acs_step(self, k, sliced):
        super().acs_step(k, sliced)
        self.metric_history[k] = list(self.metrics)
        self.best_history[k] = self.best[k]


def detect(samples, levels=None, train_en=True, train_shift=1, writes=None):
    """Run the detector alone over its input samples, lane 0 first.

    Returns the Result with early levels, final bits and the levels that the
    branch metrics of each pair see, and the detector with the path metrics
    after each step (metric_history) and, per training edge, each update as
    (pattern, increment) in trained.
    """
    detector = Detector(samples, levels, train_en, train_shift, writes)
    return detector.run(), detector
