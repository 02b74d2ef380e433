R9: R8's routed database without the ECO
=========================================

R9 finishes the routed database of run R8 (``r8.rst``) without the ECO. The
clone of R8 was moved to commit 5a5ef31, which turns the ECO off and differs
from R8's commit 499b512 in nothing that the stages up to detailed routing
read, the outputs from fill on were deleted, and ``make signoff`` ran again
at eight threads. Fill, the final report, the GDS, the hand-off views, the
sign-off command and the project's reports were all rebuilt. The build of
R8 is therefore R9's up to detailed routing: the HB delay cells for hold, the
10% slew margin, the trim's 50 ps leaf slew limit, the far-register clock
buffers, zero global-route overflow and zero router violations after 9
passes.

Sign-off
--------

The command's verdict was SIGNOFF FAIL, and the only failed check was
``slack``, whose pending row had nothing under it::

    slack pending/* fail nothing fails under the pending row pseq:slack: remove the row

The row had been written from the flow's own final report (setup -12.67 ps
with its SDC and extraction), while sign-off read setup +2.98 ps at SS and
hold +8.3 ps at FF over 58,313 endpoints. The row is now removed. ``signoff run --only
slack,clocks,electrical`` on the same database with the new pending list
(commit f83e82d) then read slack PASS (39 of 39 items) and clocks and
electrical OPEN, each under its pending row. Still open in the command:

* clock slew 66.1 ps against 60 ps at TT on 39 of 12,393 clock pins, the
  worst at ``u_pc0.u_tile/read_valid_q`` (R7: 98.8 ps on 46 pins). The
  pclk reset synchronizer now has its own buffer and is no longer among them.
* data slew on 11 pins at SS, the worst 0.368 ns at
  ``u_intake/u_verdict_fifo.wgray_q[3]/SI`` (R7: 22 pins, 0.385 ns), and
  ``scan_in[1]`` reaching logic with no buffer, which R7 did not show.

Routing, DRC, LVS, IR (VSS 2.10%, VDD 1.37%), power (44.58 mW at the
workload, 33.2 mW of it the memories' estimate), equivalence, crossings,
the bench, gate-level bench, coverage and mutants (30/30 and 19/20 with
the extra bench) all pass.

Project reports
---------------

``make clock-report``: clk_dfi insertion 314.9 ps at SS and 220.0 ps at
FF, skew 82.5 ps at SS (limit 80) and 63.4 ps at FF, the late arrivals
within 45.0 ps at SS, all seven gate enables met by 623 to 861 ps. The skew
runs from the DFI write-data registers of pseudo-channel 1 (232.4 ps, early
derate) to the intake's response FIFO entries (314.9 ps). ``make
power-idle`` with the PHY quiet in both windows: 7.834 mW idle against
18.110 mW at full load, 43.3% (limit 18%), and 46.3% with random read data.
``make cell-report``: 67,185 logic cells, SLVT 1.58%, utilization 56.6%.
Scan shift through all 20 chains, the four-state reset, the final floorplan
check, the views' SDC read-back and the abstracts' arcs (within 3 ps at every
corner) pass, and every bad case fails as it must.

==============================  ==============  ==============
figure                          R7              R9
==============================  ==============  ==============
logic cells after routing       77,302          67,185
router passes to zero           13              9
setup WNS, SS (ps)              +1.1            +3.0
hold WNS (ps)                   +7.8            +8.3
clk_dfi insertion SS / FF       331.8 / 229.7   314.9 / 220.0
clk_dfi skew SS / FF (ps)       85.8 / 66.0     82.5 / 63.4
clock slew over 60 ps (pins)    46              39
data slew over limit (pins)     22              11
static IR VSS / VDD             pass            2.10% / 1.37%
idle power, quiet read data     44.6%           43.3%
idle power, random read data    49.7%           46.3%
==============================  ==============  ==============

R7's quiet figure was measured afterwards on its database with the tools of
commit 020d217.

Not done
--------

The clock slew, the data slew, the unbuffered ``scan_in[1]`` and the last
2.5 ps of skew are the residue that the ECO was meant to repair on the routed
database, and it is off until its route is clean. Idle power needs a change
of the clock plan. R9 is not a release run, because it resumed R8's build
and its pending list was wrong in one row.
