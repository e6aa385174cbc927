#!/usr/bin/env python3
"""Channel samples, coefficient sets and test cases for calicut_npd."""

import argparse
import math
import random
import sys
from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

import numpy as np

import npd_model as model


# random numbers

class Source:
    """Seeded random numbers built only on random.random(), whose sequence
    Python keeps across versions, so the cases regenerate byte for byte."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low=0.0, high=1.0):
        return low + (high - low) * self.generator.random()

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))

    def bit(self):
        return 1 if self.generator.random() < 0.5 else 0

    def choice(self, values):
        return values[int(self.generator.random() * len(values))]

    def normal(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        return radius * math.cos(2.0 * math.pi * self.generator.random())


# channel

@dataclass(frozen=True)
class Channel:
    target: tuple
    jitter: float        # rms transition jitter, bit periods
    dibit_shift: float   # earlier arrival of a transition that follows another, bit periods
    sigma: float         # rms electronic noise, LSB
    correlation: float   # pole of the electronic noise
    wander: float        # share of the AC-coupling low-pass left in the samples
    corner: float        # AC-coupling time constant, bit periods


ZONE_A = Channel(target=(20, 36, 24, 8), jitter=0.08, dibit_shift=0.15, sigma=6.0,
                 correlation=0.6, wander=0.5, corner=20.0)
ZONE_B = Channel(target=(12, 32, 32, 12), jitter=0.07, dibit_shift=0.12, sigma=5.0,
                 correlation=0.5, wander=0.4, corner=24.0)


def data_bits(source, count, alternating=False):
    """Random NRZ data. With alternating set, runs of 1010... are put in so
    that two survivors stay apart for longer than the survivor depth."""
    bits = []
    while len(bits) < count:
        if alternating and source.uniform() < 0.002:
            first = source.bit()
            bits.extend((first + i) % 2 for i in range(source.integer(32, 96)))
        else:
            bits.append(source.bit())
    return bits[:count]


def channel_samples(channel, bits, source):
    levels = [2 * bit - 1 for bit in bits]
    target = channel.target

    # transition jitter and the shift of the second transition of a dibit
    moved = [0.0] * len(levels)
    for j in range(1, len(levels)):
        if levels[j] != levels[j - 1]:
            delay = channel.jitter * source.normal()
            if j >= 2 and levels[j - 1] != levels[j - 2]:
                delay -= channel.dibit_shift
            moved[j] = delay * (levels[j] - levels[j - 1]) / 2

    samples = []
    electronic = 0.0
    low_pass = 0.0
    gain = math.sqrt(1.0 - channel.correlation ** 2) * channel.sigma
    for n in range(len(levels)):
        signal = 0.0
        media = 0.0
        for i, tap in enumerate(target):
            if n - i >= 0:
                signal += tap * levels[n - i]
                media -= 2.0 * tap * moved[n - i]
        electronic = channel.correlation * electronic + gain * source.normal()
        value = signal + media + electronic - channel.wander * low_pass
        low_pass += (signal + media - low_pass) / channel.corner
        samples.append(max(-128, min(127, math.floor(value + 0.5))))
    return samples


# network in numpy, for fitting

def wrap_round(total, shift):
    total = ((total + 32768) & 0xFFFF) - 32768
    if shift > 0:
        total = total + (1 << (shift - 1))
    return total >> shift


def training_rows(samples, bits):
    """Windows, decision levels, pattern and noise of every sample whose
    window and decisions lie inside the stream."""
    first = model.LOOP_CYCLES + 3
    last = len(samples) - 2
    x = np.array(samples, dtype=np.int64)
    a = np.array(bits, dtype=np.int64)
    index = np.arange(first, last)
    windows = np.stack([x[index + offset] for offset in range(-2, 3)], axis=1)
    decisions = np.stack([2 * a[index - model.LOOP_CYCLES - j] - 1 for j in range(4)], axis=1)
    branch = 8 * a[index] + 4 * a[index - 1] + 2 * a[index - 2] + a[index - 3]
    return windows, decisions, branch >> 1, branch


def hidden_rows(coef, windows, decisions, hidden):
    weights = np.array(coef.sample_weight[:hidden], dtype=np.int64)
    decision_weights = np.array(coef.decision_weight[:hidden], dtype=np.int64)
    bias = np.array(coef.hidden_bias[:hidden], dtype=np.int64)
    total = bias + windows @ weights.T + decisions @ decision_weights.T
    return np.clip(wrap_round(total, coef.hidden_shift), 0, 63)


def output_rows(coef, hidden_out, hidden):
    weights = np.array([row[:hidden] for row in coef.output_weight], dtype=np.int64)
    bias = np.array(coef.output_bias, dtype=np.int64)
    total = bias + hidden_out @ weights.T
    return np.clip(wrap_round(total, coef.output_shift), -128, 127)


# output layer fit

def solve_exact(matrix, vector):
    size = len(vector)
    rows = [[Fraction(int(v)) for v in matrix[i]] + [Fraction(int(vector[i]))] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column and rows[r][column] != 0:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [u - factor * v for u, v in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def fit_output_layer(coef, hidden_out, pattern, noise, hidden):
    """Least squares of the noise on the hidden outputs, one fit per
    pattern, then quantized to the largest shift at which every field fits.
    The normal equations are summed in integers and solved in fractions, so
    the result does not depend on the floating-point library."""
    solutions = []
    for m in range(model.OUTPUTS):
        chosen = pattern == m
        rows = np.hstack([np.ones((int(chosen.sum()), 1), dtype=np.int64), hidden_out[chosen]])
        gram = rows.T @ rows
        # A light ridge keeps weights of nearly idle neurons from blowing up.
        ridge = int(chosen.sum()) // 4
        for n in range(1, hidden + 1):
            gram[n, n] += ridge
        solutions.append(solve_exact(gram, rows.T @ noise[chosen]))

    shift = 0
    for candidate in range(15, -1, -1):
        weights_fit = all(abs(s[n]) * 2 ** candidate <= Fraction(63, 2)
                          for s in solutions for n in range(1, hidden + 1))
        biases_fit = all(abs(s[0]) * 2 ** candidate <= Fraction(1023, 2) for s in solutions)
        if weights_fit and biases_fit:
            shift = candidate
            break

    coef.output_shift = shift
    for m, solution in enumerate(solutions):
        coef.output_bias[m] = max(-512, min(511, round_half_up(solution[0] * 2 ** shift)))
        for n in range(hidden):
            coef.output_weight[m][n] = max(-32, min(31, round_half_up(solution[n + 1] * 2 ** shift)))


def hidden_candidate(source, windows, hidden):
    """Random hidden layer. The center tap stays 0, because a prediction
    that follows x[k] takes the same error out of every branch."""
    coef = model.CoefficientSet()
    for n in range(model.HIDDEN_MAX):
        coef.sample_weight[n] = [0 if i == 2 else source.integer(-31, 31) for i in range(model.TAPS)]
        coef.decision_weight[n] = [source.integer(-31, 31) for _ in range(model.DECISIONS)]
        coef.hidden_bias[n] = source.integer(-512, 511)
    weights = np.array(coef.sample_weight[:hidden], dtype=np.int64)
    spread = float((windows @ weights.T).std(axis=0).max())
    coef.hidden_shift = max(0, min(15, round(math.log2(spread / 16.0))))
    return coef


def fit_set(channel, seed, hidden=model.HIDDEN, candidates=8, length=40000):
    """Coefficient set for a channel: the best of several random hidden
    layers, each with its output layer fitted, by residual noise power."""
    source = Source(seed)
    bits = data_bits(source, length)
    samples = channel_samples(channel, bits, source)
    windows, decisions, pattern, branch = training_rows(samples, bits)
    ideal = np.array(zero_prediction_set(channel).ideal(), dtype=np.int64)
    noise = windows[:, 2] - ideal[branch]

    best = None
    for _ in range(candidates):
        coef = hidden_candidate(source, windows, hidden)
        coef.target = list(channel.target)
        hidden_out = hidden_rows(coef, windows, decisions, hidden)
        fit_output_layer(coef, hidden_out, pattern, noise, hidden)
        predictions = output_rows(coef, hidden_out, hidden)
        residual = int(((noise - predictions[np.arange(len(pattern)), pattern]) ** 2).sum())
        if best is None or residual < best[0]:
            best = (residual, coef)
    return best[1]


def zero_prediction_set(channel):
    coef = model.CoefficientSet()
    coef.target = list(channel.target)
    return coef


def random_set(source, shifts=None, target=None):
    """Full-range random set, for cases that stress the arithmetic."""
    coef = model.CoefficientSet()
    for n in range(model.HIDDEN_MAX):
        coef.sample_weight[n] = [source.integer(-32, 31) for _ in range(model.TAPS)]
        coef.decision_weight[n] = [source.integer(-32, 31) for _ in range(model.DECISIONS)]
        coef.hidden_bias[n] = source.integer(-512, 511)
    for m in range(model.OUTPUTS):
        coef.output_weight[m] = [source.integer(-32, 31) for _ in range(model.HIDDEN_MAX)]
        coef.output_bias[m] = source.integer(-512, 511)
    coef.hidden_shift, coef.output_shift = shifts if shifts else (source.integer(5, 9), source.integer(2, 6))
    coef.target = list(target) if target else [source.integer(-64, 63) for _ in range(4)]
    return coef


# stimulus

class Stimulus:
    def __init__(self, source):
        self.source = source
        self.words = []

    def _garbage(self):
        # Samples, head and zone carry noise whenever they are not meant to be read.
        return {"sample": self.source.integer(-128, 127), "head": self.source.integer(0, 7),
                "zone": self.source.integer(0, 15)}

    def idle(self, cycles):
        for _ in range(cycles):
            self.words.append(model.pack_stimulus(**self._garbage()))

    def reset(self, cycles, valid=0, sample=None, set_index=None):
        for _ in range(cycles):
            fields = self._garbage()
            if sample is not None:
                fields["sample"] = sample
            if set_index is not None:
                fields["head"], fields["zone"] = divmod(set_index, 16)
            load = 1 if set_index is not None else 0
            self.words.append(model.pack_stimulus(valid=valid, load=load, rst_n=0, **fields))

    def strobe(self, set_index, sample=None):
        fields = self._garbage()
        fields["head"], fields["zone"] = divmod(set_index, 16)
        if sample is None:
            self.words.append(model.pack_stimulus(load=1, **fields))
        else:
            fields["sample"] = sample
            self.words.append(model.pack_stimulus(valid=1, load=1, **fields))

    def samples(self, values, sector=None):
        for i, value in enumerate(values):
            sync = 1 if sector and i % sector == 0 else 0
            self.words.append(model.pack_stimulus(sample=value, valid=1, sync=sync))

    def cycle(self):
        return len(self.words)


def write_case(folder, sram, words, hidden=model.HIDDEN):
    folder.mkdir(parents=True, exist_ok=True)
    block = model.NpdModel(sram, hidden)
    expected = block.run(words)
    with open(folder / "sram.hex", "w") as out:
        for memory in range(model.SRAMS):
            for word in sram[memory]:
                out.write(f"{word:032x}\n")
    with open(folder / "stimulus.hex", "w") as out:
        for word in words:
            out.write(f"{word:08x}\n")
        out.write(f"{model.END_MARKER:08x}\n")
    with open(folder / "expected.hex", "w") as out:
        for value in expected:
            out.write(f"{value:02x}\n")
    return expected, block.unmerged


# cases

SECTOR = 4096
FLUSH = model.LATENCY + 8
SETTLE = model.GUARD_CYCLES + 4

SET_A = 16 * 2 + 5
SET_B = 16 * 5 + 11


def case_noisy(hidden):
    source = Source(101)
    sram = model.empty_sram()
    model.store_set(sram, SET_A, fit_set(ZONE_A, 1, hidden))
    model.store_set(sram, SET_B, fit_set(ZONE_B, 2, hidden))

    stimulus = Stimulus(source)
    stimulus.reset(4)
    stimulus.idle(12)
    stimulus.strobe(SET_A)
    stimulus.idle(SETTLE)
    bits = data_bits(source, 3 * SECTOR, alternating=True)
    stimulus.samples(channel_samples(ZONE_A, bits, source), SECTOR)

    # strobe in the first gap cycle
    stimulus.strobe(SET_B)
    stimulus.idle(40)
    bits = data_bits(source, 2 * SECTOR, alternating=True)
    stimulus.samples(channel_samples(ZONE_B, bits, source), SECTOR)
    stimulus.idle(FLUSH)
    return sram, stimulus.words


def case_overlap(hidden):
    source = Source(202)
    sets = {16 * 0 + 1: random_set(source, target=ZONE_A.target),
            16 * 3 + 7: random_set(source),
            16 * 7 + 15: random_set(source)}
    sram = model.empty_sram()
    for index, coef in sets.items():
        model.store_set(sram, index, coef)
    first, second, third = sets

    stimulus = Stimulus(source)

    def stream(count):
        stimulus.samples(channel_samples(ZONE_A, data_bits(source, count), source))

    def start():
        if stimulus.cycle():
            stimulus.idle(FLUSH)
        stimulus.reset(3)
        stimulus.strobe(first)
        stimulus.idle(SETTLE)
        stream(300)

    # no overlap: valid samples in the strobe cycle and from c + 17
    start()
    stimulus.strobe(second, sample=source.integer(-128, 127))
    stimulus.idle(model.GUARD_CYCLES)
    stream(300)

    # one valid sample at c + 16, then at c + 1
    for offset in (model.GUARD_CYCLES, 1):
        start()
        stimulus.strobe(second)
        stimulus.idle(offset - 1)
        stream(1)
        stimulus.idle(model.GUARD_CYCLES - offset)
        stream(300)

    # a second strobe extends the window
    start()
    stimulus.strobe(second)
    stimulus.idle(11)
    stimulus.strobe(third)
    stimulus.idle(15)
    stream(300)

    # Samples run on through single strobes and through pairs at c + 1,
    # c + 8 and c + 9, so every field switch and cancel is seen many times.
    start()
    sets = [second, third, first]
    for event in range(48):
        stream(source.integer(30, 60))
        stimulus.strobe(sets[event % 3], sample=source.integer(-128, 127))
        gap = source.choice((0, 1, 8, 9))
        if gap:
            stream(gap - 1)
            stimulus.strobe(sets[(event + 2) % 3], sample=source.integer(-128, 127))
    stream(300)

    stimulus.idle(FLUSH)
    return sram, stimulus.words


def case_reset(hidden):
    source = Source(303)
    sram = model.empty_sram()
    model.store_set(sram, SET_A, fit_set(ZONE_A, 3, hidden))
    model.store_set(sram, SET_B, random_set(source, target=ZONE_A.target))

    stimulus = Stimulus(source)
    samples = channel_samples(ZONE_A, data_bits(source, 3 * SECTOR, alternating=True), source)

    # strobe in the first cycle after reset, one-cycle reset in mid-sector
    stimulus.reset(4)
    stimulus.strobe(SET_A)
    stimulus.idle(SETTLE)
    stimulus.samples(samples[:2000], SECTOR)
    stimulus.reset(1, valid=1, sample=samples[2000])
    stimulus.samples(samples[2001:SECTOR])

    # load in the first gap cycle, then a reset in mid-sector with a strobe
    # in the first cycle after it, as the samples go on
    stimulus.strobe(SET_A)
    stimulus.idle(SETTLE)
    stimulus.samples(samples[SECTOR:SECTOR + 3000], SECTOR)
    stimulus.reset(1, valid=1, sample=samples[SECTOR + 3000])
    stimulus.strobe(SET_B, sample=samples[SECTOR + 3001])
    stimulus.samples(samples[SECTOR + 3002:2 * SECTOR])
    stimulus.idle(FLUSH)

    # Reset while a load is pending, at the write edge and one cycle after.
    # The samples wait until c + 17, because whether a reset also ends the
    # guard window of the strobe is left open.
    for delay in (4, 9, 10):
        stimulus.strobe(SET_A)
        stimulus.idle(delay - 1)
        stimulus.reset(2)
        stimulus.idle(model.GUARD_CYCLES - delay - 1)
        stimulus.samples(channel_samples(ZONE_A, data_bits(source, 200), source))
        stimulus.idle(FLUSH)

    # strobe and valid samples inside a long reset are ignored
    stimulus.strobe(SET_A)
    stimulus.idle(SETTLE)
    stimulus.reset(3, valid=1)
    stimulus.reset(1, valid=1, set_index=SET_B)
    stimulus.samples(channel_samples(ZONE_A, data_bits(source, 200), source))
    stimulus.idle(FLUSH)

    # a sector after a clean load
    stimulus.strobe(SET_B)
    stimulus.idle(SETTLE)
    stimulus.samples(samples[2 * SECTOR:], SECTOR)
    stimulus.idle(FLUSH)
    return sram, stimulus.words


def extreme_sets(source):
    top = model.CoefficientSet(
        sample_weight=[[31] * 5 for _ in range(8)],
        decision_weight=[[-32] * 4 for _ in range(8)],
        hidden_bias=[511] * 8,
        output_weight=[[31] * 8 for _ in range(8)],
        output_bias=[511] * 8,
        hidden_shift=0, output_shift=0,
        target=[-128, -128, -128, -128])
    bottom = model.CoefficientSet(
        sample_weight=[[-32] * 5 for _ in range(8)],
        decision_weight=[[31] * 4 for _ in range(8)],
        hidden_bias=[-512] * 8,
        output_weight=[[-32] * 8 for _ in range(8)],
        output_bias=[-512] * 8,
        hidden_shift=15, output_shift=15,
        target=[127, 127, -128, -128])

    # Hidden shift 15 with sums that reach 16,384 exactly: neuron 0 sees
    # 31 times the window sum plus 16, so a window sum of 528 lands on it.
    rounding = random_set(source, shifts=(15, 0), target=[127, -128, 127, -128])
    for n in range(8):
        rounding.sample_weight[n] = [31] * 5
        rounding.decision_weight[n] = [0] * 4
        rounding.hidden_bias[n] = 16 - 31 * n
    for m in range(8):
        rounding.output_weight[m] = [source.choice((-32, 31)) for _ in range(8)]
        rounding.output_bias[m] = source.choice((-512, 511, 0))

    mixed = []
    for shifts in ((0, 15), (15, 15), (1, 14), (14, 1)):
        coef = random_set(source, shifts=shifts)
        for n in range(8):
            coef.sample_weight[n] = [source.choice((-32, 31, source.integer(-32, 31))) for _ in range(5)]
            coef.decision_weight[n] = [source.choice((-32, 31)) for _ in range(4)]
            coef.hidden_bias[n] = source.choice((-512, 511, source.integer(-512, 511)))
        for m in range(8):
            coef.output_weight[m] = [source.choice((-32, 31, source.integer(-32, 31))) for _ in range(8)]
            coef.output_bias[m] = source.choice((-512, 511))
        coef.target = [source.choice((-128, 127, source.integer(-128, 127))) for _ in range(4)]
        mixed.append(coef)
    return [top, bottom, rounding] + mixed


def extreme_samples(source, count):
    samples = []
    while len(samples) < count:
        kind = source.integer(0, 4)
        length = source.integer(20, 200)
        if kind == 0:
            samples.extend([source.choice((-128, 127))] * length)
        elif kind == 1:
            samples.extend(source.choice((-128, 127)) for _ in range(length))
        elif kind == 2:
            samples.extend(source.integer(-128, 127) for _ in range(length))
        elif kind == 3:
            samples.extend(channel_samples(ZONE_A, data_bits(source, length), source))
        else:
            # windows that sum to 527, 528 and 529
            for total in (527, 528, 529):
                samples.extend([127, 127, 127, 127, total - 508, -128, -128])
    return samples[:count]


def case_extremes(hidden):
    source = Source(404)
    sets = extreme_sets(source)
    sram = model.empty_sram()
    indices = [16 * (i % 8) + (3 * i + 2) % 16 for i in range(len(sets))]
    for index, coef in zip(indices, sets):
        model.store_set(sram, index, coef)

    stimulus = Stimulus(source)
    stimulus.reset(4)
    for index in indices:
        stimulus.strobe(index)
        stimulus.idle(SETTLE)
        stimulus.samples(extreme_samples(source, 1400), 1400)
        stimulus.idle(source.integer(1, 30))
    stimulus.idle(FLUSH)
    return sram, stimulus.words


CASES = {
    "noisy": case_noisy,
    "overlap": case_overlap,
    "reset": case_reset,
    "extremes": case_extremes,
}


# error rate

def detect(sram, set_index, samples, hidden):
    stimulus = [model.pack_stimulus(rst_n=0)] * 4
    stimulus.append(model.pack_stimulus(load=1, head=set_index // 16, zone=set_index % 16))
    stimulus += [model.pack_stimulus()] * SETTLE
    stimulus += [model.pack_stimulus(sample=x, valid=1) for x in samples]
    stimulus += [model.pack_stimulus()] * FLUSH
    expected = model.NpdModel(sram, hidden).run(stimulus)
    return [value & 1 for value in expected if value & 2]


def error_rates(channel, fit_seed, test_seed, length, hidden):
    sram = model.empty_sram()
    model.store_set(sram, 0, zero_prediction_set(channel))
    model.store_set(sram, 1, fit_set(channel, fit_seed, hidden))
    source = Source(test_seed)
    bits = data_bits(source, length)
    samples = channel_samples(channel, bits, source)
    counts = []
    for set_index in (0, 1):
        decided = detect(sram, set_index, samples, hidden)
        counts.append(sum(d != b for d, b in zip(decided, bits)))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, help="write every case folder under this path")
    parser.add_argument("--only", nargs="*", choices=sorted(CASES), help="cases to write")
    parser.add_argument("--ber", type=int, metavar="BITS", help="error rates with and without predictions")
    parser.add_argument("--hidden", type=int, default=model.HIDDEN)
    args = parser.parse_args()

    if args.cases:
        for name in args.only or CASES:
            sram, words = CASES[name](args.hidden)
            expected, unmerged = write_case(args.cases / name, sram, words, args.hidden)
            decided = sum(1 for value in expected if value & 2)
            print(f"{name}: {len(words)} cycles, {decided} decisions, "
                  f"{unmerged} with unmerged oldest survivor columns")

    if args.ber:
        for name, channel, seeds in (("zone A", ZONE_A, (1, 11)), ("zone B", ZONE_B, (2, 12))):
            zero, fitted = error_rates(channel, *seeds, args.ber, args.hidden)
            print(f"{name}: {args.ber} bits, predictions 0: {zero} errors ({zero / args.ber:.2e}), "
                  f"fitted set: {fitted} errors ({fitted / args.ber:.2e})")

    if not (args.cases or args.ber):
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
