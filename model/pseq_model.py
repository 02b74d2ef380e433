from collections import deque
from dataclasses import dataclass, field

from model.commands import (ACT, MAX_READS, MRS, PREA, QUEUE_DEPTH, RD, RESULT_HALF_LINES,
                            RESULT_LINES, ROW_ENTRIES, STORE_LINES, STORE_WORDS, TILE_LINES, WR,
                            ColCommand, Descriptor, RowCommand, bits, mrs_word, row_beat_entries,
                            store_line_words)
from model.kernel import KernelCommand, act_command, expand, prea_command
from model.timing import Timing, WindowTracker, col_class, row_class

FREE, OWNED, FULL = 0, 1, 2
HALF_MASK = (1 << 128) - 1
COUNTER_MAX = 0xFFFF


@dataclass
class SchInputs:
    row_ph0: int = 0
    row_ph1: int = 0
    col_ph0: int = 0
    col_ph1: int = 0
    wrdata_en: int = 0
    wrdata: int = 0
    fence_ack: int = 0
    yield_req: int = 0

    def commands(self):
        return [word for word in (self.row_ph0, self.row_ph1, self.col_ph0, self.col_ph1) if word]


@dataclass
class DfiOutputs:
    row_ph0: int = 0
    row_ph1: int = 0
    col_ph0: int = 0
    col_ph1: int = 0
    wrdata_en: int = 0
    wrdata: int = 0
    fence_req: int = 0
    fence_grant: int = 0


@dataclass
class Running:
    descriptor: Descriptor
    commands: list
    result_half: int = None
    index: int = 0
    open_row: int = None
    reads_pending: int = 0

    def decided_all(self):
        return self.index >= len(self.commands)


@dataclass
class ReadOwner:
    running: Running = None     # None for a normal RD
    result_line: int = None


@dataclass
class Sequencer:
    """Cycle model of the sequencer of one pseudo-channel.

    Every reaction to a sampled input takes one cycle, and every sequencer
    command goes out in the first cycle that the windows and merge rules
    allow, so the model shows the earliest behaviour the interface permits.
    """
    store: list = field(default_factory=lambda: [0] * STORE_WORDS)
    row_list: list = field(default_factory=lambda: [0] * ROW_ENTRIES)
    tiles: list = field(default_factory=lambda: [[0] * TILE_LINES, [0] * TILE_LINES])
    result: list = field(default_factory=lambda: [0] * RESULT_LINES)

    def __post_init__(self):
        self.cycle = 0
        self.history = deque([SchInputs(), SchInputs(), SchInputs()], maxlen=3)
        self.reset()

    # RESETS
    def reset(self):
        """rst_dfi_n. The memories keep their content and normal traffic keeps passing."""
        self.timing = Timing()
        self.mrs_enter = 0
        self.mrs_exit = 0
        self.run = False
        self.queue = deque()
        self.result_state = [FREE, FREE]
        self.next_half = 0
        self.done_count = 0
        self.last_tag = 0
        self.normal_errors = 0
        self.handshake_errors = 0

        self.state = "released"
        self.fence_req = 0
        self.fence_grant = 0
        self.pim_mode = False
        self.ack_seen_low = True
        self.fence_commands = deque()
        self.current = None

        self.tracker = WindowTracker()
        self.tracker.reset(self.cycle + 1)
        self.owners = deque()
        self.partial_burst = None
        self.pending_data = {}
        self.previous_ack = 0
        self.previous_yield_error = False

    def noc_reset(self):
        self.queue.clear()

    # HOST SIDE
    def write_tile(self, half, line, data):
        if self.current is not None and self.current.descriptor.half == half:
            return False
        self.tiles[half][line % TILE_LINES] = data
        return True

    def write_store(self, line, data):
        if self.current is not None:
            return False
        for i, word in enumerate(store_line_words(data)):
            self.store[(line % STORE_LINES) * 4 + i] = word
        return True

    def write_rows(self, beat, data):
        if self.current is not None:
            return False
        for k, entry in enumerate(row_beat_entries(data)):
            self.row_list[(beat % 32) * 8 + k] = entry
        return True

    def push(self, value):
        if len(self.queue) >= QUEUE_DEPTH:
            return False
        self.queue.append(Descriptor.decode(value))
        return True

    def read_result(self, line):
        if self.result_state[line // RESULT_HALF_LINES] == OWNED:
            return False, 0
        return True, self.result[line % RESULT_LINES]

    def release(self, mask):
        okay = True
        for half in (0, 1):
            if not mask >> half & 1:
                continue
            if self.result_state[half] == OWNED:
                okay = False
            elif self.result_state[half] == FULL:
                self.result_state[half] = FREE
        return okay

    def released(self):
        return not self.fence_req and not self.fence_grant

    def write_timing(self, timing):
        if not self.released() or timing.tWL < 4:
            return False
        self.timing = timing
        return True

    def clear_fence_errors(self):
        self.normal_errors = 0
        self.handshake_errors = 0

    # STATUS REGISTERS
    def status(self):
        return (int(self.current is not None) | self.fence_req << 1 | int(self.pim_mode) << 2
                | self.fence_grant << 3 | len(self.queue) << 8
                | self.result_state[0] << 16 | self.result_state[1] << 18)

    def fence_errors(self):
        return self.handshake_errors << 16 | self.normal_errors

    # DESCRIPTORS
    def can_start(self):
        if not self.run or not self.queue:
            return False
        head = self.queue[0]
        return not head.results or self.result_state[self.next_half] == FREE

    def start(self):
        descriptor = self.queue.popleft()
        half = None
        if descriptor.results:
            half = self.next_half
            self.result_state[half] = OWNED
            self.next_half ^= 1
        self.current = Running(descriptor, expand(descriptor, self.store, self.row_list), half)

    def finish(self):
        running = self.current
        self.done_count = self.done_count + 1 & 0xFFFFFFFF
        self.last_tag = running.descriptor.tag
        if running.result_half is not None:
            self.result_state[running.result_half] = FULL
        self.current = None

    def reopen_commands(self, enter=True):
        commands = [prea_command(), KernelCommand(True, mrs_word(self.mrs_enter if enter else self.mrs_exit))]
        if enter and self.current is not None and self.current.open_row is not None:
            commands.append(act_command(self.current.open_row))
        return deque(commands)

    # ISSUE
    def candidate(self):
        if self.state in ("enter", "resume", "exit", "yield_exit"):
            return self.fence_commands[0] if self.fence_commands else None
        if self.state == "run" and self.current is not None and not self.current.decided_all():
            return self.current.commands[self.current.index]
        return None

    def may_issue(self, command, through, before):
        if command.is_row:
            if through.row_ph0:
                return False
            klass = row_class(bits(command.word, 21, 19))
        else:
            if through.col_ph0 or through.col_ph1 or before.col_ph1:
                return False
            klass = col_class(bits(command.word, 12, 11))
            if klass == "RD" and len(self.owners) >= MAX_READS:
                return False
        return not self.tracker.violations(klass, self.cycle, self.timing)

    def issue(self, command, out):
        cycle = self.cycle
        if self.state == "run":
            running = self.current
            running.index += 1
        else:
            self.fence_commands.popleft()
            running = None

        if command.is_row:
            out.row_ph0 = command.word
            op = bits(command.word, 21, 19)
            self.tracker.record(row_class(op), cycle, 0, "sequencer " + str(command))
            if op == MRS and running is None:
                self.pim_mode = self.state in ("enter", "resume")
            if running is not None and op == ACT:
                running.open_row = command.row
            if running is not None and op == PREA:
                running.open_row = None
            return

        out.col_ph0 = command.word
        op = bits(command.word, 12, 11)
        self.tracker.record(col_class(op), cycle, 0, "sequencer " + str(command))
        if op == WR:
            half = running.descriptor.half
            self.pending_data[cycle + self.timing.tWL] = self.tiles[half][command.tile_line]
        else:
            line = None
            if running.result_half is not None:
                line = running.result_half * RESULT_HALF_LINES + command.read_index % RESULT_HALF_LINES
            self.owners.append(ReadOwner(running, line))
            running.reads_pending += 1

    def record_normal(self, row, col, phase):
        cycle = self.cycle
        if row:
            self.tracker.record(row_class(bits(row, 21, 19)), cycle, phase, f"normal {RowCommand.decode(row)}")
        if col:
            op = bits(col, 12, 11)
            self.tracker.record(col_class(op), cycle, phase, f"normal {ColCommand.decode(col)}")
            if op == RD:
                if len(self.owners) >= MAX_READS:
                    self.normal_errors = min(self.normal_errors + 1, COUNTER_MAX)
                else:
                    self.owners.append(ReadOwner())

    # READ DATA
    def take_read_data(self, valid, data):
        for phase in (0, 1):
            if not valid >> phase & 1:
                continue
            beat = data >> 128 * phase & HALF_MASK
            if self.partial_burst is None:
                self.partial_burst = beat
                continue
            burst = self.partial_burst | beat << 128
            self.partial_burst = None
            if not self.owners:
                continue
            owner = self.owners.popleft()
            if owner.running is None:
                continue
            if owner.result_line is not None:
                self.result[owner.result_line] = burst
            owner.running.reads_pending -= 1

    # ONE CYCLE
    def step(self, sch, rddata_valid=0, rddata=0):
        through = self.history[1]       # sch inputs of two cycles ago
        before = self.history[2]        # sch inputs of three cycles ago
        out = DfiOutputs(through.row_ph0, through.row_ph1, through.col_ph0, through.col_ph1,
                         through.wrdata_en, through.wrdata, self.fence_req, self.fence_grant)

        self.take_read_data(rddata_valid, rddata)

        self.record_normal(through.row_ph0, through.col_ph0, 0)
        command = self.candidate()
        if command is not None and self.may_issue(command, through, before):
            self.issue(command, out)
        self.record_normal(through.row_ph1, through.col_ph1, 1)

        data = self.pending_data.pop(self.cycle, None)
        if data is not None:
            if through.wrdata_en:
                self.normal_errors = min(self.normal_errors + 1, COUNTER_MAX)
            else:
                out.wrdata, out.wrdata_en = data, 3

        self.count_errors(sch)
        self.advance(sch)

        self.history.appendleft(sch)
        self.cycle += 1
        return out

    def count_errors(self, sch):
        held = sch.fence_ack and not self.fence_grant
        if held:
            self.normal_errors = min(self.normal_errors + len(sch.commands()), COUNTER_MAX)
        if self.previous_ack and not sch.fence_ack and self.fence_req and not self.fence_grant:
            self.handshake_errors = min(self.handshake_errors + 1, COUNTER_MAX)
        yield_error = bool(sch.yield_req and not sch.fence_ack)
        if yield_error and not self.previous_yield_error:
            self.handshake_errors = min(self.handshake_errors + 1, COUNTER_MAX)
        self.previous_yield_error = yield_error

    # FENCE
    def advance(self, sch):
        ack, yield_req = sch.fence_ack, sch.yield_req
        ack_fell = self.previous_ack and not ack
        self.previous_ack = ack
        state = self.state
        expired = self.tracker.expiry(self.timing)[0] <= self.cycle + 1

        if state == "released":
            if not ack:
                self.ack_seen_low = True
            if self.ack_seen_low and self.can_start():
                self.fence_req = 1
                self.state = "request"
            return

        if state == "request":
            if ack:
                self.state = "enter"
                self.fence_commands = deque([prea_command(), KernelCommand(True, mrs_word(self.mrs_enter))])
            return

        if state == "granted":
            if not yield_req:
                self.fence_grant = 0
                self.state = "resume"
                self.fence_commands = self.reopen_commands()
            return

        if ack_fell:
            self.state = "ack_lost"
            return
        if state == "ack_lost":
            if ack:
                self.state = "resume"
                self.fence_commands = self.reopen_commands()
            return

        if yield_req and ack and state in ("enter", "run", "resume"):
            self.state = "yield_exit"
            self.fence_commands = self.reopen_commands(enter=False)
            return

        if state in ("enter", "resume"):
            if not self.fence_commands:
                self.state = "run"
            return

        if state == "run":
            if self.current is not None and self.current.decided_all() and not self.current.reads_pending:
                self.finish()
            if self.current is None:
                if self.can_start():
                    self.start()
                else:
                    self.state = "exit"
                    self.fence_commands = self.reopen_commands(enter=False)
            return

        if state in ("exit", "yield_exit") and not self.fence_commands and expired:
            if state == "exit":
                self.fence_req = 0
                self.ack_seen_low = False
                self.state = "released"
            else:
                self.fence_grant = 1
                self.state = "granted"
