Runs
====

Every run of the flow that decided something, failed ones included. WNS and
TNS are the functional mode at the slow corner (SS, 0.63 V, 100 C, 5% OCV,
uncertainty in) as the flow's own report reads them: on the placed database
with ideal clocks for P1 to P3, and after the clock tree and repair at both
corners, with placement parasitics, for R1. Overflow is the global router's
final count. No run has reached detailed routing, so there is no DRC count.

===  =========  ============  ========  ========  =========  ========  ===  =======================
run  variant    stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area
===  =========  ============  ========  ========  =========  ========  ===  =======================
P1   ``base``   placement     -63.6     -199.5    n/a        n/a       n/a  27,660 um2 design, 54%
P2   ``nofa``   placement     -17.4     -62.7     n/a        n/a       n/a  28,120 um2 design, 55%
P3   ``nofa``   placement     -57.5     -1,459.5  n/a        n/a       n/a  28,135 um2 design, 55%
T1   ``trial``  global route  n/a       n/a       n/a        14,543    n/a  stopped, not converging
T2   ``trial``  global route  n/a       n/a       n/a        2,944     n/a  stopped, not converging
R1   ``base``   global route  +9.7      0         -17.5      3,639     n/a  29,165 um2 design, 57%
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
