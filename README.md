# Nunlet-PSEQ

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. It
takes descriptors, microkernels, row lists and operand tiles over a 256-bit
AXI4 port on clk_noc, expands each microkernel into broadcast DRAM commands
for the channel's two 64-bit pseudo-channels, and merges them with the
scheduler's normal traffic into the DFI command slots at 850 MHz. The block
is a 4.5:1 strip between the PHY (south) and the transaction scheduler
(north), built flat on ASAP7 with OpenROAD-flow-scripts and our own hook
scripts. It holds 16 SRAM macros, 57,525 cells at synthesis, and 67,584
logic cells after the clock tree, hold repair and routing (run R11).

![layout](runs/layout.png)

The picture is run R11 after detailed routing, with the standard cells in
blue: tile columns at both ends, the microkernel store and result buffer in
the inner columns, the two logic slabs in the middle under their pins, and
the intake at the west end. The memories are drawn as outlines with their
pins, the vertical bands beside them are the pin channels, and the hatched
strips are the placement blockages of the middle channel in each column.

## Status

The block is **not signed off**. The latest layout is run R12: run R11,
`make signoff` on a clean clone of commit aa2b69b, resumed at the final
stage on commit 9edbc3d, whose only flow change is the setup part of the Vt
trim, followed by the hand-off views, the sign-off command and our own
reports (`runs/r11.rst`). Release 1.0 (commit 5311daf, run R10) stays the
last release.

The command read SIGNOFF OPEN on R12: every check passes except `clocks`,
which is open under its pending row on three pclk clock pins of the
register file at 63.7 ps of slew at TT (limit 60). Of our own reports, the
clk_dfi skew (82.2 ps at SS, limit 80) and idle power (32.0%, limit 18%)
miss, and each stands in `signoff/pending`. Against R10, the clk_noc
port-register skew now passes (36.8 ps at SS), and idle power fell from
44.0% to 32.0% because the fill-beat copies run on the gated clocks.

| target | limit | measured (R12) | source |
|---|---|---|---|
| throughput, `column_rate_pct` | 100 | 100 | sign-off command, bench run `test=workload,seed=1` |
| bench, coverage, mutants | all pass, 90% lines and branches, 85% and 70% of mutants | 17 of 17 bench items; 100% of 1,177 lines and 546 branches; mutants 30 of 30 and 19 of 20 (one proved equivalent) | sign-off command |
| gate-level bench, random starts | all pass | 24 of 24 | sign-off command |
| placement, size, structure, design, equivalence, crossings, grid, corners, parasitics, power, routing, DRC, LVS | pass | pass | sign-off command |
| cells at synthesis | about 50,000 | 57,525 | sign-off command |
| logic cells after routing | about 50,000 placed | 67,584 (12,393 flops, 508 clk_dfi clock buffers) | `make cell-report` |
| outline | 4.5:1, 54% | die 495.234 x 110.160 um, core 490.914 x 105.840 um, fixed at RTL freeze | `flow/config.mk` |
| utilization after routing | about 65% expected | 56.7% | `make cell-report` |
| SLVT share | 32% or less | 1.66% | `make cell-report` |
| setup, both modes, SS, 5% OCV | met | +6.5 ps over 58,313 endpoints | sign-off command |
| hold, both modes, SS and FF | met | +8.1 ps at FF | sign-off command |
| slew, capacitance, fanout, port buffers | met | met | sign-off command |
| clk_dfi insertion | 350 ps | 322.2 ps SS, 221.7 ps FF | `make clock-report`, extracted parasitics |
| clk_dfi skew over flops and macro clock pins | 80 ps | **82.2 ps** SS, 62.7 ps FF | `make clock-report` |
| regional gate enables, setup | met, no exception | 7 of 7, slack 625 to 851 ps | `make clock-report` |
| clock slew | 60 ps at TT | **63.7 ps** at 3 of 12,393 clock pins (pclk) | sign-off command |
| port-register skew | 58.8 ps clk_dfi, 50 ps clk_noc | clk_dfi 21.0 ps, clk_noc 36.8 ps at SS | sign-off command |
| idle against full-load standard-cell power | 18% | **32.0%** (5.738 against 17.944 mW, PHY quiet); 35.7% with random read data | `make power-idle` |
| scan shift through every chain | pass | 20 of 20 chains | `make scan-shift` |
| four-state reset simulation | no unknown output | pass | `make xreset` |
| global route overflow | none | 0, within the flow's own rounds | flow |
| detailed routing | clean | 0 violations after 5 passes; routing, DRC and LVS pass | flow, sign-off command |
| signals on M1 to M7 | yes | M2 to M7 | `make floorplan-final` |
| power at the workload | none | 42.84 mW, most of it the memories' estimate | sign-off command |
| static IR drop | 3% | 2.09% VSS, 1.36% VDD | sign-off command |
| hand-off views | built and read back | SDC of both modes read back; abstracts' arcs checked at SS, TT and FF | `make flow-views` |

Figures in bold miss their limit, and each stands in `signoff/pending`. The
memory figures rest on the kit's typical-only views, so power, IR and timing
near the memories are estimates. The clk_dfi skew is the latest late
arrival (5% late derate) less the earliest early arrival (5% early derate)
at one corner.

Closed: the specification (`doc/`), the Murphi models (`make model`), the
Python reference model and its trace check, the RTL at full size (outline
fixed), the bench with the first edge of each reset matched against the
scoreboard, coverage and mutants in CI, the constraints for both modes, scan
stitching with a buffer at every scan port and the shift simulation, the
four-state reset simulation, the hand-off views with their SDC read-back and
arc check, and `make signoff` from a clean checkout to GDS, views and the
sign-off command. Since R7 the layout reaches zero global-route overflow and
zero routing violations, and static IR, DRC and LVS pass. In R12 setup,
hold, data slew, the port buffers and the port-register skew of every clock
pass as well.

Open:

* Clock slew at three pclk register clock pins of the register file,
  63.7 ps at TT against 60 (R11 and R12). They sit on a tree-builder net of
  20 loads whose driver is already the strongest buffer of the tree's list,
  so the fix (a stronger or split driver) needs a route. The ECO on the
  routed database (`flow/eco.tcl`, `PSEQ_ECO=1`) is off, because in run R8
  its route left 31,000 routing markers at sign-off that its router did not
  count (`runs/r8.rst`).
* clk_dfi skew 82.2 ps at SS in R12. The Vt trim of the final stage took it
  from 90.3 ps, and refused the leaf of pseudo-channel 1's north capture
  registers (240.0 ps) for 1.4 ps of slow-corner hold, where hold does not
  bind. Since R12 the trim accepts such a loss while slow-corner hold stays
  above 15 ps. Trial E12 ran that trim's sessions on R12's filled database
  and read 78.4 ps at SS, with setup +6.5 ps and hold +8.0 ps at FF
  (`runs/r11.rst`). It has not run in a `make signoff`, so the flow on main
  differs from R12's in this rule.
* Idle power is 32.0% of full load against 18%. The merge units, which hold
  the pass-through and DFI registers that the specification keeps ungated,
  with their leaves and share of the free trunk come to about 15% of full
  load on their own, and the clk_noc tree with the AXI front end that
  watches the ports to about 20% (`runs/r11.rst`). One design change of the
  clock plan has been made (the fill copies, reviewed as FC-1 in
  `doc/design_review.rst`); meeting the limit would also need the clk_noc
  side gated from its valid inputs and everything on clk_dfi outside the
  merge units.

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
compares the arcs with the block's own timing (run V1; in R10 and R12 every arc was within 3 ps at SS, TT and FF).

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
