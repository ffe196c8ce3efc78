# Optimal-ate pairing reference

from model.curve import BLS, BN, BLS12_381, BN254, CURVES


def doubling_step(curve, T, P):
    """Double T = (X, Y, Z) in homogeneous coordinates on the twist and return the tangent line at P.

    The point formula is the doubling of Costello, Lange and Naehrig scaled by 4, so that no
    halving is needed. The line is (l0, l1, l2) = (E - B, 3 X^2 xP, -2 Y Z yP) with E = 3 b' Z^2.
    """
    t = CURVES[curve].tower
    add, sub, mul, sqr = t.fp2_add, t.fp2_sub, t.fp2_mul, t.fp2_sqr
    X, Y, Z = T
    x_p, y_p = P

    # Squares and twist term
    B = sqr(Y)
    C = sqr(Z)
    E = mul(C, CURVES[curve].b3_twist)
    F = add(add(E, E), E)
    XX = sqr(X)
    H = sub(sub(sqr(add(Y, Z)), B), C)
    XY = mul(X, Y)

    # Line at P
    l0 = sub(E, B)
    l1 = t.fp2_mul_fp(add(add(XX, XX), XX), x_p)
    l2 = t.fp2_mul_fp(H, (-y_p) % t.p)

    # Point 4(2T)
    X3 = mul(add(XY, XY), sub(B, F))
    EE = sqr(E)
    EE4 = add(add(EE, EE), add(EE, EE))
    Y3 = sub(sqr(add(B, F)), add(add(EE4, EE4), EE4))
    BH = mul(B, H)
    BH2 = add(BH, BH)
    Z3 = add(BH2, BH2)
    return (X3, Y3, Z3), (l0, l1, l2)


def addition_step(curve, T, Q, P):
    """Add the affine twist point Q to T and return the line through them at P.

    Mixed addition of Aranha, Karabina, Longa, Gebotys and Lopez. The line is negated against the
    paper, (l0, l1, l2) = (lambda yQ - theta xQ, theta xP, -lambda yP), so that both steps read -yP
    and no step needs -xP. Any factor in Fp is removed by the final exponentiation.
    """
    t = CURVES[curve].tower
    add, sub, mul, sqr = t.fp2_add, t.fp2_sub, t.fp2_mul, t.fp2_sqr
    X, Y, Z = T
    x_q, y_q = Q
    x_p, y_p = P

    theta = sub(Y, mul(y_q, Z))
    lam = sub(X, mul(x_q, Z))
    C = sqr(theta)
    D = sqr(lam)
    E = mul(lam, D)
    F = mul(Z, C)
    G = mul(X, D)
    H = sub(add(E, F), add(G, G))
    X3 = mul(lam, H)
    Y3 = sub(mul(theta, sub(G, H)), mul(Y, E))
    Z3 = mul(Z, E)

    l0 = sub(mul(lam, y_q), mul(theta, x_q))
    l1 = t.fp2_mul_fp(theta, x_p)
    l2 = t.fp2_mul_fp(lam, (-y_p) % t.p)
    return (X3, Y3, Z3), (l0, l1, l2)


def line_to_fp12(curve, line):
    """Place a line in Fp12: M-type l0 + l1 v + l2 v w, D-type l2 + l1 w + l0 v w."""
    l0, l1, l2 = line
    z = (0, 0)
    if CURVES[curve].twist == "M":
        return ((l0, l1, z), (z, l2, z))
    return ((l2, z, z), (l1, l0, z))


def multiply_by_line(curve, f, line):
    """Sparse multiplication, 13 Fp2 products."""
    t = CURVES[curve].tower
    l0, l1, l2 = line
    f0, f1 = f
    if CURVES[curve].twist == "M":
        a = t.fp6_mul_01(f0, l0, l1)
        b = t.fp6_mul_1(f1, l2)
        c = t.fp6_mul_01(t.fp6_add(f0, f1), l0, t.fp2_add(l1, l2))
    else:
        a = t.fp6_mul_fp2(f0, l2)
        b = t.fp6_mul_01(f1, l1, l0)
        c = t.fp6_mul_01(t.fp6_add(f0, f1), t.fp2_add(l2, l1), l0)
    c0 = t.fp6_add(a, t.fp6_mul_v(b))
    c1 = t.fp6_sub(t.fp6_sub(c, a), b)
    return (c0, c1)


def twist_frobenius(curve, Q):
    """pi(Q) on the D-type twist: conjugate, then scale by xi^((p-1)/3) and xi^((p-1)/2)."""
    t = CURVES[curve].tower
    x, y = Q
    return (t.fp2_mul(t.fp2_conj(x), t.frob1[2]), t.fp2_mul(t.fp2_conj(y), t.frob1[3]))


def twist_frobenius2_negated(curve, Q):
    """-pi^2(Q): scale by xi^((p^2-1)/3) and -xi^((p^2-1)/2)."""
    t = CURVES[curve].tower
    x, y = Q
    return (t.fp2_mul_fp(x, t.frob2[2]), t.fp2_mul_fp(y, (-t.frob2[3]) % t.p))


def miller_loop(curve, pairs):
    """Product of the Miller functions of every (P, Q) in pairs, with one squaring of f per digit."""
    c = CURVES[curve]
    t = c.tower
    one2 = (1, 0)
    points = [(Q[0], Q[1], one2) for P, Q in pairs]
    negated = [c.g2_neg(Q) for P, Q in pairs]
    f = t.fp12_one()

    # Loop digits below the leading one
    for digit in c.loop_digits():
        f = t.fp12_sqr(f)
        for k, (P, Q) in enumerate(pairs):
            points[k], line = doubling_step(curve, points[k], P)
            f = multiply_by_line(curve, f, line)
        if digit:
            for k, (P, Q) in enumerate(pairs):
                addend = Q if digit > 0 else negated[k]
                points[k], line = addition_step(curve, points[k], addend, P)
                f = multiply_by_line(curve, f, line)

    # BN254 closing lines through pi(Q) and -pi^2(Q)
    if c.twist == "D":
        for k, (P, Q) in enumerate(pairs):
            points[k], line = addition_step(curve, points[k], twist_frobenius(curve, Q), P)
            f = multiply_by_line(curve, f, line)
            points[k], line = addition_step(curve, points[k], twist_frobenius2_negated(curve, Q), P)
            f = multiply_by_line(curve, f, line)

    # BLS12-381 has a negative x
    if curve == BLS12_381:
        f = t.fp12_conj(f)
    return f


def cyclotomic_power(curve, f, e):
    """f^e by left-to-right square and multiply with cyclotomic squarings."""
    t = CURVES[curve].tower
    result = f
    for i in range(e.bit_length() - 2, -1, -1):
        result = t.fp12_cyclotomic_sqr(result)
        if e >> i & 1:
            result = t.fp12_mul(result, f)
    return result


def power_by_parameter(curve, f):
    """f^x for BLS12-381 (x negative, so conjugate) and f^u for BN254."""
    c = CURVES[curve]
    g = cyclotomic_power(curve, f, c.hard_parameter)
    if curve == BLS12_381:
        g = c.tower.fp12_conj(g)
    return g


def easy_part(curve, f):
    """f^((p^6 - 1)(p^2 + 1))."""
    t = CURVES[curve].tower
    g = t.fp12_mul(t.fp12_conj(f), t.fp12_inv(f))
    return t.fp12_mul(t.fp12_frobenius2(g), g)


def hard_part_bls(f):
    """f^(3 (p^4 - p^2 + 1) / r) = f^((x - 1)^2 (x + p) (x^2 + p^2 - 1) + 3), after Hayashida, Hayasaka and Teruya."""
    t = BLS.tower
    mul, conj = t.fp12_mul, t.fp12_conj
    a = mul(power_by_parameter(BLS12_381, f), conj(f))
    a = mul(power_by_parameter(BLS12_381, a), conj(a))
    b = mul(power_by_parameter(BLS12_381, a), t.fp12_frobenius(a))
    c = power_by_parameter(BLS12_381, power_by_parameter(BLS12_381, b))
    c = mul(mul(c, t.fp12_frobenius2(b)), conj(b))
    f3 = mul(t.fp12_cyclotomic_sqr(f), f)
    return mul(c, f3)


def hard_part_bn(f):
    """f^((p^4 - p^2 + 1) / r) by the vectorial chain of Scott, Benger, Charlemagne, Dominguez Perez and Kachisa."""
    t = BN.tower
    mul, conj, sqr = t.fp12_mul, t.fp12_conj, t.fp12_cyclotomic_sqr
    frob, frob2 = t.fp12_frobenius, t.fp12_frobenius2
    fu = power_by_parameter(BN254, f)
    fu2 = power_by_parameter(BN254, fu)
    fu3 = power_by_parameter(BN254, fu2)
    y0 = mul(mul(frob(f), frob2(f)), frob(frob2(f)))
    y1 = conj(f)
    y2 = frob2(fu2)
    y3 = conj(frob(fu))
    y4 = conj(mul(fu, frob(fu2)))
    y5 = conj(fu2)
    y6 = conj(mul(fu3, frob(fu3)))
    t0 = mul(mul(sqr(y6), y4), y5)
    t1 = mul(mul(y3, y5), t0)
    t0 = mul(t0, y2)
    t1 = sqr(mul(sqr(t1), t0))
    t0 = mul(t1, y1)
    t1 = mul(t1, y0)
    t0 = sqr(t0)
    return mul(t0, t1)


# Power of the standard optimal-ate pairing that the final exponentiation gives
PAIRING_POWER = {BLS12_381: 3, BN254: 1}


def final_exponentiation(curve, f):
    g = easy_part(curve, f)
    if curve == BLS12_381:
        return hard_part_bls(g)
    return hard_part_bn(g)


def pairing_product(curve, pairs):
    """prod e(P, Q)^c over pairs, c = PAIRING_POWER[curve]; P affine over Fp, Q affine over Fp2."""
    return final_exponentiation(curve, miller_loop(curve, pairs))


def pairing(curve, P, Q):
    return pairing_product(curve, [(P, Q)])


def is_one(curve, value):
    return value == CURVES[curve].tower.fp12_one()


def check_elements(curve, elements, last_beat=18):
    """Operand checks of a job: framing, range and, for BN254, the two upper limbs."""
    p = CURVES[curve].p
    checked = []
    ok = last_beat == 18
    for e in range(12):
        value = elements[e] if e < len(elements) else None
        if value is None:
            ok = False
            checked.append(0)
            continue
        limbs_ok = value >> 256 == 0 if curve == BN254 else True
        if value < 0 or value >= p or not limbs_ok:
            ok = False
            checked.append(0)
        else:
            checked.append(value)

    # Elements not complete by op_last are missing
    if last_beat < 18:
        complete = (4 * last_beat) // 6
        for e in range(complete, 12):
            checked[e] = 0
    return checked, not ok


def job(curve, elements, last_beat=18):
    """One job: twelve canonical operands in, twelve canonical Fp12 coefficients, is_one and error out.

    last_beat is the beat number (1 to 18, or more) that carried op_last.
    """
    checked, error = check_elements(curve, elements, last_beat)
    if error:
        return [0] * 12, False, True
    x1, y1, qx1, qy1 = checked[0], checked[1], checked[2:4], checked[4:6]
    x2, y2, qx2, qy2 = checked[6], checked[7], checked[8:10], checked[10:12]
    pairs = [((x1, y1), (tuple(qx1), tuple(qy1))), ((x2, y2), (tuple(qx2), tuple(qy2)))]
    value = pairing_product(curve, pairs)
    result = CURVES[curve].tower.fp12_to_list(value)
    return result, is_one(curve, value), False
