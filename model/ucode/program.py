# Pairing microcode

from model.asm import B0, B1, B2, B3, BLS, BN, PRED_BLS, PRED_BN, Assembler
from model.curve import CURVES
from model.pairing import cyclotomic_power
from model.ucode.block import (Block, add2, add_xi2, fp6, mul2, mul2_products, mul2_schoolbook, mul2_sums,
                               mulfp2, sqr2, sqr2_open, sub2, xi2)

# Register plan (absolute addresses; base 0 is never moved, so B0[n] is register n)
#
# | registers | job start and Miller loop                  | final exponentiation                     |
# |-----------|--------------------------------------------|------------------------------------------|
# | 0..5      | pair 1: P.x, -P.y, Q.x (2), Q.y (2)        | block X0                                 |
# | 6..11     | pair 2, same order                         | block X0                                 |
# | 12..23    | f                                          | block F                                  |
# | 24..35    | line, as an Fp12 with zeros                | block X1                                 |
# | 36..51    | Fp12 multiplication sums and scratch       | Fp12 multiplication sums and scratch     |
# | 52..57    | pair 1: T = (X, Y, Z)                      | block X3, where every step works         |
# | 58..63    | pair 2: T                                  | block X3                                 |
# | 64, 70    | 3 P.x of pair 1 and pair 2                 |                                          |
# | 65        | one (R mod p)                              | one                                      |
# | 66        | zero                                       | zero                                     |
# | 67, 68    | 3 b' of the twist                          | running power of xi^((p-1)/6)            |
# | 69        | raw 1, for the conversion out              | raw 1                                    |
# | 72..127   | scratch of every routine                   | 72..95 Fp4 squares of X3, then scratch   |
#
# An Fp12 multiplication keeps the raw products of its three Fp6 products in 72..89, 90..107 and 108..125.
# Pair k has its base at 6k: P at +0, Q at +2, T at +52, 3 P.x at +64.
# Values stay in Montgomery form below 2p from the conversion in to the conversion out.

PAIR_BASE = (0, 6)
F = 12
LINE = 24
X0, X1, X3 = 0, 24, 52
T_OFFSET = 52
X3P_OFFSET = 64
ONE = 65
ZERO = 66
B3_TWIST = 67
RAW_ONE = 69
SCRATCH = list(range(72, 128))
WIDE_SCRATCH = SCRATCH + list(range(36, 52))
GAMMA = 67
FP4_SCRATCH = list(range(92, 128))
RAW = (72, 90, 108)
PRODUCT_SCRATCH = [126, 127] + list(range(36, 52))
LINE_SUMS = 36
LINE_SCRATCH = [126, 127] + list(range(46, 52))


def montgomery(curve, value):
    c = CURVES[curve]
    return value * c.mont_r % c.p


def fp2_montgomery(curve, value):
    return montgomery(curve, value[0]), montgomery(curve, value[1])


def define_constants(asm):
    bls, bn = CURVES[BLS], CURVES[BN]
    asm.constant("r_squared", bls=montgomery(BLS, bls.mont_r), bn=montgomery(BN, bn.mont_r))
    asm.constant("raw_one", bls=1, bn=1)
    b3 = [fp2_montgomery(c, CURVES[c].b3_twist) for c in (BLS, BN)]
    asm.constant("b3_0", bls=b3[0][0], bn=b3[1][0])
    asm.constant("b3_1", bls=b3[0][1], bn=b3[1][1])
    gamma = [fp2_montgomery(c, CURVES[c].tower.frob1[1]) for c in (BLS, BN)]
    asm.constant("gamma_0", bls=gamma[0][0], bn=gamma[1][0])
    asm.constant("gamma_1", bls=gamma[0][1], bn=gamma[1][1])

    # pi on the BN254 twist
    tower = CURVES[BN].tower
    for power in (2, 3):
        value = fp2_montgomery(BN, tower.frob1[power])
        asm.constant(f"bn_gamma{power}_0", bls=value[0], bn=value[0])
        asm.constant(f"bn_gamma{power}_1", bls=value[1], bn=value[1])


def regs(base, first, count):
    return [base[first + k] for k in range(count)]


# Fp12 multiplication
#
# Products and sums run in separate routines. A routine that only issues products returns at once, so the
# products of consecutive calls stream through the lanes, and the sums of one call are issued while the
# products of the next are still running.


def fp6_products(asm):
    """Raw Karatsuba products of x at B1 and y at B2 into 18 registers at B3: for v0, v1, v2, s01, s02 and
    s12 in turn, the three products x0 y0, x1 y1 and (x0 + x1)(y0 + y1) of their Fp2 operands."""
    r = asm.routine("fp6_products", disjoint=True)
    k = Block(r, [B0[n] for n in PRODUCT_SCRATCH])
    x = fp6(regs(B1, 0, 6))
    y = fp6(regs(B2, 0, 6))
    pairs = [(x[0], y[0]), (x[1], y[1]), (x[2], y[2]),
             (add2(k, x[0], x[1]), add2(k, y[0], y[1])),
             (add2(k, x[0], x[2]), add2(k, y[0], y[2])),
             (add2(k, x[1], x[2]), add2(k, y[1], y[2]))]
    for slot, (xs, ys) in enumerate(pairs):
        mul2_products(k, xs, ys, regs(B3, 3 * slot, 3))
    k.flush()
    r.ret()


def fp6_reduce(asm):
    """The Fp6 product from the raw products at B3, written over the first six of them."""
    r = asm.routine("fp6_reduce", disjoint=True)
    k = Block(r, [B0[n] for n in PRODUCT_SCRATCH])
    v0, v1, v2, s01, s02, s12 = [mul2_sums(k, regs(B3, 3 * slot, 3)) for slot in range(6)]
    A = sub2(k, sub2(k, s12, v1), v2)
    Q = sub2(k, sub2(k, s01, v0), v1)
    sub2(k, add2(k, sub2(k, s02, v0), v1), v2, into=(B3[4], B3[5]))
    add_xi2(k, v0, A, into=(B3[0], B3[1]))
    add_xi2(k, Q, v2, into=(B3[2], B3[3]))
    k.flush()
    r.ret()


def fp12_combine(k, t0, t1, t2, a):
    """a = t0 + v t1 + (t2 - t0 - t1) w for Fp6 values given as triples of pairs."""
    for n in range(3):
        sub2(k, sub2(k, t2[n], t0[n]), t1[n], into=(a[6 + 2 * n], a[7 + 2 * n]))
    add_xi2(k, t0[0], t1[2], into=(a[0], a[1]))
    add2(k, t0[1], t1[0], into=(a[2], a[3]))
    add2(k, t0[2], t1[1], into=(a[4], a[5]))


def fp12_mul(asm):
    """a = a b for a at B1 and b at B2 (b may be a), by Karatsuba over three Fp6 products."""
    for name, first, second, raw in (("fp6_products_high", (1, 6, 1), (2, 6, 2), RAW[1]),
                                     ("fp6_products_sums", (1, RAW[0] + 6, None), (2, RAW[0] + 12, None), RAW[2])):
        stub = asm.routine(name)
        stub.setbase(first[0], first[1], source=first[2])
        stub.setbase(second[0], second[1], source=second[2])
        stub.setbase(3, raw)
        stub.jump("fp6_products")

    r = asm.routine("fp12_mul", disjoint=[(0, 1), (0, 2)])
    a = regs(B1, 0, 12)
    b = regs(B2, 0, 12)
    r.setbase(3, RAW[0])
    r.call("fp6_products")
    r.call("fp6_products_high")
    r.call("fp6_reduce")

    # a0 + a1 and b0 + b1 over the reduced raw products of t0
    for n in range(6):
        r.add(B0[RAW[0] + 6 + n], a[n], a[6 + n])
        r.add(B0[RAW[0] + 12 + n], b[n], b[6 + n])
    r.call("fp6_products_sums")
    r.setbase(3, RAW[1])
    r.call("fp6_reduce")
    r.setbase(3, RAW[2])
    r.call("fp6_reduce")

    k = Block(r, [B0[n] for n in PRODUCT_SCRATCH])
    t0, t1, t2 = [fp6(regs(B0, raw, 6)) for raw in RAW]
    fp12_combine(k, t0, t1, t2, a)
    k.flush()
    r.ret()


# Multiplication by a line
#
# The line block holds three nonzero coefficients: c0.c0, c0.c1 and c1.c1 on BLS12-381 (M-type twist), c0.c0,
# c1.c0 and c1.c1 on BN254 (D-type). Of the Karatsuba halves, the one with two coefficients is an Fp6 product by
# y0 + y1 v, the one with one coefficient is a product by an Fp2 value, at v on BLS12-381 and at 1 on BN254.


def fp6_line_products(asm):
    """Raw products of x at B1 by y0 + y1 v (y0, y1 at B2) into the layout of fp6_products, v2 set to zero."""
    r = asm.routine("fp6_line_products", disjoint=True)
    k = Block(r, [B0[n] for n in LINE_SCRATCH])
    x = fp6(regs(B1, 0, 6))
    y0, y1 = (B2[0], B2[1]), (B2[2], B2[3])
    y01 = add2(k, y0, y1)
    sums = {}
    for slot, first, second, ys in ((0, 0, None, y0), (1, 1, None, y1), (3, 0, 1, y01), (4, 0, 2, y0),
                                    (5, 1, 2, y1)):
        xs = x[first] if second is None else add2(k, x[first], x[second])
        if ys not in sums:
            sums[ys] = k.add(ys[0], ys[1])
        mul2_products(k, xs, ys, regs(B3, 3 * slot, 3), y_sum=sums[ys])
    for n in range(6, 9):
        k.add(B0[ZERO], B0[ZERO], into=B3[n])
    k.flush()
    r.ret()


def fp6_scale_products(asm):
    """Raw products x0 l, x1 l, x2 l of x at B1 by the Fp2 value l at B2, into B3 + 6 and up."""
    r = asm.routine("fp6_scale_products", disjoint=True)
    k = Block(r, [B0[n] for n in LINE_SCRATCH])
    x = fp6(regs(B1, 0, 6))
    scalar = (B2[0], B2[1])
    scalar_sum = k.add(scalar[0], scalar[1])
    for n in range(3):
        mul2_products(k, x[n], scalar, regs(B3, 6 + 3 * n, 3), y_sum=scalar_sum)
    k.flush()
    r.ret()


def fp6_scale_reduce(asm):
    """x l from the raw products of fp6_scale_products at B3, into B3 and up. On BLS12-381 the result is x l v
    for B3 two words into its block, whose first pair takes xi x2 l."""
    r = asm.routine("fp6_scale_reduce", disjoint=True)
    k = Block(r, [B0[n] for n in PRODUCT_SCRATCH])
    for n in range(3):
        mul2_sums(k, regs(B3, 6 + 3 * n, 3), into=(B3[2 * n], B3[2 * n + 1]))
    k.sub(B3[4], B3[5], into=B3[126], pred=PRED_BLS)
    k.add(B3[4], B3[5], into=B3[127], pred=PRED_BLS)
    k.flush()
    r.ret()


def fp12_mul_line(asm):
    """a = a b for a at B1 and the line block b at B2."""
    stub = asm.routine("line_products_pair")
    stub.setbase(1, 6, source=1, pred=PRED_BN)
    stub.setbase(2, 6, source=2, pred=PRED_BN)
    stub.jump("fp6_line_products")

    stub = asm.routine("line_products_sums")
    stub.setbase(1, LINE_SUMS)
    stub.setbase(2, LINE_SUMS + 6)
    stub.setbase(3, RAW[2])
    stub.jump("fp6_line_products")

    stub = asm.routine("line_products_single")
    stub.setbase(1, 6, source=1, pred=PRED_BLS)
    stub.setbase(2, 8, source=2, pred=PRED_BLS)
    stub.jump("fp6_scale_products")

    stub = asm.routine("line_reduce_sums")
    stub.setbase(3, RAW[2])
    stub.jump("fp6_reduce")

    r = asm.routine("fp12_mul_line", disjoint=[(0, 1), (0, 2)])
    a = regs(B1, 0, 12)
    b = regs(B2, 0, 12)

    # a0 + a1, and b0 + b1 without its third coefficient
    # b6 and b7 are zero on BLS12-381 and b2 and b3 on BN254, so one sum serves both twists. This relies on
    # the zeros that the Miller loop clears and that place_line never writes.
    for n in range(6):
        r.add(B0[LINE_SUMS + n], a[n], a[6 + n])
    for n in range(4):
        r.add(B0[LINE_SUMS + 6 + n], b[n], b[6 + n])

    # Two-coefficient half into t0 (BLS12-381) or t1 (BN254), then the sums into t2
    r.setbase(3, RAW[0], pred=PRED_BLS)
    r.setbase(3, RAW[1], pred=PRED_BN)
    r.call("line_products_pair")
    r.call("line_products_sums")
    r.call("fp6_reduce")

    # One-coefficient half, a1 l2 v into t1 (BLS12-381) or a0 l2 into t0 (BN254)
    r.setbase(3, RAW[1] + 2, pred=PRED_BLS)
    r.setbase(3, RAW[0], pred=PRED_BN)
    r.call("line_products_single")
    r.call("line_reduce_sums")
    r.call("fp6_scale_reduce")

    k = Block(r, [B0[n] for n in PRODUCT_SCRATCH])
    t0, t1, t2 = [fp6(regs(B0, raw, 6)) for raw in RAW]
    fp12_combine(k, t0, t1, t2, a)
    k.flush()
    r.ret()


# Miller loop steps


def place_line(k, parts):
    """Write l0, l1, l2 into the line block: M-type at c0.c0, c0.c1, c1.c1, D-type at c1.c1, c1.c0, c0.c0."""
    for pred, offsets in ((PRED_BLS, (0, 2, 8)), (PRED_BN, (8, 6, 0))):
        k.pred = pred
        for make, offset in zip(parts, offsets):
            make((B0[LINE + offset], B0[LINE + offset + 1]))
    k.pred = None


def doubling(asm):
    """T = 4 (2T) for the pair at B2, and its tangent line at P into the line block."""
    r = asm.routine("doubling", disjoint=True)
    k = Block(r, [B0[n] for n in SCRATCH])
    T = regs(B2, T_OFFSET, 6)
    X, Y, Z = (T[0], T[1]), (T[2], T[3]), (T[4], T[5])

    # Squares and the twist term
    B = sqr2(k, Y)
    C = sqr2(k, Z)
    E = mul2(k, C, (B0[B3_TWIST], B0[B3_TWIST + 1]))
    F3 = add2(k, add2(k, E, E), E)
    XX = sqr2(k, X)
    H = sub2(k, sub2(k, sqr2(k, add2(k, Y, Z)), B), C)
    XY = mul2(k, X, Y)

    # Line (E - B, 3 X^2 xP, -2 Y Z yP)
    place_line(k, [
        lambda into: sub2(k, E, B, into),
        lambda into: mulfp2(k, XX, B2[X3P_OFFSET], into),
        lambda into: mulfp2(k, H, B2[1], into),
    ])

    # New point
    mul2(k, add2(k, XY, XY), sub2(k, B, F3), into=X)
    EE = sqr2(k, E)
    EE2 = add2(k, EE, EE)
    EE4 = add2(k, EE2, EE2)
    EE12 = add2(k, add2(k, EE4, EE4), EE4)
    sub2(k, sqr2(k, add2(k, B, F3)), EE12, into=Y)
    BH = mul2(k, B, H)
    BH2 = add2(k, BH, BH)
    add2(k, BH2, BH2, into=Z)
    k.flush()
    r.ret()


def addition(asm):
    """T = T + Q for the pair at B2, and the line through them at P into the line block."""
    r = asm.routine("addition", disjoint=True)
    k = Block(r, [B0[n] for n in SCRATCH])
    T = regs(B2, T_OFFSET, 6)
    X, Y, Z = (T[0], T[1]), (T[2], T[3]), (T[4], T[5])
    xq, yq = (B2[2], B2[3]), (B2[4], B2[5])

    theta = sub2(k, Y, mul2_schoolbook(k, yq, Z))
    lam = sub2(k, X, mul2_schoolbook(k, xq, Z))
    C = sqr2(k, theta)
    D = sqr2(k, lam)
    E = mul2_schoolbook(k, lam, D)
    F3 = mul2_schoolbook(k, Z, C)
    G = mul2_schoolbook(k, X, D)
    H = sub2(k, add2(k, E, F3), add2(k, G, G))

    # Line (lambda yQ - theta xQ, theta xP, -lambda yP)
    ly = mul2_schoolbook(k, lam, yq)
    tx = mul2_schoolbook(k, theta, xq)
    place_line(k, [
        lambda into: sub2(k, ly, tx, into),
        lambda into: mulfp2(k, theta, B2[0], into),
        lambda into: mulfp2(k, lam, B2[1], into),
    ])

    # New point
    YE = mul2_schoolbook(k, Y, E)
    mul2_schoolbook(k, lam, H, into=X)
    sub2(k, mul2_schoolbook(k, theta, sub2(k, G, H)), YE, into=Y)
    mul2_schoolbook(k, Z, E, into=Z)
    k.flush()
    r.ret()


def miller_step(asm):
    """One loop digit: f = f^2 l, T = 2T on both pairs, then an addition step when the digit is not zero."""
    r = asm.routine("miller_step")
    r.setbase(1, F)
    r.setbase(2, F)
    r.call("fp12_mul")
    for pair in PAIR_BASE:
        r.setbase(2, pair)
        r.call("doubling")
        r.setbase(2, LINE)
        r.call("fp12_mul_line")
    r.bclr(0, "done")

    # A negative digit adds -Q
    r.bclr(1, "add")
    for n in (4, 5, 10, 11):
        r.sub(B0[n], B0[ZERO], B0[n])
    r.label("add")
    for pair in PAIR_BASE:
        r.setbase(2, pair)
        r.call("addition")
        r.setbase(2, LINE)
        r.call("fp12_mul_line")
    r.bclr(1, "done")
    for n in (4, 5, 10, 11):
        r.sub(B0[n], B0[ZERO], B0[n])
    r.label("done")
    r.ret()


def twist_frobenius(asm):
    """Q = pi(Q) on the D-type twist for the pair at B2."""
    r = asm.routine("twist_frobenius", disjoint=True)
    gamma_x, gamma_y = (B0[72], B0[73]), (B0[74], B0[75])
    for name, reg in zip(("bn_gamma2_0", "bn_gamma2_1", "bn_gamma3_0", "bn_gamma3_1"), gamma_x + gamma_y):
        r.ldc(reg, name)
    k = Block(r, [B0[n] for n in SCRATCH[4:]])
    mul2(k, (B2[2], B2[3]), gamma_x, into=(B2[2], B2[3]), conjugate=True)
    mul2(k, (B2[4], B2[5]), gamma_y, into=(B2[4], B2[5]), conjugate=True)
    k.flush()
    r.ret()


def miller_loop(r):
    """Job part from the converted operands to the Miller loop value in f."""

    # f = 1, line block zero
    r.setbase(1, F)
    r.setloop(24)
    r.label("clear")
    r.add(B1[0], B0[ZERO], B0[ZERO])
    r.setbase(1, 1, source=1)
    r.loop("clear")
    r.add(B0[F], B0[ONE], B0[ZERO])

    # T = (Q.x, Q.y, 1), -P.y, 3 P.x and the twist term
    r.ldc(B0[B3_TWIST], "b3_0")
    r.ldc(B0[B3_TWIST + 1], "b3_1")
    r.setloop(2)
    r.label("pairs")
    for n in range(4):
        r.add(B2[T_OFFSET + n], B2[2 + n], B0[ZERO])
    r.add(B2[T_OFFSET + 4], B0[ONE], B0[ZERO])
    r.add(B2[T_OFFSET + 5], B0[ZERO], B0[ZERO])
    r.sub(B2[1], B0[ZERO], B2[1])
    r.add(B0[72], B2[0], B2[0])
    r.add(B2[X3P_OFFSET], B0[72], B2[0])
    r.setbase(2, 6, source=2)
    r.loop("pairs")

    # Digits below the leading one
    r.setloop(CURVES[BLS].loop_positive.bit_length() - 2, pred=PRED_BLS)
    r.setloop((CURVES[BN].loop_positive | CURVES[BN].loop_negative).bit_length() - 2, pred=PRED_BN)
    r.label("digits")
    r.call("miller_step")
    r.loop("digits")
    r.call("miller_step")

    # BN254 closing lines through pi(Q) and -pi^2(Q)
    with r.only(BN):
        r.setbase(1, F)
        for negate in (False, True):
            for pair in PAIR_BASE:
                r.setbase(2, pair)
                r.call("twist_frobenius")
                if negate:
                    r.sub(B0[pair + 4], B0[ZERO], B0[pair + 4])
                    r.sub(B0[pair + 5], B0[ZERO], B0[pair + 5])
                r.call("addition")
                r.setbase(2, LINE)
                r.call("fp12_mul_line")


# Final exponentiation pieces, working on block X3


def fp4_sqr(asm):
    """(x + y s)^2 over Fp4 = Fp2[s]/(s^2 - xi) for x at B2 and y at B3, in two calls so that the
    three squarings of a cyclotomic squaring overlap: products first, into words 20 and 32 above x and
    20 above y, then the sums, which leave x^2 + xi y^2 20 above x and 2 x y 20 above y."""
    r = asm.routine("fp4_products", disjoint=True)
    k = Block(r, [B0[n] for n in FP4_SCRATCH])
    x, y = (B2[0], B2[1]), (B3[0], B3[1])
    sqr2_open(k, x, (B2[20], B2[21]))
    sqr2_open(k, y, (B3[20], B3[21]))
    sqr2_open(k, add2(k, x, y), (B2[32], B2[33]))
    k.flush()
    r.ret()

    r = asm.routine("fp4_sums", disjoint=True)
    k = Block(r, [B0[n] for n in FP4_SCRATCH])
    xx = (B2[20], k.add(B2[21], B2[21]))
    yy = (k.add(B3[20], B0[ZERO]), k.add(B3[21], B3[21]))
    ss = (B2[32], k.add(B2[33], B2[33]))
    t1 = sub2(k, ss, xx)
    add2(k, xx, xi2(k, yy), into=(B2[20], B2[21]))
    sub2(k, t1, yy, into=(B3[20], B3[21]))
    k.flush()
    r.ret()


def cyclotomic_sqr(asm):
    """Granger-Scott squaring of X3, as three Fp4 squarings and the 3 t -/+ 2 g terms."""
    r = asm.routine("cyclotomic_sqr")
    for name in ("fp4_products", "fp4_sums"):
        for x, y in ((0, 8), (6, 4), (2, 10)):
            r.setbase(2, X3 + x)
            r.setbase(3, X3 + y)
            r.call(name)
    k = Block(r, [B0[n] for n in FP4_SCRATCH])
    g = [(B0[X3 + n], B0[X3 + n + 1]) for n in (0, 6, 2, 8, 4, 10)]
    t = {n: (B0[X3 + 20 + n], B0[X3 + 21 + n]) for n in (0, 2, 4, 6, 8, 10)}
    a0, a1, b0, b1, c0, c1 = t[0], t[8], t[6], t[4], t[2], t[10]

    def combine(value, old, sign):
        d = (sub2 if sign < 0 else add2)(k, value, old)
        add2(k, add2(k, d, d), value, into=old)

    combine(a0, g[0], -1)
    combine(a1, g[3], +1)
    combine(xi2(k, c1), g[1], +1)
    combine(c0, g[4], -1)
    combine(b0, g[2], -1)
    combine(b1, g[5], +1)
    k.flush()
    r.ret()


def frobenius(asm):
    """a = a^p for a at B1: conj(c_k) xi^(k(p-1)/6) on the coefficient of w^k, powers of gamma kept running."""
    r = asm.routine("frobenius", disjoint=[(0, 1)])
    gamma = (B0[GAMMA], B0[GAMMA + 1])
    square = (B0[72], B0[73])
    even = (B0[74], B0[75])
    r.ldc(gamma[0], "gamma_0")
    r.ldc(gamma[1], "gamma_1")
    r.sub(B1[1], B0[ZERO], B1[1])
    k = Block(r, [B0[n] for n in SCRATCH[4:]])
    sqr2(k, gamma, into=square)
    add2(k, square, (B0[ZERO], B0[ZERO]), into=even)
    k.flush()

    # Odd power at w^(2j+1), then even power at w^(2j+2)
    r.setloop(3)
    r.label("odd")
    mul2_schoolbook(k, (B1[6], B1[7]), gamma, into=(B1[6], B1[7]), conjugate=True)
    k.flush()
    r.loop("even")
    r.ret()

    # Even power, then both powers times gamma^2
    r.label("even")
    mul2_schoolbook(k, (B1[2], B1[3]), even, into=(B1[2], B1[3]), conjugate=True)
    mul2_schoolbook(k, gamma, square, into=gamma)
    mul2_schoolbook(k, even, square, into=even)
    k.flush()
    r.setbase(1, 2, source=1)
    r.jump("odd")


def copy_routines(asm):
    """load: X3 = block at B2; store: block at B2 = X3; conjugate: X3 = conj(X3)."""
    for name, source, target in (("load", B2, B3), ("store", B3, B2)):
        r = asm.routine(name)
        r.setbase(3, X3)
        r.setloop(12)
        r.label("next")
        r.add(target[0], source[0], B0[ZERO])
        r.setbase(2, 1, source=2)
        r.setbase(3, 1, source=3)
        r.loop("next")
        r.ret()
    r = asm.routine("conjugate")
    for n in range(6, 12):
        r.sub(B0[X3 + n], B0[ZERO], B0[X3 + n])
    r.ret()


def power(asm):
    """X3 = a^e for a at B2 and e = |x| (BLS12-381) or u (BN254), bit string 2."""
    r = asm.routine("power")
    r.call("load")
    r.setbase(1, X3)
    r.setloop(CURVES[BLS].hard_parameter.bit_length() - 2, pred=PRED_BLS)
    r.setloop(CURVES[BN].hard_parameter.bit_length() - 2, pred=PRED_BN)
    r.label("next")
    r.call("cyclotomic_sqr")
    r.bclr(2, "skip")
    r.call("fp12_mul")
    r.label("skip")
    r.loop("next")
    r.call("cyclotomic_sqr")
    r.bclr(2, "done")
    r.call("fp12_mul")
    r.label("done")
    r.ret()


def invert_fp2(asm):
    """X3[0..1] = 1 / X3[0..1] by Fermat on its norm; zero stays zero."""
    r = asm.routine("invert_fp2")
    x = (B0[X3], B0[X3 + 1])
    z, w = B0[72], B0[73]
    r.mul(B0[74], x[0], x[0])
    r.mul(B0[75], x[1], x[1])
    r.add(z, B0[74], B0[75])
    r.add(w, z, B0[ZERO])
    r.setloop(CURVES[BLS].p.bit_length() - 2, pred=PRED_BLS)
    r.setloop(CURVES[BN].p.bit_length() - 2, pred=PRED_BN)
    r.label("next")
    r.mul(w, w, w)
    r.bclr(3, "skip")
    r.mul(w, w, z)
    r.label("skip")
    r.loop("next")
    r.mul(w, w, w)
    r.mul(w, w, z)
    r.sub(x[1], B0[ZERO], x[1])
    r.mul(x[0], x[0], w)
    r.mul(x[1], x[1], w)
    r.ret()


OPERATIONS = {"mul": "fp12_mul", "sqr": "cyclotomic_sqr", "frob": "frobenius", "conj": "conjugate", "pow": "power",
              "load": "load", "store": "store", "invert_fp2": "invert_fp2"}
BLOCKS = {"F": F, "X0": X0, "X1": X1}


class Script:
    """Calls on X3. An operation on another block goes through a two-word stub that sets B2 and jumps,
    which is shorter than a set-base word at every call."""

    def __init__(self, asm, routine):
        self.asm = asm
        self.routine = routine

    def __call__(self, *steps):
        for step in steps:
            step, _, curve = step.partition("/")
            pred = {"": None, "bls": PRED_BLS, "bn": PRED_BN}[curve]
            name, _, block = step.partition(" ")
            target = OPERATIONS[name]
            if block:
                target = f"{name}_{block}"
                if target not in self.asm.routines:
                    stub = self.asm.routine(target)
                    stub.setbase(2, BLOCKS[block])
                    stub.jump(OPERATIONS[name])
            self.routine.call(target, pred=pred)


def final_exponentiation(asm):
    """f in F to the result in X3."""
    r = asm.routine("easy_part")
    r.setbase(1, X3)
    run = Script(asm, r)

    # Easy part: g = conj(f)^2 / N with N = f conj(f) in Fp6, and 1/N = N^(p^2) N^(p^4) / (N N^(p^2) N^(p^4)).
    # F holds conj(f) for BLS12-381, whose loop ends with a conjugation, so the first conjugation moves.
    run("load F", "conj/bn", "store X0", "conj/bls", "mul F", "store X1")
    run("frob", "frob", "store F", "frob", "frob", "mul F", "store F")
    run("mul X1", "invert_fp2", "mul F")
    run("mul X0", "mul X0", "store X0", "frob", "frob", "mul X0", "store F")
    r.ret()

    r = asm.routine("hard_part")
    r.setbase(1, X3)
    run = Script(asm, r)

    # BLS12-381: g^(3 (p^4 - p^2 + 1) / r)
    with r.only(BLS):
        # a = g^(x-1), then a^(x-1)
        run("pow F", "mul F", "conj", "store X0")
        run("pow X0", "mul X0", "conj", "store X0")

        # b = a^(x+p)
        run("frob", "store X1", "pow X0", "conj", "mul X1", "store X0")

        # b^(x^2+p^2-1), times g^3
        run("pow X0", "store X1", "pow X1", "store X1")
        run("load X0", "frob", "frob", "mul X1", "store X1")
        run("load X0", "conj", "mul X1", "store X0")
        run("load F", "sqr", "mul F", "mul X0")

    # BN254: g^((p^4 - p^2 + 1) / r) as W Z^6, W = y0 y1^2, Z = y2 y3^2 y4^3 y5^5 y6^6
    with r.only(BN):
        # fu = g^u, W = h h^p h^(p^2) conj(g)^2 with h = g^p
        run("pow F", "store X0")
        run("load F", "frob", "store X1", "frob", "mul X1", "frob", "mul X1", "store X1")
        run("load F", "sqr", "conj", "mul X1", "store X1")

        # fu2, K = fu fu2, conj(C)^2 K with conj(C) = K K^p fu2
        run("pow X0", "store F")
        run("load X0", "mul F", "store X0", "frob", "mul X0", "mul F", "sqr", "mul X0", "store X0")

        # conj(A) = conj(C)^2 K (fu2 conj(fu2^p))^p
        run("load F", "frob", "conj", "mul F", "frob", "mul X0", "store X0")

        # fu3, conj(y6) = fu3 fu3^p, Z = conj(conj(A) conj(y6)^6)
        run("pow F", "store F", "frob", "mul F", "store F", "sqr", "mul F", "sqr", "mul X0", "conj")

        # W Z^6
        run("store F", "sqr", "mul F", "sqr", "mul X1")
    r.ret()


# Conversions


def to_montgomery(asm):
    """Registers 0..11 into Montgomery form, and the constants one, zero and raw 1."""
    r = asm.routine("to_montgomery")
    r.ldc(B0[72], "r_squared")
    r.ldc(B0[RAW_ONE], "raw_one")
    r.setloop(12)
    r.label("next")
    r.mul(B1[0], B1[0], B0[72])
    r.setbase(1, 1, source=1)
    r.loop("next")
    r.mul(B0[ONE], B0[72], B0[RAW_ONE])
    r.sub(B0[ZERO], B0[RAW_ONE], B0[RAW_ONE])
    r.ret()


def from_montgomery(asm):
    """Canonical form of the 12 registers at B1."""
    r = asm.routine("from_montgomery")
    r.setloop(12)
    r.label("multiply")
    r.mul(B1[0], B1[0], B0[RAW_ONE])
    r.setbase(1, 1, source=1)
    r.loop("multiply")
    r.setbase(1, -12, source=1)
    r.setloop(12)
    r.label("reduce")
    r.red(B1[0], B1[0])
    r.setbase(1, 1, source=1)
    r.loop("reduce")
    r.ret()


# Test entries


def test_entries(asm):
    """a = a^(2^N) by N calls of the job's own Fp12 multiplication, then short tests of single routines.
    Every entry takes an Fp12 value a in registers 0..11."""
    for name, count in (("test_fp12_mul_1", 1), ("test_fp12_mul_9", 9)):
        r = asm.routine(name, entry=True)
        r.call("to_montgomery")
        r.setloop(count)
        r.label("again")
        r.call("fp12_mul")
        r.loop("again")
        r.jump("emit_x0")
    r = asm.routine("emit_x0")
    r.call("from_montgomery")
    r.emit(B0[X0])
    r.end()

    # a by a with every coefficient outside the line's slots zero
    r = asm.routine("test_fp12_mul_line", entry=True)
    r.call("to_montgomery")
    r.setbase(2, LINE)
    r.setloop(12)
    r.label("clear")
    r.add(B2[0], B0[ZERO], B0[ZERO])
    r.setbase(2, 1, source=2)
    r.loop("clear")
    for offsets, pred in (((2, 3), PRED_BLS), ((6, 7), PRED_BN), ((0, 1, 8, 9), None)):
        for n in offsets:
            r.add(B0[LINE + n], B0[n], B0[ZERO], pred=pred)
    r.setbase(2, LINE)
    r.call("fp12_mul_line")
    r.jump("emit_x0")

    for name, steps, tail in (("test_frobenius", ["frobenius"], "emit_x0"),
                              ("test_cyclotomic_sqr", ["load_X0", "cyclotomic_sqr"], "emit_x3"),
                              ("test_power", ["pow_X0"], "emit_x3"),
                              ("test_invert_fp2", ["load_X0", "invert_fp2"], "emit_x3")):
        r = asm.routine(name, entry=True)
        r.call("to_montgomery")
        for step in steps:
            r.call(step)
        r.jump(tail)
    r = asm.routine("emit_x3")
    r.setbase(1, X3)
    r.call("from_montgomery")
    r.emit(B0[X3])
    r.end()


def invert_fp2_reference(curve, operands):
    tower = CURVES[curve].tower
    return list(tower.fp2_inv((operands[0], operands[1]))) + list(operands[2:])


def fp12_reference(operation):
    def reference(curve, operands):
        tower = CURVES[curve].tower
        return tower.fp12_to_list(operation(curve, tower.fp12_from_list(operands)))
    return reference


def line_slots(curve):
    """Register offsets of the line's three coefficients in an Fp12 value."""
    return (0, 1, 2, 3, 8, 9) if CURVES[curve].twist == "M" else (0, 1, 6, 7, 8, 9)


def mul_line_reference(curve, operands):
    tower = CURVES[curve].tower
    line = [value if n in line_slots(curve) else 0 for n, value in enumerate(operands)]
    product = tower.fp12_mul(tower.fp12_from_list(operands), tower.fp12_from_list(line))
    return tower.fp12_to_list(product)


TESTS = ["test_fp12_mul_1", "test_fp12_mul_9", "test_frobenius", "test_cyclotomic_sqr", "test_power",
         "test_invert_fp2", "test_fp12_mul_line"]
TEST_REFERENCE = {
    "test_frobenius": fp12_reference(lambda curve, a: CURVES[curve].tower.fp12_frobenius(a)),
    "test_cyclotomic_sqr": fp12_reference(lambda curve, a: CURVES[curve].tower.fp12_cyclotomic_sqr(a)),
    "test_power": fp12_reference(lambda curve, a: cyclotomic_power(curve, a, CURVES[curve].hard_parameter)),
    "test_invert_fp2": invert_fp2_reference,
    "test_fp12_mul_line": mul_line_reference,
}


def build(job_routine=None):
    asm = Assembler()
    define_constants(asm)
    fp12_mul(asm)
    fp12_mul_line(asm)
    to_montgomery(asm)
    from_montgomery(asm)
    test_entries(asm)
    for define in (fp6_products, fp6_reduce, fp6_line_products, fp6_scale_products, fp6_scale_reduce, doubling,
                   addition, miller_step, twist_frobenius, fp4_sqr, cyclotomic_sqr, frobenius,
                   copy_routines, power, invert_fp2, final_exponentiation):
        define(asm)
    job = asm.routine("job", entry=True)
    job.call("to_montgomery")
    miller_loop(job)
    job.call("easy_part")
    job.call("hard_part")
    job.setbase(1, X3)
    job.call("from_montgomery")
    job.emit(B0[X3])
    job.end()
    return asm.link(job="job", tests=TESTS)
