Stalled cells, multicast counts and run flow-b352dcd
====================================================

Top-level simulation found two defects in the RTL of a59c837, both on inputs
that the interface allows. We mended both in the lookup (aa42940), added the
bench run ``test=stalled_cell`` for them, and rebuilt the block from a clean
clone with ``make signoff`` (run flow-b352dcd).

Memory test with the lanes stopped
----------------------------------

The lookup kept a begun cell (``cell_q``, and ``drop_q`` for a cell dropped
for want of a slot) until its last word had been popped from the ingress FIFO,
and its ``idle`` stayed low meanwhile. The memory test waits for four idle
cycles in a row, so a pause of the lanes in the middle of a cell kept it from
starting for as long as the pause lasted. With the lanes stopped after word 4,
``STATUS`` still read 0x0000001B 60,000 core cycles after the start, and
``fab_req`` stayed low.

Under ``hold`` the lookup now abandons a begun cell in the first cycle in
which its next word is not in the FIFO, as a flush does: its slot is kept and
its later words are discarded as words outside a cell. A dropped cell's
``drop_q`` is cleared the same way. The multicast, queue manager and
transmitter units wait only on the core, so none of them needed a change.

Multicast count and the copy-list update
----------------------------------------

A multicast cell sampled its generation with the lookup read, but
``MC_COUNT`` counted it only from the enqueue of its first copy, after its
last payload word. Between the two it was in neither count, so the documented
update (new list, lookup entry pointed at it, ``mc_gen`` toggled, old entries
freed once the old count reads 0) could free list A while a cell still on its
way in would read it. The cell then went out once, with the header and tag of
the rewritten first entry of A.

The lookup now counts a multicast hit in its generation one cycle after the
compare result (``mc_lookup``, with ``mc_cell_gen``), and gives the count back
if the cell is then abandoned (``mc_abandon``). ``ipp_multicast`` adds both to
its counts beside the transmitter's release. The last cell to sample the old
generation does so in the cycle of the ``CONTROL`` write, its count is in 7
core cycles later, and a read after that write's response samples the counts
14 cycles after it at the earliest (specification, "Cell flow").

Tests
-----

``test=stalled_cell`` stops the lanes after words 1, 4, 8 and 12 of a unicast
cell, in a multicast cell, a missed cell and one dropped for want of a slot,
and starts a memory test in each case. It then runs the copy-list update with
the cell's lanes stopped after words 3, 7 and 11, and 96 randomized rounds
with 40% of the line cycles empty. Both parts fail on the RTL of a59c837 and
pass on aa42940, at recycling depths 64 and 16 (``make tb TB_DEPTH=16``):

.. code-block:: text

   a59c837:  unicast cell stopped after word 1: mbist_done low 5147 cycles after the start, STATUS 0x0000001b
   a59c837:  list update with the cell stopped after word 3: MC_COUNT 0x00000000 at the first read after mc_gen changed, expected 1 cell in generation 0
   aa42940:  test=stalled_cell  pass

The sign-off's default mutant draw put no mutant in the new logic, so 29
hand mutants of it were run against the bench. The first version of the test
caught 19; with line resets in both generations and memory tests started
while the rest of a cell already waits in the FIFO (7b4abbb) it catches 26.
Of the other three, one is equivalent (``hit_q`` stuck at 1 where a miss
already has ``entry_q[0]`` at 0) and two change only what no access allowed
by the interface can see (the count one cycle later, and a dropped cell's
words left in the FIFO until the restart). The draws of seeds 2 and 3 were
run as probes. Seed 2 failed (25 of 30 over all modules against 26), and the
checks added in 568b270 raised it to 27; the survivors left are in the design
review, "Surviving mutants".

Run flow-b352dcd
----------------

.. image:: flow_b352dcd.png
   :alt: Routed block of run flow-b352dcd after its ECO rounds

``make signoff`` of b352dcd (RTL aa42940) on a clean clone beside the lock, at
8 threads, started at 14:25 and ended after 4 h 36 min (16,537 s) with exit
2. The base flow took 70 minutes and the ECO's prepare step and two rounds
108, against 68 for the same steps of trial eco-r on the base of run
flow-f774d70. The prepare step took 40 minutes (trial: 19), the first round
47 (its detailed route 26 and its electrical step 15) and the second 21. The
flow's own report after the ECO read +0.444 ns for ``core_clk`` at slow, and
the second round's repair +0.051 ns. The sign-off's extraction reads less:

.. code-block:: text

   FAIL  slack        56 of 57 items passed
      setup/func/slow_1p08V_125C  -0.12699 ns (at least 0), u_multicast.read_ptr_q[1]$_DFFE_PN0P_/Q
      to u_multicast.cl_addr_q[7]$_DFF_P_/D; 2 of 11980 endpoints miss, by 0.1525 ns in all
   FAIL  electrical   25 of 28 items passed
      capacitance/func/slow_1p08V_125C  1 pins over; worst u_lookup.u_result_gate.u_cell/GCLK 315.1 fF (at most 300)

The two setup misses (``cl_addr_q[7]`` at -0.127 ns and ``cl_addr_q[8]`` at
-0.026 ns) share one path up to its last gates. ``read_ptr_q[1]`` drives an
inv_1 at 73 fF, which feeds a string of five buf_1 fanout buffers
(``place14589`` to ``place14582``, 34 to 118 fF each, 2.64 ns in all) that
the base flow's placement repair built. The ECO's repair keeps buf_1 out of
what it inserts, but these buffers were already there, and its setup repair,
held to each cell's footprint, did not replace them. The one load over the
limit is the clock gate of the lookup's result register, a slgcp_1 whose
output net has a single load, the root buffer of the gate's tree, at the end
of a long wire. Clock nets are outside the ECO's repair. Release 1.0 had
neither miss. Hold (+0.050 ns), setup in ``shift`` and ``capture`` (+0.379
ns) and every other electrical item pass.

The whole run gave SIGNOFF FAIL for ``ipp-func`` with 24 checks passing
(``drc``, ``lvs``, ``antenna``, ``routing``, ``power``, ``ir``, ``gatesim``
on both netlists for all 12 runs, ``coverage``, ``mutants``, ``equiv`` and
``lock`` among them), ``goals`` open on the outline, and six failing:

* ``slack`` and ``electrical``, as above;
* ``clocks``: port skew in ``func`` at slow is 0.844 ns for ``aclk`` (11 of
  95 port registers, ``u_axi_regs.slave_state[0]`` at 5.548 ns against a mean
  of 4.704) against 0.514, and 0.788 ns for ``core_clk`` (``u_mbist.fail_q``)
  against 0.5, also 0.525 ns at typical. Release 1.0 had 0.416 ns. It was not
  analysed further;
* ``crossings``: the Gray-pointer entry named ``u_ingress_fifo.rd_ptr[5]``,
  the binary bit that synthesis had merged with Gray bit 5 in release 1.0's
  netlist. In this netlist ``rd_gray[5]`` is a register of its own, so the
  entry matched nothing. The entry no longer names it (commit e3d9376), and
  ``signoff run --only crossings`` with it on the run's database passes 12 of
  12;
* ``rebuilt`` and ``record``, because the committed views and
  ``runs/signoff.csv`` are release 1.0's.

.. list-table:: Release 1.0 against run flow-b352dcd, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - flow-b352dcd
   * - setup, ``func``, slow
     - +0.087 ns
     - -0.127 ns (2 endpoints)
   * - setup, ``shift`` and ``capture``, slow
     - +0.239 ns
     - +0.379 ns
   * - hold, worst
     - +0.034 ns
     - +0.050 ns
   * - pins over a load limit
     - 0
     - 1 (315.1 fF)
   * - port skew, ``func``, slow
     - 0.416 ns
     - 0.844 ns
   * - cells synthesized
     - 18,720
     - 18,662
   * - standard-cell area
     - 609,729 µm²
     - 607,154 µm²
   * - wire
     - 2.948 m
     - 2.798 m
   * - hold buffers
     - 3.35%
     - 3.00%
   * - IR drop, ``func``, worst rail
     - 0.226% (26.25 mW)
     - 0.283% (25.87 mW)
   * - IR drop, ``shift``, worst rail
     - 0.180% (27.09 mW)
     - 0.166% (26.59 mW)

The project's own scripts passed on the final database: the four-state
simulation, the hold-buffer area (3.00%), the chain check (eight chains of
637 to 639 flops, seven lockup latches), the scan-shift simulation, the shift
IR stand-in (VDD 1.964 mV, VSS 1.974 mV) and the IR maps, and the ``shift``
variant's power and IR checks passed. The kit's density deck passed on the
hand-off GDS (``make density``: Activ 36.6%, Metal2 38.6%, TopMetal1 33.6%,
and TM2.c left to the chip). The views were built but not committed, and
``make antenna-strict`` was not run on the new GDS.

The misses of ``slack``, ``electrical`` and ``clocks`` stand on the pending
list with their figures, as do ``rebuilt`` and ``record``. The next changes
are to keep buf_1 out of the base flow's design repair too, as the ECO already
does, and to place or size the root of a gated tree next to its gate; neither
was run.
