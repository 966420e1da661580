The placement checks on bad inputs
==================================

Both checks after global placement were run once on inputs made bad on
purpose, to see them fail. The database was place-3's, copied to ``/tmp``,
with L1 set to MX and unfixed, and the pin ``lane_data[0]`` moved to the north
edge. The settings had ``MAX_ROUTING_LAYER=TopMetal2``. The SDC was a copy of
the flow's with one exception on a pin that does not exist.

``scripts/check_floorplan.tcl`` failed with 21 items, among them::

   FAIL floorplan_macros: macro L1 is MX, expected R0
   FAIL floorplan_macros: L0 and L1 overlap or touch
   FAIL floorplan_macros: back-to-back gap of 196.56 um between L1 and L2
   FAIL floorplan_keepouts: row ROW_136 enters the halo of u_lookup.u_way1.u_macro
   FAIL floorplan_pins: pin lane_data[0] is not on the west edge
   FAIL floorplan_layers: MAX_ROUTING_LAYER = TopMetal2 is outside Metal1 to TopMetal1
   [ERROR FLW-0760] Floorplan check: 21 failure(s).

Setting MX in place flips L1 about its own origin, so it lands on L0. The
same database failed ``flow/place_checks.tcl`` with four items::

   FAIL SDC: [WARNING STA-0363] pin 'u_lookup.no_such_reg/D' not found.
   FAIL SDC: [WARNING STA-0473] no valid objects specified for -to.
   FAIL macro u_lookup.u_way1.u_macro is PLACED, not fixed
   FAIL macros u_lookup.u_way0.u_macro and u_lookup.u_way1.u_macro overlap
   [ERROR FLW-0750] 4 placement check(s) failed.

With the good database and a copy of the SDC that deletes ``line_clk``, it
failed on the unconstrained endpoints::

   FAIL check_setup:
   Warning: There are 40 unconstrained endpoints.
     u_lane_rx.data_q[0]$_DFF_P_/D

The unconnected supply check failed for real in the grid trial, on 2,724
pins of placement buffers (see the grid trial). In each case ``make`` stopped
with an error and wrote no stamp, so ``make place`` fails.

The tap test was seen to fail on its own later, on a copy of the placed
database of variant ``be2`` in which the first VDD tap's pin shape was moved
100 µm east by an OpenROAD script kept in the build folder. The unchanged
database passed with the utilization row pending, and the copy failed::

   FAIL floorplan_taps: VDD tap 4 at x = 1899.28 um, expected 1799.28 um
   [ERROR FLW-0760] Floorplan check: 1 failure(s).

The crossing count (``scripts/route_crossings.py``, ``make crossings``) is a
measurement for the floorplan document, not a check, but it stops on input it
cannot read. On a DEF that holds only ``NETS 0 ;`` it exited with 1::

   route_crossings: /tmp/bad.def: no units, rows, 512x64 macros or routed wires

and on route-13's routed DEF it printed the counts given in the floorplan
document.
