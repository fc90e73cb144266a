// Eight-entry stash for keys that found no place in the ways. Every cycle
// it compares one key against all entries and registers the match, so a
// probe and the insert read cycle see the same result. The insert port
// either fills the lowest free entry or rewrites the payload of the entry
// that matched in the previous cycle.
module hj_stash (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire [31:0] cmp_key,
    output reg         hit,
    output reg  [30:0] payload,
    input  wire        insert,
    input  wire        update,
    input  wire [31:0] write_key,
    input  wire [30:0] write_payload,
    output wire        full
);

    reg  [7:0] entry_valid;
    reg  [7:0] match;
    wire [7:0] free_first;
    wire [7:0] match_next;
    wire [7:0] entry_write;

    wire [30:0] entry_payload [0:7];

    // Lowest free entry
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_free
            if (entry == 0) begin : g_first
                assign free_first[entry] = !entry_valid[entry];
            end else begin : g_rest
                assign free_first[entry] = !entry_valid[entry] && (&entry_valid[entry-1:0]);
            end
        end
    endgenerate

    assign full = &entry_valid;

    // Entry storage
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire        entry_clk;
            reg  [31:0] key_q;
            reg  [30:0] payload_q;

            // An update rewrites the key too. It equals the stored key,
            // because the entry matched it.
            assign entry_write[entry] = (insert && free_first[entry]) || (update && match[entry]);

            hj_clock_gate u_gate (
                .clk(clk),
                .enable(entry_write[entry]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                key_q <= write_key;
                payload_q <= write_payload;
            end

            always @(posedge clk) begin
                if (!rst_n || clear) begin
                    entry_valid[entry] <= 1'b0;
                end else if (insert && free_first[entry]) begin
                    entry_valid[entry] <= 1'b1;
                end
            end

            assign entry_payload[entry] = payload_q;
            assign match_next[entry] = entry_valid[entry] && (key_q == cmp_key);
        end
    endgenerate

    // Compare port
    reg [30:0] payload_next;
    integer    index;

    always @(*) begin
        payload_next = 31'd0;
        for (index = 0; index < 8; index = index + 1) begin
            payload_next = payload_next | ({31{match_next[index]}} & entry_payload[index]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hit <= 1'b0;
            match <= 8'd0;
        end else begin
            hit <= |match_next;
            match <= match_next;
        end
    end

    always @(posedge clk) begin
        payload <= payload_next;
    end

endmodule
