# Nunlet-PSEQ

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. It
takes descriptors, microkernels, row lists and operand tiles over a 256-bit
AXI4 port on clk_noc, expands each microkernel into broadcast DRAM commands
for the channel's two 64-bit pseudo-channels, and merges them with the
scheduler's normal traffic into the DFI command slots at 850 MHz. The block
is a 4.5:1 strip between the PHY (south) and the transaction scheduler
(north), built flat on ASAP7 with OpenROAD-flow-scripts and our own hook
scripts. It holds 16 SRAM macros, 59,809 cells at synthesis, and 69,850
logic cells after the clock tree, hold repair and routing (run R17).

![layout](runs/layout.png)

The picture is run R17 after routing, with the standard cells in blue: tile
columns at both ends, the microkernel store and result buffer in the inner
columns, the two logic slabs in the middle under their pins, and the intake
at the west end. The memories are drawn as outlines with their pins, the
vertical bands beside them are the pin channels, and the hatched strips are
the placement blockages of the middle channel in each column.

## Status

The block is **not signed off**. The latest layout is run R17, `make
signoff` on a clean clone of commit eb79133, without a stop: the flow to
GDS, the hand-off views, the sign-off command and our own reports
(`runs/r16.rst`). It repeats run R16 (commit 887fb57, whose flow is the
same) in every figure. Release 1.0 (commit 5311daf, run R10) stays the last
release. The bench changes after eb79133 (denser result reads, the start
behind an empty descriptor, the yield run at `+rl=40`) have run in CI on
commit 53e434b with the figures of the table. Commit 8c9abdf changes the
documents alone: in the interface's yield bound T_yield, W takes each window
at the register value in force when it was opened.

The sign-off command reads SIGNOFF PASS on R17, with 27 checks passed.
Every clock pin meets the clock slew limit (49.3 ps worst at TT), since the
tree stage gives registers that the tree builder hangs on a branch net a
leaf buffer of their own. Two of our own reports stay open, each in
`signoff/pending`: idle power (29.3% against 18%) and the starting
utilization of the floorplan check (55.07% against 54%).

| target | limit | measured (R17) | source |
|---|---|---|---|
| throughput, `column_rate_pct` | 100 | 100 | sign-off command, bench run `test=workload,seed=1` |
| bench, coverage, mutants | all pass, 90% lines and branches, 85% and 70% of mutants | 17 of 17 bench items; 100% of 1,188 lines and 551 branches; mutants 30 of 30 and 19 of 20 | sign-off command |
| gate-level bench, random starts | all pass | 24 of 24 | sign-off command |
| placement, size, structure, design, equivalence, crossings, grid, corners, parasitics, power, routing, DRC, LVS | pass | pass | sign-off command |
| cells at synthesis | about 50,000 | 59,809 | sign-off command |
| logic cells after routing | about 50,000 placed | 69,850 (12,919 flops, 703 clk_dfi clock buffers) | `make cell-report` |
| outline | 4.5:1, 54% | die 495.234 x 110.160 um, core 490.914 x 105.840 um, fixed at RTL freeze | `flow/config.mk` |
| starting utilization | 54% | **55.07%** (53.95% at RTL freeze) | `make flow-check-floorplan` |
| utilization after routing | about 65% expected | 57.5% | `make cell-report` |
| SLVT share | 32% or less | 1.96% | `make cell-report` |
| setup, func, SS, 5% OCV | met | +14.3 ps (73,345 endpoints timed in both modes) | sign-off command |
| hold, func, SS and FF | met | +24.6 ps at SS, +3.1 ps at FF | sign-off command |
| setup and hold, shift, every register clocked | met | setup +0.77 ns at SS; hold +24.6 ps at SS, +3.1 ps at FF | sign-off command |
| slew, capacitance, fanout, port buffers | met | met | sign-off command |
| clk_dfi insertion | 350 ps | 311.3 ps SS, 212.4 ps FF | `make clock-report`, extracted parasitics |
| clk_dfi skew over flops and macro clock pins | 80 ps | 76.0 ps SS, 56.0 ps FF | `make clock-report` |
| regional gate enables, setup | met, no exception | 7 of 7, slack 639 to 858 ps | `make clock-report` |
| clock slew | 60 ps at TT | 49.3 ps (a pclk register) | sign-off command |
| port-register skew | 58.8 ps clk_dfi, 50 ps clk_noc | clk_dfi 19.3 ps, clk_noc 21.5 ps at SS | sign-off command |
| idle against full-load standard-cell power | 18% | **29.3%** (5.934 against 20.230 mW, PHY quiet); 32.9% with random read data | `make power-idle` |
| scan shift through every chain | pass | 20 of 20 chains | `make scan-shift` |
| four-state reset simulation | no unknown output | pass | `make xreset` |
| global route overflow | none | 0, within the flow's own rounds | flow |
| detailed routing | clean | 0 violations; routing, DRC and LVS pass | flow, sign-off command |
| signals on M1 to M7 | yes | M2 to M7 | `make floorplan-final` |
| power at the workload | none | 43.45 mW, most of it the memories' estimate | sign-off command |
| static IR drop | 3% | 2.10% VSS, 1.37% VDD | sign-off command |
| hand-off views | built and read back | SDC of both modes read back; abstracts' arcs within 3 ps at SS, TT and FF | `make flow-views` |

Figures in bold miss their limit, and each stands in `signoff/pending`. The
memory figures rest on the kit's typical-only views, so power, IR and timing
near the memories are estimates. The clk_dfi skew is the latest late
arrival (5% late derate) less the earliest early arrival (5% early derate)
at one corner.

Closed: the specification (`doc/`), the Murphi models (`make model`), the
Python reference model and its trace check, the RTL at full size (outline
fixed), the bench with the first edge of each reset matched against the
scoreboard, coverage and mutants in CI, the constraints for both modes with
every register clocked, scan stitching with a buffer at every scan port and
the shift simulation, the four-state reset simulation, the hand-off views
with their SDC read-back and arc check, and `make signoff` from a clean
checkout to GDS, views and the sign-off command. Since R7 the layout reaches
zero global-route overflow and zero routing violations, and static IR, DRC
and LVS pass. In R16 and R17 every check of the sign-off command passes,
the clock slew and port-register skew of every clock included, and our
clock report meets the clk_dfi skew and insertion limits.

Open:

* Idle power is 29.3% of full load against 18%. The merge units, which hold
  the pass-through and DFI registers that the specification keeps ungated,
  draw 9.6% of full load at idle, and their share of the free clk_dfi tree
  by sink count (1,886 of 2,732) another 6.8%. That leaves 1.6% under the
  limit, while the clk_noc tree alone draws 3.3% and the crossings' clk_dfi
  side must stay ungated as well (`make power-idle` of commit 95a5d26 on
  R16's database, `runs/r16.rst`). One design change of the clock plan has
  been made (the fill copies, reviewed as FC-1 in `doc/design_review.rst`).
  Even with the clk_noc side gated from its valid inputs and every other
  free clk_dfi register gated, the clk_dfi trunk, the pclk tree and the
  crossings' synchronizers would have 0.33 mW between them, so we do not
  expect the limit to be met while the merge units run free.
* The bench's yield bound and the trace checker take W from the registers in
  force when the yield is sampled. Where a timing write has lowered a window
  that is still running, they are stricter than the interface and would fail
  a grant that it allows (`doc/trace.rst`). Every run of the run list
  passes them.
* The starting utilization is 55.07% against 54% within 1 point: the RTL
  mended after freeze is larger, and the outline, which matches the PHY's
  channel pitch, stays as fixed at RTL freeze.

Scripts that the layout no longer uses stay in the tree, outside the build
and CI: the ECO on the routed database (`flow/eco.tcl`, run with
`PSEQ_ECO=1`) last ran in run R8, at commit c8a9347, and has been off since,
because its route left 31,000 routing markers at sign-off that its router
did not count (`runs/r8.rst`).

## Using it

The tools are those of the machine: `signoff` (the sign-off command, which
the project needs and does not contain), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `rumur` (Debian package) for
`make model`.

| command | what it does |
|---|---|
| `make test` | the CI set: `signoff run --only lock,design,bench,coverage,mutants`, the crossing FIFO unit test, the four-state reset simulation and its bad case, the reset bypass proof and its bad case, the model's pytest, two bench runs checked by the reference model, the flow through global placement with its checks (every register clock pin clocked in each mode, and the shift case with `scan_en` held by case analysis shown failing), `signoff run --early` on that database, and the floorplan and scan check |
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
compares the arcs with the block's own timing (run V1; in R10, R12, R14, R15, R16 and R17 every arc was within 3 ps at SS, TT and FF).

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
