# Nunlet-PSEQ

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. It
takes descriptors, microkernels, row lists and operand tiles over a 256-bit
AXI4 port on clk_noc, expands each microkernel into broadcast DRAM commands
for the channel's two 64-bit pseudo-channels, and merges them with the
scheduler's normal traffic into the DFI command slots at 850 MHz. The block
is a 4.5:1 strip between the PHY (south) and the transaction scheduler
(north), built flat on ASAP7 with OpenROAD-flow-scripts and our own hook
scripts. It holds 16 SRAM macros, 57,554 cells at synthesis, and 67,779
logic cells after the clock tree, hold repair and routing (run R10).

![layout](runs/layout.png)

The picture is run R10 after detailed routing, with the standard cells in
blue: tile columns at both ends, the microkernel store and result buffer in
the inner columns, the two logic slabs in the middle under their pins, and
the intake at the west end. The memories are drawn as outlines with their
pins, the vertical bands beside them are the pin channels, and the hatched
strips are the placement blockages of the middle channel in each column.

## Status

Release 1.0 is commit 5311daf, built by run R10: `make signoff` on a clean
clone of that commit, from synthesis to GDS, the hand-off views, the
sign-off command and our own reports (`runs/r10.rst`). The block is **not
signed off**. Three targets miss, and each stands in `signoff/pending`: the
clk_dfi skew by 0.2 ps, the clk_noc port-register skew at one register,
and idle power.

The command read SIGNOFF FAIL on R10, with 25 checks passing. Its failed
check, `electrical`, failed only on the pending row that R9 had left for
data slew, since slew, capacitance and port buffers all pass on R10. That
row is removed and the `clocks` row rewritten since the run, and
`signoff run --only clocks,electrical` on R10's database then read
electrical PASS and clocks OPEN. The commits after 5311daf up to 593043c change only
documents and `signoff/pending`, not what the flow builds. The Vt trim of
the clk_dfi leaves came after the release and changes the final stage.

| target | limit | measured (R10) | source |
|---|---|---|---|
| throughput, `column_rate_pct` | 100 | 100 | sign-off command, bench run `test=workload,seed=1` |
| bench, coverage, mutants | all pass, 90% lines and branches, 85% and 70% of mutants | 17 of 17 bench items; 100% lines and branches; mutants 29/30 and 18/20 by the design's bench, 30/30 and 19/20 with the extra bench of gate-enable rules (97 is equivalent) | sign-off command; `runs/bench_checks.rst` |
| gate-level bench, random starts | all pass | 24 of 24 | sign-off command |
| placement, size, structure, design, equivalence, crossings, grid, corners, parasitics, power, routing, DRC, LVS | pass | pass | sign-off command |
| cells at synthesis | about 50,000 | 57,554 | sign-off command |
| logic cells after routing | about 50,000 placed | 67,779 (12,393 flops, 503 clk_dfi clock buffers) | `make cell-report` |
| outline | 4.5:1, 54% | die 495.234 x 110.160 um, core 490.914 x 105.840 um, fixed at RTL freeze | `flow/config.mk` |
| utilization after routing | about 65% expected | 56.7% | `make cell-report` |
| SLVT share | 32% or less | 1.66% | `make cell-report` |
| setup, both modes, SS, 5% OCV | met | +7.7 ps over 58,313 endpoints | sign-off command |
| hold, both modes, SS and FF | met | +7.2 ps at FF | sign-off command |
| slew, capacitance, fanout, port buffers | met | met | sign-off command |
| clk_dfi insertion | 350 ps | 317.0 ps SS, 217.7 ps FF | `make clock-report`, extracted parasitics |
| clk_dfi skew over flops and macro clock pins | 80 ps | **80.2 ps** SS, 57.8 ps FF | `make clock-report` |
| regional gate enables, setup | met, no exception | 7 of 7, slack 674 to 868 ps | `make clock-report` |
| clock slew | 60 ps at TT | 55.3 ps worst, over none of 12,393 clock pins | sign-off command |
| port-register skew | 58.8 ps clk_dfi, 50 ps clk_noc | clk_dfi 20.2 ps; **clk_noc 56.4 ps** SS and 51.8 ps TT at one of 1,731 registers (49.5 ps FF) | sign-off command |
| idle against full-load standard-cell power | 18% | **44.0%** (8.242 against 18.735 mW, PHY quiet); 46.9% with random read data | `make power-idle` |
| scan shift through every chain | pass | 20 of 20 chains | `make scan-shift` |
| four-state reset simulation | no unknown output | pass | `make xreset` |
| global route overflow | none | 0, within the flow's own rounds | flow |
| detailed routing | clean | 0 violations after 9 passes; routing, DRC and LVS pass | flow, sign-off command |
| signals on M1 to M7 | yes | M2 to M7 | `make floorplan-final` |
| power at the workload | none | 45.04 mW, most of it the memories' estimate | sign-off command |
| static IR drop | 3% | 2.12% VSS, 1.37% VDD | sign-off command |
| hand-off views | built and read back | SDC of both modes read back; abstracts within 3 ps of the block at SS, TT and FF | `make flow-views` |

Figures in bold miss their limit, and each stands in `signoff/pending`. The
memory figures rest on the kit's typical-only views, so power, IR and timing
near the memories are estimates. The clk_dfi skew is the latest late
arrival (5% late derate) less the earliest early arrival (5% early derate)
at one corner; the late arrivals alone lie within 43.0 ps at SS.

Closed: the specification (`doc/`), the Murphi models (`make model`), the
Python reference model and its trace check, the RTL at full size (outline
fixed), the bench with the first edge of each reset matched against the
scoreboard, coverage and mutants in CI, the constraints for both modes, scan
stitching with a buffer at every scan port and the shift simulation, the
four-state reset simulation, the hand-off views with their SDC read-back and
arc check, and `make signoff` from a clean checkout to GDS, views and the
sign-off command. Since R7 the layout reaches zero global-route overflow and
zero routing violations, and setup, hold, static IR, DRC and LVS pass. In
R10 data slew, clock slew and the port buffers pass as well.

Open:

* clk_dfi skew 80.2 ps at SS in R10, 0.2 ps over. Since release 1.0 the
  final stage swaps the earliest leaf buffers from SLVT to RVT of the same
  size, which needs no new wire (`flow/clock_vt_trim.tcl`, on by default
  with `PSEQ_VT_TRIM=1`). In trial E10 on a copy of R10's build it swapped
  11 buffers, and `make clock-report` read 75.8 ps at SS and 56.1 ps at FF
  with setup and hold unchanged (`runs/r10.rst`). It has not yet run in a
  clean `make signoff`.
* clk_noc port-register skew 56.4 ps at SS against 50 ps, at
  `u_intake/u_response_fifo/u_sync_wgray.q[2]`, whose leaf buffer the tree
  builder placed far from its overloaded branch. Its fix needs an ECO with
  a route. The ECO on the routed database (`flow/eco.tcl`, `PSEQ_ECO=1`)
  is off, because in run R8 its route left 31,000 routing markers at
  sign-off that its router did not count (`runs/r8.rst`).
* Idle power is 44.0% of full load against 18%. The clock tree (3.4 mW),
  the fence units with their fill copies (2.0 mW) and the merge units
  (1.9 mW) draw most of it, and none of them sits behind a regional gate.
  The merge units hold the pass-through and DFI registers that the
  specification keeps ungated, about 930 flops a pseudo-channel. With their
  share of the free tree they alone come near the 18% budget (3.4 mW), so
  even full gating of everything else would leave the figure at or above
  the limit. A change of the clock plan was reviewed
  (`doc/design_review.rst`, IP-1 to IP-12) and has not been made.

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
compares the arcs with the block's own timing (run V1; in R10 every arc was within 3 ps at SS, TT and FF).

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
