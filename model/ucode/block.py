# Straight-line code on temporaries

from collections import deque

from model.asm import PRED_BN


class Temp:
    __slots__ = ("number",)

    def __init__(self, number):
        self.number = number

    def __repr__(self):
        return f"t{self.number}"


class Block:
    """Operations on registers and temporaries, written into a routine on flush.

    A temporary holds a register from its first write to its last use. Freed registers go to the
    back of the queue, so a register is reused as late as the pool allows, which leaves the
    scheduler room to overlap the products.
    """

    def __init__(self, routine, pool):
        self.routine = routine
        self.pool = list(pool)
        self.ops = []
        self.count = 0
        self.pred = None

    def temp(self):
        self.count += 1
        return Temp(self.count)

    def _op(self, kind, a, b, into, pred):
        d = into if into is not None else self.temp()
        self.ops.append((kind, d, a, b, self.pred if pred is None else pred))
        return d

    def mul(self, a, b, into=None, pred=None):
        return self._op("mul", a, b, into, pred)

    def add(self, a, b, into=None, pred=None):
        return self._op("add", a, b, into, pred)

    def sub(self, a, b, into=None, pred=None):
        return self._op("sub", a, b, into, pred)

    def flush(self):
        last = {}
        for index, (kind, d, a, b, pred) in enumerate(self.ops):
            for operand in (d, a, b):
                if isinstance(operand, Temp):
                    last[operand] = index
        free = deque(self.pool)
        where = {}
        for index, (kind, d, a, b, pred) in enumerate(self.ops):
            sources = []
            for operand in (a, b):
                if isinstance(operand, Temp):
                    if operand not in where:
                        raise ValueError(f"{self.routine.name}: {operand} read before it is written")
                    sources.append(where[operand])
                else:
                    sources.append(operand)

            # Release sources that die here, so a destination can take their place
            # Walk the sources in order, because the register taken next depends on it
            for operand in ((a,) if a is b else (a, b)):
                if isinstance(operand, Temp) and last[operand] == index and operand is not d:
                    free.append(where.pop(operand))
            if isinstance(d, Temp):
                if d not in where:
                    if not free:
                        raise ValueError(f"{self.routine.name}: register pool of {len(self.pool)} exhausted")
                    where[d] = free.popleft()
                target = where[d]
                if last[d] == index:
                    free.append(where.pop(d))
            else:
                target = d
            getattr(self.routine, kind)(target, sources[0], sources[1], pred=pred)
        self.ops = []


# Fp2 on pairs of operands


def add2(k, x, y, into=None):
    into = into or (None, None)
    return (k.add(x[0], y[0], into[0]), k.add(x[1], y[1], into[1]))


def sub2(k, x, y, into=None):
    into = into or (None, None)
    return (k.sub(x[0], y[0], into[0]), k.sub(x[1], y[1], into[1]))


def mul2(k, x, y, into=None, conjugate=False):
    """Karatsuba product x y, or conj(x) y."""
    into = into or (None, None)
    if conjugate:
        sx = k.sub(x[0], x[1])
    else:
        sx = k.add(x[0], x[1])
    sy = k.add(y[0], y[1])
    m0 = k.mul(x[0], y[0])
    m1 = k.mul(x[1], y[1])
    m2 = k.mul(sx, sy)
    if conjugate:
        r0 = k.add(m0, m1, into[0])
        t = k.sub(m2, m0)
        r1 = k.add(t, m1, into[1])
    else:
        r0 = k.sub(m0, m1, into[0])
        t = k.sub(m2, m0)
        r1 = k.sub(t, m1, into[1])
    return (r0, r1)


def mul2_products(k, x, y, into, y_sum=None):
    """The three Karatsuba products x0 y0, x1 y1 and (x0 + x1)(y0 + y1) into three registers."""
    sx = k.add(x[0], x[1])
    sy = y_sum if y_sum is not None else k.add(y[0], y[1])
    k.mul(x[0], y[0], into[0])
    k.mul(x[1], y[1], into[1])
    k.mul(sx, sy, into[2])


def mul2_sums(k, products, into=None):
    """The Fp2 product from the three registers of mul2_products."""
    into = into or (None, None)
    m0, m1, m2 = products
    r0 = k.sub(m0, m1, into[0])
    t = k.sub(m2, m0)
    r1 = k.sub(t, m1, into[1])
    return (r0, r1)


def mul2_schoolbook(k, x, y, into=None, conjugate=False):
    """Four products, two words shorter than Karatsuba, for code off the hot path."""
    into = into or (None, None)
    products = [k.mul(x[0], y[0]), k.mul(x[1], y[1]), k.mul(x[0], y[1]), k.mul(x[1], y[0])]
    if conjugate:
        r0 = k.add(products[0], products[1], into[0])
        r1 = k.sub(products[2], products[3], into[1])
    else:
        r0 = k.sub(products[0], products[1], into[0])
        r1 = k.add(products[2], products[3], into[1])
    return (r0, r1)


def sqr2(k, x, into=None):
    into = into or (None, None)
    s = k.add(x[0], x[1])
    d = k.sub(x[0], x[1])
    m = k.mul(x[0], x[1])
    r0 = k.mul(s, d, into[0])
    r1 = k.add(m, m, into[1])
    return (r0, r1)


def sqr2_open(k, x, into):
    """Products of a square, (x0 + x1)(x0 - x1) and x0 x1, the second still to be doubled."""
    s = k.add(x[0], x[1])
    d = k.sub(x[0], x[1])
    k.mul(s, d, into[0])
    k.mul(x[0], x[1], into[1])


def mulfp2(k, x, scalar, into=None):
    into = into or (None, None)
    return (k.mul(x[0], scalar, into[0]), k.mul(x[1], scalar, into[1]))


def xi2(k, x, into=None):
    """x (u + 1) for BLS12-381, x (u + 9) = x (u + 1) + 8 x for BN254."""
    into = into or (None, None)
    r0 = k.sub(x[0], x[1], into[0])
    r1 = k.add(x[0], x[1], into[1])
    for part, result in ((0, r0), (1, r1)):
        e = k.add(x[part], x[part], pred=PRED_BN)
        k.add(e, e, into=e, pred=PRED_BN)
        k.add(e, e, into=e, pred=PRED_BN)
        k.add(result, e, into=result, pred=PRED_BN)
    return (r0, r1)


def add_xi2(k, y, x, into):
    """into = y + x xi.

    The BN254 term 8 x comes from three doublings and not from a product with the constant 8. The
    routines that use it run while the lanes are full, where a product would wait for a lane and
    hold up every word after it.
    """
    r0 = k.sub(x[0], x[1])
    r1 = k.add(x[0], x[1])
    k.add(y[0], r0, into[0])
    k.add(y[1], r1, into[1])
    for part, result in ((0, into[0]), (1, into[1])):
        e = k.add(x[part], x[part], pred=PRED_BN)
        k.add(e, e, into=e, pred=PRED_BN)
        k.add(e, e, into=e, pred=PRED_BN)
        k.add(result, e, into=result, pred=PRED_BN)


# Fp6 on triples of pairs


def fp6(regs):
    return [(regs[0], regs[1]), (regs[2], regs[3]), (regs[4], regs[5])]
