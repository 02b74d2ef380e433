V1: hand-off views of run R5's database
=======================================

V1 is ``make flow-views`` at commit 44c50f8 on a copy of run R5's final
database (``6_final.odb``, ``6_final.v`` and ``6_final.gds`` of the ``base``
variant). The flow itself was not run again. Every OpenROAD and sta session
ran on two threads, and the target took 11 min 29 s on a machine shared with
other runs.

The old views
-------------

R5's ``make flow-views`` wrote Liberty abstracts that did not match the
block. Its sessions extracted the parasitics and wrote the SPEF, but the
timer only sees parasitics once a SPEF is read, so the abstracts were timed
without wires. R5's ``pseq_slow.lib`` gives clk_dfi a clock tree path of
136.8 to 181.5 ps, against 238.4 to 367.1 ps in V1's ``pseq_ss.lib``. Its
SDC files were copies of the committed ones, which source the sign-off
command's port budget procedures, and its pin order was a copy of
``flow/pins.txt``.

Two more faults showed up in trial sessions on R5's database, with the SPEF
read, before V1:

* write_timing_model adds the port driver's delay at each load of its table
  to the output arrival as timed, so the SDC's 4 fF load was counted twice.
  The table of ``dfi_p0_row_ph0[18]`` at SS read 537.1 and 544.8 ps at 2.88
  and 5.76 fF, where the block's own arrival at 4.4 fF is 529.9 ps. With the
  ports unloaded and the SPEF read again, the same table reads 525.6 and
  533.2 ps.
* write_timing_model ignores set_timing_derate. The trial wrote the same
  tables with and without the SDC's derates, so the abstracts carry no
  derate, and the block is timed without derates wherever it is compared
  with them.

``flow/handoff.tcl`` now reads the SPEF before the constraints, unloads the
outputs and reads the SPEF again before the timing model. The SDC copies are
written by ``flow/views_sdc.tcl`` from each mode as loaded on the final
database with its SPEF at all three corners, and the pin placement is
written from the database.

Arcs against the block
----------------------

Each corner's session takes the latest ``dfi_`` output and the ``sch_``
input with the least setup slack, finds their paths with
``find_timing_paths`` after ``unset_timing_derate``, and writes the arcs as
write_timing_model builds them to
``build/flow/reports/asap7/pseq/base/views/probes_CORNER.txt``. The check
reads the abstract in sta, under a wrapper with clk_dfi propagated and the
same 4 fF load, and times the same arcs::

    make views-arcs views-arcs-bad

which runs for each corner::

    PSEQ_CORNER=ss PSEQ_PROBES=build/flow/reports/asap7/pseq/base/views/probes_ss.txt \
      PSEQ_VIEWS=build/views PSEQ_TOLERANCE=3 sta -no_init -no_splash -threads 2 -exit flow/views_arcs.tcl

The ports were ``dfi_p0_col_ph0[2]`` and ``sch_p1_col_ph0[12]`` at every
corner. Output arcs are from the clk_dfi edge at the port, clock insertion
included, and setup and hold are the constraint arcs to clk_dfi (ps, V1):

======  ==================  ==========  =============  ==========  =============
corner  arc                 block rise  abstract rise  block fall  abstract fall
======  ==================  ==========  =============  ==========  =============
SS      clk_dfi to output   596.18      595.83         608.46      608.12
SS      setup               209.14      209.14         129.13      129.13
SS      hold                150.66      150.66         154.82      154.82
TT      clk_dfi to output   447.63      447.28         450.64      450.33
TT      setup               117.28      117.28         70.02       70.02
TT      hold                129.45      129.45         129.47      129.47
FF      clk_dfi to output   364.55      364.19         363.84      363.52
FF      setup               69.46       69.46          35.81       35.81
FF      hold                117.02      117.02         117.12      117.12
======  ==================  ==========  =============  ==========  =============

The largest difference is 0.36 ps, on the output at FF. With the SDC's
derates the block reads 638.89 ps for the falling output at SS, 31 ps over
the abstract, and a top applies its own derates to the abstract's arcs.

The same check on R5's abstracts, run by hand against V1's probes, shows
what the old views got wrong (SS, ps):

===========  ======  ===========  ===========
arc          block   R5 abstract  V1 abstract
===========  ======  ===========  ===========
output rise  596.18  298.55       595.83
output fall  608.46  294.48       608.12
setup rise   209.14  244.45       209.14
setup fall   129.13  162.71       129.13
hold rise    150.66  81.12        150.66
hold fall    154.82  87.99        154.82
===========  ======  ===========  ===========

The bad case holds ``pseq_ff.lib`` to the SS block, as a view written with
the wrong corner loaded would be, and fails as it must::

    ff    output       rise dfi_p0_col_ph0[2]           596.18    364.19 -231.99 FAIL
    ff    hold         fall sch_p1_col_ph0[12]          154.82    117.12  -37.70 FAIL
    FAIL pseq_ff.lib against the block of ss: 6 arcs beyond 3 ps

The abstract has one clock-to-output arc, the late arrival. The block's early
arrival at ``dfi_p0_col_ph0[2]`` comes 23.0 to 23.4 ps before that arc at SS,
16.6 to 16.8 ps at TT and 13.4 to 13.5 ps at FF, because the early analysis
of the same path sees lower load capacitances. Hold on the ``dfi_`` outputs at a
top that reads the abstract is optimistic by that much, and the PHY's hold
budget must allow for it.

SDC read-back
-------------

``make views-readback`` reads each copy in a fresh session on
``6_final.odb`` and fails on any error or warning, and on any Tcl beyond SDC
commands. Both copies passed in V1::

    [INFO FLW-0965] pseq_func.sdc read back on 6_final.odb with no error or warning, 3 clocks.
    [INFO FLW-0965] pseq_shift.sdc read back on 6_final.odb with no error or warning, 3 clocks.

``views-readback-bad`` renames ``sch_p0_fence_ack`` in the functional copy
with ``tests/cases/views_sdc_bad_port.sed``, and the read-back fails::

    FAIL pseq_func.sdc: [WARNING STA-0366] port 'sch_p0_fence_akc' not found.
    [ERROR FLW-0963] pseq_func.sdc: 3 errors or warnings on read back.

The committed ``constraints/pseq_func.sdc``, read by hand through the same
script, fails with FLW-0962 on its first ``if``.

Run times
---------

==============================================  ===========
step (V1)                                       time
==============================================  ===========
SS session: extraction, SPEF, probes, abstract  2 min 13 s
TT session, with LEF, netlist and pins          2 min 16 s
FF session                                      2 min 11 s
func SDC, three corners loaded                  2 min 10 s
shift SDC, three corners loaded                 2 min 7 s
read-back of both copies and the bad copy       30 s
arc checks and the bad case                     2 s
==============================================  ===========

The SS session alone, in a trial before V1, peaked at 1.46 GB, and an SDC
session of V1 was seen at 2.1 GB.

Not checked
-----------

* ``make signoff`` was not run to its end. Its ``flow-final`` step rebuilds
  the layout, which needs more cores and memory than V1 had, so the views
  were built by ``make flow-views`` alone on R5's database.
* The three SPEF files are the same extraction, because the kit has one set
  of extraction rules. They differ only in their date line.
* The SDC copies take their reference pins with all three corners loaded,
  while sign-off picks its own in each corner's session. Each memory derate
  appears once for each corner loaded, with equal values.
* There is no abstract of the shift mode.
* The LEF abstract, the netlist and the pin placement were written but not
  read by any tool, and no top has read the views yet.
* The views carry R5's open misses (setup, hold, clock insertion and skew),
  because they are written from R5's layout.
* ``doc/integration.rst`` still describes the hand-off views as they stood
  before V1.
