from dataclasses import dataclass

WORD_BITS = 48
WORD_MASK = (1 << WORD_BITS) - 1
TABLE_WORDS = 256

# INSTRUCTION KINDS
CONTROL = 0
FMA = 1
LOAD = 2
STORE = 3

# OPERAND SOURCES
NONE = 0
ROW = 1
PARTNER = 2
BROADCAST = 3
SAMPLE = 4
DIVIDE = 5
INTERP = 6
RESERVED = 7

# CONTROL CODES
NOP = 0
HALT = 1
WAIT_STROBE = 2
LOOP = 3
JUMP = 4
SKIP = 5
CLEAR_FLAGS = 6
FLIP = 7
WAIT = 8
DS = 9
BWRITE = 10
POSITION = 11
INTERPOLATE = 12
OUT_VALUE = 13
OUT_SEND = 14
MARK = 15
REPEAT = 16

CONTROL_NAMES = {
    NOP: "NOP", HALT: "HALT", WAIT_STROBE: "WAIT_STROBE", LOOP: "LOOP", JUMP: "JUMP",
    SKIP: "SKIP", CLEAR_FLAGS: "CLEAR_FLAGS", FLIP: "FLIP", WAIT: "WAIT", DS: "DS",
    BWRITE: "BWRITE", POSITION: "POSITION", INTERPOLATE: "INTERPOLATE",
    OUT_VALUE: "OUT_VALUE", OUT_SEND: "OUT_SEND", MARK: "MARK", REPEAT: "REPEAT",
}
KIND_NAMES = {FMA: "FMA", LOAD: "LOAD", STORE: "STORE"}

# control instructions that read a bank word through the broadcast path
READING_CONTROLS = (DS, POSITION, OUT_VALUE)
# control instructions allowed in a loop body
BODY_CONTROLS = (DS, BWRITE, POSITION, OUT_VALUE, NOP)

# FMA MODES (b, c)
MODE_X_ZERO = 0
MODE_X_RD = 1
MODE_X_RB = 2
MODE_RB_ZERO = 3
MODE_RB_RD = 4
MODE_RB_X = 5
MODE_X_X = 6
MODE_MAX = 7

# REGIONS
P_LIVE = 0
P_SPARE = 1
WORK = 2
K_LIVE = 3
K_SPARE = 4
MW = 5
SC = 6
RN = 7
HS = 8
AB = 9
XV = 10
UV = 11
CONST = 12

# FLAG BITS (condition mask bit order, bits 7:4 of a condition)
U_BAD = 1
Y_BAD = 2
LANE_BAD = 4
DS_BAD = 8

# DIVIDE OPERATIONS
DS_RECIP = 0
DS_SQRT = 1

# loop and repeat step codes
STEP_CODES = {0: 0, 1: 1, 2: 2, -1: 3}
ADJUST_CODES = {0: 0, 1: 1, -1: 3}
ADJUST_VALUES = {0: 0, 1: 1, 3: -1}
STEP_VALUES = {0: 0, 1: 1, 2: 2, 3: -1}
STEP_FIELDS = ("ra", "rb", "rd", "element", "delta", "slot")


@dataclass(frozen=True)
class Instruction:
    kind: int
    slot: int = 0
    source: int = 0
    region: int = 0
    element: int = 0
    relative: int = 0
    delta: int = 0
    ra: int = 0
    rb: int = 0
    rd: int = 0
    mode: int = 0
    neg: int = 0
    low: int = 0
    op: int = 0
    low_bits: int = 0   # bits 23:0 of a control word, as written

    @property
    def name(self):
        if self.kind == CONTROL:
            return CONTROL_NAMES.get(self.op, "OP%d" % self.op)
        return KIND_NAMES[self.kind]


def _field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def _put(value, high, low, name):
    width = high - low + 1
    if value < 0 or value >= (1 << width):
        raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
    return value << low


def encode(ins):
    word = _put(ins.kind, 47, 46, "kind")
    if ins.kind == CONTROL:
        word |= _put(ins.op, 45, 40, "op")
        word |= _put(ins.region, 39, 36, "region")
        word |= _put(ins.element, 35, 31, "element")
        word |= _put(ins.relative, 30, 30, "relative")
        word |= _put(ins.delta, 29, 25, "delta")
        word |= _put(ins.low_bits, 24, 0, "control bits")
        return word
    word |= _put(ins.slot, 45, 43, "slot")
    word |= _put(ins.source, 42, 40, "source")
    word |= _put(ins.region, 39, 36, "region")
    word |= _put(ins.element, 35, 31, "element")
    word |= _put(ins.relative, 30, 30, "relative")
    word |= _put(ins.delta, 29, 25, "delta")
    word |= _put(ins.ra, 24, 20, "ra")
    word |= _put(ins.rb, 19, 15, "rb")
    word |= _put(ins.rd, 14, 10, "rd")
    word |= _put(ins.mode, 9, 7, "mode")
    word |= _put(ins.neg, 6, 6, "neg")
    word |= _put(ins.low, 5, 5, "low")
    return word


def decode(word):
    if word < 0 or word > WORD_MASK:
        raise ValueError("not a 48-bit word: %#x" % word)
    kind = _field(word, 47, 46)
    common = dict(
        region=_field(word, 39, 36),
        element=_field(word, 35, 31),
        relative=_field(word, 30, 30),
        delta=_field(word, 29, 25),
        ra=_field(word, 24, 20),
        rb=_field(word, 19, 15),
        rd=_field(word, 14, 10),
    )
    if kind == CONTROL:
        return Instruction(kind=CONTROL, op=_field(word, 45, 40), low_bits=_field(word, 24, 0),
                           **common)
    if _field(word, 4, 0):
        raise ValueError("lane operation with bits 4:0 set: %#014x" % word)
    return Instruction(kind=kind, slot=_field(word, 45, 43), source=_field(word, 42, 40),
                       mode=_field(word, 9, 7), neg=_field(word, 6, 6), low=_field(word, 5, 5),
                       **common)


# LANE OPERATIONS

def fma(ra, rd, source=NONE, region=0, element=0, delta=0, relative=0, rb=0, mode=MODE_X_RD,
        neg=0, slot=0, low=0):
    return Instruction(kind=FMA, slot=slot, source=source, region=region, element=element,
                       relative=relative, delta=delta, ra=ra, rb=rb, rd=rd, mode=mode, neg=neg,
                       low=low)


def fmax(ra, rd, source, region=0, element=0, delta=0, relative=0, slot=0, low=0):
    return Instruction(kind=FMA, slot=slot, source=source, region=region, element=element,
                       relative=relative, delta=delta, ra=ra, rd=rd, mode=MODE_MAX, low=low)


def load(rd, source, region=0, element=0, delta=0, relative=0, slot=0, low=0):
    return Instruction(kind=LOAD, slot=slot, source=source, region=region, element=element,
                       relative=relative, delta=delta, rd=rd, low=low)


def store(ra, region, element=0, relative=0, slot=0, low=0):
    return Instruction(kind=STORE, slot=slot, region=region, element=element, relative=relative,
                       ra=ra, low=low)


# CONTROL OPERATIONS

def control(op, bits=0, region=0, element=0, delta=0):
    return Instruction(kind=CONTROL, op=op, region=region, element=element, delta=delta,
                       low_bits=bits, ra=_field(bits, 24, 20), rb=_field(bits, 19, 15),
                       rd=_field(bits, 14, 10))


def nop():
    return control(NOP)


def halt():
    return control(HALT)


def wait_strobe():
    return control(WAIT_STROBE)


def clear_flags():
    return control(CLEAR_FLAGS)


def interpolate():
    return control(INTERPOLATE)


def jump(target, wide=False):
    """JUMP to a table address; wide targets (bits 15:0) exist only for oversized tables."""
    return control(JUMP, _put(target, 15 if wide else 7, 0, "target"))


def condition(mask, negate=False):
    return _put(mask, 3, 0, "mask") << 4 | (1 << 11 if negate else 0)


def skip(count, mask, negate=False):
    return control(SKIP, _put(count, 3, 0, "count") | condition(mask, negate))


def flip(p=False, k=False):
    return control(FLIP, (1 if p else 0) | (2 if k else 0))


def wait(cycles):
    """Idle for exactly the given number of cycles (1 to 256)."""
    return control(WAIT, _put(cycles - 1, 7, 0, "wait"))


def ds(operation, region, element, delta):
    return control(DS, operation, region=region, element=element, delta=delta)


def bwrite(source, region, row, element, source_element=0, source_delta=0):
    if source not in (SAMPLE, DIVIDE, INTERP):
        raise ValueError("BWRITE source must be sample, divide or interpolator")
    bits = (_put(region, 21, 18, "region") | _put(row, 17, 13, "row")
            | _put(element, 12, 8, "element") | source)
    return control(BWRITE, bits, element=source_element, delta=source_delta)


def position(axis, region, element, delta):
    return control(POSITION, axis, region=region, element=element, delta=delta)


def out_value(index, region, element, delta):
    return control(OUT_VALUE, _put(index, 4, 0, "index"), region=region, element=element,
                   delta=delta)


def out_send(mask, negate=False):
    return control(OUT_SEND, condition(mask, negate))


def mark(bits):
    return control(MARK, bits)


def loop_word(body, inner=1, outer=1, inner_steps=None, outer_steps=None):
    """LOOP word for a body of 1 to 4 instructions; steps are dicts of field -> 0, 1, 2, -1."""
    bits = _steps_field(inner_steps or {}, 12) | _steps_field(outer_steps or {}, 0)
    bits |= _put(body - 1, 1, 0, "body") << 24
    bits |= _put(outer - 1, 5, 0, "outer") << 26
    bits |= _put(inner - 1, 7, 0, "inner") << 32
    return CONTROL << 46 | LOOP << 40 | bits


def loop_fields(word):
    """Body length, inner and outer counts and the two step dicts of a LOOP word."""
    body = _field(word, 25, 24) + 1
    outer = _field(word, 31, 26) + 1
    inner = _field(word, 39, 32) + 1
    return body, inner, outer, _steps_of(word, 12), _steps_of(word, 0)


def _steps_field(steps, shift):
    bits = 0
    for name in steps:
        if name not in STEP_FIELDS:
            raise ValueError("unknown step field %s" % name)
    for index, name in enumerate(STEP_FIELDS):
        bits |= STEP_CODES[steps.get(name, 0)] << (shift + 10 - 2 * index)
    return bits


def _steps_of(word, shift):
    return {name: STEP_VALUES[_field(word, shift + 11 - 2 * index, shift + 10 - 2 * index)]
            for index, name in enumerate(STEP_FIELDS)}


def repeat_word(length, count, steps=None, adjust=0):
    """REPEAT word for a block of 1 to 256 words run 1 to 256 times."""
    bits = _steps_field(steps or {}, 12)
    bits |= ADJUST_CODES[adjust] << 10
    bits |= _put(length - 1, 7, 0, "length") << 24
    bits |= _put(count - 1, 7, 0, "count") << 32
    return CONTROL << 46 | REPEAT << 40 | bits


def repeat_fields(word):
    """Block length, pass count, step dict and inner-count adjustment (+1, -1 or 0)."""
    length = _field(word, 31, 24) + 1
    count = _field(word, 39, 32) + 1
    code = _field(word, 11, 10)
    if code == 2:
        raise ValueError("reserved count adjustment in REPEAT word %#014x" % word)
    return length, count, _steps_of(word, 12), ADJUST_VALUES[code]


def assemble(item):
    """48-bit word of an Instruction, or a LOOP word given as an int."""
    if isinstance(item, int):
        return item
    return encode(item)


def disassemble(word):
    ins = decode(word)
    if ins.kind != CONTROL:
        text = "%s slot=%d src=%d reg=%d el=%d%s d=%d ra=%d rb=%d rd=%d mode=%d%s%s" % (
            ins.name, ins.slot, ins.source, ins.region, ins.element, "r" if ins.relative else "",
            ins.delta, ins.ra, ins.rb, ins.rd, ins.mode, " neg" if ins.neg else "",
            " low" if ins.low else "")
        return text
    show = lambda steps: ",".join("%s%+d" % (k, v) for k, v in steps.items() if v)
    if ins.op == REPEAT:
        length, count, steps, adjust = repeat_fields(word)
        return "REPEAT length=%d count=%d [%s] adjust=%+d" % (length, count, show(steps), adjust)
    if ins.op == LOOP:
        body, inner, outer, inner_steps, outer_steps = loop_fields(word)
        return "LOOP body=%d inner=%d [%s] outer=%d [%s]" % (body, inner, show(inner_steps),
                                                           outer, show(outer_steps))
    return "%s reg=%d el=%d d=%d bits=%#x" % (ins.name, ins.region, ins.element, ins.delta,
                                              ins.low_bits)
