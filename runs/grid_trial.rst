Grid trial on the ten SRAM wrappers
===================================

Before the units' RTL was in, we synthesized a temporary netlist of the ten
SRAM wrappers with a few hundred registers between them, kept only in the build
folder, and took it through the floorplan and global placement with ``SCAN=0``
and a fixed 2,040 by 1,275 µm outline. The trial was for the macro placement,
the power grid and the checks, not for area or timing.

Cause
-----

The first grid had Metal1 rails, core-wide Metal5 straps and TopMetal1 straps,
with Metal1 joined only to TopMetal1. pdngen then took Metal5 as the layer that
should feed the rails, found every channel unconnected and stopped::

   [WARNING PDN-0178] Remaining channel (10.0800, 510.0800) - (2029.9200, 586.1200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Without Metal5 the same grid passed, and so did a grid with Metal5 over the
macros only, but that one leaves the spine without an east-west path between
TopMetal1 straps. The run also showed that ORFS calls ``pdngen`` once more
after sourcing ``PDN_TCL``, so our own first call built the grid and the
second one failed on it.

A second failure came after global placement. The placement check found 2,724
supply pins unconnected, all on buffers that timing-driven placement had added
(``place5149/VDD``).

Fix
---

The Metal5 straps now sit halfway between two rails, and the grid has a
Metal1 to Metal5 connect. It makes no via, since the two never overlap, but it
gives the channel repair a layer to aim at. ``flow/pdn.tcl`` only defines the
grid, and the taps and the sign-off sources are made in ``POST_PDN_TCL``
(``flow/taps.tcl``). The hook after global placement runs ``global_connect``.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - pdngen
     - PDN-0179, 15 channels
     - passes, ``check_power_grid`` connected on VDD and VSS
   * - supply pins after placement
     - 2,724 unconnected
     - 0

Not checked
-----------

The trial netlist says nothing about area or timing, and none of its figures
are used elsewhere. Vias from the SRAM pins to Metal5 were seen only through
``check_power_grid``, not in a layout viewer.
