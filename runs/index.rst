Runs
====

Every run of the flow that decided something, failed ones included. WNS and
TNS are the functional mode at the slow corner (SS, 0.63 V, 100 C, 5% OCV,
uncertainty in) as the flow's own report reads them: on the placed database
with ideal clocks for P1 to P3, and after the clock tree and repair at both
corners, with placement parasitics, for R1 to R3, and the flow's final
report with the extracted SPEF for R4. Hold is the worst of both corners.
Overflow is the global router's final count (for P4, a trial route of the
placed database with five rounds), and DRC the detailed router's last count.

===  =========  ============  ========  ========  =========  ========  ===  =======================
run  variant    stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area
===  =========  ============  ========  ========  =========  ========  ===  =======================
P1   ``base``   placement     -63.6     -199.5    n/a        n/a       n/a  27,660 um2 design, 54%
P2   ``nofa``   placement     -17.4     -62.7     n/a        n/a       n/a  28,120 um2 design, 55%
P3   ``nofa``   placement     -57.5     -1,459.5  n/a        n/a       n/a  28,135 um2 design, 55%
T1   ``trial``  global route  n/a       n/a       n/a        14,543    n/a  stopped, not converging
T2   ``trial``  global route  n/a       n/a       n/a        2,944     n/a  stopped, not converging
R1   ``base``   global route  +9.7      0         -17.5      3,639     n/a  29,165 um2 design, 57%
P4   ``base``   placement     0.0       0         n/a        1,719     n/a  28,189 um2 design, 53%
R2a  ``base``   global route  +5.2      n/a       -57.2      1,052     n/a  28,171 um2 at placement, 53%
R2   ``base``   global route  +7.9      n/a       +5.2       337       n/a  stopped by GRT-0116
R3   ``base``   global route  +6.9      n/a       +12.1      21        n/a  29,094 um2 design, 54.9%
R4a  ``base``   detail route  -137.4    -4,385.7  n/a        115       11   stopped at pass 31
R4   ``base``   GDS, signoff  -145.3    -6,288.3  -47.4      115       11   29,162 um2 design, 56.1%
R5   ``base``   GDS, signoff  -145.3    -6,288.3  -47.4      115       11   29,162 um2 design, 56.1%
R5b  ``base``   global route  -199.2    -6,964.6  -24.3      175       n/a  stopped before detail route
E1   ``eco``    ECO trim      -145.3    n/a       -47.4      n/a       n/a  stopped by EST-0005
E2   ``eco``    ECO repair    +5.3      n/a       n/a        n/a       n/a  stopped in incremental GRT
A    trial      global route  +7.1      n/a       +20.0      n/a       n/a  4,664 gcells after round 10
B    trial      global route  +6.7      n/a       +9.0       n/a       n/a  2,769 gcells after round 10
D    trial      global route  -198.3    n/a       +20.0      n/a       n/a  2,616 gcells after round 5
E    trial      global route  +10.7     n/a       +6.7       n/a       n/a  813 gcells after round 10
F    trial      global route  +6.0      n/a       +12.3      n/a       n/a  479 gcells after round 10
H    trial      global route  +6.7      n/a       +6.5       n/a       n/a  443 gcells after round 15
J    trial      global route  +5.95     0         +8.0       0         n/a  zero overflow in round 11
K    trial      global route  +5.39     0         +20.0      0         n/a  zero overflow in round 9
R6   ``base``   clock tree    n/a       n/a       n/a        n/a       n/a  stopped by hand at the tree
R7   ``base``   GDS, signoff  +1.1      0         +7.8       0         0    77,302 logic cells, 57.6%
E8   trial      ECO route     +8.8      0         +6.2       n/a       n/a  stopped at 1.9 million violations
R8   ``base``   GDS, signoff  -20.3     n/a       -3.4       0         0    67,219 logic cells, 56.6%
R9   ``base``   GDS, signoff  +3.0      0         +8.3       0         0    67,185 logic cells, 56.6%
R10  ``base``   GDS, signoff  +7.7      0         +7.2       0         0    67,779 logic cells, 56.7%
E10  trial      Vt trim       +8.3      n/a       +7.2       0         0    11 leaf buffers to RVT
T11  trial      global route  -14.8     -14.8     +20.0      0         n/a  stopped, scan_out[14] 471 um from its chain
R11  ``base``   GDS, signoff  -12.9     -12.9     +8.1       0         0    67,584 logic cells, 56.7%
R12  ``base``   GDS, signoff  +6.5      0         +8.1       0         0    67,584 logic cells, 56.7%
E12  trial      Vt trim       +6.5      n/a       +8.0       n/a       n/a  87 swaps, clk_dfi skew 78.4 ps
T13  trial      clock tree    +6.9      n/a       +20.0      n/a       n/a  floorplan utilization 55.07%
R13  ``base``   GDS, signoff  +7.3      0         -35.4      0         0    69,867 logic cells, 57.5%
R14  ``base``   GDS, signoff  +7.3      0         +6.9       0         0    69,867 logic cells, 57.5%
T15  trial      global route  +6.0      n/a       +20.0      0         n/a  489 clk_dfi leaves for 360
R15  ``base``   GDS, signoff  +5.5      0         +2.5       0         0    69,879 logic cells, 57.5%
R16  ``base``   GDS, signoff  +14.3     0         +3.1       0         0    69,850 logic cells, 57.5%
R17  ``base``   GDS, signoff  +14.3     0         +3.1       0         0    69,850 logic cells, 57.5%
===  =========  ============  ========  ========  =========  ========  ===  =======================

P1 and P2 ran on the RTL as it stood while the datapath units were still
being finished, which no commit holds; their figures are kept for the
decision they made. P3 ran on the RTL of commit 741cf96, which is unchanged
up to the commit that adds this table. The records are
``place_p1_p2.rst`` and ``place_p3.rst``. T1 and T2 ran the placed
hierarchical trial (RTL of 741cf96) into the clock tree and global routing
(``trial_t1_t2.rst``). R1 is the first full pass of the final RTL, commit
d079742 with the flow of commits b91b407 to 55506ca (``r1.rst``); the picture
``layout.png`` is R1 after the clock tree.

P4, R2a and R2 ran the RTL of commit 2065537 with one floorplan change each
(``r2.rst``): one read register per tile half, then the pins over the logic
slabs, then 0.160 um M6 straps with 15 global-route rounds. R3 runs our own
clk_dfi tree (commit 45d7c5c) on the placement of R2 (``r3.rst``). R2a to R3
used the core of commit d079742; the core for the final RTL is fixed in
commit 5630153.

R4 is the first ``make signoff`` that ran to its end, on the RTL of commit
2065537 and the flow of commit 22e92b0, on the core fixed at RTL freeze
(``r4.rst``). R4a is its first detailed route, with the stock 64 passes,
which was stopped; its WNS and TNS are the global-route figures of the same
placement.

R5 is ``make signoff`` on a clean checkout of commit 7cf8625 on a new
machine, the first with every check of the sign-off command, and repeats
R4's layout exactly (``r5.rst``). ``layout.png`` is R4 and R5 after detailed
routing. R5b ran a denser supply grid and timed reset releases in the flow
SDC, neither of which landed, and was stopped after global routing
(``r5b.rst``); its hold figure is the tree stage's. E1 and E2 are ECO trials
on R5's routed database (``r5.rst``): E1's figures are the extracted ones
before its stop, and E2's WNS is the resizer's own estimate after its setup
repair, not a routed figure.

A to K are trials from synthesis to global routing at four to six threads,
on the RTL and flow between commits 20056cd and 0702e35
(``closure_trials.rst``).
Their WNS and hold are the tree stage's, on placement parasitics, and the
last column counts the gcells that the global router reported over capacity
after the round named, since the trials were stopped there. C and G were
stopped before global routing and decided nothing on their own. The WNS and
TNS of J and K are the flow's own after global routing and the repair that
follows it.

R6 is ``make signoff`` on commit e15bcfa, stopped by hand during the clock
tree once trial H had shown that its global route would overflow in the pin
channels. R7 is ``make signoff`` on a clean clone of commit 0702e35, the
flow of trial J (``r7.rst``); its WNS and TNS are the flow's after global
routing and repair.


E8 ran the ECO of commit 5b858d0 on R7's routed database, and R8 is ``make
signoff`` on a clean clone of commit 499b512, resumed at fill on commit
c8a9347 (``r8.rst``). E8's figures are its first extraction, and R8's WNS
and hold are sign-off's on the ECO's database, whose routing failed at
sign-off although the router counted no violation.
R9 finishes R8's routed database without the ECO, on commit 5a5ef31
(``r9.rst``); its WNS, TNS and hold are sign-off's.
R10 is ``make signoff`` on a clean clone of commit 5311daf, the run of
release 1.0 (``r10.rst``); its WNS, TNS and hold are sign-off's.
E10 runs the Vt trim of the clk_dfi leaves (commit b767fb9) on a copy
of R10's build, from its filled database through the final report and the
GDS (``r10.rst``). Its WNS and hold are sign-off's, from ``signoff run
--only slack,clocks,electrical,drc,lvs,routing,equiv``, which passed every
check but ``clocks``, open on the clk_noc port-register skew alone.
T11 ran commit f7bd931 from synthesis to global routing in a scratch copy,
and R11 is ``make signoff`` on a clean clone of commit aa2b69b
(``r11.rst``); T11's figures are the flow's after global routing and its
repair, R11's sign-off's. R12 resumes R11's build at the final stage on
commit 9edbc3d, whose only flow change is the setup part of the Vt trim,
and runs the views, the sign-off command and our reports (``r11.rst``);
its figures are sign-off's.
E12 runs the pick and check sessions of the Vt trim of commit a8099ed on
R12's filled database, outside the flow (``r11.rst``); its WNS and hold
are those sessions' own, at SS and FF.
T13 ran commit 9512414 from synthesis to the clock tree in the working
folder, and R13 is ``make signoff`` on a clean clone of commit 5573f61,
brought to commit f8bae77 (bench, documents and one line of the fence in a
form Icarus compiles) before the sign-off command ran (``r13.rst``). T13's
figures are the tree stage's, R13's sign-off's, where the hold figure is
shift mode's, from ``scan_en``; func hold was +6.9 ps at FF. R14 resumes
R13's build at the final stage on commit 234a0fe (the shift constraints for
``scan_en``, and the Vt trim's slew terms) and runs the views, the sign-off
command and our reports (``r13.rst``); its figures are sign-off's.
T15 ran commits e561d22 and 4d714a6 (smaller clk_dfi leaves, ``scan_en``
hold in the flow SDC) from R13's placed database through the tree and
global routing in a scratch copy at six threads (``r15.rst``); its figures
are the flow's after global routing and its repair. R15 is ``make signoff``
on a clean clone of commit 66556de (``r15.rst``); its figures are
sign-off's.
R16 is ``make signoff`` on a clean clone of commit 887fb57, whose sign-off
part ran again in the same clone at commit 1699eef after the first try was
stopped (``r16.rst``); its figures are sign-off's.
R17 is ``make signoff`` on a clean clone of commit eb79133, whose flow is
that of 887fb57, run without a stop (``r16.rst``); it repeated R16 in every
figure.
