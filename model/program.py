import contextlib
import math

import isa
from isa import (AB, BROADCAST, CONST, DIVIDE, HS, INTERP, K_LIVE, K_SPARE, MW, NONE, P_LIVE,
                 P_SPARE, PARTNER, ROW, RN, SAMPLE, UV, WORK, XV)
from isa import MODE_RB_RD, MODE_RB_X, MODE_RB_ZERO, MODE_X_RB, MODE_X_X, MODE_X_ZERO

ONE = 31
ZERO = 30
STATES = 24
SENSORS = 12

# XV elements: state, own and partner entries of A, A x, Q in column order, own and next
# entries of Q
X_STATE, X_AOWN, X_APART, X_AX, X_Q0, X_Q1, X_QOWN, X_QNEXT = range(8)
# HS elements
H_G, H_HAX, H_YHAT, H_LOAD = 6, 12, 13, 15
# WORK rows 0 to 11: S and then C (elements 0 to 11), h (12 to 23, rigid then flexible)
W_H = 12
W_FLEX = 18


class Emitter:
    """Program tree of words, loops and repeat blocks, flattened with padding WAITs."""

    def __init__(self):
        self.root = []
        self.stack = [self.root]
        self.blocks = []
        self.keys = 0

    def key(self):
        self.keys += 1
        return self.keys

    def add(self, node):
        self.stack[-1].append(node)

    def emit(self, *items):
        for item in items:
            self.add(("word", self.key(), item))

    def label(self, name):
        self.add(("label", name))

    def step(self, name):
        self.add(("step", name))

    def jump(self, name):
        self.add(("jump", self.key(), name))

    def loop(self, body, inner=1, inner_steps=None, outer=1, outer_steps=None):
        """LOOP node; inner is the count as written, before any REPEAT adjustment."""
        adjusting = any(block[4] for block in self.blocks)
        if inner * outer == 1 and not adjusting:
            self.emit(*body)
            return
        self.add(("loop", self.key(), isa.loop_word(len(body), inner, outer, inner_steps,
                                                    outer_steps), list(body)))

    @contextlib.contextmanager
    def repeat(self, count, steps=None, adjust=0):
        node = ("repeat", self.key(), count, steps or {}, adjust, [])
        self.add(node)
        self.stack.append(node[5])
        self.blocks.append(node)
        yield node
        self.blocks.pop()
        self.stack.pop()

    def assemble(self, pads):
        """Words, the item key of every pc, and the first pc of every step."""
        words, keys, labels, steps = [], [], {}, []

        def flatten(nodes):
            for node in nodes:
                kind = node[0]
                if kind == "label":
                    labels[node[1]] = len(words)
                    continue
                if kind == "step":
                    steps.append((node[1], len(words)))
                    continue
                key = node[1]
                cycles = pads.get(key, 0)
                while cycles > 0:
                    words.append(isa.encode(isa.wait(min(cycles, 256))))
                    keys.append(key)
                    cycles -= 256
                if kind == "word":
                    words.append(isa.assemble(node[2]))
                    keys.append(key)
                elif kind == "jump":
                    words.append(("jump", node[2]))
                    keys.append(key)
                elif kind == "loop":
                    words.append(node[2])
                    keys.append(key)
                    for item in node[3]:
                        words.append(isa.assemble(item))
                        keys.append(key)
                else:
                    _, _, count, block_steps, adjust, children = node
                    at = len(words)
                    words.append(None)
                    keys.append(key)
                    flatten(children)
                    words[at] = isa.repeat_word(len(words) - at - 1, count, block_steps, adjust)

        flatten(self.root)
        wide = len(words) > isa.TABLE_WORDS
        for pc, word in enumerate(words):
            if isinstance(word, tuple):
                words[pc] = isa.encode(isa.jump(labels[word[1]], wide=wide))
        return words, keys, steps


def slots(rows, lanes):
    return math.ceil(rows / lanes)


class Generator:
    def __init__(self, lanes):
        self.lanes = lanes
        self.ns = slots(STATES, lanes)
        self.nh = slots(SENSORS, lanes)
        self.e = Emitter()

    # INIT

    def init(self):
        e = self.e
        e.step("init")
        e.emit(isa.load(ONE, ROW, CONST, 0, slot=7))
        e.emit(isa.fma(ONE, ZERO, ROW, CONST, 0, rb=ONE, mode=MODE_RB_X, neg=1, slot=7))

        # parity pattern, read back at relative element 0
        e.loop([isa.store(ZERO, WORK, 0), isa.store(ONE, WORK, 1)],
               inner=12, inner_steps={"element": 2}, outer=self.ns, outer_steps={"slot": 1})

        # own and partner entries of A and Q, and the rigid h next to the flexible one
        parity, coparity, own, partner, qown, qnext, rigid = 0, 1, 8, 9, 10, 11, 12
        with e.repeat(self.ns, {"slot": 1}):
            e.emit(isa.load(parity, ROW, WORK, 0, relative=1))
            e.emit(isa.fma(ONE, coparity, ROW, CONST, 0, rb=parity, mode=MODE_RB_X, neg=1))
            e.loop([isa.load(rigid, ROW, HS, 0)], inner=6, inner_steps={"rd": 1, "element": 1})
            e.emit(isa.fma(coparity, own, ROW, AB, 0, mode=MODE_X_ZERO),
                   isa.fma(coparity, partner, ROW, AB, 1, mode=MODE_X_ZERO),
                   isa.fma(coparity, qown, ROW, XV, X_Q0, mode=MODE_X_ZERO),
                   isa.fma(coparity, qnext, ROW, XV, X_Q1, mode=MODE_X_ZERO))
            e.loop([isa.store(rigid, WORK, W_H, low=1)], inner=6,
                   inner_steps={"ra": 1, "element": 1})
            e.emit(isa.fma(parity, own, ROW, AB, 1),
                   isa.fma(parity, partner, ROW, AB, 0),
                   isa.fma(parity, qown, ROW, XV, X_Q1))
            e.loop([isa.store(own, XV, X_AOWN), isa.store(qown, XV, X_QOWN)], inner=2,
                   inner_steps={"ra": 1, "element": 1})
        e.jump("update")

    # FRONT PATH

    def front(self):
        e = self.e
        ns = self.ns
        u, prior, predicted, innovation = 0, 6, 12, 18
        even, odd = 0, 12
        e.label("sample")
        e.step("wait")
        e.emit(isa.wait_strobe())
        e.step("front")

        # COMMANDS
        # Word 2 must have arrived before U_BAD is tested, so one command is read first. A
        # clean command vector is saved and a faulty one replaced by the last clean one.
        e.emit(isa.load(u, SAMPLE, CONST, 5, slot=7))
        e.emit(isa.skip(2, isa.U_BAD))
        e.loop([isa.bwrite(SAMPLE, UV, 0, 0, source_element=0)], inner=6,
               inner_steps={"element": 1})
        e.loop([isa.load(u, BROADCAST, UV, 0, delta=0, slot=7)], inner=6,
               inner_steps={"rd": 1, "element": 1})

        # PREDICTION
        # state slots s and s + nh next to sensor slot s
        half = self.nh
        assert self.ns <= 2 * half
        e.loop([isa.load(prior, ROW, XV, X_AX), isa.load(prior + half, ROW, XV, X_AX, slot=half),
                isa.load(predicted, ROW, HS, H_HAX)],
               inner=half, inner_steps={"rd": 1, "slot": 1})
        e.loop([isa.fma(u, prior, ROW, AB, 2), isa.fma(u, prior + half, ROW, AB, 2, slot=half),
                isa.fma(u, predicted, ROW, HS, H_G)],
               inner=half, inner_steps={"rd": 1, "slot": 1},
               outer=6, outer_steps={"ra": 1, "element": 1})
        e.loop([isa.load(innovation, SAMPLE, CONST, 6, slot=7)], inner=12,
               inner_steps={"rd": 1, "element": 1})
        e.loop([isa.store(predicted, HS, H_YHAT)], inner=ns, inner_steps={"ra": 1, "slot": 1})

        # x⁻ becomes the state if it is finite, and is replaced below by a finite x⁺
        e.emit(isa.skip(2, isa.LANE_BAD))
        e.loop([isa.store(prior, XV, X_STATE)], inner=ns, inner_steps={"ra": 1, "slot": 1})

        # INNOVATIONS
        e.loop([isa.fma(ONE, innovation, BROADCAST, HS, H_YHAT, delta=0, neg=1, slot=7)],
               inner=12, inner_steps={"rd": 1, "delta": 1})

        # CORRECTION, even and odd sensors in separate sums
        e.loop([isa.fma(innovation, even, ROW, K_LIVE, 0, rb=prior, mode=MODE_X_RB),
                isa.fma(innovation + 1, odd, ROW, K_LIVE, 1, mode=MODE_X_ZERO)],
               inner=ns, inner_steps={"rb": 1, "rd": 1, "slot": 1})
        e.loop([isa.fma(innovation + 2, even, ROW, K_LIVE, 2),
                isa.fma(innovation + 3, odd, ROW, K_LIVE, 3)],
               inner=ns, inner_steps={"rd": 1, "slot": 1},
               outer=5, outer_steps={"ra": 2, "element": 2})
        e.loop([isa.fma(ONE, even, NONE, XV, rb=odd, mode=MODE_RB_RD)],
               inner=ns, inner_steps={"rb": 1, "rd": 1, "slot": 1})
        e.emit(isa.skip(2, isa.LANE_BAD))
        e.loop([isa.store(even, XV, X_STATE)], inner=ns, inner_steps={"ra": 1, "slot": 1})

        # ESTIMATE
        e.step("estimate")
        e.loop([isa.out_value(0, XV, X_STATE, 0)], inner=STATES, inner_steps={"delta": 1})
        e.emit(isa.out_send(isa.U_BAD | isa.Y_BAD | isa.LANE_BAD | isa.DS_BAD))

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
        self.prior_covariance()
        self.prior_mirror()
        self.flexible()
        self.gain_products()
        self.sensor_rows()
        self.factor()
        self.substitutions()
        self.covariance()
        e.step("commit")
        e.emit(isa.skip(1, isa.LANE_BAD | isa.DS_BAD))
        e.emit(isa.flip(p=True, k=True))
        e.emit(isa.mark(6))
        e.emit(isa.clear_flags())
        e.jump("sample")

    def prior_covariance(self):
        """T = A P into registers, then P⁻ = T A' by column pairs, written over the T pairs.

        Pair b of P⁻ lands in the registers of T pair b-2, which the same loop iteration reads
        first. The first two pairs start ahead of the loop and the last two finish after it.
        """
        e = self.e
        own, partner = 28, 29
        t = 4
        e.step("prior")
        with e.repeat(self.ns, {"slot": 1}):
            e.emit(isa.load(own, ROW, XV, X_AOWN), isa.load(partner, ROW, XV, X_APART))
            e.loop([isa.fma(own, t, ROW, P_LIVE, 0, mode=MODE_X_ZERO)], inner=24,
                   inner_steps={"rd": 1, "element": 1})
            e.loop([isa.fma(partner, t, PARTNER, P_LIVE, 0)], inner=24,
                   inner_steps={"rd": 1, "element": 1})
            for b in (0, 1):
                e.emit(isa.fma(t + 2 * b, 2 * b, BROADCAST, AB, 0, delta=2 * b, mode=MODE_X_ZERO),
                       isa.fma(t + 2 * b, 2 * b + 1, BROADCAST, AB, 0, delta=2 * b + 1,
                               mode=MODE_X_ZERO))
            e.loop([isa.fma(t + 1, 0, BROADCAST, AB, 1, delta=0),
                    isa.fma(t + 1, 1, BROADCAST, AB, 1, delta=1),
                    isa.fma(t + 4, 4, BROADCAST, AB, 0, delta=4, mode=MODE_X_ZERO),
                    isa.fma(t + 4, 5, BROADCAST, AB, 0, delta=5, mode=MODE_X_ZERO)],
                   inner=10, inner_steps={"ra": 2, "rd": 2, "delta": 2})
            for b in (10, 11):
                e.emit(isa.fma(t + 2 * b + 1, 2 * b, BROADCAST, AB, 1, delta=2 * b),
                       isa.fma(t + 2 * b + 1, 2 * b + 1, BROADCAST, AB, 1, delta=2 * b + 1))
            e.loop([isa.store(0, P_SPARE, 0)], inner=24, inner_steps={"ra": 1, "element": 1})

            # Q on the own 2x2 block at relative elements 0 and 1, and A x
            e.emit(isa.load(0, ROW, P_SPARE, 0, relative=1),
                   isa.load(1, ROW, P_SPARE, 1, relative=1),
                   isa.fma(own, 2, ROW, XV, X_STATE, mode=MODE_X_ZERO),
                   isa.fma(ONE, 0, ROW, XV, X_QOWN),
                   isa.fma(ONE, 1, ROW, XV, X_QNEXT))
            e.emit(isa.fma(partner, 2, PARTNER, XV, X_STATE))
            e.emit(isa.store(0, P_SPARE, 0, relative=1),
                   isa.store(1, P_SPARE, 1, relative=1),
                   isa.store(2, XV, X_AX))

    def prior_mirror(self):
        """Lower half of P⁻ copied from the rows above."""
        e = self.e
        e.step("prior mirror")
        with e.repeat(self.ns, {"slot": 1}):
            e.loop([isa.load(0, ROW, P_SPARE, 0, delta=13, relative=1)], inner=11,
                   inner_steps={"rd": 1, "delta": 1})
            e.loop([isa.store(0, P_SPARE, 13, relative=1)], inner=11,
                   inner_steps={"ra": 1, "element": 1})

    def flexible(self):
        """Flexible entries of h from the interpolator into WORK rows 0 to 11."""
        e = self.e
        e.step("output matrix")
        e.loop([isa.bwrite(INTERP, WORK, 0, W_FLEX)], inner=6, inner_steps={"element": 1},
               outer=SENSORS, outer_steps={"delta": 1})

    def gain_products(self):
        """M = P⁻ H'."""
        e = self.e
        e.step("M")
        with e.repeat(self.ns, {"slot": 1}):
            e.loop([isa.load(0, ROW, P_SPARE, 0)], inner=12, inner_steps={"rd": 1, "element": 2})
            e.loop([isa.fma(0, 12, BROADCAST, WORK, W_H, delta=0, mode=MODE_X_ZERO)], inner=12,
                   inner_steps={"rd": 1, "delta": 1})
            e.loop([isa.fma(1, 12, BROADCAST, WORK, W_H + 1, delta=0)], inner=12,
                   inner_steps={"rd": 1, "delta": 1}, outer=11,
                   outer_steps={"ra": 1, "element": 1})
            e.loop([isa.store(12, MW, 0)], inner=12, inner_steps={"ra": 1, "element": 1})

    def sensor_rows(self):
        """S = H M + R with its diagonal loaded, then G = H B and HAx = H A x, per sensor row.

        Each diagonal entry of S is raised by S_LOAD (element H_LOAD of the row's HS entry,
        2^-18) times itself. That is well above the rounding of S and of its factor, which
        exceeds R once P⁻ is over about 1e7 times R, so the factor's pivots stay above
        PIVOT_FLOOR after a stiff start. G and HAx share the block and its h registers and
        take the S registers once they are stored.
        """
        e = self.e
        h, acc, g, load, diagonal = 0, 12, 12, 25, 24
        e.step("S, G and HAx")
        with e.repeat(self.nh, {"slot": 1}):
            e.loop([isa.load(h, ROW, WORK, W_H, low=1)], inner=12,
                   inner_steps={"rd": 1, "element": 1})
            e.loop([isa.load(acc, ROW, RN, 0)], inner=12, inner_steps={"rd": 1, "element": 1})
            e.emit(isa.load(load, ROW, HS, H_LOAD, low=1))
            e.loop([isa.fma(h, acc, BROADCAST, MW, 0, delta=0, low=1)], inner=12,
                   inner_steps={"rd": 1, "element": 1}, outer=12,
                   outer_steps={"ra": 1, "delta": 2})
            e.loop([isa.store(acc, WORK, 0, low=1)], inner=12, inner_steps={"ra": 1, "element": 1})
            e.emit(isa.fma(load, diagonal, ROW, WORK, 0, relative=1, mode=MODE_X_X, low=1))
            self.predictions(h, g)
            e.emit(isa.store(diagonal, WORK, 0, relative=1, low=1))
            e.loop([isa.store(g, HS, H_G)], inner=7, inner_steps={"ra": 1, "element": 1})

    def factor(self):
        """Cholesky factor of S in WORK rows 0 to 11, by columns.

        Pass j scales column j by r_j = 1/C[j][j] and updates the later columns of every sensor
        row. Rows above j only touch their upper triangle, which nothing reads. Every lane
        forms the pivot of column j+1 for the divide unit and stores it at element j+1 of
        K_SPARE rows 0 to LANES-1, where r_j+1 replaces it once known.
        """
        e = self.e
        nh = self.nh
        recip = 14
        e.step("factor")

        # first pivot
        e.emit(isa.ds(isa.DS_SQRT, WORK, 0, 0))
        e.emit(isa.bwrite(DIVIDE, K_SPARE, 0, 0))
        e.emit(isa.ds(isa.DS_RECIP, K_SPARE, 0, 0))

        # Rows of the first slot are all factored from pass LANES-1 on, so the later passes
        # leave that slot out.
        phases = [(0, SENSORS - 1, 0)]
        if nh > 1 and self.lanes < SENSORS - 1:
            phases = [(0, self.lanes - 1, 0), (self.lanes - 1, SENSORS - self.lanes, 1)]
        for first, count, live in phases:
            self.factor_passes(first, count, live)

        # last reciprocal, read only from row 23
        e.emit(isa.load(recip, DIVIDE, slot=7))
        e.emit(isa.store(recip, WORK, SENSORS - 1, slot=(STATES - 1) // self.lanes))

    def factor_passes(self, first, count, live):
        """Passes first to first+count-1 of the factor, updating slots live and up."""
        e = self.e
        nh = self.nh
        column, pivot, scaled, recip, own, temp = 1, 12, 13, 14, 15, 18
        j = first
        n = SENSORS - 1 - j
        with e.repeat(count, {"element": 1, "rb": 1}, adjust=-1):
            # column j and the diagonal from rows 11 down to j+1 (the last diagonal stays),
            # loaded while the reciprocal finishes, then column j scaled
            e.loop([isa.load(column + 10, BROADCAST, WORK, j, delta=11, slot=7)], inner=n,
                   inner_steps={"rd": -1, "delta": -1})
            e.loop([isa.load(pivot, BROADCAST, WORK, j + 1, delta=11, slot=7)], inner=n,
                   inner_steps={"delta": -1})
            e.emit(isa.load(recip, DIVIDE, slot=7))
            e.emit(isa.fma(recip, scaled, NONE, WORK, rb=column + j, mode=MODE_RB_ZERO, slot=7))
            e.loop([isa.fma(column + 10, column + 10, DIVIDE, slot=7, mode=MODE_X_ZERO)],
                   inner=n, inner_steps={"ra": -1, "rd": -1})

            # column j of C for the sensor rows, and the next pivot to the divide unit
            for slot in range(live, nh):
                e.emit(isa.fma(recip, own + slot, ROW, WORK, j, mode=MODE_X_ZERO, slot=slot,
                               low=1))
            stores = self.recip_stores(recip, j)
            e.emit(*stores[:2])
            e.emit(isa.fma(scaled, pivot, NONE, WORK, rb=column + j, mode=MODE_RB_RD, neg=1,
                           slot=7))
            e.emit(*stores[2:])
            e.emit(isa.store(pivot, K_SPARE, j + 1, slot=7))
            e.emit(isa.ds(isa.DS_SQRT, K_SPARE, j + 1, 0))

            # later columns of every live sensor row, a slot a pass, and column j kept as
            # C[i][j] r_j for the substitutions
            with e.repeat(nh - live, {"slot": 1, "ra": 1, "rd": 1}):
                e.loop([isa.fma(own + live, temp + live, ROW, WORK, j + 1, rb=column + j,
                                mode=MODE_RB_X, neg=1, slot=live, low=1)],
                       inner=n, inner_steps={"rb": 1, "rd": 1, "element": 1})
                e.emit(isa.fma(own + live, own + live, BROADCAST, WORK, j, delta=12,
                               mode=MODE_X_ZERO, slot=live, low=1))
                e.loop([isa.store(temp + live, WORK, j + 1, slot=live, low=1)], inner=n,
                       inner_steps={"ra": 1, "element": 1})
                e.emit(isa.store(own + live, WORK, j, slot=live, low=1))

            e.emit(isa.bwrite(DIVIDE, K_SPARE, 0, j + 1))
            e.emit(isa.ds(isa.DS_RECIP, K_SPARE, j + 1, 0))

    def recip_stores(self, register, element):
        """r_j to element j of WORK rows 12 to 23, every slot that holds them.

        Rows below 12 that share a slot take the value too, and the own-column store of the
        same pass then puts L back there.
        """
        first, last = 12 // self.lanes, (STATES - 1) // self.lanes
        return [isa.store(register, WORK, element, slot=slot) for slot in range(first, last + 1)]

    def substitutions(self):
        """W = M C⁻ᵀ and K = W C⁻¹, two rows in registers.

        The factor leaves L[i][j] = C[i][j] r_j below the diagonal, with r_j in WORK row 12+j,
        so no elimination waits for a scaled value. The forward pass runs on unscaled values
        and scales W at the end. The backward pass scales W by r_j once more first, which
        makes each value final as soon as its eliminations are done.
        """
        e = self.e
        a, b = 0, 12
        e.step("substitutions")
        with e.repeat(math.ceil(self.ns / 2), {"slot": 2}):
            e.loop([isa.load(a, ROW, MW, 0), isa.load(b, ROW, MW, 0, slot=1)], inner=12,
                   inner_steps={"rd": 1, "element": 1})
            with e.repeat(SENSORS - 1, {"ra": 1, "rd": 1, "element": 1, "delta": 1}, adjust=-1):
                e.loop([isa.fma(a, a + 1, BROADCAST, WORK, 0, delta=1, neg=1),
                        isa.fma(b, b + 1, BROADCAST, WORK, 0, delta=1, neg=1, slot=1)],
                       inner=11, inner_steps={"rd": 1, "delta": 1})
            self.scale_rows(a, b)
            e.loop([isa.store(a, MW, 0), isa.store(b, MW, 0, slot=1)], inner=12,
                   inner_steps={"ra": 1, "element": 1})
            e.loop([isa.fma(a + 11, a + 11, BROADCAST, WORK, 11, delta=23, mode=MODE_X_ZERO),
                    isa.fma(b + 11, b + 11, BROADCAST, WORK, 11, delta=23, mode=MODE_X_ZERO,
                            slot=1)],
                   inner=12, inner_steps={"ra": -1, "rd": -1, "element": -1, "delta": -1})
            with e.repeat(SENSORS - 1, {"ra": -1, "rd": -1, "element": -1, "delta": -1},
                          adjust=-1):
                e.loop([isa.fma(a + 11, a + 10, BROADCAST, WORK, 10, delta=11, neg=1),
                        isa.fma(b + 11, b + 10, BROADCAST, WORK, 10, delta=11, neg=1, slot=1)],
                       inner=11, inner_steps={"rd": -1, "element": -1})
            e.loop([isa.store(a, K_SPARE, 0), isa.store(b, K_SPARE, 0, slot=1)], inner=12,
                   inner_steps={"ra": 1, "element": 1})

    def scale_rows(self, a, b):
        self.e.loop([isa.fma(a, a, BROADCAST, WORK, 0, delta=12, mode=MODE_X_ZERO),
                     isa.fma(b, b, BROADCAST, WORK, 0, delta=12, mode=MODE_X_ZERO, slot=1)],
                    inner=12, inner_steps={"ra": 1, "rd": 1, "element": 1, "delta": 1})

    def covariance(self):
        """P = P⁻ − W W' on the upper half, raised to DIAG_FLOOR on the diagonal, then mirrored."""
        e = self.e
        w, acc, mirror = 0, 12, 0
        e.step("covariance")
        with e.repeat(self.ns, {"slot": 1}):
            e.loop([isa.load(w, ROW, MW, 0)], inner=12, inner_steps={"rd": 1, "element": 1})
            e.loop([isa.load(acc, ROW, P_SPARE, 0, relative=1)], inner=13,
                   inner_steps={"rd": 1, "element": 1})
            e.loop([isa.fma(w, acc, ROW, MW, 0, delta=0, neg=1)], inner=13,
                   inner_steps={"rd": 1, "delta": 1}, outer=12,
                   outer_steps={"ra": 1, "element": 1})
            e.emit(isa.fmax(acc, acc, ROW, CONST, 1))
            e.loop([isa.store(acc + 1, P_SPARE, 1, relative=1)], inner=12,
                   inner_steps={"ra": 1, "element": 1})
            e.emit(isa.store(acc, P_SPARE, 0, relative=1))
        e.step("covariance mirror")
        with e.repeat(self.ns, {"slot": 1}):
            e.loop([isa.load(mirror, ROW, P_SPARE, 0, delta=13, relative=1)], inner=11,
                   inner_steps={"rd": 1, "delta": 1})
            e.loop([isa.store(mirror, P_SPARE, 13, relative=1)], inner=11,
                   inner_steps={"ra": 1, "element": 1})

    def predictions(self, h, g):
        """G = H B into registers g to g+5 and HAx = H A x into g+6, from h in h to h+11.

        Each loop pass forms G columns k, k+2 and k+4 and a copy of HAx. Only the copy that
        reads element X_AX is kept; the other reads the finite entry after it in XV.
        """
        e = self.e
        hax = g + 6
        for first, step in ((True, None), (False, {"ra": 1, "delta": 2})):
            m = 0 if first else 1
            mode = {"mode": MODE_X_ZERO} if first else {}
            body = [isa.fma(h + m, g + k, BROADCAST, AB, 2 + k, delta=2 * m, low=1, **mode)
                    for k in (0, 2, 4)]
            body.append(isa.fma(h + m, hax, BROADCAST, XV, X_AX, delta=2 * m, low=1, **mode))
            e.loop(body, inner=2, inner_steps={"rd": 1, "element": 1},
                   outer=1 if first else 11, outer_steps=step)

    def build(self):
        self.init()
        self.front()
        self.update()
        return self.e


def generate(lanes):
    return Generator(lanes).build()
