mxq, sixth clock tree (stopped in hold repair)
==============================================

The first tree on ``mxq-place-10``, with ``clk`` in the middle of the north edge. The trunk now
runs from the root 2 um inside the north edge down to the strip and out to the taps: root,
middle, west or east buffer, tap, about 200 um. The balancing lifts only the groups that arrive more
than 15 ps before the latest one::

    [INFO FLW-0972] 101 clock groups, mean arrival 287.6 to 561.4 ps, ...      before
    [INFO FLW-0972] 101 clock groups, mean arrival 531.3 to 565.7 ps, ...      after two passes
    [INFO FLW-0974] 189 delay buffers ahead of the clock groups
    [INFO FLW-0975] slice:0: 431.4 ps before, 539.9 ps after
    [INFO FLW-0975] tap:clock_tap_3_out_regs: 287.6 ps before, 555.9 ps after
    [INFO FLW-0976] late group gate:u_dispatch.g_store_queue\[0\].g_entry\[2\].u_range_gate.u_cell: 565.7 ps

The slices' pins see the clock at about 352 to 365 ps (their registers 187.9 ps later), against
the plan's budget of about 320 ps. The latest groups are the registers behind dispatch's and
execute's clock gates, whose tree starts after the builder's tree to the gates. On the same
placement estimate the west-edge pin of ``mxq-cts-4`` put the groups at 686 to 725 ps.

Then ``cts.balance.tcl`` put four ``BUFx2`` behind each of 709 port buffers that meet registers
directly, and setup repair met every path on the estimate, ``l2_rsp_id`` and ``l2_req_credit``
included::

    0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -137.589 | -4163.1 | -2706.1 | 96 | u_sequencer.row1_core_q\[1\]$_DFF_P_/D
    final |  0 | 241 | 37 | 2 | 7 | +0.0% |   20.324 | -1329.4 |     0.0 |  0 | u_sequencer.acc_stage_op\[4\]$_SDFF_PP1_/D

Hold repair started from 8,453 endpoints (WNS -53.9 ps, TNS -45.1 ns at FF with the 10 ps margin)
and reached -7.3 ns with about 5,700 buffers in eight minutes. It then placed 1,400 more buffers
in four minutes without gain, with the worst endpoint at -39.6 ps from the first iteration
(``u_dispatch.g_head[3].scalar_head_q[64]/SI``)::

        0 | 0 |    0 | 0 | +0.0% | -53.874 | -45117.645 | u_dispatch.g_head[3].scalar_head_q[64]$_DFF_P_/SI
     5670 | 0 | 5721 | 0 | +0.6% | -39.609 |  -7408.021 | u_dispatch.g_head[3].scalar_head_q[64]$_DFF_P_/SI
     7430 | 0 | 7132 | 0 | +0.7% | -39.609 |  -7273.957 | u_dispatch.g_head[3].scalar_head_q[64]$_DFF_P_/SI

With its cap at 40% of the instances it would have gone on for well over an hour, so the run was
stopped. ``cts.balance.tcl`` now repairs hold after setup, on its own, up to 11% of the
instances, and lets the stage go on when the resizer reaches that limit (``mxq-cts-7``).

Not found: why the last endpoints do not improve. No database was written, so the remaining
paths were not read.

The stage ran on 4 threads (``THREADS=4``).
