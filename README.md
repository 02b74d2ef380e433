# Nunlet-PSEQ

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. It
takes descriptors, microkernels, row lists and operand tiles over a 256-bit
AXI4 port on clk_noc, expands each microkernel into broadcast DRAM commands
for the channel's two 64-bit pseudo-channels, and merges them with the
scheduler's normal traffic into the DFI command slots at 850 MHz. The block
is a 4.5:1 strip between the PHY (south) and the transaction scheduler
(north), built flat on ASAP7 with OpenROAD-flow-scripts and our own hook
scripts. It holds 16 SRAM macros and about 54,000 standard cells as placed.

![placed layout](runs/place.png)

The picture is the placed database of run P3 (below): tile columns at both
ends, the microkernel store and result buffer in the inner columns, the two
logic slabs in the middle under their pins, and the intake at the west end.

## Status

The RTL, the self-checking bench, the protocol models, the reference model,
the constraints and the flow through placement are in place. The block is
**not signed off**: no clock tree, routing, GDS or full `signoff` run exists
yet, and the RTL is not frozen.

| target | limit | measured | source |
|---|---|---|---|
| func setup WNS at SS, placed, ideal clocks | -59 ps or better at this stage | -57.5 ps (TNS -1,459.5 ps) | run P3, RTL of 741cf96 |
| throughput, `column_rate_pct` | 100 | 100 | bench run `test=workload`, commit a4bc602 |
| cells as placed | about 50,000 | 53,927 (12,101 flops) | run P3 |
| cells at synthesis, FIFO_ENTRIES 4 | about 50,000 | 48,826 | run P2 |
| starting utilization | 54% | 53.9% at floorplan, 55% placed | run P3 |
| outline | 4.5:1 | core 488.2 x 105.3 um (4.49:1) | run P3 |
| SLVT share | 32% or less | 0.6% (placement only) | run P3 |
| mutants, all modules | 26 of 30 | 26 of 30 | `signoff run --only mutants`, commit a4bc602 |
| mutants, control | 14 of 20 | 17 of 20 | `signoff run --only mutants`, commit a4bc602 |
| clk_dfi insertion, skew | 350 ps, 80 ps | not measured | no clock tree yet |
| idle against full-load power | 18% | not measured | no power run yet |
| static IR drop | 3% | not measured | no routed grid run yet |
| setup and hold at SS and FF, both modes | met | not measured | no routed run yet |

Closed: the specification (`doc/`), the Murphi models (`make model`), the
Python reference model and its trace check, the RTL at full size, the bench
(twelve runs, all passing), the constraints for both modes, and the flow
through placement on the planned floorplan.

Open: scan stitching and the shift simulation, the four-state reset
simulation script, clock trees, routing, GDS and hand-off views, the full
sign-off run, coverage, and the items listed in the closing notes of
`runs/`.

## Using it

The tools are those of the machine: `signoff` (the sign-off command, which
the project needs and does not contain), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, KLayout,
Python 3 with pytest, and `rumur` (Debian package) for `make model`.

| command | what it does |
|---|---|
| `make test` | the CI set: `signoff run --only lock,design,bench,mutants`, the crossing FIFO unit test, the model's pytest, two bench runs checked by the reference model, the flow through global placement with its checks, `signoff run --early` on that database, and the floorplan check |
| `make model` | both Murphi models, and the plan's pipeline shown failing |
| `make flow-place` | synthesis, floorplan and placement |
| `signoff run signoff/pseq.toml` | the sign-off |

## Layout

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; macros, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the three kit macros |
| `tb/` | the self-checking bench (`pseq_tb`) and the crossing FIFO unit test |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | SDC for the functional and shift modes, and the flow's repair SDC |
| `flow/` | ORFS configuration, hook scripts, the pin list |
| `tools/` | the floorplan and scan target check |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table, model notes |
| `runs/` | the run table and the run records |
