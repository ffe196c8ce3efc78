"""Assembler tests"""

import random

import pytest

from model.asm import (
    B0, B1, B2, B3, BLS, BN, CTL_LOOP, CTL_SETBASE, CURVES, IMAGE_WORDS, MODULUS, MONT_BITS, OP_ADD,
    OP_MUL, PRED_BN, AsmError, Assembler, ImageTooLarge, Word, decode, disassemble, encode,
)
from model.iss import Iss

# Word written out by hand from the field table: mul, BN254 only, a = B2[0x55], b = B1[0x2a], d = B3[0x7f],
# call 0x2aa, imm 0xbeef
GOLDEN_FIELDS = dict(op=1, pred=2, a_off=0x55, a_base=2, b_off=0x2A, b_base=1, d_off=0x7F, d_base=3, ctl=3,
                     target=0x2AA, imm=0xBEEF)
GOLDEN_WORD = 0x5F77D547FF555561

# Set base 2 to base 1 plus 0x33
GOLDEN_SETBASE = 0x719801000000000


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


def test_golden_word():
    print("checking a word written out by hand")
    assert Word(**GOLDEN_FIELDS).encode() == GOLDEN_WORD

    # Assemble the same word through the DSL
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.mul(B3[0x7F], B2[0x55], B1[0x2A], pred=PRED_BN)
    job.end()
    image = asm.link()
    assert decode(image.words[0]).op == OP_MUL
    assert image.words[0] == GOLDEN_WORD & ~((0xF << 33) | (0x3FF << 37) | (0xFFFF << 47))

    # Check a set-base immediate
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.setbase(2, 0x33, source=1)
    job.end()
    assert asm.link().words[0] == GOLDEN_SETBASE


def test_round_trip():
    print("round-tripping 2,000 random words")
    generator = random.Random(1)
    widths = dict(op=4, pred=2, a_off=7, a_base=2, b_off=7, b_base=2, d_off=7, d_base=2, ctl=4, target=10, imm=16)
    for _ in range(2000):
        fields = {name: generator.randrange(1 << width) for name, width in widths.items()}
        word = Word(**fields)
        value = encode(word)
        assert value >> 63 == 0
        assert decode(value) == word
        assert decode(value).text()

    # Reserved bits are dropped
    assert encode(decode(GOLDEN_WORD | (1 << 100))) == GOLDEN_WORD

    # Out-of-range fields fail
    with pytest.raises(AsmError):
        Word(target=1024).encode()


def test_disassembler():
    print("disassembling the golden word")
    text = disassemble([GOLDEN_WORD, GOLDEN_SETBASE], {"start": 0})
    print(text)
    assert "start:" in text
    assert "[bn] mul B3[127], B2[85], B1[42] call 682" in text
    assert "setbase B2 = B1 + 51" in text


def test_image_limit():
    print("building images of 1,024 and 1,025 words")
    for extra, fails in ((0, False), (1, True)):
        asm = Assembler()
        asm.constant("k", bls=7, bn=9)
        job = asm.routine("job", entry=True, schedule=False)
        job.ldc(B0[0], "k")
        for index in range(IMAGE_WORDS - 10 + extra):
            job.add(B0[1 + index % 100], B0[0], B0[0])

        # Keep the end in a word of its own
        job.add(B0[101], B0[0], B0[0], pred=PRED_BN)
        job.end()
        if fails:
            with pytest.raises(ImageTooLarge):
                asm.link()
        else:
            image = asm.link()
            assert image.used == IMAGE_WORDS


def test_stack_depth_check():
    print("nesting five calls")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.call("level1")
    job.end()
    for level in range(1, 6):
        routine = asm.routine(f"level{level}")
        if level < 5:
            routine.call(f"level{level + 1}")
        routine.ret()
    with pytest.raises(AsmError):
        asm.link()


def test_predicated_constant():
    print("loading a constant with a value per curve")
    asm = Assembler()
    asm.constant("same", bls=5, bn=5)
    asm.constant("split", bls=6, bn=7)
    job = asm.routine("job", entry=True)
    job.ldc(B0[0], "same")
    job.ldc(B0[1], "split")
    job.emit(B0[0])
    job.end()
    image = asm.link()
    assert image.routines[0].words == 5
    assert image.used == 5 + 9
    iss = Iss(image.words)
    assert iss.run_job(BLS, [0] * 12).elements[:2] == [5, 6]
    assert iss.run_job(BN, [0] * 12).elements[:2] == [5, 7]


def test_control_rides_on_last_operation():
    print("merging control into the last operation of a stretch")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.setloop(3)
    job.label("top")
    job.add(B0[1], B0[1], B0[0])
    job.loop("top")
    job.emit(B0[0])
    job.end()
    image = asm.link()
    words = [decode(value) for value in image.words[:image.used]]
    assert len(words) == 4
    assert words[0].ctl == 7
    assert words[1].op == OP_ADD and words[1].ctl == CTL_LOOP and words[1].target == 1
    result = Iss(image.words).run_routine(BLS, 0, [1] + [0] * 127)
    assert result.registers[1] == 3


def random_stretch(routine, generator, bases, length, span, curve_split):
    for _ in range(length):
        choice = generator.random()

        def pick():
            return Reg_of(generator.choice(bases), generator.randrange(span))

        if choice < 0.35:
            routine.mul(pick(), pick(), pick())
        elif choice < 0.6:
            routine.add(pick(), pick(), pick())
        elif choice < 0.8:
            routine.sub(pick(), pick(), pick())
        elif choice < 0.9:
            routine.red(pick(), pick())
        else:
            routine.ldc(pick(), generator.choice(["k0", "k1", "k2"]))
        if curve_split and generator.random() < 0.1:
            with routine.only(generator.choice(CURVES)):
                routine.add(pick(), pick(), pick())


def Reg_of(base, offset):
    return (B0, B1, B2, B3)[base][offset]


def build_random(seed):
    generator = random.Random(seed)
    asm = Assembler()
    limit = MODULUS[BN]
    for name in ("k0", "k1", "k2"):
        asm.constant(name, bls=generator.randrange(limit), bn=generator.randrange(limit))

    # Entry with known bases, some overlapping
    job = asm.routine("job", entry=True)
    job.setbase(1, generator.choice([0, 4, 8, 40]))
    job.setbase(2, 4, source=1)
    job.setbase(3, 60)
    random_stretch(job, generator, [0, 1, 2, 3], 60, 12, True)

    # Loop over a stretch three times
    job.setloop(3)
    job.label("again")
    random_stretch(job, generator, [0, 1, 2, 3], 20, 12, True)
    job.loop("again")

    # Called routine with unknown bases, declared disjoint only where they are
    job.setbase(0, 20)
    job.setbase(1, 40)
    job.setbase(2, 60)
    job.setbase(3, 80)
    job.call("apart")
    job.setbase(1, 22)
    job.call("overlap")
    random_stretch(job, generator, [0, 1, 2, 3], 30, 12, False)
    job.end()

    apart = asm.routine("apart", disjoint=True)
    random_stretch(apart, generator, [0, 1, 2, 3], 50, 16, True)
    apart.ret()

    overlap = asm.routine("overlap", disjoint=[(2, 3)])
    random_stretch(overlap, generator, [0, 1, 2, 3], 50, 16, False)
    overlap.ret()
    return asm


def test_scheduler_keeps_semantics():
    print("comparing scheduled and unscheduled random programs")
    reordered = 0
    for seed in range(40):
        asm = build_random(seed)
        scheduled = asm.link(schedule=True)
        plain = asm.link(schedule=False)
        if scheduled.words != plain.words:
            reordered += 1
        generator = random.Random(1000 + seed)
        for curve in CURVES:
            registers = [generator.randrange(2 * MODULUS[BN]) for _ in range(128)]
            first = Iss(scheduled.words).run_routine(curve, 0, registers)
            second = Iss(plain.words).run_routine(curve, 0, registers)
            untimed = Iss(scheduled.words).run_routine(curve, 0, registers, timing=False)
            assert first.registers == second.registers, f"seed {seed} curve {curve}"
            assert first.registers == untimed.registers, f"seed {seed} curve {curve} without timing"
        if seed % 10 == 9:
            print(f"  {seed + 1} programs, {reordered} reordered")
    assert reordered >= 30


def test_scheduler_fills_lanes():
    print("timing products with dependent additions")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    for index in range(8):
        job.mul(B0[20 + index], B0[index], B0[index])
        job.add(B0[40 + index], B0[20 + index], B0[20 + index])
    job.end()
    scheduled = Iss(asm.link(schedule=True).words).run_routine(BLS, 0).cycles
    plain = Iss(asm.link(schedule=False).words).run_routine(BLS, 0).cycles
    print(f"  scheduled {scheduled} cycles, unscheduled {plain} cycles")
    assert scheduled < plain / 3


def test_aliasing_across_bases_is_kept():
    print("keeping order through bases that may alias")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.setbase(1, 5)
    job.call("body")
    job.end()
    body = asm.routine("body")
    body.mul(B0[5], B0[0], B0[0])
    body.add(B1[0], B1[1], B1[1])
    body.ret()
    image = asm.link()
    words = [decode(value) for value in image.words[image.symbols["body"]:image.used]]
    assert words[0].op == OP_MUL and words[1].op == OP_ADD

    # The product cannot move past the write of the same register through base 1
    registers = [3] + [0] * 4 + [0, 9] + [0] * 121
    result = Iss(image.words).run_routine(BLS, 0, registers)
    assert result.registers[5] == 18


def test_errors():
    print("rejecting bad statements")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    with pytest.raises(AsmError):
        job.add(B0[0], 5, B0[1])
    with pytest.raises(AsmError):
        B0[128]
    with pytest.raises(AsmError):
        job.setloop(1 << 16)
    job.jump("nowhere")
    with pytest.raises(AsmError):
        asm.link()
    with pytest.raises(AsmError):
        asm.constant("big", bls=1, bn=1 << 256)


def test_setbase_word():
    word = decode(GOLDEN_SETBASE)
    assert word.ctl == CTL_SETBASE and word.imm == (0x33 | (2 << 8) | (1 << 10) | (1 << 11))


def test_written_files(tmp_path):
    print("writing and reading back the image and vector files")
    from model.build import HEADER, Record, write_image, write_vectors

    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.emit(B0[0])
    job.end()
    square = asm.routine("test_fp12_mul_1", entry=True)
    square.mul(B0[0], B0[0], B0[0])
    square.emit(B0[0])
    square.end()
    image = asm.link(tests=["test_fp12_mul_1"])
    write_image(tmp_path, image)

    lines = (tmp_path / "ucode_image.hex").read_text().splitlines()
    assert lines[0] == HEADER and len(lines) == 1 + IMAGE_WORDS
    assert all(len(line) == 32 for line in lines[1:])
    assert int(lines[1], 16) == image.words[0]
    entries = (tmp_path / "ucode_entries.hex").read_text().splitlines()
    assert entries == [HEADER, "000", "002"]

    # One record of each kind
    records = [Record("plain", 1, BN, list(range(12)), [1] + [0] * 11, True, False),
               Record("bad", 0, BLS, [MODULUS[BLS]] + [0] * 11, [0] * 12, False, True)]
    write_vectors(tmp_path / "tests.hex", records)
    lines = (tmp_path / "tests.hex").read_text().splitlines()
    assert lines[0] == HEADER and lines[-1] == "ff"
    assert len(lines) == 2 + 2 * 38
    assert lines[1] == "11" and lines[38] == "10" and lines[39] == "00" and lines[76] == "01"
    assert all(len(line) == 64 for line in lines[2:38])

    # Beat 0 carries limbs 0..3 of element 0, limb 3 leftmost
    assert int(lines[2], 16) == 0
    assert lines[3] == "0" * 31 + "1" + "0" * 32 and int(lines[3], 16) == (1 << 128)
    assert int(lines[20], 16) == 1


def test_build_writes_every_file(tmp_path):
    print("building the program's image and vectors without the ISS check")
    from model.build import HEADER, main

    assert main(["--out", str(tmp_path), "--no-check"]) == 0
    counts = {"ucode_image.hex": 1 + IMAGE_WORDS, "ucode_entries.hex": None, "jobs_bls.hex": 2 + 3 * 38,
              "jobs_bn.hex": 2 + 3 * 38, "tests.hex": None}
    for name, count in counts.items():
        lines = (tmp_path / name).read_text().splitlines()
        print(f"  {name}: {len(lines)} lines")
        assert lines[0] == HEADER
        if count is not None:
            assert len(lines) == count
    entries = (tmp_path / "ucode_entries.hex").read_text().splitlines()[1:]
    assert entries[0] == "000" and len(entries) >= 3
    tests = (tmp_path / "tests.hex").read_text().splitlines()
    assert tests[-1] == "ff" and (len(tests) - 2) % 38 == 0


def test_routine_ends():
    print("rejecting routines that can run past their end")
    for last in ("add", "label", "predicated"):
        asm = Assembler()
        job = asm.routine("job", entry=True)
        job.add(B0[1], B0[0], B0[0])
        if last == "label":
            job.end()
            job.label("after")
        elif last == "predicated":
            job.end(pred=PRED_BN)
        with pytest.raises(AsmError):
            asm.link()


def test_known_bases_allow_reordering():
    print("reordering through bases set to distinct values")
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.setbase(1, 8)
    job.add(B1[0], B0[0], B0[0])
    job.add(B0[9], B1[0], B1[0])
    job.mul(B1[2], B0[1], B0[1])
    job.end()
    words = [decode(value) for value in asm.link().words[:4]]
    assert [word.op for word in words[1:]] == [OP_MUL, OP_ADD, OP_ADD]

    # The same body called with unknown bases keeps its order, since B1[2] may be B0[0] or B0[9]
    asm = Assembler()
    job = asm.routine("job", entry=True)
    job.setbase(1, 8)
    job.call("body")
    job.end()
    body = asm.routine("body")
    body.add(B1[0], B0[0], B0[0])
    body.add(B0[9], B1[0], B1[0])
    body.mul(B1[2], B0[1], B0[1])
    body.ret()
    image = asm.link()
    words = [decode(value) for value in image.words[image.symbols["body"]:image.used]]
    assert [word.op for word in words] == [OP_ADD, OP_ADD, OP_MUL]
