// Test model of ipp_sync: a change of d can reach the first stage one edge late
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
    reg              missed;

    // A first stage that goes metastable may settle to the old value, so the
    // change is taken at the next edge instead.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= {STAGES{RESET_VALUE}};
            missed <= 1'b0;
        end else if ((d != stage[0]) && !missed && $urandom % 2) begin
            stage <= {stage[STAGES-2:0], stage[0]};
            missed <= 1'b1;
        end else begin
            stage <= {stage[STAGES-2:0], d};
            missed <= 1'b0;
        end
    end

    assign q = stage[STAGES-1];

endmodule
