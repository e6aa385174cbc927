"""Unit tests of the reference model, and fault checks of the test cases."""

import re
from pathlib import Path

import pytest

import npd_channel as channel
import npd_model as model
from npd_model import NpdModel

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# rounding

def check_rounding(round_shift):
    cases = [
        (5, 0, 5), (-7, 0, -7),
        (3, 1, 2), (1, 1, 1), (-1, 1, 0), (-3, 1, -1),
        (24, 4, 2), (23, 4, 1),
        (16384, 15, 1), (16383, 15, 0), (-16384, 15, 0), (-16385, 15, -1),
        (32767, 15, 1), (-32768, 15, -1),
    ]
    for total, shift, expected in cases:
        assert round_shift(total, shift) == expected, (total, shift)


def round_shift_16_bits(total, shift):
    if shift > 0:
        total = model.wrap_sum(total + (1 << (shift - 1)))
    return total >> shift


def test_rounding():
    check_rounding(model.round_shift)


def test_rounding_check_catches_16_bit_add():
    with pytest.raises(AssertionError):
        check_rounding(round_shift_16_bits)


# network

def test_decision_weight_sign():
    coef = model.CoefficientSet()
    coef.decision_weight[0] = [-32, 0, 0, 0]
    assert model.hidden_layer(coef, 0, [0] * 5, (0, 0, 0, 0), 1) == [32]
    assert model.hidden_layer(coef, 0, [0] * 5, (1, 0, 0, 0), 1) == [0]


def test_hidden_sum_at_shift_15():
    coef = model.CoefficientSet()
    coef.sample_weight[0] = [31] * 5
    coef.hidden_bias[0] = 16
    # 16 + 31 * 528 = 16,384
    assert model.hidden_layer(coef, 15, [127, 127, 127, 127, 20], (0,) * 4, 1) == [1]
    assert model.hidden_layer(coef, 15, [127, 127, 127, 127, 19], (0,) * 4, 1) == [0]


def test_hidden_saturation():
    coef = model.CoefficientSet()
    coef.hidden_bias[0] = 64
    coef.hidden_bias[1] = -1
    coef.hidden_bias[2] = 63
    assert model.hidden_layer(coef, 0, [0] * 5, (0,) * 4, 3) == [63, 0, 63]


def test_output_layer():
    coef = model.CoefficientSet()
    coef.output_weight = [[-32] * 8 for _ in range(8)]
    coef.output_bias = [-512] * 8
    # -512 - 32 * 63 * 6 = -12,608
    assert model.output_layer(coef, 0, [63] * 6) == [-128] * 8
    assert model.output_layer(coef, 7, [63] * 6) == [-98] * 8
    coef.output_weight = [[31] * 8 for _ in range(8)]
    coef.output_bias = [511] * 8
    assert model.output_layer(coef, 0, [63] * 6) == [127] * 8


def test_ideal_values():
    coef = model.CoefficientSet(target=[20, 36, 24, 8])
    ideal = coef.ideal()
    assert ideal[0] == -88
    assert ideal[15] == 88
    assert ideal[0b1010] == 0
    assert ideal[0b1100] == 24


def test_branch_metric():
    assert model.branch_metric(15) == 0
    assert model.branch_metric(16) == 1
    assert model.branch_metric(-16) == 1
    assert model.branch_metric(255) == 254
    assert model.branch_metric(-255) == 254
    assert model.branch_metric(256) == 255
    assert model.branch_metric(-767) == 255


def test_branch_uses_prediction_of_next_state():
    ideal = [0] * 16
    predictions = [0, 0, 0, 0, 0, 0, 0, 40]
    metrics = model.branch_metrics(40, ideal, predictions)
    assert metrics[14] == 0 and metrics[15] == 0
    assert metrics[13] == 6


# detector

def test_modulo_compare():
    assert not model.survivor_is_upper(2040, 5)
    assert model.survivor_is_upper(5, 2040)
    assert not model.survivor_is_upper(7, 7)
    assert model.survivor_is_upper(1023, 0)


def test_acs():
    path_metric = [10, 3, 7, 7, 2040, 0, 1, 1]
    survivor = [0, 1 << 22, 0, 0, 0, 0, 0, 0]
    metrics = [0] * 16
    metrics[2] = 5
    metrics[3] = 5
    metric, column = model.add_compare_select(path_metric, survivor, metrics)
    # States 2 and 6 compare 2040 with 0 and keep 2040, which lies below 0.
    assert metric == [3, 12, 2040, 1, 3, 7, 2040, 1]
    assert column == [(1 << 23) | 1, 0, 0, 0, (1 << 23) | 1, 0, 0, 0]


def test_acs_tie_goes_to_lower_predecessor():
    metric, column = model.add_compare_select([4] * 8, [0] * 8, [0] * 16)
    assert metric == [4] * 8 and column == [0] * 8


def test_best_state():
    assert model.best_state([5, 3, 3, 9, 9, 9, 9, 9]) == 1
    assert model.best_state([0, 2047, 5, 5, 5, 5, 5, 5]) == 1
    assert model.best_state([7] * 8) == 0
    assert model.best_state([2040, 10, 20, 30, 2041, 5, 6, 7]) == 0


# set map

def test_pack_unpack():
    source = channel.Source(7)
    coef = channel.random_set(source)
    assert model.unpack_set(model.pack_set(coef)) == coef
    sram = model.empty_sram()
    model.store_set(sram, 37, coef)
    assert model.load_set(sram, 37) == coef
    assert model.load_set(sram, 36) == model.CoefficientSet()


def test_field_positions():
    coef = model.CoefficientSet()
    coef.sample_weight[1][0] = -1
    coef.hidden_bias[7] = -512
    coef.output_weight[7][7] = 1
    coef.output_bias[0] = 3
    coef.output_shift = 15
    coef.target[3] = -128
    sram = model.empty_sram()
    model.store_set(sram, 37, coef)
    assert sram[0][74] == 0x3F << 30
    assert sram[0][75] == 0
    assert sram[1][74] == 0
    assert sram[1][75] == 0x200 << 118
    assert sram[2][74] == 0 and sram[2][75] == 0
    assert sram[3][74] == 1 << 122
    assert sram[3][75] == (0x80 << 112) | (0xF << 84) | 3


def test_range_check():
    coef = model.CoefficientSet()
    coef.sample_weight[0][0] = 32
    with pytest.raises(ValueError):
        model.pack_set(coef)


def test_constants_match_package():
    text = (ROOT / "rtl" / "npd_pkg.sv").read_text()
    values = dict(re.findall(r"localparam int (\w+) = (\d+);", text))
    names = {
        "HIDDEN": model.HIDDEN, "HIDDEN_MAX": model.HIDDEN_MAX, "SURVIVOR_DEPTH": model.SURVIVOR_DEPTH,
        "LATENCY": model.LATENCY, "LOOP_CYCLES": model.LOOP_CYCLES,
        "LOAD_GUARD_CYCLES": model.GUARD_CYCLES, "PATH_METRIC_BITS": model.PATH_METRIC_BITS,
        "NORTH_DECISION_WEIGHT": model.NORTH_DECISION_WEIGHT, "NORTH_HIDDEN_BIAS": model.NORTH_HIDDEN_BIAS,
        "SOUTH_OUTPUT_BIAS": model.SOUTH_OUTPUT_BIAS, "SOUTH_HIDDEN_SHIFT": model.SOUTH_HIDDEN_SHIFT,
        "SOUTH_OUTPUT_SHIFT": model.SOUTH_OUTPUT_SHIFT, "SOUTH_TARGET": model.SOUTH_TARGET,
    }
    for name, value in names.items():
        assert int(values[name]) == value, name


# load timing

def stepped(strobes, cycles=60, resets=()):
    sram = model.empty_sram()
    for index in (1, 2, 3):
        coef = model.CoefficientSet(target=[index, 0, 0, 0])
        model.store_set(sram, index, coef)
    block = NpdModel(sram)
    for n in range(cycles):
        block.step(load=n in strobes, zone=strobes.get(n, 0), rst_n=n not in resets)
    return block


def loaded(block, group, k):
    return block.coefficients(group, k)[0].target[0]


def test_switch_samples():
    block = stepped({10: 1})
    table = {"hidden": 7, "hidden_shift": 5, "output": 4, "output_shift": 2, "ideal": 2}
    for group, first in table.items():
        assert loaded(block, group, 10 + first - 1) == 0, group
        assert loaded(block, group, 10 + first) == 1, group


def test_strobe_at_c_plus_8_cancels():
    block = stepped({10: 1, 18: 2})
    assert loaded(block, "hidden", 17) == 0
    assert loaded(block, "hidden", 24) == 0
    assert loaded(block, "hidden", 25) == 2
    assert all(loaded(block, "output_shift", k) != 1 for k in range(60))


def test_strobe_at_c_plus_9_writes_twice():
    block = stepped({10: 1, 19: 2})
    assert loaded(block, "hidden", 17) == 1
    assert loaded(block, "hidden", 25) == 1
    assert loaded(block, "hidden", 26) == 2
    assert loaded(block, "ideal", 12) == 1
    assert loaded(block, "ideal", 21) == 2


def test_reset_aborts_pending_load():
    block = stepped({10: 1}, resets={19})
    assert all(loaded(block, "ideal", k) == 0 for k in range(20, 60))


# pins

def run_pins(cycles):
    block = NpdModel(model.empty_sram())
    return [block.step(**inputs) for inputs in cycles]


def test_latency():
    cycles = [dict(rst_n=0)] * 3 + [{}] * 100
    cycles[10] = dict(sample=50, valid=1, sync=1)
    cycles[11] = dict(sample=-50, valid=1)
    outputs = run_pins(cycles)
    valid = [n for n, out in enumerate(outputs) if out[1]]
    sync = [n for n, out in enumerate(outputs) if out[2]]
    assert valid == [49, 50]
    assert sync == [49]


def test_reset_drops_samples_in_flight():
    cycles = [dict(sample=1, valid=1)] * 100
    cycles[40] = dict(sample=1, valid=1, rst_n=0)
    outputs = run_pins(cycles)
    valid = [n for n, out in enumerate(outputs) if out[1]]
    assert valid == list(range(39, 41)) + list(range(80, 100))


def overlap_cycles(offset):
    cycles = [dict(rst_n=0)] * 3 + [{}] * 40
    cycles[10] = dict(load=1, sample=9, valid=1)
    cycles[10 + offset] = dict(sample=9, valid=1)
    return [out[3] for out in run_pins(cycles)]


def test_load_overlap_window():
    assert not any(overlap_cycles(17))
    flag = overlap_cycles(1)
    assert flag.index(1) == 13
    assert all(flag[13:])
    assert overlap_cycles(16).index(1) == 28


def test_load_overlap_cleared_by_reset():
    cycles = [dict(rst_n=0)] * 3 + [{}] * 40
    cycles[10] = dict(load=1)
    cycles[12] = dict(valid=1)
    cycles[20] = dict(rst_n=0)
    flag = [out[3] for out in run_pins(cycles)]
    assert flag[20] == 1 and not any(flag[21:])


# cases

CASE_NAMES = sorted(channel.CASES)


def read_case(name):
    folder = CASES / name
    words = [int(line, 16) for line in (folder / "stimulus.hex").read_text().split()]
    expected = [int(line, 16) for line in (folder / "expected.hex").read_text().split()]
    sram = model.empty_sram()
    for index, line in enumerate((folder / "sram.hex").read_text().split()):
        sram[index // model.SRAM_WORDS][index % model.SRAM_WORDS] = int(line, 16)
    return sram, words, expected


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_regenerate(name, tmp_path):
    sram, words = channel.CASES[name](model.HIDDEN)
    channel.write_case(tmp_path, sram, words)
    for file in ("sram.hex", "stimulus.hex", "expected.hex"):
        assert (tmp_path / file).read_bytes() == (CASES / name / file).read_bytes(), file


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_format(name):
    lines = {file: (CASES / name / file).read_text().splitlines()
             for file in ("sram.hex", "stimulus.hex", "expected.hex")}
    assert len(lines["sram.hex"]) == 1024
    assert {len(line) for line in lines["sram.hex"]} == {32}
    assert {len(line) for line in lines["stimulus.hex"]} == {8}
    assert {len(line) for line in lines["expected.hex"]} == {2}

    _, words, expected = read_case(name)
    assert words[-1] == model.END_MARKER
    assert len(expected) == len(words) - 1
    assert all(not word >> 19 for word in words[:-1])
    assert all(not word >> 18 & 1 for word in words[:3])


def test_fitted_set_lowers_error_rate():
    zero, fitted = channel.error_rates(channel.ZONE_A, 1, 11, 20000, model.HIDDEN)
    assert zero > 200
    assert fitted < 0.6 * zero


# Each fault is a plausible slip in the RTL. A case catches it when the
# faulty model disagrees with expected.hex somewhere.

def faulty_hidden(low, high):
    def hidden_layer(coef, shift, window, decisions, hidden=model.HIDDEN):
        outputs = []
        for n in range(hidden):
            total = coef.hidden_bias[n]
            total += sum(w * x for w, x in zip(coef.sample_weight[n], window))
            total += sum(w if d else -w for w, d in zip(coef.decision_weight[n], decisions))
            outputs.append(min(high, max(low, model.round_shift(model.wrap_sum(total), shift))))
        return outputs
    return hidden_layer


def wrapping_output(coef, shift, hidden_out):
    predictions = []
    for m in range(model.OUTPUTS):
        total = coef.output_bias[m] + sum(w * h for w, h in zip(coef.output_weight[m], hidden_out))
        predictions.append(model.to_signed(model.round_shift(model.wrap_sum(total), shift), 8))
    return predictions


def faulty_acs(upper):
    def add_compare_select(path_metric, survivor, metrics):
        next_metric, next_survivor = [], []
        for q in range(model.STATES):
            lower = 2 * (q % 4)
            candidate0 = (path_metric[lower] + metrics[2 * q]) % 2048
            candidate1 = (path_metric[lower + 1] + metrics[2 * q + 1]) % 2048
            pick = upper(candidate0, candidate1)
            next_metric.append(candidate1 if pick else candidate0)
            next_survivor.append(((survivor[lower + pick] << 1) | pick) & model.SURVIVOR_MASK)
        return next_metric, next_survivor
    return add_compare_select


def modulo_below(a, b):
    return (a - b) % 2048 >= 1024


def faulty_best(below):
    def best_state(path_metric):
        best = 0
        for state in range(1, model.STATES):
            if below(path_metric[state], path_metric[best]):
                best = state
        return best
    return best_state


class InvalidMetrics(NpdModel):
    def _process(self, k):
        keep = self.valid[k]
        self.valid[k] = 1
        super()._process(k)
        self.valid[k] = keep


class InvalidSamples(NpdModel):
    def step(self, sample=0, valid=0, sync=0, load=0, head=0, zone=0, rst_n=1):
        outputs = super().step(sample, valid, sync, load, head, zone, rst_n)
        if rst_n:
            self.sample[-1] = sample
        return outputs


class LateSelection(NpdModel):
    def _outputs(self):
        decision, valid, sync, overlap = super()._outputs()
        if valid:
            decision = self.oldest[self.cycle - model.LATENCY + model.SURVIVOR_DEPTH + 3]
        return decision, valid, sync, overlap


class ReversedDecisions(NpdModel):
    def _decisions(self, k):
        return tuple(reversed(super()._decisions(k)))


class InvertedDecisions(NpdModel):
    def _decisions(self, k):
        return tuple(1 - bit for bit in super()._decisions(k))


def keeping(*names):
    class Keeping(NpdModel):
        def _clear(self):
            kept = {name: getattr(self, name) for name in names if hasattr(self, name)}
            super()._clear()
            self.__dict__.update(kept)
    return Keeping


class GuardFromStrobeCycle(NpdModel):
    def step(self, sample=0, valid=0, sync=0, load=0, head=0, zone=0, rst_n=1):
        if rst_n and load and valid and self.overlap_from is None and not self.overlap:
            self.overlap_from = self.cycle + self.overlap_delay
        return super().step(sample, valid, sync, load, head, zone, rst_n)


class StrobeInReset(NpdModel):
    def step(self, sample=0, valid=0, sync=0, load=0, head=0, zone=0, rst_n=1):
        outputs = super().step(sample, valid, sync, load, head, zone, rst_n)
        if not rst_n and load:
            self.pending = (self.cycle - 1, model.set_number(head, zone))
        return outputs


def shifted_switch(group, delta):
    switch = dict(model.SWITCH_SAMPLE)
    switch[group] += delta
    return type("Switch", (NpdModel,), {"switch_sample": switch})


def lag(value):
    return lambda sram: NpdModel(sram, loop_lag=value)


def overlap_delay(value):
    return type("Overlap", (NpdModel,), {"overlap_delay": value})


ALL = CASE_NAMES
RESET = ["reset"]
OVERLAP = ["overlap"]
EXTREMES = ["extremes"]
TRAFFIC = ["noisy", "overlap", "reset"]

FAULTS = {
    "round_16_bits": ({"round_shift": round_shift_16_bits}, None, EXTREMES),
    "round_down": ({"round_shift": lambda total, shift: total >> shift}, None, ALL),
    "no_relu": ({"hidden_layer": faulty_hidden(-64, 63)}, None, ALL),
    "hidden_unsaturated": ({"hidden_layer": faulty_hidden(0, 1 << 20)}, None, EXTREMES),
    "prediction_wraps": ({"output_layer": wrapping_output}, None, ["extremes", "overlap"]),
    "metric_saturates_above_256": ({"branch_metric": lambda e: 255 if abs(e) > 256 else (e * e) >> 8},
                                   None, EXTREMES),
    "acs_plain_compare": ({"add_compare_select": faulty_acs(lambda c0, c1: c1 < c0)},
                          None, ["extremes", "overlap", "reset"]),
    "acs_tie_to_upper": ({"add_compare_select": faulty_acs(lambda c0, c1: not modulo_below(c0, c1))},
                         None, ALL),
    "best_plain_compare": ({"best_state": faulty_best(lambda a, b: a < b)}, None, ["extremes", "reset"]),
    "best_tie_to_upper": ({"best_state": faulty_best(lambda a, b: not modulo_below(b, a))},
                          None, ALL),
    "metrics_of_invalid_samples": ({}, InvalidMetrics, ALL),
    "invalid_samples_in_window": ({}, InvalidSamples, ["noisy", "overlap"]),
    "late_selection": ({}, LateSelection, ALL),
    "decisions_reversed": ({}, ReversedDecisions, TRAFFIC),
    "decisions_inverted": ({}, InvertedDecisions, TRAFFIC),
    "reset_keeps_coefficients": ({}, keeping("loads", "load_sets"), RESET),
    "reset_keeps_pending_load": ({}, keeping("pending"), RESET),
    "reset_keeps_overlap": ({}, keeping("overlap", "overlap_from", "last_strobe"), ["overlap", "reset"]),
    "strobe_in_reset": ({}, StrobeInReset, RESET),
    "guard_from_strobe_cycle": ({}, GuardFromStrobeCycle, ["overlap", "reset"]),
    "head_and_zone_swapped": ({"set_number": lambda head, zone: 8 * zone + head}, None, ALL),
    "odd_and_even_words_swapped": ({"slice_address": lambda s, j: (j // 2, 2 * s + 1 - j % 2)}, None, ALL),
    "cancel_up_to_c_plus_7": ({"CANCEL_CYCLES": 7}, None, OVERLAP),
    "cancel_up_to_c_plus_9": ({"CANCEL_CYCLES": 9}, None, OVERLAP),
    "guard_15_cycles": ({"GUARD_CYCLES": 15}, None, OVERLAP),
    "guard_17_cycles": ({"GUARD_CYCLES": 17}, None, OVERLAP),
    "overlap_delay_1": ({}, overlap_delay(1), ["overlap", "reset"]),
}
# Fields of neurons N and above are stored but never read.
if model.HIDDEN < model.HIDDEN_MAX:
    FAULTS["reads_unused_neurons"] = ({}, lambda sram: NpdModel(sram, hidden=model.HIDDEN_MAX),
                                      ["extremes", "overlap", "reset"])
for value in (10, 11, 13, 14):
    FAULTS[f"loop_lag_{value}"] = ({}, lag(value), TRAFFIC)
for group in model.SWITCH_SAMPLE:
    for delta in (-1, 1):
        FAULTS[f"{group}_switch_{delta:+d}"] = ({}, shifted_switch(group, delta), OVERLAP)

FAULT_PAIRS = [(fault, name) for fault, (_, _, names) in FAULTS.items() for name in names]


def first_mismatch(block, words, expected):
    for n, word in enumerate(words[:-1]):
        if model.pack_expected(*block.step(**model.unpack_stimulus(word))) != expected[n]:
            return n
    return None


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    sram, words, expected = read_case(name)
    assert first_mismatch(NpdModel(sram), words, expected) is None


@pytest.mark.parametrize("fault,name", FAULT_PAIRS)
def test_case_catches_fault(fault, name, monkeypatch):
    patches, factory, _ = FAULTS[fault]
    for attribute, value in patches.items():
        monkeypatch.setattr(model, attribute, value)
    sram, words, expected = read_case(name)
    block = (factory or NpdModel)(sram)
    assert first_mismatch(block, words, expected) is not None
