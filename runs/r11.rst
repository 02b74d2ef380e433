R11: fill copies on the gated clocks
====================================

R11 is ``make signoff`` on a clean clone of commit aa2b69b at eight threads,
with an empty build folder. Against release 1.0 (R10, commit 5311daf) four
things changed:

* The three 256-bit copies of each fill beat (tile half A, tile half B and
  the program copy) run on the gated clock of the region that reads them,
  the tile clock and the fetch clock, instead of the ungated clock. In R10
  the fence units drew 1.02 mW each at idle and the same at full load,
  nearly all of it the clock pins of these 768 flops per pseudo-channel. A
  region's enable flop opens its gate one edge after its work term, so the
  fill part of the fetch and tile work terms now starts from the beat in the
  intake's output register, one register earlier than before. The change
  was reviewed first (``doc/design_review.rst``, FC-1).
* After the tree, a clk_noc leaf whose registers come more than 15 ps after
  the domain's mean moves to a driver of its own at its branch
  (``flow/clock_late_leaves.tcl``). R10 missed the clk_noc port-register
  skew by 6.4 ps at a register whose leaf hung 148 um from a shared branch.
* The scan stitch keeps only chain orders whose ends lie within 320 um of
  their ports.
* The final stage's Vt trim of the clk_dfi leaves (trial E10) runs for the
  first time in a clean ``make signoff``.

Trial T11
---------

T11 ran commit f7bd931 (the RTL change, with a 120 um distance rule in place
of the late-leaf rule) from synthesis to global routing in a scratch copy.
The RTL change moved 1,536 sinks from the free tree to the gated trees, and
every gate kept its place::

    [INFO FLW-0921] Clock gate u_cg_pc0_tile.u_icg at the head place 0, x 124.888 um, for 1798 loads.
    [INFO FLW-0921] Clock gate u_cg_pc0_fetch.u_icg at the node place 1, x 186.252 um, for 814 loads.
    [INFO FLW-0925] Tree free_west: 2 nodes, 8 taps, 17 branches, 62 leaves for 1384 sinks.
    [INFO FLW-0925] Tree free_east: 1 nodes, 3 taps, 10 branches, 42 leaves for 1346 sinks.

R10 had 1,286 tile loads, 558 fetch loads and 4,266 free sinks on 141
leaves. Two faults showed in T11. The distance rule found no leaf farther
than 120 um from its branch, yet the response crossing's read side still
came 27 ps after the mean of the clk_noc registers on placement estimates,
and one gated output register 37 ps after it, about where R10 stood before
it missed by 6.4 ps on extracted parasitics. The arrival rule that replaced
it, tried on T11's tree, split four branches and took the latest clk_noc
register from 42.3 to 19.1 ps after the mean. Second, the scan stitch chose
a clk_dfi serpentine, shorter than the stripes by 22 um in 23,590, whose last
chain ended 471 um from ``scan_out[14]``. After global routing and its
repair that output still missed its functional budget::

    final |      15 |      14 |        9 |      0 |     0 |    -0.0% |  -14.804 |   -21718.3 |      -14.8 |      1 | scan_out[14]
    [WARNING RSZ-0062] Unable to repair all setup violations.

A first bound of 150 um refused every clk_dfi order and stopped the flow
(FLW-0912), since the stripes' longest port wire is 266 um. The bound is
320 um, from the output budget of about 440 ps after the launch at about
1 ps/um with buffers. R11 took the stripes for clk_dfi, the 2 um serpentine
for clk_noc (longest port wire 297 um) and the stripes for pclk.

Flow
----

The stitch logged the orders that T11 was expected to give under the
320 um bound::

    [INFO FLW-0909] Scan stitch: clk_dfi 10137 flops in 15 chains by stripes (23590 um).
    [INFO FLW-0909] Scan stitch: clk_noc 2166 flops in 4 chains by serpentine_2um (3572 um).
    [INFO FLW-0909] Scan stitch: pclk 84 flops in 1 chain by stripes (713 um).

After the tree the late-leaf rule split four clk_noc branches::

    [INFO FLW-0936] clk_noc leaves late by over 15 ps: 4 branches split,
      latest register 33.2 ps after the mean before, 21.2 ps after.

The tree stage ended at setup +5.6 ps and hold +11.2 ps on placement
estimates. Global routing ended with zero overflow in the flow's own
rounds, its repair ended at setup +5.6 ps, and it inserted 312 hold
buffers. Detailed routing reached zero violations after pass 5 in 1 h 7 min
at 33.1 GB. The whole run took 2 h 28 min.

Sign-off
--------

The command read SIGNOFF FAIL with 25 checks passing. Setup missed at one
endpoint of 28,169::

    fail setup/func/SS: -0.012898 ns (at least 0),
      u_intake/u_response_fifo/g_read_register.out_valid_q$_SDFFE_PN0P_/QN to
      u_intake/u_response_fifo/g_read_register.u_cg_out.u_icg/ENA

This is the enable of the clk_noc gate on the response crossing's output
register. Its flop hangs on a leaf of the crossing's read side near the
clock entry, and the path runs west to a gate that the tree builder put at
the top of the clk_noc tree (clock at 140 ps against 367 ps at the flop),
through RVT gates driving 17 to 19 fF with up to 168 ps of slew. The repair
after global routing had met it on its own estimate. ``clocks`` stayed open,
on a new item. The clk_noc port-register skew now passes at every corner
(36.8 ps at SS, 50 allowed), but three pclk register clock pins of the
register file came over the clock slew limit at TT::

    fail slew/func/TT: 63.671 ps (at most 60), u_csr/hold_wdata_q[11]$_SDFFE_PN0P_/CLK; 3 of 12393 pins over

They sit on ``clknet_3_2_0_pclk``, a tree-builder net of 20 loads whose
driver is already the strongest buffer of the tree's list (BUFx12f SLVT).
R10 read 55.3 ps at its worst clock pin. Everything else passed, with hold
+8.1 ps at FF, static IR 2.09% on VSS and 1.36% on VDD, DRC, LVS, routing,
equivalence, the bench, the gate-level bench, coverage (100% of 1,177 lines
and 546 branches) and mutants (30 of 30 and 19 of 20, one proved
equivalent).

Project reports
---------------

``make power-idle``, PHY quiet in both windows: 5.739 mW idle against
17.945 mW at full load, 32.0%, and 35.7% with random read data. The ratio
fell from 44.0% (R10). The idle figure fell by 2.50 mW and full load by
0.79 mW. As the review expected (FC-1), the copies are still clocked at
full load, since the tile and fetch gates are open there; full load fell
by the free-tree leaves that no longer drive them. ``make clock-report``:
clk_dfi insertion 322.2 ps at SS and 221.7 ps at FF, skew 82.1 ps at SS
and 62.7 ps at FF, the seven enables met by 624 to 851 ps. The latest sinks
are the intake's ungated level and synchronizer flops (322.2 ps), and the
earliest the north capture registers of pseudo-channel 1 (240.1 ps), whose
leaf the Vt trim tried and could not keep. Before the trim the skew was
90.3 ps. ``make cell-report``: 67,584 logic cells, 12,393 flops, 508
clk_dfi clock buffers, SLVT 1.66%, utilization 56.7%. The scan shift through
all 20 chains, the four-state reset, the final floorplan check and every
bad case passed.

==============================  ==============  ==============
figure                          R10             R11
==============================  ==============  ==============
logic cells after routing       67,779          67,584
router passes to zero           9               5
setup WNS, SS (ps)              +7.7            -12.9
hold WNS, FF (ps)               +7.2            +8.1
clock slew over 60 ps (pins)    0               3 (pclk)
clk_noc port-register skew      56.4 ps         36.8 ps
clk_dfi insertion SS / FF       317.0 / 217.7   322.2 / 221.7
clk_dfi skew SS / FF (ps)       80.2 / 57.8     82.1 / 62.7
static IR VSS / VDD             2.12% / 1.37%   2.09% / 1.36%
idle power, quiet read data     44.0%           32.0%
idle power, random read data    46.9%           35.7%
==============================  ==============  ==============

What limits idle power
----------------------

From R11's instance power at idle (``reports/base/power/idle``), the merge
units, which hold the pass-through, DFI output and read-capture registers
that the specification keeps ungated, draw 1.941 mW. The 50 free leaves
that drive only merge flops draw 0.608 mW, and the free trunk and branches
above the leaves 0.469 mW, of which the merge flops' share by leaf count is
0.47. Together that is 2.77 mW, 15.4% of R11's full load, before any other
register runs. The clk_noc tree (0.48 mW) and the AXI slaves and crossing
control on clk_noc, which watch the ports at every edge, bring it to about
3.7 mW, 20% of full load. The remaining idle power lies in the fence units'
own registers (0.23 mW each), the register file (0.22 mW), the clk_dfi side
of the crossings and the rest of the free tree. The limit of 18% therefore
cannot be met while the AXI front end runs free, and would need the clk_noc
side gated from its valid inputs as well as everything on clk_dfi outside
the merge units. One design attempt has been made (this run); the others
were not made in this session. This split is computed with a script that
was run once and is not committed, so it is an estimate.

R12: the setup miss taken by the Vt trim
----------------------------------------

The miss is a few ps on one path whose wires are final, so it was taken in
the final stage without touching a wire. The Vt trim (``flow/clock_vt_trim.tcl``)
now also swaps the logic cells of the worst path from RVT or LVT to SLVT of
the same size while setup on extracted parasitics is under 3 ps, one path
at a time as long as each round gains, and the fast-corner session holds
every swap to hold. R12 is R11's build resumed at the final stage on commit
9edbc3d: the final report, the GDS, the hand-off views, the sign-off command
and our own reports ran again, and nothing before them. The flow files of
9edbc3d differ from aa2b69b only in the Vt trim. ``signoff/pending`` was
brought up to R11's misses (commit 244b2a6) before the command ran::

    [INFO FLW-0975] Vt trim pick: 6 cells of the worst path to SLVT, setup -12.90 to 6.46 ps.
    [INFO FLW-0971] Vt trim pick after 86 swaps: latest 322.2 ps, earliest 240.0 ps,
      skew 82.2 ps, setup 6.46 ps, hold 22.26 ps.
    [INFO FLW-0971] Vt trim check after 86 swaps: latest 221.7 ps, earliest 159.0 ps,
      skew 62.7 ps, setup 205.75 ps, hold 8.12 ps.

The command read::

    PASS  slack        39 of 39 items passed, 173 s
    OPEN  clocks       20 of 22 items passed, 1328 s
    SIGNOFF OPEN pseq (not signed off): 26 passed; open: clocks; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults, record

Setup is +6.5 ps at SS and hold +8.1 ps at FF over 58,313 endpoints, and
the power at the workload is 42.84 mW (the memories' part an estimate).
``clocks`` is open only on the three pclk slew pins of R11. Our reports read
as in R11: clk_dfi skew 82.2 ps at SS and 62.7 ps at FF, insertion 322.2
and 221.7 ps, enables met by 625 to 851 ps, idle power 32.0% (5.738 against
17.944 mW) and 35.7% with random read data, 67,584 logic cells and SLVT
1.66%. The scan shift, the four-state reset, the final floorplan check, the
views' SDC read-back, the abstracts' arcs (within 3 ps at SS, TT and FF) and
every bad case passed. The new branch step of the Vt trim found no branch
to swap. The trim's pick had swapped the leaf of the earliest registers
(pseudo-channel 1's north capture, 240.0 ps) in no round, and why each try
was refused was not traced.

Not done
--------

The block is not signed off. Open are the clock slew at three pclk pins
(needs a stronger or split driver and so a route, while the ECO route stays
off), the clk_dfi skew of 82.2 ps, and idle power at 32.0%. R12 is a resumed
run, not a ``make signoff`` from a clean checkout of one commit.

Trial E12: the hold rule of the Vt trim
---------------------------------------

Why the trim refused the leaf of the earliest sinks was traced on R12's
final database with its SPEF at SS: swapped to RVT, that leaf
(``clkbuf_clk_dfi_free_east_leaf_20``) moved its sinks from 240.0 to
255.5 ps with setup unchanged, but the worst hold at SS fell from 24.96 to
23.59 ps, more than the 0.5 ps the pick allowed. Hold binds at the fast
corner (+8.1 ps in R12), which the check session guards, so the pick now
accepts a loss of slow-corner hold while it stays above 15 ps. The setup
part also reads the slacks again after the clock swaps, so that a clock
swap's hold loss does not stop it. E12 ran the pick and check sessions of
that commit on R12's filled database, outside the flow::

    [INFO FLW-0975] Vt trim pick: 6 cells of the worst path to SLVT, setup -12.90 to 6.46 ps.
    [INFO FLW-0971] Vt trim pick after 87 swaps: latest 322.2 ps, earliest 243.8 ps,
      skew 78.4 ps, setup 6.46 ps, hold 20.89 ps.
    [INFO FLW-0971] Vt trim check after 87 swaps: latest 221.7 ps, earliest 159.0 ps,
      skew 62.7 ps, setup 205.75 ps, hold 7.99 ps.

The skew these sessions read matched ``make clock-report`` within 0.1 ps in
E10 and R12. E12 made no database, GDS or report, and has not run in a
``make signoff``, so R12's 82.2 ps stays the figure in ``signoff/pending``.
