from dataclasses import dataclass

from model.commands import (ACT, COL_NAMES, MRS, OP_ACT, OP_END, OP_LOOP, OP_NEXTROW, OP_PRE,
                            OP_RD, OP_REGW, OP_SETL, OP_WR, PREA, RD, ROW_NAMES, TILE_LINES, WR,
                            bits, col_word, row_word)

INSTRUCTION_LIMIT = 1 << 20


class KernelError(Exception):
    pass


@dataclass(frozen=True)
class KernelCommand:
    """One broadcast command that a microkernel decides, in program order."""
    is_row: bool
    word: int
    tile_line: int = None       # WR
    read_index: int = None      # RD, counted from 0 in the descriptor
    row: int = None             # ACT

    @property
    def op(self):
        return bits(self.word, 21, 19) if self.is_row else bits(self.word, 12, 11)

    def __str__(self):
        if self.is_row:
            op = self.op
            if op == ACT:
                return f"ACT r{self.row:#x}"
            if op == MRS:
                return f"MRS MR{bits(self.word, 18, 15)}={bits(self.word, 14, 0):#x}"
            return ROW_NAMES.get(op, f"row {self.word:#x}")
        text = f"{COL_NAMES.get(self.op, 'col')} c{bits(self.word, 6, 0)}"
        return text + (f" l{self.tile_line}" if self.tile_line is not None else "")


def prea_command():
    return KernelCommand(True, row_word(PREA))


def act_command(row):
    return KernelCommand(True, row_word(ACT, 0, row), row=row)


def expand(descriptor, store, row_list, instruction_limit=INSTRUCTION_LIMIT):
    """Commands of one descriptor, from its store and row list as they stand at its start."""
    commands = []
    address = descriptor.first_pc
    entry = descriptor.first_row
    rows_left = descriptor.rows_m1
    counters = [0, 0, 0, 0]
    reads = 0

    for _ in range(instruction_limit):
        word = store[address]
        op = bits(word, 63, 60)
        target = bits(word, 47, 40)
        next_address = (address + 1) & 0xFF

        if op == OP_ACT:
            commands.append(act_command(row_list[entry]))
        elif op in (OP_WR, OP_RD):
            count = bits(word, 22, 16) + 1
            column = bits(word, 6, 0)
            line = bits(word, 14, 8)
            for i in range(count):
                if op == OP_WR:
                    commands.append(KernelCommand(False, col_word(WR, 0, (column + i) % 128),
                                                  tile_line=(line + i) % TILE_LINES))
                else:
                    commands.append(KernelCommand(False, col_word(RD, 0, (column + i) % 128),
                                                  read_index=reads))
                    reads += 1
        elif op == OP_PRE:
            commands.append(prea_command())
        elif op == OP_REGW:
            commands.append(KernelCommand(True, row_word(MRS, bits(word, 18, 15), bits(word, 14, 0))))
        elif op == OP_SETL:
            counters[bits(word, 33, 32)] = bits(word, 7, 0)
        elif op == OP_LOOP:
            counter = bits(word, 33, 32)
            if counters[counter]:
                counters[counter] -= 1
                next_address = target
        elif op == OP_NEXTROW:
            # The entry moves on the last NEXTROW too, so an ACT after the
            # row loop names the entry after the last row.
            entry = (entry + 1) & 0xFF
            if rows_left:
                rows_left -= 1
                next_address = target
        elif op == OP_END:
            return commands

        address = next_address

    raise KernelError(f"no END within {instruction_limit} instructions from address {descriptor.first_pc}")
