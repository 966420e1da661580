Clock tree runs
===============

These runs take the placed block through ``make cts``: resizing, detailed
placement, the tree, the ``aclk`` chains, the SRAM clock taps and repair.
Runs cts-1 to cts-3 used the variant ``be1`` with the RTL of the FIFO read
and link-memory fixes. The figures of the base variant are in the routing
record (route-2).

Run cts-1: sg13g2_buf_16 everywhere
-----------------------------------

With only the cluster size, diameter and buffer distance set, the builder
characterized a single buffer and used it for the whole tree::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO DPL-0034] Detailed placement failed on the following 42 instances:
   [INFO DPL-0035]  clkbuf_3_7_1_u_ingress_fifo.g_entry\[5\].entry_clk
   [INFO DPL-0035]  u_ingress_fifo.g_entry\[19\].entry_q\[1\]$_DFF_P_

That was 2,483 buffers of 45 µm², about 112,000 µm² or a fifth of the cell
area, and the west column could not take its share. The failing cells were
the FIFO entries and their tree buffers. We gave the builder
``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8``.

The same run showed why the FIFO's trees are deep. The 35 sinks of
``u_ingress_fifo.g_entry[0].entry_clk`` lie between x = 49 and 1,966 µm, so
its tree has an average sink wire of 1,303 µm and 8 levels::

   [INFO CTS-0098] Clock net "u_ingress_fifo.g_entry\[0\].entry_clk"
   [INFO CTS-0101]  Average sink wire length 1302.70 um
   [INFO CTS-0102]  Path depth 8 - 8

Run cts-2: aclk 1.8 ns early
----------------------------

With the smaller buffers the tree placed cleanly (2,557 buffers). In ``func``
at slow ``core_clk`` met, but ``aclk`` failed setup on the scan hops from the
``core_clk`` lockup latches, and ``scan_out`` failed hold at fast::

   -0.480     0  u_scan_lockup_3_1/Q       u_axi_regs.rdata_q[19]$_DFF_PN0_/SCD
   -0.586     1  u_axi_regs.cmd_wdata[12]$_DFF_P_/Q   scan_out[1]

Both came from the two trees. The ``aclk`` registers were clocked at
0.61 ns at fast and the ``core_clk`` registers at 1.47 ns, because the
``aclk`` branches hold about 100 registers. The first SRAM taps also landed
0.2 ns later than planned (advance 1.01 to 1.28 ns), since the buffer and its
wire took 0.3 ns rather than the 0.15 ns assumed. We added the ``aclk`` chains
and the second tap pass.

Run cts-3: chains and second tap pass
-------------------------------------

Each ``aclk`` branch got a chain of 18 or 19 ``sg13g2_buf_2`` and came within
60 ps of the mean ``core_clk`` arrival (3.20 ns at slow). The second tap pass
moved the SRAM advance to 1.17 to 1.37 ns at slow.

.. list-table:: ``func`` after the tree (ns)
   :header-rows: 1

   * - Item
     - cts-2
     - cts-3
   * - ``core_clk`` setup, slow
     - 0.059
     - 0.082
   * - ``aclk`` setup, slow
     - −0.480
     - 1.498
   * - ``core_clk`` hold, fast
     - −0.586
     - 0.050
   * - ``aclk`` hold, fast
     - 0.075
     - −0.051

The ``aclk`` hold miss of cts-3 is on ``core_rdata`` to ``rdata_q``, from
``core_clk`` to ``aclk``. The flow's repair had closed it with its 50 ps margin
in the flow's SDC, so the two SDCs differ there by about 0.1 ns. Global-route
repair runs it again.

In the flow's SDC the same lockup latches still fail by up to 1.98 ns, where
the latch borrows time from its D side. That path does not exist in ``func``,
but repair keeps trying it::

   [WARNING RSZ-0062] Unable to repair all setup violations.

Not checked
-----------

The runs were judged on the reports of ``flow/route_report.tcl`` with placement
parasitics. Clock slew at the typical corner was not measured.
