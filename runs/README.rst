Runs
====

Each run that decided something has a record of its own:
``grid_trial.rst``, ``recycle_depth.rst``, ``placement.rst`` and
``checks.rst``. Timing is at the slow corner with 5% OCV and the flow's SDC,
before any clock tree. Hold is at the fast corner with ideal clocks and no
hold repair. Overflow is the global placer's final density overflow, since no
run has reached global routing. Area is the standard-cell area without the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (µm²)
   * - grid trial
     - global placement
     - not judged (trial netlist)
     -
     -
     - 0.099
     - not run
     -
   * - synthesis, depth 16
     - synthesis
     -
     -
     -
     -
     - not run
     - 308,662
   * - synthesis, depth 32
     - synthesis
     -
     -
     -
     -
     - not run
     - 327,751
   * - synthesis, depth 64
     - synthesis
     -
     -
     -
     -
     - not run
     - 364,979
   * - place-1 (depth 32)
     - global placement
     - −12.165 (scan_en), +0.228 (``core_clk``)
     - −6,040 (all groups)
     - −0.406
     - not kept
     - not run
     - 441,900
   * - place-2 (depth 32)
     - global placement
     - −2.407 (``aclk``), −1.571 (``core_clk``)
     - −13.31 (``core_clk``)
     - −0.412
     - 0.099
     - not run
     - 445,800
   * - place-3 (depth 64)
     - global placement
     - −2.725 (``aclk``), +0.072 (``core_clk``)
     - −8.12 (``aclk``)
     - −0.413
     - 0.098
     - not run
     - 497,800
   * - place-4 (depth 64)
     - global placement
     - −1.567 (``core_clk``)
     - −23.29 (``core_clk``)
     - −0.412
     - 0.099
     - not run
     - 494,471
   * - place-5 (depth 64)
     - global placement
     - −2.638 (``aclk``), +0.067 (``core_clk``)
     - −10.75 (``aclk``)
     - −0.412
     - 0.099
     - not run
     - 494,471

The RTL changed between place-1, place-2 and place-3. Place-3 and place-4
have the same netlist and differ in the band and channel heights, and place-5
is place-4's placement timed with later constraints (see the placement
record).
