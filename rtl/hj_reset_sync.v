// Reset synchronizer: asserts at once, releases after two clock edges.
// In test mode the raw reset pin drives the output, so scan controls it.
module hj_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1_n;
    reg stage2_n;

    // The kit has no scan flop with an asynchronous reset, so these two stay
    // out of the scan chains and test_mode bypasses them.
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
