West column fence, channel ends and Metal4 over the SRAMs
=========================================================

These runs start from synthesis of the RTL with the reset through the clock
gates and the core copy of the AXI command (18,583 cells). They take up the
two causes that route-5 left: the ingress FIFO spread over channel B, and the
rail via stacks under the TopMetal1 straps where the channels meet the side
columns. All ran in the base variant with 8 threads.

Run place-6: the fence
----------------------

The west column's units now go into a group with a region over the column
for global placement, and the region is removed before the scan step (see
the floorplan document). It took four tries to get a placement that passed
the floorplan check:

* The first group missed every flop, because scan replacement makes new
  instances that lose the tag. OpenROAD's placer keeps every other cell out of
  a region, so the column held only 20.4% while the east column reached 76%.
  The group now also takes every cell named after one of the units.
* With the flops in, the column held 61.1%, over the check's 60%. Its tie
  cells, one for each flop without a reset, had been counted as ``top`` when
  the column was sized. They are now charged to their load's unit, which made
  the column 248.8 µm wide in place of 233.7 µm and the die 2,016.00 by
  1,260.00 µm in place of 1,999.20 by 1,248.66 µm.
* Global placement then diverged after the column had converged, with and
  without its timing and routability passes::

     1110 |   0.4006 |  3.717165e+06 |  +36.80% |  1.57e-07 |
     1250 |   0.4672 |  1.429000e+07 |   +5.92% |  3.05e-06 |
   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000.

  The scan step then failed on the scattered placement (FLW-0913). The same
  placement from the positions of the first placement step, without the
  conjugate-gradient start (``-skip_initial_place``), converged in two scratch
  trials, and in the flow it reverted to its snapshot at an overflow of 0.233.
  Both passes stay off.

.. list-table:: Floorplan check, place-4 against place-6
   :header-rows: 1

   * - Region
     - place-4
     - place-6
   * - west column
     - 59.4%
     - 56.2%
   * - east column
     - 57.3%
     - 38.2%
   * - south band
     - 57.0%
     - 49.0%
   * - channel A
     - 38.4%
     - 40.7%
   * - channel B
     - 44.8%
     - 29.4%
   * - beside Q
     - 57.5%
     - 51.0%
   * - spine
     - 33.1%
     - 31.0%

Channel B lost the FIFO entries, and a FIFO entry's gated clock net now has
an average sink wire of 356 µm and a tree 4 buffers deep, against 1,303 µm
and 8 in cts-1. The utilization at the start is 43.7%, which stays on the
pending list.

Run route-6: the west ends alone
--------------------------------

``flow/taps.tcl`` removed the rail via stacks within 150 µm of the west end
of each channel, selected by the position of each via. Global routing
started at 23 of overflow and stayed between 21 and 30 up to iteration 30,
so it was stopped. Most of it was now at the east end of channel A, under the
strap pair at x = 1,881.6 µm, and the rest under the VSS strap at 409.2 µm,
whose VDD partner the first rule had cleared::

   violation type: Horizontal congestion
           comment: capacity:25 usage:29 overflow:4
           bbox = (1879.2000, 532.8000) - (1886.4000, 540.0000) on Layer -

Run route-7: both ends, by strap pair
-------------------------------------

The stacks are now removed by strap pair and at both ends of each channel,
165 of them on five pairs per channel. Global routing had 18 of overflow
after five iterations, nearly all vertical in the spine beside channel A, and
none after six::

   Total          1302027        363648           27.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3283430 um

.. list-table:: Global route overflow by iteration
   :header-rows: 1

   * - Iteration
     - route-5
     - route-6
     - route-7
   * - 5
     - 17
     - 23
     - 18
   * - 10
     - 24
     - 22
     - 0 at iteration 6
   * - 15
     - 27
     - 22
     -
   * - 20
     - 50
     - 21
     -
   * - 25
     - 47, stopped
     - 30
     -
   * - 30
     -
     - 28, stopped
     -

Timing after the global-route repair, from our report with guide parasitics
(ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``func``
     - 0.168 (``core_clk``)
     - 2.949
     - −0.652
     - −0.321
   * - ``shift``, ``capture``
     - 1.334 (``scan_clk0``)
     - 2.630
     - −0.428
     - −0.200

The hold misses sit on the SRAMs' BIST and data inputs, which the step's own
repair had closed at +0.011 ns. With placement parasitics the worst of them
has +0.83 ns. The report reads the route guides, and OpenROAD estimates no
parasitics from them::

   [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file

so these figures leave the signal wires out and do not judge the run. Setup
at slow met in every mode, and detailed routing was started on this
database.

Detailed routing of route-7
---------------------------

Detailed routing ran for 40 minutes on 7 threads and was stopped in its
twelfth iteration. The violations fell quickly at first and then by about
300, and later 150, an iteration, while each iteration took longer (8.5
minutes for the eleventh)::

   [INFO DRT-0199]   Number of violations = 1898.
   Viol/Layer      Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing      175      0     11      0      9
   Short             1201      0    490      2      9

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 7
     - 9
     - 10
     - 11
   * - Violations
     - 22,240
     - 9,523
     - 9,046
     - 4,797
     - 3,615
     - 3,030
     - 2,447
     - 2,039
     - 1,898

In the report after iteration 10, 1,260 of the 2,039 violations were shorts
against ``VDD`` or ``VSS``, and nearly all lay over the SRAMs of rows 3 and 4,
most within 100 µm of the pin edge of row 3::

   violation type: Short
           srcs: net:VSS net:clknet_3_6_0_u_lookup.header_clk
           bbox = (1400.0600, 888.5750) - (1400.2600, 891.8050) on Layer Metal4

The SRAM abstract blocks Metal4 only in strips between its own Metal4 supply
pins, and the grid joins those pins to the Metal5 straps, so the detailed
router found room on Metal4 over an SRAM that it could not use cleanly.

Runs route-8 and route-9: Metal4 over the SRAMs
-----------------------------------------------

Route-8 gave global routing a region adjustment of 1.0 on Metal4 over each
SRAM, and route-9 a routing obstruction on Metal4 over each SRAM instead. Both
global routes came out identical to route-7, with the same overflow of 18
after five iterations, none after six, and the same 3,283,430 µm of wire.
Global routing therefore already kept Metal4 over the SRAMs free, and the
shorts come from the detailed router alone, which the obstruction of route-9
keeps off that Metal4. The region adjustment was dropped, and route-9's
detailed routing was started in the base variant on 8 threads.

.. list-table:: Detailed routing, route-7 against route-9
   :header-rows: 1

   * - After iteration
     - route-7 all
     - route-7 Metal4 shorts
     - route-9 all
     - route-9 Metal4 shorts
   * - 0
     - 22,240
     - 1,708
     - 20,870
     - 1,086
   * - 1
     - 9,523
     -
     - 7,559
     -
   * - 2
     - 9,046
     - 3,018
     - 6,742
     - 821
   * - 3
     - 4,797
     - 2,311
     - 3,666
     - 549

The Metal4 shorts fell to a quarter, while the Metal5 shorts (2,589 against
2,878) and the spacing errors on TopMetal1 (628 against 86) did not improve.
Route-9 was still running when this record was written, so its end count,
antenna repair, fill, GDS, final timing and views are not in it.

Not checked
-----------

The static IR drop of the thinner channel ends was estimated by hand (floorplan
document) and not measured.
