Run flow-a851793 and the upsize step
====================================

``make signoff`` of a851793 (run flow-a851793) is the first run of the
current RTL (aa42940) with the tree step of run record "Port registers,
gated roots and run flow-dabb245" to reach the sign-off. Before the ECO
round its routed base passed port skew at every corner; after the round one
setup path missed at slow in ``func`` by 0.064 ns, through a
``sg13g2_nand2b_1`` that no repair of the flow may upsize. The ECO now ends
with an upsize step for such cells (59617c2), and trial up-1 ran that step
on this run's ECO database. Runs flow-834587d-k and flow-834587d, the last
sections, built the current hand-off with that step and the repair fallback
of c74211b in the flow.

Run flow-a851793
----------------

``make signoff NUM_CORES=8`` of a851793 on a clean clone beside the lock,
with an empty build folder under ``/var/cache``, from 01:59. Synthesis to
the end of global routing took 26 minutes, and the placement is run
flow-c098d8d's, since nothing that placement reads changed. The tree step's
report (``4_cts_sram_clock.rpt``) gives trial ct-4's figures:

.. code-block:: text

   Port registers, worst distance from their clock's mean at slow (ns), before the taps: line_clk 0.104 (42 registers) aclk 0.073 (96 registers) core_clk 0.535 (47 registers)
     after: line_clk 0.104 (42 registers) aclk 0.073 (96 registers) core_clk 0.211 (47 registers)
   Port registers moved to an earlier net (later than 0.3 ns after the mean): 1 leaves
     core_clk    3 from clknet_5_14_0_test_clock_core_clk_1_regs     to clknet_1_0_1_test_clock_core_clk_1_regs      late 0.535
   Roots of gated trees moved beside their gates (farther than 60 um): 1
     clkbuf_0_u_lookup.result_clk                 u_lookup.u_result_gate.u_cell               423 um

Global routing ended with no overflow on 3.42 m of wire. Detailed routing
of the base flow had no violation from its fourth iteration on and took 47
minutes (run flow-c098d8d: iteration 6, 89 minutes for the whole base).

On the routed base, before the ECO round, ``signoff run --only
parasitics,slack,clocks,electrical -D flow=base`` (own ``--out``, 4
threads) read:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/aclk pass 0.31447 ns (at most 0.5144), u_axi_regs.slave_state[0]$_DFF_PN1_/CLK at 5.11, mean 4.795; 0 of 95 port registers over
   port_skew/func/slow_1p08V_125C/core_clk pass 0.42567 ns (at most 0.5), u_cell_store.u_bank3.rdata_q[32]$_DFF_P_/CLK at 3.639, mean 4.064; 0 of 47 port registers over
   port_skew/func/slow_1p08V_125C/line_clk pass 0.12617 ns (at most 0.5), u_lane_rx.data_q[2]$_DFF_P_/CLK at 2.102, mean 1.975; 0 of 41 port registers over

The worst ``core_clk`` port register is the early one that trial ct-4
showed at global route. The base's setup in ``func`` read -2.261 ns, with
159 slew pins over at slow, which the ECO round repairs. The 12 nets that
the base's extraction leaves without parasitics (run flow-c098d8d had them
too) are those of the tree builder's buffers named after the port bits
``scan_clk[0]`` to ``scan_clk[2]``: reading that SPEF in a session of our
own, OpenSTA finds no instance ``clkbuf_0_scan_clk\[0\]`` (STA-1648) and no
net ``clkbuf_0_scan_clk\[0\]`` (STA-1650), so their parasitics are dropped.
The ECO round's first step renames them, and the ECO database passes the
parasitics check.

The ECO round's two rounds ran from 03:20 to 05:17. On its database,
``signoff run --only parasitics,slack,clocks,electrical -D flow=base_eco``
(own ``--out``, 4 threads) read parasitics, clocks and electrical passing
(apart from the pending rows that no longer fail), hold +0.051 ns, and one
setup miss:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.064073 ns (at least 0), u_multicast.read_ptr_q[0]$_DFFE_PN0P_/Q to u_multicast.cl_addr_q[8]$_DFF_P_/D; 1 of 11981 endpoints miss, by 0.06407 ns in all

The path's last stage is ``_24477_``, a ``sg13g2_nand2b_1`` that drives
141.7 fF with 1.33 ns of slew into the register's D pin (1.27 ns of delay,
and 0.64 ns of setup time at that slew); ``_24457_``, earlier on the path,
is a ``nand2b_1`` too. The repair steps of the round run with the
platform's ``MATCH_CELL_FOOTPRINT``, and the kit's Liberty gives
``sg13g2_nand2b_1`` the footprint ``nand2b1`` and ``sg13g2_nand2b_2`` the
footprint ``nand2b2``, where every other family that has two or more drive
strengths shares one footprint across them. No repair of the flow could
therefore make this cell stronger, and the round's second check read the
same path at -0.088 ns before routing. In a session of our own on the same
database and extraction, with the ``func`` SDC at slow, replacing
``_24477_`` by a ``nand2b_2`` took the worst setup slack from -0.064 to
+0.236 ns.

The run's own verdict is given under "Sign-off of run flow-a851793" below.

Trial up-1
----------

The upsize step (59617c2, step 8 of the back-end document's ECO list) reads
the sign-off's extraction of the last round's result, and in one session a
mode replaces each ``nand2b_1`` that drives a pin of a path that misses
setup by a ``nand2b_2``, keeping the swap where the path's slack rises and
the mode's worst hold slack does not fall. The nets that it changed are then
routed as in the round's routing step. Trial up-1 ran these sessions by
hand, at 8 threads as ``make signoff`` does, on a copy of run
flow-a851793's ECO database (``6_1_fill.odb``), with the extraction of the
sign-off run above, and then ORFS's final report and GDS steps:

.. code-block:: text

   Mode func, before upsize
   worst slack max -0.064
   worst slack min 0.051
   Upsized _24457_ to sg13g2_nand2b_2: -0.064 to -0.023 ns at u_multicast.cl_addr_q[8]$_DFF_P_/D
   Upsized _24477_ to sg13g2_nand2b_2: -0.023 to 0.484 ns at u_multicast.cl_addr_q[8]$_DFF_P_/D
   [INFO FLW-0977] Upsized 2 of 2 sg13g2_nand2b_1 on setup misses in func
   Mode func, after upsizing
   worst slack max 0.236
   worst slack min 0.051

``shift`` and ``capture`` had no miss and no swap. Legalization moved two
cells by up to 1.4 µm, three nets were routed again, and detailed routing
ended with no violation. The trial differs from what ``make signoff`` of
59617c2 would do in one point: the step read the sign-off's extraction of
ORFS's final database of the round rather than of its ``6_1_fill.odb``, from
which that database is written. The kit's metal DRC of the ECO recipe was
not run on the trial's GDS; the sign-off's DRC check was.

``signoff run --only parasitics,slack,clocks,electrical,routing,antenna -D
flow=base_eco`` on the trial (own ``--out``, 4 threads) passed every item
apart from the three pending rows under which nothing fails any more:

.. code-block:: text

   figures: wire_length_um=2.8106e+06 period_ns=8.5734 setup_slack_ns=0.21252 hold_slack_ns=0.051028

Setup at slow is +0.213 ns in ``func`` and +0.272 ns in ``shift`` and
``capture``; hold is +0.051 ns at fast.

Sign-off of run flow-a851793
----------------------------

The run's ``signoff run`` of ``ipp-func`` (``build/signoff/ipp-func`` of the
run's build) ended as follows:

.. code-block:: text

   OPEN  rebuilt      1 of 4 items passed, 0 s
   FAIL  electrical   28 of 29 items passed, 286 s
   OPEN  slack        56 of 57 items passed, 288 s
   FAIL  clocks       39 of 40 items passed, 532 s
   PASS  drc          3 of 3 items passed, 2616 s
   OPEN  goals        4 of 5 items passed, 0 s
   OPEN  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL ipp-func (not signed off): 25 passed; failed: clocks, electrical; open: slack, rebuilt, goals, record; not applicable: frozen, levels, faults

``clocks`` and ``electrical`` fail only on the pending rows of run
flow-b352dcd's port skew and clock-gate load, under which nothing fails
any more; ``slack`` is the one setup miss above; ``rebuilt`` and ``record``
compare with release 1.0's committed views and figures (wire length 2.811 m
against 2.948 m, 3,152 excepted endpoints against 3,148). Every other check
passes: bench, coverage (100% of lines, 448 of 449 branches), mutants (28 of
30 with survivors 13 and 23, 20 of 20), gate-level simulation (24 of 24),
equivalence, crossings, routing, antennas, DRC, LVS, power (26.07 mW) and IR
(VDD 0.258%, VSS 0.2975%). The run's ``ipp-shift`` run (power and IR only)
passed both, and the project's own scripts passed on its database: the
four-state simulation of the RTL and both netlists, the hold-buffer area,
the chain check, the scan-shift simulation and the shift IR stand-in
(0.163% on both supplies); the IR maps were written, and ``make density``
passed on its hand-off GDS. ``make signoff`` took 5 h 28 min (19,678 s) and
exited with status 2, from the failing ``ipp-func`` run.

Sign-off of trial up-1
----------------------

For the sign-off of the trial, the trial's build held the ECO database of
trial up-1 and the hand-off views rebuilt from it by the recipe of ``make
views`` run by hand (19 minutes). The views' LEF and Liberty were copied to
``views/``, the five pending rows under which nothing fails on up-1 were
removed, and ``signoff run signoff/ipp.toml -D flow=base_eco --record -j 7``
ran on a checkout of 59617c2 with those changes. ``ipp-shift`` ran with
``--only bench,size,placement,routing,power,ir,slack,constrained,exceptions,goals
--record -j 4`` on a second checkout, and ``runs/signoff.csv`` takes the
``ipp-func`` rows of the first and the ``ipp-shift`` rows of the second.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  antenna      1 of 1 items passed, 191 s
   PASS  crossings    12 of 12 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   28 of 28 items passed, 244 s
   PASS  corners      15 of 15 items passed, 245 s
   PASS  slack        57 of 57 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  bench        17 of 17 items passed, 503 s
   PASS  constrained  26 of 26 items passed, 562 s
   PASS  clocks       39 of 39 items passed, 562 s
   PASS  power        5 of 5 items passed, 562 s
   PASS  exceptions   3 of 3 items passed, 563 s
   PASS  sdc          31 of 31 items passed, 571 s
   PASS  macros       11 of 11 items passed, 777 s
   PASS  routing      6 of 6 items passed, 798 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  gatesim      24 of 24 items passed, 865 s
   PASS  lvs          11 of 11 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1174 s
   PASS  rtl          6 of 6 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 2535 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ipp-func (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Every check passes except the outline goal, which is on the pending list;
``record`` is not applicable in a ``--record`` run, and ``rebuilt`` passes
against the copied views. Setup at slow is +0.213 ns in ``func``
(``u_multicast.read_ptr_q[0]`` to ``u_multicast.cl_addr_q[3]``) and +0.272
ns in ``shift`` and ``capture``, hold +0.051 ns at fast, power 26.07 mW, IR
VDD 0.258% and VSS 0.2975%, mutants 28 of 30 (survivors 13 and 23) and 20 of
20, gate-level simulation 24 of 24.

``ipp-shift`` passed the nine other groups that it ran, with the outline goal open
(power 26.67 mW on ``test=shift``, IR VDD 0.165% and VSS 0.165%). On the
trial's database, ``make hold-area`` gave 2.84% (17,358 µm² of 610,446), ``make
check-scan`` and ``make scan-shift`` passed (eight chains of 637 to 639 flops,
seven lockup latches), and ``make density`` passed on the trial's hand-off
GDS. The four-state simulations, ``make shift-ir``, the IR maps,
``make antenna-strict`` and ``make try-views`` were not run on the trial.

Run flow-8183869
----------------

``make signoff NUM_CORES=8`` of 8183869, the first with the upsize step in
the flow, ran on a clean clone from 08:02. Its routed base was run
flow-a851793's but for the order of the pins of ``clknet_port_0`` in the
DEF: the tree step's port-register pass took its registers in the order of
their OpenSTA handles, which are addresses. The ECO's prepare step then
inserted 93 antenna diodes where run flow-a851793's had inserted 95, and the
two rounds came out otherwise. Before the upsize step the worst setup slack
in ``func`` was -0.197 ns (run flow-a851793: -0.064 ns); the step swapped
``_24457_`` and ``_24477_``, which took the path at
``u_multicast.cl_addr_q[8]`` to +0.393 ns, and its timing read worst setup
+0.129 ns in ``func`` and +0.285 ns in ``shift`` and ``capture``, and hold
+0.050 ns. The ECO's metal DRC found no marker. The run was stopped while it
wrote the hand-off views, when its machine stopped, and its build folder and
log were lost; these figures are those that its log showed before. A run of
the present flow does not repeat them, since from b73e52b the port-register
pass takes the registers in the order of their names.

Run flow-b73e52b
----------------

``make signoff NUM_CORES=8`` of b73e52b, whose port-register pass takes the
registers in the order of their names, ran on a clean clone from 14:34 with an
empty build folder under ``/var/cache``. The tree step's report gives run
flow-a851793's figures (worst ``core_clk`` port register 0.535 ns from the
mean before the pass, 0.211 ns after, one leaf moved), and the scan
description is that of trial up-1 (5,103 scan flops, chains of 637 to 639
flops, seven lockup latches). The base flow was routed at 15:54 with no
violation. The ECO's prepare step renamed 18 scan clock tree nets and
buffers, buffered 153 weak drivers and inserted 71 and 6 antenna diodes (run
flow-a851793: 92 and 3), so this run's ECO database differs from the earlier
runs' from here on. The first round's check read setup -0.372 ns in ``func``
at slow before routing, and its electrical fix buffered 51 SRAM input groups
and 20 drivers.

The second round's ``func`` repair read -0.321 ns at
``u_multicast.cl_addr_q[8]`` on the sign-off's extraction of the first
round's result, and setup repair stopped in its first move at 17:22:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_24477_/Y' and net '_00331_' at grid (1119600, 234000): found route to 1 pins, expected 3
   Error: eco.tcl, 609 RSZ-0074

``_24477_`` is the ``nand2b_1`` at the end of the path that the upsize step
was made for. Its net ``_00331_`` has four pins: the driver, ``rebuffer17250``
in the same global-route cell (a buffer of the first round's repair), the
register's D pin and the diode ``ANTENNA_399`` 400 µm away. Its route, as
``grt::write_segments`` lists it after ``global_route -start_incremental`` on
the same database, climbs from Metal1 to Metal5, runs on TopMetal1 from
y = 234 to 75.6 µm and comes down to both far pins. The route reaches every
pin, and the resizer's walk of it still found only the buffer beside the
driver; the cause inside the resizer was not found. The run ended there with status 2
after 2 h 49 min. Setting the placement parasitics source again after
``global_route -start_incremental`` did not change the resizer's choice (a
session of our own on the same database stopped in the same way).

From c74211b, setup repair that stops on RSZ-0074 runs again without
buffering (``-skip_buffering``) on the design as the stopped run left it. A
repair that never meets the error runs as before, so the first round and
every earlier step of a run are unchanged. In a session of our own on the
run's database, the second round's ``func`` repair then read +0.278 ns on
its own estimate.

Trial rc-1
----------

Trial rc-1 ran the rest of ``make signoff``'s ECO recipe (``mk/flow.mk``)
by hand on run flow-b73e52b's build, from the second round's ``func``
repair on, with ``flow/eco.tcl`` of c74211b at 8 threads, from 18:02 to
19:10: the three repairs and checks of the second round, its routing, the
sign-off's extraction, its electrical fix, the extraction again, the upsize
step, ORFS's final report and GDS steps and the kit's metal DRC. Since the
first round met no RSZ-0074, its result is what ``make signoff`` of c74211b
builds up to that point, if the base flow repeats run flow-b73e52b's.

The second round's ``func`` repair stopped on RSZ-0074 as in the run, ran
again without buffering, and took the worst setup slack from -0.321 to
+0.278 ns on its own estimate, with 6 resizes, 7 pin swaps and 3 hold
buffers. The check before routing read +0.126 ns in ``func`` and +0.289 ns in
``shift`` and ``capture``. Routing ended with no violation, the electrical
fix buffered one driver, and on the sign-off's extraction of that result the
upsize step found no ``nand2b_1`` on a failing path (worst setup +0.145 ns in
``func``, +0.289 ns in ``shift`` and ``capture``). The kit's metal DRC found
no marker.

``signoff run --only parasitics,slack,clocks,electrical,routing,antenna -D
flow=base_eco`` on the trial (own ``--out``, 8 threads) passed all six
groups:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 52 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  electrical   28 of 28 items passed, 191 s
   PASS  slack        57 of 57 items passed, 192 s
   PASS  routing      6 of 6 items passed, 246 s
   PASS  clocks       39 of 39 items passed, 310 s
   figures: wire_length_um=2.8004e+06 period_ns=8.5734 setup_slack_ns=0.14484 hold_slack_ns=0.048082

Setup at slow is +0.145 ns in ``func`` (``u_multicast.read_ptr_q[0]`` to
``u_multicast.cl_addr_q[5]``), +2.109 ns at typical and +2.707 ns at fast,
and +0.289 ns in ``shift`` and ``capture``; hold is +0.048 ns at fast, at an
SRAM data input. The worst slew is 0.559 ns against 0.595 at an SRAM input
and the worst load 58.9 fF against 64 at an SRAM output, at slow; the
clock-pin slew is 55 ps at typical; port skew in ``func`` is 0.419 ns
(``core_clk``) and 0.420 ns in the test modes (``scan_clk[1]``). The other
sign-off groups (DRC, LVS, power, IR, function and the rest) and the
project's scripts were not run on the trial, and its views were not
committed, so the committed views stay trial up-1's.

``make views`` on the trial (6 threads, 20 minutes) wrote a LEF identical to
the committed one. ``signoff run --only rebuilt`` on the trial's views (own
``--out``) fails on the Liberty files: 301 entries of the slow and 274 of
the fast file differ from the committed ones, trial up-1's (for example the
``aclk`` pin capacitance, 0.0846 pF in the trial's slow file against
0.0894), while the LEF and the supply taps are equal. A ``make signoff`` of
the current commit that repeats the trial will therefore fail ``rebuilt``
and ``record`` until its views and figures are committed. The kit's antenna
deck made stricter (``scripts/antenna_strict.sh``, design review V3) on the
trial's hand-off GDS fails as on trial up-1's, with 44 markers at the same
six ratios of 200.3 to 238.2.

Runs flow-834587d-k and flow-834587d
------------------------------------

Both are ``make signoff NUM_CORES=8`` of 834587d (the flow of c74211b, the
RTL of aa42940) on clean clones, started at 20:22 on one machine:

* Run flow-834587d had an empty build folder under ``/var/cache``. It ran at
  a nice level of 10 beside the other runs.
* Run flow-834587d-k had a build folder that held a copy of run
  flow-b73e52b's base flow (the ECO variant's folders removed). The base's
  inputs and their content stamps were unchanged, so ``make`` began at the
  timing ECO, whose input ``flow/eco.tcl`` had changed.

Run flow-834587d routed its base by 21:42. Its ``6_final.def`` and the body
of its ``6_final.spef`` equal run flow-b73e52b's, and its ``6_final.v`` is
byte-identical, so the base flow of the present commit repeats itself from
an empty build folder, and run flow-834587d-k's base is the one that the
current commit builds.

In run flow-834587d-k the prepare step and the first round gave logs equal
to run flow-b73e52b's but for times and paths. The second round's ``func``
repair stopped on RSZ-0074 at ``_24477_``, as in that run, and ran again
without buffering; that round's repair, check, routing and electrical logs
equal trial rc-1's, and the ECO's ``6_final.def`` and ``6_final.v`` equal
trial rc-1's. The ECO's metal DRC found no marker. The ECO, metal DRC
included, ended at 23:13, and the views were written by 23:37; the run was then stopped, since
its own sign-off would have compared the new database against trial up-1's
committed views and record. Run flow-834587d wrote the same ECO database
(equal ``6_final.def``) at 23:54 and ended its ECO, metal DRC included, at
00:33, 4 h 11 min after its start. Its hand-off views were written by 00:54
and equal run flow-834587d-k's without their header lines (LEF, the six
Liberty files, both netlists, both SPEF files, the ``func`` SDC at slow and
the chain description), and its GDS differs only in the timestamps of its
library and structure records; the run was then stopped for the same
reason.

The views of run flow-834587d-k equal trial rc-1's (LEF, both ``func``
Liberty files, netlist and slow SPEF, compared without their header lines).
The LEF equals trial up-1's, so the pin table is unchanged; the two
Liberty files differ from up-1's. They were copied into a clone of
834587d, and ``signoff run signoff/ipp.toml -D flow=base_eco --record -j 8``
(own ``--out``) ran on run flow-834587d-k's build from 23:37 to
00:15:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  drc          3 of 3 items passed, 2262 s
   PASS  lvs          11 of 11 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  gatesim      24 of 24 items passed, 716 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 2.5402e+06 (at most 2.3e+06) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6.0997e+05 wire_length_um=2.8004e+06 power_mw=26.059 period_ns=8.5734 setup_slack_ns=0.14484 hold_slack_ns=0.048082 ...
   SIGNOFF OPEN ipp-func (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Every check passes except the outline goal, which is on the pending list.
Setup at slow is +0.145 ns in ``func`` (``u_multicast.read_ptr_q[0]`` to
``u_multicast.cl_addr_q[5]``), +2.109 ns at typical and +2.707 ns at fast,
and +0.289 ns in ``shift`` and ``capture``; hold +0.048 ns at fast. The
worst slew is 0.559 ns against 0.595 (``u_lookup.u_way0.u_macro/A_DIN[54]``)
and the worst load 58.9 fF against 64 (``u_multicast.u_copy_list.u_macro/A_DOUT[60]``),
at slow; the clock-pin slew is 55 ps at typical; port skew is 0.419 ns in
``func`` (``core_clk``, ``u_cell_store.u_bank3.rdata_q[32]`` early) and
0.420 ns in the test modes (``scan_clk[1]``). Power is 26.06 mW and the IR
drop 0.261% on VDD and 0.301% on VSS; coverage 100% of lines and 448 of 449
branches; mutants 28 of 30 (survivors 13 and 23) and 20 of 20; gate-level
simulation 24 of 24.

In a second clone with the same views, ``signoff run signoff/ipp.toml -D
variant=shift -D flow=base_eco --only
bench,size,placement,routing,power,ir,slack,constrained,exceptions,goals
--record -j 4`` gave SIGNOFF PARTIAL with nine groups passed and the
outline goal open: power 26.65 mW on ``test=shift``, IR 0.164% on VDD and
0.165% on VSS. ``runs/signoff.csv`` takes the ``ipp-func`` rows of the
first run and the ``ipp-shift`` rows of the second, and the two Liberty
files and the record are committed at 6fc3c09.

The project's scripts ran on the same build in that clone: the four-state
simulations of the RTL, the synthesized and the final netlist pass; ``make
hold-area`` gives 2.82% (17,179 µm² of 609,969, 0.02% on SRAM inputs);
``make check-scan`` passes its seven checks (chains of 639, 637, 638, 638,
638, 638, 637 and 638 flops, seven lockup latches); ``make scan-shift``
passes; ``make shift-ir`` gives 0.163% on both supplies (1.955 and 1.961
mV); ``make density`` passes with TM2.c left to the chip; and ``make
ir-maps`` wrote the maps that are committed as
``runs/ir/flow_834587d_k_*.png`` (func VSS 3.609 mV, shift VSS 1.977 mV at
their worst). ``make integration-figures`` on the runs gives the tap
currents (21.72 mA a rail in ``func``, 22.21 mA in ``shift``), the scan
port figures and the scan clock of each port given in the integration
notes. ``make try-views NUM_CORES=4`` on the new committed views routed the
small chip top with no violation at both corners and timed every path; the
smallest slack is the fast hold of the lane input, 0.570 ns.

Run flow-6fc3c09
----------------

``make signoff NUM_CORES=8`` of 6fc3c09, the commit that holds run
flow-834587d-k's views and record, ran from 00:35 to 01:32 on a clean clone
whose build folder was a copy of run flow-834587d-k's. No input of the flow,
the ECO or the views had changed in content, so ``make`` went straight to
the sign-off and the project's scripts:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2248 s
   OPEN  goals        4 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN ipp-func (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL ipp-shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``rebuilt`` finds no entry of the two Liberty files different and the LEF
and supply taps equal, and ``record`` finds every figure within 2% of
``runs/signoff.csv``. The ``ipp-shift`` run (``--only power,ir``) passed
with 26.65 mW and 0.164% on VDD and 0.165% on VSS. The project's scripts all
passed: the three four-state simulations, ``make hold-area`` (2.82%, 0.02%
on SRAM inputs), ``make check-scan`` (7 passed), ``make scan-shift``,
``make shift-ir`` (0.16%), ``make ir-maps`` (the same worst drops as the
committed maps) and ``make density``. ``make`` ended without an error.
