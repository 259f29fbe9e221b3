mxq, ninth placement
====================

The placement of ``mxq-place-8`` repeated on the views of the routed slice (124.74 um, from
``mxq_slice-final-1``), with the same RTL and netlist (48,848 cells before the scan swap, 10,067
scan flops). Synthesis ran again only because its database carries the slice's LEF. The north
strip is now 70.74 um tall, as the floorplan was sized. Two inputs changed since ``mxq-place-8``.
Each scan input now gets a buffer of its own at its pin (``scan_stitch.tcl``). The functional SDC gives
``scan_en`` and ``scan_mode`` no input delay in the flow, which still leaves them free of case
analysis (see the clock tree run ``mxq-cts-2``).

Global placement ended at iteration 428 with an overflow of 0.10. ``l2_rsp_valid`` and
``l2_rsp_id`` stand at x = 320 um, the sequencer's median after the first placement. Detailed
placement passed its check.

Report lines (``reports/asap7/mxq/base/place_summary.txt``)::

    setup WNS -100.4 ps  TNS -815.4 ps  (slow corner)
    hold WNS -13.6 ps  TNS -6634.7 ps  (fast corner, ideal clocks)
    limit violations: slew 43, capacitance 0
    cells 48054  cell area 7330.5 um2  macro area 62942.5 um2  core 105559.2 um2  utilization 66.6% (cells and macros over the core)
    Vt mix: LVT 16197  RVT 26139  SLVT 5718 (11.9% SLVT)
    placement check: clean

Timing
------

The failing endpoints are the same kinds as in ``mxq-place-8``. Every path between the top's
registers meets.

=====================================  =========  ========
start, end                             endpoints  WNS ps
=====================================  =========  ========
``u_slice3/scan_out[3:0]`` to          4          -100.4
``scan_out[15:12]``
``scan_in[15:12]`` to ``u_slice3``     4          -68.5
``l2_rsp_id[0]`` to the sequencer      11         -36.0
``u_slice2/scan_out[1]`` to            1          -28.3
``scan_out[9]``
=====================================  =========  ========

The scan ports of slice 3 are held to the 600 ps of other ports in the functional mode. The
slice's own part of ``scan_out`` is about 250 ps after its registers' clock (441 ps from its
clock pin at SS, with about 190 ps of its insertion), so about 220 ps remain for the 420 um to
the west edge. The placement estimate gives that wire 340 ps in five buffers.

``l2_rsp_id[0]`` reaches the sequencer's accumulator stage through eight gates after the
input buffer (about 530 ps of logic at SS, of which 73 ps is one ``BUFx2`` that drives 19
loads). In ``mxq-place-8`` it missed by 4 ps with the pins at x = 271 um. Its wire is short
in both runs, so the depth decides it.

======================  ==============  ==============
                        mxq-place-8     mxq-place-9
======================  ==============  ==============
slice views             placed, 122.04  routed, 124.74
setup WNS               -92.9 ps        -100.4 ps
setup TNS               -466 ps         -815 ps
hold (ideal)            -13.7 ps        -13.6 ps
slew violations         117             43
cell area               7,368.7 um2     7,330.5 um2
======================  ==============  ==============

Not checked here: the floorplan check (``check_plan.py``) on this database, global routing.

Synthesis and every placement stage ran on 4 threads (``THREADS=4``).
