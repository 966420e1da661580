// Multi-stage synchronizer for one asynchronous bit
module ipp_sync #(
    parameter STAGES = 2,
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= {STAGES{RESET_VALUE}};
        else
            stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
