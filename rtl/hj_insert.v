// Build queue, insert engine and CLEAR sweep of one slice. A row reads every
// way at its precomputed addresses, then writes in the next cycle to the way
// or stash entry that holds its key, else to the lowest empty way, else to
// the round-robin way, whose resident becomes the victim. Each displacement
// takes three cycles (read the alternate way, register its entry, write the
// victim), so a row takes 2 + 3d cycles and the next row follows at once.
// Every hash takes its key from a register in the slice, which this unit
// loads for the next cycle: the queue head, or in the alternate way the
// victim, so a row's addresses are ready in flops before its read cycle.
module hj_insert #(
    parameter WAYS = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               mode_build,
    input  wire               clear,

    // Build rows from the west register
    input  wire               build_valid,
    input  wire [31:0]        build_key,
    input  wire [30:0]        build_payload,

    // Queue head: next_head_key feeds the slice's lookup key register,
    // whose output comes back as head_key
    output wire [31:0]        next_head_key,
    input  wire [31:0]        head_key,

    // Hash units
    output wire [WAYS*32-1:0] hash_key_next,
    output reg  [WAYS-1:0]    hash_victim,
    input  wire [WAYS*8-1:0]  hash_addr,

    // SRAM functional port
    output wire [WAYS-1:0]    mem_ce,
    output wire [WAYS-1:0]    mem_we,
    output wire [WAYS*8-1:0]  mem_addr,
    output wire [63:0]        mem_wd,
    input  wire [WAYS*64-1:0] rd_data,
    input  wire [WAYS-1:0]    way_match,

    // Stash
    input  wire               stash_hit,
    input  wire               stash_full,
    output wire               stash_insert,
    output wire               stash_update,
    output wire [31:0]        stash_key,
    output wire [30:0]        stash_payload,

    // Status to the east edge
    output reg                ins_dequeue,
    output reg                ins_busy,
    output reg                ins_displacement,
    output reg                ins_stash,
    output reg                ins_overflow
);

    localparam [2:0] S_IDLE       = 3'd0;
    localparam [2:0] S_READ       = 3'd1;
    localparam [2:0] S_WRITE      = 3'd2;
    localparam [2:0] S_DISP_READ  = 3'd3;
    localparam [2:0] S_DISP_HOLD  = 3'd4;
    localparam [2:0] S_DISP_WRITE = 3'd5;

    localparam [5:0] MAX_DISPLACEMENTS = 6'd32;

    // Build queue
    reg  [2:0] write_ptr;
    reg  [2:0] read_ptr;
    reg  [3:0] queue_count;
    reg  [2:0] state;

    wire queue_full = (queue_count == 4'd8);
    wire queue_empty = (queue_count == 4'd0);
    wire push = build_valid && !queue_full;
    wire pop = (state == S_READ);

    wire [62:0] queue_entry [0:7];

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_queue
            localparam [2:0] ENTRY_INDEX = entry;

            wire        entry_clk;
            reg  [62:0] entry_q;

            hj_clock_gate u_gate (
                .clk(clk),
                .enable(push && (write_ptr == ENTRY_INDEX)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= {build_key, build_payload};
            end

            assign queue_entry[entry] = entry_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 3'd1;
            end
            if (push && !pop) begin
                queue_count <= queue_count + 4'd1;
            end else if (pop && !push) begin
                queue_count <= queue_count - 4'd1;
            end
        end
    end

    wire [30:0] head_payload = queue_entry[read_ptr][30:0];

    // Head after this edge: the next entry, or the row being pushed when
    // the queue is about to be empty
    wire [2:0] next_head_ptr = pop ? (read_ptr + 3'd1) : read_ptr;
    wire       queue_drained = (queue_count == {3'd0, pop});

    assign next_head_key = queue_drained ? build_key : queue_entry[next_head_ptr][62:31];

    // CLEAR sweep
    reg       sweeping;
    reg [7:0] sweep_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping <= 1'b0;
            sweep_addr <= 8'd0;
        end else if (clear) begin
            sweeping <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweeping) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255) begin
                sweeping <= 1'b0;
            end
        end
    end

    // Write cycle decision
    reg  [WAYS-1:0] round_robin;
    reg  [WAYS-1:0] victim_way;
    reg  [5:0]      displacements;
    reg  [63:0]     next_victim;
    reg  [WAYS-1:0] mem_ce_q;
    reg  [WAYS-1:0] mem_we_q;
    reg  [63:0]     mem_wd_q;

    wire in_read = (state == S_READ);
    wire in_write = (state == S_WRITE);
    wire in_disp_read = (state == S_DISP_READ);
    wire in_disp_hold = (state == S_DISP_HOLD);
    wire in_disp_write = (state == S_DISP_WRITE);

    wire [WAYS-1:0] way_empty;
    wire [WAYS-1:0] first_empty;
    wire [WAYS-1:0] place_way;
    wire [WAYS-1:0] write_way;

    genvar way;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_decide
            assign way_empty[way] = !rd_data[64 * way + 63];

            if (way == 0) begin : g_first
                assign first_empty[way] = way_empty[way];
            end else begin : g_rest
                assign first_empty[way] = way_empty[way] && !(|way_empty[way-1:0]);
            end
        end
    endgenerate

    wire any_match = |way_match;
    wire any_empty = |way_empty;

    // Only the compare result is late; the placement choice comes from the
    // valid bits and flops, so it is ready when the compare settles.
    assign place_way = {WAYS{!stash_hit}} & (any_empty ? first_empty : round_robin);
    assign write_way = {WAYS{in_write}} & (way_match | ({WAYS{!any_match}} & place_way));

    wire victim_case = in_write && !any_match && !stash_hit && !any_empty;

    assign stash_update = in_write && !any_match && stash_hit;

    // Displacement chain
    wire next_victim_valid = next_victim[63];
    wire last_displacement = (displacements == MAX_DISPLACEMENTS);
    wire chain_continue = in_disp_write && next_victim_valid && !last_displacement;
    wire chain_stash = in_disp_write && next_victim_valid && last_displacement;

    assign stash_insert = chain_stash && !stash_full;
    assign stash_key = in_write ? mem_wd_q[62:31] : next_victim[62:31];
    assign stash_payload = in_write ? mem_wd_q[30:0] : next_victim[30:0];

    // Next state. After a write cycle the alternate way's hash key holds the
    // resident entry, so a start from IDLE waits until the keys are reloaded
    // with the head.
    reg hash_key_stale;

    wire start_ok = mode_build && !queue_empty && !sweeping && !clear;
    wire idle_start = start_ok && !hash_key_stale;

    reg [2:0] state_next;

    always @(*) begin
        state_next = S_IDLE;
        case (state)
            S_IDLE: begin
                state_next = idle_start ? S_READ : S_IDLE;
            end
            S_READ: begin
                state_next = S_WRITE;
            end
            S_WRITE: begin
                state_next = victim_case ? S_DISP_READ : (start_ok ? S_READ : S_IDLE);
            end
            S_DISP_READ: begin
                state_next = S_DISP_HOLD;
            end
            S_DISP_HOLD: begin
                state_next = S_DISP_WRITE;
            end
            S_DISP_WRITE: begin
                state_next = chain_continue ? S_DISP_READ : (start_ok ? S_READ : S_IDLE);
            end
            default: begin
                state_next = S_IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            state <= S_IDLE;
        end else begin
            state <= state_next;
        end
    end

    // Victim and round-robin pointer
    wire [WAYS-1:0] round_robin_next = {round_robin[WAYS-2:0], round_robin[WAYS-1]};
    wire [WAYS-1:0] victim_way_rotated = {victim_way[WAYS-2:0], victim_way[WAYS-1]};
    wire [WAYS-1:0] victim_way_next = in_write ? round_robin_next : victim_way_rotated;

    reg [63:0] resident_entry;
    reg [63:0] alternate_entry;
    integer    index;

    always @(*) begin
        resident_entry = 64'd0;
        alternate_entry = 64'd0;
        for (index = 0; index < WAYS; index = index + 1) begin
            resident_entry = resident_entry | ({64{round_robin[index]}} & rd_data[64 * index +: 64]);
            alternate_entry = alternate_entry | ({64{victim_way[index]}} & rd_data[64 * index +: 64]);
        end
    end

    reg [31:0] victim_key;
    reg [30:0] victim_payload;

    always @(posedge clk) begin
        if (in_write) begin
            victim_key <= resident_entry[62:31];
            victim_payload <= resident_entry[30:0];
        end else if (in_disp_write) begin
            victim_key <= next_victim[62:31];
            victim_payload <= next_victim[30:0];
        end
        if (in_disp_hold) begin
            next_victim <= alternate_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            round_robin <= {{(WAYS-1){1'b0}}, 1'b1};
            victim_way <= {{(WAYS-1){1'b0}}, 1'b1};
            displacements <= 6'd0;
        end else begin
            if (victim_case) begin
                round_robin <= round_robin_next;
            end
            if (in_write || in_disp_write) begin
                victim_way <= victim_way_next;
            end
            if (in_write) begin
                displacements <= 6'd1;
            end else if (chain_continue) begin
                displacements <= displacements + 6'd1;
            end
        end
    end

    // Hash keys for the next cycle: the resident of the round-robin way goes
    // to its alternate way after every write cycle, whether or not it turns
    // out to be a victim, so the late write decision does not reach the key
    // registers. A continuing chain loads the next victim the same way.
    wire [WAYS-1:0] key_resident = {WAYS{in_write}} & round_robin_next;
    wire [WAYS-1:0] key_next_victim = {WAYS{chain_continue}} & victim_way_rotated;

    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_key
            wire [31:0] chain_key = key_next_victim[way] ? next_victim[62:31] : next_head_key;

            assign hash_key_next[32 * way +: 32] = key_resident[way] ? resident_entry[62:31] : chain_key;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            hash_key_stale <= 1'b0;
        end else begin
            hash_key_stale <= in_write;
        end
    end

    // Registered SRAM controls for the next cycle
    wire next_read = (state_next == S_READ);
    wire next_disp_read = (state_next == S_DISP_READ);

    always @(posedge clk) begin
        if (!rst_n) begin
            mem_ce_q <= {WAYS{1'b0}};
            mem_we_q <= {WAYS{1'b0}};
            hash_victim <= {WAYS{1'b0}};
        end else if (clear) begin
            mem_ce_q <= {WAYS{1'b0}};
            mem_we_q <= {WAYS{1'b0}};
            hash_victim <= {WAYS{1'b0}};
        end else if (sweeping) begin
            mem_ce_q <= {WAYS{1'b1}};
            mem_we_q <= {WAYS{1'b1}};
            hash_victim <= {WAYS{1'b0}};
        end else begin
            mem_ce_q <= ({WAYS{next_read}}) | ({WAYS{next_disp_read}} & victim_way_next) | ({WAYS{in_disp_hold}} & victim_way);
            mem_we_q <= {WAYS{in_disp_hold}} & victim_way;
            hash_victim <= {WAYS{next_disp_read}} & victim_way_next;
        end
    end

    // Held addresses: the sweep counter, else the hash outputs. A row's
    // addresses are kept through its read cycle, and a victim's address is
    // caught at the end of its read and kept for its write.
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_addr
            reg [7:0] addr_q;

            always @(posedge clk) begin
                if (sweeping) begin
                    addr_q <= sweep_addr;
                end else if (!in_read && !in_disp_hold) begin
                    addr_q <= hash_addr[8 * way +: 8];
                end
            end

            assign mem_addr[8 * way +: 8] = addr_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (clear) begin
            mem_wd_q <= 64'd0;
        end else if (in_read) begin
            mem_wd_q <= {1'b1, head_key, head_payload};
        end else if (in_disp_read) begin
            mem_wd_q <= {1'b1, victim_key, victim_payload};
        end
    end

    assign mem_ce = mem_ce_q | write_way;
    assign mem_we = mem_we_q | write_way;
    assign mem_wd = mem_wd_q;

    // Status
    always @(posedge clk) begin
        if (!rst_n) begin
            ins_dequeue <= 1'b0;
            ins_busy <= 1'b0;
            ins_displacement <= 1'b0;
            ins_stash <= 1'b0;
            ins_overflow <= 1'b0;
        end else begin
            ins_dequeue <= pop && !clear;
            ins_busy <= build_valid || !queue_empty || (state != S_IDLE) || sweeping || clear || (|mem_ce_q);
            ins_displacement <= in_disp_write;
            ins_stash <= stash_insert;
            ins_overflow <= chain_stash && stash_full;
        end
    end

endmodule
