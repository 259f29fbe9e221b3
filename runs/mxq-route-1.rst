mxq, first global route
=======================

The first global route of the top, from ``mxq-cts-7`` (``4_cts.odb``), on 8 threads. Two things
changed ahead of it, both in ``flow/mxq/route.mk``.

* Scan hold is buffered before global routing (``flow/mxq/hold_scan.tcl``). On ``4_cts.odb``
  1,225 endpoints missed hold at FF, 948 of them SI pins (worst -39.7 ps), where a QN-to-SI hop
  joins two clock-gate groups that are balanced at SS and part by up to 90 ps at FF. Each such SI
  pin got its own chain of BUFx2, sized from its slack, and a second look found none left::

      [INFO FLW-0990] scan hold round 1: 948 SI pins below 0 ps
      [INFO FLW-0990] scan hold round 2: 0 SI pins below 0 ps
      [INFO FLW-0991] scan hold: 2293 buffers

  The 277 endpoints left are lane inputs that meet a slice pin straight from their port
  (``eng_wdata``, ``eng_row_index``, ``eng_row_write``), worst -12.5 ps. Their ports sit on the
  slice pins and leave no room for a buffer in the top. The hold floor for detailed routing is
  -15 ps at the top for that reason. Setup on the estimate was +20.6 ps after the buffers.
* The stock repair at global route is left out (``SKIP_INCREMENTAL_REPAIR``), because its hold
  repair stalled on the scan paths in ``mxq-cts-6`` and ``mxq-cts-7``.

Result
------

Global routing failed after its 30 extra iterations (38 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              723700        265461           36.68%             4 /  1 / 829
    M7             1192369         61996            5.20%             1 /  5 / 524
    Total          6820288       2101169           30.81%             5 /  6 / 1353
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 143 congested cells of the final report lies over a slice, within 5 um of the
south edge, and the nets named there are ``eng_row_slot`` (78), ``eng_row_valid`` (34) and
``eng_row_ready`` (31). These are the 32 lane ports that the top also reads or drives, so they stand
on M7 at the south edge and their wires climb over the slice to their port buffers in the strip.
Over a slice the top has M7 alone: the slice owns M1 to M6, and M8 carries the grid with no signal
capacity. Yet the router moved these nets sideways near their ports (``eng_row_slot[1]``, whose
port is at x = 59.46 um, shows up at x = 53.0 um and y = 4.0 um), where there is no horizontal
capacity, and every such step counts as overflow.

The router's guide for ``eng_row_slot[1]`` in ``5_1_grt-failed.odb`` climbs M7 from the port to
y = 1.7 um, steps across on M6, climbs M7 again to 4.6 um, steps 6 um west on M6 and from there
climbs M7 straight to the strip. So M7 capacity is missing only in the first 5 um above the south
edge, where the ports are, and not over the rest of the slice. Why it is missing was not found. The ports are about 15 um apart and none of
them lies under an M7 power strap (checked against the straps at 2.0 + 10.8k um, 1.31 um wide),
so neither crowding nor the straps explain it. Neither does the clock's layer range: a
global route of the same database with the clock range raised from M6-M7 to M6-M8 (three
congestion iterations, outside the flow) gave exactly the same overflow as one with the flow's
settings (1,345 each). The next things to read are the router's pin access for an M7 pin on the die
edge inside the slice's footprint, and the M6 capacity that the slice's abstract leaves near its
edge (M6 carries 829 of the overflow).

The strip itself routed without overflow, and M2 to M5 stayed at 26 to 43% use.

Separately, the lane ports that abut slice pins (``eng_wdata`` and the others on M3) stand 1 nm
below the die edge, which the router reports as outside the die (GRT-0036) and sign-off's
``inside`` item would fail: they must be put on the edge.

Not reached: detailed routing, fill, GDS and sign-off of the top. ``5_1_grt-failed.odb`` holds the
result.
