#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SLVT_LIMIT_PCT = 32.0
SESSION_TIMEOUT_S = 900
PHYSICAL = ("tap", "fill", "decap", "tie")
LOGIC = ("logic", "flop", "latch", "gate")
FLAVOURS = ("R", "L", "SL")

TOOL_LINE = re.compile(r"^(OpenROAD \S+ *|Features included .*|This program is licensed .*|Components of this program .*"
                       r"|\[INFO \S+\] .*|\[WARNING \S+\] .*|)$")
LINE = {
    "count": re.compile(r"^count (\w+) (R|L|SL|none) (\d+)$"),
    "area": re.compile(r"^area (\w+) ([\d.]+)$"),
    "core": re.compile(r"^core ([\d.]+)$"),
    "clock": re.compile(r"^clock (\w+) (\d+|missing)$"),
    "done": re.compile(r"^done$"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    log_path = os.path.join(arguments.out, "cells.log")
    failures = []
    figures = []

    counts = {}
    areas = {}
    core = None
    clocks = {}
    finished = False
    if not os.path.isfile(arguments.db):
        failures.append(f"missing file {arguments.db}")
    else:
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_report.tcl")
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", script],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S,
                                        env=dict(os.environ, PSEQ_DB=arguments.db)).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {SESSION_TIMEOUT_S} s"
        except OSError as error:
            status = f"no start ({error})"
        if status != 0:
            failures.append(f"OpenROAD ended with {status} (see {log_path})")
        with open(log_path) as log:
            for number, text in enumerate(log, 1):
                text = text.rstrip("\n")
                keyword = text.split(" ", 1)[0]
                match = LINE[keyword].match(text) if keyword in LINE else None
                if keyword in LINE and not match:
                    failures.append(f"unparsed line {number} of {log_path}: {text[:120]}")
                elif keyword == "count":
                    counts[(match.group(1), match.group(2))] = int(match.group(3))
                elif keyword == "area":
                    areas[match.group(1)] = float(match.group(2))
                elif keyword == "core":
                    core = float(match.group(1))
                elif keyword == "clock":
                    clocks[match.group(1)] = match.group(2)
                elif keyword == "done":
                    finished = True
                elif not TOOL_LINE.match(text):
                    failures.append(f"unexpected line {number} of {log_path}: {text[:120]}")
        if not finished:
            failures.append(f"the session did not reach its end (see {log_path})")

    def total(kinds, flavour=None):
        return sum(count for (kind, vt), count in counts.items() if kind in kinds and flavour in (None, vt))

    logic = total(LOGIC)
    every = total(LOGIC + PHYSICAL)
    if finished and not logic:
        failures.append("the database holds no logic cell")
    unknown = total(LOGIC + PHYSICAL, "none")
    if unknown:
        failures.append(f"{unknown} standard cells have no R, L or SL suffix")

    if finished and logic and core:
        figures += [("cells_with_physical", every), ("cells_logic", logic)]
        for flavour in FLAVOURS:
            figures += [(f"cells_with_physical_{flavour}", total(LOGIC + PHYSICAL, flavour)),
                        (f"cells_logic_{flavour}", total(LOGIC, flavour))]
        slvt = 100.0 * total(LOGIC, "SL") / logic
        figures += [("slvt_share_pct", f"{slvt:.2f}"), ("flops", total(("flop",))), ("latches", total(("latch",))),
                    ("clock_gates", total(("gate",))), ("macros", total(("macro",)))]
        for clock in ("clk_dfi", "clk_noc", "pclk"):
            if clocks.get(clock, "missing") == "missing":
                failures.append(f"clock port {clock} not found")
            else:
                figures.append((f"clock_buffers_{clock}", clocks[clock]))
        standard = sum(area for kind, area in areas.items() if kind not in ("macro", "fill", "decap"))
        macro = areas.get("macro", 0.0)
        figures += [("core_area_um2", f"{core:.1f}"), ("standard_cell_area_um2", f"{standard:.1f}"),
                    ("macro_area_um2", f"{macro:.1f}"),
                    ("utilization_pct", f"{100.0 * (standard + macro) / core:.2f}"),
                    ("standard_cell_utilization_pct", f"{100.0 * standard / (core - macro):.2f}")]
        if slvt > SLVT_LIMIT_PCT:
            failures.append(f"SLVT share {slvt:.2f}% of logic cells over the limit of {SLVT_LIMIT_PCT:.0f}%")
    elif finished and not core:
        failures.append("no core area in the database")

    for name, value in figures:
        print(f"FIGURE {name} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
