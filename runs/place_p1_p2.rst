P1 and P2: first placements, stock adder map against none
=========================================================

P1 was the first synthesis and placement of the whole block at full size,
with the platform's adder map (full and half adder cells for every adder and
counter). Synthesis gave 48,934 cells with FIFO_ENTRIES at 4, against the
plan's 50,000, so the depth stayed at 4. After detailed placement the flow's
report read::

    detailed place report_wns
    wns max -63.64
    tns max -199.53

That missed the -59 ps aim at this stage. The adder cells build ripple
carries in the window counters, loop counters and FIFO pointers, and on ASAP7
at SS a chain of them is slower than the parallel-prefix carry that ABC builds
when the map is empty. P2 ran the same RTL with ``ADDER_MAP_FILE`` empty and
nothing else changed::

    detailed place report_wns
    wns max -30.37
    tns max -153.29

The project's own placement report read -17.43 ps on the same database, since
it times the functional SDC rather than the flow's repair SDC. Synthesis gave
48,826 cells, so the empty map costs almost nothing in size. The flow keeps
the empty map from then on.

=========  =========  ========  ========
run        adder map  WNS (ps)  TNS (ps)
=========  =========  ========  ========
P1         stock      -63.6     -199.5
P2         empty      -17.4     -62.7
=========  =========  ========  ========

Not kept: the worst paths of P1, because its reports were overwritten by a
later run of the same variant before they were copied here.
