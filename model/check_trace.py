import argparse
import sys
from bisect import bisect_right
from collections import Counter, defaultdict, deque
from copy import copy
from dataclasses import dataclass, field
from pathlib import Path
from typing import NamedTuple

# Run as a file, the repository root must be on the path for the model package
if not __package__:
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.commands import (ACT, MAX_READS, MRS, PREA, RD, RESULT_HALF_LINES, WR, ColCommand,
                            Descriptor, RowCommand, bits, describe_col, describe_row, mrs_word,
                            row_beat_entries, row_word, store_line_words)
from model.kernel import KernelError, expand
from model.timing import Timing, WindowTracker, col_class, row_class
from model.trace import (Config, Desc, End, ReadData, Reset, Result, Rows, Run, Signals, Store,
                         Tile, read_trace)

# Slack for events whose cycle the trace does not pin down
ACK_SLACK = 2           # commands already decided when fence_ack falls too early
RUN_SLACK = 64          # CTRL is written before its RUN line is printed
TILE_SLACK = 64         # a tile write can be printed after the descriptor that saw it starts
RESULT_SLACK = 200      # a result read is judged before its RESULT line is printed
REPORT_LIMIT = 20

ZERO = Signals(0, "", 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)
HALF_MASK = (1 << 128) - 1


class Violation(NamedTuple):
    rule: str
    pc: int
    cycle: int
    text: str


@dataclass
class SeqCommand:
    cycle: int
    is_row: bool
    word: int
    order: int
    data: int = None            # WR: the write data seen tWL cycles later
    data_index: int = None
    data_lost: bool = False
    returned: int = None        # RD: cycle its burst completed
    read_data: int = None
    result_line: int = None

    def __str__(self):
        return describe_row(self.word) if self.is_row else describe_col(self.word)


@dataclass
class Segment:
    """Cycles in which the sequencer holds the DRAM: fence_req and fence_ack high, fence_grant low."""
    start: int
    start_type: str             # fresh or resume
    commands: list = field(default_factory=list)
    close: int = None
    close_type: str = "end"     # grant, fall, ack, reset or end


@dataclass
class DescEntry:
    index: int
    stamp: int
    descriptor: Descriptor


@dataclass
class RunState:
    entry: int
    commands: list
    result_half: int
    index: int = 0
    open_row: int = None

    def consumed(self):
        return self.index >= len(self.commands)


@dataclass
class MatchState:
    statuses: list
    current: RunState = None
    last_open_row: int = None
    pim: bool = False
    next_half: int = 0
    stopped: bool = False
    latest_read: SeqCommand = None
    reset_position: int = 0
    seen: list = field(default_factory=list)     # statuses that were ever optional

    def clone(self):
        other = copy(self)
        other.statuses = list(self.statuses)
        other.current = copy(self.current)
        return other


class History:
    """Values written to each line of one memory, in trace order."""

    def __init__(self):
        self.writes = defaultdict(list)

    def write(self, key, index, stamp, data):
        self.writes[key].append((index, stamp, data))

    def value(self, key, index, default=0):
        writes = self.writes.get(key, ())
        position = bisect_right([write[0] for write in writes], index)
        return writes[position - 1][2] if position else default

    def later_values(self, key, index, last_stamp):
        return [data for where, stamp, data in self.writes.get(key, ()) if where > index and stamp <= last_stamp]


class Channel:
    def __init__(self, pc):
        self.pc = pc
        self.sch = {}
        self.dfi = {}
        self.rd = {}
        self.store = History()
        self.rows = History()
        self.tiles = History()
        self.entries = []
        self.results = []
        self.commands = []
        self.by_cycle = defaultdict(list)
        self.segments = []
        self.fence_checks = []      # (cycle, what) where every window must have expired
        self.reads = []
        self.yields = 0
        self.sessions = 0
        self.finished = 0
        self.started = 0


class Checker:
    def __init__(self, lines):
        self.violations = []
        self.notes = []
        self.events, errors = read_trace(lines)
        for number, message, text in errors:
            self.fail("parse", None, None, f"line {number}: {message}: {text[:120]}")
        self.channels = [Channel(0), Channel(1)]
        self.last_cycle = -1
        self.configs = []           # (first cycle, Config)
        self.run_bits = []          # (cycle, bits)
        self.dfi_resets = []        # (assert cycle, release cycle or None, line)
        self.resets = []            # (cycle, line, domain) of every assertion
        self.checked = False

    def fail(self, rule, pc, cycle, text):
        self.violations.append(Violation(rule, pc, cycle, text))

    # PREPARATION
    def prepare(self):
        ends = [event for event in self.events if isinstance(event, End)]
        if not ends:
            self.fail("parse", None, None, "no T END line: the trace is cut short")
        elif len(ends) > 1 or ends[0] is not self.events[-1]:
            self.fail("parse", None, ends[0].index, "T lines after T END")

        stamp = -1
        default = Config(0, Timing(), 0, 0)
        self.configs.append((0, default))
        for event in self.events:
            cycle = getattr(event, "cycle", None)
            if cycle is not None and not isinstance(event, Run):
                if cycle < stamp:
                    self.fail("format", getattr(event, "pc", None), cycle,
                              f"line {event.index}: cycle {cycle} after cycle {stamp}")
                stamp = max(stamp, cycle)
            self.last_cycle = max(self.last_cycle, stamp, cycle if cycle is not None else -1)
            self.file(event, stamp)

        for channel in self.channels:
            for table, kind in ((channel.sch, "SCH"), (channel.dfi, "DFI")):
                for cycle, signals in table.items():
                    if cycle + 1 <= self.last_cycle and cycle + 1 not in table and not signals.is_zero():
                        self.fail("format", channel.pc, cycle + 1,
                                  f"no {kind} line although the values changed to zero")

    def file(self, event, stamp):
        if isinstance(event, Signals):
            channel = self.channels[event.pc]
            table = channel.sch if event.kind == "SCH" else channel.dfi
            if event.cycle in table:
                self.fail("format", event.pc, event.cycle, f"line {event.index}: second {event.kind} line")
            table[event.cycle] = event
        elif isinstance(event, ReadData):
            channel = self.channels[event.pc]
            if event.cycle in channel.rd:
                self.fail("format", event.pc, event.cycle, f"line {event.index}: second RD line")
            channel.rd[event.cycle] = event
        elif isinstance(event, Config):
            self.configs.append((stamp + 1, event))
        elif isinstance(event, Run):
            self.run_bits.append((event.cycle, event.bits))
        elif isinstance(event, Reset):
            if event.level == 0:
                self.resets.append((event.cycle, event.index, event.domain))
            if event.domain == "dfi":
                if event.level == 0:
                    self.dfi_resets.append([event.cycle, None, event.index])
                    self.configs.append((event.cycle + 1, Config(event.index, Timing(), 0, 0)))
                    self.run_bits.append((event.cycle + 1, 0))
                elif self.dfi_resets and self.dfi_resets[-1][1] is None:
                    self.dfi_resets[-1][1] = event.cycle
        elif isinstance(event, Store):
            words = store_line_words(event.data)
            for i, word in enumerate(words):
                self.channels[event.pc].store.write(event.line * 4 + i, event.index, stamp, word)
        elif isinstance(event, Rows):
            for k, entry in enumerate(row_beat_entries(event.data)):
                self.channels[event.pc].rows.write(event.beat * 8 + k, event.index, stamp, entry)
        elif isinstance(event, Tile):
            self.channels[event.pc].tiles.write((event.half, event.line), event.index, stamp, event.data)
        elif isinstance(event, Desc):
            self.channels[event.pc].entries.append(DescEntry(event.index, stamp, Descriptor.decode(event.value)))
        elif isinstance(event, Result):
            self.channels[event.pc].results.append((stamp, event))

    def config_at(self, cycle):
        starts = [start for start, _ in self.configs]
        return self.configs[bisect_right(starts, cycle) - 1][1]

    def run_bit(self, pc, cycle):
        value = 0
        for when, run_bits in self.run_bits:
            if when <= cycle:
                value = run_bits
            elif when <= cycle + RUN_SLACK and run_bits >> pc & 1:
                return True
        return bool(value >> pc & 1)

    def in_dfi_reset(self, cycle):
        for start, release, _ in self.dfi_resets:
            if start < cycle and (release is None or cycle <= release):
                return True
        return False

    def released_at(self, cycle):
        return any(release is not None and release + 1 == cycle for _, release, _ in self.dfi_resets)

    def asserted_at(self, cycle):
        return any(start + 1 == cycle for start, _, _ in self.dfi_resets)

    # SIGNALS, DATA, READS AND FENCE
    def check_signals(self, channel):
        pc = channel.pc
        pending = {}
        owners = deque()
        partial = None
        segment = None
        episode = None              # cycle fence_req rose
        episode_segments = 0
        ack_seen_low = True
        previous_req = previous_grant = 0
        yield_from = None
        yield_withdrawn = False
        yield_granted = None
        intruded = None             # a normal command while the fence was held, in this episode

        for cycle in range(self.last_cycle + 1):
            config = self.config_at(cycle)
            timing = config.timing
            through = channel.sch.get(cycle - 2, ZERO)
            before = channel.sch.get(cycle - 3, ZERO)
            out = channel.dfi.get(cycle, ZERO)
            sch = channel.sch.get(cycle, ZERO)
            previous_sch = channel.sch.get(cycle - 1, ZERO)
            resetting = self.in_dfi_reset(cycle)
            if self.asserted_at(cycle):
                pending.clear()
                owners.clear()
                partial = None

            # pass-through
            for name in ("row_ph1", "col_ph1"):
                if getattr(out, name) != getattr(through, name):
                    self.fail("passthrough", pc, cycle, f"dfi {name} {getattr(out, name):x}, scheduler drove "
                              f"{getattr(through, name):x} two cycles earlier")
            sequencer = []
            for name, is_row in (("row_ph0", True), ("col_ph0", False)):
                value, normal = getattr(out, name), getattr(through, name)
                if normal and value != normal:
                    self.fail("passthrough", pc, cycle, f"dfi {name} {value:x}, scheduler drove {normal:x} "
                              "two cycles earlier")
                elif not normal and value:
                    sequencer.append((is_row, value))
            if resetting and sequencer:
                self.fail("reset", pc, cycle, "sequencer command during rst_dfi_n")
                sequencer = []

            # fence signals
            req, grant, ack = out.flag0, out.flag1, previous_sch.flag0
            if resetting and (req or grant):
                self.fail("reset", pc, cycle, "fence_req or fence_grant high during rst_dfi_n")
            if resetting or cycle > 0 and not previous_sch.flag0 and episode is None:
                ack_seen_low = True
            if req and not previous_req:
                if not ack_seen_low:
                    self.fail("fence", pc, cycle, "fence_req rose before sch_fence_ack was seen low")
                if not self.run_bit(pc, cycle):
                    self.fail("fence", pc, cycle, "fence_req rose while the run bit is clear")
                episode, episode_segments, intruded = cycle, 0, None
                channel.sessions += 1
            if not req and previous_req:
                episode, ack_seen_low = None, resetting
                if not resetting:
                    channel.fence_checks.append((cycle, "fence_req fell"))
            if grant and not previous_grant:
                channel.fence_checks.append((cycle, "fence_grant rose"))
                if yield_from is None:
                    self.fail("yield", pc, cycle, "fence_grant rose without a yield request")
                yield_granted = cycle
            if not grant and previous_grant and yield_granted is not None and not resetting:
                if all(channel.sch.get(k, ZERO).flag1 for k in range(yield_granted, cycle)):
                    self.fail("yield", pc, cycle, "fence_grant fell while sch_yield_req stayed high")
                yield_granted = None

            # yield bound
            if sch.flag0 and not grant and any((sch.row_ph0, sch.row_ph1, sch.col_ph0, sch.col_ph1)):
                intruded = intruded if intruded is not None else cycle
            if yield_from is not None and (grant and not previous_grant or previous_req and not req):
                limit = self.config_at(yield_from).timing.t_yield()
                if yield_withdrawn:
                    self.notes.append(f"pc{pc} cycle {cycle}: T_yield not checked, sch_yield_req fell "
                                      "before the answer")
                elif intruded is not None:
                    self.notes.append(f"pc{pc} cycle {cycle}: T_yield not checked, the scheduler issued "
                                      f"while the fence was held (first at cycle {intruded})")
                elif cycle - (yield_from + 1) > limit:
                    self.fail("yield", pc, cycle, f"answered {cycle - yield_from - 1} cycles after "
                              f"sch_yield_req was sampled at cycle {yield_from + 1}, T_yield is {limit}")
                yield_from = None
                channel.yields += 1
            elif yield_from is not None and not sch.flag1:
                yield_withdrawn = True
            if resetting:
                yield_from = None
            asking = sch.flag1 and sch.flag0
            if yield_from is None and asking and not (previous_sch.flag1 and previous_sch.flag0) and not grant:
                yield_from, yield_withdrawn = cycle, False
            previous_req, previous_grant = req, grant

            # segments
            start = max(episode if episode is not None else cycle, cycle - 1 - ACK_SLACK)
            acked = any(channel.sch.get(k, ZERO).flag0 for k in range(start, cycle))
            held = bool(req and not grant and acked and not resetting)
            if segment is not None and not held:
                segment.close = cycle
                segment.close_type = ("reset" if resetting else "grant" if grant
                                      else "fall" if not req else "ack")
                segment = None
            if held and segment is None:
                segment = Segment(cycle, "fresh" if episode_segments == 0 else "resume")
                episode_segments += 1
                channel.segments.append(segment)

            # sequencer commands
            for order, (is_row, word) in enumerate(sequencer):
                command = SeqCommand(cycle, is_row, word, order)
                self.check_command(channel, command, through, before)
                channel.commands.append(command)
                channel.by_cycle[cycle].append(command)
                if segment is None:
                    self.fail("fence", pc, cycle, f"sequencer {command} while the fence is not held "
                              f"(fence_req {req}, fence_grant {grant}, fence_ack seen {int(acked)})")
                else:
                    segment.commands.append(command)
                if not is_row and bits(word, 12, 11) == WR:
                    pending[cycle + timing.tWL] = command

            # write data
            due = pending.pop(cycle, None)
            if through.wrdata_en:
                if out.wrdata_en != through.wrdata_en or not same_data(out.wrdata, through.wrdata,
                                                                       through.wrdata_en):
                    self.fail("passthrough", pc, cycle, "dfi write data differs from the scheduler's "
                              "two cycles earlier")
                if due is not None:
                    due.data_lost = True
                    self.notes.append(f"pc{pc} cycle {cycle}: normal write data met the data of the "
                                      f"sequencer WR at cycle {due.cycle} (counted in FENCE_ERRORS)")
            elif due is not None:
                if out.wrdata_en != 3:
                    self.fail("wrdata", pc, cycle, f"wrdata_en {out.wrdata_en} tWL={timing.tWL} cycles after "
                              f"the sequencer WR at cycle {due.cycle}, 3 expected")
                    due.data_lost = True
                else:
                    due.data, due.data_index = out.wrdata, out.index
            elif out.wrdata_en:
                self.fail("wrdata", pc, cycle, f"wrdata_en {out.wrdata_en} with no normal write data "
                          "and no sequencer WR tWL cycles earlier")

            # read data then new reads
            rd = channel.rd.get(cycle)
            for phase in (0, 1):
                if rd is None or not rd.valid >> phase & 1:
                    continue
                beat = rd.data >> 128 * phase & HALF_MASK
                if partial is None:
                    partial = beat
                    continue
                burst, partial = partial | beat << 128, None
                if not owners:
                    self.notes.append(f"pc{pc} cycle {cycle}: read burst with no RD outstanding")
                    continue
                owner = owners.popleft()
                if owner is not None:
                    owner.returned, owner.read_data = cycle, burst
                    channel.reads.append(owner)
            reads = []
            if through.col_ph0 and bits(through.col_ph0, 12, 11) == RD:
                reads.append(None)
            reads += [command for command in channel.by_cycle.get(cycle, ())
                      if not command.is_row and bits(command.word, 12, 11) == RD]
            if through.col_ph1 and bits(through.col_ph1, 12, 11) == RD:
                reads.append(None)
            for owner in reads:
                if len(owners) >= MAX_READS:
                    if owner is None:
                        self.notes.append(f"pc{pc} cycle {cycle}: normal RD beyond {MAX_READS} outstanding")
                        continue
                    self.fail("reads", pc, cycle, f"sequencer RD with {len(owners)} reads outstanding")
                owners.append(owner)

        if segment is not None:
            segment.close = self.last_cycle + 1
        if yield_from is not None and not yield_withdrawn:
            limit = self.config_at(yield_from).timing.t_yield()
            if self.last_cycle - yield_from - 1 > limit:
                self.fail("yield", pc, self.last_cycle, f"sch_yield_req from cycle {yield_from} never answered")

    def check_command(self, channel, command, through, before):
        pc, cycle = channel.pc, command.cycle
        if command.is_row:
            row = RowCommand.decode(command.word)
            if row.op not in (ACT, PREA, MRS):
                self.fail("command", pc, cycle, f"sequencer row command {row} (only ACT, PREA, MRS)")
            elif row.op == ACT and row.bank:
                self.fail("command", pc, cycle, f"sequencer {row} with bank {row.bank}, 0 expected")
            elif row.op == PREA and (row.bank or row.address):
                self.fail("command", pc, cycle, f"sequencer PREA with bank or address bits set")
            return
        col = ColCommand.decode(command.word)
        if col.op not in (RD, WR):
            self.fail("command", pc, cycle, f"sequencer column command {col}")
        elif col.bank:
            self.fail("command", pc, cycle, f"sequencer {col} with bank {col.bank}, 0 expected")
        if through.col_ph1:
            self.fail("merge", pc, cycle, f"sequencer {col} beside a normal phase-1 column command")
        if before.col_ph1:
            self.fail("merge", pc, cycle, f"sequencer {col} in the cycle after a normal phase-1 column command")

    # DESCRIPTOR EXPANSION
    def match(self, channel):
        """Match the sequencer commands to the descriptor expansions.

        A descriptor at the head of the queue when rst_noc_n is asserted may have
        started or not, so both readings are tried and the cleaner one is kept.
        """
        self.expansions = {}
        candidates = [self.match_pass(channel, keep_optional=True)]
        if candidates[0][2].seen:
            candidates.append(self.match_pass(channel, keep_optional=False))
        scored = []
        for violations, changes, state in candidates:
            self.apply_changes(channel, changes)
            scored.append((len(violations) + len(self.check_results(channel)), violations, changes, state))
        _, violations, changes, state = min(scored, key=lambda item: item[0])
        self.apply_changes(channel, changes)
        self.violations += violations
        if state.current is not None and 0 < state.current.index < len(state.current.commands):
            self.notes.append(f"pc{channel.pc}: descriptor tag "
                              f"{channel.entries[state.current.entry].descriptor.tag:#x} unfinished at the "
                              f"end of the trace ({state.current.index} of {len(state.current.commands)} commands)")
        channel.started = state.statuses.count("started")
        channel.finished = channel.started - int(state.current is not None and not state.current.consumed())

    def apply_changes(self, channel, changes):
        for command in channel.commands:
            command.result_line = None
            command.order = 0 if command.is_row else 1
        for change in changes:
            change()

    def match_pass(self, channel, keep_optional):
        state = MatchState(["pending"] * len(channel.entries))
        all_violations, all_changes = [], []
        for segment in channel.segments:
            self.apply_resets(channel, state, segment.start)
            options = [{"resume_act": True, "trailing_exit": False},
                       {"resume_act": False, "trailing_exit": False}]
            if segment.close_type not in ("grant", "fall") and segment.commands:
                options += [dict(option, trailing_exit=True) for option in options]
            outcomes = []
            for option in options:
                option["keep_optional"] = keep_optional
                trial = state.clone()
                violations, changes = [], []
                self.match_segment(channel, trial, segment, option, violations, changes)
                outcomes.append((trial, violations, changes))
                if not violations:
                    break
            trial, violations, changes = next((outcome for outcome in outcomes if not outcome[1]), outcomes[0])
            all_violations += violations
            all_changes += changes
            state = trial
            if violations:
                state.stopped = True
        self.apply_resets(channel, state, self.last_cycle + 1)
        return all_violations, all_changes, state

    def apply_resets(self, channel, state, cycle):
        resets = sorted(self.resets)
        while state.reset_position < len(resets) and resets[state.reset_position][0] < cycle:
            when, index, domain = resets[state.reset_position]
            state.reset_position += 1
            if domain == "apb":
                continue
            if domain == "dfi":
                state.current = None
                state.last_open_row = None
                state.pim = False
                state.next_half = 0
                state.stopped = False
                state.latest_read = None
                for position, entry in enumerate(channel.entries):
                    if entry.index < index and state.statuses[position] in ("pending", "optional"):
                        state.statuses[position] = "dropped"
                continue
            head = True
            last = state.latest_read
            busy = (state.current is not None and not state.current.consumed()
                    or last is not None and (last.returned is None or last.returned >= when))
            requested = channel.dfi.get(when, ZERO).flag0
            for position, entry in enumerate(channel.entries):
                if entry.index < index and state.statuses[position] == "pending":
                    keep = head and requested and not busy
                    state.statuses[position] = "optional" if keep else "dropped"
                    if keep:
                        state.seen = state.seen + ["optional"]
                    head = False

    def expansion(self, channel, position):
        if position not in self.expansions:
            entry = channel.entries[position]
            store = [channel.store.value(address, entry.index) for address in range(256)]
            rows = [channel.rows.value(number, entry.index) for number in range(256)]
            self.expansions[position] = expand(entry.descriptor, store, rows)
        return self.expansions[position]

    def pull(self, channel, state, command, option):
        """Make the next queued descriptor current. False when none is left."""
        if state.current is not None:
            state.last_open_row = state.current.open_row
        state.current = None
        for position, status in enumerate(state.statuses):
            if status not in ("pending", "optional"):
                continue
            commands = self.expansion(channel, position)
            if status == "optional" and (not option["keep_optional"] or not commands
                                         or commands[0].word != command.word):
                state.statuses[position] = "dropped"
                continue
            state.statuses[position] = "started"
            descriptor = channel.entries[position].descriptor
            half = None
            if descriptor.results:
                half, state.next_half = state.next_half, state.next_half ^ 1
            state.current = RunState(position, commands, half)
            if commands:
                return True
            state.current = None
        return False

    def match_segment(self, channel, state, segment, option, violations, changes):
        pc = channel.pc
        commands = list(segment.commands)
        config = self.config_at(segment.start)
        enter, leave = mrs_word(config.enter), mrs_word(config.exit)
        prea = row_word(PREA)

        def fail(rule, cycle, text):
            violations.append(Violation(rule, pc, cycle, text))

        # exit at the end of the segment
        end = len(commands)
        exiting = segment.close_type in ("grant", "fall")
        has_exit = (exiting and end >= 2 and commands[-2].word == prea and commands[-2].is_row
                    and commands[-1].is_row and commands[-1].word == leave)
        if has_exit:
            end -= 2
        elif option["trailing_exit"]:
            # An exit cut short by a reset, by fence_ack falling or by the end of the trace
            if end >= 2 and commands[-2].is_row and commands[-2].word == prea and commands[-1].word == leave:
                end -= 2
            elif commands[-1].is_row and commands[-1].word == prea:
                end -= 1

        # entry
        position = 0
        entered = False
        if position < end:
            if not (commands[0].is_row and commands[0].word == prea):
                fail("fence", commands[0].cycle, f"first sequencer command after fence_ack is "
                     f"{commands[0]}, PREA expected")
                return
            position = 1
        if position < end:
            if not (commands[1].is_row and commands[1].word == enter):
                fail("fence", commands[1].cycle, f"{commands[1]} after the entry PREA, MRS_ENTER "
                     f"{describe_row(enter)} expected")
                return
            position, entered, state.pim = 2, True, True

        # reopen the row after a yield or a lost fence_ack
        if entered and segment.start_type == "resume" and position < end:
            current = state.current
            if current is not None and current.index > 0:
                row, required = current.open_row, not current.consumed()
            else:
                row, required = state.last_open_row, False
            if row is not None:
                reopen = commands[position].is_row and commands[position].word == row_word(ACT, 0, row)
                if required and not reopen:
                    fail("fence", commands[position].cycle, f"{commands[position]} on resumption, "
                         f"ACT of the open row {row:#x} expected first")
                    return
                if reopen and (required or option["resume_act"]):
                    position += 1

        # body
        while position < end and not state.stopped:
            command = commands[position]
            self.apply_resets(channel, state, command.cycle)
            current = state.current
            if current is None or current.consumed():
                last = state.latest_read
                if current is not None and last is not None and (last.returned is None
                                                                 or last.returned > command.cycle):
                    fail("reads", command.cycle, f"{command} starts a descriptor before the data of the "
                         f"RD at cycle {last.cycle} returned")
                    return
                try:
                    found = self.pull(channel, state, command, option)
                except KernelError as error:
                    fail("expansion", command.cycle, str(error))
                    return
                if not found:
                    fail("expansion", command.cycle, f"sequencer {command} with no descriptor left to run")
                    return
                current = state.current
            expected = current.commands[current.index]
            partner = commands[position + 1] if position + 1 < end else None
            if (partner is not None and partner.cycle == command.cycle and partner.is_row == expected.is_row
                    and partner.word == expected.word and command.word != expected.word):
                commands[position], commands[position + 1] = partner, command
                changes.append(lambda first=partner, second=command: swap_order(first, second))
                command = partner
            entry = channel.entries[current.entry]
            if command.is_row != expected.is_row or command.word != expected.word:
                fail("expansion", command.cycle, f"descriptor tag {entry.descriptor.tag:#x} command "
                     f"{current.index}: {command}, expected {expected}")
                return
            self.check_write_data(channel, entry, command, expected, fail)
            if not command.is_row and bits(command.word, 12, 11) == RD:
                line = None
                if current.result_half is not None:
                    line = current.result_half * RESULT_HALF_LINES + expected.read_index % RESULT_HALF_LINES
                changes.append(lambda read=command, line=line: setattr(read, "result_line", line))
                state.latest_read = command
            if command.is_row and bits(command.word, 21, 19) == ACT:
                current.open_row = expected.row
            if command.is_row and bits(command.word, 21, 19) == PREA:
                current.open_row = None
            if current.index == 0:
                state.last_open_row = None
            current.index += 1
            position += 1

        # close
        if exiting and not has_exit and state.pim:
            fail("fence", segment.close, f"{segment.close_type} at cycle {segment.close} without "
                 "PREA and MRS_EXIT just before")
        if has_exit:
            state.pim = False
        if segment.close_type == "fall" and not state.stopped:
            current = state.current
            if current is not None and 0 < current.index < len(current.commands):
                fail("fence", segment.close, "fence_req fell in the middle of a descriptor")
            last = state.latest_read
            exit_cycle = commands[-2].cycle if has_exit else segment.close
            if last is not None and (last.returned is None or last.returned > exit_cycle):
                fail("reads", segment.close, f"the exit started at cycle {exit_cycle} before the data of the "
                     f"RD at cycle {last.cycle} returned")

    def check_write_data(self, channel, entry, command, expected, fail):
        if command.is_row or bits(command.word, 12, 11) != WR or command.data_lost or command.data is None:
            return
        key = (entry.descriptor.half, expected.tile_line)
        allowed = [channel.tiles.value(key, command.data_index)]
        allowed += channel.tiles.later_values(key, command.data_index, command.cycle + TILE_SLACK)
        if command.data not in allowed:
            fail("wrdata", command.cycle, f"WR c{bits(command.word, 6, 0)} sent {command.data:x}, tile "
                 f"{'AB'[key[0]]} line {key[1]} holds {allowed[0]:x}")

    # WINDOWS
    def check_windows(self, channel):
        pc = channel.pc
        tracker = WindowTracker()
        checks = deque(channel.fence_checks)
        for cycle in range(self.last_cycle + 1):
            timing = self.config_at(cycle).timing
            if self.released_at(cycle):
                tracker.reset(cycle)
            while checks and checks[0][0] == cycle:
                what = checks.popleft()[1]
                expiry, holder = tracker.expiry(timing)
                if expiry > cycle:
                    name, earlier = holder
                    self.fail("fence", pc, cycle, f"{what} while {name} from {earlier.text} at cycle "
                              f"{earlier.cycle} runs until cycle {expiry}")
            through = channel.sch.get(cycle - 2, ZERO)
            record_normal(tracker, through.row_ph0, through.col_ph0, cycle, 0)
            for command in sorted(channel.by_cycle.get(cycle, ()), key=lambda item: item.order):
                op = bits(command.word, 21, 19) if command.is_row else bits(command.word, 12, 11)
                klass = row_class(op) if command.is_row else col_class(op)
                if klass is None:
                    continue
                for name, earlier, needed in tracker.violations(klass, cycle, timing):
                    self.fail("window", pc, cycle, f"{name}: sequencer {command} at cycle {cycle} after "
                              f"{earlier.text} at cycle {earlier.cycle} phase {earlier.phase}, "
                              f"earliest cycle {needed}")
                tracker.record(klass, cycle, 0, f"sequencer {command}")
            record_normal(tracker, through.row_ph1, through.col_ph1, cycle, 1)

    # RESULT BUFFER
    def check_results(self, channel):
        found = []
        writes = defaultdict(list)
        for read in channel.reads:
            if read.result_line is not None:
                writes[read.result_line].append((read.returned, read.read_data))
        for stamp, result in channel.results:
            if result.resp not in (0, 2):
                found.append(Violation("result", channel.pc, stamp,
                                       f"result line {result.line} with resp {result.resp}"))
                continue
            if result.resp == 2:
                if result.data:
                    found.append(Violation("result", channel.pc, stamp, f"refused result read of line "
                                           f"{result.line} returned non-zero data"))
                continue
            history = writes.get(result.line, [])
            allowed = [data for cycle, data in history if stamp - RESULT_SLACK < cycle <= stamp]
            earlier = [data for cycle, data in history if cycle <= stamp - RESULT_SLACK]
            if earlier:
                allowed.append(earlier[-1])
            if allowed and result.data not in allowed:
                found.append(Violation("result", channel.pc, stamp, f"result line {result.line} read "
                                       f"{result.data:x}, the sequencer wrote {allowed[-1]:x}"))
        return found

    # RUN
    def check(self):
        if self.violations:
            self.notes.append("no rule was checked, because the trace could not be read")
            return False
        self.prepare()
        for channel in self.channels:
            self.check_signals(channel)
            self.match(channel)
            self.check_windows(channel)
            self.violations += self.check_results(channel)
        self.checked = True
        return not self.violations

    def summary(self, stream):
        for channel in self.channels if self.checked else ():
            print(f"pc{channel.pc}: {len(channel.commands)} sequencer commands, {channel.sessions} fence "
                  f"sessions, {channel.yields} yields answered, {channel.started} descriptors started, "
                  f"{channel.finished} fully matched, {len(channel.reads)} sequencer read bursts",
                  file=stream)
        for note in self.notes[:REPORT_LIMIT]:
            print("note: " + note, file=stream)
        if len(self.notes) > REPORT_LIMIT:
            print(f"note: {len(self.notes) - REPORT_LIMIT} more notes", file=stream)
        shown = Counter()
        for violation in self.violations:
            shown[violation.rule] += 1
            if shown[violation.rule] <= REPORT_LIMIT:
                where = "" if violation.pc is None else f" pc{violation.pc}"
                where += "" if violation.cycle is None else f" cycle {violation.cycle}"
                print(f"FAIL {violation.rule}{where}: {violation.text}", file=stream)
        for rule, count in sorted(shown.items()):
            if count > REPORT_LIMIT:
                print(f"FAIL {rule}: {count - REPORT_LIMIT} more not shown", file=stream)
        count = len(self.violations)
        status = "PASS" if not count else f"FAIL ({count} violation{'s' if count > 1 else ''})"
        span = f"cycles 0 to {self.last_cycle}, " if self.checked else ""
        print(f"check_trace: {span}{status}", file=stream)


def same_data(left, right, enables):
    mask = (HALF_MASK if enables & 1 else 0) | (HALF_MASK << 128 if enables & 2 else 0)
    return left & mask == right & mask


def swap_order(first, second):
    first.order, second.order = 0, 1


def record_normal(tracker, row, col, cycle, phase):
    if row:
        tracker.record(row_class(bits(row, 21, 19)), cycle, phase, f"normal {describe_row(row)}")
    if col:
        tracker.record(col_class(bits(col, 12, 11)), cycle, phase, f"normal {describe_col(col)}")


def check_file(path, stream=sys.stdout):
    with open(path, errors="replace") as trace:
        checker = Checker(trace)
    passed = checker.check()
    checker.summary(stream)
    return passed, checker


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a bench trace against the interface rules.")
    parser.add_argument("log", help="bench log with T lines")
    arguments = parser.parse_args(argv)
    try:
        passed, _ = check_file(arguments.log)
    except OSError as error:
        print(f"check_trace: {error}", file=sys.stderr)
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
