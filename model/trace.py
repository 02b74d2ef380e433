from dataclasses import dataclass

from model.commands import COL_WIDTH, LINE_WIDTH, ROW_WIDTH
from model.timing import WIDTHS, Timing


class TraceError(Exception):
    pass


# EVENTS
@dataclass
class Config:
    index: int
    timing: Timing
    enter: int
    exit: int


@dataclass
class Store:
    index: int
    pc: int
    line: int
    data: int


@dataclass
class Rows:
    index: int
    pc: int
    beat: int
    data: int


@dataclass
class Tile:
    index: int
    pc: int
    half: int
    line: int
    data: int


@dataclass
class Desc:
    index: int
    pc: int
    value: int


@dataclass
class Run:
    index: int
    cycle: int
    bits: int


@dataclass
class Signals:
    """One SCH or DFI line. The two flags are fence_ack and yield_req, or fence_req and fence_grant."""
    index: int
    kind: str
    cycle: int
    pc: int
    row_ph0: int
    row_ph1: int
    col_ph0: int
    col_ph1: int
    wrdata_en: int
    wrdata: int
    flag0: int
    flag1: int

    def is_zero(self):
        return not any((self.row_ph0, self.row_ph1, self.col_ph0, self.col_ph1,
                        self.wrdata_en, self.wrdata, self.flag0, self.flag1))


@dataclass
class ReadData:
    index: int
    cycle: int
    pc: int
    valid: int
    data: int


@dataclass
class Result:
    index: int
    pc: int
    line: int
    resp: int
    data: int


@dataclass
class Reset:
    index: int
    cycle: int
    domain: str
    level: int


@dataclass
class End:
    index: int


# FIELD PARSERS
def number(text, width, what, base=16):
    if base == 16 and text.startswith(("0x", "0X")):
        raise TraceError(f"{what}: hex without prefix expected, got {text!r}")
    try:
        value = int(text, base)
    except ValueError:
        raise TraceError(f"{what}: cannot read {text!r}") from None
    if value < 0 or value >> width:
        raise TraceError(f"{what}: {text} does not fit in {width} bits")
    return value


def cycle_number(text):
    return number(text, 64, "cycle", base=10)


def expect(tokens, count, kind):
    if len(tokens) != count:
        raise TraceError(f"{kind}: {count - 1} fields expected, got {len(tokens) - 1}")


def parse_signals(tokens, index, kind, flag_names):
    expect(tokens, 11, kind)
    return Signals(index, kind, cycle_number(tokens[1]), number(tokens[2], 1, "pc"),
                   number(tokens[3], ROW_WIDTH, "row_ph0"), number(tokens[4], ROW_WIDTH, "row_ph1"),
                   number(tokens[5], COL_WIDTH, "col_ph0"), number(tokens[6], COL_WIDTH, "col_ph1"),
                   number(tokens[7], 2, "wrdata_en"), number(tokens[8], LINE_WIDTH, "wrdata"),
                   number(tokens[9], 1, flag_names[0]), number(tokens[10], 1, flag_names[1]))


def parse_config(tokens, index):
    values = {}
    for token in tokens[1:]:
        name, equals, text = token.partition("=")
        if not equals or name in values:
            raise TraceError(f"CFG: bad or repeated field {token!r}")
        if name in WIDTHS:
            values[name] = number(text, 16, name, base=10)
        elif name in ("ENTER", "EXIT"):
            values[name] = number(text, 19, name)
        else:
            raise TraceError(f"CFG: unknown field {name!r}")
    missing = [name for name in list(WIDTHS) + ["ENTER", "EXIT"] if name not in values]
    if missing:
        raise TraceError("CFG: missing " + " ".join(missing))
    enter, leave = values.pop("ENTER"), values.pop("EXIT")
    return Config(index, Timing.from_values(values), enter, leave)


def parse_line(text, index):
    """One line that begins with 'T '."""
    tokens = text.split()
    kind = tokens[1] if len(tokens) > 1 else ""
    tokens = tokens[1:]
    if kind == "CFG":
        return parse_config(tokens, index)
    if kind == "STORE":
        expect(tokens, 4, kind)
        return Store(index, number(tokens[1], 1, "pc"), number(tokens[2], 6, "line"),
                     number(tokens[3], LINE_WIDTH, "data"))
    if kind == "ROWS":
        expect(tokens, 4, kind)
        return Rows(index, number(tokens[1], 1, "pc"), number(tokens[2], 5, "beat"),
                    number(tokens[3], LINE_WIDTH, "data"))
    if kind == "TILE":
        expect(tokens, 5, kind)
        if tokens[2] not in ("A", "B"):
            raise TraceError(f"TILE: half A or B expected, got {tokens[2]!r}")
        return Tile(index, number(tokens[1], 1, "pc"), "AB".index(tokens[2]),
                    number(tokens[3], 7, "line"), number(tokens[4], LINE_WIDTH, "data"))
    if kind == "DESC":
        expect(tokens, 3, kind)
        return Desc(index, number(tokens[1], 1, "pc"), number(tokens[2], 64, "descriptor"))
    if kind == "RUN":
        expect(tokens, 3, kind)
        return Run(index, cycle_number(tokens[1]), number(tokens[2], 2, "run bits"))
    if kind == "SCH":
        return parse_signals(tokens, index, kind, ("fence_ack", "yield_req"))
    if kind == "DFI":
        return parse_signals(tokens, index, kind, ("fence_req", "fence_grant"))
    if kind == "RD":
        expect(tokens, 5, kind)
        return ReadData(index, cycle_number(tokens[1]), number(tokens[2], 1, "pc"),
                        number(tokens[3], 2, "valid"), number(tokens[4], LINE_WIDTH, "rddata"))
    if kind == "RESULT":
        expect(tokens, 5, kind)
        return Result(index, number(tokens[1], 1, "pc"), number(tokens[2], 6, "line"),
                      number(tokens[3], 2, "resp"), number(tokens[4], LINE_WIDTH, "data"))
    if kind == "RESET":
        expect(tokens, 4, kind)
        if tokens[2] not in ("dfi", "noc", "apb"):
            raise TraceError(f"RESET: domain dfi, noc or apb expected, got {tokens[2]!r}")
        return Reset(index, cycle_number(tokens[1]), tokens[2], number(tokens[3], 1, "level"))
    if kind == "END":
        expect(tokens, 1, kind)
        return End(index)
    raise TraceError(f"unknown record {kind!r}")


def read_trace(lines):
    """Events of every 'T ' line, and the lines that could not be read."""
    events, errors = [], []
    for line_number, text in enumerate(lines, 1):
        text = text.rstrip("\n")
        if not text.startswith("T "):
            continue
        try:
            events.append(parse_line(text, line_number))
        except TraceError as error:
            errors.append((line_number, str(error), text))
    return events, errors


# WRITER
class TraceWriter:
    """Prints trace lines in the bench format, for traces made by the model."""

    def __init__(self, stream):
        self.stream = stream
        self.last = {}

    def line(self, text):
        self.stream.write("T " + text + "\n")

    def config(self, timing, enter, leave):
        values = " ".join(f"{name}={value}" for name, value in timing.values().items())
        self.line(f"CFG {values} ENTER={enter:x} EXIT={leave:x}")

    def store(self, pc, line, data):
        self.line(f"STORE {pc} {line:x} {data:x}")

    def rows(self, pc, beat, data):
        self.line(f"ROWS {pc} {beat:x} {data:x}")

    def tile(self, pc, half, line, data):
        self.line(f"TILE {pc} {'AB'[half]} {line:x} {data:x}")

    def desc(self, pc, value):
        self.line(f"DESC {pc} {value:x}")

    def run(self, cycle, run_bits):
        self.line(f"RUN {cycle} {run_bits:x}")

    def reset(self, cycle, domain, level):
        self.line(f"RESET {cycle} {domain} {level}")

    def signals(self, kind, cycle, pc, values):
        """values: row_ph0 row_ph1 col_ph0 col_ph1 wrdata_en wrdata and the two flags."""
        values = tuple(values)
        previous = self.last.get((kind, pc), (0,) * 8)
        self.last[(kind, pc)] = values
        if any(values) or values != previous:
            fields = " ".join(f"{value:x}" for value in values)
            self.line(f"{kind} {cycle} {pc} {fields}")

    def read_data(self, cycle, pc, valid, data):
        if valid:
            self.line(f"RD {cycle} {pc} {valid:x} {data:x}")

    def result(self, pc, line, resp, data):
        self.line(f"RESULT {pc} {line:x} {resp:x} {data:x}")

    def end(self):
        self.line("END")
