"""Bit-exact, cycle-level reference model of calicut_npd at its core_clk ports."""

from bisect import bisect_right
from dataclasses import dataclass, field

# sizes, mirrored from npd_pkg
HIDDEN = 8
HIDDEN_MAX = 8
OUTPUTS = 8
TAPS = 5
DECISIONS = 4
STATES = 8
BRANCHES = 16
SURVIVOR_DEPTH = 24
LATENCY = 39
LOOP_CYCLES = 12

# field widths
WEIGHT_BITS = 6
BIAS_BITS = 10
SHIFT_BITS = 4
TARGET_BITS = 8
SUM_BITS = 16
PATH_METRIC_BITS = 11

# set map, bit offsets in the north and south vectors
NORTH_SAMPLE_WEIGHT = 0
NORTH_DECISION_WEIGHT = 240
NORTH_HIDDEN_BIAS = 432
SOUTH_OUTPUT_WEIGHT = 0
SOUTH_OUTPUT_BIAS = 384
SOUTH_HIDDEN_SHIFT = 464
SOUTH_OUTPUT_SHIFT = 468
SOUTH_TARGET = 472

SRAMS = 4
SRAM_WORDS = 256
SRAM_BITS = 128

# First sample, counted from the strobe cycle, that uses the new value of
# each field group.
SWITCH_SAMPLE = {
    "hidden": 7,
    "hidden_shift": 5,
    "output": 4,
    "output_shift": 2,
    "ideal": 2,
}

# A later strobe up to this many cycles after a strobe cancels its write.
CANCEL_CYCLES = 8
GUARD_CYCLES = 16

# LOAD_OVERLAP is set one edge after the input register has captured the
# sample, so a valid sample of cycle k shows from cycle k + 2.
OVERLAP_DELAY = 2

PM_MODULO = 1 << PATH_METRIC_BITS
PM_HALF = PM_MODULO >> 1
SURVIVOR_MASK = (1 << SURVIVOR_DEPTH) - 1


# fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_sum(value):
    return to_signed(value, SUM_BITS)


def round_shift(total, shift):
    """Round half up, then shift right. Unbounded integers give the same
    result as the 17-bit add."""
    if shift > 0:
        total += 1 << (shift - 1)
    return total >> shift


def level(bit):
    return 1 if bit else -1


def branch_metric(error):
    if abs(error) >= 256:
        return 255
    return (error * error) >> 8


def survivor_is_upper(candidate0, candidate1):
    """True when candidate1 is smaller, read through the 11-bit difference."""
    return (candidate1 - candidate0) % PM_MODULO >= PM_HALF


def best_state(path_metric):
    best = 0
    for state in range(1, STATES):
        if survivor_is_upper(path_metric[best], path_metric[state]):
            best = state
    return best


# coefficient sets

@dataclass
class CoefficientSet:
    sample_weight: list = field(default_factory=lambda: [[0] * TAPS for _ in range(HIDDEN_MAX)])
    decision_weight: list = field(default_factory=lambda: [[0] * DECISIONS for _ in range(HIDDEN_MAX)])
    hidden_bias: list = field(default_factory=lambda: [0] * HIDDEN_MAX)
    output_weight: list = field(default_factory=lambda: [[0] * HIDDEN_MAX for _ in range(OUTPUTS)])
    output_bias: list = field(default_factory=lambda: [0] * OUTPUTS)
    hidden_shift: int = 0
    output_shift: int = 0
    target: list = field(default_factory=lambda: [0] * 4)

    def ideal(self):
        values = []
        for branch in range(BRANCHES):
            bits = [(branch >> (3 - i)) & 1 for i in range(4)]
            values.append(sum(tap * level(bit) for tap, bit in zip(self.target, bits)))
        return values


def _put(vector, offset, bits, value, signed=True):
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {bits} bits")
    return vector | ((value & ((1 << bits) - 1)) << offset)


def _get(vector, offset, bits, signed=True):
    value = (vector >> offset) & ((1 << bits) - 1)
    return to_signed(value, bits) if signed else value


def pack_vectors(coef):
    north = 0
    south = 0
    for n in range(HIDDEN_MAX):
        for i in range(TAPS):
            offset = NORTH_SAMPLE_WEIGHT + WEIGHT_BITS * (TAPS * n + i)
            north = _put(north, offset, WEIGHT_BITS, coef.sample_weight[n][i])
        for j in range(DECISIONS):
            offset = NORTH_DECISION_WEIGHT + WEIGHT_BITS * (DECISIONS * n + j)
            north = _put(north, offset, WEIGHT_BITS, coef.decision_weight[n][j])
        north = _put(north, NORTH_HIDDEN_BIAS + BIAS_BITS * n, BIAS_BITS, coef.hidden_bias[n])
    for m in range(OUTPUTS):
        for n in range(HIDDEN_MAX):
            offset = SOUTH_OUTPUT_WEIGHT + WEIGHT_BITS * (HIDDEN_MAX * m + n)
            south = _put(south, offset, WEIGHT_BITS, coef.output_weight[m][n])
        south = _put(south, SOUTH_OUTPUT_BIAS + BIAS_BITS * m, BIAS_BITS, coef.output_bias[m])
    south = _put(south, SOUTH_HIDDEN_SHIFT, SHIFT_BITS, coef.hidden_shift, signed=False)
    south = _put(south, SOUTH_OUTPUT_SHIFT, SHIFT_BITS, coef.output_shift, signed=False)
    for i in range(4):
        south = _put(south, SOUTH_TARGET + TARGET_BITS * i, TARGET_BITS, coef.target[i])
    return north, south


def unpack_vectors(north, south):
    coef = CoefficientSet()
    for n in range(HIDDEN_MAX):
        for i in range(TAPS):
            offset = NORTH_SAMPLE_WEIGHT + WEIGHT_BITS * (TAPS * n + i)
            coef.sample_weight[n][i] = _get(north, offset, WEIGHT_BITS)
        for j in range(DECISIONS):
            offset = NORTH_DECISION_WEIGHT + WEIGHT_BITS * (DECISIONS * n + j)
            coef.decision_weight[n][j] = _get(north, offset, WEIGHT_BITS)
        coef.hidden_bias[n] = _get(north, NORTH_HIDDEN_BIAS + BIAS_BITS * n, BIAS_BITS)
    for m in range(OUTPUTS):
        for n in range(HIDDEN_MAX):
            offset = SOUTH_OUTPUT_WEIGHT + WEIGHT_BITS * (HIDDEN_MAX * m + n)
            coef.output_weight[m][n] = _get(south, offset, WEIGHT_BITS)
        coef.output_bias[m] = _get(south, SOUTH_OUTPUT_BIAS + BIAS_BITS * m, BIAS_BITS)
    coef.hidden_shift = _get(south, SOUTH_HIDDEN_SHIFT, SHIFT_BITS, signed=False)
    coef.output_shift = _get(south, SOUTH_OUTPUT_SHIFT, SHIFT_BITS, signed=False)
    coef.target = [_get(south, SOUTH_TARGET + TARGET_BITS * i, TARGET_BITS) for i in range(4)]
    return coef


def pack_set(coef):
    """The eight 128-bit slices of a set, slice 0 first."""
    north, south = pack_vectors(coef)
    mask = (1 << SRAM_BITS) - 1
    return [(north >> (SRAM_BITS * j)) & mask for j in range(4)] + \
           [(south >> (SRAM_BITS * j)) & mask for j in range(4)]


def unpack_set(slices):
    north = sum(slices[j] << (SRAM_BITS * j) for j in range(4))
    south = sum(slices[4 + j] << (SRAM_BITS * j) for j in range(4))
    return unpack_vectors(north, south)


def slice_address(set_index, slice_index):
    """(SRAM, word) that holds a slice of a set."""
    return slice_index // 2, 2 * set_index + slice_index % 2


def empty_sram():
    return [[0] * SRAM_WORDS for _ in range(SRAMS)]


def store_set(sram, set_index, coef):
    for j, word in enumerate(pack_set(coef)):
        memory, address = slice_address(set_index, j)
        sram[memory][address] = word


def load_set(sram, set_index):
    slices = []
    for j in range(8):
        memory, address = slice_address(set_index, j)
        slices.append(sram[memory][address])
    return unpack_set(slices)


def set_number(head, zone):
    return 16 * head + zone


# network and branch metrics

def hidden_layer(coef, shift, window, decisions, hidden=HIDDEN):
    """Hidden outputs (0 to 63) for a window of five samples and decisions d0 to d3."""
    outputs = []
    for n in range(hidden):
        total = coef.hidden_bias[n]
        for weight, sample in zip(coef.sample_weight[n], window):
            total += weight * sample
        for weight, bit in zip(coef.decision_weight[n], decisions):
            total += weight if bit else -weight
        value = round_shift(wrap_sum(total), shift)
        outputs.append(min(63, max(0, value)))
    return outputs


def output_layer(coef, shift, hidden_out):
    predictions = []
    for m in range(OUTPUTS):
        total = coef.output_bias[m]
        for weight, value in zip(coef.output_weight[m], hidden_out):
            total += weight * value
        value = round_shift(wrap_sum(total), shift)
        predictions.append(min(127, max(-128, value)))
    return predictions


def branch_metrics(sample, ideal, predictions):
    return [branch_metric(sample - ideal[b] - predictions[b >> 1]) for b in range(BRANCHES)]


def add_compare_select(path_metric, survivor, metrics):
    next_metric = []
    next_survivor = []
    for q in range(STATES):
        lower = 2 * (q % 4)
        upper = lower + 1
        candidate0 = (path_metric[lower] + metrics[2 * q]) % PM_MODULO
        candidate1 = (path_metric[upper] + metrics[2 * q + 1]) % PM_MODULO
        if survivor_is_upper(candidate0, candidate1):
            next_metric.append(candidate1)
            next_survivor.append(((survivor[upper] << 1) | 1) & SURVIVOR_MASK)
        else:
            next_metric.append(candidate0)
            next_survivor.append((survivor[lower] << 1) & SURVIVOR_MASK)
    return next_metric, next_survivor


# stimulus words, as in tests/cases

def pack_stimulus(sample=0, valid=0, sync=0, load=0, head=0, zone=0, rst_n=1):
    return ((sample & 0xFF) | (valid & 1) << 8 | (sync & 1) << 9 | (load & 1) << 10
            | (head & 7) << 11 | (zone & 15) << 14 | (rst_n & 1) << 18)


def unpack_stimulus(word):
    return {
        "sample": to_signed(word & 0xFF, 8),
        "valid": (word >> 8) & 1,
        "sync": (word >> 9) & 1,
        "load": (word >> 10) & 1,
        "head": (word >> 11) & 7,
        "zone": (word >> 14) & 15,
        "rst_n": (word >> 18) & 1,
    }


END_MARKER = 1 << 31


def pack_expected(dec, valid, sync, overlap):
    return dec | valid << 1 | sync << 2 | overlap << 3


# the block

class NpdModel:
    """One call of step() per core_clk cycle. The model starts as if the core
    had just been reset and had seen no sample or strobe since."""

    switch_sample = SWITCH_SAMPLE
    overlap_delay = OVERLAP_DELAY

    def __init__(self, sram, hidden=HIDDEN, loop_lag=LOOP_CYCLES):
        self.sram = sram
        self.hidden = hidden
        self.loop_lag = loop_lag
        self.sets = {}
        self.zero_set = self._decoded(CoefficientSet())

        # A sample is worked through once every strobe that can still change
        # its coefficients has been seen.
        self.process_delay = CANCEL_CYCLES - min(self.switch_sample.values())

        self.cycle = 0
        self.last_reset = -1
        self.sample = []
        self.valid = []
        self.sync = []
        self.tentative = []
        self.oldest = []
        self.unmerged = 0
        self._clear()

    def _decoded(self, coef):
        return coef, coef.ideal()

    def _set(self, index):
        if index not in self.sets:
            self.sets[index] = self._decoded(load_set(self.sram, index))
        return self.sets[index]

    def _clear(self):
        self.path_metric = [0] * STATES
        self.survivor = [0] * STATES
        self.pending = None
        self.loads = []
        self.load_sets = []
        self.last_strobe = None
        self.overlap = 0
        self.overlap_from = None

    def coefficients(self, group, k):
        """(set, ideal values) that sample k reads for one field group."""
        position = bisect_right(self.loads, k - self.switch_sample[group]) - 1
        if position < 0:
            return self.zero_set
        return self.load_sets[position]

    def _window_sample(self, index):
        if index <= self.last_reset:
            return 0
        return self.sample[index]

    def _decisions(self, k):
        origin = k - self.loop_lag
        if origin <= self.last_reset:
            return (0, 0, 0, 0)
        return self.tentative[origin]

    def _process(self, k):
        if k <= self.last_reset:
            self.tentative.append((0, 0, 0, 0))
            self.oldest.append(0)
            return

        hidden_coef, _ = self.coefficients("hidden", k)
        hidden_shift = self.coefficients("hidden_shift", k)[0].hidden_shift
        output_coef, _ = self.coefficients("output", k)
        output_shift = self.coefficients("output_shift", k)[0].output_shift
        ideal = self.coefficients("ideal", k)[1]

        window = [self._window_sample(k + offset) for offset in range(-2, 3)]
        hidden_out = hidden_layer(hidden_coef, hidden_shift, window, self._decisions(k), self.hidden)
        predictions = output_layer(output_coef, output_shift, hidden_out)
        if self.valid[k]:
            metrics = branch_metrics(self.sample[k], ideal, predictions)
        else:
            metrics = [0] * BRANCHES

        self.path_metric, self.survivor = add_compare_select(self.path_metric, self.survivor, metrics)

        best = best_state(self.path_metric)
        column0 = self.survivor[best] & 1
        self.tentative.append(((best >> 2) & 1, (best >> 1) & 1, best & 1, column0))
        self.oldest.append((self.survivor[best] >> (SURVIVOR_DEPTH - 1)) & 1)

        # count of ACS steps whose oldest columns still disagree
        columns = {(s >> (SURVIVOR_DEPTH - 1)) & 1 for s in self.survivor}
        self.unmerged += len(columns) > 1

    def _outputs(self):
        k = self.cycle - LATENCY
        if self.overlap_from is not None and self.overlap_from <= self.cycle:
            self.overlap = 1
            self.overlap_from = None
        if k <= self.last_reset:
            return 0, 0, 0, self.overlap

        # a[k] reaches the oldest survivor column at the ACS of sample k + 26
        decision = self.oldest[k + SURVIVOR_DEPTH + 2] if self.valid[k] else 0
        return decision, self.valid[k], self.sync[k], self.overlap

    def step(self, sample=0, valid=0, sync=0, load=0, head=0, zone=0, rst_n=1):
        """Inputs on the pins in this cycle. Returns what the pins show in this
        cycle: (ldpc_dec, ldpc_valid, ldpc_sync, LOAD_OVERLAP)."""
        outputs = self._outputs()
        n = self.cycle

        # A reset drops every sample up to this cycle, so their window
        # entries, tentative decisions and outputs read as 0 from now on.
        if not rst_n:
            self.sample.append(0)
            self.valid.append(0)
            self.sync.append(0)
            self.last_reset = n
            self._clear()
        else:
            self.sample.append(sample if valid else 0)
            self.valid.append(1 if valid else 0)
            self.sync.append(1 if sync else 0)

            # guard window
            if valid and self.last_strobe is not None and n - self.last_strobe <= GUARD_CYCLES:
                if not self.overlap and self.overlap_from is None:
                    self.overlap_from = n + self.overlap_delay

            # set load, where a strobe up to c + 8 replaces a pending one
            if load:
                self.last_strobe = n
                self.pending = (n, set_number(head, zone))
            if self.pending is not None and n >= self.pending[0] + CANCEL_CYCLES:
                self.loads.append(self.pending[0])
                self.load_sets.append(self._set(self.pending[1]))
                self.pending = None

        k = n - self.process_delay
        if k >= 0:
            self._process(k)

        self.cycle += 1
        return outputs

    def run(self, words):
        """Expected output nibbles for a list of stimulus words."""
        expected = []
        for word in words:
            if word & END_MARKER:
                break
            expected.append(pack_expected(*self.step(**unpack_stimulus(word))))
        return expected
