// ==========================================================================
// oban_simd_writeq.sv : wb_ port register and four-entry write queue
// ==========================================================================

module oban_simd_writeq (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          scan_en,
    input  logic          test_mode,

    // wb_ port
    input  logic          wb_valid,
    input  logic          wb_xlane,
    input  logic [2:0]    wb_wave,
    input  logic [4:0]    wb_reg,
    input  logic [1:0]    wb_pass,
    input  logic [255:0]  wb_data,
    output logic          wb_credit,

    // head write
    output logic          request,
    output logic [1:0]    request_bank,
    output logic [7:0]    request_row,
    output logic [255:0]  request_data,
    input  logic          grant,

    // LOADs started, so their returns may be written
    input  logic [7:0]    load_started,

    // cross-lane result pass 3 and load returns written
    output logic          xlane_done,
    output logic [2:0]    xlane_done_wave,
    output logic          load_written,
    output logic [2:0]    load_written_wave
);

    // ----------------------------------------------------------------------
    // Port register
    // ----------------------------------------------------------------------
    logic         in_valid;
    logic         in_xlane;
    logic [2:0]   in_wave;
    logic [4:0]   in_reg;
    logic [1:0]   in_pass;
    logic [255:0] in_data;
    logic         in_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= wb_valid;
        end
    end

    oban_clock_gate u_in_gate (
        .clk       (clk),
        .enable    (wb_valid),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_xlane <= wb_xlane;
        in_wave  <= wb_wave;
        in_reg   <= wb_reg;
        in_pass  <= wb_pass;
        in_data  <= wb_data;
    end

    // ----------------------------------------------------------------------
    // Queue
    // ----------------------------------------------------------------------
    // The top holds one credit per entry, so a push always finds a free slot.
    // Entries stay in their slots, and each slot keeps its age as the number
    // of older entries, because the oldest writable entry is written rather
    // than the oldest. A load return is writable once its wave's LOAD has
    // started, a cross-lane result at once.
    logic [3:0]      valid;
    logic [3:0][1:0] age;
    logic [3:0]      writable;
    logic [3:0]      pick;
    logic [3:0]      free_slot;
    logic [2:0]      count;
    logic [1:0]      pick_age;

    logic [3:0]         entry_xlane;
    logic [3:0][2:0]    entry_wave;
    logic [3:0][4:0]    entry_reg;
    logic [3:0][1:0]    entry_pass;
    logic [255:0]       entry_data [4];

    always_comb begin
        count = '0;
        for (int i = 0; i < 4; i++) begin
            writable[i] = valid[i] && (entry_xlane[i] || load_started[entry_wave[i]]);
            count       = count + 3'(valid[i]);
        end
        for (int i = 0; i < 4; i++) begin
            pick[i] = writable[i];
            for (int j = 0; j < 4; j++) begin
                if (writable[j] && (age[j] < age[i])) begin
                    pick[i] = 1'b0;
                end
            end
        end
        free_slot = '0;
        for (int i = 3; i >= 0; i--) begin
            if (!valid[i]) begin
                free_slot    = '0;
                free_slot[i] = 1'b1;
            end
        end
        pick_age = '0;
        for (int i = 0; i < 4; i++) begin
            pick_age = pick_age | (age[i] & {2{pick[i]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (in_valid && free_slot[i]) begin
                    valid[i] <= 1'b1;
                    age[i]   <= 2'(count - 3'(grant));
                end else begin
                    valid[i] <= valid[i] && !(grant && pick[i]);
                    age[i]   <= age[i] - 2'(grant && (age[i] > pick_age));
                end
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : gen_entry
        logic         entry_clk;
        logic         xlane;
        logic [2:0]   wave;
        logic [4:0]   register;
        logic [1:0]   pass;
        logic [255:0] data;

        oban_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (in_valid && free_slot[i]),
            .scan_en   (scan_en),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            xlane    <= in_xlane;
            wave     <= in_wave;
            register <= in_reg;
            pass     <= in_pass;
            data     <= in_data;
        end

        assign entry_xlane[i] = xlane;
        assign entry_wave[i]  = wave;
        assign entry_reg[i]   = register;
        assign entry_pass[i]  = pass;
        assign entry_data[i]  = data;
    end

    // ----------------------------------------------------------------------
    // Oldest writable entry
    // ----------------------------------------------------------------------
    logic         head_xlane;
    logic [2:0]   head_wave;
    logic [4:0]   head_reg;
    logic [1:0]   head_pass;

    always_comb begin
        head_xlane   = 1'b0;
        head_wave    = '0;
        head_reg     = '0;
        head_pass    = '0;
        request_data = '0;
        for (int i = 0; i < 4; i++) begin
            head_xlane   = head_xlane | (entry_xlane[i] & pick[i]);
            head_wave    = head_wave | (entry_wave[i] & {3{pick[i]}});
            head_reg     = head_reg | (entry_reg[i] & {5{pick[i]}});
            head_pass    = head_pass | (entry_pass[i] & {2{pick[i]}});
            request_data = request_data | (entry_data[i] & {256{pick[i]}});
        end
    end

    assign request      = |writable;
    assign request_bank = head_reg[1:0] + head_pass;
    assign request_row  = {head_wave, head_reg};

    assign xlane_done        = grant && head_xlane && (head_pass == 2'd3);
    assign xlane_done_wave   = head_wave;
    assign load_written      = grant && !head_xlane;
    assign load_written_wave = head_wave;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            wb_credit <= 1'b0;
        end else begin
            wb_credit <= grant;
        end
    end

endmodule
