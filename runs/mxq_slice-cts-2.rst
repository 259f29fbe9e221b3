mxq_slice, clock tree with a larger hold margin
==============================================

The second and third runs of ``make cts-slice``. The tree and the repair after it are built as in
``mxq_slice-cts-1``, but the slice now repairs hold with a margin of its own
(``flow/mxq_slice/cts.mk``) instead of the shared 10 ps.

The first sign-off read 0.4 ps of hold, but that path was ``scan_in[2]`` reaching its first
flop with no buffer, at SS. The register paths signed off at 7.0 ps (FF), 2.4 ps under the
global route's estimate, and flat timing of the block takes another 4 to 6 ps. The second run
(on ``mxq_slice-place-4``) used 25 ps and put in 8,341 hold buffers for 5,751 endpoints, almost
all of them scan paths (a flop's QN into the next one's SI), and raised the cell area by 7.4%.
That is more margin than the sign-off figures ask for, so the margin went down to 20 ps. The
third run, on ``mxq_slice-place-5``, put in 6,667 buffers for 5,039 endpoints::

    [INFO RSZ-0046] Found 5039 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6667 hold buffers.

Report lines of the third run (``cts_summary.txt``, functional mode as sign-off reads it,
placement parasitics)::

    setup WNS 163.9 ps  TNS 0.0 ps  (slow corner)
    hold WNS 19.7 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 0, capacitance 0
    clock insertion at SS, late: min 219.1  max 247.5  mean 226.2 ps  skew 28.3 ps  (5429 sinks)
    macro clock pins at SS, late: 242.5, 247.5, 240.7, 245.9 ps
    cells 48043  cell area 5808.9 um2  macro area 2809.0 um2  core 15025.9 um2  utilization 57.4% (cells and macros over the core)
    Vt mix: LVT 10940  RVT 27957  SLVT 9146 (19.0% SLVT)

The worst hold path is a scan path (``acc_rdata[72]`` into ``g_stage[0].u_stage.rows[0][40]/SI``)
and the worst setup path is still ``bank_address_q`` to a macro's write data. Repair after the
tree left SLVT at 19.0%, so ``vt_recover.tcl`` had nothing to swap. The tree's dummy loads
include 4 ``CKINVDCx5p33`` and the netlist 17 four-input AOI and OAI cells, which the kit update
bans. They are left to the ECO.

====================================  ===========  ===========  ===========
figure                                cts-1        cts-2        cts-3
                                      (10 ps)      (25 ps)      (20 ps)
====================================  ===========  ===========  ===========
setup WNS, SS                         +167.0 ps    +120.1 ps    +163.9 ps
hold WNS, FF (propagated)             +9.7 ps      +21.9 ps     +19.7 ps
hold buffers                          2,254        8,341        6,667
clock insertion, SS, late, max        249.0 ps     244.3 ps     247.5 ps
skew, SS                              31.9 ps      24.9 ps      28.3 ps
cell area                             5,483 um2    5,961 um2    5,809 um2
utilization (with macros)             55.2%        58.4%        57.4%
====================================  ===========  ===========  ===========

Not checked in these runs: routing, extraction and sign-off.
