// Lynchet-HJ top: eight slices in one column with the west ingress and
// build broadcast, the east egress, and in the south strip the phase
// control, counters, AHB-Lite slave, TAP, BIST collection and scan ports.
// The clk_core, hclk and tck domains meet only in this module's units,
// through four-phase handshakes and held values.
`include "hj_params.vh"

module hj_top #(
    // JEDEC manufacturer code in the IDCODE, set by chip integration
    parameter [10:0] TAP_MANUFACTURER_ID = 11'h000
) (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire        ing0_valid,
    output wire        ing0_ready,
    input  wire [31:0] ing0_key,
    input  wire [31:0] ing0_row,
    input  wire        ing0_phase,

    input  wire        ing1_valid,
    output wire        ing1_ready,
    input  wire [31:0] ing1_key,
    input  wire [31:0] ing1_row,
    input  wire        ing1_phase,

    input  wire        ing2_valid,
    output wire        ing2_ready,
    input  wire [31:0] ing2_key,
    input  wire [31:0] ing2_row,
    input  wire        ing2_phase,

    input  wire        ing3_valid,
    output wire        ing3_ready,
    input  wire [31:0] ing3_key,
    input  wire [31:0] ing3_row,
    input  wire        ing3_phase,

    input  wire        ing4_valid,
    output wire        ing4_ready,
    input  wire [31:0] ing4_key,
    input  wire [31:0] ing4_row,
    input  wire        ing4_phase,

    input  wire        ing5_valid,
    output wire        ing5_ready,
    input  wire [31:0] ing5_key,
    input  wire [31:0] ing5_row,
    input  wire        ing5_phase,

    input  wire        ing6_valid,
    output wire        ing6_ready,
    input  wire [31:0] ing6_key,
    input  wire [31:0] ing6_row,
    input  wire        ing6_phase,

    input  wire        ing7_valid,
    output wire        ing7_ready,
    input  wire [31:0] ing7_key,
    input  wire [31:0] ing7_row,
    input  wire        ing7_phase,

    output wire        egr0_valid,
    output wire [31:0] egr0_row,
    output wire [30:0] egr0_payload,
    output wire        egr0_hit,

    output wire        egr1_valid,
    output wire [31:0] egr1_row,
    output wire [30:0] egr1_payload,
    output wire        egr1_hit,

    output wire        egr2_valid,
    output wire [31:0] egr2_row,
    output wire [30:0] egr2_payload,
    output wire        egr2_hit,

    output wire        egr3_valid,
    output wire [31:0] egr3_row,
    output wire [30:0] egr3_payload,
    output wire        egr3_hit,

    output wire        egr4_valid,
    output wire [31:0] egr4_row,
    output wire [30:0] egr4_payload,
    output wire        egr4_hit,

    output wire        egr5_valid,
    output wire [31:0] egr5_row,
    output wire [30:0] egr5_payload,
    output wire        egr5_hit,

    output wire        egr6_valid,
    output wire [31:0] egr6_row,
    output wire [30:0] egr6_payload,
    output wire        egr6_hit,

    output wire        egr7_valid,
    output wire [31:0] egr7_row,
    output wire [30:0] egr7_payload,
    output wire        egr7_hit,

    input  wire        hclk,
    // hresetn is a synchronous reset in hclk and the asynchronous input of
    // its synchronizer into clk_core
    /* verilator lint_off SYNCASYNCNET */
    input  wire        hresetn,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,

    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    output wire        tdo_en,
    input  wire        trst_n,

    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,
    input  wire        scan_en,
    input  wire        test_mode
);

    localparam WAYS  = `HJ_WAYS;
    localparam LANES = `HJ_LANES;

    // Resets, each carried into the domains that share a handshake with it
    wire core_rst_n;
    wire ahb_rst_core_n;
    wire tap_rst_core_n;
    wire core_rst_ahb_n;
    wire core_rst_tap_n;

    hj_reset_sync u_core_reset (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    hj_reset_sync u_ahb_reset_core (
        .clk(clk_core),
        .rst_in_n(hresetn),
        .test_mode(test_mode),
        .rst_out_n(ahb_rst_core_n)
    );

    hj_reset_sync u_tap_reset_core (
        .clk(clk_core),
        .rst_in_n(trst_n),
        .test_mode(test_mode),
        .rst_out_n(tap_rst_core_n)
    );

    hj_reset_sync u_core_reset_ahb (
        .clk(hclk),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_ahb_n)
    );

    hj_reset_sync u_core_reset_tap (
        .clk(tck),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_tap_n)
    );

    wire ahb_link_rst_n = core_rst_n & ahb_rst_core_n;
    wire tap_link_rst_n = core_rst_n & tap_rst_core_n;

    // West lanes
    wire [LANES-1:0]    ing_valid = {ing7_valid, ing6_valid, ing5_valid, ing4_valid, ing3_valid, ing2_valid, ing1_valid, ing0_valid};
    wire [LANES-1:0]    ing_phase = {ing7_phase, ing6_phase, ing5_phase, ing4_phase, ing3_phase, ing2_phase, ing1_phase, ing0_phase};
    wire [LANES*32-1:0] ing_key = {ing7_key, ing6_key, ing5_key, ing4_key, ing3_key, ing2_key, ing1_key, ing0_key};
    wire [LANES*32-1:0] ing_row = {ing7_row, ing6_row, ing5_row, ing4_row, ing3_row, ing2_row, ing1_row, ing0_row};
    wire [LANES-1:0]    ing_ready;

    assign ing0_ready = ing_ready[0];
    assign ing1_ready = ing_ready[1];
    assign ing2_ready = ing_ready[2];
    assign ing3_ready = ing_ready[3];
    assign ing4_ready = ing_ready[4];
    assign ing5_ready = ing_ready[5];
    assign ing6_ready = ing_ready[6];
    assign ing7_ready = ing_ready[7];

    wire [LANES-1:0]    lane_probe;
    wire                lane_build;
    wire                lane_build_mode;
    wire [LANES-1:0]    lane_phase_error;
    wire [LANES*32-1:0] lane_key;
    wire [LANES*32-1:0] lane_row;

    wire probe_enable;
    wire build_enable;
    wire credit_ready;
    wire credits_full;

    hj_ingress u_ingress (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .rst_pin_n(rst_core_n),
        .ing_valid(ing_valid),
        .ing_ready(ing_ready),
        .ing_key(ing_key),
        .ing_row(ing_row),
        .ing_phase(ing_phase),
        .probe_enable(probe_enable),
        .build_enable(build_enable),
        .credit_ready(credit_ready),
        .lane_probe(lane_probe),
        .lane_build(lane_build),
        .lane_build_mode(lane_build_mode),
        .lane_phase_error(lane_phase_error),
        .lane_key(lane_key),
        .lane_row(lane_row)
    );

    // Slice outputs
    wire [LANES-1:0]      res_valid;
    wire [LANES*32-1:0]   res_row;
    wire [LANES*31-1:0]   res_payload;
    wire [LANES-1:0]      res_hit;
    wire [LANES-1:0]      ins_dequeue;
    wire [LANES-1:0]      ins_busy;
    wire [LANES-1:0]      ins_displacement;
    wire [LANES-1:0]      ins_stash;
    wire [LANES-1:0]      ins_overflow;
    wire [LANES-1:0]      slice_bist_done;
    wire [LANES*WAYS-1:0] slice_bist_fail;

    // Core control, launch stage
    wire [2:0]  ctrl_phase;
    wire        ctrl_clear;
    wire        ctrl_seed_valid;
    wire [5:0]  ctrl_seed_addr;
    wire [31:0] ctrl_seed_data;
    wire        ctrl_bist_start;
    wire        ctrl_probe_enable;
    wire        ctrl_build_enable;

    // Broadcast to the slices
    wire        slice_rst_n;
    wire        build_valid;
    wire [31:0] build_key;
    wire [30:0] build_payload;
    wire [2:0]  cfg_phase;
    wire        cfg_clear;
    wire        cfg_seed_valid;
    wire [5:0]  cfg_seed_addr;
    wire [31:0] cfg_seed_data;
    wire        bist_start;

    hj_build_bcast u_build_bcast (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .lane_build(lane_build),
        .lane_key(lane_key[31:0]),
        .lane_payload(lane_row[30:0]),
        .lane_ready(ing_ready[0]),
        .lane_build_mode(lane_build_mode),
        .slice_dequeue(ins_dequeue[0]),
        .ctrl_phase(ctrl_phase),
        .ctrl_clear(ctrl_clear),
        .ctrl_seed_valid(ctrl_seed_valid),
        .ctrl_seed_addr(ctrl_seed_addr),
        .ctrl_seed_data(ctrl_seed_data),
        .ctrl_bist_start(ctrl_bist_start),
        .ctrl_probe_enable(ctrl_probe_enable),
        .ctrl_build_enable(ctrl_build_enable),
        .probe_enable(probe_enable),
        .build_enable(build_enable),
        .credit_ready(credit_ready),
        .credits_full(credits_full),
        .slice_rst_n(slice_rst_n),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start)
    );

    // Crossings between the core, hclk and tck
    wire                phase_req;
    wire                phase_ack;
    wire [1:0]          phase_code;
    wire                status_req;
    wire                status_ack;
    wire [4:0]          status_word;
    wire                snap_req;
    wire                snap_ack;
    wire                bist_req;
    wire                bist_ack;
    wire [WAYS*256-1:0] seeds;

    wire                  bist_running;
    wire                  bist_done;
    wire [LANES*WAYS-1:0] bist_fail;

    hj_core_ctrl u_core_ctrl (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .ahb_link_rst_n(ahb_link_rst_n),
        .tap_link_rst_n(tap_link_rst_n),
        .scan_en(scan_en),
        .phase_req(phase_req),
        .phase_code(phase_code),
        .phase_ack(phase_ack),
        .status_req(status_req),
        .status_ack(status_ack),
        .status_word(status_word),
        .bist_req(bist_req),
        .bist_ack(bist_ack),
        .seeds(seeds),
        .ins_dequeue(ins_dequeue),
        .ins_busy(ins_busy),
        .ins_displacement(ins_displacement),
        .ins_stash(ins_stash),
        .ins_overflow(ins_overflow),
        .credits_full(credits_full),
        .bist_running(bist_running),
        .bist_done(bist_done),
        .cfg_phase(ctrl_phase),
        .cfg_clear(ctrl_clear),
        .cfg_seed_valid(ctrl_seed_valid),
        .cfg_seed_addr(ctrl_seed_addr),
        .cfg_seed_data(ctrl_seed_data),
        .cfg_bist_start(ctrl_bist_start),
        .probe_enable(ctrl_probe_enable),
        .build_enable(ctrl_build_enable)
    );

    hj_bist_ctrl u_bist_ctrl (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .bist_start(bist_start),
        .slice_done(slice_bist_done),
        .slice_fail(slice_bist_fail),
        .running(bist_running),
        .done(bist_done),
        .fail(bist_fail)
    );

    // East lanes
    wire [LANES-1:0]    egr_valid;
    wire [LANES*32-1:0] egr_row;
    wire [LANES*31-1:0] egr_payload;
    wire [LANES-1:0]    egr_hit;

    hj_egress u_egress (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .res_valid(res_valid),
        .res_row(res_row),
        .res_payload(res_payload),
        .res_hit(res_hit),
        .egr_valid(egr_valid),
        .egr_row(egr_row),
        .egr_payload(egr_payload),
        .egr_hit(egr_hit)
    );

    assign egr0_valid = egr_valid[0];
    assign egr0_row = egr_row[31:0];
    assign egr0_payload = egr_payload[30:0];
    assign egr0_hit = egr_hit[0];

    assign egr1_valid = egr_valid[1];
    assign egr1_row = egr_row[63:32];
    assign egr1_payload = egr_payload[61:31];
    assign egr1_hit = egr_hit[1];

    assign egr2_valid = egr_valid[2];
    assign egr2_row = egr_row[95:64];
    assign egr2_payload = egr_payload[92:62];
    assign egr2_hit = egr_hit[2];

    assign egr3_valid = egr_valid[3];
    assign egr3_row = egr_row[127:96];
    assign egr3_payload = egr_payload[123:93];
    assign egr3_hit = egr_hit[3];

    assign egr4_valid = egr_valid[4];
    assign egr4_row = egr_row[159:128];
    assign egr4_payload = egr_payload[154:124];
    assign egr4_hit = egr_hit[4];

    assign egr5_valid = egr_valid[5];
    assign egr5_row = egr_row[191:160];
    assign egr5_payload = egr_payload[185:155];
    assign egr5_hit = egr_hit[5];

    assign egr6_valid = egr_valid[6];
    assign egr6_row = egr_row[223:192];
    assign egr6_payload = egr_payload[216:186];
    assign egr6_hit = egr_hit[6];

    assign egr7_valid = egr_valid[7];
    assign egr7_row = egr_row[255:224];
    assign egr7_payload = egr_payload[247:217];
    assign egr7_hit = egr_hit[7];

    // Counters
    wire [63:0] snap_probes;
    wire [63:0] snap_hits;
    wire [31:0] snap_builds;
    wire [31:0] snap_displacements;
    wire [31:0] snap_stashed;
    wire [31:0] snap_overflows;
    wire [31:0] snap_phase_errors;

    hj_counters u_counters (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .snap_link_rst_n(ahb_link_rst_n),
        .probe_accept(lane_probe),
        .hit(egr_valid & egr_hit),
        .phase_error(lane_phase_error),
        .build_accept(lane_build),
        .displacement(ins_displacement[0]),
        .stash(ins_stash[0]),
        .overflow(ins_overflow[0]),
        .snap_req(snap_req),
        .snap_ack(snap_ack),
        .snap_probes(snap_probes),
        .snap_hits(snap_hits),
        .snap_builds(snap_builds),
        .snap_displacements(snap_displacements),
        .snap_stashed(snap_stashed),
        .snap_overflows(snap_overflows),
        .snap_phase_errors(snap_phase_errors)
    );

    // AHB-Lite slave
    hj_ahb_regs u_ahb_regs (
        .hclk(hclk),
        .hresetn(hresetn),
        .core_rst_n(core_rst_ahb_n),
        .scan_en(scan_en),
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
        .phase_req(phase_req),
        .phase_ack(phase_ack),
        .phase_code(phase_code),
        .status_req(status_req),
        .status_ack(status_ack),
        .status_word(status_word),
        .snap_req(snap_req),
        .snap_ack(snap_ack),
        .snap_probes(snap_probes),
        .snap_hits(snap_hits),
        .snap_builds(snap_builds),
        .snap_displacements(snap_displacements),
        .snap_stashed(snap_stashed),
        .snap_overflows(snap_overflows),
        .snap_phase_errors(snap_phase_errors),
        .seeds(seeds)
    );

    // JTAG
    hj_tap #(
        .MANUFACTURER_ID(TAP_MANUFACTURER_ID)
    ) u_tap (
        .tck(tck),
        .tms(tms),
        .tdi(tdi),
        .trst_n(trst_n),
        .test_mode(test_mode),
        .core_rst_n(core_rst_tap_n),
        .tdo(tdo),
        .tdo_en(tdo_en),
        .bist_req(bist_req),
        .bist_ack(bist_ack),
        .bist_running(bist_running),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    // Scan channel i enters segment i mod 2 of slice i div 2 through a
    // lockup latch on the launching clock
    wire [15:0] slice_scan_in;

    hj_lockup u_scan_entry_0 (
        .clk(clk_core),
        .d(scan_in[0]),
        .q(slice_scan_in[0])
    );

    hj_lockup u_scan_entry_1 (
        .clk(clk_core),
        .d(scan_in[1]),
        .q(slice_scan_in[1])
    );

    hj_lockup u_scan_entry_2 (
        .clk(clk_core),
        .d(scan_in[2]),
        .q(slice_scan_in[2])
    );

    hj_lockup u_scan_entry_3 (
        .clk(clk_core),
        .d(scan_in[3]),
        .q(slice_scan_in[3])
    );

    hj_lockup u_scan_entry_4 (
        .clk(clk_core),
        .d(scan_in[4]),
        .q(slice_scan_in[4])
    );

    hj_lockup u_scan_entry_5 (
        .clk(clk_core),
        .d(scan_in[5]),
        .q(slice_scan_in[5])
    );

    hj_lockup u_scan_entry_6 (
        .clk(clk_core),
        .d(scan_in[6]),
        .q(slice_scan_in[6])
    );

    hj_lockup u_scan_entry_7 (
        .clk(clk_core),
        .d(scan_in[7]),
        .q(slice_scan_in[7])
    );

    hj_lockup u_scan_entry_8 (
        .clk(clk_core),
        .d(scan_in[8]),
        .q(slice_scan_in[8])
    );

    hj_lockup u_scan_entry_9 (
        .clk(clk_core),
        .d(scan_in[9]),
        .q(slice_scan_in[9])
    );

    hj_lockup u_scan_entry_10 (
        .clk(clk_core),
        .d(scan_in[10]),
        .q(slice_scan_in[10])
    );

    hj_lockup u_scan_entry_11 (
        .clk(clk_core),
        .d(scan_in[11]),
        .q(slice_scan_in[11])
    );

    hj_lockup u_scan_entry_12 (
        .clk(clk_core),
        .d(scan_in[12]),
        .q(slice_scan_in[12])
    );

    hj_lockup u_scan_entry_13 (
        .clk(clk_core),
        .d(scan_in[13]),
        .q(slice_scan_in[13])
    );

    hj_lockup u_scan_entry_14 (
        .clk(clk_core),
        .d(scan_in[14]),
        .q(slice_scan_in[14])
    );

    hj_lockup u_scan_entry_15 (
        .clk(clk_core),
        .d(scan_in[15]),
        .q(slice_scan_in[15])
    );

    // Slices, slice 0 at the south
    hj_slice u_slice_0 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n),
        .probe_valid(lane_probe[0]),
        .probe_key(lane_key[31:0]),
        .probe_row(lane_row[31:0]),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start),
        .scan_in(slice_scan_in[1:0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .res_valid(res_valid[0]),
        .res_row(res_row[31:0]),
        .res_payload(res_payload[30:0]),
        .res_hit(res_hit[0]),
        .ins_dequeue(ins_dequeue[0]),
        .ins_busy(ins_busy[0]),
        .ins_displacement(ins_displacement[0]),
        .ins_stash(ins_stash[0]),
        .ins_overflow(ins_overflow[0]),
        .bist_done(slice_bist_done[0]),
        .bist_fail(slice_bist_fail[0 +: WAYS]),
        .scan_out(scan_out[1:0])
    );

    hj_slice u_slice_1 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n),
        .probe_valid(lane_probe[1]),
        .probe_key(lane_key[63:32]),
        .probe_row(lane_row[63:32]),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start),
        .scan_in(slice_scan_in[3:2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .res_valid(res_valid[1]),
        .res_row(res_row[63:32]),
        .res_payload(res_payload[61:31]),
        .res_hit(res_hit[1]),
        .ins_dequeue(ins_dequeue[1]),
        .ins_busy(ins_busy[1]),
        .ins_displacement(ins_displacement[1]),
        .ins_stash(ins_stash[1]),
        .ins_overflow(ins_overflow[1]),
        .bist_done(slice_bist_done[1]),
        .bist_fail(slice_bist_fail[WAYS +: WAYS]),
        .scan_out(scan_out[3:2])
    );

    hj_slice u_slice_2 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n),
        .probe_valid(lane_probe[2]),
        .probe_key(lane_key[95:64]),
        .probe_row(lane_row[95:64]),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start),
        .scan_in(slice_scan_in[5:4]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .res_valid(res_valid[2]),
        .res_row(res_row[95:64]),
        .res_payload(res_payload[92:62]),
        .res_hit(res_hit[2]),
        .ins_dequeue(ins_dequeue[2]),
        .ins_busy(ins_busy[2]),
        .ins_displacement(ins_displacement[2]),
        .ins_stash(ins_stash[2]),
        .ins_overflow(ins_overflow[2]),
        .bist_done(slice_bist_done[2]),
        .bist_fail(slice_bist_fail[2*WAYS +: WAYS]),
        .scan_out(scan_out[5:4])
    );

    hj_slice u_slice_3 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n),
        .probe_valid(lane_probe[3]),
        .probe_key(lane_key[127:96]),
        .probe_row(lane_row[127:96]),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start),
        .scan_in(slice_scan_in[7:6]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .res_valid(res_valid[3]),
        .res_row(res_row[127:96]),
        .res_payload(res_payload[123:93]),
        .res_hit(res_hit[3]),
        .ins_dequeue(ins_dequeue[3]),
        .ins_busy(ins_busy[3]),
        .ins_displacement(ins_displacement[3]),
        .ins_stash(ins_stash[3]),
        .ins_overflow(ins_overflow[3]),
        .bist_done(slice_bist_done[3]),
        .bist_fail(slice_bist_fail[3*WAYS +: WAYS]),
        .scan_out(scan_out[7:6])
    );

    hj_slice u_slice_4 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n),
        .probe_valid(lane_probe[4]),
        .probe_key(lane_key[159:128]),
        .probe_row(lane_row[159:128]),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start),
        .scan_in(slice_scan_in[9:8]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .res_valid(res_valid[4]),
        .res_row(res_row[159:128]),
        .res_payload(res_payload[154:124]),
        .res_hit(res_hit[4]),
        .ins_dequeue(ins_dequeue[4]),
        .ins_busy(ins_busy[4]),
        .ins_displacement(ins_displacement[4]),
        .ins_stash(ins_stash[4]),
        .ins_overflow(ins_overflow[4]),
        .bist_done(slice_bist_done[4]),
        .bist_fail(slice_bist_fail[4*WAYS +: WAYS]),
        .scan_out(scan_out[9:8])
    );

    hj_slice u_slice_5 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n),
        .probe_valid(lane_probe[5]),
        .probe_key(lane_key[191:160]),
        .probe_row(lane_row[191:160]),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start),
        .scan_in(slice_scan_in[11:10]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .res_valid(res_valid[5]),
        .res_row(res_row[191:160]),
        .res_payload(res_payload[185:155]),
        .res_hit(res_hit[5]),
        .ins_dequeue(ins_dequeue[5]),
        .ins_busy(ins_busy[5]),
        .ins_displacement(ins_displacement[5]),
        .ins_stash(ins_stash[5]),
        .ins_overflow(ins_overflow[5]),
        .bist_done(slice_bist_done[5]),
        .bist_fail(slice_bist_fail[5*WAYS +: WAYS]),
        .scan_out(scan_out[11:10])
    );

    hj_slice u_slice_6 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n),
        .probe_valid(lane_probe[6]),
        .probe_key(lane_key[223:192]),
        .probe_row(lane_row[223:192]),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start),
        .scan_in(slice_scan_in[13:12]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .res_valid(res_valid[6]),
        .res_row(res_row[223:192]),
        .res_payload(res_payload[216:186]),
        .res_hit(res_hit[6]),
        .ins_dequeue(ins_dequeue[6]),
        .ins_busy(ins_busy[6]),
        .ins_displacement(ins_displacement[6]),
        .ins_stash(ins_stash[6]),
        .ins_overflow(ins_overflow[6]),
        .bist_done(slice_bist_done[6]),
        .bist_fail(slice_bist_fail[6*WAYS +: WAYS]),
        .scan_out(scan_out[13:12])
    );

    hj_slice u_slice_7 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n),
        .probe_valid(lane_probe[7]),
        .probe_key(lane_key[255:224]),
        .probe_row(lane_row[255:224]),
        .build_valid(build_valid),
        .build_key(build_key),
        .build_payload(build_payload),
        .cfg_phase(cfg_phase),
        .cfg_clear(cfg_clear),
        .cfg_seed_valid(cfg_seed_valid),
        .cfg_seed_addr(cfg_seed_addr),
        .cfg_seed_data(cfg_seed_data),
        .bist_start(bist_start),
        .scan_in(slice_scan_in[15:14]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .res_valid(res_valid[7]),
        .res_row(res_row[255:224]),
        .res_payload(res_payload[247:217]),
        .res_hit(res_hit[7]),
        .ins_dequeue(ins_dequeue[7]),
        .ins_busy(ins_busy[7]),
        .ins_displacement(ins_displacement[7]),
        .ins_stash(ins_stash[7]),
        .ins_overflow(ins_overflow[7]),
        .bist_done(slice_bist_done[7]),
        .bist_fail(slice_bist_fail[7*WAYS +: WAYS]),
        .scan_out(scan_out[15:14])
    );

endmodule
