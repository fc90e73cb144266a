// West ingress registers of the eight lanes: ready, phase check and the
// registered row that drives the slice probe inputs and the build broadcast.
`include "hj_params.vh"

module hj_ingress #(
    parameter LANES = `HJ_LANES
) (
    input  wire                clk_core,
    input  wire                rst_n,
    input  wire                rst_pin_n,

    input  wire [LANES-1:0]    ing_valid,
    output wire [LANES-1:0]    ing_ready,
    input  wire [LANES*32-1:0] ing_key,
    input  wire [LANES*32-1:0] ing_row,
    input  wire [LANES-1:0]    ing_phase,

    input  wire                probe_enable,
    input  wire                build_enable,
    input  wire                credit_ready,

    output reg  [LANES-1:0]    lane_probe,
    output reg                 lane_build,
    output reg                 lane_build_mode,
    output reg  [LANES-1:0]    lane_phase_error,
    output reg  [LANES*32-1:0] lane_key,
    output reg  [LANES*32-1:0] lane_row
);

    reg [LANES-1:0] ready_q;

    // Ready also follows the reset pin, so it drops as soon as the reset is
    // asserted rather than at the next edge. The pin is used instead of the
    // synchronized reset to keep this output off the reset buffer tree.
    assign ing_ready = ready_q & {LANES{rst_pin_n}};

    wire [LANES-1:0] accept = ing_valid & ready_q;

    // Only lane 0 ever sees BUILD
    wire [LANES-1:0] build_mode = {{(LANES-1){1'b0}}, lane_build_mode};

    // Ready and the phase check
    always @(posedge clk_core) begin
        if (!rst_n) begin
            ready_q <= {LANES{1'b0}};
            lane_build_mode <= 1'b0;
            lane_probe <= {LANES{1'b0}};
            lane_build <= 1'b0;
            lane_phase_error <= {LANES{1'b0}};
        end else begin
            ready_q <= {{(LANES-1){probe_enable}}, probe_enable | (build_enable & credit_ready)};
            lane_build_mode <= build_enable;
            lane_probe <= accept & ~ing_phase & ~build_mode;
            lane_build <= accept[0] & ing_phase[0] & lane_build_mode;
            lane_phase_error <= accept & (ing_phase ^ build_mode);
        end
    end

    // Row registers
    always @(posedge clk_core) begin
        lane_key <= ing_key;
        lane_row <= ing_row;
    end

endmodule
