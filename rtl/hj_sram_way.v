// One way's SRAM macro with its functional and BIST port mux
module hj_sram_way (
    input  wire        clk,
    input  wire        hash_select,
    input  wire [7:0]  hash_addr,
    input  wire        func_ce,
    input  wire        func_we,
    input  wire [7:0]  func_addr,
    input  wire [63:0] func_wd,
    input  wire        bist_select,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_wd,
    output wire [63:0] rd_data
);

    // Address selects come from flops, so the late hash address passes a
    // single AND-OR level on its way to the macro pins.
    wire use_hash = hash_select && !bist_select;
    wire use_held = !hash_select && !bist_select;

    wire [7:0] addr = ({8{use_hash}} & hash_addr) | ({8{use_held}} & func_addr) | ({8{bist_select}} & bist_addr);

    wire        ce = bist_select ? bist_ce : func_ce;
    wire        we = bist_select ? bist_we : func_we;
    wire [63:0] wd = bist_select ? bist_wd : func_wd;

    fakeram_256x64 u_sram (
        .rd_out(rd_data),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wd),
        .clk(clk),
        .ce_in(ce)
    );

endmodule
