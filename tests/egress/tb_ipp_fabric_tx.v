`timescale 1ns/1ps
// Unit testbench of ipp_fabric_tx with models of the queues, the cell store and the fabric
module tb_ipp_fabric_tx;

    integer seed;
    integer errors;
    integer now;

    reg clk;
    reg rst_n;

    initial clk = 1'b0;
    always #4.2867 clk = ~clk;

    reg         fab_grant;
    wire        fab_req;
    wire [5:0]  fab_req_tag;
    wire [31:0] fab_slice;
    wire [3:0]  fab_soc;
    reg  [3:0]  head_valid;
    reg  [31:0] head_slot;
    reg  [23:0] head_tag;
    wire        deq_valid;
    wire [1:0]  deq_class;
    wire        rd_valid;
    wire [7:0]  rd_slot;
    wire [2:0]  rd_word;
    reg  [63:0] rd_data;
    wire        rel_valid;
    wire [7:0]  rel_slot;
    reg         rel_ready;
    wire        rec_valid;
    wire [7:0]  rec_slot;
    wire [8:0]  rec_copy;
    reg         rec_space;
    wire        mc_release;
    wire        mc_release_gen;
    reg         init_done;
    reg         hold;
    wire        idle;
    wire        ev_tx_cell;
    wire        ev_req_lapsed;
    wire        ev_grant_ignored;

    ipp_fabric_tx dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .fab_grant(fab_grant),
        .fab_req(fab_req),
        .fab_req_tag(fab_req_tag),
        .fab_slice(fab_slice),
        .fab_soc(fab_soc),
        .head_valid(head_valid),
        .head_slot(head_slot),
        .head_tag(head_tag),
        .deq_valid(deq_valid),
        .deq_class(deq_class),
        .rd_valid(rd_valid),
        .rd_slot(rd_slot),
        .rd_word(rd_word),
        .rd_data(rd_data),
        .rel_valid(rel_valid),
        .rel_slot(rel_slot),
        .rel_ready(rel_ready),
        .rec_valid(rec_valid),
        .rec_slot(rec_slot),
        .rec_copy(rec_copy),
        .rec_space(rec_space),
        .mc_release(mc_release),
        .mc_release_gen(mc_release_gen),
        .init_done(init_done),
        .hold(hold),
        .idle(idle),
        .ev_tx_cell(ev_tx_cell),
        .ev_req_lapsed(ev_req_lapsed),
        .ev_grant_ignored(ev_grant_ignored)
    );

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 12)
                $display("ERROR cycle %0d: %0s", now, what);
        end
    endtask

    // cell store: 32 slots are enough here, word w of slot s
    reg  [63:0] store [0:31][0:7];
    reg  [63:0] read_pipe1;
    reg  [63:0] read_pipe2;
    reg         read_valid1;
    reg         read_valid2;

    // class queues of slots; the tag lives in word 0
    reg  [7:0]  queue [0:3][0:31];
    integer     queue_count [0:3];
    integer     head_hidden [0:3];
    integer     slot_busy [0:31];
    integer     copies_of [0:31];

    // expected slice words
    reg  [31:0] expect_word [0:4095];
    reg         expect_soc [0:4095];
    reg         expect_set [0:4095];

    // cells granted and not yet returned
    integer     out_slot [0:3];
    integer     out_time [0:3];
    integer     out_count;

    // the testbench's own cell time
    integer     cell_cycle;
    integer     start_class;
    integer     req_class;
    integer     req_open;
    integer     granted_this_time;
    reg         grant_seen;
    reg         grant_before;

    integer     count_cells;
    integer     count_lapsed;
    integer     count_ignored;
    integer     seen_cells;
    integer     seen_lapsed;
    integer     seen_ignored;
    integer     seen_return_wait;
    integer     seen_recycle;
    integer     seen_mc_release;

    // fabric behaviour, per epoch
    integer     grant_rate;
    integer     stray_rate;
    integer     double_rate;
    integer     rec_rate;
    integer     rel_rate;
    integer     arrival_rate;

    function [63:0] word0(input [5:0] tag, input mc, input [8:0] copy, input last, input gen);
        reg [63:0] w;
        begin
            w = {$urandom, $urandom};
            w[31:0] = 32'd0;
            w[31:26] = tag;
            w[25] = mc;
            w[24:16] = copy;
            w[15] = last;
            w[14] = gen;
            word0 = w;
        end
    endfunction

    task arrival;
        integer s;
        integer k;
        reg [5:0] tag;
        reg mc;
        begin
            s = -1;
            for (k = 0; k < 32; k = k + 1)
                if (slot_busy[k] == 0 && s < 0)
                    s = k;
            if (s >= 0) begin
                tag = $urandom;
                mc = ($urandom % 3) == 0;
                copies_of[s] = mc ? 1 + $urandom % 3 : 1;
                store[s][0] = word0(tag, mc, 9'd1, copies_of[s] == 1, $urandom);
                for (k = 1; k < 8; k = k + 1)
                    store[s][k] = {$urandom, $urandom};
                slot_busy[s] = 1;
                queue[tag[5:4]][queue_count[tag[5:4]]] = s;
                queue_count[tag[5:4]] = queue_count[tag[5:4]] + 1;
            end
        end
    endtask

    task requeue_copy(input integer s, input integer copy);
        reg [5:0] tag;
        reg [63:0] w;
        begin
            tag = $urandom;
            w = store[s][0];
            w[31:26] = tag;
            w[24:16] = copy + 1;
            w[15] = copy + 1 == copies_of[s];
            store[s][0] = w;
            queue[tag[5:4]][queue_count[tag[5:4]]] = s;
            queue_count[tag[5:4]] = queue_count[tag[5:4]] + 1;
        end
    endtask

    task pop_queue(input integer c);
        integer k;
        begin
            for (k = 0; k < 31; k = k + 1)
                queue[c][k] = queue[c][k + 1];
            queue_count[c] = queue_count[c] - 1;
        end
    endtask

    task drive_heads;
        integer c;
        begin
            for (c = 0; c < 4; c = c + 1) begin
                head_valid[c] = queue_count[c] > 0 && head_hidden[c] == 0;
                head_slot[8*c +: 8] = queue_count[c] > 0 ? queue[c][0] : 8'hxx;
                head_tag[6*c +: 6] = queue_count[c] > 0 ? store[queue[c][0]][0][31:26] : 6'hxx;
            end
        end
    endtask

    function integer pick(input [3:0] valid, input integer start);
        integer k;
        begin
            pick = -1;
            for (k = 3; k >= 0; k = k - 1)
                if (valid[(start + k) % 4])
                    pick = (start + k) % 4;
        end
    endfunction

    task expect_cell(input integer g, input integer s);
        integer k;
        reg [63:0] w0;
        begin
            w0 = store[s][0];
            expect_word[(g + 4) % 4096] = {w0[31:26], w0[25], w0[31:30], 23'd0};
            expect_word[(g + 5) % 4096] = w0[63:32];
            for (k = 1; k < 7; k = k + 1) begin
                expect_word[(g + 4 + 2 * k) % 4096] = store[s][k][63:32];
                expect_word[(g + 5 + 2 * k) % 4096] = store[s][k][31:0];
            end
            for (k = 0; k < 14; k = k + 1) begin
                expect_set[(g + 4 + k) % 4096] = 1'b1;
                expect_soc[(g + 4 + k) % 4096] = k == 0;
            end
        end
    endtask

    // decisions sampled at the rising edge
    reg  [3:0]  sampled_heads;
    reg         sampled_ok;
    reg  [31:0] sampled_slots;
    reg  [23:0] sampled_tags;
    integer     expect_req;
    integer     expect_req_class;
    integer     k;
    integer     s;
    integer     waiting;

    always @(posedge clk) begin
        if (rst_n) begin
            now <= now + 1;
            grant_before = grant_seen;
            grant_seen = fab_grant;

            // a return still waiting in cycle 17 holds back the next request
            waiting = 0;
            for (k = 0; k < out_count; k = k + 1)
                if (now - out_time[k] > 17)
                    waiting = 1;

            // slice check against what was granted
            if (expect_set[now % 4096]) begin
                if (fab_slice !== expect_word[now % 4096] || fab_soc !== {4{expect_soc[now % 4096]}})
                    fail("slice word or start of cell differs");
                expect_set[now % 4096] = 1'b0;
            end else if (fab_slice !== 32'd0 || fab_soc !== 4'd0) begin
                fail("slices not zero outside a cell");
            end

            // request in cycle 0 only, by the class rule
            if (fab_req !== (expect_req == 1))
                fail("request differs");
            if (fab_req && fab_req_tag !== sampled_tags[6*expect_req_class +: 6])
                fail("request tag differs");
            if (!fab_req && fab_req_tag !== 6'd0)
                fail("request tag not zero");
            if (fab_req) begin
                req_open = 1;
                req_class = expect_req_class;
                granted_this_time = 0;
            end
            expect_req = 0;

            // dequeue one cycle after a grant in the window
            if (deq_valid) begin
                if (!(grant_before && req_open && cell_cycle >= 11 && cell_cycle <= 14))
                    fail("dequeue without a grant in the window");
                if (deq_class !== req_class)
                    fail("dequeue of the wrong class");
                if (rd_valid !== 1'b1 || rd_word !== 3'd0 || rd_slot !== queue[req_class][0])
                    fail("word 0 read not with the dequeue");
                s = queue[req_class][0];
                expect_cell(now - 1, s);
                pop_queue(req_class);
                head_hidden[req_class] = 3;
                out_slot[out_count] = s;
                out_time[out_count] = now - 1;
                out_count = out_count + 1;
                req_open = 0;
                granted_this_time = 1;
                start_class = 0;
                count_cells = count_cells + 1;
            end else if (grant_before && req_open && cell_cycle >= 11 && cell_cycle <= 14) begin
                fail("grant in the window not taken");
            end
            if (grant_before && !deq_valid)
                count_ignored = count_ignored + 1;
            if (req_open && cell_cycle == 14) begin
                req_open = 0;
                count_lapsed = count_lapsed + 1;
                start_class = (req_class + 1) % 4;
            end

            // reads come from the cell store two cycles later
            read_valid2 <= read_valid1;
            read_pipe2 <= read_pipe1;
            read_valid1 <= rd_valid;
            read_pipe1 <= rd_valid ? store[rd_slot[4:0]][rd_word] : 64'hx;

            // returns, no earlier than g + 18 and for the oldest cell
            if (rel_valid && rel_ready) begin
                if (out_count == 0 || rel_slot !== out_slot[0] || now < out_time[0] + 18)
                    fail("release of the wrong slot or too early");
                if (store[rel_slot[4:0]][0][25] && !store[rel_slot[4:0]][0][15])
                    fail("release of a multicast copy that is not the last");
                if (mc_release !== store[rel_slot[4:0]][0][25] || (mc_release && mc_release_gen !== store[rel_slot[4:0]][0][14]))
                    fail("multicast release differs");
                if (mc_release)
                    seen_mc_release = seen_mc_release + 1;
                slot_busy[rel_slot[4:0]] = 0;
            end else if (mc_release) begin
                fail("multicast release without a release");
            end
            if (rec_valid) begin
                if (!rec_space)
                    fail("recycle push with no space");
                if (out_count == 0 || rec_slot !== out_slot[0] || now < out_time[0] + 18)
                    fail("recycle of the wrong slot or too early");
                if (!store[rec_slot[4:0]][0][25] || store[rec_slot[4:0]][0][15] || rec_copy !== store[rec_slot[4:0]][0][24:16])
                    fail("recycle entry differs");
                seen_recycle = seen_recycle + 1;
                requeue_copy(rec_slot[4:0], rec_copy);
            end
            if ((rel_valid && rel_ready) || rec_valid) begin
                for (k = 0; k < 3; k = k + 1) begin
                    out_slot[k] = out_slot[k + 1];
                    out_time[k] = out_time[k + 1];
                end
                out_count = out_count - 1;
            end
            if (rel_valid && rec_valid)
                fail("release and recycle together");

            // the testbench's own cell time and the request expected in the next cycle 0
            if (!init_done) begin
                cell_cycle = 0;
                req_open = 0;
                start_class = 0;
            end else begin
                if (cell_cycle == 17) begin
                    if (waiting && head_valid != 4'd0)
                        seen_return_wait = seen_return_wait + 1;
                    sampled_heads = head_valid;
                    sampled_tags = head_tag;
                    if (head_valid != 4'd0 && !hold && rec_space && !waiting) begin
                        expect_req = 1;
                        expect_req_class = pick(head_valid, start_class);
                    end
                end
                cell_cycle = cell_cycle == 17 ? 0 : cell_cycle + 1;
            end

            if (ev_tx_cell)
                seen_cells = seen_cells + 1;
            if (ev_req_lapsed)
                seen_lapsed = seen_lapsed + 1;
            if (ev_grant_ignored)
                seen_ignored = seen_ignored + 1;
        end
    end

    // inputs change after the edge
    always @(negedge clk) begin
        if (rst_n) begin
            rd_data = read_valid2 ? read_pipe2 : {$urandom, $urandom};
            for (k = 0; k < 4; k = k + 1)
                if (head_hidden[k] > 0)
                    head_hidden[k] = head_hidden[k] - 1;
            if (($urandom % 100) < arrival_rate)
                arrival;
            drive_heads;
            rel_ready = ($urandom % 100) < rel_rate;
            rec_space = ($urandom % 100) < rec_rate;

            // grant in the current cycle of the cell time
            fab_grant = 1'b0;
            if (req_open && cell_cycle >= 10 && cell_cycle <= 13 && ($urandom % 100) < grant_rate)
                fab_grant = 1'b1;
            if (granted_this_time && cell_cycle >= 10 && cell_cycle <= 13 && ($urandom % 100) < double_rate)
                fab_grant = 1'b1;
            if (($urandom % 100) < stray_rate)
                fab_grant = 1'b1;
        end
    end

    integer epoch;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        k = $urandom(seed);
        errors = 0;
        now = 0;
        for (k = 0; k < 4096; k = k + 1)
            expect_set[k] = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            queue_count[k] = 0;
            head_hidden[k] = 0;
        end
        for (k = 0; k < 32; k = k + 1)
            slot_busy[k] = 0;
        out_count = 0;
        cell_cycle = 0;
        start_class = 0;
        req_open = 0;
        req_class = 0;
        granted_this_time = 0;
        grant_seen = 1'b0;
        grant_before = 1'b0;
        expect_req = 0;
        expect_req_class = 0;
        count_cells = 0;
        count_lapsed = 0;
        count_ignored = 0;
        seen_cells = 0;
        seen_lapsed = 0;
        seen_ignored = 0;
        seen_return_wait = 0;
        seen_recycle = 0;
        seen_mc_release = 0;
        read_valid1 = 1'b0;
        read_valid2 = 1'b0;
        fab_grant = 1'b0;
        head_valid = 4'd0;
        head_slot = 32'd0;
        head_tag = 24'd0;
        rd_data = 64'd0;
        rel_ready = 1'b0;
        rec_space = 1'b1;
        hold = 1'b0;
        init_done = 1'b0;
        grant_rate = 30;
        stray_rate = 0;
        double_rate = 0;
        rec_rate = 100;
        rel_rate = 100;
        arrival_rate = 0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        init_done = 1'b1;

        for (epoch = 0; epoch < 40; epoch = epoch + 1) begin
            grant_rate = 10 + $urandom % 90;
            stray_rate = $urandom % 4;
            double_rate = $urandom % 30;
            arrival_rate = 2 + $urandom % 10;
            rel_rate = 20 + $urandom % 81;
            rec_rate = epoch % 5 == 3 ? 2 : 30 + $urandom % 71;
            if (epoch % 7 == 5)
                hold = 1'b1;
            repeat (400) @(negedge clk);
            hold = 1'b0;

            // init_done falls and rises again while idle
            if (epoch % 10 == 9) begin
                arrival_rate = 0;
                grant_rate = 100;
                rec_rate = 100;
                rel_rate = 100;
                k = 0;
                while ((queue_count[0] + queue_count[1] + queue_count[2] + queue_count[3] + out_count != 0) && k < 5000) begin
                    @(negedge clk);
                    k = k + 1;
                end
                repeat (20) @(negedge clk);
                if (!idle)
                    fail("not idle with nothing queued");
                init_done = 1'b0;
                repeat (7) @(negedge clk);
                init_done = 1'b1;
            end
        end

        // send everything
        arrival_rate = 0;
        grant_rate = 100;
        stray_rate = 0;
        double_rate = 0;
        rec_rate = 100;
        rel_rate = 100;
        repeat (2000) @(negedge clk);
        for (k = 0; k < 32; k = k + 1)
            if (slot_busy[k])
                fail("slot never returned");
        if (!idle)
            fail("not idle at the end");
        if (seen_cells != count_cells || seen_lapsed != count_lapsed || seen_ignored != count_ignored)
            fail("event counts differ");

        $display("cells %0d, lapsed %0d, grants ignored %0d, recycled %0d, multicast releases %0d, requests held for a waiting return %0d",
                 count_cells, count_lapsed, count_ignored, seen_recycle, seen_mc_release, seen_return_wait);
        if (count_lapsed == 0 || count_ignored == 0 || seen_recycle == 0 || seen_mc_release == 0 || seen_return_wait == 0)
            fail("a case was never reached");
        $display("cycles %0d, errors %0d", now, errors);
        if (errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish;
    end

    initial begin
        #5000000;
        $display("RESULT FAIL time-out");
        $finish;
    end

endmodule
