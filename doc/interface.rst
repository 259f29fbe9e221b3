MXQ interface specification
===========================

MXQ takes tile instructions and scalar operands from the four cores of a cluster, moves 64-byte
tile rows between the L2 and a 32 KiB tile store, and hands engine operations to the matrix engine,
which reads and writes tile rows over four lanes. This document gives what is seen at the ports and
registers, in enough detail to verify the block from it. The floorplan and the derivation of the main
sizes are in the plan.

Conventions
-----------

Every signal is active high unless its name ends in ``_n`` or is ``hresetn``. A "cycle" is a ``clk``
cycle unless stated. A value "at edge t+n" is captured by the n-th rising edge after the cycle ``t``
in which a request is at the pins, so a register that samples a pin in cycle ``t`` does so at edge t+1.
Bytes are little-endian: byte ``i`` of a 512-bit beat or row is bits ``8i+7:8i``, and 4-byte word
``w`` is bits ``32w+31:32w``.

The tile store holds 32 slots of 16 rows of 64 bytes. Slice ``k`` (0 to 3) holds bytes ``16k`` to
``16k+15`` of every row, which is engine lane ``k``. Each slice has two banks. A slot lives in bank
``slot[0]`` at bank address ``{slot[4:1], row[3:0]}``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

========== ===== ====== ===================================================================
port       dir   width  function
========== ===== ====== ===================================================================
clk        in    1      main clock, 900 MHz
rst_n      in    1      clk-domain reset, asynchronous, taken through a synchronizer both ways
hclk       in    1      AHB-Lite clock, 400 MHz, asynchronous to clk
hresetn    in    1      hclk-domain reset, asynchronous, taken through a synchronizer both ways
scan_en    in    1      scan shift enable, also the test enable of every clock gate
scan_mode  in    1      test mode: internal resets follow ``rst_n`` and ``hresetn`` directly
scan_in    in    21     scan chain inputs (bits 15:0 the slices, 4 each; 19:16 top clk; 20 top hclk)
scan_out   out   21     scan chain outputs, in the same order
========== ===== ====== ===================================================================

Core queues
~~~~~~~~~~~

================= ===== ====== ================================================================
port              dir   width  function
================= ===== ====== ================================================================
cq_active         out   1      MXQ accepts pushes; low in reset, and raised before the credits are returned
cq_cmd_valid      in    1      push one instruction
cq_cmd_core       in    2      core that pushes
cq_cmd_data       in    128    instruction
cq_cmd_credit     out   4      one pulse per command entry freed, per core
cq_scalar_valid   in    1      push one scalar
cq_scalar_core    in    2      core that pushes
cq_scalar_data    in    64     scalar operand
cq_scalar_credit  out   4      one pulse per scalar entry freed, per core
cq_sync_done      out   4      one pulse per completed TSYNC, per core
cq_irq            out   1      an enabled error bit is set (level)
================= ===== ====== ================================================================

L2
~~

================= ===== ====== ================================================================
port              dir   width  function
================= ===== ====== ================================================================
l2_active         out   1      MXQ can take responses and credits; low in reset
l2_req_valid      out   1      one request this cycle
l2_req_write      out   1      the request is a 64-byte write
l2_req_addr       out   42     line address, bits 47:6 of the byte address
l2_req_id         out   11     request id
l2_req_wdata      out   512    write data
l2_req_credit     in    1      one pulse returns one request credit
l2_rsp_valid      in    1      one response this cycle
l2_rsp_write      in    1      the response acknowledges a write
l2_rsp_id         in    11     id of the request answered
l2_rsp_error      in    1      the request failed
l2_rsp_rdata      in    512    read data
================= ===== ====== ================================================================

Engine commands
~~~~~~~~~~~~~~~

================= ===== ====== ================================================================
port              dir   width  function
================= ===== ====== ================================================================
eng_active        out   1      MXQ can take completions; low in reset
eng_cmd_valid     out   1      an operation is offered
eng_cmd_ready     in    1      the engine takes the offered operation
eng_cmd_op        out   16     opcode, passed through unchanged
eng_cmd_dst       out   5      destination slot
eng_cmd_src_a     out   5      first source slot (0 when unused)
eng_cmd_src_b     out   5      second source slot (0 when unused)
eng_cmd_id        out   3      operation id, 0 to 7
eng_cmd_scalar    out   64     scalar operand (0 when unused)
eng_done_valid    in    1      one operation completed
eng_done_id       in    3      id of the completed operation
================= ===== ====== ================================================================

Engine lanes
~~~~~~~~~~~~

Lane ``k`` uses bit ``k`` of the 4-bit buses, bits ``5k+4:5k`` of ``eng_row_slot``, bits ``4k+3:4k``
of ``eng_row_index``, bits ``2k+1:2k`` of ``eng_row_ready`` (bit ``2k+b`` for bank ``b``) and bits
``128k+127:128k`` of the data buses.

================= ===== ====== ================================================================
port              dir   width  function
================= ===== ====== ================================================================
eng_row_ready     out   8      lane k may start an access to bank b this cycle (registered)
eng_row_valid     in    4      lane k requests a row access
eng_row_write     in    4      the access is a write
eng_row_slot      in    20     slot of the access
eng_row_index     in    16     row of the access
eng_wdata         in    512    write data, in the request cycle
eng_rdata         out   512    read data
eng_rdata_valid   out   4      read data valid on lane k
================= ===== ====== ================================================================

AHB-Lite
~~~~~~~~

A standard AHB-Lite slave on ``hclk`` with ``ahb_`` ahead of the usual signal names: ``ahb_hsel``,
``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
``ahb_hready`` in, and ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out. Bursts are taken
as single transfers. Only 32-bit aligned transfers are supported.

Instructions
------------

A core pushes one 128-bit instruction per ``cq_cmd_valid``. Bits not listed are ignored.

=========== ========= =================================================================
bits        field     use
=========== ========= =================================================================
3:0         opcode    1 TLOAD, 2 TSTORE, 3 TZERO, 4 TOP (engine operation), 5 TSYNC
8:4         slot      TLOAD, TSTORE, TZERO: the tile slot; TOP: dst
13:9        src_a     TOP
16          transpose TLOAD, TSTORE: column-major move
18:17       esize     TLOAD, TSTORE: element size, 0 for 1 byte, 1 for 2, 2 for 4
18:14       src_b     TOP (overlaps esize, which TOP does not use)
19          use_a     TOP: src_a is read
20          use_b     TOP: src_b is read
21          use_sc    TOP: pops a scalar into ``eng_cmd_scalar``
63:32       stride    TLOAD, TSTORE: signed byte stride between rows, a multiple of 64
79:64       op        TOP: passed to ``eng_cmd_op``
=========== ========= =================================================================

TLOAD and TSTORE each pop one scalar from their core's scalar queue. Its bits 47:0 are the byte
address of row 0 (``base``), and bits 63:48 are ignored. Row ``i`` is at ``base + i*stride``, modulo
2^48. The element size does not change the data movement, because transposes keep 4-byte groups
together as the engine expects. It is accepted and checked only.

A row-major TLOAD writes L2 row ``i`` to tile row ``i``. A transposed TLOAD puts word ``i`` of L2 row
``j`` at word ``j`` of tile row ``i``. TSTORE is the inverse in each case. TZERO writes zeros to all
16 rows of its slot. TOP offers one operation to the engine. TSYNC pulses ``cq_sync_done[core]`` once
every earlier instruction of that core has completed.

Errors. An opcode outside 1 to 5, or ``esize`` of 3 on TLOAD or TSTORE, is a bad encoding: the
instruction is dropped, pops no scalar, and sets ERROR_STATUS.BAD_ENCODING. A TLOAD or TSTORE whose
``base`` bits 5:0 or ``stride`` bits 5:0 are not zero pops its scalar, is dropped, and sets
ERROR_STATUS.MISALIGNED. A dropped instruction counts as completed.

An instruction is completed when

* TLOAD and TZERO: all 16 rows are written and valid,
* TSTORE: all 16 writes have been acknowledged by the L2, errors included,
* TOP: its ``eng_done`` has been received,
* TSYNC: when it pulses ``cq_sync_done``.

Dispatch and the scoreboard
---------------------------

Each core's instructions are taken in order. Each cycle MXQ dispatches at most one instruction,
picked round-robin among the cores whose head instruction passes the rules below. Per slot the
scoreboard holds a writer bit, a reader count (0 to 7), 16 row-valid bits, and a count of the engine
operations that write the slot, with their core. Each core has a load queue (TLOAD and TZERO), a
store queue (TSTORE) and an execute queue (TOP) of 4 entries each.

========= ===================================================== ===================================
kind      dispatches when                                       on dispatch
========= ===================================================== ===================================
TLOAD     slot has no writer and no readers; scalar present;    sets the writer, clears the row
          load queue not full                                   valid bits
TZERO     as TLOAD, without the scalar                          as TLOAD
TSTORE    slot reader count below 7; scalar present;            adds one reader
          store queue not full
TOP       dst has no readers, and no writer or only writers     sets the dst writer and clears its
          that are TOPs of the same core (a chain, below);      row valid bits; adds one to the
          each used source other than dst can take one more     dst's operation count and one reader
          reader (two if src_a and src_b are the same slot);    per used source other than dst
          scalar present when use_sc; execute queue not full
TSYNC     every earlier instruction of the core is completed    pulses ``cq_sync_done``
========= ===================================================== ===================================

An instruction that would take a reader count past 7 waits at its core's head. It waits only on
readers dispatched before it, which all complete, so the wait always ends.

After dispatch:

* A load or zero sets each row-valid bit as the row is written. The writer bit clears with the 16th.
* A store waits at the head of its core's store queue until its slot has no writer, then reads its
  16 rows. Its reader is released when the last row has been read from the tile store.
* An engine operation waits at the head of its core's execute queue until every used source other
  than dst has no writer and no earlier operation on its dst is still waiting for its
  ``eng_done``, then is offered on ``eng_cmd``. On ``eng_done`` its source readers are released and
  the dst's operation count falls by one. When the count reaches zero the dst's row-valid bits are
  all set and its writer bit clears.

Accumulation chains. Engine operations of one core on one dst can follow each other without
waiting at dispatch, so that the loads behind them are not held up. For example, a core that sends
TLOAD A0, TLOAD B0, TOP C+=A0*B0, TLOAD A1, TLOAD B1, TOP C+=A1*B1 dispatches the second TOP while
the first is still with the engine, and the loads of A1 and B1 (and of the tiles after them) go
ahead. The second TOP is offered to the engine only after the first one's ``eng_done``, and C is
valid once the last operation of the chain has completed. A TOP joins a chain only if it does not
read its dst as a source. Every other instruction on the slot waits for the whole chain as for any
writer: a TLOAD, TZERO or TSTORE of the slot, a TOP of another core with that dst, a TOP that reads
the slot as a source, and a TOP of the same core that reads its own dst. A TSTORE or a source read
dispatched during a chain adds a reader, so a later TOP on that dst waits at dispatch until the
reader is released.

The scoreboard applies the dispatch, row writes, store completions and engine completions of one
cycle together, so an instruction that depends on any of them can dispatch in the next cycle.

Memory order. At dispatch a TLOAD or TSTORE records its byte range, from ``base`` to
``base + 15*stride + 63`` (from ``base + 15*stride`` to ``base + 63`` for a negative stride). A load
sends its first L2 request only after every older store of its core whose range overlaps its own has
sent all 16 write requests. A store sends its first write only after every older load of its core
has sent all 16 read requests. A load whose range overlaps no older waiting store of its core does
not wait for those stores (it can still be held back by the rule on waiting bank accesses in
"L2 port"). Because the L2 completes requests to one line in issue order, a load that overlaps an
older store of its core reads the stored data. A core's stores send their writes in program order,
and a TLOAD or TSTORE sends its 16 requests in order of L2 row index 0 to 15, so a zero-stride TSTORE
leaves row 15 in its line. Order between cores is left to software, which uses TSYNC.

The ranges are compared as 64-byte line addresses. For example, a TSTORE with ``base`` 0x2000 and
stride -64 covers 0x1C40 to 0x203F, and a later TLOAD of its core with ``base`` 0x1E00 and stride 64
(0x1E00 to 0x21FF) overlaps it and waits. A range whose far end falls below 0 or above 2^48 - 1
before the modulo is taken to overlap every range, so such a load waits for every older store of
its core, and every later load of the core waits for such a store.

Core queues
-----------

Each core has 16 command entries and 16 scalar entries. After reset MXQ raises ``cq_active`` and
then returns 16 command and 16 scalar credits to every core, one pulse per cycle on each credit bit.
A core pushes only while it holds a credit and ``cq_active`` is high. A push is written into the
queue macro two edges later. Each entry taken from a queue returns one credit pulse. MXQ may take
entries ahead of dispatch into a prefetch register, so credits can return before the instruction
dispatches.

A push while ``cq_active`` is low is dropped. A push into a core's full queue is dropped and sets
ERROR_STATUS.OVERFLOW. A core clears its credits while ``cq_active`` is low.

L2 port
-------

MXQ holds no request credits after reset. Each ``l2_req_credit`` pulse grants one. MXQ sends a
request only while it holds a credit, at most one per cycle, and the L2 grants at most 32. A request
is one cycle of ``l2_req_valid`` with its fields. Every request gets exactly one response, which
cannot be refused. Responses to requests on one 64-byte line come back in issue order. Others may
come back in any order.

=============== ================================================================================
request         id
=============== ================================================================================
read            ``{0, transpose, slot[4:0], row[3:0]}``; for a transposed load ``row`` is the
                L2 row index ``j``
write           ``{1, 00000, tag[4:0]}``, the tag naming a 32-entry table of core, slot and row
=============== ================================================================================

A read id is unique because a slot has one writer at a time. A row-major read response is written
into the tile store, and the row marked valid, at edge t+3 after the cycle ``t`` in which it is at
the pins. A transposed response goes into a transpose stage. When all 16 beats of the tile are in,
the four slices drain their stages into the bank one row per cycle, and each row is marked valid as
it is written.

A response with ``l2_rsp_error`` is handled like any other (a read's data is written, and a write
counts as acknowledged) and also captures the error (ERROR_STATUS.L2_ERROR, with the id in
ERROR_INFO). A response whose id names no outstanding request is dropped and sets
ERROR_STATUS.UNEXPECTED_ID: a read for a slot with no load in flight or for a row already received,
a write whose tag is not allocated, or a write id with bits 9:5 not zero.

From reset until the first ``l2_req_credit`` pulse after it, every response is dropped without any
effect: no tile store write, no row-valid bit, no tag, credit or counter change and no error bit.
It still drops its bank's ``eng_row_ready`` bit for one cycle, like every row-major read response.
Such responses are legal, because the L2 may still be draining responses to requests from before
the reset when ``l2_active`` rises. A response in the cycle of the first credit pulse, or later, is
judged as above.

Waiting bank accesses. Fills take the access side's bank cycle first and never wait, and a drain
goes before the bank walker, so a stream of row-major fills can hold off drains, store reads and
zero writes. A stream of reads can also hold off the writes of a TSTORE, because a TLOAD that is
sending its reads takes each credit as it comes back and keeps the last one for itself. So each
drain, and each TZERO or TSTORE in the bank walker, counts its waiting cycles:

* A drain row, a TZERO row or a transposed TSTORE's bank read waits in every cycle in which it asks
  for a bank cycle and does not get it.
* A row that sends a write (every row of a row-major TSTORE, and every row that a transposed TSTORE
  puts from its stage) waits in every cycle in which it is offered and not taken while MXQ holds an
  unclaimed credit and a free tag. Such a cycle counts whether a fill, a drain or a transposed beat
  took it, or the credit was kept for a read.

A cycle in which MXQ holds no unclaimed credit or no free tag does not count, because only the L2
can end it, by a credit pulse or by acknowledging a write. A credit is held from the cycle after
its pulse. A read claims it in the cycle in which the read is at the pins, and a write in the cycle
after its row is taken, four cycles before the write is at the pins. A tag is free again from the
third cycle after its acknowledgement is at the pins, so no free tag means 32 writes not yet
acknowledged.

Once an access has waited 32 cycles, MXQ sends no new row-major read request from the fourth cycle
after its 32nd waiting cycle until the access has taken its last row, and the fills of the reads
already sent are the last to pass it. When the waiting access is a TZERO or TSTORE, transposed
reads are held as well, so that only the stages already requested drain before it, and every
credit that comes back goes to the TSTORE's writes. Writes go on. With at most 32 requests
outstanding this bounds the wait:

=========================== ============== =============================================
access                      waiting cycles last row taken after its first offered row
=========================== ============== =============================================
drain of a transpose stage  at most 67     at most 82 cycles later
TZERO, row-major TSTORE     at most 99     at most 114 cycles later
transposed TSTORE           at most 99     at most 131 cycles later
=========================== ============== =============================================

An access waits 32 cycles before it holds the reads, and at most 3 more before the hold acts. After
that it waits only for the answers to the 32 reads that can be outstanding, because a TSTORE then
loses no credit to a read. A TZERO or TSTORE can in addition lose 32 cycles to the drains of the two
transpose stages. Without waits the last row is taken 15 cycles after the first, or 32 cycles for a
transposed TSTORE, which reads 16 rows, idles one cycle and puts 16. For a TSTORE the last column
leaves out the cycles in which MXQ holds no unclaimed credit or no free tag. A transposed TLOAD's
drain offers its first row two cycles after the tile's 16th beat is at the pins, and a drain row is
valid three edges after the cycle in which it is taken. So with no other drain in progress the tile
is valid at most 87 edges after the cycle of its last beat at the pins. A zero row, like a drain row,
is written and valid three edges after the cycle in which it is taken. With nothing else queued and
no other access waiting, a TZERO takes its first row 8 cycles after its push is at the pins, and a
TSTORE 11 cycles after.

Engine commands
---------------

An operation is transferred in a cycle where ``eng_cmd_valid`` and ``eng_cmd_ready`` are both high.
Once raised, ``eng_cmd_valid`` stays high and the offered fields hold until the operation is taken,
unless the clk domain is reset. MXQ allocates ids
0 to 7 and reuses an id only after its ``eng_done``. Execute-queue heads of the four cores are
offered round-robin. An id is in use from the cycle in which its operation is offered until its
``eng_done``. The engine sends ``eng_done`` only for an operation that it holds. An ``eng_done`` whose
id is not in use is dropped and sets ERROR_STATUS.UNEXPECTED_ID.

Engine lanes
------------

Lane ``k`` reads and writes slice ``k``'s band of any row. An access is accepted in a cycle ``t`` in
which ``eng_row_valid[k]`` and ``eng_row_ready[2k + slot[0]]`` are both high. A request without
ready is ignored, and the engine may present it again.

* Write: ``eng_wdata`` lane ``k`` is taken in cycle ``t`` and written at edge t+2.
* Read: the bank is read at edge t+2, and ``eng_rdata`` lane ``k`` and ``eng_rdata_valid[k]`` are
  driven for one cycle after edge t+3.

The access side uses at most one bank per cycle. It decides that use three edges ahead and drops the
bank's ready bit in the one cycle whose engine request would reach the bank at the same edge, so an
accepted engine access never waits and a fill never waits. A read accepted after a write to the same
row on one lane returns the new data.

The engine writes only rows of a slot that an operation it holds uses as dst or as a used source.
An operation is held from the cycle in which it is transferred on ``eng_cmd`` to the cycle of its
``eng_done``, both included; a lane write in the cycle of the ``eng_done`` is seen by whatever waits
for the operation. Reads are not restricted and change no state. When ``eng_active`` falls the engine
cancels every operation it holds, and after ``eng_active`` rises it sends no lane access and no
``eng_done`` for any of them.

Registers
---------

Registers are 32 bits wide at word addresses. Every access to a register takes the clk domain's
handshake, so it ends with ``ahb_hreadyout`` high several ``hclk`` cycles after the address phase.
An access to an unmapped address, a transfer of other than 32 bits, or any access while the clk
domain is in reset ends with the two-cycle ERROR response. Bits that the table does not list read as
0, and writes to them are ignored.

======= ============== ===== ========== ======================================================
offset  name           type  reset      contents
======= ============== ===== ========== ======================================================
0x000   ID             RO    0x4D580100 block identifier
0x004   CONTROL        RW    1          bit 0 IRQ_ENABLE
0x008   STATUS         RO    0          bits 3:0 core busy (has an incomplete instruction),
                                        bits 13:8 L2 credits held, bits 21:16 L2 requests outstanding,
                                        bits 27:24 engine ids in use (operations offered or held)
0x00C   ERROR_STATUS   W1C   0          bit 0 BAD_ENCODING, 1 MISALIGNED, 2 L2_ERROR,
                                        3 UNEXPECTED_ID, 4 OVERFLOW
0x010   ERROR_INFO     RO    0          first error while ERROR_STATUS was 0: bits 2:0 the bit
                                        number, bits 5:4 core, bits 19:8 code (below)
0x020   CYCLES_LO      RW    0          clk cycles since reset, bits 31:0
0x024   CYCLES_HI      RW    0          bits 63:32
0x028   DISPATCHED_LO  RW    0          instructions dispatched
0x02C   DISPATCHED_HI  RW    0
0x030   L2_READS_LO    RW    0          read responses taken
0x034   L2_READS_HI    RW    0
0x038   L2_WRITES_LO   RW    0          write requests sent
0x03C   L2_WRITES_HI   RW    0
0x040   ENG_ROWS_LO    RW    0          engine row accesses accepted
0x044   ENG_ROWS_HI    RW    0
0x048   ENG_OPS_LO     RW    0          engine operations completed
0x04C   ENG_OPS_HI     RW    0
======= ============== ===== ========== ======================================================

The code in ERROR_INFO is the instruction's opcode for BAD_ENCODING and MISALIGNED, the 11-bit L2 id
for L2_ERROR and for an unexpected L2 response, and the engine id for an unexpected ``eng_done``. For
OVERFLOW it is 1 when the scalar queue overflowed and 0 for the command queue. The core is the instruction's or the
pushing core's for BAD_ENCODING, MISALIGNED and OVERFLOW, the store's core for a write's L2_ERROR, and
0 otherwise. DISPATCHED counts instructions that dispatch (TLOAD, TSTORE, TZERO, TOP and TSYNC), not
dropped ones.

An error raised in the cycle of a W1C counts as raised after the clear: it sets its bit, and
ERROR_INFO captures it if the clear leaves no bit set. Of several errors raised in one cycle,
ERROR_INFO takes the lowest bit's, and of an unexpected L2 response and an unexpected ``eng_done``,
the L2 response's.

``cq_irq`` is high while any ERROR_STATUS bit is set and IRQ_ENABLE is 1. A counter write sets its
32-bit half. When a write meets an increment in the same cycle the written value is kept and the
increment is lost. The halves are read separately, so software reads HI, LO and HI again to get a
consistent value.

Resets
------

``rst_n`` resets the clk domain: the queues, scoreboard, sequencer, tile store control, CSRs and
counters. Tile store contents are not reset. ``hresetn`` resets the AHB-Lite slave. Each reset is
also synchronized into the other domain, so that a reset of one domain alone aborts a register
access in flight instead of hanging it.

A reset pin reaches the logic only through a two-flop synchronizer in the clock domain it acts on,
for assertion as well as release. The logic is in reset at every rising edge of that clock from the
second one after the pin falls to the second one after it rises, so the pin must be held low across
at least one rising edge. For example, when ``rst_n`` falls between clk edges 0 and 1, the top's
clk-domain registers take their reset values at edge 2, and ``cq_active``, ``l2_active`` and
``eng_active`` are low after it. The slices retime the reset once more and follow at edge 3. A
transfer offered in the cycle before edge 2 may be dropped, although the active signals are still
high in that cycle. The same holds for ``hresetn`` in the hclk domain, and for each reset as seen by
the other domain, counted in edges of that domain's clock.

While the clk domain is in reset and until it can accept transfers again, ``cq_active``,
``l2_active`` and ``eng_active`` are low, ``eng_row_ready`` and ``eng_cmd_valid`` are low, credits
are not returned and pushes, responses and completions are dropped. The partners clear their credits
and ids while their active signal is low. The L2 returns credits only once no response to an earlier
request is outstanding, and the engine cancels the operations it held when ``eng_active`` fell and
sends no lane access or ``eng_done`` for them. No stale response or id can therefore be taken for a
new one. A response or completion that arrives while the active signal is low is dropped without an
error. L2 responses are also dropped without an error from then until the first ``l2_req_credit``
pulse, since MXQ has no request outstanding before it (see "L2 port"). A completion that arrives
later and names nothing outstanding, or an L2 response after the first credit that does, sets
UNEXPECTED_ID like any other. The Murphi model of the messages shows that taking such a response as
a fill would write a stale row into a new load's slot.

A reset of the hclk domain alone ends any AHB transfer in progress, and the clk side drops a register
request that was in flight. Register contents in the clk domain are kept.

In ``scan_mode`` the internal resets follow ``rst_n`` and ``hresetn`` directly.

======================= ===============================================================
after release of        first transfer that can be taken
======================= ===============================================================
rst_n                   a push in the cycle in which ``cq_active`` is high and the core
                        holds a credit; an L2 response in the first cycle after an L2
                        request; an engine lane access in the first cycle with ready high
hresetn                 an AHB transfer in the first cycle after the release of hresetn
                        at the pins is registered with ``ahb_hreadyout`` high
======================= ===============================================================

Where requests meet
-------------------

=================================================== =====================================================
case                                                outcome
=================================================== =====================================================
a fill and an engine lane access on one bank        the fill takes the bank; the lane's ready bit is low
                                                    in the cycle that would meet it, so the lane retries
two cores' instructions on one slot                 dispatch order (round-robin) decides; each follows the
                                                    scoreboard rules, so a write waits for older readers
                                                    and writers and a read for older writers
a load overlapping an older waiting store of its    the load waits until that store has sent all its
core                                                writes, and then reads the stored data
a load overlapping an older store of another core   order is free; software orders with TSYNC
two stores to one slot                              both dispatch (readers); each sends its own 16 writes
                                                    with its own tags, and each core's TSYNC waits only for
                                                    its own acknowledgements
two loads of one core to one slot                   the second waits at dispatch for the first's writer
an engine read and a lane write to one row          in acceptance order on that lane; across lanes the
                                                    rows are different bands
an AHB counter write and a counter increment         the write wins, the increment is lost
reset of one domain during a register access        the access ends with ERROR, or is dropped on the clk side
two engine operations of one core on one dst (the   the second dispatches at once and is offered after the
second not reading that dst)                        first one's ``eng_done``; the dst is valid after the last
an instruction on a slot that an engine operation   a TLOAD, TZERO, TSTORE, another core's TOP and a TOP that
chain writes                                        reads the slot wait for the whole chain
a drain, store read or zero write and a stream of   the fills go first; after 32 waiting cycles new row-major
row-major fills                                     reads are held until the access has its bank cycles
                                                    (see "L2 port" for the bound)
an L2 response before the first credit after reset  dropped without an error or any other effect
a lane write for an operation from before a reset   not allowed; the engine cancelled the operation when
                                                    ``eng_active`` fell
=================================================== =====================================================

Latencies
---------

=============================================== =========== =============
path                                            edges       requirement
=============================================== =========== =============
row-major L2 beat to tile store write and valid 3           at most 4
engine row read request to ``eng_rdata``        3           at most 7
engine row write request to tile store write    2           none
push to queue macro                             2           none
=============================================== =========== =============

Throughput
----------

Row-major loads and stores move one 64-byte row per cycle while the L2 keeps up. With 32 requests
outstanding and an L2 round trip of at most 32 cycles the access side sustains 64 bytes per cycle,
while the engine streams the other bank at 64 bytes per cycle over its four lanes. With ``L`` the cycles
from a request at the pins to its response at the pins, a transposed load holds a stage from its
first request until its drain ends, ``L + 36`` cycles, so transposed loads reach ``S*1024/(L+36)``
bytes per cycle, and two stages give at least 32 up to ``L = 28``. Transposed stores alone reach
1024/33 = 31.0 bytes per cycle.

Slice partition interface
-------------------------

The top drives each slice's north face from registers placed above it. A slice samples every input at
edge ``E`` and acts as follows. Its south face is one engine lane, with the timing given above.

============== ===== ====== ==========================================================================
port           dir   width  function
============== ===== ====== ==========================================================================
acc_bank_op    in    3      0 none, 1 fill, 2 zero, 3 drain, 4 read, 5 read into stage
acc_bank       in    1      bank (slot bit 0)
acc_addr       in    8      bank address ``{slot[4:1], row}``
acc_bank_stage in    1      stage of a drain or read into stage
acc_stage_op   in    2      0 none, 1 load a column from ``acc_wdata``, 2 put a column on ``acc_rdata``
acc_stage      in    1      stage of the stage operation
acc_column     in    2      column (L2 row index modulo 4)
acc_wdata      in    512    L2 beat
acc_rdata      out   512    store beat
eng_row_ready  in    2      this lane's ready bits, as driven at the block's pins
slice_index    in    2      position of the slice, tied by the top
============== ===== ====== ==========================================================================

* fill: bank write of ``acc_wdata`` band ``slice_index`` at edge E+1.
* zero: bank write of zeros at edge E+1.
* drain: stage ``acc_bank_stage`` row ``acc_addr[3:0]`` written to the bank at edge E+1.
* read: the bank row is read at edge E+1, and ``acc_rdata`` carries it in all four 128-bit bands
  after edge E+2.
* read into stage: the bank row is read at edge E+1 and written to stage row ``acc_addr[3:0]`` at
  edge E+2.
* load a column: word ``i`` of ``acc_wdata`` goes to stage row ``i``, column ``acc_column``, at edge
  E+1.
* put a column: ``acc_rdata`` word ``i`` is stage row ``i``, column ``acc_column``, after edge E+2.

The four slices are one hardened block, so each learns its position from ``slice_index``, which the
top ties to ``k``. The top chooses which slice acts on a transposed beat by sending the stage
operation to that slice alone, and for a transposed store it selects slice ``j/4``'s ``acc_rdata`` for
beat ``j``. For a row-major store it takes band ``k`` of slice ``k``'s ``acc_rdata``.
