Kit update, first trial: the ECO priced on copies of both routed levels
======================================================================

The kit release bans cells and raises wire capacitance after closure. Before the ECO itself we
priced it on copies of the closed databases, so that closure can keep the cost as margin. The
updated kit comes from ``make kit`` (``flow/kit/kit_update.py``), which writes a copy of the
platform under ``build/kit``, and the trial from ``make kit-trial-slice`` and
``make kit-trial-top`` (``flow/kit/kit.mk``), on 2 threads.

The kit
-------

The ban list is derived from the Liberty views, by function and drive. A buffer or inverter is a
cell with one input whose function is that input or its complement, and it is banned where its
drive (the field after the last ``x`` of its name, since the Liberty carries no drive attribute)
is not a whole number. A four-input AOI or OAI is a cell whose function, inverted, is an OR of
ANDs (an AND of ORs for OAI) with every input in exactly one term. A scan flop is a flop whose
next state selects between two inputs by a third. Every banned cell is marked ``dont_use`` in
each of the 39 Liberty files (all corners and Vts) that hold it, and listed in
``build/kit/dont_use.txt``::

    SLVT scan flop                       8  SDFHx1 SDFHx2 SDFHx3 SDFHx4 SDFLx1 SDFLx2 SDFLx3 SDFLx4
    buffer, fractional drive            16  HB1xp67 HB2xp67 HB3xp67 HB4xp67
    four-input AOI211                    8  AOI211x1 AOI211xp5
    four-input AOI22                    12  AOI22x1 AOI22xp33 AOI22xp5
    four-input AOI31                     8  AOI31xp33 AOI31xp67
    four-input OAI211                    4  OAI211xp5
    four-input OAI22                    12  OAI22x1 OAI22xp33 OAI22xp5
    four-input OAI31                     8  OAI31xp33 OAI31xp67
    inverter, fractional drive          20  CKINVDCx5p33 CKINVDCx6p67 CKINVDCx9p33 INVxp33 INVxp67
    total                               96

The counts are cells over the four Vts of the kit (LVT, RVT, SLVT and the SRAM flavour). The
four-input inverting cells A2O1A1I and O2A1O1I are not of either family and stay allowed. The
rule finds ``CKINVDCx5p33``, which a rule on ``xp`` misses, and ``HB1xp67`` to ``HB4xp67``.

Wire capacitance rises 8% on M1 to M3 and 5% on M4 to M7, both in the flow's layer values
(``setRC.tcl``) and in the coupling and fringe columns of every table of the extraction rules
(``rcx_patterns.rules``). Resistance is kept. ``make kit-check`` compares the copy with the
installed kit, for example::

    pass  four-input AOI22: AOI22x1_ASAP7_75t_L dont_use in asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz (installed: usable)
    pass  setRC.tcl M2 capacitance 0.184542 -> 0.199305 fF/um (x1.0800, expected x1.08)
    pass  rcx_patterns.rules Metal 2 OVER 0 at 0.018 um: coupling 9.61991e-05 -> 0.000103895, fringe 8.84607e-06 -> 9.55376e-06 (x1.0800), resistance kept

Pointed at the installed kit (``make kit-check-bad``), it fails on the ban, on all seven layers
of ``setRC.tcl`` and on all seven metals of the rules.

The trial
---------

``flow/kit/trial_replace.tcl`` replaces every banned instance on a copy of the level's
``6_final.odb`` by the nearest allowed cell of the same function from
``build/kit/replacements.txt``: the next whole drive in the same Vt (``CKINVDCx5p33`` becomes
``CKINVDCx8``), the LVT twin for an SLVT scan flop, and for a four-input AOI or OAI its AO or OA
cell with an ``INVx1`` after it (``OAI22x1`` becomes ``OA22x2`` and ``INVx1``). Only the changed
cells are legalized, and the nets on their pins are routed again as the ECO stage does it
(``eco.tcl``), with no timing repair. Each database is then extracted, the frozen one with the
installed and with the updated rules and the replaced one with the updated rules, and timed in
the functional mode at SS and at FF, one corner a session (``flow/kit/trial_timing.tcl``), with
the constraints that the database was built with.

Slice
-----

The slice had 21 banned instances: 14 ``OAI22x1``, 2 ``AOI22x1``, 1 ``AOI211x1`` and 4
``CKINVDCx5p33`` in the clock tree. They became 38 instances (17 pairs and 4 clock inverters),
legalized within 0.5 um, with 93 nets routed again. The router ended with no marker after four
passes (44 minutes). ``make eco-check-slice`` passes on the result::

    pass  mxq_slice: 0 banned instances after the ECO, 96 cells on the ban list
          mxq_slice: 21 banned instances replaced, 17 inverters added with them
    pass  mxq_slice: 0 of 48546 instances changed beyond the replacements (0.00%, at most 5%): added 0, removed 0, resized 0, moved 0
    pass  mxq_slice: VDD special wires and vias, 18234 in the frozen database, equal
    pass  mxq_slice: VSS special wires and vias, 18329 in the frozen database, equal
    pass  mxq_slice: 4 macros, each in its place and orientation

Timing of the slice (``build/kit/trial/mxq_slice/table.txt``), in ps; the change is from the
first column to the last:

==========================================  ==============================  ============================  =========================  ======
figure (func)                               frozen database, installed kit  frozen database, updated kit  replacements, updated kit  change
==========================================  ==============================  ============================  =========================  ======
setup worst slack, SS                       +90.6                           +64.8                         +65.0                      -25.6
setup failing endpoints, SS                 0                               0                             0                          +0
hold worst slack, SS                        +40.1                           +43.5                         +43.0                      +2.9
hold failing endpoints, SS                  0                               0                             0                          +0
worst slew, SS                              304.2                           316.8                         316.8                      +12.6
pins over the slew limit, SS                0                               0                             0                          +0
clock insertion, latest, SS                 237.7                           240.9                         241.6                      +3.9
clock insertion, earliest, SS               210.5                           213.4                         213.4                      +2.9
clock skew, SS                              27.1                            27.5                          28.2                       +1.1
clock at fakeram_256x64 pins, latest, SS    237.7                           240.9                         241.6                      +3.9
clock at fakeram_256x64 pins, earliest, SS  230.8                           233.8                         233.8                      +3.0
setup worst slack, FF                       +345.3                          +341.9                        +342.0                     -3.3
setup failing endpoints, FF                 0                               0                             0                          +0
hold worst slack, FF                        +15.8                           +17.2                         +17.2                      +1.4
hold failing endpoints, FF                  0                               0                             0                          +0
worst slew, FF                              319.2                           323.7                         323.6                      +4.4
pins over the slew limit, FF                0                               10                            10                         +10
clock insertion, latest, FF                 141.9                           143.7                         143.7                      +1.8
clock insertion, earliest, FF               124.7                           126.3                         126.3                      +1.6
clock skew, FF                              17.2                            17.4                          17.4                       +0.2
clock at fakeram_256x64 pins, latest, FF    141.9                           143.7                         143.7                      +1.8
clock at fakeram_256x64 pins, earliest, FF  136.6                           138.3                         138.3                      +1.7
==========================================  ==============================  ============================  =========================  ======

The frozen database with the installed kit gives the sign-off figures again (setup +90.6 ps at
SS, hold +15.8 ps and slew 319.2 ps at FF), so the sessions read the design as sign-off does.
Nearly all of the cost comes from the capacitance, not from the replacements. The worst setup
path stays the bank address into the write data of ``g_bank[0].u_bank.u_high.u_macro``, a chain
of long buffered wires, and loses 25.6 ps at SS. The 10 slew misses at FF are all loads of
``net8171``, the 89-pin net of ``place8172``, whose driver is already SLVT (``BUFx10``). The
insertion rises by under 4 ps and the skew by about 1 ps. Hold gains a little at both corners,
since the wires are slower.

Top
---

The top's trial (``make kit-trial-top``) did not finish: its replacement session needed about
13 GB and was stopped three times while the slice's and the top's flows ran beside it, so the
top has no figures here yet.

What was not checked
--------------------

The shift mode, the typical corner and power were not timed. The trial's databases did not go
through the ``signoff`` command, DRC or LVS, and no GDS was written. Flat timing and the flat
clock tree across both levels were not run on the replaced databases: the top's sessions read
the slice through the views that the installed kit gave. The fill was put back with the fill
cells of all three Vts, so its count differs from the frozen database's (57,529 physical-only
cells before, 69,331 after, on the slice). Two changes to ``trial_replace.tcl`` came after the
slice's route, its message identifiers and a detailed-route argument that stayed empty for the
slice, so the slice's replaced database was not routed again for them.
