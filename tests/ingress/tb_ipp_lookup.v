`timescale 1ns/1ps
// Unit testbench of ipp_lookup
module tb_ipp_lookup;

    localparam MAX_CELLS = 8192;
    localparam POOL = 48;

    integer seed;

    reg clk;
    reg rst_n;

    initial clk = 1'b0;
    always #4.2867 clk = ~clk;

    // DUT inputs
    reg         restart;
    reg         hold;
    reg         fifo_flush;
    reg         fifo_gap;
    reg         free_starve;
    reg         cs_wr_ready;
    reg         arr_ready;
    reg         mc_gen;
    reg         tbl_req;
    reg         tbl_write;
    reg  [2:0]  tbl_sel;
    reg  [8:0]  tbl_index;
    reg  [63:0] tbl_wdata;

    // DUT outputs
    wire        fifo_ready;
    wire        free_take;
    wire        cs_wr_valid;
    wire [7:0]  cs_wr_slot;
    wire [2:0]  cs_wr_word;
    wire [63:0] cs_wr_data;
    wire        arr_valid;
    wire [7:0]  arr_slot;
    wire [34:0] arr_entry;
    wire [3:0]  arr_ptclp;
    wire        arr_gen;
    wire        mc_lookup;
    wire        mc_abandon;
    wire        mc_cell_gen;
    wire        tbl_done;
    wire [63:0] tbl_rdata;
    wire        init_done;
    wire        idle;
    wire        ev_miss;
    wire        ev_no_slot;
    wire [3:0]  bist_error;

    // ingress FIFO model
    reg  [33:0] fifo_mem [0:65535];
    integer     fifo_wr;
    integer     fifo_rd;
    reg         fifo_valid;
    reg  [31:0] fifo_data;
    reg         fifo_start;
    reg         fifo_end;

    // free list model, low for a few cycles after each take as the link read is made
    reg  [7:0]  free_list [0:255];
    integer     free_head;
    integer     free_count;
    integer     free_busy;
    reg         free_valid;
    reg  [7:0]  free_slot;

    // cell store and lookup table models
    reg  [63:0] store [0:2047];
    reg  [63:0] table_ref [0:2047];
    reg         pend_valid;
    integer     pend_addr;
    reg  [63:0] pend_data;

    // cells as popped by the DUT
    reg  [27:0] c_key [0:MAX_CELLS-1];
    reg  [3:0]  c_ptclp [0:MAX_CELLS-1];
    reg         c_gen [0:MAX_CELLS-1];
    reg         c_counted [0:MAX_CELLS-1];
    integer     c_slot [0:MAX_CELLS-1];
    reg  [35:0] c_old [0:MAX_CELLS-1];
    reg  [35:0] c_new [0:MAX_CELLS-1];
    integer     c_expect [0:MAX_CELLS-1];
    reg  [31:0] c_pay [0:MAX_CELLS*12-1];
    integer     out_q [0:MAX_CELLS-1];
    integer     out_wr;
    integer     out_rd;
    integer     cells_popped;
    integer     cur;
    integer     cur_words;
    reg         cur_drop;
    integer     kept_slot;
    integer     last_slot;
    integer     strays;
    integer     abandoned;
    reg         cut;
    reg         expect_no_slot;

    // directed entries
    integer     dir_count;
    integer     dir_way [0:63];
    reg  [27:0] dir_key [0:63];
    reg  [63:0] dir_data [0:63];
    integer     next_expect;

    // key pool for random traffic
    reg  [27:0] pool [0:POOL-1];

    // results
    integer     errors;
    integer     n_arrivals;
    integer     n_misses;
    integer     n_no_slot;
    integer     n_flushed;
    integer     n_abandoned;
    integer     n_mc_counted;
    integer     n_mc_abandoned;
    integer     n_table;
    integer     init_cycles;
    integer     cycle;
    reg         check_pops;

    ipp_lookup dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .fifo_valid(fifo_valid),
        .fifo_data(fifo_data),
        .fifo_start(fifo_start),
        .fifo_end(fifo_end),
        .fifo_flush(fifo_flush),
        .fifo_ready(fifo_ready),
        .free_valid(free_valid),
        .free_slot(free_slot),
        .free_take(free_take),
        .cs_wr_valid(cs_wr_valid),
        .cs_wr_slot(cs_wr_slot),
        .cs_wr_word(cs_wr_word),
        .cs_wr_data(cs_wr_data),
        .cs_wr_ready(cs_wr_ready),
        .arr_valid(arr_valid),
        .arr_slot(arr_slot),
        .arr_entry(arr_entry),
        .arr_ptclp(arr_ptclp),
        .arr_gen(arr_gen),
        .arr_ready(arr_ready),
        .mc_gen(mc_gen),
        .mc_lookup(mc_lookup),
        .mc_abandon(mc_abandon),
        .mc_cell_gen(mc_cell_gen),
        .tbl_req(tbl_req),
        .tbl_write(tbl_write),
        .tbl_sel(tbl_sel),
        .tbl_index(tbl_index),
        .tbl_wdata(tbl_wdata),
        .tbl_done(tbl_done),
        .tbl_rdata(tbl_rdata),
        .init_done(init_done),
        .hold(hold),
        .idle(idle),
        .restart(restart),
        .ev_miss(ev_miss),
        .ev_no_slot(ev_no_slot),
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

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    function [8:0] set_of;
        input [27:0] key;
        begin
            set_of = key[8:0] ^ key[17:9] ^ key[26:18] ^ {8'd0, key[27]};
        end
    endfunction

    function [63:0] make_entry;
        input [27:0] key;
        reg   [63:0] bits;
        begin
            bits = {$random(seed), $random(seed)};
            make_entry = {1'b1, key, bits[34:0]};
        end
    endfunction

    // reference lookup: {hit, entry[34:0]}, optionally with the pending table write applied
    function [35:0] lookup_ref;
        input [27:0] key;
        input        with_pending;
        integer w;
        reg [63:0] entry;
        reg        found;
        begin
            found = 1'b0;
            lookup_ref = 36'd0;
            for (w = 0; w < 4; w = w + 1) begin
                entry = table_ref[w * 512 + set_of(key)];
                if (with_pending && pend_valid && pend_addr == w * 512 + set_of(key))
                    entry = pend_data;
                if (!found && entry[63] && entry[62:35] == key) begin
                    found = 1'b1;
                    lookup_ref = {1'b1, entry[34:0]};
                end
            end
        end
    endfunction

    // slot bookkeeping of the free list model
    task free_push;
        input integer slot;
        begin
            free_list[(free_head + free_count) % 256] = slot;
            free_count = free_count + 1;
        end
    endtask

    task free_rebuild;
        integer i;
        begin
            for (i = 0; i < 256; i = i + 1)
                free_list[i] = i;
            free_head = 0;
            free_count = 256;
            kept_slot = -1;
        end
    endtask

    // Model outputs change only 2 ns after the edge, after the monitor and the
    // stimulus tasks have updated the models, to keep them clear of the DUT's sampling.
    task refresh_models;
        begin
            fifo_valid = (fifo_rd < fifo_wr) & ~fifo_gap;
            fifo_data = fifo_mem[fifo_rd[15:0]][31:0];
            fifo_start = fifo_mem[fifo_rd[15:0]][32];
            fifo_end = fifo_mem[fifo_rd[15:0]][33];
            free_valid = (free_count > 0) & (free_busy == 0) & ~free_starve;
            free_slot = free_list[free_head];
        end
    endtask

    always @(posedge clk) begin
        #2;
        refresh_models;
    end

    // monitor
    reg         arr_valid_d;
    reg         arr_accept_d;
    reg  [51:0] arr_d;
    reg         cs_wait_d;
    reg  [75:0] cs_d;
    reg  [63:0] pay_word;
    reg  [35:0] candidate;
    integer     c;
    integer     k;
    integer     slot;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (free_busy > 0)
            free_busy = free_busy - 1;

        if (rst_n) begin
            // outputs that must stay quiet
            if (tbl_done == 1'b0 && tbl_rdata != 64'd0)
                fail("tbl_rdata not zero without tbl_done");
            if (tbl_done && (!tbl_req || tbl_sel[2]))
                fail("tbl_done without a command of this unit");
            if (!init_done && fifo_valid && fifo_ready)
                fail("FIFO popped before init_done");
            if (fifo_flush && fifo_valid && fifo_ready)
                fail("FIFO popped during a flush");
            if (cs_wait_d && {cs_wr_valid, cs_wr_slot, cs_wr_word, cs_wr_data} != cs_d)
                begin fail("payload write changed while waiting"); if (errors < 4) $display("  was %h now %h", cs_d, {cs_wr_valid, cs_wr_slot, cs_wr_word, cs_wr_data}); end
            if (arr_valid_d && !arr_accept_d && {arr_valid, arr_slot, arr_entry, arr_ptclp, arr_gen} != arr_d)
                fail("arrival changed while waiting");

            // table command completion
            if (tbl_done && tbl_write) begin
                table_ref[tbl_sel[1:0] * 512 + tbl_index] = tbl_wdata;
                pend_valid = 1'b0;
            end
            if (tbl_done && !tbl_write && tbl_rdata != table_ref[tbl_sel[1:0] * 512 + tbl_index])
                fail("table read returned the wrong entry");

            // cell store writes
            if (cs_wr_valid && cs_wr_ready) begin
                if (cs_wr_word < 3'd1 || cs_wr_word > 3'd6)
                    fail("payload write outside words 1 to 6");
                if (cs_wr_slot != last_slot && cs_wr_slot != kept_slot)
                    fail("payload write to a slot that the cell does not own");
                store[cs_wr_slot * 8 + cs_wr_word] = cs_wr_data;
            end

            // no-slot event follows the dropped header
            if (ev_no_slot != expect_no_slot)
                fail("ev_no_slot mismatch");
            if (ev_no_slot)
                n_no_slot = n_no_slot + 1;
            expect_no_slot = 1'b0;

            // misses
            if (ev_miss) begin
                if (out_rd == out_wr) begin
                    fail("ev_miss with no completed cell");
                end else begin
                    c = out_q[out_rd % MAX_CELLS];
                    out_rd = out_rd + 1;
                    if (c_old[c][35] && c_new[c][35])
                        fail("miss for a cell that must hit");
                    if (c_expect[c] >= 0 && c_expect[c] != 4)
                        fail("directed cell missed");
                    if (kept_slot >= 0)
                        fail("two slots kept");
                    kept_slot = c_slot[c];
                    n_misses = n_misses + 1;
                end
            end

            // new arrivals, checked when they are loaded
            if (arr_valid && (!arr_valid_d || arr_accept_d)) begin
                if (out_rd == out_wr) begin
                    fail("arrival with no completed cell");
                end else begin
                    c = out_q[out_rd % MAX_CELLS];
                    out_rd = out_rd + 1;
                    if (arr_slot != c_slot[c])
                        fail("arrival slot");
                    if (arr_ptclp != c_ptclp[c] || arr_gen != c_gen[c])
                        fail("arrival PT/CLP or generation");
                    if (arr_entry[0] != c_counted[c])
                        fail("multicast count at the lookup differs from the arrival");
                    if (!((c_old[c][35] && arr_entry == c_old[c][34:0]) || (c_new[c][35] && arr_entry == c_new[c][34:0])))
                        fail("arrival entry does not match the table");
                    if (c_expect[c] >= 0) begin
                        candidate = 36'd0;
                        for (k = 0; k < dir_count; k = k + 1)
                            if (dir_way[k] == c_expect[c] && dir_key[k] == c_key[c] && dir_data[k][63])
                                candidate = {1'b1, dir_data[k][34:0]};
                        if (!candidate[35] || arr_entry != candidate[34:0])
                            fail("directed cell hit the wrong way");
                    end
                    for (k = 1; k <= 6; k = k + 1) begin
                        pay_word = {c_pay[c * 12 + 2 * k - 2], c_pay[c * 12 + 2 * k - 1]};
                        if (store[c_slot[c] * 8 + k] !== pay_word)
                            fail("payload in the cell store differs");
                    end
                    n_arrivals = n_arrivals + 1;
                end
            end

            // arrival handshake returns the slot
            if (arr_valid && arr_ready)
                free_push(arr_slot);

            // multicast count events of the cell in progress
            if (mc_lookup) begin
                if (cur < 0 || cur_drop || c_counted[cur])
                    fail("mc_lookup without a cell to count");
                else if (mc_cell_gen != c_gen[cur])
                    fail("mc_lookup generation");
                else
                    c_counted[cur] = 1'b1;
                n_mc_counted = n_mc_counted + 1;
            end
            if (mc_abandon) begin
                if (abandoned < 0 || !c_counted[abandoned])
                    fail("mc_abandon for a cell not counted");
                else if (mc_cell_gen != c_gen[abandoned])
                    fail("mc_abandon generation");
                n_mc_abandoned = n_mc_abandoned + 1;
            end
            if (!mc_abandon && abandoned >= 0 && c_counted[abandoned])
                fail("counted cell abandoned without mc_abandon");
            abandoned = -1;

            // A FIFO flush abandons the cell being read, and so does hold once
            // its next word is missing. The rest of that cell is then discarded.
            if (fifo_flush)
                strays = 0;
            cut = (fifo_flush || (hold && !fifo_valid)) && cur >= 0 && !cur_drop;
            if ((fifo_flush || (hold && !fifo_valid)) && cur >= 0) begin
                if (!cur_drop) begin
                    if (kept_slot >= 0)
                        fail("cell abandoned with a slot already kept");
                    kept_slot = c_slot[cur];
                    if (fifo_flush)
                        n_flushed = n_flushed + 1;
                    else
                        n_abandoned = n_abandoned + 1;
                    abandoned = cur;
                end
                if (!fifo_flush)
                    strays = 13 - cur_words;
                cur = -1;
            end

            // free list takes
            if (free_take) begin
                if (!free_valid)
                    fail("free_take without free_valid");
                if (!(fifo_valid && fifo_ready && fifo_start && cur < 0))
                    fail("free_take outside a header");
                if (kept_slot >= 0)
                    fail("free_take while a slot is kept");
            end

            // FIFO pops
            if (fifo_valid && fifo_ready && cur < 0 && strays > 0) begin
                if (fifo_start)
                    fail("cell start among the words of an abandoned cell");
                strays = strays - 1;
                fifo_rd = fifo_rd + 1;
            end else if (fifo_valid && fifo_ready) begin
                if (cur < 0) begin
                    if (!fifo_start)
                        fail("stray word in the bench FIFO");
                    if (hold)
                        fail("header taken under hold");
                    cur = cells_popped;
                    cells_popped = cells_popped + 1;
                    c_key[cur] = fifo_data[31:4];
                    c_ptclp[cur] = fifo_data[3:0];
                    c_gen[cur] = mc_gen;
                    c_counted[cur] = 1'b0;
                    c_old[cur] = lookup_ref(fifo_data[31:4], 1'b0);
                    c_new[cur] = lookup_ref(fifo_data[31:4], 1'b1);
                    c_expect[cur] = next_expect;
                    cur_words = 1;
                    cur_drop = 1'b0;
                    if (free_take) begin
                        c_slot[cur] = free_slot;
                        free_head = (free_head + 1) % 256;
                        free_count = free_count - 1;
                        free_busy = 2 + ($random(seed) & 3);
                    end else if (kept_slot >= 0) begin
                        c_slot[cur] = kept_slot;
                        kept_slot = -1;
                    end else begin
                        c_slot[cur] = -1;
                        cur_drop = 1'b1;
                        expect_no_slot = 1'b1;
                    end
                    last_slot = c_slot[cur];
                    fifo_rd = fifo_rd + 1;
                end else begin
                    fifo_rd = fifo_rd + 1;
                    c_pay[cur * 12 + cur_words - 1] = fifo_data;
                    cur_words = cur_words + 1;
                    if (fifo_end) begin
                        if (cur_words != 13)
                            fail("bench cell length");
                        if (!cur_drop) begin
                            out_q[out_wr % MAX_CELLS] = cur;
                            out_wr = out_wr + 1;
                        end
                        cur = -1;
                    end
                end
            end
        end

        arr_valid_d <= arr_valid;
        arr_accept_d <= arr_valid & arr_ready;
        arr_d <= {arr_valid, arr_slot, arr_entry, arr_ptclp, arr_gen};
        cs_wait_d <= cs_wr_valid & ~cs_wr_ready & ~fifo_flush & ~cut;
        cs_d <= {cs_wr_valid, cs_wr_slot, cs_wr_word, cs_wr_data};
    end

    // stimulus helpers
    task push_cell;
        input [27:0] key;
        input [3:0]  ptclp;
        integer i;
        begin
            fifo_mem[fifo_wr[15:0]] = {2'b01, key, ptclp};
            fifo_wr = fifo_wr + 1;
            for (i = 1; i <= 12; i = i + 1) begin
                fifo_mem[fifo_wr[15:0]] = {(i == 12), 1'b0, $random(seed)};
                fifo_wr = fifo_wr + 1;
            end
        end
    endtask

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
            if (write && !sel[2]) begin
                pend_valid = 1'b1;
                pend_addr = sel[1:0] * 512 + index;
                pend_data = data;
            end
            wait_cycles = 0;
            @(posedge clk);
            while (!tbl_done && wait_cycles < 2000) begin
                wait_cycles = wait_cycles + 1;
                if (sel[2] && wait_cycles == 12)
                    wait_cycles = 2000;
                else
                    @(posedge clk);
            end
            if (!sel[2] && !tbl_done)
                fail("table command never done");
            #1;
            tbl_req = 1'b0;
            n_table = n_table + 1;
        end
    endtask

    task wait_idle;
        integer n;
        begin
            n = 0;
            while (!(idle && fifo_rd == fifo_wr) && n < 20000) begin
                @(posedge clk);
                n = n + 1;
            end
            if (n >= 20000)
                fail("block never idle");
        end
    endtask

    // directed case files
    task load_entries;
        input [8*256-1:0] path;
        integer fd;
        integer got;
        integer way;
        integer index;
        integer valid;
        integer vpi;
        integer vci;
        integer out_vpi;
        integer out_vci;
        integer tag;
        integer mc;
        reg [8*200-1:0] line;
        begin
            fd = $fopen(path, "r");
            if (fd == 0) begin
                fail("cannot open the entries file");
            end else begin
                while (!$feof(fd)) begin
                    line = 0;
                    got = $fgets(line, fd);
                    got = $sscanf(line, "%h %h %h %h %h %h %h %h %h", way, index, valid, vpi, vci, out_vpi, out_vci, tag, mc);
                    if (got == 9) begin
                        dir_way[dir_count] = way;
                        dir_key[dir_count] = {vpi[11:0], vci[15:0]};
                        dir_data[dir_count] = {valid[0], vpi[11:0], vci[15:0], out_vpi[11:0], out_vci[15:0], tag[5:0], mc[0]};
                        table_command(1'b1, way, index, dir_data[dir_count]);
                        dir_count = dir_count + 1;
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task run_cells;
        input [8*256-1:0] path;
        integer fd;
        integer got;
        integer vpi;
        integer vci;
        integer ptclp;
        integer expected_way;
        integer n;
        reg [8*200-1:0] line;
        begin
            n = 0;
            fd = $fopen(path, "r");
            if (fd == 0) begin
                fail("cannot open the cells file");
            end else begin
                while (!$feof(fd)) begin
                    line = 0;
                    got = $fgets(line, fd);
                    got = $sscanf(line, "%h %h %h %h", vpi, vci, ptclp, expected_way);
                    if (got == 4) begin
                        next_expect = expected_way;
                        @(posedge clk);
                        #1;
                        push_cell({vpi[11:0], vci[15:0]}, ptclp[3:0]);
                        wait_idle;
                        n = n + 1;
                    end
                end
                $fclose(fd);
                next_expect = -1;
                if (n == 0)
                    fail("no directed cells read");
            end
        end
    endtask

    // random traffic knobs
    reg         random_on;
    integer     gap_pct;
    integer     ready_pct;
    integer     arr_pct;

    always @(posedge clk) begin
        if (random_on) begin
            fifo_gap <= #1 (($random(seed) & 127) < gap_pct);
            cs_wr_ready <= #1 (($random(seed) & 127) >= ready_pct);
            arr_ready <= #1 (($random(seed) & 127) >= arr_pct);
            if (($random(seed) & 1023) == 0)
                mc_gen <= #1 ~mc_gen;
        end
    end

    task random_table_write;
        integer p;
        integer way;
        reg [63:0] entry;
        begin
            p = $random(seed) & 63;
            if (p >= POOL)
                p = p - POOL;
            way = $random(seed) & 3;
            entry = {$random(seed), $random(seed)};
            entry[63] = (($random(seed) & 15) != 0);
            entry[62:35] = pool[p];
            table_command(1'b1, way, set_of(pool[p]), entry);
        end
    endtask

    task random_traffic;
        input integer n_cells;
        integer sent;
        integer p;
        integer hold_wait;
        reg [27:0] key;
        begin
            sent = 0;
            random_on = 1'b1;
            fork
                // cells
                begin
                    while (sent < n_cells) begin
                        @(posedge clk);
                        #1;
                        if (!fifo_flush && fifo_wr - fifo_rd < 26 && ($random(seed) & 3) == 0) begin
                            p = $random(seed) & 63;
                            if (p < POOL)
                                key = pool[p];
                            else
                                key = {$random(seed)} % 28'hfffffff + 1;
                            push_cell(key, $random(seed));
                            sent = sent + 1;
                        end
                    end
                end
                // table commands
                begin
                    while (sent < n_cells) begin
                        repeat ($random(seed) & 63) @(posedge clk);
                        case ($random(seed) & 7)
                            0, 1, 2, 3: random_table_write;
                            4: table_command(1'b0, $random(seed) & 3, $random(seed), 64'd0);
                            5: table_command(1'b0, 3'd4, $random(seed), 64'd0);
                            default: table_command(1'b0, $random(seed) & 3, set_of(pool[($random(seed) & 31)]), 64'd0);
                        endcase
                    end
                end
                // FIFO flushes, which empty the bench FIFO
                begin
                    while (sent < n_cells) begin
                        repeat (200 + ($random(seed) & 511)) @(posedge clk);
                        #1;
                        fifo_flush = 1'b1;
                        fifo_rd = fifo_wr;
                        repeat (1 + ($random(seed) & 7)) @(posedge clk);
                        #1;
                        fifo_flush = 1'b0;
                    end
                end
                // free list starvation
                begin
                    while (sent < n_cells) begin
                        repeat (300 + ($random(seed) & 1023)) @(posedge clk);
                        #1;
                        free_starve = 1'b1;
                        repeat (20 + ($random(seed) & 63)) @(posedge clk);
                        #1;
                        free_starve = 1'b0;
                    end
                end
                // quiesce
                begin
                    while (sent < n_cells) begin
                        repeat (500 + ($random(seed) & 1023)) @(posedge clk);
                        #1;
                        hold = 1'b1;
                        hold_wait = 0;
                        while (!idle && hold_wait < 200) begin
                            @(posedge clk);
                            hold_wait = hold_wait + 1;
                        end
                        if (!idle)
                            fail("no idle under hold");
                        repeat (20) begin
                            @(posedge clk);
                            if (!idle)
                                fail("idle dropped under hold");
                        end
                        #1;
                        hold = 1'b0;
                    end
                end
            join
            random_on = 1'b0;
            #1;
            fifo_gap = 1'b0;
            cs_wr_ready = 1'b1;
            arr_ready = 1'b1;
            wait_idle;
        end
    endtask

    // test sequence
    integer i;
    integer first_pop;
    integer last_pop_cycle;
    integer pops_before;
    reg [8*256-1:0] entries_path;
    reg [8*256-1:0] cells_path;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("entries=%s", entries_path))
            entries_path = "tests/cases/ingress_lookup_entries.txt";
        if (!$value$plusargs("cells=%s", cells_path))
            cells_path = "tests/cases/ingress_lookup_cells.txt";

        errors = 0;
        cycle = 0;
        n_arrivals = 0;
        n_misses = 0;
        n_no_slot = 0;
        n_flushed = 0;
        n_abandoned = 0;
        n_mc_counted = 0;
        n_mc_abandoned = 0;
        strays = 0;
        abandoned = -1;
        cut = 1'b0;
        n_table = 0;
        fifo_wr = 0;
        fifo_rd = 0;
        free_busy = 0;
        out_wr = 0;
        out_rd = 0;
        cells_popped = 0;
        cur = -1;
        last_slot = -1;
        dir_count = 0;
        next_expect = -1;
        expect_no_slot = 1'b0;
        pend_valid = 1'b0;
        random_on = 1'b0;
        gap_pct = 0;
        ready_pct = 0;
        arr_pct = 0;
        free_rebuild;
        for (i = 0; i < 2048; i = i + 1)
            table_ref[i] = 64'd0;
        for (i = 0; i < POOL; i = i + 1)
            pool[i] = {$random(seed)} % 28'hfffffff + 1;

        rst_n = 1'b0;
        restart = 1'b0;
        hold = 1'b0;
        fifo_flush = 1'b0;
        fifo_gap = 1'b0;
        free_starve = 1'b0;
        cs_wr_ready = 1'b1;
        arr_ready = 1'b1;
        mc_gen = 1'b0;
        tbl_req = 1'b0;
        tbl_write = 1'b0;
        tbl_sel = 3'd0;
        tbl_index = 9'd0;
        tbl_wdata = 64'd0;

        // a cell waits in the FIFO across reset and the clear
        push_cell(pool[0], 4'h0);
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // clear after reset
        init_cycles = 0;
        while (!init_done && init_cycles < 2000) begin
            @(posedge clk);
            init_cycles = init_cycles + 1;
        end
        if (init_cycles < 512 || init_cycles > 520)
            fail("clear after reset not 512 to 520 cycles");
        wait_idle;
        if (n_misses != 1)
            fail("the waiting cell was not looked up after the clear");

        // every entry reads zero
        for (i = 0; i < 2048; i = i + 1)
            table_command(1'b0, i / 512, i % 512, 64'd0);

        // directed lookups
        load_entries(entries_path);
        run_cells(cells_path);

        // pool keys into the table
        for (i = 0; i < POOL; i = i + 1)
            table_command(1'b1, $random(seed) & 3, set_of(pool[i]), make_entry(pool[i]));

        // random traffic, gentle then harsh
        gap_pct = 20;
        ready_pct = 20;
        arr_pct = 30;
        random_traffic(1500);
        gap_pct = 60;
        ready_pct = 70;
        arr_pct = 90;
        random_traffic(800);

        // restart as after a memory test
        @(posedge clk);
        #1;
        hold = 1'b1;
        wait_idle;
        push_cell(pool[1], 4'h1);
        @(posedge clk);
        #1;
        restart = 1'b1;
        @(posedge clk);
        #1;
        restart = 1'b0;
        hold = 1'b0;
        free_rebuild;
        for (i = 0; i < 2048; i = i + 1)
            table_ref[i] = 64'd0;
        pops_before = cells_popped;
        init_cycles = 0;
        @(posedge clk);
        if (init_done)
            fail("init_done still high after restart");
        while (!init_done && init_cycles < 2000) begin
            @(posedge clk);
            init_cycles = init_cycles + 1;
        end
        if (init_cycles < 511 || init_cycles > 520)
            fail("clear after restart not 512 to 520 cycles");
        wait_idle;
        if (cells_popped != pops_before + 1)
            fail("cell after restart not taken");
        for (i = 0; i < POOL; i = i + 1)
            table_command(1'b0, $random(seed) & 3, set_of(pool[i]), 64'd0);

        // back-to-back cells at full rate
        for (i = 0; i < POOL; i = i + 1)
            table_command(1'b1, 0, set_of(pool[i]), make_entry(pool[i]));
        @(posedge clk);
        #1;
        for (i = 0; i < 40; i = i + 1)
            push_cell(pool[i], i);
        first_pop = cells_popped;
        while (cells_popped == first_pop)
            @(posedge clk);
        last_pop_cycle = cycle;
        while (cells_popped < first_pop + 40)
            @(posedge clk);
        $display("full rate: %0d cycles for 39 cell intervals", cycle - last_pop_cycle);
        if (cycle - last_pop_cycle > 39 * 15)
            fail("full-rate cell interval over 15 cycles");
        wait_idle;

        // slots all accounted for
        if (free_count + (kept_slot >= 0) != 256)
            fail("slots lost");

        $display("cells %0d: arrivals %0d, misses %0d, no slot %0d, flushed %0d, abandoned under hold %0d; multicast counted %0d, abandoned %0d; table commands %0d",
                 cells_popped, n_arrivals, n_misses, n_no_slot, n_flushed, n_abandoned, n_mc_counted, n_mc_abandoned, n_table);
        if (n_arrivals < 1000 || n_misses < 50 || n_no_slot < 5 || n_flushed < 3 || n_abandoned < 1 || n_mc_abandoned < 1)
            fail("random traffic too thin");
        if (cells_popped != n_arrivals + n_misses + n_no_slot + n_flushed + n_abandoned)
            fail("cells unaccounted for");
        if (errors == 0)
            $display("RESULT PASS tb_ipp_lookup");
        else
            $display("RESULT FAIL tb_ipp_lookup, %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("RESULT FAIL tb_ipp_lookup, time-out");
        $finish;
    end

endmodule
