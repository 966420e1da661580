`timescale 1ns/1ps
// Unit testbench of ipp_axi_regs
module axi_regs_tb;

    localparam real CORE_PERIOD = 8.5734;
    localparam integer REGISTERS = 22;
    localparam integer TIMEOUT = 4000;
    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // clocks
    reg         core_clk = 1'b0;
    reg         aclk = 1'b0;
    real        aclk_delay;
    integer     aclk_phase;
    integer     seed;

    // resets, as the reset synchronizers release them
    reg         rst_n;
    reg         axi_rst_n;

    // AXI master
    reg         axi_awvalid = 1'b0;
    reg  [15:0] axi_awaddr = 16'd0;
    reg         axi_wvalid = 1'b0;
    reg  [31:0] axi_wdata = 32'd0;
    reg  [3:0]  axi_wstrb = 4'd0;
    reg         axi_bready = 1'b0;
    reg         axi_arvalid = 1'b0;
    reg  [15:0] axi_araddr = 16'd0;
    reg         axi_rready = 1'b0;
    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire [1:0]  axi_bresp;
    wire        axi_arready;
    wire        axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire        irq;

    // core side stimulus
    reg         init_done = 1'b1;
    reg  [2:0]  line_status = 3'd0;
    reg         mbist_busy = 1'b0;
    reg         mbist_done = 1'b0;
    reg         mbist_fail = 1'b0;
    reg  [8:0]  mc_count0 = 9'd0;
    reg  [8:0]  mc_count1 = 9'd0;
    reg  [11:0] events = 12'd0;
    wire        tbl_req;
    wire        tbl_write;
    wire [2:0]  tbl_sel;
    wire [8:0]  tbl_index;
    wire [63:0] tbl_wdata;
    reg         tbl_done = 1'b0;
    reg  [63:0] tbl_rdata = 64'd0;
    wire        mc_gen;
    wire        mbist_request;

    integer     failures = 0;
    integer     slverr_count = 0;
    reg         verbose;
    integer     checks = 0;
    integer     test_failures;
    integer     tests_passed = 0;
    integer     tests_failed = 0;

    ipp_axi_regs dut (
        .aclk(aclk),
        .axi_rst_n(axi_rst_n),
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr(axi_awaddr),
        .axi_wvalid(axi_wvalid),
        .axi_wready(axi_wready),
        .axi_wdata(axi_wdata),
        .axi_wstrb(axi_wstrb),
        .axi_bvalid(axi_bvalid),
        .axi_bready(axi_bready),
        .axi_bresp(axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr(axi_araddr),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .irq(irq),
        .tbl_req(tbl_req),
        .tbl_write(tbl_write),
        .tbl_sel(tbl_sel),
        .tbl_index(tbl_index),
        .tbl_wdata(tbl_wdata),
        .tbl_done(tbl_done),
        .tbl_rdata(tbl_rdata),
        .mc_gen(mc_gen),
        .mbist_request(mbist_request),
        .init_done(init_done),
        .line_status(line_status),
        .mbist_busy(mbist_busy),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail),
        .mc_count0(mc_count0),
        .mc_count1(mc_count1),
        .events(events)
    );

    // register map
    reg  [31:0] map_words [0:4*REGISTERS-1];
    reg  [31:0] expected [0:REGISTERS-1];

    function [15:0] map_offset(input integer r);
        map_offset = map_words[4*r][15:0];
    endfunction

    function [31:0] map_reset(input integer r);
        map_reset = map_words[4*r+1];
    endfunction

    function [31:0] map_mask(input integer r);
        map_mask = map_words[4*r+2];
    endfunction

    function integer map_event(input integer r);
        map_event = (map_words[4*r+3] == 32'hff) ? -1 : map_words[4*r+3];
    endfunction

    function integer map_index(input [15:0] offset);
        integer r;
        begin
            map_index = -1;
            for (r = 0; r < REGISTERS; r = r + 1)
                if (map_offset(r) == {offset[15:2], 2'b00})
                    map_index = r;
        end
    endfunction

    // aclk toggles on every rising edge of core_clk, in the same time step or after
    // aclk_delay.
    initial begin
        #(CORE_PERIOD / 2.0);
        forever begin
            core_clk = 1'b1;
            if (aclk_delay > 0.0)
                #(aclk_delay);
            aclk = ~aclk;
            #(CORE_PERIOD / 2.0 - aclk_delay);
            core_clk = 1'b0;
            #(CORE_PERIOD / 2.0);
        end
    end

    task fail(input [8*64-1:0] what);
        begin
            failures = failures + 1;
            $display("%0t ERROR %0s", $time, what);
        end
    endtask

    task check32(input [8*48-1:0] what, input [31:0] got, input [31:0] want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                failures = failures + 1;
                $display("%0t ERROR %0s: got %h, expected %h", $time, what, got, want);
            end
        end
    endtask

    // table units: a memory for tables 0 to 4 that answers after a few cycles
    reg  [63:0] table_memory [0:5*512-1];
    integer     table_latency = 3;
    integer     table_countdown = -1;
    integer     table_commands = 0;
    integer     table_writes = 0;
    reg         tbl_req_prev = 1'b0;
    reg         init_done_prev = 1'b1;
    reg         tbl_write_held;
    reg  [2:0]  tbl_sel_held;
    reg  [8:0]  tbl_index_held;
    reg  [63:0] tbl_wdata_held;

    // outside tbl_done the read data is left at random
    always @(posedge core_clk) begin
        tbl_done <= 1'b0;
        tbl_rdata <= {$urandom, $urandom};
        tbl_req_prev <= tbl_req;
        init_done_prev <= init_done;
        if (!rst_n) begin
            table_countdown = -1;
        end else begin
            if (tbl_req && !tbl_req_prev) begin
                if (!init_done_prev)
                    fail("tbl_req rose without init_done");
                if (tbl_sel > 3'd4)
                    fail("tbl_req for a table with no unit");
                tbl_write_held = tbl_write;
                tbl_sel_held = tbl_sel;
                tbl_index_held = tbl_index;
                tbl_wdata_held = tbl_wdata;
                table_countdown = table_latency;
            end
            if (tbl_req && tbl_req_prev) begin
                if (tbl_write !== tbl_write_held || tbl_sel !== tbl_sel_held || tbl_index !== tbl_index_held || tbl_wdata !== tbl_wdata_held)
                    fail("table command changed while tbl_req was held");
            end
            if (!tbl_req && tbl_req_prev && table_countdown != -2)
                fail("tbl_req dropped before tbl_done");
            if (tbl_req && table_countdown == 0) begin
                tbl_done <= 1'b1;
                table_commands = table_commands + 1;
                if (tbl_write) begin
                    table_memory[tbl_sel * 512 + tbl_index] = tbl_wdata;
                    table_writes = table_writes + 1;
                end else begin
                    tbl_rdata <= table_memory[tbl_sel * 512 + tbl_index];
                end
                table_countdown = -2;
            end else if (table_countdown > 0) begin
                table_countdown = table_countdown - 1;
            end else if (table_countdown == -2 && tbl_req && tbl_req_prev && !tbl_done) begin
                fail("tbl_req held after tbl_done");
            end
        end
    end

    // event and pulse counting
    integer     event_count [0:11];
    integer     request_pulses = 0;
    integer     e;

    initial
        for (e = 0; e < 12; e = e + 1)
            event_count[e] = 0;

    always @(posedge core_clk) begin
        if (rst_n) begin
            for (e = 0; e < 12; e = e + 1)
                if (events[e])
                    event_count[e] = event_count[e] + 1;
            if (mbist_request)
                request_pulses = request_pulses + 1;
        end
    end

    // AXI protocol and reset monitor
    reg         bvalid_prev = 1'b0;
    reg         rvalid_prev = 1'b0;
    reg         bready_prev = 1'b0;
    reg         rready_prev = 1'b0;
    reg  [1:0]  bresp_prev;
    reg  [1:0]  rresp_prev;
    reg  [31:0] rdata_prev;
    integer     core_reset_edges = 0;
    integer     accepted = 0;
    integer     answered = 0;
    real        core_reset_time = -1.0e9;
    real        core_release_time = -1.0e9;
    real        response_time = 0.0;
    real        accept_time = 0.0;
    integer     n;

    // counters and the event count restart with the core
    always @(negedge rst_n) begin
        core_reset_time = $realtime;
        for (n = 0; n < 12; n = n + 1)
            event_count[n] = 0;
    end

    always @(posedge rst_n)
        core_release_time = $realtime;

    always @(posedge axi_bvalid)
        response_time = $realtime;

    always @(posedge axi_rvalid)
        response_time = $realtime;

    always @(posedge aclk) begin
        if (axi_rst_n) begin
            if (bvalid_prev && !bready_prev && (!axi_bvalid || axi_bresp !== bresp_prev))
                fail("write response changed before bready");
            if (rvalid_prev && !rready_prev && (!axi_rvalid || axi_rresp !== rresp_prev || axi_rdata !== rdata_prev))
                fail("read response changed before rready");
            if (axi_awready !== axi_wready)
                fail("awready and wready differ");
            if (axi_arready && axi_awready)
                fail("read and write accepted together");
            if (^{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq} === 1'bx)
                fail("unknown control output");
            if (axi_bvalid && ^axi_bresp === 1'bx)
                fail("unknown bresp");
            if (axi_rvalid && (^axi_rresp === 1'bx || ^axi_rdata === 1'bx))
                fail("unknown read response");
            if (core_reset_edges >= 2 && (axi_awready || axi_arready))
                fail("transfer accepted while the core was in reset");
            if ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready)) begin
                accepted = accepted + 1;
                accept_time = $realtime;
            end
            if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready))
                answered = answered + 1;
            if (answered > accepted)
                fail("response without a transfer");
        end
        core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
        bvalid_prev <= axi_bvalid;
        rvalid_prev <= axi_rvalid;
        bready_prev <= axi_bready;
        rready_prev <= axi_rready;
        bresp_prev <= axi_bresp;
        rresp_prev <= axi_rresp;
        rdata_prev <= axi_rdata;
    end

    always @(posedge core_clk) begin
        if (!axi_rst_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
            fail("READY or VALID high during aresetn");
        if (rst_n && ^{tbl_req, mc_gen, mbist_request} === 1'bx)
            fail("unknown core control output");
    end

    // AXI master
    reg         master_aborted;

    task random_wait(input integer most);
        integer n;
        begin
            n = $urandom % (most + 1);
            repeat (n) @(posedge aclk);
        end
    endtask

    // The master drives and samples on the falling edge of aclk, where nothing changes, so
    // that the order in which a simulator wakes processes at the rising edge never matters.
    task axi_write(input [15:0] addr, input [31:0] data, input [3:0] strb, output [1:0] resp);
        integer waited;
        reg     aw_done;
        reg     w_done;
        reg     aw_now;
        reg     w_now;
        reg     b_now;
        reg     finished;
        begin
            master_aborted = 1'b0;
            resp = 2'bxx;
            aw_done = 1'b0;
            w_done = 1'b0;
            finished = 1'b0;
            waited = 0;
            @(negedge aclk);
            axi_awvalid = 1'b1;
            axi_awaddr = addr;
            axi_wvalid = 1'b1;
            axi_wdata = data;
            axi_wstrb = strb;
            while (!finished) begin
                aw_now = axi_awvalid && axi_awready;
                w_now = axi_wvalid && axi_wready;
                axi_bready = ($urandom % 3 != 0);
                b_now = axi_bvalid && axi_bready;
                if (b_now) begin
                    if (!(aw_done && w_done))
                        fail("write response before the write was accepted");
                    resp = axi_bresp;
                end
                @(negedge aclk);
                waited = waited + 1;
                if (!axi_rst_n) begin
                    master_aborted = 1'b1;
                    finished = 1'b1;
                end
                if (aw_now) begin
                    aw_done = 1'b1;
                    axi_awvalid = 1'b0;
                end
                if (w_now) begin
                    w_done = 1'b1;
                    axi_wvalid = 1'b0;
                end
                if (b_now)
                    finished = 1'b1;
                if (waited > TIMEOUT) begin
                    fail("write timed out");
                    finished = 1'b1;
                end
            end
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            axi_bready = 1'b0;
        end
    endtask

    task axi_read(input [15:0] addr, output [31:0] data, output [1:0] resp);
        integer waited;
        reg     ar_now;
        reg     r_now;
        reg     finished;
        begin
            master_aborted = 1'b0;
            resp = 2'bxx;
            data = 32'hxxxxxxxx;
            finished = 1'b0;
            waited = 0;
            @(negedge aclk);
            axi_arvalid = 1'b1;
            axi_araddr = addr;
            while (!finished) begin
                ar_now = axi_arvalid && axi_arready;
                axi_rready = ($urandom % 3 != 0);
                r_now = axi_rvalid && axi_rready;
                if (r_now) begin
                    resp = axi_rresp;
                    data = axi_rdata;
                end
                @(negedge aclk);
                waited = waited + 1;
                if (!axi_rst_n) begin
                    master_aborted = 1'b1;
                    finished = 1'b1;
                end
                if (ar_now)
                    axi_arvalid = 1'b0;
                if (r_now)
                    finished = 1'b1;
                if (waited > TIMEOUT) begin
                    fail("read timed out");
                    finished = 1'b1;
                end
            end
            axi_arvalid = 1'b0;
            axi_rready = 1'b0;
        end
    endtask

    task write_ok(input [15:0] addr, input [31:0] data, input [3:0] strb);
        reg [1:0] resp;
        begin
            axi_write(addr, data, strb, resp);
            checks = checks + 1;
            if (resp !== OKAY) begin
                failures = failures + 1;
                $display("%0t ERROR write %h: response %b", $time, addr, resp);
            end
        end
    endtask

    task read_check(input [15:0] addr, input [31:0] want);
        reg [31:0] data;
        reg [1:0]  resp;
        begin
            axi_read(addr, data, resp);
            checks = checks + 1;
            if (resp !== OKAY || data !== want) begin
                failures = failures + 1;
                $display("%0t ERROR read %h: got %h response %b, expected %h", $time, addr, data, resp, want);
            end
        end
    endtask

    // resets
    task core_reset(input integer cycles);
        begin
            rst_n = 1'b0;
            repeat (cycles) @(posedge core_clk);
            @(negedge core_clk);
            rst_n = 1'b1;
            @(negedge core_clk);
        end
    endtask

    task axi_reset(input integer cycles);
        begin
            axi_rst_n = 1'b0;
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            axi_arvalid = 1'b0;
            axi_bready = 1'b0;
            axi_rready = 1'b0;
            repeat (cycles) @(posedge aclk);
            @(negedge aclk);
            axi_rst_n = 1'b1;
            @(negedge aclk);
        end
    endtask

    task reset_model;
        integer r;
        begin
            for (r = 0; r < REGISTERS; r = r + 1)
                expected[r] = map_reset(r);
        end
    endtask

    function [31:0] merge(input [31:0] old, input [31:0] data, input [3:0] strb, input [31:0] mask);
        integer k;
        begin
            merge = old;
            for (k = 0; k < 4; k = k + 1)
                if (strb[k])
                    merge[8*k +: 8] = data[8*k +: 8];
            merge = merge & mask;
        end
    endfunction

    // expected value of register r, with status and counters taken live
    function [31:0] want(input integer r);
        begin
            if (map_event(r) >= 0)
                want = event_count[map_event(r)];
            else if (map_offset(r) == 16'h0008)
                want = {25'd0, mbist_fail, mbist_done, mbist_busy, line_status, init_done};
            else if (map_offset(r) == 16'h0030)
                want = {7'd0, mc_count1, 7'd0, mc_count0};
            else
                want = expected[r];
        end
    endfunction

    task read_all;
        integer r;
        begin
            for (r = 0; r < REGISTERS; r = r + 1)
                read_check(map_offset(r), want(r));
        end
    endtask

    task begin_test(input [8*32-1:0] name);
        begin
            test_failures = failures;
            $display("%0t test %0s", $time, name);
        end
    endtask

    task end_test(input [8*32-1:0] name);
        begin
            if (failures == test_failures) begin
                tests_passed = tests_passed + 1;
                $display("%0t PASS %0s", $time, name);
            end else begin
                tests_failed = tests_failed + 1;
                $display("%0t FAIL %0s", $time, name);
            end
        end
    endtask

    // tests
    task test_reset_values;
        integer    r;
        integer    k;
        reg [15:0] offset;
        begin
            begin_test("reset_values");
            read_all;
            for (k = 0; k < 40; k = k + 1) begin
                offset = (k < 24) ? 16'h0000 + 4 * (k + 13) : {$urandom} % 65536;
                if (map_index(offset) < 0)
                    read_check(offset, 32'd0);
            end
            read_check(16'h8100, 32'd0);
            read_check(16'h1000, 32'd0);
            read_check(16'h0130, 32'd0);
            read_check(16'h0140, 32'd0);
            read_check(16'h0002, 32'h1A7F0100);
            end_test("reset_values");
        end
    endtask

    task test_read_write;
        integer    r;
        integer    k;
        reg [31:0] value;
        reg [15:0] offset;
        begin
            begin_test("read_write");
            for (k = 0; k < 3; k = k + 1) begin
                for (r = 0; r < REGISTERS; r = r + 1) begin
                    value = (k == 0) ? 32'hFFFFFFFF : ((k == 1) ? 32'd0 : $urandom);
                    if (map_offset(r) != 16'h002C && map_offset(r) != 16'h000C) begin
                        write_ok(map_offset(r) | (k & 3), value, 4'hF);
                        expected[r] = (expected[r] & ~map_mask(r)) | (value & map_mask(r));
                    end
                end
                read_all;
            end
            // unmapped writes change nothing
            for (k = 0; k < 20; k = k + 1) begin
                offset = (k < 10) ? 16'h0014 + 4 * k : {$urandom} % 65536;
                if (map_index(offset) < 0)
                    write_ok(offset, $urandom, 4'hF);
            end
            write_ok(16'h8024, 32'h12345678, 4'hF);
            read_all;
            end_test("read_write");
        end
    endtask

    task test_strobes;
        integer    s;
        integer    r;
        reg [31:0] value;
        begin
            begin_test("strobes");
            for (s = 0; s < 16; s = s + 1) begin
                value = $urandom;
                r = map_index(16'h0024 + 4 * (s % 2));
                write_ok(map_offset(r), value, s);
                expected[r] = merge(expected[r], value, s, map_mask(r));
                r = map_index(16'h0020);
                write_ok(16'h0020, value, s);
                expected[r] = merge(expected[r], value, s, map_mask(r));
                r = map_index(16'h0010);
                write_ok(16'h0010, value, s);
                expected[r] = merge(expected[r], value, s, map_mask(r));
                read_all;
            end
            end_test("strobes");
        end
    endtask

    task test_write_before_read;
        integer    k;
        integer    r;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg [31:0] data;
        reg        b_seen;
        reg        r_seen;
        reg        read_first;
        reg        aw_now;
        reg        ar_now;
        reg        b_now;
        reg        r_now;
        integer    waited;
        begin
            begin_test("write_before_read");
            r = map_index(16'h0028);
            for (k = 0; k < 8; k = k + 1) begin
                old_value = $urandom;
                new_value = $urandom;
                write_ok(16'h0028, old_value, 4'hF);
                // write and read valid in one cycle, or the read one cycle ahead
                @(negedge aclk);
                axi_arvalid = 1'b1;
                axi_araddr = 16'h0028;
                if (k % 4 == 3)
                    @(negedge aclk);
                axi_awvalid = 1'b1;
                axi_awaddr = 16'h0028;
                axi_wvalid = 1'b1;
                axi_wdata = new_value;
                axi_wstrb = 4'hF;
                axi_bready = 1'b1;
                axi_rready = 1'b1;
                b_seen = 1'b0;
                r_seen = 1'b0;
                read_first = 1'b0;
                waited = 0;
                while (!(b_seen && r_seen) && waited < TIMEOUT) begin
                    aw_now = axi_awvalid && axi_awready;
                    ar_now = axi_arvalid && axi_arready;
                    b_now = axi_bvalid && axi_bready;
                    r_now = axi_rvalid && axi_rready;
                    if (b_now) begin
                        b_seen = 1'b1;
                        check32("write response", {30'd0, axi_bresp}, 32'd0);
                    end
                    if (r_now) begin
                        r_seen = 1'b1;
                        read_first = !b_seen;
                        data = axi_rdata;
                    end
                    @(negedge aclk);
                    waited = waited + 1;
                    if (aw_now) begin
                        axi_awvalid = 1'b0;
                        axi_wvalid = 1'b0;
                    end
                    if (ar_now)
                        axi_arvalid = 1'b0;
                    if (b_now)
                        axi_bready = 1'b0;
                    if (r_now)
                        axi_rready = 1'b0;
                end
                if (waited >= TIMEOUT)
                    fail("write and read together timed out");
                if (k % 4 == 3) begin
                    check32("read ahead of the write comes first", {31'd0, read_first}, 32'd1);
                    check32("read ahead of the write", data, old_value);
                end else begin
                    check32("write taken first", {31'd0, read_first}, 32'd0);
                    check32("read after the write", data, new_value);
                end
                expected[r] = new_value;
            end
            // address and data in different cycles
            for (k = 0; k < 4; k = k + 1) begin
                new_value = $urandom;
                @(negedge aclk);
                if (k % 2) begin
                    axi_awvalid = 1'b1;
                    axi_awaddr = 16'h0024;
                end else begin
                    axi_wvalid = 1'b1;
                    axi_wdata = new_value;
                    axi_wstrb = 4'hF;
                end
                repeat (3 + k) begin
                    @(negedge aclk);
                    if (axi_awready || axi_wready)
                        fail("half a write accepted");
                end
                axi_awvalid = 1'b1;
                axi_awaddr = 16'h0024;
                axi_wvalid = 1'b1;
                axi_wdata = new_value;
                axi_wstrb = 4'hF;
                axi_bready = 1'b1;
                waited = 0;
                b_seen = 1'b0;
                while (!b_seen && waited < TIMEOUT) begin
                    aw_now = axi_awvalid && axi_awready;
                    b_now = axi_bvalid && axi_bready;
                    @(negedge aclk);
                    waited = waited + 1;
                    if (aw_now) begin
                        axi_awvalid = 1'b0;
                        axi_wvalid = 1'b0;
                    end
                    if (b_now) begin
                        b_seen = 1'b1;
                        axi_bready = 1'b0;
                    end
                end
                expected[map_index(16'h0024)] = new_value;
            end
            read_all;
            end_test("write_before_read");
        end
    endtask

    task test_status;
        integer    k;
        begin
            begin_test("status");
            for (k = 0; k < 8; k = k + 1) begin
                @(negedge core_clk);
                init_done = $urandom;
                line_status = $urandom;
                mbist_busy = $urandom;
                mbist_fail = $urandom;
                mc_count0 = $urandom;
                mc_count1 = $urandom;
                @(negedge core_clk);
                read_check(16'h0008, {25'd0, mbist_fail, mbist_done, mbist_busy, line_status, init_done});
                read_check(16'h0030, {7'd0, mc_count1, 7'd0, mc_count0});
            end
            @(negedge core_clk);
            init_done = 1'b1;
            mbist_busy = 1'b0;
            mbist_fail = 1'b0;
            end_test("status");
        end
    endtask

    task test_control;
        integer    count_before;
        begin
            begin_test("control");
            write_ok(16'h0004, 32'h2, 4'hF);
            check32("mc_gen set", {31'd0, mc_gen}, 32'd1);
            read_check(16'h0004, 32'h2);
            count_before = request_pulses;
            write_ok(16'h0004, 32'h3, 4'hF);
            repeat (4) @(negedge core_clk);
            check32("one mbist_request pulse", request_pulses - count_before, 1);
            read_check(16'h0004, 32'h2);
            write_ok(16'h0004, 32'h1, 4'hE);
            repeat (4) @(negedge core_clk);
            check32("no pulse without byte 0", request_pulses - count_before, 1);
            write_ok(16'h0004, 32'h1, 4'h1);
            repeat (4) @(negedge core_clk);
            check32("second pulse", request_pulses - count_before, 2);
            check32("mc_gen cleared", {31'd0, mc_gen}, 32'd0);
            expected[map_index(16'h0004)] = 32'd0;
            end_test("control");
        end
    endtask

    task pulse_events(input integer cycles, input [11:0] allowed);
        integer k;
        begin
            for (k = 0; k < cycles; k = k + 1) begin
                @(negedge core_clk);
                events = $urandom & allowed;
            end
            @(negedge core_clk);
            events = 12'd0;
            repeat (3) @(negedge core_clk);
        end
    endtask

    task test_counters;
        integer    r;
        integer    k;
        begin
            begin_test("counters");
            for (k = 0; k < 3; k = k + 1) begin
                pulse_events(200 + 100 * k, (k == 1) ? 12'h555 : 12'hFFF);
                for (r = 0; r < REGISTERS; r = r + 1)
                    if (map_event(r) >= 0)
                        read_check(map_offset(r), want(r));
            end
            // every event alone, back to back
            for (k = 0; k < 12; k = k + 1) begin
                @(negedge core_clk);
                events = 12'd1 << k;
                repeat (k + 1) @(negedge core_clk);
                events = 12'd0;
            end
            repeat (3) @(negedge core_clk);
            for (r = 0; r < REGISTERS; r = r + 1)
                if (map_event(r) >= 0)
                    read_check(map_offset(r), want(r));
            end_test("counters");
        end
    endtask

    // One sync loss pulse timed to reach IRQ_STATUS in the cycle in which the core side
    // makes the clear. Events take one register stage, the request one too.
    reg         collide_clear = 1'b0;

    always @(negedge core_clk) begin
        if (collide_clear && dut.slave_req && !dut.request_seen)
            events = 12'h010;
        else if (collide_clear)
            events = 12'd0;
    end

    // irq shows a register write by the time its response has been taken
    task check_irq(input expected_level);
        begin
            check32("irq", {31'd0, irq}, {31'd0, expected_level});
        end
    endtask

    task test_irq;
        integer    k;
        reg [11:0] source [0:4];
        reg [3:0]  bit_of [0:4];
        begin
            begin_test("irq");
            source[0] = 12'h010;
            bit_of[0] = 4'b0010;
            source[1] = 12'h020;
            bit_of[1] = 4'b0100;
            source[2] = 12'h040;
            bit_of[2] = 4'b1000;
            source[3] = 12'h100;
            bit_of[3] = 4'b1000;
            source[4] = 12'h000;
            bit_of[4] = 4'b0001;
            read_check(16'h000C, 32'hE);
            write_ok(16'h000C, 32'hF, 4'hF);
            read_check(16'h000C, 32'd0);
            for (k = 0; k < 5; k = k + 1) begin
                write_ok(16'h0010, 32'h0, 4'hF);
                @(negedge core_clk);
                if (k == 4) begin
                    mbist_done = 1'b1;
                end else begin
                    events = source[k];
                    @(negedge core_clk);
                    events = 12'd0;
                end
                repeat (4) @(negedge core_clk);
                read_check(16'h000C, {28'd0, bit_of[k]});
                check_irq(1'b0);
                write_ok(16'h0010, {28'd0, bit_of[k]}, 4'hF);
                check_irq(1'b1);
                write_ok(16'h0010, ~{28'd0, bit_of[k]}, 4'hF);
                check_irq(1'b0);
                write_ok(16'h0010, 32'hF, 4'hF);
                check_irq(1'b1);
                write_ok(16'h000C, {28'd0, bit_of[k]}, 4'h2);
                read_check(16'h000C, {28'd0, bit_of[k]});
                write_ok(16'h000C, ~{28'd0, bit_of[k]}, 4'hF);
                read_check(16'h000C, {28'd0, bit_of[k]});
                write_ok(16'h000C, {28'd0, bit_of[k]}, 4'h1);
                read_check(16'h000C, 32'd0);
                check_irq(1'b0);
            end
            // mbist_done held high sets the bit once
            read_check(16'h000C, 32'd0);
            @(negedge core_clk);
            mbist_done = 1'b0;
            // an event in the cycle of its clear keeps the bit set
            collide_clear = 1'b1;
            write_ok(16'h000C, 32'hF, 4'hF);
            collide_clear = 1'b0;
            repeat (3) @(negedge core_clk);
            read_check(16'h000C, 32'h2);
            write_ok(16'h000C, 32'hF, 4'hF);
            read_check(16'h000C, 32'h0);
            write_ok(16'h0010, 32'h0, 4'hF);
            expected[map_index(16'h0010)] = 32'd0;
            end_test("irq");
        end
    endtask

    task table_setup(input [2:0] sel, input [8:0] index, input [63:0] value);
        begin
            write_ok(16'h0020, {20'd0, sel, index}, 4'hF);
            write_ok(16'h0024, value[31:0], 4'hF);
            write_ok(16'h0028, value[63:32], 4'hF);
        end
    endtask

    task test_table;
        integer    k;
        integer    count_before;
        integer    writes_before;
        reg [2:0]  sel;
        reg [8:0]  index;
        reg [63:0] value;
        reg [31:0] data;
        reg [1:0]  resp;
        begin
            begin_test("table");
            for (k = 0; k < 10; k = k + 1) begin
                sel = k % 5;
                index = $urandom;
                value = {$urandom, $urandom};
                table_latency = 1 + (k * 7) % 30;
                table_setup(sel, index, value);
                count_before = table_commands;
                write_ok(16'h002C, (k % 2) ? 32'h3 : 32'h1, 4'hF);
                check32("one table write", table_commands - count_before, 1);
                check32("entry written", table_memory[sel * 512 + index][31:0], value[31:0]);
                check32("entry written high", table_memory[sel * 512 + index][63:32], value[63:32]);
                write_ok(16'h0024, 32'd0, 4'hF);
                write_ok(16'h0028, 32'd0, 4'hF);
                write_ok(16'h002C, 32'h2, 4'hF);
                check32("one table read", table_commands - count_before, 2);
                read_check(16'h0024, value[31:0]);
                read_check(16'h0028, value[63:32]);
                read_check(16'h002C, 32'd0);
            end
            // commands that reach no unit
            count_before = table_commands;
            for (k = 5; k < 8; k = k + 1) begin
                table_setup(k, 9'd3, 64'h0123456789ABCDEF);
                write_ok(16'h002C, 32'h1, 4'hF);
                read_check(16'h0024, 32'h89ABCDEF);
                read_check(16'h0028, 32'h01234567);
                write_ok(16'h002C, 32'h2, 4'hF);
                read_check(16'h0024, 32'd0);
                read_check(16'h0028, 32'd0);
            end
            table_setup(3'd1, 9'd4, 64'h1111222233334444);
            write_ok(16'h002C, 32'h0, 4'hF);
            write_ok(16'h002C, 32'h1, 4'hE);
            check32("no command reached a unit", table_commands - count_before, 0);
            // a command waits for init_done
            @(negedge core_clk);
            init_done = 1'b0;
            table_latency = 2;
            fork
                write_ok(16'h002C, 32'h1, 4'h1);
                begin
                    repeat (60) @(negedge core_clk);
                    if (tbl_req || table_commands != count_before)
                        fail("table command ran before init_done");
                    if (axi_bvalid)
                        fail("table command answered before init_done");
                    init_done = 1'b1;
                end
            join
            check32("command after init_done", table_commands - count_before, 1);
            check32("entry after init_done", table_memory[512 + 4][31:0], 32'h33334444);
            expected[map_index(16'h0020)] = {20'd0, 3'd1, 9'd4};
            expected[map_index(16'h0024)] = 32'h33334444;
            expected[map_index(16'h0028)] = 32'h11112222;
            read_all;
            table_latency = 3;
            end_test("table");
        end
    endtask

    // random traffic against the register model
    task test_soak;
        integer    k;
        integer    r;
        reg [31:0] value;
        reg [3:0]  strb;
        begin
            begin_test("soak");
            for (k = 0; k < 300; k = k + 1) begin
                r = $urandom % REGISTERS;
                value = $urandom;
                strb = $urandom;
                if ($urandom % 2 && map_mask(r) != 0) begin
                    write_ok(map_offset(r) | ($urandom % 4), value, strb);
                    expected[r] = (expected[r] & ~map_mask(r)) | (merge(expected[r], value, strb, 32'hFFFFFFFF) & map_mask(r));
                end else if (map_offset(r) != 16'h000C) begin
                    read_check(map_offset(r), want(r));
                end
                random_wait(2);
            end
            read_all;
            end_test("soak");
        end
    endtask

    // A core reset at each point of a transfer. The response must come, and it must be
    // SLVERR (read data 0) when it becomes valid over two aclk periods after the reset.
    task core_reset_during(input integer kind, input real reset_at);
        reg [1:0]  resp;
        reg [31:0] data;
        real       started;
        real       lead;
        begin
            table_latency = 12;
            started = $realtime;
            fork
                begin
                    if (kind == 0)
                        axi_write(16'h0024, 32'hCAFEF00D, 4'hF, resp);
                    else if (kind == 1)
                        axi_read(16'h0028, data, resp);
                    else
                        axi_write(16'h002C, 32'h1, 4'hF, resp);
                end
                begin
                    #(reset_at);
                    core_reset(18);
                end
            join
            lead = response_time - core_reset_time;
            checks = checks + 1;
            if (response_time < started) begin
                fail("no response");
            end else if (lead < 0.0 && resp !== OKAY) begin
                fail("response ahead of the reset not OKAY");
            end else if (accept_time < core_release_time && lead > 2.0 * 2.0 * CORE_PERIOD && resp !== SLVERR) begin
                failures = failures + 1;
                $display("%0t ERROR kind %0d reset %0.2f ns ahead of the response: %b", $time, kind, lead, resp);
            end else if (resp !== OKAY && resp !== SLVERR) begin
                fail("bad response under core reset");
            end
            if (resp === SLVERR)
                slverr_count = slverr_count + 1;
            if (verbose)
                $display("%0t kind %0d reset at %0.2f ns: accepted %0.2f ns after it, answered %0.2f ns after it, response %b", $time, kind, reset_at, accept_time - core_reset_time, lead, resp);
            if (kind == 1 && resp === SLVERR)
                check32("read data with SLVERR", data, 32'd0);
            if (kind == 1 && resp === OKAY && accept_time < core_reset_time)
                check32("read data before the reset", data, 32'h5A5A0000);
            if (kind == 1 && resp === OKAY && accept_time > core_release_time)
                check32("read data after the reset", data, 32'd0);
            if (resp === OKAY && accept_time > core_reset_time && accept_time < core_release_time)
                fail("transfer accepted in the core reset answered OKAY");
            // first access after the reset ends
            write_ok(16'h0028, 32'h5A5A0000, 4'hF);
            read_check(16'h0028, 32'h5A5A0000);
            read_check(16'h0010, 32'd0);
            read_check(16'h0100, 32'd0);
        end
    endtask

    task test_core_reset;
        integer kind;
        integer k;
        begin
            begin_test("core_reset");
            reset_model;
            write_ok(16'h0028, 32'h5A5A0000, 4'hF);
            for (kind = 0; kind < 3; kind = kind + 1)
                for (k = 0; k < ((kind == 2) ? 60 : 32); k = k + 1)
                    core_reset_during(kind, k * (CORE_PERIOD / 2.0) + 0.7);
            // a read that arrives well into the reset waits for its end
            for (k = 0; k < 4; k = k + 1) begin
                fork
                    core_reset(18 + 4 * k);
                    begin
                        repeat (4 + k) @(negedge aclk);
                        read_check(16'h0010, 32'd0);
                        if (accept_time < core_release_time)
                            fail("read accepted during the core reset");
                    end
                join
            end
            write_ok(16'h0028, 32'h5A5A0000, 4'hF);
            reset_model;
            expected[map_index(16'h0028)] = 32'h5A5A0000;
            read_all;
            table_latency = 3;
            $display("%0t %0d of the transfers cut by a core reset were answered with SLVERR", $time, slverr_count);
            if (slverr_count == 0)
                fail("no SLVERR seen");
            end_test("core_reset");
        end
    endtask

    // aresetn at each point of a transfer: the core keeps its registers and finishes a
    // table command, and the next transfers are answered correctly.
    task axi_reset_during(input integer kind, input real reset_at);
        reg [1:0]  resp;
        reg [31:0] data;
        reg [31:0] low_value;
        integer    count_before;
        begin
            table_latency = 60;
            count_before = table_commands;
            low_value = $urandom;
            fork
                begin
                    if (kind == 0)
                        axi_write(16'h0024, low_value, 4'hF, resp);
                    else if (kind == 1)
                        axi_read(16'h0028, data, resp);
                    else
                        axi_write(16'h002C, 32'h1, 4'hF, resp);
                end
                begin
                    #(reset_at);
                    axi_reset(16);
                end
            join
            if (!master_aborted) begin
                if (resp !== OKAY)
                    fail("transfer before aresetn not OKAY");
                if (kind == 1)
                    check32("read before aresetn", data, expected[map_index(16'h0028)]);
            end
            read_check(16'h0020, expected[map_index(16'h0020)]);
            read_check(16'h0028, expected[map_index(16'h0028)]);
            if (kind == 0) begin
                axi_read(16'h0024, data, resp);
                if (resp !== OKAY || (data !== low_value && data !== expected[map_index(16'h0024)]))
                    fail("write cut by aresetn left a wrong value");
                expected[map_index(16'h0024)] = data;
            end
            if (kind == 2) begin
                repeat (80) @(negedge core_clk);
                if (table_commands - count_before > 1)
                    fail("table command run twice");
                if (tbl_req)
                    fail("table command left open");
            end
        end
    endtask

    task test_axi_reset;
        integer kind;
        integer k;
        begin
            begin_test("axi_reset");
            write_ok(16'h0020, {20'd0, 3'd2, 9'd77}, 4'hF);
            expected[map_index(16'h0020)] = {20'd0, 3'd2, 9'd77};
            for (kind = 0; kind < 3; kind = kind + 1)
                for (k = 0; k < ((kind == 2) ? 40 : 16); k = k + 1)
                    axi_reset_during(kind, k * CORE_PERIOD + 1.3);
            read_all;
            table_latency = 3;
            end_test("axi_reset");
        end
    endtask

    task test_both_resets;
        integer k;
        reg [1:0] resp;
        begin
            begin_test("both_resets");
            for (k = 0; k < 6; k = k + 1) begin
                fork
                    axi_write(16'h0024, 32'h600D600D, 4'hF, resp);
                    begin
                        #(k * 3.0 * CORE_PERIOD + 2.1);
                        rst_n = 1'b0;
                        axi_rst_n = 1'b0;
                        axi_awvalid = 1'b0;
                        axi_wvalid = 1'b0;
                        axi_bready = 1'b0;
                        repeat (32) @(negedge core_clk);
                        if (k % 2) begin
                            rst_n = 1'b1;
                            repeat (3) @(negedge aclk);
                            axi_rst_n = 1'b1;
                        end else begin
                            @(negedge aclk);
                            axi_rst_n = 1'b1;
                            repeat (5) @(negedge core_clk);
                            rst_n = 1'b1;
                        end
                    end
                join
                write_ok(16'h0024, 32'h600D600D, 4'hF);
                read_check(16'h0024, 32'h600D600D);
                read_check(16'h0020, 32'd0);
            end
            reset_model;
            expected[map_index(16'h0024)] = 32'h600D600D;
            read_all;
            end_test("both_resets");
        end
    endtask

    initial begin
        if (!$value$plusargs("aclk_delay=%f", aclk_delay))
            aclk_delay = 0.0;
        if (!$value$plusargs("aclk_phase=%d", aclk_phase))
            aclk_phase = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        verbose = $test$plusargs("verbose");
        $display("aclk_delay %0.2f ns, aclk_phase %0d, seed %0d", aclk_delay, aclk_phase, seed);
        n = $urandom(seed);
        aclk = aclk_phase;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        $readmemh("tests/cases/control_register_map.hex", map_words);
        if (map_offset(REGISTERS - 1) !== 16'h012C) begin
            $display("ERROR register map not read");
            $display("0 passed, 1 failed");
            $finish;
        end
        reset_model;

        repeat (5) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (3) @(negedge aclk);
        axi_rst_n = 1'b1;
        repeat (4) @(posedge aclk);

        test_reset_values;
        test_read_write;
        test_strobes;
        test_write_before_read;
        test_status;
        test_control;
        test_counters;
        test_irq;
        test_table;
        test_soak;
        test_core_reset;
        test_axi_reset;
        test_both_resets;

        $display("%0d checks, %0d errors", checks, failures);
        $display("%0d passed, %0d failed", tests_passed, tests_failed);
        $finish;
    end

    // watchdog
    initial begin
        #(20000000.0);
        $display("ERROR watchdog");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $finish;
    end

endmodule
