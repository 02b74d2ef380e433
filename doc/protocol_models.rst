Protocol models
===============

The sequencer talks to the scheduler through the fence handshake and to the
DRAM through the issue pipeline. We check both protocols with Murphi models, so
that the fence and tracker RTL follow rules that have been through a model
checker. ``model/fence.m`` covers the handshake and ``model/issue.m`` covers
the pipeline and its timing tracker. Each model describes one pseudo-channel.
The other pseudo-channel has its own fence and its own tracker and shares no
state with the first.

Running the models
------------------

``make model`` (or ``make -f model/model.mk model`` from the top of the tree)
translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it under ``timeout``. Everything is written to
``build/model``. The verifiers use four threads (``MODEL_THREADS``) and each run
has 300 s (``MODEL_TIMEOUT``).

=================  ==========================================  ======================
Run                Configuration                               Expected result
=================  ==========================================  ======================
``fence``          conforming scheduler                        no error
``fence_rogue``    ``ROGUE_SCHEDULER`` set                     no error
``issue``          tracker as specified                        no error
``issue_plan``     both tracker fixes removed, tRRD = 3        timing invariant fails
``issue_ready``    ready bits blind to the output register,    timing invariant fails
                   tRRD = 3
=================  ==========================================  ======================

The variants are made by ``sed`` on the model constants, and the make rule
checks that every substitution took place. A run fails the target when the
verifier reports an error, exits with any other status, runs out of time or
leaves a log without its state count. The last two runs must instead stop on
``every PIM command meets every constraint``, so the target also shows that
the timing check still catches the tracker as first planned. They use one
thread, which makes the trace a shortest one.

Fence handshake
---------------

Model
~~~~~

The model has three parts: the sequencer, the scheduler and an abstract DRAM.

Each direction of the handshake is a bundle registered at its source.
``fence_req`` and ``fence_grant`` go one way. ``sch_fence_ack``,
``sch_yield_req`` and the normal command of the cycle go the other way. The
reader keeps a sampled copy of the bundle and acts only on that copy. A side
may change its bundle again only after the other side has sampled the previous
change, which is what a register sampled every cycle guarantees. The sampling
step may be delayed for any number of steps, so the model allows more latency
than the RTL has and every view is late.

The DRAM has a mode (normal or PIM), a bank state (all closed, PIM row open,
or another row open) and one flag for timing windows still running. Any
command sets the flag, and the flag clears at some later step. Every
sequencer command waits for the flag to clear, and so do the grant and the
release. This stands in for the tracker, which is checked in the second model.

======================  =============  ===  =====  ===================================================
Sequencer phase         RTL state      req  grant  Leaves when
======================  =============  ===  =====  ===================================================
``SEQ_IDLE``            ``Released``   0    0      a descriptor is queued and ack is seen low
``SEQ_WAIT_ACK``        ``Request``    1    0      ack is seen high
``SEQ_ENTER_PREA``      ``EnterPrea``  1    0      PREA is issued, or yield_req is seen
``SEQ_ENTER_MRS``       ``EnterMrs``   1    0      MRS entering PIM is issued, or yield_req is seen
``SEQ_REOPEN``          ``Reopen``     1    0      the interrupted row is activated, or yield_req is seen
``SEQ_RUN``             ``Next/Run``   1    0      yield_req is seen, or the queue is empty
``SEQ_EXIT_PREA``       ``ExitPrea``   1    0      PREA is issued
``SEQ_EXIT_MRS``        ``ExitMrs``    1    0      MRS leaving PIM is issued
``SEQ_EXIT_DRAIN``      ``ExitWait``   1    0      every window has expired
``SEQ_GRANTED``         ``Granted``    1    1      yield_req is seen low
``SEQ_RELEASE_WAIT``    ``Released``   0    0      ack is seen low
``SEQ_LOST``            ``Lost``       1    0      ack is seen high again
======================  =============  ===  =====  ===================================================

The sequencer holds the DRAM from ``SEQ_ENTER_PREA`` to ``SEQ_EXIT_DRAIN``.
Every step it takes there needs ack seen high. When it sees ack low it goes to
``SEQ_LOST`` at once and issues nothing more. In ``SEQ_RUN`` it issues PIM
commands (activate, column, register write, precharge) in any order that the
bank state allows, and the descriptor queue fills and empties at steps of the
model's choosing.

=====================  ======  =========  ============================================================
Scheduler phase        ack     yield_req  Leaves when
=====================  ======  =========  ============================================================
``SCH_OWN``            0       0          req is seen high with grant low (raises ack)
``SCH_FENCED``         1       0          req is seen low (takes the DRAM back), or it wants a yield
``SCH_YIELD_WAIT``     1       1          grant is seen high, or req is seen low
``SCH_GRANTED``        1       1          it has finished (drops yield_req)
=====================  ======  =========  ============================================================

The scheduler issues normal commands (ACT, PRE, REF) only in ``SCH_OWN`` and
``SCH_GRANTED``. It may keep issuing for a while after it has seen req, and it
may raise yield_req whenever it is fenced, so the races between the two sides
are reachable.

With ``ROGUE_SCHEDULER`` set, the scheduler drops its phases. It can set ack
and yield_req to any value once its previous change has been sampled, and it
can send a normal command in any cycle. A normal command that arrives while
the sequencer holds the DRAM, or while the DRAM is in PIM mode, is not applied
to the abstract DRAM, because the DRAM state after such an error is not
defined.

Properties
~~~~~~~~~~

=============================================================  ==========  ================
Property                                                       Kind        Runs
=============================================================  ==========  ================
never both parties issue                                       invariant   conforming
PIM mode only while the DRAM is the sequencer's                invariant   both
a conforming scheduler never trips the error counter           invariant   conforming
every stray command is counted                                 invariant   both
bank and mode checks of every sequencer command                assertion   both
DRAM handed back unclean (when req falls or grant rises)       assertion   both
scheduler regains an unclean DRAM (at every takeover)          assertion   conforming
req is acknowledged                                            liveness    both
yield_req is answered                                          liveness    conforming
grant is returned                                              liveness    both
sequencer returns to idle                                      liveness    both
no state without a move                                        deadlock    both
=============================================================  ==========  ================

The column check (the PIM row must be open) is what shows that a resumed
program reopens its row before any column, because the scheduler may leave
another row open during a grant and the sequencer precharges on re-entry.

rumur checks a liveness property by requiring that a state where it holds can
be reached from every reachable state. That is liveness under the assumption
that every enabled step is eventually taken, which covers a scheduler that
eventually drains and acknowledges. It does not show a bound on the wait.

Smallest size
~~~~~~~~~~~~~

One sequencer, one scheduler and a DRAM of three bank states are enough for
every collision of the handshake. The races are all between levels, and each
side sees the other late, so the following meet in the model:

* req falling at the end of a release while the scheduler raises yield_req,
* ack falling while the sequencer re-raises req for the next descriptor,
* grant falling while the scheduler wants another yield,
* a yield_req during the entry, before the first PIM command,
* a normal command still in flight when ack rises.

More banks or more descriptor kinds would not add a race. The conforming run
has 484 states.

Left out
~~~~~~~~

* Command timing. The window flag only says that something is still running,
  and it also stands for the sequencer read data still to come back.
* The number of PIM commands and the contents of descriptors.
* The width and saturation of FENCE_ERRORS. The model keeps one bit.
* Reset during a handshake.
* A bound on the yield latency (see the liveness note above).
* With a rogue scheduler, the model checks that the sequencer can always get
  back to idle and that stray commands are counted. It does not show that
  every unexpected level change is counted.

Issue pipeline
--------------

Model
~~~~~

One firing of the rule ``clk_dfi edge`` is one clk_dfi cycle. Every command,
normal or PIM, reaches the DRAM through the DFI output register, and the
tracker sees it there.

=====================  ====================================================================
Register               Contents during cycle m
=====================  ====================================================================
``north``              normal command captured for cycle m+1 (class, phase)
``output_normal``      normal command on the DFI in cycle m
``output_pim``         PIM or mode-switch command on the DFI in cycle m, phase 0
``candidate``          next PIM command of the program
``counter[x]``         counter of constraint x, including commands up to cycle m-1
``ready[x]``           ready bit of constraint x, loaded at the end of cycle m-1
=====================  ====================================================================

A constraint x of N cycles, from an earlier command in phase p to a later one
(always in phase 0), asks for N' = N + p cycles between the two. We say the
earlier command loads x.

The decision in cycle m chooses whether the candidate goes out in cycle m+1.
It reads only registers. The candidate is held back when any of these holds:

* it is a row command and ``north`` holds a normal row command in phase 0,
* it is a column command and ``north`` holds a normal column command in either
  phase, or ``output_normal`` holds one in phase 1,
* for some constraint x that it is subject to, ``ready[x]`` is low,
* the output register holds a command that loads x with N' >= 2 (bypass),
* ``north`` holds a phase-0 command that loads x (north mask).

A command that loads x sets the counter to N' - 1 at the end of its cycle.
The counter counts down to zero, and ``ready[x]`` is loaded with
``counter next state <= 1``, where the next state already contains the load.
``pseq_window`` folds the bypass into its registered clear bit, using the
command that enters the output register. That is the same function, registered
one cycle earlier.

The constraints follow the specification's list. Every PIM command is a
broadcast, so a per-bank constraint becomes a channel constraint whose
earlier command may go to any bank.

==========  ==================  ====================================
Constraint  Earlier command     Later command (PIM or mode switch)
==========  ==================  ====================================
tRCD        ACT                 RD, WR
tRAS        ACT                 PRE
tRP         PRE                 ACT, MRS
tWR         WR                  PRE
tRTP        RD                  PRE
tRRD        ACT                 ACT
tFAW        ACT                 ACT
tCCD        RD, WR              RD, WR
tWTR        WR                  RD
tRTW        RD                  WR
tMRD        MRS                 any
tRFC        REF                 any
==========  ==================  ====================================

The reference keeps, for each command class, the time in tCK since the latest
command of that class, measured at phase 0 of the current cycle and saturated
at the largest gap any constraint asks of the class. The latest command of a
class always gives the smallest gap, so one age per class is enough to check a
later command against every earlier one. A command in the same cycle and in
phase 0 has a gap of zero.

Each run picks one watched constraint and gives it 1, 2 or 3 cycles. Every
other constraint is at 1. A ``stall`` input may hold the candidate back in
any cycle. A larger value of an unwatched constraint can only remove issue
cycles, and the stall input already removes any of them, so each constraint
is checked at every value against every timing of the later command that the
other constraints could produce. The value 3 is enough because the tracker
only distinguishes N' = 1 (no wait), N' = 2 (bypass) and N' >= 3 (ready bit),
and a phase-1 earlier command already raises N' to 4.

The PIM program is a single in-order candidate. ACT is followed by a column,
a column by a column or PRE, and PRE by ACT. A register write (REGW) is an MRS,
so MRS may follow any command and any command may follow it. The program
starts with the entry PREA.

Properties
~~~~~~~~~~

===========================================================  ==========  ========================================
Property                                                     Kind        Meaning
===========================================================  ==========  ========================================
every PIM command meets every constraint                     invariant   the command in ``output_pim`` is checked
                                                                         against the reference
the tracker never blocks what the reference allows           invariant   no issue cycle is lost to the tracker
back-to-back PIM columns at tCCD = 1                         invariant   columns issue every cycle when nothing
                                                                         else blocks
a quiet channel permits the candidate within three cycles    invariant   without normal traffic, at most two
                                                                         decisions in a row are blocked
class links disagree with the constraint table               assertion   the folded table used by the reference
                                                                         matches the constraint table
no state without a move                                      deadlock
===========================================================  ==========  ========================================

The second invariant is the general form of the third, which is kept because
it names the case the bypass was designed for. The bound of two blocked
decisions is reached (PREA in cycle 1 with tRP = 3 gives blocked decisions in
cycles 1 and 2 and the ACT in cycle 4).

Smallest size
~~~~~~~~~~~~~

The model allows one normal command per cycle, of any class, in either phase
and on either bus, next to the PIM candidate. Requests collide there in every
way the tracker has to handle:

* a normal command in the same cycle as the PIM command, on the same bus or
  the other bus,
* a phase-1 normal command just before a PIM command, which raises N' to N + 1,
* a normal and a PIM command of the same class in the output register, where
  the phase-1 one must set the counter,
* a PIM command right after another PIM command, through the bypass, and two
  cycles later, through the ready bits.

Banks are not modelled. Every later command is a broadcast, so the reference
for it is the minimum over banks of the age of the earlier class, which is the
channel age that the model keeps. Two banks would only duplicate entries.

Left out
~~~~~~~~

* Two normal commands in one cycle. The same-class case is covered by a normal
  and a PIM command together.
* A row and a column PIM command in the same cycle. The program is issued in
  order, one command a cycle.
* Constraints where the later command is a normal one. Those are the
  scheduler's, and during PIM the scheduler is fenced.
* Bank state and the correctness of the program itself (the fence model covers
  the row reopen).
* Values above 3, values of 0 (which the RTL treats as 1) and the register
  widths.
* The constraint table itself. Tracker and reference share it, so an error in
  the table would not be found by the model.

Decisions for the specification
-------------------------------

Most of these agree with *Interface*, section "Fence and yield", and with the
current ``pseq_fence`` and ``pseq_tracker``. Where they add to them, the
difference is noted.

Fence:

#. Every handshake level, and the normal command of the cycle, is registered
   at its source and sampled once per cycle by the other side. Neither side
   acts on an unsampled level.
#. The sequencer raises req only when it is idle, has a descriptor queued and
   has sampled ack low. After a release it waits for ack low before it becomes
   idle.
#. The scheduler raises ack only after sampling req high with grant low. It
   raises yield_req only while its ack is high and it has sampled req high and
   grant low. After a grant it raises yield_req again only once it has sampled
   grant low.
#. A yield is taken at any command boundary from the entry PREA to the end of
   the run phase, including between descriptors. A yield taken between
   descriptors reopens no row. A row that is still to be reopened when a
   yield inside a descriptor is taken stays marked for the next entry.
#. A seen yield_req wins over an empty descriptor queue. The sequencer grants,
   enters again and then releases. A release already under way is not turned
   into a grant, and req low answers the yield.
#. Both exits are PREA, MRS leaving PIM, and a wait until every tracker counter
   is zero. Only then does req fall or grant rise. The RTL also waits for the
   DFI output register to be empty and for the last sequencer read burst,
   which the model's window flag stands for.
#. Re-entry after a grant is PREA, MRS entering PIM, then, after a yield
   inside a descriptor, ACT of the row that was open, and the program
   continues. After a yield between descriptors no row is reopened and the
   next descriptor, if any, starts. The PREA is needed because the scheduler
   may leave a row open during the grant.
#. grant falls when the sequencer samples yield_req low, and re-entry starts
   at once.
#. A scheduler that samples req low while waiting for grant takes the DRAM
   back and drops ack and yield_req in the same cycle. yield_req must never be
   high while ack is low.
#. A scheduler protocol error is counted in FENCE_ERRORS. Only the loss of ack
   changes the sequencer's course:

   .. list-table::
      :header-rows: 1
      :widths: 50 50

      * - Counted when the sampled inputs show
        - Sequencer continues with
      * - ack low while the sequencer holds the DRAM, counted in the cycle it
          is sampled
        - nothing more issued, then PREA, MRS entering PIM and the reopened
          row once ack is seen high again
      * - yield_req high while ack is low
        - its current phase
      * - a normal command with ack high and grant low
        - its current phase, and the command passes to the DFI
      * - ack rising while req is low (not counted by the RTL today)
        - waiting in idle until ack is seen low
      * - yield_req rising while grant is high (not counted by the RTL today)
        - waiting for yield_req low
      * - yield_req falling while req is high and grant is low (not counted by
          the RTL today)
        - its current phase. A yield exit already started ends with a grant,
          which falls as soon as yield_req is seen low

   The last three never trip for a conforming scheduler, so they can be added
   to FENCE_ERRORS without false counts.

Issue pipeline:

11. The tracker keeps one counter per constraint for the pseudo-channel, loaded
    by the earlier command to any bank.
12. A command in the DFI output register loads N' - 1 at the end of its
    cycle, overwriting the counter. When a normal and a PIM command load the
    same counter in one cycle, the normal one sets it, which matters when it is
    in phase 1. Overwriting is safe because a later command never leaves less
    time to run than an earlier one.
13. The ready bit is ``counter next state <= 1``, with the load from the output
    register already in the next state.
14. The bypass blocks the candidate when the output register holds a loading
    command with N' >= 2.
15. A PIM or mode-switch command is held back when the north capture register
    holds a phase-0 normal command that loads any of its constraints. The slot
    rules alone let a normal command on the other bus through in the same tCK
    (see the first counterexample).
16. The rule that a PIM column needs no normal column in phase 1 of the previous
    cycle is implied by tCCD with the bypass. The model passes without it. The
    RTL may keep it as a plain slot check.
17. PRE to MRS uses tRP. The specification's list has no entry for it, and an
    MRS needs every bank precharged.
18. A broadcast ACT counts as four activates, so for it tFAW reduces to the
    time since the latest ACT of any kind.
19. A register write is an MRS and is timed as one, wherever it sits in the
    program.
20. The sequencer issues at most one PIM command per cycle, in program order.

Results
-------

One run of ``make model`` with rumur 2025.02.02 on this machine, with four
threads for the passing runs and one for the runs that must fail. The whole
target, translation and compilation included, took 158 s. The times vary with
the load of the machine.

=================  ===========  =============  =========  ============================================
Run                States       Rules fired    Seconds    Result
=================  ===========  =============  =========  ============================================
``fence``          484          1,186          0          no error
``fence_rogue``    27,006       106,909        1          no error
``issue``          858,832      24,051,092     134        no error
``issue_plan``     4,303        7,957          1          timing invariant fails in cycle 3
``issue_ready``    17,563       75,050         1          timing invariant fails in cycle 4
=================  ===========  =============  =========  ============================================

The ``issue`` run covers 25 timing configurations (every constraint at 1, and
each of the 12 constraints at 2 and at 3).

Counterexamples
---------------

Each case below gives the trace and the testbench case that should repeat it
against the RTL. Cycle numbers count from the first edge.

Same-cycle command on the other bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the slot rules only (``NORTH_PHASE0_MASK`` false) and every value at 1,
the scheduler's RD is captured for cycle 2 in phase 0 and the entry PREA is
decided for cycle 2 as well. Both go out in the same tCK and tRTP is missed
with a gap of zero. The same holds for ACT, REF or MRS in phase 0 against a
PIM column. The north mask (decision 15) removes it.

Testbench case: while the fence is held, drive a normal RD in phase 0 in the
cycle the PREA is due, and a normal ACT in phase 0 in the cycle a PIM column is
due. The PIM command must move to the next cycle and the monitor must stay
quiet.

The plan before its fix
~~~~~~~~~~~~~~~~~~~~~~~

``issue_plan`` loads the ready bits from the counters without the command in
the output register and has no bypass. With tRRD = 3 the shortest trace is:

=====  ===========================  ==================================
Cycle  DFI output                   Note
=====  ===========================  ==================================
1      PREA (PIM)                   normal ACT captured for cycle 2
2      ACT (normal, phase 0)        decision sees ready high, no bypass
3      ACT (PIM)                    gap 2 tCK, tRRD needs 6
=====  ===========================  ==================================

Without the watch pinned, the first trace found is PREA in cycle 1 and the
PIM ACT in cycle 2 with tRP = 2.

Testbench case: program tRRD = 3, issue a normal ACT in the cycle before the
sequencer's ACT is due, and check that the ACT waits three cycles. Also run
the entry PREA followed by the first ACT with tRP = 2.

Ready bits blind to the output register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``issue_ready`` keeps the bypass and removes only the ready fix. This is the
activate at t, tRRD = 3, second activate two cycles later case:

=====  ===========================  ==================================================
Cycle  DFI output                   Note
=====  ===========================  ==================================================
1      PREA (PIM)
2      ACT (PIM)                    ready bit for cycle 4 loaded without this ACT
3      MRS (PIM register write)     counter reads 2, ready high, nothing to bypass
4      ACT (PIM)                    gap 4 tCK, tRRD needs 6
=====  ===========================  ==================================================

Testbench case: tRRD = 3, tRAS = tRP = 1 and a descriptor that closes its
row at once (ACT, PRE, ACT). The second ACT must go out three cycles after the
first. Repeat with a normal ACT in phase 1 in place of the first,
where the wait is four cycles.

Loss of ack counted one step late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the fence model counted the loss of ack in the step
that moved the sequencer to ``SEQ_LOST``, after the step that sampled ack low.
The rogue run then found a normal command arriving between the two, while the
sequencer still held the DRAM, and it was not counted. The count and the move
to ``SEQ_LOST`` now happen in the cycle ack is seen low, as ``lost_now`` does
in ``pseq_fence``.

Testbench case: during a descriptor, drop ``sch_fence_ack`` and send a normal
ACT in the same cycle. FENCE_ERRORS must count the loss, no sequencer command
may follow, and after ack rises again the sequencer must issue PREA and
MRS_ENTER before anything else.

Alternatives that the models reject
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The conforming fence model and the issue model with its three fixes were
checked against the obvious alternatives by editing the rules and running
again. These edits are not kept in the models. Each is listed with what the
model reported and the testbench case it becomes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Alternative
     - Result
     - Testbench case
   * - The scheduler drops ack first and yield_req a cycle later when req falls
       during its yield.
     - The error counter trips (yield_req high while ack low).
     - Release with yield_req raised in the cycle req falls. FENCE_ERRORS must
       stay at zero.
   * - The scheduler waits only for grant after raising yield_req.
     - Deadlock. The sequencer waits for ack low and the scheduler for grant.
     - Same race. grant must never rise and req must stay low until ack falls.
   * - The scheduler raises yield_req again before it sees grant fall.
     - The error counter trips (yield_req rising while grant high).
     - Two yields back to back with the shortest legal gap.
   * - The sequencer raises req before it sees ack fall.
     - Both parties issue.
     - A new descriptor queued while the release is in flight.
   * - Re-entry without PREA.
     - MRS with a bank open.
     - The scheduler activates a row during the grant.
   * - Re-entry without reopening the row.
     - Column without the PIM row open.
     - Yield in the middle of a row. ACT must precede the next column.
   * - Exit without waiting for the windows.
     - The scheduler regains an unclean DRAM.
     - Release right after a write. tWR must pass before req falls.
   * - Grant without the exit.
     - DRAM handed back unclean.
     - Yield during a row. PREA and MRS must precede grant.
   * - The sequencer never takes the yield exit.
     - yield_req is not answered (liveness).
     - yield_req during a long descriptor stream, grant within T_yield.
   * - The stray check without the grant term.
     - The error counter trips on commands during a grant.
     - Refresh during a grant. FENCE_ERRORS must stay at zero.
   * - The ack-rise check without the req term.
     - The error counter trips on a normal request.
     - Plain request and release. FENCE_ERRORS must stay at zero.
   * - The withdrawal check without the req term.
     - The error counter trips on the release race.
     - Release race. FENCE_ERRORS must stay at zero.
   * - Bypass at N' >= 1.
     - The tracker blocks what the reference allows.
     - Column stream at tCCD = 1, one column every cycle.
   * - Ready bit at counter <= 0.
     - The tracker blocks what the reference allows.
     - ACT to RD at tRCD = 2, the RD two cycles after the ACT.
   * - Ready bit at counter <= 2.
     - A PIM command misses a window.
     - ACT to RD at tRCD = 3, the RD not before the third cycle.
   * - Counter load without the phase.
     - A PIM command misses a window.
     - Normal ACT in phase 1, then the sequencer's RD at tRCD = 2.
   * - The PIM command sets the counter when a normal one of the same class
       is in phase 1 of the same cycle.
     - A PIM command misses a window.
     - Sequencer ACT in phase 0 and normal ACT in phase 1 of one cycle, then
       the next sequencer ACT at tRRD = 3.
   * - North mask for row commands only.
     - A PIM command misses a window.
     - Normal ACT in phase 0 in the cycle a PIM column is due.
   * - Counters that do not count down.
     - A quiet channel waits for ever.
     - First sequencer command after reset waits out all windows and no more.

Not run
-------

The models are checked against themselves only. No testbench case listed here
was run against the RTL as part of this work. The liveness properties are not
checked on the issue model, because rumur's liveness pass did not finish within
the time limit there, and the bounded-wait invariant takes their place.
