# Tower field arithmetic

ZERO2 = (0, 0)
ONE2 = (1, 0)


class Tower:
    """Fp, Fp2 = Fp[u]/(u^2+1), Fp6 = Fp2[v]/(v^3-xi), Fp12 = Fp6[w]/(w^2-v).

    Elements are plain tuples of canonical integers: Fp2 (c0, c1), Fp6 three Fp2,
    Fp12 two Fp6. Where a formula's value depends on the formula, as for the
    cyclotomic squaring, the microcode uses the same one.
    """

    def __init__(self, p, xi):
        self.p = p
        self.xi = xi
        self.frob1 = [self.fp2_pow(xi, k * (p - 1) // 6) for k in range(6)]
        self.frob2 = [self.fp2_pow(xi, k * (p * p - 1) // 6)[0] for k in range(6)]
        for k in range(6):
            assert self.fp2_pow(xi, k * (p * p - 1) // 6)[1] == 0

    # Fp

    def fp_inv(self, a):
        """Fermat inversion, so zero maps to zero."""
        return pow(a, self.p - 2, self.p)

    # Fp2

    def fp2_add(self, a, b):
        p = self.p
        return ((a[0] + b[0]) % p, (a[1] + b[1]) % p)

    def fp2_sub(self, a, b):
        p = self.p
        return ((a[0] - b[0]) % p, (a[1] - b[1]) % p)

    def fp2_neg(self, a):
        p = self.p
        return (-a[0] % p, -a[1] % p)

    def fp2_conj(self, a):
        return (a[0], -a[1] % self.p)

    def fp2_mul(self, a, b):
        p = self.p
        t0 = a[0] * b[0]
        t1 = a[1] * b[1]
        t2 = (a[0] + a[1]) * (b[0] + b[1])
        return ((t0 - t1) % p, (t2 - t0 - t1) % p)

    def fp2_sqr(self, a):
        p = self.p
        return ((a[0] + a[1]) * (a[0] - a[1]) % p, 2 * a[0] * a[1] % p)

    def fp2_mul_fp(self, a, k):
        p = self.p
        return (a[0] * k % p, a[1] * k % p)

    def fp2_mul_xi(self, a):
        p = self.p
        x0, x1 = self.xi
        return ((x0 * a[0] - x1 * a[1]) % p, (x0 * a[1] + x1 * a[0]) % p)

    def fp2_inv(self, a):
        p = self.p
        norm = (a[0] * a[0] + a[1] * a[1]) % p
        inv = self.fp_inv(norm)
        return (a[0] * inv % p, -a[1] * inv % p)

    def fp2_pow(self, a, e):
        result = ONE2
        base = a
        while e:
            if e & 1:
                result = self.fp2_mul(result, base)
            base = self.fp2_sqr(base)
            e >>= 1
        return result

    # Fp6

    def fp6_add(self, a, b):
        return tuple(self.fp2_add(x, y) for x, y in zip(a, b))

    def fp6_sub(self, a, b):
        return tuple(self.fp2_sub(x, y) for x, y in zip(a, b))

    def fp6_neg(self, a):
        return tuple(self.fp2_neg(x) for x in a)

    def fp6_mul_v(self, a):
        return (self.fp2_mul_xi(a[2]), a[0], a[1])

    def fp6_mul(self, a, b):
        add, sub, mul = self.fp2_add, self.fp2_sub, self.fp2_mul
        v0 = mul(a[0], b[0])
        v1 = mul(a[1], b[1])
        v2 = mul(a[2], b[2])
        s12 = mul(add(a[1], a[2]), add(b[1], b[2]))
        s01 = mul(add(a[0], a[1]), add(b[0], b[1]))
        s02 = mul(add(a[0], a[2]), add(b[0], b[2]))
        c0 = add(v0, self.fp2_mul_xi(sub(sub(s12, v1), v2)))
        c1 = add(sub(sub(s01, v0), v1), self.fp2_mul_xi(v2))
        c2 = sub(add(sub(s02, v0), v1), v2)
        return (c0, c1, c2)

    def fp6_mul_fp2(self, a, b):
        return tuple(self.fp2_mul(x, b) for x in a)

    def fp6_mul_01(self, a, b0, b1):
        """a * (b0 + b1 v)."""
        add, mul = self.fp2_add, self.fp2_mul
        t0 = mul(a[0], b0)
        t1 = mul(a[1], b1)
        c0 = add(t0, self.fp2_mul_xi(mul(a[2], b1)))
        c1 = self.fp2_sub(self.fp2_sub(mul(add(a[0], a[1]), add(b0, b1)), t0), t1)
        c2 = add(mul(a[2], b0), t1)
        return (c0, c1, c2)

    def fp6_mul_1(self, a, b1):
        """a * (b1 v)."""
        mul = self.fp2_mul
        return (self.fp2_mul_xi(mul(a[2], b1)), mul(a[0], b1), mul(a[1], b1))

    def fp6_inv(self, a):
        add, sub, mul, sqr, xi = self.fp2_add, self.fp2_sub, self.fp2_mul, self.fp2_sqr, self.fp2_mul_xi
        t0 = sub(sqr(a[0]), xi(mul(a[1], a[2])))
        t1 = sub(xi(sqr(a[2])), mul(a[0], a[1]))
        t2 = sub(sqr(a[1]), mul(a[0], a[2]))
        norm = add(mul(a[0], t0), xi(add(mul(a[2], t1), mul(a[1], t2))))
        inv = self.fp2_inv(norm)
        return (mul(t0, inv), mul(t1, inv), mul(t2, inv))

    # Fp12

    def fp12_one(self):
        return ((ONE2, ZERO2, ZERO2), (ZERO2, ZERO2, ZERO2))

    def fp12_mul(self, a, b):
        """Karatsuba over Fp6, 54 products."""
        t0 = self.fp6_mul(a[0], b[0])
        t1 = self.fp6_mul(a[1], b[1])
        t2 = self.fp6_mul(self.fp6_add(a[0], a[1]), self.fp6_add(b[0], b[1]))
        c0 = self.fp6_add(t0, self.fp6_mul_v(t1))
        c1 = self.fp6_sub(self.fp6_sub(t2, t0), t1)
        return (c0, c1)

    def fp12_sqr(self, a):
        """Complex squaring, 36 products."""
        t = self.fp6_mul(a[0], a[1])
        s = self.fp6_mul(self.fp6_add(a[0], a[1]), self.fp6_add(a[0], self.fp6_mul_v(a[1])))
        c0 = self.fp6_sub(self.fp6_sub(s, t), self.fp6_mul_v(t))
        c1 = self.fp6_add(t, t)
        return (c0, c1)

    def fp12_cyclotomic_sqr(self, a):
        """Granger-Scott squaring, valid in the cyclotomic subgroup only.

        The element is taken as A + B w + C w^2 over Fp4 = Fp2[s]/(s^2 - xi),
        s = w^3, with A = (c0.c0, c1.c1), B = (c1.c0, c0.c2), C = (c0.c1, c1.c2).
        """
        add, sub, sqr, xi = self.fp2_add, self.fp2_sub, self.fp2_sqr, self.fp2_mul_xi
        (g0, g2, g4), (g1, g3, g5) = a

        def fp4_sqr(x, y):
            xx = sqr(x)
            yy = sqr(y)
            return add(xx, xi(yy)), sub(sub(sqr(add(x, y)), xx), yy)

        def triple_minus_double(t, g):
            d = sub(t, g)
            return add(add(d, d), t)

        def triple_plus_double(t, g):
            d = add(t, g)
            return add(add(d, d), t)

        a0, a1 = fp4_sqr(g0, g3)
        b0, b1 = fp4_sqr(g1, g4)
        c0, c1 = fp4_sqr(g2, g5)
        h0 = triple_minus_double(a0, g0)
        h3 = triple_plus_double(a1, g3)
        h1 = triple_plus_double(xi(c1), g1)
        h4 = triple_minus_double(c0, g4)
        h2 = triple_minus_double(b0, g2)
        h5 = triple_plus_double(b1, g5)
        return ((h0, h2, h4), (h1, h3, h5))

    def fp12_conj(self, a):
        return (a[0], self.fp6_neg(a[1]))

    def fp12_inv(self, a):
        t = self.fp6_sub(self.fp6_mul(a[0], a[0]), self.fp6_mul_v(self.fp6_mul(a[1], a[1])))
        inv = self.fp6_inv(t)
        return (self.fp6_mul(a[0], inv), self.fp6_neg(self.fp6_mul(a[1], inv)))

    def fp12_frobenius(self, a):
        """a^p: conjugate every Fp2 coefficient of w^k and scale it by xi^(k(p-1)/6)."""
        (g0, g2, g4), (g1, g3, g5) = a
        g = [g0, g1, g2, g3, g4, g5]
        h = [self.fp2_conj(g[0])] + [self.fp2_mul(self.fp2_conj(g[k]), self.frob1[k]) for k in range(1, 6)]
        return ((h[0], h[2], h[4]), (h[1], h[3], h[5]))

    def fp12_frobenius2(self, a):
        """a^(p^2): scale the coefficient of w^k by xi^(k(p^2-1)/6), which lies in Fp."""
        (g0, g2, g4), (g1, g3, g5) = a
        g = [g0, g1, g2, g3, g4, g5]
        h = [g[0]] + [self.fp2_mul_fp(g[k], self.frob2[k]) for k in range(1, 6)]
        return ((h[0], h[2], h[4]), (h[1], h[3], h[5]))

    def fp12_pow(self, a, e):
        """Plain square and multiply, for tests."""
        result = self.fp12_one()
        base = a
        while e:
            if e & 1:
                result = self.fp12_mul(result, base)
            base = self.fp12_sqr(base)
            e >>= 1
        return result

    # Canonical order

    def fp12_to_list(self, a):
        """c0.c0.c0, c0.c0.c1, c0.c1.c0, ... c1.c2.c1."""
        return [x for half in a for pair in half for x in pair]

    def fp12_from_list(self, values):
        v = [x % self.p for x in values]
        pairs = [(v[2 * i], v[2 * i + 1]) for i in range(6)]
        return ((pairs[0], pairs[1], pairs[2]), (pairs[3], pairs[4], pairs[5]))
