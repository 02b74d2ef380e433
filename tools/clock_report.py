#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
REGIONAL_GATES = 7
WORST_LISTED = 5
SESSION_TIMEOUT_S = 1800

TOOL_LINE = re.compile(r"^(OpenROAD \S+ *|Features included .*|This program is licensed .*|Components of this program .*"
                       r"|\[INFO \S+\] .*|\[WARNING \S+\] .*|)$")
LINE = {
    "parasitics": re.compile(r"^parasitics (spef|placement)$"),
    "clock": re.compile(r"^clock clk_dfi propagated ([01]) period ([\d.]+)$"),
    "tree": re.compile(r"^tree buffers (\d+) gates (\d+) levels (\d+) other (\d+)$"),
    "other": re.compile(r"^other (\S+) (\S+)$"),
    "sink": re.compile(r"^sink (flop|macro) (\S+) (rise|fall) (-?[\d.]+|none) (-?[\d.]+|none) (prop|ideal|none) (tree|untraced)$"),
    "untimed": re.compile(r"^untimed (flop|macro) (\S+)$"),
    "gate": re.compile(r"^gate (\S+) (-?[\d.]+|none) (-?[\d.]+|none) (\S*)$"),
    "done": re.compile(r"^done timed (\d+)$"),
}


def run_corner(corner, arguments, libraries, spef, log_path):
    environment = dict(os.environ, PSEQ_LIBS=" ".join(libraries), PSEQ_DB=arguments.db, PSEQ_SDC=arguments.sdc,
                       PSEQ_SPEF=spef or "", PLATFORM_DIR=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
    command = ["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", script]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return None, [f"{corner}: OpenROAD did not finish within {SESSION_TIMEOUT_S} s"]
    except OSError as error:
        return None, [f"{corner}: OpenROAD could not start ({error})"]

    result = {"sinks": [], "gates": [], "others": [], "untimed": []}
    problems = []
    with open(log_path) as log:
        for number, text in enumerate(log, 1):
            text = text.rstrip("\n")
            keyword = text.split(" ", 1)[0]
            if keyword in LINE:
                match = LINE[keyword].match(text)
                if not match:
                    problems.append(f"{corner}: unparsed line {number} of {log_path}: {text[:120]}")
                    continue
                fields = match.groups()
                if keyword == "sink":
                    result["sinks"].append(fields)
                elif keyword == "gate":
                    result["gates"].append(fields)
                elif keyword == "other":
                    result["others"].append(fields)
                elif keyword == "untimed":
                    result["untimed"].append(fields)
                else:
                    result[keyword] = fields
            elif not TOOL_LINE.match(text) or text.startswith("[ERROR"):
                problems.append(f"{corner}: unexpected line {number} of {log_path}: {text[:120]}")
    if status != 0:
        problems.append(f"{corner}: OpenROAD exited with {status}")
    if "done" not in result:
        problems.append(f"{corner}: the session did not reach its end (see {log_path})")
    return result, problems


def judge(corner, result, figures, failures):
    prefix = f"clk_dfi_{corner}"
    propagated, _ = result.get("clock", ("0", "0"))
    buffers, gates, levels, others = (int(value) for value in result.get("tree", ("0", "0", "0", "0")))
    sinks = result["sinks"]
    flops = [sink for sink in sinks if sink[0] == "flop"]
    macros = [sink for sink in sinks if sink[0] == "macro"]
    figures += [(f"{prefix}_flop_sinks", len(flops)), (f"{prefix}_macro_sinks", len(macros)),
                (f"{prefix}_tree_buffers", buffers), (f"{prefix}_tree_levels", levels),
                (f"{prefix}_other_loads", others)]

    if not sinks:
        failures.append(f"{corner}: clk_dfi reaches no flop or macro clock pin")
        return
    if propagated != "1" or any(sink[5] == "ideal" for sink in sinks):
        failures.append(f"{corner}: clk_dfi is an ideal clock")
    if buffers == 0:
        failures.append(f"{corner}: no clock tree, clk_dfi reaches {len(sinks)} sinks through no buffer (ideal clock)")
    unreached = [sink for sink in sinks if "none" in sink[3:6]]
    if unreached:
        failures.append(f"{corner}: {len(unreached)} sinks have no clk_dfi arrival, first {unreached[0][1]}")
    untraced = [sink for sink in sinks if sink[6] == "untraced"]
    if untraced:
        failures.append(f"{corner}: {len(untraced)} timed sinks are not on the traced tree, first {untraced[0][1]}")
    if result["untimed"]:
        failures.append(f"{corner}: {len(result['untimed'])} sinks on the tree are not timed, first {result['untimed'][0][1]}")
    if unreached:
        return

    late = sorted(((float(sink[3]), sink[1]) for sink in sinks), reverse=True)
    early = sorted((float(sink[4]), sink[1]) for sink in sinks)
    insertion = late[0][0]
    skew = insertion - early[0][0]
    figures += [(f"{prefix}_insertion_max_ps", f"{insertion:.1f}"), (f"{prefix}_insertion_min_ps", f"{early[0][0]:.1f}"),
                (f"{prefix}_skew_ps", f"{skew:.1f}"), (f"{prefix}_late_spread_ps", f"{insertion - late[-1][0]:.1f}")]
    macro_late = [value for value, pin in late if pin in {sink[1] for sink in sinks if sink[0] == "macro"}]
    if macro_late:
        figures += [(f"{prefix}_macro_arrival_max_ps", f"{max(macro_late):.1f}"),
                    (f"{prefix}_macro_arrival_min_ps", f"{min(macro_late):.1f}")]
    for value, pin in late[:WORST_LISTED]:
        print(f"{corner} latest {value:.1f} ps {pin}")
    for value, pin in early[:WORST_LISTED]:
        print(f"{corner} earliest {value:.1f} ps {pin}")
    if insertion > INSERTION_LIMIT_PS:
        failures.append(f"{corner}: insertion {insertion:.1f} ps over the limit of {INSERTION_LIMIT_PS:.0f} ps at {late[0][1]}")
    if skew > SKEW_LIMIT_PS:
        failures.append(f"{corner}: skew {skew:.1f} ps over the limit of {SKEW_LIMIT_PS:.0f} ps "
                        f"({late[0][1]} against {early[0][1]})")


def judge_gates(corner, result, figures, failures, check_slack):
    gates = result["gates"]
    if len(gates) != REGIONAL_GATES:
        failures.append(f"{corner}: {len(gates)} regional gates u_cg_* found, {REGIONAL_GATES} expected")
    for name, arrival, slack, checks in gates:
        label = name.split(".")[0].split("/")[0]
        figures.append((f"{label}_{corner}_clock_arrival_ps", arrival))
        if not check_slack:
            continue
        figures.append((f"{label}_{corner}_enable_slack_ps", slack))
        if slack == "none":
            failures.append(f"{corner}: {label} has no timed enable path")
            continue
        unusual = [check for check in checks.split(",") if not re.match(r"^(setup|gating)/1$", check)]
        if unusual:
            failures.append(f"{corner}: {label} enable is timed with an exception or another cycle ({', '.join(unusual)})")
        if float(slack) < 0:
            failures.append(f"{corner}: {label} enable misses setup by {-float(slack):.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-libs", required=True, help="space-separated Liberty files")
    parser.add_argument("--fast-libs", required=True, help="space-separated Liberty files")
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    figures = []
    failures = []
    inputs = [arguments.db, arguments.sdc] + [path for path in (arguments.spef_slow, arguments.spef_fast) if path]
    corners = [("slow", arguments.slow_libs.split(), arguments.spef_slow),
               ("fast", arguments.fast_libs.split(), arguments.spef_fast)]
    for corner, libraries, _ in corners:
        if not libraries:
            failures.append(f"{corner}: no Liberty files given")
        inputs += libraries
    missing = [path for path in inputs if not os.path.isfile(path)]
    for path in missing:
        failures.append(f"missing file {path}")

    if not missing and not failures:
        for corner, libraries, spef in corners:
            log_path = os.path.join(arguments.out, f"clock_{corner}.log")
            result, problems = run_corner(corner, arguments, libraries, spef, log_path)
            failures += problems
            if result is None or problems:
                continue
            print(f"{corner}: parasitics from {'SPEF' if spef else 'placement estimate'}, log {log_path}")
            for pin, master in result["others"][:WORST_LISTED]:
                print(f"{corner} other load {pin} ({master})")
            judge(corner, result, figures, failures)
            judge_gates(corner, result, figures, failures, corner == "slow")

    for name, value in figures:
        print(f"FIGURE {name} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
