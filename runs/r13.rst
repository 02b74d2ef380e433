R13: the mended RTL, shift timing with every register clocked
=============================================================

R13 is ``make signoff`` on a clean clone of commit 5573f61 at eight threads,
with an empty build folder. Before the sign-off command ran, the clone was
brought to commit 5a189b2, which changes the bench, the documents and one
line of the fence that Icarus could not compile (the same logic; the
``rtl`` check proves the netlist against it). Against R12 (commit 9edbc3d)
the following changed:

* The fence starts a descriptor as soon as one is ready. Before, every
  accepted fill beat of any region reloaded a write hold that kept the
  start back, so a host streaming fills of the other tile half held a
  queued descriptor for as long as the stream lasted. A tile or store beat
  is written on the edge that registers its verdict, and the expansion
  unit already makes row-list ACT reads wait behind row-list writes, so no
  hold is needed.
* The result buffer's one port no longer goes to every result write first.
  A host read takes it unless a result write arrives while another is
  parked; the write it meets waits in a one-line register. A read of a FULL
  half waited for the whole RD stream before (3,968 cycles in the bench
  case), and now waits at most 31 cycles.
* The shift constraints time ``scan_en`` as a tester input. They held it at
  1 by case analysis, through which STA passes no clock at the kit's ICG,
  so 9,846 of 12,943 register clock pins had no clock in the signed-off
  shift mode (CI's own check of the placed database, new in this run).
* pclk leaf nets with more than 12 loads are split after the tree
  (``flow/clock_heavy_leaves.tcl``), for the clock slew that R11 and R12
  missed at three register-file pins.
* The Vt trim of commit a8099ed (trial E12) runs in a clean ``make signoff``
  for the first time.

The first two are the bench cases start_hold and result_reads, which fail
on the RTL of R12 and pass on this one (``doc/spec.rst``, test plan).

Trial T13
---------

T13 ran commit 9512414, whose RTL still held the start for beats accepted
before the head of the queue arrived, from synthesis to the tree in the
working folder, to try the new tree step and the CI checks. The pclk step
split two nets of 15 loads each::

    [INFO FLW-0937] clknet_3_2_0_pclk: 8 of 15 loads moved to clk_heavy_driver_0.
    [INFO FLW-0937] clknet_3_1_0_pclk: 8 of 15 loads moved to clk_heavy_driver_1.
    [INFO FLW-0938] pclk leaf nets over 12 loads: 2 split.

The tree stage ended at setup +6.9 ps and hold +20.0 ps on placement
estimates. On its placed database CI's checks found every register clock
pin clocked in func, shift and flow, and the floorplan check read a
starting utilization of 55.07%, over its band of 54% within 1 point. The
outline stays as fixed at RTL freeze, and the miss stands in
``signoff/pending``.

Flow
----

Synthesis gave 59,864 cells (57,525 in R11). The stitch took the same kinds
of order as in R11::

    [INFO FLW-0909] Scan stitch: clk_dfi 10663 flops in 15 chains by stripes (24371 um).
    [INFO FLW-0909] Scan stitch: clk_noc 2166 flops in 4 chains by serpentine_3um (3656 um).
    [INFO FLW-0909] Scan stitch: pclk 84 flops in 1 chain by stripes (662 um).

The result park added 526 flops to the tile trees (2,060 sinks per tile
gate, 1,798 in R11). After the tree no clk_noc leaf was late enough to
split, and one pclk leaf net was::

    [INFO FLW-0936] clk_noc leaves late by over 15 ps: 0 branches split, latest register 14.9 ps after the mean before, 14.9 ps after.
    [INFO FLW-0937] clknet_3_2_0_pclk: 7 of 14 loads moved to clk_heavy_driver_0.
    [INFO FLW-0938] pclk leaf nets over 12 loads: 1 split.

The tree stage ended at setup +5.2 ps and hold +20.0 ps on placement
estimates. Global routing ended with zero overflow; its repair ended at
setup +8.2 ps and inserted 124 hold buffers. Detailed routing reached zero
violations after five passes in 1 h 8 min at 33.4 GB. The Vt trim swapped
26 clk_dfi leaves from SLVT to RVT::

    [INFO FLW-0970] Vt trim pick before: latest 315.2 ps, earliest 230.2 ps, skew 85.0 ps, setup 5.58 ps, hold 23.47 ps.
    [INFO FLW-0971] Vt trim pick after 26 swaps: latest 315.2 ps, earliest 237.5 ps, skew 77.7 ps, setup 7.34 ps, hold 20.25 ps.
    [INFO FLW-0971] Vt trim check after 26 swaps: latest 214.6 ps, earliest 157.2 ps, skew 57.4 ps, setup 239.98 ps, hold 6.93 ps.

Sign-off
--------

The command read SIGNOFF FAIL, with 24 checks passed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_intake/u_axi_read/_2452_/A 0.3205 ns (at most 0.32)
    FAIL  slack        36 of 39 items passed
            fail hold/shift/SS: -0.035404 ns (at least 0), scan_en to u_intake/u_axi_write/beats_left_q[6]$_SDFFE_PN0P_/SE; 44 of 42084 endpoints miss
            fail hold/shift/TT: -0.014426 ns (at least 0), ... 11 of 42084 endpoints miss
            fail hold/shift/FF: -0.004723 ns (at least 0), ... 6 of 42084 endpoints miss
    OPEN  clocks       20 of 22 items passed
            fail slew/func/TT: 78.1 ps (at most 60), u_pc1.u_tile/half_burst_q$_SDFF_PN0_/CLK; 34 of 12919 pins over

Setup was +7.3 ps at SS in func and +1.12 ns in shift, and func hold +6.9
ps at FF. Shift hold is now timed at every register (42,084 endpoints
against about a fifth before), and it failed only on the paths from
``scan_en`` itself: the flow does not time them, and the constraints let
the tester move ``scan_en`` at the clock edge. The pclk clock pins that
R11 and R12 missed now pass, but 34 clk_dfi pins missed instead. A probe
at TT on the final database found 26 of them below
``clkbuf_clk_dfi_free_east_leaf_8``, a BUFx10 that the trim had swapped
to RVT (78.1 ps at TT, 88.2 ps at SS), and 8 below
``clkbuf_clk_dfi_intake_leaf_36``, a BUFx10 SLVT that the trim did not
touch (62.5 ps at TT over its 23 sinks). The data slew miss is one pin at
the end of 117 um of wire from a BUFx2 LVT placement buffer.

Our reports: clock-report PASS (skew 77.7 ps at SS, 57.4 ps at FF,
insertion 315.1 and 214.6 ps, gate enables 669 to 842 ps), power-idle OPEN
(30.7%, 5.749 against 18.740 mW), cell-report, scan-shift, xreset and
floorplan-final PASS (the utilization item OPEN under its pending row), and
every bad case failed as it must.

Fixes that followed
-------------------

* ``scan_en`` in shift is taken to change half a shift period after an
  edge, for setup and hold, and the integration notes state it as a tester
  requirement (commit 3260ee1).
* The trim's pick session swaps the driver of every pin within 5% of the
  slew limit one Vt faster (same footprint). On R13's database it swapped
  six BUFx2 LVT drivers of the AXI read slots to SLVT and one INVx1 to LVT,
  and left no pin over (commit 3260ee1).
* The trim's clock swaps are held to the clock slew limit: at 64 ps at SS
  while picking, trying LVT when RVT is too slow an edge, and at 57 ps at TT
  in a new session that puts back any swapped leaf or branch above a pin
  over it (commit 234a0fe). On R13's database leaf 8 stays SLVT, and the
  skew becomes 80.6 ps at SS, set by that leaf's earliest sink (234.7 ps).

Run R14
-------

R14 resumes R13's build at the final stage on commit 234a0fe: the final
report with the new Vt trim, the GDS, the views, the sign-off command and
our reports. The trim's sessions read::

    [INFO FLW-0980] Vt trim pick: clkbuf_clk_dfi_free_east_leaf_8 stays SLVT, earliest sink 234.7 ps.
    [INFO FLW-0978] Vt trim pick: 0 pins over the slew limit after 7 slew swaps.
    [INFO FLW-0971] Vt trim pick after 33 swaps: latest 315.2 ps, earliest 234.6 ps, skew 80.6 ps, setup 7.34 ps, hold 20.28 ps.
    [INFO FLW-0971] Vt trim slew after 33 swaps: latest 248.0 ps, earliest 184.6 ps, skew 63.4 ps, setup 167.51 ps, hold 12.47 ps.
    [INFO FLW-0971] Vt trim check after 33 swaps: latest 214.6 ps, earliest 157.2 ps, skew 57.4 ps, setup 239.98 ps, hold 6.93 ps.

The command read SIGNOFF FAIL, with 25 checks passed::

    FAIL  sdc          21 of 22 items passed
            fail input_delay/shift: scan_en: [5, 5] ns against the mean clock arrival at SS (min at most 0, max at least 5)
    OPEN  clocks       20 of 22 items passed
            fail slew/func/TT: 73.161 ps (at most 60), u_pc1.u_tile/half_burst_q$_SDFF_PN0_/CLK; 31 of 12919 pins over

Data slew and every slack item passed: setup +7.3 ps at SS, hold +6.9 ps at
FF, shift setup +1.12 ns and shift hold +6.9 ps, the last with ``scan_en``
timed from mid-cycle. The command's sdc check requires the minimum of an
input's window to be 0, so that window was refused; main went back to 0 to
5 ns (commit c9f3be6), with which this routed database misses shift hold as
R13 read it, and the miss stands in ``signoff/pending``. A partial run of
the command on R14's database with that window (``--only
slack,sdc,constrained,exceptions,electrical``) read::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        36 of 39 items passed
            fail hold/shift/SS: -0.03534 ns (at least 0), scan_en to u_intake/u_axi_write/beats_left_q[6]$_SDFFE_PN0P_/SE; 44 of 42084 endpoints miss
            fail hold/shift/TT: -0.01465 ns (at least 0), ... 11 of 42084 endpoints miss
            fail hold/shift/FF: -0.004629 ns (at least 0), ... 6 of 42084 endpoints miss

The slack items are open under ``pseq:slack``, and ``sdc``,
``constrained`` and ``exceptions`` passed. With main's constraints every
failing item of R14 is therefore on the pending list (slack and clocks),
but the whole command has not run on them in one pass.

Our reports: clock-report OPEN (skew 80.6 ps at SS, limit 80; 57.4 ps at
FF; insertion 315.1 and 214.6 ps; gate enables 669 to 842 ps), power-idle
OPEN (30.7%, 5.750 against 18.741 mW; 34.4% with random read data),
cell-report (69,867 logic cells, 12,919 flops, SLVT 1.67%, utilization
57.45%), scan-shift (20 chains), xreset and floorplan-final PASS, the
utilization item OPEN under its row, and every bad case failed as it must.
The views' arcs were within 3 ps at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R12
     - R13
     - R14
   * - setup, func, SS
     - +6.5 ps
     - +7.3 ps
     - +7.3 ps
   * - hold, func, FF
     - +8.1 ps
     - +6.9 ps
     - +6.9 ps
   * - hold, shift, SS (every register clocked from R13)
     - met, gated registers untimed
     - -35.4 ps, 44 SE pins
     - met from mid-cycle, refused by sdc; -35.4 ps from the edge
   * - data slew, SS
     - met
     - 320.5 ps at 1 pin
     - met
   * - clock slew, TT (limit 60)
     - 63.7 ps, 3 pclk pins
     - 78.1 ps, 34 pins
     - 73.2 ps, 31 pins
   * - clk_dfi skew, SS (limit 80)
     - 82.2 ps
     - 77.7 ps
     - 80.6 ps
   * - clk_dfi insertion, SS and FF
     - 322.2 and 221.7 ps
     - 315.1 and 214.6 ps
     - 315.1 and 214.6 ps
   * - idle power (limit 18%)
     - 32.0%
     - 30.7%
     - 30.7%
   * - logic cells, flops
     - 67,584, 12,393
     - 69,867, 12,919
     - 69,867, 12,919

What stays open and why:

* Clock slew. Two clk_dfi leaves of 39 flops on BUFx10 SLVT reach over the
  limit at TT after routing even without any swap:
  ``clkbuf_clk_dfi_free_east_leaf_8`` (up to 73.2 ps, sinks over 21 x 18 um)
  and ``clkbuf_clk_dfi_intake_leaf_36`` (up to 62.5 ps, 8 x 11 um), read by a
  probe at TT on the final database. The clock trim sized them for balance
  while its fitted output slew stayed under 42 ps. No swap of the same
  footprint makes them faster, so the fix is at the tree stage (smaller
  leaves or a stronger leaf buffer where the trim downsizes), which needs a
  new route. A first R13 trim had made leaf 8 RVT as well (78.1 ps).
* clk_dfi skew 80.6 ps. The earliest sinks lie below leaf 8, which can no
  longer be slowed by a threshold swap without breaking the clock slew.
  Fixing leaf 8 at the tree stage would also let its sinks be balanced.
* Idle power 30.7% (the park's 526 flops sit on the gated tile clock, so
  the figure fell from 32.0%); the cause is that of R11 (``r11.rst``).
* The starting utilization is 55.07% against 54% within 1 point, since the
  mended RTL is larger than at RTL freeze; the outline stays.

Not checked in R14: the clock structure change for the two leaves, and the
Vt trim's slew terms in a run that starts from synthesis. The R13 and R14
sign-off reports were read in full for the failing and open items; passing
items were read for the figures in the table only.
