mxq_slice, second ECO stage
===========================

The second run of ``make eco-slice``, on the routed and filled slice of ``mxq_slice-route-2``.
The stitcher now buffers every scan input, so the ECO found nothing to do::

    [INFO FLW-0960] 0 input ports without a buffer

``eco.tcl`` still takes the fill out, runs the incremental global route and a detailed route,
and fills again. That detailed route worked over the whole clean database, left 25 markers
after its first pass and took 25 minutes to clear them::

    [INFO DRT-0199]   Number of violations = 25.    (passes 0 to 2)
    [INFO DRT-0199]   Number of violations = 1.     (passes 3 and 4)
    [INFO DRT-0199]   Number of violations = 0.     (pass 5)
    detailed route: 0 violations in 5_4_eco_drc.rpt
    placement check: clean

The ``DRT-1231`` stop of ``mxq_slice-eco-1`` did not recur. The stage could skip its routing
when it finds no bare port, which would save those 25 minutes, but ``eco.tcl`` is shared with
the top and was left as it is in this build. The timing lines of ``eco_summary.txt`` have the
same fault as those of the route stage (no parasitics annotated, see ``mxq_slice-route-2``),
and the final stage's extracted figures stand in for them.

Not checked in this run: extracted timing (see the final stage) and sign-off.
