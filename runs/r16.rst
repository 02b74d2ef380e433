R16 and R17: a leaf buffer for registers on clock branches
==========================================================

R16 is ``make signoff`` on a clean clone of commit 887fb57 at eight
threads, with an empty build folder. Against R15 one thing changed: the
tree stage moves registers that the tree builder hangs on a net beside its
buffers or gates to a leaf buffer of their own
(``flow/clock_branch_sinks.tcl``). In R15 such a register, a clk_noc
synchronizer flop, turned its branch into a net that the global router
routed on M2 to M4, and that pin read 60.5 ps of clock slew at TT against
the limit of 60 ps (``r15.rst``).

The run reached the end of the hand-off views and the first of our own
reports when the session that started it ended, which stopped it. The
sign-off part (``make signoff-run``) then ran again in the same clone on the
same final database and views, with the clone moved to commit 1699eef. That
commit and the one before it (7481468) change only the pending list, the
run records and the documents; the RTL, the constraints, the flow and the
Makefile are those of 887fb57. The pending list of 1699eef no longer has
the clock slew row.

Flow
----

Synthesis gave 59,809 cells, as in R15. The tree stage built the same
clk_dfi trees as R15 and found the one register::

    [INFO FLW-0925] Tree free_west: 2 nodes, 8 taps, 23 branches, 79 leaves for 1273 sinks.
    [INFO FLW-0925] Tree free_east: 1 nodes, 3 taps, 15 branches, 79 leaves for 1459 sinks.
    [INFO FLW-0925] Tree intake: 2 nodes, 7 taps, 20 branches, 96 leaves for 2049 sinks.
    [INFO FLW-0939] 1 registers of clknet_2_1_0_clk_noc_regs on clk_branch_leaf_0.
    [INFO FLW-0940] Clock nets with registers beside buffers or gates: 1.
    [INFO FLW-0936] clk_noc leaves late by over 15 ps: 1 branches split, latest register 21.3 ps after the mean before, 15.1 ps after.

The first hold pass met its margin everywhere (1,061 buffers), and the
second found nothing (RSZ-0033). R15's first pass had stopped short on one
endpoint fed from ``axi_araddr``. Global routing ended with zero overflow
and setup +7.7 ps after its repair (R15 +8.8 ps). Detailed routing reached
zero violations in 60 min at 33.4 GB. The Vt trim swapped 24 cells::

    [INFO FLW-0971] Vt trim pick after 24 swaps: latest 311.3 ps, earliest 235.3 ps, skew 76.0 ps, setup 14.26 ps, hold 23.43 ps.
    [INFO FLW-0971] Vt trim check after 24 swaps: latest 212.5 ps, earliest 156.5 ps, skew 56.0 ps, setup 248.13 ps, hold 2.91 ps.

Sign-off
--------

The command read SIGNOFF PASS::

    PASS  slack        39 of 39 items passed, 168 s
    PASS  clocks       22 of 22 items passed, 1733 s
    SIGNOFF PASS pseq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst clock slew at TT is 49.3 ps, at the pclk register
``u_csr/apb_prdata[30]``, and no clk_noc pin is near the limit. Setup is
+14.3 ps at SS in func and +0.77 ns in shift, hold +24.6 ps at SS and
+3.1 ps at FF in both modes. The worst FF hold path runs from
``sch_p0_row_ph1[15]`` into the north capture register of pseudo-channel 0.
The port-register skew is 19.3 ps for clk_dfi and 21.5 ps for clk_noc at
SS. Data slew (302.7 ps worst against 320), IR (2.10% VSS, 1.37% VDD), DRC,
LVS, routing, equivalence, crossings, the bench, coverage (100% of 1,188
lines and 551 branches), mutants (30 of 30 and 19 of 20) and the 24
gate-level runs passed. The lock item is not applicable in a clone outside
the project's working tree, which has no lock folder beside it; ``signoff
run --only lock`` in the working tree at commit 1699eef passed (2 of 2).

Our reports: clock-report PASS (skew 76.0 ps at SS and 56.0 ps at FF,
insertion 311.3 and 212.4 ps, 703 clk_dfi tree buffers, gate enables 639 to
858 ps), power-idle OPEN (29.3%, 5.934 against 20.230 mW; 32.9% with random
read data), cell-report (69,850 logic cells, 12,919 flops, SLVT 1.96%,
utilization 57.51%), scan-shift (20 chains of the same lengths as R15),
xreset and floorplan-final PASS, the starting utilization item OPEN under
its row (55.07%), and every bad case failed as it must. The views' arcs
were within 3 ps at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R15
     - R16
     - limit
   * - setup, func, SS
     - +5.5 ps
     - +14.3 ps
     - 0
   * - hold, func, SS and FF
     - +20.9, +2.5 ps
     - +24.6, +3.1 ps
     - 0
   * - clock slew, TT
     - 60.5 ps at 1 clk_noc pin
     - 49.3 ps (pclk)
     - 60 ps
   * - clk_dfi skew, SS and FF
     - 75.6, 55.3 ps
     - 76.0, 56.0 ps
     - 80 ps
   * - clk_dfi insertion, SS and FF
     - 310.3, 210.4 ps
     - 311.3, 212.4 ps
     - 350 ps
   * - idle power
     - 29.3%
     - 29.3%
     - 18%
   * - logic cells, flops
     - 69,879, 12,919
     - 69,850, 12,919
     - about 50,000 cells

What limits idle power
----------------------

``make power-idle`` of commit 95a5d26 splits the clock tree by clock into
free and gated trees and counts the sinks of the free clk_dfi tree by unit.
On R16's database at TT, with the quiet PHY (mW)::

    clock tree, clk_dfi free        1.990    2.050
    u_pc0.u_merge                   0.971    1.814
    u_pc1.u_merge                   0.971    1.840
    clock tree, clk_noc free        0.661    0.661
    u_pc1.u_fence                   0.228    1.022
    u_pc0.u_fence                   0.227    1.023
    u_csr                           0.216    0.216
    clock tree, pclk free           0.050    0.050
    clock tree, clk_dfi gated       0.040    4.800
    registers and macro clock pins on the free clk_dfi tree, 2732 in all, by unit:
      u_pc0.u_merge                     943
      u_pc1.u_merge                     943
      u_pc0.u_fence                     219
      u_pc1.u_fence                     219
      u_csr                             199

The columns are idle and full load. The merge units hold the pass-through,
DFI output and read-capture registers that the specification keeps
ungated. Their own cells draw 1.94 mW at idle, 9.6% of the full-load
20.23 mW, and their 1,886 of the free tree's 2,732 sinks take about 1.37 mW
of that tree by sink count, another 6.8%. Together that is 16.4%, which
leaves 0.33 mW under the limit of 18% for everything else. The clk_noc tree
alone draws 0.66 mW at idle, and the crossings' clk_dfi side, which wakes
the intake gate, must stay ungated. The share by sink count is an
estimate, since a leaf's wire and the trunk above it are not divided by
load.

R17: the same flow without a stop
---------------------------------

R17 is ``make signoff`` on a clean clone of commit eb79133 at eight threads,
with an empty build folder, from synthesis to the last of our reports
without a stop (2 h 51 min, detailed routing 73 min at 33.5 GB). Against
887fb57 that commit changes comments of two flow scripts, the documents,
the records and the pending list, so the flow is the same as R16's. Every
step repeated R16: global routing at setup +7.7 ps, zero violations after
detailed routing, the same layout picture byte for byte, the same
``runs/signoff.csv``, and the same figures of our reports (clock-report,
power-idle 29.3%, cell-report, scan-shift). The command read::

    SIGNOFF PASS pseq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What stays open
---------------

The command passes, but two of our own reports do not, so the block is not
signed off: idle power (29.3% against 18%) and the starting utilization
(55.07% against 54% within 1 point). Both stand in ``signoff/pending`` with
their causes.
