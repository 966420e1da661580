`timescale 1ns/1ps
// Unit testbench of ipp_queue_manager against a list model of its own
module tb_ipp_queue_manager;

    integer seed;
    integer errors;
    integer cycle;

    reg clk;
    reg rst_n;

    initial clk = 1'b0;
    always #4.2867 clk = ~clk;

    reg         free_take;
    reg         rel_valid;
    reg  [7:0]  rel_slot;
    reg         enq_valid;
    reg  [7:0]  enq_slot;
    reg  [5:0]  enq_tag;
    reg         deq_valid;
    reg  [1:0]  deq_class;
    reg         restart;
    wire        free_valid;
    wire [7:0]  free_slot;
    wire        rel_ready;
    wire        enq_ready;
    wire [3:0]  head_valid;
    wire [31:0] head_slot;
    wire [23:0] head_tag;
    wire        init_done;
    wire        idle;
    wire        bist_error;

    ipp_queue_manager dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .free_valid(free_valid),
        .free_slot(free_slot),
        .free_take(free_take),
        .rel_valid(rel_valid),
        .rel_slot(rel_slot),
        .rel_ready(rel_ready),
        .enq_valid(enq_valid),
        .enq_slot(enq_slot),
        .enq_tag(enq_tag),
        .enq_ready(enq_ready),
        .deq_valid(deq_valid),
        .deq_class(deq_class),
        .head_valid(head_valid),
        .head_slot(head_slot),
        .head_tag(head_tag),
        .init_done(init_done),
        .hold(1'b0),
        .idle(idle),
        .restart(restart),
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

    // reference lists: index 4 is the free list
    reg  [7:0] list_q [0:4][0:255];
    integer    list_head [0:4];
    integer    list_count [0:4];
    reg  [5:0] slot_tag [0:255];
    integer    slot_state [0:255];
    integer    unknown_age [0:3];

    // collisions seen
    integer seen_take_busy;
    integer seen_deq_enq_empty;
    integer seen_take_rel_last;
    integer seen_enq_wait;
    integer seen_rel_wait;

    localparam FREE = 0;
    localparam TAKEN = 1;
    localparam QUEUED = 2;
    localparam SENT = 3;

    task list_push(input integer l, input [7:0] s);
        begin
            list_q[l][(list_head[l] + list_count[l]) % 256] = s;
            list_count[l] = list_count[l] + 1;
        end
    endtask

    function [7:0] list_front(input integer l);
        list_front = list_q[l][list_head[l]];
    endfunction

    task list_pop(input integer l);
        begin
            list_head[l] = (list_head[l] + 1) % 256;
            list_count[l] = list_count[l] - 1;
        end
    endtask

    task reference_reset;
        integer i;
        begin
            for (i = 0; i < 5; i = i + 1) begin
                list_head[i] = 0;
                list_count[i] = 0;
            end
            for (i = 0; i < 256; i = i + 1) begin
                list_push(4, i[7:0]);
                slot_state[i] = FREE;
            end
            for (i = 0; i < 4; i = i + 1)
                unknown_age[i] = 0;
        end
    endtask

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 10)
                $display("ERROR cycle %0d: %0s", cycle, what);
        end
    endtask

    function [7:0] random_slot_in(input integer state);
        integer start;
        integer k;
        begin
            start = $urandom % 256;
            random_slot_in = 8'd0;
            for (k = 255; k >= 0; k = k - 1)
                if (slot_state[(start + k) % 256] == state)
                    random_slot_in = (start + k) % 256;
        end
    endfunction

    function integer count_in(input integer state);
        integer k;
        begin
            count_in = 0;
            for (k = 0; k < 256; k = k + 1)
                if (slot_state[k] == state)
                    count_in = count_in + 1;
        end
    endfunction

    // rates in percent, changed every epoch
    integer rate_deq;
    integer rate_take;
    integer rate_enq;
    integer rate_rel;
    integer draining;

    // one cycle: check outputs, drive inputs, update the reference for what the edge accepts
    task step;
        integer c;
        integer l;
        reg deq_single;
        begin
            @(negedge clk);
            cycle = cycle + 1;

            // outputs against the reference
            for (c = 0; c < 4; c = c + 1) begin
                if (head_valid[c]) begin
                    if (list_count[c] == 0)
                        fail("head valid on an empty list");
                    else if (head_slot[8*c +: 8] !== list_front(c) || head_tag[6*c +: 6] !== slot_tag[list_front(c)])
                        fail("head slot or tag differs");
                    unknown_age[c] = 0;
                end else if (list_count[c] != 0) begin
                    unknown_age[c] = unknown_age[c] + 1;
                    if (unknown_age[c] > 2)
                        fail("head unknown for more than two cycles");
                end
            end
            if (free_valid && free_slot !== list_front(4))
                fail("free head differs");

            // new requests
            deq_valid = 1'b0;
            free_take = 1'b0;
            deq_single = 1'b0;
            c = $urandom % 4;
            if (head_valid[c] && ($urandom % 100) < rate_deq) begin
                deq_valid = 1'b1;
                deq_class = c;
                deq_single = list_count[c] == 1;
            end
            if (free_valid && !draining && ($urandom % 100) < rate_take)
                free_take = 1'b1;
            if (!enq_valid && count_in(TAKEN) > 0 && ($urandom % 100) < rate_enq) begin
                enq_valid = 1'b1;
                enq_slot = random_slot_in(TAKEN);
                enq_tag = $urandom;
            end
            if (!rel_valid && count_in(SENT) > 0 && ($urandom % 100) < rate_rel) begin
                rel_valid = 1'b1;
                rel_slot = random_slot_in(SENT);
            end

            #1;

            // collisions of interest
            if (free_take && list_count[4] > 1 && (deq_valid || (enq_valid && enq_ready) || (rel_valid && rel_ready)))
                seen_take_busy = seen_take_busy + 1;
            if (deq_single && enq_valid && enq_ready && enq_tag[5:4] == deq_class)
                seen_deq_enq_empty = seen_deq_enq_empty + 1;
            if (free_take && list_count[4] == 1 && rel_valid && rel_ready)
                seen_take_rel_last = seen_take_rel_last + 1;
            if (enq_valid && !enq_ready)
                seen_enq_wait = seen_enq_wait + 1;
            if (rel_valid && !rel_ready)
                seen_rel_wait = seen_rel_wait + 1;

            // reference, in the order the queue manager applies them
            if (deq_valid) begin
                l = deq_class;
                slot_state[list_front(l)] = SENT;
                list_pop(l);
            end
            if (free_take) begin
                slot_state[list_front(4)] = TAKEN;
                list_pop(4);
            end
            if (enq_valid && enq_ready) begin
                l = enq_tag[5:4];
                list_push(l, enq_slot);
                slot_tag[enq_slot] = enq_tag;
                slot_state[enq_slot] = QUEUED;
            end
            if (rel_valid && rel_ready) begin
                list_push(4, rel_slot);
                slot_state[rel_slot] = FREE;
            end

            @(posedge clk);
            #0.1;
            if (enq_valid && slot_state[enq_slot] == QUEUED)
                enq_valid = 1'b0;
            if (rel_valid && slot_state[rel_slot] == FREE)
                rel_valid = 1'b0;
        end
    endtask

    task wait_init;
        integer n;
        begin
            n = 0;
            while (!init_done && n < 400) begin
                @(negedge clk);
                n = n + 1;
            end
            if (!init_done)
                fail("init_done never rose");
            else if (n < 256)
                fail("free list built in under 256 cycles");
        end
    endtask

    // take every free slot once and check that all 256 come back, in order after a build
    task check_all_free(input integer in_order);
        integer k;
        integer n;
        reg [255:0] seen;
        begin
            seen = 256'd0;
            n = 0;
            k = 0;
            while (n < 256 && k < 3000) begin
                @(negedge clk);
                free_take = 1'b0;
                if (free_valid) begin
                    if (seen[free_slot])
                        fail("slot twice in the free list");
                    if (in_order && free_slot != n)
                        fail("free list not in slot order after the build");
                    seen[free_slot] = 1'b1;
                    free_take = 1'b1;
                    n = n + 1;
                end
                k = k + 1;
            end
            @(negedge clk);
            free_take = 1'b0;
            if (n != 256)
                fail("free list does not hold every slot");
            if (free_valid)
                fail("free_valid after the last slot");
        end
    endtask

    integer epoch;
    integer i;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        i = $urandom(seed);
        errors = 0;
        cycle = 0;
        seen_take_busy = 0;
        seen_deq_enq_empty = 0;
        seen_take_rel_last = 0;
        seen_enq_wait = 0;
        seen_rel_wait = 0;
        free_take = 1'b0;
        rel_valid = 1'b0;
        rel_slot = 8'd0;
        enq_valid = 1'b0;
        enq_slot = 8'd0;
        enq_tag = 6'd0;
        deq_valid = 1'b0;
        deq_class = 2'd0;
        restart = 1'b0;
        draining = 0;
        rst_n = 1'b0;
        reference_reset;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait_init;

        // random traffic, with epochs that run the free list or the class lists low
        for (epoch = 0; epoch < 24; epoch = epoch + 1) begin
            rate_deq = 10 + $urandom % 80;
            rate_take = 10 + $urandom % 80;
            rate_enq = 10 + $urandom % 80;
            rate_rel = 10 + $urandom % 80;
            if (epoch % 4 == 1)
                rate_rel = 3;
            if (epoch % 4 == 2)
                rate_deq = 90;
            for (i = 0; i < 1500; i = i + 1)
                step;
        end

        // drain every list and return every slot
        draining = 1;
        rate_deq = 60;
        rate_enq = 90;
        rate_rel = 90;
        i = 0;
        while (list_count[4] != 256 && i < 20000) begin
            step;
            i = i + 1;
        end
        repeat (4) step;
        if (!idle)
            fail("not idle after the drain");
        check_all_free(0);

        // restart rebuilds the free list
        @(negedge clk);
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
        reference_reset;
        wait_init;
        check_all_free(1);

        $display("collisions: take with busy port %0d, dequeue emptying and enqueue %0d, last free slot and release %0d, enqueue waits %0d, release waits %0d",
                 seen_take_busy, seen_deq_enq_empty, seen_take_rel_last, seen_enq_wait, seen_rel_wait);
        if (seen_take_busy == 0 || seen_deq_enq_empty == 0 || seen_take_rel_last == 0 || seen_enq_wait == 0 || seen_rel_wait == 0)
            fail("a collision case was never reached");
        $display("cycles %0d, errors %0d", cycle, errors);
        if (errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish;
    end

    initial begin
        #20000000;
        $display("RESULT FAIL time-out");
        $finish;
    end

endmodule
