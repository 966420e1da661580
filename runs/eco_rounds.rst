Rerouted nets and the ECO round
===============================

Run flow-29be75d, the first ``make signoff`` of the flow after release 1.0
(release 1.0's floorplan with the 16-cut tap pads), ended with setup and load
misses that the ECO round had made itself. This record gives that run's
figures, the causes found on the build of a later run of the same flow, and
the two changes to ``flow/eco.tcl`` that follow from them.

Run flow-29be75d
----------------

``make signoff`` of 29be75d on a clean clone beside the lock, at 8 threads,
with one ECO round, ended after 12,085 s with exit 2: SIGNOFF FAIL for
ipp-func, 26 checks passing, ``goals`` open and four failing.

* ``slack``: setup at slow in ``func`` missed by 0.849 ns at 9 endpoints
  (TNS -4.874 ns), from ``u_lookup.clear_q`` to ``u_lookup.way_men_q[2]``.
  On the path, net13463 (driver buf_2 ``place13468``) had 74 fF in the
  extraction that the repair read and 145 fF at sign-off, and the round's
  fanout buffer ``fanout17335``, a buf_1, drove 197 fF. Hold passed at
  +0.031 ns.
* ``electrical``: 8 pins slewed 3.192 ns against 2.507 (``_23003_/A2``,
  ``_18544_/A``), and ``_18543_/Y`` and ``_13400_/Y`` loaded 485.1 and
  450.1 fF against 300, at every corner and mode. Their nets (``_02996_``
  and ``_10093_``) had 221 and 230 fF in the extraction that the round's
  electrical step read, so it left them alone, and 425 and 394 fF of wire
  after it; ``_02996_`` had 2,829 µm of wire.
* ``rebuilt`` and ``record``: the committed views and record are release
  1.0's.

``drc``, ``lvs``, ``antenna``, ``routing``, ``clocks``, ``power``, ``ir``,
``gatesim``, ``mutants``, ``coverage``, ``equiv`` and ``lock`` were among the
checks that passed, and ``make density`` passed on its GDS (Activ 36.61%,
TopMetal2 left to the chip). ``func`` IR drop was 2.655 mV (VDD) and
2.672 mV (VSS), power 26.149 mW, standard-cell area 607,170 µm².

Where the misses came from
--------------------------

A ``make signoff`` of f774d70 (run flow-f774d70, whose flow files are
those of fff9f66: two ECO rounds) was run on a clean clone at 8 threads and
stopped by hand in the first round's check step, after its prepare step and
repairs. Its base flow repeats flow-29be75d's; its first-round ``func``
repair read -1.203 ns before and +0.059 ns after, as in the earlier run of
fff9f66. The prepare step's database was compared net by net with the
flow's final database (each signal net's wire length and pins, read with
OpenROAD's Python API).

* The prepare step buffered 175 weak drivers and took the wires off the 350
  nets whose pins changed. Its result had 1,211 more nets whose pins had
  not changed but whose wires had, 22,992 µm longer in all:
  ``u_multicast.copy_entry[39]`` from 779 to 2,272 µm,
  ``u_multicast.copy_entry[32]`` from 929 to 2,215 µm, and
  ``u_lookup.u_way0.wdata[17]`` from 649 to 1,505 µm.
* The incremental global route does this. When the new nets overflow a
  gcell edge, it takes the wires off every net that crosses an overflowing
  edge and routes them again, up to 30 times (OpenROAD's
  ``GlobalRouter::updateDirtyRoutes``, unless ``-allow_congestion`` is
  given). The prepare step, repeated up to its ``global_route
  -end_incremental`` on the flow's final database, left 795 nets without
  wires after it against the 350 that it had released; with
  ``-allow_congestion`` it left the 350 and ended with 70 gcell edges over
  capacity (4 horizontal and 3 vertical at most). Antenna repair runs the
  same incremental route after placing its diodes. The rerouted nets
  detour, and the repair steps, which read the extraction of the round's
  start, cannot see them; the electrical step's own routing does the same
  to nets that it did not buffer, which fits ``_02996_`` and ``_10093_``.
* Detailed routing does not do it. On a copy of the flow's final database
  with 51 buf_4 inserted on nets spread over the block, the incremental
  global route released only their 102 nets (no overflow), and detailed
  routing (10 minutes at 3 threads) changed 16 other nets by at most 8 µm.
* The repair sessions read the sign-off's SPEF and no parasitics source, so
  the resizer counts every net that it makes or changes as an ideal wire.
  In a trial of the ``func`` repair step on the flow's final database and
  SPEF, its 104 new cells saw 404 fF of load in all, the pins only (its buf_1
  fanout buffers at most 22 fF). With the placement source
  (``est::set_parasitics_src placement`` after the SPEF is read) the
  repair found the same 29 slew, 9 fanout and 42 load violations, so the
  extraction of the other nets stood, and its 109 new cells saw 3,021 fF,
  the largest fanout net 242 fF; setup repair then added 7 buffers and
  upsized 17 cells instead of upsizing 34, and ended at +0.170 ns against
  +0.200 before. ``fanout17335`` of flow-29be75d is such a buffer.

Changes
-------

* Every incremental global route of the round and its antenna repair run
  with ``-allow_congestion``, so only the nets that a step changed are
  routed again and detailed routing resolves the overflow that they leave.
* The repair sessions set the placement parasitics source after reading the
  SPEF, so the nets that the resizer makes or changes carry a Steiner-tree
  estimate, and every other net keeps the sign-off's extraction.
* Design and setup repair do not use ``sg13g2_buf_1`` (trial eco-s, below).

The two rounds of fff9f66 stay. None of these changes has been through a
``make signoff`` yet; the trials below are as far as they got.

Trial eco-r
-----------

Trial eco-r ran the ECO rounds of f88ba88's ``flow/eco.tcl`` (in a working
copy that differed from it only in two comments) on the base flow's final
database of run flow-f774d70, at 8 threads, with a script that runs the
ECO target's steps one by one, then the sign-off's ``parasitics``,
``slack``, ``electrical`` and ``clocks`` checks on the second round's
filled database (``signoff run ... --only parasitics,slack,electrical,clocks``
for ``ipp-func``). The views, the final report, the GDS and the other
checks were not run.

.. list-table::
   :header-rows: 1

   * - Step
     - flow-f774d70 (fff9f66's ECO)
     - eco-r
   * - prepare: time, nets with unchanged pins given new wires
     - 115 min, 1,211 (+22,992 µm)
     - 19 min, 442 (+637 µm)
   * - prepare: antenna violations, diodes
     - 56, 122
     - 36, 53
   * - round 1 ``func`` repair: before, after, nets touched
     - -1.203, +0.059 ns, 421
     - -1.092, +0.213 ns, 222
   * - round 1 routing: time
     - 46 min (earlier run of fff9f66)
     - 12 min
   * - round 1 routing: nets with unchanged pins given new wires
     - not measured
     - 145 (-96 µm) against the prepare step
   * - round 1 electrical fix
     - 66 SRAM input groups, 29 drivers (earlier run of fff9f66)
     - 56 SRAM input groups, 16 drivers
   * - round 2 ``func`` repair: before, after, nets touched
     - -0.849 ns before (earlier run of fff9f66)
     - -0.659, +0.219 ns, 24
   * - round 2 electrical fix
     - not reached
     - 2 SRAM input groups, 0 drivers
   * - prepare to the end of round 1, of round 2
     - 147 min (earlier run of fff9f66), not reached
     - 50 min, 68 min
   * - sign-off ``slack`` after round 2, setup at slow
     - not reached (flow-29be75d after one round: ``func`` -0.849 ns, 9
       endpoints, TNS -4.874)
     - ``func`` -0.226 ns, 2 endpoints, TNS -0.320; ``shift`` and
       ``capture`` -0.200 ns, 1 endpoint; hold +0.048 ns
   * - sign-off ``electrical``, ``clocks``
     - not reached (flow-29be75d: ``electrical`` failed, 8 slew and 2 load
       misses)
     - pass (28 of 28, 39 of 39)

The nets that flow-29be75d's rounds had lengthened kept their wires in
eco-r: ``_02996_`` and ``_10093_`` stayed at 946 and 964 µm through the
first round's routing (2,829 µm for ``_02996_`` at flow-29be75d).

The three endpoints that still miss have the same cause. The ``func`` path
from ``u_lookup.clear_q`` to ``u_lookup.word_q[3]`` runs through
``rebuffer17350`` and ``rebuffer17507``, and the ``shift`` and ``capture``
path from ``u_queue_manager.read2_valid_q`` to the enable of
``u_fabric_tx.u_request_gate`` through ``fanout17505`` and
``fanout17336``: buf_1 cells that the rounds' repair inserted, each driving
143 to 155 fF once routed (0.83 to 0.96 ns each). The repair's Steiner
estimate of those nets is far shorter than their routed wire. The ``shift``
and ``capture`` sessions also see the nets that the ``func`` session made as
ideal wires; estimating all nets from placement before reading the SPEF did
not change that: on the first round's repaired database the ``shift``
repair read +0.807 ns either way and touched no net.

Each session's own check (the ``check`` step) is no guide here: it reads
the SPEF of the round's start, in which a net that the repair split still
carries all of its old wire while the new part counts as an ideal wire. It
read -0.624 ns for ``func`` after the first round's repair, where the
repair had ended at +0.213 ns and the routed result read -0.659 ns.

A third round on the same database stopped in its ``func`` repair with
RSZ-0074 (``Failed to build tree from global routes`` for net
``_03077_``, driven by ``_18640_`` on the ``func`` path above, while the
resizer tried to rebuffer it). With two rounds, the ECO target does not run
a third.

Trial eco-s
-----------

Trial eco-s ran the same steps as eco-r with ``flow/eco.tcl`` of a8c7816
plus the change of the next commit: ``sg13g2_buf_1`` is kept from design
and setup repair (``set_dont_use``) and given back for hold repair. The
prepare step repeated eco-r's. In the first round the ``func`` repair
touched 218 nets (222 in eco-r), and its 14 fanout buffers and 4 of its
rebuffers were buf_2 where eco-r's were buf_1. The first round's electrical
fix buffered 55 SRAM input groups and 14 drivers (56 and 16). The sign-off's
extraction of the first round's result, which the second round's ``func``
repair reads, gave -0.021 ns at 1 endpoint (TNS -0.021 ns) against -0.659
ns and TNS -1.213 ns in eco-r; ``shift`` read +0.936 ns against +0.750.
The second round's repair touched 31 nets. The trial was still in its
second round when this record was written, so its routed result and the
sign-off's checks on it are not known.

