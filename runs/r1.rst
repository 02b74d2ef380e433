R1: first full pass of the final RTL
====================================

R1 is the first run of the whole flow on the RTL that is ready to freeze
(commit d079742; the later fence change of commit 80ae507 is proved equal to
it and leaves the netlist as it is). It runs with the hooks of commits
b91b407 to 55506ca: scan stitching after global placement, the clock trunk,
memory clock pins on leaf buffers of their own, repair at both corners after
the tree, and the global-route layer settings. Variant ``base``, eight
threads.

Synthesis to clock tree
-----------------------

Hierarchical synthesis gave 57,235 cells (sign-off's ``synth_cells``). The
floorplan sized the core at 54% for the scan-ready netlist::

    pseq outline: core 495.612 x 106.920 um, die 499.932 x 111.240 um, ratio 4.494
    pseq outline: utilization 53.93% over the core

That outline is now fixed in ``flow/config.mk``. Scan stitching put all
12,621 scan flops into 20 chains after global placement::

    Scan stitch: clk_dfi 10629 flops in 15 chains by stripes (26322 um).
    Scan stitch: clk_noc 1908 flops in 4 chains by serpentine_2um (2808 um).
    Scan stitch: pclk 84 flops in 1 chain by serpentine_2um (628 um).
    Scan stitch: 12621 flops in 20 chains, 9 chain ends moved off first stages, 809 tie cells removed.

The first tree stage stopped in the legalizer after hold repair, with seven
hold buffers left without a site (``DPL-0036``). They sat in the pin channels
beside the memories, where hold buffers for the macro inputs crowd in. The
legalizer now searches up to 2,000 sites and 200 rows, and the rerun passed.
After the tree, the flow's own repair at both corners read::

    Inserted 507 hold buffers.
    worst slack max 9.74
    worst slack min -17.48

The 507 hold buffers compare with 6,988 in run T1, where the memories hung
on existing leaves of the tree.

On the database after the tree, with placement parasitics, our own reports
read (``make clock-report``, ``make cell-report``):

================================================  ===========  ===========
figure                                            slow         fast
================================================  ===========  ===========
clk_dfi sinks (flops, macro clock pins)           10,631, 16   10,631, 16
insertion, latest                                 444.7 ps     322.9 ps
insertion, earliest                               269.4 ps     180.1 ps
skew (latest late less earliest early arrival)    175.2 ps     142.8 ps
macro clock pins                                  364.5-444.7  242.7-322.9
================================================  ===========  ===========

Six of the seven gate enables meet setup at the slow corner, from 1.1 to
524.1 ps. ``u_cg_pc1_tile`` misses by 38.1 ps. Cells: 78,233 logic cells,
3.18% SLVT, 12,627 flops, 2,341 clock buffers on clk_dfi, utilization 57.2%
(cells, taps and macros over the core).

The latest sinks are the memory clock pins of pseudo-channel 1's tile half B
and the clk_dfi-side synchronizers at the west end. The tree builder pads
every branch below the trunk to the slowest one, so the earliest sinks are
about 175 ps ahead of the latest, and the whole tree is late. The memory leaf
buffers take their input from the net above the nearest leaf, whose driver
can be far from the memory, and the long wire puts them among the latest
sinks. Both are the next work on the tree.

Global route
------------

With M6 derated by 5% and M4 by 15%, global routing still left overflow over
the pseudo-channel 0 columns, and the tree's double-spacing rule made the
router give up clock nets one at a time, each after ten congestion rounds.
The rules are now taken off before global routing, which stops after five
rounds with its overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              918958        281864           30.67%             4 /  0 / 308
    M4             1057166        316866           29.97%             3 /  0 / 1178
    M6             1176087        446741           37.99%             4 /  0 / 2119
    Total          6391890       1737012           27.18%            12 /  5 / 3639

Overall usage is 27%, and M7 carries under 6%. The overflow is east-west
demand over memory columns that leave one horizontal layer free, and more
derating does not move it (runs T1 and T2). The fix belongs to the
floorplan: wider M6 strap pitch over the columns, or the intake buses of
pseudo-channel 1 taken across in the middle channel.

After the first global route, repair at both corners inserted 198 buffers
for 127 slew misses, and the incremental global route that follows the
repair had not finished after about 70 minutes in the same congestion. It
was stopped there. Detailed routing, fill, GDS and every check that
needs a routed layout have not run on R1.

On the database after the tree, these checks ran as well:

* ``signoff run --only size,structure,crossings,equiv,rtl`` on R1 after the
  tree: all five pass (57,235 synthesized cells, 6,426 crossings with their
  schemes, equivalence with scan held off).
* ``signoff run --only gatesim`` on the R1 netlists: 0 of 24 items at first,
  each failing in the bench's PHY model at cycle 0, because the unreset
  pass-through registers show random commands for two edges after power-up.
  With the bench of commit 5b38da2, 24 of 24.
* ``make scan-shift`` on the R1 netlist after the tree: all 20 chains shift
  (709 or 708 flops on clk_dfi, 477 on clk_noc, 84 on pclk), 965 cycles,
  two minutes in Icarus.
* ``make power-idle`` on the same netlist with placement parasitics: idle
  standard-cell power 10.94 mW against 27.90 mW at full load, 39.2%, with
  every pin annotated. On the trial netlist the idle window split into 4.1 mW
  of sequential, 4.8 mW of clock-tree and 1.3 mW of combinational power: the
  ungated registers and the trunk, which run at every edge, are most of it.

Before and after
----------------

=====  ==================  ==========  =========  ==========  ==============
run    stage               setup WNS   hold WNS   overflow    hold buffers
=====  ==================  ==========  =========  ==========  ==============
P3     placement (flat)    -57.5 ps    n/a        n/a         n/a
T1     global route        n/a         n/a        14,543      6,988
R1     global route        +9.7 ps     -17.5 ps   3,639       507
=====  ==================  ==========  =========  ==========  ==============

Setup and hold of R1 are the flow's own figures after the tree, at both
corners with placement parasitics.
