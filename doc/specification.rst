Catfish-IPP specification
=========================

The IPP is the input port processor of one OC-48 ATM line on the switch chip. It
takes the cell stream of four SONET deframer lanes, finds the cells in it, looks
up each header, stores the cell, and sends it to the four switch-element planes
of the fabric when the fabric grants it. The chip carries four copies, one per
line port, so the block is flat and its area is kept tight. It is built in IHP
SG13G2 with OpenROAD-flow-scripts and our own Tcl hooks. The level is called
``ipp``, and so is its top module.

What is seen at the ports and registers is in the interface document. This one
describes how the block works inside, its clocks, floorplan and budgets.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``core_clk``
     - 8.5734 ns
     - lookup, cell store, queues, multicast, transmit, register file, memory test
   * - ``line_clk``
     - 12.8601 ns
     - lane alignment, delineation, FIFO write side
   * - ``aclk``
     - 17.1468 ns
     - AXI4-Lite slave
   * - ``scan_clk0`` to ``scan_clk3``
     - 40 ns
     - every register in shift and capture, by group

``aclk`` comes from a divider in the chip's clock generator and is timed together
with ``core_clk``: paths between the two are ordinary synchronous paths. Its
rising edge may reach the pin up to 0.5 ns after ``core_clk``'s, which the
constraints model as a source latency window. ``line_clk`` is asynchronous to
both. The only paths from ``line_clk`` to ``core_clk`` and back are the ingress
FIFO's Gray pointers, its reset flags, its event toggles and two status levels,
each through a synchronizer (``ipp_sync``). The core reset reaches the ``aclk``
side through a synchronizer too, because its assertion is asynchronous.

Resets
------

``ipp_clock_reset`` releases each reset through two flops of its own clock. The
line and AXI resets go from there to their registers. The released core reset
goes on to one more flop per core unit (``ipp_reset_stage``), which is cleared
with it and releases one core cycle later. Every core unit's registers and the
reset term of its clock gates use only that unit's own copy. The core reset is
therefore asserted in every unit as soon as ``core_rst_n`` falls, and released
in all of them on the same edge, one core cycle after the synchronizer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers and gates that it resets
   * - ``u_ingress_fifo_reset``
     - read side of ``u_ingress_fifo``
   * - ``u_lookup_reset``
     - ``u_lookup``
   * - ``u_cell_store_reset``
     - ``u_cell_store``
   * - ``u_queue_manager_reset``
     - ``u_queue_manager``
   * - ``u_multicast_reset``
     - ``u_multicast``
   * - ``u_fabric_tx_reset``
     - ``u_fabric_tx``
   * - ``u_axi_regs_reset``
     - core side of ``u_axi_regs``, including the flag that tells the ``aclk`` side that the core runs
   * - ``u_mbist_reset``
     - ``u_mbist``

We added the stages because one net from the synchronizer used to reach the
847 core registers that have a reset, and through one gate the test enables of
the core clock gates, all across the die. In the flow's final timing report of
the release database (eco-1), its paths to the gates were among the worst at
the slow corner, down to −4.6 ns through 15 levels of buffers. In synthesis of
this RTL the synchronizer drives only the eight stages, and the largest stage
net reaches 488 registers, in the register file. A single level of stages is
enough, because the net to the stages has eight loads and a whole cycle, while
a level per region in between would only delay the release by another cycle.

In the test modes the synchronizer outputs and the stage outputs are forced
released, so no register is held in reset while it shifts or captures. The
stage flops are ordinary flops that the scan step puts on the chains, and none
of them is a synchronizer stage. Synthesis keeps the eight flops apart
(``keep``), because they share every input and would otherwise be merged back
into one.

Every SRAM wrapper holds its macro idle while ``test_mode`` is high. Its
``idle_q`` register is set by ``test_mode`` itself rather than on a clock edge,
because the functional clocks may stop while an access is presented at the
macro, and the first scan clock edge would otherwise perform it. The register
is cleared by the first ``core_clk`` edge after ``test_mode`` falls. That edge
makes no SRAM access, and an access presented in its cycle is lost. The chip
applies a core reset after every test mode, which covers that edge.

The ingress FIFO is cleared when either side is in reset. Each side learns of the
other side's reset through a two-stage synchronized flag. The Gray pointers cross
through four stages, two more than the flag, so that the flag always arrives at
least one cycle before any pointer change caused by the same reset, even when
the flag's first stage misses an edge and a pointer bit's does not. On the flag,
a side stops, clears its own pointer and waits until the flag drops. The write
side then starts again only at the start of a cell, and the core abandons a cell
that it had begun and keeps its slot for the next one. Cells and line events
that arrive while the write side is stopped are lost without being counted.

The minimum length of each reset comes from that handshake. A reset must last
through the release of its own side (two synchronizer flops, and the stage in
the core), the flag's two stages in the other clock, the cycle in which the
other side clears its pointer, and the four stages through which that pointer
crosses back. Counted one after the other, which is on the safe side, that
gives:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cycles to cover
     - Time
     - Minimum assertion
   * - ``core_rst_n``
     - 3 core and 7 line
     - 115.7 ns
     - 16 core cycles (137.2 ns)
   * - ``line_rst_n``
     - 2 line and 7 core
     - 85.7 ns
     - 16 line cycles (205.8 ns)
   * - ``aresetn``
     - 2 ``aclk`` (no FIFO handshake)
     - 34.3 ns
     - 16 ``aclk`` cycles (274.3 ns)

The stage adds one core cycle (8.6 ns) to the core reset's sum and leaves
21.4 ns of margin, so the 16 cycles stand. All three clocks must be running.

After the core reset, and after each memory test, the lookup unit writes zero to
all 512 sets of the four ways, and the queue manager links all 256 slots into
the free list. Until both have finished (``STATUS.init_done``) the core takes no
word from the FIFO, makes no request and holds the table commands that arrive
in that time. The clear is needed because the core reset is asserted
asynchronously and can cut a table write short inside the address hold time of
the macro, which leaves a damaged entry at an unrelated index.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Domain
     - Function
   * - ``u_clock_reset``
     - ``ipp_clock_reset``
     - all
     - reset synchronizers
   * - ``u_lane_rx``
     - ``ipp_lane_rx``
     - line
     - input registers, four lane buffers of 8 x 9 bits, alignment on the marker
   * - ``u_delineate``
     - ``ipp_cell_delineate``
     - line
     - HEC delineation at four byte offsets, header correction, descrambler, realignment to 13 words
   * - ``u_ingress_fifo``
     - ``ipp_ingress_fifo``
     - line and core
     - 32 x 34 bit asynchronous FIFO with a two-word output stage, reset flags, event and status crossing
   * - ``u_lookup``
     - ``ipp_lookup``
     - core
     - FIFO read, slot allocation, payload writes, hash, lookup ways L0 to L3
   * - ``u_cell_store``
     - ``ipp_cell_store``
     - core
     - banks C0 to C3, arbitration of three ports
   * - ``u_queue_manager``
     - ``ipp_queue_manager``
     - core
     - link memory Q, four class lists and the free list
   * - ``u_multicast``
     - ``ipp_multicast``
     - core
     - enqueue port, copy lists M, recycling buffer, multicast cell counts
   * - ``u_fabric_tx``
     - ``ipp_fabric_tx``
     - core
     - cell time, request, grant, cell-store reads, slices
   * - ``u_axi_regs``
     - ``ipp_axi_regs``
     - aclk and core
     - AXI4-Lite slave, registers, counters, table commands
   * - ``u_mbist``
     - ``ipp_mbist``
     - core
     - quiesce and March C- over all ten SRAMs

Every SRAM stands behind a wrapper (``ipp_sram_512x64``, ``ipp_sram_256x16``)
that holds the macro, the read register at its pins, the memory-test compare,
and the register that keeps the macro idle in the test modes. A read presented
to a wrapper in cycle t is in its ``rdata`` register in cycle t + 2. Each wrapper's
macro is instance ``u_macro``, under these instances:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Wrapper instance
   * - L0 to L3
     - ``u_lookup/u_way0`` to ``u_lookup/u_way3``
   * - C0 to C3
     - ``u_cell_store/u_bank0`` to ``u_cell_store/u_bank3``
   * - M
     - ``u_multicast/u_copy_list``
   * - Q
     - ``u_queue_manager/u_link``

Every register bank with a load enable sits behind an ``ipp_clock_gate``, whose
test enable is ``scan_en``. A gate also stays open while the reset of its own
unit is asserted (the unit's stage in the core, the synchronizer output on the
line and ``aclk`` sides), so that every register with a reset sees a clock edge
during the reset, whatever state it started in. A few gates keep their clock
closed in reset, because their registers have no reset and another domain may
still read them: the two SRAM wrappers' read registers, the ingress FIFO's
entries, the AXI command fields and the AXI core read register.
Synchronizers are ``ipp_sync`` instances.

Cell flow
~~~~~~~~~

A cell arrives as 13 words: header, then 12 payload words. ``ipp_lookup`` takes
a slot from the free list at the first word, hashes the key to a set and reads
the four ways in the next cycle. The read data is registered at the macro pins,
and the compare and way select finish in the following cycle. Meanwhile the
payload goes into the cell store as six 64-bit words (words 1 to 6 of the slot).
Store word k holds line word 2k - 1 in bits [63:32] and line word 2k in bits
[31:0]. On a hit the lookup passes the slot, its entry and the arriving PT and
CLP bits to the enqueue port of ``ipp_multicast``, but only once the last payload
word has been written, so a cell that is cut short never reaches a queue. A
cell is cut short by a FIFO flush, and under ``hold`` as soon as its next word is
not in the FIFO. On a miss, or when a cell is cut short, the slot is kept and
used for the next cell, and the words of the cell that come later are discarded.
A cell whose first word finds no kept slot and ``free_valid`` low is dropped
whole without a lookup (``ev_no_slot``). An allocation read ends within a few
cycles, and the next first word comes at least 13 cycles after a take, so
``free_valid`` low at that point means that the free list is empty.

A multicast hit is counted in the generation sampled with its lookup read, by a
pulse two cycles after the compare (``mc_lookup``), and the count is given back
if the cell is then cut short (``mc_abandon``). ``ipp_multicast`` keeps the two
counts, which therefore cover every cell from its lookup until its last copy has
been sent.
The last cell to sample the old generation does so in the cycle of the
``CONTROL`` write that changes ``mc_gen``, and its count is in ``mc_count0`` or
``mc_count1`` seven cycles later. A read of ``MC_COUNT`` that follows that
write's response samples the counts at least 14 cycles after the write, because
the response passes the core acknowledge, ``ack_seen`` and ``bvalid`` on
``aclk``, and the next read waits for ``core_busy_seen`` to clear before it
reaches the core. Each count holds at most one cell per slot, so it never
exceeds 256 and its 9 bits cannot wrap.

The enqueue port serves the recycling buffer first and new arrivals second. For a
unicast cell it writes word 0 of the slot and links the slot into the list of
its class. For a multicast cell it reads the copy-list entry once, writes word 0
with the copy's header and metadata, and links the slot into the list of the
copy's class. The first copy writes all of word 0; a recycled copy writes it with
a mask that keeps PT, CLP and the generation. The enqueue is offered only after
the word-0 write has been accepted, so a queued slot always holds its header. A
new arrival is taken only when the recycling buffer is empty. Under ``hold`` the
enqueue port still takes arrivals and recycled copies, because they complete
cells that the lookup and the transmitter have begun, and the queue manager
accepts their enqueues. Only table commands wait.

Word 0 of a slot:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:36]
     - outgoing VPI and VCI of the queued copy
   * - [35:32]
     - PT and CLP of the arriving cell
   * - [31:26]
     - routing tag of the queued copy
   * - [25]
     - multicast flag
   * - [24:16]
     - index of the next copy-list entry
   * - [15]
     - last copy
   * - [14]
     - multicast generation
   * - [13:0]
     - zero

Word w of slot s lies in bank w mod 4 at address {s, w[2]}. Each bank does one
access per cycle. Transmit reads come first, then header writes, then payload
writes, which wait for a free cycle of their bank.

The queue manager keeps head, tail and head tag registers for four class lists
and head and tail registers for the free list, all in one 256 x 16 link memory
whose entry holds the next slot [7:0] and that slot's routing tag [13:8]. Because
the link entry carries the tag of the slot that it points at, the next head's
tag is known three cycles after a dequeue without reading the cell store. A
grant in cycle 13 is dequeued in cycle 14, so the next head is known in cycle
17, the cycle in which the next request is chosen.

Link memory access. Q has one port. An operation is chosen in one cycle and
presented to the macro from registers in the next, and a read's data is in the
wrapper's register two cycles after that. In each cycle at most one operation is
chosen, in this order of priority:

.. list-table::
   :header-rows: 1

   * - Operation
     - Access
     - Effect
   * - dequeue of class c (from a grant)
     - read Q[head c], unless head c = tail c
     - the class's head is unknown (``head_valid`` low) until the read returns, then head c and its tag come from the entry; with head c = tail c the list becomes empty without a read
   * - allocation (``free_take``)
     - read Q[free head], unless free head = free tail
     - ``free_valid`` is low from the cycle after the take until the read returns; the take itself is never refused
   * - enqueue of slot s with tag t to class c
     - write Q[tail c] = {t, s}, unless the list is empty
     - tail c = s; an empty list takes s as head and tail, with head tag t, without a write
   * - release of slot s
     - write Q[free tail] = s, unless the free list is empty
     - free tail = s; an empty free list takes s as head and tail

A lower operation waits while a higher one uses the port (its ready is low in
that cycle). The allocation is the exception. Its take is never refused, because
the lookup reads ``free_valid`` low as an empty free list, and only its read can
wait. The queue manager registers ``free_take``, because it comes from the far
side of the die, and chooses the read in the next cycle, or in the first later
cycle without a dequeue. Enqueue and release wait until the read has been
chosen. A read left behind enqueues could find the taken slot already queued
with another slot linked behind it, which rewrites the entry and loses the rest
of the free list. A dequeue's read is never delayed. A returning read's slot and
tag are passed to ``head_slot`` and ``head_tag`` (or ``free_slot``) in the cycle
in which they reach the wrapper's register, so the class's head is known again
three cycles after the dequeue. The transmitter dequeues in the cycle after the
grant, so after a grant in cycle 13 the head is known in cycle 17, the cycle in
which the next request is chosen, with no cycle to spare. The free head is known
again four cycles after a take, or five if a dequeue delays the read, which can
happen only once because dequeues are a cell time apart. ``deq_valid`` is given
only for a class whose ``head_valid`` is high. Where a dequeue, or an allocation
in the cycle after its take, empties a list in the same cycle as an enqueue or a
release to that list, the arriving slot becomes head and tail directly. A read
never sees a write that is still waiting, because an enqueue or release is
accepted only in the cycle in which its write is chosen, and the macro sees the
operations in that order. After reset and after each memory test, Q[i] = i + 1
is written for every slot, the free list runs from slot 0 to slot 255, and every
class list is empty.

``ipp_fabric_tx`` requests in cycle 0 of the cell time, following the class rule
of the interface document, and remembers the class and slot that it requested.
On a grant it dequeues that class, reads the seven words of the slot in cycles
g + 1 to g + 14 (one bank at a time, in order 0 to 6) and sends 14 words from the
slice registers from cycle g + 4. The read of word 0 is presented straight from
the registered grant, which keeps grant to first word at four cycles. After the
last word it returns the slot to the free list, or for a multicast copy that is
not the last, pushes the slot and the next copy index into the recycling buffer.
The slot of a multicast cell's last copy is released and its generation count
decremented. In cycle g + 15 the slot and its word-0 metadata move from the cell
registers to a return register, where they wait from cycle g + 18 until
``rel_ready`` or ``rec_space`` lets them go. No request is made in cycle 0 if a
return was still waiting in cycle 17, because the next cell could not leave the
cell registers and its grant would overwrite them. A return that waits does not
delay the slices.

Unit interfaces
---------------

Every core unit has ``clk``, ``rst_n`` (the released core reset), ``scan_en`` and,
where it holds SRAMs, ``test_mode`` and the memory-test bus. Handshakes are
valid and ready in the same cycle unless stated. Pulses are one cycle.

Memory-test bus (from ``ipp_mbist`` to every wrapper): ``bist_en``,
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``, ``bist_data`` (the
background bit), ``bist_compare``, ``bist_expect``. Each unit returns one
``bist_error`` bit per SRAM.

Quiesce: each core unit with a pipeline has an input ``hold`` and an output
``idle``. With ``hold`` high a unit starts no new work and finishes what it has
begun; ``idle`` is high when it has nothing in progress. The lookup cuts short a
cell whose next word is not in the FIFO instead of waiting for it, because the
lane data can pause without limit. ``restart`` is a pulse that returns the unit
to its state after reset, without resetting counters.

.. list-table:: ``ipp_lane_rx`` (line clock)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``lane_data[31:0]``, ``lane_valid[3:0]``, ``lane_mark[3:0]``
     - in
     - block ports, registered first
   * - ``word_valid``, ``word_data[31:0]``
     - out
     - aligned stream word, lane 0 in [31:24]
   * - ``aligned``
     - out
     - level
   * - ``align_error``
     - out
     - pulse per error

.. list-table:: ``ipp_cell_delineate`` (line clock)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``word_valid``, ``word_data[31:0]``
     - in
     - from ``ipp_lane_rx``
   * - ``cell_valid``, ``cell_data[31:0]``, ``cell_start``, ``cell_end``
     - out
     - words of good cells found in SYNC, 13 per cell, descrambled
   * - ``state[1:0]``
     - out
     - 0 HUNT, 1 PRESYNC, 2 SYNC
   * - ``ev_cell``, ``ev_hec_corrected``, ``ev_hec_discard``, ``ev_idle``, ``ev_sync_loss``
     - out
     - pulses

.. list-table:: ``ipp_ingress_fifo``
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``wr_clk``, ``wr_rst_n``
     - in
     - line clock and released line reset
   * - ``wr_valid``, ``wr_data[31:0]``, ``wr_start``, ``wr_end``
     - in
     - cell words from delineation
   * - ``wr_events[5:0]``, ``wr_status[2:0]``
     - in
     - line events (cell, corrected, HEC discard, idle, sync loss, align error) and status (aligned, state). An event never repeats in the next line cycle, because each crosses as a toggle.
   * - ``rd_clk``, ``rd_rst_n``
     - in
     - core clock and released core reset
   * - ``rd_valid``, ``rd_data[31:0]``, ``rd_start``, ``rd_end``
     - out
     - head word
   * - ``rd_ready``
     - in
     - pop the head word
   * - ``rd_flush``
     - out
     - the line side is, or has just been, in reset: abandon the cell in progress. ``rd_valid`` is low while it is high.
   * - ``rd_events[6:0]``, ``rd_status[2:0]``
     - out
     - the line events as core pulses, with the FIFO drop as bit 6, and the status synchronized

.. list-table:: ``ipp_lookup`` (core)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``fifo_valid``, ``fifo_data[31:0]``, ``fifo_start``, ``fifo_end``, ``fifo_flush``
     - in
     - FIFO head
   * - ``fifo_ready``
     - out
     - pop
   * - ``free_valid``, ``free_slot[7:0]``
     - in
     - head of the free list
   * - ``free_take``
     - out
     - the free-list head has been taken
   * - ``cs_wr_valid``, ``cs_wr_slot[7:0]``, ``cs_wr_word[2:0]``, ``cs_wr_data[63:0]``
     - out
     - payload write
   * - ``cs_wr_ready``
     - in
     - payload write accepted
   * - ``arr_valid``, ``arr_slot[7:0]``, ``arr_entry[34:0]``, ``arr_ptclp[3:0]``, ``arr_gen``
     - out
     - new arrival: entry bits [34:0] (outgoing field, tag, multicast flag), header bits, generation
   * - ``arr_ready``
     - in
     - arrival accepted
   * - ``mc_gen``
     - in
     - ``CONTROL.mc_gen``, sampled with the lookup read
   * - ``mc_lookup``, ``mc_abandon``, ``mc_cell_gen``
     - out
     - pulses for a multicast hit that has been counted and for a counted cell that has been cut short, with the generation of either
   * - ``tbl_req``, ``tbl_write``, ``tbl_sel[2:0]``, ``tbl_index[8:0]``, ``tbl_wdata[63:0]``
     - in
     - table command, held until done; this unit serves ``tbl_sel`` 0 to 3
   * - ``tbl_done``, ``tbl_rdata[63:0]``
     - out
     - pulse, and the entry read (0 when not this unit's)
   * - ``init_done``
     - out
     - the ways have been cleared
   * - ``ev_miss``, ``ev_no_slot``
     - out
     - pulses

.. list-table:: ``ipp_cell_store`` (core)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``in_valid``, ``in_slot[7:0]``, ``in_word[2:0]``, ``in_data[63:0]``, ``in_ready``
     - in, out
     - payload write port
   * - ``hd_valid``, ``hd_slot[7:0]``, ``hd_data[63:0]``, ``hd_mask[63:0]``, ``hd_ready``
     - in, out
     - word-0 write port
   * - ``rd_valid``, ``rd_slot[7:0]``, ``rd_word[2:0]``
     - in
     - transmit read, never refused
   * - ``rd_data[63:0]``
     - out
     - data of the read presented two cycles before

.. list-table:: ``ipp_queue_manager`` (core)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``free_valid``, ``free_slot[7:0]``, ``free_take``
     - out, out, in
     - free-list head
   * - ``rel_valid``, ``rel_slot[7:0]``, ``rel_ready``
     - in, in, out
     - slot returned to the free list
   * - ``enq_valid``, ``enq_slot[7:0]``, ``enq_tag[5:0]``, ``enq_ready``
     - in, in, in, out
     - link a slot to the tail of class ``enq_tag[5:4]``
   * - ``deq_valid``, ``deq_class[1:0]``
     - in
     - remove the head of a non-empty class, never refused
   * - ``head_valid[3:0]``, ``head_slot[31:0]``, ``head_tag[23:0]``
     - out
     - per class: not empty and head known, head slot, head tag
   * - ``init_done``
     - out
     - free list built

.. list-table:: ``ipp_multicast`` (core)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``arr_*``
     - in, out
     - new arrivals from ``ipp_lookup``
   * - ``mc_lookup``, ``mc_abandon``, ``mc_cell_gen``
     - in
     - count events from ``ipp_lookup``
   * - ``rec_valid``, ``rec_slot[7:0]``, ``rec_copy[8:0]``
     - in
     - a copy has been sent: queue the next copy of this slot
   * - ``rec_space``
     - out
     - the recycling buffer has a free entry
   * - ``mc_release``, ``mc_release_gen``
     - in
     - the last copy of a multicast cell has been sent
   * - ``hd_*``
     - out, in
     - word-0 write to the cell store
   * - ``enq_*``
     - out, in
     - to the queue manager
   * - ``tbl_*``
     - in, out
     - table command for ``tbl_sel`` 4
   * - ``mc_count0[8:0]``, ``mc_count1[8:0]``
     - out
     - multicast cells counted, per generation

``RECYCLE_DEPTH`` (16 to 64) sets the recycling buffer's depth.

.. list-table:: ``ipp_fabric_tx`` (core)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``fab_grant``; ``fab_req``, ``fab_req_tag[5:0]``, ``fab_slice[31:0]``, ``fab_soc[3:0]``
     - in; out
     - block ports
   * - ``head_*``, ``deq_*``
     - in, out
     - queue manager
   * - ``rd_*``
     - out, in
     - cell-store reads
   * - ``rel_*``, ``rec_*``, ``rec_space``, ``mc_release``, ``mc_release_gen``
     - out, in
     - slot return and recycling
   * - ``init_done``
     - in
     - start of the cell time
   * - ``ev_tx_cell``, ``ev_req_lapsed``, ``ev_grant_ignored``
     - out
     - pulses

.. list-table:: ``ipp_axi_regs``
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``aclk``, ``axi_rst_n``, ``axi_*``, ``irq``
     - in, out
     - AXI slave on ``aclk``
   * - ``clk``, ``rst_n``
     - in
     - core clock and released core reset
   * - ``tbl_*``
     - out, in
     - table command bus to lookup and multicast
   * - ``mc_gen``, ``mbist_request``
     - out
     - ``CONTROL`` bits, the second a pulse
   * - ``init_done``, ``line_status[2:0]``, ``mbist_busy``, ``mbist_done``, ``mbist_fail``, ``mc_count0``, ``mc_count1``
     - in
     - status
   * - ``events[11:0]``
     - in
     - core pulses: [0] cell, [1] corrected, [2] HEC discard, [3] idle, [4] sync loss, [5] align error, [6] FIFO drop, [7] miss, [8] no slot, [9] tx cell, [10] request lapsed, [11] grant ignored

.. list-table:: ``ipp_mbist`` (core)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``mbist_request``, ``mbist_start``
     - in
     - register pulse, raw pin (synchronized here, rising edge)
   * - ``hold``, ``idle``
     - out, in
     - quiesce all units, all units idle
   * - ``restart``
     - out
     - pulse at the end of the test
   * - ``bist_*``
     - out
     - memory-test bus
   * - ``bist_error[9:0]``
     - in
     - from the ten wrappers
   * - ``busy``, ``done``, ``fail``
     - out
     - status, also the ``mbist_done`` and ``mbist_fail`` ports

Memory test
-----------

The test runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up
r0) over addresses 0 to 511 of all ten macros at once, with a solid background.
The 256 x 16 macro ignores addresses 256 to 511. A read's compare is made two
cycles after the read, in the wrapper. ``bist_compare`` and ``bist_expect`` leave
``ipp_mbist`` one cycle after the read, and each wrapper registers them once more
next to its compare, because a single register feeding the compares of all ten
wrappers across the die did not meet the core period. ``A_MEN`` of every macro
is low for at least one cycle before ``A_BIST_EN`` rises and after it falls,
because the macros forbid an access next to that change.

The sequence, counted in core cycles from a ``mbist_request`` pulse in cycle 0,
goes as follows. ``hold`` rises in cycle 2. Once the combined ``idle`` has been
high for four consecutive cycles, ``bist_en`` rises with ``bist_men`` still low
(cycle 6 when the datapath is already idle), and the 5,120 operations follow in
consecutive cycles from the next one. ``bist_en`` stays high for two cycles after
the last operation, which covers the last compare, and the datapath's ``A_MEN``
stays low as long as ``hold`` is high. In the cycle after ``bist_en`` falls,
``restart`` is pulsed with ``hold`` still high, and in the cycle after that
``hold`` and ``busy`` fall and ``done`` rises, with ``fail`` set if any
``bist_error`` was seen. A unit may start its post-reset work in the cycle after
``restart``. With an idle datapath, ``done`` rises in cycle 5,131 (44 us).
