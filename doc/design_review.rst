Catfish-IPP design review
=========================

The plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through it, in two rounds, and reported only
faults that they could show with a failing case. The first round gave findings
R1 to R15. The second round gave six more cases, whose decisions are now part of
the specification. Every fix below is in the specification or the interface
document.

Severity is serious where the block would lose or corrupt cells, lose half its
throughput or break a sign-off target, moderate where a corner case or a
margin fails, and minor where only a budget figure moves. The last column names
the bench run (``test=NAME``) and, in quotes, the step within it as the bench
prints it, or else the unit test, model or script, and then the run that last
passed it. The model tests under ``tests/model`` run with ``make test-model``.
Two runs are named in that column. The bench run is ``make tb`` and ``make
tb-xinit`` with the bench of commit 10dcd78 on the RTL of commit 32646fd (the
staged core reset and the asynchronous idle set), in which all eleven runs
passed, and all 55 from the five start states of ``make tb-xinit``. The release run is release 1.0, ``make signoff`` on a
clean clone of commit 48341cd, with its sign-off record at 883f12a. Unit tests were last run with ``make ci-units`` at commit 10dcd78.
What fails without the fixes of the serious findings is given after the
tables.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 26 32

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back unicast cells of one class. After the grant of the first,
       the tag of the next head was only in word 0 of its slot, so its request
       reached the pins six cycles after the grant (eight for a multicast copy)
       and missed the next cell time. Throughput fell to half.
     - serious
     - The link entry holds the next slot and its tag, the head register holds
       the head's tag, and each multicast enqueue writes the copy's header into
       word 0. The next head is known three cycles after a dequeue.
     - ``test=tx_rate``, whose three backlogs ("back-to-back unicast of one
       class", "back-to-back multicast of one class, copies recycled behind the
       first copies" and "both together, across classes") each go out at 18.00
       core cycles per cell. A missed cell time would give about 36.
       ``test=fabric``, "a grant in cycle 13 with two class 0 cells and a class
       1 cell queued". ``tests/model/test_fabric.py`` (``ThroughputTest``).
       Last passed in the bench run and the unit tests.
   * - R2
     - A request held high until its grant showed the fabric a granted request
       for a cycle or two after the grant, and two requests in a row with one
       tag looked like one.
     - moderate
     - A one-cycle request in cycle 0 of each 18-cycle cell time, and a grant
       window of cycles 10 to 13.
     - ``test=fabric``, "a lone cell, then a new cell with another tag",
       "grants outside the window, a second grant, a grant on cycle 13" and
       "grants with no request". ``tests/model/test_fabric.py``
       (``GrantWindowTest``, ``test_lone_cells_with_two_tags``). Last passed
       in the bench run and the unit tests.
   * - R3
     - Software freed the copy-list entries of connection X and reused one for
       Y while a copy of X was still queued, so that copy went out on Y.
     - moderate
     - A count of slots holding multicast cells, and the rule that old entries
       are freed only after it has read zero once. Round two case 4 splits the
       count by generation.
     - ``test=multicast_change``, "X: new list of three copies, repoint, new
       generation, then free the old list" and "Y: the same with the
       generations the other way round", with every copy checked for order and
       routing. ``tests/model/test_multicast.py`` (``test_change_under_traffic``,
       ``test_rewriting_an_entry_in_use_is_flagged``). Last passed in the
       bench run and the unit tests.
   * - R4
     - A class 3 cell to a busy port, requested until granted, held back a
       class 0 cell behind it. A single-request input saturates near 60% of the
       link under contention.
     - moderate
     - An ungranted request lapses, and the next cell time requests again.
       Round two case 1 sets which class.
     - ``test=fabric``, "an ungranted request, then a cell of a better class".
       ``tests/model/test_fabric.py`` (``test_lapse_then_higher_class``).
       Last passed in the bench run and the unit tests.
   * - R5
     - MBIST started in mid-traffic left every link entry pointing at slot 0,
       so new cells overwrote queued ones. Started right after reset, it
       swallowed the free-list build. The macros also forbid an access a cycle
       either side of the ``A_BIST_EN`` change.
     - serious
     - MBIST starts only once the datapath is quiesced, with every ``A_MEN``
       low a cycle either side of the change, and the datapath restarts as
       after a core reset.
     - ``test=mbist``, with four memory tests: from ``CONTROL`` in mid-traffic,
       from the pin as traffic stops, and from the pin and from ``CONTROL``
       right after a core reset. After a core reset the pin rises two
       ``core_clk`` edges after the release edge that the interface document
       gives, so it is low on the first edge that the logic acts on even when
       the synchronizer misses one. Before the ``CONTROL`` start, a pin that
       rises just after the release edge must start nothing. After each test,
       every loaded table entry must read 0 before the reload, and the run
       ends with all 256 slots filled and sent. ``make test-control``
       (``mbist_tb``) checks the quiesce and the idle cycles around
       ``A_BIST_EN``. ``tests/model/test_registers_resets.py``
       (``MemoryTestTest``). Last passed in the bench run and the unit tests.
       Only ``mbist_tb`` can catch a memory-test compare stuck at 0. With the
       wrappers' ``compare_q`` tied low, ``test=mbist`` still passes, because
       every macro in the bench reads back what was written and
       ``mbist_fail`` stays low either way. ``mbist_tb`` plants data and
       address faults on a wrapper's BIST inputs and fails on that copy.
   * - R6
     - In shift, the MBIST flops on the chains gave ``A_BIST_EN`` and
       ``A_BIST_MEN`` random values, and a macro with ``A_BIST_EN`` high
       ignores ``A_MEN``. Random accesses on ten macros added about 16 mW in
       shift, several times the flops' own shift power.
     - serious
     - Each SRAM wrapper holds ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` low
       in both test modes (how, see R13).
     - ``test=shift``, "capture mode with the functional clocks, traffic, a
       copy-list write and a memory test". The RTL has no test clock muxes, so
       ``core_clk`` runs in capture mode while cells, a table write and the
       memory test try to reach all ten macros. The wrappers' assertion is
       evaluated at every edge, and the copy-list entry must read back
       unchanged. Copies of the RTL with either half of the hold taken out of
       either wrapper fail there. ``make check-scan`` fails if a flop that
       follows ``test_mode`` is a scan flop or is not listed off the chains.
       No simulation runs the macros in shift. The first edge after the mode
       change is item V1. Last passed in the bench run, and ``check-scan`` in
       the release run.
   * - R7
     - ``line_rst_n`` fell alone with the write pointer at Gray 011111. Five
       bits fell together, and the core read entries that were never written.
     - serious
     - Each side of the FIFO learns of the other's reset through a flag that
       arrives at least a cycle before any pointer change, stops and clears its
       own side. Round two case 6 sets the synchronizer depths.
     - ``test=resets`` with seeds 1 and 2, "line reset in each line clock of a
       cell", "line reset in each line clock of a cell crossing into the
       core" (40 line clocks from the cell's first word on the lanes),
       "core reset in each core cycle of a cell crossing from the line" (60
       core cycles), "core reset in each cycle of a cell time", "cells sent
       during a long core reset" and "all three together, at once and at
       random offsets". Every reset in these steps lasts exactly the
       16-cycle minimum, and seed 2 also applies each reset alone at power-up.
       The bench takes the core release from the interface document (third
       ``core_clk`` edge after ``core_rst_n`` rises).
       ``make test-line`` (``fifo_tb``), which asserts each side's reset in
       every cycle of a cell while each synchronizer takes a change one edge
       late at random. Last passed in the bench run and the unit tests. The
       sign-off crossings check passed in the release run.
   * - R8
     - A line reset after six words left the core with a half-written slot,
       and a core reset in mid-cell let the line side resume mid-cell.
     - moderate
     - The write side restarts only at a cell start, and the core abandons a
       begun cell and reuses its slot.
     - ``test=resets``, "every slot back after the line resets" and "every slot
       back in the free list", each of which fills all 256 slots with no grant
       and then sends them. ``tests/model/test_registers_resets.py``
       (``test_line_reset_keeps_queued_cells``). Last passed in the bench run
       and the unit tests.
   * - R9
     - The ``aclk`` side accepted a table write, the core reset before the SRAM
       cycle, and BVALID never came.
     - moderate
     - The transfer is answered with SLVERR (read data 0).
     - ``test=resets``, "core reset in each cycle of a table write and of a
       register read" and "aresetn in each cycle of a table write, a register
       write and a read". Each sweep moves the reset one cycle later until
       the transfer ends first, which takes 18 core cycles or 9 ``aclk``
       cycles for a table write. ``test=axi``. ``make test-control``
       (``axi_regs_tb``), which fails on a slave that never answers SLVERR.
       Last passed in the bench run and the unit tests.
   * - R10
     - The chip's divider puts ``aclk`` a few hundred ps after ``core_clk``,
       which comes off the hold slack of every path between them, and the
       block's Liberty model cannot show it.
     - moderate
     - The SDC gives ``aclk`` a source latency window of 0 to 0.5 ns after
       ``core_clk``, and the integration notes state it.
     - ``make test-control`` runs the register file with ``aclk`` 0 and 0.5 ns
       after ``core_clk``, and last passed in the unit tests. The window is in
       the constraints of ``func`` and of the flow. Sign-off timing in the
       release run is met in every mode at every corner, with the paths
       between ``core_clk`` and ``aclk`` among those timed.
   * - R11
     - Quarter-width shift groups are unequal, because the west quarter holds
       about 1,500 flops and the east quarter about 500.
     - moderate
     - Groups are contiguous regions cut by cumulative register count, with
       the registers behind one clock gate kept in one group.
     - ``make check-scan`` (groups within 1%, chains within 2%) and ``make
       scan-shift``, which last passed in the release run on the final layout,
       with groups of 1,274 or 1,275 flops and chains of 636 to 639.
   * - R12
     - At 180 µm the west column reached about 58% before the tree and repair
       and 70% after, while the east one held 7%.
     - moderate
     - Column widths follow the units' areas (about 280 µm and 80 µm), with a
       utilization check for each region.
     - ``scripts/check_floorplan.tcl`` in ``make place``, which fails on a
       region over its utilization limit. Last passed in the release run.
   * - R13
     - A case-analysis constant on ``A_MEN`` in the test modes disables the
       macros' conditional setup and hold arcs, which leaves about 1,270 SRAM
       inputs unconstrained in shift and capture.
     - moderate
     - The idle hold comes from a non-scan register in each wrapper that
       follows ``test_mode``.
     - The sign-off's early run found every endpoint constrained in shift and
       capture on the placed design. Sign-off timing in the test modes is met
       in the release run (setup +0.239 ns at slow, hold +0.034 ns), SRAM
       inputs included.
   * - R14
     - At slow-corner clock slews the SRAM data and mask inputs need 1.09 to
       1.12 ns of hold, so with a 1 ns clock advance nearly every input needed a
       delay cell.
     - minor
     - The SRAM clock advance is about 1.3 ns at slow, and SRAM-input hold
       cells get their own budget (about 3% of the standard-cell area).
     - ``make hold-area`` last passed in the release run, with 3.35% of the
       standard-cell area, 0.05% of it on SRAM inputs. Sign-off hold is met
       there at every corner (worst +0.034 ns).
   * - R15
     - A 1.98 by 1.24 mm core gives a 1.58:1 die with margins, and the
       sign-off utilisation figure counts the macros (80%).
     - minor
     - The die is 1.6:1, and the 56% is the standard-cell area over the core
       outside the macros, measured by our own script.
     - ``scripts/check_floorplan.tcl`` in ``make place``. In the release run it
       measures 44.0% at the start, a miss that stands in ``signoff/pending``.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 26 32

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With R4's fix alone, a blocked class 0 head was requested again in every
       cell time, since it stayed the best head, so class 1 behind it never
       went out.
     - serious
     - After a request for class c lapses, the next cell time searches from
       class c + 1 upwards, wrapping. After a grant the search starts at class 0.
     - ``test=fabric``, "class rotation against the class rule: a blocked class
       0 head holds back nobody", where the bench checks every request against
       its own class model. ``tests/model/test_fabric.py``
       (``test_blocked_class_zero_does_not_hold_back_class_one``,
       ``test_rotation_wraps_and_skips_empty_classes``). Last passed in the
       bench run and the unit tests.
   * - 2
     - The VDD and VSS taps stood on one horizontal line a strap pitch apart.
       The chip's TopMetal2 straps run east to west, so one strap passes over
       all ten taps, and the VSS taps lie under a VDD strap.
     - serious
     - The VSS taps stand on a second horizontal line, one chip TopMetal2
       strap pitch from the line of the VDD taps.
     - ``scripts/check_floorplan.tcl`` in ``make place`` checks both tap lines,
       and the sign-off's grid and IR checks use the same ten points. All of
       them last passed in the release run.
   * - 3
     - The plan had no payload descrambler, so every payload byte of the
       scrambled line cells went to the fabric still scrambled.
     - serious
     - An x^43 + 1 descrambler in ``ipp_cell_delineate``, over payload bits
       only, in PRESYNC and SYNC, ahead of the idle-cell discard.
     - Every bench run sends scrambled payload and checks it at the slices.
       ``make test-line`` (``delineate_tb``). ``tests/model/test_hec_scrambler.py``
       (``ScramblerTest``). Last passed in the bench run and the unit tests.
   * - 4
     - Under steady multicast traffic the single multicast slot count of R3
       never read zero, so software could never free an old copy list.
     - moderate
     - ``CONTROL.mc_gen`` gives each new multicast cell a generation, sampled
       with its lookup read, and ``MC_COUNT`` counts per generation.
     - ``test=multicast_change``, where each old list is freed once its
       generation reads 0 while the other generation still holds cells.
       ``tests/model/test_multicast.py`` (``GenerationTest``). Last passed in
       the bench run and the unit tests.
   * - 5
     - The core reset is asserted asynchronously and can cut a table write
       inside the macro's address hold time, which leaves a damaged entry at an
       unrelated index that still reads as valid.
     - moderate
     - After every core reset and memory test all lookup entries are cleared
       before cells or table commands are accepted.
     - ``make test-ingress`` (``tb_ipp_lookup``) reads all 2,048 entries as 0
       after reset and times the clear after reset and restart.
       ``test=resets``, "core reset in each cycle of a cell time" (no table
       command completes within 512 cycles) and "core reset in each cycle of a
       table write and of a register read". ``test=mbist``. ``test=axi``, "a
       table command waits for init_done after a core reset".
       ``tests/model/test_registers_resets.py`` (``test_core_reset``). Last
       passed in the bench run and the unit tests. No run produces the
       damaged entry itself.
   * - 6
     - With pointer synchronizers one stage longer than the reset flag's, a
       flag whose first stage misses an edge that a pointer bit's first stage
       catches arrives in the same cycle as the pointer change, not a cycle
       before it.
     - moderate
     - The pointer synchronizers have four stages, two more than the
       two-stage reset flag.
     - ``make test-line`` (``fifo_tb``), as for R7, last passed in the unit
       tests. On the current RTL it does not tell three stages from four (see
       below). The sign-off crossings check passed in the release run.

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 26 32

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The functional clocks stop while an SRAM access is presented (a
       copy-list write, say), and the mode pins change. ``idle_q`` still
       holds 0 at the first scan clock edge, so the macro performs that access
       in the test mode, and a write changes its word. From the second edge
       on the macros are held idle.
     - moderate
     - ``test_mode`` sets ``idle_q`` asynchronously, and the first clock edge
       after it falls clears it. The register stays, as R13 requires.
     - ``tests/control/sram_idle_tb.sv`` in ``make test-control`` (Icarus
       and Verilator), which checks ``A_MEN``, ``A_BIST_EN`` and
       ``A_BIST_MEN`` at both macros on every scan clock edge after
       ``test_mode`` rises, in capture and in shift, and reads the word back
       afterwards. All eight cases pass on the RTL of commit 32646fd. With
       the wrappers of commit 93fcb2b the six cases with an access pending
       fail at edge 1, and so does the target.
   * - V2
     - The hand-off GDS of release 1.0 misses the kit's density rules: 33.1%
       Activ, 34.2% Metal1, 26.6% Metal2, 32.4% Metal3 and 34.5% Metal5
       against 35% over the block, and Metal2 under 25% in one 800 µm window.
       The platform's fill rules leave gaps too wide, and nothing filled
       Activ.
     - moderate
     - Our own metal fill rules, slit fill of Metal2 and Metal3 and Activ fill
       outside the cells and macros (commit 15fb4dc). Release 1.0's GDS has
       the old fill.
     - ``make density`` (``scripts/density_check.sh``), which failed on the
       views of trial eco-5 (release 1.0's database) with the old fill and
       passed with the new one (run record "Hand-off views tried in a chip
       top").
   * - V3
     - The kit's antenna deck, made stricter so that a diode or driver counts
       on a layer only where that layer or a lower one joins it, marks nets
       that the flow's and the command's antenna checks pass: four nets of
       release 1.0 at cumulative ratios of 200.9 to 208.9 against 200, and on
       the ECO's GDS of 16b64ed three SRAM input nets at 239 (Metal3), 228
       and 220 (Metal5). Neither check sees the gate and wire inside an SRAM.
     - moderate
     - A diode step after the ECO's rounds (back-end document, "Timing ECO",
       step 9; commit 324a865) gives every signal input of an SRAM and every
       cell input that an SRAM output drives a ``sg13g2_antennanp`` of its
       own within 100 µm, routes the nets again and reruns the electrical
       fix. Open: one net without an SRAM pin, ``_09341_`` (input A of
       ``_25752_``, driven 239 µm away), stays at 200.3 from Metal3 up in run
       flow-324a865.
     - ``make antenna-strict`` (``scripts/antenna_strict.sh``, part of
       ``make signoff``), which edits the kit's deck at run time and lists
       the markers by rule with their cumulative ratios. On the GDS of trial
       eco-5 (release 1.0's database) it fails with 34 markers on four nets,
       on the hand-off GDS of trial rc-1 (run flow-834587d-k's database) with
       44 markers at six ratios from 200.3 to 238.2, and on the hand-off GDS
       of run flow-324a865 with 10 markers at one ratio, 200.3 (run record
       "SRAM pin diodes and run flow-324a865"). ``make check-diodes``
       (``scripts/check_diodes.tcl``, part of ``make signoff``) passes on
       run flow-324a865's database (3,238 pins, none without a diode, the
       farthest 80.17 µm away), and ``make check-diodes-case`` (part of
       ``make ci``) shows it failing on the placed database, which has no
       diodes.

Runs without the fixes
----------------------

Each serious finding's fix was taken out again, or cut down, and the runs that
cover it were made on that copy of the RTL. The copies are not kept. A row
marked as a mutant comes from the sign-off's mutant run, and the planted
faults of ``make test-control-faults`` are listed in
``tests/cases/control_faults.txt``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Item
     - Change
     - Failed run and step
     - First error
   * - R1
     - next head shown a cycle later (the returning read no longer passed
       straight to ``head_valid``)
     - ``test=fabric``, "a grant in cycle 13 with two class 0 cells and a class
       1 cell queued"
     - request for tag 0x17, the class rule from start class 0 gives tag 0x03
   * - R5
     - memory test started without waiting for an idle datapath
     - ``test=mbist``, in its first memory test (from ``CONTROL`` in
       mid-traffic)
     - cell with unknown payload
   * - R5
     - transmitter's idle ignored by the quiesce (mutant)
     - ``test=mbist``
     - not kept by the mutant run
   * - R5
     - queue manager not restarted after the memory test
     - ``test=mbist``
     - cell with unknown payload, all zeros
   * - R5
     - free list built with 255 slots
     - ``test=resets`` seeds 1 and 2 ("every slot back after the line
       resets"), ``test=mbist`` and ``test=fabric``
     - cell store capacity: counter 0x118 rose by 15, expected 14
   * - R5
     - ``bist_en`` raised without the enter state, or after two idle cycles
       instead of four (planted faults)
     - ``make test-control-faults`` (``mbist_tb``)
     - A_BIST_MEN high next to the rise of bist_en, and bist_en rose before
       four idle cycles
   * - R7
     - core side never told of a line reset (flag input tied low)
     - ``test=resets`` seeds 1 and 2, "line reset in each line clock of a cell"
     - cell with unknown payload (seed 1), wrong payload (seed 2)
   * - R7
     - write side never stopped for a core reset (mutant)
     - ``test=resets`` seed 1
     - not kept by the mutant run
   * - 1
     - start class kept at the lapsed class
     - ``test=fabric``, "an ungranted request, then a cell of a better class"
     - class 0 cell not sent behind an ungranted class 3 request
   * - 3
     - descrambler removed
     - ``test=rx_rate`` and ``test=delineation``, at the first cell
     - cell with unknown payload

Nothing was run without R1's fix itself. The change above is the nearest we
made, and it leaves ``test=tx_rate`` at 18.00 cycles per cell, because that
run grants in cycle 10 and so keeps three cycles in hand. The message model of
the queues also fails with the next head known four cycles after a dequeue
(Model checking of the queues and the fabric protocol, section "Decisions and
counterexamples").

R6's fault is shown by ``test=shift``, which enters capture with the
functional clocks running, under traffic, a copy-list write and a memory test,
before its shift patterns. The wrappers assert on the macro enables themselves
(``macro_men``, ``macro_bist_en``, ``macro_bist_men``). With the hold taken out
of the 512x64 or the 256x16 wrapper the assertion fails, and with the assertion
removed as well the copy-list entry that the run reads back afterwards is
wrong. Only the copy list has that port-level readback. ``make scan-shift``
clocks the netlist in shift, macros included, but does not look at the macro
enables. The first edge after the mode change is item V1, and only the
wrapper bench looks at it, since the top-level bench cannot see the macro
pins.

Until bench commit 10dcd78, the top-level bench drove ``test_mode`` from a
class method, and Verilator 5.046 wakes no logic of the block for such a
write. The test-mode terms of the reset release and the idle set therefore
took effect only with the next register change, which is why a copy of the
RTL without the ``test_mode`` term of ``ipp_reset_stage`` passed
``test=shift``. The bench now copies the mode pins to the block from module
code, and ``test=shift`` enters capture with every reset stage at 0, where
``mbist_start`` rising after the first capture edge must start a memory test.
That copy of the RTL now fails there.

Case 2 has no such run, since the tap test of the floorplan script has not been
seen to fail on a bad layout.

For case 6, ``fifo_tb`` failed on every seed with three-stage pointer
synchronizers on the FIFO's first RTL, and passes with four. Since the FIFO's
read side was registered, it passes with three stages on seeds 1 to 20 and
fails with two on every one of them. The fourth stage is kept as the
specification states, but no test now shows that it is needed. What would show
it is a directed case in ``fifo_tb`` in which the flag's first stage misses an
edge that every pointer bit's first stage catches, at each reset position.
The random late edges have not produced one.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off's mutant run on route-13 (signoff 1.6d, commit 8c4f41f) caught 28
of 30 mutants in the draw "all" and 19 of 20 in "control". Of the three
survivors, one needed a better test and two are equivalent.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Mutant
     - Change
     - Why it survived
     - Now
   * - 96
     - ``~count_down1_q`` stuck at 1 in the ``count1_q`` update
       (``ipp_multicast.v``)
     - A release is held back in any cycle with a link write, so the two
       count events of one generation meet only when a first copy goes to an
       empty class list in the cycle of a release. No bench run had such a
       cycle in generation 1, and the mutant differs only there.
     - ``test=multicast_change``, "U and V with one copy each in generation
       1, every request granted". On a copy of the RTL with the mutant,
       ``MC_COUNT`` reads 0x00120000 after the traffic drained, in
       ``make tb`` and from all five starts of ``make tb-xinit``. The counts
       now rise at the lookup and have no such term.
   * - 13
     - ``test_mode`` stuck at 0 in ``core_rst_sync_n``
       (``ipp_clock_reset.v``)
     - Equivalent at RTL, see below.
     - Only a gate-level scan shift can show it.
   * - 24
     - bit 5 of ``enq_tag`` stuck at 1 where list 3 loads ``head_tag_q``
       (``ipp_queue_manager.v``)
     - Equivalent, see below.
     - No run can show it.

Mutant 13 is equivalent under the specification's rules. The only loads of
``core_rst_sync_n`` are the eight reset stages, and each stage forces its own
output released while ``test_mode`` is high. In shift and capture every core
unit therefore sees the same reset with or without the mutant. The mutant can
leave a stage flop at 0 when a test mode ends, but modes change only with the
clocks stopped, and the chip applies a core reset after every test mode, which
clears the synchronizer and the stages in both versions. The difference is in
the chains. The flops of ``u_core_sync`` and the stage flops are scan flops,
and with the mutant a 0 shifted into the last synchronizer stage pulls RESET_B
of all eight stage flops low, so they hold 0 instead of shifting. A flush
through the chains that hold them (``make scan-shift`` on the netlist, or
``test=shift`` on it) would read zeros at those positions. The RTL has no
chains, so no RTL run can see this.

Mutant 24 is equivalent for any input. The class of a cell is bits [5:4] of its
tag, and list 3 takes ``enq_tag`` into ``head_tag_q`` only for an enqueue to
list 3, in which bit 5 is already 1. In the draw of the current RTL (commit
aa42940) mutants 13 and 23 survive, and 23 is this same change.

The draws of seeds 2 and 3 (``signoff run signoff/ipp.toml --only mutants
--seed N`` on the bench of commit 568b270 and the RTL of aa42940) pass, with
27 and 28 of 30 caught over all modules and 18 of 20 in control logic each.
On the bench of 7b4abbb the draw of seed 2 caught only 25 of 30, and the
checks of ``test=delineation``, ``test=axi`` and ``test=mbist`` added in
568b270 answer three of its survivors and one of seed 3. Those left were read
against the RTL, and none was run with a test of its own:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Draw, mutant
     - Change
     - Why no test shows it
   * - seed 2, 19
     - a bit of the HUNT offset in ``ipp_cell_delineate``
     - Equivalent. In HUNT the offset is read only where a tracking state
       needs it, and every exit from HUNT writes it from ``found_offset``.
   * - seed 2, 13
     - ``bist_in_range`` inverted in the 256x16 wrapper
     - Equivalent. The link memory's half of the test moves to the other 256
       addresses, but the macro sees the same words in the same order, and
       March C- still ends on zeros.
   * - seed 2, 7, 105; seed 3, 109
     - clock-gate enable terms of the recycling entries in ``ipp_multicast``
     - 7 acts only while the core reset is asserted or in scan shift, which
       the scan-shift and gate-level runs cover. 105 and 109 keep one entry's
       gate open, so it reloads a register that no output reads before the
       next move.
   * - seed 2, 107
     - ``wr_stopped`` never reset in the ingress FIFO
     - Equivalent. It differs only during a line reset and the cycle after,
       when the delineator offers no word and no event.
   * - seed 3, 14
     - stage 2 of the FIFO-drop event synchronizer inverted
     - Equivalent. It flips the toggle's polarity only, and the one false
       edge after a core reset comes while the read side is stopped.
   * - seed 3, 29
     - bit 5 of the read pointer's stop value
     - Not visible at zero delay. It gives a two-bit Gray step at the first
       pop, which only a crossing check or a timed gate-level run can see.
   * - seed 3, 95
     - ``cell_done_q`` stuck at 1 in ``ipp_fabric_tx``
     - The slot returns two cycles early. The interface does not state when
       a slot returns, so no check of the bench can rest on it.

Floorplan review at 56%
-----------------------

The floorplan document was reviewed once more, with the requirements only, by
a reviewer who had no part in it, after the three floorplans at 1,915.20 by
1,195.74 µm had failed detailed placement and before route-13. The findings
F1 to F8 below are the reviewer's, with the reviewer's failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - At 56% with fp2's settings the rows hold 768,446 µm² (704,838 µm² with
       10 µm halos), so the 477,347 µm² of cells start at 62 to 68% of them,
       and 71 to 81% after the tree and repair. Even at 60% of every row the
       rows hold only 461,000 µm². The south band, beside Q and over Q have
       214,186 µm² of rows for 206,000 µm² of south logic (96%), and 130%
       with the channels that the track count asks for.
     - serious
     - None in this arrangement of SRAMs. The outline goals stay pending with
       the released outline. A next attempt needs a budget per region (rows
       against each unit's cells plus 20%) and must move south logic out of
       the south or lower the channels' demand (F2).
     - Runs fp1 to fp5 (run record "Floorplans at 56%")
   * - F2
     - The channel capacity of 2.86 tracks per µm leaves out the rail via
       stacks at every strap pair, which block Metal3 and Metal5 tracks in
       their rows. Counted in, a channel offers 2.52 to 2.70 tracks per µm in
       global routing, and channel A needs 101 to 108 µm, B 92 to 99 µm.
     - moderate
     - Channels of 95 and 87 µm on the released outline (route-13), with the
       capacity still to be taken from the database. Comparing the ways and
       selecting the banks within each SRAM column would halve the read data
       that crosses the spine; not done, since it changes the lookup and
       transmit pipelines.
     - Route-13's global route and the final report's crossing record
   * - F3
     - The document gives Metal3 and Metal5 0.42 µm tracks without saying that
       the flow makes its own tracks. The platform's own grid is 0.48 µm in y,
       which would give 2.48 tracks per µm.
     - minor
     - The document now names ``flow/tracks.tcl`` (0.48 µm in x and 0.42 µm
       in y on Metal1 to Metal5).
     - Read against ``flow/tracks.tcl``
   * - F4
     - The crossing counts come from one x per channel, not the channel's
       maximum. Channel B's cut at x = 1,300 µm misses most of banks 2 and 3,
       and a cut near the transmit stage at the east edge carries up to 256
       read bits.
     - moderate
     - Taken from route-13's routed database by ``scripts/route_crossings.py``,
       counting the nets with a level wire across each x on a 7.2 µm pitch:
       channel A carries at most 333 nets, at x = 1,054.1 µm at the spine,
       and channel B 280, at x = 1,046.9 µm. At 2.86 tracks per µm they ask
       for 116 and 98 µm against 95 and 87, and more
       with F2's capacity; the shortfall is at the spine's mouths, where
       route-13's detours start. The upright crossings of the spine are
       counted in the floorplan document ("Spine and vertical crossings").
       The channels are not changed: the band would have to give 30 µm.
     - Route-13's database (the crossing count in the floorplan document)
   * - F5
     - A tap of 4 by 4 µm takes at most four TopVia2 cuts under a chip strap
       (0.55 Ω, 32.4 mA), and two under a 2.2 µm strap (1.1 Ω, 16.2 mA),
       against about 14 mA per VDD tap at the mean current. The via drop
       alone is 7.7 to 15.4 mV, outside the block's sign-off sources.
     - moderate
     - Tap pads of 8 by 8 µm, which take 4 by 4 cuts (7.78 µm needed). Each
       pad widens its own strap away from the other net, so the straps keep
       their 2 µm. The integration notes give the via drop (0.96 mV at most
       at 1.25 times the peak) and the minimum chip strap of 7.78 µm.
     - ``floorplan_taps``, which fails on release 1.0's placed database and
       passes on it with the new pads. On ``make floorplan`` with the default
       settings, the kit's TopMetal1, TopVia2, TopMetal2 and pin tables pass
       on its TopMetal1 with 16 cuts and a 7.78 µm strap at every tap
   * - F6
     - ``floorplan_regions`` divides by the region's area with its halos, so
       60% of channel A in fp2 is 74.6% of its rows. ``floorplan_macros``
       accepts channels of 60 µm, which give 151 to 172 tracks against 249.
     - moderate
     - ``floorplan_regions`` now divides each region's cells by its rows, and
       allows 4 points over the fill of all rows. The channel minimum stays
       at 60 µm, since the released channels are 95 and 87 µm and the
       candidates at 56% were judged by their global routing.
     - ``floorplan_regions`` on release 1.0's placement (east column 60.9%,
       band 60.4%, beside Q 61.9% against 59.7%, on the pending list), and
       on every run of "Candidates at 56%"
   * - F7
     - The outline is said to be rounded up, but 311 rows by 3,948 sites give
       2,227,771 µm² against 2,231,454 µm² asked (56.24%).
     - minor
     - 312 rows would give 55.77% and 2,297,320 µm², also within the goals.
       Kept at 311 rows, since neither floorplan at this outline placed.
     - Not covered
   * - F8
     - Without an east column the channel rail at the east end is fed from
       one side only, 5.05 mV instead of 2.8 mV. fp2's 6 and 2 µm halos
       contradict the halo text. fp1's 55.3 µm band breaks the 60 µm minimum
       of ``floorplan_macros``.
     - minor
     - Released floorplan keeps the east column. The halo text now gives both
       halos.
     - Not covered

Review of the candidates at 56%
-------------------------------

Before any candidate of "Candidates at 56%" (floorplan document) was run, the
floorplan document with the three candidates and their budgets went to a
reviewer who had no part in it, with the requirements only. C1 to C8 are the
reviewer's findings with the reviewer's failing case. The runs named in the
last column are recorded in the run record "Candidates at 56%".

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - *rows* has fp2's geometry (channels 76 and 72 µm, spine 72 µm, band
       63.3 µm), which already failed with 66 cells unplaced. Its datapath
       region starts at 70.4% and reaches 85.0% after growth, in channels
       that are 55 and 43 tracks short and a spine 76 tracks short.
     - serious
     - *rows* is run as the test of fences alone (direction b) on the
       released arrangement, and the other two candidates carry the new
       arrangements.
     - Runs rw2 to rw8: rw2 to rw7 stop at the scan step's legalization with
       286 to 443 cells unplaced, and rw8, with one-rectangle fences, after
       the tree with 6 cells unplaced in the band (86.2% of its rows), so
       *rows* is counted as failed
   * - C2
     - The budget cuts repair and ECO growth by 7,508 µm² because the detours
       would be gone, while the track table shows every channel and spine
       still short. With release 1.0's 27.3% the regions reach 81 to 90%.
     - serious
     - Repair and ECO keep release 1.0's figures. Only the clock tree's
       saving, which follows from its cells, stays in the budget (22.2%).
     - Growth by class after the tree in tm10: 24.2% of the start, with
       the ECO still to come
   * - C3
     - One growth rate for every region puts only 5,384 µm² of hold buffers
       in the band of *rows*, while half of all hold buffering (about
       10,200 µm²) is on the ``aclk`` paths of the AXI registers, which sit
       there. The band then reaches 84.5% (*rows*) and 81.9% (*tall_m*, band
       east).
     - serious
     - The hold class is charged where its endpoints are, so the band
       carries the ``aclk`` hold. Balancing ``aclk`` with ``core_clk`` cannot
       remove it: it comes from the chip's source latency window of 0 to
       0.5 ns (R10), not from the tree.
     - Hold buffers after the tree: 2.6 to 3.5% of the cell area in ed7,
       tm10 and tm11
   * - C4
     - *tall_m*'s spine offers 180 tracks for 289 spanning nets, and the strip
       beside M lies a whole SRAM column (784 µm) west of the spine, so a net
       sent through it gains at least 1,569 µm.
     - serious
     - The spine was widened from 60 to 80 µm first (tm2), which left the
       strip beside M without a TopMetal1 strap pair, so its rails had no
       supply (PDN-0179). It was 66 µm, the widest that keeps a pair in the
       strip, up to tm10, whose overflow then sat in the strip and over L0,
       and 60 µm in tm11. The rest must cross on TopMetal1 over the SRAMs.
     - Global routing of tm10 (636 of overflow) and tm11 (485)
   * - C5
     - Measured on the gross area, the line side starts at 60.1 to 66.1%,
       over ``floorplan_regions``' 60%. After growth the mean over all rows
       is already 77 to 79%, so no fencing meets the 75% rule, and *tall_m*'s
       worst region (79.9%) is worse than that of *edges* (79.1%).
     - moderate
     - ``floorplan_regions`` now divides by each region's rows and allows 4
       points over the fill of all rows, which the outline sets. The 75%
       rule cannot be met at this outline, and the document says so. The
       candidates are ranked by their runs, not by the budget.
     - ``floorplan_regions`` on release 1.0's placement (three regions over
       59.7%, on the pending list), and on every run
   * - C6
     - *edges* leaves a south band of 55.3 µm, under the 60 µm of
       ``floorplan_macros``, for the escapes of M and Q and the lane nets.
     - moderate
     - Channels of 78 and 73.3 µm. Rounded to whole rows, the band is still
       52.92 µm, and ``floorplan_macros`` fails on it in every *edges* run.
     - Runs ed2, ed6 and ed7
   * - C7
     - In *edges* the line fence covers the central column's part at the
       mouth of channel A, so the way compare cannot stand between the ways.
     - moderate
     - The line side is fenced beside the SRAM rows only, which leaves both
       channel mouths in the central column free.
     - Runs ed2 onwards
   * - C8
     - The clock tree budget keeps release 1.0's 2,781 buffers at half the
       drive, with no figure for the clock slew at slow or the SRAM clock
       advance.
     - moderate
     - Judged on the runs. The ``sg13g2_buf_4`` tree of tm10 needed 3,311
       cells against 3,031, saved 9,000 µm² and clocked the registers at
       4.54 ns at slow against 3.94 ns, so the flow keeps ``sg13g2_buf_8``.
       The SRAM clock advance after the tree was 1.23 to 1.35 ns at slow.
     - The clock tree reports of ed7, tm10 and tm11

Review of release 1.0
---------------------

Release 1.0 was reviewed against the requirements once more. G1 to G6 are
that review's findings with its failing case; G7 came from the first sign-off
run after it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The 56% outline is counted as missed by three attempts, but fp1 to
       fp5 are one arrangement of SRAMs with sizes changed, and none reached
       global routing.
     - serious
     - Three arrangements (*rows* with fences, *edges*, *tall_m*), budgeted
       region by region, reviewed (C1 to C8) and judged at global routing.
       None routes, and the outline goals stay pending with the best
       figure (tm11, 485 of overflow).
     - Run record "Candidates at 56%"
   * - G2
     - Cells grow 28% from the floorplan (477,347 µm²) to the routed block
       (609,729 µm²), mostly buffers on nets that detour round the SRAM rows;
       the worst routed net is 3,145 µm in a 455 µm box.
     - moderate
     - Measured by class with ``scripts/growth_by_class.tcl``: the clock tree
       is the largest class (13.7%), then repair (4.8%) and hold (4.3%). The
       released floorplan keeps its detours, which the ECO round buffers.
       The candidates at 56% did not route, so no floorplan without them
       exists.
     - ``scripts/growth_by_class.tcl`` on release 1.0 and on tm10
   * - G3
     - The worst func path is a 32-bit counter increment in the AXI registers
       (+0.087 ns at slow).
     - moderate
     - The AXI read mux takes bit k of all twelve counters, so the placer
       laid them out by bit, and each counter spans 500 to 660 µm (a
       27-stage ripple carry, half of its delay in wire). A fence that keeps
       the counters in one box of 240 by 221 µm took the worst counter
       endpoint from +0.737 ns to +1.859 ns after the tree. It stands in the
       *tall_m* floorplan only, which does not route.
     - Run tm11 against release 1.0 after the tree (run record "Candidates
       at 56%")
   * - G4
     - Release 1.0's hand-off GDS misses the kit's density rules, and make
       signoff does not run the density check.
     - moderate
     - ``make signoff`` runs ``make density`` on the hand-off GDS, whose fill
       was made to pass it (V2).
     - ``make density`` in ``make signoff``
   * - G5
     - Supply taps of 4 by 4 µm take at most four TopVia2 cuts, so the tap
       via drop (7.7 to 15.4 mV) lies outside the block's IR sign-off (F5).
     - moderate
     - Tap pads of 8 by 8 µm for 16 cuts, with the via drop and the minimum
       chip strap width in the integration notes (F5).
     - ``floorplan_taps`` (F5)
   * - G6
     - Release 1.0's make signoff ran without the lock beside its clone, so
       the lock check was not applicable.
     - minor
     - Sign-off runs are made from a clone that has the lock beside it.
       ``signoff run --only lock`` passes there at 29be75d (3 of 3 items).
       No release has been made since release 1.0, so no release run has
       been made with the lock.
     - ``signoff run --only lock`` on a clone of 29be75d
   * - G7
     - The first ``make signoff`` after release 1.0 (run flow-29be75d)
       fails on setup (-0.849 ns in ``func``) and on two loads of 485 and
       450 fF, all made by the ECO round itself: nets that its repair had
       read at 74, 221 and 230 fF came out of its routing at 145, 425 and
       394 fF, and a buf_1 fanout buffer that it added drove 197 fF.
     - serious
     - Two causes, found on the build of run flow-f774d70: the incremental
       global route took the wires off every net crossing an overflowing
       gcell edge and routed them again (1,211 nets with unchanged pins got
       new wires in the prepare step alone), and the repair counted its own
       new nets as ideal wires. The round's global routes and antenna
       repair now run with ``-allow_congestion``, the repair sessions use
       the placement parasitics source for the nets that they change and
       buffer with buf_2 and up, and the round runs twice (fff9f66). With
       the first two changes (trial eco-r) setup still missed by 0.226 ns
       at sign-off. Run flow-b352dcd, the first ``make signoff`` with all
       of them (and the RTL of aa42940), misses setup by 0.127 ns through
       buf_1 buffers that global placement's timing pass built, which the
       ECO leaves in place. From c098d8d those become buf_2 in the global
       placement hook and the later stages repair without buf_1. Run
       flow-a851793, ``make signoff`` of a851793 with all of these, missed
       setup by 0.064 ns at one endpoint through a ``sg13g2_nand2b_1`` that
       the footprint rule kept every repair from upsizing; the upsize step
       of 59617c2, run on that database as trial up-1, gave +0.213 ns, and
       the sign-off on up-1 read SIGNOFF OPEN for ``ipp-func``, with the
       outline goal alone open. Run flow-8183869, ``make signoff`` of
       8183869, stopped in its hand-off views when its machine stopped, and
       run flow-b73e52b stopped in the ECO's second round, where the resizer
       could not walk one net's global route (RSZ-0074); from c74211b that
       repair runs again without buffering. Run flow-834587d-k, ``make
       signoff`` of 834587d, built the ECO database and views with all of
       these (run flow-834587d, from an empty build folder, the same), and
       run flow-6fc3c09, ``make signoff`` of the commit that holds its views
       and record, gave SIGNOFF OPEN for ``ipp-func`` with the outline goal
       alone open (setup +0.145 ns in ``func``). The finding is closed.
     - Run record "Rerouted nets and the ECO round" (net-by-net comparison
       of the prepare step's database, the prepare step's global route with
       and without ``-allow_congestion``, the ``func`` repair with and
       without the parasitics source, trials eco-r and eco-s); run record
       "Port registers, gated roots and run flow-dabb245"; run record
       "Run flow-a851793 and the upsize step" (sections "Runs
       flow-834587d-k and flow-834587d" and "Run flow-6fc3c09")
