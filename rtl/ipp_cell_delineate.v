// I.432 cell delineation on the aligned word stream. The first stage holds the
// previous word, checks the HEC at all four byte offsets of each word in HUNT,
// follows the expected header position in PRESYNC and SYNC, and realigns each
// cell to a header word and 12 payload words. The second stage corrects or
// discards the header, descrambles the payload and drives the registered outputs.
module ipp_cell_delineate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        word_valid,
    input  wire [31:0] word_data,
    output reg         cell_valid,
    output reg  [31:0] cell_data,
    output reg         cell_start,
    output reg         cell_end,
    output reg  [1:0]  state,
    output reg         ev_cell,
    output reg         ev_hec_corrected,
    output reg         ev_hec_discard,
    output reg         ev_idle,
    output reg         ev_sync_loss
);

    localparam HUNT = 2'd0;
    localparam PRESYNC = 2'd1;
    localparam SYNC = 2'd2;
    localparam ALPHA = 3'd7;
    localparam DELTA = 3'd6;

    // CRC-8 of a header, x^8 + x^2 + x + 1, first bit in bit 31
    function [7:0] crc8;
        input [31:0] data;
        integer i;
        begin
            crc8 = 8'h00;
            for (i = 31; i >= 0; i = i - 1)
                crc8 = {crc8[6:0], 1'b0} ^ ({8{crc8[7] ^ data[i]}} & 8'h07);
        end
    endfunction

    // previous word
    reg  [31:0] prev_word;
    reg         prev_valid;
    wire        prev_clk;

    ipp_clock_gate u_prev_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(word_valid),
        .test_enable(scan_en),
        .gated_clk(prev_clk)
    );

    always @(posedge prev_clk)
        prev_word <= word_data;

    // HEC syndromes of the headers that start at each byte of the previous word
    wire [63:0] window = {prev_word, word_data};
    wire [31:0] syndrome;
    wire [3:0]  hec_ok;

    genvar offset_k;
    generate
        for (offset_k = 0; offset_k < 4; offset_k = offset_k + 1) begin : g_offset
            wire [31:0] header = window[63 - 8*offset_k -: 32];
            wire [7:0]  hec = window[31 - 8*offset_k -: 8];

            assign syndrome[8*offset_k +: 8] = crc8(header) ^ 8'h55 ^ hec;
            assign hec_ok[offset_k] = syndrome[8*offset_k +: 8] == 8'h00;
        end
    endgenerate

    // header position
    reg  [1:0] offset;
    reg  [3:0] phase;
    reg  [2:0] count;

    wire [1:0] next_offset = offset + 2'd1;
    wire       tracking = state != HUNT;
    wire       check = tracking & (phase == ((offset == 2'd3) ? 4'd13 : 4'd12));
    wire       check_ok = hec_ok[next_offset];
    wire       payload = tracking & (phase < 4'd12);
    wire       lost = check & ~check_ok & ((state == PRESYNC) | (count == ALPHA - 3'd1));

    wire [3:0] hunt_hit = hec_ok & {4{(state == HUNT) & prev_valid}};
    wire       found = |hunt_hit;
    wire [1:0] found_offset = hunt_hit[0] ? 2'd0 : hunt_hit[1] ? 2'd1 : hunt_hit[2] ? 2'd2 : 2'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_valid <= 1'b0;
            state <= HUNT;
            offset <= 2'd0;
            phase <= 4'd0;
            count <= 3'd0;
            ev_sync_loss <= 1'b0;
        end else begin
            ev_sync_loss <= word_valid & lost & (state == SYNC);
            if (word_valid) begin
                prev_valid <= 1'b1;
                // After a failed check, hunting starts with the headers that
                // begin in the word holding the failed HEC byte.
                if (found) begin
                    state <= PRESYNC;
                    offset <= found_offset;
                    phase <= 4'd0;
                    count <= 3'd0;
                end else if (lost) begin
                    state <= HUNT;
                end else if (check) begin
                    offset <= next_offset;
                    phase <= 4'd0;
                    if (state == PRESYNC) begin
                        count <= (count == DELTA - 3'd1) ? 3'd0 : count + 3'd1;
                        if (count == DELTA - 3'd1)
                            state <= SYNC;
                    end else begin
                        count <= check_ok ? 3'd0 : count + 3'd1;
                    end
                end else if (tracking) begin
                    phase <= phase + 4'd1;
                end
            end
        end
    end

    // realignment: header at the next offset, payload one byte further on
    wire [2:0]  shift = check ? {1'b0, next_offset} : {1'b0, offset} + 3'd1;
    wire [31:0] aligned_word = window[63 - 8*shift -: 32];

    reg  [31:0] stage_word;
    reg  [7:0]  stage_syndrome;
    reg         stage_check;
    reg         stage_sync;
    reg         stage_payload;
    reg         stage_last;
    wire        stage_clk;

    ipp_clock_gate u_stage_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(word_valid),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_word <= aligned_word;
        stage_syndrome <= syndrome[8*next_offset +: 8];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_check <= 1'b0;
            stage_sync <= 1'b0;
            stage_payload <= 1'b0;
            stage_last <= 1'b0;
        end else begin
            stage_check <= word_valid & check;
            stage_sync <= state == SYNC;
            stage_payload <= word_valid & payload;
            stage_last <= phase == 4'd11;
        end
    end

    // single-bit header correction
    function [255:0] error_syndromes;
        input integer bits;
        integer i;
        begin
            error_syndromes = 256'd0;
            for (i = 0; i < bits; i = i + 1)
                error_syndromes[8*i +: 8] = crc8(32'd1 << i);
        end
    endfunction

    localparam [255:0] HEADER_SYNDROMES = error_syndromes(32);

    wire [31:0] flip;
    wire [7:0]  hec_flip;

    genvar bit_n;
    generate
        for (bit_n = 0; bit_n < 32; bit_n = bit_n + 1) begin : g_header_bit
            assign flip[bit_n] = stage_syndrome == HEADER_SYNDROMES[8*bit_n +: 8];
        end
        for (bit_n = 0; bit_n < 8; bit_n = bit_n + 1) begin : g_hec_bit
            assign hec_flip[bit_n] = stage_syndrome == (8'd1 << bit_n);
        end
    endgenerate

    wire hec_bit_error = |hec_flip;

    reg         correction_mode;
    reg         cell_keep;
    wire        hec_good = stage_syndrome == 8'h00;
    wire        single_error = (|flip) | hec_bit_error;
    wire        accept = hec_good | (single_error & correction_mode);
    wire [31:0] header_fixed = stage_word ^ flip;
    wire        idle = header_fixed[31:4] == 28'd0;
    wire        header_out = stage_check & stage_sync & accept & ~idle;

    // payload descrambler, x^43 + 1 over payload bits only
    reg  [42:0] history;
    wire        history_clk;

    ipp_clock_gate u_history_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(stage_payload),
        .test_enable(scan_en),
        .gated_clk(history_clk)
    );

    always @(posedge history_clk)
        history <= {history[10:0], stage_word};

    // outputs
    wire output_clk;

    ipp_clock_gate u_output_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(stage_check | stage_payload),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk)
        cell_data <= stage_check ? header_fixed : stage_word ^ history[42:11];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction_mode <= 1'b1;
            cell_keep <= 1'b0;
            cell_valid <= 1'b0;
            cell_start <= 1'b0;
            cell_end <= 1'b0;
            ev_cell <= 1'b0;
            ev_hec_corrected <= 1'b0;
            ev_hec_discard <= 1'b0;
            ev_idle <= 1'b0;
        end else begin
            if (stage_check) begin
                correction_mode <= hec_good;
                cell_keep <= header_out;
            end
            cell_valid <= header_out | (stage_payload & cell_keep);
            cell_start <= header_out;
            cell_end <= stage_payload & stage_last & cell_keep;
            ev_cell <= header_out;
            ev_hec_corrected <= stage_check & stage_sync & ~hec_good & single_error & correction_mode;
            ev_hec_discard <= stage_check & stage_sync & ~accept;
            ev_idle <= stage_check & stage_sync & accept & idle;
        end
    end

endmodule
