// Bad input for scripts/bist_netlist_sim.py: an SRAM model whose writes OR
// into the array, so a 1 can never be written back to 0
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];
    integer index;

    initial begin
        for (index = 0; index < 256; index = index + 1)
            mem[index] = 64'd0;
    end

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= mem[addr_in] | wd_in;
        end
    end

endmodule
