`verilator_config
// kit models and the clock-gate model are not project RTL
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/tb/models/*"
lint_off -rule LATCH -file "*tb/models/sg13g2_slgcp_1.v"
// scan inputs are wired when the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/ipp.v" -match "*scan_clk*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ipp.v" -match "*scan_in*"
