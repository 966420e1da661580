# Catfish-IPP

Catfish-IPP is the input port processor of one OC-48 ATM line on a switch chip
that carries four of them. It aligns four 8-bit deframer lanes, delineates ATM
cells by their HEC (ITU-T I.432.1) and descrambles their payload, looks each
header up in a 4-way table, stores the cell, and sends it to the four
switch-element planes of the fabric on grant, with multicast by copy lists. It
is a flat block in IHP SG13G2 with ten SRAMs, a 116.64 MHz core clock, full
scan in four staggered shift groups, memory BIST and clock gating throughout.

![Routed block after the ECO round, run route-14](runs/route_14.png)

The picture is the routed block of run route-14 after its timing ECO round,
written by `flow/route_image.py`: the ways facing channel A, the banks facing
channel B, the copy list and the link memory facing the south band, and the
signal layers Metal2 to TopMetal1.

## Targets

The design is not signed off. The figures below are from run route-14, built
by one `make signoff` from a clean clone of commit 6636cf4 (the flow from
synthesis to GDS, the timing ECO round, the hand-off views, the `signoff`
command and the project's own scripts), which gave the same database as the
route-14 trial build. Its own verdict was SIGNOFF FAIL on items that the
next commits brought up to date (the stale hold row of the pending list, the
committed Liberty views and `runs/signoff.csv`, all still route-13's), and
its scan check failed on a wrong flop count in the chain description, fixed
in 6d78acc. A second run of the command with `--record` on the same build at
commit 6c455ff, with those brought up to date, gave SIGNOFF OPEN (26 checks pass; open: slack, electrical and goals, all on the pending list) and
wrote `runs/signoff.csv`. Every miss stands in `signoff/pending` with its
figure and cause. The run record is "Weak drivers, the ECO script and
route-14" in `runs/`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup at slow with OCV, `func` | met | −0.184 ns, 1 of 11,972 endpoints (the scan path from a lockup latch into `u_axi_sync.stage[0]/SCD`); +1.159 ns at typical, +2.010 ns at fast | 6636cf4, route-14 |
| Setup at slow, `shift` and `capture` | met | +0.219 ns; test-mode output budgets met | 6636cf4, route-14 |
| Hold at slow, typical and fast | met | met in every mode at every corner, worst +0.037 ns | 6636cf4, route-14 |
| Slew and capacitance | within the Liberty limits | 69 and 23 pins over at slow, 5 and 11 at typical, 2 and 5 at fast | 6636cf4, route-14 |
| Routing | Metal1 to TopMetal1, clean | no violation, no TopMetal2 shape | 6636cf4, route-14 |
| DRC, LVS, antennas | clean | pass, pass, pass (fill density not checked) | 6636cf4, route-14 |
| Clock-pin slew | 150 ps at typical (the command's) | 53 ps, no pin over | 6636cf4, route-14 |
| Port skew | 0.5 ns in `func` (the command's), 3% of 40 ns in the test modes | 0.41 ns in `func` (core_clk), 0.40 ns in the test modes (`scan_clk2`) | 6636cf4, route-14 |
| Cells | about 32,000 (at most 64,000) | 18,720 synthesized, `RECYCLE_DEPTH` 64 | 6636cf4, route-14 |
| Standard-cell area | | 608,303 µm² after the ECO round | 6636cf4, route-14 |
| Utilization at start | 56% | 44.1% (pending) | 6636cf4, route-14 |
| Outline | 1.6:1, at most 2,300,000 µm² (56%), fixed at RTL freeze | 2,016.00 by 1,260.00 µm, 2,540,160 µm² (pending); the 56% outline of 1,915.20 by 1,195.74 µm failed detailed placement in three floorplans | 6636cf4, route-14; fp1 to fp5 |
| Receive rate | at most 13.25 line clocks per cell | 13.25 | 6636cf4, route-14 |
| Transmit rate | at most 18 core cycles per cell | 18.00 | 6636cf4, route-14 |
| Scan chains | eight, two per group, lengths within 2% | 636 to 639 flops (0.47%), five lockup latches, one idle register per SRAM off the chains; the chain check passes on the placement of 6d78acc, which is route-14's | 6636cf4 and 6d78acc, route-14 |
| Hold buffers | under 8% of standard-cell area | 3.36% (20,412 µm²), 0.05% on SRAM inputs | 6636cf4, route-14 |
| Static IR drop, `func` | 2% at 1.25 times peak (1.6% at peak) | VDD 0.225% (2.70 mV), VSS 0.226% (2.71 mV) at 26.24 mW over the workload's full-rate window (20 to 48 µs); maps `runs/ir/ir_func_*.png` | 6636cf4, route-14 |
| Static IR drop, `shift` | 2% at 1.25 times peak (1.6% at peak) | VDD 0.180% (2.16 mV), VSS 0.170% (2.04 mV) at 27.07 mW over the random-pattern part of `test=shift` (161 to 323 µs); maps `runs/ir/ir_shift_*.png` | 6636cf4, route-14 |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (451 of 452: an AXI write accepted while the core is not running) | 6636cf4, route-14 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (survivors 13 and 24 shown equivalent in the design review), 20 of 20 | 6636cf4, route-14 |
| Gate-level simulation | the command's items | 22 of 22 | 6636cf4, route-14 |

The block is flat, so the flat timing check across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no clock-pin slew script of our
own is needed.

Route-14 closed hold and most of setup by two changes to the ECO round: the
clock tree and its registers keep their places (acf4b51), and every signal
driver that still slews over 1.5 ns at slow on the flow's extraction gets a
`sg13g2_buf_8` beside it, placed and routed before the sign-off extraction
that the repair reads (6636cf4), since the resizer failed on exactly those
nets. Detoured nets remain: the SRAM rows leave only the columns, the spine
and TopMetal1 for upright wires, and the 833 nets that cross the lower rows
need more than they give (floorplan document, "Spine and vertical
crossings"). A wider spine taken from the columns (run fb-spine) made global
routing worse and was not kept.

The 56% outline is not met. At 1,915.20 by 1,195.74 µm the rows outside the
SRAMs and their halos hold about 690,000 µm², so the cells would start at
about 69% of them, and the logic of the south band did not fit beside its
SRAMs and ports (run record "Floorplans at 56%", design review F1).

## RTL freeze

The RTL was frozen at a9774b2 and changed twice since, each for a reason
from a report or a test: every core unit now takes its reset from a
registered stage of its own (93fcb2b, from the setup report, where the core
reset drove every clock gate across the die), and each SRAM wrapper's idle
hold is set by `test_mode` itself (32646fd, from the wrapper bench, which
showed a write on the first scan clock edge). The RTL is frozen at 32646fd.

## Release 1.0

Release 1.0 has not been made. It needs `make signoff` from a clean checkout
of the release commit in one invocation, ending with every script passing.
The clean run of 6636cf4 (route-14) ran to its end, but its scan check
failed on the chain description, one of the hand-off files, whose flop count
read 0 (fixed in 6d78acc). A clean run of a3816fa repeated route-14, and
`signoff run --release` on its build failed only on the open items (and,
for the shift variant, on a missing `ipp-shift` row in `runs/signoff.csv`),
but the invocation was stopped before its end (run record "Weak drivers, the
ECO script and route-14"). The hand-off views (`make views`: GDS with metal
fill, netlists with and without physical-only cells, LEF, Liberty at slow and
fast for each mode, SPEF, SDC by mode and corner, chain description) and the
integration notes (`doc/integration.rst`) are in place; the committed LEF and
Liberty under `views/` are route-14's, and `make try-views` places and times
them in a small chip top at both corners (run record "Hand-off views tried in a chip top").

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
--early` on the placed database. `make signoff` rebuilds everything to GDS,
runs the timing ECO round and the hand-off views, and runs the whole
sign-off with the project's own scripts on the ECO round's database. For
route-14, `make signoff` from an empty build folder took 1 hour 54 minutes
at 8 threads.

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
| views/ | the LEF and Liberty views of the last routed database, written by `make views` |
| doc/ | specification, interface, integration notes, floorplan, scan, back end, model checking, design review |
| runs/ | run table and records |
| tests/ | unit tests; cases/ holds inputs written here, fixtures/ those taken from elsewhere |
