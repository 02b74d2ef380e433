# Nunlet-PSEQ

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. It
takes descriptors, microkernels, row lists and operand tiles over a 256-bit
AXI4 port on clk_noc, expands each microkernel into broadcast DRAM commands
for the channel's two 64-bit pseudo-channels, and merges them with the
scheduler's normal traffic into the DFI command slots at 850 MHz. The block
is a 4.5:1 strip between the PHY (south) and the transaction scheduler
(north), built flat on ASAP7 with OpenROAD-flow-scripts and our own hook
scripts. It holds 16 SRAM macros, and about 56,000 standard cells as placed
and 68,800 after the clock tree, hold repair and routing (runs R4 and R5).

![layout](runs/layout.png)

The picture is run R4 after detailed routing (R5 repeats that layout
exactly), with the standard cells in
blue: tile columns at both ends, the microkernel store and result buffer in
the inner columns, the two logic slabs in the middle under their pins, and
the intake at the west end. The memories are drawn as outlines with their
pins, and the hatched strips are the placement blockages of the middle
channel in each column.

## Status

The block is **not signed off**. Run R5 (`make signoff` on a clean checkout
of commit 7cf8625) is the last run that went through every check of the
sign-off command, and its verdict was SIGNOFF OPEN, with routing, IR, DRC,
LVS, slack, clocks and electrical missing. The table below gives its
figures. Since R5 the RTL and flow were changed to remove those misses at
their causes (`runs/closure_trials.rst`, rows CL-1 to CL-9 of
`doc/design_review.rst`):

* the tile read registers of each pseudo-channel, their selects, the OR of
  the two halves and per-destination fill copies are placed by script in the
  pin channels of their columns, which are wider beside the tile halves of
  pseudo-channel 0, so that 256 bits cross each memory column;
* a reset register per pseudo-channel, a registered read of the result FIFO,
  and gate enables straight from their flops;
* the clk_dfi trunk on M6 and M7 at double width and spacing, without the
  repeater between root and heads;
* the repair after global routing, which global routing now allows, since it
  ends with zero overflow in the flow's own 30 rounds with no congestion
  allowed (trial J and run R7);
* denser M8 straps and a queue grid for static IR (`runs/ir_queue.rst`:
  VSS 1.88% and VDD 1.20% on R5's database with the new grid);
* two register-file hazards found by new bench checks, now fixed.

Run R7, `make signoff` on a clean clone of commit 0702e35, is the first
with the closure changes (`runs/r7.rst`): zero global-route overflow, zero
routing violations, DRC, LVS, setup (+1.1 ps) and hold (+7.8 ps) passing,
static IR passing, clk_dfi insertion 331.8 ps at SS, every gate enable met.
Still open after R7: clk_dfi skew 85.8 ps at SS (limit 80), clock slew on 46
pins and data slew on 22 pins, idle power 49.7%, and the scan check's bad
case, each in `signoff/pending`. The table below is still R5's.

| target | limit | measured | source |
|---|---|---|---|
| throughput, `column_rate_pct` | 100 | 100 | `make signoff`, run R5 (bench run `test=workload,seed=1`) |
| bench, coverage, mutants | all pass, 90% lines and branches, 26/30 and 14/20 | 17 of 17 bench items; coverage 8 of 8 items (100% lines and branches); mutants 28/30 and 18/20 (survivors 13, 23, 97 and 100), then 29/30 and 18/20 with the bench of commit 0f01c50 (survivors 23, 97 and 100, which change no port) | `make signoff`, run R5; `signoff run --only mutants` on commit 0f01c50 |
| gate-level bench, random starts | all pass | 24 of 24 | `make signoff`, run R5 |
| placement, size, structure, design, equivalence, crossings, grid, corners, parasitics | pass | pass | `make signoff`, run R5 |
| cells at synthesis | about 50,000 | 54,039 | `make signoff`, run R5 |
| logic cells after routing | about 50,000 placed | 68,774 (11,601 flops, 391 clk_dfi clock buffers) | run R5, `make cell-report` |
| outline | 4.5:1, 54% | die 495.234 x 110.160 um, core 490.914 x 105.840 um, fixed at RTL freeze; 54% at placement | `flow/config.mk`, run R5 |
| utilization after routing | about 65% expected | 56.1% | run R5, `make cell-report` |
| SLVT share | 32% or less | 1.29% | run R5, `make cell-report` |
| setup, func, SS | met | **-145.3 ps**, 178 endpoints | `make signoff`, run R5 |
| hold, both modes, SS and FF | met | **-47.4 ps** at FF, 382 endpoints | `make signoff`, run R5 |
| removal, shift mode | met | met: the release into each reset synchronizer's own flops is a false path in shift, proved by `make reset-bypass` (R5 had **-149.8 ps** at SS before it) | `signoff run --only slack` on R5's database with the constraints of this commit |
| slew and port buffers | met | **334 pins** over at SS; four `scan_out` ports without a buffer | `make signoff`, run R5 |
| clk_dfi insertion | 350 ps | **402.4 ps** SS, 281.4 ps FF | run R5, `make clock-report` (extracted parasitics) |
| clk_dfi skew over flops and macro clock pins | 80 ps | **163.3 ps** SS, **122.9 ps** FF | run R5, `make clock-report` |
| regional gate enables, setup | met, no exception | 4 of 7; **pc0 tile -76.5 ps, pc1 fetch -72.9 ps, pc1 tile -29.1 ps** | run R5, `make clock-report` |
| idle against full-load standard-cell power | 18% | **40.7%** (7.817 against 19.223 mW) | run R5, `make power-idle` |
| scan shift through every chain | pass | 20 of 20 chains | run R5, `make scan-shift` |
| four-state reset simulation | no unknown output | 0 unknown values, 4 cases | run R5, `make xreset` |
| global route overflow | none | **115** units after 15 rounds | run R5 |
| detailed routing, LVS | clean | **11** violations after 20 passes; **7 shorts** in `lvs` | run R5 |
| antennas | none | 0 (the flow's check); the command has no antenna rules for the kit | run R5 |
| signals on M1 to M7 | yes | M2 to M7 | `flow/config.mk`, `make floorplan-final` |
| power at the workload | none | 43.892 mW, 33.2 mW of it macros (an estimate) | `make signoff`, run R5 |
| static IR drop | 3% | **6.67%** VSS, **3.12%** VDD at 43.9 mW | `make signoff`, run R5 |
| DRC | no class beyond a stock block's | **2** M6.S.1 markers at the routing errors | `make signoff`, run R5 |
| clock port skew and clock slew | met | **59.6 ps** against 58.8 ps on 5 port registers; **71.4 ps** against 60 ps at TT on 84 clock pins | `make signoff`, run R5 |

Figures marked in bold are misses in R5, and each stood in
`signoff/pending`. The memory figures rest on the kit's typical-only views,
so power and timing near the memories are estimates.

Closed: the specification (`doc/`), the Murphi models (`make model`), the
Python reference model and its trace check, the RTL at full size (outline
fixed), the bench (twelve runs, all passing on the RTL and the netlist, with
the first edge of each reset matched against the scoreboard), coverage and
mutants in CI (mutants 30/30 and 19/20 with the gate-enable rules of the
extra bench, 29/30 and 18/20 by the design's own bench), the constraints for
both modes, scan stitching and the shift simulation, the four-state reset
simulation, the hand-off views with their SDC read-back and arc check (run
V1), and `make signoff` from a clean checkout to GDS, views and the sign-off
command. Global routing of the current floorplan ends with zero overflow.

Open:

* Detailed routing, DRC, LVS, setup, hold, slew and clocks on a routed
  database of the current RTL and floorplan: R7 is the first such run, and
  its figures are not in this README yet. The ECO on the routed database
  (`flow/eco.tcl`, `make flow-eco`) is still outside `make signoff`.
* The clk_dfi tree without its repeater reads 353.4 ps of insertion and
  59.8 ps of skew at SS on global-route parasitics (trial H), against the
  limit of 350 ps; R5's routed tree read 402.4 and 163.3 ps.
* The tree stage inserts 15,000 BUFx2 hold buffers, most at the memory
  inputs beside the fill copies. Trial K, with the kit's HB delay cells
  allowed, needs 6,534 HB4 cells instead, with better hold slack; it is not
  yet in the flow.
* Idle power was 41% of full load in R5. The registers that the
  specification keeps ungated and the clock tree draw 31% of full load by
  themselves, and the bench's PHY model drives random read data with no
  read outstanding, which `doc/integration.rst` now forbids. A change of
  the clock plan was proposed and reviewed (`doc/design_review.rst`, IP-1
  to IP-12); the review showed that the proposal relied on a larger full
  load and left reset, scan and enable cases open, so it has not been made.
* Mutants 23 and 100 are caught only by the extra bench, which does not
  count at a release; mutant 97 is equivalent (`runs/bench_checks.rst`).
* Release 1.0 has not been made.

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
| `make flow-final` | synthesis to GDS, in `build/flow` |
| `make flow-eco` | the ECO on the routed database (clk_dfi trim, port buffers, slew and timing repair, routing of the touched nets), its final report and GDS, in the variant `eco` (not yet part of `make signoff`) |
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
compares the arcs with the block's own timing (run V1).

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
