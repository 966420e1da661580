The electrical step and release 1.0
====================================

Route-14 left one setup miss and 69 slew and 23 load misses at slow (run
record "Weak drivers, the ECO script and route-14"). This record gives the
step that the ECO round gained for them (0d3e38e and 883f12a), its trials on
route-14's routed round, and the release run of the round with it.

Where route-14's misses came from
---------------------------------

The sign-off's extraction of the round's start (``ipp-eco-parasitics``) and
of route-14's final database were compared net by net for every pin that the
sign-off reported over a limit (``make signoff`` of a3816fa, ``--release``
run). Three causes account for all of them:

* Nets that the round's ``repair_design`` made. Its fanout buffers
  (``fanout17605`` and four more) had no parasitics in the repair session,
  which counts such nets as ideal wires, and once routed they drove 313 to
  425 fF at slow.
* Registers. ``repair_design`` fixed the 451 fF net of
  ``u_multicast.u_copy_list.rdata_q[32]`` by resizing the register, and the
  round undoes every register resize, since the tree and its sinks stay in
  place. The net was 467 fF at sign-off. The lockup latch
  ``u_scan_lockup_2_1`` (300 fF, 1.9 ns of slew into the one setup miss) is
  the same case.
* SRAM nets, which the repair holds. 42 SRAM input pins were over the
  macros' 0.595 ns slew limit at slow, and 10 SRAM outputs over their 64 fF
  load limit.

None of these changes much once routed: the nets that the round routes
again are the only ones whose extraction moves. So the new step reads the
sign-off's extraction of the routed round and buffers what is within 5% of a
limit there (doc/backend.rst, "Timing ECO", step 6).

Trials on route-14's routed round
---------------------------------

Each trial ran the new step on a copy of the routed round of the clean build
of a3816fa (``6_1_fill.odb``, identical to route-14's), at 8 threads, then
the sign-off's ``parasitics``, ``slack``, ``clocks`` and ``electrical``
checks on the result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Selection
     - Buffers
     - Outcome
   * - eco-5a
     - load limit 285 fF for every cell
     - 49 SRAM input groups, 77 drivers
     - stopped in routing: the 45 drivers that eco-5b leaves out were over
       285 fF but under 95% of their own cells' limits (0.6 to 4.8 pF for
       sizes 2 and up), such as placement buffers (``place12799``, a
       ``buf_4``) and the scan-enable tree, and needed no buffer
   * - eco-5b
     - each cell's own load limit; ``func``'s SDC
     - 49 SRAM input groups, 18 cell drivers, 14 SRAM outputs
     - slack, clocks and electrical clean; ORFS's final report then crashed
       (signal 11 in the power analysis) on the SDC that the step wrote,
       which held ``func``'s constraints and the flow's together
   * - eco-5
     - as eco-5b, with the flow's SDC only
     - the same 81 buffers
     - the same sign-off figures as eco-5b; final report, GDS and the kit's
       DRC of the round pass

The sign-off's figures of eco-5 (``signoff run --only
parasitics,slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14
     - eco-5
   * - ``func`` setup, slow / typical / fast
     - −0.184 / +1.159 / +2.010 ns
     - +0.087 / +1.918 / +2.416 ns
   * - ``shift`` and ``capture`` setup, slow
     - +0.219 ns
     - +0.239 ns
   * - Hold, every mode and corner
     - +0.037 ns
     - +0.034 ns (``shift``, typical)
   * - Slew over the limit, slow / typical / fast
     - 69 / 5 / 2 pins
     - none; worst 0.573 ns against 0.595 at an SRAM input at slow
   * - Load over the limit, slow / typical / fast
     - 23 / 11 / 5 pins
     - none; worst 59.3 fF against 64 at an SRAM output at slow
   * - Clock-pin slew, port skew
     - 53 ps; 0.411 ns (``func``, ``core_clk``) and 0.403 ns (test modes)
     - 53 ps; 0.416 ns (``func``, ``core_clk``) and 0.405 ns (test modes,
       ``scan_clk2``)

The worst ``func`` path at slow is now ``u_axi_regs.counter[9]`` bit 1 to
bit 31 (+0.087 ns), a path that the buffers do not touch; the lockup latch
path is +1.918 ns at typical and is no longer the worst at slow.

Release 1.0
-----------

``make signoff NUM_CORES=8`` ran once from a fresh clone of 48341cd with an
empty build folder and an empty ``HOME``, in one invocation, and took
8,561 s (2 h 23 min). Its flow repeated route-14 and its ECO round repeated
eco-5: its final DEF and
netlist are byte-identical to eco-5's, its GDS differs only in the
timestamps, and the electrical step buffered the same 49 SRAM input groups
and 32 drivers. Its verdicts:

- ``signoff run`` (``func``, every check): SIGNOFF OPEN ipp-func, 29 passed;
  open: goals; not applicable: lock, frozen, levels, faults. ``rebuilt``
  and ``record`` pass, so the views and figures committed from eco-5 are
  this build's.
- ``signoff run`` (``shift`` power and IR): both pass, 27.09 mW.
- The project's scripts: all pass (below).

``signoff run signoff/ipp.toml --release`` then ran on the same build for
both variants::

   SIGNOFF FAIL ipp-func (not signed off): 29 passed; failed: goals;
   not applicable: lock, frozen, levels, faults
   SIGNOFF FAIL ipp-shift (not signed off): 29 passed; failed: goals;
   not applicable: lock, frozen, levels, faults

The only item that fails under the release bars is the outline goal, which
stands on the pending list (die area 2,540,160 µm² against at most
2,300,000; run record "Floorplans at 56%"), so release 1.0 is not signed
off. Everything else passes, and the project's own scripts pass on the final
database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make four-state`` (RTL, synthesized and final netlists)
     - FOUR_STATE PASS, three times
   * - ``make hold-area``
     - 3.35% of 609,729 µm², 0.05% on SRAM inputs; PASS
   * - ``make check-scan``
     - 7 passed, 0 failed (chains of 636 to 639, groups of 1,274 and 1,275,
       five lockup latches)
   * - ``make scan-shift``
     - SCAN_SHIFT PASS, spread 0.47%
   * - ``make shift-ir`` (stand-in)
     - SHIFT_IR PASS, 26.93 mW, VDD 0.178%, VSS 0.169%
   * - ``make ir-maps``
     - ``func`` 0.225% and 0.226%, ``shift`` 0.180% and 0.170%; the maps are
       in ``runs/ir``

Two checks outside the command ran on eco-5's database, which is release
1.0's. The kit's density deck on the hand-off GDS, with the fill of 48341cd,
failed six rules (global Activ, Metal1, Metal2, Metal3 and Metal5 under 35%,
and Metal2 under 25% in one 800 µm window; TopMetal2 is the chip's). The
fill of 15fb4dc meets them: ``make views`` at 15fb4dc on a copy of release
1.0's build, then ``make density``, gave ``result PASS`` with TM2.c left to
the chip (Activ 36.63%, Metal1 40.17%, Metal2 38.21%, Metal3 39.81%, Metal5
52.71%), and its LEF and Liberty equal release 1.0's. Release 1.0's own GDS
has the old fill. The kit's antenna deck, made
stricter so that a diode joined only through a higher metal does not count,
marked four nets, with cumulative ratios of 200.9, 207.8, 207.8 and 208.9
against 200 (gates at (586.9, 108.0), (1245.1, 129.4), (645.1, 445.1) and
(713.5, 1060.7) µm). The command's own antenna check and the flow's pass on
them; they are left open.
