==========================================
Rajgir-SpGEMM interface specification
==========================================

The engine ``rajgir_engine`` takes the compressed rows of A as a 64-bit stream, reads
the rows of B from memory through a 256-bit AXI4 read master, and returns the rows of
C as a 512-bit stream. It is configured and observed over APB3, and it passes the
accelerator's 512-bit reduction bus from its west edge to its east edge. Inside the
engine, each of the eight ``rajgir_tile`` copies is fed B words over a credit port and
returns its results, spills and replays over ports of its own. The function behind
these ports is given in the Rajgir-SpGEMM specification.

Engine ports
============

The ports are synchronous to ``clk`` except the APB ports (``pclk``) and the resets.
Outputs are driven from registers, and no output depends combinationally on an
input.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through
       ``reset_sync``, also the AXI4 link reset
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``prst_n``
     - in
     - 1
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 80
     - bit 7t + k is chain k (0 to 6) of tile t, bit 56 + j is engine chain j (0 to 23)
   * - ``scan_out``
     - out
     - 80
     - same map, gated by ``scan_en``
   * - ``m_axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - read address ready
   * - ``m_axi_araddr``
     - out
     - 40
     - byte address of a piece, bits [4:0] zero
   * - ``m_axi_arid``
     - out
     - 3
     - bank number
   * - ``m_axi_arlen``
     - out
     - 8
     - beats - 1, 0 or 1
   * - ``m_axi_arsize``
     - out
     - 3
     - 3'b101, 32 bytes
   * - ``m_axi_arburst``
     - out
     - 2
     - 2'b01, INCR
   * - ``m_axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - read data ready
   * - ``m_axi_rdata``
     - in
     - 256
     - read data, eight B entries
   * - ``m_axi_rid``
     - in
     - 3
     - bank number of the burst
   * - ``m_axi_rresp``
     - in
     - 2
     - OKAY (0) and EXOKAY (1) are good, SLVERR (2) and DECERR (3) fault the piece
   * - ``m_axi_rlast``
     - in
     - 1
     - last beat of the burst
   * - ``a_valid``, ``a_ready``
     - in, out
     - 1
     - A stream handshake
   * - ``a_data``
     - in
     - 64
     - A beat
   * - ``c_valid``, ``c_ready``
     - out, in
     - 1
     - C stream handshake
   * - ``c_data``
     - out
     - 512
     - C beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB3 completion and error
   * - ``rbus_in``
     - in
     - 512
     - reduction bus, west edge
   * - ``rbus_out``
     - out
     - 512
     - reduction bus, east edge, ``rbus_in`` delayed by exactly 10 ``clk`` cycles

The reduction bus is registered at the engine's entry, once in each tile and at the
exit, and carries no reset. It is not otherwise used by the engine.

A stream
========

A beat is transferred in a cycle where ``a_valid`` and ``a_ready`` are both high.
Once ``a_valid`` is high, the source holds it and ``a_data`` until the beat is taken,
unless ``rst_n`` is asserted. While ``rst_n`` is asserted the source may drop
``a_valid`` and its beat, and the first beat that it offers after the release must be
the first beat of the interrupted matrix, which is the oldest one with a C row whose
row-last beat had not been accepted. The engine numbers rows from 0 again after
the release, so a beat from the middle of a row would be joined to row 0.

The engine keeps ``a_ready`` low while the core is in reset, while it has no
configuration copy, while the copy has CTRL.ENABLE at 0, and at a matrix end until
every row of the matrix has been accepted on the C stream. It also holds ``a_ready``
low while its two-beat input register is full, which happens when the next beat needs
an A-queue segment and none is free, or starts a row while eight rows wait to be
dealt.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - type [63:62]
     - bits
     - content
   * - 0 nonzero
     - [61]
     - last nonzero of the row
   * -
     - [60:53]
     - a value, INT8 signed
   * -
     - [52:41]
     - B row length - 1 (1 to 4096 entries)
   * -
     - [40:6]
     - B row byte address bits [39:5] (the row is 32-byte aligned)
   * -
     - [5:0]
     - ignored (any value)
   * - 1 empty row
     - [61:0]
     - ignored. The row takes the next row number and yields one C beat with no lanes.
   * - 2 end of matrix
     - [61:0]
     - ignored. The next row is row 0 of the next matrix.
   * - 3 reserved
     - [61:0]
     - counted in STREAM_ERR and dropped. It does not end a row.

Rows are numbered from 0 in each matrix, in 16 bits that wrap. A row with nonzeros
ends at the beat with bit 61 set. No two rows in flight carry the same number. A row
stays in flight until the C beat with its row-last bit has been accepted, and the
engine never deals a row that is 32,768 or more rows ahead of a row in flight. It holds
the first row of each block of 4,096 row numbers while a row 28,673 to 32,768 rows
before it is in flight, by the rule given in the specification's section on dealing and
output order. A row that stays in flight for long can therefore stall the A stream once
28,673 to 32,768 rows after it have been taken. An A row may repeat a column index, and its
nonzeros are processed in stream order.

B in memory and the AXI4 read master
====================================

A B entry is 32 bits, little-endian, and entry e of a row at byte address A lies at
A + 4e. Columns normally ascend within a B row, but the results do not rely on it.

=========  =======================
bits       field
=========  =======================
[15:0]     column, unsigned
[23:16]    value, INT8 signed
[31:24]    unused
=========  =======================

A B row is fetched in pieces of 16 entries (64 bytes). Piece p covers entries 16p to
16p + 15, and the last piece may be shorter. A piece of up to 8 entries is read as one
beat and a longer one as a burst of two beats, with ``m_axi_araddr`` at A + 64p. A
two-beat piece that starts 32 bytes below a 4 KB boundary is read as two single-beat
bursts, one after the other, because no AXI4 burst may cross 4 KB. Beat n of a burst
holds the 32 bytes at ``m_axi_araddr`` + 32n, with entry e of the beat in
``m_axi_rdata`` [32e+31:32e].

Each bank has at most one burst outstanding, with ARID equal to the bank number, and
up to eight bursts are outstanding in all. R beats of different IDs may arrive in any
order and interleave. ``m_axi_rready`` is driven from a register and does not depend
on the ID offered in the same cycle. The engine takes at most one R beat every four
cycles, whatever its ID, because it writes each beat into its bank one 64-bit word a
cycle. A piece is faulted when any beat of its fetch has RRESP SLVERR or DECERR.
Because ``rst_n`` is also the link reset, the interconnect port must be reset with the
core. No beat of an earlier burst can then arrive after the core leaves reset.

C stream
========

A beat is transferred in a cycle where ``c_valid`` and ``c_ready`` are both high.
Once ``c_valid`` is high, the engine holds it and ``c_data`` until the beat is taken,
unless ``rst_n`` is asserted.

================  =====================================================
bits              field
================  =====================================================
[48j+15:48j]      lane j (0 to 9) column
[48j+47:48j+16]   lane j sum, INT32
[483:480]         lane count, 0 to 10
[499:484]         row number
[501:500]         status, 0 ok, 1 fault, 2 overflow (3 unused)
[502]             row last
[511:503]         zero
================  =====================================================

Unused lanes are zero. A fold of e entries leaves as ceil(e/10) consecutive beats of
10, 10, and the rest, in ascending column order from lane 0. With ``SLOTS`` = 20 a full
fold is exactly two beats. An empty fold is one beat with no lanes. The row last bit
is set only on the last beat of the row's last fold, and the status is carried on that
beat alone, the other beats having status 0. Fault takes precedence over overflow.

C rows leave in completion order, and the host matches them by row number. The folds
of one row leave in ascending column order, while folds of different rows may
interleave between folds. Which row completes first is free, and so is which chain
computed it. The content of each C row is fixed by the specification's rules. C rows
of consecutive matrices never interleave, because the end beat of a matrix completes
only after the row-last beat of each of its rows has been accepted. The host must
therefore keep accepting C beats while it waits to send the next matrix.

APB registers
=============

The registers live in ``pclk`` unless marked as a snapshot. A plain register access
completes with no wait state (``apb_pready`` high in the access phase). Other
addresses read 0, ignore writes and return PSLVERR 0. Bits that the tables do not list
read 0 and ignore writes. A write to a read-only register is ignored and returns
PSLVERR 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 14 48

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5253_1410
     - [31:16] 0x5253, [15:8] ``SLOTS`` (0x14), [7:0] version 0x10
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0003
     - [0] ENABLE (A beats accepted), [1] ALLOW_RESTART
   * - 0x008
     - CMD
     - WO, reads 0
     -
     - [0] SNAPSHOT, [1] POP the head error record, [31:2] ignored
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] core in reset (synchronized to ``pclk``), [1] snapshot valid (0 while [0]
       is 1)
   * - 0x010
     - ROWS
     - snapshot
     - 0
     - C rows completed (row-last beats accepted)
   * - 0x014
     - CBEATS
     - snapshot
     - 0
     - C beats accepted
   * - 0x018
     - STREAM_ERR
     - snapshot
     - 0
     - reserved A beats
   * - 0x01C
     - FAULT_ROWS
     - snapshot
     - 0
     - rows ended with status fault
   * - 0x020
     - OVERFLOW_ROWS
     - snapshot
     - 0
     - rows ended with status overflow
   * - 0x024
     - RESTARTS
     - snapshot
     - 0
     - restart passes started
   * - 0x028
     - MATRICES
     - snapshot
     - 0
     - end beats completed
   * - 0x02C
     - ERR_COUNT
     - snapshot
     - 0
     - [3:0] records held (FIFO of 8), [31:16] records lost to a full FIFO,
       saturating at 0xFFFF
   * - 0x030
     - ERR_INFO
     - snapshot
     - 0
     - head record: [31] valid, [17:16] kind (1 fault, 2 overflow), [15:0] row
   * - 0x034
     - ERR_ADDR_LO
     - snapshot
     - 0
     - head record address [31:0]
   * - 0x038
     - ERR_ADDR_HI
     - snapshot
     - 0
     - [7:0] head record address [39:32]

The counters and the error-record FIFO live in ``clk`` and are cleared by ``rst_n``.
Counters wrap at 2\ :sup:`32`. An event reaches its counter at most five ``clk``
cycles after it occurs in the core (for ROWS and CBEATS, after the C beat is
accepted), which is less than a CMD write takes to reach the core. A SNAPSHOT copies
all counters and the head record at once into the snapshot registers, which also live
in ``clk``. They have no reset and change only in the core's handshake of a CMD write
that requests a SNAPSHOT, so they are stable whenever another APB transfer can read
them.

STATUS[1] is set when a SNAPSHOT completes. It is cleared by ``prst_n``, and by
``rst_n`` from the ``pclk`` cycle in which STATUS[0] reads 1. It then stays 0 until the
next SNAPSHOT completes, even after the core leaves reset. While STATUS[1] reads 0,
every snapshot register (0x010 to 0x038) reads 0. Otherwise each reads its field of
the last SNAPSHOT. While no record is held, ERR_INFO, ERR_ADDR_LO and ERR_ADDR_HI read
0. A read of a snapshot register in the first cycles of ``rst_n``, before STATUS[0]
reads 1, therefore returns the last snapshot, and a later one returns 0.

A CMD write with bit 0 or bit 1 set is carried to the core by a request and
acknowledge handshake, and ``apb_pready`` stays low until the core acknowledges. A
write with both bits 0 completes with no wait state and does nothing. With both bits
set, the core pops first and then takes the snapshot. A POP on an empty FIFO has no
effect. While STATUS[0] is 1, a CMD write completes at once with PSLVERR 1 and has no
effect, and the other registers work as usual.

The core takes a copy of CTRL when it leaves reset and at the end of each matrix,
through a second handshake. A CTRL write therefore takes effect at the next matrix.
While the copy has ENABLE at 0, the core requests a new copy after each one, and a
write of ENABLE = 1 raises ``a_ready`` at most 8 ``pclk`` and 12 ``clk`` cycles after
the write completes. In the worst case the copy in flight still holds ENABLE at 0, and
the core needs that copy and a new one, five crossings of up to 4 cycles of the
receiving domain each.

Tile ports
==========

Tile ports are registered at the tile edge. The bus ports lie on the west and east
edges and all other ports on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the engine's synchronized core reset, used synchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7
     - seven scan chains, ``scan_out`` tied 0 in the RTL
   * - ``rbus_in``, ``rbus_out``
     - in, out
     - 512
     - reduction bus, one register, no reset
   * - ``feed_valid``
     - in
     - 1
     - one feed word this cycle
   * - ``feed_chain``
     - in
     - 1
     - chain of the word
   * - ``feed_kind``
     - in
     - 2
     - 0 DATA, 1 START, 2 END (3 unused)
   * - ``feed_mask``
     - in
     - 2
     - bit e set when entry e is valid, 2'b00 on START and END words
   * - ``feed_value``
     - in
     - 8
     - DATA: the a value
   * - ``feed_data``
     - in
     - 64
     - DATA: a bank word. START and END: see below.
   * - ``credit_ret``
     - out
     - 2
     - bit k pulses for one cycle per word freed in chain k's input FIFO
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - result entry handshake, both chains
   * - ``res_col``
     - out
     - 16
     - column
   * - ``res_sum``
     - out
     - 32
     - INT32 sum
   * - ``res_row``
     - out
     - 16
     - row number
   * - ``res_status``
     - out
     - 2
     - status on the last entry of the row's last fold, otherwise 0
   * - ``res_last``
     - out
     - 1
     - last entry of the fold
   * - ``res_row_last``
     - out
     - 1
     - set on every entry of the row's last fold
   * - ``res_empty``
     - out
     - 1
     - empty fold, sent as one entry with ``res_last`` set and column and sum 0
   * - ``res_verdict``
     - out
     - 2
     - bit k pulses when an A pass whose END allowed a restart has ended
   * - ``res_restart``
     - out
     - 2
     - with ``res_verdict``, 1 when the row must restart
   * - ``res_qhigh``
     - out
     - 2
     - bit k high while chain k's spill queue holds 32 words or more
   * - ``res_qempty``
     - out
     - 2
     - bit k high while chain k's spill queue is empty
   * - ``spill_valid``, ``spill_ready``
     - out, in
     - 1
     - spill store request handshake, both chains
   * - ``spill_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``spill_addr``
     - out
     - 7
     - [6] chain, [5:0] word in that chain's 64-word queue
   * - ``spill_data``
     - out
     - 64
     - write data
   * - ``replay_valid``
     - in
     - 1
     - read data returned
   * - ``replay_chain``
     - in
     - 1
     - chain of the returned word
   * - ``replay_data``
     - in
     - 64
     - returned word

Engine and tile protocols
=========================

Feed and credits
----------------

The engine sends at most one feed word a cycle, for either chain. Every word (DATA,
START or END) uses one credit of its chain. The engine holds 6 credits per chain after
reset (``FEED_DEPTH``), and ``credit_ret`` returns one for each word that leaves the
chain's input FIFO. The engine drives ``feed_*`` from registers, except that the
``feed_data`` of a DATA word is the bank SRAM's read data, which appears at the tile
in the cycle after the bank read.

For one chain the words of a row are START, the DATA words of its nonzeros in stream
order (each B row's words in entry order), and END. A DATA word holds entry 0 in
[31:0] and entry 1 in [63:32], in the B entry format, and entry 0 is processed first.
``feed_mask`` is 2'b11, or 2'b01 for the last word of a B row of odd length, and
2'b00 on START and END words. A faulted piece is not sent, and its products are
skipped. An empty row is START followed by END.

When the END of a row would hold neither flag, the engine sends the row's last DATA
word with ``feed_kind`` END in place of DATA and sends no separate END. The tile takes
the word's entries and then an END with both flags 0, and the word uses one credit. A
row that may restart or is faulted, an empty row and a row whose last piece is
skipped end with an END word of their own.

==============  =============================================================
word            ``feed_data``
==============  =============================================================
START           [15:0] row number, [16] restart pass, other bits zero
END             [0] restart allowed, [1] row faulted, other bits zero
==============  =============================================================

After an END with restart allowed, the feeder sends nothing more to that chain until
``res_verdict`` pulses for it. If ``res_restart`` is 1 with the pulse, the feeder sends
START with the restart bit set, all of the row's nonzeros again, and END. Otherwise it
goes on with its next row.

Results
-------

An entry is transferred in a cycle where ``res_valid`` and ``res_ready`` are both
high. A fold is sent as consecutive transfers of one chain in ascending column order,
the last with ``res_last``, and the two chains' folds never interleave within a fold.
Which chain's fold goes first is free. The verdict pulse of a pass and the transfer of
that pass's fold may come in either order.

Spill and replay
----------------

A spill store request is transferred in a cycle where ``spill_valid`` and
``spill_ready`` are both high. A write stores ``spill_data`` in word ``spill_addr``. A
read returns that word later on ``replay_valid``, ``replay_chain`` and
``replay_data``. The tile owns the queue pointers. The engine serves each tile port's
requests in order, and a read after a write to the same word returns the written
data. Read data returns in the order of the reads, with no fixed latency. The replay
port has no back-pressure, and the tile reserves space for a word before it reads it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a fill and a chain read on one bank port in one cycle
     - the fill goes first and the read waits. A START or END word goes out beside the
       fill.
   * - both chains of a tile using their bank port
     - the chains alternate
   * - both chains of a tile looking pieces up
     - one lookup at a time, the chains alternately
   * - a chain needing a piece that is still pending
     - the chain waits until the tag is ready or faulted, and never reads a pending
       segment
   * - one B piece used by both chains of a tile
     - one fetch and one shared segment, kept while either chain has it among its
       queued pieces
   * - pieces at one address whose lengths are both at most 8 entries, or both more
     - one tag and one fetch, results unchanged
   * - pieces at one address with one length at most 8 entries and the other more
     - two tags and two fetches
   * - one B row used by chains of different tiles
     - fetched separately into each bank, in any order
   * - a faulted piece used by several rows
     - each row that consumes it ends with status fault and pushes one record. A
       lookup matches the faulted segment only while some chain of the bank has it
       among its queued pieces, and otherwise the piece is fetched again.
   * - a miss while no segment is free or while the bank's fetch is in progress
     - the lookup is retried. A segment that is pending or queued by a chain is never
       taken.
   * - eight banks requesting reads
     - round robin on AR, one burst outstanding per bank
   * - R beats for several banks
     - taken one every four cycles in arrival order
   * - rows released by several chains in one cycle
     - spliced onto the free list one at a time in round robin
   * - four chains on one partial-sum SRAM
     - round robin between the two tile ports, the order within each port kept
   * - two chains on one result port
     - whole folds, the order between the chains free
   * - eight tiles on the C port
     - The beats of a fold are consecutive. Each half (tiles 0 to 3, tiles 4 to 7)
       takes one fold at a time from one tile and changes tile only between folds, in
       round robin among its tiles with entries waiting. A half whose beat has gone
       out in the middle of a fold keeps the C port until that fold's last beat, and
       otherwise the halves alternate. C rows leave in completion order.
   * - C rows of consecutive matrices
     - never interleave
   * - an error record pushed to a full FIFO
     - dropped and counted in ERR_COUNT[31:16]
   * - a fault record and an overflow record pushed in one cycle
     - both kept, entering the FIFO in either order
   * - SNAPSHOT and POP in one write
     - pop first, then snapshot
   * - an APB read of a snapshot register while ``rst_n`` is asserted
     - the last snapshot until STATUS[0] reads 1, then 0
   * - an APB write to CMD while the core is in reset
     - PSLVERR 1 at once, no effect
   * - an APB write to CTRL while the core is in reset
     - written normally, copied when the core leaves reset
   * - a CTRL write during a matrix
     - takes effect at the next matrix

Resets
======

Each reset must be held for at least 4 ``pclk`` cycles and 16 ``clk`` cycles, 40 ns
with the functional clocks. The specification derives these lengths. They hold for
each reset alone and for both together. An output that accepts or offers a
transfer is low within a gate delay of the reset's assertion.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - ``rst_n`` alone
     - The core and the AXI link restart empty. Rows in flight and C beats not yet
       taken are lost, the counters and records are cleared, and all tags are
       invalid. A beat that the source saw taken in the cycle of the assertion may be
       lost with its row. CTRL keeps its value. The APB side shows STATUS[0] = 1
       within 3 ``pclk`` cycles, and from then on STATUS[1] and the snapshot registers
       read 0 until the next SNAPSHOT completes. A CMD transfer in progress then ends
       with PSLVERR, and new CMD writes get PSLVERR until the APB side sees the
       release. STATUS[0] reads 0 again within 2 ``clk`` and 3 ``pclk`` cycles of the
       release. After the release ``a_ready`` stays low until the configuration copy
       has arrived. The A stream then starts again as `A stream`_ states.
   * - ``prst_n`` alone
     - CTRL returns to 0x0000_0003 and STATUS[1] to 0, so the snapshot registers read
       0 until the next SNAPSHOT completes. The core keeps its copy until the end of
       the matrix and keeps working. A CMD in flight is either carried out by the core
       or dropped, and both handshakes return to idle with no lost or repeated command.
   * - both
     - Each side behaves as above. After both are released, ``a_ready`` rises once the
       copy of CTRL has arrived, which needs the APB side out of reset.

The release of a reset is synchronized by two flops, and the ports stay as in reset
for two more cycles of their domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - transfer in the first cycle after release
     - outcome
   * - A beat after ``rst_n``
     - not taken. ``a_ready`` rises only after the configuration copy has arrived
       (at least two ``pclk`` and two ``clk`` cycles of synchronization), and the beat
       is then taken once.
   * - C after ``rst_n``
     - no beat is offered until a row completes
   * - AR and R after ``rst_n``
     - no request is made until a piece is looked up. ``m_axi_rready`` is low while
       the core is in reset, and no R beat can arrive since the link was reset with
       the core.
   * - APB access to CMD after ``rst_n``
     - ends with PSLVERR while STATUS[0] is still 1, otherwise carried out normally
   * - APB access after ``prst_n``
     - ``apb_pready`` stays low for the two synchronizer cycles, then the access
       completes normally

Throughput envelope
===================

The engine sustains 16 products a cycle while the A stream is always valid, C is
always ready, B rows average 16 entries or more and are resident in their banks, and
each output row has at most ``SLOTS`` columns and enough products to cover its C
beats. The limits, the sustained workload and the three runs outside the envelope are
given in the specification's section on the throughput envelope.

Folds, restarts and overflow
============================

With ``SLOTS`` = 20, a row with more than 20 distinct columns folds. An A pass
overflows exactly when more than 84 of its items neither hit a slot nor are dropped,
since the first 20 of them are inserted and every later one spills one word into a
queue of 64. The products of a faulted piece are not items. A replay pass never
overflows. An overflowed pass restarts when the row has at most 128 nonzero beats and
CTRL.ALLOW_RESTART was 1 at the start of its matrix, and otherwise the row ends with
status overflow and one overflow record. The queue counts spilled items, not distinct
columns, so a row of 21 columns can end with status overflow.

The examples use a = 1 and B columns that ascend in stream order unless stated.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - row
     - outcome
   * - one nonzero, B row of 50 entries, columns 0 to 49
     - 20 inserted, 30 queued. Folds 0-19 and 20-39 (the replay queues 10) and 40-49
       (row last). Five C beats.
   * - a = 1 on a B row with columns 10 to 29, then a = 2 on a B row with columns 0
       to 19
     - the first B row fills the chain. Each of columns 0 to 9 evicts the tail, so
       columns 29 down to 20 are queued and bnd ends at 20. Columns 10 to 19
       accumulate. With b1 and b2 the entries of the two B rows, fold 0-19 holds
       2 b2 for columns 0 to 9 and b1 + 2 b2 for columns 10 to 19, and fold 20-29
       holds b1 (row last).
   * - one nonzero, 84 entries, columns 0 to 83
     - 20 inserted and exactly 64 queued. No overflow, five folds. This is the longest
       single B row that completes without a restart.
   * - one nonzero, 85 entries
     - column 84 finds the queue full, and the pass overflows with bnd = 20. Restart
       with L = 20: 20 inserted and 45 queued. Five folds, one restart.
   * - one nonzero, 100 entries
     - pass 1 overflows (80 spills), fold 0-19, L = 20. Pass 2 queues 60, then
       replays. Five folds, one restart, 10 C beats.
   * - one nonzero, 120 entries
     - pass 1 overflows (100 spills), fold 0-19, L = 20. Pass 2 overflows (80
       spills), fold 20-39, L = 40. Pass 3 queues 60, then replays. Six folds, two
       restarts, 12 C beats.
   * - either row with ALLOW_RESTART = 0
     - one fold 0-19 as the row's last with status overflow, one overflow record, two
       C beats
   * - 128 nonzeros with one-entry B rows, columns 0 to 127
     - passes 1 to 3 overflow (108, 88 and 68 spills) and restart. Pass 4 queues 48.
       Seven folds, three restarts, status ok.
   * - 129 nonzeros with one-entry B rows, columns 0 to 128
     - 109 spills overflow the queue, and the row is too long to restart. One fold
       0-19 with status overflow, columns 20 to 128 lost.
   * - 65 nonzeros, each on the same B row of 21 entries (columns 0 to 20),
       ALLOW_RESTART = 0
     - the first nonzero inserts columns 0 to 19 and queues column 20, and each later
       one accumulates columns 0 to 19 and queues column 20 again. The 65th finds the
       queue full. One fold 0-19, each sum 65 times its B entry, as the row's last with
       status overflow, one overflow record, two C beats, column 20 lost.
   * - 65 to 128 such nonzeros, ALLOW_RESTART = 1
     - pass 1 overflows, fold 0-19, L = 20. Pass 2 drops columns 0 to 19 and sums
       column 20. Folds 0-19 and 20, one restart, three C beats, status ok.
   * - 129 such nonzeros, ALLOW_RESTART = 1
     - pass 1 overflows at the 65th nonzero, and the row is too long to restart. One
       fold 0-19 with status overflow, column 20 lost.
