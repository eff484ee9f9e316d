"""Reference model of the Moosebird-VRF register file, as seen at the ports.

We interpret a program (ops, texture returns and control steps in one logical
order) one event at a time. Ops and returns that touch the same register of a
thread group take effect in that order, which the program also imposes on the
testbench through the ordering counts below, so the result does not depend on
how the two ports interleave otherwise.
"""

from dataclasses import dataclass, field

GROUPS = 16
REGISTERS = 32
LANES = 32
LANE_MASK = 0xFFFFFFFF
FULL_MASK = 0xFFFFFFFF

# ring fields
THRESHOLD_RESET = 48
ENABLE_RESET = 0xFFFF

ALU_MIX = 0x9E3779B1

# op flags, shared with the testbench
OP_WINDOW = 1 << 0
OP_LATENCY = 1 << 1
OP_AMBIGUOUS = 1 << 2
OP_DROPPED = 1 << 3
OP_ISOLATED = 1 << 4
OP_STRICT = 1 << 5
OP_NO_STALL = 1 << 6
OP_CONSUMER = 1 << 7
OP_POSITION = 1 << 8
OP_BURST = 1 << 9
OP_SPACING = 1 << 10
OP_FAIRNESS = 1 << 11
OP_IDLE_CONSUMER = 1 << 12

# step actions, shared with the testbench
STEP_END = 0
STEP_DRAIN = 1
STEP_WAIT = 2
STEP_RING = 3
STEP_CORE_RESET = 4
STEP_RING_RESET = 5
STEP_BOTH_RESET = 6
STEP_TRANSFER_RESET = 7
STEP_RANDOM_INPUTS = 8
STEP_ARM_BUFFER = 9
STEP_CHECK_BUFFER = 10
STEP_CHECK_BURST = 11
STEP_RING_WAIT = 12
STEP_CAPTURE_RING_RESET = 13
STEP_POWER_UP_READ = 14
STEP_RING_RESET_SWEEP = 15

# STEP_RING flags (arg0)
RING_READ = 1 << 0
RING_UPDATE = 1 << 1
RING_SETTLE = 1 << 2
RING_RELEASE = 1 << 3
RING_EXACT_STALLS = 1 << 4
RING_NO_SHIFT = 1 << 5
RING_BACKGROUND = 1 << 6
RING_PRECEDENCE = 1 << 7
RING_HAZARD_ZERO = 1 << 8
RING_HAZARD_NONZERO = 2 << 8
RING_HAZARD_EXACT = 3 << 8
RING_SLOTS_ZERO = 1 << 10
RING_SLOTS_NONZERO = 2 << 10

# reset step flags (arg1)
RESET_OFFER = 1 << 0
RESET_RANDOM_INPUTS = 1 << 1
RESET_RING_ACCESS = 1 << 2

# burst expectations
BURST_NO_GAPS = 1
BURST_GAPS = 2


def config_word(threshold, enable):
    return (threshold & 0x7F) | ((enable & 0xFFFF) << 16)


def rotate_left(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & LANE_MASK


def alu_lane(a, b, c, lane, destination, group):
    """One 32-bit lane of the testbench ALU. None stands for undefined data."""
    if a is None or b is None or c is None:
        return None
    salt = (lane + 32 * destination + 1024 * group + 1) * ALU_MIX
    return ((a ^ rotate_left(b, 5)) + c + salt) & LANE_MASK


def alu(operands, source_count, destination, group):
    """Result of one op from its operand rows; unread slots count as zero."""
    rows = [operands[slot] if slot < source_count else [0] * LANES for slot in range(3)]
    return [alu_lane(rows[0][lane], rows[1][lane], rows[2][lane], lane, destination, group)
            for lane in range(LANES)]


@dataclass
class Op:
    group: int
    sources: tuple
    destination: int
    mask: int = FULL_MASK
    flags: int = 0
    delay: int = 0
    position: int = 0
    min_returns: int = 0
    # source fields beyond the count, which the block must ignore
    spare: tuple = None
    # filled in by Program.finish and Model.run
    returns_before: int = 0
    operands: list = field(default_factory=list)

    def reads(self):
        return set(self.sources)

    def writes(self):
        return {self.destination} if self.mask else set()


@dataclass
class Return:
    group: int
    register: int
    mask: int
    data: list
    delay: int = 0
    min_ops: int = 0
    ops_before: int = 0


@dataclass
class Step:
    action: int
    arg0: int = 0
    arg1: int = 0
    arg2: int = 0
    op_gate: int = 0
    return_gate: int = 0


class Program:
    """Events in logical order. finish() derives the ordering counts."""

    def __init__(self, name):
        self.name = name
        self.events = []

    def op(self, group, sources, destination, mask=FULL_MASK, **extra):
        op = Op(group, tuple(sources), destination, mask, **extra)
        self.events.append(op)
        return op

    def ret(self, group, register, mask, data, **extra):
        ret = Return(group, register, mask, list(data), **extra)
        self.events.append(ret)
        return ret

    def step(self, action, arg0=0, arg1=0, arg2=0):
        step = Step(action, arg0, arg1, arg2)
        self.events.append(step)
        return step

    @property
    def ops(self):
        return [event for event in self.events if isinstance(event, Op)]

    @property
    def returns(self):
        return [event for event in self.events if isinstance(event, Return)]

    @property
    def steps(self):
        return [event for event in self.events if isinstance(event, Step)]

    def finish(self):
        """Give every op and return the counts that fix its order against the other port.

        An op waits for every earlier return to a register it reads or writes,
        and a return for every earlier op that reads or writes its register.
        Unrelated transfers stay free. Steps are barriers for both ports.
        """
        if not self.events or not (isinstance(self.events[-1], Step) and self.events[-1].action == STEP_END):
            self.step(STEP_END)
        ops_seen = 0
        returns_seen = 0
        last_return_for = {}
        last_op_for = {}
        barrier_ops = 0
        barrier_returns = 0
        previous_returns_before = 0
        previous_ops_before = 0
        for event in self.events:
            if isinstance(event, Op):
                need = max(previous_returns_before, barrier_returns, event.min_returns)
                for register in event.reads() | event.writes():
                    need = max(need, last_return_for.get((event.group, register), 0))
                    last_op_for[(event.group, register)] = ops_seen + 1
                event.returns_before = need
                previous_returns_before = need
                ops_seen += 1
            elif isinstance(event, Return):
                need = max(previous_ops_before, barrier_ops, event.min_ops,
                           last_op_for.get((event.group, event.register), 0))
                event.ops_before = need
                previous_ops_before = need
                last_return_for[(event.group, event.register)] = returns_seen + 1
                returns_seen += 1
            else:
                event.op_gate = ops_seen
                event.return_gate = returns_seen
                barrier_ops = ops_seen
                barrier_returns = returns_seen
        return self


class Model:
    """Register contents and ring state, one event at a time."""

    def __init__(self):
        self.registers = [[[None] * LANES for _ in range(REGISTERS)] for _ in range(GROUPS)]
        self.ring_threshold = THRESHOLD_RESET
        self.ring_enable = ENABLE_RESET
        self.core_enable = ENABLE_RESET
        self.pending_config = None

    def clear_registers(self):
        self.registers = [[[None] * LANES for _ in range(REGISTERS)] for _ in range(GROUPS)]

    def write(self, group, register, mask, data):
        row = self.registers[group][register]
        for lane in range(LANES):
            if mask >> lane & 1:
                row[lane] = data[lane]

    def apply_op(self, op):
        if op.flags & OP_AMBIGUOUS:
            assert op.mask == 0, "an op that may be dropped must not write"
        elif not (self.core_enable >> op.group & 1):
            op.flags |= OP_DROPPED
            op.operands = []
            return
        else:
            op.flags &= ~OP_DROPPED
        count = len(op.sources)
        op.operands = [list(self.registers[op.group][source]) for source in op.sources]
        result = alu(op.operands, count, op.destination, op.group)
        self.write(op.group, op.destination, op.mask, result)

    def set_ring(self, config):
        self.ring_threshold = config & 0x7F
        self.ring_enable = config >> 16 & 0xFFFF
        self.core_enable = self.ring_enable

    def apply_step(self, step):
        if step.action == STEP_RING and step.arg0 & RING_UPDATE:
            if step.arg0 & RING_BACKGROUND:
                self.pending_config = step.arg1
            else:
                self.set_ring(step.arg1)
        elif step.action == STEP_RING_WAIT and self.pending_config is not None:
            self.set_ring(self.pending_config)
            self.pending_config = None
        elif step.action == STEP_CORE_RESET:
            self.clear_registers()
            self.core_enable = self.ring_enable
        elif step.action == STEP_RING_RESET:
            self.ring_threshold = THRESHOLD_RESET
            self.ring_enable = ENABLE_RESET
            self.core_enable = ENABLE_RESET
            if step.arg1 & RESET_RING_ACCESS:
                self.pending_config = step.arg2
        elif step.action in (STEP_CAPTURE_RING_RESET, STEP_RING_RESET_SWEEP):
            self.ring_threshold = THRESHOLD_RESET
            self.ring_enable = ENABLE_RESET
            self.core_enable = ENABLE_RESET
        elif step.action == STEP_BOTH_RESET:
            self.clear_registers()
            self.ring_threshold = THRESHOLD_RESET
            self.ring_enable = ENABLE_RESET
            self.core_enable = ENABLE_RESET
        elif step.action == STEP_TRANSFER_RESET:
            if step.arg0 == 1:
                self.clear_registers()
                self.set_ring(step.arg1)
            else:
                self.set_ring(config_word(THRESHOLD_RESET, ENABLE_RESET))

    def run(self, program):
        """Fill in every op's expected operands and return the final contents."""
        for event in program.events:
            if isinstance(event, Op):
                self.apply_op(event)
            elif isinstance(event, Return):
                self.write(event.group, event.register, event.mask, event.data)
            else:
                self.apply_step(event)
        check_order(program)
        return self.registers


def check_order(program):
    """Every op and return that share a register must be ordered by the counts."""
    ops = program.ops
    returns = program.returns
    running = 0
    op_bound = []
    for op in ops:
        running = max(running, op.returns_before)
        op_bound.append(running)
    running = 0
    return_bound = []
    for ret in returns:
        running = max(running, ret.ops_before)
        return_bound.append(running)
    by_register = {}
    for index, ret in enumerate(returns):
        by_register.setdefault((ret.group, ret.register), []).append(index)
    for op_index, op in enumerate(ops):
        if op.flags & OP_DROPPED:
            continue
        for register in op.reads() | op.writes():
            for return_index in by_register.get((op.group, register), []):
                op_after = op_bound[op_index] > return_index
                return_after = return_bound[return_index] > op_index
                if op_after == return_after:
                    raise ValueError(f"{program.name}: op {op_index} and return {return_index} "
                                     f"on group {op.group} r{register} are not ordered")
