R2: routing over the memory columns
===================================

Run R1 stopped in global routing with 3,639 overflow units over the
pseudo-channel 0 columns. P4, R2a and R2 are the three runs that followed,
each on the RTL of the one before with one change. Variant ``base``, eight
threads for the flow, two for the global-route trials.

Diagnosis
---------

The memories block M1 to M4, so over a column only M6 runs east-west,
besides M2 and M4 in the 13 um middle channel. We counted the nets whose
pins lie on both sides of a vertical line (pin-to-pin bounding boxes, macro
pins at their real place on the column's pin edge) on the placed database.
About 1,800 nets crossed each pseudo-channel 0 column. The global router
gives M6 about 8 tracks in each 0.57 um cell over a memory, so a column
holds about 1,300 crossing wires on M6 and a few hundred more in the middle
channel.

Three kinds of traffic made up most of the crossings:

* the read data of the four tile macros, which had a register for each
  macro (1,024 bits leaving the two tile columns),
* the fill data and read responses between the intake at the west end and
  the logic slab,
* the pseudo-channel's own north and south pins, which stood from x = 140
  to 250 um and so partly over its inner column (x = 142 to 175 um). A pin
  above or below a memory can only leave on M5 or M7 and then run east on
  M6.

Global-route trials
-------------------

Each trial ran ``global_route`` on the placed database with the layer
settings of ``flow/fastroute.tcl`` (no clock tree, no repair), so that a
change could be judged in minutes:

=====  ========================================  ========  ========  ===================
run    change                                    rounds    overflow  where
=====  ========================================  ========  ========  ===================
R1     none                                      5         1,405     x = 90 to 140 um
P4     one read register per tile half           5         1,719     x = 140 to 175 um
R2a    and the pins over the logic slabs         5         545       x = 140 to 160 um
R2a    same, M6 derated by 2% in place of 5%     30        1         
=====  ========================================  ========  ========  ===================

The register change (LC-1 in *Design review*) took the overflow off the tile
half A column but not off the inner column. The crossings there, by the
names of the nets::

    nets crossing x = 165 um (P4): 1,704, of which
      nets inside u_pc0.u_tile (read and fill data)    680
      repair buffer nets at the top level              367
      u_intake/u_axi_read (read responses)             159
      dfi_p0_rddata and sch_p0_wrdata pins             175

With the pins moved over the slabs (``flow/pins.txt``: x = 175 to 250 um and
250 to 325 um), five rounds left 545 units and thirty rounds left one. A
round takes about a minute at this size.

R2a: the clock tree and global routing
--------------------------------------

R2a took the moved pins through the tree. Repair after the tree left a hold
miss at the north capture registers, whose clock arrives 82 ps after the
register that the port budgets are referred to::

    Startpoint: sch_p0_col_ph1[12] (input port clocked by clk_dfi)
    Endpoint: u_pc0.u_merge/north_col_ph1_q[12]$_DFF_P_
                             -57.1   slack (VIOLATED)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing with five rounds then read::

    M2              925053        274413           29.66%             3 /  0 / 59
    M4             1057166        302219           28.59%             2 /  0 / 273
    M6             1176087        417216           35.47%             2 /  0 / 704
    Total          6397985       1693446           26.47%             9 /  4 / 1052

The M6 straps (0.288 um, a pair every 5.4 um) take 12% of M6. They carry
little current along the strip, since M7 to M9 lie above them, so R2 narrows
them to 0.160 um, the next width the layer allows, and routes globally with
15 rounds. R2a was stopped there.

R2: narrower M6 straps
----------------------

R2 placed the same netlist on the grid with 0.160 um M6 straps. The tree
was the one of runs R1 and R2a (tree builder below our trunk). After the tree
and repair at both corners, by the flow's own estimate::

    [INFO RSZ-0046] Found 7598 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 477 hold buffers.
    worst slack max 7.86
    worst slack min 5.18

``make clock-report`` on that database (placement parasitics) read::

    FIGURE clk_dfi_slow_insertion_max_ps 530.2
    FIGURE clk_dfi_slow_skew_ps 259.0
    FIGURE clk_dfi_fast_insertion_max_ps 392.7
    FIGURE clk_dfi_fast_skew_ps 209.4
    FAIL slow: insertion 530.2 ps over the limit of 350 ps at u_pc0.u_tile/u_tile_b0/u_macro/clk

The narrower straps gave M6 5.5% more resource, and 15 rounds of global
routing left 337 units, against 1,052 in R2a::

    M2              925253        291515           31.51%             2 /  0 / 23
    M4             1057166        306733           29.01%             1 /  1 / 80
    M6             1240963        394466           31.79%             2 /  0 / 225
    Total          6462755       1708486           26.44%             6 /  3 / 337

The repair after global routing added 278 buffers for 171 slew misses, and
the incremental global route that follows it had not ended after 27 minutes,
working at the 337 units, as in R1. It was stopped, and the stage was run
again without the incremental repair. Then the stage's last incremental
route (around power recovery), which takes no ``-allow_congestion``, stopped
the run::

    [ERROR GRT-0116] Global routing finished with congestion.

R2 ended there. Its tree was by then replaced (run R3), so R2 was not
routed again: R3 starts from R2's placed database.

Before and after
----------------

=====  ===================  ==========  =========  ===========  ==============
run    stage                setup WNS   hold WNS   overflow     hold buffers
=====  ===================  ==========  =========  ===========  ==============
R1     global route, 5      +9.7 ps     -17.5 ps   3,639        507
R2a    global route, 5      +5.2 ps     -57.2 ps   1,052        49
R2     global route, 15     +7.9 ps     +5.2 ps    337          477
=====  ===================  ==========  =========  ===========  ==============

Setup and hold are the flow's figures after the tree and repair, placement
parasitics, both corners. Nothing of P4, R2a or R2 reached detailed routing.
