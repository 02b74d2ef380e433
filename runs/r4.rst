R4: the first full pass of make signoff
=======================================

R4 is ``make signoff`` on a clean checkout, with the final RTL on the core
fixed at RTL freeze (490.914 x 105.840 um), our own clk_dfi tree and eight
threads. Variant ``base``. Synthesis, placement and the tree ran from
commit 85f6365. The first detailed route of that commit was stopped (R4a
below), and the rest ran from commit 22e92b0.

Placement and the tree
----------------------

Synthesis gave the same netlist as in R3. Placement filled the core to 54%
(28,170 um2 of cells, taps and macros), and the tree stage, with the same
scripts as R3, ended at 55% with 858 hold buffers::

    [INFO FLW-0931] Trim depth 7: 36 of 245 buffers resized, 0 padded, sinks from 328.3 to 343.4 ps.
    [INFO RSZ-0032] Inserted 858 hold buffers.
    worst slack max 6.61
    worst slack min 16.33

Global routing
--------------

Fifteen rounds left 115 overflow units, against 21 in R3 on the core that
was 1.08 um taller::

    M2              893514        282550           31.62%             2 /  0 / 11
    M4             1021811        298588           29.22%             1 /  0 / 22
    M6             1215105        390848           32.17%             2 /  0 / 73
    Total          6277050       1651783           26.31%             6 /  2 / 115

Most of them lie in the 10 um pin channel between tile macro a1 and the
microkernel store of pseudo-channel 0 (x 130 to 141 um), where the read
data of the tile macros meets the fill bus. With the repair after global
routing skipped by design, the stage's own report reads setup at the slow
corner on global-route parasitics::

    tns max -4385.72
    wns max -137.36

The worst paths run from the clk_dfi reset synchronizer through the issue
decision of pseudo-channel 1 (the reset's placement buffers cross about
120 um of wire), and from the clk_noc response FIFO's read pointer into the
AXI read slots.

R4a: detailed routing that did not end
--------------------------------------

The router's passes, with the stock limit of 64::

    pass      0       1      2      3    4    5    6    7    8   12   17 to 31
    count  22,680  3,573  2,475   337  170  128  120  115   91   31   11

The last 11 (seven shorts, six spacing and one end-of-line rule at pass
15) sit at the M4 pins of tile macro a1 and at the M4 edge of the
microkernel store, on M4 and M6, against signal nets and the VDD and VSS
straps. Each pass took about two minutes. At pass 31, two hours into the
stage, the run was stopped, because another 33 passes and up to five
antenna rounds, each of which reruns the passes, could not end within the
session. Commit 22e92b0 stops the router after 20 passes and allows two
antenna rounds, and R4 restarted from the global route.

Detailed routing and the final report
-------------------------------------

With the limit of 20 passes the router took the same path to 11
violations (four spacing, seven shorts, all in the same channel) and
stopped there. The antenna check after it found no violation, so there was
no antenna round, and the design ended at 56% (29,162 um2). The stage took
about 1 h 50 min at eight threads.

The flow's final report, with the extracted SPEF, reads::

    tns max -6288.34
    wns max -145.34

Setup got worse from the tree's estimate (+6.6 ps) to the routed database
(-145.3 ps), because the repair after the tree works on placement
parasitics and nothing repairs after it. The ECO stage on the routed
database is the fix that follows (below).

make signoff
------------

``make signoff`` then wrote the views and ran the sign-off command with our
own reports beside it. The command's summary (``build/signoff/full.log``)::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   6 of 13 items passed
    FAIL  slack        35 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    12 of 12 items passed
    PASS  grid         7 of 7 items passed
    FAIL  lvs          6 of 7 items passed
    PASS  coverage     8 of 8 items passed
    PASS  bench        17 of 17 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed

    FAIL  routing      4 of 7 items passed
    FAIL  drc          3 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       19 of 22 items passed
    PASS  sdc          22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF FAIL pseq (not signed off): 20 passed; failed: routing, power, ir,
    drc, lvs, slack, clocks, electrical

The mutant survivors are the four of earlier runs (13, 23, 97 and 100).
With the workload named as this version of the command expects, ``signoff
run --only power,ir`` on the same database gave::

    PASS  power        5 of 5 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 6.6663 % (at most 3), 46.7 mV at u_intake/u_queue0/u_macro (47.858, 16.08)
            fail drop/VDD: 3.1199 % (at most 3), 21.8 mV at u_intake/u_queue1/u_macro (47.858, 93.888)
    figures: power_mw=43.892

The misses, in the command's own words:

* ``slack``: setup in the functional mode at SS, -145.3 ps, 178 of 26,584
  endpoints (the worst from the clk_noc response FIFO's read pointer into
  the AXI read slots). Hold at SS, TT and FF, worst -47.4 ps at FF on the
  scan links into the fill stage (382 endpoints at FF). Removal in the shift
  mode at every corner, -149.8 ps at SS, from ``rst_apb_n`` to the pclk
  reset synchronizer (6 endpoints).
* ``electrical``: slew in both modes, 334 pins over at SS, the worst
  0.719 ns against 0.32 ns on intake gates, and ``port_buffers``: four
  ``scan_out`` ports reach logic with no buffer.
* ``lvs`` and ``routing``: the 7 shorts and 4 spacing errors that the
  router left, and ``drc``: two M6 spacing markers (M6.S.1) at the same
  place, x 130.6 um, y 29.8 um.
* ``clocks``: port skew on clk_dfi, 59.6 ps against 58.8 ps, on 5 of 2,084
  port registers (the earliest north capture registers of pseudo-channel
  1), and clock slew at TT, 71.4 ps against 60 ps, on 84 of 11,601 clock
  pins (tile read registers).
* ``ir``: static drop 6.67% on VSS and 3.12% on VDD (limit 3%), the worst
  at the descriptor-queue macros at the west end, which draw their current
  from the nearest bumps.
* ``power`` and ``ir`` did not run in the full run: the configuration names the workload as
  ``test=workload``, and this version of the command takes a run as
  ``test=workload,seed=1`` or as plusargs. The configuration is corrected
  after this run.

Our own reports on the same database (``build/signoff/own``):

=========================  =======================================================
report                     result
=========================  =======================================================
``clock-report``           FAIL: insertion 402.4 ps at SS (limit 350), skew 163.3 ps
                           at SS and 122.9 ps at FF (limit 80), three gate enables
                           miss setup (pc0 tile -76.5 ps, pc1 fetch -72.9 ps, pc1
                           tile -29.1 ps)
``power-idle``             FAIL: 7.817 mW idle against 19.223 mW at full load, 40.7%
                           (limit 18%)
``cell-report``            PASS: 68,774 logic cells, 11,601 flops, SLVT 1.29%,
                           utilization 56.13%
``scan-shift``             PASS: 20 of 20 chains, 897 cycles
``xreset``                 PASS: no unknown control output in 4 cases
``floorplan-final``        PASS
``clock-report-bad``       PASS (fails on the placed database, as it must)
=========================  =======================================================

Clock tree after routing
------------------------

The latest sink is a fill-stage register of pseudo-channel 0 on the
ungated west tree (402.4 ps), the earliest a north capture register of
pseudo-channel 1 on the ungated east tree (239.1 ps). The trim balanced the
tree on a wire halfway between the platform's figure and M5, and routed it
reads 123 ps of spread among the latest sinks alone. The next step is to trim the tree
again on the routed database, with the extracted clock nets, ahead of the
ECO's repair.

Idle power
----------

The report now splits standard-cell power by unit. At idle (mW, idle
against load)::

    clock tree                      2.264    4.855
    u_pc1.u_merge                   1.273    1.726
    u_pc0.u_merge                   1.247    1.750
    hold cells                      0.878    0.974
    u_pc0.u_fence                   0.489    0.489
    u_pc1.u_fence                   0.489    0.488
    u_csr                           0.215    0.215
    u_pc1.u_tile                    0.168    3.161
    u_pc0.u_tile                    0.139    2.996

The units that the specification keeps on the ungated clock (merge, fence
and the register block) and the clock tree draw 5.98 mW at idle, 31% of the
full-load figure, before any other cell. The limit of 18% therefore cannot
be met with those registers ungated. Two smaller parts are ours to change.
The fill stage in the fence unit (about 0.26 mW a pseudo-channel) is
ungated although the plan does not ask for it. The bench's PHY model drives
random read data while no read is outstanding, and the read-capture
register takes it on every edge, which shows in the merge units, in the
hold buffers on the ``dfi_`` read-data ports (0.88 mW) and in the input
buffers. Neither change reaches 18%.

ECO stage
---------

``flow/eco.tcl`` (``make flow-eco``, variant ``eco``) was written after this
run. Its first trial on the R4 database cut the worst setup slack from
-145.3 ps to -45.8 ps in the repair, and then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_intake/u_response_fifo/place18176/Y' ... found route to 2 pins, expected 60

Two more trials with the repair ahead of the incremental route crashed in
the resizer before its first move (``GlobalRouter::getPinGridPositions``
from ``makeBufferedNetGroute``), once with the placement estimate set
first: the resizer asks the global router for every net it rebuffers. A
fourth trial routed the design globally again before the repair and stopped
with the same RSZ-0074 on the same net after the same 154 passes, so stale
guides are not the cause. The script is back at the order of the first
trial, and the stop is open. The stage is not yet part of ``make signoff``.

Before and after
----------------

=========================  ==========  ==========  ==========
figure                     R3          R4 routed   limit
=========================  ==========  ==========  ==========
setup WNS, SS              +6.9 ps*    -145.3 ps   0
hold WNS, worst corner     +12.1 ps*   -47.4 ps    0
global route overflow      21          115         0
DRC violations after DRT   n/a         11          0
clk_dfi insertion, SS      367.3 ps*   402.4 ps    350 ps
clk_dfi skew, SS           74.3 ps*    163.3 ps    80 ps
idle power share           39.2% (R1)  40.7%       18%
utilization                54.9%       56.1%       about 65%
=========================  ==========  ==========  ==========

Figures marked * are estimates after the tree with placement parasitics.

