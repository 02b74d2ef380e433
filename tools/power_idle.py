#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import cell_models

RATIO_LIMIT_PCT = 18.0
ANNOTATION_LIMIT_PCT = 90.0
MACROS = ("fakeram7_64x256", "fakeram7_256x32", "fakeregfile_64x64")
MACRO_COUNT = 16
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 1800
POWER_TIMEOUT_S = 1800
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "load": ("load_start_ns", "load_end_ns")}
QUIET_PHY = "+phy_quiet"
CASES = (("idle", "idle", [QUIET_PHY]), ("load", "load", [QUIET_PHY]),
         ("idle_random", "idle", []), ("load_random", "load", []))
TOOLS = os.path.dirname(os.path.abspath(__file__))


class Failure(Exception):
    pass


def timed(command, log_path, timeout, **options):
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, **options).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(command[0])} did not finish within {timeout} s (see {log_path})")
    except OSError as error:
        raise Failure(f"{command[0]} could not start ({error})")
    return status, time.monotonic() - start


def bench_sources(root):
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "test=workload" in entry.split()[0]]
    if len(runs) != 1:
        raise Failure(f"design.json has {len(runs)} workload runs, one expected")
    period = design["clocks"][0]["period_ns"]
    files = [os.path.join(root, path) for path in bench["files"]]
    options = [f"+incdir+{os.path.join(root, path)}" for path in design.get("inc", []) + bench.get("inc", [])]
    defines = dict(design.get("defines") or {}, **(bench.get("defines") or {}))
    options += [f"+define+{name}={value}" for name, value in defines.items()]
    return files, options, runs[0].split() + [f"+period_ns={period}"], bench.get("timescale", "1ns/1ps")


# GATE-LEVEL BENCH
def build(arguments, root, figures):
    bench_files, options, plusargs, timescale = bench_sources(root)
    macro_models = [os.path.join(root, "sim", f"{name}.sv") for name in MACROS]
    sources = bench_files + macro_models + [os.path.join(TOOLS, "activity_dump.sv")]
    os.makedirs(arguments.build, exist_ok=True)
    models = os.path.join(arguments.build, "cells.v")
    binary = os.path.join(arguments.build, "obj", "bench")

    # The generated C++ is compiled without optimisation. It builds several times
    # faster, and a run of the workload still takes seconds.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "--timescale", timescale, "-j", str(arguments.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", os.path.join(arguments.build, "obj"),
               "-o", "bench"] + options + sources + [models, arguments.netlist]

    # A build is reused only for the same command, netlist, bench and cell models.
    # The job count is left out because it does not change the binary.
    jobs = command.index("-j")
    digest = hashlib.sha256(" ".join(command[:jobs] + command[jobs + 2:]).encode())
    for path in [arguments.netlist] + sources + arguments.liberty + [os.path.join(TOOLS, "cell_models.py")]:
        state = os.stat(path)
        digest.update(f"{os.path.abspath(path)} {state.st_size} {state.st_mtime_ns}\n".encode())
    stamp = os.path.join(arguments.build, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"gate-level bench reused from {arguments.build}")
        return binary, plusargs

    try:
        cells, physical = cell_models.write(arguments.netlist, arguments.liberty, MACROS, models)
    except ValueError as error:
        raise Failure(f"cell models: {error}")
    print(f"cell models for {cells} cells and {physical} physical-only cells written to {models}")

    status, seconds = timed(command, os.path.join(arguments.build, "build.log"), BUILD_TIMEOUT_S)
    figures.append(("gatesim_build_s", f"{seconds:.0f}"))
    if status != 0 or not os.path.isfile(binary):
        raise Failure(f"the gate-level bench did not build (see {arguments.build}/build.log)")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary, plusargs


def run_bench(binary, plusargs, log_path, root, extra=()):
    status, seconds = timed([binary] + plusargs + list(extra), log_path, RUN_TIMEOUT_S, cwd=root)
    with open(log_path) as handle:
        text = handle.read()
    return status, seconds, text


# The dump holds the whole bench. Only the netlist's scope is kept, which also
# leaves out the bench's real variables that the VCD reader of OpenSTA cannot take.
def trim_vcd(source, target, scope=("pseq_tb", "dut")):
    stack = []
    kept = set()
    changes = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
                if tuple(stack[:len(scope)]) == scope[:len(stack)]:
                    writer.write(line)
            elif words[0] == "$upscope":
                if tuple(stack[:len(scope)]) == scope[:len(stack)]:
                    writer.write(line)
                stack.pop()
            elif words[0] == "$var":
                if tuple(stack[:len(scope)]) == scope and words[1] != "real":
                    kept.add(words[3])
                    writer.write(line)
            elif words[0] == "$enddefinitions":
                writer.write(line)
                break
            elif words[0] in ("$version", "$timescale", "$date"):
                writer.write(line)
        for line in reader:
            if line[0] == "#" or line.startswith("$"):
                writer.write(line)
            elif line[0] in "01xzXZ":
                if line[1:].strip() in kept:
                    writer.write(line)
                    changes += 1
            elif line[0] in "bB":
                if line.split()[1] in kept:
                    writer.write(line)
                    changes += 1
    return len(kept), changes


# POWER PER WINDOW
def window_power(arguments, name, vcd, out):
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, PSEQ_LIBS=" ".join(arguments.liberty), PSEQ_NETLIST=arguments.netlist,
                       PSEQ_SDC=arguments.sdc, PSEQ_SPEF=arguments.spef, PSEQ_VCD=vcd, PSEQ_OUT=out)
    log_path = os.path.join(out, "power.log")
    for path in ("power.json", "macros.json", "instances.json", "clock_trees.txt"):
        if os.path.exists(os.path.join(out, path)):
            os.remove(os.path.join(out, path))
    status, _ = timed(["sta", "-threads", "2", "-no_init", "-no_splash", "-exit", os.path.join(TOOLS, "power_window.tcl")],
                      log_path, POWER_TIMEOUT_S, env=environment)
    with open(log_path) as handle:
        text = handle.read()
    if status != 0 or not re.search(r"^done$", text, re.M):
        raise Failure(f"{name}: the power session did not finish (see {log_path})")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise Failure(f"{name}: {errors[0]} (see {log_path})")

    section = re.search(r"^annotation begin$(.*?)^annotation end$", text, re.M | re.S)
    if not section:
        raise Failure(f"{name}: no activity annotation report in {log_path}")
    origins = {}
    for line in section.group(1).strip().splitlines():
        match = re.match(r"^\s*(\w[\w ]*?)\s+(\d+)\s*$", line)
        if not match:
            raise Failure(f"{name}: unparsed annotation line '{line}' in {log_path}")
        origins[match.group(1)] = int(match.group(2))
    pins = sum(origins.values())
    if not pins:
        raise Failure(f"{name}: the annotation report counts no pin")
    annotated = 100.0 * origins.get("vcd", 0) / pins

    macros = re.search(r"^macros (\d+)$", text, re.M)
    if not macros or int(macros.group(1)) != MACRO_COUNT:
        raise Failure(f"{name}: {macros.group(1) if macros else 'no'} macros found, {MACRO_COUNT} expected")
    try:
        with open(os.path.join(out, "power.json")) as handle:
            total = json.load(handle)["Total"]["total"]
        with open(os.path.join(out, "macros.json")) as handle:
            macro_report = json.load(handle)
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{name}: the power report could not be read ({error})")
    macro_power = sum(entry["total"] for entry in macro_report) if isinstance(macro_report, list) else None
    if macro_power is None or len(macro_report) != MACRO_COUNT:
        raise Failure(f"{name}: the macro power report does not list {MACRO_COUNT} instances")
    trees, sinks = clock_trees(os.path.join(out, "clock_trees.txt"), name)
    units = unit_power(os.path.join(out, "instances.json"), {entry["name"] for entry in macro_report},
                       total - macro_power, trees)
    return {"total_mw": total * 1e3, "macro_mw": macro_power * 1e3, "cells_mw": (total - macro_power) * 1e3,
            "annotated_pct": annotated, "origins": origins, "units_mw": units, "free_sinks": sinks}


# CLOCK TREES
# Tree buffers and gates count to their clock's free or gated tree, by the
# walk of power_window.tcl. The sinks of the free clk_dfi tree are counted
# by unit, which gives each unit's share of that tree.
def clock_trees(path, name):
    trees = {}
    sinks = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"{name}: no clock tree list ({error})")
    for line in lines:
        match = re.match(r"^(buffer|gate|sink) (clk_dfi|clk_noc|pclk) (free|gated) (\S+)$", line)
        if not match:
            raise Failure(f"{name}: unparsed clock tree line '{line}' in {path}")
        kind, clock, state, instance = match.groups()
        if kind == "sink":
            if (clock, state) == ("clk_dfi", "free"):
                unit = unit_of(instance)
                sinks[unit] = sinks.get(unit, 0) + 1
        else:
            trees[instance.replace("\\", "")] = f"clock tree, {clock} {state}"
    for clock in ("clk_dfi", "clk_noc", "pclk"):
        if f"clock tree, {clock} free" not in trees.values():
            raise Failure(f"{name}: the clock tree list has no buffer of {clock} (see {path})")
    return trees, sinks


# POWER BY UNIT
# Cells are grouped by the unit instance in their name (u_pc0.u_merge), and
# cells that the flow added by the prefix of their name (clkbuf, hold, input).
# OpenSTA writes the escapes of bus indices as single backslashes, which JSON
# does not allow, so those are doubled before parsing.
def unit_of(name):
    parts = re.split(r"[./]", name)
    if parts[0] in ("u_pc0", "u_pc1", "u_intake") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    if parts[0].startswith("u_"):
        return parts[0]
    if name.startswith(("clk", "pad_clk")):
        return "clock tree"
    prefix = re.match(r"[A-Za-z]+", name)
    return f"{prefix.group(0) if prefix else 'other'} cells"


def unit_power(path, macros, cells_total, trees):
    try:
        with open(path) as handle:
            entries = json.loads(re.sub(r'\\(?![/"\\bfnrtu])', r'\\\\', handle.read()))
    except (OSError, ValueError) as error:
        raise Failure(f"the instance power report {path} could not be read ({error})")
    units = {}
    for entry in entries:
        if entry["name"] in macros:
            continue
        unit = trees.get(entry["name"].replace("\\", ""), unit_of(entry["name"]))
        units[unit] = units.get(unit, 0.0) + entry["total"] * 1e3
    if abs(sum(units.values()) - cells_total * 1e3) > 0.01 * cells_total * 1e3:
        raise Failure(f"the instance power report sums to {sum(units.values()):.3f} mW, "
                      f"not the {cells_total * 1e3:.3f} mW of the total")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical corner, cells and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", help="gate-level bench folder, shared between runs (default OUT/sim)")
    parser.add_argument("--idle-window", choices=sorted(WINDOWS), default="idle",
                        help="window whose activity stands for idle; 'load' is the bad case")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.build = arguments.build or os.path.join(arguments.out, "sim")
    for name in ("netlist", "spef", "sdc", "out", "build"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    arguments.liberty = [os.path.abspath(path) for path in arguments.liberty]
    root = os.path.dirname(TOOLS)
    os.makedirs(arguments.out, exist_ok=True)

    figures = []
    failures = []
    try:
        if not arguments.spef:
            raise Failure("no SPEF given")
        missing = [path for path in [arguments.netlist, arguments.spef, arguments.sdc] + arguments.liberty
                   if not os.path.isfile(path)]
        if missing:
            raise Failure(f"missing file {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        binary, plusargs = build(arguments, root, figures)

        # The quiet PHY holds rddata between beats and must leave the bench's
        # output exactly as it is with random data, or the windows would not
        # match. Only the simulator's own report lines (wall time) may differ.
        runs = {}
        outputs = {}
        for setting, extra in (("random", []), ("quiet", [QUIET_PHY])):
            log_path = os.path.join(arguments.out, f"workload_{setting}.log")
            status, seconds, text = run_bench(binary, plusargs, log_path, root, extra)
            figures.append((f"gatesim_workload_{setting}_s", f"{seconds:.1f}"))
            lines = text.strip().splitlines()
            if status != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
                raise Failure(f"the workload run fails on the netlist with the {setting} PHY (see {log_path})")
            runs[setting] = re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)
            outputs[setting] = [line for line in lines if not line.startswith("- ")]
        if outputs["quiet"] != outputs["random"]:
            raise Failure("the workload run prints other results with the quiet PHY than with the random PHY "
                          f"(see {arguments.out}/workload_quiet.log)")
        printed = dict(runs["random"])
        bounds = {}
        for window, (first, last) in WINDOWS.items():
            if first not in printed or last not in printed:
                raise Failure(f"the workload run printed no {first} and {last}")
            bounds[window] = (int(printed[first]), int(printed[last]))
            span = bounds[window][1] - bounds[window][0]
            figures.append((f"{window}_window_ns", span))
            if span <= 0:
                raise Failure(f"the {window} window is empty ({bounds[window][0]} ns to {bounds[window][1]} ns)")
        bounds["idle"] = bounds[arguments.idle_window]
        if arguments.idle_window != "idle":
            print(f"the idle figures use the {arguments.idle_window} window")

        # The judged ratio has the quiet PHY that the integration notes
        # require in both windows. The random PHY is measured over the same
        # windows for reference.
        results = {}
        for case, window, extra in CASES:
            first, last = bounds[window]
            vcd = os.path.join(arguments.out, f"{case}.vcd")
            if os.path.exists(vcd):
                os.remove(vcd)
            status, seconds, text = run_bench(binary, plusargs, os.path.join(arguments.out, f"{case}_dump.log"), root,
                                              extra + [f"+dump_file={vcd}", f"+dump_from_ns={first}", f"+dump_to_ns={last}"])
            if "activity_dump: " not in text or not os.path.isfile(vcd):
                raise Failure(f"the {case} window was not dumped (see {arguments.out}/{case}_dump.log)")
            netlist_vcd = os.path.join(arguments.out, f"{case}_netlist.vcd")
            signals, changes = trim_vcd(vcd, netlist_vcd)
            if not signals or not changes:
                raise Failure(f"the {case} dump holds no change of a netlist signal ({signals} signals)")
            os.remove(vcd)
            results[case] = window_power(arguments, case, netlist_vcd, os.path.join(arguments.out, case))
            result = results[case]
            print(f"{case}: {first} ns to {last} ns, PHY {'quiet' if extra else 'random'}, "
                  f"total {result['total_mw']:.3f} mW, macros {result['macro_mw']:.3f} mW, "
                  f"pins by origin {result['origins']}")
            figures += [(f"power_{case}_standard_cell_mw", f"{result['cells_mw']:.3f}"),
                        (f"activity_annotated_{case}_pct", f"{result['annotated_pct']:.1f}")]
            if result["annotated_pct"] < ANNOTATION_LIMIT_PCT:
                failures.append(f"{case}: {result['annotated_pct']:.1f}% of pins annotated from the dump, "
                                f"under {ANNOTATION_LIMIT_PCT:.0f}%")
        if results["load"]["cells_mw"] <= 0:
            raise Failure("the full-load standard-cell power is not positive")

        print("standard-cell power by unit, idle and load with the quiet PHY, then idle and load with the random PHY (mW), "
              "the 20 largest of either idle case, largest quiet idle first:")
        units = {case: results[case]["units_mw"] for case, _, _ in CASES}
        largest = set()
        for case in ("idle", "idle_random"):
            largest.update(sorted(units[case], key=lambda unit: -units[case][unit])[:20])
        for unit in sorted(largest, key=lambda unit: (-units["idle"].get(unit, 0.0), -units["idle_random"].get(unit, 0.0))):
            print(f"  {unit:28s}" + "".join(f" {units[case].get(unit, 0.0):8.3f}" for case, _, _ in CASES))
        sinks = results["idle"]["free_sinks"]
        print(f"registers and macro clock pins on the free clk_dfi tree, {sum(sinks.values())} in all, by unit:")
        for unit in sorted(sinks, key=lambda unit: -sinks[unit]):
            print(f"  {unit:28s} {sinks[unit]:8d}")
        ratio = 100.0 * results["idle"]["cells_mw"] / results["load"]["cells_mw"]
        random_ratio = 100.0 * results["idle_random"]["cells_mw"] / results["load_random"]["cells_mw"]
        figures += [("power_idle_ratio_pct", f"{ratio:.1f}"), ("power_idle_random_ratio_pct", f"{random_ratio:.1f}")]
        if ratio > RATIO_LIMIT_PCT:
            failures.append(f"idle standard-cell power is {ratio:.1f}% of full load, over the limit of {RATIO_LIMIT_PCT:.0f}%")
    except Failure as failure:
        failures.append(str(failure))

    for name, value in figures:
        print(f"FIGURE {name} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
