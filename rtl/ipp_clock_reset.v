// Reset release synchronizers of the core, line and AXI domains
module ipp_clock_reset (
    input  wire core_clk,
    input  wire line_clk,
    input  wire aclk,
    input  wire core_rst_n,
    input  wire line_rst_n,
    input  wire aresetn,
    input  wire test_mode,
    output wire core_rst_sync_n,
    output wire line_rst_sync_n,
    output wire axi_rst_sync_n
);

    wire core_released;
    wire line_released;
    wire axi_released;

    ipp_sync #(
        .STAGES(2),
        .RESET_VALUE(1'b0)
    ) u_core_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(1'b1),
        .q(core_released)
    );

    ipp_sync #(
        .STAGES(2),
        .RESET_VALUE(1'b0)
    ) u_line_sync (
        .clk(line_clk),
        .rst_n(line_rst_n),
        .d(1'b1),
        .q(line_released)
    );

    ipp_sync #(
        .STAGES(2),
        .RESET_VALUE(1'b0)
    ) u_axi_sync (
        .clk(aclk),
        .rst_n(aresetn),
        .d(1'b1),
        .q(axi_released)
    );

    // Forced released in shift and capture, so no register is held in reset
    // while the chains shift or capture.
    assign core_rst_sync_n = core_released | test_mode;
    assign line_rst_sync_n = line_released | test_mode;
    assign axi_rst_sync_n = axi_released | test_mode;

endmodule
