import io
import random
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.check_trace import Checker, check_file  # noqa: E402
from model.commands import (ACT, MRS, OP_ACT, OP_END, OP_LOOP, OP_NEXTROW, OP_NOP, OP_PRE,  # noqa: E402
                            OP_RD, OP_REGW, OP_SETL, OP_WR, PRE, PREA, RD, REFAB, WR, ColCommand,
                            Descriptor, RowCommand, bits, col_word, instruction, mrs_word,
                            row_beat_data, row_beat_entries, row_word, store_line_data,
                            store_line_words)
from model.kernel import KernelError, expand  # noqa: E402
from model.pseq_model import FREE, FULL, OWNED, SchInputs, Sequencer  # noqa: E402
from model.timing import Timing, WindowTracker  # noqa: E402
from model.trace import TraceWriter, read_trace  # noqa: E402

CASES = ROOT / "tests" / "cases"
SMALL = Timing(tRCD=2, tRP=2, tRAS=4, tRRD=2, tCCD=1, tFAW=4, tWR=2, tRTP=2, tWTR=2, tRTW=3,
               tMRD=2, tWL=4, tRFC=6)
ENTER, EXIT = 0x40001, 0x40000


# ENCODING
def test_command_words():
    assert row_word(ACT, 3, 0x10) == 0x98010
    assert row_word(PREA) == 0x180000
    assert col_word(RD, 3, 2) == 0x982
    assert col_word(WR, 0, 1) == 0x1001
    assert mrs_word(ENTER) == 0x340001
    assert RowCommand.decode(0x118000) == RowCommand(PRE, 3, 0)
    assert ColCommand.decode(0x805) == ColCommand(RD, 0, 5)
    assert RowCommand(MRS, 8, 1).encode() == 0x340001


def test_descriptor_fields():
    value = Descriptor(first_pc=0x12, first_row=0x34, rows_m1=0x56, half=1, results=True, tag=0xBEEF).encode()
    assert value == 0xBEEF_0356_3412
    assert Descriptor.decode(value) == Descriptor(0x12, 0x34, 0x56, 1, True, 0xBEEF)
    assert Descriptor.decode(0x123402000000) == Descriptor(0, 0, 0, 0, True, 0x1234)


def test_instruction_fields():
    write = instruction(OP_WR, count=128, column=0x7F, line=0x41)
    assert bits(write, 63, 60) == OP_WR and bits(write, 22, 16) == 127
    assert bits(write, 6, 0) == 0x7F and bits(write, 14, 8) == 0x41
    assert instruction(OP_REGW, register=8, value=1) == 5 << 60 | 8 << 15 | 1
    assert instruction(OP_SETL, counter=3, count=200) == 6 << 60 | 3 << 32 | 200
    assert instruction(OP_LOOP, counter=2, target=0x81) == 7 << 60 | 0x81 << 40 | 2 << 32
    assert instruction(OP_NEXTROW, target=5) == 8 << 60 | 5 << 40


def test_host_lines():
    words = [1, 2 << 60, 3, (1 << 64) - 1]
    assert store_line_words(store_line_data(words)) == words
    entries = [0x7FFF, 1, 2, 3, 4, 5, 6, 0x123]
    assert row_beat_entries(row_beat_data(entries)) == entries
    assert row_beat_entries(0xFFFF_FFFF) == [0x7FFF] + [0] * 7


# TIMING WINDOWS
def test_t_yield_takes_the_largest_window():
    assert Timing().t_yield() == 322
    assert Timing(tRFC=10).t_yield() == 4 + 29 + 12 + 8
    assert SMALL.t_yield() == 15


def test_precharge_opens_trp_to_mrs():
    tracker = WindowTracker()
    tracker.record("PRE", 10, 0, "sequencer PREA")
    assert [name for name, _, _ in tracker.violations("MRS", 11, SMALL)] == ["tRP"]
    assert not tracker.violations("MRS", 12, SMALL)


def test_zero_register_acts_as_one():
    timing = Timing(tRRD=0, tWR=0)
    assert timing.window("tRRD") == 1
    assert timing.window("tWL+1+tWR") == timing.tWL + 2


def test_activates_closer_than_trrd_fail():
    timing = Timing(tRRD=3, tFAW=1)
    tracker = WindowTracker()
    tracker.record("ACT", 10, 0, "normal ACT")
    broken = tracker.violations("ACT", 12, timing)
    assert [name for name, _, _ in broken] == ["tRRD"]
    assert broken[0][2] == 13
    assert not tracker.violations("ACT", 13, timing)


def test_phase1_command_adds_a_cycle():
    tracker = WindowTracker()
    tracker.record("WR", 10, 1, "normal WR")
    assert tracker.earliest("WR", Timing(tCCD=1)) == 12
    assert tracker.violations("WR", 11, Timing(tCCD=1))


def test_broadcast_act_needs_tfaw_after_every_activate():
    timing = Timing(tRRD=2, tFAW=14)
    tracker = WindowTracker()
    tracker.record("ACT", 0, 0, "normal ACT")
    assert [name for name, _, _ in tracker.violations("ACT", 5, timing)] == ["tFAW"]


def test_reset_opens_every_window():
    tracker = WindowTracker()
    tracker.reset(100)
    assert tracker.earliest("PRE", Timing()) == 100 + 298
    assert tracker.expiry(SMALL)[0] == 100 + 7


# MICROKERNEL EXPANSION
def kernel_store(program, first=0):
    store = [0] * 256
    for offset, word in enumerate(program):
        store[(first + offset) % 256] = word
    return store


def test_expansion_with_setl_loop_nextrow():
    program = [
        instruction(OP_ACT),
        instruction(OP_SETL, counter=1, count=1),
        instruction(OP_WR, count=2, column=127, line=127),
        instruction(OP_LOOP, counter=1, target=0xFE + 2 & 0xFF),
        instruction(OP_PRE),
        instruction(OP_NEXTROW, target=0xFE),
        instruction(OP_ACT),
        instruction(OP_END),
    ]
    store = kernel_store(program, first=0xFE)
    rows = [0x100 + entry for entry in range(256)]
    descriptor = Descriptor(first_pc=0xFE, first_row=0xFE, rows_m1=2)
    text = [str(command) for command in expand(descriptor, store, rows)]
    body = ["WR c127 l127", "WR c0 l0"] * 2 + ["PREA"]
    assert text == (["ACT r0x1fe"] + body + ["ACT r0x1ff"] + body + ["ACT r0x100"] + body
                    + ["ACT r0x101"])


def test_expansion_reads_and_regw():
    program = [instruction(OP_RD, count=3, column=126), instruction(9), instruction(OP_NOP),
               instruction(OP_REGW, register=4, value=0x55), instruction(OP_END)]
    commands = expand(Descriptor(), kernel_store(program), [0] * 256)
    assert [command.read_index for command in commands[:3]] == [0, 1, 2]
    assert [bits(command.word, 6, 0) for command in commands[:3]] == [126, 127, 0]
    assert commands[3].word == row_word(MRS, 4, 0x55)


def test_loop_with_zero_counter_falls_through():
    program = [instruction(OP_ACT), instruction(OP_LOOP, counter=2, target=0), instruction(OP_END)]
    assert len(expand(Descriptor(), kernel_store(program), [7] * 256)) == 1


def test_kernel_without_end_is_reported():
    with pytest.raises(KernelError):
        expand(Descriptor(), [0] * 256, [0] * 256, instruction_limit=1000)


# MODEL TESTBENCH
class Harness:
    """Drives the model like the bench and prints the same trace lines."""

    def __init__(self, timing=SMALL, latency=10, traffic=None, seed=1):
        self.stream = io.StringIO()
        self.trace = TraceWriter(self.stream)
        self.model = Sequencer()
        self.timing = timing
        self.latency = latency
        self.traffic = traffic
        self.random = random.Random(seed)
        self.cycle = 0
        self.phy = defaultdict(lambda: [0, 0])
        self.ack = 0
        self.yield_at = set()
        self.yield_hold = 6
        self.yield_state = None
        self.outputs = []
        self.inputs = []
        self.reset()

    def reset(self, cycles=2):
        # The model resets before the step, so the port fell in the cycle before.
        self.trace.reset(max(self.cycle - 1, 0), "dfi", 0)
        for _ in range(cycles):
            self.model.reset()
            self.step()
        self.trace.reset(self.cycle - 1, "dfi", 1)
        assert self.model.write_timing(self.timing)
        self.model.mrs_enter, self.model.mrs_exit = ENTER, EXIT
        self.trace.config(self.timing, ENTER, EXIT)

    def load(self, program, rows=(0x123,), tiles=8, half=0):
        program = list(program) + [0] * (-len(program) % 4)
        for line in range(len(program) // 4):
            data = store_line_data(program[4 * line:4 * line + 4])
            assert self.model.write_store(line, data)
            self.trace.store(0, line, data)
        entries = list(rows) + [0] * (-len(rows) % 8)
        for beat in range(len(entries) // 8):
            data = row_beat_data(entries[8 * beat:8 * beat + 8])
            assert self.model.write_rows(beat, data)
            self.trace.rows(0, beat, data)
        for line in range(tiles):
            data = (0xA00 + 0x10 * half + line) | (0xB00 + 0x10 * half + line) << 128
            assert self.model.write_tile(half, line, data)
            self.trace.tile(0, half, line, data)

    def push(self, descriptor):
        assert self.model.push(descriptor.encode())
        self.trace.desc(0, descriptor.encode())

    def start(self):
        self.model.run = True
        self.trace.run(self.cycle, 1)

    def scheduler(self):
        sch = SchInputs()
        if self.traffic is not None:
            self.traffic(self, sch)
        previous = self.outputs[-1] if self.outputs else None
        if previous is not None:
            if previous.fence_req and not self.ack:
                self.ack = 1
            elif not previous.fence_req:
                self.ack = 0
        sch.fence_ack = self.ack
        granted = previous is not None and previous.fence_grant
        if self.cycle in self.yield_at and self.ack and self.yield_state is None and not granted:
            self.yield_state = "asking"
        if self.yield_state == "asking" and granted:
            self.yield_state = self.cycle + self.yield_hold
            sch.row_ph0 = row_word(REFAB)
        if isinstance(self.yield_state, int) and self.cycle >= self.yield_state:
            self.yield_state = None
        sch.yield_req = int(self.yield_state is not None)
        return sch

    def step(self):
        sch = self.scheduler()
        valid, data = self.phy.pop(self.cycle, (0, 0))
        out = self.model.step(sch, valid, data)
        self.inputs.append(sch)
        self.outputs.append(out)
        self.trace.signals("SCH", self.cycle, 0, (sch.row_ph0, sch.row_ph1, sch.col_ph0, sch.col_ph1,
                                                  sch.wrdata_en, sch.wrdata, sch.fence_ack, sch.yield_req))
        self.trace.signals("DFI", self.cycle, 0, (out.row_ph0, out.row_ph1, out.col_ph0, out.col_ph1,
                                                  out.wrdata_en, out.wrdata, out.fence_req, out.fence_grant))
        self.trace.read_data(self.cycle, 0, valid, data)
        for phase, col in ((0, out.col_ph0), (1, out.col_ph1)):
            if col and bits(col, 12, 11) == RD:
                burst = (0xD000 + self.cycle) | (0xE000 + self.cycle) << 128
                self.beat(self.cycle + self.latency, phase, burst & (1 << 128) - 1)
                self.beat(self.cycle + self.latency + phase, 1 - phase, burst >> 128)
        self.cycle += 1
        return out

    def beat(self, cycle, phase, data):
        slot = self.phy[cycle]
        assert not slot[0] >> phase & 1, "read bursts collide at the PHY"
        slot[0] |= 1 << phase
        slot[1] |= data << 128 * phase

    def run_until_idle(self, limit=3000, release=False):
        for _ in range(limit):
            self.step()
            model = self.model
            if release and FULL in model.result_state:
                model.release(0b11)
            if (not model.queue and model.current is None and not model.fence_req
                    and not self.ack and self.cycle > 20):
                return
        raise AssertionError("model did not go idle")

    def finish(self, result_lines=()):
        for line in result_lines:
            okay, data = self.model.read_result(line)
            self.trace.result(0, line, 0 if okay else 2, data)
        self.trace.end()
        return self.stream.getvalue()


def check_text(text):
    checker = Checker(text.splitlines(True))
    passed = checker.check()
    output = io.StringIO()
    checker.summary(output)
    return passed, checker, output.getvalue()


STREAM = [instruction(OP_ACT), instruction(OP_WR, count=4, column=0, line=0),
          instruction(OP_RD, count=2, column=5), instruction(OP_PRE), instruction(OP_END)]


def test_model_trace_passes_checker():
    bench = Harness()
    bench.load(STREAM)
    bench.push(Descriptor(results=True, tag=0x1234))
    bench.start()
    bench.run_until_idle()
    passed, checker, output = check_text(bench.finish(result_lines=(0, 1)))
    assert passed, output
    assert checker.channels[0].started == 1 and len(checker.channels[0].reads) == 2
    model = bench.model
    assert model.done_count == 1 and model.last_tag == 0x1234
    assert model.result_state == [FULL, FREE]
    assert model.status() == FULL << 16


def test_model_exact_cycle_counts():
    bench = Harness()
    bench.load(STREAM)
    bench.push(Descriptor(tag=1))
    for _ in range(20):
        bench.step()
    bench.start()
    bench.run_until_idle()
    outputs = bench.outputs
    writes = [cycle for cycle, out in enumerate(outputs) if bits(out.col_ph0, 12, 11) == WR]
    data = [cycle for cycle, out in enumerate(outputs) if out.wrdata_en == 3]
    assert data == [cycle + SMALL.tWL for cycle in writes]
    assert writes == list(range(writes[0], writes[0] + 4))
    first = next(cycle for cycle, out in enumerate(outputs) if out.row_ph0)
    ack = next(cycle for cycle, sch in enumerate(bench.inputs) if sch.fence_ack)
    assert outputs[first].row_ph0 == row_word(PREA) and first == ack + 1
    assert outputs[first + SMALL.tRP].row_ph0 == mrs_word(ENTER)


@pytest.mark.parametrize("yield_cycle", [14, 16, 18, 20, 23, 27, 30, 36])
def test_model_yield_and_resume(yield_cycle):
    bench = Harness()
    bench.load(STREAM)
    bench.push(Descriptor(results=True, tag=7))
    bench.yield_at = {yield_cycle}
    bench.start()
    bench.run_until_idle()
    passed, checker, output = check_text(bench.finish(result_lines=(0, 1)))
    assert passed, output
    commands = [out.row_ph0 or out.col_ph0 for out in bench.outputs if out.row_ph0 or out.col_ph0]
    assert commands.count(col_word(WR, 0, 0)) == 1 and commands.count(col_word(RD, 0, 6)) == 1


def random_traffic(bench, sch):
    """Normal commands at any time, also while the fence is held, which the model must survive."""
    pick = bench.random.random()
    busy = any(inputs.col_ph0 or inputs.col_ph1 for inputs in bench.inputs[-2:])
    if pick < 0.15:
        sch.row_ph0 = row_word(ACT, bench.random.randrange(16), bench.random.randrange(1 << 15))
    elif pick < 0.25:
        sch.row_ph1 = row_word(PRE, bench.random.randrange(16))
    elif pick < 0.4 and not busy:
        column = col_word(bench.random.choice((RD, WR)), bench.random.randrange(16), bench.random.randrange(128))
        if bench.random.random() < 0.5:
            sch.col_ph0 = column
        else:
            sch.col_ph1 = column
    if pick > 0.9:
        sch.wrdata_en, sch.wrdata = bench.random.randrange(1, 4), bench.random.getrandbits(256)


@pytest.mark.parametrize("seed", range(4))
def test_model_with_normal_traffic_passes_checker(seed):
    bench = Harness(traffic=random_traffic, seed=seed)
    program = [instruction(OP_ACT), instruction(OP_SETL, counter=0, count=2),
               instruction(OP_WR, count=3, column=1, line=2), instruction(OP_RD, count=2, column=9),
               instruction(OP_LOOP, counter=0, target=2), instruction(OP_PRE),
               instruction(OP_NEXTROW, target=0), instruction(OP_END)]
    bench.load(program, rows=(0x11, 0x22, 0x33))
    bench.push(Descriptor(rows_m1=2, results=True, tag=seed))
    bench.yield_at = {60}
    bench.start()
    bench.run_until_idle()
    passed, checker, output = check_text(bench.finish())
    assert passed, output
    assert checker.channels[0].finished == 1


def test_result_halves_alternate_and_wait_for_release():
    bench = Harness()
    bench.load([instruction(OP_RD, count=1, column=3), instruction(OP_END)])
    for tag in (1, 2, 3):
        bench.push(Descriptor(results=True, tag=tag))
    bench.start()
    for _ in range(300):
        bench.step()
    model = bench.model
    assert model.done_count == 2 and model.result_state == [FULL, FULL]
    assert model.read_result(0)[0] and model.read_result(32)[0]
    assert model.release(0b01)
    bench.run_until_idle()
    assert model.done_count == 3 and model.last_tag == 3
    assert model.result_state == [FULL, FULL]
    passed, _, output = check_text(bench.finish(result_lines=(0, 32)))
    assert passed, output


def test_owned_regions_are_refused():
    model = Sequencer()
    model.write_timing(SMALL)
    model.write_store(0, store_line_data([instruction(OP_RD), instruction(OP_END), 0, 0]))
    model.push(Descriptor(half=1, results=True).encode())
    model.run = True
    for _ in range(12):
        model.step(SchInputs(fence_ack=model.fence_req))
    assert model.current is not None and model.result_state[0] == OWNED
    assert not model.write_tile(1, 0, 5) and model.write_tile(0, 0, 5)
    assert not model.write_store(0, 0) and not model.write_rows(0, 0)
    assert model.read_result(3) == (False, 0)
    assert not model.release(0b01)
    assert not model.write_timing(SMALL)
    assert model.status() & 0xF == 0b0111


def test_queue_holds_64():
    model = Sequencer()
    assert all(model.push(tag) for tag in range(64))
    assert not model.push(64)
    assert model.status() >> 8 & 0x7F == 64


def test_model_passes_normal_traffic_exactly():
    model = Sequencer()
    inputs = [SchInputs(row_ph0=row_word(ACT, 1, cycle), col_ph1=col_word(RD, 2, cycle), wrdata_en=2,
                        wrdata=cycle) for cycle in range(10)]
    outputs = [model.step(sch) for sch in inputs]
    for cycle in range(2, 10):
        assert outputs[cycle].row_ph0 == inputs[cycle - 2].row_ph0
        assert outputs[cycle].col_ph1 == inputs[cycle - 2].col_ph1
        assert outputs[cycle].wrdata == inputs[cycle - 2].wrdata


def test_model_counts_fence_errors():
    model = Sequencer()
    model.step(SchInputs(yield_req=1))
    model.step(SchInputs(row_ph0=row_word(ACT), fence_ack=1))
    assert model.fence_errors() == 1 << 16 | 1


@pytest.mark.parametrize("domain, cycle", [("dfi", 25), ("dfi", 40), ("noc", 12), ("noc", 30)])
def test_resets_in_mid_run_pass_checker(domain, cycle):
    bench = Harness()
    bench.load(STREAM)
    for tag in range(3):
        bench.push(Descriptor(results=True, tag=tag))
    bench.start()
    for _ in range(cycle):
        bench.step()
    if domain == "dfi":
        bench.reset(cycles=3)
        bench.phy.clear()
    else:
        bench.trace.reset(bench.cycle, "noc", 0)
        bench.model.noc_reset()
        bench.step()
        bench.trace.reset(bench.cycle, "noc", 1)
    assert not bench.model.queue
    bench.push(Descriptor(results=True, tag=9))
    bench.start()
    bench.run_until_idle(release=True)
    assert bench.model.last_tag == 9
    passed, _, output = check_text(bench.finish(result_lines=(0, 32)))
    assert passed, output


@pytest.mark.parametrize("lost_at", [12, 17, 25])
def test_fence_ack_lost_and_back_passes_checker(lost_at):
    bench = Harness()
    bench.load(STREAM)
    bench.push(Descriptor(results=True))
    scheduler = bench.scheduler

    def dropping_scheduler():
        sch = scheduler()
        if lost_at <= bench.cycle < lost_at + 5:
            sch.fence_ack = 0
        return sch

    bench.scheduler = dropping_scheduler
    bench.start()
    bench.run_until_idle()
    assert bench.model.fence_errors() == 1 << 16
    passed, _, output = check_text(bench.finish(result_lines=(0, 1)))
    assert passed, output


def sequencer_lines(lines):
    """Positions of the DFI fields that carry a sequencer command."""
    driven = {}
    for line in lines:
        fields = line.split()
        if fields[1] == "SCH":
            driven[int(fields[2])] = fields
    found = []
    for position, line in enumerate(lines):
        fields = line.split()
        if fields[1] != "DFI":
            continue
        normal = driven.get(int(fields[2]) - 2)
        for index in (4, 6):
            if fields[index] != "0" and (normal is None or normal[index] == "0"):
                found.append((position, index))
    return found


def test_checker_catches_every_altered_or_dropped_command():
    bench = Harness()
    bench.load(STREAM)
    bench.push(Descriptor(results=True))
    bench.yield_at = {20}
    bench.start()
    bench.run_until_idle()
    lines = bench.finish(result_lines=(0,)).splitlines(True)
    assert check_text("".join(lines))[0]
    targets = sequencer_lines(lines)
    assert len(targets) == 17
    for position, index in targets:
        for mutation in ("alter", "drop"):
            fields = lines[position].split()
            fields[index] = "0" if mutation == "drop" else format(int(fields[index], 16) ^ 1, "x")
            mutated = lines[:position] + [" ".join(fields) + "\n"] + lines[position + 1:]
            assert not check_text("".join(mutated))[0], (mutation, lines[position])


def test_checker_reads_both_pseudo_channels():
    text = (CASES / "good_basic.trace").read_text()
    moved = []
    for line in text.splitlines(True):
        fields = line.split()
        if len(fields) > 2 and fields[1] in ("STORE", "ROWS", "TILE", "DESC", "RESULT"):
            fields[2] = "1"
        elif len(fields) > 3 and fields[1] in ("SCH", "DFI", "RD"):
            fields[3] = "1"
        elif len(fields) > 3 and fields[1] == "RUN":
            fields[3] = "2"
        moved.append(" ".join(fields) + "\n")
    passed, checker, output = check_text("".join(moved))
    assert passed, output
    assert checker.channels[1].finished == 1 and not checker.channels[0].commands


# TRACE CHECKER ON HAND-WRITTEN CASES
BAD_CASES = [
    ("bad_trrd", "window", "tRRD"),
    ("bad_phase1_col", "merge", "after a normal phase-1 column"),
    ("bad_passthrough", "passthrough", "two cycles earlier"),
    ("bad_wrdata", "wrdata", "tile A line 1"),
    ("bad_entry", "fence", "PREA expected"),
    ("bad_exit_early", "fence", "fence_req fell while tMRD"),
    ("bad_expansion", "expansion", "expected RD c5"),
    ("bad_unparsed", "parse", "cannot read 'zz'"),
    ("bad_no_end", "parse", "no T END"),
    ("bad_tyield", "yield", "T_yield is 15"),
    ("bad_resume", "fence", "ACT of the open row 0x123 expected first"),
]


@pytest.mark.parametrize("name", ["good_basic", "good_yield"])
def test_good_cases_pass(name):
    passed, checker = check_file(CASES / f"{name}.trace", io.StringIO())
    assert passed, checker.violations
    assert checker.channels[0].finished == 1


@pytest.mark.parametrize("name, rule, reason", BAD_CASES)
def test_bad_cases_fail_for_their_reason(name, rule, reason):
    passed, checker = check_file(CASES / f"{name}.trace", io.StringIO())
    assert not passed
    assert any(violation.rule == rule and reason in violation.text for violation in checker.violations), \
        checker.violations


EDITS = [
    ("sequencer ACT with bank 1", [("T DFI 17 0 80123 ", "T DFI 17 0 88123 ")], "command", "with bank 1"),
    ("MRS_ENTER one cycle after PREA", [("T DFI 14 0 0 0 0 0 0 0 1 0\n", "T DFI 14 0 340001 0 0 0 0 0 1 0\n"),
                                       ("T DFI 15 0 340001 ", "T DFI 15 0 0 ")], "window", "tRP: sequencer MRS"),
    ("read data never returned", [("T RD 37 0 3 e1000000000000000000000000000000d1\n", "")], "reads",
     "before the data of the RD at cycle 27"),
    ("result line altered", [("T RESULT 0 0 0 e1", "T RESULT 0 0 0 f1")], "result", "result line 0 read"),
    ("command during rst_dfi_n", [("T SCH 27 ", "T RESET 26 dfi 0\nT SCH 27 ")], "reset",
     "sequencer command during rst_dfi_n"),
    ("change to zero not printed", [("T DFI 5 0 0 0 0 0 0 0 0 0\n", "")], "format", "changed to zero"),
]


@pytest.mark.parametrize("what, replacements, rule, reason", EDITS)
def test_edited_good_case_fails(what, replacements, rule, reason):
    text = (CASES / "good_basic.trace").read_text()
    for old, new in replacements:
        assert text.count(old) == 1, what
        text = text.replace(old, new)
    passed, checker, output = check_text(text)
    assert not passed
    assert any(violation.rule == rule and reason in violation.text for violation in checker.violations), output


def test_model_waits_with_32_reads_outstanding():
    bench = Harness(latency=60)
    bench.load([instruction(OP_ACT), instruction(OP_RD, count=64, column=0), instruction(OP_END)])
    bench.push(Descriptor(results=True))
    bench.start()
    bench.run_until_idle()
    reads = [cycle for cycle, out in enumerate(bench.outputs) if bits(out.col_ph0, 12, 11) == RD]
    assert len(reads) == 64 and reads[32] >= reads[0] + 60
    passed, _, output = check_text(bench.finish(result_lines=(0, 31)))
    assert passed, output


def test_every_case_file_is_listed():
    listed = {name for name, _, _ in BAD_CASES} | {"good_basic", "good_yield"}
    assert {path.stem for path in CASES.glob("*.trace")} == listed


def test_command_line_exit_codes(tmp_path):
    def run(path):
        return subprocess.run([sys.executable, "-m", "model.check_trace", str(path)], cwd=ROOT,
                              capture_output=True, text=True, timeout=60)
    good = run(CASES / "good_basic.trace")
    assert good.returncode == 0 and "PASS" in good.stdout
    bad = run(CASES / "bad_trrd.trace")
    assert bad.returncode == 1 and "FAIL window" in bad.stdout
    assert run(tmp_path / "missing.log").returncode == 2


def test_trace_reader_rejects_undefined_values():
    events, errors = read_trace(["T DFI 3 0 x 0 0 0 0 0 0 0\n", "T SCH 3 0 0 0 0 0 0 0 1\n", "noise\n"])
    assert not events and len(errors) == 2
