"""Instruction-set simulator tests"""

import time

import pytest

from model.asm import B0, B1, B2, B3, BLS, BN, CURVES, MODULUS, MONT_BITS, PRED_BLS, PRED_BN, Assembler
from model.iss import (
    ADDER_WRITE, BRANCH_PENALTY, LDC_RELEASE, LDC_WRITE, MUL_CYCLES, STRINGS, Iss, IssError, pack_beats,
    unpack_beats,
)

EDGES = {curve: [0, 1, MODULUS[curve] - 1, MODULUS[curve], 2 * MODULUS[curve] - 1] for curve in CURVES}


def reference(curve, operation, a, b):
    p = MODULUS[curve]
    radix = 1 << MONT_BITS[curve]
    if operation == "mul":
        m = (-a * b * pow(p, -1, radix)) % radix
        total = a * b + m * p
        assert total % radix == 0
        return total // radix
    if operation == "add":
        total = a + b
        return total - 2 * p if total >= 2 * p else total
    if operation == "sub":
        total = a - b
        return total + 2 * p if total < 0 else total
    return a - p if a >= p else a


def single(build, registers=None, curve=BLS):
    asm = Assembler()
    job = asm.routine("job", entry=True)
    build(job)
    job.end()
    return Iss(asm.link().words).run_routine(curve, 0, registers)


@pytest.mark.parametrize("operation", ["mul", "add", "sub", "red"])
def test_operation_edges(operation):
    for curve in CURVES:
        print(f"{operation} at the edges, curve {curve}")
        p = MODULUS[curve]
        edges = EDGES[curve]
        pairs = [(x, y) for x in range(len(edges)) for y in range(len(edges))]

        def build(job):
            for index, (x, y) in enumerate(pairs):
                destination = B0[10 + index]
                if operation == "red":
                    job.red(destination, B0[x])
                else:
                    getattr(job, operation)(destination, B0[x], B0[y])

        registers = edges + [0] * (128 - len(edges))
        result = single(build, registers, curve)
        for index, (x, y) in enumerate(pairs):
            got = result.registers[10 + index]
            expected = reference(curve, operation, edges[x], edges[y])
            assert got == expected, f"{operation}({edges[x]:#x}, {edges[y]:#x})"
            assert 0 <= got < (p if operation == "red" else 2 * p)
            if operation == "mul":
                radix = 1 << MONT_BITS[curve]
                assert got % p == edges[x] * edges[y] * pow(radix, -1, p) % p


def test_operand_range_is_checked():
    print("rejecting an operand of 2p")
    registers = [2 * MODULUS[BLS]] + [0] * 127
    with pytest.raises(IssError):
        single(lambda job: job.add(B0[1], B0[0], B0[0]), registers)


def test_nested_calls_restore_bases_and_counter():
    print("three nested calls with their own bases and counters")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.setbase(1, 10)
    job.setloop(5)
    job.call("outer")

    # Count the remaining iterations of the saved counter into B1[0]
    job.label("top")
    job.add(B1[0], B1[0], B0[0])
    job.loop("top")
    job.end()

    outer = asm.routine("outer")
    outer.setbase(1, 30)
    outer.setloop(2)
    outer.call("inner")
    outer.label("again")
    outer.add(B1[0], B1[0], B0[0])
    outer.loop("again")
    outer.ret()

    inner = asm.routine("inner")
    inner.setbase(1, 40, source=1)
    inner.setbase(0, 1)
    inner.setloop(7)
    inner.call("leaf")
    inner.add(B1[0], B1[0], B0[0])
    inner.ret()

    leaf = asm.routine("leaf")
    leaf.setbase(1, 0)
    leaf.setloop(1)
    leaf.add(B1[100], B0[0], B0[0])
    leaf.ret()

    registers = [1, 5] + [0] * 126
    image = asm.link()
    for curve in CURVES:
        profile = {}
        result = Iss(image.words).run_routine(curve, 0, registers, profile=profile)
        outer_time, inner_time, leaf_time = (profile[image.symbols[name]] for name in ("outer", "inner", "leaf"))
        assert len(outer_time) == len(inner_time) == len(leaf_time) == 1
        assert outer_time[0] > inner_time[0] > leaf_time[0] > 0
        assert result.registers[10] == 5
        assert result.registers[30] == 2
        assert result.registers[70] == 5
        assert result.registers[100] == 10


def test_predicates():
    print("running curve-only words on both curves")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.add(B0[2], B0[0], B0[1], pred=PRED_BLS)
    job.sub(B0[2], B0[0], B0[1], pred=PRED_BN)
    with job.only(BN):
        job.jump("skip")
    job.add(B0[3], B0[0], B0[0])
    job.label("skip")
    job.setloop(9, pred=PRED_BLS)
    job.setbase(1, 4, pred=PRED_BN)
    job.add(B1[4], B0[0], B0[0])
    job.add(B0[5], B3[1], B3[1], pred=3)
    job.end()
    image = asm.link()
    iss = Iss(image.words)
    registers = [7, 2] + [0] * 126
    bls = iss.run_routine(BLS, 0, registers)
    bn = iss.run_routine(BN, 0, registers)
    assert bls.registers[2] == 9 and bn.registers[2] == 5
    assert bls.registers[3] == 14 and bn.registers[3] == 0
    assert bls.registers[4] == 14 and bn.registers[8] == 14 and bn.registers[4] == 0
    assert bls.registers[5] == 0


def test_bit_strings():
    print("checking the bit strings and reading them through bset")
    u = 4965661367192848881
    nonzero, negative = STRINGS[BN][0], STRINGS[BN][1]
    assert (nonzero & ~negative) - negative == 6 * u + 2
    assert negative & ~nonzero == 0
    assert nonzero.bit_length() == 66 and bin(nonzero).count("1") == 22
    assert STRINGS[BN][2] == u
    assert STRINGS[BLS][0] == STRINGS[BLS][2] == 0xD201000000010000

    # Count the set bits 1..65 of string 0 with a loop
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.setloop(65)
    job.label("top")
    job.bclr(0, "zero")
    job.add(B0[1], B0[1], B0[0])
    job.label("zero")
    job.loop("top")
    job.end()
    iss = Iss(asm.link().words)
    for curve in CURVES:
        result = iss.run_routine(curve, 0, [1] + [0] * 127)
        assert result.registers[1] == bin(STRINGS[curve][0] >> 1).count("1")


def test_adder_and_branch_timing():
    print("timing adder chains, branches and predicated words")

    def chain(length):
        return single(lambda job: [job.add(B0[0], B0[0], B0[0]) for _ in range(length)]).cycles

    assert chain(11) - chain(1) == 10 * (ADDER_WRITE + 1)

    def loop(count):
        def build(job):
            job.setloop(count)
            job.label("top")
            job.loop("top")
        return single(build).cycles

    assert loop(11) - loop(1) == 10 * (1 + BRANCH_PENALTY)

    def skipped(count):
        return single(lambda job: [job.add(B0[0], B0[0], B0[0], pred=PRED_BN) for _ in range(count)]).cycles

    assert skipped(20) - skipped(10) == 10


def test_product_throughput():
    print("timing 40 independent products on four lanes")
    for curve in CURVES:
        def products(count):
            return single(lambda job: [job.mul(B0[1 + k], B0[0], B0[0]) for k in range(count)], curve=curve).cycles

        per_round = (products(40) - products(8)) / 8
        print(f"  curve {curve}: {per_round:.1f} cycles a round")
        assert MUL_CYCLES[curve] < per_round <= MUL_CYCLES[curve] + 10


def test_job_checks():
    print("applying the unpacker checks")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.emit(B0[0])
    job.end()
    iss = Iss(asm.link().words)
    for curve in CURVES:
        p = MODULUS[curve]
        one = iss.run_job(curve, [1] + [0] * 11)
        assert one.is_one and not one.error
        assert one.beats == pack_beats([1] + [0] * 11)
        plain = iss.run_job(curve, list(range(12)))
        assert unpack_beats(plain.beats) == list(range(12)) and not plain.is_one
        for bad in (p, (1 << 384) - 1):
            failed = iss.run_job(curve, [1] + [0] * 10 + [bad])
            assert failed.error and not failed.is_one and failed.beats == [0] * 18
            assert failed.elements[11] == 0
    assert iss.run_job(BN, [1 << 256] + [0] * 11).error


def test_emit_wraps_and_waits():
    print("emitting across the top of the register file after a product")
    registers = list(range(128))

    def build(job):
        job.mul(B0[120], B0[3], B0[3])
        job.emit(B0[120])

    result = single(build, registers)
    assert len(result.emits) == 1
    assert result.emits[0][1:] == [121, 122, 123, 124, 125, 126, 127, 0, 1, 2, 3]
    assert result.emits[0][0] == reference(BLS, "mul", 3, 3)


def test_long_run_speed():
    print("running about a million cycles")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.setloop(2000)
    job.label("top")
    for k in range(8):
        job.mul(B1[k], B0[k], B0[k + 8])
    for k in range(30):
        job.add(B2[k % 16], B0[k % 16], B0[(k + 1) % 16])
    job.loop("top")
    job.end()
    iss = Iss(asm.link().words)
    registers = [5] * 128
    start = time.time()
    result = iss.run_routine(BLS, 0, registers)
    elapsed = time.time() - start
    print(f"  {result.cycles} cycles, {result.issued} words in {elapsed:.1f} s")
    assert result.cycles > 500_000
    assert elapsed < 20


def test_trace():
    print("tracing issued words")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.add(B0[1], B0[0], B0[0])
    job.add(B0[2], B0[1], B0[1], pred=PRED_BN)
    job.add(B0[3], B0[1], B0[1])
    job.end()
    trace = []
    result = Iss(asm.link().words).run_routine(BLS, 0, trace=trace)
    assert [address for _, address in trace] == [0, 2]
    assert trace[1][0] - trace[0][0] == ADDER_WRITE + 1
    assert result.issued == 3


def test_program_job_speed():
    print("running a whole job of the program on both curves")
    from model.build import assemble, load_program

    image, _ = assemble(load_program())
    iss = Iss(image.words)
    for curve in CURVES:
        start = time.time()
        result = iss.run_job(curve, [0] * 12)
        elapsed = time.time() - start
        print(f"  curve {curve}: {result.cycles} cycles, {result.issued} words in {elapsed:.1f} s")
        assert result.cycles > 100_000
        assert elapsed < 20


def test_lane_pairing_and_constant_spacing():
    print("pairing products on the lowest lane and spacing constant loads")

    def products(count):
        def build(job):
            for k in range(count):
                job.mul(B0[20 + k], B0[1], B0[1])
        return single(build).cycles

    # Products issued back to back pair up on each lane, so two take two rounds and nine take three
    assert products(2) > 2 * MUL_CYCLES[BLS]
    assert products(8) - products(2) < 20
    assert products(9) - products(8) >= MUL_CYCLES[BLS]

    def loads(count):
        asm = Assembler()
        asm.constant("k", bls=3, bn=3)
        job = asm.routine("job", entry=True)
        for k in range(count):
            job.ldc(B0[k], "k")
        job.end()
        return Iss(asm.link().words).run_routine(BLS, 0).cycles

    assert loads(6) - loads(1) == 5 * (LDC_WRITE + LDC_RELEASE)


def bench_programs():
    def adds(job):
        for _ in range(40):
            job.add(B0[0], B0[0], B0[1])

    def chain(job):
        for _ in range(10):
            job.mul(B0[0], B0[0], B0[1])

    def parallel(job):
        for k in range(4):
            job.mul(B0[20 + k], B0[1], B0[2])
        for k in range(4):
            job.add(B0[0], B0[0], B0[20 + k])

    def loop(job):
        job.setloop(50)
        job.label("top")
        job.loop("top")

    def loads(job):
        for k in range(10):
            job.ldc(B0[20 + k], "k1" if k % 2 else "k2")
        for k in range(10):
            job.add(B0[0], B0[0], B0[20 + k])

    def skipped(job):
        for _ in range(40):
            job.add(B0[3], B0[3], B0[1], pred=PRED_BN)

    def contention(job):
        for k in range(4):
            job.mul(B0[20 + k], B0[1], B0[2])
        for k in range(200):
            job.add(B0[40 + k % 40], B0[1], B0[2])
        for k in range(4):
            job.add(B0[0], B0[0], B0[20 + k])

    def calls(job):
        job.setloop(10)
        job.label("top")
        job.call("leaf")
        job.loop("top")

    def bits(job):
        job.setloop(60)
        job.label("top")
        job.bset(0, "one")
        job.label("one")
        job.loop("top")

    # Latencies from the last operand beat to the first result beat, read off testbench runs of these programs
    return [
        ("empty", lambda job: None, 12, 12, 0),
        ("adds", adds, 252, 252, 0),
        ("chain", chain, 1592, 772, 0),
        ("parallel", parallel, 338, 174, 0),
        ("loop", loop, 161, 161, 0),
        ("loads", loads, 128, 127, 3),
        ("skipped", skipped, 52, 252, 0),
        ("contention", contention, 338, 246, 0),
        ("calls", calls, 103, 103, 0),
        ("bits", bits, 259, 289, 0),
    ]


def test_bench_latencies():
    print("comparing short programs with their testbench latencies")
    asm = Assembler()
    asm.constant("k1", bls=12345, bn=678)
    asm.constant("k2", bls=999, bn=999)
    programs = bench_programs()
    for name, build, _, _, _ in programs:
        routine = asm.routine(name, entry=True, schedule=False)
        build(routine)
        routine.emit(B0[0])
        routine.end()
    leaf = asm.routine("leaf", schedule=False)
    leaf.add(B0[5], B0[1], B0[1])
    leaf.ret()
    names = [name for name, *_ in programs]
    image = asm.link(job="empty", tests=names[1:])
    iss = Iss(image.words)
    operands = [3, 5, 7] + [1] * 9
    for curve in CURVES:
        offset = iss.run_job(curve, operands, entry=image.symbols["empty"]).cycles - 12
        for name, _, bls, bn, slack in programs:
            latency = iss.run_job(curve, operands, entry=image.symbols[name]).cycles - offset
            bench = (bls, bn)[curve]
            print(f"  {name:<10} curve {curve}: ISS {latency}, testbench {bench}")
            assert abs(latency - bench) <= slack, f"{name} on curve {curve}"
