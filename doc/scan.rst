Scan architecture
=================

The block has full scan with staggered shift. Every register but the SRAM idle
registers is a scan flop, and the registers are split into four shift groups
along the long axis of the die. Group g shifts and captures on its own clock,
``scan_clk[g]``, which rises 10·g ns after group 0, so at most a quarter of the
flops switch on any edge in either test mode. Each group holds two of the eight
chains.

Scan goes in at two points of the flow. ``flow/scan_replace.tcl`` swaps the
flops for their scan twins at the end of the floorplan, ahead of the power grid,
because OpenROAD's own ``scan_replace`` crashes on IHP once the grid exists.
``flow/scan_insert.tcl`` runs after global placement, when the register
positions are known. It cuts the groups, puts a test clock mux at the root of
every branch, stitches the chains with their lockup latches, legalizes, and
writes the chain and shift-group description. We do not use
``execute_dft_plan``, because it adds no lockup latches and mixes clock domains
within a chain.

Scan flops
----------

Every ``sg13g2_df*`` flop becomes the ``sg13g2_sdf*`` cell of the same drive
(``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1`` becomes
``sg13g2_sdfrbp_1``, and so on). SCE goes to ``scan_en``. Until the chains are
stitched, SCD is tied to the flop's own Q, which keeps a tie net with thousands
of loads out of global placement.

The ``idle_q`` register of each SRAM wrapper stays a plain flop and is on no
chain. ``test_mode`` sets it at once and holds it set, so the macro is idle in
shift and capture from before the first scan clock edge. As a scan flop it
would shift random data, or break its chain while held. Synthesis maps it to an
``sg13g2_dfrbpq_1`` that stores the inverse, with D tied high and RESET_B driven
from ``test_mode`` through an inverter and buffers, so its Q is high while the
macro may be used. The step finds it by that structure, as a flop whose RESET_B
is low while ``test_mode`` is high, or whose D is ``test_mode``. It does not go
by name, because ``u_mbist.idle_q`` is an ordinary register. The step expects
one such flop per SRAM and stops otherwise.
Synchronizers and reset synchronizers are scanned like any other register.

Shift groups
------------

The registers are taken in units: a clock gate with all its registers, or one
ungated register. The units are sorted by the mean x of their scan flops, and
their flops are counted off west to east and cut into four runs of equal count,
so the group sizes differ by one flop at most. A group is therefore a strip of
the die, narrow where the flops are dense, whose edges are ragged by the spread
of the gated banks. The cut is by count rather than by width because the west
column alone holds about a quarter of the flops (design review, R11).

A cut can fall inside a gated bank, at most one bank per cut. That bank's gate
gets a clone, named after it with ``_group<g>`` added, which takes the bank's
registers on the smaller side of the cut. The clone shares the gate's enable and
test enable. After this, every clock gate drives registers of one group only.
SRAM clock pins and the idle registers join the group whose strip holds them.

Test clock muxes
----------------

For every group and every functional clock that has registers in the group, the
step places one ``sg13g2_mux2_2`` at the root of that group's branch.

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
   * - A0
     - the functional clock (``core_clk``, ``line_clk`` or ``aclk``)
   * - A1
     - ``scan_clk[g]``
   * - S
     - ``test_mode``
   * - X
     - the branch net ``test_clock_<clock>_<g>``: the group's clock gates,
       ungated registers and, on ``core_clk``, its SRAM clock pins

The mux is named ``u_test_clock_mux_<clock>_<g>`` and is placed at the centre
of its sinks. The clock tree is built below it, so a group's tree is the same in
every mode and only its root changes. With three clocks and four groups there
are at most twelve muxes.

Chains
------

Chain c belongs to group c / 2 and runs from ``scan_in[c]`` to ``scan_out[c]``.
Within a group the flops are ordered by clock domain, first ``line_clk``, then
``core_clk``, then ``aclk``, and within a domain along a serpentine of 40 µm
bands (west to east in even bands, east to west in odd ones). Each domain's run
is split in half between the group's two chains, and a chain changes domain at
most twice. A domain of fewer than eight flops stays whole in one chain, to
keep synchronizer stages off the segment ends, so the two chains of a group
can differ by a few flops (two in group 0 of run flow-834587d-k).

The order matters in ``func``, because the kit's scan flops check SCD whatever
SCE holds, so the chain hops are timed there too. A hop from ``line_clk`` to
``core_clk`` falls under the crossing bound, and a hop from ``core_clk`` to
``aclk`` is an ordinary synchronous path. A hop between ``line_clk`` and
``aclk`` never occurs, because every group has ``core_clk`` flops. A chain can
end in any domain, and in ``func`` each ``scan_out`` is budgeted against the
clock of its chain's last flop.

Note that the ``core_clk`` to ``aclk`` hop passes a lockup latch that opens on
the falling edge of ``core_clk``, which leaves half a core period to the next
``aclk`` edge in ``func``. It fits when the two trees arrive within about 1 ns
of each other, which the ``aclk`` window needs anyway.

A synchronizer stage other than the last must feed only the next stage. The step
therefore never ends a chain on such a stage, nor puts one in front of a lockup
latch. Where the order would do so, the stage swaps places with the nearest
earlier flop of the same domain. Stages are found by name: a register
``stage[k]`` under an instance whose name contains ``sync``, with k below the
highest index of that instance.

Each ``scan_in[c]`` gets a ``sg13g2_buf_2`` (``u_scan_in_buffer_<c>``) unless
port buffering already gave it one. In the RTL ``scan_out`` is tied low. The
step connects the chain's last Q to the port buffer in place of the tie, and
removes the tie cell.

Lockup latches
--------------

Where two neighbours in a chain sit on different clock trees, that is in
different domains of one group, a ``sg13g2_dllrq_1`` is placed between them
(``u_scan_lockup_<c>_<k>``). Its D takes the launching flop's Q and its GATE_N
the launching flop's clock pin net. RESET_B is tied high by a ``sg13g2_tiehi``
of its own (``u_scan_lockup_<c>_<k>_tie``).

The latch is transparent while the launching clock is low. A bit shifted out on
a rising edge therefore reaches the next flop half a period later, 20 ns at
25 MHz, and the two trees may differ in latency by nearly that much before hold
fails. Within one tree, chain hops are plain Q to SCD connections, and hold on
them is repaired in the flow.

A lockup latch is a ``dllrq_1`` and cannot drive a long wire. In route-14
``u_scan_lockup_2_1`` drove 300 fF with 1.9 ns of slew, and its hop into
``u_clock_reset.u_axi_sync.stage[0]`` was the one ``func`` setup miss
(-0.184 ns). The electrical step of the ECO round now puts a ``sg13g2_buf_8``
behind that latch, which takes its loads. The buffer is not in the chain
description, which lists flops and latches only, and ``make check-scan``
follows the hop through it.

Constraints
-----------

The sign-off reads one SDC per mode from the project root, and the flow reads
its own. All four set ``ipp_mode`` and source ``constraints/ipp_common.tcl``,
which is arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``ipp_func.sdc``
     - ``func``
     - 0
     - 0
     - ``core_clk``, ``line_clk``, ``aclk``; scan clock pins held at 0
   * - ``ipp_shift.sdc``
     - ``shift``
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``; functional clock pins held at 0
   * - ``ipp_capture.sdc``
     - ``capture``
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``; functional clock pins held at 0
   * - ``ipp_flow.sdc``
     - flow
     - free
     - free
     - all seven, functional and scan clocks logically exclusive

In the flow, ``test_mode`` and ``scan_en`` are not held, so repair sees the D
and SCD paths of both settings. They change only with all clocks stopped, and
the flow bounds them by 20 ns without hold. ORFS copies the flow SDC into its
results folder before reading it, so it finds ``ipp_common.tcl`` through the
design configuration's folder.

The scan clocks have a period of 40 ns. ``scan_clk<g>`` rises at 10·g ns and
falls at 10·g + 20 ns, and all four are timed as related clocks. Their setup
uncertainty is 3% of the period (1.2 ns) and their hold uncertainty 50 ps, as
for the functional clocks. In both test modes the ports have budgets of our own:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``scan_in[c]``, ``scan_out[c]``
     - ``scan_clk[c / 2]``
     - 0 to 5.0 ns
     - 0 to 5.0 ns
   * - lanes, ``fab_*``, ``axi_*``, ``irq``, ``mbist_done``, ``mbist_fail``
     - that of the group whose registers launch or capture the port
     - 0 to 5.0 ns
     - 0 to 5.0 ns

The SDC finds a functional port's registers by tracing the port, and a port
with registers in two groups gets a delay against each group's clock. A port
that reaches no register (for example ``axi_araddr[1:0]``) is timed against
``scan_clk0``.

In ``func``, ``mbist_done`` and ``mbist_fail`` have 0 to 4.0 ns against
``core_clk``, and each ``scan_out`` (whose last flop toggles with the logic)
has 0 to 4.0 ns against the clock of its chain's last flop. The
chip holds ``scan_in`` in ``func``, where it reaches only SCD pins and the hold
buffers that shift needs, so it is bounded like the resets below.
All delays count from the mean clock arrival at the registers
(``at_mean_arrival``).

The resets and ``mbist_start`` are asynchronous in every mode. They are bounded
by one core period (8.5734 ns) with ``set_max_delay -ignore_clock_latency``, and
their hold is not checked. The paths between ``line_clk`` and ``core_clk`` are
bounded the same way in both directions. One core period is the period of the
faster clock, so the bits of a Gray pointer never skew by a full period of
either clock, and the FIFO words settle long before the four-stage pointer
synchronizer lets the core read them. The bound also covers the scan hops from
``line_clk`` flops through their lockup latches. No clock groups are used
outside the flow.

Chain and shift-group description
---------------------------------

``flow/scan_insert.tcl`` writes the description to ``ipp_scan.txt`` in the
flow's results folder (``build/flow/results/ihp-sg13g2/ipp/base``), or to
``$SCAN_DESCRIPTION`` if that is set. ``make views`` copies the one of the
ECO round's database into the views folder, and the hand-off delivers it as it
is.

It is plain text, one record per line, with fields separated by blanks. Lines
starting with ``#`` are comments. Instance names are those of the database, with
its escapes (``u_way1.rdata_q\[22\]$_DFF_P_``).

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``design``
     - top module
   * - ``flops``
     - number of scan flops
   * - ``group``
     - group, scan clock port, west and east edge of the strip (µm), scan flops
   * - ``mux``
     - group, functional clock, test clock mux instance
   * - ``macro``
     - group, SRAM instance whose clock pins are on that group's ``core_clk`` branch
   * - ``hold``
     - group, register kept off the chains
   * - ``chain``
     - chain, group, scan-in port, scan-out port, length in flops, lockup latches
   * - ``cell``
     - chain, position from scan-in, ``flop`` or ``latch``, instance, clock domain

For example, ``cell 2 215 latch u_scan_lockup_2_0 line_clk`` says that the
216th cell of chain 2 is a lockup latch clocked with ``line_clk``'s tree. A
chain's length counts its flops only, since a lockup latch adds no shift cycle.

The chains of run flow-834587d-k, the current RTL's block after its timing
ECO (run record "Run flow-a851793 and the upsize step", section "Runs
flow-834587d-k and flow-834587d"), are listed below, read from the
description among its views.
The ECO round changes no chain. Positions count every cell from ``scan_in``,
latches included, starting at 0. Each lockup latch is clocked by the tree of
the domain before it. For example, chain 2 starts with 215 ``line_clk`` flops
(cells 0 to 214), passes the latch at cell 215 into 378 ``core_clk`` flops,
and passes the latch at cell 594 into 45 ``aclk`` flops, which end at
``scan_out[2]``.

.. list-table:: Chains of run flow-834587d-k
   :header-rows: 1

   * - Chain
     - Group and scan clock
     - Ports
     - Flops
     - Order from ``scan_in``
     - Lockup latches (cell)
   * - 0
     - 0, ``scan_clk[0]``
     - ``scan_in[0]``, ``scan_out[0]``
     - 639
     - ``line_clk`` 636, ``core_clk`` 3
     - 636 (``line_clk``)
   * - 1
     - 0, ``scan_clk[0]``
     - ``scan_in[1]``, ``scan_out[1]``
     - 637
     - ``line_clk`` 637
     - none
   * - 2
     - 1, ``scan_clk[1]``
     - ``scan_in[2]``, ``scan_out[2]``
     - 638
     - ``line_clk`` 215, ``core_clk`` 378, ``aclk`` 45
     - 215 (``line_clk``), 594 (``core_clk``)
   * - 3
     - 1, ``scan_clk[1]``
     - ``scan_in[3]``, ``scan_out[3]``
     - 638
     - ``line_clk`` 216, ``core_clk`` 378, ``aclk`` 44
     - 216 (``line_clk``), 595 (``core_clk``)
   * - 4
     - 2, ``scan_clk[2]``
     - ``scan_in[4]``, ``scan_out[4]``
     - 638
     - ``core_clk`` 631, ``aclk`` 7
     - 631 (``core_clk``)
   * - 5
     - 2, ``scan_clk[2]``
     - ``scan_in[5]``, ``scan_out[5]``
     - 638
     - ``core_clk`` 632, ``aclk`` 6
     - 632 (``core_clk``)
   * - 6
     - 3, ``scan_clk[3]``
     - ``scan_in[6]``, ``scan_out[6]``
     - 637
     - ``core_clk`` 637
     - none
   * - 7
     - 3, ``scan_clk[3]``
     - ``scan_in[7]``, ``scan_out[7]``
     - 638
     - ``core_clk`` 638
     - none

The groups hold 1,276, 1,276, 1,276 and 1,275 flops, in strips from x = 10.08,
143.37, 721.47 and 1,557.89 µm to 143.37, 721.47, 1,557.89 and 2,005.92 µm.
Group 0 is narrow because the west column is dense. The idle registers of the
ten SRAM wrappers stay off the chains (``hold`` records, five in group 1 and
five in group 2). The SRAM clock pins of M, L0, L1, C0 and C1 are on group 1,
and those of Q, L2, L3, C2 and C3 on group 2. The strips and the chains move
whenever the block is placed again, and ``make views`` then writes the
description again.

Checks
------

``make check-scan`` runs ``scripts/check_scan.tcl`` on the placed database and
its description (``SCAN_DB`` and ``SCAN_DESCRIPTION`` select others, for example
the routed database). It fails when any of these does not hold:

* eight chains, chain c in group c / 2, between ``scan_in[c]`` and ``scan_out[c]``;
* the longest chain at most 2% longer than the shortest;
* every scan flop of the database on exactly one chain;
* one idle register per SRAM, found by the structure above, each a plain flop
  listed off the chains;
* every group within 1% of a quarter of the scan flops;
* each SCD, lockup latch and ``scan_out`` driven by the cell before it, through
  buffers and delay cells, each SCE on ``scan_en``, and each flop and SRAM clock
  pin on its group's test clock mux;
* a lockup latch, clocked by the launching tree, wherever a chain changes tree;
* no chain ending on a synchronizer stage other than the last, found by name
  and by a D input from another clock domain.

A chain may end in ``line_clk``. Group 0 lies in the west column, which is
fenced for global placement and holds almost only ``line_clk`` flops. In
run flow-834587d-k chain 1 ends there, and chain 0 ends on three ``core_clk``
flops behind a lockup latch.

Results
-------

Run flow-834587d-k has 5,103 scan flops and ten idle registers, one per SRAM
(the ``idle_q`` of each wrapper), kept off the chains. ``make check-scan`` on
the run's final database with its description passes all seven checks::

   chain lengths: 639 637 638 638 638 638 637 638
   lockup latches: 7
   7 passed, 0 failed

.. list-table:: Shift groups of run flow-834587d-k
   :header-rows: 1

   * - Group
     - Strip (µm)
     - Flops
     - Test clock muxes
     - Chains (flops, lockup latches)
   * - 0
     - 10.1 to 143.4
     - 1,276
     - ``line_clk``, ``core_clk``
     - 0 (639, 1), 1 (637, 0)
   * - 1
     - 143.4 to 721.5
     - 1,276
     - ``line_clk``, ``core_clk``, ``aclk``
     - 2 (638, 2), 3 (638, 2)
   * - 2
     - 721.5 to 1,557.9
     - 1,276
     - ``core_clk``, ``aclk``
     - 4 (638, 1), 5 (638, 1)
   * - 3
     - 1,557.9 to 2,005.9
     - 1,275
     - ``core_clk``
     - 6 (637, 0), 7 (638, 0)

The chains are 637 to 639 flops long, a spread of 0.31%, with seven lockup
latches and eight test clock muxes. Two cuts fell inside gated banks, so two
clock gates were cloned: the read gate of lookup way 1 for 32 registers of
group 2, and the read gate of cell store bank 3 for 23 registers of group 3.

In the sign-off of run flow-834587d-k, setup in ``shift`` and ``capture`` is
met at slow (+0.289 ns), and so are the test-mode port budgets. Hold is met in
both test modes at every corner (worst +0.051 ns, at fast). In ``func`` every
chain hop is met as well, since the worst ``func`` setup slack is +0.145 ns at
slow.

Run flow-324a865 adds the SRAM pin diodes after the ECO's rounds (run record
"SRAM pin diodes and run flow-324a865"). ``make check-scan`` passes its seven
checks on its final database, with the same chain lengths and seven lockup
latches, its description places the lockup latches at the same cells, and
``make scan-shift`` passes. In its sign-off, setup in ``shift`` and
``capture`` is met at slow (+0.264 ns), hold in both test modes at every
corner (worst +0.041 ns, at fast), and the worst ``func`` setup slack is
+0.054 ns at slow.

Shift simulation
----------------

``make scan-shift`` writes the netlist of a database, shifts a 0011 pattern
with a marker per chain through all eight chains in Icarus with the four
staggered scan clocks, and checks that each chain returns its input after
exactly the number of flops that the description gives, with no unknown, and
that the lengths lie within 2%. Lockup latches add no shift cycle. On the
placed database of the base variant (5,073 scan flops) and on the clock-tree
databases of the variants base and be2, every chain shifted its described
length (634 or 635 flops, a spread of 0.16%). The kit's flop and latch models
get 100 ps of delay in a copy of the models, because without it the chains
measured up to 17 cycles short behind the clock tree. This is a zero-delay
check of connection and order, and leaves hold and lockup timing to static
timing.

On the final database of run flow-834587d-k (``base_eco``, 5,103 scan flops),
``make scan-shift`` passes with the description as written, and every chain
shifted its described length (639, 637, 638, 638, 638, 638, 637 and 638
flops, a spread of 0.31%). The sign-off's own gate-level run
of ``test=shift`` on the final netlist passes from all four start states.
