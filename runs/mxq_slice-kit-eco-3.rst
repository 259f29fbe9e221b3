mxq_slice, kit-update ECO, third run: the kit scripts of the slew split, views with slew tables
===============================================================================================

The slice's kit-update ECO as in ``mxq_slice-kit-eco-2``, on the same frozen copy of the slice,
with the kit scripts of commit 629f9cd: the hold of the cells on held nets during the repairs is
now a procedure shared with the top's third ECO round (``kit_hold_for_repairs`` in
``flow/kit/replace.tcl``), and the slew split and capacitance margin of ``flow/kit/eco_kit.tcl``
apply at the top alone, so the slice's ECO does what it did before. Its views for the top's ECO
are now those with slew tables (``abstract-kit-slice``, commit 330141b). The rules of the kit
are date-based, so the fresh checkout ran the kit update and the whole ECO again.

What was run, on 4 threads::

    make signoff-eco-slice THREADS=4

The figures are those of ``mxq_slice-kit-eco-2``: 27 instances added, 29 resized and 1 moved
against the frozen database, 108 nets routed again, no router marker; on the updated kit setup
+70.1 ps at SS, hold +42.8 ps at SS and +13.3 ps at FF, worst slew 293.4 ps at SS
(``reports/asap7/mxq_slice/kit/timing/table.txt``). ``abstract-kit-slice`` wrote 2,720 tabled
constraints a corner.

Sign-off: ``SIGNOFF PASS mxq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, with setup +70.1 ps at SS, hold +13.3 ps at FF, worst slew 293.4 ps and IR drop 0.28%.
Its record item passes against the figures recorded by the first run.
