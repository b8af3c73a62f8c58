import math
from dataclasses import replace

import fp32
import isa

NUM_BANKS = 8
BANK_WORDS = 256
MAP_MACROS = 3
SENSORS = 12
STATES = 24
SAMPLE_WORDS = 9
INTERP_RESULTS = 72
REGISTERS = 32

# PIPELINE
BANK_STAGE = 6
LANE_STAGE = 8
DS_LATENCY = 20
FMA_TO_USE = 6
FMA_TO_STORE = 10
LOAD_TO_STORE = 5
FMA_TO_FLAG = 15
DS_TO_FLAG = 30
SEND_WORDS = 12

# HOST REGISTERS
LANES_REGISTER = 0x00C
COPY_SELECT = 0x010
LAST_UPDATE_CYCLES = 0x014
LAST_SAMPLE_CYCLES = 0x018
PIVOT_FLOOR = 0x028
GRID_SCALE_X = 0x030
GRID_SCALE_Y = 0x034
GRID_OFFSET_X = 0x038
GRID_OFFSET_Y = 0x03C
SENSOR_X = 0x040
SENSOR_Y = 0x080
BANK_WINDOW = 0x1000
MAP_WINDOW = 0x5000
SCHEDULE_WINDOW = 0x6800
WRITABLE_REGISTERS = ([PIVOT_FLOOR, GRID_SCALE_X, GRID_SCALE_Y, GRID_OFFSET_X, GRID_OFFSET_Y]
                      + [SENSOR_X + 4 * s for s in range(SENSORS)]
                      + [SENSOR_Y + 4 * s for s in range(SENSORS)])

# REGION TABLE: id -> (base, other copy's base or None, stride, rows)
REGIONS = {
    isa.P_LIVE: (0, 36, 12, 24),
    isa.P_SPARE: (36, 0, 12, 24),
    isa.WORK: (72, None, 12, 24),
    isa.K_LIVE: (108, 126, 6, 24),
    isa.K_SPARE: (126, 108, 6, 24),
    isa.MW: (144, None, 6, 24),
    isa.SC: (162, None, 6, 12),
    isa.RN: (174, None, 6, 12),
    isa.HS: (186, None, 8, 12),
    isa.AB: (202, None, 4, 24),
    isa.XV: (214, None, 4, 24),
    isa.UV: (226, None, 4, 8),
    isa.CONST: (230, None, 1, 24),
}


class ScheduleError(Exception):
    """The program breaks a rule of the pipeline or the instruction set."""


class Machine:
    def __init__(self, lanes, program, interp_cycles=500, send_latency=20, word_gap=1,
                 period=7750, pad=False, table_words=isa.TABLE_WORDS):
        if not 4 <= lanes <= 12:
            raise ValueError("LANES must be 4 to 12")
        self.lanes = lanes
        self.program = list(program)
        if len(self.program) > table_words:
            raise ScheduleError("program of %d words" % len(self.program))
        self.pad = pad
        self.table_words = table_words
        self.redirect_bubbles = 3
        self.blocks = []
        self.padding = {}
        self.loop_depth = 0
        self.interp_cycles = interp_cycles
        self.send_latency = send_latency
        self.word_gap = word_gap
        self.period = period
        self.phases = 2 if lanes > 8 else 1
        self.rows_known = {}             # lane rows and issue cycles of each operation
        self.cycles_known = {}

        # STATE
        self.bank = [[[0, 0] for _ in range(BANK_WORDS)] for _ in range(NUM_BANKS)]
        self.bank_known = [[[False, False] for _ in range(BANK_WORDS)] for _ in range(NUM_BANKS)]
        self.bank_written = [[[False, False] for _ in range(BANK_WORDS)] for _ in range(NUM_BANKS)]
        self.maps = [[[0, 0] for _ in range(BANK_WORDS)] for _ in range(MAP_MACROS)]
        self.maps_known = [[[False, False] for _ in range(BANK_WORDS)] for _ in range(MAP_MACROS)]
        self.bank_reads = set()
        self.map_reads = set()
        self.host = {address: 0 for address in WRITABLE_REGISTERS}
        self.host_known = {address: False for address in WRITABLE_REGISTERS}
        self.p_copy = 0
        self.k_copy = 0
        self.regs = [[0] * REGISTERS for _ in range(lanes)]
        self.regs_known = [[False] * REGISTERS for _ in range(lanes)]
        self.lane_bad = False
        self.ds_bad = False
        self.clamped = False
        self.flips = 0
        self.divide_result = None
        self.interp_results = [None] * INTERP_RESULTS
        self.position_x = None
        self.position_y = None
        self.estimate = [None] * STATES

        # TIMING
        self.now = 0
        self.fma_written = [[-10 ** 9] * REGISTERS for _ in range(lanes)]
        self.load_written = [[-10 ** 9] * REGISTERS for _ in range(lanes)]
        self.last_fma = -10 ** 9
        self.last_ds = -10 ** 9
        self.last_send = -10 ** 9
        self.interp_ready = -10 ** 9
        self.update_start = None
        self.last_update_cycles = 0
        self.last_sample_cycles = 0
        self.update_cycles = []
        self.pc_first = {}
        self.profiles = []

        # SAMPLE INPUT
        self.samples = []
        self.sample_index = -1
        self.sample_values = None
        self.word_arrival = None
        self.strobe_cycle = None
        self.outputs = []
        self.latencies = []
        self.sample_cycles = []
        self.first_wait = None
        self.halted = False
        self.pc = 0
        self.executed = 0

    # HOST PORT

    def host_write(self, address, data):
        data &= 0xFFFFFFFF
        if BANK_WINDOW <= address < MAP_WINDOW:
            offset = address - BANK_WINDOW
            bank, rest = divmod(offset, 0x800)
            word, half = divmod(rest, 8)
            self.bank[bank][word][half // 4] = data
            self.bank_known[bank][word][half // 4] = True
        elif MAP_WINDOW <= address < MAP_WINDOW + MAP_MACROS * 0x800:
            offset = address - MAP_WINDOW
            macro, rest = divmod(offset, 0x800)
            word, half = divmod(rest, 8)
            self.maps[macro][word][half // 4] = data
            self.maps_known[macro][word][half // 4] = True
        elif SCHEDULE_WINDOW <= address < SCHEDULE_WINDOW + 8 * isa.TABLE_WORDS:
            word, half = divmod(address - SCHEDULE_WINDOW, 8)
            while len(self.program) <= word:
                self.program.append(0)
            if half == 0:
                self.program[word] = (self.program[word] & ~0xFFFFFFFF) | data
            else:
                self.program[word] = (self.program[word] & 0xFFFFFFFF) | (data & 0xFFFF) << 32
        elif address in self.host:
            self.host[address] = data
            self.host_known[address] = True
        else:
            raise ValueError("no writable register at %#x" % address)

    def host_read(self, address):
        if BANK_WINDOW <= address < MAP_WINDOW:
            bank, rest = divmod(address - BANK_WINDOW, 0x800)
            word, half = divmod(rest, 8)
            return self.bank[bank][word][half // 4]
        if address == COPY_SELECT:
            return self.p_copy | self.k_copy << 1
        if address == LANES_REGISTER:
            return self.lanes
        if address == LAST_UPDATE_CYCLES:
            return self.last_update_cycles
        if address in self.host:
            return self.host[address]
        raise ValueError("read of %#x is not modelled" % address)

    # ADDRESSES

    def region_base(self, region):
        region = min(region, isa.CONST)
        base, other, stride, rows = REGIONS[region]
        if region in (isa.P_LIVE, isa.P_SPARE) and self.p_copy:
            base = other
        if region in (isa.K_LIVE, isa.K_SPARE) and self.k_copy:
            base = other
        return base, stride, rows

    def region_rows(self, region):
        return REGIONS[min(region, isa.CONST)][3]

    def locate(self, region, row, element):
        base, stride, rows = self.region_base(region)
        if not 0 <= row < rows:
            raise ScheduleError("row %d outside region %d" % (row, region))
        if element >= 2 * stride:
            raise ScheduleError("element %d outside a row of region %d" % (element, region))
        return row % NUM_BANKS, base + (row // NUM_BANKS) * stride + element // 2, element & 1

    def read_half(self, bank, word, half):
        if not self.bank_written[bank][word][half]:
            if not self.bank_known[bank][word][half]:
                raise ScheduleError("read of undefined bank %d word %d half %d at pc %d"
                                    % (bank, word, half, self.pc))
            self.bank_reads.add((bank, word, half))
        return self.bank[bank][word][half]

    def write_half(self, bank, word, half, value):
        self.bank[bank][word][half] = value & 0xFFFFFFFF
        self.bank_written[bank][word][half] = True

    # SAMPLE INPUT

    def sample_flags(self, cycle):
        flags = 0
        if self.sample_values is None:
            return 0
        for index, value in enumerate(self.sample_values):
            if self.word_arrival[index // 2] < cycle and fp32.is_nonfinite(value):
                flags |= isa.U_BAD if index < 6 else isa.Y_BAD
        return flags

    def condition_holds(self, bits, cycle):
        mask = (bits >> 4) & 0xF
        flags = self.sample_flags(cycle)
        flags |= isa.LANE_BAD if self.lane_bad else 0
        flags |= isa.DS_BAD if self.ds_bad else 0
        holds = (flags & mask) != 0
        return not holds if bits >> 11 & 1 else holds

    # OPERAND FETCH

    def lane_rows(self, ins):
        """(lane, row, cycle) for every active lane of a lane operation, where cycle is the
        issue cycle of the operation in which the lane takes part, from 0: its phase, or the
        extra cycle of a split read."""
        known = self.rows_known.get(ins)
        if known is not None:
            return known
        active = self.phase_rows(ins)
        cycles = self.phases
        if self.split(ins, active):
            # The extra cycle follows the phases and takes the lanes of phase 0 whose source
            # row is 8 or above.
            rows = self.region_rows(ins.region)
            active = [(lane, row, self.phases if phase == 0 and (row + ins.delta) % rows >= 8
                       else phase) for lane, row, phase in active]
            cycles += 1
        self.rows_known[ins] = active
        self.cycles_known[ins] = cycles
        return active

    def phase_rows(self, ins):
        """(lane, row, phase) for every active lane of a lane operation."""
        rows = self.region_rows(ins.region)
        active = []
        for lane in range(self.lanes):
            if ins.slot == 7:
                row = lane
            else:
                row = lane + self.lanes * ins.slot
            # With slot 7 every lane is active; an access that needs its row then fails in
            # locate() when the row is outside the region.
            ok = ins.slot == 7 or (row < rows and not (ins.low and row >= 12))
            if ok:
                active.append((lane, row, 1 if lane >= 8 else 0))
        return active

    def split(self, ins, active):
        """True for a row read (source 1) in which two active lanes of one phase need two
        rows of one bank. Since 24 and 8 are multiples of the eight banks, only a 12-row
        region's wrap does that, with five lanes or more in the phase."""
        if ins.kind == isa.STORE or ins.source != isa.ROW:
            return False
        rows = self.region_rows(ins.region)
        seen = set()
        for lane, row, phase in active:
            key = (phase, (row + ins.delta) % rows % NUM_BANKS)
            if key in seen:
                return True
            seen.add(key)
        return False

    def issue_cycles(self, ins):
        """Issue cycles of a lane operation: one a phase, and one more for a split read."""
        if ins not in self.cycles_known:
            self.lane_rows(ins)
        return self.cycles_known[ins]

    def effective_element(self, ins, row):
        # relative applies to sources 1 and 2 and to STORE; a broadcast read (source 3)
        # gives every lane the one word of row delta, element as given
        if ins.relative and ins.source != isa.BROADCAST:
            return (row + ins.element) % STATES
        return ins.element

    def fetch(self, ins, row, cycle, ports):
        """The selected half of the operand word for one lane, None for source 0 and +0 for
        the reserved source 7."""
        source = ins.source
        if source == isa.NONE:
            return None
        if source in (isa.ROW, isa.PARTNER, isa.BROADCAST):
            rows = self.region_rows(ins.region)
            if source == isa.ROW:
                target = (row + ins.delta) % rows
            elif source == isa.PARTNER:
                target = row ^ 1
            else:
                target = ins.delta
            element = self.effective_element(ins, row)
            bank, word, half = self.locate(ins.region, target, element)
            if ports is not None:
                previous = ports.get(bank)
                if previous is not None and previous != word:
                    raise ScheduleError("bank %d conflict at pc %d" % (bank, self.pc))
                ports[bank] = word
            return self.read_half(bank, word, half)
        if source == isa.SAMPLE:
            return self.sample_value(ins.element, cycle)
        if source == isa.DIVIDE:
            if self.divide_result is None:
                raise ScheduleError("divide result read before any DS at pc %d" % self.pc)
            return self.divide_result
        if source == isa.INTERP:
            index = 6 * ins.delta + ins.element
            if index >= INTERP_RESULTS or self.interp_results[index] is None:
                raise ScheduleError("interpolator result %d not available at pc %d"
                                    % (index, self.pc))
            return self.interp_results[index]
        return 0

    def sample_value(self, index, cycle):
        if self.sample_values is None or index >= 18:
            raise ScheduleError("sample value %d read outside a sample at pc %d"
                                % (index, self.pc))
        if self.word_arrival[index // 2] >= cycle:
            raise ScheduleError("sample value %d read before it arrived" % index)
        return self.sample_values[index]

    # STALLS

    def earliest(self, ins):
        """First cycle at which the instruction may issue."""
        cycle = self.now
        sources = []
        if ins.kind != isa.CONTROL:
            sources.append((ins.source, ins.element))
        elif ins.op == isa.BWRITE:
            sources.append((ins.low_bits & 7, ins.element))
        for source, element in sources:
            if source == isa.SAMPLE:
                if self.sample_values is None or element >= 18:
                    raise ScheduleError("sample read outside a sample at pc %d" % self.pc)
                cycle = max(cycle, self.word_arrival[element // 2] + 1)
            elif source == isa.DIVIDE:
                cycle = max(cycle, self.last_ds + DS_LATENCY)
            elif source == isa.INTERP:
                cycle = max(cycle, self.interp_ready)
        if ins.kind == isa.CONTROL:
            if ins.op == isa.DS:
                cycle = max(cycle, self.last_ds + DS_LATENCY)
            elif ins.op == isa.OUT_SEND:
                cycle = max(cycle, self.last_send + SEND_WORDS)
            elif ins.op in (isa.POSITION, isa.INTERPOLATE):
                cycle = max(cycle, self.interp_ready)
        return cycle

    # DISTANCE RULES

    def registers_read(self, ins):
        """(register, distance after an FMA write) pairs read by a lane operation."""
        if ins.kind == isa.STORE:
            return [(ins.ra, FMA_TO_STORE)]
        if ins.kind == isa.LOAD:
            return []
        reads = [ins.ra]
        if ins.mode in (2, 3, 4, 5):
            reads.append(ins.rb)
        if ins.mode in (1, 4):
            reads.append(ins.rd)
        return [(register, FMA_TO_USE) for register in reads]

    def hazard_cycle(self, ins, cycle):
        """Earliest issue cycle that keeps every distance of the pipeline table."""
        need = cycle
        self.producer = -10 ** 9
        if ins.kind == isa.CONTROL:
            bits = ins.low_bits
            mask = (bits >> 4) & 0xF if ins.op in (isa.SKIP, isa.OUT_SEND) else 0
            if ins.op == isa.CLEAR_FLAGS:
                mask = isa.LANE_BAD | isa.DS_BAD
            pairs = []
            if mask & isa.LANE_BAD:
                pairs.append((self.last_fma, FMA_TO_FLAG))
            if mask & isa.DS_BAD:
                pairs.append((self.last_ds, DS_TO_FLAG))
            if ins.op == isa.OUT_VALUE:
                pairs.append((self.last_send, SEND_WORDS))
            for produced, distance in pairs:
                if produced + distance > need:
                    need = produced + distance
                    self.producer = produced
            return need
        # A distance counts from the issue cycle in which the lane takes part.
        for lane, row, late in self.lane_rows(ins):
            pairs = [(self.fma_written[lane][register], distance)
                     for register, distance in self.registers_read(ins)]
            if ins.kind == isa.STORE:
                pairs.append((self.load_written[lane][ins.ra], LOAD_TO_STORE))
            if ins.kind == isa.LOAD:
                pairs.append((self.fma_written[lane][ins.rd], FMA_TO_USE))
            for produced, distance in pairs:
                if produced + distance - late > need:
                    need = produced + distance - late
                    self.producer = produced
        return need

    def schedule(self, ins, cycle):
        need = self.hazard_cycle(ins, cycle)
        if need > cycle:
            inside = self.loop_depth and self.producer >= self.loop_start
            if not self.pad or inside:
                raise ScheduleError("%s at pc %d issues at %d but its operands allow %d"
                                    % (ins.name, self.pc, cycle, need))
            where = self.loop_pc if self.loop_depth else self.pc
            self.padding[where] = max(self.padding.get(where, 0), need - cycle)
        return need

    # LANE OPERATIONS

    def check_read(self, lane, register, cycle, distance):
        if not self.regs_known[lane][register]:
            raise ScheduleError("lane %d reads undefined r%d at pc %d" % (lane, register, self.pc))

    def lane_operation(self, ins, cycle):
        if ins.kind == isa.STORE and ins.source:
            raise ScheduleError("STORE with a source at pc %d" % self.pc)
        # bank ports of each issue cycle of the operation
        ports = {}
        broadcast = ins.source in (isa.BROADCAST,)
        results = []
        for lane, row, late in self.lane_rows(ins):
            at = cycle + late
            if ins.kind == isa.STORE:
                self.check_read(lane, ins.ra, at, FMA_TO_STORE)
                element = self.effective_element(ins, row)
                bank, word, half = self.locate(ins.region, row, element)
                previous = ports.setdefault(late, {}).get(bank)
                if previous is not None:
                    raise ScheduleError("bank %d written twice at pc %d" % (bank, self.pc))
                ports[late][bank] = word
                results.append((lane, at, (bank, word, half, self.regs[lane][ins.ra])))
                continue
            x = self.fetch(ins, row, at, None if broadcast else ports.setdefault(late, {}))
            if ins.kind == isa.LOAD:
                if x is None:
                    raise ScheduleError("LOAD without an operand at pc %d" % self.pc)
                results.append((lane, at, x))
                continue
            results.append((lane, at, self.fma_lane(ins, lane, at, x)))

        # write back in program order
        for lane, at, value in results:
            if ins.kind == isa.STORE:
                bank, word, half, data = value
                self.write_half(bank, word, half, data)
            elif ins.kind == isa.LOAD:
                self.regs[lane][ins.rd] = value
                self.regs_known[lane][ins.rd] = True
                self.load_written[lane][ins.rd] = at
            else:
                self.regs[lane][ins.rd] = value
                self.regs_known[lane][ins.rd] = True
                self.fma_written[lane][ins.rd] = at
                if fp32.is_nonfinite(value):
                    self.lane_bad = True
        if ins.kind == isa.FMA:
            self.last_fma = cycle + self.issue_cycles(ins) - 1

    def fma_lane(self, ins, lane, at, x):
        regs = self.regs[lane]
        mode = ins.mode
        self.check_read(lane, ins.ra, at, FMA_TO_USE)
        a = regs[ins.ra]
        if mode in (0, 1, 2, 5, 6, 7) and x is None:
            raise ScheduleError("FMA mode %d without an operand at pc %d" % (mode, self.pc))
        if mode == isa.MODE_MAX:
            a = fp32.flush(a)
            x = fp32.flush(x)
            if fp32.is_nan(a) or fp32.is_nan(x):
                return fp32.QNAN
            if fp32.b2f(x) > fp32.b2f(a):
                self.clamped = True
                return x
            return a
        if mode in (0, 1, 2, 6):
            b = x
        else:
            self.check_read(lane, ins.rb, at, FMA_TO_USE)
            b = regs[ins.rb]
        if mode in (0, 3):
            c = 0
        elif mode in (1, 4):
            self.check_read(lane, ins.rd, at, FMA_TO_USE)
            c = regs[ins.rd]
        elif mode == 2:
            self.check_read(lane, ins.rb, at, FMA_TO_USE)
            c = regs[ins.rb]
        else:
            c = x
        return fp32.fma(a, b, c, bool(ins.neg))

    # CONTROL OPERATIONS

    def control_read(self, ins, cycle):
        if ins.relative:
            raise ScheduleError("relative control read at pc %d" % self.pc)
        bank, word, half = self.locate(ins.region, ins.delta, ins.element)
        return self.read_half(bank, word, half)

    def bwrite_value(self, ins, cycle):
        source = ins.low_bits & 7
        if source == isa.SAMPLE:
            return self.sample_value(ins.element, cycle)
        if source == isa.DIVIDE:
            if self.divide_result is None:
                raise ScheduleError("BWRITE of an empty divide unit at pc %d" % self.pc)
            return self.divide_result
        if source == isa.INTERP:
            index = 6 * ins.delta + ins.element
            if index >= INTERP_RESULTS or self.interp_results[index] is None:
                raise ScheduleError("BWRITE of a missing interpolator result at pc %d" % self.pc)
            return self.interp_results[index]
        raise ScheduleError("BWRITE source %d at pc %d" % (source, self.pc))

    def control_operation(self, ins, cycle):
        op = ins.op
        bits = ins.low_bits
        if op == isa.NOP:
            return
        if op == isa.CLEAR_FLAGS:
            self.lane_bad = False
            self.ds_bad = False
        elif op == isa.FLIP:
            self.flips += 1
            if bits & 1:
                self.p_copy ^= 1
            if bits & 2:
                self.k_copy ^= 1
        elif op == isa.DS:
            x = self.control_read(ins, cycle)
            if bits & 3 == isa.DS_RECIP:
                result = fp32.recip(x)
            elif bits & 3 == isa.DS_SQRT:
                result, clamped = fp32.sqrt_clamp(x, self.host[PIVOT_FLOOR])
                self.clamped |= clamped
            else:
                raise ScheduleError("DS operation %d at pc %d" % (bits & 3, self.pc))
            self.divide_result = result
            if fp32.is_nonfinite(result):
                self.ds_bad = True
            self.last_ds = cycle
        elif op == isa.BWRITE:
            value = self.bwrite_value(ins, cycle)
            region = (bits >> 18) & 0xF
            row = (bits >> 13) & 0x1F
            element = (bits >> 8) & 0x1F
            bank, word, half = self.locate(region, row, element)
            self.write_half(bank, word, half, value)
        elif op == isa.POSITION:
            value = self.control_read(ins, cycle)
            if bits & 1:
                self.position_y = value
            else:
                self.position_x = value
        elif op == isa.INTERPOLATE:
            if self.position_x is None or self.position_y is None:
                raise ScheduleError("INTERPOLATE without a position at pc %d" % self.pc)
            self.interp_results = interpolate(self, self.position_x, self.position_y)
            self.interp_ready = cycle + self.interp_cycles
        elif op == isa.OUT_VALUE:
            index = bits & 0x1F
            if index >= STATES:
                raise ScheduleError("estimate value %d at pc %d" % (index, self.pc))
            self.estimate[index] = self.control_read(ins, cycle)
        elif op == isa.OUT_SEND:
            error = self.condition_holds(bits, cycle)
            if any(value is None for value in self.estimate):
                raise ScheduleError("OUT_SEND of an incomplete estimate at pc %d" % self.pc)
            words = [self.estimate[2 * w] | self.estimate[2 * w + 1] << 32 for w in range(12)]
            self.outputs.append((int(error), words))
            self.last_send = cycle
            last = cycle + self.send_latency
            if self.word_arrival is not None:
                self.latencies.append(last - self.word_arrival[-1])
        elif op == isa.MARK:
            if bits & 1:
                self.update_start = cycle
                self.pc_first = {}
            if bits & 2:
                if self.update_start is None:
                    raise ScheduleError("update end without a start at pc %d" % self.pc)
                self.last_update_cycles = cycle - self.update_start
                self.update_cycles.append(self.last_update_cycles)
                self.profiles.append((self.update_start, cycle, dict(self.pc_first)))
            # A sample end before the first accepted strobe (the update after CTRL.RUN)
            # records nothing here.
            if bits & 4 and self.strobe_cycle is not None:
                self.last_sample_cycles = cycle - self.strobe_cycle
                self.sample_cycles.append(self.last_sample_cycles)
        else:
            raise ScheduleError("%s is not allowed here (pc %d)" % (ins.name, self.pc))

    # EXECUTION

    def cost(self, ins):
        if ins.kind != isa.CONTROL:
            return self.issue_cycles(ins)
        if ins.op == isa.WAIT:
            return (ins.low_bits & 0xFF) + 1
        return 1

    def issue(self, ins):
        cycle = self.schedule(ins, self.earliest(ins))
        self.pc_first.setdefault(self.pc, cycle)
        if ins.kind == isa.CONTROL:
            self.control_operation(ins, cycle)
        else:
            self.lane_operation(ins, cycle)
        self.now = cycle + self.cost(ins)
        self.executed += 1
        return cycle

    def word(self, address):
        if address >= len(self.program):
            raise ScheduleError("pc %d outside the program" % address)
        return self.program[address]

    def offsets(self):
        """Field offsets of the enclosing REPEAT blocks and their inner-count adjustment."""
        total = {name: 0 for name in isa.STEP_FIELDS}
        adjust = 0
        for block in self.blocks:
            for name in isa.STEP_FIELDS:
                total[name] += block["pass"] * block["steps"][name]
            adjust += block["pass"] * block["adjust"]
        return total, adjust

    def run_loop(self, word, base):
        body, inner, outer, inner_steps, outer_steps = isa.loop_fields(word)
        offset, adjust = self.offsets()
        inner += adjust
        loop_pc = self.pc
        self.check_inside(loop_pc + body)
        self.pc_first.setdefault(loop_pc, self.now)
        if inner <= 0:
            self.now += 1 + self.redirect_bubbles
            self.executed += 1
            self.pc = loop_pc + 1 + body
            return
        code = [isa.decode(self.word(loop_pc + 1 + k)) for k in range(body)]
        for k, ins in enumerate(code):
            if ins.kind == isa.CONTROL and ins.op not in isa.BODY_CONTROLS:
                raise ScheduleError("%s in a loop body at pc %d" % (ins.name, loop_pc + 1 + k))
        self.now += 1
        self.executed += 1
        self.loop_depth = 1
        self.loop_pc = loop_pc
        self.loop_start = self.now
        for j in range(outer):
            for i in range(inner):
                for k, ins in enumerate(code):
                    self.pc = loop_pc + 1 + k
                    shift = {name: offset[name] + i * inner_steps[name] + j * outer_steps[name]
                             for name in isa.STEP_FIELDS}
                    self.issue(apply_offsets(ins, shift))
        self.loop_depth = 0
        self.pc = loop_pc + 1 + body

    # REPEAT BLOCKS

    def start_repeat(self, word):
        length, count, steps, adjust = isa.repeat_fields(word)
        if len(self.blocks) == 2:
            raise ScheduleError("REPEAT nested three deep at pc %d" % self.pc)
        start = self.pc + 1
        end = start + length
        self.check_inside(end - 1)
        if end > len(self.program):
            raise ScheduleError("REPEAT block at pc %d runs past the program" % self.pc)
        self.pc_first.setdefault(self.pc, self.now)
        self.now += 1
        self.executed += 1
        self.blocks.append({"start": start, "end": end, "count": count, "pass": 0,
                            "steps": steps, "adjust": adjust})
        self.pc = start

    def check_inside(self, last):
        """A word at address last must lie inside every enclosing block."""
        for block in self.blocks:
            if not block["start"] <= last < block["end"]:
                raise ScheduleError("word %d crosses the end of a block at pc %d" % (last, self.pc))

    def close_blocks(self):
        """Back edge or exit of every block that ends before the current pc."""
        while self.blocks and self.pc == self.blocks[-1]["end"]:
            block = self.blocks[-1]
            if block["pass"] + 1 < block["count"]:
                block["pass"] += 1
                self.pc = block["start"]
                self.now += self.redirect_bubbles
                return
            self.blocks.pop()
        if self.blocks and not self.blocks[-1]["start"] <= self.pc < self.blocks[-1]["end"]:
            raise ScheduleError("control left a block at pc %d" % self.pc)

    def strobe(self):
        """Accept the next sample; returns False when there is none."""
        self.sample_index += 1
        if self.sample_index >= len(self.samples):
            return False
        ready = self.now
        if self.first_wait is None:
            self.first_wait = ready
        due = self.first_wait + self.sample_index * self.period
        if ready > due:
            self.overruns.append((self.sample_index, ready - due))
        accepted = max(ready, due)
        self.strobe_cycle = accepted
        values = self.samples[self.sample_index]
        self.sample_values = list(values)
        self.word_arrival = [accepted + k * self.word_gap for k in range(SAMPLE_WORDS)]
        self.now = accepted + 1
        return True

    def run(self, samples, max_instructions=10 ** 7):
        self.samples = samples
        self.overruns = []
        self.pc = 0
        self.blocks = []
        while not self.halted:
            if self.executed > max_instructions:
                raise ScheduleError("instruction limit reached")
            word = self.word(self.pc)
            ins = isa.decode(word)
            if ins.kind == isa.CONTROL and ins.op == isa.REPEAT:
                self.start_repeat(word)
                continue
            if ins.kind == isa.CONTROL and ins.op == isa.LOOP:
                self.run_loop(word, self.pc)
                self.close_blocks()
                continue
            offset, _ = self.offsets()
            if self.blocks:
                ins = apply_offsets(ins, offset)
            if ins.kind == isa.CONTROL and ins.op in (isa.HALT, isa.WAIT_STROBE, isa.JUMP,
                                                      isa.SKIP, isa.WAIT):
                cycle = self.schedule(ins, self.earliest(ins))
                self.pc_first.setdefault(self.pc, cycle)
                self.now = cycle + self.cost(ins)
                self.executed += 1
                if ins.op == isa.HALT:
                    self.halted = True
                elif ins.op == isa.WAIT_STROBE:
                    if self.blocks:
                        raise ScheduleError("WAIT_STROBE inside a block at pc %d" % self.pc)
                    if not self.strobe():
                        self.halted = True
                        break
                    self.pc += 1
                elif ins.op == isa.JUMP:
                    if self.blocks:
                        raise ScheduleError("JUMP inside a block at pc %d" % self.pc)
                    self.pc = ins.low_bits & (0xFFFF if self.table_words > isa.TABLE_WORDS else 0xFF)
                    self.now += self.redirect_bubbles
                elif ins.op == isa.SKIP:
                    count = ins.low_bits & 0xF
                    if self.condition_holds(ins.low_bits, cycle):
                        if count:
                            self.check_inside(self.pc + count)
                        self.pc += count + 1
                        self.now += self.redirect_bubbles
                    else:
                        self.pc += 1
                else:
                    self.pc += 1
                self.close_blocks()
                continue
            self.issue(ins)
            self.pc += 1
            self.close_blocks()
        return self.outputs


def apply_offsets(ins, shift):
    """The instruction with loop and block offsets added to its stepping fields."""
    if ins.kind != isa.CONTROL:
        fields = {name: (getattr(ins, name) + shift[name]) % (8 if name == "slot" else 32)
                  for name in isa.STEP_FIELDS}
        return replace(ins, **fields)
    if not (shift["element"] or shift["delta"]):
        return ins
    fields = {"element": (ins.element + shift["element"]) % 32,
              "delta": (ins.delta + shift["delta"]) % 32}
    if ins.op == isa.BWRITE:
        bits = ins.low_bits
        row = ((bits >> 13) + shift["delta"]) & 0x1F
        element = ((bits >> 8) + shift["element"]) & 0x1F
        fields["low_bits"] = (bits & ~(0x3FF << 8)) | row << 13 | element << 8
    elif ins.op == isa.OUT_VALUE:
        index = ((ins.low_bits & 0x1F) + shift["delta"]) & 0x1F
        fields["low_bits"] = (ins.low_bits & ~0x1F) | index
    return replace(ins, **fields)


# INTERPOLATOR

def _clamp_grid(value):
    """Grid coordinate clamped to [0, 15]; NaN and -0 give +0."""
    value = fp32.flush(value)
    if fp32.is_nan(value) or value & fp32.SIGN:
        return 0
    if fp32.b2f(value) > 15.0:
        return fp32.f2b(15.0)
    return value


def _corner(machine, macro, half, word):
    if not machine.maps_known[macro][word][half]:
        raise ScheduleError("interpolator reads undefined map %d word %d" % (2 * macro + half, word))
    machine.map_reads.add((macro, word, half))
    return machine.maps[macro][word][half]


def interpolate(machine, px, py):
    one = fp32.f2b(1.0)
    for address in (GRID_SCALE_X, GRID_SCALE_Y, GRID_OFFSET_X, GRID_OFFSET_Y):
        if not machine.host_known[address]:
            raise ScheduleError("grid register %#x not loaded" % address)
    gx = fp32.fma(px, machine.host[GRID_SCALE_X], machine.host[GRID_OFFSET_X])
    gy = fp32.fma(py, machine.host[GRID_SCALE_Y], machine.host[GRID_OFFSET_Y])
    results = []
    for s in range(SENSORS):
        ux = _clamp_grid(fp32.fma(gx, one, machine.host[SENSOR_X + 4 * s]))
        uy = _clamp_grid(fp32.fma(gy, one, machine.host[SENSOR_Y + 4 * s]))
        ix = min(int(math.floor(fp32.b2f(ux))), 14)
        iy = min(int(math.floor(fp32.b2f(uy))), 14)
        fx = fp32.f2b(fp32.b2f(ux) - ix)
        fy = fp32.f2b(fp32.b2f(uy) - iy)
        for f in range(6):
            macro, half = divmod(f, 2)
            v00 = _corner(machine, macro, half, 16 * iy + ix)
            v10 = _corner(machine, macro, half, 16 * iy + ix + 1)
            v01 = _corner(machine, macro, half, 16 * (iy + 1) + ix)
            v11 = _corner(machine, macro, half, 16 * (iy + 1) + ix + 1)
            a = fp32.fma(fx, fp32.fma(v00, one, v10, True), v00)
            b = fp32.fma(fx, fp32.fma(v01, one, v11, True), v01)
            results.append(fp32.fma(fy, fp32.fma(a, one, b, True), a))
    return results
