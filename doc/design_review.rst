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
margin fails, and minor where only a budget figure moves. Each serious finding
names a run or check that fails without its fix. "planned:" marks a test that
does not exist yet. The model tests under ``tests/model`` run with
``make test-model``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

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
       word 0. The next request is known two cycles after a dequeue.
     - planned: ``test=tx_rate`` with back-to-back unicast and multicast cells.
       Its figure ``bench_tx_core_cycles_per_cell_x100`` must stay at 1800 (the
       sign-off goal), and a missed cell time gives about 3600.
       ``tests/model/test_fabric.py`` (``ThroughputTest``) holds the expected
       sequence.
   * - R2
     - A request held high until its grant showed the fabric a granted request
       for a cycle or two after the grant, and two requests in a row with one
       tag looked like one.
     - moderate
     - A one-cycle request in cycle 0 of each 18-cycle cell time, and a grant
       window of cycles 10 to 13.
     - planned: ``test=fabric`` (a lone cell, then one with another tag, and
       grants outside the window). ``tests/model/test_fabric.py``
       (``GrantWindowTest``, ``test_lone_cells_with_two_tags``).
   * - R3
     - Software freed the copy-list entries of connection X and reused one for
       Y while a copy of X was still queued, so that copy went out on Y.
     - moderate
     - A count of slots holding multicast cells, and the rule that old entries
       are freed only after it has read zero once. Round two case 4 splits the
       count by generation.
     - planned: ``test=multicast_change``, checked for order and routing.
       ``tests/model/test_multicast.py`` (``test_change_under_traffic``,
       ``test_rewriting_an_entry_in_use_is_flagged``).
   * - R4
     - A class 3 cell to a busy port, requested until granted, held back a
       class 0 cell behind it. A single-request input saturates near 60% of the
       link under contention.
     - moderate
     - An ungranted request lapses, and the next cell time requests again.
       Round two case 1 sets which class.
     - planned: ``test=fabric`` (an ungranted request, then a higher-class
       arrival). ``tests/model/test_fabric.py`` (``test_lapse_then_higher_class``).
   * - R5
     - MBIST started in mid-traffic left every link entry pointing at slot 0,
       so new cells overwrote queued ones. Started right after reset, it
       swallowed the free-list build. The macros also forbid an access a cycle
       either side of the ``A_BIST_EN`` change.
     - serious
     - MBIST starts only once the datapath is quiesced, with every ``A_MEN``
       low a cycle either side of the change, and the datapath restarts as
       after a core reset.
     - planned: ``test=mbist`` (the test started in mid-traffic and right after
       reset, then traffic again after the table is reloaded). Without the fix
       its scoreboard sees overwritten cells. ``tests/model/test_registers_resets.py``
       (``MemoryTestTest``).
   * - R6
     - In shift, the MBIST flops on the chains gave ``A_BIST_EN`` and
       ``A_BIST_MEN`` random values, and a macro with ``A_BIST_EN`` high
       ignores ``A_MEN``. Random accesses on ten macros added about 16 mW in
       shift, several times the flops' own shift power.
     - serious
     - Each SRAM wrapper holds ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` low
       in both test modes (how, see R13).
     - planned: ``test=shift``, with an immediate assertion in each SRAM
       wrapper that fails if a macro is enabled while ``test_mode`` is 1. The
       sign-off IR drop in shift uses its activity.
   * - R7
     - ``line_rst_n`` fell alone with the write pointer at Gray 011111. Five
       bits fell together, and the core read entries that were never written.
     - serious
     - Each side of the FIFO learns of the other's reset through a flag that
       arrives at least a cycle before any pointer change, stops and clears its
       own side. Round two case 6 sets the synchronizer depths.
     - planned: ``test=resets`` with seeds 1 and 2 (each reset in every cycle of
       a cell). Without the fix the core sends a cell that never arrived. The
       sign-off crossings check covers the synchronizers.
   * - R8
     - A line reset after six words left the core with a half-written slot,
       and a core reset in mid-cell let the line side resume mid-cell.
     - moderate
     - The write side restarts only at a cell start, and the core abandons a
       begun cell and reuses its slot.
     - planned: ``test=resets``, which then fills all 256 slots and checks that
       none is missing. ``tests/model/test_registers_resets.py``
       (``test_line_reset_keeps_queued_cells``).
   * - R9
     - The ``aclk`` side accepted a table write, the core reset before the SRAM
       cycle, and BVALID never came.
     - moderate
     - The transfer is answered with SLVERR (read data 0).
     - planned: ``test=resets`` (a core reset in each cycle of a write and of a
       read) and ``test=axi``.
   * - R10
     - The chip's divider puts ``aclk`` a few hundred ps after ``core_clk``,
       which comes off the hold slack of every path between them, and the
       block's Liberty model cannot show it.
     - moderate
     - The SDC gives ``aclk`` a source latency window of 0 to 0.5 ns after
       ``core_clk``, and the integration notes state it.
     - Sign-off timing in ``func`` at slow and fast, with the window in the
       functional SDC.
   * - R11
     - Quarter-width shift groups are unequal, because the west quarter holds
       about 1,500 flops and the east quarter about 500.
     - moderate
     - Groups are contiguous regions cut by cumulative register count, with
       the registers behind one clock gate kept in one group.
     - planned: the chain and group script in CI (groups within 1%, chains
       within 2%).
   * - R12
     - At 180 µm the west column reached about 58% before the tree and repair
       and 70% after, while the east one held 7%.
     - moderate
     - Column widths follow the units' areas (about 280 µm and 80 µm), with a
       utilization check for each region.
     - planned: the floorplan script in CI, and the placement density map.
   * - R13
     - A case-analysis constant on ``A_MEN`` in the test modes disables the
       macros' conditional setup and hold arcs, which leaves about 1,270 SRAM
       inputs unconstrained in shift and capture.
     - moderate
     - The idle hold comes from a non-scan register in each wrapper that
       follows ``test_mode``.
     - Sign-off timing (``check_setup`` and ``report_disabled_edges`` clean) in
       shift and capture.
   * - R14
     - At slow-corner clock slews the SRAM data and mask inputs need 1.09 to
       1.12 ns of hold, so with a 1 ns clock advance nearly every input needed a
       delay cell.
     - minor
     - The SRAM clock advance is about 1.3 ns at slow, and SRAM-input hold
       cells get their own budget (about 3% of the standard-cell area).
     - planned: the hold-buffer area script on the final netlist, and sign-off
       hold at fast.
   * - R15
     - A 1.98 by 1.24 mm core gives a 1.58:1 die with margins, and the
       sign-off utilisation figure counts the macros (80%).
     - minor
     - The die is 1.6:1, and the 56% is the standard-cell area over the core
       outside the macros, measured by our own script.
     - planned: the floorplan script in CI.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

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
     - ``tests/model/test_fabric.py``
       (``test_blocked_class_zero_does_not_hold_back_class_one``,
       ``test_rotation_wraps_and_skips_empty_classes``). planned: the same case
       in ``test=fabric``.
   * - 2
     - The VDD and VSS taps stood on one horizontal line a strap pitch apart.
       The chip's TopMetal2 straps run east to west, so one strap passes over
       all ten taps, and the VSS taps lie under a VDD strap.
     - serious
     - The VSS taps stand on a second horizontal line, one chip TopMetal2
       strap pitch from the line of the VDD taps.
     - Sign-off grid and IR checks, with the ten taps as the only supply pins.
       planned: the pin-side script in CI checks both tap lines.
   * - 3
     - The plan had no payload descrambler, so every payload byte of the
       scrambled line cells went to the fabric still scrambled.
     - serious
     - An x^43 + 1 descrambler in ``ipp_cell_delineate``, over payload bits
       only, in PRESYNC and SYNC, ahead of the idle-cell discard.
     - ``tests/model/test_hec_scrambler.py`` (``ScramblerTest``). planned:
       ``test=delineation`` and ``test=rx_rate`` with scrambled stimulus.
   * - 4
     - Under steady multicast traffic the single multicast slot count of R3
       never read zero, so software could never free an old copy list.
     - moderate
     - ``CONTROL.mc_gen`` gives each new multicast cell a generation, sampled
       with its lookup read, and ``MC_COUNT`` counts per generation.
     - ``tests/model/test_multicast.py`` (``GenerationTest``). planned:
       ``test=multicast_change`` under continuous traffic.
   * - 5
     - The core reset is asserted asynchronously and can cut a table write
       inside the macro's address hold time, which leaves a damaged entry at an
       unrelated index that still reads as valid.
     - moderate
     - After every core reset and memory test all lookup entries are cleared
       before cells or table commands are accepted.
     - planned: ``test=resets`` (a core reset in each cycle of a table write,
       then every entry read back) and ``test=mbist``.
       ``tests/model/test_registers_resets.py`` (``test_core_reset``).
   * - 6
     - With pointer synchronizers one stage longer than the reset flag's, a
       flag whose first stage misses an edge that a pointer bit's first stage
       catches arrives in the same cycle as the pointer change, not a cycle
       before it.
     - moderate
     - The pointer synchronizers have four stages, two more than the
       two-stage reset flag.
     - Sign-off crossings check. planned: a unit test of the ingress FIFO under
       ``tests/`` that delays each synchronizer's first stage by one cycle at
       random, with each reset in every cycle of a cell.
