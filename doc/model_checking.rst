Model checking of the queues and the fabric protocol
====================================================

The queue manager, the recycling buffer and the request and grant protocol were
checked in Murphi before their RTL was written. There are two models in
``model/``. The message model (``queue_protocol.m``) follows slots between the
units one transfer at a time, with the fabric free to grant in the window,
outside it, twice or never. The pipeline model (``link_pipeline.m``) runs the
link memory of the queue manager cycle by cycle, with its single port, its
two-cycle read, and the head, tail and head-tag registers. ``make model``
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

The cell time is cut into three phases, cycles 1 to 9, the grant window (10 to
13) and cycles 14 to 17. The rule for cycle 0 makes the request by the class
rule of the interface document, if a cell is queued, the recycling buffer has
room and no return is waiting. A grant is a rule that can fire in any phase. In
the window with a request outstanding it dequeues the requested class, otherwise
it changes nothing. A request still outstanding at the end of the window lapses
and moves the start class on. A cell granted in one cell time leaves its cell
registers for the return register before the next window opens (cycle g + 15),
unless the return register is still full. Everything else interleaves freely
with the phases, so the model allows any delay in the enqueue port and in the
queue manager's ready signals.

Pipeline model
--------------

One rule firing is one clock edge. The rule takes a dequeue (of a class whose
``head_valid`` is high) and a take of the free head (while ``free_valid`` is
high) as parameters, and serves the enqueue and release that the producers have
raised and hold until accepted. It gives the port by the priority and bypasses
of the specification, section "Link memory access", and nothing else. A read
captures the entry at the edge that presents it, sits one cycle in the macro and
one in the wrapper register, and loads the head registers at the end of the
third cycle. The free list build writes Q[i] = i + 1 one slot a cycle before the
first edge.

A reference list per class and for the free list is kept beside the registers.
A link entry is undefined as soon as its slot leaves the head of a list, so any
read of a stale entry is an error by itself.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - every slot is in exactly one place, and a free slot holds no cell
     - every slot is free, taken, queued or sent, and in the reference list that says so
   * - data
     - the requested tag is the tag in the head slot's word 0, and the grant dequeues the requested slot
     - head and head tag equal the reference head and its tag, every link entry in a list names the next slot and its tag, and a read returns the reference value
   * - order
     - no cell overtakes an earlier cell of its connection for the same copy, and copies are sent in list order
     - lists are first in, first out
   * - port
     - none
     - at most one access per cycle, and a dequeued head is known again three cycles later
   * - deadlock
     - from every state, a state with all slots free can be reached (rumur liveness)
     - from every state, a state with all slots free can be reached
   * - multicast count
     - equals the number of queued or sending multicast slots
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
never produce that collision. Five slots ran past five minutes and were cut.

Results
-------

Each figure is from ``make model`` on the committed models.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``queue_protocol``
     - 3 slots, 2 classes, buffer 1, 2 copies
     - 27,990
     - 0.6 s
     - no error
   * - ``queue_protocol_wide``
     - 4 slots, 4 classes, buffer 1, 3 copies
     - 411,338
     - 18.3 s
     - no error
   * - ``link_pipeline``
     - 4 slots, 2 classes, 4 tags
     - 628,511
     - 13.7 s
     - no error

Decisions and counterexamples
-----------------------------

Allocation read. The first version of the pipeline model took the priority
table literally. A take was accepted while ``free_valid`` was high, and its read
waited until no other operation used the port. At four slots the checker found
this trace: slot 2 is taken in the cycle of a dequeue, so its read waits; slot 2
is queued to an empty class and dequeued again before the read is made, and the
read then finds a stale entry. With a slot linked behind slot 2 the entry is
rewritten and the free list is lost. Refusing the take (``free_valid`` low in a
busy cycle) would make the lookup drop cells while slots are free. The take is
therefore never refused, and its read goes ahead of enqueue and release and
waits only for a dequeue. The specification's paragraph on link memory access
was changed to say so.

Return register. The transmitter's cell registers hold the slot that is being
read. A copy whose return cannot go, because the recycling buffer is full or
``rel_ready`` is low, must leave them before the next grant. Without the rule
that no request is made while a return is waiting, the message model reaches
"grant while the cell registers are busy" at three slots: a copy waits in the
return register, the next copy is granted and finishes, and a third cell is
requested and granted. The specification's paragraph on the transmitter now
gives the return register and the rule.

Each check was seen to fail on a model with one rule changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Reported by the checker
   * - request without the waiting-return condition
     - assertion "grant while the cell registers are busy"
   * - window opens before the cell registers are emptied
     - assertion "grant while the cell registers are busy"
   * - copy index not advanced on recycling
     - assertion "copy recycled out of order"
   * - last multicast copy never released
     - liveness "every cell leaves"
   * - allocation read behind enqueue and release
     - read of an undefined link entry
   * - dequeue of a one-slot list that still reads
     - invariant "class lists"
   * - enqueue or release ignoring a busy port
     - assertion "two accesses to the link memory in one cycle"
   * - head registers loaded a cycle later
     - assertion "head unknown for more than two cycles after a dequeue"

Cases for the top-level testbench
---------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - allocation during a dequeue
     - a first word taken from the FIFO in the cycle after a grant (grant in each of cycles 10 to 13 against arrivals), with two or more free slots
     - every cell sent once, every slot back in the free list at the end
   * - allocation and release of the last free slot
     - 255 slots held in the queues, one cell arriving as a granted cell's slot is released
     - no drop beyond the one counted in ``CNT_NO_SLOT``, all slots back at the end
   * - dequeue empties a list as an arrival joins it
     - one cell queued in a class, granted as a new cell of that class is queued
     - the new cell is requested at the next cell time and sent
   * - lapse and rotation
     - class 0 and class 1 queued, the class-0 request not granted
     - the next request is for class 1
   * - grant timing
     - grants in cycles 9, 10, 13 and 14, two grants in one window, a grant with no request
     - only the grants in 10 to 13 that answer a request send a cell; the others count in ``CNT_GRANT_IGN``
   * - multicast copy order
     - a multicast connection with copies in classes 3 and 0 under unicast load in both
     - per copy, cells leave in arrival order, and copy 2 of a cell never before copy 1

A return that waits for the recycling buffer needs the buffer full, which the
enqueue port does not allow at the top level with 16 entries or more. It is
tested in the transmitter's own testbench with ``rec_space`` held low.

What the models leave out
-------------------------

The message model has one multicast generation, no memory test (``hold``),
restart or reset, and no cell store or copy-list timing; the enqueue port works
in one step. The counters of ignored grants and lapses are not kept, because
they only split states. The pipeline model lets the transmitter dequeue in any
cycle rather than once per cell time, which covers more than the RTL can do, and
does not model the memory test or restart. Neither model has more than five
slots, so a fault that needs a longer list is not covered.
