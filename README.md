# Catfish-IPP

Catfish-IPP is the input port processor of one OC-48 ATM line on a switch chip
that carries four of them. It aligns four 8-bit deframer lanes, delineates ATM
cells by their HEC (ITU-T I.432.1) and descrambles their payload, looks each
header up in a 4-way table, stores the cell, and sends it to the four
switch-element planes of the fabric on grant, with multicast by copy lists. It
is a flat block in IHP SG13G2 with ten SRAMs, a 116.64 MHz core clock, full
scan in four staggered shift groups, memory BIST and clock gating throughout.

![Placed block, run place-6](runs/place_6.png)

The picture is the placed block of run place-6 (commit a7bb005), written by
`flow/layout_image.py`: the ten SRAMs in two columns, the fenced west column
with the line side, the channels, the spine and the east column.

## Targets

The design is not signed off. No layout has been routed clean yet, so the
`signoff` command has run only its function checks and its early check of the
constraints. Figures below name the commit and run that gave them; runs are
recorded in `runs/`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 8.5734 ns (116.64 MHz) | `func` setup after the clock tree: −0.109 ns at slow (TNS −0.13 ns, one memory-test compare path), +2.897 ns at fast, placement parasitics | a7bb005, route-7 (clock tree stage) |
| Setup, all modes, slow with OCV | met | `line_clk` +4.962 ns, `aclk` +1.691 ns; `shift` and `capture` +0.804 ns worst; `core_clk` as above; not signed off | a7bb005, route-7 (clock tree stage) |
| Hold at slow and fast | met | met after the clock tree in every mode, +0.051 ns worst at fast (placement parasitics); not signed off | a7bb005, route-7 (clock tree stage) |
| Routing | clean, Metal1 to TopMetal1 | global route with no overflow; detailed route not clean (1,898 violations when stopped after 11 iterations) | a7bb005, route-7 |
| Cells | about 32,000 (at most 64,000) | 18,583 synthesized, `RECYCLE_DEPTH` 64 | a7bb005, place-6 |
| Utilization at start | 56% | 43.7% (pending) | a7bb005, place-6 |
| Outline | 1.6:1 | 2,016.00 by 1,260.00 µm | a7bb005, place-6 |
| Receive rate | at most 13.25 line clocks per cell | 13.25 (`bench_rx_line_clocks_per_cell_x100` 1325) | 8a43dcc, CI function checks |
| Transmit rate | at most 18 core cycles per cell | 18.00 (`bench_tx_core_cycles_per_cell_x100` 1800) | 8a43dcc, CI function checks |
| Scan chains | eight, two per group, lengths within 2% | eight of 634 or 635 flops (0.16%); chain check and shift simulation passed | a7bb005, place-6 |
| Hold buffers | under 8% of standard-cell area | 1.9% after the clock tree, 2.1% after the global-route repair (flow reports) | a7bb005, route-7 |
| Static IR drop, `func` and `shift` | 2% at 1.25 times peak (1.6% at peak) | not run | |
| Coverage | 90% of lines and branches | 99.6% and 99.6% | 8a43dcc, CI function checks |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (survivor shown equivalent), 20 of 20 | 8a43dcc, CI function checks |

The CI function checks are `signoff run signoff/ipp.toml --only
lock,design,bench,coverage,mutants` as `make ci` runs it, on a clean clone of
commit 8a43dcc.

The block is flat, so the flat timing check across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no clock-pin slew script is
needed.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout
and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). `make model` also needs rumur
(Debian package).

## Test command

    make ci

`make ci` runs the lint, the unit tests, `signoff run signoff/ipp.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its placement and floorplan checks, the scan chain check and `signoff run
--early` on the placed database. `make signoff` rebuilds everything to GDS
and runs the whole sign-off with the project's own scripts; it has not run to
the end yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the block, one module per file |
| tb/ | top-level testbench |
| model/ | Python reference model and Murphi models |
| constraints/ | SDC by mode (`func`, `shift`, `capture`) and for the flow |
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and pending list |
| doc/ | specification, interface, integration notes, floorplan, scan, back end, model checking, design review |
| runs/ | run table and records |
| tests/ | unit tests; cases/ holds inputs written here, fixtures/ those taken from elsewhere |
