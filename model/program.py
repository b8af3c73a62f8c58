import math

import isa
from isa import (AB, BROADCAST, CONST, DIVIDE, HS, INTERP, K_LIVE, K_SPARE, MW, NONE, P_LIVE,
                 P_SPARE, PARTNER, ROW, RN, SAMPLE, SC, UV, WORK, XV)
from isa import MODE_RB_RD, MODE_RB_X, MODE_RB_ZERO, MODE_X_RB, MODE_X_RD, MODE_X_ZERO

ONE = 31
ZERO = 30
STATES = 24
SENSORS = 12

# XV elements
X_STATE, X_PRIOR, X_POST, X_AX, X_Q0, X_Q1, X_PARITY, X_COPARITY = range(8)
# HS elements
H_G, H_HAX, H_YHAT = 6, 12, 13
# HS element holding the last clean command above eight lanes
COMMAND_ELEMENT = 15
# P_SPARE element holding 1/C[j][j] next to the copied factor
RECIP_ELEMENT = 12


class Emitter:
    """Program builder with the padding WAITs found by the simulator."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.phases = 2 if lanes > 8 else 1
        self.items = []
        self.labels = {}
        self.jumps = []
        self.steps = []

    def label(self, name):
        self.labels[name] = len(self.items)

    def step(self, name):
        self.steps.append((name, len(self.items)))

    def emit(self, *items):
        self.items.extend(items)

    def jump(self, name):
        self.jumps.append(len(self.items))
        self.items.append(("jump", name))

    def wait(self, cycles):
        while cycles > 0:
            self.items.append(isa.wait(min(cycles, 256)))
            cycles -= 256

    def loop(self, body, inner=1, inner_steps=None, outer=1, outer_steps=None):
        if inner < 1 or outer < 1:
            return
        if inner * outer == 1:
            self.items.extend(body)
            return
        self.items.append(isa.loop_word(len(body), inner, outer, inner_steps, outer_steps))
        self.items.extend(body)

    def assemble(self, pads):
        """Words with WAITs before the items in pads, and the map from pc to item."""
        position = []
        words = []
        for index, item in enumerate(self.items):
            cycles = pads.get(index, 0)
            while cycles > 0:
                words.append(isa.wait(min(cycles, 256)))
                position.append(index)
                cycles -= 256
            position.append(index)
            words.append(item)
        pc_of = {}
        for pc, index in enumerate(position):
            pc_of.setdefault(index, pc)
        first = {}
        for pc, index in enumerate(position):
            first.setdefault(index, pc)
        result = []
        for item in words:
            if isinstance(item, tuple):
                target = first[self.labels[item[1]]]
                result.append(isa.encode(isa.jump(target, wide=len(words) > isa.TABLE_WORDS)))
            else:
                result.append(isa.assemble(item))
        steps = [(name, first[index]) for name, index in self.steps]
        return result, position, steps


def lane_count(rows, lanes):
    return math.ceil(rows / lanes)


class Generator:
    def __init__(self, lanes):
        self.lanes = lanes
        self.ns = lane_count(STATES, lanes)
        self.nh = lane_count(SENSORS, lanes)
        self.e = Emitter(lanes)

    # HELPERS

    def sensor_width(self, slot):
        return min(SENSORS, (slot + 1) * self.lanes)

    # INIT

    def init(self):
        e = self.e
        e.step("init")
        e.emit(isa.load(ONE, ROW, CONST, 0, slot=7))
        e.emit(isa.fma(ONE, ZERO, ROW, CONST, 0, rb=ONE, mode=MODE_RB_X, neg=1, slot=7))

        # PARITY TABLE
        e.loop([isa.store(ZERO, WORK, 0), isa.store(ONE, WORK, 1)],
               inner=12, inner_steps={"element": 2}, outer=self.ns, outer_steps={"slot": 1})
        e.loop([isa.load(0, ROW, WORK, 0, relative=1)],
               inner=self.ns, inner_steps={"rd": 1, "slot": 1})
        e.loop([isa.fma(0, 8, ROW, CONST, 0, rb=ONE, mode=MODE_RB_X, neg=1)],
               inner=self.ns, inner_steps={"ra": 1, "rd": 1, "slot": 1})
        e.loop([isa.store(0, XV, X_PARITY), isa.store(8, XV, X_COPARITY)],
               inner=self.ns, inner_steps={"ra": 1, "slot": 1})
        e.jump("update")

    # FRONT PATH

    def front(self):
        e = self.e
        ns, nh = self.ns, self.nh
        u, x, y, z, innovation = 0, 6, 12, 0, 18
        e.label("sample")
        e.step("wait")
        e.emit(isa.wait_strobe())
        e.step("front")

        # COMMANDS
        e.emit(isa.load(u, SAMPLE, CONST, 5, slot=7))
        e.emit(isa.skip(6, isa.U_BAD))
        if self.lanes <= 8:
            for k in range(6):
                e.emit(isa.bwrite(SAMPLE, UV, 0, k, source_element=k))
            e.loop([isa.load(u, BROADCAST, UV, 0, delta=0, slot=7)],
                   inner=6, inner_steps={"rd": 1, "element": 1})
        else:
            # UV has 8 rows, so lanes 8 and up cannot read it; the spare element 15 of
            # HS rows 0 to 5 holds the last clean command instead.
            for k in range(6):
                e.emit(isa.bwrite(SAMPLE, HS, k, COMMAND_ELEMENT, source_element=k))
            e.loop([isa.load(u, BROADCAST, HS, COMMAND_ELEMENT, delta=0, slot=7)],
                   inner=6, inner_steps={"rd": 1, "delta": 1})

        # PREDICTION
        e.loop([isa.load(x, ROW, XV, X_AX)], inner=ns, inner_steps={"rd": 1, "slot": 1})
        e.loop([isa.load(y, ROW, HS, H_HAX)], inner=nh, inner_steps={"rd": 1, "slot": 1})
        body = [isa.fma(u, x, ROW, AB, 2), isa.fma(u, y, ROW, HS, H_G)]
        e.loop(body, inner=ns, inner_steps={"rd": 1, "slot": 1},
               outer=6, outer_steps={"ra": 1, "element": 1})
        e.loop([isa.store(y, HS, H_YHAT), isa.store(x, XV, X_PRIOR)],
               inner=ns, inner_steps={"ra": 1, "slot": 1})

        # INNOVATIONS
        e.loop([isa.load(innovation, SAMPLE, CONST, 6, slot=7)],
               inner=12, inner_steps={"rd": 1, "element": 1})
        e.loop([isa.fma(ONE, innovation, BROADCAST, HS, H_YHAT, delta=0, mode=MODE_X_RD, neg=1,
                        slot=7)],
               inner=12, inner_steps={"rd": 1, "delta": 1})

        # CORRECTION
        e.loop([isa.fma(ZERO, z, NONE, CONST, rb=ZERO, mode=MODE_RB_ZERO, slot=7)],
               inner=ns, inner_steps={"rd": 1})
        e.loop([isa.fma(innovation, x, ROW, K_LIVE, 0),
                isa.fma(innovation + 1, z, ROW, K_LIVE, 1)],
               inner=ns, inner_steps={"rd": 1, "slot": 1},
               outer=6, outer_steps={"ra": 2, "element": 2})
        e.loop([isa.fma(z, x, NONE, XV, rb=ONE, mode=MODE_RB_RD)],
               inner=ns, inner_steps={"ra": 1, "rd": 1, "slot": 1})
        e.loop([isa.store(x, XV, X_POST)], inner=ns, inner_steps={"ra": 1, "slot": 1})

        # ESTIMATE
        e.step("estimate")
        e.label("out")
        for q in range(STATES):
            e.emit(isa.out_value(q, XV, X_POST, q))
        e.emit(isa.skip(1, isa.LANE_BAD, negate=True))
        e.jump("fix")
        e.emit(isa.out_send(isa.U_BAD | isa.Y_BAD | isa.LANE_BAD | isa.DS_BAD))

        # COMMIT
        e.step("commit")
        e.loop([isa.load(0, ROW, XV, X_POST)], inner=ns, inner_steps={"rd": 1, "slot": 1})
        e.loop([isa.store(0, XV, X_STATE)], inner=ns, inner_steps={"ra": 1, "slot": 1})
        e.emit(isa.mark(4))

    def fix(self):
        """Fallback estimate: x⁻ when it is finite, else the previous state."""
        e = self.e
        ns = self.ns
        e.label("fix")
        e.emit(isa.clear_flags())
        e.loop([isa.load(0, ROW, XV, X_PRIOR)], inner=ns, inner_steps={"rd": 1, "slot": 1})
        e.loop([isa.fma(0, 8, NONE, XV, rb=ONE, mode=MODE_RB_ZERO)],
               inner=ns, inner_steps={"ra": 1, "rd": 1, "slot": 1})
        e.emit(isa.skip(1, isa.LANE_BAD, negate=True))
        e.jump("use_state")
        e.loop([isa.store(0, XV, X_POST)], inner=ns, inner_steps={"ra": 1, "slot": 1})
        e.jump("fix_done")
        e.label("use_state")
        e.loop([isa.load(0, ROW, XV, X_STATE)], inner=ns, inner_steps={"rd": 1, "slot": 1})
        e.wait(6)
        e.loop([isa.store(0, XV, X_POST)], inner=ns, inner_steps={"ra": 1, "slot": 1})
        e.label("fix_done")
        e.wait(16)
        e.emit(isa.clear_flags())
        # A reciprocal of the zero parity of row 0 sets DS_BAD, which flags the estimate.
        e.emit(isa.ds(isa.DS_RECIP, XV, X_PARITY, 0))
        e.jump("out")

    # BACKGROUND UPDATE

    def update(self):
        e = self.e
        e.label("update")
        e.step("update")
        e.emit(isa.mark(1))
        e.emit(isa.clear_flags())
        e.emit(isa.position(0, XV, X_STATE, 0))
        e.emit(isa.position(1, XV, X_STATE, 2))
        e.emit(isa.interpolate())
        self.coefficients()
        self.prior_covariance()
        self.output_matrix()
        self.gain_products()
        self.factor()
        self.substitutions()
        self.covariance()
        e.step("commit")
        e.emit(isa.skip(1, isa.LANE_BAD | isa.DS_BAD))
        e.emit(isa.flip(p=True, k=True))
        self.predictions()
        e.step("end")
        e.emit(isa.mark(2))
        e.emit(isa.clear_flags())
        e.jump("sample")

    def coefficients(self):
        """Own and partner entries of A and Q per row, and A x of the committed state."""
        e = self.e
        ns = self.ns
        parity, coparity, own, partner, q_partner = 0, 6, 12, 18, 24
        e.step("coefficients")
        e.loop([isa.load(parity, ROW, XV, X_PARITY), isa.load(coparity, ROW, XV, X_COPARITY)],
               inner=ns, inner_steps={"rd": 1, "slot": 1})
        e.loop([isa.fma(parity, own, ROW, AB, 1, mode=MODE_X_ZERO),
                isa.fma(parity, partner, ROW, AB, 0, mode=MODE_X_ZERO),
                isa.fma(coparity, q_partner, ROW, XV, X_Q1, mode=MODE_X_ZERO),
                isa.fma(parity, parity, ROW, XV, X_Q1, mode=MODE_X_ZERO)],
               inner=ns, inner_steps={"ra": 1, "rd": 1, "slot": 1})
        e.loop([isa.fma(coparity, own, ROW, AB, 0),
                isa.fma(coparity, partner, ROW, AB, 1),
                isa.fma(coparity, parity, ROW, XV, X_Q0)],
               inner=ns, inner_steps={"ra": 1, "rd": 1, "slot": 1})
        e.loop([isa.store(own, K_SPARE, 0), isa.store(partner, K_SPARE, 1),
                isa.store(parity, K_SPARE, 2), isa.store(q_partner, K_SPARE, 3)],
               inner=ns, inner_steps={"ra": 1, "slot": 1})

        # A x
        ax = 6
        e.loop([isa.fma(own, ax, ROW, XV, X_STATE, mode=MODE_X_ZERO)],
               inner=ns, inner_steps={"ra": 1, "rd": 1, "slot": 1})
        e.loop([isa.fma(partner, ax, PARTNER, XV, X_STATE)],
               inner=ns, inner_steps={"ra": 1, "rd": 1, "slot": 1})
        e.loop([isa.store(ax, XV, X_AX)], inner=ns, inner_steps={"ra": 1, "slot": 1})

    def prior_covariance(self):
        """P⁻ = A P A' + Q, kept exactly symmetric by mirroring the computed half."""
        e = self.e
        ns = self.ns
        own, partner = 12, 18
        u, t = 0, 6
        e.step("prior")

        # T = A P at relative columns 8 to 25, software pipelined over the slots
        lane_ops = 3
        period = ns * lane_ops * e.phases
        body = [isa.store(t, WORK, 6, relative=1),
                isa.fma(own, t, ROW, P_LIVE, 7, relative=1, rb=u, mode=MODE_X_RB),
                isa.fma(partner, u, PARTNER, P_LIVE, 8, relative=1, mode=MODE_X_ZERO)]
        if period < 10 + e.phases:
            body.append(isa.nop())
        e.loop(body, inner=ns, inner_steps={"ra": 1, "rb": 1, "rd": 1, "slot": 1},
               outer=20, outer_steps={"element": 1})

        # V = T' for the columns each row and its partner need
        e.step("transpose")
        for slot in range(ns):
            e.loop([isa.load(0, ROW, WORK, 0, delta=23, relative=1, slot=slot),
                    isa.load(9, ROW, WORK, 0, delta=8, relative=1, slot=slot)],
                   inner=9, inner_steps={"rd": 1, "delta": 1})
            e.loop([isa.store(0, P_SPARE, 23, relative=1, slot=slot),
                    isa.store(9, P_SPARE, 8, relative=1, slot=slot)],
                   inner=9, inner_steps={"ra": 1, "element": 1})

        # P⁻ half: columns 0 to 12 relative
        e.step("prior half")
        for slot in range(ns):
            e.loop([isa.load(0, ROW, K_SPARE, 0, slot=slot)],
                   inner=4, inner_steps={"rd": 1, "element": 1})
            acc = 4
            e.emit(isa.fma(1, acc, PARTNER, P_SPARE, 0, relative=1, rb=2, mode=MODE_X_RB,
                           slot=slot))
            e.emit(isa.fma(1, acc + 1, PARTNER, P_SPARE, 1, relative=1, rb=3, mode=MODE_X_RB,
                           slot=slot))
            e.loop([isa.fma(1, acc + 2, PARTNER, P_SPARE, 2, relative=1, mode=MODE_X_ZERO,
                            slot=slot)],
                   inner=11, inner_steps={"rd": 1, "element": 1})
            e.loop([isa.fma(0, acc, ROW, P_SPARE, 0, relative=1, slot=slot)],
                   inner=13, inner_steps={"rd": 1, "element": 1})
            e.loop([isa.store(acc, WORK, 0, relative=1, slot=slot)],
                   inner=13, inner_steps={"ra": 1, "element": 1})

        # column 12 is taken from the row below 12, so both copies are the same
        e.loop([isa.load(0, ROW, WORK, 0, delta=12, relative=1),
                isa.load(0, ROW, WORK, 12, relative=1, low=1)],
               inner=ns, inner_steps={"rd": 1, "slot": 1})
        e.loop([isa.store(0, WORK, 12, relative=1)], inner=ns, inner_steps={"ra": 1, "slot": 1})

        # mirror columns 13 to 23
        e.step("prior mirror")
        for slot in range(ns):
            e.loop([isa.load(0, ROW, WORK, 0, delta=13, relative=1, slot=slot)],
                   inner=11, inner_steps={"rd": 1, "delta": 1})
            e.loop([isa.store(0, WORK, 13, relative=1, slot=slot)],
                   inner=11, inner_steps={"ra": 1, "element": 1})

    def output_matrix(self):
        """Flexible entries of H into HS, and H into P_SPARE rows 0 to 11 for broadcast."""
        e = self.e
        lanes = self.lanes
        select = 18
        e.step("output matrix")

        # one-hot selector: lane l reads 1.0 at relative element 24 - l
        e.emit(isa.store(ONE, P_SPARE, 0, slot=7))
        e.loop([isa.store(ZERO, P_SPARE, 1, slot=7)], inner=23, inner_steps={"element": 1})
        e.loop([isa.load(select, ROW, P_SPARE, 24, relative=1, slot=7)],
               inner=lanes, inner_steps={"rd": 1, "element": -1})

        for slot in range(self.nh):
            first = slot * lanes
            count = min(lanes, SENSORS - first)
            flex, rigid = 6, 0
            e.loop([isa.fma(ZERO, flex, NONE, HS, rb=ZERO, mode=MODE_RB_ZERO, slot=slot)],
                   inner=6, inner_steps={"rd": 1})
            e.loop([isa.fma(select, flex, INTERP, HS, 0, delta=first, slot=slot)],
                   inner=6, inner_steps={"rd": 1, "element": 1},
                   outer=count, outer_steps={"ra": 1, "delta": 1})
            e.loop([isa.load(rigid, ROW, HS, 0, slot=slot)],
                   inner=6, inner_steps={"rd": 1, "element": 1})
            e.loop([isa.store(flex, HS, 6, slot=slot)], inner=6, inner_steps={"ra": 1, "element": 1})
            e.loop([isa.store(rigid, P_SPARE, 0, slot=slot, low=1)],
                   inner=12, inner_steps={"ra": 1, "element": 1})

    def gain_products(self):
        """M = P⁻ H' and S = H M + R."""
        e = self.e
        e.step("M")
        for slot in range(self.ns):
            e.loop([isa.load(0, ROW, WORK, 0, slot=slot)], inner=12,
                   inner_steps={"rd": 1, "element": 2})
            e.loop([isa.fma(ZERO, 12, NONE, MW, rb=ZERO, mode=MODE_RB_ZERO, slot=slot)],
                   inner=12, inner_steps={"rd": 1})
            e.loop([isa.fma(0, 12, BROADCAST, P_SPARE, 0, delta=0, slot=slot)],
                   inner=12, inner_steps={"rd": 1, "delta": 1},
                   outer=12, outer_steps={"ra": 1, "element": 1})
            e.loop([isa.store(12, MW, 0, slot=slot)], inner=12,
                   inner_steps={"ra": 1, "element": 1})

        e.step("S")
        for slot in range(self.nh):
            e.loop([isa.load(0, ROW, HS, 0, slot=slot)], inner=12,
                   inner_steps={"rd": 1, "element": 1})
            e.loop([isa.load(12, ROW, RN, 0, slot=slot)], inner=12,
                   inner_steps={"rd": 1, "element": 1})
            e.loop([isa.fma(0, 12, BROADCAST, MW, 0, delta=0, slot=slot, low=1)],
                   inner=12, inner_steps={"rd": 1, "element": 1},
                   outer=12, outer_steps={"ra": 1, "delta": 2})
            e.loop([isa.store(12, SC, 0, slot=slot)], inner=12,
                   inner_steps={"ra": 1, "element": 1})

    def factor(self):
        """Cholesky factor of S in SC, the trailing rows held in registers."""
        e = self.e
        lanes = self.lanes
        nh = self.nh
        base = []
        offset = 0
        for slot in range(nh):
            base.append(offset)
            offset += self.sensor_width(slot)
        diagonal = offset
        e.step("factor")

        def reg(slot, column):
            return base[slot] + column

        def slots_below(j):
            return [slot for slot in range(nh) if self.sensor_width(slot) - 1 > j]

        for slot in range(nh):
            e.loop([isa.load(base[slot], ROW, SC, 0, slot=slot)],
                   inner=self.sensor_width(slot), inner_steps={"rd": 1, "element": 1})

        def copy_diagonal(j):
            slot = (j + 1) // lanes
            e.emit(isa.fma(reg(slot, j + 1), diagonal, NONE, SC, rb=ONE, mode=MODE_RB_ZERO,
                           slot=slot))

        def trailing(j):
            for slot in slots_below(j):
                width = self.sensor_width(slot)
                e.loop([isa.fma(reg(slot, j), reg(slot, j + 1), BROADCAST, P_SPARE, j,
                                delta=j + 1, neg=1, slot=slot, low=1)],
                       inner=width - 1 - j, inner_steps={"rd": 1, "delta": 1})

        e.emit(isa.ds(isa.DS_SQRT, SC, 0, 0))
        copy_diagonal(0)
        for j in range(SENSORS):
            e.emit(isa.bwrite(DIVIDE, SC, j, j))
            e.emit(isa.ds(isa.DS_RECIP, SC, j, j))
            e.emit(isa.bwrite(DIVIDE, P_SPARE, j, RECIP_ELEMENT))
            below = [slot for slot in range(nh) if (slot + 1) * lanes - 1 >= j]
            for slot in below:
                e.emit(isa.fma(reg(slot, j), reg(slot, j), DIVIDE, SC, mode=MODE_X_ZERO,
                               slot=slot))
            if j < SENSORS - 1:
                slot = (j + 1) // lanes
                e.emit(isa.fma(reg(slot, j), diagonal, NONE, SC, rb=reg(slot, j), mode=MODE_RB_RD,
                               neg=1, slot=slot))
                e.emit(isa.store(diagonal, SC, j + 1, slot=slot))
                e.emit(isa.ds(isa.DS_SQRT, SC, j + 1, j + 1))
            for slot in below:
                e.emit(isa.store(reg(slot, j), P_SPARE, j, slot=slot, low=1))
            if j < SENSORS - 1:
                trailing(j)
                if j + 2 < SENSORS:
                    copy_diagonal(j + 1)

    def substitutions(self):
        """W = M C⁻ᵀ into MW and K = W C⁻¹ into K_SPARE, one row slot at a time."""
        e = self.e
        e.step("substitutions")
        for slot in range(self.ns):
            e.loop([isa.load(0, ROW, MW, 0, slot=slot)], inner=12,
                   inner_steps={"rd": 1, "element": 1})
            for j in range(SENSORS):
                e.emit(isa.fma(j, j, BROADCAST, P_SPARE, RECIP_ELEMENT, delta=j,
                               mode=MODE_X_ZERO, slot=slot))
                if j < SENSORS - 1:
                    e.loop([isa.fma(j, j + 1, BROADCAST, P_SPARE, j, delta=j + 1, neg=1,
                                    slot=slot)],
                           inner=SENSORS - 1 - j, inner_steps={"rd": 1, "delta": 1})
            e.loop([isa.store(0, MW, 0, slot=slot)], inner=12,
                   inner_steps={"ra": 1, "element": 1})
            for j in reversed(range(SENSORS)):
                e.emit(isa.fma(j, j, BROADCAST, P_SPARE, RECIP_ELEMENT, delta=j,
                               mode=MODE_X_ZERO, slot=slot))
                if j > 0:
                    e.loop([isa.fma(j, j - 1, BROADCAST, P_SPARE, j - 1, delta=j, neg=1,
                                    slot=slot)],
                           inner=j, inner_steps={"rd": -1, "element": -1})
            e.loop([isa.store(0, K_SPARE, 0, slot=slot)], inner=12,
                   inner_steps={"ra": 1, "element": 1})

    def covariance(self):
        """P = P⁻ − W W' into P_SPARE, the diagonal raised to DIAG_FLOOR."""
        e = self.e
        e.step("covariance")
        for slot in range(self.ns):
            e.loop([isa.load(0, ROW, MW, 0, slot=slot)], inner=12,
                   inner_steps={"rd": 1, "element": 1})
            e.loop([isa.load(12, ROW, WORK, 0, relative=1, slot=slot)], inner=13,
                   inner_steps={"rd": 1, "element": 1})
            e.loop([isa.fma(0, 12, ROW, MW, 0, delta=0, neg=1, slot=slot)],
                   inner=13, inner_steps={"rd": 1, "delta": 1},
                   outer=12, outer_steps={"ra": 1, "element": 1})
            e.emit(isa.fmax(12, 12, ROW, CONST, 1, slot=slot))
            e.loop([isa.store(12, P_SPARE, 0, relative=1, slot=slot)], inner=13,
                   inner_steps={"ra": 1, "element": 1})
        e.step("covariance mirror")
        for slot in range(self.ns):
            e.loop([isa.load(0, ROW, P_SPARE, 0, delta=13, relative=1, slot=slot)],
                   inner=11, inner_steps={"rd": 1, "delta": 1})
            e.loop([isa.store(0, P_SPARE, 13, relative=1, slot=slot)],
                   inner=11, inner_steps={"ra": 1, "element": 1})

    def predictions(self):
        """HAx and G = H B with the new H."""
        e = self.e
        e.step("predictions")
        for slot in range(self.nh):
            e.loop([isa.load(0, ROW, HS, 0, slot=slot)], inner=12,
                   inner_steps={"rd": 1, "element": 1})
            e.loop([isa.fma(ZERO, 12, NONE, HS, rb=ZERO, mode=MODE_RB_ZERO, slot=slot)],
                   inner=6, inner_steps={"rd": 1})
            e.loop([isa.fma(0, 12, BROADCAST, AB, 2, delta=0, slot=slot, low=1)],
                   inner=6, inner_steps={"rd": 1, "element": 1},
                   outer=12, outer_steps={"ra": 1, "delta": 2})
            e.emit(isa.fma(0, 18, BROADCAST, XV, X_AX, delta=0, mode=MODE_X_ZERO, slot=slot,
                           low=1))
            for m in range(1, 12):
                e.emit(isa.fma(m, 18, BROADCAST, XV, X_AX, delta=2 * m, slot=slot, low=1))
            e.loop([isa.store(12, HS, H_G, slot=slot)], inner=6,
                   inner_steps={"ra": 1, "element": 1})
            e.emit(isa.store(18, HS, H_HAX, slot=slot))

    def build(self):
        self.init()
        self.front()
        self.update()
        self.fix()
        return self.e


def generate(lanes):
    return Generator(lanes).build()
