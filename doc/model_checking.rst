Model checking of the queues and the fabric protocol
====================================================

The queue manager, the recycling buffer and the request and grant protocol were
checked in Murphi before their RTL was written, and again after the queue
manager's link memory port was registered for timing. There are two models in
``model/``. The message model (``queue_protocol.m``) follows slots between the
units one transfer at a time, with the fabric free to grant in the window,
outside it, twice or never. The pipeline model (``link_pipeline.m``) runs the
link memory of the queue manager cycle by cycle, with its port registers, its
read pipeline and the head, tail, head-tag and list registers. ``make model``
generates both checkers with rumur, compiles them with ``-O2 -mcx16`` and runs
them on two threads. A run that reports an error or takes more than five minutes
fails. Outputs are in ``build/egress/model/``.

Message model
-------------

The model holds the free list, the four places a slot can be on its way in (the
lookup, the arrival register of the enqueue port, the recycling buffer and the
class lists) and the two places it can be on its way out (the transmitter's cell
registers and its return register). Word 0 of each slot is a record of the
connection, the copy index, the class and the egress port, and it is undefined
while the slot is free.

The enqueue port takes the recycling buffer first, and an arrival only when the
buffer is empty. A unicast connection goes to its own class. The multicast
connection has a list of two copies, the first to the lowest class and the
second to class 0, so its second copy overtakes queued cells of the first.

The cell time is cut into six phases: cycles 1 to 9, each of the four cycles of
the grant window (10 to 13), and cycles 14 to 17. The rule for cycle 0 makes the
request by the class rule of the interface document, if a cell is queued, the
recycling buffer has room and no return is waiting. A grant is a rule that can
fire in any phase. In the window with a request outstanding it dequeues the
requested class, otherwise it changes nothing. A request still outstanding at
the end of the window lapses and moves the start class on. A cell granted in one
cell time leaves its cell registers for the return register before the next
window opens (cycle g + 15), unless the return register is still full.
Everything else interleaves freely with the phases, so the model allows any
delay in the enqueue port and in the queue manager's ready signals.

The request is chosen from the heads that ``head_valid`` shows in cycle 17. A
grant in cycle g dequeues in cycle g + 1, and if the class still holds a cell,
its next head is unknown until cycle g + 4. The cycle-0 rule picks among the
known heads, as the transmitter does, and the checker reports an error if that
choice differs from the class rule applied to every queued cell. The two delays
are the constants ``DEQ_DELAY`` (1) and ``HEAD_LATENCY`` (3), and the pipeline
model checks the second.

Pipeline model
--------------

One rule firing is one clock edge. The rule takes a dequeue and a take of the
free head as parameters, and serves the enqueue and release that the producers
have raised and hold until accepted. A dequeue is given only for a class whose
``head_valid`` is high, and never in two cycles running. A take is given while
``free_valid`` is high. An enqueue carries a slot that the lookup has taken or
one that the transmitter has sent, which is how a recycled copy comes back, and
a release carries a sent slot.

The model keeps the queue manager's timing. In each cycle it chooses one
operation by the priority and bypasses of the specification, section "Link
memory access", and nothing else, and places it in the port registers. The
macro performs it at the next edge. A read's entry then spends a cycle at the
macro output and a cycle in the wrapper register. From there it is passed
straight to ``head_slot``, ``head_tag`` and the list's flags (or to
``free_slot``), and it is loaded into the registers at the end of that cycle.
``free_take`` is registered, so the allocation read is chosen in the cycle after
the take, or in the next cycle without a dequeue, and enqueue and release wait
until then. The free list build writes Q[i] = i + 1 through the port registers,
one slot a cycle, before ``init_done`` rises.

The queue manager does not compare head and tail. It keeps a flag per list that
is set while the list holds two slots or more, and the model decides with those
flags as the RTL does. The invariants check them against the reference lists.

A reference list per class and for the free list is kept beside the registers.
A link entry is undefined once it has been read, or once its slot leaves a list
without a read, so a second read of it is an error by itself. A write that is
still in the port registers counts as done for the invariants. Slots are a
scalarset in both models, so states that differ only in slot numbers are
counted once.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - every slot is in exactly one place, and a free slot holds no cell
     - every slot is free, taken, queued or sent, and in the reference list that says so, and the registers, flags and link entries chain exactly the reference lists
   * - data
     - the requested tag is the tag in the head slot's word 0, and the grant dequeues the requested slot
     - every head that ``head_valid`` shows, including one passed from the read register, is the reference head with its own tag, every link entry in a list names the next slot and its tag, and the head that ``free_valid`` shows is the reference free head
   * - order
     - no cell overtakes an earlier cell of its connection for the same copy, and copies are sent in list order
     - lists are first in, first out
   * - timing
     - the request in cycle 0 names the head that the class rule picks from all queued cells
     - at most one operation is chosen per cycle, a dequeued head is known three cycles after the dequeue, and the free head is known again at most five cycles after a take
   * - deadlock
     - from every state, a state with all slots free can be reached (rumur liveness)
     - from every state, a state with all slots free can be reached
   * - multicast count
     - equals the number of multicast slots from the lookup to the release of the last copy
     - none

Sizes
-----

The sizes are the smallest at which the requests of the specification's
meeting table collide.

The message model needs three slots, two classes, a recycling buffer of one
entry and two copies. Two classes are the least for the class rotation after a
lapse. With a one-entry buffer, one copy can sit in the buffer while a second
waits in the return register and a third slot is requested and granted, which
is the collision that decided the return register (below). With two slots no
grant can meet a waiting return. The run at four slots, four classes and three
copies is made as well, as a wider check.

The pipeline model needs four slots and two classes with two tags each. A read
of the free list can only be overtaken by writes if, while one slot is being
taken, a class list holds another slot and a third is in the free list behind
the taken one, and a fourth slot is needed to make the port busy. Three slots
never produce that collision. With slots as plain numbers, four slots took
284 s (7,524,832 states), and the scalarset brought that down to the figure
below. Five slots took 288 s (4,093,572 states, no error) in a single run with
``NSLOT`` changed by hand. That is too close to the five-minute limit, so
``make model`` leaves it out.

Results
-------

Each figure is from ``make model`` on the committed models. States are counted
after symmetry reduction.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``queue_protocol``
     - 3 slots, 2 classes, buffer 1, 2 copies
     - 71,348
     - 1.5 s
     - no error
   * - ``queue_protocol_wide``
     - 4 slots, 4 classes, buffer 1, 3 copies
     - 1,134,032
     - 53.4 s
     - no error
   * - ``link_pipeline``
     - 4 slots, 2 classes, 4 tags
     - 476,194
     - 25.2 s
     - no error

Decisions and counterexamples
-----------------------------

Allocation read. The first version of the pipeline model, written before the
port registers, took the priority table literally. A take was accepted while
``free_valid`` was high, and its read waited until no other operation used the
port. At four slots the checker found this trace: slot 2 is taken in the cycle
of a dequeue, so its read waits, slot 2 is queued to an empty class and dequeued
again before the read is made, and the read then finds a stale entry. With a
slot linked behind slot 2 the entry is rewritten and the free list is lost.
Refusing the take (``free_valid`` low in a busy cycle) would make the lookup
drop cells while slots are free. The take is therefore never refused, and its
read goes ahead of enqueue and release and waits only for a dequeue. The
specification's paragraph on link memory access was changed to say so. The
registered take keeps that rule, and the checker still finds the stale read when
the allocation read is put behind enqueue and release.

Return register. The transmitter's cell registers hold the slot that is being
read. A copy whose return cannot go, because the recycling buffer is full or
``rel_ready`` is low, must leave them before the next grant. Without the rule
that no request is made while a return is waiting, the message model reaches
"grant while the cell registers are busy" at three slots: a copy waits in the
return register, the next copy is granted and finishes, and a third cell is
requested and granted. The specification's paragraph on the transmitter now
gives the return register and the rule.

Port registers. When the queue manager registered ``free_take`` and its port
for timing, we brought both models in line with it. Neither finds an error in
the queue manager's rules. The new timing leaves one case with no cycle to
spare. A dequeued head is known three cycles after the dequeue, and after a
grant in cycle 13 that is cycle 17, the cycle in which the next request is
chosen. With a latency of four cycles, or with the dequeue two cycles after the
grant, the message model finds this trace: two cells of class 0 are queued, the
first is granted in cycle 13, and in cycle 17 class 0 shows no head, so the
request misses the second cell. The free head is known again four cycles after a
take, or five when a dequeue delays its read. That is well inside the 13 cycles
between first words that the lookup relies on, so the message model can keep
the allocation as one step.

We also held the RTL against the specification's paragraph. The priority table
listed the allocation last, while the paragraph's text and the RTL choose its
read ahead of enqueue and release. The table now lists it second, and the
paragraph also gives the cycle-17 case and the free head's latency. The
description of the queue manager's registers just before that paragraph said
that the next head's tag is known two cycles after a dequeue. That held before
the port registers, and it now says three cycles. The RTL's two-or-more
flags stand in for the head and tail compare of the specification, and the
model checks that they agree. We found nothing else in the RTL that the
specification does not state, and nothing stated there that the RTL does not do.

Each check was seen to fail on a copy of a model with one rule changed. The
copies are not kept.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Property
     - Reported by the checker
   * - pipeline
     - returning read not passed straight to ``head_valid`` and ``head_slot``
     - timing
     - assertion "dequeued head not known three cycles after the dequeue"
   * - pipeline
     - head tag of a returning read taken from the head tag register
     - data
     - assertion "head tag is not the head slot's tag"
   * - pipeline
     - enqueue while the head is unknown treated as an enqueue to an empty list
     - order
     - invariant "class lists" (the new slot becomes head ahead of older ones)
   * - pipeline
     - two-or-more flag not passed through in the return cycle
     - ownership
     - invariant "class lists" (a dequeue marks the list empty with a slot in it)
   * - pipeline
     - release in the cycle after a take of the last free slot ignores the take
     - ownership
     - invariant "free list"
   * - pipeline
     - release waits for ``free_valid``
     - deadlock
     - liveness "every cell leaves"
   * - pipeline
     - enqueue accepted while the allocation read waits
     - timing
     - assertion "two operations chosen for the link memory in one cycle"
   * - pipeline
     - allocation read behind enqueue and release
     - data
     - read of an undefined link entry
   * - pipeline
     - allocation read always a cycle after the registered take
     - timing
     - assertion "free head unknown for more than four cycles after a take"
   * - message
     - next head known four cycles after the dequeue
     - timing
     - assertion "request misses a queued head"
   * - message
     - dequeue two cycles after the grant
     - timing
     - assertion "request misses a queued head"
   * - message
     - recycled copy also left in the return register
     - ownership
     - invariant "slot ownership"
   * - message
     - request made with the slot of the class's last cell
     - data
     - assertion "dequeued slot is not the requested one"
   * - message
     - class of one unicast connection chosen by its egress port
     - order
     - assertion "cell overtaken within its connection"
   * - message
     - copy index not advanced on recycling
     - order
     - assertion "copy recycled out of order"
   * - message
     - last multicast copy never released
     - deadlock
     - liveness "every cell leaves"
   * - message
     - request without the waiting-return condition
     - timing
     - assertion "grant while the cell registers are busy"

Cases for the top-level testbench
---------------------------------

The last two cases come from the traces of the broken copies above. They pin
down the cycles that the port registers made tight. The last column gives the
step of ``test=fabric`` that sets each case up, as the bench prints it. The
cycle-exact steps run on a line clock locked to the core clock, after the take
and enqueue latencies have been measured at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 32 26 26

   * - Case
     - Stimulus
     - Expected
     - Step of ``test=fabric``
   * - allocation during a dequeue
     - a first word taken from the FIFO in the cycle of a grant, so that the registered take meets the dequeue (grant in each of cycles 10 to 13 against arrivals), with two or more free slots
     - every cell sent once, every slot back in the free list at the end
     - "a take from 8 cycles before to 9 after a grant in each cycle of the window" and "allocation during a dequeue, multicast copy order under unicast load", with the 256-slot checks at the end of the run
   * - allocation and release of the last free slot
     - 255 slots held in the queues, one cell arriving as a granted cell's slot is released, with the release in the cycle of the take and in the cycle after it
     - no drop beyond the one counted in ``CNT_NO_SLOT``, all slots back at the end
     - "release of the last free slot from 9 cycles after its take to 8 before" and "allocation and release of the last free slot"
   * - dequeue empties a list as an arrival joins it
     - one cell queued in a class, granted as a new cell of that class is queued
     - the new cell is requested at the next cell time and sent
     - "an enqueue from 3 cycles before to 5 after a grant that empties its class", then "every slot back after the timed sweeps"
   * - lapse and rotation
     - class 0 and class 1 queued, the class-0 request not granted
     - the next request is for class 1
     - "class rotation against the class rule: a blocked class 0 head holds back nobody"
   * - grant timing
     - grants in cycles 9, 10, 13 and 14, two grants in one window, a grant with no request
     - only the grants in 10 to 13 that answer a request send a cell, and the others count in ``CNT_GRANT_IGN``
     - "grants outside the window, a second grant, a grant on cycle 13" and "grants with no request"
   * - multicast copy order
     - a multicast connection with copies in classes 3 and 0 under unicast load in both
     - per copy, cells leave in arrival order, and copy 2 of a cell never before copy 1
     - "allocation during a dequeue, multicast copy order under unicast load"
   * - grant in cycle 13
     - two cells of class 0 and one of class 1 queued, the first class-0 cell granted in cycle 13
     - the next request, in the following cell time, is for the second class-0 cell
     - "a grant in cycle 13 with two class 0 cells and a class 1 cell queued"
   * - enqueue behind a dequeue
     - two cells queued in one class, the first granted in cycle g, and a new cell of that class queued in cycle g + 2 or g + 3, while the next head is unknown
     - the three cells leave in arrival order
     - "an enqueue from 6 cycles before to 11 after a grant in cycle 13 and in cycle 10"

We made copies of the RTL with one change each and ran ``test=fabric`` on them.
It failed on every change below. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Change
     - Case
     - First error
   * - allocation read dropped when it meets a dequeue
     - allocation during a dequeue
     - slots missing at the 256-slot check that ends the run
   * - release ignores the take of the last free slot
     - allocation and release of the last free slot
     - "last free slot: 1 cells dropped while a slot was free"
   * - start class kept at the lapsed class
     - lapse and rotation
     - class 0 cell not sent, in "an ungranted request, then a cell of a better class"
   * - grant window running to cycle 14
     - grant timing
     - a start of cell with no grant 4 cycles before
   * - next head shown a cycle later
     - grant in cycle 13
     - request for a class 1 tag where the class rule gives class 0
   * - enqueue to a class whose head is unknown treated as one to an empty class
     - enqueue behind a dequeue
     - request for tag 0x00, which no queued cell has

A copy whose queue manager misses an enqueue that meets an emptying dequeue of
its class fails the third case's step in ``test=fabric`` with the enqueue one
cycle after a grant in cycle 13 or 10, and the slot check after it finds 254 of
256 slots. The same copy also fails ``test=workload``, ``test=multicast_change``
and ``test=resets``, whose random traffic meets the case. The queue manager's
own testbench in ``tests/egress`` meets it 143 to 155 times per seed in ``make
test-egress``.

A return that waits for the recycling buffer needs the buffer full, which the
enqueue port does not allow at the top level with 16 entries or more. That case
is covered only by the transmitter's own testbench in ``tests/egress``
(``tb_ipp_fabric_tx``), which holds ``rec_space`` low in some epochs and held
back 14 to 17 requests for a waiting return per seed in ``make test-egress``.

What the models leave out
-------------------------

The message model has one multicast generation, and no memory test (``hold``),
restart or reset. It has no cell store or copy-list timing, and the enqueue port
and the allocation each work in one step. The counters of ignored grants and
lapses are not kept, because they only split states.

The pipeline model lets dequeues come every second cycle rather than once per
cell time, and a take in any cycle with ``free_valid`` high, although the
lookup's takes are at least 13 cycles apart. Both cover more than the RTL can
do. It does not model the memory test, ``hold`` or ``restart``. The tag field
of a free-list entry, which nothing reads, is left undefined.

``make model`` runs neither model with more than four slots, so a fault that
needs a longer list is not covered.
