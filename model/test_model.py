# ----------------------------------------------------------------
# test_model.py  Self-checks of the ICI canceller reference model
# ----------------------------------------------------------------

import math
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ici_model as model
import make_cases
from ici_model import CARRIERS, DATA, PILOT_POSITIVE, PILOT_NEGATIVE, CONTROL, QPSK, QAM16, QAM64

Q = 2


# -- Helpers -------------------------------------------------------

def mixed_configuration(kernel):
    return model.Configuration(make_cases.layer_mod(QPSK, QAM16, 3),
                               make_cases.layer_map([0, 1, 2, 3] * 3 + [1]), kernel)


def edge_kinds():
    kinds = make_cases.carrier_kinds(1)
    kinds[0] = CONTROL
    kinds[CARRIERS - 1] = DATA
    return kinds


def random_symbol(rng, config, slope_magnitude):
    kinds = edge_kinds()
    channels, slopes = [], []
    for _ in range(CARRIERS):
        channels.append(polar(rng, rng.uniform(150, 400), 10))
        slopes.append(polar(rng, rng.uniform(0.5, 1.0) * slope_magnitude, 9))
    levels = make_cases.transmitted_levels(kinds, config, rng)
    bins = make_cases.received_bins(channels, slopes, kinds, levels, config, [0] * CARRIERS, rng)
    return make_cases.symbol_words(bins, channels, slopes, kinds), levels, kinds


def polar(rng, magnitude, bits):
    angle = rng.uniform(-math.pi, math.pi)
    return make_cases.quantize(magnitude * complex(math.cos(angle), math.sin(angle)), bits)


def decisions_by_pass(trace):
    return {(record.pass_number, record.k): record.decision for record in trace}


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER, f"{path} lacks the generator header"
    return [int(line, 16) for line in lines[1:]]


# -- Noiseless channel ---------------------------------------------

def test_noiseless_without_leakage():
    rng = random.Random(11)
    config = mixed_configuration({-2: (300, -200), -1: (-511, 40), 1: (90, 511), 2: (-512, -512)})
    words, levels, kinds = random_symbol(rng, config, 0)
    trace = []
    outputs = model.process_symbol(words, config, Q, trace)
    decisions = decisions_by_pass(trace)

    for pass_number in (1, 2, 3):
        for k in range(CARRIERS):
            assert decisions[(pass_number, k)] == levels[k], \
                f"pass {pass_number} carrier {k}: {decisions[(pass_number, k)]} against {levels[k]}"

    data = [k for k in range(CARRIERS) if kinds[k] == DATA]
    assert len(outputs) == len(data), f"{len(outputs)} outputs for {len(data)} data carriers"
    for index, (k, word) in enumerate(zip(data, outputs)):
        soft = model.unpack_soft_symbol(word)
        for part, level in zip(soft.symbol, levels[k]):
            assert abs(part - 128 * level) <= 4, f"carrier {k}: soft symbol {soft.symbol} for level {levels[k]}"
        assert soft.layer == (config.layer_map >> (2 * model.segment(k))) & 3, f"carrier {k}: layer {soft.layer}"
        assert soft.first == (index == 0) and soft.last == (index == len(data) - 1), f"carrier {k}: flags"


def test_noiseless_leakage_is_cancelled():
    rng = random.Random(12)
    config = mixed_configuration(make_cases.WORKLOAD_KERNEL)
    words, levels, kinds = random_symbol(rng, config, 90)
    trace = []
    model.process_symbol(words, config, make_cases.Q, trace)
    decisions = decisions_by_pass(trace)
    data = [k for k in range(CARRIERS) if kinds[k] == DATA]

    def share(pass_number):
        return sum(decisions[(pass_number, k)] == levels[k] for k in data) / len(data)

    assert share(1) < 0.9, f"pass 1 share {share(1):.3f} shows no interference"
    assert share(3) >= 0.99, f"pass 3 share {share(3):.3f} below 0.99"


# -- Slicer thresholds ---------------------------------------------

# Values at and around every threshold
SLICER_CASES = [
    (QAM64, 37, [(-223, -7), (-222, -5), (-221, -5), (-149, -5), (-148, -3), (-147, -3),
                 (-75, -3), (-74, -1), (-73, -1), (-1, -1), (0, 1), (1, 1), (73, 1),
                 (74, 3), (75, 3), (147, 3), (148, 5), (149, 5), (221, 5), (222, 7), (223, 7)]),
    (QAM16, 37, [(-149, -6), (-148, -2), (-147, -2), (-1, -2), (0, 2), (1, 2),
                 (147, 2), (148, 6), (149, 6)]),
    (QPSK,  37, [(-1, -5), (0, 5), (1, 5)]),
    (QAM64, 0,  [(-1, -7), (0, 7), (1, 7)]),
    (QAM16, 0,  [(-1, -6), (0, 6), (1, 6)]),
    (QPSK,  0,  [(-1, -5), (0, 5)]),
]


def test_slicer_thresholds():
    for mod, gs, pairs in SLICER_CASES:
        for v, level in pairs:
            got = model.slice_part(v, gs, mod)
            assert got == level, f"modulation {mod}, Gs {gs}, v {v}: level {got}, expected {level}"

    assert model.decide((0, 500), 37, CONTROL, QAM64) == (9, 0)
    assert model.decide((-1, 500), 37, CONTROL, QAM64) == (-9, 0)
    assert model.decide((-900, -900), 37, PILOT_POSITIVE, QAM64) == (9, 0)
    assert model.decide((900, 900), 37, PILOT_NEGATIVE, QAM64) == (-9, 0)
    assert model.decide((74, -75), 37, DATA, QAM64) == (3, -3)


# -- Floor shifts and rounding -------------------------------------

def test_floor_shifts():
    for value, shifted in [(-1, -1), (-15, -1), (-16, -1), (-17, -2), (-32, -2), (15, 0), (16, 1), (0, 0)]:
        assert model.floor_shift(value, 4) == shifted, f"{value} >> 4 gave {model.floor_shift(value, 4)}"
    assert model.shift_pair((-33992, 20936), 4) == (-2125, 1308)

    # Leakage products, floor then saturate
    carrier = model.Carrier(model.ZERO, (0, 0), (-1, 0), DATA)
    config = model.Configuration(0, 0, {-2: (1, 0), -1: (511, 511), 1: (511, -512), 2: (0, 0)})
    assert model.leakage_coefficients(carrier, config, Q)[-2] == (-1, 0)
    carrier.slope = (255, -256)
    assert model.leakage_coefficients(carrier, config, Q)[-1] == (511, -2)
    carrier.slope = (-256, -256)
    assert model.leakage_coefficients(carrier, config, Q)[1] == (-512, 1)

    # Soft symbol truncates towards zero and clamps
    assert model.soft_symbol((-1, 1), 3) == (-42, 42)
    assert model.soft_symbol((-16 * 5 - 1, 16 * 5), 5) == (-2047, 2047)
    assert model.soft_symbol((-16 * 5, 16 * 5 + 1), 5) == (-2047, 2047)
    assert model.soft_symbol((-5000, 5000), 0) == (0, 0)
    assert model.channel_state_weight(1023) == 0
    assert model.channel_state_weight(1024 * 1023 + 1023) == 1023
    assert model.channel_state_weight(1024 * 1024) == 1023


# -- Band edge -----------------------------------------------------

def band_edge_symbol():
    config = model.Configuration(0, 0, {-2: (0, 0), -1: (0, -128), 1: (0, 128), 2: (0, 0)})
    carriers = [model.Carrier(model.ZERO, model.ZERO, model.ZERO, DATA) for _ in range(CARRIERS)]
    carriers[0] = model.Carrier((301, -10), (60, 0), (32, 0), PILOT_POSITIVE)
    carriers[1] = model.Carrier((-200, 150), (80, -20), (16, 8), DATA)
    carriers[2] = model.Carrier((-100, 40), (40, 30), (-8, 0), PILOT_NEGATIVE)
    carriers[3] = model.Carrier(model.ZERO, (50, 0), model.ZERO, DATA)
    return [model.pack_bin(carrier) for carrier in carriers], config


def test_band_edge_carrier():
    # Carrier 1 in pass 1, worked by hand. Carrier -1 is absent, so C2 is 0.
    #   a(0,1) = (0,16)   a(1,-1) = (4,-8)   a(1,0) = (80,-20)   a(1,1) = (-4,8)
    #   a(2,-1) = (0,4)   a(2,0) = (40,30)   x(0) = (9,0)   x(2) = (-9,0)
    #   I(0) = 0          I(1) = (0,-36)     I(2) = (-360,-270)
    #   r(0) = (602,-20)  r(1) = (-400,336)  r(2) = (160,350)
    #   Z  = (2568,4736) + (-38720,18880) + (2160,-2680) = (-33992,20936)
    #   C1 = (240,480) + (-320,1280) = (-80,1760)
    #   G  = 80 + 6800 + 80 = 6960
    words, config = band_edge_symbol()
    trace = []
    model.process_symbol(words, config, Q, trace)
    record = next(r for r in trace if r.pass_number == 1 and r.k == 1)

    assert record.zs == (-2125, 1308), f"Zs {record.zs}"
    assert record.c1s == (-5, 110), f"C1s {record.c1s}"
    assert record.c2s == (0, 0), f"C2s {record.c2s}"
    assert record.gs == 435, f"Gs {record.gs}"
    assert record.w == (-2125, 1308), f"W {record.w}"
    assert record.u == (-2080, 318), f"u {record.u}"
    assert record.decision == (-5, 5), f"decision {record.decision}"
    assert record.fed_back == (0, 0), f"fed back {record.fed_back}"
    assert model.soft_symbol(record.u, record.gs) == (-612, 93)
    assert model.channel_state_weight(record.g) == 6

    # Carrier 0 itself, with a(0,-1) into bin -1 left out of G
    #   Z = (36120,-1200) + (5376,6400) = (41496,5200)   G = 3600 + 256
    record = next(r for r in trace if r.pass_number == 1 and r.k == 0)
    assert record.zs == (2593, 325), f"carrier 0 Zs {record.zs}"
    assert (record.c1s, record.c2s) == ((0, 0), (0, 0)), f"carrier 0 C1s {record.c1s} C2s {record.c2s}"
    assert record.gs == 241, f"carrier 0 Gs {record.gs}"
    assert record.decision == (9, 0) and record.fed_back == (9, 0), f"carrier 0 decision {record.decision}"


# -- Decision memory -----------------------------------------------

def test_decision_bytes():
    assert model.encode_decision((-7, 5), DATA) == 0x59
    assert model.decode_decision(0x59, DATA) == (-7, 5)
    assert model.encode_decision((-9, 0), CONTROL) == 0x0F
    assert model.decode_decision(0x0F, CONTROL) == (-9, 0)
    assert model.decode_decision(0x01, CONTROL) == (9, 0)
    assert model.decode_decision(0x00, CONTROL) == (0, 0)
    assert model.encode_decision((9, 0), PILOT_POSITIVE) == 0
    assert model.decode_decision(0x00, PILOT_NEGATIVE) == (-9, 0)

    memory = model.DecisionMemory()
    for j in (40, 41, 43, 47):
        memory.write(j, 0x11 * (j % 8 + 1))
    memory.write(43, 0xA5)
    assert [memory.read(j) for j in range(40, 48)] == [0x11, 0x22, 0, 0xA5, 0, 0, 0, 0x88]
    assert memory.read(39) == 0 and memory.read(48) == 0


# -- Widths --------------------------------------------------------

def test_width_bounds():
    bounds = model.value_bounds(2)
    assert bounds["Z"] == 209_715_200
    assert bounds["C1"] == 2_097_152
    assert bounds["G"] == 2_621_440
    assert bounds["u"] == 17_825_792
    try:
        model.check_bound("u", (17_825_793, 0), bounds)
    except OverflowError:
        return
    raise AssertionError("u beyond its bound was accepted")


# -- Committed cases -----------------------------------------------

def test_committed_cases():
    case_q = make_cases.Q
    for name, builder in make_cases.CASE_BUILDERS.items():
        folder = make_cases.CASES / name
        bins = read_hex(folder / "bins.hex")
        configs = read_hex(folder / "config.hex")
        expected = read_hex(folder / "expected.hex")
        counts = read_hex(folder / "counts.hex")
        symbols = builder()
        assert bins == [word for entry in symbols for word in entry["words"]], f"{name}: bins differ from the generator"

        outputs = []
        for s in range(len(counts)):
            config = model.Configuration.from_registers(configs[(2 + 2 * case_q) * s:(2 + 2 * case_q) * (s + 1)], case_q)
            result = model.process_symbol(bins[CARRIERS * s:CARRIERS * (s + 1)], config, case_q)
            assert len(result) == counts[s], f"{name} symbol {s}: {len(result)} outputs, counts.hex {counts[s]}"
            outputs += result
        assert outputs == expected, f"{name}: model output differs from expected.hex"


# -- Runner --------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
