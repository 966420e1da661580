Catfish-IPP interface
=====================

This document gives everything that can be seen at the ports and registers of
the ``ipp`` block, fully enough to build a bench from. Times are in cycles of the
clock named for each interface. Byte order on every 32-bit word inside the block
and at the fabric is network order: the first byte of the line stream is in bits
[31:24].

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 116.64 MHz (8.5734 ns) core clock
   * - ``line_clk``
     - in
     - 77.76 MHz (12.8601 ns) recovered receive clock, asynchronous to ``core_clk``
   * - ``aclk``
     - in
     - 58.32 MHz, ``core_clk`` divided by two, rising 0 to 0.5 ns after a rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``line_rst_n``
     - in
     - line reset, active low, asserted asynchronously
   * - ``aresetn``
     - in
     - AXI reset, active low, asserted asynchronously

Each reset is released inside the block through a two-flop synchronizer of its
own clock. The core reset then passes one more ``core_clk`` flop in each core
unit, so the core logic leaves reset on the third rising edge of ``core_clk``
after ``core_rst_n`` rises (the fourth if the synchronizer misses the first),
and acts on the edge after that. The line and AXI logic leave reset on the
second edge of their own clock. The minimum assertion of each reset, with all
three clocks running, is 16 cycles of its own clock. This covers the release
(3 cycles for the core, 2 for the others), the flag that tells the other side
of the ingress FIFO (2 cycles of the other clock), the clearing of that side's
pointer (1 cycle) and its four-stage pointer synchronizer, with margin.

A reset may be asserted while clocks are stopped, and its 16 cycles count only
while all three clocks run. A core reset while ``line_clk`` is stopped needs
``line_rst_n`` asserted as well, from no later than the assertion of
``core_rst_n`` until at least 16 line cycles after ``line_clk`` runs again.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``line_rst_n``
     - Lane alignment and cell delineation return to their start (unaligned, HUNT)
       and the ingress FIFO is emptied. The core side abandons a cell that it has
       begun to read and reuses its slot. Cells already stored and queued are
       kept and sent. Lane bytes are ignored while the reset is asserted, and
       the events of bytes that reached the pins within 13 line cycles before
       the assertion, lane skew included, may be lost uncounted. After the
       release the FIFO accepts data only from the start of a cell.
   * - ``core_rst_n``
     - Every queue is emptied and every stored cell is lost. All counters and
       registers return to their reset values. The ingress FIFO is emptied and
       the line side drops the cell that it is writing, then starts again at the
       next cell. After the release the block clears all four lookup ways (512
       cycles) and rebuilds the free list, and accepts no cell, table command or
       fabric grant until ``STATUS.init_done`` is 1 (a grant in that time is
       counted in ``CNT_GRANT_IGN``). Software must then load the lookup table
       and the copy lists again. The AXI slave sees the reset two
       ``aclk`` cycles after ``core_rst_n`` falls. A transfer that it has
       accepted and not yet answered is then answered with SLVERR, and a read
       returns 0. A response that became valid within those two cycles stays
       OKAY and shows the state before the reset. A transfer can still be
       accepted in those two cycles, and it is answered with SLVERR. After that
       no AXI transfer is accepted until the core reset has ended.
   * - ``aresetn``
     - The AXI slave drops every transfer in progress and returns to idle, with
       every READY and VALID output low while the reset is asserted. A write
       whose handshake came at least one ``aclk`` cycle before ``aresetn``
       falls is carried out, a table command to its end, without a response.
       One cut within that cycle may or may not be. After the release the slave
       takes no transfer until a table command still in the core has
       completed. Registers and counters, which are in the core domain, keep
       their values.

Line interface (west edge, ``line_clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lane_data[31:0]``
     - in
     - lane i carries one byte on bits [8i+7:8i]
   * - ``lane_valid[3:0]``
     - in
     - lane i carries a byte in this cycle
   * - ``lane_mark[3:0]``
     - in
     - the byte on lane i is an alignment marker byte

The deframers stripe the cell stream over the four lanes. Byte 4k+i of the stream
is carried on lane i, so a source word holds stream bytes 4k to 4k+3 in lane order.
A source sends each word on all four lanes in the same cycle, with the same
``lane_valid``, but each lane reaches the block with its own delay of 0 to 6
line clocks. The source sets ``lane_mark`` on all four lanes of one word from time
to time (the period is free, at least 16 words apart). The marked bytes carry
ordinary stream data.

Lane alignment works as follows. While unaligned, each lane discards bytes until
it holds a marked byte, and the block is aligned once all four lanes hold a
marked byte at their heads. From then on a word is passed on whenever all four
lanes hold a byte. A word whose four bytes do not agree in their marker flags, or
a lane buffer overflow, is an alignment error: the error is counted
(``CNT_ALIGN_ERR``) and alignment starts again. On an error the four lane
buffers are emptied, the word in question is lost, and each lane waits for its
next marked byte. Cell delineation is not reset by an alignment error. A skew of
up to 6 line clocks is always absorbed. When every cycle carries a byte, a skew
of 8 or more overflows a lane buffer and never aligns. With gaps in the stream
such a skew can align for a while and fail again.

Cell delineation
~~~~~~~~~~~~~~~~

Cells are 53 bytes: four header bytes, the HEC byte and 48 payload bytes, in NNI
format (VPI 12 bits, VCI 16 bits, PT 3 bits, CLP 1 bit). Delineation follows
ITU-T I.432.1, section "Cell delineation algorithm", with ALPHA = 7 and DELTA = 6:

* HUNT: every byte position is checked. A correct HEC moves to PRESYNC at that
  position. The first position of a word (lowest byte offset) wins. After a
  return to HUNT, the search starts with the headers that begin in the word
  holding the failed HEC byte, so the failed position is not checked again.
* PRESYNC: DELTA = 6 consecutive correct HECs at the expected positions, after
  the one found in HUNT, move to SYNC; an incorrect HEC returns to HUNT. The cell
  whose HEC completes PRESYNC is not passed on, so the first cell passed is the
  eighth counted from the one found in HUNT.
* SYNC: ALPHA = 7 consecutive incorrect HECs return to HUNT, which is counted as
  a loss of delineation (``CNT_SYNC_LOSS``) and raises ``IRQ_STATUS.sync_loss``.

The HEC is the CRC-8 of the four header bytes (generator x^8 + x^2 + x + 1) with
0x55 added. In SYNC, the receiver is in correction mode after a correct HEC: a
single-bit error anywhere in the five header bytes, the HEC byte included, is
corrected, the cell is kept and counted (``CNT_HEC_CORR``), and the receiver
changes to detection mode. In detection mode
and for any multi-bit error, a cell with an incorrect HEC is discarded and counted
(``CNT_HEC_DISC``). Any incorrect HEC in correction mode, corrected or not,
changes to detection mode, and a correct HEC returns to correction mode. A
corrected header still counts as an incorrect HEC towards ALPHA, and its cell
is counted in ``CNT_RX_CELLS`` like any other.

The 48-byte payload of every cell is descrambled with the self-synchronizing
x^43 + 1 descrambler of I.432.1: output bit n is input bit n added to input bit
n-43, counted over payload bits only, in transmission order (bit 7 of each byte
first), across cell boundaries. The descrambler runs in PRESYNC and SYNC over
every cell, including those discarded afterwards.

Only cells found in SYNC are passed on. Cells whose VPI and VCI are both zero
(idle, unassigned and invalid cells) are discarded and counted (``CNT_IDLE``).
A cell with a good header is counted (``CNT_RX_CELLS``) and written to the
ingress FIFO if 13 entries are free there when its first word arrives; otherwise
it is dropped whole and counted (``CNT_FIFO_DROP``).

At the full offered rate, every line clock carries a valid word, and one cell is
accepted every 13.25 line clocks.

Fabric interface (east edge, ``core_clk``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fab_req``
     - out
     - one-cycle request, only in cycle 0 of a cell time
   * - ``fab_req_tag[5:0]``
     - out
     - routing tag of the requested cell, valid with ``fab_req`` (0 otherwise)
   * - ``fab_grant``
     - in
     - one-cycle grant
   * - ``fab_slice[31:0]``
     - out
     - plane p carries byte p of each cell word on bits [8p+7:8p]
   * - ``fab_soc[3:0]``
     - out
     - start of cell, one bit per plane, high with the first word

All outputs are driven from registers. The block keeps a free-running cell time
of 18 core cycles, numbered 0 to 17, that starts at 0 in the first cycle in which
``STATUS.init_done`` is 1.

Requests. In cycle 0 of each cell time, if a cell is queued, the transmitter
can accept a grant, the recycling buffer has a free entry and no memory test is
pending, ``fab_req`` is 1 for one cycle with the tag of the head cell of one
class. The routing tag holds the class in bits [5:4] (class 0 is served first)
and the egress port in bits [3:0]. The class is chosen as follows. Search the
classes from a start class upwards, wrapping after class 3, and take the first
that is not empty. The start class is 0 after reset and after each granted
request. After a request for class c lapses, the start class becomes c + 1
(modulo 4), so a class whose head is blocked cannot hold back the others. A
cell time without a request leaves the start class as it is.

Grants. The fabric answers a request with a one-cycle ``fab_grant`` in cycles 10
to 13 of the same cell time (10 to 13 cycles after ``fab_req``), or not at all.
An ungranted request lapses at the end of cycle 13 and is counted
(``CNT_REQ_LAPSED``). A grant in any other cycle, a grant with no request
outstanding and a second grant for one request are counted (``CNT_GRANT_IGN``)
and have no other effect.

Cells. The requested cell is the one sent on its grant, even if a cell of a
better class has arrived since. With ``fab_grant`` high in cycle g, the cell's 14
words are on ``fab_slice`` in cycles g + 4 to g + 17, and ``fab_soc`` is 4'b1111 in
cycle g + 4 only. Outside a cell, ``fab_slice`` and ``fab_soc`` are 0. Each word
is on ``fab_slice`` as it stands, so bits [31:24] (plane 3) carry its first byte
in network order and bits [7:0] (plane 0) its last. The words are:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - internal header: bits [31:26] routing tag, [25] multicast flag, [24:23] class, [22:0] zero
   * - 1
     - outgoing ATM header without HEC: outgoing VPI [31:20], VCI [19:4], PT and CLP [3:0] of the arriving cell
   * - 2 to 13
     - the 48 payload bytes, in order

With a backlog and every request granted, one cell is sent every cell time.
Cells of one connection leave in the order in which they arrived as long as the
class in its routing tag stays the same. After a table write that moves a
connection to another class, its cells still queued in the old class can leave
after later ones. A multicast cell is sent once per entry of its copy list, in
the order of the list; copy k+1 is queued only after copy k has been sent.

AXI4-Lite slave (south edge, ``aclk``)
--------------------------------------

``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[15:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]`` and ``irq`` follow the AXI4-Lite protocol. The slave takes one
transfer at a time. It waits for both the write address and the write data, and
when a write and a read are both ready in the same cycle, the write is taken
first. Address bits [1:0] are ignored. Writes apply ``axi_wstrb`` byte by byte.
An address outside the map reads 0 and ignores writes, with OKAY. ``irq`` is a
level, high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1. It is registered
on ``aclk``, and the response to a write of either register comes after ``irq``
shows its effect.

A write to ``TABLE_CMD`` is answered only when the table access has completed, so
the response means that the entry has been written, or that ``TABLE_DATA_LO`` and
``TABLE_DATA_HI`` hold the entry that was read. Before ``STATUS.init_done`` is 1
the command waits. A command to a lookup way or the copy list that is written
while a memory test is pending or running waits for the end of the test, and
one to a lookup way also for the clear after it. With an idle datapath its
response comes at most 5,651 core cycles (48.4 µs) after ``mbist_done`` falls
at the start of the test, and the slave takes no other transfer meanwhile. A
write that leaves bits [1:0] at 0, or does not enable byte 0 in ``axi_wstrb``,
starts no command and is answered at once.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1A7F_0100
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``mbist_start`` (write 1 to start the memory test, reads 0); [1] ``mc_gen``, the generation given to new multicast cells
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``init_done``; [1] ``lanes_aligned``; [3:2] ``delineation`` (0 HUNT, 1 PRESYNC, 2 SYNC); [4] ``mbist_busy``; [5] ``mbist_done``; [6] ``mbist_fail``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``mbist_done``; [1] ``sync_loss``; [2] ``align_error``; [3] ``cell_drop`` (any of ``CNT_FIFO_DROP``, ``CNT_NO_SLOT``)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits as ``IRQ_STATUS``
   * - 0x020
     - ``TABLE_ADDR``
     - RW
     - 0
     - [8:0] entry index; [11:9] table: 0 to 3 lookup way 0 to 3, 4 copy list; 5 to 7 select no table, where a write changes nothing and a read returns 0
   * - 0x024
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - entry bits [31:0]
   * - 0x028
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - entry bits [63:32]
   * - 0x02C
     - ``TABLE_CMD``
     - WO
     - 0
     - [0] write the entry from the data registers; [1] read the entry into the data registers. Writing both bits does the write. Reads 0.
   * - 0x030
     - ``MC_COUNT``
     - RO
     - 0
     - [8:0] multicast cells of generation 0; [24:16] of generation 1. A cell counts in the generation that its lookup read sampled, from that read until its last copy has been sent or the cell is abandoned. A read that follows the response to the ``CONTROL`` write that changed ``mc_gen`` includes every cell of the old generation.
   * - 0x100
     - ``CNT_RX_CELLS``
     - RO
     - 0
     - cells with a good header found in SYNC, idle cells not included
   * - 0x104
     - ``CNT_HEC_CORR``
     - RO
     - 0
     - cells whose header was corrected
   * - 0x108
     - ``CNT_HEC_DISC``
     - RO
     - 0
     - cells discarded for an incorrect HEC in SYNC
   * - 0x10C
     - ``CNT_IDLE``
     - RO
     - 0
     - cells discarded for VPI and VCI zero
   * - 0x110
     - ``CNT_FIFO_DROP``
     - RO
     - 0
     - cells dropped because the ingress FIFO was full
   * - 0x114
     - ``CNT_MISS``
     - RO
     - 0
     - cells discarded because no lookup entry matched
   * - 0x118
     - ``CNT_NO_SLOT``
     - RO
     - 0
     - cells dropped because the cell store was full
   * - 0x11C
     - ``CNT_TX_CELLS``
     - RO
     - 0
     - cells sent to the fabric, each multicast copy counted
   * - 0x120
     - ``CNT_REQ_LAPSED``
     - RO
     - 0
     - requests that lapsed without a grant
   * - 0x124
     - ``CNT_GRANT_IGN``
     - RO
     - 0
     - grants ignored
   * - 0x128
     - ``CNT_ALIGN_ERR``
     - RO
     - 0
     - lane alignment errors
   * - 0x12C
     - ``CNT_SYNC_LOSS``
     - RO
     - 0
     - losses of cell delineation

Bits not listed read 0, and writes to them are ignored.

Counters are 32 bits, wrap round, count in the core domain and are cleared only
by the core reset. Events of the line domain reach them a few core cycles late.

Lookup entry (tables 0 to 3):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - valid
   * - [62:35]
     - key: arriving VPI [62:51], VCI [50:35]
   * - [34:7]
     - outgoing VPI [34:23], VCI [22:7]; for a multicast entry, bits [15:7] are the index of the first copy-list entry
   * - [6:1]
     - routing tag
   * - [0]
     - multicast flag

The set of a key is the exclusive OR of its bits [8:0], [17:9], [26:18] and bit
27 (in bit 0 of the result), where the key is VPI followed by VCI (VCI in bits
[15:0]). A cell is looked up in the four ways of its set; the first valid way,
counting from way 0, whose key matches is used. A miss discards the cell. A
cell that finds no free slot (the free list empty and no slot kept from a
missed or abandoned cell) is dropped without a lookup and counted in
``CNT_NO_SLOT`` only.

Copy-list entry (table 4):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:36]
     - outgoing VPI [63:52], VCI [51:36] of this copy
   * - [35:30]
     - routing tag of this copy
   * - [29:21]
     - index of the next entry
   * - [20]
     - last: this copy is the last of the list
   * - [19:0]
     - not used, stored as written

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - AXI table write and a cell's lookup on one entry
     - A cell uses the entry as it was when its lookup read was made. The table write waits for a cycle with no lookup read, and its response comes after the write. A cell whose lookup read follows the response sees the new entry.
   * - AXI table write to a copy-list entry that a queued cell will use
     - Not allowed. Software builds a new list, points the lookup entry at it, toggles ``CONTROL.mc_gen``, and frees the old entries only once the old generation's ``MC_COUNT`` field has read 0.
   * - Enqueue and dequeue on one list
     - Both take effect. An enqueue to an empty list and a dequeue of the same list in one cycle cannot happen, because a request is made only for a list that is not empty.
   * - A grant and a lapsing request
     - A grant in cycle 13 is taken. A grant from cycle 14 on is ignored and counted; the request is counted as lapsed.
   * - Recycled copy and new arrival at the enqueue port
     - The recycled copy is queued first.
   * - A reset and a transfer between clocks
     - See the resets above. No cell is ever sent twice or mixed with another, and every slot returns to the free list.
   * - AXI write and read in the same cycle
     - The write is taken first.
   * - An ``IRQ_STATUS`` event and a write of 1 to its bit in the same cycle
     - The bit stays set.
   * - A memory test start, from ``CONTROL.mbist_start`` or the ``mbist_start`` pin, while a test runs
     - The start is ignored.

Test and memory test (south edge)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in the scan modes. Every SRAM is idle from the moment it rises, before any clock edge, until the first ``core_clk`` edge after it falls, which makes no SRAM access.
   * - ``scan_en``
     - in
     - 1 in scan shift
   * - ``scan_clk[3:0]``
     - in
     - shift clock of group g, 25 MHz, rising 10 g ns after group 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - chain c belongs to group c / 2
   * - ``mbist_start``
     - in
     - A rising edge starts the memory test. The pin is synchronized to ``core_clk`` and must stay high for at least two ``core_clk`` cycles, and low for at least two before the next rising edge. A pin that is already high when the core reset ends starts nothing.
   * - ``mbist_done``, ``mbist_fail``
     - out
     - levels, as ``STATUS.mbist_done`` and ``STATUS.mbist_fail``

Modes are ``func`` (``test_mode`` 0, ``scan_en`` 0), ``shift`` (both 1) and
``capture`` (``test_mode`` 1, ``scan_en`` 0). In both test modes every SRAM is idle
and the internal resets are released. Modes change only with all clocks stopped.

The memory test waits until the datapath is idle: no new cell is taken from the
ingress FIFO, no new request is made, and a granted cell is sent to the end. A
request made before the test was asked for is still served if its grant comes in
the window. A cell that the core has begun to read is finished only while its
next word is already in the ingress FIFO, and is abandoned, as on a line reset,
in the first cycle in which that word is missing. At line rate this is usually
within a few cycles. The words of it that come later are discarded like any
word outside a cell, so a pause of the lanes never holds the test back.
``mbist_done`` and ``mbist_fail`` fall when a test starts. It then runs March C-
over all ten SRAMs together and sets ``mbist_done``, with ``mbist_fail`` if any
read differed. Afterwards the datapath starts again as after
a core reset: the queues are empty, the free list is rebuilt and every lookup
entry reads as invalid. March C- ends on zeros, so every copy-list entry reads 0
too, and ``MC_COUNT`` reads 0 because no cell is held. Counters and
registers keep their values.

``STATUS.init_done`` stays 1 during the test and is 0 during the clear after it,
and the cell time and the start class then start again as after a core reset.
