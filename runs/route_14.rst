Weak drivers, the ECO script and route-14
=========================================

Route-14 is the closure run after route-13 on the released outline (2,016 by
1,260 µm), with route-13's floorplan, reserves and clock tree. It changes
three things, each from a report of route-13 or of the trials on this page:
the scan stitching (f67f550), the ECO round that keeps the clock tree and its
registers in place (acf4b51), and buffers for weak drivers of long wires in
the ECO round (6636cf4). The trials ran at 4 to 8 threads; route-14 and the
release run at 8.

Spine trial (fb-spine)
----------------------

Route-13's worst setup path and most of its slew misses are nets that global
routing took round the spine. The floorplan document ("Spine and vertical
crossings") counts the upright crossings of SRAM rows M and L0 with
``scripts/route_crossings.py`` and asks for a spine of 83 µm. Run fb-spine
took 86 µm from the east column (80 to 62 µm) and the west column (249.4 to
238.9 µm), with the scan fix below, from route-13's synthesis:

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement HPWL (dbu)
     - Global-route extra iterations
     - Global-route wire (µm)
     - Metal5 demand
   * - route-13
     - 1.840 × 10⁹
     - 12
     - 3,514,579
     - 97,372
   * - fb-spine
     - 1.888 × 10⁹
     - 31
     - 4,084,927
     - 138,260

The columns carry as many crossings as the spine, so moving width between
them moved the detours. The run was stopped after global route, and the
spine stays at 57.5 µm.

ECO script on route-13 (eco-4)
------------------------------

The ECO script changed after route-13's ECO round ran (acf4b51: the clock
tree and its registers keep their places and sizes). Run eco-4 ran it on
route-13's routed database, with the sign-off's timing after it
(``signoff run --only timing``):

.. list-table::
   :header-rows: 1

   * - Round on route-13
     - Setup, ``func``, slow
     - Hold, worst of all modes and corners
     - Slew / capacitance pins at slow
   * - route-13's round (8c4f41f)
     - −3.221 ns, 12 endpoints
     - −0.122 ns (fast, ``func``, 89 endpoints)
     - 136 / 57
   * - eco-4 (acf4b51)
     - −4.871 ns, 11 endpoints, 7.765 ns in all
     - +0.040 ns, met everywhere
     - 165 / 65

Keeping the tree and registers in place met hold after routing, where
route-13's round lost it to rerouted clock nets. Setup and slew were worse on
the same few nets: u_lookup.look_q[2] to u_lookup.u_addr_gate/GATE, whose
path ends on u_lookup.addr_load, a nand3_1 driving 2,145 µm of wire.

Weak drivers of long wires
--------------------------

On route-13's database ``repair_design`` and ``repair_timing`` reported
``makeBufferedNet failed`` (RSZ-0075) on exactly these drivers, since they
rebuffer along the Steiner tree of the pins, which for a detoured net is a
fraction of its wire; and the cells (nand3, o21ai) have no stronger size in
the kit. The ECO round now gives every signal driver whose output slews over
1.5 ns at slow a ``sg13g2_buf_8`` beside it that takes all its loads.

A first version did this inside the ``func`` repair session (65ae6f0). On
route-14's database it buffered 276 drivers, but the old driver pin kept the
wire's extracted parasitics in that session, and the next sessions read none
for the new nets: the ``func`` check after the test modes' repairs showed six
hold misses at fast down to −0.273 ns (u_lookup.u_way0.read_done_q to the
read gate through the new buffer), hidden from the repair. That round was
stopped. The buffers are now placed and routed in the round's first step,
selected on the flow's final extraction, so the sign-off's extraction that
the repair steps read includes them (6636cf4).

Route-14
--------

Route-14's flow ran from synthesis to GDS at 65ae6f0 (scan stitching of
f67f550, route-13's synthesis and floorplan, whose inputs are the same) and
its ECO round at 6636cf4, in one build folder at 8 threads. The clean
``make signoff`` of 6636cf4 (below) rebuilt it from an empty build folder
and gave the same database: the final reports before and after the ECO round
are identical to the last digit, and so is the placed DEF after the scan fix
of 6d78acc.

Global routing took 21 extra iterations to no overflow (3,609,604 µm of
wire), and detailed routing ended with no violation. The flow's final report
gave ``func`` setup −1.581 ns at slow (TNS −29.07 ns) and hold −0.196 ns at
slow and −0.318 ns at fast.

The ECO round buffered 186 weak drivers in its first step (372 nets rerouted
to no violation with two antenna rounds). Its ``func`` repair started at
−1.711 ns (hold −0.426 ns) on the sign-off's extraction, found 3 slew, 21
fanout and 22 capacitance misses where route-13 had 60, 18 and 65, and ended
at −0.203 ns on one endpoint with hold at +0.050 ns (74 hold buffers). After
its incremental route the project's own extraction gave every mode's setup
and hold met at slow and fast (``func`` core_clk +0.506 ns, aclk +0.133 ns,
hold +0.085 ns at slow and +0.002 ns at fast), and the kit's DRC of its GDS
gave no marker.

Sign-off (signoff 1.6d) of the ECO round's database, from the clean
``make signoff`` of 6636cf4 and the ``--record`` run at 6c455ff on the same
build:

.. list-table::
   :header-rows: 1

   * - Class
     - Route-13
     - Route-14
   * - Setup, ``func``, slow
     - −3.221 ns, 12 endpoints
     - −0.184 ns, 1 endpoint (scan path from the lockup latch
       u_scan_lockup_2_1 to u_axi_sync.stage[0]/SCD, 1.9 ns of slew)
   * - Setup, ``func``, typical and fast
     - +1.294, +2.182 ns
     - +1.159, +2.010 ns
   * - Setup, ``shift`` and ``capture``, slow
     - +0.401 ns
     - +0.219 ns
   * - Hold, worst of every mode and corner
     - −0.122 ns (fast, ``func``)
     - +0.037 ns (typical), met everywhere
   * - Slew / capacitance pins, slow, typical, fast
     - 136/57, 31/38, 14/15
     - 69/23, 5/11, 2/5
   * - Clock-pin slew, port skew
     - 54 ps; 0.31 ns
     - 53 ps; 0.41 ns (``func``, core_clk, within 0.5)
   * - Cell area, hold buffers
     - 599,226 µm²; 2.65%
     - 608,303 µm²; 3.36% (1,250 buffers, 20,412 µm²; 0.05% on SRAM inputs)
   * - Routed wire
     - 2,874,000 µm
     - 2,945,972 µm
   * - ``func`` power and IR (20 to 48 µs)
     - 25.95 mW, 0.209%, 0.224%
     - 26.24 mW, VDD 0.225%, VSS 0.226%
   * - ``shift`` power and IR (161 to 323 µs)
     - 26.85 mW, 0.177%, 0.168%
     - 27.07 mW, VDD 0.180%, VSS 0.170%
   * - DRC, LVS, antennas, routing, gatesim
     - pass
     - pass (gatesim 22 of 22)

The worst detours remain (u_lookup.u_way0.wdata[41]: 3,145 µm of wire in a
455 µm box; u_multicast.copy_entry[52]: 3,512 in 876), but their drivers are
now strong enough. The slew misses left are drivers that the flow's
extraction put under the 1.5 ns threshold and that the incremental route and
the sign-off's slow corner then took over the limit, and SRAM input nets,
which the round's repair did not touch.

Clean make signoff of 6636cf4
-----------------------------

``make signoff NUM_CORES=8`` ran from a fresh clone of 6636cf4 with an empty
build folder, in one invocation, and took 6,824 s (1 h 54 min). Its verdicts:

- ``signoff run`` (func): SIGNOFF FAIL, 25 checks passed; failed: slack,
  rebuilt and record; open: electrical and goals. Slack failed because the
  pending list of that commit still held route-13's hold row, which nothing
  failed under; rebuilt because the committed Liberty views were route-13's;
  record because runs/signoff.csv held route-13's figures (setup −3.221 ns
  against −0.184).
- ``signoff run`` (shift power and IR): PASS on both, 27.07 mW.
- ``make check-scan`` failed: the chain description gave ``flops 0``, since
  the scan fix of f67f550 reused the name of the total flop count for each
  domain's. The chains were right (eight of 636 to 639, five lockup latches).
  6d78acc fixes the name; a placement from it is identical to this one, and
  its description gives 5,099 flops and passes the check. ``make`` stopped
  the scripts there, so ``scan-shift``, ``shift-ir`` and ``ir-maps`` did not
  run in that invocation. ``make ir-maps`` ran afterwards on the same build
  (``runs/ir``).

The Liberty views, the pending list and runs/signoff.csv were then brought
to this build (6c455ff). The ``--record`` run there, on the same build, gave::

   SIGNOFF OPEN ipp-func (not signed off): 26 passed; open: slack, electrical, goals;
   not applicable: lock, frozen, levels, faults, record

Route-15 (e5cca69: drive buffers from 1.0 ns and ``repair_design`` on the
SRAM inputs) started from a clean clone at 7 threads. Its ECO round buffered
746 drivers, and rerouting their 1,492 nets left 169 antenna violations,
whose repair took detailed routing back to 12,479 violations; it was still
converging after 40 minutes and was stopped, unjudged, so that the cores could
go to a clean build of the release candidate. e5cca69 is backed out on main
(2226381).

A clean ``make signoff`` of a3816fa, the candidate for release 1.0
(route-14's flow with the scan fix, the views, pending list and
runs/signoff.csv of this record), was started at 8 threads. Its flow and ECO
round repeated route-14: the same final reports before and after the ECO
round, 186 drive buffers, the same nets touched in each mode and no DRC
marker. Once its views were built, ``signoff run signoff/ipp.toml
--release`` ran on its build for both variants::

   SIGNOFF FAIL ipp-func (not signed off): 27 passed; failed: slack, electrical, goals;
   not applicable: lock, frozen, levels, faults
   SIGNOFF FAIL ipp-shift (not signed off): 26 passed; failed: slack, electrical, goals,
   record; not applicable: lock, frozen, levels, faults

The views rebuilt from a3816fa equal the committed ones (rebuilt passes), and
its figures equal route-14's (record passes for ``ipp-func``). The slack,
electrical and goals items that fail are the pending ones, which the release
bars do not accept. The shift variant's record check also failed, because
runs/signoff.csv holds no row for ``ipp-shift`` yet: it needs one ``--record``
run of that variant. The ``make signoff`` invocation itself had not finished
its sign-off and scripts when the work was landed, and it was stopped, so
release 1.0 is not made.
