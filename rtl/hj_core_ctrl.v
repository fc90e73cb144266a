// Core phase control. A phase request from hclk or a BIST start from tck is
// taken only in IDLE, BUILD or PROBE: the lane readies fall, we wait out the
// drain count (and in BUILD until every credit is back and every slice is
// idle), and all slices switch in one cycle. The new phase is then delivered
// to hclk as a held status word before the request is acknowledged. CLEAR
// captures the seed registers into the shadow on a requested switch, sends
// the shadow to every slice and lasts until the slices' sweep ends.
`include "hj_params.vh"

module hj_core_ctrl #(
    parameter WAYS  = `HJ_WAYS,
    parameter LANES = `HJ_LANES
) (
    input  wire                  clk_core,
    input  wire                  rst_n,
    input  wire                  ahb_link_rst_n,
    input  wire                  tap_link_rst_n,
    input  wire                  scan_en,

    // Phase request from hclk
    input  wire                  phase_req,
    input  wire [1:0]            phase_code,
    output wire                  phase_ack,

    // Phase status to hclk
    output wire                  status_req,
    input  wire                  status_ack,
    output reg  [4:0]            status_word,

    // BIST start from tck
    input  wire                  bist_req,
    output wire                  bist_ack,

    // Seed registers in hclk, held while a CLEAR request is in progress
    input  wire [WAYS*256-1:0]   seeds,

    // Slice insert status
    input  wire [LANES-1:0]      ins_dequeue,
    input  wire [LANES-1:0]      ins_busy,
    input  wire [LANES-1:0]      ins_displacement,
    input  wire [LANES-1:0]      ins_stash,
    input  wire [LANES-1:0]      ins_overflow,

    input  wire                  credits_full,
    input  wire                  bist_running,
    input  wire                  bist_done,

    // Launch stage of the slice and lane controls
    output reg  [2:0]            cfg_phase,
    output reg                   cfg_clear,
    output reg                   cfg_seed_valid,
    output reg  [5:0]            cfg_seed_addr,
    output reg  [31:0]           cfg_seed_data,
    output reg                   cfg_bist_start,
    output reg                   probe_enable,
    output reg                   build_enable
);

    localparam [2:0] PHASE_IDLE  = 3'd0;
    localparam [2:0] PHASE_CLEAR = 3'd1;
    localparam [2:0] PHASE_BUILD = 3'd2;
    localparam [2:0] PHASE_PROBE = 3'd3;
    localparam [2:0] PHASE_BIST  = 3'd4;

    localparam [2:0] ST_RUN    = 3'd0;
    localparam [2:0] ST_DRAIN  = 3'd1;
    localparam [2:0] ST_SWITCH = 3'd2;
    localparam [2:0] ST_CLEAR  = 3'd3;
    localparam [2:0] ST_BIST   = 3'd4;

    localparam SEED_WORDS = 8 * WAYS;

    localparam [5:0] SEED_COUNT = SEED_WORDS;

    // Drain. Ready is low at the lanes 2 edges after the take, the last
    // probe leaves the slice output registers 4 edges later and their insert
    // status reaches busy_any in 2 more. The count of 12 leaves 4 cycles of
    // margin, and the switch edge is 13 edges after the take.
    localparam [5:0] DRAIN_LAST = 6'd11;

    // CLEAR ends on the slices' busy, which must first have had time to rise
    localparam [5:0] CLEAR_LAST = SEED_COUNT + 6'd8;

    reg [2:0] state;
    reg [2:0] target;
    reg       from_request;
    reg [5:0] step;
    reg       shadow_load;
    reg       ack_wait;
    reg       bist_started;
    reg       overflow_flag;
    reg       mismatch_flag;
    reg       status_force;
    reg       status_link_up;

    // Slice status collection
    reg [LANES*5-1:0] ins_q;
    reg               differ_q;
    reg               busy_any;

    wire [LANES*5-1:0] ins_now;
    wire [LANES-1:0]   ins_busy_q;

    genvar s;
    generate
        for (s = 0; s < LANES; s = s + 1) begin : g_ins
            assign ins_now[s*5 +: 5] = {ins_dequeue[s], ins_busy[s], ins_displacement[s], ins_stash[s], ins_overflow[s]};
            assign ins_busy_q[s] = ins_q[s*5 + 3];
        end
    endgenerate

    // Every copy is compared with slice 0
    wire [LANES*5-1:0] reference = {LANES{ins_q[4:0]}};

    always @(posedge clk_core) begin
        if (!rst_n) begin
            ins_q <= {LANES*5{1'b0}};
            differ_q <= 1'b0;
            busy_any <= 1'b0;
        end else begin
            ins_q <= ins_now;
            differ_q <= |(ins_q ^ reference);
            busy_any <= |ins_busy_q;
        end
    end

    // Handshakes
    wire phase_request;
    wire bist_request;
    wire status_busy;

    wire [4:0] status_now = {mismatch_flag, overflow_flag, cfg_phase};
    wire       status_changed = status_now != status_word;
    wire       status_hold = (state == ST_DRAIN) | (state == ST_SWITCH);
    wire       status_start = status_link_up & (status_force | status_changed) & ~status_busy & ~status_hold;
    wire       delivered = ~status_force & ~status_changed & ~status_busy;

    wire ready_to_take = (state == ST_RUN) & ~ack_wait;
    wire phase_take = ready_to_take & phase_request;
    wire bist_take = ready_to_take & ~phase_request & bist_request & (cfg_phase == PHASE_IDLE);

    hj_handshake_receiver u_phase_receiver (
        .clk(clk_core),
        .rst_n(ahb_link_rst_n),
        .req(phase_req),
        .take(phase_take),
        .done(ack_wait & delivered),
        .ack(phase_ack),
        .request(phase_request)
    );

    hj_handshake_receiver u_bist_receiver (
        .clk(clk_core),
        .rst_n(tap_link_rst_n),
        .req(bist_req),
        .take(bist_take),
        .done((state == ST_BIST) & bist_running),
        .ack(bist_ack),
        .request(bist_request)
    );

    hj_handshake_sender u_status_sender (
        .clk(clk_core),
        .rst_n(ahb_link_rst_n),
        .start(status_start),
        .ack(status_ack),
        .req(status_req),
        .busy(status_busy),
        /* verilator lint_off PINCONNECTEMPTY */
        .done()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // Deliveries start one cycle after the link leaves reset. The flop keeps
    // the other side's reset, which may assert at any time, out of the status
    // word's load enable.
    always @(posedge clk_core) begin
        if (!ahb_link_rst_n)
            status_link_up <= 1'b0;
        else
            status_link_up <= 1'b1;
    end

    // Held status word, no reset
    always @(posedge clk_core) begin
        if (status_start)
            status_word <= status_now;
    end

    // A switch and a reset of either side force a delivery even when the
    // word is unchanged, since hclk may have lost the previous one.
    always @(posedge clk_core) begin
        if (!ahb_link_rst_n)
            status_force <= 1'b1;
        else if (state == ST_SWITCH)
            status_force <= 1'b1;
        else if (status_start)
            status_force <= 1'b0;
    end

    // Seed shadow, no reset, one clock gate per way
    wire [WAYS*256-1:0] shadow;

    genvar w;
    generate
        for (w = 0; w < WAYS; w = w + 1) begin : g_shadow
            wire       shadow_clk;
            reg [255:0] way_seed;

            hj_clock_gate u_shadow_gate (
                .clk(clk_core),
                .enable(shadow_load),
                .test_enable(scan_en),
                .gated_clk(shadow_clk)
            );

            always @(posedge shadow_clk) begin
                way_seed <= seeds[w*256 +: 256];
            end

            assign shadow[w*256 +: 256] = way_seed;
        end
    endgenerate

    // Seed word select, padded to the 64 words of the seed address
    wire [64*32-1:0] shadow_padded = {{(64-SEED_WORDS)*32{1'b0}}, shadow};
    wire [31:0]      shadow_word = shadow_padded[{step, 5'b00000} +: 32];
    wire             seed_send = (state == ST_CLEAR) & (step < SEED_COUNT);

    // Phase state machine
    always @(posedge clk_core) begin
        if (!rst_n) begin
            state <= ST_DRAIN;
            target <= PHASE_CLEAR;
            from_request <= 1'b0;
            step <= 6'd0;
            shadow_load <= 1'b0;
            ack_wait <= 1'b0;
            bist_started <= 1'b0;
            cfg_phase <= PHASE_CLEAR;
            cfg_clear <= 1'b0;
            cfg_seed_valid <= 1'b0;
            cfg_bist_start <= 1'b0;
            probe_enable <= 1'b0;
            build_enable <= 1'b0;
        end else begin
            shadow_load <= 1'b0;
            cfg_clear <= 1'b0;
            cfg_seed_valid <= 1'b0;
            cfg_bist_start <= 1'b0;

            if (ack_wait & delivered)
                ack_wait <= 1'b0;

            case (state)
                ST_RUN: begin
                    if (phase_take | bist_take) begin
                        target <= phase_take ? {1'b0, phase_code} : PHASE_BIST;
                        from_request <= phase_take;
                        state <= ST_DRAIN;
                        step <= 6'd0;
                        probe_enable <= 1'b0;
                        build_enable <= 1'b0;
                    end
                end

                ST_DRAIN: begin
                    if (step != DRAIN_LAST)
                        step <= step + 6'd1;
                    if ((step == DRAIN_LAST) & credits_full & ~busy_any) begin
                        state <= ST_SWITCH;
                        shadow_load <= from_request & (target == PHASE_CLEAR);
                    end
                end

                ST_SWITCH: begin
                    cfg_phase <= target;
                    step <= 6'd0;
                    probe_enable <= target == PHASE_PROBE;
                    build_enable <= target == PHASE_BUILD;
                    cfg_clear <= target == PHASE_CLEAR;
                    cfg_bist_start <= target == PHASE_BIST;
                    ack_wait <= from_request;
                    bist_started <= 1'b0;
                    if (target == PHASE_CLEAR)
                        state <= ST_CLEAR;
                    else if (target == PHASE_BIST)
                        state <= ST_BIST;
                    else
                        state <= ST_RUN;
                end

                ST_CLEAR: begin
                    if (step != CLEAR_LAST)
                        step <= step + 6'd1;
                    cfg_seed_valid <= seed_send;
                    if ((step == CLEAR_LAST) & ~busy_any) begin
                        cfg_phase <= PHASE_IDLE;
                        state <= ST_RUN;
                    end
                end

                ST_BIST: begin
                    if (bist_running)
                        bist_started <= 1'b1;
                    if (bist_started & bist_done) begin
                        target <= PHASE_CLEAR;
                        from_request <= 1'b0;
                        state <= ST_DRAIN;
                        step <= 6'd0;
                    end
                end

                default: begin
                    state <= ST_DRAIN;
                    target <= PHASE_CLEAR;
                    from_request <= 1'b0;
                    step <= 6'd0;
                end
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (seed_send) begin
            cfg_seed_addr <= step;
            cfg_seed_data <= shadow_word;
        end
    end

    // Sticky flags, cleared on the switch into CLEAR
    wire switch_to_clear = (state == ST_SWITCH) & (target == PHASE_CLEAR);

    always @(posedge clk_core) begin
        if (!rst_n) begin
            overflow_flag <= 1'b0;
            mismatch_flag <= 1'b0;
        end else if (switch_to_clear) begin
            overflow_flag <= 1'b0;
            mismatch_flag <= 1'b0;
        end else begin
            if (ins_q[0])
                overflow_flag <= 1'b1;
            if (differ_q)
                mismatch_flag <= 1'b1;
        end
    end

endmodule
