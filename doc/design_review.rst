Design review
=============

The plan for Nunlet-PSEQ was reviewed before any design work. Concrete cases
were worked through the requirements and the plan step by step, the budgets
were recomputed, and only faults that could be shown with a failing case were
kept. The plan was then fixed, and the fixes are part of *Specification*.

A second review of the fixed plan, run the same way, found SR-1 to SR-5.
CH-1 and CH-2 are the two changes made while the specification was written,
and RC-1 to RC-4 the four made while the RTL was written. LC-1 is a change
called for by global routing, reviewed the same way before it was run. CL-1
to CL-9 are the faults that run R5 and the closure trials after it showed,
each confirmed on the congestion report, the worst paths or the placed
database before it was fixed. Each is listed with its reason.

Runs named in the last column are the bench runs of ``design.json``
(``bench.plusargs``), described in *Specification*, section "Bench runs".
The DFI protocol monitor is active in every run. Where a row names a check
that is not written or a run that has not been made, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - An activate to bank 0 is decided in cycle t with tRRD at 3. The counters
       load at the end of t+1 and the registered permit is still stale in
       t+2, so bank 1 activates two cycles after bank 0. tRAS and tCCD slip
       the same way, and commands seen at the merged output had no bypass.
     - high
     - All commands enter the tracker at the DFI output register, through its
       decoded copy. Counters and permits load together, and each permit also
       blocks for one cycle when the command entering the DFI output register
       opens one of its windows with N' of 2 or more.
     - Issue model, which must still fail with the unfixed pipeline
       (``issue_plan``, ``issue_ready``). timing (bypass case). Monitor.
   * - DR-02
     - Broadcast activate, tRCD, 128 column writes, then a precharge as soon
       as tRAS allows. Write recovery is not tracked, so the precharge comes
       about 13 cycles early and the last columns of each tile are lost.
       Read to precharge and write to read are missing too.
     - high
     - The tracker also enforces tWR, tRTP, tWTR and tMRD, each from its own
       register.
     - Monitor. workload, mixed.
   * - DR-03
     - A normal write in phase 1 of cycle n and a PIM write in phase 0 of n
       or n+1. The BL4 bursts are 1 tCK apart and their data overlap.
     - medium
     - Column commands merge per clk_dfi cycle. A PIM column takes no cycle
       with a normal column and not the cycle after a normal column in
       phase 1. PIM data leaves tWL cycles after its own command (see CH-1).
     - merge (normal writes in both phases during a PIM stream). Monitor
       checks burst spacing and data ownership.
   * - DR-04
     - After reset, or after the host rewrites the store line that the fetch
       buffer holds, a descriptor that starts inside that line runs stale
       instructions from the buffer.
     - medium
     - The buffer has a valid bit and a line tag, cleared by reset, at each
       descriptor start and by any host write to the store.
     - fetch (first descriptor after reset, store line rewritten between
       descriptors).
   * - DR-05
     - Two queued descriptors both return results into lines 0 to 63. The
       second starts a cycle after the first ends and overwrites results that
       the host has not read.
     - medium
     - The result buffer is two 32-line halves used alternately. A
       descriptor that returns results starts only when the host has released
       its half, and a host read of the owned half gets SLVERR.
     - results (three result descriptors with a slow host, read of the
       owned half).
   * - DR-06
     - rst_dfi_n alone after 6 beats of a 16-beat AXI read. The flushed
       clk_noc side does not send the last 10 beats or RLAST and the master
       hangs. A half-flushed write burst later gets OKAY, and an APB transfer
       waiting on clk_dfi does not complete.
     - high
     - The clk_noc side answers every accepted read with SLVERR beats through
       RLAST, takes the rest of each accepted write burst and answers it once
       with SLVERR, and refuses new addresses until both sides leave reset.
       APB ends with PSLVERR.
     - reset_dfi (mid-read, mid-write burst, mid-APB transfer), reset_sweep.
   * - DR-07
     - rst_dfi_n alone while PIM runs with all banks open. The fence is
       released with the DRAM still in PIM mode, the tracker takes all
       windows as expired, and pass-through registers with a reset drop the
       scheduler's commands.
     - high
     - rst_dfi_n is the channel's DFI-domain reset, common to the scheduler
       and PHY, and the controller initializes the DRAM again after it.
       Pass-through registers have no reset, and window counters reset to
       their register values.
     - reset_dfi (traffic during the reset, descriptors running). timing
       (first command after rst_dfi_n). *Integration notes*.
   * - DR-08
     - The gates are closed at idle and all registers reset synchronously,
       so a gated region sees no edge during reset. After rst_noc_n alone the
       closed intake keeps a stale read pointer and replays three old beats.
     - high
     - Each gate enable is forced on while its domain's reset or any
       synchronized peer reset is asserted. The minimum reset length counts
       the enable flop and the gate latch.
     - reset_each (from idle with every gate closed), reset_random, and the
       four-state reset simulation (``make xreset``).
   * - DR-09
     - Idle with all gates closed, the host pushes a descriptor. The clk_dfi
       pointer synchronizer sits behind the closed ``u_cg_intake``, so the
       enable does not rise and the descriptor does not run.
     - high
     - The clk_dfi-side pointer synchronizers and the empty and level flags
       of each crossing are ungated and drive the intake gate's enable.
     - fetch (idle until every gate closes, then one push and one fill).
   * - DR-10
     - Synthesis-inferred clk_noc gates tie their test enable low, so shift
       edges follow functional enables and chains break. With ``scan_en``
       held at 1 in the flow, the timer passes no edge through the gates and
       shift hold is not repaired.
     - high
     - Each gate is the RTL wrapper with its test enable on ``scan_en``. The
       flow's repair constraints leave ``scan_en`` free and repair the hold
       of its own paths. Sign-off's shift mode holds ``test_mode`` by case
       analysis and times ``scan_en`` as a tester input, since STA passes no
       clock through a gate whose test enable is a constant.
     - ``make scan-shift``: all 20 chains shift at 100 MHz through the gates
       on the netlist of run R1 after the tree, and on the routed netlists
       of runs R10, R11, R14 and R15. Sign-off's shift-mode hold, every register clocked, passes in
       run R15.
   * - DR-11
     - At 6 entries a plain Gray pointer counts modulo 12, and the wrap from
       11 to 0 changes three bits. A synchronizer sampling during the change
       can read 5 entries where there is 1.
     - medium
     - Pointers run over 2N states along the middle 2N codes of the reflected
       Gray code, whose wrap changes one bit.
     - Crossing FIFO unit test (``tb/unit``, ``make unit``) at each depth
       from 2 to 6. Assertion on each pointer step in ``pseq_cdc_fifo``.
   * - DR-12
     - The insertion budget of 150, 40 and 120 ps used LVT delays for an RVT
       tree. In RVT at the slow corner with derate it is about 395 ps against
       the specification's limit of 350 ps, with loads 237 um each way.
     - high
     - Trunk, tree buffers and gates in LVT or SLVT, flops in RVT, clock wires
       estimated on M5. The budget becomes about 265 ps.
     - ``make clock-report`` on runs T1 and R1. The SLVT tree of R1 reads
       445 ps at the slow corner, still over the limit, because the tree
       builder pads each branch to the slowest one (listed in
       ``signoff/pending``).
   * - DR-13
     - Gate-enable flops clocked from trunk taps see their clock about 150 ps
       before the gated flops, and the specification's skew limit of 80 ps
       over all flops fails.
     - medium
     - Enable flops hang on balanced leaves of the ungated tree. The gate's
       clock still arrives early, which leaves about 800 ps for the enable
       path.
     - ``make clock-report`` gives each gate's enable slack at the slow
       corner. In R1 six meet with no exception and ``u_cg_pc1_tile`` misses
       by 38 ps, and skew is 175 ps (listed in ``signoff/pending``).
   * - DR-14
     - Hold repair on the 3,536 macro inputs and on the scan links adds
       thousands of buffers after placement, which the outline estimate left
       out.
     - medium
     - The SRAM clock pins join the register tree after clock-tree
       synthesis, and the final utilization is expected near 65% from the
       54% start. The FIFO depth is still set from the first synthesis,
       because the size target counts cells as placed.
     - Runs T1 and R1: 6,988 hold buffers with the memories on existing
       leaves, 507 with a leaf buffer of their own, and 57% utilization after
       the tree in R1.
   * - DR-15
     - Two tiles streamed one after the other would each report 100%, so the
       throughput figure would not show both pseudo-channels at once.
     - low
     - The figure counts the cycles in which both pseudo-channels issue a
       column write, over the window in which both stream a full tile, and a
       short overlap fails the run.
     - workload, its FIGURE line and the goal.
   * - LC-1
     - Global routing of run R1 left 3,639 overflow units over the
       pseudo-channel 0 columns, where the macros block M1 to M4 and only M6
       runs east-west. About 1,800 nets crossed each column against about
       1,340 M6 tracks and the middle channel. The tile read data, fill data,
       read responses and the pseudo-channel's own north and south pins,
       placed over its inner column, made up most of them.
     - high
     - Each tile half has one read register after a 2:1 select of its two
       macros, so at most 256 read bits leave a column. The pins of each
       pseudo-channel stand over its logic slab. Global routing runs 30
       congestion rounds. A review of the change found that the read
       registers alone do not clear the inner column, and that no bench run
       read sequencer write data from tile half B lines 64 to 127.
     - Equivalence proof of the old and new tile (SBY, k-induction). Runs
       R2a and R2: global-route overflow at placement and after the tree.
       fetch, case "sequencer writes from every tile macro", which fails on a
       tile whose half B takes macro a1's data.
   * - CL-1
     - Run R5 overflowed by 115 units on M6 beside the inner column of
       pseudo-channel 0 (x 140 to 150 um). On its placed database the read
       registers of both tile halves of pseudo-channel 0 stood in the logic
       slab (x 175 to 204 um), so 1,024 macro outputs crossed the inner
       column and 512 more the half-A column, against 1,462 M6 tracks over
       each. Fixing the registers alone (trials A and B) left the selects
       in front of them beside their shared drivers in the slab, and
       congestion got worse.
     - high
     - The read registers, each half's own load and pick flops, and the
       cells that feed only one register are placed by script in the pin
       channels of their columns, and the column register in the middle
       channel of the inner column. The fill stage keeps one copy of the beat
       for each tile half, placed beside its memories, and one for the store
       and row list. ``make column-crossings`` counts the nets over each
       column.
     - Trials A, B, D to G at global routing (``runs/closure_trials.rst``);
       fetch (sequencer writes from every tile macro), workload.
   * - CL-2
     - The worst setup path of R5 (-145.3 ps, clk_noc) ran from the read
       pointer of the result read data FIFO through a 4:1 select of 257 bits
       into the AXI read slots. Placement had put the FIFO's storage beside
       its clk_dfi writer, about 200 um from the slots.
     - high
     - The FIFO moves its head into an output register on clk_noc, gated by
       its load, so the select ends in a register beside the storage and the
       slots load from a plain register. A result beat takes one clk_noc cycle
       longer.
     - Unit test of the crossing FIFO, registered cases at every depth from
       2 to 6. errors, reset_sweep (result reads). Trials E to G at the tree.
   * - CL-3
     - The synchronized rst_dfi_n drove some 5,000 synchronous resets across
       the strip from the west end, and reached the fence row register and
       the permits of pseudo-channel 1 92 ps late in R5.
     - medium
     - Each pseudo-channel takes its reset through a register of its own,
       placed with its units. The issue decision, the fence outputs and the
       PIM write data still stop on the synchronizer's output, so the ports
       see the reset from its first edge. The minimum reset length stays at
       80 ns.
     - reset_dfi, reset_each, reset_random (the cycle before the first edge
       of rst_dfi_n is matched against the scoreboard). xreset.
   * - CL-4
     - Three regional gate enables missed setup in R5 (pc0 tile -76.5 ps,
       pc1 fetch -72.9 ps, pc1 tile -29.1 ps). Each enable was its flop ORed
       with the synchronized resets, so its path started at a synchronizer
       on the west end and ended at the gate's early clock.
     - medium
     - The enable pin is driven by its flop alone, which resets set, so a
       gated region sees a reset from its second edge. Moving the flop beside
       its gate, as first planned, made its input paths miss by up to 44 ps
       (trial D), so it stays with its logic.
     - ``make clock-report`` (enable slack of each gate). reset_each,
       reset_random from a random start with all gates off.
   * - CL-5
     - clk_dfi insertion was 402.4 ps at SS and skew 163.3 ps in R5. The
       repeater between root and heads drove its net with a 133 ps slew at
       the intake gate, and the trim only slowed early branches.
     - high
     - The trunk nets run on M6 and M7 at twice the width and spacing, the
       repeater level is gone, and the trim aims at the 95th percentile of
       arrival so that late subtrees are sped up.
     - ``make clock-report`` on the routed databases of runs R10 and R12
       (insertion 322.2 ps at SS in R12; skew still over, listed in
       ``signoff/pending``).
   * - CL-6
     - Four scan_out ports reached logic with no buffer in R5, because the
       stitch handed each port the last flop's QN net.
     - low
     - The stitch puts a buffer at each scan_out port.
     - The command's electrical check (port buffers). scan-shift.
   * - CL-7
     - An APB read is answered on clk_dfi, and rst_dfi_n falls after the
       acknowledge has left but before pclk takes the data. The reset cleared
       the answer, so the read ended OKAY with zero data.
     - medium
     - The answer registers have no reset.
     - reset_dfi (rst_dfi_n swept over register reads), case
       ``csr-answer-at-dfi-reset``.
   * - CL-8
     - rst_apb_n clears the clk_dfi acknowledge while the request toggle is
       still in its synchronizer, so the last completed register write ran
       again with its held address and data (FENCE_ERRORS cleared twice).
     - medium
     - No access starts on clk_dfi while it sees the pclk reset.
     - reset_each, case ``csr-write-again-at-apb-reset``.
   * - CL-9
     - A yield request raised in the cycle in which the fence acknowledge
       rises.
     - low
     - None needed. The grant came 24 to 243 cycles after the request, inside
       the limit.
     - yield, case with sch_yield_req and sch_fence_ack rising together.
   * - SR-1
     - A sequencer WR follows a normal or sequencer RD by tCCD. Read data
       from the DRAM and the sequencer's write data meet on the data bus,
       because no window covers read to write.
     - high
     - A tRTW register and window from each RD on the DFI output register to
       the next sequencer WR, normal reads included.
     - timing (tRTW case). Monitor.
   * - SR-2
     - The scheduler raises a yield to refresh while a long descriptor runs.
       The plan gave no point at which a yield is answered. If the answer
       waits for the end of the descriptor, the grant can come after the
       refresh interval and refreshes are starved.
     - high
     - Yields are honoured inside a descriptor at the next command. The
       grant comes within T_yield, and the resumption enters PIM mode again,
       reopens the row and continues at the stopped command.
     - Fence model. yield (grant within T_yield, row reopened before any
       column, nothing lost or repeated), mixed. Trace check of the yield
       run.
   * - SR-3
     - The host writes tile lines and pushes a descriptor without waiting for
       the write responses. The push is written into the queue macro on
       clk_noc while the last beats are still in the crossing FIFO or on the
       fill path, and the descriptor runs on stale operands.
     - high
     - A push takes effect only after all write beats accepted before it
       have been written or refused.
     - fetch (push without waiting).
   * - SR-4
     - The scheduler issues REFAB just before it acknowledges the fence, or
       during a yield just before it drops the request. The tracker does not
       know tRFC, so the sequencer's PREA goes out during the refresh.
     - high
     - A tRFC register and window from each REFAB or REFPB on the DFI output
       register to any sequencer command.
     - timing (REFAB and REFPB before the acknowledge). Monitor.
   * - SR-5
     - A normal read that passes while the fence is held, or one issued just
       before the acknowledge with a long read latency, returns its burst
       while a descriptor runs. The plan stored all bursts during a
       descriptor, so the normal burst becomes a result and later results
       shift by one line.
     - medium
     - The owner queue records each RD as it enters the DFI output register
       with its owner, and only bursts of sequencer RDs are written to the
       result buffer.
     - merge (normal reads between sequencer reads).
   * - CH-1
     - Holding sequencer write data in a FIFO for its write latency costs
       about eight 256-bit entries per pseudo-channel, about 4,000 flops for
       the block.
     - low
     - The tile read request waits in a delay line and is launched so that
       the data reaches the DFI write-data register tWL cycles after the WR.
       This needs tWL of at least 4, and the tile half stays owned until the
       last WR's read is launched.
     - workload (each data word checked, tWL of 4), mixed (tWL from 4 to
       9), errors (PSLVERR on tWL below 4).
   * - CH-2
     - Ownership judged on clk_noc at the address decode is stale. A tile beat
       judged free can land on clk_dfi after the descriptor that owns the
       half has started, and overwrites its operands.
     - high
     - Fill beats and host result reads are judged inside the channel at the
       point of writing, where descriptors also start, and the verdict is
       returned to the intake.
     - errors (SLVERR on the owned tile half while a descriptor runs). No run
       aims at the cycles around the start itself.
   * - RC-1
     - Window counters per bank are about 800 flops per pseudo-channel. The
       issue decision has to reach all of them, which needs copies of the
       DFI output register per group of counters.
     - medium
     - One counter per window and pseudo-channel, loaded by a command to any
       bank, because every sequencer command is broadcast and only the
       largest count matters. ACT to ACT uses the larger of tRRD and tFAW.
       71 counter flops per pseudo-channel and one 13-flop decoded copy of
       the DFI output register.
     - Issue model, which keeps one counter per constraint. timing, mixed.
       Monitor, which checks each window against every earlier command.
   * - RC-2
     - A yield is granted while a sequencer read burst is still on its way.
       The scheduler then receives sequencer read data after the grant.
     - high
     - The exit waits for every window, for the DFI output register to be
       empty and for the last sequencer read burst, before ``fence_grant``
       rises or ``fence_req`` falls.
     - yield (yields in a long descriptor with reads, yields during the
       exit), mixed.
   * - RC-3
     - rst_dfi_n arrives while a read beat waits for RREADY. Beat 3 of the
       read is answered OKAY 19 ns into the reset, where *Interface* asks
       for SLVERR.
     - medium
     - A beat still waiting for RREADY when the clk_noc side sees the reset
       turns into SLVERR with zero data while RVALID stays high.
     - reset_dfi (rst_dfi_n in mid-read), reset_sweep.
   * - RC-4
     - The first APB access after rst_dfi_n is answered PSLVERR, because the
       pclk side still sees the reset through its synchronizer.
     - medium
     - A transfer that starts while the pclk side sees the reset waits up to
       two pclk cycles and is judged again. It ends with PSLVERR only if the
       reset is still seen then.
     - reset_each (access in the first cycle after the reset), reset_sweep
       (APB transfer).

Review of the idle-power change
-------------------------------

Idle power was 40.7% of full load in run R5, against the specification's
limit of 18%. A change of the clock plan was proposed: a quiet read-data bus
from the PHY with no read outstanding, a load enable on the read capture,
wrapper gates on clk_dfi for the fill copies, the register file and the
owner bookkeeping, a free tree sized for its load, and a full load that
adds host fill and result reads. It was reviewed the same way, by a reader
who had no part in it and got the requirements and the proposal only. The
rows below are its findings. The change has not been made, so no row has a
test or run yet, and the fix column is what the change must do.

.. list-table::
   :header-rows: 1
   :widths: 7 43 8 42

   * - id
     - failing case
     - severity
     - required fix
   * - IP-1
     - The proposal measured full load with host fill and result reads on top of the streaming case. At its own idle estimate of 5.2 mW, 18% would need 29.0 mW of full load, 51% above R5, and most of the added fill power lies in the memories, outside the standard-cell figure.
     - high
     - Full load is the requirement's throughput case over a full tile, defined once in the specification. A case with a concurrent fill is reported apart.
   * - IP-2
     - The estimate of 4.5 to 5 mW idle was below the proposal's own bounds (5.2 mW). Its 0.9 mW for gating 1,300 flops implies 0.69 uW a flop against 0.43 to 0.50 uW measured in the ungated units, and the wrapper gates and the smaller free tree counted the same leaf buffers.
     - medium
     - Recompute with separate terms, about 5.7 mW or 30% of R5's full load.
   * - IP-3
     - The two merge units draw 2.52 mW at idle, 32% of it, and the proposal did not say why. If random read data loaded into the capture drives them, a load enable on the capture alone brings idle near 2.7 mW (14%).
     - medium
     - Attribute the merge power by net, clock against data, and rerun with the capture's load enable alone first.
   * - IP-4
     - The idle figure rested on the PHY holding the read-data bus with no read outstanding, which DFI does not require. Hold and input buffers ahead of the capture (up to 1.06 mW in R5) switch with a PHY that drives receiver data.
     - medium
     - Keep the random-data idle case in sign-off and report both figures, and take the hold buffers down in the design.
   * - IP-5
     - A reset of clk_dfi alone while a new wrapper gate is closed gives its synchronously reset flops no edge, so configuration registers and the owner queue keep their values.
     - high
     - Force each wrapper gate's enable with every synchronized reset that acts on its group, with an assertion for each reset case.
   * - IP-6
     - A result line freed by a host read changes the owner bookkeeping with neither a read issued nor a burst returning, so an enable of those two misses it, and lost lines stall the tile path. Self-clearing or sticky register bits fail the same way under an enable of APB writes.
     - high
     - Derive each enable from its group's own load conditions, and prove that a closed gate implies D equals Q.
   * - IP-7
     - A fill copy whose enable samples the previous stage takes the next beat's data when beats for two destinations follow each other after idle. Read data may return anywhere up to tphy_rdlat, so a registered enable cannot predict a burst.
     - medium
     - Load the fill enable at the same edge as the previous stage, and act on returning data one cycle after capture.
   * - IP-8
     - In scan shift the enable flops hold shifted data, so a wrapper gate without a test enable would drop bits of the chains.
     - medium
     - Test enable on scan_en, as for the regional gates, and the new gates in the scan checks.
   * - IP-9
     - A load enable on the read capture can be turned into an unwrapped clock gate by synthesis gate insertion, which would gate a DFI register.
     - low
     - Keep the pass-through and DFI registers out of gate insertion and check the netlist.
   * - IP-10
     - R5's ratio is at the typical corner. Leakage adds to both figures, so the ratio rises at 100 C.
     - low
     - State the corner of the ratio and report the hot corner too.
   * - IP-11
     - Resizing the free tree moves the latency of the DFI registers, so their port timing and hold buffers move.
     - low
     - Sign off port timing, insertion and skew again after the change.
   * - IP-12
     - The flop inventory did not reconcile (2,720 counted once, 3,760 per pseudo-channel, 3,240 stated), and the 768 fill flops were counted once for two pseudo-channels.
     - low
     - Give the inventory per pseudo-channel and redo the estimate from it.

Review of the fill-copy gating
------------------------------

The broad change above was not made. A narrower one was reviewed in its
place, by a reader who had no part in it and got the requirements and the
proposal only. The three 256-bit copies of each fill beat (tile half A, tile
half B and the program copy) move from the ungated clock to the gated clock
of the region that reads them, the tile clock and the fetch clock. Their
names, load conditions and placement stay. Because a regional enable opens
its gate one edge after its work term, the fetch and tile work terms also
take the beat one register earlier, at the intake's output. No gate is
added, so the seven regional gates stay the only gates on clk_dfi.

The reader worked single beats after idle, back-to-back beats for different
destinations and pseudo-channels, the intake gate closing, each reset alone
and together, scan shift and capture, the new enable path across the strip
and the gated trees, and found one fault.

.. list-table::
   :header-rows: 1
   :widths: 7 43 8 42

   * - id
     - failing case
     - severity
     - fix, and the run that covers it
   * - FC-1
     - The proposal expected the same saving at full load as at idle. In
       the full-load window both pseudo-channels stream tiles, so the tile
       and fetch gates are open at every edge and the copies are still
       clocked there. The ratio falls to about 29%, not 34%.
     - low
     - The expected effect is stated as about 1.9 mW off the idle figure
       and no change at full load, an estimate until measured. The figure is
       measured by ``make power-idle`` in run R11, and the miss stays in
       ``signoff/pending``.

The first fill beat after idle is the case that only the new work term
covers, and the bench's workload run fills both tiles right after its idle
window. With the two new terms removed from the RTL, the design's bench
fails (``runs/r11.rst``).

Review of the start and result-read mends
-----------------------------------------

Two mends changed the RTL after layout: the fence starts a descriptor as
soon as one is ready, with no hold for fill beats, and the result buffer's
port gives a host read priority over a result write, which waits in a
one-line park. A reader who had no part in them got the requirements, the
interface, the specification and the RTL change. The reader worked beats
judged before, in and after the start cycle against every memory a
descriptor reads, port conflicts, a yield or a lost acknowledge at the
start, rst_dfi_n, and the clock enables; and for the park every case of a
result write, a parked write, the same line and a host read, with a bench
of its own around ``pseq_tile`` (60 seeds of 40 descriptors, the longest
wait 30 cycles, every line checked after each descriptor) and a checker of
the gated tile clock at every park load and write. Neither mend failed. The
31-cycle bound is exact. Two faults outside the mends came up.

.. list-table::
   :header-rows: 1
   :widths: 7 43 8 42

   * - id
     - failing case
     - severity
     - fix, and the run that covers it
   * - MR-1
     - The bench's yield bound left out RL + 2, so ``+test=mixed +seed=7
       +rl=40`` failed with a grant at 42 cycles against a bench bound of
       35, while the interface's T_yield is 56 there.
     - low
     - The bench computes the interface's formula, with W over every
       window of the interface's table (it had used five of them). mixed
       and yield, seeds 1 to 20, with and without ``+rl=40``.
   * - MR-2
     - The specification described an 11-stage delay line, a launch tWL
       minus 4 cycles after the WR and a column register, which the RTL no
       longer has.
     - low
     - The specification describes the 12 stages, the launch tWL minus 3
       cycles after the WR and the column word as the OR of the two half
       registers.
