P3: placement after the reset fixes
===================================

P3 placed the RTL of commit 741cf96, in which a read beat that waits for
RREADY during rst_dfi_n turns into SLVERR with zero data, and an APB transfer
that starts just after the reset waits for the clk_dfi side. The placed
design has 53,927 cells, 12,101 of them flops, at 55% utilization of a
488.2 x 105.3 um core (4.49:1). 85.5% of the cells are RVT, 13.9% LVT and
0.6% SLVT. The project's placement report read::

    3_place: 53927 cells (12101 flops), 8101.6 um2, taps 6499
    func mode, corner slow
    wns max -57.53
    tns max -1459.52

The clk_dfi group meets, with its worst endpoint at the fence's row command
register::

    u_pc0.u_fence.fence_row[5]$_SDFFE_PN0P_/D  1093.9 1082.8   11.1 (MET)

All the failing endpoints are in clk_noc, at the AXI read-data register::

    u_intake.u_axi_read.axi_rdata[33]$_SDFF_PN0_/D  898.9  956.4  -57.5 (VIOLATED)

The new zero-data term sits between the read-data FIFO's output mux and the
R data register, on every one of the 256 bits, and its select fans out to all
of them. P3 is within the -59 ps aim for this stage, so it stands. The next
RTL change for this path is to move the zeroing off the FIFO-to-register path
(for example onto the RRESP side with the data forced at the FIFO's read
port), to be judged at the next placement.

=====  ========  =========  ================================
run    WNS (ps)  TNS (ps)   worst group
=====  ========  =========  ================================
P2     -17.4     -62.7      clk_dfi and clk_noc
P3     -57.5     -1,459.5   clk_noc, AXI read data
=====  ========  =========  ================================

Unchecked: hold (no clock tree), routing, and the shift mode beyond the CI
checks, which found no unconstrained endpoint and no unmatched constraint in
either mode on this database.
