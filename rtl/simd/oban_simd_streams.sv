// ==========================================================================
// oban_simd_streams.sv : store, reduction and cross-lane reads
// ==========================================================================

module oban_simd_streams #(
    parameter int NUM_COLLECTORS = 2
) (
    input  logic                            clk,
    input  logic                            reset_n,
    input  logic                            scan_en,
    input  logic                            test_mode,

    // op in the partition issue register
    input  logic                            in_store,
    input  logic                            in_reduce,
    input  logic                            in_xlane,
    input  logic                            in_load,
    input  logic [2:0]                      in_wave,
    input  logic [4:0]                      in_source,

    // store grant register
    input  logic                            store_grant_in,

    output logic                            in_stream_present,
    output logic [3:0]                      in_stream_count,
    output logic [1:0]                      in_stream_leaving,

    // op queue
    input  logic                            queued_same_wave,
    input  logic [2:0]                      queued_same_wave_after,
    input  logic                            allocate,
    input  logic [2:0]                      allocate_wave,

    // held ops
    input  logic [NUM_COLLECTORS-1:0]       collector_valid,
    input  logic [NUM_COLLECTORS-1:0][2:0]  collector_wave,
    input  logic [NUM_COLLECTORS-1:0][4:0]  collector_dst,
    input  logic [NUM_COLLECTORS-1:0]       collector_compare,
    input  logic [NUM_COLLECTORS-1:0][1:0]  collector_next_pass,
    input  logic [NUM_COLLECTORS-1:0]       collector_dispatch,
    input  logic [NUM_COLLECTORS-1:0]       collector_oldest,
    input  logic [NUM_COLLECTORS-1:0]       collector_last_ready,
    input  logic [NUM_COLLECTORS-1:0]       collector_all_ready,

    // lanes
    input  logic                            ex1_valid,
    input  logic                            ex1_write,
    input  logic [2:0]                      ex1_wave,
    input  logic [4:0]                      ex1_dst,
    input  logic [1:0]                      ex1_bank,
    input  logic                            ex2_valid,
    input  logic [3:0]                      ex2_write_bank,
    input  logic [2:0]                      ex2_wave,
    input  logic [4:0]                      ex2_dst,
    input  logic [255:0]                    ex2_data,

    // lane mask
    output logic [2:0]                      store_mask_wave,
    output logic [1:0]                      store_mask_pass,
    input  logic [7:0]                      store_mask_bits,

    // cross-lane results written
    input  logic                            xlane_done,
    input  logic [2:0]                      xlane_done_wave,

    // LOADs started, and load returns written
    output logic [7:0]                      load_started,
    input  logic                            load_written,
    input  logic [2:0]                      load_written_wave,
    output logic                            load_done,
    output logic [2:0]                      load_done_wave,

    // stream ops leaving
    output logic                            store_leave,
    output logic [2:0]                      store_leave_wave,
    output logic                            reduce_leave,
    output logic [2:0]                      reduce_leave_wave,

    // bank reads
    output logic                            store_request,
    output logic [1:0]                      store_bank,
    output logic [7:0]                      store_row,
    input  logic                            store_grant,
    output logic                            reduce_request,
    output logic [1:0]                      reduce_bank,
    output logic [7:0]                      reduce_row,
    input  logic                            reduce_grant,
    output logic                            xlane_request,
    output logic [1:0]                      xlane_bank,
    output logic [7:0]                      xlane_row,
    input  logic                            xlane_grant,
    input  logic [3:0][255:0]               bank_read_data,

    // lanes held for a store pass
    output logic                            lane_stall,

    // partition outputs
    output logic                            so_valid,
    output logic [255:0]                    so_data,
    output logic [7:0]                      so_mask,
    output logic                            xo_valid,
    output logic                            xo_xlane,
    output logic [255:0]                    xo_data
);

    localparam int N = NUM_COLLECTORS;

    // ----------------------------------------------------------------------
    // Cross-lane ops present
    // ----------------------------------------------------------------------
    // An XLANE op is present from its arrival until its pass 3 result is
    // written, well after its slot is free. The top issues the next XLANE
    // only once the crossbar has sent every result pass, and a SIMD's write
    // queue holds at most four passes, so two entries are enough.
    logic [1:0]      present_valid;
    logic [1:0][2:0] present_wave;
    logic            xlane_same_wave;
    logic [1:0]      xlane_same_wave_count;
    logic            xlane_same_wave_leaving;
    logic [1:0]      xlane_same_wave_after;

    logic [1:0]      present_kept;
    logic [1:0]      present_slot;

    assign present_kept[0] = xlane_done ? present_valid[1] : present_valid[0];
    assign present_kept[1] = !xlane_done && present_valid[1];
    assign present_slot[0] = in_xlane && !present_kept[0];
    assign present_slot[1] = in_xlane && present_kept[0] && !present_kept[1];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            present_valid <= '0;
        end else begin
            present_valid <= present_kept | present_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (present_slot[0]) begin
            present_wave[0] <= in_wave;
        end else if (xlane_done) begin
            present_wave[0] <= present_wave[1];
        end
        if (present_slot[1]) begin
            present_wave[1] <= in_wave;
        end
    end

    always_comb begin
        xlane_same_wave_count = '0;
        for (int i = 0; i < 2; i++) begin
            if (present_valid[i] && (present_wave[i] == in_wave)) begin
                xlane_same_wave_count = xlane_same_wave_count + 2'd1;
            end
        end
    end

    assign xlane_same_wave         = (xlane_same_wave_count != 2'd0);

    // ----------------------------------------------------------------------
    // LOADs present
    // ----------------------------------------------------------------------
    // A LOAD waits in order in the LOAD queue until no older op of its wave
    // is left, then marks its wave started, which lets the write queue write
    // that wave's returns. It is present until its fourth return is written.
    // The top owes the sender four LOADs per SIMD at most, and a LOAD whose
    // four returns have all left the top has started, so four entries do.
    localparam int LOADS = 4;

    logic [LOADS-1:0]       load_valid;
    logic [LOADS-1:0][2:0]  load_wave;
    logic [LOADS-1:0][2:0]  load_valu_count;
    logic [LOADS-1:0][1:0]  load_xlane_count;
    logic [LOADS-1:0][2:0]  load_stream_count;
    logic [7:0][1:0]        load_passes;
    logic                   load_start;
    logic                   load_held_same_wave;
    logic [2:0]             load_same_wave_count;
    logic                   load_same_wave;
    logic                   load_same_wave_leaving;
    logic [2:0]             load_same_wave_after;

    always_comb begin
        load_same_wave_count = 3'(load_started[in_wave]);
        for (int i = 0; i < LOADS; i++) begin
            if (load_valid[i] && (load_wave[i] == in_wave)) begin
                load_same_wave_count = load_same_wave_count + 3'd1;
            end
        end
    end

    assign load_done              = load_written && (load_passes[load_written_wave] == 2'd3);
    assign load_done_wave         = load_written_wave;
    assign load_same_wave         = (load_same_wave_count != 3'd0);
    assign load_same_wave_leaving = load_done && (load_done_wave == in_wave);
    assign load_same_wave_after   = load_same_wave_count - 3'(load_same_wave_leaving);
    assign xlane_same_wave_leaving = xlane_done && (present_wave[0] == in_wave);
    assign xlane_same_wave_after   = xlane_same_wave_count - 2'(xlane_same_wave_leaving);

    // ----------------------------------------------------------------------
    // Store and reduction streams
    // ----------------------------------------------------------------------
    logic       store_handled;
    logic       store_ready;
    logic [2:0] store_wave;
    logic [4:0] store_source;
    logic [1:0] store_pass;
    logic       store_same_wave;
    logic [2:0] store_same_wave_count;
    logic       store_same_wave_leaving;
    logic       reduce_handled;
    logic       reduce_ready;
    logic [2:0] reduce_wave;
    logic [4:0] reduce_source;
    logic [1:0] reduce_pass;
    logic       reduce_same_wave;
    logic [2:0] reduce_same_wave_count;
    logic       reduce_same_wave_leaving;
    logic       stream_push_ready;

    assign stream_push_ready = !queued_same_wave && !xlane_same_wave && !load_same_wave;

    oban_simd_stream #(
        .DEPTH (2)
    ) u_store_stream (
        .clk              (clk),
        .reset_n          (reset_n),
        .push             (in_store),
        .push_ready       (stream_push_ready),
        .push_wave        (in_wave),
        .push_source      (in_source),
        .push_valu_count  (queued_same_wave_after),
        .push_xlane_count (xlane_same_wave_after),
        .push_load_count  (load_same_wave_after),
        .allocate         (allocate),
        .allocate_wave    (allocate_wave),
        .xlane_done       (xlane_done),
        .xlane_done_wave  (xlane_done_wave),
        .load_done        (load_done),
        .load_done_wave   (load_done_wave),
        .handled          (store_handled),
        .head_ready       (store_ready),
        .head_wave        (store_wave),
        .head_source      (store_source),
        .head_pass        (store_pass),
        .leave            (store_leave),
        .wave_present     (store_same_wave),
        .wave_count       (store_same_wave_count),
        .wave_leaving     (store_same_wave_leaving)
    );

    oban_simd_stream #(
        .DEPTH (4)
    ) u_reduce_stream (
        .clk              (clk),
        .reset_n          (reset_n),
        .push             (in_reduce),
        .push_ready       (stream_push_ready),
        .push_wave        (in_wave),
        .push_source      (in_source),
        .push_valu_count  (queued_same_wave_after),
        .push_xlane_count (xlane_same_wave_after),
        .push_load_count  (load_same_wave_after),
        .allocate         (allocate),
        .allocate_wave    (allocate_wave),
        .xlane_done       (xlane_done),
        .xlane_done_wave  (xlane_done_wave),
        .load_done        (load_done),
        .load_done_wave   (load_done_wave),
        .handled          (reduce_handled),
        .head_ready       (reduce_ready),
        .head_wave        (reduce_wave),
        .head_source      (reduce_source),
        .head_pass        (reduce_pass),
        .leave            (reduce_leave),
        .wave_present     (reduce_same_wave),
        .wave_count       (reduce_same_wave_count),
        .wave_leaving     (reduce_same_wave_leaving)
    );

    assign store_leave_wave  = store_wave;
    assign reduce_leave_wave = reduce_wave;

    // Counts of the issue register's wave, with the store and reduction that
    // leave at the coming edge given apart so that the op queue subtracts
    // them last. A cross-lane op leaving at that edge stays in the count,
    // because the op queue takes that event one edge late.
    assign in_stream_present = store_same_wave || reduce_same_wave || xlane_same_wave || load_same_wave;
    assign in_stream_count   = {1'b0, store_same_wave_count} + {1'b0, reduce_same_wave_count} + {2'b00, xlane_same_wave_count} + {1'b0, load_same_wave_count};
    assign in_stream_leaving = 2'(store_same_wave_leaving) + 2'(reduce_same_wave_leaving) + 2'(load_same_wave_leaving);

    // ----------------------------------------------------------------------
    // Store grants
    // ----------------------------------------------------------------------
    // A grant can arrive while its store still waits in the sequencer queue,
    // so unused grants are counted. At most two are outstanding, because the
    // top holds two stores granted and not yet sent east.
    logic [1:0] store_grant_count;
    logic       store_grant_held;
    logic       store_go;
    logic       store_start;

    assign store_grant_held = store_grant_in || (store_grant_count != 2'd0);
    assign store_go         = store_ready && (store_grant_held || (store_pass != 2'd0));
    assign store_start      = store_handled && (store_pass == 2'd0);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            store_grant_count <= 2'd0;
        end else begin
            store_grant_count <= store_grant_count + 2'(store_grant_in) - 2'(store_start);
        end
    end

    // ----------------------------------------------------------------------
    // Lane writes and compares still owed to a stream read
    // ----------------------------------------------------------------------
    logic store_forward_hit;
    logic store_write_pending;
    logic store_mask_pending;
    logic reduce_forward_hit;
    logic reduce_write_pending;

    assign store_bank  = store_source[1:0] + store_pass;
    assign reduce_bank = reduce_source[1:0] + reduce_pass;
    assign store_row   = {store_wave, store_source};
    assign reduce_row  = {reduce_wave, reduce_source};

    assign store_forward_hit  = ex2_write_bank[store_bank] && (ex2_wave == store_wave) && (ex2_dst == store_source);
    assign reduce_forward_hit = ex2_write_bank[reduce_bank] && (ex2_wave == reduce_wave) && (ex2_dst == reduce_source);

    always_comb begin
        store_write_pending  = ex1_write && (ex1_wave == store_wave) && (ex1_dst == store_source) && (ex1_bank == store_bank);
        reduce_write_pending = ex1_write && (ex1_wave == reduce_wave) && (ex1_dst == reduce_source) && (ex1_bank == reduce_bank);
        store_mask_pending   = 1'b0;
        for (int c = 0; c < N; c++) begin
            if (collector_valid[c] && !collector_compare[c] && (collector_wave[c] == store_wave) && (collector_dst[c] == store_source) && (collector_next_pass[c] <= store_pass)) begin
                store_write_pending = 1'b1;
            end
            if (collector_valid[c] && !collector_compare[c] && (collector_wave[c] == reduce_wave) && (collector_dst[c] == reduce_source) && (collector_next_pass[c] <= reduce_pass)) begin
                reduce_write_pending = 1'b1;
            end
            if (collector_valid[c] && collector_compare[c] && (collector_wave[c] == store_wave) && (collector_next_pass[c] <= store_pass)) begin
                store_mask_pending = 1'b1;
            end
        end
    end

    assign store_mask_wave = store_wave;
    assign store_mask_pass = store_pass;

    // ----------------------------------------------------------------------
    // Writer of the head store
    // ----------------------------------------------------------------------
    // Once a store has handled a pass, its later passes must reach so_ at
    // consecutive edges. A forwarded pass needs the writer's later passes in
    // EX2 at the following edges: the next one in EX1 now, the one after it
    // dispatched now, and pass 3 from the oldest collector with its operands
    // in hand or in flight. A pass from the bank needs each later pass
    // written in time for its read. The store waits otherwise.
    logic [N-1:0] writer_held;
    logic         writer_in_ex1;
    logic [1:0]   writer_ex1_pass;
    logic         writer_waiting;
    logic         writer_sending;
    logic         writer_leading;
    logic [1:0]   writer_next_pass;
    logic         writer_forward_ok;
    logic         writer_bank_ok;

    always_comb begin
        writer_next_pass = '0;
        for (int c = 0; c < N; c++) begin
            writer_held[c]   = collector_valid[c] && !collector_compare[c] && (collector_wave[c] == store_wave) && (collector_dst[c] == store_source);
            writer_next_pass = writer_next_pass | (collector_next_pass[c] & {2{writer_held[c]}});
        end
    end

    assign writer_in_ex1   = ex1_write && (ex1_wave == store_wave) && (ex1_dst == store_source);
    assign writer_ex1_pass = ex1_bank - store_source[1:0];
    assign writer_waiting  = |writer_held;
    assign writer_sending  = |(writer_held & collector_dispatch);
    assign writer_leading  = |(writer_held & collector_oldest & collector_last_ready);

    assign writer_forward_ok = (store_pass == 2'd3) ||
                               (!lane_stall && writer_in_ex1 && (writer_ex1_pass == store_pass + 2'd1) &&
                                ((store_pass == 2'd2) || (writer_sending && ((store_pass == 2'd1) || writer_leading))));
    assign writer_bank_ok    = (store_pass == 2'd3) ||
                               (!(writer_in_ex1 && (lane_stall || (writer_ex1_pass == store_pass + 2'd1))) &&
                                (!writer_waiting || ((store_pass == 2'd0) && (writer_next_pass == 2'd3) && writer_sending &&
                                                     writer_in_ex1 && (writer_ex1_pass == 2'd2))));

    // ----------------------------------------------------------------------
    // Compare of the head store
    // ----------------------------------------------------------------------
    // The lane-mask bytes of the later passes must keep the same pace. A
    // held compare of the store's wave has to send a pass now, and unless
    // that is its pass 3 it must be the oldest collector with every operand
    // in hand or in flight, and the store must not stall the lanes next
    // cycle.
    logic [3:0]   ex1_write_bank;
    logic [1:0]   store_next_bank;
    logic [N-1:0] compare_held;
    logic [N-1:0] compare_finishing;
    logic         compare_waiting;
    logic         compare_sending;
    logic         compare_leading;
    logic         stall_risk;
    logic         compare_pace_ok;

    always_comb begin
        for (int c = 0; c < N; c++) begin
            compare_held[c]      = collector_valid[c] && collector_compare[c] && (collector_wave[c] == store_wave);
            compare_finishing[c] = compare_held[c] && (collector_next_pass[c] == 2'd3);
        end
    end

    assign ex1_write_bank  = {4{ex1_write}} & (4'b0001 << ex1_bank);
    assign store_next_bank = store_bank + 2'd1;
    assign compare_waiting = |compare_held;
    assign compare_sending = |(compare_held & collector_dispatch);
    assign compare_leading = |(compare_held & collector_oldest & collector_all_ready);
    assign stall_risk      = ex1_write_bank[store_next_bank] && !((ex1_wave == store_wave) && (ex1_dst == store_source));
    assign compare_pace_ok = (store_pass == 2'd3) || !compare_waiting ||
                             (compare_sending && ((|compare_finishing) || (compare_leading && !stall_risk)));

    // ----------------------------------------------------------------------
    // Store and reduction pass decisions
    // ----------------------------------------------------------------------
    // A forwarded pass needs the output register at the next edge, which a
    // bank-path pass of the cycle before already holds.
    logic so_pending;
    logic xo_pending;
    logic store_forward;
    logic reduce_forward;
    logic reduce_bank_taken;

    assign store_forward  = store_go && !store_mask_pending && compare_pace_ok && store_forward_hit && !so_pending && writer_forward_ok;
    assign store_request  = store_go && !store_mask_pending && compare_pace_ok && !store_forward_hit && !store_write_pending && writer_bank_ok;
    assign store_handled  = store_forward || (store_request && store_grant);

    assign reduce_forward    = reduce_ready && reduce_forward_hit && !xo_pending;
    assign reduce_request    = reduce_ready && !reduce_forward_hit && !reduce_write_pending;
    assign reduce_bank_taken = reduce_request && reduce_grant;
    assign reduce_handled    = reduce_forward || reduce_bank_taken;

    // ----------------------------------------------------------------------
    // Lane stall
    // ----------------------------------------------------------------------
    // A store that has just read a pass keeps the bank of its next pass, so
    // that its passes reach so_ back to back. When the lane write that EX1
    // hands to EX2 falls in that bank, the lanes hold for one cycle instead.
    // The stall is decided a cycle ahead so that the lanes, the collectors
    // and the arbiter take it from a flop. It never lasts two cycles, since
    // the held write is in the bank of the pass the store has just read.
    logic stall_next;

    assign stall_next = !lane_stall && store_handled && (store_pass != 2'd3) && stall_risk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lane_stall <= 1'b0;
        end else begin
            lane_stall <= stall_next;
        end
    end

    // ----------------------------------------------------------------------
    // Cross-lane slot
    // ----------------------------------------------------------------------
    // The XLANE op waits until no older op of its wave is left anywhere, and
    // no later op of its wave can start a lane write before its results are
    // written, so its passes always come from the banks.
    logic       slot_valid;
    logic [2:0] slot_wave;
    logic [4:0] slot_source;
    logic [1:0] slot_pass;
    logic [2:0] slot_valu_count;
    logic [1:0] slot_xlane_count;
    logic [2:0] slot_stream_count;
    logic [2:0] slot_load_count;
    logic       xlane_ready;
    logic       xlane_held_same_wave;
    logic [2:0] xlane_wave;
    logic [4:0] xlane_source;
    logic [1:0] xlane_pass;
    logic       xlane_handled;
    logic [1:0] slot_stream_leave;

    assign xlane_wave   = slot_valid ? slot_wave : in_wave;
    assign xlane_source = slot_valid ? slot_source : in_source;
    assign xlane_pass   = slot_valid ? slot_pass : 2'd0;
    assign xlane_bank   = xlane_source[1:0] + xlane_pass;
    assign xlane_row    = {xlane_wave, xlane_source};

    always_comb begin
        xlane_held_same_wave = (ex1_valid && (ex1_wave == xlane_wave)) || (ex2_valid && (ex2_wave == xlane_wave));
        for (int c = 0; c < N; c++) begin
            if (collector_valid[c] && (collector_wave[c] == xlane_wave)) begin
                xlane_held_same_wave = 1'b1;
            end
        end
    end

    always_comb begin
        if (slot_valid) begin
            xlane_ready = (slot_valu_count == 3'd0) && (slot_xlane_count == 2'd0) && (slot_stream_count == 3'd0) && (slot_load_count == 3'd0) && !xlane_held_same_wave;
        end else begin
            xlane_ready = in_xlane && !queued_same_wave && !xlane_same_wave && !store_same_wave && !reduce_same_wave && !load_same_wave && !xlane_held_same_wave;
        end
    end

    // xo_ edge already taken by the reduction stream
    assign xlane_request = xlane_ready && !reduce_bank_taken;
    assign xlane_handled = xlane_request && xlane_grant;

    assign slot_stream_leave = 2'(store_leave && (store_leave_wave == slot_wave)) + 2'(reduce_leave && (reduce_leave_wave == slot_wave));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_valid <= 1'b0;
        end else if (slot_valid) begin
            slot_valid <= !(xlane_handled && (slot_pass == 2'd3));
        end else begin
            slot_valid <= in_xlane;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_valid) begin
            slot_pass         <= slot_pass + 2'(xlane_handled);
            slot_valu_count   <= slot_valu_count - 3'(allocate && (allocate_wave == slot_wave));
            slot_xlane_count  <= slot_xlane_count - 2'(xlane_done && (xlane_done_wave == slot_wave));
            slot_stream_count <= slot_stream_count - {1'b0, slot_stream_leave};
            slot_load_count   <= slot_load_count - 3'(load_done && (load_done_wave == slot_wave));
        end else begin
            slot_wave         <= in_wave;
            slot_source       <= in_source;
            slot_pass         <= 2'(xlane_handled);
            slot_valu_count   <= queued_same_wave_after;
            slot_xlane_count  <= xlane_same_wave_after;
            slot_stream_count <= store_same_wave_count + reduce_same_wave_count - 3'(store_same_wave_leaving) - 3'(reduce_same_wave_leaving);
            slot_load_count   <= load_same_wave_after;
        end
    end

    // ----------------------------------------------------------------------
    // LOAD queue
    // ----------------------------------------------------------------------
    logic [LOADS:0]       load_above_valid;
    logic [LOADS:0][2:0]  load_above_wave;
    logic [LOADS:0][2:0]  load_above_valu;
    logic [LOADS:0][1:0]  load_above_xlane;
    logic [LOADS:0][2:0]  load_above_stream;
    logic [LOADS-1:0]     load_kept;
    logic [LOADS-1:0]     load_slot;

    always_comb begin
        load_held_same_wave = (ex1_valid && (ex1_wave == load_wave[0])) || (ex2_valid && (ex2_wave == load_wave[0]));
        for (int c = 0; c < N; c++) begin
            if (collector_valid[c] && (collector_wave[c] == load_wave[0])) begin
                load_held_same_wave = 1'b1;
            end
        end
    end

    assign load_start = load_valid[0] && (load_valu_count[0] == 3'd0) && (load_xlane_count[0] == 2'd0) && (load_stream_count[0] == 3'd0) && !load_held_same_wave && !load_started[load_wave[0]];

    always_comb begin
        for (int i = 0; i < LOADS; i++) begin
            load_above_valid[i]  = load_valid[i];
            load_above_wave[i]   = load_wave[i];
            load_above_valu[i]   = load_valu_count[i] - 3'(allocate && (allocate_wave == load_wave[i]));
            load_above_xlane[i]  = load_xlane_count[i] - 2'(xlane_done && (xlane_done_wave == load_wave[i]));
            load_above_stream[i] = load_stream_count[i] - 3'(store_leave && (store_leave_wave == load_wave[i])) - 3'(reduce_leave && (reduce_leave_wave == load_wave[i]));
        end
        load_above_valid[LOADS]  = 1'b0;
        load_above_wave[LOADS]   = '0;
        load_above_valu[LOADS]   = '0;
        load_above_xlane[LOADS]  = '0;
        load_above_stream[LOADS] = '0;
        for (int i = 0; i < LOADS; i++) begin
            load_kept[i] = load_start ? load_above_valid[i + 1] : load_above_valid[i];
            load_slot[i] = in_load && !load_kept[i];
            if (i > 0) begin
                load_slot[i] = load_slot[i] && load_kept[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            load_valid <= '0;
        end else begin
            load_valid <= load_kept | load_slot;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < LOADS; i++) begin
            if (load_slot[i]) begin
                load_wave[i]         <= in_wave;
                load_valu_count[i]   <= queued_same_wave_after;
                load_xlane_count[i]  <= xlane_same_wave_after;
                load_stream_count[i] <= store_same_wave_count + reduce_same_wave_count - 3'(store_same_wave_leaving) - 3'(reduce_same_wave_leaving);
            end else if (load_start) begin
                load_wave[i]         <= load_above_wave[i + 1];
                load_valu_count[i]   <= load_above_valu[i + 1];
                load_xlane_count[i]  <= load_above_xlane[i + 1];
                load_stream_count[i] <= load_above_stream[i + 1];
            end else begin
                load_wave[i]         <= load_above_wave[i];
                load_valu_count[i]   <= load_above_valu[i];
                load_xlane_count[i]  <= load_above_xlane[i];
                load_stream_count[i] <= load_above_stream[i];
            end
        end
    end

    // Started LOADs and their returns written, per wave
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            load_started <= '0;
            load_passes  <= '0;
        end else begin
            for (int w = 0; w < 8; w++) begin
                if (load_start && (load_wave[0] == 3'(w))) begin
                    load_started[w] <= 1'b1;
                end else if (load_done && (load_done_wave == 3'(w))) begin
                    load_started[w] <= 1'b0;
                end
                if (load_written && (load_written_wave == 3'(w))) begin
                    load_passes[w] <= load_passes[w] + 2'd1;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Output registers
    // ----------------------------------------------------------------------
    // A bank-path pass reaches so_ or xo_ two edges after its grant, through
    // one pending stage that remembers the bank. The data selects are kept
    // one-hot in flops, the EX2 select as the inverse of pending.
    logic       so_bank_taken;
    logic       xo_bank_taken;
    logic [3:0] so_pending_bank;
    logic [3:0] xo_pending_bank;
    logic       so_from_lane;
    logic       xo_from_lane;
    logic [7:0] so_pending_mask;
    logic       xo_pending_xlane;
    logic       so_load;
    logic       xo_load;
    logic       so_clk;
    logic       xo_clk;

    assign so_bank_taken = store_request && store_grant;
    assign xo_bank_taken = reduce_bank_taken || xlane_handled;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            so_pending <= 1'b0;
            xo_pending <= 1'b0;
            so_valid   <= 1'b0;
            xo_valid   <= 1'b0;
        end else begin
            so_pending <= so_bank_taken;
            xo_pending <= xo_bank_taken;
            so_valid   <= so_load;
            xo_valid   <= xo_load;
        end
    end

    always_ff @(posedge clk) begin
        so_pending_bank  <= {4{so_bank_taken}} & (4'b0001 << store_bank);
        xo_pending_bank  <= {4{xo_bank_taken}} & (4'b0001 << (xlane_handled ? xlane_bank : reduce_bank));
        so_from_lane     <= !so_bank_taken;
        xo_from_lane     <= !xo_bank_taken;
        so_pending_mask  <= store_mask_bits;
        xo_pending_xlane <= xlane_handled;
        xo_xlane         <= xo_pending && xo_pending_xlane;
    end

    assign so_load = store_forward || so_pending;
    assign xo_load = reduce_forward || xo_pending;

    oban_clock_gate u_so_gate (
        .clk       (clk),
        .enable    (so_load),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (so_clk)
    );

    oban_clock_gate u_xo_gate (
        .clk       (clk),
        .enable    (xo_load),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (xo_clk)
    );

    logic [255:0] so_next;
    logic [255:0] xo_next;

    always_comb begin
        so_next = ex2_data & {256{so_from_lane}};
        xo_next = ex2_data & {256{xo_from_lane}};
        for (int b = 0; b < 4; b++) begin
            so_next = so_next | (bank_read_data[b] & {256{so_pending_bank[b]}});
            xo_next = xo_next | (bank_read_data[b] & {256{xo_pending_bank[b]}});
        end
    end

    always_ff @(posedge so_clk) begin
        so_data <= so_next;
        so_mask <= so_pending ? so_pending_mask : store_mask_bits;
    end

    always_ff @(posedge xo_clk) begin
        xo_data <= xo_next;
    end

endmodule
