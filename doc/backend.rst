Clock trees, timing repair and routing
======================================

After global placement and the scan step the block has seven clock roots
(``core_clk``, ``line_clk``, ``aclk`` and ``scan_clk[3:0]``) and one test
clock mux for each shift group and functional domain that has registers in
that group. The clock tree is built below each mux, so a group's tree is the
same in every mode and only the clock at its root changes. The flow then
repairs setup and hold at the slow and fast corners, routes on Metal2 to
TopMetal1, fills the rows with plain filler cells and writes the GDS and the
hand-off views.

.. list-table:: Stages after ``make place``
   :header-rows: 1

   * - Target
     - ORFS steps
     - Result in ``build/flow/results/ihp-sg13g2/ipp/<variant>/``
   * - ``make cts``
     - resize, detailed placement, clock tree and repair
     - ``4_cts.odb``
   * - ``make grt``
     - global route, repair at global-route parasitics, antennas
     - ``5_1_grt.odb``
   * - ``make route``
     - detailed route, antenna repair, filler cells
     - ``5_route.odb``
   * - ``make final``
     - final database, extraction, GDS
     - ``6_final.odb``, ``6_final.gds``
   * - ``make views``
     - LEF abstract, Liberty at slow and fast, netlist, SPEF, SDC
     - ``build/flow/views/<variant>/``
   * - ``make eco``
     - a timing ECO round on ``6_final.odb``
     - variant ``<variant>_eco``

Each target starts from the stage whose inputs changed. A stage reruns when
its section of ``flow/config.mk`` (Clock tree, Routing or Final), its hook
scripts or the stage before it change, and every stage keeps its database,
so a run can be taken up again from any of them. ``make cts`` and ``make
grt`` also report the timing of each mode (``flow``, ``func``, ``shift`` and
``capture``) at both corners, from the mode's own SDC, in
``reports/.../<stage>_timing_<mode>.rpt``.

Clock trees
-----------

TritonCTS builds one tree for every clock net that it finds below the pins:
the root nets from the pins to the muxes, each mux output, and each clock
gate output. Liberty's fanout limit of 8 binds the clock nets too, so a leaf
cluster holds at most 8 sinks (``CTS_CLUSTER_SIZE``) within 60 µm, and the
trunks get a buffer every 100 µm (``CTS_BUF_DISTANCE``).

Left to itself the builder used ``sg13g2_buf_16`` for every buffer. In run
cts-1 that was 2,483 buffers of 45 µm² each, and detailed placement could not
fit 42 cells of the ingress FIFO and the cell-store read registers into the
west column (DPL-0036). The tree is now built from ``sg13g2_buf_4`` and
``sg13g2_buf_8``, which fit everywhere and keep every clock pin's slew well
under the sign-off limit.

In run route-2 global routing did not converge, and the overflow sat on clock
trunk nets that cross the SRAM rows. Only TopMetal1 runs north to south over
an SRAM, and the builder's non-default rule doubles the tracks that a trunk
takes there, so the tree is now built with ``-apply_ndr none``.

.. list-table:: Tree after route-7 (base variant)
   :header-rows: 1

   * - Item
     - Value
   * - clock buffers made by the builder
     - 2,068 (``sg13g2_buf_4`` and ``sg13g2_buf_8``)
   * - clock tree area with the ``aclk`` chains and SRAM taps
     - 56,216 µm²
   * - mean ``core_clk`` arrival at the registers
     - 3.31 ns at slow, 1.60 ns at fast

With the ingress FIFO fenced into the west column (see the floorplan
document), a FIFO entry's gated clock net has an average sink wire of 356 µm
and a tree 4 buffers deep. In cts-1, with the entries spread over channel B,
the same net had 1,303 µm and 8 buffers.

Balance of aclk
~~~~~~~~~~~~~~~

``aclk`` is ``core_clk`` divided by two and is timed with it. Its two branches
hold about 100 registers against some 4,000 on ``core_clk``, so the builder
made them 1.8 ns shorter at slow. In run cts-2 that cost 0.48 ns of setup on
the scan hops from the ``core_clk`` lockup latches into ``aclk`` registers,
and 0.59 ns of hold at fast on ``scan_out`` in ``func``. ``flow/cts_post.tcl``
therefore puts a chain of ``sg13g2_buf_2`` between each ``aclk`` mux and its
tree, until the mean arrival of the branch's registers is within 50 ps of the
mean ``core_clk`` arrival at slow. The chip's 0 to 0.5 ns source latency is
left out while the chain is sized. Because the chain is below the mux, the
``aclk`` branches stay level with the ``core_clk`` branches of their groups
in the test modes as well.

Each round of stages is legalized before it is measured, and the chain's
buffers then take the legalized sites in the order of a nearest-neighbour
walk from the chain's source, so that each stage drives a short wire. In run
flow-b352dcd the chain was measured with its buffers stacked on the mux:
legalized, its 23 stages lay in no order over 130 by 46 µm, took 3.44 ns at
slow once routed rather than the 2.16 ns measured, and the 13 registers of
``u_test_clock_mux_aclk_2`` arrived 0.84 ns after the other ``aclk`` port
registers.

Port registers and gated roots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off holds the clock arrival at each register that meets a
functional port within the port-skew limit of its clock's mean. Where the
port registers of one leaf net arrive more than ``IPP_PORT_REGISTER_LATE``
(0.3 ns) after that mean at slow, measured once the SRAM taps, which load
the branch nets, are in place, ``flow/cts_post.tcl`` moves them to a new
``sg13g2_buf_8`` at their centre, fed from the net above them in the same
branch whose arrival comes nearest the mean; it never takes a net above a
clock gate or a test clock mux, so the registers keep their gate and their
scan group. In run flow-b352dcd three ``u_mbist`` port registers hung on one
leaf at the end of a branch across the south band, 0.55 ns late after the
tree and 0.80 ns once routed; in run flow-c098d8d, where the pass still ran
before the SRAM taps, the same three read 0.590 ns once routed.

The builder places the root buffer of a gated net at the centre of its
sinks. Where that is more than ``IPP_CLOCK_GATE_REACH`` (60 µm) from the
gate, the root moves beside the gate, so that the long wire hangs on the
buffer. In run flow-b352dcd the root of ``u_lookup.result_clk`` stood 416 µm
from ``u_lookup.u_result_gate``, whose output then drove 315.1 fF against
its 300 fF limit. The tree step's report, ``reports/.../4_cts_sram_clock.rpt``,
lists the moved registers and roots with the worst port register of each
clock before and after.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

A 512x64 SRAM gives its read data 6.42 to 6.59 ns after its clock at slow,
which with the read register's setup and the derate leaves no room in the
8.57 ns period unless the SRAM is clocked early. Its inputs also need 0.85 to
1.12 ns of hold at slow. The SRAM clock pins are therefore taken off their
branches before the tree is built (``flow/cts_pre.tcl``) and hung back on
afterwards, each through its own ``sg13g2_buf_8``, from the net of its branch
whose arrival gives about ``IPP_SRAM_CLOCK_ADVANCE`` (1.3 ns) ahead of the
mean register arrival of the branch at slow (``flow/cts_post.tcl``). Each
SRAM clock comes through two buffers: a ``sg13g2_buf_16`` at the tap driver
and a ``sg13g2_buf_8`` in the channel 10 µm off the SRAM clock pin. In
channel B and the south band the branch reaches the SRAM only at its leaves,
too late for the advance, so the tap may lie beyond an SRAM row, and the wire
between the two buffers then crosses that row on TopMetal1. The buffers stand
at the two ends of that wire, never halfway, as they did when the tap nets
overflowed global routing over the SRAMs (route-1). The first choice takes
0.25 ns plus 0.3 ns per mm for the buffers and their wire, and the second
the delay measured. The report is ``reports/.../4_cts_sram_clock.rpt``.

.. list-table:: Advance on the mean ``core_clk`` register arrival of the branch after the tree in route-14 (ns)
   :header-rows: 1

   * - SRAM
     - Tap distance (µm)
     - Slow
     - Fast
   * - C0, C1
     - 534, 619
     - 1.240, 1.222
     - 0.539, 0.524
   * - C2, C3
     - 467, 552
     - 1.386, 1.368
     - 0.633, 0.618
   * - L0, L1
     - 167, 146
     - 1.329, 1.331
     - 0.611, 0.612
   * - L2, L3
     - 721, 629
     - 1.285, 1.304
     - 0.516, 0.530
   * - M
     - 554
     - 1.236
     - 0.535
   * - Q
     - 355
     - 1.383
     - 0.603

Every SRAM is within 0.08 ns of the 1.3 ns asked; banks 0 and 1 and the copy
list, whose taps lie furthest along their branch, get the least.

Timing repair
-------------

The flow repairs one session at a time with both corners loaded (``CORNERS =
slow fast``, each with its SRAM views). After the tree, ``flow/cts_post.tcl``
sets ``clock_tree_built`` and reads the flow's SDC again, so that the port
delays count from the mean register arrival of the built tree. ORFS's own
repair after the tree is skipped (``SKIP_CTS_REPAIR_TIMING``) because it would
run before that. Repair then uses ``repair_timing`` with a setup margin of
0.2 ns (``SETUP_SLACK_MARGIN``) and a hold margin of 50 ps
(``HOLD_SLACK_MARGIN``), and the global-route step repeats it at global-route
parasitics.

From placement resizing on, no repair of the flow builds with
``sg13g2_buf_1``: make gives those stages the cell as ``DONT_USE_CELLS``
(``IPP_REPAIR_DONT_USE``), and the buffers that global placement's timing
pass keeps, mostly ``buf_1``, become ``sg13g2_buf_2`` in its hook
(``flow/weak_buffers.tcl``). The repairs' estimate of a net is far shorter
than its routed wire here: in run flow-b352dcd the worst setup path at slow
ran through five ``buf_1`` of global placement that drove 34 to 118 fF once
routed and took 2.6 ns together, and the ECO round, which keeps ``buf_1`` out
of its own design and setup repair, left that path 0.127 ns short.
Synthesis and global placement keep the cell, since with it out of the whole
flow (run flow-dabb245) they gave another netlist and placement, whose
detailed routing did not converge in time.

The flow's SDC leaves ``test_mode`` and ``scan_en`` free, so repair sees the
functional and the scan paths together. The sign-off modes are reported
separately. In route-7, after the tree and repair, every mode met hold at
both corners, and setup missed only on one MBIST path in ``func``
(``u_mbist.bist_expect_q`` to ``u_lookup.u_way2.error_q``, 11 cells).

.. list-table:: Worst slack after the tree, route-7 (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``func``
     - −0.109 (``core_clk``)
     - 2.660
     - 0.057
     - 0.051
   * - ``shift``
     - 0.804 (``scan_clk2``)
     - 2.488
     - 0.057
     - 0.051
   * - ``capture``
     - 0.804 (``scan_clk2``)
     - 2.488
     - 0.057
     - 0.051

Hold buffers took 10,761 µm², 1.9% of the standard-cell area, against the
specification's 8%.

The global-route step's repair closed the MBIST path (``func`` setup +0.168 ns
at slow) and ended its hold repair at +0.011 ns. Our report of the same
database shows hold misses of up to −0.652 ns at slow on the SRAMs' BIST
inputs (``u_mbist.bist_data_q`` to ``u_lookup.u_way0.u_macro/A_BIST_DIN[48]``),
where placement parasitics give +0.83 ns for the same path. The report reads
the route guides, but OpenROAD estimates no parasitics from them (GRT-0008),
so its figures after global routing leave the signal wires out. We take hold
from the extracted parasitics of the final database instead.

Routing
-------

Signals route on Metal2 to TopMetal1 (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``), and nothing of the block is on TopMetal2. The tracks
follow the cell grid (0.48 µm in x, 0.42 µm in y on Metal1 to Metal5), which
the floorplan sets together with the global-route layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. Before global routing,
``flow/route_pre.tcl`` changes three of those and puts a routing obstruction
on Metal4 over each SRAM:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Metal3 adjustment
     - 0.2
     - the horizontal overflow of route-1, route-3 and route-4 was at the west
       ends of the channels, where Metal3 is the lower horizontal layer
   * - Metal5 adjustment
     - 0
     - the same overflow, about 120 in route-4, with Metal3 at 0.2
   * - TopMetal1 adjustment
     - 0
     - the vertical overflow of route-2 was over the SRAM columns, where
       TopMetal1 is the only vertical layer and its straps take a quarter of
       the tracks
   * - congestion iterations
     - 60
     - route-2 ended its 30 iterations with overflow and started over
   * - Metal4 over the SRAMs
     - obstruction
     - detailed routing of route-7 left over a thousand shorts there against
       the SRAMs' own Metal4 supply pins, which the SRAM abstract leaves
       between its Metal4 blockage strips

With the west column fenced and the rail via stacks taken out of the channel
ends (see the floorplan document), global routing of route-7 had 18 of
overflow after five iterations, in the spine beside channel A, and none after
six. Its final usage was 60% on Metal2, 44% on Metal3, 28% on Metal4, 15% on
Metal5 and 23% on TopMetal1, for 3,283,430 µm of wire.

Detailed routing starts only from a global route without overflow, which
global routing itself enforces. Antennas are repaired by diodes at global
route (three rounds) and after detailed routing (up to three rounds, each
followed by another detailed route). The rows are then filled with
``sg13g2_fill_8`` down to ``sg13g2_fill_1``. The kit's decap cells are left
out because they break M1.b when they are placed after detailed routing.

Hand-off views
--------------

``make views`` writes these files into ``build/flow/views/<variant>/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ipp.gds``
     - the routed block with the SRAM layouts
   * - ``ipp.lef``
     - abstract of the routed block
   * - ``ipp_slow.lib``, ``ipp_fast.lib``
     - timing models in ``func``
   * - ``ipp.v``
     - final netlist without filler cells
   * - ``ipp.spef``
     - parasitics extracted by OpenRCX
   * - ``ipp_*.sdc``, ``ipp_common.tcl``
     - the constraints of every mode

Each Liberty view is written in a session that has only its own corner
loaded, because with both corners loaded the fast view gets the slow
clock-to-output and hides hold misses at the chip level. The views are written
from the ``func`` SDC without its input driving cells, since
``write_timing_model`` would count the driving cell into every arc, and with
the source latency of ``aclk`` set to zero, since that window belongs to the
chip.

Timing ECO
----------

``make eco`` runs ``flow/eco.tcl`` on the final database of the variant, and
``make signoff`` signs off and hands over the ECO round's database (variant
``base_eco``). Every incremental global route of the round, and its antenna
repair, runs with ``-allow_congestion``: without it, global routing took the
wires off every net that crossed a gcell edge that the new nets overflowed
and routed them again, round detours that the repair had not seen (run
record "Rerouted nets and the ECO round"). Each step of the round is an
OpenROAD session of its own:

1. Prepare. The round renames the nets and buffers that the tree builder
   named after a port bit of ``scan_clk[3:0]`` (``clknet_0_scan_clk[1]``
   becomes ``clknet_0_scan_clk_1``; 18 nets and buffers of bits 0 to 2 in
   run flow-a851793), since the netlist writer declared them as buses and
   the sign-off's parasitics and power runs could not match them. It sets a
   3.28 µm TopMetal1 grid for new wires (the kit's 2.28 µm tracks let the
   router put a wire between two others, which the kit's DRC flags as TM1.b),
   removes the fillers, and puts a ``sg13g2_buf_8`` beside every signal
   driver whose output slews over 1.5 ns at slow on the flow's final SPEF.
   These are the drivers of nets that global routing took round a full
   region; the cells have no stronger size. The new nets are routed in this
   step.
2. The sign-off extracts the parasitics of that database.
3. Repair, one session a mode (``func``, ``shift``, ``capture``), with the
   mode's own SDC and those parasitics at slow and fast: ``repair_design``
   (``func`` only), setup repair with the registers held, then hold repair.
   The clock tree and its sinks keep their places, so registers keep their
   size. SRAM input nets are held, since their hold is met by the clock
   advance. The session sets the placement parasitics source after reading
   the SPEF, so each net that the resizer makes or changes carries a
   Steiner-tree estimate instead of counting as an ideal wire. The resizer
   still builds the buffer tree of a routed net from its global route, and
   where it cannot walk that route it stops the session (RSZ-0074): in run
   flow-b73e52b the second round's ``func`` repair stopped so on the net of
   a ``nand2b_1`` on the worst path. Setup repair then runs again without
   buffering on the design as the stopped run left it.
4. Check: each mode is timed again once all are repaired.
5. Route: the nets whose pins changed or moved are routed again with antenna
   repair; any violation that the router leaves stops the round. The rows
   are filled.
6. Electrical fix. The sign-off extracts the routed result, and the step
   buffers every net within 5% of a limit at slow there: a ``sg13g2_buf_8``
   beside a standard-cell driver over 2.38 ns of slew or 95% of its cell's
   load limit, a ``sg13g2_buf_4`` beside an SRAM output over 60.8 fF (the
   macros' limit is 64 fF), and a ``sg13g2_buf_4`` outside the macro's edge
   beside the pins of each SRAM whose inputs on the net slew over 0.565 ns
   (the macros' limit is 0.595 ns at slow, 0.476 at typical). The steps
   before it cannot see these: repair reads the extraction of the round's
   start, where the nets that it makes count as ideal wires, the registers'
   resizes are undone, and the SRAM nets are held. Only the buffered nets are
   routed again, so every other net keeps the extraction that the step read.
7. Steps 2 to 6 run twice (``ECO_ROUNDS`` in ``mk/flow.mk``). The second
   round starts from the first round's filled database, removes its fill and
   repairs on the sign-off's extraction of the first round's result; its
   buffers are named after the round (``eco_sram_r2_*``, ``eco_elec_r2_*``).
   One round was not enough at flow-29be75d: the round's own routing and
   electrical fix moved wires that its repair had not seen, and left func
   setup at -0.849 ns and two nets at 485 and 450 fF.
8. Upsize. The sign-off extracts the result of the last round, and in one
   session a mode each ``sg13g2_nand2b_1`` that drives a pin of a path
   missing setup there becomes a ``sg13g2_nand2b_2``, kept where the path's
   slack rises and the mode's worst hold slack does not fall. The kit gives
   these two cells footprints of their own, where every other family shares
   one across its drive strengths, and the platform has the resizer match
   footprints, so no repair before this step can upsize a ``nand2b_1``. The
   nets that it changed are routed as in step 5. In run flow-a851793 the one
   setup miss after the two rounds (-0.064 ns at slow in ``func``) ended in
   a ``nand2b_1`` that drove 141.7 fF with 1.33 ns of slew.
9. Diodes (``flow/antenna_diodes.tcl``). Every signal input of an SRAM,
   its clock included, and every cell input that an SRAM output drives gets
   a ``sg13g2_antennanp`` of its own (``ipp_sram_diode_<n>``), started 1 µm
   outside the macro's halo straight out from an SRAM pin, or on the cell
   for a cell input, and legalized onto the nearest free sites with every
   other cell held. The kit's antenna rules count a diffusion for a layer
   only where that layer or a lower one joins it: an SRAM input has a small
   gate inside the macro and brings the macro's own wire to the route, which
   the flow's antenna check does not see, and a gate that an SRAM output
   drives meets its driver, inside the macro, only where the route reaches
   the macro's pin. The diodes go on every such pin, not only on the nets
   that fail today, since a new route moves the faults to other nets. The
   nets that gained a diode lose their wires and are routed as in step 5.
   The diodes and their wires load nets whose slews the electrical fix had
   already measured, so the sign-off extracts the result, the electrical fix
   of step 6 runs once more on it (its buffers are named ``*_r3_*``), and the
   diode step runs again: a pin whose net still has a diode of the step
   within 100 µm (``IPP_DIODE_REACH`` in ``mk/flow.mk``) keeps it, and a pin
   that a buffer moved to a new net gets one. The step stops if a new diode
   lands farther than that from its pin; ``make check-diodes`` checks the
   same on the signed-off database, and ``make antenna-strict`` runs the
   kit's antenna deck made stricter in this way on the hand-off GDS.
10. ORFS's final report and GDS steps run in the ECO variant, and the kit's
    metal DRC runs on the GDS; a marker stops the round.

Power windows
-------------

The sign-off takes the ``func`` power from the activity of the bench's
``test=workload`` run on the final netlist, over 20,000 to 48,000 ns
(``from_ns`` and ``to_ns`` in ``signoff/ipp_func.toml``). An RTL build of the
same bench at seed 1 starts the full-rate multicast traffic at 18,113 ns and
stops it at 49,061 ns, so the window leaves out the table loading and line
synchronization before it and the draining after it. Up to the release run
the window was the whole run (0 to 74,015 ns), which averaged about 43 µs of
lighter traffic into the 19.53 mW. The shift power of ``make
shift-ir`` instead comes from two full scan loads of random patterns after
the chains are filled (56,132.5 to 107,092.5 ns of ``make scan-shift``).

Known problems
--------------

Where a problem names no run, its figures are those of trial eco-5, route-14's
routed round with the electrical step (run record "The electrical step and
release 1.0").

* The SRAM rows leave only the two columns, the spine and TopMetal1 for
  upright wires, and the 833 nets that cross rows M and L0 need more than
  they give (floorplan document, "Spine and vertical crossings"). Global
  routing takes some of them round, up to 3,145 µm of wire in a 455 µm box
  (``u_lookup.u_way0.wdata[41]``). The ECO round buffers the drivers of such
  nets, so timing and the slew and load limits are met, but the wires stay
  long and cost power.
* The electrical step buffers what the sign-off's extraction puts within 5%
  of a limit. Its margins are small: the worst SRAM input slews 0.573 ns at
  slow against 0.595, and the worst SRAM output drives 59.3 fF against 64.
* The final report's comparison of extracted and global-route slack takes
  the worst endpoints of each path group, not of the whole design, and its
  global-route slacks on scan and recovery paths are not credible, so the
  setup repair margin (0.2 ns) is still provisional.
* The floorplan's global-route reserves (Metal3 0.5, Metal5 and TopMetal1
  0.15) left overflow in every trial, so global routing runs with route-10's
  (0.2, 0.0 and 0.0).
* The base variant's database keeps the tree builder's bracketed names, and
  the sign-off's parasitics check of it finds 12 nets with no or partial
  parasitics in run flow-a851793 (the ports ``scan_clk[0]`` to
  ``scan_clk[2]`` and tree nets named after them, STA-1648 and STA-1650 when
  the SPEF is read), so a check run on the routed base, such as its port
  skew, times those nets without their wires. The hand-off is the ECO
  variant, whose prepare step renames them.
* Up to run flow-8183869, the tree step's port-register pass
  (``flow/cts_post.tcl``) took the registers in the order of their OpenSTA
  handles, which are addresses, so two runs of one commit could connect them
  to their new net in another order. Runs flow-a851793 and flow-8183869 built
  the same base database but for the pin order of ``clknet_port_0``, and the
  ECO's prepare step then inserted 95 and 93 antenna diodes, so their ECO
  databases differ. The pass now takes them in the order of their names.
* The SRAM clock advance after the tree is 1.222 to 1.386 ns at slow. Banks
  0 and 1, the copy list and way 2 get up to 0.08 ns less than 1.3 ns.
