// Four class lists and the free list, linked through one 256x16 link memory.
// An entry holds the next slot and that slot's routing tag. Each cycle we pick
// at most one operation for the single port, the dequeue first, then the
// allocation read, then enqueue and release, and present it to the macro from
// registers in the next cycle. After reset and restart we write Q[i] = i + 1 for
// every slot and raise init_done.
module ipp_queue_manager (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    output wire        free_valid,
    output wire [7:0]  free_slot,
    input  wire        free_take,

    input  wire        rel_valid,
    input  wire [7:0]  rel_slot,
    output wire        rel_ready,

    input  wire        enq_valid,
    input  wire [7:0]  enq_slot,
    input  wire [5:0]  enq_tag,
    output wire        enq_ready,

    input  wire        deq_valid,
    input  wire [1:0]  deq_class,

    output wire [3:0]  head_valid,
    output wire [31:0] head_slot,
    output wire [23:0] head_tag,

    output wire        init_done,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        hold,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        idle,
    input  wire        restart,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_compare,
    input  wire        bist_expect,
    output wire        bist_error
);

    localparam READ_DEQUEUE = 1'b0;
    localparam READ_ALLOCATE = 1'b1;

    // list state
    reg  [3:0]  list_empty_q;
    reg  [3:0]  list_more_q;
    reg  [3:0]  head_known_q;
    wire [31:0] head_all;
    wire [23:0] head_tag_all;
    wire [31:0] tail_all;
    reg         free_empty_q;
    reg         free_more_q;
    reg         free_known_q;
    reg  [7:0]  free_head_q;
    reg  [7:0]  free_tail_q;
    reg         take_q;
    reg         alloc_pending_q;

    // port registers and read pipeline
    reg         port_men_q;
    reg         port_wen_q;
    reg  [7:0]  port_addr_q;
    reg  [15:0] port_wdata_q;
    reg         port_read_q;
    reg         port_kind_q;
    reg  [1:0]  port_class_q;
    reg         read1_valid_q;
    reg         read1_kind_q;
    reg  [1:0]  read1_class_q;
    reg         read2_valid_q;
    reg         read2_kind_q;
    reg  [1:0]  read2_class_q;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] link_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // free list build
    reg         init_run_q;
    reg  [7:0]  init_count_q;
    reg         init_done_q;

    // port decisions
    wire [3:0]  list_single;
    wire [3:0]  list_more_now;
    wire        deq_single;
    wire        deq_read;
    wire        take_read;
    wire        alloc_wait;
    wire        alloc_read;
    wire [1:0]  enq_class;
    wire        enq_accept;
    wire        enq_to_empty;
    wire        enq_write;
    wire        rel_accept;
    wire        free_single;
    wire        rel_to_empty;
    wire        rel_write;
    wire        read_issue;
    wire        read_kind;
    wire        link_men;
    wire        link_wen;
    wire [7:0]  link_addr;
    wire [15:0] link_wdata;
    wire        return_deq;
    wire        return_alloc;

    genvar c;

    // list_more_q and free_more_q say that a list holds two slots or more. They
    // stand in for a head and tail compare, which is too slow for the port
    // decision. In the cycle a dequeue's read returns, the class's head, tag and
    // flag come straight from the read register, so the next request sees the
    // new head three cycles after the dequeue, as before the port registers.
    assign list_single = ~list_more_now;

    // dequeue, never refused
    assign deq_single = list_single[deq_class];
    assign deq_read = deq_valid & ~deq_single;

    // The allocation works from the registered take, because free_take comes
    // from the far side of the die. free_head_q still holds the taken slot when
    // the read is made, since only the read's return or a release to an empty
    // free list loads it.
    assign take_read = take_q & ~free_single;
    assign alloc_wait = take_read | alloc_pending_q;
    assign alloc_read = alloc_wait & ~deq_read;

    // enqueue
    assign enq_class = enq_tag[5:4];
    assign enq_ready = init_done_q & ~deq_read & ~alloc_wait;
    assign enq_accept = enq_valid & enq_ready;
    assign enq_to_empty = list_empty_q[enq_class] | (deq_valid & deq_single & deq_class == enq_class);
    assign enq_write = enq_accept & ~enq_to_empty;

    // release
    assign rel_ready = init_done_q & ~deq_read & ~alloc_wait & ~enq_write;
    assign rel_accept = rel_valid & rel_ready;
    assign free_single = ~free_more_q;
    assign rel_to_empty = free_empty_q | (take_q & free_single);
    assign rel_write = rel_accept & ~rel_to_empty;

    // port decision
    assign read_issue = deq_read | alloc_read;
    assign read_kind = deq_read ? READ_DEQUEUE : READ_ALLOCATE;
    assign link_men = init_run_q | read_issue | enq_write | rel_write;
    assign link_wen = init_run_q | enq_write | rel_write;

    // one-hot selects, since each operation already excludes the higher ones
    assign link_addr = ({8{init_run_q}} & init_count_q)
                     | ({8{deq_read}} & head_all[8*deq_class +: 8])
                     | ({8{alloc_read}} & free_head_q)
                     | ({8{enq_write}} & tail_all[8*enq_class +: 8])
                     | ({8{rel_write}} & free_tail_q);

    assign link_wdata = ({16{init_run_q}} & {8'd0, init_count_q + 8'd1})
                      | ({16{enq_write}} & {2'b00, enq_tag, enq_slot})
                      | ({16{rel_write}} & {8'd0, rel_slot});

    // port registers
    wire port_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q <= 1'b0;
            port_men_q <= 1'b0;
            port_wen_q <= 1'b0;
            port_read_q <= 1'b0;
        end else begin
            take_q <= free_take & ~restart;
            port_men_q <= link_men & ~restart;
            port_wen_q <= link_wen & ~restart;
            port_read_q <= read_issue & ~restart;
        end
    end

    ipp_clock_gate u_port_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(link_men),
        .test_enable(scan_en),
        .gated_clk(port_clk)
    );

    always @(posedge port_clk) begin
        port_addr_q <= link_addr;
        port_wdata_q <= link_wdata;
        port_kind_q <= read_kind;
        port_class_q <= deq_class;
    end

    ipp_sram_256x16 u_link (
        .clk(clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .men(port_men_q),
        .wen(port_wen_q),
        .ren(~port_wen_q),
        .addr(port_addr_q),
        .wdata(port_wdata_q),
        .wmask({16{1'b1}}),
        .rdata(link_rdata),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_error(bist_error)
    );

    // read pipeline, data in the wrapper register two cycles after the port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid_q <= 1'b0;
            read1_kind_q <= READ_DEQUEUE;
            read1_class_q <= 2'd0;
            read2_valid_q <= 1'b0;
            read2_kind_q <= READ_DEQUEUE;
            read2_class_q <= 2'd0;
        end else begin
            read1_valid_q <= port_read_q & ~restart;
            read1_kind_q <= port_kind_q;
            read1_class_q <= port_class_q;
            read2_valid_q <= read1_valid_q & ~restart;
            read2_kind_q <= read1_kind_q;
            read2_class_q <= read1_class_q;
        end
    end

    assign return_deq = read2_valid_q & (read2_kind_q == READ_DEQUEUE);
    assign return_alloc = read2_valid_q & (read2_kind_q == READ_ALLOCATE);

    // free list build after reset and restart
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_run_q <= 1'b1;
            init_count_q <= 8'd0;
            init_done_q <= 1'b0;
        end else if (restart) begin
            init_run_q <= 1'b1;
            init_count_q <= 8'd0;
            init_done_q <= 1'b0;
        end else if (init_run_q) begin
            init_count_q <= init_count_q + 8'd1;
            if (init_count_q == 8'd255) begin
                init_run_q <= 1'b0;
                init_done_q <= 1'b1;
            end
        end
    end

    // class list flags
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_list
            wire deq_here;
            wire enq_here;
            wire return_here;
            wire head_load;
            wire tail_load;
            wire head_clk;
            wire tail_clk;
            reg  [7:0] head_q;
            reg  [5:0] head_tag_q;
            reg  [7:0] tail_q;

            assign deq_here = deq_valid & deq_class == c;
            assign enq_here = enq_accept & enq_class == c;
            assign return_here = return_deq & read2_class_q == c;
            assign head_load = return_here | (enq_here & enq_to_empty);
            assign tail_load = enq_here;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    list_more_q[c] <= 1'b0;
                else if (restart | init_run_q)
                    list_more_q[c] <= 1'b0;
                else if (enq_here)
                    list_more_q[c] <= ~enq_to_empty;
                else if (deq_here)
                    list_more_q[c] <= 1'b0;
                else if (return_here)
                    list_more_q[c] <= link_rdata[7:0] != tail_q;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    list_empty_q[c] <= 1'b1;
                    head_known_q[c] <= 1'b0;
                end else if (restart | init_run_q) begin
                    list_empty_q[c] <= 1'b1;
                    head_known_q[c] <= 1'b0;
                end else if (enq_here & enq_to_empty) begin
                    list_empty_q[c] <= 1'b0;
                    head_known_q[c] <= 1'b1;
                end else if (deq_here) begin
                    list_empty_q[c] <= list_single[c];
                    head_known_q[c] <= 1'b0;
                end else if (return_here) begin
                    head_known_q[c] <= 1'b1;
                end
            end

            ipp_clock_gate u_head_gate (
                .clk(clk),
                .rst_n(rst_n),
                .enable(head_load),
                .test_enable(scan_en),
                .gated_clk(head_clk)
            );

            // A returning read meets an enqueue to an empty list only when the
            // returned head is dequeued in the same cycle, so the enqueue wins.
            always @(posedge head_clk) begin
                if (enq_here & enq_to_empty) begin
                    head_q <= enq_slot;
                    head_tag_q <= enq_tag;
                end else begin
                    head_q <= link_rdata[7:0];
                    head_tag_q <= link_rdata[13:8];
                end
            end

            ipp_clock_gate u_tail_gate (
                .clk(clk),
                .rst_n(rst_n),
                .enable(tail_load),
                .test_enable(scan_en),
                .gated_clk(tail_clk)
            );

            always @(posedge tail_clk)
                tail_q <= enq_slot;

            assign list_more_now[c] = return_here ? link_rdata[7:0] != tail_q : list_more_q[c];
            assign head_valid[c] = head_known_q[c] | return_here;
            assign head_all[8*c +: 8] = return_here ? link_rdata[7:0] : head_q;
            assign head_tag_all[6*c +: 6] = return_here ? link_rdata[13:8] : head_tag_q;
            assign tail_all[8*c +: 8] = tail_q;
        end
    endgenerate

    // free list flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            free_more_q <= 1'b0;
        else if (restart)
            free_more_q <= 1'b0;
        else if (init_run_q)
            free_more_q <= 1'b1;
        else if (rel_accept)
            free_more_q <= ~rel_to_empty;
        else if (take_q)
            free_more_q <= 1'b0;
        else if (return_alloc)
            free_more_q <= link_rdata[7:0] != free_tail_q;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_empty_q <= 1'b1;
            free_known_q <= 1'b0;
            alloc_pending_q <= 1'b0;
        end else if (restart) begin
            free_empty_q <= 1'b1;
            free_known_q <= 1'b0;
            alloc_pending_q <= 1'b0;
        end else if (init_run_q) begin
            free_empty_q <= init_count_q != 8'd255;
            free_known_q <= init_count_q == 8'd255;
        end else begin
            if (rel_accept & rel_to_empty) begin
                free_empty_q <= 1'b0;
                free_known_q <= 1'b1;
            end else if (take_q) begin
                free_empty_q <= free_single;
                free_known_q <= 1'b0;
            end else if (free_take) begin
                free_known_q <= 1'b0;
            end else if (return_alloc) begin
                free_known_q <= 1'b1;
            end

            alloc_pending_q <= alloc_wait & deq_read;
        end
    end

    // free head and tail
    wire free_head_load;
    wire free_tail_load;
    wire free_head_clk;
    wire free_tail_clk;

    assign free_head_load = init_run_q | return_alloc | (rel_accept & rel_to_empty);
    assign free_tail_load = init_run_q | rel_accept;

    ipp_clock_gate u_free_head_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(free_head_load),
        .test_enable(scan_en),
        .gated_clk(free_head_clk)
    );

    always @(posedge free_head_clk) begin
        if (init_run_q)
            free_head_q <= 8'd0;
        else if (rel_accept & rel_to_empty)
            free_head_q <= rel_slot;
        else
            free_head_q <= link_rdata[7:0];
    end

    ipp_clock_gate u_free_tail_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(free_tail_load),
        .test_enable(scan_en),
        .gated_clk(free_tail_clk)
    );

    always @(posedge free_tail_clk) begin
        if (init_run_q)
            free_tail_q <= 8'd255;
        else
            free_tail_q <= rel_slot;
    end

    assign head_slot = head_all;
    assign head_tag = head_tag_all;
    // the free head also comes straight from the read register as it returns
    assign free_valid = free_known_q | return_alloc;
    assign free_slot = return_alloc ? link_rdata[7:0] : free_head_q;
    assign init_done = init_done_q;
    assign idle = init_done_q & ~take_q & ~alloc_pending_q & ~port_men_q & ~read1_valid_q & ~read2_valid_q;

    // Only known heads are dequeued, and a take needs a known free head. The checks
    // are off during reset, where registers can still hold their start values, and
    // their empty reset branches keep rst_n an asynchronous reset for lint and synthesis.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
        end else if (deq_valid) begin
            assert (head_valid[deq_class]);
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
        end else if (free_take) begin
            assert (free_valid);
        end

endmodule
