"""Nephrite-PE microcode assembler"""

import contextlib
from dataclasses import dataclass, replace

# Curves
BLS = 0
BN = 1
CURVES = (BLS, BN)
CURVE_NAMES = {BLS: "BLS12-381", BN: "BN254"}

MODULUS = {
    BLS: 0x1A0111EA397FE69A4B1BA7B6434BACD764774B84F38512BF6730D2A0F6B0F6241EABFFFEB153FFFFB9FEFFFFFFFFAAAB,
    BN: 0x30644E72E131A029B85045B68181585D97816A916871CA8D3C208C16D87CFD47,
}
MONT_BITS = {BLS: 384, BN: 256}

# Predicates
PRED_ALWAYS = 0
PRED_BLS = 1
PRED_BN = 2
PRED_NEVER = 3
PRED_NAMES = {PRED_ALWAYS: "", PRED_BLS: "bls", PRED_BN: "bn", PRED_NEVER: "never"}

# Operation codes
OP_NOP = 0
OP_MUL = 1
OP_ADD = 2
OP_SUB = 3
OP_RED = 4
OP_NAMES = {OP_NOP: "nop", OP_MUL: "mul", OP_ADD: "add", OP_SUB: "sub", OP_RED: "red"}
ADDER_OPS = (OP_ADD, OP_SUB, OP_RED)

# Control codes
CTL_NEXT = 0
CTL_JUMP = 1
CTL_LOOP = 2
CTL_CALL = 3
CTL_RET = 4
CTL_BSET = 5
CTL_BCLR = 6
CTL_SETLOOP = 7
CTL_SETBASE = 8
CTL_LDC = 9
CTL_EMIT = 10
CTL_END = 11
CTL_NAMES = {
    CTL_NEXT: "next", CTL_JUMP: "jump", CTL_LOOP: "loop", CTL_CALL: "call", CTL_RET: "ret",
    CTL_BSET: "bset", CTL_BCLR: "bclr", CTL_SETLOOP: "setloop", CTL_SETBASE: "setbase",
    CTL_LDC: "ldc", CTL_EMIT: "emit", CTL_END: "end",
}
BRANCH_CTLS = (CTL_JUMP, CTL_LOOP, CTL_CALL, CTL_BSET, CTL_BCLR)

# Bit strings tested by bset and bclr
STRING_MILLER = 0
STRING_MILLER_NEG = 1
STRING_HARD = 2
STRING_P_MINUS_2 = 3

# Sizes
IMAGE_WORDS = 1024
REGISTERS = 128
BASES = 4
STACK_DEPTH = 4
CONSTANT_WORDS = 3

# Word fields as (low bit, width)
FIELDS = {
    "op": (0, 4),
    "pred": (4, 2),
    "a_off": (6, 7),
    "a_base": (13, 2),
    "b_off": (15, 7),
    "b_base": (22, 2),
    "d_off": (24, 7),
    "d_base": (31, 2),
    "ctl": (33, 4),
    "target": (37, 10),
    "imm": (47, 16),
}


class AsmError(Exception):
    """Any error found while building or linking a routine."""


class ImageTooLarge(AsmError):
    """The linked image does not fit the 1,024-word microcode store."""


@dataclass(frozen=True)
class Reg:
    """A base-relative register: base register 0..3 plus offset 0..127.

    ``reg + k`` moves the offset by k (the result must stay within 0..127).
    """

    base: int
    offset: int

    def __post_init__(self):
        if not 0 <= self.base < BASES:
            raise AsmError(f"base {self.base} out of range 0..3")
        if not 0 <= self.offset < REGISTERS:
            raise AsmError(f"offset {self.offset} out of range 0..127")

    def __add__(self, step):
        return Reg(self.base, self.offset + step)

    def __repr__(self):
        return f"B{self.base}[{self.offset}]"


class Base:
    """Register namespace of one base: ``B1[5]`` is offset 5 from base 1, ``B1[0:12]`` a list."""

    def __init__(self, index):
        self.index = index

    def __getitem__(self, key):
        if isinstance(key, slice):
            return [Reg(self.index, k) for k in range(*key.indices(REGISTERS))]
        return Reg(self.index, key)

    def __repr__(self):
        return f"B{self.index}"


B0 = Base(0)
B1 = Base(1)
B2 = Base(2)
B3 = Base(3)


@dataclass(frozen=True)
class Word:
    """One decoded 128-bit microcode word."""

    op: int = OP_NOP
    pred: int = PRED_ALWAYS
    a_off: int = 0
    a_base: int = 0
    b_off: int = 0
    b_base: int = 0
    d_off: int = 0
    d_base: int = 0
    ctl: int = CTL_NEXT
    target: int = 0
    imm: int = 0

    def encode(self):
        """Return the word as an integer (bit 0 = LSB, bits 127:63 zero)."""
        value = 0
        for name, (low, width) in FIELDS.items():
            field = getattr(self, name)
            if not 0 <= field < (1 << width):
                raise AsmError(f"field {name} = {field} does not fit {width} bits")
            value |= field << low
        return value

    @classmethod
    def decode(cls, value):
        """Split an integer word into its fields (reserved bits are ignored)."""
        return cls(**{name: (value >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()})

    def text(self):
        """Return one line of assembly for the word."""
        parts = []
        if self.pred:
            parts.append(f"[{PRED_NAMES[self.pred]}]")
        if self.op == OP_RED:
            parts.append(f"red B{self.d_base}[{self.d_off}], B{self.a_base}[{self.a_off}]")
        elif self.op in OP_NAMES and self.op != OP_NOP:
            parts.append(f"{OP_NAMES[self.op]} B{self.d_base}[{self.d_off}], B{self.a_base}[{self.a_off}], "
                         f"B{self.b_base}[{self.b_off}]")
        elif self.op != OP_NOP:
            parts.append(f"op{self.op}")
        ctl = self.ctl
        if ctl in (CTL_JUMP, CTL_LOOP, CTL_CALL):
            parts.append(f"{CTL_NAMES[ctl]} {self.target}")
        elif ctl in (CTL_BSET, CTL_BCLR):
            parts.append(f"{CTL_NAMES[ctl]} s{self.imm & 3}, {self.target}")
        elif ctl == CTL_SETLOOP:
            parts.append(f"setloop {self.imm}")
        elif ctl == CTL_SETBASE:
            dest = (self.imm >> 8) & 3
            offset = self.imm & 0x7F
            if (self.imm >> 10) & 1:
                parts.append(f"setbase B{dest} = B{(self.imm >> 11) & 3} + {offset}")
            else:
                parts.append(f"setbase B{dest} = {offset}")
        elif ctl == CTL_LDC:
            parts.append(f"ldc B{self.d_base}[{self.d_off}], {self.target}")
        elif ctl == CTL_EMIT:
            parts.append(f"emit B{self.d_base}[{self.d_off}]")
        elif ctl in (CTL_RET, CTL_END):
            parts.append(CTL_NAMES[ctl])
        elif ctl != CTL_NEXT:
            parts.append(f"ctl{ctl}")
        if not parts or parts == [f"[{PRED_NAMES[self.pred]}]"]:
            parts.append("nop")
        return " ".join(parts)


def encode(word):
    """Encode a Word into its 128-bit integer."""
    return word.encode()


def decode(value):
    """Decode a 128-bit integer into a Word."""
    return Word.decode(value)


def disassemble(words, symbols=None):
    """Return a listing of integer words, one line each, with routine names where known."""
    names = {}
    for name, address in (symbols or {}).items():
        names.setdefault(address, []).append(name)
    lines = []
    for address, value in enumerate(words):
        for name in names.get(address, []):
            lines.append(f"{name}:")
        lines.append(f"  {address:4d}  {value:032x}  {Word.decode(value).text()}")
    return "\n".join(lines)


@dataclass
class Item:
    """One statement of a routine before linking: a word with symbolic target, or a label."""

    op: int = OP_NOP
    ctl: int = CTL_NEXT
    pred: int = PRED_ALWAYS
    a: Reg = None
    b: Reg = None
    d: Reg = None
    target: str = None
    imm: int = 0
    label: str = None
    barrier: bool = False

    def is_data(self):
        return self.label is None and not self.barrier and (
            (self.op != OP_NOP and self.ctl == CTL_NEXT) or (self.op == OP_NOP and self.ctl == CTL_LDC))


class Routine:
    """A named sequence of microcode statements.

    Data operations:
      ``mul(d, a, b)``  Montgomery product, d < 2p for a, b < 2p
      ``add(d, a, b)``  a + b corrected by 2p
      ``sub(d, a, b)``  a - b corrected by 2p
      ``red(d, a)``     a reduced once by p, giving the canonical value for a < 2p
      ``ldc(d, name)``  load a named constant (two predicated words when the curves' values differ)

    Control:
      ``label(name)``, ``jump(label)``, ``loop(label)`` (decrement the counter, branch while it is nonzero),
      ``call(routine)``, ``ret()``, ``bset(string, label)`` and ``bclr(string, label)`` (branch when bit
      ``counter`` of a bit string is set or clear), ``setloop(count)``, ``setbase(base, offset, source=None)``
      (base = offset, or base = base[source] + offset, modulo 128), ``emit(first)``, ``end()``, and
      ``barrier()`` which only stops the scheduler moving words across it.

    Every statement takes ``pred=PRED_BLS`` or ``PRED_BN`` to run for one curve only, and ``with r.only(BLS):``
    does the same for a block. Branch targets are local labels or routine names.

    The straight-line stretches between control statements and labels are reordered by a list scheduler unless
    the routine is made with ``schedule=False``. Registers reached through different base registers are taken
    to alias unless the routine declares them apart with ``disjoint=True`` (every pair of bases) or a list of
    base pairs such as ``[(0, 1), (0, 2)]``. Bases set from an immediate, or from another base plus an offset,
    are tracked, so such accesses are compared exactly.

    A control statement that directly follows a stretch is merged into the stretch's last operation word when
    both have the same predicate. ``ldc`` and ``emit`` are never merged, because they use the destination
    field. Every routine must end with an unpredicated ``ret``, ``end`` or ``jump``.
    """

    def __init__(self, assembler, name, entry=False, schedule=True, disjoint=False):
        self.assembler = assembler
        self.name = name
        self.entry = entry
        self.schedule = schedule
        self.disjoint = _disjoint_pairs(disjoint)
        self.items = []
        self.labels = set()
        self._pred = PRED_ALWAYS

    # Predicates
    @contextlib.contextmanager
    def only(self, curve):
        """Give every statement in the block the predicate of one curve (BLS or BN)."""
        pred = {BLS: PRED_BLS, BN: PRED_BN}[curve]
        if self._pred not in (PRED_ALWAYS, pred):
            raise AsmError(f"{self.name}: nested predicates for both curves")
        saved = self._pred
        self._pred = pred
        try:
            yield self
        finally:
            self._pred = saved

    def _add(self, pred=None, **fields):
        item = Item(pred=self._pred if pred is None else pred, **fields)
        self.items.append(item)
        return item

    # Data operations
    def mul(self, d, a, b, pred=None):
        self._add(op=OP_MUL, d=_reg(d), a=_reg(a), b=_reg(b), pred=pred)

    def add(self, d, a, b, pred=None):
        self._add(op=OP_ADD, d=_reg(d), a=_reg(a), b=_reg(b), pred=pred)

    def sub(self, d, a, b, pred=None):
        self._add(op=OP_SUB, d=_reg(d), a=_reg(a), b=_reg(b), pred=pred)

    def red(self, d, a, pred=None):
        # Read b from a as well, so the ignored operand adds no dependency
        self._add(op=OP_RED, d=_reg(d), a=_reg(a), b=_reg(a), pred=pred)

    def ldc(self, d, name, pred=None):
        self._add(ctl=CTL_LDC, d=_reg(d), target=name, pred=pred)

    # Control
    def label(self, name):
        if name in self.labels:
            raise AsmError(f"{self.name}: label {name} defined twice")
        self.labels.add(name)
        self.items.append(Item(label=name))

    def barrier(self):
        self.items.append(Item(barrier=True))

    def jump(self, target, pred=None):
        self._add(ctl=CTL_JUMP, target=target, pred=pred)

    def loop(self, target, pred=None):
        self._add(ctl=CTL_LOOP, target=target, pred=pred)

    def call(self, routine, pred=None):
        self._add(ctl=CTL_CALL, target=routine, pred=pred)

    def ret(self, pred=None):
        self._add(ctl=CTL_RET, pred=pred)

    def bset(self, string, target, pred=None):
        self._add(ctl=CTL_BSET, target=target, imm=_string(string), pred=pred)

    def bclr(self, string, target, pred=None):
        self._add(ctl=CTL_BCLR, target=target, imm=_string(string), pred=pred)

    def setloop(self, count, pred=None):
        if not 0 <= count < (1 << 16):
            raise AsmError(f"{self.name}: loop count {count} does not fit 16 bits")
        self._add(ctl=CTL_SETLOOP, imm=count, pred=pred)

    def setbase(self, base, offset, source=None, pred=None):
        if not 0 <= base < BASES or not (source is None or 0 <= source < BASES):
            raise AsmError(f"{self.name}: base out of range")
        imm = (base << 8) | (offset % REGISTERS)
        if source is not None:
            imm |= (1 << 10) | (source << 11)
        self._add(ctl=CTL_SETBASE, imm=imm, pred=pred)

    def emit(self, first, pred=None):
        self._add(ctl=CTL_EMIT, d=_reg(first), pred=pred)

    def end(self, pred=None):
        self._add(ctl=CTL_END, pred=pred)

    # Figures
    def counts(self):
        """Return (products, adder operations) written in the routine."""
        products = sum(1 for item in self.items if item.op == OP_MUL)
        adds = sum(1 for item in self.items if item.op in ADDER_OPS)
        return products, adds


@dataclass
class Constant:
    name: str
    values: dict


class Assembler:
    """Collects constants and routines and links them into an Image.

    A program is a module with a function ``define(asm)`` that adds its constants and routines. The image
    builder calls ``model.ucode.define(asm)`` and links with ``job="job"`` and the test entries named in
    ``model.ucode.TEST_ENTRIES`` (by default ``test_fp12_mul_1`` and ``test_fp12_mul_9``). A test entry named
    ``test_fp12_mul_N`` is expected to emit a^(2^N) in canonical form for the Fp12 value a held canonical in
    registers 0..11. Any other test entry needs a function in ``model.ucode.TEST_REFERENCE[name]`` taking
    (curve, 12 elements) and returning the 12 expected values.

    A constant's table entry is three store words (bits 127:0 first). Values equal for both curves share one
    entry, and equal values of different names share one too.
    """

    def __init__(self):
        self.routines = {}
        self.constants = {}

    def constant(self, name, bls, bn=None):
        """Define a named constant with a value per curve (``bn`` defaults to ``bls``)."""
        if name in self.constants:
            raise AsmError(f"constant {name} defined twice")
        values = {BLS: bls, BN: bls if bn is None else bn}
        for curve, value in values.items():
            if not 0 <= value < (1 << MONT_BITS[curve]):
                raise AsmError(f"constant {name} does not fit {CURVE_NAMES[curve]} words")
        self.constants[name] = Constant(name, values)

    def routine(self, name, entry=False, schedule=True, disjoint=False):
        """Start a routine. ``entry=True`` marks a job or test entry (bases are zero when it starts)."""
        if name in self.routines:
            raise AsmError(f"routine {name} defined twice")
        routine = Routine(self, name, entry=entry, schedule=schedule, disjoint=disjoint)
        self.routines[name] = routine
        return routine

    def link(self, job="job", tests=(), schedule=True):
        """Place the job entry at word 0, then every routine reached from the entries, then the constants.

        Raises ImageTooLarge over 1,024 words. ``schedule=False`` turns the scheduler off for every routine.
        """
        return _link(self, job, list(tests), schedule)


def _reg(value):
    if not isinstance(value, Reg):
        raise AsmError(f"{value!r} is not a register (use Bk[offset])")
    return value


def _string(string):
    if not 0 <= string < 4:
        raise AsmError(f"bit string {string} out of range 0..3")
    return string


def _disjoint_pairs(disjoint):
    if disjoint is True:
        return {(x, y) for x in range(BASES) for y in range(BASES) if x != y}
    if not disjoint:
        return set()
    pairs = set()
    for x, y in disjoint:
        pairs.add((x, y))
        pairs.add((y, x))
    return pairs


@dataclass
class RoutineInfo:
    name: str
    address: int
    words: int
    products: int
    adds: int


class Image:
    """A linked microcode image.

    ``words`` holds 1,024 integers (unused words zero), ``used`` the words taken, ``symbols`` the address of every
    routine (and ``routine.label`` for labels), ``entries`` the job entry then the test entries, ``constants`` the
    table address of every constant per curve, and ``routines`` the placed routines in address order.
    """

    def __init__(self, words, used, symbols, entries, entry_names, routines, constants, code_words):
        self.words = words
        self.used = used
        self.symbols = symbols
        self.entries = entries
        self.entry_names = entry_names
        self.routines = routines
        self.constants = constants
        self.code_words = code_words

    def listing(self):
        """Return the disassembled code followed by the constant table."""
        symbols = {name: address for name, address in self.symbols.items()}
        lines = [disassemble(self.words[:self.code_words], symbols)]
        names = {}
        for name, per_curve in self.constants.items():
            for curve, address in per_curve.items():
                names.setdefault(address, []).append(f"{name} ({CURVE_NAMES[curve]})")
        lines.append("constants:")
        for address in range(self.code_words, self.used, CONSTANT_WORDS):
            value = sum(self.words[address + part] << (128 * part) for part in range(CONSTANT_WORDS))
            lines.append(f"  {address:4d}  {value:096x}  {', '.join(names.get(address, []))}")
        return "\n".join(lines)

    def report(self, cycles=True):
        """Return one line per routine: words, products, adder operations and ISS cycles for both curves.

        Cycles come from running the job and every test entry on zero operands. An entry shows its whole run,
        and any other routine the mean time from its call to its return, with the routines it calls.
        """
        figures = {info.name: ["", ""] for info in self.routines}
        if cycles:
            figures = self._cycles()
        lines = [f"{'routine':<24} {'address':>7} {'words':>6} {'products':>8} {'adds':>5} "
                 f"{'cycles BLS12-381':>17} {'cycles BN254':>13}"]
        for info in self.routines:
            bls, bn = figures[info.name]
            lines.append(f"{info.name:<24} {info.address:>7} {info.words:>6} {info.products:>8} {info.adds:>5} "
                         f"{bls:>17} {bn:>13}")
        lines.append(f"{'constants':<24} {self.code_words:>7} {self.used - self.code_words:>6}")
        lines.append(f"{'image':<24} {'':>7} {self.used:>6} of {IMAGE_WORDS}")
        if cycles:
            lines.append("A dash marks a routine that no run entered by a call (it is reached by jumps only, or not "
                         "on that curve).")
        return "\n".join(lines)

    def _cycles(self):
        from model.iss import Iss
        iss = Iss(self.words)
        names = {info.address: info.name for info in self.routines}
        figures = {info.name: ["-", "-"] for info in self.routines}
        for curve in CURVES:
            profile = {}
            for name, address in zip(self.entry_names, self.entries):
                result = iss.run_job(curve, [0] * 12, entry=address, profile=profile)
                figures[name][curve] = str(result.cycles)
            for address, durations in profile.items():
                name = names.get(address)
                if name is not None and name not in self.entry_names:
                    figures[name][curve] = str(round(sum(durations) / len(durations)))
        return figures


# Base tracking

def _apply_setbase(state, imm):
    dest = (imm >> 8) & 3
    offset = imm & 0x7F
    if (imm >> 10) & 1:
        symbol, value = state[(imm >> 11) & 3]
        new = (symbol, (value + offset) % REGISTERS)
    else:
        new = (None, offset)
    return state[:dest] + (new,) + state[dest + 1:]


def _base_states(routine, items, zero_bases):
    """Return the base state before every item: per base a (symbol, value) pair, symbol None when absolute."""
    count = len(items)
    labels = {item.label: index for index, item in enumerate(items) if item.label is not None}
    if zero_bases:
        start = tuple((None, 0) for _ in range(BASES))
    else:
        start = tuple((("entry", base), 0) for base in range(BASES))
    states = [None] * count
    pending = []

    def reach(index, state):
        if index >= count:
            return
        old = states[index]
        if old is None:
            new = state
        else:
            new = tuple(old[base] if old[base] == state[base] else (("join", index, base), 0)
                        for base in range(BASES))
        if new != old:
            states[index] = new
            pending.append(index)

    if count:
        reach(0, start)
    rounds = 0
    while pending:
        rounds += 1
        if rounds > 100 * (count + 1):
            raise AsmError(f"{routine.name}: base tracking does not settle")
        index = pending.pop()
        item = items[index]
        state = states[index]
        conditional = item.pred != PRED_ALWAYS
        after = _apply_setbase(state, item.imm) if item.ctl == CTL_SETBASE and item.label is None else state
        if item.label is None and item.ctl in (CTL_JUMP, CTL_LOOP, CTL_BSET, CTL_BCLR) and item.target in labels:
            reach(labels[item.target], after)
        stops = item.label is None and item.ctl in (CTL_JUMP, CTL_RET, CTL_END)
        if not stops:
            reach(index + 1, after)
        if conditional:
            reach(index + 1, state)
    for index in range(count):
        if states[index] is None:
            states[index] = tuple((("dead", index, base), 0) for base in range(BASES))
    return states


# Scheduling

def _key(reg, state):
    symbol, value = state[reg.base]
    return (symbol, (value + reg.offset) % REGISTERS), reg.base


def _alias(first, second, disjoint):
    (key_first, base_first), (key_second, base_second) = first, second
    if key_first[0] == key_second[0]:
        return key_first[1] == key_second[1]
    return (base_first, base_second) not in disjoint


def _schedule_run(run, states, disjoint):
    """Order one straight-line run of data words by list scheduling on the BLS12-381 timing."""
    from model import iss as timing

    count = len(run)
    if count < 2:
        return [item for item, _ in run]
    reads = []
    writes = []
    for item, index in run:
        state = states[index]
        writes.append(_key(item.d, state))
        reads.append([_key(item.a, state), _key(item.b, state)] if item.op != OP_NOP else [])

    # Build dependences
    raw_successors = [[] for _ in range(count)]
    order_successors = [[] for _ in range(count)]
    predecessors = [0] * count
    for later in range(count):
        for earlier in range(later):
            true_dep = any(_alias(writes[earlier], read, disjoint) for read in reads[later]) \
                or _alias(writes[earlier], writes[later], disjoint)
            if true_dep:
                raw_successors[earlier].append(later)
                predecessors[later] += 1
            elif any(_alias(read, writes[later], disjoint) for read in reads[earlier]):
                order_successors[earlier].append(later)
                predecessors[later] += 1

    # Rank by longest path
    mul_cycles = timing.MUL_CYCLES[BLS] + timing.RESOLVE_CYCLES[BLS]
    mul_latency = timing.OPERAND_CYCLES + mul_cycles + timing.RESULT_CYCLES + 1
    latency = []
    for item, _ in run:
        if item.op == OP_MUL:
            latency.append(mul_latency)
        elif item.op in ADDER_OPS:
            latency.append(timing.ADDER_WRITE + 1)
        else:
            latency.append(timing.LDC_WRITE + 1)
    rank = [0] * count
    for index in reversed(range(count)):
        best = latency[index]
        for successor in raw_successors[index]:
            best = max(best, latency[index] + rank[successor])
        for successor in order_successors[index]:
            best = max(best, 1 + rank[successor])
        rank[index] = best

    # Issue in simulated time
    earliest = [0] * count
    ready = {index for index in range(count) if predecessors[index] == 0}
    lane_starts = [[] for _ in range(timing.LANES)]
    lane_free = [0] * timing.LANES
    ldc_free = 0
    now = 0
    order = []

    def accepting(number):
        # Same rule as the ISS: a lane takes a second product only when its waiting one starts at once
        waiting = [start for start in lane_starts[number] if start >= now]
        return not waiting or (len(waiting) == 1 and waiting[0] <= now + timing.OPERAND_CYCLES)

    while ready:
        best = None
        lane = None
        for index in ready:
            if earliest[index] > now:
                continue
            item = run[index][0]
            if item.op == OP_MUL:
                if not any(accepting(number) for number in range(timing.LANES)):
                    continue
            elif item.ctl == CTL_LDC and ldc_free > now:
                continue

            # Prefer a product while a lane takes one, then the longest path
            key = (item.op == OP_MUL, rank[index], -index)
            if best is None or key > best_key:
                best = index
                best_key = key
        if best is None:
            later = [earliest[index] for index in ready if earliest[index] > now]
            for starts in lane_starts:
                later += [time for start in starts for time in (start + 1, start - timing.OPERAND_CYCLES)
                          if time > now]
            if ldc_free > now:
                later.append(ldc_free)
            now = min(later) if later else now + 1
            continue
        item = run[best][0]
        step = 1
        if item.op == OP_MUL:
            lane = min(number for number in range(timing.LANES) if accepting(number))
            start = max(now + timing.OPERAND_CYCLES, lane_free[lane])
            done = start + mul_cycles
            lane_free[lane] = done
            lane_starts[lane] = [time for time in lane_starts[lane] if time >= now] + [start]
            complete = done + timing.RESULT_CYCLES + 1
        elif item.op in ADDER_OPS:
            complete = now + timing.ADDER_WRITE + 1
        else:
            complete = now + timing.LDC_WRITE + 1
            ldc_free = now + timing.LDC_WRITE + timing.LDC_RELEASE
            step = 1 + timing.LDC_HOLD
        ready.discard(best)
        order.append(best)
        for successor in raw_successors[best]:
            earliest[successor] = max(earliest[successor], complete)
            predecessors[successor] -= 1
            if predecessors[successor] == 0:
                ready.add(successor)
        for successor in order_successors[best]:
            earliest[successor] = max(earliest[successor], now + 1)
            predecessors[successor] -= 1
            if predecessors[successor] == 0:
                ready.add(successor)
        now += step
    if len(order) != count:
        raise AsmError("scheduler lost words")
    return [run[index][0] for index in order]


# Linking

RIDING_CTLS = (CTL_JUMP, CTL_LOOP, CTL_CALL, CTL_RET, CTL_BSET, CTL_BCLR, CTL_SETLOOP, CTL_SETBASE, CTL_END)


def _expand(assembler, routine):
    """Replace every ldc by one word per distinct constant value, predicated when the curves differ."""
    items = []
    for item in routine.items:
        if item.label is None and item.ctl == CTL_LDC:
            constant = assembler.constants.get(item.target)
            if constant is None:
                raise AsmError(f"{routine.name}: unknown constant {item.target}")
            if constant.values[BLS] == constant.values[BN]:
                items.append(replace(item, target=("constant", item.target, BLS)))
                continue
            for curve, pred in ((BLS, PRED_BLS), (BN, PRED_BN)):
                if item.pred in (PRED_ALWAYS, pred):
                    items.append(replace(item, pred=pred, target=("constant", item.target, curve)))
            continue
        items.append(item)
    return items


def _lower(assembler, routine, schedule, zero_bases):
    """Return the routine as a list of items (words with symbolic targets) and label names."""
    items = _expand(assembler, routine)
    states = _base_states(routine, items, zero_bases)
    lowered = []
    index = 0
    while index < len(items):
        item = items[index]
        if not item.is_data():
            if item.label is not None:
                lowered.append(item)
            elif not item.barrier:
                lowered.append(replace(item))
            index += 1
            continue

        # Collect one straight-line run
        run = []
        while index < len(items) and items[index].is_data():
            run.append((items[index], index))
            index += 1
        if schedule and routine.schedule:
            words = _schedule_run(run, states, routine.disjoint)
        else:
            words = [word for word, _ in run]
        words = [replace(word) for word in words]

        # Let a following control ride on the last operation
        if index < len(items):
            control = items[index]
            last = words[-1]
            if (control.label is None and not control.barrier and control.op == OP_NOP
                    and control.ctl in RIDING_CTLS and last.op != OP_NOP and last.ctl == CTL_NEXT
                    and last.pred == control.pred):
                words[-1] = replace(last, ctl=control.ctl, target=control.target, imm=control.imm)
                index += 1
        lowered.extend(words)
    return lowered


def _reachable(assembler, roots):
    seen = []
    pending = list(roots)
    while pending:
        name = pending.pop(0)
        if name in seen:
            continue
        routine = assembler.routines.get(name)
        if routine is None:
            raise AsmError(f"unknown routine {name}")
        seen.append(name)
        for item in routine.items:
            if item.label is None and item.ctl in BRANCH_CTLS and item.target not in routine.labels:
                pending.append(item.target)
    return seen


def _call_depth(assembler, name, active=()):
    if name in active:
        raise AsmError(f"recursive call through {name}")
    routine = assembler.routines[name]
    depth = 0
    for item in routine.items:
        if item.label is None and item.ctl in BRANCH_CTLS and item.target not in routine.labels:
            callee = _call_depth(assembler, item.target, active + (name,))
            depth = max(depth, callee + (1 if item.ctl == CTL_CALL else 0))
    return depth


def _link(assembler, job, tests, schedule):
    names = _reachable(assembler, [job] + tests)
    for name in [job] + tests:
        depth = _call_depth(assembler, name)
        if depth > STACK_DEPTH:
            raise AsmError(f"{name} nests {depth} calls, over the {STACK_DEPTH}-level stack")
    placed = [job] + [name for name in assembler.routines if name in names and name != job]

    # Check how every routine ends
    targeted = set()
    for name in placed:
        routine = assembler.routines[name]
        words = [item for item in routine.items if item.label is None and not item.barrier]
        last = routine.items[-1] if routine.items else None
        if not words or last.label is not None or last.barrier or last.pred != PRED_ALWAYS \
                or last.ctl not in (CTL_JUMP, CTL_RET, CTL_END):
            raise AsmError(f"{name} can run past its end (it must end with ret, end or jump)")
        for item in words:
            if item.ctl in BRANCH_CTLS and item.target not in routine.labels:
                targeted.add(item.target)

    # Place code
    lowered = {}
    address = 0
    infos = []
    symbols = {}
    for name in placed:
        routine = assembler.routines[name]
        # Bases are known to be zero only where a job or test starts and nothing else branches
        body = _lower(assembler, routine, schedule, routine.entry and name not in targeted)
        lowered[name] = body
        words = sum(1 for item in body if item.label is None)
        products, adds = routine.counts()
        infos.append(RoutineInfo(name, address, words, products, adds))
        symbols[name] = address
        address += words
    code_words = address

    # Place constants by value
    table = {}
    constants = {}
    for name in placed:
        for item in lowered[name]:
            if item.label is None and item.ctl == CTL_LDC:
                _, constant_name, curve = item.target
                value = assembler.constants[constant_name].values[curve]
                if value not in table:
                    table[value] = address
                    address += CONSTANT_WORDS
                values = assembler.constants[constant_name].values
                for each in CURVES:
                    if values[each] == value:
                        constants.setdefault(constant_name, {})[each] = table[value]
    used = address
    if used > IMAGE_WORDS:
        sizes = ", ".join(f"{info.name} {info.words}" for info in infos)
        raise ImageTooLarge(f"image takes {used} words, over {IMAGE_WORDS} "
                            f"(code {code_words}: {sizes}; constants {used - code_words})")

    # Resolve and encode
    words = [0] * IMAGE_WORDS
    for info in infos:
        routine = assembler.routines[info.name]
        body = lowered[info.name]
        labels = {}
        position = info.address
        for item in body:
            if item.label is not None:
                labels[item.label] = position
                symbols[f"{info.name}.{item.label}"] = position
            else:
                position += 1
        position = info.address
        for item in body:
            if item.label is not None:
                continue
            target = 0
            if item.ctl == CTL_LDC:
                target = constants[item.target[1]][item.target[2]]
            elif item.ctl in BRANCH_CTLS:
                if item.target in labels:
                    target = labels[item.target]
                elif item.target in symbols and item.target in assembler.routines:
                    target = symbols[item.target]
                else:
                    raise AsmError(f"{routine.name}: unknown branch target {item.target}")
            fields = dict(op=item.op, pred=item.pred, ctl=item.ctl, target=target, imm=item.imm)
            for prefix in "abd":
                reg = getattr(item, prefix)
                if reg is not None:
                    fields[f"{prefix}_off"] = reg.offset
                    fields[f"{prefix}_base"] = reg.base
            words[position] = Word(**fields).encode()
            position += 1
    for value, base_address in table.items():
        for part in range(CONSTANT_WORDS):
            words[base_address + part] = (value >> (128 * part)) & ((1 << 128) - 1)

    entries = [symbols[name] for name in [job] + tests]
    return Image(words, used, symbols, entries, [job] + tests, infos, constants, code_words)
