mxq, fourth clock tree (failed in hold repair)
==============================================

The tree of ``mxq-cts-3`` on ``mxq-place-9``, with the balancing of ``cts.balance.tcl`` widened from
the eight taps to every clock group of ``clk``. A group is a slice, the tree that the builder made
for a tap's plain registers (``clock_tap_k_out_regs``) or the registers behind one clock gate. Each
group got ``BUFx4`` delay buffers ahead of its root until its mean late arrival at SS met the
latest group's. The slices count at their clock pin plus 187.9 ps, as before::

    [INFO FLW-0972] 101 clock groups, mean arrival 442.3 to 704.7 ps, ...      before
    [INFO FLW-0972] 101 clock groups, mean arrival 656.8 to 705.2 ps, ...      first pass
    [INFO FLW-0972] 101 clock groups, mean arrival 686.3 to 725.1 ps, ...      second pass
    [INFO FLW-0974] 217 delay buffers ahead of the clock groups

The groups' means now lie within 39 ps of each other, but on the placement estimate every
register is clocked about 700 ps after the ``clk`` pin, above the plan's 595 ps for the whole
block. About 330 ps of that is the trunk to the taps, which the estimate prices at the clock
layer's resistance without the trunk's double width (the plan reckons 230 ps for it).

Setup repair left 12 endpoints, all on the scan ports of slice 3 and ``scan_out[9]``::

    final | 2 | 406 | 35 | 8 | 19 | +0.0% | -81.021 | -1592.4 | -464.6 | 12 | u_slice3/scan_in[0]

Hold repair started from 8,874 endpoints (WNS -86.6 ps, TNS -87.4 ns at FF, with the flow's 10 ps
margin). The worst were the response beat registers behind the ``l2_rsp_rdata`` inputs, then
the slices' input pins and the shift paths. It brought TNS to -14.1 ns and then stopped
at the resizer's limit of buffers, which ends the stage with an error::

    9000 | 0 |  8911 | 0 | +0.9% | -35.296 | -29737.438 | u_l2_if.g_band[0].beat_q[124]
    final | 0 | 10909 | 0 | +1.1% | -31.043 | -14146.034 | u_slice1/eng_wdata[65]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10909 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The stage took 54 minutes, 44 of them in hold repair, and wrote no database.

Why so many: each input port is timed for hold from the mean clock arrival with a -min delay of 0, as
the specification allows at most, while its register's clock comes about 700 ps late at SS with
the 5% derates. Early against late, that leaves most input paths tens of ps short at FF. The
slices' input pins ask for 85 to 160 ps of hold after their clock pin in the fast view, and the
scan shift paths between groups see what skew is left inside each group. How much of the total
each cause makes up was not measured in this run.

Not reached: the stage report, insertion and skew after repair, global routing.

The stage ran on 4 threads (``THREADS=4``).
