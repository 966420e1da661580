`timescale 1ns/1ps
// Unit test of ipp_cell_delineate against a byte-level I.432 reference
module delineate_tb;

    localparam MAX_CELLS = 512;
    localparam MAX_BYTES = MAX_CELLS * 53 + 8;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         word_valid = 1'b0;
    reg  [31:0] word_data = 32'd0;
    wire        cell_valid;
    wire [31:0] cell_data;
    wire        cell_start;
    wire        cell_end;
    wire [1:0]  state;
    wire        ev_cell;
    wire        ev_hec_corrected;
    wire        ev_hec_discard;
    wire        ev_idle;
    wire        ev_sync_loss;

    always #6.43 clk = ~clk;

    ipp_cell_delineate dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .word_valid(word_valid),
        .word_data(word_data),
        .cell_valid(cell_valid),
        .cell_data(cell_data),
        .cell_start(cell_start),
        .cell_end(cell_end),
        .state(state),
        .ev_cell(ev_cell),
        .ev_hec_corrected(ev_hec_corrected),
        .ev_hec_discard(ev_hec_discard),
        .ev_idle(ev_idle),
        .ev_sync_loss(ev_sync_loss)
    );

    // stream under test
    reg [7:0]  stream [0:MAX_BYTES-1];
    reg [7:0]  plain [0:MAX_CELLS*48-1];
    reg [31:0] header_sent [0:MAX_CELLS-1];
    reg [3:0]  scenario [0:1023];
    reg [3:0]  kinds [0:MAX_CELLS-1];
    integer    cells;
    integer    prefix;
    integer    cell_at [0:MAX_BYTES-1];
    integer    stream_len;
    reg [42:0] scrambler;

    // expected results
    integer    expect_cell [0:MAX_CELLS-1];
    reg [31:0] expect_header [0:MAX_CELLS-1];
    integer    expect_count;
    integer    expect_corrected;
    integer    expect_discard;
    integer    expect_idle;
    integer    expect_loss;
    integer    true_cells;

    // observed results
    integer    seen_cells;
    integer    seen_corrected;
    integer    seen_discard;
    integer    seen_idle;
    integer    seen_loss;
    integer    out_word;
    integer    errors;

    integer    seed;
    integer    i;
    integer    pass;

    // HEC of four header bytes, bit by bit
    function [7:0] hec_of;
        input [31:0] header;
        integer b;
        reg [7:0] crc;
        reg feedback;
        begin
            crc = 8'h00;
            for (b = 31; b >= 0; b = b - 1) begin
                feedback = crc[7] ^ header[b];
                crc = crc << 1;
                if (feedback)
                    crc = crc ^ 8'h07;
            end
            hec_of = crc ^ 8'h55;
        end
    endfunction

    function [31:0] header_at;
        input integer position;
        begin
            header_at = {stream[position], stream[position+1], stream[position+2], stream[position+3]};
        end
    endfunction

    function [7:0] syndrome_at;
        input integer position;
        begin
            syndrome_at = hec_of(header_at(position)) ^ stream[position+4];
        end
    endfunction

    // header bit whose flip gives this syndrome, 32 for a HEC bit, -1 for none
    function integer single_bit;
        input [7:0] syndrome;
        integer b;
        begin
            single_bit = -1;
            for (b = 0; b < 32; b = b + 1)
                if ((hec_of(32'd1 << b) ^ hec_of(32'd0)) == syndrome)
                    single_bit = b;
            for (b = 0; b < 8; b = b + 1)
                if ((8'd1 << b) == syndrome)
                    single_bit = 32;
        end
    endfunction

    // x^43 + 1 scrambler of the sender, one bit at a time
    function [7:0] scramble_byte;
        input [7:0] data;
        integer b;
        reg s;
        begin
            for (b = 7; b >= 0; b = b - 1) begin
                s = data[b] ^ scrambler[42];
                scrambler = {scrambler[41:0], s};
                scramble_byte[b] = s;
            end
        end
    endfunction

    task build_stream;
        input integer length;
        input integer start_offset;
        input integer random_kinds;
        integer c;
        integer b;
        integer p;
        integer flip_a;
        integer flip_b;
        integer draw;
        reg [31:0] header;
        reg [39:0] codeword;
        begin
            cells = 0;
            while (cells < length && (random_kinds != 0 || scenario[cells] != 4'hf)) begin
                if (random_kinds != 0) begin
                    draw = $urandom % 100;
                    kinds[cells] = draw < 80 ? 4'd0 : draw < 86 ? 4'd1 : draw < 90 ? 4'd2 :
                                   draw < 95 ? 4'd3 : draw < 97 ? 4'd4 : 4'd5;
                end else begin
                    kinds[cells] = scenario[cells];
                end
                cells = cells + 1;
            end

            prefix = start_offset;
            for (b = 0; b < MAX_BYTES; b = b + 1) begin
                stream[b] = $urandom;
                cell_at[b] = -1;
            end

            p = prefix;
            for (c = 0; c < cells; c = c + 1) begin
                cell_at[p] = c;
                if (kinds[c] == 4'd3 || kinds[c] == 4'd4) begin
                    header = 32'h0000_0001;
                end else begin
                    header = $urandom;
                    while (header[31:4] == 28'd0)
                        header = $urandom;
                end
                header_sent[c] = header;
                codeword = {header, hec_of(header)};

                flip_a = $urandom % 40;
                flip_b = (flip_a + 1 + $urandom % 39) % 40;
                case (kinds[c])
                    4'd1, 4'd4: codeword[8 + flip_a % 32] = ~codeword[8 + flip_a % 32];
                    4'd2: begin
                        codeword[flip_a] = ~codeword[flip_a];
                        codeword[flip_b] = ~codeword[flip_b];
                    end
                    4'd5: codeword[flip_a % 8] = ~codeword[flip_a % 8];
                    default: ;
                endcase
                for (b = 0; b < 5; b = b + 1)
                    stream[p + b] = codeword[39 - 8*b -: 8];

                for (b = 0; b < 48; b = b + 1) begin
                    plain[48*c + b] = (b == 0) ? c[15:8] : (b == 1) ? c[7:0] : $urandom;
                    stream[p + 5 + b] = scramble_byte(plain[48*c + b]);
                end

                // kinds 6 to 8 leave one to three stray bytes after the cell
                p = p + 53 + ((kinds[c] >= 4'd6) ? kinds[c] - 4'd5 : 0);
            end
            stream_len = p;

            // no false header ahead of the first cell
            for (p = 0; p < prefix; p = p + 1)
                while (syndrome_at(p) == 8'h00)
                    stream[p] = $urandom;
        end
    endtask

    // Byte-level reference: hunting position by position, checks 53 bytes
    // apart, and the payload descrambled bit by bit after every header that
    // leaves PRESYNC or SYNC in place. After a failed check, hunting starts at
    // the word that holds the failed HEC byte.
    reg [42:0] descrambler;
    reg [7:0]  expect_payload [0:MAX_CELLS*48-1];

    task descramble_cell;
        input integer header_pos;
        input integer keep;
        integer b;
        integer k;
        reg [7:0] data;
        begin
            for (b = 0; b < 48; b = b + 1) begin
                for (k = 7; k >= 0; k = k - 1) begin
                    data[k] = stream[header_pos + 5 + b][k] ^ descrambler[42];
                    descrambler = {descrambler[41:0], stream[header_pos + 5 + b][k]};
                end
                if (keep)
                    expect_payload[48*expect_count + b] = data;
            end
        end
    endtask

    task reference;
        integer position;
        integer header_pos;
        integer phase;
        integer count;
        integer correction;
        integer bit_n;
        integer keep;
        integer b;
        reg [7:0] syndrome;
        reg [31:0] fixed;
        reg accept;
        begin
            expect_count = 0;
            expect_corrected = 0;
            expect_discard = 0;
            expect_idle = 0;
            expect_loss = 0;
            true_cells = 0;
            phase = 0;
            position = 0;
            header_pos = 0;
            count = 0;
            correction = 1;
            descrambler = 43'd0;
            while (position >= 0) begin
                if (phase == 0) begin
                    if (position + 5 > stream_len) begin
                        position = -1;
                    end else begin
                        if (syndrome_at(position) == 8'h00) begin
                            phase = 1;
                            header_pos = position;
                            count = 0;
                            if (header_pos + 53 <= stream_len)
                                descramble_cell(header_pos, 0);
                        end
                        position = position + 1;
                    end
                end else if (header_pos + 106 > stream_len) begin
                    position = -1;
                end else begin
                    header_pos = header_pos + 53;
                    syndrome = syndrome_at(header_pos);
                    keep = 0;
                    if (phase == 1) begin
                        if (syndrome != 8'h00) begin
                            phase = 0;
                            position = (header_pos + 4) - (header_pos + 4) % 4;
                        end else begin
                            count = count + 1;
                            if (count == 6) begin
                                phase = 2;
                                count = 0;
                            end
                        end
                    end else begin
                        bit_n = single_bit(syndrome);
                        accept = (syndrome == 8'h00) || (bit_n >= 0 && correction == 1);
                        fixed = header_at(header_pos);
                        if (syndrome != 8'h00 && accept) begin
                            expect_corrected = expect_corrected + 1;
                            if (bit_n < 32)
                                fixed[bit_n] = ~fixed[bit_n];
                        end
                        if (!accept) begin
                            expect_discard = expect_discard + 1;
                        end else if (fixed[31:4] == 28'd0) begin
                            expect_idle = expect_idle + 1;
                        end else begin
                            keep = 1;
                            expect_cell[expect_count] = cell_at[header_pos];
                            expect_header[expect_count] = fixed;
                        end
                        count = (syndrome == 8'h00) ? 0 : count + 1;
                        if (count == 7) begin
                            expect_loss = expect_loss + 1;
                            phase = 0;
                            position = (header_pos + 4) - (header_pos + 4) % 4;
                        end
                    end
                    correction = (syndrome == 8'h00) ? 1 : 0;
                    if (phase != 0)
                        descramble_cell(header_pos, keep);
                    if (keep) begin
                        // a cell passed where one was sent must be that cell
                        if (expect_cell[expect_count] >= 0) begin
                            true_cells = true_cells + 1;
                            if (fixed != header_sent[expect_cell[expect_count]]) begin
                                $display("ERROR reference header of cell %0d is %h, sent %h",
                                         expect_cell[expect_count], fixed, header_sent[expect_cell[expect_count]]);
                                errors = errors + 1;
                            end
                            for (b = 0; b < 48; b = b + 1) begin
                                if (expect_payload[48*expect_count + b] != plain[48*expect_cell[expect_count] + b]) begin
                                    $display("ERROR reference descrambles byte %0d of cell %0d to %h, sent %h", b,
                                             expect_cell[expect_count], expect_payload[48*expect_count + b],
                                             plain[48*expect_cell[expect_count] + b]);
                                    errors = errors + 1;
                                end
                            end
                        end
                        expect_count = expect_count + 1;
                    end
                end
            end
        end
    endtask

    // output monitor
    reg [31:0] want;

    always @(posedge clk) begin
        if (rst_n) begin
            if (state == 2'd3) begin
                $display("ERROR state 3");
                errors = errors + 1;
            end
            seen_corrected = seen_corrected + ev_hec_corrected;
            seen_discard = seen_discard + ev_hec_discard;
            seen_idle = seen_idle + ev_idle;
            seen_loss = seen_loss + ev_sync_loss;
            if (ev_cell !== cell_start) begin
                $display("ERROR ev_cell and cell_start differ");
                errors = errors + 1;
            end
            if (cell_valid) begin
                if (cell_start !== (out_word == 0) || cell_end !== (out_word == 12)) begin
                    $display("ERROR cell %0d word %0d: start %b end %b", seen_cells, out_word, cell_start, cell_end);
                    errors = errors + 1;
                end
                if (seen_cells >= expect_count) begin
                    $display("ERROR unexpected cell, word %h", cell_data);
                    errors = errors + 1;
                end else begin
                    if (out_word == 0)
                        want = expect_header[seen_cells];
                    else
                        want = {expect_payload[48*seen_cells + 4*out_word - 4],
                                expect_payload[48*seen_cells + 4*out_word - 3],
                                expect_payload[48*seen_cells + 4*out_word - 2],
                                expect_payload[48*seen_cells + 4*out_word - 1]};
                    if (cell_data !== want) begin
                        $display("ERROR cell %0d (sent %0d) word %0d: %h, expected %h",
                                 seen_cells, expect_cell[seen_cells], out_word, cell_data, want);
                        errors = errors + 1;
                    end
                end
                if (out_word == 12) begin
                    out_word = 0;
                    seen_cells = seen_cells + 1;
                end else begin
                    out_word = out_word + 1;
                end
            end
        end
    end

    task run_pass;
        input integer start_offset;
        input integer gap_percent;
        input integer random_kinds;
        integer w;
        begin
            build_stream(random_kinds != 0 ? 400 : MAX_CELLS, start_offset, random_kinds);
            reference;

            // inputs change on the falling edge, away from the sampling edge
            rst_n = 1'b0;
            seen_cells = 0;
            seen_corrected = 0;
            seen_discard = 0;
            seen_idle = 0;
            seen_loss = 0;
            out_word = 0;
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
            repeat (2) @(negedge clk);

            for (w = 0; 4*w < stream_len; w = w + 1) begin
                while ($urandom % 100 < gap_percent) begin
                    word_valid = 1'b0;
                    word_data = $urandom;
                    @(negedge clk);
                end
                word_valid = 1'b1;
                word_data = {stream[4*w], stream[4*w+1], stream[4*w+2], stream[4*w+3]};
                @(negedge clk);
            end
            word_valid = 1'b0;
            repeat (6) @(negedge clk);

            if (seen_cells != expect_count || out_word != 0 || seen_corrected != expect_corrected ||
                seen_discard != expect_discard || seen_idle != expect_idle || seen_loss != expect_loss) begin
                $display("ERROR pass %0d: cells %0d/%0d corrected %0d/%0d discarded %0d/%0d idle %0d/%0d losses %0d/%0d",
                         pass, seen_cells, expect_count, seen_corrected, expect_corrected, seen_discard, expect_discard,
                         seen_idle, expect_idle, seen_loss, expect_loss);
                errors = errors + 1;
            end
            if (random_kinds == 0 && expect_cell[0] != 7) begin
                $display("ERROR pass %0d: first cell passed is %0d, not 7", pass, expect_cell[0]);
                errors = errors + 1;
            end
            $display("pass %0d offset %0d gaps %0d%%: %0d cells sent, %0d passed (%0d where sent), %0d corrected, %0d discarded, %0d idle, %0d losses",
                     pass, start_offset, gap_percent, cells, seen_cells, true_cells, seen_corrected, seen_discard,
                     seen_idle, seen_loss);
        end
    endtask

    initial begin
        errors = 0;
        seed = 1;
        if ($value$plusargs("seed=%d", seed))
            ;
        i = $urandom(seed);
        scrambler = {$urandom, $urandom};
        for (i = 0; i < 1024; i = i + 1)
            scenario[i] = 4'hf;
        $readmemh("tests/cases/line_delineation.txt", scenario);

        // figure of I.432: the idle cell header 00 00 00 01 has HEC 0x52
        if (hec_of(32'h0000_0001) != 8'h52) begin
            $display("ERROR HEC of the idle cell header is %h", hec_of(32'h0000_0001));
            errors = errors + 1;
        end

        for (pass = 0; pass < 8; pass = pass + 1)
            run_pass(pass % 4, pass < 4 ? 0 : 40, 0);
        for (pass = 8; pass < 12; pass = pass + 1)
            run_pass(pass % 4, 20, 1);

        if (errors == 0)
            $display("TEST PASS delineate");
        else
            $display("TEST FAIL delineate: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("TEST FAIL delineate: watchdog");
        $finish;
    end

endmodule
