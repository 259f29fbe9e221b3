mxq, tenth placement
====================

The first placement of the RTL with accumulation chains and aged bank accesses (51,468 cells
from synthesis, 44,824 without buffers, 6,801.6 um2), on the views of the routed slice
(``mxq_slice-final-1``). Two pins moved off the west edge, where the plan had them.

* The scan ports of slice k's chains (bits 4k to 4k+3) stand on the north edge above slice k.
  From the west edge, slice 3's ports were 420 um away and missed the functional 600 ps by up to
  94 ps after the tree (``mxq-cts-4``, ``mxq-cts-5``). ``scan_in[12]`` now stands at x = 535.1 um
  and ``scan_out[12]`` at x = 422.8 um, above the slice's own pins. Chains 16 to 20, ``scan_en``
  and ``scan_mode`` stay on the west edge.
* ``clk`` stands in the middle of the north edge at x = 270.9 um, above the channel between
  slices 1 and 2, so that the trunk reaches each slice in about 200 um (``mxq-cts-6``).

Global placement ended at iteration 428 with an overflow of 0.10, and detailed placement
passed its check. The chains hold 2,557 flops each (16 to 19) and 80
(20), and the merges stand in their bands (894, 1,340, 1,284 and 864 cells).

Report lines (``reports/asap7/mxq/base/place_summary.txt``)::

    setup WNS -62.4 ps  TNS -567.1 ps  (slow corner)
    hold WNS -13.6 ps  TNS -6521.4 ps  (fast corner, ideal clocks)
    limit violations: slew 40, capacitance 0
    cells 50536  cell area 7592.9 um2  macro area 62942.5 um2  core 105559.2 um2  utilization 66.8% (cells and macros over the core)
    Vt mix: LVT 16582  RVT 28616  SLVT 5338 (10.6% SLVT)
    placement check: clean

Timing
------

No scan port fails any more. The failing endpoints are all L2 inputs into the sequencer, which
the RTL change made deeper. ``l2_rsp_id[0]`` misses by 62.4 ps into ``u_sequencer.row1_core_q[1]``
and nine more sequencer registers, and ``l2_req_credit`` misses by 25.1 ps into
``u_sequencer.credits[5]``. In ``mxq-place-9`` the ``l2_rsp_id`` paths missed by 36 ps here and
were met by the repair after the tree. Every path between the top's registers meets, the worst by
26.1 ps.

======================  ==============  ==============
                        mxq-place-9     mxq-place-10
======================  ==============  ==============
RTL                     before 4a4fba8  4a4fba8
setup WNS               -100.4 ps       -62.4 ps
setup TNS               -815 ps         -567 ps
worst failing path      slice-3 scan    l2_rsp_id[0]
reg to reg              met             +26.1 ps
cell area               7,330.5 um2     7,592.9 um2
======================  ==============  ==============

Not checked here: the floorplan check (``check_plan.py``), which still expects the scan and clock
pins on the west edge as the plan places them.

Synthesis and every placement stage ran on 4 threads (``THREADS=4``).
