import pytest

import isa
import machine
from isa import RESERVED, ROW, WORK

LANES = 4
TWO = 0x40000000
FIVE = 0x40A00000
THREE = 0x40400000
MINUS_TWO = 0xC0000000
TEN = 0x41200000


def locate_write(model, region, row, element, value):
    bank, word, half = model.locate(region, row, element)
    model.host_write(machine.BANK_WINDOW + 0x800 * bank + 8 * word + 4 * half, value)


def run(body):
    model = machine.Machine(LANES, [isa.encode(item) for item in body + [isa.halt()]])
    for row in range(LANES):
        for element, value in ((16, TWO), (17, FIVE), (18, THREE), (19, MINUS_TWO)):
            locate_write(model, WORK, row, element, value)
    model.run([])
    return model


def stored(model, row, element):
    bank, word, half = model.locate(WORK, row, element)
    assert model.bank_written[bank][word][half]
    return model.bank[bank][word][half]


def reserved(rd, ra=1, rb=2, mode=isa.MODE_X_RD, neg=0):
    return isa.fma(ra, rd, RESERVED, WORK, 16, rb=rb, mode=mode, neg=neg)


# Every operation with source 7 follows a LOAD of 3.0, so a lane that took its last bank
# capture instead of +0 gives a different result in every mode.
def test_reserved_source_reads_as_positive_zero():
    bait = isa.load(9, ROW, WORK, 18)
    program = [isa.load(1, ROW, WORK, 16), isa.load(2, ROW, WORK, 17),
               isa.load(3, ROW, WORK, 17), isa.load(4, ROW, WORK, 19),
               bait, reserved(3),
               bait, reserved(5, mode=isa.MODE_RB_X),
               bait, reserved(6, mode=isa.MODE_X_RB, neg=1),
               bait, reserved(7, mode=isa.MODE_X_ZERO, neg=1),
               bait, reserved(8, mode=isa.MODE_X_X),
               bait, isa.fmax(4, 10, RESERVED, WORK, 16),
               bait, isa.load(11, RESERVED, WORK, 16),
               isa.wait(15)]
    program += [isa.store(ra, WORK, element) for element, ra in enumerate((3, 5, 6, 7, 8, 10, 11))]
    model = run(program)

    expected = [FIVE, TEN, FIVE, 0, 0, 0, 0]
    for row in range(LANES):
        assert [stored(model, row, element) for element in range(7)] == expected
    assert model.clamped
    assert not model.lane_bad


def test_store_with_the_reserved_source_rejected():
    bad = isa.Instruction(kind=isa.STORE, source=RESERVED, region=WORK, element=0, ra=1)
    with pytest.raises(machine.ScheduleError):
        run([isa.load(1, ROW, WORK, 16), isa.wait(5), bad])


def test_bwrite_from_the_reserved_source_rejected():
    bad = isa.control(isa.BWRITE, WORK << 18 | 1 << 13 | RESERVED)
    with pytest.raises(machine.ScheduleError):
        run([bad])


def test_no_source_still_rejected_where_x_is_used():
    for mode in (isa.MODE_X_ZERO, isa.MODE_RB_X, isa.MODE_MAX):
        with pytest.raises(machine.ScheduleError):
            run([isa.load(1, ROW, WORK, 16), isa.load(2, ROW, WORK, 17),
                 isa.fma(1, 3, isa.NONE, rb=2, mode=mode)])
    with pytest.raises(machine.ScheduleError):
        run([isa.load(1, isa.NONE)])


# BROADCAST READS AND SPLIT ROW READS
# Every half of the regions read below holds its own value, so a lane that takes a wrong
# row, element or half stores a value that no other place holds.

def distinct(region, row, element):
    return 0x40000000 | region << 16 | row << 8 | element


def run_filled(lanes, body, regions=(WORK,)):
    model = machine.Machine(lanes, [isa.encode(item) for item in body + [isa.halt()]])
    for region in regions:
        base, stride, rows = model.region_base(region)
        for row in range(rows):
            for element in range(2 * stride):
                value = 0x3F800000 if region == isa.CONST else distinct(region, row, element)
                locate_write(model, region, row, element, value)
    model.run([])
    return model


def stored_at(model, region, row, element):
    bank, word, half = model.locate(region, row, element)
    assert model.bank_written[bank][word][half]
    return model.bank[bank][word][half]


@pytest.mark.parametrize("lanes", [4, 12])
def test_broadcast_read_ignores_relative(lanes):
    """Source 3 sends the one word of row delta to every lane, so relative leaves it alone."""
    read = isa.load(1, isa.BROADCAST, WORK, 3, delta=5, relative=1, slot=7)
    model = run_filled(lanes, [read, isa.wait(5), isa.store(1, WORK, 20, slot=7)])
    for row in range(lanes):
        assert stored_at(model, WORK, row, 20) == distinct(WORK, 5, 3)


@pytest.mark.parametrize("lanes", range(4, 13))
@pytest.mark.parametrize("region", [isa.SC, isa.RN, isa.HS])
@pytest.mark.parametrize("delta", range(12))
def test_wrapped_row_read_gives_every_lane_its_row(lanes, region, delta):
    """Source 1 reads row (r + delta) mod 12 of a 12-row region at every lane count; where
    two lanes of one phase would need one bank the read takes one more issue cycle."""
    slots = [7] + list(range((12 + lanes - 1) // lanes))
    body = []
    for slot in slots:
        body += [isa.load(2, ROW, region, 1, delta=delta, slot=slot), isa.wait(5),
                 isa.store(2, WORK, 4 + slot, slot=slot, low=1)]
    model = run_filled(lanes, body, regions=(region, WORK))
    for slot in slots:
        for lane in range(lanes):
            row = lane if slot == 7 else lane + lanes * slot
            if row < 12:
                expected = distinct(region, (row + delta) % 12, 1)
                assert stored_at(model, WORK, row, 4 + slot) == expected


def issue_cycles(lanes, ins):
    return machine.Machine(lanes, []).issue_cycles(ins)


def test_split_read_costs_one_more_issue_cycle():
    # delta 8 puts rows 8 to 11 and 0 on (up to) rows 0 to 4 of phase 0: banks 0 to 3 and 0
    split = isa.load(2, ROW, isa.SC, 1, delta=8)
    for lanes in range(5, 13):
        assert issue_cycles(lanes, split) == (3 if lanes > 8 else 2)
    assert issue_cycles(4, split) == 1
    # rows that stay apart cost nothing more
    assert issue_cycles(5, isa.load(2, ROW, isa.SC, 1, delta=6)) == 1
    assert issue_cycles(8, isa.load(2, ROW, isa.SC, 1, delta=4)) == 1
    assert issue_cycles(12, isa.load(2, ROW, WORK, 1, delta=6)) == 2
    assert issue_cycles(12, isa.load(2, isa.PARTNER, isa.SC, 1)) == 2
    assert issue_cycles(12, isa.load(2, isa.BROADCAST, isa.SC, 1, delta=6)) == 2
    assert issue_cycles(12, isa.store(2, isa.SC, 1)) == 2


@pytest.mark.parametrize("lanes", [8, 12])
def test_distance_counts_from_the_extra_issue_cycle(lanes):
    """With delta 6 lanes 2, 3, 6 and 7 read rows 8 to 11 in the extra cycle, the last of the
    product's issue cycles, and a reader of their result counts its distance from there."""
    one = isa.load(1, ROW, isa.CONST, 0, slot=7)
    product = isa.fma(1, 3, ROW, isa.SC, 1, delta=6, mode=isa.MODE_X_ZERO)
    for gap, ok in ((machine.FMA_TO_USE - 1, True), (machine.FMA_TO_USE - 2, False)):
        body = [one, product, isa.wait(gap),
                isa.fma(1, 4, isa.NONE, rb=3, mode=isa.MODE_RB_ZERO), isa.wait(10),
                isa.store(4, WORK, 4, low=1)]
        if ok:
            model = run_filled(lanes, body, regions=(isa.SC, isa.CONST, WORK))
            for row in range(min(lanes, 12)):
                assert stored_at(model, WORK, row, 4) == distinct(isa.SC, (row + 6) % 12, 1)
        else:
            with pytest.raises(machine.ScheduleError):
                run_filled(lanes, body, regions=(isa.SC, isa.CONST, WORK))
