#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

CHAINS = 20
CHAIN_CLOCKS = ["clk_dfi"] * 15 + ["clk_noc"] * 4 + ["pclk"]
EXTRA_CYCLES = 256
WINDOW = 128  # the bench's shortest match
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# The scan clock gate is written here, because read_liberty leaves clock
# gates out. The latch is open while CLK is low.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


def read_chain_report(path):
    lengths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        fail(f"{path} has no header line")
    for line in lines[1:]:
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if chain >= CHAINS or chain in lengths:
            fail(f"{path}: chain {chain} is out of range or listed twice")
        if clock != CHAIN_CLOCKS[chain]:
            fail(f"{path}: chain {chain} on {clock}, planned {CHAIN_CLOCKS[chain]}")
        lengths[chain] = length
    if len(lengths) != CHAINS:
        fail(f"{path} lists {len(lengths)} chains, {CHAINS} wanted")
    return lengths


def kit_libraries():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files for {group} {vt} in {platform}")
            libraries.append(found[0])
    return libraries


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited {result.returncode}, see {log}")


def build_models(work, libraries):
    cells = os.path.join(work, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), 600)
    with open(cells) as handle:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))

    gates = set()
    for library in libraries:
        if "_SEQ_" not in library:
            continue
        with (gzip.open if library.endswith(".gz") else open)(library, "rt") as handle:
            gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", handle.read()))
    if not gates:
        fail("no ICG cell in the kit's sequential Liberty")
    icg = os.path.join(work, "icg_models.v")
    with open(icg, "w") as handle:
        for name in sorted(gates - modelled):
            handle.write(ICG_MODEL.format(name=name))
    return [cells, icg]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the same run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    bench = os.path.join(HERE, "pseq_scan_tb.sv")
    macros = sorted(glob.glob(os.path.join(ROOT, "sim", "*.sv")))
    for path in [args.netlist, args.chains, bench] + macros:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not macros:
        fail("no macro model in sim/")
    lengths = read_chain_report(args.chains)
    os.makedirs(args.work, exist_ok=True)

    start = time.time()
    models = build_models(args.work, kit_libraries())
    image = os.path.join(args.work, "shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "pseq_scan_tb", bench, args.netlist] + models + macros,
        os.path.join(args.work, "build.log"), 900)
    built = time.time()

    cycles = max(lengths.values()) + EXTRA_CYCLES
    log = os.path.join(args.work, "shift.log")
    run(["vvp", "-n", image, f"+cycles={cycles}"], log, 1800)
    finished = time.time()

    found = {}
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            match = re.fullmatch(r"chain (\d+) (?:length (\d+)|no pattern)", line)
            if match:
                found[int(match.group(1))] = int(match.group(2)) if match.group(2) else None
            elif re.fullmatch(r"shift done after \d+ cycles", line):
                done = True
            elif re.search(r"\$finish called at \d+", line):
                continue
            elif line:
                fail(f"unparsed simulator line '{line}', see {log}")
    if not done or len(found) != CHAINS:
        fail(f"simulation ended early with {len(found)} chains measured, see {log}")

    failures = 0
    for chain in range(CHAINS):
        wanted = lengths[chain]
        length = found[chain]
        clock = CHAIN_CLOCKS[chain]
        if length is None:
            print(f"FAIL chain {chain} ({clock}): no pattern at scan_out[{chain}] in {cycles} cycles, "
                  f"so the chain is broken or longer than {cycles - WINDOW}")
            failures += 1
        elif length != wanted:
            difference = f"{wanted - length} too short" if length < wanted else f"{length - wanted} too long"
            print(f"FAIL chain {chain} ({clock}): shifts through {length} flops, "
                  f"the chain report gives {wanted} ({difference})")
            failures += 1
        else:
            print(f"pass chain {chain} ({clock}): {length} flops, scan_out {'inverted' if length % 2 else 'true'}")

    print(f"scan-shift: build {built - start:.0f} s, simulation {finished - built:.0f} s, {cycles} cycles")
    if failures:
        print(f"FAIL scan-shift: {failures} chains failed")
        return 1
    print("scan-shift: all 20 chains passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
