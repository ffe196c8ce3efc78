# Pairing reference against py_ecc and bilinearity

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.curve import BLS, BN, BLS12_381, BN254  # noqa: E402
from model import pairing as reference  # noqa: E402

py_ecc = pytest.importorskip("py_ecc")
from py_ecc import optimized_bls12_381, optimized_bn128  # noqa: E402

CASES = [(BLS, optimized_bls12_381), (BN, optimized_bn128)]
IDS = ["bls12_381", "bn254"]


def say(*words):
    print(*words, flush=True)


def to_py_ecc(curve, library, value):
    """Map Fp12 = Fp6[w]/(w^2 - v) onto py_ecc's Fp[W]/(W^12 - 2 k W^6 + k^2 + 1), where u = W^6 - k."""
    (g0, g2, g4), (g1, g3, g5) = value
    g = [g0, g1, g2, g3, g4, g5]
    k = curve.tower.xi[0]
    coefficients = [0] * 12
    for power in range(6):
        a, b = g[power]
        coefficients[power] = (a - k * b) % curve.p
        coefficients[power + 6] = b
    return library.FQ12(coefficients)


def py_ecc_point_g1(library, point):
    return (library.FQ(point[0]), library.FQ(point[1]), library.FQ.one())


def py_ecc_point_g2(library, point):
    return (library.FQ2(list(point[0])), library.FQ2(list(point[1])), library.FQ2.one())


def random_fp12(curve, generator):
    return curve.tower.fp12_from_list([generator.randrange(curve.p) for _ in range(12)])


def job_elements(pairs):
    elements = []
    for P, Q in pairs:
        elements += [P[0], P[1], Q[0][0], Q[0][1], Q[1][0], Q[1][1]]
    return elements


# Tower


@pytest.mark.parametrize("curve,library", CASES, ids=IDS)
def test_tower_matches_py_ecc(curve, library):
    t = curve.tower
    generator = random.Random(1)
    for _ in range(4):
        a = random_fp12(curve, generator)
        b = random_fp12(curve, generator)
        pa = to_py_ecc(curve, library, a)
        pb = to_py_ecc(curve, library, b)
        assert to_py_ecc(curve, library, t.fp12_mul(a, b)) == pa * pb
        assert to_py_ecc(curve, library, t.fp12_sqr(a)) == pa * pa
        assert to_py_ecc(curve, library, t.fp12_inv(a)) == pa.inv()
        assert to_py_ecc(curve, library, t.fp12_conj(a)) == pa ** (curve.p**6)
    say(curve.name, "tower multiplication, squaring, inversion and conjugation agree")


@pytest.mark.parametrize("curve", [BLS, BN], ids=IDS)
def test_frobenius_and_cyclotomic_squaring(curve):
    t = curve.tower
    generator = random.Random(2)
    a = random_fp12(curve, generator)
    assert t.fp12_frobenius(a) == t.fp12_pow(a, curve.p)
    assert t.fp12_frobenius2(a) == t.fp12_frobenius(t.fp12_frobenius(a))

    # Granger-Scott squaring holds only after the easy part
    g = reference.easy_part(curve.index, a)
    assert t.fp12_cyclotomic_sqr(g) == t.fp12_sqr(g)
    assert t.fp12_cyclotomic_sqr(a) != t.fp12_sqr(a)
    say(curve.name, "Frobenius maps and cyclotomic squaring agree")


@pytest.mark.parametrize("curve", [BLS, BN], ids=IDS)
def test_final_exponent_power(curve):
    t = curve.tower
    generator = random.Random(3)
    f = random_fp12(curve, generator)
    c = reference.PAIRING_POWER[curve.index]
    expected = t.fp12_pow(f, c * (curve.p**12 - 1) // curve.r)
    assert reference.final_exponentiation(curve.index, f) == expected
    say(curve.name, "final exponentiation is f^(%d (p^12 - 1) / r)" % c)


# Pairing against py_ecc


@pytest.mark.parametrize("curve,library", CASES, ids=IDS)
def test_pairing_matches_py_ecc(curve, library):
    generator = random.Random(4)
    power = reference.PAIRING_POWER[curve.index]
    for scalars in [(1, 1), (generator.randrange(1, curve.r), generator.randrange(1, curve.r))]:
        P = curve.g1_mul(curve.g1, scalars[0])
        Q = curve.g2_mul(curve.g2, scalars[1])
        value = to_py_ecc(curve, library, reference.pairing(curve.index, P, Q))
        expected = library.pairing(py_ecc_point_g2(library, Q), py_ecc_point_g1(library, P))

        # py_ecc runs the BLS12-381 loop on |x| without the closing conjugation, so it gives the inverse
        if curve.index == BLS12_381:
            expected = expected ** (curve.r - 1)
        assert value == expected**power
        say(curve.name, "pairing of", [hex(s)[:10] for s in scalars], "matches py_ecc to the power", power)


# Bilinearity


@pytest.mark.parametrize("curve", [BLS, BN], ids=IDS)
def test_bilinearity(curve):
    t = curve.tower
    generator = random.Random(5)
    a = generator.randrange(1, curve.r)
    b = generator.randrange(1, curve.r)
    base = reference.pairing(curve.index, curve.g1, curve.g2)
    assert base != t.fp12_one()
    assert t.fp12_pow(base, curve.r) == t.fp12_one()

    P = curve.g1_mul(curve.g1, a)
    Q = curve.g2_mul(curve.g2, b)
    assert reference.pairing(curve.index, P, Q) == t.fp12_pow(base, a * b % curve.r)
    say(curve.name, "e(aP, bQ) = e(P, Q)^(ab)")

    # Product of two pairings
    product = reference.pairing_product(curve.index, [(P, curve.g2), (curve.g1, Q)])
    assert product == t.fp12_pow(base, (a + b) % curve.r)
    say(curve.name, "e(aP, Q) e(P, bQ) = e(P, Q)^(a + b)")


@pytest.mark.parametrize("curve", [BLS, BN], ids=IDS)
def test_miller_loop_of_two_is_product(curve):
    t = curve.tower
    generator = random.Random(6)
    pairs = [
        (curve.g1_mul(curve.g1, generator.randrange(1, curve.r)),
         curve.g2_mul(curve.g2, generator.randrange(1, curve.r)))
        for _ in range(2)
    ]
    joint = reference.miller_loop(curve.index, pairs)
    separate = t.fp12_mul(reference.miller_loop(curve.index, pairs[:1]), reference.miller_loop(curve.index, pairs[1:]))
    assert joint == separate
    say(curve.name, "joint Miller loop equals the product of two loops")


# Jobs


@pytest.mark.parametrize("curve", [BLS, BN], ids=IDS)
def test_job_is_one_for_inverse_pairs(curve):
    generator = random.Random(7)
    a = generator.randrange(1, curve.r)
    b = generator.randrange(1, curve.r)
    P = curve.g1_mul(curve.g1, a)
    Q = curve.g2_mul(curve.g2, b)

    # e(aP, bQ) e(-abP, Q) = 1 and e(P, Q) e(P, -Q) = 1
    pairs = [(P, Q), (curve.g1_neg(curve.g1_mul(curve.g1, a * b % curve.r)), curve.g2)]
    result, one, error = reference.job(curve.index, job_elements(pairs))
    assert (result, one, error) == ([1] + [0] * 11, True, False)
    pairs = [(P, Q), (P, curve.g2_neg(Q))]
    assert reference.job(curve.index, job_elements(pairs))[1:] == (True, False)

    # A product that is not one
    pairs = [(P, Q), (P, Q)]
    result, one, error = reference.job(curve.index, job_elements(pairs))
    assert not one and not error
    assert curve.tower.fp12_from_list(result) == reference.pairing(curve.index, curve.g1_mul(P, 2), Q)
    say(curve.name, "is_one set exactly for inverse pairs")


@pytest.mark.parametrize("curve", [BLS, BN], ids=IDS)
def test_job_degenerate_inputs(curve):
    # Zero points are not on the curve, yet the formulas still define a result
    result, one, error = reference.job(curve.index, [0] * 12)
    assert not error and not one
    assert result == [0] * 12

    # The same point as both pairs gives the square
    pairs = [(curve.g1, curve.g2), (curve.g1, curve.g2)]
    result, one, error = reference.job(curve.index, job_elements(pairs))
    base = reference.pairing(curve.index, curve.g1, curve.g2)
    assert curve.tower.fp12_from_list(result) == curve.tower.fp12_sqr(base)
    say(curve.name, "degenerate inputs give defined results")


@pytest.mark.parametrize("curve", [BLS, BN], ids=IDS)
def test_job_checks(curve):
    good = job_elements([(curve.g1, curve.g2), (curve.g1, curve.g2_neg(curve.g2))])
    assert reference.job(curve.index, good) == ([1] + [0] * 11, True, False)
    failed = ([0] * 12, False, True)

    # Element range
    for index in (0, 5, 11):
        for bad in (curve.p, curve.p + 1, (1 << 384) - 1):
            elements = list(good)
            elements[index] = bad
            assert reference.job(curve.index, elements) == failed
    say(curve.name, "out-of-range elements set the error flag")

    # op_last on a beat other than 18
    for last_beat in (1, 10, 17, 19, 25):
        assert reference.job(curve.index, good, last_beat=last_beat) == failed
    assert reference.job(curve.index, good[:11]) == failed
    say(curve.name, "misplaced op_last sets the error flag")


def test_bn254_upper_limbs():
    elements = [0] * 12
    elements[3] = 1 << 256
    assert reference.check_elements(BN254, elements)[1]
    elements[3] = (1 << 256) - 1
    assert reference.check_elements(BN254, elements)[1]
    elements[3] = BN.p - 1
    assert not reference.check_elements(BN254, elements)[1]
    say("BN254 limbs 4 and 5 checked")
