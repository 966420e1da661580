# Sign-off of the ipp block. The variant selects the workload whose activity
# gives power and static IR drop: func (full-rate multicast) or shift (random
# scan patterns).
include = ["signoff/ipp.limits.toml", "signoff/ipp_$variant.toml", "signoff/ipp_sources.toml"]
name = "ipp-$variant"
design = "design.json"

# aclk is core_clk divided by two in the chip's clock generator; the scan
# clocks share one source and differ only in their staggered edges.
related_clocks = [["core_clk", "aclk"], ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
variant = "func"
# Flow variant whose results are judged: the timing ECO round, which is handed over
flow = "base_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/ipp/$flow/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ipp/$flow/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ipp/$flow/6_final.gds"

# Port budgets of our own, beyond the specification's
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "mbist_d*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "mbist_f*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.9]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/ipp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ipp_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and test clock muxes are added after global placement"

# The supply taps move with the outline, so the committed copy must equal the
# one that the floorplan step writes.
[[rebuilt]]
committed = "signoff/ipp_sources.toml"
built = "build/flow/results/ihp-sg13g2/ipp/$flow/ipp_power_sources.toml"

# Hand-off LEF and Liberty as committed for chip integration. make views-commit
# copies the built ones back after the database is rebuilt.
[[rebuilt]]
committed = "views/ipp.lef"
built = "build/flow/views/$flow/ipp.lef"

[[rebuilt]]
committed = "views/ipp_slow.lib"
built = "build/flow/views/$flow/ipp_slow.lib"

[[rebuilt]]
committed = "views/ipp_fast.lib"
built = "build/flow/views/$flow/ipp_fast.lib"

# Logic checks

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "Scan lockup latches (sg13g2_dllrq_1, RESET_B tied high) that the scan step places wherever a chain passes from one clock tree to another. Each is open while the launching clock is low, so a shifted bit reaches the next flop half a scan period later."

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The slave answers only OKAY (0b00), or SLVERR (0b10) for a transfer cut short by a core reset, so bit 0 of both responses is tied low."

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "Every register is a 32-bit word at a word-aligned offset, and the slave ignores address bits [1:0] (Catfish-IPP interface, AXI4-Lite slave)."

# Resets and memory-test start pin
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "line_rst_n", "aresetn"]
reason = "Each reset is asserted asynchronously and released through two flops of its own clock in u_clock_reset. The registers of the domain see only that released reset."

[[crossing]]
scheme = "reset"
modes = ["shift", "capture"]
from = ["core_rst_n", "line_rst_n", "aresetn"]
reason = "In the test modes test_mode forces the released resets high, so the reset pins reach only the two flops of each synchronizer. Those flops are on the chains, and the chip holds the pins high in both modes (Catfish-IPP integration notes, Modes)."

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
stages = 2
reason = "The memory-test start pin is asynchronous. It passes two core_clk flops in u_mbist, and only a rising edge after them starts a test."

# Ingress FIFO between line_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wr_gray", "u_ingress_fifo.rd_gray"]
stages = 4
reason = "Write and read pointers in Gray code, each bit through four flops of the other clock, two more than the reset flags so that a flag always arrives before a pointer change from the same reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wr_resetting", "u_ingress_fifo.rd_resetting"]
stages = 2
reason = "Each side's reset flag is a level, high through its own reset, that crosses through two flops of the other clock. There it is data that stops the other side and clears its pointer, and it resets no register."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.event_toggle"]
stages = 4
reason = "Line events and FIFO drops cross as toggles, each bit through four core_clk flops. A toggle holds each value for at least one line clock, which is longer than a core period, so the core sees every change."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.aligned", "u_delineate.state"]
stages = 2
reason = "Lane alignment and delineation state are slow status levels, each bit through two core_clk flops. The two state bits can cross in different cycles, so the core takes a state code only once two samples agree."

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].entry_q"]
to = ["u_ingress_fifo.out_q", "u_ingress_fifo.spare_q"]
reason = "FIFO entries are written on line_clk and read through the fetch multiplexer into the core output stage. Its clock gates load a word only once the write pointer has passed its four-flop synchronizer, and the entry is not written again until the read pointer has crossed back."
