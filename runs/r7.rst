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
