#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO = 4.5
ASPECT_TOLERANCE = 0.02
PIN_CHANNEL = 10.0
FLUSH_TOLERANCE = 0.05
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SCAN_CHAINS = 20
SCAN_CLOCKS = [("clk_dfi", 0, 14), ("clk_noc", 15, 18), ("pclk", 19, 19)]

# pattern, region, column (1 nearest the slab), edge
MACRO_ROLES = [
    (r"u_intake.u_queue0.u_macro", "intake", 1, "south"),
    (r"u_intake.u_queue1.u_macro", "intake", 1, "north"),
    (r"u_pc0.u_fetch.u_store.u_macro", "pc0", 1, "north"),
    (r"u_pc0.u_tile.u_result.u_macro", "pc0", 1, "south"),
    (r"u_pc0.u_tile.u_tile_a0.u_macro", "pc0", 2, "north"),
    (r"u_pc0.u_tile.u_tile_a1.u_macro", "pc0", 2, "south"),
    (r"u_pc0.u_tile.u_tile_b0.u_macro", "pc0", 3, "north"),
    (r"u_pc0.u_tile.u_tile_b1.u_macro", "pc0", 3, "south"),
    (r"u_pc0.u_expand.u_rowlist.u_macro", "slab0", 1, "north"),
    (r"u_pc1.u_fetch.u_store.u_macro", "pc1", 1, "north"),
    (r"u_pc1.u_tile.u_result.u_macro", "pc1", 1, "south"),
    (r"u_pc1.u_tile.u_tile_a0.u_macro", "pc1", 2, "north"),
    (r"u_pc1.u_tile.u_tile_a1.u_macro", "pc1", 2, "south"),
    (r"u_pc1.u_tile.u_tile_b0.u_macro", "pc1", 3, "north"),
    (r"u_pc1.u_tile.u_tile_b1.u_macro", "pc1", 3, "south"),
    (r"u_pc1.u_expand.u_rowlist.u_macro", "slab1", 1, "north"),
]
ORIENTATION = {"intake": "R0", "pc0": "MY", "slab0": "MY", "pc1": "R0", "slab1": "R0"}

PIN_EDGES = [
    (r"dfi_|clk_dfi$", "south"),
    (r"sch_|fence_", "north"),
    (r"axi_|apb_|scan_|rst_|test_mode$|clk_noc$|pclk$", "west"),
]

DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [format %%.4f [expr {$value / $::dbu}]] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }
puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"
set cell_area 0.0
set plain 0
set scan 0
set scan_open 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set halo [expr {[$inst getHalo] ne "NULL"}]
    puts "macro [$inst getName] $name [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]] $halo"
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match DFFHQN* $name]} { incr plain }
  if {[string match SDFH* $name]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr scan_open }
    }
  }
}
puts "cell_area [expr {$cell_area / $dbu / $dbu}]"
puts "flops $plain $scan $scan_open"
foreach blockage [$block getBlockages] {
  puts "blockage [$blockage isSoft] [box [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts "pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}
"""

# Masters are classed by name, since the dump reads no Liberty.
CHAIN_DUMP = r"""
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} { return register }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $name]} { return buffer }
  if {[regexp {^TIE} $name]} { return tie }
  return logic
}
proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] }
  }
  return $nets
}
proc roots {net} {
  if {$net eq "NULL"} { return <open> }
  set id [$net getId]
  if {[info exists ::roots($id)]} { return $::roots($id) }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
  }
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    switch [kind [$inst getMaster]] {
      buffer { foreach input [inputs $inst] { lappend found {*}[roots $input] } }
      gate { lappend found {*}[roots [[clock_iterm $inst] getNet]] }
      default { lappend found <[$inst getName]> }
    }
  }
  if {![llength $found]} { lappend found <undriven> }
  set ::roots($id) [lsort -unique $found]
  return $::roots($id)
}
proc clock_of {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} { return <none> }
  return [join [roots [$iterm getNet]] +]
}
proc cone_clocks {inst} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  set clocks {}
  while {[llength $pending] && [dict size $seen] < 50000} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    set iterm [driver $net]
    if {$iterm eq "NULL"} { continue }
    set source [$iterm getInst]
    switch [kind [$source getMaster]] {
      register - gate { lappend clocks [clock_of $source] }
      buffer - logic { lappend pending {*}[inputs $source] }
    }
  }
  if {[llength $pending]} { lappend clocks <unfinished> }
  return [lsort -unique $clocks]
}
proc walk {bterm} {
  set net [$bterm getNet]
  set flops {}
  set seen [dict create]
  set inversions 0
  while {1} {
    if {$net eq "NULL"} { return [list open - $inversions $flops] }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [list ok [$port getName] $inversions $flops] }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return [list undriven - $inversions $flops] }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "QN"} {
      if {[dict exists $seen [$inst getName]]} { return [list loop - $inversions $flops] }
      dict set seen [$inst getName] 1
      set flops [linsert $flops 0 [$inst getName]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[kind [$inst getMaster]] eq "buffer"} {
      if {[string match *INV* $master]} { incr inversions }
      set net [lindex [inputs $inst] 0]
    } else {
      return [list driver:[$inst getName]:$master - $inversions $flops]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts "scan_flop [$inst getName] [clock_of $inst]"
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^%s\[[0-9]+\]$} [$bterm getName]]} { continue }
  lassign [walk $bterm] status scan_in inversions flops
  # One flop a line, because OpenROAD breaks very long output lines
  foreach flop $flops {
    puts "chain_flop [$bterm getName] $flop"
  }
  puts "chain [$bterm getName] $status $scan_in $inversions [llength $flops]"
  if {[llength $flops]} {
    set last [lindex $flops end]
    set clocks [cone_clocks [$block findInst $last]]
    puts "chain_end [$bterm getName] $last [join [concat - $clocks] ,]"
  }
}
puts "chains_done"
"""


def dump(database, scan_out=None):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(DUMP % database)
        if scan_out:
            script.write(CHAIN_DUMP % re.escape(scan_out))
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        sys.exit(f"FAIL dump of {database}: openroad exited {result.returncode}\n{result.stderr}")
    layout = {"macros": [], "blockages": [], "pins": [], "scan_clocks": {}, "chains": {}, "chain_ends": {}}
    links = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("die", "core"):
            layout[key] = [float(value) for value in words[1:5]]
        elif key == "cell_area":
            layout["cell_area"] = float(words[1])
        elif key == "flops":
            layout["plain_flops"], layout["scan_flops"], layout["scan_open"] = map(int, words[1:4])
        elif key == "macro":
            name, master, orientation, status = words[1:5]
            box = [float(value) for value in words[5:9]]
            layout["macros"].append({"name": name, "master": master, "orientation": orientation,
                                     "status": status, "box": box, "halo": words[9] == "1"})
        elif key == "blockage":
            layout["blockages"].append({"soft": words[1] == "1",
                                        "box": [float(value) for value in words[2:6]]})
        elif key == "pin":
            layout["pins"].append({"name": words[1], "layer": words[2],
                                   "box": [float(value) for value in words[3:7]]})
        elif key == "scan_flop" and len(words) == 3:
            layout["scan_clocks"][words[1]] = words[2]
        elif key == "chain_flop" and len(words) == 3:
            links.setdefault(words[1], []).append(words[2])
        elif key == "chain" and len(words) == 6:
            flops = links.pop(words[1], [])
            if len(flops) != int(words[5]):
                sys.exit(f"FAIL dump of {database}: {words[1]} lists {len(flops)} flops of {words[5]}")
            layout["chains"][words[1]] = {"status": words[2], "scan_in": words[3],
                                          "inversions": int(words[4]), "flops": flops}
        elif key == "chain_end" and len(words) == 4:
            layout["chain_ends"][words[1]] = {"flop": words[2], "clocks": words[3].split(",")}
        elif key == "chains_done":
            layout["chains_done"] = True
        elif key in ("scan_flop", "chain_flop", "chain", "chain_end"):
            sys.exit(f"FAIL dump of {database}: unparsed line {line[:200]}")
    for key in ("die", "core", "cell_area", "plain_flops") + (("chains_done",) if scan_out else ()):
        if key not in layout:
            sys.exit(f"FAIL dump of {database} has no {key}")
    return layout


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.pending = pending

    def check(self, ok, message, key=None):
        if not ok and key in self.pending:
            print(f"OPEN {message} (signoff/pending {key})")
            self.open += 1
            return
        print(("pass " if ok else "FAIL ") + message)
        if not ok:
            self.failures += 1


def read_pending(path):
    pending = {}
    if path:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words:
                    pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_settings(checker, settings):
    for name in ("PSEQ_CORE_UTILIZATION", "PSEQ_ASPECT_RATIO", "MIN_ROUTING_LAYER",
                 "MAX_ROUTING_LAYER", "PSEQ_SCAN_CHAINS", "PSEQ_SCAN_IN"):
        checker.check(name in settings, f"setting {name} is given")
    checker.check(float(settings.get("PSEQ_CORE_UTILIZATION", 0)) == UTILIZATION,
                  f"PSEQ_CORE_UTILIZATION is {UTILIZATION:g}")
    checker.check(float(settings.get("PSEQ_ASPECT_RATIO", 0)) == ASPECT_RATIO,
                  f"PSEQ_ASPECT_RATIO is {ASPECT_RATIO:g}")
    checker.check(settings.get("MIN_ROUTING_LAYER") == "M2", "signal routing starts on M2")
    checker.check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
                  f"routing layers: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, "
                  f"signals end on {SIGNAL_LAYERS[-1]}")
    checker.check(int(settings.get("PSEQ_SCAN_CHAINS", 0)) == SCAN_CHAINS,
                  f"scan: {settings.get('PSEQ_SCAN_CHAINS')} chains configured, {SCAN_CHAINS} wanted")


def check_outline(checker, layout):
    die = layout["die"]
    core = layout["core"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    checker.check(abs(ratio / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE,
                  f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, ratio {ratio:.3f}")
    macro_area = sum(area(macro["box"]) for macro in layout["macros"])
    utilization = 100.0 * (layout["cell_area"] + macro_area) / area(core)
    checker.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"floorplan utilization {utilization:.2f}% (cells, taps and macros over the core)",
                  "floorplan-utilization")


def check_macros(checker, layout):
    core = layout["core"]
    width = core[2] - core[0]
    middle = core[0] + width / 2.0
    bounds = {
        "pc0": (core[0], core[0] + width * 175.0 / 473.0),
        "slab0": (core[0] + width * 175.0 / 473.0, middle),
        "slab1": (middle, core[0] + width * 300.0 / 473.0),
        "pc1": (core[0] + width * 300.0 / 473.0, core[2]),
    }
    placed = {}
    for pattern, region, column, edge in MACRO_ROLES:
        found = [macro for macro in layout["macros"] if re.fullmatch(pattern, macro["name"])]
        checker.check(len(found) == 1, f"macro {pattern} found once")
        if len(found) != 1:
            continue
        macro = found[0]
        box = macro["box"]
        placed[(region, column, edge)] = macro
        checker.check(macro["orientation"] == ORIENTATION[region],
                      f"{macro['name']} orientation {macro['orientation']}")
        checker.check(macro["status"] in ("FIRM", "LOCKED", "FIXED"), f"{macro['name']} is fixed")
        checker.check(macro["halo"], f"{macro['name']} has a halo")
        if edge == "south":
            checker.check(abs(box[1] - core[1]) <= FLUSH_TOLERANCE,
                          f"{macro['name']} flush with the south core edge")
        else:
            checker.check(-FLUSH_TOLERANCE <= core[3] - box[3] <= FLUSH_TOLERANCE,
                          f"{macro['name']} flush with the north core edge")
        if region in bounds:
            low, high = bounds[region]
            checker.check(low - FLUSH_TOLERANCE <= box[0] and box[2] <= high + FLUSH_TOLERANCE,
                          f"{macro['name']} lies in region {region}")
    checker.check(len(layout["macros"]) == len(MACRO_ROLES),
                  f"{len(layout['macros'])} macros, {len(MACRO_ROLES)} planned")

    for region, order in (("pc0", (3, 2, 1)), ("pc1", (1, 2, 3))):
        columns = [(placed.get((region, column, "north")), placed.get((region, column, "south")))
                   for column in order]
        if any(north is None or south is None for north, south in columns):
            checker.check(False, f"{region} columns complete")
            continue
        for north, south in columns:
            checker.check(abs(north["box"][0] - south["box"][0]) <= FLUSH_TOLERANCE,
                          f"{north['name']} and {south['name']} share a column")
        lefts = [north["box"][0] for north, _ in columns]
        checker.check(lefts == sorted(lefts), f"{region} columns run C{order[0]} to C{order[-1]} west to east")
        for index, (north, _) in enumerate(columns):
            if region == "pc0":
                neighbour = columns[index + 1][0]["box"][0] if index + 1 < len(columns) else None
                channel = None if neighbour is None else neighbour - north["box"][2]
            else:
                neighbour = columns[index - 1][0]["box"][2] if index > 0 else None
                channel = None if neighbour is None else north["box"][0] - neighbour
            if channel is not None:
                checker.check(channel >= PIN_CHANNEL - FLUSH_TOLERANCE,
                              f"{north['name']} pin channel {channel:.2f} um")

    pairs = [(north, south) for (region, column, edge), north in placed.items()
             if region in ("pc0", "pc1") and edge == "north" and (region, column, "south") in placed
             for south in [placed[(region, column, "south")]]]
    for north, south in pairs:
        covered = any(blockage["soft"]
                      and blockage["box"][1] <= south["box"][3] + FLUSH_TOLERANCE
                      and blockage["box"][3] >= north["box"][1] - FLUSH_TOLERANCE
                      and blockage["box"][0] < north["box"][2] and blockage["box"][2] > north["box"][0]
                      for blockage in layout["blockages"])
        checker.check(covered, f"soft blockage over the channel between {north['name']} and {south['name']}")


def check_pins(checker, layout, scan_in):
    die = layout["die"]
    middle = (die[0] + die[2]) / 2.0
    names = set()
    for pin in layout["pins"]:
        name = pin["name"]
        names.add(name)
        box = pin["box"]
        edges = []
        if box[0] <= die[0]:
            edges.append("west")
        if box[2] >= die[2]:
            edges.append("east")
        if box[1] <= die[1]:
            edges.append("south")
        if box[3] >= die[3]:
            edges.append("north")
        if "east" in edges:
            checker.check(False, f"pin {name} on the east edge")
        wanted = [edge for pattern, edge in PIN_EDGES if re.match(pattern, name)]
        if not wanted:
            checker.check(False, f"pin {name} has no planned edge")
        elif wanted[0] not in edges:
            checker.check(False, f"pin {name} on {edges or 'no edge'}, planned {wanted[0]}")
        centre = (box[0] + box[2]) / 2.0
        if re.search(r"_p0_", name) and centre >= middle:
            checker.check(False, f"pin {name} of pseudo-channel 0 on the east half")
        if re.search(r"_p1_", name) and centre <= middle:
            checker.check(False, f"pin {name} of pseudo-channel 1 on the west half")
        if name == "clk_dfi":
            checker.check(abs(centre - middle) <= 0.01 * (die[2] - die[0]), "clk_dfi in the middle of the south edge")
        if pin["layer"] not in SIGNAL_LAYERS:
            checker.check(False, f"pin {name} on {pin['layer']}")
    checker.check(len(names) > 0, f"{len(names)} pins checked for edge, half and layer")
    width = len([name for name in names if re.fullmatch(re.escape(scan_in) + r"\[\d+\]", name)])
    checker.check(width == SCAN_CHAINS, f"scan: {scan_in} is {width} bits wide, {SCAN_CHAINS} chains")


def check_scan(checker, layout):
    checker.check(layout["plain_flops"] == 0, f"scan: {layout['plain_flops']} plain DFFHQN flops left")
    checker.check(layout["scan_flops"] > 0, f"scan: {layout['scan_flops']} SDFH flops")
    checker.check(layout["scan_open"] == 0, f"scan: {layout['scan_open']} SE or SI pins unconnected")


def check_chains(checker, layout, scan_in, scan_out):
    chains = layout["chains"]
    chained = {}
    complete = 0
    for clock, first, last in SCAN_CLOCKS:
        lengths = []
        for index in range(first, last + 1):
            name = f"{scan_out}[{index}]"
            chain = chains.get(name)
            if chain is None:
                checker.check(False, f"scan: chain {index} has no {name} port")
                continue
            flops = chain["flops"]
            lengths.append(len(flops))
            for flop in flops:
                chained[flop] = chained.get(flop, 0) + 1
            source = f"{scan_in}[{index}]"
            whole = chain["status"] == "ok" and chain["scan_in"] == source and len(flops) > 0
            complete += whole
            checker.check(whole, f"scan: chain {index} runs from {chain['scan_in']} to {name} through "
                          f"{len(flops)} SDFH flops and {chain['inversions']} inverters ({chain['status']})")
            clocks = sorted({layout["scan_clocks"].get(flop, "<unknown>") for flop in flops})
            checker.check(clocks == [clock], f"scan: chain {index} is clocked by {' '.join(clocks) or 'nothing'}, "
                          f"planned {clock}")
            end = layout["chain_ends"].get(name)
            if end is None:
                checker.check(False, f"scan: chain {index} has no last flop")
                continue
            foreign = [source for source in end["clocks"][1:] if source != clock]
            checker.check(not foreign, f"scan: chain {index} ends on {end['flop']}, whose D cone reaches "
                          f"{' '.join(foreign) or 'no other clock'}")
        if lengths:
            checker.check(max(lengths) - min(lengths) <= 1,
                          f"scan: {clock} chain lengths {min(lengths)} to {max(lengths)}")
    checker.check(complete == SCAN_CHAINS and len(chains) == SCAN_CHAINS,
                  f"scan: {complete} of {len(chains)} chains run from their {scan_in} bit to their "
                  f"{scan_out} bit, {SCAN_CHAINS} wanted")
    missing = [flop for flop in layout["scan_clocks"] if flop not in chained]
    repeated = [flop for flop, count in chained.items() if count > 1]
    checker.check(not missing, f"scan: {len(missing)} of {len(layout['scan_clocks'])} SDFH flops in no chain "
                  f"{' '.join(missing[:3])}".rstrip())
    checker.check(not repeated, f"scan: {len(repeated)} SDFH flops in more than one chain "
                  f"{' '.join(repeated[:3])}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--pending")
    args = parser.parse_args()

    checker = Checker(read_pending(args.pending))
    settings = read_config(args.config)
    check_settings(checker, settings)
    floorplan = dump(args.floorplan)
    check_outline(checker, floorplan)
    scan_in = settings.get("PSEQ_SCAN_IN", "scan_in")
    scan_out = settings.get("PSEQ_SCAN_OUT", "scan_out")
    placed = dump(args.placed, scan_out)
    check_macros(checker, placed)
    check_pins(checker, placed, scan_in)
    check_scan(checker, placed)
    check_chains(checker, placed, scan_in, scan_out)

    if checker.failures:
        print(f"check_floorplan: {checker.failures} failed")
        return 1
    if checker.open:
        print(f"check_floorplan: {checker.open} open in signoff/pending, the rest passed")
        return 0
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
