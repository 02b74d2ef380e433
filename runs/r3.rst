R3: our own clk_dfi tree
========================

R3 starts from the placed database of run R2 (commit 2065537 for the RTL,
the core of commit d079742, 0.160 um M6 straps) and runs the clock tree
stage with the scripts of commit 45d7c5c. Variant ``base``, six threads for
the tree, eight from global routing on.

The tree
--------

In runs R1 to R2 the tree builder buffered our trunk net again and padded
every branch to its slowest one. The tracker gates got their clock at 279 to
297 ps, the wide regions had local trees of 8 to 12 levels, and the memory
leaf buffers hung at the end of long wires, so the memory clock pins were
the latest sinks (530.2 ps in R2).

The new tree (``flow/clock_trunk.tcl``) gives every clk_dfi sink the same
chain of eight cells: entry, root, repeater, head, node, tap, branch and leaf,
with a trunk of the same shape below each of the seven gates and one for the
ungated registers. Each gate stands at the lowest place whose span holds its
region. The tree builder skips clk_dfi and builds clk_noc and pclk. A trim
(``flow/clock_trim.tcl``) then resizes the buffers level by level toward the
latest sink::

    [INFO FLW-0931] Trim depth 5: 32 of 37 buffers resized, 2 padded, sinks from 311.1 to 344.8 ps.
    [INFO FLW-0931] Trim depth 6: 70 of 80 buffers resized, 6 padded, sinks from 319.8 to 345.1 ps.
    [INFO FLW-0931] Trim depth 7: 55 of 247 buffers resized, 0 padded, sinks from 326.5 to 346.7 ps.

The trial trees that led to it (six tries on the placements of P4 and R2,
tree stage only) are summarized here, with ``make clock-report`` at SS
(placement parasitics, the platform's clock wire estimate):

==========================================  ==========  ======  =============
try                                         insertion   skew    enables
==========================================  ==========  ======  =============
tree builder below our trunk (R2)           530.2 ps    259.0   all met
equal chains, gates at half level           386.6 ps    79.8    pc0 -343 ps
gates at the lowest place, per-gate feeds   373.0 ps    74.9    pc0 -195 ps
as above, enable flops left in place        373.0 ps    74.9    met after repair
trim on a wire between platform and M5      367.3 ps    71.6    pc0_tile -100 ps
final scripts with repair (R3)              367.3 ps    74.3    pc0_tile -2.8 ps
==========================================  ==========  ======  =============

After the tree and repair at both corners, by the flow's estimate::

    [INFO RSZ-0032] Inserted 498 hold buffers.
    worst slack max 6.90
    worst slack min 12.12

``make clock-report`` and ``make cell-report`` on that database read::

    FIGURE clk_dfi_slow_insertion_max_ps 367.3
    FIGURE clk_dfi_slow_skew_ps 74.3
    FIGURE clk_dfi_fast_insertion_max_ps 269.1
    FIGURE clk_dfi_fast_skew_ps 63.5
    FIGURE clk_dfi_slow_macro_arrival_max_ps 362.1
    FIGURE u_cg_pc0_tile_slow_enable_slack_ps -2.80
    FIGURE clk_dfi_slow_tree_buffers 396
    FIGURE cells_logic 67822
    FIGURE slvt_share_pct 1.33

Insertion misses by 17.3 ps at SS. The report estimates clock wires with the
platform's figure (51.4 ohm/um), and the farthest windows lie about 340 um
of wire from the pin. On the M5 estimate that the flow's repair uses, the
same tree reads 324.5 ps and 67.3 ps, and every enable meets (the worst
+17.4 ps). The routed figures will settle which estimate holds.

Global routing
--------------

With the tree's 396 clk_dfi buffers in place of 2,086, 15 rounds left 21
overflow units, against 337 in R2::

    Total          6462719       1675293           25.92%             3 /  2 / 21

Three stock steps of the stage then stopped the run one after the other, on
a stage each time of about 22 minutes:

* the incremental route after the repair, which had not ended after 27
  minutes in R2 (and 70 in R1), is skipped with the repair (commit 62842e8),
* the last incremental route, which stopped with GRT-0116 without
  ``-allow_congestion`` and dropped the routes with it (EST-0005); it has
  nothing to route with the repair skipped and power recovery off, so it is
  left out (``flow/grt_prepare.tcl``),
* the antenna repair, which found no violation and dropped the routes
  (EST-0005); antennas are repaired after detailed routing.
