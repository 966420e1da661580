Hand-off views tried in a chip top
==================================

These runs rebuilt the hand-off views of the release database (release run at
commit b435601, ECO round eco-1) and then read the LEF and the Liberty back as
the chip team would. The input was a copy of the release build, and ``make
views`` ran on a clean clone with 3 threads. Nothing upstream of the views was
rebuilt. The first run (views-1, the views target of commit 52071aa) wrote the
LEF and Liberty that are committed. The next two (views-2 and views-3) changed
only how the GDS is filled, and their LEF and Liberty are identical to
views-1's.

What the release views lacked
-----------------------------

The views of the release run were written straight from the flow's results,
and four of them would not have served the chip.

* Both Liberty files were timed on the flow's own SPEF, one nominal extraction
  for both corners, where the sign-off extracts with the kit's via resistances
  and scales capacitance by 1.12 at slow and 0.88 at fast.
* The LEF abstract covered Metal1 to TopMetal1 with one rectangle each, from
  y = 0 to 1,248.03 µm. Every Metal2 and Metal3 pin and every supply tap lay
  under the obstruction of its own layer, and a 12 µm strip along the north
  edge was left open on every layer.
* The SDC files were copies of our sources, which source the sign-off's own
  Tcl procedures for the mean clock arrival, so they could not be read outside
  this repository.
* The GDS had no fill, there was one netlist without the physical-only cells,
  and there were no test-mode models.

The views target now extracts the SPEF of each corner in the Liberty session
itself, writes the models of all three modes at both corners, writes each
mode's SDC with OpenSTA after the sign-off's SDC has been read at that corner,
rewrites the LEF obstructions as the whole die less each pin, and runs the
kit's filler on the GDS. The extraction matches the sign-off's exactly. Over
31,481 nets the slow SPEF holds 587.577 pF, as the sign-off's
``wire_capacitance_slow_1p08V_125C_pf`` of 587.5774, and the same total
resistance to the last digit.

.. list-table:: Release views against views-1
   :header-rows: 1

   * - Figure
     - Release views
     - views-1
   * - ``fab_grant`` setup at the pin, slow (ns)
     - -2.650
     - -2.713
   * - ``fab_grant`` hold at the pin, slow (ns)
     - 2.915
     - 2.974
   * - ``fab_grant`` setup at the pin, fast (ns)
     - -1.360
     - -1.320
   * - ``fab_grant`` hold at the pin, fast (ns)
     - 1.476
     - 1.435
   * - obstruction rectangles in the LEF
     - 6, pins covered
     - 337, pins open
   * - SPEF
     - one, nominal
     - slow and fast, as the sign-off's
   * - SDC
     - sources, not readable outside
     - 6 files, one per mode and corner
   * - models
     - ``func`` at slow and fast
     - all three modes at slow and fast
   * - GDS fill
     - none
     - 74,735 shapes on Metal1 to TopMetal1 (views-3)

The SDC of a mode differs between the corners, because each refers to the
register nearest the mean clock arrival at its own corner, as the sign-off
does. In ``func``, 188 of its lines differ, for example::

   slow: set_input_delay 4.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_lookup.u_way0.rdata_q[37]$_DFF_P_/CLK}] [get_ports {fab_grant}]
   fast: set_input_delay 4.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_fabric_tx.req_tag_q[3]$_DFF_P_/CLK}] [get_ports {fab_grant}]

The fill
--------

In views-1 the GDS went through the kit's filler, which ran for 18 minutes and
added nothing. The written GDS had the size of the routed one to the byte, and
the TopMetal2 check found no fill to take out::

   removed 0 TopMetal2 fill shapes

The kit's fill scripts fill only the holes of the seal ring layer
(``EdgeSeal.holes``), which a block does not have. In views-2 the slow ``func``
session ran OpenROAD's ``density_fill`` with the platform's rules after its
extraction, took the TopMetal2 fill out, and wrote a DEF that the flow's own
KLayout merge turned into the GDS in seconds. ``flow/views_gds.py`` now
compares the result with the routed GDS layer by layer, and it failed::

   error: layer 10/0 has 7213167 shapes against 7245494 routed
   error: layer 30/0 has 2813165 shapes against 2818303 routed
   error: layer 50/0 has 310907 shapes against 313195 routed

Extraction drops the router's patches from the database, so the DEF written
after it lost them. In views-3 the fill has a session of its own that extracts
nothing, and the check passed with every drawn layer equal to the routed GDS::

   fill shapes by GDS layer: 8: 4610, 10: 4679, 30: 4687, 50: 14768, 67: 38927, 126: 7064

No Metal1 to Metal4 fill lies inside an SRAM's outline. The check also failed
on the unfilled routed GDS (``error: the GDS has no fill``) and on a copy of the
views-3 GDS with one box added on TopMetal2 (``error: 1 shapes on TopMetal2,
which belongs to the chip``).

The chip top
------------

``make try-views`` reads the kit's technology LEF, cell LEF and cell Liberty
and our LEF and Liberty into a fresh OpenROAD session. The block is placed at
(60.48, 60.48) µm in a die 120.96 µm larger than it in both directions. A
register of the top drives ``fab_grant`` and ``lane_data[0]``, and two more
capture ``fab_req`` and ``fab_slice[0]``, each placed just outside the block
level with its pin. The clocks are ideal at the top and have the block's
periods and uncertainty. The nets are then routed on Metal2 to Metal5.

.. list-table:: Slack of the top paths (ns), views-1
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - top register to ``fab_grant``
     - 8.340
     - 2.783
     - 8.387
     - 1.325
   * - top register to ``lane_data[0]``
     - 11.403
     - 1.212
     - 12.055
     - 0.456
   * - ``fab_req`` to top register
     - 7.583
     - 3.667
     - 8.374
     - 1.403
   * - ``fab_slice[0]`` to top register
     - 7.403
     - 3.920
     - 8.218
     - 1.589

Both corners ended with::

   [INFO DRT-0199]   Number of violations = 0.
   try_views slow: every port path timed, route clean

The setup figures show the budget carried to the pin. At slow, ``fab_grant``
may arrive 8.60 ns after the ``core_clk`` edge at the block's pin::

   8.32 ^ u_ipp/core_clk (ipp)
  -2.43    5.89   macro clock tree delay
   2.71    8.60   library setup time

That is the 4.3 ns budget counted from the mean register arrival of
4.36 ns, with what the block's own grant path leaves, less the uncertainty. A
top register right at the pin is therefore far inside the budget, as expected.
The fast hold slack of the lane input (0.456 ns) is the smallest figure, and it
comes from the block's insertion delay on ``line_clk`` against a top register
with an ideal clock.

Route-14's views
~~~~~~~~~~~~~~~~

``make try-views`` ran again on the committed views of route-14 (commit
6c455ff, written by the clean ``make signoff`` of 6636cf4; the LEF is the same
as route-13's). Both corners routed clean and timed every port path:

.. list-table:: Slack of the top paths (ns), route-14's views
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - top register to ``fab_grant``
     - 7.420
     - 3.401
     - 8.026
     - 1.577
   * - top register to ``lane_data[0]``
     - 11.319
     - 1.310
     - 12.030
     - 0.490
   * - ``fab_req`` to top register
     - 8.966
     - 2.231
     - 8.849
     - 0.903
   * - ``fab_slice[0]`` to top register
     - 8.619
     - 2.617
     - 8.688
     - 1.074

Release 1.0's views
~~~~~~~~~~~~~~~~~~~

``make try-views`` ran on a clean clone of commit 48341cd at 2 threads, with
``TRY_VIEWS`` set to a copy of the views folder of trial eco-5, which built
the release 1.0 database first. Its LEF is byte-identical to route-14's, and
its two ``func`` Liberty files are the committed ones. Both corners routed
clean and timed every port path::

   try_views slow: every port path timed, route clean
   try_views fast: every port path timed, route clean

.. list-table:: Slack of the top paths (ns), release 1.0's views
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - top register to ``fab_grant``
     - 7.422
     - 3.406
     - 8.027
     - 1.578
   * - top register to ``lane_data[0]``
     - 11.328
     - 1.320
     - 12.033
     - 0.494
   * - ``fab_req`` to top register
     - 8.995
     - 2.209
     - 8.861
     - 0.893
   * - ``fab_slice[0]`` to top register
     - 8.625
     - 2.618
     - 8.690
     - 1.075

Every figure is within 0.03 ns of route-14's. The test-mode Liberty files,
the SDC and the SPEF were not read in this top, and the figures were not
repeated on the views of the release run itself.

Views of trial up-1
~~~~~~~~~~~~~~~~~~~

``make try-views NUM_CORES=4`` ran on a clean clone of commit 8183869,
whose committed views are trial up-1's. Both corners routed clean and timed
every port path::

   try_views slow: every port path timed, route clean
   try_views fast: every port path timed, route clean

.. list-table:: Slack of the top paths (ns), views of trial up-1
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - top register to ``fab_grant``
     - 7.995
     - 2.550
     - 8.261
     - 0.953
   * - top register to ``lane_data[0]``
     - 11.318
     - 1.498
     - 12.021
     - 0.571
   * - ``fab_req`` to top register
     - 8.025
     - 2.668
     - 8.255
     - 1.040
   * - ``fab_slice[0]`` to top register
     - 8.552
     - 2.172
     - 8.442
     - 0.863

The hold slack at ``fab_grant`` is smaller than on release 1.0's views
(2.550 against 3.406 ns at slow, 0.953 against 1.578 ns at fast), and the
cause in the models was not looked into. The smallest figure is the fast
hold of the lane input, 0.571 ns. The test-mode Liberty files, the SDC and
the SPEF were not read in this top.

Bad inputs
----------

The script was run once on each of two views made bad on purpose, in a
scratch folder. A copy of ``ipp_slow.lib`` without the timing groups of
``fab_grant`` failed, with exit status 1::

   FAIL no max path from u_grant_q/CLK to u_ipp/fab_grant
   FAIL no min path from u_grant_q/CLK to u_ipp/fab_grant

A copy of the LEF with the ``fab_grant`` pin moved to (1,000.00, 600.00) µm,
under the Metal3 obstruction, stopped in global routing with exit status 1::

   [ERROR GRT-0116] Global routing finished with congestion.

The release LEF, with its pins under the obstructions, routed clean in the same
top. OpenROAD's router reaches a pin at the die edge either way, so the cut-outs
matter for other routers and for abutment, which this top does not try.

Fill to the kit's density rules
-------------------------------

``make density`` runs the kit's density deck (``run_drc.py --density_only``)
on the GDS of ``make views`` through ``scripts/density_check.sh``. It fails on
every violated rule except TM2.c, which it lists as left to the chip, because
TopMetal2 belongs to the chip and the block has nothing on it. It is not part
of ``make signoff`` or CI.

On the views GDS of trial eco-5 (the release 1.0 database) the check failed
with exit status 1::

   density Activ 33.09% [Min = 35.00%,  Max = 55.00%]
   density Metal2 26.60% [Min = 35.00%,  Max = 60.00%]
   rule AFil.g 1
   rule M1.j 1
   rule M2.j 1
   rule M2Fil.h 1
   rule M3.j 1
   rule M5.j 1
   rule TM2.c 1 left to the chip, because TopMetal2 is the chip's layer
   violated 6
   result FAIL

The ten SRAMs take 54% of the die, and their own layers cannot be filled, so
the logic and the margins have to carry the difference. The platform's fill
rules place 2 by 5 µm shapes 1 µm from any wire. In the logic, where a Via1 or
Via2 pad sits every few tracks, that leaves most gaps empty. On Metal2 the fill
came to 32,620 µm², 1.3% of the die. There was no Activ fill at all.

We first tried smaller rectangles in ``density_fill``. With shapes down to 2 by
1 µm, 0.42 µm from wires and 0.42 µm apart, Metal2 would only reach 33.98%.
That figure is the area of the fill shapes added to the drawn area, not a run
of the deck. The fill of the views is now made in two steps:

* ``density_fill`` with our own rules (``flow/views_fill.json``) fills
  Metal1, Metal4, Metal5 and TopMetal1. Besides the 5 by 2 µm shapes it places
  5 by 1, 4 by 1 and 2 by 2 µm shapes, 0.45 µm from any wire and 0.6 µm apart.
  TopMetal2 has no entry, so nothing has to be taken out afterwards.
* ``flow/views_fill.py`` works on the merged GDS. It places Activ squares of 5,
  3, 2 and 1.2 µm, 1.2 µm apart, outside every cell and macro outline and
  1.1 µm inside the die edge (AFil.c is 1.1 µm). For Metal2 and Metal3 it takes
  the free area itself, 0.45 µm from the layer's shapes and 1 µm from the
  macros, and cuts it with 0.6 µm slits every 5.6 µm, so that no piece exceeds
  the kit's 5 µm. Pieces under 4 µm², and pieces with a neck under 1 µm or a
  notch under 0.6 µm, are dropped.

Every fill shape is on datatype 22, as before. GatPoly needed no fill.

The new fill ran on a copy of trial eco-5's final database in a scratch folder,
with the commands of ``make views`` for the fill session, the merge and the two
scripts (2 minutes 48 seconds in all). ``flow/views_gds.py`` passed::

   fill shapes by GDS layer: 1: 8506, 8: 24829, 10: 28679, 30: 16656, 50: 44839, 67: 106650, 126: 8074

``make density`` on that GDS passed::

   rule TM2.c 1 left to the chip, because TopMetal2 is the chip's layer
   violated 0
   result PASS

.. list-table:: Global density (%) of the views GDS
   :header-rows: 1

   * - Layer
     - Kit's range
     - Platform rules (eco-5 views)
     - New fill
   * - Activ
     - 35 to 55
     - 33.09
     - 36.63
   * - GatPoly
     - 15 minimum
     - 19.16
     - 19.16
   * - Metal1
     - 35 to 60
     - 34.16
     - 40.17
   * - Metal2
     - 35 to 60
     - 26.60
     - 38.21
   * - Metal3
     - 35 to 60
     - 32.37
     - 39.81
   * - Metal4
     - 35 to 60
     - 35.60
     - 43.30
   * - Metal5
     - 35 to 60
     - 34.49
     - 52.71
   * - TopMetal1
     - 25 to 70
     - 34.00
     - 34.00
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00 (the chip's)

No 800 by 800 µm window is left under the kit's 25% on any layer, and none is
over 65% (Activ) or 75% (metals).

The kit's DRC deck ran on the filled GDS in two runs. The metal and via
tables, run as ``scripts/eco_drc.sh`` runs them (19 minutes at 2 threads), gave
no marker, with M1Fil.c to M5Fil.c, M1Fil.a2 to M5Fil.a2, TM1Fil.c and
TM1Fil.a1 among the rules::

   markers 0
   result PASS

The deck's FEOL tables could not be run one by one. With ``tables`` set to
``activ activfiller`` (and with ``gatpoly`` or ``nwell`` added) the deck stops
in its connectivity setup on a layer that only the full table set derives::

   ERROR: RuntimeError: '-': Argument needs to be a DRC layer in Executable::execute

So the whole FEOL set ran instead (``no_beol``, off-grid rules off, flat, 2
threads, 28 minutes), with AFil.c, AFil.c1, AFil.d, AFil.e and AFil.j on all
8,506 fill squares. It gave no marker at all::

   KLayout DRC run for tables 'main' completed in 1665.51 seconds

GatPoly and TopMetal2 fill rules had nothing to check.

The hand-off GDS grows from 45.1 MB to 56.6 MB. ``make views`` itself was not
run end to end, so the LEF, Liberty and SDC views are those of the eco-5 run,
which the fill does not touch. The chip still has to fill TopMetal2 and run the
density deck on the whole die.

What was not checked
--------------------

The supply taps were not connected in the chip top, and no chip-level IR or
power grid was tried. The LEF was read only by OpenROAD. The sign-off's DRC
runs on the unfilled layout of the database, and the filled GDS was checked
only as the section "Fill to the kit's density rules" describes. The IR maps of
``make ir-maps`` show each rail's worst drop and the run, but not the workload
or its window, which the integration notes give instead.
