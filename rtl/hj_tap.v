// IEEE 1149.1 TAP with a 4-bit instruction register: IDCODE, BYPASS, BIST
// and BIST_STATUS. The controller, the instruction register and the BIST
// start request are reset asynchronously by trst_n, so TRST works with tck
// stopped. Each Update-IR that loads BIST raises one start request towards
// the core unless an earlier one is still in its handshake. TDO and its
// enable leave from falling-edge flops.
`include "hj_params.vh"

module hj_tap #(
    parameter        WAYS            = `HJ_WAYS,
    parameter        LANES           = `HJ_LANES,
    parameter [10:0] MANUFACTURER_ID = 11'h000
) (
    input  wire                  tck,
    input  wire                  tms,
    input  wire                  tdi,
    input  wire                  trst_n,
    input  wire                  test_mode,
    input  wire                  core_rst_n,
    output wire                  tdo,
    output wire                  tdo_en,

    // BIST start to the core and status back
    output reg                   bist_req,
    input  wire                  bist_ack,
    input  wire                  bist_running,
    input  wire                  bist_done,
    input  wire [LANES*WAYS-1:0] bist_fail
);

    localparam STATUS_BITS = 2 + LANES * WAYS;

    // IDCODE: version, part number, JEDEC manufacturer code (bank count
    // and identity, without parity) and the mandatory 1
    localparam [3:0]  IDCODE_VERSION = 4'h1;
    localparam [15:0] IDCODE_PART    = 16'h484A;
    localparam [31:0] IDCODE_VALUE   = {IDCODE_VERSION, IDCODE_PART, MANUFACTURER_ID, 1'b1};

    localparam [3:0] IR_IDCODE      = 4'b0001;
    localparam [3:0] IR_BIST        = 4'b1000;
    localparam [3:0] IR_BIST_STATUS = 4'b1001;

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    // Scan must control the asynchronous resets
    wire tap_rst_n = trst_n | test_mode;

    // Kept in the 4-bit encoding, so only four state flops need the
    // asynchronous reset
    (* fsm_encoding = "none" *)
    reg [3:0] state;
    reg [3:0] next_state;
    reg [3:0] ir;
    reg [3:0] ir_shift;
    reg [STATUS_BITS-1:0] dr_shift;
    reg       bypass;
    reg       tdo_q;
    reg       tdo_en_q;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // The core reset as tck data. The copy from the top asserts at any time,
    // so it passes two more flops and every flop below takes it on one edge.
    wire core_active;

    hj_sync u_core_active_sync (
        .clk(tck),
        .rst_n(1'b1),
        .d(core_rst_n),
        .q(core_active)
    );

    // BIST status from the core. Fail bits change only at a start and when
    // done rises, never in a core reset, and done is masked while a start is
    // in its handshake, because the core clears done before it acknowledges
    // the start.
    wire ack_sync;
    wire done_sync;
    wire running_sync;
    reg  [1:0] settle;

    hj_sync u_ack_sync (
        .clk(tck),
        .rst_n(core_active),
        .d(bist_ack),
        .q(ack_sync)
    );

    hj_sync u_done_sync (
        .clk(tck),
        .rst_n(core_active),
        .d(bist_done),
        .q(done_sync)
    );

    hj_sync u_running_sync (
        .clk(tck),
        .rst_n(core_active),
        .d(bist_running),
        .q(running_sync)
    );

    always @(posedge tck) begin
        if (!core_active)
            settle <= 2'b00;
        else
            settle <= {settle[0], 1'b1};
    end

    wire start_crossing = bist_req | ack_sync;
    wire start_free = ~start_crossing & settle[1];
    wire status_done = done_sync & ~start_crossing;
    wire [LANES*WAYS-1:0] status_fail = bist_fail & {LANES*WAYS{status_done}};

    // Controller, instruction and start request: asynchronous reset
    always @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            state <= TEST_LOGIC_RESET;
            ir <= IR_IDCODE;
            bist_req <= 1'b0;
        end else begin
            state <= next_state;
            if (state == TEST_LOGIC_RESET)
                ir <= IR_IDCODE;
            else if (state == UPDATE_IR)
                ir <= ir_shift;
            if (!core_active)
                bist_req <= 1'b0;
            else if (ack_sync)
                bist_req <= 1'b0;
            else if ((state == UPDATE_IR) & (ir_shift == IR_BIST) & start_free)
                bist_req <= 1'b1;
        end
    end

    // Shift registers
    always @(posedge tck) begin
        if (state == CAPTURE_IR)
            ir_shift <= IR_IDCODE;
        else if (state == SHIFT_IR)
            ir_shift <= {tdi, ir_shift[3:1]};
    end

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            bypass <= 1'b0;
            if (ir == IR_BIST_STATUS)
                dr_shift <= {status_fail, running_sync, status_done};
            else
                dr_shift <= {{(STATUS_BITS-32){1'b0}}, IDCODE_VALUE};
        end else if (state == SHIFT_DR) begin
            bypass <= tdi;
            if (ir == IR_BIST_STATUS)
                dr_shift <= {tdi, dr_shift[STATUS_BITS-1:1]};
            else
                dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        end
    end

    // Falling-edge output stage
    wire dr_selected = (ir == IR_IDCODE) | (ir == IR_BIST_STATUS);
    wire tdo_next = (state == SHIFT_IR) ? ir_shift[0] : (dr_selected ? dr_shift[0] : bypass);

    always @(negedge tck) begin
        tdo_q <= tdo_next;
    end

    // The enable flop is reset by TRST directly, so tdo_en falls as TRST
    // asserts, even with tck stopped, and is never unknown after it.
    always @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n)
            tdo_en_q <= 1'b0;
        else
            tdo_en_q <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end

    assign tdo = tdo_q;
    assign tdo_en = tdo_en_q;

endmodule
