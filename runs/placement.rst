Global placement of the full design
===================================

These runs take the full RTL through ``make place``: synthesis, the floorplan
with scan replacement and the grid, global placement, the scan step, and the
checks and timing report after it. Timing is at the slow corner with scan
flops, clock gates, 5% OCV (``set_timing_derate -early 0.95 -late 1.05``),
the flow's SDC with its uncertainty, and ideal clocks. Hold is at the fast
corner before any clock tree or hold repair, so it is given for the record
only.

Run place-1: buffer chain on scan_en
------------------------------------

The first placement (``RECYCLE_DEPTH`` 32, placement density 0.62) met
``core_clk`` with 0.228 ns to spare, but scan_en missed its 20 ns budget by
12 ns::

   Startpoint: scan_en (input port clocked by scan_clk0)
   Endpoint: u_ingress_fifo.g_entry[2].entry_q[3]$_DFF_P_
        8    0.414   31.738 ^ place13588/X (sg13g2_buf_1)
                    -12.165   slack (VIOLATED)

Timing-driven placement had met the kit's fanout limit of 8 with a chain of 76
``sg13g2_buf_1``, each driving seven flops and the next buffer. The
placement check also found two regions above 60% (channel B at 64.6%, the
space beside Q at 62.8%) and an overall utilization at the start far below
56%.

``flow/fanout_tree.tcl`` now takes the chain out after global placement and
hangs the 4,400 loads on a tree that groups them in Z order, eight to a
buffer. The tree is four levels deep.

Run place-2: density and a long FIFO path
-----------------------------------------

With the tree and a placement density of 0.56, ``core_clk`` failed by 1.571 ns on a path from the ingress
FIFO's read pointer to the link memory's enable, through 19 cells, from the
west column to the east column::

   Startpoint: u_ingress_fifo.rd_ptr[0]$_DFFE_PN0P_
   Endpoint: u_queue_manager.u_link.u_macro
                   -1.104    7.212   library setup time
                             -1.571   slack (VIOLATED)

A repeat of place-3 at a density of 0.52 gave the same placement, because the
placer raises its target to the least that the cells need (0.59) and
timing-driven placement raises it again to 0.62. The density stays at 0.56.

Run place-3 and place-4: depth 64
---------------------------------

Run place-3 used ``RECYCLE_DEPTH=64`` on the command line, with a band of
90.9 µm and channels of 77.2 µm. Its worst ``core_clk`` endpoint had 0.072 ns
to spare, and the FIFO path of place-2 had 0.275 ns. Place-4 has the same
netlist (18,129 cells after synthesis), now the RTL's default, and the
channels at their floor of 80 µm with a band of 85.3 µm. A run with the depth
on the command line gave the identical database. The scan_en paths meet with
13.5 ns to spare, but ``core_clk`` misses by 1.567 ns, and every one of its 40 worst
endpoints starts at the FIFO's read pointer.

.. list-table:: Worst setup endpoints of place-4, for the RTL authors
   :header-rows: 1

   * - Slack (ns)
     - Cells
     - Startpoint
     - Endpoint
   * - −1.567
     - 22
     - ``u_ingress_fifo.rd_ptr[0]``
     - ``u_lookup.way_addr_q[8]``
   * - −1.065
     - 18
     - ``u_ingress_fifo.rd_ptr[0]``
     - ``u_lookup.stage_q[12]``
   * - −0.991
     - 18
     - ``u_ingress_fifo.rd_ptr[0]``
     - ``u_lookup.key_q[8]``
   * - −0.815
     - 18
     - ``u_ingress_fifo.rd_ptr[0]``
     - ``u_queue_manager.u_link.u_macro/A_MEN``
   * - −0.496
     - 17
     - ``u_ingress_fifo.rd_ptr[0]``
     - ``u_lookup.way_men_q[0]``

The read pointer selects one of 32 FIFO entries, so each of its bits drives
hundreds of mux inputs, and placement again met that fanout with a chain: 8
buffers and 4.1 ns before the first gate of logic. Behind the mux, the hash
and the way address select add a dozen gates in the same cycle, and the link
memory's enable adds the allocation of a free slot in the queue manager, at
the far side of the die. We rebuilt every net that placement had chained to
more than 24 loads as a tree with a ``sg13g2_buf_8`` root at the driver, and
then ran ``repair_design``. The worst path gained only 0.13 ns (−1.434 ns), so
that was not kept. The fix belongs in the RTL: a register on the FIFO's read
data and valid (or a read pointer duplicated per entry group) takes the mux
out of this cycle, and a registered ``free_take`` takes the allocation out of
the link memory's enable.

.. list-table:: Place-4 per path group (ns)
   :header-rows: 1

   * - Group
     - WNS at slow
     - TNS at slow
     - Hold at fast
   * - ``core_clk``
     - −1.567
     - −23.29
     - −0.242
   * - ``line_clk``
     - 5.356
     - 0
     - 0.087
   * - ``aclk``
     - 6.051
     - 0
     - −0.412
   * - ``scan_clk0`` to ``scan_clk3``
     - −0.582
     - −0.91
     - −0.242
   * - recovery
     - 3.229
     - 0
     - −0.147
   * - scan_en (max delay)
     - 2.171
     - 0
     -

The ``scan_clk3`` miss is the same FIFO path in capture mode, from group 2
to group 3, which has 10 ns between their edges. In place-1 to place-3,
``aclk`` also missed by up to 2.7 ns on scan hops from a lockup latch to an
``SCD`` pin, timed against the functional clocks. Those paths were gone in
place-4, with the scan scripts and constraints of that time.

Place-5: the same placement with newer constraints
--------------------------------------------------

Place-5 is a clean rerun from synthesis with the constraints and scan scripts
of a later commit. Synthesis, floorplan and placement came out identical to
place-4 (same overflow, cell area and region figures), but the timing did not.
The FIFO path now has 0.067 ns to spare, and the scan hops from lockup latches
to ``SCD`` pins in the ``aclk`` domain are timed in the functional mode again,
missing by up to 2.638 ns::

   -2.638     0  u_scan_lockup_3_1/Q        u_axi_regs.rdata_q[18]$_DFF_PN0_/SCD
    0.067    22  u_ingress_fifo.rd_ptr[0]$_DFFE_PN0P_/Q   u_lookup.way_addr_q[8]$_DFF_PN0_/D

The FIFO path therefore sits within a few tenths of a nanosecond of the
target, and its slack moves by over 1.5 ns with the constraints and with small
changes of the floorplan (place-3 against place-4). We keep the RTL fix above
as the way to close it. The ``aclk`` hops need either a wider window at the
lockup latch or a decision in the constraints, which are not ours.

Density and layout
------------------

The density map of place-4 (``3_3_place_density.txt``, tenths of the cell-row
area in 100 µm bins, north at the top, a dot for the SRAMs and their halos)
shows the side columns and the south band at 50 to 70%, the channels at 30
to 60%, and the spine at 10 to 50%::

   66..................
   664.......5.......56
   66565555566665455566
   66666666675666666766
   664.......4.......56
   654.......2.......35
   553.......1.......26
   55565555434665455656
   664.......5.......66
   664.......5.......66
   664.......4656666666
   664.......5..5666666
   66666566665555666666

.. image:: place_4.png
   :width: 600

The picture shows the ten SRAMs in their two columns, the cells in the band,
the channels, the side columns and the space beside Q, and the TopMetal1
straps. The spine is the emptiest region because only the lookup's and the
scheduler's routes pass through it.

.. list-table:: Floorplan check of place-4 (utilization by the specification's definition)
   :header-rows: 1

   * - Region
     - Cells (µm²)
     - Area outside the SRAMs (µm²)
     - Utilization
   * - west column
     - 154,280
     - 259,878
     - 59.4%
   * - east column
     - 62,199
     - 108,620
     - 57.3%
   * - south band
     - 77,720
     - 136,369
     - 57.0%
   * - channel A
     - 48,501
     - 126,333
     - 38.4%
   * - channel B
     - 56,560
     - 126,333
     - 44.8%
   * - beside Q
     - 72,469
     - 126,070
     - 57.5%
   * - spine
     - 22,742
     - 68,653
     - 33.1%

The overall utilization at the start is 47.7% (51.1% once placement has
added its buffers), against the 56% target::

   FAIL floorplan_utilization: utilization at the start 47.7%, target 56% within 1 point

The outline is set by the SRAM stack and the 1.6:1 ratio, not by the cells
(see the floorplan document), so this miss stays until the cell count grows or
the plan changes. Everything else in the floorplan check and all placement
checks pass.

Not checked
-----------

No clock tree, global route or detailed route was run, so there is no
overflow from global routing and no DRC count yet. The overflow in the table
is the placer's final density overflow. The supply taps were checked by our
own script and ``check_power_grid``, not yet by sign-off's early run.
