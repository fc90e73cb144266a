// Self-checking top-level testbench of hj_top; +test=NAME selects the run
`timescale 1ns/1ps

module hj_tb;

    localparam int LANES = 8;
    localparam int WAYS = 5;
    localparam int SEED_WORDS = 8 * WAYS;
    localparam int LATENCY = 6;
    localparam int CREDITS = 8;
    localparam int STATUS_BITS = 2 + 8 * WAYS;

    localparam int PHASE_IDLE = 0;
    localparam int PHASE_CLEAR = 1;
    localparam int PHASE_BUILD = 2;
    localparam int PHASE_PROBE = 3;
    localparam int PHASE_BIST = 4;

    localparam bit [11:0] REG_ID = 12'h000;
    localparam bit [11:0] REG_CONFIG = 12'h004;
    localparam bit [11:0] REG_PHASE_REQ = 12'h008;
    localparam bit [11:0] REG_PHASE_STATUS = 12'h00C;
    localparam bit [11:0] REG_SNAPSHOT = 12'h010;
    localparam bit [11:0] REG_PROBES_LO = 12'h020;
    localparam bit [11:0] REG_PROBES_HI = 12'h024;
    localparam bit [11:0] REG_HITS_LO = 12'h028;
    localparam bit [11:0] REG_HITS_HI = 12'h02C;
    localparam bit [11:0] REG_BUILDS = 12'h030;
    localparam bit [11:0] REG_DISPLACEMENTS = 12'h034;
    localparam bit [11:0] REG_STASHED = 12'h038;
    localparam bit [11:0] REG_OVERFLOWS = 12'h03C;
    localparam bit [11:0] REG_PHASE_ERRORS = 12'h040;
    localparam bit [11:0] REG_SEED = 12'h100;

    localparam bit [31:0] ID_VALUE = 32'h484A_0100;
    localparam bit [31:0] CONFIG_VALUE = 32'h0020_0858;
    localparam bit [31:0] IDCODE_VALUE = 32'h1484_A001;

    localparam bit [3:0] IR_IDCODE = 4'b0001;
    localparam bit [3:0] IR_BIST = 4'b1000;
    localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
    localparam bit [3:0] IR_BYPASS = 4'b1111;

    // PHASE_STATUS fields
    localparam int ST_PENDING = 4;
    localparam int ST_CORE_RESET = 5;
    localparam int ST_VALID = 6;
    localparam int ST_SNAP_PENDING = 7;
    localparam int ST_OVERFLOW = 8;
    localparam int ST_MISMATCH = 9;

    // Clocks and resets
    real  core_period_ns;
    logic clk_core;
    logic hclk;
    logic tck;
    bit   tck_running;
    logic rst_core_n;
    logic hresetn;
    logic trst_n;

    // West and east pins
    logic        ing_valid   [LANES];
    wire         ing_ready   [LANES];
    logic [31:0] ing_key     [LANES];
    logic [31:0] ing_row     [LANES];
    logic        ing_phase   [LANES];
    wire         egr_valid   [LANES];
    wire  [31:0] egr_row     [LANES];
    wire  [30:0] egr_payload [LANES];
    wire         egr_hit     [LANES];

    // South pins
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    wire         hready;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;
    logic        tms;
    logic        tdi;
    wire         tdo;
    wire         tdo_en;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;
    logic        scan_en;
    logic        test_mode;

    // One slave on the bus
    assign hready = hreadyout;

    hj_top dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .ing0_valid(ing_valid[0]),
        .ing0_ready(ing_ready[0]),
        .ing0_key(ing_key[0]),
        .ing0_row(ing_row[0]),
        .ing0_phase(ing_phase[0]),
        .ing1_valid(ing_valid[1]),
        .ing1_ready(ing_ready[1]),
        .ing1_key(ing_key[1]),
        .ing1_row(ing_row[1]),
        .ing1_phase(ing_phase[1]),
        .ing2_valid(ing_valid[2]),
        .ing2_ready(ing_ready[2]),
        .ing2_key(ing_key[2]),
        .ing2_row(ing_row[2]),
        .ing2_phase(ing_phase[2]),
        .ing3_valid(ing_valid[3]),
        .ing3_ready(ing_ready[3]),
        .ing3_key(ing_key[3]),
        .ing3_row(ing_row[3]),
        .ing3_phase(ing_phase[3]),
        .ing4_valid(ing_valid[4]),
        .ing4_ready(ing_ready[4]),
        .ing4_key(ing_key[4]),
        .ing4_row(ing_row[4]),
        .ing4_phase(ing_phase[4]),
        .ing5_valid(ing_valid[5]),
        .ing5_ready(ing_ready[5]),
        .ing5_key(ing_key[5]),
        .ing5_row(ing_row[5]),
        .ing5_phase(ing_phase[5]),
        .ing6_valid(ing_valid[6]),
        .ing6_ready(ing_ready[6]),
        .ing6_key(ing_key[6]),
        .ing6_row(ing_row[6]),
        .ing6_phase(ing_phase[6]),
        .ing7_valid(ing_valid[7]),
        .ing7_ready(ing_ready[7]),
        .ing7_key(ing_key[7]),
        .ing7_row(ing_row[7]),
        .ing7_phase(ing_phase[7]),
        .egr0_valid(egr_valid[0]),
        .egr0_row(egr_row[0]),
        .egr0_payload(egr_payload[0]),
        .egr0_hit(egr_hit[0]),
        .egr1_valid(egr_valid[1]),
        .egr1_row(egr_row[1]),
        .egr1_payload(egr_payload[1]),
        .egr1_hit(egr_hit[1]),
        .egr2_valid(egr_valid[2]),
        .egr2_row(egr_row[2]),
        .egr2_payload(egr_payload[2]),
        .egr2_hit(egr_hit[2]),
        .egr3_valid(egr_valid[3]),
        .egr3_row(egr_row[3]),
        .egr3_payload(egr_payload[3]),
        .egr3_hit(egr_hit[3]),
        .egr4_valid(egr_valid[4]),
        .egr4_row(egr_row[4]),
        .egr4_payload(egr_payload[4]),
        .egr4_hit(egr_hit[4]),
        .egr5_valid(egr_valid[5]),
        .egr5_row(egr_row[5]),
        .egr5_payload(egr_payload[5]),
        .egr5_hit(egr_hit[5]),
        .egr6_valid(egr_valid[6]),
        .egr6_row(egr_row[6]),
        .egr6_payload(egr_payload[6]),
        .egr6_hit(egr_hit[6]),
        .egr7_valid(egr_valid[7]),
        .egr7_row(egr_row[7]),
        .egr7_payload(egr_payload[7]),
        .egr7_hit(egr_hit[7]),
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .tck(tck),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .tdo_en(tdo_en),
        .trst_n(trst_n),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    // Table model, the same policy as model/hj_model.py. Needed where the
    // rows that reach the table depend on run-time timing.
    class TableModel;
        bit [7:0]    seed [WAYS][32];
        bit          way_valid [WAYS][256];
        bit [31:0]   way_key [WAYS][256];
        bit [30:0]   way_payload [WAYS][256];
        bit          stash_valid [8];
        bit [31:0]   stash_key [8];
        bit [30:0]   stash_payload [8];
        int          pointer;
        bit          overflow_flag;
        int unsigned displacements;
        int unsigned stashed;
        int unsigned overflows;
        bit [31:0]   keys [$];

        function bit [7:0] hash(int way, bit [31:0] key);
            bit [7:0] value;
            value = 8'h00;
            for (int index = 0; index < 32; index++)
                if (key[index])
                    value ^= seed[way][index];
            return value;
        endfunction

        function void load_seeds(bit [31:0] words [SEED_WORDS]);
            for (int way = 0; way < WAYS; way++)
                for (int m = 0; m < 8; m++)
                    for (int b = 0; b < 4; b++)
                        seed[way][4 * m + b] = words[8 * way + m][8 * b +: 8];
        endfunction

        function void clear();
            for (int way = 0; way < WAYS; way++)
                for (int address = 0; address < 256; address++)
                    way_valid[way][address] = 1'b0;
            for (int index = 0; index < 8; index++)
                stash_valid[index] = 1'b0;
            pointer = 0;
            overflow_flag = 1'b0;
            keys.delete();
        endfunction

        function void reset_counters();
            displacements = 0;
            stashed = 0;
            overflows = 0;
        endfunction

        function void copy_from(TableModel other);
            seed = other.seed;
            way_valid = other.way_valid;
            way_key = other.way_key;
            way_payload = other.way_payload;
            stash_valid = other.stash_valid;
            stash_key = other.stash_key;
            stash_payload = other.stash_payload;
            pointer = other.pointer;
            overflow_flag = other.overflow_flag;
            displacements = other.displacements;
            stashed = other.stashed;
            overflows = other.overflows;
            keys = other.keys;
        endfunction

        // Returns the number of displacements
        function int insert(bit [31:0] key, bit [30:0] payload);
            bit [7:0]  address [WAYS];
            int        way;
            int        count;
            bit [31:0] victim_key;
            bit [30:0] victim_payload;
            bit [7:0]  slot;
            bit        resident_valid;
            bit [31:0] resident_key;
            bit [30:0] resident_payload;

            for (int w = 0; w < WAYS; w++)
                address[w] = hash(w, key);

            for (int w = 0; w < WAYS; w++)
                if (way_valid[w][address[w]] && way_key[w][address[w]] == key) begin
                    way_payload[w][address[w]] = payload;
                    return 0;
                end

            for (int index = 0; index < 8; index++)
                if (stash_valid[index] && stash_key[index] == key) begin
                    stash_payload[index] = payload;
                    return 0;
                end

            keys.push_back(key);
            for (int w = 0; w < WAYS; w++)
                if (!way_valid[w][address[w]]) begin
                    way_valid[w][address[w]] = 1'b1;
                    way_key[w][address[w]] = key;
                    way_payload[w][address[w]] = payload;
                    return 0;
                end

            way = pointer;
            victim_key = way_key[way][address[way]];
            victim_payload = way_payload[way][address[way]];
            way_key[way][address[way]] = key;
            way_payload[way][address[way]] = payload;
            pointer = (way + 1) % WAYS;
            count = 0;
            forever begin
                way = (way + 1) % WAYS;
                slot = hash(way, victim_key);
                resident_valid = way_valid[way][slot];
                resident_key = way_key[way][slot];
                resident_payload = way_payload[way][slot];
                way_valid[way][slot] = 1'b1;
                way_key[way][slot] = victim_key;
                way_payload[way][slot] = victim_payload;
                count++;
                displacements++;
                if (!resident_valid)
                    return count;
                victim_key = resident_key;
                victim_payload = resident_payload;
                if (count == 32) begin
                    for (int index = 0; index < 8; index++)
                        if (!stash_valid[index]) begin
                            stash_valid[index] = 1'b1;
                            stash_key[index] = victim_key;
                            stash_payload[index] = victim_payload;
                            stashed++;
                            return count;
                        end
                    overflows++;
                    overflow_flag = 1'b1;
                    return count;
                end
            end
        endfunction

        function void probe(bit [31:0] key, output bit hit, output bit [30:0] payload);
            probe_stuck(key, -1, 8'd0, 64'd0, 64'd0, hit, payload);
        endfunction

        // Probe of a slice in which one word of one way reads with a stuck bit
        function void probe_stuck(bit [31:0] key, int stuck_way, bit [7:0] stuck_slot, bit [63:0] stuck_mask,
                                  bit [63:0] stuck_level, output bit hit, output bit [30:0] payload);
            bit [7:0]  slot;
            bit [63:0] word;
            hit = 1'b0;
            payload = 31'd0;
            for (int w = 0; w < WAYS; w++) begin
                slot = hash(w, key);
                word = {way_valid[w][slot], way_key[w][slot], way_payload[w][slot]};
                if (w == stuck_way && slot == stuck_slot)
                    word = (word & ~stuck_mask) | stuck_level;
                if (word[63] && word[62:31] == key) begin
                    hit = 1'b1;
                    payload = word[30:0];
                    return;
                end
            end
            for (int index = 0; index < 8; index++)
                if (stash_valid[index] && stash_key[index] == key) begin
                    hit = 1'b1;
                    payload = stash_payload[index];
                    return;
                end
        endfunction

        function bit [31:0] pick_key();
            if (keys.size() == 0)
                return $urandom;
            return keys[$urandom_range(keys.size() - 1)];
        endfunction
    endclass

    TableModel model;
    TableModel alt_model;
    bit        use_alt;
    bit        all_match_model;
    bit        all_match_alt;

    // Lane whose slice has a word fault that the expected results follow
    int        stuck_lane = -1;
    int        stuck_way;
    bit [7:0]  stuck_slot;
    bit [63:0] stuck_mask;
    bit [63:0] stuck_level;

    // Seeds as software last wrote them, and the core's shadow
    bit [31:0] seed_regs [SEED_WORDS];
    bit [31:0] seed_shadow [SEED_WORDS];
    bit        shadow_known;

    // Reporting
    string test_name;
    int    errors;
    int    max_errors;
    bit    run_done;

    function automatic void finish_run();
        if (run_done)
            return;
        run_done = 1'b1;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
    endfunction

    function automatic void fail(string message);
        if (run_done)
            return;
        errors++;
        $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
        if (errors >= max_errors)
            finish_run();
    endfunction

    function automatic void note(string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    // Clocks, unrelated, with non-harmonic start offsets
    initial begin
        core_period_ns = 0.9433;
        if ($value$plusargs("period_ns=%f", core_period_ns))
            ;
        clk_core = 1'b0;
        #0.37;
        forever begin
            clk_core = 1'b1;
            #(core_period_ns / 2.0);
            clk_core = 1'b0;
            #(core_period_ns / 2.0);
        end
    end

    logic hclk_free;
    logic tck_free;

    // hclk edges in ps, also used to count edges from a core reset pin edge
    localparam longint HCLK_FIRST_PS = 710;
    localparam longint HCLK_PERIOD_PS = 2000;

    initial begin
        hclk_free = 1'b0;
        #(HCLK_FIRST_PS / 1000.0);
        forever begin
            hclk_free = 1'b1;
            #(HCLK_PERIOD_PS / 2000.0);
            hclk_free = 1'b0;
            #(HCLK_PERIOD_PS / 2000.0);
        end
    end

    localparam real TCK_PERIOD_NS = 20.0;

    initial begin
        tck_free = 1'b0;
        #3.3;
        forever begin
            if (tck_running) begin
                tck_free = 1'b1;
                #(TCK_PERIOD_NS / 2.0);
                tck_free = 1'b0;
                #(TCK_PERIOD_NS / 2.0);
            end else begin
                #1.3;
            end
        end
    end

    // A scan load runs every domain on one shift clock, as a tester does.
    // The bench shifts at the clk_core period, because zero-delay simulation
    // gives the same result as 100 MHz.
    bit shift_clocks;

    assign hclk = shift_clocks ? clk_core : hclk_free;
    assign tck = shift_clocks ? clk_core : tck_free;

    int unsigned core_cycle;
    int unsigned hclk_cycle;

    always @(posedge hclk)
        hclk_cycle++;

    // The core reset as the AHB side must show it (Interface specification,
    // section Resets). CORE_RESET reads 1 for transfers whose address phase
    // ends from the third hclk edge after rst_core_n falls through the
    // fourth edge after it rises. Either bound may be one edge later where
    // the pin edge comes within CORE_RESET_NEAR_PS of an hclk edge, and an
    // hclk edge at the very time of the pin edge counts as before it. The
    // two latest resets are kept, so a transfer that ends just after a new
    // fall is still held to the window of the one before.
    localparam longint CORE_RESET_NEAR_PS = 50;
    localparam int     EITHER = 2;

    // Every run holds rst_core_n low from time 0
    longint core_reset_fall_ps [2] = '{0, -1};
    longint core_reset_rise_ps [2] = '{-1, -1};

    // The simulator (5.046) takes $realtime in a product as whole ns, so it
    // is read into a variable first
    function automatic longint now_ps();
        realtime now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // Rising hclk edges at or before a time
    function automatic longint hclk_edges_by(longint time_ps);
        if (time_ps < HCLK_FIRST_PS)
            return 0;
        return (time_ps - HCLK_FIRST_PS) / HCLK_PERIOD_PS + 1;
    endfunction

    function automatic bit near_hclk_edge(longint time_ps);
        longint phase;
        phase = (time_ps + HCLK_PERIOD_PS - HCLK_FIRST_PS) % HCLK_PERIOD_PS;
        return phase < CORE_RESET_NEAR_PS || HCLK_PERIOD_PS - phase < CORE_RESET_NEAR_PS;
    endfunction

    // A fall before the latest reset has risen belongs to that reset. This
    // is the falling edge at time 0 when rst_core_n starts at 1, which would
    // otherwise leave a reset behind that never rises.
    always @(negedge rst_core_n) begin
        if (core_reset_rise_ps[0] >= 0) begin
            core_reset_fall_ps[1] = core_reset_fall_ps[0];
            core_reset_rise_ps[1] = core_reset_rise_ps[0];
            core_reset_fall_ps[0] = now_ps();
            core_reset_rise_ps[0] = -1;
        end
    end

    always @(posedge rst_core_n)
        core_reset_rise_ps[0] = now_ps();

    // CORE_RESET at one hclk edge for one reset: 0, 1 or EITHER
    function automatic int window_value(longint hclk_edge, longint fall_ps, longint rise_ps);
        longint after_fall;
        longint after_rise;
        int     opened;
        if (fall_ps < 0)
            return 0;
        after_fall = hclk_edge - hclk_edges_by(fall_ps);
        if (after_fall < 3)
            return 0;
        opened = (after_fall == 3 && near_hclk_edge(fall_ps)) ? EITHER : 1;
        if (rise_ps < 0)
            return opened;
        after_rise = hclk_edge - hclk_edges_by(rise_ps);
        if (after_rise <= 4)
            return opened;
        if (after_rise == 5 && near_hclk_edge(rise_ps))
            return EITHER;
        return 0;
    endfunction

    function automatic int core_reset_expected(longint hclk_edge);
        int latest;
        int earlier;
        latest = window_value(hclk_edge, core_reset_fall_ps[0], core_reset_rise_ps[0]);
        earlier = window_value(hclk_edge, core_reset_fall_ps[1], core_reset_rise_ps[1]);
        if (latest == 1 || earlier == 1)
            return 1;
        if (latest == EITHER || earlier == EITHER)
            return EITHER;
        return 0;
    endfunction

    function automatic bit core_reset_over(longint hclk_edge);
        return core_reset_rise_ps[0] >= 0 && hclk_edge - hclk_edges_by(core_reset_rise_ps[0]) > 5;
    endfunction

    function automatic string edge_from_reset(longint hclk_edge);
        string text;
        text = $sformatf("hclk edge %0d after rst_core_n fell", hclk_edge - hclk_edges_by(core_reset_fall_ps[0]));
        if (core_reset_rise_ps[0] >= 0)
            text = {text, $sformatf(", %0d after it rose", hclk_edge - hclk_edges_by(core_reset_rise_ps[0]))};
        return text;
    endfunction

    // Every PHASE_STATUS read against the window. While CORE_RESET reads 1,
    // PHASE, STATUS_VALID, OVERFLOW and MISMATCH read 0 (Interface
    // specification, section Resets).
    function automatic void check_status_read(bit [31:0] value, longint hclk_edge, string what);
        int expected;
        expected = core_reset_expected(hclk_edge);
        if (expected != EITHER && value[ST_CORE_RESET] != expected[0])
            fail($sformatf("%s: PHASE_STATUS %h at the %s, CORE_RESET must read %0d",
                           what, value, edge_from_reset(hclk_edge), expected));
        if (value[ST_CORE_RESET] && (value[2:0] != 3'd0 || value[ST_VALID] || value[ST_OVERFLOW] || value[ST_MISMATCH]))
            fail($sformatf("%s: PHASE_STATUS %h shows a phase or a flag with CORE_RESET", what, value));
    endfunction

    function automatic bit core_side_register(bit [11:0] addr);
        return addr == REG_PHASE_REQ || addr == REG_SNAPSHOT || (addr >= REG_SEED && addr < REG_SEED + 12'(4 * SEED_WORDS));
    endfunction

    // Stimulus and expected values from tests/cases
    bit [95:0] case_build [0:1023];
    bit [63:0] case_probe [0:2047];
    bit [31:0] case_seeds [0:SEED_WORDS-1];
    bit [31:0] case_summary [0:9];
    int        case_rows;
    int        case_probes;

    task automatic load_case(string name);
        for (int index = 0; index < 10; index++)
            case_summary[index] = 32'd0;
        $readmemh({"tests/cases/", name, "_seeds.hex"}, case_seeds);
        $readmemh({"tests/cases/", name, "_build.hex"}, case_build);
        $readmemh({"tests/cases/", name, "_probe.hex"}, case_probe);
        $readmemh({"tests/cases/", name, "_summary.hex"}, case_summary);
        case_rows = case_summary[0];
        case_probes = case_summary[1];
        if (case_rows == 0 || case_probes == 0)
            fail($sformatf("case %s could not be read from tests/cases", name));
    endtask

    // Lane sources
    localparam int SOURCE_OFF = 0;
    localparam int SOURCE_CASE_PROBE = 1;
    localparam int SOURCE_CASE_BUILD = 2;
    localparam int SOURCE_RANDOM = 3;
    localparam int SOURCE_SAME = 4;
    localparam int SOURCE_HITS = 5;
    localparam int SOURCE_WRONG = 6;
    localparam int SOURCE_BUILD = 7;
    localparam int SOURCE_LIST = 8;

    int        source [LANES];
    int        random_valid_pct;
    int        random_build_pct [LANES];
    int        probe_cursor [LANES];
    int        build_cursor;
    bit [31:0] same_key;
    bit [31:0] extra_keys [$];

    // Directed rows, {phase, key, row} each
    bit [64:0] lane_list [LANES][$];

    bit        row_live [LANES];
    bit        row_taken [LANES];
    bit [31:0] row_key [LANES];
    bit [31:0] row_id [LANES];
    bit        row_phase [LANES];
    bit        row_from_case [LANES];
    bit        row_case_hit [LANES];
    bit [30:0] row_case_payload [LANES];
    int        row_case_count [LANES];
    bit        row_waited [LANES];

    // Expected results, one ring per lane
    localparam int RING = 32;
    int unsigned ring_cycle [LANES][RING];
    bit [31:0]   ring_row [LANES][RING];
    bit          ring_hit [LANES][RING];
    bit [30:0]   ring_payload [LANES][RING];
    bit          ring_alt_hit [LANES][RING];
    bit [30:0]   ring_alt_payload [LANES][RING];
    int          ring_head [LANES];
    bit          ring_optional [LANES];
    int          ring_count [LANES];

    // Port rules and bench counts
    bit          checks_on;
    bit          allow_build;
    bit          allow_probe;
    bit          probe_steady;
    int          phase_now;
    int unsigned count_probes;
    int unsigned count_hits;
    int unsigned count_builds;
    int unsigned count_phase_errors;
    int          measured_latency;
    bit [7:0]    ready_vector;
    bit [7:0]    ready_sampled;
    bit          ready_low_seen;
    int unsigned first_probe_ready_cycle;
    int unsigned first_build_ready_cycle;

    // Build log for the credit figure
    int unsigned build_log_cycle [4096];
    bit          build_log_waited [4096];
    int          build_log_count [4096];
    int          build_log_size;

    // Rate window of the workload
    bit          rate_window;
    int unsigned rate_accepted;
    int unsigned rate_results;
    int unsigned rate_first_accept;
    int unsigned rate_last_accept;
    int unsigned rate_first_result;
    int unsigned rate_last_result;
    realtime     rate_first_result_ns;
    realtime     rate_last_accept_ns;

    // Counter history for snapshot consistency
    bit          history_on;
    int unsigned history_start;
    int unsigned history_probes [8192];
    int unsigned history_hits [8192];

    // Core reset requests from the tests, carried out by the lane process
    int          core_reset_left;
    int unsigned core_reset_release_cycle;

    function automatic void clear_rings();
        for (int lane = 0; lane < LANES; lane++) begin
            ring_head[lane] = 0;
            ring_count[lane] = 0;
            ring_optional[lane] = 1'b0;
        end
    endfunction

    // Results already in the pipeline when a core reset starts may still come
    // out while the reset travels to the slices; each must then be the right
    // one, and none is required.
    function automatic void on_core_reset();
        for (int lane = 0; lane < LANES; lane++)
            ring_optional[lane] = (ring_count[lane] != 0);
        model.clear();
        model.reset_counters();
        model.load_seeds(seed_shadow);
        use_alt = 1'b0;
        count_probes = 0;
        count_hits = 0;
        count_builds = 0;
        count_phase_errors = 0;
        allow_build = 1'b0;
        allow_probe = 1'b0;
        probe_steady = 1'b0;
        phase_now = PHASE_CLEAR;
        build_log_size = 0;
        rate_window = 1'b0;
    endfunction

    function automatic bit [31:0] new_row_id(int lane);
        return $urandom;
    endfunction

    function automatic void next_row(int lane);
        bit [63:0] vector;
        bit [95:0] build_vector;
        row_live[lane] = 1'b0;
        row_from_case[lane] = 1'b0;
        row_waited[lane] = 1'b0;
        row_taken[lane] = 1'b0;
        case (source[lane])
            SOURCE_CASE_PROBE: begin
                vector = case_probe[probe_cursor[lane] % case_probes];
                probe_cursor[lane]++;
                row_live[lane] = 1'b1;
                row_key[lane] = vector[31:0];
                row_id[lane] = new_row_id(lane);
                row_phase[lane] = 1'b0;
                row_from_case[lane] = 1'b1;
                row_case_hit[lane] = vector[63];
                row_case_payload[lane] = vector[62:32];
            end
            SOURCE_CASE_BUILD: begin
                if (build_cursor < case_rows) begin
                    build_vector = case_build[build_cursor];
                    build_cursor++;
                    row_live[lane] = 1'b1;
                    row_key[lane] = build_vector[63:32];
                    row_id[lane] = build_vector[31:0];
                    row_phase[lane] = 1'b1;
                    row_from_case[lane] = 1'b1;
                    row_case_count[lane] = int'(build_vector[95:80]);
                end
            end
            SOURCE_RANDOM: begin
                if ($urandom_range(99) < random_valid_pct) begin
                    row_live[lane] = 1'b1;
                    row_id[lane] = new_row_id(lane);
                    if ($urandom_range(99) < random_build_pct[lane]) begin
                        row_phase[lane] = 1'b1;
                        row_key[lane] = ($urandom_range(9) == 0) ? model.pick_key() : $urandom;
                    end else begin
                        row_phase[lane] = 1'b0;
                        row_key[lane] = ($urandom_range(99) < 60) ? model.pick_key() : $urandom;
                    end
                end
            end
            SOURCE_BUILD: begin
                row_live[lane] = 1'b1;
                row_id[lane] = new_row_id(lane);
                row_phase[lane] = 1'b1;
                row_key[lane] = $urandom;
            end
            SOURCE_SAME: begin
                row_live[lane] = 1'b1;
                row_id[lane] = new_row_id(lane);
                row_phase[lane] = 1'b0;
                row_key[lane] = same_key;
            end
            SOURCE_HITS: begin
                row_live[lane] = 1'b1;
                row_id[lane] = new_row_id(lane);
                row_phase[lane] = 1'b0;
                row_key[lane] = model.pick_key();
            end
            SOURCE_WRONG: begin
                row_live[lane] = 1'b1;
                row_id[lane] = new_row_id(lane);
                row_phase[lane] = 1'b0;
                row_key[lane] = $urandom;
            end
            SOURCE_LIST: begin
                if (lane_list[lane].size() != 0) begin
                    {row_phase[lane], row_key[lane], row_id[lane]} = lane_list[lane].pop_front();
                    row_live[lane] = 1'b1;
                end
            end
            default: ;
        endcase
    endfunction

    function automatic void push_expected(int lane, bit hit, bit [30:0] payload, bit alt_hit, bit [30:0] alt_payload);
        int slot;
        if (ring_count[lane] == RING) begin
            fail($sformatf("lane %0d: more than %0d results outstanding", lane, RING));
            return;
        end
        slot = (ring_head[lane] + ring_count[lane]) % RING;
        ring_cycle[lane][slot] = core_cycle;
        ring_row[lane][slot] = row_id[lane];
        ring_hit[lane][slot] = hit;
        ring_payload[lane][slot] = hit ? payload : 31'd0;
        ring_alt_hit[lane][slot] = alt_hit;
        ring_alt_payload[lane][slot] = alt_hit ? alt_payload : 31'd0;
        ring_count[lane]++;
    endfunction

    function automatic void accept_row(int lane, bit probe_phase);
        bit        hit;
        bit [30:0] payload;
        bit        alt_hit;
        bit [30:0] alt_payload;
        int        count;

        if (row_phase[lane] && !probe_phase) begin
            count = model.insert(row_key[lane], row_id[lane][30:0]);
            if (use_alt)
                void'(alt_model.insert(row_key[lane], row_id[lane][30:0]));
            if (row_from_case[lane] && count != row_case_count[lane])
                fail($sformatf("bench model gives %0d displacements for key %h, the case file %0d",
                               count, row_key[lane], row_case_count[lane]));
            count_builds++;
            if (build_log_size < 4096) begin
                build_log_cycle[build_log_size] = core_cycle;
                build_log_waited[build_log_size] = row_waited[lane];
                build_log_count[build_log_size] = count;
                build_log_size++;
            end
        end else if (!row_phase[lane] && probe_phase) begin
            model.probe(row_key[lane], hit, payload);
            if (row_from_case[lane] && (hit != row_case_hit[lane] || (hit && payload != row_case_payload[lane])))
                fail($sformatf("bench model gives hit %0d payload %h for key %h, the case file hit %0d payload %h",
                               hit, payload, row_key[lane], row_case_hit[lane], row_case_payload[lane]));
            if (lane == stuck_lane)
                model.probe_stuck(row_key[lane], stuck_way, stuck_slot, stuck_mask, stuck_level, hit, payload);
            alt_hit = hit;
            alt_payload = payload;
            if (use_alt)
                alt_model.probe(row_key[lane], alt_hit, alt_payload);
            push_expected(lane, hit, payload, alt_hit, alt_payload);
            count_probes++;
            if (rate_window) begin
                if (rate_accepted == 0)
                    rate_first_accept = core_cycle;
                rate_last_accept = core_cycle;
                rate_last_accept_ns = $realtime;
                rate_accepted++;
            end
        end else begin
            count_phase_errors++;
        end
    endfunction

    function automatic void check_egress();
        int          slot;
        int          latency;
        bit          match_model;
        bit          match_alt;
        for (int lane = 0; lane < LANES; lane++) begin
            if (egr_valid[lane] === 1'b1) begin
                if (ring_count[lane] == 0) begin
                    fail($sformatf("lane %0d: result with no accepted probe (row %h hit %0d)",
                                   lane, egr_row[lane], egr_hit[lane]));
                    continue;
                end
                slot = ring_head[lane];
                latency = core_cycle - ring_cycle[lane][slot];
                if (measured_latency < 0)
                    measured_latency = latency;
                else if (latency != measured_latency)
                    fail($sformatf("lane %0d: latency %0d, earlier results %0d", lane, latency, measured_latency));
                if (latency != LATENCY)
                    fail($sformatf("lane %0d: result after %0d cycles, the specification's latency is %0d",
                                   lane, latency, LATENCY));
                if (egr_row[lane] !== ring_row[lane][slot])
                    fail($sformatf("lane %0d: row %h, expected %h", lane, egr_row[lane], ring_row[lane][slot]));
                match_model = (egr_hit[lane] === ring_hit[lane][slot]) && (egr_payload[lane] === ring_payload[lane][slot]);
                match_alt = (egr_hit[lane] === ring_alt_hit[lane][slot]) && (egr_payload[lane] === ring_alt_payload[lane][slot]);
                if (!match_model && !(use_alt && match_alt))
                    fail($sformatf("lane %0d row %h: hit %0d payload %h, expected hit %0d payload %h",
                                   lane, egr_row[lane], egr_hit[lane], egr_payload[lane],
                                   ring_hit[lane][slot], ring_payload[lane][slot]));
                if (!match_model)
                    all_match_model = 1'b0;
                if (!match_alt)
                    all_match_alt = 1'b0;
                if (egr_hit[lane] === 1'b1 && !ring_optional[lane])
                    count_hits++;
                ring_head[lane] = (slot + 1) % RING;
                ring_count[lane]--;
                if (ring_count[lane] == 0)
                    ring_optional[lane] = 1'b0;
                if (rate_window) begin
                    if (rate_results == 0) begin
                        rate_first_result = core_cycle;
                        rate_first_result_ns = $realtime;
                    end
                    rate_last_result = core_cycle;
                    rate_results++;
                end
            end else if (egr_valid[lane] !== 1'b0) begin
                fail($sformatf("lane %0d: egress valid unknown", lane));
            end
            if (ring_count[lane] != 0 && core_cycle > ring_cycle[lane][ring_head[lane]] + LATENCY) begin
                if (!ring_optional[lane])
                    fail($sformatf("lane %0d: no result for row %h accepted in cycle %0d",
                                   lane, ring_row[lane][ring_head[lane]], ring_cycle[lane][ring_head[lane]]));
                ring_head[lane] = (ring_head[lane] + 1) % RING;
                ring_count[lane]--;
                if (ring_count[lane] == 0)
                    ring_optional[lane] = 1'b0;
            end
        end
    endfunction

    function automatic void check_ready();
        ready_vector = 8'h00;
        for (int lane = 0; lane < LANES; lane++) begin
            if (ing_ready[lane] === 1'b1)
                ready_vector[lane] = 1'b1;
            else if (ing_ready[lane] !== 1'b0)
                fail($sformatf("lane %0d: ready unknown", lane));
        end
        if (ready_vector != 8'h00 && ready_vector != 8'h01 && ready_vector != 8'hFF)
            fail($sformatf("ready pattern %b fits no phase", ready_vector));
        if (ready_vector == 8'h01 && !allow_build)
            fail($sformatf("lane 0 ready alone outside BUILD (bench phase %0d)", phase_now));
        if (ready_vector == 8'hFF && !allow_probe)
            fail($sformatf("every lane ready outside PROBE (bench phase %0d)", phase_now));
        if (probe_steady && ready_vector != 8'hFF)
            fail($sformatf("PROBE lanes stalled, ready %b", ready_vector));
        if (rst_core_n !== 1'b1 && ready_vector != 8'h00)
            fail($sformatf("ready %b during a core reset", ready_vector));
        if (ready_vector == 8'h00)
            ready_low_seen = 1'b1;
        if (ready_vector == 8'hFF && first_probe_ready_cycle == 0)
            first_probe_ready_cycle = core_cycle;
        if (ready_vector == 8'h01 && first_build_ready_cycle == 0)
            first_build_ready_cycle = core_cycle;
    endfunction

    // Lane process. Inputs change at the falling edge, so each value set here
    // is the one that the next rising edge samples, and ready for that edge
    // is already known.
    always @(negedge clk_core) begin
        bit       probe_phase;
        core_cycle++;

        if (checks_on) begin
            check_egress();
            check_ready();
        end else begin
            ready_vector = 8'h00;
        end

        case ($urandom_range(2))
            0: same_key = model.pick_key();
            1: same_key = (extra_keys.size() != 0) ? extra_keys[$urandom_range(extra_keys.size() - 1)] : model.pick_key();
            default: same_key = $urandom;
        endcase
        for (int lane = 0; lane < LANES; lane++) begin
            if (!row_live[lane] || row_taken[lane] || source[lane] == SOURCE_OFF)
                next_row(lane);
            ing_valid[lane] = row_live[lane];
            ing_key[lane] = row_live[lane] ? row_key[lane] : $urandom;
            ing_row[lane] = row_live[lane] ? row_id[lane] : $urandom;
            ing_phase[lane] = row_live[lane] ? row_phase[lane] : $urandom_range(1);
        end

        probe_phase = (ready_vector == 8'hFF);
        for (int lane = 0; lane < LANES; lane++) begin
            if (row_live[lane] && ready_vector[lane]) begin
                accept_row(lane, probe_phase);
                row_taken[lane] = 1'b1;
            end else if (row_live[lane]) begin
                row_waited[lane] = 1'b1;
            end
        end

        if (history_on) begin
            history_probes[(core_cycle - history_start) % 8192] = count_probes;
            history_hits[(core_cycle - history_start) % 8192] = count_hits;
        end

        if (core_reset_left > 0) begin
            core_reset_left--;
            if (core_reset_left == 0) begin
                rst_core_n = 1'b1;
                core_reset_release_cycle = core_cycle;
            end
        end

        ready_sampled = ready_vector;
    end

    // Ready must not follow valid within the cycle
    always @(posedge clk_core) begin
        if (checks_on && rst_core_n === 1'b1)
            for (int lane = 0; lane < LANES; lane++)
                if ((ing_ready[lane] === 1'b1) != ready_sampled[lane])
                    fail($sformatf("lane %0d: ready changed within the cycle after valid was driven", lane));
    end

    // scan_in takes a new random value every core cycle while scan_en is low,
    // so that every check of every run would also catch an effect of it
    always @(negedge clk_core)
        if (scan_en === 1'b0)
            scan_in = 16'($urandom);

    // Each channel ends on a slice exit latch, transparent while clk_core is
    // low, so scan_out may change only then, in RTL and in both netlists
    bit scan_checks_on;

    always @(scan_out)
        if (scan_checks_on && clk_core === 1'b1)
            fail($sformatf("scan_out changed to %h while clk_core was high", scan_out));

    // AHB-Lite master. Transfers in the queue run back to back; the address
    // and control of a transfer are driven at the falling edge before the
    // rising edge that takes them, hwdata one cycle later.
    localparam int AHB_MAX = 256;
    bit        ahb_write_q [AHB_MAX];
    bit [11:0] ahb_addr_q [AHB_MAX];
    bit [2:0]  ahb_size_q [AHB_MAX];
    bit [31:0] ahb_wdata_q [AHB_MAX];
    bit        ahb_error_q [AHB_MAX];
    int        ahb_cycles_q [AHB_MAX];
    bit [31:0] ahb_rdata_q [AHB_MAX];
    longint    ahb_edge_q [AHB_MAX];
    int unsigned ahb_done_cycle_q [AHB_MAX];
    bit        ahb_release_reset;
    bit        ahb_last_write_phase_ok;

    // One engine process runs every transfer, so the bench's many AHB calls
    // stay small.
    bit ahb_busy;
    int ahb_count;

    task automatic ahb_run(int count);
        ahb_count = count;
        ahb_busy = 1'b1;
        wait (!ahb_busy);
    endtask

    initial begin
        ahb_busy = 1'b0;
        forever begin
            wait (ahb_busy);
            ahb_engine(ahb_count);
            ahb_busy = 1'b0;
        end
    end

    task automatic ahb_engine(int count);
        int presented;
        int data_slot;
        int completed;
        int data_cycles;
        bit error_first;
        bit ready_now;
        bit resp_now;
        bit [31:0] read_now;
        bit phase_write;
        presented = 0;
        phase_write = 1'b0;
        data_slot = -1;
        completed = 0;
        data_cycles = 0;
        error_first = 1'b0;
        while (completed < count) begin
            @(negedge hclk);
            if (ahb_release_reset) begin
                hresetn = 1'b1;
                ahb_release_reset = 1'b0;
            end
            if (data_slot >= 0 && data_cycles == 0)
                hwdata = ahb_write_q[data_slot] ? ahb_wdata_q[data_slot] : $urandom;
            ready_now = (hreadyout === 1'b1);
            resp_now = (hresp === 1'b1);
            read_now = hrdata;
            if (hreadyout !== 1'b1 && hreadyout !== 1'b0)
                fail("AHB: hreadyout unknown");
            if (data_slot >= 0) begin
                data_cycles++;
                if (ready_now) begin
                    if (resp_now) begin
                        if (!error_first)
                            fail($sformatf("AHB: ERROR at %h without the first cycle with hreadyout low", ahb_addr_q[data_slot]));
                        ahb_error_q[data_slot] = 1'b1;
                    end else begin
                        if (error_first)
                            fail($sformatf("AHB: first ERROR cycle at %h followed by OKAY", ahb_addr_q[data_slot]));
                        if (data_cycles != (phase_write ? 2 : 1))
                            fail($sformatf("AHB: OKAY at %h after %0d wait states", ahb_addr_q[data_slot], data_cycles - 1));
                        ahb_error_q[data_slot] = 1'b0;
                        ahb_rdata_q[data_slot] = read_now;
                        if (!ahb_write_q[data_slot] && ahb_addr_q[data_slot] == REG_PHASE_STATUS)
                            check_status_read(read_now, ahb_edge_q[data_slot], "AHB read");

                        // While CORE_RESET reads 1, core-side writes get ERROR
                        // (Interface specification, table of resets)
                        if (ahb_write_q[data_slot] && core_side_register(ahb_addr_q[data_slot])
                                && core_reset_expected(ahb_edge_q[data_slot]) == 1)
                            fail($sformatf("AHB: write to %h got OKAY at the %s, while CORE_RESET reads 1",
                                           ahb_addr_q[data_slot], edge_from_reset(ahb_edge_q[data_slot])));
                    end
                    ahb_done_cycle_q[data_slot] = core_cycle;
                    ahb_cycles_q[data_slot] = data_cycles;
                    completed++;
                    data_slot = -1;
                    error_first = 1'b0;
                end else if (resp_now) begin
                    if (error_first)
                        fail($sformatf("AHB: ERROR at %h with more than one cycle of hreadyout low", ahb_addr_q[data_slot]));
                    error_first = 1'b1;
                end else if (phase_write && data_cycles == 1) begin
                    // PHASE_REQ writes take their one wait state
                end else begin
                    fail($sformatf("AHB: wait state at %h", ahb_addr_q[data_slot]));
                    if (data_cycles > 8) begin
                        ahb_error_q[data_slot] = 1'b1;
                        completed++;
                        data_slot = -1;
                    end
                end
            end
            if (ready_now && presented < count) begin
                hsel = 1'b1;
                htrans = 2'b10;
                haddr = ahb_addr_q[presented];
                hwrite = ahb_write_q[presented];
                hsize = ahb_size_q[presented];
                ahb_edge_q[presented] = hclk_edges_by(now_ps()) + 1;
                data_slot = presented;
                data_cycles = 0;
                phase_write = ahb_write_q[presented] && ahb_addr_q[presented] == REG_PHASE_REQ;
                presented++;
            end else begin
                hsel = 1'b0;
                htrans = 2'b00;
                hwrite = 1'b0;
            end
        end
    endtask

    task automatic ahb_single(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size,
                              output bit [31:0] rdata, output bit error);
        ahb_write_q[0] = write;
        ahb_addr_q[0] = addr;
        ahb_size_q[0] = size;
        ahb_wdata_q[0] = wdata;
        ahb_run(1);
        rdata = ahb_rdata_q[0];
        error = ahb_error_q[0];
    endtask

    task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, output bit error);
        ahb_single(1'b0, addr, 32'd0, 3'd2, data, error);
    endtask

    task automatic ahb_write(bit [11:0] addr, bit [31:0] data, output bit error);
        bit [31:0] unused;
        ahb_single(1'b1, addr, data, 3'd2, unused, error);
    endtask

    task automatic expect_read(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
        bit [31:0] data;
        bit        error;
        ahb_read(addr, data, error);
        if (error)
            fail($sformatf("%s: read of %h got ERROR", what, addr));
        else if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
    endtask

    task automatic expect_write(bit [11:0] addr, bit [31:0] data, bit expect_error, string what);
        bit error;
        ahb_write(addr, data, error);
        if (error != expect_error)
            fail($sformatf("%s: write of %h to %h got %s", what, data, addr, error ? "ERROR" : "OKAY"));
    endtask

    task automatic read_status(output bit [31:0] status);
        bit error;
        ahb_read(REG_PHASE_STATUS, status, error);
        if (error)
            fail("PHASE_STATUS read got ERROR");
    endtask

    task automatic write_seeds(bit [31:0] words [SEED_WORDS]);
        for (int index = 0; index < SEED_WORDS; index++) begin
            ahb_write_q[index] = 1'b1;
            ahb_addr_q[index] = REG_SEED + 12'(4 * index);
            ahb_size_q[index] = 3'd2;
            ahb_wdata_q[index] = words[index];
        end
        ahb_run(SEED_WORDS);
        for (int index = 0; index < SEED_WORDS; index++) begin
            if (ahb_error_q[index])
                fail($sformatf("seed word %0d write got ERROR in IDLE", index));
            else
                seed_regs[index] = words[index];
        end
    endtask

    task automatic random_seed_words(output bit [31:0] words [SEED_WORDS]);
        for (int index = 0; index < SEED_WORDS; index++)
            words[index] = $urandom;
    endtask

    // Polls PHASE_STATUS until no request is pending and a phase is valid
    task automatic wait_settled(output bit [31:0] status, input int limit_hclk);
        int unsigned start;
        start = hclk_cycle;
        forever begin
            read_status(status);
            if (!status[ST_PENDING] && status[ST_VALID] && !status[ST_CORE_RESET] && !status[ST_SNAP_PENDING]
                    && status[2:0] != PHASE_CLEAR && status[2:0] != PHASE_BIST)
                break;
            if (hclk_cycle - start > limit_hclk) begin
                fail($sformatf("PHASE_STATUS %h: no settled phase after %0d hclk cycles", status, limit_hclk));
                break;
            end
        end
    endtask

    task automatic wait_phase(int code, int limit_hclk);
        bit [31:0] status;
        int unsigned start;
        start = hclk_cycle;
        forever begin
            read_status(status);
            if (!status[ST_PENDING] && status[ST_VALID] && !status[ST_CORE_RESET] && status[2:0] == code)
                break;
            if (hclk_cycle - start > limit_hclk) begin
                fail($sformatf("PHASE_STATUS %h: phase %0d not reached after %0d hclk cycles", status, code, limit_hclk));
                break;
            end
        end
    endtask

    // Ready patterns that a phase may show
    function automatic void set_phase_rules(int code);
        phase_now = code;
        allow_build = (code == PHASE_BUILD);
        allow_probe = (code == PHASE_PROBE);
        probe_steady = (code == PHASE_PROBE);
    endfunction

    // Runs one phase request to its acknowledge. CLEAR then waits for IDLE
    // unless told otherwise.
    task automatic request_phase(int code, bit wait_for_idle = 1'b1);
        bit          error;
        bit [31:0]   status;
        int          origin;
        int unsigned write_cycle;
        origin = phase_now;
        probe_steady = 1'b0;
        if (code == PHASE_BUILD)
            allow_build = 1'b1;
        if (code == PHASE_PROBE)
            allow_probe = 1'b1;
        first_probe_ready_cycle = 0;
        first_build_ready_cycle = 0;
        ready_low_seen = 1'b0;
        ahb_write(REG_PHASE_REQ, code, error);
        write_cycle = core_cycle;
        if (error) begin
            fail($sformatf("PHASE_REQ %0d got ERROR", code));
            return;
        end
        forever begin
            read_status(status);
            if (!status[ST_PENDING])
                break;
            if (core_cycle - write_cycle > 20000) begin
                fail($sformatf("phase request %0d not acknowledged", code));
                return;
            end
        end
        if (!(status[2:0] == code || (code == PHASE_CLEAR && status[2:0] == PHASE_IDLE)))
            fail($sformatf("phase request %0d acknowledged with PHASE_STATUS %h", code, status));
        if (code == PHASE_CLEAR) begin
            seed_shadow = seed_regs;
            shadow_known = 1'b1;
            model.clear();
            model.load_seeds(seed_shadow);
            set_phase_rules(PHASE_CLEAR);
            if (wait_for_idle) begin
                wait_phase(PHASE_IDLE, 4000);
                phase_now = PHASE_IDLE;
            end
        end else begin
            set_phase_rules(code);
        end

        // The switch follows the request within 40 core cycles (plus the crossing),
        // and a request for the current phase lowers ready on the way
        if (code == PHASE_PROBE && origin == PHASE_PROBE && !ready_low_seen)
            fail("PROBE requested in PROBE: ready never fell");
        if (code == PHASE_PROBE && origin == PHASE_IDLE) begin
            if (first_probe_ready_cycle == 0 || first_probe_ready_cycle - write_cycle > 40 + 8)
                fail($sformatf("PROBE ready %0d cycles after the request", first_probe_ready_cycle - write_cycle));
        end
    endtask

    // Counters through a snapshot
    bit [31:0] snap [16];

    task automatic take_snapshot();
        bit [31:0] data;
        bit        error;
        int unsigned start;
        ahb_write(REG_SNAPSHOT, 32'h1, error);
        if (error)
            fail("SNAPSHOT write got ERROR");
        start = hclk_cycle;
        forever begin
            ahb_read(REG_SNAPSHOT, data, error);
            if (!data[0] && data[1])
                break;
            if (hclk_cycle - start > 400) begin
                fail($sformatf("snapshot not completed, SNAPSHOT reads %h", data));
                break;
            end
        end
        for (int index = 0; index < 9; index++) begin
            ahb_read(REG_PROBES_LO + 12'(4 * index), snap[index], error);
            if (error)
                fail($sformatf("counter read %h got ERROR", REG_PROBES_LO + 12'(4 * index)));
        end
    endtask

    task automatic check_counters(string what);
        take_snapshot();
        if ({snap[1], snap[0]} != 64'(count_probes))
            fail($sformatf("%s: PROBES %0d, bench counted %0d", what, {snap[1], snap[0]}, count_probes));
        if ({snap[3], snap[2]} != 64'(count_hits))
            fail($sformatf("%s: HITS %0d, bench counted %0d", what, {snap[3], snap[2]}, count_hits));
        if (snap[4] != count_builds)
            fail($sformatf("%s: BUILDS %0d, bench counted %0d", what, snap[4], count_builds));
        if (snap[5] != model.displacements)
            fail($sformatf("%s: DISPLACEMENTS %0d, model %0d", what, snap[5], model.displacements));
        if (snap[6] != model.stashed)
            fail($sformatf("%s: STASHED %0d, model %0d", what, snap[6], model.stashed));
        if (snap[7] != model.overflows)
            fail($sformatf("%s: OVERFLOWS %0d, model %0d", what, snap[7], model.overflows));
        if (snap[8] != count_phase_errors)
            fail($sformatf("%s: PHASE_ERRORS %0d, bench counted %0d", what, snap[8], count_phase_errors));
    endtask

    task automatic check_flags(string what);
        bit [31:0] status;
        read_status(status);
        if (status[ST_MISMATCH])
            fail($sformatf("%s: copy mismatch flag set", what));
        if (status[ST_OVERFLOW] != model.overflow_flag)
            fail($sformatf("%s: overflow flag %0d, model %0d", what, status[ST_OVERFLOW], model.overflow_flag));
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic sources_off();
        for (int lane = 0; lane < LANES; lane++)
            source[lane] = SOURCE_OFF;
    endtask

    // Waits until every lane has stopped and every expected result came out
    task automatic drain();
        int outstanding;
        sources_off();
        for (int wait_count = 0; wait_count < 200; wait_count++) begin
            @(negedge clk_core);
            outstanding = 0;
            for (int lane = 0; lane < LANES; lane++)
                outstanding += ring_count[lane] + (row_live[lane] && !row_taken[lane] ? 1 : 0);
            if (outstanding == 0 && wait_count > 2)
                return;
            if (wait_count > 20)
                for (int lane = 0; lane < LANES; lane++)
                    if (row_live[lane] && !row_taken[lane])
                        row_live[lane] = 1'b0;
        end
        fail("lanes did not drain");
    endtask

    // Probes the same keys on every lane and checks them against the model
    task automatic check_copies(int cycles);
        bit [31:0] status;
        for (int lane = 0; lane < LANES; lane++)
            source[lane] = SOURCE_SAME;
        core_cycles(cycles);
        drain();
        read_status(status);
        if (status[ST_MISMATCH])
            fail("copy mismatch flag set");
    endtask

    // Runs a build of the loaded case on lane 0 with valid held high
    task automatic run_case_build();
        build_cursor = 0;
        build_log_size = 0;
        source[0] = SOURCE_CASE_BUILD;
        for (int wait_count = 0; wait_count < 200000; wait_count++) begin
            @(negedge clk_core);
            if (build_cursor >= case_rows && (!row_live[0] || row_taken[0]))
                break;
        end
        source[0] = SOURCE_OFF;
        core_cycles(2);
        if (build_log_size != case_rows)
            fail($sformatf("%0d build rows accepted, the case has %0d", build_log_size, case_rows));
    endtask

    // Credit figure: from the first acceptance that waited for a credit to
    // the last, against 2 + 3 d for the rows started in that span. Row j
    // takes the credit that row j - CREDITS returns when it starts.
    function automatic int build_extra_cycles();
        int first;
        int last;
        int expected;
        first = -1;
        for (int index = CREDITS; index < build_log_size; index++)
            if (build_log_waited[index]) begin
                first = index;
                break;
            end
        last = build_log_size - 1;
        if (first < 0 || last <= first) begin
            fail("build: no acceptance waited for a credit");
            return 1000000;
        end
        expected = 0;
        for (int index = first - CREDITS; index < last - CREDITS; index++)
            expected += 2 + 3 * build_log_count[index];
        return int'(build_log_cycle[last] - build_log_cycle[first]) - expected;
    endfunction

    // JTAG. TMS and TDI change on the falling edge, TDO is sampled on the rising edge.
    realtime last_tck_fall;
    realtime trst_fall_time;
    bit      tap_checks_on;

    always @(negedge tck)
        last_tck_fall = $realtime;

    always @(negedge trst_n)
        trst_fall_time = $realtime;

    always @(tdo or tdo_en) begin
        if (tap_checks_on && trst_n === 1'b1 && $realtime != last_tck_fall && $realtime != trst_fall_time)
            fail($sformatf("TDO or tdo_en changed away from a falling tck edge (tdo %b tdo_en %b)", tdo, tdo_en));
    end

    task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value, output bit tdo_en_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = (tdo === 1'b1);
        tdo_en_value = (tdo_en === 1'b1);
        if (tdo_en === 1'b1 && tdo !== 1'b0 && tdo !== 1'b1)
            fail("TDO unknown while enabled");
    endtask

    task automatic tap_idle(int count);
        bit out_bit;
        bit out_en;
        repeat (count) tap_step(1'b0, 1'b0, out_bit, out_en);
    endtask

    task automatic tap_reset_by_tms();
        bit out_bit;
        bit out_en;
        repeat (5) tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
    endtask

    // From Run-Test/Idle to Capture-xR. Returns on the rising edge that
    // enters it, one tck period before the edge that captures.
    task automatic tap_to_capture(bit ir);
        bit out_bit;
        bit out_en;
        tap_step(1'b1, 1'b0, out_bit, out_en);
        if (ir)
            tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
    endtask

    // From Capture-xR through Shift-xR and back to Run-Test/Idle
    task automatic tap_shift_captured(bit ir, int length, bit [63:0] data_in, output bit [63:0] data_out);
        bit out_bit;
        bit out_en;
        data_out = 64'd0;
        tap_step(1'b0, 1'b0, out_bit, out_en);
        for (int index = 0; index < length; index++) begin
            tap_step(index == length - 1, data_in[index], out_bit, out_en);
            data_out[index] = out_bit;
            if (!out_en)
                fail($sformatf("tdo_en low in Shift-%s", ir ? "IR" : "DR"));
        end
        tap_step(1'b1, 1'b0, out_bit, out_en);
        if (out_en)
            fail("tdo_en high outside a shift state");
        tap_step(1'b0, 1'b0, out_bit, out_en);
    endtask

    // From Run-Test/Idle through Shift-xR and back to Run-Test/Idle
    task automatic tap_shift(bit ir, int length, bit [63:0] data_in, output bit [63:0] data_out);
        tap_to_capture(ir);
        tap_shift_captured(ir, length, data_in, data_out);
    endtask

    task automatic tap_load_ir(bit [3:0] code);
        bit [63:0] captured;
        tap_shift(1'b1, 4, {60'd0, code}, captured);
        if (captured[3:0] != 4'b0001)
            fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
    endtask

    // BIST_STATUS from Capture-DR, with BIST_STATUS in the instruction register
    task automatic shift_bist_status(output bit [STATUS_BITS-1:0] status);
        bit [63:0] pattern;
        bit [63:0] captured;
        pattern = {$urandom, $urandom};
        tap_shift_captured(1'b0, STATUS_BITS + 6, pattern, captured);
        status = captured[STATUS_BITS-1:0];
        if (captured[STATUS_BITS +: 6] != pattern[5:0])
            fail($sformatf("BIST_STATUS register is not %0d bits long", STATUS_BITS));
        if (!status[0] && status[STATUS_BITS-1:2] != 0)
            fail($sformatf("BIST_STATUS %b: fail bits set while done is 0", status));
    endtask

    task automatic read_bist_status(output bit [STATUS_BITS-1:0] status);
        tap_load_ir(IR_BIST_STATUS);
        tap_to_capture(1'b0);
        shift_bist_status(status);
    endtask

    task automatic start_bist();
        tap_load_ir(IR_BIST);
    endtask

    // Waits for a BIST run to end and the core to be back in IDLE, and
    // counts how often the core entered BIST on the way
    task automatic watch_bist(int limit_core_cycles, output int entries, output bit [31:0] last_status);
        bit [31:0]   status;
        bit          in_bist;
        int unsigned start;
        entries = 0;
        in_bist = 1'b0;
        start = core_cycle;
        while (core_cycle - start < limit_core_cycles) begin
            read_status(status);
            if (status[ST_VALID] && status[2:0] == PHASE_BIST && !in_bist)
                entries++;
            in_bist = status[ST_VALID] && status[2:0] == PHASE_BIST;
            last_status = status;
        end
    endtask

    // Polls until BIST has come and gone and the core is in IDLE again
    task automatic wait_bist_done(int limit_core_cycles, output int entries);
        bit [31:0]   status;
        bit          in_bist;
        int unsigned start;
        entries = 0;
        in_bist = 1'b0;
        start = core_cycle;
        forever begin
            read_status(status);
            if (status[ST_VALID] && status[2:0] == PHASE_BIST && !in_bist)
                entries++;
            in_bist = status[ST_VALID] && status[2:0] == PHASE_BIST;
            if (entries > 0 && status[ST_VALID] && status[2:0] == PHASE_IDLE && !status[ST_PENDING])
                break;
            if (core_cycle - start > limit_core_cycles) begin
                fail($sformatf("BIST not finished, PHASE_STATUS %h, %0d entries", status, entries));
                break;
            end
        end
    endtask

    // Leaves the TAP in Update-IR with the new instruction; the caller steps on to Run-Test/Idle
    task automatic tap_ir_to_update(bit [3:0] code);
        bit out_bit;
        bit out_en;
        bit [3:0] captured;
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
        for (int index = 0; index < 4; index++) begin
            tap_step(index == 3, code[index], out_bit, out_en);
            captured[index] = out_bit;
        end
        tap_step(1'b1, 1'b0, out_bit, out_en);
        if (captured != 4'b0001)
            fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    endtask

    // Core reset from now, released by the lane process at its cycles-th
    // falling clk_core edge
    task automatic core_reset_assert(int cycles);
        ready_sampled = 8'h00;
        rst_core_n = 1'b0;
        // The simulator (5.046) loses this falling edge for the asynchronous
        // reset flops when the caller waits on rst_core_n in the same time
        // step, so we let one delta pass before returning.
        #0;
        on_core_reset();
        core_reset_left = cycles;
        note($sformatf("core reset for %0d cycles", cycles));
    endtask

    // Core reset at the next falling clk_core edge
    task automatic core_reset_now(int cycles);
        @(negedge clk_core);
        #0.01;
        core_reset_assert(cycles);
    endtask

    task automatic start_up();
        bit [31:0] status;
        sources_off();
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'h000;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = 32'd0;
        tms = 1'b1;
        tdi = 1'b0;
        scan_in = 16'($urandom);
        scan_en = 1'b0;
        test_mode = 1'b0;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        tck_running = 1'b1;
        on_core_reset();
        #40.0;
        @(negedge tck);
        #1.0;
        trst_n = 1'b1;
        @(negedge hclk);
        hresetn = 1'b1;
        @(negedge clk_core);
        #0.01;
        rst_core_n = 1'b1;
        checks_on = 1'b1;
        tap_checks_on = 1'b1;
        scan_checks_on = 1'b1;
        wait_settled(status, 4000);
        if (status[2:0] != PHASE_IDLE)
            fail($sformatf("after reset PHASE_STATUS is %h, expected IDLE", status));
        set_phase_rules(PHASE_IDLE);
        tap_idle(1);
    endtask

    task automatic program_random_seeds();
        bit [31:0] words [SEED_WORDS];
        random_seed_words(words);
        write_seeds(words);
        request_phase(PHASE_CLEAR);
    endtask

    task automatic build_random_rows(int rows);
        int target;
        int unsigned start;
        target = build_log_size + rows;
        source[0] = SOURCE_BUILD;
        start = core_cycle;
        while (build_log_size < target) begin
            @(negedge clk_core);
            if (core_cycle - start > 200 * rows + 1000) begin
                fail($sformatf("only %0d of %0d build rows accepted", rows - (target - build_log_size), rows));
                break;
            end
        end
        source[0] = SOURCE_OFF;
        core_cycles(2);
    endtask

    task automatic random_traffic(int build_pct_lane0, int build_pct_others);
        random_valid_pct = 100;
        for (int lane = 0; lane < LANES; lane++) begin
            random_build_pct[lane] = (lane == 0) ? build_pct_lane0 : build_pct_others;
            source[lane] = SOURCE_RANDOM;
        end
    endtask

    function automatic void print_figure_rate();
        real accept_rate;
        real result_rate;
        if (rate_accepted < 2 || rate_results < 2) begin
            fail("probe rate: too few probes");
            return;
        end
        accept_rate = real'(rate_accepted) / real'(rate_last_accept - rate_first_accept + 1);
        result_rate = real'(rate_results) / real'(rate_last_result - rate_first_result + 1);
        $display("FIGURE probe_rate %0.3f", (accept_rate < result_rate) ? accept_rate : result_rate);
        if (rate_accepted != rate_results)
            fail($sformatf("%0d probes accepted, %0d results", rate_accepted, rate_results));
    endfunction

    // Power window, from the first result to the last acceptance. Every stage
    // of every lane holds a probe there, with no build or set-up activity.
    function automatic void print_figure_window();
        if (rate_accepted < 2 || rate_results < 2 || rate_last_accept < rate_first_result + 1000) begin
            fail("probe window: fewer than 1000 core cycles with the pipeline full");
            return;
        end
        if (rate_accepted != LANES * (rate_last_accept - rate_first_accept + 1)) begin
            fail("probe window: some lane missed a probe");
            return;
        end
        $display("FIGURE probe_start_ns %0.3f", rate_first_result_ns);
        $display("FIGURE probe_end_ns %0.3f", rate_last_accept_ns);
    endfunction

    // ---------------------------------------------------------------- workload
    task automatic test_workload();
        start_up();
        load_case("workload");
        write_seeds(case_seeds);
        request_phase(PHASE_CLEAR);
        request_phase(PHASE_BUILD);
        run_case_build();
        request_phase(PHASE_PROBE);

        measured_latency = -1;
        rate_accepted = 0;
        rate_results = 0;
        rate_window = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            probe_cursor[lane] = lane * case_probes / LANES;
            source[lane] = SOURCE_CASE_PROBE;
        end
        core_cycles(2200);
        drain();
        rate_window = 1'b0;
        print_figure_rate();
        print_figure_window();
        $display("FIGURE probe_latency %0d", measured_latency);

        check_counters("workload");
        check_flags("workload");
        request_phase(PHASE_IDLE);
    endtask

    // ------------------------------------------------------------------- build
    task automatic run_case_table(string name, bit figure);
        int extra;
        start_up();
        load_case(name);
        write_seeds(case_seeds);
        request_phase(PHASE_CLEAR);
        request_phase(PHASE_BUILD);
        run_case_build();
        extra = build_extra_cycles();
        request_phase(PHASE_PROBE);

        for (int lane = 0; lane < LANES; lane++) begin
            probe_cursor[lane] = lane * case_probes / LANES;
            source[lane] = SOURCE_CASE_PROBE;
        end
        core_cycles(case_probes);
        drain();

        if (model.displacements != case_summary[2] || model.stashed != case_summary[3] || model.overflows != case_summary[4])
            fail($sformatf("bench model counts %0d/%0d/%0d, the case file %0d/%0d/%0d",
                           model.displacements, model.stashed, model.overflows,
                           case_summary[2], case_summary[3], case_summary[4]));
        check_counters(name);
        check_flags(name);
        if (figure) begin
            if (case_summary[3] == 0 || case_summary[4] == 0 || case_summary[7] != 32)
                fail("build case lacks a full chain, a stash entry or an overflow");
            $display("FIGURE build_extra_cycles %0d", extra);
        end
        request_phase(PHASE_IDLE);
    endtask

    // A further case in the same run. The counters run on from the reset,
    // so the case's counts are compared as increments of the bench model.
    task automatic run_next_case(string name);
        int unsigned displacements_before;
        int unsigned stashed_before;
        int unsigned overflows_before;
        load_case(name);
        write_seeds(case_seeds);
        request_phase(PHASE_CLEAR);
        displacements_before = model.displacements;
        stashed_before = model.stashed;
        overflows_before = model.overflows;
        request_phase(PHASE_BUILD);
        run_case_build();
        request_phase(PHASE_PROBE);

        for (int lane = 0; lane < LANES; lane++) begin
            probe_cursor[lane] = lane * case_probes / LANES;
            source[lane] = SOURCE_CASE_PROBE;
        end
        core_cycles(case_probes);
        drain();

        if (model.displacements - displacements_before != case_summary[2] || model.stashed - stashed_before != case_summary[3]
                || model.overflows - overflows_before != case_summary[4])
            fail($sformatf("case %s: bench model counts %0d/%0d/%0d, the case file %0d/%0d/%0d", name,
                           model.displacements - displacements_before, model.stashed - stashed_before,
                           model.overflows - overflows_before, case_summary[2], case_summary[3], case_summary[4]));
        check_counters(name);
        check_flags(name);
        request_phase(PHASE_IDLE);
    endtask

    // The build case's chains are all 0 or 32 long, so a second case adds
    // chains that end in a free slot after 24, 25 and 32 moves and must not stash
    task automatic test_build();
        bit long_chain;
        run_case_table("build", 1'b1);
        run_next_case("chain");
        long_chain = 1'b0;
        for (int row = 0; row < case_rows; row++)
            if (case_build[row][95:80] >= 25 && case_build[row][95:80] < 32)
                long_chain = 1'b1;
        if (!long_chain || case_summary[3] != 0 || case_summary[4] != 0)
            fail("chain case lacks a chain of 25 to 31 displacements, or stashes");
    endtask

    // ------------------------------------------------------------------- stash
    TableModel plan_model;
    TableModel trial_model;

    // Seeds that hash key bits 7:0 alone, one rotation per way, so keys that
    // share their low byte meet at the same address of every way and keys
    // with different low bytes never meet
    function automatic void low_byte_seeds(int turn, output bit [31:0] words [SEED_WORDS]);
        for (int index = 0; index < SEED_WORDS; index++)
            words[index] = 32'd0;
        for (int way = 0; way < WAYS; way++)
            for (int row = 0; row < 8; row++)
                words[8 * way + row / 4][8 * (row % 4) +: 8] = 8'(1 << ((row + way + turn) % 8));
    endfunction

    function automatic bit [31:0] key_with_low(bit [7:0] low, bit [31:0] avoid [$]);
        bit [31:0] key;
        forever begin
            key = {24'($urandom), low};
            if (!(key inside {avoid}))
                return key;
        end
    endfunction

    // Six keys with one low byte fill the five ways at their addresses, and
    // the sixth sends a full chain of 32 displacements around them. Which
    // row's key ends in the stash depends only on the low byte and the
    // table, so a trial insert finds it and that row then gets the wanted
    // key and payload.
    function automatic void plan_group(bit [7:0] low, bit [31:0] want_key, bit [30:0] want_payload,
                                       inout bit [31:0] keys [$], inout bit [30:0] payloads [$]);
        bit [31:0] group_keys [6];
        bit [30:0] group_payloads [6];
        bit [31:0] avoid [$];
        int        entry;
        int        chosen;
        int        count;

        entry = -1;
        for (int index = 7; index >= 0; index--)
            if (!plan_model.stash_valid[index])
                entry = index;

        avoid = keys;
        avoid.push_back(want_key);
        for (int row = 0; row < 6; row++) begin
            group_keys[row] = key_with_low(low, avoid);
            group_payloads[row] = 31'($urandom);
            avoid.push_back(group_keys[row]);
        end

        chosen = -1;
        if (entry >= 0) begin
            trial_model.copy_from(plan_model);
            for (int row = 0; row < 6; row++)
                void'(trial_model.insert(group_keys[row], group_payloads[row]));
            for (int row = 0; row < 6; row++)
                if (trial_model.stash_valid[entry] && trial_model.stash_key[entry] == group_keys[row])
                    chosen = row;
            if (chosen < 0) begin
                fail($sformatf("stash plan: group %h left no key in stash entry %0d", low, entry));
                return;
            end
            group_keys[chosen] = want_key;
            group_payloads[chosen] = want_payload;
        end

        for (int row = 0; row < 6; row++) begin
            count = plan_model.insert(group_keys[row], group_payloads[row]);
            if (count != ((row == 5) ? 32 : 0))
                fail($sformatf("stash plan: row %0d of group %h makes %0d displacements", row, low, count));
            keys.push_back(group_keys[row]);
            payloads.push_back(group_payloads[row]);
        end
        if (entry >= 0 && (plan_model.stash_key[entry] != want_key || plan_model.stash_payload[entry] != want_payload))
            fail($sformatf("stash plan: entry %0d holds %h, wanted %h", entry, plan_model.stash_key[entry], want_key));
    endfunction

    task automatic queue_build(bit [31:0] key, bit [30:0] payload);
        lane_list[0].push_back({1'b1, key, 1'($urandom), payload});
        source[0] = SOURCE_LIST;
    endtask

    // Returns in the cycle after the last listed row is accepted
    task automatic wait_lists(int limit);
        int unsigned start;
        bit          pending;
        start = core_cycle;
        forever begin
            @(negedge clk_core);
            pending = 1'b0;
            for (int lane = 0; lane < LANES; lane++)
                if (lane_list[lane].size() != 0 || (row_live[lane] && !row_taken[lane]))
                    pending = 1'b1;
            if (!pending)
                break;
            if (core_cycle - start > limit) begin
                fail("directed rows were not all accepted");
                for (int lane = 0; lane < LANES; lane++)
                    lane_list[lane].delete();
                break;
            end
        end
    endtask

    // Every lane probes every key, each lane from its own starting point
    task automatic probe_all(bit [31:0] keys [$]);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < keys.size(); index++)
                lane_list[lane].push_back({1'b0, keys[(index + lane * 7) % keys.size()], 32'($urandom)});
            source[lane] = SOURCE_LIST;
        end
        wait_lists(keys.size() + 100);
        drain();
    endtask

    // Lower bound on the cycle in which the last insert of the build log
    // ends: every row starts no earlier than its acceptance, and no earlier
    // than the end of the row before it
    function automatic int unsigned insert_end_bound();
        int unsigned finish;
        finish = 0;
        for (int index = 0; index < build_log_size; index++) begin
            if (build_log_cycle[index] > finish)
                finish = build_log_cycle[index];
            finish += 2 + 3 * build_log_count[index];
        end
        return finish;
    endfunction

    // Fills the stash with one group per entry, plus groups past a full
    // stash, and ends BUILD as soon as the last row is taken
    task automatic fill_stash(int turn, bit [7:0] lows [$], bit [31:0] want_keys [8], bit [30:0] want_payloads [8],
                              int end_phase, output bit [31:0] keys [$], output bit [30:0] payloads [$]);
        bit [31:0]   words [SEED_WORDS];
        int unsigned bound;

        low_byte_seeds(turn, words);
        write_seeds(words);
        request_phase(PHASE_CLEAR);
        plan_model.copy_from(model);
        keys.delete();
        payloads.delete();
        foreach (lows[group])
            plan_group(lows[group], (group < 8) ? want_keys[group] : 32'd0,
                       (group < 8) ? want_payloads[group] : 31'd0, keys, payloads);

        request_phase(PHASE_BUILD);
        build_log_size = 0;
        foreach (keys[index])
            queue_build(keys[index], payloads[index]);
        wait_lists(200 * keys.size());
        request_phase(end_phase);
        source[0] = SOURCE_OFF;
        bound = insert_end_bound();
        if (end_phase == PHASE_PROBE && first_probe_ready_cycle < bound)
            fail($sformatf("PROBE ready in cycle %0d, before the last insert can end in cycle %0d",
                           first_probe_ready_cycle, bound));
        if (end_phase == PHASE_PROBE && first_probe_ready_cycle > bound + 40 + 8)
            fail($sformatf("PROBE ready %0d cycles after the earliest end of the last insert, over 40 plus 8",
                           first_probe_ready_cycle - bound));
        check_counters("right after a chain at the end of BUILD");

        for (int entry = 0; entry < 8; entry++)
            if (!model.stash_valid[entry] || model.stash_key[entry] != want_keys[entry]
                    || model.stash_payload[entry] != want_payloads[entry])
                fail($sformatf("stash entry %0d holds key %h payload %h in the bench model, wanted %h %h", entry,
                               model.stash_key[entry], model.stash_payload[entry], want_keys[entry], want_payloads[entry]));
    endtask

    // Writes every stashed key again with a new payload, and one key from
    // the ways of each group, whose other ways at its addresses are all in
    // use, so both must be overwritten in place
    task automatic overwrite_stash(int order, bit [30:0] new_payloads [8], bit [31:0] keys [$]);
        int entry;
        int row;
        request_phase(PHASE_BUILD);
        for (int step = 0; step < 8; step++) begin
            entry = order ? 7 - step : step;
            row = 6 * entry + (step % 5);
            if (keys[row] == model.stash_key[entry])
                row = 6 * entry + (step % 5) + 1;
            queue_build(keys[row], 31'($urandom));
            queue_build(model.stash_key[entry], new_payloads[entry]);
        end
        wait_lists(4000);
        source[0] = SOURCE_OFF;
        request_phase(PHASE_PROBE);
        check_counters("payload overwrites");
    endtask

    task automatic test_stash();
        bit [7:0]  lows [$];
        bit [31:0] first_keys [8];
        bit [30:0] first_payloads [8];
        bit [31:0] second_keys [8];
        bit [30:0] second_payloads [8];
        bit [30:0] new_payloads [8];
        bit [31:0] keys [$];
        bit [30:0] payloads [$];
        bit [31:0] probe_keys [$];
        bit [7:0]  low;

        plan_model = new();
        trial_model = new();

        // Random low bytes and free key bits; the second fill stores the
        // complement of every key, so each stash bit holds 0 and 1 in turn
        while (lows.size() < 8) begin
            low = 8'($urandom);
            if (!(low inside {lows}) && !(~low inside {lows}))
                lows.push_back(low);
        end
        for (int entry = 0; entry < 8; entry++) begin
            first_keys[entry] = {24'($urandom), lows[entry]};
            first_payloads[entry] = 31'($urandom);
            second_keys[entry] = ~first_keys[entry];
            second_payloads[entry] = ~first_payloads[entry];
        end

        note("stash: first fill, PROBE requested at the end of the last chain");
        fill_stash(0, lows, first_keys, first_payloads, PHASE_PROBE, keys, payloads);
        set_phase_rules(PHASE_PROBE);
        probe_keys = keys;
        for (int entry = 0; entry < 8; entry++)
            probe_keys.push_back(key_with_low(lows[entry], keys));
        probe_all(probe_keys);

        note("stash: payload overwrite of every entry");
        for (int entry = 0; entry < 8; entry++)
            new_payloads[entry] = ~first_payloads[entry];
        overwrite_stash(0, new_payloads, keys);
        probe_all(probe_keys);
        check_flags("first stash fill");

        note("stash: second fill, complement keys, one overflow, IDLE requested at the end");
        for (int entry = 0; entry < 8; entry++)
            lows[entry] = ~lows[entry];
        do
            low = 8'($urandom);
        while (low inside {lows});
        lows.push_back(low);
        request_phase(PHASE_IDLE);
        fill_stash(3, lows, second_keys, second_payloads, PHASE_IDLE, keys, payloads);
        request_phase(PHASE_PROBE);
        probe_keys = keys;
        for (int entry = 0; entry < 8; entry++)
            probe_keys.push_back(key_with_low(lows[entry], keys));
        probe_all(probe_keys);
        for (int entry = 0; entry < 8; entry++)
            new_payloads[entry] = 31'($urandom);
        overwrite_stash(1, new_payloads, keys);
        probe_all(probe_keys);
        check_flags("second stash fill");
        request_phase(PHASE_IDLE);
    endtask

    // ------------------------------------------------------------------- phase
    task automatic test_phase();
        int unsigned errors_before;
        int          extra;
        int          entries;
        bit [STATUS_BITS-1:0] bist_status;
        start_up();
        program_random_seeds();

        // Wrong-phase rows on lane 0 take no credit
        request_phase(PHASE_BUILD);
        errors_before = count_phase_errors;
        source[0] = SOURCE_WRONG;
        for (int wait_count = 0; wait_count < 400 && count_phase_errors - errors_before < 3 * CREDITS; wait_count++)
            @(negedge clk_core);
        source[0] = SOURCE_OFF;
        if (count_phase_errors - errors_before < 3 * CREDITS)
            fail("wrong-phase rows on lane 0 in BUILD were not all accepted");
        build_log_size = 0;
        build_random_rows(64);
        extra = build_extra_cycles();
        if (extra > 0)
            fail($sformatf("build after wrong-phase rows: %0d cycles over 2 + 3 d per row", extra));
        request_phase(PHASE_PROBE);
        check_copies(32);
        check_counters("wrong-phase rows");

        // Requests against live traffic, 0 to 15 core cycles after the last one
        // was acknowledged, so rows of the new phase stand at every stage of the
        // lanes and the queue when the next request is taken
        for (int offset = 0; offset < 16; offset++) begin
            request_phase(PHASE_BUILD);
            random_traffic(80, 5);
            core_cycles(12 + offset);
            request_phase(PHASE_PROBE);
            core_cycles(offset);
            request_phase(PHASE_BUILD);
            core_cycles(16);
            request_phase(PHASE_PROBE);
            check_copies(24);
            random_traffic(20, 5);
            core_cycles(offset);
            request_phase(PHASE_PROBE);
            core_cycles(offset);
            request_phase(PHASE_IDLE);
            drain();
            request_phase(PHASE_PROBE);
            random_traffic(20, 5);
            core_cycles(offset);
            request_phase(PHASE_CLEAR);
            drain();
        end
        check_counters("phase changes");

        // A request made during CLEAR waits until CLEAR has finished
        request_phase(PHASE_BUILD);
        build_random_rows(40);
        request_phase(PHASE_PROBE);
        check_copies(16);
        extra_keys = model.keys;
        request_phase(PHASE_CLEAR, 1'b0);
        source[0] = SOURCE_BUILD;
        request_phase(PHASE_BUILD);
        build_random_rows(24);
        request_phase(PHASE_PROBE);
        check_copies(64);

        // A request made during BIST waits until the CLEAR after BIST
        extra_keys = model.keys;
        request_phase(PHASE_IDLE);
        start_bist();
        fork
            begin
                bit [31:0] status;
                int unsigned start;
                start = core_cycle;
                forever begin
                    read_status(status);
                    if (status[2:0] == PHASE_BIST || core_cycle - start > 2000)
                        break;
                end
                if (status[2:0] != PHASE_BIST)
                    fail("BIST start from the TAP did not reach the core");
            end
        join
        model.clear();
        set_phase_rules(PHASE_BIST);
        source[0] = SOURCE_BUILD;
        request_phase(PHASE_BUILD);
        build_random_rows(24);
        request_phase(PHASE_PROBE);
        check_copies(64);
        read_bist_status(bist_status);
        if (bist_status[1:0] != 2'b01 || bist_status[STATUS_BITS-1:2] != 0)
            fail($sformatf("BIST_STATUS %b after a clean run", bist_status));
        extra_keys.delete();
        check_counters("phase");
        request_phase(PHASE_IDLE);
    endtask

    // --------------------------------------------------------------------- ahb
    task automatic raw_transfer(bit select, bit [1:0] trans, bit [11:0] addr, bit [31:0] data);
        @(negedge hclk);
        hsel = select;
        htrans = trans;
        haddr = addr;
        hwrite = 1'b1;
        hsize = 3'd2;
        @(negedge hclk);
        hwdata = data;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("transfer with hsel %0d htrans %b was answered with hreadyout %b hresp %b",
                           select, trans, hreadyout, hresp));
    endtask

    task automatic test_ahb();
        bit [31:0]   status;
        bit [31:0]   data;
        bit          error;
        bit [31:0]   words [SEED_WORDS];
        bit [11:0]   unmapped [10];
        bit [11:0]   read_only [13];
        int          difference;
        int          first_difference;
        int          probe_index;
        int          hit_index;

        start_up();

        // Reset values
        expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        expect_read(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG");
        expect_read(REG_PHASE_REQ, 32'd0, 32'hFFFF_FFFF, "PHASE_REQ reset value");
        expect_read(REG_PHASE_STATUS, 32'h40, 32'hFFFF_FFFF, "PHASE_STATUS in IDLE");
        expect_read(REG_SNAPSHOT, 32'd0, 32'hFFFF_FFFF, "SNAPSHOT reset value");
        for (int index = 0; index < 9; index++)
            expect_read(REG_PROBES_LO + 12'(4 * index), 32'd0, 32'hFFFF_FFFF, "counter reset value");

        // Unmapped, unaligned, wrong size, read-only
        unmapped = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h048, 12'h0FC, 12'h1A0, 12'h1FC, 12'h800, 12'hFFC};
        foreach (unmapped[index]) begin
            ahb_read(unmapped[index], data, error);
            if (!error)
                fail($sformatf("read of unmapped %h got OKAY", unmapped[index]));
            expect_write(unmapped[index], 32'hFFFF_FFFF, 1'b1, "unmapped");
        end
        for (int offset = 1; offset < 4; offset++) begin
            ahb_read(REG_ID + 12'(offset), data, error);
            if (!error)
                fail($sformatf("unaligned read at %h got OKAY", REG_ID + 12'(offset)));
            expect_write(REG_SEED + 12'(offset), 32'h1234_5678, 1'b1, "unaligned seed");
            expect_write(REG_PHASE_REQ + 12'(offset), 32'h3, 1'b1, "unaligned PHASE_REQ");
        end
        random_seed_words(words);
        write_seeds(words);
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_single(1'b0, REG_ID, 32'd0, 3'(size), data, error);
            if (!error)
                fail($sformatf("read of size %0d got OKAY", size));
            ahb_single(1'b1, REG_SEED + 12'h04, ~words[1], 3'(size), data, error);
            if (!error)
                fail($sformatf("seed write of size %0d got OKAY", size));
        end
        read_only = '{REG_ID, REG_CONFIG, REG_PHASE_STATUS, REG_PROBES_LO, REG_PROBES_HI, REG_HITS_LO, REG_HITS_HI,
                      REG_BUILDS, REG_DISPLACEMENTS, REG_STASHED, REG_OVERFLOWS, REG_PHASE_ERRORS, REG_ID};
        foreach (read_only[index])
            expect_write(read_only[index], 32'h0000_0003, 1'b1, "read-only register");
        expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
        expect_read(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after writes");
        for (int index = 0; index < SEED_WORDS; index++)
            expect_read(REG_SEED + 12'(4 * index), words[index], 32'hFFFF_FFFF, "seed read back");

        // Phase codes above 3 and transfers that are not taken
        for (int code = 4; code < 8; code++) begin
            expect_write(REG_PHASE_REQ, code, 1'b1, "PHASE_REQ code above 3");
            if (ahb_cycles_q[0] != 3)
                fail($sformatf("PHASE_REQ code %0d refused in %0d cycles, expected a wait state and the two-cycle ERROR",
                               code, ahb_cycles_q[0]));
        end
        raw_transfer(1'b1, 2'b00, REG_PHASE_REQ, 32'd3);
        raw_transfer(1'b1, 2'b01, REG_PHASE_REQ, 32'd3);
        raw_transfer(1'b0, 2'b10, REG_PHASE_REQ, 32'd3);
        expect_read(REG_PHASE_REQ, 32'd0, 32'h7, "PHASE_REQ after refused writes");
        expect_read(REG_PHASE_STATUS, 32'h40, 32'hFFFF_FFFF, "PHASE_STATUS after refused writes");

        // A second request, a snapshot and a seed write while one is pending
        request_phase(PHASE_CLEAR);
        allow_build = 1'b1;
        ahb_write_q[0] = 1'b1;  ahb_addr_q[0] = REG_PHASE_REQ;    ahb_wdata_q[0] = PHASE_BUILD;
        ahb_write_q[1] = 1'b1;  ahb_addr_q[1] = REG_PHASE_REQ;    ahb_wdata_q[1] = PHASE_PROBE;
        ahb_write_q[2] = 1'b0;  ahb_addr_q[2] = REG_PHASE_STATUS; ahb_wdata_q[2] = 0;
        ahb_write_q[3] = 1'b1;  ahb_addr_q[3] = REG_SEED;         ahb_wdata_q[3] = ~words[0];
        ahb_write_q[4] = 1'b1;  ahb_addr_q[4] = REG_SNAPSHOT;     ahb_wdata_q[4] = 1;
        ahb_write_q[5] = 1'b1;  ahb_addr_q[5] = REG_SNAPSHOT;     ahb_wdata_q[5] = 1;
        ahb_write_q[6] = 1'b0;  ahb_addr_q[6] = REG_SNAPSHOT;     ahb_wdata_q[6] = 0;
        ahb_write_q[7] = 1'b0;  ahb_addr_q[7] = REG_PHASE_REQ;    ahb_wdata_q[7] = 0;
        for (int index = 0; index < 8; index++)
            ahb_size_q[index] = 3'd2;
        ahb_run(8);
        if (ahb_error_q[0])
            fail("PHASE_REQ BUILD got ERROR");
        if (!ahb_error_q[1])
            fail("second PHASE_REQ while one is pending got OKAY");
        else if (ahb_cycles_q[1] != 2)
            fail($sformatf("PHASE_REQ refused while pending took %0d cycles, expected ERROR with no wait state", ahb_cycles_q[1]));
        if (!ahb_rdata_q[2][ST_PENDING])
            fail($sformatf("PHASE_STATUS %h right after a request shows nothing pending", ahb_rdata_q[2]));
        if (!ahb_error_q[3])
            fail("seed write during a phase request got OKAY");
        if (ahb_error_q[4])
            fail("SNAPSHOT got ERROR");
        if (!ahb_error_q[5])
            fail("second SNAPSHOT while one is pending got OKAY");
        if (!ahb_rdata_q[6][0])
            fail($sformatf("SNAPSHOT reads %h right after a request, pending expected", ahb_rdata_q[6]));
        if (ahb_rdata_q[7][2:0] != PHASE_BUILD)
            fail($sformatf("PHASE_REQ reads %0d, last OKAY code %0d", ahb_rdata_q[7][2:0], PHASE_BUILD));
        wait_phase(PHASE_BUILD, 2000);
        set_phase_rules(PHASE_BUILD);
        expect_write(REG_SEED, ~words[0], 1'b1, "seed write in BUILD");
        expect_read(REG_SEED, words[0], 32'hFFFF_FFFF, "seed after refused writes");
        expect_read(REG_SNAPSHOT, 32'h2, 32'h3, "SNAPSHOT after completion");

        // Snapshots while every lane counts
        build_random_rows(96);
        request_phase(PHASE_PROBE);
        expect_write(REG_SEED, ~words[0], 1'b1, "seed write in PROBE");
        for (int lane = 0; lane < LANES; lane++)
            source[lane] = SOURCE_HITS;
        core_cycles(20);
        first_difference = 1000;
        for (int round = 0; round < 5; round++) begin
            history_start = core_cycle + 1;
            history_on = 1'b1;
            core_cycles(2);
            take_snapshot();
            history_on = 1'b0;
            probe_index = -1;
            hit_index = -1;
            for (int index = 0; index < core_cycle - history_start && index < 8192; index++) begin
                if (history_probes[index] == snap[0] && probe_index < 0)
                    probe_index = index;
                if (history_hits[index] == snap[2] && hit_index < 0)
                    hit_index = index;
            end
            if (snap[1] != 0 || snap[3] != 0 || probe_index < 0 || hit_index < 0) begin
                fail($sformatf("snapshot PROBES %0d HITS %0d matches no cycle of the traffic", snap[0], snap[2]));
                continue;
            end
            difference = probe_index - hit_index;
            if (difference > 6 || difference < -6)
                fail($sformatf("snapshot PROBES and HITS taken %0d cycles apart", difference));
            if (first_difference == 1000)
                first_difference = difference;
            else if (difference != first_difference)
                fail($sformatf("snapshot skew between PROBES and HITS moved from %0d to %0d cycles", first_difference, difference));
        end
        drain();
        check_counters("quiet snapshot");
        check_flags("ahb");
        request_phase(PHASE_IDLE);
        expect_read(REG_PHASE_STATUS, 32'h40, 32'hFFFF_FFFF, "PHASE_STATUS back in IDLE");
    endtask

    // ------------------------------------------------------------------- seeds
    task automatic test_seeds();
        bit [31:0]   words [SEED_WORDS];
        bit [31:0]   next_words [SEED_WORDS];
        bit [31:0]   expected_regs [SEED_WORDS];
        int          lead_writes;
        int          trail_writes;
        int          first_okay;
        int          word;
        int unsigned request_cycle;
        int extra;

        start_up();
        program_random_seeds();

        for (int iteration = 0; iteration < 4; iteration++) begin
            random_seed_words(next_words);
            lead_writes = iteration;
            trail_writes = 100;
            for (int index = 0; index < lead_writes; index++) begin
                ahb_write_q[index] = 1'b1;
                ahb_addr_q[index] = REG_SEED + 12'(4 * index);
                ahb_wdata_q[index] = next_words[index];
            end
            ahb_write_q[lead_writes] = 1'b1;
            ahb_addr_q[lead_writes] = REG_PHASE_REQ;
            ahb_wdata_q[lead_writes] = PHASE_CLEAR;
            for (int index = 0; index < trail_writes; index++) begin
                word = (lead_writes + index) % SEED_WORDS;
                ahb_write_q[lead_writes + 1 + index] = 1'b1;
                ahb_addr_q[lead_writes + 1 + index] = REG_SEED + 12'(4 * word);
                ahb_wdata_q[lead_writes + 1 + index] = next_words[word] ^ index;
            end
            for (int index = 0; index <= lead_writes + trail_writes; index++)
                ahb_size_q[index] = 3'd2;
            ahb_run(lead_writes + 1 + trail_writes);

            expected_regs = seed_regs;
            for (int index = 0; index < lead_writes; index++) begin
                if (ahb_error_q[index])
                    fail($sformatf("seed write %0d before the CLEAR request got ERROR", index));
                else
                    expected_regs[index] = next_words[index];
            end
            if (ahb_error_q[lead_writes])
                fail("PHASE_REQ CLEAR got ERROR");
            request_cycle = ahb_done_cycle_q[lead_writes];
            seed_shadow = expected_regs;
            if (!ahb_error_q[lead_writes + 1])
                fail("seed write right after the PHASE_REQ write got OKAY");
            first_okay = -1;
            for (int index = 0; index < trail_writes; index++) begin
                word = (lead_writes + index) % SEED_WORDS;
                if (!ahb_error_q[lead_writes + 1 + index]) begin
                    if (first_okay < 0)
                        first_okay = index;
                    expected_regs[word] = next_words[word] ^ index;
                end else if (first_okay >= 0) begin
                    fail($sformatf("seed write %0d got ERROR after an earlier one got OKAY", index));
                end
            end
            if (first_okay < 0)
                fail("no seed write got OKAY after the CLEAR");
            else if (ahb_done_cycle_q[lead_writes + 1 + first_okay] - request_cycle < 256)
                fail($sformatf("seed write accepted %0d core cycles after the CLEAR request, before the sweep ended",
                               ahb_done_cycle_q[lead_writes + 1 + first_okay] - request_cycle));
            seed_regs = expected_regs;
            shadow_known = 1'b1;
            model.clear();
            model.load_seeds(seed_shadow);
            wait_phase(PHASE_IDLE, 4000);
            set_phase_rules(PHASE_IDLE);
            for (int index = 0; index < SEED_WORDS; index++)
                expect_read(REG_SEED + 12'(4 * index), seed_regs[index], 32'hFFFF_FFFF, "seed read back");

            // The table hashes with the seeds captured at the request
            request_phase(PHASE_BUILD);
            expect_write(REG_SEED + 12'h10, 32'h0, 1'b1, "seed write in BUILD");
            build_random_rows(48);
            request_phase(PHASE_PROBE);
            expect_write(REG_SEED + 12'h10, 32'h0, 1'b1, "seed write in PROBE");
            check_copies(48);
            request_phase(PHASE_IDLE);
        end

        // Seeds written once give a full table
        load_case("seeds_full");
        write_seeds(case_seeds);
        request_phase(PHASE_CLEAR);
        request_phase(PHASE_BUILD);
        run_case_build();
        extra = build_extra_cycles();
        if (extra > 0)
            fail($sformatf("full-table build: %0d cycles over 2 + 3 d per row", extra));
        request_phase(PHASE_PROBE);
        for (int lane = 0; lane < LANES; lane++) begin
            probe_cursor[lane] = lane * case_probes / LANES;
            source[lane] = SOURCE_CASE_PROBE;
        end
        core_cycles(case_probes);
        drain();
        check_counters("seeds");
        check_flags("seeds");
        request_phase(PHASE_IDLE);

        // Every key bit must reach every address bit of every way in every
        // slice: on seeds of all ones, a slice whose hash loses one of them
        // inserts these rows with other counts and raises the copy-mismatch flag
        run_next_case("hash_bits");
    endtask

    // --------------------------------------------------------------------- tap
    task automatic test_tap();
        bit [63:0] pattern;
        bit [63:0] captured;
        bit        out_bit;
        bit        out_en;
        bit [3:0]  ir_bits;
        bit [STATUS_BITS-1:0] bist_status;
        bit [31:0] values [$];
        int        walk [$];
        int unsigned start;

        start_up();

        // Release with TMS high, then 0,1,1,0,0 from the first edge reaches Shift-IR
        @(negedge tck);
        #2.0;
        trst_n = 1'b0;
        tms = 1'b1;
        #4.0;
        if (tdo_en !== 1'b0)
            fail("tdo_en high while trst_n is low");
        trst_n = 1'b1;
        #2.0;
        tms = 1'b0;
        @(posedge tck);
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
        for (int index = 0; index < 4; index++) begin
            tap_step(index == 3, IR_IDCODE[index], out_bit, out_en);
            ir_bits[index] = out_bit;
            if (!out_en)
                fail("tdo_en low in Shift-IR after a TRST release");
        end
        if (ir_bits != 4'b0001)
            fail($sformatf("Shift-IR after TRST shifted out %b, expected the capture value 0001", ir_bits));
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);

        // IDCODE after Test-Logic-Reset, then through its instruction
        tap_reset_by_tms();
        pattern = {$urandom, $urandom};
        tap_shift(1'b0, 40, pattern, captured);
        if (captured[31:0] != IDCODE_VALUE || captured[39:32] != pattern[7:0])
            fail($sformatf("IDCODE after reset shifted %h, expected %h and 32 bits", captured[39:0], IDCODE_VALUE));
        tap_load_ir(IR_IDCODE);
        tap_shift(1'b0, 40, pattern, captured);
        if (captured[31:0] != IDCODE_VALUE || captured[39:32] != pattern[7:0])
            fail($sformatf("IDCODE shifted %h", captured[39:0]));

        // BYPASS for its own code and for unused codes
        for (int code = 0; code < 16; code++) begin
            if (code == IR_IDCODE || code == IR_BIST || code == IR_BIST_STATUS)
                continue;
            tap_load_ir(4'(code));
            pattern = {$urandom, $urandom};
            tap_shift(1'b0, 24, pattern, captured);
            if (captured[0] != 1'b0 || captured[23:1] != pattern[22:0])
                fail($sformatf("instruction %b: bypass shifted %h for %h", code[3:0], captured[23:0], pattern[23:0]));
        end

        // BIST held for twice the run time: one run, PHASE_STATUS read in
        // every hclk cycle from the start, status read once
        start = core_cycle;
        start_bist();
        stream_status(int'(2 * 3200 * core_period_ns / 2.0), -1, values);
        walk = '{PHASE_IDLE, PHASE_BIST, PHASE_CLEAR, PHASE_IDLE};
        if (check_walk(values, walk, "BIST instruction held") != 3)
            fail($sformatf("BIST instruction held: PHASE_STATUS went no further than %h", values[values.size() - 1]));
        read_bist_status(bist_status);
        if (bist_status[1:0] != 2'b01 || bist_status[STATUS_BITS-1:2] != 0)
            fail($sformatf("BIST_STATUS %b after the held run", bist_status));

        // TRST with TCK stopped, then IDCODE at once
        tap_load_ir(IR_BYPASS);
        @(negedge tck);
        tck_running = 1'b0;
        #3.0;
        trst_n = 1'b0;
        #12.0;
        if (tdo_en !== 1'b0)
            fail("tdo_en high during TRST");
        tms = 1'b1;
        trst_n = 1'b1;
        #5.0;
        tck_running = 1'b1;
        tap_step(1'b0, 1'b0, out_bit, out_en);
        pattern = {$urandom, $urandom};
        tap_shift(1'b0, 40, pattern, captured);
        if (captured[31:0] != IDCODE_VALUE)
            fail($sformatf("IDCODE after TRST with TCK stopped shifted %h", captured[31:0]));

        expect_read(REG_PHASE_STATUS, 32'h40, 32'hFFFF_FFFF, "PHASE_STATUS after the TAP tests");

        scan_load_check();
    endtask

    // -------------------------------------------------------------------- scan
    // A channel holds 1,908 flops (run 008), so 4,096 leaves room for growth
    localparam int SCAN_CHANNELS = 16;
    localparam int SCAN_MAX_DELAY = 4096;
    localparam int SCAN_WINDOW = 128;
    localparam int SCAN_CYCLES = SCAN_MAX_DELAY + SCAN_WINDOW;

    bit [15:0] scan_sent [SCAN_CYCLES];
    bit [15:0] scan_seen [SCAN_CYCLES];

    // Finds the shift cycles and the inversion after which a channel repeats
    // what scan_in took over the last SCAN_WINDOW cycles
    function automatic bit scan_delay(int channel, output int delay, output bit inverted);
        bit same;
        for (delay = 0; delay <= SCAN_MAX_DELAY; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                same = 1'b1;
                for (int cycle = SCAN_MAX_DELAY; cycle < SCAN_CYCLES && same; cycle++)
                    if ((scan_seen[cycle][channel] ^ polarity[0]) != scan_sent[cycle - delay][channel])
                        same = 1'b0;
                if (same) begin
                    inverted = polarity[0];
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    // In RTL a channel is only its entry and exit latches, so it repeats
    // scan_in in the same cycle, and in a netlist after its flop count. A
    // load leaves a netlist's flops at random, so it ends the run and every
    // domain is reset after it.
    task automatic scan_load_check();
        int delay;
        bit inverted;
        int shortest;
        int longest;
        int broken;

        drain();
        checks_on = 1'b0;
        tap_checks_on = 1'b0;
        @(negedge clk_core);
        shift_clocks = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;

        // scan_in changes a quarter period after the falling edge and
        // scan_out is read a quarter period after the rising edge, clear of
        // the falling-edge flops at the head of a netlist channel
        for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
            @(negedge clk_core);
            #(core_period_ns / 4.0);
            scan_in = 16'($urandom);
            scan_sent[cycle] = scan_in;
            @(posedge clk_core);
            #(core_period_ns / 4.0);
            scan_seen[cycle] = scan_out;
        end

        shortest = SCAN_MAX_DELAY;
        longest = 0;
        broken = 0;
        for (int channel = 0; channel < SCAN_CHANNELS; channel++) begin
            if (!scan_delay(channel, delay, inverted)) begin
                fail($sformatf("scan channel %0d: scan_out does not repeat scan_in within %0d shift cycles",
                               channel, SCAN_MAX_DELAY));
                broken++;
            end else begin
                shortest = (delay < shortest) ? delay : shortest;
                longest = (delay > longest) ? delay : longest;
            end
        end
        if (broken == 0)
            note($sformatf("scan: every channel repeats scan_in after %0d to %0d shift cycles", shortest, longest));

        @(negedge clk_core);
        scan_en = 1'b0;
        test_mode = 1'b0;
        shift_clocks = 1'b0;
        start_up();
        expect_read(REG_PHASE_STATUS, 32'h40, 32'hFFFF_FFFF, "PHASE_STATUS after a scan load and resets");
    endtask

    // --------------------------------------------------------------- bist_fail
    function automatic int number_after(string text, string token);
        int value;
        int position;
        value = -1;
        for (int index = 0; index + token.len() <= text.len(); index++) begin
            if (text.substr(index, index + token.len() - 1) == token) begin
                position = index + token.len();
                while (position < text.len() && (text[position] < "0" || text[position] > "9"))
                    position++;
                value = 0;
                while (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
                    value = 10 * value + (text[position] - "0");
                    position++;
                end
                return value;
            end
        end
        return value;
    endfunction

    // Word fault: a key is built into the stuck word and probed on every
    // lane, so a hash of that way that is off by any address bit reads a good
    // word instead. Every other way ignores key bits 31:24, so keys that
    // differ only there meet in the ways below and fill them in order.
    task automatic stuck_word_check(int slice, int way, int word, int bit_index, int value);
        bit [31:0] words [SEED_WORDS];
        bit [31:0] keys [$];
        bit [30:0] payloads [$];
        bit [31:0] probe_keys [$];
        bit [31:0] key;
        bit [30:0] payload;
        bit [63:0] entry;
        int        tries;

        if (word < 0 || word > 255 || bit_index < 0 || bit_index > 63) begin
            fail($sformatf("bist_fail: no bit %0d in word %0d of a 256x64 macro", bit_index, word));
            return;
        end
        if (bit_index == 63 && value != 0) begin
            fail("bist_fail: a valid bit stuck at 1 leaves no free word to build into");
            return;
        end

        random_seed_words(words);
        for (int other = 0; other < WAYS; other++)
            if (other != way) begin
                words[8 * other + 6] = 32'd0;
                words[8 * other + 7] = 32'd0;
            end
        write_seeds(words);
        request_phase(PHASE_CLEAR);

        // The key and payload put the stuck bit at the other level
        tries = 0;
        do begin
            key = $urandom;
            payload = 31'($urandom);
            entry = {1'b1, key, payload};
            entry[bit_index] = (value == 0);
            {key, payload} = entry[62:0];
            tries++;
        end while (model.hash(way, key) != 8'(word) && tries < 100000);
        if (model.hash(way, key) != 8'(word)) begin
            fail($sformatf("bist_fail: no key found for word %0d of way %0d", word, way));
            return;
        end

        for (int row = 1; row <= way; row++) begin
            keys.push_back(key ^ {8'(row), 24'd0});
            payloads.push_back(31'($urandom));
        end
        keys.push_back(key);
        payloads.push_back(payload);

        request_phase(PHASE_BUILD);
        foreach (keys[index])
            queue_build(keys[index], payloads[index]);
        wait_lists(2000);
        source[0] = SOURCE_OFF;
        request_phase(PHASE_PROBE);
        if (!model.way_valid[way][word] || model.way_key[way][word] != key)
            fail($sformatf("bist_fail: key %h is not at word %0d of way %0d in the bench model", key, word, way));

        stuck_lane = slice;
        stuck_way = way;
        stuck_slot = 8'(word);
        stuck_mask = 64'd1 << bit_index;
        stuck_level = (value != 0) ? stuck_mask : 64'd0;
        probe_keys = keys;
        for (int index = 0; index < 4; index++)
            probe_keys.push_back($urandom);
        probe_all(probe_keys);
        check_counters("stuck word");
        check_flags("stuck word");
        request_phase(PHASE_IDLE);
        note($sformatf("key %h built into word %0d of way %0d, probed on every lane", key, word, way));
    endtask

    // The end of a started run and the read of its result
    task automatic bist_result(bit [STATUS_BITS-1:0] expected, string what);
        int entries;
        bit [STATUS_BITS-1:0] bist_status;
        wait_bist_done(20000, entries);
        read_bist_status(bist_status);
        if (bist_status != expected)
            fail($sformatf("%s: BIST_STATUS %b, expected %b", what, bist_status, expected));
        else
            note($sformatf("%s: BIST_STATUS %b as expected", what, bist_status));
    endtask

    // One BIST run from Update-IR to the read of its result
    task automatic bist_run(bit [STATUS_BITS-1:0] expected, string what);
        bit [STATUS_BITS-1:0] bist_status;
        start_bist();
        tap_idle(10);
        read_bist_status(bist_status);
        if (bist_status[1:0] != 2'b10)
            fail($sformatf("%s: BIST_STATUS %b while BIST runs, expected running only", what, bist_status));
        bist_result(expected, what);
    endtask

    // BIST_STATUS captured across a core reset. Each point starts a fresh
    // run and reads its status, then asserts rst_core_n a lead time before
    // the rising tck edge that leaves Capture-DR and holds it for 4 to 12
    // core cycles in turn. The leads run from 0.1 to 18.85 ns in steps of
    // 1.25 ns, so no part of the tck cycle is more than 1.25 ns from a
    // point. Each point costs a BIST run, so the step is kept above the
    // core period to hold the run's time down. At 1.25 ns (about 1.3 core
    // periods) the assertion moves by one or two clk_core edges from point
    // to point, and since the step is no multiple of the core or hclk
    // period it meets those clocks at phases spread over their cycles.
    localparam int  BIST_RESET_POINTS = 16;
    localparam real BIST_RESET_STEP_NS = 1.25;

    task automatic sweep_bist_status_reset(bit [STATUS_BITS-1:0] expected);
        bit [STATUS_BITS-1:0] bist_status;
        real   lead_ns;
        int    length;
        int    kept;
        string what;

        kept = 0;
        for (int point = 0; point < BIST_RESET_POINTS; point++) begin
            lead_ns = 0.1 + BIST_RESET_STEP_NS * point;
            length = 4 + point % 9;
            what = $sformatf("rst_core_n %0.1f ns before the capture of BIST_STATUS for %0d core cycles", lead_ns, length);

            start_bist();
            bist_result(expected, {what, ", the run before it"});

            // The reset is asserted between falling clk_core edges, so the
            // lane process counts one edge more to hold it for the full length
            tap_load_ir(IR_BIST_STATUS);
            tap_to_capture(1'b0);
            fork
                begin
                    #(TCK_PERIOD_NS - lead_ns);
                    core_reset_assert(length + 1);
                    sources_off();
                    settle_without_bist(what);
                end
                shift_bist_status(bist_status);
            join

            // The finished run's status, or done 0 with every fail bit 0
            if (bist_status[0] && bist_status != expected)
                fail($sformatf("%s: BIST_STATUS %b with done, expected %b", what, bist_status, expected));
            if (!bist_status[0] && bist_status != '0)
                fail($sformatf("%s: BIST_STATUS %b without done, expected every bit 0", what, bist_status));
            kept += bist_status[0];

            tap_to_capture(1'b0);
            shift_bist_status(bist_status);
            if (bist_status != '0)
                fail($sformatf("%s: BIST_STATUS %b after the reset and its CLEAR, expected every bit 0", what, bist_status));
        end
        note($sformatf("bist_fail: %0d of %0d captures across a core reset gave the run's status, the others every bit 0",
                       kept, BIST_RESET_POINTS));
    endtask

    task automatic test_bist_fail();
        string path;
        string second_path;
        int    slice;
        int    way;
        int    second_slice;
        int    second_way;
        bit [WAYS-1:0] second_ways;
        int    until_ns;
        int    word;
        int    bit_index;
        int    value;
        bit [STATUS_BITS-1:0] expected;

        if (!$value$plusargs("stuck_macro=%s", path)) begin
            fail("bist_fail needs +stuck_macro=, +stuck_bit= and +stuck_value=");
            return;
        end
        if (!$value$plusargs("stuck_bit=%d", bit_index))
            bit_index = 0;
        if (!$value$plusargs("stuck_value=%d", value))
            value = 0;
        slice = number_after(path, "u_slice_");
        way = number_after(path, "g_way");
        if (slice < 0 || slice > 7 || way < 0 || way >= WAYS) begin
            fail($sformatf("cannot tell slice and way from +stuck_macro=%s", path));
            return;
        end

        // The second fault heals at +second_stuck_until_ns=, between the two
        // runs. A path without a way puts it in every way of that slice.
        second_slice = -1;
        second_ways = '0;
        until_ns = 0;
        if ($value$plusargs("second_stuck_macro=%s", second_path)) begin
            second_slice = number_after(second_path, "u_slice_");
            second_way = number_after(second_path, "g_way");
            if (!$value$plusargs("second_stuck_until_ns=%d", until_ns))
                until_ns = 0;
            if (second_way < 0)
                second_ways = '1;
            else if (second_way < WAYS)
                second_ways[second_way] = 1'b1;
            if (second_slice < 0 || second_slice > 7 || second_ways == 0 || (second_slice == slice && second_ways[way])) begin
                fail($sformatf("+second_stuck_macro=%s must name macros other than the first", second_path));
                return;
            end
        end

        start_up();
        expected = '0;
        expected[0] = 1'b1;
        expected[2 + WAYS * slice + way] = 1'b1;
        if (second_slice >= 0)
            expected[2 + WAYS * second_slice +: WAYS] |= second_ways;
        bist_run(expected, "first BIST run");

        // The second run must clear every fail bit at its start and set
        // only that of the macro that is still faulty
        if (second_slice >= 0) begin
            if ($realtime >= until_ns)
                fail($sformatf("bist_fail: the second fault healed at %0d ns, before the first run was read", until_ns));
            while ($realtime < until_ns)
                core_cycles(16);
            expected[2 + WAYS * second_slice +: WAYS] &= ~second_ways;
            bist_run(expected, "second BIST run");
        end

        sweep_bist_status_reset(expected);

        if ($value$plusargs("stuck_word=%d", word))
            stuck_word_check(slice, way, word, bit_index, value);
    endtask

    // ----------------------------------------------------------------- resets
    // Random traffic for a random time from a fresh table
    task automatic random_start();
        request_phase(PHASE_BUILD);
        random_traffic(90, 10);
        core_cycles($urandom_range(40, 300));
        request_phase(PHASE_PROBE);
        random_traffic(10, 10);
        core_cycles($urandom_range(20, 200));
    endtask

    // Functional check after a reset: a few rows, then every lane probes the same keys
    task automatic table_check(string what);
        drain();
        if (phase_now != PHASE_BUILD)
            request_phase(PHASE_BUILD);
        build_random_rows(24);
        request_phase(PHASE_PROBE);
        check_copies(24);
        check_counters(what);
        request_phase(PHASE_IDLE);
    endtask

    // Polls PHASE_STATUS until it shows CORE_RESET, unless the window of the
    // last core reset is over. A transfer before the window is answered as
    // if the core were running (Interface specification, section Resets),
    // so such a read says nothing about the reset.
    task automatic wait_core_reset_shown(string what);
        bit [31:0] status;
        if (core_reset_over(hclk_edges_by(now_ps()) + 1))
            return;
        forever begin
            read_status(status);
            if (status[ST_CORE_RESET])
                return;
            if (core_reset_over(ahb_edge_q[0])) begin
                fail($sformatf("%s: CORE_RESET never read 1 for the core reset", what));
                return;
            end
        end
    endtask

    // After a core reset: IDLE, or the phase of a request that was taken
    task automatic settle_after_core_reset(int expected_phase);
        bit [31:0] status;
        if (expected_phase == PHASE_BUILD)
            allow_build = 1'b1;
        wait_core_reset_shown("after a core reset");
        wait_settled(status, 6000);
        if (status[2:0] != expected_phase)
            fail($sformatf("after a core reset PHASE_STATUS %h, expected phase %0d", status, expected_phase));
        set_phase_rules(expected_phase);
    endtask

    // PHASE_STATUS read in every hclk cycle, back to back, straight on the
    // pins. With pulse_at >= 0, hresetn is low for the two hclk cycles that
    // start at that read, and the reads go on through the reset. A second
    // pulse can follow at pulse_again.
    task automatic stream_status(int count, int pulse_at, output bit [31:0] values [$], input int pulse_again = -1);
        bit     pending;
        bit     in_ahb_reset;
        longint hclk_edge;
        values.delete();
        pending = 1'b0;
        in_ahb_reset = 1'b0;
        hclk_edge = 0;
        for (int index = 0; index <= count; index++) begin
            @(negedge hclk);
            if (index == pulse_at || index == pulse_again)
                hresetn = 1'b0;
            if ((pulse_at >= 0 && index == pulse_at + 2) || (pulse_again >= 0 && index == pulse_again + 2))
                hresetn = 1'b1;
            if (pending) begin
                if (hreadyout !== 1'b1 || hresp !== 1'b0)
                    fail($sformatf("PHASE_STATUS read answered with hreadyout %b hresp %b", hreadyout, hresp));
                values.push_back(hrdata);
                if (!in_ahb_reset)
                    check_status_read(hrdata, hclk_edge, $sformatf("PHASE_STATUS read %0d of a stream", values.size() - 1));
            end
            hclk_edge = hclk_edges_by(now_ps()) + 1;
            in_ahb_reset = (hresetn !== 1'b1);
            pending = (index < count);
            hsel = pending;
            htrans = pending ? 2'b10 : 2'b00;
            haddr = REG_PHASE_STATUS;
            hwrite = 1'b0;
            hsize = 3'd2;
        end
    endtask

    // Phases shown with STATUS_VALID must follow the walk in order, never
    // going back. A read that shows CORE_RESET starts the walk again, since
    // the core then runs its automatic CLEAR. Returns the last position.
    function automatic int check_walk(bit [31:0] values [$], int walk [$], string what);
        int position;
        position = -1;
        foreach (values[index]) begin
            if (values[index][ST_CORE_RESET]) begin
                position = -1;
                continue;
            end
            if (!values[index][ST_VALID])
                continue;
            if (position >= 0 && values[index][2:0] == walk[position])
                continue;
            if (position + 1 < walk.size() && values[index][2:0] == walk[position + 1]) begin
                position++;
                continue;
            end
            fail($sformatf("%s: read %0d shows PHASE_STATUS %h, a phase that the core did not pass through",
                           what, index, values[index]));
            return position;
        end
        return position;
    endfunction

    // Whether a read from the given one on shows the phase with STATUS_VALID
    function automatic bit shown_after(bit [31:0] values [$], int first, int code);
        for (int index = first; index < values.size(); index++)
            if (values[index][ST_VALID] && values[index][2:0] == code)
                return 1'b1;
        return 1'b0;
    endfunction

    // hresetn for exactly two hclk cycles. The AHB call that follows drives
    // the first transfer in the first cycle after the release.
    task automatic ahb_reset_min();
        @(negedge hclk);
        hresetn = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("AHB answers hreadyout %b hresp %b during hresetn", hreadyout, hresp));
        ahb_release_reset = 1'b1;
    endtask

    // trst_n for 10 ns, or until 1 ns after the next falling tck edge where
    // the release would come within 3 ns of a rising edge (recovery)
    task automatic trst_min();
        trst_n = 1'b0;
        tms = 1'b1;
        #5.0;
        if (tdo_en !== 1'b0)
            fail("tdo_en high during TRST");
        #5.0;
        if (tck_running && (tck !== 1'b0 || $realtime - last_tck_fall > 7.0)) begin
            @(negedge tck);
            #1.0;
        end
        trst_n = 1'b1;
    endtask

    // From Run-Test/Idle to Pause-IR with a new instruction shifted in
    task automatic tap_ir_to_pause(bit [3:0] code);
        bit       out_bit;
        bit       out_en;
        bit [3:0] captured;
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
        for (int index = 0; index < 4; index++) begin
            tap_step(index == 3, code[index], out_bit, out_en);
            captured[index] = out_bit;
        end
        tap_step(1'b0, 1'b0, out_bit, out_en);
        if (captured != 4'b0001)
            fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    endtask

    // Pause-IR through Update-IR to Run-Test/Idle. Returns on the rising edge
    // that leaves Update-IR, the edge that raises a BIST start.
    task automatic tap_pause_to_run();
        bit out_bit;
        bit out_en;
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b1, 1'b0, out_bit, out_en);
        tap_step(1'b0, 1'b0, out_bit, out_en);
    endtask

    // After a core reset that hit a BIST start: IDLE after the automatic
    // CLEAR, and no BIST on the way or in the 60 core cycles after it. Reads
    // count from the first that shows CORE_RESET, since a transfer before
    // that is answered as if the core were running (Interface
    // specification, section Resets) and may still show BIST.
    task automatic settle_without_bist(string what);
        bit [31:0]   status;
        bit [31:0]   last_status;
        int          entries;
        int unsigned start;
        wait_core_reset_shown(what);
        start = hclk_cycle;
        forever begin
            read_status(status);
            if (status[ST_VALID] && status[2:0] == PHASE_BIST) begin
                fail($sformatf("%s: PHASE_STATUS %h shows BIST after the core reset", what, status));
                break;
            end
            if (!status[ST_PENDING] && status[ST_VALID] && !status[ST_CORE_RESET] && status[2:0] == PHASE_IDLE)
                break;
            if (hclk_cycle - start > 6000) begin
                fail($sformatf("%s: PHASE_STATUS %h, no IDLE after the core reset", what, status));
                break;
            end
        end
        set_phase_rules(PHASE_IDLE);
        watch_bist(60, entries, last_status);
        if (entries != 0)
            fail($sformatf("%s: BIST ran after the core reset", what));
    endtask

    // Counter registers as they stand, without a new snapshot
    task automatic read_counters(output bit [31:0] values [9]);
        for (int index = 0; index < 9; index++) begin
            ahb_write_q[index] = 1'b0;
            ahb_addr_q[index] = REG_PROBES_LO + 12'(4 * index);
            ahb_size_q[index] = 3'd2;
            ahb_wdata_q[index] = 32'd0;
        end
        ahb_run(9);
        for (int index = 0; index < 9; index++) begin
            values[index] = ahb_rdata_q[index];
            if (ahb_error_q[index])
                fail($sformatf("counter read %h got ERROR", REG_PROBES_LO + 12'(4 * index)));
        end
    endtask

    // Bench counts in every core cycle while a snapshot may be taken
    localparam int SNAP_HISTORY = 512;
    bit          snap_history_on;
    int unsigned snap_history_start;
    int unsigned snap_history_probes [SNAP_HISTORY];
    int unsigned snap_history_hits [SNAP_HISTORY];
    int unsigned snap_history_errors [SNAP_HISTORY];

    initial
        snap_history_on = 1'b0;

    always @(posedge clk_core)
        if (snap_history_on && core_cycle - snap_history_start < SNAP_HISTORY) begin
            snap_history_probes[core_cycle - snap_history_start] = count_probes;
            snap_history_hits[core_cycle - snap_history_start] = count_hits;
            snap_history_errors[core_cycle - snap_history_start] = count_phase_errors;
        end

    // The counters after a core reset hit a snapshot: the copy from before,
    // or a whole new one. PROBES gives the cycle of a new copy, and HITS and
    // PHASE_ERRORS must have their values of the 6 cycles around it.
    function automatic bit whole_snapshot(bit [31:0] seen [9], bit [31:0] previous [9], bit [31:0] rest [4],
                                          int length, string what);
        int probe_index;
        int low;
        int high;
        if (seen == previous)
            return 1'b0;
        probe_index = -1;
        for (int index = 0; index < length && index < SNAP_HISTORY; index++)
            if (probe_index < 0 && seen[1] == 0 && seen[0] == snap_history_probes[index])
                probe_index = index;
        if (probe_index < 0) begin
            fail($sformatf("%s: PROBES %0d is neither the old copy %0d nor a count of the traffic", what, seen[0], previous[0]));
            return 1'b1;
        end
        low = (probe_index < 6) ? 0 : probe_index - 6;
        high = (probe_index + 6 < length) ? probe_index + 6 : length - 1;
        if (seen[3] != 0 || seen[2] < snap_history_hits[low] || seen[2] > snap_history_hits[high])
            fail($sformatf("%s: HITS %0d does not belong to the copy of PROBES %0d", what, seen[2], seen[0]));
        if (seen[8] < snap_history_errors[low] || seen[8] > snap_history_errors[high])
            fail($sformatf("%s: PHASE_ERRORS %0d does not belong to the copy of PROBES %0d", what, seen[8], seen[0]));
        for (int index = 0; index < 4; index++)
            if (seen[4 + index] != rest[index])
                fail($sformatf("%s: counter %h reads %0d in a new copy, expected %0d", what,
                               REG_BUILDS + 12'(4 * index), seen[4 + index], rest[index]));
        return 1'b1;
    endfunction

    function automatic bit phase_in(int code, int phases [$]);
        foreach (phases[index])
            if (phases[index] == code)
                return 1'b1;
        return 1'b0;
    endfunction

    // Called at once after rst_core_n falls. PHASE_STATUS is read back to
    // back from the second hclk edge after the fall through the third, where
    // CORE_RESET starts. The transfer at the fourth edge is inside the window
    // for every placement of the fall: a core-side write that must get ERROR
    // (lead 1 a seed word, lead 2 SNAPSHOT) or, with lead 0, one more read.
    // Then come pairs of a PHASE_STATUS read and a PHASE_REQ write, back to
    // back. A write that gets OKAY right after a read that still showed
    // CORE_RESET came in the first hclk cycle after CORE_RESET fell.
    task automatic request_after_core_reset(int code, int lead, int shown [$], output bit first_cycle, output int word);
        bit [31:0] status;
        longint    fall_edges;
        longint    after_fall;
        int        count;
        int        first;
        int        taken;

        @(posedge hclk);
        fall_edges = hclk_edges_by(core_reset_fall_ps[0]);
        count = 0;
        for (longint hclk_edge = hclk_edges_by(now_ps()) + 1; hclk_edge < fall_edges + 4; hclk_edge++) begin
            ahb_write_q[count] = 1'b0;
            ahb_addr_q[count] = REG_PHASE_STATUS;
            ahb_wdata_q[count] = 32'd0;
            ahb_size_q[count] = 3'd2;
            count++;
        end
        word = $urandom_range(SEED_WORDS - 1);
        ahb_write_q[count] = (lead != 0);
        ahb_addr_q[count] = (lead == 0) ? REG_PHASE_STATUS : (lead == 1) ? REG_SEED + 12'(4 * word) : REG_SNAPSHOT;
        ahb_wdata_q[count] = ~seed_regs[word];
        ahb_size_q[count] = 3'd2;
        count++;
        first = count;
        for (int pair = 0; pair < 8; pair++) begin
            ahb_write_q[count] = 1'b0;
            ahb_addr_q[count] = REG_PHASE_STATUS;
            ahb_wdata_q[count] = 32'd0;
            ahb_size_q[count] = 3'd2;
            ahb_write_q[count + 1] = 1'b1;
            ahb_addr_q[count + 1] = REG_PHASE_REQ;
            ahb_wdata_q[count + 1] = code;
            ahb_size_q[count + 1] = 3'd2;
            count += 2;
        end
        if (code == PHASE_BUILD)
            allow_build = 1'b1;
        if (code == PHASE_PROBE)
            allow_probe = 1'b1;
        ahb_run(count);

        // A transfer before the window is answered as if the core were
        // running (Interface specification, section Resets), so a read there
        // shows the status as last delivered. The AHB engine holds every
        // read to the window as well.
        for (int index = 0; index < first - 1; index++) begin
            status = ahb_rdata_q[index];
            after_fall = ahb_edge_q[index] - fall_edges;
            if (status[ST_CORE_RESET])
                continue;
            if (!status[ST_VALID] || status[ST_MISMATCH] || !phase_in(int'(status[2:0]), shown))
                fail($sformatf("PHASE_STATUS %h at hclk edge %0d after rst_core_n fell, before CORE_RESET: not the status as last delivered",
                               status, after_fall));
        end
        if (ahb_edge_q[first - 1] - fall_edges != 4 || ahb_edge_q[first - 2] - fall_edges != 3)
            fail($sformatf("bench: transfers at hclk edges %0d and %0d after rst_core_n fell, expected 3 and 4",
                           ahb_edge_q[first - 2] - fall_edges, ahb_edge_q[first - 1] - fall_edges));

        // CORE_RESET reads 1 at the fourth edge after the fall wherever the
        // fall comes (Interface specification, section Resets)
        if (lead == 1 && !ahb_error_q[first - 1])
            fail("seed write at the fourth hclk edge of a core reset got OKAY");
        if (lead == 2 && !ahb_error_q[first - 1])
            fail("SNAPSHOT write at the fourth hclk edge of a core reset got OKAY");
        if (lead == 0 && !ahb_rdata_q[first - 1][ST_CORE_RESET])
            fail($sformatf("PHASE_STATUS %h at the fourth hclk edge of a core reset", ahb_rdata_q[first - 1]));

        taken = -1;
        first_cycle = 1'b0;
        for (int pair = 0; pair < 8; pair++) begin
            status = ahb_rdata_q[first + 2 * pair];
            if (taken >= 0) begin
                if (!ahb_error_q[first + 2 * pair + 1])
                    fail("PHASE_REQ write got OKAY while a request was in progress");
            end else if (!ahb_error_q[first + 2 * pair + 1]) begin
                taken = pair;
                first_cycle = status[ST_CORE_RESET];
            end else if (!status[ST_CORE_RESET]) begin
                fail($sformatf("PHASE_REQ write after CORE_RESET fell got ERROR (PHASE_STATUS %h)", status));
            end
        end
        if (taken < 0)
            fail("no PHASE_REQ write was taken after a core reset");
    endtask

    // Seeds that are told apart at the ports: low-byte seeds, under which six
    // keys with one low byte make a 32-displacement chain, and random seeds,
    // under which the same keys make none. Each new set is of the other
    // kind than the shadow, so DISPLACEMENTS shows which one the slices use.
    bit shadow_low_byte;

    task automatic write_other_seeds();
        bit [31:0] words [SEED_WORDS];
        if (shadow_low_byte)
            random_seed_words(words);
        else
            low_byte_seeds($urandom_range(7), words);
        write_seeds(words);
    endtask

    task automatic build_group();
        bit [7:0] low;
        low = 8'($urandom);
        for (int row = 0; row < 6; row++)
            queue_build({24'($urandom), low}, 31'($urandom));
        wait_lists(2000);
        source[0] = SOURCE_OFF;
    endtask

    // rst_core_n in every core cycle of a CLEAR request made in mid-traffic,
    // from its OKAY to 40 cycles after REQ_PENDING falls, which takes in the
    // return of the handshake and the seed load. Each time BUILD is
    // requested as soon as CORE_RESET falls, and a small table shows that
    // the slices hash with the old shadow or the new seeds, never a mix.
    task automatic sweep_core_reset_clear();
        bit          error;
        bit          first_cycle;
        bit [31:0]   status;
        bit [31:0]   old_shadow [SEED_WORDS];
        int unsigned start;
        int          span;
        int          hits;
        int          word;

        request_phase(PHASE_PROBE);
        random_traffic(10, 10);
        core_cycles(4);
        probe_steady = 1'b0;
        ahb_write(REG_PHASE_REQ, PHASE_CLEAR, error);
        start = core_cycle;
        do
            read_status(status);
        while (status[ST_PENDING] && core_cycle - start < 2000);
        span = core_cycle - start;
        sources_off();
        seed_shadow = seed_regs;
        model.clear();
        model.load_seeds(seed_shadow);
        set_phase_rules(PHASE_CLEAR);
        wait_phase(PHASE_IDLE, 4000);
        set_phase_rules(PHASE_IDLE);
        note($sformatf("reset_core: CLEAR request acknowledged %0d core cycles after its OKAY, sweep 0 to %0d",
                       span, span + 40));

        hits = 0;
        for (int offset = 0; offset <= span + 40; offset++) begin
            write_other_seeds();
            request_phase(PHASE_PROBE);
            random_traffic(10, 10);
            core_cycles(4);
            probe_steady = 1'b0;
            ahb_write(REG_PHASE_REQ, PHASE_CLEAR, error);
            if (error)
                fail("PHASE_REQ CLEAR got ERROR");
            core_cycles(offset);
            core_reset_now(4);
            sources_off();
            request_after_core_reset(PHASE_BUILD, offset % 3, '{PHASE_PROBE, PHASE_CLEAR}, first_cycle, word);
            hits += first_cycle;

            old_shadow = seed_shadow;
            model.load_seeds(seed_regs);
            alt_model.clear();
            alt_model.reset_counters();
            alt_model.load_seeds(old_shadow);
            use_alt = 1'b1;
            wait_phase(PHASE_BUILD, 6000);
            set_phase_rules(PHASE_BUILD);
            build_group();
            request_phase(PHASE_PROBE);
            check_copies(8);
            use_alt = 1'b0;
            take_snapshot();
            if (snap[5] == model.displacements && snap[5] != alt_model.displacements) begin
                seed_shadow = seed_regs;
                shadow_low_byte = !shadow_low_byte;
            end else if (snap[5] == alt_model.displacements && snap[5] != model.displacements) begin
                seed_shadow = old_shadow;
                model.copy_from(alt_model);
            end else begin
                fail($sformatf("core reset %0d cycles into a CLEAR: DISPLACEMENTS %0d, %0d with the new seeds, %0d with the old",
                               offset, snap[5], model.displacements, alt_model.displacements));
            end
            check_counters("after a core reset during a CLEAR");
            expect_read(REG_SEED + 12'(4 * word), seed_regs[word], 32'hFFFF_FFFF, "seed after a core reset");
            request_phase(PHASE_IDLE);
        end
        if (hits == 0)
            fail("no PHASE_REQ write came in the first hclk cycle after CORE_RESET fell");
        note($sformatf("reset_core: %0d requests in the first hclk cycle after CORE_RESET fell", hits));
    endtask

    // rst_core_n in every core cycle of a PROBE request made while lane 0
    // builds at full rate, from its OKAY to 20 cycles after REQ_PENDING
    // falls. The build queues are full when the request is taken, so the
    // resets meet the drain while it waits for the inserts. BUILD is
    // requested again as soon as CORE_RESET falls, and every eighth time the
    // table is built, probed and counted.
    task automatic sweep_core_reset_build();
        bit          error;
        bit          first_cycle;
        bit [31:0]   status;
        int unsigned start;
        int          span;
        int          hits;
        int          word;

        request_phase(PHASE_BUILD);
        random_traffic(100, 10);
        core_cycles(16);
        allow_probe = 1'b1;
        ahb_write(REG_PHASE_REQ, PHASE_PROBE, error);
        start = core_cycle;
        do
            read_status(status);
        while (status[ST_PENDING] && core_cycle - start < 2000);
        span = core_cycle - start;
        set_phase_rules(PHASE_PROBE);
        note($sformatf("reset_core: PROBE request from BUILD acknowledged %0d core cycles after its OKAY, sweep 0 to %0d",
                       span, span + 20));

        hits = 0;
        for (int offset = 0; offset <= span + 20; offset++) begin
            if (phase_now != PHASE_BUILD)
                request_phase(PHASE_BUILD);
            random_traffic(100, 10);
            core_cycles(16);
            allow_probe = 1'b1;
            ahb_write(REG_PHASE_REQ, PHASE_PROBE, error);
            if (error)
                fail("PHASE_REQ PROBE got ERROR");
            core_cycles(offset);
            core_reset_now(4);
            sources_off();
            request_after_core_reset(PHASE_BUILD, offset % 3, '{PHASE_BUILD, PHASE_PROBE}, first_cycle, word);
            hits += first_cycle;
            wait_phase(PHASE_BUILD, 6000);
            set_phase_rules(PHASE_BUILD);
            expect_read(REG_SEED + 12'(4 * word), seed_regs[word], 32'hFFFF_FFFF, "seed after a core reset");
            if (offset % 8 == 7) begin
                build_random_rows(16);
                request_phase(PHASE_PROBE);
                check_copies(8);
                check_counters("after a core reset during a PROBE request from BUILD");
            end
        end
        if (hits == 0)
            fail("no PHASE_REQ write came in the first hclk cycle after CORE_RESET fell in a build");
        note($sformatf("reset_core: %0d requests in the first hclk cycle after CORE_RESET fell in a build", hits));
        drain();
        if (phase_now != PHASE_PROBE)
            request_phase(PHASE_PROBE);
        request_phase(PHASE_IDLE);
    endtask

    // rst_core_n in every core cycle of a snapshot in mid-traffic, from its
    // OKAY to 10 cycles after SNAP_PENDING falls
    task automatic sweep_core_reset_snapshot();
        bit          error;
        bit [31:0]   status;
        bit [31:0]   previous [9];
        bit [31:0]   seen [9];
        bit [31:0]   rest [4];
        int unsigned start;
        int          span;
        int          length;
        int          copies;

        request_phase(PHASE_PROBE);
        random_traffic(10, 10);
        core_cycles(8);
        ahb_write(REG_SNAPSHOT, 32'h1, error);
        start = core_cycle;
        do
            read_status(status);
        while (status[ST_SNAP_PENDING] && core_cycle - start < 2000);
        span = core_cycle - start;
        read_counters(previous);
        note($sformatf("reset_core: snapshot done %0d core cycles after its OKAY, sweep 0 to %0d", span, span + 10));

        copies = 0;
        for (int offset = 0; offset <= span + 10; offset++) begin
            if (phase_now != PHASE_PROBE)
                request_phase(PHASE_PROBE);
            random_traffic(10, 10);
            core_cycles(8);
            snap_history_start = core_cycle + 1;
            snap_history_on = 1'b1;
            core_cycles(2);
            ahb_write(REG_SNAPSHOT, 32'h1, error);
            if (error)
                fail("SNAPSHOT got ERROR");
            core_cycles(offset);
            rest = '{count_builds, model.displacements, model.stashed, model.overflows};
            length = core_cycle - snap_history_start;
            snap_history_on = 1'b0;
            core_reset_now(4);
            sources_off();
            settle_after_core_reset(PHASE_IDLE);
            read_counters(seen);
            copies += whole_snapshot(seen, previous, rest, length,
                                     $sformatf("core reset %0d cycles into a snapshot", offset));
            previous = seen;
            if (offset % 4 == 3) begin
                check_counters("new snapshot after a core reset during a snapshot");
                for (int index = 0; index < 9; index++)
                    previous[index] = snap[index];
            end
        end
        note($sformatf("reset_core: %0d of %0d snapshots hit by a core reset were copied", copies, span + 11));
    endtask

    // Done and running alone: Capture-DR of BIST_STATUS and the first two
    // bits shifted out, with BIST_STATUS loaded from Run-Test/Idle
    task automatic read_bist_flags(output bit [1:0] flags);
        bit [63:0] captured;
        tap_load_ir(IR_BIST_STATUS);
        tap_to_capture(1'b0);
        tap_shift_captured(1'b0, 2, 64'd0, captured);
        flags = captured[1:0];
    endtask

    // rst_core_n in every core cycle of the first 128 after the edge that
    // raises a BIST start, six tck cycles, in which the start crosses and
    // its handshake returns. After each reset done and running must read 0
    // (Interface specification, section Resets), also when the reset's
    // first clk_core edge comes while the start stands in the broadcast
    // register: a start that the reset let through would leave running 1
    // until the next start. The capture is at the 13th rising tck edge
    // after the release, well past the six that the TAP's copy of the core
    // reset and the running bit's synchronizer take. The next start waits
    // in Pause-IR meanwhile.
    task automatic sweep_core_reset_bist();
        bit [STATUS_BITS-1:0] bist_status;
        bit [1:0]             flags;
        string                what;
        tap_ir_to_pause(IR_BIST);
        for (int offset = 0; offset < 128; offset++) begin
            what = $sformatf("core reset %0d cycles after a BIST start", offset);
            tap_pause_to_run();
            core_cycles(offset);
            core_reset_now(4);
            fork
                begin
                    wait (rst_core_n === 1'b1);
                    read_bist_flags(flags);
                    if (flags != 2'b00)
                        fail($sformatf("%s: BIST_STATUS done %b running %b after the reset, both must read 0",
                                       what, flags[0], flags[1]));
                    if (offset % 32 != 31)
                        tap_ir_to_pause(IR_BIST);
                end
                begin
                    wait (rst_core_n === 1'b1);
                    sources_off();
                    settle_without_bist(what);
                end
            join
            if (offset % 32 == 31) begin
                read_bist_status(bist_status);
                if (bist_status[1:0] != 2'b00)
                    fail($sformatf("BIST_STATUS %b after a core reset, done and running must read 0", bist_status));
                if (offset < 127)
                    tap_ir_to_pause(IR_BIST);
            end
        end
    endtask

    // rst_core_n in every core cycle from 16 before to 15 after the first
    // read that shows IDLE at the end of an automatic CLEAR. Each reset
    // comes in the CLEAR of the one before, and PHASE_STATUS is read in
    // every hclk cycle from each release to the next reset.
    task automatic sweep_core_reset_status();
        bit [31:0]   values [$];
        bit [31:0]   status;
        int          walk [$];
        int          idle_at;
        int          delay;
        int          reads;
        int unsigned start;

        walk = '{PHASE_CLEAR, PHASE_IDLE};
        core_reset_now(4);
        wait (rst_core_n === 1'b1);
        sources_off();
        start = core_reset_release_cycle;
        do
            read_status(status);
        while (!(status[ST_VALID] && status[2:0] == PHASE_IDLE) && core_cycle - start < 4000);
        idle_at = core_cycle - start;
        note($sformatf("reset_core: IDLE shown %0d core cycles after a core reset, sweep %0d to %0d",
                       idle_at, idle_at - 16, idle_at + 15));

        core_reset_now(4);
        wait (rst_core_n === 1'b1);
        for (int step = 0; step < 32; step++) begin
            delay = idle_at - 16 + step;
            reads = int'(real'(delay - int'(core_cycle - core_reset_release_cycle)) * core_period_ns / 2.0) + 6;
            fork
                begin
                    while (core_cycle - core_reset_release_cycle < delay)
                        @(negedge clk_core);
                    core_reset_now(4);
                end
                stream_status(reads, -1, values);
            join
            void'(check_walk(values, walk, $sformatf("core reset %0d cycles after the last", delay)));
            wait (rst_core_n === 1'b1);
        end
        stream_status(int'(real'(idle_at + 20) * core_period_ns / 2.0), -1, values);
        if (check_walk(values, walk, "last automatic CLEAR") != 1)
            fail("IDLE not shown after the last core reset");
        settle_after_core_reset(PHASE_IDLE);
    endtask

    task automatic test_reset_core();
        bit [STATUS_BITS-1:0] bist_status;
        int entries;

        start_up();
        program_random_seeds();
        shadow_low_byte = 1'b0;
        random_start();

        note("reset_core: CLEAR request and seed load");
        sweep_core_reset_clear();
        note("reset_core: PROBE request from BUILD");
        sweep_core_reset_build();
        note("reset_core: snapshot handshake");
        sweep_core_reset_snapshot();
        note("reset_core: BIST start handshake");
        sweep_core_reset_bist();
        note("reset_core: phase status delivery");
        sweep_core_reset_status();

        // Both handshakes still work
        start_bist();
        wait_bist_done(20000, entries);
        read_bist_status(bist_status);
        if (bist_status[1:0] != 2'b01 || bist_status[STATUS_BITS-1:2] != 0)
            fail($sformatf("BIST_STATUS %b after the core resets", bist_status));
        model.clear();
        table_check("after the core resets");
    endtask

    // hresetn in every hclk cycle of a BUILD request made in PROBE traffic,
    // from its OKAY to 6 cycles after REQ_PENDING falls, with a transfer in
    // the first cycle after each reset
    task automatic sweep_ahb_reset_request();
        bit          error;
        bit [31:0]   status;
        bit [31:0]   data;
        int unsigned start;
        int          span;
        int          kind;

        request_phase(PHASE_PROBE);
        random_traffic(10, 10);
        core_cycles(4);
        allow_build = 1'b1;
        probe_steady = 1'b0;
        ahb_write(REG_PHASE_REQ, PHASE_BUILD, error);
        start = hclk_cycle;
        do
            read_status(status);
        while (status[ST_PENDING] && hclk_cycle - start < 1000);
        span = hclk_cycle - start;
        set_phase_rules(PHASE_BUILD);
        note($sformatf("reset_ahb: BUILD request acknowledged %0d hclk cycles after its OKAY, sweep 0 to %0d",
                       span, span + 6));

        for (int offset = 0; offset <= span + 6; offset++) begin
            if (phase_now != PHASE_PROBE)
                request_phase(PHASE_PROBE);
            random_traffic(10, 10);
            core_cycles(4);
            allow_build = 1'b1;
            probe_steady = 1'b0;
            ahb_write(REG_PHASE_REQ, PHASE_BUILD, error);
            if (error)
                fail("PHASE_REQ BUILD got ERROR");
            repeat (offset) @(negedge hclk);
            ahb_reset_min();

            kind = offset % 3;
            if (kind == 0) begin
                ahb_read(REG_ID, data, error);
                if (error || data != ID_VALUE)
                    fail($sformatf("ID read in the first cycle after hresetn: %h, error %0d", data, error));
                expect_read(REG_PROBES_LO, 32'd0, 32'hFFFF_FFFF, "counter copy after hresetn");
                expect_read(REG_PHASE_REQ, 32'd0, 32'h7, "PHASE_REQ after hresetn");
            end else if (kind == 1) begin
                ahb_write(REG_PHASE_REQ, PHASE_BUILD, error);
                if (error)
                    fail("PHASE_REQ in the first cycle after hresetn got ERROR");
            end else begin
                ahb_write(REG_SNAPSHOT, 32'h1, error);
                if (error)
                    fail("SNAPSHOT in the first cycle after hresetn got ERROR");
            end
            wait_settled(status, 6000);
            if (kind == 1 && status[2:0] != PHASE_BUILD)
                fail($sformatf("request after hresetn not carried out, PHASE_STATUS %h", status));
            if (status[2:0] != PHASE_PROBE && status[2:0] != PHASE_BUILD)
                fail($sformatf("PHASE_STATUS %h after hresetn %0d cycles into a request, expected PROBE or BUILD",
                               status, offset));
            set_phase_rules(status[2:0]);
            if (kind == 2)
                expect_read(REG_SNAPSHOT, 32'h2, 32'h3, "SNAPSHOT after hresetn");
        end
        drain();
        if (phase_now != PHASE_PROBE)
            request_phase(PHASE_PROBE);
        check_copies(32);
        check_counters("after AHB resets during phase requests");
    endtask

    // hresetn in every hclk cycle of a CLEAR request, from its OKAY to 6
    // cycles after REQ_PENDING falls. The CLEAR is carried out (the table is
    // empty and hashes with the new seeds) or dropped (the old table stays).
    task automatic sweep_ahb_reset_clear();
        bit          error;
        bit [31:0]   status;
        bit [31:0]   words [SEED_WORDS];
        bit [31:0]   data;
        int unsigned start;
        int          span;
        int          done_count;

        request_phase(PHASE_BUILD);
        build_group();
        request_phase(PHASE_PROBE);
        random_traffic(10, 10);
        core_cycles(4);
        probe_steady = 1'b0;
        ahb_write(REG_PHASE_REQ, PHASE_CLEAR, error);
        start = hclk_cycle;
        do
            read_status(status);
        while (status[ST_PENDING] && hclk_cycle - start < 1000);
        span = hclk_cycle - start;
        sources_off();
        seed_shadow = seed_regs;
        model.clear();
        model.load_seeds(seed_shadow);
        set_phase_rules(PHASE_CLEAR);
        wait_phase(PHASE_IDLE, 4000);
        set_phase_rules(PHASE_IDLE);
        request_phase(PHASE_BUILD);
        build_group();
        request_phase(PHASE_PROBE);
        note($sformatf("reset_ahb: CLEAR request acknowledged %0d hclk cycles after its OKAY, sweep 0 to %0d",
                       span, span + 6));

        done_count = 0;
        for (int offset = 0; offset <= span + 6; offset++) begin
            request_phase(PHASE_IDLE);
            write_other_seeds();
            request_phase(PHASE_PROBE);
            random_traffic(10, 10);
            core_cycles(4);
            allow_probe = 1'b1;
            probe_steady = 1'b0;
            ahb_write(REG_PHASE_REQ, PHASE_CLEAR, error);
            if (error)
                fail("PHASE_REQ CLEAR got ERROR");
            repeat (offset) @(negedge hclk);
            ahb_reset_min();
            ahb_read(REG_ID, data, error);
            if (error || data != ID_VALUE)
                fail($sformatf("ID read in the first cycle after hresetn: %h, error %0d", data, error));
            sources_off();
            wait_settled(status, 6000);
            extra_keys = model.keys;
            if (status[2:0] == PHASE_IDLE) begin
                done_count++;
                seed_shadow = seed_regs;
                shadow_low_byte = !shadow_low_byte;
                model.clear();
                model.load_seeds(seed_shadow);
            end else if (status[2:0] != PHASE_PROBE) begin
                fail($sformatf("PHASE_STATUS %h after hresetn %0d cycles into a CLEAR request", status, offset));
            end
            set_phase_rules(status[2:0]);
            request_phase(PHASE_BUILD);
            build_group();
            request_phase(PHASE_PROBE);
            check_copies(8);
            extra_keys.delete();
            check_counters("after hresetn during a CLEAR");
        end
        request_phase(PHASE_IDLE);
        note($sformatf("reset_ahb: %0d of %0d CLEAR requests hit by hresetn were carried out", done_count, span + 7));
    endtask

    // hresetn in every hclk cycle from 8 before to 7 after the first read
    // that shows IDLE at the end of an automatic CLEAR, with PHASE_STATUS
    // read in every hclk cycle through it
    task automatic sweep_ahb_reset_status();
        bit [31:0] values [$];
        int        walk [$];
        int        idle_read;
        int        position;

        walk = '{PHASE_CLEAR, PHASE_IDLE};
        core_reset_now(4);
        wait (rst_core_n === 1'b1);
        sources_off();
        stream_status(400, -1, values);
        idle_read = -1;
        foreach (values[index])
            if (idle_read < 0 && values[index][ST_VALID] && values[index][2:0] == PHASE_IDLE)
                idle_read = index;
        if (idle_read < 8) begin
            fail($sformatf("no IDLE within 400 hclk cycles of a core reset (read %0d)", idle_read));
            return;
        end
        note($sformatf("reset_ahb: IDLE shown in read %0d after a core reset, hresetn at reads %0d to %0d",
                       idle_read, idle_read - 8, idle_read + 7));
        for (int step = 0; step < 16; step++) begin
            core_reset_now(4);
            wait (rst_core_n === 1'b1);
            stream_status(idle_read + 30, idle_read - 8 + step, values);
            position = check_walk(values, walk, $sformatf("hresetn %0d reads after a core reset", idle_read - 8 + step));
            if (position != 1)
                fail($sformatf("hresetn %0d reads after a core reset: IDLE not delivered again", idle_read - 8 + step));
        end
        settle_after_core_reset(PHASE_IDLE);
    endtask

    // hresetn in every hclk cycle of a PROBE request made while lane 0
    // builds at full rate, from its OKAY to 6 cycles after REQ_PENDING
    // falls, with a transfer in the first cycle after each reset. Every
    // eighth time the table is probed and counted and then cleared.
    task automatic sweep_ahb_reset_build();
        bit          error;
        bit [31:0]   status;
        bit [31:0]   data;
        int unsigned start;
        int          span;
        int          kind;

        request_phase(PHASE_CLEAR);
        request_phase(PHASE_BUILD);
        random_traffic(100, 10);
        core_cycles(16);
        allow_probe = 1'b1;
        ahb_write(REG_PHASE_REQ, PHASE_PROBE, error);
        start = hclk_cycle;
        do
            read_status(status);
        while (status[ST_PENDING] && hclk_cycle - start < 1000);
        span = hclk_cycle - start;
        set_phase_rules(PHASE_PROBE);
        note($sformatf("reset_ahb: PROBE request from BUILD acknowledged %0d hclk cycles after its OKAY, sweep 0 to %0d",
                       span, span + 6));

        for (int offset = 0; offset <= span + 6; offset++) begin
            if (phase_now != PHASE_BUILD)
                request_phase(PHASE_BUILD);
            random_traffic(100, 10);
            core_cycles(16);
            allow_probe = 1'b1;
            ahb_write(REG_PHASE_REQ, PHASE_PROBE, error);
            if (error)
                fail("PHASE_REQ PROBE got ERROR");
            repeat (offset) @(negedge hclk);
            ahb_reset_min();

            kind = offset % 3;
            if (kind == 0) begin
                ahb_read(REG_ID, data, error);
                if (error || data != ID_VALUE)
                    fail($sformatf("ID read in the first cycle after hresetn: %h, error %0d", data, error));
            end else if (kind == 1) begin
                ahb_write(REG_PHASE_REQ, PHASE_PROBE, error);
                if (error)
                    fail("PHASE_REQ in the first cycle after hresetn got ERROR");
            end else begin
                ahb_write(REG_SNAPSHOT, 32'h1, error);
                if (error)
                    fail("SNAPSHOT in the first cycle after hresetn got ERROR");
            end
            sources_off();
            wait_settled(status, 6000);
            if (kind == 1 && status[2:0] != PHASE_PROBE)
                fail($sformatf("request after hresetn not carried out, PHASE_STATUS %h", status));
            if (status[2:0] != PHASE_PROBE && status[2:0] != PHASE_BUILD)
                fail($sformatf("PHASE_STATUS %h after hresetn %0d cycles into a request from BUILD, expected PROBE or BUILD",
                               status, offset));
            set_phase_rules(status[2:0]);
            if (kind == 0)
                expect_read(REG_PHASE_REQ, 32'd0, 32'h7, "PHASE_REQ after hresetn");
            if (kind == 2)
                expect_read(REG_SNAPSHOT, 32'h2, 32'h3, "SNAPSHOT after hresetn");
            if (offset % 8 == 7 || offset == span + 6) begin
                drain();
                if (phase_now != PHASE_PROBE)
                    request_phase(PHASE_PROBE);
                check_copies(8);
                check_counters("after hresetn during a PROBE request from BUILD");
                request_phase(PHASE_CLEAR);
            end
        end
    endtask

    // hresetn in every hclk cycle from 8 reads before to 7 after the first
    // read that shows BIST, and again around the first read that shows the
    // CLEAR after it, both in one BIST run for each offset. PHASE_STATUS is
    // read in every hclk cycle from the edge that raises the start.
    task automatic sweep_ahb_reset_bist();
        bit [STATUS_BITS-1:0] bist_status;
        bit [31:0] values [$];
        int        walk [$];
        int        bist_read;
        int        clear_read;
        int        idle_read;
        string     what;

        walk = '{PHASE_IDLE, PHASE_BIST, PHASE_CLEAR, PHASE_IDLE};
        tap_ir_to_pause(IR_BIST);
        tap_pause_to_run();
        stream_status(int'(3400.0 * core_period_ns / 2.0), -1, values);
        bist_read = -1;
        clear_read = -1;
        idle_read = -1;
        foreach (values[index]) begin
            if (!values[index][ST_VALID])
                continue;
            if (bist_read < 0 && values[index][2:0] == PHASE_BIST)
                bist_read = index;
            if (bist_read >= 0 && clear_read < 0 && values[index][2:0] == PHASE_CLEAR)
                clear_read = index;
            if (clear_read >= 0 && idle_read < 0 && values[index][2:0] == PHASE_IDLE)
                idle_read = index;
        end
        model.clear();
        if (bist_read < 8 || idle_read < 0) begin
            fail($sformatf("BIST reads: BIST at %0d, CLEAR at %0d, IDLE at %0d", bist_read, clear_read, idle_read));
            return;
        end
        note($sformatf("reset_ahb: BIST shown in read %0d, CLEAR in read %0d, IDLE in read %0d, hresetn at reads %0d to %0d and %0d to %0d",
                       bist_read, clear_read, idle_read, bist_read - 8, bist_read + 7, clear_read - 8, clear_read + 7));

        tap_ir_to_pause(IR_BIST);
        for (int step = 0; step < 16; step++) begin
            what = $sformatf("hresetn at reads %0d and %0d of a BIST run", bist_read - 8 + step, clear_read - 8 + step);
            tap_pause_to_run();
            fork
                stream_status(idle_read + 30, bist_read - 8 + step, values, clear_read - 8 + step);
                if (step < 15)
                    tap_ir_to_pause(IR_BIST);
            join
            if (check_walk(values, walk, what) != 3)
                fail($sformatf("%s: IDLE not delivered after the run", what));
            if (!shown_after(values, bist_read - 6 + step, PHASE_BIST))
                fail($sformatf("%s: BIST not delivered again after the first reset", what));
            if (!shown_after(values, clear_read - 6 + step, PHASE_CLEAR))
                fail($sformatf("%s: CLEAR not delivered again after the second reset", what));
        end
        model.clear();
        read_bist_status(bist_status);
        if (bist_status[1:0] != 2'b01 || bist_status[STATUS_BITS-1:2] != 0)
            fail($sformatf("BIST_STATUS %b after the BIST runs with hresetn", bist_status));
        wait_phase(PHASE_IDLE, 4000);
        set_phase_rules(PHASE_IDLE);
    endtask

    task automatic test_reset_ahb();
        bit          error;
        bit [31:0]   status;
        int unsigned start;
        int          span;

        start_up();
        program_random_seeds();
        shadow_low_byte = 1'b0;
        random_start();

        note("reset_ahb: phase request handshake");
        sweep_ahb_reset_request();
        note("reset_ahb: CLEAR request and seed copy");
        sweep_ahb_reset_clear();
        note("reset_ahb: phase status delivery");
        sweep_ahb_reset_status();
        note("reset_ahb: PROBE request from BUILD");
        sweep_ahb_reset_build();
        note("reset_ahb: BIST and CLEAR status delivery");
        sweep_ahb_reset_bist();

        // Snapshot in flight, counters at rest
        ahb_write(REG_SNAPSHOT, 32'h1, error);
        start = hclk_cycle;
        do
            read_status(status);
        while (status[ST_SNAP_PENDING] && hclk_cycle - start < 1000);
        span = hclk_cycle - start;
        note($sformatf("reset_ahb: snapshot done %0d hclk cycles after its OKAY, sweep 0 to %0d", span, span + 4));
        for (int offset = 0; offset <= span + 4; offset++) begin
            ahb_write(REG_SNAPSHOT, 32'h1, error);
            if (error)
                fail("SNAPSHOT got ERROR");
            repeat (offset) @(negedge hclk);
            ahb_reset_min();
            check_counters("snapshot after hresetn");
        end

        // Seeds survive hresetn
        for (int index = 0; index < SEED_WORDS; index++)
            expect_read(REG_SEED + 12'(4 * index), seed_regs[index], 32'hFFFF_FFFF, "seed after hresetn");
        request_phase(PHASE_BUILD);
        build_random_rows(24);
        request_phase(PHASE_PROBE);
        check_copies(32);
        request_phase(PHASE_IDLE);
    endtask

    // trst_n in every core cycle of the first 128 after the edge that raises
    // a BIST start (tck running), or of the first 48 (tck stopped from that
    // edge until 5 ns after the release). The start must run once or not at
    // all. A run is cut short by a core reset once it shows in PHASE_STATUS,
    // except at offsets 15 and 79, where it must end and report as usual.
    task automatic sweep_tap_reset(bit stopped, int count, output int runs);
        bit [STATUS_BITS-1:0] bist_status;
        bit [31:0]   status;
        bit [31:0]   last_status;
        bit [63:0]   captured;
        int          entries;
        int unsigned start;
        bit          seen;
        bit          parked;
        bit          full;
        string       what;

        runs = 0;
        tap_ir_to_pause(IR_BIST);
        for (int offset = 0; offset < count; offset++) begin
            what = $sformatf("trst_n %0d cycles after a BIST start, tck %s", offset, stopped ? "stopped" : "running");
            tap_pause_to_run();
            start = core_cycle;
            if (stopped)
                tck_running = 1'b0;
            core_cycles(offset);
            trst_min();
            if (stopped) begin
                #5.0;
                tck_running = 1'b1;
            end

            // The first edge after the release follows TMS. The run that is
            // let finish reads BIST_STATUS first, so its next start waits.
            full = (offset % 64 == 15);
            parked = (offset < count - 1) && !full;
            seen = 1'b0;
            fork
                begin
                    tap_idle(1);
                    if (offset % 64 == 0) begin
                        tap_load_ir(IR_IDCODE);
                        tap_shift(1'b0, 32, 64'd0, captured);
                        if (captured[31:0] != IDCODE_VALUE)
                            fail($sformatf("%s: IDCODE shifted %h", what, captured[31:0]));
                    end
                    if (parked)
                        tap_ir_to_pause(IR_BIST);
                end
                begin
                    do begin
                        read_status(status);
                        seen = status[ST_VALID] && status[2:0] == PHASE_BIST;
                    end while (core_cycle - start < 80 && !seen);
                    if (seen && !full) begin
                        core_reset_now(4);
                        wait (rst_core_n === 1'b1);
                        sources_off();
                        settle_without_bist(what);
                    end
                end
            join
            runs += seen;
            if (full && seen) begin
                wait_bist_done(20000, entries);
                if (entries > 1)
                    fail($sformatf("%s: BIST ran %0d times", what, entries));
                watch_bist(60, entries, last_status);
                if (entries != 0)
                    fail($sformatf("%s: BIST ran again", what));
                model.clear();
                read_bist_status(bist_status);
                if (bist_status[1:0] != 2'b01 || bist_status[STATUS_BITS-1:2] != 0)
                    fail($sformatf("%s: BIST_STATUS %b after the run", what, bist_status));
            end
            if (!parked && offset < count - 1)
                tap_ir_to_pause(IR_BIST);
        end
    endtask

    task automatic test_reset_tap();
        bit [STATUS_BITS-1:0] bist_status;
        bit        out_bit;
        bit        out_en;
        int        entries;
        int        runs;

        start_up();
        program_random_seeds();
        random_start();
        drain();
        request_phase(PHASE_IDLE);

        note("reset_tap: BIST start handshake, tck running");
        sweep_tap_reset(1'b0, 128, runs);
        note($sformatf("reset_tap: BIST ran after %0d of 128 resets", runs));
        note("reset_tap: BIST start handshake, tck stopped");
        sweep_tap_reset(1'b1, 48, runs);
        note($sformatf("reset_tap: BIST ran after %0d of 48 resets", runs));

        // TRST while BIST runs
        start_bist();
        tap_idle(30);
        trst_min();
        tap_step(1'b0, 1'b0, out_bit, out_en);
        wait_bist_done(20000, entries);
        read_bist_status(bist_status);
        if (bist_status[1:0] != 2'b01 || bist_status[STATUS_BITS-1:2] != 0)
            fail($sformatf("BIST_STATUS %b after trst_n during the run", bist_status));
        model.clear();
        table_check("after TAP resets");
    endtask

    // The three resets asserted together and released in one of the six
    // orders, each one on its own clock once it has had its minimum length
    task automatic reset_in_order(int order);
        int          release_order [3];
        realtime     asserted_ns;
        int unsigned asserted_core;
        int unsigned asserted_hclk;
        release_order = '{0, 1, 2};
        case (order)
            1: release_order = '{0, 2, 1};
            2: release_order = '{1, 0, 2};
            3: release_order = '{1, 2, 0};
            4: release_order = '{2, 0, 1};
            5: release_order = '{2, 1, 0};
            default: ;
        endcase

        @(negedge clk_core);
        #0.01;
        ready_sampled = 8'h00;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        tms = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        #0;
        on_core_reset();
        asserted_ns = $realtime;
        asserted_core = core_cycle;
        asserted_hclk = hclk_cycle;
        foreach (release_order[index]) begin
            case (release_order[index])
                0: begin
                    if (core_cycle - asserted_core < 4)
                        repeat (4 - (core_cycle - asserted_core)) @(negedge clk_core);
                    else
                        @(negedge clk_core);
                    #0.01;
                    rst_core_n = 1'b1;
                    checks_on = 1'b1;
                    scan_checks_on = 1'b1;
                end
                1: begin
                    while (hclk_cycle - asserted_hclk < 2)
                        @(posedge hclk);
                    @(negedge hclk);
                    hresetn = 1'b1;
                end
                default: begin
                    if ($realtime - asserted_ns < 10.0)
                        #(10.0 - ($realtime - asserted_ns));
                    if (tck !== 1'b0 || $realtime - last_tck_fall > 7.0) begin
                        @(negedge tck);
                        #1.0;
                    end
                    trst_n = 1'b1;
                    tap_checks_on = 1'b1;
                end
            endcase
        end
        note($sformatf("resets released in the order %0d %0d %0d (0 core, 1 AHB, 2 TAP)",
                       release_order[0], release_order[1], release_order[2]));
    endtask

    // Random flop values from a scan load of random bits, which only the
    // scan-stitched netlist has. In RTL a channel is its two latches.
    task automatic scan_randomize();
        drain();
        checks_on = 1'b0;
        tap_checks_on = 1'b0;
        scan_checks_on = 1'b0;
        @(negedge clk_core);
        shift_clocks = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
        for (int cycle = 0; cycle < 2048; cycle++) begin
            @(negedge clk_core);
            #(core_period_ns / 4.0);
            scan_in = 16'($urandom);
        end
        @(negedge clk_core);
        scan_en = 1'b0;
        test_mode = 1'b0;
        shift_clocks = 1'b0;
    endtask

    task automatic test_reset_all();
        bit [31:0] words [SEED_WORDS];
        bit [31:0] status;
        bit [63:0] captured;
        start_up();
        program_random_seeds();
        for (int order = 0; order < 6; order++) begin
            random_start();
            if (order % 2 == 1)
                tap_ir_to_update(IR_BIST);
            core_cycles($urandom_range(0, 40));
            scan_randomize();
            reset_in_order(order);
            sources_off();
            wait_settled(status, 6000);
            if (status[2:0] != PHASE_IDLE)
                fail($sformatf("PHASE_STATUS %h after the three resets, expected IDLE", status));
            set_phase_rules(PHASE_IDLE);
            expect_read(REG_PHASE_REQ, 32'd0, 32'h7, "PHASE_REQ after the three resets");
            expect_read(REG_SNAPSHOT, 32'd0, 32'h3, "SNAPSHOT after the three resets");
            tap_idle(1);
            tap_load_ir(IR_IDCODE);
            tap_shift(1'b0, 32, 64'd0, captured);
            if (captured[31:0] != IDCODE_VALUE)
                fail($sformatf("IDCODE after the three resets shifted %h", captured[31:0]));

            // Seeds are undefined after a scan load
            random_seed_words(words);
            write_seeds(words);
            request_phase(PHASE_CLEAR);
        end

        // Full sequence
        request_phase(PHASE_BUILD);
        build_random_rows(96);
        request_phase(PHASE_PROBE);
        random_traffic(0, 0);
        core_cycles(200);
        check_copies(48);
        check_counters("after all resets");
        check_flags("after all resets");
        request_phase(PHASE_IDLE);
    endtask

    // ------------------------------------------------------------------- main
    realtime watchdog_ns;

    initial begin
        model = new();
        alt_model = new();
        model.clear();
        model.reset_counters();
        alt_model.clear();
        use_alt = 1'b0;
        all_match_model = 1'b1;
        all_match_alt = 1'b1;
        errors = 0;
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 12;
        run_done = 1'b0;
        ready_sampled = 8'h00;
        checks_on = 1'b0;
        tap_checks_on = 1'b0;
        scan_checks_on = 1'b0;
        shift_clocks = 1'b0;
        core_cycle = 0;
        hclk_cycle = 0;
        core_reset_left = 0;
        history_on = 1'b0;
        rate_window = 1'b0;
        measured_latency = -1;
        shadow_known = 1'b0;
        ahb_release_reset = 1'b0;
        tck_running = 1'b1;
        random_valid_pct = 100;
        build_cursor = 0;
        build_log_size = 0;
        last_tck_fall = 0;
        trst_fall_time = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            source[lane] = SOURCE_OFF;
            random_build_pct[lane] = 0;
            probe_cursor[lane] = 0;
            row_live[lane] = 1'b0;
            row_taken[lane] = 1'b0;
            ing_valid[lane] = 1'b0;
            ing_key[lane] = 32'd0;
            ing_row[lane] = 32'd0;
            ing_phase[lane] = 1'b0;
        end
        for (int index = 0; index < SEED_WORDS; index++) begin
            seed_regs[index] = 32'd0;
            seed_shadow[index] = 32'd0;
        end
        clear_rings();
        set_phase_rules(PHASE_IDLE);

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        case (test_name)
            "workload", "ahb", "duplicate": watchdog_ns = 40000.0;
            "build": watchdog_ns = 60000.0;
            "bist_fail": watchdog_ns = 200000.0;
            default: watchdog_ns = 1500000.0;
        endcase
        fork
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
                finish_run();
            end
        join_none

        note($sformatf("test %s, clk_core period %0.4f ns", test_name, core_period_ns));

        // Every task is inlined into the process that calls it, and g++ took
        // about 450 s for the one coroutine that this made of all the tests.
        // A fork around each test gives it a coroutine of its own.
        case (test_name)
            "workload": fork test_workload(); join
            "build": fork test_build(); join
            "duplicate": fork
                begin
                    run_case_table("duplicate", 1'b0);
                    test_stash();
                end
            join
            "phase": fork test_phase(); join
            "ahb": fork test_ahb(); join
            "seeds": fork test_seeds(); join
            "tap": fork test_tap(); join
            "bist_fail": fork test_bist_fail(); join
            "reset_core": fork test_reset_core(); join
            "reset_ahb": fork test_reset_ahb(); join
            "reset_tap": fork test_reset_tap(); join
            "reset_all": fork test_reset_all(); join
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        core_cycles(20);
        finish_run();
    end

endmodule
