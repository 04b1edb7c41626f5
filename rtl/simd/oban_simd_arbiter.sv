// ==========================================================================
// oban_simd_arbiter.sv : VRF bank arbiter and macro controls
// ==========================================================================

module oban_simd_arbiter (
    // lane write-back from EX2, bank one-hot and its inverse
    input  logic [3:0]           ex2_write_bank,
    input  logic [3:0]           ex2_queue_bank,
    input  logic [2:0]           ex2_wave,
    input  logic [4:0]           ex2_dst,
    input  logic [255:0]         ex2_data,
    input  logic                 lane_stall,

    // streaming reads
    input  logic                 store_request,
    input  logic [1:0]           store_bank,
    input  logic [7:0]           store_row,
    output logic                 store_grant,
    input  logic                 reduce_request,
    input  logic [1:0]           reduce_bank,
    input  logic [7:0]           reduce_row,
    output logic                 reduce_grant,
    input  logic                 xlane_request,
    input  logic [1:0]           xlane_bank,
    input  logic [7:0]           xlane_row,
    output logic                 xlane_grant,

    // write queue head
    input  logic                 queue_request,
    input  logic [1:0]           queue_bank,
    input  logic [7:0]           queue_row,
    input  logic [255:0]         queue_data,
    output logic                 queue_grant,

    // collector reads, already in collector order
    input  logic [3:0]           collector_request,
    input  logic [3:0][7:0]      collector_row,
    output logic [3:0]           collector_grant,

    // macro controls
    output logic [3:0]           bank_enable,
    output logic [3:0]           bank_write,
    output logic [3:0][7:0]      bank_row,
    output logic [3:0][255:0]    bank_write_data
);

    logic [3:0] lane;
    logic [3:0] store;
    logic [3:0] reduce;
    logic [3:0] xlane;
    logic [3:0] queue;
    logic [3:0] store_win;
    logic [3:0] reduce_win;
    logic [3:0] xlane_win;
    logic [3:0] queue_win;
    logic [3:0] taken;
    logic [3:0][7:0] taken_row;

    // ----------------------------------------------------------------------
    // Priority per bank
    // ----------------------------------------------------------------------
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            lane[b]       = ex2_write_bank[b] && !lane_stall;
            store[b]      = store_request && (store_bank == 2'(b));
            reduce[b]     = reduce_request && (reduce_bank == 2'(b));
            xlane[b]      = xlane_request && (xlane_bank == 2'(b));
            queue[b]      = queue_request && (queue_bank == 2'(b));
            store_win[b]  = store[b] && !lane[b];
            reduce_win[b] = reduce[b] && !lane[b] && !store[b];
            xlane_win[b]  = xlane[b] && !lane[b] && !store[b] && !reduce[b];
            queue_win[b]  = queue[b] && !lane[b] && !store[b] && !reduce[b] && !xlane[b];
            taken[b]      = lane[b] || store[b] || reduce[b] || xlane[b] || queue[b];

            collector_grant[b] = collector_request[b] && !taken[b];
        end
    end

    assign store_grant  = |store_win;
    assign reduce_grant = |reduce_win;
    assign xlane_grant  = |xlane_win;
    assign queue_grant  = |queue_win;

    // ----------------------------------------------------------------------
    // Macro controls
    // ----------------------------------------------------------------------
    // The collector row arrives last, from the allocation pick, so it only
    // passes the final select.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (lane[b]) begin
                taken_row[b] = {ex2_wave, ex2_dst};
            end else if (store[b]) begin
                taken_row[b] = store_row;
            end else if (reduce[b]) begin
                taken_row[b] = reduce_row;
            end else if (xlane[b]) begin
                taken_row[b] = xlane_row;
            end else begin
                taken_row[b] = queue_row;
            end
            bank_row[b]        = taken[b] ? taken_row[b] : collector_row[b];
            bank_enable[b]     = taken[b] || collector_request[b];
            bank_write[b]      = lane[b] || queue_win[b];
            bank_write_data[b] = (ex2_data & {256{lane[b]}}) | (queue_data & {256{ex2_queue_bank[b] || lane_stall}});
        end
    end

endmodule
