mxq, thirteenth route: detailed route and the ECO stage
=======================================================

Detailed routing of the global route of ``mxq-route-12`` (``make final-top`` on commit e353bdc,
which found every earlier stage up to date), then the ECO stage on the routed database.

Detailed route. 43.5 minutes on 8 threads, 14.0 GB at its peak. The router's markers fell from
30,758 after the first pass to 5,249, 3,722, 168 and 13, and to 0 in the sixth pass. Wire
1,182,346 um with 966,334 vias, nothing on M8 or M9 (M2 197,403 um, M3 249,156, M4 299,898, M5
124,436, M6 224,274, M7 87,176).

The route stage's report on the extracted wires (``route_summary.txt``)::

    setup WNS -68.8 ps  TNS -2268.4 ps  (slow corner)
    hold WNS -14.0 ps  TNS -134.3 ps  (fast corner, propagated clocks)
    limit violations: slew 837, capacitance 0
    cells 67311  cell area 9494.8 um2
    Vt mix: LVT 24138  RVT 36904  SLVT 6269 (9.3% SLVT)
    detailed route: 0 violations in 5_route_drc.rpt

Setup lost 88 ps against the global routes (+19.2 ps). The worst paths end at the enables of the
clock gate copies (``u_cell_split*/ENA`` in ``u_execute.u_offer_gate`` and the dispatch queues'
entry gates), whose clock arrives at the gate ahead of its registers, from head and valid flops
that fan out to copies 45 um apart; then a store merge's ``take_q`` into another slice's merge
(-41.9 ps) and the sequencer's credits into the read address (-27.7 ps).

The report's clock line (skew 250.5 ps at SS) counts the four slice clock pins at the top's own
arrival (342.0 to 370.4 ps), without the slice's tree behind them, beside the registers and the
three queue macros (559.8 to 564.5 ps); it is no skew figure. The flat clock check judges the tree.

First ECO attempt. The hold step listed 112 hold misses at FF. The ECO's slew repair found 935
slew misses on the extracted wires (the limit less 7.5%) and took them with 1,076 buffers on 689
nets and 267 resized cells; 16 pins stayed over 320 ps at SS, all on one net of long wires
(``net24563``, driven by the repair's own ``wire24573``, BUFx16f), the clock gate copies' scan
enable in the dispatch queues (370 to 393 ps). Setup repair then took 171 endpoints from -84.7 ps
to the +20.0 ps margin (81 buffers, 111 cells resized), and 230 hold buffers and 3 more from the
resizer took hold to 0.0 ps. The stage then stopped in its detailed placement (DPL-0036): the new
buffers of long wires over the slices lie farther from a row than the default reach, as in the
global route stage of ``mxq-route-12``.

A reading of the same extracted state, on a copy of the session (not a flow stage), found that the
top's nets into the slice pins were not repaired at all: the slice's timing view has no slew
limit on its inputs, so neither the flow's repairs nor the stage's report count them. With the
kit's 320 ps set as the design's limit, 2,413 pins miss it at SS, 1,568 of them slice pins: the
fill beat ``acc_wdata`` (for example ``beat[183]``, one INVx8 for four slices over 405 um, 141.8
fF, 1,097 ps at slice 0's pin), the accumulation controls and ``scan_mode`` (1,958 ps at slice 3).
Each of these pins meets a kit buffer inside the slice, whose limit is 320 ps. The top's setup on
such a path still reads +348.5 ps (``beat[183]`` into slice 0), since the view prices the slew.

Changes (``flow/common/eco.tcl``, which the slice runs unchanged):

- where slices stand, the kit's 320 ps is the design's own slew limit before the slew repair, so
  the repair buffers the nets into slice pins;
- a second slew repair pass where slices stand and misses are left after the first;
- where slices stand, the stage's detailed placement takes the top's reach of 500 um.

The cause, the slice's view without a slew limit on its inputs, is not mended in this run: a view
with the limit would re-run every stage of the top, so the ECO stage carries the limit instead.

Second attempt, with those changes. The design's limit raised the count to 2,413 slew misses; the
repair found 1,144 nets over it and took them with 2,578 buffers and 270 resized cells. The same
16 pins on ``net24563`` stayed over 320 ps, and the second pass found 2 nets and changed nothing
there. Setup repair again reached the +20.0 ps margin from -84.7 ps, the 230 hold buffers and the
resizer took hold to 0.0 ps, and the stage had 2,874 cells added and 357 resized. The detailed
placement passed (the largest move 47.4 um, HPWL +3%). The incremental global route of the changed
nets then ran on one thread in the maze router's overflow rounds for 63 minutes without an end,
and the stage was stopped.

Change. Where slices stand, the stage starts the incremental global route with
``-allow_congestion``, so that what overflow is left goes to the detailed router, which resolves
it, instead of rounds that widen the rerouted region.

Third attempt. The same repairs, to the same figures, and the same placement; its incremental
global route was still in the maze router's overflow rounds after 77 minutes, so the option did
not shorten that step, and the stage was stopped.

A copy of the stage (not a flow stage) then ran the same repairs without the incremental mode: the
changed nets lost their wires as before, and one global route after the repairs routed the 4,545
nets that had none, with 0 overflow on every layer after 12 extra rounds, in 6 minutes (the nets
with wires stay as they are).

The copy's detailed route then stopped in its first pass with DRT-1231: the scan enable pin of
``u_dispatch.g_head[3].head_q[45]$_DFF_P_`` had no access point among the wires kept around it.
The error reaches Tcl as its code alone; the pin is named only in the log.

Changes. Where slices stand, the stage routes so: no incremental mode, and one global route of the
nets without wires after the repairs (``-congestion_iterations 30 -allow_congestion``). Its
detailed route reads its own output back through a tee, and on DRT-1231 takes the wires off the
nets of the named cell and of every cell within 1 um of it, routes the nets without wires
globally again and runs again, five times at the most. The slice keeps its incremental route and
its single detailed route.

The slice's ECO stage ran again on each change to ``eco.tcl``, which it shares: its routed
database and its views came out byte for byte as before, so the top's earlier stages stayed up to
date.

Fourth attempt, with those changes. The same repairs, to the same figures (2,874 cells added, 357
resized), and the global route of the 4,545 nets without wires. The detailed route stopped on the
same pin, and the retry stopped at once (FLW-0989): the log names the cell as the database does,
with its brackets escaped, and the stage had taken the escapes out before looking it up. It now
looks the name up as given first.

Fifth attempt (commit 1aa2fae). The same repairs and global route. The detailed route stopped on
the same pin; the retry took the wires off the 47 nets around it, routed them globally and ran
again. That route read 63,609 markers after its first pass (more than the full route's 30,758,
since the rerouted nets meet the kept wires everywhere along the slices) and 1,900 after its
second, and then stopped on DRT-1231 at another pin (the scan input of
``u_dispatch.load_entry_valid_q[8]$_SDFF_PP0_``); the retry took the wires off 52 nets and began
a third route. It was still running, 1 hour 50 minutes into the stage, when this record was
written; its end is not recorded here.

Reading. Each retry costs a whole detailed route, and a pin that loses its access point among
kept wires can turn up in any pass, so the stage may need many of them. The number of changed
nets comes mostly from K14: the 2,578 buffers on the nets into slice pins, which the top's earlier
stages would place and route with everything else if the slice's view carried the kit's slew limit
on its inputs. That, rather than more retries, is the next change: the view with the limit, and
the top's stages run again from synthesis.
