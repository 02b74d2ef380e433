Trials A to K: the pin channels of pseudo-channel 0, the reset and the tree
===========================================================================

Run R5 left 115 overflow units after global routing, all but a few on M6
beside the inner column of pseudo-channel 0 (x 140 to 150 um), and detailed
routing kept 11 violations there. Trials A to K took the RTL and the flow
from synthesis to global routing at four threads each, two or three side by
side, and each was judged on the nets that cross each memory column on the
placed database (``make column-crossings``), on the global router's
congestion reports after rounds 5 and 10, and on the tree stage's timing.
No trial was taken to detailed routing.

What R5's placement showed
--------------------------

``tools/column_crossings.tcl`` on R5's placed database counts the signal
nets with pins on both sides of each column::

    column x 97.3-130.5 um: 1536 crossing nets, 1462 M6 tracks over u_pc0.u_tile/u_tile_a0/u_macro u_pc0.u_tile/u_tile_a1/u_macro
    column x 140.5-173.8 um: 1529 crossing nets, 1462 M6 tracks over u_pc0.u_fetch/u_store/u_macro u_pc0.u_tile/u_result/u_macro

The read registers of both tile halves of pseudo-channel 0 stood in its
slab (x 175 to 204 um), so all 1,024 macro outputs crossed the inner column
and 512 of them the half-A column as well. In pseudo-channel 1 the same
registers sat in their pin channels, as the plan meant. The response FIFO's
storage (clk_noc readers at x 2 to 19 um) was spread from x 36 to 261 um,
which set R5's worst setup path, and the ownership stage's single fill
register sent the beat back west across the half-A column to half B.

Trials
------

A fixed the read registers in their pin channels (FIRM, by
``flow/register_place.tcl``), with the column register beside half A. B
added the RTL changes for timing: a reset register per pseudo-channel, the
registered read of the response FIFO and the scan_out port buffers. D added
the registered gate enables, the trunk on M6 and M7 without its repeater, and
moved the column register into the middle channel of the inner column. E gave
each half its own load and pick flops, kept the enable flops with their
logic and put the scan_out buffers at the ports. F also fixed the cells that
feed only one read register beside it. G added the fill copies and was
stopped before global routing, once F had shown where the remaining
congestion sat. H replaced the column register by the OR of the two halves,
next to half A, with the fill copies, and runs the stock global route (30
rounds, no congestion allowed) with the repair after it.

In A and B the placer moved about 40% of the half selects to the slab beside
the buffers of their shared select nets, so the macro outputs crossed the
inner column again and congestion rose. The selects of bit 70 of half A in
B, for example::

    u_pc0.u_tile/_02141_ fo 1 <- u_pc0.u_tile/_10757_ AOI21x1_ASAP7_75t_R at 138.996
    u_pc0.u_tile/net19216 fo 4 <- u_pc0.u_tile/wire19217 BUFx16f_ASAP7_75t_R at 212.544
    u_pc0.u_tile/_06660_ fo 1 <- u_pc0.u_tile/_10756_ OA211x2_ASAP7_75t_R at 219.132

In D the enable flops beside their gates missed setup from the fence logic
(gate_en_tile D -44.4 ps) and scan_out[14], driven by a buffer beside a flop
at the far east end, missed by 190.9 ps. E and F put those right. In E and F
the column register in the middle channel of the inner column drew its
512 inputs and 256 outputs through that 12 um channel, where F's congestion
concentrates (y 40 to 60 um, x 140 to 160 um, ``u_pc0.pim_wrdata``).

Figures
-------

Crossing nets are counted on each trial's placed database for the three
columns of pseudo-channel 0 (C3 west, C2 half A, C1 the inner column), each
with 1,462 M6 tracks over its memories before the straps. Congestion is the
number of gcells that the global router reports over capacity after rounds
5 and 10, with R5's configuration (15 rounds, congestion allowed) in R5 and
A to F. Slacks are the tree stage's own, with placement parasitics.

=====  =====================  =============  ==========  ==========
trial  crossing C3 / C2 / C1  gcells 5 / 10  setup (ps)  hold (ps)
=====  =====================  =============  ==========  ==========
R5     766 / 1,536 / 1,529    748 / 320      +6.6        n/a
A      831 / 1,378 / 1,813    5,016 / 4,664  +7.1        +20.0
B      819 / 1,522 / 1,840    2,949 / 2,769  +6.7        +9.0
D      840 / 1,456 / 1,488    2,616 / n/a    -198.3      +20.0
E      747 / 1,463 / 1,195    1,118 / 813    +10.7       +6.7
F      737 / 1,352 / 946      735 / 479      +6.0        +12.3
H      765 / 1,101 / 1,176    510 / 405      +6.7        +6.5
J      778 / 1,084 / 1,077    28 / 3         +6.2        +8.0
K      778 / 1,084 / 1,077    17 / 0         +6.2        +20.0
=====  =====================  =============  ==========  ==========

H ran the stock global route, 30 rounds with no congestion allowed, and was
stopped after round 16, with 443 gcells still over capacity after round 15
(R5: 137 after its 15 rounds). Over the columns H is well inside the M6
tracks, but the overflow moved into the pin channels of pseudo-channel 0,
beside half A (x 125 to 140 um) and half B (x 85 to 95 um), at y 40 to 70 um,
where the read registers, their selects, the OR and the fill copies stood on
top of one another. The pictures show the gcells over capacity after round 15
in R5 (``congestion_r5.png``) and in H (``congestion_h.png``), amber for one
track over and red for more, over the memories in grey.

.. image:: congestion_r5.png

.. image:: congestion_h.png

H also took more hold buffers at the tree stage (1,321 against R5's 858),
most of them at the memory inputs, which the fill copies now reach over a
few microns. A global route of H's tree-stage database with three rounds,
followed by ``estimate_parasitics -global_routing``, reads the clk_dfi tree
at 353.4 ps of insertion, 293.7 ps at the earliest sink and 59.8 ps of skew
at SS (R5 routed and extracted: 402.4, 239.1 and 163.3 ps), with setup at
-38.4 ps before any repair after global routing. This is a global-route
estimate, not an extracted figure.

The clk_dfi tree on placement parasitics with the platform's clock wire
(51 ohm/um), from ``make clock-report`` on the tree stage's database, was
363.0 ps of insertion and 70.7 ps of skew at SS in B and 382.2 ps and 76.0 ps
in E. That wire is four times the resistance of the trunk's M6 and M7 at
double width, so these figures only compare trees and say little about the
routed one. The enable slacks of the seven gates rose from 178.7 to
446.6 ps in B to 561.6 to 843.4 ps in E, once the enables came straight from
their flops.

Trial J: wider pin channels
---------------------------

J widened the pin channel beside half A of pseudo-channel 0 from 10 to 16 um
and the one beside half B to 13 um, which takes 9 um from the intake, and
spread the fill copies evenly between the wd_in pins of their two macros
instead of at each bit's midpoint. Global routing then reached zero overflow
in round 11 of the flow's 30, with no congestion allowed::

    Total          6282488       1632654           25.99%             0 /  0 /  0

and the repair after it ran on global-route parasitics, with both
incremental routes ending in seconds (25 s after the timing repair). The
flow's own report after global routing reads setup +5.95 ps and TNS 0 at
SS. The picture shows J's gcells over capacity after round 5, the last few
in the channel beside half A:

.. image:: congestion_j.png

``make signoff`` on commit 0702e35, the flow of J with the supply grid of
``ir_queue.rst``, is run R7 (``r7.rst``). Its own global route at eight
threads reached zero overflow in round 11 as well, with setup +5.11 ps and
TNS 0 after the repair.

Trial K: the kit's hold buffers
-------------------------------

The tree stage of J inserted about 15,000 BUFx2 cells for hold, most of them
at the memory inputs, which the fill copies now reach over a few microns, and
those cells fill the same pin channels. The platform bars every cell with
``xp`` in its name, which takes the HB delay cells with it. K ran J's placed
database from the tree stage with all ``xp`` cells still barred except the
HB family. The tree stage then inserted 6,534 HB4xp67 cells and no extra
BUFx2, and closed hold with its full 20 ps margin at the placement estimate,
against +8.0 ps in J. Global routing reached zero overflow in round 9, and
the report after the repair reads setup +5.39 ps and TNS 0 (388 hold
buffers at that stage). K's change is not in the flow yet, because no run
has taken the HB cells through placement repair and detailed routing.

Not run
-------

No trial reached detailed routing, and none had extracted parasitics, so the
insertion, skew and hold of these trees on a routed database are not known.
