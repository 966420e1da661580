`timescale 1ns/1ps
// Four-state harness of ipp: no control output unknown after reset
module ipp_four_state_tb;

    localparam real CORE_PERIOD = 8.5734;
    localparam real LINE_PERIOD = 12.8601;
    localparam real ACLK_DELAY = 0.25;
    localparam real IDLE_NS = 5000.0;
    localparam real TAIL_NS = 1000.0;
    localparam integer RESET_CYCLES = 16;
    localparam integer SETTLE_CYCLES = 8;
    localparam integer AXI_TIMEOUT = 1000;
    localparam integer REPORT_LIMIT = 20;

    // clocks
    reg         core_clk = 1'b0;
    reg         line_clk = 1'b0;
    reg         aclk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    // aclk is core_clk divided by two and rises just after it, as at the pins
    always @(posedge core_clk)
        aclk <= #(ACLK_DELAY) ~aclk;

    initial begin
        #3.1;
        forever #(LINE_PERIOD / 2.0) line_clk = ~line_clk;
    end

    // resets
    reg         core_rst_n = 1'b0;
    reg         line_rst_n = 1'b0;
    reg         aresetn = 1'b0;

    initial begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge line_clk);
        @(negedge line_clk);
        line_rst_n = 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge aclk);
        @(negedge aclk);
        aresetn = 1'b1;
    end

    // idle inputs
    reg  [31:0] lane_data = 32'd0;
    reg  [3:0]  lane_valid = 4'd0;
    reg  [3:0]  lane_mark = 4'd0;
    reg         fab_grant = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [3:0]  scan_clk = 4'd0;
    reg  [7:0]  scan_in = 8'd0;
    reg         mbist_start = 1'b0;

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

    // outputs
    wire [31:0] fab_slice;
    wire [3:0]  fab_soc;
    wire        fab_req;
    wire [5:0]  fab_req_tag;
    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire [1:0]  axi_bresp;
    wire        axi_arready;
    wire        axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire        irq;
    wire [7:0]  scan_out;
    wire        mbist_done;
    wire        mbist_fail;

    ipp dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .line_clk(line_clk),
        .line_rst_n(line_rst_n),
        .aclk(aclk),
        .aresetn(aresetn),
        .lane_data(lane_data),
        .lane_valid(lane_valid),
        .lane_mark(lane_mark),
        .fab_slice(fab_slice),
        .fab_soc(fab_soc),
        .fab_req(fab_req),
        .fab_req_tag(fab_req_tag),
        .fab_grant(fab_grant),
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
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_clk(scan_clk),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .mbist_start(mbist_start),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail)
    );

    // unknown output monitor
    reg         checking = 1'b0;
    reg         failed = 1'b0;
    integer     cycles = 0;
    integer     unknowns = 0;

    // count and report an unknown port
    `define CHECK(name, port) \
        if (^(port) === 1'bx) begin \
            unknowns = unknowns + 1; \
            if (unknowns <= REPORT_LIMIT) \
                $display("unknown %0s %b at %0.1f ns", name, port, $realtime); \
        end

    // Left out: fab_slice and axi_rdata carry cell and table data, which can
    // be unknown (a copy-list entry reads x until software loads it). The
    // responses count only with their valid, and scan_out is the last flop of
    // a chain, which has no reset value in func.
    always @(negedge core_clk)
        if (checking) begin
            cycles = cycles + 1;
            `CHECK("fab_req", fab_req)
            `CHECK("fab_req_tag", fab_req_tag)
            `CHECK("fab_soc", fab_soc)
            `CHECK("axi_awready", axi_awready)
            `CHECK("axi_wready", axi_wready)
            `CHECK("axi_bvalid", axi_bvalid)
            `CHECK("axi_arready", axi_arready)
            `CHECK("axi_rvalid", axi_rvalid)
            `CHECK("irq", irq)
            `CHECK("mbist_done", mbist_done)
            `CHECK("mbist_fail", mbist_fail)
            if (axi_bvalid === 1'b1)
                `CHECK("axi_bresp", axi_bresp)
            if (axi_rvalid === 1'b1)
                `CHECK("axi_rresp", axi_rresp)
        end

    initial begin : window
        real released;

        wait (core_rst_n && line_rst_n && aresetn);
        released = $realtime;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        checking = 1'b1;
        $display("resets released at %0.1f ns, checking from %0.1f ns", released, $realtime);
    end

    // AXI transfers
    task axi_write;
        input [15:0] address;
        input [31:0] data;
        reg address_done;
        reg data_done;
        reg response_done;
        integer n;
        begin
            axi_awvalid <= 1'b1;
            axi_awaddr <= address;
            axi_wvalid <= 1'b1;
            axi_wdata <= data;
            axi_wstrb <= 4'hf;
            axi_bready <= 1'b1;
            address_done = 1'b0;
            data_done = 1'b0;
            response_done = 1'b0;
            n = 0;
            while (!response_done && n < AXI_TIMEOUT) begin
                @(posedge aclk);
                n = n + 1;
                if (!address_done && axi_awready === 1'b1) begin
                    address_done = 1'b1;
                    axi_awvalid <= 1'b0;
                end
                if (!data_done && axi_wready === 1'b1) begin
                    data_done = 1'b1;
                    axi_wvalid <= 1'b0;
                end
                if (axi_bvalid === 1'b1) begin
                    response_done = 1'b1;
                    axi_bready <= 1'b0;
                    $display("axi write 0x%03h 0x%08h resp %b", address[11:0], data, axi_bresp);
                end
            end
            if (!response_done) begin
                failed = 1'b1;
                axi_awvalid <= 1'b0;
                axi_wvalid <= 1'b0;
                axi_bready <= 1'b0;
                $display("axi time-out on write 0x%03h", address[11:0]);
            end
        end
    endtask

    task axi_read;
        input [15:0] address;
        reg address_done;
        reg response_done;
        integer n;
        begin
            axi_arvalid <= 1'b1;
            axi_araddr <= address;
            axi_rready <= 1'b1;
            address_done = 1'b0;
            response_done = 1'b0;
            n = 0;
            while (!response_done && n < AXI_TIMEOUT) begin
                @(posedge aclk);
                n = n + 1;
                if (!address_done && axi_arready === 1'b1) begin
                    address_done = 1'b1;
                    axi_arvalid <= 1'b0;
                end
                if (axi_rvalid === 1'b1) begin
                    response_done = 1'b1;
                    axi_rready <= 1'b0;
                    $display("axi read 0x%03h 0x%08h resp %b", address[11:0], axi_rdata, axi_rresp);
                end
            end
            if (!response_done) begin
                failed = 1'b1;
                axi_arvalid <= 1'b0;
                axi_rready <= 1'b0;
                $display("axi time-out on read 0x%03h", address[11:0]);
            end
        end
    endtask

    // idle, a few register and table accesses, idle again
    initial begin
        wait (checking);
        #(IDLE_NS);
        @(posedge aclk);

        axi_read(16'h000);
        axi_read(16'h008);
        axi_write(16'h010, 32'h0000_000f);
        axi_read(16'h00c);

        // lookup way 0 entry 5, read, then written back invalid
        axi_write(16'h020, 32'h0000_0005);
        axi_write(16'h02c, 32'h0000_0002);
        axi_read(16'h024);
        axi_read(16'h028);
        axi_write(16'h024, 32'h1234_5678);
        axi_write(16'h028, 32'h0000_0abc);
        axi_write(16'h02c, 32'h0000_0001);

        // copy list entry 5
        axi_write(16'h020, 32'h0000_0805);
        axi_write(16'h02c, 32'h0000_0002);
        axi_read(16'h024);

        axi_write(16'h004, 32'h0000_0002);
        axi_read(16'h030);
        axi_read(16'h100);
        axi_write(16'h3fc, 32'hffff_ffff);
        axi_read(16'h3fc);

        #(TAIL_NS);
        $display("checked %0d cycles, %0d unknown", cycles, unknowns);
        if (failed || unknowns != 0 || cycles == 0)
            $display("FOUR_STATE FAIL");
        else
            $display("FOUR_STATE PASS");
        $finish(0);
    end

endmodule
