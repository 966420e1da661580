# Catfish-IPP

Catfish-IPP is the input port processor of one OC-48 ATM line on a switch chip
that carries four of them. It aligns four 8-bit deframer lanes, delineates ATM
cells by their HEC (ITU-T I.432.1), looks each header up in a 4-way table,
stores the cell, and sends it to the four switch-element planes of the fabric on
grant, with multicast by copy lists. It is a flat block in IHP SG13G2 with ten
SRAMs, a 116.64 MHz core clock, full scan in four staggered shift groups, memory
BIST and clock gating throughout.

Layout picture: not produced yet (the flow has not reached a placed database).

## Targets

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 8.5734 ns (116.64 MHz) | not measured yet | |
| Setup and hold, all modes, slow with OCV; hold at fast | met | not measured yet | |
| Cells | about 32,000 (at most 64,000) | not measured yet | |
| Utilization at start | 56% | not measured yet | |
| Outline | 1.6:1 | not measured yet | |
| Receive rate | at most 13.25 line clocks per cell | not measured yet | |
| Transmit rate | at most 18 core cycles per cell | not measured yet | |
| Scan chains | eight, lengths within 2% | not measured yet | |
| Hold buffers | under 8% of standard-cell area | not measured yet | |
| Static IR drop, func and shift | 2% at 1.25 x peak (1.6% at peak) | not measured yet | |

The design is not signed off.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). `make model` also needs rumur
(Debian package).

## Test command

    make ci

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the block, one module per file |
| tb/ | top-level testbench |
| model/ | Python reference model and Murphi models |
| constraints/ | SDC by mode |
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/ | unit tests; cases/ holds inputs written here, fixtures/ those taken from elsewhere |
