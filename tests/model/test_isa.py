import random

import isa


def random_instruction(rng):
    kind = rng.choice([isa.FMA, isa.LOAD, isa.STORE, isa.CONTROL])
    if kind == isa.CONTROL:
        op = rng.choice([isa.NOP, isa.HALT, isa.WAIT_STROBE, isa.JUMP, isa.SKIP, isa.CLEAR_FLAGS,
                         isa.FLIP, isa.WAIT, isa.DS, isa.BWRITE, isa.POSITION, isa.INTERPOLATE,
                         isa.OUT_VALUE, isa.OUT_SEND, isa.MARK, isa.REPEAT])
        return isa.control(op, rng.getrandbits(25), region=rng.randrange(16),
                           element=rng.randrange(32), delta=rng.randrange(32))
    return isa.Instruction(kind=kind, slot=rng.randrange(8), source=rng.randrange(8),
                           region=rng.randrange(16), element=rng.randrange(32),
                           relative=rng.randrange(2), delta=rng.randrange(32),
                           ra=rng.randrange(32), rb=rng.randrange(32), rd=rng.randrange(32),
                           mode=rng.randrange(8), neg=rng.randrange(2), low=rng.randrange(2))


def test_round_trip():
    rng = random.Random(1)
    for _ in range(5000):
        ins = random_instruction(rng)
        word = isa.encode(ins)
        assert 0 <= word < 1 << 48
        assert isa.decode(word) == ins
        assert isa.encode(isa.decode(word)) == word


def test_field_positions():
    word = isa.encode(isa.fma(ra=3, rd=4, source=isa.ROW, region=isa.WORK, element=5, delta=2,
                              relative=1, rb=7, mode=5, neg=1, slot=2, low=1))
    assert word >> 46 == isa.FMA
    assert (word >> 43) & 7 == 2
    assert (word >> 40) & 7 == isa.ROW
    assert (word >> 36) & 15 == isa.WORK
    assert (word >> 31) & 31 == 5
    assert (word >> 30) & 1 == 1
    assert (word >> 25) & 31 == 2
    assert (word >> 20) & 31 == 3
    assert (word >> 15) & 31 == 7
    assert (word >> 10) & 31 == 4
    assert (word >> 7) & 7 == 5
    assert (word >> 6) & 1 == 1
    assert (word >> 5) & 1 == 1
    assert word & 31 == 0


def test_control_fields():
    assert isa.encode(isa.jump(0x9A)) == 4 << 40 | 0x9A
    assert isa.encode(isa.skip(3, isa.LANE_BAD, negate=True)) == 5 << 40 | 1 << 11 | 4 << 4 | 3
    assert isa.encode(isa.wait(10)) == 8 << 40 | 9
    bwrite = isa.encode(isa.bwrite(isa.INTERP, isa.HS, 11, 6, source_element=3, source_delta=4))
    assert (bwrite >> 18) & 15 == isa.HS
    assert (bwrite >> 13) & 31 == 11
    assert (bwrite >> 8) & 31 == 6
    assert bwrite & 7 == isa.INTERP


def test_loop_word():
    rng = random.Random(2)
    for _ in range(500):
        inner_steps = {name: rng.choice([0, 1, 2, -1]) for name in isa.STEP_FIELDS}
        outer_steps = {name: rng.choice([0, 1, 2, -1]) for name in isa.STEP_FIELDS}
        body, inner, outer = rng.randint(1, 4), rng.randint(1, 256), rng.randint(1, 64)
        word = isa.loop_word(body, inner, outer, inner_steps, outer_steps)
        assert isa.decode(word).op == isa.LOOP
        assert isa.loop_fields(word) == (body, inner, outer, inner_steps, outer_steps)


def test_repeat_word():
    rng = random.Random(3)
    for _ in range(500):
        steps = {name: rng.choice([0, 1, 2, -1]) for name in isa.STEP_FIELDS}
        length, count, adjust = rng.randint(1, 256), rng.randint(1, 256), rng.choice([0, 1, -1])
        word = isa.repeat_word(length, count, steps, adjust)
        assert word >> 40 & 0x3F == isa.REPEAT and word >> 46 == isa.CONTROL
        assert isa.repeat_fields(word) == (length, count, steps, adjust)
    word = isa.repeat_word(3, 5, {"ra": -1, "slot": 2}, -1)
    assert (word >> 24) & 0xFF == 2 and (word >> 32) & 0xFF == 4
    assert (word >> 22) & 3 == 3 and (word >> 12) & 3 == 2 and (word >> 10) & 3 == 3


def test_repeat_reserved_adjust_rejected():
    word = isa.repeat_word(1, 2) | 2 << 10
    try:
        isa.repeat_fields(word)
    except ValueError:
        return
    raise AssertionError("adjustment code 2 was accepted")


def test_field_overflow_rejected():
    for build in (lambda: isa.jump(256), lambda: isa.wait(257),
                  lambda: isa.encode(isa.fma(ra=32, rd=0)), lambda: isa.repeat_word(257, 1),
                  lambda: isa.repeat_word(1, 257)):
        try:
            build()
        except ValueError:
            continue
        raise AssertionError("an out-of-range field was accepted")
