// ==========================================================================
// oban_simd_stream.sv : in-order stream of store or reduction reads
// ==========================================================================

module oban_simd_stream #(
    parameter int DEPTH = 2
) (
    input  logic        clk,
    input  logic        reset_n,

    // op in the partition issue register
    input  logic        push,
    input  logic        push_ready,
    input  logic [2:0]  push_wave,
    input  logic [4:0]  push_source,
    input  logic [2:0]  push_valu_count,
    input  logic [1:0]  push_xlane_count,
    input  logic [2:0]  push_load_count,

    // older ops of the same wave that go away
    input  logic        allocate,
    input  logic [2:0]  allocate_wave,
    input  logic        xlane_done,
    input  logic [2:0]  xlane_done_wave,
    input  logic        load_done,
    input  logic [2:0]  load_done_wave,

    // head
    input  logic        handled,
    output logic        head_ready,
    output logic [2:0]  head_wave,
    output logic [4:0]  head_source,
    output logic [1:0]  head_pass,
    output logic        leave,

    // contents of the issue register's wave
    output logic        wave_present,
    output logic [2:0]  wave_count,
    output logic        wave_leaving
);

    // Entry 0 is the head. With the stream empty, the op in the issue
    // register is the head and can read its pass 0 in its first cycle.
    logic [DEPTH-1:0]       entry_valid;
    logic [DEPTH-1:0][2:0]  entry_wave;
    logic [DEPTH-1:0][4:0]  entry_source;
    logic [DEPTH-1:0][1:0]  entry_pass;
    logic [DEPTH-1:0][2:0]  entry_valu_count;
    logic [DEPTH-1:0][1:0]  entry_xlane_count;
    logic [DEPTH-1:0][2:0]  entry_load_count;

    // ----------------------------------------------------------------------
    // Head
    // ----------------------------------------------------------------------
    always_comb begin
        if (entry_valid[0]) begin
            head_ready  = (entry_valu_count[0] == 3'd0) && (entry_xlane_count[0] == 2'd0) && (entry_load_count[0] == 3'd0);
            head_wave   = entry_wave[0];
            head_source = entry_source[0];
            head_pass   = entry_pass[0];
        end else begin
            head_ready  = push && push_ready;
            head_wave   = push_wave;
            head_source = push_source;
            head_pass   = 2'd0;
        end
    end

    assign leave = handled && (head_pass == 2'd3);

    // ----------------------------------------------------------------------
    // Order counters
    // ----------------------------------------------------------------------
    logic [DEPTH:0]       above_valid;
    logic [DEPTH:0][2:0]  above_wave;
    logic [DEPTH:0][4:0]  above_source;
    logic [DEPTH:0][1:0]  above_pass;
    logic [DEPTH:0][2:0]  above_valu_count;
    logic [DEPTH:0][1:0]  above_xlane_count;
    logic [DEPTH:0][2:0]  above_load_count;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            above_valid[i]       = entry_valid[i];
            above_wave[i]        = entry_wave[i];
            above_source[i]      = entry_source[i];
            above_pass[i]        = entry_pass[i];
            above_valu_count[i]  = entry_valu_count[i] - 3'(allocate && (allocate_wave == entry_wave[i]));
            above_xlane_count[i] = entry_xlane_count[i] - 2'(xlane_done && (xlane_done_wave == entry_wave[i]));
            above_load_count[i]  = entry_load_count[i] - 3'(load_done && (load_done_wave == entry_wave[i]));
        end
        above_pass[0]            = entry_pass[0] + 2'(handled);
        above_valid[DEPTH]       = 1'b0;
        above_wave[DEPTH]        = '0;
        above_source[DEPTH]      = '0;
        above_pass[DEPTH]        = '0;
        above_valu_count[DEPTH]  = '0;
        above_xlane_count[DEPTH] = '0;
        above_load_count[DEPTH]  = '0;
    end

    // ----------------------------------------------------------------------
    // Entry update
    // ----------------------------------------------------------------------
    logic [DEPTH-1:0] kept_valid;
    logic [DEPTH-1:0] slot;
    logic             pop;

    assign pop = leave && entry_valid[0];

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            kept_valid[i] = pop ? above_valid[i + 1] : above_valid[i];
            slot[i]       = push && !kept_valid[i];
            if (i > 0) begin
                slot[i] = slot[i] && kept_valid[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= kept_valid | slot;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (slot[i]) begin
                entry_wave[i]        <= push_wave;
                entry_source[i]      <= push_source;
                entry_pass[i]        <= 2'(!entry_valid[0] && handled);
                entry_valu_count[i]  <= push_valu_count;
                entry_xlane_count[i] <= push_xlane_count;
                entry_load_count[i]  <= push_load_count;
            end else if (pop) begin
                entry_wave[i]        <= above_wave[i + 1];
                entry_source[i]      <= above_source[i + 1];
                entry_pass[i]        <= above_pass[i + 1];
                entry_valu_count[i]  <= above_valu_count[i + 1];
                entry_xlane_count[i] <= above_xlane_count[i + 1];
                entry_load_count[i]  <= above_load_count[i + 1];
            end else begin
                entry_wave[i]        <= above_wave[i];
                entry_source[i]      <= above_source[i];
                entry_pass[i]        <= above_pass[i];
                entry_valu_count[i]  <= above_valu_count[i];
                entry_xlane_count[i] <= above_xlane_count[i];
                entry_load_count[i]  <= above_load_count[i];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Contents for the arriving op's counters
    // ----------------------------------------------------------------------
    always_comb begin
        wave_count = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (entry_valid[i] && (entry_wave[i] == push_wave)) begin
                wave_count = wave_count + 3'd1;
            end
        end
    end

    assign wave_present = (wave_count != 3'd0);
    assign wave_leaving = pop && (entry_wave[0] == push_wave);

endmodule
