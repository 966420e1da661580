Cell count and the recycling depth
==================================

The specification estimates 32,000 cells and lets ``RECYCLE_DEPTH`` range
from 16 to 64, to be set where the count comes nearest the estimate. We
synthesized the full RTL at the three depths with the flow's settings (flat,
ABC area script, slow corner), as ``make synth RECYCLE_DEPTH=16
FLOW_VARIANT=depth16`` and likewise for 32 (variant ``base``) and 64.

.. list-table:: Synthesis at the three depths (runs depth16, base, depth64)
   :header-rows: 1

   * - Depth
     - Cells
     - ABC buffers
     - Cells without buffers
     - Flops
     - Clock gates
     - Cell area (µm²)
   * - 16
     - 15,640
     - 1,258
     - 14,382
     - 4,116
     - 149
     - 308,662
   * - 32
     - 16,492
     - 1,297
     - 15,195
     - 4,391
     - 165
     - 327,751
   * - 64
     - 18,160
     - 1,418
     - 16,742
     - 4,938
     - 197
     - 364,979

Cell area is without the ten SRAMs (1,379,049 µm²) and before scan
replacement, which adds about 14.5 µm² to each flop.

Choice
------

Every depth gives about half the estimate, and 64 comes nearest, so we choose
64. The count rises by about 52 cells and 1,170 µm² per recycling entry. The
depth is the RTL's default parameter, so that the testbench, the equivalence
check and the flow see the same design, and ``ipp.v`` now has 64 as its
default. ``RECYCLE_DEPTH`` on the make command line serves sizing trials only.

Note that the low count leaves the floorplan larger than its 56% rule asks
(see the placement runs): the ten SRAM rows and their channels, not the
logic, set the outline.

Not checked
-----------

The RTL was still changing while these runs were made, by a few hundred cells
between runs of the same depth. The counts are those of the first full
synthesis and will move again before RTL freeze.
