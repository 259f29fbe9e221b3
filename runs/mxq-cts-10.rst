mxq, tenth clock tree: ``clk`` on the west edge
================================================

The requirements put ``clk`` on the west edge, and the pin had stood in the middle of the north
edge since ``mxq-place-10``. This run builds the tree from the west edge on a copy of the placed
database of ``mxq-place-12``, with the pin moved there by a script: M4 at x = 0, y = 125.724 um,
the track nearest to 1 um above the slices' north edge in that layout. The stage is the flow's
own (``do-4_1_cts`` with ``flow/mxq/cts.mk``) on 3 threads. The global route and
``cts_rebalance.tcl`` ran in a session of their own, followed by the scan hold chains of
``hold_scan.tcl``. Flat figures come from OpenSTA with the top's global-route parasitics and the
routed slice of ``mxq_slice-final-4`` on its extracted wires.

Where the insertion went before. On ``mxq-final-1`` (routed, extracted, SS late) the latest
register, ``u_dispatch.g_store_queue[2].g_entry[3].range_q[10]``, had its clock at 559.2 ps::

    port and root BUFx12                      30.1 ps
    trunk, about 200 um, to the tap          141.6 ps   (0.7 ps/um on the 0.064 um rule)
    tap                                       39.3 ps
    builder's tree to the gate, 3 levels     133.7 ps
    balancing delays, 3 BUFx4                106.1 ps
    clock gate                                21.0 ps
    tree below the gate, 2 levels             87.5 ps

The slice pins were at 312.6 to 327.8 ps, 120 ps of it in four ``BUFx4`` each, and the queue
macros' read clocks at 403.2 to 407.5 ps. ``cts.balance.tcl`` left every macro out, and the
timer's list of register clock pins leaves out the macros' write clocks, so neither was balanced.
Flat skew was 156.0 ps at SS, a macro against a register, and 111.5 ps at FF.

The trunk. A root ``BUFx16f`` at the pin, a repeater halfway to the middle of the row, a buffer
there and one above the midpoint of each pair of slices, then three taps for each slice (slice,
registers, clock gates). The trunk nets carry a rule of 0.160 um width and 0.096 um space on M6
and M7. On the global routes the port reaches the first delay buffer ahead of a slice tap in 190
to 197 ps over 487 um::

    clock_trunk_root      in    4.4 out   33.4   (cell 29.0)
    clock_trunk_middle_1  in   41.8 out   76.7   (cell 34.9, wire 8.4)
    clock_trunk_middle_2  in   85.6 out  130.1   (cell 44.5, wire 8.9)
    clock_trunk_west      in  142.7 out  188.7   (cell 46.1, wire 12.6)
    clock_delay_148       in  196.1              (first of three ahead of slice 0)

Findings on the way, from runs of the stage that stopped after the balance:

- With the clock gates on a tap of their own the latest gated registers came 20 ps sooner than
  with the gates on the register taps (640.4 against 660.2 ps on the placement estimate), and hold
  misses before repair were no more (5,476 against 6,090).
- A delay buffer ahead of one clock gate takes the gate's load off the tree above it and speeds up
  the other gates on that tree. With two fixed passes some groups overshot by up to 70 ps (skew 113.0 ps),
  so the balance now measures again after each pass until no group moves.
- Sizing the last delay buffer of a run moves its group by up to 10 ps, not in the order of
  drive, so every size is tried on every group at once. On the global routes it brought the four
  slices within 5 ps of each other.
- Balancing on a mix of SS and FF midpoints brought FF skew from 46.7 to 32.1 ps on the placement
  estimate, but gave 6,238 hold misses before repair against 5,476, so the balance stays on SS.

Results, before and after:

================================== ======================== ==========================
figure                             before                   mxq-cts-10
================================== ======================== ==========================
``clk`` pin                        north edge, middle       west edge
trunk rule on M6 and M7            0.064 um (M6.W.3)        0.160 um
flat insertion at SS               559.2 ps (mxq-final-1)   538.1 ps
flat skew at SS                    156.0 ps (mxq-final-1)   43.0 ps
flat insertion at FF               348.8 ps (mxq-final-1)   326.5 ps
flat skew at FF                    111.5 ps (mxq-final-1)   34.5 ps
queue macro clock pins at SS       403.2 to 407.5 ps,       509.1 to 518.7 ps,
                                   write clocks left out    write clocks included
slice pins at SS                   312.6 to 327.8 ps        315.2 to 319.5 ps
delay buffers ahead of groups      147 (mxq-cts-9)          191, then 184 on the
                                                            global routes
hold buffers in the tree stage     4,834 (mxq-cts-9)        6,586, at the 11% limit
input hold chains                  2,836                    2,836
setup WNS after the tree           +21.4 ps (mxq-cts-9)     +20.0 ps
================================== ======================== ==========================

The flat figures count the 31,953 sinks that the project's clock-tree check counts, and the
queue macros' write clocks read 517.0 to 518.7 ps at SS and 299.0 to 299.4 ps at FF in the top's
session on the same wires, inside both windows. The earliest sink is a dispatch register at 495.2
ps and the latest a macro of slice 0 at 538.1 ps. The slices' own spread is 26.7 ps of the 43.0 ps.

Hold is the miss of this run. Repair stopped at its limit with WNS -31.3 ps and TNS -9.15 ns on
the estimate, as in ``mxq-cts-7`` and ``mxq-cts-8`` (6,585 and 6,581) rather than ``mxq-cts-9``,
whose record found no reason for its better end. Of the 5,476 hold misses before repair, 3,042
are scan hops between two clock gates' registers, 1,186 between a gate's registers and a tap's,
499 functional paths between gates and 711 paths from inputs, which the input chains take. On the global
routes ``hold_scan.tcl`` then put 2,063 buffers on 1,009 scan inputs and left hold at -12.4 ps
(TNS -0.70 ns) and setup at -24.0 ps, before the repairs of the global route stage, which this
run did not make.

Not run: the global route stage's repairs, detailed routing and extraction of this tree, the
stage report, sign-off, and the next layout with the slices raised by the lane strip.
