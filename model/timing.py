from dataclasses import dataclass, fields, replace

from model.commands import ACT, MRS, PRE, PREA, RD, REFAB, REFPB, WR

# REGISTER WIDTHS AND RESET VALUES
WIDTHS = {"tRCD": 6, "tRP": 6, "tRAS": 6, "tRRD": 6, "tCCD": 6, "tFAW": 6, "tWR": 6,
          "tRTP": 6, "tWTR": 6, "tRTW": 6, "tMRD": 6, "tWL": 4, "tRFC": 9}


@dataclass(frozen=True)
class Timing:
    tRCD: int = 12
    tRP: int = 12
    tRAS: int = 29
    tRRD: int = 2
    tCCD: int = 1
    tFAW: int = 14
    tWR: int = 14
    tRTP: int = 4
    tWTR: int = 4
    tRTW: int = 6
    tMRD: int = 8
    tWL: int = 4
    tRFC: int = 298

    @classmethod
    def from_values(cls, values, base=None):
        base = base or cls()
        masked = {name: value & (1 << WIDTHS[name]) - 1 for name, value in values.items()}
        return replace(base, **masked)

    def window(self, name):
        """Window length in cycles. A register value of 0 acts as 1 in every window."""
        def value(register):
            return max(getattr(self, register), 1)
        if name == "tWL+1+tWR":
            return self.tWL + 1 + value("tWR")
        if name == "tWL+1+tWTR":
            return self.tWL + 1 + value("tWTR")
        return value(name)

    def t_yield(self):
        longest = max(self.window(name) for name, _, _ in WINDOWS)
        return 4 + longest + self.window("tRP") + self.window("tMRD")

    def values(self):
        return {field.name: getattr(self, field.name) for field in fields(self)}


# WINDOW TABLE
# Every later command B is a broadcast command, so bank numbers never matter:
# a window from a single-bank command A applies to B whatever the bank.
CLASSES = ("ACT", "PRE", "RD", "WR", "MRS", "REF")

WINDOWS = (
    ("tRCD", "ACT", ("RD", "WR")),
    ("tRAS", "ACT", ("PRE",)),
    ("tRP", "PRE", ("ACT", "MRS")),
    ("tWL+1+tWR", "WR", ("PRE",)),
    ("tRTP", "RD", ("PRE",)),
    ("tRRD", "ACT", ("ACT",)),
    ("tFAW", "ACT", ("ACT",)),
    ("tCCD", "RD", ("RD", "WR")),
    ("tCCD", "WR", ("RD", "WR")),
    ("tWL+1+tWTR", "WR", ("RD",)),
    ("tRTW", "RD", ("WR",)),
    ("tMRD", "MRS", CLASSES),
    ("tRFC", "REF", CLASSES),
)


def row_class(op):
    return {ACT: "ACT", PRE: "PRE", PREA: "PRE", REFAB: "REF", REFPB: "REF", MRS: "MRS"}.get(op)


def col_class(op):
    return {RD: "RD", WR: "WR"}.get(op)


@dataclass(frozen=True)
class Issued:
    cycle: int
    phase: int
    text: str

    @property
    def tck(self):
        return 2 * self.cycle + self.phase


class WindowTracker:
    """Latest command of each class on one pseudo-channel, enough to judge every window."""

    def __init__(self):
        self.latest = {}

    def record(self, klass, cycle, phase, text):
        if klass is None:
            return
        previous = self.latest.get(klass)
        if previous is None or previous.tck <= 2 * cycle + phase:
            self.latest[klass] = Issued(cycle, phase, text)

    def reset(self, cycle):
        """Every window opens at once, as after rst_dfi_n."""
        for klass in CLASSES:
            self.latest[klass] = Issued(cycle, 0, "reset release")

    def clear(self):
        self.latest = {}

    def violations(self, klass, cycle, timing):
        """Windows that a phase-0 command of this class in this cycle would break."""
        broken = []
        for name, source, targets in WINDOWS:
            earlier = self.latest.get(source)
            if earlier is None or klass not in targets:
                continue
            needed = earlier.cycle + timing.window(name) + earlier.phase
            if cycle < needed:
                broken.append((name, earlier, needed))
        return broken

    def earliest(self, klass, timing):
        cycle = 0
        for name, source, targets in WINDOWS:
            earlier = self.latest.get(source)
            if earlier is not None and klass in targets:
                cycle = max(cycle, earlier.cycle + timing.window(name) + earlier.phase)
        return cycle

    def expiry(self, timing):
        """First cycle in which no window from any recorded command is still open."""
        cycle, holder = 0, None
        for name, source, _ in WINDOWS:
            earlier = self.latest.get(source)
            if earlier is None:
                continue
            end = earlier.cycle + timing.window(name) + earlier.phase
            if end > cycle:
                cycle, holder = end, (name, earlier)
        return cycle, holder
