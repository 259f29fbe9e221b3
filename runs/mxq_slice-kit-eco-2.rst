mxq_slice, kit-update ECO, second run: clock nets of the replaced inverters routed again
========================================================================================

The slice's kit-update ECO as in ``mxq_slice-kit-eco-1``, on a copy of the slice of the rebuild in
``mxq-place-16`` (the same figures as ``mxq_slice-final-5``), with the kit scripts of commit
7abb30f: the clock nets of each changed instance now lose their wires and are routed again with its
signal nets (``kit_changed_nets`` in ``flow/kit/replace.tcl``).

What was run, on 4 threads::

    make eco-kit-slice abstract-kit-slice
    make eco-check-slice-kit eco-check-bad
    signoff run signoff/mxq_slice_eco.toml -j 4 --out build/signoff/mxq_slice_eco

The replacements are those of the first run (29 banned instances, 46 instances placed anew) and so
are the repairs (10 slew buffers, no setup or hold repair). 108 nets were routed again, against 96
in the first run: the 12 more are the clock nets of the 12 ``CKINVDCx5p33`` cells that became
``CKINVDCx8``. The detailed router ended with no marker.

``make eco-check-slice-kit`` passes (0 banned instances, 10 of 48,632 instances changed beyond the
replacements, both supply nets' special wires and vias and the four macros as frozen), and ``make
eco-check-bad`` fails each of its four bad inputs on its own item alone.

Timing on the updated kit (``reports/asap7/mxq_slice/kit/timing/table.txt``), func, in ps:

==========================================  ====================  ====================
figure                                      mxq_slice-kit-eco-1   mxq_slice-kit-eco-2
==========================================  ====================  ====================
setup worst slack, SS                       +70.1                 +70.1
hold worst slack, SS / FF                   +42.6 / +14.5         +42.8 / +13.3
worst slew, SS                              293.4                 293.4
clock at fakeram_256x64 pins, earliest, SS  231.7                 233.1
clock skew, SS / FF                         31.9 / 18.5           31.9 / 18.5
==========================================  ====================  ====================

Sign-off: ``SIGNOFF PASS mxq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, with setup +70.1 ps at SS, hold +13.3 ps at FF (``lane_wdata_q[119]`` to a bank macro)
and worst slew 293.4 ps. Its record item compares the figures recorded by the first run and
passes.

Reading. Routing the twelve clock nets again moved the earliest clock at the bank macros by
1.4 ps at SS and took 1.2 ps of hold at FF. The first run kept their wires, and its sign-off
found no open net in the slice.
