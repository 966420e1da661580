SRAM pin diodes and run flow-324a865
====================================

The stricter antenna count
--------------------------

The kit's antenna deck counts a gate's protection diode, or its driver's
diffusion, on every layer once any metal joins it to the gate. Counted as the
technology's rules mean it, a diffusion protects a gate on a layer only where
that layer or a lower one joins the two. ``make antenna-strict``
(``scripts/antenna_strict.sh``) runs the kit's deck edited in that way
(design review V3). On the hand-off GDS of trial rc-1, whose database run
flow-834587d-k rebuilt, it gave 44 markers at cumulative ratios of 200.3 to
238.2 against 200. Counted on the ECO's GDS of 16b64ed, three SRAM input
nets stood out:

* ``u_queue_manager.u_link.u_macro/A_ADDR[7]`` (net
  ``u_queue_manager.port_addr_q[7]``), 239 on Metal3;
* ``u_cell_store.u_bank2.u_macro/A_BIST_ADDR[4]``, 228 on Metal5;
* ``u_cell_store.u_bank3.u_macro/A_BIST_ADDR[6]``, 220 on Metal5.

The flow's antenna check and the sign-off's pass them, since neither sees the
gate or the wire inside an SRAM: an SRAM input brings the macro's own wire, up
to 41% of the limit, to a small gate, and a gate that an SRAM output drives
meets its driver's diffusion, inside the macro, only where the route reaches
the macro's pin. ``repair_antennas`` leaves such nets even with a wide ratio
margin, and a new route moves the faults to other nets.

The diode step
--------------

Commit 324a865 adds a diode step after the ECO's rounds and upsize step
(back-end document, "Timing ECO", step 9; ``flow/antenna_diodes.tcl``). Every
signal input of an SRAM, its clock included, and every cell input that an
SRAM output drives gets a ``sg13g2_antennanp`` of its own, started 1 µm
outside the macro's halo straight out from the SRAM pin, or on the cell, and
legalized with every other cell held. The nets that gained a diode lose their
wires and are routed again by the ECO's route step. The sign-off then
extracts the result, the electrical fix runs once more on that extraction,
and the diode step runs again, keeping every diode that is still on its
pin's net within 100 µm and adding one where a buffer made a new net. The
ECO recipe now keeps the database after the upsize step
(``6_0_eco_upsized.odb``), so that a change to the diode step reruns only the
diode step and what follows it.

``scripts/check_diodes.tcl`` (``make check-diodes``, part of ``make
signoff``) checks that every such pin has a diode of the step of its own on
its net within the reach. ``make check-diodes-case``, part of ``make ci``,
runs it on the placed database, which has no diodes, and fails unless the
check fails there with every pin listed.

Trial dt-1
----------

Trial dt-1 ran the diode step with a reach of 60 µm on the routed base
database of the same build, without the ECO's rounds, from 08:59. It placed
3,238 diodes (2,646 SRAM inputs and 592 cell inputs that SRAM outputs
drive), 17.27 µm from their pins on average and 52.62 µm at most, and took
the wires off 2,495 nets; the route step ended with no violation. The
sign-off's extraction of its result then failed on 12 scan clock nets: the
base database keeps the bracketed names of the scan clock trees, which the
ECO's prepare step renames, so the extraction's names did not meet the
netlist's. That failure belongs to the trial's shortcut, not to the step,
and the reach was set to 100 µm for the runs that follow. The stricter deck
on its GDS, written from that database with ORFS's GDS step, gave 10 markers
on one net, at 200.3.

Run flow-324a865
----------------

``make eco-upsized NUM_CORES=8`` ran from an empty build folder, on a clone
of 16b64ed with the ECO recipe split as in 324a865, from 08:14 to 09:49: the
base flow from synthesis to GDS in 41 minutes and the ECO's two rounds and
upsize step in 54. ``make signoff NUM_CORES=8`` of 324a865 ran on a clean
clone over that build folder, from 14:35 to 16:09. No input of the base flow
or of the rounds had changed in content, so it began at the diode step:

.. code-block:: text

   [INFO FLW-0982] Diodes for 2646 SRAM inputs and 592 cell inputs driven by SRAM outputs
   [INFO FLW-0983] 0 pins kept their diodes and 3238 got new ones, 18.15 um from their pins on average, 56.54 um at most
   [INFO FLW-0986] Took the wires off 2510 nets
   (route: 7279 violations after the first iteration, 0 after the eighth; 2 antenna nets, repaired)
   PASS  parasitics   3 of 3 items passed, 69 s
   [INFO FLW-0975] Electrical fix: 141 SRAM input groups and 39 drivers buffered
   [INFO FLW-0970] Electrical fix touched 304 nets
   [INFO FLW-0983] 3059 pins kept their diodes and 179 got new ones, 18.52 um from their pins on average, 80.17 um at most
   [INFO FLW-0986] Took the wires off 173 nets
   (route: 163 violations after the first iteration, 0 after the sixth; no antenna net)

The kit's metal DRC passed on the ECO's GDS, and the flow's timing on its own
extraction met setup and hold in ``func``, ``shift`` and ``capture``. The
hand-off views followed; the LEF equals the committed one and the slow and
fast ``func`` Liberty files differ from it (56 and 45 entries, among them
the pin capacitance of ``aresetn`` and the AXI constraints), so the
sign-off's ``rebuilt`` failed, as it does whenever the database changes:

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  electrical   28 of 28 items passed, 130 s
   PASS  slack        57 of 57 items passed, 132 s
   PASS  lvs          11 of 11 items passed, 546 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL ipp-func (not signed off): 28 passed; failed: rebuilt, record; open: goals; not applicable: frozen, levels, faults

``record`` failed on the changed cell area and setup slack. The project's
scripts then ran: the three four-state simulations, ``make hold-area``
(2.72%, 17,179 µm² of 631,272; 0.01% on SRAM inputs), ``make check-scan``
(7 passed; chains of 639, 637, 638, 638, 638, 638, 637 and 638 flops),
``make scan-shift``, ``make shift-ir`` (0.164% on both supplies), ``make
ir-maps`` and ``make density`` passed, and ``make check-diodes`` passed:

.. code-block:: text

   sram_inputs 2646
   driven_inputs 592
   without_diode 0
   farthest 80.17 um (u_cell_store.u_bank0.u_macro/A_BIST_DIN[21]), reach 100 um
   result PASS

``make antenna-strict`` failed on the hand-off GDS, the last step, and ended
the run with an error:

.. code-block:: text

   rule Ant.b_Metal3 markers 2 ratios 200.3
   rule Ant.b_Metal4 markers 2 ratios 200.3
   rule Ant.b_Metal5 markers 2 ratios 200.3
   rule Ant.b_TopMetal1 markers 2 ratios 200.3
   rule Ant.b_TopMetal2 markers 2 ratios 200.3
   markers 10
   distinct ratios 1, from 200.3 to 200.3
   result FAIL

The deck now marks one net where it marked six before (44 markers), and
the three SRAM nets are not among the marked. The one net left is ``_09341_``, input A of the ``sg13g2_nand2_1``
``_25752_`` at (1,941.3, 1,026.0) µm, driven by the ``sg13g2_a22oi_1``
``_25750_`` 239 µm to the west. No SRAM pin is on it, so the diode step does
not cover it. A ratio of 200.3 was also the lowest of the six before the
step. The same script on the ECO's GDS, before the fill of
the views, gives the same 10 markers. It is open (design review V3).

The views of the run were committed at 9250857. In clones of that commit,
``signoff run signoff/ipp.toml -D flow=base_eco --record -j 4`` ran on the
run's build from 15:50 to 16:14, and the ``ipp-shift`` run with ``--only
bench,size,placement,routing,power,ir,slack,constrained,exceptions,goals
--record -j 3`` beside it:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1235 s
   PASS  lvs          11 of 11 items passed, 1441 s
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6.3127e+05 wire_length_um=2.8833e+06 power_mw=26.194 period_ns=8.5734 setup_slack_ns=0.053822 hold_slack_ns=0.040787 ...
   SIGNOFF OPEN ipp-func (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
   SIGNOFF PARTIAL ipp-shift (not signed off): 9 passed; open: goals; not applicable: record; ...

Every check passes except the outline goal, which is on the pending list.
Setup at slow is +0.054 ns in ``func``, on the path of the runs before
(``u_multicast.read_ptr_q[0]`` to ``u_multicast.cl_addr_q[5]``, +0.145 ns in
run flow-834587d-k), +2.115 ns at typical and +2.711 ns at fast, and
+0.264 ns in ``shift`` and ``capture``; hold +0.041 ns at fast. The worst
slew is 0.589 ns against 0.595 (``u_cell_store.u_bank1.u_macro/A_DIN[27]``)
and the worst load 60.5 fF against 64
(``u_cell_store.u_bank1.u_macro/A_DOUT[58]``), at slow; the clock-pin slew
is 55 ps at typical; port skew is 0.421 ns in ``func`` (``core_clk``) and
0.455 ns in the test modes (``scan_clk[3]``). Power is 26.19 mW in
``func`` and 26.87 mW in ``shift``, and the IR drop 0.262% on VDD and 0.303%
on VSS in ``func``, 0.165% on both in ``shift``. The standard-cell area is
631,272 µm² against run flow-834587d-k's 609,969, and the wire 2.88 m against
2.80 m. ``runs/signoff.csv`` takes the ``ipp-func`` rows of the first run
and the ``ipp-shift`` rows of the second (b824c29). The layout picture is
``runs/flow_324a865.png`` and the IR maps ``runs/ir/flow_324a865_*.png``.

The scripts of ``make integration-figures``, run on the output folders of
the two record runs and on the run's views, give 21.83 mA a rail in
``func`` and 22.39 mA in ``shift`` and the same scan clock for every port as
before; ``make try-views NUM_CORES=3`` on the committed views routed the
small chip top with no violation at both corners and timed every path, the
smallest slack being the fast hold of the lane input, 0.570 ns.

Run flow-b824c29
----------------

``make signoff NUM_CORES=8`` of b824c29, the commit that holds run
flow-324a865's views and record, ran from 16:16 to 16:55 on a clean clone
over run flow-324a865's build folder. No input of the flow, the ECO or the
views had changed in content, so ``make`` went straight to the sign-off and
the project's scripts:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1193 s
   OPEN  goals        4 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN ipp-func (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The ``ipp-shift`` run (``--only power,ir``) passed. The project's scripts
passed as in run flow-324a865 (``make hold-area`` 2.72%, ``make
check-scan`` 7 passed, ``make scan-shift``, ``make shift-ir`` 0.164%,
``make ir-maps``, ``make density`` and ``make check-diodes``), and ``make
antenna-strict`` failed with the same 10 markers at 200.3, so ``make``
ended with an error.

``.ci/run`` on a clean clone of b824c29 with an empty build folder and an
empty ``HOME`` (4 threads) ran ``make ci`` to its end, and ``make ci`` run
again in that clone exited with 0. Its last step, ``make
check-diodes-case``, saw the diode check fail on the placed database with
all 3,238 pins listed as without a diode.
