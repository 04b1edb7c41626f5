// ==========================================================================
// oban_simd.sv : OBAN-CU SIMD partition
// ==========================================================================

module oban_simd
    import oban_simd_pkg::*;
#(
    parameter int NUM_COLLECTORS = 2
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out,
    input  logic          iss_valid,
    input  logic [29:0]   iss_op,
    output logic          iss_credit,
    input  logic          wb_valid,
    input  logic          wb_xlane,
    input  logic [2:0]    wb_wave,
    input  logic [4:0]    wb_reg,
    input  logic [1:0]    wb_pass,
    input  logic [255:0]  wb_data,
    output logic          wb_credit,
    output logic          xo_valid,
    output logic          xo_xlane,
    output logic [255:0]  xo_data,
    input  logic          so_grant,
    output logic          so_valid,
    output logic [255:0]  so_data,
    output logic [7:0]    so_mask,
    input  logic          cfg_valid,
    input  logic          cfg_write,
    input  logic [1:0]    cfg_addr,
    input  logic [31:0]   cfg_wdata,
    output logic          cfg_rvalid,
    output logic [31:0]   cfg_rdata
);

    localparam int N = NUM_COLLECTORS;

    // Scan chains are stitched by the flow.
    assign scan_out = 16'd0;

    // ----------------------------------------------------------------------
    // Reset and issue registers
    // ----------------------------------------------------------------------
    logic        reset_n;
    logic        issue_valid;
    logic [29:0] issue_op;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= iss_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_op <= iss_op;
    end

    // Store grant register
    logic        store_grant_in;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            store_grant_in <= 1'b0;
        end else begin
            store_grant_in <= so_grant;
        end
    end

    logic [1:0]      issue_kind;
    logic [2:0]      issue_wave;
    logic [4:0]      issue_opcode;
    logic [4:0]      issue_dst;
    logic [2:0][4:0] issue_source;

    assign issue_kind   = issue_op[29:28];
    assign issue_wave   = issue_op[27:25];
    assign issue_opcode = issue_op[24:20];
    assign issue_dst    = issue_op[19:15];
    assign issue_source = {issue_op[4:0], issue_op[9:5], issue_op[14:10]};

    // A LOAD comes as a STORE kind with opcode bit 0 set.
    logic                   issue_valu;
    logic                   issue_store;
    logic                   issue_load;
    logic                   issue_reduce;
    logic                   issue_xlane;
    assign issue_valu   = issue_valid && (issue_kind == KIND_VALU);
    assign issue_store  = issue_valid && (issue_kind == KIND_STORE) && !issue_opcode[0];
    assign issue_load   = issue_valid && (issue_kind == KIND_STORE) && issue_opcode[0];
    assign issue_reduce = issue_valid && (issue_kind == KIND_REDUCE);
    assign issue_xlane  = issue_valid && (issue_kind == KIND_XLANE);

    // ----------------------------------------------------------------------
    // Shared signals
    // ----------------------------------------------------------------------
    logic                   ex1_valid;
    logic                   ex1_write;
    logic [2:0]             ex1_wave;
    logic [4:0]             ex1_dst;
    logic [1:0]             ex1_bank;
    logic                   ex2_valid;
    logic [3:0]             ex2_write_bank;
    logic [3:0]             ex2_queue_bank;
    logic [2:0]             ex2_wave;
    logic [4:0]             ex2_dst;
    logic [255:0]           ex2_data;
    logic                   lane_stall;
    logic                   mask_write;
    logic [1:0]             mask_pass;
    logic [7:0]             mask_bits;

    logic [N-1:0]           collector_in_use;
    logic [N-1:0]           collector_valid;
    logic [N-1:0][2:0]      collector_wave;
    logic [N-1:0][4:0]      collector_dst;
    logic [N-1:0]           collector_compare;
    logic [N-1:0][1:0]      collector_next_pass;
    logic [N-1:0]           collector_dispatch;
    logic [N-1:0]           collector_oldest;
    logic [N-1:0]           collector_last_ready;
    logic [N-1:0]           collector_all_ready;

    logic                   allocate;
    logic                   candidate_valid;
    logic [2:0]             candidate_wave;
    logic [4:0]             candidate_opcode;
    logic [4:0]             candidate_dst;
    logic [2:0][4:0]        candidate_source;
    logic [2:0]             candidate_use;
    logic [2:0][3:0]        candidate_request;
    logic [2:0][3:0]        candidate_forward;
    logic [3:0][2:0]        candidate_bank_source;
    logic [3:0][7:0]        candidate_row;
    logic [31:0]            candidate_mask;

    logic                   queued_same_wave;
    logic [2:0]             queued_same_wave_after;
    logic                   in_stream_present;
    logic [3:0]             in_stream_count;
    logic [1:0]             in_stream_leaving;
    logic                   store_leave;
    logic [2:0]             store_leave_wave;
    logic                   reduce_leave;
    logic [2:0]             reduce_leave_wave;
    logic                   xlane_done;
    logic [2:0]             xlane_done_wave;
    logic [7:0]             load_started;
    logic                   load_written;
    logic [2:0]             load_written_wave;
    logic                   load_done;
    logic [2:0]             load_done_wave;

    logic                   dispatch_valid;
    logic [4:0]             dispatch_opcode;
    logic                   dispatch_compare;
    logic [2:0]             dispatch_wave;
    logic [4:0]             dispatch_dst;
    logic [1:0]             dispatch_pass;
    logic [2:0][255:0]      dispatch_operand;
    logic [7:0]             dispatch_mask;
    logic                   conflict;

    logic [2:0]             store_mask_wave;
    logic [1:0]             store_mask_pass;
    logic [7:0]             store_mask_bits;

    logic                   store_request;
    logic [1:0]             store_bank;
    logic [7:0]             store_row;
    logic                   store_grant;
    logic                   reduce_request;
    logic [1:0]             reduce_bank;
    logic [7:0]             reduce_row;
    logic                   reduce_grant;
    logic                   xlane_request;
    logic [1:0]             xlane_bank;
    logic [7:0]             xlane_row;
    logic                   xlane_grant;
    logic                   queue_request;
    logic [1:0]             queue_bank;
    logic [7:0]             queue_row;
    logic [255:0]           queue_data;
    logic                   queue_grant;
    logic [3:0]             collector_request;
    logic [3:0][7:0]        collector_row;
    logic [3:0]             collector_grant;

    logic [3:0]             bank_enable;
    logic [3:0]             bank_write;
    logic [3:0][7:0]        bank_row;
    logic [3:0][255:0]      bank_write_data;
    logic [3:0][255:0]      bank_read_data;

    // ----------------------------------------------------------------------
    // Op queue
    // ----------------------------------------------------------------------
    oban_simd_opqueue #(
        .NUM_COLLECTORS (N)
    ) u_opqueue (
        .clk                    (clk),
        .reset_n                (reset_n),
        .in_valid               (issue_valu),
        .in_wave                (issue_wave),
        .in_opcode              (issue_opcode),
        .in_dst                 (issue_dst),
        .in_source              (issue_source),
        .in_stream_present      (in_stream_present),
        .in_stream_count        (in_stream_count),
        .in_stream_leaving      (in_stream_leaving),
        .queued_same_wave       (queued_same_wave),
        .queued_same_wave_after (queued_same_wave_after),
        .store_leave            (store_leave),
        .store_leave_wave       (store_leave_wave),
        .reduce_leave           (reduce_leave),
        .reduce_leave_wave      (reduce_leave_wave),
        .xlane_done             (xlane_done),
        .xlane_done_wave        (xlane_done_wave),
        .load_done              (load_done),
        .load_done_wave         (load_done_wave),
        .collector_valid        (collector_valid),
        .collector_wave         (collector_wave),
        .ex1_write              (ex1_write),
        .ex1_wave               (ex1_wave),
        .ex1_dst                (ex1_dst),
        .ex1_bank               (ex1_bank),
        .ex2_write_bank         (ex2_write_bank),
        .ex2_wave               (ex2_wave),
        .ex2_dst                (ex2_dst),
        .allocate               (allocate),
        .candidate_valid        (candidate_valid),
        .candidate_wave         (candidate_wave),
        .candidate_opcode       (candidate_opcode),
        .candidate_dst          (candidate_dst),
        .candidate_source       (candidate_source),
        .candidate_use          (candidate_use),
        .candidate_request      (candidate_request),
        .candidate_forward      (candidate_forward),
        .candidate_bank_source  (candidate_bank_source),
        .candidate_row          (candidate_row)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            iss_credit <= 1'b0;
        end else begin
            iss_credit <= allocate;
        end
    end

    // ----------------------------------------------------------------------
    // Operand collectors
    // ----------------------------------------------------------------------
    oban_simd_collectors #(
        .NUM_COLLECTORS (N)
    ) u_collectors (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .in_use                (collector_in_use),
        .lane_stall            (lane_stall),
        .candidate_valid       (candidate_valid),
        .candidate_wave        (candidate_wave),
        .candidate_opcode      (candidate_opcode),
        .candidate_dst         (candidate_dst),
        .candidate_source      (candidate_source),
        .candidate_use         (candidate_use),
        .candidate_request     (candidate_request),
        .candidate_forward     (candidate_forward),
        .candidate_bank_source (candidate_bank_source),
        .candidate_row         (candidate_row),
        .candidate_mask        (candidate_mask),
        .allocate              (allocate),
        .request               (collector_request),
        .request_row           (collector_row),
        .grant                 (collector_grant),
        .conflict              (conflict),
        .bank_read_data        (bank_read_data),
        .ex1_write             (ex1_write),
        .ex1_wave              (ex1_wave),
        .ex1_dst               (ex1_dst),
        .ex1_bank              (ex1_bank),
        .ex2_write_bank        (ex2_write_bank),
        .ex2_wave              (ex2_wave),
        .ex2_dst               (ex2_dst),
        .ex2_data              (ex2_data),
        .collector_valid       (collector_valid),
        .collector_wave        (collector_wave),
        .collector_dst         (collector_dst),
        .collector_compare     (collector_compare),
        .collector_next_pass   (collector_next_pass),
        .collector_dispatch    (collector_dispatch),
        .collector_oldest      (collector_oldest),
        .collector_last_ready  (collector_last_ready),
        .collector_all_ready   (collector_all_ready),
        .dispatch_valid        (dispatch_valid),
        .dispatch_opcode       (dispatch_opcode),
        .dispatch_compare      (dispatch_compare),
        .dispatch_wave         (dispatch_wave),
        .dispatch_dst          (dispatch_dst),
        .dispatch_pass         (dispatch_pass),
        .dispatch_operand      (dispatch_operand),
        .dispatch_mask         (dispatch_mask)
    );

    // ----------------------------------------------------------------------
    // Lanes and lane mask
    // ----------------------------------------------------------------------
    oban_simd_execute u_execute (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .lane_stall       (lane_stall),
        .dispatch_valid   (dispatch_valid),
        .dispatch_opcode  (dispatch_opcode),
        .dispatch_compare (dispatch_compare),
        .dispatch_wave    (dispatch_wave),
        .dispatch_dst     (dispatch_dst),
        .dispatch_pass    (dispatch_pass),
        .dispatch_operand (dispatch_operand),
        .dispatch_mask    (dispatch_mask),
        .ex1_valid        (ex1_valid),
        .ex1_write        (ex1_write),
        .ex1_wave         (ex1_wave),
        .ex1_dst          (ex1_dst),
        .ex1_bank         (ex1_bank),
        .mask_write       (mask_write),
        .mask_pass        (mask_pass),
        .mask_bits        (mask_bits),
        .ex2_valid        (ex2_valid),
        .ex2_write_bank   (ex2_write_bank),
        .ex2_queue_bank   (ex2_queue_bank),
        .ex2_wave         (ex2_wave),
        .ex2_dst          (ex2_dst),
        .ex2_data         (ex2_data)
    );

    oban_simd_lanemask u_lanemask (
        .clk            (clk),
        .reset_n        (reset_n),
        .write          (mask_write),
        .write_wave     (ex1_wave),
        .write_pass     (mask_pass),
        .write_bits     (mask_bits),
        .wave_read      (candidate_wave),
        .wave_mask      (candidate_mask),
        .pass_read_wave (store_mask_wave),
        .pass_read      (store_mask_pass),
        .pass_mask      (store_mask_bits)
    );

    // ----------------------------------------------------------------------
    // Streaming reads
    // ----------------------------------------------------------------------
    oban_simd_streams #(
        .NUM_COLLECTORS (N)
    ) u_streams (
        .clk                    (clk),
        .reset_n                (reset_n),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .in_store               (issue_store),
        .in_reduce              (issue_reduce),
        .in_xlane               (issue_xlane),
        .in_load                (issue_load),
        .in_wave                (issue_wave),
        .in_source              (issue_source[0]),
        .store_grant_in         (store_grant_in),
        .in_stream_present      (in_stream_present),
        .in_stream_count        (in_stream_count),
        .in_stream_leaving      (in_stream_leaving),
        .queued_same_wave       (queued_same_wave),
        .queued_same_wave_after (queued_same_wave_after),
        .allocate               (allocate),
        .allocate_wave          (candidate_wave),
        .collector_valid        (collector_valid),
        .collector_wave         (collector_wave),
        .collector_dst          (collector_dst),
        .collector_compare      (collector_compare),
        .collector_next_pass    (collector_next_pass),
        .collector_dispatch     (collector_dispatch),
        .collector_oldest       (collector_oldest),
        .collector_last_ready   (collector_last_ready),
        .collector_all_ready    (collector_all_ready),
        .ex1_valid              (ex1_valid),
        .ex1_write              (ex1_write),
        .ex1_wave               (ex1_wave),
        .ex1_dst                (ex1_dst),
        .ex1_bank               (ex1_bank),
        .ex2_valid              (ex2_valid),
        .ex2_write_bank         (ex2_write_bank),
        .ex2_wave               (ex2_wave),
        .ex2_dst                (ex2_dst),
        .ex2_data               (ex2_data),
        .store_mask_wave        (store_mask_wave),
        .store_mask_pass        (store_mask_pass),
        .store_mask_bits        (store_mask_bits),
        .xlane_done             (xlane_done),
        .xlane_done_wave        (xlane_done_wave),
        .load_started           (load_started),
        .load_written           (load_written),
        .load_written_wave      (load_written_wave),
        .load_done              (load_done),
        .load_done_wave         (load_done_wave),
        .store_leave            (store_leave),
        .store_leave_wave       (store_leave_wave),
        .reduce_leave           (reduce_leave),
        .reduce_leave_wave      (reduce_leave_wave),
        .store_request          (store_request),
        .store_bank             (store_bank),
        .store_row              (store_row),
        .store_grant            (store_grant),
        .reduce_request         (reduce_request),
        .reduce_bank            (reduce_bank),
        .reduce_row             (reduce_row),
        .reduce_grant           (reduce_grant),
        .xlane_request          (xlane_request),
        .xlane_bank             (xlane_bank),
        .xlane_row              (xlane_row),
        .xlane_grant            (xlane_grant),
        .bank_read_data         (bank_read_data),
        .lane_stall             (lane_stall),
        .so_valid               (so_valid),
        .so_data                (so_data),
        .so_mask                (so_mask),
        .xo_valid               (xo_valid),
        .xo_xlane               (xo_xlane),
        .xo_data                (xo_data)
    );

    // ----------------------------------------------------------------------
    // Write queue
    // ----------------------------------------------------------------------
    oban_simd_writeq u_writeq (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .wb_valid        (wb_valid),
        .wb_xlane        (wb_xlane),
        .wb_wave         (wb_wave),
        .wb_reg          (wb_reg),
        .wb_pass         (wb_pass),
        .wb_data         (wb_data),
        .wb_credit       (wb_credit),
        .request         (queue_request),
        .request_bank    (queue_bank),
        .request_row     (queue_row),
        .request_data    (queue_data),
        .grant           (queue_grant),
        .load_started      (load_started),
        .xlane_done        (xlane_done),
        .xlane_done_wave   (xlane_done_wave),
        .load_written      (load_written),
        .load_written_wave (load_written_wave)
    );

    // ----------------------------------------------------------------------
    // Bank arbiter and register file
    // ----------------------------------------------------------------------
    oban_simd_arbiter u_arbiter (
        .ex2_write_bank    (ex2_write_bank),
        .ex2_queue_bank    (ex2_queue_bank),
        .ex2_wave          (ex2_wave),
        .ex2_dst           (ex2_dst),
        .ex2_data          (ex2_data),
        .lane_stall        (lane_stall),
        .store_request     (store_request),
        .store_bank        (store_bank),
        .store_row         (store_row),
        .store_grant       (store_grant),
        .reduce_request    (reduce_request),
        .reduce_bank       (reduce_bank),
        .reduce_row        (reduce_row),
        .reduce_grant      (reduce_grant),
        .xlane_request     (xlane_request),
        .xlane_bank        (xlane_bank),
        .xlane_row         (xlane_row),
        .xlane_grant       (xlane_grant),
        .queue_request     (queue_request),
        .queue_bank        (queue_bank),
        .queue_row         (queue_row),
        .queue_data        (queue_data),
        .queue_grant       (queue_grant),
        .collector_request (collector_request),
        .collector_row     (collector_row),
        .collector_grant   (collector_grant),
        .bank_enable       (bank_enable),
        .bank_write        (bank_write),
        .bank_row          (bank_row),
        .bank_write_data   (bank_write_data)
    );

    oban_vrf u_vrf (
        .clk             (clk),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_row        (bank_row),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data)
    );

    // ----------------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------------
    oban_simd_config #(
        .NUM_COLLECTORS (N)
    ) u_config (
        .clk              (clk),
        .reset_n          (reset_n),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .pass_sent        (dispatch_valid),
        .conflict         (conflict),
        .collector_in_use (collector_in_use)
    );

endmodule
