`timescale 1ns/1ps
// Unit testbench of ipp_cell_store
module tb_ipp_cell_store;

    integer seed;

    reg clk;
    reg rst_n;

    initial clk = 1'b0;
    always #4.2867 clk = ~clk;

    reg         in_valid;
    reg  [7:0]  in_slot;
    reg  [2:0]  in_word;
    reg  [63:0] in_data;
    wire        in_ready;
    reg         hd_valid;
    reg  [7:0]  hd_slot;
    reg  [63:0] hd_data;
    reg  [63:0] hd_mask;
    wire        hd_ready;
    reg         rd_valid;
    reg  [7:0]  rd_slot;
    reg  [2:0]  rd_word;
    wire [63:0] rd_data;
    wire [3:0]  bist_error;

    ipp_cell_store dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_slot(in_slot),
        .in_word(in_word),
        .in_data(in_data),
        .in_ready(in_ready),
        .hd_valid(hd_valid),
        .hd_slot(hd_slot),
        .hd_data(hd_data),
        .hd_mask(hd_mask),
        .hd_ready(hd_ready),
        .rd_valid(rd_valid),
        .rd_slot(rd_slot),
        .rd_word(rd_word),
        .rd_data(rd_data),
        .bist_en(1'b0),
        .bist_men(1'b0),
        .bist_wen(1'b0),
        .bist_ren(1'b0),
        .bist_addr(9'd0),
        .bist_data(1'b0),
        .bist_compare(1'b0),
        .bist_expect(1'b0),
        .bist_error(bist_error)
    );

    reg  [63:0] ref_mem [0:2047];
    reg  [63:0] expect_d1;
    reg  [63:0] expect_d2;
    reg         read_d1;
    reg         read_d2;
    integer     errors;
    integer     cycle;
    integer     n_reads;
    integer     n_header;
    integer     n_payload;
    integer     in_wait;
    integer     hd_wait;
    integer     max_wait;
    integer     read_pct;
    integer     header_pct;
    integer     slots;
    reg         running;
    reg         draining;
    reg         in_accept;
    reg         hd_accept;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // monitor and reference
    always @(posedge clk) begin
        cycle = cycle + 1;
        in_accept = 1'b0;
        hd_accept = 1'b0;
        if (rst_n) begin
            if (hd_ready !== !(rd_valid && rd_word[1:0] == 2'd0))
                fail("hd_ready does not follow the read priority");
            if (in_ready !== !((rd_valid && rd_word[1:0] == in_word[1:0]) || (hd_valid && in_word[1:0] == 2'd0)))
                fail("in_ready does not follow the priority");

            // read data two cycles after the read
            if (read_d2 && rd_data !== expect_d2)
                fail("read data differs from the reference");
            if (read_d2)
                n_reads = n_reads + 1;
            read_d2 = read_d1;
            expect_d2 = expect_d1;
            read_d1 = rd_valid;
            expect_d1 = ref_mem[rd_slot * 8 + rd_word];

            // writes after the read of this cycle
            if (hd_valid && hd_ready) begin
                ref_mem[hd_slot * 8] = (ref_mem[hd_slot * 8] & ~hd_mask) | (hd_data & hd_mask);
                n_header = n_header + 1;
                hd_accept = 1'b1;
            end
            if (in_valid && in_ready) begin
                ref_mem[in_slot * 8 + in_word] = in_data;
                n_payload = n_payload + 1;
                in_accept = 1'b1;
            end

            // waits stay short under random reads
            in_wait = (in_valid && !in_ready) ? in_wait + 1 : 0;
            hd_wait = (hd_valid && !hd_ready) ? hd_wait + 1 : 0;
            if (in_wait > max_wait)
                max_wait = in_wait;
            if (hd_wait > max_wait)
                max_wait = hd_wait;
        end
    end

    // stimulus, changed 1 ns after the edge
    always @(posedge clk) begin
        #1;
        if (running) begin
            rd_valid = (($random(seed) & 127) < read_pct);
            rd_slot = {$random(seed)} % slots;
            rd_word = {$random(seed)} % 7;
            if (hd_accept || !hd_valid) begin
                hd_valid = (($random(seed) & 127) < header_pct);
                hd_slot = {$random(seed)} % slots;
                hd_data = {$random(seed), $random(seed)};
                hd_mask = {$random(seed), $random(seed)};
                if (($random(seed) & 3) == 0)
                    hd_mask = {64{1'b1}};
            end
            if (in_accept || !in_valid) begin
                in_valid = $random(seed);
                in_slot = {$random(seed)} % slots;
                in_word = $random(seed);
                in_data = {$random(seed), $random(seed)};
            end
        end else if (draining) begin
            rd_valid = 1'b0;
            if (hd_accept)
                hd_valid = 1'b0;
            if (in_accept)
                in_valid = 1'b0;
        end
    end

    integer i;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        errors = 0;
        cycle = 0;
        n_reads = 0;
        n_header = 0;
        n_payload = 0;
        in_wait = 0;
        hd_wait = 0;
        max_wait = 0;
        read_d1 = 1'b0;
        read_d2 = 1'b0;
        running = 1'b0;
        draining = 1'b0;
        rst_n = 1'b0;
        in_valid = 1'b0;
        in_slot = 8'd0;
        in_word = 3'd0;
        in_data = 64'd0;
        hd_valid = 1'b0;
        hd_slot = 8'd0;
        hd_data = 64'd0;
        hd_mask = 64'd0;
        rd_valid = 1'b0;
        rd_slot = 8'd0;
        rd_word = 3'd0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // fill every word of every slot through the payload port
        for (i = 0; i < 2048; i = i + 1) begin
            in_valid = 1'b1;
            in_slot = i / 8;
            in_word = i % 8;
            in_data = {$random(seed), $random(seed)};
            @(posedge clk);
            #1;
        end
        in_valid = 1'b0;
        repeat (2) @(posedge clk);
        for (i = 0; i < 2048; i = i + 1) begin
            #1;
            rd_valid = 1'b1;
            rd_slot = i / 8;
            rd_word = i % 8;
            @(posedge clk);
        end
        #1;
        rd_valid = 1'b0;
        repeat (3) @(posedge clk);

        // random traffic on a few slots, with light and heavy reads
        slots = 12;
        read_pct = 40;
        header_pct = 16;
        running = 1'b1;
        repeat (20000) @(posedge clk);
        if (max_wait > 8)
            fail("a write waited over 8 cycles under light load");
        read_pct = 110;
        header_pct = 64;
        repeat (20000) @(posedge clk);
        slots = 256;
        read_pct = 60;
        repeat (20000) @(posedge clk);
        running = 1'b0;
        draining = 1'b1;
        repeat (40) @(posedge clk);
        if (hd_valid || in_valid)
            fail("a write never completed");

        $display("reads %0d, header writes %0d, payload writes %0d, longest wait %0d cycles",
                 n_reads, n_header, n_payload, max_wait);
        if (n_reads < 20000 || n_header < 10000 || n_payload < 10000)
            fail("traffic too thin");
        if (errors == 0)
            $display("RESULT PASS tb_ipp_cell_store");
        else
            $display("RESULT FAIL tb_ipp_cell_store, %0d errors", errors);
        $finish;
    end

endmodule
