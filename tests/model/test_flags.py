"""The sticky flags LANE_BAD and DS_BAD: what sets them, what clears them, what leaves them.

Specification, Control instructions: CLEAR_FLAGS (code 6) clears LANE_BAD and DS_BAD, and
SKIP (code 5) only reads them. The program below is the one of the block bench's clear_flags
test: every SKIP stands in front of one BWRITE of the divide result into WORK row 20, so each
element of that row shows whether its SKIP was taken. This test runs it on the reference model
at the bench's four lanes and at eight, and holds the marker pattern that the bench expects.
"""
import pytest

import isa
import machine
from isa import CONST, DIVIDE, DS_BAD, LANE_BAD, MODE_RB_ZERO, NONE, ROW, WORK

NAN = 0x7FC00000
UNWRITTEN = 0xFFC0DEAD
MARKER_ROW = 20

# element of WORK row 20: (True when its BWRITE must write, what the SKIP in front shows)
MARKERS = [
    (True, "reference, no SKIP"),
    (True, "LANE_BAD clear after the first CLEAR_FLAGS"),
    (False, "DS_BAD set by a non-finite divide result"),
    (False, "DS_BAD still set after a SKIP that read it"),
    (True, "DS_BAD clear after CLEAR_FLAGS"),
    (True, "DS_BAD clear after CLEAR_FLAGS, with no SKIP since the DS"),
    (False, "LANE_BAD set by a non-finite lane result"),
    (False, "LANE_BAD still set after a SKIP that read it"),
    (True, "LANE_BAD clear after CLEAR_FLAGS, with both flags set before it"),
    (True, "DS_BAD clear after the same CLEAR_FLAGS"),
]


def program():
    def guarded(mask, element):
        return [isa.skip(1, mask), isa.bwrite(DIVIDE, WORK, MARKER_ROW, element)]

    nan_divide = isa.ds(0, CONST, 0, 1)
    nan_product = isa.fma(1, 5, NONE, rb=1, mode=MODE_RB_ZERO)
    words = [isa.clear_flags(), nan_divide, isa.bwrite(DIVIDE, WORK, MARKER_ROW, 0), isa.wait(32)]
    words += guarded(LANE_BAD, 1)
    words += guarded(DS_BAD, 2)
    words += guarded(DS_BAD, 3)
    words += [isa.clear_flags()]
    words += guarded(DS_BAD, 4)
    words += [nan_divide, isa.wait(32), isa.clear_flags()]
    words += guarded(DS_BAD, 5)
    words += [isa.load(1, ROW, WORK, 16), isa.wait(8), nan_product, isa.wait(16)]
    words += guarded(LANE_BAD, 6)
    words += guarded(LANE_BAD, 7)
    words += [nan_product, nan_divide, isa.wait(32), isa.clear_flags()]
    words += guarded(LANE_BAD, 8)
    words += guarded(DS_BAD, 9)
    words += [isa.halt()]
    return [isa.encode(word) for word in words]


def run(lanes, words, kind=machine.Machine):
    model = kind(lanes, words)

    def put(region, row, element, data):
        bank, word, half = model.locate(region, row, element)
        model.host_write(machine.BANK_WINDOW + 0x800 * bank + 8 * word + 4 * half, data)

    put(CONST, 1, 0, NAN)
    for row in range(lanes):
        put(WORK, row, 16, NAN)
    for element in range(len(MARKERS)):
        put(WORK, MARKER_ROW, element, UNWRITTEN)
    model.run([])
    seen = []
    for element in range(len(MARKERS)):
        bank, word, half = model.locate(WORK, MARKER_ROW, element)
        seen.append(model.bank[bank][word][half])
    return model, seen


def pattern_misses(seen):
    """The markers that differ from the expected pattern, by what they show."""
    reference = seen[0]
    misses = [] if reference != UNWRITTEN else ["reference unwritten"]
    for element, (written, what) in enumerate(MARKERS):
        if seen[element] != (reference if written else UNWRITTEN):
            misses.append(what)
    return misses


@pytest.mark.parametrize("lanes", [4, 8])
def test_marker_pattern(lanes):
    model, seen = run(lanes, program())
    assert pattern_misses(seen) == []
    assert not model.lane_bad and not model.ds_bad


class SwappedCodes(machine.Machine):
    """A machine whose SKIP clears the flags after reading them and whose CLEAR_FLAGS does
    nothing, as a block would with the two codes' decode swapped."""

    def condition_holds(self, bits, cycle):
        holds = super().condition_holds(bits, cycle)
        self.lane_bad = False
        self.ds_bad = False
        return holds

    def control_operation(self, ins, cycle):
        if ins.op != isa.CLEAR_FLAGS:
            super().control_operation(ins, cycle)


def test_pattern_check_fails_on_swapped_codes():
    _, seen = run(4, program(), kind=SwappedCodes)
    assert pattern_misses(seen) == [
        "DS_BAD set by a non-finite divide result",
        "DS_BAD still set after a SKIP that read it",
        "DS_BAD clear after CLEAR_FLAGS, with no SKIP since the DS",
        "LANE_BAD still set after a SKIP that read it",
        "LANE_BAD clear after CLEAR_FLAGS, with both flags set before it",
    ]
