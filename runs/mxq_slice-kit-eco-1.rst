mxq_slice, kit-update ECO, first run
====================================

The kit update bans the fractional-drive buffers and inverters, the four-input AOI and OAI
families and the SLVT scan flops, and raises wire capacitance by 8% on M1 to M3 and 5% on M4 to
M7. This run applies it to the signed-off slice of ``mxq_slice-final-5`` as an ECO on a copy of
its routed database, in the variant ``kit`` of the slice's own folders
(``build/mxq_slice/results/asap7/mxq_slice/kit``), with the updated platform of ``make kit``.
The frozen database stays as the flow built it.

What was run, on 4 threads::

    make eco-kit-slice abstract-kit-slice eco-check-slice-kit
    make eco-check-bad
    signoff run signoff/mxq_slice_eco.toml -j 4 --record

``eco-kit-slice`` copies the frozen ``6_final.odb``, extracts it with the updated rules and runs
two sessions. The first (``flow/kit/eco_kit.tcl``) replaces every banned instance
(``flow/kit/replace.tcl``, which the trial now shares), reads the extracted wires at SS and FF,
repairs slew to 296 ps, setup to 20 ps and hold to 10 ps where they fall short, legalizes the
changed cells with every other cell locked, and routes their nets globally. The second
(``eco_kit_route.tcl``) routes those nets in detail, puts the fill back and connects the
supplies. The final stage of the flow then extracts with the updated rules and writes
``6_final.odb``, the netlist, the SPEF and ``6_final.gds``. ``abstract-kit-slice`` writes the LEF
and the slow, fast and typical Liberty views for the top's ECO, one corner a session, from the
updated kit's Liberty.

Replacements and changes
------------------------

The slice had 29 banned instances. Each four-input AOI or OAI became its AO or OA cell with an
``INVx1`` after it, in its own Vt::

    [INFO FLW-0803] OAI22x1_ASAP7_75t_L -> OA22x2_ASAP7_75t_L + INVx1_ASAP7_75t_L: 4
    [INFO FLW-0803] OAI22x1_ASAP7_75t_R -> OA22x2_ASAP7_75t_R + INVx1_ASAP7_75t_R: 8
    [INFO FLW-0803] OAI22x1_ASAP7_75t_SL -> OA22x2_ASAP7_75t_SL + INVx1_ASAP7_75t_SL: 2
    [INFO FLW-0803] CKINVDCx5p33_ASAP7_75t_R -> CKINVDCx8_ASAP7_75t_R: 11
    [INFO FLW-0803] CKINVDCx5p33_ASAP7_75t_SL -> CKINVDCx8_ASAP7_75t_SL: 1
    [INFO FLW-0803] AOI211x1_ASAP7_75t_L -> AO211x2_ASAP7_75t_L + INVx1_ASAP7_75t_L: 1
    [INFO FLW-0803] AOI22x1_ASAP7_75t_R -> AO22x1_ASAP7_75t_R + INVx1_ASAP7_75t_R: 2

=========================  =========  ==========================
family                     instances  became
=========================  =========  ==========================
four-input OAI22           14         OA22x2 and INVx1
fractional clock inverter  12         CKINVDCx8
four-input AOI22           2          AO22x1 and INVx1
four-input AOI211          1          AO211x2 and INVx1
SLVT scan flop             0
fractional buffer          0
=========================  =========  ==========================

The capacitance put 39 pins of 6 nets over the slew target at SS: the worst, 306.9 ps, at
``output930/A`` at the end of a long wire from an ``INVx1``, the rest on the loads of ``BUFx3``
and ``BUFx5`` drivers with 17 to 52 loads. The slew repair buffered those 6 nets with 10 buffers.
Setup and hold needed nothing::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.

The 96 nets on the changed cells were routed again. The detailed router read 706 markers after its
first pass and none after its fourth, and the final report reads none either. ``make
eco-check-slice-kit`` counts the changes against the frozen copy::

    pass  mxq_slice: 0 banned instances after the ECO, 96 cells on the ban list
          mxq_slice: 29 banned instances replaced, 17 inverters added with them
    pass  mxq_slice: 10 of 48632 instances changed beyond the replacements (0.02%, at most 5%): added 10, removed 0, resized 0, moved 0
    pass  mxq_slice: VDD special wires and vias, 18234 in the frozen database, equal
    pass  mxq_slice: VSS special wires and vias, 18329 in the frozen database, equal
    pass  mxq_slice: 4 macros, each in its place and orientation

``make eco-check-bad`` now makes its four bad inputs from this database, and each fails its own
item alone, for example
``FAIL  mxq_slice: 4871 of 48632 instances changed beyond the replacements (10.02%, at most 5%)``.
The final report of the variant (``reports/asap7/mxq_slice/kit/final_summary.txt``) gives 48,655
cells, 18.9% SLVT, no banned instance and a clean placement check.

Timing
------

Both columns are timed on extracted wires with the updated kit, functional mode, one corner a
session (``trial_timing.tcl``, ``reports/asap7/mxq_slice/kit/timing/table.txt``), in ps:

==========================================  ============================  ==========================  ======
figure (func)                               frozen database, updated kit  after the ECO, updated kit  change
==========================================  ============================  ==========================  ======
setup worst slack, SS                       +69.8                         +70.1                       +0.3
setup failing endpoints, SS                 0                             0                           +0
hold worst slack, SS                        +42.3                         +42.6                       +0.3
hold failing endpoints, SS                  0                             0                           +0
worst slew, SS                              306.9                         293.4                       -13.5
pins over the slew limit, SS                0                             0                           +0
pins over the 296 ps slew target, SS        39                            0                           -39
clock insertion, latest, SS                 241.3                         241.2                       -0.1
clock insertion, earliest, SS               208.7                         209.3                       +0.6
clock skew, SS                              32.6                          31.9                        -0.7
clock at fakeram_256x64 pins, latest, SS    241.3                         241.2                       -0.1
clock at fakeram_256x64 pins, earliest, SS  231.7                         231.7                       +0.0
setup worst slack, FF                       +349.6                        +349.6                      +0.0
setup failing endpoints, FF                 0                             0                           +0
hold worst slack, FF                        +14.6                         +14.5                       -0.1
hold failing endpoints, FF                  0                             0                           +0
worst slew, FF                              288.8                         287.4                       -1.4
pins over the slew limit, FF                0                             0                           +0
pins over the 296 ps slew target, FF        0                             0                           +0
clock insertion, latest, FF                 143.0                         142.9                       -0.1
clock insertion, earliest, FF               123.8                         124.4                       +0.6
clock skew, FF                              19.2                          18.5                        -0.7
clock at fakeram_256x64 pins, latest, FF    143.0                         142.9                       -0.1
clock at fakeram_256x64 pins, earliest, FF  138.2                         138.1                       -0.1
==========================================  ============================  ==========================  ======

Setup and hold move by under 1 ps at either corner, and so does the clock, whose 12 inverters
became ``CKINVDCx8``. The ECO's own session reads setup 54.9 ps at SS, less than the table,
because it times with the flow's constraints, which leave ``scan_en`` free; sign-off holds it by
case analysis.

Sign-off
--------

``signoff run signoff/mxq_slice_eco.toml`` reads the ECO'd database with the updated kit's Liberty
and extraction rules as its corners, and holds the frozen copy's ports, pins, pin order and
outline. It passed::

    PASS  frozen       4 of 4 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 392 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  corners      17 of 17 items passed, 393 s
    PASS  drc          3 of 3 items passed, 1187 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mxq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals are the ECO's own targets, setup at least 15 ps and hold at least 6 ps. Against the
sign-off of the frozen slice on the installed kit (``mxq_slice-final-5``):

=============================  =====================  ========================
figure (sign-off)              frozen, installed kit  after the ECO, updated kit
=============================  =====================  ========================
setup slack (SS)               +95.9 ps               +70.1 ps
hold slack (FF)                +13.5 ps               +14.5 ps
worst slew (SS)                293.2 ps               293.4 ps
clock latency                  204 ps                 207 ps
clock skew                     28.4 ps                28.3 ps
wire capacitance               69.5 pF                74.2 pF
IR drop                        0.28%                  0.28%
power                          35.0 mW                35.2 mW
wire                           373,463 um             373,495 um
=============================  =====================  ========================

Nearly all of the 25.8 ps of setup went to the capacitance, as the kit trial had priced it.

Time and memory
---------------

===========================================================  =================  ===========
step                                                         time               peak memory
===========================================================  =================  ===========
repair session (``eco_kit.tcl``, 4 threads)                  2 min 18 s         2.2 GB
route session (``eco_kit_route.tcl``, 4 threads)             34 min 30 s        15.6 GB
final stage: extraction, netlist, SPEF, GDS                  4 min 16 s         2.1 GB
views, three sessions (timed on the first run)               2 min 5 s
sign-off (``-j 4``)                                          19 min 47 s
===========================================================  =================  ===========

Two earlier runs of the same ECO routed in the repair session itself, within 1 ps of these
figures. With the Liberty views and the extracted wires loaded, the detailed router peaked at
17.6 GB on 4 threads and 17.4 GB on 3, so the detailed route now runs in a session of its own
without them.

Faults met on the way
---------------------

The first session stopped at the slew repair with ``[ERROR EST-0104] inconsistent parasitics
state``: the replacements had changed nets through the database after the parasitics were read,
and the resizer refuses to start on nets changed outside its own edits. The replacements now come
before the estimate and the SPEF, and the replaced cells' nets, which the SPEF knows by their old
pins, are estimated from their placement.

The first sign-off run, on the first database, failed ``corners`` on ``shadowed/FF``: the updated
kit's FF folder also holds a later view of the RVT SIMPLE cells (``nldm_250407``), which a file
pattern of any date took in as well. The corners now name the platform's dates. The same run failed ``record``, since
``runs/signoff.csv`` had no row for ``mxq_slice_eco``; this run wrote them with ``--record``. The
other 28 checks passed.

A third run moved the whole route, global and detailed, into a session of its own. The global router there knew
nothing of the 27 nets that the first session had made (the 17 nets inside the pairs and 10 of the
new buffers), so they got no guides and no wires, and sign-off found them open::

    FAIL  lvs          6 of 7 items passed, 278 s
            fail opens: 27 of 49145 nets open: _75725__kit_inner (_75725_/Y on M1 at 31.385 100.674 um does not reach _75725__kit_inverter/A), ...
    FAIL  parasitics   0 of 3 items passed, 380 s

The global route now runs in the first session, where those nets are made, and the database keeps
their guides for the detailed route.

Rebuilt on a new machine
------------------------

With the slice rebuilt from an empty build folder (runs/mxq_slice-final-5.rst), ``make
eco-kit-slice`` ran again on the flow of commit f74f2c5 (the kit scripts of commit eaca569, 4
threads) and gave the same table (setup +70.1 ps at SS, 29 banned instances replaced, 10 of 48,632
instances changed beyond them). ``make abstract-kit-slice`` wrote the ECO'd slice's views, and
``signoff run signoff/mxq_slice_eco.toml -j 4`` on this database ended in SIGNOFF PASS (30 passed;
antenna, rebuilt, levels and faults not applicable; setup +70.1 ps, hold +14.5 ps, ``record``
passed against runs/signoff.csv). ``make eco-check-slice-kit eco-check-bad`` passed on the ECO and
each of the four bad inputs failed as its target expects.

Not checked
-----------

Flat timing and the flat clock tree with the top were not run: the top's ECO reads the views that
this run wrote. The retry of the detailed route on DRT-1231 was not needed here and has not run.
The trial's replacement and legalization through ``replace.tcl`` ran once on the frozen copy
(46 instances placed anew, placement clean), but the trial's route has not run since.
