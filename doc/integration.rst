Integration notes
=================

Nunlet-PSEQ is delivered as one hardened strip per HBM channel, 32 on the
chip. The die is 495.234 x 110.160 um (core 490.914 x 105.840 um), 4.5:1 with
its long edges east-west, and the outline is fixed at RTL freeze. The strip
sits between the channel's PHY on the south edge and its transaction
scheduler on the north edge. The ports are specified in *Interface*, and the
budgets and their derivations in *Specification*.

The block is not signed off. Release 1.0 is commit 5311daf, built by run
R10 (``make signoff`` on a clean clone of that commit), and its misses are
listed in ``signoff/pending`` and the README. Every figure below names the
run that made it.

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

The east edge has no pins, so two strips abut there, the second placed
mirrored about its vertical axis (orientation FN). Each pair therefore has
its host pins at both outer ends, facing a router at each end.

Pins by edge
------------

The pins are placed by ``flow/place_pins.tcl`` from the committed list
``flow/pins.txt``. Each group of ports is spread evenly over its span of the
edge, and consecutive pins alternate between the two layers of their edge,
so that neighbours on one layer stand two slots apart. Every pin is 0.2 um
long and sits on the die boundary. Spans are in um from the south-west
corner of the unmirrored strip.

=====  ==========================================  =====  ================  ==========  ======
edge   ports                                       pins   span (um)         mean pitch  layers
=====  ==========================================  =====  ================  ==========  ======
south  ``dfi_`` of both pseudo-channels, clk_dfi   1,173  x 173.3 to 321.9  0.13 um     M5, M7
north  ``sch_``, ``fence_``                        664    x 178.3 to 316.9  0.21 um     M5, M7
west   ``axi_``, ``apb_``, clocks, resets, scan    794    y 0 to 110.2      0.14 um     M4, M6
east   none                                        0
=====  ==========================================  =====  ================  ==========  ======

The order along each edge is as follows. The bits of a bus run in index
order, from west to east on the south and north edges and from south to
north on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - order
   * - south, west to east
     - pseudo-channel 0 from x 173.3 um, the ``dfi_p0_`` ports
       ``rddata_valid``, ``rddata``, ``wrdata_en``, ``wrdata``, ``col_ph1``,
       ``col_ph0``, ``row_ph1`` and ``row_ph0``. Then clk_dfi at
       x 247.617 um, exactly half the die width. Then pseudo-channel 1 up to
       x 321.9 um in the reverse group order, ``row_ph0`` first and
       ``rddata_valid`` last.
   * - north, west to east
     - pseudo-channel 0 from x 178.3 um, ``fence_p0_grant`` and
       ``fence_p0_req``, then the ``sch_p0_`` ports ``yield_req``,
       ``fence_ack``, ``wrdata_en``, ``wrdata``, ``col_ph1``, ``col_ph0``,
       ``row_ph1`` and ``row_ph0``. Then pseudo-channel 1 from x 247.6 um up
       to x 316.9 um in the reverse group order.
   * - west, south to north
     - ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``rst_apb_n``,
       pclk (y 6.0 um), the APB ports, ``rst_noc_n``, ``rst_dfi_n``, clk_noc
       (y 17.7 um), the AXI write address, ``axi_wdata[127:0]``, ``axi_wstrb``,
       ``axi_wlast``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:128]``,
       the write response, the read address, ``axi_rid``,
       ``axi_rdata[127:0]``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``,
       ``axi_rready``, ``axi_rdata[255:128]``

Each pseudo-channel's south and north pins stand over its own logic slab, so
the PHY and the scheduler see pseudo-channel 0 on the west half of the edge
and pseudo-channel 1 on the east half. The west edge is the densest, at under
three M4 tracks per pin.

Mirrored copy
~~~~~~~~~~~~~

In the copy east of the strip every x is taken as 495.234 um less x, and the
layers, the pin sizes and the south-to-north order are unchanged. For that
copy the chip must note the following:

* Pseudo-channel 0 lies on the east half of the south edge (x 247.6 to
  321.9 um, from the copy's own west edge) and of the north edge (x 247.6 to
  316.9 um), and pseudo-channel 1 on the west half. The PHY and the scheduler
  of that channel must connect their pseudo-channels to match.
* Bus bits run in index order from east to west.
* clk_dfi stays at the middle of the south edge, x 247.617 um, because the
  pin list puts it at exactly half the die width.
* The host, clock, reset and scan pins face east, toward the router at that
  end of the pair.
* No supply strap meets its neighbour's across the abutment (see Power).

Clocks
------

clk_dfi comes from the PHY and enters at the middle of the south edge. The
PHY's DFI budget assumes that the insertion delay from the clk_dfi pin to
the block's registers and macro clock pins stays within the specification's
limit of 350 ps, at SS and at FF. The block also holds its skew over those
sinks to 80 ps. The plan's budget for the insertion was about 265 ps. The
port budgets count from the mean clock arrival at the registers (see Port
budgets).

The figures below come from ``make clock-report`` on the extracted
parasitics of the routed databases of runs R10 and R16:

=========================================  =====  ==============  ==============  ==============  ==============
figure                                     limit  R10, SS         R10, FF         R16, SS         R16, FF
=========================================  =====  ==============  ==============  ==============  ==============
insertion, latest flop or macro clock pin  350    317.0           217.7           311.3           212.4
earliest flop or macro clock pin                  236.9           159.9           235.3           156.5
skew over flops and macro clock pins       80     **80.2**        57.8            76.0            56.0
spread of the late arrivals                       43.0            34.3            38.9            32.7
arrival at the 16 macro clock pins                286.0 to 311.9  192.9 to 207.4  282.9 to 309.6  183.0 to 206.3
=========================================  =====  ==============  ==============  ==============  ==============

Figures are in ps, and bold figures miss their limit. The skew is the latest
late arrival less the earliest early arrival, so it carries the 5% OCV
derate of both sides. The macro clock pins are loaded as the memories'
typical-only views give them, so the last row is an estimate.

The trunk nets, from the entry buffer down to the taps and the gate
outputs, run on M6 and M7 at twice the width and spacing, with no repeater
between the root and the two heads. The trim aims at the 95th percentile of
arrival, so that late subtrees are sped up as well as early ones slowed
(*Specification*, section "Clocking"). The PHY's DFI budget may assume an
insertion of at most 312 ps at SS and 213 ps at FF from the clk_dfi pin, as
measured in R16, against the specification's limit of 350 ps.

The Liberty abstracts carry the insertion delay inside their arcs (see
Hand-off views), so a top that reads them sees the ports relative to the
clk_dfi pin. The chip balances the clk_dfi pin itself.

clk_noc and pclk enter at the west end. Both are asynchronous to clk_dfi and
to each other, and the block synchronizes its crossings itself, so these
clocks need no balancing against clk_dfi.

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

Read data with no read outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no read outstanding on a pseudo-channel, the PHY must hold
``dfi_pN_rddata`` and ``dfi_pN_rddata_valid`` steady, with the valid bits
low. The read-data capture register samples the bus at every clk_dfi edge
on the ungated clock, because it is a DFI register, so any toggling of the
idle bus switches 256 flops per pseudo-channel whatever the regional gates
do. The specification's idle power limit (18% of full load) assumes that
the bus carries no traffic at idle.

By default the bench's PHY model (``tb/phy_model.sv``) drives new random
data on ``dfi_pN_rddata`` at every clk_dfi edge and raises
``dfi_pN_rddata_valid`` only for the phases of a burst, which checks that
the block ignores read data without valid. With ``+phy_quiet`` it holds the
bus at its last driven value on every phase without a valid beat, as
required above. The model draws the same random words in both settings, and
the twelve runs of the design bench print the same results on the RTL with
and without the plusarg.

``make power-idle`` measures the idle and load windows with each PHY setting
from one gate-level build. The judged ratio has the quiet PHY in both
windows, and the random PHY gives a second ratio for reference. Note that the
workload issues no RD, so the load window has no read outstanding either.
On the routed database of run R7, measured with the tools of the commit that
adds this table (standard cells only, typical corner), we get:

==========  =========  ==============  =====
PHY         Idle (mW)  Full load (mW)  Share
==========  =========  ==============  =====
quiet       8.038      18.010          44.6%
random      9.862      19.829          49.7%
==========  =========  ==============  =====

The quiet bus saves 1.82 mW at idle, mostly in the hold and input buffers on
the read-data ports (0.87 and 0.18 mW) and in the merge units (0.60 mW).
Idle power still exceeds the limit of 18%. The clock tree (3.18 mW), the
fence units with their fill copies (2.03 mW) and the merge units (1.94 mW)
draw most of it, and none of them is behind a regional gate.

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
  because the sequencer starts to enter PIM mode again at once. A yield
  during the re-entry stops the descriptor again, so a descriptor progresses
  only while the scheduler leaves time between yields.
* It drops ``sch_fence_ack`` only after ``fence_req`` has fallen, and raises
  it again only for a new ``fence_req``. ``sch_fence_ack`` must not fall
  while ``fence_grant`` is high.

FENCE_ERRORS does not count three further breaches: ``sch_fence_ack`` rising
while ``fence_req`` is low, ``sch_yield_req`` rising while ``fence_grant`` is
high, and ``sch_yield_req`` withdrawn while ``fence_req`` is high and
``fence_grant`` is low. A scheduler bring-up cannot rely on the counter to
find them.

Resets
------

Each domain has its own reset port, asserted low and asynchronously, and
released through a two-stage synchronizer in its own domain. At power-up
all three resets must be asserted with all three clocks running and the PHY
held in reset, because the ``dfi_`` command and write-data outputs have no
reset and are undefined until the second clk_dfi edge. Afterwards the
resets can be asserted alone or together and released in any order, because
a reset of one domain is passed into the other two, which flush their side
of every crossing and hold their ports not ready until both sides are out of
reset. rst_dfi_n must come from the same source as the reset of the
channel's scheduler and PHY.

Each reset must be held for at least 80 ns with all three clocks running.
The specification derives the longest chain that the length must cover:

=========  =======  ====================================================  ==============
reset      minimum  longest chain                                         derived length
=========  =======  ====================================================  ==============
rst_dfi_n  80 ns    through the pclk synchronizer and back to clk_dfi     about 41 ns
rst_noc_n  80 ns    through clk_dfi and the gated intake back to clk_noc  about 7 ns
rst_apb_n  80 ns    through the clk_dfi synchronizer                      about 2.4 ns
=========  =======  ====================================================  ==============

These are derivations, each allowing one first-stage sample lost to
metastability. The bench holds every reset for 80 ns or longer, so no run
has tried a shorter one.

What each reset does at the ports (*Interface*, section "Resets", has the
full rules):

.. list-table::
   :header-rows: 1
   :widths: 13 33 30 24

   * - reset
     - DFI and scheduler ports
     - AXI (clk_noc)
     - APB (pclk)
   * - rst_dfi_n
     - Normal commands and write data keep passing two cycles later. No
       sequencer command goes out, and ``fence_req`` and ``fence_grant`` are
       low from the first clk_dfi edge of the reset.
     - Accepted reads end with SLVERR beats through RLAST, and the rest of an
       accepted write burst is taken and answered SLVERR. AWREADY and ARREADY
       stay low until both sides are out of reset.
     - A transfer waiting on clk_dfi ends with PSLVERR. One that starts just
       after the reset is held for up to two pclk cycles.
   * - rst_noc_n
     - No change. A running descriptor goes on to its end.
     - The AXI slave is reset and transfers in flight are lost. The
       descriptor queue is emptied.
     - No change.
   * - rst_apb_n
     - No change.
     - No change.
     - The APB slave is reset and PREADY is low. The registers keep their
       values.

After rst_dfi_n the descriptor queue is empty, both result halves are FREE,
and the memory controller must initialize the DRAM again, because PIM mode,
open rows and the sequencer's state are lost.

Inside the block each pseudo-channel takes the synchronized rst_dfi_n
through a reset register of its own, so its units enter and leave reset one
clk_dfi cycle after the intake, the register file and the clock entry. The
ports still see the reset from its first edge, because the issue decision,
the fence outputs and the PIM write data stop on the synchronizer's own
output. A gated region sees a reset from its second edge, which the 80 ns
allows for. In test mode the synchronizers are bypassed, and the tester
drives the resets directly.

Test mode and scan
------------------

The block has 20 mux-D scan chains of SDFH flops, and no chain mixes clocks.
The flow stitches them by location after global placement
(``flow/scan_stitch.tcl``), so their order comes with each netlist and is
written to ``scan_chains.txt`` in the flow's reports. Each chain is cut from
the flops of one clock domain, the lengths within a domain differ by at most
one, and no chain ends on a synchronizer's first stage. Of the orders tried
(stripes, and serpentines in bands of 2 to 4 um), each domain takes the one
with the least wire among those whose chain ends all lie within 320 um of
their ports. A serpentine that ended a clk_dfi chain at the east end of the
strip missed the functional output budget of its ``scan_out`` port by 15 ps
after global routing.

=========  =======  ===========================================  ============  ============
chains     clock    ports                                        length (R10)  length (R16)
=========  =======  ===========================================  ============  ============
0 to 12    clk_dfi  ``scan_in[12:0]``, ``scan_out[12:0]``        675 to 676    711
13 and 14  clk_dfi  ``scan_in[14:13]``, ``scan_out[14:13]``      675           710
15 and 16  clk_noc  ``scan_in[16:15]``, ``scan_out[16:15]``      542           542
17 and 18  clk_noc  ``scan_in[18:17]``, ``scan_out[18:17]``      541           541
19         pclk     ``scan_in[19]``, ``scan_out[19]``            84            84
=========  =======  ===========================================  ============  ============

R10's netlist holds 12,387 scan flops in these chains and R16's 12,913,
stitched at placement (``scan_chains.txt`` of each run), and ``make
scan-shift`` shifted all 20 chains of R10, R11, R14, R15 and R16 at their lengths. A chain of odd length inverts, since
each SDFH flop passes its scan data on through QN.

Shift runs at 100 MHz on all three clock ports with ``test_mode`` and
``scan_en`` held at 1. ``test_mode`` bypasses the reset synchronizers, and
``scan_en`` opens every clock gate. In functional operation both must be 0.
The shift constraints (``pseq_shift.sdc``) hold ``test_mode`` by case
analysis but time ``scan_en`` as a tester input, because STA passes no clock
through a gate whose test enable is a constant, and every gated register
would then go untimed. They leave half the 10 ns period outside the block on
``scan_en`` and on every ``scan_in`` and ``scan_out``. The flow repairs the
hold of the paths from ``scan_en`` against the same window, and since run
R15 they meet it.

The SDFH flop has only an inverting output (QN), and each SI is linked to the
QN of the flop before it, so every flop inverts. A chain of odd length
therefore inverts its pattern, and pattern generation must take the
inversion from the lengths of the netlist it targets.

Every ``scan_in`` and ``scan_out`` port has a buffer of its own (BUFx2)
placed at the port. The RTL leaves ``scan_in`` unread, so the flow's port
buffering passes it over, and the last QN net of a chain can also feed
logic. Note that
``scan_out`` carries the last flop of its chain in functional operation too,
so it is not constant although the RTL ties it to 0.

Power
-----

VDD and VSS reach the block on M8 and M9, which carry power only. The M9
straps are the block's supply pins. They are 1.6 um wide and run north-south
over the core, a VDD and a VSS strap every 21.6 um. M8 runs east-west under
them every 5.4 um, so that no point of an M9 strap is more than 3.8 um from an
M8 crossing. Below them the grid has M5 to M7 straps and M1 and M2 rails,
with M5 every 0.675 um over the two descriptor queues.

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
50 um) and 1.75% on VDD (trial Q4), against 1.88% and 1.20% with the bumps
above (trial Q5, the sign-off command). Both trials ran on the routed
database of run R5 with this grid (``runs/ir_queue.rst``). R5's own grid,
with M8 every 21.6 um, read 6.67% on VSS and 3.12% on VDD in R5.

Across the east abutment the mirrored neighbour has its M1 and M2 rails and
its M6 and M8 straps at the same heights and on the same nets, so they line
up. None of them reaches the die edge, however. The M8 straps stop 5.1 um
(VDD) and 5.8 um (VSS) short of it, the M6 straps 4.5 and 4.7 um, and the
rails 2.2 um, so no strap meets its neighbour's unless the chip bridges the
gap. The M9 straps run parallel to the edge. The analysis assumes that
nothing meets, so each strip is fed by its own bumps alone.

The specification's limit of 3% per rail covers the block's grid from the
bumps. The drop in the chip's grid up to them comes on top and must be
budgeted at chip level. On R10's routed database with this grid, the
sign-off command reads 2.12% on VSS and 1.37% on VDD, the worst at the
descriptor-queue macros, at the workload power of 45.04 mW. Most of that
power is the memories' (their typical-only views and the macro power
assumed in *Specification*, section "Power grid"), so the drops and the
power are estimates. The trials above rest on R5's workload power of
43.892 mW.

Hand-off views
--------------

``make flow-views`` writes the hand-off views of a finished database
(``6_final.odb``) to ``build/views`` and checks them, and ``make signoff``
runs it after the flow. The latest views are run R10's, the release run,
so they carry R10's open misses (clk_dfi skew, clk_noc port-register
skew). Run V1 built the same views on a copy of R5's
database and is kept for the probe figures below.

======================================================  ====================================================
file                                                    contents
======================================================  ====================================================
``pseq.gds``                                            layout of the strip
``pseq.v``                                              flat netlist with scan flops, clock gates and chains
``pseq.lef``                                            abstract with the outline, pins and obstructions
``pseq_pins.tcl``                                       pin placement, written from the database
``pseq_ss.lib``, ``pseq_tt.lib``, ``pseq_ff.lib``       timing abstracts of the functional mode
``pseq_ss.spef``, ``pseq_tt.spef``, ``pseq_ff.spef``    parasitics of the routed strip
``pseq_func.sdc``, ``pseq_shift.sdc``                   constraints of both modes
======================================================  ====================================================

Each Liberty abstract is written in a session of its own corner with the
extracted SPEF read and clk_dfi propagated, so every arc counts from the
clk_dfi edge at the pin and holds the insertion delay. A top must propagate
clk_dfi to the pin as well. In V1 ``pseq_ss.lib`` carries a clk_dfi tree
path of 238.4 to 367.1 ps. The abstracts are written with no input driver
and no output load, so the top's own drivers and loads apply.
``make views-arcs`` holds each abstract to the block's own timing at the SDC's
4 fF load. In V1 no arc differed by more than 0.36 ps, and in R10 every arc
was within the check's 3 ps at SS, TT and FF.

The abstracts carry no derate, since write_timing_model ignores the SDC's
derates, so a top applies its own. They hold only the late clock-to-output
arrival. The block's early arrival at the output probed in V1
(``dfi_p0_col_ph0[2]``) comes up to 23.4 ps earlier at SS, 16.8 ps at TT and
13.5 ps at FF, so hold on the ``dfi_`` outputs at a top that reads the
abstracts is optimistic by up to that much, and the PHY's hold budget must
allow for it. There is no abstract of the shift mode.

Each SDC copy is written from its mode as loaded on the final database and
stands alone, with no project procedures to source. ``make views-readback``
reads each copy back on ``6_final.odb`` in a fresh session and fails on any
error or warning, and both copies passed in V1.

The three SPEF files are equal, because the kit has one set of extraction
rules, and they differ only in their date line. The LEF abstract, the
netlist and the pin placement of V1 were written but not read by any tool,
and no top has read the views yet.
