// BIST status of all slices: running from the start until every slice is
// done, then done and the fail flags held until the next start. A core reset
// clears running and done but not the fail flags: the TAP reads the flags
// only with its synchronized done, so they must not change while that done
// may still be high.
`include "hj_params.vh"

module hj_bist_ctrl #(
    parameter WAYS  = `HJ_WAYS,
    parameter LANES = `HJ_LANES
) (
    input  wire                  clk_core,
    input  wire                  rst_n,
    input  wire                  bist_start,
    input  wire [LANES-1:0]      slice_done,
    input  wire [LANES*WAYS-1:0] slice_fail,
    output reg                   running,
    output reg                   done,
    output reg  [LANES*WAYS-1:0] fail
);

    reg                  start_q;
    reg [LANES-1:0]      done_in;
    reg [LANES*WAYS-1:0] fail_in;
    reg [2:0]            guard;

    // Slice done may still show the previous run for a few cycles after the
    // start, so it is ignored until the guard count has run out.
    wire guard_over = &guard;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            done_in <= {LANES{1'b0}};
            fail_in <= {LANES*WAYS{1'b0}};
            guard <= 3'd0;
            running <= 1'b0;
            done <= 1'b0;
        end else begin
            start_q <= bist_start;
            done_in <= slice_done;
            fail_in <= slice_fail;
            if (start_q) begin
                guard <= 3'd0;
                running <= 1'b1;
                done <= 1'b0;
                fail <= {LANES*WAYS{1'b0}};
            end else if (running) begin
                if (!guard_over)
                    guard <= guard + 3'd1;
                if (guard_over & (&done_in)) begin
                    running <= 1'b0;
                    done <= 1'b1;
                    fail <= fail_in;
                end
            end
        end
    end

endmodule
