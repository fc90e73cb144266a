// H3 hash of one way: each address bit is the parity of the key bits
// selected by one column of the way's 32 x 8 seed matrix.
module hj_h3_hash (
    input  wire [31:0]  key,
    input  wire [255:0] seed,
    output wire [7:0]   addr
);

    genvar bit_index;
    genvar row;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            wire [31:0] column;

            for (row = 0; row < 32; row = row + 1) begin : g_row
                assign column[row] = seed[8 * row + bit_index];
            end

            // Reduction XOR maps to a balanced five-level tree
            assign addr[bit_index] = ^(key & column);
        end
    endgenerate

endmodule
