Global routing runs
===================

Route-1 and route-2 ran in the base variant, on the RTL with the FIFO read
and link-memory fixes. Route-3 and later ran in the variant ``be2``, on a copy
of the same placement with the tree built again. Each run is judged on the
congestion reports that global routing writes every five iterations. A run whose overflow stops falling is stopped. Overflow below is
the sum over all reported gcell edges.

Run route-1: SRAM clock taps across the SRAM rows
-------------------------------------------------

The first taps were placed halfway between the SRAM pin and the tap driver,
which might lie beyond an SRAM row. Global routing stalled at about 32,000::

   violation type: Vertical congestion
           srcs: net:delaynet_198_core_clk
           comment: capacity:2 usage:300 overflow:298
           bbox = (684.0000, 799.2000) - (691.2000, 806.4000) on Layer -

Two tap nets (``delaynet_198_core_clk`` and ``delaynet_65_core_clk``) and one
lookup tree net held 31,000 of it, running north to south over the SRAM
columns on TopMetal1, the only vertical layer there. The remaining 1,600 were
horizontal, at the west ends of both channels. We restricted the taps to
drivers in the channel that the SRAM pins face, and lowered the Metal3
adjustment from 0.5 to 0.35.

Run route-2: tree trunks over the SRAMs
---------------------------------------

The tap nets were gone from the reports, but the overflow fell only to about
1,500 and rose again, and after 30 iterations the router took the non-default
rule off one clock net and started over::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_2_u_lookup.arrival_clk

Now 600 of the overflow was vertical over the west SRAM column (x = 500 to
1,000 µm), on tree and signal nets that cross from channel A to channel B. A
further 600 was the ``line_clk`` root net, which reaches a test clock mux in
the middle of the die because FIFO entries of the line domain were placed in
group 2's strip. We built the tree without non-default rules (``-apply_ndr
none``), set the TopMetal1 adjustment to 0 and allowed 60 iterations.

Run route-3: horizontal overflow at the channel mouths
------------------------------------------------------

The vertical overflow was gone (one gcell left), and the run began far lower.
The rest sat at the west ends of the channels, between x = 200 and 400 µm,
on the FIFO entries' clock nets and the cell data bus on their way east::

   comment: capacity:15 usage:19 overflow:4
   bbox = (331.2000, 979.2000) - (338.4000, 986.4000) on Layer -

It fell from 101 to 212 and rose to 317 by iteration 20, so it was stopped.
Metal3 went from 0.35 to 0.2.

Run route-4: Metal3 at 0.2
--------------------------

Metal3's derate fell from 36% to 23% of its tracks, and the run began at 45,
but it settled at about 120 from iteration 15 on, in the same places (x = 200
to 400 µm, in both channel mouths). A third of the nets named there belong to
``u_ingress_fifo``. It was stopped at iteration 27, and Metal5's adjustment
went from 0.15 to 0.

.. list-table:: Overflow by iteration
   :header-rows: 1

   * - Iteration
     - route-1
     - route-2
     - route-3
     - route-4
     - route-5
   * - 5
     - 76,788
     - 505 (second round)
     - 101
     - 45
     - 17
   * - 10
     - 49,115
     - 1,533 (second round)
     - 221
     - 91
     - 24
   * - 15
     - 35,987
     - 1,553 (second round)
     - 212
     - 130
     - 27
   * - 20
     - 31,992
     - 1,537
     - 317
     - 120
     - 50
   * - 25
     - 32,587
     - 3,441
     - stopped
     - 121
     - 47

Run route-5: Metal5 at 0
------------------------

The run began at 17, the lowest yet, then rose to 24, 27, 50 and 47 by
iteration 25 and was stopped. All of it was horizontal, in one column of
gcells at x = 324 to 338 µm in both channels and a few at x = 1,598 µm::

   violation type: Horizontal congestion
           comment: capacity:25 usage:27 overflow:2
           bbox = (331.2000, 1000.8000) - (338.4000, 1008.0000) on Layer -

x = 327.6 µm is the fifth TopMetal1 strap pair (pitch W/30 = 65.52 µm). The
grid joins TopMetal1 to the Metal1 rails there through via stacks in every
row, which take horizontal tracks on Metal3 to Metal5 in exactly the gcells
that the FIFO's nets cross on their way east out of the west column.

Cause
-----

Every run points at the placement of the ingress FIFO. Its storage
registers fill channel B and reach the east edge, so their clock and data
nets crowd the mouth of every channel at the west column and cross the SRAM
rows. The settings above made room for most of them, but the last 17 to 50
of overflow sit under a strap's via stacks. A placement region that keeps
``u_ingress_fifo`` in the west column would remove the cause, and fewer
TopMetal1 to Metal1 via stacks in the channel mouths would give the tracks
back. Both belong to the placement and grid scripts.

Not run
-------

No run reached detailed routing, so there is no DRC count, no antenna
repair, no fill, no GDS and no hand-off views yet. Timing at global-route
parasitics was not reported, since no global route completed.
