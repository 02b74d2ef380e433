# Nunlet-PSEQ

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. It
takes descriptors, microkernels, row lists and operand tiles over a 256-bit
AXI4 port on clk_noc, expands each microkernel into broadcast DRAM commands
for the channel's two 64-bit pseudo-channels, and merges them with the
scheduler's normal traffic into the DFI command slots at 850 MHz. The block
is a 4.5:1 strip between the PHY (south) and the transaction scheduler
(north), built flat on ASAP7 with OpenROAD-flow-scripts and our own hook
scripts. It holds 16 SRAM macros, 57,554 cells at synthesis, and 67,185
logic cells after the clock tree, hold repair and routing (run R9).

![layout](runs/layout.png)

The picture is run R9 after detailed routing, with the standard cells in
blue: tile columns at both ends, the microkernel store and result buffer in
the inner columns, the two logic slabs in the middle under their pins, and
the intake at the west end. The memories are drawn as outlines with their
pins, the vertical bands beside them are the pin channels, and the hatched
strips are the placement blockages of the middle channel in each column.

## Status

The block is **not signed off**, and release 1.0 has not been made. Run R9
(`make signoff` on commit 5a5ef31, finishing the routed database of run R8;
`runs/r9.rst`) is the latest run through every check. The sign-off command
read SIGNOFF FAIL there only because one pending row (`pseq:slack`) had no
miss under it, since setup and hold pass; that row is removed, and the
command then read slack PASS and clocks and electrical OPEN on the same
database. Its remaining misses, clock slew and data slew, are listed in
`signoff/pending`. The table gives R9's figures.

| target | limit | measured (R9) | source |
|---|---|---|---|
| throughput, `column_rate_pct` | 100 | 100 | sign-off command, bench run `test=workload,seed=1` |
| bench, coverage, mutants | all pass, 90% lines and branches, 85% and 70% of mutants | 17 of 17 bench items; 100% lines and branches; mutants 30/30 and 19/20 with the extra bench of gate-enable rules, 29/30 and 18/20 by the design's bench alone (23 and 100 survive it, 97 is equivalent) | sign-off command; `runs/bench_checks.rst` |
| gate-level bench, random starts | all pass | pass | sign-off command |
| placement, size, structure, design, equivalence, crossings, grid, corners, parasitics, power, routing, DRC, LVS | pass | pass | sign-off command |
| cells at synthesis | about 50,000 | 57,554 | sign-off command |
| logic cells after routing | about 50,000 placed | 67,185 (12,393 flops, 409 clk_dfi clock buffers) | `make cell-report` |
| outline | 4.5:1, 54% | die 495.234 x 110.160 um, core 490.914 x 105.840 um, fixed at RTL freeze | `flow/config.mk` |
| utilization after routing | about 65% expected | 56.6% | `make cell-report` |
| SLVT share | 32% or less | 1.58% | `make cell-report` |
| setup, both modes, SS, 5% OCV | met | +3.0 ps over 58,313 endpoints | sign-off command |
| hold, both modes, SS and FF | met | +8.3 ps at FF | sign-off command |
| slew, capacitance, fanout, port buffers | met | **11 pins** over the slew limit at SS (worst 0.368 ns against 0.32); **`scan_in[1]`** reaches logic with no buffer | sign-off command |
| clk_dfi insertion | 350 ps | 314.9 ps SS, 220.0 ps FF | `make clock-report`, extracted parasitics |
| clk_dfi skew over flops and macro clock pins | 80 ps | **82.5 ps** SS, 63.4 ps FF | `make clock-report` |
| regional gate enables, setup | met, no exception | 7 of 7, slack 623 to 861 ps | `make clock-report` |
| clock slew and port-register skew | met | **66.1 ps** against 60 ps at TT on 39 of 12,393 clock pins; port skew met | sign-off command |
| idle against full-load standard-cell power | 18% | **43.3%** (7.834 against 18.110 mW, PHY quiet); 46.3% with random read data | `make power-idle` |
| scan shift through every chain | pass | 20 of 20 chains | `make scan-shift` |
| four-state reset simulation | no unknown output | pass | `make xreset` |
| global route overflow | none | 0, within the flow's own rounds | flow |
| detailed routing | clean | 0 violations after 9 passes; routing, DRC and LVS pass | flow, sign-off command |
| signals on M1 to M7 | yes | M2 to M7 | `make floorplan-final` |
| power at the workload | none | 44.58 mW, 33.2 mW of it macros (an estimate) | sign-off command |
| static IR drop | 3% | 2.10% VSS, 1.37% VDD | sign-off command |
| hand-off views | built and read back | SDC of both modes read back; abstracts within 3 ps of the block at SS, TT and FF | `make flow-views` |

Figures in bold miss their limit, and each stands in `signoff/pending`. The
memory figures rest on the kit's typical-only views, so power, IR and timing
near the memories are estimates.

Closed: the specification (`doc/`), the Murphi models (`make model`), the
Python reference model and its trace check, the RTL at full size (outline
fixed), the bench with the first edge of each reset matched against the
scoreboard, coverage and mutants in CI, the constraints for both modes, scan
stitching and the shift simulation, the four-state reset simulation, the
hand-off views with their SDC read-back and arc check, and `make signoff`
from a clean checkout to GDS, views and the sign-off command. Since R5 the
layout reaches zero global-route overflow and zero routing violations, and
setup, hold, static IR, DRC and LVS pass (R7, R9). With the HB delay cells
allowed in hold repair, the logic cells after routing fell from 77,302 (R7)
to 67,185 (R9).

Open:

* clk_dfi skew 82.5 ps at SS, clock slew on 39 pins and data slew on 11
  pins, and one `scan_in` port without a buffer. The ECO on the routed
  database (`flow/eco.tcl`, `PSEQ_ECO=1`) trims the tree on extracted
  parasitics and repairs slew, but in run R8 its route, inside the flow,
  left 31,000 routing markers at sign-off that its router did not count,
  and rerouting the clock undid the trim (`runs/r8.rst`). It is off.
* Idle power is 43.3% of full load against 18%. The clock tree, the fence
  units with their fill copies and the merge units draw most of it, and
  none of them sits behind a regional gate. A change of the clock plan was
  reviewed (`doc/design_review.rst`, IP-1 to IP-12) and has not been made.
* Mutants 23 and 100 are caught only by the extra bench, which does not
  count at a release; mutant 97 is equivalent.
* Release 1.0: no clean `make signoff` of one commit has passed yet.

## Using it

The tools are those of the machine: `signoff` (the sign-off command, which
the project needs and does not contain), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `rumur` (Debian package) for
`make model`.

| command | what it does |
|---|---|
| `make test` | the CI set: `signoff run --only lock,design,bench,coverage,mutants`, the crossing FIFO unit test, the four-state reset simulation and its bad case, the reset bypass proof and its bad case, the model's pytest, two bench runs checked by the reference model, the flow through global placement with its checks, `signoff run --early` on that database, and the floorplan and scan check |
| `make signoff` | the flow from a clean checkout to GDS, the hand-off views, `signoff run signoff/pseq.toml` on every check, and the project's own reports with their bad-input cases (hours) |
| `make reset-bypass` | the proof that the reset synchronizers' own flops reach no output in test mode, which the shift-mode exception rests on, and its bad case (`reset-bypass-bad`) |
| `make model` | both Murphi models, and the plan's pipeline shown failing |
| `make flow-final` | synthesis to GDS, in `build/flow`; with `PSEQ_ECO=1` the ECO (`flow/eco.tcl`) runs on the routed database ahead of fill |
| `make flow-views` | GDS, netlist, LEF, Liberty and SPEF for each corner, and both SDC files, in `build/views` |
| `make clock-report`, `power-idle`, `cell-report`, `scan-shift`, `xreset`, `floorplan-final` | the project's own reports on the final database |
| `make column-crossings` | the nets that cross each memory column east-west on the placed database, by bus, against the M6 tracks over it |

## Hand-off views

`make flow-views` writes the hand-off views of a finished database to
`build/views`, and `make signoff` runs it after the flow: the layout
`pseq.gds`, the netlist `pseq.v`, the LEF abstract `pseq.lef`, the pin
placement `pseq_pins.tcl`, the Liberty abstracts `pseq_ss.lib`,
`pseq_tt.lib` and `pseq_ff.lib` with the parasitics `pseq_ss.spef`,
`pseq_tt.spef` and `pseq_ff.spef`, and the constraints `pseq_func.sdc` and
`pseq_shift.sdc`. The abstracts are timed with clk_dfi propagated, so every
arc holds the insertion delay and a top must propagate clk_dfi too. They
carry no derate, and only the late clock-to-output arrival. Each SDC copy
stands alone and is read back on the final database, and `runs/views.rst`
compares the arcs with the block's own timing (run V1; in R9 every arc was within 3 ps at SS, TT and FF).

## Layout

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; macros, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the three kit macros |
| `tb/` | the self-checking bench (`pseq_tb`), the crossing FIFO unit test, the scan shift and four-state reset simulations |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | SDC for the functional and shift modes, and the flow's repair SDC |
| `flow/` | ORFS configuration, hook scripts, the pin list |
| `tools/` | the floorplan and scan check, the clock, power and cell reports, the IR feed points |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model notes |
| `runs/` | the run table and the run records |
