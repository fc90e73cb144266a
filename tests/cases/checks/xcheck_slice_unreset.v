// Bad input for scripts/xcheck.py: a slice netlist stand-in whose result
// valid register has no reset and loads only when a probe arrives
module hj_slice (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        probe_valid,
    input  wire [31:0] probe_key,
    input  wire [31:0] probe_row,
    input  wire        build_valid,
    input  wire [31:0] build_key,
    input  wire [30:0] build_payload,
    input  wire [2:0]  cfg_phase,
    input  wire        cfg_clear,
    input  wire        cfg_seed_valid,
    input  wire [5:0]  cfg_seed_addr,
    input  wire [31:0] cfg_seed_data,
    input  wire        bist_start,
    input  wire [1:0]  scan_in,
    input  wire        scan_en,
    input  wire        test_mode,
    output reg         res_valid,
    output reg  [31:0] res_row,
    output wire [30:0] res_payload,
    output wire        res_hit,
    output wire        ins_dequeue,
    output wire        ins_busy,
    output wire        ins_displacement,
    output wire        ins_stash,
    output wire        ins_overflow,
    output reg         bist_done,
    output wire [4:0]  bist_fail,
    output wire [1:0]  scan_out
);

    always @(posedge clk_core) begin
        if (probe_valid) begin
            res_valid <= 1'b1;
            res_row <= probe_row;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_n)
            bist_done <= 1'b0;
        else if (bist_start)
            bist_done <= 1'b1;
    end

    assign res_payload = 31'd0;
    assign res_hit = 1'b0;
    assign ins_dequeue = 1'b0;
    assign ins_busy = 1'b0;
    assign ins_displacement = 1'b0;
    assign ins_stash = 1'b0;
    assign ins_overflow = 1'b0;
    assign bist_fail = 5'd0;
    assign scan_out = scan_in;

endmodule
