import pytest

import isa
import machine
from isa import CONST, ROW, XV

ONE = 31


def run(body):
    """Run a straight program after loading 1.0 into r31 of every lane."""
    words = [isa.encode(isa.load(ONE, ROW, CONST, 0, slot=7))]
    for item in body:
        words.append(item if isinstance(item, int) else isa.encode(item))
    words.append(isa.encode(isa.halt()))
    model = machine.Machine(8, words)
    for q in range(24):
        for element, value in ((0, 0x3F800000), (1, 0)):
            bank, word, half = model.locate(CONST, q, element)
            model.host_write(machine.BANK_WINDOW + 0x800 * bank + 8 * word + 4 * half, value)
            bank, word, half = model.locate(XV, q, element)
            model.host_write(machine.BANK_WINDOW + 0x800 * bank + 8 * word + 4 * half, value)
    model.run([])
    return model


def product(rd, ra=ONE):
    return isa.fma(ra, rd, ROW, CONST, 0, mode=isa.MODE_X_ZERO, slot=7)


def test_legal_program_runs():
    model = run([product(1), isa.wait(5), product(2, ra=1), isa.wait(9),
                 isa.store(2, XV, 2, slot=7), isa.wait(14),
                 isa.skip(1, isa.LANE_BAD), isa.nop()])
    assert model.regs[0][2] == 0x3F800000
    assert not model.lane_bad


def test_use_too_soon_after_fma():
    with pytest.raises(machine.ScheduleError):
        run([product(1), isa.wait(4), product(2, ra=1)])


def test_store_too_soon_after_fma():
    with pytest.raises(machine.ScheduleError):
        run([product(1), isa.wait(8), isa.store(1, XV, 2, slot=7)])


def test_store_too_soon_after_load():
    with pytest.raises(machine.ScheduleError):
        run([isa.load(1, ROW, CONST, 0, slot=7), isa.wait(3), isa.store(1, XV, 2, slot=7)])


def test_load_clashes_with_fma_write():
    with pytest.raises(machine.ScheduleError):
        run([product(1), isa.wait(4), isa.load(1, ROW, CONST, 0, slot=7)])


def test_skip_on_lane_bad_too_soon():
    with pytest.raises(machine.ScheduleError):
        run([product(1), isa.wait(13), isa.skip(1, isa.LANE_BAD), isa.nop()])


def test_loop_iteration_too_short():
    body = [isa.fma(1, 2, ROW, CONST, 0, slot=7)]
    loop = isa.loop_word(1, inner=3)
    with pytest.raises(machine.ScheduleError):
        run([product(2), isa.wait(6), product(1), isa.wait(6), loop] + body)


def test_store_with_delta_rejected():
    bad = isa.Instruction(kind=isa.STORE, region=XV, element=2, delta=1, ra=ONE, slot=7)
    with pytest.raises(machine.ScheduleError):
        run([isa.wait(6), bad])

