// Behavioural model of the 256x64 single-port SRAM macro
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    // Stuck-at fault, chosen by plusargs
    reg          stuck_enable;
    reg          stuck_one_word;
    reg [7:0]    stuck_address;
    reg [63:0]   stuck_mask;
    reg [63:0]   stuck_level;
    reg [8*256-1:0] stuck_path;
    reg [8*256-1:0] own_path;
    integer      stuck_bit;
    integer      stuck_value;
    integer      stuck_word;
    integer      index;

    // A second stuck-at bit that heals at a given time, so that a later
    // BIST run finds this macro good again
    reg          second_enable;
    reg [63:0]   second_mask;
    reg [63:0]   second_level;
    reg [8*256-1:0] second_path;
    integer      second_bit;
    integer      second_value;
    integer      second_until_ns;

    // Names are compared as runs of whole alphanumeric tokens, so that
    // g_way[2], g_way_2 and the flattened g_way[2].u_way/u_sram agree while
    // slice 5 never matches slice 50. A lone u token is dropped on both
    // sides, because netlist simulation renames every instance that it keeps
    // with a u_ prefix (u_g_way[2].u_way.u_sram).
    function [8*256-1:0] canonical;
        input [8*256-1:0] text;
        reg [7:0] char;
        reg [7:0] next;
        reg       pending;
        integer   position;
        begin
            canonical = {8*256{1'b0}};
            pending = 1'b1;
            for (position = 255; position >= 0; position = position - 1) begin
                char = text[8*position +: 8];
                next = (position > 0) ? text[8*(position - 1) +: 8] : 8'h00;
                if (is_alphanumeric(char)) begin
                    if (!(pending && char == "u" && !is_alphanumeric(next))) begin
                        if (pending)
                            canonical = {canonical[8*255-1:0], 8'h2e};
                        canonical = {canonical[8*255-1:0], char};
                        pending = 1'b0;
                    end
                end else if (char != 8'h00) begin
                    pending = 1'b1;
                end
            end
            canonical = {canonical[8*255-1:0], 8'h2e};
        end
    endfunction

    function is_alphanumeric;
        input [7:0] char;
        is_alphanumeric = (char >= "0" && char <= "9") || (char >= "a" && char <= "z") || (char >= "A" && char <= "Z");
    endfunction

    function contains;
        input [8*256-1:0] haystack;
        input [8*256-1:0] needle;
        integer needle_length;
        integer haystack_length;
        integer start;
        integer position;
        reg     same;
        begin
            needle_length = 0;
            haystack_length = 0;
            for (position = 0; position < 256; position = position + 1) begin
                if (needle[8*position +: 8] != 8'h00)
                    needle_length = position + 1;
                if (haystack[8*position +: 8] != 8'h00)
                    haystack_length = position + 1;
            end
            contains = 1'b0;
            if (needle_length > 1) begin
                for (start = 0; start + needle_length <= haystack_length; start = start + 1) begin
                    same = 1'b1;
                    for (position = 0; position < needle_length; position = position + 1)
                        if (haystack[8*(start + position) +: 8] != needle[8*position +: 8])
                            same = 1'b0;
                    if (same)
                        contains = 1'b1;
                end
            end
        end
    endfunction

    initial begin
        for (index = 0; index < 256; index = index + 1)
            mem[index] = {64{1'bx}};
        rd_out = {64{1'bx}};

        stuck_enable = 1'b0;
        stuck_one_word = 1'b0;
        stuck_address = 8'd0;
        stuck_mask = 64'd0;
        stuck_level = 64'd0;
        stuck_path = {8*256{1'b0}};
        stuck_bit = 0;
        stuck_value = 0;
        stuck_word = -1;
        if ($value$plusargs("stuck_macro=%s", stuck_path)) begin
            if (!$value$plusargs("stuck_bit=%d", stuck_bit))
                stuck_bit = 0;
            if (!$value$plusargs("stuck_value=%d", stuck_value))
                stuck_value = 0;
            if (!$value$plusargs("stuck_word=%d", stuck_word))
                stuck_word = -1;
            $sformat(own_path, "%m");
            if (contains(canonical(own_path), canonical(stuck_path))) begin
                stuck_enable = 1'b1;
                stuck_mask = 64'd1 << stuck_bit;
                stuck_level = (stuck_value != 0) ? stuck_mask : 64'd0;
                if (stuck_word >= 256)
                    $error("fakeram_256x64: +stuck_word=%0d is not a word of the macro", stuck_word);
                if (stuck_word >= 0 && stuck_word < 256) begin
                    stuck_one_word = 1'b1;
                    stuck_address = stuck_word[7:0];
                    $display("fakeram_256x64: bit %0d of word %0d stuck at %0d in %m", stuck_bit, stuck_word,
                             stuck_value != 0);
                end else begin
                    $display("fakeram_256x64: bit %0d stuck at %0d in %m", stuck_bit, stuck_value != 0);
                end
            end
        end

        second_enable = 1'b0;
        second_mask = 64'd0;
        second_level = 64'd0;
        second_path = {8*256{1'b0}};
        second_bit = 0;
        second_value = 0;
        second_until_ns = 0;
        if ($value$plusargs("second_stuck_macro=%s", second_path)) begin
            if (!$value$plusargs("second_stuck_bit=%d", second_bit))
                second_bit = 0;
            if (!$value$plusargs("second_stuck_value=%d", second_value))
                second_value = 0;
            if (!$value$plusargs("second_stuck_until_ns=%d", second_until_ns))
                second_until_ns = 0;
            $sformat(own_path, "%m");
            if (contains(canonical(own_path), canonical(second_path))) begin
                second_enable = 1'b1;
                second_mask = 64'd1 << second_bit;
                second_level = (second_value != 0) ? second_mask : 64'd0;
                $display("fakeram_256x64: second fault, bit %0d stuck at %0d until %0d ns in %m", second_bit,
                         second_value != 0, second_until_ns);
            end
        end
    end

    // Faults at this access
    wire stuck_here = stuck_enable && (!stuck_one_word || addr_in == stuck_address);

    function [63:0] faulty;
        input [63:0] word;
        begin
            faulty = stuck_here ? ((word & ~stuck_mask) | stuck_level) : word;
            if (second_enable && $realtime < second_until_ns)
                faulty = (faulty & ~second_mask) | second_level;
        end
    endfunction

    // A read returns the old word; a write overwrites it. Unknown controls
    // with ce high corrupt the whole array, as the macro gives no guarantee then.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
                for (index = 0; index < 256; index = index + 1)
                    mem[index] <= {64{1'bx}};
                rd_out <= {64{1'bx}};
            end else begin
                rd_out <= faulty(mem[addr_in]);
                if (we_in)
                    mem[addr_in] <= faulty(wd_in);
            end
        end else if (ce_in === 1'b0) begin
            rd_out <= {64{1'bx}};
        end else begin
            for (index = 0; index < 256; index = index + 1)
                mem[index] <= {64{1'bx}};
            rd_out <= {64{1'bx}};
        end
    end

endmodule
