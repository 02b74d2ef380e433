R7: make signoff with the closure changes
=========================================

R7 is ``make signoff`` on a clean clone of commit 0702e35 at eight threads,
with an empty build folder. It carries the RTL and flow changes of trials A
to J (``closure_trials.rst``): the reset register per pseudo-channel, the
registered result read, gate enables straight from their flops, the tile
read registers, selects, OR and fill copies placed by script in widened pin
channels, the scan_out buffers at the ports, the clk_dfi trunk on M6 and M7
without its repeater, and the denser M8 straps and queue grid of
``ir_queue.rst``. Global routing runs the flow's own 30 rounds with no
congestion allowed, followed by the repair on global-route parasitics.

Global routing
--------------

The route reached zero overflow in round 11::

    Total          6278226       1649088           26.27%             0 /  0 /  0

The repair after it found 19 slew violations and 271 hold endpoints, and
both incremental routes ended (8 s after the timing repair). The flow's own
report then reads setup +5.11 ps and TNS 0 at SS. The tree stage had
inserted 5,369 hold buffers, against 1,143 in trial J on the same flow at six
threads.

Detailed routing and sign-off
-----------------------------

Detailed routing reached zero violations in pass 13 of its 20 (26,977 after
pass 0, 16 after pass 12), with no antenna violation, in 1 h 27 min at a
peak of 34.6 GB. A first attempt was killed for memory while other jobs ran
beside it, and the run was resumed from detailed routing.

The command's verdict was SIGNOFF FAIL, only because four pending rows
(routing, drc, lvs, slack) no longer had a miss under them; those rows are
now removed. Its figures: setup +1.1 ps and hold +7.8 ps over 58,313
endpoints, static IR passing, power 45.548 mW. Still open: clock slew 98.8 ps
against 60 ps at TT on 46 clock pins (worst at u_rst_apb.sync_q), and slew on
22 pins at SS (worst 0.385 ns in u_intake/u_axi_read). The project's own
reports: clk_dfi insertion 331.8 ps SS and 229.7 ps FF (limit 350), skew
85.8 ps SS (limit 80) and 66.0 ps FF, every gate enable met by 628 to 840 ps,
idle power 49.7% of full load, scan shift, four-state reset and final floorplan passing. The bad case of
the scan check could not be built, because its generator expects the chain
to end on a flop and now meets the port buffer; it stands in
``signoff/pending``.

=============================  ==============  ==============
figure                         R5              R7
=============================  ==============  ==============
global-route overflow          115             0
router violations              11              0
setup WNS, SS (ps)             -145.3          +1.1
hold WNS (ps)                  -47.4           +7.8
clk_dfi insertion SS / FF      402.4 / 281.4   331.8 / 229.7
clk_dfi skew SS / FF (ps)      163.3 / 122.9   85.8 / 66.0
static IR VSS / VDD            6.67% / 3.12%   pass
idle power                     40.7%           49.7%
=============================  ==============  ==============
