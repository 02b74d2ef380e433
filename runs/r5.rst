R5: make signoff with every check, and the first ECO trials
==========================================================

R5 is ``make signoff`` on a clean checkout of commit 7cf8625, on a new
machine with an empty build folder, at eight threads. It is the first full
run in which every check of the sign-off command ran, power and IR
included. The layout is the same as R4's to the last figure: the flow
repeats exactly at a fixed thread count.

The flow
--------

Synthesis, placement, the tree and global routing gave R4's figures again:
858 hold buffers after the tree, 115 overflow units after fifteen global
routing rounds (M6 73, M4 22, M2 11), and a global-route setup estimate of
-137.4 ps. Detailed routing took the same path to 11 violations at pass 17
and stopped after pass 20::

    Elapsed time: 1:54:02[h:]min:sec. CPU time: user 34067.21 sys 1424.29 (518%). Peak memory: 32226604KB.

The router's peak of 32 GB matters on this 47 GB machine: two detailed
routes cannot run side by side, which stopped run R5b (``r5b.rst``).

The verdict
-----------

The command's summary (``build/signoff/full.log``)::

    OPEN  electrical   6 of 13 items passed
    OPEN  slack        35 of 45 items passed
    OPEN  lvs          6 of 7 items passed
    PASS  power        5 of 5 items passed
    OPEN  ir           0 of 2 items passed
    OPEN  routing      4 of 7 items passed
    OPEN  drc          3 of 4 items passed
    OPEN  clocks       19 of 22 items passed
    SIGNOFF OPEN pseq (not signed off): 21 passed; open: routing, ir, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Every miss is listed in ``signoff/pending``, so the verdict is OPEN and not
FAIL. The misses are R4's, now with the static drop measured inside
``make signoff``::

    fail drop/VSS: 6.6663 % (at most 3), 46.7 mV at u_intake/u_queue0/u_macro (47.858, 16.08)
    fail drop/VDD: 3.1199 % (at most 3), 21.8 mV at u_intake/u_queue1/u_macro (47.858, 93.888)

Power at the workload is 43.892 mW, of which 33.2 mW is the macros'
(Liberty and the stated macro powers, so an estimate). The project's own
reports gave R4's figures again: clk_dfi insertion 402.4 ps at SS, skew
163.3 ps at SS and 122.9 ps at FF, three regional gate enables late (pc0
tile -76.5 ps, pc1 fetch -72.9 ps, pc1 tile -29.1 ps), idle power 40.7%
(7.817 mW against 19.223 mW), SLVT 1.29%, utilization 56.13%, 20 of 20
chains shifted, the four-state simulation and the final floorplan check
passing, and every bad-input case failing as it should.

Mutants reached 28 of 30 and 18 of 20, with survivors 13, 23, 97 and 100.
A bench check added after this run (the first APB transfer after
``rst_apb_n`` takes one pclk edge more than the next) catches 13; a
mutants run on that bench gave 29 of 30 and 18 of 20. Mutants 23, 97 and
100 change no port in any bench run: 23 stops the synchronized clk_noc and
pclk resets from holding the channel gates open, where no channel register
clears on those resets; 97 drops the reset load of one tRTP window, which
the longer tRFC after the same reset hides; 100 keeps the tile gate open
outside result writes, which costs only power.

Removal in the shift mode
-------------------------

The six removal misses of the shift mode are the two flops of each reset
synchronizer, reset straight from their ports::

    slack	min	removal	0	-0.149799	u_rst_apb.meta_q$_DFF_PN0_/RESETN	rst_apb_n
    slack	min	removal	0	-0.076783	u_rst_dfi.meta_q$_DFF_PN0_/RESETN	rst_dfi_n
    slack	min	removal	0	-0.051817	u_rst_noc.meta_q$_DFF_PN0_/RESETN	rst_noc_n

With ``test_mode`` high, each synchronizer's output takes its port, so
these flops reach nothing in that mode. Run R5b had shown that hold repair
does not pad asynchronous pins. The shift constraints now cut the release
into exactly those six pins (the SDC stops if it finds another count), and
``make reset-bypass`` proves with SymbiYosys that the synchronizer's output
equals its port whenever ``test_mode`` is high; its bad case, the same
assertion under ``test_mode`` low, fails. ``signoff run --only slack`` on
R5's database with these constraints has no removal item left, and the
other slack items read as in R5. ``exceptions``, ``constrained`` and ``sdc``
pass on the same database with the new exception (27 exceptions in all).

The ECO on the routed database
------------------------------

Three trials ran ``flow/eco.tcl`` on R5's routed database at seven and eight
threads, outside ``make signoff``.

E1 trimmed the clk_dfi tree again on the extracted SPEF, reading the SPEF
after each step, since a new master drops the parasitics of its nets::

    [INFO FLW-0931] Trim depth 3: 1 of 5 buffers resized, 4 padded, sinks from 284.5 to 394.4 ps.
    [INFO FLW-0931] Trim depth 6: 33 of 76 buffers resized, 29 padded, sinks from 338.6 to 396.9 ps.
    [INFO FLW-0931] Trim depth 7: 98 of 239 buffers resized, 34 padded, sinks from 365.1 to 397.5 ps.

The spread of the latest sinks under each buffer fell from 110 ps to 32 ps,
at the slow corner and without derates, while the latest stayed near
397 ps, because the trim only slows early branches. Five ``scan_out``
ports got a buffer of their own (0, 15, 16, 17 and 18). The stage then
stopped at ``estimate_parasitics -global_routing`` with EST-0005: a
database read from disk holds no global routes.

E2 left the resizer on the extracted parasitics. It repaired 186 slew
violations with 155 buffers, took setup from 189 violating endpoints to
+5.3 ps with 90 resized cells in 24 seconds, inserted 1,661 hold buffers,
and placed them with 3,710 um of total displacement. The incremental
global route of the 4,749 touched nets was then still in its maze rounds
(``GlobalRouter::updateDirtyRoutes``, one thread) after 25 minutes and was
stopped, as the same call had not ended after the flow's own repair in
runs R1 and R2. The resizer's figures are its own estimate; the routed
figures come only from a finished run. E3 holds the incremental route to
the flow's fifteen congestion rounds with congestion allowed.

The ECO therefore stays outside ``make signoff``, and R5's misses stand.

Figures
-------

=================================  ==========  ==========
figure                             R4          R5
=================================  ==========  ==========
logic cells after routing (own)    68,774      68,774
overflow after global routing      115         115
router violations                  11          11
setup WNS, SS (ps)                 -145.3      -145.3
hold WNS, FF (ps)                  -47.4       -47.4
removal, shift, SS (ps)            -149.8      -149.8
static drop VSS / VDD              not run     6.67% / 3.12%
power at the workload (mW)         not run     43.892
=================================  ==========  ==========

The command counts 54,039 cells at synthesis and 68,972 placed cells after
routing in R5. The README's earlier 54,055 at synthesis has no record of
its source, so R5's figure replaces it.
