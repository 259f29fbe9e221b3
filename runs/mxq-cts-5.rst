mxq, fifth clock tree (stopped)
===============================

``mxq-cts-4`` again on ``mxq-place-9``, with ``HOLD_SLACK_MARGIN=-1000`` on make's command line so
that hold repair would do nothing, as a quick way to a database for trying global and detailed
routing on the old netlist. The balancing repeated that of ``mxq-cts-4`` exactly (101 groups,
686.3 to 725.1 ps). Setup repair stayed at -94.2 ps on ``u_slice3/scan_in[0]`` for some 500
iterations, and the run was stopped after nine minutes. The routing trial on the old netlist was
dropped, and the next runs are on the new RTL with the scan ports of each slice above it and
``clk`` in the middle of the north edge (``mxq-place-10``).

Nothing in this run is in the committed flow. It wrote no database.

The stage ran on 4 threads (``THREADS=4``).
