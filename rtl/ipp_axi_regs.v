// The AXI4-Lite slave on aclk takes one transfer at a time and hands it to the core side as
// a request level held until the core acknowledges it, so the phase of aclk against the
// pairs of core edges never matters. The core copies the command into its own registers
// when it first sees the request, and keeps registers, counters and table commands on
// core_clk. The slave learns of a core reset through a synchronizer and answers the open
// transfer with SLVERR.
module ipp_axi_regs (
    input  wire        aclk,
    input  wire        axi_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // AXI4-Lite slave
    input  wire        axi_awvalid,
    output wire        axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        irq,

    // table commands
    output wire        tbl_req,
    output wire        tbl_write,
    output wire [2:0]  tbl_sel,
    output wire [8:0]  tbl_index,
    output wire [63:0] tbl_wdata,
    input  wire        tbl_done,
    input  wire [63:0] tbl_rdata,

    // control and status
    output wire        mc_gen,
    output wire        mbist_request,
    input  wire        init_done,
    input  wire [2:0]  line_status,
    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire        mbist_fail,
    input  wire [8:0]  mc_count0,
    input  wire [8:0]  mc_count1,
    input  wire [11:0] events
);

    localparam [31:0] BLOCK_ID = 32'h1A7F_0100;

    // register offsets
    localparam [15:0] OFFSET_ID            = 16'h0000;
    localparam [15:0] OFFSET_CONTROL       = 16'h0004;
    localparam [15:0] OFFSET_STATUS        = 16'h0008;
    localparam [15:0] OFFSET_IRQ_STATUS    = 16'h000C;
    localparam [15:0] OFFSET_IRQ_ENABLE    = 16'h0010;
    localparam [15:0] OFFSET_TABLE_ADDR    = 16'h0020;
    localparam [15:0] OFFSET_TABLE_DATA_LO = 16'h0024;
    localparam [15:0] OFFSET_TABLE_DATA_HI = 16'h0028;
    localparam [15:0] OFFSET_TABLE_CMD     = 16'h002C;
    localparam [15:0] OFFSET_MC_COUNT      = 16'h0030;

    localparam [2:0] SLAVE_IDLE  = 3'd0;
    localparam [2:0] SLAVE_WRITE = 3'd1;
    localparam [2:0] SLAVE_READ  = 3'd2;
    localparam [2:0] SLAVE_WAIT  = 3'd3;
    localparam [2:0] SLAVE_BRESP = 3'd4;
    localparam [2:0] SLAVE_RRESP = 3'd5;

    localparam [1:0] CORE_IDLE  = 2'b00;
    localparam [1:0] CORE_TABLE = 2'b01;
    localparam [1:0] CORE_ACK   = 2'b10;

    // aclk side
    reg  [2:0]  slave_state;
    reg         awready_q;
    reg         wready_q;
    reg         arready_q;
    reg         bvalid_q;
    reg         rvalid_q;
    reg         slverr_q;
    reg         slave_req;
    reg         ack_seen;
    reg         core_busy_seen;
    reg         irq_q;
    reg  [31:0] rdata_q;
    reg  [15:2] cmd_addr;
    reg  [31:0] cmd_wdata;
    reg  [3:0]  cmd_strb;
    reg         cmd_write;
    wire        core_running;
    wire        command_load;
    wire        command_clk;
    wire        response_ready;
    wire        response_load;
    wire        response_clk;

    // core side
    reg         core_alive;
    reg  [1:0]  core_state;
    reg         request_seen;
    reg         core_write;
    reg  [15:2] core_addr;
    reg  [31:0] core_wdata;
    reg  [3:0]  core_strb;
    reg         tbl_req_q;
    reg  [31:0] core_rdata;
    reg  [31:0] read_value;
    reg         mc_gen_q;
    reg         mbist_request_q;
    reg  [3:0]  irq_enable;
    reg  [3:0]  irq_status;
    reg  [7:0]  table_addr_low;
    reg  [3:0]  table_addr_high;
    reg  [11:0] event_q;
    reg         mbist_done_seen;
    wire        copy_load;
    wire        copy_clk;
    wire [15:0] offset;
    wire        access;
    wire        write_access;
    wire        read_access;
    wire        table_none;
    wire        table_command;
    wire        table_finish;
    wire        table_read;
    wire        table_read_done;
    wire [11:0] table_addr;
    wire [63:0] table_data;
    wire [7:0]  data_strobe;
    wire [7:0]  data_write;
    wire        control_write;
    wire        irq_enable_write;
    wire [3:0]  irq_clear;
    wire [3:0]  irq_set;
    wire        table_addr_write_low;
    wire        table_addr_write_high;
    wire        counter_hit;
    wire [11:0] counter_events;
    wire [31:0] counter_value [0:11];
    wire        control_clk;
    wire        irq_enable_clk;
    wire        table_addr_low_clk;
    wire        table_addr_high_clk;
    wire        read_clk;

    // core reset as seen from aclk
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_alive <= 1'b0;
        else
            core_alive <= 1'b1;
    end

    ipp_sync #(
        .STAGES(2),
        .RESET_VALUE(1'b0)
    ) u_core_reset_sync (
        .clk(aclk),
        .rst_n(axi_rst_n),
        .d(core_alive),
        .q(core_running)
    );

    // The core reset clears the core's busy and ack flags at any moment, so each is taken
    // into exactly one aclk flop before use. Both reset to busy, so that after aresetn the
    // slave waits for a table command that the core may still be finishing.
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            ack_seen <= 1'b1;
            core_busy_seen <= 1'b1;
        end else begin
            ack_seen <= core_state[1];
            core_busy_seen <= |core_state;
        end
    end

    // slave
    assign response_ready = ~core_running | ack_seen;

    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            slave_state <= SLAVE_IDLE;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            arready_q <= 1'b0;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            slverr_q <= 1'b0;
            slave_req <= 1'b0;
        end else begin
            case (slave_state)
                SLAVE_WRITE: begin
                    awready_q <= 1'b0;
                    wready_q <= 1'b0;
                    slave_req <= core_running;
                    slave_state <= core_running ? SLAVE_WAIT : SLAVE_IDLE;
                end
                SLAVE_READ: begin
                    arready_q <= 1'b0;
                    slave_req <= core_running;
                    slave_state <= core_running ? SLAVE_WAIT : SLAVE_IDLE;
                end
                SLAVE_WAIT: begin
                    if (response_ready) begin
                        slave_req <= 1'b0;
                        slverr_q <= ~core_running;
                        if (cmd_write) begin
                            bvalid_q <= 1'b1;
                            slave_state <= SLAVE_BRESP;
                        end else begin
                            rvalid_q <= 1'b1;
                            slave_state <= SLAVE_RRESP;
                        end
                    end
                end
                SLAVE_BRESP: begin
                    if (axi_bready) begin
                        bvalid_q <= 1'b0;
                        slave_state <= SLAVE_IDLE;
                    end
                end
                SLAVE_RRESP: begin
                    if (axi_rready) begin
                        rvalid_q <= 1'b0;
                        slave_state <= SLAVE_IDLE;
                    end
                end
                default: begin
                    if (!core_busy_seen) begin
                        if (axi_awvalid & axi_wvalid) begin
                            awready_q <= 1'b1;
                            wready_q <= 1'b1;
                            slave_state <= SLAVE_WRITE;
                        end else if (axi_arvalid) begin
                            arready_q <= 1'b1;
                            slave_state <= SLAVE_READ;
                        end
                    end
                end
            endcase
        end
    end

    // Accepted transfer. The command gate stays shut through aresetn. The fields
    // have no reset, and the core can take its copy of them as aresetn drops the request.
    assign command_load = ((slave_state == SLAVE_WRITE) | (slave_state == SLAVE_READ)) & core_running;

    ipp_clock_gate u_command_gate (
        .clk(aclk),
        .rst_n(1'b1),
        .enable(command_load),
        .test_enable(scan_en),
        .gated_clk(command_clk)
    );

    always @(posedge command_clk) begin
        cmd_write <= (slave_state == SLAVE_WRITE);
        cmd_addr <= (slave_state == SLAVE_WRITE) ? axi_awaddr[15:2] : axi_araddr[15:2];
        cmd_wdata <= axi_wdata;
        cmd_strb <= axi_wstrb;
    end

    // read response data
    assign response_load = (slave_state == SLAVE_WAIT) & response_ready & ~cmd_write;

    ipp_clock_gate u_response_gate (
        .clk(aclk),
        .rst_n(axi_rst_n),
        .enable(response_load),
        .test_enable(scan_en),
        .gated_clk(response_clk)
    );

    always @(posedge response_clk or negedge axi_rst_n) begin
        if (!axi_rst_n)
            rdata_q <= 32'd0;
        else
            rdata_q <= core_running ? core_rdata : 32'd0;
    end

    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n)
            irq_q <= 1'b0;
        else
            irq_q <= |(irq_status & irq_enable);
    end

    // The READY outputs are masked as soon as the slave sees a core reset, which takes
    // one aclk cycle off the time in which a transfer can still be accepted. A masked
    // READY returns the slave to idle with nothing accepted.
    assign axi_awready = awready_q & core_running;
    assign axi_wready = wready_q & core_running;
    assign axi_arready = arready_q & core_running;
    assign axi_bvalid = bvalid_q;
    assign axi_bresp = {slverr_q, 1'b0};
    assign axi_rvalid = rvalid_q;
    assign axi_rdata = rdata_q;
    assign axi_rresp = {slverr_q, 1'b0};
    assign irq = irq_q;

    // Core side. The request is registered once before use, because aresetn drops it at
    // any moment.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_seen <= 1'b0;
        else
            request_seen <= slave_req;
    end

    // Core copy of the command. It follows the aclk fields in every idle cycle without a
    // request and holds from the cycle that sees one, so the decode below starts from
    // core registers. Loading on the request alone could miss a request that aresetn
    // drops just as request_seen takes it.
    assign copy_load = (core_state == CORE_IDLE) & ~request_seen;

    ipp_clock_gate u_copy_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(copy_load),
        .test_enable(scan_en),
        .gated_clk(copy_clk)
    );

    always @(posedge copy_clk) begin
        core_write <= cmd_write;
        core_addr <= cmd_addr;
        core_wdata <= cmd_wdata;
        core_strb <= cmd_strb;
    end

    assign offset = {core_addr, 2'b00};
    assign access = (core_state == CORE_IDLE) & request_seen;
    assign write_access = access & core_write;
    assign read_access = access & ~core_write;

    // Table 5 to 7 has no unit behind it, so such a command ends without a request.
    assign table_none = table_addr[11] & (table_addr[10] | table_addr[9]);
    assign table_command = write_access & (offset == OFFSET_TABLE_CMD) & core_strb[0] & (core_wdata[0] | core_wdata[1]);
    assign table_finish = (core_state == CORE_TABLE) & ((tbl_req_q & tbl_done) | (table_none & init_done));
    assign table_read = (core_state == CORE_TABLE) & ~core_wdata[0];
    assign table_read_done = table_finish & ~core_wdata[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state <= CORE_IDLE;
            tbl_req_q <= 1'b0;
        end else begin
            case (core_state)
                CORE_TABLE: begin
                    if (table_finish) begin
                        tbl_req_q <= 1'b0;
                        core_state <= CORE_ACK;
                    end else if (init_done & ~table_none) begin
                        tbl_req_q <= 1'b1;
                    end
                end
                CORE_ACK: begin
                    if (!request_seen)
                        core_state <= CORE_IDLE;
                end
                default: begin
                    if (access)
                        core_state <= table_command ? CORE_TABLE : CORE_ACK;
                end
            endcase
        end
    end

    assign tbl_req = tbl_req_q;
    assign tbl_write = tbl_req_q & core_wdata[0];
    assign tbl_sel = table_addr[11:9];
    assign tbl_index = table_addr[8:0];
    assign tbl_wdata = table_data;

    // CONTROL
    assign control_write = write_access & (offset == OFFSET_CONTROL) & core_strb[0];

    ipp_clock_gate u_control_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(control_write),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n)
            mc_gen_q <= 1'b0;
        else
            mc_gen_q <= core_wdata[1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mbist_request_q <= 1'b0;
        else
            mbist_request_q <= control_write & core_wdata[0];
    end

    assign mc_gen = mc_gen_q;
    assign mbist_request = mbist_request_q;

    // IRQ_ENABLE
    assign irq_enable_write = write_access & (offset == OFFSET_IRQ_ENABLE) & core_strb[0];

    ipp_clock_gate u_irq_enable_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(irq_enable_write),
        .test_enable(scan_en),
        .gated_clk(irq_enable_clk)
    );

    always @(posedge irq_enable_clk or negedge rst_n) begin
        if (!rst_n)
            irq_enable <= 4'd0;
        else
            irq_enable <= core_wdata[3:0];
    end

    // events, registered once
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_q <= 12'd0;
            mbist_done_seen <= 1'b0;
        end else begin
            event_q <= events;
            mbist_done_seen <= mbist_done;
        end
    end

    // IRQ_STATUS, an event wins over a clear in the same cycle
    assign irq_set = {event_q[6] | event_q[8], event_q[5], event_q[4], mbist_done & ~mbist_done_seen};
    assign irq_clear = {4{write_access & (offset == OFFSET_IRQ_STATUS) & core_strb[0]}} & core_wdata[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq_status <= 4'd0;
        else
            irq_status <= (irq_status & ~irq_clear) | irq_set;
    end

    // TABLE_ADDR
    assign table_addr_write_low = write_access & (offset == OFFSET_TABLE_ADDR) & core_strb[0];
    assign table_addr_write_high = write_access & (offset == OFFSET_TABLE_ADDR) & core_strb[1];

    ipp_clock_gate u_table_addr_low_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(table_addr_write_low),
        .test_enable(scan_en),
        .gated_clk(table_addr_low_clk)
    );

    ipp_clock_gate u_table_addr_high_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(table_addr_write_high),
        .test_enable(scan_en),
        .gated_clk(table_addr_high_clk)
    );

    always @(posedge table_addr_low_clk or negedge rst_n) begin
        if (!rst_n)
            table_addr_low <= 8'd0;
        else
            table_addr_low <= core_wdata[7:0];
    end

    always @(posedge table_addr_high_clk or negedge rst_n) begin
        if (!rst_n)
            table_addr_high <= 4'd0;
        else
            table_addr_high <= core_wdata[11:8];
    end

    assign table_addr = {table_addr_high, table_addr_low};

    // TABLE_DATA_LO and TABLE_DATA_HI, one gate per byte. The data select holds still
    // through a table command, so tbl_done only reaches the eight gate enables.
    assign data_strobe = {core_strb & {4{offset == OFFSET_TABLE_DATA_HI}}, core_strb & {4{offset == OFFSET_TABLE_DATA_LO}}};
    assign data_write = ({8{write_access}} & data_strobe) | {8{table_read_done}};

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : data_byte
            reg  [7:0] value;
            wire       byte_clk;

            ipp_clock_gate u_gate (
                .clk(clk),
                .rst_n(rst_n),
                .enable(data_write[b]),
                .test_enable(scan_en),
                .gated_clk(byte_clk)
            );

            always @(posedge byte_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 8'd0;
                else
                    value <= table_read ? (tbl_rdata[8*b+7:8*b] & {8{~table_none}}) : core_wdata[8*(b%4)+7:8*(b%4)];
            end

            assign table_data[8*b+7:8*b] = value;
        end
    endgenerate

    // counters, in offset order from 0x100
    assign counter_events = {event_q[4], event_q[5], event_q[11:6], event_q[3:0]};

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : counter
            reg  [31:0] value;
            wire        count_clk;

            ipp_clock_gate u_gate (
                .clk(clk),
                .rst_n(rst_n),
                .enable(counter_events[i]),
                .test_enable(scan_en),
                .gated_clk(count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 32'd0;
                else
                    value <= value + 32'd1;
            end

            assign counter_value[i] = value;
        end
    endgenerate

    // read data
    assign counter_hit = (offset[15:6] == 10'h004) & (offset[5:2] < 4'd12);

    always @(*) begin
        case (offset)
            OFFSET_ID:            read_value = BLOCK_ID;
            OFFSET_CONTROL:       read_value = {30'd0, mc_gen_q, 1'b0};
            OFFSET_STATUS:        read_value = {25'd0, mbist_fail, mbist_done, mbist_busy, line_status, init_done};
            OFFSET_IRQ_STATUS:    read_value = {28'd0, irq_status};
            OFFSET_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
            OFFSET_TABLE_ADDR:    read_value = {20'd0, table_addr};
            OFFSET_TABLE_DATA_LO: read_value = table_data[31:0];
            OFFSET_TABLE_DATA_HI: read_value = table_data[63:32];
            OFFSET_MC_COUNT:      read_value = {7'd0, mc_count1, 7'd0, mc_count0};
            default:              read_value = counter_hit ? counter_value[offset[5:2]] : 32'd0;
        endcase
    end

    // The read gate stays shut through a core reset, because the slave can still
    // take the value read before the reset in the next two aclk cycles.
    ipp_clock_gate u_read_gate (
        .clk(clk),
        .rst_n(1'b1),
        .enable(read_access),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk)
        core_rdata <= read_value;

endmodule
