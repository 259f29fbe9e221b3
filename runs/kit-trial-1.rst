Kit update, first trial: the ECO priced on copies of both routed levels
=======================================================================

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

The top is the routed database of ``mxq-final-1``, read with the views of the slice that it was
built with. It had 709 banned instances: 436 ``OAI22x1``, 117 ``AOI22x1``, 112 ``AOI211x1``, 41
``CKINVDCx5p33`` in the clock tree and the three SLVT ``SDFHx1`` of its ECO stage. They became
1,374 instances (665 pairs, 41 clock inverters and 3 LVT flops), legalized within 0.9 um, with
3,141 nets to route again. ``eco_check.py`` passes on that legalized database
(``placed.odb``, written before any wire changes)::

    pass  mxq: 0 banned instances after the ECO, 96 cells on the ban list
          mxq: 709 banned instances replaced, 665 inverters added with them
    pass  mxq: 0 of 68523 instances changed beyond the replacements (0.00%, at most 5%): added 0, removed 0, resized 0, moved 0
    pass  mxq: VDD special wires and vias, 63071 in the frozen database, equal
    pass  mxq: VSS special wires and vias, 63164 in the frozen database, equal
    pass  mxq: 7 macros, each in its place and orientation

Its detailed route did not finish. The first run stopped on a detailed-route argument that this
OpenROAD no longer takes, and the next two, at about 13 GB each, were stopped from outside while
other flows filled the machine's memory, the last one in its third pass (8,175 markers after the
first pass, 499 after the second). So the top has no timing of
the replaced database. What it has is the cost of the capacitance on the frozen database, from
``make kit-trial-top-frozen TRIAL_SLICE_VIEWS=...`` with a copy of the slice's views of
``mxq_slice-final-4``, in ps:

=============================================  ==============================  ============================  ======
figure (func)                                  frozen database, installed kit  frozen database, updated kit  change
=============================================  ==============================  ============================  ======
setup worst slack, SS                          -57.9                           -86.6                         -28.7
setup failing endpoints, SS                    65                              132                           +67
hold worst slack, SS                           +6.5                            +7.8                          +1.3
hold failing endpoints, SS                     0                               0                             +0
worst slew, SS                                 384.0                           404.1                         +20.1
pins over the slew limit, SS                   159                             325                           +166
clock insertion, latest, SS                    559.2                           568.5                         +9.3
clock insertion, earliest, SS                  312.6                           316.8                         +4.2
clock skew, SS                                 246.6                           251.6                         +5.0
clock at fakeregfile_64x64 pins, latest, SS    408.1                           413.9                         +5.8
clock at fakeregfile_64x64 pins, earliest, SS  403.2                           408.9                         +5.7
clock at mxq_slice pins, latest, SS            327.8                           332.6                         +4.8
clock at mxq_slice pins, earliest, SS          312.6                           316.8                         +4.2
setup worst slack, FF                          +108.2                          +94.9                         -13.3
setup failing endpoints, FF                    0                               0                             +0
hold worst slack, FF                           +0.1                            -1.8                          -1.9
hold failing endpoints, FF                     0                               21                            +21
worst slew, FF                                 352.7                           372.1                         +19.4
pins over the slew limit, FF                   7                               14                            +7
clock insertion, latest, FF                    348.8                           355.8                         +7.0
clock insertion, earliest, FF                  189.1                           191.9                         +2.8
clock skew, FF                                 159.7                           163.9                         +4.2
clock at fakeregfile_64x64 pins, latest, FF    242.1                           245.9                         +3.8
clock at fakeregfile_64x64 pins, earliest, FF  237.3                           240.9                         +3.6
clock at mxq_slice pins, latest, FF            200.9                           204.1                         +3.2
clock at mxq_slice pins, earliest, FF          189.1                           191.9                         +2.8
=============================================  ==============================  ============================  ======

The installed kit gives the sign-off figures again (setup -57.9 ps on 65 endpoints at SS, hold
+0.1 ps at FF, 159 slew misses at SS). The capacitance alone takes 28.7 ps more of setup and
doubles the failing endpoints, adds 166 slew misses at SS, and turns hold at FF to -1.8 ps on
21 endpoints. The insertion at SS rises by 9.3 ps to 568.5 ps, and the slices' clock pins come
4.2 to 4.8 ps later.

For the replacements, ``flow/kit/trial_slack.tcl`` reads the slack at the output of every banned
instance on the same database with the updated kit. A pair puts a gate's delay more on every
path through it. At SS, 233 pairs lie within 40 ps of zero slack, and 76 of them are already on
failing paths. Hold through them has 27 ps or more at FF, and the clock inverters
carry no data::

    SS: cell, instances, worst setup, setup under 0 / 20 / 40 ps, worst hold, hold under 0 ps
      AOI211x1        112     -66.6  12 / 20 / 40      52.1  0
      AOI22x1         117     -10.5  2 / 7 / 14      68.5  0
      CKINVDCx5p33     41       inf  0 / 0 / 0       inf  0
      OAI22x1         436     -66.6  62 / 122 / 179      67.5  0
      SDFHx1            3      13.2  0 / 1 / 2      81.2  0
    FF: cell, instances, worst setup, setup under 0 / 20 / 40 ps, worst hold, hold under 0 ps
      AOI211x1        112     228.9  0 / 0 / 0      27.7  0
      AOI22x1         117     475.7  0 / 0 / 0      29.9  0
      CKINVDCx5p33     41       inf  0 / 0 / 0       inf  0
      OAI22x1         436     203.6  0 / 0 / 0      29.4  0
      SDFHx1            3     491.9  0 / 0 / 0      42.2  0

What was not checked
--------------------

The shift mode, the typical corner and power were not timed. The trial's databases did not go
through the ``signoff`` command, DRC or LVS, and no GDS was written. Flat timing and the flat
clock tree across both levels were not run on the replaced databases: the top's sessions read
the slice through the views that the installed kit gave. The fill was put back with the fill
cells of all three Vts, so its count differs from the frozen database's (57,529 physical-only
cells before, 69,331 after, on the slice). Three changes to ``trial_replace.tcl`` came after the
slice's route (its message identifiers, a detailed-route argument that stayed empty for the
slice, and the legalized database that it now also writes), so the slice's replaced database
was not routed again for them.

The slice trialled here is the signed-off slice of ``mxq_slice-final-4``. The slice has since
been laid out again (``mxq_slice-final-5``), and ``make kit-trial-slice`` repeats the trial on
it once its copy is taken again. The top's routed trial is left to run on a machine with the
memory free.
