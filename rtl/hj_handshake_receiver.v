// Four-phase request receiver. The user takes a visible request, captures
// the sender's held data while doing so, and reports done when finished.
module hj_handshake_receiver (
    input  wire clk,
    input  wire rst_n,
    input  wire req,
    input  wire take,
    input  wire done,
    output reg  ack,
    output wire request
);

    wire      req_sync;
    reg       busy;
    reg [1:0] settle;

    hj_sync u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(req),
        .q(req_sync)
    );

    assign request = req_sync & ~ack & ~busy;

    // Acknowledge comes out of reset high and falls only once a settled
    // synchronizer shows the request low. A stale request from before the
    // reset is never taken, and the sender cannot raise a new one until we
    // are listening.
    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'b00;
            busy <= 1'b0;
            ack <= 1'b1;
        end else begin
            settle <= {settle[0], 1'b1};
            if (take)
                busy <= 1'b1;
            if (done & (busy | take)) begin
                busy <= 1'b0;
                ack <= 1'b1;
            end else if (ack & settle[1] & ~req_sync) begin
                ack <= 1'b0;
            end
        end
    end

endmodule
