// AHB-Lite slave on hclk. Every transfer is answered with zero wait states
// and OKAY or with the two-cycle ERROR, except a PHASE_REQ write: its code
// is only known from hwdata, so it takes one wait state before OKAY or
// ERROR. Phase requests and snapshots cross to the core through four-phase
// handshakes, and the core delivers its phase status through a third.
`include "hj_params.vh"

module hj_ahb_regs #(
    parameter WAYS = `HJ_WAYS
) (
    input  wire                hclk,
    input  wire                hresetn,
    input  wire                core_rst_n,
    input  wire                scan_en,

    input  wire                hsel,
    input  wire [11:0]         haddr,
    // NONSEQ and SEQ are handled alike, so htrans[0] is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]          htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                hwrite,
    input  wire [2:0]          hsize,
    input  wire [31:0]         hwdata,
    input  wire                hready,
    output reg  [31:0]         hrdata,
    output reg                 hreadyout,
    output reg                 hresp,

    // Phase request, code held while the request is in progress
    output wire                phase_req,
    input  wire                phase_ack,
    output reg  [1:0]          phase_code,

    // Phase status from the core
    input  wire                status_req,
    output wire                status_ack,
    input  wire [4:0]          status_word,

    // Counter snapshot
    output wire                snap_req,
    input  wire                snap_ack,
    input  wire [63:0]         snap_probes,
    input  wire [63:0]         snap_hits,
    input  wire [31:0]         snap_builds,
    input  wire [31:0]         snap_displacements,
    input  wire [31:0]         snap_stashed,
    input  wire [31:0]         snap_overflows,
    input  wire [31:0]         snap_phase_errors,

    // Seed registers, no reset
    output wire [WAYS*256-1:0] seeds
);

    localparam SEED_WORDS = 8 * WAYS;

    localparam [31:0] ID_VALUE     = 32'h484A_0100;
    localparam [3:0]  WAYS_FIELD   = WAYS;
    localparam [31:0] CONFIG_VALUE = {8'd0, 8'd32, 8'd8, WAYS_FIELD, 4'd8};

    localparam [2:0] PHASE_IDLE = 3'd0;

    // Word offsets
    localparam [9:0] WORD_ID            = 10'h000;
    localparam [9:0] WORD_CONFIG        = 10'h001;
    localparam [9:0] WORD_PHASE_REQ     = 10'h002;
    localparam [9:0] WORD_PHASE_STATUS  = 10'h003;
    localparam [9:0] WORD_SNAPSHOT      = 10'h004;
    localparam [9:0] WORD_PROBES_LO     = 10'h008;
    localparam [9:0] WORD_PROBES_HI     = 10'h009;
    localparam [9:0] WORD_HITS_LO       = 10'h00A;
    localparam [9:0] WORD_HITS_HI       = 10'h00B;
    localparam [9:0] WORD_BUILDS        = 10'h00C;
    localparam [9:0] WORD_DISPLACEMENTS = 10'h00D;
    localparam [9:0] WORD_STASHED       = 10'h00E;
    localparam [9:0] WORD_OVERFLOWS     = 10'h00F;
    localparam [9:0] WORD_PHASE_ERRORS  = 10'h010;
    localparam [9:0] WORD_SEED          = 10'h040;
    localparam [9:0] WORD_SEED_END      = WORD_SEED + SEED_WORDS;

    // Handshakes are reset by either side, from the first edge of a core reset
    wire link_rst_n = hresetn & core_rst_n;

    // The core reset as hclk data. The copy from the top asserts at any time,
    // so it passes two more flops, and the flops that answer a transfer or
    // hold the phase status all take it on one edge. It rises two cycles
    // after the handshakes leave reset, so a write that it lets through finds
    // them ready.
    wire core_active;

    hj_sync u_core_active_sync (
        .clk(hclk),
        .rst_n(1'b1),
        .d(core_rst_n),
        .q(core_active)
    );

    wire core_in_reset = ~core_active;
    wire status_rst_n = hresetn & core_active;

    // Phase status as last delivered
    reg [2:0] status_phase;
    reg       status_overflow;
    reg       status_mismatch;
    reg       status_valid;

    wire status_request;

    hj_handshake_receiver u_status_receiver (
        .clk(hclk),
        .rst_n(link_rst_n),
        .req(status_req),
        .take(status_request),
        .done(status_request),
        .ack(status_ack),
        .request(status_request)
    );

    always @(posedge hclk) begin
        if (!status_rst_n) begin
            status_phase <= PHASE_IDLE;
            status_overflow <= 1'b0;
            status_mismatch <= 1'b0;
            status_valid <= 1'b0;
        end else if (status_request) begin
            status_phase <= status_word[2:0];
            status_overflow <= status_word[3];
            status_mismatch <= status_word[4];
            status_valid <= 1'b1;
        end
    end

    // Address phase decode
    wire [9:0] word = haddr[11:2];
    wire       transfer = hsel & htrans[1] & hready;
    wire       is_seed = (word >= WORD_SEED) & (word < WORD_SEED_END);
    wire [5:0] seed_index = word[5:0];
    wire       is_phase_req = word == WORD_PHASE_REQ;
    wire       is_snapshot = word == WORD_SNAPSHOT;
    wire       is_read_only = (word <= WORD_PHASE_STATUS) & ~is_phase_req;
    wire       is_counter = (word >= WORD_PROBES_LO) & (word <= WORD_PHASE_ERRORS);
    wire       mapped = is_seed | is_phase_req | is_snapshot | is_read_only | is_counter;
    wire       writable = is_seed | is_phase_req | is_snapshot;
    wire       well_formed = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & mapped & (writable | ~hwrite);

    wire phase_busy;
    wire snap_busy;

    wire seed_write_allowed = (status_phase == PHASE_IDLE) & status_valid & ~phase_busy & core_active;
    wire phase_write_allowed = ~phase_busy & core_active;
    wire snap_write_allowed = ~snap_busy & core_active;

    wire write_refused = (is_seed & ~seed_write_allowed) | (is_phase_req & ~phase_write_allowed) | (is_snapshot & ~snap_write_allowed);
    wire refused = ~well_formed | (hwrite & write_refused);

    wire okay_seed_write = transfer & hwrite & is_seed & ~refused;
    wire okay_snapshot = transfer & hwrite & is_snapshot & ~refused;
    wire phase_write_start = transfer & hwrite & is_phase_req & ~refused;
    wire okay_read = transfer & ~hwrite & ~refused;

    // A PHASE_REQ write waits one cycle so hwdata can be checked. hwdata is
    // held through the wait state, as AHB requires.
    wire in_wait = ~hreadyout & ~hresp;
    wire in_error_first = ~hreadyout & hresp;
    wire okay_phase_write = hresetn & in_wait & ~hwdata[2] & core_active;

    // Response
    always @(posedge hclk) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else if (in_wait) begin
            hreadyout <= okay_phase_write;
            hresp <= ~okay_phase_write;
        end else if (in_error_first) begin
            hreadyout <= 1'b1;
            hresp <= 1'b1;
        end else if (transfer & refused) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
        end else if (phase_write_start) begin
            hreadyout <= 1'b0;
            hresp <= 1'b0;
        end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end
    end

    // Phase request. The code register has no reset and is loaded only
    // while the handshake is idle; the read-back is gated by its own flag.
    reg phase_code_written;

    hj_handshake_sender u_phase_sender (
        .clk(hclk),
        .rst_n(link_rst_n),
        .start(okay_phase_write),
        .ack(phase_ack),
        .req(phase_req),
        .busy(phase_busy),
        /* verilator lint_off PINCONNECTEMPTY */
        .done()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    always @(posedge hclk) begin
        if (okay_phase_write)
            phase_code <= hwdata[1:0];
    end

    always @(posedge hclk) begin
        if (!hresetn)
            phase_code_written <= 1'b0;
        else if (okay_phase_write)
            phase_code_written <= 1'b1;
    end

    wire [1:0] phase_readback = phase_code & {2{phase_code_written}};

    // Snapshot request and the hclk copy of the counters
    wire snap_done;
    reg  snap_valid;

    reg [63:0] copy_probes;
    reg [63:0] copy_hits;
    reg [31:0] copy_builds;
    reg [31:0] copy_displacements;
    reg [31:0] copy_stashed;
    reg [31:0] copy_overflows;
    reg [31:0] copy_phase_errors;

    hj_handshake_sender u_snap_sender (
        .clk(hclk),
        .rst_n(link_rst_n),
        .start(okay_snapshot),
        .ack(snap_ack),
        .req(snap_req),
        .busy(snap_busy),
        .done(snap_done)
    );

    always @(posedge hclk) begin
        if (!hresetn) begin
            snap_valid <= 1'b0;
            copy_probes <= 64'd0;
            copy_hits <= 64'd0;
            copy_builds <= 32'd0;
            copy_displacements <= 32'd0;
            copy_stashed <= 32'd0;
            copy_overflows <= 32'd0;
            copy_phase_errors <= 32'd0;
        end else if (snap_done) begin
            snap_valid <= 1'b1;
            copy_probes <= snap_probes;
            copy_hits <= snap_hits;
            copy_builds <= snap_builds;
            copy_displacements <= snap_displacements;
            copy_stashed <= snap_stashed;
            copy_overflows <= snap_overflows;
            copy_phase_errors <= snap_phase_errors;
        end
    end

    // Seed registers, one clock gate per word. The write enable is set in
    // the address phase and the word is clocked at the end of the data phase.
    reg [SEED_WORDS-1:0] seed_write;

    always @(posedge hclk) begin
        if (!hresetn)
            seed_write <= {SEED_WORDS{1'b0}};
        else
            seed_write <= {{(SEED_WORDS-1){1'b0}}, okay_seed_write} << seed_index;
    end

    genvar m;
    generate
        for (m = 0; m < SEED_WORDS; m = m + 1) begin : g_seed
            wire       seed_clk;
            reg [31:0] seed_word;

            hj_clock_gate u_seed_gate (
                .clk(hclk),
                .enable(seed_write[m]),
                .test_enable(scan_en),
                .gated_clk(seed_clk)
            );

            always @(posedge seed_clk) begin
                seed_word <= hwdata;
            end

            assign seeds[m*32 +: 32] = seed_word;
        end
    endgenerate

    // Read data, registered in the address phase. A seed read right after a
    // write to the same word takes the word from hwdata.
    wire [64*32-1:0] seed_padded = {{(64-SEED_WORDS)*32{1'b0}}, seeds};
    wire [63:0]      seed_write_padded = {{(64-SEED_WORDS){1'b0}}, seed_write};
    wire [31:0]      seed_read = seed_write_padded[seed_index] ? hwdata : seed_padded[{seed_index, 5'b00000} +: 32];

    // The status reads as reset from the cycle that CORE_RESET is seen
    wire [2:0] phase_shown = status_phase & {3{core_active}};
    wire [2:0] flags_shown = {status_mismatch, status_overflow, status_valid} & {3{core_active}};

    reg [31:0] read_value;

    always @(*) begin
        case (word)
            WORD_ID:            read_value = ID_VALUE;
            WORD_CONFIG:        read_value = CONFIG_VALUE;
            WORD_PHASE_REQ:     read_value = {30'd0, phase_readback};
            WORD_PHASE_STATUS:  read_value = {22'd0, flags_shown[2:1], snap_busy, flags_shown[0], core_in_reset, phase_busy, 1'b0, phase_shown};
            WORD_SNAPSHOT:      read_value = {30'd0, snap_valid, snap_busy};
            WORD_PROBES_LO:     read_value = copy_probes[31:0];
            WORD_PROBES_HI:     read_value = copy_probes[63:32];
            WORD_HITS_LO:       read_value = copy_hits[31:0];
            WORD_HITS_HI:       read_value = copy_hits[63:32];
            WORD_BUILDS:        read_value = copy_builds;
            WORD_DISPLACEMENTS: read_value = copy_displacements;
            WORD_STASHED:       read_value = copy_stashed;
            WORD_OVERFLOWS:     read_value = copy_overflows;
            WORD_PHASE_ERRORS:  read_value = copy_phase_errors;
            default:            read_value = seed_read;
        endcase
    end

    always @(posedge hclk) begin
        if (!hresetn)
            hrdata <= 32'd0;
        else if (okay_read)
            hrdata <= read_value;
    end

endmodule
