// March C- for all ways of the slice in parallel: {w0; up(r0,w1); up(r1,w0);
// down(r0,w1); down(r1,w0); r0} with all-zeros and all-ones words, one
// operation per cycle. Operations leave through a register stage, and read
// data is compared in the cycle after the macro returns it, so each way
// gets a sticky fail flag. Done and the fail flags hold until the next start.
module hj_bist #(
    parameter WAYS = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire [WAYS*64-1:0] rd_data,
    output reg                mem_ce,
    output reg                mem_we,
    output reg  [7:0]         mem_addr,
    output wire [63:0]        mem_wd,
    output reg                done,
    output reg  [WAYS-1:0]    fail
);

    // Element sequencer
    reg       running;
    reg       generating;
    reg [2:0] element;
    reg [7:0] address;
    reg       second_op;

    wire two_ops = (element != 3'd0) && (element != 3'd5);
    wire going_down = (element == 3'd3) || (element == 3'd4);
    wire last_address = going_down ? (address == 8'd0) : (address == 8'd255);
    wire element_done = (!two_ops || second_op) && last_address;

    // The first operation of an element reads, except in the initial write
    // element. The second one always writes.
    wire op_read = !second_op && (element != 3'd0);
    wire op_bit = second_op ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));

    always @(posedge clk) begin
        if (!rst_n) begin
            generating <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            second_op <= 1'b0;
        end else if (start) begin
            generating <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            second_op <= 1'b0;
        end else if (generating) begin
            if (two_ops && !second_op) begin
                second_op <= 1'b1;
            end else begin
                second_op <= 1'b0;
                if (element_done) begin
                    element <= element + 3'd1;
                    address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                    if (element == 3'd5) begin
                        generating <= 1'b0;
                    end
                end else if (going_down) begin
                    address <= address - 8'd1;
                end else begin
                    address <= address + 8'd1;
                end
            end
        end
    end

    // Operation register
    reg op_bit_q;

    always @(posedge clk) begin
        if (!rst_n || start) begin
            mem_ce <= 1'b0;
            mem_we <= 1'b0;
        end else begin
            mem_ce <= generating;
            mem_we <= generating && !op_read;
        end
    end

    always @(posedge clk) begin
        mem_addr <= address;
        op_bit_q <= op_bit;
    end

    assign mem_wd = {64{op_bit_q}};

    // Read check, one cycle after the macro latched the read
    reg check_valid;
    reg check_bit;

    always @(posedge clk) begin
        if (!rst_n || start) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= mem_ce && !mem_we;
        end
    end

    always @(posedge clk) begin
        check_bit <= op_bit_q;
    end

    genvar way;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_check
            wire mismatch = |(rd_data[64 * way +: 64] ^ {64{check_bit}});

            always @(posedge clk) begin
                if (!rst_n || start) begin
                    fail[way] <= 1'b0;
                end else begin
                    fail[way] <= fail[way] || (check_valid && mismatch);
                end
            end
        end
    endgenerate

    // Done once the last check has been made
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            done <= 1'b0;
        end else if (running && !generating && !mem_ce && !check_valid) begin
            running <= 1'b0;
            done <= 1'b1;
        end
    end

endmodule
