`timescale 1ns/1ps
// Unit test of ipp_ingress_fifo and ipp_clock_reset: traffic, overflow drops,
// and each reset in every cycle of a cell. Compile with ipp_sync_random.v.
module fifo_tb;

    localparam RESET_CYCLES = 16;

    reg         line_clk = 1'b0;
    reg         core_clk = 1'b0;
    reg         line_rst_raw;
    reg         core_rst_raw;
    wire        line_rst_sync_n;
    wire        core_rst_sync_n;
    wire        axi_rst_sync_n;

    reg         wr_valid = 1'b0;
    reg  [31:0] wr_data = 32'd0;
    reg         wr_start = 1'b0;
    reg         wr_end = 1'b0;
    reg  [5:0]  wr_events = 6'd0;
    reg  [2:0]  wr_status = 3'd0;
    wire        rd_valid;
    wire [31:0] rd_data;
    wire        rd_start;
    wire        rd_end;
    reg         rd_ready = 1'b0;
    wire        rd_flush;
    wire [6:0]  rd_events;
    wire [2:0]  rd_status;

    always #6.43005 line_clk = ~line_clk;

    ipp_clock_reset u_clock_reset (
        .core_clk(core_clk),
        .line_clk(line_clk),
        .aclk(1'b0),
        .core_rst_n(core_rst_raw),
        .line_rst_n(line_rst_raw),
        .aresetn(1'b1),
        .test_mode(1'b0),
        .core_rst_sync_n(core_rst_sync_n),
        .line_rst_sync_n(line_rst_sync_n),
        .axi_rst_sync_n(axi_rst_sync_n)
    );

    ipp_ingress_fifo dut (
        .wr_clk(line_clk),
        .wr_rst_n(line_rst_sync_n),
        .rd_clk(core_clk),
        .rd_rst_n(core_rst_sync_n),
        .scan_en(1'b0),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .wr_start(wr_start),
        .wr_end(wr_end),
        .wr_events(wr_events),
        .wr_status(wr_status),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_start(rd_start),
        .rd_end(rd_end),
        .rd_ready(rd_ready),
        .rd_flush(rd_flush),
        .rd_events(rd_events),
        .rd_status(rd_status)
    );

    integer errors;
    integer seed;
    integer i;

    // word of a cell: cell number, word index and a check field
    function [31:0] cell_word;
        input [15:0] number;
        input [3:0]  index;
        begin
            cell_word = {number, index, number[11:0] ^ {index, index, index} ^ 12'h5a3};
        end
    endfunction

    // writer, on the falling line edge; it keeps its stream through a line reset
    integer write_percent;
    integer writer_on;
    integer writer_stop;
    integer write_cell;
    integer write_index;
    integer offered;
    integer start_seen;

    always @(negedge line_clk) begin
        wr_valid = 1'b0;
        wr_start = 1'b0;
        wr_end = 1'b0;
        if (writer_on && !(writer_stop && write_index == 0) && ($urandom % 100) < write_percent) begin
            wr_valid = 1'b1;
            wr_start = write_index == 0;
            wr_end = write_index == 12;
            wr_data = cell_word(write_cell, write_index);
            if (wr_start) begin
                offered = offered + 1;
                start_seen = 1;
            end
            if (write_index == 12) begin
                write_index = 0;
                write_cell = write_cell + 1;
            end else begin
                write_index = write_index + 1;
            end
        end
    end

    // line events and status
    integer events_on;
    integer sent [0:5];
    integer status_hold;
    reg [1:0] state_before;

    // An event of one kind never follows another in the next cycle.
    always @(negedge line_clk) begin
        for (i = 0; i < 6; i = i + 1) begin
            wr_events[i] = events_on && !wr_events[i] && ($urandom % 6) == 0;
            sent[i] = sent[i] + wr_events[i];
        end
        if (!line_rst_raw) begin
            if (wr_status[2:1] != 2'd0)
                state_before = wr_status[2:1];
            wr_status = 3'd0;
            status_hold = 30;
        end else if (status_hold == 0) begin
            state_before = wr_status[2:1];
            wr_status[0] = $urandom;
            case (wr_status[2:1])
                2'd0: wr_status[2:1] = 2'd1;
                2'd1: wr_status[2:1] = ($urandom % 2) ? 2'd2 : 2'd0;
                default: wr_status[2:1] = 2'd0;
            endcase
            status_hold = 25 + $urandom % 20;
        end else begin
            status_hold = status_hold - 1;
        end
    end

    // reader, on the falling core edge, at random or for a counted number of words
    integer read_percent;
    integer read_counted;
    integer read_budget;

    always @(negedge core_clk)
        rd_ready = read_counted ? read_budget > 0 : ($urandom % 100) < read_percent;

    // read checker, on the rising core edge
    integer in_cell;
    integer read_cell;
    integer read_index;
    integer last_start;
    integer delivered;
    integer drops;
    integer received [0:5];
    reg [1:0] status_seen;

    always @(posedge core_clk) begin
        if (core_rst_sync_n !== 1'b1) begin
            if (rd_valid !== 1'b0) begin
                $display("ERROR %t: rd_valid %b while the core is in reset", $time, rd_valid);
                errors = errors + 1;
            end
            in_cell = 0;
            status_seen = 2'd0;
        end else begin
            for (i = 0; i < 6; i = i + 1)
                received[i] = received[i] + rd_events[i];
            drops = drops + rd_events[6];

            if (rd_status[2:1] != status_seen) begin
                if (rd_status[2:1] != wr_status[2:1] && rd_status[2:1] != state_before) begin
                    $display("ERROR %t: status state %0d, line state %0d", $time, rd_status[2:1], wr_status[2:1]);
                    errors = errors + 1;
                end
                status_seen = rd_status[2:1];
            end

            if (rd_flush) begin
                if (rd_valid !== 1'b0) begin
                    $display("ERROR %t: rd_valid with rd_flush", $time);
                    errors = errors + 1;
                end
                in_cell = 0;
            end

            if (rd_valid && rd_ready) begin
                if (read_counted)
                    read_budget = read_budget - 1;
                if (^{rd_start, rd_end, rd_data} === 1'bx) begin
                    $display("ERROR %t: unknown word read", $time);
                    errors = errors + 1;
                    in_cell = 0;
                end else if (rd_data != cell_word(rd_data[31:16], rd_data[15:12]) ||
                             rd_start != (rd_data[15:12] == 4'd0) || rd_end != (rd_data[15:12] == 4'd12)) begin
                    $display("ERROR %t: word %h start %b end %b is not a cell word", $time, rd_data, rd_start, rd_end);
                    errors = errors + 1;
                    in_cell = 0;
                end else if (rd_start) begin
                    if (in_cell || rd_data[31:16] <= last_start) begin
                        $display("ERROR %t: start of cell %0d, in cell %0d, last start %0d",
                                 $time, rd_data[31:16], in_cell, last_start);
                        errors = errors + 1;
                    end
                    last_start = rd_data[31:16];
                    read_cell = rd_data[31:16];
                    read_index = 1;
                    in_cell = 1;
                end else if (!in_cell || rd_data[31:16] != read_cell || rd_data[15:12] != read_index) begin
                    $display("ERROR %t: word %0d of cell %0d, expected word %0d of cell %0d (in cell %0d)",
                             $time, rd_data[15:12], rd_data[31:16], read_index, read_cell, in_cell);
                    errors = errors + 1;
                    in_cell = 0;
                end else if (rd_end) begin
                    in_cell = 0;
                    delivered = delivered + 1;
                end else begin
                    read_index = read_index + 1;
                end
            end
        end
    end

    task check_events;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                if (received[i] != sent[i]) begin
                    $display("ERROR %t: event %0d sent %0d times, received %0d times", $time, i, sent[i], received[i]);
                    errors = errors + 1;
                    received[i] = sent[i];
                end
            end
        end
    endtask

    // events are sent only well away from a reset, and then must all arrive once
    task event_window;
        begin
            events_on = 1;
            repeat (30) @(negedge line_clk);
            events_on = 0;
            repeat (15) @(negedge line_clk);
            check_events;
        end
    endtask

    // Traffic without resets: every cell offered is delivered or dropped whole.
    task clean_phase;
        input integer cells;
        input integer write_rate;
        input integer read_rate;
        integer offered_before;
        integer delivered_before;
        integer drops_before;
        begin
            writer_stop = 1;
            read_percent = 100;
            while (write_index != 0)
                @(negedge line_clk);
            repeat (60) @(negedge line_clk);
            offered_before = offered;
            delivered_before = delivered;
            drops_before = drops;
            write_percent = write_rate;
            read_percent = read_rate;
            writer_stop = 0;
            events_on = 1;
            while (offered - offered_before < cells)
                @(negedge line_clk);
            writer_stop = 1;
            events_on = 0;
            read_percent = 100;
            repeat (60) @(negedge line_clk);
            check_events;
            if (offered - offered_before != (delivered - delivered_before) + (drops - drops_before)) begin
                $display("ERROR %t: %0d cells offered, %0d delivered, %0d dropped", $time, offered - offered_before,
                         delivered - delivered_before, drops - drops_before);
                errors = errors + 1;
            end
            while (status_hold > 20 || status_hold < 5)
                @(negedge line_clk);
            if (rd_status != wr_status) begin
                $display("ERROR %t: status %b, line status %b", $time, rd_status, wr_status);
                errors = errors + 1;
            end
            $display("clean traffic at %0d%% write, %0d%% read: %0d cells offered, %0d delivered, %0d dropped",
                     write_rate, read_rate, offered - offered_before, delivered - delivered_before, drops - drops_before);
        end
    endtask

    task offer_cells;
        input integer cells;
        integer offered_before;
        begin
            offered_before = offered;
            writer_stop = 0;
            while (offered - offered_before < cells)
                @(negedge line_clk);
            writer_stop = 1;
            repeat (30) @(negedge line_clk);
        end
    endtask

    task read_words;
        input integer words;
        begin
            read_budget = words;
            while (read_budget > 0)
                @(negedge line_clk);
            repeat (10) @(negedge line_clk);
        end
    endtask

    // With the reader stopped, a cell is taken with 13 entries free and
    // dropped with 12.
    task boundary_phase;
        integer offered_before;
        integer delivered_before;
        integer drops_before;
        begin
            writer_stop = 1;
            read_percent = 100;
            while (write_index != 0)
                @(negedge line_clk);
            repeat (60) @(negedge line_clk);
            offered_before = offered;
            delivered_before = delivered;
            drops_before = drops;
            write_percent = 100;
            read_counted = 1;
            read_budget = 0;

            offer_cells(3);
            read_words(6);
            offer_cells(1);
            if (drops - drops_before != 2) begin
                $display("ERROR %t: %0d cells dropped with 26 and 20 entries used, expected 2", $time, drops - drops_before);
                errors = errors + 1;
            end
            read_words(1);
            offer_cells(1);
            if (drops - drops_before != 2) begin
                $display("ERROR %t: cell dropped with 19 entries used", $time);
                errors = errors + 1;
            end
            read_words(32);
            offer_cells(2);
            if (drops - drops_before != 2) begin
                $display("ERROR %t: cell dropped with the FIFO empty", $time);
                errors = errors + 1;
            end

            read_counted = 0;
            repeat (60) @(negedge line_clk);
            if (offered - offered_before != 7 || delivered - delivered_before != 5) begin
                $display("ERROR %t: %0d cells offered, %0d delivered, %0d dropped, expected 7, 5 and 2", $time,
                         offered - offered_before, delivered - delivered_before, drops - drops_before);
                errors = errors + 1;
            end
            $display("reader stopped: %0d cells offered, %0d delivered, %0d dropped", offered - offered_before,
                     delivered - delivered_before, drops - drops_before);
        end
    endtask

    // One reset of one side, asserted a given number of that side's cycles
    // after a cell start, at a random point within the cycle.
    task reset_side;
        input integer core_side;
        input integer offset;
        begin
            start_seen = 0;
            while (!start_seen)
                @(negedge line_clk);
            if (core_side) begin
                repeat (offset) @(posedge core_clk);
                #(($urandom % 8000) / 1000.0);
                core_rst_raw = 1'b0;
                repeat (RESET_CYCLES) @(posedge core_clk);
                #(($urandom % 8000) / 1000.0);
                core_rst_raw = 1'b1;
            end else begin
                repeat (offset) @(posedge line_clk);
                #(($urandom % 12000) / 1000.0);
                line_rst_raw = 1'b0;
                repeat (RESET_CYCLES) @(posedge line_clk);
                #(($urandom % 12000) / 1000.0);
                line_rst_raw = 1'b1;
            end
            repeat (40) @(negedge line_clk);
            event_window;
        end
    endtask

    // Both resets, overlapping at random, each at least the minimum length.
    task reset_both;
        integer line_start;
        integer core_start;
        integer line_length;
        integer core_length;
        begin
            line_start = $urandom % 30;
            core_start = $urandom % 45;
            line_length = RESET_CYCLES + $urandom % 20;
            core_length = RESET_CYCLES + $urandom % 30;
            fork
                begin
                    repeat (line_start) @(posedge line_clk);
                    #(($urandom % 12000) / 1000.0);
                    line_rst_raw = 1'b0;
                    repeat (line_length) @(posedge line_clk);
                    #(($urandom % 12000) / 1000.0);
                    line_rst_raw = 1'b1;
                end
                begin
                    repeat (core_start) @(posedge core_clk);
                    #(($urandom % 8000) / 1000.0);
                    core_rst_raw = 1'b0;
                    repeat (core_length) @(posedge core_clk);
                    #(($urandom % 8000) / 1000.0);
                    core_rst_raw = 1'b1;
                end
            join
            repeat (40) @(negedge line_clk);
            event_window;
        end
    endtask

    integer offset;
    integer repeat_n;
    integer iterations;

    initial begin
        errors = 0;
        seed = 1;
        if ($value$plusargs("seed=%d", seed))
            ;
        i = $urandom(seed);
        for (i = 0; i < 6; i = i + 1) begin
            sent[i] = 0;
            received[i] = 0;
        end
        writer_on = 0;
        writer_stop = 0;
        write_cell = 1;
        write_index = 0;
        offered = 0;
        delivered = 0;
        drops = 0;
        last_start = 0;
        in_cell = 0;
        events_on = 0;
        status_hold = 30;
        status_seen = 2'd0;
        state_before = 2'd0;
        write_percent = 100;
        read_percent = 100;
        read_counted = 0;
        read_budget = 0;
        iterations = 0;

        #1;
        line_rst_raw = 1'b0;
        core_rst_raw = 1'b0;

        // core clock at a random phase to the line clock
        #(($urandom % 8000) / 1000.0);
        fork
            forever #4.2867 core_clk = ~core_clk;
        join_none

        repeat (5) @(posedge line_clk);
        line_rst_raw = 1'b1;
        core_rst_raw = 1'b1;
        repeat (10) @(posedge line_clk);
        writer_on = 1;

        clean_phase(60, 100, 50);
        clean_phase(40, 70, 100);
        boundary_phase;

        // each reset alone in every cycle of a cell, with the reader keeping up
        writer_stop = 0;
        write_percent = 100;
        read_percent = 95;
        for (offset = 0; offset < 16; offset = offset + 1)
            for (repeat_n = 0; repeat_n < 4; repeat_n = repeat_n + 1) begin
                reset_side(0, offset);
                iterations = iterations + 1;
            end
        for (offset = 0; offset < 24; offset = offset + 1)
            for (repeat_n = 0; repeat_n < 4; repeat_n = repeat_n + 1) begin
                reset_side(1, offset);
                iterations = iterations + 1;
            end

        // both together, with a slower reader so the FIFO holds words
        write_percent = 90;
        read_percent = 60;
        for (repeat_n = 0; repeat_n < 30; repeat_n = repeat_n + 1) begin
            reset_both;
            iterations = iterations + 1;
        end

        clean_phase(60, 100, 100);
        clean_phase(60, 100, 55);

        $display("%0d reset runs, %0d cells delivered in all", iterations, delivered);
        if (errors == 0)
            $display("TEST PASS fifo");
        else
            $display("TEST FAIL fifo: %0d errors", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("TEST FAIL fifo: watchdog");
        $finish;
    end

endmodule
