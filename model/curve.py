# Curve parameters and point arithmetic

from model.field import Tower

BLS12_381 = 0
BN254 = 1


class Curve:
    def __init__(self, name, index, p, r, b, xi, twist, loop_positive, loop_negative, hard_parameter, g1, g2):
        self.name = name
        self.index = index
        self.p = p
        self.r = r
        self.b = b
        self.twist = twist
        self.tower = Tower(p, xi)
        self.mont_bits = 384 if index == BLS12_381 else 256
        self.mont_r = 1 << self.mont_bits

        # Bit strings read by the sequencer's bit test, by string number
        self.strings = [loop_positive | loop_negative, loop_negative, hard_parameter, p - 2]
        self.loop_positive = loop_positive
        self.loop_negative = loop_negative
        self.hard_parameter = hard_parameter

        # Twist coefficient: b xi for the M-type twist, b / xi for the D-type twist
        t = self.tower
        if twist == "M":
            self.b_twist = t.fp2_mul((b, 0), xi)
        else:
            self.b_twist = t.fp2_mul((b, 0), t.fp2_inv(xi))
        self.b3_twist = t.fp2_mul_fp(self.b_twist, 3)

        self.g1 = g1
        self.g2 = g2
        assert self.on_curve_g1(g1)
        assert self.on_curve_g2(g2)

    def loop_digits(self):
        """Miller loop digits from the top, the leading one excluded."""
        top = (self.loop_positive | self.loop_negative).bit_length() - 1
        digits = []
        for i in range(top - 1, -1, -1):
            if self.loop_positive >> i & 1:
                digits.append(1)
            elif self.loop_negative >> i & 1:
                digits.append(-1)
            else:
                digits.append(0)
        return digits

    # G1, affine, None is the point at infinity

    def on_curve_g1(self, point):
        x, y = point
        return (y * y - x * x * x - self.b) % self.p == 0

    def g1_add(self, a, b):
        p = self.p
        if a is None:
            return b
        if b is None:
            return a
        if a[0] == b[0]:
            if (a[1] + b[1]) % p == 0:
                return None
            slope = 3 * a[0] * a[0] * pow(2 * a[1], p - 2, p) % p
        else:
            slope = (b[1] - a[1]) * pow(b[0] - a[0], p - 2, p) % p
        x = (slope * slope - a[0] - b[0]) % p
        y = (slope * (a[0] - x) - a[1]) % p
        return (x, y)

    def g1_neg(self, a):
        return (a[0], -a[1] % self.p)

    def g1_mul(self, a, k):
        result = None
        while k:
            if k & 1:
                result = self.g1_add(result, a)
            a = self.g1_add(a, a)
            k >>= 1
        return result

    # G2 on the twist, affine over Fp2

    def on_curve_g2(self, point):
        t = self.tower
        x, y = point
        rhs = t.fp2_add(t.fp2_mul(t.fp2_sqr(x), x), self.b_twist)
        return t.fp2_sqr(y) == rhs

    def g2_add(self, a, b):
        t = self.tower
        if a is None:
            return b
        if b is None:
            return a
        if a[0] == b[0]:
            if t.fp2_add(a[1], b[1]) == (0, 0):
                return None
            numerator = t.fp2_mul_fp(t.fp2_sqr(a[0]), 3)
            denominator = t.fp2_add(a[1], a[1])
        else:
            numerator = t.fp2_sub(b[1], a[1])
            denominator = t.fp2_sub(b[0], a[0])
        slope = t.fp2_mul(numerator, t.fp2_inv(denominator))
        x = t.fp2_sub(t.fp2_sub(t.fp2_sqr(slope), a[0]), b[0])
        y = t.fp2_sub(t.fp2_mul(slope, t.fp2_sub(a[0], x)), a[1])
        return (x, y)

    def g2_neg(self, a):
        return (a[0], self.tower.fp2_neg(a[1]))

    def g2_mul(self, a, k):
        result = None
        while k:
            if k & 1:
                result = self.g2_add(result, a)
            a = self.g2_add(a, a)
            k >>= 1
        return result


# BLS12-381, x = -0xd201000000010000

BLS_X = 0xD201000000010000

BLS = Curve(
    name="BLS12-381",
    index=BLS12_381,
    p=0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB,
    r=0x73EDA753299D7D483339D80809A1D80553BDA402FFFE5BFEFFFFFFFF00000001,
    b=4,
    xi=(1, 1),
    twist="M",
    loop_positive=BLS_X,
    loop_negative=0,
    hard_parameter=BLS_X,
    g1=(
        0x17F1D3A73197D7942695638C4FA9AC0FC3688C4F9774B905A14E3A3F171BAC586C55E83FF97A1AEFFB3AF00ADB22C6BB,
        0x08B3F481E3AAA0F1A09E30ED741D8AE4FCF5E095D5D00AF600DB18CB2C04B3EDD03CC744A2888AE40CAA232946C5E7E1,
    ),
    g2=(
        (
            0x024AA2B2F08F0A91260805272DC51051C6E47AD4FA403B02B4510B647AE3D1770BAC0326A805BBEFD48056C8C121BDB8,
            0x13E02B6052719F607DACD3A088274F65596BD0D09920B61AB5DA61BBDC7F5049334CF11213945D57E5AC7D055D042B7E,
        ),
        (
            0x0CE5D527727D6E118CC9CDC6DA2E351AADFD9BAA8CBDD3A76D429A695160D12C923AC9CC3BACA289E193548608B82801,
            0x0606C4A02EA734CC32ACD2B02BC28B99CB3E287E85A763AF267492AB572E99AB3F370D275CEC1DA1AAA9075FF05F79BE,
        ),
    ),
)

# BN254, u = 4965661367192848881, Miller loop over the NAF of 6u + 2

BN_U = 0x44E992B44A6909F1
BN_NAF_NONZERO = 0x2A28A904A428A44A8
BN_NAF_NEGATIVE = 0x82889008420A0480

BN = Curve(
    name="BN254",
    index=BN254,
    p=0x30644E72E131A029B85045B68181585D97816A916871CA8D3C208C16D87CFD47,
    r=0x30644E72E131A029B85045B68181585D2833E84879B9709143E1F593F0000001,
    b=3,
    xi=(9, 1),
    twist="D",
    loop_positive=BN_NAF_NONZERO & ~BN_NAF_NEGATIVE,
    loop_negative=BN_NAF_NEGATIVE,
    hard_parameter=BN_U,
    g1=(1, 2),
    g2=(
        (
            0x1800DEEF121F1E76426A00665E5C4479674322D4F75EDADD46DEBD5CD992F6ED,
            0x198E9393920D483A7260BFB731FB5D25F1AA493335A9E71297E485B7AEF312C2,
        ),
        (
            0x12C85EA5DB8C6DEB4AAB71808DCB408FE3D1E7690C43D37B4CE6CC0166FA7DAA,
            0x090689D0585FF075EC9E99AD690C3395BC4B313370B38EF355ACDADCD122975B,
        ),
    ),
)

assert BN.loop_positive - BN.loop_negative == 6 * BN_U + 2
assert (BN.loop_positive | BN.loop_negative).bit_length() == 66

CURVES = [BLS, BN]
