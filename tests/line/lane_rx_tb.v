`timescale 1ns/1ps
// Unit test of ipp_lane_rx: lane skew, marker alignment and lane slips
module lane_rx_tb;

    localparam CYCLES = 1500;
    localparam SLIP_CYCLE = 800;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [31:0] lane_data = 32'd0;
    reg  [3:0]  lane_valid = 4'd0;
    reg  [3:0]  lane_mark = 4'd0;
    wire        word_valid;
    wire [31:0] word_data;
    wire        aligned;
    wire        align_error;

    always #6.43 clk = ~clk;

    ipp_lane_rx dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .lane_data(lane_data),
        .lane_valid(lane_valid),
        .lane_mark(lane_mark),
        .word_valid(word_valid),
        .word_data(word_data),
        .aligned(aligned),
        .align_error(align_error)
    );

    // source words, and the source history that the lane delays tap
    reg [31:0] source_word [0:4095];
    reg        source_mark [0:4095];
    integer    source_count;
    reg [33:0] history [0:15];
    integer    delay [0:3];
    integer    next_mark;

    // lane cases
    reg [7:0]  cases [0:255];
    integer    case_n;
    integer    must_align;
    integer    slip_lane;
    integer    slip;

    // observed
    integer    errors;
    integer    align_errors;
    integer    errors_before_align;
    integer    errors_after_align;
    integer    first_aligned;
    integer    expect_index;
    integer    slipped;
    integer    slip_done;
    integer    cycle;
    integer    seed;
    integer    i;
    integer    k;

    function integer find_marked;
        input [31:0] data;
        integer n;
        begin
            find_marked = -1;
            for (n = source_count - 1; n >= 0 && n >= source_count - 64; n = n - 1)
                if (source_mark[n] && source_word[n] == data)
                    find_marked = n;
        end
    endfunction

    // Reference of the alignment rule, one step per line clock on the port
    // values: buffers of 8 bytes, unmarked heads dropped while unaligned, and
    // every error empties all four buffers.
    reg [8:0]  model_buffer [0:63];
    integer    model_length [0:3];
    integer    model_aligned;
    integer    model_errors;
    reg [31:0] model_word [0:4095];
    integer    model_words;
    integer    rtl_words;

    task model_step;
        reg [31:0] word;
        reg [3:0]  marks;
        integer lane;
        integer n;
        integer ready;
        integer overflow;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (lane_valid[lane]) begin
                    model_buffer[16*lane + model_length[lane]] = {lane_mark[lane], lane_data[8*lane +: 8]};
                    model_length[lane] = model_length[lane] + 1;
                end
                while (!model_aligned && model_length[lane] > 0 && !model_buffer[16*lane][8]) begin
                    for (n = 0; n < 15; n = n + 1)
                        model_buffer[16*lane + n] = model_buffer[16*lane + n + 1];
                    model_length[lane] = model_length[lane] - 1;
                end
            end

            overflow = 0;
            ready = 1;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                overflow = overflow | (model_length[lane] > 8);
                ready = ready & (model_length[lane] > 0);
            end

            if (overflow) begin
                model_errors = model_errors + 1;
                model_aligned = 0;
                for (lane = 0; lane < 4; lane = lane + 1)
                    model_length[lane] = 0;
            end else if (ready) begin
                model_aligned = 1;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    word[31 - 8*lane -: 8] = model_buffer[16*lane][7:0];
                    marks[lane] = model_buffer[16*lane][8];
                    for (n = 0; n < 15; n = n + 1)
                        model_buffer[16*lane + n] = model_buffer[16*lane + n + 1];
                    model_length[lane] = model_length[lane] - 1;
                end
                if (marks != 4'b0000 && marks != 4'b1111) begin
                    model_errors = model_errors + 1;
                    model_aligned = 0;
                    for (lane = 0; lane < 4; lane = lane + 1)
                        model_length[lane] = 0;
                end else begin
                    model_word[model_words] = word;
                    model_words = model_words + 1;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if (word_valid) begin
                if (rtl_words >= model_words || word_data !== model_word[rtl_words]) begin
                    $display("ERROR case %0d cycle %0d: word %0d is %h, the reference has %h", case_n, cycle,
                             rtl_words, word_data, model_word[rtl_words]);
                    errors = errors + 1;
                end
                rtl_words = rtl_words + 1;
            end
            if (align_error) begin
                align_errors = align_errors + 1;
                if (first_aligned < 0)
                    errors_before_align = errors_before_align + 1;
                else
                    errors_after_align = errors_after_align + 1;
                expect_index = -1;
                slipped = 0;
            end
            if (aligned && first_aligned < 0)
                first_aligned = cycle;
            // Words between a slip and its marker are mixed and are left to the
            // reference. The others must be source words in order from a marked one.
            if (word_valid && slipped == 0) begin
                if (!must_align) begin
                    $display("ERROR case %0d: word passed with a skew that cannot align", case_n);
                    errors = errors + 1;
                end else if (expect_index < 0) begin
                    expect_index = find_marked(word_data);
                    if (expect_index < 0) begin
                        $display("ERROR case %0d cycle %0d: first word %h is not a marked source word", case_n, cycle, word_data);
                        errors = errors + 1;
                    end else begin
                        expect_index = expect_index + 1;
                    end
                end else begin
                    if (word_data !== source_word[expect_index]) begin
                        $display("ERROR case %0d cycle %0d: word %h, expected %h (source word %0d)",
                                 case_n, cycle, word_data, source_word[expect_index], expect_index);
                        errors = errors + 1;
                    end
                    expect_index = expect_index + 1;
                end
            end
        end
    end

    task run_case;
        integer gap_percent;
        integer start_delay;
        reg [31:0] word;
        reg valid;
        reg mark;
        begin
            for (i = 0; i < 4; i = i + 1)
                delay[i] = cases[7*case_n + i];
            must_align = cases[7*case_n + 4];
            slip_lane = cases[7*case_n + 5];
            slip = cases[7*case_n + 6];
            gap_percent = must_align ? (case_n % 3) * 10 : 0;

            rst_n = 1'b0;
            source_count = 0;
            align_errors = 0;
            errors_before_align = 0;
            errors_after_align = 0;
            first_aligned = -1;
            expect_index = -1;
            slipped = 0;
            slip_done = 0;
            for (i = 0; i < 4; i = i + 1)
                model_length[i] = 0;
            model_aligned = 0;
            model_errors = 0;
            model_words = 0;
            rtl_words = 0;
            next_mark = $urandom % 40;
            for (i = 0; i < 16; i = i + 1)
                history[i] = 34'd0;
            start_delay = $urandom % 40;

            // inputs change on the falling edge, away from the sampling edge
            for (cycle = -start_delay; cycle < CYCLES; cycle = cycle + 1) begin
                @(negedge clk);
                if (cycle == 0)
                    rst_n = 1'b1;

                valid = ($urandom % 100) >= gap_percent;
                word = $urandom;
                mark = 1'b0;
                if (valid) begin
                    mark = next_mark == 0;
                    next_mark = mark ? 16 + $urandom % 24 : next_mark - 1;
                    source_word[source_count] = word;
                    source_mark[source_count] = mark;
                    source_count = source_count + 1;
                end
                for (i = 15; i > 0; i = i - 1)
                    history[i] = history[i-1];
                history[0] = {valid, mark, word};

                // a slip repeats or drops one byte of a lane, never a gap
                if (cycle >= SLIP_CYCLE && slip != 0 && !slip_done) begin
                    if (slip == 15 && history[delay[slip_lane]][33]) begin
                        delay[slip_lane] = delay[slip_lane] - 1;
                        slip_done = 1;
                        slipped = 1;
                    end else if (slip == 1 && history[delay[slip_lane] + 1][33]) begin
                        delay[slip_lane] = delay[slip_lane] + 1;
                        slip_done = 1;
                        slipped = 1;
                    end
                end

                for (i = 0; i < 4; i = i + 1) begin
                    lane_valid[i] = history[delay[i]][33];
                    lane_mark[i] = history[delay[i]][32];
                    for (k = 0; k < 8; k = k + 1)
                        lane_data[8*i + k] = history[delay[i]][31 - 8*i - 7 + k];
                end
                if (rst_n)
                    model_step;
            end
            repeat (4) begin
                @(negedge clk);
                lane_valid = 4'd0;
                lane_mark = 4'd0;
                model_step;
            end
            repeat (4) @(negedge clk);

            if (model_errors != align_errors || model_words != rtl_words) begin
                $display("ERROR case %0d: %0d errors and %0d words, the reference has %0d and %0d", case_n,
                         align_errors, rtl_words, model_errors, model_words);
                errors = errors + 1;
            end

            if (must_align) begin
                if (first_aligned < 0 || first_aligned > 200 || errors_before_align > 1) begin
                    $display("ERROR case %0d: aligned in cycle %0d after %0d errors", case_n, first_aligned, errors_before_align);
                    errors = errors + 1;
                end
                if ((slip != 0 ? errors_after_align < 1 : errors_after_align != 0) || !aligned) begin
                    $display("ERROR case %0d: %0d errors once aligned, aligned %b at the end", case_n, errors_after_align, aligned);
                    errors = errors + 1;
                end
            end else if (first_aligned >= 0 || align_errors < 2) begin
                $display("ERROR case %0d: aligned in cycle %0d with %0d errors", case_n, first_aligned, align_errors);
                errors = errors + 1;
            end
            $display("case %0d delays %0d %0d %0d %0d: aligned in cycle %0d, %0d errors, %0d after alignment",
                     case_n, cases[7*case_n], cases[7*case_n+1], cases[7*case_n+2], cases[7*case_n+3],
                     first_aligned, align_errors, errors_after_align);
        end
    endtask

    initial begin
        errors = 0;
        seed = 1;
        if ($value$plusargs("seed=%d", seed))
            ;
        i = $urandom(seed);
        for (i = 0; i < 256; i = i + 1)
            cases[i] = 8'hff;
        $readmemh("tests/cases/line_lane_skew.txt", cases);

        for (case_n = 0; cases[7*case_n] != 8'hff; case_n = case_n + 1)
            run_case;

        if (errors == 0)
            $display("TEST PASS lane_rx");
        else
            $display("TEST FAIL lane_rx: %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("TEST FAIL lane_rx: watchdog");
        $finish;
    end

endmodule
