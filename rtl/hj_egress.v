// East egress registers of the eight lanes
`include "hj_params.vh"

module hj_egress #(
    parameter LANES = `HJ_LANES
) (
    input  wire                clk_core,
    input  wire                rst_n,

    input  wire [LANES-1:0]    res_valid,
    input  wire [LANES*32-1:0] res_row,
    input  wire [LANES*31-1:0] res_payload,
    input  wire [LANES-1:0]    res_hit,

    output reg  [LANES-1:0]    egr_valid,
    output reg  [LANES*32-1:0] egr_row,
    output reg  [LANES*31-1:0] egr_payload,
    output reg  [LANES-1:0]    egr_hit
);

    always @(posedge clk_core) begin
        if (!rst_n) begin
            egr_valid <= {LANES{1'b0}};
            egr_hit <= {LANES{1'b0}};
        end else begin
            egr_valid <= res_valid;
            egr_hit <= res_hit;
        end
    end

    always @(posedge clk_core) begin
        egr_row <= res_row;
        egr_payload <= res_payload;
    end

endmodule
