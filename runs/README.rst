Runs
====

Each run that decided something has a record of its own in this folder:
"Grid trial on the ten SRAM wrappers", "Cell count and the recycling depth",
"Global placement of the full design", "The placement checks on bad inputs", "Clock tree runs",
"Global routing runs", "West column fence and channel ends", "Memory
groups by channel", "Floorplans at 56%", "Global-route reserves and
route-13", "Weak drivers, the ECO script and route-14", "The electrical
step and release 1.0", "Candidates at 56%", "Rerouted nets and the ECO
round", "Stalled cells, multicast counts and run flow-b352dcd" and "Port
registers, gated roots and run flow-dabb245" and "Run flow-a851793 and the
upsize step" (with runs flow-8183869, flow-b73e52b, flow-834587d-k and
flow-834587d) and "SRAM pin diodes and run flow-324a865" (with trial dt-1
and run flow-b824c29) for the flow,
and "Function checks" for the sign-off's function checks.

Up to place-5, timing is at the slow corner with 5% OCV and the flow's SDC,
before any clock tree, and hold is at the fast corner with ideal clocks and no
hold repair. Overflow there is the global placer's final density overflow.
Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (µm²)
   * - grid trial
     - global placement
     - not judged (trial netlist)
     -
     -
     - 0.099
     - not run
     -
   * - synthesis, depth 16
     - synthesis
     -
     -
     -
     -
     - not run
     - 308,662
   * - synthesis, depth 32
     - synthesis
     -
     -
     -
     -
     - not run
     - 327,751
   * - synthesis, depth 64
     - synthesis
     -
     -
     -
     -
     - not run
     - 364,979
   * - place-1 (depth 32)
     - global placement
     - −12.165 (scan_en), +0.228 (``core_clk``)
     - −6,040 (all groups)
     - −0.406
     - not kept
     - not run
     - 441,900
   * - place-2 (depth 32)
     - global placement
     - −2.407 (``aclk``), −1.571 (``core_clk``)
     - −13.31 (``core_clk``)
     - −0.412
     - 0.099
     - not run
     - 445,800
   * - place-3 (depth 64)
     - global placement
     - −2.725 (``aclk``), +0.072 (``core_clk``)
     - −8.12 (``aclk``)
     - −0.413
     - 0.098
     - not run
     - 497,800
   * - place-4 (depth 64)
     - global placement
     - −1.567 (``core_clk``)
     - −23.29 (``core_clk``)
     - −0.412
     - 0.099
     - not run
     - 494,471
   * - place-5 (depth 64)
     - global placement
     - −2.638 (``aclk``), +0.067 (``core_clk``)
     - −10.75 (``aclk``)
     - −0.412
     - 0.099
     - not run
     - 494,471

   * - cts-1
     - clock tree (detailed placement failed)
     -
     -
     -
     -
     - not run
     -
   * - cts-2
     - clock tree
     - −0.480 (``aclk``, ``func``)
     - −0.82 (``aclk``, ``func``)
     - −0.586 (``func``)
     -
     - not run
     -
   * - cts-3
     - clock tree
     - 0.082 (``core_clk``, ``func``)
     - 0
     - −0.051 (``func``)
     -
     - not run
     -
   * - route-1
     - global route (stopped)
     - not reported
     -
     -
     - 32,587
     - not run
     -
   * - route-2
     - global route (stopped)
     - 0.264 (``core_clk``, ``func``)
     - 0
     - 0.028 (``func``), −0.125 (``shift``)
     - 1,553
     - not run
     - 588,711
   * - route-3
     - global route (stopped)
     - as route-2
     -
     -
     - 317
     - not run
     - 588,711
   * - route-4
     - global route (stopped)
     - as route-2
     -
     -
     - 121
     - not run
     - 588,711
   * - route-5
     - global route (stopped)
     - as route-2
     -
     -
     - 47
     - not run
     - 588,711
   * - place-6
     - global placement
     - not judged
     -
     -
     - 0.233
     - not run
     - 487,374
   * - route-6
     - global route (stopped)
     - −0.109 (``core_clk``, ``func``)
     - −0.13 (``core_clk``, ``func``)
     - 0.051 (``func``)
     - 28
     - not run
     - 581,352
   * - route-7
     - detailed route (stopped)
     - 0.168 (``core_clk``, ``func``)
     - 0
     - not judged (no wire parasitics)
     - 0
     - 1,898 (iteration 11)
     - 585,525
   * - route-8
     - global route, as route-7
     - as route-7
     -
     -
     - 0
     - not run
     - 585,525
   * - route-9
     - detailed route (stopped)
     - as route-7
     -
     -
     - 0
     - 3,666 (iteration 3)
     - 585,525
   * - route-10
     - GDS
     - −4.166 (``func``, sign-off)
     - −205.3 (``func``, sign-off)
     - −0.167 (``func``, fast, sign-off)
     - 0
     - 0 (router); sign-off drc pass
     - 606,242
   * - route-11
     - detailed route (stopped)
     - not judged
     -
     -
     - 0
     - 4,890 (iteration 1)
     -
   * - eco-1
     - GDS
     - −5.514 (``func``, sign-off)
     - −400.6 (``func``, sign-off)
     - −0.189 (every mode, fast, sign-off)
     - 0
     - 2 (TM1.b, sign-off)
     - 612,803
   * - release
     - GDS, views, sign-off
     - as eco-1
     - as eco-1
     - as eco-1
     - 0
     - as eco-1
     - 612,803
   * - fp1a, fp1b
     - clock tree (detailed placement failed, 40 and 164 cells)
     - not judged
     -
     -
     - not reached
     - not run
     -
   * - fp2, fp3
     - clock tree (detailed placement failed, 66 cells)
     - not judged
     -
     -
     - not reached
     - not run
     -
   * - fp4
     - global placement (diverged)
     -
     -
     -
     - not reached
     - not run
     -
   * - fp5
     - scan step (detailed placement failed, 16 cells)
     -
     -
     -
     - not reached
     - not run
     -
   * - o1
     - global route (60 iterations, not clear)
     - not judged
     -
     -
     - 52
     - not run
     - 586,568
   * - route-12
     - global route (stopped)
     - not judged
     -
     -
     - 2,805 violations at iteration 20
     - not run
     -
   * - r13a
     - global route (stopped)
     - not judged
     -
     -
     - 290 violations at iteration 20
     - not run
     -
   * - r13b
     - global placement (floorplan check failed)
     -
     -
     -
     - not reached
     - not run
     -
   * - route-13
     - GDS, ECO round, sign-off
     - −3.221 (``func``, sign-off)
     - −6.63 (``func``, sign-off)
     - −0.122 (``func``, fast, sign-off)
     - 0
     - 0 (router and ECO round); sign-off drc pass
     - 599,226
   * - fb-spine
     - global route (stopped)
     - not judged
     -
     -
     - 0 after 31 extra iterations (4,084,927 µm)
     - not run
     -
   * - eco-4
     - ECO round on route-13 (script of acf4b51), sign-off timing
     - −4.871 (``func``, sign-off)
     - −7.77 (``func``, sign-off)
     - +0.040 (sign-off)
     - 0
     - not run
     -
   * - route-14
     - GDS, ECO round, sign-off (clean ``make signoff`` of 6636cf4)
     - −0.184 (``func``, sign-off)
     - −0.18 (``func``, sign-off)
     - +0.037 (sign-off, every mode and corner)
     - 0
     - 0 (router and ECO round); sign-off drc pass
     - 608,303
   * - eco-5a
     - electrical step on route-14's routed round (stopped in routing)
     - not judged
     -
     -
     - 0
     - not run
     -
   * - eco-5b
     - electrical step on route-14's routed round, sign-off timing; final
       report crashed
     - +0.087 (``func``, sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - not run
     -
   * - eco-5
     - electrical step on route-14's routed round, GDS, views, sign-off
     - +0.087 (``func``, sign-off)
     - 0
     - +0.034 (sign-off, every mode and corner)
     - 0
     - 0 (router and ECO round)
     - 609,729
   * - release 1.0
     - GDS, ECO round, views, sign-off (clean ``make signoff`` of 48341cd)
     - +0.087 (``func``, sign-off)
     - 0
     - +0.034 (sign-off, every mode and corner)
     - 0
     - 0 (router and ECO round); sign-off drc pass
     - 609,729

   * - rw2 to rw7 (*rows*)
     - scan step (detailed placement failed, 286 to 443 cells)
     -
     -
     -
     - not reached
     - not run
     -
   * - rw8 (*rows*)
     - clock tree (detailed placement failed, 6 cells)
     - not judged
     -
     -
     - not reached
     - not run
     -
   * - ed2 (*edges*)
     - clock tree (detailed placement failed, 16 cells)
     - -1.709
     -
     -
     - not reached
     - not run
     -
   * - ed3 to ed5, tm3 to tm5, rw3 to rw5
     - global placement (halo blockages: GPL-0305 or GPL-0301)
     -
     -
     -
     - not reached
     - not run
     -
   * - ed7 (*edges*)
     - global route (60 iterations, not clear)
     - -1.709 (tree)
     - -1.71
     - +0.045 (tree, fast)
     - 1,013
     - not run
     - 587,214
   * - tm2 (*tall_m*)
     - clock tree (detailed placement failed, 9 cells)
     - not judged
     -
     -
     - not reached
     - not run
     -
   * - tm6 to tm8 (*tall_m*)
     - global placement (RSZ-2008)
     -
     -
     -
     - not reached
     - not run
     -
   * - tm9 (*tall_m*)
     - clock tree (detailed placement failed, 2 cells)
     - not judged
     -
     -
     - not reached
     - not run
     -
   * - tm10 (*tall_m*)
     - global route (60 iterations, not clear)
     - +0.133 (tree)
     - 0
     - +0.045 (tree, fast)
     - 636
     - not run
     - 595,014
   * - tm11 (*tall_m*)
     - global route (60 iterations, not clear)
     - +0.084 (tree)
     - 0
     - +0.024 (tree, fast)
     - 485
     - not run
     - 592,008
   * - flow-29be75d
     - sign-off (``make signoff`` of 29be75d on a clean clone, one ECO round, 12,085 s, SIGNOFF FAIL: slack, electrical, rebuilt, record)
     - -0.849 (``func``, sign-off, 9 endpoints)
     - -4.874
     - +0.031 (sign-off)
     - 0
     - 0 (router), one antenna net, repaired in the ECO round; sign-off drc pass
     - 597,384 before the ECO round, 607,170 after
   * - flow-f774d70
     - ECO round 1 (``make signoff`` of f774d70 on a clean clone, stopped by hand after the round's repairs)
     - +0.059 (``func``, round 1 repair's own figure)
     -
     -
     -
     - 0 (router)
     -
   * - eco-r
     - ECO, two rounds, and the sign-off's parasitics, slack, electrical and clocks checks (flow/eco.tcl of f88ba88 on flow-f774d70's final database)
     - -0.226 (``func``, sign-off, 2 endpoints); -0.200 (``shift`` and ``capture``, 1 endpoint)
     - -0.320
     - +0.048 (sign-off)
     - 0 in the base flow; the ECO's global routes left overflow to detailed routing (70 gcell edges in the prepare step)
     - 0 (router); sign-off drc not run
     -
   * - eco-s
     - ECO round 2 repair (eco-r with buf_1 kept from design and setup repair; stopped unfinished)
     - -0.021 (``func``, sign-off extraction of round 1's result, 1 endpoint)
     - -0.021
     -
     - as eco-r
     - 0 (router)
     -
   * - flow-b352dcd
     - sign-off (``make signoff`` of b352dcd, RTL aa42940, on a clean clone, two ECO rounds, 16,537 s, SIGNOFF FAIL: slack, electrical, clocks, crossings, rebuilt, record)
     - -0.127 (``func``, sign-off, 2 endpoints); +0.379 (``shift`` and ``capture``)
     - -0.153
     - +0.050 (sign-off)
     - 0
     - 0 (router); sign-off drc, lvs and antenna pass
     - 607,154 after the ECO
   * - ct-1 to ct-3
     - tree (resize, detailed placement, tree and repair of flow-b352dcd's global placement, 4 threads; record "Port registers, gated roots and run flow-dabb245")
     - worst port register from its clock's mean: ``aclk`` 0.086, ``core_clk`` 0.255 (ct-3)
     -
     -
     -
     -
     -
   * - flow-dabb245
     - detailed route of the base flow (``make signoff`` of dabb245 on a clean clone, stopped in iteration 13 after 2 h 23 min of detailed routing)
     - +0.221 (``func``, tree); +0.611 (``func``, global route)
     - 0.00
     - -0.246 at slow, global route, before its repair
     - 0
     - 191 (router, iteration 13, unfinished)
     - 597,177 at global route
   * - drt-1, drt-2
     - global route (flow-dabb245's tree, less Metal5 and TopMetal1 capacity over the SRAMs)
     -
     -
     -
     - left after 27 and 45 extra iterations; stopped
     -
     -
   * - ct-3 route
     - detailed route (ct-3 continued at 6 threads, stopped after iteration 7)
     -
     -
     -
     - 0
     - 19 (router, iteration 7)
     -
   * - flow-c098d8d
     - routed base flow (``make signoff`` of c098d8d on a clean clone, stopped in the ECO round's first step after the sign-off's clock check on the routed base failed ``core_clk`` port skew, 0.590 ns)
     - -4.515 (``func``, sign-off on the base before the ECO, 62 endpoints); -0.833 (``shift`` and ``capture``)
     - -49.88
     - -0.229 (``func``, output hold at fast, before the ECO)
     - 0
     - 0 (router)
     - 606,440 before the ECO
   * - ct-4
     - global route (resize, detailed placement, tree and repair of flow-c098d8d's global placement, port-register pass after the SRAM taps, 6 and 7 threads)
     - worst ``core_clk`` port register from the mean 0.535 before the pass, 0.211 after (tree); 0.366 at global route, an early one
     -
     -
     - 0
     -
     -
   * - flow-a851793
     - sign-off (``make signoff`` of a851793 on a clean clone, 8 threads)
     - -2.261 (``func``, sign-off on the routed base before the ECO); -0.064 (``func``, sign-off on the ECO database, 1 endpoint)
     - -0.064
     - +0.051
     - 0
     - 0 (router)
     -
   * - up-1
     - sign-off checks (upsize step of 59617c2 on flow-a851793's ECO database, 8 threads)
     - +0.213 (``func``); +0.272 (``shift`` and ``capture``)
     - 0.00
     - +0.051
     - 0
     - 0 (router)
     -
   * - flow-8183869
     - ECO upsize step (``make signoff`` of 8183869 on a clean clone, 8 threads; the machine stopped during the hand-off views, and the build was lost)
     - -0.197 (``func``, before the upsize step); +0.129 (``func``, the step's own timing after it); +0.285 (``shift`` and ``capture``)
     -
     - +0.050
     - 0
     - 0 (ECO metal DRC)
     -
   * - flow-b73e52b
     - ECO second round (``make signoff`` of b73e52b on a clean clone, 8 threads; stopped by RSZ-0074 in the second round's ``func`` repair)
     - -0.372 (``func``, first round's check); -0.321 (``func``, second round's start)
     -
     - +0.047 (``func``, second round's start)
     - 0
     - 0 (router, base)
     -
   * - rc-1
     - sign-off checks (the rest of flow-b73e52b's ECO by hand with ``flow/eco.tcl`` of c74211b, 8 threads)
     - +0.145 (``func``); +0.289 (``shift`` and ``capture``)
     - 0.00
     - +0.048
     - 0
     - 0 (router, ECO metal DRC)
     -
   * - flow-834587d-k
     - sign-off (``make signoff`` of 834587d on a clean clone over a copy of flow-b73e52b's base, 8 threads, stopped after the views; ``--record`` runs of both variants on its build at 6fc3c09)
     - +0.145 (``func``); +0.289 (``shift`` and ``capture``)
     - 0.00
     - +0.048
     - 0
     - 0 (router, ECO metal DRC, sign-off DRC)
     - 609,969
   * - flow-6fc3c09
     - sign-off (``make signoff`` of 6fc3c09 on a clean clone over a copy of flow-834587d-k's build, 8 threads; SIGNOFF OPEN, only the outline goal open)
     - +0.145 (``func``); +0.289 (``shift`` and ``capture``)
     - 0.00
     - +0.048
     - 0
     - 0 (router, sign-off DRC)
     - 609,969
   * - flow-834587d
     - ECO (``make signoff`` of 834587d on a clean clone with an empty build folder, 8 threads at nice 10, stopped after the views; base and ECO DEF and the views equal to flow-b73e52b's and flow-834587d-k's but for dates)
     -
     -
     -
     - 0
     - 0 (router, ECO metal DRC)
     -
   * - dt-1
     - diode step (trial, on the routed base database without the ECO's rounds; stopped at the sign-off's extraction)
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - flow-324a865
     - sign-off (``make eco-upsized`` from an empty build folder, then ``make signoff`` of 324a865 on a clean clone over it, 8 threads; ``--record`` runs of both variants on its build at 9250857; SIGNOFF OPEN, only the outline goal open; ``make antenna-strict`` fails on one net at 200.3)
     - +0.054 (``func``); +0.264 (``shift`` and ``capture``)
     - 0.00
     - +0.041
     - 0
     - 0 (router, ECO metal DRC, sign-off DRC)
     - 631,272
   * - flow-b824c29
     - sign-off (``make signoff`` of b824c29 on a clean clone over flow-324a865's build, 8 threads; SIGNOFF OPEN, only the outline goal open; ``make antenna-strict`` fails on one net at 200.3)
     - +0.054 (``func``); +0.264 (``shift`` and ``capture``)
     - 0.00
     - +0.041
     - 0
     - 0 (router, sign-off DRC)
     - 631,272

From cts-1 on, timing is per mode from the mode's own SDC with propagated
clocks and placement parasitics, setup at slow and hold at fast, and the area
includes the clock tree and hold buffers. The overflow of a route run is that
of global routing when it was stopped or ended. From route-10 on, the
figures marked sign-off come from the ``signoff`` command on the final
database (extracted parasitics, one corner a session). Release is ``make
signoff`` on a clean clone of commit b435601, whose flow and ECO round gave
the same database as route-10 and eco-1, both of which ran at that commit's
flow settings.

Up to route-13, ``runs/signoff.csv`` held the sign-off's main figures of the
release database. They were written by ``signoff run signoff/ipp.toml -D flow=base_eco --record``
(run record, on the release clone at commit 7910189), and the command's
``record`` check compares later runs with it. That run's verdict was SIGNOFF
OPEN: 23 checks passed, and gatesim, routing, drc, slack, clocks and
electrical failed only in items on the pending list.

Runs fp1 to fp5 and the candidates rw, ed and tm (run record "Candidates
at 56%") used the 56% outline, 1,915.20 by 1,195.74 µm, and every other run
the outline of 2,016.00 by 1,260.00 µm. Route-13's figures are of
its ECO round's database (run record "Global-route reserves and route-13").
From route-14 to eco-5, ``runs/signoff.csv`` held route-14's sign-off
figures (the ``--record`` run at commit 6c455ff on the build of the clean
``make signoff`` of 6636cf4, run record "Weak drivers, the ECO script and
route-14"). From eco-5 it held those of eco-5 for both
variants (``--record`` runs at 883f12a), which release 1.0 repeats: its
``record`` check passes (run record "The electrical step and release 1.0"),
and from 6fc3c09 those of run flow-834587d-k. It now holds those of run flow-324a865 (``--record`` runs at 9250857, run
record "SRAM pin diodes and run flow-324a865").

The RTL changed between place-1, place-2 and place-3. Place-3 and place-4
have the same netlist and differ in the band and channel heights, and place-5
is place-4's placement timed with later constraints (see the placement
record).
