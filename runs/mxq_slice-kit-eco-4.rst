mxq_slice, kit-update ECO, fourth run: the kit scripts of the longer detailed route
===================================================================================

The slice's kit-update ECO as in ``mxq_slice-kit-eco-3``, on the same frozen copy of the slice,
with the kit scripts of commit 7ecfb08. ``kit_detailed_route`` now takes its iteration count as an
argument, and the kit's route passes 24 where it had 10, for the sake of the top. The threshold
voltage step that the same commit adds to ``flow/kit/eco_kit_vt.tcl`` runs at the top alone.
The kit's rules are date-based, so the slice's ECO, its views and its sign-off ran again.

What was run: ``make eco-kit-top`` (which runs the slice's ECO and views first, on 4 threads),
then ``make signoff-eco-slice THREADS=6``.

The route stopped at its fourth iteration with no marker, as before (724, 22, 9, 0), so the
longer limit was never reached. The figures are those of ``mxq_slice-kit-eco-3``: setup +70.1 ps
at SS, hold +42.8 ps at SS and +13.3 ps at FF, worst slew 293.4 ps at SS
(``reports/asap7/mxq_slice/kit/timing/table.txt``). The GDS is the same as that run's, record for
record, with only the dates in its library and structure headers differing.

Sign-off: ``SIGNOFF PASS mxq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, with setup +70.1 ps at SS, hold +13.3 ps at FF and 35.2 mW.
