R15: smaller clk_dfi leaves, scan_en hold repaired in the flow
==============================================================

R15 is ``make signoff`` on a clean clone of commit 66556de at eight
threads, with an empty build folder. Against R13 and R14 the following
changed:

* clk_dfi leaves hold at most 28 flops within 18 um, where they held 40
  within 24 (commit e561d22). In R14 two leaves of 39 flops missed the clock
  slew limit of 60 ps at TT, up to 73.2 ps, by more than their drivers
  could mend.
* The flow SDC keeps the hold check on the paths from ``scan_en`` and cuts
  only their setup (commit 4d714a6), so the repair after the tree reaches
  the SE pins that sign-off's shift mode times from the ``scan_en`` window.
* The tree stage runs a second hold repair pass (commit 66556de).
* The fence's next-state choice as if/else (commit 5a189b2), which R13's
  flow had not yet synthesized. The netlist differs, so the placement and
  the scan order differ from R13's.

Cause of the clock slew miss
----------------------------

A probe on R14's final database at TT with sign-off's extracted parasitics
listed every clk_dfi leaf with its flop count, the spread of its sinks, the
slew at its driver and the worst slew at its sinks. Most leaves add 2 to
5 ps between driver and sinks. Three added far more::

    leaf                              cell          flops  driver  sinks (ps)
    clkbuf_clk_dfi_free_east_leaf_8   BUFx10 SLVT   39     26.8    73.2
    clkbuf_clk_dfi_intake_leaf_36     BUFx10 SLVT   39     26.4    62.5
    clkbuf_clk_dfi_intake_leaf_46     BUFx24 SLVT   39     15.9    44.7

Their nets run 40 to 75 um on M2 and M3 (46 and 36 ohm/um) with 113 to 132
vias, and the Elmore delay to their worst sinks is 18 to 32 ps against 4 ps
on a typical leaf of the same size, because the segments nearest the driver,
which carry nearly the whole load, add up to hundreds of ohms. A stronger driver does not help: intake_leaf_46 is already a
BUFx24. Over all 360 leaves, the slew at the sinks rose at most 9 ps above
the driver's at leaves of fewer than 32 flops, and up to 46 ps at leaves of
32 to 40. The placement estimate of the tree stage does not see this (0.6 ps
for intake_leaf_36). The global-route estimate does: on R13's global-routed
database it read 86.9, 62.6 and 60.3 ps at TT for the three worst leaves,
against 73.2, 62.5 and 50.8 ps after routing.

Trial T15
---------

T15 ran the new leaf size and the scan_en constraint from R13's placed
database, in a scratch copy, through the tree and global routing at six
threads. The tree stage built 489 clk_dfi leaves for the 360 of R13::

    [INFO FLW-0925] Tree free_west: 2 nodes, 7 taps, 18 branches, 73 leaves for 1292 sinks.
    [INFO FLW-0925] Tree free_east: 1 nodes, 3 taps, 14 branches, 65 leaves for 1440 sinks.
    [INFO FLW-0925] Tree intake: 2 nodes, 7 taps, 22 branches, 96 leaves for 2049 sinks.

Its hold repair stopped with six endpoints under the 20 ps margin, the worst
8.0 ps at FF on ``u_pc1.u_merge/north_rd_q[1]`` from a north input, and a
second pass in a scratch session mended all six with one buffer each; that
pass joined the flow (commit 66556de). On the global-routed database at TT
the worst clk_dfi sink read 39.1 ps (86.9 ps on R13's), and the skew of the
clk_dfi registers at SS 65.3 ps (70.9 ps on R13's). The ``scan_en`` paths,
which missed shift hold by 36.6 ps at SS on R13's tree-stage database, had
87.6 ps of slack after the repair.

Flow
----

Synthesis gave 59,809 cells. The tree stage built 505 clk_dfi leaves::

    [INFO FLW-0925] Tree free_west: 2 nodes, 8 taps, 23 branches, 79 leaves for 1273 sinks.
    [INFO FLW-0925] Tree free_east: 1 nodes, 3 taps, 15 branches, 79 leaves for 1459 sinks.
    [INFO FLW-0925] Tree intake: 2 nodes, 7 taps, 20 branches, 96 leaves for 2049 sinks.
    [INFO FLW-0936] clk_noc leaves late by over 15 ps: 1 branches split, latest register 20.9 ps after the mean before, 14.7 ps after.

Both hold passes stopped short of the margin on one endpoint, a clk_noc
register fed from ``axi_araddr`` (12.6 and 13.4 ps in the flow's two-corner
view; the second pass inserted nothing)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7 hold buffers.

Global routing ended with zero overflow, and its repair at setup +8.8 ps and
hold +3.4 ps. On that database the worst clk_dfi sink read 38.1 ps at TT.
Detailed routing reached zero violations in 57 min at 32.6 GB. The Vt trim
swapped 50 cells::

    [INFO FLW-0971] Vt trim pick after 50 swaps: latest 310.3 ps, earliest 234.7 ps, skew 75.6 ps, setup 5.48 ps, hold 18.89 ps.
    [INFO FLW-0971] Vt trim slew after 50 swaps: latest 242.5 ps, earliest 183.6 ps, skew 59.0 ps, setup 173.33 ps, hold 12.29 ps.
    [INFO FLW-0971] Vt trim check after 50 swaps: latest 210.4 ps, earliest 155.1 ps, skew 55.3 ps, setup 244.91 ps, hold 2.70 ps.

Sign-off
--------

The command read SIGNOFF FAIL, with 25 checks passed::

    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row pseq:slack: remove the row
    OPEN  clocks       20 of 22 items passed
            fail slew/func/TT: 60.511 ps (at most 60), u_intake/u_queue_ctl1.u_sync_rgray.meta_q[5]$_DFF_P_/CLK; 1 of 12919 pins over

Every slack item passed: setup +5.5 ps at SS in func and +0.80 ns in shift,
hold +20.9 ps at SS and +2.5 ps at FF in both modes. Shift hold no longer
fails on ``scan_en``; its worst endpoints are now the north inputs, as in
func. The slack check failed only because the pending row of the shift hold
miss was still listed. Every clk_dfi and pclk clock pin passed the clock
slew limit. One clk_noc pin missed it by 0.5 ps: the tree builder had hung
the synchronizer flop ``u_queue_ctl1.u_sync_rgray.meta_q[5]`` on the
branch net ``clknet_2_1_0_clk_noc_regs`` beside nine leaf buffers. The
global router routes a clock net with a register on it as a leaf, so that
branch ran 92 um on M2 to M4 (65 um on M5 and M6 in R13), and its leaf
buffers' inputs saw up to 97 ps. The port-register skew passed for every
clock (clk_dfi 18.9 ps, clk_noc 20.1 ps at SS), as did data slew (301.4 ps
worst), IR (2.10% VSS, 1.37% VDD), DRC, LVS, routing, equivalence,
crossings, the bench, coverage, mutants (30 of 30 and 19 of 20) and the
gate-level runs.

Our reports: clock-report PASS (skew 75.6 ps at SS and 55.3 ps at FF,
insertion 310.3 and 210.4 ps, 703 clk_dfi tree buffers, gate enables 666 to
862 ps), power-idle OPEN (29.3%, 5.928 against 20.211 mW; 32.9% with random
read data), cell-report (69,879 logic cells, 12,919 flops, SLVT 1.91%,
utilization 57.51%), scan-shift (20 chains of the same lengths as R14),
xreset and floorplan-final PASS, the utilization item OPEN under its row,
and every bad case failed as it must. The views' arcs were within 3 ps at
SS, TT and FF.

After the run the pending list was brought to R15 (commit d3b7b6c), and the
command's slack and clocks checks ran again on R15's database with it
(``--only slack,clocks``)::

    PASS  slack        39 of 39 items passed
    OPEN  clocks       20 of 22 items passed
    SIGNOFF PARTIAL pseq (not signed off): 1 passed; open: clocks; not run: ...

So with main's pending list, R15's only failing item of the command is the
clock slew at that one clk_noc pin, open under ``pseq:clocks``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R14
     - R15
     - limit
   * - setup, func, SS
     - +7.3 ps
     - +5.5 ps
     - 0
   * - hold, func, SS and FF
     - +20.2, +6.9 ps
     - +20.9, +2.5 ps
     - 0
   * - hold, shift, SS
     - -35.3 ps at 44 SE pins
     - +20.9 ps
     - 0
   * - clock slew, TT
     - 73.2 ps at 31 clk_dfi pins
     - 60.5 ps at 1 clk_noc pin
     - 60 ps
   * - clk_dfi skew, SS and FF
     - 80.6, 57.4 ps
     - 75.6, 55.3 ps
     - 80 ps
   * - clk_dfi insertion, SS and FF
     - 315.1, 214.6 ps
     - 310.3, 210.4 ps
     - 350 ps
   * - idle power
     - 30.7%
     - 29.3%
     - 18%
   * - clk_dfi tree buffers
     - 514
     - 703
     -
   * - logic cells, flops
     - 69,867, 12,919
     - 69,879, 12,919
     - about 50,000 cells

Fix that followed
-----------------

The tree stage moves registers that the tree builder hangs on a net beside
its buffers or gates to a leaf buffer of their own
(``flow/clock_branch_sinks.tcl``, commit 887fb57). On R15's tree-stage database it
finds that one flop and nothing else; on R13's and T15's it finds nothing.
It needs a new route.

Not checked in R15: the global-route estimate of clock slew is read by a
probe, not by the flow. The sign-off reports were read in full for the
failing and open items, and for the figures in the table.
