T1 and T2: first clock trees and global routes
==============================================

T1 and T2 took the placed database of the hierarchical placement trial (RTL of
commit 741cf96, variant ``trial``, no scan chains yet) through the new clock
tree stage and into global routing, to find what the later stages need before
the final RTL was ready. Neither reached detailed routing.

Clock tree
----------

The first tree was the tree builder's own, with SLVT buffers, the seven gates
moved to their loads' centroid on the middle channel and the memory clock
pins held off the tree. Over the 10,647 flop and macro clock pins of clk_dfi,
at the slow corner with placement parasitics and the clock wires on M5, our
own latency dump read 317 to 405 ps. The clock path to the latest flops read::

    62.92   clk_dfi (in)                         BUFx2 driver, 16 fF on the port
    43.58   delaybuf_9_clk_dfi/Y                  balancing delay
    ...     nine levels of the ungated tree
    60.79   clkbuf_leaf_331_clk_dfi_regs/Y        long last wire to the west end

Two things set the insertion. The port itself took 55 to 63 ps, because its
wire ran to buffers well away from the pin, and the 3,238 ungated registers
formed one tree across the whole strip, nine levels deep, to which the tree
builder padded every gated branch.

We then built the planned trunk (``flow/clock_trunk.tcl``): an entry buffer at
the pin, one trunk net whose loads all stand on the middle channel, the seven
gates at their heads, and one tap buffer for each sixth of the ungated
registers by x. In the trial ``trunk`` variant, without repair:

==========================================  ==========  =============
tree                                        latency     spread
==========================================  ==========  =============
tree builder alone                          317-405 ps  88 ps
trunk, six equal-count taps                 295-383 ps  88 ps
trunk, taps over at most 50 um each         319-403 ps  84 ps
==========================================  ==========  =============

The port now takes 12 ps. Taps over narrow groups only added branches for the
tree builder to pad, so the committed trunk keeps the six equal-count taps.
In both trunk variants the memory clock pins came out 30 to 80 ps behind the
flops, because each sat on an existing leaf and loaded it. They now get a leaf
buffer of their own beside the pin, driven from the net above the nearest
leaf. With the memory pins on the tree builder's leaves (T1), hold repair added
6,988 buffers; with their own leaf buffers in run R1 it added 507.

Global route
------------

T1 stopped in global routing after 15 of 30 extra iterations, with 14,543
overflow units left, all but a few of them horizontal::

    congestion-15.rpt: 10013 cells over capacity, overflow 14543
    by x (um):  75-100: 579  100-125: 6398  125-150: 3098  150-175: 4374

Every unit lies over the three memory columns of pseudo-channel 0. Over a
column only M5 to M7 are free of the macros' blockages, so every east-west
wire there runs on M6, where the stock 25% derate and the straps leave about
1,200 tracks. The fill and read-return buses of the intake cross these
columns on their way to pseudo-channel 1, on top of the channel's own tile
traffic, and the columns of pseudo-channel 1 showed no overflow at all.

T2 restarted global routing with M6 derated by 10%. The first pass still
overflowed, and after 25 extra iterations 2,944 units remained in the same
place, so T2 was stopped. The committed setting derates M6 by 5% and M4, the
horizontal layer of the middle channel, by 15% (``flow/fastroute.tcl``). The
layer adjustments are stored in the database at floorplan, so the flow also
sets them again before global routing.

==========  ============  ====================
run         M6 derate     overflow left
==========  ============  ====================
T1          25%           14,543 (iteration 15)
T2          10%           2,944 (iteration 25)
==========  ============  ====================

Not checked in T1 and T2: detailed routing, antennas, and anything after the
tree at the fast corner.
