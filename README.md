# Nunlet-PSEQ

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. It
takes descriptors, microkernels, row lists and operand tiles over a 256-bit
AXI4 port on clk_noc, expands each microkernel into broadcast DRAM commands
for the channel's two 64-bit pseudo-channels, and merges them with the
scheduler's normal traffic into the DFI command slots at 850 MHz. The block
is a 4.5:1 strip between the PHY (south) and the transaction scheduler
(north), built flat on ASAP7 with OpenROAD-flow-scripts and our own hook
scripts. It holds 16 SRAM macros, and about 56,000 standard cells as placed
and 68,000 after the clock tree and hold repair (run R3).

![layout](runs/layout.png)

The picture is run R1 after the clock tree: tile columns at both ends, the
microkernel store and result buffer in the inner columns, the two logic slabs
in the middle under their pins, and the intake at the west end. The hatched
strips are the placement blockages of the middle channel in each column.

## Status

The block is **not signed off**, and `make signoff` has not yet run to its
end. Runs P4, R2a and R2 cleared most of the routing congestion of run R1
(one read register per tile half, the pseudo-channel pins over the logic
slabs, narrower M6 straps, more global-route rounds), and run R3 adds our own
clk_dfi tree. R3 is in detailed routing at this commit; its routed figures
and the sign-off run are the next work. Every miss stands in
`signoff/pending` and in the table below.

| target | limit | measured | source |
|---|---|---|---|
| throughput, `column_rate_pct` | 100 | 100 | bench run `test=workload`, commit 264191e |
| bench, coverage, mutants | all pass, 90% lines and branches, 26/30 and 14/20 | 12 of 12 runs; 100% and 100% with five reasoned exclusions; 28/30 and 18/20 | `signoff run --only bench,coverage,mutants`, commit 264191e |
| gate-level bench, random starts | all pass | 24 of 24 | `signoff run --only gatesim`, netlists of run R1 |
| size, structure, crossings, equivalence, RTL match | pass | pass | `signoff run --only size,structure,crossings,equiv,rtl` on run R1 after the tree |
| cells at synthesis | about 50,000 | 54,055 | run R3 (synthesis of commit 2065537) |
| logic cells after the tree | about 50,000 placed | 67,822 (11,601 flops, 396 clk_dfi clock buffers, 498 hold buffers) | run R3, `make cell-report` |
| outline | 4.5:1, 54% | die 495.234 x 110.160 um, core 490.914 x 105.840 um, fixed at RTL freeze; runs R1 to R3 used the earlier core 495.612 x 106.920 um (52.5% for this netlist) | `flow/config.mk`, commit of this README |
| utilization after the tree | about 65% expected | 54.9% (earlier core) | run R3, `make cell-report` |
| SLVT share | 32% or less | 1.33% | run R3 after the tree |
| setup and hold, flow estimate | met | setup +6.9 ps, hold +12.1 ps at SS and FF | run R3 after the tree, placement parasitics |
| clk_dfi insertion | 350 ps | **367.3 ps** SS, 269.1 ps FF | run R3 after the tree, `make clock-report` (platform clock wire estimate) |
| clk_dfi skew over flops and macro clock pins | 80 ps | 74.3 ps SS, 63.5 ps FF | run R3 after the tree, `make clock-report` |
| regional gate enables, setup | met, no exception | 6 of 7; **u_cg_pc0_tile -2.8 ps** | run R3 after the tree, `make clock-report` |
| idle against full-load standard-cell power | 18% | **39.2%** (10.94 against 27.90 mW) | run R1 netlist after the tree, `make power-idle` (not yet run on R3) |
| scan shift through every chain | pass | 20 of 20 chains | run R1 netlist after the tree, `make scan-shift` |
| four-state reset simulation | no unknown output | 0 unknown values, 4 cases | `make xreset`, commit 5b38da2 |
| global route overflow | none | **21** units after 15 rounds | run R3 |
| signals on M1 to M7 | yes | M2 to M7 | `flow/config.mk`, floorplan check |
| static IR drop, routing, DRC, LVS, setup and hold signed off in both modes | met | not run | no run has finished detailed routing |

Figures marked in bold are misses, and each stands in `signoff/pending`.
Figures after the tree use placement parasitics, and the memory figures rest
on the kit's typical-only views, so power and timing near the memories are
estimates.

Closed: the specification (`doc/`), the Murphi models (`make model`), the
Python reference model and its trace check, the RTL at full size (ready to
freeze, outline fixed), the bench (twelve runs, all passing on the RTL),
coverage and mutants in CI, the constraints for both modes, scan stitching
and the shift simulation, the four-state reset simulation, the clk_dfi tree
and the flow through global routing. The routing, GDS and hand-off view
stages and `make signoff` are written but have not run to their end.

Open:

* `make signoff` has not run to its end. Run R3 (the flow of commit 24511db on
  the placement of run R2) is in detailed routing.
  Timing in both modes at both corners with extracted parasitics, routing,
  antennas, the grid, power, IR, DRC and LVS have not run on this design.
* clk_dfi insertion is 17 ps over the limit by the clock report's wire
  estimate (324.5 ps on the M5 estimate that the flow uses), and the
  u_cg_pc0_tile enable misses by 2.8 ps by the same estimate.
* Idle power is 39% of full load against 18% in run R1. The ungated
  registers that the specification requires and the clock tree to them draw
  most of it. The new tree has a sixth of the buffers, and its figure is not
  yet measured.
* The ECO stage on the routed database is not written.
* Runs and their records are in `runs/` (`r2.rst` for P4, R2a and R2). The
  layout picture is run R1 after the clock tree.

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
