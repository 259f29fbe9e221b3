Kit update, second trial: the slice of mxq_slice-final-5
========================================================

``make kit-trial-slice`` (``flow/kit/kit.mk``, 2 threads) on a copy of the routed slice of
``mxq_slice-final-5``, as in ``kit-trial-1``: the frozen database timed with the installed kit, the
same database with the updated kit (capacitance raised 8% on M1 to M3 and 5% on M4 to M7), and the
database with every banned instance replaced and routed where it changed, with the updated kit. No
timing repair. Each state is timed in a session of its own at SS and at FF.

Replacements (``replace.log``): 29 instances, of which 17 four-input AOI or OAI gates became an AO
or OA gate and an inverter (46 instances placed anew in all) and 12 ``CKINVDCx5p33`` became
``CKINVDCx8``; 92 nets rerouted.

Figures (``table.txt``, func mode, ps)::

    figure                                   installed   updated kit   replaced   change
    setup worst slack, SS                     +95.9        +69.8        +69.8      -26.1
    hold worst slack, SS                      +39.9        +42.3        +42.7       +2.8
    worst slew, SS                            293.2        306.9        306.9      +13.7
    clock insertion, latest, SS               238.2        241.3        241.1       +2.9
    clock skew, SS                             32.3         32.6         31.9       -0.4
    setup worst slack, FF                    +352.7       +349.6       +349.6       -3.1
    hold worst slack, FF                      +13.5        +14.6        +14.4       +0.9
    worst slew, FF                            278.9        288.8        288.7       +9.8
    clock insertion, latest, FF               141.2        143.0        142.9       +1.7
    clock skew, FF                             19.0         19.2         18.5       -0.5

As in the first trial, nearly all of the cost is the wire capacitance; the replacements move no
figure by more than 0.6 ps. The slice keeps 69.8 ps of setup, its worst slew stays under the
320 ps limit by 13 ps, and hold rises. The margins held in closure (setup at least the trial's
loss and +15 ps, slew 296 ps) cover it.
