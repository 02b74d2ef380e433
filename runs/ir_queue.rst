IR at the descriptor queues: the bump rows against the M8 straps
================================================================

Run R5 failed static IR on both rails at the two descriptor-queue macros of
the west end::

    fail drop/VSS: 6.6663 % (at most 3), 46.7 mV at u_intake/u_queue0/u_macro (47.858, 16.08)
    fail drop/VDD: 3.1199 % (at most 3), 21.8 mV at u_intake/u_queue1/u_macro (47.858, 93.888)

The grid is the same on both rails, so a two-to-one difference points at a
connection or at where the bumps fall. The trials below decided between the
two. They ran on copies of R5's databases in the build folder, except Q6,
which ran the flow.

How the trials ran
------------------

Trials Q0 to Q4 and Q6 use a PDNSim script of our own, kept in the build
folder and not committed. It reads a database, sets the sheet and cut
resistances that R5's sign-off run used (0.401 ohm a square on M7 to M9),
gives every instance its power from R5's ``power/instances.tsv`` plus the
macro powers of ``signoff/pseq.limits.toml`` (43.89 mW in all), turns the M9
block pins into plain straps, and feeds the net only at the bumps. Each bump
is a 1.6 um box on the nearest M9 strap of its rail, as in
``signoff/pseq_power.toml``. A registration (x, y) puts a rail's first bump
column x um and its first row y um from the south-west corner of the die.
The committed file is VDD at (25, 25) and VSS at (50, 50). Each run is
``openroad -threads 1``, about 80 s a registration.

Grids other than R5's were built on a copy of R5's routed database
(``6_final.odb``) by removing its supply wires and running ``pdngen`` with the
candidate grid. The signal routes stay as R5 left them, so the new straps
overlap some of them. The analysis reads the supply nets only. With R5's own
grid the rebuilt database has the same supply shapes and vias, and reads the
same drop.

Q0 repeated R5's figures exactly: 6.67% on VSS and 3.12% on VDD.

The cause
---------

The connections are alike on both rails. Over ``u_intake/u_queue0`` each rail
has three M5 straps, 18 arrays of V5, six of V6, two of V7 and two of V8, and
54 (VDD) and 57 (VSS) V4 cuts to the M4 pins. In R5 the node of
``u_queue0`` sits 4 to 6 mV above the worst cell around it (x 38 to 56 um,
y up to 34 um) on both rails, VSS 46.7 mV against 42.2 mV and VDD 15.1 mV
against 9.5 mV. The difference lies in the rest of the grid. East of
x 400 um the VSS drop was still 17 to 26 mV, where VDD read 5 to 8 mV.

Moving the bumps moved the drop, but not with the rail. Q1 swapped the
registrations and read 2.92% on VSS at (25, 25) and 2.88% on VDD at (50, 50).
Q2 moved the rows with the first column at 50 um:

===========  =========  =========
first row    VSS (%)    VDD (%)
===========  =========  =========
2.5 um       3.11       3.24
7.5 um       3.55       2.72
12.5 um      3.79       4.16
17.5 um      2.46       2.95
22.5 um      3.47       2.28
27.5 um      5.16       2.96
32.5 um      4.31       4.84
37.5 um      3.36       3.89
42.5 um      3.97       3.10
45 um        3.21       3.61
47.5 um      2.91       3.00
50 um        6.67       2.88
===========  =========  =========

A shift of 2.5 um took VSS from 2.91% to 6.67%. M8 ran every 21.6 um, and
R5's VSS rows at y 50 and 100 um lie 1.8 um and 8.6 um north of the VSS M8
straps (y 46.56 to 48.16 and 89.76 to 91.36 um). The current file of R5's
sign-off run (``ir/VSS.current.csv``) shows the bump at (48.16, 50) sending
its 6.07 mA north along 18 um of M9 to the crossing at y 68.2 um, and none
to the crossing 1.8 um south of it, because the network has no M9 segment
between y 48.15 and 48.95 on that strap::

    M9,47.3600,50.5510,M9,47.3600,51.3510,6.068e-03
    ...
    M9,47.3600,67.3510,M9,47.3600,68.1510,6.068e-03

At 0.25 ohm a um of M9 that run alone drops about 27 mV. The bump at
(48.16, 100) sends 4.79 mA north to the end of its strap at y 108 um and back
to the crossing at y 91.2 um. On VDD the row at 25 um lies 2 um south of a
VDD crossing and its bumps feed it directly (6.59 mA at x 27.76 um), while the
row at 75 um has the same long run north and carries less (2.35 mA), so VDD
read 3.12%. The cause is therefore where the bumps fall against the M8
straps, which the analysis carries as a run of thin M9. The bump rows are a sound reading of a 50 um grid per rail, and VSS is at
its worst case against the west end (no VSS bump within 50 um of the west or
south edge). ``tools/bump_sources.tcl`` and ``signoff/pseq_power.toml`` are
unchanged, and the grid is instead held to the limit at every registration.

The fix
-------

Q3 tried the grids at five VSS registrations, all with the first column at
50 um:

==========================================  =====  =====  =====  =====  =====
VSS drop (%) at first row                   50     27.5   32.5   12.5   2.5
==========================================  =====  =====  =====  =====  =====
R5's grid                                   6.67   5.16   4.31   3.79   3.11
M5 every 0.675 um over the queues only      6.37   4.87   4.01   3.44   2.74
M8 every 10.8 um                            3.11   2.51   2.41   2.78   1.40
M8 every 5.4 um                             2.16   1.71   1.50   1.92   1.17
M8 every 5.4 um, queue M5 every 0.675 um    1.88   1.38   1.17   1.60   0.88
==========================================  =====  =====  =====  =====  =====

A change at the west end alone leaves the drop above 6%, because every VSS
bump of the strip reached the grid through M9. ``flow/pdn.tcl`` now runs M8
every 5.4 um (19 VDD and 20 VSS straps, five each before), so that no point
of an M9 strap is more than 3.8 um from an M8 crossing. M8 carries no
signals, and the new V7 and V8 arrays are of the kinds R5 already had, so no
routing track is lost. The two descriptor queues, which draw 3.8 mW each at
the workload on 8.4 x 28 um, get their own macro grid with M5 every 0.675 um
(12 strap pairs in place of three, and 216 and 228 V4 cuts on VDD and VSS
in place of 54 and 57). The M6 straps are unchanged.

Q4 swept the new grid over 38 registrations of each rail: the first row at
0 to 50 um with the first column at 50 um, the committed (25, 25), and first
columns at 10, 20, 30 and 40 um with first rows at 10, 12.5, 35 and 50 um. VSS read 0.88% to 1.90%, worst
with the first row at 10 um and the first column at 50 um. VDD read 1.05% to
1.75%, worst with the first row at 12.5 um.

Q5 is the sign-off command on R5's routed database with the new grid, placed
as the variant ``irq``::

    signoff run signoff/pseq.toml --only ir -D variant=irq -j 2 --out build/ir-1

Its items in ``report.json``::

    pass drop/VSS: 1.8784 % (at most 3), 13.1 mV at u_intake/u_queue0/u_macro (47.858, 16.08)
    pass drop/VDD: 1.1969 % (at most 3), 8.38 mV at u_intake/u_queue1/u_macro (47.858, 93.888)
    fail pending/*: nothing fails under the pending row pseq:ir: remove the row

The power check ran in the same call and gave 43.89 mW, as in R5.

Q6 ran the flow through the grid on the committed RTL,
``make flow-floorplan FLOW_THREADS=2``, in a build folder of its own. Its
``2_floorplan.odb`` has the same macro placement and the same 124,577
supply shapes and vias as the grid measured in Q4 and Q5, and
``bump_sources.tcl`` writes the same sources from it as the committed file.
With the macros' 33.2 mW alone, and no standard cells placed, it reads 1.68%
on VSS and 1.14% on VDD, against 5.70% and 2.91% on R5's floorplan
database. These two figures are floorplan estimates.

Figures
-------

=================================================  ================  ================
figure                                             before            after
=================================================  ================  ================
VSS drop, committed bumps                          6.67% (46.7 mV)   1.88% (13.1 mV)
VDD drop, committed bumps                          3.12% (21.8 mV)   1.20% (8.38 mV)
VSS drop, worst registration tried                 6.67% (12 tried)  1.90% (38 tried)
VDD drop, worst registration tried                 4.84% (12 tried)  1.75% (38 tried)
VSS / VDD drop at floorplan, macros only           5.70% / 2.91%     1.68% / 1.14%
M8 straps, VDD / VSS                               5 / 5             19 / 20
M5 strap pairs over each queue                     3                 12
=================================================  ================  ================

Before is R5's sign-off run and trials Q2 and Q6 on R5's databases. After is
Q5 (the sign-off command), Q4 and Q6, all with the grid of this change. Every
figure except those at floorplan rests on R5's placement, routing and
workload power.

Not checked
-----------

* No placement, routing, DRC or LVS has run with the new grid. The queue
  straps take M5 tracks over the two queues, where R5 routed 113 um
  (``u_queue0``) and 122 um (``u_queue1``) of signal wire on M5, and the
  M4-M5 and M5-M6 cuts at 0.675 um have not met the DRC deck.
* The 38 registrations are a sample, not a proof of the worst case.
* The pending row ``pseq:ir`` now fails in Q5 because nothing fails under
  it. It stays until a full run confirms the figures.
