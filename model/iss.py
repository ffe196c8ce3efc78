"""Nephrite-PE instruction-set simulator"""

from collections import deque
from dataclasses import dataclass, field

from model.asm import (
    ADDER_OPS, BLS, BN, CTL_BCLR, CTL_BSET, CTL_CALL, CTL_EMIT, CTL_END, CTL_JUMP, CTL_LDC, CTL_LOOP, CTL_RET,
    CTL_SETBASE, CTL_SETLOOP, FIELDS, IMAGE_WORDS, MODULUS, MONT_BITS, OP_ADD, OP_MUL, OP_RED, OP_SUB, PRED_BLS,
    PRED_BN, REGISTERS, STACK_DEPTH,
)

# Timing in cycles, counted from the issue cycle as cycle 1. The values were fitted to the testbench's
# latencies for short test entries, but they stay estimates, and the testbench measures the figures that count.
LANES = 4
MUL_CYCLES = {BLS: 144, BN: 64}
RESOLVE_CYCLES = {BLS: 6, BN: 4}
OPERAND_CYCLES = 3
RESULT_CYCLES = 4
ADDER_WRITE = 5
LDC_HOLD = 3
LDC_WRITE = 4
LDC_RELEASE = 2
FETCH_STAGES = 2
BRANCH_PENALTY = 2
EMIT_CYCLES = 21
CYCLE_LIMIT = 20_000_000

# Bit strings per curve
X_ABS = 0xD201000000010000
U_BN = 0x44E992B44A6909F1
STRINGS = {
    BLS: (X_ABS, 0, X_ABS, MODULUS[BLS] - 2),
    BN: (0x2A28A904A428A44A8, 0x82889008420A0480, U_BN, MODULUS[BN] - 2),
}

ELEMENTS = 12
BEATS = 18
LIMBS_PER_ELEMENT = 6
LIMBS_PER_BEAT = 4
LIMB_MASK = (1 << 64) - 1
COUNTER_MASK = 0xFFFF


class IssError(Exception):
    """The program did something the hardware does not define (bad operand range, empty return, hang)."""


@dataclass
class Result:
    """Outcome of one run.

    ``beats`` are the 18 result beats (256-bit integers, limb 0 in the low bits), ``elements`` the 12 values that
    the last EMIT sent (before the error override), ``cycles`` the run's cycle estimate from the first fetch to
    the cycle END (or the final return) completes, ``issued`` the words issued including predicated-off ones.
    """

    beats: list
    elements: list
    is_one: bool
    error: bool
    cycles: int
    issued: int
    registers: list
    emits: list = field(default_factory=list)


def pack_beats(elements):
    """Pack 12 elements (6 limbs each) into 18 beats of 4 limbs."""
    limbs = []
    for element in elements:
        limbs.extend((element >> (64 * k)) & LIMB_MASK for k in range(LIMBS_PER_ELEMENT))
    beats = []
    for beat in range(BEATS):
        value = 0
        for k in range(LIMBS_PER_BEAT):
            value |= limbs[LIMBS_PER_BEAT * beat + k] << (64 * k)
        beats.append(value)
    return beats


def unpack_beats(beats):
    """Split 18 beats back into 12 elements."""
    limbs = []
    for beat in beats:
        limbs.extend((beat >> (64 * k)) & LIMB_MASK for k in range(LIMBS_PER_BEAT))
    return [sum(limbs[LIMBS_PER_ELEMENT * e + k] << (64 * k) for k in range(LIMBS_PER_ELEMENT))
            for e in range(ELEMENTS)]


def check_elements(curve, elements):
    """Apply the unpacker's checks. Return the values written to registers 0..11 and the error flag."""
    if len(elements) != ELEMENTS:
        raise IssError(f"a job has {ELEMENTS} elements, not {len(elements)}")
    modulus = MODULUS[curve]
    written = []
    error = False
    for element in elements:
        limbs_ok = 0 <= element < (1 << 384)
        if curve == BN:
            limbs_ok = limbs_ok and element >> 256 == 0
        if limbs_ok and element < modulus:
            written.append(element)
        else:
            written.append(0)
            error = True
    return written, error


class _Lane:
    __slots__ = ("staged", "computing", "result", "free")

    def __init__(self):
        self.staged = deque()
        self.computing = None
        self.result = None
        self.free = 0

    def next_start(self):
        issue = self.staged[0][0]
        if self.computing is None:
            return max(issue + OPERAND_CYCLES, self.free)
        return max(issue + OPERAND_CYCLES, self.computing[0])

    def ready(self, cycle):
        # A lane whose multiplier will take its one waiting product at once accepts a second one, so products
        # issued back to back can pair up on the lowest lane while a higher one stays idle
        if not self.staged:
            return True
        return len(self.staged) == 1 and self.next_start() <= cycle + OPERAND_CYCLES


class Iss:
    """Functional and cycle-level simulator of one image.

    ``run_job`` runs a job as the hardware does (unpacker checks, entry, EMIT result). ``run_routine`` starts
    at any address with given registers, and ends at END or at a return with an empty stack.
    """

    def __init__(self, words, lanes=LANES):
        words = list(words) + [0] * (IMAGE_WORDS - len(words))
        if len(words) != IMAGE_WORDS:
            raise IssError(f"an image has {IMAGE_WORDS} words")
        self.words = words
        self.lanes = lanes
        self.decoded = [tuple((value >> low) & ((1 << width) - 1) for low, width in FIELDS.values())
                        for value in words]

    def run_job(self, curve, elements, entry=0, timing=True, trace=None, profile=None):
        """Run a job on 12 input elements and return its Result with the error override applied.

        ``timing=False`` skips the cycle model (registers are then written at issue). A list given as ``trace``
        receives (cycle, address) for every word that issues. A dict given as ``profile`` collects, per called
        address, the cycles from each call to its return.
        """
        written, error = check_elements(curve, elements)
        registers = [0] * REGISTERS
        registers[:ELEMENTS] = written
        result = self._execute(curve, entry, registers, timing, False, trace, profile)
        if not result.emits:
            raise IssError("the job ended without EMIT")
        result.elements = list(result.emits[-1])
        if error:
            result.error = True
            result.is_one = False
            result.beats = [0] * BEATS
        else:
            result.is_one = result.elements == [1] + [0] * (ELEMENTS - 1)
            result.beats = pack_beats(result.elements)
        return result

    def run_routine(self, curve, address, registers=None, timing=True, trace=None, profile=None, bases=None):
        """Run from an address with the given registers (zero by default) and bases (zero by default) and return
        the Result."""
        registers = list(registers) if registers is not None else [0] * REGISTERS
        result = self._execute(curve, address, registers, timing, True, trace, profile, bases)
        if result.emits:
            result.elements = list(result.emits[-1])
            result.beats = pack_beats(result.elements)
        return result

    def _execute(self, curve, pc, registers, timing, stop_on_return, trace, profile, bases=None):
        modulus = MODULUS[curve]
        twice = 2 * modulus
        bits = MONT_BITS[curve]
        radix_mask = (1 << bits) - 1
        negative_inverse = (-pow(modulus, -1, 1 << bits)) & radix_mask
        strings = STRINGS[curve]
        skip_pred = PRED_BN if curve == BLS else PRED_BLS
        decoded = self.decoded
        words = self.words
        mul_cycles = MUL_CYCLES[curve] + RESOLVE_CYCLES[curve]

        counter = 0
        bases = [base % REGISTERS for base in bases] if bases else [0, 0, 0, 0]
        stack = []
        calls = []
        emits = []
        issued = 0

        # Timing state
        busy = set()
        adder = deque()
        lanes = [_Lane() for _ in range(self.lanes)]
        ldc = None
        ldc_release = 0
        cursor = 0
        fetch = FETCH_STAGES + 1

        def next_event():
            time = None
            if adder:
                time = adder[0][0]
            if ldc is not None and (time is None or ldc[0] < time):
                time = ldc[0]
            for lane in lanes:
                if lane.result is not None:
                    candidate = lane.result[0]
                elif lane.computing is not None:
                    candidate = lane.computing[0]
                else:
                    candidate = None
                if candidate is not None and (time is None or candidate < time):
                    time = candidate
                if lane.staged and lane.computing is None:
                    candidate = max(lane.staged[0][0] + OPERAND_CYCLES, lane.free)
                    if time is None or candidate < time:
                        time = candidate
            if time is None:
                return None
            return max(time, cursor)

        def process(cycle):
            nonlocal ldc, ldc_release, cursor

            # Move resolved products into free result registers
            for lane in lanes:
                computing = lane.computing
                if computing is not None and computing[0] <= cycle and lane.result is None:
                    lane.result = (cycle + RESULT_CYCLES, computing[1], computing[2])
                    lane.computing = None
                    lane.free = cycle

            # Grant the write port: adder, then constant, then lanes by number
            written = None
            if adder and adder[0][0] <= cycle:
                written = adder.popleft()
            elif ldc is not None and ldc[0] <= cycle:
                written = ldc
                ldc = None
                ldc_release = cycle + LDC_RELEASE
            else:
                for lane in lanes:
                    if lane.result is not None and lane.result[0] <= cycle:
                        written = lane.result
                        lane.result = None
                        break
            if written is not None:
                registers[written[1]] = written[2]
                busy.discard(written[1])

            # Start staged products
            for lane in lanes:
                if lane.staged and lane.computing is None and lane.staged[0][0] + OPERAND_CYCLES <= cycle \
                        and lane.free <= cycle:
                    _, address, value = lane.staged.popleft()
                    lane.computing = (cycle + mul_cycles, address, value)
            cursor = cycle + 1

        def advance(limit):
            while True:
                time = next_event()
                if time is None or (limit is not None and time >= limit):
                    return
                process(time)

        def drain(start):
            advance(None)
            return max(start, cursor, ldc_release)

        def fail(message):
            raise IssError(f"{message} at word {pc} ({'BLS12-381' if curve == BLS else 'BN254'})")

        def operand(address):
            value = registers[address]
            if not 0 <= value < twice:
                fail(f"operand {value:#x} of register {address} is not below 2p")
            return value

        while True:
            if pc >= IMAGE_WORDS:
                fail("program ran off the image")
            op, pred, a_off, a_base, b_off, b_base, d_off, d_base, ctl, target, imm = decoded[pc]
            issued += 1
            if pred == skip_pred or pred == 3:
                fetch += 1
                pc += 1
                continue
            if op > OP_RED:
                op = 0
            if op and (ctl == CTL_LDC or ctl == CTL_EMIT):
                fail("operation combined with ldc or emit")
            if fetch > CYCLE_LIMIT:
                fail("cycle limit reached")
            cycle = fetch

            # Issue the operation
            if op in (OP_MUL, OP_ADD, OP_SUB, OP_RED) or ctl == CTL_LDC:
                d_addr = (bases[d_base] + d_off) % REGISTERS
                if ctl == CTL_LDC and op == 0:
                    sources = ()
                else:
                    sources = ((bases[a_base] + a_off) % REGISTERS, (bases[b_base] + b_off) % REGISTERS)
                if timing:
                    while True:
                        advance(cycle)
                        blocked = d_addr in busy or any(source in busy for source in sources)
                        if op == OP_MUL and not blocked:
                            blocked = not any(lane.ready(cycle) for lane in lanes)
                        if ctl == CTL_LDC and op == 0 and not blocked:
                            blocked = ldc is not None or cycle < ldc_release
                        if not blocked:
                            break

                        # Wake at the next event, or when a lane or the constant register frees without one
                        wakes = []
                        time = next_event()
                        if time is not None:
                            wakes.append(time + 1)
                        if ctl == CTL_LDC:
                            wakes.append(ldc_release)
                        if op == OP_MUL:
                            wakes += [lane.next_start() - OPERAND_CYCLES for lane in lanes if len(lane.staged) == 1]
                        wakes = [wake for wake in wakes if wake > cycle]
                        if not wakes:
                            fail("deadlock")
                        cycle = min(wakes)
                if op == OP_MUL:
                    a = operand(sources[0])
                    b = operand(sources[1])
                    product = a * b
                    value = (product + ((product * negative_inverse) & radix_mask) * modulus) >> bits
                elif op == OP_ADD:
                    value = operand(sources[0]) + operand(sources[1])
                    if value >= twice:
                        value -= twice
                elif op == OP_SUB:
                    value = operand(sources[0]) - operand(sources[1])
                    if value < 0:
                        value += twice
                elif op == OP_RED:
                    value = operand(sources[0])
                    operand(sources[1])
                    if value >= modulus:
                        value -= modulus
                else:
                    if target + 2 >= IMAGE_WORDS:
                        fail("constant beyond the image")
                    value = words[target] | (words[target + 1] << 128) | (words[target + 2] << 256)
                if timing:
                    busy.add(d_addr)
                    if op == OP_MUL:
                        for lane in lanes:
                            if lane.ready(cycle):
                                lane.staged.append((cycle, d_addr, value))
                                break
                    elif op in ADDER_OPS:
                        adder.append((cycle + ADDER_WRITE, d_addr, value))
                    else:
                        ldc = (cycle + LDC_WRITE, d_addr, value)
                else:
                    registers[d_addr] = value

            # Act on the control field
            if trace is not None:
                trace.append((cycle, pc))
            fetch = cycle + 1
            next_pc = None
            if ctl == CTL_JUMP:
                next_pc = target
            elif ctl == CTL_LOOP:
                counter = (counter - 1) & COUNTER_MASK
                if counter:
                    next_pc = target
            elif ctl == CTL_CALL:
                if len(stack) == STACK_DEPTH:
                    stack.pop(0)
                    calls.pop(0)
                stack.append((pc + 1, counter, tuple(bases)))
                calls.append((target, cycle))
                next_pc = target
            elif ctl == CTL_RET:
                if not stack:
                    if stop_on_return:
                        cycle = drain(cycle) if timing else cycle
                        break
                    fail("return with an empty stack")
                next_pc, counter, saved = stack.pop()
                called, begin = calls.pop()
                if profile is not None:
                    profile.setdefault(called, []).append(cycle + 1 + BRANCH_PENALTY - begin)
                bases = list(saved)
            elif ctl == CTL_BSET or ctl == CTL_BCLR:
                bit = (strings[imm & 3] >> counter) & 1
                if bit == (ctl == CTL_BSET):
                    next_pc = target
            elif ctl == CTL_SETLOOP:
                counter = imm
            elif ctl == CTL_SETBASE:
                source = bases[(imm >> 11) & 3] if (imm >> 10) & 1 else 0
                bases[(imm >> 8) & 3] = (source + (imm & 0x7F)) % REGISTERS
            elif ctl == CTL_LDC:
                fetch += LDC_HOLD
            elif ctl == CTL_EMIT:
                if timing:
                    cycle = drain(cycle)
                first = (bases[d_base] + d_off) % REGISTERS
                emits.append([registers[(first + k) % REGISTERS] for k in range(ELEMENTS)])
                fetch = cycle + EMIT_CYCLES
            elif ctl == CTL_END:
                if timing:
                    cycle = drain(cycle)
                break
            if next_pc is None:
                pc += 1
            else:
                fetch += BRANCH_PENALTY
                pc = next_pc

        return Result(beats=[], elements=[], is_one=False, error=False, cycles=cycle, issued=issued,
                      registers=registers, emits=emits)
