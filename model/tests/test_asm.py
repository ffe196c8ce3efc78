"""Assembler tests"""

from model.asm import B0, B1, BLS, BN, CURVES, MODULUS, MONT_BITS, Assembler
from model.iss import Iss


def montgomery(curve, value):
    return (value << MONT_BITS[curve]) % MODULUS[curve]


def test_example_image():
    print("assembling the small example")
    asm = Assembler()
    asm.constant("r2", bls=montgomery(BLS, 1 << 384), bn=montgomery(BN, 1 << 256))
    asm.constant("one", bls=1, bn=1)

    # Square element 0 once, in Montgomery form
    job = asm.routine("job", entry=True)
    job.ldc(B0[20], "r2")
    job.ldc(B0[21], "one")
    job.mul(B0[0], B0[0], B0[20])
    job.setbase(1, 0)
    job.call("square")
    job.mul(B0[0], B0[0], B0[21])
    job.red(B0[0], B0[0])
    job.emit(B0[0])
    job.end()

    square = asm.routine("square", disjoint=True)
    square.mul(B1[0], B1[0], B1[0])
    square.ret()

    image = asm.link(job="job", tests=["square"])
    print(image.listing())
    assert image.entries == [0, image.symbols["square"]]

    iss = Iss(image.words)
    for curve in CURVES:
        result = iss.run_job(curve, [5] + [0] * 11)
        print(f"curve {curve}: {result.cycles} cycles")
        assert result.elements == [25] + [0] * 11
        assert not result.error and not result.is_one
