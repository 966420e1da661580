Port registers, gated roots and run flow-dabb245
================================================

Run flow-b352dcd, the first ``make signoff`` of the RTL of aa42940, missed
three targets that release 1.0 met: setup in ``func`` at slow, one clock-gate
load, and port skew in ``func``. We read the three causes on that run's
database, changed the tree step and kept ``sg13g2_buf_1`` out of the flow's
repair (dabb245), and tried the tree step on that run's placement (trials
ct-1 to ct-3). ``make signoff`` of dabb245 (run flow-dabb245) had another
netlist and placement, since synthesis read the cell list too, and its
detailed routing converged so slowly that we stopped it. From c098d8d on,
synthesis and global placement keep ``buf_1`` and only the later stages
leave it out. ``make signoff`` of c098d8d (run flow-c098d8d) routed its base
flow in 89 minutes, and the sign-off's timing and clock checks on that
routed database, before the ECO round, passed the clock-gate load and the
``aclk`` port skew but not the ``core_clk`` port skew (0.590 ns against
0.5). The port-register pass now runs after the SRAM taps (trial ct-4).
None of these runs has a sign-off verdict.

Causes in run flow-b352dcd
--------------------------

All three were read on that run's final database with the sign-off's
extraction at slow and the ``func`` SDC, in OpenROAD sessions of our own
(path reports and instance locations; none of it is a check of the
project).

``aclk`` port skew (0.844 ns). The 13 registers below
``u_test_clock_mux_aclk_2`` arrived at 5.54 ns and the other 83 ``aclk`` port
registers at 4.5 to 4.7 ns. The branch's chain of 23 ``sg13g2_buf_2`` had
been measured with its buffers stacked on the mux, before legalization
(2.16 ns). Legalized, they lay in no order over 130 by 46 µm, so each stage
drove a wire across the cluster (3 to 35 fF, 0.09 to 0.20 ns a stage), and
the chain took 3.44 ns once routed. The same branch was already 0.57 ns late
after the tree with placement parasitics.

``core_clk`` port skew (0.788 ns). ``u_mbist.fail_q``, ``u_mbist.done_q`` and
``u_mbist.u_start_sync.stage[0]`` shared one leaf (``clkbuf_leaf_split_496``)
at the end of a branch whose last three nets loaded 209, 280 and 27 fF
across the south band. They were 0.80 ns after the mean of the ``core_clk``
port registers once routed, and 0.55 ns after it after the tree.

Clock-gate load (315.1 fF). The root buffer of ``u_lookup.result_clk``
stood at (681, 983) µm and its gate ``u_lookup.u_result_gate.u_cell`` at
(681, 567): the builder had placed the root at the centre of the sinks, and
the gate's output drove 416 µm of wire. It was the only gate whose root
stood more than 48 µm away.

Setup (-0.127 ns). ``read_ptr_q[1]`` of ``u_multicast`` drives an
``sg13g2_inv_1`` at 73 fF and a string of five ``sg13g2_buf_1``
(``place14589`` to ``place14582``) that the base flow's placement repair
built; they drove 34 to 118 fF once routed and took 2.64 ns of the path. The
ECO round keeps ``buf_1`` out of what it inserts, and its second round's own
check read -0.110 ns on this path before its last repair.

Changes (dabb245)
-----------------

* Each round of ``aclk`` chain stages is legalized before it is measured,
  and the chain's buffers then take the legalized sites in the order of a
  nearest-neighbour walk from the chain's source.
* Port registers of one leaf that arrive more than 0.3 ns after their
  clock's port-register mean at slow move to a new ``sg13g2_buf_8`` fed from
  an earlier net of the same branch, never above a clock gate or a test
  clock mux (``IPP_PORT_REGISTER_LATE``). Test ports (``test_mode``,
  ``scan_en``, ``scan_in*``, ``scan_out*``) do not make a port register.
* A gated tree's root that stands more than 60 µm from its gate moves beside
  it (``IPP_CLOCK_GATE_REACH``).
* ``sg13g2_buf_1`` is in ``DONT_USE_CELLS``, so no repair of the flow builds
  with it; synthesis reads the same list.

The tree step's report, ``reports/.../4_cts_sram_clock.rpt``, gives the
worst port register of each clock before and after the moves, and lists the
moved leaves and roots.

Trials ct-1 to ct-3
-------------------

Each ran ORFS's resize, detailed placement and tree steps at 4 threads on
the global placement of run flow-b352dcd, with the scripts of the working
tree at the time.

.. list-table:: Tree step on the placement of run flow-b352dcd, placement parasitics at slow
   :header-rows: 1

   * - Trial
     - Change
     - Worst port register from its clock's mean (ns)
     - Moved
   * - flow-b352dcd
     - as run
     - ``aclk`` 0.57, ``core_clk`` 0.55 (after the tree and repair)
     - none
   * - ct-1
     - all ports made port registers, move at 0.2 ns
     - ``core_clk`` 1.688 over 3,437 registers, since ``scan_en`` reaches every flop
     - 124 leaves
   * - ct-2
     - test ports left out, move at 0.2 ns with 0.25 ns for the new buffer
     - ``aclk`` 0.086, ``core_clk`` 0.255 before the moves and 0.290 after, ``line_clk`` 0.115
     - 2 leaves, 1 root (423 µm)
   * - ct-3
     - move at 0.3 ns with 0.15 ns for the new buffer (dabb245)
     - ``aclk`` 0.086, ``core_clk`` 0.255, ``line_clk`` 0.115
     - no leaf, 1 root (423 µm)

In ct-2 the two moved leaves overshot the mean, and the worst ``core_clk``
port register got further from it. The ``aclk`` chains came level in all
three: 24 and 23 stages, the 13 registers of ``u_test_clock_mux_aclk_2``
no longer apart from the rest. The tree step's repair afterwards was as in
run flow-b352dcd: in ct-3 it found 26 setup endpoints in the flow's SDC
that it could not all repair (27 in the run) and inserted 837 hold buffers
(799 in the run).

Run flow-dabb245
----------------

``make signoff`` of dabb245 on a clean clone beside the lock, at 8 threads,
started at 20:09. Synthesis without ``buf_1`` gave 18,672 cells as before
(17 ``buf_1`` in its netlist against 1,278), but a different netlist, and so
a different global placement: the band and the rows beside Q fill 60.9% and
61.5% of their rows against the 60.3% that the check allows (pending, as
before). The tree step:

.. code-block:: text

   Port registers, worst distance from their clock's mean at slow (ns), before the taps: aclk 0.229 (96 registers) core_clk 0.563 (47 registers) line_clk 0.100 (42 registers)
     after: aclk 0.225 (96 registers) core_clk 0.236 (47 registers) line_clk 0.100 (42 registers)
   Port registers moved to an earlier net (later than 0.3 ns after the mean): 2 leaves
     core_clk    1 from clknet_leaf_split_63                         to clknet_1_0_1_test_clock_core_clk_1_regs      late 0.523
     core_clk    2 from clknet_5_15_0_test_clock_core_clk_1_regs     to clknet_1_0_1_test_clock_core_clk_1_regs      late 0.563
   Roots of gated trees moved beside their gates (farther than 60 um): 0

So the ``core_clk`` port registers came from 0.563 to 0.236 ns of the mean,
and the ``aclk`` chains of 21 stages each brought both branches within
0.23 ns. In this placement no gated root stood far from its gate. Timing of
the flow's own reports, against the same stages of run flow-b352dcd:

.. list-table:: ``func`` per stage, placement (tree) and global-route parasitics (ns)
   :header-rows: 1

   * - Item
     - flow-b352dcd
     - flow-dabb245
   * - ``core_clk`` setup at slow, tree / global route
     - +0.202 / +0.378
     - +0.221 / +0.611
   * - ``core_clk`` hold at slow, global route
     - -1.096
     - -0.246
   * - ``aclk`` hold at fast, tree / global route
     - -0.133 / -0.378
     - -0.225 / -0.353
   * - hold buffers after global route
     - 16,117 µm² (2.7%)
     - 13,488 µm² (2.3%)
   * - global-route overflow, wire
     - 0, 3.41 m
     - 0, 3.21 m

Global routing ended with no overflow after 4 extra iterations. Its usage
differs by layer: TopMetal1 17.65% against 14.44%, Metal5 14.54% against
17.14%. Detailed routing then converged slowly:

.. list-table:: Detailed-route violations of the base flow by iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 5
     - 7
     - 10
     - 12
   * - flow-b352dcd
     - 20,684
     - 355
     - 135
     - 96
     - 24
     - 18
   * - flow-dabb245
     - 18,325
     - 1,168
     - 674
     - 551
     - 375
     - 216

The violations at iteration 5 were 460 shorts and 201 spacing violations,
368 on Metal5, 208 on TopMetal1 and 88 on Metal4, most of them over the
lookup ways 0 and 2 (x 500 to 800 and 1,450 to 1,550 µm, y 300 to 500 µm),
where the SRAMs leave only Metal5 and TopMetal1, and on nets such as the
write data of way 0, the copy-list entry and the cell-store write slot. From
iteration 10 on a single region held one worker for 9 to over 20 minutes,
and the 13th iteration had stood at 191 violations for 25 minutes when we
stopped the run at 22:56, after 2 h 23 min of detailed routing (run
flow-b352dcd took 44 minutes for all of it).

Two global-route trials on the run's tree database tried to take capacity
over the SRAMs away from global routing, to move that demand elsewhere
before detailed routing: with Metal5 at 0.3 and TopMetal1 at 0.15 over each
SRAM (trial drt-1), and with TopMetal1 alone at 0.2 (drt-2), global routing
still had overflow after 27 and 45 extra iterations, at the channel between
ways 0 and 1 and west of way 0, and both were stopped.

Synthesis and global placement keep buf_1 (c098d8d)
---------------------------------------------------

The five ``buf_1`` of run flow-b352dcd's worst setup path were already in
its global placement: the placer's timing pass keeps the buffers of its
repair, and 2,526 ``buf_1`` stood in that database. A dont_use of the stages
from placement resizing on would not have touched them, and a dont_use of
the whole flow changed the netlist. From c098d8d make passes the cell as
``IPP_REPAIR_DONT_USE`` to the stages from placement resizing on, and the
global placement hook makes every ``buf_1`` an ``sg13g2_buf_2``
(``flow/weak_buffers.tcl``), which has the same footprint and pins. The
scan step's legalization and detailed placement then place them.

Trial ct-3 went on through global and detailed routing at 6 threads. Its
global routing took the layers as run flow-b352dcd did (TopMetal1 14.21%,
Metal5 17.14%, 3.41 m, no overflow), and its detailed routing converged
faster than that run's:

.. list-table:: Detailed-route violations by iteration, trial ct-3
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flow-b352dcd
     - 20,684
     - 4,567
     - 3,718
     - 355
     - 215
     - 135
     - 110
     - 96
   * - ct-3
     - 19,911
     - 4,305
     - 3,447
     - 198
     - 125
     - 76
     - 25
     - 19

We stopped it there, since run flow-c098d8d was routing the same netlist.

Run flow-c098d8d
----------------

``make signoff`` of c098d8d on a clean clone beside the lock, at 8 threads,
started at 22:59. Its netlist equals run flow-b352dcd's but for the source
paths in its attributes. The global placement hook made 3,305 ``buf_1``
``buf_2``; the scan_en tree, built after it, replaces those of the
``scan_en`` net. The tree step:

.. code-block:: text

   Port registers, worst distance from their clock's mean at slow (ns), before the taps: aclk 0.073 (96 registers) core_clk 0.279 (47 registers) line_clk 0.104 (42 registers)
     after: aclk 0.073 (96 registers) core_clk 0.279 (47 registers) line_clk 0.104 (42 registers)
   Port registers moved to an earlier net (later than 0.3 ns after the mean): 0 leaves
   Roots of gated trees moved beside their gates (farther than 60 um): 1
     clkbuf_0_u_lookup.result_clk                 u_lookup.u_result_gate.u_cell               423 um

   u_test_clock_mux_aclk_1      aclk              89    3.845    1.583    3.816      23
   u_test_clock_mux_aclk_2      aclk              13    3.845    1.609    3.883      23

Global routing ended with no overflow, on 3.45 m of wire, with TopMetal1 at
14.16% and Metal5 at 17.74%. The floorplan check at global placement gives
the band and the rows beside Q 60.4% and 61.8% of their rows, over the
60.2% allowed (pending). Detailed routing converged in 49.5 minutes
(20,643 violations at iteration 0, 4,422 at 1, 21 at 3 and 4, 3 at 5, 0 at
6), and the antenna repair's reroute left none. The base flow ended at
00:28, after 89 minutes.

The flow's own report on the routed base reads -3.358 ns of ``func`` setup
at slow, on paths through a few weak drivers of detoured nets (an
``a22oi_1`` driving 391 fF with 5.0 ns of slew, then an ``o21ai_1`` at
124 fF); run flow-b352dcd's base read -0.518 ns. The ECO round's first step
puts a ``sg13g2_buf_8`` beside every driver that slews over 1.5 ns, which
these are. Before the ECO round, ``signoff run --only
parasitics,slack,clocks,electrical -D flow=base`` on the routed base, with
its own output folder:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 151 s
           fail slow_1p08V_125C: 12 of 30847 loaded nets have no or partial parasitics (unrouted or open?): scan_clk[0], scan_clk[1], scan_clk[2], clknet_0_scan_clk[0], clknet_1_0__leaf_scan_clk[0] and 7 more
   FAIL  electrical   10 of 28 items passed, 151 s
           fail slew/func/slow_1p08V_125C: 169 pins over; worst _13341_/A 5.655 ns (at most 2.507), ANTENNA_37/A 5.655 ns (at most 2.507)
           fail capacitance/func/typ_1p20V_25C: 34 pins over; worst u_axi_regs.table_addr_low[0]$_DFF_PN0_/Q 433.6 fF (at most 300), u_multicast.u_copy_list.rdata_q[34]$_DFF_P_/Q 395.3 fF (at most 300)
   FAIL  slack        49 of 57 items passed, 152 s
           fail setup/func/slow_1p08V_125C: -4.5154 ns (at least 0), u_multicast.rec_count_q[3]$_DFFE_PN0P_/Q to u_multicast.cl_addr_q[1]$_DFF_P_/D; 62 of 11981 endpoints miss, by 49.88 ns in all
   OPEN  clocks       38 of 39 items passed, 359 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.59021 ns (at most 0.5), u_mbist.done_q$_DFFE_PN0P_/CLK at 4.693, mean 4.102; 2 of 47 port registers over

The slews, loads and setup are the base flow's, which the ECO round repairs,
as it did for run flow-b352dcd's base; the 12 nets without parasitics are
the scan clock inputs and their first tree nets, which this base's
extraction leaves out and which were not looked at further. The clock tree
is final here, since the ECO round keeps it and its sinks in place. The
``aclk`` port skew passes at every corner, and the clock gate of
``u_lookup.result_clk`` is no longer over its load limit. ``core_clk`` still
fails: ``u_mbist.done_q``, ``u_mbist.fail_q`` and
``u_mbist.u_start_sync.stage[0]`` again share one late leaf. Read in a
session of our own with placement parasitics on the tree step's database,
they stood 0.55 ns after the mean of the ``core_clk`` port registers, while
the tree step, which measured them before the SRAM taps, had read its
worst port register at 0.279 ns and moved nothing: the SRAM tap buffers,
placed after the pass, load the nets of their branch. Since the run could
no longer meet port skew, we stopped it at 00:49, in the ECO round's first
step.

Trial ct-4
----------

The port-register pass now runs after the SRAM taps and their detailed
placement. Trial ct-4 ran resize, detailed placement and the tree step at
6 threads on run flow-c098d8d's global placement, with the threshold at
0.2 ns:

.. code-block:: text

   Port registers, worst distance from their clock's mean at slow (ns), before the taps: core_clk 0.535 (47 registers) aclk 0.073 (96 registers) line_clk 0.104 (42 registers)
     after: core_clk 0.211 (47 registers) aclk 0.073 (96 registers) line_clk 0.104 (42 registers)
   Port registers moved to an earlier net (later than 0.2 ns after the mean): 1 leaves
     core_clk    3 from clknet_5_14_0_test_clock_core_clk_1_regs     to clknet_1_0_1_test_clock_core_clk_1_regs      late 0.535

The committed threshold, 0.3 ns, moves the same leaf here. Global routing
of ct-4 (7 threads) ended with no overflow on 3.42 m of wire. Read in a
session of our own with the global-route parasitics and the ``func`` SDC,
over the 54 registers that meet a functional port (the sign-off counts 47),
the worst ``core_clk`` port register is now an early one,
``u_cell_store.u_bank3.rdata_q[32]``, 0.366 ns before the mean, against
0.528 ns for the ``u_mbist`` leaf in run flow-c098d8d's global route, which
read 0.590 ns at sign-off once routed. Early registers are not moved by the
pass, so this one is the next to watch; ``aclk`` reads 0.286 ns there.

Not done
--------

No run since flow-b352dcd has a sign-off: setup after the ECO round, and
port skew on a routed and extracted database of the tree step with the pass
after the SRAM taps, are not known, and the three items stay on the pending
list with run flow-b352dcd's figures.
