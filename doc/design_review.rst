==============================
Rajgir-SpGEMM design review
==============================

The architecture of Rajgir-SpGEMM was reviewed twice before design work, against the
requirements and the plan only. Rows R1 to R14 are the faults of the first review and
rows S1 to S6 those of the second, which covered the revised architecture. Rows T1 to
T5 cover the changes made during design work, each examined against the specification
case by case before it was taken into the RTL. Rows A1 to A5 are the cases of a review
of the as-built specification, held on the requirements, the specification and the
interface specification alone. A1 and A4 changed the RTL after freeze. Every fault was
fixed in the specification, and no requirement was eased. The last column names the
testbench run (by its plusarg) or the flow check that covers the fault, and its
outcome. Flow figures are those of the runs named. Every testbench run named in rows R1
to S6 passes on the RTL of run 05, in which the tile first signed off, and those of rows
T1 to T3 pass on the RTL of run 07.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - An outline of 740 x 165 um is 66% utilized, not 62%, and leaves a 9 um band
       between the tiles and the SRAMs for about 1,000 east-west wires.
     - high
     - Outline derived as (tiles + SRAMs + cells) / 0.62, 765 x 170 um. Feeders in the
       531 um of gaps in the SRAM row, crossings counted per SRAM column (about 740
       against 1,165 tracks), results gathered separately in each half of the tile
       row.
     - floorplan check of utilization, engine early global route with overflow read
       at each SRAM column (floorplan check passes at 63.7%; the global route still overflows over u_bank2 and u_psum1, run 04;
       1,261 tracks at run 20, with u_psum1 and u_psum2 at the die's ends)
   * - R2
     - An insert stage that uses only its own and its neighbour's compare fails on
       slots [3, 5, 9, 12, 14]. Index 4 needs slot 3 to shift and index 5 needs it to
       hold, with the same local inputs.
     - high
     - The choice uses the chain-wide hit, in the stage or computed a stage early and
       corrected.
     - tile ``+test=chain_hazards``, SS timing of the insert stage at ``SLOTS`` 16 and
       20 from the first synthesis (passes; the tile signs off at 709 ps with SLOTS 20, run 05)
   * - R3
     - 16 products a cycle hold only in a narrow envelope. A 16-entry fold takes two C
       beats, so a row needs 32 products. B rows of 16 and 10 entries give 13 a cycle,
       ``SLOTS`` below 16 caps the rate at ``SLOTS``, and long rows starve chains
       through the A queue.
     - high
     - Envelope stated, sustained workload built inside it, ``SLOTS`` from 16 to 20.
     - ``+test=sustained`` (goal 15.5), ``+test=outside_b10``,
       ``+test=outside_long`` (run 07: 15.65, 13.06 and 11.52 products a cycle)
   * - R4
     - A 380 ps tile tree derated by 5% costs about 19 ps per crossing, and the tile's
       views disagree with flat timing by more than 10 ps. Engine flops balanced to
       630 ps leave about 600 ps unshared on each side.
     - high
     - Tile insertion aimed at 200 ps, engine trunk shared down to one branch per
       tile, views carrying the tile's own derates with no second derate.
     - ``make flat-timing``, port-path slack flat against the views at SS and FF
       (passes in run 10: every port within 1.5 ps at SS and 0.7 ps at FF, once
       the views' delay arcs carry the derates, which the timing model writer
       left out; in run 09 the outputs read 14 to 21 ps optimistic at SS)
   * - R5
     - The whole 8 x 8 multiply and the serializer in one 709 ps stage need far more
       than 25% SLVT.
     - medium
     - Multiply spread over stages 2 to 4 beside the mapper.
     - product-path slack at SS and SLVT share per level from the first synthesis,
       tile ``+test=latency`` (tile SLVT 9.0%, engine 8.1%; the tile meets 709 ps, run 05; ``+test=latency`` passes)
   * - R6
     - Spill queues grow with products, not columns. One nonzero with a 100-entry B
       row queues 84 items in a queue of 64, and five nonzeros on 32 shared columns
       queue 80.
     - high
     - A pass that overflows restarts the row from the A queue, which keeps a
       row's space for as long as the row may restart. Only rows over 128 nonzeros or
       with ALLOW_RESTART at 0 can end with status overflow.
     - ``+test=fold`` with 100-entry B rows, five nonzeros on 32 shared columns, a
       restart and an overflow, all sums exact (passes)
   * - R7
     - B rows {0..15} then {16} twice. Column 16 is inserted above a boundary of 15
       and later queued, so it appears twice. Even and odd B rows make eight
       boundaries for four table entries.
     - high
     - One moving boundary per pass, an item above a full chain's tail is itself
       queued, ceil(D / ``SLOTS``) passes.
     - tile ``+test=fold_rules`` with both cases, the pipeline model at ``SLOTS`` 4
       (passes)
   * - R8
     - Replay deadlocks at a row boundary, because a row's replay must pass the
       mapper, which already holds the next row's first products.
     - high
     - Stages 2 to 4 can hold, and replay enters the insert stage by its own path.
     - tile ``+test=replay_boundary``, back-to-back rows with the first overflow on the
       last product (passes)
   * - R9
     - 64-entry bank lines hold one 16-entry B row each, so 8 rows stay resident per
       bank and fills take the port. With 32 B rows the rate is about 9 a cycle.
     - medium
     - Bank space in 16-entry segments, 32 per bank.
     - ``+test=sustained`` with 32 resident B rows per bank (passes, 15.65 products a cycle)
   * - R10
     - The second entry of a bank word reaches its slot in cycle 8, one past the
       bound, because one multiplier takes it a cycle after the first.
     - high
     - SRAM-side register removed, SRAM data captured at the tile input, second entry
       complete in cycle 7.
     - read-to-update assertion in the tile RTL, tile ``+test=latency`` at full rate
       (assertion in the RTL and ``+test=latency`` pass)
   * - R11
     - A core reset alone during AXI traffic lets old beats of the same ARID fill the
       first new segment, and rows come out wrong with status ok.
     - high
     - ``rst_n`` is also the AXI4 link reset, and the interconnect port is reset with
       it, as the interface specification states.
     - ``+test=reset``, a ``rst_n`` pulse in mid-burst with the memory model reset with
       it, then a nonzero for that bank in the first cycle after release (passes)
   * - R12
     - A toggle-qualified configuration crossing depends on the parity of the write
       count after a reset alone, and an APB write during ``rst_n`` is lost while
       PREADY is high.
     - high
     - Request and acknowledge handshake, a copy after reset and at each matrix
       end with ``a_ready`` low until it arrives, PSLVERR on CMD writes during core
       reset.
     - ``+test=reset`` and ``+test=apb``, one and two writes before each reset alone,
       a write during ``rst_n``, an A beat in the first cycle after release (passes)
   * - R13
     - With synchronous resets, ``a_ready`` is high when ``rst_n`` falls and the
       source sees a transfer that the reset drops. Clock-gated tag flops never reset,
       so a gate-level run from all ones finds no free segment.
     - high
     - Accept and offer outputs gated after their flop by the synchronized reset,
       every clock gate forced on during reset.
     - ``+test=reset`` with a handshake-counting source and the reset just before an
       edge, the four-state reset simulation, gate-level runs from all ones and
       random starts (``+test=reset``, ``make reset-check`` on the routed netlists
       of both levels and the tile's gate-level runs pass, run 09)
   * - R14
     - Counters and the error log in ``pclk`` lose ``clk``-rate events. Fourteen
       back-to-back reserved beats count 0 or 1, and two chains on one faulted line
       cross their records.
     - medium
     - Counters and an error-record FIFO with a lost count in ``clk``, read over APB
       as a snapshot.
     - ``+test=errors``, 14 back-to-back reserved beats and one faulted B row used by
       two rows, then counters and log read over APB (passes)
   * - S1
     - B rows stay resident across matrices. After the host rewrites B, a reused
       address hits the old segment and the row comes out with old data and status
       ok.
     - high
     - All tags of all banks are invalidated at the end of each matrix, once the
       feeders are idle.
     - ``+test=reused`` with consecutive matrices and B rewritten at reused
       addresses (passes)
   * - S2
     - Replay can lengthen a spill queue. A raw product of half a word that evicts a
       partial sum of a whole word frees half a word and adds a whole one, so a queue
       can overflow in replay, where no restart exists.
     - high
     - Every queue item is a whole word, so each replayed item frees a word before it
       can cause one spill.
     - tile ``+test=fold_rules`` with raw products evicting partial sums at a full
       queue, ``+test=fold`` (passes)
   * - S3
     - A pass that stopped at its first overflow emitted its slots before the row's
       later products reached them, so products of low columns still to come were
       lost.
     - high
     - An overflowing pass runs on to the row's last product, lowering the boundary,
       and only then emits and restarts.
     - tile ``+test=fold_rules`` with an early overflow and later products on low
       columns, ``+test=fold`` (passes)
   * - S4
     - Contiguous allocation of B rows together with row-ordered output deadlocks two
       chains of a tile. Each waits for bank space that the other holds, while C
       waits for the older row.
     - high
     - One tag per 16-entry segment with no contiguity, and C rows in completion
       order.
     - ``+test=backpressure`` with long B rows on both chains of a tile while C
       stalls (passes)
   * - S5
     - Dealing rows to chains in strict rotation cannot sustain 16 products a cycle
       with unequal rows, since a chain that finishes a short row waits for its turn.
     - high
     - Rows dealt to idle chains, C rows in completion order.
     - ``+test=sustained`` with 3 to 16 nonzeros per row (passes, 15.65 products a cycle)
   * - S6
     - One Liberty view per corner gives hold from the tile outputs with the late
       clock-to-output, so hold at the engine is optimistic.
     - high
     - Separate late and early views at each corner, read for setup and hold.
     - port-path hold slack flat against the early views at FF, model agreement in
       sign-off (views written per corner in sessions of their own; the flat
       comparison passes from run 10 on, see R4)
   * - T1
     - The END of a row rides on its last DATA word (run 07). The END's restart flag
       is then fixed one word earlier, so a queue that passes ``res_qhigh`` after the
       closing word was sent could overflow in a pass that may no longer restart.
     - high
     - None needed. ``res_qhigh`` rises at 32 of 64 words, and after the closing word
       at most its two entries and the 20 products on their way can still spill, so
       a pass without ``res_qhigh`` at that point cannot overflow. A row that may
       restart or is faulted keeps its own END word.
     - tile ``+test=fold_rules`` and ``+test=chain_hazards`` with half of the eligible
       rows closed by a DATA word, engine ``+test=fold`` and ``+test=random`` (pass)
   * - T2
     - A pass settles on ``res_qempty`` and frees its A-queue space before its END
       (run 07). A settle taken while the queue can still fill would end a restartable
       row with status overflow.
     - high
     - Settle only after every nonzero has been read and looked up, with at most two
       pieces queued, no ``res_qhigh`` seen and the queue empty; at most 53 of the 64
       words can then fill (specification, Restart permission and limit).
     - engine ``+test=random`` and ``+test=fold``; a settle without the empty-queue
       condition fails ``+test=random`` (pass)
   * - T3
     - The decoder keeps each row's first beat beside the row for the deal (run 07). A
       restart pass must still find that beat in the A queue.
     - medium
     - The beat is written to the queue as before, and a restart pass reads it there.
     - engine ``+test=fold`` restarts with 72 and 128 nonzeros (pass)
   * - T4
     - Four tile chains would hold about 1,700 flops each at ``SLOTS`` = 20, above the
       1,100 that one chain may hold.
     - low
     - Seven tile chains of at most 972 flops, and 80 scan ports on the engine.
     - scan shift check on the routed netlists (every chain passes)
   * - T5
     - Tags are compared on eight low address bits first, then the upper bits of one
       candidate a cycle. Resident pieces whose addresses agree in bits [12:5] make a
       lookup take one cycle for each such candidate, and B rows laid at 8 KB strides
       lose throughput.
     - medium
     - None in the RTL. The throughput envelope states the condition.
     - ``+test=stride``, the sustained workload with its 32 B rows at an 8 KB stride
       (passes, 6.81 products a cycle against 15.65 in ``+test=sustained``)
   * - A1
     - Row numbers are 16 bits and wrap, and nothing bounded how far one row may
       overtake another. With row 0 restarting about 200 times on a 4,096-entry B row
       while other chains finish empty rows, row 65,536 left numbered 0 while folds of
       row 0 were still leaving.
     - high
     - The dealer holds the first row of each 4,096-row region while any row of the
       region 32,768 rows earlier is in flight, so no two rows in flight share a
       number (specification, Dealing and output order; interface specification, A stream). An
       assertion in the A ingress checks that no two rows in flight carry one number.
     - ``make long-runs`` (``+test=row_window``, 70,000 rows, 1.27 million cycles):
       fails on the RTL before the change (row number 0 in flight twice at cycle
       65,798), passes after it with exactly 32,767 rows finishing ahead of row 0
   * - A2
     - A row of 129 nonzeros on one 21-entry B row spills column 20 once per nonzero,
       fills the queue and, being over 128 nonzeros, cannot restart. It ends with
       status overflow and 21 columns (65 nonzeros with ALLOW_RESTART at 0).
     - low
     - None in the RTL, since the memories are fixed. The overflow condition is stated
       exactly in the specification (Restart permission and limit), the interface
       specification and the README's limits.
     - ``+test=fold``: 128 nonzeros restart and end ok and 129 overflow; with
       ALLOW_RESTART at 0, 64 end ok and 65 overflow, each with one record (pass)
   * - A3
     - After rst_n alone, an A source that is not reset with the engine had to hold its
       offered beat, and the engine took it as the first beat of row 0, while the
       integration notes said that the stream starts again at the first row of the
       matrix. A mid-row beat then joined row 0.
     - medium
     - None in the RTL. The A stream has the C stream's exception: while rst_n is
       asserted the source may drop a_valid and its beat, and its first beat after
       release is the first beat of the interrupted matrix (interface specification, A stream).
     - ``+test=reset`` (``stream_reset``): six resets on a mid-row beat, rows checked
       against the model and an assertion that the first beat taken after rst_n starts
       the matrix (pass); a source that holds its beat through the reset trips it
   * - A4
     - The snapshot registers (clk) are read from pclk because they change only while a
       command is in flight, but rst_n cleared them asynchronously, so a core reset
       during a read of ERR_ADDR_LO could change the word in the capture window while
       STATUS still said that the snapshot was valid.
     - medium
     - The snapshot registers have no reset and load only at the acknowledge of a
       SNAPSHOT command. STATUS reports the snapshot invalid from the first pclk cycle
       in which it reports the core in reset, and every snapshot word then reads 0
       until the next SNAPSHOT. The crossing's reason in the sign-off configuration
       says so.
     - ``+test=apb`` (``snapshot_reset``): back-to-back reads with rst_n asserted at
       each clk edge across one pclk period, each read the old value or 0 and STATUS
       invalid after the reset; 27 mismatches before the change (a read of 0 with
       STATUS valid), none after it
   * - A5
     - Hold on the bus hop between tiles was estimated at about 2 ps less the skew
       between neighbouring tiles, which flat timing of run 11 refutes (at least
       +5.6 ps at FF with 5% OCV). The same hop lies between abutting engines, and the
       integration notes gave no margin for it.
     - low
     - None in the RTL. The integration notes give the margins at ``rbus_in`` and
       ``rbus_out`` at SS and FF from the engine's views, and the skew between
       neighbouring engines that they allow.
     - ``scripts/bus_hop.tcl`` on the engine's views (run 13): hop setup +255.9 ps at
       SS and hold +86.1 ps at FF, so the receiving engine's clock may come 86.1 ps
       later or 255.9 ps earlier than its neighbour's
