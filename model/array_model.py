import bisect

from operations import execute, MASK32

THREADS = 4
ROWS = 256

INFO = 0x000
START = 0x004
STATUS = 0x008
IRQ = 0x00C
IRQ_ENABLE = 0x010
STAGE_ENABLE = 0x014

LOOP = 0x00
DELAY = 0x04
RADDR = 0x08
WADDR = 0x0C


def stage_base(stage):
    return 0x100 * (stage + 1)


def opcfg_offset(thread):
    return 0x10 + 0x10 * thread


def imm_offset(thread):
    return 0x14 + 0x10 * thread


def opcfg(op, src_a=15, src_b=15, src_c=15, half_a=0, half_b=0, add_sel=0, init0_sel=0, init1_sel=0, wb_mode=0):
    return (op | src_a << 4 | src_b << 8 | src_c << 12 | half_a << 16 | half_b << 17
            | add_sel << 18 | init0_sel << 20 | init1_sel << 22 | wb_mode << 24)


def row_to_lanes(value):
    if value is None:
        return (None,) * THREADS
    return tuple((value >> (32 * lane)) & MASK32 for lane in range(THREADS))


def lanes_to_row(lanes):
    if any(lane is None for lane in lanes):
        return None
    value = 0
    for lane in range(THREADS):
        value |= lanes[lane] << (32 * lane)
    return value


class ModelError(Exception):
    pass


class ThreadConfig:
    def __init__(self, word, imm):
        self.op = word & 0xF
        self.src = ((word >> 4) & 0xF, (word >> 8) & 0xF, (word >> 12) & 0xF)
        self.half_a = (word >> 16) & 1
        self.half_b = (word >> 17) & 1
        self.add_sel = (word >> 18) & 3
        self.init0_sel = (word >> 20) & 3
        self.init1_sel = (word >> 22) & 3
        self.wb_mode = (word >> 24) & 3
        if self.wb_mode == 3:
            self.wb_mode = 0
        self.imm = imm


class StageConfig:
    def __init__(self, registers, stage):
        base = stage_base(stage)
        loop = registers.get(base + LOOP, 0)
        self.n0 = (loop & 0xFF) + 1
        self.n1 = ((loop >> 8) & 0xFF) + 1
        self.count = self.n0 * self.n1
        self.delay = registers.get(base + DELAY, 0) & 0xFF
        raddr = registers.get(base + RADDR, 0)
        self.rbase = raddr & 0xFF
        self.rstride0 = (raddr >> 8) & 0xFF
        self.rstride1 = (raddr >> 16) & 0xFF
        waddr = registers.get(base + WADDR, 0)
        self.wbase = waddr & 0xFF
        self.wstride1 = (waddr >> 8) & 0xFF
        self.wb_target = (waddr >> 16) & 1
        self.threads = [ThreadConfig(registers.get(base + opcfg_offset(t), 0), registers.get(base + imm_offset(t), 0))
                        for t in range(THREADS)]

    def indices(self, iteration):
        return iteration % self.n0, iteration // self.n0

    def read_row(self, iteration):
        i0, i1 = self.indices(iteration)
        return (self.rbase + i0 * self.rstride0 + i1 * self.rstride1) % ROWS

    def selects(self, mode, iteration):
        i0, _ = self.indices(iteration)
        return mode == 1 or (mode == 2 and i0 == self.n0 - 1)


class NestRecord:
    def __init__(self, number, enabled, held):
        self.number = number
        self.enabled = enabled
        self.held = held
        self.reads = set()
        self.writes = set()
        self.rotations = 0
        self.flags = []


class Array:
    def __init__(self, stages=5):
        self.stages = stages
        self.registers = {}
        self.memory = [[None] * ROWS for _ in range(stages)]

        # result register history as (landing cycle, value, nest)
        self.result_cycles = [[-(1 << 40)] for _ in range(stages)]
        self.results = [[(0, -1)] for _ in range(stages)]
        self.read_rotations = [[-(1 << 40)] for _ in range(stages)]
        self.read_words = [[(0,) * THREADS] for _ in range(stages)]
        self.rotation = 0
        self.nests = []

    # host side

    def register_write(self, address, data):
        self.registers[address & 0xFFC] = data & MASK32

    def axi_write(self, stage, row, value):
        self.memory[stage][row % ROWS] = value

    def axi_read(self, stage, row):
        return self.memory[stage][row % ROWS]

    # sources

    def result_at(self, stage, cycle):
        index = bisect.bisect_right(self.result_cycles[stage], cycle) - 1
        return self.results[stage][index]

    def read_word_at(self, stage, rotation, thread):
        index = bisect.bisect_right(self.read_rotations[stage], rotation) - 1
        return self.read_words[stage][index][thread]

    def operand(self, nest, stage, thread, code, cycle, rotation, config):
        if code == 14:
            return config.imm
        if code >= 2 * self.stages:
            return 0
        source = (stage - code // 2) % self.stages
        if code & 1:
            return self.read_word_at(source, rotation, thread)
        value, producer = self.result_at(source, cycle)
        self.check_result_source(nest, producer, "result word of stage %d" % source)
        return value

    def check_result_source(self, nest, producer, what):
        # the gap before a held start depends on when the previous nest counts as ended
        if nest.held and producer != nest.number and producer >= 0:
            nest.flags.append("%s in nest %d comes from nest %d across a held start" % (what, nest.number, producer))

    # nest

    def start(self, held=False):
        enabled = [s for s in range(self.stages) if (self.registers.get(STAGE_ENABLE, 0) >> s) & 1]
        nest = NestRecord(len(self.nests), enabled, held)
        configs = {s: StageConfig(self.registers, s) for s in enabled}
        base = self.rotation
        length = max((c.delay + c.count for c in configs.values()), default=0)
        pending = {s: [] for s in enabled}
        read_values = {s: {} for s in enabled}

        for relative in range(length + 4):
            rotation = base + relative

            # write-backs due before this rotation's read
            for s in enabled:
                self.apply_writes(nest, s, pending[s], relative)

            # slot R
            for s in enabled:
                config = configs[s]
                iteration = relative - config.delay
                if 0 <= iteration < config.count:
                    row = config.read_row(iteration)
                    if any(entry[1] == row for entry in pending[s]):
                        nest.flags.append("stage %d reads row %02x within three iterations of its write-back" % (s, row))
                    value = self.memory[s][row]
                    nest.reads.add((s, row))
                    read_values[s][iteration] = value
                    self.read_rotations[s].append(rotation)
                    self.read_words[s].append(row_to_lanes(value))

            # issue, thread by thread
            issued = {s: [None] * THREADS for s in enabled}
            for thread in range(THREADS):
                cycle = 4 * rotation + thread
                for s in enabled:
                    config = configs[s]
                    iteration = relative - config.delay
                    if not 0 <= iteration < config.count:
                        continue
                    thread_config = config.threads[thread]
                    words = [self.operand(nest, s, thread, code, cycle, rotation, thread_config) for code in thread_config.src]
                    i0, _ = config.indices(iteration)
                    select = thread_config.add_sel
                    if i0 == 0:
                        select = thread_config.init0_sel
                    if iteration == 0:
                        select = thread_config.init1_sel
                    if select == 0:
                        addend = words[2]
                    elif select == 2:
                        addend, producer = self.result_at(s, cycle + 4)
                        self.check_result_source(nest, producer, "own result of stage %d" % s)
                    else:
                        addend = 0
                    if None in (words[0], words[1], addend):
                        result = None
                    else:
                        result = execute(thread_config.op, words[0], words[1], addend, thread_config.half_a, thread_config.half_b)
                    issued[s][thread] = result
                    self.result_cycles[s].append(cycle + 8)
                    self.results[s].append((result, nest.number))

            # schedule slot W, effective before the read of iteration + 4
            for s in enabled:
                config = configs[s]
                iteration = relative - config.delay
                if 0 <= iteration < config.count:
                    self.schedule_write(nest, s, config, iteration, issued[s], read_values[s].pop(iteration), pending[s])

        for s in enabled:
            self.apply_writes(nest, s, pending[s], None)
        nest.rotations = length + 3 if enabled else 0
        self.rotation = base + length + 4
        self.nests.append(nest)
        return nest

    def schedule_write(self, nest, stage, config, iteration, results, read_value, pending):
        due = config.delay + iteration + 4
        if config.wb_target == 0:
            lanes = list(row_to_lanes(read_value))
            selected = [config.selects(config.threads[t].wb_mode, iteration) for t in range(THREADS)]
            if not any(selected):
                return
            for t in range(THREADS):
                if selected[t]:
                    lanes[t] = results[t]
            row = config.read_row(iteration)
            unchanged = all(lanes[t] == row_to_lanes(read_value)[t] for t in range(THREADS) if selected[t])
            pending.append((due, row, lanes_to_row(lanes), unchanged))
        else:
            if not config.selects(config.threads[0].wb_mode, iteration):
                return
            _, i1 = config.indices(iteration)
            row = (config.wbase + i1 * config.wstride1) % ROWS
            pending.append((due, row, lanes_to_row(results), False))
        nest.writes.add((stage, row))

    def apply_writes(self, nest, stage, pending, relative):
        while pending and (relative is None or pending[0][0] <= relative):
            _, row, value, unchanged = pending.pop(0)
            if unchanged and self.memory[stage][row] != value:
                nest.flags.append("stage %d row %02x: read-modify-write with no changed lane over a newer row" % (stage, row))
            self.memory[stage][row] = value
