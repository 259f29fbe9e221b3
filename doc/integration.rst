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
falls.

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
AHB master   none         accept an ERROR response for any access while the clk domain is in reset
                          and for an access cut short by ``hresetn``
============ ============ ===========================================================================

The exact cycles are in the interface specification (section "Resets").

Power
-----

We assume power bumps on M9 in a regular array at 50 um pitch per rail over the block. Signoff's IR
check takes them as ``power.sources`` in the top's configuration, each on the nearest M9 stripe of its
net. Over 540.0 x 195.48 um that is 11 columns and 4 rows per rail, VDD at x = 12.5 + 50i and VSS at
x = 37.5 + 50i (i = 0 to 10), both at y = 25, 75, 125 and 175 um. A chip with a coarser or
shifted bump array must tell us, because the IR margins rest on this.

The static drop limit is 3% per rail at the typical corner (0.70 V), 21 mV from the bumps to the cells,
of which the top takes 14 mV and each slice 7 mV. What the chip loses above M9 is outside this. The
macros alone draw 16 x 2.0 + 3 x 1.0 = 35 mW, 50 mA at 0.70 V. The cells' power comes from the sustained
workload of the testbench, reported with the sign-off runs in runs/.

Hand-off
--------

The Makefile builds the hand-off views for both levels, ``mxq`` and ``mxq_slice``, once from the frozen
design and once after the kit-update ECO.

================ ===================================================================================
view             contents
================ ===================================================================================
GDS              layout, macros included
LEF              abstract: outline, pins, obstructions
Liberty          timing model, one file per corner
netlist          Verilog, scan stitched
SPEF             extracted parasitics, one file per corner
SDC              constraints for ``func`` and ``shift``
kit update       the script that writes the updated platform copy
================ ===================================================================================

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
