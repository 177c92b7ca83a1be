=============================
Rajgir-SpGEMM specification
=============================

Rajgir-SpGEMM is the sparse matrix-multiply engine of a data-center sparse-tensor
accelerator. It computes C = A x B row by row (Gustavson) in ASAP7 at 1.41 GHz. It is
built as two hard macros. The tile, ``rajgir_tile``, holds two merge chains and is
placed eight times. The engine, ``rajgir_engine``, holds the eight tiles, the B-row
feeders, fourteen SRAMs and the interfaces, and is itself a hard macro that the
accelerator arrays 32 times. The accelerator's 512-bit reduction bus crosses the engine
from west to east.

Ports, formats, registers and protocols are specified in the interface
specification.

Function
========

Arithmetic
----------

For each nonzero a(i,k) of a compressed-row A, the engine fetches compressed row k of
B and merges the scaled entries into output row i. Values are INT8. A product
a x b is a signed 8 x 8 multiply, exact in 16 bits. Sums are INT32 and saturate at
each addition to [-2\ :sup:`31`, 2\ :sup:`31` - 1]. Each column of a row is summed
in the order in which its products arrive, and the result equals the sequential
saturating sum. The nonzeros of a row are processed in stream order, and the
entries of a B row in entry order. The Python reference model implements exactly the
rules of this section.

Dealing and output order
------------------------

Rows are numbered from 0 in each matrix (16 bits, wrapping). A row is dealt, in
stream order, to an idle chain feeder once its first beat (nonzero or empty row) has
been decoded. The feeder chosen is the first idle one at or after the chain following
the last chain dealt. Up to eight decoded rows wait for an idle chain. Chain c (0 to
15) is chain c mod 2 of tile c/2.

Because row numbers wrap, the dealer also bounds how far a row may run ahead of the
rows still in flight. A row is in flight from its deal until the C beat that carries its
row-last bit has been accepted, which covers a row on its chain, a row waiting for a
verdict or a restart, and folds in the shadow buffers, the collector and the C output
register. The row numbers fall into 16 regions of 4,096 (bits [15:12]), and the dealer
counts the rows in flight in eight counts, one for each value of bits [14:12], so that
regions q and q + 8 share a count. The first row of a region q, whose number is a
multiple of 4,096, is held while the count of region q is not zero, that is while a row
of region q - 8 is in flight. No other row is ever held by this rule. The rows of region
q - 8 are 28,673 to 32,768 rows behind the held row, and every row is dealt with each
row in flight at most 32,767 rows behind it. Rows in flight therefore never carry the
same number, and a row 32,768 or more ahead of a row in flight is never dealt. A row
enters its count two cycles after its deal, which does not matter because the count of
the region being dealt is never the one checked. It leaves the count three cycles after
its row-last beat is accepted, which can only lengthen a hold. A held row waits among
the eight decoded rows.

C rows leave in completion order, and the host matches them by row number. Which
chain takes a row and the order of C rows are free. The content of each C row is
not. The folds of one row leave in ascending column order, and folds of different
rows may interleave between folds, never within one. Every C row of a matrix leaves
before the first C row of the next matrix.

The chain rule
--------------

Each chain has ``SLOTS`` = 20 slots. Values from 16 to 20 are accepted, and 20 is the
one whose tile comes nearest the planned tile size. Below 16, a B row that does not
fold holds at most ``SLOTS`` entries, so the A stream caps the rate at ``SLOTS``
products a cycle. A slot holds a column and an INT32 sum, and the slots in
use are sorted by ascending column. For each pass a chain keeps the count n of slots
in use, a boundary bnd (initially +infinity) and, in a restart pass, a lower bound L.
Items (column c, value v) enter the insert stage one a cycle, with v sign-extended to
32 bits, and exactly one of these rules applies:

1. In a restart pass, an item with c < L is dropped.
2. Otherwise, if a slot holds column c, its sum becomes sat32(sum + v).
3. Otherwise, if n < ``SLOTS``, (c, v) is inserted at its sorted position and the
   slots behind it shift down.
4. Otherwise the chain is full. If c is above the tail column, the item is spilled
   and bnd becomes min(bnd, c).
5. Otherwise (full, c below the tail, no hit) the tail slot's column and sum are
   spilled, bnd becomes the tail column, and (c, v) is inserted.

While bnd is finite the chain is full, and every slot column is below bnd, which is
at or below every queued column. The insert stage therefore does not compare against
bnd. The index mapper marks a product early as a spill when c >= bnd of the same
pass, and its mark must give the same result as the rules above. Since bnd only falls
within a pass, a stale mark can only be missing, never wrong.

The insert stage is fixed at one cycle, because the next product may land on the slot
that has just moved. The choice of hold, shift, insert or accumulate for a slot needs
its own compare, its neighbour's and the chain-wide hit (the OR of every slot's equal
compare). With slots [3, 5, 9, 12, 14], index 4 needs slot 3 to shift and index 5
needs it to hold, with the same local compares. The accumulate add may complete one
cycle later. It follows its slot when the slot shifts, is forwarded when the next
product hits the same slot, and is included when the slot is spilled or emitted.

Spill queue
-----------

A spill writes one 64-bit word to the chain's spill queue, with the column in
bits [15:0], the value as a 32-bit signed number in bits [47:16] and zero in bits
[63:48]. Raw products and partial sums take one whole word each. Each replayed item
therefore frees a word before it can cause at most one spill, and replay cannot
lengthen a queue. The queue holds 64 words (``QUEUE_WORDS``) for each chain.

In an A pass (items from the A stream, first pass or restart pass) a spill that finds
the queue full is discarded and marks the pass as overflowed. The pass still runs to
the row's last product and lowers bnd as usual, since discarded items lower bnd by
rules 4 and 5 like any other.

The queue therefore limits spilled items, not distinct columns. In an A pass the first
``SLOTS`` items that neither hit a slot nor are dropped are inserted, and every later one
spills exactly one word, itself by rule 4 or the tail by rule 5. An A pass overflows
exactly when more than ``SLOTS`` + ``QUEUE_WORDS`` = 84 of its items neither hit a slot
nor are dropped. The products of a faulted piece are skipped and are not items. A row of
at most 84 products, or of at most ``SLOTS`` distinct columns, never overflows.

Passes
------

An A pass ends when the row's END token reaches the insert stage, after the last
product. The chain then emits its slots as a fold, in ascending column order. A fold
may be empty. What follows depends on the pass.

* If the pass has not overflowed and the queue is empty, the row is complete and this
  fold is its last.
* If the pass has not overflowed and the queue holds items, the chain replays. It
  starts with empty slots and bnd at +infinity and takes the queued items in FIFO
  order through the same rules, and its spills go to the tail of the queue. When
  every item that was queued at the start of the replay pass has been taken, the pass
  ends and the chain emits a fold. Replay repeats while the queue holds items, and
  the last fold is the row's last.
* If the pass has overflowed and its END token allows a restart, the chain emits the
  fold (not the row's last), discards the queue and sets L to bnd. The feeder then
  sends the row's nonzeros again from the A queue as a restart pass, which is a new A
  pass with lower bound L under the same rules. It may overflow and restart again.
* If the pass has overflowed and no restart is allowed, the fold is the row's last,
  with status overflow. Columns at or above bnd are lost.

A row with D distinct columns and no overflow takes ceil(D / ``SLOTS``) folds, each
holding the next ``SLOTS`` columns in ascending order. A pass that overflows has a
full chain, so each restart moves L past ``SLOTS`` more columns and a restartable row
always completes.

Restart permission and limit
----------------------------

A row is restartable when the configuration copy taken at the start of its matrix has
CTRL.ALLOW_RESTART set and the row has at most 128 nonzero beats
(``RESTART_LIMIT``). A row keeps its A-queue space for as long as it may restart,
which ends when its pass settles (below), when its END is sent with restart not
allowed or when its verdict is no restart. The limit is half of the A queue's 64
segments of four beats. A row kept for restart then holds at most half the queue, and
the rows behind it keep flowing. Longer rows are streamed. Once such a row has passed
128 nonzeros, every segment that its feeder has finished reading is freed, and so are
the segments that it held before its length was known. With ALLOW_RESTART at 0 every
row is streamed in this way.

The feeder sends END with restart allowed only when the row is restartable and the
tile's ``res_qhigh`` for the chain was seen high at some time from the pass's START to
the sending of END. ``res_qhigh`` is set while the queue holds 32 words or more
(``QHIGH``). After END has been sent, at most 2 x (``FEED_DEPTH`` + 4) = 20 products
of the pass are still on their way to the insert stage. A pass that ends with fewer
than 32 words queued therefore reaches at most 51 and cannot overflow. The filter
saves the verdict wait and frees the row's A-queue space at END. The reference model
takes restart allowed to be the same as restartable, and the results agree.

A pass settles earlier when the feeder has read all the row's nonzeros and looked up
all their pieces, holds at most two queued pieces (16 words), has not seen
``res_qhigh``, and sees the tile's ``res_qempty`` for the chain high, which is set
while the chain's spill queue is empty. At most 32 products of the pass are then
still to be sent and 20 on their way, and because ``res_qempty`` is registered, one
word may already be queued. The queue reaches at most 53 words, and the pass cannot
overflow. The feeder therefore rules out the restart, which its END then shows, and
frees the row's A-queue space at once. A row that is being streamed frees the rest of
its space at the same point.

A row ends with status overflow exactly when one of its A passes overflows and the row
is not restartable (unless it is faulted, see `Faults`_). A restartable row always
completes. A row can therefore overflow with few columns. If every nonzero of a row
uses the same B row of 21 entries (columns 0 to 20), the first nonzero inserts columns 0
to 19 and spills column 20, and every later one accumulates columns 0 to 19 and spills
column 20 again, because column 20 never becomes resident. The 65th nonzero finds the
queue full. With ALLOW_RESTART at 0, a row of 65 or more such nonzeros ends with status
overflow, its C row holding columns 0 to 19. With ALLOW_RESTART at 1, a row of 65 to
128 restarts once with L = 20 and completes, and a row of 129 ends with status
overflow, although it has only 21 columns. This is a limit of the design, since the
spill queues are fixed at 64 words.

Faults
------

A piece of a B row (16 entries, see `B-row buffers`_) is faulted when any R beat of its
fetch returned SLVERR or DECERR. EXOKAY counts as OKAY. Following the prefetch unit of
"A smart cache for improved vector performance", section 4, a fault is held in the
buffer's tag and is reported only when the data is used. When a chain consumes a
faulted piece, the piece's products are skipped, the row ends with status fault, and
one error record (kind 1, row number, piece byte address) is pushed the first time in
that row that a faulted piece is consumed. A row pushes one fault record at most, also
across restart passes, and its END waits until the record has been taken. Once no
queued piece of either chain of the bank names a faulted segment, lookups no longer
match it, and the next use of the piece fetches it again.

A row that ends with status overflow pushes one error record (kind 2, row number,
address 0). Fault takes precedence over overflow. A row that is faulted and also
overflows ends with status fault, counts only in FAULT_ROWS and pushes no overflow
record. A reserved A beat is counted in STREAM_ERR and dropped, with no record.

Matrix boundary
---------------

On an end beat the decoder stops accepting A beats until every row of the matrix has
been dealt and fed, no restart is pending and the row-last beat of every row has been
accepted on the C stream. It then invalidates all tags of all banks, counts the matrix
in MATRICES and requests a new configuration copy, with ``a_ready`` low until the
copy has arrived. B rows resident from one matrix are not used by the next. C rows of
consecutive matrices never interleave, and the host may rewrite B memory once it has
accepted all C rows of the matrix.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - level
     - unit (module)
     - function
   * - engine
     - A ingress (``a_ingress``)
     - takes the A stream through a two-beat input register into the A queue, decodes
       beats, keeps up to eight decoded rows with their first beats for the dealer,
       deals rows with their first beat inside the row-number window, serves the
       chains' nonzero reads, takes back released segments, drains at matrix end,
       counts stream errors
   * - engine
     - chain feeder (``chain_feeder``, 16)
     - holds one row and one nonzero, looks the nonzero's pieces up in its bank into
       three queued pieces, reads words, sends START, DATA and END with credits (the
       END with the last DATA word where it holds no flag), keeps the fault flag,
       requests error records, handles restarts, settles passes, releases the row's
       A-queue segments
   * - engine
     - bank controller (``bank_ctrl``, 8)
     - tag table of 32 segments with a two-level compare, victim pointer, one fetch
       register and one outstanding AXI burst (ARID = bank), fill of one SRAM word a
       cycle, bank port arbitration, drive of the tile's feed port, invalidation at
       matrix end
   * - engine
     - AXI reader (``axi_reader``)
     - round-robin AR arbitration among the eight banks, one R beat held and handed to
       its bank (by RID) one 64-bit word a cycle
   * - engine
     - record arbiter (``record_arbiter``)
     - round robin among the chain feeders' fault records
   * - engine
     - spill store (``spill_store``, 4)
     - one partial-sum SRAM for the four chains of tiles 2p and 2p+1, round robin
       between the two tile ports, read data returned in request order
   * - engine
     - C collector (``c_collector``)
     - two halves, tiles 0 to 3 and tiles 4 to 7. Each takes one fold at a time from one
       of its tiles, one entry a cycle, and packs it straight into a ten-lane beat
       register with one spare entry register. The halves share the registered C
       output and alternate between folds.
   * - engine
     - APB registers (``apb_regs``, ``core_regs``)
     - registers in ``pclk``, the configuration copy, counters in 16-bit halves,
       error-record FIFO and snapshot in ``clk``, two request and acknowledge crossings
   * - engine
     - bus stages (``rbus_stage``)
     - entry register at the west end and exit register at the east end of the
       reduction bus
   * - tile
     - chain input
     - per chain, a credit-controlled FIFO of 6 words (``FEED_DEPTH``), the
       two-to-one entry serializer and the 8 x 8 multiplier over three stages
   * - tile
     - index mapper
     - per chain, the boundary of the pass in flight and a two-step early compare
   * - tile
     - merge chain
     - per chain, ``SLOTS`` slots and the insert stage with the deferred accumulate
   * - tile
     - fold logic
     - per chain, pass control, spill and replay sequencing with its own entry into
       the insert stage, and the result shadow buffer for one fold
   * - tile
     - result port
     - sends folds one entry a cycle, one whole fold at a time
   * - tile
     - bus stage
     - one register of the reduction bus

Read-to-slot path
-----------------

The path from a bank read to the slot update takes at most eight cycles, because the
feeder's stall window is sized to it. The table uses all of them for the second entry
of a word. Long paths on it are fixed in the RTL, never by adding a stage.

=====  ================================================================
cycle  stage
=====  ================================================================
0      bank read (engine)
1      SRAM data at the tile input register (tile south edge)
2      serializer, multiplier partial products, mapper first step
3      multiplier reduction, mapper second step
4      multiplier final add, chain input register
5      insert stage for the word's first entry
6      insert stage for the second entry, accumulate of the first completes
7      accumulate of the second entry completes
=====  ================================================================

There is no register between the bank SRAM and the tile. The DATA word on
``feed_data`` is the SRAM's read data, selected against a registered START or END
word. An assertion in the tile RTL checks cycles 5 and 6 when the path is not stalled.
Stages 2 to 4 can hold, so that a replay enters the insert stage by its own path while
the next row's products wait, and so that spill back-pressure stalls the chain without
loss. The chain input FIFO holds the words in flight over this path and the credit
return.

B-row buffers
-------------

Bank t is a 256 x 64 SRAM beside tile t and serves its two chains. A word holds two
B entries. The bank is divided into 32 segments of 8 words (16 entries). A B row is
cut into pieces of 16 entries, piece p holding entries 16p to 16p + 15 at byte
address A + 64p, and a piece is the unit of fetch, of residency (one segment) and of
fault. Each segment has a tag with the piece address (bits [39:5]), a two-beat flag
that is set for a piece of more than 8 entries, and a state (invalid, pending, ready,
faulted). A segment is in use while a piece queued by either of the bank's two chains
names it. No count of users is kept.

A feeder takes one nonzero at a time from the A queue and looks its pieces up in
order, keeping up to three queued pieces, of which the head is the piece it reads.
The bank accepts one lookup at a time, from the two chains alternately. In the cycle
after the accept, the low 8 address bits and the two-beat flag of the lookup are
compared with all 32 tags. In the resolve cycle the upper 27 address bits of the
lowest candidate are compared, and each further candidate takes one more cycle. A
faulted segment that no chain holds is never a candidate. A hit queues the piece on
its segment in whatever state the segment is. A piece used by both chains of a tile
is thus fetched once and shared. Pieces at one address whose lengths fall on the same
side of 8 entries match one tag and share one fetch. Both read the same memory beats,
so the results are unchanged.

A miss takes the segment at the victim pointer if that segment is neither in use nor
pending and the bank's one fetch register is free. Otherwise the lookup is retried.
The victim pointer moves on after each allocation and steps past every segment that is
in use or pending, so segments are allocated in round robin with no contiguity. The
two chains hold at most six of the 32 segments and cannot lock the bank. The states
follow the tags of the smart cache in "A smart cache for improved vector
performance", section 4, with one outstanding request per bank.

A fetch is one INCR burst of 32-byte beats, one beat for a piece of up to 8 entries
and two for a longer one. A piece that starts 32 bytes below a 4 KB boundary is
fetched as two single-beat bursts, one after the other, because an AXI4 burst must not
cross 4 KB. The AXI reader holds one R beat and writes it into its bank one word a
cycle, which takes one beat every four cycles for all banks together. The bank port
serves a fill first and otherwise alternates between the two chains, giving each chain
two entries in two cycles. START and END words need no SRAM access and are not held
back by a fill. A B row of odd length costs its chain one cycle.

A queue
-------

The A queue holds 256 beats in two 128 x 64 SRAMs, ``u_aq0`` for even and ``u_aq1``
for odd beat addresses, kept as 64 segments of four beats. A row starts in a fresh
segment and fills it in order. When a row goes on past the last place of a segment,
the decoder takes a new segment and writes its number into bits [5:0] of the beat in
that last place, bits that the A beat format ignores, and the feeder follows this
link. Segments not used since reset are taken first, then those of the free list. A
row's space, or the part of a streamed row that has been read, is released as one
linked run of segments and spliced whole onto the tail of the free list, independently
of other rows.

The decoder takes at most one beat a cycle from a two-beat input register. It waits
when a beat needs a segment and none is free, and when a new row finds eight decoded
rows still waiting for a chain. The decoder keeps the first beat of each decoded row
beside the row (bits [61:6]), and a deal hands it to the feeder with the row, so a
deal takes no SRAM access. The beat is still written to the queue, where a restart
pass reads it again. A feeder reads a beat only after it has been written, so a row
can be dealt and fed while its later beats arrive. Each SRAM takes one access a cycle.
A write goes first, then one feeder read per SRAM in round robin, where a feeder with
no queued piece goes ahead of those reading in advance.

Every nonzero beat is written once and read once, so at 16 products a cycle with
16-entry B rows the two SRAMs carry close to two accesses a cycle, and the even SRAM,
which holds place 0 of every row, more than one. A deal that read the first beat
there would stall the decoder or wait behind it, and the sustained workload would
stay near 15.2 products a cycle. With the beat kept beside the row, each SRAM is
about 93% busy in that workload (run 07).

Result collection
-----------------

The C collector has two halves, one for tiles 0 to 3 and one for tiles 4 to 7. A half
takes one fold at a time from one of its tiles, its owner. ``res_ready`` leaves a
register and is high only for the owner, while the half has room for the next entry.
The owner changes only between folds, to the next tile in round robin with an entry
waiting. Each entry is written straight into the next lane of the half's ten-lane beat
register. A beat is complete at ten lanes or at the fold's last entry, and an entry
that arrives behind a complete beat waits in the spare register until the beat has
left. The C output register takes one beat a cycle from either half. A half whose beat
has gone out in the middle of a fold keeps the C port until that fold's last beat, so
the beats of a fold are consecutive. Otherwise the halves alternate, which makes them
alternate between folds when both have beats waiting.

Counters and records
--------------------

The feeder's events and fault records cross the engine to ``core_regs`` and are
registered twice on arrival, and those of the collector once. Each counter is kept as
two 16-bit halves. The upper half takes the carry of the lower half one cycle later,
and a snapshot adds a carry that is still pending, so the value read is exact. The
count of lost records saturates at 0xFFFF. Because the two record sources reach the
FIFO with different delays, a fault record and an overflow record pushed in the same
cycle may enter it in either order.

A SNAPSHOT loads the snapshot registers at the clock edge at which the core raises its
acknowledge, and at no other time. The APB side reads them from ``pclk`` without a
synchronizer. This is safe because no other APB transfer can be in progress during the
CMD transfer, and no reset changes them. The APB side masks them to 0 while it holds no
valid snapshot, which covers their unknown value after power-up and the snapshot left
from before a core reset.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 22 53

   * - instances
     - macro
     - use
   * - ``u_bank0`` to ``u_bank7``
     - ``fakeram_256x64``
     - B-row buffer bank t, beside tile t
   * - ``u_psum0`` to ``u_psum3``
     - ``fakeram_256x64``
     - spill queues of the four chains of tiles 2p and 2p+1, 64 words each
   * - ``u_aq0``, ``u_aq1``
     - ``fakeram7_128x64``
     - A queue, even and odd beats

Every SRAM stands behind a wrapper (``sram_256x64``, ``sram_128x64``), as do the clock
gates (``clock_gate``, the ICG cell ``ICGx1_ASAP7_75t_R``) and the synchronizers
(``sync_2ff``, ``reset_sync``). The kit ships only an empty stub for
``fakeram7_128x64``, and the project writes its behavioural model. Both macros have a
typical timing view only. Their timing carries a 10% derate, and any figure that
rests on them is an estimate.

Clocks, resets and scan
=======================

Clocks
------

``clk`` (709 ps) drives all core logic and the reduction bus. ``pclk`` (10 ns,
asynchronous to ``clk``) drives only the APB registers. Values cross between the
domains by a four-phase request and acknowledge handshake through ``sync_2ff`` both
ways, with the data held stable while the request or acknowledge is high. The modes
are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en``,
``rst_n`` and ``prst_n`` are held by case analysis.

Resets
------

``rst_n`` (core) and ``prst_n`` (APB) are active low. Each is asserted asynchronously
and released through a two-flop ``reset_sync`` in its own domain. All other registers
are reset synchronously, because no ASAP7 scan flop has an asynchronous reset. Every
output that accepts or offers a transfer (``a_ready``, ``c_valid``,
``m_axi_arvalid``, ``m_axi_rready``, ``apb_pready``) is therefore gated after its flop
by the synchronized reset, which asserts at once, and every clock gate is forced on
while its domain is in reset. ``rst_n`` is also the reset of the AXI4 link, and the
interconnect port is reset with it, as AXI4 requires of both sides. The reduction bus
registers have no reset. Nor have the flops of ``sync_2ff``, which take the live value
of their source while their own domain is held in reset, so that the first cycle after
the release sees it. The snapshot registers have none either, because ``pclk``
reads them directly and a core reset must not change them during an APB read. A core
reset instead clears STATUS[1] once the APB side sees it, and the snapshot registers
then read 0. The synchronized core reset may be pipelined by at most three flops in the
engine and two in the tile.

Each reset must be held for at least 4 ``pclk`` cycles and 16 ``clk`` cycles, which
in ``func`` mode is 40 ns. The counts come from what each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - derivation
   * - ``rst_n``
     - 4 ``pclk``
     - The APB side takes the core reset through ``sync_2ff`` (2 edges), then ends a
       pending CMD transfer with PSLVERR and drops its handshake signals (1 edge). One
       more cycle covers the arbitrary phase of the assertion. The APB side then shows
       STATUS[0] = 1 and both crossings are idle before the core leaves reset.
   * - ``rst_n``
     - 16 ``clk``
     - The synchronized reset reaches the farthest register through at most 3 engine
       and 2 tile pipeline flops (5), a clock gate's enable latch opens (1) and the
       register loads (1). The core side of both crossings flushes its two-flop
       synchronizers (2). That is 9 cycles. The other 7 leave room for a deeper reset
       tree should the layout need one.
   * - ``prst_n``
     - 4 ``pclk``
     - The synchronized reset reaches the APB registers (1), they load (1), and the
       APB side's synchronizers flush (2).
   * - ``prst_n``
     - 16 ``clk``
     - The core must see the APB side's request fall and drop its acknowledge
       (3 cycles) before the APB side leaves reset, whatever the ratio of the clocks.
       The same 16 cycles as for ``rst_n`` cover it.

The behaviour of each reset alone, of both together, and of a transfer in the first
cycle after release is given in the interface specification.

Scan and clock gating
---------------------

Scan is mux-D with ``SDFH`` flops. Flops are swapped for scan flops by a database
script after the floorplan and stitched by placement, because the stock scan
replacement fails on ASAP7. The tile has 7 chains and the engine 24 of its own, and
the engine brings the 56 tile chains to its pins. ``scan_in`` and ``scan_out``
therefore have 80 bits. No chain mixes clocks and no chain holds more than 1,100
flops. The tile's 6,802 flops at SLOTS = 20 need seven chains for that. Only the reset synchronizers' flops stay out of the chains. ``scan_out`` is
gated by ``scan_en``, and the RTL ties it to 0 until stitching.

Clock gates sit on the slot registers, the shadow buffers, the tag tables and the
feeders' data registers (A input beats, segment links, decoded rows, queued pieces,
fetch and R beat registers), where a gate stands in for the load multiplexer. Each has
its enable at the functional enable OR the domain's reset, and its test input at
``scan_en``.

Floorplan
=========

Cell area
---------

An ASAP7 row is 0.27 um high and a site 0.054 um wide. The outlines were first derived
at 62% utilization from estimates of 38,000 cells a tile and 28,000 in the engine, with
a mean cell of 9.5 sites (0.138 um\ :sup:`2`). They now rest on synthesis of the RTL
at commit 8d8aee5, which gives 24,274 cells a tile at ``SLOTS`` = 20 and 74,358 in the
engine, 268,550 over both levels against the estimate of about 330,000. The mean
synthesized cell is 0.158 um\ :sup:`2` in the tile and 0.165 um\ :sup:`2` in the
engine, about 11 sites.

The table gives the cells of each unit from a synthesis run that keeps every module
apart, with the libraries, cell choices, register policy and constraints of the flat
run. Each module keeps its ports and is built where it stands, with the timing of the
whole level. ``make synth-units`` runs it and writes the table. Cells are counted
before the scan swap, and macros (the SRAMs, and the tiles in the engine) are not
counted. Instances of one module can differ slightly, and the table gives their range.

.. begin of the table generated by make synth-units
.. synthesis by unit of the RTL at commit 8d8aee5

.. list-table::
   :header-rows: 1
   :widths: 9 27 10 16 12 12 14

   * - level
     - unit
     - instances
     - cells each
     - cells
     - flops
     - area (um\ :sup:`2`)
   * - tile
     - ``merge_chain``
     - 2
     - 5,653 to 5,727
     - 11,380
     - 2,172
     - 1,630.1
   * - tile
     - ``fold_control``
     - 2
     - 3,506 to 3,515
     - 7,021
     - 2,704
     - 1,077.7
   * - tile
     - ``chain_input``
     - 2
     - 2,113 to 2,114
     - 4,227
     - 1,094
     - 617.3
   * - tile
     - ``result_port``
     - 1
     - 1,271
     - 1,271
     - 78
     - 175.6
   * - tile
     - ``rbus_stage``
     - 1
     - 1,024
     - 1,024
     - 512
     - 171.7
   * - tile
     - ``spill_port``
     - 1
     - 401
     - 401
     - 124
     - 58.5
   * - tile
     - ``index_mapper``
     - 2
     - 162 to 163
     - 325
     - 56
     - 41.5
   * - tile
     - ``rajgir_tile`` own logic
     - 1
     - 140
     - 140
     - 62
     - 22.2
   * - tile
     - sum of units
     -
     -
     - 25,789
     - 6,802
     - 3,794.6
   * - tile
     - flat synthesis
     -
     -
     - 24,274
     - 6,802
     - 3,825.9
   * - engine
     - ``bank_ctrl``
     - 8
     - 3,909
     - 31,272
     - 12,120
     - 5,639.5
   * - engine
     - ``chain_feeder``
     - 16
     - 1,172 to 1,202
     - 19,009
     - 3,920
     - 2,576.0
   * - engine
     - ``c_collector``
     - 1
     - 7,428
     - 7,428
     - 2,145
     - 1,098.6
   * - engine
     - ``spill_store``
     - 4
     - 1,473 to 1,481
     - 5,903
     - 1,500
     - 820.4
   * - engine
     - ``a_ingress``
     - 1
     - 4,928
     - 4,928
     - 1,776
     - 851.3
   * - engine
     - ``core_regs``
     - 1
     - 4,191
     - 4,191
     - 1,188
     - 612.9
   * - engine
     - ``rbus_stage``
     - 2
     - 1,024
     - 2,048
     - 1,024
     - 343.4
   * - engine
     - ``axi_reader``
     - 1
     - 1,406
     - 1,406
     - 745
     - 282.3
   * - engine
     - ``record_arbiter``
     - 1
     - 966
     - 966
     - 212
     - 145.0
   * - engine
     - ``apb_regs``
     - 1
     - 404
     - 404
     - 52
     - 51.6
   * - engine
     - ``b_feeder`` own logic
     - 1
     - 380
     - 380
     - 176
     - 63.9
   * - engine
     - ``rajgir_engine`` own logic
     - 1
     - 116
     - 116
     - 14
     - 11.5
   * - engine
     - sum of units
     -
     -
     - 78,051
     - 24,872
     - 12,496.5
   * - engine
     - flat synthesis
     -
     -
     - 74,358
     - 24,855
     - 12,254.8

.. end of the generated table

The units add up to 6.2% more cells than the flat run in the tile and 5.0% more in the
engine. The areas agree within 2%. The flops are the same, except 17 in the engine that
the flat run removes because nothing reads them. Most of the difference is inverters. Every
flop of the kit has an inverted output and a kept port carries the true value, so the
unit run puts an inverter behind most registered outputs (512 in each bus stage), which
the flat run folds into the next gate. That adds 2,666 inverters in the tile and 2,204
in the engine. The rest of the logic comes out 1,151 cells smaller in the tile and 1,489
larger in the engine, because the kept ports change what is shared and how each path is
timed. A unit's figure is therefore about 6% above its share of the flat netlist, and
the outlines use the flat counts.

The merge chain holds 20 slots of a 16-bit column and a 32-bit sum (960 flops) behind
one clock gate a slot, and 126 flops of occupancy, boundary and deferred add. Each slot
compares its column with the broadcast column for equal and for greater (40 comparators
of 16 bits a chain), loads one of three 48-bit sources (its neighbour, the item or its
own pending sum) and puts 32 bits into the hit multiplexer, a 20-way AND-OR. One 33-bit
saturating adder serves the deferred accumulate of all slots, and 20 two-way multiplexers
of 32 bits put its result in place of the slot that waits for it.

The fold logic is mostly the shadow buffer, a copy of the 20 slots (960 flops) behind
one clock gate, which lets the chain start its next row while a fold waits for the
result port. The replay FIFO of four items (192 flops) and the spill FIFO of two
(108 flops) add their multiplexers, and the queue's pointers, counts and the row state
take the other 92 flops.

The chain input holds the feed FIFO, five words of 60 bits and a head word (360 flops),
whose read is a five-way AND-OR. The serializer's entry select and the Booth-coded
8 x 8 multiplier follow over stages 2 to 4 (four 10-bit partial products, two 16-bit
partial sums and a 16-bit add), with the column and kind carried alongside, into the
48-bit chain input register. The result port is mostly a 40-way multiplexer of 48 bits,
which selects the next entry of either chain's shadow buffer, with 78 flops of output
register and fold position. The spill port registers one spill word (64 bits) and one
replay word (48 bits). The index mapper keeps the 16-bit lower bound and compares both
bounds in two halves of 8 bits. The tile's own logic is its input register (62 flops).

In the engine the bank controllers take 40% of the units' cells. Each holds a tag table of 32
segments with a 35-bit piece address, a two-beat flag and a 2-bit state (1,216 flops).
Its compare cycle matches the low 8 address bits and the flag of all 32 tags at once,
and its resolve cycle takes one tag's upper 27 bits through a 32-way multiplexer and
compares them. The lookup, fetch, R-word and feed registers hold the other 299 flops.

A chain feeder has 245 flops: the walking 35-bit piece address with its adder, the
35-bit address of its fault record, three queued pieces of 17 bits, the row number, its
A-queue segments and read pointer, the nonzero count and the state. It compares the
bank's filled segment with each queued piece and selects the head piece's word.

The C collector holds two ten-lane beat registers of 48-bit entries (960 flops), the
512-bit C output register, two intake queues of three entries and two spare entries of
69 bits (552 flops). The lanes load by a write index, and the output register takes the
OR of both halves' beats, lane by lane under the lane count. The A ingress holds eight
decoded rows with their first beats (448 flops), the 64 links of 6 bits (384 flops),
the two-beat input register (128 flops), the release queues (192 flops) and the eight
row-window counts (72 flops). The core registers hold eight error records of 58 bits,
seven counters in 16-bit halves and their snapshot (1,188 flops in all). A spill store
queues two requests of 72 bits for each tile port (288 flops) ahead of the SRAM's
request register. The AXI reader holds one 40-bit AR address for each bank, one 256-bit
R beat and the 64-bit word towards the banks (745 flops). Each bus stage is 512 flops.

Tile
----

The tile's flat synthesis gives 24,274 cells of 3,826 um\ :sup:`2` (24,290 in run 09).
The scan swap replaces each of its 6,802 flops by an ``SDFHx1`` (0.3645 um\ :sup:`2`
against 0.2916 um\ :sup:`2`), which adds 496 um\ :sup:`2`, so the tile holds about
4,322 um\ :sup:`2` of cells before placement adds buffers and tap cells. At 62% that
needs a core of 6,971 um\ :sup:`2`. The outline at RTL freeze has a core of 67.608 x
105.570 um (7,137 um\ :sup:`2`), which these cells fill to 60.6%, and the placed cells
of run 09 filled 65.4% of it, within the 4 points that the floorplan check allows. The
first estimate of 74 x 114 um is not used.

The 512 bus inputs sit on the west edge and the 512 outputs on the east edge, each
output at the y of its input. Pins lie on M4 (pitch 0.048 um) and M6 (pitch
0.064 um) at a two-track pitch. Each bus wire runs straight across on the layer of
its pins and leaves the other tracks for local wiring. The layouts put 256 pins on each
layer, in a band of 38.4 um along the north part of each edge, with room for the supply
straps. The bus registers (512 ``SDFHx1``, about 190 um\ :sup:`2`) sit in that band.
The two chains sit side by side below it, each slot block compact around its broadcast
buffers, and the bus does not run over the chains. The mapper, input FIFOs, shadow
buffers and result port lie along the south edge, with all other ports.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - edge
     - pins
     - layers and pitch
     - length used (run 09)
   * - west
     - 512
     - M4 and M6, two-track pitch
     - 38.4 um of 107.7 um
   * - east
     - 512
     - same offsets as west
     - 38.4 um of 107.7 um
   * - south
     - 316
     - M3 and M5
     - 68.6 um of 69.8 um
   * - north
     - 0
     -
     -

The layouts of run 09 still have ``res_chain`` and hold 317 south pins, 201 on M3 and
116 on M5. The tile routes on M1 to M6. Its supply straps are on M5 and M6, with its
supply pins on the M6 straps, which keep clear of the bus pin tracks in the band.

Engine
------

The engine outline counts the tiles and SRAMs by their outlines. Its area is
(tiles + SRAMs + engine cells) / 0.62. The engine's cells are its flat synthesis
(12,255 um\ :sup:`2`) with its 24,855 flops swapped for scan flops.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - item
     - size
     - area (um\ :sup:`2`)
   * - eight tiles
     - 8 x 69.768 x 107.730 um
     - 60,129
   * - twelve ``fakeram_256x64``
     - 12 x 16.72 x 42.0 um
     - 8,427
   * - two ``fakeram7_128x64``
     - 2 x 16.72 x 21.6 um
     - 722
   * - engine cells
     - 74,358 cells
     - 14,067
   * - sum
     -
     - 83,345
   * - core needed at 62%
     -
     - 134,427
   * - core at RTL freeze
     - 775.872 x 173.610 um
     - 134,699

The core at RTL freeze holds these at 61.9%, and the placed cells of run 09 filled
63.6% of it. The first estimate of 765 x 170 um, from 28,000 engine cells and tiles of
74 x 114 um, is not used.

The tiles stand in one row along the north edge, west to east. The SRAMs stand
upright (R0 or MY, not rotated) in a row along the south edge, each with its pin
edge (all signal pins are on one edge, on M4) facing the logic it serves. The height
is then the tile (107.7 um), a band of 23.7 um, an SRAM (42 um) and the core margins.
The width follows from the area.

The tile row is 8 x 69.768 + 7 x 11.016 = 635.3 um. The channels are kept just under
the 12 um limit, because they carry only the bus, which crosses them straight, and a
wider pitch gives each bank and its feeders more room below its tile. The row is
centred, which leaves about 71 um at each end for the bus entry and exit registers. The
channels are blocked for placement, and each gap in the SRAM row is either closed or at
least 14 um wide, because row segments shorter than 14 um beside a macro receive no tap
cells.

Each bank stands under its tile and the A-queue pair at the middle. The SRAMs of banks 2
and 5 stand 20 um outward from their tile's centre, because their controllers take the
band under the tile's centre and, with the SRAMs there, straddled them and routed over
them (run 24). The partial-sum SRAMs of tiles 0-1 and 6-7 (``u_psum0``, ``u_psum3``)
stand under the channel between the two tiles they serve; those of tiles 2-3 and 4-5
(``u_psum1``, ``u_psum2``) stand at the die's west and east ends, beside the tile row,
with their pins facing it. Under the
channels of tiles 2-3 and 4-5 they stood in the part of the row that the middle units
and the chain feeders of both halves share, and the global route overflowed over their
columns and those of banks 2 and 5 (run 20). The 14 SRAMs take 234 um of the core's
width and leave 542 um free. The feeders sit in those gaps and in the band above the
SRAMs, each chain feeder and bank controller near its bank, and the A ingress, the AXI
reader and the C collector at the middle. Each SRAM's pins face the side where its
logic stands, which for every bank is the middle. An SRAM input needs about 50 ps of
hold at each corner, and room for hold buffers is left along each pin edge.

The tiles block M1 to M6 and M7 is vertical, so the engine routes east to west only
below the tile row. The wires that cross one SRAM column near the middle are counted
against its tracks before the first placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - east-west wires across the column of bank 3 (estimate)
     - wires
   * - R words to banks 0 to 3 (one 64-bit word with its index, error and last flags,
       and a valid for each bank)
     - 72
   * - AR requests of banks 0 to 3
     - 152
   * - A-queue read words (two of 62 used bits) and the read, deal and release
       signals of chains 0 to 7
     - 379
   * - result entries of tiles 0 to 2, gated and merged west of the column, with
       each tile's valid and ready
     - 75
   * - error records, events, configuration
     - 60
   * - total
     - about 740

The C collector gates each tile's entry with that tile's registered ready and ORs the
gated entries of a half. The gates and OR of tiles 0 to 2 are placed west of the
column, so one entry crosses it. Both halves' beat registers sit beside the C output
register at the middle.

Over the SRAM only M6 runs east to west (42 um at 0.064 um, 656 tracks). The band of
23.7 um adds M4 (494 tracks) and M6 (370 tracks), with M2 left to the cells. The total
of about 1,520 tracks puts the column at about 49%. The congestion at each SRAM column
is read from the engine's early global route.

AXI, A, C and APB pins sit on the south edge near the logic that registers them, in
the gaps of the SRAM row. The south edge holds 1,148 pins, the sum of the interface
tables, and the final layout of run 16 places all of them there, 677 on M3 and 471 on
M5. The A pins lie within 28 um of the middle, the AXI pins from 104 um west to 148 um
east of it and the C pins from 54 um west to 104 um east of it, except the unread
inputs (APB write data bits 31 to 2, address bits 1 and 0, and RRESP bit 0), which sit
at the west end. The R words and the A-queue read words run east and west from the middle. The bus
pins take the same offsets as the tiles' bus pins, and the bus runs straight from
``rbus_in`` through the entry register, the eight tiles and the exit register to
``rbus_out``. The engine routes on M1 to M7, with its supply straps on M5, M8 and M9 and
its supply pins on M9. The M8 and M9 straps are 0.544 um wide at a 5.4 um pitch, because
the via stacks from M5 and from the tiles' M6 pins leave pads on M6 and M7 as wide as
the strap above, and the deck allows at most 0.64 um there. The stacks from the M5
straps take one row of cuts, and three over the SRAMs, whose supply they carry, so that
their M6 pads cross one track (four over an SRAM) of the only east-west layer over the
SRAM row.

Utilization, channel widths, pin sides and offsets, macro orientation, the Vt mix,
clock latency and skew, and the share of the drop are measured by the project's own
scripts, since the sign-off command counts some of them differently.

Outline at RTL freeze
---------------------

The outlines below are those of the layouts built from the frozen RTL (see the README
for its commit). They change only with a reason from a report, a review or a failing
test. The synthesized sizes above fill their cores to 60.6% (tile) and 61.9% (engine)
before placement.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - die (um)
     - core (um)
   * - ``rajgir_tile``
     - 69.768 x 107.730
     - 67.608 x 105.570
   * - ``rajgir_engine``
     - 778.032 x 175.770
     - 775.872 x 173.610

Without the ``res_chain`` port (a review finding after freeze) the tile's outline
narrowed to 69.714 x 107.730 um, and the engine's, which holds eight tiles in a row,
to 778.464 x 175.770 um (136,831 um2) from run 16 on.

Clock and power budgets
=======================

Clock
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - segment
     - budget
   * - engine ``clk`` pin to each tile's branch point (shared trunk)
     - at most 200 ps
   * - branch point to the tile's ``clk`` pin
     - at most 50 ps
   * - tile ``clk`` pin to tile flops
     - about 200 ps, at most 380 ps
   * - engine flops and SRAM clock pins on a tile's branch
     - balanced to the tile flops' mean arrival
   * - engine root to any flop, tile flops included
     - at most 650 ps
   * - skew
     - 60 ps in the tile, 120 ps in the engine
   * - registers on port paths
     - within 30 ps of the mean arrival

Even a tile tree at its 380 ps limit fits the 650 ps total (200 + 50 + 380). The
engine's trunk is shared down to one branch per tile, which feeds the tile's clock pin
and the engine flops and SRAMs near it. The SRAM clock pins are hung on that register
tree, not on a separate macro tree: each on a leaf buffer of its own, driven from the
same net as the leaf buffer of its nearest register, since an SRAM clock pin (25 fF)
on a register leaf slows the edge at every register of that leaf. A crossing between the engine and a tile is
timed with 5% derates on the clock paths that the two ends do not share. From the
branch point these are about 250 ps on each side, so a crossing loses about 25 ps at
SS. The tile insertion is aimed at 200 ps for that reason. The tile's timing views
carry the tile's derates, and the engine does not derate the tile instances again.

The tile's timing views are written separately as late and early views at each corner
(SS, TT, FF), each in a session with one corner loaded, and from an SDC without a
driving cell on the clock. The engine reads the late view for setup and the early
view for hold. A single view per corner gives hold from the tile outputs with the late
clock-to-output, which is optimistic.

Power
-----

Static IR drop is at most 3% per rail, counted with 2.0 mW per SRAM. The drops of the
two levels add at a tile flop, and the limit is shared as 1.5% from the engine's supply
pins to the tile's supply pins and 1.5% inside the tile. LVT is the default Vt. SLVT is
used only where timing needs it, on at most 25% of the cells at each level.

Timing budgets
==============

Engine ports
------------

Port budgets count from the mean clock arrival at the registers. Every engine port is
registered in the cell nearest its pin. No output depends combinationally on an input,
so ``m_axi_rready`` does not depend on the RID offered in the same cycle (355 ps in and
355 ps out would exceed the 709 ps cycle).

===============================  ====================  ====================
ports                            input delay (max)     output delay (max)
===============================  ====================  ====================
``m_axi_*``                      355 ps                355 ps
``a_*``, ``c_*``                 285 ps                285 ps
``rbus_in``, ``rbus_out``        250 ps                250 ps
``apb_*``                        4 ns (40%)            4 ns (40%)
===============================  ====================  ====================

Setup uncertainty is 21 ps and hold uncertainty 8 ps. Hold is also met at FF.

Tile ports
----------

Every tile port is registered at the tile edge. An input goes from its pin to an
input register, and an output leaves an output register for its pin. The only logic
allowed between pin and register is the enable of the result and spill output stages
by ``res_ready`` and ``spill_ready``. A path between a tile and the engine is then
register to register in one cycle, with the tile using 25% of the cycle on the south
ports and 45% on each bus port. The engine's side is estimated from the placement
above, at SS, with the SRAMs' 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - tile ports
     - engine side (estimate)
     - tile side
     - delay in the tile SDC
   * - ``feed_data`` (DATA from the bank SRAM)
     - 320 ps (SRAM read 240 ps with its 10% derate, select 20 ps, about 75 um of
       wire 60 ps)
     - 156 ps
     - input 532 ps
   * - ``replay_*``
     - 340 ps (from the partial-sum SRAM under the channel, about 90 um); from
       ``u_psum1`` and ``u_psum2`` at the die's ends up to about 330 um, which the
       layout meets (run 20)
     - 156 ps
     - input 532 ps
   * - other ``feed_*``, ``res_ready``, ``spill_ready``
     - 130 ps (register 70 ps, wire 60 ps)
     - 156 ps
     - input 532 ps
   * - ``credit_ret``, ``res_*``, ``spill_*`` outputs
     - 90 ps (wire 60 ps, register setup 30 ps)
     - 156 ps
     - output 532 ps
   * - ``rbus_in``, ``rbus_out``
     - the neighbouring tile's side and 12 um of channel
     - 298 ps
     - input and output 390 ps

The tile side is what remains of the delay in the tile's SDC after the 21 ps of setup
uncertainty (709 - 532 - 21 = 156 ps, 709 - 390 - 21 = 298 ps). It holds the wire from
pin to register and its setup, or the clock-to-output and the wire to the pin. The
engine side has 511 ps on the south ports, and the worst path (340 ps) keeps about
170 ps for the 25 ps of clock derate and the wiring that the estimate misses. A bus
hop from tile to tile uses 298 + 298 + 21 = 617 ps and leaves 92 ps for the channel.
The minimum delays in the tile SDC are 0, and the tile meets hold by itself. The engine
closes against the tiles' views at SS, TT and FF, and port-path slacks must agree with
flat timing within 10 ps at SS and FF.

Throughput envelope
===================

The engine sustains 16 products a cycle, one on each chain, only inside an envelope.
Each condition below is a separate cap on the rate.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - resource
     - cap
     - condition for 16 a cycle
   * - A stream
     - one nonzero a cycle, times the mean B row length
     - B rows average 16 entries or more
   * - chains
     - one item per chain per cycle, the START and END of a row taking one each
     - ``SLOTS`` of 16 or more, no idle chain, large P (15.8 at P = 152)
   * - AXI reader
     - one R beat (eight entries) every four cycles for all banks together
     - B rows resident
   * - bank port
     - one word a cycle per bank, fills first
     - B rows resident and of even length
   * - feed port
     - START takes a word, and so does END for a row that may restart or is faulted,
       so a bank needs 1 + 2/P words a cycle for rows of P products that end plainly
     - large P (the cap is 15.8 at P = 152)
   * - folds
     - a folding row replays through a partial-sum SRAM shared by four chains
     - at most ``SLOTS`` columns per output row
   * - result port
     - one entry a cycle per tile, two chains
     - P >= 2e for rows of e entries
   * - result intake
     - one entry a cycle per half of the tile row, eight chains
     - P >= 8e on average, 128 for e = 16
   * - C port
     - one beat a cycle, ceil(e/10) beats a fold
     - P >= 16 x ceil(e/10), 32 for e from 11 to 20
   * - A queue
     - 64 segments of four beats, a row starting in a fresh segment and kept until it
       settles or ends
     - the rows on the chains and those waiting to be dealt fit in 64 segments
   * - A-queue SRAMs
     - one write and one read of every nonzero beat, two accesses a cycle in all
     - fewer than one nonzero a cycle
   * - tag lookup
     - one lookup at a time per bank, one more cycle for each further resident piece
       whose address agrees in bits [12:5]
     - resident pieces of a bank differ in address bits [12:5]

The sustained workload is built inside the envelope. Its B rows have 16 entries, and
each bank holds all 32 B rows of the workload after warm-up. Each output row uses one
set of 16 columns, and the nonzeros per row are drawn evenly from 3 to 16 (mean 9.5,
giving P = 152 and e = 16). The A stream is always valid, C is always ready, and the
matrix is long. A row of n nonzeros takes ceil(n/4) segments. No row of this workload
spills, so each pass settles when two of its pieces are left and frees them. Weighted
by the time that a chain spends on each row, a chain then holds 2.6 segments of the A
queue, and the 16 chains about 41 of the 64 segments. That leaves about 23 segments,
or eight rows, waiting to be dealt. The result
intake of each half runs at 8 x 16 / 152 = 84% of its rate. Each chain's shadow buffer
holds one fold while the chain computes its next row of at least 48 products, which
absorbs the waiting at that load. The START and END items cap this workload at
16 x 152 / 154 = 15.8 products a cycle in the chains. The feed port, which carries
START and a last DATA word that holds the END, caps it at the same 16 x 152 / 154 =
15.8, because a row of 152 products takes 76 + 1 words and a bank sends one word a
cycle for its two chains. Against the goal of 15.5 in the engine testbench's
``+test=sustained`` run (``FIGURE products_per_cycle``), all other losses together must
stay below 1.8%. The A stream then needs 0.97 beats a cycle, so the decoder may wait
for a segment in at most 3% of cycles.

Three runs lie outside the envelope and have their figures recorded. The figure of
``+test=stride`` was measured on the RTL of commit ``b069817``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - workload
     - expected figure
   * - ``+test=outside_b10``
     - B rows of 16 and 10 entries in equal numbers (mean 13) on 16 columns
     - about 13, capped by the A stream
   * - ``+test=outside_long``
     - 24 nonzeros a row, 16-entry B rows, ALLOW_RESTART = 1
     - about 11.5, since the A queue holds 64 / 6 = 10.7 rows of six segments, each
       freed when two of its pieces are left
   * - ``+test=stride``
     - as ``sustained``, with the 32 B rows at an 8 KB stride, so that every resident
       piece of a bank agrees in address bits [12:5]
     - 6.81 (seed 1; 6.77 to 6.94 with seeds 2 to 4), capped by the tag lookup, which
       takes a cycle for each resident candidate

Protocol models
===============

The tag protocol of the B-row buffers and the fold pipeline of a chain are checked by
two Murphi models. ``make model`` runs them outside CI. A
model passes when its verifier finds no error within five minutes and every cover
property has been reached.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - model
     - size
     - checks
   * - B-row buffer tags
     - one bank, two segments, two chains, two piece addresses in both length
       classes, two queued pieces per chain
     - A segment is never allocated while pending or in use, and no chain holds an
       invalid segment. A chain reads only beats fetched for its own piece in the
       current matrix, and consumes its pieces in lookup order. An R beat that no
       fetch expects is an error, and so is a state from which no rule moves.
   * - fold pipeline
     - one chain cycle by cycle, ``SLOTS`` 4, five columns, a one-word queue, two
       rows, and a second build with ``SLOTS`` 2 and a three-word queue in which
       replay passes spill
     - Every sum equals its column's products, no column appears in two folds, and a
       row that ends with status overflow holds exactly the columns below its
       boundary. The queue never exceeds its capacity, the slots stay sorted and
       below the boundary, no product reaches the chain outside its row's pass, and
       the rows always run to the end.

Two rules of the design were decided while the models were written, and each has a
test case.

* The index mapper's early spill mark compares a product with the boundary of the pass
  that is in the insert stage, which is two or more cycles stale. A mark is taken only
  when that pass is the product's own A pass. The mapper counts START tokens for this,
  and a two-bit count cannot alias with three stages in flight. Without the check, a
  row that starts on a chain while the previous row's boundary is still in the insert
  stage spills a product onto an empty chain, and its column appears in two folds
  (test case ``mark_stale_pass``).
* A tag matches the piece address and the length class, one beat for a piece of up to
  8 entries or two for a longer one, because the two classes fetch different beats.
  Pieces of 5 and 12 entries at one address take two tags, while pieces of 12 and 16
  entries share one (test case ``piece_length_tag``).

The tag model keeps a count of users, allocates an invalid segment before a used one
and invalidates a faulted segment when its last user has read it. The RTL derives use
from the queued pieces, allocates at the victim pointer and skips a faulted segment
that no chain holds. A later lookup sees the same outcome, but allocation order is not
checked in the RTL's form. The tag model leaves out more than two queued pieces per
chain, a third segment, bursts split at a 4 KB boundary, the bank port's fill priority
and the second word of a beat. The pipeline model leaves out the two entries of a bank
word, the multiplier, values other than 1 and so saturation, the result port and its
back-pressure, the restart filter on the queue-high flag, and the feed FIFO and
credits.
