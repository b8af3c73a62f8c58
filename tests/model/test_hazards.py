import pytest

import isa
import machine
from isa import CONST, ROW, XV

ONE = 31


def run(body, pad=False):
    """Run a straight program after loading 1.0 into r31 of every lane."""
    words = [isa.encode(isa.load(ONE, ROW, CONST, 0, slot=7))]
    for item in body:
        words.append(item if isinstance(item, int) else isa.encode(item))
    words.append(isa.encode(isa.halt()))
    model = machine.Machine(8, words, pad=pad)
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


def test_store_with_a_source_rejected():
    bad = isa.Instruction(kind=isa.STORE, source=ROW, region=XV, element=2, ra=ONE, slot=7)
    with pytest.raises(machine.ScheduleError):
        run([isa.wait(6), bad])



def value(model, region, row, element):
    bank, word, half = model.locate(region, row, element)
    return model.bank[bank][word][half] if model.bank_written[bank][word][half] else None


def repeat(count, steps, words, adjust=0):
    return [isa.repeat_word(len(words), count, steps, adjust)] + words


def test_repeat_steps_a_store():
    model = run([isa.wait(5)] + repeat(3, {"element": 2}, [isa.store(ONE, XV, 1, slot=7)]))
    assert [value(model, XV, 0, e) for e in (1, 3, 5, 7)] == [0x3F800000] * 3 + [None]


def test_nested_offsets_add_to_loop_offsets():
    inner = [isa.loop_word(1, 2, inner_steps={"slot": 1}), isa.store(ONE, XV, 1)]
    words = repeat(2, {"element": 1}, repeat(2, {"element": 2}, inner))
    model = run([isa.wait(5)] + words)
    for row in (0, 7, 8, 15):
        assert [value(model, XV, row, e) is not None for e in range(1, 6)] == [
            True, True, True, True, False]


def test_loop_count_adjust_skips_an_empty_loop():
    body = [isa.loop_word(1, 3, inner_steps={"slot": 1}),
            isa.fma(ONE, 2, ROW, CONST, 0, mode=isa.MODE_X_ZERO, slot=0)]
    model = run([isa.wait(5)] + repeat(4, {}, body + [isa.wait(6)], adjust=-1))
    # load, wait, REPEAT, four passes of LOOP and WAIT, 3 + 2 + 1 FMAs, HALT
    assert model.executed == 1 + 1 + 1 + 4 * 2 + (3 + 2 + 1) + 1


def test_back_edge_costs_three_cycles():
    model = run(repeat(3, {}, [isa.nop()]))
    assert model.now == 1 + 1 + 3 + 2 * 3 + 1


def test_taken_skip_costs_three_cycles():
    model = run([isa.skip(1, isa.LANE_BAD, negate=True), isa.nop()])
    assert model.now == 1 + 1 + 3 + 1


def test_back_edge_comes_on_top_of_the_last_word():
    # load, REPEAT, the passes, a back-edge of 3 after each pass but the last, HALT
    waits = run(repeat(3, {}, [isa.wait(5)]))
    assert waits.now == 1 + 1 + 3 * 5 + 2 * 3 + 1
    skips = run(repeat(3, {}, [isa.nop(), isa.skip(0, 0, negate=True)]))
    assert skips.now == 1 + 1 + 3 * (1 + 1 + 3) + 2 * 3 + 1
    loops = run(repeat(3, {}, [isa.loop_word(1, 1), isa.nop()], adjust=-1))
    assert loops.now == 1 + 1 + 2 + 2 * (1 + 3) + 2 * 3 + 1


def test_interpolator_start_and_position_wait_for_the_interpolation():
    one = 0x3F800000
    words = [isa.position(0, XV, 0, 0), isa.position(1, XV, 1, 0), isa.interpolate(),
             isa.position(1, XV, 3, 0), isa.position(0, XV, 2, 0), isa.interpolate(),
             isa.load(1, isa.INTERP, element=0, delta=0, slot=7), isa.halt()]
    model = machine.Machine(8, [isa.encode(word) for word in words])
    for address in (machine.GRID_SCALE_X, machine.GRID_SCALE_Y):
        model.host_write(address, one)
    for address in (machine.GRID_OFFSET_X, machine.GRID_OFFSET_Y):
        model.host_write(address, 0)
    for macro in range(machine.MAP_MACROS):
        for word in range(machine.BANK_WORDS):
            for half in range(2):
                model.host_write(machine.MAP_WINDOW + 0x800 * macro + 8 * word + 4 * half,
                                 0x3F800000 + 0x1000 * (word + half + 7 * macro))
    for element, position in enumerate((1.25, 2.5, 3.75, 5.0)):
        bank, word, half = model.locate(XV, 0, element)
        model.host_write(machine.BANK_WINDOW + 0x800 * bank + 8 * word + 4 * half,
                         machine.fp32.f2b(position))
    model.run([])
    # each POSITION and INTERPOLATE after the first interpolation waits for it, in order
    assert model.pc_first[3] == model.pc_first[2] + model.interp_cycles
    assert model.pc_first[4] == model.pc_first[3] + 1
    assert model.pc_first[6] == model.pc_first[5] + model.interp_cycles
    fresh = machine.interpolate(model, machine.fp32.f2b(3.75), machine.fp32.f2b(5.0))
    assert model.interp_results == fresh


def test_out_value_index_moves_with_the_delta_offset():
    model = run([isa.wait(5), isa.loop_word(1, 3, inner_steps={"delta": 1}),
                 isa.out_value(4, XV, 0, 0)])
    assert model.estimate[4:7] == [0x3F800000] * 3
    assert model.estimate[3] is None and model.estimate[7] is None


def test_store_in_a_delta_stepping_block_ignores_delta():
    body = [isa.store(ONE, XV, 1, slot=7)]
    model = run([isa.wait(5)] + repeat(2, {"delta": 1, "element": 2}, body))
    assert value(model, XV, 0, 1) == value(model, XV, 0, 3) == 0x3F800000
    assert value(model, XV, 1, 1) == 0x3F800000


def test_bwrite_destination_moves_with_the_source_offsets():
    words = [isa.ds(isa.DS_RECIP, CONST, 0, 0), isa.wait(20),
             isa.loop_word(1, 3, inner_steps={"element": 1}),
             isa.bwrite(isa.DIVIDE, XV, 5, 2)]
    words += repeat(2, {"delta": 1}, [isa.bwrite(isa.DIVIDE, XV, 9, 6)])
    model = run(words)
    assert [value(model, XV, 5, e) for e in (2, 3, 4)] == [0x3F800000] * 3
    assert value(model, XV, 9, 6) == value(model, XV, 10, 6) == 0x3F800000


def test_distance_across_a_back_edge_is_checked():
    body = [isa.fma(ONE, 1, ROW, CONST, 0, rb=1, mode=isa.MODE_X_RB, slot=7)]
    with pytest.raises(machine.ScheduleError):
        run([product(1), isa.wait(6)] + repeat(2, {}, body))


def test_padding_inside_a_block_is_reported_for_every_pass():
    body = [isa.fma(ONE, 1, ROW, CONST, 0, rb=1, mode=isa.MODE_X_RB, slot=7)]
    model = run([product(1), isa.wait(6)] + repeat(3, {}, body), pad=True)
    assert list(model.padding.values()) == [2]


def test_three_nested_blocks_rejected():
    with pytest.raises(machine.ScheduleError):
        run(repeat(2, {}, repeat(2, {}, repeat(2, {}, [isa.nop()]))))


def test_jump_inside_a_block_rejected():
    with pytest.raises(machine.ScheduleError):
        run(repeat(2, {}, [isa.jump(0)]))


def test_skip_out_of_a_block_rejected():
    with pytest.raises(machine.ScheduleError):
        run(repeat(2, {}, [isa.skip(2, isa.LANE_BAD, negate=True)]) + [isa.nop(), isa.nop()])
