// Probe result stage. The key is held one cycle beside the SRAM read, each
// way's read data is compared with it, and the way hits are merged with the
// registered stash result. At most one source matches, so the payload is a
// flat AND-OR. The per-way compare also serves the insert write cycle,
// when the held key is the row being inserted.
module hj_hit_merge #(
    parameter WAYS = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               in_valid,
    input  wire [31:0]        in_key,
    input  wire [31:0]        in_row,
    input  wire               stash_hit,
    input  wire [30:0]        stash_payload,
    input  wire [WAYS*64-1:0] rd_data,
    output wire [WAYS-1:0]    way_match,
    output reg                out_valid,
    output reg  [31:0]        out_row,
    output reg                out_hit,
    output reg  [30:0]        out_payload
);

    reg        probe_valid_q;
    reg [31:0] key_q;
    reg [31:0] row_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            probe_valid_q <= 1'b0;
        end else begin
            probe_valid_q <= in_valid;
        end
    end

    always @(posedge clk) begin
        key_q <= in_key;
        row_q <= in_row;
    end

    // Per-way compare
    wire [WAYS-1:0] way_select;

    genvar way;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_way
            wire        entry_valid = rd_data[64 * way + 63];
            wire [31:0] entry_key = rd_data[64 * way + 31 +: 32];

            assign way_match[way] = entry_valid && (entry_key == key_q);
            assign way_select[way] = way_match[way] && probe_valid_q;
        end
    endgenerate

    // Merge with the stash
    reg [30:0] payload_next;
    integer    index;

    always @(*) begin
        payload_next = {31{stash_hit && probe_valid_q}} & stash_payload;
        for (index = 0; index < WAYS; index = index + 1) begin
            payload_next = payload_next | ({31{way_select[index]}} & rd_data[64 * index +: 31]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_hit <= 1'b0;
        end else begin
            out_valid <= probe_valid_q;
            out_hit <= probe_valid_q && (stash_hit || (|way_match));
        end
    end

    always @(posedge clk) begin
        out_row <= row_q;
        out_payload <= payload_next;
    end

endmodule
