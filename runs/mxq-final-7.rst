mxq, seventh final: ECO rounds on the mended RTL's route
========================================================

The ECO rounds of the run of ``mxq-place-16`` and ``mxq-route-15`` (``make final-top``, 8 threads),
with the ECO scripts of the flow of ``mxq-final-6``, except that the third round no longer removes
the VDD cut stack that belonged to that layout. The third round and the final stage ran twice: with
that flow, and with the third round of commit 0cce2dc.

ECO stage, first round (``eco.tcl``)
------------------------------------

The stage's report on the extracted wires (``eco_summary.txt``)::

    setup WNS -31.2 ps  TNS -377.5 ps  (slow corner)
    hold WNS -5.5 ps  TNS -7.5 ps  (fast corner, propagated clocks)
    limit violations: slew 184, capacitance 0
    clock insertion at SS, late: min 336.2  max 567.6  mean 550.8 ps  skew 231.4 ps  (10245 sinks)
    cells 70761  cell area 10408.1 um2
    detailed route: 16 violations in 5_4_eco_drc.rpt

Of the 16 markers, 14 are spacing and 2 shorts. Ten lie between a clock trunk net and a rail and
four between a trunk net and another net, in the router's own view, written before the trunk is
put back as the route stage made it. Two lie between VSS and a signal net. The first round of
``mxq-final-4`` ended with 11 markers of the first kind.

=========================  ================  ================
figure (first round)       mxq-final-4       mxq-final-7
=========================  ================  ================
setup WNS                  -58.0 ps          -31.2 ps
setup TNS                  -613.9 ps         -377.5 ps
hold WNS                   +2.8 ps           -5.5 ps
slew misses                211               184
router markers             11                16
=========================  ================  ================

ECO stage, second round (``eco2.tcl``)
--------------------------------------

The round's log (``5_5_eco2.log``), on the first round's routed wires extracted in a session of
their own::

    extracted: setup -31.2 ps, hold -21.3 ps, 184 slew misses
    slew repair: setup -31.2 ps, hold -6.5 ps, 119 slew misses
    slew buffers (107): setup -31.2 ps, hold -6.5 ps, 0 slew misses
    setup repair: setup 20.1 ps, hold -6.5 ps, 0 slew misses
    hold repair: setup 20.1 ps, hold 10.0 ps, 0 slew misses
    2392 cells added, 50 resized
    4715 nets routed again
    68077 signal nets lose their wires and are routed in detail along their guides

The five marked signal nets of the first round lost their wires; the six clock nets with markers
kept theirs. The detailed route of every signal net took 37.0 minutes on 8 threads (16.9 GB at its
peak) and ended with 0 markers (``5_5_eco2_drc.rpt`` is empty).

ECO stage, third round (``eco3.tcl``), first run
------------------------------------------------

With the third round of ``mxq-final-6``'s flow, on the second round's wires extracted in a session
of their own (``5_6_eco3.log``)::

    extracted: setup -66.9 ps (-738.2 ps in all), hold -24.2 ps, 16 slew misses
    threshold voltage, pass 1 (197 cells to SLVT): setup 11.3 ps (0.0 ps in all), hold -24.2 ps, 16 slew misses
    threshold voltage, pass 2 (26 cells to SLVT): setup 22.0 ps (0.0 ps in all), hold -24.2 ps, 16 slew misses
    223 cells to SLVT for setup, 0 choices kept back by hold
    VDD: 24 M8 and 74 M9 straps added, 1217 V7 and 3042 V8 arrays
    VSS: 24 M8 and 75 M9 straps added, 1218 V7 and 3075 V8 arrays

The final report on it read setup -11.4 ps (TNS -57.4 ps) at SS, hold -5.4 ps at FF and 16 slew
misses. A sign-off run on that database (``signoff run signoff/mxq.toml -j 8``) was stopped
after 30 minutes, once these items had ended: power and IR stopped with "the parasitics do not fit
the layout (instance ``l2_rsp_id\[3\]_input_buffer:A`` not found)"; LVS, macros, coverage and the
items before them passed. Its timing sessions had written their reports: setup +2.1 ps at SS, and
hold -12.3 ps at FF on four endpoints, all from ``l2_rsp_id[3]``.

Reading:

- The first round gives a bare input port a buffer named after the port, with a bracket that is
  not escaped: ``l2_rsp_id[3]_input_buffer`` and its output net ``l2_rsp_id[3]_buffered``, the only
  two such names in the database. The SPEF writer escapes the bracket and every reader then finds
  no such instance or net (STA-1650 in each session of the flow), so that net had no wire in any
  timing of the flow, and the sign-off refused the SPEF.
- Every path left in the final report started at an L2 response input or an engine input, and so
  counts from the SDC's reference register (``at_mean_arrival``). The flow's ``5_route.sdc`` keeps
  the register that the tree stage chose, and the final report chooses one before it reads the
  wires; the sign-off reads the wires first. The three readings of the same wires differed by up
  to 34 ps on those paths (setup +22.0, -11.4 and +2.1 ps; hold -24.2, -5.4 and -12.3 ps).

ECO stage, third round, second run
----------------------------------

With the third round of commit 0cce2dc: both of its sessions rename the two names
(``flow/mxq/legal_names.tcl``, bracketed index to ``_index``), and the round reads the extracted
wires, then the project's SDC, then the wires again, as the sign-off does
(``read_routed_timing`` in ``flow/common/vt_setup.tcl``), and repairs hold to +5 ps by slower
twins after the setup step (``hold_by_threshold``). From the same copy of the second round's
database (``5_6_eco3.log``)::

    l2_rsp_id[3]_input_buffer renamed l2_rsp_id_3_input_buffer
    l2_rsp_id[3]_buffered renamed l2_rsp_id_3_buffered
    extracted: setup -66.9 ps (-738.2 ps in all), hold 6.9 ps, 16 slew misses
    threshold voltage, pass 1 (216 cells to SLVT): setup 4.3 ps (0.0 ps in all), hold 6.9 ps, 16 slew misses
    threshold voltage, pass 2 (29 cells to SLVT): setup 7.9 ps (0.0 ps in all), hold 6.9 ps, 16 slew misses
    threshold voltage, pass 3 (2 cells to SLVT): setup 22.0 ps (0.0 ps in all), hold 6.9 ps, 16 slew misses
    247 cells to SLVT for setup, 0 choices kept back by hold
    0 cells to a slower threshold voltage for hold

With the port buffer's net timed, hold read +6.9 ps, so the hold step swapped nothing; it has not
yet been seen to swap a cell.

Final stage
-----------

The final report on the second run (``final_summary.txt``)::

    setup WNS 8.7 ps  TNS 0.0 ps  (slow corner)
    hold WNS 6.9 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 16, capacitance 0
    clock insertion at SS, late: min 329.7  max 565.6  mean 547.3 ps  skew 235.9 ps  (10245 sinks)
    cells 73153  cell area 10679.6 um2  macro area 62942.5 um2  core 105267.6 um2  utilization 69.9% (cells and macros over the core)
    Vt mix: LVT 24442  RVT 42298  SLVT 6413 (8.8% SLVT)
    banned by the kit update: 609 instances
    placement check: clean
    detailed route: 0 violations in 5_5_eco2_drc.rpt

=========================  ================  ================
figure (final report)      mxq-final-6       mxq-final-7
=========================  ================  ================
setup WNS at SS            +1.6 ps           +8.7 ps
setup TNS at SS            0.0               0.0
hold WNS at FF             +7.8 ps           +6.9 ps
slew misses at SS          8                 16
SLVT share                 9.5%              8.8%
latest clock sink at SS    584.9 ps          565.6 ps
=========================  ================  ================

The final report still reads its SDC before its wires, so its setup and hold on port paths can
differ from the sign-off's by the reference register's arrival.

The 16 slew misses (worst 491.6 ps at ``u_slice2/acc_wdata[268]``, against 320 ps) are on the
second round's routed wires: six repeater nets (``BUFx16f``) of 200 to 221 um of wire between the
store merge band and a slice pin or the next repeater, two store merge output nets (``beat[128]``,
``beat[208]``, 180 and 190 um from an ``INVx8``) and store merge chain nets such as
``g_merge[3].u_store_merge/_0000_`` (113 um from an ``AO21x1``). The second round repaired them to
296 ps on its estimate; its detailed route of every signal net then laid them longer than the
estimate through the band above the slices.
