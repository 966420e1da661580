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

What was not checked
--------------------

The supply taps were not connected in the chip top, and no chip-level IR or
power grid was tried. The LEF was read only by OpenROAD. The filled GDS was not
run through the kit's DRC or density deck, and no Activ or GatPoly fill was
made. The sign-off's DRC runs on the unfilled layout of the database. The IR maps of ``make ir-maps`` show each
rail's worst drop and the run, but not the workload or its window, which the
integration notes give instead.
