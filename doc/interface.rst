Interface
=========

Nunlet-PSEQ sits in one HBM channel strip, between the PHY on the south edge
and the transaction scheduler on the north edge. The host reaches it over a
256-bit AXI4 slave and an APB register port on the west edge. This note gives
everything that is seen at the ports and registers, and the outcome wherever
two requests can meet on one address or resource.

A clk_dfi cycle carries two DRAM command phases, phase 0 and phase 1 (DFI at
1:2). tCK is half a clk_dfi period. All timing registers count clk_dfi cycles.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ====  ==============================================
port              dir    width   edge  about
================  =====  ======  ====  ==============================================
clk_dfi           in     1       S     DFI clock, 850 MHz, middle of the south edge
clk_noc           in     1       W     NoC clock, 1.0 GHz, asynchronous to clk_dfi
pclk              in     1       W     APB clock, 100 MHz, asynchronous to both
rst_dfi_n         in     1       W     clk_dfi domain reset, asserted low
rst_noc_n         in     1       W     clk_noc domain reset, asserted low
rst_apb_n         in     1       W     pclk domain reset, asserted low
test_mode         in     1       W     bypasses the reset synchronizers
scan_en           in     1       W     scan shift enable, opens every clock gate
scan_in           in     20      W     scan chain inputs
scan_out          out    20      W     scan chain outputs
================  =====  ======  ====  ==============================================

Each clock runs at its rated frequency, at any phase to the others. Other
frequencies are not supported. Each reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain. Functional
operation needs test_mode and scan_en at 0. Chains 0 to 14 are on clk_dfi, 15
to 18 on clk_noc and 19 on pclk.

DFI to the PHY (south)
~~~~~~~~~~~~~~~~~~~~~~

Every port below exists once for each pseudo-channel, with ``p0`` or ``p1`` in
its name. Pseudo-channel 0 uses the west half of the edge.

====================  =====  ======  =============================================
port                  dir    width   about
====================  =====  ======  =============================================
dfi_pN_row_ph0        out    22      row command, phase 0
dfi_pN_row_ph1        out    22      row command, phase 1
dfi_pN_col_ph0        out    13      column command, phase 0
dfi_pN_col_ph1        out    13      column command, phase 1
dfi_pN_wrdata         out    256     write data, [127:0] phase 0, [255:128] phase 1
dfi_pN_wrdata_en      out    2       write data enable, bit k for phase k
dfi_pN_rddata         in     256     read data, [127:0] phase 0, [255:128] phase 1
dfi_pN_rddata_valid   in     2       read data valid, bit k for phase k
====================  =====  ======  =============================================

Scheduler (north)
~~~~~~~~~~~~~~~~~

====================  =====  ======  =============================================
port                  dir    width   about
====================  =====  ======  =============================================
sch_pN_row_ph0        in     22      normal row command, phase 0
sch_pN_row_ph1        in     22      normal row command, phase 1
sch_pN_col_ph0        in     13      normal column command, phase 0
sch_pN_col_ph1        in     13      normal column command, phase 1
sch_pN_wrdata         in     256     normal write data
sch_pN_wrdata_en      in     2       normal write data enable
sch_pN_fence_ack      in     1       scheduler has drained and stopped issuing
sch_pN_yield_req      in     1       scheduler asks for the DRAM back
fence_pN_req          out    1       sequencer asks the scheduler to drain
fence_pN_grant        out    1       sequencer has handed the DRAM back on a yield
====================  =====  ======  =============================================

The read-data bus from the PHY also runs to the scheduler outside this block.
The block only listens to it.

Host (west)
~~~~~~~~~~~

The AXI4 slave runs on clk_noc and the APB slave on pclk.

===============  =====  ======  ===============  =====  ======
port             dir    width   port             dir    width
===============  =====  ======  ===============  =====  ======
axi_awid         in     4       axi_arid         in     4
axi_awaddr       in     32      axi_araddr       in     32
axi_awlen        in     8       axi_arlen        in     8
axi_awsize       in     3       axi_arsize       in     3
axi_awburst      in     2       axi_arburst      in     2
axi_awvalid      in     1       axi_arvalid      in     1
axi_awready      out    1       axi_arready      out    1
axi_wdata        in     256     axi_rid          out    4
axi_wstrb        in     32      axi_rdata        out    256
axi_wlast        in     1       axi_rresp        out    2
axi_wvalid       in     1       axi_rlast        out    1
axi_wready       out    1       axi_rvalid       out    1
axi_bid          out    4       axi_rready       in     1
axi_bresp        out    2       apb_psel         in     1
axi_bvalid       out    1       apb_penable      in     1
axi_bready       in     1       apb_pwrite       in     1
apb_paddr        in     12      apb_pwdata       in     32
apb_prdata       out    32      apb_pready       out    1
apb_pslverr      out    1
===============  =====  ======  ===============  =====  ======

DRAM commands
-------------

Row and column commands share one layout on the ``sch_`` inputs and the
``dfi_`` outputs. An all-zero field means no command in that phase.

============  ==========  ===================================================
field         bits        meaning
============  ==========  ===================================================
row op        row[21:19]  0 none, 1 ACT, 2 PRE, 3 PREA, 4 REFAB, 5 REFPB,
                          6 MRS, 7 reserved
row bank      row[18:15]  bank, or the mode register number for MRS
row address   row[14:0]   row address, or the register value for MRS
column op     col[12:11]  0 none, 1 RD, 2 WR, 3 reserved
column bank   col[10:7]   bank
column        col[6:0]    column address of a 32-byte burst
============  ==========  ===================================================

Bursts are BL4, so one burst fills both phases of one clk_dfi cycle of data
when its command is in phase 0. A command in phase 1 has its burst in phase 1
of one cycle and phase 0 of the next.

Sequencer commands are broadcast to all 16 banks, since the DRAM is in its
all-bank PIM mode whenever they issue. The bank field of a sequencer ACT, RD
and WR is 0, and a sequencer PREA has bank and address 0. The sequencer puts
its commands in phase 0 only.

Normal traffic
~~~~~~~~~~~~~~

The ``sch_`` command and write-data inputs reach the ``dfi_`` outputs exactly
two clk_dfi cycles later, unchanged, at all times. This holds while any reset
is asserted, while the fence is held, and in every state of the sequencer. A
sequencer command never replaces a normal command.

Merging
~~~~~~~

A sequencer command goes out in a cycle only where it collides with nothing:

* a sequencer row command takes phase 0 of a cycle whose normal phase-0 row
  slot is empty;
* a sequencer column command takes a cycle with no normal column command in
  either phase, and not the cycle after a normal column command in phase 1;
* sequencer write data goes out exactly tWL cycles after its WR command, on
  both phases (``wrdata_en`` = 3). If normal write data is present in the same
  cycle the normal data wins and the event is counted in FENCE_ERRORS. This
  can only happen when the scheduler issues while the fence is held.

Timing kept by the sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command on the DFI outputs, normal or sequencer, is observed. Each
sequencer command meets every window below against every earlier command on
the same pseudo-channel. The scheduler is responsible for its own commands
against each other, and gets the DRAM back only after every window opened by
the sequencer has expired.

A window of N cycles from command A to a later sequencer command B means that
B goes out at least 2N tCK after A. Because B is always in phase 0, B is at
least N cycles after A when A was in phase 0, and N + 1 cycles when A was in
phase 1.

============================  ==============================  =============
from A                        to B                            window
============================  ==============================  =============
ACT (bank)                    RD or WR (that bank)            tRCD
ACT (bank)                    PRE (that bank)                 tRAS
PRE (bank), PREA (all)        ACT (that bank)                 tRP
PRE (bank), PREA (all)        MRS                             tRP
WR (bank)                     PRE (that bank)                 tWL + 1 + tWR
RD (bank)                     PRE (that bank)                 tRTP
ACT (any)                     ACT (any)                       tRRD
four ACT (any)                ACT (any)                       tFAW
RD or WR                      RD or WR                        tCCD
WR                            RD                              tWL + 1 + tWTR
RD                            WR                              tRTW
MRS                           any command                     tMRD
REFAB or REFPB                any command                     tRFC
============================  ==============================  =============

A normal command in phase 0 of the same cycle as a sequencer command counts
as earlier, with a gap of 0 tCK, so the sequencer command waits. A window
value of 0 acts as 1, also inside a sum such as tWL + 1 + tWR.

A broadcast command counts for every bank. A broadcast ACT counts as four
activates, so it needs no activate in the last tFAW and blocks every activate
for tFAW after it. After rst_dfi_n every window starts as open at its reset
value, so the first sequencer command after a reset waits out all of them. A
window opened before a timing write lasts at least the smaller of the old and
new values.

tRTW is programmed by software as the read-to-write turnaround of the DRAM
data bus. Its usual value in cycles is ceil((RL + BL/2 + 2 - WL) / 2) from
the DRAM's read latency RL and write latency WL in tCK.

Fence and yield
---------------

Each pseudo-channel has its own fence. All four signals are levels, registered
at their source.

1. Released. ``fence_req`` = 0, ``fence_grant`` = 0. The scheduler owns the
   DRAM.
2. The sequencer raises ``fence_req`` when a descriptor can start: its
   pseudo-channel is enabled in CTRL, its queue is not empty, and the result
   half it needs is free.
3. The scheduler finishes its commands and raises ``sch_fence_ack``. From then
   on it issues nothing until it has the DRAM back.
4. The sequencer issues PREA, then MRS with the MRS_ENTER value, and runs
   descriptors. It keeps the fence while further descriptors can start.
5. When no descriptor can start, it issues PREA, then MRS with the MRS_EXIT
   value, waits until every window has expired, and drops ``fence_req``.
6. The scheduler drops ``sch_fence_ack``. The sequencer raises ``fence_req``
   again only after it has seen ``sch_fence_ack`` low.

Yield. While ``sch_fence_ack`` is high the scheduler may raise
``sch_yield_req``, for example to refresh. The sequencer issues no further
command of the descriptor, issues PREA and MRS_EXIT as in step 5, waits for
every window, and raises ``fence_grant``. The scheduler then owns the DRAM.
When it has finished and issued its last command it drops ``sch_yield_req``.
The sequencer drops ``fence_grant``, issues PREA and MRS_ENTER, activates the
row that was open, and resumes the descriptor at the command where it stopped.
A yield taken between descriptors reopens no row. A yield request that arrives
after the sequencer has started step 5 is answered by ``fence_req`` falling,
and ``fence_grant`` stays low.

``fence_grant`` rises at most T_yield clk_dfi cycles after
``sch_yield_req`` is sampled high, where

    T_yield = 4 + max(W, RL + 2) + tRP + tMRD

where W is the largest window of the table above, each at the register value
in force when it was opened (a window opened before a timing write can still
run at the old value), and RL is the PHY's read latency in clk_dfi cycles,
from an RD on the DFI outputs to its first valid phase. Both the grant and
the release wait for the data of every sequencer RD, so the scheduler never
receives a sequencer read burst. With the reset values W is tRFC and T_yield
is 322 cycles (379 ns). The scheduler refreshes every 3.9 us, so a yield is
always answered in time.

Scheduler protocol errors
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer never waits on these, and counts each in FENCE_ERRORS:

* a normal command on the ``sch_`` inputs while ``sch_fence_ack`` is high and
  ``fence_grant`` is low, one count for each non-empty command field of the
  cycle (the command still passes, and the sequencer decides its own command
  again in a later cycle);
* ``sch_fence_ack`` falling while ``fence_req`` is high and ``fence_grant`` is
  low (the sequencer stops issuing, as if the DRAM were taken, and resumes
  with PREA and MRS_ENTER once ``sch_fence_ack`` rises again);
* ``sch_yield_req`` rising while ``sch_fence_ack`` is low (ignored, and
  counted once for each rising edge however long it stays high).

Host memory map
---------------

AXI addresses select a pseudo-channel and a region. Every transfer is a
32-byte beat: bursts must be INCR with AXSIZE = 5 and an aligned address,
and every write beat must have all 32 strobes set.

===========  =================  =========  ====================================
addr[16]     addr[15:12]        access     region
===========  =================  =========  ====================================
N            0                  write      tile half A, line = addr[11:5]
N            1                  write      tile half B, line = addr[11:5]
N            2                  write      microkernel store, line = addr[10:5]
N            3                  write      row list, eight entries per beat
N            4                  read       result buffer, line = addr[10:5]
N            5                  write      descriptor queue push
===========  =================  =========  ====================================

Bits [31:17] must be zero. Address bits below the region that the table
does not name are ignored, so a region's lines alias within its 4 KB, and
any beat in region 5 is a push. The write burst length comes from AWLEN and
WLAST is not checked. A store line holds four microinstructions,
instruction i in bits [64i+63:64i] of the beat. A row-list beat at
addr[9:5] = j writes entries 8j to 8j+7, entry k in bits [32k+14:32k] (bits
above 14 are ignored). Result lines 0 to 31 form half 0 and lines 32 to 63
form half 1. A queue push takes the descriptor from bits [63:0] of the beat.

Responses
~~~~~~~~~

Each beat is judged alone. A refused write beat is dropped, a refused read
beat returns zero data with SLVERR, and a write burst's one response is
SLVERR if any of its beats was refused, else OKAY. A beat is refused when:

* the burst is not INCR of 32-byte aligned beats, or its address is outside
  the map, or the access is of the wrong kind for the region;
* a write beat has any strobe low;
* the region belongs to a running descriptor on that pseudo-channel (below);
* a push finds the queue full (64 entries); the write side sees a take a
  few cycles late, so a push just after a take from a full queue may still
  be refused;
* the clk_dfi domain is in reset when the beat is handled (see Resets).

No other condition refuses a transfer. Besides crossing FIFO occupancy, a
transfer waits only where a push waits for the verdicts of earlier beats
(Order of writes and descriptors) and a result read for the result buffer
(Result halves). Read and write channels are each served in order, one burst at a time, and IDs are
returned as received.

Ownership
~~~~~~~~~

A descriptor owns, from its start until it ends: its tile half, the
microkernel store, the row list, and its result half if it returns results.
Queued descriptors own nothing. Writes to an owned region and reads of an
owned result half are refused, so a fill of the other tile half goes on while
a descriptor runs.

Order of writes and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue push takes effect only when every write beat accepted before it on
the W channel has been written or refused, and its response comes after
that. A descriptor therefore always sees the tile, store and row-list data
written before its push, even when the host pushes without waiting for the
earlier responses. Writes accepted after a push may land before or after the
descriptor starts, and a write that meets the started descriptor's regions is
refused; the order is free. Writes accepted after a push never delay the
descriptor's start.

Result halves
~~~~~~~~~~~~~

Each result half is FREE, OWNED or FULL. Descriptors that return results use
the halves alternately, starting with half 0 after rst_dfi_n. Such a
descriptor starts only when its half is FREE, which makes the half OWNED. When
it ends the half becomes FULL. The host reads it and then releases it with
RESULT_RELEASE, which makes it FREE. A read of a FREE or FULL half returns its
lines with OKAY. Each beat of such a read waits at most 31 clk_dfi cycles for
the result buffer behind the sequencer's result writes, so while a result is
written in every cycle a burst read takes up to 31 cycles more per beat. Releasing an OWNED
half has no effect and returns PSLVERR. A release that names an OWNED and a
FULL half frees the FULL one and returns PSLVERR. Releasing a FREE half has
no effect and returns OKAY. A release never waits on the sequencer.

Descriptors and microkernels
----------------------------

Descriptor (64 bits)
~~~~~~~~~~~~~~~~~~~~

==========  =============================================================
bits        field
==========  =============================================================
[7:0]       first microinstruction address
[15:8]      first row-list entry
[23:16]     number of rows minus one
[24]        tile half, 0 for A and 1 for B
[25]        returns results
[47:32]     tag, reported in LAST_TAG when the descriptor ends
others      0
==========  =============================================================

Microinstruction (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits [63:60] hold the opcode.

======  =======  ==========================================================
code    name     action
======  =======  ==========================================================
0       NOP      none
1       ACT      broadcast ACT of the current row (row-list entry)
2       WR       [22:16]+1 broadcast WR commands, column [6:0]+i with tile
                 line [14:8]+i of the descriptor's half, both modulo 128
3       RD       [22:16]+1 broadcast RD commands, column [6:0]+i; each burst
                 is stored in the next line of the descriptor's result half
4       PRE      PREA
5       REGW     MRS, register [18:15], value [14:0]
6       SETL     loop counter [33:32] is set to [7:0]
7       LOOP     if loop counter [33:32] is not 0, decrement it and jump to
                 [47:40]; otherwise go on
8       NEXTROW  move to the next row-list entry; if rows remain, jump to
                 [47:40]; otherwise go on
15      END      the descriptor ends
======  =======  ==========================================================

Codes 9 to 14 act as NOP. The current row starts at the descriptor's first
row-list entry, and the number of rows counts NEXTROW jumps. Entries wrap from
255 to 0, and addresses from 255 to 0. The loop counters are 0 at the start
of every descriptor. A WR sends its tile line unchanged, bit i of the line as
bit i of ``dfi_pN_wrdata``. A descriptor ends when END has been reached, every
command it decided has gone out, the tile data of its last WR has been read,
and the data of its last RD has returned. A descriptor that returns results
writes its result lines from line 0 of its half, in the order of its RD
commands, modulo 32. A result line holds the burst's first valid phase in
[127:0] and its second in [255:128]. RD data of a descriptor that returns no
results is dropped.

The fetch unit applies the predictive line buffer (the predictive line buffer
paper, Section III). A fetch reads the store when the address crosses into
another line, when a taken jump targets another line, or when the buffer is
not valid, and reads the buffer otherwise, never both. Reset, the start of
every descriptor and every host write to the store clear the buffer.

Read data
~~~~~~~~~

Every RD command on the DFI outputs, normal or sequencer, is recorded in
order with its owner. Each returned burst, two valid phases of
``dfi_pN_rddata_valid``, belongs to the oldest recorded RD. Only bursts of
sequencer RD commands are written to the result buffer. The PHY's read
latency RL is at least one clk_dfi cycle. Up to 32 reads may be
outstanding on each pseudo-channel. The sequencer issues no RD while 32 are
outstanding, and a normal RD beyond 32 is counted in FENCE_ERRORS and its
data is not recorded. The owner of each later burst is then undefined until
the outstanding reads have drained.

Two normal RDs in one cycle, one in each phase, are recorded as one. tCCD
forbids this, so it can only follow a scheduler error.

Registers
---------

APB addresses are byte addresses of 32-bit registers. An address with bits
[1:0] not zero is unmapped, and an access to an unmapped address returns
PSLVERR. Writes to read-only registers and fields have no effect and return
OKAY.

Common
~~~~~~

=======  ===========  ====  ===============================================
offset   name         type  fields
=======  ===========  ====  ===============================================
0x000    ID           RO    0x50534551
0x004    CTRL         RW    [0] run pseudo-channel 0, [1] run pseudo-channel 1
0x010    TIMING0      RW    [5:0] tRCD, [13:8] tRP, [21:16] tRAS, [29:24] tRRD
0x014    TIMING1      RW    [5:0] tCCD, [13:8] tFAW, [21:16] tWR, [29:24] tRTP
0x018    TIMING2      RW    [5:0] tWTR, [13:8] tRTW, [21:16] tMRD, [27:24] tWL
0x01C    TIMING3      RW    [8:0] tRFC
=======  ===========  ====  ===============================================

Clearing a run bit lets the running descriptor end and starts no other. A
timing register is written only while both fences are released
(``fence_req``, ``fence_grant`` and ``sch_fence_ack`` low); otherwise the write
has no effect and returns PSLVERR. A window value of 0 acts as 1. tWL
is the DFI write latency (tphy_wrlat) and must be 4 or more; a write with tWL
below 4 has no effect and returns PSLVERR.

=========  =====  ===================
register   reset  at 850 MHz
=========  =====  ===================
tRCD       12     14.1 ns
tRP        12     14.1 ns
tRAS       29     34.1 ns
tRRD       2      2.4 ns
tCCD       1      2 tCK
tFAW       14     16.5 ns
tWR        14     16.5 ns
tRTP       4      4.7 ns
tWTR       4      4.7 ns
tRTW       6      7.1 ns
tMRD       8      9.4 ns
tWL        4
tRFC       298    350 ns
=========  =====  ===================

Per pseudo-channel
~~~~~~~~~~~~~~~~~~

Pseudo-channel N has its registers at 0x100 + 0x100 * N.

=======  ===============  ====  ============================================
offset   name             type  fields
=======  ===============  ====  ============================================
0x00     STATUS           RO    [0] a descriptor has started and not
                                ended (also during a grant),
                                [1] fence_req,
                                [2] DRAM in PIM mode, [3] fence_grant,
                                [14:8] descriptors pushed and not yet
                                started, [17:16] result half 0,
                                [19:18] result half 1 (0 FREE, 1 OWNED,
                                2 FULL)
0x04     RESULT_RELEASE   WO    [0] release half 0, [1] release half 1
0x08     DONE_COUNT       RO    descriptors ended since reset
0x0C     LAST_TAG         RO    [15:0] tag of the last descriptor ended
0x10     FENCE_ERRORS     RW    [15:0] normal command fields while the
                                fence is held, write-data collisions and
                                normal reads beyond 32,
                                [31:16] handshake errors; both saturate, and
                                any write clears both
0x14     MRS_ENTER        RW    [18:15] register, [14:0] value, reset 0
0x18     MRS_EXIT         RW    [18:15] register, [14:0] value, reset 0
=======  ===============  ====  ============================================

RESULT_RELEASE reads as 0. Bits outside the fields in these tables are
ignored on write and read as 0. An APB transfer has at most three wait states,
and up to two more when it starts within two pclk cycles after rst_dfi_n ends,
because every register lives on clk_dfi and each access crosses with a request
and acknowledge handshake.

Resets
------

Each reset must be held low for at least 80 ns with all three clocks running.
The derivation is in the specification. A reset of one domain is passed into
the other two, which flush their side of every crossing and refuse new
transfers until both sides are out of reset.

rst_dfi_n
    The sequencer, the registers and the clk_dfi side of the host ports
    return to their reset state. Normal commands and write data keep passing
    through. No sequencer command goes out, and ``fence_req`` and
    ``fence_grant`` are low from the first clk_dfi edge of the reset on. The
    pass-through registers have no reset, so after power-up the ``dfi_``
    command and write-data outputs are undefined until the second clk_dfi
    edge, which falls inside the power-up reset while the PHY is held in
    reset too. The descriptor queue is emptied and both result halves become FREE. On the
    clk_noc side every accepted read is answered with SLVERR beats through
    RLAST. This includes a beat already waiting for RREADY, whose response
    and data change to SLVERR and zero while RVALID stays high. The remaining
    beats of every accepted write burst are taken and answered with one
    SLVERR response, and AWREADY and ARREADY stay low until both sides are
    out of reset. An APB transfer waiting on clk_dfi ends with PSLVERR. The
    pclk side sees the clk_dfi reset through a two-stage synchronizer, and a
    transfer that starts while it still sees the reset is held with PREADY
    low for up to two pclk cycles, until that view is newer than the start
    of the transfer. If the reset is still seen then, the transfer ends with
    PSLVERR, and otherwise it completes normally. The memory controller must
    initialize the DRAM again after this reset, because PIM state and open
    rows are lost. The tile, store, row-list and result memories keep their
    contents, and a line being written when the reset asserts is undefined.
    The clk_noc side sees the reset up to three clk_noc cycles after it
    asserts, and a push accepted in that time is emptied with the queue.
rst_noc_n
    The AXI slave returns to its reset state, and transfers in flight are
    lost. The clk_dfi side flushes its side of every crossing, so beats still
    in a crossing FIFO are dropped, while beats that have left it are still
    written. The descriptor queue is emptied. A running descriptor goes on to
    its end. A push accepted just before the reset may still raise
    ``fence_req`` once, and the sequencer then enters and leaves PIM mode with
    no descriptor.
rst_apb_n
    The APB slave returns to its reset state and PREADY is low. A register
    write in flight may take effect or not; the order is free. The registers
    keep their values, since they live on clk_dfi.

After the later release of rst_noc_n and rst_dfi_n, AWREADY and ARREADY rise
within 7 clk_noc cycles (AWREADY once any write burst cut by the reset has
been taken). After the later release of rst_apb_n and rst_dfi_n, PREADY rises
within 8 pclk cycles for a transfer that is waiting. The first transfer then
completes normally. The specification derives both bounds.
