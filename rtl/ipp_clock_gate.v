// Latch-based clock gate with scan test enable
module ipp_clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // The gate is also open while its domain's reset is asserted. In simulation a reset
    // that starts low has no falling edge, so a register behind a closed gate would keep
    // its random start value through the reset.
    sg13g2_slgcp_1 u_cell (
        .CLK(clk),
        .GATE(enable),
        .SCE(test_enable | ~rst_n),
        .GCLK(gated_clk)
    );

endmodule
