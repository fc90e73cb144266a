// One probe lane with its own copy of the table: WAYS SRAM ways, the stash,
// the insert engine and the BIST engine. A probe is registered at the west
// edge, hashed straight onto the SRAM addresses, compared and merged with the
// stash two edges later and leaves from the east register three edges after
// the west register.
`include "hj_params.vh"

module hj_slice #(
    parameter WAYS = `HJ_WAYS
) (
    input  wire            clk_core,
    input  wire            rst_n,

    input  wire            probe_valid,
    input  wire [31:0]     probe_key,
    input  wire [31:0]     probe_row,

    input  wire            build_valid,
    input  wire [31:0]     build_key,
    input  wire [30:0]     build_payload,

    input  wire [2:0]      cfg_phase,
    input  wire            cfg_clear,
    input  wire            cfg_seed_valid,
    input  wire [5:0]      cfg_seed_addr,
    input  wire [31:0]     cfg_seed_data,

    input  wire            bist_start,

    input  wire [1:0]      scan_in,
    input  wire            scan_en,
    // Unused until scan insertion needs a test-only control in the slice
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire            test_mode,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg             res_valid,
    output reg  [31:0]     res_row,
    output reg  [30:0]     res_payload,
    output reg             res_hit,

    output wire            ins_dequeue,
    output wire            ins_busy,
    output wire            ins_displacement,
    output wire            ins_stash,
    output wire            ins_overflow,

    output wire            bist_done,
    output wire [WAYS-1:0] bist_fail,

    output wire [1:0]      scan_out
);

    localparam [2:0] PHASE_BUILD = 3'd2;
    localparam [2:0] PHASE_PROBE = 3'd3;
    localparam [2:0] PHASE_BIST  = 3'd4;

    // West input registers
    reg        probe_valid_q;
    reg [31:0] lookup_key;
    reg [31:0] probe_row_q;
    reg        build_valid_q;
    reg [31:0] build_key_q;
    reg [30:0] build_payload_q;
    reg        mode_build;
    reg        mode_probe;
    reg        mode_bist;
    reg        clear_q;
    reg        seed_valid_q;
    reg [5:0]  seed_addr_q;
    reg [31:0] seed_data_q;
    reg        bist_start_q;

    // The phase is kept decoded, so the port selects leave flops directly
    always @(posedge clk_core) begin
        if (!rst_n) begin
            probe_valid_q <= 1'b0;
            build_valid_q <= 1'b0;
            mode_build <= 1'b0;
            mode_probe <= 1'b0;
            mode_bist <= 1'b0;
            clear_q <= 1'b0;
            seed_valid_q <= 1'b0;
            bist_start_q <= 1'b0;
        end else begin
            probe_valid_q <= probe_valid;
            build_valid_q <= build_valid;
            mode_build <= (cfg_phase == PHASE_BUILD);
            mode_probe <= (cfg_phase == PHASE_PROBE);
            mode_bist <= (cfg_phase == PHASE_BIST);
            clear_q <= cfg_clear;
            seed_valid_q <= cfg_seed_valid;
            bist_start_q <= bist_start;
        end
    end

    // The probe key register doubles as the queue head copy in BUILD, so
    // the stash and the way compare take their key from a flop
    wire [31:0] next_head_key;

    always @(posedge clk_core) begin
        lookup_key <= mode_build ? next_head_key : probe_key;
        probe_row_q <= probe_row;
        build_key_q <= build_key;
        build_payload_q <= build_payload;
        seed_addr_q <= cfg_seed_addr;
        seed_data_q <= cfg_seed_data;
    end

    // Probes outside PROBE are ignored, so they never meet the insert engine
    wire probe_accept = probe_valid_q && mode_probe;

    // Seeds
    wire [WAYS*256-1:0] seed;

    hj_seed_regs #(
        .WAYS(WAYS)
    ) u_seed_regs (
        .clk(clk_core),
        .scan_en(scan_en),
        .write(seed_valid_q),
        .addr(seed_addr_q),
        .data(seed_data_q),
        .seed(seed)
    );

    // Insert engine
    wire [WAYS*32-1:0] hash_key_next;
    wire [WAYS-1:0]    hash_victim;
    wire [WAYS*8-1:0]  hash_addr;
    wire [WAYS-1:0]    ins_mem_ce;
    wire [WAYS-1:0]    ins_mem_we;
    wire [WAYS*8-1:0]  ins_mem_addr;
    wire [63:0]        ins_mem_wd;
    wire [WAYS*64-1:0] rd_data;
    wire [WAYS-1:0]    way_match;
    wire               stash_hit;
    wire               stash_full;
    wire               stash_insert;
    wire               stash_update;
    wire [31:0]        stash_key;
    wire [30:0]        stash_payload;

    hj_insert #(
        .WAYS(WAYS)
    ) u_insert (
        .clk(clk_core),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .mode_build(mode_build),
        .clear(clear_q),
        .build_valid(build_valid_q),
        .build_key(build_key_q),
        .build_payload(build_payload_q),
        .next_head_key(next_head_key),
        .head_key(lookup_key),
        .hash_key_next(hash_key_next),
        .hash_victim(hash_victim),
        .hash_addr(hash_addr),
        .mem_ce(ins_mem_ce),
        .mem_we(ins_mem_we),
        .mem_addr(ins_mem_addr),
        .mem_wd(ins_mem_wd),
        .rd_data(rd_data),
        .way_match(way_match),
        .stash_hit(stash_hit),
        .stash_full(stash_full),
        .stash_insert(stash_insert),
        .stash_update(stash_update),
        .stash_key(stash_key),
        .stash_payload(stash_payload),
        .ins_dequeue(ins_dequeue),
        .ins_busy(ins_busy),
        .ins_displacement(ins_displacement),
        .ins_stash(ins_stash),
        .ins_overflow(ins_overflow)
    );

    // BIST engine
    wire        bist_mem_ce;
    wire        bist_mem_we;
    wire [7:0]  bist_mem_addr;
    wire [63:0] bist_mem_wd;

    hj_bist #(
        .WAYS(WAYS)
    ) u_bist (
        .clk(clk_core),
        .rst_n(rst_n),
        .start(bist_start_q),
        .rd_data(rd_data),
        .mem_ce(bist_mem_ce),
        .mem_we(bist_mem_we),
        .mem_addr(bist_mem_addr),
        .mem_wd(bist_mem_wd),
        .done(bist_done),
        .fail(bist_fail)
    );

    wire bist_select = mode_bist || bist_mem_ce;

    // Hashes and ways
    genvar way;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_way
            reg [31:0] hash_key;

            // Each hash has its own key register, so the victim path starts
            // at a flop with no mux in front of the hash
            always @(posedge clk_core) begin
                hash_key <= mode_build ? hash_key_next[32 * way +: 32] : probe_key;
            end

            hj_h3_hash u_hash (
                .key(hash_key),
                .seed(seed[256 * way +: 256]),
                .addr(hash_addr[8 * way +: 8])
            );

            hj_sram_way u_way (
                .clk(clk_core),
                .hash_select(mode_probe || hash_victim[way]),
                .hash_addr(hash_addr[8 * way +: 8]),
                .func_ce(probe_accept || ins_mem_ce[way]),
                .func_we(ins_mem_we[way]),
                .func_addr(ins_mem_addr[8 * way +: 8]),
                .func_wd(ins_mem_wd),
                .bist_select(bist_select),
                .bist_ce(bist_mem_ce),
                .bist_we(bist_mem_we),
                .bist_addr(bist_mem_addr),
                .bist_wd(bist_mem_wd),
                .rd_data(rd_data[64 * way +: 64])
            );
        end
    endgenerate

    // Stash
    wire [30:0] stash_hit_payload;

    hj_stash u_stash (
        .clk(clk_core),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(clear_q),
        .cmp_key(lookup_key),
        .hit(stash_hit),
        .payload(stash_hit_payload),
        .insert(stash_insert),
        .update(stash_update),
        .write_key(stash_key),
        .write_payload(stash_payload),
        .full(stash_full)
    );

    // Compare and merge
    wire        merge_valid;
    wire [31:0] merge_row;
    wire        merge_hit;
    wire [30:0] merge_payload;

    hj_hit_merge #(
        .WAYS(WAYS)
    ) u_hit_merge (
        .clk(clk_core),
        .rst_n(rst_n),
        .in_valid(probe_accept),
        .in_key(lookup_key),
        .in_row(probe_row_q),
        .stash_hit(stash_hit),
        .stash_payload(stash_hit_payload),
        .rd_data(rd_data),
        .way_match(way_match),
        .out_valid(merge_valid),
        .out_row(merge_row),
        .out_hit(merge_hit),
        .out_payload(merge_payload)
    );

    // East output registers
    always @(posedge clk_core) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_hit <= 1'b0;
        end else begin
            res_valid <= merge_valid;
            res_hit <= merge_hit;
        end
    end

    always @(posedge clk_core) begin
        res_row <= merge_row;
        res_payload <= merge_payload;
    end

    // Scan exit lockup latches; the stitched segments end here
    hj_lockup u_scan_exit_0 (
        .clk(clk_core),
        .d(scan_in[0]),
        .q(scan_out[0])
    );

    hj_lockup u_scan_exit_1 (
        .clk(clk_core),
        .d(scan_in[1]),
        .q(scan_out[1])
    );

endmodule
