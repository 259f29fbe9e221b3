mxq, third clock tree (stopped)
===============================

``mxq-cts-2`` again, with ``scan_in[20]`` and ``scan_out[20]`` timed against ``hclk``. The taps were
balanced as in that run (top registers 644.8 to 657.7 ps, slices 652.9 to 665.5 ps, late at SS).
The SDC's new lines for the chain 20 ports matched nothing in this run, because the escaped
brackets inside braces reach OpenSTA as backslashes (``STA-0366``), so those two ports were left
without delays here. The SDC now names them without escapes.

Setup repair ended after about six minutes with 22 failing endpoints, all on the scan ports of
slice 3 and ``scan_out[9]``::

    final |  2 |  517 |  31 |  9 |  33 | +0.0% | -79.839 | -1724.1 | -751.5 | 22 | u_slice3/scan_in[0]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 8277 endpoints with hold violations.
        0 | 0 | 0 | 0 | +0.0% | -141.887 | -117587.453 | u_dispatch.g_head[3].head_q[163]$_DFF_P_/SI

The ``l2_rsp_id`` paths were repaired. Hold repair then placed about one buffer every
12 seconds, so it would not have ended in the session, and the run was stopped. The hold failures
are shift paths (``QN`` to the next flop's ``SI``) between registers whose clocks differ by
over 100 ps. The taps were balanced on the mean of all their registers, but below each tap the
builder makes one tree for the plain registers and one for the clock gates, and each gate's
registers get a tree of their own, which it does not balance against the plain ones.

Next (``mxq-cts-4``): the balancing in ``cts.balance.tcl`` works on every clock group, not only on
the taps. A group is a slice, the plain register tree of a tap, or a clock gate, and each gets
delay buffers ahead of its root until its mean arrival meets the latest group's.

The stage ran on 4 threads (``THREADS=4``).
