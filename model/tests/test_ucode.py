# Microcode against the pairing reference

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import pairing as reference  # noqa: E402
from model.curve import CURVES  # noqa: E402
from model.asm import CTL_CALL, CTL_JUMP, OP_MUL, PRED_BLS, PRED_BN, Word  # noqa: E402
from model.iss import Iss  # noqa: E402
from model.ucode import program  # noqa: E402

CURVE_IDS = ["bls12_381", "bn254"]
FP12_MUL_LIMIT = 2500


def say(*words):
    print(*words, flush=True)


@pytest.fixture(scope="module")
def image():
    image = program.build()
    say(image.report(cycles=False))
    return image


@pytest.fixture(scope="module")
def iss(image):
    return Iss(image.words)


def montgomery(curve, value):
    return value * curve.mont_r % curve.p


def canonical(curve, value):
    return value * pow(curve.mont_r, -1, curve.p) % curve.p


def job_elements(pairs):
    elements = []
    for P, Q in pairs:
        elements += [P[0], P[1], Q[0][0], Q[0][1], Q[1][0], Q[1][1]]
    return elements


def random_pairs(curve, generator):
    return [
        (curve.g1_mul(curve.g1, generator.randrange(1, curve.r)),
         curve.g2_mul(curve.g2, generator.randrange(1, curve.r)))
        for _ in range(2)
    ]


def test_call_depth(image):
    """A fifth nested call would overwrite the oldest return address without any error."""
    spans = [(info.address, info.address + info.words, info.name) for info in image.routines]

    def owner(address):
        return next(name for first, end, name in spans if first <= address < end)

    calls = {name: set() for _, _, name in spans}
    jumps = {name: set() for _, _, name in spans}
    for first, end, name in spans:
        for address in range(first, end):
            word = Word.decode(image.words[address])
            if word.ctl == CTL_CALL:
                calls[name].add(owner(word.target))
            elif word.ctl == CTL_JUMP and owner(word.target) != name:
                jumps[name].add(owner(word.target))

    def depth(name):
        return max([1 + depth(callee) for callee in calls[name]] + [depth(target) for target in jumps[name]] + [0])

    for name in image.entry_names:
        say(name, "nests", depth(name), "calls")
        assert depth(name) <= 4


# Routines on their own


class Registers:
    """Register file preset for a routine run from its own address, with bases at zero."""

    def __init__(self, curve):
        self.curve = curve
        self.values = [0] * 128
        self.values[program.ONE] = montgomery(curve, 1)
        self.values[program.RAW_ONE] = 1

    def put(self, first, values):
        for n, value in enumerate(values):
            self.values[first + n] = montgomery(self.curve, value)

    def put_fp12(self, first, value):
        self.put(first, self.curve.tower.fp12_to_list(value))


def fp12_at(curve, registers, first):
    return curve.tower.fp12_from_list([canonical(curve, registers[first + n]) for n in range(12)])


@pytest.mark.parametrize("index", [0, 1], ids=CURVE_IDS)
def test_tower_routines(image, iss, index):
    curve = CURVES[index]
    t = curve.tower
    generator = random.Random(10 + index)
    a = t.fp12_from_list([generator.randrange(curve.p) for _ in range(12)])
    b = t.fp12_from_list([generator.randrange(curve.p) for _ in range(12)])
    g = reference.easy_part(index, a)

    def run(name, blocks):
        registers = Registers(curve)
        for first, value in blocks.items():
            registers.put_fp12(first, value)
        result = iss.run_routine(index, image.symbols[name], registers.values)
        say(curve.name, name, result.cycles, "cycles")
        return result.registers

    assert fp12_at(curve, run("fp12_mul", {0: a}), 0) == t.fp12_mul(a, a)
    assert fp12_at(curve, run("cyclotomic_sqr", {program.X3: g}), program.X3) == t.fp12_cyclotomic_sqr(g)
    assert fp12_at(curve, run("frobenius", {0: b}), 0) == t.fp12_frobenius(b)
    assert fp12_at(curve, run("conjugate", {program.X3: b}), program.X3) == t.fp12_conj(b)
    expected = reference.cyclotomic_power(index, g, curve.hard_parameter)
    assert fp12_at(curve, run("power", {0: g}), program.X3) == expected

    # F holds the Miller value before the BLS12-381 closing conjugation
    f = t.fp12_conj(a) if curve.twist == "M" else a
    assert fp12_at(curve, run("easy_part", {program.F: a}), program.F) == reference.easy_part(index, f)
    hard = reference.hard_part_bls(g) if curve.twist == "M" else reference.hard_part_bn(g)
    assert fp12_at(curve, run("hard_part", {program.F: g}), program.X3) == hard


@pytest.mark.parametrize("index", [0, 1], ids=CURVE_IDS)
def test_miller_steps(image, iss, index):
    curve = CURVES[index]
    generator = random.Random(20 + index)
    P, Q = random_pairs(curve, generator)[0]
    T = tuple((generator.randrange(curve.p), generator.randrange(curve.p)) for _ in range(3))
    registers = Registers(curve)
    registers.put(0, [P[0], -P[1] % curve.p, Q[0][0], Q[0][1], Q[1][0], Q[1][1]])
    registers.put(program.T_OFFSET, [x for pair in T for x in pair])
    registers.put(program.X3P_OFFSET, [3 * P[0]])
    registers.put(program.B3_TWIST, list(curve.b3_twist))

    for name, step in (("doubling", reference.doubling_step(index, T, P)),
                       ("addition", reference.addition_step(index, T, Q, P))):
        result = iss.run_routine(index, image.symbols[name], registers.values)
        point, line = step
        got = [canonical(curve, result.registers[program.T_OFFSET + n]) for n in range(6)]
        assert got == [x for pair in point for x in pair]
        assert fp12_at(curve, result.registers, program.LINE) == reference.line_to_fp12(index, line)
        say(curve.name, name, "step matches,", result.cycles, "cycles")

    # pi(Q) for the closing lines of BN254
    if curve.twist == "D":
        result = iss.run_routine(index, image.symbols["twist_frobenius"], registers.values)
        got = [canonical(curve, result.registers[2 + n]) for n in range(4)]
        expected = reference.twist_frobenius(index, Q)
        assert got == [x for pair in expected for x in pair]
        say(curve.name, "twist Frobenius matches")


# Fp6 pieces and the product by a line


def fp6_at(curve, registers, first):
    values = [canonical(curve, registers[first + n]) for n in range(6)]
    return tuple((values[2 * n], values[2 * n + 1]) for n in range(3))


def random_fp2(curve, generator):
    return (generator.randrange(curve.p), generator.randrange(curve.p))


def run_pieces(iss, image, index, registers, steps):
    """Run routines one after another on one register file, each from its own address with its own bases."""
    values = registers.values
    for name, bases in steps:
        result = iss.run_routine(index, image.symbols[name], values, bases=bases)
        say(CURVES[index].name, name, result.cycles, "cycles")
        values = result.registers
    return values


@pytest.mark.parametrize("index", [0, 1], ids=CURVE_IDS)
def test_fp6_pieces(image, iss, index):
    curve = CURVES[index]
    t = curve.tower
    generator = random.Random(60 + index)
    x = tuple(random_fp2(curve, generator) for _ in range(3))
    y = tuple(random_fp2(curve, generator) for _ in range(3))
    raw = program.RAW[0]

    # Full product
    registers = Registers(curve)
    registers.put(0, [v for pair in x + y for v in pair])
    values = run_pieces(iss, image, index, registers,
                        [("fp6_products", [0, 0, 6, raw]), ("fp6_reduce", [0, 0, 0, raw])])
    assert fp6_at(curve, values, raw) == t.fp6_mul(x, y)

    # Product by y0 + y1 v
    values = run_pieces(iss, image, index, registers,
                        [("fp6_line_products", [0, 0, 6, raw]), ("fp6_reduce", [0, 0, 0, raw])])
    assert fp6_at(curve, values, raw) == t.fp6_mul_01(x, y[0], y[1])

    # Product by y0 at 1 (BN254) or at v (BLS12-381)
    target = program.RAW[1] + 2 if curve.twist == "M" else raw
    values = run_pieces(iss, image, index, registers,
                        [("fp6_scale_products", [0, 0, 6, target]), ("fp6_scale_reduce", [0, 0, 0, target])])
    if curve.twist == "M":
        assert fp6_at(curve, values, program.RAW[1]) == t.fp6_mul_1(x, y[0])
    else:
        assert fp6_at(curve, values, raw) == t.fp6_mul_fp2(x, y[0])
    say(curve.name, "Fp6 pieces match")


def issued_products(image, iss, index, name, registers, bases):
    trace = []
    result = iss.run_routine(index, image.symbols[name], registers, trace=trace, bases=bases)
    skipped = PRED_BN if index == 0 else PRED_BLS
    words = [Word.decode(image.words[address]) for _, address in trace]
    return result, sum(1 for word in words if word.op == OP_MUL and word.pred != skipped)


@pytest.mark.parametrize("index", [0, 1], ids=CURVE_IDS)
def test_fp12_mul_line(image, iss, index):
    curve = CURVES[index]
    t = curve.tower
    generator = random.Random(70 + index)
    P, Q = random_pairs(curve, generator)[0]
    T = tuple(random_fp2(curve, generator) for _ in range(3))
    f = t.fp12_from_list([generator.randrange(curve.p) for _ in range(12)])
    for step in (reference.doubling_step(index, T, P), reference.addition_step(index, T, Q, P)):
        line = reference.line_to_fp12(index, step[1])
        registers = Registers(curve)
        registers.put_fp12(program.F, f)
        registers.put_fp12(program.LINE, line)
        result, products = issued_products(image, iss, index, "fp12_mul_line", registers.values,
                                           [0, program.F, program.LINE, 0])
        assert fp12_at(curve, result.registers, program.F) == t.fp12_mul(f, line)
        assert products == 39
        say(curve.name, "product by a line matches:", products, "products,", result.cycles, "cycles")

    # The general product, for comparison
    registers = Registers(curve)
    registers.put_fp12(program.F, f)
    result, products = issued_products(image, iss, index, "fp12_mul", registers.values, [0, program.F, program.F, 0])
    assert fp12_at(curve, result.registers, program.F) == t.fp12_mul(f, f)
    assert products == 54
    say(curve.name, "general product:", products, "products,", result.cycles, "cycles")


# Test entries


@pytest.mark.parametrize("index", [0, 1], ids=CURVE_IDS)
def test_fp12_mul_entries(image, iss, index):
    curve = CURVES[index]
    t = curve.tower
    generator = random.Random(30 + index)
    a = [generator.randrange(curve.p) for _ in range(12)]
    cycles = {}
    for count, entry in ((1, image.entries[1]), (9, image.entries[2])):
        result = iss.run_job(index, a, entry=entry)
        expected = t.fp12_from_list(a)
        for _ in range(count):
            expected = t.fp12_mul(expected, expected)
        assert result.elements == t.fp12_to_list(expected)
        assert not result.error
        cycles[count] = result.cycles
    per_product = (cycles[9] - cycles[1]) / 8
    say(curve.name, "Fp12 multiplications back to back:", per_product, "cycles each")
    if curve.twist == "M":
        assert per_product <= FP12_MUL_LIMIT


@pytest.mark.parametrize("index", [0, 1], ids=CURVE_IDS)
def test_routine_entries(image, iss, index):
    curve = CURVES[index]
    generator = random.Random(35 + index)
    for name, reference_of in program.TEST_REFERENCE.items():
        entry = image.entries[image.entry_names.index(name)]
        for a in ([generator.randrange(curve.p) for _ in range(12)], [curve.p - 1] * 12):
            result = iss.run_job(index, a, entry=entry)
            assert result.elements == list(reference_of(index, a))
        say(curve.name, name, "matches:", result.cycles, "cycles")


# Jobs


@pytest.mark.parametrize("index", [0, 1], ids=CURVE_IDS)
def test_jobs(image, iss, index):
    curve = CURVES[index]
    generator = random.Random(40 + index)
    pairs = random_pairs(curve, generator)
    P, Q = pairs[0]
    cases = [
        ("random pairs", job_elements(pairs)),
        ("inverse pairs", job_elements([(P, Q), (curve.g1_neg(P), Q)])),
        ("negative Q", job_elements([(P, Q), (P, curve.g2_neg(Q))])),
        ("all zero", [0] * 12),
        ("all p - 1", [curve.p - 1] * 12),
        ("off the curve", [generator.randrange(curve.p) for _ in range(12)]),
    ]
    out_of_range = job_elements(pairs)
    out_of_range[7] = curve.p
    cases.append(("element of p", out_of_range))
    cycles = set()
    for name, elements in cases:
        result = iss.run_job(index, elements)
        expected, is_one, error = reference.job(index, elements)
        assert (result.elements if not error else [0] * 12) == expected
        assert (result.is_one, result.error) == (is_one, error)
        cycles.add(result.cycles)
        say(curve.name, "job", name, "matches:", result.cycles, "cycles, is_one", is_one, "error", error)

    # The schedule does not depend on data
    assert len(cycles) == 1


def test_lane_counts(image):
    curve = CURVES[0]
    generator = random.Random(50)
    elements = job_elements(random_pairs(curve, generator))
    expected = reference.job(0, elements)[0]
    a = [generator.randrange(curve.p) for _ in range(12)]
    figures = []
    for lanes in (2, 3, 4, 5):
        iss = Iss(image.words, lanes=lanes)
        one = iss.run_job(0, a, entry=image.entries[1]).cycles
        nine = iss.run_job(0, a, entry=image.entries[2]).cycles
        figures.append((nine - one) / 8)
        say(curve.name, lanes, "lanes:", figures[-1], "cycles an Fp12 multiplication")
        if lanes in (2, 5):
            result = iss.run_job(0, elements)
            assert result.elements == expected
            say(curve.name, lanes, "lanes: job matches in", result.cycles, "cycles")
    assert figures == sorted(figures, reverse=True)
