`timescale 1ns/1ps
// Unit testbench of ipp_multicast
module tb_ipp_multicast;

    parameter DEPTH = 16;
    localparam LISTS = 24;
    localparam KEEP_MASK = ~((64'hf << 32) | (64'h1 << 14));

    integer seed;

    reg clk;
    reg rst_n;

    initial clk = 1'b0;
    always #4.2867 clk = ~clk;

    // DUT inputs
    reg         arr_valid;
    reg  [7:0]  arr_slot;
    reg  [34:0] arr_entry;
    reg  [3:0]  arr_ptclp;
    reg         arr_gen;
    reg         mc_lookup;
    reg         mc_abandon;
    reg         mc_cell_gen;
    reg         rec_valid;
    reg  [7:0]  rec_slot;
    reg  [8:0]  rec_copy;
    reg         mc_release;
    reg         mc_release_gen;
    reg         hd_ready;
    reg         enq_ready;
    reg         tbl_req;
    reg         tbl_write;
    reg  [2:0]  tbl_sel;
    reg  [8:0]  tbl_index;
    reg  [63:0] tbl_wdata;
    reg         hold;
    reg         restart;

    // DUT outputs
    wire        arr_ready;
    wire        rec_space;
    wire        hd_valid;
    wire [7:0]  hd_slot;
    wire [63:0] hd_data;
    wire [63:0] hd_mask;
    wire        enq_valid;
    wire [7:0]  enq_slot;
    wire [5:0]  enq_tag;
    wire        tbl_done;
    wire [63:0] tbl_rdata;
    wire [8:0]  mc_count0;
    wire [8:0]  mc_count1;
    wire        idle;
    wire        bist_error;

    ipp_multicast #(
        .RECYCLE_DEPTH(DEPTH)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .arr_valid(arr_valid),
        .arr_slot(arr_slot),
        .arr_entry(arr_entry),
        .arr_ptclp(arr_ptclp),
        .arr_gen(arr_gen),
        .arr_ready(arr_ready),
        .mc_lookup(mc_lookup),
        .mc_abandon(mc_abandon),
        .mc_cell_gen(mc_cell_gen),
        .rec_valid(rec_valid),
        .rec_slot(rec_slot),
        .rec_copy(rec_copy),
        .rec_space(rec_space),
        .mc_release(mc_release),
        .mc_release_gen(mc_release_gen),
        .hd_valid(hd_valid),
        .hd_slot(hd_slot),
        .hd_data(hd_data),
        .hd_mask(hd_mask),
        .hd_ready(hd_ready),
        .enq_valid(enq_valid),
        .enq_slot(enq_slot),
        .enq_tag(enq_tag),
        .enq_ready(enq_ready),
        .tbl_req(tbl_req),
        .tbl_write(tbl_write),
        .tbl_sel(tbl_sel),
        .tbl_index(tbl_index),
        .tbl_wdata(tbl_wdata),
        .tbl_done(tbl_done),
        .tbl_rdata(tbl_rdata),
        .mc_count0(mc_count0),
        .mc_count1(mc_count1),
        .hold(hold),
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

    // models
    reg  [63:0] copy_ref [0:511];
    integer     list_head [0:LISTS-1];
    reg  [63:0] word0 [0:255];
    reg         slot_busy [0:255];
    reg         slot_mc [0:255];
    reg  [3:0]  slot_ptclp [0:255];
    reg         slot_gen [0:255];
    reg  [34:0] slot_entry [0:255];
    integer     slot_copy [0:255];
    integer     slot_origin [0:255];
    reg         slot_hd_done [0:255];

    // class queues of enqueued slots
    integer     class_q [0:3][0:255];
    integer     class_head [0:3];
    integer     class_count [0:3];

    // recycling order
    integer     rec_log_slot [0:65535];
    integer     rec_pushes;
    integer     rec_served;
    integer     arrival_mark [0:255];

    integer     count_ref [0:1];
    integer     count_lag [0:1];
    integer     looked_up [0:1];
    integer     n_abandoned;
    integer     errors;
    integer     cycle;
    integer     n_unicast;
    integer     n_first;
    integer     n_recycled;
    integer     n_sent;
    integer     n_table;
    integer     n_full;
    integer     ready_pct;
    reg         traffic_on;
    reg         sending_on;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // monitor: handshakes, cell store and queues
    integer c;
    integer s;
    integer idx;
    reg [63:0] entry;
    reg        hd_wait_d;
    reg [79:0] hd_d;
    reg        enq_wait_d;
    reg [14:0] enq_d;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            // the unit registers its count events, so MC_COUNT follows a cycle late
            if (mc_count0 !== count_lag[0] || mc_count1 !== count_lag[1])
                fail("MC_COUNT differs from the model");
            count_lag[0] = count_ref[0];
            count_lag[1] = count_ref[1];
            if (!tbl_done && tbl_rdata != 64'd0)
                fail("tbl_rdata not zero without tbl_done");
            if (tbl_done && (!tbl_req || tbl_sel != 3'd4))
                fail("tbl_done without a copy-list command");
            if (hd_wait_d && {hd_valid, hd_slot, hd_data[63:14], hd_mask[63:48]} != hd_d)
                fail("header write changed while waiting");
            if (enq_wait_d && {enq_valid, enq_slot, enq_tag} != enq_d)
                fail("enqueue changed while waiting");
            if (tbl_done && !tbl_write && tbl_rdata != copy_ref[tbl_index])
                fail("copy-list read returned the wrong entry");
            if (tbl_done && tbl_write)
                copy_ref[tbl_index] = tbl_wdata;

            // arrivals taken
            if (arr_valid && arr_ready) begin
                s = arr_slot;
                slot_busy[s] = 1'b1;
                slot_mc[s] = arr_entry[0];
                slot_ptclp[s] = arr_ptclp;
                slot_gen[s] = arr_gen;
                slot_entry[s] = arr_entry;
                slot_copy[s] = arr_entry[0] ? arr_entry[15:7] : -1;
                slot_origin[s] = arr_entry[0] ? 1 : 0;
                slot_hd_done[s] = 1'b0;
                arrival_mark[s] = rec_pushes - rec_valid;
            end

            // word-0 writes
            if (hd_valid && hd_ready) begin
                s = hd_slot;
                if (!slot_busy[s])
                    fail("header write to a slot without a cell");
                if (slot_origin[s] == 2 && hd_mask !== KEEP_MASK)
                    fail("recycled copy without the keep mask");
                if (slot_origin[s] != 2 && hd_mask !== {64{1'b1}})
                    fail("first write of word 0 is masked");
                word0[s] = (word0[s] & ~hd_mask) | (hd_data & hd_mask);
                slot_hd_done[s] = 1'b1;
            end

            // enqueues, checked against the copy list
            if (enq_valid && enq_ready) begin
                s = enq_slot;
                if (!slot_busy[s])
                    fail("enqueue of a slot without a cell");
                if (!slot_hd_done[s])
                    fail("enqueue before the header write");
                if (slot_origin[s] != 2 && rec_served < arrival_mark[s])
                    fail("arrival queued ahead of an older recycled copy");
                if (slot_mc[s]) begin
                    entry = copy_ref[slot_copy[s]];
                    if (word0[s] !== {entry[63:36], slot_ptclp[s], entry[35:30], 1'b1, entry[29:21], entry[20], slot_gen[s], 14'd0})
                        fail("multicast word 0 differs");
                    if (enq_tag != entry[35:30])
                        fail("multicast enqueue tag");
                end else begin
                    if (word0[s] !== {slot_entry[s][34:7], slot_ptclp[s], slot_entry[s][6:1], 26'd0})
                        fail("unicast word 0 differs");
                    if (enq_tag != slot_entry[s][6:1])
                        fail("unicast enqueue tag");
                end
                if (slot_origin[s] == 1)
                    n_first = n_first + 1;
                if (slot_origin[s] == 0)
                    n_unicast = n_unicast + 1;
                if (slot_origin[s] == 2) begin
                    if (rec_log_slot[rec_served] != s)
                        fail("recycled copies out of order");
                    rec_served = rec_served + 1;
                    n_recycled = n_recycled + 1;
                end
                c = enq_tag[5:4];
                class_q[c][(class_head[c] + class_count[c]) % 256] = s;
                class_count[c] = class_count[c] + 1;
            end

            if (mc_lookup)
                count_ref[mc_cell_gen] = count_ref[mc_cell_gen] + 1;
            if (mc_abandon)
                count_ref[mc_cell_gen] = count_ref[mc_cell_gen] - 1;
            if (mc_release)
                count_ref[mc_release_gen] = count_ref[mc_release_gen] - 1;
            if (!rec_space)
                n_full = n_full + 1;
        end

        hd_wait_d <= hd_valid & ~hd_ready & ~restart;
        hd_d <= {hd_valid, hd_slot, hd_data[63:14], hd_mask[63:48]};
        enq_wait_d <= enq_valid & ~enq_ready & ~restart;
        enq_d <= {enq_valid, enq_slot, enq_tag};
    end

    // transmit model: sends a queued copy, then recycles or frees its slot
    integer cls;
    integer k;
    reg [63:0] w;

    always @(posedge clk) begin
        #1;
        rec_valid = 1'b0;
        mc_release = 1'b0;
        hd_ready = (($random(seed) & 127) >= ready_pct);
        enq_ready = (($random(seed) & 127) >= ready_pct);
        if (sending_on && ($random(seed) & 7) == 0) begin
            cls = $random(seed) & 3;
            if (class_count[cls] > 0) begin
                s = class_q[cls][class_head[cls]];
                w = word0[s];
                if (w[25] && !w[15] && !rec_space) begin
                    s = -1;
                end else begin
                    class_head[cls] = (class_head[cls] + 1) % 256;
                    class_count[cls] = class_count[cls] - 1;
                    n_sent = n_sent + 1;
                end
                if (s >= 0 && w[25] && !w[15]) begin
                    rec_valid = 1'b1;
                    rec_slot = s;
                    rec_copy = w[24:16];
                    rec_log_slot[rec_pushes] = s;
                    rec_pushes = rec_pushes + 1;
                    slot_copy[s] = w[24:16];
                    slot_origin[s] = 2;
                    slot_hd_done[s] = 1'b0;
                end else if (s >= 0) begin
                    if (w[25]) begin
                        mc_release = 1'b1;
                        mc_release_gen = w[14];
                    end
                    slot_busy[s] = 1'b0;
                end
            end
        end
    end

    // Arrivals from the lookup. A multicast arrival is counted by the lookup
    // before it is offered, and other counted cells are abandoned later, at
    // most one count event per cycle as the lookup gives them.
    integer free_slot;
    integer g;
    reg     arr_ready_seen;

    always @(posedge clk)
        arr_ready_seen = arr_valid & arr_ready;

    always @(posedge clk) begin
        #1;
        mc_lookup = 1'b0;
        mc_abandon = 1'b0;
        if (arr_valid && arr_ready_seen)
            arr_valid = 1'b0;
        if (traffic_on && !arr_valid && ($random(seed) & 15) == 0) begin
            free_slot = -1;
            for (k = 0; k < 256; k = k + 1)
                if (free_slot < 0 && !slot_busy[(k + cycle) % 256] && !(arr_valid && arr_slot == (k + cycle) % 256))
                    free_slot = (k + cycle) % 256;
            if (free_slot >= 0) begin
                arr_valid = 1'b1;
                arr_slot = free_slot;
                arr_ptclp = $random(seed);
                arr_gen = $random(seed);
                arr_entry = {$random(seed), $random(seed)};
                arr_entry[0] = (($random(seed) & 1) == 0);
                if (arr_entry[0]) begin
                    arr_entry[15:7] = list_head[{$random(seed)} % LISTS];
                    mc_lookup = 1'b1;
                    mc_cell_gen = arr_gen;
                end
            end
        end
        g = $random(seed) & 1;
        if (!mc_lookup && looked_up[g] > 0 && (!traffic_on || ($random(seed) & 31) == 0)) begin
            mc_abandon = 1'b1;
            mc_cell_gen = g;
            looked_up[g] = looked_up[g] - 1;
            n_abandoned = n_abandoned + 1;
        end else if (!mc_lookup && traffic_on && looked_up[g] < 3 && ($random(seed) & 31) == 0) begin
            mc_lookup = 1'b1;
            mc_cell_gen = g;
            looked_up[g] = looked_up[g] + 1;
        end
    end

    task table_command;
        input        write;
        input [2:0]  sel;
        input [8:0]  index;
        input [63:0] data;
        integer wait_cycles;
        begin
            @(posedge clk);
            #1;
            tbl_req = 1'b1;
            tbl_write = write;
            tbl_sel = sel;
            tbl_index = index;
            tbl_wdata = data;
            wait_cycles = 0;
            @(posedge clk);
            while (!tbl_done && wait_cycles < 12) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk);
            end
            if (sel == 3'd4 && !tbl_done)
                fail("copy-list command never done");
            #1;
            tbl_req = 1'b0;
            n_table = n_table + 1;
        end
    endtask

    // copy lists of one to four entries, chained at random places
    task build_lists;
        integer l;
        integer n;
        integer j;
        integer here;
        integer next;
        reg [63:0] e;
        begin
            next = 1;
            for (l = 0; l < LISTS; l = l + 1) begin
                n = 1 + ({$random(seed)} % 4);
                list_head[l] = next;
                for (j = 0; j < n; j = j + 1) begin
                    here = next;
                    next = next + 1 + ({$random(seed)} % 7);
                    e = {$random(seed), $random(seed)};
                    e[29:21] = next;
                    e[20] = (j == n - 1);
                    e[19:0] = 20'd0;
                    table_command(1'b1, 3'd4, here, e);
                end
            end
        end
    endtask

    task wait_idle;
        integer n;
        begin
            n = 0;
            while (!idle && n < 2000) begin
                @(posedge clk);
                n = n + 1;
            end
            if (!idle)
                fail("unit never idle");
        end
    endtask

    task drain;
        integer n;
        begin
            n = 0;
            traffic_on = 1'b0;
            while ((arr_valid || rec_served != rec_pushes || class_count[0] + class_count[1] + class_count[2] + class_count[3] != 0 || !idle) && n < 20000) begin
                @(posedge clk);
                n = n + 1;
            end
            if (n >= 20000)
                fail("traffic never drained");
            repeat (20) @(posedge clk);
            if (mc_count0 !== 9'd0 || mc_count1 !== 9'd0)
                fail("MC_COUNT not zero with the traffic drained");
        end
    endtask

    integer i;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        errors = 0;
        cycle = 0;
        n_unicast = 0;
        n_first = 0;
        n_recycled = 0;
        n_sent = 0;
        n_table = 0;
        n_full = 0;
        rec_pushes = 0;
        rec_served = 0;
        count_ref[0] = 0;
        count_ref[1] = 0;
        count_lag[0] = 0;
        count_lag[1] = 0;
        looked_up[0] = 0;
        looked_up[1] = 0;
        n_abandoned = 0;
        ready_pct = 0;
        traffic_on = 1'b0;
        sending_on = 1'b0;
        for (i = 0; i < 256; i = i + 1) begin
            slot_busy[i] = 1'b0;
            word0[i] = 64'd0;
        end
        for (i = 0; i < 4; i = i + 1) begin
            class_head[i] = 0;
            class_count[i] = 0;
        end
        rst_n = 1'b0;
        arr_valid = 1'b0;
        arr_slot = 8'd0;
        arr_entry = 35'd0;
        arr_ptclp = 4'd0;
        arr_gen = 1'b0;
        mc_lookup = 1'b0;
        mc_abandon = 1'b0;
        mc_cell_gen = 1'b0;
        rec_valid = 1'b0;
        rec_slot = 8'd0;
        rec_copy = 9'd0;
        mc_release = 1'b0;
        mc_release_gen = 1'b0;
        tbl_req = 1'b0;
        tbl_write = 1'b0;
        tbl_sel = 3'd0;
        tbl_index = 9'd0;
        tbl_wdata = 64'd0;
        hold = 1'b0;
        restart = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        if (!rec_space || mc_count0 != 0 || mc_count1 != 0)
            fail("reset state");

        // copy lists, read back, and commands for other tables left alone
        build_lists;
        for (i = 0; i < 200; i = i + 1)
            table_command(1'b0, 3'd4, {$random(seed)} % 200, 64'd0);
        table_command(1'b0, 3'd0, 9'd3, 64'd0);
        table_command(1'b1, 3'd5, 9'd3, 64'd0);

        // traffic with light and heavy back-pressure
        sending_on = 1'b1;
        traffic_on = 1'b1;
        ready_pct = 20;
        repeat (30000) @(posedge clk);
        ready_pct = 100;
        repeat (30000) @(posedge clk);
        ready_pct = 10;
        repeat (5000) @(posedge clk);
        drain;

        // hold waits for the unit and keeps table commands back
        hold = 1'b1;
        wait_idle;
        fork
            table_command(1'b0, 3'd4, 9'd1, 64'd0);
            begin
                repeat (6) begin
                    @(posedge clk);
                    if (tbl_done)
                        fail("table command served under hold");
                end
                #1;
                hold = 1'b0;
            end
        join

        // queue cells, then block the port and send, so the buffer fills
        sending_on = 1'b0;
        traffic_on = 1'b1;
        ready_pct = 0;
        repeat (3000) @(posedge clk);
        traffic_on = 1'b0;
        repeat (20) @(posedge clk);
        ready_pct = 128;
        sending_on = 1'b1;
        i = 0;
        while (rec_space && i < 20000) begin
            @(posedge clk);
            i = i + 1;
        end
        if (rec_space)
            fail("buffer never filled with the port blocked");
        repeat (200) @(posedge clk);
        if (rec_space)
            fail("rec_space rose with the buffer full");

        // restart empties the buffer and the counts
        sending_on = 1'b0;
        @(posedge clk);
        #1;
        restart = 1'b1;
        @(posedge clk);
        #1;
        restart = 1'b0;
        count_ref[0] = 0;
        count_ref[1] = 0;
        count_lag[0] = 0;
        count_lag[1] = 0;
        looked_up[0] = 0;
        looked_up[1] = 0;
        ready_pct = 0;
        @(posedge clk);
        if (!rec_space || mc_count0 != 0 || mc_count1 != 0 || !idle)
            fail("restart state");
        repeat (100) begin
            @(posedge clk);
            if (enq_valid || hd_valid)
                fail("work left over after restart");
        end

        $display("unicast %0d, first copies %0d, recycled %0d, sent %0d, abandoned %0d, table commands %0d, cycles with a full buffer %0d",
                 n_unicast, n_first, n_recycled, n_sent, n_abandoned, n_table, n_full);
        if (n_unicast < 500 || n_first < 500 || n_recycled < 500 || n_abandoned < 100 || n_full < 10)
            fail("traffic too thin");
        if (errors == 0)
            $display("RESULT PASS tb_ipp_multicast");
        else
            $display("RESULT FAIL tb_ipp_multicast, %0d errors", errors);
        $finish;
    end

endmodule
