MXQ plan
========

MXQ sits between a four-core cluster and its matrix engine. The cores push 128-bit tile
instructions and 64-bit scalar operands into credit-based queues. MXQ splits that stream in two.
The access side moves 64-byte tile rows between the L2 and a 32 KiB tile store, and the execute side
hands operations to the engine, which then reads and writes tile rows over four lanes of its own. A
scoreboard on the 32 tile slots keeps the two sides in order.

The split follows the decoupled access/execute machine described in *Implementation of the PIPE
Processor* (section "The PIPE machine"). There an access processor computes addresses and runs ahead
of an execute processor, and the two talk through hardware queues, so memory latency is hidden
instead of stalling the pipeline. The same paper (section "Lessons learned from the implementation",
under "Architectural queues" and "Issue logic") reports that with queues the issue logic only has to
test one bit to know whether memory has answered. MXQ does the same at tile-row granularity. Issue
tests one valid bit per row, so it never needs to know the L2 latency, and the sequencer can have up
to 32 row requests in flight while the engine works on tiles that are already in.

What is seen at the ports and registers is specified in the interface specification and is not
repeated here.

Levels and names
----------------

================================== ==================================================================
item                               name or value
================================== ==================================================================
top level                          ``mxq``
hardened partition                 ``mxq_slice``, four copies ``u_slice0`` to ``u_slice3``
main clock                         ``clk``, 900 MHz (1.111 ns)
AHB-Lite clock                     ``hclk``, 400 MHz (2.5 ns), asynchronous to ``clk``
resets                             ``rst_n`` (clk domain), ``hresetn`` (hclk domain)
modes                              ``func``, ``shift``
sizing parameter                   ``TRANSPOSE_STAGES``, 1 to 2, built with 2
kit macros                         ``fakeram_256x64`` (16, in the slices),
                                   ``fakeregfile_64x64`` (3, in the top)
================================== ==================================================================

Units and pipelines
-------------------

=================== ========= ==================================================================
unit                level     function
=================== ========= ==================================================================
``mxq_queue``       top       per-core command and scalar queues in three ``fakeregfile_64x64``
                              (two for the 128-bit commands, one for scalars), each split into four
                              16-entry regions, and the credit pulses
``mxq_dispatch``    top       head prefetch, decode, round-robin pick of one instruction a cycle,
                              and the per-core load, store and execute queues of 4 entries
``mxq_scoreboard``  top       per slot a writer bit, a 3-bit reader count, 16 row-valid bits and
                              the count and core of engine operations writing it
``mxq_sequencer``   top       row addresses, L2 requests against credits, transpose stage and
                              write tag allocation, bank scheduling, ``eng_row_ready``
``mxq_execute``     top       engine command issue, ids 0 to 7, release on ``eng_done``
``mxq_l2_if``       top       L2 request and response registers, the data registers by band
``mxq_ahb``         top       AHB-Lite slave in the hclk domain and its side of the handshake
``mxq_csr``         top       registers, error capture, 64-bit counters in the clk domain
``mxq_slice``       slice     two banks, the transpose stages, access-side and lane datapaths
wrappers            both      ``mxq_sram_256x64``, ``mxq_regfile_64x64``, ``mxq_clock_gate``,
                              ``mxq_sync``, ``mxq_reset_sync``
=================== ========= ==================================================================

Queues. A push is registered at the pins and written into the queue macro at the next edge. Each
core's head entry is read ahead into a prefetch register, and the credit for that entry goes back as
soon as it leaves the macro, so the credit loop does not wait for dispatch. Both macro ports run on
``clk`` through the wrapper's clock gates.

Dispatch and scoreboard. Decode, the scoreboard check and the pick happen in one cycle. The check
compares dst, src_a and src_b of all four heads against the 32 slots, and the scoreboard applies that
cycle's dispatch, row writes, store completions and engine completions together, so a dependent
instruction dispatches in the next cycle. This is the longest loop in the design. The design review
estimated it at 0.80 to 0.95 ns, which is within the 1.111 - 0.035 = 1.076 ns left after setup
uncertainty, with 126 to 276 ps to spare. The dispatch rules and the memory order are in the interface
specification. They are model-checked in Murphi (``make model``), with one model of the messages and one of the dispatch pipeline cycle by cycle, reader
saturation included.

Engine operations of one core on one dst form a chain, as in an accumulation over k, and a later one
dispatches while the earlier ones are still with the engine. For this the scoreboard keeps per slot a
count of the operations writing it (at most five: one with the engine and four in the execute queue),
a chain bit and the chain's core. The check gains one term per slot and core (chain bit, core match
and no readers), taken in parallel with the free-slot term, so the loop keeps its depth. The row-valid
bits are set only by the completion that takes the count to zero. The chains are covered by the
testbench, by an assertion on the count and by the Murphi model of the dispatch pipeline.

Sequencer. Each cycle it picks a load-queue or store-queue head round-robin across the cores, forms
the address ``base + i*stride`` for row ``i`` and sends one L2 request when it holds a credit. It
reserves a transpose stage before the first request of a transposed move, takes a write tag from the
32-entry table for every store row, and places drains, store reads and zero writes into bank cycles
that no fill uses. Because it sees every L2 response at the pins, the sequencer also owns the
registered ``eng_row_ready`` outputs (see "Tile store" below).

Since fills never wait, a long stream of row-major loads could keep a drain, store read or zero write
from the bank indefinitely. The drain and the bank walker's instruction therefore each count the
cycles in which they were offered and not taken, from the registered takes so that the counts stay
off the response pins. After 32 such cycles the sequencer stops sending new row-major reads until
the access has taken its last bank cycle, and the fills of the reads already sent are the last to
pass it. For a store read or zero write it holds transposed reads too, because drains go before the
bank walker. Letting a waiting store read go before a drain instead would bring the bank walker's
request into the choice of the bank operation, which is on the path from the response pins. The
interface specification gives the resulting bound (section "L2 port"). Before the first credit
after reset the sequencer has no request outstanding, so it drops every response of that time
without raising an error.

Execute. Each core's execute-queue head is offered once its sources have no writer and no earlier
operation on its dst holds an id (a 32-bit vector of held dsts). Heads are offered round-robin, and up
to 8 operations are tracked by id.

L2 interface. Requests and responses are registered at the pins. The 512-bit data registers are split
into four 128-bit bands, and band ``k`` is placed directly above slice ``k``, so a row-major beat goes
straight down into its own slice. For a transposed load every slice needs the whole beat, so each band
register also drives the other three slices.

AHB and CSR. The AHB-Lite slave runs on ``hclk`` and passes every register access to ``mxq_csr`` in
the clk domain through the handshake described under "Clocks and crossings".

Slice. The slice has no scoreboard state. The top sends it one access-side operation a cycle over the
north face, and its south face is one engine lane. Its ports and their timing are in the interface
specification (section "Slice partition interface").

Wrappers. Every macro, clock gate and synchronizer sits behind one of the wrappers, so that the RTL
never names a kit cell except there.

Tile store
----------

The store holds 32 slots of 16 rows of 64 bytes (32 x 16 x 64 B = 32 KiB). Each slice holds one 16-byte
band of every row in two banks, and each bank is two ``fakeram_256x64`` macros side by side (the low
and high 8 bytes of the band). A bank holds 16 slots of 16 rows, which is the macro's 256 words. The
mapping of slots to banks and addresses is in the interface specification.

Each bank does one access a cycle. The access side (fills, drains, store reads and zero writes) uses at
most one bank a cycle, and the engine lane of that slice can use the other. The access side decides
which bank it will take three edges ahead of the macro edge, in the cycle in which the L2 beat is at
the pins. An engine request accepted one cycle later would reach the same macro edge, so the
sequencer registers ``eng_row_ready`` low for that bank in exactly that cycle. An accepted engine
access therefore never waits, and a fill never waits either. This path runs from the ``l2_rsp_valid``
and ``l2_rsp_id`` pins into the ``eng_row_ready`` registers in one cycle, which is why those pins sit
next to the sequencer.

Transpose stages
----------------

A transposed load puts word ``i`` of L2 row ``j`` at word ``j`` of tile row ``i``. Beat ``j`` therefore
belongs entirely to slice ``j/4``, and every slice takes the whole 512-bit beat. Each slice's stage is
16 rows x 16 bytes and collects its 4 beats in any order. When all 16 beats of the tile are in, the four
slices drain their stages into the bank in step, one row a cycle. Transposed stores run the other way,
and slice ``j/4`` supplies all 512 bits of beat ``j``.

The L2 response cannot be refused, so a stage must be reserved before the first request of its tile
and held until its drain ends. With ``L`` the cycles from a request at the pins to its response at the
pins, a tile holds its stage for 16 cycles of requests, ``L`` cycles until the last response, and its
drain, which starts two cycles after the last beat and ends when the 16th row is written, ``L + 36``
cycles for 1024 bytes. With ``S`` stages in turn, transposed loads reach::

    S x 1024 / (L + 36) bytes per cycle, at most 64 (one beat a cycle)

======== ================ ================ ==============================================
``L``    S = 2 (B/cycle)  S = 1 (B/cycle)  note
======== ================ ================ ==============================================
16       39.4             19.7             shortest round trip of the testbench's L2
24       34.1             17.1
28       32.0             16.0             last ``L`` at which S = 2 meets the goal of 32
32       30.1             15.1             longest round trip that 32 credits cover
======== ================ ================ ==============================================

Transposed stores alone reach 1024/33 = 31.0 B/cycle at any ``L``, because the bank walker takes one
store at a time for 33 cycles (16 reads, one idle cycle, 16 puts).

We build ``TRANSPOSE_STAGES = 2``. Two stages meet the specification's goal of 32 B/cycle for every
round trip up to 2048/32 - 36 = 28 cycles. One stage never reaches 32 B/cycle (1024/36 = 28.4 at
``L = 0``), so a one-stage build gives 15 to 20 B/cycle on the testbench's L2 and misses the goal. The second stage costs 16 x 16 x 8 = 2048 flops
per slice, 2048 x 0.3645 = 747 um\ :sup:`2` of scan flops (see "Slice area" below), about 6% of the
slice. The parameter stays so that a one-stage build can be made, and such a build must be expected to
fail the transposed throughput goal.

Latencies
---------

The fixed latencies of the interface specification come from these registers.

============================================ ==================================================
path                                         edge by edge after the pin cycle ``t``
============================================ ==================================================
row-major L2 beat to bank write and valid    t+1 response register (band above the slice),
                                             t+2 slice input register, t+3 bank write and
                                             row-valid bit set
engine row read to ``eng_rdata``             t+1 slice lane register, t+2 macro read,
                                             t+3 output register, data at the pins
engine row write to bank write               t+1 slice lane register, t+2 macro write
push to queue macro                          t+1 push register, t+2 macro write
============================================ ==================================================

Levels and partitioning
-----------------------

The four slices are identical, so one ``mxq_slice`` is hardened and placed four times. Each copy learns
its position from ``slice_index``, which the top ties. The slice routes M1 to M6 and brings its
supplies out on M6. The top routes M1 to M7 and carries its grid on M8 and M9. No top net crosses a
slice: the lane pins that the top's logic also uses stand in the channels, because global routing
would not keep their wires straight over a slice (runs/mxq-route-2.rst).

The slice's own constraints budget its north face at 500 ps and its south face at the block's engine
budget of 450 ps, both from the mean clock arrival. The south face needs no more, because the lane
pins of the slice line up with the block's lane pins and meet them with a stub. On the north face the
longest wire is from the band register above slice 0 to the pins of slice 3, 3 x (110.16 + 12) =
366.5 um. At 0.72 to 0.82 ps/um, the figure for a repeated line on the platform's clock wire model (the
signal model has less resistance, so this is an upper bound), that is 264 to 301 ps, which leaves 199
to 236 ps of the 500 ps for the register and the pin load. The slice registers every north input at
once, so it has 1.111 - 0.035 - 0.500 = 0.576 ns for a short path.

Clocks and crossings
--------------------

========= ========= ========== ========================================================
clock     ``func``  ``shift``  sinks
========= ========= ========== ========================================================
``clk``   1.111 ns  10 ns      everything except the AHB slave
``hclk``  2.5 ns    10 ns      ``mxq_ahb`` and its synchronizers
========= ========= ========== ========================================================

``clk`` and ``hclk`` enter on the west edge. The only crossing is the register handshake. The hclk side
registers the address and control, and once the previous request has been answered it loads them with
the write data into the request registers and flips a request toggle. The clk side passes the toggle
through ``mxq_sync``, does the access on the toggle's edge, loads the read data into a holding
register and flips an acknowledge toggle, which goes back through ``mxq_sync`` to end the transfer
with ``ahb_hreadyout``. Address, write data and read data stay stable while a toggle is in flight.

Resets do not rewind the toggles, because a reset that one side sees and the other misses would
leave them unequal with no request in flight, and the clk side would replay the last access. The clk
side answers every request instead. While the clk domain is in reset, while it sees ``hresetn`` or
the hclk side's ``hs_ready`` low, and for two cycles after, it drops each request by setting its
acknowledge toggle to the synchronized request toggle, with the error flag set. The hclk side drops
``hs_ready`` while either domain is in reset and raises it three hclk edges later, and it sends its
next request two edges after that, once the clk side has stopped dropping. It clears its request
toggle only in a reset longer than two edges, two edges after ``hs_ready`` has fallen, so the clear
always reaches a clk side that is dropping, and both toggles are known after power-up.

The toggles and the held buses are bounded by ``set_max_delay`` of one clk period (1.111 ns) with
``-ignore_clock_latency``, and their hold checks are removed. One clk period is enough, because the far
side uses the held data no earlier than two synchronizer edges after the toggle arrives, which is at
least 2 x 1.111 ns on the clk side and 2 x 2.5 ns on the hclk side. The asynchronous reset inputs carry
the same bound.

Resets. Each reset goes through an ``mxq_reset_sync`` in its own domain and through a second one into
the other domain. The ASAP7 scan flops have no asynchronous reset, so the reset pin clears the
synchronizer's own two flops synchronously, and the logic is in reset from the second edge after the
pin falls until the second edge after it rises. Every other flop takes its reset from a synchronizer
output, synchronously, so the clock must run while a reset is asserted. We first gated the pin straight
onto the synchronizer's output for an immediate assertion, but that put the raw pin on every flop's
reset path, which both failed the placed timing and breaks the rule that an asynchronous reset reaches
only synchronizer chains. The synchronizer flops stay off the scan chains.

* ``rst_n`` alone. The clk domain resets, except the tile store contents, and drops the requests it
  sees. The hclk side sees the reset through its own synchronizer and answers ERROR to every new
  transfer until the synchronized reset releases. That release comes after the clk domain's own,
  because two hclk edges take at least 2.5 ns and two clk edges at most 2.22 ns. A transfer already
  handed over ends when the clk side answers it, with ERROR when it was dropped. ``cq_active``,
  ``l2_active`` and ``eng_active`` are low from the assertion until the clk domain accepts transfers.
* ``hresetn`` alone. The AHB slave resets and any transfer in progress ends. The slave is idle from
  the second hclk edge after the pin falls, whatever state it powered up in. The clk side drops a
  request that has not yet been performed, and a transfer taken after the release waits until that
  request has been answered. Register contents are kept.

What each partner sees is in the interface specification (section "Resets").

Modes
-----

``func`` runs both clocks at their full rate with ``scan_en`` and ``scan_mode`` low, and it holds the
port budgets given below. ``shift`` runs both clocks at 100 MHz with ``scan_en`` high and holds every
port to 4 ns. In ``scan_mode`` the internal resets follow ``rst_n`` and ``hresetn`` directly, and
``scan_en`` drives the test enable of every clock gate. Setup is checked at SS, and hold at SS and FF,
in both modes.

Scan
----

Scan is full in both domains, with 21 chains.

============== ======== ========= ==========================================================
chains         domain   count     contents
============== ======== ========= ==========================================================
each slice     clk      4         every flop of the slice
top            clk      4         every clk flop of the top
top            hclk     1         every flop of the AHB slave
============== ======== ========= ==========================================================

A chain never mixes domains. Reset and crossing synchronizer flops and the macros are kept off the
chains. The scan ports stand in the RTL with their outputs tied low until stitching, and the pin order
is in the interface specification. On the first estimate of about 5,400 flops per slice (see "Slice
area"), a slice chain is about 1,350 flops long, 13.5 us of shift at 100 MHz.

Floorplan
---------

The data flows from north to south. The cores and the L2 sit to the north and the engine to the
south, so the four slices sit in a row along the south edge, slice 0 at the west, with their lane
pins facing the engine. Under them a lane strip of top rows holds a port buffer for each lane pin,
so that every port of the top has a cell and a routed wire of the top's own. The top's logic and the
three queue macros take the north strip above the slices. Channels between slices are at most 12 um
wide and carry the engine command pins and the top's wiring to them.

=================================== ===========================================================
item                                placement
=================================== ===========================================================
slices                              along the south edge over a lane strip of 12 rows
                                    (3.24 um), slice ``k`` at x = 5.184 + 135.0k um, 25 M5
                                    strap pitches apart
top logic and queue macros          north strip, with AHB and CSR at the west end, queues
                                    and dispatch in the west half, the sequencer near the
                                    middle and the L2 data registers above their slices
core queue pins                     north edge, west half
L2 pins                             north edge, with the data bits above the slice that owns
                                    their band and ``l2_rsp_valid`` and ``l2_rsp_id`` next to
                                    the sequencer
engine lane pins                    south edge, the data, write and row index pins of lane
                                    ``k`` straight under slice ``k``'s pins, each with a port
                                    buffer in the lane strip, and its valid, slot and ready
                                    pins in a channel beside it (lanes 0 and 1 in the
                                    channel between slices 0 and 1, lanes 2 and 3 between
                                    slices 2 and 3)
engine command pins                 south edge, spread over the three channels
``clk``                             west edge, just above the slices
scan chains of slice ``k``          north edge, above slice ``k``
AHB, ``hclk``, resets, test         west edge, with the top's own scan chains
=================================== ===========================================================

Inside a slice the four macros stand in two columns at the east and west edges, bank 0 in the west
column and bank 1 in the east, each bank's two macros stacked and centred north to south. The macro
pins are on M4 along the left edge of its LEF, so the east column is placed R0 and the west column MY,
which puts every pin edge towards the centre. The centre carries the transpose stages and the datapath
from the north face to the south face. No macro is rotated, because its M4 pins would then lie across
the layer's direction. The queue macros in the strip follow the same rule and face the dispatch logic.

Utilization counts the macros, and it starts at 53% in the slices.

Sizes and margins
-----------------

Slice area
~~~~~~~~~~

The estimate is 24,000 cells per slice. About 5,400 of them are flops: 2 stages x 16 rows x 128 bits =
4096 stage bits, 532 north-face input registers (512 data, 20 control), the 512-bit ``acc_rdata``
register and 268 lane registers. Each is a scan flop, ``SDFHx1_ASAP7_75t_L`` at 1.35 x 0.27 =
0.3645 um\ :sup:`2` in the kit's LEF. For the other 18,600 cells we assume the area of a 6-site cell
(``NAND2x1`` or ``AND2x2``, 0.324 x 0.27 = 0.0875 um\ :sup:`2`), which sits between the kit's smallest
gates (``INVx1`` at 0.0437) and its two-input XORs and ``AO22x1`` (0.1312).

============================================== ===================================================
item                                           first estimate
============================================== ===================================================
flops                                          5,400 x 0.3645 = 1,968 um\ :sup:`2`
other cells                                    18,600 x 0.0875 = 1,627 um\ :sup:`2`
standard cells                                 3,595 um\ :sup:`2`, an average of 0.150 um\ :sup:`2`
macros                                         4 x 16.72 x 42.0 = 2,809 um\ :sup:`2`
area at 53%                                    (3,595 + 2,809) / 0.53 = 12,084 um\ :sup:`2`
side                                           sqrt(12,084) = 109.9 um, set to 110.16 um
============================================== ===================================================

110.16 um is 408 rows of 0.27 um and 2040 sites of 0.054 um, so the slice is square on both grids.
Its utilization is (3,595 + 2,809) / 110.16\ :sup:`2` = 52.8%. Note that the cells alone fill only
3,595 / (12,135 - 2,809) = 38.5% of the area beside the macros. This room is needed for the 512-bit
north face and the stage multiplexers, and it is also why the outline closes near 490 x 160 um only if
utilization counts the macros.

Die and north strip
~~~~~~~~~~~~~~~~~~~

The row of slices is 4 x 110.16 + 3 x 12 = 476.64 um wide. We make the die 490 x 160 um (first
estimate), which leaves (490 - 476.64) / 2 = 6.68 um at each end and a north strip of 160 - 110.16 =
49.84 um. The aspect ratio is 490 / 160 = 3.06, close to the 3:1 asked for.

The strip is sized by wiring rather than by cells. The top's own 17,000 cells at 0.150 um\ :sup:`2` and
its 3 x 8.36 x 28.0 = 702 um\ :sup:`2` of queue macros come to 3,249 um\ :sup:`2`. Against the strip,
channels and end margins (24,422 + 3,966 + 1,472 = 29,859 um\ :sup:`2`) that is 10.9%. The wiring is
what fills the strip. At the middle channel, the broadcast read beat (the two band registers on each
side drive the two slices on the other, 4 x 128 = 512 wires) and the store-beat selection (built as a
cascade from the far slices inward, 128 wires per band, 512 in all) cross in the horizontal
direction. A 49.84 um strip has 49.84 / 0.048 = 1,038 M4 tracks and 49.84 / 0.064 = 778 M6 tracks, 1,816
in all, so those 1,024 wires take 56% of them. A 40 um strip would put them at 70% before any
control wiring or the clock trunk.

Pins
~~~~

The block's pins on the north and south edges are on M5 (vertical, pitch 0.048 um in the technology
LEF) and those on the west edge on M4 (horizontal, pitch 0.048 um). The slice's pins are on M5 and M3
(pitch 0.036 um). Across its 110.16 um side the slice has 2,295 M5 tracks and 3,060 M3 tracks, and the
pitches below are given for M5 alone.

================================ ======= ================================================================
face                             pins    pitch
================================ ======= ================================================================
slice north                      1,058   1,046 data and control pins and 12 clock, reset and scan pins,
                                         at every second track (0.096 um), take 101.6 um of 110.16 um
slice south (one lane)           268     every eighth track (0.384 um) takes 102.9 um
block north, above each slice    256     128 ``l2_req_wdata`` and 128 ``l2_rsp_rdata`` bits get
                                         2,295 / 256 = 9 tracks a pin (0.43 um)
block south, each lane           270     the slice's 268 in line with it, plus 2 ``eng_row_ready``
block south, channels            105     35 per channel get 7.1 of a channel's 12 / 0.048 = 250 tracks
                                         each (2.4 if all were in one channel)
block west                       101     88 AHB-Lite pins, and ``hclk``, the resets, the test
                                         controls and the top's own scan chains
================================ ======= ================================================================

The north edge also carries the 212 core queue pins in its west half and the 71 L2 request and control
pins near the sequencer. In all the block has 1,340 pins north, 1,185 south and 101 west, after
``clk`` and the slices' 32 scan pins moved to the north edge. ``clk`` moved for the insertion delay
(Clock insertion), and the scan pins because slice 3's missed the functional port budget by up to
94 ps over 420 um of wire from the west edge (mxq-cts-4).

Clock insertion
~~~~~~~~~~~~~~~

Insertion at every register and macro clock pin of both levels must stay under 595 ps, with skew
under 100 ps, measured flat at SS and at FF. The kit update takes its share of both (see the end of
this section), so the tree is designed for 570 ps and 85 ps.

``clk`` enters on the west edge, as the requirements place it. It stands on M4 at x = 0, on the
M4 track nearest to 1 um above the slices' north edge (y = 128.988 um with the slices raised by the
lane strip, whose north edge is then at 127.98 um). That is below the AHB-Lite and test pins, which
start 2 um or more above the slices, and clear of the M6 supply straps (VSS at 129.969 to 130.257 um
on the west edge).

From a root buffer beside the pin the trunk runs east along the strip, 12 um above the slices, to
the middle of the row with one repeater halfway. There it splits west and east to the midpoints of
slices 0 and 1 and of slices 2 and 3, and each of those feeds three taps for each of its two
slices: one above the slice's clock pin for the slice alone, one beside it for the top's registers
nearest to the slice, and one among the top's clock gates nearest to it. Every tap is four
``BUFx16f`` and about 487 um of wire from the pin, so the four slices and the top's trees start
together at every corner. A straight trunk would reach slice 3 through the same length and slice 0
much sooner, and the difference would have to be made up by delay cells, which do not scale with
the corner as wire does.

The trunk is drawn 0.160 um wide with 0.096 um of space on M6 and M7. The platform's DRC deck bars
an M6 or M7 width that is an even multiple of the 0.032 um minimum (rules M6.W.3 and M7.W.3), which
the double width of 0.064 um broke, and the technology LEF's width table for both layers allows
0.032, 0.160, 0.288, 0.416 and 0.544 um. So 0.160 um, five times the minimum, is the narrowest
wider width that both accept. The LEF asks for 0.072 um of space beside a wire wider than
0.033 um, and the rule keeps 0.096 um. At that width M6 has a fifth of the minimum wire's
11.9 ohm/um, so a 135 um stage costs 8 to 13 ps of wire and 29 to 46 ps in its ``BUFx16f``.
The first trunk from the west edge, on the platform's clock wire, brought the clock to the top's
registers at 686 to 725 ps on the placement estimate (mxq-cts-4), and the trunk on the 0.064 um
rule cost 0.7 ps/um (mxq-final-1).

The split follows from the slice's own tree and the top's deepest one. Measured flat, a slice
clocks its registers and macros 194 to 222 ps after its pin, so with 570 ps in all the slice pins
may see the clock at up to about 348 ps. The trunk to a slice tap is about 487 um, which at 0.4
ps/um with its repeaters and the root is about 195 ps, and the slice tap and its 11 um to the pin
add 32 ps, so a slice pin could see the clock at 227 ps. The top's gated registers, which are most
of its 10,234, take a gate tap, three levels of the tree builder's tree to their gate, the gate and
two to four levels below it, about 300 ps after the same 195 ps. The slices therefore wait for the
top, and the 90 ps of delay buffers ahead of each slice tap make up the difference. Measured at SS
on the global routes of mxq-cts-10, with the slice's own tree flat on its extracted wires:

=========================================== ========== ===================
stage                                       wire       SS
=========================================== ========== ===================
port to the root's input                    1.5 um     4 ps
root and the run to the middle, 3 buffers   281 um     126 ps
middle to the west or east buffer           135 um     54 to 59 ps
to each slice's first delay buffer          70 um      6 to 8 ps
delay buffers ahead of each slice tap                  91 to 93 ps
slice tap and its wire to the slice pin     11 um      32 to 33 ps
port to the slice pin                       498 um     315 to 320 ps
the slice's own tree                                   194 to 222 ps
slice registers and macros                             507 to 538 ps
top's registers and queue macros                       495 to 530 ps
=========================================== ========== ===================

A slice could therefore give up about 90 ps of its own insertion, for power or for a tighter
spread of its own, without lengthening the block's. Its own spread, 27 ps, is the widest of any
group and sets most of the block's skew.

Balancing. After the tree is built, cts.balance.tcl sorts every sink into a group: a slice, counted
through its own insertion, the register tree of a register tap, or the sinks behind one clock gate,
the queue macros' read and write clock pins among them. The slice's insertion is its Liberty view's
shortest and longest clock path with the SDC's 5% late derate, which flat timing applies inside the
slice too. Each group's range of late SS arrivals is moved by a run of ``BUFx4`` ahead of its root
until its midpoint meets the latest group's, 27 ps a buffer, and the last buffer of each run is
then sized for the remainder. cts_rebalance.tcl repeats the same steps on the global routes, where
every clock net below the trunk takes its own layers and length; it shortens runs as well as
lengthening them, so the insertion does not grow. In mxq-cts-10 the groups spanned 63.8 ps at SS
on the global routes before it and 40.5 ps after, and flat timing of the whole block then read
538.1 ps of insertion and 43.0 ps of skew at SS, and 326.5 and 34.5 ps at FF. On the new floorplan
(mxq-route-12) the groups spanned 49.9 ps on the global routes before it and 47.2 ps after, and
the resizer refused the global route stage's repairs after its edits (EST-0104), so the route
stage no longer calls it: the tree stage's balance stands, and the flat clock check judges it on
the extracted wires.

Clock gates split by place. A queue entry's registers lie along the datapath that reads them, and
after placement on the lane strip 70 of the top's 99 clock gates had registers more than 100 um
apart, up to 248 um. The tree below such a gate starts from one ``ICGx2`` and crosses the whole
span. On the placement estimate of the first tree on the lane strip the latest gated registers were
clocked at 675.7 ps, 180 ps after the register taps, and balancing every other group to them raised
the insertion to 684.2 ps. cts.tcl therefore sorts each gate's registers into squares of 45 um, and
every square but the largest gets a copy of the gate, with the same enable, test enable and clock,
at the middle of its registers. The original moves to the middle of its own square. In mxq-cts-11,
91 gates gained 427 copies, the latest group came at 594.4 ps before balancing, and the insertion
after it was 610.8 ps with 52.3 ps of skew at SS on the placement estimate, which prices the trunk
on M5's resistance rather than on its own wide wire.

Kit update. We estimate its cost, without a run. The wider capacitance acts mostly on the trunk's
drivers, which are common to every sink: 5% of the trunk's 24 fF a stage at 0.35 ps/fF is under 1 ps a stage, 2 ps to every sink.
The leaf nets on M1 to M3 gain 8%, about 0.5 ps a level over six levels, and the slice's own tree
a few ps more. Together that adds under 15 ps of insertion and under 5 ps of skew, against the 25
and 15 ps held back. The tree has no fractional-drive cell (``BUFx16f``, ``BUFx12``, ``BUFx2`` to
``BUFx8`` and the RTL's ``ICGx2``), so the ECO leaves it in place.

IR drop
~~~~~~~

The static drop limit is 3% per rail, at the typical corner (0.70 V), so 21 mV. The drops of the two
levels add, so it is split as 1% (7 mV) inside a slice and 2% (14 mV) at the top. The top's share is the
larger because its grid carries the current of all four slices from the M9 bumps down to the slices'
M6 pins, while a slice only spreads its own current over 110 um. The bump points are assumed in the
integration notes.

================================= =========================== ==========================
load                              power                       current at 0.70 V
================================= =========================== ==========================
one slice's macros                4 x 2.0 mW = 8.0 mW         11.4 mA
the top's macros                  3 x 1.0 mW = 3.0 mW         4.3 mA
all macros                        16 x 2.0 + 3 x 1.0 = 35 mW  50 mA
================================= =========================== ==========================

The cells' own power comes from the sustained workload of the testbench.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers (``at_mean_arrival`` in the
SDC). The cluster and engine trees are matched to ours, so their registers are clocked about when ours
are. Counted from the ideal edge instead, a port register clocked 450 to 550 ps late would lose that
insertion from every output path, and a core output clocked at 550 ps would start 476 - 550 = -74 ps
short before its clock-to-output.

=============== ========= ========= ==============================================================
interface       clock     budget    left inside the block, period - uncertainty - budget
=============== ========= ========= ==============================================================
core queues     ``clk``   600 ps    1,111 - 35 - 600 = 476 ps
L2              ``clk``   550 ps    1,111 - 35 - 550 = 526 ps
engine          ``clk``   450 ps    1,111 - 35 - 450 = 626 ps
AHB-Lite        ``hclk``  1.25 ns   2,500 - 75 - 1,250 = 1,175 ps
other ports     both      600 ps    as the core queues
any, ``shift``  both      4 ns
=============== ========= ========= ==============================================================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. Ports are registered
next to their pins, except that ``l2_rsp_valid`` and ``l2_rsp_id`` also feed the ``eng_row_ready``
registers in the same cycle, within the 526 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the primary library, for the flops and the clock tree. RVT and SLVT are loaded as well, RVT
for paths with slack and SLVT for the few that need it, and SLVT may be at most 25% of the cells. With
LVT flops the kit update's ban on SLVT scan flops does not touch the flops.

Kit update
~~~~~~~~~~

After closure a kit release bans the fractional-drive buffers and inverters (in the kit
``INVxp33``, ``INVxp67`` and ``HB1xp67`` to ``HB4xp67``), the four-input AOI and OAI families
(``AOI22``, ``AOI211``, ``AOI31``, ``OAI22``, ``OAI211``, ``OAI31``) and the SLVT scan flops. It also
raises wire capacitance by 8% on M1 to M3 and by 5% on M4 to M7. A Python script writes an updated
copy of the platform under the build folder with the banned cells marked unusable and the layer
capacitances raised. The ECO runs on the frozen routed databases of both levels against that copy.

We design for it from the start.

* Hold repair uses ``BUFx2`` and larger, because the ``xp67`` buffers are among the banned cells.
* The clock margin above includes the capacitance increase.
* If at most half of a path's delay is wire, the increase adds at most 0.08 x 0.5 x 1,076 = 43 ps to a
  path on M1 to M3 and 0.05 x 0.5 x 1,076 = 27 ps on M4 to M7, so the frozen design should close with
  about that much setup slack on its longest paths.
* The ECO may change at most 5% of the instances beyond the banned ones, about 1,200 in a slice of
  24,000 and 850 in the top's 17,000 (first estimate). Outlines, pins, macros and grid stay as they are.

Measured sizes
--------------

The measured figures come from the synthesis and floorplan of the runs named in the table (records
in runs/). The outlines are set from them and are fixed at RTL freeze (below).

=============================================== ==================== ====================== ==================
figure                                          first estimate       measured               run
=============================================== ==================== ====================== ==================
slice cells, with buffers                       24,000               41,052                 mxq_slice-place-4
slice cells, without buffers                                         36,839                 mxq_slice-place-3
slice flops                                     5,400                5,425                  mxq_slice-place-3
slice standard-cell area                        3,595 um\ :sup:`2`   4,786 um\ :sup:`2`     mxq_slice-place-3
top cells, with buffers                         17,000               51,468                 mxq-place-10
top cells, without buffers                                           44,824                 mxq-place-10
top flops                                                            10,308                 mxq-place-10
slice outline                                   110.16 x 110.16 um   124.74 x 124.74 um     mxq_slice-place-3
slice utilization at the start, macros counted  52.8%                53.0%                  mxq_slice-place-4
die outline                                     490 x 160 um         540.0 x 195.48 um      mxq-place-5
=============================================== ==================== ====================== ==================

Both levels are over their estimates, and we correct the planned sizes to the measured ones rather
than pad or cut function. The slice's flops match the estimate. Its logic is larger because the
drain's 16-to-1 stage row select, the 4-to-1 band select of a fill and the write-data select of each
bank are each 128 bits wide, and the speed-oriented mapping with three Vt libraries builds most
multiplexers from NAND2 and AO21 pairs with inverters. ``TRANSPOSE_STAGES`` stays at 2. With one
stage the slice would lose about 2,000 flops and their selects and come nearer the estimate, but the
transposed throughput would fall to 1024 / (L + 36), about 17 bytes per cycle at the bench's mean
round trip of 24 cycles, below the goal of 32 (design review R5). The top holds 10,308 flops, most of
them in the 4-entry load, store and execute queues of the four cores and in the head registers, which
the estimate did not count in full. The die grew with the slices, and its north strip to 70.7 um
because the store beats and the response beat cross it (design review R9), which brings the block to
2.76:1 rather than 3:1. The top's synthesized netlist, at 44,824 cells without buffers and
ties, stays within the 1.5 times of its limit file's 34,000 cells (51,000) that sign-off allows, with
about 6,000 to spare.

RTL freeze
----------

The RTL is frozen at the commit that brought in the accumulation chains and the aged bank accesses
(design review R12 and R15). From there on an RTL change needs a reason from a timing or sign-off
report, a review or a failing test, and its commit names that reason. The outlines are fixed with
the freeze, and the flow, the pins inside them and the grid may still change.

======================= ======================= ===================================================
item                    fixed at                from
======================= ======================= ===================================================
slice outline           124.74 x 124.74 um      53% utilization at the start, macros counted
channels                10.8 um (10.76 to       the plan's limit of 12 um, less the slices' grid
                        10.91 as placed)        steps
row of slices           531.36 um               4 x 124.74 + 3 x 10.8
die outline             540.0 x 195.48 um       the row with 4.32 um at each end; the slice and
                                                the north strip of 70.74 um
die area                105,559 um\ :sup:`2`    540.0 x 195.48
======================= ======================= ===================================================

The slice's side comes from its area after the scan swap. Its four macros take 2,809
um\ :sup:`2` and its standard cells about 5,180 um\ :sup:`2`, so the two fill 53% of a core of
122.58 x 122.58 = 15,026 um\ :sup:`2`, and the 1.08 um ring around the core makes the outline a
124.74 um square (mxq_slice-place-4). The die then follows from the row of slices and the strip.
The strip is sized by its wiring, as the first estimate explains, and grew from 49.84 to 70.74 um for
the store and response beats (design review R9).

