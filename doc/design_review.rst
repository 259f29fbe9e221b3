MXQ design review
=================

The plan was reviewed before design work by working concrete cases through it. Each finding below
gives the failing case, its severity, the fix now in the plan and the interface specification, and the
testbench run (by its ``+test`` name) or flow check that covers it. Later changes to the architecture
are reviewed the same way and get rows here too.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One core sends eight engine operations that all read one weight slot, then a TLOAD into it. The
       3-bit reader count wraps from 7 to 0, so the load dispatches and its fills overwrite rows that
       the operations have not read.
     - serious
     - An instruction that would take a reader count past 7 waits at its core's head. It waits only on
       readers dispatched before it, so the wait always ends.
     - ``hazards`` (more than seven readers on one slot from two cores, then a load), and reader
       saturation in the dispatch pipeline model of ``make model``
   * - R2
     - Cores 0 and 1 both store slot 9. With write ids of ``{1, slot, row}`` the ids repeat, so core 1's
       acknowledgement of row 0 can complete core 0's store and core 0's TSYNC pulses early. An L2
       error is charged to the wrong store.
     - serious
     - Write requests take a 5-bit tag from a 32-entry table of core, slot and row. Read ids stay
       ``{0, transpose, slot, row}``, and the L2 keeps issue order per line.
     - ``stores`` (two cores on one slot, acknowledgements out of order, each TSYNC checked against
       its own), ``errors`` (an error response on one store)
   * - R3
     - A transposed load of a 16 x 16 fp32 block done per band: tile row 0, word 4 lies in slice 1 but
       comes from beat 4, bytes 0 to 3, which is slice 0's band. Only the diagonal 4 x 4 blocks come
       out right.
     - serious
     - Transpose 4-byte words across the whole tile. Beat ``j`` goes whole to slice ``j/4``, every slice
       takes the 512-bit beat and gives a 512-bit store beat.
     - ``transpose`` (loads and stores at each element size, distinct data in every word, off-diagonal
       blocks checked against the model)
   * - R4
     - In the loop TLOAD A[p], TOP C, TSTORE C, TLOAD A[1-p], the store waits at its queue head for the
       operation and the next load waits behind it. The engine idles about half the time.
     - serious
     - Separate per-core load and store queues. A load passes older waiting stores of its core whose
       byte ranges it does not overlap, and a store issues only after the older loads of its core.
     - ``workload`` (double-buffered loop with stores in the measured window), ``hazards`` and
       ``stores`` (a load overlapping a waiting store reads the stored data)
   * - R5
     - A stage is held from the first request of its tile to the end of its drain, ``L + 36`` cycles. At
       ``L = 24`` two stages give 2048 / 60 = 34 B/cycle and one stage 17, not the 64 first stated.
     - serious
     - The plan states ``S x 1024 / (L + 36)``. Two stages meet the goal of 32 up to ``L = 28``, the
       testbench's L2 answers in 16 to 32 cycles, and a one-stage build is recorded as missing the goal.
     - ``workload`` (``transposed_bytes_per_cycle``)
   * - R6
     - A core holds 6 credits when ``rst_n`` pulses, then receives 16 more and overruns its 16-entry
       region. An engine operation with id 2 survives the reset and its late ``eng_done`` retires a new
       operation that reuses id 2. A late L2 response can hit a reused read id.
     - serious
     - ``cq_active``, ``l2_active`` and ``eng_active`` are low while the clk domain is in reset and until
       it accepts transfers, and the partners clear credits and ids while they are low. The L2 returns
       credits only with nothing outstanding, the engine sends no ``eng_done`` for an operation from
       before the fall, and no command issues after reset until ``eng_cmd_ready``.
     - ``reset_clk`` (``rst_n`` alone in mid-traffic, then a push, an L2 beat and a lane access in the
       first cycle allowed), ``reset_ahb`` (``hresetn`` alone during a handshake, then an AHB access in
       the first cycle allowed)
   * - R7
     - Slice 3's clock pin is about 453 um from the clock pin. At 0.72 to 0.82 ps/um a plain repeated
       trunk takes 365 to 410 ps with its root, and the total exceeds 595 ps.
     - serious
     - Trunk on M6 with a double-width, double-spacing rule (0.40 to 0.43 ps/um, about 230 ps with the
       root), 300 ps inside a slice, 65 ps left for derates and the kit update.
     - the project's flat insertion and skew script on the routed design, before and after the ECO
   * - R8
     - Timed from the ideal clock edge, a port register clocked 450 to 550 ps late leaves the core and
       L2 outputs 15 to 165 ps short before any wire.
     - none under the plan's reference
     - No change to the budgets. They count from the mean clock arrival at the block's registers
       (``at_mean_arrival``), because the cluster and engine trees are matched to ours, and the plan
       says so.
     - signoff's ``sdc`` and ``slack`` checks on the port paths in ``func`` at both corners
   * - R9
     - First top placement (run mxq-place-1): the four 512-bit store beats were brought to one 4:1 mux
       per band, so with the 512-bit response beat fanned out to every slice more than 2,000 nets ran
       east to west in the 57 um north strip, where over the slices the top has only M7. Global
       placement ended with 55% of its routing tiles overflowed.
     - serious
     - The store beat is merged along chains above the slices, one merge module above each slice, so
       that at most about 512 store-data wires cross any slice boundary.
     - the top's global placement and global route (runs/README.rst)
   * - R10
     - The first instruction encoding put every field in bits 63:0, so the upper command macro was
       never read, synthesis removed it, and the top had two of its three queue macros.
     - moderate
     - The TOP opcode moved to bits 79:64.
     - every run with engine operations checks ``eng_cmd_op``; the floorplan check counts three
       ``fakeregfile_64x64``
   * - R11
     - A core stores a tile from base 0x2000 with stride -64, so its rows run down to 0x1C40, and then
       loads the same rows. The plan's range, base to base + 15 x stride + 63, runs backwards for a
       negative stride, so the load would overlap nothing and read the old lines.
     - serious
     - The range runs from the lower of base and base + 15 x stride to the higher one plus 63. A range
       that wraps past 2^48 is taken to overlap every range. The RTL already worked this way.
     - ``stores`` (stores with stride -64 whose data the engine holds back: a load of the same rows,
       one with stride 64 over half of them, and one across address 0)
   * - R12
     - One core accumulates into one slot: load A(k) and B(k), then a TOP that adds A(k) x B(k) into C.
       Each TOP needs C free of writers, so it waits at the core's head for the one before, and the
       next step's loads wait behind it. With a 32-cycle L2 the loads start only when the step before
       ends, and the engine's lanes are busy 64% of the time.
     - moderate
     - A TOP may dispatch while the only writers of its dst are older TOPs of its core with the same
       dst. It waits at its execute-queue head until the engine has completed those, and the dst's
       rows are marked valid when the last of them completes.
     - ``workload`` (an eight-step chain, in which each step's loads must be sent before the step two
       back completes, and the engine's busy time is printed)
   * - R13
     - A load of slot 5 has reads outstanding when a short ``rst_n`` comes. After it the core zeroes
       slot 5 and loads it again, while the L2 still sends the old answers, as it may until it returns
       its first credit. The answer for row 3 can be taken as a fill of the new load, and the others
       set UNEXPECTED_ID although nothing is wrong.
     - serious
     - Every L2 response from the reset to the first credit after it is dropped, with no effect and
       no error bit.
     - ``reset_clk`` (answers held over a reset, and a 4-cycle reset with the old answers sent late
       while slot 5 is zeroed, read and loaded again)
   * - R14
     - The engine holds an operation that writes slot 9 when ``rst_n`` comes. If it goes on writing
       slot 9 after ``eng_active`` rises, the rows land in a slot that a new load may already own, and
       nothing at the ports shows it.
     - serious
     - The engine cancels every operation it holds when ``eng_active`` falls and makes no lane access
       for them afterwards. A simulation assertion in the top requires every accepted lane write to
       name a slot of an operation handed to the engine and not yet completed.
     - ``make bench-bad-engine`` (``reset_clk`` with an engine model that keeps writing must stop at
       the assertion)
   * - R15
     - Cores 1 to 3 stream row-major loads, so that a fill reaches a bank in every cycle, and core 0
       sends a transposed load, a TOP that reads it and a TSYNC. Fills never wait and the access side
       has one bank cycle, so the drain gets none until the stream ends. In the ``limits`` run on the
       RTL before the fix the TSYNC took 2,876 cycles. Store reads and zero writes starve the same way.
     - serious
     - A drain, store read or zero write that has waited 32 cycles for a bank cycle holds back new
       row-major read requests until it has had all its bank cycles, which bounds its wait. A zero
       write or store read holds back transposed reads as well. A row that sends a write also counts
       the cycles in which it is offered and not taken while MXQ holds an unclaimed credit and a free
       tag, and once it has aged every returning credit goes to the store's writes, so a TSTORE under
       a read stream is bounded too (114 cycles row-major, 131 transposed).
     - ``limits`` (a TOP must take the drained tile, and a TSYNC must follow a zero write, within
       their bounds while the stream still runs); ``stores`` (a row-major TSTORE starved of credits
       by three cores' read stream takes its last row within its bound, and the stream is still
       running when its TSYNC completes; the RTL before the fix took 506 counted cycles)

Closure and kit update
----------------------

The plan for closing both levels and for the kit-update ECO was reviewed the same way, and so was
the layout of the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The slice's grid shares M1, M2, M5 and M6 with its signals. An ECO configuration whose frozen
       layers include those would fail on the wires of the first hold buffer.
     - serious
     - The frozen table keeps ports, pins, pin order and outline, and holds only layers that carry
       the grid alone (M8 and M9 at the top). A check of our own compares every supply net's
       special wires and vias, and every macro's place and orientation, with the frozen database.
     - ``signoff/scripts/eco_check.py`` (a cut grid and a moved macro fail it)
   * - K2
     - The flat timing and clock-tree checks extract with the installed rules, so after the kit's
       capacitance rise they would read the old delays. The clock check failed only at SS, and flat
       hold was judged at FF only.
     - serious
     - Both checks take the kit's rules and Liberty as parameters and read the updated kit on the
       ECO'd databases. Skew and insertion are judged at SS and FF, flat hold at both corners.
     - ``make check-clock-tree``, ``make check-flat-timing`` and their bad inputs
   * - K3
     - Slew, insertion and skew closed at their limits leave no room for the kit update, and the
       clock pin had left the west edge that the requirements name.
     - medium
     - A dry run of the ECO on copies of the routed databases prices each figure, and closure keeps
       that cost as its margin. ``clk`` enters on the west edge again, and the trunk is designed for
       the insertion budget before the pins freeze.
     - ``runs/kit-trial-1.rst``; the floorplan checker's clock rule
   * - K4
     - A ban list by name misses the fractional clock inverters (``CKINVDCx5p33``), and the four-input
       AOI and OAI families have no allowed cell of their function.
     - medium
     - The ban list is derived from the Liberty by function and drive. A four-input AOI or OAI is
       replaced by an allowed pair (an AO22 and an inverter for an AOI22), counted as its
       replacement.
     - ``flow/kit/kit_update.py`` and its check on the written Liberty
   * - K5
     - A strip of top rows under the slices puts some lane wires under the top's M5 straps at a fixed
       lane pitch, and the strip's rails had no vias.
     - medium
     - The slices stand 135.0 um apart, 25 strap pitches, and the lane pins skip the places where
       the straps' via stacks come down. Every strip rail has its stacks to the straps.
     - ``check-floorplan-final`` (lane port at its pin's x, every strip rail on the grid)
   * - K6
     - The top's lane ports lay on their slice pins. They had no buffer and no wire of the top's own,
       so the top's port and parasitic checks could not judge them, and a wire was added and removed
       again around fill only to satisfy the flow.
     - medium
     - The slices stand on a lane strip of 12 rows. Each lane port stands on the die's edge straight
       under its slice pin, with a port buffer in the strip and a routed wire, and the slice's
       engine budgets take the strip's 30 ps.
     - ``check-floorplan-final``; the top's ``electrical`` and ``parasitics`` checks
   * - K7
     - The slice's pin table held 1,362 lines that the pin placer had written, with the bits of one
       bus scattered (``eng_rdata[100]`` to ``[109]`` over 12 um, out of order).
     - low
     - Pins are placed by rule, each bus in bit order at a fixed pitch on the edge facing its other
       end, the lane interleaving write and read data by bit.
     - ``check-plan-slice``; doc/integration.rst gives the lane's order
   * - K8
     - Flat timing read 1.75 ns of slew on the L2 read data inside the slices, on the wire from each
       pin to an input buffer that placement had pulled among its loads.
     - serious
     - Every port buffer of the slice stands next to its pin, so the view's pin load is the true one
       and the long wire is timed and repaired inside the slice.
     - ``make check-flat-timing``
   * - K9
     - The row throughput stays under its goal after three attempts.
     - low
     - A fourth attempt held row-major reads while a store waited and 20 fills were in flight. It
       raised the figure to 53.93 but let a load pass a store it must not, so it was reverted. The
       goal stays open at 53.39 (``runs/bench-workload.rst``).
     - the workload run's figure
   * - K10
     - See R15: a row-major TSTORE that waited for a write credit or tag under a read stream had no
       bound.
     - serious
     - As R15.
     - ``stores``
   * - K11
     - After placement on the lane strip, 70 of the top's 99 clock gates had registers more than
       100 um apart, and the latest gated registers were clocked 180 ps after the register taps,
       which set 684.2 ps of insertion on the placement estimate.
     - serious
     - Each gate's registers are sorted into squares of 45 um, and every square but the largest gets
       a copy of the gate at the middle of its registers (427 copies): 610.8 ps on the same estimate.
     - ``mxq-cts-11``, ``make check-clock-tree``
   * - K12
     - The global router held the slice tap nets to the clock layers, M6 and M7, above an M3 pin
       under the slice's own M4 to M6, and the trunk's 0.160 um rule found no single layer with
       three free tracks in some gcells: an overflow of 300 at a slice pin and 1,385 on the trunk.
     - serious
     - The slice tap nets (11 um) route as signals, and the trunk's rule is taken off for global
       routing and put back before detailed routing.
     - ``mxq-route-9``
   * - K13
     - The placer left each store merge at the end of its band nearest its neighbour merge (merge 3
       over 30 of its 125 um, at the channel to slice 2), away from its slice's read data pins, so
       the 512 store beat wires ran along the band into the 512 chain wires at the channel's mouth:
       115 left over capacity after 15 rounds of global routing, all there.
     - serious
     - A merge is a slice of bits, so each of its cells moves over the read data pin of the beat bit
       that it carries, and the cells between take the mean of their neighbours; the chains then
       cross the channels above the band, spread in height.
     - ``mxq-route-11``
   * - K14
     - The slice's timing view carries no slew limit on its inputs, so no repair of the top saw the
       nets into slice pins: on the routed top, 1,568 slice pins stood over the kit's 320 ps at SS,
       up to 1.96 ns (``scan_mode`` at slice 3) and 1.10 ns on the fill beat (``beat[183]``, one
       INVx8 for four slices over 405 um). Each such pin meets a kit buffer inside the slice.
     - serious
     - The top's ECO stage takes the kit's 320 ps as the design's limit where slices stand, so its
       slew repair buffers those nets. The slice's views with slew tables (K20) carry the limit on
       every input, and the top's third ECO round, final stage and sign-off read them; the stages
       before the third round still read the scalar views, which do not, until the next full run.
     - ``mxq-route-13``, ``mxq-final-8``
   * - K15
     - The route stage's trim of the M5 straps beside the slices' north pins took out every via of
       the strap's special wire inside the band above each slice, which included the M1-M2 via
       arrays that run the whole length of the band's four rails (two VDD, two VSS). Those rails,
       and the cells on them, had no supply connection, and only the final stage's supply check
       (PSM-0069) showed it; the cut stacks also left 256 loose M3 pieces.
     - serious
     - The trim (``flow/mxq/droute_edge.tcl``) keeps the rails' via arrays and takes the cut
       stacks' M3 and M4 pieces with their vias: on the top's floorplan database it left all
       2,890 rail via arrays and no loose piece. The top's second ECO round still gives a rail
       without an M1-M2 via its array and removes loose pieces, as a guard that logs its counts.
     - ``mxq-final-2``, the final stage's supply check; the trim run on the floorplan database
   * - K16
     - The slice's abstract obstructs M1 to M6 only from 1.08 to 123.66 um of its 124.74 um width,
       where its own shapes begin and end, so the top's router could run wires in the two 1.08 um
       strips inside each slice's sides. Both rounds of the top's ECO route left an M6 short there
       against the west end of slice 2's VDD pin, which LVS also finds.
     - serious
     - Before global routing the top blocks each layer that the abstract obstructs over those
       strips (48 blockages); no slice pin stands in them.
     - ``mxq-signoff-2``; the blockages counted on the floorplan database
   * - K17
     - The ECO rounds' detailed router reads every routed net and writes it back, the clock trunk
       too, although no step of a round changes it. It reads the trunk's wires at each layer's
       default width, not at the 0.160 um of their rule, and writes the tapered pin-access pieces
       back at the rule's width (markers against the rails); where it sees markers it moves trunk
       pieces (two trunk nets without extracted wire in ``mxq-final-3``). With the route stage's
       trunk wires copied before each route and put back after it, the trunk was whole and hold
       met, but signals lay on the tracks beside the wide wires (275 M6 and 23 M7 spacing
       markers) and over two pieces that the router had moved (two shorts, ``mxq-signoff-3``).
     - serious
     - In the second round's detailed route the trunk nets have no pins, wire or rule, and their
       shapes, decoded at their true widths, stand in as obstructions; after it they get all of
       them back (``flow/common/wire_hold.tcl``). The first round keeps its copy and put-back
       (``flow/mxq/trunk_keep.tcl``), since the second routes every signal net again. The
       kit-update ECO holds the top's held nets the same way, those with a port by the copy.
       Holding the trunk as a special net stopped the router (DRT-0053).
     - ``mxq-final-5``: 0 router markers; ``mxq-signoff-4``: LVS clean, no trunk marker left
       in the routing check
   * - K18
     - The top's grid on M8 and M9 (one 1.6 um strap of each net every 21.6 um) was sized for the
       top's own cells, about 24 mW. Sign-off counts each slice at the power of its own run
       (35.0 mW, 18.3 mW of it in its SRAMs), so the top's grid carries 164 mW, and the static drop
       read 5.37% on VDD and 4.90% on VSS against the top's 2% (``mxq-signoff-3``). With the slices
       at no power the same run reads 1.47%. The bumps were also taken as 1.6 um points on one
       strap each, where a bump is a pad over several.
     - serious
     - Three more strap pairs of each net in every 21.6 um on M8 and M9, with their V7 and V8
       arrays, added after routing (``flow/mxq/grid_straps.tcl``), since M8 and M9 carry no
       signal; each bump a 16 um pad that feeds the straps beneath it (doc/integration.rst). A
       trial of the sign-off's solver on ``mxq-final-5`` read 1.87% on VDD with both. The solver
       puts each slice's current in at the nodes on its centre line (75% of slice 0's 50 mA through
       the 23 V6 arrays at x = 67.6 um), which is pessimistic, since the slice draws it over its
       whole area.
     - ``mxq-final-6``; ``mxq-signoff-5`` and its rerun of ir: VDD 1.68%, VSS 1.75%
   * - K19
     - Each ECO round of the top repairs on estimated wires and then routes every signal net again
       in detail, since a route of the changed nets among the kept wires stops with DRT-1231 or
       leaves markers it cannot clear. The route gave back about 80 ps of setup each time
       (``mxq-final-5``: +20.7 ps on the estimate, -61.6 ps extracted), and a further round of the
       same kind would give it back again.
     - serious
     - A third round repairs setup by threshold voltage alone on the extracted wires of the second
       round's route (``flow/common/vt_setup.tcl``), which changes no wire, so its figure is the
       one that the final stage extracts. The kit-update ECO of the top ends with the same step
       (``flow/kit/eco_kit_vt.tcl``), and then gives the launch register of each path still under
       its setup goal the SLVT twin (``flow/kit/eco_kit_launch.tcl``). A version that also
       buffered 44 slew nets and routed them among the kept wires stopped twice with DRT-1231 and
       left 1,692 markers in the store merges' band, and a split of five slew nets after the
       kit-update ECO's route left 349 (``mxq-kit-eco-6``), so the slew misses stay open.
     - ``mxq-final-6``
   * - K20
     - The slice's timing view, from ``write_timing_model``, gives each input one setup and one
       hold constraint, computed at no input slew and at no derate. At ``acc_wdata[116]`` of slice
       3, with 127 ps arriving at SS, its setup constraint was 19.5 ps where the slice's own
       checks give 38.1 ps, and flat timing of the top failed there by 21.26 ps while every repair
       of the top and its sign-off, which time the slice through the view, passed it.
     - serious
     - ``tables-slice`` writes views whose input constraints are tables of the arriving slew (2
       to 480 ps), each value from the slice session's checks with the SDC's derates, and with a
       320 ps slew limit on every input, which also gives K14 its limit in these views. The top's
       third ECO round, final stage and sign-off, the kit-update ECO and the hand-off read them;
       the stages before the third round keep the scalar views until the next full run of the top.
     - ``mxq-final-8``
   * - K21
     - The second ECO round's detailed route of every signal net laid repeater and store merge
       nets in the band above the slices up to 1.7 times the wire that its repair estimated (221
       um on a span of about 130 um): 16 pins over 320 ps at SS, up to 492 ps, which the third
       round, by threshold voltage alone, could not mend; the kit-update ECO's route of every
       signal net left 20 and one capacitance miss.
     - serious
     - The third round now repairs slew to 280 ps on the second round's extracted wires, with a
       buffer halfway along each routed net still over it (``flow/common/slew_split.tcl``), and
       routes every signal net again before its threshold voltage step. The top's kit-update ECO
       repairs slew to 280 ps with the same split on the frozen layout's extracted wires, and
       capacitance 10% under its limit.
     - ``mxq-final-8``

Noted, not faults
-----------------

* The 105 engine command pins would get only 12 / 0.048 / 105 = 2.4 M5 tracks each in one 12 um
  channel, so they are spread over the three channels (7.1 tracks each).
* The scoreboard loop is estimated at 0.80 to 0.95 ns of the 1.111 ns period, which fits. It is
  checked again in the first synthesis.
* The floorplan arithmetic closes near 490 x 160 um only if utilization counts the macros, which the
  plan states.
