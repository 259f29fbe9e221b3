MXQ integration notes
=====================

MXQ is a hardened block with one instance per four-core cluster, sixteen on the chip. It sits with its
north edge towards the cores and the L2 and its south edge towards the matrix engine. These notes give
what chip integration needs in order to place, power, clock and time it. The ports and their rules are
in the interface specification, and the derivations behind the figures here are in the plan.

Outline and pins
----------------

The outline is 540.0 x 195.48 um, fixed at RTL freeze.
The block uses every layer up to M9. Signals route on M1 to M7, and M8 and M9 carry the block's grid,
so nothing of the chip's may be routed over it. Pins on the north and south edges are on M5, but for
the lane data pins under each slice, which are on M3. Pins on the west edge are on M4. The east
edge has no pins.

============ ===================================================================================
edge         pins
============ ===================================================================================
north        core queues (``cq_*``) in the west half; L2 (``l2_*``) with the data bits of each
             128-bit band above the slice that owns it; scan chains 4k to 4k+3 (``scan_in``,
             ``scan_out``) above slice ``k``
south        engine lanes: lane ``k``'s data, write and row index pins under slice ``k``,
             and its valid, slot and ready pins in a channel beside it (lanes 0 and 1 in the
             channel between slices 0 and 1, lanes 2 and 3 in the channel between slices 2
             and 3); engine commands (``eng_cmd_*``, ``eng_done_*``, ``eng_active``) in the three
             channels
west         ``clk`` just above the slices, ``hclk``, ``rst_n``, ``hresetn``, the AHB-Lite port,
             ``scan_en``, ``scan_mode``, and scan chains 16 to 20
============ ===================================================================================

The slices are 124.74 um wide and stand 135.0 um apart over a strip of 12 rows (3.24 um) above the
block's south edge. The macro placer puts slices 1 and 3 0.072 um east of that pitch, on the track grid.
The engine's lane ``k`` should face its slice.

============ ================== ===================================
item         x (um)             lane data pins, first to last (um)
============ ================== ===================================
lane 0       5.184 to 129.924   25.389 to 109.773
channel      129.924 to 140.256
lane 1       140.256 to 264.996 160.461 to 244.845
channel      264.996 to 275.184
lane 2       275.184 to 399.924 295.389 to 379.773
channel      399.924 to 410.256
lane 3       410.256 to 534.996 430.461 to 514.845
============ ================== ===================================

Each lane's 262 south pins stand on M3 at a pitch of 0.288 um in this order, from west to east:
``eng_row_write``, ``eng_row_index[0]`` to ``[3]``, then ``eng_wdata[i]`` and ``eng_rdata[i]`` for
``i`` from 0 to 127, then ``eng_rdata_valid``. Where the block's M5 straps come down to the strip's
rails, every 5.4 um, the pattern skips two or three places, so the exact positions are those of the
block's LEF. Each pin meets a port buffer of the block's own in the strip, and the slice's pin above it
about 3.5 um further north.

Clocks
------

``clk`` (900 MHz) enters on the west edge on M4, about 1 um above the slices (y 129.2 um), and ``hclk``
(400 MHz, asynchronous to ``clk``) on the west edge further north. Inside the block the insertion delay to every register and macro clock pin is
at most 595 ps and the skew at most 100 ps. The cluster's and the engine's clock trees are built to the
same insertion, so the registers on both sides of an interface are clocked together within the skew.
The port budgets below rely on this. In scan shift both clocks run at 100 MHz.

Every flop takes its reset synchronously, the reset synchronizers included, so both clocks must run
while their resets are asserted. The logic is in reset from the second clock edge after a reset pin
falls. ``hclk`` may run at any rate up to 400 MHz, and may stop while no AHB transfer is in progress
and both reset pins are high. A system that does not use the AHB port may hold ``hresetn`` low and
leave ``hclk`` stopped.

Clock insertion
~~~~~~~~~~~~~~~

Each Liberty view gives the clock's path from its clock pin to the block's registers and macros as
``min_clock_tree_path`` and ``max_clock_tree_path``, as ``write_timing_model`` times it: at no
derate, since it wrote the same arcs whatever derates its session set (tried on the slice at SS).
A chip timer that balances its own trees against the block reads them from there. The figures below
are for the rising edge, in ps.

The slice's figures come from its views of mxq_slice-final-5 (``make abstract-slice``), which the
hand-off copies unchanged. Inside the top the slice's ``clk`` pin follows the top's trunk, so these
figures add to the top's own path to the slice pin.

========== ======================= =======================
corner     slice ``clk``, min      slice ``clk``, max
========== ======================= =======================
SS         167.3                   205.8
TT         127.7                   155.6
FF         104.5                   126.7
========== ======================= =======================

The top's views are made by ``make handoff-base`` from the routed database of mxq-final-8. Its
final report gives ``clk`` arrivals at the top's own sinks from 330.4 ps (the queue macros) to
565.3 ps at SS, 547.0 ps on average.

The limit of 595 ps and 100 ps is checked flat, through the slices' own trees. On the present
floorplan, a trial of the tree on global routes (mxq-cts-10) read 538.1 ps of insertion and 43.0 ps
of skew at SS, and 326.5 and 34.5 ps at FF. The routed mxq-final-8 reads 565.3 ps and 46.4 ps at SS,
and 367.4 and 33.9 ps at FF (``make check-clock-tree``).
The plan derives the split of the 595 ps between the trunk and the slices (section "Clock
insertion").

Port budgets
------------

Each budget is the partner's share of the period, counted from the mean clock arrival at the block's
registers. For an input it covers the partner's register and the wire to our pin, and for an output
the wire from our pin and the partner's setup. The block keeps the rest of the period, less the
uncertainty.

=============== ========= ======= ==================================
interface       clock     budget  block's share
=============== ========= ======= ==================================
core queues     ``clk``   600 ps  476 ps
L2              ``clk``   550 ps  526 ps
engine          ``clk``   450 ps  626 ps
AHB-Lite        ``hclk``  1.25 ns 1,175 ps
other ports     ``clk``   600 ps  476 ps
=============== ========= ======= ==================================

The budgets were derived for the driver and load that the block is timed with, a ``BUFx4_ASAP7_75t_L``
on every input and 5 fF on every output. In shift mode every port is held to 4 ns. The AHB handshake,
``rst_n`` and ``hresetn`` are bounded inside the block to one clk period and need nothing from the chip
beyond a clean edge.

The slice's budgets are shares of the top's own paths, set in its functional SDC and held by
sign-off to at least the floor of its configuration (``[[timing.port]]``). Every minimum delay is 0,
and the driver and load are the block's.

====================================================== ======= ======= ================================
slice ports                                            budget  floor   outside the slice
====================================================== ======= ======= ================================
``acc_*``, ``rst_n``, ``slice_index``                  500 ps  500 ps  a top register above the slice
                                                                       and up to three slices of wire
``eng_row_ready``, ``eng_row_valid``, ``eng_row_slot`` 550 ps  550 ps  the engine's 450 ps and a wire
                                                                       down the channel
other ``eng_*`` ports (south face)                     480 ps  450 ps  the engine's 450 ps and the
                                                                       top's port buffer in the strip
``scan_*``                                             600 ps  600 ps  as other ports of the block
every port, ``shift``                                  4 ns    4 ns
====================================================== ======= ======= ================================

Each SDC counts its delays from the register clock pin nearest the mean clock arrival. It gets that
pin from ``at_mean_arrival``, which it sources from the sign-off command's ``sdc.tcl``. A chip timer
that reads the SDC needs that file, or the call replaced by such a pin (``-reference_pin``).

Resets seen by the partners
---------------------------

``rst_n`` and ``hresetn`` are independent. Either can be asserted at any time, also in mid-traffic,
and the other domain carries on. The partners of the clk domain are not reset with it, so the block
tells them through ``cq_active``, ``l2_active`` and ``eng_active``, which are low while the clk
domain is in reset and until it can take transfers again.

============ ============ ===========================================================================
partner      signal       the partner must
============ ============ ===========================================================================
cores        cq_active    clear its command and scalar credits while it is low, and push only
                          while it is high and a credit is held
L2           l2_active    clear its request credits and ids while it is low, and return credits only
                          once no response to an earlier request is outstanding; responses that
                          arrive before the first credit are dropped without an error
engine       eng_active   cancel every operation it holds when it falls, and send no lane access and
                          no ``eng_done`` for those operations after it rises
AHB master   none         accept an ERROR response for any access while the clk domain is in reset,
                          and treat a write cut short by ``hresetn`` as not known to have landed
============ ============ ===========================================================================

The exact cycles are in the interface specification (section "Resets"). The table below gives what
the outputs do, read from the RTL. Edge 1 is the first ``clk`` edge after ``rst_n`` falls, and edge
R the first after it rises. The top's clk-domain registers are in reset at edges 2 to R+1, and the
slices, which retime the reset once more, at edges 3 to R+2.

=============================== ========================================================================
output                          while ``rst_n`` holds the clk domain in reset, and after it
=============================== ========================================================================
``cq_active``, ``l2_active``,   low from edge 2, high again from edge R+2
``eng_active``
``cq_cmd_credit``,              no pulses; from the cycle after ``cq_active`` rises, 16 pulses to
``cq_scalar_credit``            every core on each bus, one a cycle
``cq_sync_done``, ``cq_irq``    low; every error bit is cleared and the interrupt enable is set
``l2_req_valid``                low; no request until the L2 returns a credit
``eng_cmd_valid``               low; it rises only for an operation dispatched after the reset
``eng_row_ready``               low from edge 2; after the release each bit is high unless the access
                                side takes that bank in that cycle. A dropped L2 response still drops
                                its bank's bit for one cycle, like every row-major read response
``eng_rdata_valid``             low from edge 3 (the slices)
``l2_req_addr``, ``l2_req_id``, not reset; they hold their last values, which mean nothing while
``l2_req_wdata``, ``eng_cmd_*`` the matching valid is low
fields, ``eng_rdata``
``ahb_hreadyout``,              a transfer whose access the reset drops ends with the two-cycle ERROR
``ahb_hresp``                   response, and so does every new one until the release has passed the
                                hclk domain's synchronizer, two ``hclk`` edges after ``rst_n`` rises
=============================== ========================================================================

A reset of the hclk domain alone changes no clk-domain output. The AHB slave returns to idle, with
``ahb_hreadyout`` high and ``ahb_hresp`` low from the second ``hclk`` edge after ``hresetn`` falls,
so a transfer in progress ends without an ERROR response. The clk side drops a register request that
has not been performed, and a write that was performed stays. The tile store keeps its contents
through either reset, and the control and status registers and the counters are reset by ``rst_n``
alone. With ``scan_mode`` high the internal resets follow the pins directly.

Scan chains
-----------

The block has 21 scan chains, stitched by location after global placement, each in one clock domain.
Reset and crossing synchronizer flops and the macros are off the chains. Shift runs with
``scan_mode`` and ``scan_en`` high and both clocks at 100 MHz, as the ``shift`` SDC sets them, and
``scan_en`` also opens every clock gate. Each scan flop drives the next from its inverting output,
so a chain with an odd number of stages gives out the complement of what entered it.

============================ ======== ============== ============ ==============================
chain (``scan_in``,          clock    flops a chain  inverting     pins
``scan_out`` bit)                                    stages
============================ ======== ============== ============ ==============================
0 to 15                      ``clk``  1,356          1,356        north edge, 4k to 4k+3 above
                                                                  slice ``k``
16 to 18                     ``clk``  2,558          2,558        west edge
19                           ``clk``  2,556          2,556        west edge
20                           ``hclk`` 98             98           west edge
============================ ======== ============== ============ ==============================

Chains 0 to 15 are the slices' own: bit ``4k + j`` of the block's scan ports is chain ``j`` of
slice ``k`` (``scan_in[3:0]``, ``scan_out[3:0]`` at the slice, on its north edge). Every chain has
an even number of inverting stages, so it returns its input unchanged after as many ``clk`` or
``hclk`` edges as it holds flops. The table's flop and inverting stage counts are those that the
scan shift check (``make check-scan``) measured by walking each chain from ``scan_in`` to
``scan_out`` in the final netlists of mxq_slice-final-5 and mxq-final-8 (the top's chains 0 to
15 through the slices' netlist); they agree with the flop counts that the stitching reports at
placement. The check then shifted a pattern through all 21 chains of the top and the slice's four,
and each returned it uninverted after as many cycles as it holds flops.

Power
-----

We assume power bumps on M9 in a regular array at 50 um pitch per rail over the block, each a 16 um
pad. Over 540.0 x 195.48 um that is 11 columns and 4 rows per rail, VDD bumps centred at
x = 12.5 + 50i and VSS at x = 37.5 + 50i (i = 0 to 10), both at y = 25, 75, 125 and 175 um. A pad
feeds every M9 strap of its net that lies wholly under it, so signoff's IR check takes, as
``power.sources`` in the top's configuration, points every 3.6 um along each such strap within the
pad (``signoff/scripts/bump_sources.py``). A chip with a coarser or shifted bump array, or smaller
pads, must tell us, because the IR margins rest on this.

The block has one supply, ``VDD``, and its ground ``VSS``, with no power domains or switches. The
Liberty views state the supply of each corner: 0.63 V at 100 C (SS), 0.70 V at 25 C (TT) and 0.77 V
at 0 C (FF). The grid's M9 straps run north to south from y = 5.87 to 180.27 um, 1.6 um wide, in
pairs every 5.4 um with the two nets 2.4 um apart: ``VSS`` centred at x = 4.0 + 5.4j um and ``VDD``
at x = 6.4 + 5.4j um. The M8 straps below them run east to west in the same pattern. The
floorplan lays every fourth pair, and the third ECO round of the top adds the other three
(``flow/mxq/grid_straps.tcl``), since M8 and M9 carry no signal.

The abstract LEF of the top obstructs every layer over the whole block, M9 included, and shows
``VDD`` and ``VSS`` only where the M8 and lower straps end at the east and west edges. The M9
straps that the bumps land on are in the GDS. Inside the block each slice brings ``VDD`` and ``VSS``
out on M6 straps across its area, which the top's M7 straps meet, and its LEF shows them as pins.

The static drop limit is 3% per rail at the typical corner (0.70 V), 21 mV from the bumps to the cells,
of which the top takes 14 mV and each slice 7 mV. What the chip loses above M9 is outside this. The
power comes from the sustained workload of the testbench. Sign-off counts each slice at the power of
its own run (35.0 mW in mxq_slice-final-5, 18.3 mW of it in its four SRAM macros), so the top's grid
carries about 164 mW, 234 mA at 0.70 V, of which the four slices draw 200 mA through their M6 pins.

Hand-off
--------

The Makefile builds the hand-off views for both levels, ``mxq`` and ``mxq_slice``, once from the frozen
design and once after the kit-update ECO. ``make handoff-base`` writes the views before the ECO,
from the flow's variant ``base`` on the installed kit, into ``build/handoff/before/<level>/``.
``make handoff-kit`` writes those after it, from the variant ``kit`` on the updated kit
(``build/kit/asap7``), into ``build/handoff/after/<level>/``. ``make handoff`` needs both and writes
the manifest of the whole. None of them runs a flow stage, so each stops when a database or a
slice view of its state is missing, and names every missing file and what makes it.

================ ======================================= ===============================================
view             file                                    made by
================ ======================================= ===============================================
GDS              ``<level>.gds``                         the final stage; at the top with the slices'
                                                         GDS merged
LEF              ``<level>.lef``                         ``run-abstract`` at SS, the slice's in
                                                         ``make abstract-slice``, the top's in the
                                                         hand-off
Liberty          ``<level>_slow.lib``, ``_typical.lib``, ``run-abstract``, one session a corner, from
                 ``_fast.lib``                           the SPEF below; the slice's with slew tables
                                                         (``make tables-slice`` before the ECO,
                                                         ``abstract-kit-slice`` after it)
netlist          ``<level>.v``                           the final stage, from the final database
SPEF             ``<level>.spef``                        the hand-off, with the state's extraction rules
SDC              ``<level>.func.sdc``, ``.shift.sdc``    the constraints of the checkout
kit update       ``kit_update.py``                       the checkout
================ ======================================= ===============================================

The GDS holds the layout of both levels' cells. The macros ``fakeram_256x64`` and
``fakeregfile_64x64`` have no layout in the kit, so their cells in the GDS are empty. The LEF is an
abstract with the outline, the pins and an obstruction over every layer. Each Liberty view is the
extracted timing model of the routed level at one corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF
0.77 V 0 C), with the tree's latency propagated and no driving cell. ``write_timing_model``, which
writes it, prices every path at no derate (a session of the slice with other derates gave the same
arcs) and gives each input one constraint at no input slew. In
the slice's views each input's setup and hold constraint is instead a table of the arriving slew
(2 to 480 ps), each value from the slice's own checks with the SDC's 5% derates, and each input
carries a 320 ps ``max_transition``; their other arcs, and every arc of the top's views, are the
model's, at no derate, so a chip timer should derate them as its own cells. The top's views take
the slice's views of the same state. The netlist is scan stitched and leaves out taps,
fill and decap. The top's netlist has the slice as a cell, whose netlist is the slice's own. The kit
has one set of extraction rules, so one SPEF a level serves all three corners. It comes from the
same extraction as the flow's final stage, with the installed rules before the ECO and the updated
kit's rules after it.

The manifest (``manifest_before.txt``, ``manifest_after.txt`` and, for the whole, ``manifest.txt``)
is a tab-separated text file. Its header names the commit of the checkout that ran the target and
whether that checkout was clean, with every changed path, and each state's variant and platform.
Then comes one line a file, with its path in the folder, its kind, level, state, corner or mode,
size in bytes, SHA-256 and the database or file that it was made from. ``build/handoff/work`` holds
the logs and the top's view sessions and is not part of the hand-off.

The views before the ECO come from mxq_slice-final-5 (rebuilt with the same figures) and
mxq-final-8, those after it from the kit-update ECO of each level (the slice's of
mxq_slice-kit-eco-4, the top's of mxq-kit-eco-6, which is not signed off). ``make handoff`` wrote both
states, 37 files, on these layouts at commit 212ed43.

The macros ``fakeram_256x64`` and ``fakeregfile_64x64`` have a typical timing view only. They are
derated by 10% instead of 5%, and figures that rest on them are estimates.

Kit update
----------

A later kit release bans the fractional-drive buffers and inverters, the four-input AOI and OAI
families and the SLVT scan flops, and raises wire capacitance by 8% on M1 to M3 and by 5% on M4 to M7.
The kit-update script applies both changes to a copy of the installed platform, and the ECO on the
frozen databases makes the block meet every target on that copy. The ECO leaves the outline, the pins,
the macros and the grid unchanged, so the LEF and the chip floorplan do not change. The
netlist, GDS, Liberty and SPEF do change, and the chip must be timed with the after-ECO views on the
updated kit.
