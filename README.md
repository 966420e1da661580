# Catfish-IPP

Catfish-IPP is the input port processor of one OC-48 ATM line on a switch chip
that carries four of them. It aligns four 8-bit deframer lanes, delineates ATM
cells by their HEC (ITU-T I.432.1) and descrambles their payload, looks each
header up in a 4-way table, stores the cell, and sends it to the four
switch-element planes of the fabric on grant, with multicast by copy lists. It
is a flat block in IHP SG13G2 with ten SRAMs, a 116.64 MHz core clock, full
scan in four staggered shift groups, memory BIST and clock gating throughout.

![Routed block of run flow-324a865](runs/flow_324a865.png)

The picture is the routed block of the current RTL, the database of run
flow-324a865 after its timing ECO and the diodes of its SRAM pins, written
by `flow/route_image.py`: the
ways facing channel A, the banks facing channel B, the copy list and the
link memory facing the south band, and the signal layers Metal2 to
TopMetal1. Release 1.0's is `runs/release_1.png`.

## Targets

The block is not signed off: the outline goal is open and on the pending
list, and the project's stricter antenna count (`make antenna-strict`)
fails on one net. The last column gives the current RTL (aa42940) with the
current flow, the database of run flow-324a865: `make eco-upsized
NUM_CORES=8` from an empty build folder, on a clone of 16b64ed with the ECO
recipe of 324a865, built the base flow and the ECO's rounds and upsize
step, and `make signoff NUM_CORES=8` of 324a865 on a clean clone over that
build folder ran the rest, from the diode step that gives every SRAM signal
input and every cell input that an SRAM output drives a diode of its own
(back-end document, "Timing ECO"). Its views are committed at 9250857, and
`runs/signoff.csv` from the `signoff` command's `--record` runs of both
variants on its build, run in clones of 9250857, at b824c29. Its own
sign-off, before those views were committed, failed only `rebuilt` and
`record` beside the open outline goal. The `--record` run of `ipp-func` gave
SIGNOFF OPEN: 29 checks passed and only the outline goal is open (`record`
not applicable in a `--record` run); the `ipp-shift` run passed its nine
groups, the outline goal aside. The project's scripts of `make signoff`
passed on it but for `make antenna-strict`, which marks one net at 200.3
against 200 (design review V3). Run flow-b824c29, `make signoff
NUM_CORES=8` of b824c29 from a clean clone over run flow-324a865's build
folder, reran nothing before the sign-off, since no input of the flow, the
ECO or the views had changed. Its verdict is SIGNOFF OPEN for `ipp-func`:
30 checks passed, `rebuilt` and `record` among them, and only the outline
goal is open. Its `ipp-shift` run of power and IR passed, and every
project script passed but `make antenna-strict`, with the same one net at
200.3, which ended the run with an error after 39 minutes.
Run record "SRAM pin diodes and run flow-324a865" gives the runs.

The third column gives release 1.0, the last database built by one `make
signoff` from a clean clone and an empty build folder (commit 48341cd, the
RTL before aa42940; the flow from synthesis to GDS, the timing ECO round,
the hand-off views, the `signoff` command and the project's own scripts) in
2 h 23 min at 8 threads. The sign-off's verdict on it is SIGNOFF OPEN for
both variants, `ipp-func` and `ipp-shift`: every check passes except the
outline goal (run record "The electrical step and release 1.0").

| Target | Specification | Release 1.0 | Commit, run | run flow-324a865 (324a865; views at 9250857, record at b824c29, sign-off run flow-b824c29; RTL aa42940) |
|---|---|---|---|---|
| Setup at slow with OCV, `func` | met | +0.087 ns (`u_axi_regs.counter[9]`); +1.918 ns at typical, +2.416 ns at fast | 48341cd, release 1.0 | +0.054 ns (`u_multicast.cl_addr_q[5]`); +2.115 ns at typical, +2.711 ns at fast |
| Setup at slow, `shift` and `capture` | met | +0.239 ns; test-mode output budgets met | 48341cd, release 1.0 | +0.264 ns; test-mode output budgets met |
| Hold at slow, typical and fast | met | met in every mode at every corner, worst +0.034 ns | 48341cd, release 1.0 | met in every mode at every corner, worst +0.041 ns |
| Slew, capacitance and fanout | within the Liberty limits | none over at any corner; worst slew 0.573 ns against 0.595 at an SRAM input at slow, worst load 59.3 fF against 64 at an SRAM output | 48341cd, release 1.0 | none over at any corner; worst slew 0.589 ns against 0.595 at an SRAM input at slow, worst load 60.5 fF against 64 at an SRAM output |
| Routing | Metal1 to TopMetal1, clean | no violation, no TopMetal2 shape | 48341cd, release 1.0 | no violation, no TopMetal2 shape |
| DRC, LVS, antennas | clean | pass, pass, pass; the kit's stricter antenna count gives four nets at 200.9 to 208.9 against 200; the hand-off GDS of release 1.0 misses the kit's density rules, which the fill of 15fb4dc meets on the same database | 48341cd, release 1.0; eco-5 | pass, pass, pass; the kit's density deck passes on the hand-off GDS (`make density`); every SRAM signal input and every cell input that an SRAM output drives has a diode of its own (`make check-diodes`, 3,238 pins); the stricter antenna count (`make antenna-strict`) fails with 10 markers on one net, `_09341_`, at 200.3 against 200 from Metal3 up, against 44 markers at ratios 200.3 to 238.2 before the diode step (open, design review V3) |
| Clock-pin slew | 150 ps at typical (the command's) | 53 ps, no pin over | 48341cd, release 1.0 | 55 ps, no pin over |
| Port skew | 0.5 ns in `func` (the command's), 3% of 40 ns in the test modes | 0.416 ns in `func` (core_clk), 0.405 ns in the test modes (`scan_clk2`) | 48341cd, release 1.0 | 0.421 ns in `func` (core_clk, an early register), 0.455 ns in the test modes (`scan_clk3`) |
| Cells | about 32,000 (at most 64,000) | 18,720 synthesized, `RECYCLE_DEPTH` 64 | 48341cd, release 1.0 | 18,662 synthesized, `RECYCLE_DEPTH` 64 |
| Standard-cell area | | 609,729 µm² after the ECO round | 48341cd, release 1.0 | 631,272 µm² after the ECO and its diodes |
| Utilization at start | 56% | 44.0% (pending) | 48341cd, release 1.0 | release 1.0's floorplan, not measured again (pending) |
| Outline | 1.6:1, at most 2,300,000 µm² (56%), fixed at RTL freeze | 2,016.00 by 1,260.00 µm, 2,540,160 µm² (pending); at the 56% outline of 1,915.20 by 1,195.74 µm no floorplan routes: the best, tm11, ends global routing with 485 of overflow | 48341cd, release 1.0; 47be6bc, tm11 | as release 1.0 (pending) |
| Receive rate | at most 13.25 line clocks per cell | 13.25 | 48341cd, release 1.0 | 13.25 |
| Transmit rate | at most 18 core cycles per cell | 18.00 | 48341cd, release 1.0 | 18.00 |
| Scan chains | eight, two per group, lengths within 2% | 636 to 639 flops (0.47%), groups of 1,274 and 1,275, five lockup latches, one idle register per SRAM off the chains; the chain check and the scan-shift simulation pass on the final database | 48341cd, release 1.0 | 637 to 639 flops (0.31%), groups of 1,275 and 1,276, seven lockup latches, one idle register per SRAM off the chains; the chain check and the scan-shift simulation pass on the final database |
| Hold buffers | under 8% of standard-cell area | 3.35% (20,412 µm²), 0.05% on SRAM inputs | 48341cd, release 1.0 | 2.72% (17,179 µm²), 0.01% on SRAM inputs |
| Static IR drop, `func` | 2% at 1.25 times peak (1.6% at peak) | VDD 0.225% (2.70 mV), VSS 0.226% (2.71 mV) at 26.25 mW over the workload's full-rate window (20 to 48 µs); maps `runs/ir/ir_func_*.png` | 48341cd, release 1.0 | VDD 0.262% (3.15 mV), VSS 0.303% (3.63 mV) at 26.19 mW over the same window; maps `runs/ir/flow_324a865_func_*.png` |
| Static IR drop, `shift` | 2% at 1.25 times peak (1.6% at peak) | VDD 0.180% (2.16 mV), VSS 0.170% (2.04 mV) at 27.09 mW over the random-pattern part of `test=shift` (161 to 323 µs); maps `runs/ir/ir_shift_*.png` | 48341cd, release 1.0 | VDD 0.165% (1.98 mV), VSS 0.165% (1.98 mV) at 26.87 mW over the same window; maps `runs/ir/flow_324a865_shift_*.png` |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (451 of 452: an AXI write accepted while the core is not running) | 48341cd, release 1.0 | 100% of lines, 99.8% of branches (448 of 449, an AXI write accepted while the core is not running) |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (survivors 13 and 24 shown equivalent in the design review), 20 of 20 | 48341cd, release 1.0 | 28 of 30 (survivors 13 and 23, shown equivalent in the design review), 20 of 20 |
| Gate-level simulation | the command's items | 22 of 22 | 48341cd, release 1.0 | 24 of 24 |

The block is flat, so the flat timing check across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no clock-pin slew script of our
own is needed.

Timing and the electrical limits are closed in the ECO (back-end document,
"Timing ECO"). The clock tree and its registers keep their places, every
signal driver that slews over 1.5 ns at slow on the flow's extraction gets a
`sg13g2_buf_8` beside it before the repair, and once a round is routed,
every net that the sign-off's extraction of it puts within 5% of a slew or
load limit is buffered. Detoured nets remain: the SRAM rows leave only the
columns, the spine and TopMetal1 for upright wires, and the 833 nets that
cross the lower rows need more than they give (floorplan document, "Spine
and vertical crossings").

The 56% outline is not met. At 1,915.20 by 1,195.74 µm, three floorplans of
the released arrangement failed detailed placement (run record "Floorplans at
56%"), and three arrangements designed for that outline, each budgeted
region by region and reviewed before it was run, failed global routing or
legalization (run record "Candidates at 56%"). The best stands the copy list
on its side so that the other SRAMs make four rows over a tall band (tm11):
it passes the clock tree with +0.084 ns of setup at slow and ends global
routing with 485 of overflow, on 4.63 m of wire against release 1.0's
3.61 m. At this outline the cells fill 68.5 to 70.1% of the rows outside the
SRAMs and their halos at global placement and 79% after the tree, and every
net between the band and a channel crosses a row of SRAMs. Comparing the
ways and selecting the banks within each SRAM column, which would take half
the read data off the channels, changes the RTL after freeze and was not
tried. Both outline goals stay on the pending list.

## RTL freeze

The RTL was frozen at a9774b2 and changed three times since, each for a
reason from a report or a test: every core unit now takes its reset from a
registered stage of its own (93fcb2b, from the setup report, where the core
reset drove every clock gate across the die), each SRAM wrapper's idle hold is
set by `test_mode` itself (32646fd, from the wrapper bench, which showed a
write on the first scan clock edge), and the lookup abandons a begun cell
whose next word is missing under the memory test's hold and counts a
multicast cell in `MC_COUNT` from its lookup read (aa42940, from top-level
simulation, where a pause of the lanes kept the memory test from starting and
let the documented copy-list update free entries that a cell still arriving
would read; bench run `test=stalled_cell`). The RTL is frozen at aa42940.

## Release 1.0

Release 1.0 is the database that `make signoff` built from a clean clone of
commit 48341cd, in one invocation, in 2 h 23 min at 8 threads (run record "The
electrical step and release 1.0"). It is not signed off. The command's
verdict on it is SIGNOFF OPEN for both variants, and `signoff run --release`
fails both on the one open item:

- the outline goal: 2,540,160 µm² against at most 2,300,000, and 44.0% start
  utilization against the specification's 56% (run records "Floorplans at
  56%" and "Candidates at 56%").

With `--release`, both variants give SIGNOFF FAIL with 29 checks passed
and `goals` failed, `rebuilt` and `record` among the passes.

Everything else that the command checks passes on it: timing in every mode
at every corner, slew, load and fanout, clocks, DRC, LVS, antennas, routing,
power and IR of both workloads, gate-level simulation, coverage and mutants.
The project's own scripts pass on it too (four-state simulation of the RTL
and both netlists, hold-buffer area, the chain check, the scan-shift
simulation, the shift IR stand-in and the IR maps). The figures in the
targets table are measured on this database, except power and IR, which are
the sign-off's estimates from simulated activity in the stated windows,
without glitch power. The hand-off views (`make views`: GDS with metal fill,
netlists with and without physical-only cells, LEF, Liberty at slow and fast
for each mode, SPEF, SDC by mode and corner, chain description) are rebuilt
by the same command, and at commit 48341cd the committed LEF and Liberty
under `views/` equalled the built ones (the sign-off's `rebuilt`). `make
try-views` placed and timed release 1.0's views in a small chip top at both
corners (run record "Hand-off views tried in a chip top"), and the committed
views of run flow-324a865 as well (integration notes, "Hand-off views").
The integration notes are `doc/integration.rst`.

Two checks outside the command were run on the same database (trial eco-5,
whose final DEF and netlist are byte-identical to release 1.0's). The
hand-off GDS of release 1.0, with the fill of commit 48341cd, misses the
kit's density rules: global density is 33.1% on Activ, 34.2% on Metal1,
26.6% on Metal2, 32.4% on Metal3 and 34.5% on Metal5 against 35%, and
Metal2 falls under 25% in one 800 µm window. The fill of commit 15fb4dc
meets them: `make views` at that commit on a copy of release 1.0's build,
then `make density`, gave PASS with only TM2.c left to the chip, and its LEF
and Liberty equal release 1.0's. The kit's antenna deck, made stricter so
that a diode joined only through a higher metal does not count, marks four
nets with cumulative ratios of 200.9 to 208.9 against 200. Both are open.

## Since release 1.0

Release 1.0 is rebuilt by `make signoff` from a clean clone of its commit
48341cd. The current commit keeps release 1.0's floorplan and differs from
it in these points:

- The RTL is that of aa42940 (see "RTL freeze"), so the netlist and
  placement are no longer release 1.0's.
- The supply taps are 8 by 8 µm TopMetal1 pads that take 16 TopVia2 cuts
  (design review F5).
- `make signoff` runs the kit's density deck on the hand-off GDS
  (`make density`), whose fill passes it (design review V2).
- The region check divides each region's cells by its rows. Release 1.0's
  floorplan then stands 1 to 2 points over it in the east column, the band
  and beside Q, which is on the pending list.
- The floorplan step can place the SRAMs in the arrangements of the 56%
  trials (`IPP_ARRANGEMENT`) and fence any group of gates by its owner
  (`IPP_FENCES`), one rectangle each.
- Global placement's `buf_1` fanout buffers become `buf_2`, and the later
  stages repair without `buf_1`. The tree step legalizes the `aclk` delay
  chains and lays them in walk order before they are measured, moves late
  port registers of one leaf to an earlier net of their branch after the
  SRAM taps, taking the registers in the order of their instance names, and
  stands a gated tree's root beside its gate (back-end document).
- The ECO runs two rounds of repair, routing and electrical fix; its
  incremental global routes and antenna repair run with `-allow_congestion`,
  so that nets which a step did not change keep their wires, and its repair
  sessions estimate the nets that they make or change from placement
  instead of counting them as ideal wires and buffer with buf_2 and up
  (design review G7). A setup repair that stops on a global route that the
  resizer cannot walk (RSZ-0074) runs again without buffering. After the
  rounds, an upsize step makes each `sg13g2_nand2b_1` on a path that misses
  setup a `sg13g2_nand2b_2`, since the kit gives the two footprints of their
  own (back-end document, "Timing ECO"). Every step of the ECO runs inside
  `make signoff` (`flow/eco.tcl`); the current layout needs no ECO script
  or metal patch outside the flow.
- After the ECO's rounds, a diode step gives every signal input of an SRAM
  and every cell input that an SRAM output drives a `sg13g2_antennanp` of
  its own within 100 µm, routes those nets again, reruns the electrical fix
  on the sign-off's extraction and adds a diode where a buffer made a new
  net (`flow/antenna_diodes.tcl`; design review V3). `make signoff` checks
  the diodes (`make check-diodes`) and runs the stricter antenna count on
  the hand-off GDS (`make antenna-strict`).

The runs that led to these changes, and the runs of the current RTL that
stopped before a verdict, are recorded in `runs/` ("Stalled cells,
multicast counts and run flow-b352dcd", "Port registers, gated roots and
run flow-dabb245", "Rerouted nets and the ECO round" and "Run flow-a851793
and the upsize step"), and the diode step in "SRAM pin diodes and run
flow-324a865".

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout
and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). `make model` also needs rumur
(Debian package).

## Test command

    make ci

`make ci` runs the lint, the unit tests, `signoff run signoff/ipp.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its placement and floorplan checks, the scan chain check, `signoff run
--early` on the placed database, and the diode check on that database,
which must fail there since it has no diodes yet. `make signoff` rebuilds
everything to GDS, runs the timing ECO with its diode step and the hand-off
views, and runs the whole sign-off with the project's own scripts on the
ECO's database, the stricter antenna count last; at present that count
fails on one net, so `make signoff` ends with an error after everything
else has run (design review V3). Run flow-324a865 took 1 h 35 min for the
base flow and the ECO's rounds from an empty build folder and 1 h 34 min
for the rest, at 8 threads on this machine; run flow-a851793 took 5 h 28
min from an empty build folder on an earlier machine. A stage is rebuilt only when the content of its inputs
changes, so a clean clone over a kept build folder reruns only what
changed. `make tb TB_DEPTH=16` runs the top-level bench at a recycling
depth of 16 instead of the default 64.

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
