// Scan lockup latch, transparent while clk is low
module hj_lockup (
    input  wire clk,
    input  wire d,
    output wire q
);

    DLLx1_ASAP7_75t_R u_latch (
        .CLK(clk),
        .D(d),
        .Q(q)
    );

endmodule
