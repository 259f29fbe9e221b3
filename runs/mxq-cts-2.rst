mxq, second clock tree (stopped)
================================

The first tree on ``mxq-place-9``, with the two changes that ``mxq-cts-1`` asked for.

``scan_en`` and ``scan_mode`` get no input delay in the flow. Sign-off holds both by case analysis
in every mode, so no path starts at them there. The flow leaves them free so that the scan flops'
shift paths are still timed for hold, and without an input delay they no longer start the 11,902
setup paths into the ``SE`` pins that stalled ``mxq-cts-1`` at -368 ps. ``repair_design`` still
sizes their trees.

The slices no longer share a tap with the top's registers. Each slice's clock pin has a tap of
its own (``clock_slice_k``) beside the register tap (``clock_tap_k``), both fed by the same trunk
buffer. After the tree is built, ``flow/mxq/cts.balance.tcl`` adds ``BUFx4`` delay buffers ahead of
the taps until the mean late arrival of each tap's registers and the arrival of each slice's
registers match. The slice's registers are counted at its clock pin plus its insertion, which is
taken as the midpoint of the shortest and longest clock path of its slow Liberty view
((166.1 + 209.6) / 2 = 187.9 ps). Two passes placed 15 buffers::

    [INFO FLW-0972] tap 0: top registers 604.4 ps (2347), slice 583.5 ps     before
    [INFO FLW-0972] tap 1: top registers 659.1 ps (6835), slice 584.0 ps
    [INFO FLW-0972] tap 2: top registers 568.6 ps (681), slice 586.0 ps
    [INFO FLW-0972] tap 3: top registers 511.9 ps (130), slice 574.0 ps
    [INFO FLW-0972] tap 0: top registers 657.7 ps (2347), slice 664.4 ps     after
    [INFO FLW-0972] tap 1: top registers 656.9 ps (6835), slice 664.6 ps
    [INFO FLW-0972] tap 2: top registers 647.1 ps (681), slice 665.5 ps
    [INFO FLW-0972] tap 3: top registers 644.8 ps (130), slice 652.9 ps

Timing repair then started from 200 failing endpoints and stayed at -197.0 ps on
``u_ahb.req_addr[5]/SI`` for some 500 iterations. That flop is on chain 20, which runs on
``hclk``, but ``scan_in[20]`` was timed against ``clk``. The path then falls under the bound of one
``clk`` period between the clocks, and that bound counted the 650 ps of the ``clk`` reference pin
on top of the 600 ps input delay. The run was stopped. The SDC now times ``scan_in[20]`` and
``scan_out[20]`` against ``hclk``, as the shift mode does.

Not reached: the repaired tree, hold repair, the stage report.

The stage ran on 4 threads (``THREADS=4``).
