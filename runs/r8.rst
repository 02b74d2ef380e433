R8: the ECO inside the flow
===========================

R8 is ``make signoff`` on a clean clone of commit 499b512 at eight threads.
Against R7 it adds the HB delay cells for hold repair, a slew margin of 10%
in the design repair, a 50 ps limit on the trim's fitted leaf slew, a clock
buffer beside every pclk and clk_noc register more than 40 um from its clock
driver (``flow/clock_far_sinks.tcl``), no pass limit on detailed routing, and
the ECO of ``flow/eco.tcl`` as the hook ahead of fill, so that every later
stage reads its database.

Trial E8
--------

Beside R8, the same ECO ran on R7's routed database. It extracted
parasitics (setup +8.8 ps, hold +6.2 ps in the flow's timing), trimmed
clk_dfi from a sink spread of 284.7 to 332.0 ps down to 294.4 to 323.3 ps,
inserted 43 slew buffers and 14 hold buffers, and took the wires off the 326
nets it had touched. The detailed router then routed every net again,
because the incremental global route leaves a guide on every net, and its
new wires met the kept ones::

    Completing 30% with 1221825 violations.
    Completing 70% with 1955032 violations.
    elapsed time = 00:15:29, memory = 44282.35 (MB).
    Command terminated by signal 9

The ECO was changed (commit c8a9347) to take the wires off every signal net,
so that the router starts from the global routes, and R8 was stopped at the
start of fill and resumed on that commit from its routed database.

Flow
----

Global routing ended with zero overflow, and detailed routing reached zero
violations after 9 passes (23,318 after pass 0) in 1 h 24 min at 33.1 GB. The
tree stage gave 44 far registers a buffer of their own. The HB cells took
the logic cells from 77,302 in R7 to 67,219.

The ECO read setup -12.7 ps and hold +8.3 ps on the extracted routed
database. The trim took the sink spread from 247.8 to 314.9 ps down to
278.6 to 309.8 ps, and the repair inserted 25 slew buffers and 3 hold
buffers. The router reached zero violations again (1 h 16 min, 42.6 GB), and
the ECO's second extraction read setup -20.3 ps and hold -3.4 ps, because
every net, the clock tree included, had new wires.

Sign-off
--------

The command's verdict was SIGNOFF FAIL. Its routing check found, where the
router had counted none::

    rules/Min_Area/M2        22631
    rules/Corner_Spacing/M3   3878
    rules/Corner_Spacing/M4   1536
    rules/Min_Area/M3         1854

and the DRC deck found 21,573 V1.M2.EN.2 and 1,626 M3.S.6 markers, with 12
database wires missing from the GDS. Net ``_0001_`` shows the difference:
its wire holds 128 encoded entries on the routed database and 22 on the
ECO's. In a DEF of each, the flow's route writes the net as separate
segments with short M2 and M3 stubs at the pins, while the ECO's database
holds continuous paths from pin to pin with stacked vias and none of those
stubs, which is where the minimum-area and enclosure markers sit. The ECO's
route inside the fill stage did not write back what the flow's own route
writes, and we have not found why. Setup missed by 20.3 ps
(18 endpoints), hold by 3.4 ps at FF, clock slew reached 72.9 ps on 48 pins
and data slew missed on 20 pins, most of them at the ECO's own wire
buffers.

The project's reports on the ECO database: clk_dfi insertion 353.0 ps at SS
(limit 350) and 242.6 ps at FF, skew 101.2 ps at SS and 70.0 ps at FF, all
seven enables met by 576 to 892 ps, idle power 46.6% of full load (random
read data in both windows), SLVT 1.59%, utilization 56.6%, scan shift, the
four-state reset and the final floorplan passing, and every bad case,
the scan check's included, failing as it must. The trim had been made on
the first route's clock wires, so the second route undid it.

==============================  ==============  ==============
figure                          R7              R8 (ECO)
==============================  ==============  ==============
logic cells after routing       77,302          67,219
router violations               0               0
sign-off routing rules          pass            31,000 markers
setup WNS, SS (ps)              +1.1            -20.3
hold WNS (ps)                   +7.8            -3.4
clk_dfi insertion SS (ps)       331.8           353.0
clk_dfi skew SS / FF (ps)       85.8 / 66.0     101.2 / 70.0
idle power, random read data    49.7%           46.6%
==============================  ==============  ==============

Fix
---

The ECO is off by default (``PSEQ_ECO=1`` runs it), and run R9 finishes R8's
routed database without it. Before the ECO can return, its route must give
a clean database at sign-off and must keep the clock wires that the trim was
made on. Neither is solved.
