Integration notes
=================

Nunlet-PSEQ is delivered as one hardened strip per HBM channel, 32 on the
chip. The strip is about 473 x 105 um at 4.5:1, with its long edges
east-west, and its outline is fixed at RTL freeze. These notes give what the
chip needs around it. The ports themselves are specified in *Interface*, and
the budgets and derivations in *Specification*.

Placement and neighbours
------------------------

=====  ======================================  ========================================================
edge   neighbour                               ports
=====  ======================================  ========================================================
south  the channel's PHY                       ``dfi_``, clk_dfi
north  the channel's transaction scheduler     ``sch_``, ``fence_``
east   the next channel's strip, mirrored      none
west   the NoC router at the end of the strip  ``axi_``, ``apb_``, clk_noc, pclk, resets, test and scan
=====  ======================================  ========================================================

The east edge has no pins, so two strips abut there, the second mirrored
about its vertical axis. In the mirrored copy pseudo-channel 0 lies on the
east half of the south and north edges, and that channel's PHY and scheduler
must match. The clk_dfi pin stays at the middle of the south edge in both.

Clocks
------

clk_dfi comes from the PHY and enters at the middle of the south edge. The
block's clock insertion to its registers and macro clock pins must stay
within the specification's 350 ps, because the PHY's DFI budget assumes it.
The budget inside the block is about 265 ps. The Liberty abstract will carry
the latency from the clk_dfi pin to the registers as measured in sign-off, so
chip timing sees the ports relative to the pin, and the chip balances the
clk_dfi pin itself.

clk_noc and pclk enter at the west end. Both are asynchronous to clk_dfi and
to each other. The block synchronizes its crossings itself, so these clocks
need no balancing against clk_dfi.

Port budgets
------------

The outside budgets are in *Specification*, section "Timing budgets". They
count from the mean clock arrival at the block's registers, which is the
clock pin plus the latency in the Liberty abstract. Each port is timed with a
BUFx2 driver and a 4 fF load. Hold counts with an input delay of 0 ps on
all ports.

Read data
---------

The PHY's read-data bus (``dfi_pN_rddata``, ``dfi_pN_rddata_valid``) runs to
the scheduler and to this block. The block only listens, with one pin load
per bit, and the 470 ps input budget must cover the branch to it.

The block records the owner of every RD on its DFI outputs and stores only the
bursts of its own reads. The scheduler must likewise take as its own only the
bursts of its own RDs. While the fence is held the bus carries sequencer read
data. The sequencer raises ``fence_grant`` or drops ``fence_req`` only after
the last burst of its own reads has returned, so the scheduler never receives
sequencer read data, whatever the read latency of the PHY and DRAM. That
latency enters T_yield instead.

The scheduler must keep within the specification's limit of 32 outstanding
reads per pseudo-channel, counting both owners. After a normal RD beyond 32
the owner of later bursts is undefined until the outstanding reads drain, and
results stored in that time may be wrong.

Scheduler duties under the fence
--------------------------------

The handshake is given in *Interface*, section "Fence and yield". The
scheduler must keep to the following:

* Before raising ``sch_fence_ack`` it finishes its commands and stops. It
  need not wait out its own windows, because the sequencer times its
  commands against the scheduler's, refresh included.
* While ``sch_fence_ack`` is high and ``fence_grant`` is low it issues
  nothing. A command that arrives anyway still passes and is counted in
  FENCE_ERRORS.
* To refresh while the fence is held it raises ``sch_yield_req`` and waits
  for ``fence_grant``, or for ``fence_req`` to fall if the sequencer was
  already leaving. The grant comes within T_yield. A yield during the entry
  can be answered with PREA and MRS_EXIT although no MRS_ENTER went out, so
  the MRS_EXIT value must be harmless to a DRAM still in normal mode.
* It drops ``sch_yield_req`` only after it has issued its last command,
  because the sequencer starts to enter PIM mode again at once.
* It drops ``sch_fence_ack`` only after ``fence_req`` has fallen, and raises
  it again only for a new ``fence_req``.

FENCE_ERRORS does not count three further breaches: ``sch_fence_ack`` rising
while ``fence_req`` is low, ``sch_yield_req`` rising while ``fence_grant`` is
high, and ``sch_yield_req`` withdrawn while ``fence_req`` is high and
``fence_grant`` is low. A scheduler bring-up cannot rely on the counter to
find them.

Resets
------

rst_dfi_n is the channel's DFI-domain reset. It must come from the same
source as the reset of the channel's scheduler and PHY. After it the memory
controller must initialize the DRAM again, because PIM mode, open rows and
the sequencer's state are lost. Normal commands and write data pass through
the block while rst_dfi_n is asserted.

rst_noc_n and rst_apb_n can be used alone, with the effects given in
*Interface*, section "Resets". Each reset must be held for the minimum length
given there with all three clocks running. The resets may be asserted alone
or together, in any order.

Test mode and scan
------------------

The block has 20 mux-D scan chains, none of which mixes clocks.

========  =======  =======================================
chains    clock    ports
========  =======  =======================================
0 to 14   clk_dfi  ``scan_in[14:0]``, ``scan_out[14:0]``
15 to 18  clk_noc  ``scan_in[18:15]``, ``scan_out[18:15]``
19        pclk     ``scan_in[19]``, ``scan_out[19]``
========  =======  =======================================

Shift runs at 100 MHz on all three clock ports with ``test_mode`` and
``scan_en`` at 1. ``test_mode`` bypasses the reset synchronizers so that the
tester drives the resets directly, and ``scan_en`` opens every clock gate. In
functional operation both must be 0. The RTL ties ``scan_out`` to 0, and the
flow stitches the chains by location after global placement, so their order
comes with the netlist. Each chain is cut from the flops of one clock domain
ordered along the strip, the lengths within a domain differ by at most one,
and no chain ends on the first stage of a synchronizer. The flow writes the
order to ``scan_chains.txt`` in its reports. In the netlist of the first full
run the chains hold 709 or 708 flops on clk_dfi, 477 on clk_noc and 84 on
pclk. SDFH flops have only an inverting output, so a chain of odd length
inverts its pattern.

Power
-----

VDD and VSS reach the block on M8 and M9, which carry power only. The M9
straps are the block's supply pins. They are 1.6 um wide and run north-south
over the core, a VDD and a VSS strap every 21.6 um. M8 runs east-west under
them every 5.4 um, so that no point of an M9 strap is more than 3.8 um from an
M8 crossing.

The block's static IR analysis assumes bumps at a 50 um pitch for each rail,
with VSS offset from VDD by half a pitch in both directions. The chip must
feed the block at least that densely. Each bump is taken as a point on the
nearest M9 strap of its rail. ``tools/bump_sources.tcl`` writes these points
to ``signoff/pseq_power.toml``, and they are placed as follows, from the
south-west corner of the unmirrored strip:

====  =====  ==========================  ==================  =====
rail  pitch  columns (x)                 rows (y)            bumps
====  =====  ==========================  ==================  =====
VDD   50 um  25 um, then every 50 um     25 and 75 um        20
VSS   50 um  50 um, then every 50 um     50 and 100 um       18
====  =====  ==========================  ==================  =====

Against the west end this is the worst case for VSS. No VSS bump lies
within 50 um of the west or the south edge, so the descriptor queue in the
south-west corner (``u_intake/u_queue0``, x 43.7 to 52.0 um, y 2.2 to 30.2
um) draws its ground current from the bump at (48.2, 50.0) um, 20 um north of
it. VDD has a column at x 25 um and rows at y 25 and 75 um, so a VDD bump
lies about 20 um from the centre of each queue in x and in y.

The outline (495.234 x 110.160 um) is no multiple of the bump pitch, and
every second strip is mirrored, so the bump grid falls differently on each
copy. The grid is therefore held to the limit for any registration, not only
for the one above. Over 38 registrations of each rail, with the first column
at 10 to 50 um and the first row at 0 to 50 um from the south-west corner,
the worst static drop was 1.90% on VSS (first row at 10 um, first column at
50 um) and 1.75% on VDD, against 1.88% and 1.20% with the bumps above (trial
Q4 in ``runs/ir_queue.rst``, on the routed database of run R5 with this
grid).

Across the east abutment the mirrored neighbour has its M1 and M2 rails and
its M6 and M8 straps at the same heights and on the same nets, so they line
up. None of them reaches the die edge, however. The M8 straps stop 5.1 um
(VDD) and 5.8 um (VSS) short of it, the M6 straps 4.5 and 4.7 um, and the
rails 2.2 um, so no strap meets its neighbour's unless the chip bridges the
gap. The M9 straps run parallel to the edge. The analysis assumes that
nothing meets, so each strip is fed by its own bumps alone.

The specification's limit of 3% per rail covers the block's grid from the
bumps. The drop in the chip's grid up to them comes on top and must be
budgeted at chip level. The macro power behind the analysis is an
assumption, given in *Specification*, section "Power grid".

Hand-off views
--------------

Each view is to be built by the Makefile from a clean checkout. Today the
flow runs through placement only. No clock tree, routing or sign-off run
exists yet, so none of the views below has been built.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - layout of the strip
   * - netlist
     - flat Verilog of ``pseq``, with scan flops, clock gates and chains
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - LEF
     - abstract with the outline, pins and obstructions
   * - Liberty
     - timing abstracts at the slow and fast corners, with the clk_dfi latency
       from pin to registers
   * - SPEF
     - parasitics of the routed strip
   * - pin order
     - the committed pin list, edge by edge, from which the pins are placed

A figure that rests on the macros' typical-only views or on the assumed
macro power is an estimate. Which views have been built, and whether the
block is signed off, is recorded in the run records under ``runs/``.
