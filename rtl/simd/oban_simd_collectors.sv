// ==========================================================================
// oban_simd_collectors.sv : collector allocation, read order and dispatch
// ==========================================================================

module oban_simd_collectors #(
    parameter int NUM_COLLECTORS = 2
) (
    input  logic                            clk,
    input  logic                            reset_n,
    input  logic                            scan_en,
    input  logic                            test_mode,
    input  logic [NUM_COLLECTORS-1:0]       in_use,
    input  logic                            lane_stall,

    // oldest eligible op from the op queue
    input  logic                            candidate_valid,
    input  logic [2:0]                      candidate_wave,
    input  logic [4:0]                      candidate_opcode,
    input  logic [4:0]                      candidate_dst,
    input  logic [2:0][4:0]                 candidate_source,
    input  logic [2:0]                      candidate_use,
    input  logic [2:0][3:0]                 candidate_request,
    input  logic [2:0][3:0]                 candidate_forward,
    input  logic [3:0][2:0]                 candidate_bank_source,
    input  logic [3:0][7:0]                 candidate_row,
    input  logic [31:0]                     candidate_mask,
    output logic                            allocate,

    // bank reads, after every other class
    output logic [3:0]                      request,
    output logic [3:0][7:0]                 request_row,
    input  logic [3:0]                      grant,
    output logic                            conflict,
    input  logic [3:0][255:0]               bank_read_data,

    // lane writes in EX1 and EX2
    input  logic                            ex1_write,
    input  logic [2:0]                      ex1_wave,
    input  logic [4:0]                      ex1_dst,
    input  logic [1:0]                      ex1_bank,
    input  logic [3:0]                      ex2_write_bank,
    input  logic [2:0]                      ex2_wave,
    input  logic [4:0]                      ex2_dst,
    input  logic [255:0]                    ex2_data,

    // held ops, for order and stream checks
    output logic [NUM_COLLECTORS-1:0]       collector_valid,
    output logic [NUM_COLLECTORS-1:0][2:0]  collector_wave,
    output logic [NUM_COLLECTORS-1:0][4:0]  collector_dst,
    output logic [NUM_COLLECTORS-1:0]       collector_compare,
    output logic [NUM_COLLECTORS-1:0][1:0]  collector_next_pass,
    output logic [NUM_COLLECTORS-1:0]       collector_dispatch,
    output logic [NUM_COLLECTORS-1:0]       collector_oldest,
    output logic [NUM_COLLECTORS-1:0]       collector_last_ready,
    output logic [NUM_COLLECTORS-1:0]       collector_all_ready,

    // dispatch to EX1
    output logic                            dispatch_valid,
    output logic [4:0]                      dispatch_opcode,
    output logic                            dispatch_compare,
    output logic [2:0]                      dispatch_wave,
    output logic [4:0]                      dispatch_dst,
    output logic [1:0]                      dispatch_pass,
    output logic [2:0][255:0]               dispatch_operand,
    output logic [7:0]                      dispatch_mask
);

    localparam int N = NUM_COLLECTORS;

    logic [N-1:0]             ready;
    logic [N-1:0]             dispatch;
    logic [N-1:0]             free;
    logic [N-1:0]             target;
    logic [N-1:0][3:0]        held_request;
    logic [N-1:0][3:0][7:0]   held_row;
    logic [N-1:0][3:0]        held_grant;
    logic [N-1:0]             held_refused;
    logic [N-1:0][4:0]        held_opcode;
    logic [N-1:0][2:0][255:0] held_operand;
    logic [N-1:0][7:0]        held_mask;

    // ----------------------------------------------------------------------
    // Allocation order
    // ----------------------------------------------------------------------
    // older[i][j] is set when collector i holds the older op. Only the pairs
    // with i < j are stored, and the others follow from them.
    logic [N-1:0][N-1:0] older;

    for (genvar i = 0; i < N; i++) begin : gen_row
        for (genvar j = 0; j < N; j++) begin : gen_column
            if (i < j) begin : gen_pair
                logic first_older;

                always_ff @(posedge clk) begin
                    if (allocate && target[i]) begin
                        first_older <= 1'b0;
                    end else if (allocate && target[j]) begin
                        first_older <= 1'b1;
                    end
                end

                assign older[i][j] = first_older;
                assign older[j][i] = !first_older;
            end else if (i == j) begin : gen_self
                assign older[i][j] = 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Dispatch and free collectors
    // ----------------------------------------------------------------------
    for (genvar c = 0; c < N; c++) begin : gen_dispatch
        logic [N-1:0] ready_older;
        logic [N-1:0] valid_older;

        for (genvar j = 0; j < N; j++) begin : gen_other
            assign ready_older[j] = ready[j] && older[j][c];
            assign valid_older[j] = collector_valid[j] && older[j][c];
        end

        assign dispatch[c] = ready[c] && !(|ready_older) && !lane_stall;
        assign collector_oldest[c] = !(|valid_older);
        assign free[c]     = in_use[c] && (!collector_valid[c] || (dispatch[c] && (collector_next_pass[c] == 2'd3)));
    end

    assign collector_dispatch = dispatch;

    always_comb begin
        target = '0;
        for (int c = N - 1; c >= 0; c--) begin
            if (free[c]) begin
                target    = '0;
                target[c] = 1'b1;
            end
        end
    end

    assign allocate = candidate_valid && (|free);

    // ----------------------------------------------------------------------
    // Collectors
    // ----------------------------------------------------------------------
    logic [2:0][3:0] new_in_flight;

    for (genvar c = 0; c < N; c++) begin : gen_collector
        oban_simd_collector u_collector (
            .clk            (clk),
            .reset_n        (reset_n),
            .scan_en        (scan_en),
            .test_mode      (test_mode),
            .allocate       (allocate && target[c]),
            .new_wave       (candidate_wave),
            .new_opcode     (candidate_opcode),
            .new_dst        (candidate_dst),
            .new_source     (candidate_source),
            .new_use        (candidate_use),
            .new_forward    (candidate_forward),
            .new_in_flight  (new_in_flight),
            .new_mask       (candidate_mask),
            .request        (held_request[c]),
            .request_row    (held_row[c]),
            .grant          (held_grant[c]),
            .refused        (held_refused[c]),
            .bank_read_data (bank_read_data),
            .ex1_write      (ex1_write),
            .ex1_wave       (ex1_wave),
            .ex1_dst        (ex1_dst),
            .ex1_bank       (ex1_bank),
            .ex2_write_bank (ex2_write_bank),
            .ex2_wave       (ex2_wave),
            .ex2_dst        (ex2_dst),
            .ex2_data       (ex2_data),
            .dispatch       (dispatch[c]),
            .valid          (collector_valid[c]),
            .ready          (ready[c]),
            .wave           (collector_wave[c]),
            .opcode         (held_opcode[c]),
            .dst            (collector_dst[c]),
            .compare        (collector_compare[c]),
            .next_pass      (collector_next_pass[c]),
            .last_ready     (collector_last_ready[c]),
            .all_ready      (collector_all_ready[c]),
            .operand        (held_operand[c]),
            .operand_mask   (held_mask[c])
        );
    end

    // ----------------------------------------------------------------------
    // Read order across collectors
    // ----------------------------------------------------------------------
    // Held ops go oldest first. The op allocated in this cycle is the
    // youngest and takes a bank only when no held op asks for it.
    logic [N-1:0][3:0] first;
    logic [3:0]        held_any;
    logic [3:0][7:0]   held_first_row;
    logic [3:0]        new_request;
    logic [3:0]        new_grant;

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic [N-1:0]      asking;
        logic [N-1:0][7:0] first_row;

        for (genvar c = 0; c < N; c++) begin : gen_held
            logic [N-1:0] older_asking;

            for (genvar j = 0; j < N; j++) begin : gen_other
                assign older_asking[j] = held_request[j][b] && older[j][c];
            end

            assign asking[c]        = held_request[c][b];
            assign first[c][b]      = held_request[c][b] && !(|older_asking);
            assign first_row[c]     = held_row[c][b] & {8{first[c][b]}};
            assign held_grant[c][b] = grant[b] && first[c][b];
        end

        always_comb begin
            held_first_row[b] = '0;
            for (int c = 0; c < N; c++) begin
                held_first_row[b] = held_first_row[b] | first_row[c];
            end
        end

        assign held_any[b]    = |asking;
        assign new_request[b] = allocate && (|candidate_bank_source[b]);
        assign request[b]     = held_any[b] || new_request[b];
        assign request_row[b] = held_any[b] ? held_first_row[b] : candidate_row[b];
        assign new_grant[b]   = grant[b] && !held_any[b];

        for (genvar s = 0; s < 3; s++) begin : gen_source
            assign new_in_flight[s][b] = new_grant[b] && candidate_bank_source[b][s];
        end
    end

    assign conflict = (|held_refused) || (allocate && (|(candidate_request & ~new_in_flight)));

    // ----------------------------------------------------------------------
    // Dispatch to EX1
    // ----------------------------------------------------------------------
    always_comb begin
        dispatch_valid   = |dispatch;
        dispatch_opcode  = '0;
        dispatch_compare = 1'b0;
        dispatch_wave    = '0;
        dispatch_dst     = '0;
        dispatch_pass    = '0;
        dispatch_operand = '0;
        dispatch_mask    = '0;
        for (int c = 0; c < N; c++) begin
            if (dispatch[c]) begin
                dispatch_opcode  = dispatch_opcode | held_opcode[c];
                dispatch_compare = dispatch_compare | collector_compare[c];
                dispatch_wave    = dispatch_wave | collector_wave[c];
                dispatch_dst     = dispatch_dst | collector_dst[c];
                dispatch_pass    = dispatch_pass | collector_next_pass[c];
                dispatch_operand = dispatch_operand | held_operand[c];
                dispatch_mask    = dispatch_mask | held_mask[c];
            end
        end
    end

endmodule
