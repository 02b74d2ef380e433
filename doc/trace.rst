Trace format and trace check
============================

With ``+trace`` the bench prints one line per event into its log, and
``model/check_trace.py`` reads those lines back and checks the run against
the interface rules without looking at the RTL. Every trace line begins with
``T`` and a space. Other log lines are ignored.

Fields are separated by single spaces. Numbers are lower-case hex without a
prefix, except ``cyc`` and the timing values, which are decimal. ``cyc`` counts
rising edges of clk_dfi from time 0, and a line for cycle ``cyc`` holds the
values sampled just after that edge, that is, the values driven in that cycle.
A value that is X or Z cannot be read, so the bench must not print one.

Records
-------

=======  ===========================================================  ===============================
record   fields                                                       printed
=======  ===========================================================  ===============================
CFG      ``tRCD=`` to ``tRFC=`` (decimal), ``ENTER=``, ``EXIT=``      after a timing or MRS write
STORE    pc, line, 256-bit data                                       after an OKAY store write
ROWS     pc, beat, 256-bit data                                       after an OKAY row-list write
TILE     pc, half (``A`` or ``B``), line, 256-bit data                after an OKAY tile write
DESC     pc, 64-bit descriptor                                        after an OKAY queue push
RUN      cyc, run bits                                                when CTRL is written
SCH      cyc, pc, row_ph0, row_ph1, col_ph0, col_ph1, wrdata_en,      every cycle in which a value is
         wrdata, fence_ack, yield_req                                 non-zero or has changed
DFI      cyc, pc, row_ph0, row_ph1, col_ph0, col_ph1, wrdata_en,      every cycle in which a value is
         wrdata, fence_req, fence_grant                               non-zero or has changed
RD       cyc, pc, rddata_valid, rddata                                when rddata_valid is non-zero
RESULT   pc, line (0 to 63), resp (0 OKAY, 2 SLVERR), data            after a result read
RESET    cyc, domain (``dfi``, ``noc`` or ``apb``), level             when a reset port changes
END      none                                                         last line of the trace
=======  ===========================================================  ===============================

A reset asserted in cycle r holds the outputs from cycle r+1 on, and a release
in cycle R opens every window at cycle R+1, with the timing registers back at
their reset values until the next CFG line.

A cycle without an SCH or DFI line has every value of that record at zero.
Because a change to zero is printed, a non-zero line followed by a missing
line is a format error. The CFG line carries one MRS_ENTER and one MRS_EXIT
value, and we apply them to both pseudo-channels, so the bench must program
both alike.

Running the check
-----------------

.. code-block:: sh

   python3 -m model.check_trace build/tb/workload.log

The command runs from the repository root, and ``python3
model/check_trace.py`` works from anywhere. The check prints one summary line
per pseudo-channel, notes, every violation (the first 20 of each rule) and a
closing ``PASS`` or ``FAIL`` line. It exits
with 0 when every rule holds, 1 on any violation or unreadable trace line and
2 when the log cannot be opened. A trace without ``T END`` fails, because the
run was cut short. When a line cannot be read no rule is checked at all.

The unit tests in ``tests/test_model.py`` run the check on the hand-written
traces in ``tests/cases/`` (two good ones and eleven bad ones), on small edits
of the good ones, and on traces that the cycle model in ``model/pseq_model.py``
prints for bench actions, with and without the commands altered.

What is checked
---------------

Sequencer commands are found by difference. A phase-0 slot that the scheduler
left empty two cycles earlier and that carries a command on the DFI belongs to
the sequencer. Any other difference between the ``sch_`` and ``dfi_`` values
is a pass-through error. Violations are reported under these rules.

===========  ==================================================================
rule         what must hold
===========  ==================================================================
passthrough  Commands in both phases and write data with its enables appear
             two cycles later and unchanged, also during resets.
command      The sequencer issues only ACT, PREA and MRS rows and RD and WR
             columns, with bank 0.
merge        No sequencer column beside a normal column or in the cycle after
             a normal phase-1 column.
window       Every window of the timing table is met from every earlier
             command on the pseudo-channel, normal or sequencer, with the
             extra cycle after a phase-1 command. A release of rst_dfi_n
             counts as a command of every kind.
wrdata       Sequencer data comes exactly tWL cycles after each WR with
             ``wrdata_en`` = 3 and equals the tile line the WR named. No
             enable is set without a WR or normal data.
fence        Sequencer commands go out only while ``fence_req`` and
             ``sch_fence_ack`` are high and ``fence_grant`` is low. Each hold
             begins with PREA and MRS_ENTER, and a resumption reopens the row
             that was open. PREA and MRS_EXIT come last, and every window has
             expired, before ``fence_req`` falls or ``fence_grant`` rises. A
             hold that ends before its MRS_ENTER needs no exit. ``fence_req``
             rises only with its run bit set and after ``sch_fence_ack`` was
             seen low.
yield        ``fence_grant`` rises only on a yield request, at most T_yield
             cycles after ``sch_yield_req`` was sampled, and falls only after
             the request was dropped.
expansion    The commands of each descriptor, in order and with every field,
             are those its microkernel expands to from the store and row list
             printed before its DESC line.
reads        At most 32 reads are outstanding, and a descriptor ends (the next
             one starts or the exit begins) only after the data of its last RD.
result       An OKAY result line equals the burst the sequencer stored in it,
             and an SLVERR line is zero.
reset        No sequencer command, and both fence outputs low, during
             rst_dfi_n.
format       Cycles never go back, no record is printed twice for a cycle, and
             a change to zero is printed.
parse        Every ``T`` line can be read and the trace ends with ``T END``.
===========  ==================================================================

Exact cycles and bounds
-----------------------

The interface fixes some cycle counts exactly and leaves others to the
pipeline. The check holds the exact ones to the cycle and the others only to
their bound.

=============================================  ==============================
event                                          rule
=============================================  ==============================
pass-through                                   exactly 2 cycles
sequencer write data after its WR              exactly tWL cycles
windows                                        minimum gaps
``fence_grant`` after ``sch_yield_req``        at most T_yield cycles
first PREA after ``sch_fence_ack``             at least 1 cycle, otherwise free
``fence_req`` after a descriptor can start     free
``fence_req`` or ``fence_grant`` after expiry  free, never before
next descriptor after the last read data       free, never before
=============================================  ==============================

The cycle model issues every command at the earliest cycle these rules allow
and reacts to every sampled input one cycle later, so it shows the fastest
legal behaviour. An RTL run can be slower wherever the table says free.

Tolerances
----------

Some events in the trace have no cycle of their own, so the check allows for
the crossing delays:

* A RUN line can follow the CTRL update, so a run bit counts from 64 cycles
  before its line.
* A tile write can be printed after the start of the descriptor that used it,
  so a WR may send any value that its line held up to 64 cycles after it.
* A result read is judged before its line is printed, so the data may be any
  value that the line held in the 200 cycles before.
* After ``sch_fence_ack`` falls too early, commands already decided may go out
  for two more cycles.
* A descriptor queued when rst_noc_n is asserted may have started or not.
  Both readings are tried and the one with fewer violations is kept.

Not checked
-----------

* T_yield, when the scheduler issued while the fence was held or dropped its
  request before the answer. Both are scheduler errors and are listed as
  notes.
* T_yield where a window opened before a timing write still runs at its old
  value. The checker takes W from the registers in force when
  ``sch_yield_req`` is sampled, so it reports such a grant as late although
  the interface allows it.
* Writes accepted after a push that land before that descriptor starts. The
  descriptor is expanded from the store and row list printed before its DESC
  line.
* STATUS, DONE_COUNT, LAST_TAG and FENCE_ERRORS, which are not in the trace.
  The cycle model computes them for the bench to compare.
* The host ports, refusals and the order of responses.
