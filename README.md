# Nunlet-PSEQ

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. It
takes descriptors, microkernels, row lists and operand tiles over a 256-bit
AXI4 port on clk_noc, expands each microkernel into broadcast DRAM commands
for the channel's two 64-bit pseudo-channels, and merges them with the
scheduler's normal traffic into the DFI command slots at 850 MHz. The block
is a 4.5:1 strip between the PHY (south) and the transaction scheduler
(north), built flat on ASAP7 with OpenROAD-flow-scripts and our own hook
scripts. It holds 16 SRAM macros, and about 60,000 standard cells as placed
and 78,000 after the clock tree and hold repair (run R1).

![layout](runs/layout.png)

The picture is run R1 after the clock tree: tile columns at both ends, the
microkernel store and result buffer in the inner columns, the two logic slabs
in the middle under their pins, and the intake at the west end. The hatched
strips are the placement blockages of the middle channel in each column.

## Status

The block is **not signed off**. This is the first full pass, and it is not
complete: the RTL is ready to freeze, and run R1 took it from the committed
files through scan stitching, the clock trunk and repair into global routing,
where congestion over the memory columns stopped it. The sign-off checks that
need no routed layout and our own reports have run on the database after the
clock tree. Every miss stands in `signoff/pending` and in the table below.

| target | limit | measured | source |
|---|---|---|---|
| throughput, `column_rate_pct` | 100 | 100 | bench run `test=workload`, commit 5b38da2 |
| bench, coverage, mutants | all pass, 90% lines and branches, 26/30 and 14/20 | 12 of 12 runs; 100% and 100% with five reasoned exclusions (99.7% and 99.1% without); 28/30 and 18/20 | `signoff run --only lock,design,bench,coverage,mutants`, commit 5b38da2 |
| gate-level bench, random starts | all pass | 24 of 24 | `signoff run --only gatesim`, netlists of run R1, bench of 5b38da2 |
| size, structure, crossings, equivalence, RTL match | pass | pass | `signoff run --only size,structure,crossings,equiv,rtl` on run R1 after the tree |
| cells at synthesis | about 50,000 | 57,235 | run R1 |
| logic cells after the tree | about 50,000 placed | 78,233 (12,627 flops, 2,857 clock buffers, 507 hold buffers) | run R1, `make cell-report` |
| starting utilization | 54% | 53.93% | run R1 floorplan |
| outline | 4.5:1 | die 499.932 x 111.240 um, core 495.612 x 106.920 um (4.49:1), fixed at RTL freeze | run R1 |
| utilization after the tree | about 65% expected | 57.2% | run R1, `make cell-report` |
| SLVT share | 32% or less | 3.18% | run R1 after the tree |
| setup and hold, flow estimate | met | setup +9.7 ps, hold -17.5 ps at SS and FF | run R1 after the tree, placement parasitics |
| clk_dfi insertion | 350 ps | **444.7 ps** SS, 322.9 ps FF | run R1 after the tree, `make clock-report` |
| clk_dfi skew over flops and macro clock pins | 80 ps | **175.2 ps** SS, 142.8 ps FF | run R1 after the tree, `make clock-report` |
| regional gate enables, setup | met, no exception | 6 of 7; **u_cg_pc1_tile -38.1 ps** | run R1 after the tree, `make clock-report` |
| idle against full-load standard-cell power | 18% | **39.2%** (10.94 against 27.90 mW) | run R1 netlist after the tree, `make power-idle` |
| scan shift through every chain | pass | 20 of 20 chains | run R1 netlist after the tree, `make scan-shift` |
| four-state reset simulation | no unknown output | 0 unknown values, 4 cases | `make xreset`, commit 5b38da2 |
| global route overflow | none | **3,639** units, over the pseudo-channel 0 columns | run R1 |
| signals on M1 to M7 | yes | M2 to M7 | `flow/config.mk`, floorplan check |
| static IR drop, routing, DRC, LVS, setup and hold signed off in both modes | met | not run | run R1 has not reached a routed database |

Figures marked in bold are misses, and each stands in `signoff/pending`.
Figures after the tree use placement parasitics, and the memory figures rest
on the kit's typical-only views, so power and timing near the memories are
estimates.

Closed: the specification (`doc/`), the Murphi models (`make model`), the
Python reference model and its trace check, the RTL at full size (ready to
freeze, outline fixed), the bench (twelve runs, all passing on the RTL),
coverage and mutants in CI, the constraints for both modes, scan stitching
and the shift simulation, the four-state reset simulation, the clock trunk
and the flow through global routing. The routing, GDS and hand-off view
stages and `make signoff` are written but have not run to their end.

Open:

* `make signoff` has not run to its end. Run R1 stopped in global routing
  with 3,639 overflow units on M6 and M4 over the memory columns of
  pseudo-channel 0 (`runs/r1.rst`). Detailed routing, GDS, the hand-off
  views and the sign-off checks that need a routed layout (timing in both
  modes at both corners, routing, antennas, the grid, power, IR, DRC and LVS)
  have not run on this design.
* The clock tree misses the insertion and skew limits, and one regional gate
  enable misses setup (`signoff/pending`).
* Idle power is 39% of full load against 18% (`signoff/pending`). The
  ungated registers that the specification requires draw most of it.
* The congestion needs a floorplan change: a wider M6 strap pitch over the
  columns, or the intake buses of pseudo-channel 1 moved into the middle
  channel.
* Runs and their records are in `runs/`. The layout picture and every R1
  figure come from the run on commits d079742 to 55506ca.

## Using it

The tools are those of the machine: `signoff` (the sign-off command, which
the project needs and does not contain), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `rumur` (Debian package) for
`make model`.

| command | what it does |
|---|---|
| `make test` | the CI set: `signoff run --only lock,design,bench,coverage,mutants`, the crossing FIFO unit test, the four-state reset simulation and its bad case, the model's pytest, two bench runs checked by the reference model, the flow through global placement with its checks, `signoff run --early` on that database, and the floorplan and scan check |
| `make signoff` | the flow from a clean checkout to GDS, the hand-off views, `signoff run signoff/pseq.toml` on every check, and the project's own reports with their bad-input cases (hours) |
| `make model` | both Murphi models, and the plan's pipeline shown failing |
| `make flow-final` | synthesis to GDS, in `build/flow` |
| `make flow-views` | GDS, netlist, LEF, Liberty and SPEF for each corner, and both SDC files, in `build/views` |
| `make clock-report`, `power-idle`, `cell-report`, `scan-shift`, `xreset`, `floorplan-final` | the project's own reports on the final database |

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
