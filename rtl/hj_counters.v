// Event counters and their snapshot. Each lane vector is registered, then
// counted into a registered sum, then added. The 64-bit counts add their low
// half in one cycle and carry into the high half in the next, so a snapshot
// takes the low halves one edge ahead of the high halves, which gives the
// same total as one copy of a single 64-bit register.
`include "hj_params.vh"

module hj_counters #(
    parameter LANES = `HJ_LANES
) (
    input  wire             clk_core,
    input  wire             rst_n,
    input  wire             snap_link_rst_n,

    input  wire [LANES-1:0] probe_accept,
    input  wire [LANES-1:0] hit,
    input  wire [LANES-1:0] phase_error,
    input  wire             build_accept,
    input  wire             displacement,
    input  wire             stash,
    input  wire             overflow,

    // Snapshot request from hclk
    input  wire             snap_req,
    output wire             snap_ack,

    // Held snapshot, no reset
    output reg  [63:0]      snap_probes,
    output reg  [63:0]      snap_hits,
    output reg  [31:0]      snap_builds,
    output reg  [31:0]      snap_displacements,
    output reg  [31:0]      snap_stashed,
    output reg  [31:0]      snap_overflows,
    output reg  [31:0]      snap_phase_errors
);

    function [3:0] popcount;
        input [LANES-1:0] bits;
        integer i;
        begin
            popcount = 4'd0;
            for (i = 0; i < LANES; i = i + 1)
                popcount = popcount + {3'b000, bits[i]};
        end
    endfunction

    // Input registers
    reg [LANES-1:0] probe_in;
    reg [LANES-1:0] hit_in;
    reg [LANES-1:0] error_in;
    reg             build_in;
    reg             displacement_in;
    reg             stash_in;
    reg             overflow_in;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            probe_in <= {LANES{1'b0}};
            hit_in <= {LANES{1'b0}};
            error_in <= {LANES{1'b0}};
            build_in <= 1'b0;
            displacement_in <= 1'b0;
            stash_in <= 1'b0;
            overflow_in <= 1'b0;
        end else begin
            probe_in <= probe_accept;
            hit_in <= hit;
            error_in <= phase_error;
            build_in <= build_accept;
            displacement_in <= displacement;
            stash_in <= stash;
            overflow_in <= overflow;
        end
    end

    // Registered lane sums
    reg [3:0] probe_sum;
    reg [3:0] hit_sum;
    reg [3:0] error_sum;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            probe_sum <= 4'd0;
            hit_sum <= 4'd0;
            error_sum <= 4'd0;
        end else begin
            probe_sum <= popcount(probe_in);
            hit_sum <= popcount(hit_in);
            error_sum <= popcount(error_in);
        end
    end

    // Counters
    reg [31:0] probes_low;
    reg [31:0] probes_high;
    reg        probes_carry;
    reg [31:0] hits_low;
    reg [31:0] hits_high;
    reg        hits_carry;
    reg [31:0] builds;
    reg [31:0] displacements;
    reg [31:0] stashed;
    reg [31:0] overflows;
    reg [31:0] phase_errors;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            probes_low <= 32'd0;
            probes_high <= 32'd0;
            probes_carry <= 1'b0;
            hits_low <= 32'd0;
            hits_high <= 32'd0;
            hits_carry <= 1'b0;
            builds <= 32'd0;
            displacements <= 32'd0;
            stashed <= 32'd0;
            overflows <= 32'd0;
            phase_errors <= 32'd0;
        end else begin
            {probes_carry, probes_low} <= {1'b0, probes_low} + {29'd0, probe_sum};
            probes_high <= probes_high + {31'd0, probes_carry};
            {hits_carry, hits_low} <= {1'b0, hits_low} + {29'd0, hit_sum};
            hits_high <= hits_high + {31'd0, hits_carry};
            builds <= builds + {31'd0, build_in};
            displacements <= displacements + {31'd0, displacement_in};
            stashed <= stashed + {31'd0, stash_in};
            overflows <= overflows + {31'd0, overflow_in};
            phase_errors <= phase_errors + {28'd0, error_sum};
        end
    end

    // Snapshot handshake
    wire snap_request;
    reg  snap_low;
    reg  snap_high;

    hj_handshake_receiver u_snap_receiver (
        .clk(clk_core),
        .rst_n(snap_link_rst_n),
        .req(snap_req),
        .take(snap_request),
        .done(snap_high),
        .ack(snap_ack),
        .request(snap_request)
    );

    always @(posedge clk_core) begin
        if (!snap_link_rst_n) begin
            snap_low <= 1'b0;
            snap_high <= 1'b0;
        end else begin
            snap_low <= snap_request;
            snap_high <= snap_low;
        end
    end

    always @(posedge clk_core) begin
        if (snap_low) begin
            snap_probes[31:0] <= probes_low;
            snap_hits[31:0] <= hits_low;
            snap_builds <= builds;
            snap_displacements <= displacements;
            snap_stashed <= stashed;
            snap_overflows <= overflows;
            snap_phase_errors <= phase_errors;
        end
        if (snap_high) begin
            snap_probes[63:32] <= probes_high;
            snap_hits[63:32] <= hits_high;
        end
    end

endmodule
