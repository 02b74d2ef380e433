from dataclasses import dataclass

# ROW AND COLUMN OPCODES
ROW_NONE, ACT, PRE, PREA, REFAB, REFPB, MRS, ROW_RESERVED = range(8)
COL_NONE, RD, WR, COL_RESERVED = range(4)

ROW_NAMES = {ACT: "ACT", PRE: "PRE", PREA: "PREA", REFAB: "REFAB",
             REFPB: "REFPB", MRS: "MRS", ROW_RESERVED: "ROW7"}
COL_NAMES = {RD: "RD", WR: "WR", COL_RESERVED: "COL3"}

ROW_WIDTH = 22
COL_WIDTH = 13
LINE_WIDTH = 256

# MICROINSTRUCTION OPCODES
OP_NOP, OP_ACT, OP_WR, OP_RD, OP_PRE, OP_REGW, OP_SETL, OP_LOOP, OP_NEXTROW = range(9)
OP_END = 15
OP_NAMES = {OP_NOP: "NOP", OP_ACT: "ACT", OP_WR: "WR", OP_RD: "RD", OP_PRE: "PRE",
            OP_REGW: "REGW", OP_SETL: "SETL", OP_LOOP: "LOOP",
            OP_NEXTROW: "NEXTROW", OP_END: "END"}

# MEMORY SIZES
STORE_LINES = 64
STORE_WORDS = 256
ROW_ENTRIES = 256
TILE_LINES = 128
RESULT_LINES = 64
RESULT_HALF_LINES = 32
QUEUE_DEPTH = 64
MAX_READS = 32


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# COMMAND WORDS
def row_word(op, bank=0, address=0):
    return (op & 7) << 19 | (bank & 15) << 15 | (address & 0x7FFF)


def col_word(op, bank=0, column=0):
    return (op & 3) << 11 | (bank & 15) << 7 | (column & 0x7F)


def mrs_word(setting):
    """MRS row command from a 19-bit MRS_ENTER or MRS_EXIT value."""
    return row_word(MRS, bits(setting, 18, 15), bits(setting, 14, 0))


@dataclass(frozen=True)
class RowCommand:
    op: int
    bank: int
    address: int

    @classmethod
    def decode(cls, word):
        return cls(bits(word, 21, 19), bits(word, 18, 15), bits(word, 14, 0))

    def encode(self):
        return row_word(self.op, self.bank, self.address)

    def __str__(self):
        name = ROW_NAMES.get(self.op, "none")
        if self.op == MRS:
            return f"MRS MR{self.bank}={self.address:#x}"
        if self.op == ACT:
            return f"ACT b{self.bank} r{self.address:#x}"
        if self.op in (PREA, REFAB):
            return name
        return f"{name} b{self.bank}"


@dataclass(frozen=True)
class ColCommand:
    op: int
    bank: int
    column: int

    @classmethod
    def decode(cls, word):
        return cls(bits(word, 12, 11), bits(word, 10, 7), bits(word, 6, 0))

    def encode(self):
        return col_word(self.op, self.bank, self.column)

    def __str__(self):
        return f"{COL_NAMES.get(self.op, 'none')} b{self.bank} c{self.column}"


def describe_row(word):
    return str(RowCommand.decode(word)) if word else "none"


def describe_col(word):
    return str(ColCommand.decode(word)) if word else "none"


# DESCRIPTOR
@dataclass(frozen=True)
class Descriptor:
    first_pc: int = 0
    first_row: int = 0
    rows_m1: int = 0
    half: int = 0
    results: bool = False
    tag: int = 0

    @classmethod
    def decode(cls, value):
        return cls(bits(value, 7, 0), bits(value, 15, 8), bits(value, 23, 16),
                   bits(value, 24, 24), bool(bits(value, 25, 25)), bits(value, 47, 32))

    def encode(self):
        return (self.first_pc & 0xFF | (self.first_row & 0xFF) << 8 | (self.rows_m1 & 0xFF) << 16
                | (self.half & 1) << 24 | int(self.results) << 25 | (self.tag & 0xFFFF) << 32)


# MICROINSTRUCTIONS
def instruction(op, **fields):
    """Encode one microinstruction from named fields."""
    value = (op & 15) << 60
    if op in (OP_WR, OP_RD):
        value |= (fields.get("count", 1) - 1 & 0x7F) << 16 | (fields.get("column", 0) & 0x7F)
        value |= (fields.get("line", 0) & 0x7F) << 8
    elif op == OP_REGW:
        value |= (fields.get("register", 0) & 15) << 15 | (fields.get("value", 0) & 0x7FFF)
    elif op == OP_SETL:
        value |= (fields.get("counter", 0) & 3) << 32 | (fields.get("count", 0) & 0xFF)
    elif op == OP_LOOP:
        value |= (fields.get("counter", 0) & 3) << 32 | (fields.get("target", 0) & 0xFF) << 40
    elif op == OP_NEXTROW:
        value |= (fields.get("target", 0) & 0xFF) << 40
    return value


def describe_instruction(value):
    op = bits(value, 63, 60)
    name = OP_NAMES.get(op, f"NOP{op}")
    if op in (OP_WR, OP_RD):
        text = f"{name} x{bits(value, 22, 16) + 1} c{bits(value, 6, 0)}"
        return text + (f" l{bits(value, 14, 8)}" if op == OP_WR else "")
    if op == OP_REGW:
        return f"REGW MR{bits(value, 18, 15)}={bits(value, 14, 0):#x}"
    if op == OP_SETL:
        return f"SETL L{bits(value, 33, 32)}={bits(value, 7, 0)}"
    if op == OP_LOOP:
        return f"LOOP L{bits(value, 33, 32)} -> {bits(value, 47, 40)}"
    if op == OP_NEXTROW:
        return f"NEXTROW -> {bits(value, 47, 40)}"
    return name


# HOST LINES
def store_line_words(data):
    return [bits(data, 64 * i + 63, 64 * i) for i in range(4)]


def store_line_data(words):
    return sum((word & (1 << 64) - 1) << 64 * i for i, word in enumerate(words))


def row_beat_entries(data):
    return [bits(data, 32 * k + 14, 32 * k) for k in range(8)]


def row_beat_data(entries):
    return sum((entry & 0x7FFF) << 32 * k for k, entry in enumerate(entries))
