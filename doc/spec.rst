Specification
=============

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel. The
host loads descriptors, microkernels, row lists and operand tiles into it over
a 256-bit AXI port on clk_noc. The sequencer expands each microkernel into
broadcast DRAM commands for the channel's two 64-bit pseudo-channels of 16
banks, and merges them with the scheduler's normal traffic into the DFI
command slots on clk_dfi, two phases per cycle. The chip carries 32 copies,
one per channel. Each copy is a strip between its PHY on the south edge and
its transaction scheduler on the north edge.

We build the block flat, as one level ``pseq`` with top module ``pseq``, on
ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own hook scripts. The
block is itself the hardened unit that chip integration places. At about
50,000 cells a flat run is expected to reach GDS in about two hours on eight
cores. A partition per pseudo-channel would add abstracts, a split IR budget
and timing across the partition edge, and it would not shorten the critical
runs enough to pay for them.

Everything seen at the ports and registers is specified in *Interface*. This
note says how the block is built to meet it, and derives its sizes and
margins.

Units and pipeline
------------------

Each pseudo-channel is one instance of ``pseq_channel`` (``u_pc0`` and
``u_pc1``, parameter ``PC``). Module and instance names are fixed, because
the flow scripts find macros, gates and registers by query.

===========  ====================  =============================  ================  ====================
unit         module                instance                       clock             regional gate
===========  ====================  =============================  ================  ====================
intake       ``pseq_intake``       ``u_intake``                   clk_noc, clk_dfi  ``u_cg_intake``
clock entry  ``pseq_entry``        ``u_entry``                    clk_dfi           ``u_cg_intake``
registers    ``pseq_csr``          ``u_csr``                      pclk, clk_dfi     none
fetch        ``pseq_fetch``        ``u_pcN/u_fetch``              clk_dfi           ``u_cg_pcN_fetch``
expansion    ``pseq_expand``       ``u_pcN/u_expand``             clk_dfi           ``u_cg_pcN_fetch``
tracker      ``pseq_tracker``      ``u_pcN/u_tracker``            clk_dfi           ``u_cg_pcN_tracker``
tile path    ``pseq_tile``         ``u_pcN/u_tile``               clk_dfi           ``u_cg_pcN_tile``
owner queue  ``pseq_owner_queue``  ``u_pcN/u_tile/u_owner``       clk_dfi           none
fence        ``pseq_fence``        ``u_pcN/u_fence``              clk_dfi           none
ownership    ``pseq_ownership``    ``u_pcN/u_fence/u_ownership``  clk_dfi           none
merge        ``pseq_merge``        ``u_pcN/u_merge``              clk_dfi           none
===========  ====================  =============================  ================  ====================

The owner queue and the result-line bookkeeping sit inside ``u_tile`` but run
on the ungated clock, because normal reads come and go while the tile region
is gated.

Intake
~~~~~~

The intake holds the AXI write and read slaves on clk_noc. Each beat is
decoded and checked for format there (burst type, size, alignment, strobes,
map and access kind). A beat refused for format is answered on clk_noc and
does not cross. The other fill beats cross to clk_dfi in a Gray-pointer FIFO
together with their decoded destination, and result reads cross as line
requests.

On clk_dfi one 256-bit fill bus serves both channels, with a valid for each.
It is registered at the intake exit and again at the clock entry
(``u_entry``). Beats in flight go to one channel at a time, so the verdicts
come back in beat order without a reorder buffer. They return to clk_noc
through a 16-entry verdict FIFO, and the verdicts of a burst make its write
response. Row-list beats go to one channel at most once every 8 cycles,
because each beat becomes eight 32-bit macro writes.

A descriptor push waits on clk_noc until no fill verdict is outstanding. It is
then written into the 64x64 two-clock queue macro of its pseudo-channel, still
on clk_noc. The channel reads the head on clk_dfi when it starts a
descriptor. After ``desc_take`` the head register is reloaded from the macro,
so ``desc_valid`` is low for 2 cycles. The intake gate stays open while a
descriptor waits at the queue head.

Result reads are answered in order, with at most 4 outstanding on clk_dfi.
Read data leaves through a two-slot buffer. A beat loads into a free slot,
which is decided from registered state, and RREADY only clears the valid flag
of the head slot and moves the read pointer. The late RREADY input therefore
drives four flops and not the 256-bit data registers.

AXI back-pressure shows only as crossing FIFO occupancy, which the row-list
spacing and the limit of 4 result reads can raise, as a push waiting for the
verdicts of earlier beats, which is bounded by the verdict round trip, and as
a result read waiting for the result buffer (Tile path).

Registers
~~~~~~~~~

The APB slave runs on pclk, and the registers live on clk_dfi. An access
crosses with a toggle request and acknowledge, and the address and data are
held stable while the request is open, so the data bus is a qualified
crossing. The register file is small and stays ungated.

The pclk side sees rst_dfi_n two pclk edges late. A transfer that starts
while that view still shows the reset is held for up to two pclk cycles and
judged again, so an access just after the reset ends completes normally
(RC-4).

Fetch
~~~~~

A microinstruction is 64 bits and a store line holds four of them. The store
is one 64x256 macro per pseudo-channel (64 lines, 256 instructions). The
fetch unit keeps the program counter, the row counter and four loop
counters, executes SETL, LOOP and NEXTROW itself, and hands the other
instructions to the expansion unit with the current row-list entry.

The register on the store output is the line buffer itself, with a valid bit
and the tag of its line. It is steered as in the predictive line buffer
paper, Section III. The paper predicts the next access from the branch target
buffer. Here loop and row counts are known when the jump is fetched, so the
next address is exact and the steering is a decision rather than a
prediction. A fetch reads the macro when the address crosses into another
line, when a taken jump targets another line, or when the buffer is not
valid. Otherwise it reads the buffer. No fetch reads both, and the fetch unit
asserts this.

One instruction per cycle runs from the buffer. A macro read costs two idle
cycles, one for the read and one to load the buffer. The valid bit is cleared
by reset, at each descriptor start and by any host write to the store, so the
first fetch of a descriptor always reads the macro.

Expansion
~~~~~~~~~

The expansion unit decodes ACT, WR, RD, PRE and REGW, reads the row address
from the row list (one 256x32 macro per pseudo-channel), and counts out the
columns and tile lines of a WR or RD modulo 128. An ACT reads its entry only
after a row-list write in progress has finished.

Commands leave the unit in program order through two registers. The head
candidate is what the tracker sees, and the next candidate behind it is
filled by the generator without looking at the take. After a take the
following command is at the head in the next cycle, so a column stream issues
one column per cycle at tCCD of 1, also across the boundary between two WR or
RD instructions. The unit also keeps the row that the descriptor has open,
which the fence unit reopens after a yield.

Tracker and issue decision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker keeps one counter for each window of *Interface*, section "Timing
kept by the sequencer", per pseudo-channel and not per bank. Every sequencer
command is broadcast, so only the largest count over the banks matters, and a
command to any bank loads the counter. The 11 counters below take 71 flops
per pseudo-channel, where counters per bank would take about 800.

====================  ============  =======================
counter               loaded by     length
====================  ============  =======================
tRCD, tRAS            ACT           register value
activate to activate  ACT           larger of tRRD and tFAW
tRP                   PRE, PREA     register value
write recovery        WR            tWL + 1 + tWR
tRTP                  RD            register value
tCCD                  RD, WR        register value
write to read         WR            tWL + 1 + tWTR
tRTW                  RD            register value
tMRD                  MRS           register value
tRFC                  REFAB, REFPB  register value
====================  ============  =======================

A broadcast ACT takes the whole tFAW window, so activate to activate is one
counter. PRE and PREA also hold MRS off for tRP, because an MRS needs every
bank precharged. Without write recovery a precharge would close the row on
top of the last writes of a tile.

The counters load from a 13-flop decoded copy of the DFI output register
(``u_merge``, ``out_*_q``), so every command, whether normal, mode-switch or
PIM, enters the tracker at one point. A command in phase 1 opens its windows
with N' = N + 1, because the later sequencer command is always in phase 0. The copy has no
reset, like the register it follows. After rst_dfi_n each counter starts at
its register value, so the first sequencer command waits out all windows.

The issue decision takes one cycle and reads registers only:

* five permit registers, one each for ACT, PRE, MRS, RD and WR,
* the candidate, with the fence unit's row command ahead of the expansion
  head,
* the slot flags, decoded when the north capture register loads,
* ``reads_full`` from the owner queue.

It selects at most one command, and its result goes straight into the DFI
output register with the merged normal slots.

Each permit loads on the edge that loads the counters. It is set when the
next state of each counter of its class is at most 1 and the command entering
the DFI output register on that edge does not open one of those windows with
N' of 2 or more. The second term is the one-cycle bypass of DR-01. It is
folded into the permit registers, so the decision reads no counter.

A normal phase-0 command in the same cycle counts as earlier than the
sequencer command. The issue model found this north mask. A sequencer PREA
therefore does not go beside a normal phase-0 RD or WR, and a sequencer column
does not go beside a normal phase-0 ACT, MRS or REF. The issue model also
showed that the rule against a sequencer column in the cycle after a normal
phase-1 column is implied by tCCD and the bypass. The RTL keeps it as a slot
rule.

The decision drives the DFI output register, the decoded copy, the permits
and the candidate takes. There is no 800-flop fanout, and no copies of the
DFI output register per group of counters.

Tile path
~~~~~~~~~

Each pseudo-channel has four tile macros in two ping-pong halves (``u_tile_a0``
and ``u_tile_a1`` hold lines 0 to 63 and 64 to 127 of half A, ``u_tile_b0`` and
``u_tile_b1`` half B) and one result macro (``u_result``, half 0 in lines 0 to
31, half 1 in lines 32 to 63). The two macros of a half stand in one
column, and only one of them is read in a cycle, so their outputs are
selected and registered once in that column's pin channel (``half_a_rdata_q``,
``half_b_rdata_q``). A half register that is not loaded holds zero, and the
column word for the merge is the OR of the two, formed beside half A. The
result macro's output is registered beside it. Each column so sends 256 bits toward the merge, half
of what a register for each macro would send, because east-west wires cross
a column only on M6 (LC-1).

Fill writes reach only the half that the running descriptor does not own,
because the ownership stage has already refused the others.

Sequencer write data is read from the tile late (CH-1). The read request of a
WR waits in a 12-stage delay line, and the macro read starts tWL minus 3
cycles after the WR is issued. The macro and the half register in its
column then bring the data into the DFI write-data register exactly tWL
cycles after the WR.

The owner queue records each RD as it enters the DFI output register, normal
or sequencer. It is a 32-entry shift register of owner bits and drives the
rule of *Interface*, section "Read data". Any two valid phases of
``dfi_pN_rddata_valid`` make one burst, whichever phase it starts in. The
burst of a sequencer RD is written to the next line of the result half, and
that line is counted when the burst returns. Two normal RDs in one cycle are
recorded as one, which tCCD forbids anyway.

The result macro has one port. A host read takes it unless a result write
arrives while an earlier one is parked. A result write that meets a host read
is parked in a one-line register and written in the first cycle that has
neither a result write nor a host read. A newer write to the parked line replaces the parked one,
which is then no longer needed. Results go to consecutive lines modulo 32, so
with a write in every cycle the parked line comes round within 32 writes, and
a host read waits at most 31 cycles. A descriptor ends only once the park is
empty.

Fence
~~~~~

The fence unit runs the handshake with the scheduler, the mode switch,
descriptor start and end, the result-half states, the exit, the yield and the
FENCE_ERRORS counters. Its row command is loaded into a register on entry to
each state, and the expansion stream is enabled only in Run, so the two
candidates never compete. The unit also computes the three regional gate
enables of its pseudo-channel, and its ownership stage (``pseq_ownership``)
judges fill beats and host result reads.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - state
     - req
     - grant
     - leaves when
   * - Released
     - 0
     - 0
     - a descriptor can start and ``sch_fence_ack`` is low
   * - Request
     - 1
     - 0
     - ``sch_fence_ack`` is high
   * - EnterPrea
     - 1
     - 0
     - PREA is taken
   * - EnterMrs
     - 1
     - 0
     - MRS with MRS_ENTER is taken, to Reopen after a yield inside a
       descriptor, to Next otherwise
   * - Reopen
     - 1
     - 0
     - the ACT of the open row is taken, or no row was open (Run)
   * - Next
     - 1
     - 0
     - a descriptor starts (Run), or none can start (ExitPrea)
   * - Run
     - 1
     - 0
     - the descriptor ends (Next)
   * - ExitPrea
     - 1
     - 0
     - PREA is taken
   * - ExitMrs
     - 1
     - 0
     - MRS with MRS_EXIT is taken
   * - ExitWait
     - 1
     - 0
     - the exit conditions below hold, to Granted after a yield and to
       Released otherwise
   * - Granted
     - 1
     - 1
     - ``sch_yield_req`` is low (EnterPrea)
   * - Lost
     - 1
     - 0
     - ``sch_fence_ack`` is high again (EnterPrea)

From EnterPrea to ExitWait, ``sch_fence_ack`` low moves the unit to Lost.
A yield seen in any state from EnterPrea to Run moves it to ExitPrea. A yield
during the entry can therefore be answered with PREA and MRS_EXIT without an
MRS_ENTER before them. A yield that arrives after the exit has started is
answered by ``fence_req`` falling.

ExitWait lasts until every window has expired, the DFI output register holds
no command and every sequencer read burst has returned (RC-2). The scheduler
therefore never receives sequencer read data.

A descriptor ends when the expansion unit is done, no sequencer read and no
write data is pending, and tWL + 3 cycles have passed since its last command.
Its tile half can then be filled again, because no write data is still to be
read from it.

FENCE_ERRORS counts the cases of *Interface*, section "Scheduler protocol
errors". The fence model counts three more, which the RTL does not count:
``sch_fence_ack`` rising while ``fence_req`` is low, ``sch_yield_req`` rising
while ``fence_grant`` is high, and ``sch_yield_req`` withdrawn while
``fence_req`` is high and ``fence_grant`` is low. None of them occurs with a
conforming scheduler.

Merge
~~~~~

The merge unit contains the north capture register, the slot merge, the DFI
output register with the write-data register, its decoded copy for the
tracker, and the read-data capture register. Normal pass-through is two
registers, north capture and DFI output, so it takes 2 clk_dfi cycles against
the specification's limit of 3. These registers have no reset, so normal
commands and write data pass while rst_dfi_n is asserted. The merge rules are
those of *Interface*, section "Merging".

Ordering and timing rules
-------------------------

A second review of the plan added the following rules. Each is stated for
the ports in *Interface*, and the review table in *Design review* names the
failing case behind it.

* Read-to-write turnaround. The tracker holds a tRTW window from each RD on
  the DFI output register, normal or sequencer, to the next sequencer WR. The
  DRAM data bus is otherwise driven by read data and write data at once.

* Yield bound. The sequencer honours a yield inside a descriptor. It stops
  after the command it has already decided, exits PIM mode, waits out its
  windows and its read data, and grants. On resumption it enters PIM mode
  again with PREA and MRS_ENTER, reopens the row that was open with an ACT,
  and continues at the command where it stopped. This bounds the time from
  ``sch_yield_req`` to ``fence_grant`` by T_yield, so a long descriptor
  cannot starve refresh.

* Descriptor after its data. A descriptor push takes effect only after all
  write beats accepted before it have been written or refused. The intake
  holds the push until the verdicts of all earlier beats have come back, and
  only then writes the queue macro. A tile or store beat is written on the
  edge that registers its verdict, and the expansion unit makes every ACT
  read of the row list wait behind row-list writes still under way, which
  matters for a row-list beat judged just before a start. A descriptor
  therefore starts as soon as the fence sees it, and no write accepted after
  its push delays it.

* Refresh time. The tracker loads a tRFC window from each REFAB or REFPB
  that passes through the DFI output register, and no sequencer command goes
  out before it ends. A refresh issued just before the fence acknowledge is
  therefore respected.

* Read data ownership. The owner queue records each read as it enters the
  DFI output register, so bursts of normal reads that return while the fence
  is held are not stored as results.

Changes made while specifying
-----------------------------

Two changes were made to the plan while this specification was written.

**Write data from a delay line.** The plan held sequencer write data in a
FIFO from the issue decision until its write latency had passed. Instead, the
tile read request waits in a delay line and is launched so that the data
reaches the DFI write-data register exactly tWL cycles after its WR
command. The request register, the macro read and the half register in the
column's pin channel take three cycles after the launch, and at least one
delay stage is used, so tWL must be 4 or more, and a write of a smaller
value is refused. The delay line holds each request for tWL minus 3 cycles,
with the half, the line and a valid bit in each of its 12 stages. A data FIFO for back-to-back writes would need about eight
256-bit entries per pseudo-channel, which is about 4,000 flops for the
block.

Because the data is read late, a WR counts as gone out only when its data
has been read from the tile. The descriptor therefore ends, and gives up its
tile half, only after the macro read for its last WR, so that a fill of that
half cannot overwrite data that is still to be sent.

**Ownership judged at the point of writing.** The plan judged ownership on
clk_noc during the address decode. Ownership changes on clk_dfi when a
descriptor starts, so a beat judged free on clk_noc could land after the
start and overwrite operands in use. Fill beats and host result reads are now
judged inside the channel, in the fence unit that also starts descriptors,
and the verdict is returned to the intake. A descriptor start and a fill
beat are then ordered at one place.

Changes made in the RTL
-----------------------

Four more changes came up while the RTL was written. *Design review* lists
each with its failing case as RC-1 to RC-4.

* Window counters per pseudo-channel instead of per bank (RC-1), as
  described under Tracker and issue decision.
* The exit and the grant wait for the last sequencer read burst (RC-2), so
  the scheduler never receives sequencer read data.
* A read beat that waits for RREADY when the clk_noc side sees rst_dfi_n
  turns into SLVERR with zero data (RC-3). Its payload changes while RVALID
  is high, which AXI otherwise forbids, because no beat handed over after
  the reset may be OKAY.
* An APB transfer that starts just after rst_dfi_n ends is held for up to
  two pclk cycles instead of being refused (RC-4).

Two later changes came from placed timing and leave the ports exactly as they
were. The worst placed paths of the first runs started at the late inputs
RREADY (about 300 register loads) and ``sch_pN_fence_ack`` (eight gate levels
into the fence row register). The read data now leaves through a two-slot
buffer, and the fence handshake inputs only select between precomputed next
states, as described under Timing budgets. The fence module was proved equal
to its earlier form, and the read path was compared with it cycle by cycle in
a side-by-side bench.

Two changes came from global routing (LC-1). In run R1 the routes over the
pseudo-channel 0 columns overflowed on M6. Each tile half now has one read
register after a 2:1 select of its two macros, with the same cycle timing
and the same ports, so at most 256 read bits leave each column. This took
about 260 nets off the column of tile half A and was proved equal to the
earlier form. Over the inner column most of the crossing nets are fill data,
read responses and the pseudo-channel's own pins, so those pins were moved
over the logic slab (see Pins by edge).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 18 30 7 14 20

   * - role
     - macro
     - instance
     - count
     - size (um)
     - clocks
   * - descriptor queue, one per pseudo-channel
     - fakeregfile_64x64
     - ``u_intake/u_queue0``, ``u_queue1``
     - 2
     - 8.36 x 28.0
     - wclk clk_noc, rclk clk_dfi
   * - microkernel store
     - fakeram7_64x256
     - ``u_pcN/u_fetch/u_store``
     - 2
     - 33.25 x 46.8
     - clk_dfi
   * - row list
     - fakeram7_256x32
     - ``u_pcN/u_expand/u_rowlist``
     - 2
     - 8.36 x 42.0
     - clk_dfi
   * - tile buffer, halves A and B
     - fakeram7_64x256
     - ``u_pcN/u_tile/u_tile_a0``, ``a1``, ``b0``, ``b1``
     - 8
     - 33.25 x 46.8
     - clk_dfi
   * - result buffer, two 32-line halves
     - fakeram7_64x256
     - ``u_pcN/u_tile/u_result``
     - 2
     - 33.25 x 46.8
     - clk_dfi

The 16 macros cover 19,844 um2 (twelve 64x256 at 1,556 um2, two 256x32 at
351 um2 and two 64x64 at 234 um2). Each macro sits behind a wrapper
(``pseq_sram_64x256``, ``pseq_sram_256x32``, ``pseq_rf_64x64``), and the macro
inside each wrapper is ``u_macro``. Simulation uses our own behavioural models
in ``sim/``, because the kit's models are stubs or have other ports.

The kit gives the macros in a typical view only. Figures that rest on them
are estimates, and timing carries a 10% derate on the macros.

Clocks, resets and modes
------------------------

========  ==========  ===========================  ================================
clock     period      setup / hold uncertainty     entry
========  ==========  ===========================  ================================
clk_dfi   1.176 ns    35 / 8 ps                    middle of the south edge
clk_noc   1.000 ns    30 / 8 ps                    west end, asynchronous
pclk      10 ns       300 / 8 ps                   west end, asynchronous to both
========  ==========  ===========================  ================================

The block has two modes, ``func`` and ``shift``. In ``shift`` all three clock
ports carry 100 MHz clocks under the same names, with ``test_mode`` and
``scan_en`` held at 1. The shift constraints hold ``test_mode`` by case
analysis and time ``scan_en`` as a tester input, so that the clock passes
every gate in STA as it does on the die. Scan is mux-D with the kit's SDFH
flops, which have no asynchronous reset. All registers except the reset
synchronizers therefore reset synchronously, and registers that need no
reset have none. No scan chain mixes clocks.

Clock gates
~~~~~~~~~~~

Each clock gate is the kit's ICG behind the wrapper ``pseq_clock_gate``,
with the test enable on ``scan_en`` so that shift clocks pass all gates. On
clk_dfi there are seven regional gates, all in the top level, and no other.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - gate
     - region
     - enabled while
   * - ``u_cg_intake``
     - clk_dfi side of the intake and the clock entry
     - a crossing holds an entry, a descriptor waits at a queue head, or a
       fill beat, verdict or result read is on its way
   * - ``u_cg_pcN_fetch``
     - fetch and expansion, and the program copy of the fill beat
     - the fence is not released, a descriptor runs, or a store or row-list
       write is on its way, from the intake's output register on
   * - ``u_cg_pcN_tracker``
     - tracker
     - the fence is not released, a command is in the north capture or DFI
       output register, or a window is still running
   * - ``u_cg_pcN_tile``
     - tile path, and the two tile copies of the fill beat
     - the fence is not released, a descriptor runs, a tile or result access
       is on its way (a tile write from the intake's output register on), or
       a read is being recorded or is returning

The tracker region must see all normal commands, because the sequencer times
its commands against them. Each enable is computed a cycle ahead in a flop
clocked from a balanced leaf of the ungated tree, so that it counts in the
skew like any other flop. The flop drives the gate's enable pin through an
inverter alone, since the scan flop has only QN. Each enable flop is set
while its domain's reset or any synchronized peer reset is asserted, because
synchronous resets and flushes need clock edges. A gated region therefore
sees a reset from its second edge on, which the minimum reset length allows
for.

The following stay on the ungated clk_dfi:

* the pass-through registers (north capture and DFI output) and the decoded
  copy of the DFI output register,
* the read-data capture, which is a DFI register and must sample every
  cycle,
* the fence unit with its ownership stage, except the three copies of the
  fill beat, and the merge unit,
* the owner queue and the result-line bookkeeping of the tile path,
* the register file, the gate-enable flops and the reset synchronizers,
* the clk_dfi-side pointer synchronizers with the empty and level flags of
  every crossing.

The last group drives the enable of ``u_cg_intake``, because an idle intake
behind a closed gate would not see a new push.

On clk_noc, gates from the same wrapper sit on the fill FIFO entries, the push
register and the two slots of the AXI read-data buffer, each enabled by its
write enable or by its reset scrub.

Crossings
~~~~~~~~~

Between clk_noc and clk_dfi there are four Gray-pointer FIFOs and the two
descriptor queue macros with their own Gray pointers.

===========================  =======  =======  ================
FIFO                         from     to       entries
===========================  =======  =======  ================
fill beats with destination  clk_noc  clk_dfi  ``FIFO_ENTRIES``
fill verdicts                clk_dfi  clk_noc  16
result read requests         clk_noc  clk_dfi  ``FIFO_ENTRIES``
result read data             clk_dfi  clk_noc  ``FIFO_ENTRIES``
===========================  =======  =======  ================

Verdicts stay counted from the fill pop until clk_noc has read them, about 13
clk_dfi cycles, so the verdict FIFO is deeper than that. The result read data
FIFO moves its head into an output register on clk_noc, gated by its load,
whenever that register is empty or being read. The 257-bit read select then
ends in a register beside the storage, wherever placement puts it, and the
AXI read slots load from a plain register. In runs R4 and R5 the select
reached the slots over about 200 um and set the worst setup path
(-145 ps). A result beat takes one clk_noc cycle longer to reach the slots,
and the FIFO's level does not count the output register. Between pclk and
clk_dfi there is the register handshake. Synchronizers are ``pseq_sync``
instances with two stages.

A FIFO of N entries (N from 2 to 6) counts its pointers over 2N states. To
keep one bit of change at the wrap for any N, the pointer runs along the
middle 2N codes of the reflected Gray code whose length is the next power of
two. That code is symmetric, so its two middle-window ends differ only in the
top bit. For N = 6 the pointer uses codes 2 to 13 of the 4-bit code (0011 to
1011). A plain count modulo 12 would step from 1110 to 0000 at the wrap, and
a synchronizer sampling during that step could read 5 entries where there is
1.

Resets
~~~~~~

Each domain has its own reset port (``rst_dfi_n``, ``rst_noc_n``,
``rst_apb_n``) and synchronizer (``u_rst_dfi``, ``u_rst_noc``, ``u_rst_apb``),
asserted asynchronously and released after two edges of its clock. In test
mode the synchronizer is bypassed so that the tester controls the reset.

The synchronized rst_dfi_n passes into clk_noc and pclk, and the synchronized
rst_noc_n and rst_apb_n pass into clk_dfi, each through ``pseq_sync``. pclk
and clk_noc share no crossing, so their resets are not passed between them.
The peer side flushes its half of each crossing and holds its ports not ready
until both sides are out of reset. What each reset does at the ports is given
in *Interface*, section "Resets". Inside the block:

* rst_dfi_n clears the sequencer, the registers and the clk_dfi side of the
  host ports. Tracker counters load their register values and the fence comes
  out released. The pass-through registers keep running because they have no
  reset. On clk_noc a read beat not yet handed over, in either buffer slot,
  becomes SLVERR (RC-3), and
  on pclk a transfer is held or ended as described under Registers.
* rst_noc_n clears the AXI slave and the clk_noc side of the crossings. The
  clk_dfi side flushes its half and stays flushed until the beats and reads
  that had already left the FIFOs are answered, so that no late answer lands
  in a fresh crossing. A running descriptor goes on to its end.
* rst_apb_n clears the APB slave. The registers keep their values, because
  they live on clk_dfi.

Each pseudo-channel takes the synchronized rst_dfi_n and the peer resets
through a register of its own (``u_reset_stage``), placed with its units, so
that the synchronizer at the west end drives one flop per pseudo-channel and
not some 5,000 synchronous resets across the strip. The units of a
pseudo-channel therefore enter and leave reset one clk_dfi cycle after the
intake, the register file and the clock entry. The issue decision, the fence
outputs and the PIM write data still stop on the synchronizer's own output,
so the ports see the reset from its first edge as *Interface* states. At the
release a pseudo-channel cannot miss a transfer, because a fill beat, a
result read or a descriptor reaches it only after the intake has seen both
sides out of reset, two synchronizer stages later.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay asserted until each peer domain has applied it and the
peer's flushed crossing state has reached the source domain's synchronizers.
Otherwise the source side leaves reset first and reads a stale pointer or
toggle from the peer (an idle intake replaying old beats is the case behind
DR-08). The release of the source synchronizer takes two more edges of its
own clock, which we do not count. Each chain below allows one first-stage
sample lost to metastability, which costs one more cycle of the sampling
clock.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - reset
     - longest chain
     - ns
   * - rst_dfi_n
     - pclk synchronizer, up to one cycle to the first stage and one to the
       second (20 ns), the APB side clears its toggle at the next edge
       (10 ns), and the cleared toggle reaches the clk_dfi synchronizer
       (about 1 ns). The lost sample adds 10 ns.
     - about 41
   * - rst_noc_n
     - clk_dfi synchronizer (2.4 ns), the gate-enable flop and the edge on
       which the gated intake flushes (2.4 ns), and the flushed pointers
       reach the clk_noc synchronizers (about 1 ns). The lost sample adds
       1.2 ns.
     - about 7
   * - rst_apb_n
     - clk_dfi synchronizer, after which the clk_dfi side clears its
       acknowledge. The pclk side samples it during its own release.
     - about 2.4

A pseudo-channel's reset stage and the gate-enable flop after it add two
clk_dfi cycles (2.4 ns) before its gated regions see a reset edge, which
lies inside every chain above. The longest chain is rst_dfi_n through the
APB side, about 41 ns, or 30 ns without a lost sample. The specification's
80 ns covers it with about 39 ns to spare. This is a derivation. The bench
holds every reset for 80 ns or longer, so no run tries a shorter one.

Ports after a reset
~~~~~~~~~~~~~~~~~~~

The bounds of *Interface*, section "Resets", count from the later release
and allow one lost first-stage sample in each synchronizer.

* AWREADY and ARREADY need the clk_noc synchronizer released and the clk_noc
  view of rst_dfi_n clear, and follow both without a register. After
  rst_noc_n the synchronizer takes at most three clk_noc edges. After
  rst_dfi_n its own synchronizer takes at most three clk_dfi edges (3.5 ns)
  and the clk_noc view three clk_noc edges more, 7 clk_noc cycles in all.
* PREADY. After rst_apb_n the pclk synchronizer takes at most three edges.
  The waiting transfer sends its request toggle on the next edge, and PREADY
  is set three edges later (the three wait states), 7 pclk cycles in all.
  After rst_dfi_n the pclk view clears at most four pclk edges after the
  release (3.5 ns, then three edges). A transfer that still sees the reset
  is either answered with PSLVERR within that time or sends its toggle on
  the fifth edge, and PREADY is set by the eighth.

These are derivations. The bench checks an access in the first cycle after
each reset ends, but not these bounds.

Floorplan
---------

The outline is a strip at 4.5:1 with its long edges east-west, matching the
PHY's channel pitch. The starting utilization counts cells, taps and macros
over the core:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - standard cells, about 50,000 at about 0.14 um2
     - about 7,000 um2
   * - macros
     - 19,844 um2
   * - core at 54% utilization
     - about 49,700 um2
   * - core at 4.5:1
     - about 473 x 105 um

The core was recomputed from the synthesized cell area of each run until RTL
freeze. For the RTL of commit d079742 (run R1) 54% gave a core of
495.612 x 106.920 um. The tile read change (LC-1) took about 1,000 flops
out, and for the final RTL 54% gives a core of 490.914 x 105.840 um and a
die of 495.234 x 110.160 um, 4.50:1, with the scan flops counted at their
own area (28,032 um2 of cells, taps and macros). The RTL is ready to freeze
at that point, and the flow fixes the core to this size
(``PSEQ_CORE_SIZE``). Runs R1 to R3 ran on the earlier core. A later RTL change needs a reason from a report, a
review or a failing test. Hold buffers on the 3,536 macro inputs and on the scan
links, and the clock tree, are added after placement, and we expect the final
utilization near 65%.

Macros stand in columns of two, one flush with the north core edge and one
flush with the south edge, so that no thin strip of rows is left between a
macro and the core edge. Two 46.8 um macros in a 105 um core leave a channel
of about 11 um across the middle of each column. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - x (um)
     - region
   * - 0 to 45
     - intake, with the two descriptor queue macros and the register file
       (0 to 35 since trial J)
   * - 45 to 175
     - pseudo-channel 0 columns C3, C2, C1, mirrored with pins facing east and
       a pin channel east of each macro, 13, 16 and 10 um wide since trial J
       (10 um each before)
   * - 175 to 237
     - pseudo-channel 0 logic, with its row-list macro, under its north and
       south pins
   * - 237
     - clk_dfi entry on the south edge
   * - 237 to 300
     - pseudo-channel 1 logic, with its row-list macro
   * - 300 to 473
     - pseudo-channel 1 columns C1, C2, C3, pins facing west

C1 holds the microkernel store (north) and the result buffer (south, next to
the read-data pins). C2 holds tile half A (``a0`` north, ``a1`` south) and C3
holds half B. A column with its pin channel is about 43 um wide, so the three
columns of pseudo-channel 1 leave about 43 um of its region for logic and
buffers. The fakeram pins are all on one edge, on M4, and that edge needs
room for about five hold buffers per input.

The pin channels of pseudo-channel 0's tile halves hold more than pins. The
one beside half A holds the half's read register, its selects, the OR of
the two halves and the half's fill copy, about 420 um2 of cells with the
hold buffers of its macro inputs, which filled a 10 um channel to about half
and overflowed global routing there (trial H). At 16 um beside half A and
13 um beside half B the channels are under a third full, and the intake
gives up the 9 um (its cells then fill about 42% of its region, against 33%
in run R5).

East-west wires over the columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories block M1 to M4, and M5 and M7 run north-south, so every wire that
crosses a memory column east-west runs on M6 over the memories or through
the column's middle channel. Two 46.8 um memories give 1,462 M6 tracks at
0.064 um. The M6 straps (0.160 um, two in every 5.4 um) take about 7% of
them, which leaves about 1,360. The middle channel, 12.2 um high, adds about
190 M6, 250 M4 and 340 M2 tracks, shared with the cells and buffers placed
there. The columns of pseudo-channel 0 carry the buses between the intake at
the west end and the rest of the strip as well as their own:

==============================================================  ==========  =========  ====  ====  ====
bus                                                             bits        direction  C3    C2    C1
==============================================================  ==========  =========  ====  ====  ====
fill beat, clock entry register to the fill copies and PC1      256         east       yes   yes   yes
result read data, clock entry register to the response FIFO     256         west       yes   yes   yes
half B read register to the OR beside half A                    256         east             yes
column word, OR to the merge                                    256         east                   yes
descriptors, control, APB read data, scan                       about 200   both       yes   yes   yes
total                                                                                  710   970   970
==============================================================  ==========  =========  ====  ====  ====

Every column then needs at most about 71% of the M6 tracks over its
memories, with the middle channel in reserve. Two choices keep it there. The
read registers of each half, the cells that feed only one of them, the OR
and the fill copies are placed by ``flow/register_place.tcl`` in the pin
channels of their own columns, and the fill stage keeps one copy of the beat
for each destination. In run R5 the read registers of pseudo-channel 0
stood in its slab, so the 1,024 macro outputs crossed C1 and the 512 of
half B crossed C2 as well, and the single fill copy sent the beat back west
across C2. ``make column-crossings`` counts the nets with pins on both sides
of each column on the placed database:

=======================  ======  ======  ======
placed database          C3      C2      C1
=======================  ======  ======  ======
run R5                   766     1,536   1,529
trial H                  765     1,101   1,176
=======================  ======  ======  ======

Pins by edge
~~~~~~~~~~~~

Pin counts follow from the port tables in *Interface*.

=====  ========================================================  =====  ==========
edge   ports                                                     pins   mean pitch
=====  ========================================================  =====  ==========
south  ``dfi_`` (pseudo-channel 0 on the west half), clk_dfi     1,173  0.13 um
north  ``sch_``, ``fence_`` (pseudo-channel 0 on the west half)  664    0.21 um
west   ``axi_``, ``apb_``, clk_noc, pclk, resets, test and scan  794    0.13 um
east   none                                                      0
=====  ========================================================  =====  ==========

The west edge is the densest, at under three M4 tracks per pin on average.
The pin order is written by our own script from a committed pin list. Each
pseudo-channel's south and north pins stand over its logic slab, between the
inner memory column and the middle of the edge (x from 175 to 250 um for
pseudo-channel 0 and from 250 to 325 um for pseudo-channel 1), at about
0.13 um on the south edge and 0.21 um on the north edge. Over a memory column
only M6 runs east-west, and in run R1 the pins of pseudo-channel 0 reached
over its inner column, so their wires added to the column's overflow.

Fill path
~~~~~~~~~

The fill path runs from the intake at the west edge to column C3 of
pseudo-channel 1 at the far east end, about 430 um. It has clk_dfi pipeline
registers at the intake exit (x about 45), at the clock entry (``u_entry``,
which placement puts beside the intake) and in the fill stage of each
channel's ownership unit, so no segment is longer than about 200 um. Verdicts
return through the same stages.

The fill stage keeps three copies of the beat, one for each tile half and one
for the microkernel store and the row list, each loaded only by a beat for
its destination. The copies run on the gated clock of the region that reads
them (tile or fetch). A region's enable flop opens its gate one edge after
its work term, so the fill part of that term starts from the beat in the
intake's output register, two registers ahead of the copy. The tile copies stand in the pin channels of their own
columns, placed by ``flow/register_place.tcl``, so the bus from the clock
entry passes each column once on its way east. With one copy, the beat
crossed the half-A column a second time on its way back to half B, 256 nets
more on M6 over that column.

Clocking
--------

The clk_dfi tree is built by our own script, and the tree builder only
builds clk_noc and pclk (``flow/cts_prepare.tcl``, ``flow/clock_trunk.tcl``).
Every flop and memory clock pin on clk_dfi sees the same chain of cells:

#. the entry buffer at the pin, in the middle of the south edge,
#. the root on the middle channel at the centre of the strip,
#. a head at the centre of each half (x about 126 and 374 um),
#. a node at the centre of each quarter,
#. a tap at the centre of each of 16 windows, 31 um wide,
#. a branch of at most six leaves,
#. a leaf of at most 28 flops within 18 um, or one leaf for each memory
   clock pin.

Each region has its own copy of this trunk below its gate, so every tap lies
at the same wire length from the root. A gate stands at the lowest place
(head, node or tap) whose span holds its whole region, and feed buffers take
the places above it. The tile gates and the intake gate are heads, the fetch
gates nodes and the tracker gates taps. The ungated registers have a free
trunk of the same shape. The enable flops stay with the logic that feeds
them. A flop moved beside its gate missed setup from that logic by up to
44 ps (trial D), while the enable path itself keeps most of a cycle, since it
launches on a leaf and ends at the gate's latch behind its head.

The trunk nets, from the entry down to the taps and the gates' outputs, are
routed on M6 and M7 at twice the width and spacing (rule ``pseq_trunk``), and
every clock net above the leaves is held to M6 and M7. At 12 ohm/um on M6
against about 40 ohm/um on M2 and M3, the root reaches both heads, about
123 um away, without the repeater that runs R1 to R5 had between them.

The windows hold very different numbers of registers, so after the tree a
trim resizes its buffers level by level (BUFx4 to BUFx24) toward the sink at
the 95th percentile of arrival, which speeds the latest subtrees as well as
slowing early ones, and pads a subtree that stays early
(``flow/clock_trim.tcl``). It also resizes any buffer whose output slew,
fitted from the slow corner's tables, is over 42 ps, because the routed
leaf adds up to 16 ps at its sinks (run R9) against the clock slew limit
of 60 ps. Leaf nets route on M2 and M3, at about 40 ohm/um, which the
placement estimate does not see. At the typical corner on extracted
parasitics, the sinks of leaves of 32 to 40 flops come up to 46 ps above
their driver's slew, and those of smaller leaves at most 9 ps above, so
leaves hold at most 28 flops within 18 um. The trim balances for a clock
wire halfway between the platform's estimate and M5, so that the skew holds
under both. Repair at both corners then estimates
clock wires on M5.

On the routed database the final stage takes the last few ps of skew
without touching a wire (``flow/clock_vt_trim.tcl``). In a session of the
slow corner with extracted parasitics, each leaf buffer whose sinks start
more than 76 ps before the latest sink is swapped from SLVT to RVT, or to
LVT, of the same size, which has the same footprint and pins. A swap is kept
only if it moves its earliest sink later, leaves the latest sink where it
was, keeps the slew at its sinks at 64 ps or less at the slow corner, and
costs no setup, and no hold either unless hold at the slow corner stays
above 15 ps, since hold binds at the fast corner, which the last session
guards. A branch whose leaves are RVT, or stayed SLVT for their slew, and
still early is then swapped on the same terms. The same session also takes
the last few ps of setup. While the worst setup slack on extracted
parasitics is under 3 ps, the logic cells of the worst path are swapped
from RVT or LVT to SLVT of the same size, one path at a time, as long as
each round gains and hold holds. Last, the driver of every pin within 5% of
the 320 ps data slew limit is swapped one Vt faster. A session at the
typical corner, where sign-off reads the clock slew of 60 ps, puts back any
swapped leaf or branch above a clk_dfi clock pin over 57 ps. A session at
the fast corner applies all swaps and stops the flow if hold there falls by
more than 0.5 ps or below zero.

Trunk buffers, tree buffers and the gates are SLVT, and flops stay RVT. The
plan's budget was:

======================================================  ======
part                                                    budget
======================================================  ======
trunk, about 290 um from the entry to the farthest tap  120 ps
regional gate                                           35 ps
local tree to flops and macro clock pins                110 ps
insertion                                               265 ps
specification's insertion limit                         350 ps
skew over flops and macro clock pins                    80 ps
======================================================  ======

RVT clock buffers are about one and a half times slower than SLVT at the
slow corner, so the same tree in RVT would take about 395 ps and would not
fit. The trees that the tree builder made below our trunk (runs T1 to R2)
came out at 445 to 530 ps and 175 to 259 ps of skew at the slow corner,
because it buffered the trunk again and padded every branch to its slowest
one. The figures of the current layout are in the README.

The memory clock pins on clk_noc are taken off the clock nets before the
tree is built. Afterwards each gets a leaf buffer of its own beside the pin,
driven from the net above the nearest leaf of its branch
(``flow/cts_finish.tcl``). The clk_dfi memory pins have leaves of their own
in the clk_dfi tree. Hold repair after the tree added 507 buffers in run R1
with memory leaves, against 6,988 in run T1, where the memories hung on
existing leaves.

The tree builder balances clk_noc on its own estimate, and a leaf that it
hangs far from a shared branch comes late once the slew of the branch net is
seen. In run R10 two leaves of the response crossing's read side stood about
145 um from a branch that drove eight more loads, and one of their registers
came 56.4 ps after the mean of the clk_noc port registers at SS, against the
limit of 50 ps. After the tree, each clk_noc leaf whose registers come more
than 15 ps after the domain's mean, on placement estimates with clock wires
on M5, therefore moves to a driver of its own, a BUFx12f at its branch fed
from the net above (``flow/clock_late_leaves.tcl``). The level count stays,
and the long wire gets a driver with nothing else on it. Registers more than
40 um from their clock driver on clk_noc or pclk get a buffer of their own
beside them (``flow/clock_far_sinks.tcl``), which keeps their clock slew
under the limit. The global router keeps a clock net on M6 and M7 only while
no register is on it, so a register that the tree builder hangs on a net
beside its buffers moves to a leaf buffer of its own
(``flow/clock_branch_sinks.tcl``), since such a branch would otherwise run
on M2 to M4 and reach about 60 ps at TT. A pclk leaf net of more
than 12 loads is split, its farther half moving to a copy of the driver at
that half's centre (``flow/clock_heavy_leaves.tcl``), because a net of 20
register-file flops on the list's strongest buffer reached 63.7 ps at TT in
runs R11 and R12.

The gate's clock pin sits at the head of its branch, ahead of the leaves. The
enable path from a leaf flop to the ICG latch therefore keeps most of a
cycle, and it meets setup with no exception (``make clock-report`` lists each
gate's enable slack).

Power grid
----------

The grid uses M1 and M2 rails, straps on M5 to M7, and M8 and M9 for power
only. Signals stay on M1 to M7, routed from M2. The macros' supply pins on M4
are reached by M5 straps.

Static IR drop is judged against bumps at a 50 um pitch for each rail, not
against each top strap, with 1.5 mW for each 64x256 macro and 0.5 mW for
each smaller one (20 mW of macro power in all). The specification's limit of
3% per rail applies to this block alone. The drop in the chip's grid comes on
top of it.

Timing budgets
--------------

Setup is closed at the slow corner, SS at 0.63 V and 100 C, with 5% OCV on
cells and nets and the 10% derate on the macros. Hold is closed at the slow
and fast corners, in both modes. Synthesis targets 1.176 ns with scan flops,
gates and uncertainty included.

Port budgets count from the mean clock arrival at the block's registers. The
part left inside the block is the period less the outside budget and the
setup uncertainty. OCV and the register's setup still come out of it.

========================  =======  =========  ============
ports                     clock    outside    inside
========================  =======  =========  ============
``dfi_`` outputs          clk_dfi  470 ps     671 ps
``dfi_`` read data in     clk_dfi  470 ps     671 ps
``sch_`` inputs           clk_dfi  590 ps     551 ps
``fence_`` outputs        clk_dfi  530 ps     611 ps
``axi_`` in and out       clk_noc  450 ps     520 ps
``apb_`` in and out       pclk     5 ns       4.7 ns
========================  =======  =========  ============

Each port is therefore registered next to its pin, with at most a buffer
and a few gates between pin and flop.

Inside the block the long paths are cut in RTL before placement:

* The issue decision reads registers only. It drives the DFI output register,
  its 13-flop decoded copy, the five permit registers and the candidate
  takes, and its target is about 14 gate levels.
* The fill path has the registers listed under Floorplan.
* Each macro output is registered in its column's pin channel (the two tile
  macros of a half after a 2:1 select). At the slow corner with
  derate a macro's clock-to-output is about 240 ps and its setup about 55 ps.
* The gate enables are registered and have the 800 ps derived under
  Clocking.
* The fence takes ``sch_pN_fence_ack`` and ``sch_pN_yield_req`` only as
  selects. The next value of every register they feed is formed from
  registered state for each of their four levels, and ``pseq_fence_select``,
  which synthesis keeps as a module of its own, picks one. The acknowledge
  reaches a flop through one AND-OR gate and the reset gate, and the yield
  request through two AND-OR gates and the reset gate.
* The AXI read data leaves through the two-slot buffer described under
  Intake, so RREADY, which arrives 450 ps into the clk_noc cycle, loads four
  flops.

The flow repairs timing after the tree on placement parasitics and again
after global routing on global-route parasitics. The last misses are
repaired by an ECO on the routed database (``flow/eco.tcl``), which runs in
every flow as the hook ahead of fill, so the final report, the GDS, the
views and sign-off all read its database. The ECO extracts parasitics and
trims the clk_dfi tree again on the extracted clock nets. It gives each
``scan_out`` port whose net also feeds logic a buffer of its own, repairs
slew, capacitance and fanout, then setup and hold at both corners with
margins of 2 ps and 10 ps. It places the new and resized cells with every
other cell locked, and routes again only the nets whose pins or cells
changed. A net on which the resizer stops with RSZ-0074 (a global route
that reaches only some of its pins, seen in run R4) is kept as it is, and
the repair starts again. In run R5, with overflow left by global routing,
the incremental global route of the ECO did not end within 25 minutes
(``runs/r5.rst``). Since run R7 global routing ends with zero overflow.

Power
-----

With no traffic and the regional gates closed, standard-cell power must be at
most the specification's limit of 18% of its full-load figure. We estimated
the share from a flop count before any layout, and then measured it on the
netlist of run R1.

Elaborating the RTL with yosys, with memories mapped to flops and the macros
left out, gives about 12,800 flops. Per pseudo-channel these stay on the
ungated clk_dfi:

====================================================  =====
group                                                 flops
====================================================  =====
north capture register with its slot and class flags  344
DFI output register                                   328
decoded copy of the DFI output register               13
fence unit                                            186
ownership stage, of which the fill stage is 266       284
read-data capture                                     258
owner queue and result-line bookkeeping               63
total per pseudo-channel                              1,476
====================================================  =====

The gated units of a pseudo-channel (fetch, expansion, tracker and tile path)
hold another 1,155 flops, which are not in this total. This count was taken
before any layout, with one copy of the fill beat. Since trial G the fill
stage holds three copies, 768 flops in place of 256 (*Floorplan*, "Fill
path"), and since run R11 the copies run on the gated tile and fetch clocks,
so the ungated part of the ownership stage is 28 flops and the ungated
total per pseudo-channel about 1,220. R11's tree has 2,730 sinks on the free
clk_dfi trunk, against 4,266 in R10.

With the register file, the synchronizers, the queue levels and the intake
gate-enable flop at the top level, about 3,240 flops run on the ungated
clk_dfi. Another 380 run on clk_noc and pclk without a gate (AXI control,
crossing pointers, synchronizers and the APB side).

In the load window of the workload run the intake gate and the clk_noc gates
are mostly closed, so about 9,300 flops are clocked, and the 3,620
free-running flops are about 39% of them. If clock pins and the clock tree
were all of the power, idle would come near 39% of full load. Idle falls to
18% only if data switching at full load, mostly in the pass-through, tile and
write-data paths, is at least about 1.2 times the clock power of the clocked
flops (0.39 / 0.18 minus 1). Leakage adds the same to both figures and raises
the share. We therefore expected the idle share near the limit, with little
headroom and a real chance of exceeding it.

``make power-idle`` runs the workload on the gate-level netlist, with cell
models generated at build time from the kit's Liberty, and computes
standard-cell power at the typical corner over the bench's idle and load
windows, with the macros left out. On the netlist of run R1 after the clock
tree, with placement parasitics, idle reads 10.94 mW against 27.90 mW at full
load, 39.2%, with every pin annotated. Sequential and clock-tree power make
up most of the idle figure: the pass-through, DFI, read-capture and
synchronizer flops and the trunk run at every edge, as the clock plan
requires. The data switching at full load is far less than the 1.2 times
the clock power that the limit needs, so the limit is not met, and the miss
stands in ``signoff/pending``. Meeting it needs a change of the plan that
the design review must see first, such as gating the read-capture and
pass-through registers of a pseudo-channel that carries no traffic.

Since run R11 the three copies of the fill beat run on the tile and fetch
clocks, which takes 1,536 flops off the ungated tree. In R11 idle fell from
8.242 to 5.739 mW and full load from 18.735 to 17.945 mW, so the share fell
from 44.0% (R10) to 32.0%. The copies still run at full load, because the
tile and fetch gates are open while tiles stream. The merge units with
their leaves and their share of the free trunk come to about 15% of full
load, and the clk_noc tree with the AXI front end to about 5% more
(``runs/r11.rst``), so the limit stays out of reach while the clk_noc side
runs free.

Leakage is held down by the Vt plan. Synthesis uses RVT only, and LVT and
SLVT are used by repair and by the clock tree. SLVT must stay under the
specification's limit of 32% of cells.

Size
----

The specification estimates about 50,000 cells as placed. The parameter
that moves the count most is the entry count of the clk_noc crossing FIFOs,
``FIFO_ENTRIES``, from 2 to 6. The first flow runs, flat, with
``FIFO_ENTRIES`` at 4 gave 48,709 to 48,934 cells. The netlists of runs
R7, R9 and R10, hierarchical and with the closure changes, measure:

==========================================================  ======  ======  ======
stage (``FIFO_ENTRIES`` at 4)                               R7      R9      R10
==========================================================  ======  ======  ======
synthesis, the sign-off command's count                     57,554  57,554  57,554
placed, logic cells without taps                            60,187  n/a     n/a
after the tree, hold repair and routing                     77,302  67,185  67,779
==========================================================  ======  ======  ======

R9 and R10 have the same synthesized netlist as R7, and their placed counts
were not reported. R10 has 80 more clk_dfi leaves than R9 and 263 slew
buffers from the repair after global routing. The planned size is therefore about 60,000 cells as placed, 20%
over the specification's estimate. Hold repair adds cells after the tree,
most of them at the memory inputs, and with the kit's HB delay cells allowed
it adds about 10,000 fewer than with buffers alone (R7 against R9).
``FIFO_ENTRIES`` stays at 4, because 2 entries would save only a few percent
of the cells and would halve the fill rate.

The depth also sets the fill rate, because an entry can be written again only
after its read has crossed back to the writer:

=========================================================  ========  =======
step                                                       clock     ns
=========================================================  ========  =======
write pointer reaches the first read-side stage (at most)  clk_dfi   1.18
second stage, entry visible to the reader                  clk_dfi   1.18
entry read, read pointer advances                          clk_dfi   1.18
read pointer reaches the first write-side stage (at most)  clk_noc   1.00
second stage, full flag clears                             clk_noc   1.00
next write into the freed entry                            clk_noc   1.00
round trip                                                           6.53
=========================================================  ========  =======

The round trip is at most 5.6 clk_dfi cycles, and a FIFO of N entries moves
N beats per round trip. That bounds the rate from below at 2 / 5.6, about
0.36 beats per clk_dfi cycle, for 2 entries and about 0.72 for 4, while 6
entries sustain one beat per cycle. The first steps usually take less than a
full cycle, so the measured rates are higher than the bound:

=======  =======================  ===========================  =============
entries  bound (beats per cycle)  unit test, 220 words         96-beat burst
=======  =======================  ===========================  =============
2        0.36                     529 cycles (0.42 per cycle)  231 cycles
4        0.72                     267 cycles (0.82 per cycle)  116 cycles
6        1                        220 cycles (1.0 per cycle)   96 cycles
=======  =======================  ===========================  =============

Cycles are clk_dfi cycles. The unit test is the crossing FIFO test of
``make unit`` at the block's clock periods. The 96-beat figures come from a
separate simulation of the fill crossing that is not kept in the repository.
At 4 entries a 128-line tile half fills in about 156 clk_dfi cycles instead
of 128.

Verification
------------

This specification and a cycle-level Python model came before the RTL. The
top-level testbench is self-checking and is written from the specification,
independently of the RTL.

* The bench contains a DFI protocol monitor that is active in all runs. It
  checks the pass-through, each window of each sequencer command against all
  earlier commands on its pseudo-channel (normal ones included), the merge
  rules, write-data timing and content, the owner of each read burst, and the
  fence order.
* The workload run streams a full tile on both pseudo-channels at once and
  prints ``FIGURE column_rate_pct N``. The figure is the share of cycles in
  which both pseudo-channels issue a column write with its 256 bits, taken
  over the window in which both stream a full tile, from the later first
  column to the earlier last column. A window shorter than 120 of the tile's
  128 cycles fails the run. The specification's goal for the figure is 100.
  The same run leaves an idle window of 220 clk_dfi cycles before the load,
  which gives the idle and full-load activity for power.
* Two Murphi models came before the fence and tracker RTL (``model/fence.m``
  and ``model/issue.m``, run by ``make model``). One covers the fence
  messages between the scheduler, the sequencer and the DRAM mode. The other
  steps the issue pipeline cycle by cycle with its bypass, and keeps the
  pipeline of the first plan as a switch so that its counterexample stays
  visible. Their sizes, what they leave out, the choices made in writing them
  and their results are in the protocol models note.
* The Python model in ``model/`` predicts the DFI outputs from what the bench
  wrote. With ``+trace`` the bench prints a trace, described in the trace
  format note, and ``python3 -m model.check_trace`` checks it independently of
  the bench. ``make test-trace`` does this for the workload and yield runs.
* The crossing FIFO has its own unit test (``tb/unit``, ``make unit``) at each
  depth from 2 to 6, and an assertion in ``pseq_cdc_fifo`` checks that each
  pointer step changes one bit.

Two more simulations run outside the bench:

* A short four-state simulation (``make xreset``) runs the RTL in Icarus with
  every register unknown. It applies the power-on reset of all three domains,
  and in three more cases one reset alone after it, each for 80 ns with all
  clocks running and idle inputs, and fails if any output is unknown after
  the power-on reset. ``make xreset-bad`` removes the reset of PREADY in a
  copy of ``pseq_csr.sv`` and passes only if the check fails.
* The scan shift simulation (``make scan-shift``) runs the final netlist in
  Icarus with ``test_mode`` and ``scan_en`` at 1 and all three clocks at
  100 MHz. It pushes a random stream through each of the 20 chains, measures
  each chain's length from the first bit that reaches ``scan_out``, and
  compares it with the stitching report. ``make scan-shift-bad`` takes one
  flop out of a chain in a copy of the netlist and passes only if the check
  fails for that chain.

Bench runs
~~~~~~~~~~

The run list is ``bench.plusargs`` in ``design.json``, one seed per run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - workload
     - idle window, then both pseudo-channels stream 128 columns, FIGURE
       column_rate_pct
   * - timing
     - the bypass case at tRRD, tRAS and tCCD of 3 with normal ACTs, tFAW,
       tRTW, REFAB and REFPB before the acknowledge, the first command after
       rst_dfi_n
   * - merge
     - normal writes in both phases during a PIM stream, normal reads between
       sequencer reads, FENCE_ERRORS
   * - fetch
     - first descriptor after reset, store line rewritten between
       descriptors, push without waiting, SETL, LOOP and NEXTROW, idle until
       the gates close and then a push, sequencer writes that read each of
       the four tile macros of both pseudo-channels, then a push during a
       write stream to the other tile half and to unused row-list entries,
       alone and right behind an empty descriptor (start_hold), and row-list
       beats right before and after a push (rows_before_push)
   * - results
     - three result descriptors with a slow host, halves used alternately,
       SLVERR and PSLVERR on the owned half, the limit of 32 outstanding reads,
       normal reads far beyond 32 with a read latency of 160 cycles, then
       single-beat and 8-beat reads of a FULL half sent back to back while
       the sequencer writes a result in every cycle (result_reads)
   * - yield
     - yields in a long descriptor, T_yield, the row reopened, yields during
       the exit, at a read latency of 40 cycles (``+rl=40``)
   * - errors
     - each SLVERR and PSLVERR case, a full queue, FENCE_ERRORS, yield
       requests held while sch_fence_ack is low, FENCE_ERRORS saturated by
       normal commands in every slot
   * - reset_dfi
     - rst_dfi_n in mid-read, mid-write burst and mid-APB transfer, traffic
       during the reset
   * - reset_each
     - each reset and combinations of them at 80 ns, from idle and in traffic
   * - reset_sweep
     - a reset swept over the cycles of an AXI burst and of an APB transfer
   * - reset_random
     - random resets under random traffic
   * - mixed
     - random descriptors, timing values, traffic and yields

Test plan
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - case
     - checked by
   * - each ``sch_`` input on ``dfi_`` two cycles later, also during resets
     - monitor in every run, reset_dfi
   * - the windows of each sequencer command, normal commands included
     - monitor in every run, trace check
   * - fence_grant within T_yield of the edge that samples
       ``sch_yield_req`` high, exactly
     - monitor in every run with a yield; the closest grant in the run list
       and seeds 1 to 20 of mixed and yield comes 8 cycles inside it
   * - no grant and no release while sequencer read data is owed
     - monitor in every run. A descriptor ends only after its read data, so
       only an exit for a yield in an RD stream can owe data, and at the
       default read latency of 10 cycles the windows after the last RD
       outlast that data. The yield run therefore has ``+rl=40``, and a grant
       that ignores the owed data fails it (in the run list it fails yield
       alone)
   * - both pseudo-channels stream a full tile, data against tile line and
       column
     - workload, column_rate_pct
   * - idle window with the gates closed
     - workload
   * - back-to-back activates with tRRD, tRAS and tCCD at 3 after normal
       activates
     - timing, issue model
   * - first sequencer command after rst_dfi_n waits out all windows
     - timing
   * - normal writes in each phase during a sequencer write stream
     - merge, monitor
   * - first descriptor after reset, and a rewrite of the buffered store line
       between two descriptors
     - fetch
   * - queued result descriptors with a slow host, read of the owned half
     - results
   * - the limit of 32 outstanding reads
     - results, monitor
   * - rst_dfi_n in mid-read, mid-write burst and mid-APB transfer
     - reset_dfi, reset_sweep
   * - normal traffic during rst_dfi_n
     - reset_dfi, monitor
   * - each reset alone in mid-traffic, and an access in the first cycle after
       it ends
     - reset_each, reset_sweep
   * - an APB transfer set up on the first pclk edge after rst_apb_n ends is
       taken one edge later than the same transfer after the reset
     - reset_each, reset_sweep
   * - resets at their minimum length, alone and together, from a random
       start with the gates closed
     - reset_each, reset_random, ``make xreset``
   * - idle until all gates close, then one push and one fill
     - fetch
   * - a read followed by a sequencer write within tRTW
     - timing, monitor
   * - a refresh just before the fence acknowledge
     - timing, monitor
   * - a yield in a long descriptor, grant within T_yield, row reopened before
       any column, nothing lost or repeated
     - yield, fence model, trace check
   * - a yield while the sequencer leaves
     - yield
   * - a push sent without waiting for the responses of earlier tile writes
     - fetch
   * - a push while the host streams writes to the other tile half or to
       unused row-list entries, ``fence_req`` and the first ACT each come no
       more than 12 cycles later, counted from the push's response, than
       without the stream, and ``fence_req`` varies by at most 3 cycles over
       the rounds without a stream
     - fetch (start_hold). Each push is made alone and right behind an
       empty descriptor. Alone, the 19-cycle entry after ``fence_req`` can
       hide a hold of the start in Next. Behind the empty descriptor the
       measured one starts in Next about 8 cycles after it, with no entry in
       front, so a start held back by more than 12 cycles fails. Row-list
       beats come at most once every 8 cycles and may miss the 2 cycles in
       which the head register reloads, so a hold set only there is met by
       the tile B stream alone
   * - reads of a FULL half while the sequencer writes a result in every
       cycle, each beat answered at most 34 cycles after the idle figures
       allow, and the written half checked line by line afterwards
     - results (result_reads), in rounds of eight single-beat reads and one
       8-beat burst. A beat is due at the later of its AR plus the idle
       latency and the answer before it plus the idle spacing. The read port
       takes one burst at a time and passes one beat to the tile about every
       4 cycles, so the longest wait reached is 28.1 cycles (17.0 for
       single-beat reads) and the last 3 cycles of the 31-cycle worst case
       are not exercised
   * - a row-list beat right behind a push of a descriptor that uses it
     - fetch (rows_before_push), 40 rounds per pseudo-channel; the push
       cannot be taken before the beat's verdict, so the ACT read comes
       about 17 cycles after the beat's last write and this case would pass
       without the expansion unit's wait
   * - a row-list beat sent 0 to 40 clk_noc cycles after a push, judged
       just before the start or refused, the descriptor's ACT read waiting
       behind the beat's writes
     - fetch (rows_before_push), three sweeps per pseudo-channel; the window
       is one or two delays wide at the 1.176 ns period, and the beat keeps
       the entry that the descriptor reads, so a torn beat is not seen
   * - fill beats to a tile half while the descriptor that owns it runs
     - errors (no run aims at the cycles around the start itself)
   * - a normal read between two sequencer reads
     - merge
   * - sequencer write data at the smallest tWL and at larger ones
     - workload (tWL of 4), mixed (tWL from 4 to 9)
   * - SLVERR cases (owned tile half, owned store and row list, full queue,
       burst type or size, strobes, unmapped, wrong access kind)
     - errors
   * - PSLVERR cases (unmapped, timing write while a fence is held, tWL below
       4, release of an OWNED half)
     - errors, results
   * - FENCE_ERRORS for a normal command while the fence is held
     - errors, merge
   * - SETL, LOOP and NEXTROW over several rows
     - fetch, trace check
   * - crossing FIFO at each depth from 2 to 6, one bit of change per step
     - ``make unit``, assertion in ``pseq_cdc_fifo``
   * - fence messages, ownership, order and deadlock
     - fence model
   * - issue pipeline against the windows
     - issue model
   * - shift through every chain
     - ``make scan-shift`` on the final netlist
   * - clock insertion, skew and gate-enable setup
     - ``make clock-report``, one session per corner, and sign-off timing
   * - idle power at most 18% of full load
     - ``make power-idle`` on the final netlist at the typical corner
   * - utilization, outline, macro columns, pin edges, routing layers, chains
     - floorplan check in CI

What the figures rest on
------------------------

The budgets in this note were made before layout. The flop counts come from
the elaborated RTL, and the cell counts and fill rates were measured. Runs R4
and R5 took the block through the clock tree, routing and ``make signoff``,
and the later trials to global routing, and their measured figures are in
the run records under ``runs/`` and in the README. The clock, IR and power
figures rest on typical-only macro views and on assumed macro power, and
stay estimates after measurement.
