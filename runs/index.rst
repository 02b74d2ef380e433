Runs
====

Every run of the flow that decided something, failed ones included. WNS and
TNS are the functional mode at the slow corner (SS, 0.63 V, 100 C, 5% OCV,
uncertainty in) as the flow's own report reads them on the placed database,
before any clock tree, so clocks are ideal. Hold, overflow and DRC counts need
a clock tree and routing, which no run has reached yet.

===  ==========  ===========  ========  =========  ====  ========  ===  ========================
run  variant     stage        WNS (ps)  TNS (ps)   hold  overflow  DRC  area
===  ==========  ===========  ========  =========  ====  ========  ===  ========================
P1   ``base``    placement    -63.6     -199.5     n/a   n/a       n/a  27,660 um2 design, 54%
P2   ``nofa``    placement    -17.4     -62.7      n/a   n/a       n/a  28,120 um2 design, 55%
P3   ``nofa``    placement    -57.5     -1,459.5   n/a   n/a       n/a  28,135 um2 design, 55%
===  ==========  ===========  ========  =========  ====  ========  ===  ========================

P1 and P2 ran on the RTL as it stood while the datapath units were still
being finished, which no commit holds; their figures are kept for the
decision they made. P3 ran on the RTL of commit 741cf96, which is unchanged
up to the commit that adds this table. The records are
``place_p1_p2.rst`` and ``place_p3.rst``. The picture ``place.png`` is P3.
