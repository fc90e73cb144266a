// Four-phase request sender. The caller holds the data that the request
// qualifies from start until done.
module hj_handshake_sender (
    input  wire clk,
    input  wire rst_n,
    input  wire start,
    input  wire ack,
    output reg  req,
    output reg  busy,
    output wire done
);

    wire      ack_sync;
    reg [1:0] settle;

    hj_sync u_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(ack),
        .q(ack_sync)
    );

    assign done = req & ack_sync;

    // The synchronizer restarts from 0 after a reset, so we only trust a low
    // acknowledge once it has been refilled with real samples.
    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'b00;
            req <= 1'b0;
            busy <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (start)
                busy <= 1'b1;
            if (done) begin
                req <= 1'b0;
                busy <= 1'b0;
            end else if (busy & ~req & settle[1] & ~ack_sync) begin
                req <= 1'b1;
            end
        end
    end

endmodule
