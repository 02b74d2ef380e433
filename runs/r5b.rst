R5b: a denser grid for the queue drop, stopped after global routing
===================================================================

R5b ran the RTL and flow of run R4 with two changes that no commit on main
holds, at seven threads beside run R5, and was stopped after global routing.
It decided that neither change lands in that form.

The changes
-----------

* The grid. R4's worst static drop sat at the two descriptor-queue macros
  (VSS 6.67%, VDD 3.12%). The core's M7 straps went from 10.8 um to 5.4 um,
  the M5 straps over the queue macros from 2.7 um to 0.675 um, and those over
  the other memories to 1.35 um.
* The flow SDC kept the early arrival of each reset release, with no hold
  cut, so that hold repair would pad the path from ``rst_apb_n`` to the pclk
  reset synchronizer, which missed removal in the shift mode by 149.8 ps in
  R4.

Before the run the grid was judged with the router's supply analysis on the
placed database of R5, at the platform's via resistance raised tenfold to
come nearer the sign-off command's figures. Worst node of each queue macro:

========================================  ===========  ===========
grid                                      VDD (mV)     VSS (mV)
========================================  ===========  ===========
R4                                        28.5         28.5
all memory straps at 1.35 um              19.2         19.2
M6 straps at 10.8 um as well              36.7         36.7
queue straps 0.675 um, others 1.35 um     14.8         14.7
and M7 straps at 5.4 um (R5b)             12.2         12.1
queue straps 0.675 um only                15.0         14.9
========================================  ===========  ===========

These are the router's own analysis with default switching activity, not
sign-off's, so only their ratios count.

What global routing gave
------------------------

The same fifteen rounds as R4 left 175 overflow units, against 115::

    M4             1021699        298828           29.25%             1 /  0 / 38
    M5             1007971        201168           19.96%             1 /  1 / 11
    M6             1214645        388183           31.96%             2 /  0 / 114
    Total          6114408       1660161           27.15%             5 /  3 / 175

126 of the overflowing cells lie between x 140 and 150 um, on the west edge
of the microkernel store and the result buffer of pseudo-channel 0, against
68 in R4. The denser M5 straps over those macros and the doubled M6 to M7
via arrays take M6 tracks exactly where the tile read data crosses the
column. The global-route estimate of setup fell from -137.4 ps to
-199.2 ps (TNS -6,964.6 ps).

The hold repair after the tree ended at -24.3 ps, against +16.3 ps in R4.
Its worst path is the reset release, now timed as a removal check::

    Startpoint: rst_apb_n (input port clocked by pclk)
    Endpoint: u_rst_apb.meta_q$_DFF_PN0_
              (removal check against rising-edge clock pclk)
                                   -325.10   slack (VIOLATED)

The resizer does not pad asynchronous pins, so the change cannot reach its
aim, and scan-input and AXI-input hold paths that R4 had repaired stayed
open behind it (-286.6 ps and -230.7 ps).

Decision
--------

The run was stopped before detailed routing, which needs about 29 GB on
this machine and could not run beside R5's. Neither change lands as it
ran. The next grid keeps R4's straps and makes only the queue macros' M5
straps dense, which gives most of the gain (15.0 mV against 28.5 mV) at the
west end, away from the crowded columns. The removal miss needs another fix
than hold repair.

========================  ==========  ==========
figure                    R4          R5b
========================  ==========  ==========
hold buffers after tree   858         908
hold after tree (ps)      +16.3       -24.3
overflow after GRT        115         175
GRT setup WNS (ps)        -137.4      -199.2
GRT setup TNS (ps)        -4,385.7    -6,964.6
========================  ==========  ==========
