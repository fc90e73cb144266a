// Broadcast stage at mid-column and lane 0 build credits. Build rows from
// lane 0's ingress register, and every control that the slices and lanes
// must see in the same cycle (slice reset, phase, clear, seeds, BIST start
// and the lane ready enables), pass through one register here on their way
// out. The credit counter mirrors slice 0's build queue.
module hj_build_bcast #(
    parameter CREDITS = 8
) (
    input  wire        clk_core,
    input  wire        rst_n,

    // Lane 0 ingress register
    input  wire        lane_build,
    input  wire [31:0] lane_key,
    input  wire [30:0] lane_payload,
    input  wire        lane_ready,
    input  wire        lane_build_mode,

    // Slice 0 build queue
    input  wire        slice_dequeue,

    // Launch stage of the core control
    input  wire [2:0]  ctrl_phase,
    input  wire        ctrl_clear,
    input  wire        ctrl_seed_valid,
    input  wire [5:0]  ctrl_seed_addr,
    input  wire [31:0] ctrl_seed_data,
    input  wire        ctrl_bist_start,
    input  wire        ctrl_probe_enable,
    input  wire        ctrl_build_enable,

    // To the lanes
    output reg         probe_enable,
    output reg         build_enable,
    output wire        credit_ready,
    output wire        credits_full,

    // To every slice
    output reg         slice_rst_n,
    output reg         build_valid,
    output reg  [31:0] build_key,
    output reg  [30:0] build_payload,
    output reg  [2:0]  cfg_phase,
    output reg         cfg_clear,
    output reg         cfg_seed_valid,
    output reg  [5:0]  cfg_seed_addr,
    output reg  [31:0] cfg_seed_data,
    output reg         bist_start
);

    localparam [2:0] PHASE_CLEAR = 3'd1;

    reg       reset_launch;
    reg       dequeue_q;
    reg [3:0] credits;

    // Slice reset, one stage behind the core so that it lines up with the
    // control launch registers
    always @(posedge clk_core) begin
        if (!rst_n) begin
            reset_launch <= 1'b0;
            slice_rst_n <= 1'b0;
        end else begin
            reset_launch <= 1'b1;
            slice_rst_n <= reset_launch;
        end
    end

    // Mid-column stage
    always @(posedge clk_core) begin
        if (!rst_n) begin
            probe_enable <= 1'b0;
            build_enable <= 1'b0;
            build_valid <= 1'b0;
            cfg_phase <= PHASE_CLEAR;
            cfg_clear <= 1'b0;
            cfg_seed_valid <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            probe_enable <= ctrl_probe_enable;
            build_enable <= ctrl_build_enable;
            build_valid <= lane_build;
            cfg_phase <= ctrl_phase;
            cfg_clear <= ctrl_clear;
            cfg_seed_valid <= ctrl_seed_valid;
            bist_start <= ctrl_bist_start;
        end
    end

    always @(posedge clk_core) begin
        build_key <= lane_key;
        build_payload <= lane_payload;
        cfg_seed_addr <= ctrl_seed_addr;
        cfg_seed_data <= ctrl_seed_data;
    end

    // Build credits
    wire [3:0] credit_next = credits + {3'b000, dequeue_q} - {3'b000, lane_build};

    // A row may be accepted at the coming edge while ready is high, so that
    // credit is held back before ready is raised again.
    wire pending_take = lane_ready & lane_build_mode;

    assign credit_ready = credit_next > {3'b000, pending_take};
    assign credits_full = credits == CREDITS[3:0];

    always @(posedge clk_core) begin
        if (!rst_n) begin
            dequeue_q <= 1'b0;
            credits <= CREDITS[3:0];
        end else begin
            dequeue_q <= slice_dequeue;
            credits <= credit_next;
        end
    end

endmodule
