// Seed storage of all ways, one clock gate per 32-bit word
module hj_seed_regs #(
    parameter WAYS = 4
) (
    input  wire                  clk,
    input  wire                  scan_en,
    input  wire                  write,
    input  wire [5:0]            addr,
    input  wire [31:0]           data,
    output wire [WAYS*256-1:0]   seed
);

    genvar word;

    generate
        for (word = 0; word < WAYS * 8; word = word + 1) begin : g_word
            localparam [5:0] WORD_ADDR = word;

            wire       word_clk;
            reg [31:0] word_q;

            hj_clock_gate u_gate (
                .clk(clk),
                .enable(write && (addr == WORD_ADDR)),
                .test_enable(scan_en),
                .gated_clk(word_clk)
            );

            // No reset: seeds are undefined until written
            always @(posedge word_clk) begin
                word_q <= data;
            end

            assign seed[32 * word +: 32] = word_q;
        end
    endgenerate

endmodule
