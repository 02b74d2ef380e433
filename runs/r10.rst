R10: release 1.0
================

R10 is ``make signoff`` on a clean clone of commit 5311daf at eight threads,
with an empty build folder. It took 2 h 45 min from synthesis to the
sign-off command's verdict. Against R9 the flow changed in four places, each
taken from R9's extracted parasitics:

* Every ``scan_in`` port gets a BUFx2 at the port in the scan stitch. The
  RTL leaves these ports unread, so the flow's port buffering, which runs
  before the stitch, passed them over, and R9 had ``scan_in[1]`` wired
  127 um straight to an SI pin.
* The design repair keeps 30% of the slew limit in hand (10% in R9). R9's
  slew on extracted parasitics came out up to 28% above the global-route
  estimate, on long scan links, placement buffers and the intake's gate
  enable (0.368 ns against 0.32).
* clk_dfi leaves hold at most 40 flops within 24 um (48 flops with no
  spread limit in R9). R9's five leaves over the clock slew limit held 35 to
  49 flops, two of them spread over 30 to 38 um.
* The trim holds each buffer's fitted output slew to 42 ps (50 ps in R9),
  and a buffer that no size brings under it takes the strongest.

Flow
----

The tree stage built 344 clk_dfi leaves (264 in R9), and the trim reported
no buffer over its slew fit. Global routing ended with zero overflow in the
flow's own rounds, and its repair inserted 263 buffers on 160 nets with
slew violations (at the 30% margin) and 130 hold buffers. Detailed routing
reached zero violations after pass 9 (22,548 after pass 0) in 1 h 19 min at
33.1 GB. The flow's own final report read setup +8.0 ps.

Sign-off
--------

The command's verdict was SIGNOFF FAIL, with 25 checks passing. The failed
check is ``electrical``, whose only failing item was the pending row with
nothing under it::

    FAIL  electrical   13 of 14 items passed, 142 s
            fail pending/*: nothing fails under the pending row pseq:electrical: remove the row

Slew at every corner, capacitance and the port buffers pass, so the R9 row
is removed. ``clocks`` stayed OPEN under its pending row, but on a new
item. Clock slew now passes on every one of the 12,393 clock pins (worst
55.3 ps at TT), and the clk_dfi port registers lie within 20.2 ps. The
miss is the port-register skew of clk_noc at one register::

    fail port_skew/func/SS/clk_noc: 0.056406 ns (at most 0.05),
      u_intake/u_response_fifo/u_sync_wgray.q[2]$_DFF_P_/CLK at 0.3702, mean 0.3138;
      1 of 1731 port registers over

The register hangs on ``clkbuf_leaf_27_clk_noc_regs``, which the tree
builder placed far from its branch ``clkbuf_2_3__f_clk_noc_regs``. That
branch drives ten loads and 52 fF with 80.7 ps of slew, and the leaf takes
74.8 ps at SS for 6.3 fF. R9 had the same register last, at 358 ps and
within the limit. The pending row names it, and the fix (a stronger
branch, or the leaf moved to it) is an ECO with a route.

With the corrected pending list (``electrical`` row removed, ``clocks`` row
rewritten for the port skew), ``signoff run --only clocks,electrical`` on
R10's database read::

    PASS  electrical   13 of 13 items passed, 137 s
    OPEN  clocks       20 of 22 items passed, 1191 s

Everything else passes: setup +7.7 ps at SS and hold +7.2 ps at FF over
58,313 endpoints, routing (0 violations, 0 opens), DRC, LVS, static IR
(VSS 2.12%, VDD 1.37%), power (45.04 mW at the workload, the memories'
part an estimate), equivalence, crossings, the bench (17 of 17), the
gate-level bench (24 of 24), coverage (100% of lines and branches), and
mutants (29 of 30 and 18 of 20 by the design's bench alone, 30 and 19 with
the extra bench of gate-enable rules; 97 is equivalent).

Project reports
---------------

``make clock-report``: clk_dfi insertion 317.0 ps at SS and 217.7 ps at FF,
skew 80.2 ps at SS (limit 80) and 57.8 ps at FF, the late arrivals within
43.0 ps at SS, and all seven gate enables met by 674 to 868 ps. The skew
runs from ``u_pc1.u_fence/tag_q[4]`` (236.9 ps, early derate) to the tile
read registers of pseudo-channel 0 (317.0 ps). ``make power-idle``, PHY
quiet in both windows: 8.242 mW idle against 18.735 mW at full load, 44.0%
(limit 18%), and 46.9% with random read data. The clock tree draws 3.395 mW
of the idle figure (2.985 mW in R9), since the smaller leaves added 80
buffers. ``make cell-report``: 67,779 logic cells, 12,393 flops, 503 clk_dfi
clock buffers, SLVT 1.66%, utilization 56.7%. The 20 scan chains have R9's
lengths (676, 675, 542, 541 and 84 flops), and ``make scan-shift`` shifts
them all. The four-state reset, the final floorplan check, the views' SDC
read-back and the abstracts' arcs (within 3 ps at SS, TT and FF) pass, and
every bad case fails as it must.

==============================  ==============  ==============
figure                          R9              R10
==============================  ==============  ==============
logic cells after routing       67,185          67,779
clk_dfi leaves                  264             344
router passes to zero           9               9
setup WNS, SS (ps)              +3.0            +7.7
hold WNS, FF (ps)               +8.3            +7.2
data slew over limit (pins)     11              0
ports without a buffer          1               0
clock slew over 60 ps (pins)    39              0
clk_noc port-register skew      41.9 ps         56.4 ps
clk_dfi insertion SS / FF       314.9 / 220.0   317.0 / 217.7
clk_dfi skew SS / FF (ps)       82.5 / 63.4     80.2 / 57.8
static IR VSS / VDD             2.10% / 1.37%   2.12% / 1.37%
idle power, quiet read data     43.3%           44.0%
idle power, random read data    46.3%           46.9%
==============================  ==============  ==============

Trial on R10's database
-----------------------

The 0.2 ps of clk_dfi skew can be taken without touching a wire. In a
scratch session on R10's database with sign-off's SS parasitics, the nine
leaf buffers whose sinks see the earliest early arrival (below 240 ps) were
swapped from SLVT to RVT of the same size, which has the same footprint and
pins. Skew at SS fell from 80.2 to 76.7 ps with setup and hold unchanged.

That step is now a stage of the flow (``flow/clock_vt_trim.tcl``, run by the
final report's hook before the final database, netlist and GDS are written;
*Specification*, section "Clocking"). Trial E10 ran it on a copy of R10's
build from ``6_1_fill.odb``: the final report and the GDS were made again,
and nothing before them. The slow-corner session kept 11 swaps and the
fast-corner session accepted them::

    [INFO FLW-0971] Vt trim pick after 11 swaps: latest 317.0 ps, earliest 241.3 ps,
      skew 75.7 ps, setup 7.67 ps, hold 32.56 ps.
    [INFO FLW-0971] Vt trim check after 11 swaps: latest 217.7 ps, earliest 161.7 ps,
      skew 56.1 ps, setup 192.75 ps, hold 7.16 ps.

On E10's database ``make clock-report`` read skew 75.8 ps at SS and 56.1 ps
at FF, insertion 317.0 and 217.7 ps, and the seven enables met by 674 to
868 ps, and passed. ``signoff run --only
slack,clocks,electrical,drc,lvs,routing,equiv`` read setup +8.3 ps at SS
and hold +7.2 ps at FF, passed slack, electrical, DRC, LVS, routing and
equivalence, and left clocks open on the clk_noc port-register skew alone,
as in R10. ``make vt-trim-bad`` swaps the clock buffer
of the worst hold path's capture register at FF instead, and the check
stops it as it must (hold from 7.16 to -0.06 ps, FLW-0972).

E10 is a trial. R10, the release run, has no Vt trim, and its figures above
are without it.

Not done
--------

The clk_dfi skew (80.2 ps), the clk_noc port-register skew at one register
and idle power (44.0%) miss, and each stands in ``signoff/pending``. The
block is not signed off. The Vt trim has run only in trial E10, not in a
clean ``make signoff``. The clk_noc branch fix needs a route, and the ECO on
the routed database that would carry it stays off (``runs/r8.rst``).
